..  ==========================================================================
..  rtl_freeze.rst  RTL freeze of both levels
..  ==========================================================================

==========
RTL freeze
==========

The RTL of both levels is frozen at commit 1fecca5. From here on an RTL
change needs a reason from a report, a review or a failing test, and goes
through the ECO procedure of the specification.

The changes after the first full RTL are listed below with their reasons.

========  ==============================================  ===================================
Commit    Change                                          Reason
========  ==============================================  ===================================
cf7cb6b   MEDIAN_TAPS from 15 to 11                       first syntheses (run 001): 11 is the
                                                          allowed window nearest 25,000 cells
7f25913   tout_last and rep_last qualified by valid;      four-state check after reset found
          chain first bit and floor decision reset        them unknown for up to 2,000 cycles
1fecca5   rep_last qualified by rep_valid as driven       review of the interface document
========  ==============================================  ===================================

At the freeze the bench's twelve runs reach 98.9% of lines and 98.5% of
branches, and the mutant check catches 30 of 30 drawn mutants and 20 of 20 in
control logic (make ci). Coverage and mutants run in CI on every landing.

One known weakness was left in place: ``tout_last`` can be 1 in the first
cycle of a partition reset while ``tout_valid`` is already 0. The top reads
it only with ``tout_valid``, and the interface document states it.

Changes after the freeze
========================

The RTL changes made after the freeze are listed below with their reasons.

==============================================  ===================================
Change                                          Reason
==============================================  ===================================
``scan_in`` and ``scan_out`` widened from 18    review of the first full pass: the
to 20 bits. The top's ``clk`` flops are split   top's single ``clk`` chain of 4,981
over chains 16 to 18, and the ``reg_clk``       flops set the shift cycles of every
chain moves from 17 to 19                       pattern load, against 1,946 for a
                                                partition chain
==============================================  ===================================

With three chains of 1,660 or 1,661 flops at the top, the longest chain of
the block is a partition chain of 1,946 flops, and a pattern load takes 1,946
shift cycles instead of 4,981. The bench passes with the wider ports, and the
scan shift check passes on all 20 chains of the routed top.

Release 1.1
===========

Release 1.1 changes the RTL after the freeze for the area recovery that the
specification (section 15) plans and that its review covers (design review,
rows 25 to 36). The changes are listed below.

==============================================  ===================================
Change                                          Reason
==============================================  ===================================
Repair anchors by prefix chains, a first clean  area recovery: the partition
sample per beat in the lookahead window, the    synthesized to 36,291 cells
run analysis two beats early in compact form,   against the first estimate of
d·w with rounding and saturation in one stage,  25,000, and the repair unit held
and the output head without a skid register     22,900 of them when synthesized
(commit 3f6458e)                                alone
Repair difference held at zero outside          second review of the plan: an
interpolation (commit 9400864)                  anchor register never loaded since
                                                power-up made a clean chirp's
                                                output unknown in four-state
                                                simulation
==============================================  ===================================

The top ports keep their samples, order, registers and reset behaviour, and
``MEDIAN_TAPS`` stays at 11. The locked bench passes all twelve runs with a
workload figure of 1,152 cycles a tile (1,151 in release 1.0), the directed
cases and the worst-case throughput cases pass in the four-state simulator,
and the partition synthesizes to 31,976 cells (36,291 in release 1.0).
