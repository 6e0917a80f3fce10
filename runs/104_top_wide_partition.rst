..  ==========================================================================
..  104_top_wide_partition.rst  Top floorplan and placement, 210 um partition
..  ==========================================================================

=========================================================
Run 104: top floorplan and placement with the 210 um lane
=========================================================

1. Run
======

The lane outline changed from 188.0 x 112.05 um to 210.0 x 100.44 um. The
floorplan script derives the die from the abstract (run 101), so ``make
dplace-top image-top`` was run again with no change to the top's scripts
beyond the notch blockage described below.

* width = 2 x 210.0 + 12 + 2 x 2 = 436.0 um
* height = (2 x 100.44 + 2 x 12 + 2) / 0.75 = 302.6, rounded up to 303 um
* notch = 436 / 5 x 303 / 4 = 87.2 x 75.75 um

The outline is now 1.44:1.

The notch pins end on the notch edges. Where a routing blockage met them
there, the pin placer warned of 535 pins too near a blockage, so the notch
blockages now stand 0.1 um back from the notch edges. The placement
blockage and the row cut stay on the edges.

2. Result
=========

The partitions and memories are placed as listed below (lower left corner,
um).

================================  ===========  ==================  =============
Instance                          Orientation  Origin              Size
================================  ===========  ==================  =============
``u_lane0``                       MY           1.992, 200.160      210 x 100.44
``u_lane1``                       R0           223.968, 200.160    210 x 100.44
``u_lane2``                       MY           1.992, 87.744       210 x 100.44
``u_lane3``                       R0           223.968, 87.744     210 x 100.44
``u_flag_ram0``                   MY           193.248, 58.080     16.72 x 21.6
``u_flag_ram1``                   R0           225.984, 58.080     16.72 x 21.6
================================  ===========  ==================  =============

The spine and middle channels are 11.976 um and the notch gap 11.994 um.
Both supply nets are connected, and over the partitions only M8, M9 and the
via stack pads are drawn.

The table below gives the figures of the top's stage reports and global
route.

==========================  ===========  ===========
Figure                      3_place      4_dplace
==========================  ===========  ===========
Worst setup slack (SS)      +21.1 ps     +92.8 ps
Total negative slack        0            0
Worst hold slack (SS)       -13.4 ps     +5.0 ps
Cells (taps excluded)       21,188       20,614
Cell area                   3,140 um2    3,092 um2
Routing overflow                         0
==========================  ===========  ===========

The global route's tightest spot is at (229.1, 71.8 um), beside the top of
``u_flag_ram1``, at 120% of the routing capacity, and 2.0% of the die is
above 100%. The median register places are: dealer (320, 49) beside the
tile pins, collector (281, 76) west of the notch, flag combiner (215, 62)
between the flag memories, register port (216, 12) at the south pins and
range-FFT input (217, 243) in the spine.

3. Not done
===========

As in run 103, no clock tree, scan insertion, fast-corner timing, detailed
routing or IR drop analysis was run for the top.
