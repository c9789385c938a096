# =============================================================================
# check_gates.tcl : CI gates on a placed database
# =============================================================================
# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or a supply pin off the grid.
source flow/lib/openroad.tcl

flow_read_views
read_db $::env(FLOW_CHECK_DB)
flow_set_layers
flow_set_rc
flow_read_sdc

set findings 0
incr findings [flow_check_constraints]
incr findings [flow_check_macros]
incr findings [flow_check_supplies]

if {$findings} {
  puts "FLOW-CHECK FAIL: $findings findings on $::env(FLOW_CHECK_DB)"
  exit 1
}
puts "FLOW-CHECK PASS: $::env(FLOW_CHECK_DB)"
