..  ==========================================================================
..  119_top_area_recovery.rst  Top of release 1.1 on the smaller partitions
..  ==========================================================================

=============================================
Run 119: top of release 1.1
=============================================

1. Floorplan
============

The top takes its die from the partition outline by query. With partitions
of 210 x 92.61 um (run 011) the die is 436 x 282 um, with a notch of
87.2 x 70.5 um, against 436 x 303 um in release 1.0. The partitions stand at
y = 82.464 and 187.056 um, the channels are 11.976 um (spine), 11.982 um
(middle) and 11.964 um (above the notch), and the H-tree centre moves to
(218.0, 134.8) um with arms at y = 76.5 and 181.1 um. The own check ``make
targets-top``, new in this release, holds these to the floorplan targets. The
partition grid's straps stand 1.35 um either side of the partition's centre
row by query, as run 116 set them by hand.

2. Buffers by cause
===================

``make buffer-causes`` sorted the cells that layout added in release 1.0
(8,430 at the top), and the flow was changed at the causes that no path
needed.

- Hold: the top's later hold repairs add buffers only at ends that miss their
  margin, where they padded every end before. The last repair aims 9 ps, so
  that flat hold stays above release 1.0's.
- Scan enable: its tree is built by electrical repair alone and kept out of
  setup repair and timing-driven placement, since it settles over ten cycles.
- Scan outputs: the flow times the partitions' scan outputs as if each
  partition used its whole 280 ps share. A trial layout without this left the
  wires from a partition to the die edge 12 ps over the top's share.

The repeaters on the tile lanes stay. Each register of the dealer's lane
drives the same input of all four partitions across the die, and the top's
slew limit needs them. The counts before and after are listed below.

============================  =========  =========
Cause                         Run 116    Run 119
============================  =========  =========
Clock tree and H-tree         209        213
Hold repair                   2,254      1,136
Setup repair, rebuffering     59         112
Slew, cap and fanout repair   1,994      1,781
Tile lane repeaters           2,701      2,364
Range-FFT spine repeaters     73         79
Flag chain repeaters          21         21
Other long wires              9          14
Scan enable tree              325        180
Reset fanout                  19         22
Port buffers                  746        744
Tie cells                     20         20
Total                         8,430      6,686
============================  =========  =========

3. Pictures
===========

``make pictures`` redrew the pictures of both levels in ``runs/img`` from
the final layouts. The top's placed picture shows the four partitions in
their mirrored pairs with channels of under 12 um and the band 70.5 um tall
west of the notch, with the dealer and collector at the notch and the flag
memories, combiner and register port at the foot of the spine. The
partition's picture shows the repair unit at 17,436 placed cells (20,950 in
release 1.0) and the slow-time read at 4,492 (5,094), with 4,169 repair
buffers (6,412). The partition's congestion map shows its busiest routing
cells below banks 2 to 5, where the read mux gathers the bank outputs, at up
to full use on the global route but with no overflow. The routed top keeps
M6 and M7 over the partitions for the tile lanes and the spine, and M8 and
M9 carry only supply, with both stopping short of the notch.

4. Figures
==========

The figures of release 1.0 (run 116) and release 1.1 are compared below. The
layout is that of commit 7b3d854, the sign-off figures come from ``signoff run
signoff/ifm_top.toml --record`` at commit 22701ef on that layout, with run
011 below it, and the flat figures from the own checks of the release run
(run 120) on the same layout.

=============================  ===============  ===============
Figure                         Run 116          Run 119
=============================  ===============  ===============
Cells, top, placed             22,153           20,365
Cell area, top                 3,598.9 um²      3,527.7 um²
Die                            436 x 303 um     436 x 282 um
Setup at SS, sign-off          +49.5 ps         +87.2 ps
Hold at FF, sign-off           +8.6 ps          +5.4 ps
Flat setup, func SS            +12.7 ps         +15.8 ps
Flat hold, FF                  +8.8 ps          +9.1 ps
Least budget margin            +6.6 ps          +8.1 ps
Tap spread SS / FF             11.0 / 7.3 ps    10.0 / 6.2 ps
Insertion SS / FF              472.4 / 309.6    452.2 / 289.6
                               ps               ps
Skew SS / FF                   49.9 / 59.0 ps   57.8 / 56.7 ps
IR drop VDD / VSS, top         1.22 / 1.17%     1.18 / 1.13%
Power, whole block (TT)        267.5 mW         259.1 mW
=============================  ===============  ===============

The top alone keeps less hold margin than in release 1.0: +5.4 ps at FF
against +8.6 ps, on the path from the input port ``rfft_data[29]`` to its
capture register. The top's hold repairs now add buffers only where the
flow's own figure misses its margin (9 ps after routing), and the sign-off's
extraction reads that path about 4 ps below the flow. Release 1.0 padded every
end and bought those picoseconds with 1,118 more hold buffers. The flat hold
across both levels, which includes the same port paths with the partitions'
real clocks, is +9.1 ps at FF, above release 1.0's +8.8 ps.

The first whole run of the top at this commit started at the same moment as
the partition's run and failed only its levels check, which looks for a
passing run of the partition on the same GDS and found none, since the
partition's run had not finished. Its other 30 checks passed, with the
partitions' power left out of its power and drop. The run
was repeated once the partition's run had passed, and that second run is run
119. The excerpts are ``runs/119_top_signoff_excerpt.txt`` and
``runs/120_release_excerpt.txt``.
