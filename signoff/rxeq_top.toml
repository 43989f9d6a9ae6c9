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

# Scan ports: the tester gets half of the shift period on each side
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# Scan chains are stitched in the layout, after synthesis.
[[inserted]]
hold = { scan_en = 0, "rxeq_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop but the synchronizers for a scan flop and stitches the chains by location, through the top's own flops and then the partitions' chains; scan_en holds them in functional mode, where a partition reads its scan inputs nowhere, so they are held too"

# STATIC IR
# The chip's M9 supply straps cross the top's M8 straps on a 43.2 um pitch, so
# each rail is fed at those crossings, nine on each of its 23 M8 straps, not
# along every strap. The SRAMs draw
# their datasheet figures.
[power]
mode = "func"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0
sources.VSS = [["M8", 16.2, 5.08], ["M8", 59.4, 5.08], ["M8", 102.6, 5.08], ["M8", 145.8, 5.08], ["M8", 189.0, 5.08], ["M8", 232.2, 5.08], ["M8", 275.4, 5.08], ["M8", 318.6, 5.08], ["M8", 361.8, 5.08], ["M8", 16.2, 15.88], ["M8", 59.4, 15.88], ["M8", 102.6, 15.88], ["M8", 145.8, 15.88], ["M8", 189.0, 15.88], ["M8", 232.2, 15.88], ["M8", 275.4, 15.88], ["M8", 318.6, 15.88], ["M8", 361.8, 15.88], ["M8", 16.2, 26.68], ["M8", 59.4, 26.68], ["M8", 102.6, 26.68], ["M8", 145.8, 26.68], ["M8", 189.0, 26.68], ["M8", 232.2, 26.68], ["M8", 275.4, 26.68], ["M8", 318.6, 26.68], ["M8", 361.8, 26.68], ["M8", 16.2, 37.48], ["M8", 59.4, 37.48], ["M8", 102.6, 37.48], ["M8", 145.8, 37.48], ["M8", 189.0, 37.48], ["M8", 232.2, 37.48], ["M8", 275.4, 37.48], ["M8", 318.6, 37.48], ["M8", 361.8, 37.48], ["M8", 16.2, 48.28], ["M8", 59.4, 48.28], ["M8", 102.6, 48.28], ["M8", 145.8, 48.28], ["M8", 189.0, 48.28], ["M8", 232.2, 48.28], ["M8", 275.4, 48.28], ["M8", 318.6, 48.28], ["M8", 361.8, 48.28], ["M8", 16.2, 59.08], ["M8", 59.4, 59.08], ["M8", 102.6, 59.08], ["M8", 145.8, 59.08], ["M8", 189.0, 59.08], ["M8", 232.2, 59.08], ["M8", 275.4, 59.08], ["M8", 318.6, 59.08], ["M8", 361.8, 59.08], ["M8", 16.2, 69.88], ["M8", 59.4, 69.88], ["M8", 102.6, 69.88], ["M8", 145.8, 69.88], ["M8", 189.0, 69.88], ["M8", 232.2, 69.88], ["M8", 275.4, 69.88], ["M8", 318.6, 69.88], ["M8", 361.8, 69.88], ["M8", 16.2, 80.68], ["M8", 59.4, 80.68], ["M8", 102.6, 80.68], ["M8", 145.8, 80.68], ["M8", 189.0, 80.68], ["M8", 232.2, 80.68], ["M8", 275.4, 80.68], ["M8", 318.6, 80.68], ["M8", 361.8, 80.68], ["M8", 16.2, 91.48], ["M8", 59.4, 91.48], ["M8", 102.6, 91.48], ["M8", 145.8, 91.48], ["M8", 189.0, 91.48], ["M8", 232.2, 91.48], ["M8", 275.4, 91.48], ["M8", 318.6, 91.48], ["M8", 361.8, 91.48], ["M8", 16.2, 102.28], ["M8", 59.4, 102.28], ["M8", 102.6, 102.28], ["M8", 145.8, 102.28], ["M8", 189.0, 102.28], ["M8", 232.2, 102.28], ["M8", 275.4, 102.28], ["M8", 318.6, 102.28], ["M8", 361.8, 102.28], ["M8", 16.2, 113.08], ["M8", 59.4, 113.08], ["M8", 102.6, 113.08], ["M8", 145.8, 113.08], ["M8", 189.0, 113.08], ["M8", 232.2, 113.08], ["M8", 275.4, 113.08], ["M8", 318.6, 113.08], ["M8", 361.8, 113.08], ["M8", 16.2, 123.88], ["M8", 59.4, 123.88], ["M8", 102.6, 123.88], ["M8", 145.8, 123.88], ["M8", 189.0, 123.88], ["M8", 232.2, 123.88], ["M8", 275.4, 123.88], ["M8", 318.6, 123.88], ["M8", 361.8, 123.88], ["M8", 16.2, 134.68], ["M8", 59.4, 134.68], ["M8", 102.6, 134.68], ["M8", 145.8, 134.68], ["M8", 189.0, 134.68], ["M8", 232.2, 134.68], ["M8", 275.4, 134.68], ["M8", 318.6, 134.68], ["M8", 361.8, 134.68], ["M8", 16.2, 145.48], ["M8", 59.4, 145.48], ["M8", 102.6, 145.48], ["M8", 145.8, 145.48], ["M8", 189.0, 145.48], ["M8", 232.2, 145.48], ["M8", 275.4, 145.48], ["M8", 318.6, 145.48], ["M8", 361.8, 145.48], ["M8", 16.2, 156.28], ["M8", 59.4, 156.28], ["M8", 102.6, 156.28], ["M8", 145.8, 156.28], ["M8", 189.0, 156.28], ["M8", 232.2, 156.28], ["M8", 275.4, 156.28], ["M8", 318.6, 156.28], ["M8", 361.8, 156.28], ["M8", 16.2, 167.08], ["M8", 59.4, 167.08], ["M8", 102.6, 167.08], ["M8", 145.8, 167.08], ["M8", 189.0, 167.08], ["M8", 232.2, 167.08], ["M8", 275.4, 167.08], ["M8", 318.6, 167.08], ["M8", 361.8, 167.08], ["M8", 16.2, 177.88], ["M8", 59.4, 177.88], ["M8", 102.6, 177.88], ["M8", 145.8, 177.88], ["M8", 189.0, 177.88], ["M8", 232.2, 177.88], ["M8", 275.4, 177.88], ["M8", 318.6, 177.88], ["M8", 361.8, 177.88], ["M8", 16.2, 188.68], ["M8", 59.4, 188.68], ["M8", 102.6, 188.68], ["M8", 145.8, 188.68], ["M8", 189.0, 188.68], ["M8", 232.2, 188.68], ["M8", 275.4, 188.68], ["M8", 318.6, 188.68], ["M8", 361.8, 188.68], ["M8", 16.2, 199.48], ["M8", 59.4, 199.48], ["M8", 102.6, 199.48], ["M8", 145.8, 199.48], ["M8", 189.0, 199.48], ["M8", 232.2, 199.48], ["M8", 275.4, 199.48], ["M8", 318.6, 199.48], ["M8", 361.8, 199.48], ["M8", 16.2, 210.28], ["M8", 59.4, 210.28], ["M8", 102.6, 210.28], ["M8", 145.8, 210.28], ["M8", 189.0, 210.28], ["M8", 232.2, 210.28], ["M8", 275.4, 210.28], ["M8", 318.6, 210.28], ["M8", 361.8, 210.28], ["M8", 16.2, 221.08], ["M8", 59.4, 221.08], ["M8", 102.6, 221.08], ["M8", 145.8, 221.08], ["M8", 189.0, 221.08], ["M8", 232.2, 221.08], ["M8", 275.4, 221.08], ["M8", 318.6, 221.08], ["M8", 361.8, 221.08], ["M8", 16.2, 231.88], ["M8", 59.4, 231.88], ["M8", 102.6, 231.88], ["M8", 145.8, 231.88], ["M8", 189.0, 231.88], ["M8", 232.2, 231.88], ["M8", 275.4, 231.88], ["M8", 318.6, 231.88], ["M8", 361.8, 231.88], ["M8", 16.2, 242.68], ["M8", 59.4, 242.68], ["M8", 102.6, 242.68], ["M8", 145.8, 242.68], ["M8", 189.0, 242.68], ["M8", 232.2, 242.68], ["M8", 275.4, 242.68], ["M8", 318.6, 242.68], ["M8", 361.8, 242.68]]
sources.VDD = [["M8", 16.2, 8.28], ["M8", 59.4, 8.28], ["M8", 102.6, 8.28], ["M8", 145.8, 8.28], ["M8", 189.0, 8.28], ["M8", 232.2, 8.28], ["M8", 275.4, 8.28], ["M8", 318.6, 8.28], ["M8", 361.8, 8.28], ["M8", 16.2, 19.08], ["M8", 59.4, 19.08], ["M8", 102.6, 19.08], ["M8", 145.8, 19.08], ["M8", 189.0, 19.08], ["M8", 232.2, 19.08], ["M8", 275.4, 19.08], ["M8", 318.6, 19.08], ["M8", 361.8, 19.08], ["M8", 16.2, 29.88], ["M8", 59.4, 29.88], ["M8", 102.6, 29.88], ["M8", 145.8, 29.88], ["M8", 189.0, 29.88], ["M8", 232.2, 29.88], ["M8", 275.4, 29.88], ["M8", 318.6, 29.88], ["M8", 361.8, 29.88], ["M8", 16.2, 40.68], ["M8", 59.4, 40.68], ["M8", 102.6, 40.68], ["M8", 145.8, 40.68], ["M8", 189.0, 40.68], ["M8", 232.2, 40.68], ["M8", 275.4, 40.68], ["M8", 318.6, 40.68], ["M8", 361.8, 40.68], ["M8", 16.2, 51.48], ["M8", 59.4, 51.48], ["M8", 102.6, 51.48], ["M8", 145.8, 51.48], ["M8", 189.0, 51.48], ["M8", 232.2, 51.48], ["M8", 275.4, 51.48], ["M8", 318.6, 51.48], ["M8", 361.8, 51.48], ["M8", 16.2, 62.28], ["M8", 59.4, 62.28], ["M8", 102.6, 62.28], ["M8", 145.8, 62.28], ["M8", 189.0, 62.28], ["M8", 232.2, 62.28], ["M8", 275.4, 62.28], ["M8", 318.6, 62.28], ["M8", 361.8, 62.28], ["M8", 16.2, 73.08], ["M8", 59.4, 73.08], ["M8", 102.6, 73.08], ["M8", 145.8, 73.08], ["M8", 189.0, 73.08], ["M8", 232.2, 73.08], ["M8", 275.4, 73.08], ["M8", 318.6, 73.08], ["M8", 361.8, 73.08], ["M8", 16.2, 83.88], ["M8", 59.4, 83.88], ["M8", 102.6, 83.88], ["M8", 145.8, 83.88], ["M8", 189.0, 83.88], ["M8", 232.2, 83.88], ["M8", 275.4, 83.88], ["M8", 318.6, 83.88], ["M8", 361.8, 83.88], ["M8", 16.2, 94.68], ["M8", 59.4, 94.68], ["M8", 102.6, 94.68], ["M8", 145.8, 94.68], ["M8", 189.0, 94.68], ["M8", 232.2, 94.68], ["M8", 275.4, 94.68], ["M8", 318.6, 94.68], ["M8", 361.8, 94.68], ["M8", 16.2, 105.48], ["M8", 59.4, 105.48], ["M8", 102.6, 105.48], ["M8", 145.8, 105.48], ["M8", 189.0, 105.48], ["M8", 232.2, 105.48], ["M8", 275.4, 105.48], ["M8", 318.6, 105.48], ["M8", 361.8, 105.48], ["M8", 16.2, 116.28], ["M8", 59.4, 116.28], ["M8", 102.6, 116.28], ["M8", 145.8, 116.28], ["M8", 189.0, 116.28], ["M8", 232.2, 116.28], ["M8", 275.4, 116.28], ["M8", 318.6, 116.28], ["M8", 361.8, 116.28], ["M8", 16.2, 127.08], ["M8", 59.4, 127.08], ["M8", 102.6, 127.08], ["M8", 145.8, 127.08], ["M8", 189.0, 127.08], ["M8", 232.2, 127.08], ["M8", 275.4, 127.08], ["M8", 318.6, 127.08], ["M8", 361.8, 127.08], ["M8", 16.2, 137.88], ["M8", 59.4, 137.88], ["M8", 102.6, 137.88], ["M8", 145.8, 137.88], ["M8", 189.0, 137.88], ["M8", 232.2, 137.88], ["M8", 275.4, 137.88], ["M8", 318.6, 137.88], ["M8", 361.8, 137.88], ["M8", 16.2, 148.68], ["M8", 59.4, 148.68], ["M8", 102.6, 148.68], ["M8", 145.8, 148.68], ["M8", 189.0, 148.68], ["M8", 232.2, 148.68], ["M8", 275.4, 148.68], ["M8", 318.6, 148.68], ["M8", 361.8, 148.68], ["M8", 16.2, 159.48], ["M8", 59.4, 159.48], ["M8", 102.6, 159.48], ["M8", 145.8, 159.48], ["M8", 189.0, 159.48], ["M8", 232.2, 159.48], ["M8", 275.4, 159.48], ["M8", 318.6, 159.48], ["M8", 361.8, 159.48], ["M8", 16.2, 170.28], ["M8", 59.4, 170.28], ["M8", 102.6, 170.28], ["M8", 145.8, 170.28], ["M8", 189.0, 170.28], ["M8", 232.2, 170.28], ["M8", 275.4, 170.28], ["M8", 318.6, 170.28], ["M8", 361.8, 170.28], ["M8", 16.2, 181.08], ["M8", 59.4, 181.08], ["M8", 102.6, 181.08], ["M8", 145.8, 181.08], ["M8", 189.0, 181.08], ["M8", 232.2, 181.08], ["M8", 275.4, 181.08], ["M8", 318.6, 181.08], ["M8", 361.8, 181.08], ["M8", 16.2, 191.88], ["M8", 59.4, 191.88], ["M8", 102.6, 191.88], ["M8", 145.8, 191.88], ["M8", 189.0, 191.88], ["M8", 232.2, 191.88], ["M8", 275.4, 191.88], ["M8", 318.6, 191.88], ["M8", 361.8, 191.88], ["M8", 16.2, 202.68], ["M8", 59.4, 202.68], ["M8", 102.6, 202.68], ["M8", 145.8, 202.68], ["M8", 189.0, 202.68], ["M8", 232.2, 202.68], ["M8", 275.4, 202.68], ["M8", 318.6, 202.68], ["M8", 361.8, 202.68], ["M8", 16.2, 213.48], ["M8", 59.4, 213.48], ["M8", 102.6, 213.48], ["M8", 145.8, 213.48], ["M8", 189.0, 213.48], ["M8", 232.2, 213.48], ["M8", 275.4, 213.48], ["M8", 318.6, 213.48], ["M8", 361.8, 213.48], ["M8", 16.2, 224.28], ["M8", 59.4, 224.28], ["M8", 102.6, 224.28], ["M8", 145.8, 224.28], ["M8", 189.0, 224.28], ["M8", 232.2, 224.28], ["M8", 275.4, 224.28], ["M8", 318.6, 224.28], ["M8", 361.8, 224.28], ["M8", 16.2, 235.08], ["M8", 59.4, 235.08], ["M8", 102.6, 235.08], ["M8", 145.8, 235.08], ["M8", 189.0, 235.08], ["M8", 232.2, 235.08], ["M8", 275.4, 235.08], ["M8", 318.6, 235.08], ["M8", 361.8, 235.08], ["M8", 16.2, 245.88], ["M8", 59.4, 245.88], ["M8", 102.6, 245.88], ["M8", 145.8, 245.88], ["M8", 189.0, 245.88], ["M8", 232.2, 245.88], ["M8", 275.4, 245.88], ["M8", 318.6, 245.88], ["M8", 361.8, 245.88]]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_xfer.req", "u_ring_master.u_xfer.ack"]
reason = "four-phase handshake of the ring master's register transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_xfer.held_ctrl", "u_ring_master.u_xfer.held_status"]
to = ["u_ring_master.u_xfer.c_ctrl", "u_ring_master.u_xfer.rg_status"]
reason = "held bus of the four-phase handshake, stable from the request until the acknowledge"

[[crossing]]
scheme = "reset"
from = ["crst_n", "rgrst_n"]
to = ["u_crst_sync.stage", "u_rgrst_sync.stage"]
modes = ["func"]
reason = "each asynchronous reset port goes to the top's own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["crst_n", "rgrst_n", "rrst*_n"]
to = ["u_lane*.crst_n", "u_lane*.rgrst_n", "u_lane*.rrst_n"]
reason = "each partition synchronizes the reset in its own domain, which the partition's own sign-off run checks"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data, read only in shift; in func every scan mux in the partition selects its functional input"
