..  ==========================================================================
..  011_lane_area_recovery.rst  Partition of release 1.1, area recovered
..  ==========================================================================

=============================================
Run 011: partition of release 1.1
=============================================

1. Cause
========

Release 1.0 synthesized the partition to 36,291 cells against the first
estimate of 25,000 and placed 42,866. Each unit synthesized alone showed the
repair unit at 22,900 cells: sixteen product lanes split over two stages with
704 partial-product and 256 base registers between them, one-hot anchor
selects of 10 and 9 inputs for each chirp, a 32:1 select over the lookahead
window, and the run analysis carried as one-hot selects through four stages
(1,466 registers). ``make unit-sizes`` gives the table of every unit.

2. Changes
==========

The specification's section 15 gives the plan and its two reviews (design
review, rows 25 to 36). The RTL changes are those of the plan, and the layout
changes remove buffers at their cause, as ``make buffer-causes`` sorts them.

- Repair: prefix-chain anchors, one first clean sample per window beat, the
  run analysis two beats early in compact form, d·w with rounding and
  saturation in one stage, the output head without a skid register, and the
  difference held at zero outside interpolation.
- Outline: the floorplan script measures the netlist's cell area and takes 335
  rows for 54%, so the partition is 210 x 92.61 um (19,448 um²).
- Hold: no hold repair against ideal clocks, and later repairs add buffers
  only at ends that miss their margin. The last repair aims 10 ps.
- Scan enable: its tree is built by electrical repair alone and kept out of
  setup repair and timing-driven placement.
- Port buffers: an output port's buffer drives the port alone. Inserted after
  the net's driver it also carried the scan chains' last flops' own logic,
  77 ps on the product path, and broke the scan output budget by 38 ps.
- Setup: the last repair aims 20 ps past zero, because flat timing reads the
  product path about 8 ps below the partition alone.

3. Figures
==========

The figures of release 1.0 (run 010) and release 1.1 are compared below. The
synthesis and layout figures come from the flow of commit 7b3d854, and the
sign-off figures from ``signoff run signoff/ifm_lane.toml --record`` on that
layout at commit 22701ef.

=================================  ============  ============
Figure                             Run 010       Run 011
=================================  ============  ============
Synthesized cells                  36,291        31,976
Registers                          7,784         5,595
Placed cells                       42,866        36,804
Cell area, placed                  6,644.5 um²   5,399.5 um²
Outline                            210 x 100.44  210 x 92.61
                                   um            um
Cells added by layout              7,133         6,010
Hold buffers                       3,487         1,730
Setup at SS, sign-off              +6.4 ps       +19.6 ps
Hold at FF, sign-off               +6.1 ps       +7.5 ps
IR drop VDD / VSS                  0.31 / 0.30%  0.29 / 0.36%
Power, TT, workload                60.0 mW       58.1 mW
Workload tile cycles               1,151         1,152
=================================  ============  ============

The layout added cells for the causes below (``make buffer-causes``).

============================  =========  =========
Cause                         Run 010    Run 011
============================  =========  =========
Clock tree                    269        194
Hold repair                   3,487      1,730
Setup repair, rebuffering     1,123      2,188
Slew, cap and fanout repair   1,694      1,316
Long wires                    29         6
Scan enable tree              438        219
Reset fanout                  11         9
Port buffers                  8          346
Tie cells                     74         1
Other                         0          1
Total                         7,133      6,010
============================  =========  =========

Setup repair adds more than in 1.0 because the one-stage product path is now
the partition's slowest path, at 845 ps from clock to data at SS. The port
buffers replace the ports that the hold repair against ideal clocks used to
buffer. The sign-off run gave SIGNOFF PASS with 30 checks (frozen, antenna, levels
and record not applicable), 99.4% of lines and 98.7% of branches covered, and
28 of 30 mutants caught (18 of 20 in control logic). Its excerpt is
``runs/011_lane_signoff_excerpt.txt``. The VSS drop rose from 0.30% to
0.36%, inside the partition's share of 0.7%. The cause was not analysed.

4. Not done
===========

The partition stays about 28% above the first estimate of 25,000 cells. The
two other structures of section 15.4 of the specification were sized by trial
synthesis of their main parts and not built.
