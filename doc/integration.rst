=====================================
SAR supervisor: integration notes
=====================================

1 Block
=======

The SAR supervisor ``sarm`` is hardened as one flat level with four VOP
lanes (``LANES`` = 4) and ten RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, and is
placed as a macro at the chip's top level. It takes sample vectors from the
coupler receiver, drives the trip flags and the margin stream toward the
interlock, and is programmed over an AHB-Lite subordinate on the fabric
clock. Ports and registers are specified in the interface specification
(SAR supervisor: ports and registers), and the implementation in the design
specification (SAR supervisor: design specification).

Every figure in these notes is measured on the layout of run 15 (from
commit ``5b70e17``), whose final database is ``build/sarm/final/``, unless
it is marked otherwise. Run 16 rebuilt the same layout from a clean
checkout of commit ``69d4be5`` (its final DEF is identical) and signed it
off whole with ``make signoff``, which ended ``SIGNOFF PASS`` with 29
checks passed. Run 15's own sign-off run covered the logic, timing, layout
and deck checks alone. Release 1.0 is the design of commit ``bdef9f1``,
signed off under the release bars by run 17, again to the same final DEF,
and release 1.0.1 is commit ``1b97fe7``, signed off by run 20 to the same
final DEF, whose views these notes describe (design specification,
section 11).

1.1 Outline
-----------

The outline is an L. Its bounding box is the macro's size, and a notch is
cut from the northeast corner for the coupler receiver. Coordinates are in
µm from the southwest corner of the box. The outline of run 15 is given in
the following table.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Bounding box                       3,220 × 2,480 µm, 7,985,600 µm²
Notch                              1,320 × 1,210 µm, x ≥ 1,900 and y ≥ 1,270,
                                   corners (1,900, 1,270) and (3,220, 2,480)
L area                             6,388,400 µm²
Vertices of the L                  (0, 0), (3,220, 0), (3,220, 1,270),
                                   (1,900, 1,270), (1,900, 2,480), (0, 2,480)
Core (rows)                        x = 20.16 to 3,199.68, y = 22.68 to
                                   2,457.00, ending about 10 µm short of the
                                   notch
Signal routing                     Metal2 to Metal5, nothing above Metal5
Power grid                         Metal1, Metal5 and TopMetal1
=================================  ==========================================

The notch carries no rows, cells, wires or power grid of the block, and is
free on every layer up to TopMetal2. TopMetal2 is left to the chip over the
whole block.

2 Hand-off views
================

``make handoff`` writes the views of release 2.0 to
``build/sarm_2p0/handoff/`` (section 14). ``make handoff-releases`` writes
those of release 1.0.1 to ``build/sarm/handoff/``, those of release 1.1 to
``build/sarm_1p1/handoff/`` (section 11), those of release 1.2 to
``build/sarm_1p2/handoff/`` (section 12) and those of release 1.2.1 to
``build/sarm_1p2p1/handoff/`` (section 13). Each set comes from its final
DEF and GDS and from its own sign-off run, by default
``build/signoff/sarm-2p0``, ``build/signoff/sarm``,
``build/signoff/sarm-1p1``, ``build/signoff/sarm-1p2`` and
``build/signoff/sarm-1p2p1``.
``make handoff-views SIGNOFF_DIR=DIR`` builds release 1.0.1's from another
run. A clean checkout runs the whole
sign-off first because its reports are missing. The target
first checks that the sign-off run judged exactly this DEF, this GDS and
both constraint files, and it ends with the view check of section 2.3.
``make views`` writes the layout, the abstract and the netlists alone,
without a sign-off run. The views were built first
from run 15's partial sign-off run, and then by ``make handoff`` from the
whole sign-off runs 16 and 17, whose figures are the same. Run 18 built
them by ``make handoff`` alone from a clean checkout, the layout and the
whole sign-off included.

2.1 Views
---------

The views are listed in the following table, with paths relative to
``build/sarm/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Content
   * - Layout
     - ``sarm.gds``
     - The final GDS, unchanged, with the kit's cell layouts and the ten SRAM
       layouts merged in.
   * - Abstract
     - ``sarm.lef``
     - The bounding box as the macro's size, the L as an OVERLAP polygon,
       every signal pin with its antenna figures, the supply pins on
       TopMetal1 (section 4.1), and obstructions on Metal1 to TopMetal1
       over the L only.
   * - Timing models
     - ``lib/sarm_MODE_CORNER.lib`` for ``func`` and ``shift`` at ``slow``,
       ``typ`` and ``fast``
     - Each file holds one cell ``sarm``, with setup and hold on the inputs
       and clock-to-output on the outputs. The block's clock insertion delay
       is inside the arcs.
   * - Netlists
     - ``sarm.v``, ``sarm_pg.v``
     - Scan-inserted netlist of the final layout without fill cells, and the
       same with the supply connections.
   * - Constraints
     - ``sdc/sarm_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typ`` and ``fast``
     - The constraints of each mode as signed off at that corner: clocks,
       case analysis, derates, drivers, loads and port budgets, with each
       budget referred to the register clock pin that sign-off took as the
       mean clock arrival at that corner (section 6). Each file loads with
       ``sarm.v`` and the corner's Liberty alone, and sources or names no
       other file.
   * - Parasitics
     - ``spef/sarm_slow_rcmax.spef``, ``spef/sarm_fast_rcmin.spef``
     - Sign-off's extraction of the final layout, maximum RC for the slow
       corner and minimum RC for the fast.
   * - Timing reports
     - ``timing/func_slow/``, ``func_fast/``, ``shift_slow/``,
       ``shift_fast/``
     - Sign-off's setup, hold, slew, capacitance and fan-out reports of each
       mode and corner, and ``effective.sdc``, the constraints as the timer
       read them with the port budgets resolved to a reference pin.
   * - Sign-off report
     - ``signoff_report.json``
     - The report of the sign-off run that the views rest on, with its
       verdict.
   * - Clock report
     - ``clock_report.txt``
     - Clock insertion delay, port register skew and SRAM clock advance at
       the slow and fast corners (section 5).

