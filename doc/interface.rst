====================
Dibang-IFM Interface
====================

1 Block ports
=============

The block ``ifm_top`` takes the range-FFT stream of four receive lanes, reads
tiles of the radar cube, returns them repaired in slow-time order and offers a
register port. Its ports are listed below. An input budget is the latest
arrival after the clock edge and an output budget is the time that the outside
needs before the next edge, both counted from the mean clock arrival at the
port registers. The inputs are driven by a ``BUFx4_ASAP7_75t_R``, the outputs
see 4 fF and all minimum delays are 0.

=====================  =====  ===  ===========  ========  ==================================================
Port                   Width  Dir  Clock        Budget    Meaning
=====================  =====  ===  ===========  ========  ==================================================
``clk``                1      in                          core clock, 1.25 GHz
``reg_clk``            1      in                          register port clock, 125 MHz
``rst_n``              1      in   async                  core reset, active low
``reg_rst_n``          1      in   async                  register port reset, active low
``scan_en``            1      in                          0 in ``func``, 1 in ``shift``
``scan_in[18:0]``      19     in   ``clk``      360 ps    scan chain inputs
``scan_in[19]``        1      in   ``reg_clk``  4 ns      scan chain input
``scan_out[18:0]``     19     out  ``clk``      325 ps    scan chain outputs
``scan_out[19]``       1      out  ``reg_clk``  4 ns      scan chain output
``rfft_data``          128    in   ``clk``      400 ps    range samples, lane i in bits 32i+31:32i
``rfft_valid``         1      in   ``clk``      400 ps    samples valid on all four lanes
``rfft_frame_start``   1      in   ``clk``      400 ps    first sample of a frame
``rfft_record_start``  1      in   ``clk``      400 ps    first sample of a record
``tile_data``          256    in   ``clk``      360 ps    tile beat, chirp order
``tile_valid``         1      in   ``clk``      360 ps    tile beat valid
``tile_last``          1      in   ``clk``      360 ps    beat 255 of a tile
``tile_frame_start``   1      in   ``clk``      360 ps    first beat of a frame's first tile
``tile_bin``           8      in   ``clk``      360 ps    tile index in the record, constant over a tile
``tile_ready``         1      out  ``clk``      325 ps    block takes a tile beat
``rep_data``           256    out  ``clk``      325 ps    repaired beat, slow-time order
``rep_valid``          1      out  ``clk``      325 ps    repaired beat valid
``rep_last``           1      out  ``clk``      325 ps    beat 255 of a tile
``rep_bin``            8      out  ``clk``      325 ps    ``tile_bin`` of the tile
``rep_ready``          1      in   ``clk``      360 ps    receiver takes a repaired beat
``reg_req``            1      in   ``reg_clk``  4 ns      access request
``reg_we``             1      in   ``reg_clk``  4 ns      1 for a write
``reg_addr``           8      in   ``reg_clk``  4 ns      register address (32-bit words)
``reg_wdata``          32     in   ``reg_clk``  4 ns      write data
``reg_ack``            1      out  ``reg_clk``  4 ns      access done
``reg_rdata``          32     out  ``reg_clk``  4 ns      read data, 0 after a write
=====================  =====  ===  ===========  ========  ==================================================

The budgets of release 2.0 are derived in the Dibang-IFM Specification,
section 17.1, beside those of the earlier releases. The formats of samples,
tiles and beats are given in sections 2 and 6.1 of that document.

2 Partition ports
=================

The partition ``ifm_lane`` has the ports listed below. Each output comes from
a flop, gated at most by its valid or by the reset, and each input other than
``clk`` goes directly into a flop. The ports have one set of budgets, which
holds in all four instances. The partition keeps 280 ps from pin to register
or register to pin unless the table below gives less, and the budgets count
from the mean clock arrival at the port registers.

