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
saturates for any weight. All 18 tasks pass in about 45 s on 4 threads. It was seen to fail on two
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
- ``ifm_collector.v:151`` (bit 8 of the collector's received count stuck at
  0): the proof ``make proof-collector`` shows that the count of the current
  tile's beats never reaches 256, with the lanes modelled by their port
  rules. It failed on a copy that grants one beat more.
- ``ifm_floor.v:162`` (the accumulator's event valid stuck at 1): the proof
  ``make proof-floor`` shows that a floor bit of the event stage without its
  valid bit changes nothing once the reset has acted. It failed on a copy
  whose ``active`` bit has no reset. The sign-off had found this mutant
  equivalent in an earlier draw, and its own time-limited proof ran out
  under load in this one.
- ``ifm_bank.v:14`` (a bank's write enable stuck at 1): each read then also
  writes back the word just read. Each slot word is read once and written
  again before its next read, so no output should change, but a proof of
  that on abc pdr had not converged after 31 minutes and is not in the
  repository. It stays open.
- ``ifm_regs.v:221`` (a flag command with both bits done without its pending
  read) and ``ifm_reg_port.v:142`` (the core acknowledge of an abandoned
  access): both only move the core side's acknowledge by a few ``clk``
  cycles. The ``reg_clk`` crossing hides that from the ports, and the
  interface does not fix the latency of ``reg_ack``, so no port test can
  catch them. A proof would need the clock ratio modelled and was not
  written. Both stay open. The new check in test=regs, a flag word written
  and read back with one FLAG_CMD of both bits in each memory, covers the
  path behind the first but does not catch it.

3. Bench
========

The twelve runs take about 18 s together on the frozen RTL and 20.8 s with the
ECO's checks on the patched RTL (bench checks of the top configuration). The
coverage of the final bench is 99.3% of lines and 99.0% of branches for the
top configuration and 99.8% and 99.1% for the partition's, where only the
saturation arms that the proof shows unreachable are left. The mutant draws
above ran on the bench before its last check in test=regs, which only adds
checks. test=detect now runs about 1.27 million cycles (141,000 before),
mainly for the reference frame of two records that sets bit 21 of the
reference sums, and the gate-level and mutant runs pay for it.
