-- ============================================================================
-- ordering.m
-- Message model of the segment ordering protocol
-- ============================================================================

-- ============================================================================
-- Sizes and fixes
-- ============================================================================

const
  FLOW_COUNT     : 2;
  BLOCK_COUNT    : 3;
  OFFSET_WRAP    : 8;    -- offsets in granules, serial arithmetic mod 8
  HOLD_WINDOW    : 3;    -- early segment must end within 3 granules of expected
  DIGEST_WINDOW  : 2;    -- granules kept per flow for compares
  MAX_LENGTH     : 2;    -- granules per segment
  FORWARD_DEPTH  : 2;    -- forward beats in flight between S2 and the merge
  RELEASE_DEPTH  : 2;    -- release beats in flight before the clamps

  -- Scenario: power events, corrupted retransmissions and flow commands
  POWER_EVENTS   : true;
  DATA_ERRORS    : true;
  OVERLAPS       : true;   -- segments may start behind the expected offset

  -- Each switch restores one behaviour of the earlier plan when set false, so
  -- that the check covering it can be seen to fail.
  FIX_COVERED_PIECE : true;   -- covered held pieces still send compares
  FIX_STARTED_SEGMENT : true; -- drop sampled at a segment's first beat only
  FIX_LEVEL_POWER_UP : true;  -- power-up on levels, not on a seen edge
  FIX_HEAD_OFFSET : true;     -- head offset returned with every new head
  FIX_RELEASE_START : true;   -- first release read waits for an empty path
  FIX_LIST_VALID : true;      -- list-valid vector cleared at power-down
  FIX_HOLD_ABORT : true;      -- unrequested power fall answers pending holds
  FIX_RELEASE_DONE : true;    -- context written after the released beats left
  FIX_RELEASE_BEATS : true;   -- released beats leave as one-beat segments

-- ============================================================================
-- Types
-- ============================================================================

type
  flow_t   : scalarset(FLOW_COUNT);
  block_t  : scalarset(BLOCK_COUNT);
  offset_t : 0..OFFSET_WRAP - 1;
  length_t : 1..MAX_LENGTH;
  index_t  : 0..MAX_LENGTH - 1;
  bad_t    : 0..MAX_LENGTH;          -- index of the corrupted beat, MAX_LENGTH for none
  fill_t   : 0..DIGEST_WINDOW;
  serial_t : -4..3;

  kind_t   : enum { NEW, COMPARE };
  seq_t    : enum { UP, DRAIN, DOWN };
  class_t  : enum { FORWARD, DISCARD };

  beat_t : record
    flow  : flow_t;
    gran  : offset_t;
    kind  : kind_t;
    bad   : boolean;
    first : boolean;
    last  : boolean;
  end;

  segment_t : record
    valid  : boolean;
    flow   : flow_t;
    offset : offset_t;
    length : length_t;
    bad    : bad_t;
    beat   : index_t;                -- next beat to classify
    class  : class_t;                -- decided at the first beat
    start  : offset_t;               -- expected offset at the first beat
  end;

  context_t : record
    expected   : offset_t;
    list_valid : boolean;
    head       : block_t;
    tail       : block_t;
    head_off   : offset_t;
    drop       : boolean;
    pending    : boolean;            -- hold answer outstanding
  end;

  descriptor_t : record
    used   : boolean;
    flow   : flow_t;
    offset : offset_t;
    length : length_t;
    bad    : bad_t;
    next   : block_t;
  end;

  hold_request_t : record
    valid      : boolean;
    offset     : offset_t;
    length     : length_t;
    bad        : bad_t;
    list_valid : boolean;
    head       : block_t;
    tail       : block_t;
    head_off   : offset_t;
  end;

  hold_answer_t : record
    valid      : boolean;
    held       : boolean;
    list_valid : boolean;
    head       : block_t;
    tail       : block_t;
    head_off   : offset_t;
  end;

  release_t : record
    busy     : boolean;
    started  : boolean;
    flow     : flow_t;
    expected : offset_t;
    current  : block_t;
    tail     : block_t;
    index    : index_t;
    sent_new : boolean;
    sent     : 0..MAX_LENGTH;
  end;

  release_done_t : record
    valid      : boolean;
    flow       : flow_t;
    expected   : offset_t;
    list_valid : boolean;
    head       : block_t;
    tail       : block_t;
    head_off   : offset_t;
  end;

  digest_t : record
    next  : offset_t;                -- next granule to insert
    fill  : fill_t;
    store : array[0..DIGEST_WINDOW - 1] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- ingress and classifier
  ingress       : segment_t;
  context       : array[flow_t] of context_t;
  releasing     : boolean;
  release_flow  : flow_t;

  -- forward path and release path
  forward       : array[0..FORWARD_DEPTH - 1] of beat_t;
  forward_count : 0..FORWARD_DEPTH;
  released      : array[0..RELEASE_DEPTH - 1] of beat_t;
  released_count : 0..RELEASE_DEPTH;

  -- switched domain
  descriptor    : array[block_t] of descriptor_t;
  hold_request  : array[flow_t] of hold_request_t;
  hold_answer   : array[flow_t] of hold_answer_t;
  release_request : release_done_t;
  release       : release_t;
  release_done  : release_done_t;
  domain_valid  : boolean;

  -- merge and digest
  digest        : array[flow_t] of digest_t;
  drop_request  : array[flow_t] of boolean;
  egress_open   : boolean;
  egress_flow   : flow_t;
  egress_drop   : boolean;

  -- power sequencer and environment
  sequencer     : seq_t;
  seq_clamp     : boolean;
  seen_low      : boolean;
  sleep_ack     : boolean;
  sleep_req     : boolean;
  sleep_req_sync : boolean;
  rail_on       : boolean;
  power_good    : boolean;
  power_good_sync : boolean;
  corrupt_left  : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function serial(a : offset_t; b : offset_t) : serial_t;