=======================  =====  ===  =======  =======  ====================================================
Port                     Width  Dir  Clock    Budget   Meaning
=======================  =====  ===  =======  =======  ====================================================
``clk``                  1      in                     clock, tap at the middle of the south edge
``rst_n``                1      in   ``clk``  240 ps   synchronized core reset from a top flop
``scan_en``              1      in   ``clk``  240 ps   scan enable, constant in each mode
``scan_in``              4      in   ``clk``  240 ps   scan chain inputs
``scan_out``             4      out  ``clk``  200 ps   scan chain outputs
``rf_data``              32     in   ``clk``  280 ps   range sample of this lane
``rf_valid``             1      in   ``clk``  280 ps   sample valid
``rf_frame_start``       1      in   ``clk``  280 ps   first sample of a frame
``rf_record_start``      1      in   ``clk``  280 ps   first sample of a record
``chain_head``           1      in   ``clk``  280 ps   1 on ``u_lane0`` only, tied
``chain_in_valid``       1      in   ``clk``  280 ps   chain message valid
``chain_in_first``       1      in   ``clk``  280 ps   frame-start marker
``chain_in_flags``       16     in   ``clk``  280 ps   chirp flags or geometry
``chain_out_valid``      1      out  ``clk``  280 ps   chain message valid
``chain_out_first``      1      out  ``clk``  280 ps   frame-start marker
``chain_out_flags``      16     out  ``clk``  280 ps   chirp flags or geometry
``cfg_segments``         5      in   ``clk``  280 ps   S, sampled 5 cycles after each frame-start sample
``cfg_records``          7      in   ``clk``  280 ps   R, sampled 5 cycles after each frame-start sample
``cfg_threshold``        12     in   ``clk``  280 ps   T, sampled 5 cycles after each frame-start sample
``tin_data``             256    in   ``clk``  280 ps   tile beat from the broadcast lane
``tin_flags``            2      in   ``clk``  280 ps   flags of the beat's two chirps
``tin_valid``            1      in   ``clk``  280 ps   beat for this partition
``tin_last``             1      in   ``clk``  280 ps   beat 255 of a tile
``tin_ready``            1      out  ``clk``  280 ps   write slot free, may send
``tout_data``            256    out  ``clk``  240 ps   repaired beat
``tout_valid``           1      out  ``clk``  240 ps   repaired beat valid
``tout_last``            1      out  ``clk``  240 ps   beat 255 of a tile
``tout_ready``           1      in   ``clk``  280 ps   collector may take beats
=======================  =====  ===  =======  =======  ====================================================

The partition registers ``tout_ready`` and sends from that copy, so a
repaired beat leaves on ``tout_`` exactly two cycles after a cycle in which
``tout_ready`` was high, and never otherwise. The collector of release 2.1
relies on that latency, because it clocks a lane's entry register only two
edges after it has granted the lane (Dibang-IFM Specification, section
18.4).

The partition has the parameter ``MEDIAN_TAPS`` (default 11), which is never
overridden at instantiation.

The port constraints of the partition are derived below from the crossing
between the levels at the 800 ps clock of release 2.0 (Dibang-IFM
Specification, section 17.1).

=============================  ==================================  ========
Item                           Arithmetic                          Value
=============================  ==================================  ========
Crossing                       800 - 28 (setup uncertainty)        772 ps
Kept inside the partition      pin to register, register to pin    280 ps
Input delay, max               772 - 280                           492 ps
Output delay, max              772 - 280                           492 ps
Top share of the 492 ps        492 - 37 (data path OCV) - 47       388 ps
                               (uncommon tree) - 20 (tap spread)
Input delay, min               hold margin for the uncommon tree   -20 ps
Output delay, min              hold past the clock                 -40 ps
=============================  ==================================  ========

Releases 1.0 to 1.2 used 633 ps for both maximum delays, with a top share of
540 ps, and 0 ps for the outputs' minimum. An output now holds 40 ps past the
mean clock edge, because the top's capture registers stand on leaves up to
41 ps later than the mean (runs 206 to 214), and the top flow does not hold
them to the budget.

Some groups keep less of the crossing, so that the top has room for its
longest wires. Their ends sit at the pins, and the partition meets the
smaller share with a flop beside the pin. The groups that differ from the
table above are listed below (runs 201, 206 and 211).

========================================  ======  =========  =========
Group                                     Kept    Max delay  Min delay
========================================  ======  =========  =========
``rst_n``                                 240 ps  532 ps     -35 ps
``scan_en``, ``scan_in``                  240 ps  532 ps     -20 ps
``tout_data``, ``tout_valid``,            240 ps  532 ps     -40 ps
``tout_last``
``scan_out``                              200 ps  572 ps     0 ps
========================================  ======  =========  =========

