// ============================================================================
// normalizer_tb.sv  Self-checking top-level testbench of the normalizer
// ============================================================================

`timescale 1ns/1ps

module normalizer_tb;

  import normalizer_ref_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam real   PCLK_HALF_NS   = 5.0;
  localparam real   PCLK_PHASE_NS  = 2.37;
  localparam real   SAMPLE_LEAD_NS = 0.05;
  localparam real   RESET_NS       = 40.0;
  localparam int    SWEEP_CYCLES   = 200;
  localparam int    LATENCY_EDGES  = 7;
  localparam int    MAX_ERRORS     = 20;

  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_CONFIG      = 12'h004;
  localparam bit [11:0] A_FLOW_OFFSET = 12'h008;
  localparam bit [11:0] A_FLOW_CMD    = 12'h00C;
  localparam bit [11:0] A_STATUS      = 12'h010;
  localparam bit [11:0] A_BIST_CTRL   = 12'h014;
  localparam bit [11:0] A_BIST_FAIL   = 12'h018;
  localparam bit [11:0] A_DROP        = 12'h040;
  localparam bit [11:0] A_COUNT       = 12'h100;

  localparam bit [31:0] ID_VALUE     = 32'h464E_0001;
  localparam bit [31:0] CONFIG_VALUE = 32'h007F_7F00;

  localparam int ST_SWEEP_DONE = 0;
  localparam int ST_DOMAIN_ON  = 1;
  localparam int ST_SLEEP_ACK  = 2;
  localparam int ST_BIST_RUN   = 3;
  localparam int ST_BIST_DONE  = 4;
  localparam int ST_CMD_BUSY   = 5;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [6:0]   in_flow;
  logic [31:0]  in_offset;
  logic [15:0]  in_length;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [6:0]   out_flow;
  logic [31:0]  out_offset;
  logic [15:0]  out_length;
  logic         out_last;
  logic         ev_valid;
  logic         ev_ready;
  logic [6:0]   ev_flow;
  logic [3:0]   ev_code;
  logic [31:0]  ev_offset;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         sw_sleep_req;
  logic         sw_sleep_ack;
  logic         sw_pwr_good;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  normalizer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_flow      (in_flow),
    .in_offset    (in_offset),
    .in_length    (in_length),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_flow     (out_flow),
    .out_offset   (out_offset),
    .out_length   (out_length),
    .out_last     (out_last),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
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
    .sw_sleep_req (sw_sleep_req),
    .sw_sleep_ack (sw_sleep_ack),
    .sw_pwr_good  (sw_pwr_good),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  normalizer_ref model;

  string   test_name;
  int      seed;
  int      digest_banks;
  real     period_ns;
  real     clk_high_ns;
  real     clk_low_ns;
  bit      clocks_on;
  string   section;
  int      errors;
  longint  cycle;
  longint  unsigned rng_state;

  // Traffic knobs
  typedef struct {
    int flow_lo;
    int flow_hi;
    int w_in_order;
    int w_overlap;
    int w_retransmit;
    int w_early;
    int w_fill;
    int w_corrupt;
    int beats_min;
    int beats_max;
    int one_beat_pct;
    int idle_pct;
    int same_flow_pct;
    int out_ready_pct;
    int out_stall_pct;
    int ev_ready_pct;
    int ev_stall_pct;
    bit holds;
    bit no_release;
    int block_limit;
    int far_pct;
    int misplace_pct;
  } traffic_t;

  traffic_t traffic;
  bit       generator_on;
  bit       events_may_drop;
  bit       latency_check;
  int       ack_expect;
  bit       power_events_logged;
  bit       unscored [FLOWS];
  int       trace_flow;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private generator keeps every run repeatable from its +seed alone
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int range(int low, int high);
    if (high <= low) return low;
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    $display("SUMMARY test=%s seed=%0d cycles=%0d segments=%0d beats_in=%0d segments_out=%0d beats_out=%0d events=%0d lost_events=%0d errors=%0d",
             test_name, seed, cycle, segments_sent, accepted_beats, egress_segments, egress_beats,
             events_seen, events_lost_total, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d t=%0.3fns: %s", section, cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", section, cycle, message);
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  segment_t   send_queue [$];
  segment_t   drive_segment;
  bit         drive_active;
  bit         drive_valid;
  int         drive_beat;
  int         drive_beats;
  bit         drive_in_order;
  bit [255:0] drive_data;
  longint     accepted_beats;
  longint     offered_cycles;
  longint     segment_starts;
  longint     segments_sent;
  longint     class_count [5];
  int         last_flow;
  longint     blocked_beats [FLOWS];
  longint     blocked_cycle [FLOWS];

  typedef struct {
    int        flow;
    bit [31:0] offset;
    int        beat;
    longint    accepted;
  } latency_t;

  latency_t latency_queue [$];

  function automatic bit [255:0] beat_data(segment_t segment, int beat);
    bit [255:0] data;
    bit [31:0]  base;
    bit [31:0]  finish;
    base   = granule_base(segment.offset) + 32 * beat;
    finish = segment.offset + segment.length;
    for (int lane = 0; lane < 32; lane++) begin
      bit [31:0] address;
      address = base + lane;
      if (!precedes(address, segment.offset) && precedes(address, finish)) begin
        data[8*lane +: 8] = data_byte(segment.flow, address);
        if (segment.corrupt && address == segment.bad_offset) data[8*lane +: 8] ^= 8'h5A;
      end else begin
        // lanes outside the segment carry no meaning on ingress
        data[8*lane +: 8] = rnd() & 8'hFF;
      end
    end
    return data;
  endfunction

  function automatic void start_segment(segment_t segment);
    segment_starts++;
    drive_segment  = segment;
    drive_active   = 1;
    drive_beat     = 0;
    drive_beats    = beats_of(segment.offset, segment.length);
    drive_valid    = 0;
    drive_in_order = 0;
  endfunction

  function automatic void on_accept();
    if (drive_beat == 0) begin
      class_t result;
      segments_sent++;
      if (unscored[drive_segment.flow]) begin
        drive_in_order = 0;
      end else begin
        bit [31:0] expected_before;
        expected_before = model.expected[drive_segment.flow];
        result = model.classify(drive_segment);
        class_count[result]++;
        drive_in_order = result == CLASS_IN_ORDER;
        if (drive_segment.flow == trace_flow)
          note($sformatf("trace flow %0d: segment 0x%08h+%0d%s %s, E 0x%08h to 0x%08h, %0d pieces held",
                         trace_flow, drive_segment.offset, drive_segment.length,
                         drive_segment.corrupt ? $sformatf(" bad at 0x%08h", drive_segment.bad_offset) : "",
                         result.name(), expected_before, model.expected[trace_flow],
                         model.held[trace_flow].size()));
      end
    end
    if (latency_check && drive_in_order) begin
      latency_t item;
      item.flow     = drive_segment.flow;
      item.offset   = drive_segment.offset;
      item.beat     = drive_beat;
      item.accepted = cycle;
      latency_queue.push_back(item);
    end
    accepted_beats++;
    drive_beat++;
    drive_valid = 0;
    if (drive_beat == drive_beats) drive_active = 0;
  endfunction

  function automatic void ingress_sample();
    segment_t next;
    if (drive_valid) offered_cycles++;
    if (drive_valid && in_ready === 1'b1) begin
      if (reset_checked()) fail("ingress beat accepted while rst_n is low");
      else if (rst_low_samples == 0) on_accept();
    end
    if (!drive_active && rst_n) begin
      if (send_queue.size() > 0) start_segment(send_queue.pop_front());
      else if (generator_on && make_segment(next)) start_segment(next);
    end else if (!drive_active && send_queue.size() > 0) begin
      start_segment(send_queue.pop_front());
    end
    if (drive_active && !drive_valid) begin
      if (!chance(traffic.idle_pct)) begin
        drive_valid = 1;
        drive_data  = beat_data(drive_segment, drive_beat);
      end
    end
  endfunction

  function automatic void ingress_drive();
    in_valid  = drive_valid;
    in_data   = drive_valid ? drive_data : {8{rnd()}};
    in_flow   = drive_active ? 7'(drive_segment.flow) : 7'(rnd());
    in_offset = drive_active ? drive_segment.offset : rnd();
    in_length = drive_active ? 16'(drive_segment.length) : 16'(rnd());
    in_last   = drive_active ? (drive_beat == drive_beats - 1) : 1'(rnd());
  endfunction

  // ==========================================================================
  // Traffic generator
  // ==========================================================================

  typedef enum int { K_IN_ORDER, K_OVERLAP, K_RETRANSMIT, K_EARLY, K_FILL, K_CORRUPT } kind_t;

  function automatic int pick_length(bit [31:0] offset);
    int beats;
    int low;
    int high;
    beats = chance(traffic.one_beat_pct) ? 1 : range(traffic.beats_min, traffic.beats_max);
    if (beats < 1) beats = 1;
    if (beats > MAX_BEATS) beats = MAX_BEATS;
    low  = (beats - 1) * 32 - int'(offset[4:0]) + 1;
    high = beats * 32 - int'(offset[4:0]);
    if (low < 1) low = 1;
    if (high > MAX_LENGTH) high = MAX_LENGTH;
    return range(low, high);
  endfunction

  function automatic int cap_length(bit [31:0] offset, int length);
    int limit;
    limit = MAX_BEATS * 32 - int'(offset[4:0]);
    if (limit > MAX_LENGTH) limit = MAX_LENGTH;
    return length > limit ? limit : length;
  endfunction

  function automatic kind_t pick_kind();
    int total;
    int pick;
    total = traffic.w_in_order + traffic.w_overlap + traffic.w_retransmit +
            traffic.w_early + traffic.w_fill + traffic.w_corrupt;
    pick = range(0, total - 1);
    if (pick < traffic.w_in_order) return K_IN_ORDER;
    pick -= traffic.w_in_order;
    if (pick < traffic.w_overlap) return K_OVERLAP;
    pick -= traffic.w_overlap;
    if (pick < traffic.w_retransmit) return K_RETRANSMIT;
    pick -= traffic.w_retransmit;
    if (pick < traffic.w_early) return K_EARLY;
    pick -= traffic.w_early;
    if (pick < traffic.w_fill) return K_FILL;
    return K_CORRUPT;
  endfunction

  function automatic bit build_segment(int flow, kind_t kind, output segment_t segment);
    bit [31:0] e;
    bit [31:0] span;
    bit [31:0] head;
    bit [31:0] tail;
    bit        has_held;
    int        length;
    int        back;
    e        = model.expected[flow];
    span     = e - model.opened[flow];
    has_held = model.held[flow].size() > 0;
    head     = has_held ? model.held[flow][0].start : 0;
    tail     = has_held ? model.held[flow][model.held[flow].size() - 1].finish : 0;
    segment.flow       = flow;
    segment.corrupt    = 0;
    segment.bad_offset = 0;
    if (span[31]) span = 0;
    if ((kind == K_FILL && (!has_held || traffic.no_release)) ||
        ((kind == K_OVERLAP || kind == K_RETRANSMIT || kind == K_CORRUPT) && span == 0))
      kind = K_IN_ORDER;
    case (kind)
      K_IN_ORDER: begin
        segment.offset = e;
        segment.length = pick_length(e);
        if (traffic.no_release && has_held && !precedes(e + segment.length, head)) begin
          if (int'(head - e) <= 1) return 0;
          segment.length = cap_length(e, int'(head - e) - 1);
        end
      end
      K_FILL: begin
        length = int'(head - e);
        if (chance(40)) length += range(1, int'(tail - head) + 48);
        segment.offset = e;
        segment.length = cap_length(e, length);
      end
      K_OVERLAP: begin
        back = range(1, span > 31 * 32 ? 31 * 32 : int'(span));
        segment.offset = e - back;
        length = back + pick_length(e);
        segment.length = cap_length(segment.offset, length);
        if (segment.length <= back) return 0;
        if (traffic.no_release && has_held && !precedes(segment.offset + segment.length, head)) return 0;
      end
      K_RETRANSMIT: begin
        if (chance(75)) back = range(1, span > 31 * 32 ? 31 * 32 : int'(span));
        else back = range(1, span > 4000 ? 4000 : int'(span));
        segment.offset = e - back;
        length = pick_length(segment.offset);
        segment.length = length > back ? back : length;
      end
      K_CORRUPT: begin
        bit [31:0] candidates [$];
        bit [31:0] ceiling;
        bit [31:0] granule;
        bit [31:0] first;
        bit [31:0] last;
        ceiling = (e >> 5) + (e[4:0] != 0 ? 1 : 0);
        for (int distance = 1; distance <= model.window; distance++) begin
          granule = (ceiling - distance) & 32'h07FF_FFFF;
          if (model.in_window(flow, granule) && !model.loose(flow, granule)) candidates.push_back(granule);
        end
        if (candidates.size() == 0 || model.dropped[flow]) return 0;
        granule = candidates[range(0, candidates.size() - 1)];
        first   = granule - range(0, 2);
        last    = granule;
        while (last - granule < 2 && model.in_window(flow, last + 1) && chance(50)) last++;
        segment.offset     = (first << 5) + (first != granule ? range(0, 31) : 0);
        segment.length     = int'(((last + 1) << 5) - segment.offset);
        segment.corrupt    = 1;
        segment.bad_offset = (granule << 5) + range(0, 31);
        blocked_beats[flow] = accepted_beats + 96 + beats_of(segment.offset, segment.length);
        blocked_cycle[flow] = cycle + 160;
      end
      K_EARLY: begin
        int beats;
        int needed;
        segment.length = pick_length(e + 1);
        beats  = beats_of(e + 1, segment.length);
        needed = (beats + BLOCK_BEATS - 1) / BLOCK_BEATS;
        if (traffic.holds && BLOCKS - model.free_blocks + needed + 1 > traffic.block_limit) return 0;
        if (chance(traffic.far_pct)) begin
          segment.offset = e + HOLD_REACH + range(1, 2000);
        end else if (has_held && chance(traffic.misplace_pct)) begin
          piece_t piece;
          piece = model.held[flow][range(0, model.held[flow].size() - 1)];
          segment.offset = piece.start + range(0, int'(piece.finish - piece.start) - 1);
        end else if (has_held && chance(30) && int'(head - e) > segment.length + 1) begin
          segment.offset = head - segment.length - range(0, int'(head - e) - segment.length - 1);
          if (!precedes(e, segment.offset)) segment.offset = e + 1;
        end else if (has_held) begin
          segment.offset = tail + range(0, 600);
        end else begin
          segment.offset = e + range(1, 3000);
        end
        segment.length = cap_length(segment.offset, segment.length);
      end
      default: return 0;
    endcase
    if (segment.length < 1) return 0;
    if (beats_of(segment.offset, segment.length) > MAX_BEATS) return 0;
    if (!model.dropped[flow] && model.covers_ambiguous(flow, segment.offset, segment.length)) return 0;
    if (segment.corrupt && precedes(e, segment.offset + segment.length)) return 0;
    return 1;
  endfunction

  function automatic bit make_segment(output segment_t segment);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int flow;
      if (last_flow >= traffic.flow_lo && last_flow <= traffic.flow_hi && chance(traffic.same_flow_pct))
        flow = last_flow;
      else
        flow = range(traffic.flow_lo, traffic.flow_hi);
      if (unscored[flow]) continue;
      if (accepted_beats < blocked_beats[flow] || cycle < blocked_cycle[flow]) continue;
      if (build_segment(flow, pick_kind(), segment)) begin
        last_flow = flow;
        return 1;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  typedef struct {
    int        flow;
    bit [31:0] offset;
    int        length;
    int        beats;
    bit        complete;
    longint    first_cycle;
    longint    last_cycle;
  } seen_t;

  seen_t      seen_segments [$];
  bit         egress_busy;
  int         egress_beat;
  int         egress_beats_expected;
  bit [6:0]   egress_flow;
  bit [31:0]  egress_offset;
  bit [15:0]  egress_length;
  bit         egress_scored;
  bit         latency_missed;
  egress_t    egress_item;
  longint     last_forward_order;
  longint     last_order;
  longint     egress_segments;
  longint     egress_beats;
  longint     released_beats_seen;
  bit         out_prev_valid;
  bit         out_prev_ready;
  bit [255:0] out_prev_data;
  bit [6:0]   out_prev_flow;
  bit [31:0]  out_prev_offset;
  bit [15:0]  out_prev_length;
  bit         out_prev_last;
  bit         out_ready_drive;
  int         out_stall_left;
  int         out_force_low;

  function automatic void egress_close(bit complete);
    if (!egress_scored && seen_segments.size() > 0) begin
      seen_segments[seen_segments.size() - 1].complete   = complete;
      seen_segments[seen_segments.size() - 1].last_cycle = cycle;
    end
    egress_busy = 0;
  endfunction

  function automatic void egress_open();
    egress_busy           = 1;
    egress_beat           = 0;
    egress_flow           = out_flow;
    egress_offset         = out_offset;
    egress_length         = out_length;
    egress_beats_expected = beats_of(out_offset, int'(out_length));
    egress_scored         = !unscored[out_flow];
    latency_missed        = 0;
    if (int'(out_flow) == trace_flow)
      note($sformatf("trace flow %0d: egress 0x%08h+%0d", trace_flow, out_offset, out_length));
    egress_segments++;
    if (out_length == 0 || egress_beats_expected > MAX_BEATS + 1)
      fail($sformatf("egress segment flow %0d offset 0x%08h has length %0d",
                     out_flow, out_offset, out_length));
    if (!egress_scored) begin
      seen_t item;
      item.flow        = out_flow;
      item.offset      = out_offset;
      item.length      = out_length;
      item.beats       = egress_beats_expected;
      item.complete    = 0;
      item.first_cycle = cycle;
      item.last_cycle  = cycle;
      seen_segments.push_back(item);
      return;
    end
    if (model.egress[out_flow].size() == 0) begin
      fail($sformatf("unexpected egress segment flow %0d offset 0x%08h length %0d",
                     out_flow, out_offset, out_length));
      egress_scored = 0;
      return;
    end
    egress_item = model.egress[out_flow].pop_front();
    if (egress_item.offset != out_offset || egress_item.length != int'(out_length)) begin
      fail($sformatf("egress flow %0d: offset 0x%08h length %0d, expected offset 0x%08h length %0d%s",
                     out_flow, out_offset, out_length, egress_item.offset, egress_item.length,
                     egress_item.released ? " (released piece)" : ""));
    end
    if (!egress_item.released) begin
      if (egress_item.order <= last_forward_order)
        fail($sformatf("forwarded segment flow %0d offset 0x%08h leaves out of ingress order",
                       out_flow, out_offset));
      last_forward_order = egress_item.order;
    end
    if (egress_item.order < last_order)
      fail($sformatf("segment flow %0d offset 0x%08h overtakes a release of another flow",
                     out_flow, out_offset));
    last_order = egress_item.order;
  endfunction

  function automatic void egress_check_beat();
    bit [31:0] base;
    bit [31:0] finish;
    base   = granule_base(egress_offset) + 32 * egress_beat;
    finish = egress_offset + egress_length;
    for (int lane = 0; lane < 32; lane++) begin
      bit [31:0] address;
      bit [7:0]  expect_byte;
      address = base + lane;
      if (!precedes(address, egress_offset) && precedes(address, finish))
        expect_byte = data_byte(egress_flow, address);
      else
        expect_byte = 8'h00;
      if (out_data[8*lane +: 8] !== expect_byte) begin
        fail($sformatf("egress flow %0d offset 0x%08h beat %0d lane %0d: data 0x%02h, expected 0x%02h",
                       egress_flow, egress_offset, egress_beat, lane, out_data[8*lane +: 8], expect_byte));
        break;
      end
    end
  endfunction

  function automatic void egress_take_beat();
    if (egress_busy && (out_flow !== egress_flow || out_offset !== egress_offset ||
                        out_length !== egress_length)) begin
      fail($sformatf("egress sideband changed inside a segment: flow %0d offset 0x%08h length %0d after flow %0d offset 0x%08h length %0d beat %0d",
                     out_flow, out_offset, out_length, egress_flow, egress_offset, egress_length, egress_beat));
      egress_close(0);
    end
    if (!egress_busy) egress_open();
    egress_beats++;
    if (egress_scored && egress_item.released) released_beats_seen++;
    egress_check_beat();
    if (out_last !== (egress_beat == egress_beats_expected - 1))
      fail($sformatf("egress flow %0d offset 0x%08h beat %0d of %0d: out_last %0b",
                     egress_flow, egress_offset, egress_beat, egress_beats_expected, out_last));
    if (latency_check && egress_scored && egress_item.in_order) begin
      if (latency_queue.size() == 0) begin
        fail("in-order egress beat without a recorded ingress beat");
      end else begin
        latency_t item;
        item = latency_queue.pop_front();
        if (item.flow != int'(egress_flow) || item.offset != egress_offset || item.beat != egress_beat)
          fail($sformatf("latency record flow %0d offset 0x%08h beat %0d does not match egress beat",
                         item.flow, item.offset, item.beat));
        // one report per egress segment
        else if (cycle > item.accepted + LATENCY_EDGES && !latency_missed) begin
          fail($sformatf("in-order beat flow %0d offset 0x%08h beat %0d accepted at edge %0d leaves at edge %0d (bound %0d)",
                         item.flow, item.offset, item.beat, item.accepted, cycle, item.accepted + LATENCY_EDGES));
          latency_missed = 1;
        end
      end
    end
    egress_beat++;
    if (out_last === 1'b1 || egress_beat >= egress_beats_expected) egress_close(out_last === 1'b1);
  endfunction

  function automatic void egress_sample();
    if (rst_low_samples > 0) begin
      if (reset_checked() && out_valid !== 1'b0) fail("out_valid is not 0 while rst_n is low");
      egress_busy    = 0;
      out_prev_valid = 0;
      return;
    end
    if (out_prev_valid && !out_prev_ready) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before its beat was transferred");
      else if (out_data !== out_prev_data || out_flow !== out_prev_flow || out_offset !== out_prev_offset ||
               out_length !== out_prev_length || out_last !== out_prev_last)
        fail("egress beat changed while out_ready was low");
    end
    if (out_valid === 1'b1 && out_ready_drive) egress_take_beat();
    else if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid is unknown");
    out_prev_valid  = out_valid === 1'b1;
    out_prev_ready  = out_ready_drive;
    out_prev_data   = out_data;
    out_prev_flow   = out_flow;
    out_prev_offset = out_offset;
    out_prev_length = out_length;
    out_prev_last   = out_last;

    // next ready
    if (out_force_low > 0) begin
      out_force_low--;
      out_ready_drive = 0;
    end else if (out_stall_left > 0) begin
      out_stall_left--;
      out_ready_drive = 0;
    end else if (chance(traffic.out_stall_pct)) begin
      out_stall_left  = range(4, 60);
      out_ready_drive = 0;
    end else begin
      out_ready_drive = chance(traffic.out_ready_pct);
    end
  endfunction

  // ==========================================================================
  // Event monitor
  // ==========================================================================

  typedef struct {
    int        flow;
    int        code;
    bit [31:0] offset;
    longint    when;
  } seen_event_t;

  seen_event_t seen_events [$];
  longint      events_seen;
  longint      events_lost_total;
  bit          ev_prev_valid;
  bit          ev_prev_ready;
  bit [6:0]    ev_prev_flow;
  bit [3:0]    ev_prev_code;
  bit [31:0]   ev_prev_offset;
  bit          ev_ready_drive;
  int          ev_stall_left;
  int          ev_force_low;

  function automatic void event_take();
    int lost;
    int source;
    events_seen++;
    source = event_source(int'(ev_code));
    if (int'(ev_flow) == trace_flow)
      note($sformatf("trace flow %0d: event %0d offset 0x%08h", trace_flow, ev_code, ev_offset));
    if (ev_code < 1 || ev_code > 8) begin
      fail($sformatf("event code %0d is not defined (flow %0d offset 0x%08h)", ev_code, ev_flow, ev_offset));
      return;
    end
    if ((source != SRC_POWER && unscored[ev_flow]) || (source == SRC_POWER && power_events_logged)) begin
      seen_event_t item;
      item.flow   = ev_flow;
      item.code   = ev_code;
      item.offset = ev_offset;
      item.when   = cycle;
      seen_events.push_back(item);
      return;
    end
    if (!model.take_event(int'(ev_flow), int'(ev_code), ev_offset, lost)) begin
      fail($sformatf("unexpected event code %0d flow %0d offset 0x%08h", ev_code, ev_flow, ev_offset));
      foreach (model.events[i])
        if (model.events[i].source == source && model.events[i].flow == int'(ev_flow))
          note($sformatf("  expected from this source: codes 0x%04h offset 0x%08h",
                         model.events[i].codes, model.events[i].offset));
      return;
    end
    if (lost > 0) begin
      if (!events_may_drop)
        fail($sformatf("%0d event(s) missing before code %0d flow %0d offset 0x%08h, with ev_ready high",
                       lost, ev_code, ev_flow, ev_offset));
      model.bump(CNT_EVENTS_LOST, lost);
      events_lost_total += lost;
    end
  endfunction

  function automatic void event_sample();
    if (rst_low_samples > 0) begin
      if (reset_checked() && ev_valid !== 1'b0) fail("ev_valid is not 0 while rst_n is low");
      ev_prev_valid = 0;
      return;
    end
    if (ev_prev_valid && !ev_prev_ready) begin
      if (ev_valid !== 1'b1)
        fail("ev_valid fell before its event was transferred");
      else if (ev_flow !== ev_prev_flow || ev_code !== ev_prev_code || ev_offset !== ev_prev_offset)
        fail("event changed while ev_ready was low");
    end
    if (ev_valid === 1'b1 && ev_ready_drive) event_take();
    else if (ev_valid !== 1'b0 && ev_valid !== 1'b1) fail("ev_valid is unknown");
    ev_prev_valid  = ev_valid === 1'b1;
    ev_prev_ready  = ev_ready_drive;
    ev_prev_flow   = ev_flow;
    ev_prev_code   = ev_code;
    ev_prev_offset = ev_offset;

    // next ready
    if (ev_force_low > 0) begin
      ev_force_low--;
      ev_ready_drive = 0;
    end else if (ev_stall_left > 0) begin
      ev_stall_left--;
      ev_ready_drive = 0;
    end else if (chance(traffic.ev_stall_pct)) begin
      ev_stall_left  = range(4, 80);
      ev_ready_drive = 0;
    end else begin
      ev_ready_drive = chance(traffic.ev_ready_pct);
    end
  endfunction

  // ==========================================================================
  // Core clock cycle
  // ==========================================================================

  int     rst_low_samples;
  longint rst_rise_cycle;
  bit     ready_after_reset;
  bit     reset_applied;

  // The power-on reset may start from a random state and gets three samples
  // to act. Every later fall of rst_n closes the ports at once.
  function automatic bit reset_checked();
    return rst_low_samples >= (reset_applied ? 1 : 3);
  endfunction

  always @(negedge rst_n) begin
    if ($realtime > 0.0) begin
      reset_applied = 1;
      #(0.001);
      if (rst_n === 1'b0) begin
        if (in_ready !== 1'b0) fail("in_ready is not 0 right after rst_n fell");
        if (out_valid !== 1'b0) fail("out_valid is not 0 right after rst_n fell");
        if (ev_valid !== 1'b0) fail("ev_valid is not 0 right after rst_n fell");
      end
    end
  end

  function automatic void reset_seen();
    model.reset();
    ack_expect     = 2;
    drive_active   = 0;
    drive_valid    = 0;
    egress_busy    = 0;
    latency_queue.delete();
    last_forward_order = -1;
    last_order         = -1;
    ready_after_reset  = 0;
  endfunction

  function automatic void core_sample();
    cycle++;
    if (rst_n !== 1'b1) begin
      rst_low_samples++;
      if (rst_low_samples == 1) reset_seen();
      if (reset_checked() && in_ready !== 1'b0) fail("in_ready is not 0 while rst_n is low");
    end else begin
      if (rst_low_samples > 0) rst_rise_cycle = cycle;
      rst_low_samples = 0;
      if (!ready_after_reset) begin
        if (in_ready === 1'b1) ready_after_reset = 1;
        else if (cycle - rst_rise_cycle == SWEEP_CYCLES + 8)
          fail($sformatf("in_ready still 0 %0d cycles after rst_n rose", SWEEP_CYCLES + 8));
      end
    end
    ingress_sample();
    egress_sample();
    event_sample();
    if (ack_expect == 0 && sw_sleep_ack !== 1'b0) fail("sw_sleep_ack is not 0");
    if (ack_expect == 1 && sw_sleep_ack !== 1'b1) fail("sw_sleep_ack is not 1");
  endfunction

  function automatic void core_drive();
    ingress_drive();
    out_ready = out_ready_drive;
    ev_ready  = ev_ready_drive;
    scan_in   = 16'(rnd());
  endfunction

  initial begin : core_clock
    clk = 0;
    wait (clocks_on);
    forever begin
      #(clk_low_ns - SAMPLE_LEAD_NS);
      core_sample();
      #(SAMPLE_LEAD_NS);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
      core_drive();
    end
  end

  initial begin : apb_clock
    pclk = 0;
    wait (clocks_on);
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1;
      #(PCLK_HALF_NS);
      pclk = 0;
      #(PCLK_HALF_NS);
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit [31:0] flow_offset_value;
  longint    apb_accesses;
  real       apb_done_time;

  function automatic bit is_core(bit [11:0] address);
    return address == A_FLOW_CMD || address == A_STATUS || address == A_BIST_CTRL ||
           address == A_BIST_FAIL || (address >= A_DROP && address <= A_DROP + 12 && address[1:0] == 0) ||
           (address >= A_COUNT && address <= A_COUNT + 4 * (COUNTERS - 1) && address[1:0] == 0);
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    return address == A_ID || address == A_CONFIG || address == A_FLOW_OFFSET || is_core(address);
  endfunction

  // One transfer; waits counts access cycles with apb_pready low
  // With immediate set, the setup phase is driven at once and sampled by the next pclk edge
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output int waits,
                              output bit aborted, input bit immediate = 0);
    rdata   = 0;
    error   = 0;
    waits   = 0;
    aborted = 0;
    if (!immediate) @(negedge pclk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    if (immediate) @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      #(PCLK_HALF_NS - SAMPLE_LEAD_NS);
      if (apb_pready === 1'b1 && presetn !== 1'b1) begin
        fail($sformatf("APB access to 0x%03h completes while presetn is low", address));
      end else if (apb_pready === 1'b1) begin
        apb_done_time = $realtime + SAMPLE_LEAD_NS;
        rdata = apb_prdata;
        error = apb_pslverr === 1'b1;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr is unknown");
        break;
      end
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB access to 0x%03h does not complete", address));
        aborted = 1;
        break;
      end
      @(negedge pclk);
    end
    apb_accesses++;
    if (aborted) begin
      apb_psel    = 0;
      apb_penable = 0;
      return;
    end
    @(negedge pclk);
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
  endtask

  // Transfer with the completion rules of the register map checked
  task automatic apb_checked(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                             output bit [31:0] rdata, input bit expect_error);
    bit error;
    int waits;
    bit aborted;
    apb_transfer(write, address, wdata, rdata, error, waits, aborted);
    if (aborted) begin
      fail($sformatf("APB access to 0x%03h aborted", address));
      return;
    end
    if (error !== expect_error)
      fail($sformatf("APB %s 0x%03h: pslverr %0b, expected %0b", write ? "write" : "read",
                     address, error, expect_error));
    if (!is_mapped(address) || !is_core(address) || expect_error) begin
      if (waits != 0)
        fail($sformatf("APB access to 0x%03h took %0d wait states, expected none", address, waits));
    end else if (waits + 2 > 12) begin
      fail($sformatf("core register 0x%03h took %0d pclk cycles, limit 12", address, waits + 2));
    end
    if (!is_mapped(address) && !write && rdata != 0)
      fail($sformatf("unmapped address 0x%03h reads 0x%08h", address, rdata));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    apb_checked(0, address, 0, value, !is_mapped(address));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    apb_checked(1, address, value, ignored, !is_mapped(address));
    if (address == A_FLOW_OFFSET) flow_offset_value = {value[31:5], 5'd0};
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  task automatic read_status(output bit [31:0] value);
    reg_read(A_STATUS, value);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 8000);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || drive_active) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("ingress stalls: %0d segments queued, in_ready %0b", send_queue.size(), in_ready));
        send_queue.delete();
        drive_active = 0;
        drive_valid  = 0;
        return;
      end
    end
  endtask

  function automatic void report_pending();
    int shown;
    shown = 0;
    for (int f = 0; f < FLOWS && shown < 6; f++)
      if (model.egress[f].size() > 0) begin
        note($sformatf("still expected: flow %0d offset 0x%08h length %0d%s (%0d more)",
                       f, model.egress[f][0].offset, model.egress[f][0].length,
                       model.egress[f][0].released ? " released" : "", model.egress[f].size() - 1));
        shown++;
      end
  endfunction

  // Everything sent, every expected segment out, every event in or lost
  task automatic wait_quiet(int limit = 6000);
    int waited;
    int saved_ev;
    int saved_stall;
    int lost;
    generator_on = 0;
    wait_sent(limit);
    waited = 0;
    while (model.egress_pending() > 0 || egress_busy) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        if (egress_busy)
          fail($sformatf("egress segment flow %0d offset 0x%08h stops after beat %0d of %0d without out_last",
                         egress_flow, egress_offset, egress_beat, egress_beats_expected));
        if (model.egress_pending() > 0)
          fail($sformatf("%0d expected egress segments never left", model.egress_pending()));
        report_pending();
        for (int f = 0; f < FLOWS; f++) model.egress[f].delete();
        egress_busy = 0;
        break;
      end
    end
    saved_ev    = traffic.ev_ready_pct;
    saved_stall = traffic.ev_stall_pct;
    traffic.ev_ready_pct = 100;
    traffic.ev_stall_pct = 0;
    wait_cycles(80);
    traffic.ev_ready_pct = saved_ev;
    traffic.ev_stall_pct = saved_stall;
    lost = model.flush_events();
    if (lost > 0) begin
      if (!events_may_drop) fail($sformatf("%0d expected event(s) never arrived", lost));
      model.bump(CNT_EVENTS_LOST, lost);
      events_lost_total += lost;
    end
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_counters(string where);
    bit [31:0] value;
    check_status(model.domain_on, where);
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(A_COUNT + 12'(4 * i), value);
      if (!model.counter_matches(i, value))
        fail($sformatf("%s: counter %0d reads %0d, expected %s", where, i, value, model.counter_text(i)));
    end
    for (int k = 0; k < 4; k++) begin
      bit [31:0] flags;
      for (int b = 0; b < 32; b++) flags[b] = model.dropped[32 * k + b];
      reg_read(A_DROP + 12'(4 * k), value);
      if (value !== flags)
        fail($sformatf("%s: DROP%0d reads 0x%08h, expected 0x%08h", where, k, value, flags));
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++) reg_write(A_COUNT + 12'(4 * i), rnd());
    model.clear_counters();
  endtask

  task automatic check_status(bit domain_on, string where);
    bit [31:0] value;
    read_status(value);
    if (value[ST_SWEEP_DONE] !== 1'b1) fail($sformatf("%s: STATUS sweep done is 0", where));
    if (value[ST_DOMAIN_ON] !== domain_on) fail($sformatf("%s: STATUS domain on is %0b", where, value[ST_DOMAIN_ON]));
    if (value[ST_SLEEP_ACK] !== sw_sleep_ack) fail($sformatf("%s: STATUS sleep ack %0b differs from the port", where, value[ST_SLEEP_ACK]));
    if (value[ST_BIST_RUN] !== 1'b0) fail($sformatf("%s: STATUS BIST running is 1", where));
    if (value[ST_CMD_BUSY] !== 1'b0) fail($sformatf("%s: STATUS flow command busy is 1", where));
  endtask

  task automatic wait_status(int bit_index, bit level, int polls, string what);
    bit [31:0] value;
    for (int i = 0; i < polls; i++) begin
      read_status(value);
      if (value[bit_index] === level) return;
    end
    fail($sformatf("STATUS bit %0d (%s) never reached %0b", bit_index, what, level));
  endtask

  task automatic flow_command(int flow, bit [31:0] offset);
    offset[4:0] = 0;
    if (flow_offset_value != offset) reg_write(A_FLOW_OFFSET, offset);
    reg_write(A_FLOW_CMD, flow);
    wait_status(ST_CMD_BUSY, 0, 20, "flow command busy");
    model.open_flow(flow, offset);
  endtask

  // Flows left dropped or holding pieces are opened again
  task automatic reopen_flows(bit all_held, int reopen_pct);
    for (int f = 0; f < FLOWS; f++) begin
      if (model.dropped[f] || (all_held && model.held[f].size() > 0) || chance(reopen_pct)) begin
        bit [31:0] offset;
        case (range(0, 3))
          0: offset = 0;
          1: offset = 32'hFFFF_F000 + (range(0, 100) << 5);
          default: offset = range(0, 1 << 20) << 5;
        endcase
        flow_command(f, offset);
      end
    end
  endtask

  // ==========================================================================
  // Resets and power
  // ==========================================================================

  task automatic wait_ready_after_reset();
    int waited;
    waited = 0;
    while (!(rst_n === 1'b1 && in_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > SWEEP_CYCLES + 400) begin
        fail("in_ready never rose after reset");
        return;
      end
    end
  endtask

  task automatic wait_domain(bit on, int polls = 60);
    wait_status(ST_DOMAIN_ON, on, polls, on ? "domain on" : "domain off");
    model.domain_on = on;
  endtask

  task automatic pulse_rst_n(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_presetn(real length_ns);
    presetn = 0;
    flow_offset_value = 0;
    #(length_ns);
    presetn = 1;
  endtask

  // Full start-up after a core reset: sweep, power-up and a clean status
  task automatic settle_after_reset();
    wait_ready_after_reset();
    wait_status(ST_SWEEP_DONE, 1, 40, "sweep done");
    wait_domain(1);
    if (sw_sleep_ack !== 1'b0) fail("sw_sleep_ack is 1 after power-up");
    ack_expect = 0;
  endtask

  task automatic wait_ack(bit level, int limit = 6000);
    int waited;
    waited = 0;
    while (sw_sleep_ack !== level) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("sw_sleep_ack never reached %0b", level));
        return;
      end
    end
  endtask

  // Requested power-down: ack, pieces lost, domain off
  task automatic power_down();
    // nothing is held or released from here on, so the loss is counted now
    ack_expect   = 2;
    void'(model.lose_pieces(0));
    sw_sleep_req = 1;
    wait_ack(1);
    ack_expect = 1;
    wait_cycles(8);
  endtask

  task automatic power_up();
    ack_expect   = 2;
    sw_sleep_req = 0;
    wait_ack(0);
    ack_expect = 0;
    wait_cycles(8);
    model.domain_on = 1;
  endtask

  task automatic set_traffic_default();
    traffic.flow_lo       = 0;
    traffic.flow_hi       = FLOWS - 1;
    traffic.w_in_order    = 50;
    traffic.w_overlap     = 15;
    traffic.w_retransmit  = 5;
    traffic.w_early       = 15;
    traffic.w_fill        = 15;
    traffic.w_corrupt     = 0;
    traffic.beats_min     = 2;
    traffic.beats_max     = 12;
    traffic.one_beat_pct  = 5;
    traffic.idle_pct      = 0;
    traffic.same_flow_pct = 10;
    traffic.out_ready_pct = 100;
    traffic.out_stall_pct = 0;
    traffic.ev_ready_pct  = 100;
    traffic.ev_stall_pct  = 0;
    traffic.holds         = 1;
    traffic.no_release    = 0;
    traffic.block_limit   = 96;
    traffic.far_pct       = 0;
    traffic.misplace_pct  = 0;
  endtask

  task automatic run_traffic(int cycles);
    generator_on = 1;
    wait_cycles(cycles);
    generator_on = 0;
  endtask

  task automatic send(int flow, bit [31:0] offset, int length);
    segment_t segment;
    segment.flow       = flow;
    segment.offset     = offset;
    segment.length     = length;
    segment.corrupt    = 0;
    segment.bad_offset = 0;
    send_queue.push_back(segment);
  endtask

  task automatic send_bad(int flow, bit [31:0] offset, int length, bit [31:0] bad_offset);
    segment_t segment;
    segment.flow       = flow;
    segment.offset     = offset;
    segment.length     = length;
    segment.corrupt    = 1;
    segment.bad_offset = bad_offset;
    send_queue.push_back(segment);
  endtask

  // Sends whole in-order segments of a flow from its expected offset up to a target
  task automatic send_up_to(int flow, bit [31:0] target, int beats);
    bit [31:0] at;
    at = model.expected[flow];
    while (precedes(at, target)) begin
      int length;
      length = int'(target - at);
      if (length > beats * 32 - int'(at[4:0])) length = beats * 32 - int'(at[4:0]);
      send(flow, at, length);
      at += length;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "normalizer_tests.svh"
  `include "normalizer_edge_tests.svh"
  `include "normalizer_fault_tests.svh"

  // ==========================================================================
  // Start-up and dispatch
  // ==========================================================================

  initial begin : main
    rst_n        = 0;
    presetn      = 0;
    in_valid     = 0;
    in_data      = 0;
    in_flow      = 0;
    in_offset    = 0;
    in_length    = 0;
    in_last      = 0;
    out_ready    = 0;
    ev_ready     = 0;
    apb_psel     = 0;
    apb_penable  = 0;
    apb_pwrite   = 0;
    apb_paddr    = 0;
    apb_pwdata   = 0;
    sw_sleep_req = 0;
    sw_pwr_good  = 1;
    scan_en      = 0;
    scan_mode    = 0;
    scan_in      = 0;

    errors              = 0;
    cycle               = 0;
    section             = "start";
    clocks_on           = 0;
    generator_on        = 0;
    events_may_drop     = 0;
    latency_check       = 0;
    ack_expect          = 2;
    power_events_logged = 0;
    drive_active        = 0;
    drive_valid         = 0;
    drive_beat          = 0;
    drive_beats         = 0;
    drive_in_order      = 0;
    drive_data          = 0;
    accepted_beats      = 0;
    offered_cycles      = 0;
    segment_starts      = 0;
    segments_sent       = 0;
    last_flow           = -1;
    egress_busy         = 0;
    latency_missed      = 0;
    egress_segments     = 0;
    egress_beats        = 0;
    released_beats_seen = 0;
    out_prev_valid      = 0;
    out_prev_ready      = 0;
    out_ready_drive     = 1;
    out_stall_left      = 0;
    out_force_low       = 0;
    ev_prev_valid       = 0;
    ev_prev_ready       = 0;
    ev_ready_drive      = 1;
    ev_stall_left       = 0;
    ev_force_low        = 0;
    events_seen         = 0;
    events_lost_total   = 0;
    rst_low_samples     = 0;
    rst_rise_cycle      = 0;
    reset_applied       = 0;
    ready_after_reset   = 0;
    last_forward_order  = -1;
    last_order          = -1;
    flow_offset_value   = 0;
    apb_accesses        = 0;
    foreach (class_count[i]) class_count[i] = 0;
    for (int f = 0; f < FLOWS; f++) begin
      unscored[f]      = 0;
      blocked_beats[f] = 0;
      blocked_cycle[f] = 0;
    end
    model = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("trace_flow=%d", trace_flow)) trace_flow = -1;
    if (!$value$plusargs("digest_banks=%d", digest_banks)) digest_banks = 4;
    model.window = 8 * digest_banks;
    model.trace_flow = trace_flow;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    set_traffic_default();
    $display("normalizer_tb: test %s seed %0d clk %0.3f ns pclk %0.1f ns", test_name, seed, period_ns,
             2.0 * PCLK_HALF_NS);
    clocks_on = 1;

    // power-on reset, both domains
    #(RESET_NS + 13.0);
    presetn = 1;
    #(7.1);
    rst_n = 1;
    section = "reset";
    settle_after_reset();
    ack_expect = 0;
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(A_CONFIG, CONFIG_VALUE | digest_banks, 32'hFFFF_FFFF, "CONFIG");
    reg_expect(A_STATUS, 32'h0000_0003, 32'h0000_003F, "STATUS after reset");
    reg_expect(12'h0FC, 0, 32'hFFFF_FFFF, "unmapped address");

    case (test_name)
      "workload":   test_workload();
      "rate":       test_rate();
      "random":     test_random();
      "review":     test_review();
      "model":      test_model();
      "resets":     test_resets();
      "power":      test_power();
      "faults":     test_faults();
      "bist":       test_bist();
      "contention": test_contention();
      "edges":      test_edges();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog against a hang of the design or the bench
  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run exceeded %0.0f us of simulated time", limit_us));
    finish_run();
  end

endmodule
