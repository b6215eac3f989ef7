# ==============================================================================
# pdn.tcl: VDD, VDD_SW and VSS grids from M1 rails to M9
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------ nets
foreach name {VDD VDD_SW VSS} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  }
}

# The first rule that matches a pin wins. The domain's own cells and the
# tap and end cells of its rows go to VDD_SW, everything else to VDD.
add_global_connection -net VDD_SW -inst_pattern {^u_switched[./].*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {.*_PD_SW_.*}    -pin_pattern {^VDD$} -power
add_global_connection -net VDD    -inst_pattern {.*}             -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern {.*}             -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------ domains
set_voltage_domain -name CORE  -power VDD    -ground VSS
set_voltage_domain -name PD_SW -power VDD_SW -ground VSS -region PD_SW

# ------------------------------------------------------------------ standard cell grids
# Same pattern in both domains; the reorder region keeps its own straps on
# every layer up to M9. Its M8 and M9 straps are put on the lattice of the
# core's, so that the VSS straps of both line up and can be joined.
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set region    [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set strap_pitch 8.0
set m8_shift [expr {fmod(([$core yMin] - [$region yMin]) / double($dbu) + 2.0 + 10 * $strap_pitch, $strap_pitch)}]
set m9_shift [expr {fmod(([$core xMin] - [$region xMin]) / double($dbu) + 2.0 + 10 * $strap_pitch, $strap_pitch)}]

foreach {grid domain m8_offset m9_offset} [list core_grid CORE 2.0 2.0 switched_grid PD_SW $m8_shift $m9_shift] {
  define_pdn_grid -name $grid -voltage_domains $domain -pins {M9}
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid $grid -layer M8 -width 1.6   -spacing 2.4   -pitch $strap_pitch -offset $m8_offset
  add_pdn_stripe -grid $grid -layer M9 -width 1.6   -spacing 2.4   -pitch $strap_pitch -offset $m9_offset
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  # Default via arrays break the V6 and V8 cut spacing of the deck.
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# ------------------------------------------------------------------ macro grids
# The fakeram supply pins are M4 rails across the macro; they join the M5
# straps of the domain that the macro stands in. Instances are given as
# exact regular expressions, since their names hold brackets.
set core_macros {}
set switched_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regsub -all {[][\\.()*+?^$|{}]} [$inst getName] {\\&} pattern
  if {[regexp {^u_switched[./]} [$inst getName]]} {
    lappend switched_macros "^$pattern\$"
  } else {
    lappend core_macros "^$pattern\$"
  }
}
foreach {grid domain instances} [list core_macro_grid CORE $core_macros switched_macro_grid PD_SW $switched_macros] {
  define_pdn_grid -name $grid -voltage_domains $domain -macro -instances $instances -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid $grid -layers {M4 M5}
}
