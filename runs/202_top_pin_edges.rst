..  ==========================================================================
..  202_top_pin_edges.rst  Top routing at the partitions' pin edges
..  ==========================================================================

================================================
Runs 202 to 206: top routing at the pin edges
================================================

1. Failure
==========

Run 202 built both levels with the repair product over two stages and the
scan outputs' own share (commit d7571e2 with the constraints of run 201).
The partition met timing on its own (+9.0 ps setup, +10.0 ps hold, 39,598
cells), but the top router ended with 217 violations, and the extraction of
the flat checks refused the layout.

.. code-block:: text

   [WARNING DRT-9910] 202 violations are left after 5 rounds; this call does not close the route.
   [ERROR RCX-0577] 14 faults of the layout; no parasitics are kept.

The violations lay in two rows, on M6 at y = 84.7 um and on M5 at y = 192.4
um, the south edges of the lower and upper pairs, where every ``tin_`` and
``tout_`` pin stands. They repeated every 5.4 um along the edges, between
the ``tout_`` nets of neighbouring pins (end-of-line keep-out, spacing and
shorts).

2. Diagnosis
============

The partition grew to 95.85 um at 800 ps (92.61 um in release 1.2), which
moved the lower pair up to y = 84.72 um and the upper pair to 192.53 um. Two
supply structures then met the pin edges. The listing of the special wires
around one violation (x = 111 um) showed both.

- A pair of the core grid's M6 straps ran at y = 84.08 and 84.464 um, the top
  of the VDD strap 0.11 um below the lower pair's edge, and the core M5 straps
  rose to it. The upper pair's edge lay on such a pair.
- The partition's M8 straps fall where its height puts them, and a VSS strap
  lay 0.665 um above the edge. The grid joined it by stacks to the ends of the
  core M5 straps just below the edge (V5 to V7 at y = 84.605 um), with their
  M6 and M7 pads.

Two changes were tried first on a wrong reading. Run 203 kept the partition's
pins off its own M5 straps (225 violations), and run 204 removed the stacks
from the edge up into the partition only (235). Both were taken back.

3. Fix
======

The core grid's M6 pairs now stand half a pitch from both pairs' south edges,
an offset taken from the placed partitions (``flow/top/power.tcl``; run 205:
261 violations, the M8 stacks still there). The grid script then removes
every stack via and pad from 1.5 um below to 2 um above each south edge, over
the partition's width, and cuts the M5 straps that end in that band back to
its foot. The M8 straps stay, with their stacks further in. A first try of
run 206 left the stacks' pads and landings in the band unconnected, and the
final stage's connectivity check stopped it (PSM-0069, 312 parts of VSS cut
off), so they are removed too.

.. code-block:: text

   M6 pairs at offset 5.052 um, partition edges at 2.640 and 2.448 um of the pitch
   removed 936 stack vias and pads and cut back 312 M5 straps at the partitions' pin edges
   [INFO DRT-9903] check_drc: 0 violations.

4. Figures
==========

The runs are listed below with the flow's own figures of the top.

=====  ==============================================  ==========  =========  ======
Run    Change                                          Violations  Setup SS   Hold FF
=====  ==============================================  ==========  =========  ======
202    repair split, scan output share                 217         +5.0 ps    +9.1 ps
203    partition pins off its own straps (taken back)  225         +11.0 ps   +9.0 ps
204    stacks above the edge removed (taken back)      235         +11.0 ps   +9.0 ps
205    M6 pairs half a pitch from the edges            261         --         --
206    stacks and pads in the edge band removed        0           +11.6 ps   +9.1 ps
=====  ==============================================  ==========  =========  ======

Run 206 routed clean and the flat checks ran on it: setup +10.5 ps and hold
+28.8 ps at SS, hold +9.1 ps at FF, tap spread 11.4 ps, insertion 458.4 ps,
skew 64.4 ps. The static drop with the fewer stacks was not measured in these
runs. It is the sign-off's (run 210). The port budgets failed in run 206,
which run 207 describes.
