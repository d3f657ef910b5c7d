=============================================
Run 29: sign-off of release 2.0
=============================================

Run 29 ran the whole sign-off of release 2.0 three times from the working
tree, each on a layout that ``make release-final`` had built from the
committed settings of the time, and fixed what each run found before the
next. The first two runs were stopped once their failures were known, to
keep the machine for the next run.

1 First run
===========

The first run read run 28's layout with trial E's settings. It failed three
checks, and 27 passed, among them slack (36 items), electrical, power, IR
drop, routing, gate-level simulation, mutants and coverage. It was stopped
in DRC after 1,330 s. The failures are given below, with their causes.

::

    FAIL  frozen       2 of 4 items passed, 813 s
            fail pins: 81 changes: ahb_haddr[0] (was Metal3 0.0 1129.28 0.72 1129.48,
                 is Metal3 0.0 1131.38 0.72 1131.58), ...
            fail pin_order: 76 changes: ...
    FAIL  parasitics   0 of 3 items passed, 399 s
            fail slow_1p08V_125C: 1 of 125096 loaded nets have no or partial
                 parasitics (unrouted or open?): spare_167_lo0
    FAIL  rtl          5 of 6 items passed, 1329 s
            fail registers: 7 of 21142 registers' next states differ from the RTL:
                 u_history.g_bank[1].u_bank.armed_q, ...
            note: 14 registers of the RTL have no partner: u_history.g_bank[3].bank_replace, ...

* The floorplan placed the pins of the west and south edges by the groups
  of release 1.0, whose order follows the netlist's connections, so 81 pins
  moved against release 1.2.1. Release 2.0's floorplan now runs place_pin
  commands that ``scripts/pin_places`` writes from release 1.2.1's final
  DEF (``flow/pins_1p2p1.tcl``, ``make pin-places``), and a floorplan so
  made has all 359 signal pins where release 1.2.1 has them.
* The correction's replace pulse went down eight equal pipes, one a bank,
  which synthesis merged into one, so the RTL check found no partner for
  the RTL's registers. One pipe now serves all banks, as the micro-op stages
  do. The bench, the injection case and the proof against release 1.2.1
  passed again on the changed RTL.
* One tie net of a spare cluster came out of extraction in two pieces,
  while the router's wires join every pin (section 3).

2 Second run
============

The second run read the layout with release 1.2.1's pins. ``frozen`` and
``rtl`` passed, as did slack, sdc and clocks. The clock pin slew check, on
the flow's extraction, found 5 pins at up to 159.7 ps at the slow corner,
the inputs of the two SRAM clock buffers that a buf_4's net fed, so the
SRAM clocks now tap only nets that a buf_8 or buf_16 drives (135.5 ps on
the same extraction). The run was stopped after 760 s with two failures::

    FAIL  parasitics   0 of 3 items passed, 365 s
            fail slow_1p08V_125C: 3 of 124653 loaded nets have no or partial
                 parasitics (unrouted or open?): spare_141_lo0, spare_163_lo0, spare_179_lo0
    FAIL  electrical   17 of 19 items passed, 366 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer8072/Y
                 310 fF (at most 300)

The capacitance miss is a repair buffer 3% over its limit at the slow
corner's extraction, which the flow's own extraction, at the ECO stage,
found within the limit.

3 Third run
===========

The third run read the layout with the SRAM clock taps on buf_8 and buf_16
nets and ran to the end in 1,474 s::

    SIGNOFF FAIL sarm-2p0 (not signed off): 27 passed; failed: parasitics,
      electrical, goals, record; not applicable: rebuilt, levels, faults

Every check of function, logic, layout and timing but those passed, among
them ``frozen`` (4 of 4), ``rtl`` (7 of 7), ``slack`` (36 of 36), LVS, DRC
(no marker; the extra rules and density not run, as in every release run)
and IR drop. ``record`` needs a first run with ``--record``. The figures
of the run are given in the following table, beside release 1.2.1's of run
26.