var d : 0..OFFSET_WRAP - 1;
begin
  d := (a - b + OFFSET_WRAP) % OFFSET_WRAP;
  if d >= OFFSET_WRAP / 2 then return d - OFFSET_WRAP; endif;
  return d;
end;

function add(a : offset_t; n : 0..OFFSET_WRAP) : offset_t;
begin
  return (a + n) % OFFSET_WRAP;
end;

function clamped() : boolean;
begin
  return seq_clamp | !power_good;
end;

function domain_live() : boolean;
begin
  return rail_on & sequencer != DOWN;
end;

function flow_in_flight(f : flow_t) : boolean;
begin
  for i : 0..FORWARD_DEPTH - 1 do
    if i < forward_count & forward[i].flow = f then return true; endif;
  endfor;
  for i : 0..RELEASE_DEPTH - 1 do
    if i < released_count & released[i].flow = f then return true; endif;
  endfor;
  return false;
end;

procedure push_forward(b : beat_t);
begin
  forward[forward_count] := b;
  forward_count := forward_count + 1;
end;

procedure push_released(b : beat_t);
begin
  released[released_count] := b;
  released_count := released_count + 1;
end;

procedure clear_release_path();
begin
  for i : 0..RELEASE_DEPTH - 1 do undefine released[i]; endfor;
  released_count := 0;
  undefine release;
  release.busy := false;
  undefine release_request;
  release_request.valid := false;
  undefine release_done;
  release_done.valid := false;
end;

procedure clear_list(f : flow_t);
begin
  context[f].list_valid := false;
  undefine context[f].head;
  undefine context[f].tail;
  undefine context[f].head_off;
end;

procedure reset_domain();
begin
  for b : block_t do undefine descriptor[b]; endfor;
  for f : flow_t do
    undefine hold_request[f];
    hold_request[f].valid := false;
    undefine hold_answer[f];
    hold_answer[f].valid := false;
  endfor;
  clear_release_path();
  domain_valid := false;
end;

procedure open_flow(f : flow_t; start : offset_t);
begin
  context[f].expected := start;
  context[f].drop := false;
  context[f].pending := false;
  clear_list(f);
  digest[f].next := start;
  digest[f].fill := 0;
  undefine digest[f].store;
  drop_request[f] := false;
