import os

import numpy as np
import pytest

import rxeq_model as rx
import train_convergence as tc


def window_from_x(x):
    return np.asarray(x, dtype=np.int64)


def single_set(w1, b1, w2, b2):
    return rx.WeightSet(1, [w1], [b1], [w2], b2)


def random_set(rng, hidden, low=-8, high=8):
    vector = rng.integers(low, high, size=rx.parameter_count(hidden))
    return rx.WeightSet.from_vector(hidden, vector)


# INTEGER HELPERS

def test_sat_and_wrap_edges():
    assert rx.sat(127, 8) == 127
    assert rx.sat(128, 8) == 127
    assert rx.sat(-128, 8) == -128
    assert rx.sat(-129, 8) == -128
    assert rx.sat(16, 5) == 15
    assert rx.sat(-17, 5) == -16
    assert rx.wrap(0x20, 6) == -32
    assert rx.wrap(0x1F, 6) == 31
    assert rx.wrap(1 << 63, 64) == -(1 << 63)
    assert rx.wrap((1 << 63) - 1 + 1, 64) == -(1 << 63)


# PARAMETER INDEX

def test_parameter_order_h2():
    weights = rx.WeightSet.from_vector(2, list(range(15)))
    assert weights.w1.tolist() == [[0, 1, 2], [3, 4, 5]]
    assert weights.b1.tolist() == [6, 7]
    assert weights.w2.tolist() == [[8, 9, 10], [11, 12, 13]]
    assert weights.b2 == 14
    assert weights.vector() == list(range(15))


def test_defaults():
    assert rx.WeightSet.default(2).vector() == [0, 16, 0, 0, -16, 0, 0, 0, 0, 32, 0, 0, -32, 0, 0]
    assert rx.WeightSet.default(1).vector() == [0, 16, 0, 0, 0, 64, 0, 0]


# LAYER 1

def test_layer1_hand_case():
    window = window_from_x(range(-12, 12))
    weights = single_set([1, 2, 3], 2, [0, 0, 0], 0)
    s1, a, mask = rx.layer1(window, weights)

    # m = 0 uses x[-1], x[0], x[1] = -11, -10, -9
    assert s1[0, 1] == 32 - 11 - 20 - 27
    assert a[0, 1] == -2
    assert mask[0, 1] == 1

    # m = -1 uses x[-2..0], m = 20 uses x[19..21]
    assert s1[0, 0] == 32 + 1 * -12 + 2 * -11 + 3 * -10
    assert s1[0, 21] == 32 + 1 * 9 + 2 * 10 + 3 * 11


@pytest.mark.parametrize("b1, x, shifted, activation, mask", [
    (127, 15, 127, 127, 1),
    (127, 16, 128, 127, 0),
    (-128, 0, -128, -128, 1),
    (-128, -1, -129, -128, 0),
])
def test_layer1_saturation_edges(b1, x, shifted, activation, mask):
    window = np.zeros(24, dtype=np.int64)
    window[2] = x
    weights = single_set([0, 1, 0], b1, [0, 0, 0], 0)
    s1, a, m = rx.layer1(window, weights)

    # position 1 is m = 0, whose centre tap is x[0]
    assert s1[0, 1] >> 4 == shifted
    assert a[0, 1] == activation
    assert m[0, 1] == mask


def test_layer1_largest_sum_fits():
    window = np.full(24, -32, dtype=np.int64)
    weights = single_set([-128, -128, -128], 127, [0, 0, 0], 0)
    s1, a, mask = rx.layer1(window, weights)
    assert s1[0, 0] == 16 * 127 + 3 * 128 * 32
    assert a[0, 0] == 127
    assert mask[0, 0] == 0


# LAYER 2, SLICER AND ERROR

def test_layer2_hand_case():
    a = np.arange(22, dtype=np.int64).reshape(1, 22) - 11
    weights = single_set([0, 0, 0], 0, [2, -1, 3], -5)
    y = rx.layer2(a, weights)

    # n = 0 uses a[-1], a[0], a[1] = -11, -10, -9
    assert y[0] == -320 + 2 * -11 - 1 * -10 + 3 * -9
    assert y[19] == -320 + 2 * 8 - 1 * 9 + 3 * 10


