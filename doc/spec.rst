========================
Dibang-IFM Specification
========================

1 Design
========

Dibang-IFM is the slow-time interference mitigation block of a 4D imaging
radar SoC, built in ASAP7 for a 1.25 GHz clock. Interference from another
radar lifts the noise floor of whole chirps. The block finds those chirps in
the range-FFT stream of four receive lanes and repairs them in the radar cube
before the Doppler FFT.

Detection forms the log magnitude of each range sample, takes a running median
along range and compares the mean of each 64-bin segment with the mean of the
same segment in the previous complete frame. A chirp is flagged in a segment
when any record of that chirp exceeds the reference by a programmable
threshold. The flags of the four lanes are OR'ed along a chain, and all
channels are repaired on the same chirps and stay phase-coherent. Repair reads
the cube in tiles of 4 bins by 512 chirps, turns each tile into slow-time
order, fills flagged runs of up to 31 chirps by linear interpolation and
zeroes longer runs.

The block has two levels. The partition ``ifm_lane`` serves one receive lane.
It is hardened once and placed four times as ``u_lane0`` to ``u_lane3``. The
top ``ifm_top`` holds the partitions, the range-FFT capture, the tile dealer,
the output collector, the flag combiner with its two flag memories, the
register port and the clock tree. The synthesized cell counts of releases
1.0 to 1.2 (standard cells, SRAMs apart) are listed below beside the first
estimate and the first synthesis. Release 1.2's top is an ECO on release
1.1's layout, and its figure is that of the patched RTL synthesized with the
frozen script, the reference of its equivalence check (section 16). The
sizes of release 2.0 are given in section 17.8.

=========  ==================================  ========  =========  =======  =======  =======  ========================
Level      Contents                            First     First      Release  Release  Release  SRAM macros
                                               estimate  synthesis  1.0      1.1      1.2
=========  ==================================  ========  =========  =======  =======  =======  ========================
ifm_lane   detection, chain stage, tile        25,000    36,015     36,291   31,976   31,976   8 x ``fakeram_256x64``
           store, slow-time read, repair
ifm_top    capture, dealer, collector,         14,000    13,700     13,727   13,727   14,381   2 x ``fakeram7_128x64``
           combiner, register port, registers
Block      four partitions and the top         114,000   157,800    158,891  141,631  142,285  34
=========  ==================================  ========  =========  =======  =======  =======  ========================

The first synthesis came out 44% above the first estimate of the partition.
The excess comes from the repair path, which holds sixteen 17 x 16
interpolation multipliers (I and Q of the eight chirps of an out-beat), and
from the flops of the tile store. Release 1.0 was sized for about 36,000
cells. Release 1.1 recovers 4,315 cells of the partition (12%) without
changing the function or the rate, as section 15 describes, and its outline
follows the smaller cell area. The remaining excess over 25,000 is the
sixteen products and the tile store, which the rate and the two tiles in
flight need. No function was padded or cut to bring either count toward the
first estimate.

The median window is set by the partition parameter ``MEDIAN_TAPS`` (odd, 11
to 21) and is not overridden at instantiation. It was chosen at the first
synthesis of release 1.0, whose sizes for three windows are listed below. The
window of 11 is part of the released function and stays in later releases.

===========  =======  ==========
Window       Cells    Cell area
===========  =======  ==========
11           36,015   5,348 um²
15           36,549   5,408 um²
21           37,656   5,539 um²
===========  =======  ==========

The window moves the partition by about 1,640 cells over its whole range, so
no allowed value comes near the first estimate of 25,000. The default is 11,
the value nearest the corrected plan of about 36,000 cells.

2 Data formats
==============

A sample is 32 bits with I in bits 31:16 and Q in bits 15:0, both two's
complement. A record is the range profile of one channel for one chirp and
holds 64·S bins, where S is the number of segments per record. Segment s is
bins 64s to 64s+63. A chirp carries R records on each lane, and a frame is
exactly 512 chirps. The geometry is listed below.

======================  ======  =====  =========  =================================
Quantity                Symbol  Range  Full size  Notes
======================  ======  =====  =========  =================================
Segments per record     S       1-16   16         1,024 bins per record
Records per chirp       R       1-64   48         per lane, 192 channels in all
Chirps per frame                512    512        fixed
Tiles per frame                        49,152     64·R·S over all four lanes
Samples per frame                      100.7 M    192 x 1,024 x 512 at full size
======================  ======  =====  =========  =================================

A tile is 4 bins by 512 chirps (2,048 samples in 256 beats of 256 bits). Its
bins are 4·``tile_bin`` to 4·``tile_bin``\+3 of the record, and its segment is
``tile_bin[7:4]``.

3 Detection
===========

3.1 Input stream
----------------

Each lane receives one 32-bit sample stream (``rf_data``). A sample is taken
in each cycle with ``rf_valid`` = 1, and the markers are read only on such
cycles. ``rf_frame_start`` marks the first sample of a frame, which is also
the first sample of a record whatever ``rf_record_start`` says.
``rf_record_start`` marks the first sample of each record. Because the stream
has no ready signal, detection takes one sample per cycle without stalling.

The lane samples ``cfg_segments``, ``cfg_records`` and ``cfg_threshold`` five
cycles after the frame-start sample, when that sample reaches the floor
stage, and holds them for the frame. After a reset it ignores
samples until the first frame start.

The record index advances on each record start that is not a frame start.
After R records the chirp index (0 to 511) advances. The bin index counts
samples from the record start, and bins from 64·S on are ignored. When chirp
511 has been decided the frame is complete, and samples are ignored until the
next frame start.

3.2 Log magnitude
-----------------

The power is x = I² + Q² as a 32-bit unsigned number. For x = 0 the log
magnitude is 0. Otherwise p = floor(log2 x) (0 to 31) and the fraction is the
7 bits directly below the leading one, zero-filled when p < 7::

    frac = ((x << (31 - p)) >> 24) & 0x7F
    lm   = {p[4:0], frac[6:0]}

The result has 12 bits, 5 integer and 7 fraction bits. One unit (0x080) is a
factor of 2 in power. The largest power, 2³¹ for I = Q = -32768, gives 0xF80.

3.3 Running median
------------------

The median window holds N = ``MEDIAN_TAPS`` entries in sorted order. On the
first sample of a record it is loaded with N copies of the log magnitude of
that sample. On each later sample of the record the oldest entry is evicted
and the new one inserted, in one cycle. The median med(k) of bin k is the
entry of rank (N-1)/2, counted from 0 in ascending order, after bin k has been
inserted. The window therefore trails the current bin and does not span two
records. Near the start of a record the missing bins count as copies of bin 0.

3.4 Segment floor
-----------------

The floor of segment s (s < S) in one record is the mean of the medians over
its 64 bins, truncated to 12 bits::

    floor(s) = (med(64s) + ... + med(64s + 63)) >> 6

A record cut short by the next record start has no floor for its missing
segments.

3.5 Frame reference
-------------------

