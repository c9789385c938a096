# =============================================================================
# eco_buffers.tcl : rectorite_fec hold buffers on the routed database
# =============================================================================
# Not part of the chain: both tries on the fourth pass stopped in detailed
# routing with DRT-1231 on pins of untouched nets. Run by make top-eco-buffers
# on the ECO stage's output; it writes 5_2_4_eco.odb beside it.
source flow/lib/openroad.tcl
source flow/rectorite_fec/clocks.tcl
source flow/eco_vt.tcl
set ::clock_tree_built 1

set hold_margin 4

top_load 5_2_eco fast $build/5_2_eco.spef
top_timing_figures 5_2_4_eco_before
flow_write_figures 5_2_4_eco_before
set ::flow::figures [dict create]
set block [ord::get_db_block]

# Hold buffers
# A path whose cells are all slow already, such as a lane input register
# into its partition's pin, can't be mended by a swap. Each endpoint still
# under the margin gets a BUFx2 in front of its pin, a second if one is not
# enough, placed beside the net's driver. The parasitics stay those of the
# extraction, since the new nets are a few um long. Fillers are cleared
# only around the new cells: removing and placing all of them again took
# over half an hour in the filler placer's name lookups.
with_open_partitions flow_global_route 5_2_4_eco {*}$route_options
plain_incremental_routing
global_route -start_incremental

# Endpoints on paths near the slow corner's setup margin are left alone
eco_vt::read_critical $build/reports/5_2_eco.critical
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set touched {}
set added 0
set skipped [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set pending {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 500 -endpoint_path_count 1] {
    lappend pending [get_full_name [get_property $path_end endpoint]]
  }
  puts "eco.tcl: round $round, [llength $pending] hold endpoints under $hold_margin ps"
  if {[llength $pending] == 0} {
    break
  }
  foreach name $pending {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      continue
    }
    if {[dict exists $eco_vt::protected [get_full_name [get_cells -of_objects $pin]]]} {
      dict set skipped $name 1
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
      continue
    }
    lassign [$driver getLocation] x y
    set index [incr added]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend touched [$net getName] eco_hold_net_$index
  }
}
flow_figure eco_hold_buffers $added
flow_figure eco_hold_endpoints_setup_critical [dict size $skipped]

# Room for the new cells
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    set box [$inst getBBox]
    lappend fillers [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set reach_x [ord::microns_to_dbu 2.0]
set reach_y [ord::microns_to_dbu 0.6]
set doomed [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_hold* [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "eco.tcl: [llength $new_cells] new cells: [lrange [lmap inst $new_cells {$inst getName}] 0 5]"
if {[llength $new_cells] != $added} {
  error "eco.tcl: $added buffers inserted, [llength $new_cells] found by name"
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  foreach entry $fillers {
    lassign $entry inst x0 y0 x1 y1
    if {$x1 > $x - $reach_x && $x0 < $x + $reach_x && $y1 > $y - $reach_y && $y0 < $y + $reach_y} {
      dict set doomed [$inst getName] 1
    }
  }
}
foreach name [dict keys $doomed] {
  odb::dbInst_destroy [$block findInst $name]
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

# The nets of the cells beside a new one are routed again with it. A
# neighbour whose pin access point the new cell covers otherwise stops
# detailed routing with DRT-1231 after its first pass.
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master] || [$inst isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] > $x - $reach_x && [$bbox xMin] < $x + $reach_x &&
        [$bbox yMax] > $y - $reach_y && [$bbox yMin] < $y + $reach_y} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
          lappend touched [$net getName]
        }
      }
    }
  }
}
flow_figure eco_fillers_cleared [dict size $doomed]
flow_figure eco_rerouted_nets [llength [lsort -unique $touched]]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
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

detailed_route -output_drc $build/reports/5_2_4_eco.drc.rpt -drc_report_iter_step 10 -verbose 1

top_timing_figures 5_2_4_eco
flow_save 5_2_4_eco
flow_drc_figures 5_2_4_eco
flow_write_figures 5_2_4_eco
