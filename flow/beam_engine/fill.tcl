source [file join [file dirname [info script]] stage_setup.tcl]
set ::clock_tree_built 1
load_routing_stage 5_2_eco.odb

# FILLER CELLS
# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 5_3_fill.odb
