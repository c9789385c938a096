# =============================================================================
# function_eco.tcl : rectorite_fec RTL changes in the routed database
# =============================================================================
source flow/lib/openroad.tcl
source flow/function_eco.tcl
source flow/rectorite_fec/clocks.tcl
set ::clock_tree_built 1

# The partition's views cut from its edited layout
set lane_views $build/lane_views
set macro_lef(fec_lane)         $lane_views/fec_lane.lef
set macro_lib(fec_lane,slow)    $lane_views/fec_lane_slow.lib
set macro_lib(fec_lane,fast)    $lane_views/fec_lane_fast.lib
set macro_lib(fec_lane,typical) $lane_views/fec_lane_typical.lib

eco_load_base 6_final

# -----------------------------------------------------------------------------
# Registers of the reset control
# -----------------------------------------------------------------------------
# The edits lie at the left edge, beside the control domain's reset stages
# and the control port, and take core_clk from the clock net of the core
# domain's reset stage there. core_reset_n comes from the copy of its
# buffer tree with a load nearest to that stage. Flops give QN, the
# inverse of the register, as synthesis maps them.
set anchor     {u_reset.core_stage_n$_DFF_P_}
set stage_flop {u_reset.axi_stage_n$_DFF_P_}
set reset_flop {u_reset.axi_reset_n$_DFF_P_}
set flop_cell  DFFHQNx1_ASAP7_75t_L

set core_clock [eco_pin_net $anchor CLK]
set sync       [eco_pin_net $stage_flop D]

# The net of a buffer tree, from its root, with the load nearest to a point
proc eco_nearest_copy {net x y} {
  set best     $net
  set best_far inf
  set queue    [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      lassign [$inst getLocation] ix iy
      set far [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$far < $best_far} {
        set best     $current
        set best_far $far
      }
    }
  }
  return $best
}

lassign [[eco_inst $anchor] getLocation] anchor_x anchor_y
set core_reset [eco_nearest_copy [[ord::get_db_block] findNet core_reset_n] $anchor_x $anchor_y]
puts "ECO: core_reset_n taken from [$core_reset getName]"
set core_reset_q [eco_new_net eco_core_reset_q]
eco_new_cell eco_core_reset_q INVx1_ASAP7_75t_R $anchor [list A $core_reset Y $core_reset_q]

# Two synchronizer stages of the control domain's first reset stage
set first_n  [eco_new_net eco_axi_sync_core_0_n]
set first    [eco_new_net eco_axi_sync_core_0]
set second_n [eco_new_net eco_axi_sync_core_1_n]
# A chain of buffers on a net, beside a cell, for hold
proc eco_hold_chain {input name count beside} {
  for {set k 1} {$k <= $count} {incr k} {
    set output [eco_new_net ${name}_$k]
    eco_new_cell ${name}_$k BUFx2_ASAP7_75t_R $beside [list A $input Y $output]
    set input $output
  }
  return $input
}

# The control domain's registers are clocked about 120 ps (SS) earlier than
# this core_clk branch (the first trial of this edit missed hold by 46.1 ps
# at FF on both inputs from them), so their two short paths into the new
# registers each pass a chain of hold buffers.
set sync_held [eco_hold_chain $sync eco_axi_sync_core_hold 5 $anchor]
eco_new_cell {u_reset.axi_sync_core_n[0]$_DFF_P_} $flop_cell $anchor \
  [list CLK $core_clock D $sync_held QN $first_n]
eco_new_cell eco_axi_sync_core_0_inv INVx1_ASAP7_75t_R $anchor [list A $first_n Y $first]
eco_new_cell {u_reset.axi_sync_core_n[1]$_DFF_P_} $flop_cell $anchor \
  [list CLK $core_clock D $first QN $second_n]

# ctrl_stale: stale_next = core in reset ? !(sync && stage && reset) : stale
set low_raw  [eco_new_net eco_ctrl_reset_low_raw]
set stale_n  [eco_new_net eco_ctrl_stale_n]
set held     [eco_new_net eco_ctrl_stale_held]
set next     [eco_new_net eco_ctrl_stale_next]
eco_new_cell eco_ctrl_reset_low OR3x1_ASAP7_75t_R $anchor \
  [list A $second_n B [eco_pin_net $stage_flop QN] C [eco_pin_net $reset_flop QN] Y $low_raw]
