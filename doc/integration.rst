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

Release 1.2 hands over the ECO'd top of section 12, built on the routed top
of release 1.1, whose outline, pins and clock tree it keeps. The outline of
the final layout (commit 7b3d854, unchanged by the ECO) is listed below.
Coordinates in this document are measured from the lower left corner of the
die.

====================  ===========================================================
Item                  Value
====================  ===========================================================
Boundary              436 x 282 um rectangle, 122,952 um²
Notch                 southeast corner, x = 348.8 to 436 um, y = 0 to 70.5 um
Area outside notch    116,800 um²
Partitions            210 x 92.61 um each, origins as in the Dibang-IFM
                      Specification, section 10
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
and of the ECO'd top. The views are listed below.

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
===========================  =========  ========================================  =========

The committed text views are kept in the repository, and the sign-off compares
each of them with the copy that ``make handoff`` builds. GDS, netlists and
SPEF are never committed and are built again from a checkout.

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
untimed. In each partition that is 5,729 endpoints, on 3,814 registers and 260
output ports. The sign-off times them. The layout flow's own constraints,
which time both modes at once, are not a hand-off view.

3 Pin map
=========

3.1 Signal pins
---------------

The signal pins are grouped by neighbour. Their edges, spans and layers are
listed below, as placed in the final layout of the top (commit 7b3d854). Pins
on a die edge are 32 nm wide and 70 nm deep. Pins on the notch edges are
0.2 um deep and end on the notch boundary, inside the block's rectangle.

===================================  ================================  =========  =====  =====================
Group                                Edge and span                     Layers     Pins   Neighbour
===================================  ================================  =========  =====  =====================
``scan_in[3:0]``, ``scan_out[3:0]``  north, x = 207.6 to 208.6 um      M7         8      scan controller
``rfft_``                            north, x = 208.6 to 225.3 um      M7         131    range-FFT
``scan_in[7:4]``, ``scan_out[7:4]``  north, x = 225.4 to 226.3 um      M7         8      scan controller
``scan_in[19:16]``                   south, x = 188.0 to 188.5 um      M7         4      scan controller
``scan_in[11:8]``,                   south, x = 211.5 to 213.1 um      M7         12     scan controller
``scan_out[11:8]``,
``scan_out[19:16]``
``scan_en``                          south, x = 212.6 um               M7         1      scan controller
``reg_``, ``reg_clk``,               south, x = 213.3 to 223.1 um      M7         77     register master,
``reg_rst_n``                                                                            clock and reset
``clk``                              south, x = 218.0 um               M7         1      clock
``scan_in[15:12]``,                  south, x = 223.5 to 224.4 um      M7         8      scan controller
``scan_out[15:12]``
``rst_n``                            south, x = 246.4 um               M7         1      reset
``tile_``                            notch, west-facing edge,          M4, M6     268    cube-memory controller
                                     x = 348.8 um, y = 2.1 to 68.4 um
``rep_``                             notch, north-facing edge,         M5, M7     267    Doppler FFT
                                     y = 70.5 um, x = 350.9 to
                                     433.8 um
===================================  ================================  =========  =====  =====================

The scan ports of the upper partitions' chains (0 to 7) leave at the north
edge beside the range-FFT pins, 72 to 97 um from the partitions' scan pins.
Chains 8 to 19 and ``scan_en`` leave at the south edge.

3.2 Notch interface
-------------------

The tile and repaired ports face the cube-memory controller and the Doppler
FFT across the notch. The ``tile_`` pins alternate between M4 and M6 along
the west-facing edge, with ``tile_data`` from y = 2.1 um up to 65.4 um and
the control pins (``tile_valid``, ``tile_last``, ``tile_frame_start``,
``tile_bin``, ``tile_ready``) above it. The ``rep_`` pins alternate between
M5 and M7 along the north-facing edge, with ``rep_data`` from x = 350.9 um
to 430.4 um and ``rep_valid``, ``rep_last``, ``rep_bin`` and ``rep_ready``
east of it.

4 Clock
=======

``clk`` enters at the foot of the spine (x = 218.0 um, south edge, M7) and
runs at 1.0625 GHz. ``reg_clk`` enters at x = 221.6 um on the south edge,
runs at 125 MHz and is asynchronous to ``clk``. In ``shift`` both run at
100 MHz. ``reg_clk`` reaches its registers 57.1 ps after the pin at SS and
32.7 ps at FF on average (top sign-off, run 119).

