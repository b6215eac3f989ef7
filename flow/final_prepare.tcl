# ==============================================================================
# final_prepare.tcl: filler supplies in the reorder region
# ==============================================================================

# Fillers are named by the filler placer alone, so the supply rules give
# them VDD everywhere. Those in the reorder region's rows sit on VDD_SW
# rails and take the domain's name infix before the final global_connect.
set block  [ord::get_db_block]
set region [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "FILLER*" [[$inst getMaster] getName]] && ![string match "DECAP*" [[$inst getMaster] getName]]} continue
  if {[string match "*_PD_SW_*" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < [$region xMin] || $x >= [$region xMax] || $y < [$region yMin] || $y >= [$region yMax]} continue
  $inst rename "FILL_PD_SW_[$inst getName]"
  incr moved
}
puts "PD_SW: $moved fillers on VDD_SW"
