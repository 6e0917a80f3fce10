============================
Dibang-IFM Integration Notes
============================

1 Block and outline
===================

Dibang-IFM is delivered as one hard block, ``ifm_top``, with the partition
``ifm_lane`` placed in it four times (``u_lane0`` to ``u_lane3``). It takes
the range-FFT stream at the north edge, reads cube tiles and returns them
repaired at the inner edges of the notch, and has its register port, clocks,
resets and most scan ports at the south end of the spine. The spine runs up
the middle of the block at x = 218 um. The ports, transfer rules and
registers are given in the Dibang-IFM Interface, and the behaviour in the
Dibang-IFM Specification.

Release 2.2 hands over the partition and the top closed at a core clock of
1.25 GHz (800 ps), with spare cells at both levels and the CONTROL register
added to the top by a metal-only ECO (section 14). The outline of its
layouts (run 233) is listed below.
Coordinates in this document are measured from the lower left corner of the
die.

====================  ===========================================================
Item                  Value
====================  ===========================================================
Boundary              436 x 291 um rectangle, 126,876 um²
Notch                 southeast corner, 87.20 x 72.75 um, x = 348.8 to 436 um,
                      y = 0 to 72.75 um
Area outside notch    120,532 um², against a goal of at most 132,500 um²
Partitions            210 x 95.85 um each, 20,128 um² against a goal of at most
                      21,200 um², in mirrored pairs about the spine as in the
                      Dibang-IFM Specification, section 10
SRAM macros           32 banks in the partitions, 2 flag memories at the top
====================  ===========================================================

The notch belongs to the cube-memory controller. The block places no cell in
it. Its routing blockages stand 0.1 um inside the notch's two inner edges, so
that the pins on M4 to M7 that end on those edges keep their spacing, and the
block's wires on M2 to M5 use that 0.1 um strip in places. The controller
must therefore keep 0.1 um plus its own spacing from those edges. The block's
M8 and M9 supply straps and their pins stop 0.5 um short of the notch.

2 Hand-off views
================

``make handoff`` builds the views from the final database of the partition
and from the ECO'd top of release 2.2. The views are listed below.

===========================  =========  ========================================  =========
View                         Level      Contents                                  Committed
===========================  =========  ========================================  =========
GDS                          both       block layout with the partition merged,   no
                                        and the partition layout
GDS manifest                 both       top cell, cells, box, layers, shape       yes
                                        counts and hash of each GDS
LEF                          partition  abstract with pins, blockages and         yes
                                        supply pins
Liberty                      partition  timing models at SS (0.63 V, 100 C),      SS and FF
                                        FF (0.77 V, 0 C) and TT (0.7 V, 25 C)
Netlist                      both       final Verilog netlist with scan stitched  no
SPEF                         both       extracted parasitics of the final layout  no
SDC                          both       ``func`` and ``shift`` constraints with   no
                                        the port budgets
Tap report                   block      clock arrival at the four partition       yes
                                        taps and at every sink, SS and FF
Budget table                 partition  port budgets of the partition with the    yes
                                        margins in all four instances
Spare list                   both       each spare cell's instance, kind, place   yes
                                        and use (free or used by the ECO)
===========================  =========  ========================================  =========

The committed text views are kept in the repository, and the sign-off compares
each of them with the copy that ``make handoff`` builds. GDS, netlists and
SPEF are not committed and are built again from a checkout.

The SRAM macros (``fakeram_256x64`` and ``fakeram7_128x64``) have no layout
in the kit. They stay empty cells in both GDS files and must be filled with
the SRAM layouts before the chip's DRC and LVS.

No abstract or timing model of the whole block is built. The SoC reads the
block netlist and SPEF with the partition's netlist and SPEF for each of the
four instances, or with the partition Liberty in place of the partition.

The SDC is one file per level and mode, written by ``make handoff`` with
every figure resolved, so that it sources no script. Each port delay counts
from the clock pin of one fixed register, the register on an ungated branch
that stands nearest the mean clock arrival at all corners. The
``set_driving_cell`` lines name the slow library
``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``, which the reader must load before
the SDC. The kit holds that library in the file
``asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz``, whose name carries a later
date.

In ``shift`` a plain OpenSTA session drops the rising arc of a clock gate
whose test enable is held at 1, and so leaves the registers behind the gates
and the output ports they drive untimed. The sign-off times them. The layout
flow's constraints, which time both modes at once, are not a hand-off view.

