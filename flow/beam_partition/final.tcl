set ::clock_tree_built 1
source $::env(PARTITION_FLOW)/load.tcl

# DATABASE, DEF AND NETLIST
# The netlist leaves out the fillers, which have no signal pin.
set base [file rootname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def $base.def
write_verilog -remove_cells $fill_cells $base.v

# PARASITICS
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $base.spef

# The extractor annotates one corner of the session, so the SPEF is read back
# scaled to each.
source $::env(PROJECT_SCRIPTS)/corner_spef.tcl
read_corner_spefs $base.spef {slow fast} [file dirname $base]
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
