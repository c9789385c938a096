# =============================================================================
# eco_vt.tcl : threshold-voltage swaps on a routed database
# =============================================================================
# The kit's R, L and SL variants of a cell share one footprint: the same
# size, pins and obstructions, and only the implant layer differs. A swap
# therefore moves nothing and leaves every wire valid, so the routed database
# needs no placement or routing after it. Setup misses take a faster variant
# of the cells with the largest delays on the path; hold misses take a slower
# variant of the data path's cells, kept only where setup keeps its margin.
# Clock tree cells are never on a data path and are never swapped.

namespace eval eco_vt {
  variable order     {R L SL}
  variable swaps     {}
  variable protected {}
}

# {base vt} of a kit cell, or {} for a macro or an unknown name
proc eco_vt::cell_parts {cell} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# The variant one step faster (+1) or slower (-1), or {} at the end
proc eco_vt::step {cell direction} {
  variable order
  set parts [eco_vt::cell_parts $cell]
  if {$parts eq {}} {
    return {}
  }
  lassign $parts base vt
  set index [expr {[lsearch -exact $order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return {}
  }
  set next $base[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$next]] == 0} {
    return {}
  }
  return $next
}

proc eco_vt::cell_of {inst} {
  return [get_property [get_cells $inst] ref_name]
}

proc eco_vt::swap {inst cell} {
  variable swaps
  set old [eco_vt::cell_of $inst]
  replace_cell [get_cells $inst] [lindex [get_lib_cells */$cell] 0]
  lappend swaps [list $inst $old $cell]
}

proc eco_vt::undo {inst cell} {
  variable swaps
  replace_cell [get_cells $inst] [lindex [get_lib_cells */$cell] 0]
  set swaps [lrange $swaps 0 end-1]
}

