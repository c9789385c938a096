# =============================================================================
# finish.tcl : rectorite_fec extraction and final views
# =============================================================================
source flow/lib/openroad.tcl
set ::clock_tree_built 1
flow_load 5_2_eco

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Database and DEF are written ahead of extraction, which drops the
# router's patches.
check_placement -verbose
flow_save 6_final
write_verilog $build/6_final.v
write_def $build/6_final.def
write_sdc -no_timestamp $build/6_final.sdc

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Timing is reported by views.tcl, one corner a session.
flow_area_figures
flow_drc_figures 5_route
flow_write_figures 6_final
flow_picture 6_final
