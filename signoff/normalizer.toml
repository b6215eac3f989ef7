# ======================================================================
# normalizer.toml -- sign-off configuration of the normalizer
# ======================================================================

include = ["signoff/normalizer.limits.toml", "flow/power_sources.toml"]
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- files
# The flow's work folder; -D flow=FOLDER judges another run of it.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/normalizer/base/1_2_yosys.v"
odb   = "$flow/results/asap7/normalizer/eco/6_final.odb"
gds   = "$flow/results/asap7/normalizer/eco/6_final.gds"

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

# ---------------------------------------------------------------- scan
# Scan flops are swapped in and stitched by the flow after synthesis; the
# RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_first", "u_reset_sync.u_second",
          "u_apb.u_crossing.u_core_reset_sync.u_first", "u_apb.u_crossing.u_core_reset_sync.u_second"]
reason = "asserted asynchronously, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_reset_sync.u_first", "u_apb.u_reset_sync.u_second",
          "u_apb.u_crossing.u_apb_reset_sync.u_first", "u_apb.u_crossing.u_apb_reset_sync.u_second"]
reason = "asserted asynchronously, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["sw_sleep_req"]
to     = ["u_power.u_sleep_req_sync.u_first"]
reason = "the chip's power controller drives the sleep request on its own clock"

# u_fall, which a fall of power-good sets, keeps the synchronizer's input low
# until the sequencer has reached OFF.
[[crossing]]
scheme   = "synchroniser"
from     = ["sw_pwr_good"]
to       = ["u_power.u_pwr_good_sync.u_first"]
gated_by = ["u_power.u_fall"]
reason   = "the power-good input comes from the off-chip switch"

# The raw power-good also closes the clamps at once, so that a rail that
# falls without a request sends no unknown value into VDD logic.
[[crossing]]
scheme = "other"
from   = ["sw_pwr_good"]
reason = "an unrequested fall of power-good forces every clamped output of the switched domain to 0 at once and sets u_power.u_fall through its asynchronous set. u_fall holds the clamps closed after power-good rises again, until the sequencer is in OFF, where its own clamp flop holds them through the next power-up's reset, so a fall of any length lets nothing from the domain into the core before the domain is reset. u_fall clears at an edge in OFF, where a metastable output reaches only the clamp enable, held by the clamp flop, and the synchronizer. A capture of the clamped outputs can be torn at any of the three clk edges before the two-flop synchronized copy is seen. The core acts on such a capture only three edges after it, and only while the synchronized clamp is low. Released beats take one more register stage and are dropped at the merge's S5, release credit takes pass three stages before the merge counts them, hold answers pass two stages before they are applied, and release results, including the one that ends a flow command's free, and freed pieces wait three cycles behind their strobes."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_crossing.request_toggle_q", "u_apb.u_crossing.ack_toggle_q"]
reason = "toggle handshake of the APB access to core registers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_crossing.launch_write_q", "u_apb.u_crossing.launch_index_q",
          "u_apb.u_crossing.launch_data_q", "u_apb.u_pclk.flow_offset"]
reason = "request fields and the flow offset register are pclk registers that no APB access changes while a request is in flight (APB accesses are serial), and clk loads them only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_crossing.response_data"]
reason = "read data is held on clk from the acknowledge toggle until the next request, and loaded on pclk only after the synchronized toggle"
