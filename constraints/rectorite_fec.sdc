# =============================================================================
# rectorite_fec.sdc : top-level constraints, func and shift modes
# =============================================================================
# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The sign-off tool names the mode. The implementation flow names none and
# leaves scan_en and test_mode free, so that shift paths are repaired too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "rectorite_fec.sdc: unknown mode $mode"
}

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name core_clk -period $period [get_ports core_clk]

# -----------------------------------------------------------------------------
# axi_clk
# -----------------------------------------------------------------------------
# The divider's clock gate passes every second core_clk pulse: axi_clk rises
# with core edges 1 and 5 and falls with edge 2, a 2 ns period high for
# 0.5 ns. It is declared on the gate output as a combinational clock, so that
# its latency runs through the gate's clock pin and never through the enable
# register. In shift mode test_mode holds the gate open and axi_clk follows
# core_clk.
set axi_gate [get_pins u_divider.u_gate.u_icg/GCLK]
if {$mode eq "shift"} {
  create_generated_clock -name axi_clk -source [get_ports core_clk] -combinational \
    -divide_by 1 $axi_gate
} else {
  create_generated_clock -name axi_clk -source [get_ports core_clk] -combinational \
    -edges {1 2 5} $axi_gate
}

# -----------------------------------------------------------------------------
# ctl_clk
# -----------------------------------------------------------------------------
# axi_clk forwarded to the control-port master, which it clocks
create_generated_clock -name ctl_clk -source $axi_gate -master_clock axi_clk \
  -divide_by 1 [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The partition's timing model carries only its latest clock-to-output, and
# the earliest arrival at an output pin is up to 6.2% below it (lib-check,
# the model's conditions: bist_fail[11] at SS, 25.8 ps below 419.7 ps).
# Where the partition is read as its model, its early derate also takes that
# share, 0.95 x 0.938 = 0.891, so that hold on the paths that it launches is
# not judged on its latest arrival. Read as a netlist, as in flat timing,
# its own cells keep the derate above.
#
# The model's setup and hold times at its inputs hold the partition's own
# tree, 321 ps at SS and 196 ps at FF from its clock pin (the views' mean),
# with no derate, since a derate scales delays and not checks. Flat timing
# derates that tree, so the checks at the model's clock pin get the missing
# 5% as uncertainty: 16 ps for setup and 10 ps for hold, plus 2 ps and 1 ps
# for the derate of a short data path from the pin.
foreach lane [get_cells -quiet u_lane*] {
  if {![get_property $lane is_hierarchical]} {
    set_timing_derate -early 0.89 -cell_delay $lane
    set_clock_uncertainty -setup [expr {30 + 18}] [get_pins [get_full_name $lane]/core_clk]
    set_clock_uncertainty -hold  [expr {8 + 11}]  [get_pins [get_full_name $lane]/core_clk]
  }
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
if {$mode eq "func"} {
  # Scan shift off, so every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
  # The axi_clk divider divides
  set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "shift"} {
  # Every flop shifts and every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
  # The axi_clk divider is held open
  set_case_analysis 1 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# The PCS sits at the die edge, 450 ps after the mean core_clk arrival
set lanes [get_ports {lane_valid* lane_sob* lane_data*}]
set lane_input_max 450
set_input_delay {*}$core -max $lane_input_max $lanes
set_input_delay {*}$core -min 0   $lanes

# -----------------------------------------------------------------------------
# Fabric bus
# -----------------------------------------------------------------------------
set fabric [get_ports {fab_valid fab_data*}]
set_output_delay {*}$core -max 400 $fabric
set_output_delay {*}$core -min 0   $fabric

# -----------------------------------------------------------------------------
# Control port
# -----------------------------------------------------------------------------
# Timed against ctl_clk at its pin: the master runs on the forwarded clock,
# so no register of the top holds its phase. 900 ps each way.
set control_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* \
  axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set control_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready \
  axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  -clock ctl_clk -max 900 $control_inputs
set_input_delay  -clock ctl_clk -min 0   $control_inputs
set_output_delay -clock ctl_clk -max 900 $control_outputs
set_output_delay -clock ctl_clk -min 0   $control_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both resets are asynchronous and meet only the clear pins of their reset
# synchronizers. A bound of one core cycle keeps their wires short.
set resets [get_ports {core_rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 1000 -from $resets
# Release is synchronized in each domain, so the pins have no hold relation.
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------
# Scan data moves only in shift, where the tester takes 60% of the 10 ns
# cycle outside. In func the chains still run from the west edge to the far
# partitions, so they keep a tight 100 ps outside share there.
if {$mode eq "shift"} {
  set test_share [expr {0.60 * $period}]
} else {
  set test_share 100
}
set scan_inputs [get_ports scan_in*]
set_input_delay  {*}$core -max $test_share $scan_inputs
set_input_delay  {*}$core -min 0           $scan_inputs
set_output_delay {*}$core -max $test_share [get_ports scan_out*]
set_output_delay {*}$core -min 0           [get_ports scan_out*]

# The test controls share the scan budget. func holds them by case analysis
# above and shift times them at 10 ns.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max $test_share $test_controls
set_input_delay  {*}$core -min 0           $test_controls

# The implementation flow leaves them free so that the shift paths get hold
# repair, but no mode asks for them at 1 ns: each partition's enable tree
# alone takes 907 ps of its model's setup. The flow therefore does not time
# them for setup. This mode is never signed off.
if {$mode eq "flow"} {
  set_false_path -setup -from $test_controls
}
