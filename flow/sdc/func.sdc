# ==============================================================================
# func.sdc: functional mode, VDD_SW on
# ==============================================================================

set clk_period  943
set pclk_period 10000
source flow/sdc/clocks.sdc

# ------------------------------------------------------------------ mode
# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode off
set_case_analysis 0 [get_ports scan_mode]

source flow/sdc/interfaces.sdc
source flow/sdc/exceptions.sdc
