..  ==========================================================================
..  219_release_2_0.rst  Release run of release 2.0
..  ==========================================================================

=============================
Run 219: release 2.0
=============================

1. First attempt
================

The first release run, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in
a fresh clone of commit 71742ee with an empty build and HOME, stopped at the
partition's rebuilt check.

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 1 s

The committed views came from the build in the main checkout (run 217), and
the fresh build differed from it. Synthesis, floorplan and placement matched
stage for stage (equal stage hashes), and the first difference was the
partition's detailed placement and repair: its first sizing pass resized
4,208 cells in the fresh build against 4,210 in run 217's. Two fresh clones,
one built beside a CI run and one alone, gave the same databases, DEF and GDS
byte for byte, so the fresh build repeats itself. What made the incremental
build differ was not found. The committed views were replaced by those of
the fresh build (commit c68592f), whose tap spread is 4.3 ps at SS and 3.3
ps at FF and whose least budget margin is +9.1 ps. The sign-off figures of
``runs/signoff.csv`` stay those of run 218.

2. Release run
==============

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of commit
c68592f with an empty build and HOME rebuilt both levels to GDS, built the
hand-off views, ran the sign-off command on the partition and then the top
with the release bars, and ran the proofs and every own check. It ended with
"every level and every own check passed" after 76.8 minutes on 8 threads.
Its databases are those of the first attempt byte for byte.

======================  ==================  ==================
Figure                  ifm_lane            ifm_top
======================  ==================  ==================
Verdict                 SIGNOFF PASS, 30    SIGNOFF PASS, 31
Record against run 218  15 of 15 within 2%  16 of 16 within 2%
Setup at SS             +19.0 ps            +49.4 ps
Hold at FF              +3.8 ps             +7.2 ps
Static drop VDD / VSS   0.33% / 0.49%       1.45% / 1.40%
Power, TT, workload      64.7 mW             291.5 mW (block)
Cells, cell area        40,730, 5,952.5     22,074, 3,750.3
======================  ==================  ==================

The own checks on the release build gave flat setup +13.8 ps and hold
+23.7 ps at SS and +9.1 ps at FF (shift +342.3 ps and +23.7 ps), every one of
344 budget margins met (least +9.1 ps), tap spread 4.3 and 3.3 ps, insertion
457.0 and 297.5 ps, skew 57.7 and 53.2 ps, hold buffers 2.84% and 2.54%, no
SLVT cell, scan shift through all 20 chains, no unknown control output after
reset, the floorplan targets, 1,040 cycles a tile on the worst flag patterns
and the three directed cases. The five proofs passed their 23 tasks. CI
(``.ci/run``, empty HOME) passed at c68592f in 13.4 minutes on 4 threads. The
excerpt is ``runs/219_release_excerpt.txt``.

The partition's hold of +3.8 ps is the thinnest sign-off figure of the
release build (+7.1 ps in run 218).
