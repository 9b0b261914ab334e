source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 5_2_route.odb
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
save_stage 5_2_eco.odb
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "eco: nothing to repair"
  exit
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
  repair_timing -setup -setup_margin 0.05 -match_cell_footprint -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -match_cell_footprint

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
  puts "eco: $round rounds of antenna repair"

} message]} {
  puts "eco: repair failed, the routed database goes on unrepaired: $message"
  exit
}
save_stage 5_2_eco.odb
puts "eco: repaired, see the final stage for the extracted slack"
