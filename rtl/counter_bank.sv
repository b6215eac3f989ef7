// ======================================================================
// counter_bank.sv -- statistics counters with APB clear
// ======================================================================

module counter_bank (
  input  logic              clk,
  input  logic              rst,
  input  logic [13:0][7:0]  increment,
  input  logic [13:0]       clear,
  output logic [13:0][31:0] value
);

  // The increments come from every corner of the block, so they are
  // registered here before the adders.
  logic [13:0][7:0] increment_q;

  always_ff @(posedge clk) begin
    if (rst) increment_q <= '0;
    else     increment_q <= increment;
  end

  // A clear wins over the increment of the same cycle
  for (genvar index = 0; index < 14; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst || clear[index]) value[index] <= '0;
      else                     value[index] <= value[index] + 32'(increment_q[index]);
    end
  end

endmodule
