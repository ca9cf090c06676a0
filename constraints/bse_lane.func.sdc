create_clock -name clk -period 9.775 [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode: chains hold, and the local reset register drives every clear
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sum bus and result chain
set_input_delay {*}$outside -max 5.0 [get_ports {sin_* rin_*}]
set_input_delay {*}$outside -min 0.1 [get_ports {sin_* rin_*}]
set_output_delay {*}$outside -max 4.5 [get_ports {sout_* rout_*}]
set_output_delay {*}$outside -min -0.1 [get_ports {sout_* rout_*}]

# north band
set_input_delay {*}$outside -max 6.0 [get_ports {rst_n cfg_*}]
set_input_delay {*}$outside -min 0.1 [get_ports {rst_n cfg_*}]
set_output_delay {*}$outside -max 5.5 [get_ports {stat_*}]
set_output_delay {*}$outside -min -0.1 [get_ports {stat_*}]

# tied or static at the top, 40% of the period
set_input_delay {*}$outside -max 3.91 [get_ports {lane_id* test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.1 [get_ports {lane_id* test_mode scan_en scan_in*}]
# scan chain outputs, 50% of the period
set_output_delay {*}$outside -max 4.888 [get_ports {scan_out*}]
set_output_delay {*}$outside -min -0.1 [get_ports {scan_out*}]