The reset's minimum lets ``rst_n`` change 35 ps before the mean clock edge,
since the top drove it 25 ps early (run 211). The top's layout flow times
the scan inputs from the die edge as if they changed 30 ps early, because
they reached a partition 21 ps before the mean clock in run 214. A scan
output holds only the uncertainty, because
the 40 ps of the other outputs left its 200 ps no room for setup (run 214).

An input may therefore change 20 ps before the mean clock edge at the
earliest, which gives the partition's input registers the hold margin of the
crossing. The inputs are driven by a ``BUFx4_ASAP7_75t_R`` and the outputs
see 3 fF. The functional and shift constraints of the partition hold
``scan_en`` constant, so its budget applies only in the layout flow, which
checks its setup over ten cycles (Dibang-IFM Specification, section 9.3).

3 Transfer rules
================

3.1 Block ports
---------------

The tile and repaired ports use the plain valid/ready rule. A beat transfers
at a rising edge of ``clk`` where valid and ready are both 1 at the pins.
``tile_ready``, ``rep_valid``, ``rep_data``, ``rep_last`` and ``rep_bin`` come
from flops. ``tile_ready`` does not depend on ``tile_valid`` in the same cycle
and ``rep_valid`` does not depend on ``rep_ready``. Once ``rep_valid`` is high
it stays high, with ``rep_data``, ``rep_last`` and ``rep_bin`` unchanged,
until the beat is taken. ``rep_last`` is 0 whenever ``rep_valid`` is 0. The
block does not require ``tile_valid`` to be held. ``tile_ready`` can stay low
for a long time while the dealer waits for detection (Dibang-IFM
Specification, section 5.5).

The range-FFT stream has no ready. A sample is taken on each cycle with
``rfft_valid`` = 1, and the markers are read only on such cycles. The four
lanes share the valid and the markers.

3.2 Partition boundary
----------------------

Both sides of a partition boundary are flops, and a plain valid/ready
handshake cannot work there. The partition streams ``tin_`` and ``tout_`` use
the following rule instead:

- A beat is transferred in each cycle in which valid is 1 at the receiver's
  pins, and the receiver must take it.
- Ready is a flow-control level from a receiver flop and means "may send".
- The sender registers ready and raises valid in a cycle only if its
  registered copy of ready is 1.
- Up to 2 beats can still arrive after the receiver drops ready. The
  receiver therefore drops it while it has room for at least 2 more beats
  (an entry queue of 4 or more).

In release 2.0 the top registers the broadcast lane once more at the spine,
beside each mirrored pair (Dibang-IFM Specification, section 17.3), and
``tin_ready`` returns to the dealer without a register. Up to 3 beats can
therefore still arrive on ``tin_`` after the partition drops ready, one more
than on ``tout_``, and the partition keeps ``tin_ready`` only while at least
5 beats of room remain in its write slot.

``tout_last`` is 0 whenever ``tout_valid`` is 0, except in the first cycle of
a partition reset, in which ``tout_valid`` is already held low. The top reads
``tout_last`` only with ``tout_valid``.

The chain has no ready, and a message is taken in each cycle with valid = 1.
The ``cfg_`` ports carry the registered GEOMETRY and THRESHOLD values.

4 Register port
===============

The register port runs on ``reg_clk`` with a four-phase handshake:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack`` when the access is done, with ``reg_rdata``
   valid for a read and 0 after a write.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``.

The master keeps ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from the
rise of ``reg_req`` to the rise of ``reg_ack``, and raises the next request
only after ``reg_ack`` has fallen. The access itself is done in the ``clk``
domain. The request crosses as a level through a three-flop synchronizer, the
core raises an acknowledge level that crosses back through two flops, and the front
end takes a new request only after it has seen the core's acknowledge low
again.

``reg_clk`` may stop while no access is in flight, that is with ``reg_req``
and ``reg_ack`` low.

The crossing needs at least three ``clk`` edges in each ``reg_clk`` period.
Its formal proof holds with three and fails with two, so a chip that slows
``clk`` or speeds up ``reg_clk`` must keep that ratio. The specified clocks
give ten (8 ns against 800 ps).