3 Pin map
=========

3.1 Signal pins
---------------

The signal pins are grouped by neighbour. Each group keeps the edge, layers
and pin order of release 1.2. Along its edge a group moves with the outline
of release 2.0 and with the positions that the pin placer chose inside the
group's region, so the pin positions of release 1.2 no longer apply and must
be taken from the block GDS. The regions are listed below. Pins on a die edge
are 32 nm wide and 70 nm deep. Pins on the notch edges are 0.2 um deep and
end on the notch boundary, inside the block's rectangle.

=======================================  ==================================  =========  =====  =====================
Group                                    Edge and region                     Layers     Pins   Neighbour
=======================================  ==================================  =========  =====  =====================
``rfft_``                                north, within 16 um of the spine    M7         131    range-FFT
                                         (x = 202 to 234 um)
``scan_in[7:0]``, ``scan_out[7:0]``      north, within 16 um of the spine    M7         16     scan controller
``reg_``, ``reg_clk``, ``reg_rst_n``     south, within 30 um of the spine    M7         77     register master,
                                         (x = 188 to 248 um)                                   clock and reset
``rst_n``                                south, within 30 um of the spine    M7         1      reset
``scan_en``, ``scan_in[19:8]``,          south, within 30 um of the spine    M7         25     scan controller
``scan_out[19:8]``
``clk``                                  south, x = 218.0 um, at the foot    M7         1      clock
                                         of the spine
``tile_``                                notch, west-facing edge,            M4, M6     268    cube-memory controller
                                         x = 348.8 um, y = 0 to 72.75 um
``rep_``                                 notch, north-facing edge,           M5, M7     267    Doppler FFT
                                         y = 72.75 um, x = 348.8 to 436 um
=======================================  ==================================  =========  =====  =====================

The scan ports of the upper partitions' chains (0 to 7) leave at the north
edge beside the range-FFT pins. Chains 8 to 19 and ``scan_en`` leave at the
south edge.

3.2 Notch interface
-------------------

The tile and repaired ports face the cube-memory controller and the Doppler
FFT across the notch. Both groups are spread evenly along their edges, 2 um
clear of each end. The ``tile_`` pins alternate between M4 and M6 along the
west-facing edge, with ``tile_data`` from the south end upwards and the
control pins (``tile_valid``, ``tile_last``, ``tile_frame_start``,
``tile_bin``, ``tile_ready``) above it. The ``rep_`` pins alternate between
M5 and M7 along the north-facing edge, with ``rep_data`` from the west end
and ``rep_valid``, ``rep_last``, ``rep_bin`` and ``rep_ready`` east of it.

4 Clock
=======

``clk`` enters at the foot of the spine (x = 218.0 um, south edge, M7) and
runs at 1.25 GHz (800 ps). ``reg_clk`` enters on the south edge among the
register pins, runs at 125 MHz and is asynchronous to ``clk``. In ``shift``
both run at 100 MHz.

The clock tree of the block is an H-tree from the ``clk`` pin to one tap per
partition, with the top registers on a tree matched to the partition
registers. The port budgets of section 6 count from the mean clock arrival at
the block's port registers, so the chip tree balances the ``clk`` pin against
its port registers with the arrivals listed below. The figures come from
the tap report that ``make handoff`` built from the final partition and the
ECO'd top of release 2.2 (commit 7454556) with extracted parasitics, as the
hand-off's tap report gives them.

===================================  ==========  ==========  =======
Figure                               SS          FF          Limit
===================================  ==========  ==========  =======
Earliest sink arrival                409.6 ps    249.9 ps
Latest sink arrival, insertion       483.8 ps    314.2 ps    595 ps
Skew over all 30,882 sinks           74.1 ps     64.3 ps     100 ps
Mean arrival at the four taps        197.2 ps    128.7 ps
Tap spread                           6.3 ps      4.1 ps      20 ps
Partition tap to registers, mean     238.6 ps    142.2 ps
===================================  ==========  ==========  =======

The insertion delay is longer than the half period of 400 ps. A path between
the partition and the top is therefore timed flat, with both levels and the
propagated tree.

5 Resets
========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low and may be asserted and released at any time, together or
apart, because each passes through a synchronizer of its own. At power-up
``reg_rst_n`` must be asserted at least 3 ``clk`` cycles before ``rst_n`` is
released, so that the core takes no request that the register port's front
end holds from power-up. The rules for the SoC are listed below.

