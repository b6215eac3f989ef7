# ==============================================================================
# write_netlist.tcl: simulation netlist from a design database
# ==============================================================================

# NETLIST_DB=X.odb NETLIST_OUT=X.v openroad -exit scripts/write_netlist.tcl

if {![file readable $::env(NETLIST_DB)]} {
  puts "FAIL netlist: cannot read $::env(NETLIST_DB)"
  exit 1
}
read_db $::env(NETLIST_DB)

# Physical-only cells have no function and no simulation model of their own
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_OUT)"
