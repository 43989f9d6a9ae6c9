import os
import sys

import numpy as np

import rxeq_model as rx

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
HIDDEN = 2

# Each lane's stream is cyclic with 4,096 rclk words (64 marker periods), so a
# testbench can replay it for any run length and stay word-aligned. A longer
# stream would take the committed data past a few megabytes.
RCLK_WORDS = 4096
STREAM_SYMBOLS = RCLK_WORDS * rx.SAMPLES_PER_RCLK_WORD
WORDS = STREAM_SYMBOLS // rx.SYMBOLS_PER_WORD

LEVEL_GAIN = 8.0
NOISE_SIGMA = 1.2
CHANNELS = [  # pre-cursor, post-cursor
    (0.06, 0.16),
    (0.07, 0.15),
    (0.05, 0.14),
    (0.04, 0.17),
]
SEED = 20250

TRAIN_RECORDS = 512
TRAIN_LANE = 0


# CHANNEL STREAM

def transmit_symbols(rng):
    symbols = rng.integers(0, 4, size=STREAM_SYMBOLS, dtype=np.int64)
    marker = np.array(rx.MARKER_SYMBOLS, dtype=np.int64)
    for start in range(0, STREAM_SYMBOLS, rx.PERIOD_SYMBOLS):
        symbols[start:start + rx.SYMBOLS_PER_WORD] = marker
    return symbols


def marker_positions(symbols, cyclic=True):
    if cyclic:
        symbols = np.concatenate([symbols, symbols[:rx.SYMBOLS_PER_WORD - 1]])
    windows = np.lib.stride_tricks.sliding_window_view(symbols, rx.SYMBOLS_PER_WORD)
    differ = np.count_nonzero(windows != np.array(rx.MARKER_SYMBOLS), axis=1)
    return np.nonzero(differ <= rx.MARKER_TOLERANCE)[0]


def channel_samples(symbols, channel, rng):
    pre, post = channel
    levels = (2 * symbols - 3).astype(np.float64)
    received = levels + pre * np.roll(levels, -1) + post * np.roll(levels, 1)
    noisy = LEVEL_GAIN * received + rng.normal(0.0, NOISE_SIGMA, size=len(levels))
    return np.clip(np.rint(noisy), -32, 31).astype(np.int64)


# FILE WRITERS

def write_hex(name, values, digits):
    with open(os.path.join(CASES, name), "w", newline="\n") as handle:
        for value in values:
            handle.write(f"{rx.to_unsigned(value, 4 * digits):0{digits}x}\n")


def rclk_words(samples):
    per_word = rx.SAMPLES_PER_RCLK_WORD
    return [rx.pack_samples(samples[i:i + per_word]) for i in range(0, len(samples), per_word)]


def symbol_words(symbols):
    per_word = rx.SYMBOLS_PER_WORD
    return [rx.pack_decisions(symbols[i:i + per_word]) for i in range(0, len(symbols), per_word)]


# FIGURES

def decision_errors(d, symbols):
    stream = d.reshape(-1)[2:]
    return int(np.count_nonzero(stream != symbols[:len(stream)])), len(stream)


def squared_error(windows, weights):
    e = rx.forward(windows, weights)["e"]
    return int(np.sum(e * e))


def fractional_squared_error(windows, masters, hidden):
    y = rx.real_outputs(windows, np.array(masters) / (1 << rx.MASTER_FRACTION_BITS), hidden)
    e = y - 512 * (2 * rx.slicer(y) - 3)
    return float(np.sum(e * e))


def main():
    os.makedirs(CASES, exist_ok=True)
    rng = np.random.default_rng(SEED)
    default = rx.WeightSet.default(HIDDEN)
    lanes = []

    # lane streams and forward golden
    for lane, channel in enumerate(CHANNELS):
        symbols = transmit_symbols(rng)
        expected = np.arange(0, STREAM_SYMBOLS, rx.PERIOD_SYMBOLS)
        if not np.array_equal(marker_positions(symbols), expected):
            sys.exit(f"lane {lane}: marker found away from its places")
        samples = channel_samples(symbols, channel, rng)
        windows = rx.stream_windows(samples, WORDS)
        result = rx.forward(windows, default)

        # The lock detector sees decisions, so they must match only at the markers too.
        decided = result["d"].reshape(-1)[2:]
        if not np.array_equal(marker_positions(decided, cyclic=False), expected):
            sys.exit(f"lane {lane}: decisions match the marker away from its places")

        write_hex(f"lane{lane}_in.hex", rclk_words(samples), 60)
        write_hex(f"lane{lane}_sym.hex", symbol_words(symbols), 10)
        write_hex(f"lane{lane}_dec_set0.hex", [rx.pack_decisions(d) for d in result["d"]], 10)
        write_hex(f"lane{lane}_err_set0.hex", [rx.pack_errors(err) for err in result["err"]], 25)

        wrong, total = decision_errors(result["d"], symbols)
        print(f"lane {lane}: {wrong} of {total} decisions wrong ({wrong / total:.2e}) with set 0")
        lanes.append((symbols, samples, windows, result))

    # training records
    _, _, windows, result = lanes[TRAIN_LANE]
    records = []
    for r in range(TRAIN_RECORDS):
        k = rx.RECORD_INTERVAL * r
        records.append(rx.Record(windows[k], result["err"][k], 0, r & 0xFF))
    words = [record.pack() for record in records]
    write_hex("train_records.hex", words, 64)

    # training golden
    trainer = rx.LaneTrainer(HIDDEN, rx.DEFAULT_UPDATE_GROUPS, rx.DEFAULT_STEP_SHIFT)
    folds = []
    for record in records:
        if trainer.push(record) is not None:
            folds.append((list(trainer.bank.masters), trainer.bank.weight_vector()))
    expect = [value for sums in trainer.issued_groups for value in sums]
    for masters, weights in folds:
        expect += masters + weights
    write_hex("train_expect.hex", expect, 16)
    print(f"train: {len(trainer.issued_groups)} groups, {len(folds)} folds, "
          f"weights after the first fold {folds[0][1]}")

    # direction of the first update
    start = rx.WeightBank(HIDDEN).masters
    moved = folds[0][0]
    before = fractional_squared_error(windows, start, HIDDEN)
    after = fractional_squared_error(windows, moved, HIDDEN)
    print(f"train: lane {TRAIN_LANE} sum of e^2 {before:.6e} with set 0, "
          f"{after:.6e} with the first fold's masters unrounded ({after / before - 1:+.3e})")
    accumulated = [sum(sums[p] for sums in trainer.issued_groups[:rx.DEFAULT_UPDATE_GROUPS])
                   for p in range(rx.parameter_count(HIDDEN))]
    symbols = lanes[TRAIN_LANE][0]
    before = squared_error(windows, default)
    wrong_before, total = decision_errors(rx.forward(windows, default)["d"], symbols)
    for step_shift in (rx.DEFAULT_STEP_SHIFT, 6):
        bank = rx.WeightBank(HIDDEN)
        for p, value in enumerate(accumulated):
            bank.accumulate(p, value)
        bank.fold(step_shift)
        after = squared_error(windows, bank.weights())
        wrong_after, _ = decision_errors(rx.forward(windows, bank.weights())["d"], symbols)
        print(f"train: STEP_SHIFT {step_shift} weights {bank.weight_vector()} "
              f"sum of e^2 {before} -> {after}, "
              f"decisions wrong {wrong_before} -> {wrong_after} of {total}")


if __name__ == "__main__":
    main()
