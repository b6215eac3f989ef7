# ==============================================================================
# synth_attributes.tcl: RTL attributes that OpenROAD can read
# ==============================================================================

# OpenROAD's Verilog reader takes dont_touch as a number and stops on the
# RTL's dont_touch = "true", so the attribute is set to 1 on the same cells.
setattr -set dont_touch 1 a:dont_touch

# The clamp gates keep their names by keep alone. As dont_touch, their
# enable pins could not take the buffer tree that a net of several hundred
# loads needs (RSZ-3006).
setattr -unset dont_touch clamp_and*/u_and
