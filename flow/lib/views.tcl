# =============================================================================
# views.tcl : technology, cells, macros, corners and wire RC
# =============================================================================

proc flow_read_views {} {
  global tech_lef vt_list macros

  read_lef $tech_lef
  foreach lef [platform_cell_lefs $vt_list] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [platform_macro_lef $macro]
  }

  # Setup is judged at slow and hold at both; the macros' one typical view
  # serves every corner and carries the wider derate of the SDC.
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [platform_cell_libs $vt_list $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [platform_macro_lib $macro $corner]
    }
  }
}

proc flow_set_rc {} {
  global layer_rc_tcl

  source $layer_rc_tcl

  # The platform's clock estimate is an M1-M3 mix (51 ohm/um); the tree is
  # routed on M5 and above, at 19 ohm/um.
  set_wire_rc -clock -layer M5
}

# Needs the tracks, so it follows the floorplan
proc flow_set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
}

proc flow_set_dont_use {} {
  global dont_use
  set_dont_use $dont_use
}