An accumulator acc[s] of 27 bits sums the floor of segment s over all records
and chirps of the frame. When a frame completes (chirp 511 decided) the lane
stores, for each segment, ref_sum[s] = acc[s], ref_records = that frame's R
and ref_valid[s] = (s < that frame's S). A frame cut short by the next frame
start leaves the stored reference unchanged. A reset clears all ref_valid
bits, so the first frame after reset raises no flag. The largest sum, 4,095 x
512 chirps x 64 records = 134,184,960, fits in 27 bits.

3.6 Threshold compare
---------------------

The threshold T is ``cfg_threshold``, 12 bits in the log magnitude format. The
flag of chirp c, record r and segment s is::

    flag = ref_valid[s] and floor > T
           and (floor - T) * ref_records * 512 > ref_sum[s]

This is floor > mean + T without rounding, where the mean is the mean floor of
that segment in the reference frame.

3.7 Chirp decision
------------------

The chirp flags are the OR over the records of the chirp, flags_c[s] = OR of
flag(c, r, s) over r. Bits for s ≥ S are 0. A chirp is decided when its last
record (record R-1) ends. A record ends after the compare of segment S-1, or
at the record start that cuts it short. When the cut record was the chirp's
last, that record start begins record 0 of the next chirp. A frame start
discards a partly received chirp without a decision. Test frames use complete
records. The cut-short rules hold while every chirp spans at least 64
samples. With shorter chirps the flags are undefined.

4 Flag chain
============

Detection in each lane sends messages of 16 flags with a valid and a ``first``
bit. The two message kinds are listed below.

==========  ==============================  ============================================
``first``   Sent                            ``flags``
==========  ==============================  ============================================
1           when detection takes the frame  S in [4:0] and R in [11:5] as latched at
            start (frame-start marker)      this frame start, [15:12] = 0
0           when a chirp is decided         flags_c[15:0], chirps numbered from 0 after
                                            the last marker
==========  ==============================  ============================================

Messages leave detection at least one cycle apart and in stream order. The
head lane (``chain_head`` = 1, ``u_lane0``) sends its own messages. Each other
lane registers ``chain_in`` on entry, forwards a marker unchanged and forwards
a chirp message OR'ed with its decision for the same chirp. All lanes see the
stream in the same cycle and have the same latency. A lane therefore holds its
decision ready 2 cycles per hop before the message arrives. The decision is
held in a register that only the next decision overwrites, at least 64 cycles
later. The chain has no ready. Each partition boundary is registered on both
sides.

The chain latency is counted below from the cycle in which ``u_lane0`` holds a
decision. It must not exceed 12 cycles.

=====  =========================================
Cycle  Register
=====  =========================================
0      ``u_lane0`` decision register
1      ``u_lane0`` out register
2, 3   ``u_lane1`` in and out registers
4, 5   ``u_lane2`` in and out registers
6, 7   ``u_lane3`` in and out registers
8      combiner entry register
9      combiner word register
10     flag memory write
=====  =========================================

5 Flag memories and frame hand-over
===================================

5.1 Flag memory word
--------------------

Each flag memory (128 words of 64 bits) holds one frame. Word k holds chirps
4k to 4k+3, and the flag of chirp 4k+j in segment s is bit 16j+s. The combiner
keeps the word being filled in a register. On chirp c it clears the register
to {48'b0, flags} when c mod 4 = 0 and otherwise sets bits 16·(c mod 4) to
16·(c mod 4)+15. After each chirp it writes the whole word to address c/4,
because the memory has no bit mask. A complete frame writes all 128 words.

5.2 States
----------

Each memory has a state, a frame number of 8 bits and a copy of its frame's
geometry (S and R). The transitions are listed below. Only the combiner moves
a memory out of EMPTY or DETECTING, and only the dealer moves it out of
COMPLETE or REPAIRING.

==========  ==========  ====================================================  =========
From        To          Event                                                 Unit
==========  ==========  ====================================================  =========
EMPTY       DETECTING   frame-start marker, first EMPTY memory (memory 0       combiner
                        first), takes number D and the marker's geometry
DETECTING   EMPTY       next frame-start marker before chirp 511 (cut short)   combiner
DETECTING   COMPLETE    chirp 511 taken at the combiner's entry register       combiner
COMPLETE    REPAIRING   ``tile_frame_start`` for the memory's frame number     dealer
REPAIRING   EMPTY       tile count reaches 64·R·S of the geometry copy         dealer
REPAIRING   EMPTY       next ``tile_frame_start`` before that (frame ended)    dealer
any         EMPTY       core reset                                             both
==========  ==========  ====================================================  =========

The state encoding is 0 EMPTY, 1 DETECTING, 2 COMPLETE and 3 REPAIRING. The
word of chirp 511 is written two cycles after the memory becomes COMPLETE.
The dealer reads that word only for beat 255 of a tile, hundreds of cycles
after a claim, so it always reads the written word.

5.3 Frame numbering
-------------------

Detection counts frames in D and repair in P, both 8 bits and cleared by the
core reset. D is the number that the next frame-start marker will get, and P
the number of the next tile frame. Frame F has been started by detection when
((D - 1 - F) mod 256) < 128. Repair must therefore stay less than 128 frames
behind detection.

5.4 Detection side
------------------

On a frame-start marker the combiner does the following, in order:

1. A memory still DETECTING was cut short and becomes EMPTY.
2. If a memory is EMPTY, the lower-numbered one becomes DETECTING with number
   D and the marker's geometry, and its chirp count starts at 0. If none is
   EMPTY, the frame gets no memory, the sticky overrun bit is set and chirp
   messages are ignored until the next marker.
3. D is incremented.

Each chirp message is written as described in section 5.1. After chirp 511 the
memory becomes COMPLETE.

5.5 Repair side
---------------

A beat with ``tile_frame_start`` = 1 is the first beat of a frame's first
tile. When such a beat reaches the dealer, it does the following, in order:

1. A memory still REPAIRING belongs to a frame that ended early and becomes
   EMPTY.
2. If a memory is numbered P and is COMPLETE, it becomes REPAIRING. Its tile
   count starts at 0 and its tile limit is 64·R·S of its geometry copy. If it
   is still DETECTING, the beat is held until the memory
   is COMPLETE, or until it is discarded, in which case step 3 applies.
3. If no memory is numbered P and frame P has been started by detection (it
   overran or was cut short), the frame passes unrepaired without waiting.
   If frame P has not been started, the beat is held until detection starts
   it, and step 2 is repeated.
4. P is incremented when the frame's first beat is sent to its partition,
   after the claim or the pass.

During repair each tile takes its flags from the REPAIRING memory. When the
tile count reaches the limit the memory becomes EMPTY, and further tiles up to
the next ``tile_frame_start`` pass unrepaired. A tile that passes unrepaired
is turned into slow-time order with all flags 0.

After a core reset the dealer takes and discards beats until one carries
``tile_frame_start``. The first tile frame after a reset must be the first
frame whose range-FFT stream began after that reset.

6 Tile path
===========

6.1 Tile formats
----------------

The tile arrives in chirp order. In-beat p (0 to 255) holds chirps 2p and 2p+1
of bins 0 to 3, and the sample of bin b and chirp 2p+j is ``data[64b + 32j +:
32]``. On the broadcast lane to the partitions, ``tin_flags[j]`` carries the
flag of chirp 2p+j with the beat.

The tile leaves in slow-time order. Out-beat o = 64b + q (bin b from 0 to 3, q
from 0 to 63) holds chirps 8q to 8q+7 of bin b, with the repaired sample of
chirp 8q+i in ``data[32i +: 32]``. Bins leave in order 0 to 3 and q ascends
within a bin. ``rep_last`` marks out-beat 255, and ``rep_bin`` carries the
tile's ``tile_bin``.

6.2 Dealing and collection
--------------------------

Tile n, counted from reset and not from the frame start, goes whole to
``u_lane(n mod 4)`` in strict rotation. The dealer sends the beats on one
256-bit broadcast lane to all partitions, with a valid and a ready for each.
Beat p of a tile with segment s needs the flags of chirps 2p and 2p+1, which
are bits 16·(2·(p mod 2)+j)+s of word p/2. The dealer reads one word for every
two beats and fetches it ahead of the beats. In release 2.0 each lane's beats
pass a register stage at the spine beside each mirrored pair (section 17.3).
Each partition returns its tiles on a 256-bit lane of its own, and the
collector sends them on ``rep_`` whole and in the order dealt. A partition
sends a beat exactly two cycles after a cycle in which its ``tout_ready`` was
high, and the collector relies on that latency (section 18.4). ``tile_bin`` is
taken from the first beat of a tile and kept in a deal-order queue for
``rep_bin``.

6.3 Bank mapping and slot use
-----------------------------

Each partition stores two tiles in eight banks of 256 words by 64 bits, in two
slots of four. One word holds chirps 2p and 2p+1 of bin b. Word (b, p) of slot
t lies in bank 4t + ((b + p) mod 4) at address {b[1:0], p[7:2]}. A write beat
(pair p, four bins) touches each bank of its slot once, and so does a read
beat (bin b, pairs 4q to 4q+3, address {b, q}).

Writes fill one slot while reads empty the other, and a write and a read never
share a slot. The write slot is free while ``tin_ready`` is high. At
``tin_last`` it is full and its 512 flags, collected two with each beat in a
flag register of the slot, are frozen. The read side reads a full slot in 256
out-beats with a lookahead of four beats. A bank read passes through the 8:1
read mux into a register in one cycle (about 240 ps of bank access at SS with
the derate). A slot is written again only after its tile has been read out.

A beat taken at the tile port is written into its bank within 5 cycles when
the dealing lane is ready and its flags are fetched. It takes 5 cycles in
release 2.0, through the register stage of section 17.3, and 4 in releases
1.0 to 1.2.

7 Interpolation arithmetic
==========================

Repair works on each bin of a tile separately, on 512 samples x[c] with the
tile's flags f[c], the same for all four bins. A run is a maximal set of
consecutive flagged chirps a+1 to e-1. The anchor a is the last clean chirp
before the run and e the first clean chirp after it, where either may not
exist. The run length is L = e - a - 1. I and Q are repaired separately as
16-bit signed values, and anchors never come from another bin or tile. The
cases are listed below.

=========================  ============================================
Run                        Repaired value for k = 1 to L
=========================  ============================================
L ≥ 32 (all 512 included)  I = Q = 0
L ≤ 31, both anchors       linear interpolation, given below
L ≤ 31, left anchor only   x[a] (the run reaches chirp 511)
L ≤ 31, right anchor only  x[e] (the run starts at chirp 0)
clean chirp                unchanged
=========================  ============================================

The interpolation is computed in fixed point as below, within 14 LSB of the
exactly rounded x[a] + d·k/n, because Rn is a rounded 16-bit reciprocal::

    d  = x[e] - x[a]                          17-bit signed
    n  = L + 1
    Rn = floor((65536 + floor(n / 2)) / n)
    w  = k * Rn                               less than 65536
    y  = x[a] + ((d * w + 32768) >>> 16)      arithmetic shift (floor)
    y  saturated to [-32768, 32767]

The weight k·Rn is formed in a stage of its own. The product d·w with its
rounding and saturation takes the two stages before the output register in
release 2.0 (section 17.3) and one stage in releases 1.1 and 1.2. The largest
w is 63,488 (n = 32, k = 31). Because w < 65,536, y lies between the two
anchors and the saturation does not act on valid inputs. It stays in as a
guard.

8 Throughput
============

A partition writes a tile in 256 beats and reads the other slot at the same
time. Alone it could take a tile in 256 cycles. The four partitions share one
broadcast lane at the top and one ``rep_`` port, each carrying one beat per
cycle. The best steady state is therefore 4 x 256 = 1,024 cycles per tile per
partition. The limit is 1,700 cycles. The quantities that turn the cycle
count into the frame time are listed below.

================================  =========================================
Quantity                          Value
================================  =========================================
Samples per tile                  2,048
Tiles per partition per frame     49,152 / 4 = 12,288
Frame period                      50 ms
================================  =========================================

The throughput and frame time at the 1.25 GHz clock of release 2.0 are
derived in section 17.7. At the 1.0625 GHz clock of releases 1.0 to 1.2 the
limit of 1,700 cycles gave 5.1 GS/s and a frame time of 19.7 ms.

The testbench workload measures the mean cycles per tile per partition in the
steady state with ``rep_ready`` high and prints it as ``FIGURE tile_cycles
N``. It must not exceed 1,700.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are listed below.

===========  ==========  ========  =======  =====================================
Clock        func        Period    shift    Domain
===========  ==========  ========  =======  =====================================
``clk``      1.25 GHz    800 ps    100 MHz  everything but the register front end
``reg_clk``  125 MHz     8 ns      100 MHz  register port front end
===========  ==========  ========  =======  =====================================

Releases 1.0 to 1.2 ran ``clk`` at 1.0625 GHz (941 ps). The clocks are
asynchronous to each other. Only the register port crosses between them, as
levels through synchronizers (``ifm_sync``) with the address and data held
stable beside them, three flops into ``clk`` and two into ``reg_clk``
(section 17.5). The crossing needs at least three ``clk`` edges in each
``reg_clk`` period. Its formal proof (``make proof-crossing``) holds with
three and fails with two, and the specified clocks give ten.

9.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low and asynchronous at the pins. Each passes through a reset
synchronizer (``ifm_reset_sync``) of two flops that synchronizes assertion as
well as release, and the synchronized reset changes only at clock edges. Each
register with a reset takes it synchronously from that output, because no scan
flop in ASAP7 has an asynchronous reset. The synchronized core reset gates
``tile_ready`` and ``rep_valid`` directly, and the synchronized ``reg_clk``
reset gates ``reg_ack``. A port therefore does not accept or offer a transfer
while the logic behind it is in reset. The top passes the synchronized core
reset to each partition from a flop, and the partition registers it once on
entry and gates ``tin_ready``, ``tout_valid`` and ``chain_out_valid`` with it.

The front end's request and access fields have no reset of their own but
the request's, so after power-up they can hold the values of an access that
nobody made until the synchronized ``reg_clk`` reset clears the request, at
the third or fourth ``reg_clk`` edge after ``reg_rst_n`` falls. The core's
reset ends sooner. The core therefore takes ``reg_rst_n`` through a
three-stage ``clk`` synchronizer of its own (``u_reg_reset_core_sync``) and
starts no access while the pin is low. At power-up ``reg_rst_n`` must be
asserted at least 3 ``clk`` cycles (2.4 ns) before ``rst_n`` is released,
which covers 800 ps between the two pins' paths to their first stages and
one cycle of a metastable first stage. The block then leaves both resets
with every register at its reset value and no access carried out. A core
that leaves its reset before the hold-off has risen can take the held
request and carry it out, because after ``rst_n`` alone it must carry out a
request that the front end holds, and no logic can tell the two apart.

Each reset must be held for at least 4 cycles of its own clock, with that
clock running. A pulse of that length is sampled low at no fewer than three
edges of the synchronizer, and a register is cleared by one synchronous edge.
Pipelines are cleared through their valid bits, and the length does not grow
with their depth. The register crossing recovers through its handshake and
needs no cycles of the other clock. Section 17.6 gives these lengths in
time at the clocks of release 2.0. The effect of each reset is listed below.

=============  ===========================================================  =================
Reset          Clears                                                       Keeps
=============  ===========================================================  =================
``rst_n``      flag memory states, frame numbers and geometry copies, D,    SRAM contents,
               P, overrun, segment references, lane slots and queues, the   ``reg_clk``
               chain, configuration and flag registers, flag counts, the    front end
               core side of the register crossing
``reg_rst_n``  the ``reg_clk`` front end of the register port               all core state
both           all of the above                                             SRAM contents
=============  ===========================================================  =================

The synchronized core reset asserts 2 or 3 clock edges after ``rst_n`` falls
and the partitions follow 2 cycles later. A tile beat or a repaired beat
transferred before that is an ordinary transfer that the reset then clears. A
tile on ``rep_`` that is cut off by the reset gets no ``rep_last``. After
``rst_n`` rises the first ``rfft_frame_start`` must come at least 8 cycles
later, because the partitions leave reset up to 5 cycles after the pin.
Register accesses across the resets are covered in the Dibang-IFM Interface,
section 6.6.

9.3 Modes
---------

The block has two modes. In ``func`` the clocks run as in section 9.1 and
``scan_en`` is 0. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is
1. The reset synchronizers are then held released, and each clock gate
(``ifm_clock_gate``, test enable on ``scan_en``) is open.

The constraints of both levels follow the modes. The functional constraints
hold ``scan_en`` at 0 by case analysis and the shift constraints hold it at 1,
so each mode is timed with the scan multiplexers and clock gates fixed. The
layout flow reads constraints of its own for each level, which time both modes
at once. They leave ``scan_en`` free, so that shift paths are repaired for
hold together with the functional ones, and check its setup over ten ``clk``
cycles (8 ns in release 2.0) with hold at the launch edge. Timed in one cycle,
the scan-enable tree of about 7,800 pins in a partition missed setup by 79 ps.
``scan_en`` changes only between shift and capture, and the ten cycles are the
settling time given in the Dibang-IFM Integration Notes, section 9.

9.4 Scan
--------

Scan is full scan with muxed flops, inserted and stitched by the flow. The RTL
declares the scan ports and ties the scan outputs low. The synchronizer flops
of ``ifm_sync`` are kit flops placed directly and are not scan-replaced. The
top's flops on ``clk`` are divided over three chains whose lengths differ by
at most one flop (1,660, 1,660 and 1,661). In release 1.0 a partition chain of
1,946 flops was the longest. In release 1.1 the partition chains hold about
1,400 flops, and the top's chain of 1,661 flops sets the shift cycles of a
pattern load. The chain assignment is listed below.

===============================  ==============================  ============
Top port                         Chain                           Clock
===============================  ==============================  ============
``scan_in/out[4k+j]``, k, j 0-3  chain j of ``u_lane<k>``        ``clk``
``scan_in/out[16+i]``, i 0-2     top chain i                     ``clk``
``scan_in/out[19]``              top chain                       ``reg_clk``
===============================  ==============================  ============

``scan_en`` goes to all partitions and clock gates.

Release 1.2 adds its 56 flops to top chain 1 (``scan_in/out[17]``) as an ECO
(section 16.4), which then holds 1,716 flops and sets the shift cycles. The
other two top chains keep 1,660 and 1,661.

In release 2.0 the flag count flops are part of the RTL, and the tile stage
of section 17.3 adds its flops at the top. The flow divides the top's flops
on ``clk`` over the three chains again, which then hold 1,853 flops each
and set the shift cycles of a pattern load. The partition chains grow by the
second product stage and the port copies to 1,571 and 1,572 flops (run 217).

10 Floorplan
============

The die is about 1.5:1, with its southeast corner notched a fifth of the width
by a quarter of the height for the cube-memory controller. The partitions sit
in mirrored pairs about a vertical spine, above the service band of the top.
Their placement in release 1.1 is listed below, with the lower left corner of
each outline. The floorplan script computes every origin from the partition
outline.

==========  =========  ===========  =================
Instance    Place      Orientation  Origin (um)
==========  =========  ===========  =================
u_lane0     northwest  MY           1.992, 187.056
u_lane1     northeast  R0           223.968, 187.056
u_lane2     southwest  MY           1.992, 82.464
u_lane3     southeast  R0           223.968, 82.464
==========  =========  ===========  =================

The partition outline follows from the synthesized cell area at 54%
utilization and from the shape of the die. The floorplan script measures the
cell area of the netlist and takes the smallest whole number of rows that
brings the core to 54%, so the outline follows the netlist. The width is kept
at 210 um, which puts the eight banks in one row with 14 um to spare and keeps
the die near 1.5:1. Two partitions, the spine and two edge strips set the die
width. Two rows of partitions with their channels and a strip take the three
quarters of the die height above the notch. The derivation for release 1.1
is given below, beside that of release 1.0.

===========================  ==========================================  ==============  ==============
Item                         Arithmetic                                  1.0             1.1
===========================  ==========================================  ==============  ==============
Partition cells              synthesized cell area                       5,410 um²       4,528 um²
Partition banks              8 x 16.72 x 42 um                           5,618 um²       5,618 um²
Partition core at 54%        (cells + banks) / 0.54                      20,420 um²      18,789 um²
Core rows                    core area / 207.84 um / 0.27 um, rounded    364             335
                             up
Partition outline            core + 1.08 um at each edge                 210 x 100.44    210 x 92.61
                                                                         um              um
Partition utilization        (cells + banks) / core                      54.0%           54.0%
Die width                    2 + 210 + 12 (spine) + 210 + 2              436 um          436 um
Die height                   (2 x H + 2 x 12 + 2) / 0.75, rounded up     303 um          282 um
Notch                        width / 5 by height / 4                     87.2 x 75.75    87.2 x 70.5
                                                                         um              um
Die area                     width x height - notch                      125,500 um²     116,800 um²
Die aspect                   width / height                              1.44:1          1.55:1
===========================  ==========================================  ==============  ==============

The locked die-area goal of 132,500 um² and the partition goal of 21,200 um²
are upper bounds. Release 1.1 uses 116,800 um² and 19,448 um² of them. The
channels come out just under 12 um (11.976 um at the spine, 11.982 um between
the rows and 11.964 um above the notch), because the partition origins are
snapped to the 48 nm pitch of the M4 and M5 tracks, and 2.33 um remain along
the north edge.

Inside a partition the eight banks stand in a row along the north edge, in
four pairs whose pin edges face each other across a 10 um channel. The row is
8 x 16.72 + 4 x 10 + 3 x 2 = 179.76 um wide and is centred on the core, with
14 um to spare on each side. The banks stand against the top edge of the core.
The logic fills the band of about 49 um below them,
whose rows stop at least 1.08 um short of the banks. The tile lanes and
``cfg_`` enter on the south edge in the half next to the spine, ``clk`` at the
middle of the south edge, and ``rf_``, the chain, ``rst_n`` and scan on the
spine-facing edge beside the logic band. A partition routes its signals on M2
to M5, and its supply straps end on M5.

A strip of about 2 um at the east and west edges keeps the top pins clear of
the partitions, and 2.33 um remain along the north edge. West of the notch,
the band (348.8 x 70.5 um) is the service area of the top. It holds the
dealer and collector at the notch, the flag combiner and flag memories at the
south end of the spine and the register port at the south pins of the spine.
The top needs about 5,760 um² of it, and the rest takes fillers. The
range-FFT capture registers stand in the spine below the north pins. The top
routes its signals on M2 to M7 with only M6 and M7 over the partitions, and
M8 and M9 carry power.

11 Clock tree
=============

The top clock is a scripted H-tree on M6 and M7 from the ``clk`` pin to one
tap per partition. The taps are the partitions' clock pins at the middle of
their south edges. With the floorplan of section 10 (release 1.1) they lie at
x = 107.0 um and 329.0 um and at y = 82.5 um and 187.1 um, 222.0 um apart in
width and 104.6 um in height. The tree is centred on the taps, not on the die,
at (218.0, 134.8) um in the spine. The script takes every position from the
placed partitions.

The trunk runs up the spine on M7 from the south pin to the centre. The centre
bar runs along the spine to the middle of the channel below each pair of
partitions, at y = 76.5 um (between the notch and the lower pair) and y =
181.1 um (the middle channel). The arms run east and west on M6 along those
two channels, and each tap has its own buffer on the arm, 6.0 um below its
pin. A path from the centre is therefore 46.3 um up or 58.3 um down, 111.0 um
across and 6.0 um up to the tap. The lower legs are 12 um longer because both
arms run below their taps. The buffers stand in the spine, a channel or the
band, not over a partition. The top registers and flag memories hang on a
conventional tree from the centre, whose latency is matched to the tap arrival
plus the insertion delay inside a partition.

The targets are listed below. They are measured over all clock sinks of both
levels, at SS and FF.

==========================  ===========
Target                      Limit
==========================  ===========
Tap arrival spread          20 ps
Insertion delay             595 ps
Skew                        100 ps
==========================  ===========

The banks need 55 ps of hold (50 ps plus the 10% derate of their typical-only
view). Their clock is not advanced, because an advance built from buffers
shrinks at FF while the hold requirement does not. Each bank has a clock
buffer of its own at the foot of its channel, level with the leaves of the
partition tree, so the banks see their clock about 40 ps after the mean of
the flops. Delay cells close the bank inputs that miss at FF, within the
limit on hold buffers of section 13.

12 Timing budget
================

Releases 1.0 to 1.2 divide the cycle of 941 ps as derived below, and
release 2.0 divides its cycle of 800 ps in the same steps in section 17.1.
The data path carries the 5% OCV derate, and the usable time is the
remainder divided by 1.05.

=================================  ==========================  =========
Step                               Arithmetic                  Remaining
=================================  ==========================  =========
Period                             1 / 1.0625 GHz              941 ps
Setup uncertainty                  941 - 28                    913 ps
Data path OCV, 5%                  913 / 1.05                  870 ps
Inside a partition                 870 - 15 (local spread)     855 ps
Across levels                      870 - 30 (tree OCV) - 20    820 ps
                                   (tap spread)
=================================  ==========================  =========

Across levels the launch and capture clocks part at the H-tree centre and see
over 300 ps of uncommon tree, which at 5% OCV on each side costs about 30 ps.
Of the 820 ps of a crossing, the partition keeps 280 ps from pin to register
or register to pin and the top keeps 540 ps. Hold margin of a crossing goes to
the receiving register. Hold uses 10 ps of uncertainty and is checked at SS
and FF. The port constraints of the partition that follow from the split of
release 2.0 are derived in the Dibang-IFM Interface, section 2.

The paths that are fixed by the architecture are the median's insert-and-evict
loop and the bank read through the 8:1 mux, each in one cycle, the chain in 12
cycles and the tile port to bank write in 5 cycles. The repair's product d·w
with its rounding and saturation takes two stages in release 2.0 and one in
releases 1.1 and 1.2. There is no path from a top input port to a top output
port. The constraints of both modes have no false or multicycle path inside
``clk``, and the ten-cycle check on ``scan_en`` of section 9.3 exists only in
the layout flow's own constraints.

13 Power and IR drop
====================

13.1 Estimate
-------------

The power estimate of the plan at the typical corner is listed below. Each
active 256 x 64 bank draws 3 mW and each 128 x 64 flag memory 2 mW. A write
beat and a read beat each keep four banks active, and all eight banks of a
working partition count. The SRAM share of the table holds only these
figures, which the sign-off adds as fixed adders to the power of each SRAM's
Liberty view. That view charges 1.345 pJ on each rising and each falling
clock edge, enabled or not, which is 3.36 mW at 1.25 GHz, and leaks 0.13 mW.
In release 2.0 a partition's SRAMs draw 52.1 mW (28.1 mW in their views and
24 mW of adders) and the top's flag memories 11.0 mW (7.0 mW and 4 mW), as
the power breakdown of run 222 gives.

=============  =========  ============
Level          Total      SRAM share
=============  =========  ============
ifm_lane       55 mW      24 mW
ifm_top        30 mW      4 mW
Block          250 mW     100 mW
=============  =========  ============

The estimate was made for the first cell estimates of section 1 and was not
repeated for the corrected plan. The measured figures of section 13.2 take its
place.

13.2 Limits and measured figures
--------------------------------

The static IR drop is held to 2.5% of the supply per rail, measured from the
M9 straps of the top. It is split into 0.7% inside a partition and 1.8% at the
top, because the drops of the two levels add. At most 28% of cells are SLVT
at each level and over the block, and hold buffers stay under 10% of cell
area.

The sign-off command measures power at the typical corner on the testbench
workload, from the final netlist with its parasitics at the period of the
release (800 ps for release 2.0, 941 ps before), and the static drop of each rail at
that power. The partition figure is that of one copy, and the top's run counts
each of the four copies with the partition run's power. The top's own share is
the top run's figure less the four partition copies, and holds the top logic,
its clock tree and the two flag memories. The measured figures are listed
below.

=====================  ========  =======  =======  =======  =======================================
Level                  Power     VDD      VSS      IR       Run
                                 drop     drop     limit
=====================  ========  =======  =======  =======  =======================================
Release 2.0
ifm_lane, one copy     64.7 mW   0.34%    0.46%    0.7%     partition sign-off, run 218
ifm_top, own share     32.3 mW   1.67%    1.75%    1.8%     top sign-off, run 218
Block                  291.1 mW  2.01%    2.21%    2.5%     power from the top's run, drop as
                                                            the sum of the two runs
Release 1.1
ifm_lane, one copy     58.1 mW   0.29%    0.36%    0.7%     partition sign-off, run 011
ifm_top, own share     26.8 mW   1.18%    1.13%    1.8%     top sign-off, run 119
Block                  259.1 mW  1.47%    1.49%    2.5%     power from the top's run, drop as
                                                            the sum of the two runs
Release 1.0
ifm_lane, one copy     60.0 mW   0.31%    0.30%    0.7%     partition sign-off, run 010
ifm_top, own share     27.4 mW   1.22%    1.17%    1.8%     top sign-off, run 116
Block                  267.5 mW  1.53%    1.47%    2.5%     power from the top's run, drop as
                                                            the sum of the two runs
=====================  ========  =======  =======  =======  =======================================

Release 2.0 draws what the estimate of section 17.4 gave (287.2 mW for the
block). The top's drop is higher than its estimate of 1.31% and 1.25%,
because the stacks and M6 pairs at the partitions' pin edges were moved off
them (runs 202 to 211), and the worst cell is a clock buffer in the spine
beside the lower pair's south edge.

14 Margins
==========

The main margins of release 2.0 are listed below.

==============================  ============  ===========  ============
Item                            Design value  Limit        Margin
==============================  ============  ===========  ============
Cycles per tile per partition   1,024 best    1,700        676 cycles
Throughput at 1,700 cycles      6.0 GS/s      5.0 GS/s     1.0 GS/s
Frame time                      16.7 ms       20 ms        3.3 ms
Tile port to bank write         5 cycles      5 cycles     0 cycles
Flag chain latency              10 cycles     12 cycles    2 cycles
Frame accumulator               134,184,960   2²⁷          32,768
Interpolation weight w          63,488        65,536       2,048
Repair lag behind detection     1 frame       127 frames   126 frames
==============================  ============  ===========  ============

The throughput limit is a full frame of 100.7 M samples in 20 ms. The frame
time at 1,700 cycles leaves 33.3 ms of the 50 ms frame period. Every figure
that rests on the typical-only SRAM views is an estimate.

15 Area recovery
================

15.1 Where the cells go
-----------------------

Release 1.0 synthesizes the partition to 36,291 cells against the first
estimate of 25,000. Each unit of the partition was also synthesized alone, at
the same period and with the same settings (``make unit-sizes``), and the
figures below come from those runs. The units alone add up to more than the
flat partition, because flat synthesis shares logic across their boundaries.

==================  =======  =========  =====================================
Unit                Cells    Registers  Main contents
==================  =======  =========  =====================================
``ifm_repair``      22,900   3,602      products, anchor selection, analysis
                                        pipeline, output buffer
``ifm_tile_write``  4,215    1,296      two 512-bit slot flag registers,
                                        entry register, bank write rotation
``ifm_floor``       3,805    1,003      segment sums, frame reference
``ifm_tile_read``   3,677    1,390      five-beat window, 8:1 read mux
``ifm_median``      1,516    258        sorted window of 11
``ifm_logmag``      1,466    226        squares, sum, logarithm
``ifm_chain``       143      52         chain stage
``ifm_bank_array``  80       0          bank wrappers
Sum of units        37,802   7,827
Flat partition      36,291   7,757
==================  =======  =========  =====================================

The repair unit holds most of the excess. Its cells are divided by kind as
listed below. Register counts are exact. The logic of each kind was measured
by synthesizing that part alone, for one chirp or one component, and
multiplied out.

==============================================  ========  =========
Kind                                            Logic     Registers
==============================================  ========  =========
Sixteen 17 x 16 products with rounding and      11,100    960
saturation, over two stages
Anchor selection (10:1 and 9:1 of 32 bits for   3,500     656
each chirp, 32:1 lookahead select, difference)
Run analysis and its one-hot selects, carried   about     1,466
through four stages                             1,500
Output head and skid                            about     520
                                                300
==============================================  ========  =========

15.2 Changes
------------

The function, the rate and the fixed paths of section 12 stay. The changes
are listed below, and each removes cells that carry no function of their own.

=====================================  ==========================================
Change                                 Effect
=====================================  ==========================================
Anchors by prefix chains               The left anchor of each chirp is the last
                                       clean sample before it, passed from chirp
                                       to chirp and seeded with the sample
                                       carried from earlier beats of the bin.
                                       The right anchor is passed the other way,
                                       seeded with the first clean sample ahead.
                                       Two 2:1 selects per chirp and bit replace
                                       the 10:1 and 9:1 selects.
First clean sample per beat            Each beat in the lookahead window keeps
                                       its first clean sample beside it. The
                                       right anchor ahead is then a 4:1 priority
                                       select, not a 32:1 select over the
                                       window.
Compact run analysis                   The 40 clean bits of a beat (its own
                                       eight chirps and the 32 after them, taken
                                       from the slot's flag register when the
                                       beat is read) travel with the beat, and
                                       the analysis runs two beats before the
                                       beat is current. It keeps a base mode (2
                                       bits), the distance k and the span of
                                       each chirp, then the weight, in place of
                                       one-hot selects over four stages.
Products in one stage                  d·w, the rounding and the saturation of
                                       each component take one stage, and the
                                       704 partial-product and 256 base
                                       registers go.
Output head only                       The skid register goes. A beat leaves the
                                       product stage only when the head will be
                                       free, which the registered ready already
                                       decides one cycle ahead.
=====================================  ==========================================

The base mode of each chirp is decided from the clean bits as in release 1.0.
The search for a right anchor stops at chirp 511, and a run that reaches it
ends there without a right anchor, as section 7 requires. A bin's first beat
starts without a left anchor. The base mode selects the chirp itself, its left anchor, its right
anchor or zero, and only interpolation has a nonzero weight. The anchor chains
and the priority select therefore only feed an output when the anchor lies in
the same bin, and a sample from another bin or tile, or from a beat that is
not valid, is never chosen as a base. The difference d is also held at zero
outside interpolation, so that a sample register never loaded since power-up
gives no unknown value in a four-state simulation.

The estimate by unit after the changes is listed below. Only the repair unit
and the slow-time read change.

==================  ========  ========
Unit                1.0       1.1
==================  ========  ========
``ifm_repair``      22,900    17,000
``ifm_tile_read``   3,677     4,100
Other units         11,225    11,225
Sum of units        37,802    32,300
Flat partition      36,291    31,600
==================  ========  ========

15.3 Rate
---------

The collector serves one partition at a time and holds six beats, so a
partition must keep up with ``rep_`` while it is served. With the 127 cycles
of overhead that release 1.0 measures above 1,024, a served partition must
deliver at least 1,024 / (1,700 - 127) = 0.65 out-beats a cycle. A repair at
half rate would take about 2,175 cycles a tile.

The register port can write any flag pattern, so the rate must hold for every
pattern. One out-beat holds at most four runs (a flagged chirp after each of
four clean ones), and a run of up to 31 chirps can end as far as 32 chirps
past the beat. Each of the sixteen product lanes takes the difference and
the weight of its own chirp, so a beat with four runs costs the same cycle as
a clean beat. The bank reads cannot conflict, because a read beat touches the
four banks of its slot once and writes use the other slot. A read is issued
only in a cycle whose next cycle is known to advance the whole pipeline, so no
read is lost while ``tout_ready`` is low. The rate is therefore one out-beat a
cycle for every flag pattern, and the best steady state stays at 4 x 256 =
1,024 cycles a tile. The worst patterns (runs of one and of two chirps between
single clean chirps, and runs of 31 and 32) are measured by an own check. It
fails above 1,700 cycles, the limit, and above 1,151 cycles, the figure of the
locked workload in release 1.0, which the claim of one out-beat a cycle must
meet.

15.4 Alternatives not taken
---------------------------

Two other structures were sized before the changes above were chosen. Their
figures come from trial synthesis of their main parts.

Products by run. Since w = k x Rn is exact, d x w = k x (d x Rn), and the
products of one run step by d x Rn (33 bits signed). One product d x Rn for
each run and one small step unit for each chirp would replace the sixteen
products. A beat can hold four runs, so the rate bound needs four run products
for I and Q (8 x 610 cells), and each chirp still needs its step, rounding and
saturation (16 x 446 cells). That is about 12,000 cells against 10,500 for the
sixteen products in one stage, so the structure saves nothing.

Two beats in three cycles. Twelve product lanes would serve 16 chirps in three
cycles, 0.67 out-beats a cycle. The lanes save about 2,600 cells, and the
gearbox that feeds them and packs the results takes back about 1,800. The rate
gives about 4 x 384 + 127 = 1,663 cycles a tile, 2% under the limit for every
tile of the worst pattern, which leaves no margin for the collector.

15.5 Ports
----------

No top port changes. Samples, their order, the register map and the reset
behaviour are those of release 1.0, and ``MEDIAN_TAPS`` stays at 11. The
repair pipeline is one stage shorter, so a tile leaves ``rep_`` one cycle
earlier. The partition's ``tout_`` port keeps its protocol. It sends only in
cycles that its registered ready allows, with or without the skid register, so
the collector sees the same transfers in the same order.

15.6 Result
-----------

The measured sizes of release 1.1 are listed below beside those of release
1.0. Unit figures come from ``make unit-sizes``, the partition and top figures
from the flow of commit 7b3d854, whose layouts are those signed off in runs
011 and 119.

=================================  ============  ============
Item                               1.0           1.1
=================================  ============  ============
``ifm_repair`` alone               22,900        16,577
``ifm_tile_read`` alone            3,677         4,101
Sum of units                       37,802        31,903
Partition, synthesized             36,291        31,976
Partition registers                7,784         5,595
Partition cell area, synthesized   5,487 um²     4,528 um²
Partition, placed                  42,866        36,804
Partition cell area, placed        6,644.5 um²   5,399.5 um²
Partition outline                  210 x 100.44  210 x 92.61
                                   um            um
Top, placed                        22,153        20,365
Block, placed                      193,617       167,581
Die                                436 x 303 um  436 x 282 um
=================================  ============  ============

The product stage of the partition is its slowest path. From the clock pin
of the difference register through d·w, the rounding and the saturation into
the head register it takes about 845 ps at SS with the derate, inside the
855 ps of section 12. The partition is still about 28% above the first
estimate of 25,000 cells. Section 15.4 sizes the two other structures that
were considered, and neither comes out smaller. What remains is the sixteen
product lanes that the rate of section 15.3 needs for every flag pattern
(about 10,500 cells of logic), the five-beat lookahead window and the two
512-bit slot flag registers that two tiles in flight need, and the detection
path.

16 Flag count register
======================

16.1 Function
-------------

Release 1.2 adds the read-only register FLAG_COUNT at word address 0x0A and
changes the ID to 0x49464D02. For the last frame whose flag memory became
COMPLETE, FLAG_COUNT holds the number of chirps with at least one segment
flag, the number of segment flags set over the frame and the frame's number
D. Its fields and the outcomes where it meets other requests are given in the
Dibang-IFM Interface, sections 5.9 and 6.7. No port, clock or crossing is
added, and every other register and port keeps the behaviour of release 1.1.

16.2 Counting in the combiner
-----------------------------

Every chirp's combined flags pass the combiner's entry register once (cycle 8
of the chain in section 4), and the memory states move at that register, so
the counts are kept there in message order. For a chirp message that the
DETECTING memory takes, the 16 flag bits are summed and OR'ed, and two
accumulators add the sum and the OR. A frame-start marker clears both. When
chirp 511 is taken, the accumulators' next values and the memory's number are
loaded into a held copy on the same edge on which the memory becomes
COMPLETE, so STATUS and FLAG_COUNT change together, and a marker that follows
chirp 511 directly clears the accumulators only after the load. A frame that
is cut short or overruns never takes chirp 511 with a memory and leaves the
held copy alone.

The register port's flag writes reach the flag memory through the combiner's
port arbitration and never pass the entry register, so they are not counted.
Bits for segments at and above the frame's S are 0 on the chain (section
3.7), so FLAGS is at most 512 x S. The register block reads the held copy at
0x0A through its read multiplexer, whose result is registered as for every
other register and crosses to ``reg_clk`` through the existing handshake.

