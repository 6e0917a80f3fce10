========================
Dibang-IFM Design Review
========================

1 Findings
==========

The plan of Dibang-IFM was reviewed once before design work, against the
requirements only, for faults in normal operation, at limits, on errors and
mode changes, and against its budgets. A second reading of the plan found six
more cases (rows 10 to 15), and row 16 is a later change that alters the plan.
Rows 17 to 24 were found during implementation, rows 20 to 24 in the layout
runs after the first full pass. Rows 25 to 31 come from the review of the
area-recovery plan of release 1.1 (specification, section 15), which also
covered rows 20 to 24. The plan then added the product in one stage, and a
second review of the whole of section 15 and rows 25 to 31 gave rows 32 to
36. Rows 37 to 42 come from the review of the flag count register of release
1.2 (specification, section 16, and the interface document), by a reviewer
who had no part in the change. Rows 43 to 45 come from the review of the
speed-grade plan of release 2.0 (specification, section 17), and rows 46 to
52 from a second review by a reviewer who had no part in that change, who
had the requirements, the specification with section 17 and the interface
document. Rows 53 to 61 come from the review of the power-recovery
plan of release 2.1 (specification, section 18), and rows 62 to 67 from a
second review of the design as built by a reviewer who had no part in that
change, who had the requirements, the plan's section on release 2.1 and the
specification and interface document with section 18. Rows 68 to 72 come
from the review of the spare-cell and metal-only ECO plan of release 2.2
(specification, section 19), and rows 73 to 77 from a review of the design
as built by a reviewer who had no part in that change, who had the
requirements, the plan's section on release 2.2 and the specification and
interface document with section 19, and who stopped at five faults. Rows
78 to 80 come from a review of the register port's power-up mend in the
ECO (specification, sections 9.2 and 19.3) by a reviewer who had no part
in it, who had the patched RTL, the patch, the interface's sections 4 and
6.6, the specification's section 9.2, the integration notes' section 5 and
the constraints, and who worked the reset orders in simulation of the RTL
and of the ECO'd netlist. Rows 43 and 46 to 50 were answered with the runs at 800 ps
(runs 201 to 208). Where the requirements and the design differ, the row gives the
reason. A finding is closed when the test or
run named for it passes. The findings are listed below.

===  ============================================  ========  ============================================  ===========================
Row  Failing case                                  Severity  Fix or reason for none                        Covered by
===  ============================================  ========  ============================================  ===========================
1    ``tile_frame_start`` comes before detection   high      Flag memory states (EMPTY, DETECTING,         test=frames,
     has written chirp 511 of the same frame, or             COMPLETE, REPAIRING). Repair waits for its    test=reset_core,
     right after reset when no frame exists, and             own frame's memory (row 10).                  test=lanes
     the frame is repaired with wrong or random
     flags.
2    A cut-short frame or long ``rep_``            high      Detection takes only an EMPTY memory and      test=frames,
     back-pressure lets detection overwrite flags            otherwise sets the sticky overrun bit. The    test=lanes
     that repair has not fetched yet.                        dealer frees a memory after the frame's last
                                                             tile.
3    With both slots spread over all eight banks,  high      Each slot owns four banks with skewed         test=workload,
     writes and reads collide. Port to bank write            addresses, so writes and reads never meet.    test=repair
     stretches to about 250 cycles, and                      Tiles are dealt in strict rotation.
     ``u_lane0`` can reach about 2,048 cycles per
     tile.
4    A word of 64 chirps cannot end the chain in   medium    A word holds 4 chirps by 16 segments. The     test=detect,
     12 cycles, and one chirp touches 16 words of            combiner writes its whole word register       test=lanes
     a memory without a bit mask.                            after every chirp, at cycle 10. Two flags
                                                             travel with each tile beat.
5    Chirps per frame from 2 to 512 do not fit     medium    A frame is always 512 chirps. S and R are     test=frames,
     the fixed tile and flag format, and short               latched at each frame start.                  test=regs
     frames leave stale flags.
6    Reset released through a two-flop             medium    The synchronized reset gates the three        test=reset_core,
     synchronizer lets ``tile_ready``,                       outputs directly. The asynchronous assertion  test=reset_reg,
     ``rep_valid`` and ``reg_ack`` complete                  first chosen for this was replaced (row 16).  test=reset_both
     transfers after the pin falls and leaves
     them random at power-up.
7    A bank clock advance of 50 ps uses half the   medium    No advance. Delay cells on the bank inputs    run 006, run 007
     skew budget and leaves about 26 ps of hold              that miss at FF, within the limit on hold
     at FF, where bank hold binds.                           buffers.
