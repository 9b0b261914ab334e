source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 5_2_route.odb
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# One extraction serves both corners, as in the final stage, so the repair
# sees the wires that sign-off will see.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
report_slack eco "extracted, before repair"

# REPAIR
# Cells as routed, so that only what the repair adds or changes is placed
# and rerouted.
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -match_cell_footprint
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
global_route -end_incremental
if {[dict size $changed]} {
  detailed_route -output_drc $::env(TOP_REPORTS)/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $::env(TOP_REPORTS)/5_2_eco_antennas.txt

extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
report_slack eco "extracted, after repair"

save_stage 5_2_eco.odb
