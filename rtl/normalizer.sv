// ======================================================================
// normalizer.sv -- fragment normalizer top level
// ======================================================================

module normalizer #(
  parameter int DIGEST_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [6:0]   in_flow,
  input  logic [31:0]  in_offset,
  input  logic [15:0]  in_length,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [6:0]   out_flow,
  output logic [31:0]  out_offset,
  output logic [15:0]  out_length,
  output logic         out_last,

  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [6:0]   ev_flow,
  output logic [3:0]   ev_code,
  output logic [31:0]  ev_offset,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         sw_sleep_req,
  output logic         sw_sleep_ack,
  input  logic         sw_pwr_good,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam logic [3:0] EVENT_MISMATCH = 4'd1;

  // Fill count of the compare window of 8 * DIGEST_BANKS granules
  localparam int FILL_BITS = $clog2(8 * DIGEST_BANKS) + 1;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ====================================================================
  // Core reset
  // ====================================================================

  logic rst_n_sync;
  logic rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // ====================================================================
  // Nets between units
  // ====================================================================

  // forward beats
  logic         fwd_valid;
  logic         fwd_present;
  logic [255:0] fwd_data;
  logic [6:0]   fwd_flow;
  logic [26:0]  fwd_granule;
  logic [4:0]   fwd_first_lane;
  logic [4:0]   fwd_last_lane;
  logic         fwd_compare;
  logic [31:0]  fwd_offset;
  logic [15:0]  fwd_length;
  logic         fwd_last;

  // credits and digest
  logic         credit_take_fwd;
  logic [2:0]   credit_return_fwd;
  logic         credit_ok;
  logic         digest_busy;
  logic         drop_valid;
  logic [6:0]   drop_flow;
  logic [26:0]  drop_granule;
  logic         count_compared;
  logic         count_mismatch;

  // digest tap
  logic         tap_valid;
  logic [6:0]   tap_flow;
  logic [26:0]  tap_granule;
  logic [255:0] tap_data;
  logic [4:0]   tap_first_lane;
  logic [4:0]   tap_last_lane;
  logic         tap_compare;

  // hold requests
  logic         hold_valid;
  logic         hold_first;
  logic         hold_last;
  logic [6:0]   hold_flow;
  logic [26:0]  hold_granule;
  logic [255:0] hold_data;
  logic [31:0]  hold_offset;
  logic [31:0]  hold_end;
  logic [31:0]  hold_expected;
  logic [3:0]   hold_blocks;
  logic         hold_list_valid;
  logic         hold_prepend;
  logic [6:0]   hold_head;
  logic [6:0]   hold_tail;
  logic [17:0]  hold_head_offset;

  // release requests
  logic         release_start;
  logic         release_free;
  logic [6:0]   release_flow;
  logic [31:0]  release_expected;
  logic [FILL_BITS-1:0] release_fill;
  logic [6:0]   release_head;
  logic [6:0]   release_tail;
  logic         release_drop;

  // power control
  logic         sw_hold_stop;
  logic         sw_clamp_n;
  logic         sw_clamp_sync;
  logic         sw_list_clear;
  logic         sw_rst;
  logic         sw_clk_en;
  logic         sw_clk;
  logic         domain_on;
  logic         core_hold_idle;
  logic [3:0]   pieces_added;
  logic [7:0]   lost_count;
  logic [7:0]   fault_count;

  // flow commands and status
  logic         cmd_valid;
  logic [6:0]   cmd_flow;
  logic [31:5]  cmd_offset;
  logic         cmd_done;
  logic         init_done;
  logic [127:0] drop_bits;

  // memory test
  logic         bist_start;
  logic         bist_allow;
  logic         aon_done;
  logic [DIGEST_BANKS:0] aon_fail;
  logic         aon_test_sel;
  logic [DIGEST_BANKS:0] aon_test_ce;
  logic         aon_test_we;
  logic [7:0]   aon_test_addr;
  logic         aon_test_wbit;
  logic [63:0]  ctx_test_rdata;
  logic [DIGEST_BANKS-1:0][127:0] digest_test_rdata;

  // events and counters
  logic [3:0]       event_valid;
  logic [3:0][6:0]  event_flow;
  logic [3:0][3:0]  event_code;
  logic [3:0][31:0] event_offset;
  logic [7:0]       events_lost;
  logic [13:0][7:0] cnt_inc;

  // ====================================================================
  // Ingress classifier
  // ====================================================================

  // clamped outputs of the switched domain
  logic         answer_valid;
  logic         answer_held;
  logic         answer_no_block;
  logic [6:0]   answer_flow;
  logic [31:0]  answer_expected;
  logic [6:0]   answer_head;
  logic [6:0]   answer_tail;
  logic [17:0]  answer_head_offset;
  logic         release_done;
  logic [31:0]  release_new_expected;
  logic [FILL_BITS-1:0] release_new_fill;
  logic         release_new_list_valid;
  logic [6:0]   release_new_head;
  logic [17:0]  release_new_head_offset;
  logic         credit_take_rel;
  logic         rel_valid;
  logic [255:0] rel_data;
  logic [6:0]   rel_flow;
  logic [26:0]  rel_granule;
  logic [4:0]   rel_first_lane;
  logic [4:0]   rel_last_lane;
  logic         rel_compare;
  logic [31:0]  rel_offset;
  logic [15:0]  rel_length;
  logic         rel_last;
  logic         pieces_freed;
  logic         release_window;
  logic [2:0]   cut_replaced;
  logic         sw_bist_done;
  logic [4:0]   sw_bist_fail;

  ingress_classifier #(
    .DIGEST_BANKS (DIGEST_BANKS)
  ) u_classifier (
    .clk                     (clk),
    .rst                     (rst),
    .in_valid                (in_valid),
    .in_ready                (in_ready),
    .in_data                 (in_data),
    .in_flow                 (in_flow),
    .in_offset               (in_offset),
    .in_length               (in_length),
    .in_last                 (in_last),
    .fwd_valid               (fwd_valid),
    .fwd_present             (fwd_present),
    .fwd_data                (fwd_data),
    .fwd_flow                (fwd_flow),
    .fwd_granule             (fwd_granule),
    .fwd_first_lane          (fwd_first_lane),
    .fwd_last_lane           (fwd_last_lane),
    .fwd_compare             (fwd_compare),
    .fwd_offset              (fwd_offset),
    .fwd_length              (fwd_length),
    .fwd_last                (fwd_last),
    .credit_take             (credit_take_fwd),
    .credit_return           (credit_return_fwd),
    .credit_ok               (credit_ok),
    .digest_busy             (digest_busy),
    .drop_valid              (drop_valid),
    .drop_flow               (drop_flow),
    .hold_valid              (hold_valid),
    .hold_first              (hold_first),
    .hold_last               (hold_last),
    .hold_flow               (hold_flow),
    .hold_granule            (hold_granule),
    .hold_data               (hold_data),
    .hold_offset             (hold_offset),
    .hold_end                (hold_end),
    .hold_expected           (hold_expected),
    .hold_blocks             (hold_blocks),
    .hold_list_valid         (hold_list_valid),
    .hold_prepend            (hold_prepend),
    .hold_head               (hold_head),
    .hold_tail               (hold_tail),
    .hold_head_offset        (hold_head_offset),
    .answer_valid            (answer_valid),
    .answer_held             (answer_held),
    .answer_no_block         (answer_no_block),
    .answer_flow             (answer_flow),
    .answer_expected         (answer_expected),
    .answer_head             (answer_head),
    .answer_tail             (answer_tail),
    .answer_head_offset      (answer_head_offset),
    .release_start           (release_start),
    .release_free            (release_free),
    .release_flow            (release_flow),
    .release_expected        (release_expected),
    .release_fill            (release_fill),
    .release_head            (release_head),
    .release_tail            (release_tail),
    .release_drop            (release_drop),
    .release_done            (release_done),
    .release_new_expected    (release_new_expected),
    .release_new_fill        (release_new_fill),
    .release_new_list_valid  (release_new_list_valid),
    .release_new_head        (release_new_head),
    .release_new_head_offset (release_new_head_offset),
    .release_progress        (rel_valid && rel_last && !rel_compare),
    .release_window          (release_window),
    .cut_replaced            (cut_replaced),
    .sw_hold_stop            (sw_hold_stop),
    .sw_clamp_sync           (sw_clamp_sync),
    .sw_list_clear           (sw_list_clear),
    .core_hold_idle          (core_hold_idle),
    .pieces_added            (pieces_added),
    .cmd_valid               (cmd_valid),
    .cmd_flow                (cmd_flow),
    .cmd_offset              (cmd_offset),
    .cmd_done                (cmd_done),
    .init_done               (init_done),
    .bist_start              (bist_start),
    .bist_allow              (bist_allow),
    .drop_bits               (drop_bits),
    .segment_event_valid     (event_valid[1]),
    .segment_event_flow      (event_flow[1]),
    .segment_event_code      (event_code[1]),
    .segment_event_offset    (event_offset[1]),
    .answer_event_valid      (event_valid[2]),
    .answer_event_flow       (event_flow[2]),
    .answer_event_code       (event_code[2]),
    .answer_event_offset     (event_offset[2]),
    .count_overlap_beats     (cnt_inc[2]),
    .count_unchecked_bytes   (cnt_inc[5]),
    .count_discarded_beats   (cnt_inc[6]),
    .count_held_segments     (cnt_inc[7]),
    .count_early_dropped     (cnt_inc[8]),
    .ctx_test_sel            (aon_test_sel),
    .ctx_test_ce             (aon_test_ce[0]),
    .ctx_test_we             (aon_test_we),
    .ctx_test_addr           (aon_test_addr[6:0]),
    .ctx_test_wbit           (aon_test_wbit),
    .ctx_test_rdata          (ctx_test_rdata)
  );

  // ====================================================================
  // Egress merge
  // ====================================================================

  egress_merge u_merge (
    .clk                      (clk),
    .rst                      (rst),
    .fwd_valid                (fwd_valid),
    .fwd_present              (fwd_present),
    .fwd_data                 (fwd_data),
    .fwd_flow                 (fwd_flow),
    .fwd_granule              (fwd_granule),
    .fwd_first_lane           (fwd_first_lane),
    .fwd_last_lane            (fwd_last_lane),
    .fwd_compare              (fwd_compare),
    .fwd_offset               (fwd_offset),
    .fwd_length               (fwd_length),
    .fwd_last                 (fwd_last),
    .rel_valid                (rel_valid),
    .rel_data                 (rel_data),
    .rel_flow                 (rel_flow),
    .rel_granule              (rel_granule),
    .rel_first_lane           (rel_first_lane),
    .rel_last_lane            (rel_last_lane),
    .rel_compare              (rel_compare),
    .rel_offset               (rel_offset),
    .rel_length               (rel_length),
    .rel_last                 (rel_last),
    .sw_clamp_sync            (sw_clamp_sync),
    .credit_take_fwd          (credit_take_fwd),
    .credit_take_rel          (credit_take_rel),
    .credit_return_fwd        (credit_return_fwd),
    .release_window           (release_window),
    .release_start            (release_start),
    .credit_ok                (credit_ok),
    .cut_replaced             (cut_replaced),
    .tap_valid                (tap_valid),
    .tap_flow                 (tap_flow),
    .tap_granule              (tap_granule),
    .tap_data                 (tap_data),
    .tap_first_lane           (tap_first_lane),
    .tap_last_lane            (tap_last_lane),
    .tap_compare              (tap_compare),
    .out_valid                (out_valid),
    .out_ready                (out_ready),
    .out_data                 (out_data),
    .out_flow                 (out_flow),
    .out_offset               (out_offset),
    .out_length               (out_length),
    .out_last                 (out_last),
    .count_forwarded_beats    (cnt_inc[0]),
    .count_forwarded_segments (cnt_inc[1]),
    .count_released_beats     (cnt_inc[9]),
    .count_release_compares   (cnt_inc[13])
  );

  // ====================================================================
  // Digest engine
  // ====================================================================

  digest_engine #(
    .DIGEST_BANKS (DIGEST_BANKS)
  ) u_digest (
    .clk            (clk),
    .rst            (rst),
    .tap_valid      (tap_valid),
    .tap_flow       (tap_flow),
    .tap_granule    (tap_granule),
    .tap_data       (tap_data),
    .tap_first_lane (tap_first_lane),
    .tap_last_lane  (tap_last_lane),
    .tap_compare    (tap_compare),
    .digest_busy    (digest_busy),
    .drop_valid     (drop_valid),
    .drop_flow      (drop_flow),
    .drop_granule   (drop_granule),
    .cnt_compared   (count_compared),
    .cnt_mismatch   (count_mismatch),
    .test_sel       (aon_test_sel),
    .test_ce        (aon_test_ce[DIGEST_BANKS:1]),
    .test_we        (aon_test_we),
    .test_addr      (aon_test_addr),
    .test_wbit      (aon_test_wbit),
    .test_rdata     (digest_test_rdata)
  );

  assign cnt_inc[3] = 8'(count_compared);
  assign cnt_inc[4] = 8'(count_mismatch);

  assign event_valid[0]  = drop_valid;
  assign event_flow[0]   = drop_flow;
  assign event_code[0]   = EVENT_MISMATCH;
  assign event_offset[0] = {drop_granule, 5'd0};

  // ====================================================================
  // Switched domain and its clamps
  // ====================================================================

  // The domain's clock gate sits on VDD
  clock_gate u_sw_clock_gate (
    .clk         (clk),
    .enable      (sw_clk_en),
    .test_enable (scan_en),
    .gclk        (sw_clk)
  );

  logic         raw_answer_valid;
  logic         raw_answer_held;
  logic         raw_answer_no_block;
  logic [6:0]   raw_answer_flow;
  logic [31:0]  raw_answer_expected;
  logic [6:0]   raw_answer_head;
  logic [6:0]   raw_answer_tail;
  logic [17:0]  raw_answer_head_offset;
  logic         raw_release_done;
  logic [31:0]  raw_release_new_expected;
  logic [FILL_BITS-1:0] raw_release_new_fill;
  logic         raw_release_new_list_valid;
  logic [6:0]   raw_release_new_head;
  logic [17:0]  raw_release_new_head_offset;
  logic         raw_credit_take;
  logic         raw_rel_valid;
  logic [255:0] raw_rel_data;
  logic [6:0]   raw_rel_flow;
  logic [26:0]  raw_rel_granule;
  logic [4:0]   raw_rel_first_lane;
  logic [4:0]   raw_rel_last_lane;
  logic         raw_rel_compare;
  logic [31:0]  raw_rel_offset;
  logic [15:0]  raw_rel_length;
  logic         raw_rel_last;
  logic         raw_pieces_freed;
  logic         raw_bist_done;
  logic [4:0]   raw_bist_fail;

  switched_domain #(
    .DIGEST_BANKS (DIGEST_BANKS)
  ) u_switched (
    .clk                     (sw_clk),
    .rst                     (sw_rst),
    .hold_valid              (hold_valid),
    .hold_first              (hold_first),
    .hold_last               (hold_last),
    .hold_flow               (hold_flow),
    .hold_granule            (hold_granule),
    .hold_data               (hold_data),
    .hold_offset             (hold_offset),
    .hold_end                (hold_end),
    .hold_expected           (hold_expected),
    .hold_blocks             (hold_blocks),
    .hold_list_valid         (hold_list_valid),
    .hold_prepend            (hold_prepend),
    .hold_head               (hold_head),
    .hold_tail               (hold_tail),
    .hold_head_offset        (hold_head_offset),
    .answer_valid            (raw_answer_valid),
    .answer_held             (raw_answer_held),
    .answer_no_block         (raw_answer_no_block),
    .answer_flow             (raw_answer_flow),
    .answer_expected         (raw_answer_expected),
    .answer_head             (raw_answer_head),
    .answer_tail             (raw_answer_tail),
    .answer_head_offset      (raw_answer_head_offset),
    .release_start           (release_start),
    .release_free            (release_free),
    .release_flow            (release_flow),
    .release_expected        (release_expected),
    .release_fill            (release_fill),
    .release_head            (release_head),
    .release_tail            (release_tail),
    .release_drop            (release_drop),
    .sw_hold_stop            (sw_hold_stop),
    .release_done            (raw_release_done),
    .release_new_expected    (raw_release_new_expected),
    .release_new_fill        (raw_release_new_fill),
    .release_new_list_valid  (raw_release_new_list_valid),
    .release_new_head        (raw_release_new_head),
    .release_new_head_offset (raw_release_new_head_offset),
    .credit_ok               (credit_ok),
    .digest_busy             (digest_busy),
    .credit_take             (raw_credit_take),
    .rel_valid               (raw_rel_valid),
    .rel_data                (raw_rel_data),
    .rel_flow                (raw_rel_flow),
    .rel_granule             (raw_rel_granule),
    .rel_first_lane          (raw_rel_first_lane),
    .rel_last_lane           (raw_rel_last_lane),
    .rel_compare             (raw_rel_compare),
    .rel_offset              (raw_rel_offset),
    .rel_length              (raw_rel_length),
    .rel_last                (raw_rel_last),
    .pieces_freed            (raw_pieces_freed),
    .bist_start              (bist_start),
    .bist_done               (raw_bist_done),
    .bist_fail               (raw_bist_fail)
  );

  localparam int SWITCHED_WIDTH = 74 + 59 + FILL_BITS + 1 + 351 + 1 + 6;

  logic [SWITCHED_WIDTH-1:0] switched_raw;
  logic [SWITCHED_WIDTH-1:0] switched_clamped;

  assign switched_raw = {
    raw_answer_valid, raw_answer_held, raw_answer_no_block, raw_answer_flow,
    raw_answer_expected, raw_answer_head, raw_answer_tail,
    raw_answer_head_offset,
    raw_release_done, raw_release_new_expected, raw_release_new_fill,
    raw_release_new_list_valid, raw_release_new_head, raw_release_new_head_offset,
    raw_credit_take,
    raw_rel_valid, raw_rel_data, raw_rel_flow, raw_rel_granule, raw_rel_first_lane,
    raw_rel_last_lane, raw_rel_compare, raw_rel_offset, raw_rel_length, raw_rel_last,
    raw_pieces_freed,
    raw_bist_done, raw_bist_fail
  };

  clamp_bank #(
    .WIDTH (SWITCHED_WIDTH)
  ) u_clamp (
    .enable_n (sw_clamp_n),
    .raw      (switched_raw),
    .clamped  (switched_clamped)
  );

  assign {
    answer_valid, answer_held, answer_no_block, answer_flow,
    answer_expected, answer_head, answer_tail,
    answer_head_offset,
    release_done, release_new_expected, release_new_fill,
    release_new_list_valid, release_new_head, release_new_head_offset,
    credit_take_rel,
    rel_valid, rel_data, rel_flow, rel_granule, rel_first_lane,
    rel_last_lane, rel_compare, rel_offset, rel_length, rel_last,
    pieces_freed,
    sw_bist_done, sw_bist_fail
  } = switched_clamped;

  // ====================================================================
  // Power control
  // ====================================================================

  power_control u_power (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .sw_sleep_req   (sw_sleep_req),
    .sw_pwr_good    (sw_pwr_good),
    .sw_sleep_ack   (sw_sleep_ack),
    .sw_hold_stop   (sw_hold_stop),
    .sw_clamp_n     (sw_clamp_n),
    .sw_clamp_sync  (sw_clamp_sync),
    .sw_list_clear  (sw_list_clear),
    .sw_rst         (sw_rst),
    .sw_clk_en      (sw_clk_en),
    .domain_on      (domain_on),
    .core_hold_idle (core_hold_idle),
    .pieces_added   (pieces_added),
    .pieces_removed (8'(pieces_freed)),
    .bist_start     (bist_start),
    .event_valid    (event_valid[3]),
    .event_flow     (event_flow[3]),
    .event_code     (event_code[3]),
    .event_offset   (event_offset[3]),
    .lost_count     (lost_count),
    .fault_count    (fault_count)
  );

  assign cnt_inc[10] = lost_count;
  assign cnt_inc[12] = fault_count;

  // ====================================================================
  // Events
  // ====================================================================

  event_queue u_events (
    .clk        (clk),
    .rst        (rst),
    .src_valid  (event_valid),
    .src_flow   (event_flow),
    .src_code   (event_code),
    .src_offset (event_offset),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_flow    (ev_flow),
    .ev_code    (ev_code),
    .ev_offset  (ev_offset),
    .lost_count (events_lost)
  );

  assign cnt_inc[11] = events_lost;

  // ====================================================================
  // Registers and memory test
  // ====================================================================

  // Digest banks 4 to 7 follow the switched domain's macros in BIST_FAIL,
  // and the bits of banks that are not built read 0.
  logic [7:0]  digest_fail;
  logic [13:0] bist_fail;

  assign digest_fail = 8'(aon_fail[DIGEST_BANKS:1]);
  assign bist_fail   = {digest_fail[7:4], sw_bist_fail, digest_fail[3:0], aon_fail[0]};

  apb_regs #(
    .DIGEST_BANKS (DIGEST_BANKS)
  ) u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst         (rst),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_flow    (cmd_flow),
    .cmd_offset  (cmd_offset),
    .cmd_done    (cmd_done),
    .init_done   (init_done),
    .drop_bits   (drop_bits),
    .domain_on   (domain_on),
    .sleep_ack   (sw_sleep_ack),
    .bist_allow  (bist_allow),
    .bist_start  (bist_start),
    .bist_done   (aon_done && sw_bist_done),
    .bist_fail   (bist_fail),
    .cnt_inc     (cnt_inc)
  );

  // Context macro first, then the digest banks
  logic [DIGEST_BANKS:0][127:0] aon_test_rdata;

  assign aon_test_rdata = {digest_test_rdata, 64'd0, ctx_test_rdata};

  mbist_march #(
    .MACROS (DIGEST_BANKS + 1)
  ) u_mbist_aon (
    .clk        (clk),
    .rst        (rst),
    .start      (bist_start),
    .done       (aon_done),
    .fail       (aon_fail),
    .test_sel   (aon_test_sel),
    .test_ce    (aon_test_ce),
    .test_we    (aon_test_we),
    .test_addr  (aon_test_addr),
    .test_wbit  (aon_test_wbit),
    .test_rdata (aon_test_rdata)
  );

endmodule
