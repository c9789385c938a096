# =============================================================================
# bad_constraints.sdc : fec_lane constraints with two faults
# =============================================================================
# A false path to a register that does not exist, and the clock arc of the
# clock gates cut, which leaves every gated register without a clock.
source constraints/fec_lane.sdc
set_false_path -to [get_pins no_such_register/D]
set_disable_timing -from CLK -to GCLK [get_lib_cells */ICGx1_ASAP7_75t_R]
