create_clock -name clk -period 9.775 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk

# functional views
set_case_analysis 0 [get_ports {scan_en test_mode}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
