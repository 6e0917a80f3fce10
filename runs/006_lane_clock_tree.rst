..  ==========================================================================
..  006_lane_clock_tree.rst  Lane clock tree, bank clocks and repair
..  ==========================================================================

==========================================
Run 006: lane clock tree
==========================================

1. Cause
========

The lane's insertion delay is part of the top's clock budget of 595 ps, so
the tree must stay well under 300 ps at the slow corner. The clock enters at
the middle of the south edge and reaches 7,860 sinks: the flops, six clock
gates and the eight banks. Most flops sit behind the clock gates, and only
about 60 leaves of the tree are ungated.

2. Runs
=======

The tree was built on the same placed database (``MEDIAN_TAPS`` = 15) with
the clock wires estimated on M5 and LVT buffers. The table below gives the
tree builder's latency and the mean arrival at the registers, both at SS.

==================================================  ==========  =========  ======  ==========
Tree                                                Latency     Mean (SS)  Depth   Buffers
==================================================  ==========  =========  ======  ==========
BUFx4 to BUFx12, banks on the clock                 311-318 ps  306 ps     10-13   402
BUFx12 only, slew aim 45 ps                         291-303 ps  292 ps     8-9     254
As above, insertion delays of sinks ignored         198-417 ps  343 ps     5-13    327
BUFx24 root, BUFx16f to BUFx8, clusters of 40       254-277 ps  254 ps     7-8     273
==================================================  ==========  =========  ======  ==========

The last tree is kept. With the banks on the clock, the tree builder gave
them a branch of their own, 35 ps later than the flops and with 82 ps of
clock slew. Hung directly on the nearest ungated leaves, the banks' 25 fF
pins and the 44 um climb to their clock pin (at the top of the bank's west
edge) raised the bank slew to 229 ps and the flop slew to 147 ps.

3. Fix
======

The banks are taken off the clock before the tree is built. Afterwards each
bank gets its own BUFx12 at the foot of its channel, fed by the net that
drives the nearest ungated leaf buffer, so that it stands level with the
leaves. The wire up the channel is drawn at twice the width and spacing,
which took the bank slew from 87 ps to 55 ps. The SDC is then read again
against the built tree, and setup is repaired at SS and hold at SS and FF.

3.1 Results
-----------

The table below gives ``build/ifm_lane/reports/5_cts_clock.rpt`` and
``5_cts.rpt`` for the kept tree on the same placement.

==========================  =============  =============
Figure                      SS             FF
==========================  =============  =============
Insertion, min              212.8 ps       121.4 ps
Insertion, max (a bank)     280.9 ps       182.7 ps
Insertion, mean             238.7 ps       142.4 ps
Spread, banks included      68.1 ps        61.3 ps
Clock slew, flops / banks   50.4 / 55.3 ps
Worst setup / hold slack    +2.3 / +0.5 ps
Hold buffers                2,512 (3.0% of cell area)
==========================  ==============================

::

    [INFO CTS-0901]  Latency 236.8 - 256.0 ps, skew 19.1 ps, largest slew at a register 50.2 ps
    [WARNING CTS-0927] clk reaches a clock gate or divider 204.4 ps before its last register.

4. Unchecked
============

``report_clock_skew`` reads over 230 ps, because it pairs the clock pin of a
clock gate with the flops that it feeds. The figure that matters is the
spread at the flops and banks above. The banks remain about 40 ps later than
the mean of the flops. Slew was taken at the slow corner only, where it is
largest.
