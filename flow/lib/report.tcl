# =============================================================================
# report.tcl : stage figures, timing reports and layout pictures
# =============================================================================
# Figures go to reports/STAGE.figures as name and value, one a line, for the
# run table; the reports beside them hold the paths.

namespace eval ::flow {
  variable figures {}
}

proc flow_figure {name value} {
  dict set ::flow::figures $name $value
  puts [format "FLOW: %-24s %s" $name $value]
}

proc flow_write_figures {stage} {
  global build
  set out [open $build/reports/$stage.figures w]
  dict for {name value} $::flow::figures {
    puts $out "$name $value"
  }
  close $out
}

# -----------------------------------------------------------------------------
# Area and utilization
# -----------------------------------------------------------------------------
proc flow_area_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set physical_area 0.0
  set macros 0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    } else {
      set physical_area [expr {$physical_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  flow_figure cells           $cells
  flow_figure cell_area_um2   [format %.1f $cell_area]
  flow_figure macros          $macros
  flow_figure macro_area_um2  [format %.1f $macro_area]
  flow_figure core_area_um2   [format %.1f $core_area]
  flow_figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
  flow_figure slvt_pct        [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
# Setup at the slow corner, hold at both, in ps as the Liberty files give them
proc flow_timing_figures {stage} {
  global build

  flow_figure setup_wns_ps     [format %.1f [sta::worst_slack -corner slow -max]]
  flow_figure setup_tns_ps     [format %.1f [sta::total_negative_slack -corner slow -max]]
  flow_figure hold_wns_fast_ps [format %.1f [sta::worst_slack -corner fast -min]]
  flow_figure hold_tns_fast_ps [format %.1f [sta::total_negative_slack -corner fast -min]]
  flow_figure hold_wns_slow_ps [format %.1f [sta::worst_slack -corner slow -min]]

  set ends [sta::find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0]
  flow_figure hold_violations_fast [llength $ends]
  set ends [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max 0]
  flow_figure setup_violations [llength $ends]

  set file $build/reports/$stage.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 10 \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  flow_worst_paths $build/reports/$stage.paths.rpt 200
}

# Start, end, slack and logic depth of the worst setup paths, for the RTL
# authors, then the violating endpoints counted by unit. Depth counts the
# cells between the launching register and the endpoint.
proc flow_worst_paths {file count} {
  set rows  {}
  set units {}
  foreach end [sta::find_timing_paths -path_delay max -scenes slow \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set path  [$end path]
    set start [[$path start_path] pin]
    set pins  [lreverse [$path pins]]
    set pins  [lrange $pins [lsearch -exact $pins $start] end]
    set depth 0
    foreach pin [lrange $pins 1 end-1] {
      if {[$pin is_driver]} {
        incr depth
      }
    }
    set slack [sta::time_sta_ui [$end slack]]
    set from  [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
    set to    [get_full_name [lindex $pins end]]
    if {[llength $rows] < $count} {
      lappend rows [format "%-9.1f %-5d %-70s %s" $slack $depth $from $to]
    }
    set cell [regsub {/[^/]*$} [regsub {\$.*} $to ""] ""]
    set unit [regsub -all {\[\d+\]} [join [lrange [lrange [split $cell .] 0 end-1] 0 1] .] {[*]}]
    if {$unit eq ""} {
      set unit "(top)"
    }
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 $slack 0]
    }
    lassign [dict get $units $unit] number worst deepest
    dict set units $unit [list [incr number] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
  }

  set out [open $file w]
  puts $out [format "%-40s %9s %9s %9s" unit endpoints worst_ps depth]
  dict for {unit figures} $units {
    lassign $figures number worst deepest
    puts $out [format "%-40s %9d %9.1f %9d" $unit $number $worst $deepest]
  }
  puts $out ""
  puts $out [format "%-9s %-5s %-70s %s" slack_ps depth startpoint endpoint]
  puts $out [join $rows \n]
  close $out
}

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# A global route with congestion allowed; the stage keeps no route.
proc flow_congestion_figures {stage} {
  global build
  tee -variable text -quiet {
    global_route -allow_congestion -verbose -congestion_report_file $build/reports/$stage.congestion.rpt
  }
  set out [open $build/reports/$stage.global_route.log w]
  puts $out $text
  close $out
  if {[regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> usage overflow]} {
    flow_figure route_usage_pct $usage
    flow_figure route_overflow  $overflow
  } else {
    flow_figure route_overflow unread
  }
}

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------
# KLayout draws the DEF, since the GUI needs a display that the build
# machine lacks.
proc flow_picture {stage} {
  global build
  write_def $build/reports/$stage.def
  exec $::env(PYTHON_EXE) flow/picture.py $build/reports/$stage.def $build/reports/$stage.png \
    {*}[flow_picture_lefs]
  file delete $build/reports/$stage.def
}

proc flow_picture_lefs {} {
  global tech_lef vt_list macros
  set lefs [concat [list $tech_lef] [platform_cell_lefs $vt_list]]
  foreach macro $macros {
    lappend lefs [platform_macro_lef $macro]
  }
  return $lefs
}
