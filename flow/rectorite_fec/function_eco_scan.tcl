# =============================================================================
# function_eco_scan.tcl : rectorite_fec scan flops for the registers of the gate edits
# =============================================================================
# Trial, outside the build, on a copy of the swap step's database
# (runs/function-eco.rst, section 5). Its first version ran at commit
# 888834a (make top-patched-gds there) and missed hold by 127.3 ps at FF on
# one scan path: it linked ctrl_reset_pending, a core_clk register, ahead of
# u_bist.fail[46], an axi_clk register behind two clock gates, since its
# fallback took the nearest chain flop on any clock net. This version links
# a register with no chain flop on its own clock net to the nearest chain
# flop on an ungated branch of its own domain, through hold buffers.
# The fourth step of the top's gate edits, on the routed database of the
# third (5_2_3_swap, written by function_eco_swap.tcl). The edits of
# function_eco.tcl add their registers as plain flops (DFFHQN), which no
# scan chain passes through, where the specification puts every flop but
# the four reset-synchronizer stages on a chain (Specification, section 9).
# Each plain DFFHQN of the top becomes the SDFH of its drive and flavour,
# under its own name, with SE on the scan enable of the chain flop that it
# joins, and is linked into a chain of the top just ahead of that flop.
source flow/lib/openroad.tcl
source flow/function_eco.tcl
source flow/rectorite_fec/clocks.tcl
set ::clock_tree_built 1

# The partition's views cut from its edited layout
set lane_views $build/lane_views
set macro_lef(fec_lane)         $lane_views/fec_lane.lef
set macro_lib(fec_lane,slow)    $lane_views/fec_lane_slow.lib
set macro_lib(fec_lane,fast)    $lane_views/fec_lane_fast.lib
set macro_lib(fec_lane,typical) $lane_views/fec_lane_typical.lib

flow_load 5_2_3_swap
set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Plain flops of the top
# -----------------------------------------------------------------------------
set plain {}
set chain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend plain $inst
  } elseif {[string match SDFH* $master]} {
    set si [[$inst findITerm SI] getNet]
    if {$si ne "NULL"} {
      lappend chain_flops $inst
    }
  }
}
if {[llength $plain] != 7} {
  error "[llength $plain] plain DFFHQN flops in the top, where the gate edits add seven"
}
flow_figure eco_scan_flops [llength $plain]

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The clock domain of a register: axi when its clock passes the divider's
# gate, which is the root of axi_clk, else core; and whether a clock gate
# of its own lies on the way
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[$driver getName] eq "u_divider.u_gate.u_icg"} {
        return [list axi $gated]
      }
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list core $gated]
}

# The chain flop nearest to a flop on its own clock net; else the nearest
# on an ungated branch of its own domain, which the scan path then reaches
# through hold buffers, since its clock comes later than a register's on a
# tree net
proc chain_neighbour {inst candidates} {
  set clock  [[$inst findITerm CLK] getNet]
  set domain [lindex [clock_domain $inst] 0]
  foreach same_clock {1 0} {
    set best ""
    set best_far inf
    foreach flop $candidates {
      if {$same_clock} {
        if {[[$flop findITerm CLK] getNet] ne $clock} {
          continue
        }
      } elseif {[clock_domain $flop] ne [list $domain 0]} {
        continue
      }
      set far [distance $inst $flop]
      if {$far < $best_far} {
        set best $flop
        set best_far $far
      }
    }
    if {$best ne ""} {
      return [list $best $same_clock [ord::dbu_to_microns $best_far]]
    }
  }
  error "no chain flop found for [$inst getName]"
}

# Hold buffers on a scan path to a flop on another clock net
set hold_buffers 12

# -----------------------------------------------------------------------------
# Swap and link
# -----------------------------------------------------------------------------
foreach inst $plain {
  set name   [$inst getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour
  lassign [chain_neighbour $inst $chain_flops] next same_clock far

  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$name/$pin is not connected"
    }
    dict set nets $pin $net
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
    eco_touch $net
  }
  set enable [[$next findITerm SE] getNet]
  [$twin findITerm SE] connect $enable
  eco_touch $enable

  # The new flop takes the chain flop's scan input, and the chain flop the
  # new flop's output.
  set next_si [$next findITerm SI]
  set before  [$next_si getNet]
  [$twin findITerm SI] connect $before
  $next_si disconnect
  set scan_net [dict get $nets QN]
  if {!$same_clock} {
    for {set step 1} {$step <= $hold_buffers} {incr step} {
      set output [eco_new_net eco_scan_hold_${step}_net]
      eco_new_cell eco_scan_hold_$step BUFx2_ASAP7_75t_R [$next getName] [list A $scan_net Y $output]
      set scan_net $output
    }
  }
  $next_si connect $scan_net
  eco_touch $before

  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lappend ::eco::cells $twin
  lappend chain_flops $twin
  puts "ECO: $name becomes SDFHx${drive}_ASAP7_75t_$flavour ahead of [$next getName] ([expr {$same_clock ? "same" : "other"}] clock net, $far um)"
}

eco_place_and_route 5_2_eco
flow_save 5_2_eco
flow_drc_figures 5_2_eco
flow_write_figures 5_2_eco
