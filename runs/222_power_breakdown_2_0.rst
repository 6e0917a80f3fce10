..  ==========================================================================
..  222_power_breakdown_2_0.rst  Power of release 2.0 by class and unit
..  ==========================================================================

=============================================
Run 222: power breakdown of release 2.0
=============================================

1. Setup
========

``make power-breakdown`` at commit a83630f was pointed with ``BUILD`` at the
build of run 219, the fresh clone of commit c68592f that the release was
signed off on. It read each level's sign-off power table (one line per
instance), activity, report and configuration with the final netlists, and
wrote nothing into that build. It took 22 s on one thread, and every sum met
the sign-off's figure within 0.01 mW.

The sign-off measured the power at the typical corner in the functional mode
on the testbench workload (test=workload, 125,639 cycles of 800 ps), from an
activity of a run without cell delays, so glitch power is left out. The
partition's activity is that of ``u_lane0`` in the top's testbench. To the
power of each SRAM's Liberty view the sign-off adds the fixed power of the
configuration's ``[power]`` table, 3 mW for each ``fakeram_256x64`` and 2 mW
for each ``fakeram7_128x64``. These are the SRAM adders below.

The clock network was found by connectivity. Every clock pin's net was
followed back through buffers and inverters to a clock gate or a port, and
each cell on the way is a clock buffer. Repair buffers are buffers and
inverters that layout added (not in the synthesized netlist) and that are
off the clock network. Every other standard cell counts as other cells. The
sums of clock gates and buffers, of flops and of the rest each met the
sign-off's own clock, sequential and combinational figures within 0.01 mW.

2. Partition
============

2.1 Classes
-----------

The power of one partition by class is listed below. The class lines hold
internal and switching power only. Leakage of every class is its own line, so
the lines sum exactly to the sign-off figure of 64.695 mW.

==================  ======  ===========  ============  =========  =====
Class               Cells   Internal     Switching     Power      Share
==================  ======  ===========  ============  =========  =====
SRAM Liberty        8       26.902 mW    0.192 mW      27.094 mW  41.9%
SRAM adders         8                                  24.000 mW  37.1%
Flops               6,288   5.832 mW     0.381 mW      6.213 mW   9.6%
Clock gates         5       0.004 mW     0.002 mW      0.006 mW   0.0%
Clock buffers       214     0.707 mW     1.714 mW      2.421 mW   3.7%
Repair buffers      5,488   0.598 mW     1.491 mW      2.089 mW   3.2%
Other cells         28,735  0.745 mW     1.070 mW      1.815 mW   2.8%
Leakage                                                1.057 mW   1.6%
Sum                 40,738                             64.695 mW
==================  ======  ===========  ============  =========  =====

Of the leakage, 1.031 mW is in the SRAM views (0.129 mW each) and 0.025 mW in
standard cells. With their leakage the SRAMs draw 52.1 mW (28.1 mW Liberty
and 24 mW adders) and the standard cells 12.6 mW: flops 6.2 mW, clock gates
and buffers 2.4 mW, repair buffers 2.1 mW and other cells 1.8 mW.

2.2 Units
---------

The partition's units are listed below, with leakage. Flops belong to the
unit of their instance name. Synthesis leaves most logic without a unit name,
so each such cell is counted with the unit of the nearest flop, clock gate or
SRAM that it feeds. Cells that layout added keep a row of their own. Changes
is the mean share of cycles in which a flop's output changes over the
workload, which is a lower bound of the share in which it must load.

==================  ======  =====  =====  =======  =========  =========
Unit                Cells   Flops  Gated  Changes  Flops      Unit
==================  ======  =====  =====  =======  =========  =========
u_bank_array        577     0      0               0.000 mW   28.326 mW
u_chain             111     53     0      0.0%     0.082 mW   0.082 mW
u_floor             3,777   1,003  0      1.9%     1.550 mW   1.658 mW
u_logmag            1,576   226    0      28.0%    0.491 mW   0.987 mW
u_median            1,154   190    0      14.6%    0.351 mW   0.592 mW
u_repair            19,548  2,006  1,955  3.6%     1.506 mW   2.036 mW
u_reset             1       1      0      0.0%     0.002 mW   0.002 mW
u_tile_read         3,677   1,489  1,426  8.0%     1.304 mW   1.430 mW
u_tile_write        2,378   1,296  1,024  6.9%     0.896 mW   0.902 mW
ifm_lane module     296     24     0      0.0%     0.036 mW   0.090 mW
Added by layout     7,643   0      0               0.000 mW   4.591 mW
SRAM adders                                                   24.000 mW
Sum                 40,738  6,288  4,405  6.2%     6.217 mW   64.695 mW
==================  ======  =====  =====  =======  =========  =========

2.3 Clock gates and SRAMs
-------------------------

