# ==============================================================================
# flow.sdc: implementation constraints, every mode input left free
# ==============================================================================

# Scan enable and test mode stay free here, so that shift paths get hold
# repair; the sign-off modes hold them by case analysis.
set clk_period  943
set pclk_period 10000

source flow/sdc/clocks.sdc
source flow/sdc/interfaces.sdc
source flow/sdc/exceptions.sdc

# ------------------------------------------------------------------ test inputs
# scan_en and scan_mode change only in test, where every clock runs at
# 10 ns, and the functional modes hold them by case analysis. Their paths
# get ten core periods, which is still tighter than the shift clock.
set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold  9  -from [get_ports {scan_en scan_mode}]