=========================  ====  ==========================================
Register                   Bits  Loaded
=========================  ====  ==========================================
flagged chirp accumulator  10    each chirp taken, cleared by a marker
set flag accumulator       14    each chirp taken, cleared by a marker
held CHIRPS                10    chirp 511 of a frame with a memory
held FLAGS                 14    chirp 511 of a frame with a memory
held FRAME                 8     chirp 511 of a frame with a memory
=========================  ====  ==========================================

16.3 Estimate
-------------

The change adds 56 flops. Its logic was estimated from the operators before
the change was made, as listed below. The
read multiplexer of the register block gains an input on all 32 bits, and its
cone is expected to be rebuilt, so its old cells are removed and about as
many new ones are added.

=========================================  ===========  ===========
Part                                       Cells added  Cells removed
=========================================  ===========  ===========
16-bit population count and OR             60
10-bit and 14-bit accumulators with clear  110
Held copy and frame number selection       45
Read multiplexer of 32 bits, rebuilt       200          200
Flops                                      56
Repair buffers and sizing, about 20%       90
Total                                      about 560    about 200
=========================================  ===========  ===========

The new and changed nets are about one for each new cell, and the nets that
gain or lose pins (flag bits, frame numbers, read data, the clock leaf, the
scan enable and the chain links) about 150 more. The router also reroutes some
neighbours of a changed net. The ECO's own targets are bounds on these figures
with some room: no start cell moves, at most 700 cells are added and 300
removed, and at most 2,000 nets are routed again.