In the abstract, Metal1, Metal2 and Metal5 are blocked over the whole L.
Metal3, Metal4 and TopMetal1 are blocked over the L less each of their pins,
grown by the widest spacing of the layer, so that every pin is reached from
outside the block. No obstruction lies in the notch or on TopMetal2. The
OVERLAP polygon of run 15 is::

  LAYER OVERLAP ;
    POLYGON 0 0 0 2480 1900 2480 1900 1270 3220 1270 3220 0 ;

2.2 Corners
-----------

The corners that the timing models and parasitics rest on are given in the
following table.

=========  ================  ================  ===================================
Corner     Cells             SRAM              Parasitics
=========  ================  ================  ===================================
slow       1.08 V, 125 °C    1.08 V, 125 °C    nominal extraction, capacitance × 1.12
typical    1.20 V, 25 °C     1.20 V, 25 °C     nominal extraction (not handed off)
fast       1.32 V, −40 °C    1.32 V, −55 °C    nominal extraction, capacitance × 0.88
=========  ================  ================  ===================================

The chip's timer reads, for each mode, the constraints of the corner that it
times: ``slow`` with the slow models or ``sarm_slow_rcmax.spef`` for setup,
``fast`` with the fast ones for hold, and ``typ`` with the typical models.
The files of one mode differ only in the reference pins of the port budgets.

The kit's extraction rules are nominal only, so sign-off scales the
capacitance for the slow and fast corners. The two SPEF files of run 15
therefore differ only in their capacitance unit (``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``), and their resistances are nominal. The chip's reader
must honour a scaled capacitance unit, or it reads both files as nominal.
The SRAM has its own Liberty at each corner, and the kit characterizes its
fast view at −55 °C, which the fast corner pairs with the cells' −40 °C
view.

Each timing model is written in a session with only its own corner loaded,
so that the fast model carries the fast clock-to-output times. The models
are written from the mode's constraints without their ``set_driving_cell``
lines, so that the chip's own drivers time the ports, and they keep the 5%
early and late derates of the constraints. The netlist and the SPEF files
allow flat timing of the chip with the block inside.

2.3 View check
--------------

``scripts/check_views`` holds the views to each other and to the outline,
and exits with 1 on any mismatch. It compares the following:

- every file of section 2.1 is present and not empty, for each mode and
  corner;
- the pin names and directions of the LEF, both netlists, all six timing
  models and both SPEF files are the same, and every model has the LEF's
  supply pins;
- every port has its arcs in each mode's models, apart from the ports that
  the mode's case analysis holds, the scan outputs in the functional mode
  and ``ahb_htrans[0]``, which the subordinate does not read;
- the mean rise delay of the arcs of each mode grows from the fast to the
  typical to the slow model;
- the LEF size and the GDS boundary equal ``DIE_AREA`` of
  ``flow/config.mk``, and the OVERLAP polygon equals the box less
  ``NOTCH_AREA``;
- obstructions stand on Metal1 to TopMetal1, inside the L and out of the
  notch, and on no other layer;
- every signal pin lies in the L and can be reached from outside it on its
  own layer within 1 µm without crossing an obstruction, and the supply pins
  are on TopMetal1;
- each constraints file names no file and runs no command that reads one
  (``source``, ``read_*``, a path), loads in the open timer OpenSTA with
  ``sarm.v`` and the corner's Liberty alone without a warning or an error,
  and, written back by the timer, gives exactly the constraints that
  sign-off timed at that mode and corner (its ``effective.sdc``);
- the GDS has one top cell ``sarm`` and no shape inside the notch, every LEF
  pin has its pin shape, drawn metal and label on the layers of the kit's
  layer map, no cell is empty that the kit's SRAM layout does not leave
  empty, the SRAM cell matches the kit's layout in size and hierarchy, and
  every DEF component is placed in the GDS as often as in the DEF;
- where the set has a table of spare cells (section 12.1), every spare and
  tie cell of the DEF has its row, with the same cell, place and
  orientation, and the table has no other row.

On the views of runs 15 and 16 the check passed with 359 signal pins, 2
supplies, 23 files and no miss, and with the constraints of release 1.0.1
on the views of run 18 with 27 files and no miss. It was seen to fail on
six bad inputs, each a copy of these views with one file changed, as given
in the following table.
Every run ended with exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Bad input
     - Misses
     - First line of the report
   * - ``trip_flags[3]`` renamed to ``trip_flag[3]`` in the LEF
     - 21
     - ``MISS netlist lacks pin trip_flag[3]``
   * - the slow functional model copied over the fast one
     - 1
     - ``MISS func models do not slow down from fast to slow corner``
   * - a Metal2 obstruction over the whole box added to the LEF
     - 2
     - ``MISS LEF obstruction on Metal2 reaches into the notch``
   * - ``source /opt/signoff/sdc.tcl`` added to
       ``sdc/sarm_func_slow.sdc``
     - 1
     - ``MISS sdc/sarm_func_slow.sdc line 6 names a file or command outside
       the hand-off``
   * - the ``hclk`` reference pin of ``sdc/sarm_func_slow.sdc`` renamed to
       one that the netlist lacks
     - 1
     - ``MISS sdc/sarm_func_slow.sdc does not load with the netlist at
       corner slow (exit 1)``
   * - the sample bus budget of ``sdc/sarm_func_slow.sdc`` cut from 40% to
       35% of the period
     - 1
     - ``MISS sdc/sarm_func_slow.sdc gives 194 constraints that sign-off did
       not time and lacks 194 that it did``

The sums check accepts a sign-off run whatever its verdict and only records
it, so the views must be built from a run that ended ``SIGNOFF PASS``, as
those of run 16 were.

3 Pins
======

Every signal pin is placed by its group in ``PIN_GROUPS`` of
``flow/config.mk``. Pins on the die's west edge and on the notch's west face
are on Metal3, and pins on the south edge and on the notch's south face on
Metal4. The pins of run 15 are given by face in the following table, read
from the final DEF. Positions are pin centres along the face.

