# =============================================================================
# checks.tcl : constraint, macro and supply gates
# =============================================================================
# Each gate prints its findings and returns their number.

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# check_setup reports and returns nothing useful, so its text is read back.
proc flow_check_constraints {} {
  set findings [llength $::flow::sdc_warnings]
  foreach warning $::flow::sdc_warnings {
    puts "FLOW-CHECK sdc: $warning"
  }

  tee -variable text -quiet {
    check_setup -verbose -no_clock -unconstrained_endpoints -loops \
      -generated_clocks -multiple_clock -no_input_delay -no_output_delay
  }
  set heading ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $heading eq ""} {
      continue
    }
    incr findings
    if {[incr shown($heading)] <= 20} {
      puts "FLOW-CHECK constraints: $heading $name"
    }
  }
  return $findings
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Placed and fixed, inside the core, on the manufacturing grid, clear of one
# another (abutment allowed) and in an orientation that the LEF permits.
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
  set core  [$block getCoreArea]

  set findings 0
  set placed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW-CHECK macro: $name is [$inst getPlacementStatus], not fixed"
      incr findings
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW-CHECK macro: $name lies outside the core"
      incr findings
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "FLOW-CHECK macro: $name is off the manufacturing grid"
      incr findings
    }
    set orient [$inst getOrient]
    if {($orient in {MY R180} && ![$master getSymmetryY]) ||
        ($orient in {MX R180} && ![$master getSymmetryX]) ||
        ($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
      puts "FLOW-CHECK macro: $name in $orient, which its LEF does not allow"
      incr findings
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FLOW-CHECK macro: $name overlaps $other_name"
        incr findings
      }
    }
    lappend placed [list $name $box]
  }
  if {![llength $placed]} {
    puts "FLOW-CHECK macro: no macro in the design"
    incr findings
  }
  return $findings
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net of its kind, and each
# supply net forms one grid that reaches its block pins. The grid check leaves
# the cells out, since before legalisation they stand off their rails.
proc flow_check_supplies {} {
  set block [ord::get_db_block]
  set findings 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "FLOW-CHECK supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr findings
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {![llength [$net getBTerms]]} {
      puts "FLOW-CHECK supply: [$net getName] has no block pin"
      incr findings
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      puts "FLOW-CHECK supply: [$net getName]: $message"
      incr findings
    }
  }
  return $findings
}
