source [file join [file dirname [info script]] common.tcl]
load_stage 3_4_detail_place.odb

# TRIAL GLOBAL ROUTE
# Signals route up to TopMetal1, TopMetal2 carries supply only. The adjustments
# are the ones that keep detailed routing fast in this kit, so the overflow
# read here is what the spine width must answer to.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/3_5_route_trial_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -path_group clk -group_path_count 10 -format end
report_checks -path_delay max -corner slow -path_group clk -fields {fanout}
