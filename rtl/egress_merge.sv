// ======================================================================
// egress_merge.sv -- joins forward and release beats
// ======================================================================

module egress_merge (
  input  logic         clk,
  input  logic         rst,

  // forward beats from the classifier
  input  logic         fwd_valid,
  input  logic         fwd_present,
  input  logic [255:0] fwd_data,
  input  logic [6:0]   fwd_flow,
  input  logic [26:0]  fwd_granule,
  input  logic [4:0]   fwd_first_lane,
  input  logic [4:0]   fwd_last_lane,
  input  logic         fwd_compare,
  input  logic [31:0]  fwd_offset,
  input  logic [15:0]  fwd_length,
  input  logic         fwd_last,

  // released beats, through the clamps
  input  logic         rel_valid,
  input  logic [255:0] rel_data,
  input  logic [6:0]   rel_flow,
  input  logic [26:0]  rel_granule,
  input  logic [4:0]   rel_first_lane,
  input  logic [4:0]   rel_last_lane,
  input  logic         rel_compare,
  input  logic [31:0]  rel_offset,
  input  logic [15:0]  rel_length,
  input  logic         rel_last,

  // clamp state of the switched domain, synchronized
  input  logic         sw_clamp_sync,

  // egress credits
  input  logic         credit_take_fwd,
  input  logic         credit_take_rel,
  input  logic [2:0]   credit_return_fwd,
  input  logic         release_window,
  input  logic         release_start,
  output logic         credit_ok,

  // granules of a piece cut by a power fault whose digests were replaced
  output logic [2:0]   cut_replaced,

  // digest tap
  output logic         tap_valid,
  output logic [6:0]   tap_flow,
  output logic [26:0]  tap_granule,
  output logic [255:0] tap_data,
  output logic [4:0]   tap_first_lane,
  output logic [4:0]   tap_last_lane,
  output logic         tap_compare,

  // egress stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [6:0]   out_flow,
  output logic [31:0]  out_offset,
  output logic [15:0]  out_length,
  output logic         out_last,

  // counter increments
  output logic [7:0]   count_forwarded_beats,
  output logic [7:0]   count_forwarded_segments,
  output logic [7:0]   count_released_beats,
  output logic [7:0]   count_release_compares
);

  // Egress slots are promised ahead. A beat takes one when it enters the
  // pipeline and gives it back when it reaches the output flops or is
  // dropped on the way, so the egress buffer can never overflow.
  localparam int CREDITS = 8;

  // ====================================================================
  // S3R: release beats from the clamps
  // ====================================================================

  // A capture from the clamps may be torn for up to three edges before
  // sw_clamp_sync is seen (power_control.sv). Released beats therefore
  // take this extra stage, so that they reach the tap and the egress
  // buffer three edges after the clamps, where S5 drops them once
  // sw_clamp_sync is seen. Forward beats skip it.
  logic         rel_stage_valid;
  logic [255:0] rel_stage_data;
  logic [6:0]   rel_stage_flow;
  logic [26:0]  rel_stage_granule;
  logic [4:0]   rel_stage_first_lane;
  logic [4:0]   rel_stage_last_lane;
  logic         rel_stage_compare;
  logic [31:0]  rel_stage_offset;
  logic [15:0]  rel_stage_length;
  logic         rel_stage_last;

  always_ff @(posedge clk) begin
    if (rst) rel_stage_valid <= 1'b0;
    else     rel_stage_valid <= rel_valid;
  end

  always_ff @(posedge clk) begin
    if (rel_valid) begin
      rel_stage_data       <= rel_data;
      rel_stage_flow       <= rel_flow;
      rel_stage_granule    <= rel_granule;
      rel_stage_first_lane <= rel_first_lane;
      rel_stage_last_lane  <= rel_last_lane;
      rel_stage_compare    <= rel_compare;
      rel_stage_offset     <= rel_offset;
      rel_stage_length     <= rel_length;
      rel_stage_last       <= rel_last;
    end
  end

  // ====================================================================
  // S4: merge
  // ====================================================================

  logic         s4_valid;
  logic         s4_release;
  logic [255:0] s4_data;
  logic [6:0]   s4_flow;
  logic [26:0]  s4_granule;
  logic [4:0]   s4_first_lane;
  logic [4:0]   s4_last_lane;
  logic         s4_compare;
  logic [31:0]  s4_offset;
  logic [15:0]  s4_length;
  logic         s4_last;

  // The data select is the early fwd_present, because release beats come
  // only while the classifier's S3 is empty. fwd_valid settles late in the
  // cycle and reaches just the valid flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid   <= 1'b0;
      s4_release <= 1'b0;
    end
    else begin
      s4_valid   <= fwd_valid || rel_stage_valid;
      s4_release <= !fwd_present;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_present) begin
      s4_data       <= fwd_data;
      s4_flow       <= fwd_flow;
      s4_granule    <= fwd_granule;
      s4_first_lane <= fwd_first_lane;
      s4_last_lane  <= fwd_last_lane;
      s4_compare    <= fwd_compare;
      s4_offset     <= fwd_offset;
      s4_length     <= fwd_length;
      s4_last       <= fwd_last;
    end
    else if (rel_stage_valid) begin
      s4_data       <= rel_stage_data;
      s4_flow       <= rel_stage_flow;
      s4_granule    <= rel_stage_granule;
      s4_first_lane <= rel_stage_first_lane;
      s4_last_lane  <= rel_stage_last_lane;
      s4_compare    <= rel_stage_compare;
      s4_offset     <= rel_stage_offset;
      s4_length     <= rel_stage_length;
      s4_last       <= rel_stage_last;
    end
  end

  // Lanes outside the beat's bytes leave as zeros, on egress and on the tap
  logic [31:0]  lane_mask;
  logic [255:0] masked_data;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_mask[lane]             = 5'(lane) >= s4_first_lane && 5'(lane) <= s4_last_lane;
      masked_data[8*lane +: 8]    = lane_mask[lane] ? s4_data[8*lane +: 8] : 8'd0;
    end
  end

  assign count_forwarded_beats    = 8'(s4_valid && !s4_release && !s4_compare);
  assign count_forwarded_segments = 8'(s4_valid && !s4_release && !s4_compare && s4_last);

  // ====================================================================
  // S5: digest tap and transport to the east edge
  // ====================================================================

  logic         s5_valid;
  logic         s5_release;
  logic         s5_compare;
  logic         s5_undo;
  logic [255:0] s5_data;
  logic [6:0]   s5_flow;
  logic [26:0]  s5_granule;
  logic [4:0]   s5_first_lane;
  logic [4:0]   s5_last_lane;
  logic [31:0]  s5_offset;
  logic [15:0]  s5_length;
  logic         s5_last;

  // A released piece cut by a power fault never leaves, but its beats have
  // passed the digest tap. A piece that started inside a granule had its
  // bytes XORed into that granule's digest, where the sender's resend
  // would XOR them a second time. The cut piece's first beat is therefore
  // sent to the tap once more, which cancels its share. Its later beats
  // start at lane 0; cut_replaced below counts them.
  logic         cut_valid;
  logic [255:0] cut_data;
  logic [6:0]   cut_flow;
  logic [31:0]  cut_offset;
  logic         undo_pending;
  logic [255:0] undo_data;
  logic [6:0]   undo_flow;
  logic [31:0]  undo_offset;
  logic         undo_issue;

  assign undo_issue = undo_pending && !s4_valid;

  always_ff @(posedge clk) begin
    if (rst)                                         undo_pending <= 1'b0;
    else if (cut_valid && cut_offset[4:0] != 5'd0)   undo_pending <= 1'b1;
    else if (undo_issue)                             undo_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cut_valid) begin
      undo_data   <= cut_data;
      undo_flow   <= cut_flow;
      undo_offset <= cut_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) s5_valid <= 1'b0;
    else     s5_valid <= s4_valid || undo_issue;
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_release    <= s4_release;
      s5_compare    <= s4_compare;
      s5_undo       <= 1'b0;
      s5_data       <= masked_data;
      s5_flow       <= s4_flow;
      s5_granule    <= s4_granule;
      s5_first_lane <= s4_first_lane;
      s5_last_lane  <= s4_last_lane;
      s5_offset     <= s4_offset;
      s5_length     <= s4_length;
      s5_last       <= s4_last;
    end
    else if (undo_issue) begin
      s5_release    <= 1'b1;
      s5_compare    <= 1'b0;
      s5_undo       <= 1'b1;
      s5_data       <= undo_data;
      s5_flow       <= undo_flow;
      s5_granule    <= undo_offset[31:5];
      s5_first_lane <= undo_offset[4:0];
      s5_last_lane  <= 5'd31;
    end
  end

  // Release beats still on their way when sw_clamp_sync rises are dropped
  // here, ahead of the tap and the egress buffer. Their credits come back
  // with release_in_flight.
  logic s5_pass;
  logic s5_release_pass;

  assign s5_pass         = s5_valid && !(s5_release && !s5_undo && sw_clamp_sync);
  assign s5_release_pass = s5_pass && s5_release && !s5_undo;

  assign count_release_compares = 8'(s5_release_pass && s5_compare);

  assign tap_valid      = s5_pass;
  assign tap_flow       = s5_flow;
  assign tap_granule    = s5_granule;
  assign tap_data       = s5_data;
  assign tap_first_lane = s5_first_lane;
  assign tap_last_lane  = s5_last_lane;
  assign tap_compare    = s5_compare;

  // ====================================================================
  // S6: egress buffer and output flops
  // ====================================================================

  logic       leave;
  logic       leave_release;
  logic [2:0] dropped;

  egress_buffer u_output (
    .clk           (clk),
    .rst           (rst),
    .push_valid    (s5_pass && !s5_compare && !s5_undo),
    .push_release  (s5_release),
    .push_data     (s5_data),
    .push_flow     (s5_flow),
    .push_offset   (s5_offset),
    .push_length   (s5_length),
    .push_last     (s5_last),
    .discard       (sw_clamp_sync),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_flow      (out_flow),
    .out_offset    (out_offset),
    .out_length    (out_length),
    .out_last      (out_last),
    .leave         (leave),
    .leave_release (leave_release),
    .dropped       (dropped),
    .cut_valid     (cut_valid),
    .cut_data      (cut_data),
    .cut_flow      (cut_flow),
    .cut_offset    (cut_offset)
  );

  assign count_released_beats = 8'(leave_release);

  // The cut piece's beats in the buffer passed the tap, and each one that
  // starts at lane 0 replaced the digest of the granule 8N below it. The
  // classifier shortens the flow's window by that many granules.
  always_ff @(posedge clk) begin
    if (rst || release_start) cut_replaced <= 3'd0;
    else if (cut_valid)       cut_replaced <= dropped - 3'(cut_offset[4:0] != 5'd0);
  end

  // ====================================================================
  // Credits
  // ====================================================================

  // A release take comes through the clamps, so it is counted three edges
  // after its capture, and dropped once sw_clamp_sync is seen, like the
  // other captures from the clamps (power_control.sv). While a release
  // runs, credit_ok keeps room for the three takes that may be on their
  // way without looking at them.
  logic [2:0] take_stage;
  logic       take_counted;

  always_ff @(posedge clk) begin
    if (rst) take_stage <= '0;
    else     take_stage <= {take_stage[1:0], credit_take_rel};
  end

  assign take_counted = take_stage[2] && !sw_clamp_sync;

  // credit_ok leaves room for one take in the cycle that it is seen, and
  // for the takes not yet counted. The beat leaving for the output flops
  // follows out_ready straight from the pin, so both sums are formed
  // without it and leave picks one at the end.
  logic [4:0] credits;
  logic [4:0] returned;
  logic [4:0] reserved;
  logic [4:0] credits_stay;
  logic [4:0] credits_leave;
  logic [4:0] available_stay;
  logic [4:0] available_leave;

  // A counted release credit is in flight until its beat passes S5, at
  // most two cycles. While sw_clamp_sync is high no beat passes S5, and
  // the credits in flight are returned in every cycle.
  logic [2:0] release_in_flight;
  logic       release_flush;

  assign release_flush = sw_clamp_sync && release_in_flight != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) release_in_flight <= 3'd0;
    else     release_in_flight <= (release_flush ? 3'd0 : release_in_flight) + 3'(take_counted) - 3'(s5_release_pass);
  end

  assign returned        = 5'(credit_return_fwd) + 5'(s4_valid && !s4_release && s4_compare)
                         + 5'(s5_release_pass && s5_compare) + 5'(dropped)
                         + 5'(release_flush ? release_in_flight : 3'd0);
  assign reserved        = release_window ? 5'd4 : 5'd2;
  assign available_stay  = credits + returned - 5'(take_counted);
  assign available_leave = available_stay + 5'd1;
  assign credits_stay    = available_stay - 5'(credit_take_fwd);
  assign credits_leave   = available_leave - 5'(credit_take_fwd);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits   <= 5'(CREDITS);
      credit_ok <= 1'b0;
    end
    else begin
      credits   <= leave ? credits_leave : credits_stay;
      credit_ok <= leave ? available_leave >= reserved : available_stay >= reserved;
    end
  end

  // ------------------------------------------------------------ checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fwd_present && rel_stage_valid));
      assert (!(credit_take_fwd && (release_window || take_stage != 3'd0)));
      assert (credits <= 5'(CREDITS));
      assert (!(undo_pending && cut_valid));
      assert (release_in_flight <= 3'd2);
      assert (!(take_stage != 3'd0 && !release_window && !sw_clamp_sync));
    end
  end

endmodule
