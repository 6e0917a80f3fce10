..  ==========================================================================
..  230_mutants_release_2_1.rst  Mutant survivors of the release 2.1 RTL
..  ==========================================================================

================================================
Run 230: mutant survivors of the release 2.1 RTL
================================================

1. Design
=========

The RTL of release 2.1 places a clock gate in front of every SRAM and in
front of most flops of both levels, adds the directed case ``reset_idle`` and
the SRAM wrapper assertions, and carries the proofs of ``make proofs`` (runs
223, 224 and 229). The sign-off's mutant and coverage checks were run on that
RTL (commit 7c23fd1) for both configurations, with the default draw and with
the second draw (``--seed 2``). The design was not changed. One survivor
showed a gap of the bench, and a new directed case closes it. Two survivors
change nothing that the repair reads, and a new proof answers them. The
others are answered by earlier proofs.

2. Survivors
============

The survivors of the four runs before this run's changes are listed below
with their answers. Draw 1 is the default draw and draw 2 is ``--seed 2``.
The partition's mutants are drawn in ``ifm_lane`` and act in all four copies,
because its bench is the top's.

==========================================  =============  ===========================================
Survivor                                    Run            Answer
==========================================  =============  ===========================================
``ifm_floor.v:202``, ``event_marker``       top, draw 2    directed case ``threshold_first`` (new),
inverted in the threshold copy's load                      caught in the same draw
(``u_lane2``)
``ifm_tile_read.v:157``, ``issued_valid``   lane, draw 2   ``make proof-window`` (new)
stuck at 1 in the window enable
``ifm_bank_array.v:36``, ``bank_read[0]``   lane, draw 1   ``make proof-window`` (new)
stuck at 1
``ifm_chain.v:85``, reset value of          lane, draw 1   ``make proof-chain``, which fails on it
``out_valid`` inverted
``ifm_repair.v:418``, ``below`` guard       lane, draw 1   ``make proof-saturation`` (run 121)
stuck at 1
``ifm_repair.v:420``, ``above`` stuck at 0  top, draw 2    ``make proof-saturation`` (run 121)
``ifm_collector.v:203``, ``received[8]``    top, draw 2    ``make proof-collector`` (run 121)
stuck at 0
``ifm_regs.v:242``, ``pending_read`` stuck  top, draw 2    ``make proof-command`` (run 221), which
at 0 in ``command_over``                                   no longer runs (section 6)
``ifm_reg_port.v:145``,                     top, draw 2    ``make proof-crossing`` (run 221), which
``request_sync & ~abandoned`` stuck at 1                    no longer runs (section 6)
``ifm_bank.v:26``, ``we`` of ``u_bank7``    lane, draw 2   ``make proof-rewrite`` (run 221), which
stuck at 1                                                 no longer runs (section 6)
==========================================  =============  ===========================================

What the first four change is given below. The last six were seen before
(runs 121, 221 and 223), some at lines that release 2.1 moved. The collector
proof of run 121 passes on this RTL, the saturation proof passed 12 of its 18
tasks before a time-out, and the three proofs of run 221 no longer run, as
section 6 describes.

- ``ifm_floor.v:202``: the check mutates the logic of one register, so only
  ``compare_threshold`` changes. Its copy loads on every floor event instead
  of the frame-start marker. The first floor of a frame (chirp 0, record 0,
  segment 0) is then compared with the threshold of the frame before, and the
  flag of chirp 0 in segment 0 changes when the threshold changed between the
  frames and that floor lies between the two limits. The stored reference,
  its record count and its valid bits do not change. In no locked case does
  a frame's first floor fall between the limits of its own threshold and the
  one before, so the bench did not see it. Run 223 took it for a wrong
  reference stored at a frame end.
- ``ifm_tile_read.v:157``: the window gate opens on every advance, as in
  release 2.0. The window then also moves while it holds no valid beat and
  takes stale bank data, which only stages without a valid bit hold.
