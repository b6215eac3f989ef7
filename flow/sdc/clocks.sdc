# ==============================================================================
# clocks.sdc: clocks, margins and derates (ps)
# ==============================================================================

# ------------------------------------------------------------------ core clock
create_clock -name clk -period $clk_period [get_ports clk]

# ------------------------------------------------------------------ APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]

# ------------------------------------------------------------------ margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
