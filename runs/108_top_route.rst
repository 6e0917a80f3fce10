..  ==========================================================================
..  108_top_route.rst  Top global and detailed route, ECO, fill and GDS
..  ==========================================================================

===========================
Run 108: top routing to GDS
===========================

1. Run
======

``make final-top image-routed-top`` took the top from the clock stage of
run 107 through global route with repair on its wires, detailed route, a
repair stage on the extracted routed database, fillers and the final
database, DEF and netlist. The GDS is merged with KLayout from the DEF, the
kit's cell layouts and the partition's GDS of its routed layout. The flag
memories have no layout in the kit and stay empty cells. The whole flow from
synthesis took about 2.5 minutes on four threads.

Signal nets route on M2 to M7. M1 to M5 are blocked over the partitions,
and clock nets that reach no register or macro pin (the H-tree and the
upper levels of the register trees) stay on M6 and M7.

2. Result
=========

The table below gives the stage reports (``build/ifm_top/reports``). Slack
at 5_groute is on global-route wires and from 6_route on on extracted wires.

==========================  ===========  ===========  ===========  ===========
Figure                      5_groute     6_route      6_eco        6_final
==========================  ===========  ===========  ===========  ===========
Worst setup slack (SS)      +80.6 ps     +88.5 ps     +88.5 ps     +88.5 ps
Worst setup slack (FF)      +252.2 ps    +276.6 ps    +276.6 ps    +276.6 ps
Total negative slack        0            0            0            0
Worst hold slack (SS)       +27.4 ps     +26.3 ps     +27.4 ps     +27.4 ps
Worst hold slack (FF)       +5.1 ps      +2.5 ps      +5.0 ps      +5.0 ps
Routing overflow            0
Router violations                        0            0            0
Cells (taps excluded)       21,410       21,410       21,521       21,521
Cell area                   3,524 um2    3,523 um2    3,533 um2    3,533 um2
==========================  ===========  ===========  ===========  ===========

The global route has no overflow, with 478 mm of wire. Its tightest spot
is beside the top edge of ``u_flag_ram1`` at 121% of what detailed routing
can fill, and 1.4% of the die is above 100%. Detailed routing took 15 s
and ends with no violation.

On the extracted wires hold at FF fell to +2.5 ps, below the 5 ps margin
that the earlier stages keep. The repair stage added 111 hold buffers on
the register-port inputs and routed them incrementally, which brought it
back to +5.0 ps. The picture of the routed top is
``runs/img/ifm_top_routed.png``.

3. Not done
===========

No IR drop analysis and no DRC deck were run in the flow itself. Those are
left to sign-off.
