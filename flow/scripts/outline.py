import argparse
import json
import math
import re
import sys
from pathlib import Path

# The die is snapped to whole sites and M3 to M7 tracks in x, and to whole
# rows and M4 and M5 tracks in y, so that copies stepped by whole dies keep
# every track aligned.
STEP_X = 1.728
STEP_Y = 2.16


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*(?:;#.*)?$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell figures of the scan stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    args = parser.parse_args()

    figures = json.loads(Path(args.cells).read_text())
    settings = read_settings(args.settings)
    target = settings["target_utilization"] / 100
    aspect = settings["aspect_ratio"]
    margin = settings["core_margin"]
    # Utilization counts standard cells, taps included, and macros over the core.
    area = figures["cell_area_um2"] + figures["macro_area_um2"]

    # Core (w - 2m) by (a w - 2m) holds area / target.
    core_area = area / target
    b = 2 * margin * (1 + aspect)
    c = 4 * margin * margin - core_area
    width = (b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect)
    die_width = round(width / STEP_X) * STEP_X
    die_height = round(aspect * die_width / STEP_Y) * STEP_Y
    proposed = area / ((die_width - 2 * margin) * (die_height - 2 * margin))

    print(f"cell and macro area  {area:10.1f} um2 ({figures['cells']} cells, {figures['flops']} flops, {figures['taps']} taps)")
    print(f"proposed die         {die_width:.3f} x {die_height:.3f} um, utilization {100 * proposed:.1f}%")

    width_now = settings.get("die_width", 0)
    height_now = settings.get("die_height", 0)
    if width_now <= 0:
        print("outline not frozen yet")
        return 0
    now = area / ((width_now - 2 * margin) * (height_now - 2 * margin))
    print(f"frozen die           {width_now:.3f} x {height_now:.3f} um, utilization {100 * now:.1f}%")
    if abs(100 * (now - target)) > args.tolerance:
        print(f"outline misses the target utilization of {100 * target:.0f}% by more than {args.tolerance} points")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
