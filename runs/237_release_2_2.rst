..  ==========================================================================
..  237_release_2_2.rst  Release run of release 2.2
..  ==========================================================================

===========================
Run 237: release run of 2.2
===========================

1. A finding of CI before the release
=====================================

CI (``.ci/run``, empty HOME) at commit 938c023, run beside a first release
run, failed its check of the placed partition::

   FAIL supply pin spare_c0b0_tielo/VDD is unconnected
   FAIL supply pin spare_c0b0_INVx1_0/VDD is unconnected
   FAIL 840 supply pins unconnected in all

The grid's global connection runs at the floorplan, before the spares
exist, and the next one only at routing, so the placed databases held the
spares' supply pins unconnected. The final layouts were connected, which is
why the sign-off's grid check passed in runs 233 and 236. The placement
stage of each level now connects the spares as it makes them (commit
5a8f37f). That changed the layouts after placement (the partition's flow
setup +2.6 ps against +9.6 ps, the ECO on the new base 21 gates and
2 flops with its worst new path +8.5 ps), so the first release run
was stopped and the hand-off views were written again from the changed
layouts before the release run started.

2. Release run
==============

``make signoff SIGNOFF_FLAGS=--release THREADS=12`` ran in a fresh clone of
commit 5a8f37f with an empty build folder and an empty HOME (``env -i``
with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, TERM and TMPDIR), from 11:59. It
built both levels of the base from RTL, the trial and the ECO on the base's
top and the hand-off views, and ran the three sign-off configurations side
by side with four threads each (``runs/237_release_excerpt.txt``). The run
was still in its own checks when these records were written::

   SIGNOFF PASS ifm_lane: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF FAIL ifm_top (not signed off): 28 passed; failed: levels, record
   SIGNOFF FAIL ifm_top_eco (not signed off): 29 passed; failed: levels, record
           fail ifm_lane: no run of its own has judged this GDS
           fail power_mw: 17.343, recorded as 166.34 (within 3.33)

Both tops failed on the run order, not on the design. Their runs started
beside the partition's, so ``levels`` found no finished run of the
partition on its GDS, and the power check counted the block without the
four partition copies. ``make signoff`` now runs the partition first and the
two tops side by side after it (commit 2ec4cd2). The release run was not
repeated in this session.

=============  ==============  ===================================================
Configuration  Verdict         Figures
=============  ==============  ===================================================
ifm_lane       SIGNOFF PASS    setup +16.4 ps, hold +1.9 ps, 37.19 mW, drop 0.27% / 0.25%
ifm_top        SIGNOFF FAIL    setup +41.2 ps, hold +8.0 ps, 166.10 mW, drop 0.77% / 0.73%
ifm_top_eco    SIGNOFF FAIL    setup +19.4 ps, hold +7.8 ps, 166.10 mW, drop 0.77% / 0.73%,
                               49 nets rerouted, no cell changed
=============  ==============  ===================================================

Block power above is the top's own figure plus four partition copies at
the partition run's figure. Every other check of the three configurations
passed, among them the base top's faults (15 of 15), the ECO'd top's
frozen check (16 of 16, 49 nets rerouted, no cell changed) and its goals.
The partition's figures lay within 2% of the record of run 233.

3. Fresh against incremental
============================

The release build's final files were compared with those of the
incremental build of the same commit in the main checkout, which reran the
placement of both levels and everything after it::

   ifm_lane/6_final.odb       0a0e22a85217828d  equal
   ifm_lane/6_final.def       cc1674216572dfd3  equal
   ifm_lane/6_final.gds       dab4838de685df8c  equal
   ifm_top/6_final.odb        57b9f294ba5ef612  equal
   ifm_top/6_final.def        bb9d4fdfa06a36ce  equal
   ifm_top/6_final.gds        49b06d3900465d77  equal
   eco/ifm_top/6_final.odb    cc518442c08dd63c  equal
   eco/ifm_top/6_final.def    11d91ed5308bf1ff  equal
   eco/ifm_top/6_final.gds    62055bc287e9d231  equal

The own checks of that incremental build, on the base and on the ECO'd top
(``make x-after-reset throughput-worst bench-extra targets-top scan-shift
layout-shares clock-targets flat-timing spare-report eco-checks``), all
passed.

4. Not run
==========

The release run with the partition first, which signs the tops off, was not
run. The records were not written again, so those of runs 233 and 236
belong to the layouts before the supply fix.
