# Scan insertion by database edits

# Return the scan twin of a flop master, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Replace every plain flop by its scan twin, keeping name, nets and place
# Scan enable goes to its port, and the scan input stays open until the chains are stitched
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# Return the area that the design will have once every flop is a scan flop, in square microns
proc area_after_scan_swap {} {
  set db [ord::get_db]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name ne ""} {
      set master [$db findMaster $twin_name]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Connect the scan flops into chains by place, each chain from its scan_in port bit to its scan_out port bit
# Chains split the flops into bands by height; a chain runs west along the lower half of its band and back east along the upper half
# With group_by_clock, flops on one clock net stay together, so that most links join flops of one leaf and need no hold delay
proc stitch_scan_chains {chains scan_in scan_out {group_by_clock 0}} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set key [expr {$group_by_clock ? [[[$inst findITerm CLK] getNet] getName] : [$inst getName]}]
      dict lappend groups $key [concat [list $inst] [center_of [$inst getBBox]]]
    }
  }
  set placed {}
  dict for {key members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    lappend placed [list $members $x $y]
  }
  set placed [lsort -real -index 2 $placed]
  set total [llength [concat {*}[lmap group $placed { lindex $group 0 }]]]
  set chain 0
  set band {}
  set count 0
  foreach group $placed {
    lappend band $group
    incr count [llength [lindex $group 0]]
    if {$count >= ($chain + 1) * $total / $chains || $group eq [lindex $placed end]} {
      connect_scan_chain [band_order $band] "$scan_in\[$chain\]" "$scan_out\[$chain\]"
      incr chain
      set band {}
    }
  }
  remove_dangling_buffers
  puts "scan: $total flops stitched into $chain chains"
}

# Order the groups of one band west along its lower half and east along its upper half
proc band_order {band} {
  set half [expr {[llength $band] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 1 [lrange $band $half end]]
  set order {}
  foreach group $lower {
    lappend order {*}[lmap member [lsort -real -decreasing -index 1 [lindex $group 0]] { lindex $member 0 }]
  }
  foreach group $upper {
    lappend order {*}[lmap member [lsort -real -index 1 [lindex $group 0]] { lindex $member 0 }]
  }
  return $order
}

# Remove buffers whose output drives nothing, as after chains are stitched again
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "scan: $removed buffers that drove nothing removed"
}

# Connect one chain: port to the first scan input, each inverted output to the next scan input, the last to the port
proc connect_scan_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set net [chain_head_net $in_port]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $net
    }
  }
  connect_chain_tail $net $out_port
}

# Return the centre of a database box
proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the instance that drives a net, or an empty string
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the net that starts a chain: the input port's net, or the output of its port buffer
proc chain_head_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Drive an output port from the end of a chain, through its port buffer if it has one
proc connect_chain_tail {net port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [driver_of $port_net]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  release_tied_port $port
  $bterm connect $net
}

# Free an output port from the net that held it, and remove a tie cell that nothing else reads
proc release_tied_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set driver [driver_of $net]
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
      && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
