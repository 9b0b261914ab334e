# Written by make handoff from constraints/beam_engine_shift.sdc and build/beam_engine/results/6_final.odb.
# CLOCK
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# Scan shift holds both test pins high: every flop takes its scan input, and
# test_mode hands rst_n straight to the registers.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Port budgets count from the mean clock arrival at the registers. On the
# routed layout that is the clock pin below (slow 2.717 ns, fast 1.127 ns).
set outside [list -clock [get_clocks clk] -reference_pin [get_pins {u_chain_adder.chain_out_data[45]$_DFFE_PP_/CLK}]]

# scan chains
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held by the tester
set_input_delay {*}$outside -max 5.0 [get_ports {sample_* chain_in_* chip_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sample_* chain_in_* chip_id[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {chain_out_* status[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {chain_out_* status[*]}]

# RESET
# rst_n is asynchronous. With test_mode high it reaches every register's reset
# pin directly, so its bound covers the whole reset tree. It has no hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
