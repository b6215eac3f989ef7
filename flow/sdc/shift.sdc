# ==============================================================================
# shift.sdc: scan shift, every clock at 100 MHz
# ==============================================================================

set clk_period  10000
set pclk_period 10000
source flow/sdc/clocks.sdc

# ------------------------------------------------------------------ mode
# Scan shift: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# Test mode: clamps forced open, sleep handshake held, clock gates open
set_case_analysis 1 [get_ports scan_mode]

source flow/sdc/interfaces.sdc
source flow/sdc/exceptions.sdc
