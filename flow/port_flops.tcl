# ==============================================================================
# port_flops.tcl: port flops and BIST select nets held for placement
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

  # The flops on the port's net, or behind one buffer or inverter on it
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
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

# ------------------------------------------------------------------ BIST select nets
# The mbist mode holds the BIST select nets by name, and the buffer removal
# at the start of global placement would merge them away, so they are
# dont_touch until it is done (place.tcl frees them for repair).
set ::held_nets {}
foreach name {u_mbist_aon.test_sel u_switched/u_mbist_sw.test_sel} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 909 "No net $name for the mbist mode." }
  $net setDoNotTouch 1
  lappend ::held_nets $net
}
