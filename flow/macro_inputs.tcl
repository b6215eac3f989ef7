# ==============================================================================
# macro_inputs.tcl: hold at the macro inputs, by macro
# ==============================================================================

# Worst hold slack over each macro's inputs and the macro's clock arrival at
# both corners, so that the estimate at global route and the routed figure
# can be set side by side.
proc report_macro_inputs {label} {
  set block [ord::get_db_block]
  set worst_all 1e9
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    set worst 1e9
    set worst_pin ""
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin lib_pin_name] eq "clk"} {
        set clock_pin $pin
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_property $pin lib_pin_name]
      }
    }
    if {$clock_pin eq ""} { utl::error FLW 930 "Macro [$inst getName] has no clock pin." }
    if {$worst_pin eq ""} { utl::error FLW 931 "Macro [$inst getName] has no timed input." }
    set worst_all [expr {min($worst_all, $worst)}]
    puts [format "macro_inputs: %-14s %-44s hold %6.1f ps (%s), clock %.1f ps late, %.1f ps early" \
      $label [$inst getName] $worst $worst_pin \
      [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
  }
  puts [format "macro_inputs: %-14s worst hold %.1f ps" $label $worst_all]
}
