#!/usr/bin/env python3
"""East-west demand and supply of the top's band.

Counts the nets that cross vertical lines in the band, by the units at their
ends, and the horizontal tracks on M2, M4 and M6 at each line. On a routed DEF
a net crosses a line where one of its horizontal wires in the band spans it; on
a placed DEF, where the x-extent of its pins in the band spans it.
"""

import argparse
import collections
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
HORIZONTAL = ("M2", "M4", "M6")

# unit of a named instance, first match wins
UNIT_RULES = [
    (r"^u_lane(\d)$", "lane{0}"),
    (r"^g_lane\\\[(\d)\\\]\.u_capwr\.", "capwr{0}"),
    (r"^u_train\.g_lane\\\[(\d)\\\]\.u_wbank\.", "wbank{0}"),
    (r"^u_train\.g_lane\\\[(\d)\\\]\.u_wupd\.", "wupd{0}"),
    (r"^u_train\.g_lane\\\[(\d)\\\]\.", "trainlane{0}"),
    (r"^u_train\.g_engine\\\[\d\\\]\.u_bp\.u_fetch\.", "fetch"),
    (r"^u_train\.g_engine\\\[\d\\\]\.u_bp\.", "engine"),
    (r"^u_train\.u_bp\.u_fetch\.", "fetch"),
    (r"^u_train\.u_bp\.", "engine"),
    (r"^u_train\.", "train"),
    (r"^u_train_tile(\d)\.", "tile{0}"),
    (r"^u_tile(\d)\.", "tile{0}"),
    (r"^u_align\.g_lane\\\[(\d)\\\]\.", "detect{0}"),
    (r"^u_align\.", "align"),
    (r"^u_merge\.g_lane\\\[(\d)\\\]\.", "fifo{0}"),
    (r"^u_merge\.", "merge"),
    (r"^u_ring_master\.u_xfer\.", "xfer"),
    (r"^u_ring_master\.", "ringmaster"),
    (r"^u_\w*rst_sync\.", "reset"),
    (r"^(c_rst|train_rst|ring_rst|g_lane\\\[\d\\\]\.rst)\$", "reset"),
    (r"^g_status\\\[(\d)\\\]\.", "status{0}"),
    (r"^(locked_status|dropped_status|running_status|restarts_status)", "status"),
]

# bus of a crossing, from the pair of units at its ends (digits taken out)
BUS_RULES = [
    ("clock", lambda a: "clock" in a),
    ("scan", lambda a: "scan" in a),
    ("reset", lambda a: "reset" in a),
    ("capture reads", lambda a: a & {"capwr"} and a & {"fetch", "engine"}),
    ("weight stream to engine", lambda a: a & {"wupd"} and a & {"fetch", "engine"}),
    ("status to ring master", lambda a: a & {"xfer", "ringmaster"} and a - {"xfer", "ringmaster", "port"}),
    ("accumulates", lambda a: a & {"wbank", "trainlane", "tile"} and a & {"engine", "fetch"}),
    ("engine internal", lambda a: a <= {"engine", "fetch", "unresolved"} and a & {"engine", "fetch"}),
    ("capture writes", lambda a: a & {"capwr"} and a & {"lane"}),
    ("weight loads", lambda a: a & {"wupd", "trainlane"} and a & {"lane"}),
    ("merge", lambda a: a & {"fifo", "merge"}),
    ("alignment", lambda a: a & {"detect", "align"}),
    ("ring", lambda a: a & {"ringmaster", "xfer"} or a == {"lane"}),
    ("training control", lambda a: a & {"wupd", "wbank", "trainlane", "train"}),
]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unit_of(name):
    for pattern, label in UNIT_RULES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def is_named(name):
    return "." in name or "$_" in name or re.match(r"^u_lane\d$", name) is not None


