# =============================================================================
# mirror.tcl : rectorite_fec cell mirroring after the clock tree
# =============================================================================
# Mirroring runs in a session of its own on the saved tree. In the tree's
# session, after its repairs at 12 threads, it mirrored one instance more in
# one of three runs from the same placement, every earlier log line equal;
# on the saved database it gave the same result in every run at 1 and 12
# threads.
source flow/lib/openroad.tcl
source flow/rectorite_fec/clocks.tcl
set ::clock_tree_built 1
top_load 4_0_cts slow

optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
flow_save 4_1_cts
flow_area_figures
top_timing_figures 4_1_cts
top_clock_figures 4_1_cts
top_clock_tree_figures 4_1_cts
top_lane_clock_figures
top_port_register_figures
flow_write_figures 4_1_cts
