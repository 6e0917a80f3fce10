..  ==========================================================================
..  122_top_eco_flag_count.rst  Release 1.2 ECO on the routed top
..  ==========================================================================

=============================================
Run 122: flag count register as an ECO
=============================================

1. Change
=========

Release 1.2 adds the read-only register FLAG_COUNT (word address 0x0A) and
the ID 0x49464D02 (Dibang-IFM Specification, section 16). The RTL and bench
changes are ``eco/flag_count.patch``. The frozen RTL and scripts rebuilt the
1.1 top and partition, whose DEF and GDS equal the record of release 1.1
(``make frozen-record``), and the ECO stage ``flow/eco/top_eco.tcl`` changed
the 1.1 top's final database. The partition was not touched.

The patched RTL synthesized with the frozen script to 14,381 cells against
13,727. Most of the difference is not the change. Synthesis times the whole
top again and picks other gates and Vts along unrelated paths, so a
structural comparison with the 1.1 netlist found 5,824 gates that differ. The
edit list therefore compares by function (specification, section 16.4).

.. code-block:: text

   netlist_diff: 353 new gates, 56 new registers, 32 changed pins, 139 cells to remove

The 32 changed pins are the D inputs of ``u_regs.rdata``, whose read
multiplexer gains FLAG_COUNT and the new ID. The 139 removed cells are that
multiplexer's old cells (135) and four buffers that only it used.

2. Layout
=========

The lines of the stage's log that count the edit are below. Fillers are not
cells of the frozen comparison. Of 4,066 taken out near the new cells, all
but 2,141 went back under their own names, and 599 new fillers closed the
gaps.

.. code-block:: text

   eco: 409 cells added (56 flops), 139 removed, 139 nets dropped
   eco: after legalization, 0 start cells moved, 0 resized, 139 gone
   eco: 56 flops enter the chain ahead of u_tile_dealer.beat_index\[5\]$_DFFE_PP_
   eco: 24923 cells and 21035 nets held, 693 nets open to hold repair
   eco: placed, setup -699.2 ps, hold 8.8 ps
   eco: routed, setup 56.5 ps, hold 8.2 ps
   eco: after second round, 0 start cells moved, 0 resized, 139 gone

Setup repair sized and buffered only new cells (28 buffers, 338 sizings of
new cells, 8 cones rebuilt). The first placed estimate of -699 ps came from
the population count's full adders before sizing. The new flops took the
clock of twelve register-tree leaves, two to six each, and joined top chain 1,
which grew from 1,660 to 1,716 flops. After routing, hold on the flow's
extraction was 8.2 ps on a scan path into a flop of a leaf that took new
flops. The second round repaired it to 9.1 ps, the figure of release 1.1.

The sign-off's frozen figures and the ECO's own targets (section 16.3) are
listed below.

==================  ======  ======  ================================
Figure              Run     Target  Remark
==================  ======  ======  ================================
cells_moved         0       0
cells_resized       0
cells_added         452     700     409 from the edit list, 51 repair
                                    buffers and rebuilt cells, less 8
                                    that repair removed again
cells_removed       139     300     the old read multiplexer
nets_rerouted       1,067   2,000   new and changed nets and the
                                    neighbours that the router moved
==================  ======  ======  ================================

3. Before and after
===================

Figures of release 1.1 are from runs 119 and 120, figures after the ECO from
this run's sign-off and from the own checks on the ECO'd top.

=================================  ===============  ===============
Figure                             1.1              1.2 (ECO)
=================================  ===============  ===============
Top, placed cells                  20,365           20,678
Top cell area                      3,527.7 um²      3,574.0 um²
Setup at SS, top alone             +87.2 ps         +74.6 ps
Hold at FF, top alone              +5.4 ps          +5.4 ps
Flat setup, func SS                +15.8 ps         +15.8 ps
Flat hold, FF                      +9.1 ps          +9.1 ps
Least port budget margin           +8.1 ps          +8.1 ps
Tap spread SS / FF                 10.0 / 6.2 ps    10.0 / 6.2 ps
Insertion SS / FF                  452.2 / 289.6    452.6 / 289.8
Skew SS / FF                       57.8 / 56.7 ps   57.5 / 56.6 ps
Hold buffers, top                  2.77%            2.74%
SLVT                               0                0
Longest scan chain                 1,661            1,716
Block power, TT, workload          259.1 mW         259.2 mW
IR drop, top                       1.18%            1.18%
=================================  ===============  ===============

The top's own setup margin fell from +87.2 to +74.6 ps. The worst path is new:
the decode of chirp 511 in the combiner, which 1.1 already had, now also
loads the held copy's 32 flops through two new buffers.

.. code-block:: text

   u_flag_combiner.chirp_count[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   0.5256
   _20806_/Y (OR3x1_ASAP7_75t_R)                                      1.0278
   eco_21324_/Y (INVx13_ASAP7_75t_L)       fanout 64                  1.1078
   u_flag_combiner.count_frame[6]$_DFFE_PP_/D                         1.2083
   slack (MET)                                                        0.0746

Every other margin is that of release 1.1 or better.

4. What failed on the way
=========================

Trial runs of the stage in a scratch folder came before this one.

- Repair shifted 41 start cells aside to make room for its buffers, although
  they were held against sizing. Start cells now stay locked from the first
  legalization to the end, and the stage counts moved, resized and removed
  start cells after every step.
- With every new flop on its nearest leaf, one leaf took 22 and grew 4.8 ps
  later at FF, and hold on the flow's figure fell from 9.1 to 5.0 ps on scan
  paths into that leaf's old flops. A leaf now takes at most a sixth of its
  sinks, and the nets into its old flops stay open to hold repair.
- The new flops were created with bare brackets in their names, where the
  flow's registers have escaped ones. The sign-off's parasitics check found
  134 nets without full parasitics (their pins did not match the SPEF), and
  the names are now escaped as the flow's are.
- Fillers put back one by one inside an incremental global route took
  minutes. They are now put back after detailed routing.

5. Not checked
==============

The rtl check proves all but six compare points of the held flag counts,
which rest on its 20,000 random cycles (its note). The equivalence check
against the synthesized netlist proves them all.
