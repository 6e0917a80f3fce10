..  ==========================================================================
..  226_clock_gating_layout.rst  Layouts with the flop clock gates
..  ==========================================================================

==========================================
Run 226: layouts with the flop clock gates
==========================================

1. Setup
========

The RTL of runs 223 (partition) and 224 (top) was joined with the SRAM gates
of run 225 and built from synthesis to GDS on 4 to 8 threads, seven times
while the clock stage of both levels was changed. Each layout was judged by
the flow's reports, the own checks ``make clock-targets`` and ``make
flat-timing`` and the sign-off's power alone. The steps and their causes are
listed below in order.

2. Steps
========

The top named only ``clock_top_net`` and ``reg_clk`` to the tree builder.
A list of nets leaves a net behind a gate without a tree, so each of the 23
new top gates drove up to 267 flops alone, and the clock stage stopped with
setup at -1,458 ps on the tile stage and 13,771 hold misses. The gated nets
were named, and the gated registers then came out 60 to 190 ps after the
free ones, because the tree builder balances a gate by the time behind it
only where that tree exists already. Moving each gate up the tree toward the
free registers did not close that, even at the root of the register tree
(gated registers 65 to 215 ps late), since the collector's entry gates stood
by their enable logic and their trees ran 150 um to registers beside the
partition pins. The gates were moved to the centre of their registers, and
the gated trees are now built before the register tree in a call of their
own, after which the register tree balanced them within -7 to +10 ps at SS.

The skew over both levels then read 101.9 ps against the limit of 100 ps.
The latest sink was a bank, clocked 25 ps after the partition's latest flop
as in release 2.0. The banks now stand level with the latest flop.

At FF the top's gated registers stood 39 ps after the mean arrival that the
port delays count from, because the RTL's RVT gate was balanced at SS
against the LVT tree. The dealer's tile capture register took the tile_
pins behind such a gate, and the top's hold repair in the clock stage ran
out of buffers on about 1,000 scan and port paths. The flop gates at the top
are now sized to the tree's flavour (ICGx2, LVT), and the capture register
went back to the free clock in the RTL, giving up an estimated 0.13 mW.

The same two-call tree and LVT gates in the partition moved its free
registers and reset flop against the mean arrival, and its port paths then
missed setup by 16.0 ps (``tout_valid``) and 6.3 ps (``rst_n`` behind eight
hold cells). The partition keeps one call, in which the tree builder
balances its gated branches itself, with the RTL's gates.

Last, the budget check found the wires from ``u_lane2``'s tile outputs to
the collector 47.6 ps over the top's share, while flat setup met with +67.0
ps on that path. The partition's timing view gives the time that the
partition uses, about 115 ps less than its 240 ps share, so the top flow
saw no need to repair the wire, a chain of seven BUFx2 cells with slews up
to 98 ps. The top flow now times every partition output as if the partition
used its whole share, on the late arc of the slow corner only.

3. Result
=========

The final layout of this run was built at commit bc90e23. The figures are
listed below beside those of release 2.0 (run 219).

==================================  ==============  ==============
Figure                              Release 2.0     Run 226
==================================  ==============  ==============
Partition, setup / hold, flow       +9.8 / +2.7 ps  +1.3 / +4.9 ps
Top, setup / hold, flow             +47.7 / +9.1    +35.1 / +8.7
Flat setup, func SS                 +13.8 ps        +9.5 ps
Flat hold, SS / FF                  +23.7 / +9.1    +20.7 / +6.8
Least budget margin                 +9.1 ps         +5.9 ps
Tap spread SS / FF                  4.3 / 3.3 ps    6.8 / 4.9 ps
Insertion SS / FF                   457.0 / 297.5   503.8 / 309.7
Skew SS / FF                        57.7 / 53.2     85.4 / 47.8
Hold buffers, partition / top       2.84% / 2.54%   3.92% / 4.90%
Partition outline                   210 x 96.12 um  210 x 95.31 um
Partition power                     64.70 mW        37.25 mW
Partition standard cells            12.57 mW        7.65 mW
Top's own power                     32.75 mW        17.48 mW
Top's standard cells                21.75 mW        12.51 mW
Block power                         291.5 mW        166.5 mW
==================================  ==============  ==============

The partition's outline follows its netlist at 54%, so the die is 436 x 289
um against 436 x 291 um. Every clock target, budget and flat timing figure
is met. Skew rose by 27.7 ps at SS, because the gated trees add a gate's
delay that the free branches match only in part, and the hold cells rose,
mostly on scan paths between gated and free registers.

4. What was not checked
=======================

The sign-off command was run on power alone, and the block figure is the
top's own power plus four copies of the partition's, added by hand. The full
sign-off runs follow in run 227.
