set ::clock_tree_built 1
source $::env(PARTITION_FLOW)/load.tcl

# DETAILED ROUTE
set drc_report $::env(REPORTS)/5_2_route_drc.rpt
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes reroutes the nets that it touched. On detailed routes
# repair_antennas runs one iteration a call.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS)/5_2_antennas.txt

set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detail_route: $violations router violations, $round rounds of antenna repair"

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

write_db $::env(OUTPUT)
