set clk_period 9.775
set hclk_period 20.0

# functional mode holds scan and the reset bypass off
set test_value 0

source [file join [file dirname [info script]] bse_top.common.sdc]

# sum bus from the correlator bank
set_input_delay {*}$clk_outside -max 3.9 [get_ports sum_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports sum_*]

# result stream to the navigation processor
set_output_delay {*}$clk_outside -max 4.9 [get_ports res_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports res_*]

# ahb-lite slave
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# test ports
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs
set_input_delay {*}$hclk_outside -max [expr {0.4 * $hclk_period}] $hclk_test_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_test_inputs
set_output_delay {*}$hclk_outside -max [expr {0.5 * $hclk_period}] $hclk_test_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_test_outputs
