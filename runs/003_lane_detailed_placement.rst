..  ==========================================================================
..  003_lane_detailed_placement.rst  Lane repair and detailed placement at SS
..  ==========================================================================

==============================================
Run 003: lane detailed placement and repair
==============================================

1. Run
======

``make dplace-lane`` took the global placement through electrical repair,
detailed placement, setup and hold repair at the slow corner with ideal
clocks, and a global route for a congestion estimate. The outline is 188.0 x
112.05 um with the eight banks in four facing pairs on the north edge and
the logic in the south band.

Before this run, an early sign-off of the constraints on the placed DEF
found two faults, which were fixed. The check derate of the banks was 0.90
on early paths, which shortened their hold time, and is now 1.10 both ways
(50 ps of hold becomes 55 ps). The clock port had no driving cell, and now
has the same BUFx4 as every other input.

2. Result
=========

The table below gives the figures of ``build/ifm_lane/reports/4_dplace.rpt``
and of the global route.

==========================  ===========
Figure                      Value
==========================  ===========
Worst setup slack (SS)      +49.8 ps
Total negative slack        0
Worst hold slack (SS)       +5.0 ps
Cells (taps excluded)       39,967
Cell area                   6,426 um2
Routing overflow            0
==========================  ===========

The worst setup paths are the log-magnitude sum (``u_logmag.q_high_product``
to ``u_logmag.power``, 26 cells) and the repair multiplier
(``u_repair.difference_weight`` to ``u_repair.product_partial``, 24 to 31
cells). Both meet with over 45 ps to spare.

3. Open findings
================

Timed at the fast corner, the same layout missed hold by 13.3 ps on 359
endpoints, mostly lane inputs (``u_chain.entry_flags``, ``records``) and the
entry reset register. Run 004 repairs hold at both corners.

The lane checks (``make ci-lane``) list 76 register inputs that are tied to a
constant: ``u_repair.first_left_select`` (37 bits),
``u_repair.first_right_select`` (37 bits), ``u_logmag.i_low_product[1]`` and
``u_logmag.q_low_product[1]``. Synthesis keeps these registers because
registers are kept one to one with the RTL. They carry no function and are
to be removed from the RTL.

Hold was repaired against ideal clocks only, so the figures after the clock
tree will differ. Global routing was run only for the estimate, and no
detailed routing was done.