8    An H-tree centred between the rows gives the  medium    Centre at the taps' mid-height, centre bar    tap report at SS and FF,
     lower legs 85 um more unbuffered M7, about 9            in the spine, arms in the middle of the       runs 107 to 110
     ps of tap spread.                                       channel below each pair of taps.
9    A budget of 870 ps leaves out clock OCV and   low       Budgets by class, about 855 ps inside a       run 007, flat timing at SS
     tap spread on crossings.                                partition and 820 ps across levels.           and FF with the top's
                                                                                                           clock tree (run 110)
10   After a detection overrun, taking the oldest  high      Frame numbers D and P at both frame starts,   test=frames,
     complete memory repairs every later frame               stored with each memory. A frame that         test=lanes
     with another frame's flags.                             overran passes unrepaired.
11   Repair counts a frame's tiles with the        high      A geometry copy is stored with each memory.   test=frames
     geometry latched at the next frame start.               It travels in the chain's frame-start
                                                             marker.
12   A core reset in the middle of a repair frame  high      After ``rst_n`` the dealer takes and          test=reset_core
     can hang the tile port or misalign it.                  discards beats until ``tile_frame_start``.
                                                             The first tile frame after reset must be the
                                                             first frame whose range-FFT stream began
                                                             after it.
13   Asynchronous reset assertion reaches the      high      The reset synchronizers synchronize           test=reset_core,
     neighbours' synchronous inputs through                  assertion as well as release (row 16).        test=reset_reg,
     ``tile_ready``, ``rep_valid`` and                       ``reg_ack`` is gated only by ``reg_clk``      test=reset_both,
     ``reg_ack``.                                            signals.                                      crossing check at
                                                                                                           sign-off (run 110)
14   The first frame after reset has no reference  high      A valid bit per segment reference, set only   test=detect,
     and can be zeroed completely.                           by a complete frame that included the         test=reset_both,
                                                             segment. A frame cut short leaves the         test=lanes
                                                             reference. The requirements' "previous
                                                             frame" is read as the previous complete
                                                             frame, because a cut-short frame has no mean
                                                             over all chirps.
15   A run touching chirp 0 or 511 has only one    medium    Runs of up to 31 chirps copy their single     test=repair
     anchor, so the interpolation of runs up to              anchor and longer runs are zeroed. Anchors
     31 chirps that the requirements ask for is              never come from another bin or tile.
     undefined there.
16   Change. The plan's reset synchronizer         change    Two ``DFFHQNx1`` flops (``ifm_sync``)         test=reset_core,
     asserted at once (``DFFASRHQNx1``). Its                 synchronize assertion and release. A          test=reset_reg,
     output reached port gates and neighbours                transfer in the 2 or 3 cycles before the      test=reset_both
     between clock edges (row 13).                           synchronized reset is an ordinary one that
                                                             the reset then clears. The minimum length is
                                                             4 cycles of the reset's own clock, not of
                                                             both clocks as the plan had, because each
                                                             reset clears only its own domain and the
                                                             register crossing recovers through its
                                                             handshake.
17   The partition synthesizes to 36,015 cells,    medium    ``MEDIAN_TAPS`` is 11, the allowed value      run 001,
     44% over the planned 25,000, and no allowed             nearest the plan. The outline is derived      run 005
     median window brings it near. Kept at the               again from the synthesized area and the die
     planned width of 188 um, it grows to 112 um             shape, 210 x 100.44 um (Dibang-IFM
     in height and the die comes out at about                Specification, section 10).
     1.2:1 instead of 1.5:1.
18   In a four-state simulation ``rep_last``,      low       ``rep_last`` and ``tout_last`` are qualified  x_after_reset check
     ``tout_last`` and ``chain_out_first`` are               by their valid flops, and the reset clears
     unknown after reset until their first beat              ``chain_out_first``.
     or message.
19   Timed within one cycle, ``scan_en`` misses    medium    The functional constraints hold ``scan_en``   run 002,
     setup by 79 ps at the 7,800 scan-enable pins            at 0 and the shift constraints at 1. The      run 005
     of the placed partition, because it arrives             layout flow checks its setup over ten
     633 ps into the cycle.                                  cycles, the settling time that the tester
                                                             gives it.
20   The top's 4,981 clk flops stand in one scan   medium    The top's clk flops are split over three      scan-shift check, run 114
     chain, 2.5 times a partition chain, so every            chains of 1,660, 1,660 and 1,661 flops, and
     pattern load takes 4,981 shift cycles.                  the scan ports are 20 wide. In release 1.0
                                                             the longest chain is a partition chain of
                                                             1,946 flops. In release 1.1 the partition
                                                             chains are shorter, and the top's chains of
                                                             1,661 are the longest.
