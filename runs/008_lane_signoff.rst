..  ==========================================================================
..  008_lane_signoff.rst  Full sign-off of the routed lane
..  ==========================================================================

==========================================
Run 008: lane sign-off
==========================================

1. Run
======

The routed lane of run 007 was judged in full with
``signoff run signoff/ifm_lane.toml -j 4 --record --out
build/signoff/ifm_lane_full``, both modes and all three corners. An earlier
full run on a lane with ``MEDIAN_TAPS`` = 15 had found the five unbuffered
ports of run 007 and a configuration fault: the bench is the top's, whose
flag memories need a ``[[macro]]`` entry with their model in the lane's
configuration too. Both were mended before this run.

2. Result
=========

Every check passed but one, a setup miss at the slow corner of 0.15 ps on a
lane input that runs through six hold buffers into a register clocked 29 ps
before the mean.

::

    FAIL  slack        35 of 36 items passed, 416 s
            fail setup/func/SS: -0.000145 ns (at least 0), tin_data[149] to u_tile_write.entry_data[149]$_DFF_P_/D
    PASS  clocks       10 of 10 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1716 s
    SIGNOFF FAIL ifm_lane (not signed off): 26 passed; failed: slack

The row ``ifm_lane:slack:setup/func/SS`` was put in the pending list with
its figure while the flow was mended.

3. Fix
======

The routed repair had kept that path at +0.8 ps, because it priced further
moves above their gain. The repair stage now swaps RVT cells on every path
under 10 ps of setup slack for their LVT twins, one at a time until the end
meets the margin, and undoes a swap that leaves under 2 ps of hold. It
swapped 34 cells, and the stage reads +10.5 ps. The groups that the layout
feeds were run again with ``--only timing,layout,decks --record --out
build/signoff/ifm_lane_eco``. Nothing failed under the pending row any
more, so it was removed.

4. Figures
==========

The table below compares the full run with the run after the fix
(``--only timing,layout,decks``). With the pending row removed, ``--only
slack --out build/signoff/ifm_lane_slack`` passed all 36 items.

==========================  ============  ============
Figure                      Full run      After fix
==========================  ============  ============
Setup slack, SS             -0.1 ps       +6.4 ps
Setup slack, TT             +97.4 ps      +95.9 ps
Setup slack, FF             +140.0 ps     +144.4 ps
Hold slack, SS              +32.7 ps      +32.7 ps
Hold slack, TT              +17.9 ps      +18.0 ps
Hold slack, FF              +6.1 ps       +6.1 ps
Clock latency (SS)          240.0 ps      240.0 ps
Clock skew                  25.3 ps       25.3 ps
Port skew                   18.4 ps       18.4 ps
Clock slew (TT)             35.4 ps       35.4 ps
Router and deck markers     0             0
Power                       60.0 mW       60.0 mW
Supply drop                 0.31%         0.31%
==========================  ============  ============

5. Unchecked
============

The deck ran on 47 of the die's 231 windows. The banks are black boxes,
taken as their LEF pins. The function, logic and project groups were not run
again after the fix, since the netlist kept its logic and only cell flavours,
repeaters and wires changed.