- ``ifm_bank_array.v:36``: bank 0 is read in every cycle without a write. Its
  output then changes between reads, but the window keeps a bank's data as a
  valid beat only in the cycle after a read of its slot, and a read of slot 0
  reads bank 0 as before. The drawn variants of runs 221 and 229 (a slot-1
  bank read with every read of slot 0) act the same way, and the check set
  them aside in draw 1 of the top and draw 2 of the partition in this run.
- ``ifm_chain.v:85``: every partition raises ``chain_out_valid`` for one
  cycle after its reset, as a chirp message with ``first`` low. The flag
  combiner takes a chirp message only inside a frame, and no frame is active
  after a core reset, so no port of the top changes. ``make proof-chain``
  fails on this mutant at step 3, because the stage register then holds a
  valid message that the two chains of the proof do not agree on.

3. Directed case threshold_first
================================

The case is written by ``tests/gen_cases.py`` with the model keeping step.
The geometry is one segment of one record, and every range-FFT sample of a
frame has the log magnitude 0x900 at gain 1. The frames are listed below.

=====  =========  ======================  ====================================================
Frame  Threshold  Chirp 0 in every lane   Flag of chirp 0, segment 0
=====  =========  ======================  ====================================================
0      0x000      0x900                   none, because no reference is stored yet. The frame
                                          stores the reference 512 x 0x900
1      0x100      0xA00 (one gain step)   none, because 0xA00 less 0x100 is exactly the mean.
                                          The threshold of frame 0 would raise it
2      0x0FF      0xA00                   raised, because 0xA00 less 0x0FF is above the mean
                                          of frame 1 (0x900 plus 0x100 / 512)
=====  =========  ======================  ====================================================

All other floors of frames 1 and 2 lie 0xFF or more below the flag limit.
Eight tiles of segment 0 follow frames 1 and 2 each, so chirp 0 of 32 bins
is repaired in frame 2 and in none of frame 1. The flag words 0 and 1 of both
frames and FLAG_COUNT are read through the register port. Because every lane
is loud in chirp 0, frame 1 fails with the mutant in any one lane, since the
chain ORs the lanes' flags.

The case runs as a second ``+test`` of the top's ``[[extra_bench]]`` entry
and in ``make bench-extra``. The results are listed below.

===================================================  =================  ====================================
Simulation                                           Clean RTL          Threshold copy loaded on floor events
===================================================  =================  ====================================
Sign-off's bench options (Verilator), one run        PASS, 1.8 s        FAIL, 10 mismatches from cycle 67,505
``make bench-extra-case-threshold_first``            PASS, 5.5 s        FAIL, the same 10 mismatches
Sign-off, top, draw 2 (``top_draw2_after``)          PASS               mutant 100 caught by this case
===================================================  =================  ====================================

The fault copy is ``tests/faults/threshold_marker.patch``, which loads the
threshold copy on floor events in all four lanes. The extra bench runs of the
top together take about 5.2 s (``reset_idle`` 3.4 s, run 229).

4. Proof of the window reads
============================

``make proof-window`` (``tests/formal/window_reads.sby``) reads
``rtl/ifm_tile_read.v`` unchanged, twice. Copy a is the RTL. Copy b has the
enable of its window gate tied to the advance by the proof script, which is
the enable of release 2.0 and of the mutant, and its bank data is that of
copy a only for the four banks of the slot read and only in the cycle after
the read. In every other cycle and half, copy b sees free data. Both copies
take the same advances, slot states and slot flags. A slot stays full from
its fill until its release, and its flag register is loaded with free flags
at the fill and rotates by eight chirps on each read, as in the tile write.

The proof shows that both copies issue the same reads and releases, hold the
same valid bits, and agree on the window outputs that the repair reads. The
repair reads them only beside a valid beat, as listed below.

=========================================  ==============================================================
Output                                     Read by the repair when
=========================================  ==============================================================
``newest_last``, ``newest_position``,      ``newest_valid`` is high (the delay stage of the run analysis)
``newest_clean``
``beat_current``                           the beat is valid in the last analysis stage
                                           (``analysis_valid[3]``)
``ahead_value``                            the current beat is valid and its right anchor ahead lies
                                           inside the bin (``ahead_real``)
