# Dibang-IFM

Dibang-IFM is the slow-time interference mitigation block of a 4D imaging
radar SoC, implemented in ASAP7 for a 1.0625 GHz clock. It finds the chirps
whose noise floor another radar has lifted, flags them per chirp and 64-bin
segment in a flag memory, and repairs the radar cube tile by tile before the
Doppler FFT, filling flagged runs of up to 31 chirps by linear interpolation
and zeroing longer runs. The block has two levels: the partition `ifm_lane`,
hardened once and placed four times (`u_lane0` to `u_lane3`), and the top
`ifm_top` with the tile dealer, the collector, the flag combiner with its two
flag memories, the register port and the clock tree. It holds 34 SRAM macros.

**Status: release 1.1, signed off.** Release 1.1 recovers the area that the
repair path and the layout flow took beyond the plan in release 1.0, without
changing the function. It is commit a29ab15. Both levels pass their whole
sign-off runs at commit 22701ef, whose design and flow are those of a29ab15,
the partition in run 011 (SIGNOFF PASS, 30 checks) and the top in run 119
(SIGNOFF PASS, 31 checks). `make signoff SIGNOFF_FLAGS=--release` from a
fresh clone of a29ab15 gave SIGNOFF PASS on both levels with the release
bars (31 and 32 checks, records within 2% of runs 011 and 119) and passed
every own check (run 120). The pending list in `signoff/pending` is empty.
Release 1.0 is commit 5b9b6f0 and rebuilds from it, and `RELEASE.rst`
describes both releases.

![Top level placed, cells coloured by unit](runs/img/ifm_top_placed.png)

## Release 1.0 and 1.1

The table compares the two releases. Release 1.0's figures come from runs
010 (partition) and 116 (top) on the layouts of commit d598943, and release
1.1's from runs 011 and 119 on the layouts of commit 7b3d854, signed off at
commit 22701ef. Flat figures come from the own checks of each release run
(117 and 120).

| Figure | Release 1.0 | Release 1.1 | Runs |
|---|---|---|---|
| Partition, synthesized cells | 36,291 | 31,976 (-11.9%) | 010, 011 |
| Partition, placed cells | 42,866 | 36,804 (-14.1%) | 010, 011 |
| Partition cell area, placed | 6,644.5 um² | 5,399.5 um² (-18.7%) | 010, 011 |
| Top, synthesized cells | 13,727 | 13,727 | 116, 119 |
| Top, placed cells | 22,153 | 20,365 (-8.1%) | 116, 119 |
| Top cell area, placed | 3,598.9 um² | 3,527.7 um² | 116, 119 |
| Block, placed cells | 193,617 | 167,581 (-13.4%) | |
| Partition outline | 210 x 100.44 um, 21,092 um² | 210 x 92.61 um, 19,448 um² | 010, 011 |
| Die | 436 x 303 um, 132,108 um² | 436 x 282 um, 122,952 um² | 116, 119 |
| Die less the notch | 125,503 um² | 116,804 um² | `make targets-top` |
| Power, block, TT, workload | 267.5 mW | 259.1 mW | 116, 119 |
| Power, one partition | 60.0 mW | 58.1 mW | 010, 011 |
| Setup at SS, partition alone | +6.4 ps | +19.6 ps | 010, 011 |
| Hold at FF, partition alone | +6.1 ps | +7.5 ps | 010, 011 |
| Setup at SS, top | +49.5 ps | +87.2 ps | 116, 119 |
| Hold at FF, top | +8.6 ps | +5.4 ps | 116, 119 |
| Flat setup, func SS | +12.7 ps | +15.8 ps | 117, 120 |
| Flat hold, FF | +8.8 ps | +9.1 ps | 117, 120 |
| Tile cycles, locked workload | 1,151 | 1,152 | 010, 011 |
| Tile cycles, worst flag patterns | 1,040 | 1,040 | `make throughput-worst` |
| IR drop VDD / VSS, partition | 0.31% / 0.30% | 0.29% / 0.36% | 010, 011 |
| IR drop VDD / VSS, top | 1.22% / 1.17% | 1.18% / 1.13% | 116, 119 |
| Cells added by layout, partition / top | 7,133 / 8,430 | 6,010 / 6,686 | `make buffer-causes` |

