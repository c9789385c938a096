# =============================================================================
# check_floorplan.tcl : fec_lane layout and settings against floorplan targets
# =============================================================================
source flow/lib/openroad.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set target_utilization  54.0
set utilization_below   1.5
set target_pin_side     top
set target_pin_layer    M5
set target_signal       {M2 M6}
set target_supply_layer M6
set least_halo          2.0
set least_channel       10.0

set findings 0
proc finding {text} {
  upvar #0 findings findings
  puts "FLOW-CHECK floorplan: $text"
  incr findings
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
if {$utilization != $target_utilization} {
  finding "utilization setting $utilization, target $target_utilization"
}
if {$pin_side ne $target_pin_side || $pin_layer ne $target_pin_layer} {
  finding "ports set on $pin_side $pin_layer, target $target_pin_side $target_pin_layer"
}
if {$signal_layers ne $target_signal} {
  finding "signal layers $signal_layers, target $target_signal"
}
if {[layer_number [lindex $clock_layers 0]] < [layer_number [lindex $target_signal 0]] ||
    [layer_number [lindex $clock_layers 1]] > [layer_number [lindex $target_signal 1]]} {
  finding "clock layers $clock_layers outside $target_signal"
}
if {$supply_pin_layer ne $target_supply_layer} {
  finding "supply pins on $supply_pin_layer, target $target_supply_layer"
}
if {$macro_halo < $least_halo} {
  finding "macro halo $macro_halo um, at least $least_halo"
}

# -----------------------------------------------------------------------------
# Utilization at the start
# -----------------------------------------------------------------------------
# Synthesized cells and macros over the core, from the area that the
# floorplan stage recorded before scan and repair grew it
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set recorded [odb::dbDoubleProperty_find $block flow_synth_cell_area]
if {$recorded eq "NULL"} {
  finding "no synthesized area recorded by the floorplan stage"
} else {
  set start [expr {100.0 * ([$recorded getValue] + $macro_area) / $core_area}]
  puts [format "FLOW-CHECK utilization at the start %.1f%%" $start]
  if {$start > $target_utilization || $start < $target_utilization - $utilization_below} {
    finding [format "utilization at the start %.1f%%, target %.1f%% (down to %.1f%%)" \
      $start $target_utilization [expr {$target_utilization - $utilization_below}]]
  }
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_supply_layer} {
          finding "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    finding "port [$bterm getName] has no pin"
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $target_pin_layer || [$box yMax] != [$die yMax]} {
        finding "port [$bterm getName] is not on the spine edge on $target_pin_layer"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------
# Each row runs west to east at one height. A macro's pins lie on its west
# edge in R0 and on its east edge when mirrored. Every pin edge must face
# another across a channel, and every back edge abut another back or the
# core edge.
proc macro_row {master} {
  set row {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $row] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc pins_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}

proc check_row {label insts count flush} {
  global core least_channel
  if {[llength $insts] != $count} {
    finding "$label: [llength $insts] macros, expected $count"
    return
  }
  set bottom [[[lindex $insts 0] getBBox] yMin]
  foreach inst $insts {
    if {[[$inst getBBox] yMin] != $bottom} {
      finding "$label: [$inst getName] is out of its row"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      finding "$label: [$inst getName] in [$inst getOrient], pins must stay upright"
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $insts $index]
    set box  [$inst getBBox]
    if {[pins_east $inst]} {
      set west_edge back
      set east_edge pins
    } else {
      set west_edge pins
      set east_edge back
    }
    set west [expr {$index > 0 ? [lindex $insts [expr {$index - 1}]] : ""}]
    set east [expr {$index < $count - 1 ? [lindex $insts [expr {$index + 1}]] : ""}]
    foreach {side edge neighbour} [list west $west_edge $west east $east_edge $east] {
      if {$neighbour eq ""} {
        if {$edge eq "pins"} {
          finding "$label: [$inst getName] has its pins on the $side end of the row"
        } elseif {$flush && [expr {$side eq "west" ? [$box xMin] != [$core xMin] : [$box xMax] != [$core xMax]}]} {
          finding "$label: [$inst getName] is not flush with the core's $side edge"
        }
        continue
      }
      set facing [expr {[pins_east $neighbour] == ($side eq "west") ? "pins" : "back"}]
      set gap [microns [expr {$side eq "west" ? [$box xMin] - [[$neighbour getBBox] xMax] : [[$neighbour getBBox] xMin] - [$box xMax]}]]
      if {$edge ne $facing} {
        finding "$label: [$inst getName] turns its $edge to the [$neighbour getName]'s $facing"
      } elseif {$edge eq "pins" && $gap < $least_channel} {
        finding [format "%s: pin channel of %.2f um east of %s, at least %.1f" $label $gap [$neighbour getName] $least_channel]
      } elseif {$edge eq "back" && $gap != 0} {
        finding [format "%s: %.2f um between the backs of %s and %s" $label $gap [$inst getName] [$neighbour getName]]
      }
    }
  }
}

set srams [macro_row $data_sram]
set banks [macro_row $syndrome_bank]
check_row "data SRAM row" $srams 8 1
check_row "syndrome bank row" $banks 6 0

if {[llength $srams] && [[[lindex $srams 0] getBBox] yMin] != [$core yMin]} {
  finding "data SRAM row is not on the south edge of the core"
}
if {[llength $srams] && [llength $banks]} {
  set sram_top    [[[lindex $srams 0] getBBox] yMax]
  set bank_bottom [[[lindex $banks 0] getBBox] yMin]
  set bank_top    [[[lindex $banks 0] getBBox] yMax]
  set below [expr {[microns [expr {$bank_bottom - $sram_top}]] - $macro_halo}]
  set above [microns [expr {[$core yMax] - $bank_top}]]
  set centre [microns [expr {([[[lindex $banks 0] getBBox] xMin] + [[[lindex $banks end] getBBox] xMax] - [$core xMin] - [$core xMax]) / 2}]]
  if {abs($below - $above) > 2.2 || abs($centre) > 1.0} {
    finding [format "syndrome bank row is off centre: %.1f um below, %.1f above, %.1f east" $below $above $centre]
  }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# No cell row within the halo of a macro
set halo [ord::microns_to_dbu $least_halo]
foreach inst [concat $srams $banks] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
        [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
      finding "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Layers and taps
# -----------------------------------------------------------------------------
set top_level [layer_number [lindex $target_signal 1]]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        finding "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
if {!$taps} {
  finding "no tap cells"
}

if {$findings} {
  puts "FLOW-CHECK FAIL: $findings floorplan findings on $::env(FLOW_CHECK_DB)"
  exit 1
}
puts "FLOW-CHECK PASS: floorplan targets held by $::env(FLOW_CHECK_DB)"
