# =============================================================================
# hold.tcl : rectorite_fec hold repair in a session of one corner
# =============================================================================
# A session of one corner alone (see top_load in clocks.tcl): the fast corner
# after the clock tree (4_1_cts to 4_cts), and after global routing the fast
# corner (5_1_1_grt to 5_1_2_grt) and then the slow one (5_1_2_grt to
# 5_1_grt), on the global route's parasitics.
source flow/lib/openroad.tcl
source flow/rectorite_fec/clocks.tcl
set ::clock_tree_built 1

set source_stage $::env(FLOW_SOURCE)
set stage        $::env(FLOW_STAGE)
set corner       [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "fast"}]
set routed       [string match 5_* $source_stage]
top_load $source_stage $corner

# Hold margin over the 8 ps uncertainty
set hold_margin 10

# Lane data inputs
# Detailed routing took up to 27 ps of fast hold off the lane_data paths
# that repair had left near its margin (third pass, 5_1_grt against the
# final layout), and 68 of them missed by up to 15.8 ps. The routed fast
# session repairs them to 25 ps more, against a minimum input delay lowered
# for the repair alone. Their slow hold runs about 21 ps above the fast one.
# The extra buffers cost these paths 37 ps of slow setup on the median and
# up to 155 ps, which the ECO stage recovered in the trial of this change.
#
# In the trial of this margin, lane_valid and lane_sob, which it did not
# cover, lost about 40 ps of fast hold between global route and the final
# layout and missed by up to 8.7 ps at FF (runs/rectorite_fec-route.rst
# 9.7). They get the same margin towards the port registers that they feed
# (in_valid, in_sob, word_index) and none towards the lock tracking and the
# port register's clock gate, whose setup the extra buffers would cost: those
# endpoints are held out of this repair by a hold-only false path, which is
# removed again before the figures.
set lane_data  [get_ports lane_data*]
set lane_ctrl  [get_ports {lane_valid* lane_sob*}]
set lane_extra [expr {$routed && $corner eq "fast" ? 25 : 0}]

proc lane_ctrl_endpoints {ports} {
  set kept {}
  set others {}
  set seen [dict create]
  foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -unconstrained] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[string match "*u_input.in_valid*" $name] || [string match "*u_input.in_sob*" $name] ||
        [string match "*u_input.word_index*" $name]} {
      lappend kept $pin
    } else {
      lappend others $pin
    }
  }
  return [list $kept $others]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
if {$routed} {
  with_open_partitions flow_global_route $stage {*}$route_options
  plain_incremental_routing
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# Setup is timed at the slow corner, so there hold buffers must not cost
# setup; the fast session cannot see slow setup anyway.
if {$lane_extra} {
  lassign [lane_ctrl_endpoints $lane_ctrl] ctrl_kept ctrl_others
  puts "hold.tcl: lane_valid and lane_sob margin on [llength $ctrl_kept] port-register endpoints, [llength $ctrl_others] others held out"
  if {[llength $ctrl_kept] == 0 || [llength $ctrl_others] == 0} {
    error "hold.tcl: lane_valid and lane_sob endpoints not found"
  }
  flow_figure lane_ctrl_margin_endpoints [llength $ctrl_kept]
  set_input_delay {*}$core -min [expr {-$lane_extra}] $lane_data
  set_input_delay {*}$core -min [expr {-$lane_extra}] $lane_ctrl
  set_false_path -hold -from $lane_ctrl -to $ctrl_others
}
if {$corner eq "slow"} {
  top_repair_hold -hold_margin $hold_margin -max_buffer_percent 20
} else {
  top_repair_hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 20
}
if {$lane_extra} {
  unset_path_exceptions -hold -from $lane_ctrl -to $ctrl_others
  set_input_delay {*}$core -min 0 $lane_data
  set_input_delay {*}$core -min 0 $lane_ctrl
}

if {$routed} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # The figures are taken on the incremental route that the repair saw,
  # as in grt.tcl
  estimate_parasitics -global_routing
} else {
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
flow_save $stage
flow_area_figures
top_timing_figures $stage
if {$corner eq "slow"} {
  top_clock_figures $stage
}
top_clock_tree_figures $stage
top_lane_clock_figures
top_port_register_figures
flow_write_figures $stage
