# Fragment normalizer: limits from the specification

kind = "block"
kit  = "asap7"

# A ceiling, not the plan. The plan is 48,000 placed cells. The size check
# allows 1.5 times this setting, so synthesis may give up to 96,000 cells,
# twice the plan, because synthesis settings alone move the count by half.
cells = 64000

# Static drop is linear in the load current, so 2.4% at the workload's power
# is the specification's 3% at 1.25 times that power.
[limits]
ir_drop_pct = 2.4

[power]
macro_mw.fakeram_256x128 = 4.5
macro_mw.fakeram7_128x64 = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------- clocks
# Core and APB clocks in the functional and memory test modes
[[timing.clock]]
name           = "clk"
modes          = ["func", "func_swoff", "mbist"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "func_swoff", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports
# Ingress stream, west edge
[[timing.port]]
name      = "in_*"
modes     = ["func", "func_swoff", "mbist"]
input_ns  = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Egress and event streams, east edge
[[timing.port]]
name      = "out_*"
modes     = ["func", "func_swoff", "mbist"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ev_*"
modes     = ["func", "func_swoff", "mbist"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# APB, south edge, on pclk
[[timing.port]]
name      = "apb_*"
modes     = ["func", "func_swoff", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- goals
# Ingress rate on in-order and overlapping traffic, beats per 100 clocks
[[goal]]
figure = "bench_inorder_beats_per_100_clocks"
min    = 99.0

# Outline fixed at RTL freeze: die of 295.9 x 150.1 um around the core of
# 291.6 x 145.8 um that the frozen RTL's area gives at 54% utilization
[[goal]]
figure = "die_area_um2"
max    = 44424
