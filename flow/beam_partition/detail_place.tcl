source $::env(PARTITION_FLOW)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT PLACEMENT
# Ideal clocks, estimated wires, both corners loaded.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
set report $::env(REPORTS)/3_4_placed_timing.txt
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# FIGURES
set figures [open $::env(REPORTS)/3_4_placed_figures.txt w]
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  puts $figures [format "setup_wns_%s_ns %.3f" $scene [expr {[sta::worst_slack_scene $corner max] * 1e9}]]
  puts $figures [format "setup_tns_%s_ns %.3f" $scene [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]]
  puts $figures [format "hold_wns_%s_ns %.3f" $scene [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $figures "placed_cells $cells"
puts $figures [format "cell_area_um2 %.0f" $cell_area]
close $figures
puts "placed: [join [split [string trim [exec cat $::env(REPORTS)/3_4_placed_figures.txt]] \n] {, }]"

write_db $::env(OUTPUT)
