// ======================================================================
// clamp_bank.sv -- clamps on every output of the switched domain
// ======================================================================

module clamp_bank #(
  parameter int WIDTH = 1
) (
  input  logic             enable_n,
  input  logic [WIDTH-1:0] raw,
  output logic [WIDTH-1:0] clamped
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    clamp_and u_clamp (
      .a        (raw[bit_index]),
      .enable_n (enable_n),
      .y        (clamped[bit_index])
    );
  end

endmodule
