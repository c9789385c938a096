# =============================================================================
# place.tcl : fec_lane global placement, repair and legalisation
# =============================================================================
# Two steps, each saved: global placement alone (3_1_gplace), which CI stops
# at, and repair with legalisation (3_place).
source flow/lib/openroad.tcl

if {$::env(FLOW_STEP) eq "global"} {

  # ---------------------------------------------------------------------------
  # Global placement
  # ---------------------------------------------------------------------------
  # The buffers of synthesis go first, since the timing-driven placer and
  # the repairs after it buffer for the real wires.
  flow_load 2_floorplan
  remove_buffers

  global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

  # ---------------------------------------------------------------------------
  # Scan chains and port buffers
  # ---------------------------------------------------------------------------
  # Four chains of at most 2,500 flops, walked in 5.4 um bands
  flow_stitch_scan_chains scan_in scan_out 4 2500 5.4
  buffer_ports
  global_connect

  estimate_parasitics -placement
  flow_area_figures
  flow_timing_figures 3_1_gplace
  flow_write_figures 3_1_gplace
  flow_save 3_1_gplace

} else {

  # ---------------------------------------------------------------------------
  # Repair
  # ---------------------------------------------------------------------------
  # Slew, capacitance and fanout first, then setup at the slow corner. Hold
  # waits for the clock tree, which moves the macros' clock pins; the pin
  # channels keep room for the buffers that their 50 ps of hold will need.
  flow_load 3_1_gplace
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10

  # ---------------------------------------------------------------------------
  # Legalisation
  # ---------------------------------------------------------------------------
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  # ---------------------------------------------------------------------------
  # Reports
  # ---------------------------------------------------------------------------
  estimate_parasitics -placement
  flow_area_figures
  flow_timing_figures 3_place
  flow_congestion_figures 3_place
  flow_write_figures 3_place
  flow_save 3_place
  write_verilog $build/3_place.v
  flow_picture 3_place
}
