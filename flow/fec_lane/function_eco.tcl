# =============================================================================
# function_eco.tcl : fec_lane RTL changes in the routed database
# =============================================================================
source flow/lib/openroad.tcl
source flow/function_eco.tcl
set ::clock_tree_built 1

eco_load_base 6_final

# -----------------------------------------------------------------------------
# BIST start taken only with no compare under way
# -----------------------------------------------------------------------------
# Both flops give QN, the inverse of the register. Every functional load of
# start_q's output now reads start_q && !check_valid, which is the start
# that the sequencer, the compare and busy take. The scan chain keeps the
# flop's own output.
set start_flop  {u_memory_bist.start_q$_SDFF_PN0_}
set check_flop  {u_memory_bist.check_valid$_SDFF_PN0_}

lassign [eco_split_driver $start_flop QN eco_start_q_n] start_raw start_net
set moved [eco_move_loads $start_net $start_raw SI]
puts "ECO: $moved scan input moved to [$start_raw getName]"

# check_valid lies 70 um from start_q, and busy clears the lane through 11
# levels of lane_control: a strong SLVT inverter beside check_valid drives
# the wire, which left that path 140 ps short with INVx1 and RVT.
set check_n [eco_pin_net $check_flop QN]
set check   [eco_new_net eco_check_valid]
eco_new_cell eco_check_valid_inv INVx4_ASAP7_75t_SL $check_flop [list A $check_n Y $check]
eco_new_cell eco_start_taken_n OR2x2_ASAP7_75t_SL $start_flop [list A $start_raw B $check Y $start_net]

eco_place_and_route 5_2_eco
flow_save 5_2_eco
flow_drc_figures 5_2_eco
flow_write_figures 5_2_eco
