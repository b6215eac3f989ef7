// ======================================================================
// mbist_march.sv -- March C- memory test controller
// ======================================================================

module mbist_march #(
  parameter int                MACROS = 5,
  parameter logic [MACROS-1:0] NARROW = MACROS'(1)
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     start,
  output logic                     done,
  output logic [MACROS-1:0]        fail,

  output logic                     test_sel,
  output logic [MACROS-1:0]        test_ce,
  output logic                     test_we,
  output logic [7:0]               test_addr,
  output logic                     test_wbit,
  input  logic [MACROS-1:0][127:0] test_rdata
);

  // NARROW marks the 128x64 macros, which are tested at addresses 0 to 127
  // and on data bits 63:0, while the others use all 256 words. By default
  // macro 0 is the only 128x64 one, as in both domains.
  //
  // Elements, with a solid background in every word:
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic       running;
  logic [2:0] element;
  logic       second_op;

  logic       descending;
  logic       last_address;
  logic       pair_element;
  logic [2:0] next_element;
  logic       next_second_op;
  logic [7:0] next_address;
  logic       finished;
  logic       next_running;

  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? test_addr == 8'd0 : test_addr == 8'd255;
  assign pair_element = element != 3'd0 && element != 3'd5;
  assign finished     = running && element == 3'd5 && last_address;

  always_comb begin
    next_element   = element;
    next_second_op = 1'b0;
    next_address   = test_addr;
    if (start && !running) begin
      next_element = 3'd0;
      next_address = 8'd0;
    end else if (pair_element && !second_op) begin
      next_second_op = 1'b1;
    end else if (last_address) begin
      next_element = element + 3'd1;
      next_address = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end else if (descending) begin
      next_address = test_addr - 8'd1;
    end else begin
      next_address = test_addr + 8'd1;
    end
  end

  assign next_running = (running && !finished) || (start && !running);

  // Reads come first in every element but the first
  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      test_sel  <= 1'b0;
      test_ce   <= '0;
      test_we   <= 1'b0;
      test_addr <= 8'd0;
      test_wbit <= 1'b0;
    end else if (next_running) begin
      running   <= 1'b1;
      element   <= next_element;
      second_op <= next_second_op;
      test_sel  <= 1'b1;
      for (int macro = 0; macro < MACROS; macro++) begin
        test_ce[macro] <= !(NARROW[macro] && next_address[7]);
      end
      test_we   <= next_element == 3'd0 || next_second_op;
      test_addr <= next_address;
      test_wbit <= next_element == 3'd1 || next_element == 3'd3;
    end else begin
      running   <= 1'b0;
      test_sel  <= 1'b0;
      test_ce   <= '0;
      test_we   <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------------

  // A read's data is on test_rdata in the cycle after the read
  logic              check_read;
  logic [MACROS-1:0] check_ce;
  logic              check_ones;
  logic              check_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_read <= 1'b0;
      check_ce   <= '0;
      check_ones <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_read <= running && !test_we;
      check_ce   <= test_ce;
      check_ones <= element == 3'd2 || element == 3'd4;
      check_last <= finished;
    end
  end

  logic [MACROS-1:0] wrong;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_check
    if (NARROW[macro]) begin : g_narrow
      assign wrong[macro] = check_ones ? !(&test_rdata[macro][63:0]) : |test_rdata[macro][63:0];
    end else begin : g_wide
      assign wrong[macro] = check_ones ? !(&test_rdata[macro]) : |test_rdata[macro];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= '0;
      done <= 1'b0;
    end else if (start && !running) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      if (check_read) begin
        fail <= fail | (check_ce & wrong);
      end
      if (check_last) begin
        done <= 1'b1;
      end
    end
  end

endmodule
