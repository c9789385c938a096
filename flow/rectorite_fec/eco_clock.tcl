# =============================================================================
# eco_clock.tcl : rectorite_fec capture registers and clock-branch swaps
# =============================================================================
# Two additions to the threshold-voltage ECO (flow/eco_vt.tcl) for the top:
#
# - The capture register of each path near the setup margin joins the
#   cells that the hold session leaves alone. On the fourth pass the hold
#   session made g_lane[7].u_input.in_data[16] slower (SDFHx1 L to R), which
#   raised its setup time at SS from 23.5 to 35.0 ps and missed setup by
#   3.5 ps.
# - Hold misses that no data-path swap can mend, such as a lane's input
#   register into its partition's pin through one inverter, are mended in
#   the clock: the cells of the capture side's private branch (each driving
#   one load, up to the partition's or register's clock pin) take faster
#   variants, and the cells of the launch side's unit branch (whose clock
#   sinks all belong to the launching register's unit) take slower ones.
#   A swap keeps the footprint, so no wire changes. Each swap is kept only
#   where it raises the endpoint's slack and the paths on the other side of
#   the moved sinks keep their hold margin at the fast corner; a session of
#   the slow corner then keeps a swap only where the setup of those paths
#   keeps its margin.

namespace eval eco_clock {
  variable swaps {}
}

# -----------------------------------------------------------------------------
# Capture registers
# -----------------------------------------------------------------------------
# Appends the capture register of every setup path under slack_max to the
# list that eco_vt::write_critical wrote; returns how many it added.
proc eco_clock::add_captures {file corner slack_max {max_paths 20000}} {
  set listed [dict create]
  set in [open $file]
  foreach inst [split [string trim [read $in]] \n] {
    if {$inst ne ""} {
      dict set listed $inst 1
    }
  }
  close $in
  set added {}
  foreach path [find_timing_paths -path_delay max -corner $corner -slack_max $slack_max \
                  -group_path_count $max_paths -endpoint_path_count 4] {
    set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$capture eq {}} {
      continue
    }
    set name [get_full_name $capture]
    if {![dict exists $listed $name]} {
      dict set listed $name 1
      lappend added $name
    }
  }
  set out [open $file a]
  foreach name $added {
    puts $out $name
  }
  close $out
  return [llength $added]
}

# -----------------------------------------------------------------------------
# Clock network in the database
# -----------------------------------------------------------------------------
proc eco_clock::is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV|ICG|HB)} $master] && ![$inst isBlock]}]
}

proc eco_clock::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Input loads of a net: {inst iterm}
proc eco_clock::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] $iterm]
    }
  }
  return $loads
}

# Clock sinks (register and partition instances' names) below a clock cell,
# or below it until limit sinks are found
proc eco_clock::sinks {inst {limit 1000000}} {
  set sinks {}
  set stack [list $inst]
  while {[llength $stack] && [llength $sinks] < $limit} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [eco_clock::output_net $cell]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach load [eco_clock::loads $net] {
      set next [lindex $load 0]
      if {[eco_clock::is_clock_cell $next]} {
        lappend stack $next
        # A clock gate is a sink too: its enable is checked against the
        # clock that a swap moves.
        if {[string match ICG* [[$next getMaster] getName]]} {
          lappend sinks [$next getName]
        }
      } else {
        lappend sinks [$next getName]
      }
    }
  }
  return $sinks
}

# The clock cell driving a clock pin (an odb iterm), or {}
proc eco_clock::driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[eco_clock::is_clock_cell $inst]} {
        return $inst
      }
    }
  }
  return {}
}

proc eco_clock::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER" &&
        [[$iterm getMTerm] getSigType] ne "GROUND"} {
      set name [[$iterm getMTerm] getName]
      if {$name in {A CLK}} {
        return $iterm
      }
    }
  }
  return {}
}

# Capture side: the cells from a sink's clock pin back to the first cell
# that drives more than one load, or, for a partition, to the first cell
# with a sink that is not a partition, so that the lane spine is included
proc eco_clock::private_branch {clock_iterm} {
  set block [ord::get_db_block]
  set cells {}
  set iterm $clock_iterm
  while {1} {
    set driver [eco_clock::driver_of $iterm]
    if {$driver eq {}} {
      break
    }
    if {[llength [eco_clock::loads [eco_clock::output_net $driver]]] != 1} {
      if {![[$clock_iterm getInst] isBlock]} {
        break
      }
      set partitions_only 1
      foreach sink [eco_clock::sinks $driver 5000] {
        if {![[$block findInst $sink] isBlock]} {
          set partitions_only 0
          break
        }
      }
      if {!$partitions_only} {
        break
      }
    }
    lappend cells $driver
    set iterm [eco_clock::clock_input $driver]
    if {$iterm eq {}} {
      break
    }
  }
  return $cells
}