21   Each M5 to M8 via stack over a partition      high      Each stack lands on three M6 pads of 444 nm   runs 113, 116
     lands on one M6 pad 1.5 um tall, against a              with two columns of cuts (36 a level) and a
     maximum M6 width of 640 nm (753 DRC                     120 nm M7 landing.
     markers), and its V7 cuts lack enclosure.
22   The supply analysis feeds a partition's       medium    The partition grid's straps stand 1.35 um     run 116
     current in at its centre row, where a VDD               either side of that row for both rails.
     strap lay and the nearest VSS strap stood
     1.65 um of thin M5 away (VSS 1.59%, VDD
     0.61%).
23   The top's M8 and M9 straps run across the     medium    The straps, their vias and the M9 pins stop   run 116
     notch, which belongs to the cube-memory                 0.5 um short of the notch.
     controller.
24   Scan outputs of u_lane0 routed to the south   low       The scan ports of chains 0 to 7 leave at the  budget table, run 114
     edge use 15 ps more than the partition's                north edge, 60 um from their scan pins.
     output budget leaves the top.
25   The floorplan of section 10 gave 1.0's        high      The scripts place the partitions, taps,       targets-top check (fault
     partition origins with the 1.1 outline:                 arms, straps and pins from the partition      lane_shift), tap report,
     channels of 16.0 and 17.9 um and the north              outline by query. The specification gives     run 119
     pair 7.7 um outside the 287 um die.                     the 1.1 figures from the layout, and a new
                                                             own check holds the top's die, notch,
                                                             partitions and channels to their targets.
26   The plan's anchor chains and first clean      high      None needed in the design. The base mode is   test=repair, bench-extra
     sample ahead are not bounded by the bin, so             decided as in 1.0, with chirps past 511       (edges_bins)
     a run reaching chirp 511 would take bin 1's             counted clean, so a run reaching the end of
     chirp 0 as its right anchor (y = 2,000 for              a bin has no right anchor and a sample of
     1,000 at k = 1).                                        another bin only meets a weight of zero.
                                                             Section 15.2 now says so.
27   Run analysis two beats before the current     high      None needed in the design. The 40 clean bits  test=repair, bench-extra
     beat would see only to chirp 8q+23 and                  are those of the beat's own window (its       (edges_reach)
     could not tell a run of 31 from one of 32.              chirps and the 32 after them), taken when
                                                             the beat is read and carried with it.
                                                             Section 15.2 now says so.
28   Without the skid register a bank read in      high      None needed in the design. A read is issued   test=workload, bench-extra
     flight when ``tout_ready`` falls would be               only when the next cycle is known to advance  (ready_pulses)
     lost, so a tile would have 255 beats.                   the whole pipeline, and the head-only rule
                                                             keeps that. Section 15.3 now says so.
29   The rate check passes any figure up to        medium    The check also fails above 1,151 cycles,      throughput-worst (fault
     1,700, so a slowdown of one cycle per run               the locked workload's figure of 1.0.          slow_repair)
     start (about 1,400 cycles) goes unseen.
30   Baseline figures disagree (36,015 and         low       Section 1 names the first synthesis and       specification, sections 1
     36,291 cells, products of 12,100 and                    release 1.0 apart, section 15.1 gives logic   and 15
     11,100 cells, 87 beats of storage that                  and registers apart, and the storage figure
     cannot be reproduced).                                  is dropped.
31   The rule for ``MEDIAN_TAPS`` (nearest the     low       The window of 11 is part of the released      specification, section 1
     plan) would pick 21 taps for the smaller                function, and the rule now says that it
     1.1 partition.                                          stays.
32   Without the skid register, a read issued in   high      None needed in the design. The send of cycle  bench-extra (ready_pulses),
     the cycle before ``tout_ready`` falls seems             n is itself registered from the ready that    test=workload
     to need the ready of that same cycle, so a              was registered in cycle n-1, so in cycle n-1
     beat would be lost or the rate halved.                  the partition knows whether cycle n
                                                             advances, and a read is issued only then.
                                                             The interface document's boundary rule
                                                             (section 3.2) lets two beats arrive after
                                                             ready falls.
33   A clean chirp's output is unknown in a        medium    The difference is held at zero outside        throughput-worst,
     four-state simulation after power-up,                   interpolation.                                bench-extra, four-state
     because its never-loaded left anchor makes                                                            simulator
     d unknown and X times zero is X.
34   Section 15.2 said chirps past 511 count as    low       The text says that the search for a right     specification, section 15.2
     clean, which under section 7 would make                 anchor stops at chirp 511 and such a run has
     chirp 512 an anchor (y = 1,154 for 1,000).              none.
35   Section 9.4 still gave the reason for three   low       Section 9.4 gives the longest chain and its   scan-shift check
     top chains as no top chain longer than a                release.
     partition chain, which 1.1 no longer meets.
36   The product in one stage has no delay         low       The sign-off's setup report of the routed     run 011
     figure.                                                 partition gives it (section 15.6).
37   The counts were said to be kept at the entry  high      None needed in the design. The memory         ECO bench, test=workload
     register and loaded when the memory becomes             becomes COMPLETE when chirp 511 is taken at   (frames back to back,
     COMPLETE, which section 5.2 put at the write            the entry register, and the held copy loads   counts read after each)
     of chirp 511's word, two cycles later. A                on that edge with chirp 511 counted, so a
     marker right after chirp 511 would then                 marker one cycle later clears only the
     clear the counts before the load (0 and 0               accumulators. Section 5.2 now says when the
     for a full frame), or FLAG_COUNT would                  state moves and why the dealer still reads
     change two cycles before STATUS.                        the written word, and the interface document
                                                             places the counting at the entry register.
38   FRAME was defined as DETECT_FRAME read while  medium    FRAME is the frame's own number,              ECO bench (FLAG_COUNT
     the frame was detected, one more than the               DETECT_FRAME - 1 read during detection.       reads in test=detect,
     frame's number that section 16.2 loads (1                                                             test=workload)
     against 0 for the first frame).
