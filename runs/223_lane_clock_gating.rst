..  ==========================================================================
..  223_lane_clock_gating.rst  Flop clock gating in the partition
..  ==========================================================================

=============================================
Run 223: flop clock gating in the partition
=============================================

1. Design
=========

Release 2.0 clocked 1,883 of the partition's 6,288 flops in every cycle, and
the repair stages and the read window (3,124 flops) on every advance, which
is also high while the pipeline is empty. The partition's flops drew 6.18 mW
and its clock buffers 2.4 mW in the sign-off of run 218. Release 2.1 adds ten
clock gates and narrows the enables of two existing ones, so that registers
are clocked only in the cycles in which they load something that is read
later. Every gate is an ``ifm_clock_gate`` with ``scan_en`` on its test
enable. The ports and the cycle timing of every output are those of release
2.0.

Three kinds of enable are used:

- A load condition that the RTL already had (accumulators, frame reference,
  frame geometry, record counters, own chirp decision, median window). The
  condition moves from the hold multiplexer into the gate's enable.
- The valid bits of a pipeline whose stages loaded in every cycle or on
  every advance (log magnitude, read window, repair stages, issue
  registers). A stage without valid is never read, so it may keep its old
  contents.
- The bits beside which a value is read (the floor's compare stages, whose
  marker and candidate bits still load in every cycle). The floor bit can be
  high without valid after a reset, so these value fields load whenever a
  marker or floor bit stands in front of them, valid or not, and the chain
  flags are unchanged in every cycle.

No gate takes its enable from a port of the partition. The tile entry
register, the configuration entry register and the chain entry register
stay plain flops at the pins, and registers with a reset stay ungated.

2. Gates
========

The gates of release 2.1 are listed below. Flops are counted in the
synthesized netlist of run 223. The duty is the share of the 502,644 lane
cycles (4 lanes x 125,661 cycles) of the locked workload (``+test=workload``)
in which the enable is high, measured by simulation. The enable is formed in
the cycle before the clock edge that it lets through. The saving is
estimated at 1.0 uW for each flop and cycle of clock taken away.

===========================  =====  =================================  =======================  ===============  ======
Instance                     Flops  Enable                             Formed from              Duty             Saving
===========================  =====  =================================  =======================  ===============  ======
u_floor.u_accumulator_gate     456  valid marker or floor              3 registers, 2 levels    1.22%            450 uW
u_floor.u_reference_gate       295  valid frame end                    2 registers, 1 level     0.002%           295 uW
u_floor.u_product_gate          41  marker or candidate                2 registers, 1 level     0.82%            41 uW
u_floor.u_difference_gate       34  marker or floor                    2 registers, 1 level     1.22%            34 uW
u_floor.u_record_gate           40  frame or record start              4 registers, 3 levels    1.22%            40 uW
u_floor.u_sample_gate           71  used sample                        5 registers, 3 levels    78.23%           16 uW
u_logmag.u_stage_gate          187  any stage after the input valid    4 registers, 2 levels    78.23%           41 uW
u_median.u_window_gate         189  input valid                        1 register               78.23%           41 uW
u_chain.u_decision_gate         16  own decision, not a marker         2 registers, 1 level     1.22%            16 uW
u_tile_read.u_issue_gate        50  bank read issue                    advance logic, 6 levels  16.30%           42 uW
u_tile_read.u_window_gate    1,426  advance, valid beat in window      6 registers, 3 levels    16.32% (45.50%)  416 uW
u_repair.u_stage_gate        1,730  advance, valid beat in a stage     7 registers, 3 levels    16.33% (45.50%)  522 uW
u_repair.u_head_gate           257  beat pushed (unchanged)            2 registers, 1 level     16.30%           0
u_tile_write.u_flag_gate0/1  1,024  slot fill or rotation (unchanged)  issue and entry logic    16.30%           0
===========================  =====  =================================  =======================  ===============  ======

The duty in parentheses is that of the release 2.0 enable, the advance. The
repair stage gate now also holds the 32-flop left carry, which loaded on the
same condition from the ungated clock. Three window valid bits are added to
the read side, and 475 flops stay on the ungated clock (1,883 in release
2.0), of which 260 are the tile entry register.

3. Power estimate
=================

The estimated savings of the table add up to 1.95 mW. A fit of the unit
figures of run 218 gives about 1.4 uW for each flop and cycle of clock,
0.15 uW for each flop at rest, rather than the 1.0 uW taken above. The
table below weighs each flop with its duty over the same workload.

