source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_resize.odb

# LEGALISATION AND SETUP REPAIR
# The resizer puts some buffers on the straight line between their pins, over
# the partitions, and legalisation moves them hundreds of um. Their nets are
# repaired once more before the setup repair.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
size_buffers_for_load
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_4_detail_place.odb

# TIMING AFTER PLACEMENT
estimate_parasitics -placement
set report $::env(TOP_REPORTS)/3_4_detail_place_timing.rpt
report_design_area
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -corner slow -path_group clk -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -corner slow -path_group clk -group_path_count 200 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (ideal clock)" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
