# SCAN CELLS
# Each plain flop of the kit and its scan twin, which adds SCD and SCE.
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard-cell area in um2 once every flop is a scan flop and each chain has its lockup latch.
proc scan_cell_area {block chains lockup_cell} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[dict exists $::scan_twins $name]} {
      set master [$db findMaster [dict get $::scan_twins $name]]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return [expr {$area + $chains * [master_area [$db findMaster $lockup_cell]]}]
}

# Swaps every plain flop for its scan twin under the same name, with SCE on the
# scan enable. SCD stays open until the chains are stitched by location.
proc scan_replace {block scan_enable} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_replace: port $scan_enable has no net"
  }
  set replaced 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $plain]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $plain]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr replaced
  }
  return $replaced
}

# Orders the scan flops by a serpentine through horizontal bands, cuts the order
# into equal chains and ends each chain in a lockup latch that drives its scan
# output. The latch opens on the low phase, so the next level's first flop gets
# half a cycle of hold margin. An AND gate with the test-mode port holds each
# scan output at 0 outside test, as the RTL has it, so the latch's half-cycle
# path to the port exists in test only. Writes one line per chain to the report.
proc scan_stitch {block scan_inputs scan_outputs lockup_cell tie_cell gate_cell gate_port band report} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scan_masters [dict values $::scan_twins]
  set chains [llength $scan_inputs]
  if {$chains != [llength $scan_outputs] || $chains == 0} {
    error "scan_stitch: scan inputs and outputs must pair up"
  }

  # FLOPS BY LOCATION
  set band_dbu [expr {int($band * $dbu)}]
  set keyed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is stitched already"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set total [llength $ordered]
  if {$total < $chains} {
    error "scan_stitch: $total scan flops for $chains chains"
  }

  # CHAINS
  set out [open $report w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    set previous [port_net $block [lindex $scan_inputs $chain]]
    foreach entry $members {
      set flop [lindex $entry 3]
      [$flop findITerm SCD] connect $previous
      set previous [output_net $block $flop Q]
    }

    # LOCKUP LATCH
    set last [lindex $members end 3]
    lassign [$last getLocation] x y
    set clock_net [[$last findITerm CLK] getNet]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_$chain]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_lockup_tie_$chain]
    set tie_net [odb::dbNet_create $block scan_lockup_tie_net_$chain]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect $clock_net
    foreach cell [list $latch $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    set latch_net [odb::dbNet_create $block scan_lockup_q_$chain]
    [$latch findITerm Q] connect $latch_net

    # OUTPUT GATE
    set gate [odb::dbInst_create $block [$db findMaster $gate_cell] scan_out_gate_$chain]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $latch_net
    [$gate findITerm B] connect [port_net $block $gate_port]
    set port [lindex $scan_outputs $chain]
    [$gate findITerm X] connect [release_port_net $block $port scan_out_net_$chain]

    puts $out "chain $chain [llength $members] [lindex $scan_inputs $chain] [[lindex $members 0 3] getName] [$last getName] scan_lockup_$chain $port"
  }
  close $out
  return $total
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Moves an output port from its old driver (the RTL ties scan outputs low) to a
# new net, and removes buffers and ties that are then left driving nothing.
proc release_port_net {block port net_name} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  set old [$bterm getNet]
  set net [odb::dbNet_create $block $net_name]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
      odb::dbNet_destroy $old
    }
  }
  return $net
}

proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}
