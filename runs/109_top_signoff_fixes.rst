..  ==========================================================================
..  109_top_signoff_fixes.rst  Port buffers, grid pitch, slew margin, GDS
..  ==========================================================================

=============================================
Run 109: top changes after the first sign-off
=============================================

1. Cause
========

A sign-off run of the timing and layout groups on the layout of run 108
failed three checks, and a whole run then failed lvs as well:

.. code-block:: text

   fail port_buffers: 103 ports meet logic with no buffer or pad between
   fail drop/VDD: 2.2781 % (at most 1.5), 15.9 mV at rebuffer7371 (298.485, 86.13)
   fail drop/VSS: 2.4789 % (at most 1.5), 17.4 mV at rebuffer2914 (297.486, 86.4)
   fail slew/func/SS: 2 pins over; worst u_collector.entry_data[730]$_DFF_P_/D
        0.333 ns (at most 0.32), u_lane2/tout_data[218] 0.3318 ns (at most 0.32)
   fail gds/cells: u_lane0 (ifm_lane) is not at its place in the GDS, ...

The drop rose towards the top rows of the band, under the lower
partitions: 8 mV at y = 81 um and 16 mV at y = 86 um near x = 298 um. With
M6 straps 10.8 um apart, the nearest one lay 8 um below those rows, which
hung on the thin M5 straps in between. The two mirrored partitions were a
partition width off in the GDS because the stream script named the
partition's LEF by a relative path, which the DEF reader resolves from the
DEF's folder. It then placed the partition as a cell of no size.

2. Fix
======

* The detailed placement stage puts a buffer on every port (``buffer_ports``,
  422 input and 318 output buffers).
* The core grid has M5 and M6 straps at 5.4 um, half the pitch of M7.
* The flow SDC limits slew to 280 ps, below the partition outputs' 320 ps,
  so that the long wires from the partitions to the collector are repaired
  with margin. A first try repaired slew on the routed database instead
  (``repair_design`` with a 10% margin). It rebuffered about 2,400 routed
  nets and took setup from +85 ps to +19 ps, and to -30 ps when the wire
  length limit was raised. It was dropped.
* The stream script names every LEF by its absolute path.
* The whole run that followed still found ``rep_ready`` with no buffer: a
  repair had restructured its port buffer into the AND gate of the output
  register's load enable. The repair stage on the routed database now gives
  every input whose loads are not all buffers a buffer again and holds it.

The table below compares the final stage of run 108 with this run.

==========================  ============  ============
Figure                      Run 108       Run 109
==========================  ============  ============
Worst setup slack (SS)      +88.5 ps      +82.2 ps
Worst setup slack (FF)      +276.6 ps     +269.4 ps
Worst hold slack (SS)       +27.4 ps      +27.2 ps
Worst hold slack (FF)       +5.0 ps       +6.2 ps
Routing overflow            0             0
Router violations           0             0
Cells (taps excluded)       21,521        22,539
Cell area                   3,533 um2     3,615 um2
Tap spread (SS / FF)        9.9 / 6.7 ps  11.2 / 7.1 ps
Insertion (SS / FF)         452 / 297 ps  453 / 297 ps
Skew (SS / FF)              58 / 61 ps    60 / 56 ps
==========================  ============  ============

The tap spread grew by about 1 ps, since the arms on M6 now run beside
twice as many straps.

3. Not done
===========

The sign-off figures of this layout are recorded in the sign-off report and
in the open items, not here.