The partition stays about 28% above the first estimate of 25,000 cells. The
sixteen product lanes that the rate needs for every flag pattern, the
lookahead window and the slot flag registers of the two tiles in flight are
what remains, and the specification (section 15) gives the sizes of the two
other structures that were considered.

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.1, with the run that made it (see `runs/runs.csv`).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; 31 with the release bars | runs 011, 120 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; 32 with the release bars | runs 119, 120 | met |
| Setup at SS, partition alone | slack >= 0 at 941 ps | +19.6 ps (sign-off, extracted) | run 011 | met |
| Hold at FF, partition alone | slack >= 0 | +7.5 ps (sign-off, extracted) | run 011 | met |
| Setup and hold, top alone | slack >= 0 in both modes, SS and FF | setup +87.2 ps SS, hold +5.4 ps FF (sign-off, extracted) | run 119 | met |
| Flat setup across both levels, both modes | slack >= 0 | +15.8 ps func SS, +270.9 ps func FF, +477.1 ps shift SS, +663.3 ps shift FF | `make flat-timing`, run 120 | met |
| Flat hold across both levels, both modes | slack >= 0 | +27.5 ps at SS, +9.1 ps at FF, in both modes | `make flat-timing`, run 120 | met |
| Partition port budgets in all four instances | margins >= 0 | 312 margins of 10 port groups, least +8.1 ps (out_min) | `make budgets`, run 120 | met |
| Tap arrival spread | <= 20 ps | 10.0 ps SS, 6.2 ps FF | `make clock-targets`, run 120 | met |
| Insertion delay | <= 595 ps | 452.2 ps SS, 289.6 ps FF | `make clock-targets`, run 120 | met |
| Skew over every sink of both levels | <= 100 ps | 57.8 ps SS, 56.7 ps FF | `make clock-targets`, run 120 | met |
| Hold buffers | < 10% of cell area | 2.71% partition, 2.77% top | `make layout-shares`, run 120 | met |
| SLVT cells | <= 28% | 0% at both levels | `make layout-shares`, run 120 | met |
| Static IR drop per rail, partition share | <= 0.7% | 0.29% / 0.36% | run 011 | met |
| Static IR drop per rail, top share | <= 1.8% | 1.18% / 1.13% | run 119 | met |
| Static IR drop per rail, top and partition | <= 2.5% | 1.47% VDD, 1.49% VSS | runs 011 and 119 | met |
| Die area, partition | <= 21,200 um² | 19,448 um² (210 x 92.61 um) | run 011 | met |
| Die area, top | <= 132,500 um² | 122,952 um² (436 x 282 um) | run 119 | met |
| Throughput, locked workload | <= 1,700 cycles per tile per partition | 1,152 | bench test=workload, run 011 | met |
| Throughput, worst flag patterns | <= 1,700 cycles, and 1,151 for the rate claim | 1,040 on all four patterns | `make throughput-worst`, run 120 | met |
| Coverage | 90% lines and branches | 99.4% lines, 98.7% branches (partition run) | run 011 | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (partition run) | run 011 | met |
| No unknown control output after reset | none | none over 5,996 cycles | `make x-after-reset`, run 120 | met |
| Scan shift through every chain | 4 per partition, 20 at the top | every chain shifts; longest 1,661 flops (a top chain), partition chains 1,397 to 1,399 | `make scan-shift`, run 120 | met |
| Floorplan targets, top | die 1.5:1, notch, mirrored pairs, channels <= 12 um | 1.55:1, channels 11.964 to 11.982 um | `make targets-top`, run 120 | met |

The static drop of each rail is given below for each level (runs 011 and
119) and for the path from the top's supply to a partition cell, against the
2.5% of the specification.

| Rail | Top (share 1.8%) | Partition (share 0.7%) | Sum (limit 2.5%) |
|---|---|---|---|
| VDD | 1.18% | 0.29% | 1.47% |
| VSS | 1.13% | 0.36% | 1.49% |

CI (`.ci/run`) passed from a clean clone with an empty HOME in 11.1 minutes
on 4 threads at commit 12b11b8.

`make signoff SIGNOFF_FLAGS=--release THREADS=8` from a fresh clone of commit
a29ab15 with an empty build rebuilt both levels, gave SIGNOFF PASS on both
with the release bars and passed every own check in 55 minutes on 8 threads
(run 120, `runs/120_release_excerpt.txt`). It built the same layouts as runs
011 and 119, byte for byte in both levels' DEF and GDS and in the hand-off
GDS.

## Open items

Every target is met and nothing is pending. These limits of what was checked
stay open, and `RELEASE.rst` lists them with the other known weaknesses:

- The partition is about 28% above the first estimate of 25,000 cells (31,976
  synthesized), for the reasons of the specification's section 15.6.
- The top alone keeps +5.4 ps of hold at FF against +8.6 ps in release 1.0,
  on an input port path of the range-FFT stream, because hold is now repaired
  only where the flow's own figure misses its margin (run 119). Flat hold
  across both levels is +9.1 ps, above release 1.0's +8.8 ps.
- The sign-off's DRC judges a sample of each level's windows, drawn by its
  seed, so part of the final layout has not been judged by it.
- The SRAM macros have no layout in the kit and stay empty cells in both GDS.
- The block's wires on M2 to M5 use the 0.1 um strip inside the notch's inner
  edges, which the controller in the notch must keep clear of.
