#!/usr/bin/env python3
"""Global-route overflow of a congestion report, binned by x and by y."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0, help="bin width, um")
    args = parser.parse_args()

    by_x = collections.Counter()
    by_y = collections.Counter()
    kinds = collections.Counter()
    kind = None
    congestion = None
    with open(args.report) as handle:
        for line in handle:
            match = re.match(r"violation type: (\w+) congestion", line)
            if match:
                kind = match.group(1)
                continue
            match = re.search(r"congestion:(\d+)", line)
            if match:
                congestion = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if kind is None or congestion is None:
                    sys.exit("congestion_bins: bbox without type or figure: " + line.strip())
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                by_x[(kind, int(x // args.bin))] += congestion
                by_y[(kind, int(y // args.bin))] += congestion
                kinds[kind] += congestion
                kind = congestion = None
    if not kinds:
        sys.exit("congestion_bins: no overflow entries in " + args.report)
    for name, table in (("x", by_x), ("y", by_y)):
        print("overflow by %s (bins of %.0f um)" % (name, args.bin))
        for kind in sorted(kinds):
            bins = sorted(b for k, b in table if k == kind)
            cells = ["%d-%d:%d" % (b * args.bin, (b + 1) * args.bin, table[(kind, b)]) for b in bins]
            print("  %s %d: %s" % (kind, kinds[kind], " ".join(cells)))


if __name__ == "__main__":
    main()
