# =============================================================================
# eco.tcl : fec_lane timing repair on the routed database
# =============================================================================
# The last setup and hold misses are mended on extracted parasitics by
# threshold-voltage swaps (flow/eco_vt.tcl). A swap keeps the footprint, so
# no cell moves and no wire changes; the routed database stays clean and the
# final stage extracts it again.
#
# Each session loads one corner and reads the SDC after the parasitics, as
# sign-off does, so that the input ports' reference register is picked on
# the extracted clock tree of that corner. A session with both corners, and
# the SDC read before the parasitics, picked a register 21.8 ps later than
# sign-off's at SS for scan_in[1] and passed a hold miss of 9.3 ps, and one
# 14 ps off at FF for cfg_correct (runs/fec_lane-route.rst, section 8).
source flow/lib/openroad.tcl
source flow/eco_vt.tcl
set ::clock_tree_built 1

proc lane_load {stage corner spef} {
  global tech_lef vt_list macros
  read_lef $tech_lef
  foreach lef [platform_cell_lefs $vt_list] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [platform_macro_lef $macro]
  }
  source $::platform_dir/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [platform_cell_libs $vt_list $corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner [platform_macro_lib $macro $corner]
  }
  read_db [flow_stage_file $stage]
  flow_set_layers
  flow_set_rc
  flow_set_dont_use
  read_spef $spef
  flow_read_sdc
}

proc lane_figures {stage corner} {
  if {$corner eq "slow"} {
    flow_figure setup_wns_ps     [format %.1f [sta::worst_slack -corner slow -max]]
    flow_figure setup_tns_ps     [format %.1f [sta::total_negative_slack -corner slow -max]]
    flow_figure hold_wns_slow_ps [format %.1f [sta::worst_slack -corner slow -min]]
  } else {
    flow_figure hold_wns_fast_ps [format %.1f [sta::worst_slack -corner fast -min]]
    flow_figure hold_tns_fast_ps [format %.1f [sta::total_negative_slack -corner fast -min]]
  }
  flow_write_figures $stage
}

# Margins in ps. Paths from input ports keep 10 ps of hold margin, since
# sign-off extracts the layout again.
set setup_margin 3
set hold_margin  4
set port_margin  10

set step $::env(FLOW_STEP)

# -----------------------------------------------------------------------------
# Parasitics of the routed layout
# -----------------------------------------------------------------------------
# Extraction runs in a session of its own and saves nothing: a database
# saved after it had lost 11 router patches on M2, which LVS found missing
# from the GDS.
if {$step eq "extract"} {
  flow_load 5_route
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/5_2_eco.spef
  exit
}

# -----------------------------------------------------------------------------
# Slow corner: setup, then hold against setup
# -----------------------------------------------------------------------------
# The cells of every path near the setup margin are listed for the fast
# session, which can't see setup.
if {$step eq "setup"} {
  lane_load 5_route slow $build/5_2_eco.spef
  lane_figures 5_2_1_eco_before slow
  set ::flow::figures [dict create]

  file delete -force $build/reports/5_2_eco.swaps
  eco_vt::repair slow {slow} $setup_margin $hold_margin $port_margin
  flow_figure eco_vt_swaps_slow [eco_vt::write_swaps $build/reports/5_2_eco.swaps]
  flow_figure eco_setup_critical_cells \
    [eco_vt::write_critical $build/reports/5_2_eco.critical slow [expr {$setup_margin + 20}]]
  flow_save 5_2_1_eco
  lane_figures 5_2_1_eco slow
  exit
}

# -----------------------------------------------------------------------------
# Fast corner: hold
# -----------------------------------------------------------------------------
if {$step eq "hold"} {
  lane_load 5_2_1_eco fast $build/5_2_eco.spef
  lane_figures 5_2_2_eco_before fast
  set ::flow::figures [dict create]

  eco_vt::read_critical $build/reports/5_2_eco.critical
  eco_vt::repair_hold fast {} $setup_margin $hold_margin $port_margin 400
  flow_figure eco_vt_swaps_fast [eco_vt::write_swaps $build/reports/5_2_eco.swaps]
  flow_save 5_2_2_eco
  lane_figures 5_2_2_eco fast
  exit
}

# -----------------------------------------------------------------------------
# Fast corner: hold buffers
# -----------------------------------------------------------------------------
# A hold miss whose data cells are all RVT already takes a BUFx2_R ahead of
# its endpoint, beside the driver, unless the endpoint's register is on the
# setup-critical list. Only the new buffers move; fillers in their way are
# removed and put back after, and the nets that they touch are routed again.
if {$step eq "buffers"} {
  lane_load 5_2_2_eco fast $build/5_2_eco.spef
  lane_figures 5_2_eco_before fast
  set ::flow::figures [dict create]
  set block [ord::get_db_block]
  eco_vt::read_critical $build/reports/5_2_eco.critical

  set pending {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $port_margin \
                      -group_path_count 500 -endpoint_path_count 1] {
    set margin [expr {[get_ports -quiet [get_full_name [get_property $path_end startpoint]]] ne {} ? $port_margin : $hold_margin}]
    if {[get_property $path_end slack] < $margin} {
      lappend pending [get_full_name [get_property $path_end endpoint]]
    }
  }
  set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set added 0
  set skipped 0
  set touched {}
  foreach name $pending {
    set pin [get_pins -quiet $name]
    if {$pin eq {} || [dict exists $eco_vt::protected [get_full_name [get_cells -of_objects $pin]]]} {
      incr skipped
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      incr skipped
      continue
    }
    lassign [$driver getLocation] x y
    set index [incr added]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend touched [$net getName] eco_hold_net_$index
  }
  flow_figure eco_hold_buffers $added
  flow_figure eco_hold_endpoints_skipped $skipped

  if {$added} {
    flow_global_route 5_2_eco
    global_route -start_incremental

    # Fillers and decaps near a new buffer make room for it
    set reach_x [ord::microns_to_dbu 2.0]
    set reach_y [ord::microns_to_dbu 0.6]
    set new_cells {}
    foreach inst [$block getInsts] {
      if {[string match eco_hold_* [$inst getName]]} {
        lappend new_cells $inst
      }
    }
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match FILLER* $master] && ![string match DECAP* $master]} {
        continue
      }
      set box [$inst getBBox]
      foreach cell $new_cells {
        lassign [$cell getLocation] x y
        if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x &&
            [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
          odb::dbInst_destroy $inst
          break
        }
      }
    }

    set kept {}
    foreach inst [$block getInsts] {
      if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    }
    detailed_placement
    foreach inst $kept {
      $inst setPlacementStatus PLACED
    }

    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ne ""} {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
          odb::dbWire_destroy $wire
        }
      }
    }
    global_route -end_incremental

    set fill {}
    foreach vt $vt_list {
      foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill [platform_cell $base $vt]
      }
    }
    filler_placement $fill
    global_connect
    check_placement -verbose
    set route_args [list -output_drc $build/reports/5_2_eco.drc.rpt -drc_report_iter_step 10 -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
      repair_antennas
      detailed_route {*}$route_args
    }
  }
  flow_save 5_2_eco
  flow_drc_figures 5_2_eco
  lane_figures 5_2_eco fast
  exit
}

error "eco.tcl: unknown FLOW_STEP $step"
