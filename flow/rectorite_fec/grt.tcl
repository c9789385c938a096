# =============================================================================
# grt.tcl : rectorite_fec global route and repair on its parasitics
# =============================================================================
# Two sessions. The balance step (5_1_0_grt) loads both corners and brings
# the partitions' clock branches and the port registers back into line on
# the global route's parasitics; it touches core_clk's trunk and the
# registers' leaves only, whose arrivals two corners in one session give
# right. The repair step (5_1_1_grt) repairs at the slow corner alone.
# hold.tcl then repairs hold at each corner into 5_1_grt. Signals use M2 to
# M7; M8 and M9 carry the supply only.
source flow/lib/openroad.tcl
source flow/rectorite_fec/clocks.tcl
source flow/rectorite_fec/eco_clock.tcl
set ::clock_tree_built 1

set step $::env(FLOW_STEP)

if {$step eq "balance"} {
  top_load 4_cts {slow fast}

  # insert_buffer legalises each new buffer with the detailed placer, which
  # stops on a floating-point trap until it has been set up in the session.
  detailed_placement

  pin_access
  with_open_partitions flow_global_route 5_1_0_grt {*}$route_options
  plain_incremental_routing
  estimate_parasitics -global_routing

  # ---------------------------------------------------------------------------
  # Partition branches
  # ---------------------------------------------------------------------------
  # The branches were balanced at the slow corner on placement parasitics;
  # the global route moved them by about 50 ps, and the partition's own tree
  # scales from slow to fast unlike the top's. Each branch now gets or loses
  # delay stages in front of its pin buffer until its slow and fast errors
  # are centred on zero. A stage in front of a partition's pin buffer is
  # worth about 25 ps at slow and 15 ps at fast (a trial with 17 and 10.5
  # swung back and forth by one stage).
  set neighbours {}
  foreach cell [get_cells -filter "ref_name == fec_lane" *] {
    dict set neighbours [get_full_name $cell] [lane_neighbours [get_full_name $cell]]
  }
  set lane_stage_delay [expr {(25.0 + 15.0) / 2}]
  set port_stage_delay 25.0
  puts "FLOW: [hold_trunk 0] trunk nets released"
  set lane_stages 0
  for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set early {}
    set late {}
    dict for {lane values} [lane_errors $neighbours {slow fast}] {
      set centre [expr {([dict get $values slow] + [dict get $values fast]) / 2}]
      set stages [expr {int(round(abs($centre) / $lane_stage_delay))}]
      puts [format "FLOW: round %d, %s %+.1f ps at slow, %+.1f ps at fast, %d stages" $round $lane \
        [dict get $values slow] [dict get $values fast] [expr {$centre < 0 ? $stages : -$stages}]]
      if {$stages >= 1} {
        dict set [expr {$centre < 0 ? "early" : "late"}] $lane $stages
      }
    }

    # Stages are added before any is skipped (see trim_port_registers). The
    # port registers are found again each round, since a port's worst path
    # moves to the next register of a chain once its own one is trimmed
    # (core_running[2] stayed 68 ps late behind core_running[1]).
    set changed 0
    set port_pins [port_register_pins]
    dict for {lane stages} $early {
      delay_pins [get_pins clkbuf_$lane/A] $stages clkdelay_lane
      incr changed $stages
    }
    lassign [trim_port_registers $port_pins slow 20.0 $port_stage_delay clkdelay_port] added removed left
    puts "FLOW: port registers round $round, $added stages added, $removed skipped, $left late with no stage to skip"
    incr changed [expr {$added + $removed}]
    dict for {lane stages} $late {
      for {set stage 0} {$stage < $stages && [skip_delay_stage [get_pins clkbuf_$lane/A]]} {incr stage} {
        incr changed
        incr lane_stages
      }
    }
    incr lane_stages [expr {[tcl::mathop::+ 0 {*}[dict values $early]]}]

    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {!$changed} {
      break
    }
  }
  puts "FLOW: [hold_trunk 1] trunk nets held"
  flow_figure lane_balance_stages $lane_stages

  check_placement -verbose
  flow_save 5_1_0_grt
  top_lane_clock_figures
  top_port_register_figures
  flow_write_figures 5_1_0_grt
  exit
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
top_load 5_1_0_grt slow
pin_access
with_open_partitions flow_global_route 5_1_1_grt {*}$route_options
plain_incremental_routing

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing

# The lane and scan inputs are repaired against flat timing's budget, which
# counts from the partitions' later registers too (eco_clock::flat_budget).
flow_figure grt_flat_offset_ps [format %.1f [eco_clock::flat_budget slow]]

# Slews are repaired to 20% under the limit, before and after the hold
# buffers, because detailed routing raises them: the third pass had 80 pins
# over 320 ps at slow at 5_1_grt and 172 on its final layout, most of them
# behind BUFx2 hold buffers that drive a crossing. The sessions of hold.tcl
# repair hold again on the result.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal
top_repair_hold -hold_margin 10 -max_buffer_percent 20
repair_design -slew_margin 20

global_route -start_incremental
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The library has no diode, so the repair changes layers only.
repair_antennas -iterations 3
check_placement -verbose

# The figures are taken on the incremental route that the repairs saw. A
# full route after an incremental one in the same session comes out
# differently (107 ps lost on the column merge paths), so the route is
# redone whole only as the first route of the next session.
estimate_parasitics -global_routing
flow_save 5_1_1_grt
flow_area_figures
top_timing_figures 5_1_1_grt
top_clock_figures 5_1_1_grt
top_clock_tree_figures 5_1_1_grt
top_lane_clock_figures
top_port_register_figures
flow_write_figures 5_1_1_grt
