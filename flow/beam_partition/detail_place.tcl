source $::env(PARTITION_FLOW)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Cells added here join the supply nets by the rules stored with the grid.
global_connect

write_db $::env(OUTPUT)
