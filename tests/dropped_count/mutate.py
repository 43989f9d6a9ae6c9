"""Write a copy of the derivative top whose dropped-record status of one lane
has its register's bit 9 held at 0 at the output.

usage: python3 tests/dropped_count/mutate.py LANE OUTPUT
"""

import sys

TOP = "rtl/derivative/rxeq_top.sv"


def edit(text, old, new):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"dropped count: the text to change is found {count} times in {TOP}, not once: {old!r}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in "0123" or len(sys.argv[1]) != 1:
        print(__doc__, file=sys.stderr)
        return 2
    lane = sys.argv[1]
    with open(TOP) as f:
        text = f.read()

    # The register keeps its D side and only its output bit is held, as in
    # the sign-off run's mutant.
    text = edit(text, "  logic [3:0][15:0] dropped_status;\n",
                "  logic [3:0][15:0] dropped_status;\n  logic [3:0][15:0] dropped_held;\n")
    text = edit(text, "      dropped_status[n] <= dropped[n];\n    end\n",
                "      dropped_held[n] <= dropped[n];\n    end\n\n"
                f"    assign dropped_status[n] = n == {lane} ? {{dropped_held[n][15:10], 1'b0, dropped_held[n][8:0]}}\n"
                "                                     : dropped_held[n];\n")

    with open(sys.argv[2], "w") as f:
        f.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
