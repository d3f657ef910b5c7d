# ----------------------------------------------------------------------------
# eco_lock_plan.tcl : spare cells and nets of the configuration lock
# ----------------------------------------------------------------------------

# Names are those of release 1.2's final database. lock_cell gives a spare
# cell the nets of its pins, and lock_move takes one pin of a release 1.2
# cell from one net to another. Nets named lock_* are new.

# ----------------------------------------------------------------------------
# Lock register and coefficient request (cluster 88)
# ----------------------------------------------------------------------------

# lock_q is set by an accepted CTRL write with bit 3 and held: its D is
# lock_q | (wdata[3] & write_ok & sel_ctrl), from the inverted write data
# bit and the inverted CTRL write strobe. It stands beside the sweep flag's
# register, shares its clock leaf and follows it on its scan chain.
lock_cell spare_88_sdfrbpq_1_0 {D lock_next CLK clknet_leaf_621_clk RESET_B net12994
                                SCE net21990 SCD _000029_ Q lock_q}
lock_cell spare_88_inv_4_14    {A lock_q Y lock_q_n}
lock_cell spare_88_o21ai_1_7   {A1 net7214 A2 _065898_ B1 lock_q_n Y lock_next}

# The coefficient request and the answer take !(init_busy_q | lock_q &
# write_q) in place of the inverted sweep flag. No coefficient address is
# TRIP_RECORD, so the address decode stays off this path.
lock_cell spare_88_inv_1_13    {A _000029_ Y lock_busy}
lock_cell spare_88_a21oi_1_6   {A1 lock_q A2 u_control.u_bridge.write_q B1 lock_busy Y lock_request}

# ----------------------------------------------------------------------------
# Write refusal (cluster 62)
# ----------------------------------------------------------------------------

# lock_write is a write to any address but TRIP_RECORD, and with lock_q it
# joins the error term of the register answer. Cluster 75, nearer the
# error term, lies among the decode gates, where its pins moved more
# neighbouring wires (run 24).
lock_cell spare_62_nor2_1_5    {A _005213_ B eco_121_x Y lock_write}
lock_cell spare_62_a21oi_1_6   {A1 lock_q A2 lock_write B1 _057601_ Y lock_error_n}
lock_cell spare_62_inv_1_13    {A lock_error_n Y lock_error}

# ----------------------------------------------------------------------------
# Read-back in CTRL[3] and STATUS[6] (cluster 80)
# ----------------------------------------------------------------------------

# The answer registers load lock_q when a register read of CTRL or STATUS
# is answered: lock_answer is answer_load & access_valid & lock_q.
lock_cell spare_80_nand2_1_4   {A _063553_ B _016213_ Y lock_answer_n}
lock_cell spare_80_nor2_1_5    {A lock_answer_n B lock_q_n Y lock_answer}
lock_cell spare_80_a21oi_1_6   {A1 lock_answer A2 _032029_ B1 eco_508_y Y lock_rdata3_n}
lock_cell spare_80_inv_1_13    {A lock_rdata3_n Y lock_rdata3}
lock_cell spare_80_nand2_1_3   {A lock_answer B _032060_ Y lock_status_n}
lock_cell spare_80_inv_4_14    {A eco_547_y Y lock_rdata6_n}
lock_cell spare_80_nand2_1_2   {A lock_rdata6_n B lock_status_n Y lock_rdata6}

# ----------------------------------------------------------------------------
# Loads of release 1.2 that move
# ----------------------------------------------------------------------------

# The error term's loads take the new term, and the two gates of the
# coefficient request the new request term.
lock_move _135913_      A_N _057601_ lock_error
lock_move _135937_      A_N _057601_ lock_error
lock_move rebuffer12573 A   _057601_ lock_error
lock_move _135923_      C   _000029_ lock_request
lock_move _110750_      B   _000029_ lock_request

# Answer data bits 3 and 6
lock_move {u_control.u_bridge.rdata_q\[3\]$_DFFE_PP_} D eco_508_y lock_rdata3
lock_move {u_control.u_bridge.rdata_q\[6\]$_DFFE_PP_} D eco_547_y lock_rdata6

# The lock register enters its scan chain after the sweep flag's register
lock_move {u_compute.u_pass_seq.g_set\[1\].limit_q\[237\]$_DFF_P_} SCD _000029_ lock_q
