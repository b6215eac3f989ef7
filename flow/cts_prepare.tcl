# ==============================================================================
# cts_prepare.tcl: macro clock pins and wire model before the tree
# ==============================================================================

source [file join [file dirname [info script]] legalize.tcl]

# The platform models clock wires at 51 ohm/um; the tree is routed on M5
# and above, near 19.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers they talk to. Their clock pins leave the net here and are
# hung on the nearest register leaf of the same clock after the tree
# (cts.tcl).
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { utl::error FLW 910 "Macro [$inst getName] has no clock net." }
  lappend ::macro_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::macro_clocks] macro clock pins set aside"
