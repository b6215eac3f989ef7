// ======================================================================
// crc32c_granule.sv -- CRC-32C contribution of part of a granule
// ======================================================================

// Reflected CRC-32C (0x82F63B78 reflected polynomial) of a 32-byte granule,
// byte lane 0 first and each byte least significant bit first, with no
// initial value and no final inversion. The code is linear, so the granule's
// CRC is the XOR of the contributions of its parts, and this module gives
// the contribution of lanes FIRST_LANE to FIRST_LANE + LANES - 1.

module crc32c_granule #(
  parameter int FIRST_LANE = 0,
  parameter int LANES      = 32
) (
  input  logic [8*LANES-1:0] data,
  output logic [31:0]        crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  // Column j of the code is the CRC of a granule with only bit j set: the
  // polynomial shifted through the 255 - j zero bits that follow bit j.
  // The row mask of an output bit collects that bit of this part's columns.
  function automatic logic [8*LANES-1:0] row_mask(input logic [4:0] out_bit);
    logic [31:0] state;
    state = POLYNOMIAL;
    row_mask = '0;
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      if (bit_index >= 8 * FIRST_LANE && bit_index < 8 * (FIRST_LANE + LANES)) begin
        row_mask[bit_index - 8 * FIRST_LANE] = state[out_bit];
      end
      state = {1'b0, state[31:1]} ^ (state[0] ? POLYNOMIAL : 32'd0);
    end
  endfunction

  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_bit
    localparam logic [8*LANES-1:0] MASK = row_mask(5'(out_bit));
    assign crc[out_bit] = ^(data & MASK);
  end

endmodule
