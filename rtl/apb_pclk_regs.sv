// ======================================================================
// apb_pclk_regs.sv -- APB slave and pclk register file
// ======================================================================

module apb_pclk_regs #(
  parameter int DIGEST_BANKS = 4
) (
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [31:5] flow_offset,

  input  logic        core_ready,
  output logic        launch,
  output logic [6:0]  launch_index,
  output logic        launch_write,
  output logic [6:0]  launch_data,
  input  logic        link_idle,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE     = 32'h464E_0001;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd127, 8'd127, 4'd0, 4'(DIGEST_BANKS)};

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        waiting_q;
  logic [31:5] flow_offset_q;
  logic        settled_q;

  // ------------------------------------------------------------ decode
  logic       setup;
  logic       orphan;
  logic [9:0] word;
  logic       aligned;
  logic       id_hit;
  logic       config_hit;
  logic       offset_hit;
  logic       core_hit;
  logic       pclk_hit;

  assign setup   = apb_psel & ~apb_penable;
  assign word    = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;

  assign id_hit     = aligned && word == 10'h000;
  assign config_hit = aligned && word == 10'h001;
  assign offset_hit = aligned && word == 10'h002;
  assign pclk_hit   = id_hit | config_hit | offset_hit;

  // FLOW_CMD, STATUS, BIST_CTRL, BIST_FAIL, DROP0..3, COUNT0..13
  assign core_hit = aligned && (word inside {[10'h003:10'h006], [10'h010:10'h013], [10'h040:10'h04D]});

  // An access phase whose setup phase fell inside presetn was never seen,
  // so it is ended with an error instead of being left to hang. A setup
  // phase on the first edge out of reset also ends with an error, which
  // gives every access that starts within 2 pclk cycles of presetn rising
  // the same answer.
  assign orphan = apb_psel & apb_penable & ~pready_q & ~waiting_q;

  // ------------------------------------------------------------ launch
  assign launch       = setup & settled_q & core_hit & core_ready;
  assign launch_index = apb_paddr[8:2];
  assign launch_write = apb_pwrite;
  assign launch_data  = apb_pwdata[6:0];

  // ------------------------------------------------------------ response
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = '0;

    if (waiting_q) begin
      if (!core_ready) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end
      else if (link_idle) begin
        respond      = 1'b1;
        respond_data = response_data;
      end
    end
    else if (setup) begin
      if (!settled_q) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end
      else if (pclk_hit) begin
        respond = 1'b1;
        if (id_hit)     respond_data = ID_VALUE;
        if (config_hit) respond_data = CONFIG_VALUE;
        if (offset_hit) respond_data = {flow_offset_q, 5'd0};
      end
      else if (!core_hit || !core_ready) begin
        respond       = 1'b1;
        respond_error = 1'b1;
      end
    end
    else if (orphan) begin
      respond       = 1'b1;
      respond_error = 1'b1;
    end
  end

  // ------------------------------------------------------------ registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      pready_q      <= 1'b0;
      pslverr_q     <= 1'b0;
      prdata_q      <= '0;
      waiting_q     <= 1'b0;
      flow_offset_q <= '0;
      settled_q     <= 1'b0;
    end
    else begin
      settled_q <= 1'b1;

      pready_q  <= respond;
      pslverr_q <= respond_error;
      prdata_q  <= respond_data;

      if (launch)
        waiting_q <= 1'b1;
      else if (respond)
        waiting_q <= 1'b0;

      if (setup && settled_q && offset_hit && apb_pwrite)
        flow_offset_q <= apb_pwdata[31:5];
    end
  end

  // pready falls with presetn at once, ahead of the synchronous reset, so no
  // transfer completes while presetn is low.
  assign apb_pready  = pready_q & ~prst;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;
  assign flow_offset = flow_offset_q;

endmodule