# Launch side: the cells from a register's clock pin back to the first cell
# with a clock sink outside the register's unit (its name up to the last
# dot), which is left out with every cell before it
proc eco_clock::unit_branch {clock_iterm} {
  set register [[$clock_iterm getInst] getName]
  set dot [string last . $register]
  if {$dot < 0} {
    return {}
  }
  set unit [string range $register 0 $dot]
  set cells {}
  set iterm $clock_iterm
  while {1} {
    set driver [eco_clock::driver_of $iterm]
    if {$driver eq {}} {
      break
    }
    set inside 1
    foreach sink [eco_clock::sinks $driver 5000] {
      if {[string first $unit $sink] != 0} {
        set inside 0
        break
      }
    }
    if {!$inside} {
      break
    }
    lappend cells $driver
    set iterm [eco_clock::clock_input $driver]
    if {$iterm eq {}} {
      break
    }
  }
  return $cells
}

# -----------------------------------------------------------------------------
# Timing of the paths beside a swap
# -----------------------------------------------------------------------------
# Worst slack of paths launched (from) or captured (to) by the sinks below a
# clock cell, at one corner
proc eco_clock::side_slack {inst side delay corner} {
  set worst 1e9
  foreach name [eco_clock::sinks $inst] {
    set cell [get_cells -quiet $name]
    if {$cell eq {}} {
      continue
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$side eq "from" && $direction eq "output"} {
        lappend pins $pin
      } elseif {$side eq "to" && $direction eq "input" &&
                [get_property $pin lib_pin_name] ni {CLK core_clk}} {
        lappend pins $pin
      }
    }
    if {$pins eq {}} {
      continue
    }
    if {$side eq "from"} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -through $pins \
                   -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins \
                   -group_path_count 1 -endpoint_path_count 1]
    }
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc eco_clock::swap {inst cell} {
  variable swaps
  set name [$inst getName]
  set old [get_property [get_cells $name] ref_name]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
  lappend swaps [list $name $old $cell]
}

proc eco_clock::set_cell {name cell} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
}

# -----------------------------------------------------------------------------
# Fast session: clock swaps for hold
# -----------------------------------------------------------------------------
# Each hold endpoint under its margin, at most max_ends of them, worst
# first. The capture side's cells speed up (the sinks' own launches lose
# hold), then the launch side's slow down (the sinks' own captures lose
# hold); a swap is undone if the endpoint gains nothing or the other side
# falls under min(margin, its slack before).
proc eco_clock::repair_hold {corner hold_margin port_margin max_ends} {
  variable swaps
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                  -group_path_count $max_ends -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] \
                    [get_full_name [get_property $path startpoint]]]
  }
  set tried [dict create]
  foreach entry $ends {
    lassign $entry endpoint start
    set end_pin [get_pins -quiet $endpoint]
    set start_pin [get_pins -quiet $start]
    if {$end_pin eq {} || $start_pin eq {}} {
      continue
    }
    # The capture side's clock pin: the partition's clock or the register's
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    set capture_clock {}
    foreach iterm [$end_inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK core_clk}} {
        set capture_clock $iterm
      }
    }
    set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
    set launch_clock {}
    foreach iterm [$start_inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set launch_clock $iterm
      }
    }
    set plan {}
    if {$capture_clock ne {}} {
      foreach cell [eco_clock::private_branch $capture_clock] {
        lappend plan [list $cell 1 from]
      }
    }
    if {$launch_clock ne {}} {
      foreach cell [eco_clock::unit_branch $launch_clock] {
        lappend plan [list $cell -1 to]
      }
    }
    foreach step $plan {
      lassign $step cell direction side
      if {[eco_vt::endpoint_slack $endpoint min $corner] >= $hold_margin} {
        break
      }
      set name [$cell getName]
      if {[dict exists $tried $name,$direction]} {
        continue
      }
      dict set tried $name,$direction 1
      while {[eco_vt::endpoint_slack $endpoint min $corner] < $hold_margin} {
        set old [get_property [get_cells $name] ref_name]
        set new [eco_vt::step $old $direction]
        if {$new eq {}} {
          break
        }
        set end_before [eco_vt::endpoint_slack $endpoint min $corner]
        set other_before [eco_clock::side_slack $cell $side min $corner]
        eco_clock::swap $cell $new
        set end_after [eco_vt::endpoint_slack $endpoint min $corner]
        set other_after [eco_clock::side_slack $cell $side min $corner]
        if {$end_after <= $end_before || $other_after < min($hold_margin, $other_before)} {
          eco_clock::set_cell $name $old
          set swaps [lrange $swaps 0 end-1]
          break
        }
        puts "eco_clock: $name $old -> $new ($side side), $endpoint [format %.2f $end_before] -> [format %.2f $end_after] ps"
      }
    }
  }
  return [llength $swaps]
}

