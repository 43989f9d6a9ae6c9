include = "signoff/rxeq_lane.limits.toml"
design = "designs/rxeq_lane.json"

# make passes its build folder (build/derivative for the derivative's run)
[vars]
build = "build"

[files]
synth = "$build/rxeq_lane/1_synth.v"
def = "$build/rxeq_lane/final/rxeq_lane.def"
gds = "$build/rxeq_lane/final/rxeq_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_lane.shift.sdc"]

# The top's bench loads only trained weights, so this one drives the
# partition's weight port with random sets and checks every word.
[[extra_bench]]
top = "rxeq_lane_weights_tb"
files = ["tb/rxeq_ref_pkg.sv", "tests/lane_weights/tb_lane_weights.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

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

# Scan chains are stitched in the layout, after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop but the synchronizers for a scan flop and stitches the chains by location; scan_en holds them in functional mode"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_eb.wgray", "u_eb.rgray"]
reason = "elastic-buffer pointers in 4-bit Gray code, two-flop synchronizers, bounded by a maximum delay and a bus skew limit in the constraints"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb.held", "u_eb.overflow_toggle", "u_eb.write_reset"]
reason = "single-bit levels and toggles of the elastic buffer's hold sequence and overflow flag, each held for many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_xfer.req", "u_regs.u_xfer.ack"]
reason = "four-phase handshake of the ring's register transfer"

[[crossing]]
scheme = "qualified"
from = ["u_eb.g_entry[*].data"]
to = ["u_eb.half"]
reason = "elastic-buffer entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_xfer.held_ctrl", "u_regs.u_xfer.held_status"]
to = ["u_regs.u_xfer.c_ctrl", "u_regs.u_xfer.rg_status"]
reason = "held bus of the four-phase handshake, stable from the request until the acknowledge"

[[crossing]]
scheme = "reset"
from = ["crst_n", "rrst_n", "rgrst_n"]
modes = ["func"]
reason = "each asynchronous reset port goes to its own two-flop reset synchronizer"