class Design:
    def __init__(self, path):
        self.die = None
        self.units = 1000
        self.place = {}
        self.nets = {}
        self.wires = collections.defaultdict(list)
        self.pins = {}
        self.tracks = {}
        self.blocks = []
        self.straps = collections.defaultdict(list)
        self.read(path)

    def read(self, path):
        section = None
        net = None
        special = None
        layer = None
        statement = ""
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                    elif words[0] == "TRACKS" and words[1] == "Y":
                        self.tracks.setdefault(words[-2], []).append((int(words[2]), int(words[4]), int(words[6])))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement += " " + line.strip()
                    if not statement.rstrip().endswith(";"):
                        continue
                    parts = statement.split()
                    statement = ""
                    if parts[0] != "-" or parts[1].startswith(("FILLER", "TAP", "PHY_EDGE")):
                        continue
                    at = parts.index("(")
                    self.place[parts[1]] = (int(parts[at + 1]), int(parts[at + 2]), parts[2])
                elif section == "PINS":
                    statement += " " + line.strip()
                    if not statement.rstrip().endswith(";"):
                        continue
                    parts = statement.split()
                    statement = ""
                    if "PLACED" in parts or "FIXED" in parts:
                        at = parts.index("PLACED") if "PLACED" in parts else parts.index("FIXED")
                        self.pins[parts[1]] = (int(parts[at + 2]), int(parts[at + 3]))
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1]
                        self.nets[net] = []
                        layer = None
                    self.read_connections(net, line)
                    self.read_wires(self.wires[net], line)
                elif section == "SPECIALNETS":
                    self.read_wires(self.straps["special"], line, width=True)
        if self.die is None:
            sys.exit("crossings: no DIEAREA in %s" % path)
        if not self.nets:
            sys.exit("crossings: no nets in %s" % path)

    def read_connections(self, net, line):
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
            if inst == "PIN":
                self.nets[net].append(("PIN", pin))
            elif not re.match(r"^-?\d+$", inst) and inst != "*":
                self.nets[net].append((inst, pin))

    def read_wires(self, store, line, width=False):
        match = re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d)\s+(\d+\s+)?(?:\+\s+\w+\s+\w+\s+)*"
                          r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", line)
        if not match:
            return
        layer, size, x1, y1, x2, y2 = match.groups()
        if layer not in HORIZONTAL or x2 == "*" or (y2 != "*" and int(y2) != int(y1)):
            return
        x1, y1, x2 = int(x1), int(y1), int(x2)
        store.append((layer, min(x1, x2), max(x1, x2), y1, int(size) if size else 0))


def crossing_labels(design, net, depth=4):
    """Units at both ends of a net, looking through unnamed cells.

    A net whose only inputs are scan inputs is a scan net. Otherwise scan
    inputs are left out, since every functional output also feeds one.
    """
    inputs = [(inst, pin) for inst, pin in design.nets.get(net, [])
              if inst != "PIN" and pin not in OUTPUT_PINS]
    if inputs and all(pin == "SI" for _, pin in inputs):
        return {"scan"}
    labels = set()
    seen = {net}
    frontier = [(net, 0)]
    while frontier:
        current, level = frontier.pop()
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                labels.add("port:" + pin)
                continue
            if pin == "SI":
                continue
            if pin == "SE":
                labels.add("scan")
                continue
            if is_named(inst):
                unit = unit_of(inst) or "top"
                labels.add(unit)
                continue
            if inst.startswith("clkbuf") or pin in ("CLK",):
                labels.add("clock")
                continue
            if level >= depth:
                labels.add("unresolved")
                continue
            for other in design.cell_nets.get(inst, []):
                if other not in seen:
                    seen.add(other)
                    frontier.append((other, level + 1))
    return labels


