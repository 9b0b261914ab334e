source $::env(PARTITION_FLOW)/load.tcl
source $::env(PROJECT_SCRIPTS)/rows.tcl
source $::env(PROJECT_SCRIPTS)/ties.tcl
source $::env(PROJECT_SCRIPTS)/spares.tcl

# TIES AND SPARES
# Spares and ties are placed on legal sites of the legalised placement, the
# spares first, so that later legalisation leaves them where they stand.
detailed_placement
insert_spares $block $spare_pitch $spare_radius
cluster_ties $block $tie_max_loads $tie_radius $tie_limit $tie_macro_limit {spare_*}

# PORT BUFFERS
# Every port but the clock gets a buffer of its own beside its pin, so that the
# top sees one small load or one driver at each pin. buffer_ports skips ports
# under case analysis (test_mode, and scan_out behind its test_mode gate), and
# a port that already drives two buffers; insert_buffer takes those.
buffer_ports -inputs -outputs
set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk" || $net eq "NULL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]])} {
    continue
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMax] / double($dbu) - 4.0}]
  set base [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
    -buffer_name port_buffer_$base -net_name port_net_$base
  incr inserted
}
puts "repair_design: $inserted port buffers inserted where buffer_ports left none"

# ELECTRICAL REPAIR
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
repair_design -match_cell_footprint

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

write_db $::env(OUTPUT)
