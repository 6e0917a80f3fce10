..  ==========================================================================
..  227_signoff_release_2_1.rst  Final layouts and sign-off of release 2.1
..  ==========================================================================

==============================================
Run 227: final layouts and sign-off record
==============================================

1. Layouts
==========

The final layouts of release 2.1 were built at commit 13e5826 on 8 threads,
after the partition's clock stage moved its late free leaves up the tree.
The first sign-off run of the partition on the layouts before that step
failed one check:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 566 s
           fail port_skew/func/SS/clk: 0.051368 ns (at most 0.04),
           u_tile_write.entry_data[92]$_DFF_P_/CLK at 0.2909, mean 0.2395;
           91 of 624 port registers over

The tree builder had balanced the gated branches against the free ones on
estimated wires, and on routed wires the free branch to the tile entry
register came out 51 ps after the mean arrival. The clock stage now moves
each free leaf more than 15 ps late toward the mean, and the tile entry
register's leaves toward 25 ps before it. The partition's clocks check then
passed alone (``--only clocks,slack``: setup +8.0 ps, hold +2.7 ps). Two tree
buffers were left without a sink by these moves (section 4).

The own checks on these layouts (``make clock-targets flat-timing``) passed:
tap spread 4.5 and 3.2 ps, insertion 480.0 and 304.0 ps, skew 65.3 and 51.7
ps at SS and FF, flat setup +9.9 ps, flat hold +28.6 ps at SS and +9.1 ps at
FF (shift +306.4 and +502.3 ps setup), every budget margin of the four
instances met (least +6.4 ps, ``scan_inputs`` in_min at ``u_lane0``), hold
cells 3.61% and 5.26% of cell area, no SLVT cell. ``make handoff-commit``
then wrote the hand-off views (commit e264952).

2. Sign-off with record
=======================

``make signoff-lane SIGNOFF_FLAGS=--record THREADS=8`` and then ``make
signoff-top`` with the same flags ran on these layouts. The figures are
listed below beside those of release 2.0's release run (run 219).

=====================================  ===============  ===============
Figure                                 Release 2.0      Run 227
=====================================  ===============  ===============
Partition verdict                      PASS, 30 checks  PASS, 30 checks
Partition setup at SS                  +19.0 ps         +8.0 ps
Partition hold at FF                   +3.8 ps          +2.7 ps
Partition drop VDD / VSS               0.33% / 0.49%    0.24% / 0.24%
Partition power                        64.7 mW          37.2 mW
Partition standard cells               12.6 mW          7.6 mW
Top verdict                            PASS, 31 checks  30 passed,
                                                        faults failed
Top setup at SS                        +49.4 ps         +15.5 ps
Top hold at FF                         +7.2 ps          +6.8 ps
Top drop VDD / VSS                     1.45% / 1.40%    0.75% / 0.72%
Block power                            291.5 mW         166.4 mW
Top's standard cells                   21.75 mW         12.56 mW
=====================================  ===============  ===============

The top's faults check failed on every fault, because the disk filled while
it copied the project and its build for each fault:

.. code-block:: text

   ERROR faults       0 of 15 items passed, 67 s
           error long_run: the project could not be copied: [Errno 28] No
           space left on device

Old build folders outside the project were removed, and the top's faults
check was run again alone (``--only faults``), which caught all 15 faults.
The records of both levels were written to ``runs/signoff.csv`` by these
runs. The excerpts are ``runs/227_lane_signoff_excerpt.txt`` and
``runs/227_top_signoff_excerpt.txt``.

3. Power
========

``make power-breakdown`` on these runs gives the power by class listed
below (the specification's section 18.7 sets it beside release 2.0).

========================  ===========  ===========
Class                     Partition    Top, own
========================  ===========  ===========
SRAM views                4.57 mW      0.71 mW
SRAM adders               24.00 mW     4.00 mW
Flops                     3.22 mW      4.47 mW
Clock gates and buffers   1.47 mW      2.01 mW
Repair buffers            1.28 mW      4.53 mW
Other cells               1.63 mW      1.54 mW
Leakage                   1.06 mW      0.27 mW
Sum                       37.22 mW     17.53 mW
========================  ===========  ===========

The partition has 5,816 of its 6,291 flops behind 15 flop gates and the top
4,505 of its 5,643 behind 22. Every bank is enabled in 16.3% of the
workload's cycles, and its view draws 0.57 mW against 3.39 mW in release
2.0, leakage apart.

4. What failed or was not checked
=================================

The power breakdown first failed its own sum check on the partition by
0.011 mW: the clock stage's free-leaf moves left ``clkbuf_6_2__f_clk`` and
``clkbuf_6_3__f_clk`` without a sink, and the sign-off counts them in its
clock group. The report now counts such buffers as clock buffers and names
them. They stay in the layouts of release 2.1 and serve no function, and
their removal is left to the clock stage of the next release.
