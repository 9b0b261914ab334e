# Written by make handoff from constraints/beam_engine_func.sdc and build/beam_engine/results/6_final.odb.
# CLOCK
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# Functional use holds test_mode low, so rst_n never bypasses its synchroniser
# in this mode.
set_case_analysis 0 [get_ports test_mode]

# The flow reads this file with flow_scan_free set and leaves the scan enable
# free, so that the shift paths get hold repair as well.
if {![info exists ::flow_scan_free]} {
  # Functional mode: no scan shift.
  set_case_analysis 0 [get_ports scan_enable]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Port budgets count from the mean clock arrival at the registers. On the
# routed layout that is the clock pin below (slow 2.717 ns, fast 1.127 ns).
set outside [list -clock [get_clocks clk] -reference_pin [get_pins {u_chain_adder.chain_out_data[45]$_DFFE_PP_/CLK}]]

# sample port, west
set_input_delay {*}$outside -max 3.3 [get_ports {sample_valid sample_frame sample_subarray[*] sample_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sample_valid sample_frame sample_subarray[*] sample_data[*]}]

# chain input, west
set_input_delay {*}$outside -max 4.2 [get_ports {chain_in_valid chain_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {chain_in_valid chain_in_data[*]}]

# chain output, east
set_output_delay {*}$outside -max 3.75 [get_ports {chain_out_valid chain_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {chain_out_valid chain_out_data[*]}]

# strap, west
# chip_id is static while rst_n is high. It is timed as an ordinary input with
# a short budget, which leaves most of the cycle to reach the east strip.
set_input_delay {*}$outside -max 2.0 [get_ports {chip_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {chip_id[*]}]

# status, east
# The flags are raised all over the die and read by slow control logic, so
# the receiver takes them with a short budget.
set_output_delay {*}$outside -max 2.0 [get_ports {status[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {status[*]}]

# scan, west in and east out
# scan_out comes from the partitions' last lockup latches, which launch on the
# falling edge. The tester samples it in shift mode only, so the budget here
# just bounds the route from u_partition3 to the east edge.
set_input_delay {*}$outside -max 2.0 [get_ports {scan_enable scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_enable scan_in[*]}]
set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and only reaches the reset synchroniser here. Its bound
# is a plain delay from the pin, and it has no hold check.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
