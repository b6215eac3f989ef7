# ==============================================================================
# check_chip.tcl: two normalizer models timed at chip level
# ==============================================================================

# ------------------------------------------------------------------ design
read_liberty $::env(CHIP_CELLS)
read_liberty $::env(CHIP_MODEL)
read_verilog $::env(CHIP_NETLIST)
link_design chip_two_ports

# ------------------------------------------------------------------ clocks
# Each block's clock pins are driven from chip ports of their own, like the
# leaves of the chip's trees. The virtual clocks stand for the registers at
# the far end of each stream, which the chip's tree clocks together with
# the block's port registers, at their mean arrival behind the block's pin.
set clock_ports [dict create clk {} pclk {}]
foreach instance [get_cells u_port*] {
  set prefix [string range [get_name $instance] 2 end]
  dict lappend clock_ports clk  [get_ports ${prefix}_clk]
  dict lappend clock_ports pclk [get_ports ${prefix}_pclk]
}

foreach {clock period arrival} $::env(CHIP_CLOCKS) {
  create_clock -name $clock -period $period [dict get $clock_ports $clock]
  set_propagated_clock [get_clocks $clock]
  create_clock -name ${clock}_outside -period $period
  set_clock_latency -source -early [expr {0.95 * $arrival}] [get_clocks ${clock}_outside]
  set_clock_latency -source -late  [expr {1.05 * $arrival}] [get_clocks ${clock}_outside]
}

set_clock_uncertainty -setup $::env(CHIP_SETUP_UNCERTAINTY) [all_clocks]
set_clock_uncertainty -hold  $::env(CHIP_HOLD_UNCERTAINTY)  [all_clocks]

# Same on-chip variation as the block's own sign-off. It reaches the
# model's clock-to-output arcs, but not its setup and hold figures.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

# ------------------------------------------------------------------ ports
set_driving_cell -lib_cell $::env(CHIP_DRIVER) -pin Y [all_inputs]
set_load $::env(CHIP_LOAD) [all_outputs]

# Budgets of the block's ports, applied at each instance's chip ports
foreach {pattern budget clock} $::env(CHIP_BUDGETS) {
  set inputs  [get_ports -quiet -filter "direction == input"  port*_$pattern]
  set outputs [get_ports -quiet -filter "direction == output" port*_$pattern]
  set_input_delay  -clock ${clock}_outside -max $budget $inputs
  set_input_delay  -clock ${clock}_outside -min 0       $inputs
  set_output_delay -clock ${clock}_outside -max $budget $outputs
  set_output_delay -clock ${clock}_outside -min 0       $outputs
}

# ------------------------------------------------------------------ slacks
# One line for each block pin: instance, pin, check, slack (ps)
set report [open $::env(CHIP_SLACKS) w]
foreach {side check} {max setup min hold} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    if {[regexp {^port(\d+)_(.+)$} $pin -> index name]} {
      set instance u_port$index
    } elseif {![regexp {^(u_port\d+)/(.+)$} $pin -> instance name]} {
      continue
    }
    puts $report "$instance $name $check [format %.2f [expr {[$end slack] * 1e12}]]"
  }
}
close $report

report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 2
puts "check_chip: slacks written"
