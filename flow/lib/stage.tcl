# =============================================================================
# stage.tcl : stage load, save and constraint reading
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every warning that OpenSTA raises while the SDC is read is kept, so that a
# name that matches nothing stops the flow instead of scrolling past.
namespace eval ::flow {
  variable sdc_warnings {}
}

proc flow_read_sdc {} {
  global sdc_file
  if {[info exists ::env(FLOW_CHECK_SDC)]} {
    set sdc_file $::env(FLOW_CHECK_SDC)
  }

  set ::flow::sdc_warnings {}
  rename ::sta::sta_warn ::flow::sta_warn_kept
  proc ::sta::sta_warn {id message} {
    lappend ::flow::sdc_warnings "STA-$id $message"
    ::flow::sta_warn_kept $id $message
  }
  set failed [catch {read_sdc $sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::flow::sta_warn_kept ::sta::sta_warn
  if {$failed} {
    error "reading $sdc_file: $message"
  }

  if {[llength $::flow::sdc_warnings]} {
    puts "FLOW: $sdc_file raised [llength $::flow::sdc_warnings] warnings"
    if {[flow_strict]} {
      error "$sdc_file names objects that do not exist: [join $::flow::sdc_warnings {; }]"
    }
  }
}

# CI and the check targets turn warnings of the constraint and layout checks
# into errors; a working run only reports them.
proc flow_strict {} {
  return [expr {[info exists ::env(FLOW_STRICT)] && $::env(FLOW_STRICT)}]
}

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
proc flow_stage_file {stage} {
  global build
  if {$stage eq "1_synth"} {
    return $build/1_synth.v
  }
  return $build/$stage.odb
}

proc flow_load {stage} {
  global design

  flow_read_views
  if {$stage eq "1_synth"} {
    read_verilog [flow_stage_file $stage]
    link_design $design
  } else {
    read_db [flow_stage_file $stage]
    flow_set_layers
  }
  flow_set_rc
  flow_set_dont_use
  flow_read_sdc
}

proc flow_save {stage} {
  global build
  file mkdir $build
  write_db $build/$stage.odb.part
  file rename -force $build/$stage.odb.part $build/$stage.odb
}
