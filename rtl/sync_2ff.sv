// ======================================================================
// sync_2ff.sv -- two-flop synchronizer for one level
// ======================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;

  // Both kit flops have inverted outputs, so the pair passes d true.
  // They have no reset, and q is unknown until two edges after d is.
  (* keep, dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (d),
    .QN  (first_n)
  );

  (* keep, dont_touch = "true" *)
  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (first_n),
    .QN  (q)
  );

endmodule
