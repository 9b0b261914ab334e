source $::env(TOP_FLOW_DIR)/stage_setup.tcl
set ::clock_tree_built 1
load_routing_stage $::env(ECO_PATHS_ODB)
source $::env(TOP_FLOW_DIR)/partition_budgets.tcl
constrain_partition_budgets
read_corner_spef $::env(TOP_RESULTS)/[file rootname $::env(ECO_PATHS_ODB)].spef
report_slack paths "extracted"

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay max -corner slow -fields {slew cap input fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -format end -corner fast
