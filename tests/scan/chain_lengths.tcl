proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "chain_lengths: $name is not set"
  }
  return $::env($name)
}

set database [need_env SCAN_DB]
set chains [need_env SCAN_CHAINS]
set report [need_env SCAN_REPORT]
if {![file isfile $database]} {
  error "chain_lengths: no database $database"
}

file delete -force $report
read_db $database
set block [ord::get_db_block]

# PARTITION CHAINS
# At a level with hardened partitions, each partition's chain k adds the
# flops and latches that the partition's own report gives.
set partition_chains {}
if {[info exists ::env(SCAN_PARTITION_REPORT)] && $::env(SCAN_PARTITION_REPORT) ne ""} {
  set handle [open $::env(SCAN_PARTITION_REPORT)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) flops (\d+) latches (\d+)} $line -> chain flops latches]} {
      dict set partition_chains $chain [list $flops $latches]
    }
  }
  close $handle
}

proc scan_flop {master} {
  string match sg13g2_sdfrb* $master
}

proc lockup_latch {master} {
  string match sg13g2_dllrq* $master
}

proc transparent {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc inverting {master} {
  string match sg13g2_inv_* $master
}

# The port that drives a net, through buffers and inverter pairs.
proc source_port {net} {
  set parity 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$parity ? "" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[inverting $master]} {
      set parity [expr {!$parity}]
    } elseif {![transparent $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Every scan input that a net reaches through buffers, inverters and the
# test-mode output gate: a list of {kind object parity}.
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current parity]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $parity]
        }
      } elseif {[scan_flop $master] && $pin eq "SCD"} {
        lappend found [list flop $inst $parity]
      } elseif {[lockup_latch $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[transparent $master]} {
        lappend pending [[$inst findITerm X] getNet] $parity
      } elseif {[inverting $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$parity}]
      } elseif {$master eq "sg13g2_and2_1" || $master eq "sg13g2_and2_2"} {
        set other [expr {$pin eq "A" ? "B" : "A"}]
        set other_net [[$inst findITerm $other] getNet]
        if {$other_net ne "NULL" && [source_port $other_net] eq "test_mode"} {
          lappend pending [[$inst findITerm X] getNet] $parity
        }
      }
    }
  }
  return $found
}

proc fail {chain text} {
  error "chain_lengths: chain $chain: $text"
}

# CHAINS
# A chain that cannot be traced ends the run with an error, so that no report
# is written.
set out [open $report.part w]
set claimed {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail $chain "no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set path {}
  set segment 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail $chain "[llength $loads] scan inputs follow net [$net getName]: [lmap load $loads {lindex $load 0}]"
    }
    lassign [lindex $loads 0] kind object parity
    if {$parity} {
      fail $chain "inverted on the way from net [$net getName]"
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail $chain "ends on [$object getName]"
      }
      break
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {$pin ne "scan_in\[$chain\]"} {
        fail $chain "enters [$inst getName] at $pin"
      }
      if {![dict exists $partition_chains $chain]} {
        fail $chain "reaches [$inst getName] but no partition report gives its chain"
      }
      lassign [dict get $partition_chains $chain] partition_flops partition_latches
      lappend path "$segment flops" "[$inst getName] ($partition_flops flops)"
      set segment 0
      incr flops $partition_flops
      incr latches $partition_latches
      set output [$inst findITerm "scan_out\[$chain\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        fail $chain "[$inst getName]/scan_out\[$chain\] has no net"
      }
      set net [$output getNet]
      continue
    }
    set name [$object getName]
    if {[dict exists $claimed $name]} {
      fail $chain "$name is in chain [dict get $claimed $name] already"
    }
    dict set claimed $name $chain
    if {$kind eq "latch"} {
      incr latches
      lappend path "$segment flops" $name
      set segment 0
    } else {
      incr flops
      incr segment
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail $chain "$name drives no net"
    }
  }
  lappend path "$segment flops" "scan_out\[$chain\]"
  puts $out "chain $chain flops $flops latches $latches"
  puts $out "  scan_in\[$chain\] > [join [lsearch -all -inline -not -exact $path {0 flops}] { > }]"
  puts "chain $chain: $flops flops, $latches latches"
}

# UNCHAINED FLOPS
set unchained {}
foreach inst [$block getInsts] {
  # Spare flops stand off the chains, their scan pins on their group's tie.
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[scan_flop [[$inst getMaster] getName]] && ![dict exists $claimed [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
close $out
if {[llength $unchained]} {
  error "chain_lengths: [llength $unchained] scan flops in no chain: [lrange $unchained 0 9]"
}
file rename -force $report.part $report

# NETLIST
# A placed database has no netlist of its own, so one can be written here.
if {[info exists ::env(SCAN_NETLIST_OUT)] && $::env(SCAN_NETLIST_OUT) ne ""} {
  write_verilog $::env(SCAN_NETLIST_OUT)
  puts "netlist: $::env(SCAN_NETLIST_OUT)"
}
