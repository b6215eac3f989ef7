// ======================================================================
// clamp_and.sv -- isolation clamp to 0 for one signal
// ======================================================================

module clamp_and (
  input  logic a,
  input  logic enable_n,
  output logic y
);

  // The cell is on the always-on rail and must stay as placed, because
  // the power intent finds the clamps by this instance.
  (* keep, dont_touch = "true" *)
  AND2x2_ASAP7_75t_R u_and (
    .A (a),
    .B (enable_n),
    .Y (y)
  );

endmodule
