source $::env(PARTITION_FLOW)/load.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1

write_db $::env(OUTPUT)
