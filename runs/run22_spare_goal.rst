=====================================================
Run 22: release 1.2's first layout misses a goal
=====================================================

Run 22 was the first whole sign-off of release 1.2, ``signoff run
signoff/sarm_1p2.toml`` on the spare layout that the working tree built
before commit ``9e2dfbc``, in 33 minutes at eight threads. The layout had
185 clusters, each spare's inputs given to its ties in the order of the mix,
and every cell placed by distance alone. Its goals had been set from the
plan before the run: exactly 4,440 cells added, none removed, resized or
moved, and at most 1,958 rerouted nets (1,295 tie nets × 2,860/1,892).

1 Result
========

::

    SIGNOFF FAIL sarm-1p2 (not signed off): 29 passed; failed: goals, record
    fail nets_rerouted: 2758 (at most 1958)
    error run: runs/signoff.csv has no row for sarm-1p2: run once with --record

Every other check passed, ``frozen``, ``clocks``, ``constrained``,
``equiv``, ``gatesim``, ``drc`` and ``lvs`` among them, so sign-off times
the block with the spare registers' clock pins tied low. ``record`` can
pass only after a recording run. The whole run used up to 29 GB of the
machine's 47 GB, so ``make signoff`` runs the three releases one after
another.

2 Cause
=======

A comparison of the nets of release 1.1's and release 1.2's final DEFs
gave 1,295 new tie nets and 1,463 nets of release 1.1 whose wires had
changed, with no changed connection. The detailed router's first pass
found 2,104 violations, 1,778 of them Metal2 shorts: a new cell stands
where fill stood, and a Metal2 wire of release 1.1 often runs over the pin
that its tie must reach, so the router moved that wire.

The trials of the following table were judged by the same count, each
from a stage run of about a minute.

=============================================  ==========  ========  ==========
Layout                                         Neighbours  Clusters  Reach
=============================================  ==========  ========  ==========
run 22, ties in the order of the mix           1,463       185       350, 182.8
ties grouped by place, each tie at its group   1,417       185       350, 182.8
the same, tie nets on Metal2 to Metal4         1,419       185       --
the same, tie nets on Metal2 to Metal5         1,419       185       --
pins kept off taken Metal2 tracks, any cost    144         189       364, 187.7
the same, a blocked pin as 40 µm               151         188       364, 187.7
and registers placed by distance alone         367         186       345, 182.8
=============================================  ==========  ========  ==========

Reach gives the cells beyond 150 µm of a spare register and the farthest
distance in µm, as the stage counts them. The layers that the tie nets may
use change nothing. Keeping the pins of new cells off the Metal2 tracks
that release 1.1 takes cuts the moved neighbours by three quarters, but
when the registers also avoid them they stand farther from the cells that
they must reach. The last row was taken: logic spares and ties count a
blocked pin as 40 µm of distance, and registers are placed by distance
alone (design specification, section 13.3).

3 Before the run
================

Two clockings of the spare registers were tried before run 22. With each
spare register on the nearest leaf of the core clock that had room, leaves
up to 829 µm away were loaded, and the stage read hold slack of −0.116 ns
at the slow corner. Leaves limited to register clock pins alone still gave
a slew of 525.6 ps at the typical corner on one of them. With the clock
pins tied low, a partial sign-off run (``--only constrained``) passed 19 of
19 items in 9 minutes, so the specification's first choice, tied clocks,
stands, and run 22 confirmed it on the whole sign-off.

4 After
=======

The layout of commit ``9e2dfbc`` has 186 clusters (4,464 cells), and its
goals follow the same rules: exactly 4,464 cells added and at most 1,969
rerouted nets (1,302 tie nets × 2,860/1,892). A partial run on it
(``--only frozen,goals``) counted 1,669 rerouted nets (1,302 new and 367
moved) and passed the five goals of the ECO. Run 23 signs it off.
