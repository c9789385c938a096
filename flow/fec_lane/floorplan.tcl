# =============================================================================
# floorplan.tcl : fec_lane outline, macros, rows, grid and ports
# =============================================================================
source flow/lib/openroad.tcl
flow_load 1_synth
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core holds the synthesized cells and the macros at the target
# utilization. Its width is set by the data SRAM row, so the area sets its
# height, rounded up to the macro grid.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {($cell_area + $macro_area) * 100.0 / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $macro_grid_y) * $macro_grid_y}]
set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_right + $core_margin_x}]
set die_height  [expr {$core_top + $core_margin_y}]

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_tcl
flow_set_layers

# The check of the floorplan targets reads the area at synthesis from here
odb::dbDoubleProperty_create $block flow_synth_cell_area $cell_area
puts [format "FLOW: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# -----------------------------------------------------------------------------
# Scan flops and ties
# -----------------------------------------------------------------------------
flow_swap_scan_flops scan_en

set tie_low  [lindex [get_lib_pins */[platform_cell TIELOx1 [lindex $vt_list 0]]/L] 0]
set tie_high [lindex [get_lib_pins */[platform_cell TIEHIx1 [lindex $vt_list 0]]/H] 0]
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

# -----------------------------------------------------------------------------
# Data SRAM row
# -----------------------------------------------------------------------------
# Eight data SRAMs along the south edge, by index from west to east. Their
# pins are on the west edge in R0, so every even one is mirrored (MY): pin
# edges then face each other across four shared channels, the odd-even
# neighbours stand back to back, and the outer two have their backs on the
# core edges.
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_macro_row {names left right bottom channel} {
  set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $names 0]] getMaster] getWidth]]
  set x $left
  set index 0
  foreach name $names {
    if {$index == [llength $names] - 1 && $right ne ""} {
      set x [expr {$right - $width}]
    }
    if {$index % 2 == 0} {
      place_macro -macro_name $name -location [list $x $bottom] -orientation MY -exact
      set x [expr {$x + $width + $channel}]
    } else {
      place_macro -macro_name $name -location [list $x $bottom] -orientation R0 -exact
      set x [expr {$x + $width}]
    }
    incr index
  }
}

set srams        [macros_of $data_sram]
set sram_width   [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getWidth]]
set sram_height  [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getHeight]]
set site_width   0.054
set channel      [expr {floor(($core_width - [llength $srams] * $sram_width) / ([llength $srams] / 2) / $site_width) * $site_width}]
place_macro_row $srams $core_left $core_right $core_bottom $channel

# -----------------------------------------------------------------------------
# Syndrome bank row
# -----------------------------------------------------------------------------
# Six banks in one row, centred in the core above the SRAM row, with the
# same pairing and channel width. The decoders, scheduler and update unit
# are placed around them.
set banks       [macros_of $syndrome_bank]
set bank_width  [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
set row_width   [expr {[llength $banks] * $bank_width + [llength $banks] / 2 * $channel}]
set sram_top    [expr {$core_bottom + $sram_height + $macro_halo}]
set bank_left   [expr {$core_left + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set bank_bottom [expr {$sram_top + ($core_top - $sram_top - $bank_height) / 2}]
set bank_bottom [expr {round($bank_bottom / $macro_grid_y) * $macro_grid_y}]
place_macro_row $banks $bank_left "" $bank_bottom $channel

puts [format "FLOW: SRAM channels %.3f um, bank row at x %.3f y %.3f" $channel $bank_left $bank_bottom]

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
source flow/$design/pdn.tcl

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Every port on the spine edge: lane words in at the west, corrected words
# and status out at the east, and clock, reset, configuration, BIST and test
# between them.
foreach {patterns from to} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names \
    -region $pin_side:[expr {$from * $die_width}]-[expr {$to * $die_width}]
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
flow_area_figures
flow_write_figures 2_floorplan
flow_save 2_floorplan
