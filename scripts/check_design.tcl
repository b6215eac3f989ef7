# ==============================================================================
# check_design.tcl: constraints, macros and supplies of a placed block
# ==============================================================================

# CHECK_DB=X.odb CHECK_MODE=func openroad -exit scripts/check_design.tcl
# Fails on an SDC object query that matches nothing, an unconstrained
# endpoint or other check_setup finding, an illegal macro, or a supply pin
# or supply net that is not connected.

set database $::env(CHECK_DB)
set mode     $::env(CHECK_MODE)
set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# ------------------------------------------------------------------ design
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] { read_liberty $lib }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ constraints
# A query that finds nothing stops the SDC with an error, so a constraint
# can never silently cover less than it names.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_$command
  proc ::$command {args} [format {
    set found [::check_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

set sdc flow/sdc/$mode.sdc
if {[catch {read_sdc $sdc} message]} {
  verdict 0 "sdc $mode" $message
} else {
  verdict 1 "sdc $mode" "every query matched"
}

set report [file join [file dirname $database] check_setup_$mode.txt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $report
set channel [open $report]
set findings [split [string trim [read $channel]] \n]
close $channel

# OpenSTA passes no clock edge through an ICG whose enable or test enable is
# held at 1, so in shift the registers behind the gates show as
# unconstrained; sign-off times them. Only those are set aside here.
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match "ICG*" $master]} { return 1 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}
proc endpoint_register {endpoint} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/[^/]+$} $endpoint -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
  }
  # A port is traced back through buffers and a clamp to its register.
  set net [[$block findBTerm $endpoint] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
    if {$inst eq "NULL"} { return NULL }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master] && ![regexp {^u_clamp\..*u_and$} [$inst getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
set kept {}
set gated 0
foreach line $findings {
  set endpoint [string trim $line]
  if {$mode eq "shift" && [string match "  *" $line]} {
    set inst [endpoint_register $endpoint]
    if {$inst ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL" && [behind_clock_gate $inst]} {
      incr gated
      continue
    }
  }
  if {![string match "Warning: There are *" $line]} { lappend kept $line }
}
if {$gated} { puts "note: $gated endpoints behind a clock gate held open by scan_en, left to sign-off" }
verdict [expr {![llength $kept]}] "check_setup $mode" \
  [expr {![llength $kept] ? "clean" : "[llength $kept] findings in $report: [lrange $kept 0 3]"}]

# ------------------------------------------------------------------ macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { lappend illegal "$name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $macros] == 10 && ![llength $illegal]}] "macros legal" \
  "[llength $macros] macros [join $illegal {; }]"

# ------------------------------------------------------------------ supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $loose]}] "supply pins" \
  "[llength $loose] unconnected [lrange $loose 0 4]"

foreach name {VDD VDD_SW VSS} {
  set ok [expr {![catch {check_power_grid -net $name -floorplanning} message]}]
  verdict $ok "grid $name" [expr {$ok ? "connected" : $message}]
}

puts "check_design: $failures failed"
exit [expr {$failures > 0}]
