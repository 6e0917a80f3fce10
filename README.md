# Dibang-IFM

Dibang-IFM is the slow-time interference mitigation block of a 4D imaging
radar SoC, implemented in ASAP7 for a 1.25 GHz clock (800 ps). It finds the
chirps whose noise floor another radar has lifted, flags them per chirp and
64-bin segment in a flag memory, and repairs the radar cube tile by tile
before the Doppler FFT, filling flagged runs of up to 31 chirps by linear
interpolation and zeroing longer runs. The block has two levels: the
partition `ifm_lane`, hardened once and placed four times (`u_lane0` to
`u_lane3`), and the top `ifm_top` with the tile dealer and its two lane
stages, the collector, the flag combiner with its two flag memories, the
register port and the clock tree. It holds 34 SRAM macros.

**Status: release 2.1, signed off.** Release 2.1 is release 2.0 with less
power, at the same clock, corners, derate and uncertainty and with the same
function and cycle timing at every port. Each SRAM is clocked only in the
cycles in which it is read or written, and most flops sit behind clock gates
(specification, section 18). Release 2.1 is commit be1dc43. `make signoff
SIGNOFF_FLAGS=--release THREADS=8` from a fresh clone of that commit with an
empty build and HOME gave SIGNOFF PASS on both levels with the release bars
and passed every own check and the nine proofs in 90.1 minutes (run 228),
after both levels were signed off with `--record` (run 227). Its databases
gave the committed hand-off views exactly, and its sign-off figures equal run
227's. The commits after it are run records, documents and the power report's
count of clock buffers without a sink. The pending list in `signoff/pending`
is empty. Release 2.0 (commit c68592f), 1.2 (commit 0166f1f, with its ECO
stage and configuration), 1.1 (commit a29ab15) and 1.0 (commit 5b9b6f0)
rebuild from their commits. `RELEASE.rst` describes all five.

![Top level placed, cells coloured by unit](runs/img/ifm_top_placed.png)

## Release 2.0 and 2.1

The table compares release 2.0 (runs 219 and 222, its release build) with
release 2.1 (runs 227 and 228). Power is the sign-off's figure at the typical corner on
the testbench workload, split by `make power-breakdown`.