39   56 new flops in one top chain break section   medium    Section 9.4 gives the new length of top       scan-shift check on the
     9.4 (chains differing by at most one, 1,661             chain 1 (1,716) and section 16.4 says where   ECO'd top, run 122
     setting the shift cycles), and section 16               the cells go, which leaf clocks the flops
     said nothing of where the cells and flops               and which chain they join.
     go.
40   The first frame after a core reset has no     low       The interface document says so. The reset     ECO bench (test=detect)
     reference and completes with FLAG_COUNT 0,              value stays 0 as the function asks.
     equal to the reset value.
41   The read window at the register port was      low       The outcome is given by the rise of           no test, since the order
     "a few reg_clk cycles", which cannot be                 ``reg_req``: after the completion the new     is free at the port
     verified.                                               counts, before it and not yet acknowledged
                                                             either.
42   Outcomes were stated in several places, and   low       The interface document keeps the outcomes,    specification, section 9.2
     the reset table of section 9.2 left out the             section 16.2 keeps the structure, and the
     counts.                                                 reset table lists the counts.
43   The tile lane into ``u_lane0`` arrives 588    high      One register stage on each lane's broadcast   runs 201, 206 and 208 (flat
     ps after the mean clock in release 1.2, 45.0            at the spine beside each mirrored pair,       tile-lane slack in all four
     ps inside its budget of 633 ps. At 800 ps               built once a run showed the miss. Run 201     instances, budget check),
     the partition keeps 280 ps and the top has              met the lane by sizing (462.7 ps into         bench, make proof-room
     492 ps, so ``u_lane0`` fails by 96 ps,                  ``u_lane0``), but run 206 left 513.2 ps,
     ``u_lane2`` by 21 ps and ``u_lane1`` by 6               21.2 ps over, since the top flow does not
     ps. The lane is a register-to-register                  hold the lane to the budget. The partition
     broadcast of about 300 um with no logic.                keeps ``tin_ready`` only while five beats of
                                                             room remain, and tile port to bank write
                                                             goes from 4 to 5 cycles (specification,
                                                             section 17.3).
44   Cross-level budgets charged 30 ps of clock    medium    The 800 ps budgets are derived from the       budget check, flat timing
     OCV on the uncommon tree, while the tap                 measured spread of the uncommon tree and the  in all four instances
     report gives about 47 ps between ``u_lane0``            20 ps limit on tap spread (specification,
     and ``u_lane3`` (42 ps between ``u_lane0``              section 17.1).
     and ``u_lane1``). Budgets derived with 30 ps
     pass at each level and fail flat by up to 17
     ps.
45   The ``clk`` scan ports kept 420 ps in and     medium    The scan ports take the budgets of the tile   flat timing in both modes,
     380 ps out in every mode, in the                        ports (360 ps in, 325 ps out) wherever they   budget check of the scan
     constraints, in the top configuration's port            are set. A partition's scan output keeps a    groups, runs 201 and 202
     entries and in the layout flow's own                    share of its own, 200 ps, since with the
     constraints (380 + 80 ps). At 800 ps the                common 280 ps it failed the budget by up to
     flat path from a partition's scan output                48.9 ps in run 201 while flat timing passed.
     needs about 840 ps, 40 ps over, and                     The top flow times those ports with the 200
     ``scan_in`` into ``u_lane2`` misses by 56               ps share.
     ps.
