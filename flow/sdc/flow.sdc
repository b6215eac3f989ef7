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