=====================================  ===========================================================
Rule                                   Value
=====================================  ===========================================================
Pulse length                           at least 4 cycles of the reset's clock, with that clock
                                       running (3.2 ns for ``rst_n``, 32 ns for ``reg_rst_n``)
Order at power-up                      ``reg_rst_n`` asserted at least 3 ``clk`` cycles (2.4 ns)
                                       before ``rst_n`` is released
Pin to first synchronizer stage        at most 800 ps, not checked for hold
First ``rfft_frame_start`` after       at least 8 ``clk`` cycles (6.4 ns) after ``rst_n`` rises
``rst_n``
First tile frame after ``rst_n``       the first frame whose range-FFT stream began after the reset
In ``shift``                           both synchronizers held released by ``scan_en``
=====================================  ===========================================================

The paths of the register crossing are bounded to one core cycle (800 ps) as
well. The reset effects are given in the Dibang-IFM Specification, section
9.2, and register accesses across the resets in the Dibang-IFM Interface,
section 6.6. A chip reset held during scan shift does not disturb the chains.

6 Port budgets
==============

6.1 Block ports
---------------

The top SDC gives each port a budget that the SoC must meet. An input budget
is the latest arrival after the clock edge that the SoC may deliver, and an
output budget is the time that the SoC's path needs before the next edge.
Both count from the mean clock arrival at the block's port registers. The
inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the outputs see 4 fF. Setup
is checked at SS (0.63 V, 100 C) and hold at SS and FF. Setup uncertainty is
28 ps, hold uncertainty 10 ps, and cell and net delays carry a 5% derate. The
budgets are listed below and are the same in ``func`` and ``shift``.

====================================================  ===========  ===  ========  ========
Ports                                                 Clock        Dir  Max       Min
====================================================  ===========  ===  ========  ========
``rfft_data``, ``rfft_valid``, ``rfft_frame_start``,  ``clk``      in   400 ps    0 ps
``rfft_record_start``
``tile_data``, ``tile_valid``, ``tile_last``,         ``clk``      in   360 ps    0 ps
``tile_frame_start``, ``tile_bin``
``tile_ready``                                        ``clk``      out  325 ps    0 ps
``rep_data``, ``rep_valid``, ``rep_last``,            ``clk``      out  325 ps    0 ps
``rep_bin``
``rep_ready``                                         ``clk``      in   360 ps    0 ps
``scan_in[18:0]``                                     ``clk``      in   360 ps    0 ps
``scan_out[18:0]``                                    ``clk``      out  325 ps    0 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  ``reg_clk``  in   4 ns      0 ps
``reg_ack``, ``reg_rdata``                            ``reg_clk``  out  4 ns      0 ps
``scan_in[19]``                                       ``reg_clk``  in   4 ns      0 ps
``scan_out[19]``                                      ``reg_clk``  out  4 ns      0 ps
====================================================  ===========  ===  ========  ========

The external delays keep the share of the period that they had at 941 ps,
rounded up to the next 5 ps (Dibang-IFM Specification, section 17.1).
``scan_en`` is held constant in each mode and has no budget (section 9). The
resets follow section 5.

6.2 Partition ports
-------------------

The partition SDC gives budgets by group of ports, and one set holds in all
four instances. They count from the mean clock arrival at the partition's
registers, in the 800 ps cycle with 28 ps of setup uncertainty. A negative
input minimum allows the input to change that long before the mean clock
edge, and a negative output minimum is the hold that the top may ask of the
output beyond the uncertainty. The budgets are listed below.

==========================================  ===  ======  ======  ===============
Ports                                       Dir  Max     Min     Partition keeps
==========================================  ===  ======  ======  ===============
``rf_``, ``chain_head``, ``chain_in_``,     in   492 ps  -20 ps  280 ps
``cfg_``, ``tin_data``, ``tin_flags``,
``tin_valid``, ``tin_last``,
``tout_ready``
``tin_ready``, ``chain_out_``               out  492 ps  -40 ps  280 ps
``rst_n``                                   in   532 ps  -35 ps  240 ps
``scan_en``, ``scan_in``                    in   532 ps  -20 ps  240 ps
``tout_data``, ``tout_valid``,              out  532 ps  -40 ps  240 ps
``tout_last``
``scan_out``                                out  572 ps  0 ps    200 ps
==========================================  ===  ======  ======  ===============

