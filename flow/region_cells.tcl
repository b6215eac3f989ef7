# ==============================================================================
# region_cells.tcl: added buffers sorted into their supply domain
# ==============================================================================

# Global placement does not keep other cells out of the reorder region, and
# buffers from repair and the clock tree join no group. OpenROAD also names
# a new buffer after the module of the net it cuts, so a u_switched prefix
# says nothing about the buffer's supply. Cells from synthesis keep the
# domain of their module; every added buffer takes the domain that its
# connections call for, gets the matching name and supply pin, and is moved
# to its own side of the region edge for the legalizer.

set block  [ord::get_db_block]
set group  [$block findGroup PD_SW]
set region [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set vdd    [$block findNet VDD]
set vdd_sw [$block findNet VDD_SW]
set step   [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc inside_region {inst region} {
  lassign [$inst getLocation] x y
  return [expr {$x >= [$region xMin] && $x < [$region xMax] && $y >= [$region yMin] && $y < [$region yMax]}]
}

# Synthesis names cells _N_ or by their register path; repair and the tree
# name theirs without either.
proc added_buffer {inst} {
  regsub {^u_switched/} [$inst getName] {} name
  if {[regexp {^[._]} $name] || [string first . $name] >= 0} { return 0 }
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clamp_cell {inst} {
  return [regexp {^u_clamp\..*u_and$} [$inst getName]]
}

# ------------------------------------------------------------------ domains
# A buffer is on VDD_SW when all its loads are, or when the domain drives it
# and it feeds only the domain and clamp inputs. The tree's dummy loads,
# which drive nothing, follow their driver and count as no load. Membership
# only grows, so chains settle one link a round.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} { return 0 }
  }
  return 1
}

# The domain's macros count as members, so that a buffer into their pins
# joins the domain too.
set added {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [added_buffer $inst]} {
    lappend added $inst
    if {[drives_nothing $inst]} { set dummy($inst) 1 }
  } elseif {[$inst getGroup] ne "NULL" || ([[$inst getMaster] isBlock] && [regexp {^u_switched[./]} [$inst getName]])} {
    set switched($inst) 1
  }
}

proc on_switched {inst} {
  upvar switched switched dummy dummy
  set driven 0
  set loads 0
  set domain_loads 0
  set clamp_loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[$iterm isInputSignal] && [$other isOutputSignal] && [info exists switched($cell)]} { set driven 1 }
      if {[$iterm isOutputSignal] && [$other isInputSignal] && ![info exists dummy($cell)]} {
        incr loads
        if {[info exists switched($cell)]} {
          incr domain_loads
        } elseif {[clamp_cell $cell]} {
          incr clamp_loads
        }
      }
    }
    if {[$iterm isOutputSignal]} { incr loads [llength [$net getBTerms]] }
  }
  if {$loads == 0} { return $driven }
  if {$domain_loads == $loads} { return 1 }
  return [expr {$driven && $domain_loads + $clamp_loads == $loads}]
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst $added {
    if {[info exists switched($inst)]} continue
    if {[on_switched $inst]} {
      set switched($inst) 1
      set changed 1
    }
  }
}

# ------------------------------------------------------------------ names, supplies, places
# An incremental global route finds its cells by name, so inside one the
# renaming waits (grt_finish.tcl). global_connect leaves a connected pin
# alone, so the supply pin is set here.
set names_held [expr {[info exists ::region_names_held] && $::region_names_held}]
set joined 0
set left 0
foreach inst $added {
  set name [$inst getName]
  set supply [$inst findITerm VDD]
  if {[info exists switched($inst)]} {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
    if {$supply ne "NULL"} { $supply connect $vdd_sw }
    if {!$names_held && ![regexp {^u_switched[./]} $name]} { $inst rename "u_switched/$name" }
    if {![inside_region $inst $region]} {
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$region xMin] + $step), [$region xMax] - $step - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, [$region yMin] + $step), [$region yMax] - $step)}]
      $inst setLocation $x $y
    }
  } else {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
      incr left
    }
    if {$supply ne "NULL"} { $supply connect $vdd }
    if {!$names_held && [regexp {^u_switched[./](.*)$} $name -> base]} {
      while {[$block findInst $base] ne "NULL"} { set base "${base}_aon" }
      $inst rename $base
    }
  }
}

# Any other cell inside the region must stay on when VDD_SW is off, so it is
# moved just outside the nearest edge.
set strays 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  if {![inside_region $inst $region]} continue
  lassign [$inst getLocation] x y
  set to_west  [expr {$x - [$region xMin]}]
  set to_east  [expr {[$region xMax] - $x}]
  set to_south [expr {$y - [$region yMin]}]
  set nearest  [expr {min($to_west, $to_east, $to_south)}]
  if {$nearest == $to_south} {
    $inst setLocation $x [expr {[$region yMin] - $step}]
  } elseif {$nearest == $to_west} {
    $inst setLocation [expr {[$region xMin] - $step - [[$inst getMaster] getWidth]}] $y
  } else {
    $inst setLocation [expr {[$region xMax] + $step}] $y
  }
  incr strays
}
global_connect
puts "PD_SW: [array size switched] cells, $joined added buffers joined, $left left, $strays moved out"
