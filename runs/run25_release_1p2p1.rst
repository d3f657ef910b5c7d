==================================================
Run 25: release 1.2.1 beside releases 1.0.1 to 1.2
==================================================

Run 25 is ``make signoff SIGNOFF_ARGS=--record`` and then ``make
handoff`` on a clean checkout of commit ``1548b46``, at eight threads. It
rebuilt the four releases from the sources, ran the project's own checks of
each, and signed them off one after another, release 1.2.1 last: 193 minutes for ``make signoff`` and 6 minutes for ``make handoff``.
The final DEFs equal those of the working tree, release 1.2.1's included.

The releases are given in the following table.

=======  ===================  ===================================================
Release  Final DEF (SHA-256)  Verdict
=======  ===================  ===================================================
1.0.1    ``e22ec671…``        ``SIGNOFF PASS``, 29 checks
1.1      ``56a6c8d8…``        ``SIGNOFF PASS``, 30 checks
1.2      ``9066d753…``        ``SIGNOFF PASS``, 30 checks
1.2.1    ``d9b539d8…``        ``SIGNOFF OPEN``, 29 checks passed, ``frozen`` open
=======  ===================  ===================================================

1 Release 1.2.1
===============

::

    OPEN  frozen       11 of 12 items passed, 1300 s
            fail layer/Metal1: 25 changes: _000029_ (Via1_YY new at 621.12 1109.64), ...
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN sarm-1p2p1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt,
      levels, faults, record
    signoff exit 0 after 11590 s

``goals`` read 0 cells added, removed, resized and moved, and 50 rerouted
nets against at most 56. ``equiv`` proved the final netlist equal to the
patched synthesis, ``rtl`` matched it to the patched RTL (1,595 of 67,854
points on random cycles, the lane accumulators, as in every release), and
``bench``, ``coverage`` (98.6% of lines, 96.9% of branches), ``mutants``
(27 of 30, 17 of 20), ``gatesim``, ``slack``, ``clocks``, ``drc`` and
``lvs`` passed. The bench took 33.8 s of its 40 s.

The one open item is the ``frozen`` check's layer item for Metal1, which
counts the lower enclosure of every Via1 that the lock's nets and the moved
neighbours land on a pin. ``signoff/pending`` lists it as a fault of the
check, and the mask check of ``make lock-checks`` stands in: the 18 layers
of the GDS that a metal-only change keeps are equal to release 1.2's.

``make handoff`` then built the views of all four releases and checked
each set: 27 files and 0 misses each, and for release 1.2.1 a spare table
of 4,464 rows, 15 of them in use, held to its DEF.

2 Plan against result
=====================

The plan of the design specification, section 14.3, and the result of the
stage and of sign-off are given in the following table.

===============================  =======================  =======================
Item                             Plan                     Result
===============================  =======================  =======================
spare cells used                 15 in clusters 62, 80    15, as the spare check
                                 and 88                   finds them on the plan's
                                                          nets
by type                          1 sdfrbpq_1, 3 a21oi_1,  the same
                                 3 nand2_1, 2 nor2_1,
                                 1 o21ai_1, 3 inv_1,
                                 2 inv_4
loads moved                      8                        8
nets changed                     43 (15 new, 16           43
                                 existing, 12 tie nets)
nets rerouted (``frozen``)       at most 56               50
cells added, removed, resized,   0                        0
moved
scan chain 9                     1,300 flops              1,300, flushed
===============================  =======================  =======================

The stage wrote the signal wire of each layer before and after, as given
in the following table. Metal1, TopMetal1 and TopMetal2 carry no signal
wire in either.

======  ================  ================  ============
Layer   Release 1.2 (µm)  Release 1.2.1     Change (µm)
======  ================  ================  ============
Metal2  1,583,206.4       1,583,280.4       +74.0
Metal3  2,360,622.9       2,360,667.2       +44.4
Metal4  2,135,136.3       2,135,939.5       +803.1
Metal5  2,076,058.4       2,077,970.4       +1,912.0
======  ================  ================  ============

3 Timing
========

The worst paths and both loops before and after are given in the
following table, from the sign-off runs of release 1.2 and 1.2.1 in this
run.

==============================  ================================  ==========  ============
Item                            Path                              1.2 (ns)    1.2.1 (ns)
==============================  ================================  ==========  ============
worst setup, slow corner        addr_q[8] to trip_first_q[19]     +0.983      +0.311
worst hold, fast corner         operand_q[21] of copy 1 to        +0.082      +0.082
                                copy 0, bank 3, term 5
running-sum loop                bank 5 last_q[2] to last_q[56]    +1.775      +1.775
lane accumulator loop           lane 3 accumulator_q[1] to [44]   +1.218      +1.218
==============================  ================================  ==========  ============

The setup path now runs from the address register through the range
checks, the error term and the new refusal gates (``spare_62_a21oi_1_6``,
``spare_62_inv_1_13``) into ``write_ok`` and the trip record's clear, to
``trip_first_q``: the lock adds two gates and their wires to the error
term, which every register write waits for. Both loops are unchanged in
structure, since the change touches neither the banks nor the lanes.

4 Scan chains
=============

The lock register follows the sweep flag's register on chain 9, which
grows from 1,299 to 1,300 flops. The sixteen chains run from 1,295 to 1,325
flops (2.3% apart), and the scan flush passed through all of them.

5 Not run
=========

The kit's extra DRC rules were not run on release 1.2.1's layout. A run
on the working tree's layout, whose DEF has the same sum, was started
beside this one and stopped after 60 minutes, so that the whole sign-off
runs kept the memory that they need. The density rules were not run, as in
every release.
