#!/usr/bin/env python3
"""Cells, registers and area of the top's units, and the top's utilization by region."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLATFORM_LEFS  # noqa: E402

TECH_LEF = os.path.join(os.path.dirname(PLATFORM_LEFS[0]), "asap7sc7p5t_28_R_1x_220121a.lef")

# UNITS
# First match wins. The engine is u_train.u_bp in the release and
# u_train.g_engine[n].u_bp in the derivative.
UNITS = [
    (r"u_merge\.g_lane\[(\d)\]\.u_fifo\.", "merge fifo", "lane"),
    (r"u_merge\.", "merge control", None),
    (r"u_align\.g_lane\[(\d)\]\.u_detect\.", "align detect", "lane"),
    (r"u_align\.", "align control", None),
    (r"g_lane\[(\d)\]\.u_capwr\.", "capture writer", "lane"),
    (r"g_lane\[(\d)\]\.(?:train_record|window_signal|beat|tail)", "capture writer", "lane"),
    (r"u_train\.g_lane\[(\d)\]\.u_wbank\.", "bank controller", "lane"),
    (r"u_train\.g_lane\[(\d)\]\.u_wupd\.", "weight update", "lane"),
    (r"u_train\.g_lane\[(\d)\]\.", "train lane", "lane"),
    (r"u_train\.(?:g_engine\[(\d)\]\.)?u_bp\.u_fetch\.", "engine fetch", "engine"),
    (r"u_train\.(?:g_engine\[(\d)\]\.)?u_bp\.u_group\.", "engine group sums", "engine"),
    (r"u_train\.(?:g_engine\[(\d)\]\.)?u_bp\.g_slot\[\d+\]\.", "engine slots", "engine"),
    (r"u_train\.(?:g_engine\[(\d)\]\.)?u_bp\.(?:g_pair\[\d+\]|u_triple)\.", "engine gradient", "engine"),
    (r"u_train\.(?:g_engine\[(\d)\]\.)?u_bp\.", "engine lines", "engine"),
    (r"u_train\.", "train control", None),
    (r"u_ring_master\.g_copy\[(\d)\]\.u_copy\.", "status copy", "lane"),
    (r"u_ring_master\.u_xfer\.", "ring handshake", None),
    (r"u_ring_master\.u_node\.", "ring node", None),
    (r"u_ring_master\.", "ring control", None),
    (r"(?:c_rst|ring_rst|train_rst|running_status|u_crst_sync\.|u_rgrst_sync\.|g_lane\[\d\]\.rst"
     r"|dropped_status\[|restarts_status\[|locked_status\[)", "top control", None),
]
UNIT_ORDER = [unit for _, unit, _ in UNITS]
UNIT_RULES = [(re.compile(pattern), unit, kind) for pattern, unit, kind in UNITS]

# Names the flow gives to cells it adds
ADDED = [
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(?:load_slew|rebuffer|wire|max_length|split)\d+$"), "repair"),
    (re.compile(r"^remap\d+$"), "remap"),
    (re.compile(r"^(?:input|output)\d+$"), "port buffers"),
    (re.compile(r"^clkbuf_|^clkload\d+$"), "clock tree"),
    (re.compile(r"^(?:TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)"), "taps"),
    (re.compile(r"^scan_buffer_\d+$"), "scan buffers"),
    (re.compile(r"^FILLER_"), "fill"),
    (re.compile(r"^u_lane\d_\d+$"), "tie cells"),
]
ATTRIBUTED = {"hold", "repair", "remap"}
ANONYMOUS = re.compile(r"^_\d+_$")
FLOP = re.compile(r"^(?:DFF|SDF|ASYNC_DFF|DHL|DLL)")
PARTITION = "rxeq_lane"
SRAMS = ("fakeram_256x64", "fakeregfile_64x64")


class Fault(Exception):
    pass


def read_lef(paths):
    sizes, directions, site = {}, {}, None
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and macro is None and site and len(words) >= 4:
                    sizes.setdefault("__site__", (float(words[1]), float(words[3])))
                elif words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[(macro, re.sub(r"\[\d+\]$", "", pin))] = words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = pin = None
    if "__site__" not in sizes:
        raise Fault(f"no site size in {paths[0]}")
    return sizes, directions


def is_output(directions, master, pin):
    key = (master, re.sub(r"\[\d+\]$", "", pin))
    if key not in directions:
        raise Fault(f"pin {master}/{pin} has no direction in the LEFs")
    return directions[key] == "OUTPUT"


# NETLIST

def read_verilog(path):
    text = open(path).read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        raise Fault(f"{path}: {len(modules)} modules, a flat netlist has one")
    ranges, ports = {}, {}
    for kind, left, right, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if left:
                ranges[name] = (int(left), int(right))
            if kind != "wire":
                ports[name] = kind

    def bits(token):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:].replace(" ", "")
        token = token.replace(" ", "")
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", token):
            raise Fault(f"{path}: constant {token} on a pin")
        if token in ranges and not token.endswith("]"):
            low, high = sorted(ranges[token])
            return [f"{token}[{n}]" for n in range(low, high + 1)]
        return [token]

    cells = {}
    body = text[text.index(";", text.index("module")) + 1:]
    for match in re.finditer(r"^\s{2}(\S+)\s+(\\\S+|\S+)\s*\((.*?)\n\s*\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module", "endmodule", "assign"):
            continue
        pins = []
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)", connections, re.S):
            net = net.strip()
            if net.startswith("{"):
                tokens = [t for t in net.strip("{} \n").split(",")]
                for token in tokens:
                    pins.extend((pin, bit) for bit in bits(token))
            elif net:
                pins.extend((pin, bit) for bit in bits(net))
        cells[name.lstrip("\\")] = (master, pins)
    leftover = re.sub(r"^\s*(input|output|wire)\s[^;]*;", "", body, flags=re.M)
    leftover = re.sub(r"^\s{2}(\S+)\s+(\\\S+|\S+)\s*\((.*?)\n\s*\);", "", leftover, flags=re.M | re.S)
    leftover = leftover.replace("endmodule", "").strip()
    if leftover:
        raise Fault(f"{path}: unparsed text: {leftover[:120]!r}")
    port_bits = {}
    for name, kind in ports.items():
        for bit in bits(name):
            port_bits[bit] = kind
    return cells, port_bits


# LAYOUT

def read_def(path):
    cells, places, ports, rows = {}, {}, {}, []
    units = die = None
    section = None
    net = None
    entry = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [float(v) for v in re.findall(r"-?\d+", stripped)]
                    die = [v / units for v in values[:4]]
                elif stripped.startswith("ROW "):
                    match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", stripped)
                    if not match:
                        raise Fault(f"{path}:{number}: unparsed row")
                    site, x, y, count_x, count_y, step_x, step_y = match.groups()
                    if int(count_y) != 1:
                        raise Fault(f"{path}:{number}: row of more than one site high")
                    rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
                elif re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                    entry = ""
                continue
            if stripped == f"END {section}":
                if section == "NETS" and net is not None:
                    net = None
                if entry.strip():
                    raise Fault(f"{path}:{number}: {section} entry without its end")
                section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                entry += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = entry.split()
                entry = ""
                if words[0] != "-":
                    raise Fault(f"{path}:{number}: unparsed {section} entry")
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
                    if not place:
                        raise Fault(f"{path}:{number}: component {name} is not placed")
                    cells[name] = (words[2], [])
                    places[name] = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
                else:
                    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", " ".join(words))
                    if not direction:
                        raise Fault(f"{path}:{number}: pin {name} has no direction")
                    ports[name] = direction.group(1).lower()
                continue
            # NETS: connections come before the first '+' of an entry
            if stripped.startswith("- "):
                words = stripped.split()
                net = words[1].replace("\\", "")
                collecting = True
                stripped = " ".join(words[2:])
            elif net is None:
                raise Fault(f"{path}:{number}: unparsed net line")
            if collecting:
                head = stripped
                if "+" in head or ";" in head:
                    head = re.split(r"\+|;", head)[0]
                    collecting = False
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    instance = instance.replace("\\", "")
                    if instance == "PIN":
                        continue
                    if instance not in cells:
                        raise Fault(f"{path}:{number}: net {net} names unknown cell {instance}")
                    cells[instance][1].append((pin, net))
                for port in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", head):
                    port = port.replace("\\", "")
                    if port not in ports:
                        raise Fault(f"{path}:{number}: net {net} names unknown pin {port}")
                    cells.setdefault("__ports__", ("__ports__", []))[1].append((port, net))
            if stripped.endswith(";"):
                net = None
    if section is not None:
        raise Fault(f"{path}: ends inside {section}")
    if units is None or die is None:
        raise Fault(f"{path}: no units or die area")
    port_pins = cells.pop("__ports__", ("", []))[1]
    # A port's net takes the port's own name in the flat netlist
    port_nets = {port: net for port, net in port_pins}
    return {"cells": cells, "places": places, "ports": ports, "port_nets": port_nets,
            "rows": rows, "die": die}


# ATTRIBUTION

def unit_of(name):
    for rule, unit, kind in UNIT_RULES:
        match = rule.match(name)
        if match:
            index = match.group(1) if kind and match.groups() else None
            return unit, (f"{kind} {index}" if index is not None else None)
    return None


def classify(name, master, synthesized):
    if master == PARTITION:
        return "partition"
    if name in synthesized or master in SRAMS:
        return "synthesized"
    for rule, kind in ADDED:
        if rule.match(name):
            return kind
    base = re.match(r"^(.*)_\d+$", name)
    if base and base.group(1) in synthesized:
        return "tie" if master.startswith("TIE") else "clone"
    raise Fault(f"cell {name} ({master}) neither synthesized nor of a known added kind")


def attribute(cells, kinds, directions, port_directions, port_nets):
    """Returns the unit of every cell. Named cells take their unit from their
    name. Every other cell that carries logic takes the unit of the nearest named
    cells in its fan-out, by majority at the least depth, and failing those,
    of its fan-in."""
    units = {}
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        kind = kinds[name]
        if kind in ("fill", "taps"):
            continue
        for pin, net in pins:
            if is_output(directions, master, pin):
                if net in drivers:
                    raise Fault(f"net {net} has two drivers")
                drivers[net] = name
            else:
                sinks[net].append(name)
    for port, direction in port_directions.items():
        if direction == "input":
            drivers.setdefault(port_nets.get(port, port), "__port__")

    anchors = {}
    for name, (master, pins) in cells.items():
        if kinds[name] not in ("synthesized", "clone", "tie") or ANONYMOUS.match(name):
            continue
        found = unit_of(name)
        if found is not None:
            anchors[name] = found
        elif kinds[name] == "synthesized" and master not in SRAMS:
            raise Fault(f"cell {name} matches no unit")
    units.update(anchors)

    floating = [name for name, kind in kinds.items()
                if kind in {"synthesized", "clone", "tie"} | ATTRIBUTED and name not in anchors
                and cells[name][0] not in SRAMS]
    fanout = {name: [s for pin, net in cells[name][1] if is_output(directions, cells[name][0], pin)
                     for s in sinks.get(net, [])] for name in floating}
    fanin = {name: [drivers[net] for pin, net in cells[name][1]
                    if not is_output(directions, cells[name][0], pin) and net in drivers] for name in floating}
    floating_set = set(floating)

    def nearest(graph):
        result = {}
        for start in floating:
            if start in result:
                continue
            stack = [(start, iter(graph[start]))]
            visiting = {start}
            while stack:
                node, children = stack[-1]
                child = next(children, None)
                if child is None:
                    stack.pop()
                    visiting.discard(node)
                    best, votes = None, collections.Counter()
                    for other in graph[node]:
                        if other in anchors:
                            depth, unit = 1, collections.Counter({anchors[other]: 1})
                        elif other in result and result[other][0] is not None:
                            depth, unit = result[other][0] + 1, result[other][1]
                        else:
                            continue
                        if best is None or depth < best:
                            best, votes = depth, collections.Counter(unit)
                        elif depth == best:
                            votes.update(unit)
                    result[node] = (best, votes)
                    continue
                if child in floating_set and child not in result and child not in visiting:
                    visiting.add(child)
                    stack.append((child, iter(graph[child])))
        return result

    forward = nearest(fanout)
    backward = nearest(fanin)
    split = 0
    for name in floating:
        depth, votes = forward[name]
        if depth is None:
            depth, votes = backward[name]
        if depth is None:
            units[name] = ("unattributed", None)
            continue
        ranked = sorted(votes.items(), key=lambda item: (-item[1], UNIT_ORDER.index(item[0][0]), str(item[0][1])))
        if len({unit for unit, _ in votes}) > 1:
            split += 1
        units[name] = ranked[0][0]
    return units, split


# REPORT

def area(sizes, master):
    if master not in sizes:
        raise Fault(f"master {master} not in the LEFs")
    width, height = sizes[master]
    return width * height


def tally(cells, kinds, units, sizes):
    table = collections.defaultdict(lambda: collections.Counter())
    instances = collections.defaultdict(lambda: collections.Counter())
    for name, (master, _) in cells.items():
        kind = kinds[name]
        cell_area = area(sizes, master)
        if master in SRAMS:
            unit, instance, column = "SRAMs", None, "own"
        elif kind in ("synthesized", "clone", "tie") and name in units and units[name][0] != "unattributed":
            unit, instance = units[name]
            column = "own" if kind == "synthesized" else "added"
        elif kind in ATTRIBUTED:
            unit, instance = units[name]
            column = "added"
        elif kind == "partition":
            unit, instance, column = "partitions", None, "own"
        elif kind == "synthesized":
            unit, instance, column = "unattributed", None, "own"
        else:
            unit, instance, column = kind, None, "own"
        flop = 1 if FLOP.match(master) else 0
        for target in [table[unit]] + ([instances[(unit, instance)]] if instance else []):
            target[column + " cells"] += 1
            target[column + " area"] += cell_area
            target[column + " flops"] += flop if column == "own" else 0
            if column == "added":
                target[kind + " cells"] += 1
                target[kind + " area"] += cell_area
    return table, instances


def print_units(table, instances, split, per_instance):
    header = f"{'unit':26}{'cells':>8}{'flops':>8}{'um2':>10}{'added':>8}{'added_um2':>11}{'hold':>7}{'repair':>8}{'remap':>7}{'tie':>7}"
    print(header)
    order = UNIT_ORDER + ["SRAMs", "partitions", "clock tree", "port buffers", "scan buffers", "tie cells", "taps", "fill", "unattributed"]
    seen = []
    for unit in order:
        if unit in seen or unit not in table:
            continue
        seen.append(unit)
        rows = [(unit, table[unit])]
        if per_instance:
            rows += [(f"  {instance}", counts) for (name, instance), counts in sorted(instances.items()) if name == unit]
        for label, counts in rows:
            print(f"{label:26}{counts['own cells']:8d}{counts['own flops']:8d}{counts['own area']:10.1f}"
                  f"{counts['added cells']:8d}{counts['added area']:11.1f}{counts['hold cells']:7d}"
                  f"{counts['repair cells']:8d}{counts['remap cells']:7d}{counts['tie cells']:7d}")
    for unit in table:
        if unit not in order:
            raise Fault(f"unit {unit} has no row")
    logic = [u for u in UNIT_ORDER if u in table]
    total = collections.Counter()
    for unit in logic:
        total.update(table[unit])
    print(f"{'top units in all':26}{total['own cells']:8d}{total['own flops']:8d}{total['own area']:10.1f}"
          f"{total['added cells']:8d}{total['added area']:11.1f}{total['hold cells']:7d}"
          f"{total['repair cells']:8d}{total['remap cells']:7d}{total['tie cells']:7d}")
    print(f"cells attributed by a split vote: {split}")


def regions(layout, kinds, sizes):
    site_height = sizes["__site__"][1]
    places = layout["places"]
    boxes = []
    for name, (master, _) in layout["cells"].items():
        if master == PARTITION:
            x, y, orient = places[name]
            width, height = sizes[master]
            if orient not in ("N", "FN", "S", "FS"):
                raise Fault(f"partition {name} turned ({orient})")
            boxes.append((x, y, x + width, y + height))
    if len(boxes) != 4:
        raise Fault(f"{len(boxes)} partitions, four wanted")
    bottom, top = min(b[1] for b in boxes), max(b[3] for b in boxes)
    east = max(b[2] for b in boxes)
    rows = layout["rows"]
    core_x0 = min(x for x, _, _ in rows)
    core_x1 = max(x + width for x, _, width in rows)
    core_y0 = min(y for _, y, _ in rows)
    core_y1 = max(y for _, y, _ in rows) + site_height

    def region_of(x, y):
        if y >= top - 1e-6:
            return "band"
        if y < bottom - 1e-6:
            return "south"
        if x >= east - 1e-6:
            return "east"
        return "other"

    rectangles = {
        "band": (core_x0, top, core_x1, core_y1),
        "south": (core_x0, core_y0, core_x1, bottom),
        "east": (east, bottom, core_x1, top),
    }
    row_area = collections.Counter()
    for x, y, width in rows:
        row_area[region_of(x, y)] += width * site_height
    cells = collections.Counter()
    srams = collections.Counter()
    fill = collections.Counter()
    for name, (master, _) in layout["cells"].items():
        kind = kinds[name]
        if kind == "partition":
            continue
        x, y, orient = places[name]
        region = region_of(x, y)
        if master in SRAMS:
            srams[region] += area(sizes, master)
        elif kind == "fill":
            fill[region] += area(sizes, master)
        else:
            cells[region] += area(sizes, master)
    if cells["other"] or row_area["other"] or srams["other"]:
        raise Fault(f"cells or rows beside the partitions outside the east strip "
                    f"({cells['other']:.1f} um2 of cells, {row_area['other']:.1f} um2 of rows)")
    print(f"partitions from y {bottom:.3f} to {top:.3f} um, east edge at x {east:.3f} um")
    print(f"core from ({core_x0:.3f}, {core_y0:.3f}) to ({core_x1:.3f}, {core_y1:.3f}) um")
    print(f"{'region':10}{'cells_um2':>11}{'srams_um2':>11}{'rows_um2':>11}{'core_um2':>11}{'fill_um2':>10}"
          f"{'cells/rows':>12}{'all/core':>10}")
    groups = [("band", ["band"]), ("south", ["south"]), ("east", ["east"]), ("together", ["band", "south", "east"])]
    for label, members in groups:
        cell_area = sum(cells[m] for m in members)
        sram_area = sum(srams[m] for m in members)
        rows_sum = sum(row_area[m] for m in members)
        core = sum((rectangles[m][2] - rectangles[m][0]) * (rectangles[m][3] - rectangles[m][1]) for m in members)
        fill_area = sum(fill[m] for m in members)
        if rows_sum == 0 and cell_area > 0:
            raise Fault(f"{label}: cells but no rows")
        by_rows = f"{100 * cell_area / rows_sum:11.1f}%" if rows_sum else f"{'no rows':>12}"
        by_core = f"{100 * (cell_area + sram_area) / core:9.1f}%" if core > 0 else f"{'-':>10}"
        print(f"{label:10}{cell_area:11.1f}{sram_area:11.1f}{rows_sum:11.1f}{core:11.1f}{fill_area:10.1f}{by_rows}{by_core}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilog", required=True, help="synthesized netlist of the level")
    parser.add_argument("--def", dest="layout", help="placed or routed DEF of the level")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--instances", action="store_true", help="also a row per lane and engine")
    parser.add_argument("--regions", action="store_true", help="utilization of the band and strips")
    args = parser.parse_args()

    try:
        sizes, directions = read_lef([TECH_LEF] + PLATFORM_LEFS + [args.partition_lef])
        synth_cells, port_bits = read_verilog(args.verilog)
        synthesized = set(synth_cells)
        if args.layout:
            layout = read_def(args.layout)
            cells, ports, port_nets = layout["cells"], layout["ports"], layout["port_nets"]
        else:
            layout = None
            cells, ports, port_nets = synth_cells, port_bits, {}
        kinds = {name: classify(name, master, synthesized) for name, (master, _) in cells.items()}
        if args.regions:
            if layout is None:
                raise Fault("--regions needs --def")
            regions(layout, kinds, sizes)
            return 0
        units, split = attribute(cells, kinds, directions, ports, port_nets)
        table, instances = tally(cells, kinds, units, sizes)
        print_units(table, instances, split, args.instances)
    except (Fault, OSError, ValueError, KeyError, AttributeError, IndexError) as fault:
        print(f"unit_area: {type(fault).__name__}: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
