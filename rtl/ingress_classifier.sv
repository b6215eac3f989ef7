// ======================================================================
// ingress_classifier.sv -- ingress, flow context and segment classes
// ======================================================================

module ingress_classifier #(
  parameter int DIGEST_BANKS = 4,
  parameter int FILL_BITS    = $clog2(8 * DIGEST_BANKS) + 1
) (
  input  logic         clk,
  input  logic         rst,

  // ingress stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [6:0]   in_flow,
  input  logic [31:0]  in_offset,
  input  logic [15:0]  in_length,
  input  logic         in_last,

  // forward beats to the merge
  output logic         fwd_valid,
  output logic         fwd_present,
  output logic [255:0] fwd_data,
  output logic [6:0]   fwd_flow,
  output logic [26:0]  fwd_granule,
  output logic [4:0]   fwd_first_lane,
  output logic [4:0]   fwd_last_lane,
  output logic         fwd_compare,
  output logic [31:0]  fwd_offset,
  output logic [15:0]  fwd_length,
  output logic         fwd_last,

  // egress credits and digest back-pressure
  output logic         credit_take,
  output logic [2:0]   credit_return,
  input  logic         credit_ok,
  input  logic         digest_busy,
  input  logic         drop_valid,
  input  logic [6:0]   drop_flow,

  // hold requests
  output logic         hold_valid,
  output logic         hold_first,
  output logic         hold_last,
  output logic [6:0]   hold_flow,
  output logic [26:0]  hold_granule,
  output logic [255:0] hold_data,
  output logic [31:0]  hold_offset,
  output logic [31:0]  hold_end,
  output logic [31:0]  hold_expected,
  output logic [3:0]   hold_blocks,
  output logic         hold_list_valid,
  output logic         hold_prepend,
  output logic [6:0]   hold_head,
  output logic [6:0]   hold_tail,
  output logic [17:0]  hold_head_offset,

  // hold answers
  input  logic         answer_valid,
  input  logic         answer_held,
  input  logic         answer_no_block,
  input  logic [6:0]   answer_flow,
  input  logic [31:0]  answer_expected,
  input  logic [6:0]   answer_head,
  input  logic [6:0]   answer_tail,
  input  logic [17:0]  answer_head_offset,

  // release and list free requests
  output logic         release_start,
  output logic         release_free,
  output logic [6:0]   release_flow,
  output logic [31:0]  release_expected,
  output logic [FILL_BITS-1:0] release_fill,
  output logic [6:0]   release_head,
  output logic [6:0]   release_tail,
  output logic         release_drop,
  input  logic         release_done,
  input  logic [31:0]  release_new_expected,
  input  logic [FILL_BITS-1:0] release_new_fill,
  input  logic         release_new_list_valid,
  input  logic [6:0]   release_new_head,
  input  logic [17:0]  release_new_head_offset,
  input  logic         release_progress,
  output logic         release_window,
  input  logic [2:0]   cut_replaced,

  // power control
  input  logic         sw_hold_stop,
  input  logic         sw_clamp_sync,
  input  logic         sw_list_clear,
  output logic         core_hold_idle,
  output logic [3:0]   pieces_added,

  // flow commands and status
  input  logic         cmd_valid,
  input  logic [6:0]   cmd_flow,
  input  logic [31:5]  cmd_offset,
  output logic         cmd_done,
  output logic         init_done,
  input  logic         bist_start,
  output logic         bist_allow,
  output logic [127:0] drop_bits,

  // events
  output logic         segment_event_valid,
  output logic [6:0]   segment_event_flow,
  output logic [3:0]   segment_event_code,
  output logic [31:0]  segment_event_offset,
  output logic         answer_event_valid,
  output logic [6:0]   answer_event_flow,
  output logic [3:0]   answer_event_code,
  output logic [31:0]  answer_event_offset,

  // counter increments
  output logic [7:0]   count_overlap_beats,
  output logic [7:0]   count_unchecked_bytes,
  output logic [7:0]   count_discarded_beats,
  output logic [7:0]   count_held_segments,
  output logic [7:0]   count_early_dropped,

  // context macro test port
  input  logic         ctx_test_sel,
  input  logic         ctx_test_ce,
  input  logic         ctx_test_we,
  input  logic [6:0]   ctx_test_addr,
  input  logic         ctx_test_wbit,
  output logic [63:0]  ctx_test_rdata
);

  // Context word: expected offset [31:0], head block [38:32], tail block
  // [45:39], low 18 bits of the head piece's offset [63:46].
  localparam logic [3:0] EVENT_NO_BLOCK   = 4'd2;
  localparam logic [3:0] EVENT_WINDOW     = 4'd3;
  localparam logic [3:0] EVENT_NO_PLACE   = 4'd4;
  localparam logic [3:0] EVENT_DOMAIN_OFF = 4'd5;
  localparam logic [3:0] EVENT_DISCARDED  = 4'd8;

  // A flow command waits this long after the pipeline is empty, so that
  // every compare already sent to the digest engine has reported. The
  // figure covers S4 and S5, a full bank queue of 12 requests at two port
  // cycles each and the compare itself, with margin.
  localparam int DIGEST_DRAIN = 48;

  localparam logic [31:0] HOLD_WINDOW = 32'h0001_0000;

  // The compare window is 8 granules per digest bank
  localparam int WINDOW = 8 * DIGEST_BANKS;

  typedef logic [FILL_BITS-1:0] fill_t;

  typedef enum logic [3:0] {
    SWEEP,
    BIST,
    RUN,
    RELEASE_DRAIN,
    RELEASE_WAIT,
    RELEASE_APPLY,
    RELEASE_HOLD,
    COMMAND_DRAIN,
    COMMAND_READ,
    COMMAND_CAPTURE,
    COMMAND_FREE,
    COMMAND_WRITE
  } state_t;

  typedef enum logic [1:0] {
    CLASS_DISCARD,
    CLASS_PASS,
    CLASS_EARLY
  } class_t;

  state_t state;

  // ====================================================================
  // Ingress buffer and issue
  // ====================================================================

  logic         head_valid;
  logic         head_first;
  logic         head_fenced;
  logic         head_last;
  logic [6:0]   head_flow;
  logic [31:0]  head_offset;
  logic [15:0]  head_length;
  logic [2:0]   head_slot;
  logic         issue;
  logic         retire;
  logic         rewind;
  logic [2:0]   s2_slot;
  logic [255:0] buffer_data;
  logic         command_pending;
  logic         buffer_fence;
  logic         buffer_segment_open;

  ingress_buffer u_buffer (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_flow         (in_flow),
    .in_offset       (in_offset),
    .in_length       (in_length),
    .in_last         (in_last),
    .ready_allow     (state == RUN),
    .command_pending (command_pending),
    .fence           (buffer_fence),
    .segment_open    (buffer_segment_open),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_fenced     (head_fenced),
    .head_last       (head_last),
    .head_flow       (head_flow),
    .head_offset     (head_offset),
    .head_length     (head_length),
    .head_slot       (head_slot),
    .issue           (issue),
    .retire          (retire),
    .rewind          (rewind),
    .read_slot       (s2_slot),
    .read_data       (buffer_data)
  );

  logic       digest_busy_q;
  logic [2:0] queue_count;
  logic       s1_valid;
  logic       s1_first;
  logic       s2_valid;
  logic       s2_first;

  always_ff @(posedge clk) begin
    if (rst) digest_busy_q <= 1'b0;
    else     digest_busy_q <= digest_busy;
  end

  // One queue entry is kept free for answers and release results, which
  // take the second push port.
  logic first_room;

  assign first_room = 3'(queue_count) + 3'(s1_valid && s1_first) + 3'(s2_valid && s2_first) <= 3'd2;

  assign issue = state == RUN
                 && head_valid
                 && credit_ok
                 && !digest_busy_q
                 && !(command_pending && head_first && head_fenced)
                 && (!head_first || first_room);

  // Credits are taken at issue and given back a cycle later for beats
  // squashed or dropped on the way, which keeps rewind off the credit path.
  assign credit_take = issue;

  // ====================================================================
  // Context macro port
  // ====================================================================

  logic [6:0]  sweep_index;
  logic        read_context;
  logic        drain_context;
  logic        queue_drain_valid;
  logic [6:0]  queue_drain_flow;
  logic [63:0] queue_drain_word;
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [6:0]  command_flow_q;

  // A read for the issued first beat or for a flow command takes the port.
  // The write-back queue drains in every other cycle.
  assign read_context  = (issue && head_first) || state == COMMAND_READ;
  assign drain_context = queue_drain_valid && !read_context && state != SWEEP && state != BIST;

  always_comb begin
    ram_ce    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = head_flow;
    ram_wdata = queue_drain_word;
    if (state == SWEEP) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = sweep_index;
      ram_wdata = '0;
    end
    else if (read_context) begin
      ram_ce   = 1'b1;
      ram_addr = state == COMMAND_READ ? command_flow_q : head_flow;
    end
    else if (drain_context) begin
      ram_ce   = 1'b1;
      ram_we   = 1'b1;
      ram_addr = queue_drain_flow;
    end
  end

  sram_128x64 u_context_ram (
    .clk       (clk),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata),
    .test_sel  (ctx_test_sel),
    .test_ce   (ctx_test_ce),
    .test_we   (ctx_test_we),
    .test_addr (ctx_test_addr),
    .test_wbit (ctx_test_wbit)
  );

  assign ctx_test_rdata = ram_rdata;

  // ====================================================================
  // Write-back queue and bypass register
  // ====================================================================

  logic        push_a;
  logic [6:0]  push_a_flow;
  logic [63:0] push_a_word;
  logic        push_b;
  logic [6:0]  push_b_flow;
  logic [63:0] push_b_word;
  logic [6:0]  lookup_flow;
  logic        lookup_hit;
  logic [63:0] lookup_word;
  logic        sweep_clear;
  logic [6:0]  s1_flow;

  assign lookup_flow = state == COMMAND_CAPTURE ? command_flow_q : s1_flow;

  context_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .clear       (sweep_clear),
    .push_a      (push_a),
    .push_a_flow (push_a_flow),
    .push_a_word (push_a_word),
    .push_b      (push_b),
    .push_b_flow (push_b_flow),
    .push_b_word (push_b_word),
    .lookup_flow (lookup_flow),
    .lookup_hit  (lookup_hit),
    .lookup_word (lookup_word),
    .drain       (drain_context),
    .drain_valid (queue_drain_valid),
    .drain_flow  (queue_drain_flow),
    .drain_word  (queue_drain_word),
    .count       (queue_count)
  );

  // The bypass register holds the context that the last classified segment
  // left, which is newer than any copy in the queue or the macro.
  logic        bypass_valid;
  logic [6:0]  bypass_flow;
  logic [63:0] bypass_word;
  logic [63:0] bypass_next;

  // Second push port, shared by answers, release results and commands.
  // Room is kept for any S2 first beat that may push, which takes the
  // classification result off this path.
  logic        room_b;
  logic        room_idle;
  logic        release_apply;
  logic        command_apply;
  logic        push_a_possible;

  assign room_b = 3'(queue_count) + 3'(push_a_possible) <= 3'd3;

  // Release results and commands are written while S1 and S2 are empty,
  // so their room test leaves out S2 and with it the drop flag read.
  assign room_idle = queue_count <= 3'd3;

  // ====================================================================
  // Flow state vectors
  // ====================================================================

  logic [127:0]      list_valid;
  logic [127:0]      drop_vector;
  fill_t [127:0]     fill;

  assign drop_bits = drop_vector;

  fill_t      fill_read;
  logic [6:0] release_flow_q;
  logic [6:0] s2_flow;

  assign fill_read = fill[state == RELEASE_DRAIN ? release_flow_q : s2_flow];

  // ====================================================================
  // S1: context read
  // ====================================================================

  logic        s1_last;
  logic [31:0] s1_offset;
  logic [15:0] s1_length;
  logic [2:0]  s1_slot;

  always_ff @(posedge clk) begin
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= issue && !rewind;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_first  <= head_first;
      s1_last   <= head_last;
      s1_flow   <= head_flow;
      s1_offset <= head_offset;
      s1_length <= head_length;
      s1_slot   <= head_slot;
    end
  end

  // Segment sizes, computed here to keep them off the classification loop
  logic [31:0] s1_end;
  logic [4:0]  s1_last_lane;
  logic [26:0] s1_end_ceiling;
  logic [5:0]  s1_beats;
  logic [3:0]  s1_blocks;
  logic [63:0] s1_context;
  logic        s1_use_bypass;

  assign s1_end          = s1_offset + 32'(s1_length);
  assign s1_last_lane    = s1_end[4:0] - 5'd1;
  assign s1_end_ceiling  = s1_end[31:5] + 27'(|s1_end[4:0]);
  assign s1_beats        = 6'((17'(s1_offset[4:0]) + 17'(s1_length) + 17'd31) >> 5);
  assign s1_blocks       = 4'((7'(s1_beats) + 7'd3) >> 2);
  assign s1_context      = lookup_hit ? lookup_word : ram_rdata;
  assign s1_use_bypass   = s2_valid && s2_first ? s2_flow == s1_flow : bypass_valid && bypass_flow == s1_flow;

  // ====================================================================
  // S2: classification
  // ====================================================================

  logic        s2_last;
  logic [31:0] s2_offset;
  logic [31:0] s2_end;
  logic [26:0] s2_end_ceiling;
  logic [4:0]  s2_last_lane;
  logic [3:0]  s2_blocks;
  logic        s2_use_bypass;
  logic        s2_same_ahead;
  logic [63:0] s2_context;

  always_ff @(posedge clk) begin
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid && !rewind;
  end

  always_ff @(posedge clk) begin
    s2_first       <= s1_first;
    s2_last        <= s1_last;
    s2_flow        <= s1_flow;
    s2_offset      <= s1_offset;
    s2_end         <= s1_end;
    s2_end_ceiling <= s1_end_ceiling;
    s2_last_lane   <= s1_last_lane;
    s2_blocks      <= s1_blocks;
    s2_slot        <= s1_slot;
    s2_use_bypass  <= s1_use_bypass;
    s2_same_ahead  <= s2_flow == s1_flow;
  end

  // The macro's read data is valid only in the cycle after the read
  always_ff @(posedge clk) begin
    if (s1_valid && s1_first) s2_context <= s1_context;
  end

  // Drop flag of the S2 flow, read in S1 with the flag writes of that cycle
  // applied, so that it equals the vector in S2.
  logic s2_dropped;

  always_ff @(posedge clk) begin
    if (rst || sweep_clear)
      s2_dropped <= 1'b0;
    else
      s2_dropped <= (drop_vector[s1_flow] || (drop_valid && drop_flow == s1_flow)) && !(command_apply && command_flow_q == s1_flow);
  end

  // -------------------------------------------------- classification loop
  // Bypass select, serial compare, class and next expected offset form the
  // block's longest loop. Everything else here hangs off it.
  logic [63:0] context_word;
  logic [31:0] expected;
  logic [6:0]  context_head;
  logic [6:0]  context_tail;
  logic [17:0] context_head_offset;
  logic [31:0] offset_diff;
  logic [31:0] end_diff;
  logic        in_order;
  logic        starts_before;
  logic        end_after;
  logic        dropped;
  logic        listed;
  logic        forward_segment;
  logic        early;
  logic [31:0] expected_next;

  assign context_word        = s2_use_bypass ? bypass_word : s2_context;
  assign expected            = context_word[31:0];
  assign context_head        = context_word[38:32];
  assign context_tail        = context_word[45:39];
  assign context_head_offset = context_word[63:46];

  assign dropped         = s2_dropped;
  assign listed          = list_valid[s2_flow] && !sw_list_clear;
  assign offset_diff     = s2_offset - expected;
  assign end_diff        = s2_end - expected;
  assign in_order        = s2_offset == expected;
  assign starts_before   = offset_diff[31];
  assign end_after       = !end_diff[31] && end_diff != 32'd0;
  assign forward_segment = !dropped && (in_order || (starts_before && end_after));
  assign early           = !dropped && !in_order && !starts_before;
  assign expected_next   = forward_segment ? s2_end : expected;

  // -------------------------------------------------- release test
  // The head piece's offset is kept to 18 bits, which the hold window
  // makes safe for a serial compare.
  logic [17:0] reach_diff;
  logic        reach;
  logic [17:0] prepend_diff;

  assign reach_diff   = s2_end[17:0] - context_head_offset;
  assign reach        = listed && forward_segment && !reach_diff[17];
  assign prepend_diff = context_head_offset - s2_end[17:0];

  // -------------------------------------------------- beat plan
  logic [26:0] expected_ceiling;
  logic [26:0] below_wide;
  logic [26:0] top_wide;
  logic [26:0] delta_wide;
  logic [6:0]  below_count;
  logic [6:0]  window_top;
  fill_t       fill_delta;

  assign expected_ceiling = expected[31:5] + 27'(|expected[4:0]);
  assign below_wide       = expected[31:5] - s2_offset[31:5];
  assign top_wide         = expected_ceiling - s2_offset[31:5];
  assign delta_wide       = s2_end_ceiling - expected_ceiling;
  assign below_count      = |below_wide[26:7] ? 7'd127 : below_wide[6:0];
  assign window_top       = |top_wide[26:7] ? 7'd127 : top_wide[6:0];
  assign fill_delta       = |delta_wide[26:FILL_BITS-1] ? FILL_BITS'(WINDOW) : FILL_BITS'(delta_wide[FILL_BITS-2:0]);

  // -------------------------------------------------- holds in flight
  logic [3:0]       pending_valid;
  logic [3:0][6:0]  pending_flow;
  logic [3:0][31:0] pending_offset;
  logic [3:0][3:0]  pending_blocks;
  logic [2:0]       pending_count;
  logic             pending_push;
  logic             pending_drop;
  logic             pending_hit;
  logic             answer_recent;
  logic [6:0]       answer_recent_flow;
  logic             s3_valid;
  logic             s3_first;
  logic             s3_last;
  logic [6:0]       s3_flow;
  class_t           segment_class;

  logic s3_early_start;

  assign s3_early_start = s3_valid && s3_first && segment_class == CLASS_EARLY;

  always_comb begin
    pending_hit = (s2_same_ahead && s3_early_start) || (answer_recent && answer_recent_flow == s2_flow);
    for (int entry = 0; entry < 4; entry++) begin
      if (pending_valid[entry] && pending_flow[entry] == s2_flow) pending_hit = 1'b1;
    end
  end

  // -------------------------------------------------- replay and release
  // A first beat that can't be classified now goes back to the buffer with
  // everything behind it. An early segment also waits while the hold
  // manager is full or has just taken a one-beat segment.
  logic replay_early;
  logic replay;
  logic release_request;
  logic segment_reach;
  logic classify;

  assign replay_early    = early && (3'(pending_count) + 3'(s3_early_start) >= 3'd4 || (s3_early_start && s3_last));
  assign replay          = s2_valid && s2_first && (pending_hit || replay_early);
  assign classify        = s2_valid && s2_first;
  assign release_request = state == RUN && s2_valid && s2_last && !replay && (s2_first ? reach : segment_reach);
  assign rewind          = replay || release_request;
  assign retire          = s2_valid && !replay;

  // -------------------------------------------------- bypass and queue
  logic bypass_from_s2;

  assign bypass_from_s2  = s2_valid && s2_first && !pending_hit;
  assign push_a_possible = bypass_from_s2 && !dropped;
  assign bypass_next    = {context_head_offset, context_tail, context_head, expected_next};

  assign push_a      = bypass_from_s2 && forward_segment;
  assign push_a_flow = s2_flow;
  assign push_a_word = bypass_next;

  // ====================================================================
  // S3: beat plan, forward transport and hold requests
  // ====================================================================

  logic [255:0] s3_data;
  logic [6:0]   s3_index;
  logic [26:0]  s3_granule;

  always_ff @(posedge clk) begin
    if (rst) s3_valid <= 1'b0;
    else     s3_valid <= retire;
  end

  // A replayed beat leaves S3 invalid, so these load on any S2 beat
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_first   <= s2_first;
      s3_last    <= s2_last;
      s3_flow    <= s2_flow;
      s3_data    <= buffer_data;
      s3_index   <= s2_first ? 7'd0 : s3_index + 7'd1;
      s3_granule <= s2_first ? s2_offset[31:5] : s3_granule + 27'd1;
    end
  end

  // Segment registers, loaded with the first beat
  logic        segment_overlap;
  logic        segment_forward;
  logic [31:0] segment_offset;
  logic [31:0] segment_end;
  logic [31:0] segment_expected;
  logic [15:0] segment_out_length;
  logic [4:0]  segment_last_lane;
  logic [6:0]  segment_below_count;
  logic [6:0]  segment_window_top;
  fill_t       segment_fill_delta;
  fill_t       segment_fill_before;
  logic        segment_list_valid;
  logic [6:0]  segment_head;
  logic [6:0]  segment_tail;
  logic [17:0] segment_head_offset;
  logic        segment_window_ok;
  logic        segment_prepend;
  logic [3:0]  segment_blocks;
  logic        segment_hold_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_class <= CLASS_DISCARD;
      segment_reach <= 1'b0;
    end
    else if (classify) begin
      segment_class <= dropped ? CLASS_DISCARD : early ? CLASS_EARLY : CLASS_PASS;
      segment_reach <= reach;
    end
    else if (sw_list_clear) begin
      segment_reach <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (classify) begin
      segment_overlap     <= starts_before;
      segment_forward     <= forward_segment;
      segment_offset      <= s2_offset;
      segment_end         <= s2_end;
      segment_expected    <= expected;
      segment_out_length  <= end_diff[15:0];
      segment_last_lane   <= s2_last_lane;
      segment_below_count <= below_count;
      segment_window_top  <= window_top;
      segment_fill_delta  <= fill_delta;
      segment_list_valid  <= listed;
      segment_head        <= context_head;
      segment_tail        <= context_tail;
      segment_head_offset <= context_head_offset;
      segment_window_ok   <= end_diff <= HOLD_WINDOW;
      segment_prepend     <= listed && !prepend_diff[17];
      segment_blocks      <= s2_blocks;
    end
  end

  // -------------------------------------------------- compare window
  logic [FILL_BITS:0] fill_sum;
  fill_t              fill_after;
  logic [6:0]         window_start;

  assign fill_sum     = (FILL_BITS + 1)'(segment_fill_before) + (FILL_BITS + 1)'(segment_fill_delta);
  assign fill_after   = fill_sum >= (FILL_BITS + 1)'(WINDOW) ? FILL_BITS'(WINDOW) : fill_sum[FILL_BITS-1:0];
  assign window_start = segment_window_top > 7'(segment_fill_before) ? segment_window_top - 7'(segment_fill_before) : 7'd0;

  // -------------------------------------------------- beat split
  logic [4:0] first_lane;
  logic [4:0] last_lane;
  logic       beat_compare;
  logic       beat_forward;
  logic [4:0] beat_first_lane;
  logic [5:0] beat_unchecked;

  assign first_lane = s3_first ? segment_offset[4:0] : 5'd0;
  assign last_lane  = s3_last ? segment_last_lane : 5'd31;

  beat_split u_split (
    .index              (s3_index),
    .first_lane         (first_lane),
    .last_lane          (last_lane),
    .below_count        (segment_below_count),
    .window_start       (window_start),
    .expected_lane      (segment_expected[4:0]),
    .compare            (beat_compare),
    .forward            (beat_forward),
    .forward_first_lane (beat_first_lane),
    .unchecked_bytes    (beat_unchecked)
  );

  logic s3_pass;
  logic s3_send;
  logic fill_update;

  assign s3_pass     = s3_valid && segment_class == CLASS_PASS;
  assign s3_send     = s3_pass && (beat_forward || beat_compare);
  assign fill_update = s3_pass && s3_first && segment_forward;

  // Every beat of a segment uses the fill count from before its first
  // beat. A first beat right behind one of its own flow takes the count
  // that the beat ahead writes at the same edge.
  always_ff @(posedge clk) begin
    if (classify) segment_fill_before <= s2_same_ahead && fill_update ? fill_after : fill_read;
  end

  assign fwd_valid      = s3_send;
  assign fwd_present    = s3_valid;
  assign fwd_data       = s3_data;
  assign fwd_flow       = s3_flow;
  assign fwd_granule    = s3_granule;
  assign fwd_first_lane = beat_first_lane;
  assign fwd_last_lane  = last_lane;
  assign fwd_compare    = beat_compare;
  assign fwd_offset     = segment_expected;
  assign fwd_length     = segment_out_length;
  assign fwd_last       = s3_last;

  // -------------------------------------------------- hold requests
  logic domain_closed;
  logic hold_go_now;
  logic hold_go;
  logic early_drop;

  assign domain_closed = sw_hold_stop || sw_clamp_sync;
  assign hold_go_now   = segment_window_ok && !domain_closed;
  assign hold_go       = s3_first ? hold_go_now : segment_hold_go;
  assign early_drop    = s3_early_start && !hold_go_now;
  assign pending_push  = s3_early_start && hold_go_now;

  always_ff @(posedge clk) begin
    if (rst || sw_clamp_sync)      segment_hold_go <= 1'b0;
    else if (s3_valid && s3_first) segment_hold_go <= hold_go_now;
  end

  assign hold_valid       = s3_valid && segment_class == CLASS_EARLY && hold_go;
  assign hold_first       = s3_first;
  assign hold_last        = s3_last;
  assign hold_flow        = s3_flow;
  assign hold_granule     = s3_granule;
  assign hold_data        = s3_data;
  assign hold_offset      = segment_offset;
  assign hold_end         = segment_end;
  assign hold_expected    = segment_expected;
  assign hold_blocks      = segment_blocks;
  assign hold_list_valid  = segment_list_valid;
  assign hold_prepend     = segment_prepend;
  assign hold_head        = segment_head;
  assign hold_tail        = segment_tail;
  assign hold_head_offset = segment_head_offset;

  // -------------------------------------------------- credits
  logic [2:0] squashed;

  assign squashed = rewind ? 3'(s1_valid) + 3'(replay) + 3'(issue) : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) credit_return <= '0;
    else     credit_return <= squashed + 3'(s3_valid && !s3_send);
  end

  // ====================================================================
  // Hold answers
  // ====================================================================

  // Answers come from the clamps. They pass two stages before answer_q,
  // so that none is applied before sw_clamp_sync could be seen
  // (power_control.sv). The segment offset for events is kept with the
  // holds in flight instead.
  typedef struct packed {
    logic        held;
    logic        no_block;
    logic [6:0]  flow;
    logic [31:0] expected;
    logic [6:0]  head;
    logic [6:0]  tail;
    logic [17:0] head_offset;
  } answer_t;

  logic [1:0]    answer_stage_valid;
  answer_t [1:0] answer_stage;

  always_ff @(posedge clk) begin
    if (rst) answer_stage_valid <= '0;
    else     answer_stage_valid <= {answer_stage_valid[0], answer_valid};
  end

  always_ff @(posedge clk) begin
    if (answer_valid)
      answer_stage[0] <= '{answer_held, answer_no_block, answer_flow, answer_expected,
                           answer_head, answer_tail, answer_head_offset};
    if (answer_stage_valid[0])
      answer_stage[1] <= answer_stage[0];
  end

  logic        answer_q_valid;
  logic        answer_q_held;
  logic        answer_q_no_block;
  logic [6:0]  answer_q_flow;
  logic [31:0] answer_q_expected;
  logic [6:0]  answer_q_head;
  logic [6:0]  answer_q_tail;
  logic [17:0] answer_q_head_offset;
  logic        answer_apply;

  assign answer_apply   = answer_q_valid && room_b && !release_apply && !command_apply && !sw_clamp_sync;

  always_ff @(posedge clk) begin
    if (rst || sw_clamp_sync)       answer_q_valid <= 1'b0;
    else if (answer_stage_valid[1]) answer_q_valid <= 1'b1;
    else if (answer_apply)          answer_q_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (answer_stage_valid[1]) begin
      answer_q_held        <= answer_stage[1].held;
      answer_q_no_block    <= answer_stage[1].no_block;
      answer_q_flow        <= answer_stage[1].flow;
      answer_q_expected    <= answer_stage[1].expected;
      answer_q_head        <= answer_stage[1].head;
      answer_q_tail        <= answer_stage[1].tail;
      answer_q_head_offset <= answer_stage[1].head_offset;
    end
  end

  // The flow of an answer stays blocked for one more cycle after its context
  // is pushed, because a beat in S1 in the push cycle looked the queue up
  // without it.
  always_ff @(posedge clk) begin
    if (rst) answer_recent <= 1'b0;
    else     answer_recent <= answer_apply;
  end

  always_ff @(posedge clk) begin
    answer_recent_flow <= answer_q_flow;
  end

  // Holds in flight, oldest at entry 0. Once the clamps are seen closed,
  // every hold still unanswered is dropped, one a cycle, with event 5.
  assign pending_drop = sw_clamp_sync && pending_valid[0];

  always_ff @(posedge clk) begin
    if (rst || sweep_clear) begin
      pending_valid <= '0;
    end
    else begin
      logic [3:0]       next_valid;
      logic [3:0][6:0]  next_flow;
      logic [3:0][31:0] next_offset;
      logic [3:0][3:0]  next_blocks;

      next_valid  = pending_valid;
      next_flow   = pending_flow;
      next_offset = pending_offset;
      next_blocks = pending_blocks;
      if (answer_apply || pending_drop) begin
        next_valid  = next_valid >> 1;
        next_flow   = next_flow >> 7;
        next_offset = next_offset >> 32;
        next_blocks = next_blocks >> 4;
      end
      if (pending_push) begin
        for (int entry = 3; entry >= 0; entry--) begin
          if (!next_valid[entry] && (entry == 0 || next_valid[entry - 1])) begin
            next_valid[entry]  = 1'b1;
            next_flow[entry]   = s3_flow;
            next_offset[entry] = segment_offset;
            next_blocks[entry] = segment_blocks;
          end
        end
      end
      pending_valid  <= next_valid;
      pending_flow   <= next_flow;
      pending_offset <= next_offset;
      pending_blocks <= next_blocks;
    end
  end

  assign pieces_added = answer_apply && answer_q_held ? pending_blocks[0] : 4'd0;

  always_comb begin
    pending_count = '0;
    for (int entry = 0; entry < 4; entry++) pending_count = pending_count + 3'(pending_valid[entry]);
  end

  // ====================================================================
  // Sequencer: sweep, BIST, releases and flow commands
  // ====================================================================

  logic [5:0]  drain_timer;
  logic [63:0] command_context;
  logic        start_pulse;
  logic        start_free;
  logic [31:0] result_expected;
  fill_t       result_fill;
  logic        result_list_valid;
  logic [6:0]  result_head;
  logic [17:0] result_head_offset;
  logic [6:0]  request_flow;
  logic [31:0] request_expected;
  logic [6:0]  request_head;
  logic [6:0]  request_tail;
  logic        pipeline_empty;
  logic        command_boundary;

  assign pipeline_empty   = !s1_valid && !s2_valid && !s3_valid;
  assign command_boundary = buffer_fence && !buffer_segment_open && (!head_valid || (head_first && head_fenced));
  assign release_apply    = state == RELEASE_APPLY && room_idle;
  assign command_apply    = state == COMMAND_WRITE && room_idle;

  // Results come from the clamps. Each is kept aside with its strobe and
  // taken three edges later, unless sw_clamp_sync has been seen by then
  // (power_control.sv). A fault therefore leaves the offset of the last
  // piece whose last beat also passed the egress merge.
  logic [2:0]                    done_stage;
  logic [2:0]                    progress_stage;
  logic                          done_confirmed;
  logic                          progress_confirmed;
  logic [31:0]                   done_expected;
  logic [$bits(result_fill)-1:0] done_fill;
  logic                          done_list_valid;
  logic [6:0]                    done_head;
  logic [17:0]                   done_head_offset;
  logic [31:0]                   progress_expected;
  logic [$bits(result_fill)-1:0] progress_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_stage     <= '0;
      progress_stage <= '0;
    end
    else begin
      done_stage     <= {done_stage[1:0], release_done};
      progress_stage <= {progress_stage[1:0], release_progress};
    end
  end

  assign done_confirmed     = done_stage[2] && !sw_clamp_sync;
  assign progress_confirmed = progress_stage[2] && !sw_clamp_sync;

  always_ff @(posedge clk) begin
    if (release_done) begin
      done_expected    <= release_new_expected;
      done_fill        <= release_new_fill;
      done_list_valid  <= release_new_list_valid;
      done_head        <= release_new_head;
      done_head_offset <= release_new_head_offset;
    end
    if (release_progress) begin
      progress_expected <= release_new_expected;
      progress_fill     <= release_new_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)             command_pending <= 1'b0;
    else if (cmd_valid)  command_pending <= 1'b1;
    else if (command_apply) command_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) command_flow_q <= cmd_flow;
  end

  logic [31:0] command_expected;

  always_ff @(posedge clk) begin
    if (cmd_valid) command_expected <= {cmd_offset, 5'd0};
  end

  // A release that ends with its head piece at or below the new expected
  // offset was stopped by a power-down request. The release unit stops
  // only at a gap otherwise.
  logic [17:0] resume_diff;
  logic        release_again;

  assign resume_diff   = result_expected[17:0] - result_head_offset;
  assign release_again = result_list_valid && !resume_diff[17];

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= SWEEP;
      sweep_index <= '0;
      drain_timer <= '0;
      start_pulse <= 1'b0;
      start_free  <= 1'b0;
    end
    else begin
      start_pulse <= 1'b0;
      if (ctx_test_sel) begin
        state <= BIST;
      end
      else begin
        case (state)
          SWEEP: begin
            sweep_index <= sweep_index + 7'd1;
            if (sweep_index == 7'd127) state <= RUN;
          end

          BIST: begin
            sweep_index <= '0;
            state       <= SWEEP;
          end

          RUN: begin
            if (bist_start) begin
              state <= BIST;
            end
            else if (release_request) begin
              state <= RELEASE_DRAIN;
            end
            else if (command_pending && command_boundary && pipeline_empty
                     && pending_count == 3'd0 && !answer_q_valid) begin
              drain_timer <= 6'(DIGEST_DRAIN - 1);
              state       <= COMMAND_DRAIN;
            end
          end

          // The first release read waits until no forward beat is left
          // ahead of the merge and every hold has been answered.
          RELEASE_DRAIN: begin
            if (!s3_valid && pending_count == 3'd0 && !answer_q_valid) begin
              if (!list_valid[release_flow_q]) begin
                state <= RUN;
              end
              else if (domain_closed) begin
                state <= RELEASE_HOLD;
              end
              else begin
                start_pulse <= 1'b1;
                start_free  <= 1'b0;
                state       <= RELEASE_WAIT;
              end
            end
          end

          // A power fault ends the release. The context then takes the
          // offset after the last piece that left whole.
          RELEASE_WAIT: begin
            if (sw_clamp_sync || done_confirmed) state <= RELEASE_APPLY;
          end

          RELEASE_APPLY: begin
            if (room_idle) state <= release_again ? RELEASE_HOLD : RUN;
          end

          // A release that a power-down request held back or cut short
          // starts again once the request is withdrawn. It is dropped when
          // the pieces are forgotten instead.
          RELEASE_HOLD: begin
            if (!list_valid[request_flow]) begin
              state <= RUN;
            end
            else if (!domain_closed) begin
              start_pulse <= 1'b1;
              start_free  <= 1'b0;
              state       <= RELEASE_WAIT;
            end
          end

          COMMAND_DRAIN: begin
            drain_timer <= drain_timer - 6'd1;
            if (drain_timer == 6'd0) state <= COMMAND_READ;
          end

          COMMAND_READ: begin
            state <= COMMAND_CAPTURE;
          end

          COMMAND_CAPTURE: begin
            if (list_valid[command_flow_q] && !sw_clamp_sync) begin
              start_pulse <= 1'b1;
              start_free  <= 1'b1;
              state       <= COMMAND_FREE;
            end
            else begin
              state <= COMMAND_WRITE;
            end
          end

          COMMAND_FREE: begin
            if (done_confirmed || sw_clamp_sync) state <= COMMAND_WRITE;
          end

          COMMAND_WRITE: begin
            if (room_idle) state <= RUN;
          end

          default: state <= SWEEP;
        endcase
      end
    end
  end

  assign sweep_clear = state == BIST;
  assign init_done   = state != SWEEP && state != BIST;
  assign cmd_done    = command_apply;

  // BIST starts only with the pipeline, holds, releases and flow commands
  // at rest. Nothing can leave RUN in the cycle before bist_start arrives,
  // because a release needs a beat in S2 and a command needs the fence.
  assign bist_allow = state == RUN
                      && !command_pending
                      && pipeline_empty
                      && !head_valid
                      && pending_count == 3'd0
                      && !answer_q_valid;

  always_ff @(posedge clk) begin
    if (s2_valid && s2_last) release_flow_q <= s2_flow;
  end

  always_comb begin
    if (bypass_valid && bypass_flow == command_flow_q) command_context = bypass_word;
    else if (lookup_hit)                               command_context = lookup_word;
    else                                               command_context = ram_rdata;
  end

  // -------------------------------------------------- request to the store
  always_ff @(posedge clk) begin
    if (state == RELEASE_DRAIN) begin
      request_flow     <= release_flow_q;
      request_expected <= bypass_word[31:0];
      request_head     <= bypass_word[38:32];
      request_tail     <= bypass_word[45:39];
      release_fill     <= fill_read;
    end
    else if (state == COMMAND_CAPTURE) begin
      request_flow     <= command_flow_q;
      request_expected <= command_context[31:0];
      request_head     <= command_context[38:32];
      request_tail     <= command_context[45:39];
    end
    else if (release_apply) begin
      request_expected <= result_expected;
      request_head     <= result_head;
      release_fill     <= result_fill;
    end
  end

  assign release_start    = start_pulse;
  assign release_window   = state == RELEASE_WAIT;
  assign release_free     = start_free;
  assign release_flow     = request_flow;
  assign release_expected = request_expected;
  assign release_head     = request_head;
  assign release_tail     = request_tail;
  assign release_drop     = drop_vector[request_flow];

  // A fault that ends a release may cut a piece whose first beats replaced
  // the digests of granules still in the window. The fill count then drops
  // so that those granules leave the window.
  logic  release_cut;
  fill_t cut_limit;
  fill_t applied_fill;

  always_ff @(posedge clk) begin
    if (rst || state == RELEASE_DRAIN)                release_cut <= 1'b0;
    else if (state == RELEASE_WAIT && sw_clamp_sync)  release_cut <= 1'b1;
  end

  assign cut_limit    = FILL_BITS'(WINDOW) - FILL_BITS'(cut_replaced);
  assign applied_fill = release_cut && result_fill > cut_limit ? cut_limit : result_fill;

  always_ff @(posedge clk) begin
    if (state == RELEASE_DRAIN) begin
      result_expected   <= bypass_word[31:0];
      result_fill       <= fill_read;
      result_list_valid <= 1'b0;
    end
    else if (sw_clamp_sync) begin
      result_list_valid <= 1'b0;
    end
    else if (state == RELEASE_WAIT && done_confirmed) begin
      result_expected    <= done_expected;
      result_fill        <= done_fill;
      result_list_valid  <= done_list_valid;
      result_head        <= done_head;
      result_head_offset <= done_head_offset;
    end
    else if (state == RELEASE_WAIT && progress_confirmed) begin
      result_expected <= progress_expected;
      result_fill     <= progress_fill;
    end
  end

  // -------------------------------------------------- second push port
  always_comb begin
    push_b      = 1'b0;
    push_b_flow = answer_q_flow;
    push_b_word = {answer_q_head_offset, answer_q_tail, answer_q_head, answer_q_expected};
    if (release_apply) begin
      push_b      = 1'b1;
      push_b_flow = request_flow;
      push_b_word = {result_head_offset, request_tail, result_head, result_expected};
    end
    else if (command_apply) begin
      push_b      = 1'b1;
      push_b_flow = command_flow_q;
      push_b_word = {18'd0, 7'd0, 7'd0, command_expected};
    end
    else if (answer_apply && answer_q_held) begin
      push_b = 1'b1;
    end
  end

  // -------------------------------------------------- bypass register
  always_ff @(posedge clk) begin
    if (rst || sweep_clear) begin
      bypass_valid <= 1'b0;
    end
    else if (bypass_from_s2) begin
      bypass_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_from_s2) begin
      bypass_flow <= s2_flow;
      bypass_word <= bypass_next;
    end
    else if (push_b && bypass_flow == push_b_flow) begin
      bypass_word <= push_b_word;
    end
  end

  // -------------------------------------------------- flow vectors
  always_ff @(posedge clk) begin
    if (rst || sweep_clear || sw_list_clear) begin
      list_valid <= '0;
    end
    else begin
      if (answer_apply && answer_q_held) list_valid[answer_q_flow] <= 1'b1;
      if (release_apply)                 list_valid[request_flow]  <= result_list_valid;
      if (command_apply)                 list_valid[command_flow_q] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_clear) begin
      drop_vector <= '0;
    end
    else begin
      if (drop_valid)    drop_vector[drop_flow]      <= 1'b1;
      if (command_apply) drop_vector[command_flow_q] <= 1'b0;
    end
  end

  // The fill counts have one read and one write port. The release and
  // command paths use them only while the pipeline is empty.
  logic       fill_write;
  logic [6:0] fill_write_flow;
  fill_t      fill_write_value;

  always_comb begin
    fill_write       = fill_update || release_apply || command_apply;
    fill_write_flow  = s3_flow;
    fill_write_value = fill_after;
    if (release_apply) begin
      fill_write_flow  = request_flow;
      fill_write_value = applied_fill;
    end
    else if (command_apply) begin
      fill_write_flow  = command_flow_q;
      fill_write_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_clear)
      fill <= '0;
    else if (fill_write)
      fill[fill_write_flow] <= fill_write_value;
  end

  // ====================================================================
  // Events and counters
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_event_valid <= 1'b0;
      answer_event_valid  <= 1'b0;
    end
    else begin
      segment_event_valid <= (s3_valid && s3_first && segment_class == CLASS_DISCARD) || early_drop;
      answer_event_valid  <= (answer_apply && !answer_q_held) || pending_drop;
    end
  end

  always_ff @(posedge clk) begin
    segment_event_flow   <= s3_flow;
    segment_event_code   <= segment_class == CLASS_DISCARD ? EVENT_DISCARDED
                          : domain_closed ? EVENT_DOMAIN_OFF : EVENT_WINDOW;
    segment_event_offset <= segment_offset;
    answer_event_flow    <= pending_flow[0];
    answer_event_code    <= pending_drop ? EVENT_DOMAIN_OFF : answer_q_no_block ? EVENT_NO_BLOCK : EVENT_NO_PLACE;
    answer_event_offset  <= pending_offset[0];
  end

  assign count_overlap_beats   = 8'(s3_pass && segment_overlap);
  assign count_unchecked_bytes = s3_pass ? 8'(beat_unchecked) : 8'd0;
  assign count_discarded_beats = 8'(s3_valid && segment_class == CLASS_DISCARD);
  assign count_held_segments   = 8'(answer_apply && answer_q_held);
  assign count_early_dropped   = 8'(early_drop) + 8'(answer_apply && !answer_q_held) + 8'(pending_drop);

  assign core_hold_idle = pending_count == 3'd0
                          && !answer_q_valid
                          && !hold_valid
                          && state != RELEASE_DRAIN
                          && state != RELEASE_WAIT
                          && state != RELEASE_APPLY
                          && state != COMMAND_FREE;

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(answer_stage_valid[1] && answer_q_valid && !answer_apply && !sw_clamp_sync));
      assert (!(answer_apply && !pending_valid[0]));
      assert (!(answer_apply && pending_flow[0] != answer_q_flow));
      assert (!(state == RELEASE_DRAIN && !(bypass_valid && bypass_flow == release_flow_q)));
      assert (!(bypass_from_s2 && push_b && push_b_flow == s2_flow));
      assert (!((state == RELEASE_APPLY || state == COMMAND_WRITE) && (s1_valid || s2_valid)));
      assert (s2_dropped == drop_vector[s2_flow]);
      assert (!(s3_valid && s3_first && segment_fill_before != fill[s3_flow]));
      assert (!(bist_start && state != RUN));
      assert (!(ctx_test_sel && state != BIST));
      assert (!(start_pulse && !start_free && !list_valid[request_flow]));
    end
  end

endmodule
