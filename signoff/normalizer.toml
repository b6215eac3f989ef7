# ======================================================================
# normalizer.toml -- sign-off configuration of the normalizer
# ======================================================================

include = ["signoff/normalizer.limits.toml", "flow/power_sources.toml"]
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/results/asap7/normalizer/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/normalizer/base/6_final.odb"
gds   = "build/flow/results/asap7/normalizer/base/6_final.gds"

# ---------------------------------------------------------------- macros
# The kit ships no model of the 128x64 RAM and ORs writes in the 256x128
# one, so both use the project's models.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "func_swoff"
sdc  = ["flow/sdc/func_swoff.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/mbist.sdc"]

# ---------------------------------------------------------------- ports
# Scan ports in every mode, at the 100 MHz shift clock's budget of 0.3 ns
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Every other port in scan shift, where the functional budgets are not bound
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and the power controller's ports: driver and load only
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10
