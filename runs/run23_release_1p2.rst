=======================================
Run 23: release 1.2, spare cells
=======================================

Run 23 built and signed off the three releases from a clean checkout of
commit ``9e2dfbc``, with the locked limits copied again, by::

    make signoff SIGNOFF_ARGS=--record
    make handoff

The first rebuilt releases 1.0.1 and 1.1 to the final DEFs of run 21
(SHA-256 ``e22ec671…`` and ``56a6c8d8…``), ran the spare stage on release
1.1's routed database (final DEF ``9066d753…``), ran the project's own
checks of all three, and then the whole sign-off of each, one after
another, in 143 minutes at eight threads, while a CI run shared the
machine for its first 40 minutes. The second built and checked the
hand-off views of all three in 3.4 minutes. Later commits only share the
ECO stages' procedures and change documents; they rebuild the three DEFs
to the same sums.

1 Sign-off
==========

::

    SIGNOFF PASS sarm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sarm-1p1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sarm-1p2: 30 passed; not applicable: rebuilt, levels, faults, record
    check_views: 359 signal pins, 2 supplies, 27 files, 0 misses      (each release)
    check_views: spare table 4464 rows, DEF 4464 spare and tie cells  (release 1.2)

``record`` is not applicable in a recording run: it wrote the figures of
the three configurations to ``runs/signoff.csv``. Release 1.2's
``[frozen]`` check passed its eight items against release 1.1's final DEF,
with the 372 spare registers counted as changes of the logic and the clock
tree under ``spare_*``. Its goals, derived from the plan of the design
specification, section 13.7, all passed:

::

    cells_added | 4464 (4464 to 4464)
    cells_removed | 0 (at most 0)
    cells_resized | 0 (at most 0)
    cells_moved | 0 (at most 0)
    nets_rerouted | 1669 (at most 1969)

The project's own checks passed on the three databases: floorplan and
scan (release 1.2 as a routed layout, 16 chains of 1,295 to 1,325 flops,
the 372 spare registers off the chains), the four-state reset run on both
RTLs, the scan flush through every chain, the proof of each final netlist
to its RTL (release 1.2's to release 1.1's patched RTL, ``Verdict:
EQUIVALENT (exit 0)``), the loop report, the list of release 1.1's ECO
cells, and the spare check, which ended with 0 misses and the reach open
under ``spare_reach``:

::

    PASS  186 clusters of 17 spare cells each, as SPARE_MIX (0 differ, ...)
    PASS  each cluster has 6 tielo and 1 tiehi for 41 low and 2 high inputs at 8 loads a tie (0 differ)
    PASS  spare inputs on ties of their own cluster, low or high as their pin (0 of 7998 not)
    PASS  372 spare register CLK pins tied low with the other inputs (0 not)
    PASS  spare outputs unconnected (0 drive a net)
    PASS  1302 tie nets, each with its tie as the one driver and 1 to 8 loads of its cluster
    PASS  no spare pin on the 32 scan port nets or the 3650 nets of the scan_en tree (0 found)
    PASS  no spare pin on the 8736 clock nets of clk, hclk (0 found)
    info  the free rows of ... hold a sg13g2_sdfrbpq_1 within 182.8 um of every placed cell at best, 292 cells beyond 150 um
    OPEN  reach: farthest placed cell from a spare register _152232_ at 182.8 um, 345 of 126390 cells beyond 150 um
    info  spare cells 2.50% of the layout's 126390 standard cells

The spare check was seen to fail on corrupted copies of the first spare
layout: a spare input moved to a functional net, a spare output connected,
a cluster short of a cell, a tie net with nine loads, a register clock on
a clock leaf, a reach met while ``spare_reach`` is still listed, and a
hand-off table with a row dropped (view check). Each named the bad pin,
cell or row and exited 1.

2 The spares
============

The stage's figures are given in the following table.

========================================  ============================================
Item                                      Value
========================================  ============================================
Clusters                                  186 (160 on the boards, 26 added for reach)
Spare cells                               3,162, of which 372 registers (2.50%)
Tie cells, tie nets                       1,302, 1,302
Area of spares and ties                   61,759 µm² (5.97% of the free area)
Fill cells removed                        7,163, and the gaps filled again
Cells moved by the legalizer              0
Farthest cell of a cluster from its site  288.9 µm
Farthest placed cell from a register      182.8 µm (bound 182.8 µm), 345 beyond 150 µm
Nets rerouted                             1,302 new and 367 moved (sign-off's count)
========================================  ============================================

The tie nets were routed by global routing on Metal2 and Metal3. The
router moved neighbouring wires too, so signal wire changed on Metal2 to
Metal5, as sign-off measured it:

=========  ============  ============  =========
Layer      1.1 (µm)      1.2 (µm)      Change
=========  ============  ============  =========
Metal2     1,530,820     1,548,640     +17,820
Metal3     2,328,550     2,353,720     +25,170
Metal4     2,126,880     2,132,820     +5,940
Metal5     2,073,670     2,076,060     +2,390
=========  ============  ============  =========

Metal1 carries no new signal wire, and TopMetal1, TopMetal2 and the grid
are unchanged.

3 Before and after
==================

The worst paths and the other figures that changed are given in the
following table, from the sign-off of each release in this run.

=================================================  ==================  ==================
Figure                                             1.1                 1.2
=================================================  ==================  ==================
Setup, func slow, ``u_bridge.addr_q[8]`` to        +0.996 ns           +0.983 ns
``u_regs.trip_first_q[19]`` in both
Hold, fast, copy 1 to copy 0 of ``operand_q[21]``  +0.0815 ns          +0.0819 ns
Running-sum loop, slow (``make loops``)            +1.776 ns           +1.775 ns
Lane accumulator loop, slow                        +1.222 ns           +1.218 ns
Workload power, typical                            30.651 mW           30.661 mW
Leakage power                                      0.03621 mW          0.03688 mW
Clock power                                        10.572 mW           10.580 mW
Clock skew, clock pin slew                         0.771 ns, 100.0 ps  0.773 ns, 100.0 ps
Port skew                                          0.226 ns            0.225 ns
Placed cells, cell area                            126,282, 2.322 mm²  130,746, 2.384 mm²
Wire                                               8.060 m             8.111 m
Mutants, all and control                           27/30, 17/20        27/30, 18/20
=================================================  ==================  ==================

The spare registers' clock pins are tied low, so none of them is clocked,
and the clock power rises by 8 µW (0.08%) on the same clock nets. The control mutant ``init_busy_q is
never reset`` is decided in some runs and not in others, as before.

4 Not run
=========

The kit's extra DRC rules were not run on release 1.2 (``extra_rules =
false``, as for the other releases in a whole run). The global-route
overflow of release 1.0 stays open, and the reach of the spare registers
is open in ``signoff/pending``.
