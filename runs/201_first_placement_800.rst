..  ==========================================================================
..  201_first_placement_800.rst  Both levels at 800 ps before any fix
..  ==========================================================================

==============================================
Run 201: both levels at 800 ps, before any fix
==============================================

1. Setup
========

Commit 09588be carries release 1.2's function in the RTL and the constraints
at 800 ps (Dibang-IFM Specification, section 17.1). The flow, its Vt set (RVT
first, then LVT, no SLVT), scan, clock gates, OCV and uncertainty are those
of release 1.1. Both levels were built from RTL to GDS on 8 threads with
``make final-lane abstract-lane`` and ``make final-top``, about 3 and 5
minutes. The worst path of each class was read by ``make path-classes-lane``
and ``make path-classes-top`` (``scripts/path_classes.tcl``, slow corner,
functional mode, wire estimates from placement) on the placed database and,
from the tree on, with propagated clocks. The cross-level paths were judged
flat on the routed layouts of this run by ``make flat-timing budgets
clock-targets`` with extracted parasitics, because the tree's insertion delay
(449.9 ps at SS) is more than half a period.

The synthesized partition grew with the tighter clock, so the floorplan script
derived a taller outline at 54% (210 x 96.12 um, was 210 x 92.61 um). The top
die follows it (436 x 291 um, was 436 x 282 um).

2. Path classes
===============

The worst path of each class in the partition is listed below, on the placed
database (ideal clock) and on the routed one (propagated clock, estimated
wires). Depth counts the cells between the launching and capturing register.

=================  =========  =========  =====  ====  =============================================
Class              Placed     Routed     Depth  Vt    What it needs
=================  =========  =========  =====  ====  =============================================
Repair product     +11.4 ps   -22.2 ps   21     21 L  RTL: two stages (section 17.3); LVT already
                                                      throughout
Median loop        +70.9 ps   +77.3 ps   11     9 L   nothing
                                                      2 R
Bank read, 8:1     +277.0 ps  +229.6 ps  3      2 R   nothing
Floor and log      +30.6 ps   +9.7 ps    17     16 L  nothing; watched
magnitude                                             1 R
Port inputs        +84.8 ps   +4.0 ps    6      5 L   nothing (``chain_head`` into the chain)
Port outputs       +36.5 ps   +7.0 ps    6      5 L   nothing (``tout_valid``)
=================  =========  =========  =====  ====  =============================================

The top's classes are listed below on the placed database and after the
H-tree and the register tree, with the partitions' slow timing views.

=================  =========  =========  =====  ====  =============================================
Class              Placed     Tree       Depth  Vt    What it needs
=================  =========  =========  =====  ====  =============================================
Tile lanes         +35.5 ps   +16.0 ps   5      3 R   flat check below; register stage of the plan
                                                      2 L   kept as the fallback
Flag chain hops    +277.7 ps  +213.7 ps  1      --    nothing
Repaired output    +329.0 ps  +283.4 ps  5      4 R   nothing
Collector          +63.2 ps   +6.8 ps    10     6 L   nothing; watched
Port inputs        +87.0 ps   +12.4 ps   7      4 L   nothing (``tile_valid`` to 256 capture
                                                      flops)
Port outputs       +103.2 ps  +55.5 ps   5      4 L   scan outputs fail the budget (section 3)
Register port      +140.1 ps  +135.4 ps  8      6 R   nothing (bound of one core cycle)
Resets             +193.8 ps  +133.2 ps  5      5 L   nothing
=================  =========  =========  =====  ====  =============================================

3. Flat figures
===============

The flat checks on the routed layouts of this run are listed below (SS unless
marked).

==========================================  ==============================================
Figure                                      Run 201
==========================================  ==============================================
Setup, func                                 -23.3 ps, the repair product in all four
                                            partitions, -8,768 ps total
Hold, func                                  +30.4 ps, +9.0 ps at FF
Setup and hold, shift                       +350.3 ps, +30.4 ps (+9.0 ps at FF)
Tile lane setup, ``u_lane0`` to 3           +69.8, +122.9, +111.6, +203.2 ps
Tile input budget, ``u_lane0``              arrival 462.7 ps of 492 ps, margin +29.3 ps
Flag chain setup, least                     +243.1 ps (``u_lane1`` to ``u_lane2``)
Flag chain hold, least                      +49.2 ps (``u_lane3`` to the combiner)
Scan output budget, ``u_lane0`` to 3        -26.3, -10.1, -48.8, -48.9 ps (func and shift)
Tap spread                                  15.6 ps, 11.8 ps at FF
Insertion delay                             449.9 ps, 288.7 ps at FF
Skew                                        58.9 ps, 54.7 ps at FF
==========================================  ==============================================

4. Findings
===========

Only the repair product stage misses inside a partition. Its 21 cells are all
LVT already, so neither the flow nor Vt closes 22 ps, and the stage is split
over two stages as the plan allows.

The tile lane into ``u_lane0`` arrives 462.7 ps after the mean clock, against
588 ps in release 1.2. At 941 ps the flow had no reason to size the lane's
repeaters; at 800 ps it did, and the lane meets its budget with 29.3 ps and
flat timing with 69.8 ps. The register stage of the plan (design review, row
43) is therefore not called for by this run. It is weighed again on the
second run against the top's routing, because the top router left 77
violations, most of them over ``u_lane2``, where the lane's repeaters run over
the partitions on M6 and M7.

The scan outputs fail the budget in all four instances although they pass
flat timing. The partition spent 224 to 272 ps of its 280 ps share on them,
and the top leaves 231 to 270 ps. The outputs now keep a share of their own,
200 ps (section 17.1), with the top flow's allowance reduced to match
(design review, row 45). The scan inputs pass with 30 ps or more.

5. Figures
==========

The flow's own figures are listed below.

=========  ========  =========  ==========  ===========  ======  =======  ==========
Level      Stage     WNS        TNS         Hold         Cells   Area     Router
=========  ========  =========  ==========  ===========  ======  =======  ==========
ifm_lane   placed    0.0 ps     0.0 ps      -31.7 ps     39,541  5,765.9  --
ifm_lane   final     -23.3 ps   -2,193.7    +9.4 ps      42,058  6,005.3  0
ifm_top    placed    0.0 ps     0.0 ps      +7.3 ps FF   19,522  3,311.6  --
ifm_top    final     -11.8 ps   -25.1       +9.0 ps FF   22,003  3,700.7  77
=========  ========  =========  ==========  ===========  ======  =======  ==========

The top's negative slack is the scan outputs, timed with the partition's
whole share. Nothing was signed off in this run.
