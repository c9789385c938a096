# =============================================================================
# clocks.tcl : rectorite_fec procedures of the stages from the tree on
# =============================================================================
# Sourced by the stages from the clock tree on, after the flow library.

# -----------------------------------------------------------------------------
# Sessions of one corner
# -----------------------------------------------------------------------------
# With both corners in one session, OpenSTA takes a generated clock's source
# latency from the slow corner at the fast one too. axi_clk and ctl_clk
# then showed hold misses of several hundred ps at the fast corner that a
# session of that corner alone does not have, and repair would have
# buffered them. The top's repair and timing figures therefore run in
# sessions of one corner each.
proc top_load {stage corners {spef ""}} {
  global tech_lef vt_list macros
  set ::top_corners $corners
  read_lef $tech_lef
  foreach lef [platform_cell_lefs $vt_list] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [platform_macro_lef $macro]
  }
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [platform_cell_libs $vt_list $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [platform_macro_lib $macro $corner]
    }
  }
  read_db [flow_stage_file $stage]
  flow_set_layers
  flow_set_rc
  flow_set_dont_use
  if {$spef ne ""} {
    read_spef $spef
  }
  flow_read_sdc
}

# Hold repair with hold buffers of BUFx3 and up. In the trial for the fourth
# pass, 18 of the 20 pins over the slew limit at SS on the final layout were
# BUFx2 hold buffers that each drove a crossing of up to 300 um alone: under
# 256 ps at global route, up to 423 ps once routed. BUFx2 stays in use for
# every other repair.
proc top_repair_hold {args} {
  set weak [get_lib_cells {BUFx2_ASAP7_75t_*}]
  if {[llength $weak] == 0} {
    error "top_repair_hold: no BUFx2 cell in the loaded libraries"
  }
  set_dont_use $weak
  repair_timing -hold {*}$args
  unset_dont_use $weak
}

# Slack, violations and the worst paths at the session's corner; setup is
# judged at slow, hold at both.
proc top_timing_figures {stage} {
  global build
  set corner [lindex $::top_corners 0]
  if {$corner eq "slow"} {
    flow_figure setup_wns_ps [format %.1f [sta::worst_slack -corner slow -max]]
    flow_figure setup_tns_ps [format %.1f [sta::total_negative_slack -corner slow -max]]
    set ends [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
    flow_figure setup_violations [llength $ends]
  }
  flow_figure hold_wns_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -min]]
  flow_figure hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -corner $corner -min]]
  set ends [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0]
  flow_figure hold_violations_$corner [llength $ends]

  set file $build/reports/$stage.$corner.timing.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $file
  report_checks -path_delay min -scenes $corner -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  if {$corner eq "slow"} {
    flow_worst_paths $build/reports/$stage.paths.rpt 200
  }
}

# Latency and slew at the top registers' clock pins at the session's corner
proc top_clock_tree_figures {stage} {
  global build
  set corner [lindex $::top_corners 0]
  set arrivals {}
  set slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    set arrival [clock_arrival_ps $pin $corner any]
    if {$arrival eq ""} {
      continue
    }
    lappend arrivals $arrival
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  flow_figure clock_pins                      [llength $arrivals]
  flow_figure clock_latency_min_${corner}_ps  [format %.1f $low]
  flow_figure clock_latency_max_${corner}_ps  [format %.1f $high]
  flow_figure clock_spread_${corner}_ps       [format %.1f [expr {$high - $low}]]
  flow_figure clock_slew_max_${corner}_ps     [format %.1f $slew]
  report_clock_latency -scenes $corner -digits 1 > $build/reports/$stage.$corner.clock.rpt
}

# -----------------------------------------------------------------------------
# Partition clocks
# -----------------------------------------------------------------------------
# Mean insertion delay of the partition's own tree, in ps, as lane_views.tcl
# measured it at each corner
proc lane_latency {corner} {
  global lane_views
  set stream [open $lane_views/fec_lane_$corner.latency]
  set text [read $stream]
  close $stream
  if {![regexp -line {^core_clk\s+([-0-9.]+)} $text -> value]} {
    error "no core_clk latency in $lane_views/fec_lane_$corner.latency"
  }
  return $value
}

