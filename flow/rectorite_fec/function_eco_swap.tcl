# =============================================================================
# function_eco_swap.tcl : rectorite_fec threshold-voltage swaps and net names on the routed edits
# =============================================================================
# The third step of the top's gate edits, on the routed database of the
# second (5_2_2_fix, written by function_eco_fix.tcl). Its final stage
# missed hold by 5.2 ps at FF from ctrl_reset_pending to the cfg_enable pin
# of lane 2 (runs/function-eco.rst, section 4). The register and the last
# buffer before that pin take the same cell in RVT, which is slower; a
# session of the routed layout gave +5.6 ps there at FF, and the register's
# worst setup slack at SS fell from +133.7 to +100.7 ps. A swap keeps the
# cell's outline and pins, so nothing is routed again.
source flow/lib/openroad.tcl
set ::clock_tree_built 1
flow_load 5_2_2_fix

proc eco_swap_vt {inst vt} {
  set master [[$inst getMaster] getName]
  set swapped [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt"]
  if {$swapped eq $master} {
    return
  }
  set new [[ord::get_db] findMaster $swapped]
  if {$new eq "NULL" || $new eq ""} {
    error "no master $swapped"
  }
  $inst swapMaster $new
  puts "ECO: [$inst getName] $master to $swapped"
  incr ::eco_swaps
}

set ::eco_swaps 0
set block [ord::get_db_block]
eco_swap_vt [$block findInst {u_reset.ctrl_reset_pending$_DFF_P_}] R

set pin [[$block findInst u_lane2] findITerm cfg_enable]
set driver ""
foreach iterm [[$pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
  error "u_lane2/cfg_enable is not driven by a buffer"
}
eco_swap_vt $driver R

# -----------------------------------------------------------------------------
# Net names
# -----------------------------------------------------------------------------
# The edits named many a new net after the cell that drives it. The SPEF of
# such a layout maps both to one name, and sign-off's timing then found no
# pins for their coupling nodes (STA-1652) and counted 39 nets without
# parasitics. Each such net takes the suffix _net, which needs no routing.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match eco_* $name]} {
    continue
  }
  set same [$block findInst $name]
  if {$same eq "NULL" || $same eq ""} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "net ${name}_net exists already"
  }
  $net rename ${name}_net
  incr renamed
}
flow_figure eco_nets_renamed $renamed

# The edits named their registers with plain brackets, where the database
# keeps the synthesized names' brackets escaped; sign-off then found no
# parasitics on the 11 nets at their pins. They take the escaped form.
set escaped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|[^\\])\[} $name]} {
    continue
  }
  set new [regsub -all {([^\\])([][])} $name {\1\\\2}]
  if {[$block findInst $new] ne "NULL"} {
    error "instance $new exists already"
  }
  puts "ECO: $name becomes $new"
  $inst rename $new
  incr escaped
}
flow_figure eco_names_escaped $escaped

flow_figure eco_vt_swaps $::eco_swaps
flow_save 5_2_eco
flow_write_figures 5_2_eco