46   The plan registers only the forward tile      high      Run 201 measured every such path at 800 ps:   flat timing of runs 201 and
     broadcast. The ``tout_`` lanes,                         ``tout_`` setup +192.2 ps or more flat,       202 (tile lanes in all four
     ``tin_ready`` and ``tout_ready`` run the                ``tout_ready`` +192.2 ps, ``tin_ready`` into  instances)
     same 290 um between the notch and                       the dealer +365.3 ps at the top. None needs
     ``u_lane0`` while every partition budget                a stage, and the forward lane needs none
     falls by 141 ps, and the plan quotes no                 either (row 43).
     figure for them.
47   The hold budgets (-20 ps in, 0 ps out) were   medium    Hold does not scale with the period, but the  flat hold at SS and FF,
     not derived again, though the uncommon                  runs at 800 ps measured it against the        budget check (in_min,
     tree's spread is about 47 ps. Short top                 budgets in all four instances. The top's      out_min), hold buffer
     wires, such as a stage beside a pair or the             capture registers stand on leaves up to 41    share, each run
     chain hops ``u_lane0`` to ``u_lane1``,                  ps later than the mean, its reset flop drove
     become hold critical, and the ``u_lane1`` to            ``rst_n`` 25 ps early and its scan inputs
     ``u_lane2`` chain hop keeps 108 ps of the               reached a partition 21 ps early (runs 206 to
     top share.                                              214). Outputs other than scan now hold 40 ps
                                                             past the clock, ``rst_n`` may change 35 ps
                                                             before it, and the top flow times the scan
                                                             inputs 30 ps early. The ``u_lane1`` to
                                                             ``u_lane2`` hop met setup with +243.1 ps
                                                             (run 201).
48   Interface section 3.2 kept two beats in       medium    Section 3.2 gives ``tin_`` its own count: up  make proof-room, bench
     flight on ``tin_`` while a new paragraph                to 3 beats after the partition drops ready,   (test=detect,
     added a third from the stage, and the total             with ready kept only while 5 beats of room    ``tile_ready`` windows)
     was left open.                                          remain in the write slot. The proof of the
                                                             slot's room covers the threshold, which the
                                                             bench cannot see.
49   Section 17 kept the outlines of release 1.2,  medium    The outline follows the netlist at 54%        floorplan check in CI,
     while section 10 takes the rows from the                within the partition's area goal of 21,200    clock targets and tap
     netlist at 54%. The second product stage                um2 (365 rows at most). The tap spread,       report of each run
     adds about 280 um2, so the outline grows,               insertion and uncommon tree are measured
     the taps move and the measured tree figures             again on each run at 800 ps (run 201: 15.6
     that the budgets rest on no longer hold.                ps spread, 449.9 ps insertion at SS).
     Section 10 and section 15.6 also give
     different release 1.0 areas.
50   The scan ports are timed against 800 ps in    medium    The ports keep budgets in every mode, so no   flat timing in both modes,
     the functional mode and in the layout flow,             mode leaves them untimed. Run 201 measured    budget check of the scan
     though scan data moves only at 100 MHz, and             the scan inputs with +30.5 ps or more of      groups
     ``scan_in`` keeps 28 ps of the top share                budget margin in all four instances, and the
     after the tree's charges.                               outputs take their own share (row 45).
                                                             ``scan_en`` is a constant in each sign-off
                                                             mode, and its ten-cycle check exists only in
                                                             the layout flow's constraints.
51   The synchronizers' resolution time left out   low       Section 17.5 takes the resolution time with   specification, section 17.5
     the 28 ps setup uncertainty and the derate,             the uncertainty and derate, and states tau
     which at an assumed tau of 20 ps takes the              and T0 as assumptions, since the kit gives
     core side from about 39 years to about 7                neither.
     years.
52   The 845 ps of the product stage, taken with   low       Section 17.3 compares the stage with the      run 201
     the derate, was compared with budgets                   period less uncertainty. The split is needed
     without it (855 ps and 720 ps).                         either way.
