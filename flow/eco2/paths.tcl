source $::env(TOP_FLOW_DIR)/stage_setup.tcl
set ::clock_tree_built 1
load_routing_stage 6_final.odb
source $::env(TOP_FLOW_DIR)/partition_budgets.tcl
constrain_partition_budgets
read_corner_spef $::env(TOP_RESULTS)/6_final.spef
report_slack paths "extracted"

# NEW PATHS
# Into the override register, out of it, its reset, and through the new
# head_mode net to every register that it reaches.
set flop spare_7_sdfrbpq_1_0
proc worst {label args} {
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
    if {![llength $paths]} {
      error "paths: no $delay path for $label"
    }
    set path [lindex $paths 0]
    puts [format "paths: %-36s %s %-5s %+.3f ns, to %s" $label $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
}
worst "into the override register" -to $flop/D
worst "override register to its own D" -from $flop/CLK -to $flop/D
worst "override register outwards" -from $flop/CLK
worst "reset of the override register" -to $flop/RESET_B
worst "through the new head_mode net" -through spare_7_inv_1_1/Y
worst "strap decode through head_mode" -through _19890_/Y -through spare_7_nor2_1_0/Y

report_checks -path_delay max -corner slow -from $flop/CLK -fields {slew cap fanout} -digits 3
report_checks -path_delay max -corner slow -to $flop/D -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -to $flop/D -digits 3
report_checks -path_delay max -corner slow -to $flop/RESET_B -digits 3
report_checks -path_delay min -corner fast -to $flop/RESET_B -digits 3
