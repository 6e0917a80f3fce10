..  ==========================================================================
..  224_top_clock_gating.rst  Clock gates in front of the top's flops
..  ==========================================================================

==========================================
Run 224: clock gates of the top's flops
==========================================

1. Gates
========

In release 2.0 every flop of the top was clocked in every cycle. The top's
own cells drew 21.75 mW in the sign-off of release 2.0 (run 218), and its
5,629 flops 9.77 mW of that, the collector's 3,057 flops alone 4.92 mW.
Release 2.1 puts 23 ``ifm_clock_gate`` instances in front of 4,771 of these
flops, each with ``scan_en`` on its test enable. Every enable is formed from
registers, never from a partition output or a top input pin.

Registers that have a reset are gated only together with the reset
(``enable | ~rst_n``), and keep their load conditions inside. Registers
without a reset are gated by their load condition or by the valid that
qualifies them downstream, since no output reads them in other cycles.

The duty of each enable was counted in a copy of the locked testbench with one
counter for each enable, over the workload test (``+test=workload``) from the
release of the core reset to its end, 125,594 cycles with 320 tiles in and out
(run 224). The saving is estimated at 1.5 uW a flop for each cycle that the
gate holds closed (flops x 1.5 uW x (1 - duty)). The gates are listed below by
unit, with the cycle t in which each enable is formed, t being the cycle that
ends with the edge it gates. A starred instance stands for one gate of each
entry, lane or word, and its duty is that of each (the mean over the four
lanes for the collector's entries).

=======================================  =======  ===============================================  ================  ======  =======
Instance                                 Flops    Enable                                           Formed            Duty    Saving
=======================================  =======  ===============================================  ================  ======  =======
``u_collector.g_entry[*].u_entry_gate``  4 x 257  ``ready_history[1] & (current == lane)``         t (grant in t-2)  16.4%   1.29 mW
``u_collector.g_queue[*].u_slot_gate``   6 x 265  ``current_valid & (queue_write == slot)``        t                 10.9%   2.13 mW
``u_collector.u_order_gate``             128      ``order_push``                                   t                 0.25%   0.19 mW
``u_tile_stage_upper.u_stage_gate``      259      ``|tin_valid`` of the pair                       t                 32.6%   0.26 mW
``u_tile_stage_lower.u_stage_gate``      259      ``|tin_valid`` of the pair                       t                 32.6%   0.26 mW
``u_tile_dealer.u_capture_gate``         266      ``tile_ready``                                   t                 67.1%   0.13 mW
``u_tile_dealer.u_skid_gate``            266      ``capture_valid & (skid_valid ? take : ~take)``  t                 0.42%   0.40 mW
``u_tile_dealer.g_flag[*].u_word_gate``  4 x 64   ``read_ack & (flag_write == word)``              t                 4.9%    0.37 mW
``u_tile_dealer.u_lane_gate``            267      ``send``                                         t                 65.2%   0.14 mW
``u_flag_combiner.u_message_gate``       187      ``entry_valid | ~rst_n``                         t                 1.2%    0.28 mW
``u_regs.u_access_gate``                 192      ``acc_valid | memory_request | ~rst_n``          t                 <0.01%  0.29 mW
``u_reg_port.u_access_gate``             73       ``request_sync | busy``                          t                 0.12%   0.11 mW
Total                                    4,771                                                                               5.85 mW
=======================================  =======  ===============================================  ================  ======  =======

The estimate of 5.85 mW is taken from the flops alone. It leaves out the
clock buffers that stop under a closed gate, which add to the saving, and
the 23 gate cells and the flops' small residual draw behind a closed gate,
which take from it. Measured figures need the layout and the sign-off.

2. Load conditions
==================

Each lane returns a beat exactly two cycles after the cycle in which its
ready level was high, because the partition registers ``tout_ready`` and
sends from that copy. Only the lane that is served holds a ready level, and
its tile cannot end while a granted beat is on its way. The collector's entry
of a lane is therefore clocked in the cycles whose ready history shows a
grant to that lane. A grant that the partition leaves unused costs a clock
edge but loses no beat (263 such cycles on ``u_lane0`` in the workload test).
The collector proof shows that every beat finds its entry gate enabled.

The six beat queue entries and the four flag words are written one at a
time through a write pointer, so each takes its own gate. The skid register
of the dealer is read only while it is valid, so it is clocked only on an
edge that leaves it valid, either on a beat stalled while the skid is empty
or on a new beat behind one taken from it. The dealer's broadcast lane
register, the deal order bin and the tile stages' beat registers are read
only with their valid bits, so they are clocked only when a beat is sent to
them.

The tile capture register loads on ``tile_valid & tile_ready``. The pin
``tile_valid`` arrives late, so its gate opens on ``tile_ready`` (the ready
register and the synchronized reset) and the load condition stays inside.
For the same reason the collector's output register is left on the free
clock, since its load includes ``rep_ready``.

3. Timing of the enables
========================

Every enable is formed in the cycle that ends with the edge it gates. The
enables are listed below with the logic in front of each gate's enable pin.

==================================  =================================================================
Gate                                Logic in front of the enable
==================================  =================================================================
Collector entries                   two-bit compare of ``current`` and an AND with a history flop
Collector queue entries             4:1 select of ``entry_valid`` by ``current``, three-bit compare
Collector order queue               the dealer's ``push_level`` flop, without logic
Tile stages                         OR of two ``lane_valid`` flops of the dealer, over the spine wire
Dealer capture                      AND of ``ready_level`` and the synchronized reset
Dealer skid                         ``take`` (the whole send condition), XOR and AND
Dealer flag words                   the combiner's ``read_pending`` flop and a two-bit compare
Dealer lane                         ``send``
Combiner, registers, register port  OR of two or three flops
==================================  =================================================================

The enables least sure to meet the gate's setup at 800 ps are the dealer's
skid gate and lane gate. Both take the send condition, whose select of the
lane's registered ready and flag and order state is the deepest cone in
front of any gate. The skid gate's cone is the former select of its 266-bit
hold multiplexer, and the lane gate's feeds ``lane_valid`` as before, but a
gate's clock pin sits higher in the tree than the flops it drives. Next come
the tile stage gates, whose enable crosses the spine from the dealer's
``lane_valid`` flops to the stage beside each pair.

4. Registers left on the free clock
===================================

The registers listed below keep the free clock.

==========================================  =====  ==================================================
Registers                                   Flops  Reason
==========================================  =====  ==================================================
Collector output register                   265    load includes the pin ``rep_ready``
Collector entry valids, pointers, counts    46     valids and counters with reset, loaded every cycle
Range-FFT capture and lane drivers          271    capture from the pins, lane drivers at 78% duty
Dealer memory view and tile limits          74     loaded every cycle from the combiner
Dealer control state                        86     counters, states and the ready copy
Tile stage valid bits                       2 x 2  reset, loaded every cycle
Combiner entry, states and arbitration      27     entry from the partition chain pins
Register block control                      6      command state and done with reset
Register port control and ``reg_clk`` side  79     access control with reset, and the 125 MHz side
==========================================  =====  ==================================================

5. Checks
=========

The checks run on the RTL of the last commit of this run are listed below.
Each unit's commit passed the locked testbench on its own, and the
collector's commit also passed the mutants and coverage of the default draw
(29 of 30 and 20 of 20, 99.3% lines and 99.0% branches).

======================================  ============================================================
Check                                   Result
======================================  ============================================================
Locked testbench (12 runs)              PASS, 16 of 16 items, 1,151 cycles a tile
Mutants, default draw                   29 of 30, and 20 of 20 in control (1 proved equivalent)
Mutants, ``--seed 2``                   28 of 30, and 18 of 20 in control (1 set aside in each)
Coverage, both draws                    99.3% of lines, 99.0% of branches
``make x-after-reset``                  PASS, 5,996 cycles
``make proofs``                         PASS, 23 tasks of five proofs
``make synth-top``                      13,082 cells, 5,643 registers, 25 ``ICGx1_ASAP7_75t_R``
======================================  ============================================================

Synthesis of the commit before this run gave 15,084 cells with the same
5,643 registers, so the gates and the dropped hold multiplexers take 2,002
cells off the top. Its estimate of the layout meets the 800 ps clock with 6
ps to spare, against 4 ps before, and no gate's enable is among the twenty
latest paths. Both synthesis runs read the partition's slow view from the
hand-off Liberty of release 2.0, since no partition layout was built here.

The survivors seen are listed below. None was answered by a change of the
design.

==========================  ======================================================  ============================
Draw                        Survivor                                                Note
==========================  ======================================================  ============================
default                     ``rtl/ifm_bank_array.v:36``, ``read_slot`` stuck at 1   partition, not changed
                            in the read enable of ``u_lane0``'s banks
``--seed 2``                ``rtl/ifm_regs.v:242``, ``pending_read`` stuck at 0 in  control of the flag command,
                            ``command_over``                                        not changed
``--seed 2``                ``rtl/ifm_repair.v:416``, the ``above`` guard stuck at  shown never to act by the
                            0                                                       saturation proof
``--seed 2``, control       ``rtl/ifm_reg_port.v:145``, ``request_sync &            the abandoned access,
                            ~abandoned`` stuck at 1                                 not changed
``--seed 2``, control       ``rtl/ifm_collector.v:203``, ``received[8]`` stuck at   the count never reaches 256
                            0                                                       by the collector proof
==========================  ======================================================  ============================

The collector proof and the slot room proof read the top's gated units. Both
model the clock gate cell held open (``tests/formal/clock_gate_open.v``),
because a one-clock proof cannot take a derived clock, and each shows that
the gate in front of the registers it reads is enabled for every beat. The
collector proof fails on a copy whose entry gates open one cycle early.
