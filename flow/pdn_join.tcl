# ==============================================================================
# pdn_join.tcl: joins the VSS straps of both domains
# ==============================================================================

# pdngen leaves each domain's grid apart, VSS too. Every VSS strap of the
# reorder region on M8 and M9 is extended across the gap to the core strap
# on the same line, so that VSS is one net in metal.

set block  [ord::get_db_block]
set vss    [$block findNet VSS]
set region [lindex [[$block findRegion PD_SW] getBoundaries] 0]

proc strap_inside {box region} {
  return [expr {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax] &&
                [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]}]
}

set inner {}
set outer {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M8 M9}} continue
    if {[strap_inside $box $region]} {
      lappend inner $box
    } else {
      lappend outer $box
    }
  }
}

set bridge [odb::dbSWire_create $vss ROUTED]
set joined 0
foreach box $inner {
  set layer [$box getTechLayer]
  set vertical [expr {[$layer getName] eq "M9"}]
  foreach other $outer {
    if {[$other getTechLayer] ne $layer} continue
    if {$vertical} {
      if {[$other xMin] != [$box xMin] || [$other xMax] != [$box xMax]} continue
      if {[$other yMax] < [$box yMin]} {
        odb::dbSBox_create $bridge $layer [$box xMin] [$other yMax] [$box xMax] [$box yMin] STRIPE
        incr joined
      }
    } else {
      if {[$other yMin] != [$box yMin] || [$other yMax] != [$box yMax]} continue
      if {[$other xMax] < [$box xMin]} {
        odb::dbSBox_create $bridge $layer [$other xMax] [$box yMin] [$box xMin] [$box yMax] STRIPE
        incr joined
      } elseif {[$other xMin] > [$box xMax]} {
        odb::dbSBox_create $bridge $layer [$box xMax] [$box yMin] [$other xMin] [$box yMax] STRIPE
        incr joined
      }
    }
  }
}
puts "pdn: $joined VSS joins between the domains"
if {$joined == 0} {
  utl::error FLW 904 "No VSS strap of PD_SW lines up with a core strap."
}
