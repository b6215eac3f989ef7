# ==============================================================================
# check_slvt.tcl: share of SLVT cells against the 32% cap
# ==============================================================================

# CHECK_DB=X.odb openroad -exit scripts/check_slvt.tcl
# Counts placed logic cells; taps, fillers, decaps and macros are left out.

read_db $::env(CHECK_DB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]

set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
puts [format "%-4s slvt share            %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), limit %.0f%%" \
  [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $limit]
exit [expr {$share > $limit}]