5 Register map
==============

Registers are 32 bits at word addresses. Unmapped addresses (0x0C to 0xFF)
read 0 and ignore writes, reserved bits read 0 and writes to read-only fields
are ignored. The map is listed below.

=======  =================  =======  =========================================
Address  Name               Access   Contents
=======  =================  =======  =========================================
0x00     ID                 RO       block identifier
0x01     GEOMETRY           RW       segments per record, records per chirp
0x02     THRESHOLD          RW       detection threshold
0x03     STATUS             RO, W1C  overrun, memory states, frame numbers
0x04     FLAG_ADDR          RW       flag memory word and memory select
0x05     FLAG_WDATA_LO      RW       flag word bits 31:0 to write
0x06     FLAG_WDATA_HI      RW       flag word bits 63:32 to write
0x07     FLAG_CMD           WO       flag memory write and read commands
0x08     FLAG_RDATA_LO      RO       flag word bits 31:0 last read
0x09     FLAG_RDATA_HI      RO       flag word bits 63:32 last read
0x0A     FLAG_COUNT         RO       flag counts of the last completed frame
0x0B     CONTROL            RW       repair bypass
=======  =================  =======  =========================================

Releases 1.2 to 2.1 read ID as 0x49464D02 and have no CONTROL, so their
unmapped addresses start at 0x0B. Release 1.1 reads ID as 0x49464D01 and has
no FLAG_COUNT either, so its unmapped addresses start at 0x0A.

5.1 ID (0x00)
-------------

ID holds one read-only field.

======  =====  ======  ==========  =========================
Bits    Field  Access  Reset       Meaning
======  =====  ======  ==========  =========================
31:0    ID     RO      0x49464D03  block identifier
======  =====  ======  ==========  =========================

5.2 GEOMETRY (0x01)
-------------------

GEOMETRY sets the frame geometry for detection. A write is clamped as it is
stored (0 becomes 1, S above 16 becomes 16, R above 64 becomes 64), and a read
returns the stored value.

======  ========  ======  =====  ======================================
Bits    Field     Access  Reset  Meaning
======  ========  ======  =====  ======================================
4:0     SEGMENTS  RW      16     S, segments of 64 bins per record
14:8    RECORDS   RW      48     R, records per chirp on each lane
======  ========  ======  =====  ======================================

5.3 THRESHOLD (0x02)
--------------------

THRESHOLD holds T in the log magnitude format (5 integer and 7 fraction bits).

======  =========  ======  =====  ======================================
Bits    Field      Access  Reset  Meaning
======  =========  ======  =====  ======================================
11:0    THRESHOLD  RW      0x080  T, 1.0 at reset (a factor of 2 in power)
======  =========  ======  =====  ======================================

5.4 STATUS (0x03)
-----------------

STATUS reports the frame hand-over. The memory state encoding is 0 EMPTY, 1
DETECTING, 2 COMPLETE and 3 REPAIRING.

======  ============  ======  =====  =====================================================
Bits    Field         Access  Reset  Meaning
======  ============  ======  =====  =====================================================
0       OVERRUN       W1C     0      a frame found no EMPTY memory, sticky, write 1 clears
3:2     MEM0_STATE    RO      0      state of flag memory 0
5:4     MEM1_STATE    RO      0      state of flag memory 1
15:8    DETECT_FRAME  RO      0      D, number of the next detection frame
23:16   REPAIR_FRAME  RO      0      P, number of the next tile frame
======  ============  ======  =====  =====================================================

5.5 FLAG_ADDR (0x04)
--------------------

FLAG_ADDR selects the flag memory word for FLAG_CMD.

======  ======  ======  =====  ==========================
Bits    Field   Access  Reset  Meaning
======  ======  ======  =====  ==========================
6:0     WORD    RW      0      word address, chirps 4k to 4k+3
8       MEMORY  RW      0      flag memory 0 or 1
======  ======  ======  =====  ==========================

5.6 FLAG_WDATA_LO and FLAG_WDATA_HI (0x05, 0x06)
------------------------------------------------

The two registers hold the word that a FLAG_CMD write stores.

