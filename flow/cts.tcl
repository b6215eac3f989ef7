# ==============================================================================
# cts.tcl: constraints again on the built tree, then timing repair
# ==============================================================================

# at_mean_arrival gives a reference pin only once the tree stands, so the
# SDC is read again here. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