@pytest.mark.parametrize("y, d", [
    (1024, 3), (1023, 2), (0, 2), (-1, 1), (-1024, 1), (-1025, 0), (100000, 3), (-100000, 0),
])
def test_slicer_thresholds(y, d):
    assert rx.slicer(np.array([y]))[0] == d


@pytest.mark.parametrize("y, e, err", [
    (1023, 511, 15),
    (0, -512, -16),
    (511, -1, -1),
    (544, 32, 1),
    (-1025, 511, 15),
    (100000, 98464, 15),
    (-100000, -98464, -16),
])
def test_error_formula(y, e, err):
    y = np.array([y])
    d = rx.slicer(y)
    e_model, err_model = rx.error(y, d)
    assert e_model[0] == e
    assert err_model[0] == err


@pytest.mark.parametrize("hidden", [1, 2])
def test_identity_defaults(hidden):
    rng = np.random.default_rng(1)
    windows = rng.integers(-32, 32, size=(200, 24))
    result = rx.forward(windows, rx.WeightSet.default(hidden))
    assert np.array_equal(result["y"], 64 * windows[:, 2:22])
    assert np.all(result["mask"] == 1)


def test_clean_levels_decide_without_error():
    levels = np.array([-24, -8, 8, 24])
    symbols = np.resize(np.arange(4), 24)
    result = rx.forward(levels[symbols], rx.WeightSet.default(2))
    assert np.array_equal(result["d"], symbols[2:22])
    assert np.all(result["err"] == 0)


# PACKING

def test_decision_and_error_words():
    assert rx.pack_decisions(rx.MARKER_SYMBOLS) == rx.MARKER_WORD
    assert rx.unpack_decisions(rx.MARKER_WORD).tolist() == list(rx.MARKER_SYMBOLS)
    err = np.arange(-16, 4)
    word = rx.pack_errors(err)
    assert word & 0x1F == 0x10
    assert (word >> 95) & 0x1F == 3
    assert rx.unpack_errors(word).tolist() == err.tolist()


def test_record_fields():
    window = np.zeros(24, dtype=np.int64)
    window[0] = -1
    window[23] = -32
    err = np.zeros(20, dtype=np.int64)
    err[19] = -16
    word = rx.Record(window, err, 0xA, 0x5C).pack()
    assert word & 0x3F == 0x3F
    assert (word >> 138) & 0x3F == 0x20
    assert (word >> 239) & 0x1F == 0x10
    assert (word >> 244) & 0xF == 0xA
    assert word >> 248 == 0x5C


def test_record_round_trip():
    rng = np.random.default_rng(2)
    for _ in range(50):
        record = rx.Record(rng.integers(-32, 32, 24), rng.integers(-16, 16, 20),
                           rng.integers(0, 16), rng.integers(0, 256))
        assert rx.Record.unpack(record.pack()) == record
        beats = record.beats()
        assert all(0 <= beat < 1 << 64 for beat in beats)
        assert rx.Record.from_beats(beats) == record


def test_record_signal_at_inner_level():
    err = np.zeros(20, dtype=np.int64)
    assert not rx.Record(np.zeros(24, dtype=np.int64), err, 0, 0).has_signal()
    for position in (0, 10, 21, 23):
        for sample, signal in ((7, False), (8, True), (-7, False), (-8, True), (31, True), (-32, True)):
            window = np.full(24, 3, dtype=np.int64)
            window[position] = sample
            assert rx.Record(window, err, 0, 0).has_signal() == signal


def test_every_case_window_has_signal():
    for lane in range(4):
        words = read_hex(f"lane{lane}_in.hex", 4096)
        samples = np.concatenate([rx.unpack_samples(word) for word in words])
        magnitude = np.abs(samples)
        peaks = np.lib.stride_tricks.sliding_window_view(magnitude, 24).max(axis=1)
        assert peaks.min() >= rx.INNER_LEVEL


def test_rclk_word_packing():
    samples = np.arange(-20, 20)
    word = rx.pack_samples(samples)
    assert word & 0x3F == 0x2C
    assert word >> 234 == 19
    assert rx.unpack_samples(word).tolist() == samples.tolist()


# FRAMING