| Figure | Release 2.0 | Release 2.1 | Runs |
|---|---|---|---|
| Power, one partition | 64.70 mW | 37.22 mW | 222, 228 |
| Power, block (four partitions and the top) | 291.53 mW | 166.39 mW | 222, 228 |
| Partition: SRAM views / adders | 27.09 / 24.00 mW | 4.57 / 24.00 mW | 222, 227 |
| Partition: flops / clock gates and buffers | 6.21 / 2.43 mW | 3.22 / 1.47 mW | 222, 227 |
| Partition: repair buffers / other cells / leakage | 2.09 / 1.82 / 1.06 mW | 1.28 / 1.63 / 1.06 mW | 222, 227 |
| Partition standard cells (clock, sequential, combinational) | 12.57 mW | 7.61 mW | 222, 228 |
| Top: SRAM views / adders | 6.75 / 4.00 mW | 0.71 / 4.00 mW | 222, 227 |
| Top: flops / clock gates and buffers | 9.78 / 3.68 mW | 4.47 / 2.01 mW | 222, 227 |
| Top: repair buffers / other cells / leakage | 6.26 / 2.03 / 0.26 mW | 4.53 / 1.54 / 0.27 mW | 222, 227 |
| Top standard cells (its own cells) | 21.75 mW | 12.56 mW | 222, 228 |
| Block without the SRAM gates' saving | | 262.5 mW | 227 |
| Clock gates, partition / top | 5 / 0 | 23 / 24 | 227 |
| Flops behind a gate, partition / top | 4,405 of 6,288 / 0 of 5,643 | 5,816 of 6,291 / 4,505 of 5,643 | 222, 227 |
| Setup at SS, partition alone | +19.0 ps | +8.0 ps | 219, 228 |
| Hold at FF, partition alone | +3.8 ps | +2.7 ps | 219, 228 |
| Setup at SS, top | +49.4 ps | +15.5 ps | 219, 228 |
| Hold at FF, top | +7.2 ps | +6.8 ps | 219, 228 |
| Flat setup, func SS | +13.8 ps | +9.9 ps | 219, 228 |
| Flat hold, SS / FF | +23.7 / +9.1 ps | +28.6 / +9.1 ps | 219, 228 |
| Least port budget margin | +9.1 ps | +6.4 ps (in_min) | 219, 228 |
| Tap spread SS / FF | 4.3 / 3.3 ps | 4.5 ps SS, 3.2 ps FF | 219, 228 |
| Insertion SS / FF | 457.0 / 297.5 ps | 480.0 ps SS, 304.0 ps FF | 219, 228 |
| Skew SS / FF | 57.7 / 53.2 ps | 65.3 ps SS, 51.7 ps FF | 219, 228 |
| Partition cells, synthesized / placed | 34,561 / 40,730 | 33,739 / 39,839 | 217 and 219, 227 |
| Top cells, synthesized / placed | 15,077 / 22,074 | 12,952 / 20,870 | 219, 227 |
| Cell area placed, partition / top | 5,952.5 / 3,750.3 um² | 5,898.6 / 3,540.3 um² | 219, 227 |
| Partition outline, die | 210 x 96.12 um, 436 x 291 um | 210 x 95.31 um, 436 x 289 um | 219, 227 |
| RVT / LVT / SLVT cells, partition | 56.7% / 43.3% / 0% | 55.8% / 44.2% / 0% | 217, 227 |
| RVT / LVT / SLVT cells, top | 91.1% / 8.9% / 0% | 89.6% / 10.4% / 0% | 217, 227 |
| Hold buffers, partition / top | 2.84% / 2.54% | 3.61% partition, 5.26% top | 219, 228 |
| Repair buffers, partition / top | 5,488 / 6,716 cells | 5,542 / 7,547 cells | 222, 227 |
| IR drop VDD / VSS, partition | 0.33% / 0.49% | 0.24% VDD, 0.24% VSS | 219, 228 |
| IR drop VDD / VSS, top | 1.45% / 1.40% | 0.75% VDD, 0.72% VSS | 219, 228 |

Margin was given up for power on the partition's setup (+19.0 to
+8.0 ps), the flat setup (+13.8 to +9.9 ps), the least budget margin and
the skew (57.7 to 65.3 ps at SS), since a gated branch of the clock tree
carries a gate's delay that the free branches match only in part, and the
hold buffers rose with the scan paths between gated and free registers.
About three quarters of the block's saving is the SRAM gates' (96.1 mW),
which rests on the kit's SRAM model, which charges an idle clock edge like
an access. On silicon that saving would be smaller. The standard cells' own
saving is 29.0 mW over the block (specification, section 18.7).

## Targets and results

