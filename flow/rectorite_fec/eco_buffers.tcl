# =============================================================================
# eco_buffers.tcl : rectorite_fec hold buffers on the routed database
# =============================================================================
# The last part of the ECO stage, for hold misses that no threshold-voltage
# swap can mend: a path whose cells are all slow already, such as a lane
# input register into its partition's pin, or a partition's BIST fail bit
# into the BIST controller, whose hold the SDC judges on the partition's
# early derate. Each endpoint under its margin gets a BUFx2_R in front of its
# pin, more in later rounds if one is not enough, beside the endpoint's cell,
# or beside the net's driver where the endpoint is a partition pin, so that
# the driver keeps the long wire. The top's timing runs in sessions of one
# corner (clocks.tcl), so FLOW_STEP names the session:
#   slow   larger sizes for the drivers of pins near the slew limit at SS
#          (slew_target below); buffers for the slow corner's hold, each
#          endpoint only as many as its setup slack at SS allows; writes the
#          setup slack of every endpoint near the margin for the next
#          session; saves 5_2_5_eco
#   fast   buffers for the fast corner's hold under the same setup bound,
#          then global and detailed routing; saves 5_2_6_eco, on which
#          eco.tcl runs its second round
# Only the new and resized cells move; fillers in their way are removed and
# placed again.
# Detailed routing then runs again on every data net, on its guides: on the
# fourth pass, two incremental routes after buffer insertion stopped with
# DRT-1231 on pins of nets that the step had not touched
# (runs/rectorite_fec-route.rst, section 10.3).
source flow/lib/openroad.tcl
source flow/rectorite_fec/clocks.tcl
source flow/eco_vt.tcl
source flow/rectorite_fec/eco_clock.tcl
set ::clock_tree_built 1

set step $::env(FLOW_STEP)

# Margins in ps: every hold endpoint; an input pin of a partition; setup
# that the buffers must leave. The partition pins' own margin once held the
# derate of the partition's tree, which the SDC now gives them as clock
# uncertainty: with 14 ps on top of it, the fast session of trial X7 found
# 960 endpoints, placed 1,984 buffers and left 167 without setup room.
set hold_margin  4
set input_margin 4
set setup_margin 3
# Delay of one BUFx2_R at SS on a short net, for the setup bound, and the
# most buffers that one endpoint takes in one session
set buffer_delay 25
set buffer_most  3

set block_master fec_lane

# The setup slack at SS of each endpoint within this much of the margin is
# written for the fast session; an endpoint not listed has more
set setup_listed 100

# Slew at SS under which the slow session brings every pin of the first
# route, in ps, by larger sizes of the nets' drivers: 85% of the library's
# 320 ps. The new detailed route below moves each slew again, and the second
# round's Vt swaps cannot mend a driver that is already SLVT. On trial X8
# the largest rise from the first route to the new one was 46.9 ps
# (wire5459/A, 297.9 to 344.7 ps), 14.7% of the limit, and place7171/A
# stayed at 327.3 ps behind a BUFx3 SLVT driver (runs/analysis.rst, section
# Trial X8).
set slew_target 272
# The library's limit on every cell input, which the session puts back as
# the design's limit after the search; the partition model's own 100 ps on
# its data inputs stays the tighter one
set slew_limit 320

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
namespace eval eco_buffers {
  variable setup_slack [dict create]
  variable count [dict create]
  variable added 0
  variable new_cells {}
  variable resized {}
}

# Drive of a cell name, as a number: INVx2 2, BUFx12f 12.5, NAND2x1p5 1.5,
# BUFx4f 4.5; {} if the name is not of that form
proc eco_buffers::drive {cell} {
  if {![regexp {^(.*)x([0-9]*)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $cell -> base whole part fast vt]} {
    return {}
  }
  set value [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
  return [list $base $vt [expr {$value + ($fast eq "f" ? 0.5 : 0)}]]
}

# Larger sizes of a cell in its Vt, in order, none of them in the flow's
# dont_use list
proc eco_buffers::larger {cell} {
  set parts [eco_buffers::drive $cell]
  if {$parts eq {}} {
    return {}
  }
  lassign $parts base vt value
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_property $lib_cell name]
    set other [eco_buffers::drive $name]
    if {$other eq {} || [lindex $other 0] ne $base || [lindex $other 2] <= $value} {
      continue
    }
    set barred 0
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend sizes [list $name [lindex $other 2]]
    }
  }
  set names {}
  foreach size [lsort -unique -real -index 1 $sizes] {
    lappend names [lindex $size 0]
  }
  return $names
}

