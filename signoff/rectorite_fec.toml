# rectorite_fec: sign-off of the top level as the flow builds it

include = ["signoff/rectorite_fec.limits.toml", "signoff/rectorite_fec.sources.toml"]
design  = "designs/rectorite_fec.json"
patience = 3

[files]
synth = "build/rectorite_fec/1_synth.v"
odb   = "build/rectorite_fec/6_final.odb"
gds   = "build/rectorite_fec/6_final.gds"

# One SDC serves both modes; it reads the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/rectorite_fec.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rectorite_fec.sdc"]

# Port budgets that the locked limits leave to the implementation. Scan data
# moves only in shift, at 10 ns; in func the chains keep a 100 ps outside share.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]
load_ff   = 8.0

# Clock, resets, test controls and the forwarded clock
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# Shift mode keeps the functional budgets and gives the tester 60% of the
# 10 ns cycle on the scan ports.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# The partition is hardened: its views are those that the top was built with.
[[macro]]
name = "fec_lane"
lef  = "build/rectorite_fec/lane_views/fec_lane.lef"
gds  = "build/fec_lane/6_final.gds"
lib  = { slow = "build/rectorite_fec/lane_views/fec_lane_slow.lib", typical = "build/rectorite_fec/lane_views/fec_lane_typical.lib", fast = "build/rectorite_fec/lane_views/fec_lane_fast.lib" }

# The partitions' memories, at this level too
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones at the floorplan and the top's two chains are stitched after global placement"

# The feed points under the bumps follow the bump map that the flow writes.
[[rebuilt]]
committed = "signoff/rectorite_fec.sources.toml"
built     = "build/rectorite_fec/views/rectorite_fec.sources.toml"