# Worst slack of the paths through an instance's outputs
proc eco_vt::slack_through {inst delay corner} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -through $pin \
                    -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc eco_vt::endpoint_slack {endpoint delay corner} {
  set worst 1e9
  set object [get_pins -quiet $endpoint]
  if {$object eq {}} {
    set object [get_ports $endpoint]
  }
  foreach path [find_timing_paths -path_delay $delay -corner $corner -to $object \
                  -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Cells of a path's data part, largest delay first: {inst delay}
proc eco_vt::path_cells {path} {
  set cells {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne {} && [get_property $pin direction] eq "output"} {
      set delay [expr {$previous eq {} ? $arrival : $arrival - $previous}]
      lappend cells [list [get_full_name $inst] $delay]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# The paths under a slack, as plain data, since a swap invalidates the
# timer's path objects: {endpoint startpoint slack cells}
proc eco_vt::collect {delay corner slack_max max_paths} {
  set items {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $slack_max \
                  -group_path_count $max_paths -endpoint_path_count 1 -sort_by_slack] {
    lappend items [list [get_full_name [get_property $path endpoint]] \
                     [get_full_name [get_property $path startpoint]] \
                     [get_property $path slack] [eco_vt::path_cells $path]]
  }
  return $items
}

# The hold corners' worst slack through an instance
proc eco_vt::hold_through {inst hold_corners} {
  set worst 1e9
  foreach corner $hold_corners {
    set worst [expr {min($worst, [eco_vt::slack_through $inst min $corner])}]
  }
  return $worst
}

# Setup: each path under the margin takes faster cells, largest delay first,
# until it meets the margin; a swap that takes a hold path under its margin
# is undone.
proc eco_vt::repair_setup {corner hold_corners setup_margin hold_margin max_paths} {
  set fixed 0
  foreach item [eco_vt::collect max $corner $setup_margin $max_paths] {
    lassign $item endpoint start slack cells
    foreach entry $cells {
      if {[eco_vt::endpoint_slack $endpoint max $corner] >= $setup_margin} {
        break
      }
      set inst [lindex $entry 0]
      set old [eco_vt::cell_of $inst]
      set new [eco_vt::step $old 1]
      if {$new eq {}} {
        continue
      }
      set hold_before [eco_vt::hold_through $inst $hold_corners]
      eco_vt::swap $inst $new
      set hold_after [eco_vt::hold_through $inst $hold_corners]
      if {$hold_after < min($hold_margin, $hold_before)} {
        eco_vt::undo $inst $old
      } else {
        incr fixed
      }
    }
  }
  return $fixed
}

# Hold: each path under the margin takes slower cells, largest delay first,
# until it meets the margin; a swap that takes a setup path under its margin
# is undone. Paths from input ports get their own margin.
proc eco_vt::repair_hold {corner setup_corner setup_margin hold_margin port_margin max_paths} {
  set fixed 0
  set worst_margin [expr {max($hold_margin, $port_margin)}]
  foreach item [eco_vt::collect min $corner $worst_margin $max_paths] {
    lassign $item endpoint start slack cells
    set margin $hold_margin
    if {[get_ports -quiet $start] ne {}} {
      set margin $port_margin
    }
    if {$slack >= $margin} {
      continue
    }
    foreach entry $cells {
      if {[eco_vt::endpoint_slack $endpoint min $corner] >= $margin} {
        break
      }
      set inst [lindex $entry 0]
      set old [eco_vt::cell_of $inst]
      set new [eco_vt::step $old -1]
      if {$new eq {}} {
        continue
      }
      if {[dict exists $eco_vt::protected $inst]} {
        continue
      }
      if {$setup_corner eq {}} {
        eco_vt::swap $inst $new
        incr fixed
        continue
      }
      set setup_before [eco_vt::slack_through $inst max $setup_corner]
      eco_vt::swap $inst $new
      set setup_after [eco_vt::slack_through $inst max $setup_corner]
      if {$setup_after < min($setup_margin, $setup_before)} {
        eco_vt::undo $inst $old
      } else {
        incr fixed
      }
    }
  }
  return $fixed
}

# A session of one corner can't see setup while it mends hold. The slow
# session lists the cells of every path under a slack, and the fast session
# leaves them alone.
proc eco_vt::write_critical {file corner slack_max {max_paths 20000}} {
  variable protected
  set cells $protected
  foreach path [find_timing_paths -path_delay max -corner $corner -slack_max $slack_max \
                  -group_path_count $max_paths -endpoint_path_count 4] {
    foreach entry [eco_vt::path_cells $path] {
      dict set cells [lindex $entry 0] 1
    }
  }
  set out [open $file w]
  foreach inst [dict keys $cells] {
    puts $out $inst
  }
  close $out
  return [dict size $cells]
}

proc eco_vt::read_critical {file} {
  variable protected
  set in [open $file]
  foreach inst [split [string trim [read $in]] \n] {
    dict set protected $inst 1
  }
  close $in
  return [dict size $protected]
}

# The swaps kept, one line each, to a report
proc eco_vt::write_swaps {file} {
  variable swaps
  set out [open $file a]
  foreach swap $swaps {
    puts $out [join $swap " "]
  }
  close $out
  return [llength $swaps]
}

# Setup and hold in turns until neither finds a path to mend
proc eco_vt::repair {setup_corner hold_corners setup_margin hold_margin port_margin {rounds 4} {max_paths 200}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed [eco_vt::repair_setup $setup_corner $hold_corners $setup_margin $hold_margin $max_paths]
    foreach corner $hold_corners {
      incr changed [eco_vt::repair_hold $corner $setup_corner $setup_margin $hold_margin $port_margin $max_paths]
    }
    puts "eco_vt: round $round, $changed swaps"
    if {$changed == 0} {
      break
    }
  }
}

# Pins over the slew limit at a corner, from the checker's report
proc eco_vt::slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Slew: the driver of each net with a pin over the limit takes faster
# variants while that helps, kept only where hold keeps its margin. The
# drivers are protected from the hold session's slower swaps.
proc eco_vt::repair_slew {corner hold_corners hold_margin} {
  variable protected
  set fixed 0
  set drivers [dict create]
  foreach pin [eco_vt::slew_violators $corner] {
    set object [get_pins -quiet $pin]
    if {$object eq {}} {
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq {}} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach inst [dict keys $drivers] {
    dict set protected $inst 1
    while {1} {
      set old [eco_vt::cell_of $inst]
      set new [eco_vt::step $old 1]
      if {$new eq {}} {
        break
      }
      set hold_before [eco_vt::hold_through $inst $hold_corners]
      eco_vt::swap $inst $new
      set hold_after [eco_vt::hold_through $inst $hold_corners]
      if {$hold_after < min($hold_margin, $hold_before)} {
        eco_vt::undo $inst $old
        break
      }
      incr fixed
    }
  }
  return [list [dict size $drivers] $fixed [llength [eco_vt::slew_violators $corner]]]
}