The table gives each target against the figure of the release run, run
228, with the check that made it (see `runs/runs.csv`).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record within 2% of run 227 | run 228 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record within 2% of run 227 | run 228 | met |
| Setup at SS, partition alone | slack >= 0 at 800 ps | +8.0 ps (sign-off, extracted) | run 228 | met |
| Hold at FF, partition alone | slack >= 0 | +2.7 ps (sign-off, extracted) | run 228 | met |
| Setup and hold, top | slack >= 0 in both modes, SS and FF | +15.5 ps setup SS, +6.8 ps hold FF (sign-off, extracted) | run 228 | met |
| Flat setup across both levels, both modes | slack >= 0 | +9.9 ps func SS, +199.6 ps func FF, +306.4 ps shift SS, +502.3 ps shift FF | `make flat-timing`, run 228 | met |
| Flat hold across both levels, both modes | slack >= 0 | +28.6 ps at SS, +9.1 ps at FF, in both modes | `make flat-timing`, run 228 | met |
| Partition port budgets in all four instances | margins >= 0 | every margin of 11 port groups in both modes at SS and FF, least +6.4 ps (in_min) | `make budgets`, run 228 | met |
| Tap arrival spread | <= 20 ps | 4.5 ps SS, 3.2 ps FF | `make clock-targets`, run 228 | met |
| Insertion delay | <= 595 ps | 480.0 ps SS, 304.0 ps FF | `make clock-targets`, run 228 | met |
| Skew over every sink of both levels | <= 100 ps | 65.3 ps SS, 51.7 ps FF | `make clock-targets`, run 228 | met |
| Hold buffers | < 10% of cell area | 3.61% partition, 5.26% top | `make layout-shares`, run 228 | met |
| SLVT cells | <= 28% at each level and over the block | 0% at both levels and over the block | `make layout-shares`, run 228 | met |
| Static IR drop per rail, partition share | <= 0.7% | 0.24% VDD, 0.24% VSS | run 228 | met |
| Static IR drop per rail, top share | <= 1.8% | 0.75% VDD, 0.72% VSS | run 228 | met |
| Static IR drop per rail, top and partition | <= 2.5% | 0.99% VDD, 0.96% VSS | run 228 | met |
| Power, one partition (goal) | <= 46.0 mW | 37.22 mW | sign-off goals, run 228 | met |
| Power, block (goal) | <= 212.0 mW | 166.39 mW | sign-off goals, run 228 | met |
| Standard cells, partition (goal) | <= 10.0 mW | 7.61 mW | sign-off goals, run 228 | met |
| Standard cells, top (goal) | <= 18.5 mW | 12.56 mW | sign-off goals, run 228 | met |
| Die area, partition | <= 21,200 um² | 20,015 um² (210 x 95.31 um) | `make targets-top`, run 228 | met |
| Die area, top | <= 132,500 um² | 119,704 um² less the notch (436 x 289 um) | `make targets-top`, run 228 | met |
| Throughput, workload | <= 1,700 cycles per tile per partition | 1,151 | bench test=workload, run 228 | met |
| Throughput, worst flag patterns | <= 1,700 cycles, and 1,151 for the rate claim | 1,040 on all four patterns | `make throughput-worst`, run 228 | met |
| Coverage | 90% lines and branches | 99.3% lines, 98.9% branches (top configuration), 99.8% and 99.1% (partition) | run 228 | met |
| Mutants | 85% of 30, 70% of 20 in control | 30/30 and 20/20 (top), 28/30 and 19/20 (partition) | run 228 | met |
| Proofs | every task proved | nine proofs, 27 tasks (smtbmc and abc pdr, z3) | `make proofs`, run 228 | met |
| No unknown control output after reset | none | none over 5,996 cycles | `make x-after-reset`, run 228 | met |
| Scan shift through every chain | 4 per partition, 20 at the top | every chain shifts; longest 1,853 flops (top chains 16 to 18), partition chains 1,571 and 1,573 | `make scan-shift`, run 228 | met |
| Floorplan targets, top | die 1.5:1, notch, mirrored pairs, channels <= 12 um | 1.51:1, channels 11.970 to 11.990 um | `make targets-top`, run 228 | met |

The static drop of each rail is given below for each level (run 228) and for
the path from the top's supply to a partition cell.

| Rail | Top (share 1.8%) | Partition (share 0.7%) | Sum (limit 2.5%) |
|---|---|---|---|
| VDD | 0.75% | 0.24% | 0.99% |
| VSS | 0.72% | 0.24% | 0.96% |

CI (`.ci/run`) passed from a clean clone with an empty HOME in 14.9 minutes
at commit 338682d, whose design, flow and checks are those of the release.
The release run is recorded in `runs/228_release_2_1.rst` with its excerpt
`runs/228_release_excerpt.txt`.

## Open items

Every target and goal is met and nothing is pending. These limits of what
was checked stay open, and `RELEASE.rst` lists them with the other known
weaknesses:

- The power goals and most of the saving rest on the kit's SRAM model,
  which charges an idle clock edge like an access (specification, section
  18.2). The standard cells' goals stand apart from it.