- In the shift mode a plain OpenSTA session leaves the partition's registers
  behind clock gates untimed, with the hand-off SDC as with the project's
  constraints, because it drops a gate's rising arc when the test enable is
  held at 1. The sign-off times them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/`, `tests/` | self-checking testbench, SRAM models, generated test cases and their generator, own check benches, faults |
| `model/` | bit-exact reference model |
| `doc/` | specification, interface, design review and integration notes |
| `constraints/` | SDC by level and mode, and the flow's own SDC per level |
| `flow/` | layout stages of both levels (floorplan, grid, scan, placement, clock tree, routing, ECO, final), pictures and hand-off |
| `tools/` | everything that names the tools: make include, synthesis script, versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and the budget and tap reports |
| `handoff/` | committed text views of the hand-off (LEF, Liberty, GDS manifests, tap report, budgets) |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools needed

The build needs the machine's sign-off command `signoff` (version 1.6d), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (pictures), KLayout with its Python module
(GDS merge, manifests, pictures), Verilator, Python 3 and GNU make, and the
ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
`build/` may be a link to a scratch disk; every target creates what it needs.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | the test command: `make ci` from an empty build with an empty HOME |
| `make ci` | bench, coverage and mutants; partition flow through global placement with its checks; equivalence of that netlist with the RTL; early sign-off of both levels; floorplan and scan target check |
| `make final-lane`, `make final-top` | each level from RTL to GDS (about 4 minutes for both on 4 threads) |
| `make handoff` | hand-off views into `build/handoff`: LEF, Liberty, GDS and their manifests, netlists, SPEF, SDC, tap report, budgets |
| `make signoff` | every level from a clean build to GDS, the hand-off views, the sign-off command on both levels and the own checks (outside CI); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make x-after-reset throughput-worst bench-extra targets-top scan-shift layout-shares clock-targets flat-timing budgets tap-report` | the own checks one by one |
| `make unit-sizes` | each partition unit synthesized alone, with cells, registers and area |
| `make buffer-causes` | the cells that layout added at each level, sorted by cause |
| `make handoff-sdc-check` | the hand-off SDC read in a plain OpenSTA session (part of `make handoff`) |
| `make pictures` | the layout pictures in `runs/img` |

## Faults

Each own check and the bench are shown to catch a fault of their kind. The
sign-off command's faults check plants every fault below in a copy of the
project and its build, and the named check, which passes on the clean copy,
must then fail with the words given in the configuration. Patches and damage
scripts are in `tests/faults/`.

The table gives each fault, what it damages and the check that catches it.

| Fault | Damage | Check that fails | Configuration |
|---|---|---|---|
| `bank_skew` | bank rotation of the tile write one position off (RTL patch) | bench | `ifm_top` |
| `chain_hop` | `u_lane3` takes the flag chain from `u_lane1`, so `u_lane2` drops out (RTL patch) | bench | `ifm_top` |
| `long_run` | a flagged run of 32 chirps interpolated instead of zero filled (RTL patch) | bench | `ifm_top` |
| `head_reset` | `head_valid` of the repair output without reset (RTL patch) | `make x-after-reset` | `ifm_top` |
| `top_scan_chain` | SI of one top scan flop tied low in the top's final netlist | `make scan-shift-top`, chain trace | `ifm_top` |
| `top_scan_enable` | SE of one top scan flop tied low in the top's final netlist | `make scan-shift-top`, shift | `ifm_top` |
| `tap_arm` | one more buffer (BUFx2, routed) between `clock_tap_u_lane3` and `u_lane3/clk` | `make clock-targets`, tap spread | `ifm_top` |
| `tap_arm_report` | as `tap_arm` | `make tap-report`, tap spread | `ifm_top` |
| `input_budget` | partition input budget cut from 633 ps to 300 ps | `make flat-timing`, input budget | `ifm_top` |
| `lane_scan_chain` | SI of one scan flop tied low in the partition's final netlist | `make scan-shift-lane`, chain trace | `ifm_lane` |
| `lane_scan_enable` | SE of one scan flop tied low in the partition's final netlist | `make scan-shift-lane`, shift | `ifm_lane` |
| `slvt_cells` | one standard cell in three of the routed partition swapped to SLVT | `make layout-shares`, SLVT share | `ifm_lane` |
| `pin_side` | `rst_n` of the placed partition moved to the east edge | `make targets-lane`, pin sides | `ifm_lane` |
| `route_layer` | signal layers of the partition's route stage raised to M6 | `make targets-lane`, routing layers | `ifm_lane` |
| `slow_repair` | the slow-time read holds back one cycle for each beat with three or more run starts (RTL patch) | `make throughput-worst` | `ifm_top` |
| `next_bin_anchor` | a run that reaches the end of its bin takes the next bin's first clean sample as its right anchor (RTL patch) | `make bench-extra` | `ifm_top` |
| `lane_shift` | `u_lane2` moved 5 um down in the top's final database | `make targets-top`, channels and mirroring | `ifm_top` |
