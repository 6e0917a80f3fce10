..  ==========================================================================
..  232_entry_leaves.rst  Tile entry leaves from a global route
..  ==========================================================================

==============================================
Run 232: tile entry leaves from a global route
==============================================

1. Lateness after the bank gates
================================

The global route of the partition's built tree is now taken after the bank
gates hang on it. It reads the leaves of the tile entry register at the
south edge as follows (clock stage log)::

   clock tree: fast to slow ratio 0.507 on global route
   clock tree: entry leaf clkbuf_leaf_15_clk 4.5 ps (slow) and 4.3 ps (fast) from the mean on global route
   clock tree: entry leaf clkbuf_leaf_21_clk 51.6 ps (slow) and 30.1 ps (fast) from the mean on global route
   clock tree: entry leaf clkbuf_leaf_22_clk 87.3 ps (slow) and 56.3 ps (fast) from the mean on global route
   ... clkbuf_leaf_23_clk to clkbuf_leaf_28_clk alike ...

On placement estimates the same leaves read 70 ps late, so the placement
estimate is 15 to 17 ps early at SS on that branch.

2. Three attempts
=================

Each attempt moved the late leaves up the tree and was judged by the flat
clock targets (``make clock-targets``) and the flow's setup.

==========================================  =========  =========  ========
Attempt                                     Skew SS    Skew FF    Setup
==========================================  =========  =========  ========
Shift that centres SS and FF lateness       122.1 ps   -          -
Least step within 30 ps at both corners     98.0 ps    68.5 ps    -2.2 ps
Least step, own buffer, banks hung again    73.0 ps    59.5 ps    0.0 ps
==========================================  =========  =========  ========

The first two put seven leaves onto ``clknet_leaf_6_clk``, which also drives
``clkbuf_3_0_0_clk``. Every sink below that net slowed with the load, the
latest flop went from 271.2 to 320.4 ps on placement estimates, and the
banks, which follow the latest flop, with it (latest sink 522.2 ps, skew
122.1 ps, in the first). The clock stage now hangs leaves that move onto one
net on a buffer of their own below it (``clkbuf_entry_0``), which gives that
net one load, and hangs the bank gates again on the final tree::

   clock tree: 7 entry leaves on clknet_leaf_6_clk now hang on clkbuf_entry_0 below it
   clock tree: entry leaf clkbuf_leaf_22_clk at -24.2 ps from the mean on placement

3. Computed figure against the routed one
=========================================

The shift is computed per leaf from the global route. The routed lateness of
the same leaves, read on extracted wires of the final partition by
``scripts/entry_leaves.tcl``, is listed below.

=================  ==============  ==============  ==================
Leaf               Global route    Predicted       Routed, extracted
                   SS / FF         SS / FF         SS / FF
=================  ==============  ==============  ==================
clkbuf_leaf_15     +4.5 / +4.3     not moved       -16.9 / -4.8
clkbuf_leaf_16     +8.8 / +6.2     not moved       -9.4 / -1.7
clkbuf_leaf_21     +51.6 / +30.1   +27.3 / +17.8   -38.9 / -15.3
clkbuf_leaf_22     +87.3 / +56.3   -31.9 / -4.1    -26.1 / -10.3
clkbuf_leaf_27     +84.8 / +55.4   -29.8 / -2.7    -29.9 / -11.9
=================  ==============  ==============  ==================

The predictions for the moved leaves hold within 12 ps at SS (their own
buffer adds delay that the prediction does not know, and the mean moves with
the later repairs), while the two lightly loaded leaves that stayed or took
one step came out 20 to 66 ps earlier than predicted. Every entry leaf stands
within 40 ps of the mean at both corners, as the sign-off requires.

4. Result
=========

Flat over both levels (``make clock-targets flat-timing``): tap spread 6.8
and 4.8 ps, insertion 481.8 and 312.9 ps, skew 73.0 and 59.5 ps at SS and
FF, flat setup +9.6 ps, flat hold +12.7 ps at SS, every budget margin met in
all four instances (least +1.7 ps, ``scan_inputs`` in_min at ``u_lane1``),
hold cells 3.28% and 3.47% of cell area, no SLVT cell. Release 2.1 had skew
65.3 and 51.7 ps and a least budget margin of +6.4 ps (run 227).
