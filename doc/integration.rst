=====================================
SAR supervisor: integration notes
=====================================

1 Block
=======

The SAR supervisor ``sarm`` is hardened as one flat level and placed as a
macro at the chip's top level. It takes the sample vectors from the coupler
receiver, drives the trip flags and the margin stream toward the interlock,
and is programmed over an AHB-Lite subordinate on the fabric clock. Ports and
registers are specified in the interface specification (SAR supervisor:
ports and registers), and the implementation in the design specification
(SAR supervisor: design specification).

The outline is an L with a bounding box of 3,340 × 2,604.02 µm. A notch of
1,500 × 1,140 µm is cut from the northeast corner for the coupler receiver,
at x ≥ 1,840 µm and y ≥ 1,464.02 µm from the southwest corner of the box.
The L covers 6.99 mm², the most that the 7 mm² of the die plan allows.

2 Hand-off views
================

``make`` builds the layout and the views from a clean checkout. The views
are written to ``build/sarm/views/`` and the layout to ``build/sarm/final/``,
and the constraints stand in ``constraints/``. They are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - View
     - File
     - Content
   * - Layout
     - ``build/sarm/final/sarm_final.gds``
     - Final layout with the cells and the ten SRAMs merged in.
   * - Abstract
     - ``build/sarm/views/sarm.lef``
     - Outline, pins, obstructions and the TopMetal1 supply pins.
   * - Timing
     - ``build/sarm/views/sarm_slow.lib``, ``sarm_typ.lib``,
       ``sarm_fast.lib``
     - Slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast
       (1.32 V, −40 °C) corners.
   * - Netlist
     - ``build/sarm/views/sarm.v``
     - Scan-inserted netlist of the final layout.
   * - Parasitics
     - ``build/sarm/views/sarm_slow.spef``, ``sarm_typ.spef``,
       ``sarm_fast.spef``
     - Extracted from the final layout at each corner.
   * - Constraints
     - ``constraints/sarm_func.sdc``, ``constraints/sarm_shift.sdc``, and
       ``build/sarm/views/sarm.sdc`` written with the views
     - Functional and scan shift modes, as used for the block's sign-off.

Each timing view is written with only its own corner loaded, so that the fast
view carries the fast clock-to-output figures. The views are written from
constraints without the block's port driving cells, so the chip's own drivers
time the ports. The kit characterizes the SRAM's fast view at −55 °C, and the
fast corner pairs it with the cells' −40 °C view. The netlist and the SPEF
files allow flat timing of the chip with the block inside.

3 Clocks and resets
===================

The clocks that the block needs are given in the following table. The block
generates no clock of its own.

=========  ===========  ==========  ===================================
Clock      Functional   Shift       Relation
=========  ===========  ==========  ===================================
``clk``    114 MHz      20 MHz      core clock of the block
``hclk``   50 MHz       20 MHz      asynchronous to ``clk``
=========  ===========  ==========  ===================================

The chip's constraints must declare ``clk`` and ``hclk`` asynchronous to each
other. The block's clock insertion delay is part of its timing views, and the
chip's clock tree must allow for it. In run 3 of the run table (Run table)
the mean clock latency at the block's registers was about 3.07 ns, with the
SRAM clock pins 0.97 to 1.23 ns ahead of it.

The resets are given in the following table. Both are active low, and they
may be asserted and released in any order.

===========  ============  =============================  ==================
Reset        Assertion     Release                        Minimum length
===========  ============  =============================  ==================
``rst_n``    asynchronous  at any time, synchronized in   4 ``clk`` cycles
                           the block
``hresetn``  asynchronous  on a rising edge of ``hclk``,  2 ``hclk`` cycles
                           as AHB-Lite requires
===========  ============  =============================  ==================

Both clocks must run while either reset is asserted. After ``rst_n`` is
released, the block clears its history in an initialization sweep of about
2,100 ``clk`` cycles, about 18 µs (planned). During the reset and the sweep
``smp_ready`` stays low, so the receiver must hold or drop about 18 vectors,
and every AHB-Lite access is answered with ERROR. A fabric reset alone does
not disturb supervision. ``test_mode`` and ``scan_en`` must be 0 in
functional operation.

4 Port budgets
==============

Each port group has a share of its clock period outside the block, counted
from the mean arrival of the clock at the block's registers. The budgets are
given in the following table. The minimum external delay of every group is
0 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 30 8 16 26

   * - Group
     - Ports
     - Clock
     - Outside the block
     - Driver and load assumed
   * - Sample bus
     - ``smp_valid``, ``smp_data`` in, ``smp_ready`` out
     - ``clk``
     - 40%, 3.51 ns
     - sg13g2_buf_4, 10 fF
   * - Trip and margin
     - ``trip_flags``, ``mrg_valid``, ``mrg_data`` out
     - ``clk``
     - 50%, 4.39 ns
     - 50 fF
   * - AHB-Lite
     - every ``ahb_`` port, in and out
     - ``hclk``
     - 45%, 9.0 ns
     - sg13g2_buf_4, 20 fF
   * - Other
     - resets, ``scan_``, ``test_mode``, and every port in shift mode
     - both
     - 30%
     - sg13g2_buf_4, 20 fF

