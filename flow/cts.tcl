# ==============================================================================
# cts.tcl: macros on the register tree, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------ macro clock branches
# The macros stand in one row along the north edge with their clock pins at
# the top of their pin edges, 80 to 90 um above the register rows, reachable
# only through the 15 um pin channels. Each macro gets a branch of its own:
# a tap buffer beside the driver of a tree net, repeaters at most 45 um
# apart along the pin channel and a last buffer beside the clock pin. No
# clock wire is then longer than a segment, so the estimates before routing
# time the branch as it will be routed. With an unbuffered wire of 65 to 150 um to
# a buffer at the pin, hold at the hold store's inputs came out 22 ps worse
# routed than estimated at global route.
#
# The tap is the net above the register leaf nearest the pin whose branch
# brings the macro's clock closest to the mean arrival at its clock's
# registers. Run P8 left little setup on either side of the macros (26 ps
# into the context macro, 20 ps out of the descriptor macro), so neither
# the reads nor the writes can give time to the other, and the fakeram
# views' 50 ps of input hold is left to the flow's hold repair.
# Candidates are tried from the leaf upwards and the search stops once a
# branch is early.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set dbu              [$block getDbUnitsPerMicron]
set ::branch_spacing [expr {45 * $dbu}]
set ::branch_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set branch_levels    6

proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match "ICG*" $master]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc register_clock_pins {leaves} {
  set pins {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Buffers from the tap net's driver to the pin: along the driver's row to
# the pin channel, then up the channel.
proc build_branch {macro tap_net} {
  set block [ord::get_db_block]
  set branch_spacing $::branch_spacing
  set branch_master $::branch_master
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set channel_x [expr {int($pin_x + $side * 3000)}]
  set driver [net_driver $tap_net]
  lassign [$driver getLocation] start_x start_y
  set across [expr {abs($channel_x - $start_x)}]
  set length [expr {$across + abs($pin_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / double($branch_spacing))))}]
  set id [$macro getId]
  set net $tap_net
  set created {}
  for {set k 0} {$k <= $count} {incr k} {
    set along [expr {$length * $k / double($count)}]
    if {$along <= $across} {
      set x [expr {$start_x + ($channel_x > $start_x ? 1 : -1) * $along}]
      set y $start_y
    } else {
      set x $channel_x
      set y [expr {$start_y + ($pin_y > $start_y ? 1 : -1) * ($along - $across)}]
    }
    set buffer [odb::dbInst_create $block $branch_master "macro_clock_${id}_$k"]
    set output [odb::dbNet_create $block "macro_clock_net_${id}_$k"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int(min($y, $pin_y - 1000))}]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    set net $output
  }
  $pin connect $net
  return $created
}

proc remove_branch {macro created} {
  [$macro findITerm clk] disconnect
  foreach buffer $created {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

foreach entry $::macro_clocks {
  lassign $entry macro root_name
  set root [$block findNet $root_name]
  set leaves [clock_leaves $root]
  set target [mean_arrival [register_clock_pins $leaves]]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y

  # nearest register leaf
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { utl::error FLW 911 "No register leaf below $root_name for [$macro getName]." }

  # tap candidates, from the leaf's parent upwards
  set candidates {}
  set net $nearest
  for {set level 0} {$level < $branch_levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend candidates $net
  }
  if {![llength $candidates]} { utl::error FLW 912 "No tree net above [$nearest getName]." }

  set best ""
  set best_error 1e18
  foreach tap $candidates {
    set created [build_branch $macro $tap]
    estimate_parasitics -placement
    set arrival [get_property [get_pins "[$macro getName]/clk"] arrival_max_rise]
    remove_branch $macro $created
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
      set best_arrival $arrival
      set best_count [llength $created]
    }
    if {$arrival < $target} break
  }
  build_branch $macro $best
  puts [format "cts: %s tapped on %s, %d buffers, clock at %.1f ps against a register mean of %.1f ps" \
    [$macro getName] [$best getName] $best_count $best_arrival $target]
}

# ------------------------------------------------------------------ scan chain ends
# The last flop of a chain is a port register of its scan_out pin, which the
# sign-off port skew holds to the mean arrival of the port registers. The
# gated tree of VDD_SW arrives later than the rest, and in run P19 a VDD_SW
# chain ended on the latest sink of that tree, 69 ps from the mean. Each
# VDD_SW chain therefore ends on the flop, among its last 64, whose clock
# arrives nearest the mean of the ungated registers, which is moved from its
# place in the chain to the end.
source [file join [file dirname [info script]] scan.tcl]
estimate_parasitics -placement
set target [mean_arrival [register_clock_pins [clock_leaves [[$block findBTerm clk] getNet]]]]

foreach clamp [$block getInsts] {
  if {![regexp {^u_clamp\.scan_out_(\d+)\.u_and$} [$clamp getName] -> index]} continue

  # the clamp input that comes from the chain
  set end_pin ""
  foreach name {A B} {
    set source [scan_source [[$clamp findITerm $name] getNet]]
    if {$source ne "NULL" && ![scan_is_port $source] && [[[$source getInst] getMaster] isSequential]} {
      set end_pin [$clamp findITerm $name]
    }
  }
  if {$end_pin eq ""} { utl::error FLW 915 "No chain behind [$clamp getName]." }

  # the chain's last flops, latest first
  set chain {}
  set inst [[scan_source [$end_pin getNet]] getInst]
  while {[llength $chain] < 64} {
    lappend chain $inst
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq "NULL" || [scan_is_port $source]} break
    set inst [$source getInst]
  }

  set best ""
  set best_error 1e18
  foreach inst $chain {
    if {[scan_is_first_stage $inst]} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $inst
      set best_error $error
      set best_arrival $arrival
    }
  }
  set last [lindex $chain 0]
  set last_arrival [get_property [get_pins "[$last getName]/CLK"] arrival_max_rise]
  if {$best ne "" && $best ne $last} {
    set position [lsearch -exact $chain $best]
    set next [lindex $chain [expr {$position - 1}]]
    set into_best [[$best findITerm SI] getNet]
    set from_best [[$next findITerm SI] getNet]
    set from_last [$end_pin getNet]
    foreach pin [list [$next findITerm SI] [$best findITerm SI] $end_pin] { $pin disconnect }
    [$next findITerm SI] connect $into_best
    [$best findITerm SI] connect $from_last
    $end_pin connect $from_best
  } else {
    set best $last
    set best_arrival $last_arrival
  }
  puts [format "cts: chain %d ends on %s, clock at %.1f ps (was %s at %.1f ps) against a mean of %.1f ps" \
    $index [$best getName] $best_arrival [$last getName] $last_arrival $target]
}

# ------------------------------------------------------------------ repair
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement
report_worst_slack -max
report_worst_slack -min
report_tns
