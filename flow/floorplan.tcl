# ==============================================================================
# floorplan.tcl: macro rows, keep-outs and pins by edge
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------ macros by role
# Instances are found by master and hierarchy, in index order.
proc find_macros {master_name prefix count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "^$prefix\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 902 "Expected $count $master_name under $prefix, found [llength $found]."
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set hold_macros    [find_macros fakeram_256x128 u_switched 4]
set desc_macro     [find_macros fakeram7_128x64 u_switched 1]
set digest_macros  [find_macros fakeram_256x128 u_digest 4]
set context_macro  [find_macros fakeram7_128x64 u_classifier 1]

set big_master  [$db findMaster fakeram_256x128]
set big_width   [expr {[$big_master getWidth] / double($dbu)}]
set big_height  [expr {[$big_master getHeight] / double($dbu)}]
set small_master [$db findMaster fakeram7_128x64]
set small_width  [expr {[$small_master getWidth] / double($dbu)}]
set small_height [expr {[$small_master getHeight] / double($dbu)}]

# Pins are on the left edge, so MY turns them east and R0 keeps them west.
# A pair is MY, channel, R0, with both pin edges on the channel.
set channel 15.0

# ------------------------------------------------------------------ reorder region
set region [[$block findRegion PD_SW] getBoundaries]
set region_box [lindex $region 0]
set region_x0 [expr {[$region_box xMin] / double($dbu)}]
set region_y0 [expr {[$region_box yMin] / double($dbu)}]
set region_x1 [expr {[$region_box xMax] / double($dbu)}]

# Macros sit at the top edge, so no short rows are left above them. Their
# M4 pins are on the track grid when y is a multiple of the M4 pitch.
set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
proc below_on_track {y track} {
  return [expr {floor($y / $track + 1e-6) * $track}]
}
set top_y [below_on_track [expr {$core_y1 - $big_height}] $track]
set x [expr {$region_x0 + 1.0}]
foreach {west east} $hold_macros {
  place_macro -macro_name [$west getName] -location [list $x $top_y] -orientation MY
  set x [expr {$x + $big_width + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $top_y] -orientation R0
  set x [expr {$x + $big_width}]
}
set x [expr {$x + $channel}]
place_macro -macro_name [$desc_macro getName] \
  -location [list $x [below_on_track [expr {$core_y1 - $small_height}] $track]] -orientation R0

# ------------------------------------------------------------------ digest banks
# Bank 0 is at the west end, next to the reorder region.
set x [expr {$region_x1 + 2.0}]
foreach {west east} $digest_macros {
  place_macro -macro_name [$west getName] -location [list $x $top_y] -orientation MY
  set x [expr {$x + $big_width + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $top_y] -orientation R0
  set x [expr {$x + $big_width}]
}

# ------------------------------------------------------------------ context macro
# South-west corner, pins facing east into the classifier and the forward band.
set bottom_y [expr {[below_on_track $core_y0 $track] + $track}]
place_macro -macro_name [$context_macro getName] -location [list $core_x0 $bottom_y] -orientation MY

# ------------------------------------------------------------------ pins
# Each interface has its own edge. The constraints are kept in the database;
# the pins themselves are placed after the first global placement.
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}
set die_y1     [expr {[[$block getDieArea] yMax] / double($dbu)}]
set south_mid  [expr {($core_x0 + $core_x1) / 2.0}]
set ingress_lo [expr {$core_y0 + $small_height + 2.0}]

set_io_pin_constraint -pin_names [port_names in_*] -region left:$ingress_lo-$die_y1
set_io_pin_constraint -pin_names [port_names {out_* ev_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {scan_in* scan_en scan_mode}] \
  -region bottom:[expr {$core_x0 + 5.0}]-[expr {$south_mid - 40.0}]
set_io_pin_constraint -pin_names [port_names {clk rst_n pclk presetn sw_*}] \
  -region bottom:[expr {$south_mid - 40.0}]-[expr {$south_mid - 10.0}]
set_io_pin_constraint -pin_names [port_names apb_*] \
  -region bottom:[expr {$south_mid - 10.0}]-[expr {$south_mid + 50.0}]
set_io_pin_constraint -pin_names [port_names scan_out*] \
  -region bottom:[expr {$south_mid + 50.0}]-[expr {$core_x1 - 5.0}]
