import argparse
import csv
import re
import sys
from collections import defaultdict

import numpy as np

UNKNOWN = 2
# A chain must show at least this many bits after its length to be judged.
MIN_COMPARED = 32


def read_record(path):
    chains = defaultdict(lambda: {"clock": "", "flops": 0, "partitions": [], "out": None})
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = chains[int(row["chain"])]
            chain["clock"] = row["clock"]
            if row["kind"] == "flop":
                chain["flops"] += 1
            elif row["kind"] == "partition":
                instance, inner = row["name"].rsplit("/", 1)
                chain["partitions"].append((instance, int(inner)))
            elif row["kind"] == "out":
                chain["out"] = row["name"]
    if not chains:
        sys.exit(f"check: {path} holds no chain")
    return dict(chains)


def expected_chains(record, partition_record):
    """Length of each chain in flops, the partitions' chains included."""
    expected = {}
    for number, chain in sorted(record.items()):
        if chain["out"] != f"scan_out[{number}]":
            sys.exit(f"check: chain {number} ends at {chain['out']}, not scan_out[{number}]")
        length = chain["flops"]
        for instance, inner in chain["partitions"]:
            if partition_record is None or inner not in partition_record:
                sys.exit(f"check: chain {number} passes {instance} chain {inner}, which no record gives")
            length += partition_record[inner]["flops"]
        expected[number] = (chain["clock"], length)
    return expected


def read_trace(path, chains):
    inputs = []
    outputs = []
    with open(path) as handle:
        for line in handle:
            driven, seen = line.split()
            if len(driven) != chains or len(seen) != chains:
                sys.exit(f"check: {path} has {len(driven)} chains, {chains} expected")
            inputs.append([int(bit) for bit in reversed(driven)])
            outputs.append([int(bit) if bit in "01" else UNKNOWN for bit in reversed(seen)])
    return np.array(inputs, dtype=np.int8), np.array(outputs, dtype=np.int8)


def measure(driven, seen):
    """Smallest delay at which the output repeats the input, and whether inverted."""
    cycles = len(seen)
    unknown = np.nonzero(seen == UNKNOWN)[0]
    first = int(unknown[-1]) + 1 if len(unknown) else 0
    for delay in range(first, cycles - MIN_COMPARED + 1):
        difference = seen[delay:] ^ driven[:cycles - delay]
        if not difference.any():
            return delay, 0, cycles - delay
        if difference.all():
            return delay, 1, cycles - delay
    return None, None, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="the level's chain record")
    parser.add_argument("--partition-record", help="the partition's chain record, for the top")
    parser.add_argument("--trace", help="shift trace; without it, print the longest chain")
    args = parser.parse_args()

    record = read_record(args.record)
    partition = read_record(args.partition_record) if args.partition_record else None
    expected = expected_chains(record, partition)
    if args.trace is None:
        print(max(length for _, length in expected.values()))
        return

    driven, seen = read_trace(args.trace, len(expected))
    failures = 0
    print("chain  clock   record  measured  inverted  compared  result")
    for number, (clock, length) in sorted(expected.items()):
        delay, inverted, compared = measure(driven[:, number], seen[:, number])
        if delay is None:
            result = "FAIL: the output never follows the input"
        elif delay != length:
            result = "FAIL: length differs from the record"
        elif inverted != length % 2:
            result = "FAIL: inversion differs from the record"
        else:
            result = "ok"
        failures += result != "ok"
        shown = "-" if delay is None else str(delay)
        flip = "-" if inverted is None else ("yes" if inverted else "no")
        print(f"{number:5d}  {clock:6s}  {length:6d}  {shown:>8s}  {flip:>8s}  {compared:8d}  {result}")
    print(f"check: {len(expected) - failures} of {len(expected)} chains pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