16.4 ECO on the routed top
--------------------------

Release 1.1 is the frozen design. Its RTL, constraints, synthesis script and
layout scripts stay as they are, so ``make`` rebuilds the 1.1 top and
partition byte for byte, and the change is made on the 1.1 top's final
database. The partition does not change.

The RTL change is one patch (``eco/flag_count.patch``), which ``make
eco-src`` applies to a copy of the sources under the build folder. The
patched RTL is synthesized with the frozen script, and that netlist is the
reference of the equivalence check. The ECO stage then works as follows:

1. The routed 1.1 netlist and the new netlist are compared by function. Both
   are simulated from the same 8,192 random words on every register output,
   macro output and input port, with ``scan_en`` at 0, and a net of the new
   netlist that carries the same words as a net of the routed one is taken
   from the routed one. The rest of the cone of every register whose input
   changed, and of every new register, becomes new cells, and the cells of
   the routed netlist that only the old inputs used are removed. The
   equivalence check proves the result afterwards, so a false match of the
   words cannot pass.
2. New cells start at the mean place of the placed cells on their nets and
   are legalized with every start cell locked, in free rows beside their
   loads. Fillers in their way are taken out and the others put back under
   their own names.
3. New flops are scan flops (SDFH) of the synthesized flop's drive and Vt.
   Each takes the clock net of the nearest flop on the same clock, a leaf of
   the top's register tree, up to a sixth of that leaf's own sinks, and that
   flop's scan enable. They join the chain of the nearest old flop, just
   ahead of it.
