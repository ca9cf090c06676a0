set clk_period 40.0
set hclk_period 40.0

# shift mode holds scan_en and test_mode high
set test_value 1

source [file join [file dirname [info script]] bse_top.common.sdc]

# every port at 40% in and 50% out of its clock
set clk_inputs [concat [get_ports sum_*] $clk_test_inputs]
set clk_outputs [concat [get_ports res_*] $clk_test_outputs]
set hclk_inputs [concat $ahb_inputs $hclk_test_inputs]
set hclk_outputs [concat $ahb_outputs $hclk_test_outputs]

set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set_input_delay {*}$hclk_outside -max [expr {0.4 * $hclk_period}] $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# hresetn to the core side of the transfers
# In test mode hresetn also clears the clk side of both transfers, through
# u_cfg_sync/u_clk_handshake_reset_mux. A tester pulses it with both clocks held and starts them
# at least 40 ns after it rises, so the path has one shift period to settle rather than the
# core period that bounds the held words from hclk to clk.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
