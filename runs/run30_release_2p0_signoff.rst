=====================================================
Run 30: release 2.0 with its settings, and its power
=====================================================

Run 30 signed off release 2.0's layout as ``make release-final`` builds it
from commit ``ac475ca`` on, on the clean checkout on which CI had just
built it (final DEF ``49c9861c…``), and broke its power down as run 27 did
for release 1.2.1. The layout is run 28's and run 29's with the repairs
keeping 25% of each limit in hand and the scan chains' fix of run 29.

1 Sign-off
==========

The first whole run, on the pending list of commit ``2260a83``, passed 27
checks and ended ``SIGNOFF FAIL`` on one item alone: the pending row of the
electrical miss of run 29, under which nothing failed any more::

    FAIL  electrical   19 of 20 items passed, 274 s
            fail pending/*: nothing fails under the pending row sarm-2p0:electrical: remove the row
    OPEN  parasitics   0 of 3 items passed, 273 s
            fail slow_1p08V_125C: 1 of 125146 loaded nets have no or partial parasitics
                 (unrouted or open?): spare_179_lo0 [open: tool: ...]
    OPEN  goals        5 of 6 items passed, 0 s
            fail clock_power_mw: 9.1749 (at most 7.26) [open: ...]
    OPEN  record       0 of 1 items passed, 0 s

The row went (commit ``ce358ed``), and the run was made again on that
commit's pending list with the same layout, in 1,337 s::

    SIGNOFF OPEN sarm-2p0 (not signed off): 28 passed; open: parasitics,
      goals, record; not applicable: rebuilt, levels, faults

Its figures equal the first run's but for the bench's time (27.0 s against
23.0 s). The three open items are the extraction's fault on one tie net
(``tool:``), the clock goal and the missing record row.

2 Figures
=========

The figures of the layout, from the first whole run and the project's
checks on the same build, are given in the following table beside release
1.2.1's of runs 25 and 26.

=============================================  ===============  ===============
Figure                                         Release 1.2.1    Release 2.0
=============================================  ===============  ===============
Cells synthesized                              99,917           96,502
Registers                                      20,835           20,843
Utilization entering placement                 61.2%            62.8%
Setup slack, slow corner                       +0.311 ns        +1.164 ns
Hold slack, fast corner                        +0.082 ns        +0.087 ns
Running-sum loop                               +1.775 ns        +1.760 ns
Lane accumulator loop                          +1.218 ns        +1.650 ns
Port register skew                             0.225 ns         0.139 ns
Scan chains                                    1,295 to 1,325   1,302 to 1,303
Spare cells, worst reach                       2.50%, 182.8 µm  2.60%, 143.5 µm
Wire length                                    8.114 m          8.186 m
Static IR drop                                 0.032%           0.020%
Power, workload run                            30.668 mW        18.804 mW
Sequential power                               17.145 mW        6.758 mW
Clock power                                    10.581 mW        9.175 mW
Combinational power                            2.404 mW         2.333 mW
Mutants killed, all and control logic          27 and 18        26 and 17
Coverage, lines and branches                   98.6%, 96.9%     98.6%, 96.8%
Bench, RTL simulation                          31.5 s           23.0 s
=============================================  ===============  ===============

The worst setup path of the functional mode at the slow corner runs from
the margin unit's step register to a predictive margin register of group
0 (+1.164 ns), and the worst hold path at the fast corner is a scan path
between two operand slot registers (+0.087 ns). The loops are those of
``make loops`` on the final database. Global routing ended 1 track over
its reserve on 1 edge, as in release 1.0.

3 Measures
==========

Each measure's expected saving, from section 15.2 of the design
specification, is given in the following table against the saving that
the two breakdowns measure on the same registers (``scripts/power_breakdown
--registers`` on run 26 and on this run).

====  ==============================================  ========  ========
ID    Registers or cells                              Expected  Measured
====  ==============================================  ========  ========
P1    1,104 bank SRAM port registers                  4.85 mW   4.82 mW
P2    188 coefficient SRAM port registers             0.81 mW   0.74 mW
P3    940 bank transport pipe registers               4.17 mW   4.21 mW
P4    152 modify pipe registers                       0.69 mW   0.69 mW
P5    operand slot gates                              0.60 mW   taken out
P6    clock tree ahead of every gate                  4.00 mW   1.54 mW
====  ==============================================  ========  ========

The four register measures save 10.46 mW against 10.52 mW expected. The
clock tree (buffers and gates) took 9.766 mW in release 1.2.1 and 8.227 mW
here, where 4.6 mW were expected of P5 and P6 together. The tree ahead of
every gate still drives 538 gates, the slot gates among them, through 518
buffers at 6.97 mW, against 403 buffers at 4.02 mW with P5 in run 28's
first layout, and it runs down to level 19, since each cell drives at most
4% of its limit to hold the slew bound.

4 Clock tree
============

``make clock-tree`` read the layout with this run's parasitics. The tree
before (release 1.2.1, run 27) and after is given in the following table,
for ``clk``.

============================================  ===================  ===================
Figure                                        Release 1.2.1        Release 2.0
============================================  ===================  ===================
Levels of clock cells                         0 to 15              0 to 19
Buffers                                       8,243                8,338
buf_2, buf_4, buf_8, buf_16                   6,845, 1,029, 301,   0, 7,172, 986, 180
                                              68
Clock gates, mostly at level                  470, 10 and 11       538, 13 and 14
Sink, cell input, wire capacitance (pF),      60.2, 26.6, 109.3    60.5, 39.5, 107.9
slow
Insertion delay mean, slow, typical, fast     2.638, 1.663,        2.762, 1.746,
                                              1.109 ns             1.180 ns
Skew, slow, typical, fast                     0.771, 0.445,        0.439, 0.244,
                                              0.269 ns             0.149 ns
Hold buffers and their power                  2,995, 34 µW         3,081, 32 µW
Power of the clock cells                      10.545 mW            9.111 mW
============================================  ===================  ===================

5 Clock pin slew
================

``make clock-slew`` read the same layout and parasitics at every corner
and mode. Every one of the 38,663 clock pins is within 150 ps, the worst
137.9 ps at the slow corner, on the output of an injection arm gate and
the input of its buffer::

    mode   corner    pins   worst_ps   over
    func   slow     38663      137.9      0
    func   typ      38663       92.3      0
    func   fast     38663       69.8      0
    shift  slow     38663      137.9      0
    shift  typ      38663       92.3      0
    shift  fast     38663       69.8      0
    clock slew: PASS

6 CI
====

``make ci`` on a clean checkout of commit ``2612b59`` with an empty HOME,
alone on the machine at eight threads, ended ``ci: 12 passed, 0 failed``
in 1,301 s. The final DEFs of releases 1.0 to 1.2.1 have run 26's SHA-256
sums, and release 2.0's that of this run's layout (``49c9861c…``). The
steps took 1 s (xcheck), 247 s (final), 18 s (equiv), 63 s (early), 8 s
(check), 451 s (layout), 127 s (eco), 132 s (eco-equiv), 75 s (spares) and
176 s (lock), and beside them 249 s (function) and 339 s (release).

7 Hand-off
==========

``make handoff-2p0`` on the same checkout built release 2.0's views from
this layout and the second run's parasitics and timing, in 64 s, and the
view check passed::

    check_views: spare table 4512 rows, DEF 4512 spare and tie cells
    check_views: 359 signal pins, 2 supplies, 27 files, 0 misses

A one-off comparison, not a committed check, read the hand-off LEF
against release 1.2.1's final DEF: its size is the die of 3,220 by 2,480 µm
and all 359 signal pins have release 1.2.1's layer and shape. Release
1.2.1's own LEF was not built on this machine, so the two LEFs were not
compared with each other.

8 Breakdown of release 2.0
==========================

The tables below are the output of ``scripts/power_breakdown`` on this
run's instance table, pin activity and figures, with the final netlist of
the layout, unedited, in the form of run 27's for release 1.2.1.

The power groups of the sign-off report are given in the following table,
beside the sums of the instance table in the groups of this breakdown, which
counts the clock gates and every buffer and inverter of the clock trees as
clock. Leakage is included in the groups. The workload ran 1,757,764 ns,
200,383 cycles of clk at 114.00 MHz as its pin activity gives, and an interval
is taken as 2,280 cycles.

=============  ===========  ==============  ======
Group          Report (mW)  Instances (mW)   Share
=============  ===========  ==============  ======
Total               18.804          18.804  100.0%
Clock                9.175           9.175   48.8%
Sequential           6.758           6.758   35.9%
Combinational        2.333           2.333   12.4%
Macro                0.537           0.537    2.9%
Leakage             0.0383          0.0383    0.2%
=============  ===========  ==============  ======

======================  ============
Workload                       Value
======================  ============
Length (ns)             1,757,764.19
Length (clk cycles)          200,383
Interval lengths in it          87.9
======================  ============

The power by unit is given in the following table. Clock gates are counted in
their unit. The clock tree holds every buffer and inverter between a clock
port or a gate output and the register and SRAM clock pins, the SRAM clock
buffers included. A logic cell without a unit in its name is counted in the
unit of the nearest register or clock gate that it feeds, with repair and hold
buffers and spare cells in use passed through on the way. Tie cells have a
line of their own, apart from the ties of the spare clusters. Fill placed with
the spares is counted as fill, and the SRAM row holds the ten macros alone.

====================================  =======  =========  ===============  ==================  ==========  ==========  ======
Unit                                    Cells  Registers  Sequential (mW)  Combinational (mW)  Clock (mW)  Total (mW)   Share
====================================  =======  =========  ===============  ==================  ==========  ==========  ======
Outer product                          12,027      1,147            0.134               0.063       0.007       0.205    1.1%
Bank engines                           25,763      6,045            2.516               0.169       0.223       2.908   15.5%
Operand store                          17,036      9,582            0.660               0.053       0.667       1.379    7.3%
Lanes                                  23,993      1,254            1.628               1.205       0.009       2.843   15.1%
Coefficient control                     2,058      1,440            0.966               0.061       0.022       1.048    5.6%
Margin unit                             7,053        599            0.500               0.037       0.005       0.543    2.9%
Control port                            3,288        774            0.345               0.017       0.014       0.376    2.0%
SRAMs                                      10          0            0.000               0.000       0.000       0.537    2.9%
Clock tree                              8,362          0            0.000               0.000       8.227       8.227   43.8%
Spare cells and ties                    4,512        376            0.000               0.000       0.000       0.001    0.0%
Core reset synchronizer                     2          2            0.010               0.000       0.000       0.010    0.1%
Port buffers and scan output gates        363          0            0.000               0.003       0.000       0.003    0.0%
Scan enable tree                        1,587          0            0.000               0.000       0.000       0.000    0.0%
Repair buffers                         13,494          0            0.000               0.692       0.000       0.692    3.7%
Hold buffers                            3,081          0            0.000               0.032       0.000       0.032    0.2%
Scan lockup latches                         6          6            0.000               0.000       0.000       0.000    0.0%
Tie cells                               4,802          0            0.000               0.000       0.000       0.000    0.0%
Logic that drives output ports alone        5          0            0.000               0.000       0.000       0.000    0.0%
Fill and decap cells                  117,347          0            0.000               0.000       0.000       0.000    0.0%
Antenna diodes                              8          0            0.000               0.000       0.000       0.000    0.0%
Total                                 244,797     21,225            6.758               2.333       9.175      18.804  100.0%
====================================  =======  =========  ===============  ==================  ==========  ==========  ======

The rows add up to 18.804 mW, the report's total.

The clock gates are given in the following table, with gates alike in all but
their indices on one line and the mean and range of their figures. The
registers behind a gate are those whose clock pins its output reaches through
buffers and inverters alone. Their power is the whole power of those
registers, and its share is of the report's sequential power (6.758 mW). The
enable duty is the probability of the enable pin, and the clocked fraction is
the toggle rate of the gated clock over that of the gate's clock pin. The
register table lists every gate.

=========================================================================  =====  =========  ==========  ===================  ===========  =========================
Gate                                                                       Gates  Registers  Power (mW)  Share of sequential  Enable duty           Clocked fraction
=========================================================================  =====  =========  ==========  ===================  ===========  =========================
u_compute.g_lane[*].u_lane.u_gate.u_cell                                       4      1,252       1.620                24.0%       0.1636                     0.1636
u_compute.u_opstore.g_stage[*].u_gate.u_cell                                   4        292       0.481                 7.1%       0.1635                     0.1635
u_compute.u_coef.u_feed_gate.u_cell                                            1        160       0.267                 3.9%       0.1637                     0.1637
u_history.g_bank[*].u_bank.u_push_gate.u_cell                                  8      1,072       0.224                 3.3%       0.0278                     0.0278
u_history.g_bank[*].u_bank.u_modify_gate.u_cell                                8        712       0.132                 1.9%       0.0278                     0.0278
u_compute.u_opstore.u_store_gate.u_cell                                        1         73       0.130                 1.9%       0.1635                     0.1635
u_compute.u_coef.g_sram[*].u_sram.u_read_gate.u_cell                           2        128       0.122                 1.8%       0.0818                     0.0818
u_history.g_bank[*].u_bank.u_sram.u_write_gate.u_cell                          8        512       0.102                 1.5%       0.0260                     0.0260
u_history.g_bank[*].u_bank.u_sram.u_read_gate.u_cell                           8        512       0.099                 1.5%       0.0171                     0.0171
u_history.g_bank[*].u_term.g_gated.g_stage[*].u_gate.u_cell                   16        400       0.053                 0.8%       0.0128                     0.0128
u_history.u_outer_product.u_product_gate.u_cell                                1        388       0.047                 0.7%       0.0128                     0.0128
u_compute.u_opstore.g_copy[*].g_bank[*].g_term[*].g_form[*].u_gate.u_cell    384      9,220       0.044                 0.7%       0.0000                     0.0000
u_compute.u_margin.g_group[*].u_a_gate.u_cell                                  1        154       0.043                 0.6%       0.0102                     0.0102
u_history.u_outer_product.u_factor_gate.u_cell                                 1        364       0.041                 0.6%       0.0128                     0.0128
u_history.g_bank[*].u_bank.u_hold_a_gate.u_cell                                8        456       0.028                 0.4%       0.0021                     0.0021
u_history.u_outer_product.u_term_gate.u_cell                                   1        201       0.027                 0.4%       0.0128                     0.0128
u_history.g_bank[*].u_bank.u_hold_b_gate.u_cell                                8        456       0.026                 0.4%       0.0011                     0.0011
u_history.u_seq.u_modify.g_gated.g_stage[*].u_gate.u_cell                      4        152       0.025                 0.4%       0.0278  0.0278 (0.0278 to 0.0279)
u_control.u_ahb.u_request_gate.u_cell                                          1         47       0.022                 0.3%       0.1910                     0.1932
u_history.g_bank[*].u_bank.u_sram.u_address_gate.u_cell                        8         80       0.022                 0.3%       0.0431                     0.0431
u_history.g_bank[*].g_bus.u_bus.g_gated.g_stage[*].u_gate.u_cell               2         76       0.019                 0.3%       0.0449                     0.0449
u_compute.u_margin.g_group[*].u_b_gate.u_cell                                  1        171       0.017                 0.3%       0.0102                     0.0102
u_control.u_bridge.u_capture_gate.u_cell                                       1         47       0.015                 0.2%       0.0413                     0.0413
u_history.g_bank[*].u_bank.u_convert.u_shift_gate.u_cell                       8        256       0.014                 0.2%       0.0019                     0.0019
u_compute.u_coef.g_sram[*].u_sram.u_address_gate.u_cell                        2         20       0.012                 0.2%       0.1022                     0.1022
u_history.g_bank[*].u_operand.g_gated.g_stage[*].u_gate.u_cell                16        464       0.011                 0.2%       0.0019                     0.0019
u_compute.u_coef.u_buffer_gate.u_cell                                          1         29       0.010                 0.1%       0.0409                     0.0409
u_compute.u_margin.g_group[*].u_worst_gate.u_cell                              1        183       0.009                 0.1%       0.0102                     0.0102
u_compute.u_coef.g_sram[*].u_sram.u_write_gate.u_cell                          2         40       0.009                 0.1%       0.0204                     0.0204
u_control.u_bridge.u_answer_gate.u_cell                                        1         33       0.007                 0.1%       0.0413                     0.0413
u_control.u_ahb.u_answer_gate.u_cell                                           1         32       0.007                 0.1%       0.0941                     0.0941
u_history.g_bank[*].u_bank.u_convert.u_saturate_gate.u_cell                    8        232       0.006                 0.1%       0.0019                     0.0019
u_history.u_outer_product.u_sample_gate.u_cell                                 1        192       0.004                 0.1%       0.0015                     0.0016
u_compute.u_coef.u_rdata_gate.u_cell                                           1         16       0.002                 0.0%       0.0000                     0.0000
u_compute.u_pass_seq.g_set[*].u_gate.u_cell                                    2        927       0.001                 0.0%       0.0000                     0.0000
u_history.g_bank[*].u_bank.u_arm_gate.u_cell                                   8        184       0.001                 0.0%       0.0000                     0.0000
u_control.u_regs.u_limit_gate.u_cell                                           1        288       0.001                 0.0%       0.0002                     0.0002
u_control.u_regs.u_class_gate.u_cell                                           1        128       0.001                 0.0%       0.0001                     0.0001
u_control.u_regs.u_setup_gate.u_cell                                           1        102       0.000                 0.0%       0.0000                     0.0000
u_history.u_seq.u_boundary_gate.u_cell                                         1         65       0.000                 0.0%       0.0001                     0.0001
u_history.u_seq.u_length_gate.u_cell                                           1         40       0.000                 0.0%       0.0000                     0.0000
u_control.u_regs.u_count_gate.u_cell                                           1         32       0.000                 0.0%       0.0000                     0.0000
u_history.u_inject_gate.u_cell                                                 1         23       0.000                 0.0%       0.0000                     0.0000
Total                                                                        540     20,211       3.702                54.8%
=========================================================================  =====  =========  ==========  ===================  ===========  =========================

The clock tree is divided in the following table into the buffers and
inverters ahead of every gate and those behind a gate, with the clock pins
that each part reaches.

=====  ===================  =======  =====  =========  =====  ==========  ======
Clock  Part                 Buffers  Gates  Registers  SRAMs  Power (mW)   Share
=====  ===================  =======  =====  =========  =====  ==========  ======
clk    ahead of every gate      518    538        628     10       6.966   84.7%
clk    behind a gate          7,820      0     20,132      0       1.199   14.6%
hclk   ahead of every gate        6      2         10      0       0.041    0.5%
hclk   behind a gate             18      0         79      0       0.021    0.3%
Total                         8,362                                8.227  100.0%
=====  ===================  =======  =====  =========  =====  ==========  ======

The registers behind no gate are given in the following table, grouped by name
without bit index and synthesis suffix, with every other index as [*]. The
load rate is the fraction of the cycles of the register's clock in which its
output changes (its output's toggles per second over the clock frequency), as
a mean over the group.

==================================================  =====  =========  ==========  =========
Register group                                      Clock  Registers  Power (mW)  Load rate
==================================================  =====  =========  ==========  =========
u_history.g_bank[*].u_events.stage_q                clk           48       0.237     0.0000
u_control.u_regs.trip_first_q                       clk           32       0.157     0.0000
u_compute.u_margin.frame_sequence_q                 clk           32       0.156     0.0000
u_history.u_seq.count_q                             clk           32       0.156     0.0000
u_compute.u_margin.mrg_data_q                       clk           32       0.148     0.0002
u_history.g_bank[*].u_bank.last_live_q              clk           24       0.125     0.0559
u_history.g_bank[*].u_bank.previous_live_q          clk           24       0.123     0.0364
u_compute.u_pass_seq.u_read_fields.stage_q          clk           18       0.086     0.0364
u_history.g_bank[*].u_operand_valid.stage_q         clk           16       0.079     0.0038
u_history.g_bank[*].u_arm.stage_q                   clk           16       0.079     0.0000
u_history.u_seq.interval_in_block_q                 clk           16       0.078     0.0000
u_compute.u_coef.request_wdata_q                    clk           16       0.063     0.0205
u_compute.u_coef.request_index_q                    clk           13       0.051     0.0063
u_compute.u_pass_seq.entry_wait_q                   clk           10       0.049     0.0002
u_history.u_seq.sweep_addr_q                        clk           10       0.049     0.0020
u_history.u_seq.read_addr_q                         clk           10       0.047     0.0034
u_history.g_bank[*].u_bank.write_q                  clk            8       0.043     0.0521
u_history.g_bank[*].u_bank.u_sram.wen_q             clk            8       0.042     0.0521
u_history.g_bank[*].u_bank.u_sram.read_launched_q   clk            8       0.041     0.0342
u_history.g_bank[*].u_bank.u_sram.ren_q             clk            8       0.041     0.0342
u_history.g_bank[*].u_bank.ecc_uncorrected          clk            8       0.040     0.0000
u_history.g_bank[*].u_bank.convert_pending_q        clk            8       0.040     0.0038
u_history.g_bank[*].u_bank.u_sram.men_q             clk            8       0.040     0.0292
u_history.g_bank[*].u_bank.ecc_corrected            clk            8       0.040     0.0000
u_history.g_bank[*].u_bank.u_convert.shift_valid_q  clk            8       0.040     0.0038
u_history.g_bank[*].u_bank.u_convert.out_valid      clk            8       0.040     0.0038
u_history.g_bank[*].u_bank.inject_applied           clk            8       0.039     0.0000
u_history.g_bank[*].u_bank.armed_q                  clk            8       0.039     0.0000
u_compute.u_pass_seq.stream_position_q              clk            6       0.030     0.0537
u_history.u_seq.ring6_pointer_q                     clk            6       0.029     0.0000
u_history.u_seq.ring10_pointer_q                    clk            6       0.028     0.0000
u_compute.u_pass_seq.u_round_fields.stage_q         clk            6       0.028     0.0001
u_compute.u_coef.feed_valid_q                       clk            6       0.026     0.0001
u_history.u_seq.block_in_sixsec_q                   clk            5       0.024     0.0000
u_history.u_seq.vector_q                            clk            5       0.023     0.0006
u_compute.u_margin.round_q                          clk            5       0.023     0.0010
u_compute.u_coef.fetch_quarter_q                    clk            6       0.023     0.0005
u_compute.u_pass_seq.stream_round_q                 clk            5       0.022     0.0010
u_history.g_bank[*].u_bus_valid.stage_q             clk            4       0.021     0.0449
u_history.u_seq.u_modify_valid.stage_q              clk            4       0.021     0.0556
u_compute.u_margin.trip_q                           clk            4       0.018     0.0000
u_control.u_bridge.state_q                          clk            3       0.015     0.0823
u_compute.u_coef.fetch_valid_q                      clk            3       0.015     0.0000
u_compute.u_pass_seq.u_round_done.stage_q           clk            3       0.015     0.0051
u_history.u_seq.gap_q                               clk            3       0.015     0.0383
u_control.u_regs.inject_settle_q                    clk            3       0.015     0.0000
u_history.u_seq.op_q                                clk            3       0.015     0.0026
u_compute.u_margin.frame_word_q                     clk            3       0.015     0.0002
u_history.u_seq.term_q                              clk            3       0.015     0.0080
u_compute.u_coef.g_group[*].g_alternate.select_q    clk            3       0.013     0.0026
u_history.u_seq.step                                clk            3       0.013     0.0080
u_control.u_regs.trip_record_q                      clk            3       0.013     0.0000
u_compute.u_coef.fetch_sram_q                       clk            3       0.011     0.0002
u_compute.u_coef.g_sram[*].u_sram.wen_q             clk            2       0.010     0.0409
u_compute.u_margin.step_index_q                     clk            2       0.010     0.0077
u_history.u_replace.stage_q                         clk            2       0.010     0.0000
u_compute.u_coef.g_sram[*].u_sram.men_q             clk            2       0.010     0.0434
u_control.u_bridge.u_request_sync.stage2_q          clk            2       0.009     0.0413
u_control.u_bridge.u_request_sync.stage1_q          clk            2       0.009     0.0413
u_compute.u_coef.g_sram[*].u_sram.read_launched_q   clk            2       0.009     0.0026
u_compute.u_coef.g_sram[*].u_sram.ren_q             clk            2       0.009     0.0026
u_compute.u_pass_seq.entry_started_q                clk            2       0.009     0.0001
u_compute.u_pass_seq.entry_valid_q                  clk            2       0.009     0.0001
u_history.u_seq.phase_q                             clk            2       0.009     0.0032
u_compute.g_lane[*].u_lane.product_valid_q          clk            2       0.009     0.0001
u_compute.u_pass_seq.entry_armed_q                  clk            2       0.008     0.0000
u_control.u_ahb.state_q                             hclk           3       0.008     0.1934
u_compute.u_coef.done_q                             clk            1       0.006     0.0818
u_compute.u_pass_seq.flush_q                        clk            1       0.006     0.0818
u_history.g_bank[*].u_bank.apply_valid_q            clk            1       0.005     0.0556
u_history.u_outer_product.product_valid_q           clk            1       0.005     0.0256
u_history.g_bank[*].u_term_valid.stage_q            clk            1       0.005     0.0256
u_history.u_outer_product.term_valid                clk            1       0.005     0.0256
u_compute.u_coef.request_valid_q                    clk            1       0.005     0.0818
u_history.u_seq.step_valid                          clk            1       0.005     0.0256
u_control.u_bridge.seen_low_q                       clk            1       0.005     0.0000
u_control.u_bridge.u_fabric_reset.stage1_q          clk            1       0.005     0.0000
u_history.u_outer_product.factor_valid_q            clk            1       0.005     0.0256
u_compute.u_coef.buffer_valid_q                     clk            1       0.005     0.0818
u_history.u_seq.read_valid_q                        clk            1       0.005     0.0342
u_compute.u_coef.request_issued_q                   clk            1       0.005     0.0000
u_core_reset.stage1_q                               clk            1       0.005     0.0000
u_core_reset.stage2_q                               clk            1       0.005     0.0000
u_control.u_bridge.u_fabric_reset.stage2_q          clk            1       0.005     0.0000
u_compute.u_margin.step_valid_q                     clk            1       0.005     0.0051
u_history.u_seq.accept_q                            clk            1       0.005     0.0032
u_history.u_seq.boundary_mark_q                     clk            1       0.005     0.0002
u_compute.u_margin.mrg_valid_q                      clk            1       0.005     0.0002
u_history.inject_done                               clk            1       0.005     0.0000
u_history.u_seq.pending_q                           clk            1       0.005     0.0000
u_compute.u_margin.g_group[*].a_valid_q             clk            1       0.005     0.0051
u_compute.u_margin.frame_start_q                    clk            1       0.005     0.0002
u_control.u_regs.inject_arm_q                       clk            1       0.005     0.0000
u_history.u_seq.fault                               clk            1       0.005     0.0000
u_control.u_regs.reinit_start_q                     clk            1       0.005     0.0000
u_control.u_regs.inject_replace_q                   clk            1       0.005     0.0000
u_control.u_regs.lock_q                             clk            1       0.005     0.0000
u_compute.u_margin.release_q                        clk            1       0.005     0.0002
u_history.u_seq.bnd_valid                           clk            1       0.005     0.0002
u_control.u_regs.init_busy_q                        clk            1       0.005     0.0000
u_compute.u_margin.g_group[*].b_valid_q             clk            1       0.005     0.0051
u_history.u_seq.init_busy                           clk            1       0.005     0.0000
u_history.u_seq.sweep_q                             clk            1       0.005     0.0000
u_control.u_bridge.core_ready_q                     clk            1       0.005     0.0000
u_compute.u_coef.request_write_q                    clk            1       0.005     0.0000
u_history.u_seq.active_q                            clk            1       0.005     0.0032
u_compute.u_margin.step_last_q                      clk            1       0.005     0.0002
u_history.u_seq.ready_q                             clk            1       0.005     0.0032
u_history.u_seq.hold_q                              clk            1       0.005     0.0001
u_control.u_ahb.u_core_sync.stage2_q                hclk           2       0.005     0.0941
u_compute.u_pass_seq.stream_copy_q                  clk            1       0.005     0.0001
u_compute.u_pass_seq.older_copy_q                   clk            1       0.005     0.0001
u_compute.u_margin.release_copy_q                   clk            1       0.005     0.0001
u_control.u_bridge.acknowledge_q                    clk            1       0.005     0.0825
u_compute.u_margin.step_copy_q                      clk            1       0.004     0.0001
u_compute.u_opstore.write_copy_q                    clk            1       0.004     0.0001
u_control.u_ahb.u_core_sync.stage1_q                hclk           2       0.004     0.0941
u_compute.u_margin.pass_active_q                    clk            1       0.004     0.0001
u_compute.u_pass_seq.stream_valid_q                 clk            1       0.004     0.0001
u_compute.u_margin.held_q                           clk            1       0.004     0.0000
u_compute.u_margin.frame_armed_q                    clk            1       0.004     0.0000
u_compute.u_margin.supervising_q                    clk            1       0.004     0.0000
u_control.u_ahb.request_q                           hclk           1       0.002     0.1882
u_control.u_ahb.hresp_q                             hclk           1       0.002     0.0102
u_control.u_ahb.hreadyout_q                         hclk           1       0.002     0.1984
Total                                                            638       3.056     0.0136
==================================================  =====  =========  ==========  =========

The registers behind a gate and behind none are compared in the following
table, with shares of the report's sequential power.

================  ======  ==========  ======
Registers          Count  Power (mW)   Share
================  ======  ==========  ======
Behind a gate     20,211       3.702   54.8%
Behind no gate       638       3.056   45.2%
On no clock tree     376       0.000    0.0%
All registers     21,225       6.758  100.0%
================  ======  ==========  ======

The SRAMs are given in the following table. MEN, WEN and REN are the fractions
of the workload's cycles in which A_MEN, A_WEN and A_REN are high. The reads,
writes and enabled cycles per interval are those fractions times 2,280 cycles,
and the idle enabled cycles are those with A_MEN high and neither a read nor a
write. The last columns count the reads and writes of the whole workload.

=========================================  ======  ======  ======  =====  ======  =======  ============  ==============  ===============  ==========
SRAM                                          MEN     WEN     REN  Reads  Writes  Enabled  Idle enabled  Workload reads  Workload writes  Power (mW)
=========================================  ======  ======  ======  =====  ======  =======  ============  ==============  ===============  ==========
u_compute.u_coef.g_sram[0].u_sram.u_macro  0.1022  0.0204  0.0818  186.4    46.6    233.0           0.0          16,384            4,096       0.132
u_compute.u_coef.g_sram[1].u_sram.u_macro  0.1022  0.0204  0.0818  186.4    46.6    233.0           0.0          16,384            4,096       0.133
u_history.g_bank[0].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.030
u_history.g_bank[1].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[2].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.034
u_history.g_bank[3].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[4].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[5].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[6].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[7].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
=========================================  ======  ======  ======  =====  ======  =======  ============  ==============  ===============  ==========

The leakage by cell class is given in the following table. Fill, decap and
antenna cells are counted with the spare clusters, the spares in use included.

==============  =======  ============  ======
Class             Cells  Leakage (µW)   Share
==============  =======  ============  ======
sequential       20,849         14.08   36.7%
combinational    93,169         11.64   30.4%
clock             8,902          4.01   10.5%
macro                10          7.92   20.7%
fill and spare  121,867          0.69    1.8%
Total           244,797         38.34  100.0%
==============  =======  ============  ======
