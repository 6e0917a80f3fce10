..  ==========================================================================
..  112_top_signoff.rst  Whole sign-off run of the top
..  ==========================================================================

==================================
Run 112: whole sign-off of the top
==================================

1. Result
=========

The layout of run 110 was judged in full with ``signoff run
signoff/ifm_top.toml -j 6 --record --out build/signoff/ifm_top``, both modes
and all corners, with the partition's passing run (run 009) below it. Of 29
checks 27 passed, among them levels, crossings, slack, clocks, electrical,
lvs, routing and gate simulation. The run failed on drc, and the ground drop
stayed open.

.. code-block:: text

   fail rule/M6.W.2: 753 of 'Max. vertical width of M6 : 640nm' at (252.54, 186.24) ...
   fail rule/V7.M7.EN.1: 139 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   fail drop/VSS: 1.5921 % (at most 1.5), 11.1 mV at u_lane1 (327.948, 250.373)
   SIGNOFF FAIL ifm_top (not signed off): 27 passed; failed: drc; open: ir

2. Diagnosis
============

Both rule markers sit on the via stacks from the top's M8 straps down to the
partitions' M5 straps. A stack takes its M6 and M7 landing pads from the
overlap of the 0.12 um M5 strap with the 1.6 um M8 strap, so the M6 pad is
1.6 um tall against a 640 nm maximum, and the V7 cuts lack enclosure on two
opposite sides. The earlier whole run on the layout of run 109 did not reach
its drc result, so it is not known whether the denser M8 grid of run 110 added
markers or only more of them.

3. Next step
============

Narrow the M8 straps of the partition grid to at most 0.64 um, or build the
stacks from M5 to M6 and from M6 up with pads of their own, then repeat the
drc, ir and levels checks. Both rows stand in the pending list with their
figures.
