..  ==========================================================================
..  236_eco_signoff.rst  Sign-off of the ECO'd top
..  ==========================================================================

===================================
Run 236: sign-off of the ECO'd top
===================================

1. First run
============

The ECO'd top's first sign-off run could not start its frozen check::

   ERROR frozen       0 of 1 items passed, 172 s
           error run: openroad exited with 1: Error: incompatible database schema
           revision 0.139 > 0.129

The sign-off's own reader does not take the layout tool's newer database
schema. The frozen table now starts from the base's DEF, which holds the
same cells, places, pins and wiring (commit 2a6414f). This is not a fault of
the sign-off command, whose help allows a DEF start, and no row was opened.

2. Sign-off with record
=======================

``signoff run signoff/ifm_top_eco.toml --record`` on the ECO'd top of run
235 gave SIGNOFF PASS with 31 checks (``runs/236_eco_signoff_excerpt.txt``).
The frozen check found nothing changed that its table keeps::

   cells_added 0 (at most 0)        cells_removed 0 (at most 0)
   cells_moved 0 (at most 0)        cells_resized 0 (at most 0)
   nets_rerouted 50 (at most 300)
   ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
   layer/V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes

The equivalence check proved the ECO'd netlist equal to the patched RTL's
synthesized netlist, the spare flops holding the inverted states included
(6 of 6 items). The ECO's bench (16 runs with ``bypass``), coverage (99.3%
lines, 99.0% branches) and both mutant draws (30 of 30, 20 of 20) passed,
and the rebuilt check found the hand-off views of the ECO'd top, its spare
list and the budgets equal to the committed copies.

==================================  ===============  ===============
Figure                              Base, run 233    ECO'd, run 236
==================================  ===============  ===============
Setup at SS                         +53.7 ps         +23.9 ps
Worst setup path                    dealer's         dealer's lane
                                    ``limit1``       flags (the AND)
Hold at FF                          +6.3 ps          +6.3 ps
Drop VDD / VSS                      0.82% / 0.72%    0.82% / 0.72%
Block power                         166.33 mW        166.34 mW
Top standard cells                  12.555 mW        12.556 mW
==================================  ===============  ===============

3. Own checks on the ECO'd top
==============================

``make eco-checks`` ran eight own checks on the ECO'd top and the patched
RTL and passed all of them: no unknown control output after reset over
5,996 cycles, the worst flag patterns at 1,040 cycles, the five directed
cases, the top floorplan targets, scan shift through all 20 chains, hold
cells 3.69% and no SLVT at the top, tap spread 5.2 and 3.6 ps, insertion
483.2 and 313.9 ps and skew 71.4 and 64.0 ps at SS and FF, flat setup +9.6
ps (func SS), flat hold +21.9 ps at SS and +9.0 ps at FF, and every budget
margin met in all four instances (least +12.7 ps).

Not run: the faults check, which the ECO configuration leaves to the base
top's configuration, since its faults patch the frozen RTL and damage the
base's layout.
