create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# shift mode: every scan flop takes its scan input, and rst_n drives every clear
set_case_analysis 1 [get_ports {scan_en test_mode}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port 40% in, 50% out
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min -0.1 [all_outputs]