.. list-table::
   :header-rows: 1
   :widths: 18 10 34 8 18 12

   * - Face
     - Layer
     - Ports
     - Pins
     - Centres (µm)
     - Spacing (µm)
   * - west edge, x = 0
     - Metal3
     - ``ahb_*``
     - 90
     - y = 841.68 to 1,139.88
     - 2.1 or more
   * - west edge, x = 0
     - Metal3
     - ``clk`` (1,150.38), ``hclk``, ``hresetn``, ``test_mode``,
       ``rst_n`` (1,188.18)
     - 5
     - y = 1,150.38 to 1,188.18
     - 2.1 or more
   * - west edge, x = 0
     - Metal3
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - y = 1,200.78 to 1,459.08
     - 2.1 or more
   * - south edge, y = 0
     - Metal4
     - ``mrg_data[31:0]``, ``mrg_valid``, ``trip_flags[3:0]``, in that
       order from the west
     - 37
     - x = 1,501.92 to 1,588.32
     - 2.4
   * - notch west face, x = 1,900
     - Metal3
     - ``smp_data[191:144]``
     - 48
     - y = 1,303.68 to 1,636.32
     - 6.72 to 7.14
   * - notch south face, y = 1,270
     - Metal4
     - ``smp_data[143:0]``, then ``smp_ready`` (3,137.76) and ``smp_valid``
       (3,145.92) at the east end
     - 146
     - x = 1,983.84 to 3,145.92
     - 7.68 to 8.16

Every signal pin is 0.2 µm wide. The pins on the die edges are 0.72 µm deep
and end on the edge. The pins on the notch faces are 1.0 µm deep and end
0.5 µm inside the L (x = 1,898.5 to 1,899.5 on the west face, y = 1,268.5 to
1,269.5 on the south face), so the chip's wire enters the block by that
much. The position of each pin is in the LEF. The receiver's sample bus is
split over the two notch faces so that few routes turn the notch's inner
corner, and the trip and margin pins lie in the middle south channel beside
their drivers.

4 Power
=======

4.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS. The SRAMs' VDD! and
VDDARRAY! are joined to VDD inside the block, and VSS! to VSS. The supply
pins are the block's vertical TopMetal1 straps, 4 µm wide at a pitch of
50 µm for each net, with VDD and VSS alternating 25 µm apart. The straps of
run 15 are given in the following table, read from the final DEF.

=====  ======  ===================  ===========================  ==========================
Net    Straps  Centres in x (µm)    West of x = 1,900            Under the notch
=====  ======  ===================  ===========================  ==========================
VDD    64      32.16 to 3,182.16    38 straps, y = 22.46 to      26 straps, y = 22.46 to
                                    2,457.22                     1,268.36
VSS    63      57.16 to 3,157.16    37 straps, y = 22.05 to      26 straps, y = 22.05 to
                                    2,457.63                     1,268.36
=====  ======  ===================  ===========================  ==========================

The straps under the notch end 1.64 µm short of it. Inside the block the
TopMetal1 straps reach the Metal1 rails (0.44 µm) through via stacks, and
horizontal Metal5 straps (2.0 µm, every 16 rows for each net) join them into
a mesh. Over the SRAMs the TopMetal1 straps reach the SRAMs' horizontal
Metal4 supply stripes through Metal5.

4.2 Grid of the chip
--------------------

