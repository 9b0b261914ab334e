source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 5_3_fill.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# DATABASE, DEF AND NETLIST
# The netlist leaves out the fillers, which have no signal pin.
set base $::env(TOP_RESULTS)/6_final
save_stage 6_final.odb
write_def $base.def
write_verilog -remove_cells $fill_cells $base.v

# PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef

# The extractor annotates one corner of the session. The SPEF is read back for
# each corner with its capacitance scaled as sign-off's.
read_corner_spef $base.spef
report_slack final "extracted, functional constraints with the scan enable free"

# FIGURES
set cells 0
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  } elseif {[$master getName] in $fill_cells} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
puts [format "final: %d cells, %.0f um2 of cells, %.0f um2 of filler, core %.0f um2" $cells $cell_area $fill_area \
  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