set low [eco_hold_chain $low_raw eco_ctrl_reset_low_hold 4 $anchor]
eco_new_cell eco_ctrl_stale_held NOR2x1_ASAP7_75t_R $anchor [list A $core_reset_q B $stale_n Y $held]
eco_new_cell eco_ctrl_stale_next AO21x1_ASAP7_75t_R $anchor \
  [list A1 $core_reset_q A2 $low B $held Y $next]
eco_new_cell {u_reset.ctrl_stale$_DFFE_PN_} $flop_cell $anchor \
  [list CLK $core_clock D $next QN $stale_n]

# -----------------------------------------------------------------------------
# restart_count
# -----------------------------------------------------------------------------
# Three core_clk registers beside the others, with the count's next state
# from their QN; r = core_reset_n. The count holds at 6 (110), where these
# give 110 again, and wraps from 7 to 0 as the RTL's count does.
#   done = c2 && c1 && !c0
#   c0'  = r && !done && !c0
#   c1'  = r && (c1 ^ c0)
#   c2'  = r && (c2 ^ (c1 && c0))
set count_n {}
set count   {}
foreach k {0 1 2} {
  set q_n [eco_new_net eco_restart_count_${k}_n]
  set q   [eco_new_net eco_restart_count_$k]
  lappend count_n $q_n
  lappend count   $q
}
lassign $count_n c0_n c1_n c2_n
lassign $count   c0 c1 c2
set not_done [eco_new_net eco_restart_not_done]
set carry    [eco_new_net eco_restart_carry]
set toggle_1 [eco_new_net eco_restart_toggle_1]
set toggle_2 [eco_new_net eco_restart_toggle_2]
set next_0   [eco_new_net eco_restart_next_0]
set next_1   [eco_new_net eco_restart_next_1]
set next_2   [eco_new_net eco_restart_next_2]
foreach k {0 1 2} next [list $next_0 $next_1 $next_2] {
  eco_new_cell "u_reset.restart_count\[$k\]\$_SDFFE_PN0P_" $flop_cell $anchor \
    [list CLK $core_clock D $next QN [lindex $count_n $k]]
  eco_new_cell eco_restart_count_${k}_inv INVx1_ASAP7_75t_R $anchor \
    [list A [lindex $count_n $k] Y [lindex $count $k]]
}
eco_new_cell eco_restart_not_done NAND3xp33_ASAP7_75t_R $anchor [list A $c2 B $c1 C $c0_n Y $not_done]
eco_new_cell eco_restart_carry    AND2x2_ASAP7_75t_R  $anchor [list A $c1 B $c0 Y $carry]
eco_new_cell eco_restart_toggle_1 XOR2xp5_ASAP7_75t_R $anchor [list A $c1 B $c0 Y $toggle_1]
eco_new_cell eco_restart_toggle_2 XOR2xp5_ASAP7_75t_R $anchor [list A $c2 B $carry Y $toggle_2]
eco_new_cell eco_restart_next_0   AND3x1_ASAP7_75t_R  $anchor [list A $core_reset B $not_done C $c0_n Y $next_0]
eco_new_cell eco_restart_next_1   AND2x2_ASAP7_75t_R  $anchor [list A $core_reset B $toggle_1 Y $next_1]
eco_new_cell eco_restart_next_2   AND2x2_ASAP7_75t_R  $anchor [list A $core_reset B $toggle_2 Y $next_2]

# -----------------------------------------------------------------------------
# The lanes' override, registered
# -----------------------------------------------------------------------------
# pending_d = stale && core_reset_n && !done, formed here and carried along
# the spine by repeaters to ctrl_reset_pending, whose QN is pending_n. That
# register stands at the centre of the ten NANDs below and takes its clock
# from the nearest leaf buffer of the core_clk tree, ahead of the branch
# delays: its path through the NANDs and their buffers to the partitions'
# pins is as long as CTRL's own, which starts from the earlier axi_clk.
set pending_d [eco_new_net eco_ctrl_reset_pending_d]
set pending_n [eco_new_net eco_ctrl_reset_pending_n]
eco_new_cell eco_ctrl_reset_pending_d AND2x2_ASAP7_75t_R $anchor [list A $held B $not_done Y $pending_d]