end;

-- Sequencer stops the domain, clears the list-valid vector and clamps.
procedure power_down();
begin
  seq_clamp := true;
  sequencer := DOWN;
  sleep_ack := true;
  seen_low := false;
  for f : flow_t do
    if FIX_LIST_VALID then clear_list(f); endif;
  endfor;
  reset_domain();
end;

-- ============================================================================
-- Offset normalization
-- ============================================================================

-- Every offset of a flow is kept relative to its expected offset, because the
-- protocol is the same at every position and absolute offsets would multiply
-- the state count by the wrap for each flow.
function less(x : offset_t; s : offset_t) : offset_t;
begin
  return (x + OFFSET_WRAP - s) % OFFSET_WRAP;
end;

procedure normalize();
var s : offset_t;
var low, high, low_free, high_free : boolean;
begin
  for f : flow_t do
    s := context[f].expected;
    if s != 0 then
      context[f].expected := 0;
      if !isundefined(context[f].head_off) then context[f].head_off := less(context[f].head_off, s); endif;
      if ingress.valid then
        if ingress.flow = f then
          ingress.offset := less(ingress.offset, s);
          if !isundefined(ingress.start) then ingress.start := less(ingress.start, s); endif;
        endif;
      endif;
      for i : 0..FORWARD_DEPTH - 1 do
        if i < forward_count then
          if forward[i].flow = f then forward[i].gran := less(forward[i].gran, s); endif;
        endif;
      endfor;
      for i : 0..RELEASE_DEPTH - 1 do
        if i < released_count then
          if released[i].flow = f then released[i].gran := less(released[i].gran, s); endif;
        endif;
      endfor;
      for b : block_t do
        if !isundefined(descriptor[b].used) then
          if descriptor[b].used then
            if descriptor[b].flow = f then descriptor[b].offset := less(descriptor[b].offset, s); endif;
          endif;
        endif;
      endfor;
      if hold_request[f].valid then
        hold_request[f].offset := less(hold_request[f].offset, s);
        if !isundefined(hold_request[f].head_off) then hold_request[f].head_off := less(hold_request[f].head_off, s); endif;
      endif;
      if hold_answer[f].valid then
        if !isundefined(hold_answer[f].head_off) then hold_answer[f].head_off := less(hold_answer[f].head_off, s); endif;
      endif;
      if release_request.valid then
        if release_request.flow = f then release_request.expected := less(release_request.expected, s); endif;
      endif;
      if release.busy then
        if release.flow = f then release.expected := less(release.expected, s); endif;
      endif;
      if release_done.valid then
        if release_done.flow = f then
          release_done.expected := less(release_done.expected, s);
          if !isundefined(release_done.head_off) then release_done.head_off := less(release_done.head_off, s); endif;
        endif;
      endif;
      digest[f].next := less(digest[f].next, s);
      if s % DIGEST_WINDOW = 1 then
        low_free := isundefined(digest[f].store[0]);
        high_free := isundefined(digest[f].store[1]);
        if !low_free then low := digest[f].store[0]; endif;
        if !high_free then high := digest[f].store[1]; endif;
        if high_free then undefine digest[f].store[0]; else digest[f].store[0] := high; endif;
        if low_free then undefine digest[f].store[1]; else digest[f].store[1] := low; endif;
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Digest engine and egress merge
-- ============================================================================

