# Written by make handoff from constraints/beam_partition_func.sdc and build/beam_partition/results/6_final.odb.
# CLOCK
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode: test mode is off, which also holds the scan outputs at 0.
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
# One set for all four instances, from the routed flat timing of the first
# layout. Each budget is the worst arrival over the instances at its corner,
# with 0.1 ns or more kept for the next layout where the partition can pay for
# it. The partition pays for the early inputs and outputs: it repairs hold
# against a minimum input delay of zero and a negative minimum output delay,
# so that the top needs no delay cells on its nets. A minimum of -0.1 ns on the
# inputs took 196 hold buffers into the pin corner, which then overflowed at
# global route.
# Port budgets count from the mean clock arrival at the registers. On the
# routed layout that is the clock pin below (slow 1.407 ns, fast 0.574 ns).
set outside [list -clock [get_clocks clk] -reference_pin [get_pins {u_window_buffer.read_sample[17]$_DFF_P_/CLK}]]

# functional inputs: latest 2.48 ns at slow, earliest 0.04 ns at fast
set functional_inputs [get_ports {rst_n bcast_* cfg_*}]
set_input_delay {*}$outside -max 3.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs

# sum outputs: the top takes at most 2.31 ns at slow and at least 0.04 ns at fast
set_output_delay {*}$outside -max 3.0 [get_ports {sum_*}]
set_output_delay {*}$outside -min -0.1 [get_ports {sum_*}]

# scan
# The chains enter through falling-edge lockup latches, at the top or in the
# partition ahead, so scan_in counts from the falling edge (latest 2.43 ns
# after it, earliest 0.15 ns). scan_enable is held in either mode.
set_input_delay {*}$outside -clock_fall -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 3.0 [get_ports scan_enable]
set_input_delay {*}$outside -min 0.0 [get_ports scan_enable]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
