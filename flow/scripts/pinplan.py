import re
import sys
from dataclasses import dataclass


# A group takes the ports whose names match one of its patterns, in pattern
# order and then by bit, and spreads them evenly over its span of one edge.
# Every port must fall in exactly one group.
@dataclass
class Group:
    edge: str          # south, north, east or west
    patterns: list     # regular expressions on the port's base name
    start: float       # span along the edge, as fractions of its length
    end: float
    bits: tuple = None # first and last bit taken, where a bus is split


def read_ports(path):
    die = None
    tracks = {}
    ports = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "track":
                tracks[fields[1]] = {
                    "direction": fields[2],
                    "origin": float(fields[3]),
                    "step": float(fields[4]),
                    "width": float(fields[5]),
                }
            elif fields[0] == "port":
                ports.append((fields[1], fields[2]))
    if die is None or not ports:
        sys.exit(f"pinplan: {path} holds no die or no ports")
    return die, tracks, ports


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def assign(groups, ports):
    members = [[] for _ in groups]
    unplaced = []
    for name, _direction in ports:
        base, bit = split_name(name)
        hits = [
            (index, order)
            for index, group in enumerate(groups)
            for order, pattern in enumerate(group.patterns)
            if re.fullmatch(pattern, base)
            and (group.bits is None or group.bits[0] <= bit <= group.bits[1])
        ]
        if len({index for index, _ in hits}) != 1:
            unplaced.append(f"{name} ({len(hits)} groups)")
            continue
        index, order = hits[0]
        members[index].append((order, base, bit, name))
    if unplaced:
        sys.exit("pinplan: ports in no group or in several: " + ", ".join(unplaced))
    for group_members in members:
        group_members.sort()
    return [[name for *_key, name in group_members] for group_members in members]


def place(groups, members, die, tracks, layers, pin_length):
    """Centres on tracks, spread over each span; fails where two pins share a track."""
    width, height = die
    commands = []
    used = {}
    for group, names in zip(groups, members):
        if not names:
            continue
        layer = layers[group.edge]
        track = tracks[layer]
        length = width if group.edge in ("south", "north") else height
        span_start = group.start * length
        span = (group.end - group.start) * length
        for index, name in enumerate(names):
            along = span_start + span * (index + 0.5) / len(names)
            slot = round((along - track["origin"]) / track["step"])
            position = track["origin"] + slot * track["step"]
            key = (group.edge, slot)
            if key in used:
                sys.exit(f"pinplan: {name} and {used[key]} fall on one track of the {group.edge} edge")
            used[key] = name
            if group.edge == "south":
                centre = (position, pin_length / 2)
            elif group.edge == "north":
                centre = (position, height - pin_length / 2)
            elif group.edge == "west":
                centre = (pin_length / 2, position)
            else:
                centre = (width - pin_length / 2, position)
            if group.edge in ("south", "north"):
                size = (track["width"], pin_length)
            else:
                size = (pin_length, track["width"])
            commands.append(
                f"place_pin -pin_name {{{name}}} -layer {layer} "
                f"-location {{{centre[0]:.4f} {centre[1]:.4f}}} -pin_size {{{size[0]:.4f} {size[1]:.4f}}}"
            )
    return commands


def write_plan(groups, ports_path, out_path, vertical_layer, horizontal_layer, pin_length=0.24):
    die, tracks, ports = read_ports(ports_path)
    layers = {
        "south": vertical_layer,
        "north": vertical_layer,
        "east": horizontal_layer,
        "west": horizontal_layer,
    }
    members = assign(groups, ports)
    commands = place(groups, members, die, tracks, layers, pin_length)
    with open(out_path, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    for group, names in zip(groups, members):
        print(f"pinplan: {group.edge:5} {group.start:.3f}-{group.end:.3f} {len(names):4} pins  {' '.join(group.patterns)}")
