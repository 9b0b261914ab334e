# Written by make handoff from constraints/beam_partition_shift.sdc and build/beam_partition/results/6_final.odb.
# CLOCK
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan shift: every scan flop takes its scan input, and clock gates are forced open.
set_case_analysis 1 [get_ports {scan_enable test_mode}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# The same budgets as in functional mode, so that the four instances share one
# constraint set in both modes.
# Port budgets count from the mean clock arrival at the registers. On the
# routed layout that is the clock pin below (slow 1.407 ns, fast 0.574 ns).
set outside [list -clock [get_clocks clk] -reference_pin [get_pins {u_window_buffer.read_sample[17]$_DFF_P_/CLK}]]

# scan
# scan_out leaves the last lockup latch on the falling edge. The top adds its
# own 5.0 ns port budget to the route from u_partition3 (5.27 ns in all).
set_input_delay {*}$outside -clock_fall -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# They keep their functional budgets, so paths from them stay timed in shift
# mode as well.
set functional_inputs [get_ports {rst_n bcast_* cfg_*}]
set_input_delay {*}$outside -max 3.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 3.0 [get_ports {sum_*}]
set_output_delay {*}$outside -min -0.1 [get_ports {sum_*}]
