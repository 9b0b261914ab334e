set ::clock_tree_built 1
source $::env(PARTITION_FLOW)/load.tcl

# FILLER CELLS
# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
