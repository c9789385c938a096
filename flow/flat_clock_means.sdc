# =============================================================================
# flat_clock_means.sdc : core_clk arrival by level in the flat design
# =============================================================================
# Read by flat_timing.py --extra-sdc after the constraints. It prints the
# mean core_clk arrival at the top's registers and at each partition's, and
# each partition's insertion delay from its clock root buffer, as
# FLAT-CLOCK lines in the session's log.
proc flat_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Register arrivals by level
set top_arrivals {}
set lane_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set arrival [lindex [dict values $corners] 0]
  if {[regexp {^(u_lane\d)/} [get_full_name $pin] -> lane]} {
    dict lappend lane_arrivals $lane $arrival
  } else {
    lappend top_arrivals $arrival
  }
}
if {![llength $top_arrivals] || ![dict size $lane_arrivals]} {
  error "flat_clock_means: no core_clk register arrivals"
}
puts [format "FLAT-CLOCK top registers %d mean %.1f ps" [llength $top_arrivals] [expr {[flat_mean $top_arrivals] * 1e12}]]
set all_lanes [concat {*}[dict values $lane_arrivals]]
puts [format "FLAT-CLOCK partition registers %d mean %.1f ps" [llength $all_lanes] [expr {[flat_mean $all_lanes] * 1e12}]]

# Each partition: root arrival, register mean, and the difference
foreach lane [lsort [dict keys $lane_arrivals]] {
  set root [sta::find_pin $lane/clkbuf_0_core_clk/A]
  if {$root eq "NULL"} {
    error "flat_clock_means: no clock root buffer in $lane"
  }
  set root_arrival [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$root vertices] 0] rise] core_clk]] 0]
  set mean [flat_mean [dict get $lane_arrivals $lane]]
  puts [format "FLAT-CLOCK %s root %.1f ps registers %.1f ps insertion %.1f ps" $lane \
          [expr {$root_arrival * 1e12}] [expr {$mean * 1e12}] [expr {($mean - $root_arrival) * 1e12}]]
}
