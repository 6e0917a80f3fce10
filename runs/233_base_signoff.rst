..  ==========================================================================
..  233_base_signoff.rst  Sign-off of the release 2.2 base
..  ==========================================================================

=====================================
Run 233: sign-off of the 2.2 base
=====================================

1. Base
=======

The base is release 2.1's RTL laid out with spare cells (runs 231 and 232).
Before its sign-off the top's spare clusters were changed twice. The
dealer's heavy cluster stood at the centre of all its registers, 60 um from
the lane register, because its four 256-bit beat and flag registers pull
the centre to the beat lanes, and the ECO's first patch (run 235) needed
four AOI21 where the register block's cluster held two. The dealer's
cluster now stands at its control registers and heavy clusters hold four
AOI21 and three OAI21. ``make spare-report`` then put the repaired output
pins along the notch 161 um from the nearest spare of every kind, so a thin
cluster at the collector's output registers took the lower spine's place::

   kind         spares  reach um   farthest cell at
   AOI21x1          24     161.2   (429.2, 73.2)     before
   AOI21x1          24     116.9   (427.8, 73.2)     after (every kind 115.1 to 117.6 um)

The partition's spares reach every placed cell within 31.3 to 33.7 um.

2. Sign-off with record
=======================

The partition passed at once. The base top's first run failed one check::

   FAIL  electrical   11 of 13 items passed, 690 s
           fail slew/func/SS: 2 pins over; worst rebuffer7294/A 0.3388 ns (at most 0.32),
           u_lane0/tout_data[8] 0.3383 ns (at most 0.32)

The flow prices the wires from the partitions' outputs from placement, and
on extracted wires four ``tout_`` nets of ``u_lane0`` and ``u_lane2`` passed
the flow's own limit of 280 ps. A full design repair in the top's routed
timing stage buffered 3,139 nets, so that stage now buffers only the
partition outputs whose slew on extracted wires passes the limit, beside
their pins (four buffers)::

   eco: buffer on _05664_ for the slew at u_lane0/tout_data[8]
   eco: buffer on _05755_ for the slew at u_lane0/tout_data[99]
   eco: buffer on _05665_ for the slew at u_lane0/tout_data[9]
   eco: buffer on _06219_ for the slew at u_lane2/tout_data[9]

Both levels were then signed off with ``--record``
(``runs/233_lane_signoff_excerpt.txt``,
``runs/233_top_signoff_excerpt.txt``). The figures are listed below beside
those of release 2.1 (run 227).

=====================================  ===============  ===============
Figure                                 Release 2.1      Run 233
=====================================  ===============  ===============
Partition verdict                      PASS, 30 checks  PASS, 30 checks
Partition setup at SS                  +8.0 ps          +16.0 ps
Partition hold at FF                   +2.7 ps          +3.2 ps
Partition drop VDD / VSS               0.24% / 0.24%    0.27% / 0.25%
Partition power / standard cells       37.22 / 7.61 mW  37.20 / 7.60 mW
Top verdict                            PASS, 31 checks  PASS, 30 checks
Top setup at SS                        +15.5 ps         +53.7 ps
Top hold at FF                         +6.8 ps          +6.3 ps
Top drop VDD / VSS                     0.75% / 0.72%    0.82% / 0.72%
Block power / top standard cells       166.39 / 12.56   166.33 / 12.56
Top faults caught                      15 of 15         15 of 15
=====================================  ===============  ===============

The base top's configuration compares no hand-off view, since the released
top is the ECO'd one (31 checks in release 2.1, 30 here). Power figures are
in mW.

3. Own checks
=============

On the base (``make clock-targets flat-timing x-after-reset throughput-worst
bench-extra targets-top scan-shift spare-report``): tap spread 5.2 and 3.6
ps, insertion 483.2 and 313.9 ps, skew 71.4 and 64.0 ps at SS and FF, flat
setup +9.6 ps (func SS), flat hold +21.9 ps at SS and +9.0 ps at FF, every
budget margin of 11 port groups met in all four instances (least +12.9 ps,
``scan_inputs`` in_min at ``u_lane0``), hold cells 3.28% and 3.69% of cell
area, LVT 47.2% and 9.4% of cells, no SLVT cell, no unknown control output
over 5,996 cycles, the worst flag patterns at 1,040 cycles a tile, the five
directed cases, the top floorplan targets (436 x 291 um, notch 87.20 x
72.75 um, channels 11.958 to 11.976 um) and scan shift through all 4 + 20
chains with the spare flops (chains of 1,577 to 1,579 flops in the
partition and 1,861 at the top).

Not run on the base: the power breakdown's units, which put the spares in
"added by layout" (24 flops a level, 0.038 mW of flop power each).
