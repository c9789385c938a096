# =============================================================================
# setup.tcl : fec_lane partition settings by flow stage
# =============================================================================

set sdc_file constraints/fec_lane.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set vt_list         {LVT RVT SLVT}
set synth_period_ps 1000
set macros          {fakeram_256x64 fakeregfile_64x64}

# Small and weak cells are kept out for routability, as the platform does.
# DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Standard cells and macros over the core, at synthesis
set utilization 54

# The core width follows from the data SRAM row; the height from the area.
# Margins keep the M4 tracks and the cell rows on one 2.16 um grid.
set core_width    187.92
set core_margin_x 1.08
set core_margin_y 2.16
set macro_grid_y  2.16
set macro_halo    2.16

set data_sram     fakeram_256x64
set syndrome_bank fakeregfile_64x64

# Ports, all on the spine edge, grouped from west to east
set pin_side   top
set pin_layer  M5
set pin_groups {
  {in_*}                                                  0.04 0.40
  {core_clk core_rst_n cfg_* bist_* scan_* test_mode}     0.40 0.60
  {out_* stat_*}                                          0.60 0.96
}

set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set supply_pin_layer M6

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set signal_layers {M2 M6}
set clock_layers  {M4 M6}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.62
