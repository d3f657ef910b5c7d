# sarm: time-averaged and local SAR supervisor

`sarm` is the SAR supervisor of an MRI parallel-transmit safety chip. It takes
one vector of eight forward-wave channels per microsecond, keeps exact sums of
the 64 outer-product terms over the last interval, 10 s and 6 min in eight
SEC-DED-protected history banks, evaluates 128 VOPs against those sums once
per interval in four multiply-accumulate lanes, and drives four trip flags
and a margin stream toward the interlock. It is one flat level, hardened in
IHP SG13G2 at 114 MHz with ten 1024x64 SRAMs, on an L-shaped outline whose
northeast corner is left to the coupler receiver.

![Floorplan of sarm](runs/sarm_layout.png)

The picture is the final layout of run 15 (commit `5b70e17`), which run 16
rebuilt to the same DEF, drawn by `make picture`. The ten SRAMs are light
green and the notch dark purple, and the signal pins are black marks on the
west edge, the south edge and the notch's two faces. The standard cells are
coloured by unit: operand store orange, bank engines blue, lanes red,
outer-product unit purple, margin unit teal, coefficient control and pass
sequencer yellow, control port green, and unnamed logic grey.

![Release 1.1 with the ECO's cells marked](runs/sarm_eco_layout.png)

The second picture is release 1.1's final layout from run 21 (commit
`c0754a0`), drawn by `make picture-1p1`, with the 1,103 cells that the ECO
added marked in magenta. They lie in the control port and the margin unit.

## Status

Release 1.1 is declared: commit `c0754a0`, signed off by run 21 (`make
signoff SIGNOFF_ARGS=--record` on a clean checkout of that commit), which
ended `SIGNOFF PASS` for release 1.1 with 30 checks passed, `frozen` among
them, and `SIGNOFF PASS` for release 1.0.1 with 29 in the same run, with
the project's own checks of both passing; `make handoff` then built and
checked the views of both. Release 1.1 adds the trip record (`TRIP_RECORD`
and `TRIP_FIRST`, interface specification, section 8), taken in as an ECO
on the routed layout of release 1.0: patches in `eco/` change a copy of the
sources, and a scripted stage copies the changed cones into the routed
database, places only the new cells, joins the 99 new registers to the
clock tree and scan chains and routes the changed nets again (design
specification, section 12). Sign-off holds it to release 1.0's ports, pins,
outline, placement and clock tree, with only the ECO's cells excepted.
Later commits move procedures that the flow's scripts share and change
documents; they rebuild both final DEFs to the same sums.

Release 1.0.1 is declared: commit `1b97fe7`, signed off by run 20 (`make
signoff SIGNOFF_ARGS=--release` on a clean checkout of that commit), which
ended `SIGNOFF PASS` with 30 checks passed under the release bars, the
outline goal `die_area_um2` among them, with the project's own checks
passing; `make handoff` then built the views from the same database and
their check passed. It keeps the layout of release 1.0 (the same final DEF)
and adds three things: the outline fixed at the RTL freeze as a locked goal
(at most 7,985,600 µm², met exactly), hand-off constraints for each mode and
corner that load with the netlist alone (integration notes, sections 2 and
6), and one run of the kit's extra DRC rules on the release layout, which
found no marker (run 19: 862 rules in 69 minutes). The GDS is now written
without time stamps, so that a rebuild gives the same file.

Release 1.0 was the design of commit `bdef9f1`, signed off by run 17. One
target of the specification that the sign-off command does not measure is
not met in either release, and is given below.

The whole sign-off passes at four lanes. Run 16 (`make signoff` on a clean
checkout of commit `69d4be5`) ends `SIGNOFF PASS` with 29 checks passed, and
the project's own checks (floorplan and scan targets, four-state reset,
scan flush, equivalence proof and loop report) pass on the same database.
The hand-off views build from it with `make handoff`, and their check
passes. One target that the sign-off command does not measure is not met:
global routing ends 1 track over its reserve on one gcell edge before
detailed routing, on Metal5 over bank 1's SRAM, where the supply via stacks
leave three tracks. A wider bank channel, a split of the sample pins
between the notch's faces and a blockage at the notch's inner corner took
it from 5 tracks to 1, and five changes to global routing alone did not
remove it (run 15). It stands in `signoff/pending` with its figure and
cause, and the detailed route is clean.

