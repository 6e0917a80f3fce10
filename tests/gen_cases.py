#!/usr/bin/env python3
# =============================================================================
# gen_cases.py  Test case generator for the top-level testbench
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import ifm_model as model

COMMAND = 'python3 tests/gen_cases.py'
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'cases')

# -----------------------------------------------------------------------------
# Events the testbench waits for
# -----------------------------------------------------------------------------

NONE = 0
RFFT_STARTED = 1
RFFT_ENDED = 2
TILE_FRAMES = 3
TILES_TAKEN = 4
TILES_OUT = 5
REGS_DONE = 6
RESETS_DONE = 7
REGS_STARTED = 9
REP_BEATS = 10
TILE_BEATS = 11

RFFT_FRAME = 0
RFFT_LOOSE = 1
SEGMENT_END = 2

REG_WRITE = 0
REG_CHECK = 1

RESET_CORE = 1
RESET_REG = 2
RESET_BOTH = 3

# bench limits, matched by the array sizes in tb/ifm_top_tb.sv
MAX_RFFT = 64
MAX_GAIN_FRAMES = 16
MAX_FIXES = 1 << 18
MAX_TILES = 1024
MAX_REGS = 4096
MAX_RESETS = 128
MAX_STALLS = 16
MAX_READY = 16
MAX_LEVELS = 16


# -----------------------------------------------------------------------------
# Stimulus common to the testbench
# -----------------------------------------------------------------------------

def make_table(generator):
    table = [generator.getrandbits(32) for _ in range(4096)]
    extremes = [0x7FFF7FFF, 0x80008000, 0x7FFF8000, 0x80007FFF, 0x00000000, 0x00010001]
    for index, value in enumerate(extremes):
        table[97 * index + 13] = value
    return table


