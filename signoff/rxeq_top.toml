include = "signoff/rxeq_top.limits.toml"
design = "designs/rxeq_top.json"

[files]
synth = "build/rxeq_top/1_synth.v"
def = "build/rxeq_top/final/rxeq_top.def"
gds = "build/rxeq_top/final/rxeq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "rxeq_lane"
lef = "build/rxeq_lane/final/rxeq_lane.lef"
gds = "build/rxeq_lane/final/rxeq_lane.gds"
lib = { slow = "build/rxeq_lane/final/rxeq_lane_slow.lib", typical = "build/rxeq_lane/final/rxeq_lane_typical.lib", fast = "build/rxeq_lane/final/rxeq_lane_fast.lib" }

# Shift keeps the func port budgets
[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# Scan chains are stitched in the layout, after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop but the synchronizers for a scan flop and stitches the chains by location; scan_en holds them in functional mode"