The derivation of the 492 ps is given in the Dibang-IFM Interface, section 2.
The groups that keep less than 280 ps leave the top room for long wires.
``scan_en`` is held constant in ``func`` and ``shift``, so its budget applies
only in the layout flow. The margins of each group in each instance are given
in the committed budget table.

7 Supply pins and grid
======================

The block's supply pins are VDD and VSS on M9, 80 straps of each, 1.6 um wide
and running the height of the core. Each net repeats every 5.4 um, and VDD
and VSS alternate 2.7 um apart from x = 4.28 um to 435.18 um. The chip grid
connects to them from above.

The grid of both levels is listed below. A pitch is that of one net.

=========  ======  ============================  =========  ========
Level      Layer   Use                           Width      Pitch
=========  ======  ============================  =========  ========
Top        M1, M2  rails along the cell rows     0.018 um   0.54 um
Top        M5      straps in the band            0.120 um   5.4 um
Top        M6      straps in the band            0.288 um   5.4 um
Top        M7      straps in the band            0.544 um   10.8 um
Top        M8      straps over the whole die     1.6 um     5.4 um
Top        M9      straps, the supply pins       1.6 um     5.4 um
Partition  M1, M2  rails along the cell rows     0.018 um   0.54 um
Partition  M5      straps, the partition's       0.120 um   5.4 um
                   supply pins
=========  ======  ============================  =========  ========

The top's M6 and M7 straps stay in the band and the channels, because the
partition grid owns M5 to M8 over its instances. Over each partition the top
has M8 straps at 5.4 um, placed so that a VDD and a VSS strap stand 1.35 um
either side of the row through the partition's centre. A via stack joins each
of these M8 straps to every partition M5 strap of its net that it crosses.
The M5 to M7 part of a stack lands on three M6 pads of 444 nm, 72 nm apart,
each with two columns of six cuts, so a stack has 36 cuts at V5 and at V6. A
120 nm M7 landing under each V7 array encloses its cuts. The M8 straps are
joined to the M9 straps above them.

8 Power and IR drop
===================

8.1 Power
---------

Power is measured by the sign-off command at the typical corner, on the
testbench workload, from the final netlist with its parasitics at 800 ps. The
figure of the partition is that of one copy, and the top's run counts each of
the four copies with the partition run's power. The figures are listed below.

=====================  ========  ==================================
Level                  Power     Run
=====================  ========  ==================================
ifm_lane, one copy     37.2 mW   partition sign-off, run 239
ifm_top, own share     17.5 mW   ECO'd top's sign-off, run 239
Block                  166.3 mW  own share and four partition copies
=====================  ========  ==================================

The top's own share holds its logic, its clock tree and the two flag memories.

8.2 IR drop
-----------

The static drop of 2.5% of the supply per rail, measured from the M9 straps,
is split into 0.7% inside a partition and 1.8% at the top, because the drops
of the two levels add. The drop of the chip grid comes on top of it. The
figures of the sign-off command's ir check are listed below.

=====================  =======  =======  =======  =======================================
Level                  VDD      VSS      Limit    Run
=====================  =======  =======  =======  =======================================
ifm_lane               0.27%    0.25%    0.7%     partition sign-off, run 239
ifm_top                0.75%    0.72%    1.8%     ECO'd top's sign-off, run 239
Both levels            1.02%    0.97%    2.5%     sum of the two
=====================  =======  =======  =======  =======================================

9 Scan
======

The block has 20 scan chains of muxed scan flops. ``scan_in[4k+j]`` and
``scan_out[4k+j]`` carry chain j of partition k (k and j from 0 to 3). Chains
16 to 18 hold the top flops on ``clk`` and chain 19 the top flops on
``reg_clk``. All chains shift at 100 MHz with ``scan_en`` = 1, which also
opens the clock gates. The synchronizer flops are in no chain, except the
three stages of the core's copy of ``reg_rst_n``, which the ECO built from
spare scan flops (Dibang-IFM Specification, section 19.3).

The chains are listed below with their lengths in the netlists of run 233,
spare flops included. Chains 16 to 18 hold 1,861 flops each and set the
shift cycles of a pattern load.

========  ===========  ==============  ============================
Chains    Clock        Flops           Port edge
========  ===========  ==============  ============================
0 to 7    ``clk``      1,577 or 1,579  north edge
8 to 15   ``clk``      1,577 or 1,579  south edge
16 to 18  ``clk``      1,861 each      south edge
19        ``reg_clk``  75              south edge
========  ===========  ==============  ============================

