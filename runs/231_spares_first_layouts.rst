..  ==========================================================================
..  231_spares_first_layouts.rst  First layouts with spare cells
..  ==========================================================================

=============================================
Run 231: first layouts with spare cells
=============================================

1. Spares and outline
=====================

The placement stages of both levels now make spare clusters after the first
global placement (specification, section 19.1). The partition's floorplan
counts their area, and its outline grew by two rows::

   outline 210.00 x 95.85 um, 347 rows, cells 4879.8 um2 with 46.9 um2 of spares, banks 5617.9 um2
   spares: 420 cells                  (partition: 408 spares and 12 tie cells)
   scan chain 0: 1579 flops ... scan chain 3: 1577 flops

At the top the first clock stage stopped at its placement check, because
the tap buffers below the upper partitions' clock pins landed on the
middle channel's clusters::

   [WARNING DPL-0005] Overlap check failed (2).
    clock_tap_u_lane0 (BUFx16f_ASAP7_75t_L) overlaps spare_channel_west_INVx1_2 (INVx1_ASAP7_75t_L)
    clock_tap_u_lane1 (BUFx16f_ASAP7_75t_L) overlaps spare_channel_east_INVx1_2 (INVx1_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Those clusters now stand at the outer quarter of the upper partitions
(commit aefe7f0).

The partition's first sign-off run stopped reading its final netlist,
because each tie cell had the name of its net::

   ERROR: Cannot add cell `\spare_c0b0_tie' because a signal with the same name was already created

The tie cells are now ``spare_<cluster>_tielo`` on nets
``spare_<cluster>_tie`` (commit aefe7f0).

2. Sinkless tree buffers
========================

The clock stage's new check was run on release 2.1's final partition, which
keeps the two tree buffers that its leaf moves left without a sink. It stops
there, and the removal takes both out::

   Error: sinkless_probe.tcl, 4 clock tree: 2 tree buffers drive no sink: clkbuf_6_2__f_clk clkbuf_6_3__f_clk
   clock tree: clkbuf_6_2__f_clk drives no sink and is removed
   clock tree: clkbuf_6_3__f_clk drives no sink and is removed
   clock tree: 2 tree buffers without a sink removed
   clock tree: every tree buffer drives a sink

3. Tile entry register
======================

The first partition with spares replaced release 2.1's fixed 25 ps advance
of the tile entry leaves by a target computed from a global route taken
right after the tree was built, which read the entry registers 8.1 ps (SS)
and 9.6 ps (FF) after the mean and moved no leaf. The routed partition then
missed setup at the flow's check by 21.2 ps on every ``tin_`` entry path,
each carrying six hold buffers::

   Startpoint: tin_data[162] (input port clocked by clk)
   Endpoint: u_tile_write.entry_data[162]$_DFF_P_
      257.7  257.7   clock network delay (propagated)
      492.0  749.7 v input external delay
       52.1  803.4 v port_buffer6105/Y (BUFx4_ASAP7_75t_R)
      ... six hold buffers of about 42 ps ...
                            1054.4   data arrival time
                            1033.2   data required time
                             -21.2   slack (VIOLATED)

At FF the same register's clock came 83 ps after the register nearest the
mean (219.7 against 137.0 ps), through ``clkbuf_3_0_0_clk``, a 55 fF net
with 50 ps of mostly wire delay at FF. The bank gates are hung on the tree
after the leaves move, and four of them had gone onto that net, so the
entry branch's wires grew after the global route had read it. Hold at the
inputs, which may change 20 ps before the mean, needed the six buffers, and
setup at SS lost what they cost. Run 232 reads the entry leaves after the
bank gates hang.

4. Figures
==========

The flow's figures of the first builds are listed below (stage 6_final,
flow estimates).

====================================  ========  =========  ========
Build                                 Setup     Hold       Cells
====================================  ========  =========  ========
Partition, first with spares          -21.2 ps  -1.3 ps    41,204
Release 2.1 partition (run 227)       0.0 ps    +2.2 ps    39,839
====================================  ========  =========  ========

Not checked here: sign-off, since the netlists could not be read until the
tie cells were renamed.