def test_read_side_matches_stream_windows():
    rng = np.random.default_rng(3)
    samples = rng.integers(-32, 32, size=400)
    words = [rx.pack_samples(samples[i:i + 40]) for i in range(0, 400, 40)]
    reader = rx.ReadSide()
    halves = rx.half_entries(words)
    produced = [reader.push(half) for half in halves]
    expected = rx.stream_windows(samples)

    assert produced[0] is None
    for k in range(1, 20):
        assert np.array_equal(produced[k], expected[k])
    assert np.array_equal(expected[0][:4], np.zeros(4))
    assert np.array_equal(expected[3], samples[56:80])


def read_hex(name, lines):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name)
    with open(path) as handle:
        return [int(next(handle), 16) for _ in range(lines)]


def test_committed_cases_follow_the_model():
    rclk_words = read_hex("lane0_in.hex", 128)
    decisions = read_hex("lane0_dec_set0.hex", 256)
    errors = read_hex("lane0_err_set0.hex", 256)
    reader = rx.ReadSide()
    weights = rx.WeightSet.default(2)
    for k, half in enumerate(rx.half_entries(rclk_words)):
        window = reader.push(half)
        if window is None:
            continue
        result = rx.forward(window, weights)
        assert rx.pack_decisions(result["d"]) == decisions[k]
        assert rx.pack_errors(result["err"]) == errors[k]

    records = read_hex("train_records.hex", 2)
    assert records[1] & ((1 << 144) - 1) == rx.pack_samples(rx.stream_windows(
        np.concatenate([rx.unpack_samples(w) for w in rclk_words]))[16])
    assert records[1] >> 144 & ((1 << 100) - 1) == errors[16]
    assert records[1] >> 244 == 0x010


# GRADIENTS

@pytest.mark.parametrize("hidden", [1, 2])
def test_gradient_against_finite_difference(hidden):
    # Loss sum(err * e) with err held, whose gradient times 16 is the record's gradient.
    rng = np.random.default_rng(10 + hidden)
    for _ in range(5):
        # w1 in steps of 16 keeps s1 a multiple of 16, so a is exact
        vector = rng.integers(-8, 8, size=rx.parameter_count(hidden))
        for h in range(hidden):
            for t in range(3):
                vector[rx.index_w1(hidden, h, t)] = 16 * rng.integers(-2, 3)
        weights = rx.WeightSet.from_vector(hidden, vector)
        window = rng.integers(-10, 10, size=24)
        err = rng.integers(-16, 16, size=20)
        record = rx.Record(window, err, 0, 0)
        _, _, mask = rx.layer1(window, weights)
        assert np.all(mask == 1)

        vector = np.array(weights.vector(), dtype=np.float64)
        model = rx.gradient_vector(record, weights)
        for p in range(len(vector)):
            step = np.zeros_like(vector)
            step[p] = 0.5
            up = np.dot(err, rx.real_outputs(window, vector + step, hidden))
            down = np.dot(err, rx.real_outputs(window, vector - step, hidden))
            assert 16 * (up - down) / 1.0 == pytest.approx(model[p], abs=1e-6)


def test_gradient_hand_case():
    window = np.zeros(24, dtype=np.int64)
    window[2] = 4
    err = np.zeros(20, dtype=np.int64)
    err[0] = 3
    weights = single_set([0, 16, 0], 0, [1, 2, 5], 0)
    g = rx.gradients(rx.Record(window, err, 0, 0), weights)

    # a[0] = 4 only, err[0] = 3 only
    assert g["g_b2"] == 1024 * 3
    assert g["g_w2"].tolist() == [[0, 16 * 3 * 4, 0]]
    assert g["delta"][0, 0] == 1 * 3
    assert g["delta"][0, 1] == 2 * 3
    assert g["delta"][0, 2] == 5 * 3
    assert g["g_b1"].tolist() == [16 * (3 + 6 + 15)]
    assert g["g_w1"].tolist() == [[15 * 4, 6 * 4, 3 * 4]]


def test_delta_masked_where_clipped():
    window = np.full(24, 31, dtype=np.int64)
    err = np.full(20, 5, dtype=np.int64)
    weights = single_set([100, 100, 100], 0, [1, 1, 1], 0)
    g = rx.gradients(rx.Record(window, err, 0, 0), weights)
    assert np.all(g["delta"] == 0)
    assert g["g_w1"].tolist() == [[0, 0, 0]]
    assert g["g_w2"][0, 1] == 16 * 20 * 5 * 127


# WEIGHT BANK