=======  =====  ======  =====  ======================================
Address  Bits   Access  Reset  Meaning
=======  =====  ======  =====  ======================================
0x05     31:0   RW      0      flag word bits 31:0
0x06     31:0   RW      0      flag word bits 63:32
=======  =====  ======  =====  ======================================

5.7 FLAG_CMD (0x07)
-------------------

FLAG_CMD starts a flag memory access at the addressed word and reads 0. The
memory access is done before ``reg_ack`` rises. With both bits set the word is
written first and then read back.

======  =====  ======  =====  ======================================================
Bits    Field  Access  Reset  Meaning
======  =====  ======  =====  ======================================================
0       WRITE  WO      0      write {FLAG_WDATA_HI, FLAG_WDATA_LO} to the word
1       READ   WO      0      read the word into FLAG_RDATA_HI and FLAG_RDATA_LO
======  =====  ======  =====  ======================================================

5.8 FLAG_RDATA_LO and FLAG_RDATA_HI (0x08, 0x09)
------------------------------------------------

The two registers hold the word of the last FLAG_CMD read.

=======  =====  ======  =====  ======================================
Address  Bits   Access  Reset  Meaning
=======  =====  ======  =====  ======================================
0x08     31:0   RO      0      flag word bits 31:0
0x09     31:0   RO      0      flag word bits 63:32
=======  =====  ======  =====  ======================================

5.9 FLAG_COUNT (0x0A)
---------------------

FLAG_COUNT describes the last frame whose detection completed, that is, whose
flag memory became COMPLETE. It counts the flags that arrived through the flag
chain for that frame's 512 chirps, after the four partitions' flags were
combined. Flags that the register port writes into a flag memory are not
counted. The fields take their new values in the same ``clk`` cycle in which
the memory's state in STATUS becomes COMPLETE (section 6.2), and hold them
until the next frame completes. The first frame after a core reset has no frame reference,
so it has no flags and completes with FLAG_COUNT at 0, the reset value.

======  =======  ======  =====  =============================================================
Bits    Field    Access  Reset  Meaning
======  =======  ======  =====  =============================================================
9:0     CHIRPS   RO      0      chirps with at least one segment flag set, 0 to 512
23:10   FLAGS    RO      0      segment flags set over the frame, 0 to 512 x S
31:24   FRAME    RO      0      number of that frame, DETECT_FRAME - 1 read while it was detected
======  =======  ======  =====  =============================================================

S is the frame's own number of segments, sampled at its start, so FLAGS is at
most 8,192.

5.10 CONTROL (0x0B)
-------------------

CONTROL turns repair off for whole frames. The dealer copies REPAIR_OFF into
a frame copy when it decides a frame's hand-over, that is, when the frame's
first beat is at its head and it claims the frame's COMPLETE flag memory or
passes the frame unrepaired. Every tile of a frame whose copy is 1 is sent to
the partitions with all flags 0, so it leaves on ``rep_`` as it came in,
turned into slow-time order. Detection, the flag memories, their states, the
tile counts, STATUS and FLAG_COUNT work exactly as for a repaired frame, so a
bypassed frame frees its memory when a repaired one would and causes an
overrun only where a repaired one would. With REPAIR_OFF at 0 the block works
as release 2.1.

======  ==========  ======  =====  ===============================================
Bits    Field       Access  Reset  Meaning
======  ==========  ======  =====  ===============================================
0       REPAIR_OFF  RW      0      1 sends the frames decided from now on unrepaired
31:1    reserved    RO      0      writes ignored
======  ==========  ======  =====  ===============================================

``rst_n`` clears REPAIR_OFF and the frame copy. ``reg_rst_n`` alone leaves
both, since they are core registers like GEOMETRY.

6 Common resources and order
============================

6.1 Flag memories
-----------------

Each flag memory has a single port with one access per cycle and a read
latency of one cycle. Requests that meet on one memory are served in the order
combiner write, then dealer read, then register port. The combiner writes only
the DETECTING memory and the dealer reads only the REPAIRING one, and those
two do not meet on one memory. A register access waits for a free cycle, which
comes within a few cycles because the combiner writes at most once in 64
cycles and the dealer reads at most every second cycle. The outcomes of
register accesses are listed below.