53   The plan took the SRAMs as 100 mW that no     high      The first lever is a clock gate in front of   make power-breakdown of
     change moves and the standard cells as 191              each SRAM, open only in cycles with an        release 2.0 (run 222) and
     mW. Each SRAM's Liberty view also charges               access. The goals bound the total power and,  of each later run
     1.345 pJ on every clock edge, enabled or not            apart from it, the standard cells' power
     (3.36 mW at 1.25 GHz), and leaks 0.13 mW, so            (section 18.2).
     the SRAMs drew 219.5 mW of release 2.0's
     291.5 mW and the standard cells 72.1 mW, and
     a 10% goal on cells alone would have needed
     40% of their power.
54   An ICGx1 in front of an SRAM clock pin (25    high      The clock stage sizes the gate to ICGx8DC,    make clock-targets,
     fF, Liberty characterized to 227 ps slew)               puts it where the bank's clock buffer stood   sign-off slack (bank read,
     takes about 190 ps at SS with a 380 ps                  and hangs it on the tree net that brings the  gate enable), make
     output slew. Insertion rises from 457 to                SRAM pin nearest the latest flop of its       layout-shares
     about 647 ps, skew to about 250 ps, the bank            level (row 62). The enable is the macro's
     read starts 190 ps later and each bank input            chip enable, formed from registers in the
     needs about 80 ps more hold at FF.                      same cycle, since the write side's first
                                                             register is the tile port's entry register
                                                             at the pins (section 18.3).
55   Every register but the reset synchronizers    high      A gate in front of registers with a reset     make x-after-reset,
     resets synchronously. A stage gated by its              has the synchronized reset of its domain in   test=reset_core, reset_reg,
     own enable gets no clock edge during a reset            its enable. Registers with a reset stay       reset_both, test=reset_idle
     that arrives while its enable is 0, so its              ungated otherwise (section 18.4).             (run 229)
     counters and anchors keep stale or unknown
     values.
56   A leaf-tree change inside the partition       medium    The top's delay chain matches the register    make clock-targets, make
     keeps insertion, skew and tap spread within             tree to the tap arrival plus the partition's  budgets, make flat-timing
     their limits, the spread being measured at              internal insertion in every run, and the      in both modes at SS and FF
     the partition clock pins, while every                   budgets and flat timing are measured in all
     ``rf_`` and ``tin_`` crossing loses hold and            four instances after every tree change.
     every ``tout_`` crossing setup by the added
     insertion.
57   Isolation selects, stage enables and SRAM     medium    Assertions in the SRAM wrappers fail on an    mutant runs of both draws
     gate enables change nothing that a port                 SRAM clock edge without its chip enable       (run 229)
     sees, so a mutant that forces one to 1                  outside scan shift. A stage enable forced to
     survives every locked run.                              1 changes no output, which the sign-off's
                                                             mutant check proves before it replaces such
                                                             a mutant.
58   About 83% of the block goal's cut rests on    medium    The power goals are called estimates resting  table of release 2.0
     idle-edge energy of the kit's SRAM model,               on the SRAM model. Section 18 gives the       against 2.1 by class
     which a compiled SRAM would not charge.                 block's figure with and without the SRAM      (section 18.7)
     Without the SRAM gates the block stays near             gates' saving, and the standard-cell goals
     278 mW.                                                 stand apart from the model.
59   A fixed partition outline with fewer cells    medium    The outline follows the netlist at 54%. The   floorplan checks in CI,
     takes starting utilization below 54% and                die keeps its width and ratio, and the pins   integration notes (moved
     fails the floorplan check.                              their sides and order.                        pins)
60   The flag memory under repair is read once     low       Figure corrected in the plan. The workload    make power-breakdown
     every two broadcast beats, about 45% of                 keeps the two flag memories enabled in 13.9%
     cycles, so its gate saves about 5 mW.                   and 6.9% of its cycles (run 222).
61   Removing cells raises the SLVT and            low       Both shares are counted again after every     make layout-shares on every
     hold-buffer shares.                                     change.                                       run

62   The clock targets were not measured again     high      Banks level with the latest flop, the top's   make clock-targets, tap
     after the banks were moved, and the last                gated trees built before its register tree,   report (runs 226 and 227)
     measurement failed: skew over both levels               flop gates in the tree's LVT flavour. Tap
     101.9 ps against 100 ps in the first layout             spread, insertion, skew and SRAM pin slew
     with flop gates.                                        are measured on the final layouts.
63   Section 18.3 put the banks 25 ps after the    medium    Section 18.3 follows the clock stage. The     sign-off slack, section
     latest flop while the clock stage puts them             setup at the bank inputs and at each SRAM     18.6 (run 227)
     level with it, so every bank input gives up             gate's enable is reported at SS and the bank
     about 25 ps of setup, the last cycle of the             inputs' hold at FF (section 18.6).
     tile port to bank write among them, and that
     slack was not measured.
