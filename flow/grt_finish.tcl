# ==============================================================================
# grt_finish.tcl: domain names once the incremental routes are done
# ==============================================================================

set ::region_names_held 0
source [file join [file dirname [info script]] region_cells.tcl]
