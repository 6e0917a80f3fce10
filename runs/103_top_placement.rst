..  ==========================================================================
..  103_top_placement.rst  Top placement against the lane abstract
..  ==========================================================================

=========================================
Run 103: top placement at the slow corner
=========================================

1. Run
======

``make dplace-top`` ran synthesis, the floorplan of run 101, timing-driven
global placement, electrical repair, detailed placement, setup and hold
repair at SS with ideal clocks, and a global route for a congestion
estimate. The partitions are timed by the slow view of the placed lane, and
the flag memories by their typical view with a 10% derate.

2. Result
=========

The table below gives the figures of ``build/ifm_top/reports/3_place.rpt``,
``4_dplace.rpt`` and the global route.

==========================  ===========  ===========
Figure                      3_place      4_dplace
==========================  ===========  ===========
Worst setup slack (SS)      +33.5 ps     +92.1 ps
Total negative slack        0            0
Worst hold slack (SS)       -12.4 ps     +5.2 ps
Cells (taps excluded)       20,026       19,667
Cell area                   3,018 um2    3,032 um2
Routing overflow                         0
==========================  ===========  ===========

The worst setup paths at 4_dplace are the scan ports of the partitions
(``u_lane1`` to ``scan_out[6]``, +92.1 ps) and the dealer's flag select
(``u_tile_dealer.beat_index`` to ``lane_flags``, +97.3 ps). The worst hold
paths are the tile inputs into ``u_tile_dealer.capture_data`` (+5.2 ps).
The global route reports no overflow. Its tightest spot lies over the top
edge of ``u_flag_ram1`` (207.5, 83.2 um), where the memory blocks M1 to M4,
at 119% of the routing capacity, and 1.2% of the die is above 100%.

An early sign-off run on ``4_dplace.def`` checked the constraints in both
modes and the taps. The first attempt failed on a case analysis without a
reason (now given) and on ports whose budgets the sign-off configuration
does not list: the scan ports in ``func`` and every port in ``shift``. With
those ports listed in a copy of the configuration, lock, placement (taps),
constrained, exceptions and sdc passed.

3. Not done
===========

No clock tree was built, so hold and the port budgets, which count from the
mean clock arrival, are not final. The top's own flops are not yet swapped
for scan flops, and chains 16 and 17 are not stitched. The fast corner was
not timed. No detailed routing and no IR drop analysis were run.
