..  ==========================================================================
..  228_release_2_1.rst  Release run of release 2.1
..  ==========================================================================

=============================
Run 228: release 2.1
=============================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of commit
be1dc43 with an empty build folder and HOME rebuilt both levels to GDS,
built the hand-off views, ran the sign-off command on the partition and then
the top with the release bars, and ran the nine proofs and every own check.
It ended with "every level and every own check passed" after 90.1 minutes on
8 threads. Its partition views equalled the committed ones (rebuilt check),
and its sign-off figures equal those of run 227, built incrementally in the
main checkout, which the reproducible stage hashes of run 220 provide for.

==========================  ==================  ==================
Figure                      ifm_lane            ifm_top
==========================  ==================  ==================
Verdict                     SIGNOFF PASS, 30    SIGNOFF PASS, 31
Record against run 227      16 of 16 within 2%  17 of 17 within 2%
Setup at SS                 +8.0 ps             +15.5 ps
Hold at FF                  +2.7 ps             +6.8 ps
Static drop VDD / VSS       0.24% / 0.24%       0.75% / 0.72%
Power, TT, workload         37.22 mW            166.39 mW (block)
Standard cells              7.61 mW             12.56 mW (own)
Mutants                     28/30, 19/20        30/30, 20/20
Cells, cell area            39,839, 5,898.6     20,870, 3,540.3
==========================  ==================  ==================

The own checks on the release build gave flat setup +9.9 ps at SS and flat
hold +28.6 ps at SS and +9.1 ps at FF in both modes, every budget margin of
the four instances met (least +6.4 ps), tap spread 4.5 and 3.2 ps, insertion
480.0 and 304.0 ps, skew 65.3 and 51.7 ps, hold cells 3.61% and 5.26% of
cell area, no SLVT cell, scan shift through all 20 chains, no unknown
control output after reset over 5,996 cycles, the floorplan targets, 1,040
cycles a tile on the worst flag patterns and the five directed cases. The
nine proofs passed their 27 tasks. The excerpt is
``runs/228_release_excerpt.txt``.

The sign-off checks' lock item was not applicable in the clone, which has no
locked copy beside it. ``signoff lock`` passes in the main checkout.
