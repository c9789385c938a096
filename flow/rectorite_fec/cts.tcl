# =============================================================================
# cts.tcl : rectorite_fec clock tree, partition clocks and repair
# =============================================================================
# Built and repaired at the slow corner alone (4_0_cts), mirrored in
# mirror.tcl (4_1_cts); hold.tcl repairs hold at the fast corner in a
# session of its own (4_cts).
source flow/lib/openroad.tcl
source flow/rectorite_fec/clocks.tcl
top_load 3_place slow
set block [ord::get_db_block]

# Leaf clusters of about 20 flops within 40 um, to keep the clock pin slew
# under the 60 ps allowed at the typical corner
set cts_cluster_size     20
set cts_cluster_diameter 40

# Hold margin over the 8 ps uncertainty
set hold_margin 10

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
# The partitions' clock pins are taken off the net, so that the tree builder
# balances the top's own registers alone. Each partition then gets its own
# branch, timed against the registers that it talks to. Insertion delays are
# off: with them the builder put the clock gates on a tree of their own and
# padded it with chains of up to 32 buffers (the divider's gate at 1.07 ns).
set neighbours {}
foreach cell [get_cells -filter "ref_name == fec_lane" *] {
  dict set neighbours [get_full_name $cell] [lane_neighbours [get_full_name $cell]]
}
set lane_clocks [flow_detach_macro_clocks]

set clock_buffers [list \
  [platform_cell BUFx4 LVT] [platform_cell BUFx8 LVT] [platform_cell BUFx12f LVT]]
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [platform_cell BUFx12f LVT] \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -no_insertion_delay \
  -repair_clock_nets

# Stray leaf sinks
# A register that placement pulls away from the rest of its gate's registers
# still joins their nearest leaf: slot 3's valid register hung 135 um from its
# leaf buffer and gave 110 ps of clock slew at typical. Each sink further than
# a cluster diameter from its driver gets a clock buffer of its own beside it.
set stray_buffer [platform_cell BUFx4 LVT]
set stray_count 0
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getInst] isBlock] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  lassign [[$iterm getInst] getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  if {$distance > $cts_cluster_diameter} {
    incr stray_count
    insert_buffer -net [$net getName] -load_pins $pin -buffer_cell $stray_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkstray_$stray_count -net_name clknet_stray_$stray_count
  }
}
flow_figure clock_stray_buffers $stray_count

set_placement_padding -global -left 0 -right 0
detailed_placement

set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------
# The tree builder gives every clock gate a tree of its own and balances
# them only coarsely: registers behind small gates came 200 ps ahead of
# those behind large ones, and ungated registers ahead of all, while the
# port registers are held within 30 ps of their clock's mean. Each group of
# registers that shares a gate is therefore delayed to the latest group of
# its clock by buffers in front of the gate, and the ungated registers by
# buffers in front of them at their leaf. The divider's gate is the root of
# axi_clk, so its own registers count as ungated.
set divider u_divider.u_gate.u_icg

proc clock_group {iterm} {
  global divider
  set net [$iterm getNet]
  set leaf ""
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    if {[string match ICG* $master]} {
      if {[$inst getName] eq $divider} {
        return "leaf $leaf"
      }
      return "gate [$inst getName]"
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return "leaf $leaf"
}

set found {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getInst] isBlock]} {
    continue
  }
  dict set found [clock_group $iterm] [get_full_name $pin] $pin
}

# Ungated registers that share a branch are split into clusters of the
# leaf diameter from west to east, so that each cluster's delay chain drives
# a short net: one chain for registers spread over a higher branch gave 100
# ps of slew.
set groups {}
dict for {name members} $found {
  if {[lindex $name 0] ne "leaf"} {
    dict set groups $name $members
    continue
  }
  set placed {}
  dict for {pin_name pin} $members {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend placed [list $x $y $pin_name $pin]
  }
  set cluster 0
  set first ""
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry x y pin_name pin
    if {$first ne "" && [ord::dbu_to_microns [expr {$x - $first}]] > $cts_cluster_diameter} {
      incr cluster
      set first ""
    }
    if {$first eq ""} {
      set first $x
    }
    dict set groups [list {*}$name $cluster] $pin_name $pin
  }
}

