# ==============================================================================
# func_swoff.sdc: functional mode, VDD_SW off and clamped
# ==============================================================================

set clk_period  943
set pclk_period 10000
source flow/sdc/clocks.sdc

# ------------------------------------------------------------------ mode
# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off
set_case_analysis 0 [get_ports scan_mode]
# VDD_SW off: the clamp enable from u_power holds every clamp gate's enable
# input low, so nothing from u_switched reaches the always-on logic.
set_case_analysis 0 [get_pins u_clamp.g_bit*.u_clamp.u_and/B]

source flow/sdc/interfaces.sdc
source flow/sdc/exceptions.sdc
