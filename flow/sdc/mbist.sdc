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
# BIST owns the macro ports: both BIST select nets are held at 1 at their
# drivers, so only the BIST address and data paths reach the macros.
set bist_select [get_nets {u_mbist_aon.test_sel u_switched/u_mbist_sw.test_sel}]
set_case_analysis 1 [get_pins -of_objects $bist_select -filter "direction == output"]

source flow/sdc/interfaces.sdc
source flow/sdc/exceptions.sdc
