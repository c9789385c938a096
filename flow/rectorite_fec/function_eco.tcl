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
# Control reset seen in the core domain
# -----------------------------------------------------------------------------
# Three core_clk registers beside the core reset's own, on its clock net:
# two synchronizer stages of the control domain's first reset stage, and
# ctrl_stale, loaded while the core is in reset and held after it. Flops
# give QN, the inverse of the register, as synthesis maps them.
set core_flop  {u_reset.core_reset_n$_DFF_P_}
set stage_flop {u_reset.axi_stage_n$_DFF_P_}
set reset_flop {u_reset.axi_reset_n$_DFF_P_}
set flop_cell  DFFHQNx1_ASAP7_75t_L

set core_clock   [eco_pin_net $core_flop CLK]
set core_reset_q [eco_pin_net $core_flop QN]
set sync         [eco_pin_net $stage_flop D]

set first_n  [eco_new_net eco_axi_sync_core_0_n]
set first    [eco_new_net eco_axi_sync_core_0]
set second_n [eco_new_net eco_axi_sync_core_1_n]
eco_new_cell {u_reset.axi_sync_core_n[0]$_DFF_P_} $flop_cell $core_flop \
  [list CLK $core_clock D $sync QN $first_n]
eco_new_cell eco_axi_sync_core_0_inv INVx1_ASAP7_75t_R $core_flop [list A $first_n Y $first]
eco_new_cell {u_reset.axi_sync_core_n[1]$_DFF_P_} $flop_cell $core_flop \
  [list CLK $core_clock D $first QN $second_n]

# stale_next = core in reset ? !(sync && stage && reset) : stale
set low      [eco_new_net eco_ctrl_reset_low]
set stale_n  [eco_new_net eco_ctrl_stale_n]
set held     [eco_new_net eco_ctrl_stale_held]
set next     [eco_new_net eco_ctrl_stale_next]
eco_new_cell eco_ctrl_reset_low OR3x1_ASAP7_75t_R $core_flop \
  [list A $second_n B [eco_pin_net $stage_flop QN] C [eco_pin_net $reset_flop QN] Y $low]
eco_new_cell eco_ctrl_stale_held NOR2x1_ASAP7_75t_R $core_flop [list A $core_reset_q B $stale_n Y $held]
eco_new_cell eco_ctrl_stale_next AO21x1_ASAP7_75t_R $core_flop \
  [list A1 $core_reset_q A2 $low B $held Y $next]
eco_new_cell {u_reset.ctrl_stale$_DFFE_PN_} $flop_cell $core_flop \
  [list CLK $core_clock D $next QN $stale_n]

# -----------------------------------------------------------------------------
# CTRL's reset value in the lanes until the port opens
# -----------------------------------------------------------------------------
# pending_n = !(stale && core_reset_n && !port_open), from the registers' QN
set closed    [eco_new_net eco_axi_port_closed]
set pending_q [eco_new_net eco_ctrl_reset_pending_q]
set pending_n [eco_new_net eco_ctrl_reset_pending_n]
eco_new_cell eco_axi_port_closed OR3x1_ASAP7_75t_R $core_flop [list \
  A [eco_pin_net {u_reset.core_running[0]$_DFF_P_} QN] \
  B [eco_pin_net {u_reset.core_running[1]$_DFF_P_} QN] \
  C [eco_pin_net {u_reset.core_running[2]$_DFF_P_} QN] \
  Y $closed]
eco_new_cell eco_ctrl_reset_pending_q NAND2x2_ASAP7_75t_R $core_flop [list A $held B $closed Y $pending_q]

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
    set nand [eco_new_cell eco_${name}_lanes NAND2x2_ASAP7_75t_$vt $core_flop \
                [list A $ctrl_n B $pending_n Y $lanes]]
  } else {
    set inner [eco_new_net eco_${name}_lanes_n]
    set nand [eco_new_cell eco_${name}_lanes NAND2x2_ASAP7_75t_$vt $core_flop \
                [list A $ctrl_n B $pending_n Y $inner]]
    set drive_buffer [eco_new_cell eco_${name}_lanes_buf ${buffer_cell}_ASAP7_75t_$vt $core_flop \
                        [list A $inner Y $lanes]]
    $drive_buffer setLocation $x $y
  }
  $nand setLocation $x $y
  lappend nand_x $x
  lappend nand_y $y
}

# The NANDs lie along the spine, up to 370 um apart, so pending_n is
# driven from their centre, with repeaters every 75 um or so on the way.
set centre_x [expr {round([tcl::mathop::+ {*}$nand_x] / [llength $nand_x])}]
set centre_y [expr {round([tcl::mathop::+ {*}$nand_y] / [llength $nand_y])}]
lassign [[eco_inst $core_flop] getLocation] start_x start_y
set steps [expr {max(1, int(abs($start_x - $centre_x) / [ord::microns_to_dbu 75.0]))}]
set input $pending_q
for {set step 1} {$step < $steps} {incr step} {
  set output [eco_new_net eco_ctrl_reset_pending_$step]
  set repeater [eco_new_cell eco_ctrl_reset_pending_rep$step BUFx4f_ASAP7_75t_R $core_flop [list A $input Y $output]]
  $repeater setLocation [expr {$start_x + ($centre_x - $start_x) * $step / $steps}] \
                        [expr {$start_y + ($centre_y - $start_y) * $step / $steps}]
  set input $output
}
set buffer [eco_new_cell eco_ctrl_reset_pending_buf BUFx12f_ASAP7_75t_R $core_flop [list A $input Y $pending_n]]
$buffer setLocation $centre_x $centre_y

eco_place_and_route 5_2_eco
flow_save 5_2_eco
flow_drc_figures 5_2_eco
flow_write_figures 5_2_eco
