# =============================================================================
# test_model.py  Hand-computed checks of the reference model
# =============================================================================

import ifm_model as model


# -----------------------------------------------------------------------------
# Detection
# -----------------------------------------------------------------------------

def test_log_magnitude():
    assert model.log_magnitude(model.join_sample(0, 0)) == 0
    assert model.log_magnitude(model.join_sample(1, 0)) == 0
    # 9 = 1001b: exponent 3, fraction 0010000b
    assert model.log_magnitude(model.join_sample(3, 0)) == (3 << 7) | 0x10
    # 3*3 + 4*4 = 25 = 11001b: exponent 4, fraction 1001000b
    assert model.log_magnitude(model.join_sample(-3, 4)) == (4 << 7) | 0x48
    # 2 * 2^30 = 2^31
    assert model.log_magnitude(model.join_sample(-32768, -32768)) == 31 << 7


def test_running_median():
    assert model.running_median([5, 1, 9, 2], taps=3) == [5, 5, 5, 2]
    assert model.running_median([7] + [1] * 20, taps=15)[:9] == [7] * 8 + [1]


def test_floor_and_flag():
    assert model.segment_floors([100] * 63 + [164], 1) == [101]
    assert model.segment_floors([100] * 100, 2) == [100]
    reference = model.Reference()
    reference.update([171 * 512] + [0] * 15, 1, 1)
    # (300 - 128) * 512 = 88064 > 87552
    assert model.segment_flag(300, 128, reference, 0)
    assert not model.segment_flag(299, 128, reference, 0)
    assert not model.segment_flag(300, 128, reference, 1)


# -----------------------------------------------------------------------------
# Flag memories
# -----------------------------------------------------------------------------

def test_combiner_and_dealer():
    store = model.FlagStore()
    assert store.deal_frame_start() == 'hold'
    store.marker(1 | 1 << 5)
    assert store.memories[0].state == model.DETECTING
    for chirp in range(512):
        store.chirp_message(1 if chirp in (0, 3, 6) else 0)
    assert store.memories[0].state == model.COMPLETE
    assert store.memories[0].words[0] == 0x0001000000000001
    assert store.memories[0].words[1] == 0x0000000100000000
    assert store.deal_frame_start() == 'taken'
    assert store.memories[0].state == model.REPAIRING
    assert store.deal_tile(0x00) == (1 << 0) | (1 << 3) | (1 << 6)
    assert store.deal_tile(0x10) == 0
    for _ in range(62):
        store.deal_tile(0x00)
    assert store.memories[0].state == model.EMPTY
    assert store.deal_tile(0x00) == 0


def test_overrun():
    store = model.FlagStore()
    for frame in range(3):
        store.marker(1 | 1 << 5)
        for chirp in range(512):
            store.chirp_message(0)
    assert store.overrun
    assert store.detect_count == 3
    assert model.frame_started(3, 2)
    assert not model.frame_started(3, 3)


# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

def bin_with(values):
    samples = [model.join_sample(chirp % 7, -chirp % 5) for chirp in range(512)]
    for chirp, value in values.items():
        samples[chirp] = value
    return samples


def test_interpolation():
    # n = 4, Rn = 16384: exact quarters of 100
    samples = bin_with({10: model.join_sample(0, 0), 14: model.join_sample(100, -100)})
    flags = 0b111 << 11
    out = model.repair_bin(samples, flags)
    assert [model.split_sample(out[c]) for c in (11, 12, 13)] == [(25, -25), (50, -50), (75, -75)]
    # n = 2, Rn = 32768: -49.5 rounds to -49, 49.5 to 50
    samples = bin_with({20: model.join_sample(0, 0), 22: model.join_sample(-99, 99)})
    out = model.repair_bin(samples, 1 << 21)
    assert model.split_sample(out[21]) == (-49, 50)


def test_runs_at_edges_and_long_runs():
    samples = bin_with({})
    out = model.repair_bin(samples, 0b111)
    assert out[0:3] == [samples[3]] * 3
    out = model.repair_bin(samples, 0b11 << 510)
    assert out[510:512] == [samples[509]] * 2
    out = model.repair_bin(samples, ((1 << 32) - 1) << 100)
    assert out[100:132] == [0] * 32 and out[99] == samples[99] and out[132] == samples[132]
    out = model.repair_bin(samples, ((1 << 31) - 1) << 100)
    assert all(value != 0 for value in out[100:131])
    assert model.repair_bin(samples, (1 << 512) - 1) == [0] * 512