=============================================  =====================================================
Access                                         Outcome
=============================================  =====================================================
write to the word that detection is filling    lost at the combiner's next write to that word,
                                               because the combiner writes its whole word register
write to a filled word of a DETECTING memory   kept until a later frame in that memory fills the word
write to a word of a DETECTING memory that     lost when detection reaches that word
detection has not reached yet
write to a COMPLETE memory                     used when that frame is repaired
write to the REPAIRING memory                  used by the flag fetches after the write. Which tile
                                               sees it first is free, because the dealer reads the
                                               word of a tile's beats 2k and 2k+1 up to 6 beats
                                               before beat 2k is sent to its partition
write to an EMPTY memory                       kept until a frame in that memory fills the word
read of the word that detection is filling     the word as last written, with the bits of chirps
                                               not yet decided at 0
read of a word not written since power-up      undefined
=============================================  =====================================================

No reset clears the flag memories or the banks.

6.2 Frame hand-over
-------------------

Detection and repair meet on the flag memory states. Only the combiner moves a
memory out of EMPTY or DETECTING and only the dealer moves it out of COMPLETE
or REPAIRING. The two therefore do not move the same memory in the same cycle.
The dealer releases a memory when it sends the last beat of the frame's last
tile to its partition, and the combiner sees the release from the next cycle
on. While a first beat waits at the dealer's head, the dealer takes at most
one more beat. A memory's state in STATUS becomes DETECTING in the 21st
``clk`` cycle after the cycle in which ``rfft_frame_start`` is taken, and
COMPLETE in the 21st cycle after the one in which the last sample of chirp
511 is taken (bin 64·S-1 of record R-1). The outcomes at the ports are listed
below.

=========================================================  ==================================================
Case                                                       Outcome
=========================================================  ==================================================
``tile_frame_start`` of frame P while frame P is being     the first beat waits until chirp 511 of frame P is
detected                                                   written, then the frame is repaired with its flags
the same, and frame P is then cut short                    frame P passes unrepaired
``tile_frame_start`` of frame P before detection starts    the first beat waits until detection starts frame P
it
``tile_frame_start`` of a frame that overran or was cut    frame passes unrepaired without waiting
short
``rfft_frame_start`` taken while both memories are busy    overrun set, that frame passes unrepaired
``rfft_frame_start`` taken from 64 cycles before the last  order free, so the new frame either takes the
beat of the last tile under repair is taken at ``tile_``   released memory or overruns
until the first beat of that tile leaves on ``rep_``
``tile_frame_start`` before the last tile of the frame     the old frame ends, its memory becomes EMPTY
under repair
``rfft_frame_start`` taken from 64 cycles before a         order free, so the new frame either takes the
``tile_frame_start`` that ends a frame early is taken at   freed memory or overruns
``tile_`` until the first beat of that tile leaves on
``rep_``
tiles after the last tile of a frame, before the next      pass unrepaired
``tile_frame_start``
=========================================================  ==================================================

6.3 Banks
---------

Within a partition a write beat and a read beat do not use the same slot, and
a beat touches each of the four banks of its slot once. No request ever waits
for a bank, and the order of writes and reads is free.

6.4 Configuration and frame start
---------------------------------

A write to GEOMETRY or THRESHOLD whose ``reg_ack`` rises before the cycle in
which ``rfft_frame_start`` is taken applies to that frame. A write whose
``reg_req`` rises after that cycle applies from the next frame. Between the
two the order is free. A frame in progress always keeps the geometry and
threshold that it sampled at its start.

6.5 Overrun bit
---------------

When an overrun and a write of 1 to STATUS bit 0 meet in one cycle, the bit
stays set. Seen from the ports, an overrun within a few cycles of the clearing
write may leave the bit set or clear.

6.6 Register port and resets
----------------------------

The register port spans both clock domains, and both resets act on it. The
outcomes are listed below.

====================================  ==============================================================
Case                                  Outcome
====================================  ==============================================================
``reg_rst_n`` during an access        ``reg_ack`` low during the reset. The access may or may not be
                                      carried out, and the master must repeat it. The core finishes
                                      an abandoned access without an acknowledge, and the repeated
                                      access does not return old data.
