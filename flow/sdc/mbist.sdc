# ==============================================================================
# mbist.sdc: memory BIST at the core clock
# ==============================================================================

set clk_period  943
set pclk_period 10000
source flow/sdc/clocks.sdc

# ------------------------------------------------------------------ mode
# Functional clocks: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional clocks: test mode off
set_case_analysis 0 [get_ports scan_mode]
# BIST owns the macro ports: both BIST select registers are held set, so
# only the BIST address and data paths reach the macros (QN is inverted).
set_case_analysis 0 [get_pins {u_mbist_aon.test_sel*/QN u_switched/u_mbist_sw.test_sel*/QN}]

source flow/sdc/interfaces.sdc
source flow/sdc/exceptions.sdc
