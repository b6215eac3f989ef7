# ==============================================================================
# eco.tcl: last timing misses closed by Vt swaps
# ==============================================================================
# The routed and filled database of the base run is read with its extracted
# parasitics at both corners, and every change is a swap between a cell and
# its twin of another threshold. ASAP7's Vt flavours share one footprint and
# pin geometry, so a swap moves no cell and touches no wire: the database
# needs no new placement or routing, only a new GDS.
#
# Cells on paths that miss setup (with a margin for the difference between
# this extraction and sign-off's) are swapped to SLVT, unless that would bring
# an output's hold slack at the fast corner under its margin. Cells on paths
# that miss hold are then swapped to the next slower threshold where their
# setup slack leaves room. Clock tree cells, dont_touch cells (clamps,
# synchronizers, clock gates) and macros are left alone.
#
# Inputs, in the ECO variant's results folder: 5_eco_in.odb, .sdc and .spef
# (copies of the base run's 6_1_fill and of its final extraction). Output:
# 6_1_fill.odb there, for the flow's final report and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set setup_margin [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_margin  [expr {double($::env(ECO_HOLD_MARGIN))}]
set max_rounds   [expr {int($::env(ECO_ROUNDS))}]
set path_count   [expr {int($::env(ECO_PATHS))}]

# ------------------------------------------------------------------ parasitics
# The base run's final report extracted this very database (6_final is
# 6_1_fill with its supplies connected); its SPEF is read at each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}

proc eco_report {label} {
  puts "eco: $label setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# ------------------------------------------------------------------ candidates
set block [ord::get_db_block]
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}

# The SLVT twin of an instance's master, or "" if it has none or is not to
# be swapped.
proc slvt_twin {inst_name} {
  global block clock_cells
  if {[dict exists $clock_cells $inst_name]} { return "" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return "" }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} { return "" }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {[llength $twin] == 0} { return "" }
  return [lindex $twin 0]
}

# Hold slack at the fast corner of every pin of the instance that a swap
# would speed up: its outputs.
proc hold_room {cell} {
  set room 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $room} { set room $slack }
  }
  return $room
}

source [file join [file dirname [info script]] macro_inputs.tcl]
report_macro_inputs "routed"
eco_report "before"

# ------------------------------------------------------------------ rounds
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set swapped 0
set refused 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $path_count \
               -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  if {[llength $paths] == 0} break
  # Names first: a later timing query frees the paths' points.
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell]} continue
      if {[catch {sta::sta_to_db_inst $cell} inst]} continue
      dict set names [$inst getName] $cell
    }
  }
  set chosen {}
  dict for {inst_name cell} $names {
    set twin [slvt_twin $inst_name]
    if {$twin eq ""} continue
    if {[hold_room $cell] < $hold_margin} {
      incr refused
      continue
    }
    dict set chosen $inst_name [list $cell $twin]
  }
  if {[dict size $chosen] == 0} break
  dict for {inst_name entry} $chosen {
    replace_cell {*}$entry
  }
  incr swapped [dict size $chosen]
  eco_report "round $round: [llength $paths] paths under [format %.0f $setup_margin] ps,\
    [dict size $chosen] cells swapped;"
}
eco_report "after $swapped swaps ($refused refused for hold)"
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_after < 0 && $hold_after < $hold_before} {
  utl::error FLW 920 "The swaps brought hold to [format %.1f $hold_after] ps."
}

# ------------------------------------------------------------------ hold by Vt
# Hold misses left at the fast corner are mended without new cells. The
# cells on each missing path (launching flop and data cells, never the clock
# tree, dont_touch cells or macros) get their twin of the next slower
# threshold, SLVT to LVT and LVT to RVT, where the setup slack at each of the
# cell's outputs exceeds ECO_SETUP_ROOM. A slower cell only delays the data,
# so no other pin's hold gets worse. Setup is checked again after the rounds.
proc slower_twin {inst_name} {
  global block clock_cells
  if {[dict exists $clock_cells $inst_name]} { return "" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} { return "" }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} { return "" }
  set slower [expr {$flavour eq "SL" ? "L" : "R"}]
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_$slower]
  if {[llength $twin] == 0} { return "" }
  return [lindex $twin 0]
}

proc setup_room {cell} {
  set room 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $room} { set room $slack }
  }
  return $room
}

set hold_target [expr {double($::env(ECO_HOLD_TARGET))}]
set setup_room_min [expr {double($::env(ECO_SETUP_ROOM))}]
set setup_before_hold [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slowed 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
  if {[llength $paths] == 0} break
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell]} continue
      if {[catch {sta::sta_to_db_inst $cell} inst]} continue
      dict set names [$inst getName] $cell
    }
  }
  set chosen {}
  dict for {inst_name cell} $names {
    set twin [slower_twin $inst_name]
    if {$twin eq ""} continue
    if {[setup_room $cell] < $setup_room_min} continue
    dict set chosen $inst_name [list $cell $twin]
  }
  if {[dict size $chosen] == 0} break
  dict for {inst_name entry} $chosen {
    replace_cell {*}$entry
  }
  incr slowed [dict size $chosen]
  eco_report "hold round $round: [llength $paths] endpoints under [format %.0f $hold_target] ps,\
    [dict size $chosen] cells to a slower threshold;"
}
eco_report "after $slowed cells to a slower threshold:"
set setup_after_hold [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_after_hold < $setup_margin && $setup_after_hold < $setup_before_hold} {
  utl::error FLW 924 "The hold swaps brought setup to [format %.1f $setup_after_hold] ps."
}

# ------------------------------------------------------------------ result
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
report_macro_inputs "after ECO"
puts "eco: SLVT share [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells core cells"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
