# =============================================================================
# function_eco_fix.tcl : rectorite_fec timing repairs of the routed gate edits
# =============================================================================
# The second step of the top's gate edits, on the routed database of the
# first (5_2_1_edit, written by function_eco.tcl), for the misses that its
# final stage showed (runs/function-eco.rst, section 4):
# - ctrl_reset_pending's input carried core_reset_n from the left edge,
#   behind that reset's buffer tree and the repeaters along the spine, and
#   missed setup by 160.3 ps at SS. The AND with core_reset_n now stands
#   beside the register and takes the copy of core_reset_n nearest to it;
#   the left edge sends stale && !done.
# - The override reached the cfg_enable pins of lanes 1 and 5, which lie
#   nearest the register, 29.1 and 20.8 ps too early at FF (hold). Their
#   NANDs take pending_n through a chain of hold buffers; those paths had
#   over 650 ps of setup slack at SS.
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

flow_load 5_2_1_edit
set block [ord::get_db_block]

# The net of a buffer tree, from its root, with the load nearest to a point
# (as in function_eco.tcl)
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

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "no net $name"
  }
  return $net
}

# -----------------------------------------------------------------------------
# core_reset_n beside ctrl_reset_pending
# -----------------------------------------------------------------------------
set register {u_reset.ctrl_reset_pending$_DFF_P_}
set data_pin [eco_iterm $register D]
set carried  [$data_pin getNet]
lassign [[eco_inst $register] getLocation] centre_x centre_y

# At the left edge the AND takes stale in place of core_reset_n && stale
set stale [eco_new_net eco_ctrl_stale]
eco_new_cell eco_ctrl_stale_inv INVx1_ASAP7_75t_R eco_ctrl_reset_pending_d \
  [list A [eco_find_net eco_ctrl_stale_n] Y $stale]
set left_pin [eco_iterm eco_ctrl_reset_pending_d A]
eco_touch [$left_pin getNet]
$left_pin disconnect
$left_pin connect $stale

set core_reset [eco_nearest_copy [eco_find_net core_reset_n] $centre_x $centre_y]
puts "ECO: core_reset_n for ctrl_reset_pending taken from [$core_reset getName]"
set pending_d [eco_new_net eco_ctrl_reset_pending_d_centre]
eco_touch $carried
$data_pin disconnect
eco_new_cell eco_ctrl_reset_pending_d_centre AND2x2_ASAP7_75t_R $register \
  [list A $core_reset B $carried Y $pending_d]
$data_pin connect $pending_d

# -----------------------------------------------------------------------------
# Hold of the override at lanes 1 and 5
# -----------------------------------------------------------------------------
# The NAND of a lane_enable bit: the eco_*_lanes NAND among the loads of the
# flop's QN, behind its buffers
proc eco_lane_nand {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match NAND2* $master] && [string match eco_*_lanes [$inst getName]]} {
      return $inst
    } elseif {[string match BUF* $master]} {
      set found [eco_lane_nand [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set pending_n [eco_find_net eco_ctrl_reset_pending_n]
foreach k {1 5} {
  set flop "u_registers.lane_enable\[$k\]\$_SDFFE_PN1P_"
  set nand [eco_lane_nand [eco_pin_net $flop QN]]
  if {$nand eq ""} {
    error "no NAND behind $flop"
  }
  set nand_pin [$nand findITerm B]
  if {[$nand_pin getNet] ne $pending_n} {
    error "[$nand getName] does not read pending_n"
  }
  set input $pending_n
  for {set step 1} {$step <= 6} {incr step} {
    set output [eco_new_net eco_lane_enable_${k}_pending_hold_$step]
    eco_new_cell eco_lane_enable_${k}_pending_hold_$step BUFx2_ASAP7_75t_R [$nand getName] \
      [list A $input Y $output]
    set input $output
  }
  eco_touch $pending_n
  $nand_pin disconnect
  $nand_pin connect $input
  puts "ECO: [$nand getName] reads pending_n through six hold buffers"
}

eco_place_and_route 5_2_eco
flow_save 5_2_eco
flow_drc_figures 5_2_eco
flow_write_figures 5_2_eco
