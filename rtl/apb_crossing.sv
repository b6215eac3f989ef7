// ======================================================================
// apb_crossing.sv -- toggle handshake between pclk and clk
// ======================================================================

module apb_crossing (
  input  logic        pclk,
  input  logic        prst,
  input  logic        rst_n,
  output logic        core_ready,
  input  logic        launch,
  input  logic [6:0]  launch_index,
  input  logic        launch_write,
  input  logic [6:0]  launch_data,
  input  logic [31:5] flow_offset,
  output logic        link_idle,
  output logic [31:0] response_data,

  input  logic        clk,
  input  logic        rst,
  input  logic        presetn,
  output logic        request,
  output logic [6:0]  request_index,
  output logic        request_write,
  output logic [6:0]  request_data,
  output logic [31:5] request_offset,
  input  logic        respond,
  input  logic [31:0] respond_data
);

  logic ack_toggle_q;

  // ------------------------------------------------------------ pclk side
  // The core counts as ready 4 pclk edges after rst_n rises, two in the
  // synchronizer and two in core_window_q, so core_ready is low for at least
  // the 4 pclk cycles that the register map promises. core_ready also falls
  // at once with rst_n, through the synchronizer's asynchronous assert, so no
  // core access can complete without an error once rst_n is low.
  logic       core_reset_n;
  logic [1:0] core_window_q;
  logic       link_reset_pclk;
  logic       request_toggle_q;
  logic [6:0] launch_index_q;
  logic       launch_write_q;
  logic [6:0] launch_data_q;
  logic       ack_sync;

  reset_sync u_core_reset_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .rst_n_out (core_reset_n)
  );

  always_ff @(posedge pclk) begin
    if (!core_reset_n) core_window_q <= 2'b00;
    else               core_window_q <= {core_window_q[0], 1'b1};
  end

  assign core_ready      = core_reset_n & core_window_q[1];
  assign link_reset_pclk = prst | ~core_ready;

  always_ff @(posedge pclk) begin
    if (link_reset_pclk) request_toggle_q <= 1'b0;
    else if (launch)     request_toggle_q <= ~request_toggle_q;
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      launch_index_q <= launch_index;
      launch_write_q <= launch_write;
      launch_data_q  <= launch_data;
    end
  end

  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (ack_toggle_q),
    .q   (ack_sync)
  );

  assign link_idle = ack_sync == request_toggle_q;

  // ------------------------------------------------------------ clk side
  // Request fields are held in the pclk flops until the acknowledge returns,
  // so they are captured here on the synchronized toggle alone.
  logic        apb_reset_n;
  logic        link_reset_clk;
  logic        request_sync;
  logic        request_seen_q;
  logic        new_request;
  logic        request_q;
  logic [6:0]  request_index_q;
  logic        request_write_q;
  logic [6:0]  request_data_q;
  logic [31:5] request_offset_q;
  logic [31:0] response_data_q;

  reset_sync u_apb_reset_sync (
    .clk       (clk),
    .arst_n    (presetn),
    .rst_n_out (apb_reset_n)
  );

  assign link_reset_clk = rst | ~apb_reset_n;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_toggle_q),
    .q   (request_sync)
  );

  assign new_request = request_sync ^ request_seen_q;

  always_ff @(posedge clk) begin
    if (link_reset_clk) begin
      request_seen_q <= 1'b0;
      request_q      <= 1'b0;
      ack_toggle_q   <= 1'b0;
    end
    else begin
      request_seen_q <= request_sync;

      if (new_request)
        request_q <= 1'b1;
      else if (respond)
        request_q <= 1'b0;

      if (respond)
        ack_toggle_q <= ~ack_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      request_index_q  <= launch_index_q;
      request_write_q  <= launch_write_q;
      request_data_q   <= launch_data_q;
      request_offset_q <= flow_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (respond)
      response_data_q <= respond_data;
  end

  assign request        = request_q;
  assign request_index  = request_index_q;
  assign request_write  = request_write_q;
  assign request_data   = request_data_q;
  assign request_offset = request_offset_q;
  assign response_data  = response_data_q;

  // ------------------------------------------------------------ checks
  always_ff @(posedge pclk) begin
    if (!link_reset_pclk && launch) begin
      assert (link_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (!link_reset_clk) begin
      assert (!(new_request && request_q));
      assert (!respond || request_q);
    end
  end

endmodule
