# ==============================================================================
# port_flops.tcl: stream port flops held at their edge for placement
# ==============================================================================

# The ingress budget leaves 330 ps inside the block and egress 519 ps, so the
# flops on in_*, out_* and ev_* stand within 20 um of their pins. Global
# placement pulls them toward their logic instead, so they are fixed beside
# their pins for it, in six columns, and freed again after it (place.tcl).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [expr {round(1.4 * $dbu)}]
set inset        [expr {round(1.0 * $dbu)}]

set ::port_flops {}
set index 0
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[string match "in_*" $name]} {
    set west 1
  } elseif {[string match "out_*" $name] || [string match "ev_*" $name]} {
    set west 0
  } else {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  set pin_y [[lindex [[lindex $pins 0] getBoxes] 0] yMin]

  # The flops on the port's net, or behind one buffer on it
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      lappend nets [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set flop [$iterm getInst]
      if {![regexp {^(DFF|SDF)} [[$flop getMaster] getName]] || [$flop isFixed]} continue
      set column [expr {$index % 6}]
      set width  [[$flop getMaster] getWidth]
      if {$west} {
        set x [expr {[$core xMin] + $inset + $column * $column_pitch}]
      } else {
        set x [expr {[$core xMax] - $inset - $column * $column_pitch - $width}]
      }
      set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend ::port_flops $flop
      incr index
    }
  }
}
puts "ports: [llength $::port_flops] flops held beside their pins"
