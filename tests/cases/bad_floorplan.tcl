# =============================================================================
# bad_floorplan.tcl : a placed fec_lane spoilt for the floorplan check
# =============================================================================
# One port moves to the east edge on M4 and the westmost data SRAM turns its
# pins to the core edge; check_floorplan.tcl must report both and fail.
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
place_pin -pin_name {in_data[0]} -layer M4 -pin_size {0.024 0.024} \
  -location [list [ord::dbu_to_microns [$die xMax]] [expr {[ord::dbu_to_microns [$die yMax]] / 2}]]

set westmost ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" &&
      ($westmost eq "" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin])} {
    set westmost $inst
  }
}
$westmost setPlacementStatus PLACED
$westmost setOrient R0
$westmost setPlacementStatus FIRM

write_db $::env(FLOW_BAD_DB)
