# ==============================================================================
# views_sdc.tcl: constraints of one mode for the routed block
# ==============================================================================

# Run once for each mode, with both corners loaded, so that the register
# standing for the mean clock arrival is the one nearest it at SS and FF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode  $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/normalizer_slow.spef

set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/normalizer_$mode.sdc