proc group_mean {name corner} {
  global groups
  return [mean_arrival_ps [dict values [dict get $groups $name]] $corner any]
}

proc group_clock {name} {
  global groups
  sta::worst_slack_cmd max
  foreach pin [dict values [dict get $groups $name]] {
    set clocks [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]]
    if {[llength $clocks]} {
      return [lindex $clocks 0]
    }
  }
  return ""
}

proc group_load_pins {name} {
  global groups
  lassign $name kind inst
  if {$kind eq "gate"} {
    return [get_pins $inst/CLK]
  }
  return [dict values [dict get $groups $name]]
}

set stage_delay 17.0
set targets {}
dict for {name pins} $groups {
  set clock [group_clock $name]
  set mean [group_mean $name slow]
  if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} {
    dict set targets $clock $mean
  }
}
dict for {clock target} $targets {
  puts [format "FLOW: %s register groups balanced to %.1f ps at slow" $clock $target]
}
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  dict for {name pins} $groups {
    set stages [expr {int(([dict get $targets [group_clock $name]] - [group_mean $name slow]) / $stage_delay)}]
    if {$stages >= 1} {
      delay_pins [group_load_pins $name] $stages
      incr added $stages
    }
  }
  estimate_parasitics -placement
  puts "FLOW: register groups round $round, $added delay buffers"
  if {!$added} {
    break
  }
}
flow_figure clock_group_delay_buffers $delay_count

# Port registers
# The groups meet the latest group, but the port budgets count from the
# clock's mean, and a group's own spread or a long chain left some port
# registers 80 ps off it. Each port register is brought within 20 ps of the
# mean here; the branch delays below move every register alike.
set port_pins [port_register_pins]
for {set round 1} {$round <= 3} {incr round} {
  lassign [trim_port_registers $port_pins slow 20.0 $stage_delay clkdelay_port] added removed left
  estimate_parasitics -placement
  puts "FLOW: port registers round $round, $added stages added, $removed skipped, $left late with no stage to skip"
  if {!$added && !$removed} {
    break
  }
}
flow_figure clock_port_delay_buffers [llength [get_cells -quiet clkdelay_port_*]]

# Mean arrival of the registers of a clock
proc clock_mean {clock corner} {
  global groups
  set pins {}
  dict for {name members} $groups {
    if {[group_clock $name] eq $clock} {
      lappend pins {*}[dict values $members]
    }
  }
  return [mean_arrival_ps $pins $corner $clock]
}

# -----------------------------------------------------------------------------
# Branches at the clock port
# -----------------------------------------------------------------------------
# Three branches leave the port net: the register tree just built, a tree
# for the partitions' clock pins, and a feed to the divider's clock gate.
# The partition's model counts its arcs from its clock pin, and its own
# registers see the clock a mean insertion delay later (lane_views.tcl writes
# it for each corner), so its branch must reach the pins that much ahead of
# the top registers on the partitions' paths. The divider's gate must lead
# the axi_clk registers by the latency of their tree. Whichever branch comes
# early gets a chain of buffers at the port.
set divider_clk [[$block findInst $divider] findITerm CLK]
puts [format "FLOW: divider gate %.1f ps, core_clk registers %.1f ps, axi_clk registers %.1f ps at slow" \
  [clock_arrival_ps [get_pins $divider/CLK] slow] [clock_mean core_clk slow] [clock_mean axi_clk slow]]

set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {[$port_box xMax] + [ord::microns_to_dbu 4.0]}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set branch_master [[ord::get_db] findMaster [platform_cell BUFx12f LVT]]

