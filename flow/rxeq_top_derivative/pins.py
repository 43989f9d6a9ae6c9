"""Pin plan of the top, from the placed partitions and SRAMs of the floorplan."""

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from pinplan import read_ports  # noqa: E402

EDGE_PIN = (0.024, 0.24)        # width across the edge, depth into the die
DEC_SPACING = 0.96              # 20 M5 tracks between decision pins, less where the span is short
TRACK = 0.048
EAST_SPACING = 0.288            # 6 M4 tracks between east pins


def lef_macros(paths):
    """Size of every macro and the centre and layer of each of its pins."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))
                if shape:
                    layer, *rect = shape.groups()
                    x1, y1, x2, y2 = map(float, rect)
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2, layer)
            macros[name] = {"size": tuple(map(float, size.groups())), "pins": pins}
    return macros


def def_components(path, masters):
    """Placed instances of the given masters: name, master, origin and orientation."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    pattern = r"^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, text, re.M):
        name, master, x, y, orient = match.groups()
        if master in masters:
            found.append({"name": name.replace("\\", ""), "master": master,
                          "x": int(x) / units, "y": int(y) / units, "orient": orient})
    return found


def lane_of(name):
    return int(re.search(r"(\d+)", name).group(1))


def command(name, layer, x, y, size):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
            f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")


def main():
    ports_file, out_file, vertical, horizontal = sys.argv[1:5]
    (die_width, die_height), _tracks, ports = read_ports(ports_file)
    macros = lef_macros(os.environ["CELL_LEFS"].split())
    floorplan = Path(os.environ["INPUT"]).with_suffix(".def")
    placed = def_components(floorplan, {"rxeq_lane", "fakeram_256x64", "fakeregfile_64x64"})
    lanes = {lane_of(c["name"]): c for c in placed if c["master"] == "rxeq_lane"}
    if sorted(lanes) != [0, 1, 2, 3] or any(c["orient"] != "N" for c in lanes.values()):
        sys.exit("pins: expected u_lane0 to u_lane3 placed upright")

    def box(component):
        width, height = macros[component["master"]]["size"]
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    lines = []

    # SOUTH: LANE INPUTS
    # Each lane's samples, clock and reset enter directly under the partition pin
    # that takes them, on its layer, so the wire runs straight up.
    lane_pins = macros["rxeq_lane"]["pins"]
    for n, lane in sorted(lanes.items()):
        pairs = {"rclk": f"rclk{n}", "rrst_n": f"rrst{n}_n"}
        pairs.update({f"lane_data[{bit}]": f"lane{n}_data[{bit}]" for bit in range(240)})
        for inner, outer in pairs.items():
            x, _y, layer = lane_pins[inner]
            lines.append(command(outer, layer, lane["x"] + x, 0.0, EDGE_PIN))

    # NORTH: CORE CLOCK AND DECISIONS
    # cclk enters at the centre with its reset and dec_valid beside it. Each lane's
    # 40 decision bits leave above its own partition, between its weight bank and
    # the partition's far edge, over the lane's logic where its merge FIFO sits.
    centre = die_width / 2
    for name, offset in (("crst_n", -1), ("cclk", 0), ("dec_valid", 1)):
        lines.append(command(name, vertical, centre + offset * DEC_SPACING, die_height, EDGE_PIN))
    for weight in (c for c in placed if c["master"] == "fakeregfile_64x64"):
        n = lane_of(weight["name"])
        x1, _y1, x2, _y2 = box(weight)
        lane_x1, _, lane_x2, _ = box(lanes[n])
        if weight["orient"] in ("FN", "MY"):
            start, end = x2 + 4.0, lane_x2
        else:
            start, end = lane_x1, x1 - 4.0
        spacing = min(DEC_SPACING, int((end - start) / 39 / TRACK) * TRACK)
        if spacing < 4 * TRACK:
            sys.exit(f"pins: lane {n} has {end - start:.1f} um for its decision pins")
        first = (start + end) / 2 - 19.5 * spacing
        for bit in range(40):
            lines.append(command(f"dec_data[{40 * n + bit}]", vertical, first + bit * spacing,
                                 die_height, EDGE_PIN))

    # EAST: RING, RING CLOCK AND TEST
    # These sit on M4 beside u_lane3's own ring pins, across the strip that holds
    # the ring master.
    order = ["ring_in_data", "ring_in_valid", "rgclk", "rgrst_n", "ring_out_data", "ring_out_valid",
             "scan_en", "test_mode", "scan_in", "scan_out"]
    names = [name for name, _direction in ports]
    east = []
    for base in order:
        east += sorted((p for p in names if re.fullmatch(rf"{base}(\[\d+\])?", p)),
                       key=lambda p: int(re.search(r"\[(\d+)\]", p).group(1)) if "[" in p else -1)
    ring_height = lanes[3]["y"] + lane_pins["ring_in_data[0]"][1]
    first = ring_height - EAST_SPACING * (len(east) - 1) / 2
    if first < lanes[3]["y"] or first + EAST_SPACING * len(east) > box(lanes[3])[3]:
        sys.exit("pins: the east pins do not fit beside u_lane3")
    for index, name in enumerate(east):
        lines.append(command(name, horizontal, die_width, first + index * EAST_SPACING, EDGE_PIN[::-1]))

    placed_names = {re.search(r"-pin_name \{(\S+)\}", line).group(1) for line in lines}
    missing = sorted(set(names) - placed_names)
    if missing:
        sys.exit(f"pins: no place for {', '.join(missing[:8])}")
    Path(out_file).write_text("\n".join(lines) + "\n")
    print(f"pins: {len(lines)} ports placed")


if __name__ == "__main__":
    main()
