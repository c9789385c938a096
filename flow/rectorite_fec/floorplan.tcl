# =============================================================================
# floorplan.tcl : rectorite_fec die, partitions, pins and blockages
# =============================================================================
source flow/lib/openroad.tcl
flow_load 1_synth
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
set lane_master [[ord::get_db] findMaster fec_lane]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_lane"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 8} {
  error "rectorite_fec needs 8 fec_lane instances, found [dict size $lanes]"
}

# Register copies that synthesis must not merge
foreach {pattern count} {
  u_reset.lane_reset_n*   8
  u_reset.fabric_reset_n* 4
  u_bist.start_copy*      4
} {
  set found [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]]
  if {$found != $count} {
    error "rectorite_fec needs $count registers $pattern, found $found"
  }
}

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------
# Die edges and partition corners sit on a grid of 8 sites (9 M5 tracks) by
# 2 rows, and the die takes the channels, the spine and the partitions' own
# size from their LEF.
set grid_x   0.432
set grid_y   0.540
set channel  10.0
set spine    24.0
set columns  4

proc snap {value pitch} {
  expr {round(ceil($value / $pitch - 1e-6)) * $pitch}
}

set die_width  [snap [expr {2 * $channel + $columns * $lane_width + ($columns - 1) * $channel}] $grid_x]
set die_height [snap [expr {2 * $channel + 2 * $lane_height + $spine}] $grid_y]

# The rows stop two grid steps short of the die edge, so that the outer rails
# keep their vias up to the M5 straps.
set core_x [expr {2 * $grid_x}]
set core_y [expr {2 * $grid_y}]
initialize_floorplan -site $place_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $tracks_tcl
flow_set_layers

# -----------------------------------------------------------------------------
# Scan flops and ties
# -----------------------------------------------------------------------------
flow_swap_scan_flops scan_en

set tie_low  [lindex [get_lib_pins */[platform_cell TIELOx1 [lindex $vt_list 0]]/L] 0]
set tie_high [lindex [get_lib_pins */[platform_cell TIEHIx1 [lindex $vt_list 0]]/H] 0]
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

# -----------------------------------------------------------------------------
# Partition placement
# -----------------------------------------------------------------------------
# Lanes k and k + 4 share column k. The north row is mirrored so that both
# rows put their port edge on the spine.
set column_pitch [expr {($die_width - 2 * $channel - $columns * $lane_width) / ($columns - 1) + $lane_width}]
set south_y      [snap $channel $grid_y]
set north_y      [expr {$die_height - [snap $channel $grid_y] - $lane_height}]
set spine_bottom [expr {$south_y + $lane_height}]
set spine_top    $north_y

dict for {index inst} $lanes {
  set column [expr {$index % $columns}]
  set x [snap [expr {$channel + $column * $column_pitch}] $grid_x]
  if {$index < $columns} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc track_x {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  set pitch  [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  expr {$origin + round(($x - $origin) / $pitch) * $pitch}
}

proc track_y {layer y} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
  set pitch  [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  expr {$origin + round(($y - $origin) / $pitch) * $pitch}
}

# Places pins along a die edge, in order, centred on a position.
proc place_edge_pins {names edge layer centre pitch} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width  [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {4 * $width}]
  set first  [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set die    [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      south { set location [list [track_x $layer $along] [expr {$length / 2}]] }
      north { set location [list [track_x $layer $along] [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]] }
      west  { set location [list [expr {$length / 2}] [track_y $layer $along]] }
    }
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $length $width]
    } else {
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $length]
    }
    incr index
  }
}

proc bus_bits {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Lane pins lie under their column, centred under the partition's input
# ports, with the bits of lanes k and k + 4 interleaved.
set lane_ports [list in_valid in_sob {*}[bus_bits in_data 0 63]]
set port_x {}
foreach port $lane_ports {
  set box [[$lane_master findMTerm $port] getBBox]
  lappend port_x [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
}
set port_centre [expr {([tcl::mathfunc::min {*}$port_x] + [tcl::mathfunc::max {*}$port_x]) / 2.0}]
set lane_pin_pitch 0.512

proc lane_pin_names {lane} {
  list lane_valid\[$lane\] lane_sob\[$lane\] {*}[bus_bits lane_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}

for {set column 0} {$column < $columns} {incr column} {
  set names {}
  foreach south [lane_pin_names $column] north [lane_pin_names [expr {$column + $columns}]] {
    lappend names $south $north
  }
  set origin [ord::dbu_to_microns [[[dict get $lanes $column] getBBox] xMin]]
  place_edge_pins $names south M7 [expr {$origin + $port_centre}] $lane_pin_pitch
}

# Fabric slot k lies above column k; fab_valid goes west of slot 0.
set fabric_pin_pitch 0.512
for {set column 0} {$column < $columns} {incr column} {
  set names [bus_bits fab_data [expr {128 * $column}] [expr {128 * $column + 127}]]
  if {$column == 0} {
    set names [linsert $names 0 fab_valid]
  }
  set inst [dict get $lanes [expr {$column + $columns}]]
  set centre [ord::dbu_to_microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  place_edge_pins $names north M7 $centre $fabric_pin_pitch
}

# Control, clocks, resets and test on the west edge across the spine, on M4
# and M6 in turn so that neighbours on one layer stand two pitches apart.
set west_names {}
foreach pattern {axi_aw* axi_w* axi_b* core_clk core_rst_n axi_rst_n ctl_clk
                 axi_ar* axi_r* scan_en test_mode scan_in* scan_out*} {
  # Sorted by name: the port handles' own strings follow their addresses,
  # which made the west pin order differ from run to run.
  foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
    if {[lsearch -exact $west_names $name] < 0} {
      lappend west_names $name
    }
  }
}
set west_pitch [expr {min(0.384, ($spine - 2.0) / [llength $west_names])}]
set west_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set even {}
set odd {}
foreach {first second} $west_names {
  lappend even $first
  if {$second ne ""} {
    lappend odd $second
  }
}
place_edge_pins $even west M4 [expr {$west_centre - $west_pitch / 2}] [expr {2 * $west_pitch}]
place_edge_pins $odd  west M6 [expr {$west_centre + $west_pitch / 2}] [expr {2 * $west_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: [lrange $unplaced 0 9]"
}

# -----------------------------------------------------------------------------
# Placement blockages
# -----------------------------------------------------------------------------
# The rows beside and between the partitions are channels. Soft blockages keep
# the top's own logic in the spine and leave room there for repeaters,
# repair buffers and taps.
create_blockage -region [list 0 0 $die_width $spine_bottom] -soft
create_blockage -region [list 0 $spine_top $die_width $die_height] -soft

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
set macro_halo 2.16
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
puts [format "FLOW: die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f to %.3f um" \
  $die_width $die_height $lane_width $lane_height $spine_bottom $spine_top]
odb::dbDoubleProperty_create $block flow_spine_bottom $spine_bottom
odb::dbDoubleProperty_create $block flow_spine_top $spine_top

flow_area_figures
flow_write_figures 2_1_floorplan
flow_save 2_1_floorplan
