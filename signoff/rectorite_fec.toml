# rectorite_fec: sign-off of the top level as the flow builds it

include = ["signoff/rectorite_fec.limits.toml", "signoff/rectorite_fec.sources.toml"]
design  = "designs/rectorite_fec.json"
patience = 3

# The layout is release 1.3's with the later RTL changes made as gate
# edits; synth is the current RTL's netlist that equiv compares it with.
[files]
synth = "build/rectorite_fec/patched/1_synth.v"
odb   = "build/rectorite_fec/patched/6_final.odb"
gds   = "build/rectorite_fec/patched/6_final.gds"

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

# The partition is hardened: its views are cut from its edited layout.
[[macro]]
name = "fec_lane"
lef  = "build/rectorite_fec/patched/lane_views/fec_lane.lef"
gds  = "build/fec_lane/patched/6_final.gds"
lib  = { slow = "build/rectorite_fec/patched/lane_views/fec_lane_slow.lib", typical = "build/rectorite_fec/patched/lane_views/fec_lane_typical.lib", fast = "build/rectorite_fec/patched/lane_views/fec_lane_fast.lib" }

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

# Ports that the interface leaves without function (doc/interface.rst, sections 2.3, 2.4 and 4).
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are selected by address bits 11 to 2; bits 1 to 0 are ignored (interface, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]"]
reason = "AWPROT and ARPROT are ignored (interface, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every writable field lies in bits 15 to 0 of its register, and writes to unlisted fields are ignored (interface, section 4.1)"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the control port answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0 (interface, section 2.1)"

[[allow]]
what   = "constant_output"
names  = ["fab_data[123]", "fab_data[124]", "fab_data[125]", "fab_data[126]", "fab_data[127]", "fab_data[251]", "fab_data[252]", "fab_data[253]", "fab_data[254]", "fab_data[255]", "fab_data[379]", "fab_data[380]", "fab_data[381]", "fab_data[382]", "fab_data[383]", "fab_data[507]", "fab_data[508]", "fab_data[509]", "fab_data[510]", "fab_data[511]"]
reason = "bits 127 to 123 of every fabric slot are zero (interface, section 2.3)"

[[allow]]
what   = "constant_output"
names  = ["fab_data[112]", "fab_data[113]", "fab_data[241]", "fab_data[368]"]
reason = "slot k carries lanes k and k+4 only, so the low two bits of its lane field are those of k: 0 in slot 0, bit 113 in slot 1 and bit 112 in slot 2 (interface, section 2.3)"

# Reset inputs: asserted asynchronously, released through two-flop synchronizers (u_reset).
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset.u_core_sync.first_stage", "u_reset.u_core_sync.sync_rst_n"]
reason = "core_rst_n clears the synchronizer asynchronously and its release reaches the core through two core_clk stages"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_reset.u_axi_sync.first_stage", "u_reset.u_axi_sync.sync_rst_n"]
reason = "axi_rst_n clears the synchronizer asynchronously and its release reaches the control port through two stages on the clock that the divider gates to axi_clk"
