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

**Status: release 2.2, signed off by its release run (run 239).** Release
2.2 is release 2.1 with spare cells at both levels and two changes made to
the top by a metal-only ECO: the register CONTROL (repair bypass) and a mend
of the register port, whose core no longer carries out at power-up an access
that the front end holds from power-up (specification, sections 9.2 and 19).
The same cells stay in the same places, with new connections on M2 to M5
only. Its base is release 2.1's RTL laid out with 408 spares in the
partition and 328 at the top, the top with the flag memories' setup and hold
checks derated as the banks' are. The ECO on the base's routed top used 29
spare gates and 5 spare flops and rerouted 69 nets, with no cell added,
removed, moved or resized and every layer above M5 unchanged. The ECO'd top
with the base partition is the released design, at commit 7454556.

The release run (`make signoff SIGNOFF_FLAGS=--release THREADS=12` from a
fresh clone of 7454556 with an empty build and HOME, run 239) gave SIGNOFF
PASS on the partition (30 checks), the base top (30, its faults among them)
and the ECO'd top (31, the frozen check and the ECO's goals among them), and
every own check passed. Its build equals the incremental build of the same
commit byte for byte. The pending list is empty. At power-up `reg_rst_n`
must be asserted at least 3 `clk` cycles before `rst_n` is released
(integration notes, section 5). Release 2.1 (commit be1dc43), 2.0 (commit
c68592f), 1.2 (commit 0166f1f), 1.1 (commit a29ab15) and 1.0 (commit
5b9b6f0) rebuild from their commits. `RELEASE.rst` describes all six.

![Top level after the ECO, spares free and in use](runs/img/ifm_top_eco.png)

## Release 2.1 against release 2.2

The table compares release 2.1 (runs 227 and 228) with the 2.2 base and the
ECO'd top, all figures of 2.2 from the sign-off runs of run 238 and the own
checks of the same layouts. Power is the sign-off's figure at the typical
corner on the testbench workload. Flat figures come from `make
clock-targets flat-timing` on the base and `make eco-checks` on the ECO'd
top, with the SRAMs' checks derated in both.

| Figure | Release 2.1 | 2.2 base | 2.2 ECO'd top |
|---|---|---|---|
| Spare cells, partition / top | none | 408 / 328 | 408 / 328, 34 in use |
| Placed cells, partition / top | 39,839 / 20,870 | 40,267 / 21,236 | 40,267 / 21,236 |
| Cell area placed, partition / top | 5,898.6 / 3,540.3 um² | 5,943.1 / 3,578.2 um² | 5,943.1 / 3,578.2 um² |
| Partition outline, die | 210 x 95.31 um, 436 x 289 um | 210 x 95.85 um, 436 x 291 um | same as base |
| Setup at SS / hold at FF, partition alone | +8.0 / +2.7 ps | +16.4 / +1.9 ps | same as base |
| Setup at SS / hold at FF, top alone | +15.5 / +6.8 ps | +37.2 / +5.2 ps | +26.3 / +5.2 ps |
| Flat setup, func SS | +9.9 ps | +10.8 ps | +10.8 ps |
| Flat hold, SS / FF | +28.6 / +9.1 ps | +16.1 / +9.0 ps | +15.8 / +9.0 ps |
| Flat hold at FF, bank / flag memory pins | not given apart | +10.7 / +22.3 ps | +10.7 / +22.3 ps |
| Least port budget margin | +6.4 ps | +6.2 ps | +6.0 ps |
| Tap spread SS / FF | 4.5 / 3.2 ps | 6.3 / 4.1 ps | 6.3 / 4.1 ps |
| Insertion SS / FF | 480.0 / 304.0 ps | 483.8 / 314.2 ps | 483.8 / 314.2 ps |
| Skew SS / FF | 65.3 / 51.7 ps | 74.1 / 64.3 ps | 74.1 / 64.3 ps |
| Hold buffers, partition / top | 3.61% / 5.26% | 3.25% / 4.42% | 3.25% / 4.42% |
| LVT cells, partition / top | 44.2% / 10.4% | 45.8% / 10.1% | 45.8% / 10.1% |
| SLVT cells | 0% | 0% | 0% |
| Power, one partition | 37.22 mW | 37.19 mW | same as base |
| Power, block | 166.39 mW | 166.30 mW | 166.30 mW |
| Standard cells, partition / top | 7.61 / 12.56 mW | 7.58 / 12.57 mW | 7.58 / 12.57 mW |
| IR drop VDD / VSS, partition | 0.24% / 0.24% | 0.27% / 0.25% | same as base |
| IR drop VDD / VSS, top | 0.75% / 0.72% | 0.75% / 0.72% | 0.75% / 0.72% |

