import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from pinplan import Group, write_plan  # noqa: E402

# The rclk side (input register, buffer storage, write pointer) fills the
# south part. Its clock and reset enter at the centre of the south edge, and
# lane_data is split around them so that the write pointer and its Gray
# synchronizers keep a free column between the two halves of the bus.
SOUTH = [
    Group("south", [r"lane_data"], 0.02, 0.46, bits=(0, 119)),
    Group("south", [r"rclk", r"rrst_n"], 0.48, 0.52),
    Group("south", [r"lane_data"], 0.54, 0.98, bits=(120, 239)),
]

# Decisions leave above the lane's merge logic at the top, the weight load
# and capture records beside the lane's banks. cclk enters at the centre.
NORTH = [
    Group("north", [r"dec_data", r"dec_valid", r"dec_ready"], 0.02, 0.30),
    Group("north", [r"dsk_delay", r"dsk_shift", r"dsk_load"], 0.32, 0.44),
    Group("north", [r"cclk", r"crst_n"], 0.48, 0.52),
    Group("north", [r"wt_valid", r"wt_addr", r"wt_data", r"wt_commit", r"wt_set", r"node_id"], 0.56, 0.68),
    Group("north", [r"cap_data", r"cap_valid", r"cap_last"], 0.70, 0.98),
]

# The ring crosses the partition from east to west at one height, so that it
# runs straight over the channel into the next lane. Scan enters at mid height.
EAST = [
    Group("east", [r"scan_in"], 0.40, 0.46),
    Group("east", [r"scan_en", r"test_mode"], 0.48, 0.52),
    Group("east", [r"rgclk", r"rgrst_n"], 0.66, 0.69),
    Group("east", [r"ring_in_data", r"ring_in_valid"], 0.70, 0.78),
]

WEST = [
    Group("west", [r"scan_out"], 0.40, 0.46),
    Group("west", [r"ring_out_data", r"ring_out_valid"], 0.70, 0.78),
]

if __name__ == "__main__":
    ports, out, vertical, horizontal = sys.argv[1:5]
    write_plan(SOUTH + NORTH + EAST + WEST, ports, out, vertical, horizontal)
