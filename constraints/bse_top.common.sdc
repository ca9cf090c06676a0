create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test mode is a static pin and scan_en a quasi-static one, each fixed for the mode
set_case_analysis $test_value [get_ports test_mode]
# scan_en selects the scan inputs of every top and lane flop and holds the srams off
set_case_analysis $test_value [get_ports scan_en]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# port groups
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set clk_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set hclk_test_inputs [get_ports {scan_in[3]}]
set hclk_test_outputs [get_ports {scan_out[3]}]

# configuration and status cross between clk and hclk only as held words behind a four-phase
# request and acknowledge in u_cfg_sync, so hold is not checked and one core period bounds the skew
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same for the status and list words that return to the register file
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n is asserted asynchronously and released through u_reset_sync, so its hold is not
# checked and one core period bounds its assertion at every synchronizer and distribution register
set_max_delay 9.775 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
