# ==============================================================================
# domains.tcl: switched domain region for the reorder store
# ==============================================================================

# Runs before the rows are made, so that the core rows are cut around the
# region and its own rows carry VDD_SW.

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ region size
set hold_master [$db findMaster fakeram_256x128]
set desc_master [$db findMaster fakeram7_128x64]
set hold_width  [expr {[$hold_master getWidth] / double($dbu)}]
set hold_height [expr {[$hold_master getHeight] / double($dbu)}]
set desc_width  [expr {[$desc_master getWidth] / double($dbu)}]

# The region is as wide as its macro row: two hold pairs back to back, each
# with a 15 um pin channel, then the descriptor macro with its own channel.
# It is as tall as the hold macros with a 16 um strip of rows under them,
# or taller where the domain's cells, their scan flops counted, need more
# than 70% of its free rows. It may widen only to keep a 28 um forward band
# under it.
set channel       15.0
set ingress_width 25.0
set logic_strip   16.0
set forward_band  28.0
set halo          2.0
set density       0.70
set scan_growth   [expr {0.3645 - 0.2916}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^u_switched[./]} [$inst getName]]} continue
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + $halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    if {[string match "DFFHQN*" [$master getName]]} { set cell_area [expr {$cell_area + $scan_growth}] }
  }
}
set needed        [expr {$macro_area + $cell_area / $density}]
set region_width  [expr {4 * $hold_width + $desc_width + 3 * $channel + 2.0}]
set region_height [expr {max($hold_height + $logic_strip, $needed / $region_width)}]
set tallest       [expr {$core_y1 - $core_y0 - $forward_band}]
if {$region_height > $tallest} {
  set region_height $tallest
  set region_width  [expr {$needed / $tallest}]
}
puts [format "PD_SW: %.0f um2 of cells, %.0f um2 of macros with halos" $cell_area $macro_area]

# Snap to the site and row grid of the core.
set site_width 0.054
set row_height 0.270
set region_x0 [expr {$core_x0 + round($ingress_width / $site_width) * $site_width}]
set region_x1 [expr {$region_x0 + ceil($region_width / $site_width) * $site_width}]
set region_y1 $core_y1
set region_y0 [expr {$region_y1 - ceil($region_height / $row_height) * $row_height}]

# ------------------------------------------------------------------ region
create_voltage_domain PD_SW -area [list $region_x0 $region_y0 $region_x1 $region_y1]
set region [$block findRegion PD_SW]
$region setRegionType EXCLUSIVE
set group [$block findGroup PD_SW]

set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_switched[./]} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "PD_SW: [format %.2f $region_x0] [format %.2f $region_y0] [format %.2f $region_x1] [format %.2f $region_y1] um, $members instances"
if {$members == 0} {
  utl::error FLW 901 "No instance of u_switched found for PD_SW."
}