# Number of core_clk registers in one partition, as lane_views.tcl counted
proc lane_registers {} {
  global lane_views
  set stream [open $lane_views/fec_lane_slow.latency]
  set text [read $stream]
  close $stream
  if {![regexp -line {^registers\s+(\d+)} $text -> value]} {
    error "no register count in $lane_views/fec_lane_slow.latency"
  }
  return $value
}

# Rising arrival of a clock at a pin of its tree, midway between early and
# late, in ps. Every clock counts from the same core_clk edge, so the
# arrivals of axi_clk registers compare with those of core_clk registers.
proc clock_arrival_ps {pin corner {clock core_clk}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {$clock eq "any" && [dict size $times]} {
    set clock [lindex [dict keys $times] 0]
  }
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Clock pins of the registers that launch into the partition or capture
# from it, found from the worst path at each of its pins
proc lane_neighbours {lane} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $lane]] {
    set name [get_property $pin lib_pin_name]
    if {$name in {core_clk scan_en test_mode} || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set register_clocks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set register_clocks [get_full_name [$pin instance]] $pin
  }

  set clock_pins {}
  foreach end [sta::find_timing_paths -path_delay max -scenes [lindex $::top_corners 0] -to $inputs \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set start [[[$end path] start_path] pin]
    if {![$start is_top_level_port] && [dict exists $register_clocks [get_full_name [$start instance]]]} {
      lappend clock_pins [dict get $register_clocks [get_full_name [$start instance]]]
    }
  }
  foreach end [sta::find_timing_paths -path_delay max -scenes [lindex $::top_corners 0] -through $outputs \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set last [lindex [[$end path] pins] 0]
    if {![$last is_top_level_port] && [dict exists $register_clocks [get_full_name [$last instance]]]} {
      lappend clock_pins [dict get $register_clocks [get_full_name [$last instance]]]
    }
  }
  return [lsort -unique $clock_pins]
}

proc mean_arrival_ps {pins corner {clock core_clk}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_ps $pin $corner $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# How far each partition's registers are clocked from the top registers on
# its paths (pin arrival plus its insertion delay, less their mean), and the
# forwarded control clock against the axi_clk registers, in ps
proc top_lane_clock_figures {} {
  foreach corner $::top_corners {
    set worst 0.0
    set lanes {}
    foreach cell [get_cells -filter "ref_name == fec_lane" *] {
      lappend lanes [get_full_name $cell]
    }
    foreach lane [lsort $lanes] {
      set mean [mean_arrival_ps [lane_neighbours $lane] $corner]
      set error [expr {[clock_arrival_ps [get_pins $lane/core_clk] $corner] + [lane_latency $corner] - $mean}]
      puts [format "FLOW: %s clocked %+.1f ps from its neighbours at %s" $lane $error $corner]
      if {abs($error) > abs($worst)} {
        set worst $error
      }
    }
    flow_figure lane_clock_offset_${corner}_ps [format %.1f $worst]
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Clock pins of the registers on the paths from and to the lane, fabric and
# control ports
proc port_register_pins {} {
  set register_clocks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set register_clocks [get_full_name [$pin instance]] $pin
  }
  set inputs  [get_ports {lane_* axi_*} -filter "direction == input"]
  set outputs [get_ports {fab_* axi_*} -filter "direction == output"]
  set pins {}
  foreach end [sta::find_timing_paths -path_delay max -scenes [lindex $::top_corners 0] -from $inputs \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set last [lindex [[$end path] pins] 0]
    if {![$last is_top_level_port] && [dict exists $register_clocks [get_full_name [$last instance]]]} {
      dict set pins [dict get $register_clocks [get_full_name [$last instance]]] 1
    }
  }
  foreach end [sta::find_timing_paths -path_delay max -scenes [lindex $::top_corners 0] -to $outputs \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set start [[[$end path] start_path] pin]
    if {![$start is_top_level_port] && [dict exists $register_clocks [get_full_name [$start instance]]]} {
      dict set pins [dict get $register_clocks [get_full_name [$start instance]]] 1
    }
  }
  return [dict keys $pins]
}

# Each port register's clock arrival less its clock's mean, as a list of
# {offset pin clock}, in ps
proc port_register_offsets {pins corner} {
  set means {}
  set offsets {}
  sta::worst_slack_cmd max
  foreach pin $pins {
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {![dict exists $times $corner]} {
        continue
      }
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock $corner]
      }
      lappend offsets [list [expr {[sta::time_sta_ui [dict get $times $corner]] - [dict get $means $clock]}] $pin $clock]
    }
  }
  return $offsets
}

