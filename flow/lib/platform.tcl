# =============================================================================
# platform.tcl : ASAP7 views, corners and layer names
# =============================================================================
# Plain Tcl, read by Yosys and by OpenROAD alike. Nothing is copied from the
# kit: every view is used where the platform keeps it.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set place_site   asap7sc7p5t
set tracks_tcl   $platform_dir/openRoad/make_tracks.tcl
set layer_rc_tcl $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Threshold-voltage flavours
# -----------------------------------------------------------------------------
# Cell names end in _ASAP7_75t_<tag>; the first flavour of a level's list gives
# its flip-flops, ties and clock buffers.
array set vt_tag {LVT L RVT R SLVT SL}

# Liberty parts and their release dates, as the sign-off tool reads them
set liberty_parts {
  AO     211120.lib.gz
  INVBUF 220122.lib.gz
  OA     211120.lib.gz
  SEQ    220123.lib
  SIMPLE 211120.lib.gz
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# Setup at SS (0.63 V, 100 C), hold at SS and FF, power at TT
set corner_kit(slow)    SS
set corner_kit(fast)    FF
set corner_kit(typical) TT

proc platform_cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_$::vt_tag($vt)_1x_220121a.lef
  }
  return $lefs
}

proc platform_cell_libs {vts corner} {
  set libs {}
  foreach vt $vts {
    foreach {part date} $::liberty_parts {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${part}_${vt}_$::corner_kit($corner)_nldm_$date
    }
  }
  return $libs
}

proc platform_seq_lib {vt corner} {
  return $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$::corner_kit($corner)_nldm_220123.lib
}

# The kit's fakeram and fakeregfile macros have one typical view, used at
# every corner. A level names the views of its own macros (a hardened
# partition) in macro_lef(NAME) and macro_lib(NAME,CORNER).
proc platform_macro_lef {name} {
  if {[info exists ::macro_lef($name)]} {
    return $::macro_lef($name)
  }
  return $::platform_dir/lef/$name.lef
}

proc platform_macro_lib {name {corner slow}} {
  if {[info exists ::macro_lib($name,$corner)]} {
    return $::macro_lib($name,$corner)
  }
  return $::platform_dir/lib/NLDM/$name.lib
}

proc platform_cell {base vt} {
  return ${base}_ASAP7_75t_$::vt_tag($vt)
}