==========================================  ===========  ===========
Figure                                      Release 2.0  Run 223
==========================================  ===========  ===========
Flops                                       6,288        6,291
Flops on the ungated clock                  1,883        475
Clocked flops, mean per cycle               3,513        1,564
Estimate at 1.0 uW a flop and cycle                      -1.95 mW
Estimate at 1.4 uW a flop and cycle                      -2.73 mW
==========================================  ===========  ===========

The clock buffers below the gates stop with their flops, which neither
estimate counts. Only the sign-off power on a routed partition can confirm
the figure against the goal of 10.0 mW for the standard cells.

The remaining clocked flops are mostly those that move the beats. The read
window shifts five 256-bit beats on every beat (1,280 flops), the two slot
flag registers shift all 512 bits on every fill and rotation, and the tile
entry register takes the pins in every cycle.

4. Checks
=========

The checks of run 223 are listed below, all on the RTL of this run. Draw 2
is ``--seed 2``. The mutant figures count the mutants caught over all
modules and in control logic, and the coverage figures give lines and
branches.

=======================================  =============================================
Check                                    Result
=======================================  =============================================
Locked bench, top                        PASS, 16 of 16, ``bench_tile_cycles`` = 1,151
Locked bench, partition                  PASS, 15 of 15
Mutants and coverage, top, draw 1        PASS, 30 of 30, 20 of 20, 99.3% and 99.0%
Mutants and coverage, top, draw 2        PASS, 28 of 30, 17 of 20, 99.3% and 99.0%
Mutants and coverage, partition, draw 1  PASS, 28 of 30, 19 of 20, 99.8% and 99.1%
Mutants and coverage, partition, draw 2  PASS, 29 of 30, 19 of 20, 99.8% and 99.1%
``make x-after-reset``                   PASS, 5,996 cycles
``make proofs``                          PASS, 5 proofs, 23 tasks
``make equiv-lane``                      EQUIVALENT, placed netlist against the RTL
Synthesized cells, partition             33,747 (34,452 at commit 0a7f7c5)
Registers, partition                     6,291 (6,288)
Clock gates, partition                   23 (13)
Placed cells, global placement           35,091
=======================================  =============================================

The locked bench also passed on each of the three earlier commits of run
223, which add the gates unit by unit. The survivors are listed below. Only
the first two stand in logic that run 223 changed.

================================  =================  =====================================================
Place                             Run                Mutant
================================  =================  =====================================================
``rtl/ifm_floor.v:202``           top, draw 2        ``event_marker`` inverted in the compare copies' load
``rtl/ifm_tile_read.v:157``       partition, draw 2  ``issued_valid`` stuck at 1 in the window enable
``rtl/ifm_repair.v:418`` and 420  both, one draw     saturation guards, which never act
``rtl/ifm_chain.v:85``            partition, draw 1  reset value of ``out_valid`` inverted
``rtl/ifm_bank_array.v:36``       partition, draw 1  ``bank_read[0]`` stuck at 1
``rtl/ifm_bank.v:26``             partition, draw 2  ``we`` of bank 7 stuck at 1
``rtl/ifm_regs.v:224``            top, draw 2        ``pending_read`` stuck at 0
``rtl/ifm_reg_port.v:144``        top, draw 2        request condition stuck at 1
``rtl/ifm_collector.v:151``       top, draw 2        ``received[8]`` stuck at 0
================================  =================  =====================================================

The window mutant only restores the enable of release 2.0 and changes no
output, but its proof was not decided in time. The floor mutant loads the
compare copies on floor events instead of markers, which changes the
reference that one lane stores at a frame end. The bench does not catch it,
so it marks a gap of the bench and not a power-only change. Two power-only
mutants of the floor's gates (the enables of ``u_product_gate`` and
``u_difference_gate`` stuck at 1) were proved to change no output and were
replaced.

The floor and chain proofs now read the clock gate and its cell model and
run with several clocks. The chain proof also holds the head strap and the
decision gate's latch of its two copies equal, because in that mode the
clock need not rise within the induction window. Each proof fails on a copy
of its unit with a fault (the floor without the reset of ``active``, the
chain's own decision mixed with the entry flags).

5. Timing of the enables
========================

After global placement at SS with ideal clocks, the least setup slack at a
new gate's enable is +425.8 ps (``u_tile_read.u_issue_gate``), then +450.4
ps (``u_floor.u_accumulator_gate``) and +470.5 ps (``u_repair.u_stage_gate``).
A gate stands above its flops in the clock tree, so its clock arrives
earlier than theirs and the margin shrinks by that gap after the tree is
built. The issue enable is the longest cone, through the repair's advance
logic and the slot state, and it already drives the banks' gates. The
record and sample enables of the floor come from three levels of logic on
the median's output registers.
