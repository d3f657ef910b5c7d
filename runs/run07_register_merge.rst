=========================================================
Runs 7 to 10: cell area at 62%, overflow and scan_en slew
=========================================================

Run 3 entered placement at 63.7% utilization with the L at the 7 mm² that
the die plan allows, and global routing ended 29 tracks over its reserve.
Runs 7 to 10 took the flow from synthesis to the GDS to bring both down, and
run 10 went through the sign-off command's logic, timing, layout and decks
checks.

Cell area
=========

Run 7 (commit ``5160f9d``, with the ECO stage that ``b628f57`` adds) changed
only the synthesis settings of the flow. Synthesis
had kept every register of the RTL, also those equal to others. Without that
setting it merges 830 register bits: the banks' own copies of the
sequencer's shared bus stages (532 bits), the coefficient SRAMs' repeated
mask and data bits (216) and a few repeated factors, valid bits and flags.
High effort then took a further 0.5% of area. The synthesis runs of the
same RTL are given in the following table, with the ten SRAMs in the area.

=====================================  ========  =========  ==========
Synthesis                              Cells     Registers  Area (mm²)
=====================================  ========  =========  ==========
all registers kept (runs 1 to 6)       136,480   23,470     4.885
equal registers merged                 134,076   22,640     4.832
equal registers merged, high effort    131,566   22,640     4.809
=====================================  ========  =========  ==========

The equivalence proof of the synthesized netlist against the RTL passed with
the merged registers (``EQUIVALENT``). Run 7 entered placement at 61.8%
(2.453 mm² of cells over 3.968 mm²), and its placed WNS at the slow corner
was +0.169 ns against −0.094 ns in run 3.

Global-route overflow
=====================

Global routing of run 7 ended 32 tracks over its reserve on 29 edges, all
with free tracks, at the notch's inner corner, at the mouths of the south
channels and at the pin edge of coefficient SRAM 0. Run 8 lowered the
reserve of the vertical layers from 20% to 15% and added a soft blockage of
60 × 60 µm at the inner corner. The overflow stayed at 33 tracks, so the
reserve went back to 20%. Run 9 (commit ``b628f57``) kept only the blockage,
and the overflow fell to 13 tracks on 12 edges. Run 10 gave 13 tracks on 13
edges. The detailed route was clean in all four runs.

The remaining edges lie at the pin edge of coefficient SRAM 0 and the mouth
of the middle north channel, in the 10 µm gap between the two coefficient
SRAMs, and at the notch's inner corner. Each is one or two tracks over its
reserve and has free tracks. The target of no overflow before detailed
routing is not met, and stands in ``signoff/pending``.

scan_en slew
============

The sign-off checks of run 9 failed on slew alone::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst scan_en_buf_3_0/A
    2.697 ns (at most 2.507), scan_en_buf_3_1/A 2.696 ns (at most 2.507)

The top of the scan_en tree hung six buffers spread over the die on the
port's own buf_4, and a strip-order group of the first level reached from
bank 6 to the outer-product unit at the notch. Case analysis holds scan_en
in both modes, so the flow's repairs never saw these slews, while sign-off
measures them as if scan_en switched. Run 10 (commit ``d7d1965``) builds the
tree by halving the loads across the longer side of their box, gives a
group that spans over 300 µm a buf_16 and ends at a root beside the port.
Run 10 passed ``electrical`` (19 of 19 items).

ECO stage
=========

The ECO stage, new in these runs, reported hold misses of −0.05 to
−0.09 ns in runs 7 to 9 and repaired them. Its timer had not been given the
extraction (the extraction must be written to a SPEF and read back), so
those figures were of a design without wires and the repairs were not
needed. Run 10 times through the SPEF, finds no miss and leaves the database
unchanged::

    func_slow    setup    0.638 ns  hold    0.238 ns  setup TNS     0.000 ns
    func_fast    setup    2.209 ns  hold    0.100 ns  setup TNS     0.000 ns
    no miss at setup margin 0.45 ns and hold margin 0.10 ns; the database is unchanged

Figures
=======

The figures are given in the following table, before and after. Routed
slacks are the flow's own, on its extraction after the ECO stage; run 10's
sign-off figures are those of the command's ``slack`` check.

==========================================  ========  ========  ========  ========  ========
Figure                                      Run 3     Run 7     Run 8     Run 9     Run 10
==========================================  ========  ========  ========  ========  ========
Utilization entering placement              63.7%     61.8%     61.8%     61.8%     61.8%
Utilization after placement                 68.1%     65.9%     65.8%     65.8%     65.8%
Placed WNS, slow corner (ns)                −0.094    +0.169    +0.169    +0.169    +0.169
Global-route overflow (tracks, edges)       29, 24    32, 29    33, 29    13, 12    13, 13
Routed setup slack, slow corner (ns)        +0.364    +0.747    +0.581    +0.946    +0.638
Routed hold slack, fast corner (ns)         --        +0.100    +0.100    +0.100    +0.100
Router violations                           0         0         0         0         0
Sign-off setup slack (ns)                   −0.016    --        --        ≥ 0       +0.647
Sign-off hold slack (ns)                    +0.084    --        --        --        +0.079
==========================================  ========  ========  ========  ========  ========

Run 9's sign-off run passed ``slack`` (36 of 36 items) and was stopped
during DRC and LVS once its slew failure was understood, so its slack
figures were not read. Run 10's sign-off run
(``signoff run signoff/sarm.toml --only size,equiv,rtl,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions``) passed all 22 checks
in 31 minutes, with 35.4 mW on the workload and DRC and LVS clean.

The region densities after placement in run 10 were 68.2 to 68.8% in the
south channels, 67.8% in the middle band, 67.0% in the arm below the north
SRAMs, 57.5 to 58.1% in the west and middle north channels and 7.9% in the
east north channel.

Floorplan check on bad inputs
=============================

The floorplan check now also holds each region to the placement's target
density. Each of its targets was run once on a bad input made from run 10's
placed DEF or settings, and failed, as the following table shows.

=====================  ==================================  ===================================================
Target                 Bad input                           Miss reported
=====================  ==================================  ===================================================
utilization            target set to 58%                   utilization entering placement 61.8% (target 58%)
region density         placement density set to 0.65       four regions over 65%
pin sides              interlock group moved to the west   37 pins off the faces of their groups
SRAM orientation       bank 0 turned from W to E           bank 0 E, its pins away from the logic
chains                 17 chains asked for                 chain 16 broken, lengths 0 to 1,415
routing layers         Metal3 pins moved to TopMetal2      signal wires and pins above Metal5
=====================  ==================================  ===================================================
