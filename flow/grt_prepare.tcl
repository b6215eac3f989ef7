# ==============================================================================
# grt_prepare.tcl: region sorting during repair after global routing
# ==============================================================================

source [file join [file dirname [info script]] legalize.tcl]
set ::region_names_held 1
