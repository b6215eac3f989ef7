# ==============================================================================
# legalize.tcl: region cells sorted before every legalization
# ==============================================================================

# The clock tree and timing repair call detailed_placement from inside the
# flow's own stage scripts, where no hook runs between the new buffers and
# the legalizer. The command is wrapped once per session, so that
# region_cells.tcl gives every new buffer its domain first.
if {[info commands ::dpl_detailed_placement] eq ""} {
  set ::region_cells_script [file join [file dirname [info script]] region_cells.tcl]
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement {args} {
    source $::region_cells_script
    uplevel 1 [list ::dpl_detailed_placement {*}$args]
  }
}
