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

**Status: release 1.2, signed off.** Release 1.2 adds the read-only
register FLAG_COUNT (word address 0x0A) and the ID 0x49464D02, made as an ECO
on the routed top of release 1.1, which stays the frozen design: its RTL and
scripts still rebuild release 1.1 byte for byte, the change is the patch
`eco/flag_count.patch`, and the stage `flow/eco/top_eco.tcl` makes it in the
1.1 top's final database. The partition is not touched. Release 1.2 is
commit 0166f1f. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of
that commit gave SIGNOFF PASS on the partition, the frozen top and the ECO'd
top with the release bars and passed every own check (run 123). The pending
list in `signoff/pending` is empty. Release 1.1 is commit a29ab15 and release
1.0 commit 5b9b6f0, and both rebuild from their commits. `RELEASE.rst`
describes all three.

![Top level placed, cells coloured by unit](runs/img/ifm_top_placed.png)

## Release 1.1 and 1.2

The table compares the top of release 1.1 (runs 119 and 120) with the ECO'd
top of release 1.2 (runs 122 and 123). The partition is the same in both.

| Figure | Release 1.1 | Release 1.2 | Runs |
|---|---|---|---|
| Top, synthesized cells | 13,727 | 14,381 (patched RTL) | 119, 122 |
| Top, placed cells | 20,365 | 20,678 | 119, 122 |
| Top cell area, placed | 3,527.7 um² | 3,574.0 um² | 119, 122 |
| Cells added, removed, resized, moved by the ECO | | 452, 139, 0, 0 | 122 (frozen figures) |
| Nets routed again by the ECO | | 1,067 | 122 (frozen figures) |
| Setup at SS, top alone | +87.2 ps | +74.6 ps | 119, 122 |
| Hold at FF, top alone | +5.4 ps | +5.4 ps | 119, 122 |
| Flat setup, func SS | +15.8 ps | +15.8 ps | 120, 123 |
| Flat hold, FF | +9.1 ps | +9.1 ps | 120, 123 |
| Least port budget margin | +8.1 ps | +8.1 ps | 120, 123 |
| Tap spread SS / FF | 10.0 / 6.2 ps | 10.0 / 6.2 ps | 120, 123 |
| Insertion SS / FF | 452.2 / 289.6 ps | 452.6 / 289.8 ps | 120, 123 |
| Skew SS / FF | 57.8 / 56.7 ps | 57.5 / 56.6 ps | 120, 123 |
| Hold buffers, top | 2.77% | 2.74% | 120, 123 |
| SLVT cells | 0% | 0% | 120, 123 |
| Longest scan chain | 1,661 | 1,716 (top chain 1) | 120, 123 |
| Power, block, TT, workload | 259.1 mW | 259.2 mW | 119, 122 |
| IR drop, top, VDD / VSS | 1.18% / 1.13% | 1.18% / 1.13% | 119, 122 |
| Die | 436 x 282 um | 436 x 282 um | frozen outline |

