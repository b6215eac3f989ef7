# ==============================================================================
# macro_wires.tcl: short wires on the data paths into the macros
# ==============================================================================

# Run P10 timed hold at the hold stores' inputs up to 22 ps apart between
# the global route's estimate and extraction, pin by pin and in both
# directions, on nets of 80 to 100 um that fan out to both hold pairs. Two
# such nets of the same length on M5 came out 16 ps early and 22 ps late,
# so no layer RC can fit them. Paths whose nets were all under 20 um agreed
# within 3.3 ps. Every net on a data path into a macro input is therefore
# buffered to at most 35 um before the flow's own repair, so that no wire on
# those paths carries much delay that the estimate can miss.
#
# Nets on paths with less than 60 ps of setup slack at placement keep their
# wires, since a repeater costs about 20 ps at SS and the SRAM read loops
# and address paths have none to spare. Repair is limited to the chosen nets
# by holding every other net for the duration.

set block [ord::get_db_block]
set macro_wire_length 35
set macro_wire_slack  60

estimate_parasitics -placement

# ------------------------------------------------------------------ nets into the macros
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
  -filter "direction == input"]
set macro_pins [lsearch -all -inline -not -glob [lmap pin $macro_pins { get_full_name $pin }] */clk]

set cone_nets [dict create]
set tight 0
foreach pin [get_fanin -to [get_pins $macro_pins] -flat] {
  if {[get_property $pin direction] ne "output"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  if {$slack < $macro_wire_slack} {
    incr tight
    continue
  }
  dict set cone_nets [$net getName] $net
}

set long_before 0
dict for {name net} $cone_nets {
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $macro_wire_length * [$block getDbUnitsPerMicron]} { incr long_before }
}
puts [format "macro_wires: %d nets into %d macro inputs, %d of them longer than %d um (half perimeter), %d nets with less than %d ps kept" \
  [dict size $cone_nets] [llength $macro_pins] $long_before $macro_wire_length $tight $macro_wire_slack]

# ------------------------------------------------------------------ repair
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $cone_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}

# Repeaters are small RVT buffers, so that they add neither area nor SLVT
# cells for time that these paths do not need.
set repeaters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
  if {[lsearch -exact $repeaters [get_name $cell]] < 0} { lappend other_buffers $cell }
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $other_buffers

set instances_before [llength [$block getInsts]]
repair_design -max_wire_length $macro_wire_length -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose

unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)
foreach net $held { $net setDoNotTouch 0 }
puts [format "macro_wires: %d buffers added" [expr {[llength [$block getInsts]] - $instances_before}]]
