# ==============================================================================
# region_cells.tcl: repair cells inside the reorder region
# ==============================================================================

# Global placement does not keep other cells out of the region, and buffers
# from timing repair join no group. A repair buffer of the domain joins it
# and takes its name prefix, so that the supply rules give it VDD_SW. Any other cell must stay on when VDD_SW is off, so it is moved just
# outside the nearest edge of the region for the legalizer.

set block  [ord::get_db_block]
set group  [$block findGroup PD_SW]
set region [lindex [[$block findRegion PD_SW] getBoundaries] 0]

proc inside_region {inst region} {
  lassign [$inst getLocation] x y
  return [expr {$x >= [$region xMin] && $x < [$region xMax] && $y >= [$region yMin] && $y < [$region yMax]}]
}

# A repair buffer (a buffer or inverter whose name has no hierarchy)
# belongs to the domain when the domain drives it or when it drives nothing
# but the domain. Cells from synthesis never change domain.
proc belongs_to_group {inst group} {
  set name [$inst getName]
  if {[regexp {[._]} [string index $name 0]] || [string first . $name] >= 0} { return 0 }
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
  set loads_in_group 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isConnected] || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst} continue
      set member [expr {[[$other getInst] getGroup] eq $group}]
      if {[$iterm isInputSignal] && [$other isOutputSignal] && $member} { return 1 }
      if {[$iterm isOutputSignal] && !$member} { set loads_in_group 0 }
    }
    if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getBTerms]]} { set loads_in_group 0 }
  }
  return $loads_in_group
}

# Repair inside the domain's module names its buffers after the module, so
# the supply rules give them VDD_SW wherever they stand. Any such buffer
# outside the group joins it and is moved just inside the nearest edge.
set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set pulled_in 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  if {![regexp {^u_switched[./]} [$inst getName]]} continue
  $group addInst $inst
  if {[inside_region $inst $region]} continue
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$region xMin] + $step), [$region xMax] - $step - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$region yMin] + $step), [$region yMax] - $step)}]
  $inst setLocation $x $y
  incr pulled_in
}

set strays {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  if {[inside_region $inst $region]} { lappend strays $inst }
}

# Chains of buffers join one link at a time.
set joined 1
set adopted 0
while {$joined} {
  set joined 0
  set remaining {}
  foreach inst $strays {
    if {[belongs_to_group $inst $group]} {
      $group addInst $inst
      incr adopted
      set joined 1
    } else {
      lappend remaining $inst
    }
  }
  set strays $remaining
}

foreach inst $strays {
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
}

# Members take the domain's name prefix, so that the supply rules give them
# VDD_SW. An incremental global route finds its cells by name, so inside
# one the renaming waits (grt_finish.tcl).
# global_connect leaves a connected pin alone, so a renamed cell that was
# already on VDD is moved to VDD_SW by hand.
set renamed 0
set vdd_sw [$block findNet VDD_SW]
if {![info exists ::region_names_held] || !$::region_names_held} {
  foreach inst [$group getInsts] {
    if {[regexp {^u_switched[./]} [$inst getName]]} continue
    $inst rename "u_switched/[$inst getName]"
    set supply [$inst findITerm VDD]
    if {$supply ne "NULL" && $vdd_sw ne "NULL"} { $supply connect $vdd_sw }
    incr renamed
  }
}
global_connect
puts "PD_SW: $adopted repair cells joined the domain, $pulled_in pulled in, $renamed renamed, [llength $strays] moved out"
