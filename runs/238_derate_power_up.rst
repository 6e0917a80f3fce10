..  ==========================================================================
..  238_derate_power_up.rst  Flag memory derate, power-up mend, sign-off
..  ==========================================================================

=====================================================================
Run 238: flag memory derate, register-port power-up mend and sign-off
=====================================================================

1. Flag memories' check derate
==============================

The partition's SDC derates the banks' cell delay and their checks
(``-cell_check 1.10``, early and late), but the top's SDC derated only the
flag memories' cell delay. Every mode of the top, the layout flow that
sources the same file and the hand-off SDC therefore timed the flag
memories' hold at 50 ps and their setup 10% short. The top's SDC now derates
their checks as the partition's does the banks' (commit f6d28fc). The
flat session reads the top's SDC, whose derates name only the top's macros,
so it now applies the partition SDC's bank derate itself, and flat timing
gives the worst setup and hold at each kind of SRAM pin on its own.

What the pins had on the layout of release 2.2 (commit 94769f3, rebuilt
for this comparison), and what they have on the top laid out again with the
derate, top alone with the flow's SDC at the fast corner::

   2.2 layout, old SDC    hold +15.0 ps  u_flag_ram1/wd_in[17]
   2.2 layout, new SDC    hold +10.0 ps  u_flag_ram1/wd_in[17]
   re-laid,    new SDC    hold +22.3 ps  u_flag_ram1/addr_in[1]

No flag memory pin missed, before or after. The derate changes the setup
check at those pins, which the timing-driven placement reads, so the
top's placement took another course (same synthesized netlist and
floorplan, different placed DEF). The scan chains, which are stitched by
location after the first placement, changed with it, and the tree stage's
hold repair then added 621 cells more than on the 2.2 layout. The cause
report (``make buffer-causes-top``) splits the hold buffers as follows.

=================  ==============  =============
Hold buffers       2.2 layout      re-laid top
=================  ==============  =============
data paths         1,114           1,016
shift paths        492             939
other              2               3
all                1,608 (3.63%)   1,958 (4.42%)
=================  ==============  =============

The rise is in the shift paths between the re-stitched chain neighbours,
not at the flag memories. It stays far under the 10% limit. The top's pins
kept every position (788 of 788 equal to the 2.2 layout's DEF), and the
partition's layout is byte for byte that of release 2.2.

2. Register write at power-up
=============================

After a power-up with both resets, the front end's request and fields hold
their power-up values until its synchronized reset clears the request at
the third or fourth ``reg_clk`` edge after ``reg_rst_n`` falls, while the
core's reset ends within about 6 ns. The core then carried out the access
that the fields described. The patch in ``eco/`` now takes ``reg_rst_n``
into the ``clk`` domain through a three-stage synchronizer and holds off
the core's access start while the pin is low (specification, sections 9.2
and 19.3). The new own bench ``tests/power_up_tb.v`` (in the patch, ``make
power-up``) sets the front end to a held write before the resets, leaves
the rest of the top unknown and reads every register. On the ECO copy
without the mend::

   65300: the core started 1 accesses that the master did not make
   641300: CONTROL (0b) reads 00000001, reset value 00000000
   FAIL  power_up control together: 2 errors
   FAIL  power_up threshold together: 2 errors
   FAIL  power_up geometry together: 2 errors
   FAIL  power_up flag_read together: 3 errors
   PASS  power_up control reg_first: every register at its reset value, no access started
   FAIL  power_up control reg_late: 2 errors

With the mend all twelve runs (four writes, three orders) pass. The order
``reg_first`` passes without the mend too, because the front end is then
cleared before the core leaves reset.

A review of the mend by a reviewer outside it gave design review rows 78
to 80. Resets applied apart with ``rst_n`` first still let the core carry
out a held request, and no logic can tell that request from one that
``rst_n`` alone must carry out, so the power-up order is a rule of the
block: ``reg_rst_n`` asserted at least 3 ``clk`` cycles before ``rst_n`` is
released, which covers 800 ps between the pins' paths and one cycle of a
metastable first stage. The reviewer's runs with 300 ps on the new stage's
input and no margin showed the held write carried out, and the bench's
order ``reg_late`` applies the rule's margin without pin skew.

The ECO configuration's mutants on the mended copy caught 29 of 30. The
survivor inverts ``busy & acc_done`` in the logic of ``core_ack`` alone,
which acknowledges an access before it is done and shows at the ports only
when an access takes longer than the acknowledge's two ``reg_clk`` stages.
The crossing proof, whose core finishes after any number of cycles, fails on
that mutant of the base RTL (step 53), and now runs on the patched copy as
well with the hold-off as a free input (``make proof-crossing-eco``, PASS).

3. ECO on the re-laid base
==========================

The ECO stage stopped twice on the new base before it ran through::

   Error: top_eco.tcl, 731 eco: flop u_reg_reset_core_sync.g_stage[1].u_flop reaches no placed cell
   Error: report_eco.tcl, 66 eco: 3 new pins miss setup or hold or have no timed path:
          {spare_regs_INVx1_3/Y ss} {spare_regs_NOR2x1_3/Y ss} {u_tile_dealer.lane_flags\[1\]$_DFF_P_/D ss}

