import argparse
import os

import numpy as np

import rxeq_model as rx

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
HIDDEN = 2

# The train run shows each new set taking effect about 1,100 words after the
# last record of its update, while the engine works through the full bank.
SWITCH_LAG = 1100
START_WORD = 300


# LANE STREAM

def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle]


def lane_stream(lane):
    samples = np.concatenate([rx.unpack_samples(word) for word in read_hex(f"lane{lane}_in.hex")])
    symbols = np.concatenate([rx.unpack_decisions(word) for word in read_hex(f"lane{lane}_sym.hex")])
    return samples, symbols


def windows(samples, words):
    words = np.asarray(words, dtype=np.int64)
    index = 20 * words[:, None] - 4 + np.arange(rx.WINDOW_SAMPLES)[None, :]
    return samples[index % len(samples)]


def symbol_error_rate(samples, symbols, weights):
    words = np.arange(len(samples) // rx.SYMBOLS_PER_WORD)
    decided = rx.forward(windows(samples, words), weights)["d"].reshape(-1)
    sent = (20 * words[:, None] - 2 + np.arange(rx.SYMBOLS_PER_WORD)[None, :]).reshape(-1)
    return np.count_nonzero(decided != symbols[sent % len(symbols)]) / len(decided)


# TRAINING

def train(lane, step_shift, update_groups, updates, lag=SWITCH_LAG, start=START_WORD):
    """Symbol error rate of set 0 and of the set after each update, on the whole stream.

    Every 16th word from the start word becomes a record, with the errors of
    the set that the word uses, and each new set takes effect lag words after
    the record that completed its update.
    """
    samples, symbols = lane_stream(lane)
    trainer = rx.LaneTrainer(HIDDEN, update_groups, step_shift)
    rates = [symbol_error_rate(samples, symbols, trainer.sets[0])]
    current = 0
    pending = None
    switch_word = None
    word = start
    while trainer.updates < updates:
        if pending is not None and word >= switch_word:
            current, pending = pending, None
        if (word - start) % rx.RECORD_INTERVAL == 0:
            window = windows(samples, [word])[0]
            err = rx.forward(window, trainer.sets[current])["err"]
            update = trainer.push(rx.Record(window, err, current, 0))
            if update is not None:
                pending, weights = update
                switch_word = word + lag
                rates.append(symbol_error_rate(samples, symbols, weights))
        word += 1
    return rates


def main():
    parser = argparse.ArgumentParser(description="symbol error rate of each lane after each weight update")
    parser.add_argument("--step-shift", type=int, default=7)
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--updates", type=int, default=8)
    parser.add_argument("--lanes", default="0,1,2,3")
    parser.add_argument("--lag", type=int, default=SWITCH_LAG)
    parser.add_argument("--start", type=int, default=START_WORD)
    args = parser.parse_args()
    print(f"STEP_SHIFT {args.step_shift}, UPD_GROUPS {args.groups}, switch {args.lag} words after the update")
    for lane in (int(value) for value in args.lanes.split(",")):
        rates = train(lane, args.step_shift, args.groups, args.updates, args.lag, args.start)
        print(f"lane {lane}: " + " ".join(f"{100 * rate:.3f}" for rate in rates))


if __name__ == "__main__":
    main()