``scan_en`` changes only between shift and capture. After each change it must
settle for at least ten ``clk`` cycles (8 ns) before the next clock edge,
because the block times it over ten cycles. One shift cycle at 100 MHz gives
that time.

10 Neighbour rules
==================

10.1 Range-FFT stream
---------------------

The stream has no ready, and the block takes a sample on each cycle with
``rfft_valid`` = 1. A frame is 512 chirps of R records of 64·S bins on each
lane, with the geometry written to GEOMETRY before the frame starts.

10.2 Cube-memory controller
---------------------------

The controller must meet the following rules on ``tile_``:

- A tile is 256 beats, with ``tile_last`` on beat 255 and on no other beat.
- ``tile_bin`` is constant over a tile. The block takes it from the first
  beat.
- ``tile_frame_start`` is 1 on the first beat of a frame's first tile only.
- A frame has 64·R·S tiles of the geometry that its detection used. Further
  tiles up to the next ``tile_frame_start`` pass unrepaired.
- Each tile is sent whole without waiting for its repaired beats, because a
  partition reads a tile out only after its last beat is written.
- Repair stays less than 128 frames behind detection.

``tile_ready`` can stay low for most of a frame while the block waits for
detection to finish that frame, and the controller must keep offering the
beat.

10.3 Doppler FFT
----------------

Tiles leave on ``rep_`` whole and in the order they were taken, with
``rep_bin`` constant over a tile and ``rep_last`` on beat 255. At the limit of
1,700 cycles per tile per partition the block sends 1,024 beats in 1,700
cycles, so ``rep_ready`` must be high for at least 60% of cycles on average
and must not wait for the ``tile_`` side. Longer back-pressure stalls repair,
and later detection frames then overrun and pass unrepaired with the overrun
bit set. A core reset can cut a tile off before ``rep_last``, and the Doppler
FFT must drop such a partial tile.

11 Open items
=============

The whole sign-off runs of the partition and the top at 800 ps gave SIGNOFF
PASS with 30 and 31 checks (run 218). The top's static drop on VSS is 1.75%
of its 1.8% share.

The banks and flag memories have typical-only views. Their timing carries a
10% derate at each corner, on cell delays and on setup and hold checks, and
every figure across them is an estimate. That covers bank reads and writes,
flag memory accesses, hold at the SRAM pins and the partition Liberty arcs
that pass through a bank. Flat timing of release 2.2 gives the least hold at
the bank pins as +10.7 ps and at the flag memory pins as +22.3 ps at FF (run
239). Their layout is missing
from the GDS, as section 2 states.

12 Release 2.0
==============

Release 2.0 closes the block at 1.25 GHz (800 ps) with the function and
register map of release 1.2, and replaces release 1.2 on the main line. The
corners, derate and uncertainties are those of release 1.2. ``reg_clk`` stays
at 125 MHz and scan shift at 100 MHz. The ports are unchanged. The changes
that matter to chip integration are listed below. The figures of release 1.2
come from runs 011, 122 and 123, and the Run column names the run of each
figure of release 2.0.

=============================  ============================  ============================  =======
Item                           Release 1.2                   Release 2.0                   Run
=============================  ============================  ============================  =======
``clk`` period                 941 ps (1.0625 GHz)           800 ps (1.25 GHz)
``rfft_`` inputs               470 ps                        400 ps
``tile_`` inputs,              420 ps                        360 ps
``rep_ready``,
``scan_in[18:0]``
``tile_ready``, ``rep_``       380 ps                        325 ps
outputs, ``scan_out[18:0]``
Reset pin to first             941 ps                        800 ps
synchronizer stage
``scan_en`` settling           9.41 ns                       8 ns
Partition port budgets         633 ps max in every group     by group, 492 to 572 ps max
                                                             (section 6.2)
Partition outline              210 x 92.61 um                210 x 96.12 um                217
Die                            436 x 282 um                  436 x 291 um                  217
Notch                          87.2 x 70.5 um                87.20 x 72.75 um              217
Area outside notch             116,800 um²                   120,532 um²                   217
Pins                           as placed in release 1.2      same edges, layers and        217
                                                             order, positions moved
                                                             (section 3)