=============================================  ===============  ===============
Figure                                         Release 1.2.1    Release 2.0
=============================================  ===============  ===============
Cells synthesized                              99,917           96,502
Registers                                      20,835           20,843
Setup slack, slow corner                       +0.311 ns        +1.087 ns
Hold slack, fast corner                        +0.082 ns        +0.065 ns
Clock skew (sign-off)                          0.773 ns         0.431 ns
Wire length                                    8.114 m          8.337 m
Static IR drop                                 0.032%           0.040%
Power, workload run                            30.668 mW        18.424 mW
Sequential power                               17.145 mW        6.782 mW
Clock power                                    10.581 mW        8.792 mW
Combinational power                            2.404 mW         2.312 mW
Mutants killed, all and control logic          27 and 18        26 and 17
Coverage, lines and branches                   98.6%, 96.9%     98.6%, 96.8%
Bench, RTL simulation                          31.5 s           31.1 s
=============================================  ===============  ===============

The power goal (26.0 mW) and the sequential goal (9.26 mW) are met. The
clock goal is missed::

    FAIL  goals        5 of 6 items passed, 0 s
            fail clock_power_mw: 8.7919 (at most 7.26)

The breakdown of the run puts 501 buffers ahead of every gate at 6.61 mW,
for 628 registers, 538 gates and the ten SRAMs, against 403 buffers at
4.02 mW for 162 gates in run 28's first layout. The 384 operand slot gates
are ahead of every gate again since P5 went, and the tree that keeps every
clock pin under 150 ps is built of larger cells with lighter loads. The
clock goal was set with P5 in the plan, and it is left as it was set.

The electrical miss is the two outputs at 310.6 and 307.7 fF against
300 fF at the slow corner, which the repairs' margin of 25% removes: the
same checks on a layout with that margin passed electrical (19 of 19)
and failed parasitics on one tie net alone, ``spare_179_lo0``
(``--only parasitics,electrical``, 179 s). The parasitics miss is a tie net
again, ``spare_163_lo0``, whose wires ``scripts/check_net_wires`` finds in
one piece and which LVS finds whole, so it stands in ``signoff/pending``
as a fault of the extraction.

4 Clock pin slew and clock power
================================

``make clock-tree clock-slew BUILD_DIR=build/sarm_2p0
SIGNOFF_DIR=build/signoff/sarm-2p0`` read the third run's layout with that
run's parasitics of each corner. Every clock pin is within 150 ps at every
corner and mode, the worst 140.7 ps at the slow corner, on the inputs of
two leaf buffers::

    mode   corner    pins   worst_ps   over
    func   slow     38585      140.7      0
    func   typ      38585      104.4      0
    func   fast     38585       82.4      0
    shift  slow     38585      140.7      0
    clock slew: PASS

A second attempt at the clock goal let each tree cell load 6% of its limit
again, with the SRAM taps and the repairs' margin as committed. The flow's
extraction put its worst clock pin at 138.1 ps, and sign-off's power check
alone (``--only power``, 387 s) gave 18.041 mW, the clock group 8.434 mW,
against 8.792 mW with 4%. It was not taken, since no sign-off extraction
has read its slew, and it misses the clock goal as well. With the slot
gates ahead of every gate, the goal stays missed after two attempts, and
stays in ``signoff/pending`` with its figure.

5 CI
====

``make ci`` on a clean checkout of commit ``ac475ca`` with an empty HOME,
at eight threads, with one layout trial beside it for its first 15
minutes, ended ``ci: 12 passed, 0 failed`` in 1,389 s. It rebuilt the
final DEFs of releases 1.0, 1.1, 1.2 and 1.2.1 to the SHA-256 sums of run
26 (``e22ec671…``, ``56a6c8d8…``, ``9066d753…``, ``d9b539d8…``), so the
settings and stage changes that release 2.0 brought leave them as they
were, and built release 2.0's final DEF to the sum of the layout with the
release's settings (``49c9861c…``). The steps are given in the following
table.

===========  ========
Step         Time
===========  ========
xcheck       2 s
final        285 s
equiv        21 s
early        71 s
check        8 s
layout       436 s
eco          134 s
eco-equiv    147 s
spares       92 s
lock         191 s
function     271 s (beside)
release      390 s (beside)
whole        1,389 s
===========  ========
