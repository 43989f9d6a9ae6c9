import argparse
import re
import sys

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(?:input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r")\s*;", re.M)
REGISTER = re.compile(r"^\s*\\\$(dff|adff)\s*#\((.*?)\)\s*(\S+)\s*\((.*?)\);\n", re.S | re.M)
PARAMETER = re.compile(r"\.(\w+)\(([^()]*)\)")
CONNECTION = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")
TERM = re.compile(r"\s*(\\\S+(?=\s|$)|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?\s*|\s*(\d+)'([hbd])([0-9a-fA-FxXzZ]+)\s*")
REPLICATION = re.compile(r"\s*(\d+)\s*\{(.*)\}\s*", re.S)
FLOP = "DFFHQNx1_ASAP7_75t_R"
RESET_FLOP = "DFFASRHQNx1_ASAP7_75t_R"


def plain(name):
    return name.strip().lstrip("\\")


def escaped(name):
    return "\\" + name + " "


def read_widths(text):
    widths = {}
    for found in DECLARATION.finditer(text):
        name = plain(found.group(3))
        if found.group(1) is None:
            widths[name] = None
        else:
            widths[name] = (int(found.group(1)), int(found.group(2)))
    return widths


def constant_bits(width, base, digits):
    if re.search(r"[xXzZ]", digits):
        sys.exit("pair: an x or z in a register's data")
    value = int(digits, {"h": 16, "b": 2, "d": 10}[base])
    return ["1'b%d" % ((value >> bit) & 1) for bit in range(width)]


def top_level_parts(text):
    """Comma-separated parts of a concatenation, with nested braces kept whole."""
    parts = [""]
    depth = 0
    for character in text:
        if character == "," and depth == 0:
            parts.append("")
            continue
        depth += {"{": 1, "}": -1}.get(character, 0)
        parts[-1] += character
    return parts


def split_bits(expression, widths):
    """Bits of an expression, least significant first, as (name, index) or a constant."""
    expression = expression.strip()
    parts = [expression]
    if expression.startswith("{"):
        parts = top_level_parts(expression[1:-1])
    bits = []
    for part in reversed(parts):
        if part.strip().startswith("{"):
            bits += split_bits(part, widths)
            continue
        repeated = REPLICATION.fullmatch(part)
        if repeated:
            bits += split_bits("{" + repeated.group(2) + "}", widths) * int(repeated.group(1))
            continue
        found = TERM.fullmatch(part)
        if not found:
            sys.exit(f"pair: cannot read '{part.strip()}'")
        if found.group(4):
            bits += constant_bits(int(found.group(4)), found.group(5), found.group(6))
            continue
        name = plain(found.group(1))
        if name not in widths:
            sys.exit(f"pair: no declaration of {name}")
        declared = widths[name]
        if found.group(2) is None:
            if declared is None:
                bits.append((name, None))
                continue
            high, low = declared
        else:
            high = int(found.group(2))
            low = int(found.group(3)) if found.group(3) else high
        step = 1 if high >= low else -1
        bits += [(name, index) for index in range(low, high + step, step)]
    return bits


def bit_text(bit):
    if isinstance(bit, str):
        return bit
    name, index = bit
    return escaped(name) if index is None else f"{escaped(name)}[{index}]"


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def netlist_registers(path):
    """Flip-flop instances of the netlist by their source name, the tag after '$_' dropped."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:SDF|DFF)\w*_ASAP7_\w+\s+\\?(\S+)", line)
            if found:
                instance = found.group(1)
                source = instance.split("$_")[0]
                registers[source] = instance
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("netlist")
    parser.add_argument("result")
    options = parser.parse_args()

    with open(options.reference) as handle:
        text = handle.read()
    widths = read_widths(text)
    registers = netlist_registers(options.netlist)
    paired = set()
    unpaired = []
    serial = 0

    def rewrite(found):
        nonlocal serial
        kind, parameters, cell = found.group(1), dict(PARAMETER.findall(found.group(2))), found.group(3)
        pins = dict(CONNECTION.findall(found.group(4)))
        if parameters.get("CLK_POLARITY") != "1'h1":
            sys.exit(f"pair: {cell} takes the falling edge")
        data = split_bits(pins["D"], widths)
        stored = split_bits(pins["Q"], widths)
        if len(data) != len(stored):
            sys.exit(f"pair: {cell} has data and output of unlike widths")
        lines = []
        if kind == "adff":
            reset = pins["ARST"].strip() + " "
            value = re.fullmatch(r"\s*\d+'([hbd])(\w+)\s*", parameters["ARST_VALUE"])
            if not value:
                sys.exit(f"pair: {cell} has a reset value that cannot be read")
            values = constant_bits(len(stored), value.group(1), value.group(2))
            if parameters["ARST_POLARITY"] == "1'h1":
                serial += 1
                lines.append(f"  wire pair_reset_{serial};\n  assign pair_reset_{serial} = ~{reset};\n")
                reset = f"pair_reset_{serial}"
        for position, (source, target) in enumerate(zip(data, stored)):
            name = bit_name(target)
            instance = registers.get(name)
            if instance is None or instance in paired:
                unpaired.append(name)
                serial += 1
                instance = f"pair_unpaired_{serial}"
            paired.add(instance)
            serial += 1
            inverted = f"pair_qn_{serial}"
            lines.append(f"  wire {inverted};\n")
            if kind == "adff":
                clear, preset = (reset, "1'b1") if values[position] == "1'b0" else ("1'b1", reset)
                lines.append(f"  {RESET_FLOP} {escaped(instance)}(.CLK({pins['CLK'].strip() + ' '}), .D({bit_text(source)}), "
                             f".RESETN({clear}), .SETN({preset}), .QN({inverted}));\n")
            else:
                lines.append(f"  {FLOP} {escaped(instance)}(.CLK({pins['CLK'].strip() + ' '}), .D({bit_text(source)}), "
                             f".QN({inverted}));\n")
            lines.append(f"  assign {bit_text(target)} = ~{inverted};\n")
        return "".join(lines)

    text, count = REGISTER.subn(rewrite, text)
    if re.search(r"\\\$(?:dffe|sdff|aldff|dlatch|sr|ff)\b", text):
        sys.exit("pair: the reference holds a register kind that is not paired")
    with open(options.result, "w") as handle:
        handle.write(text)
    print(f"pair: {count} register cells, {len(paired) - len(unpaired)} bits named as in the netlist, "
          f"{len(unpaired)} without a netlist flip-flop")
    for name in unpaired[:20]:
        print(f"pair: no flip-flop for {name}")


if __name__ == "__main__":
    main()
