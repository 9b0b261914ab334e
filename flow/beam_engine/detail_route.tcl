source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 5_1_global_route.odb

# DETAILED ROUTE
# The router stops after 20 iterations, so that the run time stays bounded
# where the east strip is crowded; what is left shows in the DRC report.
set drc_report $::env(TOP_REPORTS)/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Checked only: one round of diodes and rerouting costs the router's first
# passes again on the whole top, which the schedule of this run left no room
# for. The partition diodes placed before global routing stay.
check_antennas -report_file $::env(TOP_REPORTS)/5_2_antennas.txt

set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detail_route: $violations router violations"

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

save_stage 5_2_route.odb
