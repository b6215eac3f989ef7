# ==============================================================================
# layout_cells.tcl: cell, macro and region boxes by unit
# ==============================================================================

# LAYOUT_DB=X.odb LAYOUT_CELLS=X.txt openroad -exit scripts/layout_cells.tcl

if {![file readable $::env(LAYOUT_DB)]} {
  utl::error FLW 920 "No database $::env(LAYOUT_DB)."
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(LAYOUT_CELLS) w]

proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ------------------------------------------------------------------ units
# Class, legend text and the instance paths that belong to it.
set units {
  classifier "ingress classifier"           {u_classifier}
  merge      "egress merge"                 {u_merge}
  digest     "digest engine"                {u_digest}
  events     "event queue"                  {u_events}
  clamp      "clamps"                       {u_clamp}
  control    "APB, power control, BIST"     {u_apb u_power u_mbist_aon u_reset_sync u_sw_clock_gate}
  hold       "hold manager (VDD_SW)"        {u_switched/u_hold}
  release    "release unit (VDD_SW)"        {u_switched/u_release}
  bist_sw    "BIST (VDD_SW)"                {u_switched/u_mbist_sw}
}
set prefixes {}
foreach {unit legend paths} $units {
  puts $out "unit $unit $legend"
  foreach path $paths { lappend prefixes $path $unit }
}
puts $out "unit other other (clock tree, repair buffers)"

proc unit_of {name} {
  foreach {path unit} $::prefixes {
    if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} { return $unit }
  }
  return ""
}

# ------------------------------------------------------------------ outlines
puts $out "core [box_um [$block getCoreArea]] core"

set region [$block findRegion PD_SW]
if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
  utl::error FLW 921 "No region PD_SW in $::env(LAYOUT_DB)."
}
foreach boundary [$region getBoundaries] { puts $out "region [box_um $boundary] VDD_SW" }

# ------------------------------------------------------------------ macros
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regsub {[./]u_macro$} [$inst getName] {} path
  set wrapper [lindex [split $path "./"] end]
  if {$wrapper eq "u_sram"} { set wrapper [lindex [split $path "./"] end-1] }
  set label [string trim [string map {u_ "" _ram "" g_ "" \\ "" \[ " " \] "" _ " "} $wrapper]]
  puts $out "macro [box_um [$inst getBBox]] $label"
  incr macros
}
if {$macros != 10} {
  utl::error FLW 922 "$macros macros in $::env(LAYOUT_DB), 10 expected."
}

# ------------------------------------------------------------------ cells by name
# Synthesis flattens all but u_switched and leaves the combinational cells it
# makes unnamed (_123_), so their unit is taken from the cells they drive or,
# failing that, from their drivers. Tool buffers carry a unit for this but
# are drawn as other.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$inst getName]
  set switched [string match "u_switched/*" $name]
  set local [regsub {^u_switched/} $name {}]
  set unit [unit_of $name]
  if {$unit ne ""} {
    set owner($name) $unit
    set class($name) $unit
    incr named($unit)
  } elseif {[regexp {^_[0-9]+_$} $local]} {
    set accepts($name) [expr {$switched ? {hold release bist_sw} : {classifier merge digest events clamp control}}]
  } else {
    set accepts($name) {}
    set class($name) other
  }
  lappend cells $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set owner([$inst getName]) [unit_of [$inst getName]] }
}
foreach {unit legend paths} $units {
  if {![info exists named($unit)]} {
    utl::error FLW 923 "No cell of unit $unit ($paths) in $::env(LAYOUT_DB)."
  }
}

# ------------------------------------------------------------------ cells by connection
foreach inst $cells {
  set name [$inst getName]
  if {[info exists owner($name)]} continue
  set sinks($name) {}
  set drivers($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == $output} continue
      lappend [expr {$output ? "sinks" : "drivers"}]($name) [[$other getInst] getName]
    }
  }
}

proc resolve {direction} {
  global owner accepts sinks drivers
  set changed 0
  foreach name [array names accepts] {
    if {[info exists owner($name)]} continue
    set votes [dict create]
    foreach neighbour [set ${direction}($name)] {
      if {![info exists owner($neighbour)]} continue
      set unit $owner($neighbour)
      if {$unit eq "" || ($accepts($name) ne {} && $unit ni $accepts($name))} continue
      dict incr votes $unit
    }
    if {[dict size $votes] == 0} continue
    set owner($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    incr changed
  }
  return $changed
}
while {[resolve sinks] > 0 || [resolve drivers] > 0} {}

# ------------------------------------------------------------------ cell boxes
array set count {}
set unowned 0
foreach inst $cells {
  set name [$inst getName]
  if {![info exists class($name)]} {
    if {[info exists owner($name)]} { set class($name) $owner($name) } else { set class($name) other; incr unowned }
  }
  incr count($class($name))
  puts $out "cell [box_um [$inst getBBox]] $class($name)"
}
close $out

foreach {unit legend paths} [concat $units {other other {}}] {
  if {![info exists count($unit)]} { set count($unit) 0 }
  if {![info exists named($unit)]} { set named($unit) 0 }
  puts [format "layout: %-10s %6d cells, %6d by name" $unit $count($unit) $named($unit)]
}
puts "layout: $unowned unnamed cells with no unit, drawn as other"
puts "layout: $macros macros, region VDD_SW, [llength $cells] cells to $::env(LAYOUT_CELLS)"