# The furthest port register from its clock's mean at each loaded corner,
# and the ten furthest in the log. The sign-off clocks check holds these
# within 5% of the period or 30 ps.
proc top_port_register_figures {} {
  set pins [port_register_pins]
  flow_figure port_registers [llength $pins]
  foreach corner $::top_corners {
    set offsets [lsort -real -decreasing -index 0 [lmap entry [port_register_offsets $pins $corner] {
      list [expr {abs([lindex $entry 0])}] {*}$entry
    }]]
    foreach entry [lrange $offsets 0 9] {
      lassign $entry size offset pin clock
      puts [format "FLOW: port register %s %+.1f ps from the %s mean at %s" [get_full_name $pin] $offset $clock $corner]
    }
    flow_figure port_register_offset_${corner}_ps [format %.1f [lindex $offsets 0 1]]
  }
}

# -----------------------------------------------------------------------------
# Delay stages
# -----------------------------------------------------------------------------
# Stages of one delay buffer in front of pins that share a net, placed at
# their centre
set delay_buffer [platform_cell BUFx4 LVT]
set delay_count  0
proc delay_pins {pins stages {prefix clkdelay}} {
  global delay_buffer delay_count
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr delay_count
    insert_buffer -net [[$iterm getNet] getName] -load_pins $pins -buffer_cell $delay_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$delay_count -net_name clknet_${prefix}_$delay_count
  }
}

# Takes the pin off the delay stage that drives it and hangs it on that
# stage's input; the stage goes once nothing else hangs on it. Returns 0
# where no delay stage drives the pin.
proc skip_delay_stage {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set stage [$driver getInst]
  if {![string match clk*delay* [$stage getName]] || [[$stage getMaster] getName] ne $::delay_buffer} {
    return 0
  }
  set feed [[$stage findITerm A] getNet]
  $iterm disconnect
  $iterm connect $feed
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    [$stage findITerm A] disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
  }
  return 1
}

# -----------------------------------------------------------------------------
# Port register balance
# -----------------------------------------------------------------------------
# Port budgets count from the clock's mean arrival, so every port register
# is brought to that mean: an early one gets delay stages of its own, and a
# late one that hangs behind delay stages moves up the chain. Pins that
# need the same number of stages on one net share a chain. The stages are
# added before any is skipped, since insert_buffer refuses to run on
# parasitics that the skips have left stale (EST-0104); parasitics must be
# estimated again afterwards. Returns the stages added and removed and the
# late pins with no stage to skip.
proc trim_port_registers {pins corner tolerance stage_delay prefix} {
  set early {}
  set late {}
  foreach entry [port_register_offsets $pins $corner] {
    lassign $entry offset pin clock
    if {abs($offset) <= $tolerance} {
      continue
    }
    set stages [expr {int(round(abs($offset) / $stage_delay))}]
    if {$offset < 0} {
      dict lappend early [list [[sta::sta_to_db_pin $pin] getNet] $stages] $pin
    } else {
      lappend late [list $pin $stages]
    }
  }

  set added 0
  dict for {key members} $early {
    lassign $key net stages
    delay_pins $members $stages $prefix
    incr added $stages
  }

  # A late register behind a clock gate loses a stage in front of the
  # gate instead, once a round for each gate.
  set removed 0
  set left 0
  set gates {}
  foreach entry $late {
    lassign $entry pin stages
    for {set stage 0} {$stage < $stages && [skip_delay_stage $pin]} {incr stage} {
      incr removed
    }
    if {$stage > 0} {
      continue
    }
    set gate [clock_gate_of $pin]
    if {$gate ne "" && [dict exists $gates $gate]} {
      continue
    }
    if {$gate ne "" && [skip_delay_stage [get_pins $gate/CLK]]} {
      dict set gates $gate 1
      incr removed
      continue
    }
    incr left
  }
  return [list $added $removed $left]
}