Block power, TT                259.2 mW                      291.1 mW                      218
IR drop, both levels,          1.47% / 1.49%                 2.01% / 2.21%                 218
VDD / VSS
Insertion, SS / FF             452.6 / 289.8 ps              457.0 / 297.5 ps              219
Skew, SS / FF                  57.5 / 56.6 ps                57.7 / 53.2 ps                219
Tap spread, SS / FF            10.0 / 6.2 ps                 4.3 / 3.3 ps                  219
Longest scan chain             1,716 flops (chain 17)        1,853 flops (chains 16 to     217
                                                             18)
Register access                request through two ``clk``   three stages, one ``clk``
                               synchronizer stages           cycle more per access
=============================  ============================  ============================  =======

The request of a register access enters the ``clk`` domain through three
synchronizer stages, because two would leave a mean time between failures of
about 7 years at 1.25 GHz with a time constant of 20 ps (Dibang-IFM
Specification, section 17.5). A master that waits for ``reg_ack`` needs no
change.

The threshold voltage mix of the cells in run 217 is listed below. No cell of
the block is SLVT, against a limit of 28% at each level and over the block.

==========  ======  ======  ======
Level       RVT     LVT     SLVT
==========  ======  ======  ======
ifm_lane    56.7%   43.3%   0%
ifm_top     91.1%   8.9%    0%
==========  ======  ======  ======

Two register stages were added inside the block, and neither is seen at its
ports. Each pair of partitions takes the tile broadcast through a register
stage at the spine beside it (``u_tile_stage_upper`` and
``u_tile_stage_lower``), so a beat taken at the tile port reaches its bank
write in 5 cycles instead of 4. The repair product is split over two stages,
which brings the repair latency from 6 to 7 cycles. The rate stays one beat
per cycle on both tile ports, and the rules of section 10 are unchanged.

Release 1.2 (commit 0166f1f) was the ECO release at 941 ps. It added the
FLAG_COUNT register and the ID 0x49464D02 to the routed top of release 1.1
and changed nothing else at the ports. Release 2.0 keeps that register map,
with FLAG_COUNT built from the RTL.

13 Release 2.1
==============

Release 2.1 is release 2.0 with less power, at the same clock, corners,
derate and uncertainty, with the same function, register map and cycle
timing at every port, and it replaces release 2.0 on the main line. Each
SRAM is clocked only in its access cycles, and most flops behind clock gates
(Dibang-IFM Specification, section 18). The ports, their edges, layers and
order and the budgets of every port are those of release 2.0. The changes
that matter to chip integration are listed below, the figures of release
2.0 from runs 218 and 219, and those of release 2.1 from the run named.

=============================  ===========================  ===========================  =======
Item                           Release 2.0                  Release 2.1                  Run
=============================  ===========================  ===========================  =======
Partition outline              210 x 96.12 um               210 x 95.31 um               227
Die                            436 x 291 um                 436 x 289 um                 227
Notch                          87.20 x 72.75 um             87.20 x 72.25 um             227
Area outside notch             120,532 um²                  119,704 um²                  227
Pins                           as placed in release 2.0     same edges, layers and       227
                                                            order, positions moved
Partition power, one copy, TT  64.7 mW                      37.2 mW                      227
Block power, TT                291.5 mW                     166.4 mW                     227
IR drop, partition VDD / VSS   0.33% / 0.49%                0.24% / 0.24%                227
IR drop, top VDD / VSS         1.45% / 1.40%                0.75% / 0.72%                227
Insertion, SS / FF             457.0 / 297.5 ps             480.0 / 304.0 ps             227
Skew, SS / FF                  57.7 / 53.2 ps               65.3 / 51.7 ps               227
Tap spread, SS / FF            4.3 / 3.3 ps                 4.5 / 3.2 ps                 227
LVT cells, partition / top     43.3% / 8.9%                 44.2% / 10.4%                227
SLVT cells                     none                         none                         227
=============================  ===========================  ===========================  =======

The partition outline follows its netlist at 54% starting utilization, and
release 2.1's partition has fewer cells, so it is 0.81 um lower and the die
2 um lower. Every pin keeps its edge, layer and order. The north edge moved
down with the die, the notch's edges with the notch, and the pins spread
over those edges moved with them, as did the register-port pins at the
south end of the spine. Of the top's 788 pins, 753 moved, and ``clk``,
``rst_n``, ``scan_en`` and 32 others kept their places. The partition's pins
follow its outline as section 3 describes.