proc eco_clock::write_swaps {file} {
  variable swaps
  set out [open $file w]
  # Tcl lists, since the tree's cell names hold backslashes
  foreach swap $swaps {
    puts $out [list {*}$swap]
  }
  close $out
  return [llength $swaps]
}

# -----------------------------------------------------------------------------
# Slow session: setup and hold of the paths beside each clock swap
# -----------------------------------------------------------------------------
# The swaps of the fast session, last first: each is undone for a moment,
# and put back only where the setup of the paths that it shortens (into the
# sinks of a faster capture side, out of the sinks of a slower launch side)
# keeps min(margin, its slack without the swap), and the hold of the paths on
# the sinks' other side likewise. A faster lane spine once took the BIST fail
# bits of two partitions to u_bist 9 ps under hold at SS, which the fast
# session can't see. Returns {kept undone}.
proc eco_clock::check_setup {file corner setup_margin hold_margin} {
  set block [ord::get_db_block]
  set in [open $file]
  set lines [split [string trim [read $in]] \n]
  close $in
  set kept 0
  set undone {}
  foreach line [lreverse $lines] {
    if {$line eq ""} {
      continue
    }
    lassign $line name old new
    set inst [$block findInst $name]
    # A faster capture side shortens the paths into its sinks; a slower
    # launch side lengthens the paths out of its sinks.
    set side [expr {[eco_vt::step $old 1] eq $new ? "to" : "from"}]
    set other [expr {$side eq "to" ? "from" : "to"}]
    set with [eco_clock::side_slack $inst $side max $corner]
    set hold_with [eco_clock::side_slack $inst $other min $corner]
    eco_clock::set_cell $name $old
    set without [eco_clock::side_slack $inst $side max $corner]
    set hold_without [eco_clock::side_slack $inst $other min $corner]
    if {$with >= min($setup_margin, $without) && $hold_with >= min($hold_margin, $hold_without)} {
      eco_clock::set_cell $name $new
      incr kept
    } else {
      lappend undone [list $name $old $new [format %.2f $with] [format %.2f $without]]
      puts "eco_clock: $name back to $old, setup beside it [format %.2f $with] ps with $new, [format %.2f $without] without,\
            hold [format %.2f $hold_with] and [format %.2f $hold_without]"
    }
  }
  return [list $kept $undone]
}

# -----------------------------------------------------------------------------
# Slow session: partition branches against their neighbours
# -----------------------------------------------------------------------------
# After routing, the partitions' registers were clocked 20.4 ps after the
# top's at SS on the mean (flat_clock_means.sdc on release 1.0), and the port
# budgets of the flat design count from that later mean. Each partition's
# own branch, the delay cells above its pin with no other sink, takes faster
# variants until its registers are no later than its neighbours' mean. A swap
# is kept only where the partition moves earlier, the setup into it keeps
# min(margin, its slack before) and the hold out of it stays above
# hold_floor. Returns the number of swaps.
proc eco_clock::lane_branch {lane} {
  set block [ord::get_db_block]
  set cells {}
  foreach cell [eco_clock::private_branch [[$block findInst $lane] findITerm core_clk]] {
    if {[eco_clock::sinks $cell 2] ne [list $lane]} {
      break
    }
    lappend cells $cell
  }
  return $cells
}