The clock tree of the block is an H-tree from the ``clk`` pin to one tap per
partition, with the top registers on a tree matched to the partition
registers. The port budgets of section 6 count from the mean clock arrival at
the block's port registers, so the chip tree balances the ``clk`` pin against
its own port registers with the arrivals listed below. The figures come from
the tap report that ``make tap-report-eco-check`` built from the final
layouts of the partition and the ECO'd top with extracted parasitics (run
123).

==============================  ==========  ==========  =======
Figure                          SS          FF          Limit
==============================  ==========  ==========  =======
Earliest sink arrival           395.1 ps    233.2 ps
Latest sink arrival, insertion  452.6 ps    289.8 ps    595 ps
Skew over all 27,455 sinks      57.5 ps     56.6 ps     100 ps
Mean arrival at the four taps   190.7 ps    124.1 ps
Tap spread                      10.0 ps     6.2 ps      20 ps
Partition tap to registers      218.7 ps    131.0 ps
==============================  ==========  ==========  =======

5 Resets
========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low and may be asserted and released at any time, together or
apart, because each passes through a synchronizer of its own. The rules for
the SoC are listed below.

=====================================  ===========================================================
Rule                                   Value
=====================================  ===========================================================
Pulse length                           at least 4 cycles of the reset's own clock, with that clock
                                       running
Pin to first synchronizer stage        at most 941 ps, not checked for hold
First ``rfft_frame_start`` after       at least 8 ``clk`` cycles after ``rst_n`` rises
``rst_n``
First tile frame after ``rst_n``       the first frame whose range-FFT stream began after the reset
In ``shift``                           both synchronizers held released by ``scan_en``
=====================================  ===========================================================

The reset effects are given in the Dibang-IFM Specification, section 9.2, and
register accesses across the resets in the Dibang-IFM Interface, section 6.6.
A chip reset held during scan shift does not disturb the chains.

6 Port budgets
==============

The top SDC gives each port a budget that the SoC must meet. An input budget
is the latest arrival after the clock edge that the SoC may deliver, and an
output budget is the time that the SoC's own path needs before the next edge.
Both count from the mean clock arrival at the block's port registers. The
inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the outputs see 4 fF. Setup
uncertainty is 28 ps, hold uncertainty 10 ps, and cell and net delays carry a
5% derate. The budgets are listed below and are the same in ``func`` and
``shift``.

====================================================  ===========  ===  ========  ========
Ports                                                 Clock        Dir  Max       Min
====================================================  ===========  ===  ========  ========
``rfft_data``, ``rfft_valid``, ``rfft_frame_start``,  ``clk``      in   470 ps    0 ps
``rfft_record_start``
``tile_data``, ``tile_valid``, ``tile_last``,         ``clk``      in   420 ps    0 ps
``tile_frame_start``, ``tile_bin``
``tile_ready``                                        ``clk``      out  380 ps    0 ps
``rep_data``, ``rep_valid``, ``rep_last``,            ``clk``      out  380 ps    0 ps
``rep_bin``
``rep_ready``                                         ``clk``      in   420 ps    0 ps
``scan_in[18:0]``                                     ``clk``      in   420 ps    0 ps
``scan_out[18:0]``                                    ``clk``      out  380 ps    0 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  ``reg_clk``  in   4 ns      0 ps
``reg_ack``, ``reg_rdata``                            ``reg_clk``  out  4 ns      0 ps
``scan_in[19]``                                       ``reg_clk``  in   4 ns      0 ps
``scan_out[19]``                                      ``reg_clk``  out  4 ns      0 ps
====================================================  ===========  ===  ========  ========

``scan_en`` is held constant in each mode and has no budget (section 9). The
resets follow section 5.

7 Supply pins and grid
======================

The block's supply pins are VDD and VSS on M9, 80 straps of each, 1.6 um wide
and running from y = 1.07 um to 280.81 um. Two VSS straps in the spine,
centred at x = 215.68 um and 221.08 um, reach 281.28 um instead. Each net
repeats every 5.4 um, and VDD and VSS alternate 2.7 um apart from x = 4.28 um
to 435.18 um. The chip grid connects to them from above.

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
has M8 straps of its own at 5.4 um, placed so that a VDD and a VSS strap
stand 1.35 um either side of the row through the partition's centre. A via
stack joins each of these M8 straps to every partition M5 strap of its net
that it crosses. The M5 to M7 part of a stack lands on three M6 pads of 444 nm, 72 nm
apart, each with two columns of six cuts, so a stack has 36 cuts at V5 and at
V6. A 120 nm M7 landing under each V7 array encloses its cuts. The M8 straps
are joined to the M9 straps above them.

