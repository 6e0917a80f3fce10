..  ==========================================================================
..  239_release_2_2.rst  Release run of release 2.2
..  ==========================================================================

===========================
Run 239: release run of 2.2
===========================

1. Release run
==============

``make signoff SIGNOFF_FLAGS=--release THREADS=12`` ran in a fresh clone of
commit 7454556 with an empty build folder and an empty HOME (``env -i``
with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, TERM and TMPDIR), from 23:51. It
built both levels of the base from RTL, the trial and the ECO on the base's
top and the hand-off views, ran the partition's configuration, then the two
tops side by side with six threads each, and then the own checks
(``runs/239_release_excerpt.txt``)::

   SIGNOFF PASS ifm_lane: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS ifm_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS ifm_top_eco: 31 passed; not applicable: lock, antenna, faults
   PASS  power_up  12 runs
   PASS  proof_crossing_eco  1 tasks
   PASS  eco_checks  10 checks on the ECO'd top
   signoff: every level and every own check passed

The run ended at 01:15. Every figure of the three configurations equals
that of run 238, whose records it met (the record check passed at every
level), so the tables of the README, the specification (section 19.6), the
release notes and the integration notes give them once, as run 239's.

=============  ==============  ===================================================
Configuration  Verdict         Figures
=============  ==============  ===================================================
ifm_lane       SIGNOFF PASS    setup +16.4 ps, hold +1.9 ps, 37.19 mW, drop 0.27% / 0.25%
ifm_top        SIGNOFF PASS    setup +37.2 ps, hold +5.2 ps, 166.30 mW, drop 0.75% / 0.72%
ifm_top_eco    SIGNOFF PASS    setup +26.3 ps, hold +5.2 ps, 166.30 mW, drop 0.75% / 0.72%,
                               69 nets rerouted, no cell changed
=============  ==============  ===================================================

Block power above is the top's own figure plus four partition copies at
the partition run's figure. The own checks ran the nine proofs of the base
(27 tasks) and the crossing proof on the patched RTL, the power-up bench in
all twelve cases, and the base's and the ECO'd top's other checks as in run
238. The clone had no locked limits beside it, so ``lock`` had nothing to
compare. The locked limits are compared in the main checkout (``signoff
lock``: LOCK PASS, 236 files).

2. Build
========

The release build's final databases, DEF and GDS of both levels and of the
ECO'd top are those of run 238 and of the incremental build in the main
checkout::

   ifm_lane/6_final.odb       0a0e22a85217828d  equal
   ifm_lane/6_final.def       cc1674216572dfd3  equal
   ifm_lane/6_final.gds       dab4838de685df8c  equal
   ifm_top/6_final.odb        c0b29955aed51182  equal
   ifm_top/6_final.def        7c33cc4eaff0fa92  equal
   ifm_top/6_final.gds        dff22aab1a274a63  equal
   eco/ifm_top/6_final.odb    8325fc5cb04f55ab  equal
   eco/ifm_top/6_final.def    e970c05440567a55  equal
   eco/ifm_top/6_final.gds    4a69b59c1ccb203c  equal