def test_bank_reset_and_weights():
    bank = rx.WeightBank(2)
    assert bank.masters[1] == 16 << 16
    assert bank.masters[4] == -16 << 16
    assert bank.weight_vector() == rx.WeightSet.default(2).vector()
    assert bank.word(rx.BANK_MASTER_BASE + 9) == 32 << 16
    assert bank.word(9) == 0


def test_fold_floor_and_saturation():
    bank = rx.WeightBank(1)
    bank.accumulate(1, 1)
    bank.accumulate(0, -1)
    bank.accumulate(5, -(200 << 30))
    bank.fold(14)
    assert bank.masters[1] == (16 << 16) - 0
    assert bank.masters[0] == 1
    assert bank.weight_vector()[5] == 127
    assert bank.accumulators == [0] * 8

    bank.accumulate(1, 1 << 14)
    bank.fold(14)
    assert bank.masters[1] == (16 << 16) - 1
    assert bank.weight_vector()[1] == 16


@pytest.mark.parametrize("master, weight", [
    ((16 << 16) + (1 << 15) - 1, 16),
    ((16 << 16) + (1 << 15), 17),
    ((16 << 16) - (1 << 15), 16),
    ((16 << 16) - (1 << 15) - 1, 15),
    (-(1 << 15), 0),
    (-(1 << 15) - 1, -1),
    ((127 << 16) + (1 << 15) - 1, 127),
    ((127 << 16) + (1 << 15), 127),
    ((-128 << 16) - (1 << 15), -128),
    ((-128 << 16) - (1 << 15) - 1, -128),
    ((1 << 63) - 1, 127),
    (-(1 << 63), -128),
])
def test_weight_rounds_master_to_nearest(master, weight):
    bank = rx.WeightBank(1)
    bank.masters[1] = master
    assert bank.weight_vector()[1] == weight


def test_back_to_back_accumulates_equal_one_sum():
    rng = np.random.default_rng(4)
    values = [int(v) for v in rng.integers(-(1 << 40), 1 << 40, size=64)]
    one_by_one = rx.WeightBank(2)
    for value in values:
        one_by_one.accumulate(3, value)
    summed = rx.WeightBank(2)
    summed.accumulate(3, sum(values))
    assert one_by_one.accumulators == summed.accumulators

    # fold between accumulates clears only what came before it
    one_by_one.fold(0)
    one_by_one.accumulate(3, 7)
    assert one_by_one.accumulators[3] == 7
    assert one_by_one.masters[3] == -sum(values)


def test_group_sum_equals_record_accumulates():
    rng = np.random.default_rng(5)
    weights = {0: rx.WeightSet.default(2), 1: random_set(rng, 2)}
    records = [rx.Record(rng.integers(-32, 32, 24), rng.integers(-16, 16, 20), r % 2, r)
               for r in range(16)]
    grouped = rx.WeightBank(2)
    for p, value in enumerate(rx.group_sums(records, weights)):
        grouped.accumulate(p, value)
    single = rx.WeightBank(2)
    for record in records:
        for p, value in enumerate(rx.gradient_vector(record, weights[record.weight_set])):
            single.accumulate(p, value)
    grouped.fold(14)
    single.fold(14)
    assert grouped.masters == single.masters


# WEIGHT UPDATE SEQUENCE

def make_records(rng, count, weight_set):
    return [rx.Record(rng.integers(-32, 32, 24), rng.integers(-16, 16, 20), weight_set, r)
            for r in range(count)]


def test_update_after_u_groups_and_set_numbers():
    rng = np.random.default_rng(6)
    trainer = rx.LaneTrainer(2, update_groups=3)
    records = make_records(rng, 16 * 12, 0)
    updates = [trainer.push(record) for record in records]
    assert [u is not None for u in updates].count(True) == 1
    assert updates[-1] is not None
    assert updates[-1][0] == 1
    assert (trainer.current, trainer.previous) == (1, 0)

    # set 0 is still the previous set, so its records count
    trainer.push(records[0])
    assert trainer.stale == 0


def test_fold_waits_for_training():
    rng = np.random.default_rng(9)
    trainer = rx.LaneTrainer(2, update_groups=12, training=False)
    records = make_records(rng, 16 * 30, 0)
    assert all(trainer.push(record) is None for record in records)
    assert len(trainer.issued_groups) == 12
    assert trainer.held == 16 * 18
    update = trainer.enable_training()
    assert update is not None and update[0] == 1
    assert trainer.groups_accumulated == 0
    assert trainer.enable_training() is None


