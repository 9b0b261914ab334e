source $::env(PARTITION_FLOW)/settings.tcl

define_corners slow fast
foreach lib $::env(PARTITION_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PARTITION_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT)

# CONSTRAINTS
# Once the tree is built, the port budgets count from the registers' mean clock arrival.
set stage $::env(STAGE)
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_layer_rc -layer Metal5 {*}$metal5_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# PARASITICS
# placement or global_routing estimates, or the routed layout's SPEF scaled to
# each corner.
set parasitics $::env(PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  source $::env(PROJECT_SCRIPTS)/corner_spef.tcl
  read_corner_spefs $parasitics {slow fast} $::env(REPORTS)
}

# PATHS
set mode $::env(MODE)
set report $::env(REPORTS)/${stage}_timing_$mode.txt
report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -scenes fast -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -scenes slow -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$::env(CLOCK_TREE_BUILT)} {
  report_clock_latency -scenes slow >> $report
  report_clock_latency -scenes fast >> $report
}

# FIGURES
set figures [open $::env(FIGURES) a]
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  puts $figures [format "setup_wns_%s_%s_ns %.3f" $mode $scene [expr {[sta::worst_slack_scene $corner max] * 1e9}]]
  puts $figures [format "setup_tns_%s_%s_ns %.3f" $mode $scene [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]]
  puts $figures [format "hold_wns_%s_%s_ns %.3f" $mode $scene [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  puts $figures [format "hold_tns_%s_%s_ns %.3f" $mode $scene [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  if {$::env(CLOCK_TREE_BUILT)} {
    puts $figures [format "clock_latency_%s_%s_ns %.3f" $mode $scene [mean_clock_arrival clk $scene]]
  }
}
puts $figures "slew_violations_$mode [sta::max_slew_violation_count]"
puts $figures "capacitance_violations_$mode [sta::max_capacitance_violation_count]"
puts $figures "fanout_violations_$mode [sta::max_fanout_violation_count]"
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      incr cells
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts $figures "placed_cells $cells"
  puts $figures [format "cell_area_um2 %.0f" $cell_area]
}
close $figures