# Worst slew at the corner over the load pins of a driver's output nets
proc eco_buffers::load_slew {inst} {
  set worst 0.0
  foreach out [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq {}} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The driver of each net with a pin over the target slew takes the smallest
# larger size that brings its loads under the target, or its largest if none
# does. The pins are found under a design limit of the target, which is put
# back to the library's 320 ps after. Returns {pins drivers resized left}.
proc eco_buffers::upsize_slew {corner target} {
  variable resized
  set_max_transition $target [current_design]
  set pins [eco_vt::slew_violators $corner]
  set drivers [dict create]
  foreach name $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq {}} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_property $cell ref_name] ne $::block_master} {
        dict set drivers [get_full_name $cell] 1
      }
    }
  }
  foreach inst [dict keys $drivers] {
    set old [get_property [get_cells $inst] ref_name]
    set best $old
    set best_slew [eco_buffers::load_slew $inst]
    foreach name [eco_buffers::larger $old] {
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$name] 0]
      set slew [eco_buffers::load_slew $inst]
      if {$slew < $best_slew} {
        set best $name
        set best_slew $slew
      }
      if {$slew < $target} {
        break
      }
    }
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$best] 0]
    if {$best ne $old} {
      lappend resized $inst
      puts "eco_buffers: $inst $old -> $best, [format %.1f $best_slew] ps at its loads"
    }
  }
  set left [llength [eco_vt::slew_violators $corner]]
  set_max_transition $::slew_limit [current_design]
  return [list [llength $pins] [dict size $drivers] [llength $resized] $left]
}

# Is the pin one of a partition's?
proc eco_buffers::partition_pin {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne {}} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::block_master}]
}

proc eco_buffers::margin {pin} {
  if {[eco_buffers::partition_pin $pin]} {
    return $::input_margin
  }
  return $::hold_margin
}

# Buffers the endpoint may still take under its setup slack at SS
proc eco_buffers::room {name} {
  variable setup_slack
  variable count
  set taken [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
  if {[dict exists $setup_slack $name]} {
    set slack [dict get $setup_slack $name]
  } else {
    set slack $::setup_listed
  }
  set most [expr {int(floor(($slack - $::setup_margin) / double($::buffer_delay)))}]
  set most [expr {min($most, $::buffer_most)}]
  return [expr {$most - $taken}]
}

# One buffer in front of the endpoint pin. Returns 1 if one was placed.
proc eco_buffers::insert {name prefix} {
  variable count
  variable added
  variable new_cells
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    return 0
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    return 0
  }
  # Beside the endpoint's cell, unless that is a partition
  set owner [$db_pin getInst]
  if {[$owner isBlock]} {
    lassign [$driver getLocation] x y
  } else {
    lassign [$owner getLocation] x y
  }
  set index [incr added]
  set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  dict incr count $name
  return 1
}

# Rounds of buffers at the session's corner. Returns {added left} with left
# the endpoints still under their margin.
proc eco_buffers::rounds {corner prefix rounds} {
  set total 0
  set left {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set pending {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $::input_margin \
                        -group_path_count 2000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[get_property $path_end slack] < [eco_buffers::margin $pin]} {
        lappend pending [get_full_name $pin]
      }
    }
    puts "eco_buffers: $corner round $round, [llength $pending] hold endpoints under their margin"
    set left {}
    set placed 0
    foreach name $pending {
      if {[eco_buffers::room $name] < 1} {
        lappend left $name
        continue
      }
      incr placed [eco_buffers::insert $name $prefix]
    }
    incr total $placed
    if {$placed == 0} {
      break
    }
  }
  return [list $total $left]
}

# Fillers and decaps within reach of a new cell are removed, every other
# cell is held, and the new cells are legalised.
proc eco_buffers::legalise {prefix {moved {}}} {
  set block [ord::get_db_block]
  set reach_x [ord::microns_to_dbu 2.0]
  set reach_y [ord::microns_to_dbu 0.6]
  set new_cells {}
  set free [dict create]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend new_cells $inst
      dict set free [$inst getName] 1
    }
  }
  set buffers [llength $new_cells]
  foreach name $moved {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco_buffers::legalise: no instance $name"
    }
    lappend new_cells $inst
    dict set free $name 1
  }
  set cleared 0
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
        incr cleared
        break
      }
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  return [list $buffers $cleared]
}

