// ======================================================================
// fakeram7_128x64.sv -- simulation model of the 128x64 SRAM macro
// ======================================================================

// The kit gives this macro only an empty module. The model behaves as the
// 256x128 one: a read returns the word as it was before a write in the same
// cycle, and rd_out is unknown after any cycle without ce_in.

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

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
        for (int word = 0; word < 128; word++) begin
          mem[word] <= 'x;
        end
      end
    end
  end

endmodule