The middle stage of the new synchronizer has only new flops around it, so
it had no place to choose a cluster by. It now takes the places of the
flops next to it along the chain. Lane flag 1 then missed by 26.8 ps: on
the new base its old net comes from a hold buffer (``hold10878``), and the
patch took the buffer's function over its input but chose the buffer's own
output as the nearest carrier of that input, so the buffer stayed in front
of an inverter and a NOR2::

   _18131_/Y (OA332x1)      1067.2
   _18132_/Y (NOR2x1)       1082.5
   hold10878/Y (BUFx2)      1121.4
   spare_regs_INVx1_3/Y     1135.3
   spare_regs_NOR2x1_3/Y    1159.7
   lane_flags[1]/D          1160.8   required 1134.0   slack -26.8

Buffers in that place are now passed through to the gate ahead of them, and
lane flag 1 takes one NOR3 over that NOR2's inputs and the frame copy
(commit 574361d). The stage's own report then gave +16.0 ps at SS and
+13.9 ps hold at FF at that pin.

==================================  ===============  ===============
Figure                              Release 2.2 ECO  This ECO
==================================  ===============  ===============
Spare gates / flops                 21 / 2           29 / 5
Nets rerouted                       49               69
Worst new path, flow estimate SS    +8.5 ps          +16.0 ps
Cells added, removed, moved         0, 0, 0          0, 0, 0
==================================  ===============  ===============

4. Sign-off with record
=======================

``make signoff SIGNOFF_FLAGS=--record THREADS=14`` ran in a fresh clone of
commit 203c3b9 with an empty build folder and HOME. It built both levels
from RTL, the trial and the ECO and the hand-off views, ran the partition's
configuration and then the two tops side by side, and the own checks
(``runs/238_signoff_excerpt.txt``)::

   SIGNOFF PASS ifm_lane: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS ifm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF PASS ifm_top_eco: 30 passed; not applicable: lock, antenna, faults, record
           note: survivor 11 (all): build/eco/src/rtl/ifm_reg_port.v:150: 'busy & acc_done'
           inverted as the condition of 'end else if (busy & acc_done) begin', in the logic
           of u_reg_port.core_ack

The runs wrote their figures to ``runs/signoff.csv``. The clone had no
locked limits beside it, so ``lock`` had nothing to compare, and with
``--record`` the record check writes rather than compares. The figures are
listed below against the release run of the 2.2 layouts (run 237).

==================================  ===============  ===============
Figure                              Run 237          Run 238
==================================  ===============  ===============
Partition setup SS / hold FF        +16.4 / +1.9     +16.4 / +1.9
Base top setup SS / hold FF         +41.2 / +8.0     +37.2 / +5.2
ECO'd top setup SS / hold FF        +19.4 / +7.8     +26.3 / +5.2
ECO'd top worst setup path          lane flags' AND  lane flag 1's NOR3
Nets rerouted                       49               69
Block power                         166.10 mW        166.30 mW
Top standard cells                  12.38 mW         12.57 mW
Top drop VDD / VSS                  0.77% / 0.73%    0.75% / 0.72%
ECO'd top mutants                   30/30, 20/20     29/30, 20/20
==================================  ===============  ===============

Times are in ps. Both tops' least hold at FF is at a collector flop's scan
input from its chain neighbour.

The fresh build's final databases, DEF and GDS of both levels and of the
ECO'd top equal those of the incremental build in the main checkout byte
for byte::

   ifm_lane/6_final.odb       0a0e22a85217828d  equal
   ifm_lane/6_final.def       cc1674216572dfd3  equal
   ifm_lane/6_final.gds       dab4838de685df8c  equal
   ifm_top/6_final.odb        c0b29955aed51182  equal
   ifm_top/6_final.def        7c33cc4eaff0fa92  equal
   ifm_top/6_final.gds        dff22aab1a274a63  equal
   eco/ifm_top/6_final.odb    8325fc5cb04f55ab  equal
   eco/ifm_top/6_final.def    e970c05440567a55  equal
   eco/ifm_top/6_final.gds    4a69b59c1ccb203c  equal

5. Own checks
=============

The same run's own checks all passed (``signoff: every level and every own
check passed``). On the base: the nine proofs (27 tasks), no unknown
control output after reset, the worst flag patterns at 1,040 cycles, the
five directed cases, the floorplan targets, scan shift through every chain
of both levels, hold buffers 3.25% and 4.42%, SLVT 0, clock targets, flat
timing in both modes at both corners and 344 budget margins none negative.
On the ECO'd top and the patched RTL (``make eco-checks``, nine checks at
this commit, before the crossing proof joined them): the same, and the
power-up bench. Flat figures of the ECO'd top::

   PASS  setup            10.8 ps worst, 0.0 ps total negative, func at ss
   PASS  hold             15.8 ps worst, 0.0 ps total negative, func at ss
   PASS  hold              9.0 ps worst, 0.0 ps total negative, func at ff
   PASS  hold_sram        10.7 ps worst at the pins of 32 fakeram_256x64, func at ff
   PASS  hold_sram        22.3 ps worst at the pins of 2 fakeram7_128x64, func at ff
   PASS  budget            6.0 ps least in_min margin at u_lane0, scan_inputs/in
   PASS  tap_spread        6.3 ps at ss, 4.1 ps at ff
   PASS  insertion       483.8 ps at ss, 314.2 ps at ff
   PASS  skew             74.1 ps at ss, 64.3 ps at ff

The power-up bench at this commit ran its first four cases (resets
together). The two other orders joined it after the review (commit
711d523), and the release run ran all twelve.

6. Not run or open
==================

- The power-up bench runs on RTL with the kit's flop models. No simulation
  with delays checked the margin of the power-up rule against the pins'
  real paths.
