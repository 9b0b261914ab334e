# FLOORPLAN
set utilization 0.54             ;# cell area after scan over the core less macros and halos
set aspect_ratio 2.0             ;# core width over height
set macro_halo 20.0              ;# keep-out around each SRAM, um
set core_margin_x 4.80
set core_margin_y 3.78

# SCAN
set scan_chains 4
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_out_gate_cell sg13g2_and2_1
set scan_out_enable test_mode

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_pin_layer TopMetal1

# PLACEMENT RULES
# SRAM master, the core edge it lies on and the orientation that turns its pin
# row (the bottom edge of the macro) toward the logic band.
set macro_rules {
  RM_IHPSG13_1P_256x64_* south MX
  RM_IHPSG13_2P_256x32_* north R0
}
set pin_edge north
set pin_layers {Metal2 Metal4}
