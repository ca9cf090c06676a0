# hresetn to the core side of the transfers
# In test mode hresetn also clears the clk side of both transfers, through
# u_cfg_sync/u_clk_handshake_reset_mux. A tester pulses it with both clocks held and starts them
# at least 40 ns after it rises, so the path has one shift period to settle rather than the
# core period that bounds the held words from hclk to clk.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
