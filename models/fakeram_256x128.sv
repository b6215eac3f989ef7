// ======================================================================
// fakeram_256x128.sv -- simulation model of the 256x128 SRAM macro
// ======================================================================

// The kit's own model ORs new data into the word, so this model is used
// instead. A read returns the word as it was before a write in the same
// cycle, and rd_out is unknown after any cycle without ce_in, as in the kit.

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else begin
      // Unknown enable or address: a possible write corrupts what it may reach
      rd_out <= 'x;
      if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= 'x;
      end
      if (we_in !== 1'b0 && ^addr_in === 1'bx) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
      end
    end
  end

endmodule
