# RELEASE CELLS
# The routed release's cells, with master, location and status, kept in a
# file between the ECO's sessions.
proc write_start {path} {
  global start
  set handle [open $path w]
  dict for {name entry} $start {
    puts $handle [list $name {*}$entry]
  }
  close $handle
}

proc read_start {path} {
  set start {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $start
}

# A release cell that repair sized keeps its new master only where that fits
# at its place, between its neighbours in the row. Otherwise it gets its own
# master back, since no release cell may move.
proc fits_in_place {inst} {
  global block
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + [[$inst getMaster] getWidth]}]
  set inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] < $x1 \
        && [$other_box xMax] > $x0} {
      return 0
    }
  }
  return 1
}

proc restore_masters {step} {
  global block start
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      set master_name [lindex [dict get $start $name] 0]
      if {[[$inst getMaster] getName] eq $master_name} {
        continue
      }
      if {[fits_in_place $inst]} {
        puts "eco1: $step sized $name from $master_name to [[$inst getMaster] getName] in place"
      } else {
        puts "eco1: $step sized $name to [[$inst getMaster] getName], kept at $master_name for want of room"
        $inst swapMaster [[ord::get_db] findMaster $master_name]
      }
    }
  }
}

# LEGALISATION
# Release cells are locked, so that only new cells move.
proc legalise_new {} {
  global block start
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      $inst setPlacementStatus [lindex [dict get $start $name] 2]
    }
  }
  check_placement -verbose
}

# REROUTE
# Every net on a cell that is new, moved or resized since the last routing
# loses its wires and is routed again from the incremental global route, as
# do the nets that lost a load.
proc cell_state {} {
  global block fill_cells
  set state {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $state
}

proc reroute {before touched} {
  global block route_args antenna_cell rerouted
  set changed {}
  dict for {name now} [cell_state] {
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    dict set rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco1: [dict size $changed] nets to route"
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args

  set round 0
  while {[check_antennas] && $round < 2} {
    repair_antennas $antenna_cell -ratio_margin 30
    detailed_route {*}$route_args
    incr round
  }
  puts "eco1: $round rounds of antenna repair"
}