4. Every start cell stays locked and is held against sizing, and every net
   that the change did not touch is held. The nets into the data and scan
   pins of old flops on a leaf that took new flops stay open to hold repair,
   because the added load delays that leaf a little. Repair (design rules,
   setup, then hold to 9 ps where missed) can therefore act only on the new
   and changed paths.
5. Only the nets whose pins changed lose their wires and are routed again,
   globally in an incremental session and then in detail. A second round
   repairs what the extracted wires still miss and routes again.
6. Fill, DEF, netlist and GDS follow as in the frozen flow.

The stage is ``flow/eco/top_eco.tcl`` with the netlist comparison
``flow/eco/netlist_diff.py``. Its own targets (no start cell moved, at most
700 cells added and 300 removed, at most 2,000 nets routed again) are
judged by the sign-off's frozen figures, and section 16.3 derives them.

17 Speed grade 1.25 GHz (release 2.0)
=====================================

Release 2.0 closes the block at a core clock of 1.25 GHz (800 ps) with the
function of release 1.2. FLAG_COUNT is part of the RTL, the ID stays
0x49464D02, and the testbench and cases of release 1.2 pass unchanged. The
corners are those of release 1.2. Setup and hold are checked at SS (0.63 V,
100 C) with 5% OCV, hold also at FF, with the uncertainties of section 12. The
register port keeps 125 MHz and scan shift keeps 100 MHz. Pins, pin sides and
outlines are those of release 1.2, and the area goals of section 10 hold. A
block closed at 800 ps also serves a chip that clocks it at 941 ps, so release
2.0 replaces release 1.2.

The targets of sections 8, 11 and 13.2 apply at 800 ps. Setup and hold must
be met flat across both levels in both modes, with one set of partition port
budgets in all four instances. The paths fixed by the architecture keep
their cycle counts (section 12).

17.1 Period and budgets
-----------------------

The cycle of 800 ps is divided as derived below, in the same steps as
section 12.

=================================  ==================================  =========
Step                               Arithmetic                          Remaining
=================================  ==================================  =========
Period                             1 / 1.25 GHz                        800 ps
Setup uncertainty                  800 - 28                            772 ps
Data path OCV, 5%                  772 / 1.05                          735 ps
Inside a partition                 735 - 15 (local spread)             720 ps
Across levels                      735 - 47 (uncommon tree) - 20 (tap  668 ps
                                   spread)
=================================  ==================================  =========

The uncommon tree is charged at its measured late-less-early spread between
partitions. The tap report of release 1.2 at SS (run 122) gives about 47 ps
between ``u_lane0`` and ``u_lane3`` and 42 ps between ``u_lane0`` and
``u_lane1``, and the larger figure replaces the 30 ps estimate of section 12.
The tap spread is charged at its limit of section 11. Of the 668 ps of a
crossing, the partition keeps 280 ps from pin to register or register to pin,
as before, and the top keeps 388 ps. The partition port constraints that
follow are derived in the Dibang-IFM Interface, section 2.

The external delays of the top keep their share of the period, rounded up to
the next 5 ps, and are counted from the mean clock arrival at the port
registers as in release 1.1. They are listed below.

=====================================  ==========  =====================  ===========
Ports                                  1.0 to 1.2  Same share at 800 ps   Release 2.0
=====================================  ==========  =====================  ===========
``rfft_`` inputs                       470 ps      470 / 941 x 800 = 400  400 ps
``tile_`` inputs, ``rep_ready``        420 ps      420 / 941 x 800 = 357  360 ps
``tile_ready``, ``rep_`` outputs       380 ps      380 / 941 x 800 = 323  325 ps
``scan_in[18:0]``                      420 ps      as the ``tile_``       360 ps
                                                   inputs
``scan_out[18:0]``                     380 ps      as ``tile_ready``      325 ps
``reg_`` ports, ``scan_in/out[19]``    4 ns        half of ``reg_clk``    4 ns
=====================================  ==========  =====================  ===========

The wires from ``rst_n`` and ``reg_rst_n`` to their first synchronizer stage
and every path of the register-port crossing are bounded to one core cycle,
800 ps.

The insertion delay of the clock tree was 452.6 ps at SS in release 1.2 (run
123), more than the half period of 400 ps. A path between the levels is
therefore judged flat, with both levels and the propagated tree, from the
first placed run on.

17.2 Threshold voltage
----------------------

Logic is built from RVT cells first. LVT cells are used where a path is
short of margin, and SLVT cells only on the cones that still miss with LVT.
Flops and clock buffers are RVT. The shares of LVT and SLVT cells are
counted at each level and over the block (section 17.8), and the SLVT share
must stay within the limit of section 13.2.

17.3 Retiming
-------------

The plan named two paths of release 1.2 as too long for 800 ps. Each gains
one register stage once a run at 800 ps shows the miss. Neither changes the
function, the ports or the rate of one beat per cycle.

Repair product stage. In releases 1.1 and 1.2 the product d·w, its rounding
and its saturation take one stage, about 845 ps at SS with the derate
(section 15.6). Release 2.0 splits them over two stages before the output
register. The first stage forms two partial products from the high and low
bytes of the weight, with the base and the rounding constant folded in, and
the second adds them, shifts by 16 and saturates. The saturation guards still
never act, which the proof of the guards shows on the new registers. The
repair latency grows from 6 to 7 cycles, and the rate stays one out-beat per
cycle for every flag pattern (section 15.3). The second stage adds 690 flops
to each partition (16 x (26 + 17) + 2).

Called for by the partition's setup report of run 201: the product stage
missed by 22.2 ps through 21 cells, all of them LVT already, from
``u_repair.difference_weight[98]`` to ``u_repair.head_data[222]``.

Tile lane register stage. The dealer at the foot of the spine drives each tile
beat to the partitions over up to 300 um of wire with no logic. In release 1.2
the lane into ``u_lane0`` arrived 588 ps after the mean clock (budget table of
run 122), the flow's answer to a 941 ps period. At 800 ps the flow sized the
lane's repeaters, and the first run measured 462.7 ps (run 201), but the top
flow times the lane against the partition's timing view and not against its
budget, and a later layout of the same design left 513.2 ps into ``u_lane0``,
21.2 ps over the 492 ps input budget (run 206). Release 2.0 therefore puts one
register stage on each lane's broadcast at the spine, beside each mirrored
pair. ``u_tile_stage_upper`` feeds ``u_lane0`` and ``u_lane1``, and
``u_tile_stage_lower`` feeds ``u_lane2`` and ``u_lane3``. Each holds the beat's
data, flags and last bit and the valid bits of its pair, 261 flops, and only
the valid bits are reset.