Runs 1 to 13 were of eight lanes. The design was brought to four lanes
(run 14), the number that the first synthesis put nearest the planned size,
and laid out on a new outline (run 15).

RTL freeze is declared at commit `c50d29a` (design specification, section
10), which made four lanes the default. The outline is fixed with it: a
bounding box of 3,220 × 2,480 µm (`die_area_um2` 7,985,600) less a notch of
1,320 × 1,210 µm from (1,900, 1,270), which leaves an L of 6,388,400 µm²
(6.39 mm²). After the freeze an RTL change needs a reason from a report, a
review or a failing test.

Targets against measured results are given in the following table, each
with the run and commit that measured it. Runs 17, 20 and 21 gave the same
figures for release 1.0 and 1.0.1 on the same layout. Where release 1.1
differs, its figure follows in the row marked 1.1. The runs are recorded in `runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.771 ns | setup slack +0.890 ns (sign-off `slack`) | 16, `69d4be5` |
| Core clock, release 1.1 | 8.771 ns | setup slack +0.996 ns | 21, `c0754a0` |
| Hold, slow and fast corners | ≥ 0 | +0.082 ns (sign-off `slack`; release 1.1 the same) | 16, `69d4be5`; 21, `c0754a0` |
| Running-sum loop, one cycle, no exception | slack ≥ 0 | +1.776 ns at the slow corner (`make loops`; release 1.1 the same) | 16, `69d4be5`; 21, `c0754a0` |
| Lane accumulator loop, one cycle, no exception | slack ≥ 0 | +1.222 ns at the slow corner (`make loops`; release 1.1 the same) | 16, `69d4be5`; 21, `c0754a0` |
| Port budgets and skew at port registers | SDC budgets, sign-off skew limit | all 36 slack items; port skew 0.230 ns on `clk` | 16, `69d4be5` |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 items pass (sign-off `electrical`) | 16, `69d4be5` |
| Pass spacing (`bench_vop_cycles`) | ≤ 2,048 cycles | 2,048 | 16, `69d4be5` |
| Trip latency (`bench_trip_latency_cycles`) | ≤ 2,084 cycles | 2,076 | 16, `69d4be5` |
| Cells | about 105,000 (plan) | 99,544 synthesized (131,566 at 8 lanes) | 14, `c50d29a` |
| Cells, release 1.1 | none set | 99,661 synthesized (sign-off count; 99,534 for 1.0) | 21, `c0754a0` |
| ECO, release 1.1 (sign-off `frozen`, goals) | no start cell moved or resized; ≤ 1,215 added, ≤ 515 removed, ≤ 3,150 nets | 0 moved, 0 resized, 1,103 added, 468 removed, 2,860 nets rerouted | 21, `c0754a0` |
| Utilization entering placement (L less SRAMs and halos) | 62% | 61.2% | 16, `69d4be5` |
| Outline, L area | 1.3:1 box, notch a fifth, ≤ 7 mm² | 3,220 × 2,480 µm, 20.0% notch, 6.39 mm² | 16, `69d4be5` |
| Outline goal (`die_area_um2`) | ≤ 7,985,600 µm² | 7,985,600 µm² (sign-off `goals`) | 20, `1b97fe7` |
| Scan chains | 16 within 5% | 16 of 1,295 to 1,296 flops | 16, `69d4be5` |
| Scan chains, release 1.1 | 16 within 5% | 16 of 1,295 to 1,325 flops (2.3%) | 21, `c0754a0` |
| Global-route overflow before detailed routing | none | 1 track on 1 edge (open) | 16, `69d4be5` |
| Router violations | 0 | 0 | 16, `69d4be5` |
| Static IR drop | ≤ 3% per rail | 0.032%, fed over every TopMetal1 pin (a lower bound) | 16, `69d4be5` |
| DRC, LVS | clean, no waiver | 0 markers, clean (density rules not run) | 16, `69d4be5` |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules | 19, `70d2704` |
| Power, workload run | none set | 30.3 mW (typical corner); release 1.1 30.65 mW | 16, `69d4be5`; 21, `c0754a0` |
| Clock pin slew, typical corner | ≤ 150 ps | 68.6 ps; release 1.1 100.0 ps | 21, `c0754a0` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (run 17: 27 of 30, 17 of 20) | 16, `69d4be5` |
| Mutants, release 1.1 | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 21, `c0754a0` |
| Coverage | 90% lines and branches | 98.6% lines, 96.5% branches (release 1.1: 98.6%, 96.6%) | 16, `69d4be5`; 21, `c0754a0` |
| Gate-level simulation | every run, four starts | 24 of 24 items pass | 16, `69d4be5` |
| Hand-off views consistent | no mismatch | 359 signal pins, 27 files, no miss, constraints loaded by the timer (both releases in run 21) | 20, `1b97fe7`; 21, `c0754a0` |

The mutants that survive, and why no port shows them, are given in the
design specification, section 9.3. Its sections 8 and 9 and the integration
notes, section 10, give the other weaknesses: the IR drop is a lower bound,
the RTL check rests the lane accumulators on random cycles, the
equivalence proof frees the registers because of the lockup latches, the
bank's forwarding from the older write in flight is never used by the
sequencer's programs, the placement's repair rebuilds the `scan_en` tree
with its own buffers, and the density rules are not run. Release 1.1 adds
its own (design specification, section 12.4): the bench sees
`TRIP_FIRST` bits [31:16] only as zero, since the wrap of the frame's
16-bit number lies beyond its time budget, and it cannot tell a design
whose every access comes one cycle late from a correct one.

## Test command

    make ci

`make ci` runs the sign-off command's function checks (lock, design, bench,
coverage and mutants), the four-state reset check, the layout flow at full
size through detailed routing, the ECO stage and the GDS, the proof that the
final netlist equals the RTL, the early sign-off of the placed design, the
project's floorplan and scan check, the sign-off layout checks of the
routed design (macros, grid, routing, slack), and release 1.1's ECO stage
with the scan flush and the proof that its final netlist equals the
patched RTL. It ends on a line that counts the steps passed and failed: on
a clean checkout of commit `3ffc69b` it ended `ci: 9 passed, 0 failed` in
32 minutes at eight threads, and rebuilt both releases' final DEFs to the
sums of run 21.

`make signoff` builds the GDS of both releases, runs the project's own
checks of each (floorplan and scan targets, four-state reset, scan flush
through every chain, the equivalence proof and the loop slack report, and
for release 1.1 the list of the ECO's cells) and then the whole sign-off of
release 1.0.1 (`signoff/sarm.toml`) and of release 1.1
(`signoff/sarm_1p1.toml`); `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make handoff` builds the hand-off views of both from
their signed-off layouts and sign-off runs, and holds each set together
(integration notes, sections 2 and 11). From a clean checkout it runs all
of that first (run 21, 77 minutes at eight threads). The kit's extra DRC
rules run with `signoff run signoff/sarm_extra.toml --only drc` (run 19).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `eco/` | patches of release 1.1 to the RTL, model and testbench |
| `tests/` | the four-state reset and scan flush testbenches |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout scripts by stage, ECO and hand-off views included, and their settings (`flow/config.mk`) |
| `scripts/` | the floorplan and scan check, the scan flush simulation, the hand-off view check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and versions |

## Tools

The project needs the `signoff` command (the sign-off of record), a synthesis
tool, a placer and router, a simulator and an equivalence checker, Verilator,
OpenROAD, OpenSTA, Yosys and KLayout, with the IHP SG13G2 PDK in `$PDK_ROOT`. Which
tool runs each step, and their versions, are given in `tools/README.rst`.