Five clock gates hold 4,405 of the 6,288 flops (70.1%). Each gate is listed
below with the flops and clock buffers below it and the duty of its enable
(ENA), the share of the workload in which it is 1.

===============================  =====  ========  =======  ========  ======
Gate                             Flops  Flops     Buffers  Buffers   Duty
===============================  =====  ========  =======  ========  ======
u_repair.u_head_gate.u_icg       257    0.121 mW  11       0.035 mW  0.1630
u_repair.u_stage_gate.u_icg      1,698  1.306 mW  52       0.514 mW  0.4566
u_tile_read.u_window_gate.u_icg  1,426  1.208 mW  41       0.384 mW  0.4566
u_tile_write.u_flag_gate0.u_icg  512    0.135 mW  18       0.048 mW  0.1630
u_tile_write.u_flag_gate1.u_icg  512    0.135 mW  18       0.050 mW  0.1630
===============================  =====  ========  =======  ========  ======

A gated flop draws 0.66 uW on average (2.905 mW in 4,405 flops) and an ungated
one 1.76 uW (3.312 mW in 1,883 flops). The 140 buffers below the gates draw
1.032 mW, and the 74 between the clock port and the gates, the SRAMs and the
ungated flops 1.39 mW.

No SRAM is behind a clock gate. The SRAMs are listed below with the duty of
their chip enable (``ce_in``) and the cycles in which it is 1. Each bank is
enabled in 20,480 of 125,639 cycles (16.3%).

===========================  ======  ======  =========  ========
SRAM                         Duty    Cycles  Liberty    Adder
===========================  ======  ======  =========  ========
u_bank_array.u_bank0.u_sram  0.1630  20,480  3.529 mW   3.000 mW
u_bank_array.u_bank1.u_sram  0.1630  20,480  3.531 mW   3.000 mW
u_bank_array.u_bank2.u_sram  0.1630  20,480  3.520 mW   3.000 mW
u_bank_array.u_bank3.u_sram  0.1630  20,480  3.522 mW   3.000 mW
u_bank_array.u_bank4.u_sram  0.1630  20,480  3.501 mW   3.000 mW
u_bank_array.u_bank5.u_sram  0.1630  20,480  3.500 mW   3.000 mW
u_bank_array.u_bank6.u_sram  0.1630  20,480  3.511 mW   3.000 mW
u_bank_array.u_bank7.u_sram  0.1630  20,480  3.512 mW   3.000 mW
===========================  ======  ======  =========  ========

The Liberty view of ``fakeram_256x64`` charges 1.345 pJ on each rising and
each falling edge of ``clk``, enabled or not, which is 3.36 mW at 1.25 GHz.
Its other pins add less than 0.03 mW, and its leakage is 0.129 mW.

3. Top and block
================

The top's own cells by class are listed below on the same terms as section
2.1, followed by the four partition copies.

==========================  ======  ===========  ============  ==========  =====
Class                       Cells   Internal     Switching     Power       Share
==========================  ======  ===========  ============  ==========  =====
SRAM Liberty                2       6.732 mW     0.014 mW      6.746 mW    2.3%
SRAM adders                 2                                  4.000 mW    1.4%
Flops                       5,643   9.152 mW     0.627 mW      9.779 mW    3.4%
Clock gates                 0                                  0.000 mW    0.0%
Clock buffers               246     1.067 mW     2.612 mW      3.679 mW    1.3%
Repair buffers              6,716   1.528 mW     4.728 mW      6.256 mW    2.1%
Other cells                 9,469   0.523 mW     1.506 mW      2.029 mW    0.7%
Leakage                                                        0.264 mW    0.1%
u_lane0 to u_lane3, each                                       64.695 mW   22.2%
Sum                                                            291.534 mW
==========================  ======  ===========  ============  ==========  =====

The top's own standard cells draw 21.75 mW with their leakage: flops 9.78 mW,
clock buffers 3.68 mW, repair buffers 6.26 mW and other cells 2.03 mW. The
two flag memories draw 7.00 mW in their Liberty views (0.258 mW of it
leakage) and 4 mW of adders.

The block figure of 291.534 mW is the top run's own cells (21.749 mW), flag
memories (7.004 mW) and adders (4.000 mW) plus four copies of the
partition's figure. The report says so in a note of its power check ("each
ifm_lane counts with the 64.7 mW of its own run"), and its macro figure of
269.785 mW holds the flag memories, their adders and the four copies of
64.695 mW. All four copies therefore carry the activity of ``u_lane0``.

The top's units are listed below on the same terms as section 2.2.

