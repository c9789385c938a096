# =============================================================================
# scan.tcl : scan flop swap by the database
# =============================================================================

# Every DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name, with SE on the scan enable net. SI stays open until the chains are
# stitched. The cells differ in pins, so the swap is a new instance: odb's own
# master swap refuses it.
proc flow_swap_scan_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  set swapped 0
  set kept    {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend kept "[$inst getName] ($master)"
      }
      continue
    }

    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    incr swapped
  }

  puts "FLOW: $swapped flops swapped to scan flops"
  foreach name $kept {
    puts "FLOW: sequential cell without a scan twin: $name"
  }
  return $swapped
}

# Chains by location after global placement: the scan flops are split into
# equal vertical stripes from west to east, one chain each, and every stripe
# is walked in bands of rows, turning at each band. SDFH has QN only, so the
# chain inverts at every flop. A scan output that the RTL tied low leaves its
# tie for the chain's last flop. Chains use the scan ports from index first
# on, so that a level can leave the lower ones to its partitions.
proc flow_stitch_scan_chains {in_prefix out_prefix count longest band {first 0}} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set size  [expr {([llength $flops] + $count - 1) / $count}]
  if {$size > $longest} {
    error "[llength $flops] scan flops need chains of $size, longer than $longest"
  }

  set band [ord::microns_to_dbu $band]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe {}
    foreach flop [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend stripe [list $row $key $inst]
    }
    set order {}
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $stripe]] {
      lappend order [lindex $flop 2]
    }

    set port [expr {$first + $chain}]
    set previous [flow_port_net $in_prefix\[$port\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }
    flow_drive_output $out_prefix\[$port\] $previous
    puts "FLOW: scan chain $port: [llength $order] flops"
  }
}

proc flow_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc flow_drive_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}
