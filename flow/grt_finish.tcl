# ==============================================================================
# grt_finish.tcl: domain names once the incremental routes are done
# ==============================================================================

set ::region_names_held 0
source [file join [file dirname [info script]] region_cells.tcl]

# ------------------------------------------------------------------ macro inputs
# The global route's estimate of hold at the macro inputs, after repair
source [file join [file dirname [info script]] macro_inputs.tcl]
report_macro_inputs "global route"
