=====================================================
Run 27: power breakdown of release 1.2.1
=====================================================

Run 27 broke release 1.2.1's power down by unit, clock gate, register and
SRAM, before any change of release 2.0 was planned. It ran no new
simulation or layout. ``scripts/power_breakdown`` read the instance table,
the pin activity and the figures of run 26's sign-off of release 1.2.1
(``build/signoff/sarm-1p2p1``), with the final netlist of that layout, as::

    python3 scripts/power_breakdown build/signoff/sarm-1p2p1 \
      build/sarm_1p2p1/final/sarm_final.v --registers registers.tsv

It took 19 s. The tables below are its output, unedited, and the register
file that it wrote lists each of the 21,211 registers with its gate, power
and load rate. The script fails on a missing or short instance table, an
activity line that it cannot read, a missing figure, an instance that it
cannot place in a unit, and units that do not add up to the report's total;
each was seen once on a damaged copy of the run's files.

1 Findings
==========

Release 1.2.1 takes 30.67 mW in the workload at 114 MHz. Three things make
most of it, and section 15 of the design specification takes a measure
against each.

* 3,014 registers behind no clock gate take 13.92 mW, 81% of the
  sequential power. A scan flop clocked in every cycle takes about 4.6 µW
  whether or not its value changes, and most of these load a changed value
  in fewer than 1% of cycles: the SRAM port registers of the eight history
  banks (1,104 registers, 5.04 mW), the banks' term, operand and micro-op
  transport pipes (940, 4.30 mW), the sequencer's modify pipe (152,
  0.72 mW) and the coefficient SRAMs' port registers (188, 0.88 mW).
* The 908 clock buffers ahead of every gate take 8.97 mW, for 3,484 clock
  pins that run in every cycle: those registers, 470 gates and the ten
  SRAMs. The 7,335 buffers behind gates take 0.77 mW.
* The 384 operand slot gates take 0.67 mW themselves, more than the 9,218
  registers behind them, because their clock pins run in every cycle while
  a slot is written in 0.2% of cycles.

The SRAMs are never enabled in a cycle without a read or a write, the
2,995 hold buffers take 0.03 mW, and the lanes, the operand store's stages
and the coefficient feed are behind gates open in 16% of cycles, the pass.
None of these calls for a measure.

2 Breakdown
===========

The power groups of the sign-off report are given in the following table,
beside the sums of the instance table in the groups of this breakdown, which
counts the clock gates and every buffer and inverter of the clock trees as
clock. Leakage is included in the groups. The workload ran 1,757,764 ns,
200,383 cycles of clk at 114.00 MHz as its pin activity gives, and an interval
is taken as 2,280 cycles.

=============  ===========  ==============  ======
Group          Report (mW)  Instances (mW)   Share
=============  ===========  ==============  ======
Total               30.668          30.668  100.0%
Clock               10.581          10.581   34.5%
Sequential          17.145          17.145   55.9%
Combinational        2.404           2.404    7.8%
Macro                0.537           0.537    1.8%
Leakage             0.0369          0.0369    0.1%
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
Outer product                          12,050      1,146            0.127               0.064       0.007       0.198    0.6%
Bank engines                           27,833      6,042           12.209               0.178       0.106      12.493   40.7%
Operand store                          17,072      9,582            0.646               0.057       0.665       1.367    4.5%
Lanes                                  24,250      1,254            1.634               1.212       0.009       2.855    9.3%
Coefficient control                     2,472      1,440            1.702               0.064       0.010       1.775    5.8%
Margin unit                             7,105        599            0.495               0.042       0.005       0.542    1.8%
Control port                            3,424        769            0.317               0.019       0.014       0.350    1.1%
SRAMs                                      10          0            0.000               0.000       0.000       0.537    1.8%
Clock tree                              8,262          0            0.000               0.000       9.766       9.766   31.8%
Spare cells and ties                    4,464        372            0.005               0.000       0.000       0.006    0.0%
Core reset synchronizer                     2          2            0.010               0.000       0.000       0.010    0.0%
Port buffers and scan output gates        363          0            0.000               0.003       0.000       0.003    0.0%
Scan enable tree                        1,265          0            0.000               0.000       0.000       0.000    0.0%
Repair buffers                         14,370          0            0.000               0.732       0.000       0.732    2.4%
Hold buffers                            2,995          0            0.000               0.034       0.000       0.034    0.1%
Scan lockup latches                         5          5            0.000               0.000       0.000       0.000    0.0%
Tie cells                               4,800          0            0.000               0.000       0.000       0.000    0.0%
Logic that drives output ports alone        5          0            0.000               0.000       0.000       0.000    0.0%
Logic feeding no unit or port               1          0            0.000               0.000       0.000       0.000    0.0%
Fill and decap cells                  122,062          0            0.000               0.000       0.000       0.000    0.0%
Antenna diodes                              8          0            0.000               0.000       0.000       0.000    0.0%
Total                                 252,818     21,211           17.145               2.404      10.581      30.668  100.0%
====================================  =======  =========  ===============  ==================  ==========  ==========  ======