64   Section 18.4 said no gate stands on the       medium    Text corrected: no gate or multiplexer is on  make path-classes-lane,
     median loop, the bank read into its register            those data paths, and their registers' gated  flat timing (run 227)
     or the product stages, while their registers            trees are balanced against the free tree.
     are gated, and the skew between two                     The paths are timed on the final layout.
     separately gated trees on such a path had no
     bound.
65   The collector clocks a lane's entry only two  medium    The interface document and section 6.2 state  make proof-collector (fails
     edges after its grant, which works only                 the latency as a port rule of the partition.  with the gates one cycle
     while a partition sends exactly two cycles                                                            early), locked bench
     after ``tout_ready``, and no document stated                                                          against the model
     that latency. A partition that sent later
     would corrupt ``rep_data`` with no error.
66   Mutants of power-only logic are not caught:   medium    Both draws of both levels were run on the     run 230
     the mutant check leaves out assertions, no              final RTL. A stage enable forced to 1
     flop gate has a check that it stays closed              changes no output, which the mutant check
     when idle, one proof of a window enable                 proves before it replaces such a mutant. The
     survivor did not finish, and the partition              SRAM wrapper assertions check every bench
     and second-draw runs on the final RTL were              run. Survivors are answered by a test or
     missing.                                                proof or listed open.
67   Section 18.3 rested the SRAM gates' enable    low       Section 18.6 gives the measured slack at      section 18.6 (run 227)
     timing on a section that did not exist, and             every SRAM gate's enable, and section 18.3
     called a bank's enable two levels of logic              names the read issue's depth.
     where the read issue comes through about
     six.

68   Release 1.2's ECO held every untouched net    high      The changed nets are routed on M2 to M5 in a  frozen check of ifm_top_eco
     and routed on M2 to M7, and still rerouted              session of their own from the base DEF, with  (V5 to Pad), nets rerouted
     1,067 nets against about 600 changed, since             every other net turned into fixed special     against 300, tap report of
     the router moves held neighbours and tree               wiring, and their wiring is spliced into the  the ECO'd top (runs 234 to
     trunks. The 2.2 change sits at the foot of              base. The stage compares every held net and   236)
     the spine, where the H-tree trunk rises on              every layer above M5 with the base and stops
     M7 and the register tree's upper levels run             on a difference. The method was run first on
     on M6 and M7, so one moved neighbour fails              a two-gate trial patch (section 19.5).
     the frozen upper layers and a moved trunk
     shifts the taps.
69   A first beat is sent when send and            medium    The copy is loaded while the dealer looks up  ECO bench, test=bypass
     head_frame_start are both 1, and the lane               the hand-over and keeps the deciding cycle's  (chirps 0 and 1 flagged,
     register loads its flags on that edge. A                value. The first beat is sent at the next     REPAIR_OFF toggled both
     frame copy loaded on that edge gates beat 0             edge at the earliest. The interface document  ways), against the model
     with the previous frame's value, so chirps 0            gives the frame from which a write applies
     and 1 of a bypassed frame are repaired, or a            (section 6.8).
     repaired frame loses them.
70   Release 1.2's method rebuilds the cone of     high      The ECO is additive. Old cones stay, an OR    frozen figures of
     every changed register input and removes the            joins read data bit 0 and an AND with the     ifm_top_eco (cells added,
     old cells, against a goal of no cell                    inverted frame copy each lane flag bit, each  removed, moved and resized
     removed, and synthesis over the whole                   new term is cut at the base nets that carry   0), its equivalence check
     library maps an 8-bit decode to three- and              its inputs and mapped onto the spare          (run 236)
     four-input gates that the spares lack.                  functions alone, and cells left without a
                                                             load stay in place.
71   From two-input spares the change takes about  medium    Heavy clusters of 40 gates and 4 flops        placed and routed timing of
     33 gates and two flops. With thin, even                 (NAND3, NOR3, AOI21, OAI21 and x2 drives      the patch (runs 234 and
     clusters the register block draws on spares             among them) at the register block, dealer,    235), sign-off slack of the
     70 to 100 um away, and three such hops with             combiner and collector, 328 spares with 24    ECO'd top (run 236)
     four local gates give about 850 ps at SS                flops at the top. The patch is mapped and
     against 735 ps usable, with no sizing or                timed on the routed base before the base is
     buffering allowed.                                      signed off, and the ECO stage stops on a new
                                                             pin that misses setup or hold.
