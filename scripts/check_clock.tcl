# ==============================================================================
# check_clock.tcl: utilization, SLVT share and clock tree at one corner
# ==============================================================================

# CLOCK_DB=X.odb CLOCK_SDC=X.sdc openroad -exit scripts/check_clock.tcl
# CLOCK_SPEF, if set, replaces the placement estimate of the parasitics.
# CLOCK_CORNER is SS (the default) or FF.

set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}
proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

foreach name {CLOCK_DB CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL inputs                   $name is not set or not readable"
    exit 1
  }
}

# ------------------------------------------------------------------ design
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  puts "FAIL inputs                   CLOCK_CORNER $corner is neither SS nor FF"
  exit 1
}
set kit $::env(FLOW_HOME)/platforms/asap7
set libraries {}
# The flow's releases of the views only: the kit also holds a later SIMPLE
# RVT view at FF.
foreach library [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_*_*VT_${corner}_nldm_*.lib*]] {
  if {![regexp {_(211120|220122|220123)\.lib} $library]} continue
  if {![string match "*FAKE*" $library]} { lappend libraries $library }
}
lappend libraries $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram7_128x64.lib
if {[llength $libraries] != 17} {
  puts "FAIL inputs                   [llength $libraries] $corner libraries found, expected 17"
  exit 1
}
foreach library $libraries { read_liberty $library }
read_sdc $::env(CLOCK_SDC)
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Pin arrivals are read from the timing graph, which only a timing report
# builds; without it OpenSTA crashes on the first query.
report_wns

# ------------------------------------------------------------------ utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts {L 0 R 0 SL 0}
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]
verdict [expr {$core_area > 0 && $utilization < 100.0}] utilization \
  [format "%.1f%% (cells with taps %.0f, macros %.0f, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# ------------------------------------------------------------------ threshold voltage
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_share  [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
set slvt_limit  [limit CLOCK_SLVT_LIMIT 32.0]
verdict [expr {$cells > 0 && $other == 0 && $slvt_share <= $slvt_limit}] "slvt share" \
  [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d, other %d), limit %s%%" $slvt_share $cells \
     [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other $slvt_limit]

# ------------------------------------------------------------------ clock pins
# Register and macro clock pins with their latest arrival at the chosen corner.
set unclocked {}
foreach clock {clk pclk} { set arrivals($clock) {} }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {$pin eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk pclk} || $arrival eq "" || abs($arrival) > 1e6} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend arrivals([lindex $clocks 0]) $arrival
  set flop_arrival([$inst getName]) $arrival
}
verdict [expr {[llength $unclocked] == 0}] "clock pins" \
  "[llength $arrivals(clk)] on clk, [llength $arrivals(pclk)] on pclk, [llength $unclocked] without one clock [lrange $unclocked 0 2]"

foreach clock {clk pclk} {
  set values $arrivals($clock)
  if {![llength $values]} {
    verdict 0 "$clock tree" "no register or macro clock pin"
    continue
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  verdict 1 "$clock insertion" \
    [format "min %.1f, mean %.1f, max %.1f ps over %d pins (%s, %s)" [lindex $sorted 0] $mean [lindex $sorted end] \
       [llength $values] $parasitics $corner]
  verdict 1 "$clock skew" [format "%.1f ps, latest minus earliest arrival" [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# ------------------------------------------------------------------ branches
# The clk pins by unit and by the gate above them, so that the skew can be
# read branch by branch. A pin's gate is the first clock gate found on the
# way up through the tree's buffers, or none.
proc clock_gate_above {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "ungated" }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} { return [$driver getName] }
    if {![regexp {^(BUF|HB|INV)} $master]} { return "ungated" }
    set net [[$driver findITerm A] getNet]
  }
  return "ungated"
}

array set branch_arrivals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists flop_arrival($name)]} continue
  set pin_name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  set pin [get_pins "$name/$pin_name"]
  if {[lindex [lmap clock [get_property $pin clocks] {get_name $clock}] 0] ne "clk"} continue
  if {[[$inst getMaster] isBlock]} {
    set unit "macros"
  } elseif {[regexp {^(u_switched/[^./]+|[^./]+)[./]} $name -> unit]} {
  } else {
    set unit "top"
  }
  lappend branch_arrivals([clock_gate_above $inst $pin_name],$unit) $flop_arrival($name)
}
foreach key [lsort [array names branch_arrivals]] {
  lassign [split $key ,] gate unit
  set values $branch_arrivals($key)
  verdict 1 "clk branch" [format "%-28s %-22s %5d pins, min %.1f, mean %.1f, max %.1f ps" $gate $unit \
    [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------ port flops
# A port's flops are found behind buffers and inverters, hold buffers
# included. An input port may also pass one gate, because in_valid meets
# in_ready in a gate before its flop.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_port_flops {net} {
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return {} }
    if {[is_flop $driver]} { return [list [$driver getName]] }
    if {![is_buffer $driver]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc input_port_flops {net} {
  set flops {}
  set frontier [list [list $net 0]]
  for {set step 0} {$step < 32 && [llength $frontier]} {incr step} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gates
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend flops [$inst getName] }
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        set passed [expr {$gates + ![is_buffer $inst]}]
        if {$passed > 1} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [list [$output getNet] $passed] }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return [lsort -unique $flops]
}

set port_flops {}
set missing {}
set side_flops {west {} east {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(in|out|ev)_} $name] || $name in {out_ready ev_ready}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set flops [input_port_flops [$bterm getNet]]
  } else {
    set flops [output_port_flops [$bterm getNet]]
  }
  set known {}
  foreach flop $flops {
    if {[info exists flop_arrival($flop)]} { lappend known $flop }
  }
  if {![llength $known]} {
    lappend missing $name
  } else {
    lappend port_flops {*}$known
    dict lappend side_flops [expr {[string match "in_*" $name] ? "west" : "east"}] {*}$known
  }
}
set port_flops [lsort -unique $port_flops]
set spread_limit [limit CLOCK_PORT_SPREAD 30.0]
if {[llength $port_flops] && ![llength $missing]} {
  set values [lmap flop $port_flops {set flop_arrival($flop)}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_flop ""
  foreach flop $port_flops {
    set deviation [expr {abs($flop_arrival($flop) - $mean)}]
    if {$deviation > $worst} {
      set worst $deviation
      set worst_flop $flop
    }
  }
  set sides {}
  foreach side {west east} {
    set flops  [lsort -unique [dict get $side_flops $side]]
    set values [lmap flop $flops {set flop_arrival($flop)}]
    lappend sides [format "%s %d at %.1f to %.1f" $side [llength $flops] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  verdict [expr {$worst <= $spread_limit}] "port flop arrival" \
    [format "%d flops at %s, mean %.1f ps, worst %.1f ps from it (%s), limit %s ps, %s" [llength $port_flops] \
       $corner $mean $worst $worst_flop $spread_limit [join $sides ", "]]
} else {
  verdict 0 "port flop arrival" "no flop found for [llength $missing] ports: [lrange $missing 0 4]"
}

puts "check_clock: $failures failed"
exit [expr {$failures > 0}]
