..  ==========================================================================
..  221_mutant_survivors.rst  Proofs for the mutant survivors of the second draw
..  ==========================================================================

===========================================================
Run 221: proofs for the mutant survivors of the second draw
===========================================================

1. Survivors
============

Commit 0a7f7c5 puts a clock gate in front of every SRAM, which rewrote the
bank array and moved the draw in its files. The sign-off's mutant check was
run on that commit with the second draw (``--seed 2``) of both configurations
and with the default draw of the top. The design was not changed, and no
bench or case changed. The survivors and their answers are listed below.

=================================================  ==============  =======================================
Survivor                                           Draw            Answer
=================================================  ==============  =======================================
``ifm_regs.v:224``, ``pending_read`` stuck at 0    top, seed 2     ``make proof-command`` (new)
in ``command_over``
``ifm_reg_port.v:144``,                            top, seed 2     ``make proof-crossing`` (new)
``request_sync & ~abandoned`` stuck at 1
``ifm_bank.v:26``, ``we`` of ``u_bank7`` stuck     lane, seed 2    ``make proof-rewrite`` (new)
at 1 at the SRAM
``ifm_repair.v:416``, ``above`` stuck at 0         top, seed 2     ``make proof-saturation`` (run 121,
                                                                   line 387 there)
``ifm_collector.v:151``, ``received[8]`` stuck     top, seed 2     ``make proof-collector`` (run 121)
at 0
``ifm_floor.v:162``, ``event_valid`` stuck at 1    top, seed 2     ``make proof-floor`` (run 121)
``ifm_bank_array.v:36``, ``read_slot == SLOT``     lane, seed 2;   open
stuck at 1 (partition), ``read_slot`` stuck at 1   top, default
in that term (top)
=================================================  ==============  =======================================

The first three are the survivors that release 1.2 left with no test or
proof. What each changes is given below.

- ``ifm_regs.v:224``: a flag command with both bits raises ``acc_done`` once
  its write is over, three ``clk`` cycles early and before its read. The
  read still ends before any later access can reach the core, which takes at least eight
  ``clk`` cycles through the handshake, so FLAG_RDATA is never read early.
  Only ``reg_ack`` moves, by one ``reg_clk`` edge at some phases of the two
  clocks, and the interface does not fix its latency.
- ``ifm_reg_port.v:144``: the core acknowledges an access whose request fell
  during a ``reg_clk`` reset. The acknowledge can then answer the repeated
  access with the old data and without carrying it out, if the abandoned
  access is still running when the repeated request reaches the core, or if
  its acknowledge is still high 3 ``reg_clk`` edges after the request fell.
  The front end starts the repeated request at least 4 ``reg_clk`` cycles
  (40 ``clk`` cycles) after the fall, and with the core of this block an
  access ends within about 12 ``clk`` cycles of its start, so no port
  changes at the specified clocks.
- ``ifm_bank.v:26``: each read of that bank also writes the data on the write
  port at the read address. The read returns the old word, as the macro does,
  and the word is written again before its next read, so no port changes.

2. Proofs
=========

Each proof reads the RTL unchanged and runs in ``make proofs``. Each was seen
to fail on the damaged copy given by its patch in ``tests/faults/``, and none
of these patches is in the sign-off's fault list. The proofs are listed below
with their run times in ``make proofs THREADS=2``.

==================  =======================  ======  =======  =========================================
Target              Units                    Engine  Time     Seen to fail on
==================  =======================  ======  =======  =========================================
``proof-command``   ``ifm_regs``             smtbmc  < 1 s    ``command_early_done.patch``, the mutant
                                             z3               above (step 9)
``proof-crossing``  ``ifm_reg_port``,        abc     23 s     ``abandoned_ack.patch``, the mutant above
                    ``ifm_sync``             pdr              (step 36)
``proof-rewrite``   ``ifm_tile_write``,      smtbmc  < 1 s    ``read_empty_slot.patch``, the tile read
                    ``ifm_bank_array``,      z3               without waiting for a full slot (step 4)
                    ``ifm_tile_read``
==================  =======================  ======  =======  =========================================

