=====================================================================
Run 26: release 1.2.1 with the added lock cases, and its extra rules
=====================================================================

Run 26 signed off release 1.2.1 again after three lock cases were added to
its bench, ran the kit's extra DRC rules on its layout, and tried the
``frozen`` check again with signoff 1.6d. The machine's build folder was
empty at the start, so the four layouts were rebuilt from commit
``b152c57`` by ``make ci`` on a clean checkout. Their final DEFs have the
SHA-256 of run 25 (``e22ec671…``, ``56a6c8d8…``, ``9066d753…`` and
``d9b539d8…``), and the runs below read those builds.

1 Sign-off of release 1.2.1
===========================

The bench patch of commit ``1f59ba7`` adds the three cases that section
14.6 of the design specification had listed as not covered: an injection
armed before the lock and the fault that it leaves, a core reset in every
``clk`` cycle of the locking write, and a refused coefficient write shown
by pass timing to leave the write buffer empty. Nothing else changes, so
only release 1.2.1's sign-off was run again, on a clean checkout of that
commit with the builds above and the lock copied again, as::

    signoff run signoff/sarm_1p2p1.toml --record

It ended as follows, after 1,806 s, with ``runs/signoff.csv`` unchanged.

::

    OPEN  frozen       11 of 12 items passed, 1027 s
            fail layer/Metal1: 25 changes: _000029_ (Via1_YY new at 621.12 1109.64), ...
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN sarm-1p2p1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt,
      levels, faults, record

The new cases print the following lines, each of which failed on at least
one changed copy of the patched RTL before it passed (design
specification, section 14.6).

::

    NOTE  t=1578581000 cycle=179957: core resets in the locking write: 10 answered ERROR, 10 OKAY
    CASE lock_core_reset_in_every_cycle_of_locking_write PASS
    CASE lock_armed_injection_performed PASS
    CASE lock_fault_kept_until_core_reset PASS
    NOTE  t=710877000 cycle=81039: coefficient write accepted: frames 2049 and 2048 cycles apart
    NOTE  t=958757000 cycle=109297: coefficient write refused: frames 2048 and 2048 cycles apart
    CASE lock_refused_coefficient_write_leaves_buffer_empty PASS

The figures that moved against run 25 are given in the following table.
Every other figure, slack and power included, is run 25's.

========================  ==========  ==========
Figure                    Run 25      Run 26
========================  ==========  ==========
Lock cases (CASE names)   21          24
Bench time                33.8 s      31.5 s
Control-logic mutants     17 of 20    18 of 20
Branch coverage           96.9%       96.9%
========================  ==========  ==========

The bench time is sign-off's own figure and moves by a few seconds from
run to run with the machine's load, so the lock cases' cost is read from
pairs of single runs instead (about 2 s in all). The control-logic mutant
that moved is the register file's initialization-busy flag without reset,
which the prover decided as equivalent in this run and left undecided in
run 25 (design specification, section 9.3).

The reset-in-write case prints its answer counts inside its loop, since
the simulator read them as 0 after it. A probe in this run printed 10 and
10 in the last pass of the loop and 0 and 0 just after it. A search of the
patched bench for variables that a loop with timing updates and that are
read after the loop found thirteen places. Probes at all of them, in two
bench runs on a copy of the tree, read the right value but at this one,
and the same bench built with Verilator's ``-fno-life`` read 10 and 10
there too. The design specification, section 14.6, gives the conditions.

2 The kit's extra DRC rules
===========================

The kit's extra DRC rules were run on release 1.2.1's final layout, which
had not been through them, with the configuration of run 19 on the build of
commit ``d831215``, as::

    signoff run signoff/sarm_extra.toml -D build=build/sarm_1p2p1 -D suffix=-1p2p1 \
      --only drc --out build/signoff/sarm-1p2p1.extra_drc

A first run, beside the sign-off of section 1, was killed by the kernel
after 1,633 s when the two together used all 47 GB of the machine's
memory, and is not counted. The second ran alone and ended as follows,
after 4,320 s, most of it in the one part of the rules that runs on one
core.

::

    PASS  drc          3 of 3 items passed, 4315 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL sarm-extra-1p2p1 (not signed off): 1 passed; not run: lock, design, ...

The deck item reads ``ran 862 KLayout rules``, and none of the nine report
databases holds a marker. The three layouts that have been through the
extra rules are given in the following table.

=======  ===  =====  ========  =======
Release  Run  Rules  Time (s)  Markers
=======  ===  =====  ========  =======
1.0      19   862    4,122     0
1.2      24   862    5,674     0
1.2.1    26   862    4,320     0
=======  ===  =====  ========  =======

Release 1.2's run went beside other runs. The SRAMs are black boxes and the
density rules were not run, as in runs 19 and 24.

3 The frozen check again
========================

The ``frozen`` check was run again alone on release 1.2.1 with signoff
1.6d (``--only frozen,goals``, 164 s). Its Metal1 item failed on the same
25 Via1 enclosures as in runs 24 and 25, and its other eleven items
passed. Release 1.2.1's final DEF holds 27 Via1 at places where release
1.2's holds none, the five that the report names among them, so the
changes are new vias on pins that the change joins, and the row stays in
``signoff/pending`` with its reason. The goals of that partial run could
not be judged, since it measured no bench or area figure.

4 CI
====

Commit ``b152c57`` compiles the scan flush's simulation model without C++
optimization and with eight jobs, which cuts a flush build from 645 s to
167 s, and the flush itself still runs in under a second. ``make ci`` on a
clean checkout with an empty HOME at eight threads then ended ``ci: 11
passed, 0 failed`` in 1,750 s on commit ``b152c57``, beside testbench runs
of the lock cases, and in 1,503 s (25 minutes) on commit ``d831215``, which
adds those cases, alone on the machine. A last run alone on commit
``d304995``, whose changes after ``d831215`` are documents and the reason of
a pending row, took 1,746 s (29 minutes), so the whole varies by about 4
minutes from run to run on the same machine. Commit ``f340b13`` had taken 45 minutes alone. The steps
are given in the following table.

===========  ===========  ===========  ===========  ===========
Step         ``f340b13``  ``b152c57``  ``d831215``  ``d304995``
===========  ===========  ===========  ===========  ===========
xcheck       2 s          1 s          1 s          2 s
final        337 s        312 s        274 s        287 s
equiv        31 s         27 s         25 s         24 s
early        109 s        98 s         78 s         95 s
check        11 s         14 s         9 s          12 s
layout       583 s        607 s        513 s        642 s
eco          177 s        194 s        141 s        164 s
eco-equiv    580 s        182 s        155 s        175 s
spares       128 s        91 s         84 s         99 s
lock         722 s        218 s        219 s        242 s
function     357 s        322 s        290 s        301 s
whole        45 min       1,750 s      1,503 s      1,746 s
===========  ===========  ===========  ===========  ===========

The function step runs beside the others, so it adds nothing to the whole.

5 Not run
=========

The density rules were not run, as in every release. Releases 1.0.1 to 1.2
were not signed off again, since nothing of theirs changed.
