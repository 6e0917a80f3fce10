..  ==========================================================================
..  207_port_budgets_800.rst  Partition port budgets and the tile stage
..  ==========================================================================

==================================================
Runs 206 to 209: port budgets and the tile stage
==================================================

1. Failure
==========

Run 206 routed clean and passed flat setup and hold, but the budget check
failed 15 figures in each slow session. The worst are listed below (func at
SS, margins of the partition's budget in each instance).

.. code-block:: text

   FAIL  budget  -21.2 ps margin of tile_input/in in_max at u_lane0 (measured 513.2 ps, budget 492.0 ps)
   FAIL  budget  -10.3 ps margin of tile_output/out out_max at u_lane0 (measured 269.7 ps, budget 280.0 ps)
   FAIL  budget  -15.0 ps margin of tile_output/out out_min at u_lane1 (measured 25.0 ps, budget 10.0 ps)
   FAIL  budget   -4.0 ps margin of reset_and_scan/in in_max at u_lane0 (measured 496.0 ps, budget 492.0 ps)

The top flow times a partition's pins against its timing view, which gives
the time that the partition really uses, and not against its budget. A lane
that met the budget by 29.3 ps in run 201 missed it by 21.2 ps in run 206
after the top grid had changed. The budgets therefore need either margin
by structure or a register where the wire is long.

2. Changes
==========

Run 207 gave the groups whose ends sit at the pins a smaller share: tile,
reset and scan inputs 200 ps and tile outputs 240 ps. The partition could not
meet 200 ps on the tile inputs, whose entry flops stand near the banks
(``tin_data[67]`` -12.9 ps, hold -5.3 ps), so that share was dropped.

Run 208 built the tile lane register stage of the plan (specification,
section 17.3) with the tile inputs back at 280 ps. The placer put both stages
beside the dealer (median y = 77 um for the upper stage, whose pair's pins
stand at y = 192.8 um), so the lane into ``u_lane0`` still took 472.5 ps. The
partition missed its tile outputs at 240 ps (``tout_valid`` -18.1 ps, from
the pipeline's send register among the stage logic) and ``chain_head``
(-7.8 ps, a tied input that selected a multiplexer directly).

Run 209 took these fixes:

- Each stage is held in the channel below its pair's pins, 80 um wide across
  the spine, by a placement region (``flow/top/place.tcl``).
- The repair stage drives ``tout_valid`` and ``tout_last`` from port copies of
  its send and last bits, which stand at the pins, and ``chain_head`` enters a
  flop like every other input. The outputs are unchanged cycle for cycle.
- Reset and scan inputs keep 240 ps, tile outputs 240 ps with 30 ps of hold
  (the collector's leaves run late), scan outputs 200 ps, the rest 280 ps.

3. Figures
==========

The flat checks and budgets of runs 206 and 209 are listed below (SS unless
marked).

==================================  ==============  ==============
Figure                              Run 206         Run 209
==================================  ==============  ==============
Flat setup, func                    +10.5 ps        +14.0 ps
Flat hold, func                     +28.8 ps        +25.6 ps
Flat hold, func at FF               +9.1 ps         +8.2 ps
Tile input margin, ``u_lane0``      -21.2 ps        +69.3 ps
Tile input margin, least            -21.2 ps        +67.4 ps
Budget figures failed               15              0
Least in_max margin                 -21.2 ps        +44.4 ps
Least in_min margin                 +2.8 ps         +2.1 ps
Least out_max margin                -10.3 ps        +22.5 ps
Least out_min margin                -15.0 ps        +16.6 ps
Tap spread, SS and FF               11.4, 7.2 ps    8.1, 5.1 ps
Insertion, SS and FF                458.4, 300.0    458.4, 297.0
Skew, SS and FF                     64.4, 55.3 ps   61.8, 61.2 ps
==================================  ==============  ==============

The flow's figures of run 209 are setup +14.0 ps and hold +8.2 ps in the
partition (40,846 cells, 5,965.7 um2) and setup +34.9 ps and hold +9.0 ps at
FF at the top (21,666 cells, 3,688.1 um2), with no router violation at either
level. Hold buffers take 2.65% and 2.17% of the cell area, and no cell is
SLVT. The least input hold margin, +2.1 ps on the reset and scan inputs of
``u_lane0``, is the thinnest figure of the run.