The top's own setup margin falls by 12.6 ps because the decode of chirp 511,
which release 1.1 already has, now also loads the held flag counts (run 122).
Every other margin is that of release 1.1 or better.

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
figure of release 1.2, with the run that made it (see `runs/runs.csv`). The
partition's figures are those of release 1.1, whose layout release 1.2
keeps, and the top's are those of the ECO'd top.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and 30 with the release bars | runs 011, 123 | met |
| Frozen top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the release bars | runs 119, 123 | met |
| ECO'd top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with record; 32 with the release bars | runs 122, 123 | met |
| Frozen build equals release 1.1 | DEF and GDS of both levels byte for byte | equal | `make frozen-record`, run 123 | met |
| ECO's own targets | cells moved 0, added <= 700, removed <= 300, nets rerouted <= 2,000 | 0, 452, 139, 1,067 | frozen figures, runs 122, 123 | met |
| Setup at SS, partition alone | slack >= 0 at 941 ps | +19.6 ps (sign-off, extracted) | run 011 | met |
| Hold at FF, partition alone | slack >= 0 | +7.5 ps (sign-off, extracted) | run 011 | met |
| Setup and hold, top alone | slack >= 0 in both modes, SS and FF | setup +74.6 ps SS, hold +5.4 ps FF (sign-off, extracted) | run 122 | met |
| Flat setup across both levels, both modes | slack >= 0 | +15.8 ps func SS, +270.2 ps func FF, +480.4 ps shift SS, +662.2 ps shift FF | `make flat-timing-eco-check`, run 123 | met |
| Flat hold across both levels, both modes | slack >= 0 | +27.5 ps at SS, +9.1 ps at FF, in both modes | `make flat-timing-eco-check`, run 123 | met |
| Partition port budgets in all four instances | margins >= 0 | 312 margins of 10 port groups, least +8.1 ps (out_min) | `make budgets-eco-check`, run 123 | met |
| Tap arrival spread | <= 20 ps | 10.0 ps SS, 6.2 ps FF | `make clock-targets-eco-check`, run 123 | met |
| Insertion delay | <= 595 ps | 452.6 ps SS, 289.8 ps FF | `make clock-targets-eco-check`, run 123 | met |
| Skew over every sink of both levels | <= 100 ps | 57.5 ps SS, 56.6 ps FF | `make clock-targets-eco-check`, run 123 | met |
| Hold buffers | < 10% of cell area | 2.71% partition, 2.74% top | `make layout-shares-eco-check`, run 123 | met |
| SLVT cells | <= 28% | 0% at both levels | `make layout-shares-eco-check`, run 123 | met |
| Static IR drop per rail, partition share | <= 0.7% | 0.29% / 0.36% | run 011 | met |
| Static IR drop per rail, top share | <= 1.8% | 1.18% / 1.13% | run 122 | met |
| Static IR drop per rail, top and partition | <= 2.5% | 1.47% VDD, 1.49% VSS | runs 011, 122 | met |
| Die area, partition | <= 21,200 um² | 19,448 um² (210 x 92.61 um) | run 011 | met |
| Die area, top | <= 132,500 um² | 122,952 um² (436 x 282 um) | run 122 | met |
| Throughput, workload | <= 1,700 cycles per tile per partition | 1,152 (frozen bench), 1,150 (ECO bench) | bench test=workload, runs 121, 122 | met |
| Throughput, worst flag patterns | <= 1,700 cycles, and 1,151 for the rate claim | 1,040 on all four patterns | `make throughput-worst-eco-check`, run 123 | met |
| Coverage | 90% lines and branches | 99.3% lines, 99.0% branches (top configuration, frozen RTL and ECO), 99.8% and 99.1% (partition) | run 121 | met |
| Mutants | 85% of 30, 70% of 20 in control | default draw 29/30, 20/20 (partition) and 30/30, 20/20 (top); seed 2 28/30, 19/20 and 28/30, 17/20; ECO bench 30/30, 20/20 | runs 121, 122 | met |
| Saturation guards of the repair stage never act | proof | 18 of 18 tasks proved (smtbmc, z3) | `make proof-saturation`, runs 121, 123 | met |
| No unknown control output after reset | none | none over 5,996 cycles | `make x-after-reset-eco-check`, run 123 | met |
| Scan shift through every chain | 4 per partition, 20 at the top | every chain shifts; longest 1,716 flops (top chain 1, with the ECO's 56), partition chains 1,397 to 1,399 | `make scan-shift-top-eco-check`, run 123 | met |
| Floorplan targets, top | die 1.5:1, notch, mirrored pairs, channels <= 12 um | 1.55:1, channels 11.964 to 11.982 um | `make targets-top-eco-check`, run 123 | met |

The static drop of each rail is given below for each level (runs 011 and
122) and for the path from the top's supply to a partition cell, against the
2.5% of the specification.

| Rail | Top (share 1.8%) | Partition (share 0.7%) | Sum (limit 2.5%) |
|---|---|---|---|
| VDD | 1.18% | 0.29% | 1.47% |
| VSS | 1.13% | 0.36% | 1.49% |

CI (`.ci/run`) passed from a clean clone with an empty HOME in 12.1
minutes on 4 threads at commit 0166f1f, the release commit (13.3 minutes at
3775752).

`make signoff SIGNOFF_FLAGS=--release THREADS=8` from a fresh clone of commit
0166f1f with an empty build rebuilt both levels to GDS, the ECO included,
gave SIGNOFF PASS on all three configurations with the release bars and
passed every own check in 65 minutes on 8 threads (run 123,
`runs/123_release_excerpt.txt`). Its frozen build equals release 1.1 byte for
byte in both levels' DEF and GDS, and its ECO'd top equals run 122's. The
commits after it add only the run records and documents.

## Open items

Every target is met and nothing is pending. These limits of what was checked
stay open, and `RELEASE.rst` lists them with the other known weaknesses:

- Three mutants of the second draw (`--seed 2`) survive the bench with no
  test or proof: a bank's write enable stuck at 1, the flag command's
  completion without its pending read and the core acknowledge of an
  abandoned access (run 121). The last two only move the core side's
  acknowledge inside the register crossing. The bars are met.
- The partition is about 28% above the first estimate of 25,000 cells (31,976
  synthesized), for the reasons of the specification's section 15.6.
- The top alone keeps +5.4 ps of hold at FF (+8.6 ps in release 1.0), on an
  input port path of the range-FFT stream, and +74.6 ps of setup against
  +87.2 ps in release 1.1 (run 122). Flat hold across both levels is +9.1 ps.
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
| `rtl/` | Verilog RTL of release 1.1, frozen, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `eco/` | the patch of release 1.2 to the RTL, model, bench and cases |
| `tb/`, `tests/` | self-checking testbench, SRAM models, generated test cases and their generator, own check benches, proofs, faults |
| `model/` | bit-exact reference model |
| `doc/` | specification, interface, design review and integration notes |
| `constraints/` | SDC by level and mode, and the flow's own SDC per level |
| `flow/` | layout stages of both levels (floorplan, grid, scan, placement, clock tree, routing, ECO, final), the functional ECO of release 1.2, pictures and hand-off |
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
GNU patch applies the ECO's patch. `build/` may be a link to a scratch disk;
every target creates what it needs.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | the test command: `make ci` from an empty build with an empty HOME |
| `make ci` | bench, coverage and mutants; partition flow through global placement with its checks; equivalence of that netlist with the RTL; early sign-off of both levels; floorplan and scan target check |
| `make final-lane`, `make final-top` | each level from RTL to GDS (about 4 minutes for both on 4 threads) |
| `make handoff` | hand-off views into `build/handoff` (the partition and the ECO'd top): LEF, Liberty, GDS and their manifests, netlists, SPEF, SDC, tap report, budgets |
| `make eco-src`, `make eco-gds` | the patched copy of the sources under `build/eco/src`, then its synthesis, the edit list and the ECO stage on the routed 1.1 top, to the ECO'd top's GDS |
| `make signoff` | every level from a clean build to GDS, the ECO included, the hand-off views, the sign-off command on the partition, the frozen top and the ECO'd top, and the own checks (outside CI); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make x-after-reset throughput-worst bench-extra targets-top scan-shift layout-shares clock-targets flat-timing budgets tap-report` | the own checks one by one, on the frozen top; `make checks-eco` or `make NAME-eco-check` runs them on the ECO'd top |
| `make frozen-record` | the frozen build's DEF and GDS of both levels against the committed record of release 1.1 |
| `make proofs` | the proofs of `tests/formal` (saturation guards of the repair stage, chain fields, the collector's beat count, floor events after reset) |
| `make eco-except` | the names of the cells that the ECO removes, as the ECO configuration's frozen table lists them |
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
| `frozen_layout` | one character added to the frozen top's final DEF | `make frozen-record` | `ifm_top` |
| `count_frame` | FLAG_COUNT takes the frame number of the other flag memory (patch of the ECO's copy) | ECO bench | `ifm_top_eco` |
| `eco_scan_chain` | SI of one of the ECO's new flops tied low in the ECO'd top's netlist | `make scan-shift-top-eco-check`, chain trace | `ifm_top_eco` |
