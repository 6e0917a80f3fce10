# =============================================================================
# ifm_model.py  Bit-exact reference model of ifm_top
# =============================================================================

TAPS = 11
CHIRPS = 512
WORDS = 128
LANES = 4

EMPTY = 0
DETECTING = 1
COMPLETE = 2
REPAIRING = 3

ID_VALUE = 0x49464D02

ADDR_ID = 0x00
ADDR_GEOMETRY = 0x01
ADDR_THRESHOLD = 0x02
ADDR_STATUS = 0x03
ADDR_FLAG_ADDR = 0x04
ADDR_FLAG_WDATA_LO = 0x05
ADDR_FLAG_WDATA_HI = 0x06
ADDR_FLAG_CMD = 0x07
ADDR_FLAG_RDATA_LO = 0x08
ADDR_FLAG_RDATA_HI = 0x09
ADDR_FLAG_COUNT = 0x0A


# -----------------------------------------------------------------------------
# Sample helpers
# -----------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_sample(sample):
    return signed16(sample >> 16), signed16(sample)


def join_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


# -----------------------------------------------------------------------------
# Detection
# -----------------------------------------------------------------------------

def log_magnitude(sample):
    i, q = split_sample(sample)
    power = (i * i + q * q) & 0xFFFFFFFF
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    fraction = (((power << (31 - exponent)) & 0xFFFFFFFF) >> 24) & 0x7F
    return ((exponent & 0x1F) << 7) | fraction


def running_median(magnitudes, taps=TAPS):
    # The window is loaded with copies of the first bin, so padding the
    # record on the left with taps - 1 copies gives the same windows.
    padded = [magnitudes[0]] * (taps - 1) + list(magnitudes)
    middle = (taps - 1) // 2
    return [sorted(padded[k:k + taps])[middle] for k in range(len(magnitudes))]


def segment_floors(medians, segments):
    floors = []
    for segment in range(segments):
        bins = medians[64 * segment:64 * segment + 64]
        if len(bins) < 64:
            break
        floors.append(sum(bins) >> 6)
    return floors


def segment_flag(floor, threshold, reference, segment):
    if not reference.valid[segment]:
        return False
    if floor <= threshold:
        return False
    return (floor - threshold) * reference.records * 512 > reference.sums[segment]


class Reference:

    def __init__(self):
        self.sums = [0] * 16
        self.records = 0
        self.valid = [False] * 16

    def update(self, sums, records, segments):
        self.sums = list(sums)
        self.records = records
        self.valid = [segment < segments for segment in range(16)]