procedure digest_beat(b : beat_t; discard : boolean);
var distance : serial_t;
var slot : 0..DIGEST_WINDOW - 1;
begin
  slot := b.gran % DIGEST_WINDOW;
  if b.kind = NEW then
    if discard then return; endif;
    if b.first then
      assert !egress_open "egress segment started inside another";
    else
      assert egress_open & egress_flow = b.flow "egress beat outside a started segment";
    endif;
    egress_open := !b.last;
    egress_flow := b.flow;
    if b.last then undefine egress_flow; endif;
    assert b.gran = digest[b.flow].next "byte forwarded twice or out of order";
    digest[b.flow].store[slot] := b.bad;
    digest[b.flow].next := add(b.gran, 1);
    if digest[b.flow].fill < DIGEST_WINDOW then
      digest[b.flow].fill := digest[b.flow].fill + 1;
    endif;
  else
    distance := serial(digest[b.flow].next, b.gran);
    assert distance >= 1 "compare overtakes its insert";
    if distance <= digest[b.flow].fill then
      if digest[b.flow].store[slot] != b.bad then
        drop_request[b.flow] := true;
      endif;
    endif;
  endif;
end;

rule "merge forward beat"
  forward_count > 0
==>
var b : beat_t;
begin
  assert released_count = 0 "released beat meets forward beat";
  b := forward[0];
  for i : 0..FORWARD_DEPTH - 1 do
    if i < FORWARD_DEPTH - 1 then forward[i] := forward[i + 1]; endif;
  endfor;
  undefine forward[FORWARD_DEPTH - 1];
  forward_count := forward_count - 1;
  digest_beat(b, false);
  normalize();
end;

-- The drop flag is sampled at each released beat, which leaves as a segment
-- of its own, so a power loss in mid-piece cannot leave an egress segment open.
rule "merge released beat"
  released_count > 0 & !clamped()
==>
var b : beat_t;
var discard : boolean;
begin
  assert forward_count = 0 "released beat meets forward beat";
  b := released[0];
  for i : 0..RELEASE_DEPTH - 1 do
    if i < RELEASE_DEPTH - 1 then released[i] := released[i + 1]; endif;
  endfor;
  undefine released[RELEASE_DEPTH - 1];
  released_count := released_count - 1;
  if b.kind = NEW & b.first then egress_drop := context[b.flow].drop; endif;
  discard := b.kind = NEW & egress_drop;
  if b.kind = NEW & b.last then egress_drop := false; endif;
  digest_beat(b, discard);
  normalize();
end;

-- ============================================================================
-- Ingress source
-- ============================================================================

-- Segments start from one granule behind to two ahead of the flow's expected
-- offset, which keeps every offset within the serial range of the wrap.
ruleset f : flow_t; ahead : 0..3; n : length_t; bad : bad_t do
  rule "segment arrives"
    !ingress.valid & (bad = MAX_LENGTH | (DATA_ERRORS & corrupt_left & bad < n))
    & (OVERLAPS | ahead > 0)
  ==>
  begin
    ingress.valid := true;
    ingress.flow := f;
    ingress.offset := (context[f].expected + ahead + OFFSET_WRAP - 1) % OFFSET_WRAP;
    ingress.length := n;
    ingress.bad := bad;
    ingress.beat := 0;
    undefine ingress.class;
    undefine ingress.start;
    if bad < MAX_LENGTH then corrupt_left := false; endif;
    normalize();
  end;
endruleset;

-- ============================================================================
-- Classifier
-- ============================================================================

procedure finish_segment();
begin
  undefine ingress;
  ingress.valid := false;
end;

procedure forward_beat(f : flow_t);
var g : offset_t;
var b : beat_t;
begin
  g := add(ingress.offset, ingress.beat);
  b.flow := f;
  b.gran := g;
  b.bad := ingress.bad = ingress.beat;
  if serial(g, ingress.start) < 0 then
    b.kind := COMPARE;
    b.first := false;
    b.last := false;
  else
    b.kind := NEW;
    b.first := g = ingress.start;
    b.last := ingress.beat = ingress.length - 1;
  endif;
  push_forward(b);
end;

procedure end_of_segment(f : flow_t);
var stop : offset_t;
begin
  stop := add(ingress.offset, ingress.length);
  if ingress.class = FORWARD & serial(stop, context[f].expected) > 0 then
    context[f].expected := stop;
  endif;
  if ingress.class = FORWARD & context[f].list_valid & sequencer = UP then
    if serial(context[f].head_off, context[f].expected) <= 0 then
      releasing := true;
      release_flow := f;
      release_request.valid := true;
      release_request.flow := f;
      release_request.expected := context[f].expected;
      release_request.head := context[f].head;
      release_request.tail := context[f].tail;
      release_request.list_valid := true;
      undefine release_request.head_off;
    endif;
  endif;
  finish_segment();
