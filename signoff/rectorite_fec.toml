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