# -----------------------------------------------------------------------------
# Slow corner
# -----------------------------------------------------------------------------
if {$step eq "slow"} {
  top_load 5_2_4_eco slow $build/5_2_eco.spef
  flow_figure eco_flat_offset_ps [format %.1f [eco_clock::flat_budget slow]]
  top_timing_figures 5_2_5_eco_before
  flow_write_figures 5_2_5_eco_before
  set ::flow::figures [dict create]

  lassign [eco_buffers::upsize_slew slow $slew_target] pins drivers resized left
  flow_figure eco_slew_target_ps $slew_target
  flow_figure eco_slew_pins_over_target $pins
  flow_figure eco_slew_drivers_upsized $resized
  flow_figure eco_slew_pins_over_target_left $left

  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_listed \
                      -group_path_count 100000 -endpoint_path_count 1] {
    dict set eco_buffers::setup_slack [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack]
  }
  set stream [open $build/reports/5_2_eco.setup w]
  puts $stream "# endpoint setup slack at SS in ps, before the hold buffers, within $setup_listed ps"
  dict for {name slack} $eco_buffers::setup_slack {
    puts $stream [format "%s %.1f" $name $slack]
  }
  close $stream
  flow_figure eco_setup_endpoints_listed [dict size $eco_buffers::setup_slack]

  lassign [eco_buffers::rounds slow eco_hold_s 3] added left
  flow_figure eco_hold_buffers_slow $added
  flow_figure eco_hold_endpoints_left_slow [llength $left]
  foreach name $left {
    puts "eco_buffers: slow: $name left under its margin (no setup room)"
  }
  if {$added || [llength $eco_buffers::resized]} {
    lassign [eco_buffers::legalise eco_hold_s $eco_buffers::resized] cells cleared
    if {$cells != $added} {
      error "eco_buffers.tcl: $added buffers inserted, $cells found by name"
    }
    flow_figure eco_fillers_cleared_slow $cleared
  }
  # Counts carry to the fast session
  set stream [open $build/reports/5_2_eco.buffered w]
  dict for {name taken} $eco_buffers::count {
    puts $stream "$name $taken"
  }
  close $stream
  top_timing_figures 5_2_5_eco
  flow_save 5_2_5_eco
  flow_write_figures 5_2_5_eco
  exit
}

# -----------------------------------------------------------------------------
# Fast corner and routing
# -----------------------------------------------------------------------------
if {$step ne "fast"} {
  error "eco_buffers.tcl: unknown FLOW_STEP $step"
}
top_load 5_2_5_eco fast $build/5_2_eco.spef
top_timing_figures 5_2_6_eco_before
flow_write_figures 5_2_6_eco_before
set ::flow::figures [dict create]
set block [ord::get_db_block]

set stream [open $build/reports/5_2_eco.setup]
foreach line [split [read $stream] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  dict set eco_buffers::setup_slack [lindex $line 0] [lindex $line 1]
}
close $stream
set stream [open $build/reports/5_2_eco.buffered]
foreach line [split [read $stream] \n] {
  if {[string trim $line] ne ""} {
    dict set eco_buffers::count [lindex $line 0] [lindex $line 1]
  }
}
close $stream

# The endpoints are judged on the extracted parasitics, as in the slow
# session. Inside an incremental window of the global route, the session
# timed on the router's estimates instead: trial X7 then found 890
# endpoints under the margin where the extraction had none under 3.1 ps,
# and placed 1,795 buffers.
lassign [eco_buffers::rounds fast eco_hold_f 3] added left
flow_figure eco_hold_buffers_fast $added
flow_figure eco_hold_endpoints_left_fast [llength $left]
foreach name $left {
  puts "eco_buffers: fast: $name left under its margin (no setup room)"
}
if {$added} {
  lassign [eco_buffers::legalise eco_hold_f] cells cleared
  if {$cells != $added} {
    error "eco_buffers.tcl: $added buffers inserted, $cells found by name"
  }
  flow_figure eco_fillers_cleared_fast $cleared
}
# Guides for every net, both sessions' buffers included
with_open_partitions flow_global_route 5_2_6_eco {*}$route_options

# Every signal wire but the clock tree's is routed again on the guides. The
# clock nets keep theirs: routed again, they moved the partitions' clocks by
# up to 20 ps at SS (trial X5, runs/analysis.rst).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
flow_figure eco_nets_rerouted $destroyed

set fill {}
foreach vt $vt_list {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill [platform_cell $base $vt]
  }
}
filler_placement $fill
global_connect
check_placement -verbose

set route_args [list -output_drc $build/reports/5_2_6_eco.drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  with_open_partitions repair_antennas
  detailed_route {*}$route_args
}
top_timing_figures 5_2_6_eco
flow_save 5_2_6_eco
flow_drc_figures 5_2_6_eco
flow_write_figures 5_2_6_eco