=========================================  ==============================================================

The repair's analysis valid bits shift on the same advance as the window's,
so the proof follows the current stage's valid bit, position and flag window
beside the window. The right anchor is found from the current beat's flag
window as the repair finds it. The repair itself is not in the proof, and
these read conditions are taken from its RTL.

The auxiliary properties state that a slot is read only while full, that every
advance inside a slot brings a read and every read is taken by the next
advance, and that the beats after a valid beat in its bin are valid and see
its flag window moved by one beat. The proof passes by k-induction of depth 8
in 4 min 38 s on one thread (smtbmc with z3, several clocks, so that the
gate cells' latches are modelled).

Both answered mutants are covered. With the window enable of the mutant the
two copies are the same circuit. The bank array mutant changes the data of a
bank only outside the cycle after a read of its slot, which copy b's free data
covers. The proof was seen to fail on a real fault, listed below.

======================================  ===========================================  =====================================
Copy                                    ``make proof-window``                        Locked bench
======================================  ===========================================  =====================================
RTL                                     PASS, 4 min 38 s                             PASS
``tests/faults/window_first.patch``,    FAIL, ``newest_*`` differ at step 7 of the   FAIL, ``detect`` mismatches on beat 0
window moves only with an older beat    base case (from reset)                       of the first tile
Window enable of the mutant             PASS (depth 4, 1 min 31 s)                   PASS (the survivor)
======================================  ===========================================  =====================================

5. Runs
=======

The figures come from ``signoff run signoff/NAME.toml --only
design,bench,mutants,coverage -j 4``, with ``--seed 2`` for draw 2. The
counts give the mutants caught over all modules and in control logic, each of
30 and 20 drawn after replacements. Lines and branches are those reached by
all runs together, which include the extra bench runs for the top. The
locked bench passed in every run (16 of 16 items for the top, 15 of 15 for
the partition).

===============  =======  =======  ========  ========  =======  ========  ====================  =============================
Configuration    Draw     Commit   All       Control   Lines    Branches  Output                Survivors
===============  =======  =======  ========  ========  =======  ========  ====================  =============================
ifm_top          1        7c23fd1  30 of 30  20 of 20  99.3%    98.9%     ``top_draw1``         none
ifm_top          2        7c23fd1  28 of 30  17 of 20  99.3%    98.9%     ``top_draw2``         the five of the top above
ifm_lane         1        7c23fd1  28 of 30  19 of 20  99.8%    99.1%     ``lane_draw1``        ``ifm_bank_array.v:36``,
                                                                                                ``ifm_repair.v:418``,
                                                                                                ``ifm_chain.v:85``
ifm_lane         2        7c23fd1  29 of 30  19 of 20  99.8%    99.1%     ``lane_draw2``        ``ifm_bank.v:26``,
                                                                                                ``ifm_tile_read.v:157``
ifm_top          2        04afac0  28 of 30  18 of 20  99.3%    98.9%     ``top_draw2_after``   the five above less
                                                                                                ``ifm_floor.v:202``
ifm_top          1        04afac0  30 of 30  20 of 20  99.3%    98.9%     ``top_draw1_after``   none
ifm_lane         1        04afac0  28 of 30  19 of 20  99.8%    99.1%     ``lane_draw1_after``  as in ``lane_draw1``
ifm_lane         2        04afac0  29 of 30  19 of 20  99.8%    99.1%     ``lane_draw2_after``  as in ``lane_draw2``
===============  =======  =======  ========  ========  =======  ========  ====================  =============================

Commit 04afac0 adds the case and its extra bench run, so only the top's
figures can move. In draw 1 of the top the check set aside
``ifm_bank_array.v:36`` (``read_slot`` stuck at 1 in the read enable of a
slot-1 bank of ``u_lane0``) and proved ``ifm_floor.v:78`` (``frame_first``
stuck at 1 as the load condition of ``frame_threshold`` in ``u_lane2``) to
change no output. In draw 2 of the partition it set aside
``ifm_bank_array.v:36`` (``read_slot == SLOT`` stuck at 1) and
``ifm_floor.v:202`` (``event_marker`` stuck at 1, which loads the same
threshold copy at the marker and at every floor of a frame). In draw 1 of
the partition the check proved three floor mutants equivalent, the enables
of two compare-stage gates stuck at 1 (``ifm_floor.v:329`` and ``:251``) and
the frame-start term of ``event_frame_end`` stuck at 1 (``:148``).

At a release only the design's own bench counts, without the extra bench
runs. The floor mutant then counts as a survivor again, and draw 2 of the
top stands at 17 of 20 in control logic against the bar of 14.

Lines and branches not reached are the two frame cut branches of the flag
combiner (``rtl/ifm_flag_combiner.v:120`` and ``:136``), the abandoned access
of the register port (``rtl/ifm_reg_port.v:148``) and the saturation of the
repair (``rtl/ifm_repair.v:420`` and ``:421``), as in run 229.

6. Open items
=============

Three proofs of ``make proofs`` no longer run on the release 2.1 RTL, so the
survivors they answer (``ifm_regs.v:242``, ``ifm_reg_port.v:145`` and
``ifm_bank.v:26``) stand without a running proof. ``proof-command`` and
``proof-crossing`` stop in elaboration, because ``ifm_regs`` and
``ifm_reg_port`` now hold an ``ifm_clock_gate`` that their scripts do not
read. ``proof-rewrite`` reads the gate but runs on one clock, and the bank
wrappers' gated SRAM clocks need several. With two threads the other proofs
pass (chain, collector, floor, room and window). ``proof-saturation`` passed
12 of its 18 tasks on one thread before its 900 s time-out, and it was not
run again. Section 7 gives the three proofs after their change.

Two answers of this run leave a gap:

- The window proof stops at the tile read's outputs. That the repair reads
  them only under the conditions of section 4 is taken from the repair's RTL
  and not proved, because a proof of both copies through the repair (more
  than 3,400 flops in each, with the interpolation products) was not
  attempted.
- ``ifm_chain.v:85`` changes a port of the partition (``chain_out_valid`` in
  the first cycle after a partition reset). The top drops that message, and
  the chain proof fails on the mutant, but no test of the partition's own
  ports exists, because its bench is the top's.

7. Proofs on the gated RTL
==========================

The three proofs of section 6 were then brought to the gates (commits
4bb5a51, 8557e69 and 643cb96) with the RTL unchanged, and all of
``make proofs THREADS=4`` passed at commit 643cb96 in 11 min 17 s.
``proof-command`` models the register block's access gate open and proves
that every register behind it holds in each cycle after the gate was not
enabled. ``proof-crossing`` and ``proof-rewrite`` take the gate cell with
its latch on several clocks, and ``proof-rewrite`` then also proves the bank
wrappers' SRAM clock assertion. Each was seen to fail on its fault copy, as
the table below gives with the time of each target in that run.

====================  ==========  =================================================================
Target                Time        Fault copy and result
====================  ==========  =================================================================
``proof-saturation``  7 min 28 s  none in this run (18 of 18 tasks)
``proof-chain``       1 s         none in this run
``proof-collector``   1 s         none in this run
``proof-floor``       1 s         none in this run
``proof-room``        33 s        none in this run
``proof-command``     3 s         ``command_early_done.patch`` FAIL at step 9. An access gate enable
                                  without the memory request FAIL at step 8 (the hold property)
``proof-crossing``    36 s        ``abandoned_ack.patch`` FAIL at step 35
``proof-rewrite``     5 s         ``read_empty_slot.patch`` FAIL at step 7 of the global steps.
                                  ``bank_clock_open.patch`` FAIL on the SRAM clock assertion
``proof-window``      2 min 29 s  none in this run
====================  ==========  =================================================================

The survivors ``ifm_regs.v:242``, ``ifm_reg_port.v:145`` and ``ifm_bank.v:26``
are therefore answered by running proofs again. The first two are the fault
copies of ``proof-command`` and ``proof-crossing`` (run 221).
