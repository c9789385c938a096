# =============================================================================
# lane_views.tcl : fec_lane abstract and timing model for the top
# =============================================================================
# One corner a session: with several corners loaded, every model would get
# the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
set source $::env(FLOW_LANE_DB)
set views  $::env(FLOW_LANE_VIEWS)

source flow/lib/platform.tcl
source flow/fec_lane/setup.tcl
file mkdir $views

# -----------------------------------------------------------------------------
# Views of the partition's own cells
# -----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [platform_cell_lefs $vt_list] {
  read_lef $lef
}
foreach macro $macros {
  read_lef [platform_macro_lef $macro]
}
source $::platform_dir/liberty_suppressions.tcl
foreach lib [platform_cell_libs $vt_list $corner] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [platform_macro_lib $macro $corner]
}

read_db $source
source $layer_rc_tcl

# A partition with its clock tree is timed with propagated clocks, so that
# every arc of the model carries its insertion delay.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The partition's own SDC in its flow mode, without set_driving_cell, since
# write_timing_model would count the clock port's driving cell into every
# arc (about 25 ps) and the top drives the pins with cells of its own, and
# without set_load, since the model's output tables already take the load
# that the top hangs on each pin: with the SDC's 8 fF read as well, every
# clock-to-output came out up to 22.4 ps high at SS (lib-check on the third
# pass's views), and 3.6 ps at most without it.
set stream [open $sdc_file]
set text [read $stream]
close $stream
set kept {}
foreach line [split $text \n] {
  set trimmed [string trim $line]
  if {![string match "set_driving_cell *" $trimmed] && ![string match "set_load *" $trimmed]} {
    lappend kept $line
  }
}
set model_sdc $views/fec_lane_$corner.sdc
set stream [open $model_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $model_sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A routed partition brings its extracted parasitics; a placed one is
# estimated from its placement.
if {[info exists ::env(FLOW_LANE_SPEF)] && $::env(FLOW_LANE_SPEF) ne ""} {
  read_spef $::env(FLOW_LANE_SPEF)
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name fec_lane_$corner -cell_name fec_lane $views/fec_lane_$corner.lib

# The model's setup and hold times are scalars, taken at the partition's own
# input slew, so every data input gets a slew limit that the top's repair
# keeps and sign-off checks. Without it, long spine nets reached far
# partitions at up to 916 ps (trial X7), and flat timing found
# cfg_correct into lanes 3 and 7 37 ps later than the model did.
set input_slew 100
set stream [open $views/fec_lane_$corner.lib]
set model [read $stream]
close $stream
set limited [regsub -all {(pin\("(?!core_clk"|VDD"|VSS")[^"]+"\) \{\n\s*direction : input;\n)} $model \
  "\\1      max_transition : $input_slew;\n" model]
if {$limited == 0} {
  error "lane_views: no input pin found in the model"
}
set stream [open $views/fec_lane_$corner.lib w]
puts -nonewline $stream $model
close $stream

# The mean clock arrival at the partition's registers, which its port budgets
# count from, is written beside the model for the top's clock tree. It is
# taken behind the top's own driver of the clock pin (lane_buffer in
# flow/rectorite_fec/cts.tcl), less that driver's delay, which the top
# counts itself: with an ideal port the first clock stage missed the
# driver's slew.
proc root_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times core_clk]} {
      set sum [expr {$sum + [lindex [dict values [dict get $times core_clk]] 0]}]
      incr count
    }
  }
  if {$count == 0} {
    error "lane_views: no core_clk arrival at the clock root"
  }
  return [sta::time_sta_ui [expr {$sum / $count}]]
}
set ideal_latency [mean_clock_arrival core_clk]
set latency $ideal_latency

# A placed partition has ideal clocks and no root stage to slow
if {$tree_built} {
  set ideal_root [root_arrival]
  set_driving_cell -lib_cell [platform_cell BUFx4 LVT] -pin Y [get_ports core_clk]
  set driven_latency [mean_clock_arrival core_clk]
  set latency [expr {$driven_latency - [root_arrival] + $ideal_root}]
}
set stream [open $views/fec_lane_$corner.latency w]
puts $stream "# fec_lane mean clock arrival at its registers from core_clk, $corner corner, ps"
puts $stream [format "core_clk %.1f" $latency]
puts $stream [format "# %.1f from an ideal port" $ideal_latency]
# and the number of registers that the mean is over, by which flat timing
# weighs the partition against the top (eco_clock::flat_offset)
puts $stream [format "registers %d" [llength [all_registers -clock core_clk]]]
close $stream

# The partition routes M1 to M6, so every layer that it occupies is blocked
# over its whole extent; M7 stays open for the top's wires across it.
#
# The drop analysis draws a macro's current at the centre of each supply pin
# shape. Each strap pin is therefore cut into pieces one top M7 pitch long,
# so that the partition's load spreads along its straps as it does in
# silicon instead of gathering on one line down its middle.
set piece 5.376
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    set port [$block findBTerm $net]
    foreach pin [$port getBPins] {
      set boxes {}
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      $pin setPlacementStatus FIRM
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set step [ord::microns_to_dbu $piece]
        if {$x1 - $x0 >= $y1 - $y0} {
          for {set x $x0} {$x < $x1} {set x [expr {$x + $step}]} {
            odb::dbBox_create $pin $layer $x $y0 [expr {min($x + $step, $x1)}] $y1
          }
        } else {
          for {set y $y0} {$y < $y1} {set y [expr {$y + $step}]} {
            odb::dbBox_create $pin $layer $x0 $y [expr {min($y + $step, $y1)}] $y1
          }
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/fec_lane.lef
}
