// ============================================================================
// normalizer_ref.sv  Transaction-level reference model of the normalizer
// ============================================================================

package normalizer_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int FLOWS       = 128;
  localparam int BLOCKS      = 128;
  localparam int BLOCK_BEATS = 4;
  localparam int WINDOW      = 32;
  localparam int HOLD_REACH  = 65536;
  localparam int MAX_LENGTH  = 1472;
  localparam int MAX_BEATS   = 46;
  localparam int COUNTERS    = 14;
  localparam int READINGS    = 3;

  localparam int CNT_FORWARDED_BEATS = 0;
  localparam int CNT_FORWARDED_SEGS  = 1;
  localparam int CNT_OVERLAP_BEATS   = 2;
  localparam int CNT_COMPARED        = 3;
  localparam int CNT_MISMATCHES      = 4;
  localparam int CNT_UNCHECKED_BYTES = 5;
  localparam int CNT_DISCARDED_BEATS = 6;
  localparam int CNT_HELD            = 7;
  localparam int CNT_EARLY_DROPPED   = 8;
  localparam int CNT_RELEASED_BEATS  = 9;
  localparam int CNT_PIECES_LOST     = 10;
  localparam int CNT_EVENTS_LOST     = 11;
  localparam int CNT_POWER_FAULTS    = 12;
  localparam int CNT_COMPARE_ONLY    = 13;

  localparam int EV_MISMATCH    = 1;
  localparam int EV_NO_BLOCK    = 2;
  localparam int EV_BEYOND      = 3;
  localparam int EV_PLACEMENT   = 4;
  localparam int EV_DOMAIN_OFF  = 5;
  localparam int EV_POWER_DOWN  = 6;
  localparam int EV_POWER_FAULT = 7;
  localparam int EV_DISCARD     = 8;

  localparam int SRC_DIGEST     = 0;
  localparam int SRC_CLASSIFIER = 1;
  localparam int SRC_POWER      = 2;

  typedef enum int {
    CLASS_DISCARDED,
    CLASS_IN_ORDER,
    CLASS_OVERLAPPING,
    CLASS_HELD,
    CLASS_EARLY_DROPPED
  } class_t;

  typedef struct {
    int        flow;
    bit [31:0] offset;
    int        length;
    bit        corrupt;
    bit [31:0] bad_offset;
  } segment_t;

  typedef struct {
    bit [31:0] start;
    bit [31:0] finish;
    bit        corrupt;
    bit [31:0] bad_offset;
  } piece_t;

  typedef struct {
    int        flow;
    bit [31:0] offset;
    int        length;
    longint    order;
    bit        released;
    bit        in_order;
  } egress_t;

  typedef struct {
    int        source;
    int        flow;
    bit [15:0] codes;
    bit [31:0] offset;
    bit        optional;
  } event_t;

  // ==========================================================================
  // Stream arithmetic
  // ==========================================================================

  // a is before b by serial-number arithmetic
  function automatic bit precedes(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference;
    difference = b - a;
    return difference != 0 && !difference[31];
  endfunction

  function automatic int beats_of(bit [31:0] offset, int length);
    return (int'(offset[4:0]) + length + 31) / 32;
  endfunction

  function automatic bit [31:0] granule_base(bit [31:0] offset);
    return {offset[31:5], 5'd0};
  endfunction

  // Payload byte of a flow at an offset; every copy of a byte carries the same value
  function automatic bit [7:0] data_byte(int flow, bit [31:0] offset);
    bit [31:0] x;
    x = offset * 32'h9E37_79B1;
    x = x ^ (32'(flow) * 32'h85EB_CA77) ^ 32'h1656_67B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  function automatic int event_source(int code);
    if (code == EV_MISMATCH) return SRC_DIGEST;
    if (code == EV_POWER_DOWN || code == EV_POWER_FAULT) return SRC_POWER;
    return SRC_CLASSIFIER;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class normalizer_ref;

    bit [31:0] expected [FLOWS];
    bit [31:0] opened   [FLOWS];
    bit        dropped  [FLOWS];
    piece_t    held     [FLOWS][$];
    int        free_blocks;
    bit        domain_on;

    // Three readings per counter where the specification allows more than one
    longint    count    [READINGS][COUNTERS];

    // Room above every reading for outcomes that a power fault leaves open
    longint    spare    [COUNTERS];

    egress_t   egress   [FLOWS][$];

    // One queue for all sources; an array of three queues loses entries in Verilator 5.046
    event_t    events   [$];
    longint    order;
    int        mismatches;
    int        trace_flow = -1;

    // Compare window in granules, 8 per digest bank
    int        window = WINDOW;

    // Lowest window granules that a fault in mid-release may have taken out
    bit [31:0] loose_base  [FLOWS];
    int        loose_count [FLOWS];

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------------ state

    function void reset();
      for (int f = 0; f < FLOWS; f++) begin
        expected[f] = 0;
        opened[f]   = 0;
        dropped[f]  = 0;
        held[f].delete();
        egress[f].delete();
        loose_count[f] = 0;
      end
      events.delete();
      free_blocks = BLOCKS;
      domain_on   = 1;
      order       = 0;
      mismatches  = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      for (int r = 0; r < READINGS; r++)
        for (int i = 0; i < COUNTERS; i++)
          count[r][i] = 0;
      for (int i = 0; i < COUNTERS; i++) spare[i] = 0;
    endfunction

    function void clear_counter(int index);
      for (int r = 0; r < READINGS; r++) count[r][index] = 0;
      spare[index] = 0;
    endfunction

    function void bump(int index, longint value);
      for (int r = 0; r < READINGS; r++) count[r][index] += value;
    endfunction

    function void bump3(int index, longint value0, longint value1, longint value2);
      count[0][index] += value0;
      count[1][index] += value1;
      count[2][index] += value2;
    endfunction

    function bit counter_matches(int index, bit [31:0] value);
      for (int r = 0; r < READINGS; r++) begin
        bit [31:0] above;
        above = value - count[r][index][31:0];
        if (longint'(above) <= spare[index]) return 1;
      end
      return 0;
    endfunction

    function string counter_text(int index);
      string text;
      if (count[0][index] == count[1][index] && count[0][index] == count[2][index])
        text = $sformatf("%0d", count[0][index]);
      else
        text = $sformatf("%0d|%0d|%0d", count[0][index], count[1][index], count[2][index]);
      if (spare[index] > 0) text = $sformatf("%s (up to %0d more)", text, spare[index]);
      return text;
    endfunction

    // Re-open a flow, as after reset or by FLOW_CMD
    function void open_flow(int flow, bit [31:0] offset);
      expected[flow] = offset;
      opened[flow]   = offset;
      dropped[flow]  = 0;
      free_blocks   += held[flow].size();
      held[flow].delete();
      loose_count[flow] = 0;
    endfunction

    function int pieces_held();
      int total = 0;
      for (int f = 0; f < FLOWS; f++) total += held[f].size();
      return total;
    endfunction

    function int egress_pending();
      int total = 0;
      for (int f = 0; f < FLOWS; f++) total += egress[f].size();
      return total;
    endfunction

    function int events_pending(bit mandatory_only);
      int total = 0;
      foreach (events[i])
        if (!mandatory_only || !events[i].optional) total++;
      return total;
    endfunction

    function void push_event(int source, int flow, bit [15:0] codes, bit [31:0] offset, bit optional);
      event_t item;
      item.source   = source;
      item.flow     = flow;
      item.codes    = codes;
      item.offset   = offset;
      item.optional = optional;
      events.push_back(item);
      if (flow == trace_flow)
        $display("model trace flow %0d: event codes 0x%04h offset 0x%08h expected", flow, codes, offset);
    endfunction

    // Matches an observed event against its source's queue. Order holds only within a
    // flow, because the units of one source finish in their own time, so earlier
    // entries of the same flow are taken as lost.
    function bit take_event(int flow, int code, bit [31:0] offset, output int lost);
      int source;
      source = event_source(code);
      lost   = 0;
      for (int i = 0; i < events.size(); i++) begin
        if (events[i].source == source && events[i].flow == flow && events[i].codes[code] &&
            events[i].offset == offset) begin
          for (int j = i; j >= 0; j--) begin
            if (events[j].source == source && events[j].flow == flow) begin
              if (j != i && !events[j].optional) lost++;
              if (flow == trace_flow)
                $display("model trace flow %0d: event codes 0x%04h offset 0x%08h taken", flow,
                         events[j].codes, events[j].offset);
              events.delete(j);
            end
          end
          return 1;
        end
      end
      return 0;
    endfunction

    // Events still queued at a quiet point are lost
    function int flush_events();
      int lost;
      lost = events_pending(1);
      events.delete();
      return lost;
    endfunction

    // ------------------------------------------------------------------ digest window

    // A whole granule lying fully below E among the last 8N granules forwarded since the open.
    // The fill count is read from E, which no beat of the segment has moved yet, so the
    // count before a segment's first beat holds for all of its beats.
    function bit in_window(int flow, bit [31:0] granule);
      bit [31:0] e;
      bit [31:0] top;
      bit [31:0] span;
      bit [31:0] fill;
      bit [31:0] ceiling;
      bit [31:0] distance;
      e   = expected[flow];
      top = (granule << 5) + 32;
      if (precedes(e, top)) return 0;
      span = e - opened[flow];
      if (span[31]) return 0;
      fill = (span >> 5) + (span[4:0] != 0 ? 1 : 0);
      if (fill > window) fill = window;
      ceiling  = (e >> 5) + (e[4:0] != 0 ? 1 : 0);
      distance = (ceiling - granule) & 32'h07FF_FFFF;
      return distance >= 1 && distance <= fill;
    endfunction

    // The granule whose window membership depends on whether a partial granule counts as forwarded
    function bit ambiguous(int flow, bit [31:0] granule);
      bit [31:0] e;
      bit [31:0] span;
      e    = expected[flow];
      span = e - opened[flow];
      if (e[4:0] == 0 || span[31] || (span >> 5) < window) return 0;
      return (((e >> 5) - granule) & 32'h07FF_FFFF) == window;
    endfunction

    function bit covers_ambiguous(int flow, bit [31:0] offset, int length);
      bit [31:0] first;
      int        beats;
      beats = beats_of(offset, length);
      first = granule_base(offset);
      for (int k = 0; k < beats; k++) begin
        bit [31:0] base;
        base = first + 32 * k;
        if (ambiguous(flow, base >> 5) &&
            !precedes(base, offset) && !precedes(offset + length, base + 32))
          return 1;
      end
      return 0;
    endfunction

    // A piece cut by a power fault may have put the digests of its beats that
    // start at lane 0 into the slots of the granules 8N below them. Those
    // granules stay open until forwarding moves them out of the window.
    function void cut_piece(int flow, bit [31:0] start, bit [31:0] finish);
      bit [31:0] from;
      bit [31:0] base;
      loose_count[flow] = 0;
      from = precedes(start, expected[flow]) ? expected[flow] : start;
      base = granule_base(from) + (from[4:0] != 0 ? 32 : 0);
      for (int k = 0; k < BLOCK_BEATS && precedes(base, finish); k++) begin
        bit [31:0] granule;
        granule = ((base >> 5) - window) & 32'h07FF_FFFF;
        if (in_window(flow, granule)) begin
          if (loose_count[flow] == 0) loose_base[flow] = granule;
          loose_count[flow]++;
        end
        base += 32;
      end
    endfunction

    function bit loose(int flow, bit [31:0] granule);
      return loose_count[flow] > 0 && ((granule - loose_base[flow]) & 32'h07FF_FFFF) < loose_count[flow];
    endfunction

    // ------------------------------------------------------------------ beats below E

    // Per beat of [start, finish): compare the whole granules in the window, count the rest
    function void check_below(int flow, bit [31:0] start, bit [31:0] finish,
                              bit corrupt, bit [31:0] bad_offset, bit from_release);
      bit [31:0] e;
      bit [31:0] first;
      int        beats;
      e     = expected[flow];
      first = granule_base(start);
      beats = beats_of(start, int'(finish - start));
      for (int k = 0; k < beats; k++) begin
        bit [31:0] base;
        bit [31:0] low;
        bit [31:0] high;
        int        below;
        base = first + 32 * k;
        low  = (k == 0) ? start : base;
        high = (k == beats - 1) ? finish : base + 32;
        if (!precedes(low, e)) below = 0;
        else if (!precedes(e, high)) below = int'(high - low);
        else below = int'(e - low);
        if (!from_release)
          bump3(CNT_OVERLAP_BEATS, 1, below > 0, below == int'(high - low));
        if (below == 32 && in_window(flow, base >> 5) && loose(flow, base >> 5)) begin
          spare[CNT_COMPARED]++;
          if (from_release) spare[CNT_COMPARE_ONLY]++;
          spare[CNT_UNCHECKED_BYTES] += 32;
        end else if (below == 32 && in_window(flow, base >> 5)) begin
          bump(CNT_COMPARED, 1);
          if (from_release) bump(CNT_COMPARE_ONLY, 1);
          if (corrupt && !precedes(bad_offset, base) && precedes(bad_offset, base + 32)) begin
            bump(CNT_MISMATCHES, 1);
            push_event(SRC_DIGEST, flow, 16'(1) << EV_MISMATCH, base, 0);
            dropped[flow] = 1;
            mismatches++;
          end
        end else if (below > 0) begin
          if (from_release) bump3(CNT_UNCHECKED_BYTES, 0, below, 0);
          else bump(CNT_UNCHECKED_BYTES, below);
        end
      end
    endfunction

    // ------------------------------------------------------------------ forwarding

    function void forward(int flow, bit [31:0] start, bit [31:0] finish, bit released,
                          bit in_order, longint key);
      egress_t item;
      int      beats;
      item.flow     = flow;
      item.offset   = start;
      item.length   = int'(finish - start);
      item.order    = key;
      item.released = released;
      item.in_order = in_order;
      egress[flow].push_back(item);
      beats = beats_of(start, item.length);
      if (released) begin
        bump(CNT_RELEASED_BEATS, beats);
        bump3(CNT_FORWARDED_BEATS, 0, beats, 0);
      end else begin
        bump(CNT_FORWARDED_BEATS, beats);
        bump(CNT_FORWARDED_SEGS, 1);
      end
      expected[flow] = finish;
    endfunction

    // Drain the flow's pieces while each starts at or before E
    function void release_flow(int flow, longint key);
      while (held[flow].size() > 0 && !precedes(expected[flow], held[flow][0].start)) begin
        piece_t piece;
        piece = held[flow].pop_front();
        free_blocks++;
        if (precedes(piece.start, expected[flow]))
          check_below(flow, piece.start, piece.finish, piece.corrupt, piece.bad_offset, 1);
        if (precedes(expected[flow], piece.finish))
          forward(flow, expected[flow], piece.finish, 1, 0, key);
      end
    endfunction

    function void hold(segment_t segment, bit at_head);
      piece_t    pieces[$];
      bit [31:0] first;
      bit [31:0] finish;
      int        beats;
      first  = granule_base(segment.offset);
      finish = segment.offset + segment.length;
      beats  = beats_of(segment.offset, segment.length);
      for (int b = 0; b < beats; b += BLOCK_BEATS) begin
        piece_t piece;
        piece.start      = (b == 0) ? segment.offset : first + 32 * b;
        piece.finish     = (b + BLOCK_BEATS >= beats) ? finish : first + 32 * (b + BLOCK_BEATS);
        piece.corrupt    = segment.corrupt && !precedes(segment.bad_offset, piece.start) &&
                           precedes(segment.bad_offset, piece.finish);
        piece.bad_offset = segment.bad_offset;
        pieces.push_back(piece);
      end
      if (at_head)
        for (int i = pieces.size() - 1; i >= 0; i--) held[segment.flow].push_front(pieces[i]);
      else
        foreach (pieces[i]) held[segment.flow].push_back(pieces[i]);
      free_blocks -= pieces.size();
    endfunction

    // ------------------------------------------------------------------ classification

    // Takes a segment in ingress order, at its first beat
    function class_t classify(segment_t segment);
      int        flow;
      bit [31:0] e;
      bit [31:0] finish;
      int        beats;
      longint    key;
      flow   = segment.flow;
      e      = expected[flow];
      finish = segment.offset + segment.length;
      beats  = beats_of(segment.offset, segment.length);

      // discarded
      if (dropped[flow]) begin
        bump(CNT_DISCARDED_BEATS, beats);
        push_event(SRC_CLASSIFIER, flow, 16'(1) << EV_DISCARD, segment.offset, 0);
        return CLASS_DISCARDED;
      end

      // in order
      if (segment.offset == e) begin
        order += 2;
        key = order;
        forward(flow, segment.offset, finish, 0, 1, key);
        release_flow(flow, key + 1);
        return CLASS_IN_ORDER;
      end

      // overlapping
      if (precedes(segment.offset, e)) begin
        check_below(flow, segment.offset, finish, segment.corrupt, segment.bad_offset, 0);
        if (precedes(e, finish)) begin
          order += 2;
          key = order;
          forward(flow, e, finish, 0, 0, key);
          release_flow(flow, key + 1);
        end
        return CLASS_OVERLAPPING;
      end

      // early
      begin
        bit [15:0] codes;
        bit        at_head;
        int        needed;
        codes   = 0;
        at_head = 0;
        needed  = (beats + BLOCK_BEATS - 1) / BLOCK_BEATS;
        if (!domain_on) codes |= 16'(1) << EV_DOMAIN_OFF;
        if (finish - e > HOLD_REACH) codes |= 16'(1) << EV_BEYOND;
        if (held[flow].size() > 0) begin
          bit after_tail;
          bit before_head;
          after_tail  = !precedes(segment.offset, held[flow][held[flow].size() - 1].finish);
          before_head = !precedes(held[flow][0].start, finish);
          if (!after_tail && !before_head) codes |= 16'(1) << EV_PLACEMENT;
          at_head = !after_tail;
        end
        if (needed > free_blocks) codes |= 16'(1) << EV_NO_BLOCK;
        if (codes != 0) begin
          bump(CNT_EARLY_DROPPED, 1);
          push_event(SRC_CLASSIFIER, flow, codes, segment.offset, 0);
          return CLASS_EARLY_DROPPED;
        end
        bump(CNT_HELD, 1);
        hold(segment, at_head);
        return CLASS_HELD;
      end
    endfunction

    // ------------------------------------------------------------------ switched domain

    // Every held piece is lost at a requested power-down or a power fault
    function int lose_pieces(bit fault);
      int lost;
      lost = pieces_held();
      for (int f = 0; f < FLOWS; f++) held[f].delete();
      free_blocks = BLOCKS;
      bump(CNT_PIECES_LOST, lost);
      if (fault) begin
        bump(CNT_POWER_FAULTS, 1);
        push_event(SRC_POWER, 0, 16'(1) << EV_POWER_FAULT, lost, 0);
      end else begin
        push_event(SRC_POWER, 0, 16'(1) << EV_POWER_DOWN, lost, lost == 0);
      end
      domain_on = 0;
      return lost;
    endfunction

    // A power fault answers a hold still being written or awaiting its answer
    // as dropped, so its blocks are never counted as lost. A segment that was
    // already refused may report either failing rule.
    function void drop_unanswered(segment_t segment);
      bit [31:0] finish;
      int        taken;
      finish = segment.offset + segment.length;
      taken  = 0;
      for (int i = held[segment.flow].size() - 1; i >= 0; i--) begin
        if (!precedes(held[segment.flow][i].start, segment.offset) &&
            !precedes(finish, held[segment.flow][i].finish)) begin
          held[segment.flow].delete(i);
          taken++;
        end
      end
      if (taken > 0) begin
        free_blocks += taken;
        bump(CNT_HELD, -1);
        bump(CNT_EARLY_DROPPED, 1);
        push_event(SRC_CLASSIFIER, segment.flow, 16'(1) << EV_DOMAIN_OFF, segment.offset, 0);
        return;
      end
      foreach (events[i])
        if (events[i].source == SRC_CLASSIFIER && events[i].flow == segment.flow &&
            events[i].offset == segment.offset)
          events[i].codes |= 16'(1) << EV_DOMAIN_OFF;
    endfunction

    // BIST starts only once no release and no flow command runs, so the pieces still
    // held then are lost. They are counted on counter 10 with no event.
    function void bist_sweep();
      bump(CNT_PIECES_LOST, pieces_held());
      for (int f = 0; f < FLOWS; f++) open_flow(f, 0);
      free_blocks = BLOCKS;
    endfunction

  endclass

endpackage
