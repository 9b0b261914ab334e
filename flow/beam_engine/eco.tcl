source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 5_2_route.odb
source [file join [file dirname [info script]] .. scripts rows.tcl]
source [file join [file dirname [info script]] .. scripts tie_capacitance.tcl]
source [file join [file dirname [info script]] partition_budgets.tcl]
constrain_partition_budgets
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# From a session of its own: extracting here reordered the wires, which lost
# the router's min-area patches in the saved database (25,612 Metal2 area
# errors at sign-off) and left diagonal segments that the detailed router
# then refused (DRT-1010). The SPEF is read back for both corners.
exec env EXTRACT_ODB=5_2_route.odb EXTRACT_SPEF=$::env(TOP_RESULTS)/5_2_route.spef \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] \
  > $::env(TOP_RESULTS)/../logs/eco_extract.log 2>@1
read_corner_spef $::env(TOP_RESULTS)/5_2_route.spef
report_slack eco "extracted, before repair"

# REPAIR
# Only where the extracted database misses setup or hold. The database goes
# on unrepaired if the repair or its reroute fails, and the log then says so.
# The resizer needs the global router in incremental mode, with the stage's
# own layer adjustments, which the routed database does not keep.
# A net that detailed routing left over its antenna ratio also takes the
# stage, for the reroute and its antenna rounds below. So does a slack under
# 20 ps, since the flow's extraction and sign-off's differ by a few ps.
save_stage 5_2_eco.odb
set slack_margin 0.02e-9
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set antenna_nets [check_antennas]