The rows add up to 30.668 mW, the report's total.

The clock gates are given in the following table, with gates alike in all but
their indices on one line and the mean and range of their figures. The
registers behind a gate are those whose clock pins its output reaches through
buffers and inverters alone. Their power is the whole power of those
registers, and its share is of the report's sequential power (17.145 mW). The
enable duty is the probability of the enable pin, and the clocked fraction is
the toggle rate of the gated clock over that of the gate's clock pin. The
register table lists every gate.

=========================================================================  =====  =========  ==========  ===================  ===========  ================
Gate                                                                       Gates  Registers  Power (mW)  Share of sequential  Enable duty  Clocked fraction
=========================================================================  =====  =========  ==========  ===================  ===========  ================
u_compute.g_lane[*].u_lane.u_gate.u_cell                                       4      1,252       1.626                 9.5%       0.1636            0.1636
u_compute.u_opstore.g_stage[*].u_gate.u_cell                                   4        292       0.483                 2.8%       0.1635            0.1635
u_compute.u_coef.u_feed_gate.u_cell                                            1        160       0.268                 1.6%       0.1637            0.1637
u_history.g_bank[*].u_bank.u_push_gate.u_cell                                  8      1,072       0.223                 1.3%       0.0278            0.0278
u_history.g_bank[*].u_bank.u_modify_gate.u_cell                                8        712       0.135                 0.8%       0.0278            0.0278
u_compute.u_opstore.u_store_gate.u_cell                                        1         73       0.115                 0.7%       0.1635            0.1635
u_history.u_outer_product.u_product_gate.u_cell                                1        388       0.046                 0.3%       0.0128            0.0128
u_compute.u_opstore.g_copy[*].g_bank[*].g_term[*].g_form[*].u_gate.u_cell    384      9,218       0.044                 0.3%       0.0000            0.0000
u_compute.u_margin.g_group[*].u_a_gate.u_cell                                  1        154       0.042                 0.2%       0.0102            0.0102
u_history.u_outer_product.u_factor_gate.u_cell                                 1        364       0.040                 0.2%       0.0128            0.0128
u_history.g_bank[*].u_bank.u_hold_a_gate.u_cell                                8        456       0.028                 0.2%       0.0021            0.0021
u_history.u_outer_product.u_term_gate.u_cell                                   1        200       0.026                 0.2%       0.0128            0.0128
u_history.g_bank[*].u_bank.u_hold_b_gate.u_cell                                8        456       0.026                 0.2%       0.0011            0.0011
u_control.u_ahb.u_request_gate.u_cell                                          1         47       0.022                 0.1%       0.1910            0.1932
u_compute.u_margin.g_group[*].u_b_gate.u_cell                                  1        171       0.017                 0.1%       0.0102            0.0102
u_control.u_bridge.u_capture_gate.u_cell                                       1         47       0.016                 0.1%       0.0413            0.0413
u_history.g_bank[*].u_bank.u_convert.u_shift_gate.u_cell                       8        256       0.013                 0.1%       0.0019            0.0019
u_compute.u_coef.u_buffer_gate.u_cell                                          1         29       0.012                 0.1%       0.0409            0.0409
u_compute.u_margin.g_group[*].u_worst_gate.u_cell                              1        183       0.009                 0.1%       0.0102            0.0102
u_control.u_ahb.u_answer_gate.u_cell                                           1         32       0.007                 0.0%       0.0941            0.0941
u_control.u_bridge.u_answer_gate.u_cell                                        1         33       0.007                 0.0%       0.0413            0.0413
u_history.g_bank[*].u_bank.u_convert.u_saturate_gate.u_cell                    8        232       0.006                 0.0%       0.0019            0.0019
u_history.u_outer_product.u_sample_gate.u_cell                                 1        193       0.004                 0.0%       0.0015            0.0016
u_compute.u_coef.u_rdata_gate.u_cell                                           1         16       0.002                 0.0%       0.0000            0.0000
u_compute.u_pass_seq.g_set[*].u_gate.u_cell                                    2        926       0.001                 0.0%       0.0000            0.0000
u_history.g_bank[*].u_bank.u_arm_gate.u_cell                                   8        184       0.001                 0.0%       0.0000            0.0000
u_control.u_regs.u_limit_gate.u_cell                                           1        288       0.001                 0.0%       0.0002            0.0002
u_control.u_regs.u_class_gate.u_cell                                           1        128       0.000                 0.0%       0.0001            0.0001
u_history.u_seq.u_boundary_gate.u_cell                                         1         65       0.000                 0.0%       0.0001            0.0001
u_control.u_regs.u_setup_gate.u_cell                                           1        103       0.000                 0.0%       0.0000            0.0000
u_control.u_regs.u_count_gate.u_cell                                           1         32       0.000                 0.0%       0.0000            0.0000
u_history.u_seq.u_length_gate.u_cell                                           1         40       0.000                 0.0%       0.0000            0.0000
u_history.u_inject_gate.u_cell                                                 1         24       0.000                 0.0%       0.0000            0.0000
Total                                                                        472     17,826       3.221                18.8%
=========================================================================  =====  =========  ==========  ===================  ===========  ================

