..  ==========================================================================
..  121_bench_mutant_survivors.rst  Bench answers to the mutant survivors of 1.1
..  ==========================================================================

=============================================
Run 121: bench and proofs for mutant survivors
=============================================

1. Survivors of release 1.1
===========================

The partition's sign-off of release 1.1 (run 011) left four mutants of its
default draw that the bench did not catch. The design was not changed. Each
got a test in the main bench or a proof, as listed below.

=================================================  ==================================================
Survivor                                           Answer
=================================================  ==================================================
``rtl/ifm_floor.v:226``, bit 1 of a constant       test=detect: a reference frame with a fixed level
inverted in the ``reference_sum`` address          in each of 16 segments over two records, then a
                                                   frame at those levels with threshold 0 that must
                                                   raise no flag and one a step above that must raise
                                                   every flag, read back from the flag memory
``rtl/ifm_floor.v:162``, ``event_segment ==        the same frames, whose segments have different
segment[3:0]`` inverted                            floors and are checked one by one
``rtl/ifm_tile_write.v:91``, ``full[fill_slot]``   test=detect: nine tiles back to back with
inverted in ``fill_free``                          ``rep_ready`` held low, where ``tile_ready`` must
                                                   stay high until two tiles fill both slots of every
                                                   partition and the dealer holds two beats, and low
                                                   for 200 cycles after
``rtl/ifm_repair.v:385``, the low saturation       proof (``make proof-saturation``) that neither
guard stuck                                        saturation guard of the product stage acts for any
                                                   input, so the guard stays in the frozen RTL as
                                                   redundant logic
=================================================  ==================================================

The proof (``tests/formal/repair_guard.sby``) reads ``rtl/ifm_repair.v``
unchanged and runs on smtbmc with z3, since its sums are wider than 64 bits.
It shows that interpolation keeps base plus difference a 16-bit sample, from
zeros and from any start after a reset, and that no product lane then
saturates for any weight. All 18 tasks pass. It was seen to fail on two
damaged copies of the repair unit, one that interpolates from the right
anchor and one that rounds by 1.5.

2. Mutant draws
===============

Both configurations use this bench. Each was run with the default draw and
with ``--seed 2`` on the frozen RTL (``signoff run ... --only mutants``, at
commit 3ca121e). The figures are caught over drawn, after replacements.

=============  ========  ===========  ===========  ========================================
Configuration  Draw      All          Control      Survivors
=============  ========  ===========  ===========  ========================================
ifm_lane       default   29 of 30     20 of 20     ``ifm_repair.v:385`` (proved unreachable)
ifm_top        default   30 of 30     20 of 20
ifm_lane       seed 2    28 of 30     19 of 20     ``ifm_bank.v:14``, ``ifm_repair.v:387``,
                                                   ``ifm_chain.v:75``
ifm_top        seed 2    28 of 30     17 of 20     ``ifm_regs.v:221``, ``ifm_repair.v:387``,
                                                   ``ifm_reg_port.v:142``,
                                                   ``ifm_collector.v:151``, ``ifm_floor.v:162``
=============  ========  ===========  ===========  ========================================

The survivors of the second draw are answered as follows, or stay open.

- ``ifm_repair.v:387`` (a bit of the high saturation constant, and the
  ``above`` guard stuck at 0): the saturation proof above shows that
  ``above`` is never 1, so neither mutant changes an output.
- ``ifm_chain.v:75`` (``out_first`` not cleared by the reset): the proof
  ``make proof-chain`` (``tests/formal/chain_fields.sby``) reads
  ``rtl/ifm_chain.v`` unchanged and shows that two chains of three follower
  stages agree on valid in every cycle and on every valid message, so a
  ``first`` or flag value sent with valid low, as the uncleared
  ``out_first`` is, changes nothing downstream. It failed on a copy whose
  entry takes a message on ``first`` alone.
- ``ifm_bank.v:14`` (a bank's write enable stuck at 1), ``ifm_regs.v:221``
  (the flag command's completion without its pending read),
  ``ifm_reg_port.v:142`` (the core acknowledge without the abandoned
  access), ``ifm_collector.v:151`` (bit 8 of the collector's received count
  stuck at 0) and ``ifm_floor.v:162`` (the accumulator's event valid stuck
  at 1): no test or proof answers them yet. They stay listed as misses of
  the bench in ``RELEASE.rst``.

3. Bench
========

The twelve runs take 19.9 s together on the frozen RTL (bench check of the
top configuration), and the coverage is 99.1% of lines and 98.7% of branches
(``signoff run signoff/ifm_top.toml --only bench,coverage``). The ECO bench,
which adds the FLAG_COUNT checks, takes 20.5 s on the patched RTL.
