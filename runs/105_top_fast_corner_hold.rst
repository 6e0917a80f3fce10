..  ==========================================================================
..  105_top_fast_corner_hold.rst  Top hold repair at the fast corner
..  ==========================================================================

===========================================
Run 105: top hold repair at the fast corner
===========================================

1. Cause
========

The placement of run 104 was timed again at the fast corner, with the
partition's fast view, ideal clocks and placement parasitics. Hold missed
by up to 5.6 ps at the top's input registers, whose ports have a minimum
input delay of 0:

.. code-block:: text

   u_tile_dealer.capture_data[24]$_DFFE_PP_/D   18.67   13.09   -5.58 (VIOLATED)
   u_reg_port.request_addr[4]$_DFFE_PP_/D       18.70   13.50   -5.19 (VIOLATED)

2. Fix
======

The detailed placement stage now loads the slow and the fast corner, and
repairs setup at the slow corner and hold at both. The flag memories' bottom
edges were also put on the 48 nm track pitch, so that their M4 pins are on
track. The table below compares the two runs.

==========================  ===========  ===========
Figure                      Run 104      Run 105
==========================  ===========  ===========
Worst setup slack (SS)      +92.8 ps     +79.0 ps
Worst hold slack (SS)       +5.0 ps      +5.0 ps
Worst hold slack (FF)       -5.6 ps      +5.0 ps
Cells (taps excluded)       20,614       19,529
Cell area                   3,092 um2    2,914 um2
Routing overflow            0            0
==========================  ===========  ===========

The hold repair added 516 buffers. The setup repair removed 3,337 buffers
of the global placement and sized cells down, so the cell count fell.

3. Not done
===========

Hold was repaired against ideal clocks only. After the H-tree, the
partitions' clock arrival and the top's own tree set the real margins.