The spares cost 0.8% of the partition's cell area and 1.1% of the top's,
and the block's power did not rise measurably. The ECO's worst new path is
the dealer's lane flag 1 (+26.3 ps at sign-off, the top's worst path), and
the ECO changed no clock figure. The top's hold buffers rose from 3.63% in
the 2.2 layout before the derate to 4.42%, in the shift paths between scan
chain neighbours, because the derate moved the placement and the chains
follow it (run 238). Margins against release 2.1 are discussed in the
specification, section 19.6.

## Targets and results

The table gives each target against the figure of the release run, run
239, on the partition and on the ECO'd top, the released design, with the
own checks that the same run made. Block power is the top's own power plus
four partition copies at the partition run's figure.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record within 2% of run 238 | run 239 | met |
| Base top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, faults 15 of 15 among them | run 239 | met |
| ECO'd top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, frozen 16 of 16, equivalence with the patched RTL and the ECO's goals among them | run 239 | met |
| ECO: cells added, removed, moved, resized (goal) | 0 each | 0, 0, 0, 0 | run 239 | met |
| ECO: nets rerouted (goal) | <= 300 | 69 | run 239 | met |
| ECO: layers above M5 and their vias | unchanged | V5 to Pad, pins, pin order, outline, base layers and clock tree unchanged | run 239 | met |
| Setup at SS, partition alone | slack >= 0 at 800 ps | +16.4 ps (sign-off, extracted) | run 239 | met |
| Hold at FF, partition alone | slack >= 0 | +1.9 ps (sign-off, extracted) | run 239 | met |
| Setup and hold, ECO'd top | slack >= 0 in both modes, SS and FF | +26.3 ps setup SS, +5.2 ps hold FF (sign-off, extracted) | run 239 | met |
| Flat setup across both levels, both modes | slack >= 0 | +10.8 ps func SS, +207.6 ps func FF, +318.5 ps shift SS, +509.0 ps shift FF | run 239 | met |
| Flat hold across both levels, both modes | slack >= 0 | +15.8 ps at SS, +9.0 ps at FF, in both modes | run 239 | met |
| Flat hold at the SRAM pins, derated checks | slack >= 0 | banks +10.7 ps, flag memories +22.3 ps at FF; +98.6 and +111.2 ps at SS | run 239 | met |
| Partition port budgets in all four instances | margins >= 0 | every margin of 11 port groups in both modes at SS and FF, least +6.0 ps (in_min) | run 239 | met |
| Tap arrival spread | <= 20 ps | 6.3 ps SS, 4.1 ps FF | run 239 | met |
| Insertion delay | <= 595 ps | 483.8 ps SS, 314.2 ps FF | run 239 | met |
| Skew over every sink of both levels | <= 100 ps | 74.1 ps SS, 64.3 ps FF | run 239 | met |
| Hold buffers | < 10% of cell area | 3.25% partition, 4.42% top | run 239 | met |
| SLVT cells | <= 28% at each level and over the block | 0% at both levels and over the block | run 239 | met |
| Static IR drop per rail, partition share | <= 0.7% | 0.27% VDD, 0.25% VSS | run 239 | met |
| Static IR drop per rail, top share | <= 1.8% | 0.75% VDD, 0.72% VSS | run 239 | met |
| Static IR drop per rail, top and partition | <= 2.5% | 1.02% VDD, 0.97% VSS | run 239 | met |
| Power, one partition (goal) | <= 46.0 mW | 37.19 mW | run 239 | met |
| Power, block (goal) | <= 212.0 mW | 166.30 mW | run 239 | met |
| Standard cells, partition (goal) | <= 10.0 mW | 7.58 mW | run 239 | met |
| Standard cells, top (goal) | <= 18.5 mW | 12.57 mW | run 239 | met |
| Die area, partition | <= 21,200 um² | 20,128 um² (210 x 95.85 um) | run 239 | met |
| Die area, top | <= 132,500 um² | 120,532 um² less the notch (436 x 291 um) | run 239 | met |
| Throughput, workload | <= 1,700 cycles per tile per partition | 1,151 (ECO bench) | run 239 | met |
| Throughput, worst flag patterns | <= 1,700 cycles, and 1,151 for the rate claim | 1,040 on all four patterns, on the patched RTL | run 239 | met |
| Directed repair cases | pass | edges_bins, edges_reach, ready_pulses, reset_idle, threshold_first, on the patched RTL | run 239 | met |
| Register reset values after power-up | every register at its reset value, no access started | 12 of 12: four held writes, resets together, `reg_rst_n` first, `reg_rst_n` 3 cycles before `rst_n` is released | run 239 | met |
| Coverage | 90% lines and branches | 99.3% lines, 99.0% branches (ECO'd top), 99.8% and 99.1% (partition) | run 239 | met |
| Mutants | 85% of 30, 70% of 20 in control | 29/30 and 20/20 (ECO'd top), 28/30 and 19/20 (partition); the ECO'd top's survivor is caught by the crossing proof | run 239 | met |
| Proofs | every task proved | ten proofs, 28 tasks (smtbmc and abc pdr, z3), the crossing proof also on the patched RTL | run 239 | met |
| No unknown control output after reset | none | none over 5,996 cycles, on the patched RTL | run 239 | met |
| Scan shift through every chain, spare flops included | 4 per partition, 20 at the top | every chain shifts; longest 1,861 flops (top chains 16 to 18) | run 239 | met |
| Floorplan targets, top | die 1.5:1, notch, mirrored pairs, channels <= 12 um | met (436 x 291 um, notch 87.20 x 72.75 um) | run 239 | met |

The static drop of each rail is given below for each level (run 239) and for
the path from the top's supply to a partition cell.

| Rail | Top (share 1.8%) | Partition (share 0.7%) | Sum (limit 2.5%) |
|---|---|---|---|
| VDD | 0.75% | 0.27% | 1.02% |
| VSS | 0.72% | 0.25% | 0.97% |

CI (`.ci/run`) passed from a clean clone with an empty HOME in 11.3
minutes at commit a9e6e54, the power-up bench's twelve runs among its
checks. The release run is recorded in `runs/239_release_2_2.rst` with its
excerpt `runs/239_release_excerpt.txt`, and the change in
`runs/238_derate_power_up.rst`.

## Open items

These limits of what was checked stay open, and `RELEASE.rst` lists them
with the other known weaknesses:

- The power-up mend holds only if `reg_rst_n` is asserted at least 3 `clk`
  cycles before `rst_n` is released. After `rst_n` alone the core must
  carry out a request that the front end holds, so no logic can tell a
  request held from power-up from a real one when the core's reset ends
  first (design review, rows 78 and 79). The power-up bench runs on RTL
  with the kit's flop models, without delays, and reaches inside the top,
  so it is an own check and not part of the sign-off's bench.
- The ECO's patch finder checks its edits against the new netlist on random
  patterns only (65,536 patterns and two further sets). The sign-off's
  equivalence check of the ECO'd netlist against the patched RTL is the
  proof (run 238).
- The ECO's worst new path, lane flag 1's NOR3, has +26.3 ps at sign-off
  (+16.0 ps on the flow's estimate), and the metal-only method can neither
  size nor buffer it. A later ECO on the same cone has little room.
- The ECO drew 31 spares from the register block's cluster, its four flops
  among them, and 3 from the combiner's, so a later change at the register
  block finds 13 gates and no flop there and draws on the combiner's
  cluster, about 20 um away. The farthest placed cell of the top stands 114
  um from a spare of each kind (east end of the repaired output pins), and a
  partition's 34 um.
- One mutant of the ECO'd top survives its bench: `busy & acc_done`
  inverted in the logic of `core_ack` alone, which acknowledges an access
  early and shows at the ports only when an access outlasts the
  acknowledge's two `reg_clk` stages. The crossing proof, whose core takes
  any number of cycles, fails on it and passes on the patched RTL (`make
  proof-crossing-eco`).
- The order of the top's pins along the north and south edges and of the
  partition's along the south edge changed from release 2.1, because pin
  placement follows the placed cells (integration notes, section 14).
- The tile entry leaves' step is computed from a global route, and on the
  layouts of run 232 the routed lateness of the moved leaves came within 12
  ps of the prediction, while two leaves that stayed or took one step came
  out 20 to 66 ps earlier than predicted. The sign-off's port-register check
  holds every entry register within 40 ps of the mean at every corner.
- The bench allows twelve runs, so the second seed of `reset_reg` runs in
  the ECO configuration's extra bench, which does not count at a release,
  beside `reset_idle` and `threshold_first`.
- The power goals and most of the saving rest on the kit's SRAM model,
  which charges an idle clock edge like an access (specification, section
  18.2). The standard cells' goals stand apart from it.
- Mutants of power-only logic (a gate enable forced to 1) change no port.
  The sign-off's mutant check proves that before it replaces one, and the
  SRAM wrappers' assertions fail on an SRAM clock edge without its chip
  enable, but no bench checks that a flop gate stays closed when idle.
- Survivors that no port test catches are answered by proofs only, as in
  release 2.1 (runs 221 and 230).
- The partition is about 35% above the first estimate of 25,000 cells
  (33,739 synthesized), for the reasons of the specification's sections
  15.6 and 17.
- The tile port to bank write takes 5 cycles, the limit fixed by the
  architecture, with no cycle to spare.
- The register-port synchronizers' MTBF rests on an assumed time constant,
  since the kit gives none (specification, section 17.5).
- The sign-off's DRC judges a sample of each level's windows, drawn by its
  seed, so part of the final layout has not been judged by it.
- The SRAM macros have no layout in the kit and stay empty cells in both
  GDS.
- The block's wires on M2 to M5 use the 0.1 um strip inside the notch's
  inner edges, which the controller in the notch must keep clear of.
- In the shift mode a plain OpenSTA session leaves the registers behind
  clock gates untimed, with the hand-off SDC as with the project's
  constraints. The sign-off times them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/`, `tests/` | self-checking testbench, SRAM models, generated test cases and their generator, own check benches, proofs, faults |
| `model/` | bit-exact reference model |
| `doc/` | specification, interface, design review and integration notes |
| `constraints/` | SDC by level and mode, and the flow's own SDC per level |
| `flow/` | layout stages of both levels (floorplan, grid, scan, spare cells, placement, clock tree, routing, timing repair, final), the metal-only ECO stages (`flow/eco/`), pictures and hand-off |
| `eco/` | the release 2.2 change as one patch of the RTL, model, cases and design file, applied by make to a copy |
| `tools/` | everything that names the tools: make include, synthesis script, versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks, the path class report and the budget and tap reports |
| `handoff/` | committed text views of the hand-off (LEF, Liberty, GDS manifests, tap report, budgets, spare lists) |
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
| `make ci` | bench, coverage and mutants; the ECO's patched bench and its power-up bench; partition flow through global placement with its checks; equivalence of that netlist with the RTL; early sign-off of both levels; floorplan and scan target check |
| `make final-lane`, `make final-top` | each level from RTL to GDS (about 8 minutes for both on 8 threads) |
| `make handoff` | hand-off views into `build/handoff`, of the partition and the ECO'd top: LEF, Liberty, GDS and their manifests, netlists, SPEF, SDC, tap report, budgets, spare lists |
| `make signoff` | both levels of the base from a clean build to GDS, the trial and the ECO on the base's top, the hand-off views, the sign-off command on the partition and then on the base top and the ECO'd top side by side, the proofs and the own checks on the base and on the ECO'd top (outside CI); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco-src eco-synth eco-edits` | the patched copy of the sources, its synthesis with the frozen script, and the edit list that maps the change onto spare cells |
| `make eco-trial`, `make eco-layout` | the trial patch and the ECO on the base's routed top, with the changed nets routed on M2 to M5 and spliced into the base |
| `make eco-checks` | the own checks again on the ECO'd top and the patched RTL, with the power-up bench and the crossing proof on the patched RTL |
| `make power-up` | the patched RTL from a front end held at a write before both resets, in three reset orders, every register read (12 runs) |
| `make proof-crossing-eco` | the register crossing's proof on the patched RTL, with the core's hold-off as a free input |
| `make spare-report` | each level's spares by kind and cluster, their use and each kind's reach |
| `make x-after-reset throughput-worst bench-extra targets-top scan-shift layout-shares clock-targets flat-timing budgets tap-report` | the own checks one by one |
| `make proofs` | the proofs of `tests/formal` (saturation guards of the repair stage, chain fields, the collector's beat count, floor events after reset, the write slot's room, the flag command's done, the register crossing's answers, bank words written between reads, the window outputs that the repair reads) |
| `make path-classes-lane`, `make path-classes-top` | the worst setup path of each path class of a level, with its depth and Vt mix |
| `make unit-sizes` | each partition unit synthesized alone, with cells, registers and area |
| `make buffer-causes` | the cells that layout added at each level, sorted by cause |
| `make power-breakdown` | each level's sign-off power by class, unit, clock gate and SRAM, with the gates' and SRAMs' enable duties (run 222), read from the build that `BUILD` names without writing to it |
| `make handoff-sdc-check` | the hand-off SDC read in a plain OpenSTA session (part of `make handoff`) |
| `make pictures`, `make picture-eco` | the layout pictures in `runs/img`, and the ECO'd top with its spares |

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