``proof-command`` drives ``ifm_regs`` from a front end that starts the next
access in the cycle after a done, and from a flag memory port that grants in
any free cycle and returns any word. It proves that with both command bits
the write is done before the read and both before ``acc_done``, that each
access has one done and no memory access lies outside a command, and that
FLAG_RDATA then reads the word of that read. This is the interface's rule
that the memory access is done before ``reg_ack`` rises, held at the core.

``proof-crossing`` runs both clocks free against a global step and lets the
core finish an access after any number of cycles. The master numbers its
requests, and a core read returns the number of the access that it carried
out. It proves that every rise of ``reg_ack`` answers the request then
raised, after an access of that request, with its own read data, through
resets of either domain. This is the interface's rule that the repeated
access after a ``reg_clk`` reset does not return old data, for every core
latency. The proof needs at least three ``clk`` edges in each ``reg_clk``
period. With two it fails on the clean RTL: an acknowledge that rises just
before the front end leaves its reset is still on its way through the
acknowledge synchronizer when the next request starts, and it answers that
request. The specified clocks give ten edges, 8.5 at 941 ps.

``proof-rewrite`` follows one bank word, chosen freely, at the SRAM pins of
the bank array, with any tile timing, any stalls of the repair stage and core
resets. Tiles are 256 beats with the last on the 256th, and no beat enters a
full slot, which ``proof-room`` shows. It proves that the word is written
between any two of its reads, and before its first read after power-up. A
write enable stuck at 1 therefore changes no word before it is read. The
proof takes under a second of k-induction because it states how the word's state follows
the slot state. The same property on abc pdr alone had not converged after
about 3 minutes and was stopped.

3. Mutant draws
===============

The figures are caught over drawn, after replacements, from ``signoff run
signoff/NAME.toml --only design,bench,mutants -j 4`` at the commits given.
The bench passed 16 of 16 items (top) and 15 of 15 (partition) in each run.

=============  =========  =======  ==========  ==========  ==================  ===========================
Configuration  Draw       Commit   All         Control     Output              Survivors
=============  =========  =======  ==========  ==========  ==================  ===========================
ifm_top        seed 2     0a7f7c5  28 of 30    17 of 20    seed2_before        the six of the top above
ifm_top        default    0a7f7c5  29 of 30    20 of 20    default_before      ``ifm_bank_array.v:36``
ifm_lane       seed 2     0a7f7c5  29 of 30    19 of 20    lane_seed2_before   ``ifm_bank.v:26``,
                                                                               ``ifm_bank_array.v:36``
ifm_top        seed 2     222f7f6  28 of 30    18 of 20    seed2_after         the six above less
                                                                               ``ifm_floor.v:162``
ifm_top        default    222f7f6  29 of 30    20 of 20    default_after       ``ifm_bank_array.v:36``
ifm_lane       seed 2     222f7f6  29 of 30    19 of 20    lane_seed2_after    ``ifm_bank.v:26``,
                                                                               ``ifm_bank_array.v:36``
=============  =========  =======  ==========  ==========  ==================  ===========================

The runs at commit 222f7f6 differ from those at 0a7f7c5 only by the proofs,
and no bench run was added, so the counts do not move. In the second run of
the top's second draw the check proved ``ifm_floor.v:162`` equivalent itself,
as in an earlier draw of run 121, since its own proof is limited in time. Of
the top's six survivors of the second draw, the proofs above and those of run
121 answer all six, and of the partition's two they answer ``ifm_bank.v:26``.
One mutant of the top's second draw changes only the RAM pins of an idle bank
and was set aside by the check's own rule. Release 2.0 had no survivor in the
top's default draw (run 218).

``ifm_bank_array.v:36`` is new with the rewritten bank array and stays open.
Seen from the pins, a bank of slot 1 is also read whenever slot 0 is read.
When slot 1 is being written in that cycle the write wins the bank as
before, so no word changes, and the tile read's multiplexer selects only the
banks of the slot that it read. Behind the clock gate a bank's output now holds its
value between accesses, so in a cycle without a read the multiplexer passes
a stale word, which the mutant can change. Such a word travels with its
valid bit low. Whether it reaches a port was not checked, and no proof or
port test was written for it.