The clock tree is divided in the following table into the buffers and
inverters ahead of every gate and those behind a gate, with the clock pins
that each part reaches.

=====  ===================  =======  =====  =========  =====  ==========  ======
Clock  Part                 Buffers  Gates  Registers  SRAMs  Power (mW)   Share
=====  ===================  =======  =====  =========  =====  ==========  ======
clk    ahead of every gate      908    470      3,004     10       8.966   91.8%
clk    behind a gate          7,335      0     17,747      0       0.766    7.8%
hclk   ahead of every gate        5      2         10      0       0.020    0.2%
hclk   behind a gate             14      0         79      0       0.013    0.1%
Total                         8,262                                9.766  100.0%
=====  ===================  =======  =====  =========  =====  ==========  ======

The registers behind no gate are given in the following table, grouped by name
without bit index and synthesis suffix, with every other index as [*]. The
load rate is the fraction of the cycles of the register's clock in which its
output changes (its output's toggles per second over the clock frequency), as
a mean over the group.

==================================================  =====  =========  ==========  =========
Register group                                      Clock  Registers  Power (mW)  Load rate
==================================================  =====  =========  ==========  =========
u_history.g_bank[*].u_bank.u_sram.dout_q            clk          512       2.359     0.0076
u_history.g_bank[*].u_bank.u_sram.din_q             clk          512       2.320     0.0071
u_history.g_bank[*].u_operand.stage_q               clk          464       2.112     0.0007
u_history.g_bank[*].u_term.stage_q                  clk          400       1.825     0.0059
u_history.u_seq.u_modify.stage_q                    clk          152       0.716     0.0084
u_compute.u_coef.g_sram[*].u_sram.dout_q            clk          128       0.640     0.0410
u_history.g_bank[*].u_bank.u_sram.addr_q            clk           80       0.361     0.0090
u_history.g_bank[*].u_bus.stage_q                   clk           76       0.359     0.0091
u_history.g_bank[*].u_events.stage_q                clk           48       0.235     0.0000
u_control.u_regs.trip_first_q                       clk           32       0.156     0.0000
u_compute.u_margin.frame_sequence_q                 clk           32       0.154     0.0000
u_history.u_seq.count_q                             clk           32       0.154     0.0000
u_compute.u_margin.mrg_data_q                       clk           32       0.147     0.0002
u_history.g_bank[*].u_bank.last_live_q              clk           24       0.124     0.0559
u_compute.u_coef.g_sram[*].u_sram.din_q             clk           32       0.124     0.0102
u_history.g_bank[*].u_bank.previous_live_q          clk           24       0.123     0.0364
u_compute.u_pass_seq.u_read_fields.stage_q          clk           18       0.085     0.0364
u_compute.u_coef.g_sram[*].u_sram.addr_q            clk           20       0.081     0.0204
u_history.g_bank[*].u_operand_valid.stage_q         clk           16       0.078     0.0038
u_history.g_bank[*].u_arm.stage_q                   clk           16       0.078     0.0000
u_history.u_seq.interval_in_block_q                 clk           16       0.078     0.0000
u_compute.u_coef.request_wdata_q                    clk           16       0.063     0.0205
u_compute.u_coef.request_index_q                    clk           13       0.050     0.0063
u_compute.u_pass_seq.entry_wait_q                   clk           10       0.049     0.0002
u_history.u_seq.sweep_addr_q                        clk           10       0.049     0.0020
u_history.u_seq.read_addr_q                         clk           10       0.047     0.0034
u_history.g_bank[*].u_bank.write_q                  clk            8       0.041     0.0521
u_history.g_bank[*].u_bank.u_sram.wen_q             clk            8       0.041     0.0521
u_history.g_bank[*].u_bank.u_sram.read_launched_q   clk            8       0.041     0.0342
u_history.g_bank[*].u_bank.u_sram.ren_q             clk            8       0.041     0.0342
u_history.g_bank[*].u_bank.u_convert.shift_valid_q  clk            8       0.040     0.0038
u_history.g_bank[*].u_bank.convert_pending_q        clk            8       0.039     0.0038
u_history.g_bank[*].u_bank.u_sram.men_q             clk            8       0.039     0.0292
u_history.g_bank[*].u_bank.inject_applied           clk            8       0.039     0.0000
u_history.g_bank[*].u_bank.u_convert.out_valid      clk            8       0.039     0.0038
u_history.g_bank[*].u_bank.armed_q                  clk            8       0.039     0.0000
u_history.g_bank[*].u_bank.ecc_corrected            clk            8       0.039     0.0000
u_history.g_bank[*].u_bank.ecc_uncorrected          clk            8       0.039     0.0000
u_compute.u_coef.g_sram[*].u_sram.mask_q            clk            8       0.035     0.0002
u_compute.u_pass_seq.stream_position_q              clk            6       0.029     0.0537
u_history.u_seq.ring6_pointer_q                     clk            6       0.028     0.0000
u_history.u_seq.ring10_pointer_q                    clk            6       0.028     0.0000
u_compute.u_pass_seq.u_round_fields.stage_q         clk            6       0.028     0.0001
u_compute.u_coef.feed_valid_q                       clk            6       0.026     0.0001
u_history.u_seq.block_in_sixsec_q                   clk            5       0.024     0.0000
u_history.u_seq.vector_q                            clk            5       0.023     0.0006
u_compute.u_margin.round_q                          clk            5       0.023     0.0010
u_compute.u_coef.fetch_quarter_q                    clk            6       0.022     0.0005
u_compute.u_pass_seq.stream_round_q                 clk            5       0.022     0.0010
u_history.g_bank[*].u_bus_valid.stage_q             clk            4       0.021     0.0449
u_history.u_seq.u_modify_valid.stage_q              clk            4       0.020     0.0556
u_compute.u_margin.trip_q                           clk            4       0.018     0.0000
u_history.u_seq.gap_q                               clk            3       0.015     0.0383
u_compute.u_pass_seq.u_round_done.stage_q           clk            3       0.015     0.0051
u_control.u_bridge.state_q                          clk            3       0.015     0.0823
u_history.u_seq.op_q                                clk            3       0.015     0.0026
u_history.u_seq.term_q                              clk            3       0.015     0.0080
u_compute.u_coef.fetch_valid_q                      clk            3       0.015     0.0000
u_compute.u_margin.frame_word_q                     clk            3       0.015     0.0002
u_compute.u_coef.g_group[*].g_alternate.select_q    clk            3       0.013     0.0026
u_history.u_seq.step                                clk            3       0.013     0.0080
u_control.u_regs.trip_record_q                      clk            3       0.013     0.0000
u_compute.u_coef.fetch_sram_q                       clk            3       0.011     0.0002
u_compute.u_coef.g_sram[*].u_sram.wen_q             clk            2       0.010     0.0409
u_compute.u_margin.step_index_q                     clk            2       0.010     0.0077
u_compute.u_coef.g_sram[*].u_sram.men_q             clk            2       0.010     0.0434
u_control.u_bridge.u_request_sync.stage2_q          clk            2       0.009     0.0413
u_compute.u_coef.g_sram[*].u_sram.ren_q             clk            2       0.009     0.0026
u_compute.u_coef.g_sram[*].u_sram.read_launched_q   clk            2       0.009     0.0026
u_control.u_bridge.u_request_sync.stage1_q          clk            2       0.009     0.0413
u_compute.u_pass_seq.entry_started_q                clk            2       0.009     0.0001
u_compute.u_pass_seq.entry_valid_q                  clk            2       0.009     0.0001
u_history.u_seq.phase_q                             clk            2       0.009     0.0032
u_compute.g_lane[*].u_lane.product_valid_q          clk            2       0.009     0.0001
u_compute.u_pass_seq.entry_armed_q                  clk            2       0.008     0.0000
u_control.u_ahb.state_q                             hclk           3       0.007     0.1934
u_compute.u_coef.done_q                             clk            1       0.006     0.0818
u_compute.u_coef.request_valid_q                    clk            1       0.006     0.0818
u_history.u_outer_product.factor_valid_q            clk            1       0.005     0.0256
u_compute.u_pass_seq.flush_q                        clk            1       0.005     0.0818
u_compute.u_coef.buffer_valid_q                     clk            1       0.005     0.0818
u_history.u_outer_product.product_valid_q           clk            1       0.005     0.0256
u_core_reset.stage2_q                               clk            1       0.005     0.0000
u_control.u_bridge.seen_low_q                       clk            1       0.005     0.0000
u_history.g_bank[*].u_bank.apply_valid_q            clk            1       0.005     0.0556
u_history.u_seq.step_valid                          clk            1       0.005     0.0256
u_compute.u_coef.request_issued_q                   clk            1       0.005     0.0000
u_control.u_ahb.u_core_sync.stage2_q                hclk           2       0.005     0.0941
u_history.u_seq.read_valid_q                        clk            1       0.005     0.0342
u_control.u_bridge.u_fabric_reset.stage1_q          clk            1       0.005     0.0000
u_core_reset.stage1_q                               clk            1       0.005     0.0000
u_control.u_bridge.u_fabric_reset.stage2_q          clk            1       0.005     0.0000
u_history.u_seq.init_busy                           clk            1       0.005     0.0000
u_history.u_seq.accept_q                            clk            1       0.005     0.0032
spare_88_sdfrbpq_1_0                                clk            1       0.005     0.0000
u_history.u_seq.bnd_valid                           clk            1       0.005     0.0002
u_history.u_seq.fault                               clk            1       0.005     0.0000
u_history.inject_done                               clk            1       0.005     0.0000
u_control.u_regs.reinit_start_q                     clk            1       0.005     0.0000
u_compute.u_margin.release_q                        clk            1       0.005     0.0002
u_history.u_seq.boundary_mark_q                     clk            1       0.005     0.0002
u_history.u_seq.pending_q                           clk            1       0.005     0.0000
u_control.u_regs.init_busy_q                        clk            1       0.005     0.0000
u_compute.u_margin.mrg_valid_q                      clk            1       0.005     0.0002
u_history.u_seq.sweep_q                             clk            1       0.005     0.0000
u_compute.u_coef.request_write_q                    clk            1       0.005     0.0000
u_compute.u_margin.step_valid_q                     clk            1       0.005     0.0051
u_control.u_bridge.core_ready_q                     clk            1       0.005     0.0000
u_compute.u_margin.g_group[*].b_valid_q             clk            1       0.005     0.0051
u_compute.u_margin.frame_start_q                    clk            1       0.005     0.0002
u_history.u_seq.active_q                            clk            1       0.005     0.0032
u_compute.u_margin.g_group[*].a_valid_q             clk            1       0.005     0.0051
u_control.u_regs.inject_arm_q                       clk            1       0.005     0.0000
u_history.u_seq.ready_q                             clk            1       0.005     0.0032
u_compute.u_margin.step_last_q                      clk            1       0.005     0.0002
u_control.u_ahb.u_core_sync.stage1_q                hclk           2       0.005     0.0941
u_history.u_seq.hold_q                              clk            1       0.005     0.0001
u_compute.u_pass_seq.older_copy_q                   clk            1       0.005     0.0001
u_compute.u_margin.release_copy_q                   clk            1       0.005     0.0001
u_compute.u_margin.step_copy_q                      clk            1       0.004     0.0001
u_compute.u_pass_seq.stream_copy_q                  clk            1       0.004     0.0001
u_compute.u_pass_seq.stream_valid_q                 clk            1       0.004     0.0001
u_compute.u_opstore.write_copy_q                    clk            1       0.004     0.0001
u_control.u_bridge.acknowledge_q                    clk            1       0.004     0.0825
u_compute.u_margin.held_q                           clk            1       0.004     0.0000
u_compute.u_margin.supervising_q                    clk            1       0.004     0.0000
u_compute.u_margin.frame_armed_q                    clk            1       0.004     0.0000
u_compute.u_margin.pass_active_q                    clk            1       0.004     0.0001
u_control.u_ahb.hreadyout_q                         hclk           1       0.002     0.1984
u_control.u_ahb.request_q                           hclk           1       0.002     0.1882
u_control.u_ahb.hresp_q                             hclk           1       0.002     0.0102
Total                                                          3,014      13.923     0.0091
==================================================  =====  =========  ==========  =========

The registers behind a gate and behind none are compared in the following
table, with shares of the report's sequential power.

================  ======  ==========  ======
Registers          Count  Power (mW)   Share
================  ======  ==========  ======
Behind a gate     17,826       3.221   18.8%
Behind no gate     3,014      13.923   81.2%
On no clock tree     371       0.000    0.0%
All registers     21,211      17.145  100.0%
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
u_compute.u_coef.g_sram[1].u_sram.u_macro  0.1022  0.0204  0.0818  186.4    46.6    233.0           0.0          16,384            4,096       0.132
u_history.g_bank[0].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.030
u_history.g_bank[1].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[2].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.034
u_history.g_bank[3].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[4].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[5].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[6].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.035
u_history.g_bank[7].u_bank.u_sram.u_macro  0.0431  0.0260  0.0171   39.0    59.3     98.3           0.0           3,424            5,216       0.034
=========================================  ======  ======  ======  =====  ======  =======  ============  ==============  ===============  ==========

The leakage by cell class is given in the following table. Fill, decap and
antenna cells are counted with the spare clusters, the spares in use included.

==============  =======  ============  ======
Class             Cells  Leakage (µW)   Share
==============  =======  ============  ======
sequential       20,839         14.07   38.2%
combinational    96,701         11.88   32.2%
clock             8,734          2.29    6.2%
macro                10          7.92   21.5%
fill and spare  126,534          0.71    1.9%
Total           252,818         36.88  100.0%
==============  =======  ============  ======

3 Clock tree
============

``flow/clock_tree.tcl`` read release 1.2.1's final layout with run 26's
parasitics of each corner and its instance table (``make clock-tree
BUILD_DIR=build/sarm_1p2p1 SIGNOFF_DIR=build/signoff/sarm-1p2p1``, 6 to 8 s
a corner). The tree of
``clk`` passes up to 15 clock cells from the port. The clock gates stand at
levels 5 to 12, most of them at 10 and 11, so nearly the whole depth of the
tree lies ahead of them and runs in every cycle. The cells and their
capacitance are given in the following table.

===========================================  ===========================
Figure                                       Release 1.2.1 (``clk``)
===========================================  ===========================
Clock cell levels                            0 to 15
Buffers                                      8,243: 6,845 buf_2, 1,029
                                             buf_4, 301 buf_8, 68 buf_16
Clock gates                                  470, levels 5 to 12
Sinks                                        20,746 registers, 5
                                             latches, 10 SRAM clock pins
Sink pin capacitance, slow                   60.17 pF
Clock cell input capacitance, slow           26.60 pF
Wire capacitance, slow (8,714 nets)          109.28 pF
Power of the clock cells, typical            10.545 mW
===========================================  ===========================

The insertion delay at the register clock pins and the skew at each corner
are given in the following table, in ns. The port spread and offset are
those of the 318 port registers, as the hand-off's clock report gives them.

======  =====  =====  =====  =====  ===========  ===============
Corner  Min    Mean   Max    Skew   Port spread  Port off mean
======  =====  =====  =====  =====  ===========  ===============
slow    2.353  2.638  3.125  0.771  0.408        0.226
typ     1.498  1.663  1.943  0.445  0.244        0.137
fast    0.998  1.109  1.267  0.269  0.149        0.084
======  =====  =====  =====  =====  ===========  ===============

The 2,995 hold buffers (2,965 from the layout's hold repair, 30 from
release 1.1's ECO) take 34 µW in all, so the skew costs area and wire but
almost no power.

The project's clock pin slew check (``make clock-slew``) reads the slew at
every pin of the clock trees, buffers, gates, registers, latches and SRAM
clock pins, 38,318 pins in each mode and corner. On release 1.2.1 it fails
at the slow corner, with 1,094 pins over 150 ps and 235.4 ps the worst,
in both modes, and passes at the typical (149.3 ps) and fast (95.6 ps)
corners. The pins over the bound are inputs of buffers on 183 nets, 153 of
them driven by a buf_2, and outputs of 11 gates. The 100.0 ps of the
specification's release tables is sign-off's slew at register clock pins
at the typical corner, which the check reads as well. The check was seen
to fail on a lowered bound (50 ps), a missing and a half-written
parasitics file, and to pass at 250 ps; it takes about 4 minutes.
