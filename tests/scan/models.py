import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", re.M)
# Physical cells that write_verilog may list without connections.
EMPTY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavoured(text, flavour):
    return text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--sequential", required=True, help="behaviour of the sequential cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    defined = set()

    # COMBINATIONAL CELLS
    # The kit models RVT only. Each file repeats the sequential primitives,
    # which no combinational cell uses, so they are left out.
    for group in LIBRARY_GROUPS:
        matches = sorted(Path(args.platform).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(matches) != 1:
            sys.exit(f"models: expected one {group} model file in {args.platform}, found {len(matches)}")
        text = PRIMITIVE.sub("", matches[0].read_text())
        for flavour in FLAVOURS:
            model = flavoured(text, flavour)
            path = out / f"{group}_{flavour}.v"
            path.write_text(model)
            written.append(path)
            defined.update(MODULE.findall(model))

    # SEQUENTIAL CELLS
    text = Path(args.sequential).read_text()
    for flavour in FLAVOURS:
        model = flavoured(text, flavour)
        path = out / f"sequential_{flavour}.v"
        path.write_text(model)
        written.append(path)
        defined.update(re.findall(r"^`\w+\((\w+)\)", model, re.M))

    # PHYSICAL CELLS AND CHECK
    used = set()
    for netlist in args.netlists:
        used.update(INSTANCE.findall(Path(netlist).read_text()))
    empty = sorted(name for name in used - defined if EMPTY.match(name))
    missing = sorted(used - defined - set(empty))
    if missing:
        sys.exit(f"models: no model for {len(missing)} cells: {' '.join(missing)}")
    path = out / "physical.v"
    path.write_text("".join(f"module {name};\nendmodule\n" for name in empty))
    written.append(path)

    (out / "models.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"models: {len(used)} cell types in the netlists, models in {out}")


if __name__ == "__main__":
    main()
