..  ==========================================================================
..  234_eco_trial.rst  Trial patch of two spare inverters
..  ==========================================================================

===========================================
Run 234: trial patch of two spare inverters
===========================================

1. Patch
========

The method of the metal-only ECO (specification, section 19.4) was first run
on a trial patch that changes no function: two spare inverters in series in
front of the D input of ``u_regs.rdata[0]``, the register that the real
patch changes. ``make eco-trial-edits`` finds the register by name in the
base netlist and checks the patched netlist equal to the base on two pattern
sets::

   patch_map: base build/ifm_top/6_final.v: 21345 cells, 328 free spares
   patch_map: trial in front of u_regs.rdata[0]$_DFFE_PP_/D (net _11288_): INV 2, reconnections 1
   patch_map: the base with the 2 trial gates equals the base on two pattern sets

``make eco-trial`` then ran the layout stage on the base's routed top
(commit 143e3aa, 8 threads) in 1 min 50 s, most of it the GDS.

2. Result
=========

The stage took the two inverters of the register block's cluster nearest
the register and routed only the four nets that changed, on M2 to M5, in a
session of its own with every other net held as special wiring::

   gate  function  spare               cluster  distance_um
   g1    INV       spare_regs_INVx1_6  regs     9.892
   g2    INV       spare_regs_INVx1_1  regs     5.197

   cells_added                      0
   cells_removed                    0
   cells_moved_or_resized           0
   changed_nets                     4
   nets_rerouted                    4
   layers_changed          M2:120 M3:75 M4:14 M5:2 V1:54 V2:72 V3:18 V4:4
   PASS  eco_wiring  cells, ports, supply and every held net as in the base,
         4 changed nets kept their wiring on M6 to M9

The four nets are the register's old D net, the two new nets between the
inverters and the register, and the cluster's tie net, which lost two
loads. No wire on M6 to M9 and no via from V5 up changed, and the router and
the final layout's check found no violation.

The slack through the register's D input is listed below, on extracted
wires with the flow's constraints, in the base (a session on the base's
final database) and after the trial (the stage's report).

==========================  ===========  ===========
Figure                      Base         Trial
==========================  ===========  ===========
Setup at SS                 +144.5 ps    +98.3 ps
Hold at SS                  +110.5 ps    +148.6 ps
Setup at FF                 +465.1 ps    +441.8 ps
Hold at FF                  +47.9 ps     +67.0 ps
Whole top, setup / hold     +9.9 / +9.0  +45.1 / +9.0
==========================  ===========  ===========

The whole top's setup is +45.1 ps in the trial's own report against the
base's +9.9 ps, because the report times the trial's top alone, whose worst
path is a different one; the base's worst path is not touched. A rerun of
the stage from the same inputs gave the same database, DEF, netlist and GDS
byte for byte (at 8 and at 4 threads, on the development base).

Not run on the trial: the sign-off, which was run on the real ECO (run 236).