end;

rule "classify first beat"
  ingress.valid & ingress.beat = 0 & !releasing & !context[ingress.flow].pending
  & forward_count < FORWARD_DEPTH
==>
var f : flow_t;
var d : serial_t;
var stop : offset_t;
begin
  f := ingress.flow;
  d := serial(ingress.offset, context[f].expected);
  stop := add(ingress.offset, ingress.length);
  ingress.start := context[f].expected;

  if context[f].drop then
    ingress.class := DISCARD;
  elsif d <= 0 then
    ingress.class := FORWARD;
    forward_beat(f);
  else
    -- early segment
    ingress.class := DISCARD;
    if sequencer = UP & serial(stop, context[f].expected) > 0
       & serial(stop, context[f].expected) <= HOLD_WINDOW then
      context[f].pending := true;
      hold_request[f].valid := true;
      hold_request[f].offset := ingress.offset;
      hold_request[f].length := ingress.length;
      hold_request[f].bad := ingress.bad;
      hold_request[f].list_valid := context[f].list_valid;
      if context[f].list_valid then
        hold_request[f].head := context[f].head;
        hold_request[f].tail := context[f].tail;
        hold_request[f].head_off := context[f].head_off;
      endif;
      finish_segment();
      normalize();
      return;
    endif;
  endif;

  if ingress.length = 1 then
    end_of_segment(f);
  else
    ingress.beat := 1;
  endif;
  normalize();
end;

rule "classify next beat"
  ingress.valid & ingress.beat > 0 & forward_count < FORWARD_DEPTH
==>
var f : flow_t;
begin
  f := ingress.flow;
  if !FIX_STARTED_SEGMENT & context[f].drop then
    ingress.class := DISCARD;
  endif;
  if ingress.class = FORWARD then
    forward_beat(f);
  endif;
  if ingress.beat = ingress.length - 1 then
    end_of_segment(f);
  else
    ingress.beat := ingress.beat + 1;
  endif;
  normalize();
end;

ruleset f : flow_t do
  rule "drop request"
    drop_request[f]
  ==>
  begin
    drop_request[f] := false;
    context[f].drop := true;
    normalize();
  end;

  rule "hold answer"
    hold_answer[f].valid & !clamped()
  ==>
  begin
    assert context[f].pending "hold answer nobody waits for";
    context[f].pending := false;
    if hold_answer[f].held then
      context[f].list_valid := true;
      context[f].head := hold_answer[f].head;
      context[f].tail := hold_answer[f].tail;
      if FIX_HEAD_OFFSET | !hold_answer[f].list_valid then
        context[f].head_off := hold_answer[f].head_off;
      endif;
    endif;
    undefine hold_answer[f];
    hold_answer[f].valid := false;
    normalize();
  end;
endruleset;

-- The context is written only after the last released beat has passed the
-- merge, because the beats waiting in the skid are classified at once.
rule "release done"
  release_done.valid & !clamped() & (!FIX_RELEASE_DONE | released_count = 0)
==>
var f : flow_t;
begin
  f := release_done.flow;
  assert releasing & release_flow = f "release answer nobody waits for";
  context[f].expected := release_done.expected;
  if release_done.list_valid then
    context[f].list_valid := true;
    context[f].head := release_done.head;
    context[f].tail := release_done.tail;
    context[f].head_off := release_done.head_off;
  else
    clear_list(f);
  endif;
  releasing := false;
  undefine release_flow;
  undefine release_done;
  release_done.valid := false;
  normalize();
end;

-- ============================================================================
-- Hold manager
-- ============================================================================