The chip joins the block from horizontal TopMetal2 straps by TopVia2 where
they cross the TopMetal1 pins of the same net, and needs no other
connection. The block draws nothing on TopMetal2. Two TopMetal2 lines must
keep 5 µm between them where one is wider than 5 µm and they run side by
side for over 50 µm (the kit's rule TM2.bR). This holds for the chip's
straps and rings over the block and beside it, and the chip's own rule check
must cover it.

4.3 IR drop
-----------

The specification's limit on static IR drop is 3% of the supply on each
rail. The drops of the levels add, so the limit is shared between them. The
block takes 1% (12 mV at 1.20 V) for its own grid, from its TopMetal1 pins
to its cells, and leaves 2% to the chip's grid up to those pins. The
block's sign-off judges its own drop against the whole 3%, so the share is
a budget of these notes, not a checked limit. The chip must keep the sum of
its own drop to the block's pins and the block's drop within 3% on each
rail, with the block's drop taken from the chip's own analysis.

Sign-off's static analysis of run 15 gives the drops in the following
table, at the workload's power of 30.3 mW at the typical corner
(1.20 V, 25 °C), well inside the block's share.

=====  =========  ========  =================================  =====
Net    Drop (mV)  Drop (%)  Worst point (µm)                   Limit
=====  =========  ========  =================================  =====
VDD    0.387      0.032     (620.6, 1,818.6)                   3%
VSS    0.277      0.023     (1,511.9, 1,943.3)                 3%
=====  =========  ========  =================================  =====

The analysis feeds each net with ideal sources over every one of its
TopMetal1 pin shapes (64 for VDD, 63 for VSS). The figures are therefore
a lower bound. The chip's grid feeds each strap only at its TopVia2s, adds
the resistance of its TopMetal2 straps and vias, and carries other blocks'
current, so the chip must check the drop again with its own grid, bumps and
power, the block included.

5 Clocks
========

The block's clocks are given in the following table. It generates no clock
of its own, and every register is clocked by one of the two ports.

=========  ===========  ==========  ===================================
Clock      Functional   Shift       Relation
=========  ===========  ==========  ===================================
``clk``    114 MHz      20 MHz      core clock
``hclk``   50 MHz       20 MHz      asynchronous to ``clk`` in the
                                    functional mode
=========  ===========  ==========  ===================================

The chip's constraints must declare ``clk`` and ``hclk`` asynchronous to
each other in the functional mode. In shift mode both come from the tester
in phase.

5.1 Insertion delay and skew
----------------------------

The arrival of each clock at the block's registers is given in the following
table, from the clock report of run 15 (``make clock-report``, functional
mode, sign-off's parasitics). Each arrival is taken midway between its early
and late times, as the port budgets count it. Port registers are those that
the paths of an input end at or the paths of an output start from, the
reset paths included. Clock gates, latches and SRAMs are not counted. Times
are in ns.

======  ======  =========  =======  =====  =====  =====  ======  ========
Corner  Clock   Registers  Count    Min    Mean   Max    Spread  Off mean
======  ======  =========  =======  =====  =====  =====  ======  ========
slow    clk     all        20,646   2.352  2.632  2.918  0.566
slow    clk     port       318      2.455  2.644  2.863  0.408   0.231
slow    hclk    all, port  89       0.521  0.541  0.548  0.028   0.020
fast    clk     all        20,646   0.997  1.107  1.224  0.227
fast    clk     port       318      1.044  1.109  1.193  0.149   0.086
fast    hclk    all, port  89       0.208  0.226  0.233  0.024   0.017
======  ======  =========  =======  =====  =====  =====  ======  ========

The spread is the latest arrival of the row less the earliest, and the last
column the distance of the farthest port register from the mean of all
registers of its clock.

Every ``hclk`` register is a port register, because ``hresetn`` resets the
bus-facing flops directly. The chip's clock tree must allow for the mean
insertion delay of each clock, which the timing models also carry in their
arcs. Sign-off's own clock check of run 15 gives the farthest port register
of ``clk`` at 0.230 ns from the mean at the slow corner against its bound of
0.5 ns, and of ``hclk`` at 0.020 ns against 0.6 ns, and a clock pin slew of
at most 68.6 ps at the typical corner against 150 ps. Its selection counts
316 port registers of ``clk``. Sign-off's clock figures count the
registers of one level only, so the chip's own sign-off counts neither the
block's registers nor its SRAM clock pins. The block's figures for the chip
are the ones of this report and of the timing models.

5.2 SRAM clock advance
----------------------

Each SRAM clock pin is clocked ahead of the core registers, because the
SRAM read path sets the clock (design specification, section 6.1). The
clock tree stage taps each SRAM from a net of the core tree chosen for an
advance of ``SRAM_CLOCK_ADVANCE`` = 1.0 ns at the slow corner
(``flow/config.mk``). The advance measured in run 15 is given in the
following table, as the mean arrival at the ``clk`` registers less the
arrival at each SRAM's ``A_CLK`` pin, in ns.

======  ====  =====  =====  =====
Corner  Pins  Least  Mean   Most
======  ====  =====  =====  =====
slow    10    1.055  1.143  1.266
fast    10    0.434  0.465  0.522
======  ====  =====  =====  =====

The advance is internal to the block and asks nothing of the chip.

6 Port budgets
==============

Each port group has a share of its clock period outside the block, counted
from the mean arrival of the clock at the block's registers (section 5.1).
The chip's path from its launching register to the pin, or from the pin to
its capturing register, must fit that share with the chip's clock balanced
to that mean arrival. The budgets signed off in run 15 are those of
``constraints/sarm_func.sdc`` and ``constraints/sarm_shift.sdc``, which meet
the specification's limits, and they are given in the following table. The
minimum outside delay of every group is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 32 8 18 22

   * - Group
     - Ports
     - Clock
     - Outside the block
     - Driver and load assumed
   * - Sample bus
     - ``smp_valid``, ``smp_data`` in, ``smp_ready`` out
     - ``clk``
     - 40%, 3.508 ns
     - sg13g2_buf_4, 10 fF
   * - Trip and margin
     - ``trip_flags``, ``mrg_valid``, ``mrg_data`` out
     - ``clk``
     - 50%, 4.386 ns
     - 50 fF
   * - AHB-Lite
     - every ``ahb_`` port, in and out
     - ``hclk``
     - 45%, 9.0 ns
     - sg13g2_buf_4, 20 fF
   * - Resets
     - ``rst_n``, ``hresetn``
     - own clock
     - 30%, 2.631 ns and 6.0 ns
     - sg13g2_buf_4
   * - Scan, functional mode
     - ``scan_in`` (``scan_out`` is held low)
     - ``clk``
     - 30%, 2.631 ns
     - sg13g2_buf_4, 20 fF
   * - Every port, shift mode
     - all but the held ports
     - both
     - 30%, 15.0 ns
     - sg13g2_buf_4, loads as in the functional mode but 20 fF on
       ``smp_ready``

The committed constraints take the mean arrival from SDC procedures of the
sign-off command, which the chip's timer does not have. The hand-off
constraints (``sdc/sarm_MODE_CORNER.sdc``) resolve it as sign-off did:
each budget refers to the clock pin of the register that sign-off took as
the mean arrival, chosen again at each corner, so the chip reads the file
of the corner that it times (section 2.2). The reference pins of the
functional mode in run 18 are given in the following table.

======  ==============================================================  ===============================================
Corner  ``clk``                                                         ``hclk``
======  ==============================================================  ===============================================
slow    ``u_history.g_bank[1].u_bank.previous_addr_q[0]$_DFF_P_/CLK``   ``u_control.u_ahb.hrdata_q[4]$_DFFE_PN0P_/CLK``
typ     ``u_history.g_bank[0].u_bank.last_addr_q[4]$_DFF_P_/CLK``       ``u_control.u_ahb.wdata_q[5]$_DFFE_PP_/CLK``
fast    ``u_history.g_bank[0].u_bank.u_sram.dout_q[50]$_DFFE_PP_/CLK``  ``u_control.u_ahb.addr_q[2]$_DFFE_PP_/CLK``
======  ==============================================================  ===============================================

Shift mode uses the same pins.

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, and in
shift mode ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` at 1, by
case analysis. Those ports must be static in that mode and have no arcs
there. The receiver is adjacent to the sample pins and the interlock lies
across the die, which sets the two shares on ``clk``.

The worst slack of each group in run 15 is given in the following table,
with 5% derates and the specification's uncertainty, setup at the slow corner
and hold at the fast corner of the functional mode. It is taken from
sign-off's list of the worst path at every endpoint
(``build/signoff/sarm/timing/func/CORNER/sta.tsv``, which the hand-off does
not copy). Inputs are timed to the registers behind them, and outputs from
the registers in front of them. For the resets the rows give recovery and
removal.

=================  ===  =========  =====================  =========  ======================
Group              Dir  Setup      Worst setup port       Hold       Worst hold port
                        slow (ns)                         fast (ns)
=================  ===  =========  =====================  =========  ======================
Sample bus         in   1.707      ``smp_valid``          0.105      ``smp_data[165]``
Sample bus         out  2.506      ``smp_ready``          0.570      ``smp_ready``
Trip and margin    out  1.476      ``mrg_data[27]``       0.477      ``mrg_data[13]``
AHB-Lite           in   7.822      ``ahb_haddr[8]``       0.117      ``ahb_hwdata[17]``
AHB-Lite           out  9.747      ``ahb_hrdata[31]``     0.138      ``ahb_hresp``
Resets             in   1.484      ``hresetn``            0.141      ``hresetn``
Scan, functional   in   2.802      ``scan_in[1]``         0.135      ``scan_in[6]``
=================  ===  =========  =====================  =========  ======================

``rst_n`` alone has 4.536 ns of recovery slack at the slow corner and
0.261 ns of removal slack at the fast corner. In shift mode every port path
has at least 30.2 ns of setup slack at the slow corner, and the least hold
slack is 0.105 ns at the fast corner, on ``smp_data[165]``. The worst
setup and hold slack of the whole block at each mode and corner are in
``signoff_report.json``.

The margin stream has no back-pressure, so the interlock must take a word
in every cycle in which ``mrg_valid`` is high. The interlock must treat every
trip flag that is 1 as a trip, because all four are 1 during a core reset,
while the block is disabled and until its first pass after enable completes.

7 Resets and crossings
======================

7.1 Resets
----------

Both resets are active low. They may be asserted and released in any order,
and both clocks must run while either is asserted. The resets and their
minimum lengths are given in the following table, as the interface
specification (section 6) and the design specification (section 7.2) state
them.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 16 26

   * - Reset
     - Assertion
     - Release
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - asynchronous
     - at any time, through a two-flop synchronizer in the ``clk`` domain
     - 4 ``clk`` cycles
     - Clears every core register, ``coef_valid`` included, stops sample
       acceptance, sets all trip flags and drops every pass. An
       initialization sweep of the history follows the release.
   * - ``hresetn``
     - asynchronous
     - on a rising edge of ``hclk``, as AHB-Lite requires
     - 2 ``hclk`` cycles
     - Clears the subordinate and its side of the handshake. The core keeps
       supervising, and a request that it holds and has not performed is
       dropped.

The design specification gives the reason for each length. Two ``clk``
edges inside an ``rst_n`` pulse clear the SRAM enable flops and let each
SRAM finish the access at its pins, and the other two cycles are margin. An
``hresetn`` pulse of two ``hclk`` cycles spans at least four ``clk`` edges,
of which the core needs three to drop or finish the old request.

After ``rst_n`` is released, the sweep writes every history word and ends
about 2,050 ``clk`` cycles (about 18 µs) after ``rst_n`` rises. The RTL
gives 2,048 cycles from the release of the synchronized reset, and the
sweep length has not been measured in simulation. During the reset and the
sweep ``smp_ready`` stays low, so the receiver must hold or drop about 18
vectors, and every AHB-Lite access is answered with ERROR. A transfer in the
first ``hclk`` cycle after ``hresetn`` is released is answered normally.
``test_mode`` and ``scan_en`` must be 0 in functional operation, because
``test_mode`` bypasses both reset synchronizers.

7.2 Clock-domain crossings
--------------------------

The only crossings between ``clk`` and ``hclk`` are those of the control
handshake and the fabric reset, which the sign-off configuration lists as
given in the following table. Sign-off's crossing check of run 15 found all
87 crossings under these entries and none unlisted.

.. list-table::
   :header-rows: 1
   :widths: 16 44 32 8

   * - Scheme
     - From
     - Held by
     - Crossings
   * - synchronizer
     - ``u_control.u_ahb.request_q``, ``u_control.u_bridge.acknowledge_q``,
       ``u_control.u_bridge.core_ready_q``
     - two-flop synchronizer into the other clock
     - 3
   * - reset
     - ``hresetn`` into ``u_control.u_bridge.u_fabric_reset``
     - the core's reset synchronizer, functional mode
     - 2
   * - qualified
     - request data (``write_q``, ``wdata_q``, ``addr_q`` of
       ``u_control.u_ahb``)
     - copied once by the core after the synchronized request has risen,
       and held by the fabric while the request is high
     - 47
   * - qualified
     - answer data (``error_q``, ``rdata_q`` of ``u_control.u_bridge``)
     - held from the acknowledge's rise until the request falls
     - 35

Inside the block every path between the clocks is bounded to one core period
without the tree latencies, with no hold check. The crossing check is
structural, and the stability of the held data is left to the testbench.
The chip drives and takes each port in the domain of the port's clock
(section 6).

8 Scan
======

The block has full scan on 16 chains, from ``scan_in[15:0]`` to
``scan_out[15:0]``. The chains are stitched by location after a first
global placement, with the core-clock flops of each chain first, so that a
chain changes clock at most once. No chain ends at a synchronizer's first
stage. The chains of run 15 are given in the following table
(``build/sarm/scan/chains.txt``).

==============================  ==============================================
Item                            Run 15
==============================  ==============================================
Scan flops                      20,735, every flop of the block
Chain lengths                   1,295 (chain 0) and 1,296 (chains 1 to 15)
Chains that change clock        4, 6, 7, 9 and 10, from ``clk`` to ``hclk``
Lockup latches                  5 (``scan_lockup_0`` to ``scan_lockup_4``)
One load at 20 MHz              1,296 shift cycles, 64.8 µs
==============================  ==============================================

Each lockup latch is an sg13g2_dllrq_1 with its reset tied inactive, open
while the launching clock is low, where a chain passes from ``clk`` to
``hclk``. Each ``scan_out`` passes through an sg13g2_and2_1 with
``scan_en``, so the scan outputs are low in functional operation. The clock
gates pass the clock while ``scan_en`` is 1.

``scan_en`` reaches its loads through a buffer tree that the scan stage
builds (``SCAN_ENABLE_*`` in ``flow/config.mk``, ``flow/scan.tcl``). Loads
are split in groups of at most 8, the fan-out limit, each with a buffer at
its centre, level by level up to a root beside the port. The scan stage of
run 15 placed 3,034 such buffers (sg13g2_buf_4 and sg13g2_buf_16) in five
levels. In the final layout 1,265 of them remain, all sized to sg13g2_buf_1,
so the repair after the scan stage has reshaped the tree. Sign-off's
electrical check of run 15 found no pin over its slew, capacitance or
fan-out limit, on this tree or elsewhere.

In shift mode both clock ports run at 20 MHz, with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``hresetn`` reach the flops directly and must be held high
during shift and capture. The chip times shift with the shift models and
``sdc/sarm_shift.sdc``, and every other mode with the functional models. The
shift constraints time every ``scan_out`` against ``clk``, including the
five chains that end on ``hclk`` flops. A shift simulation of the final
netlist of run 15 (``scripts/scan_flush``) passed a pattern through all 16
chains in 1,424 shift cycles.

9 Software sequence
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

With ``enable`` clear no pass runs, so each coefficient write inserts the 4
to 7 wait states of a register access, and a full load takes about 0.8 to
1.3 ms at 50 MHz (estimate, not measured).

A core reset clears every register, ``coef_valid`` included, and restarts
the history from zero. The coefficient SRAMs keep their contents, but the
reset may have corrupted or lost a coefficient that was being written, so
the whole sequence is repeated from step 1, with all coefficients written
again. An enable write is refused until ``coef_valid`` is set. Exposure from
before the reset is not in the restarted sums, and the system must allow for
it.

A fabric reset alone leaves the block supervising and its registers
unchanged. A write in flight at the reset is performed whole or not at all,
so software reads that register back and writes it again where it differs.
From release 2.0 on, a coefficient write that waits for the full write
buffer is dropped by the reset. In releases 1.0 to 1.2.1 it is performed
when the buffer frees, and the first access after the reset waits for it,
up to one pass.

10 Not run, open and estimated
==============================

The following were not run on run 15, are open, or rest on estimates:

- The IR drop of section 4.3 is a lower bound, because every TopMetal1 pin
  is fed as an ideal source. The chip must check it with its own grid.
- Power and IR drop are computed at the typical corner only (sign-off's
  default), with the cells' and the SRAM's typical Liberty and activity
  from a simulation without cell delays, so glitch power is left out. No
  timing figure rests on a typical-only model, because the SRAM has Liberty
  at all three corners.
- The slow and fast parasitics are the nominal extraction with the
  capacitance scaled (section 2.2). Resistance is not varied by corner.
- The kit's extra deck rules are left out of every whole sign-off run, a
  release run included, by ``[decks] extra_rules = false`` in
  ``signoff/sarm.toml``. They were run once on the layout of release 1.0,
  which release 1.0.1 keeps, by ``signoff/sarm_extra.toml`` (run 19: 862
  rules, no marker, 69 minutes), and once each on the layouts of releases
  1.2, 1.2.1 and 2.0 (runs 24, 26 and 32, no marker). Release 1.1's layout
  was not run through them. Density is not checked in any run. The
  chip's fill and its own deck run must cover the block.
- The SRAMs are black boxes in DRC and LVS, and the kit's layout is not
  checked inside.
- Global-route overflow stays open in ``signoff/pending``. Before detailed
  routing, global routing of run 15 ends 1 track over its reserve on 1 gcell
  edge, on Metal5 over bank 1's SRAM. The repair rounds after the first
  detailed route leave 2 edges 2 tracks over, each with free tracks, and the
  detailed route has no violation.
- The equivalence and RTL checks compare with ``scan_en`` at 0 and leave the
  scan outputs out. In the RTL check of run 15, 1,617 of 67,554 compare
  points (lane accumulator bits) rest on 20,000 random cycles rather than a
  proof.
- The crossing check is structural only, and the shift mode was not
  searched for crossings.
- The typical SPEF, from which the typical models are written, is not part
  of the hand-off.
- The ``scan_en`` tree of the final layout is not the tree that the scan
  stage built (section 8). Only sign-off's electrical check and the shift
  simulation cover it.
- The sweep length (section 7.1) is counted from the RTL, and the
  coefficient load time (section 9) from the wait states that the interface
  specification gives. Neither is measured.

11 Release 1.1
==============

Release 1.1 adds the trip record of the interface specification, section 8,
as an ECO on the routed layout of release 1.0 (design specification,
section 12). Its ports, pin shapes and their order, outline, supply pins
and grid are those of release 1.0, which sign-off's ``[frozen]`` check holds
in run 21, so the chip's floorplan and grid need no change. Its views are
built by ``make handoff-releases`` into ``build/sarm_1p1/handoff/``, beside those of
release 1.0, from the ECO's layout and its own sign-off run, with the same
names, corners and modes as section 2 gives, and the view check of section
2.3 passes on each set.

11.1 Software
-------------

Software that polls the supervisor reads TRIP_RECORD at each poll. A
non-zero record says which forms tripped since the last clear, and
TRIP_FIRST gives the boundary of the first of them. Software then writes the
value that it read back to TRIP_RECORD, which clears those bits and keeps
any bit that a frame set in the meantime. A core reset clears both
registers, and a fabric reset or an initialization sweep leaves them as
they are. The bring-up sequence of section 9 is unchanged.

11.2 Timing and layout
----------------------

The figures of release 1.1 that differ from release 1.0 are given in the
following table, from run 21. The port budgets are the same, and every
port group still meets its budget. The reference pins that sign-off chose
for them differ, so release 1.1's constraints files name their own.

=======================================  ===============  ===============
Figure                                   Release 1.0.1    Release 1.1
=======================================  ===============  ===============
Setup slack, slow corner                 +0.890 ns        +0.996 ns
Hold slack, fast corner                  +0.0815 ns       +0.0815 ns
Clock insertion of ``clk``, slow corner  2.632 ns         2.637 ns
Port skew of ``clk``, slow corner        0.230 ns         0.226 ns
Clock skew, all registers                0.573 ns         0.771 ns
Clock pin slew, typical corner           68.6 ps          100.0 ps
Power, workload run, typical corner      30.30 mW         30.65 mW
Static IR drop, VDD                      0.032%           0.032%
=======================================  ===============  ===============

The 99 new registers join the clock tree of ``clk`` at leaves beside them,
22 of them through leaf buffers that the ECO adds, fed by 19 buffers from
the level above. They are clocked from 2.578 to 3.081 ns at the slow
corner, against a mean of 2.577 ns over all registers of ``clk``. None of
them is a port register, so the port skew of section 5.1 is unchanged.

The trip record and the widened boundary number add 99 registers and about
1,100 cells, mostly in the control port and the margin unit (run 21's
record), and release 1.1's netlist, SPEF and timing models replace release
1.0's as a set. Release 1.0.1 stays buildable and signed off from the same
checkout, so the chip can take either.

12 Release 1.2: spare cells
===========================

Release 1.2 adds 186 clusters of spare cells to the routed layout of
release 1.1, so that a later fix can be made in the metal and via layers
alone (design specification, section 13). It changes no function. Its
ports, pin shapes and their order, outline, supply pins and grid are those
of release 1.1, and so are the places of release 1.1's cells, the logic
and the clock tree, which sign-off's ``[frozen]`` check holds, and the 16
scan chains. The chip's floorplan, grid and software need no change.

``make handoff-releases`` builds release 1.2's views into ``build/sarm_1p2/handoff/``,
beside those of releases 1.0.1 and 1.1, from its own layout and sign-off
run, with the names, corners and modes of section 2. The netlists keep
every spare and tie cell and the tie nets, the SPEF files carry the tie
nets, and the timing models and constraints are release 1.2's own. The set
adds the table of the spare cells, ``spares.csv``.

12.1 Spare cells
----------------

Each cluster holds 17 spare cells and 7 tie cells of the kit's library, as
given in the following table.

==================  =====  =============================================
Cell                Count  Use
==================  =====  =============================================
sg13g2_sdfrbpq_1    2      scan flop with reset, as every register
sg13g2_nand2_1      3      logic
sg13g2_nor2_1       1      logic
sg13g2_a21oi_1      1      logic
sg13g2_o21ai_1      1      logic
sg13g2_a22oi_1      2      logic, or a two-way select
sg13g2_mux2_1       1      select
sg13g2_xor2_1       1      compare
sg13g2_xnor2_1      1      compare
sg13g2_inv_1        1      inverter
sg13g2_inv_4        1      inverter for a long wire or wide fan-out
sg13g2_buf_1        1      buffer
sg13g2_buf_4        1      buffer for a long wire or wide fan-out
sg13g2_tielo        6      ties the low inputs, at most 8 each
sg13g2_tiehi        1      ties the two ``RESET_B`` pins high
==================  =====  =============================================

160 clusters stand on a checkerboard of 130 µm over the core, and of 92 µm
over the control port and the margin unit at the west of the middle band.
26 more stand where cells were left out of reach. Every placed cell lies
within 150 µm (Manhattan) of a spare register, apart from 345 cells in a
patch at x 338 to 535 µm and y 773 to 856 µm, the farthest 182.8 µm from
one (design specification, section 13.4).

``spares.csv`` lists every spare and tie cell, one a row, with the columns
of the following table. Its first line is a comment that names the DEF that
it was written from, and its second line holds the column names. The view
check holds every row to the final DEF (section 2.3).

=============  =============================================================
Column         Content
=============  =============================================================
instance       ``spare_<cluster>_<cell>_<index>`` for a spare (for example
               ``spare_0_nand2_1_3``), ``spare_<cluster>_tielo_<index>`` or
               ``spare_<cluster>_tiehi_0`` for a tie
cell           the kit's cell
cluster        the cluster, 0 to 185
x_um, y_um     the cell's lower-left corner in µm, from the southwest corner
               of the bounding box
orientation    the cell's DEF orientation
=============  =============================================================

12.2 Marks and state
--------------------

Every spare cell, tie cell and tie net carries the ``dont_touch`` mark in
the release's database, and the prefix ``spare_`` in every view. A spare
has no load, so a chip flow that removes cells without loads, or sizes and
buffers tie nets, must be told to keep every cell and net named
``spare_*``.

Every input of a spare is tied low through a tie cell of its own cluster,
apart from the spare registers' ``RESET_B``, which is tied high. Every
output is unconnected. The spare registers' clock pins are tied low, so
they are never clocked, their contents stay unknown, and the cells, places
and sinks of the clock tree are release 1.1's (section 11.2). The
spare registers are on no scan chain, and the 16 chains keep release 1.1's
lengths of 1,295 to 1,325 flops. The chip's test generation sees the spares
without observation and counts their faults as untestable.

12.3 Metal-only changes
-----------------------

A later fix of release 1.2 may change Via1 to Via4 and the signal wires on
Metal2 to Metal5. It never changes the base layers (wells, active, poly,
implants and contacts), Metal1, the grid (the Metal5 straps and their via
stacks) or any layer from TopVia1 up, so the TopMetal1 supply pins stay as
section 4.1 gives them. Release 1.2 is not itself such a change, because
its spare and tie cells stand where fill stood. How a fix takes its cells,
and how a spare register joins a scan chain and a clock leaf, is given in
the design specification, section 13.6.

Such a fix leaves the abstract as it is, since its wires stay at or below
Metal5 inside the L, which the abstract blocks apart from the pins
(section 2.1).
Its netlist, parasitics, timing models and constraints change, and come
with its own sign-off run.

13 Release 1.2.1: configuration lock
====================================

Release 1.2.1 adds a configuration lock to the control port of release
1.2, made of release 1.2's spare cells by a change of Via1 to Via4 and of
the signal wires on Metal2 to Metal5 alone (design specification, section
14). Its ports, pin shapes and their order, outline, supply pins, grid,
cells and their places are release 1.2's, and so is every mask layer but
those. The chip's floorplan and grid need no change. Software that never
writes CTRL[3] sees release 1.2, apart from STATUS[6] and CTRL[3], which
read the lock.

``make handoff-releases`` builds release 1.2.1's views into
``build/sarm_1p2p1/handoff/``, beside those of the other releases, from its
own layout and sign-off run (``build/signoff/sarm-1p2p1``), with the names,
corners and modes of section 2. Its netlists, parasitics, timing models
and constraints are its own.

13.1 Lock
---------

The lock is given in the following table (interface specification,
section 9).

================  ==========================================================
Item              Release 1.2.1
================  ==========================================================
Register          CTRL[3] ``lock``, set by writing 1, read in CTRL[3] and
                  STATUS[6]
Set with          any write to CTRL that section 4.2 of the interface
                  specification accepts; its other bits take effect in the
                  same write (0x0000000B sets ``enable``, ``coef_valid``
                  and ``lock``)
Refuses           every write but one to TRIP_RECORD, with ERROR and no
                  effect: CTRL, SHIFT, KFACTOR, the lengths, ECC_INJECT,
                  CLASS, LIMIT and COEF
Answers           every read as before, and clears of TRIP_RECORD
Cleared by        a core reset (``rst_n``) alone; a fabric reset and a sweep
                  leave it set
================  ==========================================================

Software should configure the block, set ``enable``, and set ``lock`` last,
with ``enable`` and ``coef_valid`` in the same write. From then on a
latched ``fault`` is cleared only by a core reset, because the sweep that
CTRL.reinit would start is refused.

An injection armed before the lock is still performed by its bank's next
write, so software should not arm one before it sets the lock. In releases
1.0 to 1.2.1, a write to ECC_INJECT does not disarm a bank that an earlier
write armed, whether it writes ``armed`` 0 or arms another bank, so that
bank's next write to its word still injects, while ``armed`` may read 0.
Only that write or a core reset ends it. The injection case of ``tests/``
shows this on release 1.2.1 (``make inject-miss``), and release 2.0 corrects
it (section 14).

13.2 Spare cells
----------------

Release 1.2.1 uses 15 spare cells of three clusters (62, 80 and 88), one
spare register among them, and leaves 3,147 spare cells, 371 of them
registers, as release 1.2 tied them. ``spares.csv`` has a last column,
``use``, which reads ``used`` for the 15 cells and ``free`` for every other
row. The view check holds it to the final DEF as for release 1.2. A later
fix takes its cells from the free rows only, and the lock register is on
scan chain 9, which is one flop longer than in release 1.2 (1,300 flops).

14 Release 2.0: low-power layout
================================

Release 2.0 is release 1.2.1's function, trip record and configuration
lock included, with the three corrections of section 14.2, in a new layout
made for lower power (design specification, section 15). Its outline, ports, pin shapes and their order are release
1.2.1's, which sign-off's ``[frozen]`` check holds, and so are its supply
pins and grid, so the chip takes it in release 1.2.1's place with no change
to its floorplan or grid. Inside the outline every cell, wire and scan
chain is new, so its netlists, parasitics, timing models, constraints,
clock figures and spare table are its own, and ``make handoff`` builds them
into ``build/sarm_2p0/handoff/`` from its layout and its own sign-off run
(``build/signoff/sarm-2p0``), with the names, corners and modes of section
2.

14.1 Power
----------

Release 2.0 puts the SRAM port registers, the banks' transport pipes and
the sequencer's modify pipe behind clock gates, and builds its clock tree
for the registers that run in every cycle. Its power in sign-off's workload
run at 114 MHz is given in section 14.4, beside release 1.2.1's. The chip's
supply and IR budgets, written for release 1.0's figures, hold with room.

14.2 Corrections
----------------

Release 2.0 corrects three behaviours of the earlier releases, which the
interface specification gives with the release from which each holds.

From release 2.0 on, every accepted ECC_INJECT write replaces the injection
setting of every bank: a bank armed by an earlier write is disarmed, and
only the bank that the write names is armed, when its ``armed`` bit is 1
(interface specification, section 4.4). Software that arms one injection at
a time and waits for ``armed`` to read 0 sees no difference. A bank armed
earlier can still inject in the three clock cycles that the write takes to
reach it. A write that the lock refuses changes nothing, as in release
1.2.1.

A history word with two bits in error is written back with valid check bits
by the read that finds it, so ECC_UNCORRECTED counts it once (interface
specification, section 4.4). In the earlier releases a word that is only
read, such as a running sum between block closes, is counted at every read,
and at production lengths one error in a 6 min sum can drive the count to
65,535. Software that treats any count above zero as a fault sees no
difference.

A coefficient write that waits for the full write buffer when a fabric reset
reaches the core is dropped, and an access in the first cycle after the
release gets the wait states of any register access (interface
specification, section 6). In the earlier releases the write is still
performed after the reset, and that first access can wait up to one pass.
Software that reads back and writes again what a fabric reset may have cut
(section 9) needs no change.

14.3 Spare cells
----------------

Release 2.0 places the spare clusters of section 12 with the design, before
placement, in place of adding them to a finished layout. Every placed cell
lies within 150 µm of a spare register, and the mix, the ties and the rule
that no spare is on a chain or a clock net are those of section 12. The
hand-off adds ``spares.csv`` as for release 1.2.
A metal-only fix of release 2.0 takes its spares as section 12.3 gives.

14.4 Figures
------------

The figures of release 2.0 that the chip sees differently from release
1.2.1 are given in the following table, from run 32's sign-off of the
layout that ``make release-final`` builds from the corrected RTL, from
which ``make handoff-2p0`` built the views, which the view check holds
together (27 files and the spare table, no miss).

======================================  ===============  ===============
Figure                                  Release 1.2.1    Release 2.0
======================================  ===============  ===============
Power, workload run at 114 MHz          30.67 mW         19.62 mW
Static IR drop, worst rail              0.032%           0.047%
Clock insertion delay, slow corner      2.638 ns         2.468 ns
Clock skew, all registers               0.773 ns         0.452 ns
Port register skew                      0.225 ns         0.180 ns
Setup slack, slow corner                +0.311 ns        +0.968 ns
Hold slack, fast corner                 +0.082 ns        +0.077 ns
======================================  ===============  ===============
