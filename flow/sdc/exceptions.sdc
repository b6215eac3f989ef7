# ==============================================================================
# exceptions.sdc: clock crossings and asynchronous ports
# ==============================================================================

# ------------------------------------------------------------------ clk and pclk
# APB data crosses by a toggle handshake and is sampled only after the toggle
# has passed a two-flop synchronizer, so only its delay is bounded, to one core
# period, which is shorter than the synchronizer's latency either way.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 943
# Same crossing as above; hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core status and the return toggle, read on pclk behind a synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 943
# Same crossing as above; hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ------------------------------------------------------------------ resets
# rst_n and presetn are asserted asynchronously and released through reset
# synchronizers, so their delay to the synchronizers is bounded to one period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 943
# Same ports as above; an asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------ power control
# sw_sleep_req and sw_pwr_good come from the chip's power controller with no
# clock. They enter two-flop synchronizers, and sw_pwr_good also clamps at
# once through the clamp enable, so their delay is bounded to one period.
set_max_delay -ignore_clock_latency -from [get_ports {sw_sleep_req sw_pwr_good}] 943
# Same ports as above; an asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports {sw_sleep_req sw_pwr_good}]
# sw_sleep_ack is a flop output that the power controller synchronizes, so
# only its delay is bounded.
set_max_delay -ignore_clock_latency -to [get_ports sw_sleep_ack] 943
# Same port as above; the receiver has no hold requirement on it.
set_false_path -hold -to [get_ports sw_sleep_ack]
