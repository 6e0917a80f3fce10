..  ==========================================================================
..  007_lane_route_to_gds.rst  Lane routing, routed repair and GDS
..  ==========================================================================

==========================================
Run 007: lane routing and GDS
==========================================

1. Run
======

``make final-lane`` took the lane (``MEDIAN_TAPS`` = 11) from synthesis
through the clock tree, global and detailed routing on M2 to M5, the repair
stage on the routed database and the final database, DEF, netlist and GDS.
The GDS is written by KLayout from the final DEF with the platform's layer
map, each cell kept as an instance of the kit's layout and the pins on
datatype 251. The banks have no layout and stay empty cells. Global routing
ended without overflow, and the router without violations. The technology
LEF has no antenna rules, so the antenna check has nothing to find.

2. Causes and fixes
===================

2.1 Extraction that timing did not see
--------------------------------------

The first routed database read +3 ps of hold in the routing session and
-39 ps in a fresh session on the same file. The extraction was written for
the parasitics files only, and timing went on with the global-route estimate
in the routing session and with no wires at all in a fresh one. Every stage
now extracts for timing (``extract_parasitics -for_timing``).

2.2 Port budgets against the wrong register
-------------------------------------------

The port budgets count from the register whose clock arrives nearest the
mean. Read before any wires were priced, the SDC took the first of many
equal arrivals, a register 73 ps early at SS, and lane inputs then missed
hold by up to 68 ps. The SDC is now read after the tree is estimated, after
global routing and after each extraction, as sign-off reads it.

2.3 Ports without a buffer
--------------------------

The first full sign-off found five ports that meet logic directly
(``chain_in_valid``, ``chain_out_valid``, ``rf_valid``, ``tin_ready``,
``tout_valid``). Before the tree, every port whose net reaches a cell other
than a buffer or an inverter now gets a BUFx4 at its pin, kept out of later
repairs. Eight were inserted.

3. Result
=========

The table below gives the stage reports of the final build
(``build/ifm_lane/reports/6_*.rpt``, extracted wires, SS and FF loaded
together).

==========================  ============  ============  ============
Figure                      Clock tree    Routed        Final
==========================  ============  ============  ============
Worst setup slack           +1.4 ps       +0.8 ps       +0.8 ps
Total negative slack        0             0             0
Worst hold slack            -4.9 ps       +3.9 ps       +3.9 ps
Cells (no taps or fill)     41,799        42,766        42,866
Cell area                   6,540 um2     6,637 um2     6,645 um2
Hold buffers (area)         3.2%          4.3%          4.4%
SLVT cells (area)           0             0             0
Router violations                         0             0
==========================  ============  ============  ============

The clock figures of the final database, banks included, are given in the
table below.

==========================  ============  ============
Figure                      SS            FF
==========================  ============  ============
Insertion, min              212.9 ps      128.1 ps
Insertion, max (a bank)     288.4 ps      186.5 ps
Insertion, mean             240.4 ps      143.2 ps
Spread                      75.5 ps       58.4 ps
Clock slew, flops / banks   51.5 / 65.0 ps
==========================  ==========================

4. Unchecked and weak
=====================

The repair stage was asked for 10 ps of setup margin and kept +0.8 ps, since
further moves were priced above their gain. Sign-off then found a 0.15 ps
miss, which run 008 mends. The bank clock wires were given
twice the width and spacing, but the router drew them at the least width, so
the rule only shaped the estimates. Timing at the typical corner and the
GDS were left to sign-off.