# GATES THAT PARTITIONS DRIVE
# The global-route stage puts a diode beside each gate that a partition
# output drives, and its repair then inserts hold buffers on some of those
# nets, up to 270 um from the net's diodes. check_antennas passes them, since
# the partition's abstract states its output's diffusion, but that driver
# joins the top's wires only above Metal3: the project's strict deck found two
# such buffers at ratios of 427 and 307 from Metal3 (one inserted by this
# stage's own hold repair). A gate on a partition's output net whose
# estimated ratio, from the Manhattan distance to the nearest diode on the
# net at minimum width (0.2 um), exceeds half the rule's limit of 200 gets a
# diode beside it. Gate areas come from the cell LEF.
set partition_risk_ratio 100
set gate_area [dict create]
set lef_handle [open $::env(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
while {[gets $lef_handle line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro_name]} {
    continue
  }
  if {[regexp {^\s+PIN\s+(\S+)} $line -> pin_name]} {
    continue
  }
  if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    dict set gate_area $macro_name/$pin_name $area
  }
}
close $lef_handle
if {[dict size $gate_area] == 0} {
  error "eco: no ANTENNAGATEAREA in the cell LEF"
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# {instance pin} pairs of the gates at risk, and one log line for each.
proc partition_gates_at_risk {} {
  global block gate_area antenna_cell partition_risk_ratio
  set pins {}
  set partition_gates 0
  foreach partition [instances_of beam_partition] {
    foreach output [$partition getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set diodes {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
          lappend diodes [pin_center $iterm]
        }
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set key [$master getName]/[[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq $antenna_cell} {
          continue
        }
        if {![dict exists $gate_area $key]} {
          error "eco: no gate area for $key"
        }
        incr partition_gates
        lassign [pin_center $iterm] x y
        if {[llength $diodes] == 0} {
          set ratio inf
        } else {
          set distance [lindex [lsort -integer [lmap diode $diodes {
            lassign $diode diode_x diode_y
            expr {abs($x - $diode_x) + abs($y - $diode_y)}
          }]] 0]
          set ratio [expr {[ord::dbu_to_microns $distance] * 0.2 / [dict get $gate_area $key]}]
        }
        if {$ratio eq "inf" || $ratio > $partition_risk_ratio} {
          lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
          puts [format "eco: %s/%s on %s, %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$net getName] [expr {$ratio eq "inf" ? "no diode on the net" : \
            [format "estimated ratio %.0f from its nearest diode" $ratio]}]]
        }
      }
    }
  }
  if {$partition_gates == 0} {
    error "eco: no gate on a partition's output net"
  }
  puts "eco: [llength $pins] of $partition_gates gates that partitions drive over an estimated ratio of $partition_risk_ratio"
  return $pins
}
set partition_gates [llength [partition_gates_at_risk]]

if {$setup_slack >= $slack_margin && $hold_slack >= $slack_margin && $antenna_nets == 0 && $partition_gates == 0} {
  puts "eco: nothing to repair"
  exit
}
puts "eco: $antenna_nets nets over their antenna ratio"
# Gate pins over their antenna ratio, from check_antennas' report, as
# {instance pin} pairs.
proc antenna_gate_pins {report} {
  check_antennas -report_file $report
  set handle [open $report]
  set pins {}
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst name]} {
      set pin [list $inst $name]
    } elseif {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

# A diode beside each such gate, in its row: the cells to the gate's east
# are pushed east into the gaps after them, and if those gaps hold less than
# the diode's width, the gate and the cells to its west are pushed west for
# the rest. The east strip had no free site for 40 sites and three rows
# around hold20816, so legalisation alone put the diode 14 um away. Takes
# {instance pin} pairs and returns the diodes.
proc diodes_at_gates {pins} {
  global block antenna_cell
  set master [[ord::get_db] findMaster $antenna_cell]
  set width [$master getWidth]
  set diodes {}
  foreach pair $pins {
    lassign $pair inst_name pin_name
    set gate [$block findInst $inst_name]
    if {$gate eq "NULL"} {
      error "eco: no instance $inst_name in the antenna report"
    }
    set box [$gate getBBox]
    set row ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "eco: no row at the origin of $inst_name"
    }
    set row_x0 [[$row getBBox] xMin]
    set row_x1 [[$row getBBox] xMax]
    set east {}
    set west {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other eq $gate || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
        continue
      }
      # Macros, partitions and fixed cells (ties, spares) end the stretch that
      # may be pushed, as the row's end does.
      set fixed [expr {[[$other getMaster] isBlock] || [$other getPlacementStatus] in {FIRM LOCKED COVER}}]
      if {[$other_box xMin] >= [$box xMax]} {
        if {$fixed} {
          set row_x1 [expr {min($row_x1, [$other_box xMin])}]
        } else {
          lappend east [list [$other_box xMin] $other]
        }
      } elseif {[$other_box xMax] <= [$box xMin]} {
        if {$fixed} {
          set row_x0 [expr {max($row_x0, [$other_box xMax])}]
        } else {
          lappend west [list [$other_box xMax] $other]
        }
      }
    }
    set east [lmap entry $east {expr {[lindex $entry 0] < $row_x1 ? $entry : [continue]}}]
    set west [lmap entry $west {expr {[lindex $entry 0] > $row_x0 ? $entry : [continue]}}]
    set east [lsort -integer -index 0 $east]
    set west [lsort -integer -decreasing -index 0 $west]

    # Room to the east within 12 cells or the row's end, and to the west.
    proc room {cells edge limit direction} {
      set free 0
      set position $edge
      foreach entry [lrange $cells 0 11] {
        set cell_box [[lindex $entry 1] getBBox]
        if {$direction > 0} {
          incr free [expr {[$cell_box xMin] - $position}]
          set position [$cell_box xMax]
        } else {
          incr free [expr {$position - [$cell_box xMax]}]
          set position [$cell_box xMin]
        }
      }
      if {[llength $cells] <= 12} {
        incr free [expr {$direction > 0 ? $limit - $position : $position - $limit}]
      }
      return $free
    }
    set east_room [room $east [$box xMax] $row_x1 1]
    set west_room [room $west [$box xMin] $row_x0 -1]
    if {$east_room + $west_room < $width} {
      puts "eco: no room beside $inst_name/$pin_name"
      continue
    }
    set west_shift [expr {max(0, $width - $east_room)}]
    set moves [list [list $gate [expr {[$box xMin] - $west_shift}]]]
    set position [expr {[$box xMin] - $west_shift}]
    foreach entry $west {
      set cell_box [[lindex $entry 1] getBBox]
      if {[$cell_box xMax] <= $position} {
        break
      }
      set position [expr {$position - [$cell_box getDX]}]
      lappend moves [list [lindex $entry 1] $position]
    }
    set diode_x [expr {[$box xMax] - $west_shift}]
    set position [expr {$diode_x + $width}]
    foreach entry $east {
      set cell_box [[lindex $entry 1] getBBox]
      if {[$cell_box xMin] >= $position} {
        break
      }
      lappend moves [list [lindex $entry 1] $position]
      set position [expr {$position + [$cell_box getDX]}]
    }
    foreach move $moves {
      lassign $move cell x
      lassign [$cell getLocation] old_x y
      $cell setLocation $x $y
    }
    set diode [odb::dbInst_create $block $master eco_diode_[llength $diodes]]
    $diode setOrient [$row getOrient]
    $diode setLocation $diode_x [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [[$gate findITerm $pin_name] getNet]
    lappend diodes $diode
    puts [format "eco: diode beside %s/%s at %.2f %.2f um, %d cells shifted" $inst_name $pin_name \
      [ord::dbu_to_microns $diode_x] [ord::dbu_to_microns [$box yMin]] [expr {[llength $moves] - 1}]]
  }
  return $diodes
}

if {[catch {
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5-TopMetal1 0.05
  global_route -start_incremental

  # Setup by sizing and pin swaps only: rebuffering reads the incremental
  # global route, whose guides no longer reach every pin of a routed net, and
  # stopped with RSZ-0074.
  if {$setup_slack < $slack_margin || $hold_slack < $slack_margin} {
    repair_timing -setup -setup_margin 0.05 -match_cell_footprint -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal
    repair_timing -hold -hold_margin 0.05 -match_cell_footprint
  }

  # DIODES ON THE GATES
  # repair_antennas put its diodes for hold20816/A 20 to 30 um away, where
  # the router joined them above the gate's Metal3 run, and the net stayed at
  # 228 against 200 through four rounds. A gate over its ratio on the routed
  # database gets a diode on its pin instead, so that the diode joins the pin
  # below the long run. So does each gate that a partition drives over its
  # estimated ratio (above), found again after the repair, whose hold buffers
  # may be new ones.
  set pins [partition_gates_at_risk]
  if {$antenna_nets} {
    foreach pin [antenna_gate_pins $::env(TOP_REPORTS)/5_2_eco_antennas_routed.txt] {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  set diodes [diodes_at_gates $pins]

  # TIE NETS
  # Held to 215 fF at slow here, 10 fF under the plan's limit for the
  # reroute's change.
  set tie_nets [tie_capacitance_repair $block 215.0 56.0 slow]

  # LEGALISATION
  # Cells that the repair left alone are locked, so that legalisation moves
  # only new and resized ones.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      $inst setPlacementStatus [lindex [dict get $routed $name] 2]
    }
  }
  check_placement -verbose

  # REROUTE
  # Every net on a new, resized or moved cell loses its wires and is routed
  # again from the incremental global route.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      lassign [dict get $routed $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net $tie_nets {
    dict set changed [$net getName] $net
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets rerouted"
  global_connect
  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $::env(TOP_REPORTS)/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna rule again, so the stage repairs
  # them as detailed routing does, two rounds at most.
  set round 0
  while {[check_antennas] && $round < 2} {
    repair_antennas $antenna_cell -ratio_margin 30
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $::env(TOP_REPORTS)/5_2_eco_antennas.txt
  puts "eco: [llength $diodes] diodes on gates, $round rounds of antenna repair"

} message]} {
  puts "eco: repair failed, the routed database goes on unrepaired: $message"
  exit
}
save_stage 5_2_eco.odb
puts "eco: repaired, see the final stage for the extracted slack"
