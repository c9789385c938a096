# fec_lane: sign-off of the lane partition as the flow builds it

include = "signoff/fec_lane.limits.toml"
design  = "designs/fec_lane.json"

# The layout is release 1.3's with the later RTL changes made as gate
# edits; synth is the current RTL's netlist that equiv compares it with.
[files]
synth = "build/fec_lane/patched/1_synth.v"
odb   = "build/fec_lane/patched/6_final.odb"
gds   = "build/fec_lane/patched/6_final.gds"

# One SDC serves both modes; it reads the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/fec_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_lane.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Port budgets from the top: every partition port is registered on both sides
# of the edge, and the spine takes 60% of the cycle in either direction.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 8.0

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement"

# The partition's clock gates take scan_en as their test enable, so its
# test_mode port has no load. The port stays so that the partition and the
# top share one list of test ports.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is read only at the top, where it holds the axi_clk divider open; the partition's clock gates use scan_en"
