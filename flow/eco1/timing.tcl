source $::env(TOP_FLOW_DIR)/stage_setup.tcl
set ::clock_tree_built 1
load_routing_stage 5_2_patch.odb
set block [ord::get_db_block]
source $::env(ECO_FLOW_DIR)/common.tcl
set start [read_start $::env(TOP_RESULTS)/release_cells.txt]
set handle [open $::env(TOP_RESULTS)/patch_figures.txt]
set patch_figures [read $handle]
close $handle
set rerouted {}
foreach name [dict get $patch_figures rerouted] {
  dict set rerouted $name 1
}
set route_args [list -output_drc $::env(TOP_REPORTS)/5_2_eco_drc.rpt -droute_end_iter 20 -verbose 1]
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5-TopMetal1 0.05

# SETUP
# Slack from extracted parasitics, in a session of its own as the release's
# stages do. A new path under the release's own worst slack (0.249 ns) less
# 10 ps is repaired by sizing its new cells and rerouting their nets. The
# margin keeps the release's paths out of the repair, and a release cell that
# it sizes gets its master back as above.
proc extracted_slack {round} {
  save_stage 5_2_eco_round$round.odb
  exec env EXTRACT_ODB=5_2_eco_round$round.odb EXTRACT_SPEF=$::env(TOP_RESULTS)/5_2_eco_round$round.spef \
    openroad -no_init -no_splash -exit $::env(TOP_FLOW_DIR)/extract.tcl \
    > $::env(TOP_RESULTS)/../logs/patch_extract_$round.log 2>@1
  read_corner_spef $::env(TOP_RESULTS)/5_2_eco_round$round.spef
  report_slack eco1 "extracted, round $round"
  sta::worst_slack_cmd max
}

set setup_target 0.239e-9
for {set round 1} {$round <= 2} {incr round} {
  if {[extracted_slack $round] >= $setup_target} {
    break
  }
  set before [cell_state]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.24 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  restore_masters "timing repair"
  legalise_new
  reroute $before {}
}

# FIGURES
set added_total 0
set moved 0
set resized 0
dict for {name now} [cell_state] {
  if {![dict exists $start $name]} {
    incr added_total
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[lindex [dict get $start $name] 1] ne [lindex $now 1]} {
    incr moved
  }
}
check_antennas -report_file $::env(TOP_REPORTS)/5_2_eco_antennas.txt
puts "eco1: $added_total cells added, [dict get $patch_figures removed] removed, $resized resized, $moved moved"
puts "eco1: [dict size $rerouted] nets rerouted of [dict get $patch_figures start_nets]"
save_stage 5_2_eco.odb
