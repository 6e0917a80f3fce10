..  ==========================================================================
..  005_lane_outline.rst  Lane outline for a 1.5 to 1 die
..  ==========================================================================

=====================================
Run 005: lane outline and scan enable
=====================================

1. Cause
========

Runs 001 to 004 kept the planned width of 188 um and grew the lane to
112.05 um in height, because the partition synthesized to 36,549 cells
(5,410 um2) where the plan assumed 3,000 um2. Two such lanes stacked with
the 12 um channel and the service band give a die of about 392 x 315 um,
which is 1.24 to 1 against the required outline of about 1.5 to 1.

The functional sign-off mode also timed scan_en, which only the flow's
multicycle path of ten cycles covered. That exception has no place in a
sign-off mode.

2. Fix
======

The outline is now derived from both conditions. With W = 1.5 H + 60 um for
the die (two lanes, the spine and the band) and W x H = 20,420 um2 of core
at 54%, the lane is 210 x 100.44 um (core 207.84 x 98.28 um, 54.0%).

The functional SDC holds scan_en at 0 by case analysis. The flow reads
constraints/ifm_lane_flow.sdc, which frees scan_en again and keeps the
ten-cycle setup check on it, so shift paths are still repaired for hold.

3. Result
=========

The table below compares run 004 with this run.

==========================  ==============  ==============
Figure                      Run 004         Run 005
==========================  ==============  ==============
Outline                     188 x 112.05    210 x 100.44
Worst setup slack (SS)      +56.4 ps        +47.8 ps
Worst hold slack (SS, FF)   +5.3 ps         +5.4 ps
Cells                       40,326          40,283
Cell area                   6,464 um2       6,432 um2
Global route overflow       0               0
==========================  ==============  ==============
