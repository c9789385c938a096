# =============================================================================
# pdn.tcl : rectorite_fec power grid from rails to bumps
# =============================================================================
source flow/lib/openroad.tcl
flow_load 2_1_floorplan
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Die grid
# -----------------------------------------------------------------------------
# Rails and the M5 and M6 straps feed the top's own rows in the spine and the
# channels; the partitions cut them. M7 and M8 span the die.
set m7_width 0.544
set m7_pitch 5.376
set m8_width 1.6
set m8_pitch [expr {$bump_pitch / 8}]

# A VDD and a VSS M8 strap lie a quarter pitch either side of every bump
# centre, since the bump rows are a whole number of M8 pitches apart.
set bumps [read_bump_map $build/views/$design.bumps]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set bump_y [lindex [lindex $bumps 0] 3]
set m8_offset [expr {fmod($bump_y - $core_bottom - $m8_pitch / 4, $m8_pitch)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The generated V6 and V7 arrays stand closer than the deck's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -macro -cells fec_lane -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# -----------------------------------------------------------------------------
# Landing straps
# -----------------------------------------------------------------------------
# Each bump lands on M9 fingers of its own rail that run along its column
# almost to the next bump, which is of the other rail.
set m9 [[ord::get_db_tech] findLayer M9]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set finger_first [expr {-($landing_fingers - 1) * $landing_finger_pitch / 2.0}]
set finger_reach [expr {($bump_pitch - $landing_gap) / 2}]

foreach bump $bumps {
  lassign $bump name net x y
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set bottom [expr {max(0.0, $y - $finger_reach)}]
  set top    [expr {min($die_height, $y + $finger_reach)}]
  for {set finger 0} {$finger < $landing_fingers} {incr finger} {
    set centre [expr {$x + $finger_first + $finger * $landing_finger_pitch}]
    odb::dbSBox_create $wire $m9 \
      [ord::microns_to_dbu [expr {$centre - $landing_finger_width / 2}]] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu [expr {$centre + $landing_finger_width / 2}]] [ord::microns_to_dbu $top] STRIPE
  }
}

# pdngen joins shapes that it did not draw only in a grid of existing wires.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name landing -existing
add_pdn_connect -grid landing -layers {M8 M9} -cut_pitch 0.114
pdngen

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
# The pins are the landing fingers under each pad, where the bump lands.
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $supply $net]
  }
  $port setSpecial
  $port setSigType [$supply getSigType]
  $port setIoType INOUT
}
foreach bump $bumps {
  lassign $bump name net x y
  set pin [odb::dbBPin_create [$block findBTerm $net]]
  for {set finger 0} {$finger < $landing_fingers} {incr finger} {
    set centre [expr {$x + $finger_first + $finger * $landing_finger_pitch}]
    odb::dbBox_create $pin $m9 \
      [ord::microns_to_dbu [expr {$centre - $landing_finger_width / 2}]] [ord::microns_to_dbu [expr {$y - $bump_pad / 2}]] \
      [ord::microns_to_dbu [expr {$centre + $landing_finger_width / 2}]] [ord::microns_to_dbu [expr {$y + $bump_pad / 2}]]
  }
  $pin setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Grid definition
# -----------------------------------------------------------------------------
set m8_first [expr {$core_bottom + $m8_offset}]
set stream [open $build/views/$design.grid w]
puts $stream "# $design power grid, written by flow/$design/pdn.tcl"
puts $stream "# Lengths in um. Pitch is from one VDD strap to the next; VSS lies half a pitch on."
puts $stream [format "# %-6s %-10s %8s %8s %10s  %s" layer direction width pitch first_vdd joins]
puts $stream [format "%-8s %-10s %8.3f %8.3f %10s  %s" M1 horizontal 0.018 0.540 rows "cell rails"]
puts $stream [format "%-8s %-10s %8.3f %8.3f %10s  %s" M2 horizontal 0.018 0.540 rows "M1, M5 (spine and channels)"]
puts $stream [format "%-8s %-10s %8.3f %8.3f %10s  %s" M5 vertical 0.120 5.400 - "M6 (spine and channels)"]
puts $stream [format "%-8s %-10s %8.3f %8.3f %10s  %s" M6 horizontal 0.288 5.400 - "M7 (spine and channels)"]
puts $stream [format "%-8s %-10s %8.3f %8.3f %10s  %s" M7 vertical $m7_width $m7_pitch - "partition M6 pins, M8, cut pitch 0.078"]
puts $stream [format "%-8s %-10s %8.3f %8.3f %10.3f  %s" M8 horizontal $m8_width $m8_pitch $m8_first "M7 (cut pitch 0.078), M9 (cut pitch 0.114)"]
puts $stream [format "%-8s %-10s %8.3f %8.3f %10s  %s" M9 vertical $landing_finger_width $landing_finger_pitch bumps \
  "$landing_fingers fingers a bump, [expr {$bump_pitch - $landing_gap}] um long, of the bump's rail"]
close $stream

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
flow_check_supplies
flow_save 2_floorplan
