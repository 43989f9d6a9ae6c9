import argparse
import csv
import re
import sys
from pathlib import Path


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("record")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--positions", type=int, nargs=2, default=(100, 200))
    args = parser.parse_args()

    names = {}
    with open(args.record) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if int(row["chain"]) == args.chain and row["kind"] == "flop":
                names[int(row["position"])] = row["name"]
    flops = [names.get(position) for position in args.positions]
    if None in flops:
        sys.exit(f"mutate: chain {args.chain} has no flops at {args.positions}")

    text = Path(args.netlist).read_text()
    spans = []
    for flop in flops:
        start = text.find(verilog_name(flop))
        if start < 0:
            sys.exit(f"mutate: {flop} is not in {args.netlist}")
        end = text.index(";", start)
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
        if pin is None:
            sys.exit(f"mutate: {flop} has no SI connection")
        spans.append(pin)
    first, second = sorted(spans, key=lambda match: match.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    Path(args.out).write_text(text)
    print(f"mutate: SI of {flops[0]} and {flops[1]} swapped")


if __name__ == "__main__":
    main()
