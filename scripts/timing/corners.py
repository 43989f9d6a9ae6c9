import argparse
import csv
import sys
from pathlib import Path


def read_rows(path):
    with open(path, newline="") as source:
        return list(csv.DictReader(source, delimiter="\t"))


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Gray buses and clock trees of the flat runs, corners side by side")
    parser.add_argument("reports", type=Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    buses = {}
    clocks = {}
    for corner in args.corners:
        prefix = args.reports / f"{args.mode}_{corner}"
        for kind, table in (("gray_bus", buses), ("clock_tree", clocks)):
            path = Path(f"{prefix}.{kind}.tsv")
            if not path.is_file():
                print(f"corners: cannot read {path}; run the flat timing at the {corner} corner first")
                return 2
            for row in read_rows(path):
                key = (row["part"], row["bus"]) if kind == "gray_bus" else row["clock"]
                table.setdefault(key, {})[corner] = row

    note = f"Mode {args.mode}, from {args.reports}, in ps."
    bus_rows = []
    for (part, bus), by_corner in sorted(buses.items()):
        cells = [part, bus]
        for corner in args.corners:
            row = by_corner.get(corner)
            cells.append(f"{row['delay_ps']} / {row['spread_ps']}" if row else "none")
        bus_rows.append(cells)
    clock_rows = []
    for clock, by_corner in sorted(clocks.items()):
        cells = [clock]
        for corner in args.corners:
            row = by_corner.get(corner)
            cells.append(f"{row['late_max_ps']} / {row['skew_ps']}" if row else "none")
        clock_rows.append(cells)

    text = "\n\n".join([
        note,
        "Gray pointers, worst bit delay / bus spread:",
        list_table(["part", "bus"] + args.corners, bus_rows),
        "Clock trees over every leaf, insertion / skew:",
        list_table(["clock"] + args.corners, clock_rows),
    ]) + "\n"
    if args.output:
        args.output.write_text(text)
    print(text, end="")
    missing = [cells for cells in bus_rows + clock_rows if "none" in cells]
    return 2 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
