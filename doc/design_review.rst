================================
SAR supervisor: design review
================================

1 Findings
==========

Before design work the design specification was checked by working concrete
cases through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Rows R1 to R10 hold the faults found that way. Rows S1 to S4 hold
further cases found later by reading the specification. Rows F1 to F3 hold
the faults found when the floorplan of four lanes (design specification,
section 8) was reviewed the same way, from the requirements and that
section alone, while the first trial layouts of the outline ran and before
the outline was frozen. Rows T1 to T4 hold the faults found while the trip
record of release 1.1 was specified, verified and laid out as an ECO. Rows
U1 and U2 hold the faults found in release 1.1's sign-off goals and while
the spare cells of release 1.2 were planned and laid out. Rows V1 to V4
hold the faults found while the lock of release 1.2.1 was specified and
planned on the spare cells, and row V5 one found later in every release.
Rows W1 and W2 hold faults of release 2.0's RTL found by reading it against
the interface specification. Each row gives
the failing case, its severity, the fix now in the design specification (SAR
supervisor: design specification) and the interface specification (SAR
supervisor: ports and registers), and the test or run that covers it.

A fault is rated high when it can give a wrong exposure figure, a missed or
late trip, or a lost control access, and medium otherwise. Testbench runs are
named as ``test=NAME``. These are the planned runs of the design
specification, section 9.2, and their names may change as the testbench is
written. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 8 lanes, with vectors back to back and two intervals a block,
       boundary 2 and its block close run early in pass 1. Operands refreshed
       slot by slot behind pass 1 then took the sums after the close, while
       the model used those before it, so results depended on the sample
       rate. The first pass after enable had no pass to refresh behind.
     - high
     - Boundary n captures all three operands of every term into copy
       n mod 2 of a double-buffered operand store, and pass n reads only
       that copy.
     - ``test=block_close`` (back to back across a block close and a 6 s
       close at short lengths, frame by frame against the model),
       ``test=enable`` (first pass after enable)
   * - R2
     - Block B closes at boundary n and pushes the 10 s sum over its limit.
       Pass n used the sum from before the close, so the trip came from
       pass n + 1, 1,140 + 1,049 = 2,189 cycles after the boundary against a
       limit of 1,060.
     - high
     - Partial sums P10 = S10 − E + B' and P6 = S6 − E6 + A6 + B' are formed
       during the block's last interval. At the boundary the new sums are
       P + I, so pass n includes the closing block.
     - ``test=block_close`` (trip caused by the closing block's own vectors,
       latency measured from that boundary, at a block close and a 6 s
       close)
   * - R3
     - Vectors back to back close an interval about every 176 cycles.
       Boundary n + 2 overwrote the interval operands that pass n was still
       reading in round 6, so VOPs 48 to 127 used interval n + 2, and
       intervals n + 1 and n + 3 to n + 5 sent no frame.
     - high
     - Boundary n writes its copy only after pass n − 2 has finished, and the
       interval's last vector waits with ``smp_ready`` low until then.
     - ``test=block_close`` (one frame per interval), ``test=workload``
       (pass spacing ``vop_cycles``, 1,024 cycles measured)
   * - R4
     - With passes every 1,024 cycles both coefficient SRAMs are read in
       every cycle. A control-port read that waited for a gap between passes
       held HREADYOUT low for as long as vectors streamed, over 100,000
       cycles in 100 passes, and blocked the fabric and the block's own
       status.
     - high
     - A read is answered from the pass's own stream, which reads every word
       once. A pending write takes one SRAM cycle between two passes. Every
       access ends within one pass.
     - ``test=coef_access`` (a read and two writes during back-to-back
       passes, data, effect on the next pass, wait-state bound)
   * - R5
     - ``hresetn`` is released at an ``hclk`` edge and a write follows at
       once. A two-flop release kept the address-phase flops in reset for two
       more cycles, so the write was answered OKAY and never performed.
     - high
     - The bus-facing address-phase and response flops are reset by
       ``hresetn`` directly, whose release is synchronous under the AHB
       rules.
     - ``test=ahb``, ``test=resets`` (a read and a write in the first cycle
       after each fabric reset, data and response checked)
   * - R6
     - A coefficient read waits in the core and ``hresetn`` pulses. The first
       write after the release raises a new request, the core answers the old
       read, and the fabric takes that acknowledge for the write, which
       returns OKAY and is lost.
     - medium
     - Four-phase handshake, ``hresetn`` synchronized into the core, an
       unperformed request dropped when the fabric resets or the request
       falls, and a new request only after the acknowledge has fallen. A
       fabric reset no longer gives ERROR.
     - ``test=resets``, ``test=reset_random`` (a fabric reset at its minimum
       length in each cycle of a transfer, then an access in the first cycle
       after the release)
   * - R7
     - A posted coefficient write is at the SRAM pins when ``rst_n`` falls
       0.2 ns before the clock edge. Enables and address change inside the
       SRAM's setup and hold window and an undefined word is written, which
       nothing detects later.
     - medium
     - The flops that drive SRAM enables are cleared synchronously from the
       synchronized reset. Address, data and mask flops have no reset.
     - ``test=resets`` (a core reset in each cycle of a coefficient write,
       then every coefficient read back), ``test=reset_random`` on the
       netlists from random start states
   * - R8
     - With one operand broadcast a pass takes 64·⌈128/L⌉ cycles, 1,408 at 6
       lanes against 8,192/6 = 1,365.3.
     - medium
     - 8 and 4 lanes are built, so the split of the last round that 5 to 7
       lanes would need is not built. The first synthesis (run 1) gave
       136,480 cells and 2.25 mm² of standard cells at 8 lanes, and 103,512
       cells and 1.86 mm² at 4, beside the planned 105,000 cells and about
       1.9 mm². Four lanes come nearest on both, so ``LANES`` is 4. Runs 2
       to 13 were built at 8 lanes, whose outline reached 62% inside the die
       plan's 7 mm² only after the synthesis settings changed (run 7). The
       change to 4 lanes came after the first RTL freeze and was made for
       this reason, with the goals of the specification stated for four
       lanes (a pass of 2,048 cycles, trip latency at most 2,084).
     - Run 1 (cell counts at 8 and 4 lanes), run 14 (99,544 cells and
       20,735 registers at 4 lanes with the settings of run 7, and 131,566
       cells at 8 lanes with ``make synth-lanes8``)
   * - R9
     - The 62% utilization counted area that cannot hold cells. With scan
       flops at 63.5 µm² the cells come to about 2.1 to 2.3 mm², halos and
       core margin take about 0.3 mm², and the rows started at 68 to 71% and
       would reach about 80% after the clock tree and repair.
     - medium
     - Utilization is measured on the scan-inserted netlist over the L less
       the SRAM footprints and halos, and the outline is sized from that
       figure. At four lanes the box is 3,220 × 2,480 µm with a 20% notch
       (6.39 mm² of L).
     - Floorplan check at every placement. Run 15 entered placement at
       61.2% and reached 64.5% after placement.
   * - R10
     - The band between the south row and the notch was 1.7 mm². The lanes,
       operand store, margin unit, control port and outer-product unit needed
       about 1.6 mm² of cells there, about 75% before growth, while the
       engine channels ran at about 42%.
     - medium
     - Each region is budgeted with the kit's cell areas (design
       specification, section 8.5). At four lanes the middle band and the
       arm below the north SRAMs hold 2.16 mm², budgeted at 68%.
     - Region densities after placement in run 15, 61.6 to 66.4% in every
       region. Layout picture ``runs/sarm_layout.png``.
   * - S1
     - A core reset alone during a coefficient load, or with a write still
       posted, can corrupt or lose a coefficient. Nothing reloads or flags
       it, and passes after re-enable use it.
     - high
     - ``CTRL.coef_valid`` is set by software after a full load and cleared
       by a core reset. A write that would set ``enable`` while
       ``coef_valid`` is 0 is refused, so enable needs a reload first.
     - ``test=resets`` (core reset during a load, ``coef_valid`` cleared,
       enable refused until it is set again after the reload), ``test=ahb``
       (the CTRL refusal)
   * - S2
     - An uncorrectable running sum is written back with valid check bits.
       Every later read then sees a good word with a wrong value, and the sum
       stays wrong because it only changes by adds and subtracts.
     - high
     - The fault flag is latched on any uncorrectable history word and shows
       on trip flag 3. Only the end of an initialization sweep clears it,
       never a pass or a register write.
     - ``test=ecc`` (double error in a running sum, fault held through
       passes and register writes until a sweep ends)
   * - S3
     - A SHIFT write that lands while a boundary's operands are converted
       gives some terms the old scale and others the new in one pass. The
       values can fall below a limit that the consistent result exceeds, and
       the trip is hidden for that interval.
     - high
     - The shifts, K, the classes and the limits are captured as one set at
       each boundary and used for every conversion and margin of its pass.
       The reference model does the same.
     - ``test=convert`` (writes of shifts, K, classes and limits in each
       cycle around a boundary, against the model)
   * - S4
     - Clearing ``enable`` while a pass runs lets that pass's frame release
       the trip flags, or leaves the last frame's flags released, while no
       boundary is evaluated. The interlock then sees no trip while nothing
       is supervised.
     - high
     - All four trip flags are asserted whenever ``enable`` is 0, within the
       access that clears it, and held until the first pass after re-enable
       completes. Vectors are still accepted and summed while disabled.
     - ``test=enable`` (flags while disabled and until the first pass after
       re-enable, history against the model across the disabled time)
   * - F1
     - Four lanes, first floorplan. The middle south channel
       (353.64 × 794.48 µm, 0.281 mm²) was budgeted with the engines of
       banks 2 and 3 (0.146 mm²) and the margin unit (0.102 mm²), 88%
       against the placement density of 70%, and its mouth would carry 855
       to 1,734 nets on 1,245 tracks after the reserve. The pooled table
       showed 64%.
     - medium
     - The margin unit is budgeted in the middle band, and only the drivers
       of the trip and margin pins in the channel. Each region has its own
       row in the budget (design specification, section 8.5).
     - Run 15, 66.4% in the middle south channel after placement, and no
       overflow at its mouth in global routing
   * - F2
     - Four lanes, first floorplan. The north bank channel (214 µm wide,
       0.170 mm²) was budgeted with the engines of banks 6 and 7
       (0.146 mm²), 86%, while the coefficient channel beside it held
       19%. The pooled table showed 50%.
     - medium
     - Bank 7 moves to x = 638.62 and coefficient SRAM 0 to x = 995.08,
       which makes the bank channel 262 µm (70%) and the coefficient channel
       202 µm (24%).
     - Run 15: the first layout overflowed global routing by two tracks in
       the bank channel, and trial T1 with the wider channel removed them.
       64.8% in the bank channel after placement
   * - F3
     - Four lanes, first floorplan. Figures of the floorplan section did not
       recompute: the unit rows did not add to their totals, the south
       channels were given as 343.5 to 353.6 µm where all are 353.5 µm, the
       placement area left out the strip along the notch, and the rows were
       said to end at x = 1,890 and y = 1,260, which are off the site and
       row grid.
     - low
     - The figures are corrected in the design specification, section 8,
       with a row for the reset synchronizers and error injection, and the
       placement area given both ways.
     - Floorplan check of run 15 (3.389 mm² placement area, 61.2%)
   * - T1
     - Release 1.1. The frame carries only n mod 65,536 of its boundary, so
       TRIP_FIRST could not give the full number. Rebuilding it from the
       current INTERVAL_COUNT fails where a pass started before a sweep
       sends its frame after the sweep has cleared the count.
     - medium
     - The boundary number travels with all 32 bits from the history
       sequencer through the pass sequencer to the margin unit (design
       specification, section 12.1).
     - ``test=trip_record`` (a frame of a pass started before a sweep,
       arriving during it); the ECO's equivalence proof, run 21
   * - T2
     - Release 1.1. TRIP_FIRST bits [31:16] are seen only as zero by the
       bench, because a boundary number of 65,536 takes over three million
       cycles. A fault that holds them at zero passes.
     - medium
     - None in the bench. The widened registers are the old ones with more
       bits, and the netlist is proved equal to the RTL.
     - Not covered by simulation; listed in the design specification,
       section 12.4
   * - T3
     - Release 1.1. The bench finds the cycle in which the core performs an
       access from the ports alone. A design that applied every frame's set
       before every access would look like a correct one with a handshake
       one cycle slower.
     - low
     - The bench keeps only the latency that every timed read agrees with,
       fails unless exactly one is left, and counts each same-cycle case.
     - ``test=trip_record`` cover counts; the uniform shift stays
       uncovered
   * - T4
     - Release 1.1, first ECO layout. New cells first placed at the mean of
       their connections could fall inside an SRAM, and were legalized up
       to 357 µm away after their clock leaves were chosen: clock pin slew
       225.6 ps against 150 ps at the typical corner.
     - medium
     - The stage legalizes new cells before it chooses clock leaves and
       scan places, puts leaf buffers at their registers, and stops on a
       clock net over 135 ps at the typical corner.
     - Run 21, 100.0 ps, ``clocks`` passes
   * - U1
     - Release 1.2. Every placed cell must lie within 150 µm of a spare
       register. 345 cells in a dense patch at the south edge of the middle
       band beside bank 0 (x 338 to 535 µm, y 773 to 856 µm) stay beyond
       it, the farthest at 182.8 µm, because no free run of the rows that
       holds the 16.8 µm register lies nearer to it (with a register on
       every such site, 182.8 µm and 292 cells beyond) and no cell of
       release 1.1 may move.
     - medium
     - None within an ECO. A cluster is added wherever one fits with a
       register in reach (26 clusters), and the rest is listed as open
       (design specification, section 13.4).
     - The spare check, which reports the reach open while
       ``signoff/pending`` lists ``spare_reach`` and fails otherwise
   * - U2
     - Release 1.1. The ECO's goals were set 10% above the stage's own
       report of the same layout (at most 1,215 cells added against 1,103),
       so they recorded the result rather than bounding it.
     - low
     - Release 1.2's goals follow the rules of its plan, stated in the
       design specification, section 13.7, before its first sign-off run:
       every planned spare and tie cell added (4,464), none removed, resized or moved, and at most 1,969
       nets rerouted. Run 22 missed the bound on rerouted nets with the
       first placement (2,758 against 1,958), and the placement that keeps
       pins off taken Metal2 tracks met the same rule.
     - Runs 22 and 23, the goals of ``signoff/sarm_1p2.toml``
   * - V1
     - Release 1.2.1, first plan. The coefficient request took the new
       error term, which carries the whole address decode and range checks,
       in place of the sweep flag's register, so the answer path from the
       address register to the answer data ran 0.777 ns over the period.
     - high
     - The request gates take ``!(init_busy_q | lock_q & write_q)``, made of
       registers alone. No coefficient address is TRIP_RECORD, so the
       exception for it is left out there (design specification, section
       14.3).
     - Run 24, the plan's proof against the patched synthesis, and
       ``slack`` (+0.311 ns)
   * - V2
     - Release 1.2.1, first plan. The lock register took a leaf net that
       drives clock gates, and a place on a chain before a register of a
       gated leaf 1.1 ns later, so the scan path missed hold by 0.183 ns.
     - medium
     - The register takes the leaf of the sweep flag's register, which
       drives that register alone, and the place after it on scan chain 9
       (design specification, section 13.6 asks for a leaf of registers).
     - Run 24, the stage's hold check, ``slack`` and the scan flush
   * - V3
     - Release 1.2.1. Sign-off's ``frozen`` check counts the Metal1
       enclosure of each new Via1 as a Metal1 change, so a metal-only change
       that keeps Metal1 fails it however it is drawn.
     - low
     - None in the design. The item stays in ``signoff/pending`` as a fault
       of the check, and ``scripts/check_masks`` shows every layer but Via1
       to Via4 and Metal2 to Metal5 unchanged against release 1.2's GDS
       (design specification, section 14.5).
     - ``make lock-checks``, 18 of 18 layers equal (run 24)
   * - V4
     - Release 1.2.1. A fault latched under the lock can no longer be
       cleared by CTRL.reinit, since every CTRL write is refused, so the trip
       flags stay asserted until a core reset.
     - low
     - Specified as the intended behaviour (interface specification,
       section 9.2). The integration notes, section 13.1, tell software to
       set the lock last and to clear a fault by a core reset.
     - ``test=ecc``: a double error armed before the lock latches a fault
       under it, which refused reinit and ECC_INJECT writes keep until a
       core reset (run 26)
   * - V5
     - Every release. A write to ECC_INJECT does not disarm a bank that an
       earlier write armed, whether it writes ``armed`` 0 or arms another
       bank, so that bank still injects at its next write to its word while
       ``armed`` may read 0. The interface specification, section 4.4,
       gives no outcome for such a write.
     - low
     - Corrected in release 2.0: every accepted ECC_INJECT write replaces
       the setting of every bank (design specification, section 15.4). The
       earlier releases keep it, as the interface specification, section
       4.4, states.
     - ``make inject-check`` on release 2.0, and ``make inject-miss``,
       which fails on release 1.2.1 (run 30)
   * - W1
     - Release 2.0 before its correction, and every earlier release. A
       double error in a running sum that later boundaries only read, such
       as S10 between block closes, keeps its check bits, since a read-only
       micro-op writes back only after a correction, so ECC_UNCORRECTED
       counts it at every read and can reach 65,535 from one error.
     - medium
     - The uncorrectable read also writes the word back with valid check
       bits, so it is counted once (design specification, sections 3.7 and
       15.4; interface specification, section 4.4).
     - ``make mend-check`` (``tests/ecc_write_back_tb.sv``: 1 count), and
       ``make mend-miss``, 8 counts before the correction (run 31)
   * - W2
     - Release 2.0 before its correction, and every earlier release. A
       coefficient write held by the full buffer is drained, not dropped,
       by a fabric reset, so it is performed after the reset and the access
       in the first cycle after the release waits up to one pass (869 wait
       states at 4 lanes) against the interface specification, section 6.
     - medium
     - The bridge aborts a waiting write as it does a read and returns to
       idle, and the store takes a write into its buffer only without an
       abort (design specification, sections 5 and 15.4).
     - ``make mend-check`` (``tests/fabric_drop_tb.sv``: the write dropped,
       6 wait states at five points of the wait), and ``make mend-miss``,
       861 to 877 wait states and the write performed before the correction
       (run 31)
