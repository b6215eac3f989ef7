# ==============================================================================
# interfaces.sdc: port drivers, loads and budgets (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------ electrical
# The hand-off timing views leave the driver out, since a timing model
# counts the clock port's driver into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# ------------------------------------------------------------------ ingress stream, west
set ingress_in  [get_ports -filter "direction == input" in_*]
set ingress_out [get_ports in_ready]
set_input_delay  {*}$core_edge -max 613 $ingress_in
set_input_delay  {*}$core_edge -min 0   $ingress_in
set_output_delay {*}$core_edge -max 613 $ingress_out
set_output_delay {*}$core_edge -min 0   $ingress_out

# ------------------------------------------------------------------ egress stream, east
set egress_in  [get_ports out_ready]
set egress_out [get_ports -filter "direction == output" out_*]
set_input_delay  {*}$core_edge -max 424 $egress_in
set_input_delay  {*}$core_edge -min 0   $egress_in
set_output_delay {*}$core_edge -max 424 $egress_out
set_output_delay {*}$core_edge -min 0   $egress_out

# ------------------------------------------------------------------ event stream, east
set event_in  [get_ports ev_ready]
set event_out [get_ports -filter "direction == output" ev_*]
set_input_delay  {*}$core_edge -max 424 $event_in
set_input_delay  {*}$core_edge -min 0   $event_in
set_output_delay {*}$core_edge -max 424 $event_out
set_output_delay {*}$core_edge -min 0   $event_out

# ------------------------------------------------------------------ APB, south
set apb_in  [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_edge -max 4000 $apb_in
set_input_delay  {*}$apb_edge -min 0    $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0    $apb_out

# ------------------------------------------------------------------ test, south
# Chains 0 to 14 run on clk and chain 15 on pclk.
set test_in      [get_ports {scan_en scan_mode scan_in[*]}]
set test_core_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                             scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 300 $test_core_in
set_input_delay  {*}$core_edge -min 0   $test_core_in
set_output_delay {*}$core_edge -max 300 $test_core_out
set_output_delay {*}$core_edge -min 0   $test_core_out
set_input_delay  {*}$apb_edge  -max 300 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_edge  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge  -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge  -min 0   [get_ports {scan_out[15]}]

# ------------------------------------------------------------------ asynchronous inputs
# A zero delay gives these ports a start for their paths; exceptions.sdc
# bounds them, since they have no clock of their own.
set async_core_in [get_ports {rst_n sw_sleep_req sw_pwr_good}]
set_input_delay {*}$core_edge 0 $async_core_in
set_input_delay {*}$apb_edge  0 [get_ports presetn]