# Each CTRL bit reaches the lanes through one inverter of its QN, behind
# the buffers of QN's net; the read multiplexer takes QN itself. The
# inverter becomes a NAND with pending_n, which gives the lanes
# ctrl || pending, the reset value being all ones.
proc eco_inverters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      lappend found {*}[eco_inverters [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set nand_x {}
set nand_y {}
set ctrl_flops {}
foreach k {0 1 2 3 4 5 6 7} {
  lappend ctrl_flops "u_registers.lane_enable\[$k\]\$_SDFFE_PN1P_"
}
lappend ctrl_flops {u_registers.cfg_correct$_SDFFE_PN1P_} {u_registers.cfg_zero_start$_SDFFE_PN1P_}

foreach flop $ctrl_flops {
  set inverters [eco_inverters [eco_pin_net $flop QN]]
  if {[llength $inverters] != 1} {
    error "$flop: [llength $inverters] inverters behind QN, one expected"
  }
  set inverter [lindex $inverters 0]
  set name     [$inverter getName]
  set vt       [lindex [split [[$inverter getMaster] getName] _] end]
  set ctrl_n   [[$inverter findITerm A] getNet]
  set lanes    [[$inverter findITerm Y] getNet]
  lassign [$inverter getLocation] x y
  puts "ECO: $flop drives [$lanes getName] through $name"
  eco_touch $ctrl_n
  eco_touch $lanes
  odb::dbInst_destroy $inverter

  # An inverter stronger than the largest NAND keeps its drive in a buffer
  set drive [regexp -inline {x[0-9p]+} [[$inverter getMaster] getName]]
  set buffer_cell [dict get {xp33 {} xp67 {} x1 {} x2 BUFx2 x3 BUFx3 x4 BUFx4 x5 BUFx5
                             x6p67 BUFx6f x8 BUFx8 x10 BUFx10 x11 BUFx10 x12 BUFx12 x13 BUFx12} $drive]
  if {$buffer_cell eq ""} {
    set nand [eco_new_cell eco_${name}_lanes NAND2x2_ASAP7_75t_$vt $anchor \
                [list A $ctrl_n B $pending_n Y $lanes]]
  } else {
    set inner [eco_new_net eco_${name}_lanes_n]
    set nand [eco_new_cell eco_${name}_lanes NAND2x2_ASAP7_75t_$vt $anchor \
                [list A $ctrl_n B $pending_n Y $inner]]
    set drive_buffer [eco_new_cell eco_${name}_lanes_buf ${buffer_cell}_ASAP7_75t_$vt $anchor \
                        [list A $inner Y $lanes]]
    $drive_buffer setLocation $x $y
  }
  $nand setLocation $x $y
  lappend nand_x $x
  lappend nand_y $y
}

# The NANDs lie along the spine, up to 370 um apart: the register stands
# at their centre, with repeaters every 75 um or so on the way from
# u_reset, and drives pending_n through one buffer.
set centre_x [expr {round([tcl::mathop::+ {*}$nand_x] / [llength $nand_x])}]
set centre_y [expr {round([tcl::mathop::+ {*}$nand_y] / [llength $nand_y])}]
set start_x $anchor_x
set start_y $anchor_y
set steps [expr {max(1, int(abs($start_x - $centre_x) / [ord::microns_to_dbu 75.0]))}]
set input $pending_d
for {set step 1} {$step < $steps} {incr step} {
  set output [eco_new_net eco_ctrl_reset_pending_d_$step]
  set repeater [eco_new_cell eco_ctrl_reset_pending_rep$step BUFx4f_ASAP7_75t_R $anchor [list A $input Y $output]]
  $repeater setLocation [expr {$start_x + ($centre_x - $start_x) * $step / $steps}] \
                        [expr {$start_y + ($centre_y - $start_y) * $step / $steps}]
  set input $output
}

# The leaf buffer of the core_clk tree nearest to the centre
set leaf ""
set leaf_far inf
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_4_*_core_clk [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set far [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$far < $leaf_far} {
    set leaf $inst
    set leaf_far $far
  }
}
if {$leaf eq ""} {
  error "no leaf buffer of the core_clk tree"
}
set leaf_clock [[$leaf findITerm Y] getNet]
eco_touch $leaf_clock
puts "ECO: ctrl_reset_pending clocked from [$leaf getName] ([$leaf_clock getName])"

set pending_q_n [eco_new_net eco_ctrl_reset_pending_q_n]
set register [eco_new_cell {u_reset.ctrl_reset_pending$_DFF_P_} DFFHQNx2_ASAP7_75t_L $anchor \
                [list CLK $leaf_clock D $input QN $pending_q_n]]
$register setLocation $centre_x $centre_y
set buffer [eco_new_cell eco_ctrl_reset_pending_buf BUFx12f_ASAP7_75t_R $anchor [list A $pending_q_n Y $pending_n]]
$buffer setLocation $centre_x $centre_y

eco_place_and_route 5_2_eco
flow_save 5_2_eco
flow_drc_figures 5_2_eco
flow_write_figures 5_2_eco