- The partition's clock stage leaves two tree buffers without a sink
  (`clkbuf_6_2__f_clk`, `clkbuf_6_3__f_clk`, 0.011 mW), from the moves of
  late free leaves up the tree (run 227). They serve no function, and their
  removal is left to the next release's clock stage.
- The partition's setup margin at sign-off is +8.0 ps and its hold at FF
  +2.7 ps, thinner than release 2.0's, and the least budget margin is
  +6.4 ps (in_min).
- The partition's clock stage moves the tile entry register's leaves 25 ps
  before the mean arrival, a figure taken from the routed result of run 227
  rather than computed, because the tree builder's estimate put that branch
  45 ps early against routing.
- The top flow times the partitions' outputs at their whole budget share,
  by assigned late arcs in the flow's constraints only. Sign-off and the
  budget check time the real arcs.
- Mutants of the power-only logic (a gate enable forced to 1) change no
  port. The sign-off's mutant check proves that before it replaces one, and
  the SRAM wrappers' assertions fail on an SRAM clock edge without its chip
  enable, but no bench checks that a flop gate stays closed when idle.
- Survivors that no port test catches are answered by proofs only:
  `ifm_bank_array.v:36` and `ifm_tile_read.v:157` by `make proof-window`,
  the three of release 1.2's second draw by `make proof-rewrite`,
  `make proof-command` and `make proof-crossing`, and the partition's
  `ifm_chain.v:85`, which changes only a message that the top drops, by
  `make proof-chain` (runs 221 and 230). The directed case
  `threshold_first`, which catches `ifm_floor.v:202`, is an extra bench and
  does not count at a release.
- The register crossing's proof holds for at least three `clk` edges in each
  `reg_clk` period and fails with two, which the specification does not
  state as a limit. The specified clocks give ten.
- The partition is about 35% above the first estimate of 25,000 cells
  (33,739 synthesized), for the reasons of the specification's sections 15.6
  and 17.
- The tile port to bank write takes 5 cycles, the limit fixed by the
  architecture, with no cycle to spare.
- The register-port synchronizers' MTBF rests on an assumed time constant,
  since the kit gives none (specification, section 17.5).
- The sign-off's DRC judges a sample of each level's windows, drawn by its
  seed, so part of the final layout has not been judged by it.
- The SRAM macros have no layout in the kit and stay empty cells in both GDS.
- The block's wires on M2 to M5 use the 0.1 um strip inside the notch's inner
  edges, which the controller in the notch must keep clear of.
