// ======================================================================
// reset_sync.sv -- reset synchronizer, asynchronous assert
// ======================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic first;

  // The kit's scan flops have no reset pin, so both stages use the
  // set/reset flop DFFASRHQNx1, whose output QN is inverted. While arst_n is
  // low, RESETN forces the first stage's QN to 1 and SETN forces the second
  // stage's QN, the output, to 0. After arst_n rises the first stage loads 0
  // (QN of a tied-high D) and the output rises on the second edge.
  (* keep, dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (first)
  );

  (* keep, dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (rst_n_out)
  );

endmodule