def rfft_sample(table, seed, lane, chirp, record, bin_index, gain, levels=None):
    if levels:
        raw = levels[bin_index // 64]
    else:
        raw = table[(seed + 1021 * lane + 67 * chirp + 263 * record + 5 * bin_index) & 4095]
    i = model.signed16(raw >> 16) >> 4
    q = model.signed16(raw) >> 4
    return model.join_sample(i << gain, q << gain)


def tile_sample(table, seed, bin_index, chirp):
    # the tag makes every sample of every tile distinct
    tag = (seed & 0xFFF) << 16 | bin_index << 9 | chirp
    return table[(seed + 1031 * bin_index + 7 * chirp) & 4095] ^ tag


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    """Keeps the model in step with the bench schedule, in the bench's own order."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.table = make_table(self.random)
        self.block = model.Block()
        self.rfft_items = []
        self.gains = []
        self.tile_items = []
        self.expects = []
        self.masks = []
        self.fixes = []
        self.reg_items = []
        self.reset_items = []
        self.stall_items = []
        self.ready_items = []
        self.levels = []
        self.tile_beats = 0
        self.paused = None
        self.paused_at = None
        self.tiles_out = 0
        self.params = {
            'watchdog': 400000, 'rep_stall': 10, 'tile_gap': 3, 'rfft_gap': 2,
            'window_first': 0, 'window_last': 0, 'tile_cycles_limit': 1700,
            'core_reset': 8, 'reg_reset': 4,
        }

    # register port
    def reg_write(self, address, value, wait=(NONE, 0), delay=0):
        self.block.write_register(address, value)
        self.reg_items.append((wait, delay, REG_WRITE, address, value, 0, 0))
        return len(self.reg_items)

    def reg_read(self, address, wait=(NONE, 0), delay=0, mask=0xFFFFFFFF):
        expect = self.block.read_register(address) & mask
        self.reg_items.append((wait, delay, REG_CHECK, address, 0, expect, mask))
        return len(self.reg_items)

    def flag_write(self, memory, words, wait=(NONE, 0), delay=0):
        for index, (address, word) in enumerate(sorted(words.items())):
            first = wait if index == 0 else (NONE, 0)
            self.reg_write(model.ADDR_FLAG_ADDR, address | memory << 8, first, delay if index == 0 else 0)
            self.reg_write(model.ADDR_FLAG_WDATA_LO, word & 0xFFFFFFFF)
            self.reg_write(model.ADDR_FLAG_WDATA_HI, word >> 32)
            self.reg_write(model.ADDR_FLAG_CMD, 1)
        return len(self.reg_items)

    def flag_read(self, memory, addresses, wait=(NONE, 0), delay=0):
        for index, address in enumerate(addresses):
            first = wait if index == 0 else (NONE, 0)
            self.reg_write(model.ADDR_FLAG_ADDR, address | memory << 8, first, delay if index == 0 else 0)
            self.reg_write(model.ADDR_FLAG_CMD, 2)
            self.reg_read(model.ADDR_FLAG_RDATA_LO)
            self.reg_read(model.ADDR_FLAG_RDATA_HI)
        return len(self.reg_items)

    # range-FFT stream
    def rfft_frame(self, seed, gains=None, chirps=512, wait=(NONE, 0), delay=0, pause=None, levels=None,
                   cut=0):
        """A frame with per-chirp gains {chirp: (lane0, lane1, lane2, lane3)}.

        With pause, the model stops after that many chirps until rfft_resume(),
        so that events the bench places inside the frame see the right state.
        With levels, segment s of every record holds the fixed sample
        levels[s]. With cut, every record but the last of the frame is that
        many bins short, so the next record start cuts it.
        """
        segments = self.block.registers.segments
        records = self.block.registers.records
        gain_list = [0] * 512
        for chirp, lane_gains in (gains or {}).items():
            gain_list[chirp] = sum(gain << (2 * lane) for lane, gain in enumerate(lane_gains))
        if gain_list not in self.gains:
            self.gains.append(gain_list)
        level_number = 0
        if levels:
            if levels not in self.levels:
                self.levels.append(list(levels))
            level_number = self.levels.index(levels) + 1
        assert 0 <= cut < 64 * segments
        self.rfft_items.append((wait, delay, RFFT_FRAME, chirps | cut << 16,
                                segments | records << 8 | level_number << 16, seed, self.gains.index(gain_list)))
        self.paused = (seed, gain_list, segments, records, chirps, levels, cut)
        self.feed_chirps(0, chirps if pause is None else pause)
        self.paused_at = pause

    def rfft_resume(self):
        chirps = self.paused[4]
        self.feed_chirps(self.paused_at, chirps)

    def feed_chirps(self, first, last):
        seed, gain_list, segments, records, chirps, levels, cut = self.paused
        for chirp in range(first, last):
            for record in range(records):
                bins = 64 * segments if chirp == chirps - 1 and record == records - 1 else 64 * segments - cut
                lane_samples = []
                for lane in range(4):
                    gain = (gain_list[chirp] >> (2 * lane)) & 3
                    lane_samples.append([rfft_sample(self.table, seed, lane, chirp, record, k, gain, levels)
                                         for k in range(bins)])
                self.block.rfft_record(lane_samples, chirp == 0 and record == 0)

    def rfft_loose(self, count, wait=(NONE, 0), delay=0):
        assert not any(lane.active for lane in self.block.lanes)
        self.rfft_items.append((wait, delay, RFFT_LOOSE, count, 0, 0, 0))

    # tile stream
    def tile_frame(self, tiles, wait=(NONE, 0), delay=0, hold_check=(NONE, 0), frame_start=True,
                   back_to_back=False):
        """Tiles [(tile_bin, seed)]; the first carries tile_frame_start.

        Without frame_start the tiles continue the current tile frame, or are
        discarded when no frame has started since reset. Tiles sent back to
        back offer a beat in every cycle.
        """
        if frame_start:
            assert self.block.tile_frame_start() == 'taken', 'tile frame would be held'
        for index, (tile_bin, seed) in enumerate(tiles):
            first = index == 0
            self.tile_items.append((wait if first else (NONE, 0), delay if first else 0, 0,
                                    int(first and frame_start) | int(back_to_back) << 1, tile_bin, seed))
            self.tile_beats += 256
            bins = [[tile_sample(self.table, seed, b, c) for c in range(512)] for b in range(4)]
            repaired, flags = self.block.tile(bins, tile_bin)
            if repaired is None:
                continue
            self.expects.append((0, tile_bin, seed, len(self.fixes), hold_check if first else (NONE, 0)))
            self.masks.append(flags)
            for b in range(4):
                for c in range(512):
                    if (flags >> c) & 1:
                        self.fixes.append(repaired[b][c])
                    else:
                        assert repaired[b][c] == bins[b][c]
            self.tiles_out += 1

    def tile_frame_offer(self):
        """A frame start that the dealer sees now but holds for detection."""
        assert self.block.tile_frame_start() == 'hold'

    def random_tiles(self, count, segments=1):
        return [(self.random.randrange(16 * segments), self.random.getrandbits(12)) for _ in range(count)]

    # rep_ready held low
    def stall(self, start, start_delay, end, end_delay):
        self.stall_items.append((start, start_delay, end, end_delay))

    # tile_ready at one level in every cycle of a window
    def ready(self, start, start_delay, end, end_delay, level):
        self.ready_items.append((start, start_delay, end, end_delay, level))

    # resets
    def reset(self, which, wait=(NONE, 0), delay=0, core_cycles=4, reg_cycles=4):
        """Event counters of the bench restart from 0 after a core reset."""
        self.reset_items.append((wait, delay, which, core_cycles | reg_cycles << 16))
        if which & RESET_CORE:
            for memory in self.block.store.memories:
                if memory.state == model.DETECTING:
                    memory.words = [None] * model.WORDS
            self.block.reset_core()
            self.tile_beats = 0
            self.rfft_items.append(((NONE, 0), 0, SEGMENT_END, 0, 0, 0, 0))
            self.tile_items.append(((NONE, 0), 0, SEGMENT_END, 0, 0, 0))
            self.expects.append((2, 0, 0, len(self.fixes), (NONE, 0)))
            self.masks.append(0)

    def reg_write_late(self, address, value, wait=(NONE, 0), delay=0):
        """A write the bench starts now but the block carries out after a core reset."""
        self.reg_items.append((wait, delay, REG_WRITE, address, value, 0, 0))
        return len(self.reg_items), lambda: self.block.write_register(address, value)

    # output files
    def write(self):
        directory = os.path.join(CASES_DIRECTORY, self.name)
        os.makedirs(directory, exist_ok=True)
        assert len(self.fixes) < MAX_FIXES and len(self.expects) < MAX_TILES
        assert len(self.tile_items) < MAX_TILES and len(self.reg_items) < MAX_REGS
        assert len(self.rfft_items) < MAX_RFFT and len(self.gains) <= MAX_GAIN_FRAMES
        assert len(self.reset_items) < MAX_RESETS and len(self.stall_items) < MAX_STALLS
        assert len(self.ready_items) < MAX_READY and len(self.levels) <= MAX_LEVELS

        def event(wait):
            return wait[0] << 24 | wait[1]

        words = {
            'rfft': [w for item in self.rfft_items
                     for w in (event(item[0]), item[1], item[2] << 28 | item[3]) + item[4:]],
            'gain': [g for frame in self.gains for g in frame],
            'tiles': [w for item in self.tile_items
                      for w in (event(item[0]), item[1], item[2] << 28 | item[3] << 16 | item[4], item[5])],
            'expect': [w for item in self.expects
                       for w in (item[0] << 28 | item[1], item[2], item[3], event(item[4]))],
            'fix': self.fixes,
            'regs': [w for item in self.reg_items
                     for w in (event(item[0]), item[1], item[2] << 28 | item[3]) + item[4:]],
            'resets': [w for item in self.reset_items for w in (event(item[0]),) + item[1:]],
            'stalls': [w for item in self.stall_items
                       for w in (event(item[0]), item[1], event(item[2]), item[3])],
            'ready': [w for item in self.ready_items
                      for w in (event(item[0]), item[1], event(item[2]), item[3], item[4])],
            'levels': [w for levels in self.levels for w in levels],
        }
        params = self.params
        param_words = [
            params['watchdog'], len(self.rfft_items), len(self.tile_items), len(self.expects),
            len(self.reg_items), len(self.reset_items), len(self.stall_items), params['rep_stall'],
            params['tile_gap'], params['rfft_gap'], len(self.fixes), params['window_first'],
            params['window_last'], params['tile_cycles_limit'], params['core_reset'], params['reg_reset'],
            len(self.ready_items),
        ]
        write_hex(os.path.join(directory, 'param.hex'), param_words, 8)
        write_hex(os.path.join(directory, 'table.hex'), self.table, 8)
        write_hex(os.path.join(directory, 'mask.hex'), self.masks or [0], 128)
        for name, values in words.items():
            write_hex(os.path.join(directory, name + '.hex'), values or [0], 2 if name == 'gain' else 8)


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        handle.write('// Generated by %s, do not edit\n' % COMMAND)
        for value in values:
            handle.write('%0*x\n' % (digits, value))


# -----------------------------------------------------------------------------
# Scenario building blocks
# -----------------------------------------------------------------------------

def setup_geometry(case, geometry=0x0101, threshold=0x080):
    case.reg_write(model.ADDR_GEOMETRY, geometry)
    return case.reg_write(model.ADDR_THRESHOLD, threshold)


def interference(chirps, lanes, gain=1):
    return {chirp: tuple(gain if lane in lanes else 0 for lane in range(4)) for chirp in chirps}


def flagged_words(case, memory_index):
    words = case.block.store.memories[memory_index].words
    flagged = [address for address, word in enumerate(words) if word]
    clean = [address for address, word in enumerate(words) if word == 0]
    return flagged, clean


def pick_words(case, memory_index, count):
    flagged, clean = flagged_words(case, memory_index)
    chosen = flagged[:count - 4] + clean[:2] + clean[-2:]
    return sorted(set(chosen + [0, 127]))


def level_sample(generator, level):
    """A sample whose log magnitude is level after the bench's scaling at gain 1."""
    exponent, fraction = level >> 7, level & 0x7F
    low = (128 + fraction) << (exponent - 7)
    high = (129 + fraction) << (exponent - 7)
    while True:
        i = generator.randrange(1, 2048)
        rest = (low + 3) // 4 - i * i
        if rest < 0:
            continue
        q = max(1, int(rest ** 0.5))
        while q * q < rest:
            q += 1
        if q < 2048 and 4 * (i * i + q * q) < high:
            sample = model.join_sample(i << 4, q << 4)
            assert model.log_magnitude(model.join_sample(2 * i, 2 * q)) == level
            return sample


def run_flags(runs):
    flags = 0
    for first, length in runs:
        for chirp in range(first, min(first + length, 512)):
            flags |= 1 << chirp
    return flags


# -----------------------------------------------------------------------------
# Flag counts
# -----------------------------------------------------------------------------

# unmapped neighbours of FLAG_COUNT
COUNT_NEIGHBOURS = (0x0B, 0x0E, 0x1A, 0x2A, 0x4A, 0x8A)


def count_read(case, wait=(NONE, 0), delay=0):
    return case.reg_read(model.ADDR_FLAG_COUNT, wait, delay)


def count_decode(case, wait=(NONE, 0), delay=0):
    """FLAG_COUNT, its neighbours and a write to it, while every field is nonzero."""
    value = case.block.read_register(model.ADDR_FLAG_COUNT)
    assert value & 0x3FF and value >> 10 & 0x3FFF and value >> 24, 'FLAG_COUNT has a zero field'
    count_read(case, wait, delay)
    for address in COUNT_NEIGHBOURS:
        case.reg_read(address)
    case.reg_write(model.ADDR_FLAG_COUNT, value ^ 0xFFFFFFFF)
    return count_read(case)


def counted_frame_write(case, memory_index, words, wait, delay):
    """Filled words of the frame in detection, written through the register port."""
    store = case.block.store
    assert store.detecting is store.memories[memory_index] and store.chirp > 4 * max(words) + 3
    return case.flag_write(memory_index, words, wait, delay)


# -----------------------------------------------------------------------------
# detect
# -----------------------------------------------------------------------------

def case_detect():
    case = Case('detect', 101)
    done = setup_geometry(case)
    case.reg_read(model.ADDR_STATUS)

    # frame 0 raises no flag whatever its data
    case.rfft_frame(0x111, interference(range(40, 60), {0, 1, 2, 3}, 2), wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(4), hold_check=(RFFT_ENDED, 1))
    count_read(case, wait=(RFFT_ENDED, 1), delay=400)

    # frame 1 with interference in single lanes and in all lanes
    gains = {}
    gains.update(interference([0, 1, 2, 100, 101, 255, 256], {0}))
    gains.update(interference(range(300, 331), {2}, 2))
    gains.update(interference(range(400, 440), {3}))
    gains.update(interference([480, 482, 484, 511], {0, 1, 2, 3}, 3))
    case.rfft_frame(0x222, gains, wait=(TILE_FRAMES, 1), delay=200, pause=1)
    case.tile_frame_offer()
    case.reg_read(model.ADDR_STATUS, wait=(RFFT_STARTED, 2), delay=1000)
    case.rfft_resume()
    case.tile_frame(case.random_tiles(12), wait=(TILES_TAKEN, 4), hold_check=(RFFT_ENDED, 2))
    case.flag_read(1, pick_words(case, 1, 24), wait=(RFFT_ENDED, 2), delay=400)
    count_decode(case)

    # frame 2 clears the flags, frame 3 takes a low threshold so that noise alone raises flags
    case.rfft_frame(0x333, wait=(TILE_FRAMES, 2), delay=200)
    case.reg_write(model.ADDR_THRESHOLD, 0x040, wait=(RFFT_STARTED, 3), delay=100)
    case.reg_read(model.ADDR_THRESHOLD)
    case.tile_frame(case.random_tiles(6), hold_check=(RFFT_ENDED, 3))
    case.flag_read(0, pick_words(case, 0, 8), wait=(RFFT_ENDED, 3), delay=400)
    count_read(case)
    case.rfft_frame(0x444, interference(range(200, 210), {1}), wait=(TILE_FRAMES, 3), delay=200)
    case.tile_frame(case.random_tiles(10), hold_check=(RFFT_ENDED, 4))
    case.flag_read(1, pick_words(case, 1, 24), wait=(RFFT_ENDED, 4), delay=400)
    count_read(case)
    case.reg_read(model.ADDR_STATUS, wait=(TILES_OUT, case.tiles_out), delay=100)

    # Frame 4 has every record but its last cut short, so each chirp is
    # decided at the next record start.
    done = setup_geometry(case, 0x0102)
    case.rfft_frame(0x555, interference(range(50, 60), {2}), wait=(REGS_DONE, done), delay=20, cut=28)
    case.tile_frame(case.random_tiles(4, 2), wait=(REGS_DONE, done), hold_check=(RFFT_ENDED, 5))

    # Frame 5 holds one level in each segment, the same in every record, so
    # that each reference sum is exactly 1,024 times its segment's floor.
    # Every floor is at least 0x800, which sets bit 21 of the sum, and no two
    # are equal.
    levels = [0x820 + 70 * k for k in range(16)]
    case.random.shuffle(levels)
    level_samples = [level_sample(case.random, level) for level in levels]
    raised_samples = [level_sample(case.random, level + 1) for level in levels]
    every_lane = interference(range(512), {0, 1, 2, 3})
    case.reg_write(model.ADDR_GEOMETRY, 0x0210, wait=(TILE_FRAMES, 5), delay=100)
    done = case.reg_write(model.ADDR_THRESHOLD, 0x000)
    case.rfft_frame(0x666, every_lane, levels=level_samples, wait=(REGS_DONE, done), delay=20)
    floors = case.block.lanes[0].record_floors([rfft_sample(case.table, 0, 0, 0, 0, k, 1, level_samples)
                                                for k in range(1024)])
    assert len(set(floors)) == 16 and min(floors) >= 0x800
    for lane in case.block.lanes:
        assert lane.reference.sums == [1024 * floor for floor in floors] and lane.reference.records == 2
    case.tile_frame(case.random_tiles(1, 16), hold_check=(RFFT_ENDED, 6))

    # With a threshold of 0, frame 6 at the levels of frame 5 raises no flag,
    # and frame 7 one step above them raises every flag of the lane that is
    # loud in each chirp. A reference taken from another segment or off by
    # one changes a flag of one of the two.
    memory = next(index for index, memory in enumerate(case.block.store.memories) if memory.state == model.EMPTY)
    done = case.reg_write(model.ADDR_GEOMETRY, 0x0110, wait=(TILE_FRAMES, 6), delay=100)
    case.rfft_frame(0x777, every_lane, chirps=4, levels=level_samples, wait=(REGS_DONE, done), delay=20)
    assert case.block.store.memories[memory].words[0] == 0
    done = case.flag_read(memory, [0], wait=(RFFT_ENDED, 7), delay=400)
    one_lane = {chirp: tuple(int(lane == chirp // 4) for lane in range(4)) for chirp in range(16)}
    case.rfft_frame(0x888, one_lane, chirps=16, levels=raised_samples, wait=(REGS_DONE, done), delay=20)
    assert case.block.store.memories[memory].words[:4] == [(1 << 64) - 1] * 4
    done = case.flag_read(memory, range(4), wait=(RFFT_ENDED, 8), delay=400)

    # rep_ready is held low while nine tiles come back to back. Every lane
    # takes two tiles into its two slots, the dealer's entry registers take
    # two beats of the ninth, and tile_ready must fall then and not before.
    held = case.tile_beats + 8 * 256 + 2
    case.stall((REGS_DONE, done), 0, (TILE_BEATS, held), 200)
    case.ready((REGS_DONE, done), 0, (TILE_BEATS, held), 0, 1)
    case.ready((TILE_BEATS, held), 0, (NONE, 0), 200, 0)
    case.tile_frame(case.random_tiles(9, 16), wait=(REGS_DONE, done), delay=50, frame_start=False,
                    back_to_back=True)
    case.params['watchdog'] = 1600000
    return case


# -----------------------------------------------------------------------------
# repair
# -----------------------------------------------------------------------------

def repair_patterns(generator):
    patterns = [0] * 16
    patterns[1] = run_flags([(0, 1), (3, 1), (7, 1), (8, 1), (127, 1), (255, 2), (511, 1)])
    patterns[2] = run_flags([(0, 31), (100, 31), (481, 31)])
    patterns[3] = run_flags([(0, 32), (100, 32), (200, 33), (480, 32)])
    patterns[4] = (1 << 512) - 1
    patterns[5] = run_flags([(c, 1) for c in range(1, 512, 2)])
    chirp = 1
    runs = []
    for length in range(1, 32):
        runs.append((chirp, length))
        chirp += length + 1 + length % 3
    patterns[6] = run_flags(runs)
    patterns[7] = ((1 << 512) - 1) & ~1
    patterns[8] = sum(1 << c for c in range(512) if generator.random() < 0.3)
    chirp = 0
    runs = []
    while chirp < 512:
        length = generator.randint(25, 40)
        runs.append((chirp + generator.randint(1, 6), length))
        chirp += length + 8
    patterns[9] = run_flags(runs)
    patterns[10] = run_flags([(1, 2), (4, 3), (62, 4), (66, 2), (509, 2)])
    patterns[11] = sum(1 << c for c in range(512) if generator.random() < 0.05)
    patterns[12] = run_flags([(0, 511)])
    patterns[13] = run_flags([(1, 511)])
    patterns[14] = run_flags([(15, 17), (47, 18), (95, 30), (159, 31), (223, 32)])
    patterns[15] = sum(1 << c for c in range(512) if generator.random() < 0.6)
    return patterns


def case_repair():
    case = Case('repair', 202)
    done = setup_geometry(case)
    case.rfft_frame(0x515, wait=(REGS_DONE, done), delay=20)

    # segment s of flag memory 0 holds pattern s
    patterns = repair_patterns(case.random)
    words = {}
    for address in range(128):
        word = 0
        for j in range(4):
            for segment, pattern in enumerate(patterns):
                if (pattern >> (4 * address + j)) & 1:
                    word |= 1 << (16 * j + segment)
        words[address] = word
    written = case.flag_write(0, words, wait=(RFFT_ENDED, 1), delay=400)
    case.flag_read(0, [0, 1, 63, 127])

    # frame 1 runs while the words are written
    case.rfft_frame(0x626, interference([0, 1, 2, 3, 200, 201, 350, 511], {1}, 2), wait=(RFFT_ENDED, 1),
                    delay=100)

    # four tiles per segment use the whole limit, then two pass unrepaired
    tiles = [((segment << 4) | k, case.random.getrandbits(12)) for segment in range(16) for k in range(4)]
    case.random.shuffle(tiles)
    tiles += case.random_tiles(2, 16)
    case.tile_frame(tiles[:6], wait=(REGS_DONE, written + 16), delay=50)

    # Stop the output a few beats before the end of a tile of lane 1 and deal
    # the next four tiles, so that the lane holds the tail of one tile while
    # its next tile starts behind a gap. The beats held depend on the output
    # queues, so the stop point moves by one beat from tile to tile.
    for step, held in enumerate(range(6, 58, 8)):
        stop = 256 * held - 6 - step
        case.stall((REP_BEATS, stop), 0, (TILES_TAKEN, held + 4), 100)
        case.tile_frame(tiles[held:held + 8], wait=(REP_BEATS, stop), delay=20, frame_start=False)
    case.tile_frame(tiles[62:], frame_start=False)
    case.tile_frame(case.random_tiles(8), hold_check=(RFFT_ENDED, 2))
    case.params['watchdog'] = 200000
    return case


# -----------------------------------------------------------------------------
# frames
# -----------------------------------------------------------------------------

def case_frames():
    case = Case('frames', 303)
    done = setup_geometry(case)

    # beats ahead of the first frame start are discarded
    case.rfft_frame(0x101, wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(1), frame_start=False)
    case.tile_frame(case.random_tiles(6), hold_check=(RFFT_ENDED, 1))
    case.rfft_frame(0x202, interference(range(10, 20), {0}) | interference([300], {3}),
                    wait=(TILE_FRAMES, 1), delay=200)

    # tile frame 1 stalls across frame 2, so frame 3 overruns
    tiles = case.random_tiles(64)
    case.tile_frame(tiles[:1], wait=(TILES_TAKEN, 7), hold_check=(RFFT_ENDED, 2))
    case.stall((RFFT_STARTED, 3), 0, (RFFT_STARTED, 4), 4000)
    case.rfft_frame(0x303, interference(range(50, 53), {1}) | interference(range(400, 431), {2}),
                    wait=(TILE_FRAMES, 2), delay=200)
    case.rfft_frame(0x404, interference(range(0, 512, 5), {0, 1, 2, 3}, 2))
    case.reg_read(model.ADDR_STATUS, wait=(RFFT_STARTED, 4), delay=600)
    case.reg_write(model.ADDR_STATUS, 0xFFFFFFFE)
    case.reg_read(model.ADDR_STATUS)
    case.reg_write(model.ADDR_STATUS, 0x00000001)
    case.reg_read(model.ADDR_STATUS)
    case.flag_read(1, pick_words(case, 1, 8))
    count_read(case, wait=(RFFT_ENDED, 4), delay=400)
    case.tile_frame(tiles[1:], frame_start=False)

    # frame 2 is repaired, frame 3 passes unrepaired, frame 4 uses its own flags
    case.tile_frame(case.random_tiles(8))
    case.rfft_frame(0x505, interference(range(60, 70), {3}), wait=(TILE_FRAMES, 3), delay=200, pause=200)
    case.tile_frame(case.random_tiles(8), wait=(RFFT_STARTED, 5), delay=300)

    # register-port flags in frame 4
    memory = case.block.store.memories.index(case.block.store.detecting)
    words = {10: 0x0000800100000001, 11: 0x0001000000000000}
    counted_frame_write(case, memory, words, wait=(RFFT_STARTED, 5), delay=1000)
    case.rfft_resume()
    case.tile_frame(case.random_tiles(8), hold_check=(RFFT_ENDED, 5))
    case.flag_read(1, pick_words(case, 1, 8), wait=(RFFT_ENDED, 5), delay=400)
    count_read(case)

    # frame 5 is cut short while tile frame 5 waits for it
    case.rfft_frame(0x606, interference(range(10, 30), {0, 1, 2, 3}), chirps=100,
                    wait=(TILE_FRAMES, 5), delay=200)
    case.rfft_frame(0x707, interference(range(100, 110), {2}), pause=1)
    case.tile_frame(case.random_tiles(6), wait=(RFFT_STARTED, 6), delay=500,
                    hold_check=(RFFT_STARTED, 7))

    # geometry changes while frame 6 is repaired
    case.reg_write(model.ADDR_GEOMETRY, 0x0102, wait=(RFFT_STARTED, 7), delay=300)
    count_read(case)
    case.rfft_resume()
    tiles = case.random_tiles(66)
    case.tile_frame(tiles[:1], hold_check=(RFFT_ENDED, 7))
    count_read(case, wait=(RFFT_ENDED, 7), delay=400)
    case.rfft_frame(0x808, interference(range(20, 40), {1}), wait=(TILE_FRAMES, 7), delay=200, pause=1)
    case.tile_frame(tiles[1:], frame_start=False)
    case.rfft_resume()
    case.tile_frame(case.random_tiles(12, 2), hold_check=(RFFT_ENDED, 8))
    case.flag_read(1, pick_words(case, 1, 8), wait=(RFFT_ENDED, 8), delay=400)
    count_read(case)
    case.reg_read(model.ADDR_GEOMETRY)
    case.reg_read(model.ADDR_STATUS, wait=(TILES_OUT, case.tiles_out), delay=100)
    case.params['watchdog'] = 420000
    return case


# -----------------------------------------------------------------------------
# regs
# -----------------------------------------------------------------------------

def case_regs():
    case = Case('regs', 404)
    case.params['rep_stall'] = 0

    # reset values
    for address in (model.ADDR_ID, model.ADDR_GEOMETRY, model.ADDR_THRESHOLD, model.ADDR_STATUS,
                    model.ADDR_FLAG_CMD, model.ADDR_FLAG_COUNT):
        case.reg_read(address)

    # clamping and reserved bits
    for value in (0x00000000, 0xFFFFFFFF, 0x00002A07, 0x00000011, 0x00004105, 0x00007F1F,
                  0xFFFF8010, 0x00000100, 0x00000001):
        case.reg_write(model.ADDR_GEOMETRY, value)
        case.reg_read(model.ADDR_GEOMETRY)
    for value in (0xFFFFFFFF, 0x00000123, 0x00001000):
        case.reg_write(model.ADDR_THRESHOLD, value)
        case.reg_read(model.ADDR_THRESHOLD)
    for address, value in ((model.ADDR_FLAG_ADDR, 0xFFFFFFFF), (model.ADDR_FLAG_ADDR, 0x00000055),
                           (model.ADDR_FLAG_WDATA_LO, 0xA5A5C3C3), (model.ADDR_FLAG_WDATA_HI, 0x5A5A3C3C),
                           (model.ADDR_STATUS, 0xFFFFFFFF), (model.ADDR_ID, 0x12345678),
                           (model.ADDR_FLAG_COUNT, 0xFFFFFFFF)):
        case.reg_write(address, value)
        case.reg_read(address)

    # unmapped addresses
    for address in (0x0B, 0x0F, 0x10, 0x55, 0x80, 0xFF):
        case.reg_write(address, 0xFFFFFFFF)
        case.reg_read(address)

    # flag memories, then read data is read-only
    addresses = [0, 1, 2, 63, 64, 100, 126, 127]
    words = [{a: case.random.getrandbits(64) for a in addresses} for _ in range(2)]
    case.flag_write(0, words[0])
    case.flag_write(1, words[1])
    case.flag_read(0, addresses)
    case.flag_read(1, list(reversed(addresses)))
    case.reg_write(model.ADDR_FLAG_RDATA_LO, 0)
    case.reg_write(model.ADDR_FLAG_RDATA_HI, 0)
    case.reg_write(model.ADDR_FLAG_CMD, 0)
    case.reg_read(model.ADDR_FLAG_RDATA_LO)
    case.reg_read(model.ADDR_FLAG_RDATA_HI)

    # A command with both bits writes the word and then reads it back. Its
    # words come from a generator of their own, so the rest of the case is
    # unchanged.
    words = random.Random(405)
    for memory, address in ((0, 5), (1, 99)):
        word = words.getrandbits(64)
        case.reg_write(model.ADDR_FLAG_ADDR, address | memory << 8)
        case.reg_write(model.ADDR_FLAG_WDATA_LO, word & 0xFFFFFFFF)
        case.reg_write(model.ADDR_FLAG_WDATA_HI, word >> 32)
        case.reg_write(model.ADDR_FLAG_CMD, 3)
        case.reg_read(model.ADDR_FLAG_RDATA_LO)
        case.reg_read(model.ADDR_FLAG_RDATA_HI)

    # status follows frame markers and tile frames
    done = setup_geometry(case)
    case.rfft_loose(300, wait=(REGS_DONE, done))
    case.rfft_frame(0x121, chirps=3)
    marker = case.reg_read(model.ADDR_STATUS, wait=(RFFT_ENDED, 1), delay=300)
    case.rfft_frame(0x131, chirps=40, wait=(REGS_DONE, marker))
    status = case.reg_read(model.ADDR_STATUS, wait=(RFFT_ENDED, 2), delay=300)
    case.tile_frame(case.random_tiles(4), wait=(REGS_DONE, status), delay=100)
    case.reg_read(model.ADDR_STATUS, wait=(TILES_OUT, 4), delay=100)
    case.flag_read(0, [0, 1, 2, 9, 63])
    count_read(case)
    case.params['watchdog'] = 150000
    return case


# -----------------------------------------------------------------------------
# reset_core
# -----------------------------------------------------------------------------

def case_reset_core():
    case = Case('reset_core', 505)
    case.params['rep_stall'] = 5
    done = setup_geometry(case)

    # tiles pass unrepaired while frame 1 runs
    case.rfft_frame(0x141, chirps=8, wait=(REGS_DONE, done), delay=20)
    case.rfft_frame(0x151, interference(range(0, 512, 7), {0}), pause=1)
    case.tile_frame(case.random_tiles(40), wait=(RFFT_STARTED, 2), delay=100)

    # reset of 4 cycles with a read in flight
    in_flight = case.reg_read(model.ADDR_ID, wait=(TILES_OUT, 6))
    case.reset(RESET_CORE, wait=(REGS_STARTED, in_flight), delay=3)
    case.reg_read(model.ADDR_STATUS)
    case.reg_read(model.ADDR_GEOMETRY)
    done = setup_geometry(case)

    # first-cycle access on each port, then traffic again
    case.rfft_loose(200)
    case.tile_frame(case.random_tiles(3), frame_start=False)
    case.rfft_frame(0x161, chirps=6, wait=(REGS_DONE, done), delay=20)
    case.rfft_frame(0x171, chirps=30)
    case.tile_frame(case.random_tiles(10), hold_check=(RFFT_STARTED, 2))
    case.reg_read(model.ADDR_STATUS, wait=(TILES_OUT, 10), delay=100)

    # long reset with a write in flight, carried out after the reset
    in_flight, carry_out = case.reg_write_late(model.ADDR_THRESHOLD, 0x0AB, wait=(RFFT_ENDED, 2), delay=100)
    case.reset(RESET_CORE, wait=(REGS_STARTED, in_flight), delay=0, core_cycles=300)
    carry_out()
    case.reg_read(model.ADDR_THRESHOLD)
    case.reg_read(model.ADDR_GEOMETRY)
    case.reg_read(model.ADDR_STATUS)
    case.rfft_loose(100)
    case.tile_frame(case.random_tiles(2), frame_start=False)

    # all chirps flagged, then mid-frame reset
    done = setup_geometry(case)
    case.rfft_frame(0x1E3, wait=(REGS_DONE, done), delay=20)
    case.rfft_frame(0x1F3, interference(range(512), {3}))
    case.tile_frame(case.random_tiles(1), hold_check=(RFFT_ENDED, 1))
    case.tile_frame(case.random_tiles(1), hold_check=(RFFT_ENDED, 2))
    count_read(case, wait=(RFFT_ENDED, 2), delay=100)
    case.rfft_frame(0x203, wait=(TILE_FRAMES, 2), delay=100, pause=1)
    assert case.block.store.detecting is not None
    case.reset(RESET_CORE, wait=(RFFT_STARTED, 3), delay=4000)
    count_read(case, wait=(RESETS_DONE, 3))
    case.params['watchdog'] = 160000
    return case


# -----------------------------------------------------------------------------
# reset_reg
# -----------------------------------------------------------------------------

def case_reset_reg():
    case = Case('reset_reg', 606)
    done = setup_geometry(case)
    case.rfft_frame(0x181, chirps=4, wait=(REGS_DONE, done), delay=20)
    case.rfft_frame(0x191, interference(range(0, 200, 3), {2}))
    case.tile_frame(case.random_tiles(48), wait=(RFFT_STARTED, 2), delay=100)

    # reset in every reg_clk cycle of a write and of a read
    for point in range(14):
        item = case.reg_write(model.ADDR_THRESHOLD, 0x100 + point,
                              wait=(TILES_OUT, 2) if point == 0 else (NONE, 0))
        case.reset(RESET_REG, wait=(REGS_STARTED, item), delay=point)
        item = case.reg_read(model.ADDR_THRESHOLD)
        case.reset(RESET_REG, wait=(REGS_STARTED, item), delay=point)
        case.reg_read(model.ADDR_ID)
    for point in range(14):
        case.reg_write(model.ADDR_FLAG_ADDR, 0x105)
        case.reg_write(model.ADDR_FLAG_WDATA_LO, 0x1000 + point)
        case.reg_write(model.ADDR_FLAG_WDATA_HI, 0x2000 + point)
        item = case.reg_write(model.ADDR_FLAG_CMD, 1)
        case.reset(RESET_REG, wait=(REGS_STARTED, item), delay=point)
        case.reg_write(model.ADDR_FLAG_CMD, 2)
        case.reg_read(model.ADDR_FLAG_RDATA_LO)

    # core registers keep their values
    case.reg_read(model.ADDR_GEOMETRY)
    case.reg_read(model.ADDR_STATUS, mask=0xFF00)

    # counts kept over reg_rst_n
    item = count_read(case, wait=(RFFT_ENDED, 2), delay=400)
    case.reset(RESET_REG, wait=(REGS_STARTED, item), delay=3)
    count_read(case)
    case.params['watchdog'] = 100000
    return case


# -----------------------------------------------------------------------------
# reset_both
# -----------------------------------------------------------------------------

def case_reset_both():
    case = Case('reset_both', 707)
    case.params['core_reset'] = 4
    case.params['reg_reset'] = 4
    done = setup_geometry(case)

    # frame 0 sets a reference, frame 1 is cut by the reset
    case.rfft_frame(0x1A1, wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(40), hold_check=(RFFT_ENDED, 1))
    case.rfft_frame(0x1B1, interference(range(0, 512, 3), {1}, 2), pause=1)
    count_read(case, wait=(RFFT_ENDED, 1), delay=400)
    in_flight = case.reg_read(model.ADDR_ID, wait=(TILES_OUT, 8))
    case.reset(RESET_BOTH, wait=(REGS_STARTED, in_flight), delay=2)

    # the reference is gone, so interference raises no flag
    case.reg_read(model.ADDR_STATUS)
    count_read(case)
    done = setup_geometry(case)
    case.rfft_loose(100)
    case.tile_frame(case.random_tiles(2), frame_start=False)
    case.rfft_frame(0x1C1, interference(range(0, 512, 3), {1}, 2), wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(10), hold_check=(RFFT_ENDED, 1))
    case.flag_read(0, [0, 1, 50, 127], wait=(RFFT_ENDED, 1), delay=400)

    # both released together
    case.reset(RESET_BOTH, wait=(TILES_OUT, 10), delay=10, core_cycles=34, reg_cycles=4)
    case.reg_read(model.ADDR_THRESHOLD, wait=(RESETS_DONE, 1))
    case.reg_read(model.ADDR_GEOMETRY)
    case.reg_read(model.ADDR_STATUS)
    case.params['watchdog'] = 150000
    return case


# -----------------------------------------------------------------------------
# workload
# -----------------------------------------------------------------------------

def case_workload():
    case = Case('workload', 808)
    case.params['tile_gap'] = 0
    case.params['rfft_gap'] = 0
    case.params['rep_stall'] = 10
    done = setup_geometry(case)
    case.rfft_frame(0x1D1, interference(range(100, 140), {0, 1, 2, 3}), wait=(REGS_DONE, done), delay=20)
    first = case.random_tiles(128)
    case.tile_frame(first[:1], hold_check=(RFFT_ENDED, 1))
    count_read(case, wait=(RFFT_ENDED, 1), delay=400)
    case.rfft_frame(0x1E1, interference(list(range(5, 9)) + list(range(300, 340, 3)), {0, 2}))
    case.tile_frame(first[1:], frame_start=False)
    second = case.random_tiles(128)
    case.tile_frame(second[:1], hold_check=(RFFT_ENDED, 2))
    count_read(case, wait=(RFFT_ENDED, 2), delay=400)
    case.rfft_frame(0x1F1, interference(range(0, 512, 17), {3}, 2), wait=(TILES_TAKEN, 64))
    case.tile_frame(second[1:], frame_start=False)
    case.tile_frame(case.random_tiles(64), hold_check=(RFFT_ENDED, 3))
    count_read(case, wait=(RFFT_ENDED, 3), delay=400)
    case.params['window_first'] = 16
    case.params['window_last'] = 300
    case.params['watchdog'] = 300000
    return case


# -----------------------------------------------------------------------------
# lanes
# -----------------------------------------------------------------------------

def case_lanes():
    case = Case('lanes', 909)
    case.params['rfft_gap'] = 0
    done = setup_geometry(case)

    # frame numbers past 32
    short_frames = 40
    for index in range(short_frames):
        case.rfft_frame(0x300 + index, chirps=1, wait=(REGS_DONE, done) if index == 0 else (NONE, 0))
    for index in range(short_frames - 1):
        case.tile_frame(case.random_tiles(1), wait=(RFFT_STARTED, short_frames) if index == 0 else (NONE, 0))
    case.reg_read(model.ADDR_STATUS, wait=(TILES_OUT, short_frames - 1), delay=100)

    # frame 40 sets the references, loud in lanes 0, 1 and 3
    done = setup_geometry(case, 0x010D, 0x010)
    case.tile_frame_offer()
    loud = interference(range(512), {0, 1, 3}, 3)
    case.rfft_frame(0x5A5, loud, wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(1), hold_check=(RFFT_STARTED, short_frames + 1))

    # frame 40 repaired with flags written over its own
    runs = {12: [(3, 2), (40, 9), (130, 31), (300, 32)], 2: [(0, 5), (77, 1), (500, 12)]}
    words = {}
    for segment, segment_runs in runs.items():
        flags = run_flags(segment_runs)
        for address in range(128):
            for j in range(4):
                if (flags >> (4 * address + j)) & 1:
                    words[address] = words.get(address, 0) | 1 << (16 * j + segment)
    written = case.flag_write(0, words, wait=(RFFT_ENDED, short_frames + 1), delay=400)
    status = case.reg_read(model.ADDR_STATUS)
    count_read(case)

    # frame 41, quiet in lanes 0, 1 and 3
    # The low threshold lets noise alone flag about a fifth of the segments in
    # lane 2, so its flags depend on the median window of every record.
    case.rfft_frame(0x6B6, wait=(REGS_DONE, status))
    tiles = [(0xC0 | case.random.randrange(16), case.random.getrandbits(12)) for _ in range(6)]
    tiles += [(0x20 | case.random.randrange(16), case.random.getrandbits(12)) for _ in range(2)]
    case.tile_frame(tiles, wait=(REGS_DONE, written), delay=50)
    case.reg_write(model.ADDR_GEOMETRY, 0x0101, wait=(RFFT_STARTED, short_frames + 2), delay=2000)
    case.flag_read(1, range(16), wait=(RFFT_ENDED, short_frames + 2), delay=400)
    count_decode(case)
    case.reg_read(model.ADDR_STATUS, wait=(TILES_OUT, case.tiles_out), delay=100)
    case.params['watchdog'] = 1300000
    return case


# -----------------------------------------------------------------------------
# worst_single, worst_double, worst_run31, worst_run32
# -----------------------------------------------------------------------------

def case_worst(name, seed, length):
    case = Case(name, seed)
    case.params['rep_stall'] = 0
    case.params['tile_gap'] = 0
    case.params['rfft_gap'] = 0
    done = setup_geometry(case)
    case.rfft_frame(0x2C2, wait=(REGS_DONE, done), delay=20)

    # runs of one length between single clean chirps, in every segment
    words = {}
    for address in range(128):
        words[address] = 0
        for j in range(4):
            if (4 * address + j) % (length + 1) != 0:
                words[address] |= 0xFFFF << (16 * j)
    written = case.flag_write(0, words, wait=(RFFT_ENDED, 1), delay=400)

    case.tile_frame(case.random_tiles(20, 16), wait=(REGS_DONE, written), delay=50)
    case.params['window_first'] = 8
    case.params['window_last'] = 16
    case.params['watchdog'] = 200000
    return case


def case_worst_single():
    return case_worst('worst_single', 1010, 1)


def case_worst_double():
    return case_worst('worst_double', 1020, 2)


def case_worst_run31():
    return case_worst('worst_run31', 1030, 31)


def case_worst_run32():
    return case_worst('worst_run32', 1040, 32)


# -----------------------------------------------------------------------------
# edges_bins, edges_reach, ready_pulses
# -----------------------------------------------------------------------------

# levels of the four bins in bin_table
BIN_I = (-16384, -4096, 8192, 20480)
BIN_Q = (18432, 6144, -6144, -18432)

END_LENGTHS = (1, 2, 7, 8, 9, 31, 32)


def bin_table(generator):
    """Table in which every bin of a tile with a seed from bin_seed() keeps its own level."""
    # Seed s, bin b and chirp c read entry x = s + 1031b + 7c, so that
    # 3511x = 3511s - 1023b + c (mod 4096), 3511 being the inverse of 7. An
    # entry is given to the bin whose window of 512 lies nearest in that order.
    table = []
    for entry in range(4096):
        order = 3511 * entry % 4096
        owner = min(range(4), key=lambda b: abs((2 * order + 2046 * b - 511 + 4096) % 8192 - 4096))
        table.append(model.join_sample(BIN_I[owner] + generator.getrandbits(12),
                                       BIN_Q[owner] + generator.getrandbits(11)))
    return table


def bin_seed(generator):
    return 7 * generator.randint(-255, 255) % 4096


def check_bin_levels(case, tiles):
    for _, seed in tiles:
        for b in range(4):
            for c in range(512):
                i, q = model.split_sample(tile_sample(case.table, seed, b, c))
                assert BIN_I[b] <= i < BIN_I[b] + 4096 and BIN_Q[b] <= q < BIN_Q[b] + 2048


def pattern_words(patterns):
    """Flag memory words that hold pattern s in segment s."""
    words = {}
    for address in range(128):
        words[address] = 0
        for j in range(4):
            for segment, pattern in enumerate(patterns):
                if (pattern >> (4 * address + j)) & 1:
                    words[address] |= 1 << (16 * j + segment)
    return words


def lane_tiles(case, count, draw_seed=None):
    """Tiles from lane 0 on, so that each lane meets every segment once in 64 tiles."""
    orders = [case.random.sample(range(16), 16) for _ in range(4)]
    tiles = []
    for index in range(count):
        tile_bin = orders[index % 4][index // 4 % 16] << 4 | case.random.randrange(16)
        tiles.append((tile_bin, draw_seed(case.random) if draw_seed else case.random.getrandbits(12)))
    return tiles


def end_patterns(first_gap, last_gap):
    """Runs of each end length, first_gap chirps after chirp 0 and last_gap before chirp 511."""
    return [run_flags([(first_gap, length), (512 - last_gap - length, length)]) for length in END_LENGTHS]


def two_frames(case, patterns):
    """Frames 0 and 1 detected, then memory m written with patterns[m]."""
    done = setup_geometry(case)
    case.rfft_frame(0x3C3, wait=(REGS_DONE, done), delay=20)
    case.rfft_frame(0x4D4)
    case.flag_write(0, pattern_words(patterns[0]), wait=(RFFT_ENDED, 1), delay=400)
    return case.flag_write(1, pattern_words(patterns[1]), wait=(RFFT_ENDED, 2), delay=400)


def case_edges_bins():
    case = Case('edges_bins', 1110)
    case.params['tile_gap'] = 0
    case.table = bin_table(case.random)

    # runs at both ends of the bins, with chirps 0 and 511 flagged or clean
    first = end_patterns(0, 1) + end_patterns(1, 0)
    first += [run_flags([(0, 10), (490, 22)]), run_flags([(0, 1), (511, 1)])]
    second = end_patterns(0, 0) + end_patterns(1, 1)
    second += [run_flags([(0, 32), (490, 22)]), run_flags([(0, 10), (480, 32)])]
    written = two_frames(case, [first, second])

    # frame 1 follows frame 0 without a gap
    tiles = [lane_tiles(case, 64, bin_seed), lane_tiles(case, 64, bin_seed)]
    case.tile_frame(tiles[0], wait=(REGS_DONE, written), delay=50)
    case.tile_frame(tiles[1])

    # Start frame 2 only after frame 0 has left, because a frame start near
    # the release of frame 0's memory may take that memory or overrun.
    case.rfft_frame(0x5E5, wait=(TILES_OUT, 64), delay=100)

    # frame 2 after a long gap, with random runs at the ends, then four tiles unrepaired
    third = []
    for _ in range(16):
        first_length, last_length = case.random.choice(END_LENGTHS), case.random.choice(END_LENGTHS)
        runs = [(case.random.randrange(3), first_length),
                (512 - case.random.randrange(3) - last_length, last_length),
                (case.random.randrange(40, 440), case.random.randint(1, 33))]
        third.append(run_flags(runs))
    written = case.flag_write(0, pattern_words(third), wait=(RFFT_ENDED, 3), delay=400)
    tiles.append(lane_tiles(case, 68, bin_seed))
    case.tile_frame(tiles[2], wait=(REGS_DONE, written), delay=50)

    for frame_tiles in tiles:
        check_bin_levels(case, frame_tiles)
    case.params['watchdog'] = 300000
    return case


def reach_pattern(position, lengths, last_length):
    """Runs that start at one position of an out-beat, then a run up to chirp 511."""
    runs = []
    chirp = 8 + position
    for length in lengths:
        runs.append((chirp, length))
        chirp += (length + 8) // 8 * 8
    assert chirp < 512 - last_length
    return run_flags(runs + [(512 - last_length, last_length)])


def case_edges_reach():
    case = Case('edges_reach', 1120)
    case.params['tile_gap'] = 0
    done = setup_geometry(case)
    case.rfft_frame(0x6F6, wait=(REGS_DONE, done), delay=20)

    # runs of 17 to 33, 63 and 64 from each position of an out-beat, and
    # runs of 17 to 32 that end at chirp 511
    patterns = []
    for position in range(8):
        for half, lengths in enumerate((list(range(17, 26)) + [64], list(range(26, 34)) + [63])):
            case.random.shuffle(lengths)
            patterns.append(reach_pattern(position, lengths, 17 + 2 * position + half))
    written = case.flag_write(0, pattern_words(patterns), wait=(RFFT_ENDED, 1), delay=400)

    case.tile_frame(lane_tiles(case, 64), wait=(REGS_DONE, written), delay=50)
    case.params['watchdog'] = 200000
    return case


def dense_patterns(generator):
    def random_runs(shortest, longest, clean_longest):
        runs = []
        chirp = generator.randint(0, 1)
        while chirp < 512:
            length = generator.randint(shortest, longest)
            runs.append((chirp, length))
            chirp += length + generator.randint(1, clean_longest)
        return run_flags(runs)

    def random_flags(share):
        return sum(1 << c for c in range(512) if generator.random() < share)

    patterns = [run_flags([(c, 1) for c in range(1, 512, 2)]),
                run_flags([(c, 2) for c in range(0, 512, 3)]),
                run_flags([(c, 31) for c in range(1, 512, 32)]),
                run_flags([(c, 32) for c in range(0, 512, 33)]),
                (1 << 512) - 1,
                run_flags([(c, 7) for c in range(generator.randrange(8), 512, 8)])]
    patterns += [random_flags(share) for share in (0.5, 0.6, 0.7, 0.8, 0.9)]
    patterns += [random_runs(1, 3, 1), random_runs(1, 9, 2), random_runs(8, 33, 1), random_runs(20, 40, 2),
                 random_runs(1, 33, 1)]
    return patterns


def case_ready_pulses():
    case = Case('ready_pulses', 1130)
    case.params['tile_gap'] = 0
    case.params['rep_stall'] = 30
    written = two_frames(case, [dense_patterns(case.random), dense_patterns(case.random)])
    case.tile_frame(lane_tiles(case, 64), wait=(REGS_DONE, written), delay=50)
    case.tile_frame(lane_tiles(case, 64))

    # long holds at bin and tile ends and across the change of frame
    for beat, cycles in ((3 * 256 - 1, 120), (6 * 256 - 2, 150), (9 * 256 - 3, 101), (12 * 256, 130),
                         (15 * 256 + 1, 200), (18 * 256 + 63, 110), (21 * 256 + 64, 140), (24 * 256 + 127, 400),
                         (27 * 256 + 192, 250), (31 * 256 - 5, 3000), (40 * 256 + 200, 105), (52 * 256 + 33, 170),
                         (64 * 256 - 2, 500), (64 * 256 + 3, 2000), (100 * 256 - 1, 300)):
        case.stall((REP_BEATS, beat), 0, (NONE, 0), cycles)
    case.params['watchdog'] = 300000
    return case


# -----------------------------------------------------------------------------
# reset_idle
# -----------------------------------------------------------------------------

# core clock cycles in one reg_clk cycle
REG_CYCLE = 10

REGISTER_DUMP = (model.ADDR_GEOMETRY, model.ADDR_THRESHOLD, model.ADDR_STATUS, model.ADDR_FLAG_ADDR,
                 model.ADDR_FLAG_WDATA_LO, model.ADDR_FLAG_WDATA_HI, model.ADDR_FLAG_RDATA_LO,
                 model.ADDR_FLAG_RDATA_HI, model.ADDR_FLAG_COUNT)


def load_registers(case, threshold, wait, delay):
    """Every register away from its reset value, read data included."""
    memory, address = next((index, address) for index, memory in enumerate(case.block.store.memories)
                           if None not in memory.words for address, word in enumerate(memory.words) if word)
    case.reg_write(model.ADDR_THRESHOLD, threshold, wait, delay)
    case.flag_read(memory, [address])
    case.reg_write(model.ADDR_FLAG_WDATA_LO, case.random.getrandbits(32) | 1)
    case.reg_write(model.ADDR_FLAG_WDATA_HI, case.random.getrandbits(32) | 1)
    registers = case.block.registers
    assert registers.read_low or registers.read_high, 'flag read data is zero'
    assert case.block.store.flag_count and case.block.store.detect_count, 'counts at reset value'
    return count_read(case)


def register_dump(case, wait=(NONE, 0), delay=0):
    for index, address in enumerate(REGISTER_DUMP):
        item = case.reg_read(address, wait if index == 0 else (NONE, 0), delay if index == 0 else 0)
    return item


def idle_reset(case, which, wait, delay, core_cycles=30, reg_cycles=4):
    """A reset delay core cycles after wait, and a register dump that starts inside it.

    The dump's first access starts in the first cycle after the reset that
    ends last. A reset of reg_rst_n alone is timed in reg_clk cycles.
    """
    if which == RESET_REG:
        case.reset(which, wait, delay // REG_CYCLE, reg_cycles=reg_cycles)
    else:
        case.reset(which, wait, delay, core_cycles=core_cycles, reg_cycles=reg_cycles)
    return register_dump(case, wait, delay // REG_CYCLE + 1)


def restart_ports(case):
    """Range-FFT samples and tile beats from the first cycle after a core reset, all discarded."""
    case.rfft_loose(200)
    case.tile_frame(case.random_tiles(2), frame_start=False)


def case_reset_idle():
    case = Case('reset_idle', 1210)
    case.params['rep_stall'] = 5
    done = setup_geometry(case)

    # frame 0 sets the references, frame 1 raises flags
    case.rfft_frame(0x1A5, wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(6), hold_check=(RFFT_ENDED, 1))
    case.rfft_frame(0x2B6, interference(range(20, 120, 3), {0, 2}, 2))
    case.tile_frame(case.random_tiles(10), hold_check=(RFFT_ENDED, 2))
    loaded = load_registers(case, 0x0C3, wait=(TILES_OUT, 16), delay=100)

    # core reset with every port idle
    dumped = idle_reset(case, RESET_CORE, (REGS_DONE, loaded), 300)
    restart_ports(case)

    # the references are gone, so frame 2 raises no flag
    done = setup_geometry(case)
    case.rfft_frame(0x3C7, interference(range(40, 90, 2), {1, 3}, 2), wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(6), hold_check=(RFFT_ENDED, 1))
    case.rfft_frame(0x4D8, interference(range(200, 300, 4), {1, 3}, 2))
    case.tile_frame(case.random_tiles(10), hold_check=(RFFT_ENDED, 2))
    loaded = load_registers(case, 0x0A1, wait=(TILES_OUT, 16), delay=100)

    # reg_clk reset with every port idle; the core keeps its registers
    dumped = idle_reset(case, RESET_REG, (REGS_DONE, loaded), 300)

    # Both resets while rep_ready holds the collector and no range-FFT data
    # flows. By then the lanes, the dealer and tile_ready have stopped. Beats
    # are counted from the last core reset.
    case.rfft_frame(0x5E9, interference(range(0, 512, 9), {0, 1, 2, 3}, 2), wait=(REGS_DONE, dumped))
    case.tile_frame(case.random_tiles(24), wait=(REGS_DONE, dumped), hold_check=(RFFT_ENDED, 3))
    held = (16 + 3) * 256 + 17
    case.stall((REP_BEATS, held), 0, (NONE, 0), 5000)
    case.reset(RESET_BOTH, (REP_BEATS, held), 3500, core_cycles=80, reg_cycles=4)
    dumped = register_dump(case, (REP_BEATS, held), 3500 // REG_CYCLE + 2)
    restart_ports(case)

    done = setup_geometry(case, 0x0101, 0x060)
    case.rfft_frame(0x6FA, wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(6), hold_check=(RFFT_ENDED, 1))
    case.rfft_frame(0x70B, interference(range(300, 400, 5), {0, 3}, 2))
    case.tile_frame(case.random_tiles(24), hold_check=(RFFT_ENDED, 2))
    loaded = load_registers(case, 0x0B2, wait=(RFFT_ENDED, 2), delay=40)

    # short core reset while rep_ready holds the collector
    held = (6 + 14) * 256 + 100
    case.stall((REP_BEATS, held), 0, (NONE, 0), 4500)
    case.reset(RESET_CORE, (REP_BEATS, held), 3500, core_cycles=4)
    dumped = register_dump(case, (RESETS_DONE, 4))
    restart_ports(case)

    done = setup_geometry(case)
    case.rfft_frame(0x81C, wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(6), hold_check=(RFFT_ENDED, 1))
    case.rfft_frame(0x92D, interference(range(100, 160, 2), {2}, 3))
    case.tile_frame(case.random_tiles(10), hold_check=(RFFT_ENDED, 2))
    loaded = load_registers(case, 0x0D4, wait=(TILES_OUT, 16), delay=100)

    # both resets with every port idle, then one more frame
    dumped = idle_reset(case, RESET_BOTH, (REGS_DONE, loaded), 300, core_cycles=80)
    restart_ports(case)
    done = setup_geometry(case)
    case.rfft_frame(0xA3E, interference(range(10, 20), {0}, 2), wait=(REGS_DONE, done), delay=20)
    case.tile_frame(case.random_tiles(8), hold_check=(RFFT_ENDED, 1))
    case.reg_read(model.ADDR_STATUS, wait=(TILES_OUT, 8), delay=100)
    count_read(case)
    case.params['watchdog'] = 600000
    return case


# -----------------------------------------------------------------------------
# threshold_first
# -----------------------------------------------------------------------------

def case_threshold_first():
    case = Case('threshold_first', 1310)
    level = 0x900
    samples = [level_sample(case.random, level)]
    every_lane = interference(range(512), {0, 1, 2, 3})

    # frame 0 at one level in every lane and a threshold of 0 sets the references
    done = setup_geometry(case, 0x0101, 0x000)
    case.rfft_frame(0x1B7, every_lane, levels=samples, wait=(REGS_DONE, done), delay=20)
    for lane in case.block.lanes:
        assert lane.reference.sums[0] == 512 * level and lane.reference.records == 1
    case.tile_frame(case.random_tiles(2), hold_check=(RFFT_ENDED, 1))

    # Frame 1 takes a threshold of 0x100, and chirp 0 is one gain step (0x100)
    # louder in every lane. Its first floor is then exactly the mean plus the
    # threshold and raises no flag, while the threshold of frame 0 would raise
    # one. No other floor of the frame comes near a flag.
    done = case.reg_write(model.ADDR_THRESHOLD, 0x100, wait=(RFFT_STARTED, 1), delay=100)
    memory = next(index for index, memory in enumerate(case.block.store.memories) if memory.state == model.EMPTY)
    first_loud = dict(every_lane)
    first_loud[0] = (2, 2, 2, 2)
    case.rfft_frame(0x2C8, first_loud, levels=samples, wait=(TILE_FRAMES, 1), delay=200)
    assert case.block.store.memories[memory].words == [0] * model.WORDS
    case.tile_frame(case.random_tiles(8), hold_check=(RFFT_ENDED, 2))
    done = case.flag_read(memory, [0, 1], wait=(RFFT_ENDED, 2), delay=400)
    count_read(case)

    # one step less of threshold raises the flag of chirp 0 in frame 2
    done = case.reg_write(model.ADDR_THRESHOLD, 0x0FF)
    memory = next(index for index, memory in enumerate(case.block.store.memories) if memory.state == model.EMPTY)
    case.rfft_frame(0x3D9, first_loud, levels=samples, wait=(REGS_DONE, done), delay=20)
    assert case.block.store.memories[memory].words == [1] + [0] * (model.WORDS - 1)
    case.tile_frame(case.random_tiles(8), hold_check=(RFFT_ENDED, 3))
    case.flag_read(memory, [0, 1], wait=(RFFT_ENDED, 3), delay=400)
    count_read(case)
    case.params['watchdog'] = 250000
    return case


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

CASES = [case_detect, case_repair, case_frames, case_regs, case_reset_core, case_reset_reg,
         case_reset_both, case_workload, case_lanes, case_worst_single, case_worst_double,
         case_worst_run31, case_worst_run32, case_edges_bins, case_edges_reach, case_ready_pulses,
         case_reset_idle, case_threshold_first]


def main():
    names = sys.argv[1:]
    for builder in CASES:
        name = builder.__name__[len('case_'):]
        if names and name not in names:
            continue
        case = builder()
        case.write()
        print('%-12s %4d tiles out  %6d repaired samples  %4d register transfers'
              % (name, case.tiles_out, len(case.fixes), len(case.reg_items)))


if __name__ == '__main__':
    main()
