# sarm: time-averaged and local SAR supervisor

`sarm` is the SAR supervisor of an MRI parallel-transmit safety chip. It takes
one vector of eight forward-wave channels per microsecond, keeps exact sums of
the 64 outer-product terms over the last interval, 10 s and 6 min in eight
SEC-DED-protected history banks, evaluates 128 VOPs against those sums once
per interval in eight multiply-accumulate lanes, and drives four trip flags
and a margin stream toward the interlock. It is one flat level, hardened in
IHP SG13G2 at 114 MHz with ten 1024x64 SRAMs, on an L-shaped outline whose
northeast corner is left to the coupler receiver.

![Routed layout of sarm](runs/sarm_layout.png)

The picture is the routed layout of run 10 (commit `d7d1965`), with the six
south history banks, the two north banks and the two coefficient SRAMs
standing tall around the middle band of lanes and operand store.

## Status

The whole sign-off passes: run 12 (`make signoff` on commit `109834e`) ends
`SIGNOFF PASS` with 30 checks passed, and the project's own checks (floorplan
and scan targets, four-state reset, scan flush, equivalence proof) pass on
the same database. One target that the sign-off command does not measure is
not met: global routing still ends 13 tracks over its reserve before
detailed routing, each edge with free tracks. Three attempts (soft
blockages at the channel mouths in run 2, less cell area in run 7 and a
blockage at the notch corner in run 9) brought it down to 13 tracks, the
best signed-off figure on the frozen outline. Three more trials judged at
global routing (run 13) reached 5 tracks at best, single tracks spread
over SRAM corners and the notch corner, and were not taken into the design.
The overflow stands in `signoff/pending` with its figure, and the detailed
route is clean.

RTL freeze is declared at commit `d388c57` (design specification, section
10). The outline is fixed with it: a bounding box of 3,340 × 2,604.02 µm
(`die_area_um2` 8,697,427) less a 1,500 × 1,140 µm notch, which leaves an L
of 6,987,427 µm² (6.99 mm²). After the freeze an RTL change needs a reason
from a report, a review or a failing test.

Targets against measured results are given in the following table. The
layout figures come from run 10, whose database runs 11 and 12 signed off
whole; the function figures come from run 12. The runs are recorded in
`runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.771 ns | setup slack +0.647 ns (sign-off `slack`) | run 10 |
| Hold, slow and fast corners | ≥ 0 | +0.079 ns (sign-off `slack`) | run 10 |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 items pass (sign-off `electrical`) | run 10 |
| Pass spacing (`bench_vop_cycles`) | ≤ 1,024 cycles | 1,024 | run 12 |
| Trip latency (`bench_trip_latency_cycles`) | ≤ 1,060 cycles | 1,052 | run 12 |
| Cells | about 105,000 (plan) | 131,566 at 8 lanes (136,480 at run 1, 103,512 at 4 lanes) | run 7 |
| Utilization entering placement (L less SRAMs and halos) | 62% | 61.8% | run 10 |
| L area | ≤ 7 mm² | 6.99 mm² | run 10 |
| Scan chains | 16 within 5% | 16 of 1,415 flops | run 10 |
| Global-route overflow | none | 13 tracks over the reserve on 13 edges (open) | run 10 |
| Router violations | 0 | 0 | run 10 |
| Static IR drop | ≤ 3% per rail | 0.039%, fed over every TopMetal1 pin (a lower bound) | run 10 |
| DRC, LVS | clean | 0 markers, 0 faults (extra and density rules not run) | run 10 |
| Power, workload run | none set | 35.4 mW | run 10 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | run 12 |
| Coverage | 90% lines and branches | 98.6% lines, 96.5% branches | run 12 |
| Gate-level simulation | every run, four starts | 24 of 24 items pass | run 12 |

The five mutants that survive, and why no port shows them, are given in the
design specification, section 9.3. Its sections 8.4, 8.5 and 9.4 give the
other weaknesses: the cell count is 25% over the plan, the IR drop is a
lower bound, the RTL check rests the lane accumulators on random cycles,
and the equivalence proof frees the registers because of the lockup
latches.

## Test command

    make ci

`make ci` runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), the four-state reset check, the layout flow at full
size through detailed routing, the ECO stage and the GDS, the proof that the
final netlist equals the RTL, the early sign-off of the placed design, the
project's floorplan and scan check, and the sign-off layout checks of the
routed design (macros, grid, routing, slack). It ends on a line that counts
the steps passed and failed.

`make signoff` builds the GDS and the hand-off views, runs the project's own
checks and then the whole sign-off.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `tests/` | the four-state reset and scan flush testbenches |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout scripts by stage, ECO included, and their settings (`flow/config.mk`) |
| `scripts/` | the floorplan and scan check, the scan flush simulation |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and versions |

`make final` builds the GDS and `make views` the hand-off views (LEF,
Liberty at three corners, netlist, SPEF and SDC) under `build/sarm/`.

## Tools

The project needs the `signoff` command (the sign-off of record), a synthesis
tool, a placer and router, a simulator and an equivalence checker, Verilator,
OpenROAD, Yosys and KLayout, with the IHP SG13G2 PDK in `$PDK_ROOT`. Which
tool runs each step, and their versions, are given in `tools/README.rst`.
