# ==============================================================================
# normalizer.upf: power intent, always-on core and switched reorder store
# ==============================================================================

# IEEE 1801-2015. VDD_SW is switched outside the block by the chip's power
# controller, so the block holds no switch. The clamps are the project's own
# AND gates in the RTL (u_clamp), so no tool inserts isolation.

upf_version 2.1
set_design_top normalizer

# ------------------------------------------------------------------ supply ports
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

create_supply_set SS_AON -function {power VDD}    -function {ground VSS}
create_supply_set SS_SW  -function {power VDD_SW} -function {ground VSS}

# ------------------------------------------------------------------ domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW  -elements {u_switched} -supply {primary SS_SW}

# ------------------------------------------------------------------ isolation
# Every output of u_switched passes an AND2x2 clamp in u_clamp, on VDD next
# to the region's boundary. The clamp enable (u_power/sw_clamp_n) is low while
# VDD_SW is off or going off, and forces each clamped output to 0.
set_isolation iso_sw_outputs \
  -domain PD_SW \
  -applies_to outputs \
  -isolation_supply SS_AON \
  -clamp_value 0 \
  -isolation_signal u_power/sw_clamp_n \
  -isolation_sense low \
  -location parent \
  -name_prefix u_clamp

# Inputs of the switched domain need no clamp: their drivers stay on.
set_isolation iso_sw_inputs -domain PD_SW -applies_to inputs -no_isolation

# VDD and VDD_SW have the same voltage, so no level shifter is needed.
set_level_shifter ls_none -domain PD_SW -applies_to both -no_shift

# ------------------------------------------------------------------ power states
add_power_state SS_AON -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SW  -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SW  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_AON -state RUN {-logic_expr {SS_AON == ON}}
add_power_state PD_SW  -state RUN {-logic_expr {SS_SW == ON}}
add_power_state PD_SW  -state OFF {-logic_expr {SS_SW == OFF}}

# The chip switches VDD_SW off only after sw_sleep_ack, and the block leaves
# the clamps closed until sw_pwr_good has been seen low and then high.
add_power_state normalizer -state FULL      {-logic_expr {PD_AON == RUN && PD_SW == RUN}}
add_power_state normalizer -state DROP_GAPS {-logic_expr {PD_AON == RUN && PD_SW == OFF}}
