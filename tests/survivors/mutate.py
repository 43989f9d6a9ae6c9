"""Write RTL copies that carry the mutants which survived the release runs.

Each copy changes one instance, the one that the sign-off run named, and
leaves every other instance on the committed RTL. A mutated module is written
under a new name (suffix _m) and its parent copy instantiates it there only.
Every edit must find its text exactly once, or the script stops with an error.

usage: python3 tests/survivors/mutate.py BUILD_DIR
writes BUILD_DIR/<mutant>/*.sv and BUILD_DIR/<mutant>.f for each mutant and
BUILD_DIR/clean.f for the committed RTL.
"""

import json
import os
import sys

RTL = "rtl"
MODELS = [
    "tb/macros/fakeram_256x64.sv",
    "tb/macros/fakeregfile_64x64.sv",
    "tb/cells/ICGx1_ASAP7_75t_R.sv",
    "tb/rxeq_ref_pkg.sv",
    "tb/rxeq_tb.sv",
    "tests/survivors/survivors_tb.sv",
]


class EditError(Exception):
    pass


def read(name):
    with open(os.path.join(RTL, name)) as f:
        return f.read()


def edit(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise EditError(f"{what}: the text to change is found {count} times, not once: {old!r}")
    return text.replace(old, new)


def rename(text, module, what):
    return edit(text, f"module {module} ", f"module {module}_m ", what)


def top_with(lane):
    """rxeq_top with one partition instance built from rxeq_lane_m."""
    return edit(read("rxeq_top.sv"), f"  rxeq_lane {lane} (", f"  rxeq_lane_m {lane} (", f"rxeq_top {lane}")


def lane_token_reset():
    # lane 0: rxeq_lane.sv, the core reset no longer clears the commit token
    what = "token reset"
    text = rename(read("rxeq_lane.sv"), "rxeq_lane", what)
    text = edit(text, "      token <= '0;\n", "", what)
    text = edit(text, "      token <= {token[4:3], attach};\n", "", what)
    text = edit(text, "  rxeq_wregs #(",
                "  always_ff @(posedge cclk) begin\n    token <= {token[4:3], attach};\n  end\n\n  rxeq_wregs #(",
                what)
    return {"rxeq_lane_m.sv": text, "rxeq_top.sv": top_with("u_lane0")}


def lane_crst_stage():
    # lane 0: the core reset synchronizer's first stage held at 1
    what = "synchronizer stage"
    sync = rename(read("rxeq_rst_sync.sv"), "rxeq_rst_sync", what)
    sync = edit(sync, "      stage <= {stage[0], 1'b1};", "      stage <= {1'b1, 1'b1};", what)
    lane = rename(read("rxeq_lane.sv"), "rxeq_lane", what)
    lane = edit(lane, "  rxeq_rst_sync u_crst_sync (", "  rxeq_rst_sync_m u_crst_sync (", what)
    return {"rxeq_rst_sync_m.sv": sync, "rxeq_lane_m.sv": lane, "rxeq_top.sv": top_with("u_lane0")}


def lane_attach(both=False):
    # lane 0: the weight registers' current set follows the token's set on
    # every cycle, not only on attach; with both, have_set does too (the
    # comparison's control, which is not a drawn mutant)
    what = "attach"
    wregs = rename(read("rxeq_wregs.sv"), "rxeq_wregs", what)
    if both:
        wregs = edit(wregs, "      if (attach) begin\n        have_set <= 1'b1;",
                     "      if (1'b1) begin\n        have_set <= 1'b1;", what)
    else:
        wregs = edit(wregs, "      if (attach) begin\n        have_set <= 1'b1;\n        current_set <= token_set;\n      end\n",
                     "      if (attach) begin\n        have_set <= 1'b1;\n      end\n      current_set <= token_set;\n", what)
    lane = rename(read("rxeq_lane.sv"), "rxeq_lane", what)
    lane = edit(lane, "  rxeq_wregs #(", "  rxeq_wregs_m #(", what)
    return {"rxeq_wregs_m.sv": wregs, "rxeq_lane_m.sv": lane, "rxeq_top.sv": top_with("u_lane0")}


def eb_overflow_late():
    # top: lane 2's elastic buffer with the overflow_late register's output inverted
    what = "overflow_late"
    eb = rename(read("rxeq_eb.sv"), "rxeq_eb", what)
    eb = edit(eb, "  logic overflow_late;\n",
              "  logic overflow_late;\n  logic overflow_late_q;\n\n  assign overflow_late = !overflow_late_q;\n", what)
    eb = edit(eb, "    overflow_late <= overflow_cclk;", "    overflow_late_q <= overflow_cclk;", what)
    lane = rename(read("rxeq_lane.sv"), "rxeq_lane", what)
    lane = edit(lane, "  rxeq_eb #(", "  rxeq_eb_m #(", what)
    return {"rxeq_eb_m.sv": eb, "rxeq_lane_m.sv": lane, "rxeq_top.sv": top_with("u_lane2")}


def align_delay_command():
    # top: lane 0's alignment detector loads dsk_delay from its target on every cycle
    what = "delay_command"
    detect = rename(read("rxeq_align_detect.sv"), "rxeq_align_detect", what)
    detect = edit(detect, "      end else if (delay_command) begin\n        dsk_delay <= delay_target;",
                  "      end else if (1'b1) begin\n        dsk_delay <= delay_target;", what)
    align = read("rxeq_align.sv")
    start = "    rxeq_align_detect u_detect (\n"
    if align.count(start) != 1:
        raise EditError(f"{what}: the detector instance is found {align.count(start)} times, not once")
    first = align.index(start)
    last = align.index("    );\n", first) + len("    );\n")
    instance = align[first:last]
    indented = "".join("  " + line + "\n" for line in instance.splitlines())
    both = ("    if (n == 0) begin : g_mutant\n" + indented.replace("rxeq_align_detect u_detect", "rxeq_align_detect_m u_detect")
            + "    end else begin : g_clean\n" + indented + "    end\n")
    align = align[:first] + both + align[last:]
    return {"rxeq_align_detect_m.sv": detect, "rxeq_align.sv": align}


MUTANTS = {
    "lane_token_reset": lane_token_reset,
    "lane_crst_stage": lane_crst_stage,
    "lane_attach": lane_attach,
    "eb_overflow_late": eb_overflow_late,
    "align_delay_command": align_delay_command,
    "control_attach_both": lambda: lane_attach(both=True),
}


def file_list(replaced, folder):
    with open("designs/rxeq_top.json") as f:
        design = json.load(f)["files"]
    lines = []
    for path in design:
        name = os.path.basename(path)
        lines.append(os.path.join(folder, name) if name in replaced else path)
    for name in sorted(replaced):
        if os.path.join(RTL, name) not in design:
            lines.append(os.path.join(folder, name))
    return lines + MODELS


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    build = sys.argv[1]
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(build, "clean.f"), "w") as f:
        f.write("\n".join(file_list({}, "")) + "\n")
    for name, make in MUTANTS.items():
        try:
            files = make()
        except EditError as error:
            print(f"survivors: {error}", file=sys.stderr)
            return 1
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(folder, file_name), "w") as f:
                f.write(text)
        with open(os.path.join(build, name + ".f"), "w") as f:
            f.write("\n".join(file_list(files, folder)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