========================  =======  ======  ======  =======  =========  ==========
Unit                      Cells    Flops   Gated   Changes  Flops      Unit
========================  =======  ======  ======  =======  =========  ==========
u_collector               7,260    3,057   0       8.4%     4.915 mW   6.227 mW
u_core_reset_sync         2        2       0       0.0%     0.003 mW   0.003 mW
u_flag_combiner           973      214     0       0.2%     0.318 mW   7.330 mW
u_reg_port                506      157     0       0.0%     0.127 mW   0.127 mW
u_reg_reset_sync          2        2       0       0.0%     0.000 mW   0.000 mW
u_regs                    751      198     0       0.0%     0.298 mW   0.305 mW
u_rfft_input              402      271     0       36.8%    0.612 mW   0.648 mW
u_tile_dealer             3,847    1,215   0       20.7%    2.316 mW   2.721 mW
u_tile_stage_lower        524      261     0       31.8%    0.590 mW   0.720 mW
u_tile_stage_upper        263      261     0       31.8%    0.593 mW   0.593 mW
ifm_top module            11       5       0       0.0%     0.008 mW   0.008 mW
Added by layout           7,535    0       0                0.000 mW   10.070 mW
SRAM adders                                                            4.000 mW
Sum, top's own            22,076   5,643   0       13.7%    9.781 mW   32.753 mW
u_lane0 to u_lane3, each  40,738   6,288   4,405   6.2%     6.217 mW   64.695 mW
Sum, block                185,028  30,795  17,620           34.648 mW  291.534 mW
========================  =======  ======  ======  =======  =========  ==========

The flag memories are enabled in 17,416 cycles (``u_flag_ram0``, duty
0.1386, 3.506 mW) and 8,708 cycles (``u_flag_ram1``, duty 0.0693, 3.498 mW)
of the 125,639, and neither is behind a clock gate.

4. Where the power goes
=======================

Over the block, the SRAM views draw 119.5 mW (41.0%), the adders 100.0 mW
(34.3%) and the standard cells 72.0 mW (24.7%). Of the standard cells' power,
flops draw 34.6 mW, clock gates and buffers 13.4 mW, repair buffers 14.6 mW
and other cells 9.4 mW. The adders are fixed by the configuration for each
SRAM instance, and none of the planned changes touches them.

The levers of the next release touch these lines:

- A clock gate in front of each SRAM, enabled only in its access cycles,
  touches the SRAM Liberty line, which is almost all the clock-edge charge.
  At the duties of this run the clock part of a bank would fall from 3.36 to
  about 0.55 mW, which is about 22.5 mW a partition, and the flag memories'
  from 6.7 to about 0.7 mW. That is an estimate of about 96 mW over the
  block from the figures of this run, before the gates' own power.
- Flop clock gating where registers hold for most cycles touches the flops
  line. An ungated flop draws 1.76 uW in the partition and 1.73 uW at the
  top (9.781 mW in 5,643 flops), a gated one 0.66 uW. The ungated registers
  that change least are u_floor (1,003 flops, 1.55 mW, 1.9%), u_chain (53
  flops, 0.0%) and, at the top, u_collector (3,057 flops, 4.92 mW, 8.4%),
  u_regs, u_reg_port and u_flag_combiner (569 flops, 0.74 mW, at most
  0.2%). u_tile_dealer changes in 20.7% of cycles, and the tile stages,
  u_rfft_input and u_logmag in 28% to 37%.
- Clock buffers under the new gates touch the clock buffers line (2.42 mW a
  partition, 3.68 mW at the top). In the partition, the 140 buffers below
  the five gates draw 1.03 mW and the 74 others 1.39 mW. No top buffer is
  below a gate.
- Operand isolation touches the other cells (1.83 mW a partition, 2.03 mW at
  the top) and the part of the repair buffers that sits on datapath nets.
  The logic of u_repair draws 0.53 mW and that of u_logmag 0.50 mW beside
  their flops.
- Fewer and smaller repair buffers on the long top nets touch the top's
  repair buffers line, 6.26 mW in 6,716 buffers, of which 4.73 mW is
  switching power. It is 29% of the top's own standard-cell power.
- Vt recovery touches the leakage line, where standard cells leak only
  0.025 mW a partition and 0.006 mW at the top at this corner. The SRAM
  views' leakage of 1.031 mW a partition is fixed by the kit.

5. Failure of the report
========================

The report was run on a copy of the release build's inputs in which one file
was damaged at a time, and each run failed with make's exit status 2. A
figure made unreadable in the partition's power table gave ``FAIL
power_breakdown ... line 193823: unparsed figure``. One SRAM line made 0.05 mW
higher, consistent in itself, gave ``FAIL power_breakdown ifm_lane: the lines
of the power table give 34.839 mW against internal_power_mw of 34.789 mW``.
A missing activity file of the top, a flag memory removed from the top's
power table and a broken instance in the top's final netlist each failed with
the file or instance named. The undamaged copy passed.
