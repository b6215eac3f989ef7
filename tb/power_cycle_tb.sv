// ======================================================================
// power_cycle_tb.sv -- VDD_SW power cycle on the netlist
// ======================================================================

`timescale 1ns/1ps

module power_cycle_tb;

  // ------------------------------------------------------------ ports
  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         presetn = 0;
  logic         in_valid = 0;
  logic [255:0] in_data = '0;
  logic [6:0]   in_flow = '0;
  logic [31:0]  in_offset = '0;
  logic [15:0]  in_length = '0;
  logic         in_last = 0;
  logic         out_ready = 1;
  logic         ev_ready = 1;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         sw_sleep_req = 0;
  logic         sw_pwr_good = 1;

  wire          in_ready;
  wire          out_valid;
  wire  [255:0] out_data;
  wire  [6:0]   out_flow;
  wire  [31:0]  out_offset;
  wire  [15:0]  out_length;
  wire          out_last;
  wire          ev_valid;
  wire  [6:0]   ev_flow;
  wire  [3:0]   ev_code;
  wire  [31:0]  ev_offset;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          sw_sleep_ack;
  wire  [15:0]  scan_out;

  always #0.4715 clk = ~clk;
  always #5.0 pclk = ~pclk;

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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  `include "power_cycle.svh"

  localparam logic [11:0] FLOW_OFFSET  = 12'h008;
  localparam logic [11:0] FLOW_CMD     = 12'h00C;
  localparam logic [11:0] STATUS       = 12'h010;
  localparam logic [11:0] COUNT_BASE   = 12'h100;
  localparam int          FORWARDED    = 0;
  localparam int          SEGMENTS     = 1;
  localparam int          OVERLAPPING  = 2;
  localparam int          COMPARED     = 3;
  localparam int          MISMATCHES   = 4;
  localparam int          UNCHECKED    = 5;
  localparam int          HELD         = 7;
  localparam int          EARLY_DROP   = 8;
  localparam int          RELEASED     = 9;
  localparam int          LOST         = 10;
  localparam int          FAULTS       = 12;
  localparam int          COMPARE_ONLY = 13;
  localparam int          GAP_LIMIT    = 16;

  // Clamp indices at DIGEST_BANKS = 4
  localparam int          CLAMPS_AT_4  = 498;
  localparam int          CREDIT_TAKE  = 358;
  localparam int          RELEASE_DONE = 423;

  // The power-up holds the domain's reset this long before the clamps open
  localparam int          RESET_CYCLES = 16;

  // ------------------------------------------------------------ results
  int    errors = 0;
  int    cycle = 0;
  int    trace_file = 0;
  string trace_name;

  // A failing run stops early, because nothing after its first errors counts
  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("POWER error at cycle %0d: %s", cycle, text);
    if (errors == 40) begin
      if (trace_file != 0) $fclose(trace_file);
      $display("POWER FAIL with %0d errors, stopped", errors);
      $finish;
    end
  endtask

  always @(posedge clk) cycle++;

  // ------------------------------------------------------------ data
  function automatic logic [7:0] byte_value(input int flow, input logic [31:0] position);
    return position[7:0] * 8'd131 + position[15:8] * 8'd7 + position[23:16] + 8'(flow) * 8'd29;
  endfunction

  function automatic int beats_of(input logic [31:0] offset, input int length);
    return (offset % 32 + length + 31) / 32;
  endfunction

  // ------------------------------------------------------------ ingress queue
  int          queue_flow   [0:1023];
  logic [31:0] queue_offset [0:1023];
  int          queue_length [0:1023];
  int          queue_head = 0;
  int          queue_tail = 0;
  int          beat = 0;

  function automatic void send(input int flow, input logic [31:0] offset, input int length);
    queue_flow[queue_tail % 1024]   = flow;
    queue_offset[queue_tail % 1024] = offset;
    queue_length[queue_tail % 1024] = length;
    queue_tail++;
  endfunction

  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      beat++;
      if (beat == beats_of(queue_offset[queue_head % 1024], queue_length[queue_head % 1024])) begin
        beat = 0;
        queue_head++;
      end
    end
    #0.1;
    if (queue_head != queue_tail) begin
      int          flow;
      logic [31:0] offset;
      int          length;
      logic [31:0] granule;
      flow    = queue_flow[queue_head % 1024];
      offset  = queue_offset[queue_head % 1024];
      length  = queue_length[queue_head % 1024];
      granule = offset / 32 + beat;
      for (int lane = 0; lane < 32; lane++) in_data[8 * lane +: 8] = byte_value(flow, granule * 32 + lane);
      in_valid  = 1;
      in_flow   = 7'(flow);
      in_offset = offset;
      in_length = 16'(length);
      in_last   = beat == beats_of(offset, length) - 1;
    end
    else begin
      in_valid = 0;
    end
  end

  // ------------------------------------------------------------ expected egress
  logic [31:0] expect_offset  [0:15][0:255];
  int          expect_length  [0:15][0:255];
  bit          expect_release [0:15][0:255];
  bit          expect_optional [0:15][0:255];
  int          expect_head    [0:15];
  int          expect_tail    [0:15];
  int          outstanding = 0;

  function automatic void expect_segment(input int flow, input logic [31:0] offset, input int length,
                                         input bit released);
    expect_offset[flow][expect_tail[flow] % 256]  = offset;
    expect_length[flow][expect_tail[flow] % 256]  = length;
    expect_release[flow][expect_tail[flow] % 256] = released;
    expect_optional[flow][expect_tail[flow] % 256] = 0;
    expect_tail[flow]++;
    outstanding++;
  endfunction

  // A piece of a release that a fault cuts leaves whole or not at all
  function automatic void expect_piece(input int flow, input logic [31:0] offset, input int length);
    expect_segment(flow, offset, length, 1);
    expect_optional[flow][(expect_tail[flow] - 1) % 256] = 1;
  endfunction

  // Called once the cut release has drained, so the pieces still expected
  // never left
  function automatic int drop_absent(input int flow);
    int absent;
    absent = 0;
    while (expect_head[flow] != expect_tail[flow] && expect_optional[flow][expect_head[flow] % 256]) begin
      expect_head[flow]++;
      outstanding--;
      absent++;
    end
    return absent;
  endfunction

  initial begin
    for (int flow = 0; flow < 16; flow++) begin
      expect_head[flow] = 0;
      expect_tail[flow] = 0;
    end
  end

  // ------------------------------------------------------------ egress check
  bit          in_segment = 0;
  int          segment_flow;
  logic [31:0] segment_offset;
  int          segment_length;
  bit          segment_release;
  int          segment_beat;
  int          forwarded_beats = 0;
  int          forwarded_segments = 0;
  int          released_beats = 0;
  int          window_beats = 0;
  bit          window = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (window) window_beats++;
      if (!in_segment) begin
        segment_flow = out_flow;
        if (segment_flow >= 16 || expect_head[segment_flow] == expect_tail[segment_flow]) begin
          fail($sformatf("unexpected egress segment: flow %0d offset %0d length %0d", out_flow, out_offset, out_length));
          segment_offset  = out_offset;
          segment_length  = out_length;
          segment_release = 0;
        end
        else begin
          segment_offset  = expect_offset[segment_flow][expect_head[segment_flow] % 256];
          segment_length  = expect_length[segment_flow][expect_head[segment_flow] % 256];
          segment_release = expect_release[segment_flow][expect_head[segment_flow] % 256];
          if (out_offset !== segment_offset || out_length !== 16'(segment_length))
            fail($sformatf("flow %0d egress out of order: offset %0d length %0d, expected offset %0d length %0d",
                           segment_flow, out_offset, out_length, segment_offset, segment_length));
        end
        in_segment   = 1;
        segment_beat = 0;
      end
      else if (out_flow !== 7'(segment_flow) || out_offset !== segment_offset) begin
        fail($sformatf("egress sideband changes inside a segment of flow %0d", segment_flow));
      end

      for (int lane = 0; lane < 32; lane++) begin
        logic [31:0] position;
        logic [7:0]  wanted;
        position = (segment_offset / 32 + segment_beat) * 32 + lane;
        wanted   = (position >= segment_offset && position < segment_offset + segment_length) ?
                   byte_value(segment_flow, position) : 8'd0;
        if (out_data[8 * lane +: 8] !== wanted) begin
          fail($sformatf("flow %0d offset %0d beat %0d lane %0d: data %h, expected %h",
                         segment_flow, segment_offset, segment_beat, lane, out_data[8 * lane +: 8], wanted));
          break;
        end
      end

      if (out_last !== (segment_beat == beats_of(segment_offset, segment_length) - 1))
        fail($sformatf("flow %0d offset %0d: out_last %b at beat %0d", segment_flow, segment_offset, out_last, segment_beat));
      segment_beat++;
      if (segment_release) released_beats++;
      else                 forwarded_beats++;

      if (out_last === 1'b1) begin
        in_segment = 0;
        if (!segment_release) forwarded_segments++;
        if (segment_flow < 16 && expect_head[segment_flow] != expect_tail[segment_flow]) begin
          expect_head[segment_flow]++;
          outstanding--;
        end
      end
    end
  end

  // Longest egress pause while traffic is outstanding, around the power cycles
  int gap = 0;
  int longest_gap = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) gap = 0;
    else if (outstanding > 0) gap++;
    if (window && gap > longest_gap) longest_gap = gap;
  end

  // ------------------------------------------------------------ events
  logic [3:0]  event_code   [0:31];
  logic [6:0]  event_flow   [0:31];
  logic [31:0] event_offset [0:31];
  bit          event_free   [0:31];
  logic [31:0] event_seen   [0:31];
  int          events_expected = 0;
  int          events_seen = 0;

  function automatic void expect_event(input logic [3:0] code, input logic [6:0] flow, input logic [31:0] offset);
    event_code[events_expected]   = code;
    event_flow[events_expected]   = flow;
    event_offset[events_expected] = offset;
    event_free[events_expected]   = 0;
    events_expected++;
  endfunction

  // The offset is checked by the caller once the event has arrived
  function automatic int expect_event_count(input logic [3:0] code, input logic [6:0] flow);
    expect_event(code, flow, 32'd0);
    event_free[events_expected - 1] = 1;
    return events_expected - 1;
  endfunction

  always @(posedge clk) begin
    if (ev_valid === 1'b1 && ev_ready === 1'b1) begin
      if (events_seen >= events_expected)
        fail($sformatf("unexpected event: code %0d flow %0d offset %0d", ev_code, ev_flow, ev_offset));
      else if (ev_code !== event_code[events_seen] || ev_flow !== event_flow[events_seen] ||
               (!event_free[events_seen] && ev_offset !== event_offset[events_seen]))
        fail($sformatf("event %0d: code %0d flow %0d offset %0d, expected code %0d flow %0d offset %0d",
                       events_seen, ev_code, ev_flow, ev_offset, event_code[events_seen],
                       event_flow[events_seen], event_offset[events_seen]));
      if (events_seen < 32) event_seen[events_seen] = ev_offset;
      events_seen++;
    end
  end

  // ------------------------------------------------------------ unknown values
  // Controls must be known on every cycle and payloads whenever they are
  // valid. While the clamps are closed, every output and every always-on
  // flop is also traced, and the trace is compared after the run with one
  // in which the rail stayed on, so any difference came through a clamp.
  // Icarus's $isunknown misreads some concatenations, so reduction XOR is
  // used instead.
  bit                         check_ports = 0;
  bit                         check_domain = 0;
  bit                         closed_watch = 0;
  int                         rise_cycle = 0;
  logic [ALWAYS_ON_FLOPS-1:0] always_on_now;
  logic [CLAMPS-1:0]          clamps_now;
  int                         port_unknown = 0;
  int                         clamp_unknown = 0;
  int                         checked_cycles = 0;

  initial if ($value$plusargs("trace=%s", trace_name)) trace_file = $fopen(trace_name, "w");

  always @(negedge clk) begin
    if (check_ports) begin
      bit control_unknown;
      bit payload_unknown;
      control_unknown = (^{in_ready, out_valid, ev_valid, sw_sleep_ack, apb_pready, apb_pslverr} === 1'bx);
      payload_unknown = (out_valid === 1'b1) ? (^{out_data, out_flow, out_offset, out_length, out_last} === 1'bx) : 1'b0;
      if (ev_valid === 1'b1 && (^{ev_flow, ev_code, ev_offset} === 1'bx)) payload_unknown = 1;
      if (apb_psel && apb_penable && apb_pready === 1'b1 && (^(apb_prdata) === 1'bx)) payload_unknown = 1;
      if (control_unknown || payload_unknown) begin
        port_unknown++;
        fail($sformatf("unknown output: in_ready %b out_valid %b out_last %b ev_valid %b ev_code %b sw_sleep_ack %b apb_pready %b apb_pslverr %b",
                         in_ready, out_valid, out_last, ev_valid, ev_code, sw_sleep_ack, apb_pready, apb_pslverr));
      end
    end
    if (check_domain && sw_pwr_good === 1'b0 && `CLAMP_ENABLE_N !== 1'b0)
      fail($sformatf("clamp enable_n is %b while the rail is off", `CLAMP_ENABLE_N));
    if (check_domain && `CLAMP_ENABLE_N !== 1'b1) begin
      checked_cycles++;
      read_clamps(clamps_now);
      if (clamps_now !== '0) begin
        clamp_unknown++;
        for (int index = 0; index < CLAMPS; index++)
          if (clamps_now[index] !== 1'b0) begin
            fail($sformatf("clamp %0d output is %b while the domain is off", index, clamps_now[index]));
            break;
          end
      end
      read_always_on(always_on_now);
      if (trace_file != 0)
        $fdisplay(trace_file, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", cycle,
                  in_ready, out_valid, out_data, out_flow, out_offset, out_length, out_last,
                  ev_valid, ev_flow, ev_code, ev_offset, apb_prdata, apb_pready, apb_pslverr,
                  sw_sleep_ack, scan_out, always_on_now);
    end
  end

  // After a fall, the clamps stay closed until the power-up has held the
  // domain's reset, whenever sw_pwr_good rose. Checked on every change of
  // the enable, since a short opening can fall between two clock edges.
  always @(`CLAMP_ENABLE_N) begin
    if (closed_watch && `CLAMP_ENABLE_N !== 1'b0) begin
      if (sw_pwr_good !== 1'b1 || cycle - rise_cycle < RESET_CYCLES)
        fail($sformatf("clamp enable_n %b at %0.3f ns, %0d cycles after sw_pwr_good rose, before the domain reset",
                       `CLAMP_ENABLE_N, $realtime, cycle - rise_cycle));
      closed_watch = 0;
    end
  end

  // Waiting beat held
  logic [311:0] waiting_beat;
  bit           waiting = 0;
  int           waiting_cycles = 0;

  always @(posedge clk) begin
    if (check_ports && waiting && (out_valid !== 1'b1 ||
                                   {out_data, out_flow, out_offset, out_length, out_last} !== waiting_beat))
      fail($sformatf("egress beat withdrawn or changed while out_ready was low: out_valid %b", out_valid));
    waiting      = out_valid === 1'b1 && out_ready !== 1'b1;
    waiting_beat = {out_data, out_flow, out_offset, out_length, out_last};
    if (waiting) waiting_cycles++;
  end

  // ------------------------------------------------------------ APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB read of 0x%03h does not complete", address));
        break;
      end
    end
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB read of 0x%03h ends with pslverr %b", address, apb_pslverr));
    #1;
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = 1;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB write of 0x%03h does not complete", address));
        break;
      end
    end
    if (apb_pslverr !== 1'b0) fail($sformatf("APB write of 0x%03h ends with pslverr %b", address, apb_pslverr));
    #1;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    apb_read(COUNT_BASE + 12'(4 * index), value);
  endtask

  task automatic expect_counter(input int index, input int expected, input string name);
    logic [31:0] value;
    apb_read(COUNT_BASE + 12'(4 * index), value);
    $display("POWER counter %-2d %-24s %6d, expected %6d", index, name, value, expected);
    if (value !== expected) fail($sformatf("counter %0d (%s) reads %0d, expected %0d", index, name, value, expected));
  endtask

  // ------------------------------------------------------------ waits
  task automatic wait_ready(input int limit, input string after);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("in_ready never rose %s", after));
        return;
      end
    end
  endtask

  task automatic wait_event(input int index, input int limit);
    int waited;
    waited = 0;
    while (events_seen <= index) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("event %0d (code %0d) never came", index, event_code[index]));
        return;
      end
    end
  endtask

  // No beat of the flow on egress for a while
  task automatic wait_flow_quiet(input int flow, input int quiet, input int limit);
    int waited;
    int idle;
    waited = 0;
    idle   = 0;
    while (idle < quiet) begin
      @(posedge clk);
      if ((in_segment && segment_flow == flow) || (out_valid === 1'b1 && out_flow === 7'(flow))) idle = 0;
      else                                                                                  idle++;
      waited++;
      if (waited == limit) begin
        fail($sformatf("egress of flow %0d never went quiet", flow));
        return;
      end
    end
  endtask

  task automatic wait_ack(input logic level, input int limit);
    int waited;
    waited = 0;
    while (sw_sleep_ack !== level) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("sw_sleep_ack never reached %b", level));
        return;
      end
    end
  endtask

  task automatic wait_clamps_open(input int limit);
    int waited;
    waited = 0;
    while (`CLAMP_ENABLE_N !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail("the clamps never opened");
        return;
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (outstanding > 0 || queue_head != queue_tail) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d expected egress segments never left", outstanding));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------ in-order traffic
  bit          background = 0;
  logic [31:0] next_offset [2:5];
  int          lengths [0:5];
  int          background_count = 0;

  always @(posedge clk) begin
    if (background && queue_tail - queue_head < 3) begin
      int flow;
      int length;
      flow   = 2 + background_count % 4;
      length = lengths[(background_count / 4) % 6];
      send(flow, next_offset[flow], length);
      expect_segment(flow, next_offset[flow], length, 0);
      next_offset[flow] += length;
      background_count++;
    end
  end

  // One early piece held, then its gap filled: both leave in order
  task automatic hold_and_release(input int flow, input logic [31:0] start, input int gap, input int length);
    send(flow, start + gap, length);
    repeat (60) @(posedge clk);
    send(flow, start, gap);
    expect_segment(flow, start, gap, 0);
    expect_segment(flow, start + gap, length, 1);
  endtask

  // ------------------------------------------------------------ power cycles
  // A fall that closes open clamps tears the captures at the next edge:
  // every clamp that drops from 1 reads X until just after that edge. With
  // a late synchronizer, the first flop of the power-good synchronizer also
  // misses that edge. Both runs of the trace comparison tear alike, because
  // the tear comes from the clamp enable and not from the rail, so a trace
  // difference still means that a domain without power reached the core.
  logic [CLAMPS-1:0] torn = '0;
  int                torn_count = 0;
  bit                tearing = 0;
  bit                sync_late = 0;
  int                sync_edges = 0;
  bit                sync_watch = 0;
  int                sync_expected = 0;

  task automatic rail_cut(input bit late);
    logic [CLAMPS-1:0] inputs;
    torn = '0;
    if (`CLAMP_ENABLE_N === 1'b1) begin
      read_clamp_inputs(inputs);
      for (int index = 0; index < CLAMPS; index++) torn[index] = inputs[index] === 1'b1;
    end
    torn_count = $countones(torn);
    tear_clamps(torn);
    tearing = torn_count > 0;
    if (late) begin
      force `PWR_GOOD_FIRST = 1'b0;
      sync_late = 1;
    end
    sync_watch    = 1;
    sync_edges    = 0;
    sync_expected = late ? 3 : 2;
    sw_pwr_good = 0;
    if (!$test$plusargs("rail_kept")) rail_off();
    if ($test$plusargs("broken_clamp")) begin
      force `BROKEN_CLAMP = 1'bx;
      $display("POWER selftest: one clamp output forced unknown while the rail is off");
    end
    check_domain = 1;
    closed_watch = 1;
  endtask

  // The releases also undo the selftest's force on its clamp, so it is
  // forced again
  always @(posedge clk) begin
    #0.1;
    if (tearing) begin
      mend_clamps(torn);
      if ($test$plusargs("broken_clamp")) force `BROKEN_CLAMP = 1'bx;
      tearing = 0;
    end
    if (sync_watch) begin
      sync_edges++;
      if (sync_late && sync_edges == 2) begin
        release `PWR_GOOD_FIRST;
        sync_late = 0;
      end
      if (`PWR_GOOD_SYNC === 1'b0) begin
        if (sync_edges != sync_expected)
          fail($sformatf("synchronized power-good fell after edge k + %0d, expected k + %0d", sync_edges - 1, sync_expected - 1));
        sync_watch = 0;
      end
      else if (sync_edges > sync_expected) begin
        fail($sformatf("synchronized power-good still %b after edge k + %0d", `PWR_GOOD_SYNC, sync_edges - 1));
        sync_watch = 0;
      end
    end
  end

  task automatic rail_fall();
    @(negedge clk);
    #0.1;
    rail_cut(0);
  endtask

  // The fall comes in the half cycle before the edge that captures the
  // count-th 1 on the input of the clamp
  task automatic fault_at_clamp(input int index, input int count, input bit late, input int limit);
    logic [CLAMPS-1:0] inputs;
    int                seen;
    string             timing;
    seen = 0;
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge clk);
      read_clamp_inputs(inputs);
      if (inputs[index] === 1'b1) seen++;
      if (seen == count) begin
        #0.1;
        rail_cut(late);
        if (torn[index] !== 1'b1) fail($sformatf("clamp %0d was not torn by the fault", index));
        if (late) timing = "late";
        else      timing = "early";
        $display("POWER rail off at cycle %0d (fault as clamp %0d input is 1, occurrence %0d, %0d clamps torn, %s synchronizer)",
                 cycle, index, count, torn_count, timing);
        return;
      end
    end
    fail($sformatf("clamp %0d input was 1 in %0d of %0d cycles, fault not placed", index, seen, limit));
  endtask

  task automatic rail_up();
    sw_pwr_good = 1;
    rise_cycle  = cycle;
    if (!$test$plusargs("rail_kept")) rail_on();
    if ($test$plusargs("broken_clamp")) release `BROKEN_CLAMP;
  endtask

  task automatic rail_rise();
    @(negedge clk);
    #0.1;
    rail_up();
  endtask

  // ------------------------------------------------------------ sequence
  int held = 0;
  int early_dropped = 0;
  int lost = 0;
  int faults = 0;
  int overlap_beats = 0;
  int bytes_below = 0;

  task automatic rail_back();
    rail_rise();
    wait_clamps_open(600);
    check_domain = 0;
    wait_ack(1'b0, 600);
    $display("POWER domain on at cycle %0d, %0d checked cycles", cycle, checked_cycles);
  endtask

  // Fault at a credit take in mid-release, in a flow whose next byte is
  // base. A short fault raises sw_pwr_good again after 1.9 ns, before the
  // edge after next, and the domain comes back unknown.
  task automatic release_fault(input int flow, input logic [31:0] base, input int take, input bit late,
                               input bit short);
    int          first_event;
    int          absent;
    int          left;
    logic [31:0] resumed;

    // 32 beats make eight pieces of four
    send(flow, base + 256, 1024);
    held++;
    repeat (80) @(posedge clk);
    send(flow, base, 256);
    expect_segment(flow, base, 256, 0);
    for (int piece = 0; piece < 8; piece++) expect_piece(flow, base + 256 + 128 * piece, 128);

    fault_at_clamp(CREDIT_TAKE, take, late, 600);
    if (short) begin
      #1.9;
      rail_up();
      $display("POWER rail on again at cycle %0d, 1.9 ns after the fall", cycle);
    end
    faults++;
    first_event = expect_event_count(4'd7, 7'd0);
    wait_ready(100, "after the fault");
    wait_event(first_event, 100);
    wait_flow_quiet(flow, 40, 400);

    // Pieces whose beats were not all taken cannot have left
    absent  = drop_absent(flow);
    left    = 8 - absent;
    resumed = base + 256 + 128 * left;
    lost   += absent;
    $display("POWER release of flow %0d cut: %0d pieces whole, %0d lost, event 7 counts %0d, expected offset %0d",
             flow, left, absent, event_seen[first_event], resumed);
    if (left > (take - 1) / 4) fail($sformatf("%0d pieces left whole, only %0d were read in full", left, (take - 1) / 4));
    if (event_seen[first_event] !== absent)
      fail($sformatf("event 7 counts %0d pieces, %0d did not leave", event_seen[first_event], absent));
    if (short) begin
      wait_clamps_open(600);
      check_domain = 0;
      wait_ack(1'b0, 600);
      $display("POWER domain on at cycle %0d, %0d checked cycles", cycle, checked_cycles);
    end
    else begin
      repeat (30) @(posedge clk);
      rail_back();
    end

    // The resend overlaps up to the expected offset and forwards the rest
    send(flow, base + 256, 1024);
    overlap_beats += 32;
    bytes_below   += resumed - base - 256;
    if (resumed < base + 1280) expect_segment(flow, resumed, base + 1280 - resumed, 0);
    send(flow, base + 1280, 64);
    expect_segment(flow, base + 1280, 64, 0);
    hold_and_release(flow, base + 1344, 64, 96);
    held++;
    repeat (40) @(posedge clk);
  endtask

  // Fault at the end of a flow command's free walk
  task automatic command_fault(input int flow, input bit late);
    int          first_event;
    logic [31:0] status;

    // Three pieces, the last appended behind the first two
    send(flow, 512, 256);
    send(flow, 1024, 128);
    held += 2;
    repeat (100) @(posedge clk);

    apb_write(FLOW_OFFSET, 32'd4096);
    first_event = expect_event_count(4'd7, 7'd0);
    fork
      apb_write(FLOW_CMD, 32'(flow));
      fault_at_clamp(RELEASE_DONE, 1, late, 1000);
    join
    faults++;
    wait_ready(100, "after the fault");
    wait_event(first_event, 100);

    // Pieces freed in the last cycles before the fault may still count
    $display("POWER flow command on flow %0d cut: event 7 counts %0d of its 3 pieces", flow, event_seen[first_event]);
    if (event_seen[first_event] > 3)
      fail($sformatf("event 7 counts %0d pieces, at most 3 were held", event_seen[first_event]));
    lost += event_seen[first_event];
    repeat (60) @(posedge clk);
    rail_back();
    apb_read(STATUS, status);
    if (status[5] !== 1'b0) fail($sformatf("STATUS reads 0x%08h, flow command still busy", status));

    // The flow opens at FLOW_OFFSET with nothing held
    send(flow, 4096, 100);
    expect_segment(flow, 4096, 100, 0);
    hold_and_release(flow, 4196, 60, 64);
    held++;
    repeat (40) @(posedge clk);
  endtask

  // Egress back-pressure
  bit          toggle_ready = 0;
  logic [15:0] ready_pattern = 16'hACE1;
  int          ready_run = 0;

  always @(posedge clk) begin
    #0.1;
    if (toggle_ready) begin
      if (ready_run == 0) begin
        ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
        out_ready     = !out_ready;
        ready_run     = out_ready ? 1 + ready_pattern[2:0] : 1 + ready_pattern[4:0] % 24;
      end
      ready_run--;
    end
  end

  initial begin
    for (int flow = 2; flow <= 5; flow++) next_offset[flow] = 0;
    lengths[0] = 37;
    lengths[1] = 64;
    lengths[2] = 100;
    lengths[3] = 128;
    lengths[4] = 45;
    lengths[5] = 96;

    #50;
    rst_n   = 1;
    presetn = 1;
    wait_ready(400, "after reset");
    wait_ack(1'b0, 800);
    repeat (10) @(posedge clk);
    check_ports = 1;
    $display("POWER domain on after reset at cycle %0d", cycle);

    // Holding with the rail on
    hold_and_release(1, 0, 128, 64);
    held++;
    send(9, 256, 64);
    held++;
    repeat (60) @(posedge clk);
    wait_drained(2000);
    $display("POWER holding before the power cycles: %0d segments out, %0d released beats", forwarded_segments, released_beats);

    // Requested power-down in mid-traffic
    background = 1;
    window     = 1;
    repeat (200) @(posedge clk);
    sw_sleep_req = 1;
    $display("POWER sw_sleep_req rises at cycle %0d", cycle);
    lost++;
    expect_event(4'd6, 7'd0, 32'd1);
    wait_ack(1'b1, 600);
    repeat (20) @(posedge clk);
    rail_fall();
    $display("POWER rail off at cycle %0d (requested)", cycle);
    repeat (40) @(posedge clk);
    send(7, 4096, 64);
    expect_event(4'd5, 7'd7, 32'd4096);
    early_dropped++;
    repeat (40) @(posedge clk);
    send(7, 8192 + 7, 40);
    expect_event(4'd5, 7'd7, 32'd8192 + 7);
    early_dropped++;
    repeat (220) @(posedge clk);

    // Restore by the power-up sequence
    rail_rise();
    $display("POWER rail on at cycle %0d", cycle);
    repeat (30) @(posedge clk);
    sw_sleep_req = 0;
    $display("POWER sw_sleep_req falls at cycle %0d", cycle);
    wait_clamps_open(600);
    check_domain = 0;
    wait_ack(1'b0, 600);
    $display("POWER domain on at cycle %0d, %0d checked cycles so far", cycle, checked_cycles);

    // Holding resumes, and the piece lost at power-down stays lost
    hold_and_release(8, 0, 64, 96);
    held++;
    send(9, 0, 320);
    expect_segment(9, 0, 320, 0);
    repeat (100) @(posedge clk);

    // Unrequested fall of the rail with a piece held
    send(10, 512, 64);
    held++;
    repeat (80) @(posedge clk);
    rail_fall();
    $display("POWER rail off at cycle %0d (fault)", cycle);
    lost++;
    faults++;
    expect_event(4'd7, 7'd0, 32'd1);
    repeat (60) @(posedge clk);
    send(7, 12288, 64);
    expect_event(4'd5, 7'd7, 32'd12288);
    early_dropped++;
    repeat (140) @(posedge clk);
    rail_rise();
    wait_clamps_open(600);
    check_domain = 0;
    wait_ack(1'b0, 600);
    $display("POWER domain on at cycle %0d, %0d checked cycles", cycle, checked_cycles);

    send(10, 0, 64);
    expect_segment(10, 0, 64, 0);
    hold_and_release(11, 0, 64, 64);
    held++;
    repeat (100) @(posedge clk);

    // Torn captures at the clamps
    if (CLAMPS != CLAMPS_AT_4) fail($sformatf("%0d clamps, the torn captures assume %0d", CLAMPS, CLAMPS_AT_4));
    window = 0;
    release_fault(12, 0, 10, 0, 0);
    release_fault(14, 0, 17, 1, 0);
    command_fault(13, 0);
    command_fault(15, 1);

    // Falls of 1.9 ns that end before the sequencer has seen them
    release_fault(0, 0, 6, 0, 1);
    release_fault(1, 192, 13, 1, 1);

    // Credits after the faults, with a release of four pieces
    send(6, 256, 512);
    held++;
    repeat (60) @(posedge clk);
    send(6, 0, 256);
    expect_segment(6, 0, 256, 0);
    for (int piece = 0; piece < 4; piece++) expect_segment(6, 256 + 128 * piece, 128, 1);
    toggle_ready = 1;
    $display("POWER out_ready toggles from cycle %0d", cycle);
    repeat (800) @(posedge clk);
    toggle_ready = 0;
    #0.1;
    out_ready = 1;
    $display("POWER out_ready steady from cycle %0d, a beat waited in %0d cycles", cycle, waiting_cycles);
    background = 0;
    wait_drained(3000);
    repeat (50) @(posedge clk);

    // Counters and events
    expect_counter(FORWARDED, forwarded_beats, "forwarded beats");
    expect_counter(SEGMENTS, forwarded_segments, "forwarded segments");
    expect_counter(HELD, held, "early segments held");
    expect_counter(EARLY_DROP, early_dropped, "early segments dropped");
    expect_counter(RELEASED, released_beats, "released beats");
    expect_counter(LOST, lost, "pieces lost");
    expect_counter(FAULTS, faults, "power faults");
    expect_counter(OVERLAPPING, overlap_beats, "overlapping beats");
    expect_counter(MISMATCHES, 0, "digest mismatches");
    expect_counter(COMPARE_ONLY, 0, "compare-only beats");
    begin
      logic [31:0] compared;
      logic [31:0] unchecked;
      read_counter(COMPARED, compared);
      read_counter(UNCHECKED, unchecked);
      $display("POWER counters 3 and 5: %0d granules compared, %0d bytes unchecked, of %0d bytes below the expected offset",
               compared, unchecked, bytes_below);
      if (compared * 32 + unchecked !== bytes_below)
        fail($sformatf("%0d granules compared and %0d bytes unchecked, %0d bytes overlapped", compared, unchecked, bytes_below));
    end
    if (events_seen != events_expected)
      fail($sformatf("%0d events seen, %0d expected", events_seen, events_expected));
    if (window_beats == 0) fail("no egress beat during the power cycles");
    if (longest_gap > GAP_LIMIT)
      fail($sformatf("egress paused %0d cycles with traffic outstanding, limit %0d", longest_gap, GAP_LIMIT));

    $display("POWER %0d in-order segments on flows 2 to 5, %0d egress beats in the power-cycle window, longest pause %0d cycles",
             background_count, window_beats, longest_gap);
    $display("POWER %0d cycles with the clamps closed: clamp outputs not 0 in %0d, outputs unknown in %0d cycles",
             checked_cycles, clamp_unknown, port_unknown);
    if (trace_file != 0) $fclose(trace_file);
    if (errors == 0) $display("POWER PASS after %0d cycles", cycle);
    else             $display("POWER FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("POWER FAIL time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
