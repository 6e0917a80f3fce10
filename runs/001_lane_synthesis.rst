..  ==========================================================================
..  001_lane_synthesis.rst  Lane cell count against the median window
..  ==========================================================================

==========================================
Run 001: lane synthesis and median window
==========================================

1. Cause
========

The lane was planned at about 25,000 cells, and the median window (parameter
``MEDIAN_TAPS``, odd, 11 to 21) was left to be set by a trial synthesis. The
first synthesis of the complete RTL at the default of 15 gave 36,549 cells.

2. Runs
=======

Three syntheses were run with ``make synth-lane LANE_PARAMS=MEDIAN_TAPS=N``
at the slow corner. Timing is the synthesis estimate of the layout. The
table below gives the counts, with standard-cell area (the banks excluded).

=============  =======  ==========  ==========  ===============
MEDIAN_TAPS    Cells    Registers   Area (um2)  Estimated slack
=============  =======  ==========  ==========  ===============
11             36,015   7,757       5,348       -32 ps
15             36,549   7,825       5,408       -32 ps
21             37,656   7,927       5,539       -35 ps
=============  =======  ==========  ==========  ===============

3. Result
=========

The window costs about 130 cells a tap, so no allowed value brings the lane
near 25,000 cells. The value 11 comes nearest and is chosen. Most cells are
registers of the tile read and repair path (``u_repair`` 3,602 flops,
``u_tile_read`` 1,390, ``u_tile_write`` 1,296, ``u_floor`` 976).

The outline follows from the measured area. At 54% utilization, 5,410 um2 of
cells and 5,620 um2 of banks need a core of 20,420 um2. With the width held
at 188 um for the pairs of partitions about the spine, the core is 185.8 x
109.9 um and the outline 188.0 x 112.05 um, against the 188 x 85 um of the
first estimate, which assumed 3,000 um2 of cells.

4. Unchecked
============

The synthesis estimate named a path from the entry reset register
(``u_reset``) to ``tout_valid``. After placement that path met its budget,
so it was not followed further. Equivalence of the netlist was not checked
in this run.