``tin_ready`` returns to the dealer without a register, so one more beat is in
flight on each ``tin_`` lane: when a partition computes that its write slot has
room, four beats are not yet counted (one in the stage, one in the dealer's
lane register and the two sent on the dealer's registered copy of ready). The
partition therefore keeps ``tin_ready`` only while five beats of room remain
(a slot filled to at most 251 beats, was 252). The proof of the write slot's
room (``make proof-room``) shows that no beat is written into a full slot and
that every beat sent is written or still on its way. A beat taken at the tile
port reaches its bank write in 5 cycles instead of 4, which is the limit of
section 12.

Called for by the budget table of run 206: ``tile_input/in in_max at u_lane0,
measured 513.2 ps, budget 492.0 ps``.

17.4 Power and IR drop estimate
-------------------------------

Before layout, the power of release 2.0 is estimated from the measured figures
of release 1.1 (section 13.2). The sign-off adds the fixed power of section
13.1 to each SRAM, which does not follow the clock. Everything else scales
by 941 / 800 = 1.176, the clock-edge energy of the SRAM views included
(section 18.1), and the table's logic share holds that energy. The estimate at the typical corner is listed below. The block row
is the sum of four partition copies and the top's own share.

=====================  ========  ==========  ===========  ===========  ===========
Level                  1.1       SRAM share  Logic share  Logic share  2.0
                       measured              1.1          2.0          estimate
=====================  ========  ==========  ===========  ===========  ===========
ifm_lane, one copy     58.1 mW   24.0 mW     34.1 mW      40.1 mW      64.1 mW
ifm_top, own share     26.8 mW   4.0 mW      22.8 mW      26.8 mW      30.8 mW
Block                  259.1 mW  100.0 mW    159.1 mW     187.2 mW     287.2 mW
=====================  ========  ==========  ===========  ===========  ===========

The static drop of each rail scales with the current through its grid. A
partition's grid carries its own current, which grows by 64.1 / 58.1 =
1.103. The top's grid carries the current of the whole block, which grows by
287.2 / 259.1 = 1.108. The scaled drops are listed below against the limits
of section 13.2.

===============  ==========  ==========  ===========  =======
Rail and level   1.1         Factor      2.0          Limit
                 measured                estimate
===============  ==========  ==========  ===========  =======
VDD, partition   0.29%       1.103       0.32%        0.7%
VSS, partition   0.36%       1.103       0.40%        0.7%
VDD, top         1.18%       1.108       1.31%        1.8%
VSS, top         1.13%       1.108       1.25%        1.8%
VDD, sum                                 1.63%        2.5%
VSS, sum                                 1.65%        2.5%
===============  ==========  ==========  ===========  =======

LVT and SLVT cells add leakage that this estimate leaves out. At the typical
corner their leakage is small against the switching power.

17.5 Synchronizer MTBF
----------------------

The register port crosses each way through one ``ifm_sync`` of ``DFFHQNx1``
flops. In release 2.0 the request enters the ``clk`` domain through three
stages, and the acknowledge the ``reg_clk`` domain through two. The mean time
between failures of each is::

    MTBF = exp(t_r / tau) / (T_0 x f_clk x f_data)

The resolution time t_r is the time that the stages after the first leave,
less the setup uncertainty (28 ps) and the clock-to-output and setup times of
the flops with the 5% derate. The kit's slow RVT library gives about 90 ps and
20 ps for these at slews of 40 ps, 94.5 ps and 21 ps derated. The kit gives no
tau or T_0, so the values below are assumptions for a 7 nm-class flop at SS,
T_0 = 20 ps and tau = 10 ps or 20 ps. The level that crosses changes at most
once in 4 ``reg_clk`` cycles, so f_data is at most 31.25 MHz in both
directions. The results are listed below.

=====================  =======  ========  ========  ================  ================
Synchronizer           Stages   f_clk     t_r       MTBF, tau 10 ps   MTBF, tau 20 ps
=====================  =======  ========  ========  ================  ================
Request, ``clk`` side  2        1.25 GHz  656 ps    4 x 10^22 s       2.3 x 10^8 s
                                                                      (7 years)
Request, ``clk`` side  3        1.25 GHz  1,362 ps  2 x 10^53 s       5 x 10^23 s
Acknowledge,           2        125 MHz   7,856 ps  10^336 s          10^165 s
``reg_clk`` side
=====================  =======  ========  ========  ================  ================

With two stages the ``clk`` side would rest on tau. At 20 ps it gives about 7
years, so release 2.0 uses three stages there, which adds one ``clk`` cycle to
a register access. The ``reg_clk`` side keeps two. Both reset synchronizers
keep two stages, since they resolve only at a reset's release.

17.6 Reset lengths
------------------

The reset rules of section 9.2 are counted in cycles. At the clocks of
release 2.0 they give the times listed below, beside those at the 941 ps
clock of release 1.2.

====================================  ======  ===========  ===========  ===========
Requirement                           Cycles  Clock        Release 2.0  At 941 ps
====================================  ======  ===========  ===========  ===========
``rst_n`` held low                    4       ``clk``      3.2 ns       3.8 ns
``reg_rst_n`` held low                4       ``reg_clk``  32 ns        32 ns
First ``rfft_frame_start`` after      8       ``clk``      6.4 ns       7.5 ns
``rst_n`` rises
====================================  ======  ===========  ===========  ===========

17.7 Throughput and frame time
------------------------------

The throughput and frame time at 1.25 GHz follow from the cycle counts of
section 8 and are listed below.

===============================  ===============================  ==========
Quantity                         Arithmetic                       Value
===============================  ===============================  ==========
Throughput at 1,700 cycles       4 x 2,048 / 1,700 x 1.25 GHz     6.0 GS/s
Frame time at 1,700 cycles       12,288 x 1,700 x 0.8 ns          16.7 ms
Throughput at 1,151 cycles       4 x 2,048 / 1,151 x 1.25 GHz     8.9 GS/s
Frame time at 1,151 cycles       12,288 x 1,151 x 0.8 ns          11.3 ms
Frame time at 1,024 cycles       12,288 x 1,024 x 0.8 ns          10.1 ms
===============================  ===============================  ==========

The 1,151 cycles are the rate claim of section 15.3.

17.8 Size
---------

The sizes of release 2.0 are listed below beside those of release 1.2. The
partition figures of release 1.2 come from run 011, its top figures from run
122 and its Vt shares from run 123, and those of release 2.0 from run 217.
The block's placed cells are four partitions and the top. The partition
outline follows the netlist at 54% (section 10), 210 x 96.12 um in release
2.0 against 210 x 92.61 um, and the die follows the partitions, 436 x 291 um
against 436 x 282 um.

========================================  ====================  ===========
Item                                      Release 1.2           Release 2.0
========================================  ====================  ===========
Partition cells, synthesized              31,976                34,561
Top cells, synthesized                    14,381                15,063
Placed cells, partition                   36,804                40,518
Placed cells, top                         20,678                21,568
Placed cells, block                       167,894               183,640
Cell area placed, partition               5,399.5 um²           5,915.6 um²
Cell area placed, top                     3,574.0 um²           3,689.6 um²
SLVT share of cells, partition and top    0% and 0%             0% and 0%
SLVT share of cells, block                0%                    0%
LVT share of cells, partition and top     not recorded          43.3% and 8.9%
LVT share of cells, block                 not recorded          39.3%
========================================  ====================  ===========

18 Power recovery at 1.25 GHz (release 2.1)
===========================================

Release 2.1 is release 2.0 with less power. The function, the clock, the
corners, derate and uncertainty, the ports, pin sides and pin order and the
cycle timing of every output are those of release 2.0, and the testbench and
cases of release 1.2 pass unchanged. The partition outline follows the
synthesized netlist at 54% (section 10), and the die keeps its width and its
ratio of 1.5:1. Release 2.1 replaces release 2.0.

Power is the sign-off's figure at the typical corner on the testbench
workload (``+test=workload``), from the final netlist with its parasitics at
800 ps, with gated and stopped clocks counted. Glitch power is not in that
figure, since the activity comes from a simulation without cell delays, and no
saving is claimed for it.

18.1 Where the power goes
-------------------------

The sign-off's power of release 2.0 is split by class below, as the power
breakdown of run 222 gives it (``make power-breakdown``). Leakage is its own
line.

========================  ===========  ============  =============
Class                     Partition    Top, own      Block
========================  ===========  ============  =============
SRAM views                27.09 mW     6.75 mW       115.1 mW
SRAM adders               24.00 mW     4.00 mW       100.0 mW
Flops                     6.21 mW      9.78 mW       34.6 mW
Clock gates and buffers   2.43 mW      3.68 mW       13.4 mW
Repair buffers            2.09 mW      6.26 mW       14.6 mW
Other cells               1.82 mW      2.03 mW       9.3 mW
Leakage                   1.06 mW      0.26 mW       4.5 mW
Sum                       64.70 mW     32.75 mW      291.5 mW
========================  ===========  ============  =============

The SRAM adders are the fixed power of section 13.1, which the sign-off adds
to each SRAM instance. Each SRAM's Liberty view charges 1.345 pJ on each
rising and each falling clock edge, whether the SRAM is enabled or not, which
is 3.36 mW at 1.25 GHz. In release 2.0 every SRAM was clocked in every cycle,
while a bank is enabled in 16.3% of the workload's cycles and the two flag
memories in 13.9% and 6.9%. A partition had 6,288 flops, of which 1,883 were
clocked in every cycle and 3,124 on every advance of the read and repair
pipeline (45.5% of cycles), behind five clock gates. The top had 5,643 flops
and no clock gate.

18.2 Goals
----------

The goals of release 2.1 are listed below. They are goals of the project,
carried in the sign-off configurations, and not limits of the requirements.

==================================================  =========
Goal                                                Bound
==================================================  =========
Power of one partition copy                         46.0 mW
Power of the block (four partition copies and top)  212.0 mW
Standard cells of a partition (clock, sequential    10.0 mW
and combinational figures of the sign-off)
Standard cells of the top's own cells               18.5 mW
==================================================  =========

The goals follow from the figures of section 18.1. A clock gate in front of
each SRAM, open only in cycles with an access, removes about 2.8 mW of each
bank's 3.36 mW at a duty of 16.3%, which is about 22.5 mW a partition, and
about 6 mW at the flag memories. A partition then draws about 42 mW and the
block about 195 mW before any flop gating. The standard-cell goals ask flop
clock gating for about a fifth of the partition's 12.6 mW and a seventh of
the top's 21.75 mW.

Most of the block's saving rests on the kit's SRAM model, which charges an
idle clock edge like an access. A compiled SRAM charges an idle edge far
less, so on silicon the saving of the SRAM gates would be smaller. The power
goals are therefore estimates in that sense. Without the SRAM gates the block
would stay near 278 mW, and the standard-cell goals stand apart from the
SRAM model.

18.3 SRAM clock gates
---------------------

Each SRAM wrapper (``ifm_bank``, ``ifm_flag_ram``) holds a clock gate
(``ifm_clock_gate``) in front of the macro's clock pin. Its enable is the
macro's own chip enable, and its test enable is ``scan_en``, so scan shift
clocks every SRAM as in release 2.0. The chip enable still reaches the macro,
which therefore sees exactly the accesses of release 2.0, and each access
cycle keeps its clock edge. The enable is formed in the cycle before the edge
that it lets through, from the registers listed below. A bank's read issue
comes through about six levels of the read advance logic.

=============  ==========================================  ==============================
SRAM           Chip enable                                 Registers
=============  ==========================================  ==============================
Bank 4t + k    write beat into slot t, or read issue from  tile entry valid, fill slot,
               slot t                                      read issue, read slot, lane
                                                           reset
Flag memory m  chirp word write, dealer read or register   combiner entry and word state,
               access of memory m                          dealer request, register
                                                           request
=============  ==========================================  ==============================

The plan put a register beside each gate for its enable. The write side of
a bank has no cycle for that, because its earliest register is the tile
port's entry register, which stands at the partition pins and is the start
of the five cycles from the tile port to the bank write. The enable is
therefore the chip enable itself, and its slack at the gate is measured in
every run (section 18.6).

The SRAM clock pin loads 25 fF and its Liberty view is characterized for
clock slews up to 227 ps. The RTL instantiates the kit's smallest gate
through the wrapper, and the clock stage of the layout sizes it to ICGx8DC,
which drives the pin with a slew near that of release 2.0's bank clock
buffer. The gate takes the place of that buffer. In a partition it stands at
the foot of its bank's channel, where the bank clock wire with twice the
width and spacing starts, and at the top beside its memory's clock pin. The
gate is taken off the clock before the tree is built and is then hung on the
tree net, from the nearest leaf buffer upward, that brings its SRAM pin
nearest its target at SS, level with the latest flop of its level. Release
2.0 clocked the banks about 25 ps after the partition's latest flop. With the
flop gates that lag made the latest bank the latest sink of both levels and
set the skew at 101.9 ps against its limit of 100 ps, so the banks now stand
level with the latest flop and their inputs give up the setup margin that the
earlier clock takes (section 18.6).

18.4 Flop clock gating
----------------------

Registers that hold for most cycles are clocked through a gate, one enable
for each pipeline stage, beat register or register group. Every gate is an
``ifm_clock_gate`` with ``scan_en`` on its test enable. Three kinds of
enable are used:

- A load condition that the RTL already had. The condition moves from the
  register's hold multiplexer into the gate's enable (accumulators, frame
  reference, flag words, queue entries, configuration registers).
- The valid bit of a pipeline stage that loaded in every cycle. A stage
  without valid is never read, so it may keep its old contents (log
  magnitude, read window, repair stages, broadcast lane, tile stages).
- A wider condition with the load condition kept inside (the register
  port's access fields open while a request is raised or an access is
  busy).

A gate in front of registers that have a reset has the synchronized reset
of its domain in its enable (``load | ~rst_n``), so a reset clocks them
whatever the load condition. Other registers with a reset stay on the free
clock. No enable is taken from a port of either level. A register that takes
a top input pin stays on the free clock, where the port delays count from
(the dealer's tile capture register, the range-FFT capture and the
collector's output register). No gate or multiplexer is added on the data
paths of the median loop, the bank read into its register or the repair
product stages. Their registers are clocked through gates, whose trees are
balanced against the free tree (section 18.6), and these paths are timed in
every run. The gates are listed below with the flops behind each and the
duty of their enables over the workload (runs 223 and 224).

==================================  =====  ================================  =======
Gate                                Flops  Enable                            Duty
==================================  =====  ================================  =======
Partition
``u_floor`` accumulators            456    valid marker or floor             1.2%
``u_floor`` frame reference         295    valid frame end                   0.002%
``u_floor`` compare stages          75     marker or candidate or floor      1.2%
``u_floor`` record counters         40     frame or record start             1.2%
``u_floor`` sample counters         71     used sample                       78.2%
``u_logmag`` stages                 187    any stage valid                   78.2%
``u_median`` window                 189    input valid                       78.2%
``u_chain`` decision                16     own decision                      1.2%
``u_tile_read`` issue               50     bank read issue                   16.3%
``u_tile_read`` window              1,426  advance with a valid beat         16.3%
``u_repair`` stages                 1,730  advance with a valid beat         16.3%
``u_repair`` head                   257    beat pushed                       16.3%
``u_tile_write`` slot flags         1,024  slot fill or rotation             16.3%
Top
``u_collector`` lane entries        1,028  grant to the lane two cycles      16.4%
                                           before
``u_collector`` beat queue          1,590  write of the entry                10.9%
``u_collector`` order queue         128    order push                        0.25%
``u_tile_stage_*`` beats            518    beat sent to the pair             32.6%
``u_tile_dealer`` skid              266    edge that leaves the skid valid   0.4%
``u_tile_dealer`` flag words        256    read acknowledge of the word      4.9%
``u_tile_dealer`` broadcast lane    267    send                              65.2%
``u_flag_combiner`` message         187    entry valid or reset              1.2%
``u_regs`` access                   192    access, memory request or reset   <0.01%
``u_reg_port`` access               73     request or busy                   0.12%
==================================  =====  ================================  =======

A partition keeps 475 flops on the free clock (1,883 in release 2.0), most
of them the tile entry register at the pins, and the mean number of flops
clocked in a cycle falls from 3,513 to 1,564. The top keeps 1,124 of its
5,629 flops on the free clock.

A collector entry relies on the partition sending a beat exactly two cycles
after its ready level, as it does (section 6.2). A partition that sent
later would lose beats. The collector proof (``make proof-collector``) and
the bench cover that relation.

18.5 Operand isolation
----------------------

No isolation multiplexer is added. The gated beat registers of the dealer,
the tile stages and the collector hold their contents between beats, so the
long lane wires behind them and their repeaters switch only with a beat
sent to their partitions. The repair buffers on those wires stay as the
layout placed them, since the timing of the lanes needs them.

18.6 Clock trees and timing
---------------------------

Each SRAM gate and flop gate is taken into the clock stage of its level as
follows. The partition builds its tree in one call, in which the tree
builder balances the branches behind the flop gates against the free
registers. The top builds the trees behind its flop gates first and its
register tree after them, since the tree builder balances a gate by the time
behind it only where that tree exists. Each top flop gate is first moved to
the centre of its registers and sized to ICGx2 in the tree's LVT flavour,
because the RTL's RVT gate, balanced at SS against LVT buffers, stood 39 ps
late at FF. Every flop gate is then moved up the tree to the net that brings
its registers' mean arrival nearest that of the free registers, and every
SRAM gate to the net that brings its SRAM pin nearest the latest flop of its
level. The top's delay chain then matches the top's registers to the
partitions' as in release 2.0. Registers that take a top input pin stay on
the free clock (section 18.4).

The top flow times each partition output as if the partition used its whole
share of the crossing, 240 ps for ``tout_`` and 280 ps for the rest, counted
from the mean arrival at the partition's registers about 250 ps after its
clock pin. The partition's timing view gives the time that it uses, about
115 ps less on ``tout_``, and without that setting the top left the wires
from ``u_lane2``'s tile outputs 47.6 ps over its share while flat setup met
(run 226). Sign-off reads the mode constraints, which hold no such setting.

The clock and timing figures of the final layouts (run 227) are listed
below, flat over both levels with extracted parasitics (``make
clock-targets``, ``make flat-timing``) where the table says so. The fixed
paths come from the path class report of the partition (``make
path-classes-lane``), which estimates wires from placement.

==========================================  ==================  =============
Figure                                      Run 227             Limit
==========================================  ==================  =============
Tap spread SS / FF                          4.5 / 3.2 ps        20 ps
Insertion SS / FF, latest sink              480.0 / 304.0 ps    595 ps
Skew SS / FF, every sink of both levels     65.3 / 51.7 ps      100 ps
SRAM clock pin slew, worst of 34, SS / FF   66.8 / 52.4 ps      227 ps
SRAM clock pin arrival, SS                  418.4 to 480.0 ps
SRAM gate enable setup, SS, flat            +111.1 ps           0
Flop gate enable setup, SS, flat            +103.2 ps           0
SRAM inputs setup SS / hold FF, flat        +94.5 / +16.1 ps    0
Median loop, setup SS                       +65.1 ps            0
Bank read through the 8:1 mux, setup SS     +187.9 ps           0
Tile entry to bank write, setup SS          +166.9 ps           0
Split repair product, setup SS              +1.4 ps             0
Flat setup SS / hold FF                     +9.9 / +9.1 ps      0
Least budget margin of four instances       +6.4 ps             0
==========================================  ==================  =============

The tree builder balances the partition's gated branches against the free
ones on estimated wires, and on routed wires the free branch to the tile
entry register at the south edge came out 51 ps after the mean arrival,
where the sign-off allows a register on a port path 40 ps. The clock stage
therefore moves every free leaf that stands more than 15 ps late up the
tree toward the mean, and a leaf of the tile entry register toward 25 ps
before it.

Skew rose from 57.7 ps in release 2.0 to 65.3 ps at SS, because a gated
branch carries a gate's delay that the free branches match only in part.
The hold cells rose from 2.84% to 3.61% of the partition's cell area and
from 2.54% to 5.26% at the top, mostly on scan paths between gated and free
registers.

The fourth lever of the plan, fewer and smaller repair buffers on the long
top nets, was not used. The goals were met without it, and the top's wires
to the collector needed stronger buffers, not weaker ones (run 226). Vt
recovery was not used either, since standard cells leak 0.03 mW a partition
at the typical corner (run 222) and no cell is SLVT.

18.7 Result
-----------

The power of release 2.1 by class is listed below beside that of release
2.0, from the power breakdown of the sign-off runs 222 (release 2.0) and 227
(release 2.1). Leakage is its own line.

========================  ===========  ===========  ===========  ===========
Class                     Partition    Partition    Top, own     Top, own
                          2.0          2.1          2.0          2.1
========================  ===========  ===========  ===========  ===========
SRAM views                27.09 mW     4.57 mW      6.75 mW      0.71 mW
SRAM adders               24.00 mW     24.00 mW     4.00 mW      4.00 mW
Flops                     6.21 mW      3.22 mW      9.78 mW      4.47 mW
Clock gates and buffers   2.43 mW      1.47 mW      3.68 mW      2.01 mW
Repair buffers            2.09 mW      1.28 mW      6.26 mW      4.53 mW
Other cells               1.82 mW      1.63 mW      2.03 mW      1.54 mW
Leakage                   1.06 mW      1.06 mW      0.26 mW      0.27 mW
Sum                       64.70 mW     37.22 mW     32.75 mW     17.53 mW
========================  ===========  ===========  ===========  ===========

The goals are met as listed below (run 227). The block counts four copies of
the partition at the partition run's figure.

=======================================  ========  ===========  ===========
Goal                                     Bound     Release 2.0  Release 2.1
=======================================  ========  ===========  ===========
Power of one partition copy              46.0 mW   64.70 mW     37.22 mW
Power of the block                       212.0 mW  291.53 mW    166.39 mW
Standard cells of a partition            10.0 mW   12.57 mW     7.61 mW
Standard cells of the top's own cells    18.5 mW   21.75 mW     12.56 mW
=======================================  ========  ===========  ===========

The SRAM gates saved 22.5 mW in each partition and 6.0 mW at the top, 96.1
mW over the block, which rests on the kit's SRAM model (section 18.2).
Without that saving the block would draw 262.5 mW. The standard cells saved
4.96 mW in each partition and 9.19 mW at the top, 29.0 mW over the block,
which does not rest on the SRAM model. The flop gates give most of it (flops
6.21 to 3.22 mW in a partition and 9.78 to 4.47 mW at the top), and the
clock buffers below them stop with them. The repair buffers on the top's
long wires draw 1.73 mW less, because the held beat registers stop them
switching between beats.

The sizes of release 2.1 are listed below beside those of release 2.0 (runs
217 and 219) and of release 2.1 (run 227).

========================================  ===========  ===========
Item                                      Release 2.0  Release 2.1
========================================  ===========  ===========
Partition cells, synthesized              34,561       33,739
Top cells, synthesized                    15,077       12,952
Placed cells, partition                   40,730       39,839
Placed cells, top                         22,074       20,870
Cell area placed, partition               5,952.5 um²  5,898.6 um²
Cell area placed, top                     3,750.3 um²  3,540.3 um²
Clock gates, partition and top            5 and 0      23 and 24
Flops behind a gate, partition            4,405        5,816
Flops behind a gate, top                  0            4,505
Partition outline                         210 x 96.12  210 x 95.31
Die                                       436 x 291    436 x 289
LVT share of cells, partition and top     43.3% and    44.2% and
                                          8.9%         10.4%
SLVT share of cells                       0%           0%
========================================  ===========  ===========

The partition's clock stage left two tree buffers without a sink
(``clkbuf_6_2__f_clk`` and ``clkbuf_6_3__f_clk``, 0.011 mW together), when
it moved free leaves up the tree. The power breakdown names them. Removing
a buffer that the moves leave without a sink belongs in the clock stage of
the next release.

19 Spare cells and a metal-only ECO (release 2.2)
=================================================

Release 2.2 has two parts. Its base is release 2.1 with spare cells at both
levels, laid out and signed off again with the same RTL, function and
targets. On the base's routed top a metal-only ECO then adds the register
CONTROL, and the ECO'd top with the base partition is the released design.
The same cells stay in the same places, and only the connections on M2 to
M5 change, so only the lower masks of the top would be made again. Release
2.1 rebuilds from its commit.

19.1 Spare cells
----------------

Spare cells are made by the placement stage of each level
(``flow/spares.tcl``), after the first global placement and before the scan
chains are stitched, in clusters at places that the scripts find from the
placed cells. A cluster's cells stand on the nearest free sites around its
centre, one site apart, and are held in place (status FIRM), so the
timing-driven placement puts the logic around them. The mixes are listed
below. Every spare is LVT, so that an ECO path gets the fastest cell of its
function.

===========  =======  =======  ===========
Cell         Heavy    Thin     Partition
             (top)    (top)
===========  =======  =======  ===========
INVx1        7        3        5
INVx2        2        1        2
BUFx2        2        1        2
NAND2x1      6        3        6
NAND2x2      2        1        2
NOR2x1       6        3        6
NOR2x2       2        1        2
NAND3x1      2        1        1
NOR3x1       2        1        1
AOI21x1      4        1        2
OAI21x1      3        1        1
XOR2x1       2        1        2
SDFHx1       4        1        2
Total        44       19       34
===========  =======  =======  ===========

The top has four heavy clusters, at the centres of the registers of the
register block (``u_regs`` and ``u_reg_port``), the dealer, the combiner and
the collector, where control changes land, and eight thin ones. The
dealer's centre leaves out its four 256-bit beat and flag registers, which
would pull it 60 um from the lane register and the hand-over state. The
thin clusters stand at the range-FFT capture and at each tile lane stage, in the spine at the
mid-height of each partition pair, in the middle channel at the outer
quarter of each upper partition (clear of the tap buffers below the clock
pins) and in the band below ``u_lane2``. That is 304 gates and 24 flops.
The partition has twelve clusters of 32 gates and 2 flops, one in each of
six columns and two bands of the logic below the banks, at the centre of
the cells that the first placement put there: 384 gates and 24 flops.

Every input of a combinational spare is tied low through its cluster's tie
cell (``spare_<cluster>_tielo`` on net ``spare_<cluster>_tie``) and its
output stays open. The gates and tie cells are held against sizing and
removal. Spare flops take D from the tie, their test enable from
``scan_en`` and their clock from the level's clock net. They are left free
until the clock tree is built, because the tree builder stops at a held
flop, and are held after it. They join the scan chains like any flop, and
the tree builder puts them on the nearest leaf of the free tree, so an ECO
that uses a spare flop changes no chain and no tree. ``make spare-report``
gives each level's spares by kind and cluster and, for each kind, the
largest distance from a placed cell to the nearest spare of that kind
(section 19.6).

The partition outline follows its netlist at 54% with the spares counted
(46.9 um² more cell area), which adds two rows: 210 x 95.85 um against
210 x 95.31 um in release 2.1. The die follows the partition (section 10),
436 x 291 um against 436 x 289 um.

19.2 Clock stage of the partition
---------------------------------

Two changes to the partition's clock stage come with the base. Moving a
free leaf up the tree can leave the buffer that drove it without a sink.
Release 2.1 kept two such buffers (``clkbuf_6_2__f_clk`` and
``clkbuf_6_3__f_clk``). The stage now removes every tree buffer that drives
no sink, repeating while a removal leaves another, and stops with a message
if one is left when it writes its database.

The tile entry register stands at the south edge on the ``tin_`` port
paths, where the sign-off allows a register 40 ps from the mean clock
arrival at every corner. Its branch runs far from the others, and the bank
gates hang on the same upper tree nets, so it is wire-heavy, later on
routed wires than the placement estimate says, and later still at FF,
where wires do not speed up. Release 2.1 moved its leaves toward a fixed
25 ps ahead of the mean, a figure read off a routed result. The stage now
works in this order:

1. Free leaves more than 15 ps late are moved up the tree toward the mean,
   and the bank gates are hung on the tree, as in release 2.1.
2. The built tree is routed globally, and each entry leaf's lateness from
   the mean is read at both corners (L_SS and L_FF), with r, the tree's
   ratio of mean fast to mean slow arrival.
3. Each entry leaf later than 30 ps at either corner goes up the tree by
   the least step after which L_SS - s and L_FF - r·s both lie within 30
   ps, s being the step's gain at SS on placement estimates, or else by the
   step that comes nearest. The least step adds the least load to an upper
   net, since every sink below that net slows with it.
4. Leaves that moved onto one net hang on a buffer of their own below it,
   so the net takes one load.
5. The bank gates are hung again on the final tree.

Run 232 gives the three attempts that led to this order and the computed
lateness against the routed one.

19.3 Function of the ECO
------------------------

The ECO adds CONTROL (word address 0x0B) with the field REPAIR_OFF and
moves ID to 0x49464D03 (Dibang-IFM Interface, sections 5.10 and 6.8). The
dealer copies REPAIR_OFF into a frame copy while it looks up the hand-over
(state LOOKUP, with the frame's first beat at its head), so the copy holds
the value of the deciding cycle, the claim or the pass of section 5.5. It
ANDs each of the two broadcast flag bits with the inverted copy ahead of its
lane register. No beat is sent in LOOKUP, and the first beat is sent at the
edge after the decision at the earliest (two cycles or more after a claim,
whose flag word is fetched first), so the copy covers every beat of the
frame. A
frame sent with all flags 0 is turned into slow-time order and leaves
unrepaired, while detection, the flag memories, their states and tile
counts, STATUS and FLAG_COUNT move as for a repaired frame. A core reset
clears CONTROL and the copy. The register-port reset leaves them.

The RTL change is the patch ``eco/repair_off.patch``, which make applies to
a copy of the sources under ``build/eco``. It adds two registers on the free
``clk`` (``u_regs.repair_off`` and ``u_tile_dealer.frame_repair_off``), an
OR of the new ID bit and CONTROL's read-back on read data bit 0, and the
AND on the lane flags. The copy loads in every LOOKUP cycle, from the
state register, rather than on the claim or the pass, since the pass's
frame-started compare comes from a full adder's weak output, which a spare
load slowed by 150 ps (design review, row 73). The copy is synthesized with the frozen synthesis
script for the equivalence check. The ECO's bench is the locked bench with
the new case ``bypass`` and the regenerated ID reads of four cases. The
bench allows twelve runs, so the second seed of ``reset_reg`` moves to the
ECO configuration's extra bench, beside ``reset_idle`` and
``threshold_first``.

The ECO also mends the register port at power-up (section 9.2). In the
base, the core can leave its reset while the front end still holds a
request from power-up, and it then carries out the access that the
request's fields describe. The patch adds the synchronizer
``u_reg_reset_core_sync`` (three registers on the free ``clk``) and an AND
of its inverted output on the core's access start. Its stages take spare
scan flops, which stay in their chains, unlike the plain flops of the other
synchronizers. The access fields still
load on the request alone, because only a started access reads them, so
their register inputs stay as in the base. The bench ``tests/power_up_tb.v``,
part of the patch, sets the front end to a held write (of 1 to CONTROL, of
0xFFF to THRESHOLD, of 0x604 to GEOMETRY, or of a FLAG_CMD read) before both
resets at their minimum lengths, leaves the rest of the top unknown and
reads every register (``make power-up``). It applies the resets together,
with ``reg_rst_n`` first and over before ``rst_n``, and with ``reg_rst_n``
asserted 3 cycles before ``rst_n`` is released. It reaches inside the top, which
the sign-off's bench may not, so it runs as an own check.

19.4 ECO method
---------------

The ECO is a sequence of make stages on the base's routed top, which make
rebuilds from the frozen RTL and scripts, so the base itself is never
edited by hand.

1. ``make eco-src`` copies the sources under ``build/eco/src`` and applies
   the patch, and ``make eco-synth`` synthesizes the copy's top with the
   frozen synthesis script (``build/eco/ifm_top/1_synth.v``).
2. ``make eco-edits`` compares the base's routed netlist with the new one
   by function (``flow/eco/patch_map.py``). Both are simulated on 65,536
   random patterns over the cells' Liberty functions, with registers and
   macros cut and matched by name, ``scan_en`` held at 0 and spare cells
   left out. Every register, macro or port input whose function changed
   must be its base net ORed or ANDed with a new term, or the stage stops,
   because a metal-only change cannot remove the old cone. Each new term is
   cut at the base nets that already carry its inputs, so that only new
   logic is built, and is mapped onto the spare functions alone (INV, BUF,
   NAND2, NOR2, NAND3, NOR3, AOI21, OAI21, XOR2). Where several base nets
   carry one function, the patch taps a register or gate output nearest
   the register that the patch output feeds, in the base DEF, and never the
   weak output of an XOR or an adder while another one carries it. A
   function that only such an output carries is cut further up, at the
   gates that the base already drives from it. Where a change is by one cut
   net and the old net feeds the changed pin alone, the patch takes the old
   net's gate over its inputs, which saves that gate's delay on what was
   the end of a base path. Buffers between that gate and the pin (a hold
   buffer or a repeater) are passed through, so their delay leaves the path
   as well. A new register takes a spare flop, which stores
   the inverted next state because SDFH has only QN. The edit list that
   results is applied to the base netlist in the script and must equal the
   new netlist at every compared pin on two further pattern sets before it
   is written. Cells that the patch leaves without a load stay in place.
3. The layout stage reads the base's final database and gives each patch
   output a cluster of spares: the one nearest the register that it
   changes, or for a new register the one nearest its loads and sources,
   each the nearest with room for all the output's gates. A new register
   whose loads and sources are all new registers (a middle synchronizer
   stage) takes the places of its neighbours along the chain. Outputs whose
   inputs arrive latest in the base choose first. A new register takes a
   spare flop of its cluster whose clock arrives no earlier than the mean
   of the top's registers. Each gate then takes, in order from its inputs,
   the nearest free spare of its function in its output's cluster to the
   pins that it connects. The stage reconnects the spares' pins,
   moves the changed register inputs onto the new nets and lists every net
   whose pins changed. No cell is added, removed, moved or resized, which
   the stage checks before it writes.
4. The changed nets are routed on M2 to M5 in a session of their own,
   started from the base DEF with every other net turned into fixed special
   wiring, so the router can neither move nor reroute a held net or a tree
   trunk. Their wiring is spliced into the base DEF, and the stage checks
   that the wiring of every other net and of every layer above M5 with its
   vias is that of the base.
5. Fill, DEF, netlist and GDS of the ECO'd top follow as in the frozen
   flow, and ``make handoff`` writes its views.

The method was first run on a trial patch of two spare inverters in series
in front of read data bit 0's register, which changes no function
(section 19.5).

19.5 Trial and ECO
------------------

The trial patch of two spare inverters in front of read data bit 0's
register took the two nearest inverters of the register block's cluster and
rerouted four nets on M2 to M4, with no wire above M5 changed (run 234). On
the release layouts the patch uses 29 gates and 5 flops (31 of them from
the register block's cluster, 3 from the combiner's) and reroutes 69 nets.
Its worst new path, lane flag 1's NOR3 over the base gate's inputs and the
frame copy, has +16.0 ps at SS on the flow's estimate and +26.3 ps at
sign-off (run 238). Runs 235 and 238 record the attempts that led to the
method of section 19.4.

The change costs the following spares: INV 8, NAND2 6, NOR2 3, NAND3 2, NOR3
2, AOI21 5, OAI21 3, FLOP 5. The plan's estimate of about 33 two-input
gates for the CONTROL register alone is lower here because AOI21, NOR3 and
the rebuilt last gates each do the work of two or three two-input gates.

19.6 Result
-----------

The figures of release 2.1 (runs 227 and 228), the 2.2 base and the ECO'd
top (both from the sign-off runs of run 238, equal in the release run, run
239) are listed below. Flat figures come from ``make clock-targets
flat-timing`` on the base and ``make eco-checks`` on the ECO'd top, with
the SRAMs' checks derated.

================================  =============  ===============  ===============
Figure                            Release 2.1    2.2 base         2.2 ECO'd top
================================  =============  ===============  ===============
Spare cells, partition / top      none           408 / 328        34 in use
Spare cell area, partition / top  none           46.9 / 39.8 um²  46.9 / 39.8 um²
Placed cells, partition           39,839         40,267           40,267
Placed cells, top                 20,870         21,236           21,236
Cell area placed, partition       5,898.6 um²    5,943.1 um²      5,943.1 um²
Cell area placed, top             3,540.3 um²    3,578.2 um²      3,578.2 um²
Partition outline                 210 x 95.31    210 x 95.85      210 x 95.85
Die                               436 x 289      436 x 291        436 x 291
Setup SS / hold FF, partition     +8.0 / +2.7    +16.4 / +1.9     +16.4 / +1.9
Setup SS / hold FF, top           +15.5 / +6.8   +37.2 / +5.2     +26.3 / +5.2
Flat setup SS / hold FF           +9.9 / +9.1    +10.8 / +9.0     +10.8 / +9.0
Flat hold FF, bank / flag pins    -              +10.7 / +22.3    +10.7 / +22.3
Least budget margin               +6.4           +6.2             +6.0
Tap spread SS / FF                4.5 / 3.2      6.3 / 4.1        6.3 / 4.1
Insertion SS / FF                 480.0 / 304.0  483.8 / 314.2    483.8 / 314.2
Skew SS / FF                      65.3 / 51.7    74.1 / 64.3      74.1 / 64.3
Hold buffers, partition / top     3.61% / 5.26%  3.25% / 4.42%    3.25% / 4.42%
LVT cells, partition / top        44.2% / 10.4%  45.8% / 10.1%    45.8% / 10.1%
SLVT cells                        0%             0%               0%
Power, partition                  37.22 mW       37.19 mW         37.19 mW
Power, block                      166.39 mW      166.30 mW        166.30 mW
Standard cells, partition         7.61 mW        7.58 mW          7.58 mW
Standard cells, top               12.56 mW       12.57 mW         12.57 mW
Drop VDD / VSS, partition         0.24% / 0.24%  0.27% / 0.25%    0.27% / 0.25%
Drop VDD / VSS, top               0.75% / 0.72%  0.75% / 0.72%    0.75% / 0.72%
================================  =============  ===============  ===============

Times are in ps where the unit is not given. Release 2.1's flat figures did
not derate the SRAMs' checks and gave no SRAM pin figure. The spares cost
0.8% of the partition's cell area and 1.1% of the top's, and their 24 flops
a level draw 0.038 mW of clock power (run 233). Their leakage is within the
standard cells' 0.026 mW (partition) and 0.007 mW (top) at the typical
corner, and the block's power did not rise measurably. The partition's
setup and the least budget margin moved with the entry leaves' new clock
step and the placement around the spares, and the skew rose at both
corners, because the entry leaves stand earlier and the banks follow the
latest flop. The top's placement follows the flag memories' derated setup
checks, and its scan chains follow the placement, so the hold buffers on
shift paths rose (run 238). The ECO took the top's own setup to +26.3 ps,
its worst path now lane flag 1's NOR3, and changed no clock figure.
