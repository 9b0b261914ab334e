source $::env(PARTITION_FLOW)/load.tcl

# TIES
# One tie cell for each load, placed beside it.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# ELECTRICAL REPAIR
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement
repair_design -match_cell_footprint

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

write_db $::env(OUTPUT)
