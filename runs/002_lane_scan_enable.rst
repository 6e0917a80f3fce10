..  ==========================================================================
..  002_lane_scan_enable.rst  Scan enable timed over one functional cycle
..  ==========================================================================

==============================================
Run 002: lane placement and the scan enable
==============================================

1. Cause
========

The first global placement of the lane (``make place-lane``) missed setup
by 79 ps on 7,800 paths. Every one started at ``scan_en``, which the
functional constraints leave free so that shift paths get hold repair. The
port arrives 633 ps into the cycle and must then reach the SE pin of every
scan flop, whose setup at the slow corner is 76 ps.

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_repair.product_base[139]$_DFF_P_
      633.0  633.0 v input external delay
              916.0   data arrival time
      -75.8   837.2   library setup time
              -78.9   slack (VIOLATED)

2. Fix
======

The scan enable changes only between shift and capture, and each shift cycle
lasts more than ten functional cycles. The functional constraints now give
its setup paths ten cycles and keep its hold check at the launch edge, so
that shift paths are still repaired for hold. The shift mode holds
``scan_en`` at 1 and times the chains at 10 ns.

3. Result
=========

The table below compares the global placement before and after the change.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
Worst setup slack           -78.9 ps      +39.6 ps
Total negative slack        -100,954 ps   0
Worst hold slack (ideal)    -40.8 ps      -35.0 ps
Cells                       40,101        38,910
Cell area                   6,421 um2     6,319 um2
==========================  ============  ============

4. Also found
=============

A first form of the change had dropped the output budgets of ``scan_out``
from the constraints, which left four endpoints unconstrained. The lane
checks found it, and the budgets were restored before the run above.
