# =============================================================================
# function_eco.tcl : gate edits on a routed database
# =============================================================================
# Each level's function_eco.tcl loads its signed-off database, makes its
# edits with these procedures and routes what they touched. Register names
# match the netlist that the current RTL synthesizes to, and sign-off's
# equivalence check compares the two.

namespace eval ::eco {
  variable cells {}
  variable nets  {}
}

# The signed-off database of the level, one folder above the ECO's own
proc eco_load_base {stage} {
  global build
  set own $build
  set build [file dirname $own]
  flow_load $stage
  set build $own
  file mkdir $build/reports
}

# The database keeps the brackets of a register's bit index escaped
proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL" && $inst ne ""} {
      return $inst
    }
  }
  error "no instance $name"
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_pin_net {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc eco_touch {net} {
  lappend ::eco::nets [$net getName]
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  return $net
}

# A new cell beside an existing one; pins are given as {PIN net ...}
proc eco_new_cell {name master_name beside connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
    eco_touch $net
  }
  lassign [[eco_inst $beside] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco::cells $inst
  return $inst
}

# The driver pin moves to a new net; the old net keeps its loads and gets
# a new driver from the caller.
proc eco_split_driver {inst_name pin raw_name} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  set raw [eco_new_net $raw_name]
  $iterm disconnect
  $iterm connect $raw
  eco_touch $net
  return [list $raw $net]
}

# True when every load of a net, behind its buffers, is a pin of the pattern
proc eco_only_pins {net pin_pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      if {![eco_only_pins [[$inst findITerm Y] getNet] $pin_pattern]} {
        return 0
      }
    } elseif {![string match $pin_pattern [[$iterm getMTerm] getName]]} {
      return 0
    }
  }
  return 1
}

# Loads of a net that match a pin name pattern (such as SI) move to another
# net. A branch of buffers that serves only such pins, the hold buffers of a
# scan path among them, moves whole at its first buffer.
proc eco_move_loads {from to pin_pattern} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set move 0
    if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
      set move 1
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set branch [[$inst findITerm Y] getNet]
      if {[eco_only_pins $branch $pin_pattern]} {
        set move 1
      } else {
        incr moved [eco_move_loads $branch $to $pin_pattern]
      }
    }
    if {$move} {
      puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] moves from [$from getName] to [$to getName]"
      $iterm disconnect
      $iterm connect $to
      eco_touch $from
      eco_touch $to
      incr moved
    }
  }
  return $moved
}

# -----------------------------------------------------------------------------
# Placement and routing of the edits
# -----------------------------------------------------------------------------
# Fillers and decaps near a new cell make room for it, and only the new
# cells move in legalization. The touched nets lose their wires and are
# routed again, then the fill goes back in.
proc eco_place_and_route {stage} {
  global build vt_list
  set block [ord::get_db_block]

  flow_global_route $stage
  global_route -start_incremental

  set reach_x [ord::microns_to_dbu 3.0]
  set reach_y [ord::microns_to_dbu 0.6]
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach cell $::eco::cells {
      lassign [$cell getLocation] x y
      if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x &&
          [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  flow_figure eco_fill_removed $removed

  set kept {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco::cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  foreach cell $::eco::cells {
    lassign [$cell getLocation] x y
    puts "ECO: [$cell getName] [[$cell getMaster] getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }

  foreach name [lsort -unique $::eco::nets] {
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

  set route_args [list -output_drc $build/reports/$stage.drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  flow_figure eco_cells_added [llength $::eco::cells]
  flow_figure eco_nets_rerouted [llength [lsort -unique $::eco::nets]]
}