proc branch_buffer {name net_name} {
  global block branch_master port_net port_x port_y
  set buffer [odb::dbInst_create $block $branch_master $name]
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

# The partitions' branch is a trunk along the spine's middle, one buffer at
# each column, and a buffer beside each partition's pin; the second tree
# builder run that would have made it fails in its characterisation
# (CTS-0065).
set trunk_net [branch_buffer clkbuf_lanes core_clk_lanes]
set spine_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set columns {}
foreach entry $lane_clocks {
  lassign $entry lane pin_name
  lassign [[[$block findInst $lane] findITerm $pin_name] getAvgXY] found x y
  dict lappend columns $x [list $lane $pin_name $y]
}
set lane_buffer [[ord::get_db] findMaster [platform_cell BUFx4 LVT]]
set column 0
foreach x [lsort -integer [dict keys $columns]] {
  set trunk [odb::dbInst_create $block $branch_master clkbuf_lanes_$column]
  $trunk setLocation $x $spine_middle
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $trunk_net
  set trunk_net [odb::dbNet_create $block core_clk_lanes_$column]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  foreach pin [dict get $columns $x] {
    lassign $pin lane pin_name y
    set step [ord::microns_to_dbu 2.0]
    set buffer [odb::dbInst_create $block $lane_buffer clkbuf_$lane]
    $buffer setLocation $x [expr {$y < $spine_middle ? $y + $step : $y - $step}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$lane]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    [[$block findInst $lane] findITerm $pin_name] connect $net
  }
  incr column
}

set divider_net [branch_buffer clkbuf_divider core_clk_divider]
$divider_clk disconnect
$divider_clk connect $divider_net
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# How late each branch comes against the core_clk registers, in ps: the
# partitions by their pin arrival plus insertion delay against their
# neighbours, the axi_clk registers by their mean.
set corners $::top_corners
proc branch_lateness {corner} {
  global neighbours corners
  set latest -1e9
  dict for {lane values} [lane_errors $neighbours $corners] {
    set latest [expr {max($latest, [dict get $values $corner])}]
  }
  return [list $latest [expr {[clock_mean axi_clk $corner] - [clock_mean core_clk $corner]}]]
}

proc net_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The first cell of a branch on the port net; the clock-net repair may have
# put repeaters ahead of the branch's own buffer.
proc branch_head {name} {
  global port_net
  set inst [[ord::get_db_block] findInst $name]
  while {[[$inst findITerm A] getNet] ne $port_net} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return [$inst getName]
}

proc port_loads {} {
  global port_net
  set heads [list [branch_head clkbuf_lanes] [branch_head clkbuf_divider]]
  set loads {}
  foreach pin [net_loads $port_net] {
    if {[get_full_name [$pin instance]] ni $heads} {
      lappend loads $pin
    }
  }
  return $loads
}

# Each partition is first brought to the latest one, then the register side
# takes the larger lateness of the two branches, and each branch the rest
# of it. Stages are rounded down, so that nothing overshoots, and the rounds
# add the remainder.
for {set round 1} {$round <= 4} {incr round} {
  set added 0
  set errors [lane_errors $neighbours $corners]
  lassign [branch_lateness slow] lanes axi
  dict for {lane values} $errors {
    set stages [expr {int(($lanes - [dict get $values slow]) / $stage_delay)}]
    if {$stages >= 1} {
      delay_pins [get_pins clkbuf_$lane/A] $stages
      incr added $stages
    }
  }
  puts [format "FLOW: round %d, partitions %+.1f ps, axi_clk registers %+.1f ps against core_clk registers" \
    $round $lanes $axi]
  set registers [expr {max(0.0, $lanes, $axi)}]
  set stages [expr {int($registers / $stage_delay)}]
  if {$stages >= 1} {
    delay_pins [port_loads] $stages clkdelay_registers
    incr added $stages
  }
  set stages [expr {int(($registers - $lanes) / $stage_delay)}]
  if {$stages >= 1} {
    delay_pins [get_pins clkbuf_lanes/A] $stages clkdelay_branch
    incr added $stages
  }

  # The axi_clk side is delayed ahead of the divider's gate, whose enable
  # comes from core_clk registers: behind it, the gate was clocked 400 ps
  # ahead of them and missed its enable's setup by 300 ps.
  set stages [expr {int(($registers - $axi) / $stage_delay)}]
  if {$stages >= 1} {
    delay_pins [get_pins clkbuf_divider/A] $stages clkdelay_branch
    incr added $stages
  }
  estimate_parasitics -placement
  if {!$added} {
    break
  }
}
flow_figure clock_delay_buffers $delay_count
lassign [branch_lateness slow] lanes axi
puts [format "FLOW: partitions %+.1f ps, axi_clk registers %+.1f ps at slow" $lanes $axi]

# -----------------------------------------------------------------------------
# Forwarded clock
# -----------------------------------------------------------------------------
# ctl_clk leaves from the axi_clk tree at the point whose arrival, plus the
# port buffer and its wire, matches the axi_clk registers, so that the
# control port's master sees the phase of those registers.
set forward_buffer [[[$block findBTerm ctl_clk] getNet] getFirstOutput]
set forward_inst   [$forward_buffer getInst]
set forward_input  [$forward_inst findITerm A]
set forward_target [clock_mean axi_clk slow]
set taps {}
set queue [list [[[$block findInst $divider] findITerm GCLK] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  lappend taps $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $inst ne $forward_inst} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set offset 30.0
set kept ""
for {set round 1} {$round <= 3} {incr round} {
  set best ""
  set best_error 0.0
  foreach net $taps {
    set driver [$net getFirstOutput]
    set arrival [clock_arrival_ps [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow any]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival + $offset - $forward_target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_arrival $arrival
      set best_error $error
    }
  }
  $forward_input disconnect
  $forward_input connect $best
  estimate_parasitics -placement
  set port_arrival [clock_arrival_ps [get_pins [$forward_inst getName]/Y] slow any]
  set offset [expr {$port_arrival - $best_arrival}]
  set error [expr {$port_arrival - $forward_target}]
  puts [format "FLOW: ctl_clk from %s, %+.1f ps against the axi_clk registers" [$best getName] $error]
  if {$kept eq "" || abs($error) < abs($kept_error)} {
    set kept $best
    set kept_error $error
  }
}
if {[$forward_input getNet] ne $kept} {
  $forward_input disconnect
  $forward_input connect $kept
  estimate_parasitics -placement
}
flow_figure ctl_clk_offset_ps [format %.1f $kept_error]

detailed_placement
estimate_parasitics -placement
top_timing_figures 4_1_cts_tree
top_clock_tree_figures 4_1_cts_tree
top_lane_clock_figures
top_port_register_figures
flow_write_figures 4_1_cts_tree

# -----------------------------------------------------------------------------
# Repair on the built tree
# -----------------------------------------------------------------------------
# The SDC is read again so that the port budgets follow the tree's mean
# arrival.
puts "FLOW: [hold_trunk 1] trunk nets held"
flow_read_sdc
estimate_parasitics -placement
repair_design

# The placement's repeaters on long nets stay. Once the partition pins had
# their tree's derate as uncertainty, buffer removal here took the three
# repeaters off scan_in[12]'s 760 um net to lane 3 and left its far end at
# 3.4 ns of slew (-663 ps); a partition pin has no slew limit of its own,
# so no later repair put them back.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal
top_repair_hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 20

detailed_placement

# Mirroring and the stage's figures follow in mirror.tcl, on this database.
estimate_parasitics -placement
flow_save 4_0_cts
flow_area_figures
top_timing_figures 4_0_cts
flow_write_figures 4_0_cts
