..  ==========================================================================
..  102_top_unit_regions.rst  Placement regions for the top's units
..  ==========================================================================

====================================
Run 102: regions for the top's units
====================================

1. Cause
========

The tile dealer and the collector belong at the notch, the flag combiner
and the register port at the foot of the spine and the range-FFT capture
registers in the spine. These runs tried inclusive regions for those units,
on the real top netlist with a stand-in partition abstract of 188 x 85 um.
After synthesis only registers keep their unit's name, so a region can hold
a unit's registers but not its logic.

The placer treats such a region as a fence for every other cell as well.
With the spine region in place, 160 other cells stood in its box against
6,248 without it. The collector's read multiplexer and output registers
were then split between the region and the space around it, and its paths
gathered long wires (``u_collector.queue_read`` to ``output_data``, 30 cells
of which 25 were buffers).

2. Result
=========

The table below compares the three runs after repair and detailed placement
at SS.

===================================  ===========  ==============  ========
Regions                              WNS (ps)     TNS (ps)        Cells
===================================  ===========  ==============  ========
Dealer and collector east of 234 um  -911.4       -906,416        56,257
Spine units only                     -266.4       -50,582         23,598
None                                 0 (+69.6)    0               20,353
===================================  ===========  ==============  ========

Without regions, the units land where the floorplan wants them, drawn by
their pins and the partitions' boundary pins. The median register places in
run 103 are: dealer (290, 52) beside the tile pins, collector (255, 82)
between the notch and ``u_lane3``, flag combiner (196, 78) between the flag
memories, register port (194, 11) at the south pins and range-FFT input
(194, 268) in the spine.

3. Decision
===========

The flow places the top without unit regions. Only the pins, the flag
memories and the partitions are fixed, and every stage report is read for
the unit places. A soft guide that the placer honours without fencing
others was not found.
