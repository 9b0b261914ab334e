source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_macro_place.odb

set geometry [floorplan_geometry]
dict with geometry {}
set spine_middle [expr {([lindex $spine_y 0] + [lindex $spine_y 1]) / 2}]
set west_low [expr {[lindex $sram_y 0] + $sram_height + 10}]
set west_high [expr {[lindex $sram_y 1] - 10}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc region {side low high} {
  format "%s:%.2f-%.2f" $side $low $high
}

# WEST EDGE
# Between the two coarse-delay buffers: the sample port towards the north
# buffer, clock and reset level with the spine, the chain input below them,
# strap and test pins at the south end.
set_io_pin_constraint -group -order -region [region left [expr {$spine_middle + 120}] $west_high] \
  -pin_names [port_names {sample_valid sample_frame sample_subarray* sample_data*}]
set_io_pin_constraint -group -order -region [region left [expr {$spine_middle - 20}] [expr {$spine_middle + 20}]] \
  -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -group -order -region [region left [expr {$west_low + 100}] [expr {$spine_middle - 40}]] \
  -pin_names [port_names {chain_in_valid chain_in_data*}]
set_io_pin_constraint -group -order -region [region left $west_low [expr {$west_low + 90}]] \
  -pin_names [port_names {chip_id* scan_enable test_mode scan_in*}]

# EAST EDGE
# The chain output level with the spine, where the adder's sums arrive.
set_io_pin_constraint -group -order -region [region right [expr {$spine_middle - 200}] [expr {$spine_middle + 200}]] \
  -pin_names [port_names {chain_out_valid chain_out_data*}]
set_io_pin_constraint -group -order -region [region right [expr {$spine_middle + 220}] [expr {$spine_middle + 300}]] \
  -pin_names [port_names {status*}]
set_io_pin_constraint -group -order -region [region right [expr {$spine_middle - 300}] [expr {$spine_middle - 220}]] \
  -pin_names [port_names {scan_out*}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

save_stage 2_3_pin_place.odb
