// ============================================================================
// normalizer_tests.svh  Test sequences of the normalizer testbench
// ============================================================================

  // ==========================================================================
  // Directed test utilities
  // ==========================================================================

  function automatic real rate_since(longint beats_before, longint offered_before);
    longint offered;
    offered = offered_cycles - offered_before;
    if (offered == 0) return 0.0;
    return 100.0 * real'(accepted_beats - beats_before) / real'(offered);
  endfunction

  function automatic void expect_seen_event(int flow, int code, bit [31:0] offset, string what);
    foreach (seen_events[i]) begin
      if (seen_events[i].flow == flow && seen_events[i].code == code && seen_events[i].offset == offset) begin
        seen_events.delete(i);
        return;
      end
    end
    fail($sformatf("%s: no event code %0d flow %0d offset 0x%08h", what, code, flow, offset));
  endfunction

  function automatic void expect_no_more_events(string what);
    foreach (seen_events[i])
      fail($sformatf("%s: extra event code %0d flow %0d offset 0x%08h", what, seen_events[i].code,
                     seen_events[i].flow, seen_events[i].offset));
    seen_events.delete();
  endfunction

  // Waits for egress of unwatched flows to end, with the scored flows drained too
  task automatic wait_unscored_idle(int cycles);
    wait_sent();
    wait_cycles(cycles);
    for (int waited = 0; egress_busy && waited < 2000; waited++) @(posedge clk);
    if (egress_busy) begin
      fail($sformatf("egress segment flow %0d offset 0x%08h stops after beat %0d without out_last",
                     egress_flow, egress_offset, egress_beat));
      egress_close(0);
    end
    wait_quiet();
  endtask

  task automatic watch_flow(int flow);
    unscored[flow] = 1;
    seen_segments.delete();
    seen_events.delete();
  endtask

  // Leaves a flow with no held pieces and no pending egress, then opens it at an offset
  task automatic restart_flow(int flow, bit [31:0] offset);
    unscored[flow] = 0;
    flow_command(flow, offset);
  endtask

  // ==========================================================================
  // workload: full-rate out-of-order traffic with overlaps, for power
  // ==========================================================================

  task automatic test_workload();
    longint start_cycle;
    longint start_beats;
    longint start_offered;
    section = "workload";
    set_traffic_default();
    traffic.w_in_order    = 40;
    traffic.w_overlap     = 15;
    traffic.w_retransmit  = 5;
    traffic.w_early       = 20;
    traffic.w_fill        = 20;
    traffic.beats_min     = 2;
    traffic.beats_max     = 16;
    traffic.one_beat_pct  = 3;
    traffic.same_flow_pct = 15;
    traffic.block_limit   = 100;
    traffic.misplace_pct  = 3;
    start_cycle   = cycle;
    start_beats   = accepted_beats;
    start_offered = offered_cycles;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    run_traffic(5000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE workload_beats_per_100_clocks %0.1f", rate_since(start_beats, start_offered));
    wait_quiet();
    check_counters("workload");
    note($sformatf("classes: discarded %0d in order %0d overlapping %0d held %0d early dropped %0d",
                   class_count[CLASS_DISCARDED], class_count[CLASS_IN_ORDER],
                   class_count[CLASS_OVERLAPPING], class_count[CLASS_HELD],
                   class_count[CLASS_EARLY_DROPPED]));
  endtask

  // ==========================================================================
  // rate: in-order and overlapping rate, latency bound, R5 and C5
  // ==========================================================================

  task automatic test_rate();
    longint start_beats;
    longint start_offered;
    real    rate;
    section = "rate";
    set_traffic_default();
    traffic.flow_lo       = 0;
    traffic.flow_hi       = 47;
    traffic.w_in_order    = 70;
    traffic.w_overlap     = 30;
    traffic.w_retransmit  = 0;
    traffic.w_early       = 0;
    traffic.w_fill        = 0;
    traffic.beats_min     = 2;
    traffic.beats_max     = 46;
    traffic.one_beat_pct  = 0;
    traffic.same_flow_pct = 20;
    latency_check = 1;
    start_beats   = accepted_beats;
    start_offered = offered_cycles;
    run_traffic(5000);
    rate = rate_since(start_beats, start_offered);
    $display("FIGURE inorder_beats_per_100_clocks %0.1f", rate);
    wait_quiet();
    if (latency_queue.size() != 0) fail($sformatf("%0d in-order beats never left", latency_queue.size()));
    check_counters("rate");

    // C5: two-beat segments keep the rate while a piece is held far ahead
    section = "C5";
    send(50, 60000, 64);
    wait_sent();
    wait_cycles(20);
    start_beats   = accepted_beats;
    start_offered = offered_cycles;
    begin
      bit [31:0] next_offset [FLOWS];
      for (int f = 50; f <= 55; f++) next_offset[f] = model.expected[f];
      for (int i = 0; i < 240; i++) begin
        int flow;
        flow = (i % 3 == 2) ? range(51, 55) : 50;
        send(flow, next_offset[flow], 64);
        next_offset[flow] += 64;
      end
    end
    wait_sent();
    rate = rate_since(start_beats, start_offered);
    $display("FIGURE held_far_two_beat_beats_per_100_clocks %0.1f", rate);
    if (rate < 95.0)
      fail($sformatf("in-order two-beat segments run at %0.1f beats per 100 clocks with a piece held far ahead",
                     rate));
    wait_quiet();

    // a new head close by, then in-order segments through it
    send(50, model.expected[50] + 1000, 64);
    wait_sent();
    wait_cycles(20);
    latency_check = 0;
    send_up_to(50, model.expected[50] + 1200, 2);
    wait_quiet();
    if (model.held[50].size() != 1) fail("C5: the piece held far ahead should still be held");
    check_counters("C5");
    restart_flow(50, 0);

    // R5: two-beat early segments of interleaved flows at full rate
    section = "R5";
    start_beats   = accepted_beats;
    start_offered = offered_cycles;
    for (int round = 0; round < 7; round++)
      for (int f = 64; f < 80; f++)
        send(f, 64 + 64 * round, 64);
    wait_sent();
    rate = rate_since(start_beats, start_offered);
    $display("FIGURE early_two_beat_beats_per_100_clocks %0.1f", rate);
    for (int f = 64; f < 80; f++) send(f, 0, 64);
    wait_quiet();
    for (int f = 64; f < 80; f++)
      if (model.expected[f] != 64 * 8) fail($sformatf("R5: flow %0d ends at %0d", f, model.expected[f]));
    check_counters("R5");
  endtask

  // ==========================================================================
  // random: all classes with egress and event backpressure
  // ==========================================================================

  task automatic test_random();
    events_may_drop = 1;
    for (int phase = 0; phase < 4; phase++) begin
      section = $sformatf("random phase %0d", phase);
      set_traffic_default();
      case (phase)
        0: begin
          traffic.flow_lo = 0;
          traffic.flow_hi = 11;
        end
        1: begin
          traffic.flow_lo = 0;
          traffic.flow_hi = FLOWS - 1;
        end
        default: begin
          traffic.flow_lo = 32 + range(0, 8);
          traffic.flow_hi = traffic.flow_lo + range(4, 30);
        end
      endcase
      traffic.w_in_order    = 30 + range(0, 15);
      traffic.w_overlap     = 10 + range(0, 10);
      traffic.w_retransmit  = 5 + range(0, 5);
      traffic.w_early       = 15 + range(0, 15);
      traffic.w_fill        = 10 + range(0, 10);
      traffic.w_corrupt     = 2 + range(0, 3);
      traffic.beats_min     = range(1, 2);
      traffic.beats_max     = phase == 1 ? 46 : range(4, 24);
      traffic.one_beat_pct  = range(5, 30);
      traffic.idle_pct      = range(0, 20);
      traffic.same_flow_pct = range(10, 50);
      traffic.out_ready_pct = range(50, 100);
      traffic.out_stall_pct = range(0, 3);
      traffic.ev_ready_pct  = range(20, 100);
      traffic.ev_stall_pct  = range(0, 5);
      traffic.block_limit   = range(80, 120);
      traffic.far_pct       = range(0, 4);
      traffic.misplace_pct  = range(0, 12);
      run_traffic(6000);
      wait_quiet();
      check_counters(section);
      reopen_flows(0, 4);
    end
    note($sformatf("classes: discarded %0d in order %0d overlapping %0d held %0d early dropped %0d, mismatches %0d",
                   class_count[CLASS_DISCARDED], class_count[CLASS_IN_ORDER],
                   class_count[CLASS_OVERLAPPING], class_count[CLASS_HELD],
                   class_count[CLASS_EARLY_DROPPED], model.mismatches));
  endtask

  // ==========================================================================
  // review: R1 to R5, R8 and C1, C2 and C4 of the design review
  // ==========================================================================

  task automatic test_review();
    int mismatches_before;
    longint lost_before;

    // R1: a segment accepted after a release request waits for the release
    section = "R1";
    send(1, 64, 64);
    send(3, 32, 32);
    wait_sent();
    wait_cycles(20);
    send(1, 0, 64);
    send(1, 128, 64);
    send(2, 0, 64);
    send(3, 0, 32);
    send(3, 64, 32);
    send(3, 96, 32);
    wait_quiet();
    if (model.expected[1] != 192 || model.expected[3] != 128) fail("R1: flows did not end where expected");

    // R2: release start against forward beats in flight
    section = "R2";
    send(4, 256, 256);
    wait_sent();
    wait_cycles(20);
    send(4, 0, 256);
    send(5, 0, 128);
    send(6, 0, 128);
    send(7, 0, 128);
    send(4, 512, 128);
    wait_quiet();

    // R4: S1, S4, S3, S2 of one flow
    section = "R4";
    send(9, 0, 256);
    send(9, 768, 256);
    send(9, 512, 256);
    send(9, 256, 256);
    wait_quiet();
    if (model.expected[9] != 1024) fail("R4: flow 9 did not reach 1024");

    // R8: two one-beat segments on consecutive clocks, the first reaching the head
    section = "R8";
    send(10, 32, 32);
    send(11, 32, 32);
    wait_sent();
    wait_cycles(20);
    send(10, 0, 32);
    send(10, 32, 32);
    send(10, 64, 32);
    send(11, 0, 32);
    send(11, 64, 32);
    send(11, 96, 32);
    wait_quiet();
    check_counters("R1 R2 R4 R8");

    // C1: held data overlapping forwarded data is compared
    section = "C1";
    send(12, 256, 256);
    wait_sent();
    wait_cycles(20);
    send(12, 0, 400);
    wait_quiet();
    send(12, 600, 100);
    wait_sent();
    wait_cycles(20);
    send(12, 512, 288);
    wait_quiet();
    check_counters("C1 matching");
    send_bad(12, 900, 100, 970);
    wait_sent();
    wait_cycles(20);
    send(12, 800, 300);
    wait_quiet();
    wait_cycles(150);
    send(12, 1100, 64);
    wait_quiet();
    if (!model.dropped[12]) fail("C1: model did not drop flow 12");
    check_counters("C1 mismatch");
    restart_flow(12, 4096);

    // digest forwarding between insert and compare, and partial granules
    section = "digest hazards";
    mismatches_before = model.mismatches;
    send(13, 0, 64);
    send(13, 0, 64);
    send(13, 64, 20);
    send(13, 84, 44);
    send(13, 64, 64);
    send(13, 96, 64);
    for (int i = 0; i < 24; i++) send(14, 64 * i, 64);
    send(14, 24 * 64, 7);
    send(14, 24 * 64 + 7, 25);
    send(14, 25 * 64 - 32, 33);
    wait_quiet();
    if (model.mismatches != mismatches_before) fail("digest hazards: the model predicts a mismatch");

    // flows near the end of the offset space
    section = "offset wrap";
    flow_command(17, 32'hFFFF_FF00);
    send(17, 32'hFFFF_FF40, 64);
    wait_sent();
    wait_cycles(20);
    send(17, 32'hFFFF_FF00, 64);
    send(17, 32'hFFFF_FF80, 256);
    send(17, 32'hFFFF_FFE0, 64);
    send(17, 32'h0000_0100, 64);
    send(17, 32'h0000_0080, 128);
    wait_quiet();

    // early drops by rule: hold window and placement
    section = "early rules";
    send(15, HOLD_REACH - 64, 64);
    send(15, HOLD_REACH, 1);
    send(16, 1000, 100);
    send(16, 1050, 100);
    send(16, 900, 150);
    send(16, 800, 200);
    send(16, 1100, 50);
    wait_sent();
    wait_cycles(20);
    send(16, 0, 800);
    wait_quiet();
    if (model.expected[16] != 1150) fail("early rules: flow 16 did not reach 1150");
    check_counters("early rules");
    reopen_flows(1, 0);

    // no free block
    section = "no free block";
    for (int f = 96; f < 128; f++) send(f, 64, 512);
    send(95, 64, 32);
    wait_sent();
    wait_cycles(20);
    if (model.free_blocks != 0) fail("no free block: the store is not full in the model");
    for (int f = 96; f < 128; f++) send(f, 0, 64);
    wait_quiet();
    send(95, 64, 32);
    wait_sent();
    wait_cycles(20);
    send(95, 0, 64);
    wait_quiet();
    check_counters("no free block");

    // R3 and C2: mismatch with a segment of the flow right behind it
    section = "R3 C2";
    send(8, 0, 1472);
    send(8, 1472, 576);
    wait_quiet();
    check_counters("R3 before");
    clear_counters();
    watch_flow(8);
    traffic.out_ready_pct = 50;
    send_bad(8, 1984, 64, 2040);
    send(8, 2048, 1472);
    wait_sent();
    wait_cycles(150);
    send(8, 3520, 64);
    send(8, 0, 64);
    wait_unscored_idle(150);
    traffic.out_ready_pct = 100;
    begin
      bit forwarded;
      forwarded = 0;
      foreach (seen_segments[i]) begin
        if (seen_segments[i].flow == 8 && seen_segments[i].offset == 2048 &&
            seen_segments[i].length == 1472 && seen_segments[i].complete && !forwarded)
          forwarded = 1;
        else
          fail($sformatf("R3: flow %0d segment offset 0x%08h length %0d%s leaves after the mismatch",
                         seen_segments[i].flow, seen_segments[i].offset, seen_segments[i].length,
                         seen_segments[i].complete ? "" : " without out_last"));
      end
      note($sformatf("R3: the segment behind the mismatch was %s", forwarded ? "forwarded whole" : "discarded"));
      expect_seen_event(8, EV_MISMATCH, 2016, "R3");
      expect_seen_event(8, EV_DISCARD, 3520, "R3");
      expect_seen_event(8, EV_DISCARD, 0, "R3");
      if (!forwarded) expect_seen_event(8, EV_DISCARD, 2048, "R3");
      expect_no_more_events("R3");
      model.bump(CNT_OVERLAP_BEATS, 2);
      model.bump(CNT_COMPARED, 2);
      model.bump(CNT_MISMATCHES, 1);
      model.bump(CNT_DISCARDED_BEATS, forwarded ? 4 : 50);
      if (forwarded) begin
        model.bump(CNT_FORWARDED_BEATS, 46);
        model.bump(CNT_FORWARDED_SEGS, 1);
      end
      model.dropped[8] = 1;
      check_counters("R3 after");
    end
    restart_flow(8, 8192);
    send(8, 8192, 64);
    wait_quiet();
    check_counters("R3 reopened");

    // event queue full: the oldest events wait, the rest are lost and counted
    section = "event queue";
    send(18, 0, 64);
    wait_quiet();
    send_bad(18, 0, 64, 40);
    wait_quiet();
    wait_cycles(150);
    clear_counters();
    watch_flow(18);
    ev_force_low = 400;
    for (int i = 0; i < 10; i++) send(18, 64 + 64 * i, 64);
    wait_sent();
    wait_cycles(400);
    wait_unscored_idle(50);
    if (seen_events.size() < 4 || seen_events.size() > 5)
      fail($sformatf("event queue: %0d of 10 events kept, expected 4 (or 5 with the output register)",
                     seen_events.size()));
    foreach (seen_events[i])
      if (seen_events[i].code != EV_DISCARD || seen_events[i].offset != 64 + 64 * i)
        fail($sformatf("event queue: event %0d is code %0d offset 0x%08h, expected the oldest discards in order",
                       i, seen_events[i].code, seen_events[i].offset));
    expect_counter(CNT_EVENTS_LOST, 10 - seen_events.size(), section);
    expect_counter(CNT_DISCARDED_BEATS, 20, section);
    seen_events.delete();
    clear_counters();
    model.dropped[18] = 1;
    restart_flow(18, 0);

    // event loss while events drain
    // Drops arrive faster than a part-time ev_ready drains them, so events are
    // lost in cycles that also transfer one. Counter 11 must match exactly.
    section = "event loss in transfer";
    restart_flow(19, 32'h0100_0000);
    wait_quiet();
    check_counters("event loss before");
    lost_before          = model.count[0][CNT_EVENTS_LOST];
    events_may_drop      = 1;
    traffic.ev_ready_pct = 35;
    for (int i = 0; i < 48; i++) send(19, 32'h0102_0000 + 32'(64 * i), 32);
    for (int i = 0; i < 16; i++) send(19, 32'h0104_0000 + 32'(64 * i), 64);
    wait_sent();
    wait_cycles(300);
    wait_quiet();

    // Placement drops answer late, so they meet window drops in one cycle.
    send(19, 32'h0100_1000, 32);
    wait_quiet();
    for (int i = 0; i < 60; i++) begin
      if (i % 3 == 0 || i % 7 == 0) send(19, 32'h0100_1000, 32);
      else send(19, 32'h0106_0000 + 32'(64 * i), 32);
    end
    wait_sent();
    wait_cycles(300);
    traffic.ev_ready_pct = 100;
    wait_quiet();
    events_may_drop = 0;
    if (model.count[0][CNT_EVENTS_LOST] == lost_before) fail("event loss in transfer: no event was lost");
    check_counters("event loss in transfer");
    restart_flow(19, 32'h0200_0000);
    wait_quiet();

    // C4: out_ready low holds the egress beat
    section = "C4";
    set_traffic_default();
    traffic.flow_lo       = 20;
    traffic.flow_hi       = 23;
    traffic.out_ready_pct = 60;
    generator_on = 1;
    wait_cycles(300);
    out_force_low = 200;
    wait_cycles(400);
    generator_on = 0;
    wait_quiet();
    check_counters("C4");
  endtask

  // ==========================================================================
  // model: sequences from the protocol model's counterexamples
  // ==========================================================================

  task automatic expect_counter(int index, longint value, string what);
    bit [31:0] reading;
    reg_read(A_COUNT + 12'(4 * index), reading);
    if (reading != value[31:0])
      fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, index, reading, value));
  endtask

  // Seen egress segments of a watched flow must be exactly these, each with out_last
  function automatic void expect_seen_segments(bit [31:0] offsets [$], int lengths [$], string what);
    if (seen_segments.size() != offsets.size())
      fail($sformatf("%s: %0d egress segments, expected %0d", what, seen_segments.size(), offsets.size()));
    foreach (seen_segments[i]) begin
      if (i >= offsets.size()) break;
      if (seen_segments[i].offset != offsets[i] || seen_segments[i].length != lengths[i] ||
          !seen_segments[i].complete)
        fail($sformatf("%s: egress segment %0d is 0x%08h+%0d%s, expected 0x%08h+%0d", what, i,
                       seen_segments[i].offset, seen_segments[i].length,
                       seen_segments[i].complete ? "" : " without out_last", offsets[i], lengths[i]));
    end
  endfunction

  // Released pieces that left whole and in order after the first seen segment
  function automatic int whole_pieces(bit [31:0] starts [$], int lengths [$]);
    int count;
    count = 0;
    while (count < starts.size() && count + 1 < seen_segments.size() &&
           seen_segments[count + 1].offset == starts[count] &&
           seen_segments[count + 1].length == lengths[count] && seen_segments[count + 1].complete)
      count++;
    return count;
  endfunction

  // Waits for the first beat of a segment to be transferred on ingress
  task automatic wait_accepted(longint count);
    int waited;
    waited = 0;
    while (segments_sent < count && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (segments_sent < count) fail("segment never accepted");
  endtask

  task automatic wait_egress_start(bit [31:0] offset);
    int  waited;
    bit  started;
    waited  = 0;
    started = 0;
    while (!started && waited < 2000) begin
      @(posedge clk);
      waited++;
      foreach (seen_segments[i]) if (seen_segments[i].offset == offset) started = 1;
    end
    if (!started) fail($sformatf("egress segment at 0x%08h never started", offset));
  endtask

  // A watched power fault; returns the piece count of its event 7
  task automatic fault_event(output int lost, input string what);
    lost = -1;
    foreach (seen_events[i])
      if (seen_events[i].code == EV_POWER_FAULT && seen_events[i].flow == 0) lost = seen_events[i].offset;
    if (lost < 0) fail($sformatf("%s: no event 7", what));
    else expect_seen_event(0, EV_POWER_FAULT, lost, what);
  endtask

  task automatic begin_watched(int flow);
    wait_quiet();
    clear_counters();
    watch_flow(flow);
  endtask

  task automatic end_watched(int flow, string what);
    expect_no_more_events(what);
    power_events_logged = 0;
    clear_counters();
    restart_flow(flow, 32'h0010_0000);
    send(flow, 32'h0010_0000, 64);
    wait_quiet();
  endtask

  task automatic power_back();
    sw_pwr_good = 1;
    wait_domain(1);
    if (sw_sleep_ack !== 1'b0) fail("sw_sleep_ack is 1 after power-up from a fault");
    ack_expect = 0;
  endtask

  task automatic test_model();
    bit [31:0] offsets [$];
    int        lengths [$];
    bit [31:0] piece_starts [$];
    int        piece_lengths [$];
    int        lost;
    bit        whole;
    longint    count;

    // bypass_update: hold answer against the bypass register
    section = "model_bypass_update";
    send(80, 32, 32);
    send(80, 0, 32);
    wait_quiet();

    // head_offset: a prepended piece sets the head offset
    section = "model_head_offset";
    send(81, 64, 32);
    send(81, 32, 32);
    send(81, 0, 32);
    wait_quiet();

    // queue_reserve: write-back queue full with a hold answer
    section = "model_queue_reserve";
    send(82, 0, 32);
    send(82, 32, 64);
    send(82, 96, 32);
    send(82, 160, 32);
    send(82, 128, 32);
    send(83, 0, 32);
    send(83, 32, 32);
    wait_quiet();

    // release_done: a compare behind a release waits for the released beat
    section = "model_release_done";
    send(85, 0, 64);
    wait_quiet();
    send(84, 32, 32);
    wait_sent();
    wait_cycles(20);
    send(84, 0, 32);
    send(85, 32, 32);
    wait_quiet();

    // release_start and skid_wait: release behind the gap fill, a beat accepted after the request
    section = "model_release_start";
    send(86, 32, 32);
    send(87, 32, 32);
    wait_sent();
    wait_cycles(20);
    send(86, 0, 32);
    send(87, 0, 32);
    send(87, 64, 32);
    wait_quiet();

    // covered_piece: the held copy mismatches the forwarded copy
    section = "model_covered_piece";
    send_bad(88, 32, 32, 32 + range(0, 31));
    wait_sent();
    wait_cycles(20);
    send(88, 0, 64);
    wait_quiet();
    wait_cycles(150);
    send(88, 64, 32);
    wait_quiet();
    if (!model.dropped[88]) fail("covered piece: the model did not drop the flow");
    check_counters(section);
    restart_flow(88, 0);

    // list_valid: a new list after an unrequested power loss
    section = "model_list_valid";
    reopen_flows(1, 0);
    send(89, 32, 32);
    wait_sent();
    wait_cycles(20);
    ack_expect  = 2;
    sw_pwr_good = 0;
    void'(model.lose_pieces(1));
    wait_domain(0);
    power_back();
    send(89, 64, 32);
    wait_sent();
    wait_cycles(20);
    send(89, 0, 64);
    wait_quiet();
    check_counters(section);

    // restart_rail_on: restart after rst_n alone and after a withdrawn request
    section = "model_restart_rail_on";
    pulse_rst_n(RESET_NS);
    settle_after_reset();
    send(90, 32, 32);
    wait_sent();
    wait_cycles(20);
    send(90, 0, 32);
    wait_quiet();
    power_down();
    wait_cycles(20);
    power_up();
    wait_domain(1);
    send(90, 96, 32);
    wait_sent();
    wait_cycles(20);
    send(90, 64, 32);
    wait_quiet();
    check_counters(section);

    // drop_writeback: a drop set during a same-flow write-back stays set
    section = "model_drop_writeback";
    send(91, 0, 32);
    wait_quiet();
    begin_watched(91);
    send_bad(91, 0, 32, range(0, 31));
    send(91, 32, 64);
    wait_sent();
    wait_cycles(150);
    send(91, 96, 32);
    send(91, 128, 32);
    wait_unscored_idle(150);
    whole = seen_segments.size() == 1;
    offsets = '{32};
    lengths = '{64};
    if (whole) expect_seen_segments(offsets, lengths, section);
    else if (seen_segments.size() != 0) fail("drop_writeback: unexpected egress");
    expect_seen_event(91, EV_MISMATCH, 0, section);
    if (!whole) expect_seen_event(91, EV_DISCARD, 32, section);
    expect_seen_event(91, EV_DISCARD, 96, section);
    expect_seen_event(91, EV_DISCARD, 128, section);
    expect_counter(CNT_MISMATCHES, 1, section);
    expect_counter(CNT_DISCARDED_BEATS, whole ? 2 : 4, section);
    reg_expect(A_DROP + 4 * (91 / 32), 32'(1) << (91 % 32), 32'(1) << (91 % 32), "DROP after drop_writeback");
    end_watched(91, section);

    // started_segment: a drop inside a started egress segment
    section = "model_started_segment";
    send(92, 0, 32);
    wait_quiet();
    begin_watched(92);
    traffic.out_ready_pct = 40;
    send_bad(92, 0, 32, range(0, 31));
    send(92, 32, 64);
    wait_sent();
    wait_cycles(150);
    send(92, 96, 32);
    wait_unscored_idle(150);
    traffic.out_ready_pct = 100;
    whole = seen_segments.size() == 1;
    offsets = '{32};
    lengths = '{64};
    if (whole) expect_seen_segments(offsets, lengths, section);
    else if (seen_segments.size() != 0) fail("started_segment: unexpected egress");
    expect_seen_event(92, EV_MISMATCH, 0, section);
    if (!whole) expect_seen_event(92, EV_DISCARD, 32, section);
    expect_seen_event(92, EV_DISCARD, 96, section);
    end_watched(92, section);

    // abort_offset: power loss before the first release read
    section = "model_abort_offset";
    reopen_flows(1, 0);
    begin_watched(93);
    power_events_logged = 1;
    send(93, 32, 32);
    wait_sent();
    wait_cycles(20);
    count = segments_sent;
    send(93, 0, 32);
    wait_accepted(count + 1);
    ack_expect  = 2;
    sw_pwr_good = 0;
    wait_cycles(60);
    send(93, 0, 32);
    send(93, 32, 32);
    wait_unscored_idle(100);
    offsets = '{0, 32};
    lengths = '{32, 32};
    expect_seen_segments(offsets, lengths, section);
    fault_event(lost, section);
    if (lost > 1) fail($sformatf("%s: event 7 reports %0d pieces", section, lost));
    expect_counter(CNT_PIECES_LOST, lost, section);
    expect_counter(CNT_POWER_FAULTS, 1, section);
    expect_counter(CNT_RELEASED_BEATS, 0, section);
    expect_counter(CNT_COMPARED, 1, section);
    power_back();
    end_watched(93, section);

    // hold_abort: power loss with a hold answer outstanding
    section = "model_hold_abort";
    begin_watched(94);
    power_events_logged = 1;
    send(94, 0, 32);
    count = segments_sent;
    send(94, 64, 32);
    wait_accepted(count + 1);
    ack_expect  = 2;
    sw_pwr_good = 0;
    send(94, 32, 32);
    wait_unscored_idle(100);
    offsets = '{0, 32};
    lengths = '{32, 32};
    expect_seen_segments(offsets, lengths, section);
    fault_event(lost, section);
    if (lost != 0) fail($sformatf("%s: event 7 reports %0d pieces", section, lost));
    begin
      bit found;
      found = 0;
      foreach (seen_events[i])
        if (!found && seen_events[i].flow == 94 && seen_events[i].offset == 64 &&
            seen_events[i].code >= EV_NO_BLOCK && seen_events[i].code <= EV_DOMAIN_OFF) begin
          found = 1;
          seen_events.delete(i);
        end
      if (!found) fail($sformatf("%s: no drop event for the early segment", section));
    end
    expect_counter(CNT_EARLY_DROPPED, 1, section);
    expect_counter(CNT_HELD, 0, section);
    power_back();
    end_watched(94, section);

    // release_beats: power loss in the middle of a released piece, at a range of moments
    // The two-beat piece leaves whole or not at all. E is then 96 or 32, so the
    // segment at 64 is compared or dropped as early with the domain off.
    for (int delay = 0; delay < 8; delay++) begin
      int flow;
      bit whole;
      flow    = 100 + delay;
      section = $sformatf("model_release_beats %0d", delay);
      begin_watched(flow);
      power_events_logged = 1;
      send(flow, 32, 64);
      wait_sent();
      wait_cycles(20);
      send(flow, 0, 32);
      wait_egress_start(0);
      wait_cycles(delay);
      ack_expect  = 2;
      sw_pwr_good = 0;
      wait_cycles(60);
      send(flow, 64, 32);
      wait_unscored_idle(100);
      piece_starts  = '{32};
      piece_lengths = '{64};
      whole = whole_pieces(piece_starts, piece_lengths) == 1;
      if (whole) begin
        offsets = '{0, 32};
        lengths = '{32, 64};
      end else begin
        offsets = '{0};
        lengths = '{32};
      end
      expect_seen_segments(offsets, lengths, section);
      note(whole ? "the piece left whole" : "the piece left nothing");
      fault_event(lost, section);
      if (lost != (whole ? 0 : 1))
        fail($sformatf("%s: event 7 reports %0d pieces, expected %0d", section, lost, whole ? 0 : 1));
      if (!whole) expect_seen_event(flow, EV_DOMAIN_OFF, 64, section);
      expect_no_more_events(section);
      power_back();
      model.bump(CNT_FORWARDED_SEGS, 1);
      model.bump3(CNT_FORWARDED_BEATS, 1, whole ? 3 : 1, 1);
      model.bump(CNT_HELD, 1);
      model.bump(CNT_RELEASED_BEATS, whole ? 2 : 0);
      model.bump(CNT_PIECES_LOST, whole ? 0 : 1);
      model.bump(CNT_POWER_FAULTS, 1);
      model.bump(CNT_OVERLAP_BEATS, whole ? 1 : 0);
      model.bump(CNT_COMPARED, whole ? 1 : 0);
      model.bump(CNT_EARLY_DROPPED, whole ? 0 : 1);
      check_counters(section);
      end_watched(flow, section);
    end
    check_counters("model cases");
  endtask

  // ==========================================================================
  // resets: each reset alone, minimum lengths, release across a transfer
  // ==========================================================================

  // Access to a core register that must end at once with pslverr
  task automatic expect_core_refused(bit [11:0] address, bit immediate, string what);
    bit [31:0] value;
    bit        error;
    int        waits;
    bit        aborted;
    apb_transfer(0, address, 0, value, error, waits, aborted, immediate);
    if (aborted) fail($sformatf("%s: access aborted", what));
    else if (!error || waits != 0)
      fail($sformatf("%s: access ended with pslverr %0b after %0d wait states, expected 1 at once",
                     what, error, waits));
  endtask

  // An access caught by presetn ends with pslverr in the cycle after the APB domain has
  // left reset, which is at most 3 pclk cycles after presetn rises
  task automatic expect_presetn_refusal(real rise_time, bit error, bit aborted, string what);
    if (aborted)
      fail($sformatf("%s: access never completed", what));
    else if (!error)
      fail($sformatf("%s: access completed without pslverr", what));
    else if (apb_done_time > rise_time + 4.0 * 2.0 * PCLK_HALF_NS + 0.5)
      fail($sformatf("%s: access completed %0.1f ns after presetn rose, limit 4 pclk edges", what,
                     apb_done_time - rise_time));
  endtask

  task automatic random_reset_traffic();
    set_traffic_default();
    traffic.flow_lo       = 0;
    traffic.flow_hi       = 31;
    traffic.out_ready_pct = 80;
    traffic.w_corrupt     = 2;
    traffic.one_beat_pct  = 15;
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit        error;
    int        waits;
    bit        aborted;
    real       fall_time;
    real       rise_time;

    // rst_n alone during traffic
    section = "R9 rst_n in traffic";
    reg_write(A_FLOW_OFFSET, 32'h1234_5660);
    random_reset_traffic();
    generator_on = 1;
    wait_cycles(range(300, 600));
    #(real'(range(0, 900)) / 1000.0);
    rst_n        = 0;
    fall_time    = $realtime;
    generator_on = 0;
    #(30.0);
    expect_core_refused(A_STATUS, 0, "core register while rst_n is low");
    reg_expect(A_FLOW_OFFSET, 32'h1234_5660, 32'hFFFF_FFFF, "FLOW_OFFSET while rst_n is low");
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while rst_n is low");
    if ($realtime < fall_time + RESET_NS) #(fall_time + RESET_NS - $realtime);
    #(real'(range(0, 9000)) / 1000.0);
    send(3, 0, 64);
    rst_n = 1;
    expect_core_refused(A_STATUS, 1, "core register in the first pclk cycle after rst_n");
    settle_after_reset();
    reg_expect(A_FLOW_OFFSET, 32'h1234_5660, 32'hFFFF_FFFF, "FLOW_OFFSET after rst_n alone");
    wait_quiet();
    run_traffic(400);
    wait_quiet();
    check_counters(section);

    // presetn alone during traffic
    section = "R9 presetn in traffic";
    generator_on = 1;
    wait_cycles(range(200, 400));
    #(real'(range(0, 9000)) / 1000.0);
    presetn           = 0;
    flow_offset_value = 0;
    fall_time         = $realtime;
    #(15.0);
    fork
      apb_transfer(1, A_FLOW_OFFSET, 32'h0000_4440, value, error, waits, aborted);
      begin
        #(fall_time + RESET_NS + real'(range(0, 9000)) / 1000.0 - $realtime);
        presetn   = 1;
        rise_time = $realtime;
      end
    join
    expect_presetn_refusal(rise_time, error, aborted, "access set up while presetn is low");
    repeat (4) @(negedge pclk);
    reg_expect(A_FLOW_OFFSET, 0, 32'hFFFF_FFFF, "FLOW_OFFSET after presetn");
    wait_cycles(range(50, 200));
    #(real'(range(0, 9000)) / 1000.0);
    pulse_presetn(RESET_NS + real'(range(0, 3000)) / 1000.0);
    rise_time = $realtime;
    apb_transfer(1, A_FLOW_OFFSET, 32'h0000_5550, value, error, waits, aborted, 1);
    expect_presetn_refusal(rise_time, error, aborted, "access in the first pclk cycle after presetn");
    repeat (4) @(negedge pclk);
    reg_expect(A_FLOW_OFFSET, 0, 32'hFFFF_FFFF, "FLOW_OFFSET after presetn");
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after presetn");
    generator_on = 0;
    wait_quiet();
    check_counters(section);

    // rst_n alone during a core-register access
    section = "R9 rst_n during access";
    reg_write(A_FLOW_OFFSET, 32'h0000_1000);
    fork
      apb_transfer(1, A_FLOW_CMD, 5, value, error, waits, aborted);
      begin
        #(25.0 + real'(range(0, 5000)) / 1000.0);
        pulse_rst_n(RESET_NS);
      end
    join
    if (aborted) fail("FLOW_CMD access during rst_n did not complete");
    settle_after_reset();
    send(5, 0, 64);
    wait_quiet();
    reg_expect(A_FLOW_OFFSET, 32'h0000_1000, 32'hFFFF_FFFF, "FLOW_OFFSET after rst_n");
    check_counters(section);

    // presetn alone during a core-register access
    section = "R9 presetn during access";
    send(6, 0, 64);
    send(6, 64, 64);
    wait_quiet();
    fork
      apb_transfer(1, A_COUNT + 4 * CNT_FORWARDED_SEGS, 0, value, error, waits, aborted);
      begin
        #(25.0 + real'(range(0, 5000)) / 1000.0);
        pulse_presetn(RESET_NS);
      end
    join
    repeat (4) @(negedge pclk);
    reg_read(A_COUNT + 4 * CNT_FORWARDED_SEGS, value);
    if (value == 0) model.clear_counter(CNT_FORWARDED_SEGS);
    else if (!model.counter_matches(CNT_FORWARDED_SEGS, value))
      fail($sformatf("counter 1 reads %0d after presetn, neither cleared nor %s", value,
                     model.counter_text(CNT_FORWARDED_SEGS)));
    send(6, 128, 64);
    wait_quiet();
    check_counters(section);

    // minimum lengths from a random start state
    for (int variant = 0; variant < 3; variant++) begin
      bit [31:0] kept_offset;
      section = $sformatf("reset minimum %s", variant == 0 ? "rst_n" : variant == 1 ? "presetn" : "both");
      kept_offset = (range(1, 1 << 20)) << 5;
      reg_write(A_FLOW_OFFSET, kept_offset);
      random_reset_traffic();
      generator_on = 1;
      wait_cycles(range(100, 500));
      fork
        begin
          bit [31:0] ignored;
          apb_transfer(0, A_COUNT + 12'(4 * range(0, COUNTERS - 1)), 0, ignored, error, waits, aborted);
        end
        begin
          #(real'(range(0, 20000)) / 1000.0);
          generator_on = 0;
          if (variant != 1) rst_n = 0;
          if (variant != 0) begin
            presetn           = 0;
            flow_offset_value = 0;
          end
          #(RESET_NS);
          rst_n   = 1;
          presetn = 1;
        end
      join
      if (variant != 1) settle_after_reset();
      repeat (4) @(negedge pclk);
      reg_expect(A_FLOW_OFFSET, variant == 0 ? kept_offset : 0, 32'hFFFF_FFFF, "FLOW_OFFSET after reset");
      wait_quiet();
      run_traffic(300);
      wait_quiet();
      check_counters(section);
    end

    // rst_n released in every pclk cycle of a FLOW_CMD transfer
    section = "R9 rst_n sweep";
    for (int k = 0; k < 14; k++) begin
      real       base;
      real       setup_at;
      real       release_at;
      real       assert_at;
      bit [31:0] offset;
      offset = 32'h0002_0000 + (k << 5);
      reg_write(A_FLOW_OFFSET, offset);
      @(negedge pclk);
      base       = $realtime;
      setup_at   = base + 60.0;
      release_at = setup_at + PCLK_HALF_NS + 10.0 * k + real'(range(200, 9800)) / 1000.0;
      assert_at  = release_at - RESET_NS - real'(range(0, 3000)) / 1000.0;
      fork
        begin
          #(setup_at - $realtime - 1.0);
          apb_transfer(1, A_FLOW_CMD, 7, value, error, waits, aborted);
        end
        begin
          #(assert_at - $realtime);
          rst_n = 0;
          #(release_at - $realtime);
          rst_n = 1;
        end
      join
      if (aborted)
        fail($sformatf("cycle %0d: FLOW_CMD transfer did not complete", k));
      else if (assert_at < setup_at + PCLK_HALF_NS - 30.0 && (!error || waits != 0))
        fail($sformatf("cycle %0d: FLOW_CMD during rst_n ended with pslverr %0b after %0d wait states", k, error, waits));
      settle_after_reset();
      send(7, 0, 32);
      wait_quiet();
      reg_expect(A_FLOW_OFFSET, offset, 32'hFFFF_FFFF, "FLOW_OFFSET after rst_n");
    end
    check_counters(section);

    // presetn asserted in every pclk cycle of a counter clear
    section = "R9 presetn sweep";
    for (int k = 0; k < 13; k++) begin
      real       base;
      real       setup_at;
      real       assert_at;
      send(6, model.expected[6], 64);
      wait_quiet();
      reg_write(A_COUNT + 4 * CNT_FORWARDED_BEATS, 0);
      model.clear_counter(CNT_FORWARDED_BEATS);
      @(negedge pclk);
      base      = $realtime;
      setup_at  = base + 20.0;
      assert_at = setup_at + PCLK_HALF_NS + 10.0 * k + real'(range(200, 9800)) / 1000.0;
      fork
        begin
          #(setup_at - $realtime - 1.0);
          apb_transfer(1, A_COUNT + 4 * CNT_FORWARDED_SEGS, 0, value, error, waits, aborted);
        end
        begin
          #(assert_at - $realtime);
          presetn           = 0;
          flow_offset_value = 0;
          #(RESET_NS + real'(range(0, 3000)) / 1000.0);
          presetn = 1;
        end
      join
      if (aborted) fail($sformatf("cycle %0d: counter clear across presetn did not complete", k));
      repeat (4) @(negedge pclk);
      reg_expect(A_FLOW_OFFSET, 0, 32'hFFFF_FFFF, "FLOW_OFFSET after presetn");
      reg_read(A_COUNT + 4 * CNT_FORWARDED_SEGS, value);
      if (value == 0) model.clear_counter(CNT_FORWARDED_SEGS);
      else if (!model.counter_matches(CNT_FORWARDED_SEGS, value))
        fail($sformatf("cycle %0d: counter 1 reads %0d, neither cleared nor %s", k, value,
                       model.counter_text(CNT_FORWARDED_SEGS)));
      send(6, model.expected[6], 64);
      wait_quiet();
      reg_read(A_COUNT + 4 * CNT_FORWARDED_SEGS, value);
      if (!model.counter_matches(CNT_FORWARDED_SEGS, value))
        fail($sformatf("cycle %0d: counter 1 reads %0d, expected %s (an access was repeated or invented)",
                       k, value, model.counter_text(CNT_FORWARDED_SEGS)));
      reg_read(A_COUNT + 4 * CNT_FORWARDED_BEATS, value);
      if (!model.counter_matches(CNT_FORWARDED_BEATS, value))
        fail($sformatf("cycle %0d: counter 0 reads %0d, expected %s", k, value,
                       model.counter_text(CNT_FORWARDED_BEATS)));
    end
    check_counters(section);
  endtask

  // ==========================================================================
  // power: VDD_SW cycles, R6, R7, R10 and C3
  // ==========================================================================

  // Holds a piece on each of a few flows, with nothing released
  task automatic hold_pieces(int first_flow, int flows, int length);
    for (int f = first_flow; f < first_flow + flows; f++)
      send(f, model.expected[f] + 512, length);
    wait_sent();
    wait_cycles(30);
  endtask

  task automatic fill_gaps(int first_flow, int flows);
    for (int f = first_flow; f < first_flow + flows; f++)
      if (model.held[f].size() > 0) send_up_to(f, model.held[f][0].start, 46);
    wait_quiet();
  endtask

  task automatic calm_traffic();
    traffic.w_early    = 0;
    traffic.w_fill     = 0;
    traffic.no_release = 1;
  endtask

  // Traffic goes on with no hold and no release, once every release under way has ended
  task automatic calm_down();
    longint started;
    calm_traffic();
    generator_on = 1;
    started      = segment_starts;
    while (segment_starts == started) @(posedge clk);
    wait_cycles(250);
  endtask

  task automatic test_power();
    bit [31:0] value;
    int        wake_delays [9] = '{2, 6, 10, 14, 18, 22, 30, 60, 120};

    // a power cycle with traffic going on
    section = "power cycle";
    set_traffic_default();
    traffic.flow_lo   = 0;
    traffic.flow_hi   = 63;
    traffic.w_corrupt = 2;
    run_traffic(1200);
    calm_down();
    power_down();
    check_status(0, "after sleep ack");
    traffic.w_early    = 20;
    traffic.holds      = 0;
    traffic.no_release = 0;
    wait_cycles(500);
    sw_pwr_good = 0;
    wait_cycles(600);
    sw_pwr_good = 1;
    wait_cycles(300);
    check_status(0, "rail good, request still high");
    calm_traffic();
    power_up();
    set_traffic_default();
    traffic.flow_lo   = 0;
    traffic.flow_hi   = 63;
    traffic.w_corrupt = 2;
    wait_cycles(800);
    wait_quiet();
    check_status(1, "after power-up");
    check_counters(section);
    reopen_flows(0, 0);

    // R6: five power cycles while one idle flow keeps a stale head
    section = "R6";
    send(120, 4096, 64);
    wait_sent();
    for (int turn = 0; turn < 5; turn++) begin
      set_traffic_default();
      traffic.flow_lo = 0;
      traffic.flow_hi = 31;
      run_traffic(300);
      calm_down();
      power_down();
      sw_pwr_good = 0;
      wait_cycles(30);
      sw_pwr_good = 1;
      wait_cycles(30);
      power_up();
      generator_on = 0;
      wait_sent();
      hold_pieces(turn * 6, 6, 100);
    end
    wait_quiet();
    send_up_to(120, 4096 + 512, 46);
    wait_quiet();
    send(120, 8192, 64);
    wait_sent();
    wait_cycles(20);
    send_up_to(120, 8192, 46);
    wait_quiet();
    fill_gaps(0, 32);
    check_counters(section);

    // R7: sw_pwr_good rises again while the request is still high
    section = "R7 request held";
    hold_pieces(40, 4, 64);
    power_down();
    sw_pwr_good = 0;
    wait_cycles(60);
    sw_pwr_good = 1;
    wait_cycles(250);
    check_status(0, "power-good back, request high");
    power_up();
    wait_domain(1);
    hold_pieces(40, 4, 64);
    fill_gaps(40, 4);
    check_counters(section);

    // R7 and C3: request withdrawn after the ack, rail never off
    section = "R7 withdrawn after ack";
    hold_pieces(44, 2, 64);
    power_down();
    wait_cycles(50);
    power_up();
    wait_domain(1);
    hold_pieces(44, 2, 64);
    fill_gaps(44, 2);
    check_counters(section);

    // C3: request withdrawn before the ack
    section = "C3 withdrawn early";
    ack_expect   = 2;
    sw_sleep_req = 1;
    wait_cycles(3);
    sw_sleep_req = 0;
    model.push_event(SRC_POWER, 0, 16'(1) << EV_POWER_DOWN, 0, 1);
    wait_cycles(600);
    if (sw_sleep_ack !== 1'b0) fail("sw_sleep_ack stays high after a withdrawn request");
    ack_expect = 0;
    wait_domain(1);
    hold_pieces(46, 2, 64);
    fill_gaps(46, 2);
    check_counters(section);

    // R7: unrequested power-good fall while pieces are held
    section = "R7 fault idle";
    hold_pieces(48, 4, 200);
    ack_expect  = 2;
    sw_pwr_good = 0;
    void'(model.lose_pieces(1));
    wait_cycles(60);
    wait_domain(0);
    for (int f = 48; f < 52; f++) send(f, model.expected[f] + 256, 64);
    send_up_to(52, 256, 8);
    wait_quiet();
    sw_pwr_good = 1;
    wait_domain(1);
    if (sw_sleep_ack !== 1'b0) fail("sw_sleep_ack is 1 after power-up from a fault");
    ack_expect = 0;
    hold_pieces(48, 2, 64);
    fill_gaps(48, 2);
    check_counters(section);

    // R7: unrequested power-good fall during a release
    section = "R7 fault in release";
    reopen_flows(1, 0);
    clear_counters();
    watch_flow(121);
    power_events_logged = 1;
    for (int i = 0; i < 6; i++) send(121, 1024 + 512 * i, 512);
    wait_sent();
    wait_cycles(30);
    send(121, 0, 1024);
    begin
      int waited;
      bit started;
      waited  = 0;
      started = 0;
      while (!started && waited < 3000) begin
        @(posedge clk);
        waited++;
        foreach (seen_segments[i]) if (seen_segments[i].offset == 1024) started = 1;
      end
      if (!started) fail("the release of flow 121 never started");
    end
    wait_cycles(range(4, 40));
    ack_expect      = 2;
    sw_pwr_good     = 0;
    model.domain_on = 0;
    wait_cycles(100);
    send_up_to(30, model.expected[30] + 512, 8);
    wait_sent(3000);
    wait_unscored_idle(100);
    begin
      bit [31:0] starts [$];
      int        lengths [$];
      bit [31:0] offsets [$];
      int        sizes [$];
      int        whole;
      int        lost;

      // the gap fill, then whole 128-byte pieces in order and nothing of the cut one
      for (int i = 0; i < 24; i++) begin
        starts.push_back(1024 + 128 * i);
        lengths.push_back(128);
      end
      whole   = whole_pieces(starts, lengths);
      offsets = '{0};
      sizes   = '{1024};
      for (int i = 0; i < whole; i++) begin
        offsets.push_back(starts[i]);
        sizes.push_back(lengths[i]);
      end
      expect_seen_segments(offsets, sizes, section);
      note($sformatf("flow 121: %0d of 24 pieces left whole before the fault", whole));
      if (whole >= 24) fail("the release finished before the fault; nothing was tested");
      fault_event(lost, section);
      if (lost != 24 - whole)
        fail($sformatf("event 7 reports %0d pieces lost, %0d did not leave", lost, 24 - whole));
      expect_no_more_events(section);
      model.bump(CNT_FORWARDED_SEGS, 1);
      model.bump3(CNT_FORWARDED_BEATS, 32, 32 + 4 * whole, 32);
      model.bump(CNT_RELEASED_BEATS, 4 * whole);
      model.bump(CNT_HELD, 6);
      model.bump(CNT_PIECES_LOST, 24 - whole);
      model.bump(CNT_POWER_FAULTS, 1);
      check_counters(section);
    end
    sw_pwr_good = 1;
    wait_domain(1);
    if (sw_sleep_ack !== 1'b0) fail("sw_sleep_ack is 1 after power-up from a fault");
    ack_expect          = 0;
    power_events_logged = 0;
    restart_flow(121, 32'h0001_0000);
    hold_pieces(121, 1, 300);
    fill_gaps(121, 1);
    check_counters("R7 fault in release, after");

    // R10: with scan_mode 1 the clamps stay open and sw_sleep_ack holds
    section = "R10";
    scan_mode = 1;
    hold_pieces(122, 2, 200);
    fill_gaps(122, 2);
    sw_sleep_req = 1;
    ack_expect   = 0;
    model.push_event(SRC_POWER, 0, 16'(1) << EV_POWER_DOWN, 0, 1);
    wait_cycles(300);
    read_status(value);
    if (value[ST_SLEEP_ACK] !== 1'b0) fail("STATUS shows the sleep ack while scan_mode is 1");
    sw_sleep_req = 0;
    wait_cycles(50);
    scan_mode  = 0;
    ack_expect = 2;

    // C3: the domain restarts after rst_n alone
    section = "C3 rst_n";
    wait_cycles(10);
    pulse_rst_n(RESET_NS);
    settle_after_reset();
    ack_expect = 0;
    hold_pieces(60, 4, 150);
    fill_gaps(60, 4);
    check_counters(section);

    // C3: rst_n while the rail is off, power-up only once the levels allow it
    section = "C3 rst_n while off";
    hold_pieces(64, 2, 64);
    power_down();
    sw_pwr_good = 0;
    wait_cycles(30);
    ack_expect = 2;
    pulse_rst_n(RESET_NS);
    wait_ready_after_reset();
    wait_cycles(100);
    wait_domain(0);
    for (int f = 64; f < 68; f++) send(f, model.expected[f] + 128, 64);
    send_up_to(68, 512, 8);
    wait_quiet();
    sw_pwr_good = 1;
    wait_cycles(20);
    sw_sleep_req = 0;
    wait_ack(0);
    wait_domain(1);
    ack_expect = 0;
    hold_pieces(64, 4, 150);
    fill_gaps(64, 4);
    check_counters(section);

    // a new request while the domain powers up: the block powers down again
    section = "request during power-up";
    hold_pieces(70, 2, 64);
    power_down();
    foreach (wake_delays[i]) begin
      ack_expect   = 2;
      sw_sleep_req = 0;
      wait_cycles(wake_delays[i]);
      sw_sleep_req = 1;
      model.push_event(SRC_POWER, 0, 16'(1) << EV_POWER_DOWN, 0, 1);
      wait_ack(1);
      wait_cycles(40);
      ack_expect      = 1;
      model.domain_on = 0;
      check_status(0, $sformatf("request %0d cycles into power-up", wake_delays[i]));
      send(70, model.expected[70] + 256, 64);
      wait_quiet();
    end
    power_up();
    wait_domain(1);
    hold_pieces(70, 2, 64);
    fill_gaps(70, 2);
    check_counters(section);

    // power fault in a released piece while egress is stalled
    for (int variant = 0; variant < 10; variant++) begin
      int        flow;
      int        ahead;
      int        whole;
      int        lost;
      bit        after;
      bit [31:0] starts [$];
      int        lengths [$];
      bit [31:0] offsets [$];
      int        sizes [$];
      flow    = 72 + variant;
      ahead   = variant % 3;
      section = $sformatf("fault in a stalled release %0d", variant);
      wait_quiet();
      clear_counters();
      watch_flow(flow);
      power_events_logged = 1;
      send(flow, 32, 256);
      wait_sent();
      wait_cycles(20);
      out_force_low = 45 + 3 * variant;
      if (ahead > 0) send_up_to(90, model.expected[90] + 32 * 2 * ahead, 4);
      send(flow, 0, 32);
      wait_sent();
      wait_cycles(3 + 3 * variant);
      ack_expect      = 2;
      sw_pwr_good     = 0;
      model.domain_on = 0;
      wait_cycles(80);
      send(flow, 288, 32);
      wait_unscored_idle(100);

      // gap fill, whole pieces only, then the segment at 288 if E reached it
      starts  = '{32, 160};
      lengths = '{128, 128};
      whole   = whole_pieces(starts, lengths);
      after   = whole == 2;
      offsets = '{0};
      sizes   = '{32};
      for (int i = 0; i < whole; i++) begin
        offsets.push_back(starts[i]);
        sizes.push_back(lengths[i]);
      end
      if (after) begin
        offsets.push_back(288);
        sizes.push_back(32);
      end
      expect_seen_segments(offsets, sizes, section);
      note($sformatf("%0d of 2 pieces left whole before the fault", whole));
      fault_event(lost, section);
      if (lost != 2 - whole)
        fail($sformatf("event 7 reports %0d pieces lost, %0d did not leave", lost, 2 - whole));
      if (!after) expect_seen_event(flow, EV_DOMAIN_OFF, 288, section);
      expect_no_more_events(section);
      power_back();
      model.bump(CNT_FORWARDED_SEGS, after ? 2 : 1);
      model.bump3(CNT_FORWARDED_BEATS, after ? 2 : 1, (after ? 2 : 1) + 4 * whole, after ? 2 : 1);
      model.bump(CNT_HELD, 1);
      model.bump(CNT_EARLY_DROPPED, after ? 0 : 1);
      model.bump(CNT_RELEASED_BEATS, 4 * whole);
      model.bump(CNT_PIECES_LOST, 2 - whole);
      model.bump(CNT_POWER_FAULTS, 1);
      check_counters(section);
      end_watched(flow, section);
    end
    check_counters("stalled release faults");

    // power fault in a release, then the sender resends from the gap fill on
    // The flow is opened at 0x1000 and holds five pieces from 0x1110, the first
    // one starting inside a granule. After the fault the model takes the flow
    // over at the end of the last whole piece, and scores every resent segment.
    for (int variant = 0; variant < 8; variant++) begin
      int        flow;
      int        whole;
      int        beats;
      int        lost;
      bit [31:0] base;
      bit [31:0] resume;
      bit [31:0] starts [$];
      int        lengths [$];
      bit [31:0] offsets [$];
      int        sizes [$];
      int        after_piece [8] = '{-1, -1, -1, 0, 0, 1, 2, 4};
      int        pause [8]       = '{0, 15, 30, 0, 2, 0, 2, 20};
      flow    = 100 + variant;
      base    = 32'h0000_1000;
      starts  = '{base + 272, base + 384, base + 512, base + 640, base + 768};
      lengths = '{112, 128, 128, 128, 16};
      section = $sformatf("fault in release, resend %0d", variant);
      restart_flow(flow, base);
      begin_watched(flow);
      power_events_logged = 1;
      send(flow, base + 272, 512);
      wait_sent();
      wait_cycles(20);

      // fault a number of cycles after the gap fill or a piece starts on egress
      send(flow, base, 272);
      wait_egress_start(after_piece[variant] < 0 ? base : starts[after_piece[variant]]);
      wait_cycles(pause[variant]);
      ack_expect      = 2;
      sw_pwr_good     = 0;
      model.domain_on = 0;
      wait_cycles(60);
      wait_unscored_idle(40);

      // gap fill and whole pieces, E after the last of them
      whole   = whole_pieces(starts, lengths);
      offsets = '{base};
      sizes   = '{272};
      beats   = 0;
      resume  = base + 272;
      for (int i = 0; i < whole; i++) begin
        offsets.push_back(starts[i]);
        sizes.push_back(lengths[i]);
        beats += beats_of(starts[i], lengths[i]);
        resume = starts[i] + lengths[i];
      end
      expect_seen_segments(offsets, sizes, section);
      note($sformatf("%0d of 5 pieces left whole before the fault, E 0x%08h", whole, resume));
      fault_event(lost, section);
      if (lost != 5 - whole)
        fail($sformatf("event 7 reports %0d pieces lost, %0d did not leave", lost, 5 - whole));
      expect_no_more_events(section);
      model.bump(CNT_FORWARDED_SEGS, 1);
      model.bump3(CNT_FORWARDED_BEATS, 9, 9 + beats, 9);
      model.bump(CNT_HELD, 1);
      model.bump(CNT_RELEASED_BEATS, beats);
      model.bump(CNT_PIECES_LOST, 5 - whole);
      model.bump(CNT_POWER_FAULTS, 1);
      check_counters(section);

      // model takes over with the domain still off
      power_events_logged  = 0;
      unscored[flow]       = 0;
      model.expected[flow] = resume;
      if (whole < 5) model.cut_piece(flow, starts[whole], starts[whole] + lengths[whole]);
      clear_counters();

      // below the open offset, then the resend in one segment or as first sent
      send(flow, base - 64, 128);
      if (variant % 2 == 0) begin
        send(flow, base, 1024);
      end else begin
        send(flow, base, 272);
        send(flow, base + 272, 512);
        send(flow, base + 784, 240);
      end
      send(flow, base + 1088, 64);
      wait_quiet();

      // The granule at 0x1100 is split between the first two segments of the
      // odd variants, so it is never compared there.
      if (variant % 2 == 0) begin
        expect_counter(CNT_FORWARDED_SEGS, 1, section);
        expect_counter(CNT_COMPARED, 2 + int'(resume - base) / 32, section);
        expect_counter(CNT_UNCHECKED_BYTES, 64 + int'(resume - base) % 32, section);
      end else begin
        expect_counter(CNT_FORWARDED_SEGS, whole < 5 ? 2 : 1, section);
        expect_counter(CNT_COMPARED, 2 + int'(resume - base) / 32 - (whole > 0 ? 1 : 0), section);
        expect_counter(CNT_UNCHECKED_BYTES, 80 + (whole > 0 ? 16 + int'(resume - base) % 32 : 0), section);
      end
      check_counters($sformatf("%s, resent with the domain off", section));

      // every granule of the last 1 KiB compares equal, the cut piece's included
      power_back();
      clear_counters();
      send(flow, base, 1024);
      wait_quiet();
      expect_counter(CNT_COMPARED, 32, section);
      expect_counter(CNT_MISMATCHES, 0, section);
      check_counters($sformatf("%s, window compared", section));

      // A false mismatch has failed the run already. The flow is opened again
      // at E, so the steps below still test the release and the rate.
      if (model.count[0][CNT_MISMATCHES] == 0) begin
        bit [31:0] flags;
        reg_read(A_DROP + 12'(4 * (flow / 32)), flags);
        if (flags[flow % 32]) restart_flow(flow, model.expected[flow]);
      end
      clear_counters();

      // a release of four whole pieces, then full-size in-order data within the latency bound
      send(flow, base + 1088, 512);
      wait_sent();
      wait_cycles(20);
      send(flow, base + 1024, 64);
      wait_quiet();
      for (int waited = 0; in_ready !== 1'b1 && waited < 200; waited++) @(posedge clk);
      if (in_ready !== 1'b1) begin
        fail("in_ready stays low after the release, so the run cannot go on");
        finish_run();
      end
      latency_check = 1;
      send(flow, model.expected[flow], 1472);
      wait_quiet();
      latency_check = 0;
      if (latency_queue.size() != 0) fail($sformatf("%0d in-order beats never left", latency_queue.size()));
      latency_queue.delete();
      check_counters($sformatf("%s, release and rate after the fault", section));
      restart_flow(flow, 0);
    end
  endtask

  // ==========================================================================
  // contention: requests that meet on the context port, the event queue and
  // the release unit
  // ==========================================================================

  // Every flow of a list gets an in-order segment up to an offset
  task automatic open_window(int first_flow, int flows, bit [31:0] target);
    for (int f = first_flow; f < first_flow + flows; f++) send_up_to(f, target, 16);
    wait_quiet();
  endtask

  task automatic test_contention();
    longint start_beats;
    longint start_offered;
    longint lost_before;
    int     mismatches_before;

    // short segments of many flows, with hold answers meeting write-backs
    for (int phase = 0; phase < 2; phase++) begin
      section = $sformatf("context port %0d", phase);
      set_traffic_default();
      traffic.flow_lo      = 0;
      traffic.flow_hi      = 63;
      traffic.w_early      = 30;
      traffic.beats_min    = 2;
      traffic.beats_max    = 2;
      traffic.one_beat_pct = phase == 0 ? 100 : 50;
      start_beats   = accepted_beats;
      start_offered = offered_cycles;
      run_traffic(2500);
      $display("FIGURE one_beat_%0d_beats_per_100_clocks %0.1f", phase, rate_since(start_beats, start_offered));
      wait_quiet();
      check_counters(section);
      reopen_flows(1, 0);
    end

    // A digest event and a classifier event meet a full queue in a cycle that
    // sends one, so the classifier event is lost and must be counted.
    section = "event loss beside a mismatch";
    set_traffic_default();
    open_window(100, 16, 512);
    send(120, 0, 64);
    wait_quiet();
    send_bad(120, 0, 64, 40);
    wait_quiet();
    wait_cycles(150);
    if (!model.dropped[120]) fail("flow 120 is not dropped in the model");
    check_counters("event loss before");
    lost_before       = model.count[0][CNT_EVENTS_LOST];
    mismatches_before = model.mismatches;
    events_may_drop   = 1;
    for (int round = 0; round < 2; round++) begin
      traffic.ev_ready_pct = round == 0 ? 60 : 75;
      for (int i = 0; i < 240; i++) begin
        send(120, 32'h0001_0000 + 32'(4096 * round + 32 * i), 32);
        if (i % 30 == 10) send_bad(100 + 8 * round + i / 30, 64, 64, 100);
      end
      wait_sent();
      wait_cycles(100);
    end
    traffic.ev_ready_pct = 100;
    wait_quiet();
    events_may_drop = 0;
    if (model.mismatches - mismatches_before != 16)
      fail($sformatf("%0d mismatches predicted, 16 sent", model.mismatches - mismatches_before));
    if (model.count[0][CNT_EVENTS_LOST] == lost_before) fail("event loss beside a mismatch: no event was lost");
    check_counters(section);
    reopen_flows(0, 0);

    // a flow command frees a flow that holds one piece, after a release that
    // stopped in front of a later piece
    section = "flow command on one piece";
    send(96, 64, 32);
    send(96, 256, 32);
    send(97, 128, 64);
    wait_sent();
    wait_cycles(30);
    send(96, 0, 64);
    wait_quiet();
    if (model.held[96].size() != 1 || model.held[97].size() != 1) fail("flows 96 and 97 should hold one piece each");
    flow_command(97, 32'h0004_0000);
    send(97, 32'h0004_0000, 160);
    send(97, 32'h0004_0000 + 320, 32);
    wait_sent();
    wait_cycles(30);
    send_up_to(97, 32'h0004_0000 + 320, 8);
    wait_quiet();
    if (model.expected[97] != 32'h0004_0000 + 352) fail("flow 97 did not reach its new piece's end");
    check_counters(section);

    // the same after the flow was dropped by a mismatch
    section = "flow command on a dropped flow";
    send(98, 64, 32);
    send(98, 512, 32);
    send(99, 0, 128);
    send(99, 256, 64);
    wait_sent();
    wait_cycles(30);
    send(98, 0, 64);
    wait_quiet();
    send_bad(99, 0, 64, 40);
    wait_quiet();
    wait_cycles(150);
    if (!model.dropped[99] || model.held[99].size() != 1) fail("flow 99 should be dropped with one piece held");
    flow_command(99, 0);
    send(99, 0, 64);
    send(99, 64, 256);
    send(99, 400, 32);
    wait_sent();
    wait_cycles(30);
    send_up_to(99, 400, 8);
    wait_quiet();
    if (model.expected[99] != 432) fail("flow 99 did not reach its new piece's end");
    check_counters(section);
    reopen_flows(1, 0);
  endtask

  // ==========================================================================
  // bist: registers, memory BIST on all ten macros, traffic after
  // ==========================================================================

  task automatic test_bist();
    bit [31:0] value;
    bit        running_seen;
    bit [11:0] unmapped [8] = '{12'h01C, 12'h020, 12'h03C, 12'h050, 12'h0FC, 12'h138, 12'h200, 12'hFFC};

    // register map
    section = "registers";
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(A_CONFIG, CONFIG_VALUE | digest_banks, 32'hFFFF_FFFF, "CONFIG");
    reg_expect(A_STATUS, 32'h0000_0003, 32'h0000_003F, "STATUS after reset");
    reg_write(A_FLOW_OFFSET, 32'hFFFF_FFFF);
    reg_expect(A_FLOW_OFFSET, 32'hFFFF_FFE0, 32'hFFFF_FFFF, "FLOW_OFFSET");
    reg_write(A_FLOW_OFFSET, 32'h0000_1234);
    reg_expect(A_FLOW_OFFSET, 32'h0000_1220, 32'hFFFF_FFFF, "FLOW_OFFSET");
    set_traffic_default();
    traffic.flow_lo   = 0;
    traffic.flow_hi   = 15;
    traffic.w_corrupt = 3;
    run_traffic(800);
    wait_quiet();
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_expect(A_FLOW_OFFSET, 32'h0000_1220, 32'hFFFF_FFFF, "FLOW_OFFSET after unmapped writes");
    check_counters("registers");
    for (int i = 0; i < COUNTERS; i += 3) begin
      reg_write(A_COUNT + 12'(4 * i), 32'h5A5A_5A5A);
      model.clear_counter(i);
    end
    check_counters("counter clear");

    // memory BIST
    section = "bist";
    reopen_flows(1, 0);
    wait_cycles(20);
    reg_write(A_BIST_CTRL, 1);
    running_seen = 0;
    for (int poll = 0; poll < 600; poll++) begin
      read_status(value);
      if (value[ST_BIST_RUN]) running_seen = 1;
      if (value[ST_BIST_DONE] && !value[ST_BIST_RUN]) break;
      if (poll == 599) fail("BIST never finished");
    end
    if (!running_seen) fail("STATUS never showed BIST running");
    reg_expect(A_BIST_FAIL, 0, 32'hFFFF_FFFF, "BIST_FAIL");
    model.bist_sweep();
    wait_status(ST_SWEEP_DONE, 1, 40, "sweep after BIST");
    wait_ready_after_reset();

    // normal traffic after the sweep
    section = "after bist";
    set_traffic_default();
    traffic.w_corrupt = 2;
    run_traffic(1500);
    wait_quiet();
    check_counters(section);
  endtask