``rst_n`` during an access            An access not yet acknowledged by the core is carried out after
                                      the core reset ends, and ``reg_ack`` rises then. An access may
                                      be carried out both before and after the reset, and a written
                                      register then holds the written value, not its reset value.
both resets during an access          the access may or may not be carried out, and the master
                                      must repeat it
power-up, ``reg_rst_n`` asserted 3    no access is carried out, whatever the front end held from
``clk`` cycles or more before         power-up, and every register holds its reset value until
``rst_n`` is released                 the master writes it
``reg_rst_n`` alone                   core registers, STATUS and the flag memories keep their values
access in the first cycle after       taken once the front end leaves reset, 2 or 3 ``reg_clk``
``reg_rst_n`` rises                   edges later, and completed normally
access in the first cycle after       carried out once the core leaves reset, and completed normally
``rst_n`` rises
====================================  ==============================================================

The minimum length of each reset is given in the Dibang-IFM Specification,
section 9.2.

6.7 Flag counts
---------------

The counts are kept at the combiner's entry register, in chain message order.
The outcomes where FLAG_COUNT meets other requests are listed below.

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
read taken by the core in the cycle in which a frame   the previous frame's counts. A read taken from the next
completes                                              cycle on returns the new ones. A read whose ``reg_req``
                                                       rises after that cycle therefore returns the new counts,
                                                       and one whose ``reg_req`` rose earlier and whose
                                                       ``reg_ack`` has not risen may return either
frame-start marker directly after chirp 511            the frame completes and is counted in full, and the new
                                                       frame is counted from zero
frame cut short by the next frame start, or a frame    FLAG_COUNT unchanged
that overran
``rst_n`` in mid-frame                                 FLAG_COUNT reads 0 from the reset on, and the frame in
                                                       progress is never counted
register-port write into a flag memory during          not counted, so FLAG_COUNT can differ from the flags that
detection                                              the memory holds after the frame
GEOMETRY written while a frame is detected             no effect on that frame's count
write to FLAG_COUNT                                    ignored, the access completes normally
=====================================================  ===========================================================

6.8 Repair bypass
-----------------

The frame copy follows REPAIR_OFF while the dealer looks up a frame's
hand-over and keeps the value of the deciding cycle. The frame's first beat
is sent to a partition at the edge after that cycle at the earliest, so the
copy applies to every beat of the frame, the first included. The outcomes
where CONTROL meets other requests are listed below.

========================================================  =========================================================
Case                                                      Outcome
========================================================  =========================================================
write to CONTROL whose ``reg_ack`` rises before the       applies to frame P and later frames
first beat of frame P is taken at ``tile_``
write to CONTROL whose ``reg_req`` rises after STATUS     applies from frame P+1 on
has shown REPAIR_FRAME past P
write to CONTROL between those two                        order free, so it applies from frame P or from P+1
first beat of frame P waits for detection of frame P to   the value that CONTROL holds when detection completes and
complete while REPAIR_OFF changes                         the memory is claimed applies. A write whose ``reg_ack``
                                                          rises before the memory reads COMPLETE in STATUS applies
                                                          to frame P
first beat of a frame that overran or was cut short       the frame passes unrepaired in either case, and its copy
                                                          is loaded as for any other frame
bypassed frame cut short by the next                      its memory becomes EMPTY as for a repaired frame, and the
``tile_frame_start``, or ended early                      next frame takes REPAIR_OFF as it stands at its own
                                                          decision
tiles after the last tile of a frame, before the next     pass unrepaired, whatever the copy holds
``tile_frame_start``
register-port flag write into the memory of a bypassed    stored, and read back by FLAG_CMD, but the frame's
frame                                                     tiles still leave with all flags 0
``rst_n`` in a bypassed frame                             CONTROL and the frame copy clear. The frame in progress is
                                                          ended by the reset, and frames decided after it are
                                                          repaired until REPAIR_OFF is written again
``reg_rst_n`` alone                                       CONTROL and the frame copy keep their values, and the
                                                          frame in progress stays bypassed
access to CONTROL in the first cycle after ``rst_n``      carried out once the core leaves reset. A read returns 0
rises
access to CONTROL in the first cycle after ``reg_rst_n``  taken 2 or 3 ``reg_clk`` edges later, and a read returns
rises                                                     the value held before the reset
========================================================  =========================================================
