..  ==========================================================================
..  123_release_1_2.rst  Release run of release 1.2
..  ==========================================================================

=============================================
Run 123: release 1.2 from a fresh clone
=============================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone of
commit 0166f1f with an empty build folder and an empty HOME. It rebuilt the
partition and the frozen top from RTL to GDS, the ECO from the patch to the
ECO'd top's GDS and the hand-off views, then ran the sign-off command on the
three configurations with the release bars, the record of release 1.1, the
proofs, the partition's scan shift and the own checks on the ECO'd top. The
excerpt is ``runs/123_release_excerpt.txt``.

All three configurations gave SIGNOFF PASS with the release bars, and every
own check passed. The run took 65 minutes of wall time on 8 threads.

.. code-block:: text

   SIGNOFF PASS ifm_lane: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS ifm_top: 31 passed; not applicable: lock, frozen, antenna
   SIGNOFF PASS ifm_top_eco: 32 passed; not applicable: lock, antenna
   PASS  frozen_record  4 files equal release 1.1
   signoff: every level and every own check passed

The frozen build's DEF and GDS of both levels equal the record of release
1.1, and the ECO'd top's DEF and GDS equal those of run 122 byte for byte.
The lock check is not applicable in a clone outside the project's folder.

2. First attempt
================

A first release run, from a fresh clone of commit 3775752, was stopped after
its sign-off runs. The partition passed (30 checks), but the frozen top's
rebuilt check found no ``build/handoff/release_1.1.sha256``, because ``make
signoff`` wrote that file only in its later frozen-record step. ``make
signoff`` now writes it with the hand-off views, before the sign-off runs
(commit 0166f1f). The later commits also took the ECO patch onto the final
bench (run 121), which changes no RTL.

3. Figures
==========

The own checks on the ECO'd top gave the figures below, beside those of
release 1.1's release run (run 120).

=================================  ===============  ===============
Figure                             Run 120 (1.1)    Run 123 (1.2)
=================================  ===============  ===============
Flat setup, func SS / FF           +15.8 / +270.9   +15.8 / +270.2
Flat setup, shift SS / FF          +477.1 / +663.3  +480.4 / +662.2
Flat hold, SS / FF                 +27.5 / +9.1     +27.5 / +9.1
Least port budget margin           +8.1 ps          +8.1 ps
Tap spread SS / FF                 10.0 / 6.2 ps    10.0 / 6.2 ps
Insertion SS / FF                  452.2 / 289.6    452.6 / 289.8
Skew SS / FF                       57.8 / 56.7 ps   57.5 / 56.6 ps
Hold buffers, partition / top      2.71% / 2.77%    2.71% / 2.74%
SLVT                               0                0
Longest scan chain                 1,661            1,716
Worst-pattern tile cycles          1,040            1,040
Proofs                                              22 tasks, all
=================================  ===============  ===============

Nothing was left unchecked by the run. The lock check ran in the project's
own checkout (``signoff lock``) and passed.
