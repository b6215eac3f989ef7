// ======================================================================
// xcheck_tb.v -- four-state reset check of the netlist
// ======================================================================

`timescale 1ns/1ps

module xcheck_tb;

  reg          clk = 0;
  reg          pclk = 0;
  reg          rst_n = 0;
  reg          presetn = 0;
  reg          apb_psel = 0;
  reg          apb_penable = 0;
  reg          apb_pwrite = 0;
  reg  [11:0]  apb_paddr = 0;
  reg  [31:0]  apb_pwdata = 0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         in_ready;
  wire         out_valid;
  wire [255:0] out_data;
  wire [6:0]   out_flow;
  wire [31:0]  out_offset;
  wire [15:0]  out_length;
  wire         out_last;
  wire         ev_valid;
  wire [6:0]   ev_flow;
  wire [3:0]   ev_code;
  wire [31:0]  ev_offset;
  wire         sw_sleep_ack;
  wire [15:0]  scan_out;

  integer      errors = 0;
  integer      cycle = 0;
  reg          checking = 0;

  always #0.4715 clk = ~clk;
  always #5.0 pclk = ~pclk;

  normalizer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_data      (256'd0),
    .in_flow      (7'd0),
    .in_offset    (32'd0),
    .in_length    (16'd0),
    .in_last      (1'b0),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_data     (out_data),
    .out_flow     (out_flow),
    .out_offset   (out_offset),
    .out_length   (out_length),
    .out_last     (out_last),
    .ev_valid     (ev_valid),
    .ev_ready     (1'b1),
    .ev_flow      (ev_flow),
    .ev_code      (ev_code),
    .ev_offset    (ev_offset),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .sw_sleep_req (1'b0),
    .sw_sleep_ack (sw_sleep_ack),
    .sw_pwr_good  (1'b1),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Control outputs after reset
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (^{in_ready, out_valid, ev_valid, sw_sleep_ack, apb_pready, apb_pslverr} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK unknown control output at cycle %0d: in_ready=%b out_valid=%b ev_valid=%b sw_sleep_ack=%b apb_pready=%b apb_pslverr=%b",
                   cycle, in_ready, out_valid, ev_valid, sw_sleep_ack, apb_pready, apb_pslverr);
      end
    end
  end

  // One APB read, data checked for unknown bits
  task apb_read(input [11:0] address);
    begin
      @(posedge pclk);
      apb_psel  <= 1;
      apb_paddr <= address;
      @(posedge pclk);
      apb_penable <= 1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) @(posedge pclk);
      if (^apb_prdata === 1'bx) begin
        errors = errors + 1;
        $display("XCHECK unknown read data at 0x%03h: %h", address, apb_prdata);
      end
      apb_psel    <= 0;
      apb_penable <= 0;
    end
  endtask

  initial begin
    if (!$test$plusargs("noreset")) begin
      #100;
      rst_n   = 1;
      presetn = 1;
    end
    else begin
      rst_n   = 1'bx;
      presetn = 1'bx;
    end

    // Synchronizers and the first register stages settle within 8 cycles
    repeat (8) @(posedge clk);
    checking = 1;
    repeat (400) @(posedge clk);
    if (!$test$plusargs("noreset")) begin
      apb_read(12'h000);
      apb_read(12'h010);
    end
    repeat (100) @(posedge clk);
    if (errors == 0)
      $display("XCHECK PASS after %0d cycles", cycle);
    else
      $display("XCHECK FAIL with %0d unknown values", errors);
    $finish;
  end

endmodule
