// ============================================================================
// normalizer_fault_tests.svh  Power fault, sleep handshake and reset edge tests
// ============================================================================

  // ==========================================================================
  // Fault test utilities
  // ==========================================================================

  task automatic check_some_counters(int indices [$], string where);
    bit [31:0] value;
    foreach (indices[i]) begin
      reg_read(A_COUNT + 12'(4 * indices[i]), value);
      if (!model.counter_matches(indices[i], value))
        fail($sformatf("%s: counter %0d reads %0d, expected %s", where, indices[i], value,
                       model.counter_text(indices[i])));
    end
  endtask

  task automatic read_counter(int index, output longint value);
    bit [31:0] reading;
    reg_read(A_COUNT + 12'(4 * index), reading);
    value = reading;
  endtask

  // In-order data of two flows back to back, each beat within the latency bound
  task automatic full_rate_latency(int first_flow, int second_flow);
    latency_check = 1;
    send(first_flow, model.expected[first_flow], 1472);
    send(second_flow, model.expected[second_flow], 1472);
    send(first_flow, model.expected[first_flow] + 1472, 1000);
    wait_quiet();
    latency_check = 0;
    if (latency_queue.size() != 0) fail($sformatf("%0d in-order beats never left", latency_queue.size()));
    latency_queue.delete();
  endtask

  // ==========================================================================
  // Short power faults in a release
  // ==========================================================================

  // Flow 127 holds eight pieces behind a gap of 103 bytes. The gap fill starts
  // the release, and sw_pwr_good falls for 2 to 3.2 clock periods at a time
  // that steps by 11/8 of a period from case to case, from before the first
  // piece leaves into the last one. The 40 cases give every pair of eight
  // phases and five levels once. With at_edge, sw_pwr_good instead falls
  // 0.1 ns before an edge, one clock later from case to case, and rises
  // 1.9 ns later, before the edge after next: the 24 cases step through the
  // release with the shortest fall that ends before the sequencer sees it,
  // and in-order segments of another flow wait behind the release.
  task automatic short_faults(bit at_edge);
    int        flow;
    int        other;
    bit [31:0] hold_starts [4]  = '{'h297, 'h32B, 'h33F, 'h38F};
    int        hold_lengths [4] = '{148, 20, 80, 465};
    bit [31:0] piece_starts [8] = '{'h297, 'h300, 'h32B, 'h33F, 'h38F, 'h400, 'h480, 'h500};
    int        piece_lengths [8] = '{105, 43, 20, 80, 113, 128, 128, 96};
    int        whole_count [9];
    int        fault_counters [$];
    int        cases;
    string     name;
    cases          = at_edge ? 24 : 40;
    name           = at_edge ? "edge fault" : "short fault";
    flow           = 127;
    other          = 126;
    fault_counters = '{CNT_RELEASED_BEATS, CNT_PIECES_LOST, CNT_POWER_FAULTS};
    foreach (whole_count[i]) whole_count[i] = 0;
    clear_counters();

    for (int index = 0; index < cases; index++) begin
      bit [31:0] base;
      bit [31:0] resume;
      bit [31:0] starts [$];
      int        lengths [$];
      bit [31:0] offsets [$];
      int        sizes [$];
      int        whole;
      int        beats;
      int        lost;
      longint    count;
      real       fall_delay;
      real       level;
      section = $sformatf("%s %0d", name, index);
      if (at_edge) begin
        fall_delay = (8.0 + index) * period_ns - 0.1;
        level      = 1.9;
      end
      else begin
        fall_delay = (10.0 + 1.375 * index) * period_ns;
        level      = (2.0 + 0.3 * (index % 5)) * period_ns;
      end

      // gap up to base + 0x230, eight pieces held behind it
      base = granule_base(model.expected[flow]);
      send_up_to(flow, base + 'h230, 46);
      wait_quiet();
      watch_flow(flow);
      power_events_logged = 1;
      for (int i = 0; i < 4; i++) send(flow, base + hold_starts[i], hold_lengths[i]);
      wait_sent();
      wait_cycles(20);

      // gap fill, then the fault timed from the edge of its first beat
      count = segments_sent;
      send(flow, base + 'h230, 103);
      if (at_edge) send_up_to(other, model.expected[other] + 1024, 2);
      wait_accepted(count + 1);
      #(fall_delay);
      ack_expect  = 2;
      sw_pwr_good = 0;
      #(level);
      sw_pwr_good = 1;
      wait_cycles(60);
      wait_unscored_idle(40);

      // gap fill and whole pieces only, E after the last of them
      starts.delete();
      lengths.delete();
      foreach (piece_starts[i]) begin
        starts.push_back(base + piece_starts[i]);
        lengths.push_back(piece_lengths[i]);
      end
      whole   = whole_pieces(starts, lengths);
      offsets = '{base + 'h230};
      sizes   = '{103};
      beats   = 0;
      resume  = base + 'h297;
      for (int i = 0; i < whole; i++) begin
        offsets.push_back(starts[i]);
        sizes.push_back(lengths[i]);
        beats += beats_of(starts[i], lengths[i]);
        resume = starts[i] + lengths[i];
      end
      whole_count[whole]++;
      expect_seen_segments(offsets, sizes, section);
      note($sformatf("fall %0.3f ns after the gap fill, level %0.3f ns: %0d of 8 pieces whole",
                     fall_delay, level, whole));
      fault_event(lost, section);
      if (lost != 8 - whole)
        fail($sformatf("event 7 reports %0d pieces lost, %0d did not leave", lost, 8 - whole));
      expect_no_more_events(section);
      model.bump(CNT_FORWARDED_SEGS, 1);
      model.bump3(CNT_FORWARDED_BEATS, 4, 4 + beats, 4);
      model.bump(CNT_HELD, 4);
      model.bump(CNT_RELEASED_BEATS, beats);
      model.bump(CNT_PIECES_LOST, 8 - whole);
      model.bump(CNT_POWER_FAULTS, 1);
      check_some_counters(fault_counters, section);

      // the domain comes back by itself, and the model takes the flow at E
      power_back();
      power_events_logged  = 0;
      unscored[flow]       = 0;
      model.expected[flow] = resume;
      if (whole < 8) model.cut_piece(flow, starts[whole], starts[whole] + lengths[whole]);

      // a release and full-rate data through the same egress
      send(flow, resume + 96, 200);
      wait_sent();
      wait_cycles(20);
      send(flow, resume, 96);
      send_up_to(other, model.expected[other] + 256, 8);
      wait_quiet();
      full_rate_latency(flow, other);
    end

    section = $sformatf("%ss", name);
    note($sformatf("pieces whole per fault: %0d %0d %0d %0d %0d %0d %0d %0d %0d (0 to 8)",
                   whole_count[0], whole_count[1], whole_count[2], whole_count[3], whole_count[4],
                   whole_count[5], whole_count[6], whole_count[7], whole_count[8]));
    if (whole_count[0] + whole_count[8] == cases) fail("no fault fell inside a release");
    check_counters(section);

    // random traffic with holds and releases after the faults
    section = $sformatf("after %ss", name);
    set_traffic_default();
    traffic.flow_lo = 64;
    traffic.flow_hi = 127;
    run_traffic(1500);
    wait_quiet();
    check_counters(section);
    reopen_flows(1, 0);
  endtask

  // ==========================================================================
  // Power fault while an early segment is written
  // ==========================================================================

  // A flow holds one piece, and the next flow sends an early segment of 47
  // beats (12 blocks). The fault falls while it is written. In the last case
  // the store is too full for it, so its request would be refused.
  task automatic fault_in_hold();
    int delays [3] = '{20, 40, 20};
    for (int variant = 0; variant < 3; variant++) begin
      int        flow;
      longint    count;
      segment_t  segment;
      section = $sformatf("fault in a hold %0d", variant);
      flow    = 40 + 2 * variant;

      // one piece held, and in the last case 116 blocks more
      send(flow, granule_base(model.expected[flow]) + 512, 100);
      if (variant == 2)
        for (int f = 0; f < 29; f++) send(f, granule_base(model.expected[f]) + 512, 512);
      wait_sent();
      wait_cycles(30);
      if (variant == 2 && model.free_blocks >= 12) fail("the store is not full enough in the model");

      segment.flow       = flow + 1;
      segment.offset     = granule_base(model.expected[flow + 1]) + 3000;
      segment.length     = 1472;
      segment.corrupt    = 0;
      segment.bad_offset = 0;
      count = segments_sent;
      send_queue.push_back(segment);
      wait_accepted(count + 1);
      wait_cycles(delays[variant]);
      #(0.3);
      if (!drive_active || drive_segment.offset != segment.offset)
        fail("the early segment was no longer being written at the fault");
      ack_expect  = 2;
      sw_pwr_good = 0;
      model.drop_unanswered(segment);
      void'(model.lose_pieces(1));
      wait_cycles(60);
      wait_quiet();
      power_back();
      check_counters(section);
    end
  endtask

  // ==========================================================================
  // Sleep handshake under back-to-back early segments
  // ==========================================================================

  task automatic early_stream(ref segment_t stream [$], input int first_flow, input int flows, int beats);
    int total;
    total = 0;
    traffic.beats_min    = 2;
    traffic.beats_max    = 45;
    traffic.one_beat_pct = 0;
    while (total < beats) begin
      segment_t segment;
      segment.flow       = range(first_flow, first_flow + flows - 1);
      segment.offset     = model.expected[segment.flow] + range(30000, 50000);
      segment.length     = pick_length(segment.offset);
      segment.corrupt    = 0;
      segment.bad_offset = 0;
      stream.push_back(segment);
      total += beats_of(segment.offset, segment.length);
    end
  endtask

  // Early segments far ahead of E keep coming at one beat a clock. The request
  // rises 500 clocks in, and the domain is later powered up in the same input.
  task automatic sleep_under_early_stream();
    segment_t stream [$];
    longint   count;
    longint   start;
    longint   held;
    longint   dropped;
    longint   lost_pieces;
    int       written_beats;
    int       bound;
    int       waited;
    int       classifier_events;
    int       power_down_events;
    section = "sleep under early segments";
    wait_quiet();
    clear_counters();
    for (int f = 16; f < 32; f++) unscored[f] = 1;
    seen_segments.delete();
    seen_events.delete();
    power_events_logged = 1;
    early_stream(stream, 16, 16, 1300);

    // request 500 clocks into the stream
    start = segments_sent;
    foreach (stream[i]) send_queue.push_back(stream[i]);
    wait_accepted(start + 1);
    wait_cycles(500);
    #(0.2);
    written_beats = drive_active ? drive_beats : 0;
    ack_expect    = 2;
    sw_sleep_req  = 1;
    waited        = 0;
    while (sw_sleep_ack !== 1'b1 && waited < 2000) begin
      count = segment_starts;
      @(posedge clk);
      waited++;
      // a segment classified before the request is seen may still be written
      if (waited <= 8 && segment_starts != count && drive_beats > written_beats) written_beats = drive_beats;
    end
    bound = 11 + written_beats + 20;
    note($sformatf("sw_sleep_ack rose %0d cycles after the request (bound %0d)", waited, bound));
    if (waited > bound)
      fail($sformatf("sw_sleep_ack rose %0d cycles after sw_sleep_req, bound %0d with a segment of %0d beats written",
                     waited, bound, written_beats));
    if (send_queue.size() == 0) fail("the early segments ended before the acknowledge");
    ack_expect      = 1;
    model.domain_on = 0;

    // rail off, then the same input again and power-up in its middle
    sw_pwr_good = 0;
    wait_sent();
    foreach (stream[i]) send_queue.push_back(stream[i]);
    wait_cycles(300);
    sw_pwr_good = 1;
    wait_cycles(10);
    ack_expect   = 2;
    sw_sleep_req = 0;
    waited       = 0;
    while (sw_sleep_ack !== 1'b0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("sw_sleep_ack fell %0d cycles after power-up was allowed (bound 200)", waited));
    if (waited > 200)
      fail($sformatf("sw_sleep_ack fell %0d cycles after power-up was allowed, bound 200", waited));
    if (send_queue.size() == 0) fail("the early segments ended before the power-up");
    ack_expect = 0;
    wait_unscored_idle(100);
    wait_domain(1);

    // every segment held or dropped with its event, the pieces counted at the ack
    if (seen_segments.size() != 0) fail($sformatf("%0d egress segments from early data", seen_segments.size()));
    classifier_events = 0;
    power_down_events = 0;
    lost_pieces       = -1;
    foreach (seen_events[i]) begin
      if (seen_events[i].code >= EV_NO_BLOCK && seen_events[i].code <= EV_DOMAIN_OFF &&
          seen_events[i].flow >= 16 && seen_events[i].flow < 32) begin
        classifier_events++;
      end else if (seen_events[i].code == EV_POWER_DOWN && seen_events[i].flow == 0) begin
        power_down_events++;
        lost_pieces = seen_events[i].offset;
      end else begin
        fail($sformatf("unexpected event code %0d flow %0d offset 0x%08h", seen_events[i].code,
                       seen_events[i].flow, seen_events[i].offset));
      end
    end
    seen_events.delete();
    read_counter(CNT_HELD, held);
    read_counter(CNT_EARLY_DROPPED, dropped);
    if (held + dropped != 2 * stream.size())
      fail($sformatf("%0d held and %0d dropped of %0d early segments", held, dropped, 2 * stream.size()));
    if (dropped != classifier_events)
      fail($sformatf("counter 8 reads %0d with %0d drop events", dropped, classifier_events));
    if (power_down_events != 1) fail($sformatf("%0d events 6 at one power-down", power_down_events));
    expect_counter(CNT_PIECES_LOST, lost_pieces < 0 ? 0 : lost_pieces, section);
    expect_counter(CNT_POWER_FAULTS, 0, section);

    // pieces held after the power-up are freed
    power_events_logged = 0;
    for (int f = 16; f < 32; f++) restart_flow(f, granule_base(model.expected[f]) + 32);
    clear_counters();
    for (int f = 16; f < 32; f++) send(f, model.expected[f], 64);
    wait_quiet();
    check_counters(section);
  endtask

  // ==========================================================================
  // Power fault in a release out of a full window
  // ==========================================================================

  // In-order sized segments of a flow over [from, to)
  task automatic send_range(int flow, bit [31:0] from, bit [31:0] to);
    bit [31:0] at;
    at = from;
    while (precedes(at, to)) begin
      int length;
      length = cap_length(at, int'(to - at));
      send(flow, at, length);
      at += length;
    end
  endtask

  // Each case opens a flow at 0 and forwards 8,832 bytes, which fills the
  // window at any bank count. 512 bytes at 0x22C0 are held as four pieces,
  // and the gap fill at 0x2280 starts their release. sw_pwr_good falls after
  // edge n + 8 to n + 24, n being the edge of the fill's first beat, so that
  // the first and the second piece are each cut after 0 to 4 of their beats.
  // Another flow holds one piece, which the fault also loses.
  task automatic window_cut_faults();
    bit [31:0] piece_starts [$]  = '{'h22C0, 'h2340, 'h23C0, 'h2440};
    int        piece_lengths [$] = '{128, 128, 128, 128};
    bit [31:0] fill_offset;
    bit [31:0] held_end;
    int        window_bytes;
    int        other;
    bit        through_seen [17];
    fill_offset  = 'h2280;
    held_end     = 'h24C0;
    window_bytes = 32 * model.window;
    other        = 99;
    foreach (through_seen[i]) through_seen[i] = 0;
    section = "window cuts";
    set_traffic_default();
    reopen_flows(1, 0);

    for (int delay = 8; delay <= 24; delay++) begin
      int        flow;
      int        whole;
      int        lost;
      int        held_elsewhere;
      int        open_limit;
      int        cut;
      longint    count;
      longint    compared;
      longint    unchecked;
      longint    compared_before;
      bit [31:0] resume;
      bit [31:0] offsets [$];
      int        sizes [$];
      flow    = 92 + delay;
      section = $sformatf("window cut at n + %0d", delay);

      // full window, a piece of another flow held
      restart_flow(flow, 0);
      send_range(flow, 0, fill_offset);
      send(other, model.expected[other] + 512, 100);
      wait_quiet();

      // four pieces held behind a gap of 64 bytes
      begin_watched(flow);
      power_events_logged = 1;
      send(flow, piece_starts[0], 512);
      wait_sent();
      wait_cycles(20);

      // gap fill at edges n and n + 1, fault after edge n + delay
      held_elsewhere = model.pieces_held();
      count = segments_sent;
      send(flow, fill_offset, 64);
      wait_accepted(count + 1);
      @(posedge clk);
      if (drive_active) fail("the gap fill's second beat was not taken at edge n + 1");
      repeat (delay - 1) @(posedge clk);
      #(period_ns / 4.0);
      ack_expect      = 2;
      sw_pwr_good     = 0;
      model.domain_on = 0;
      for (int f = 0; f < FLOWS; f++) model.held[f].delete();
      model.free_blocks = BLOCKS;
      wait_cycles(200);
      power_back();
      wait_unscored_idle(40);

      // gap fill and whole pieces only, E after the last of them
      whole   = whole_pieces(piece_starts, piece_lengths);
      resume  = piece_starts[0] + 128 * whole;
      offsets = '{fill_offset};
      sizes   = '{64};
      for (int i = 0; i < whole; i++) begin
        offsets.push_back(piece_starts[i]);
        sizes.push_back(piece_lengths[i]);
      end
      expect_seen_segments(offsets, sizes, section);
      fault_event(lost, section);
      if (lost != 4 - whole + held_elsewhere)
        fail($sformatf("event 7 reports %0d pieces lost, expected %0d", lost, 4 - whole + held_elsewhere));
      expect_no_more_events(section);
      model.bump(CNT_FORWARDED_SEGS, 1);
      model.bump3(CNT_FORWARDED_BEATS, 2, 2 + 4 * whole, 2);
      model.bump(CNT_HELD, 1);
      model.bump(CNT_RELEASED_BEATS, 4 * whole);
      model.bump(CNT_PIECES_LOST, 4 - whole + held_elsewhere);
      model.bump(CNT_POWER_FAULTS, 1);
      check_counters(section);

      // The model takes the flow at E. Every beat of the cut piece starts at
      // lane 0, so up to four of the lowest window granules may be unchecked.
      power_events_logged  = 0;
      unscored[flow]       = 0;
      model.expected[flow] = resume;
      open_limit           = 0;
      if (whole < 4) begin
        model.cut_piece(flow, piece_starts[whole], piece_starts[whole] + piece_lengths[whole]);
        open_limit = 4;
      end
      clear_counters();

      // resend from 8N granules below E to the end of the held data
      send_range(flow, resume - window_bytes, held_end);
      wait_quiet();
      read_counter(CNT_COMPARED, compared);
      read_counter(CNT_UNCHECKED_BYTES, unchecked);
      expect_counter(CNT_MISMATCHES, 0, section);
      reg_expect(A_DROP + 12'(4 * (flow / 32)), 0, 32'(1) << (flow % 32), "DROP after the resend");
      cut = model.window - int'(compared);
      if (unchecked != 32 * cut || cut < 0 || cut > open_limit)
        fail($sformatf("the resend compares %0d granules with %0d bytes unchecked, expected %0d to %0d of %0d compared and the rest unchecked",
                       compared, unchecked, model.window - open_limit, model.window, model.window));
      else
        through_seen[4 * whole + cut] = 1;
      note($sformatf("%0d of 4 pieces whole, E 0x%08h, %0d window granules unchecked in the resend",
                     whole, resume, cut));

      // the window again, with the granules of the pieces that were lost
      read_counter(CNT_COMPARED, compared_before);
      send_range(flow, held_end - window_bytes, held_end);
      wait_quiet();
      read_counter(CNT_COMPARED, compared);
      if (compared - compared_before != model.window)
        fail($sformatf("%0d granules of the window compared, expected %0d", compared - compared_before,
                       model.window));
      expect_counter(CNT_MISMATCHES, 0, section);

      // later in-order data within the latency bound
      latency_check = 1;
      send_range(flow, held_end, held_end + 2944);
      wait_quiet();
      latency_check = 0;
      if (latency_queue.size() != 0) fail($sformatf("%0d in-order beats never left", latency_queue.size()));
      latency_queue.delete();
      check_counters($sformatf("%s, after", section));
    end

    // released beats through the digests at the fault, 4W + r
    section = "window cuts";
    for (int beats = 0; beats < 8; beats++)
      if (!through_seen[beats]) fail($sformatf("no fault fell after %0d released beats", beats));
  endtask

  // ==========================================================================
  // rst_n between two clock edges in traffic
  // ==========================================================================

  // rst_n falls at nine points of a cycle, each time while one of in_ready,
  // out_valid and ev_valid is 1. The bench's reset checks fail any of them that
  // is not 0 right after the fall or at the next edge.
  task automatic reset_edges();
    real phases [9];
    bit  high_seen [3];
    foreach (high_seen[i]) high_seen[i] = 0;
    for (int k = 1; k < 8; k++) phases[k] = period_ns * k / 8.0;
    phases[0] = 0.01;
    phases[8] = period_ns - 0.02;

    for (int fall = 0; fall < 9; fall++) begin
      bit [2:0] high;
      int       target;
      int       waited;
      section = $sformatf("rst_n edge %0d", fall);
      target  = fall % 3;
      set_traffic_default();
      traffic.flow_lo      = 0;
      traffic.flow_hi      = 31;
      traffic.w_in_order   = 60;
      traffic.w_overlap    = 0;
      traffic.w_retransmit = 0;
      traffic.w_early      = 40;
      traffic.w_fill       = 0;
      traffic.far_pct      = 100;
      traffic.beats_min    = 2;
      traffic.beats_max    = 6;
      traffic.one_beat_pct = 0;
      generator_on = 1;
      wait_cycles(80);

      // a cycle in which the chosen port is 1 at the chosen point
      waited = 0;
      do begin
        @(posedge clk);
        #(phases[fall]);
        high   = {ev_valid === 1'b1, out_valid === 1'b1, in_ready === 1'b1};
        waited++;
      end while (!high[target] && waited < 400);
      if (!high[target]) fail($sformatf("port %0d never 1 in traffic", target));
      foreach (high_seen[i]) high_seen[i] |= high[i];
      rst_n        = 0;
      generator_on = 0;
      #(RESET_NS);
      rst_n = 1;
      settle_after_reset();
      wait_quiet();
    end
    section = "rst_n edges";
    if (!high_seen[0] || !high_seen[1] || !high_seen[2]) fail("a port was never 1 when rst_n fell");
    run_traffic(300);
    wait_quiet();
    check_counters(section);
  endtask

  // ==========================================================================
  // faults: the run
  // ==========================================================================

  // One part by +fault=NAME, else all
  function automatic bit fault_wanted(string name);
    string only;
    if (!$value$plusargs("fault=%s", only)) return 1;
    return only == name;
  endfunction

  task automatic test_faults();
    if (fault_wanted("short"))      short_faults(0);
    if (fault_wanted("short_edge")) short_faults(1);
    if (fault_wanted("hold"))       fault_in_hold();
    if (fault_wanted("sleep"))      sleep_under_early_stream();
    if (fault_wanted("window_cut")) window_cut_faults();
    if (fault_wanted("rst_n"))      reset_edges();
  endtask
