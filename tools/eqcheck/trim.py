import argparse
import re
import sys


def drop_outputs(text, names):
    match = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit("trim: no module header")
    ports = [port.strip() for port in match.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    header = ",\n    ".join(kept)
    text = text[:match.start(1)] + header + text[match.end(1):]
    for name in names:
        declaration = re.compile(r"\boutput\s+((?:logic\s+|wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;")
        text, count = declaration.subn(lambda found: "wire " + found.group(1).replace("logic ", "") + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"trim: no output {name}")
    return text


def box_pin_width(boxes, module, pin):
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", boxes, re.S)
    if not body:
        sys.exit(f"trim: no box {module}")
    declaration = re.search(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?" + re.escape(pin) + r"\s*;", body.group(1))
    if not declaration:
        sys.exit(f"trim: box {module} has no input {pin}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def tie_box_pins(text, module, pin, width):
    instance = re.compile(r"(^\s*" + re.escape(module) + r"\s+(?:#\s*\(.*?\)\s*)?\S+\s*\()(.*?)(\)\s*;)", re.S | re.M)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
    total = 0

    def tie(found):
        nonlocal total
        body, count = connection.subn(f".{pin}({width}'h0)", found.group(2))
        if count != 1:
            sys.exit(f"trim: an instance of {module} has {count} connections of {pin}")
        total += 1
        return found.group(1) + body + found.group(3)

    text = instance.sub(tie, text)
    return text, total


def swap_first_cell(text, old, new):
    instance = re.compile(r"^(\s*)" + re.escape(old) + r"(_\w+)(\s+)(\S+)(\s*\()", re.M)
    found = instance.search(text)
    if not found:
        sys.exit(f"trim: no instance of {old}")
    print(f"trim: {found.group(4)} changed from {old}{found.group(2)} to {new}{found.group(2)}")
    return text[:found.start()] + found.expand(r"\1" + new + r"\2\3\4\5") + text[found.end():]


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def swap_deep_cell(text, prefix, old, new):
    """Swap the first OLD cell whose logic cones begin and end only at flip-flops under PREFIX."""
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    drivers = {}
    readers = {}
    for found in instance.finditer(text):
        cell, name = found.group(1), found.group(2)
        if cell == "module":
            continue
        pins = [(pin, net.strip()) for pin, net in connection.findall(found.group(3))]
        cells[name] = (cell, pins, found)
        for pin, net in pins:
            if pin in OUTPUT_PINS and "_ASAP7_" in cell:
                drivers[net] = name
            else:
                readers.setdefault(net, []).append(name)

    def register(name):
        cell = cells[name][0]
        return cell.startswith(("DFF", "SDF")) and "_ASAP7_" in cell

    def inside(name):
        return register(name) and name.lstrip("\\").startswith(prefix)

    def stop(name):
        cell = cells[name][0]
        return "_ASAP7_" not in cell or cell.startswith(("DFF", "SDF", "ICG", "TIE"))

    def cone_inside(start, forward):
        seen = {start}
        stack = [start]
        while stack:
            cell, pins, _ = cells[stack.pop()]
            for pin, net in pins:
                if (pin in OUTPUT_PINS) != forward:
                    continue
                neighbours = readers.get(net, []) if forward else [drivers.get(net)]
                if not neighbours or None in neighbours:
                    return False
                for neighbour in neighbours:
                    if stop(neighbour):
                        if not inside(neighbour):
                            return False
                    elif neighbour not in seen:
                        seen.add(neighbour)
                        stack.append(neighbour)
        return True

    for name, (cell, pins, found) in cells.items():
        if not cell.startswith(old + "_"):
            continue
        if cone_inside(name, True) and cone_inside(name, False):
            print(f"trim: {name} under {prefix} changed from {cell} to {new}{cell[len(old):]}")
            start = found.start(1)
            return text[:start] + new + text[start + len(old):]
    sys.exit(f"trim: no {old} lies wholly under {prefix}")


def invert_port_buffer(text, port):
    buffer = re.compile(r"^(\s*)BUF(x\w+)(\s+)(\S+)(\s*\(\.A\([^()]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)", re.M)
    found = buffer.search(text)
    if not found:
        sys.exit(f"trim: no buffer drives {port}")
    print(f"trim: {found.group(4)} driving {port} changed from BUF{found.group(2)} to INV{found.group(2)}")
    return text[:found.start()] + found.expand(r"\1INV\2\3\4\5") + text[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("result")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--boxes")
    parser.add_argument("--tie-box-pin", action="append", default=[], metavar="MODULE.PIN")
    parser.add_argument("--swap-first-cell", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--invert-port-buffer", metavar="PORT")
    parser.add_argument("--swap-deep-cell", nargs=3, metavar=("PREFIX", "OLD", "NEW"))
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()
    if options.drop_output:
        text = drop_outputs(text, options.drop_output)
    if options.tie_box_pin:
        with open(options.boxes) as handle:
            boxes = handle.read()
        for item in options.tie_box_pin:
            module, pin = item.split(".")
            text, count = tie_box_pins(text, module, pin, box_pin_width(boxes, module, pin))
            if count == 0:
                sys.exit(f"trim: no instance of {module}")
            print(f"trim: {pin} of {count} instances of {module} tied low")
    if options.swap_first_cell:
        text = swap_first_cell(text, *options.swap_first_cell)
    if options.swap_deep_cell:
        text = swap_deep_cell(text, *options.swap_deep_cell)
    if options.invert_port_buffer:
        text = invert_port_buffer(text, options.invert_port_buffer)
    with open(options.result, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