- In the shift mode a plain OpenSTA session leaves the registers behind
  clock gates untimed, with the hand-off SDC as with the project's
  constraints, because it drops a gate's rising arc when the test enable is
  held at 1. The sign-off times them. Release 2.1 has more such registers.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/`, `tests/` | self-checking testbench, SRAM models, generated test cases and their generator, own check benches, proofs, faults |
| `model/` | bit-exact reference model |
| `doc/` | specification, interface, design review and integration notes |
| `constraints/` | SDC by level and mode, and the flow's own SDC per level |
| `flow/` | layout stages of both levels (floorplan, grid, scan, placement, clock tree, routing, ECO, final), pictures and hand-off |
| `tools/` | everything that names the tools: make include, synthesis script, versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks, the path class report and the budget and tap reports |
| `handoff/` | committed text views of the hand-off (LEF, Liberty, GDS manifests, tap report, budgets) |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools needed

The build needs the machine's sign-off command `signoff` (version 1.6d), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (pictures), KLayout with its Python module
(GDS merge, manifests, pictures), Verilator, SymbiYosys with Z3 (proofs),
Python 3 and GNU make, and the ASAP7 kit of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a scratch disk; every
target creates what it needs.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | the test command: `make ci` from an empty build with an empty HOME |
| `make ci` | bench, coverage and mutants; partition flow through global placement with its checks; equivalence of that netlist with the RTL; early sign-off of both levels; floorplan and scan target check |
| `make final-lane`, `make final-top` | each level from RTL to GDS (about 8 minutes for both on 8 threads) |
| `make handoff` | hand-off views into `build/handoff`: LEF, Liberty, GDS and their manifests, netlists, SPEF, SDC, tap report, budgets |
| `make signoff` | every level from a clean build to GDS, the hand-off views, the sign-off command on both levels, the proofs and the own checks (outside CI); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make x-after-reset throughput-worst bench-extra targets-top scan-shift layout-shares clock-targets flat-timing budgets tap-report` | the own checks one by one |
| `make proofs` | the proofs of `tests/formal` (saturation guards of the repair stage, chain fields, the collector's beat count, floor events after reset, the write slot's room, the flag command's done, the register crossing's answers, bank words written between reads, the window outputs that the repair reads) |
| `make path-classes-lane`, `make path-classes-top` | the worst setup path of each path class of a level, with its depth and Vt mix |
| `make unit-sizes` | each partition unit synthesized alone, with cells, registers and area |
| `make buffer-causes` | the cells that layout added at each level, sorted by cause |
| `make power-breakdown` | each level's sign-off power by class, unit, clock gate and SRAM, with the gates' and SRAMs' enable duties (run 222), read from the build that `BUILD` names without writing to it |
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
| `count_frame` | FLAG_COUNT takes the frame number of the other flag memory (RTL patch) | bench | `ifm_top` |
| `bank_skew` | bank rotation of the tile write one position off (RTL patch) | bench | `ifm_top` |
| `chain_hop` | `u_lane3` takes the flag chain from `u_lane1`, so `u_lane2` drops out (RTL patch) | bench | `ifm_top` |
| `long_run` | a flagged run of 32 chirps interpolated instead of zero filled (RTL patch) | bench | `ifm_top` |
| `head_reset` | `head_valid` of the repair output without reset (RTL patch) | `make x-after-reset` | `ifm_top` |
| `top_scan_chain` | SI of one top scan flop tied low in the top's final netlist | `make scan-shift-top`, chain trace | `ifm_top` |
| `top_scan_enable` | SE of one top scan flop tied low in the top's final netlist | `make scan-shift-top`, shift | `ifm_top` |
| `tap_arm` | one more buffer (BUFx2, routed) between `clock_tap_u_lane3` and `u_lane3/clk` | `make clock-targets`, tap spread | `ifm_top` |
| `tap_arm_report` | as `tap_arm` | `make tap-report`, tap spread | `ifm_top` |
| `input_budget` | partition input budget cut from 492 ps to 300 ps | `make flat-timing`, input budget | `ifm_top` |
| `lane_shift` | `u_lane2` moved 5 um down in the top's final database | `make targets-top`, channels and mirroring | `ifm_top` |
| `next_bin_anchor` | a run that reaches the end of its bin takes the next bin's first clean sample as its right anchor (RTL patch) | `make bench-extra` | `ifm_top` |
| `slow_repair` | the slow-time read holds back one cycle for each beat with three or more run starts (RTL patch) | `make throughput-worst` | `ifm_top` |
| `bank_clock_open` | a bank's SRAM clock gate enabled in every cycle (RTL patch) | bench, SRAM clock assertion | `ifm_top` |
| `flag_clock_open` | a flag memory's SRAM clock gate enabled in every cycle (RTL patch) | bench, SRAM clock assertion | `ifm_top` |
| `lane_scan_chain` | SI of one scan flop tied low in the partition's final netlist | `make scan-shift-lane`, chain trace | `ifm_lane` |
| `lane_scan_enable` | SE of one scan flop tied low in the partition's final netlist | `make scan-shift-lane`, shift | `ifm_lane` |
| `slvt_cells` | one standard cell in three of the routed partition swapped to SLVT | `make layout-shares`, SLVT share | `ifm_lane` |
| `pin_side` | `rst_n` of the placed partition moved to the east edge | `make targets-lane`, pin sides | `ifm_lane` |
| `route_layer` | signal layers of the partition's route stage raised to M6 | `make targets-lane`, routing layers | `ifm_lane` |
