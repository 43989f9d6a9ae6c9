include = "signoff/rxeq_lane.limits.toml"
design = "designs/rxeq_lane.json"

[files]
synth = "build/rxeq_lane/1_synth.v"
def = "build/rxeq_lane/6_place.def"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_lane.shift.sdc"]
[[timing.port]]
name = "lane_data*"
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cap_*"
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wt_*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dsk_*"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "node_id*"
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
