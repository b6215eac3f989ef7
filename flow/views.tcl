# ==============================================================================
# views.tcl: hand-off views of the routed block, one corner a run
# ==============================================================================

# Run once for each corner (CORNERS=slow, then CORNERS=fast). With both
# corners loaded the fast model would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner  $::env(CORNERS)
set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)
file mkdir $views

read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------ parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/normalizer_$corner.spef

# ------------------------------------------------------------------ timing model
# The SPEF is read after the constraints. The mean-arrival query in the SDC
# times the design, and the load models that it leaves on the nets keep the
# 10 fF port load, which the timing model then counted a second time (26 ps
# on every output at SS). Without the SPEF at all, the model's clock
# insertion came out 70 to 95 ps short at SS.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_FILE)
read_spef $views/normalizer_$corner.spef
set_propagated_clock [all_clocks]

# The model carries no source latency; the chip's tree adds its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/normalizer_$corner.lib

# ------------------------------------------------------------------ corner-free views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/normalizer.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/normalizer.v
  file copy -force $results/6_final.gds $views/normalizer.gds
}