8 Power and IR drop
===================

8.1 Power
---------

Power is measured by the sign-off command at the typical corner, on the
testbench workload, from the final netlist with its parasitics at 941 ps. The
figure of the partition is that of one copy, and the top's run counts each of
the four copies with the partition run's power. The figures are listed below.

=====================  ========  ==================================
Level                  Power     Run
=====================  ========  ==================================
ifm_lane, one copy     58.1 mW   partition sign-off, run 011
ifm_top, own share     26.9 mW   ECO'd top sign-off, run 122,
                                 less four partition copies
Block                  259.2 mW  ECO'd top sign-off, run 122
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
ifm_lane               0.29%    0.36%    0.7%     partition sign-off, run 011
ifm_top                1.18%    1.13%    1.8%     ECO'd top sign-off, run 122
Both levels            1.47%    1.49%    2.5%     sum of the two runs
=====================  =======  =======  =======  =======================================

9 Scan
======

The block has 20 scan chains of muxed scan flops. ``scan_in[4k+j]`` and
``scan_out[4k+j]`` carry chain j of partition k (k and j from 0 to 3). Chains
16 to 18 hold the top flops on ``clk`` and chain 19 the top flops on
``reg_clk``. All chains shift at 100 MHz with ``scan_en`` = 1, which also
opens the clock gates. The synchronizer flops are in no chain.

The chains are listed below with their lengths in the final netlists of the
partition and of the ECO'd top. The ECO's 56 flops are in chain 17, which
with 1,716 flops is the longest and sets the shift cycles of a pattern load.

========  ===========  ==============  ============================
Chains    Clock        Flops           Port edge
========  ===========  ==============  ============================
0 to 7    ``clk``      1,397 or 1,399  north edge
8 to 15   ``clk``      1,397 or 1,399  south edge
16 to 18  ``clk``      1,660, 1,716,   south edge
                       1,661
19        ``reg_clk``  75              south edge
========  ===========  ==============  ============================

``scan_en`` changes only between shift and capture. After each change it must
settle for at least ten ``clk`` cycles (9.41 ns) before the next clock edge,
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

The partition, the frozen top and the ECO'd top pass their whole sign-off
runs with the release bars (run 123), among them drc, ir, lvs, levels, the
frozen comparison of the ECO and the comparison of the committed hand-off
views. The pending list of the sign-off is empty.

The banks and flag memories have typical-only views. Their timing carries a
10% derate at each corner, and every figure across them is an estimate. That
covers bank reads and writes, flag memory accesses, hold at the SRAM pins and
the partition Liberty arcs that pass through a bank. Their layout is missing
from the GDS, as section 2 states.

12 Release 1.2
==============

Release 1.2 changes the register map and nothing else at the ports. The
changes are listed below, with the run that measured each figure.

=======================  ==========================  ==========================  =========
Item                     Release 1.1                 Release 1.2                 Run
=======================  ==========================  ==========================  =========
ID (0x00)                0x49464D01                  0x49464D02
FLAG_COUNT (0x0A)        unmapped, reads 0           flag counts of the last
                                                     completed frame
Unmapped addresses       0x0A to 0xFF                0x0B to 0xFF
Pins                     as section 3                unchanged (shapes and       122
                                                     order)
Outline                  436 x 282 um                unchanged                   122
Block power, TT          259.1 mW                    259.2 mW                    122
IR drop, top, VDD / VSS  1.18% / 1.13%               1.18% / 1.13%               122
Insertion, SS / FF       452.2 / 289.6 ps            452.6 / 289.8 ps            123
Skew, SS / FF            57.8 / 56.7 ps              57.5 / 56.6 ps              123
Tap spread, SS / FF      10.0 / 6.2 ps               10.0 / 6.2 ps               123
Longest scan chain       1,661 flops                 1,716 flops (chain 17)      123
=======================  ==========================  ==========================  =========

The fields of FLAG_COUNT and the outcomes where it meets other requests are
given in the Dibang-IFM Interface, sections 5.9 and 6.7. Software can tell
the releases apart by the ID. The budgets of section 6 and the supply pins of
section 7 are unchanged, and the ECO's new cells stand in the top's service
band at the foot of the spine, beside the flag memories and the register
block.
