..  ==========================================================================
..  235_eco_repair_off.rst  The CONTROL register made on spare cells
..  ==========================================================================

============================================
Run 235: the CONTROL register on spare cells
============================================

1. Patch
========

``make eco-edits`` compared the base's routed netlist with the patched RTL
synthesized by the frozen script (commit 143e3aa)::

   patch_map: changed u_regs.rdata[0]$_DFFE_PP_/D: base net _11288_ OR a new term
   patch_map: changed u_tile_dealer.lane_flags[0]$_DFF_P_/D: base net AND a new term
   patch_map: changed u_tile_dealer.lane_flags[1]$_DFF_P_/D: base net AND a new term
   patch_map: new register u_regs.repair_off$_DFFE_PP_: spare flop
   patch_map: new register u_tile_dealer.frame_repair_off$_DFFE_PP_: spare flop
   patch_map: gates by function: INV 5  NAND2 6  NOR2 3  NOR3 1  AOI21 7  OAI21 1  FLOP 2
   patch_map: 23 logic gates, 2 flops, 3 reconnections, logic depth 5 gates
   patch_map: the base with the edits equals the new netlist at every register, macro and port input on two pattern sets

The lane flags' AND rebuilds the last gate of each old cone from that gate's
inputs, because the old net fed only the register: the two old gates (an
AO32 and an AO33) stay in place without a load. That took an inverter and a
NOR2 and their 20 um of wire off paths that had +58.5 and +53.5 ps.

2. Three attempts
=================

The patch was laid out three times on bases that differed only in the top's
spare clusters. Each attempt is judged by the new paths' slack in the
stage's report.

===================================================  ==============  ====================
Attempt                                              Worst new path  Cause or fix
===================================================  ==============  ====================
Copy loaded on claim or pass, dealer cluster at      -115.6 ps SS    pass term taps a
all dealer registers                                                 full adder's sum
Copy loaded through LOOKUP, dealer cluster at its    -19.0 ps SS     INV and NOR2 on the
control registers, four AOI21 a heavy cluster                        lane flags
Base nets chosen by drive and distance, gates by     +9.9 ps SS      lane flags' last old
output's cluster, last old gate rebuilt                              gate rebuilt
===================================================  ==============  ====================

The first attempt tapped the output of the full adder that compares the
frame numbers for the pass (slew 219 ps), which also slowed the dealer's own
hand-over state. The patch now loads the copy through LOOKUP, which needs no
pass term, and the finder takes strong drivers near the target among the
base nets of one function (design review, rows 73 and 74).

3. Result
=========

``make eco-layout`` took 23 gates and 2 flops of the register block's and
the combiner's clusters and routed 50 nets on M2 to M5, two of them joined
at a tap to their kept upper wiring, in 5 min 50 s with the trial::

   cells_added                      0
   cells_removed                    0
   cells_moved_or_resized           0
   changed_nets                    50
   nets_rerouted                   50
   joined_nets                      2
   layers_changed          M2:413 M3:338 M4:121 M5:26 V1:204 V2:346 V3:148 V4:52

The spares in use are listed below by cluster and function.

=========  =====  ===  =====  ====  ====  =====  ====  ===
Cluster    AOI21  INV  NAND2  NOR2  NOR3  OAI21  Flop  All
=========  =====  ===  =====  ====  ====  =====  ====  ===
regs       3      4    5      1     1     1      0     15
combiner   4      1    1      2     0     0      2     10
=========  =====  ===  =====  ====  ====  =====  ====  ===

The slack of the changed register inputs is listed below, on extracted
wires with the flow's constraints, before (the base) and after.

=================================  ==================  ==================
Pin                                Setup SS, base/ECO  Hold FF, base/ECO
=================================  ==================  ==================
``u_regs.rdata[0]`` D              +144.5 / +77.7 ps   +47.9 / +41.2 ps
``u_tile_dealer.lane_flags[0]`` D  +58.5 / +26.8 ps    +54.1 / +45.1 ps
``u_tile_dealer.lane_flags[1]`` D  +53.5 / +9.9 ps     +54.1 / +46.7 ps
=================================  ==================  ==================

The two spare flops of the combiner's cluster hold CONTROL and the frame
copy. Their clocks arrive 11.4 ps after the top's mean (the stage takes no
spare flop whose clock is early), and the paths from them have +503.7 and
+545.4 ps of setup at SS and +27.7 and +41.5 ps of hold at FF. The whole
ECO'd top has +9.9 ps setup at SS and +9.0 ps hold at FF on the flow's
figures, the base's worst being +9.9 ps as well on another path.

4. Picture
==========

``make picture-eco`` draws the ECO'd top (``runs/img/ifm_top_eco.png``).
The 25 spares in use stand in two groups at the foot of the spine, the
register block's cluster below the flag memories and the combiner's beside
``u_flag_ram0``'s south-east corner, and the ECO's own nets run between
them and up the spine to the dealer's lane register at the band's top edge.
The other ten clusters are untouched, and no wire of the ECO reaches the
partitions.

Not checked here: the sign-off of the ECO'd top, which follows in run 236.