class Lane:
    """Detection of one lane, fed one record at a time."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        self.reference = Reference()
        self.active = False
        self.segments = 1
        self.records = 1
        self.threshold = 0
        self.chirp = 0
        self.record = 0
        self.chirp_flags = 0
        self.sums = [0] * 16
        self.pending = None

    # frame start
    def start_frame(self, segments, records, threshold):
        self.active = True
        self.segments = segments
        self.records = records
        self.threshold = threshold
        self.chirp = 0
        self.record = 0
        self.chirp_flags = 0
        self.sums = [0] * 16
        return ('marker', segments | (records << 5))

    # record end and chirp decision
    def end_record(self, floors):
        messages = []
        for segment, floor in enumerate(floors):
            self.sums[segment] += floor
            if segment_flag(floor, self.threshold, self.reference, segment):
                self.chirp_flags |= 1 << segment
        if self.record == self.records - 1:
            messages.append(('chirp', self.chirp_flags))
            self.chirp_flags = 0
            if self.chirp == CHIRPS - 1:
                self.reference.update(self.sums, self.records, self.segments)
                self.active = False
        return messages

    def advance_record(self):
        self.record += 1
        if self.record == self.records:
            self.record = 0
            self.chirp += 1

    def feed_record(self, samples, frame_start, config):
        """One record from its start up to the next record start; returns messages.

        A record shorter than 64 * S samples stays open until the next record
        start ends it (cut short) or a frame start discards it.
        """
        messages = []
        if frame_start:
            self.pending = None
            messages.append(self.start_frame(*config))
        elif not self.active:
            return messages
        else:
            if self.pending is not None:
                messages.extend(self.end_record(self.pending))
                self.pending = None
                if not self.active:
                    return messages
            self.advance_record()
        floors = self.record_floors(samples)
        if len(samples) >= 64 * self.segments:
            messages.extend(self.end_record(floors))
        else:
            self.pending = floors
        return messages

    def record_floors(self, samples):
        magnitudes = [log_magnitude(sample) for sample in samples[:64 * self.segments]]
        if not magnitudes:
            return []
        return segment_floors(running_median(magnitudes, self.taps), self.segments)


# -----------------------------------------------------------------------------
# Flag memories, combiner and dealer
# -----------------------------------------------------------------------------

class FlagMemory:

    def __init__(self):
        self.words = [None] * WORDS
        self.state = EMPTY
        self.number = 0
        self.segments = 1
        self.records = 1


def frame_started(detect_count, frame):
    return ((detect_count - 1 - frame) % 256) < 128


class FlagStore:
    """Combiner, dealer and the two flag memories of the top."""

    def __init__(self):
        self.memories = [FlagMemory(), FlagMemory()]
        self.reset()

    def reset(self):
        for memory in self.memories:
            memory.state = EMPTY
        self.detect_count = 0
        self.repair_count = 0
        self.overrun = False
        self.detecting = None
        self.chirp = 0
        self.word = 0
        self.repairing = None
        self.tile_count = 0
        self.tile_limit = 0
        self.dealing = False
        self.reset_counts()

    # combiner marker
    def marker(self, flags):
        for memory in self.memories:
            if memory.state == DETECTING:
                memory.state = EMPTY
        self.detecting = None
        for memory in self.memories:
            if memory.state == EMPTY:
                memory.state = DETECTING
                memory.number = self.detect_count
                memory.segments = flags & 0x1F
                memory.records = (flags >> 5) & 0x7F
                self.detecting = memory
                break
        if self.detecting is None:
            self.overrun = True
        self.chirp = 0
        self.start_counts()
        self.detect_count = (self.detect_count + 1) & 0xFF

    # combiner chirp
    def chirp_message(self, flags):
        if self.detecting is None:
            return
        slot = self.chirp % 4
        if slot == 0:
            self.word = flags
        else:
            self.word |= flags << (16 * slot)
        self.detecting.words[self.chirp // 4] = self.word
        self.count_chirp(flags)
        if self.chirp == CHIRPS - 1:
            self.detecting.state = COMPLETE
            self.flag_count = self.frame_count()
            self.detecting = None
        self.chirp += 1

    # flag counts
    def reset_counts(self):
        self.start_counts()
        self.flag_count = 0

    def start_counts(self):
        self.frame_chirps = 0
        self.frame_flags = 0

    def count_chirp(self, flags):
        self.frame_chirps += int(flags != 0)
        self.frame_flags += bin(flags).count('1')

    def frame_count(self):
        # FRAME is the frame's own number, one less than D during the frame
        return self.frame_chirps | self.frame_flags << 10 | self.detecting.number << 24

    # dealer frame start
    def deal_frame_start(self):
        """Returns 'hold' when the dealer must wait, else the frame is taken."""
        for memory in self.memories:
            if memory.state == REPAIRING:
                memory.state = EMPTY
        self.repairing = None
        for memory in self.memories:
            if memory.number == self.repair_count and memory.state in (DETECTING, COMPLETE):
                if memory.state == DETECTING:
                    return 'hold'
                memory.state = REPAIRING
                self.repairing = memory
                self.tile_count = 0
                self.tile_limit = 64 * memory.records * memory.segments
                break
        else:
            if not frame_started(self.detect_count, self.repair_count):
                return 'hold'
        self.repair_count = (self.repair_count + 1) & 0xFF
        self.dealing = True
        return 'taken'

    # dealer tile flags
    def deal_tile(self, tile_bin):
        """512 flags of one tile, chirp c in bit c."""
        if not self.dealing:
            return None
        if self.repairing is None:
            return 0
        segment = (tile_bin >> 4) & 0xF
        flags = 0
        for word_index, word in enumerate(self.repairing.words):
            if word is None:
                raise ValueError('flag word %d read before it was written' % word_index)
            for j in range(4):
                if (word >> (16 * j + segment)) & 1:
                    flags |= 1 << (4 * word_index + j)
        self.tile_count += 1
        if self.tile_count == self.tile_limit:
            self.repairing.state = EMPTY
            self.repairing = None
        return flags


# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

def saturate16(value):
    return max(-32768, min(32767, value))


def reciprocal(count):
    return (65536 + count // 2) // count


def interpolate(left, right, k, length):
    difference = right - left
    weight = k * reciprocal(length + 1)
    return saturate16(left + ((difference * weight + 32768) >> 16))


def flagged_runs(flags):
    """(first, last) chirp of every run of flagged chirps."""
    runs = []
    chirp = 0
    while chirp < CHIRPS:
        if (flags >> chirp) & 1:
            first = chirp
            while chirp < CHIRPS and (flags >> chirp) & 1:
                chirp += 1
            runs.append((first, chirp - 1))
        else:
            chirp += 1
    return runs


def repair_run(samples, first, last, out):
    length = last - first + 1
    left = first - 1 if first > 0 else None
    right = last + 1 if last < CHIRPS - 1 else None
    for k in range(1, length + 1):
        chirp = first + k - 1
        if length >= 32 or (left is None and right is None):
            out[chirp] = 0
        elif left is not None and right is not None:
            left_i, left_q = split_sample(samples[left])
            right_i, right_q = split_sample(samples[right])
            out[chirp] = join_sample(interpolate(left_i, right_i, k, length),
                                     interpolate(left_q, right_q, k, length))
        elif left is not None:
            out[chirp] = samples[left]
        else:
            out[chirp] = samples[right]


def repair_bin(samples, flags):
    out = list(samples)
    for first, last in flagged_runs(flags):
        repair_run(samples, first, last, out)
    return out


def repair_tile(bins, flags):
    return [repair_bin(samples, flags) for samples in bins]


def tile_in_beats(bins):
    """256 input beats: beat p holds chirps 2p, 2p+1 of bins 0..3."""
    beats = []
    for pair in range(256):
        beat = 0
        for b in range(4):
            for j in range(2):
                beat |= bins[b][2 * pair + j] << (64 * b + 32 * j)
        beats.append(beat)
    return beats


def tile_out_beats(bins):
    """256 output beats: beat 64b + q holds chirps 8q..8q+7 of bin b."""
    beats = []
    for b in range(4):
        for q in range(64):
            beat = 0
            for i in range(8):
                beat |= bins[b][8 * q + i] << (32 * i)
            beats.append(beat)
    return beats


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def clamp_geometry(value):
    segments = value & 0x1F
    records = (value >> 8) & 0x7F
    segments = min(max(segments, 1), 16)
    records = min(max(records, 1), 64)
    return segments, records


class Registers:

    def __init__(self):
        self.reset()

    def reset(self):
        self.segments = 16
        self.records = 48
        self.threshold = 0x080
        self.flag_address = 0
        self.flag_select = 0
        self.write_low = 0
        self.write_high = 0
        self.read_low = 0
        self.read_high = 0


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Block:
    """Port-level model of ifm_top."""

    def __init__(self, taps=TAPS):
        self.lanes = [Lane(taps) for _ in range(LANES)]
        self.store = FlagStore()
        self.registers = Registers()

    # core reset
    def reset_core(self):
        for lane in self.lanes:
            lane.reset()
        self.store.reset()
        self.registers.reset()

    # range-FFT input
    def rfft_record(self, lane_samples, frame_start):
        """One record on all lanes (lists of 32-bit samples, same length)."""
        config = (self.registers.segments, self.registers.records, self.registers.threshold)
        decisions = [lane.feed_record(samples, frame_start, config)
                     for lane, samples in zip(self.lanes, lane_samples)]
        for messages in zip(*decisions):
            kind = messages[0][0]
            flags = 0
            for message in messages:
                flags |= message[1]
            if kind == 'marker':
                self.store.marker(messages[0][1])
            else:
                self.store.chirp_message(flags)

    # tile path
    def tile_frame_start(self):
        return self.store.deal_frame_start()

    def tile(self, bins, tile_bin):
        """Repaired bins of one tile, or None if the dealer discards it."""
        flags = self.store.deal_tile(tile_bin)
        if flags is None:
            return None, None
        return repair_tile(bins, flags), flags

    # register port
    def status(self):
        store = self.store
        return (int(store.overrun)
                | store.memories[0].state << 2
                | store.memories[1].state << 4
                | store.detect_count << 8
                | store.repair_count << 16)

    def read_register(self, address):
        registers = self.registers
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_GEOMETRY:
            return registers.segments | registers.records << 8
        if address == ADDR_THRESHOLD:
            return registers.threshold
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_FLAG_ADDR:
            return registers.flag_address | registers.flag_select << 8
        if address == ADDR_FLAG_WDATA_LO:
            return registers.write_low
        if address == ADDR_FLAG_WDATA_HI:
            return registers.write_high
        if address == ADDR_FLAG_RDATA_LO:
            return registers.read_low
        if address == ADDR_FLAG_RDATA_HI:
            return registers.read_high
        if address == ADDR_FLAG_COUNT:
            return self.store.flag_count
        return 0

    def write_register(self, address, value):
        registers = self.registers
        value &= 0xFFFFFFFF
        if address == ADDR_GEOMETRY:
            registers.segments, registers.records = clamp_geometry(value)
        elif address == ADDR_THRESHOLD:
            registers.threshold = value & 0xFFF
        elif address == ADDR_STATUS:
            if value & 1:
                self.store.overrun = False
        elif address == ADDR_FLAG_ADDR:
            registers.flag_address = value & 0x7F
            registers.flag_select = (value >> 8) & 1
        elif address == ADDR_FLAG_WDATA_LO:
            registers.write_low = value
        elif address == ADDR_FLAG_WDATA_HI:
            registers.write_high = value
        elif address == ADDR_FLAG_CMD:
            memory = self.store.memories[registers.flag_select]
            if value & 1:
                memory.words[registers.flag_address] = registers.write_low | registers.write_high << 32
            if value & 2:
                word = memory.words[registers.flag_address]
                if word is None:
                    raise ValueError('flag word read before it was written')
                registers.read_low = word & 0xFFFFFFFF
                registers.read_high = word >> 32
