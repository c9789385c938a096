# =============================================================================
# bad_gates.tcl : a placed fec_lane spoilt for the CI gates
# =============================================================================
# Two syndrome banks overlap and one cell loses its VDD pin; with
# bad_constraints.sdc, check_gates.tcl must report all four faults and fail.
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks $inst
  }
}
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation [expr {$x + 1000}] $y
[lindex $banks 1] setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(FLOW_BAD_DB)
