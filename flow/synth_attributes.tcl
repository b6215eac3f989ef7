# ==============================================================================
# synth_attributes.tcl: RTL attributes left out of the netlist
# ==============================================================================

# The RTL marks its kit cells dont_touch. OpenROAD's Verilog reader stops on
# dont_touch = "true" (stoi), and a dont_touch load pin refuses the buffer
# tree that nets such as scan_en and the clamp enable need (RSZ-3006). The
# cells keep their names through keep, which is left in place.
setattr -unset dont_touch a:dont_touch

# Synthesis merges each BIST select register with its equal, the running
# flag, and the name is lost. The select net is kept by name, so that the
# mbist mode can hold it by case analysis at its driver.
setattr -set keep 1 mbist_march*/w:test_sel
