..  ==========================================================================
..  107_top_htree.rst  H-tree to the partition taps and top register tree
..  ==========================================================================

=====================================================
Run 107: H-tree and the top's own tree at the centre
=====================================================

1. Run
======

The clock stage builds the H-tree by script. It finds the four partition
clock pins by query and centres the tree on them, at (217.98, 143.95) um,
with the taps 221.95 um apart in width and 112.42 um in height. Twelve
BUFx16f (LVT) are placed and fixed: one at the ``clk`` pin, one at the
centre, one at each end of the centre bar (the middle channel at y = 194.17
um and the band's top edge at y = 81.76 um), one half way along each arm and
one below each tap. Every buffer stands in the spine, a channel or the
band, and the positions are mirror images about the spine. The tree's nets
carry a rule of double width and spacing and are held on M6 and M7. On the
routed top the trunk is 140 um of M7, the bar 115 um of M7 and each arm
about 110 um of M6.

The top's registers and the two flag memories hang on a tree that
``clock_tree_synthesis`` builds on their own net, behind a head buffer at
the centre. The partition's insertion is read from its slow and fast views
(``min_clock_tree_path`` and ``max_clock_tree_path`` at the tap's slew),
and buffers are added ahead of the register tree until the mean arrival at
the top registers reaches the tap arrival plus the middle of that range.

2. Cause and fix
================

Without the delay chain the top's registers saw the clock at 295 ps on
average at SS, about 100 ps before the partition flops, and the skew over
both levels was 134 ps. The script added four BUFx4, each worth about 25
ps:

.. code-block:: text

   delay chain: 0 buffers, mean arrival 295.4 ps, target 400.9 ps
   delay chain: 4 buffers, mean arrival 397.2 ps, target 400.9 ps

The table below gives the tap report (``build/ifm_top/reports/tap_report.txt``)
at the clock stage, before and after the chain, and on the routed top.
Arrivals count from the ``clk`` pin, with the 5% derates.

==============================  ===============  ===============  ===============
Figure (SS / FF, ps)            No chain         Chain            Routed
==============================  ===============  ===============  ===============
Tap arrival spread              1.4 / 1.3        1.4 / 1.3        9.9 / 6.7
Mean tap arrival                163.8 / 101.8    163.8 / 101.8    173.4 / 112.6
Partition insertion, least      212.7 / 131.2    212.7 / 131.2    212.7 / 131.2
Partition insertion, most       261.6 / 173.4    261.6 / 173.4    261.7 / 173.4
Top registers, mean             295.4 / 176.2    397.2 / 235.1    390.1 / 234.6
Insertion, latest sink          437.2 / 282.6    437.2 / 282.6    452.0 / 297.1
Skew over both levels           134.3 / 105.6    50.2 / 46.8      58.3 / 60.8
==============================  ===============  ===============  ===============

The targets are a tap spread of 20 ps, an insertion of 595 ps and a skew of
100 ps at both corners, all met. The routed tap arrivals are below:

.. code-block:: text

   corner tap             early       late       slew
   ss     u_lane0         157.4      181.4       11.8
   ss     u_lane1         156.6      180.5       11.8
   ss     u_lane2         165.5      190.4       11.8
   ss     u_lane3         165.2      190.0       12.2

The lower taps are about 9 ps later than the upper ones at SS. Their half
of the bar is 12 um longer, because the centre sits at the taps' mid-height
and the lower arm runs 6 um below the lower taps, as the upper arm does
below the upper ones.

3. Timing after the tree
========================

The stage then reads the constraints again with the tree built, so that the
port budgets count from the new mean arrival, and repairs setup at SS and
hold at SS and FF. Hold repair added 1,345 buffers, most of them on the tile
inputs into ``u_tile_dealer.capture_data`` (-52.9 ps before repair). These
count from the mean arrival of 397 ps, and the 5% derates on that deep tree
take about 40 ps from each port's hold.

==========================  ===========  ===========
Figure                      4_dplace     5_cts
==========================  ===========  ===========
Worst setup slack (SS)      +67.9 ps     +28.3 ps
Worst hold slack (SS)       +20.1 ps     +22.1 ps
Worst hold slack (FF)       +5.0 ps      +5.2 ps
Cells (taps excluded)       19,039       20,525
Cell area                   3,228 um2    3,365 um2
==========================  ===========  ===========

4. Not done
===========

The partition flops are counted as the tap arrival plus the range in the
partition's views. No flat timing across both levels was run.