# The clock gate that a register hangs from through tree buffers, or ""
# for a register on an ungated branch. The divider's gate counts as none,
# since it is the root of axi_clk.
set divider_gate u_divider.u_gate.u_icg
proc clock_gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [expr {[$inst getName] eq $::divider_gate ? "" : [$inst getName]}]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Partition branches
# -----------------------------------------------------------------------------
# How late each partition's registers are clocked against the top registers
# on its paths, in ps: its pin arrival plus its insertion delay, less their
# mean arrival. neighbours maps each partition to those registers' clock pins.
proc lane_errors {neighbours corners} {
  set errors {}
  dict for {lane pins} $neighbours {
    foreach corner $corners {
      dict set errors $lane $corner [expr {[clock_arrival_ps [get_pins $lane/core_clk] $corner] \
        + [lane_latency $corner] - [mean_arrival_ps $pins $corner]}]
    }
  }
  return $errors
}

# Nets of the partitions' trunk and of the divider's feed, from the port
# buffer to the partitions' pins and the divider's gate
proc trunk_nets {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm core_clk] getNet]
  set nets {}
  set starts {}
  foreach cell [get_cells -filter "ref_name == fec_lane" *] {
    lappend starts [[$block findInst [get_full_name $cell]] findITerm core_clk]
  }
  lappend starts [[$block findInst u_divider.u_gate.u_icg] findITerm CLK]
  foreach iterm $starts {
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne $port_net && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}

# The trunk is balanced by hand, so the repairs must leave it as it is:
# repair_design had put repeaters on it behind the delay stages.
proc hold_trunk {held} {
  set names {}
  foreach net [trunk_nets] {
    $net setSigType CLOCK
    lappend names [$net getName]
  }
  if {$held} {
    set_dont_touch [get_nets $names]
  } else {
    unset_dont_touch [get_nets $names]
  }
  return [llength $names]
}

# -----------------------------------------------------------------------------
# Route options
# -----------------------------------------------------------------------------
# The installed global router takes the whole outline of a hardened block as
# blocked on every routing layer, whatever its abstract obstructs. It saw no
# M7 track over the partitions, so the lane and fabric wires went round
# through the 10 um channels on M2 and M3 (250 to 300 um, up to 990 ps of
# slew). Each full route therefore sees the partition as a core cell: its
# obstructions still close M2 to M6 over it and M7 opens. The router keeps
# that grid for the incremental routes of the session, so a session that
# repairs on a loaded route must route it again first. The master is a block
# again before anything else runs, since the placer, the tap and row tools
# and the power grid find the partitions by that type.
proc with_open_partitions {args} {
  set master [[ord::get_db] findMaster fec_lane]
  $master setType CORE
  catch {uplevel 1 $args} result options
  $master setType BLOCK
  return -options $options $result
}

# Every full route also assigns layers by resistance on the worst fifth of
# the nets.
set route_options      {-resistance_aware -critical_nets_percentage 20}

# Incremental routing, repair's own included, runs without those options,
# as it did in the first pass. Called after each full route that precedes
# repair.
proc plain_incremental_routing {} {
  grt::set_resistance_aware 0
  grt::set_critical_nets_percentage 0
}