def test_beat_layout():
    bins = [[(b << 16) | c for c in range(512)] for b in range(4)]
    beats_in = model.tile_in_beats(bins)
    assert (beats_in[5] >> (64 * 2 + 32)) & 0xFFFFFFFF == (2 << 16) | 11
    beats_out = model.tile_out_beats(bins)
    assert len(beats_out) == 256
    assert (beats_out[64 * 3 + 2] >> (32 * 7)) & 0xFFFFFFFF == (3 << 16) | 23


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def test_registers():
    block = model.Block()
    assert block.read_register(model.ADDR_GEOMETRY) == 0x3010
    block.write_register(model.ADDR_GEOMETRY, 0)
    assert block.read_register(model.ADDR_GEOMETRY) == 0x0101
    block.write_register(model.ADDR_GEOMETRY, 0xFFFFFFFF)
    assert block.read_register(model.ADDR_GEOMETRY) == 0x4010
    block.write_register(model.ADDR_THRESHOLD, 0xFFFFFFFF)
    assert block.read_register(model.ADDR_THRESHOLD) == 0xFFF
    block.write_register(model.ADDR_FLAG_ADDR, 0xFFFFFFFF)
    assert block.read_register(model.ADDR_FLAG_ADDR) == 0x17F
    block.write_register(model.ADDR_FLAG_WDATA_LO, 0x01234567)
    block.write_register(model.ADDR_FLAG_WDATA_HI, 0x89ABCDEF)
    block.write_register(model.ADDR_FLAG_CMD, 3)
    assert block.read_register(model.ADDR_FLAG_RDATA_HI) == 0x89ABCDEF
    assert block.read_register(model.ADDR_FLAG_CMD) == 0
    assert block.read_register(model.ADDR_ID) == 0x49464D02
    assert block.read_register(0x0B) == 0


# -----------------------------------------------------------------------------
# Flag counts
# -----------------------------------------------------------------------------

def frame_messages(store, geometry, flags, chirps=512):
    store.marker(geometry)
    for chirp in range(chirps):
        store.chirp_message(flags.get(chirp, 0))


def test_flag_count_fields():
    store = model.FlagStore()
    assert store.flag_count == 0
    # 3 chirps, 3 + 2 + 16 flags, frame 0
    frame_messages(store, 16 | 1 << 5, {0: 0b1011, 5: 0x8001, 511: 0xFFFF})
    assert store.flag_count == 3 | 21 << 10
    assert store.memories[0].state == model.COMPLETE


def test_flag_count_lost_frames():
    store = model.FlagStore()
    frame_messages(store, 4 | 1 << 5, {0: 0b1011, 5: 0x8001})
    first = 2 | 5 << 10
    # frame 1 is cut short by frame 2
    frame_messages(store, 4 | 1 << 5, {c: 3 for c in range(100)}, chirps=100)
    assert store.flag_count == first
    frame_messages(store, 4 | 1 << 5, {})
    assert store.flag_count == 2 << 24
    # frame 3 overruns and its messages are ignored
    frame_messages(store, 4 | 1 << 5, {c: 0xF for c in range(512)})
    assert store.overrun and store.flag_count == 2 << 24
    # frame 4 takes memory 0 once frames 0 and 1 have passed, counted from zero
    assert store.deal_frame_start() == 'taken'
    assert store.deal_frame_start() == 'taken'
    assert store.memories[0].state == model.EMPTY
    frame_messages(store, 16 | 1 << 5, {c: 0xFFFF for c in range(512)})
    assert store.flag_count == 512 | 8192 << 10 | 4 << 24


def test_flag_count_wraps():
    store = model.FlagStore()
    store.detect_count = 255
    frame_messages(store, 1 | 1 << 5, {7: 1})
    assert store.flag_count == 1 | 1 << 10 | 255 << 24
    store.deal_frame_start()
    frame_messages(store, 1 | 1 << 5, {8: 1})
    assert store.flag_count == 1 | 1 << 10


def test_flag_count_registers():
    block = model.Block()
    store = block.store
    # a register-port write to a filled word of the memory in detection is
    # kept there but not counted
    store.marker(2 | 1 << 5)
    for chirp in range(512):
        if chirp == 100:
            block.write_register(model.ADDR_FLAG_ADDR, 5)
            block.write_register(model.ADDR_FLAG_WDATA_LO, 0x00030003)
            block.write_register(model.ADDR_FLAG_CMD, 1)
        store.chirp_message(2 if chirp == 300 else 0)
    assert store.memories[0].words[5] == 0x00030003
    assert block.read_register(model.ADDR_FLAG_COUNT) == 1 | 1 << 10
    # writes are ignored and a core reset clears the count
    block.write_register(model.ADDR_FLAG_COUNT, 0)
    assert block.read_register(model.ADDR_FLAG_COUNT) == 1 | 1 << 10
    store.marker(2 | 1 << 5)
    block.reset_core()
    assert block.read_register(model.ADDR_FLAG_COUNT) == 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

if __name__ == '__main__':
    tests = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
    for test in tests:
        test()
    print('%d model checks passed' % len(tests))