proc eco_clock::balance_lanes {corner tolerance setup_margin hold_floor} {
  variable swaps
  set count [llength $swaps]
  set latency [lane_latency $corner]
  foreach cell [get_cells -filter "ref_name == fec_lane" *] {
    set lane [get_full_name $cell]
    set mean [mean_arrival_ps [lane_neighbours $lane] $corner]
    set pin [get_pins $lane/core_clk]
    set error [expr {[clock_arrival_ps $pin $corner] + $latency - $mean}]
    set start $error
    set branch [eco_clock::lane_branch $lane]
    foreach inst [concat $branch $branch] {
      if {$error <= $tolerance} {
        break
      }
      set name [$inst getName]
      set old [get_property [get_cells $name] ref_name]
      set new [eco_vt::step $old 1]
      if {$new eq {}} {
        continue
      }
      set setup_before [eco_clock::side_slack $inst to max $corner]
      set hold_before [eco_clock::side_slack $inst from min $corner]
      eco_clock::swap $inst $new
      set after [expr {[clock_arrival_ps $pin $corner] + $latency - $mean}]
      set setup_after [eco_clock::side_slack $inst to max $corner]
      set hold_after [eco_clock::side_slack $inst from min $corner]
      if {$after >= $error || $setup_after < min($setup_margin, $setup_before)
          || $hold_after < min($hold_floor, $hold_before)} {
        eco_clock::set_cell $name $old
        set swaps [lrange $swaps 0 end-1]
        continue
      }
      set error $after
    }
    puts [format "eco_clock: %s clocked %+.1f ps from its neighbours at %s, %+.1f before (%d cells in its branch)" \
            $lane $error $corner $start [llength $branch]]
  }
  return [expr {[llength $swaps] - $count}]
}

# How much later flat timing's port budgets count than the SDC's at the
# session's corner, in ps. The SDC counts them from the mean clock arrival at
# the top's registers, and flat timing from the mean over every register, the
# partitions' own included, whose arrival is their clock pin's plus the
# latency of their views (runs/analysis.rst, After release 1.0).
proc eco_clock::flat_offset {corner} {
  set top_mean [mean_clock_arrival core_clk]
  set latency [lane_latency $corner]
  set each [lane_registers]
  set lanes [get_cells -filter "ref_name == fec_lane" *]
  set top_count 0
  foreach register [all_registers -clock core_clk] {
    if {[get_property $register ref_name] ne "fec_lane"} {
      incr top_count
    }
  }
  set sum [expr {$top_count * $top_mean}]
  foreach lane $lanes {
    set sum [expr {$sum + $each * ([clock_arrival_ps [get_pins [get_full_name $lane]/core_clk] $corner] + $latency)}]
  }
  set mean [expr {$sum / ($top_count + $each * [llength $lanes])}]
  puts [format "eco_clock: flat mean %.1f ps over %d top and %d partition registers, the SDC's %.1f ps" \
          $mean $top_count [expr {$each * [llength $lanes]}] $top_mean]

  # Both budgets count from a register's late arrival, which the SDC's late
  # derate of 1.05 puts above the midway mean.
  return [expr {1.05 * ($mean - $top_mean)}]
}

# The budgets of the lane and scan inputs as flat timing counts them, where
# that is the later, for setup, or the earlier, for hold: the SDC's own, read
# by the session, moved by the offset above. The scan inputs count in every mode that times them at 1 ns, since
# their chains run to the far partitions. Returns the offset in ps.
proc eco_clock::flat_budget {corner} {
  set offset [eco_clock::flat_offset $corner]
  if {$offset > 0} {
    set_input_delay {*}$::core -max [expr {$::lane_input_max + $offset}] $::lanes
    if {$::mode ne "shift"} {
      set_input_delay {*}$::core -max [expr {$::test_share + $offset}] $::scan_inputs
    }
  } elseif {$offset < 0} {
    # Flat timing's budgets count earlier, so the inputs' data may change
    # earlier too: hold takes the offset from the SDC's minimum delay of 0.
    # Release 1.2's partitions were clocked 17.9 ps before their neighbours
    # at SS, and flat timing found three lane inputs 3.4 ps short of hold
    # at SS, where sign-off gave the top +5.1 ps (runs/release-1.2.rst).
    set_input_delay {*}$::core -min $offset $::lanes
    set_input_delay {*}$::core -min $offset $::scan_inputs
  }
  return $offset
}