72   Held spare flops stop the tree builder, and   low       Spares are made after the first global        scan shift through every
     the chains are stitched after the first                 placement and before stitching, and spare     chain, clock targets,
     global placement, so spares made later or               flops stay free until the tree is built and   floorplan check,
     held earlier are missing from the chains or             are held after it. The plan says M2 to M5     integration notes section
     the tree. Signals route from M2. A bypassed             and that a bypassed frame overruns only       14
     frame overruns wherever a repaired one                  where a repaired one would. Moved pins and
     would. A partition's spares add a row or                die figures are listed in the integration
     two, so the die and the notch pins move.                notes.

73   The copy's load enable (claim or pass) needs  high      The copy loads in every LOOKUP cycle from     ECO bench (test=bypass),
     the pass's frame-started compare, whose only            the state register and keeps the deciding     new paths' slack in the ECO
     base net is a full adder's weak output. A               cycle's value. No beat is sent in LOOKUP, so  stage (run 235)
     spare gate on it 23 um away takes its delay             every port sees the same frames.
     from 61 to 215 ps, and setup at SS of the
     dealer's hand-over state goes from +77.7 to
     -124.8 ps. A pass sends flags 0 either way,
     so the pass term buys nothing at the ports.
74   The AND on the lane flags lands 72 ps into a  high      The dealer's cluster stands at the centre of  new paths' slack in the ECO
     path that had 55 ps, because the dealer's               its control registers, leaving out the four   stage and sign-off of the
     cluster stood at the centre of all its                  256-bit beat and flag registers, and heavy    ECO'd top (runs 235 and
     registers, 60 um from the lane register, and            clusters hold four AOI21 and three OAI21.     236)
     the register block's cluster held two AOI21             The spare choice keeps a patch output's
     where the patch needed four, so one gate                gates near its target register.
     went to a cluster 50 um away. Setup at SS of
     lane_flags was -18.0 ps.
75   The ECO stage printed the new paths' slack    medium    The stage stops on a new pin that misses      runs 234 and 235
     but did not judge it, so it named the views             setup or hold at SS or FF, or that has no
     of a failing patch as final, and the plan's             timed path. The patch was mapped, laid out
     mapping and timing on the placed base before            and timed on the routed base before the base
     the base sign-off had no run.                           was signed off.
76   The integration notes still gave release      medium    Integration notes section 14 gives the        integration notes section
     2.1's partition (210 x 95.31 um), die (436 x            release 2.2 figures with their runs, the      14
     289 um) and notch (87.2 x 72.25 um), and                register map change, the clock condition of
     nothing on the spare lists, the new ID and              the register crossing, the spare lists and
     CONTROL, or the moved pins.                             the moved pins.
77   Specification 19.2 still gave the first       low       Texts corrected, the missing sections         specification section 19,
     shift rule of the entry leaves, sections                written, and the spare list committed with    rebuilt check of
     19.5 and 19.6 were cited but missing, the               the hand-off views.                           ifm_top_eco (run 236)
     text said the first beat leaves two cycles
     after a pass, and the ECO configuration
     compared a spare list that was not
     committed.
78   Both resets at power-up, apart, with rst_n    high      No logic can mend it: after rst_n alone the   make power-up, orders
     first: rst_n low from 0 to 3.5 ns, reg_rst_n            core must carry out a request that the front  together, reg_first and
     low from 20 to 60 ns, the front end holding             end holds, and it cannot tell that request    reg_late
     a write of 1 to CONTROL. The hold-off is 0              from a power-up value. The power-up order is
     while the pin is high, so the core starts               a rule of the block, stated in the
     the held write at 6.0 ns, and CONTROL reads             specification (9.2), the interface (6.6) and
     1 after both resets (RTL and ECO'd netlist).            the integration notes (5).
79   The first rule (reg_rst_n asserted before     medium    reg_rst_n must be asserted at least 3 clk     make power-up, order
     rst_n is released) has no margin: with                  cycles (2.4 ns) before rst_n is released,     reg_late (3 cycles, without
     reg_rst_n falling 0.1 ns before rst_n rises             which covers 800 ps between the pins' paths   pin skew)
     and 300 ps on its path to the new first                 and one cycle of a metastable first stage.
     stage, within the 800 ps bound, that stage
     takes the pin one edge late, the hold-off is
     still 0 at the core's first edge, and the
     held write is carried out.
80   The specification said that the front end's   low       Count corrected. The mend does not depend on  specification section 9.2
     reset clears the request 2 or 3 reg_clk                 it, since reg_rst_n stays low for at least 4
     edges after reg_rst_n falls. The request                edges.
     flop reads the synchronizer's output of the
     edge before, so it is the third or fourth
     edge.
===  ============================================  ========  ============================================  ===========================

Rows 1 and 2 are now carried by the frame numbers of row 10, and row 6 by the
synchronizer of row 16.
