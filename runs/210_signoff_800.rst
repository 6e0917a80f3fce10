..  ==========================================================================
..  210_signoff_800.rst  Sign-off at 800 ps: rails and hold budgets
..  ==========================================================================

===================================
Runs 210 to 218: sign-off at 800 ps
===================================

1. First sign-off
=================

Run 210 ran the sign-off command with ``--record`` on the layouts of run 209
(commit d0a28d9). The partition gave SIGNOFF PASS with 30 checks (setup
+20.9 ps, hold +8.1 ps, 64.7 mW, drop 0.34% and 0.50%). The top failed one
check.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1026 s
           fail drop/VDD: 23.593 % (at most 1.8), 165 mV at rebuffer8955 (316.71, 83.43)
           fail drop/VSS: 11.34 % (at most 1.8), 79.4 mV at rebuffer8955 (316.71, 83.7)

The cell sits in the row just below ``u_lane3``'s south edge. The grid script
of run 206 had cut the core M5 straps back to 1.5 um below each pin edge,
which also cut off the rails' own stacks at y = 83.7 um, so the rows under
the partitions hung on their M2 rails alone. The straps are now cut back only
to 0.1 um above the highest rail stack below the edge (run 211). A sign-off
of the drop alone on run 211's top gave 1.42% on VDD and 1.80% on VSS, at a
clock buffer in the spine.

2. Hold budgets
===============

Each rebuild of the top moved the hold side of the budgets by a few
picoseconds, because the top flow holds the partitions' pins to their timing
views and not to the budget. The misses and the changes that answered them
are listed below.

=====  ===================================================  ================================================
Run    Budget miss (func SS)                                Change
=====  ===================================================  ================================================
211    ``rst_n`` group in_min -5.1 ps at ``u_lane0``        ``rst_n`` may change 40 ps before the clock
212    partition hold -3.0 ps on ``scan_in[2]``             taken back: only ``rst_n`` keeps the 40 ps
213    out_min of ``tin_ready``, tile and chain outputs,    every output holds 40 ps past the clock
       up to -9.3 ps
214    scan_in in_min -1.0 ps; partition hold -2.3 ps on    scan outputs hold only the uncertainty; the top
       ``scan_out[2]``                                      flow times the scan inputs 30 ps early
215    partition hold -1.7 ps on ``scan_in[3]`` at -30 ps   taken back
216    partition hold -0.7 ps on ``rst_n`` at -40 ps        ``rst_n`` may change 35 ps before the clock
=====  ===================================================  ================================================

The partition's hold repair reaches about 49 ps on a pin-to-flop path, so the
budget's minimum delays stay within what it can close. The final budgets are
those of the Dibang-IFM Interface, section 2.

3. Final run
============

The final layouts are those of run 217 (commit 913dc0c): the flow's own
figures are setup +19.7 ps and hold +6.7 ps in the partition and setup
+43.6 ps and hold +9.0 ps at FF at the top, with no router violation. The own
checks on them all pass (flat setup +19.7 ps and hold +32.4 ps at SS, +9.0 ps
at FF, least budget margin +15.8 ps, tap spread 3.1 ps). Run 218 ran the
sign-off command with ``--record``, the partition first and then the top.

======================  ==================  ==================
Figure                  ifm_lane            ifm_top
======================  ==================  ==================
Verdict                 SIGNOFF PASS, 30    SIGNOFF PASS, 31
Setup at SS             +23.1 ps            +47.0 ps
Hold at FF              +7.1 ps             +7.6 ps
Static drop VDD / VSS   0.34% / 0.46%       1.67% / 1.75%
Power, TT, workload      64.7 mW             291.1 mW (block)
Coverage, lines         99.8%               99.3%
Mutants                 29/30, 20/20        30/30, 20/20
Faults                  5 of 5              13 of 13
Time, threads           30.1 min, 8         22.8 min, 12
======================  ==================  ==================

The top's drop on VSS, 1.75% of its 1.8% share, is the thinnest margin of the
sign-off. Its worst cell is a clock buffer in the spine at the lower pair's
south edge. The excerpts are ``runs/218_lane_signoff_excerpt.txt`` and
``runs/218_top_signoff_excerpt.txt``.
