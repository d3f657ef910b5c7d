# sarm: time-averaged and local SAR supervisor

`sarm` is the SAR supervisor of an MRI parallel-transmit safety chip. It takes
eight forward-wave channels per microsecond, keeps exact sums of the 64
outer-product terms over the last interval, 10 s and 6 min in eight
SEC-DED-protected history banks, evaluates 128 VOPs against them once per
interval in four lanes, and sends trip flags and margins to the interlock.
It is one flat level in IHP SG13G2 at 114 MHz with ten 1024x64 SRAMs, on an
L-shaped outline with a notch for the coupler receiver.

![Release 2.0's final layout with its spare cells](runs/sarm_2p0_layout.png)

Release 2.0's final layout as `make release-final` builds it from the
mended RTL, signed off in runs 31 and 32 (`make release-picture`), cells
coloured by unit and the spare clusters as the legend gives, placed with
the design before its placement.

## Releases

The releases are given in the following table, and their history in the
design specification, section 11.

| Release | Commit | Sign-off run | Verdict | Adds |
|---|---|---|---|---|
| 1.0 | `bdef9f1` | 17 | SIGNOFF PASS | four lanes on the frozen outline |
| 1.0.1 | `1b97fe7` | 20 | SIGNOFF PASS | outline goal, stand-alone hand-off constraints |
| 1.1 | `c0754a0` | 21 | SIGNOFF PASS | trip record, an ECO on release 1.0 |
| 1.2 | `9e2dfbc` | 23 | SIGNOFF PASS | spare cells, an ECO on release 1.1 |
| 1.2.1 | `1f59ba7` | 26 (25 beside the other three) | SIGNOFF OPEN (a fault of the check, below) | configuration lock, a metal-only ECO on release 1.2's spares |
| 2.0 | not declared | 32 (clean checkout of `b7a1fc5`) | SIGNOFF OPEN (below) | release 1.2.1's function in a new low-power layout, three corrections (ECC_INJECT, uncorrectable write-back, fabric reset drop) |

## Targets

Targets against results are given in the following table, from run 16
(`69d4be5`) for releases 1.0 and 1.0.1 unless another run is named, run 21 for
release 1.1, run 23 for release 1.2, runs 25 and 26 for release 1.2.1,
which differs from release 1.2 only where its column says so, and runs 31
and 32 for release 2.0.

| Target | Required | 1.0, 1.0.1 | 1.1 | 1.2 | 1.2.1 | 2.0 |
|---|---|---|---|---|---|---|
| Setup, slow corner, 5% OCV | ≥ 0 at 8.771 ns | +0.890 ns | +0.996 ns | +0.983 ns | +0.311 ns | +0.968 ns |
| Hold, slow and fast corners | ≥ 0 | +0.082 ns | +0.082 ns | +0.082 ns | +0.082 ns | +0.077 ns |
| Running-sum loop, one cycle | ≥ 0 | +1.776 ns | +1.776 ns | +1.775 ns | +1.775 ns | +1.595 ns |
| Lane accumulator loop, one cycle | ≥ 0 | +1.222 ns | +1.222 ns | +1.218 ns | +1.218 ns | +1.312 ns |
| Port budgets, port skew | SDC, skew limit | 36 of 36, 0.230 ns | met, 0.226 ns | met, 0.225 ns | met, 0.225 ns | met, 0.180 ns |
| Slew, capacitance, fanout | Liberty, SDC | 19 of 19 | pass | pass | pass | pass |
| Pass spacing (cycles) | ≤ 2,048 | 2,048 | 2,048 | 2,048 | 2,048 | 2,048 |
| Trip latency (cycles) | ≤ 2,084 | 2,076 | 2,076 | 2,076 | 2,076 | 2,076 |
| Cells synthesized | about 105,000 | 99,544 (run 14) | 99,661 | 99,661 (release 1.1's netlist) | 99,917 (patched netlist) | 96,392 |
| ECO (`frozen`, goals) | specification, 12.3, 13.7 and 14.5 | -- | 1,103 added, 468 removed, none moved, 2,860 nets | 4,464 added, none removed or moved, 1,669 nets | none added, removed, resized or moved, 50 nets; Metal1 item open (check fault) | ports, pins, pin order, outline kept; goals 5 of 6, clock power 9.94 of 7.26 mW (open) |
| Spare cells | ≥ 1%, 150 µm reach | -- | -- | 2.50%, 182.8 µm (open) | 15 used, 3,147 left | 2.60%, 142.1 µm (own check) |
| Utilization entering placement | 62% | 61.2% | -- | -- | -- | 63.0% |
| Outline | 1.3:1, notch 1/5, ≤ 7 mm² | 3,220 × 2,480 µm, 20.0%, 6.39 mm² | unchanged | unchanged | unchanged | unchanged |
| Outline goal (`die_area_um2`) | ≤ 7,985,600 µm² | met (run 20) | met | met | met | met |
| Scan chains | 16 within 5% | 1,295 to 1,296 | 1,295 to 1,325 | 1,295 to 1,325, 372 spare registers apart | 1,295 to 1,325, lock register on chain 9 | 1,302 to 1,303, 376 spare registers apart |
| Global-route overflow | none | 1 track (open) | 1 track | 1 track | 1 track | 7 tracks (open) |
| Router violations | 0 | 0 | 0 | 0 | 0 | 0 |
| Static IR drop | ≤ 3% | 0.032% (lower bound) | 0.032% | 0.032% | 0.032% | 0.047% |
| DRC, LVS | clean | clean, no density rules | clean | clean | clean | clean |
| DRC, extra rules | clean | 862 rules clean (run 19) | not run | 862 rules clean (run 24) | 862 rules clean (run 26) | 862 rules clean (run 32) |
| Power, workload run | none set | 30.3 mW | 30.65 mW | 30.66 mW | 30.67 mW | 19.62 mW (goal 26.0) |
| Clock pin slew, typical | ≤ 150 ps | 68.6 ps | 100.0 ps | 100.0 ps | 100.0 ps | 51.8 ps |
| Clock pin slew, every pin, corner and mode (own check) | ≤ 150 ps | not run | not run | not run | 235.4 ps, slow corner (run 27, missed) | 135.5 ps, slow corner |
| Mutants | 26 of 30, 14 of 20 | 27, 18 (run 17: 17) | 27, 17 | 27, 18 | 27, 18 (run 25: 17) | 27, 17 |
| Coverage, lines, branches | 90% | 98.6%, 96.5% | 98.6%, 96.6% | 98.6%, 96.6% | 98.6%, 96.9% | 98.6%, 97.0% |
| Gate-level simulation | every run, 4 starts | 24 of 24 | pass | pass | pass | 24 of 24 |
| Hand-off views | no mismatch | 27 files (run 20) | 27 files | 27 files and the spare table | 27 files and the spare table with its use column | 27 files and the spare table (run 32) |
| Mask layers but Via1 to Via4, Metal2 to Metal5 | as release 1.2 (own check) | -- | -- | -- | 18 of 18 equal | -- |

## Open items

Releases 1.0.1 to 1.2 end `SIGNOFF PASS`. Release 1.2.1 ends `SIGNOFF OPEN`
on one item that is a fault of the sign-off command: its `frozen` check
counts the Metal1 enclosure of every new Via1 as a change of Metal1, which
no metal-only change can avoid, and signoff 1.6d gave the same 25 Via1
again in runs 26 and 33. The project's mask check
(`scripts/check_masks`) stands in for it and finds every layer but Via1 to
Via4 and Metal2 to Metal5 equal to release 1.2's (design specification,
section 14.5). It stands in `signoff/pending` with its reason, as do two
targets of the specification that the sign-off command does not measure.

- Global routing ends 1 track over its reserve on Metal5 over bank 1
  (design specification, section 11).
- 345 cells lie beyond the 150 µm reach of a spare register, the farthest at
  182.8 µm, since no free row near them holds the register and no cell of
  release 1.1 may move (design specification, section 13.4).

Release 2.0 is the design that `make signoff`, `make handoff` and CI build
and check. Its RTL was mended in two places (an uncorrectable history word
is written back and counted once, and a coefficient write held by the full
buffer is dropped by a fabric reset), and it was laid out again from that
RTL. `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
`b7a1fc5` (run 32) recorded its figures, and its whole sign-off on the
same layout then ended `SIGNOFF OPEN` with 29 checks passed, `frozen`,
`rtl` and `record` among them, power at 19.62 mW against the goal of 26.0
(30.67 mW in release 1.2.1), and these items open, so it is not signed off
and not declared. The kit's extra DRC rules passed on its layout (862
rules, no marker, run 32).

- Clock power is 9.94 mW against its goal of 7.26 mW, set when the plan
  still held the operand slot gates behind a gate of their own (P5). P5 was
  taken out, since the equivalence checker could not relate those
  registers to release 1.2.1's, and the tree that keeps every clock pin
  under 150 ps is built of larger cells at light loads (design
  specification, section 15.2; runs 29 to 31). The layout of the mended
  RTL has 655 more clock buffers than run 30's, with the same settings.
- Sign-off's extraction leaves a pin of some spare tie nets apart from
  their net in each layout (nine in runs 31 to 33), while the router, sign-off's
  own routing trace, LVS and `scripts/check_net_wires` find each whole; it
  stands in `signoff/pending` as a fault of the command (`tool:`).
- Global routing ends 7 tracks over its reserve on 7 edges after the repair
  (1 track in run 30), after three different changes (run 28).

Weaknesses stay as the design specification (sections 9.3, 9.4, 12.4, 14.6)
and the integration notes (sections 10 and 13.1) give them. The bench sees
`TRIP_FIRST` bits [31:16] only as zero and misses an access one cycle late,
the simulator reads two counts of one lock case as 0 after their loop,
which no check reads (run 26), in releases 1.0 to 1.2.1 an ECC_INJECT write does not
disarm a bank armed earlier (`make inject-miss`), the IR drop is a lower bound, the RTL check simulates the lane
accumulators, the equivalence proof frees the registers, the bank's older
forwarding is unused, repair rebuilds the `scan_en` tree, density rules are
not run, and the surviving mutants show at no port. In release 2.0 the
gated transport stages are cut from the proof against release 1.2.1 and
rest on the bench, and a read-valid stage stuck at 1 survived run 30's
mutant draw, since extra SRAM reads change no result. In releases 1.0 to
1.2.1 an uncorrectable word that is only read is counted at every read,
and a coefficient write held by the full buffer is performed after a
fabric reset (`make mend-miss` on release 2.0's RTL before its mend).

## Test command

    make ci

`make ci` builds and checks release 2.0, the design that is handed off. It
runs the layout flow through detailed routing and the GDS, the early
sign-off of the placed design, the floorplan, scan and spare checks, the
proof that the final netlist equals the RTL, and sign-off's layout checks
of the routed design. Beside them run sign-off's function checks of
release 2.0 (`signoff/sarm_2p0.toml`: lock, bench, coverage and mutants)
and its simulation tests: the four-state reset check, the injection and
mend tests, and their misses on the RTL before each fix. Its last line
counts the steps passed and failed, and a miss in `signoff/pending` counts
as open. On a clean checkout of commit `eb4a0e6` with an empty HOME, alone
on the machine at eight threads, it ended `ci: 7 passed, 0 failed` in
1,123 s (19 minutes), within its aim of 30, and built release 2.0's final
DEF to run 31's sum; later commits change documents only. The slowest
steps are the layout checks (662 s), the function checks (352 s, beside
the others) and the layout flow (298 s).

`make signoff` lays out release 2.0, builds the layouts of releases 1.0 to
1.2.1 that its `[frozen]` table reads (release 1.2.1's final DEF), runs the
project's own checks of release 2.0 and its whole sign-off
(`signoff/sarm_2p0.toml`), and then its clock pin slew check on the
sign-off parasitics. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
`make handoff` then builds and checks release 2.0's views (integration
notes, sections 2 and 14).

The sign-offs of releases 1.0.1 to 1.2.1, the project's checks of their
ECOs and their views stay in the tree, outside `make signoff`, `make
handoff` and CI, as `make signoff-releases` and `make handoff-releases`.
They ran with `make signoff` at commit `1548b46` (run 25, 193 minutes on a
clean checkout) and, for release 1.2.1's bench, `1f59ba7` (run 26), and
have not been run since.

## Layout

| Path | Contents |
|---|---|
| `rtl/`, `model/`, `tb/` | RTL, reference model and testbench |
| `eco/` | patches of release 1.1, of release 1.2.1 in `eco/1p2p1/` and of release 2.0 in `eco/2p0/` |
| `tests/` | four-state reset, scan flush, injection and mend testbenches, workload trace |
| `constraints/` | SDC of both modes |
| `flow/` | layout, ECO and hand-off scripts, and their settings |
| `scripts/` | floorplan, spare, mask and view checks, scan flush, power breakdown, pin places |
| `signoff/` | sign-off settings, limits, pending list |
| `doc/` | specifications, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and versions |

## Tools

The project needs the `signoff` command, Verilator, OpenROAD, OpenSTA, Yosys,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps.