ruleset f : flow_t; b : block_t do
  rule "hold early segment"
    hold_request[f].valid & domain_live() & !hold_answer[f].valid
    & !descriptor[b].used
  ==>
  var r : hold_request_t;
  var stop : offset_t;
  var tail_end : offset_t;
  var placed : boolean;
  begin
    r := hold_request[f];
    assert domain_valid "hold request into an uninitialized domain";
    stop := add(r.offset, r.length);
    placed := false;
    hold_answer[f].list_valid := r.list_valid;
    if !r.list_valid then
      placed := true;
      hold_answer[f].head := b;
      hold_answer[f].tail := b;
      hold_answer[f].head_off := r.offset;
      hold_answer[f].list_valid := false;
    else
      assert descriptor[r.head].used & descriptor[r.head].flow = f "hold list head not owned by its flow";
      assert descriptor[r.tail].used & descriptor[r.tail].flow = f "hold list tail not owned by its flow";
      hold_answer[f].head := r.head;
      hold_answer[f].tail := r.tail;
      hold_answer[f].head_off := r.head_off;
      tail_end := add(descriptor[r.tail].offset, descriptor[r.tail].length);
      if serial(r.offset, tail_end) >= 0 then
        placed := true;
        descriptor[r.tail].next := b;
        hold_answer[f].tail := b;
      elsif serial(stop, descriptor[r.head].offset) <= 0 then
        placed := true;
        hold_answer[f].head := b;
        hold_answer[f].head_off := r.offset;
      endif;
    endif;
    if placed then
      descriptor[b].used := true;
      descriptor[b].flow := f;
      descriptor[b].offset := r.offset;
      descriptor[b].length := r.length;
      descriptor[b].bad := r.bad;
      if hold_answer[f].head = b & r.list_valid then
        descriptor[b].next := r.head;
      else
        undefine descriptor[b].next;
      endif;
    endif;
    hold_answer[f].valid := true;
    hold_answer[f].held := placed;
    undefine hold_request[f];
    hold_request[f].valid := false;
    normalize();
  end;
endruleset;

ruleset f : flow_t do
  rule "hold store full"
    hold_request[f].valid & domain_live() & !hold_answer[f].valid
    & forall b : block_t do descriptor[b].used endforall
  ==>
  begin
    hold_answer[f].valid := true;
    hold_answer[f].held := false;
    hold_answer[f].list_valid := hold_request[f].list_valid;
    undefine hold_answer[f].head;
    undefine hold_answer[f].tail;
    undefine hold_answer[f].head_off;
    undefine hold_request[f];
    hold_request[f].valid := false;
    normalize();
  end;
endruleset;

-- ============================================================================
-- Release unit
-- ============================================================================

rule "release start"
  release_request.valid & !release.busy & domain_live()
  & (!FIX_RELEASE_START | forward_count = 0)
==>
begin
  assert domain_valid "release in an uninitialized domain";
  release.busy := true;
  release.started := false;
  release.flow := release_request.flow;
  release.expected := release_request.expected;
  release.current := release_request.head;
  release.tail := release_request.tail;
  release.index := 0;
  release.sent_new := false;
  release.sent := 0;
  undefine release_request;
  release_request.valid := false;
  normalize();
end;

procedure release_finish(more : boolean);
begin
  release_done.valid := true;
  release_done.flow := release.flow;
  release_done.expected := release.expected;
  release_done.list_valid := more;
  if more then
    release_done.head := release.current;
    release_done.tail := release.tail;
    release_done.head_off := descriptor[release.current].offset;
  else
    undefine release_done.head;
    undefine release_done.tail;
    undefine release_done.head_off;
  endif;
  undefine release;
  release.busy := false;
end;

rule "release beat"
  release.busy & domain_live() & !release_done.valid & released_count < RELEASE_DEPTH
