..  ==========================================================================
..  225_sram_gates_first_layout.rst  First layout with the SRAM clock gates
..  ==========================================================================

========================================
Run 225: first layout with SRAM gates
========================================

1. Change
=========

Run 222 found each SRAM clocked in every cycle while its Liberty view charges
1.345 pJ on every edge, 27.1 mW of a partition's 64.7 mW and 6.7 mW at the
top. Commit 0a7f7c5 put a clock gate in each SRAM wrapper, enabled by the
macro's chip enable with ``scan_en`` on its test enable. The clock stage of
both levels (commit 66301f3) takes each gate off the clock before the tree is
built, sizes it to ICGx8DC for the 25 fF SRAM pin, puts it where release
2.0's bank clock buffer stood (the foot of the bank's channel) or beside the
flag memory's clock pin, and hangs it on the tree net that brings the SRAM
pin nearest its target. The flop gating of runs 223 and 224 was not in this
run.

Both levels were built from synthesis to GDS on 4 threads, and the sign-off
command measured power alone (``--only power,goals``) on each.

2. Result
=========

The SRAM pins came out at 270 to 287 ps at SS in the partition, against a
latest flop of 257 ps, and the flag memories at 398 and 403 ps against a
latest top flop of 404 ps. The power figures are listed below beside those
of release 2.0 (run 219).

==============================  ===============  ===============
Figure                          Release 2.0      Run 225
==============================  ===============  ===============
Partition power                 64.70 mW         42.10 mW
Partition standard cells        12.57 mW         12.51 mW
Partition SRAM views            28.13 mW         5.60 mW
Top's own power                 32.75 mW         26.32 mW
Top's standard cells            21.75 mW         21.35 mW
Block power (four copies)       291.5 mW         194.7 mW
Partition setup / hold, flow    +9.8 / +2.7 ps   +7.3 / +3.2 ps
Top setup / hold, flow          +47.7 / +9.1 ps  +65.1 / +9.1 ps
==============================  ===============  ===============

The bank views fell from 3.5 mW to 0.70 mW each at a duty of 16.3%, which
is the expected saving within 1%. The partition goal of 46.0 mW and the
block goal of 212.0 mW were met by this change alone, and the
standard-cell goals of 10.0 mW and 18.5 mW were not (12.51 mW and 21.35 mW).
The block figure is the top's own figure plus four copies of the
partition's, added by hand, because the top's power run did not find the
partition's run in its own build.

3. What was not checked
=======================

Timing was judged only by the flow's reports, and no flat clock target or
budget was measured on this layout.