The power figures rest on the kit's SRAM model, which charges an idle clock
edge as much as an access. The SRAM clock gates remove most of that charge,
about 22.5 mW in each partition and 6 mW at the flag memories. A compiled
SRAM charges far less for an idle edge, so on silicon the saving of the SRAM
gates would be smaller, and the block without them would draw near 278 mW.
The standard cells' own saving does not rest on that model (section 18.7 of
the specification).

14 Release 2.2
==============

Release 2.2 is release 2.1 with spare cells at both levels, the CONTROL
register and the register port's power-up mend added to the top by a
metal-only ECO (Dibang-IFM Specification, section 19). The clock, corners
and uncertainty, the ports and the cycle timing of every port are those of
release 2.1, and the flag memories' setup and hold checks now carry the
typical-only derate as the banks' do (section 11). The register map gains
CONTROL at 0x0B, and ID reads 0x49464D03 (Dibang-IFM Interface, sections
5.1 and 5.10). With REPAIR_OFF at 0 the block behaves as release 2.1,
except that at power-up ``reg_rst_n`` must be asserted at least 3 ``clk``
cycles before ``rst_n`` is released (section 5).

The register crossing needs at least three ``clk`` edges in each
``reg_clk`` period, which the specified clocks meet with ten (8 ns against
800 ps). A chip that slows ``clk`` or speeds up ``reg_clk`` must keep that
ratio (Dibang-IFM Interface, section 4).

The changes that matter to chip integration are listed below, the figures
of release 2.1 from run 227 and those of release 2.2 from the run named.

=============================  ===========================  ===========================  =======
Item                           Release 2.1                  Release 2.2                  Run
=============================  ===========================  ===========================  =======
Partition outline              210 x 95.31 um               210 x 95.85 um               233
Die                            436 x 289 um                 436 x 291 um                 233
Notch                          87.20 x 72.25 um             87.20 x 72.75 um             233
Area outside notch             119,704 um²                  120,532 um²                  233
Spare cells, partition / top   none                         408 / 328 (24 flops each)    233
Spares used by the ECO         none                         29 gates and 5 flops, top    239
Partition power, one copy, TT  37.2 mW                      37.2 mW                      239
Block power, TT                166.4 mW                     166.3 mW                     239
IR drop, partition VDD / VSS   0.24% / 0.24%                0.27% / 0.25%                239
IR drop, top VDD / VSS         0.75% / 0.72%                0.75% / 0.72%                239
Insertion, SS / FF             480.0 / 304.0 ps             483.8 / 314.2 ps             239
Skew, SS / FF                  65.3 / 51.7 ps               74.1 / 64.3 ps               239
Tap spread, SS / FF            4.5 / 3.2 ps                 6.3 / 4.1 ps                 239
SLVT cells                     none                         none                         239
Power-up order of the resets   either first                 ``reg_rst_n`` 3 ``clk``      238
                                                            cycles before ``rst_n`` is
                                                            released
=============================  ===========================  ===========================  =======

The partition outline follows its netlist at 54% starting utilization with
the spares counted, so it is 0.54 um taller than release 2.1's, and the die
2 um taller. The notch's height follows the die. Every pin keeps its edge
and layer. Of the partition's 629 pins 506 moved: 426 along the south edge,
where the pins follow the cells they serve, and 80 on the spine-facing edge,
which grew with the outline. Of the top's 788 pins 753 moved, along the
north edge, the notch's edges and the south end of the spine, and the order
along the north and south edges changed where the pins follow the placed
cells, as it can with any change of placement. ``clk``, ``rst_n``,
``scan_en`` and 32 others kept their places. The hand-off LEF and DEF give
every position.

The spare lists (``handoff/ifm_lane_spares.txt`` and
``handoff/ifm_top_spares.txt``) give each spare's instance, kind, place and
use for later metal-only changes. The top's list marks the spares that
the ECO uses (34). A partition holds 384 gates and 24 scan flops in twelve
clusters over its logic, and the top 304 gates and 24 flops in twelve
clusters, four of them of 44 cells at the register block, the dealer, the
combiner and the collector. Spare flops sit in the scan chains and on the
free clock tree with D tied low, so the chains are longer by their count
(section 9), and an ECO that uses one changes neither a chain nor the tree.
The ECO changed only connections on M2 to M5 of the top. Every cell keeps
its place and master, and every layer above M5 with its vias is that of the
base, so only the lower masks of the top differ from the base.
