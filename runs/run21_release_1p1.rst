========================================
Run 21: release 1.1, the trip record ECO
========================================

Run 21 built and signed off both releases from a clean checkout of commit
``c0754a0``, with the locked limits copied again, by::

    make signoff SIGNOFF_ARGS=--record
    make handoff

The first rebuilt release 1.0.1 from synthesis to the GDS (the same final
DEF as runs 17 to 20, SHA-256 ``e22ec671…``), built the patched sources and
their synthesis, ran the ECO stage on release 1.0's routed database, ran the
project's own checks of both releases, and then the whole sign-off of each,
release 1.0.1 first, in 75 minutes at eight threads. The second built and
checked the hand-off views of both in 2.4 minutes. The ECO's final DEF has
the SHA-256 ``56a6c8d8…``. Later commits that only move shared procedures
between the flow's scripts rebuild both DEFs to the same sums.

1 Sign-off
==========

::

    SIGNOFF PASS sarm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sarm-1p1: 30 passed; not applicable: rebuilt, levels, faults, record
    check_views: 359 signal pins, 2 supplies, 27 files, 0 misses     (release 1.0.1)
    check_views: 359 signal pins, 2 supplies, 27 files, 0 misses     (release 1.1)

``record`` is not applicable in a recording run: it wrote the figures of
both configurations to ``runs/signoff.csv``. The ``[frozen]`` check of
release 1.1 passed all seven items against release 1.0's routed DEF:

::

    ports | 0 changes          pins | 0 changes       pin_order | 0 changes
    outline | 0 changes        placement | 0 changes  clock_tree | 0 changes
    listed | 0 frozen.except names that match no change
    note placement: frozen.except allows 468 changes
    note clock_tree: frozen.except allows 140 changes

The ECO's goals, set before the run from the stage's report, all passed:

::

    cells_added | 1103 (at most 1215)
    cells_removed | 468 (at most 515)
    cells_resized | 0 (at most 0)
    cells_moved | 0 (at most 0)
    nets_rerouted | 2860 (at most 3150)

The project's own checks passed on both databases: floorplan and scan
(release 1.1 as a routed layout, 16 chains of 1,295 to 1,325 flops, 2.3%
apart), the four-state reset run on both RTLs, the scan flush through every
chain of both netlists, the equivalence proof of each final netlist to its
RTL (``Verdict: EQUIVALENT (exit 0)``), the loop report (running sum
+1.776 ns and lane accumulator +1.222 ns in both) and the check that
``signoff/sarm_1p1_frozen.toml`` is the list of the layout just built. That
last check was seen to fail on a copy of the list with one removed cell left
out (``… is not the list of this ECO: make eco-frozen``).

2 The ECO
=========

The stage compared 66,569 endpoints of the two synthesis netlists: 59,166
had the same structure, 7,366 were restructured and proved equal, and 37
differ: the bridge's 32 read data bits and the fabric side's response, state
and request registers. With the 99 new registers, their fan-in cones were
taken into the routed database, reusing existing logic where it was proved
equal. The stage's figures are given in the following table.

========================================  ==========================================
Item                                      Value
========================================  ==========================================
Cells added                               1,103 (99 registers, 1,004 named eco_*)
Cells removed                             468 (gates of the replaced cones)
Cells resized, moved                      0, 0
Nets rerouted                             1,892 by the stage, 2,860 by sign-off's count
Clock buffers added                       41 (22 leaf, 19 feeding them)
Largest legalization move of a new cell   303.6 µm
Scan chains                               16, 1,295 to 1,325 flops
Fill cells                                125,428 at the start, 125,185 at the end
Stage run time                            about 4 minutes, cones included
========================================  ==========================================

Sign-off counts more rerouted nets than the stage routed again, since the
detailed router also moves wires of neighbouring nets. The signal wire
changed on Metal2 to Metal5 only, as given in the following table; Metal1,
TopMetal1 and TopMetal2 carry no new signal wire, and the supply grid is
unchanged.

=========  ============  ============  =========
Layer      Start (µm)    End (µm)      Change
=========  ============  ============  =========
Metal2     1,553,100     1,564,784     +11,684
Metal3     2,316,588     2,335,421     +18,833
Metal4     2,098,352     2,129,180     +30,828
Metal5     2,038,956     2,073,668     +34,713
=========  ============  ============  =========

3 Timing before and after
=========================

The worst paths of each release at sign-off are given in the following
table, setup at the slow corner and hold at the fast corner of the
functional mode.

=========  ========  ===========================================================  ===========
Release    Check     Path                                                         Slack (ns)
=========  ========  ===========================================================  ===========
1.0.1      setup     ``u_bridge.addr_q[3]`` to ``u_bridge.rdata_q[18]``            +0.890
1.1        setup     ``u_bridge.addr_q[8]`` to ``u_regs.trip_first_q[19]``         +0.996
1.0.1      hold      ``operand_q[21]`` of copy 1 to the scan input of copy 0       +0.0815
1.1        hold      the same path                                                +0.0815
=========  ========  ===========================================================  ===========

The read data cone that set release 1.0's worst path was copied anew and
placed beside the bridge, so the worst setup path of release 1.1 is now the
load of TRIP_FIRST from the bridge's address. Clock skew over all registers
rose from 0.573 to 0.771 ns and the worst clock pin slew at the typical
corner from 68.6 to 100.0 ps (limit 150 ps), because the new registers,
placed where the legalizer found room, are clocked from 2.578 to 3.081 ns
at the slow corner against a mean of 2.577 ns. None is a port register, and
port skew stays at 0.23 ns.

A first version of the stage chose clock leaves before it legalized the new
cells, so that some registers, moved up to 357 µm, sat on long clock wires:
sign-off's clock slew read 225.6 ps in a partial run. The stage now
legalizes first, puts each leaf buffer at its registers and stops on any
clock net over 135 ps at the typical corner; its check was seen to stop a
layout whose leaf buffers were fed over long wires (273 ps).

4 Function
==========

The bench ran twelve runs in 30.9 s, the new run ``test=trip_record`` in
place of ``test=protocol``, with the same figures as release 1.0 (pass
spacing 2,048 cycles, trip latency 2,076 cycles). Mutants: 27 of 30 over all
modules and 17 of 20 in control logic, the survivors those of release 1.0,
with the register file's initialization-busy flag left undecided as in run
17. Coverage: 98.6% of lines and 96.6% of branches. Power at the workload
rose from 30.30 to 30.65 mW.

The layout picture ``runs/sarm_eco_layout.png`` (``make picture-1p1``) marks
the ECO's cells in magenta. Nearly all lie in the control port and margin
unit at the west of the middle band.
