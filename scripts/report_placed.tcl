# ==============================================================================
# report_placed.tcl: size and func timing of a placed database at SS
# ==============================================================================

# CHECK_DB=X.odb [REPORT_MODE=func] openroad -exit scripts/report_placed.tcl
# Wires are estimated from placement with the platform's RC.

set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] { read_liberty $lib }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $::env(CHECK_DB)
read_sdc flow/sdc/$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------ size
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d, cell area %.0f um2" $cells $area]
report_design_area

# ------------------------------------------------------------------ timing
puts "mode $mode, corner SS"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format end -group_path_count 5