==>
var p : descriptor_t;
var b : beat_t;
var g : offset_t;
var covered : boolean;
begin
  p := descriptor[release.current];
  assert p.used & p.flow = release.flow "release walks a block its flow does not own";

  -- piece boundary
  if release.index = 0 & release.started
     & (serial(p.offset, release.expected) > 0 | sequencer != UP) then
    release_finish(true);
    normalize();
    return;
  endif;
  release.started := true;

  g := add(p.offset, release.index);
  covered := serial(add(p.offset, p.length), release.expected) <= 0;
  if serial(g, release.expected) < 0 then
    if FIX_COVERED_PIECE | !covered then
      b.flow := release.flow;
      b.gran := g;
      b.kind := COMPARE;
      b.bad := p.bad = release.index;
      b.first := false;
      b.last := false;
      push_released(b);
      release.sent := release.sent + 1;
    endif;
  else
    b.flow := release.flow;
    b.gran := g;
    b.kind := NEW;
    b.bad := p.bad = release.index;
    b.first := !release.sent_new | FIX_RELEASE_BEATS;
    b.last := release.index = p.length - 1 | FIX_RELEASE_BEATS;
    push_released(b);
    release.sent_new := true;
    release.sent := release.sent + 1;
    release.expected := add(g, 1);
  endif;

  if release.index < p.length - 1 then
    release.index := release.index + 1;
    normalize();
    return;
  endif;

  -- piece done
  assert release.sent = p.length "held data overlapping forwarded data not compared";
  undefine descriptor[release.current];
  descriptor[release.current].used := false;
  release.index := 0;
  release.sent_new := false;
  release.sent := 0;
  if release.current = release.tail then
    release_finish(false);
  else
    release.current := p.next;
  endif;
  normalize();
end;

-- ============================================================================
-- Power sequencer
-- ============================================================================

rule "sleep request seen"
  sequencer = UP & sleep_req_sync & power_good_sync
==>
begin
  sequencer := DRAIN;
  normalize();
end;

rule "domain drained"
  sequencer = DRAIN & power_good_sync & !releasing & released_count = 0
  & forall f : flow_t do !context[f].pending endforall
==>
begin
  power_down();
  normalize();
end;

-- A fall of power-good that nobody asked for ends the release at the later of
-- the context's expected offset and the offset after the last released beat
-- that passed the merge, and answers every outstanding hold as dropped.
rule "power lost"
  sequencer != DOWN & !power_good_sync
==>
begin
  if releasing then
    if serial(digest[release_flow].next, context[release_flow].expected) > 0 then
      context[release_flow].expected := digest[release_flow].next;
    endif;
    releasing := false;
    undefine release_flow;
  endif;
  for f : flow_t do
    if FIX_HOLD_ABORT then context[f].pending := false; endif;
  endfor;
  power_down();
  normalize();
end;

rule "power-good low seen"
  sequencer = DOWN & !power_good_sync & !seen_low
==>
begin
  seen_low := true;
  normalize();
end;

function power_up_ready() : boolean;
begin
  return sequencer = DOWN & !sleep_req_sync & power_good_sync
         & (FIX_LEVEL_POWER_UP | seen_low);
end;

rule "power up"
  power_up_ready()
==>
begin
  for b : block_t do
    undefine descriptor[b];
    descriptor[b].used := false;
  endfor;
  domain_valid := rail_on;
  seq_clamp := false;
  sleep_ack := false;
  seen_low := false;
  sequencer := UP;
  normalize();
end;

-- ============================================================================
-- Environment: chip power controller, reset, flow commands
-- ============================================================================

rule "raise sleep request"
  POWER_EVENTS &  !sleep_req
==>
begin
  sleep_req := true;
  normalize();
end;

-- The chip holds the request high from switching the rail off until the rail
-- is good again.
rule "withdraw sleep request"
  sleep_req & rail_on & power_good
==>
begin
  sleep_req := false;
  normalize();
end;

rule "switch rail off"
  sleep_req & sleep_ack & rail_on
==>
begin
  rail_on := false;
  power_good := false;
  domain_valid := false;
  normalize();
end;

rule "rail fails"
  POWER_EVENTS &  rail_on
==>
begin
  rail_on := false;
  power_good := false;
  domain_valid := false;
  normalize();
end;

-- The rail stays off long enough for the sequencer to see it.
rule "switch rail on"
  !rail_on & sequencer = DOWN & !power_good_sync
