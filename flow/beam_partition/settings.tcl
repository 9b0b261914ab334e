# FLOORPLAN
set utilization 0.54             ;# cell area after scan over the core less macros and halos
set macro_halo 20.0              ;# keep-out around each SRAM, um
set core_margin_x 4.80
set core_margin_y 3.78

# TOP OUTLINE
# The top places the partitions 2x2 between its west and east strips, so the
# partition's own aspect is derived from these widths in the floorplan stage.
set top_aspect_ratio 2.0         ;# die width over height
set top_west_strip 725.0         ;# coarse-delay SRAMs and the west-edge logic, um
set top_column_channel 20.0      ;# between the partition columns, um
set top_east_strip 300.0         ;# chain adder and sum buffer, um
set top_spine 100.0              ;# buses between the partition rows, um
set top_edge_channels 43.0       ;# south and north channels with the rounding to rows, um

# SCAN
set scan_chains 4
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_out_gate_cell sg13g2_and2_1
set scan_out_enable test_mode

# TIES AND SPARES
set tie_max_loads 32             ;# loads on one tie cell
set tie_radius 50.0              ;# um from a cluster's centre to its loads
set tie_limit 52.0               ;# um from a placed tie to its loads, 8 um kept for later moves
set tie_macro_limit 59.5         ;# um from a placed tie to the macro pins it holds
set tie_reach_limit 56.0         ;# um from a tie to a load after the last legalisation
set spare_pitch 120.0            ;# um between spare groups on the lattice
set spare_radius 140.0           ;# um from any cell to a spare group

# CLOCK TREE
# Left to choose, the tree builder took sg13g2_buf_16 for the root, every level
# and every leaf, about four sinks a buffer and 39% of the partition's power.
# A leaf of 8 sinks and its wire needs no more than sg13g2_buf_4, and the levels
# above no more than sg13g2_buf_8: the clock network's power halves, and the
# mean register arrival stays at 1.44 ns at slow.
set clock_cluster_size 8         ;# Liberty's fanout limit
set clock_cluster_diameter 60    ;# um
set clock_buffer_distance 150    ;# um between trunk buffers
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4

# TIMING REPAIR
set setup_margin 0.10            ;# ns
set hold_margin 0.10             ;# ns

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_pin_layer TopMetal1
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Global-route capacity kept back on each layer, most on Metal2 where the pins are.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# WIRE RC
# The platform's Metal5 capacitance is half what the extraction rules give for
# this partition's Metal5 signal wires, which run between the Metal5 straps
# (0.174 fF/um fitted over all routed nets). Estimates use the fitted figure
# times sign-off's 1.12 at the slow corner. The other layers' figures lie at or
# above extraction and stay. set_layer_rc needs the resistance as well, or it
# sets it to zero, so the platform's figure is repeated.
set metal5_rc {-resistance 6.84051e-4 -capacitance 1.95e-4}   ;# kOhm/um, pF/um

# PLACEMENT RULES
# SRAM master, the core edge it lies on and the orientation that turns its pin
# row (the bottom edge of the macro) toward the logic band.
set macro_rules {
  RM_IHPSG13_1P_256x64_* south MX
  RM_IHPSG13_2P_256x32_* north R0
}
set pin_edge north
set pin_layers {Metal2 Metal4}
