..  ==========================================================================
..  004_lane_fast_corner_hold.rst  Lane hold repair at both corners
..  ==========================================================================

==========================================
Run 004: lane hold at the fast corner
==========================================

1. Cause
========

Run 003 repaired hold at the slow corner only. Lane inputs may change 20 ps
before the mean clock edge, and at the fast corner the input paths are
shorter than the hold time of the registers behind them.

::

    min_delay/hold group clk
    u_reset.g_stage[0].u_flop/D         18.04    4.75  -13.29 (VIOLATED)
    u_chain.entry_flags[6]$_DFF_P_/D     9.30   -2.80  -12.10 (VIOLATED)
    records[1]$_DFF_P_/D                 9.30   -2.78  -12.08 (VIOLATED)

2. Fix
======

The detailed placement stage now loads the slow and fast corners in one
session. Setup is repaired at the slow corner, where it binds, and hold at
both. The repair inserted 640 hold buffers. The timing views are still
written one corner a session.

3. Result
=========

The table below compares the stage before and after the change.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
Worst setup slack (SS)      +49.8 ps      +56.4 ps
Worst hold slack (SS, FF)   -13.3 ps      +5.3 ps
Total hold slack (FF)       -1,561 ps     0
Cells                       39,967        40,326
Cell area                   6,426 um2     6,464 um2
Routing overflow            0             0
==========================  ============  ============

4. Unchecked
============

Clocks are ideal, so the hold figures move once the tree is built. The
typical corner was not timed in this stage.
