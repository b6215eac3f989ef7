# ==============================================================================
# grt_finish.tcl: slew repair, domain names, macro input report
# ==============================================================================

# ------------------------------------------------------------------ slew
# The flow repairs slew before it repairs timing, which resizes cells and
# adds hold buffers. In run P19 a select net of 149 loads stood at 312 ps
# after that and routed at 378 ps against the 320 ps limit. Slew and load
# are therefore repaired once more with the same margins, and the guides
# are written again.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# ------------------------------------------------------------------ domains
set ::region_names_held 0
source [file join [file dirname [info script]] region_cells.tcl]

# ------------------------------------------------------------------ macro inputs
# The global route's estimate of hold at the macro inputs, after repair
source [file join [file dirname [info script]] macro_inputs.tcl]
report_macro_inputs "global route"