==>
begin
  rail_on := true;
  power_good := true;
  normalize();
end;

rule "synchronize sleep request"
  sleep_req_sync != sleep_req
==>
begin
  sleep_req_sync := sleep_req;
  normalize();
end;

rule "synchronize power-good"
  power_good_sync != power_good
==>
begin
  power_good_sync := power_good;
  normalize();
end;

procedure core_reset();
begin
  undefine ingress;
  ingress.valid := false;
  releasing := false;
  undefine release_flow;
  for i : 0..FORWARD_DEPTH - 1 do undefine forward[i]; endfor;
  forward_count := 0;
  for f : flow_t do open_flow(f, 0); endfor;
  egress_open := false;
  undefine egress_flow;
  egress_drop := false;
  sleep_req_sync := false;
  power_good_sync := false;
  power_down();
end;

rule "rst_n alone"
  POWER_EVENTS
==>
begin
  core_reset();
  normalize();
end;

-- Flow command: waits until no segment, beat, hold or release of the flow is
-- in flight.
ruleset f : flow_t do
  rule "flow command re-opens flow"
    DATA_ERRORS & !flow_in_flight(f) & !context[f].pending & !(releasing & release_flow = f)
    & !drop_request[f] & !(ingress.valid & ingress.flow = f)
  ==>
  begin
    if domain_live() then
      for b : block_t do
        if descriptor[b].used then
          if descriptor[b].flow = f then
            undefine descriptor[b];
            descriptor[b].used := false;
          endif;
        endif;
      endfor;
    endif;
    open_flow(f, add(context[f].expected, OFFSET_WRAP / 2));
    normalize();
  end;
endruleset;

startstate
begin
  rail_on := true;
  power_good := true;
  sleep_req := false;
  corrupt_left := true;
  reset_domain();
  core_reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

function list_owned(f : flow_t) : boolean;
var b : block_t;
var steps : 0..BLOCK_COUNT;
begin
  b := context[f].head;
  steps := 0;
  while steps < BLOCK_COUNT do
    if !descriptor[b].used then return false; endif;
    if descriptor[b].flow != f then return false; endif;
    if b = context[f].tail then return true; endif;
    b := descriptor[b].next;
    steps := steps + 1;
  endwhile;
  return false;
end;

function quiet(f : flow_t) : boolean;
begin
  return domain_live() & sequencer = UP & domain_valid & !context[f].pending
         & !(releasing & release_flow = f);
end;

invariant "every held list is owned by its flow alone"
  forall f : flow_t do
    (quiet(f) & context[f].list_valid) -> list_owned(f)
  endforall;

invariant "every used block belongs to a valid list"
  forall b : block_t do
    (domain_live() & sequencer = UP & descriptor[b].used & quiet(descriptor[b].flow))
    -> context[descriptor[b].flow].list_valid
  endforall;

invariant "context head offset matches the head piece"
  forall f : flow_t do
    (quiet(f) & context[f].list_valid)
    -> context[f].head_off = descriptor[context[f].head].offset
  endforall;

invariant "head piece lies within the hold window"
  forall f : flow_t do
    (quiet(f) & context[f].list_valid)
    -> (serial(context[f].head_off, context[f].expected) > 0
        & serial(context[f].head_off, context[f].expected) <= HOLD_WINDOW)
  endforall;

invariant "every wait for a hold answer has a message in flight"
  forall f : flow_t do
    context[f].pending -> (hold_request[f].valid | hold_answer[f].valid)
  endforall;

invariant "every wait for a release has a message in flight"
  releasing -> (release_request.valid | release.busy | release_done.valid);

-- Liveness here means reachable again from every state, which a later rail
-- cycle would satisfy, so the restart on levels is also checked directly.
invariant "switched domain restarts while its rail stays good"
  (sequencer = DOWN & !sleep_req & !sleep_req_sync & power_good & power_good_sync)
  -> power_up_ready();

liveness "ingress accepts again" !ingress.valid;
liveness "release ends" !releasing;
liveness "switched domain returns" sequencer = UP;
