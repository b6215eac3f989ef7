# ==============================================================================
# net_rc.tcl: global-route estimate against extraction, net by net
# ==============================================================================

# Run on a routed build (make layer-rc). The global route is run again on the
# netlist that was routed (5_1_grt.odb holds the same nets as 6_final.odb),
# each net's wire capacitance is taken from its estimate with the kit's layer
# RC and from OpenRCX's SPEF of the routed database, and the table of both
# with each net's global-route length by layer goes to NET_RC_FILE, the input
# of scripts/fit_layer_rc.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FASTROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]

# record_wire_rc and write_rc_csv come with the flow (util/write_net_rc.tcl)
source $::env(UTILS_DIR)/write_net_rc.tcl
estimate_parasitics -global_routing
record_wire_rc grt
read_spef $::env(RESULTS_DIR)/6_final.spef
record_wire_rc rcx
write_rc_csv $::env(NET_RC_FILE)
puts "net_rc: [llength [get_nets *]] nets written to $::env(NET_RC_FILE)"
