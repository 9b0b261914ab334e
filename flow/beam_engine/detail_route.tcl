source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 5_1_global_route.odb

# DETAILED ROUTE
# The router stops after 20 iterations, so that the run time stays bounded;
# what is left shows in the DRC report.
set drc_report $::env(TOP_REPORTS)/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 3 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes reroutes the nets that it touched, which at this size
# costs the router's first passes again, so two rounds at most.
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(TOP_REPORTS)/5_2_antennas.txt

set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detail_route: $violations router violations, $round rounds of antenna repair"

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

save_stage 5_2_route.odb
