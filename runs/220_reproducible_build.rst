..  ==========================================================================
..  220_reproducible_build.rst  Incremental builds equal to a fresh build
..  ==========================================================================

=======================================
Run 220: reproducible incremental build
=======================================

1. Cause
========

A stage of the Makefile runs again when the hash of its inputs changes. The
partition's detailed placement hashed the flow's constraint file
(``constraints/ifm_lane_flow.sdc``) but not the mode file
``constraints/ifm_lane.sdc`` that it sources. Commit 913dc0c changed only
minimum delays in the mode file (outputs hold 40 ps past the clock, ``rst_n``
may change 35 ps early). Placement hashes the mode file and ran again, but
it wrote the same database, so the hash of detailed placement did not
change and run 217 kept a database made with the older budgets. Setup repair
in that stage keeps hold in view (its log has a hold pass at
``u_reset.g_stage[0].u_flop/D``, which ``rst_n`` drives), so the older
budgets gave another sizing, and every later stage and the partition's
timing views followed. The top's synthesis reads the partition's slow view,
so it differed as well.

The case was built again at commit c68592f with its own make files, the
partition only and up to detailed placement, at ``THREADS=2``. The table
gives the three steps.

====  =================================  ===========================  ============  ============
Step  Mode file                          Stages run                   First sizing  4_dplace.odb
====  =================================  ===========================  ============  ============
1     committed, fresh build             all                          4,208         a93d658cf1b8
2     as at dad8b43 (before 913dc0c)     placement, detailed          4,210         a99f57329380
                                         placement (forced)
3     committed again, incremental       placement                    not run       a99f57329380
====  =================================  ===========================  ============  ============

Placement wrote ``3_place.odb`` 33396ba52ba9 in all three steps. The first
sizing pass resized 4,208 cells in the fresh build and 4,210 in run 217's in
the record of run 219, as in steps 1 and 2. With the make files of this
run the same steps ran every stage from synthesis each time and gave
a93d658cf1b8, a99f57329380 and a93d658cf1b8.

2. Fix
======

Every ``source``, ``read_sdc`` and file read of the stage scripts and of the
synthesis script was followed, and a trace of the files that the
partition's detailed placement opens found nothing further. The table gives
each input that a stage read and its hash did not hold, before and after
this run.

======================================  =================================  ================  ==================
Input                                   Read by                            Hash before       Hash now
======================================  =================================  ================  ==================
``constraints/ifm_lane.sdc``            partition synthesis, floorplan,    no                yes
                                        detailed placement
Sign-off SDC script ``sdc.tcl``         every stage, through the           no                kit stamp
                                        constraints
Kit Liberty and LEF                     every stage                        names, partition  kit stamp, content
``setRC.tcl``, ``make_tracks.tcl``,     layout stages, GDS merge           no                kit stamp, content
``rcx_patterns.rules``, KLayout
technology, cell GDS
Tool versions                           every stage                        no                kit stamp
Partition slow view                     top placement to final             no                yes
Cell settings, corner Liberty names     top placement to final             no                yes
Partition LEF and kit GDS               top GDS merge                      no (file time)    yes
``.openroad`` in HOME                   every layout stage                 read, unhashed    never read
Thread count                            every stage                        no                stays out
======================================  =================================  ================  ==================

The abstract's constraint file is now rewritten only when its text changes.
Every stage hash takes the kit stamp, so a build folder of an older commit
runs every stage once under the new make files.

3. Thread count
===============

Every stage of both levels was run again alone at ``THREADS=2`` on the
inputs of a fresh build at ``THREADS=4`` (commit 0a7f7c5). The table gives
the outputs compared.

========  ===============================================  =====
Level     Outputs                                          Equal
========  ===============================================  =====
ifm_lane  netlist, 7 stage databases, slow timing view     9 of 9
ifm_top   netlist, 8 stage databases                       9 of 9
========  ===============================================  =====

The thread count therefore stays out of the hashes, as the Tools notes,
section 5, give with the other points of the tools.

4. Closing run
==============

A fresh clone of commit 0729979 was built with ``make final-lane
abstract-lane final-top THREADS=4`` in 532 s. A commit in that clone then
set ``-repair_tns 80`` in place of 100 for the partition's setup repair in
``flow/lane/dplace.tcl``, and the same make ran in 483 s. It reran the
partition from detailed placement, its GDS and views and every stage of the
top. The revert of that commit was built the same way in 570 s and
reran the same stages. The table gives the final files of both levels.

==========================  ============  ============  ============
File                        Fresh         Changed       Reverted
==========================  ============  ============  ============
ifm_lane ``4_dplace.odb``   f456db8e2794  794bb5b53609  f456db8e2794
ifm_lane ``6_final.odb``    3ac1750373e3  97c14241bf77  3ac1750373e3
ifm_lane ``6_final.def``    acc013af5c2f  ed72dbc30b93  acc013af5c2f
ifm_lane ``6_final.gds``    02f132f3dba5  362b3418513f  02f132f3dba5
ifm_top ``6_final.odb``     c0aae24ac434  8045af6599ce  c0aae24ac434
ifm_top ``6_final.def``     280fc6ef17e4  8b3295db92ba  280fc6ef17e4
ifm_top ``6_final.gds``     e78fd3b80284  9ac2107d22eb  e78fd3b80284
==========================  ============  ============  ============

All 27 files hashed after the revert (every stage database, both netlists,
DEF, GDS and the partition's views of both levels) equal the fresh build's
by sha256. The fresh build equals a build of commit 0a7f7c5 under the
old make files in all 25 files that both hashed, so the fix changes when
stages run and not what they write.

5. Not run
==========

Thread counts above 4 were not run. The release run's 4,208 cells at 8
threads (run 219) is the only sign for them. Sign-off, the hand-off views
and the own checks were not run on these builds. Only detailed placement of
the partition was traced for the files it opens.
