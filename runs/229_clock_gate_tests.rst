..  ==========================================================================
..  229_clock_gate_tests.rst  Tests of the clock gates of release 2.1
..  ==========================================================================

=================================================
Run 229: tests of the clock gates of release 2.1
=================================================

1. Design
=========

Release 2.1 places an ``ifm_clock_gate`` in front of every SRAM, enabled by
the macro's chip enable, and in front of most flops of both levels (117 gate
instances in the block: 23 in each partition copy and 25 at the top). Every
register but the reset synchronizers resets synchronously, so a register
behind a closed gate misses a reset. Registers with a reset are therefore
gated only where the enable holds the synchronized reset (the flag
combiner's message gate and the register block's access gate, both
``enable | ~rst_n``). Every other gated register has no reset and is read
only beside a valid bit that has one.

A gate enable forced to 1 changes no port, so the port-level bench alone
cannot tell a correct enable from one that is always high. The SRAM wrappers
now carry an assertion for that case, and a new directed case puts every
reset into a time in which the gates are closed.

2. Resets while the gates are closed
====================================

The case ``reset_idle`` is written by ``tests/gen_cases.py`` like every other
case, with the model keeping step. The geometry is one segment of one record,
so a frame takes 32,768 range-FFT samples. Before each reset every register
of the register block is loaded away from its reset value (THRESHOLD, a flag
read, FLAG_ADDR and both write data words), and FLAG_COUNT and STATUS hold a
frame with flags.

Each reset is followed by the same accesses. A register dump (GEOMETRY,
THRESHOLD, STATUS, FLAG_ADDR, both write and both read data words,
FLAG_COUNT) is started while the reset is asserted, so that its first access
reaches the core in the first cycle after the reset ends. The bench drives
200 range-FFT samples and two tiles without a frame start from the first
cycle after a core reset, and rep_ready is high in that cycle. Two frames are
then detected and repaired again, the first without flags because the
references were cleared, and every rep beat, tile_ready window and register
read is compared with the model.

The resets are listed below. The cycle is that of the bench's ``cycle``
counter when the reset pin fell, in the Verilator run of the sign-off bench
described in section 4. Open gates are those with an enable of 1 at a rising
edge from the pin's fall until the synchronized core reset acts (three edges
later), watched by a monitor bound to every ``ifm_clock_gate`` in that run.

=====  ==========  ======  ============  ======================================  ====================================
Reset  Pins        Cycle   Length        Traffic at the fall                     Gates open at the fall
=====  ==========  ======  ============  ======================================  ====================================
1      rst_n       71,875  30 edges      idle 300 cycles after frames 0 and 1    ``u_tile_dealer.u_capture_gate``
2      reg_rst_n   144,224 4 reg edges   idle 300 cycles after frames 2 and 3    ``u_tile_dealer.u_capture_gate``
3      both        182,867 80 / 4 edges  rep_ready low for 3,500 cycles          none
4      rst_n       258,169 4 edges       rep_ready low for 3,500 cycles          none
5      both        330,495 80 / 4 edges  idle 300 cycles after frames 6 and 7    ``u_tile_dealer.u_capture_gate``
=====  ==========  ======  ============  ======================================  ====================================

The capture gate's enable is ``tile_ready``, which is high whenever the
dealer has room, so it closes only when the block is full. Its registers
have no reset, and it closes two edges after each core reset pin falls, when
``tile_ready`` drops. Resets 3 and 4 fall between frames, after rep_ready has
held the collector long enough for the lanes, the dealer and tile_ready to
stop, so every gate of the block and every SRAM clock is closed then. While
a core reset holds, the combiner's and the register block's gates open on
their reset terms, as designed.

The case runs in 3.4 s in the sign-off's bench (one ``[[extra_bench]]``
entry with ``+test=reset_idle``) and in 12 s in ``make bench-extra``. It
passes on the RTL of this run. With the reset term taken out of the register
block's gate enable it fails with 10 mismatches (the dump after reset 3 reads
the loaded THRESHOLD and flag registers), and without the reset term of the
flag combiner's enable it fails with 10 mismatches from the dump after reset
1. The locked cases ``reset_core`` and ``reset_both`` fail on both copies too.

3. SRAM clock assertions
========================

``ifm_bank`` and ``ifm_flag_ram`` assert, at every rising edge of the
macro's clock pin, that ``scan_en`` or the chip enable was high before the
edge. An enable that is still unknown before the first reset is not judged,
because the four-state simulations start from unknown registers. The
assertion holds no system task and no tool switch, the sign-off's design
check passes, and synthesis writes the same netlist of each wrapper with and
without it.

Two faults tie one wrapper's gate enable to 1. Both are in the sign-off's
fault list. The checks are listed below.

=======================================  =============================  ===================================
Simulation                               Clean RTL                      Gate enable tied to 1
=======================================  =============================  ===================================
Sign-off bench (Verilator), 12 runs      PASS, 16 of 16                 ``bank_clock_open`` and
and ``reset_idle``                                                      ``flag_clock_open`` fail at the
                                                                        first edge after reset
``make bench-extra`` (own simulator)     PASS, 4 cases in 28 s          FAIL, all 4 cases (tile banks)
``make x-after-reset``                   PASS, 5,996 cycles
=======================================  =============================  ===================================

The own simulator reports a failed assertion and goes on, so its log still
ends with BENCH PASS. ``make bench-extra`` and ``make throughput-worst`` now
also fail a case whose simulation ended with an error. On the tile bank fault
each case logs a failed assertion on every idle clock edge of 32 banks,
3.5 GB for the four cases, so this fault is run through the sign-off bench
only, which stops at the first failure.

The sign-off's mutant check takes the RTL without its assertions, so these
assertions catch no mutant there. Mutants that change only an SRAM's pins
while it is idle are set aside by the sign-off itself.

4. Mutants and coverage
=======================

The mutant check ran with ``--only design,bench,mutants,coverage -j 3`` on
the RTL of this run for the top, with the default draw and with ``--seed 2``,
and for the partition. The results are listed below.

=======================  ==================  ===============  ========  ========  =========================
Run                      All (bar 26 of 30)  Control (14/20)  Lines     Branches  Output folder
=======================  ==================  ===============  ========  ========  =========================
Top, default draw        30 of 30            20 of 20         99.3%     98.9%     ``top_draw1_base``
Top, ``--seed 2``        not finished       not finished     99.3%     98.9%     ``top_draw2``
Partition                not run             not run                              
=======================  ==================  ===============  ========  ========  =========================

The output folders lie under ``/var/cache/dibang-ifm/s21/gating_tb_runs``.
The default draw ran before the assertions and ``reset_idle`` were added, on
the same RTL otherwise, because the sign-off drops assertions from the
mutated design. In it 11 mutants were set aside by the sign-off's rule
(idle SRAM pins, unused reads, word order or scan mode) and redrawn, one more
was set aside (``rtl/ifm_bank_array.v:36``, ``read_slot`` stuck at 1 in
``u_lane0``'s bank read enable, an extra read of an idle bank), and one was
proved by the sign-off to change no output (``rtl/ifm_floor.v:78``,
``frame_first`` stuck at 1 as the load condition of ``frame_threshold`` in
``u_lane2``). No mutant survived. The
second draw runs with every change of this run, and its mutants had not
finished when this record was written. The partition was not run.

Lines and branches not reached are the two frame cut branches of the flag
combiner (``rtl/ifm_flag_combiner.v:120`` and ``:136``), the abandoned access
of the register port (``rtl/ifm_reg_port.v:148``) and the saturation of the
repair (``rtl/ifm_repair.v:420`` and ``:421``), as in the default draw.
