..  ==========================================================================
..  106_top_scan_chains.rst  Top scan flops, chains 16 and 17, flow SDC
..  ==========================================================================

=================================================
Run 106: scan flops and chains of the top's flops
=================================================

1. Run
======

The floorplan stage now swaps every DFFHQN of the top for the SDFH of the
same drive and Vt, with ``scan_en`` on SE. The eight stages of the
``ifm_sync`` instances (register-port request and acknowledge, both reset
synchronizers) stay plain flops. After a first global placement the place
stage stitches two chains by location and places again with the chains in
the netlist. Each chain walks the west half of the die upwards and the east
half back down, so that it starts and ends at its ports at the foot of the
spine. The domain of a flop is taken from the timer (``all_registers -clock
reg_clk``). The chains of the partitions stay as the RTL wires them.

The chains of the routed top are listed below, as traced from each
``scan_in`` port through SI and QN (buffers followed) to its ``scan_out``
port.

=========  ========  ======  ==============================================
Chain      Clock     Flops   Last flop
=========  ========  ======  ==============================================
16         clk       4,981   ``u_reg_port.access_wdata[31]``
17         reg_clk   75      ``u_reg_port.read_data[19]``
=========  ========  ======  ==============================================

All 5,056 scan flops of the top are in exactly one chain, each chain holds
flops of one clock only, and no chain ends on a synchronizer stage.

2. Cause and fix
================

The layout stages read a flow SDC (the functional one with ``scan_en``
free, an input budget on it and a multicycle of 10 for setup and 9 for
hold), so that shift paths get hold repair. The functional SDC already
holds ``scan_en`` at 0 by case analysis, and the shift SDC at 1.

With ``scan_en`` free, the first placement missed setup by 3,557 ps on
``scan_en`` to ``reg_ack``. The pin reaches ``reg_ack`` through the bypass
of the register-port reset, and the crossing bound of 941 ps from clk to
reg_clk then met the 4 ns output budget of ``reg_ack``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: reg_ack (output port clocked by reg_clk)
                            -3557.0   slack (VIOLATED)

The flow SDC now takes ``scan_en`` to reg_clk out of timing. Sign-off does
not read this file. The table below compares the detailed placement stage
at SS before and after the fix.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Worst setup slack (SS)      -3,557 ps    +70.8 ps
Worst hold slack            +5.0 ps      +5.0 ps
Cells (taps excluded)       18,696       18,894
Cell area                   3,246 um2    3,279 um2
==========================  ===========  ===========

3. Not done
===========

The chains were traced in the database only. No shift or capture pattern
was simulated on the netlist.
