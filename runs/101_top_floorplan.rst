..  ==========================================================================
..  101_top_floorplan.rst  Top die, partitions, pins and supply grid
..  ==========================================================================

=====================================
Run 101: top floorplan and power grid
=====================================

1. Run
======

``make floorplan-top`` read the synthesized top (13,728 cells) with the
abstract of the placed lane and built the die, the partition placement, the
flag memories, the taps, the pins and the supply grid.

The lane abstract is 188.0 x 112.05 um, not the 188 x 85 um of the first
estimate, because the lane's cells came out at 5,410 um2. The floorplan
script derives the die from the partition. Two partitions and the 12 um
spine channel set the width, and two rows of partitions with their channels
stand above the notch, which takes a quarter of the height:

* width = 2 x 188.0 + 12 + 2 x 2 = 392.0 um
* height = (2 x 112.05 + 2 x 12 + 2) / 0.75 = 333.5, rounded up to 334 um

With 85 um partitions the same rule gives the planned 392 x 261 um. At 112
um the outline is 1.17:1 instead of 1.5:1. Keeping 1.5:1 would need a 501
um wide die, about a quarter more area, with empty bands beside the
partitions.

2. Result
=========

The partitions and memories are placed as listed below (lower left corner,
um).

================================  ===========  ==================  =============
Instance                          Orientation  Origin              Size
================================  ===========  ==================  =============
``u_lane0``                       MY           2.008, 219.504      188 x 112.05
``u_lane1``                       R0           201.984, 219.504    188 x 112.05
``u_lane2``                       MY           2.008, 95.472       188 x 112.05
``u_lane3``                       R0           201.984, 95.472     188 x 112.05
``u_flag_ram0``                   MY           171.264, 65.616     16.72 x 21.6
``u_flag_ram1``                   R0           204.000, 65.616     16.72 x 21.6
================================  ===========  ==================  =============

The spine channel is 11.976 um, the middle channel 11.982 um and the gap
between the notch and ``u_lane3`` 11.972 um. The notch is 78.4 x 83.5 um,
without rows, with a placement blockage and with routing blockages on M1 to
M7. The tile input pins stand on its west-facing edge (M4 and M6) and the
repaired output on its north-facing edge (M5 and M7), inside the die on the
notch boundary. Partitions carry routing blockages on M1 to M5 that stop 1
um short of their edges.

The grid has M1 and M2 rails, M5, M6 and M7 straps in the band and the
channels, and 1.6 um M8 and M9 straps at 21.6 um. ``check_power_grid``
finds every shape of VDD and VSS connected. Over the partitions only M8,
M9 and the 1.5 um landing pads of the via stacks are drawn.

3. Problems met
===============

The first grid build failed because the partition grid had only a
connection from M5 to M8 and no M8 shapes of its own: the grid builder
gives the instance's area to the partition grid, which then found nothing
to connect to. The partition grid now draws its own M8 straps. The routing
blockages over the partitions also stopped the via stacks ("Obstructed" in
the failed-via report), so they are made after the grid.

The rails just above the notch lose their M2 to M5 vias where the straps
meet the notch blockage (four places). Those rails are fed by
their other vias. No IR drop analysis was run.
