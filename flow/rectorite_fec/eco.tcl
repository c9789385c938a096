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
# Hold buffers follow in flow/rectorite_fec/eco_buffers.tcl with a new
# detailed route (5_2_6_eco), whose wires differ from the first route's, so
# a second round of these sessions on its extraction, without the balance,
# restores the margins and saves 5_2_eco. FLOW_ECO_ROUND names the round.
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

# The balance may take the hold out of a partition down to -20 ps at SS.
# Its tightest paths are the BIST results into axi_clk registers, with a
# whole axi_clk cycle of setup, which the sessions and hold buffers below
# mend; at the hold margin the balance stopped with lanes 0, 1 and 5 at +30
# to +39 ps on release 1.1's route.
set balance_hold_floor -20

# The routed database, parasitics, stage names and reports of the round
set round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
if {$round == 1} {
  set routed   5_route
  set spef     $build/5_2_eco.spef
  set reports  $build/reports/5_2_eco
  set stages   {5_2_1_eco 5_2_2_eco 5_2_3_eco 5_2_4_eco}
} elseif {$round == 2} {
  set routed   5_2_6_eco
  set spef     $build/5_2_6_eco.spef
  set reports  $build/reports/5_2_eco_2
  set stages   {5_2_7_eco 5_2_8_eco 5_2_9_eco 5_2_eco}
  set balance  0
} else {
  error "eco.tcl: unknown FLOW_ECO_ROUND $round"
}
lassign $stages setup_stage hold_stage clock_stage check_stage

# Extraction runs in a session of its own and saves nothing, since a
# database saved after it loses the router's patches.
if {$step eq "extract"} {
  top_load $routed slow
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

if {$step eq "balance"} {
  if {!$balance} {
    exit
  }
  top_load 5_route slow $spef
  top_timing_figures 5_2_0_balance_before
  flow_write_figures 5_2_0_balance_before
  set ::flow::figures [dict create]

  flow_figure eco_balance_swaps [eco_clock::balance_lanes slow $balance_tolerance $setup_margin $balance_hold_floor]
  eco_clock::write_swaps $build/reports/5_2_eco.balance
  top_timing_figures 5_2_0_balance
  flow_save 5_2_0_balance
  flow_write_figures 5_2_0_balance
} elseif {$step eq "setup"} {
  top_load [expr {$balance ? "5_2_0_balance" : $routed}] slow $spef
  flow_figure eco_flat_offset_ps [format %.1f [eco_clock::flat_budget slow]]
  top_timing_figures ${setup_stage}_before
  flow_write_figures ${setup_stage}_before
  set ::flow::figures [dict create]

  file delete -force $reports.swaps
  eco_vt::repair_setup slow {slow} $setup_margin $hold_margin 200
  eco_vt::repair_hold slow slow $setup_margin $hold_margin $port_margin 200

  # Drivers of pins over the slew limit take faster variants. On the trial
  # for the fourth pass this took the pins over at SS from 21 to 3.
  lassign [eco_vt::repair_slew slow {slow} $hold_margin] slew_drivers slew_swaps slew_left
  flow_figure eco_slew_drivers $slew_drivers
  flow_figure eco_slew_swaps $slew_swaps
  flow_figure eco_slew_pins_over_slow $slew_left
  flow_figure eco_vt_swaps_slow [eco_vt::write_swaps $reports.swaps]
  flow_figure eco_setup_critical_cells \
    [eco_vt::write_critical $reports.critical slow [expr {$setup_margin + 20}]]
  flow_figure eco_setup_critical_captures \
    [eco_clock::add_captures $reports.critical slow [expr {$setup_margin + 20}]]
  top_timing_figures $setup_stage
  flow_save $setup_stage
  flow_write_figures $setup_stage
} elseif {$step eq "hold"} {
  top_load $setup_stage fast $spef
  top_timing_figures ${hold_stage}_before
  flow_write_figures ${hold_stage}_before
  set ::flow::figures [dict create]

  eco_vt::read_critical $reports.critical
  eco_vt::repair_hold fast {} $setup_margin $hold_margin $port_margin 400
  flow_figure eco_vt_swaps_fast [eco_vt::write_swaps $reports.swaps]
  top_timing_figures $hold_stage
  flow_save $hold_stage
  flow_write_figures $hold_stage
} elseif {$step eq "clock"} {
  top_load $hold_stage fast $spef
  flow_figure eco_clock_swaps [eco_clock::repair_hold fast $hold_margin $port_margin 200]
  eco_clock::write_swaps $reports.clock
  top_timing_figures $clock_stage
  flow_save $clock_stage
  flow_write_figures $clock_stage
} elseif {$step eq "check"} {
  top_load $clock_stage slow $spef
  flow_figure eco_flat_offset_ps [format %.1f [eco_clock::flat_budget slow]]
  lassign [eco_clock::check_setup $reports.clock slow $setup_margin $hold_margin] kept undone
  flow_figure eco_clock_swaps_kept $kept
  flow_figure eco_clock_swaps_undone [llength $undone]
  top_timing_figures $check_stage
  flow_save $check_stage
  flow_write_figures $check_stage
} else {
  error "eco.tcl: unknown FLOW_STEP $step"
}
