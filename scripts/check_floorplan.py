#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEFS = [
    f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
] + [f"{FLOW_HOME}/platforms/asap7/lef/{name}.lef" for name in ("fakeram_256x64", "fakeregfile_64x64")]

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# TARGETS
# Utilization is standard cells and taps over the core; at the top it is the
# band's cells and SRAMs over the band. Placement comes before the clock tree and
# repair, which add a few points, so the window sits around the target.
TARGETS = {
    "rxeq_lane": {
        "aspect": (1.8, 2.2),          # height over width
        "utilization": (68.0, 76.0),
        "top_signal_layer": "M6",
        "top_supply_layer": "M6",
        "scan_chains": 6,
        "edges": {
            "south": ["rclk", "rrst_n", "lane_data*"],
            "north": ["cclk", "crst_n", "dec_*", "cap_*", "wt_*", "dsk_*", "node_id*"],
            "east": ["rgclk", "rgrst_n", "ring_in_*", "scan_en", "test_mode", "scan_in*"],
            "west": ["ring_out_*", "scan_out*"],
        },
    },
    "rxeq_top": {
        "aspect": (1.65, 1.75),        # width over height
        "utilization": (60.0, 72.0),
        "top_signal_layer": "M7",
        "scan_chains": 9,
        "channel_um": 10.0,
        "macros": {"fakeram_256x64": 8, "fakeregfile_64x64": 4},
        "edges": {
            "south": ["lane*_data*", "rclk?", "rrst?_n"],
            "north": ["dec_*", "cclk", "crst_n"],
            "east": ["ring_*", "rgclk", "rgrst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"],
        },
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(text):
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            components.append((name, entry.split()[2], None, None, None))
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            if name:
                pins.append({
                    "name": name.group(1).replace("\\", ""),
                    "x": float(place.group(1)) / units if place else None,
                    "y": float(place.group(2)) / units if place else None,
                    "layer": layer.group(1) if layer else None,
                    "use": use.group(1) if use else "SIGNAL",
                })
    return {"die": die, "rows": rows, "components": components, "pins": pins}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def footprint(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


class Result:
    """Checks in order. A failing check whose key is listed as a known miss is
    printed as MISS and not counted as a fault; it still shows in the output."""

    def __init__(self, listed=()):
        self.faults = []
        self.misses = []
        self.lines = []
        self.listed = set(listed)

    def check(self, ok, text, key=None):
        if ok:
            self.lines.append("ok    " + text)
        elif key in self.listed:
            self.lines.append("MISS  " + text + " (listed in signoff/pending)")
            self.misses.append(text)
        else:
            self.lines.append("FAIL  " + text)
            self.faults.append(text)


def judge(level, layout, settings, sizes, listed=()):
    target = TARGETS[level]
    result = Result(listed)
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0

    # OUTLINE
    aspect = height / width if level == "rxeq_lane" else width / height
    low, high = target["aspect"]
    result.check(low <= aspect <= high, f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.2f} in {low}..{high}",
                 key="aspect")

    # PLACEMENT AND AREAS
    unknown = sorted({master for _, master, *_ in layout["components"] if master not in sizes})
    result.check(not unknown, f"every master has a size ({len(unknown)} unknown: {' '.join(unknown[:5])})")
    if unknown:
        return result
    unplaced = [name for name, _, x, *_ in layout["components"] if x is None]
    result.check(not unplaced, f"every instance placed ({len(unplaced)} not)")
    if not layout["rows"]:
        result.check(False, "the layout has rows")
        return result
    core_x0 = min(row[0] for row in layout["rows"])
    core_y0 = min(row[1] for row in layout["rows"])
    core_x1 = max(row[0] + row[2] for row in layout["rows"])
    core_y1 = max(row[1] for row in layout["rows"]) + 0.270

    # ROUTING LAYERS
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    result.check(0 <= layer_index(signal_top) <= layer_index(target["top_signal_layer"]),
                 f"signal layers {settings.get('signal_layers')} end at or below {target['top_signal_layer']}")
    if "top_supply_layer" in target:
        supply = settings.get("supply_pin_layer", "")
        result.check(0 <= layer_index(supply) <= layer_index(target["top_supply_layer"]),
                     f"supply pins on {supply}, at or below {target['top_supply_layer']}")
    high_pins = [pin["name"] for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")
                 and pin["layer"] and layer_index(pin["layer"]) > layer_index(target["top_signal_layer"])]
    result.check(not high_pins, f"signal pins at or below {target['top_signal_layer']} ({len(high_pins)} above)")

    # PIN SIDES
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    misplaced = []
    for pin in signal_pins:
        wanted = [edge for edge, patterns in target["edges"].items()
                  if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        if pin["x"] is None:
            misplaced.append(f"{pin['name']} (unplaced)")
        elif not wanted:
            misplaced.append(f"{pin['name']} (no edge given)")
        elif edge_of(pin, layout["die"]) != wanted[0]:
            misplaced.append(f"{pin['name']} ({edge_of(pin, layout['die'])}, not {wanted[0]})")
    result.check(not misplaced, f"{len(signal_pins)} pins on their edges ({len(misplaced)} not: {' '.join(misplaced[:4])})")
    chains = len([pin for pin in signal_pins if pin["name"].startswith("scan_in")])
    result.check(chains == target["scan_chains"], f"{chains} scan inputs, {target['scan_chains']} chains wanted")

    # SCAN FLOPS
    excluded = settings.get("scan_exclude", "").split()
    plain = [name for name, master, *_ in layout["components"] if PLAIN_FLOP.match(master)
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    result.check(not plain, f"every flop but the synchronizers is a scan flop ({len(plain)} plain: {' '.join(plain[:3])})")

    if level == "rxeq_lane":
        cells = sum(sizes[m][0] * sizes[m][1] for _, m, *_ in layout["components"] if m in sizes)
        core = (core_x1 - core_x0) * (core_y1 - core_y0)
        utilization = 100.0 * cells / core
        low, high = target["utilization"]
        result.check(low <= utilization <= high, f"utilization {utilization:.1f}% in {low}..{high}")
        return result

    # PARTITIONS
    lanes = sorted([c for c in layout["components"] if c[1] == "rxeq_lane"], key=lambda c: c[0])
    result.check([c[0] for c in lanes] == [f"u_lane{n}" for n in range(4)], f"partitions {' '.join(c[0] for c in lanes)}")
    if len(lanes) != 4 or any(c[2] is None for c in lanes):
        return result
    boxes = []
    for name, master, x, y, orient in lanes:
        lane_width, lane_height = footprint(sizes[master], orient)
        boxes.append((x, y, x + lane_width, y + lane_height))
    result.check(all(orient == lanes[0][4] for *_, orient in lanes), "the four partitions share one orientation")
    result.check([b[0] for b in boxes] == sorted(b[0] for b in boxes), "u_lane0 to u_lane3 run from west to east")
    result.check(max(b[1] for b in boxes) - min(b[1] for b in boxes) < 0.01 and min(b[1] for b in boxes) - y0 < 10.0,
                 "partitions in one row along the south edge")
    channels = [boxes[n + 1][0] - boxes[n][2] for n in range(3)]
    result.check(all(0.0 < c <= target["channel_um"] for c in channels),
                 f"channels {' '.join(f'{c:.2f}' for c in channels)} um, at most {target['channel_um']}")
    result.check(boxes[0][0] - x0 <= target["channel_um"] and x1 - boxes[3][2] <= target["channel_um"],
                 f"side strips {boxes[0][0] - x0:.2f} and {x1 - boxes[3][2]:.2f} um, at most {target['channel_um']}")
    band_y0 = max(b[3] for b in boxes)

    # MACROS
    macros = [c for c in layout["components"] if c[1] in target["macros"]]
    for master, count in target["macros"].items():
        found = len([c for c in macros if c[1] == master])
        result.check(found == count, f"{found} of {count} {master}")
    outside = []
    facing = []
    for name, master, x, y, orient in macros:
        macro_width, macro_height = footprint(sizes[master], orient)
        if y < band_y0 - 1e-6 or y + macro_height > y1 + 1e-6 or x < x0 or x + macro_width > x1:
            outside.append(name)
        lane = [n for n, b in enumerate(boxes) if b[0] - 1e-6 <= x + macro_width / 2 <= b[2] + target["channel_um"]]
        # Every pin of both macros lies on the left edge of the LEF view, so the
        # pin edge must look into the band, not at the die edge.
        pin_side = {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(orient)
        if pin_side is None:
            facing.append(f"{name} ({orient})")
            continue
        if pin_side == "west" and x - x0 < 2.0:
            facing.append(f"{name} (pins on the die edge)")
        if pin_side == "east" and x1 - (x + macro_width) < 2.0:
            facing.append(f"{name} (pins on the die edge)")
        if not lane:
            facing.append(f"{name} (not above a partition)")
    result.check(not outside, f"every SRAM in the band ({len(outside)} outside: {' '.join(outside[:3])})")
    result.check(not facing, f"every SRAM stands upright with its pins toward the logic ({' '.join(facing[:3])})")

    # KEEP-OUTS
    halo = float(settings.get("row_halo", "0"))
    intruders = []
    for name, master, x, y, orient in macros:
        macro_width, macro_height = footprint(sizes[master], orient)
        left, bottom, right, top = x - halo + 0.05, y - halo + 0.05, x + macro_width + halo - 0.05, y + macro_height + halo - 0.05
        for other, other_master, ox, oy, oorient in layout["components"]:
            if other_master in target["macros"] or other_master == "rxeq_lane" or ox is None:
                continue
            if left < ox < right and bottom < oy < top:
                intruders.append(f"{other} near {name}")
    result.check(halo > 0 and not intruders, f"halo {halo} um around every SRAM kept clear ({len(intruders)} cells inside)")

    # PINS UNDER AND ABOVE THEIR LANES
    stray = []
    for pin in signal_pins:
        match = re.match(r"^(?:lane(\d)_data|rclk(\d)|rrst(\d)_n)", pin["name"])
        if match and pin["x"] is not None:
            lane = int(next(group for group in match.groups() if group is not None))
            if not boxes[lane][0] <= pin["x"] <= boxes[lane][2]:
                stray.append(pin["name"])
        match = re.match(r"^dec_data\[(\d+)\]", pin["name"])
        if match and pin["x"] is not None:
            lane = int(match.group(1)) // 40
            if not boxes[lane][0] - target["channel_um"] <= pin["x"] <= boxes[lane][2] + target["channel_um"]:
                stray.append(pin["name"])
    result.check(not stray, f"lane pins under their partitions and decisions above them ({len(stray)} not: {' '.join(stray[:3])})")
    cclk = [pin for pin in signal_pins if pin["name"] == "cclk"]
    result.check(bool(cclk) and abs(cclk[0]["x"] - (x0 + x1) / 2) <= 0.1 * width, "cclk at the centre of the north edge")

    # BAND UTILIZATION
    band = [(m, x, y, o) for _, m, x, y, o in layout["components"]
            if m != "rxeq_lane" and m in sizes and x is not None and y >= band_y0 - 0.5]
    band_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in band)
    band_core = (core_x1 - core_x0) * (core_y1 - band_y0)
    utilization = 100.0 * band_area / band_core
    low, high = target["utilization"]
    result.check(low <= utilization <= high, f"band utilization {utilization:.1f}% in {low}..{high}")
    return result


def load(level, def_path):
    settings = read_settings(f"flow/{level}/config.tcl")
    lefs = PLATFORM_LEFS + ([os.environ.get("LANE_LEF", "build/rxeq_lane/final/rxeq_lane.lef")] if level == "rxeq_top" else [])
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        # A view that can't be read is a failure, never a skipped size.
        sys.exit(f"FAIL  missing LEF: {' '.join(missing)}")
    sizes = read_lef_sizes(lefs)
    with open(def_path) as handle:
        text = handle.read()
    return text, settings, sizes


def self_test(level, def_path):
    """Each fault planted in the layout's text must fail the check."""
    text, settings, sizes = load(level, def_path)
    clean = judge(level, read_def(text), settings, sizes)
    faults = {}
    pin = "lane_data[7]" if level == "rxeq_lane" else "lane2_data[7]"
    die = read_def(text)["die"]
    entry = re.search(r"-\s+" + re.escape(pin) + r"\s.*?;", text, re.S)
    moved = re.sub(r"(PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+", lambda m: f"{m.group(1)} ( {int(die[2] * 1000) - 100} {int((die[1] + die[3]) * 500)} ) W", entry.group(0))
    faults["a lane pin on the east edge"] = text.replace(entry.group(0), moved)
    faults["signal layers up to M8"] = None
    flop = re.search(r"^\s*-\s+\S+\s+(SDF[HL]x\d_ASAP7_75t_\w+)", text, re.M)
    faults["a plain flop"] = text.replace(flop.group(0), flop.group(0).replace(flop.group(1), "DFFHQNx1_ASAP7_75t_R"), 1)
    if level == "rxeq_top":
        macro = re.search(r"^(\s*-\s+\S+\s+fakeram_256x64\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)", text, re.M | re.S)
        faults["an SRAM turned on its side"] = text.replace(macro.group(0), macro.group(1) + "E", 1)
        area = re.search(r"DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text)
        faults["an outline of 1.30:1"] = text.replace(
            area.group(0), f"DIEAREA ( 0 0 ) ( {area.group(1)} {int(int(area.group(1)) / 1.3)} )", 1)
    failures = 0
    for fault, bad in faults.items():
        bad_settings = dict(settings)
        if bad is None:
            bad_settings["signal_layers"] = "M2-M8"
            bad = text
        outcome = judge(level, read_def(bad), bad_settings, sizes)
        # A planted fault is caught when a check fails that passed, or fails
        # with other figures than on the clean layout.
        caught = bool(set(outcome.faults) - set(clean.faults))
        print(("caught  " if caught else "MISSED  ") + fault)
        failures += not caught
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_path")
    parser.add_argument("--self-test", action="store_true", help="plant faults and expect each to fail")
    parser.add_argument("--listed", nargs="*", default=[], choices=["aspect"],
                        help="known misses, each with a row in signoff/pending")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.level, args.def_path) else 1)
    text, settings, sizes = load(args.level, args.def_path)
    result = judge(args.level, read_def(text), settings, sizes, args.listed)
    print("\n".join(result.lines))
    passed = len(result.lines) - len(result.faults) - len(result.misses)
    print(f"{args.level}: {passed} passed, {len(result.misses)} listed misses, {len(result.faults)} failed")
    sys.exit(1 if result.faults else 0)


if __name__ == "__main__":
    main()