The receiver is adjacent to the sample pins and the interlock lies across the
die, which sets the two shares on ``clk``. The margin stream has no
back-pressure, so the interlock must take a word in every cycle in which
``mrg_valid`` is high. The interlock must treat every trip flag that is 1 as
a trip, because all four are 1 during a core reset, while the block is
disabled and until its first pass after enable completes.

5 Outline, pins and layers
==========================

The sample bus is on the notch's west and south faces, grouped toward the
inner corner, with ``smp_data[191:96]`` at y = 1,514 to 1,774 µm on the west
face and the rest at x = 1,890 to 2,650 µm on the south face. The AHB-Lite,
scan, clock and reset pins are on the west edge, and the trip and margin pins
on the south edge at x = 1,560 to 1,780 µm, near the middle of the L. The
design specification, section 8.3, gives the pins and span of each group.

The notch carries no rows, cells, wires or power grid of the block and is free
on every layer. The abstract's size is the bounding box, and the
view step also writes an obstruction over the whole notch (seen on Metal1 and
TopMetal2 in the abstract of run 5). The chip must cut that obstruction
before it places the coupler receiver in the notch; an abstract that leaves
the notch open is not written yet. The block routes signals on Metal1 to
Metal5 and its power grid on Metal5 and TopMetal1. TopMetal2 is left to the
chip, which may route over the block on TopMetal2 only.

6 Power
=======

The block has one supply, VDD, and one ground, VSS, and the SRAM array
supply is joined to VDD inside the block. The supply pins are the block's
vertical TopMetal1 straps. The chip joins them from horizontal TopMetal2
straps by vias where the two cross. Those TopMetal2 straps keep 5 µm
between lines where one is wider than 5 µm and they run side by side for over
50 µm (the kit's rule TM2.bR).

Static IR drop is shared between the levels, because the chip's drop to the
block's pins and the block's own drop add. The block holds its own drop to
3% on each rail, measured from its TopMetal1 pins. The chip must therefore
keep the drop from its supply to those pins within its total limit less 3%.
The block's analysis (run 10) feeds each rail over all of its TopMetal1 pin
shapes and reads 0.039% on the worst rail. A finer figure needs the chip's
TopMetal2 pitch, which is not set yet. DRC and LVS of run 10 are clean.

7 Scan
======

The block has full scan on 16 chains, with ``scan_in[15:0]`` and
``scan_out[15:0]``. In run 10 the 22,640 scan flops are stitched into chains
of 1,415 flops each. Each chain has a lockup latch inside the block at
every change of clock along it. Every ``scan_out`` is gated by ``scan_en``,
so the scan outputs are low in functional operation.

In shift mode both clock ports run at 20 MHz with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``hresetn`` reach the flops directly and must be held high
during shift and capture. The clock gates pass the clock while ``scan_en`` is
1. Shift timing follows ``sarm_shift.sdc``.

8 Software sequence
===================

After power-up or a core reset the block is brought up with the steps given
in the following table. The registers are specified in the interface
specification, section 4.

=====  ======================================================================
Step   Action
=====  ======================================================================
1      Read STATUS until the access is answered OKAY. Every access gets
       ERROR until the initialization sweep has ended.
2      Only where other lengths are needed (in test), write the length
       registers, write 1 to ``CTRL.reinit`` and repeat step 1. The lengths
       reset to their production values.
3      Write all 8,192 coefficients in the COEF window.
4      Write ``CTRL`` with ``coef_valid`` set and ``enable`` clear (0x2).
5      Write SHIFT, KFACTOR, CLASS0 to CLASS3 and the six limits.
6      Write ``CTRL`` with ``coef_valid`` and ``enable`` set (0x3).
7      Read STATUS until ``supervising`` is 1. From then on the trip flags
       follow the frames.
=====  ======================================================================

Each coefficient write inserts 6 to 10 wait states, as a register write
does, so a full load takes about 1.2 to 1.8 ms (estimate).

A core reset clears every register, ``coef_valid`` included, and restarts the
history from zero. The coefficient SRAMs keep their contents, but the reset
may have corrupted or lost a coefficient that was being written, so the whole
sequence is repeated from step 1, with all coefficients written again. An
enable write is refused until ``coef_valid`` is set. Exposure from before the
reset is not in the restarted sums, and the system must allow for it.

A fabric reset alone leaves the block supervising and its registers
unchanged. A write in flight at the reset is performed whole or not at all,
so software reads that register back and writes it again where it differs.
