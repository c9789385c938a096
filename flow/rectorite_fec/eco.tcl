# =============================================================================
# eco.tcl : rectorite_fec timing repair on the routed database
# =============================================================================
# Threshold-voltage swaps (flow/eco_vt.tcl) on extracted parasitics, which
# keep every footprint and wire. The top's timing runs in sessions of one
# corner (clocks.tcl), so the slow session mends setup and slew and lists the
# cells of the paths near the setup margin with the slew drivers, and the
# fast session mends hold on the other cells. Hold misses that no data-path
# swap can mend are then mended in the clock at the fast corner, and a last
# session of the slow corner keeps those clock swaps only where setup keeps
# its margin (flow/rectorite_fec/eco_clock.tcl). Ahead of them, a session of
# the slow corner moves each partition's clock branch back to its neighbours
# (eco_clock::balance_lanes), so that the partitions' registers are clocked
# with the top's and flat timing's port budgets hold (runs/analysis.rst).
# Hold buffers follow in flow/rectorite_fec/eco_buffers.tcl, which saves
# 5_2_eco.
source flow/lib/openroad.tcl
source flow/rectorite_fec/clocks.tcl
source flow/eco_vt.tcl
source flow/rectorite_fec/eco_clock.tcl
set ::clock_tree_built 1

set step $::env(FLOW_STEP)

# FLOW_ECO_BALANCE=0 leaves the branch balance out
set balance [expr {![info exists ::env(FLOW_ECO_BALANCE)] || $::env(FLOW_ECO_BALANCE) ne "0"}]

# Margins in ps. The sessions of the slow corner close the lane inputs
# against flat timing's budget where it counts later than the SDC's
# (eco_clock::flat_budget).
set setup_margin 3
set hold_margin  4
set port_margin  10

# How late a partition may be clocked against its neighbours at SS
set balance_tolerance 0

# Extraction runs in a session of its own and saves nothing, since a
# database saved after it loses the router's patches.
if {$step eq "extract"} {
  top_load 5_route slow
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/5_2_eco.spef
  exit
}

if {$step eq "balance"} {
  if {!$balance} {
    exit
  }
  top_load 5_route slow $build/5_2_eco.spef
  top_timing_figures 5_2_0_balance_before
  flow_write_figures 5_2_0_balance_before
  set ::flow::figures [dict create]

  flow_figure eco_balance_swaps [eco_clock::balance_lanes slow $balance_tolerance $setup_margin $hold_margin]
  eco_clock::write_swaps $build/reports/5_2_eco.balance
  top_timing_figures 5_2_0_balance
  flow_save 5_2_0_balance
  flow_write_figures 5_2_0_balance
} elseif {$step eq "setup"} {
  top_load [expr {$balance ? "5_2_0_balance" : "5_route"}] slow $build/5_2_eco.spef
  flow_figure eco_flat_offset_ps [format %.1f [eco_clock::flat_budget slow]]
  top_timing_figures 5_2_1_eco_before
  flow_write_figures 5_2_1_eco_before
  set ::flow::figures [dict create]

  file delete -force $build/reports/5_2_eco.swaps
  eco_vt::repair_setup slow {slow} $setup_margin $hold_margin 200
  eco_vt::repair_hold slow slow $setup_margin $hold_margin $port_margin 200

  # Drivers of pins over the slew limit take faster variants. On the trial
  # for the fourth pass this took the pins over at SS from 21 to 3.
  lassign [eco_vt::repair_slew slow {slow} $hold_margin] slew_drivers slew_swaps slew_left
  flow_figure eco_slew_drivers $slew_drivers
  flow_figure eco_slew_swaps $slew_swaps
  flow_figure eco_slew_pins_over_slow $slew_left
  flow_figure eco_vt_swaps_slow [eco_vt::write_swaps $build/reports/5_2_eco.swaps]
  flow_figure eco_setup_critical_cells \
    [eco_vt::write_critical $build/reports/5_2_eco.critical slow [expr {$setup_margin + 20}]]
  flow_figure eco_setup_critical_captures \
    [eco_clock::add_captures $build/reports/5_2_eco.critical slow [expr {$setup_margin + 20}]]
  top_timing_figures 5_2_1_eco
  flow_save 5_2_1_eco
  flow_write_figures 5_2_1_eco
} elseif {$step eq "hold"} {
  top_load 5_2_1_eco fast $build/5_2_eco.spef
  top_timing_figures 5_2_2_eco_before
  flow_write_figures 5_2_2_eco_before
  set ::flow::figures [dict create]

  eco_vt::read_critical $build/reports/5_2_eco.critical
  eco_vt::repair_hold fast {} $setup_margin $hold_margin $port_margin 400
  flow_figure eco_vt_swaps_fast [eco_vt::write_swaps $build/reports/5_2_eco.swaps]
  top_timing_figures 5_2_2_eco
  flow_save 5_2_2_eco
  flow_write_figures 5_2_2_eco
} elseif {$step eq "clock"} {
  top_load 5_2_2_eco fast $build/5_2_eco.spef
  flow_figure eco_clock_swaps [eco_clock::repair_hold fast $hold_margin $port_margin 200]
  eco_clock::write_swaps $build/reports/5_2_eco.clock
  top_timing_figures 5_2_3_eco
  flow_save 5_2_3_eco
  flow_write_figures 5_2_3_eco
} elseif {$step eq "check"} {
  top_load 5_2_3_eco slow $build/5_2_eco.spef
  flow_figure eco_flat_offset_ps [format %.1f [eco_clock::flat_budget slow]]
  lassign [eco_clock::check_setup $build/reports/5_2_eco.clock slow $setup_margin $hold_margin] kept undone
  flow_figure eco_clock_swaps_kept $kept
  flow_figure eco_clock_swaps_undone [llength $undone]
  top_timing_figures 5_2_4_eco
  flow_save 5_2_4_eco
  flow_write_figures 5_2_4_eco
} else {
  error "eco.tcl: unknown FLOW_STEP $step"
}
