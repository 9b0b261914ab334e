set ::clock_tree_built 1
source $::env(PARTITION_FLOW)/load.tcl
source $::env(PROJECT_SCRIPTS)/rows.tcl
source $::env(PROJECT_SCRIPTS)/ties.tcl

# INPUT DIODES
# The top's antenna check sees no gate behind a pin of the partition's
# abstract, so a long top wire could charge the input buffer's gate unseen. A
# diode beside each input pin that drives a gate protects it whatever the top
# routes.
set diode [[ord::get_db] findMaster $antenna_cell]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" \
    || [llength [$net getITerms]] == 0} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set cell [odb::dbInst_create $block $diode port_diode_[regsub -all {[][]} [$bterm getName] _]]
  [$cell findITerm A] connect $net
  $cell setLocation [expr {int($x * $dbu)}] [expr {int(($core_top - 8.0) * $dbu)}]
  $cell setPlacementStatus PLACED
  incr diodes
}
detailed_placement
global_connect
puts "global_route: $diodes diodes beside the input pins"

# GLOBAL ROUTE
# Lower layers are derated hardest, which keeps Metal2 free for pin access and
# spreads the load over Metal3 to Metal5. global_route fails on any overflow.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack global_route "before repair"

# REPAIR ON ROUTED PARASITICS
# The SRAMs' input pins allow 0.595 ns of slew against the cells' 2.5 ns, and
# the step from these estimates to sign-off's extraction reached 36% on a long
# net into one of them, so slew is held to 70% of each limit.
repair_design -match_cell_footprint -cap_margin 20 -slew_margin 30
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/5_1_antennas.txt

# TIE REACH
# After the last legalisation, which the antenna diodes bring.
global_route -start_incremental
tie_reach_repair $block $tie_max_loads $tie_reach_limit
global_route -end_incremental

estimate_parasitics -global_routing
report_slack global_route "after repair"

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

write_db $::env(OUTPUT)