def test_stale_records_discarded():
    rng = np.random.default_rng(7)
    trainer = rx.LaneTrainer(2, update_groups=12)
    trainer.current, trainer.previous = 5, 4
    trainer.sets = {4: rx.WeightSet.default(2), 5: rx.WeightSet.default(2)}
    for record in make_records(rng, 20, 3):
        trainer.push(record)
    assert trainer.stale == 20
    assert trainer.issued_groups == []


def test_set_number_wraps():
    trainer = rx.LaneTrainer(1)
    trainer.current = trainer.previous = 15
    trainer.sets = {15: rx.WeightSet.default(1)}
    assert trainer.update()[0] == 0


def test_first_update_reduces_squared_error():
    # The default step moves the masters by a fraction of a weight step, so the
    # descent is checked on the unrounded masters.
    rng = np.random.default_rng(8)
    symbols = rng.integers(0, 4, size=20 * 16 * 260)
    levels = (2 * symbols - 3).astype(np.float64)
    samples = np.rint(8 * (levels + 0.2 * np.roll(levels, 1))).astype(np.int64)
    windows = rx.stream_windows(samples)
    result = rx.forward(windows, rx.WeightSet.default(2))
    trainer = rx.LaneTrainer(2)
    update = None
    for r in range(len(windows) // 16):
        record = rx.Record(windows[16 * r], result["err"][16 * r], 0, r)
        update = trainer.push(record) or update
    assert update is not None and update[0] == 1

    def squared_error(masters):
        y = rx.real_outputs(windows, np.array(masters) / 65536, 2)
        return np.sum((y - 512 * (2 * rx.slicer(y) - 3)) ** 2)

    assert squared_error(trainer.bank.masters) < squared_error(rx.WeightBank(2).masters)


# SHIFT AND DESKEW

def test_symbol_shifter():
    shifter = rx.SymbolShifter(shift=3)
    first = np.arange(20)
    second = np.arange(100, 120)
    shifter.push(first)
    out = shifter.push(second)
    assert out.tolist() == [17, 18, 19] + list(range(100, 117))


def test_deskew_line_delay():
    line = rx.DeskewLine(delay=32)
    outputs = [line.push(k) for k in range(40)]
    assert outputs[:32] == [None] * 32
    assert outputs[32:] == list(range(8))


# ALIGNMENT

def corrupt_marker(symbols, start, errors, period):
    for i in range(errors):
        position = start + (7 * period + 5 * i) % 20
        symbols[position] = (symbols[position] + 1 + period % 3) % 4


def symbol_words_with_markers(rng, words, first_symbol, marker_phase, marker_errors=0):
    count = 20 * words + 40
    symbols = rng.integers(0, 4, size=count)
    for period, start in enumerate(range(0, count, rx.PERIOD_SYMBOLS)):
        position = start + marker_phase - first_symbol
        if 0 <= position <= count - 20:
            symbols[position:position + 20] = rx.MARKER_SYMBOLS
            corrupt_marker(symbols, position, marker_errors, period)
    return [symbols[20 * k:20 * k + 20] for k in range(words)]


@pytest.mark.parametrize("errors, match", [(0, True), (1, True), (2, True), (3, False)])
def test_marker_match_tolerance(errors, match):
    symbols = np.array(rx.MARKER_SYMBOLS)
    corrupt_marker(symbols, 0, errors, 1)
    assert np.count_nonzero(symbols != np.array(rx.MARKER_SYMBOLS)) == errors
    assert rx.matches_marker(symbols) == match
    assert rx.word_matches_marker(rx.pack_decisions(symbols)) == match


def test_lock_rule():
    rng = np.random.default_rng(9)
    words = symbol_words_with_markers(rng, 128 * 12, 0, 7)
    detector = rx.LockDetector()
    events = [detector.push(word) for word in words[:129]]
    assert not detector.locked
    assert detector.push(words[129]) == 128
    assert detector.locked and detector.offset == 7

    # two misses keep the lock, the third drops it
    for k in range(130, 128 * 12):
        word = words[k]
        if k in (128 * 3, 128 * 4, 128 * 6, 128 * 7, 128 * 8):
            word = np.zeros(20, dtype=np.int64)
        detector.push(word)
        if k == 128 * 5 + 1:
            assert detector.locked
        if k == 128 * 8 + 1:
            assert not detector.locked
    assert detector.locked
    assert events.count(None) == 129


@pytest.mark.parametrize("errors", [1, 2])
def test_lock_through_marker_symbol_errors(errors):
    # every marker carries the errors, at places that change from period to period
    rng = np.random.default_rng(16)
    words = symbol_words_with_markers(rng, 128 * 8, 0, 7, errors)
    detector = rx.LockDetector()
    events = [detector.push(word) for word in words]
    assert events[129] == 128
    assert [k for k, event in enumerate(events) if event is not None] == \
        [128 * j + 1 for j in range(1, 8)]
    assert detector.locked and detector.offset == 7


def test_no_lock_on_three_marker_symbol_errors():
    rng = np.random.default_rng(16)
    detector = rx.LockDetector()
    for word in symbol_words_with_markers(rng, 128 * 8, 0, 7, 3):
        assert detector.push(word) is None
    assert not detector.locked


def test_deskew_load_resets_detector():
    rng = np.random.default_rng(10)
    detector = rx.LockDetector()
    for word in symbol_words_with_markers(rng, 300, 0, 0):
        detector.push(word)
    assert detector.locked
    detector.reset()
    assert not detector.locked


def common_stream(rng, count):
    symbols = rng.integers(0, 4, size=count)
    is_marker = np.zeros(count, dtype=bool)
    for start in range(0, count - 20, rx.PERIOD_SYMBOLS):
        symbols[start:start + 20] = rx.MARKER_SYMBOLS
        is_marker[start:start + 20] = True
    return symbols, is_marker


def run_alignment(lags, phases, periods, seed, marker_errors=0):
    # Lane N carries the common stream plus N outside the markers, so the
    # merged lanes must come from one stream position. Lane 2's markers carry
    # marker_errors wrong symbols.
    rng = np.random.default_rng(seed)
    words = 128 * (periods + 1)
    symbols, is_marker = common_stream(rng, 20 * words + 40)
    lanes = []
    for lane, phase in enumerate(phases):
        data = np.where(is_marker, symbols, (symbols + lane) % 4)
        if lane == 2:
            for period, start in enumerate(range(0, len(data) - 20, rx.PERIOD_SYMBOLS)):
                corrupt_marker(data, start, marker_errors, period)
        lanes.append([data[phase + 20 * k:phase + 20 * k + 20] for k in range(words)])

    alignment = rx.Alignment()
    for slot in range(128 * periods):
        alignment.step([lanes[lane][slot - lags[lane]] if slot >= lags[lane] else None
                        for lane in range(4)])
    return alignment


def check_merged(alignment):
    assert alignment.merge.restarts == 0
    assert alignment.failed_attempts == 0
    assert len(alignment.output) > 600
    for j, merged in enumerate(alignment.output):
        lane_words = [rx.unpack_decisions((merged >> (40 * lane)) & ((1 << 40) - 1))
                      for lane in range(4)]
        if j % 128 == 0:
            assert all(rx.matches_marker(word) for word in lane_words)
        elif rx.pack_decisions(lane_words[0]) != rx.MARKER_WORD:
            for lane in range(1, 4):
                assert np.array_equal(lane_words[lane], (lane_words[0] + lane) % 4)


@pytest.mark.parametrize("lags, phases", [
    ([0, 5, 17, 32], [0, 3, 11, 19]),
    ([20, 0, 9, 4], [7, 0, 15, 2]),
])
def test_alignment_and_merge(lags, phases):
    alignment = run_alignment(lags, phases, 15, 11)
    check_merged(alignment)
    assert max(alignment.leads) <= 32


@pytest.mark.parametrize("lags, leads", [
    ([0, 20, 20, 20], [20, 0, 0, 0]),
    ([20, 0, 0, 0], [0, 20, 20, 20]),
    ([0, 20, 0, 20], [20, 0, 20, 0]),
    ([20, 0, 20, 0], [0, 20, 0, 20]),
])
def test_leads_of_lanes_twenty_words_apart(lags, leads):
    alignment = run_alignment(lags, [0, 0, 0, 0], 15, 13)
    assert alignment.leads == leads
    assert alignment.delays == leads
    check_merged(alignment)


@pytest.mark.parametrize("lags, leads, delays", [
    ([0, 33, 0, 0], [33, 0, 33, 33], [32, 0, 32, 32]),
    ([33, 0, 33, 33], [0, 33, 0, 0], [0, 32, 0, 0]),
])
def test_lead_of_33_loads_32(lags, leads, delays):
    alignment = run_alignment(lags, [0, 0, 0, 0], 15, 14)
    assert alignment.leads == leads
    assert alignment.delays == delays
    check_merged(alignment)


@pytest.mark.parametrize("lags, leads", [
    ([0, 34, 0, 0], [34, 0, 34, 34]),
    ([34, 0, 34, 34], [0, 34, 0, 0]),
])
def test_lead_of_34_fails(lags, leads):
    alignment = run_alignment(lags, [0, 0, 0, 0], 11, 14)
    assert alignment.failed_attempts >= 1
    assert alignment.leads == leads
    assert alignment.delays == [0, 0, 0, 0]
    assert alignment.output == []


def test_lead_of_32_passes():
    alignment = run_alignment([0, 32, 0, 0], [0, 0, 0, 0], 15, 15)
    assert alignment.leads == [32, 0, 32, 32]
    check_merged(alignment)


def test_alignment_fails_on_large_skew():
    rng = np.random.default_rng(12)
    words = 128 * 12
    symbols, _ = common_stream(rng, 20 * words + 40)
    lanes = [[symbols[20 * k:20 * k + 20] for k in range(words)] for _ in range(4)]
    lags = [0, 0, 0, 40]
    alignment = rx.Alignment()
    for slot in range(128 * 11):
        alignment.step([lanes[lane][slot - lags[lane]] if slot >= lags[lane] else None
                        for lane in range(4)])
    assert alignment.failed_attempts >= 1
    assert alignment.output == []


# MARKER ERRORS IN THE MERGE

def merge_with_second_marker(errors):
    # lane 3's second marker word carries the errors
    rng = np.random.default_rng(17)
    merge = rx.Merge()
    results = []
    for k in range(rx.PERIOD_WORDS + 2):
        for lane in range(4):
            symbols = np.array(rx.MARKER_SYMBOLS)
            if k % rx.PERIOD_WORDS:
                symbols = rng.integers(0, 4, size=20)
            elif k and lane == 3:
                corrupt_marker(symbols, 0, errors, 1)
            assert merge.push(lane, rx.pack_decisions(symbols))
        results.append(merge.pop())
    return results


@pytest.mark.parametrize("errors, ok", [(0, True), (1, True), (2, True), (3, False)])
def test_marker_pop_tolerance(errors, ok):
    results = merge_with_second_marker(errors)
    assert all(result[1] for result in results[:rx.PERIOD_WORDS])
    assert results[rx.PERIOD_WORDS][1] == ok


@pytest.mark.parametrize("errors", [1, 2])
def test_merge_start_on_marker_with_symbol_errors(errors):
    merge = rx.Merge()
    symbols = np.array(rx.MARKER_SYMBOLS)
    corrupt_marker(symbols, 0, errors, 2)
    for lane in range(4):
        merge.push(lane, rx.pack_decisions(symbols) if lane == 1 else rx.MARKER_WORD)
    assert merge.started == [True] * 4
    merged, ok = merge.pop()
    assert ok and (merged >> 40) & ((1 << 40) - 1) == rx.pack_decisions(symbols)


@pytest.mark.parametrize("errors", [1, 2])
def test_alignment_through_marker_symbol_errors(errors):
    alignment = run_alignment([0, 5, 17, 32], [0, 3, 11, 19], 15, 18, errors)
    check_merged(alignment)


def test_no_alignment_on_three_marker_symbol_errors():
    alignment = run_alignment([0, 5, 17, 32], [0, 3, 11, 19], 11, 18, 3)
    assert not alignment.detectors[2].locked
    assert alignment.output == []


# TRAINING CONVERGENCE

def test_training_holds_lock_at_step_shift_7():
    for lane in range(rx.LANES):
        rates = tc.train(lane, step_shift=7, update_groups=12, updates=4)
        assert max(rates[1:]) <= min(rates[0], 1e-5)


def test_training_overshoots_at_step_shift_5():
    rates = tc.train(0, step_shift=5, update_groups=12, updates=1)
    assert rates[1] > 0.1 and rates[1] > 100 * rates[0]