def classify(labels):
    kinds = set()
    for label in labels:
        if label.startswith("port:"):
            name = label[5:]
            if name.startswith(("scan", "test_mode")):
                kinds.add("scan")
            elif name.startswith("ring") or name.startswith("rg"):
                kinds.add("ringmaster")
            elif name.startswith("crst"):
                kinds.add("reset")
            else:
                kinds.add("port")
        else:
            kinds.add(re.sub(r"\d+$", "", label))
    for bus, rule in BUS_RULES:
        if rule(kinds):
            return bus
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--band", type=float, required=True, help="lower edge of the band, um")
    parser.add_argument("--lines", required=True, help="name=x_um,... vertical lines")
    parser.add_argument("--macros", default="fakeram,fakeregfile", help="macro cell prefixes")
    parser.add_argument("--strip", type=float, help="west edge of a strip beside the partitions, um, whose pins count")
    parser.add_argument("--show", help="list the nets of one bus on stderr")
    parser.add_argument("--placed", action="store_true", help="count pin spans, not wires")
    args = parser.parse_args()

    design = Design(args.def_file)
    scale = design.units
    band = int(round(args.band * scale))
    strip = int(round(args.strip * scale)) if args.strip is not None else None
    top = design.die[3]
    lines = []
    for item in args.lines.split(","):
        name, x = item.split("=")
        lines.append((name, int(round(float(x) * scale))))

    design.cell_nets = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                design.cell_nets[inst].append(net)

    counts = {name: collections.Counter() for name, _ in lines}
    by_layer = {name: collections.Counter() for name, _ in lines}
    for net, connections in design.nets.items():
        if args.placed:
            points = []
            for inst, pin in connections:
                if inst == "PIN":
                    if pin in design.pins:
                        points.append(design.pins[pin])
                elif inst in design.place:
                    points.append(design.place[inst][:2])
            points = [p for p in points if p[1] >= band or (strip is not None and p[0] >= strip)]
            if len(points) < 2:
                continue
            low = min(p[0] for p in points)
            high = max(p[0] for p in points)
            crossing = {name: "placed" for name, x in lines if low < x < high}
        else:
            crossing = {}
            for layer, x1, x2, y, _ in design.wires.get(net, []):
                if y < band:
                    continue
                for name, x in lines:
                    if x1 < x < x2:
                        crossing.setdefault(name, layer)
        if not crossing:
            continue
        labels = crossing_labels(design, net)
        bus = classify(labels)
        if args.show and bus == args.show:
            print(net, sorted(labels), file=sys.stderr)
        for name, layer in crossing.items():
            counts[name][bus] += 1
            by_layer[name][layer] += 1

    buses = sorted({bus for c in counts.values() for bus in c}, key=lambda b: -sum(c[b] for c in counts.values()))
    print("Nets crossing each line in the band (y >= %.3f um)%s" % (args.band, " from pin spans" if args.placed else ""))
    print("%-26s" % "bus" + "".join("%10s" % name for name, _ in lines))
    for bus in buses:
        print("%-26s" % bus + "".join("%10d" % counts[name][bus] for name, _ in lines))
    print("%-26s" % "total" + "".join("%10d" % sum(counts[name].values()) for name, _ in lines))
    if not args.placed:
        for layer in HORIZONTAL:
            print("%-26s" % ("  on " + layer) + "".join("%10d" % by_layer[name][layer] for name, _ in lines))

    # SUPPLY
    macro_spans = []
    for inst, (x, y, cell) in design.place.items():
        if cell.startswith(tuple(args.macros.split(","))):
            macro_spans.append((inst, x, y, cell))
    print()
    print("Horizontal tracks at each line between y = %.3f um and the die top" % args.band)
    print("%-26s" % "layer" + "".join("%10s" % name for name, _ in lines))
    for layer in HORIZONTAL:
        if layer not in design.tracks:
            sys.exit("crossings: no TRACKS Y for %s" % layer)
        all_tracks = sorted(start + i * step for start, count, step in design.tracks[layer] for i in range(count))
        step = min(b - a for a, b in zip(all_tracks, all_tracks[1:]) if b > a)
        free = []
        covered = []
        for name, x in lines:
            tracks = [t for t in all_tracks if band <= t <= top]
            blocked = set()
            for layer_s, x1, x2, y, width in design.straps["special"]:
                if layer_s == layer and x1 <= x <= x2:
                    for t in tracks:
                        if abs(t - y) < width / 2 + step / 2:
                            blocked.add(t)
            under_macro = 0
            for inst, mx, my, cell in macro_spans:
                size = MACRO_SIZES.get(cell.split("_")[0] + "_" + cell.split("_")[1], None)
                if size is None:
                    continue
                w, h = (int(size[0] * scale), int(size[1] * scale))
                if mx <= x <= mx + w:
                    for t in tracks:
                        if my <= t <= my + h:
                            under_macro += 1
                            if layer != "M6":
                                blocked.add(t)
            free.append(len(tracks) - len(blocked))
            covered.append(under_macro)
        print("%-26s" % (layer + " free") + "".join("%10d" % f for f in free))
        print("%-26s" % (layer + " over macros") + "".join("%10d" % c for c in covered))


MACRO_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_64x64": (8.36, 28.0)}

if __name__ == "__main__":
    main()
