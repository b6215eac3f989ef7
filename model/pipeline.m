-- ============================================================================
-- pipeline.m
-- Cycle model of the classifier pipeline and context
-- ============================================================================

-- ============================================================================
-- Sizes and fixes
-- ============================================================================

const
  FLOW_COUNT   : 2;
  OFFSET_WRAP  : 8;     -- offsets in granules, serial arithmetic mod 8
  HOLD_WINDOW  : 3;
  MAX_LENGTH   : 2;     -- beats per segment
  SKID_DEPTH   : 3;     -- S0 capture flop and skid entries
  QUEUE_DEPTH  : 2;     -- write-back queue, 4 in the design

  -- Each switch restores one behaviour of the plan as first written when set
  -- false, so that the check covering it can be seen to fail.
  FIX_DROP_VECTOR     : true;   -- drop flag in flops, not in the context word
  FIX_RELEASE_REPLACE : true;   -- release write replaces queued write-back
  FIX_SKID_WAIT       : true;   -- beats wait unclassified during a release
  FIX_BYPASS_UPDATE   : true;   -- hold answer and release also load the bypass
  FIX_QUEUE_STALL     : true;   -- reads and hold answers leave queue room

-- ============================================================================
-- Types
-- ============================================================================

type
  flow_t   : scalarset(FLOW_COUNT);
  offset_t : 0..OFFSET_WRAP - 1;
  length_t : 1..MAX_LENGTH;
  index_t  : 0..MAX_LENGTH - 1;
  serial_t : -4..3;
  class_t  : enum { FORWARD, DISCARD, HOLD };
  state_t  : enum { IDLE, WAIT_PATH, WALK };

  beat_t : record
    flow   : flow_t;
    offset : offset_t;
    length : length_t;
    index  : index_t;
  end;

  -- head_off is undefined while the flow has no list
  word_t : record
    expected : offset_t;
    head_off : offset_t;
    drop     : boolean;
  end;

  entry_t : record
    flow : flow_t;
    word : word_t;
  end;

  arch_t : record
    expected   : offset_t;
    list_valid : boolean;
    head_off   : offset_t;
    drop       : boolean;
  end;

  piece_t : record
    valid  : boolean;
    offset : offset_t;
    length : length_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- source and ingress
  source_busy  : boolean;
  source_beat  : beat_t;
  in_ready     : boolean;
  skid         : array[0..SKID_DEPTH - 1] of beat_t;
  skid_count   : 0..SKID_DEPTH;

  -- S1 holds a beat and the context word it read
  s1_valid     : boolean;
  s1_beat      : beat_t;
  s1_word      : word_t;

  -- S2 segment state, bypass register and forward stages S3 and S4
  segment_class : class_t;
  segment_flow  : flow_t;
  segment_word  : word_t;
  segment_release : boolean;
  bypass_valid : boolean;
  bypass_flow  : flow_t;
  bypass_word  : word_t;
  s3_valid     : boolean;
  s4_valid     : boolean;

  -- context SRAM, write-back queue and flop vectors
  sram         : array[flow_t] of word_t;
  queue        : array[0..QUEUE_DEPTH - 1] of entry_t;
  queue_count  : 0..QUEUE_DEPTH;
  drop_vector  : array[flow_t] of boolean;
  list_valid   : array[flow_t] of boolean;

  -- hold manager and release unit, abstract
  pending      : array[flow_t] of boolean;
  pending_word : array[flow_t] of word_t;
  request      : array[flow_t] of piece_t;
  piece        : array[flow_t] of piece_t;
  release_state : state_t;
  release_flow : flow_t;
  release_word : word_t;

  -- reference context, updated in segment order
  arch         : array[flow_t] of arch_t;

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

-- Read port: the newest queued write of the flow wins over the SRAM.
function read_context(f : flow_t) : word_t;
var w : word_t;
begin
  w := sram[f];
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].flow = f then w := queue[i].word; endif;
    endif;
  endfor;
  return w;
end;

procedure push_queue(f : flow_t; w : word_t);
begin
  assert queue_count < QUEUE_DEPTH "write-back queue overflow";
  queue[queue_count].flow := f;
  queue[queue_count].word := w;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  sram[queue[0].flow] := queue[0].word;
  for i : 0..QUEUE_DEPTH - 2 do queue[i] := queue[i + 1]; endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure remove_flow(f : flow_t);
var kept : 0..QUEUE_DEPTH;
var copy : array[0..QUEUE_DEPTH - 1] of entry_t;
begin
  kept := 0;
  undefine copy;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].flow != f then
        copy[kept] := queue[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  queue := copy;
  queue_count := kept;
end;

-- A hold answer or a release changed a flow's context, so the bypass is
-- refreshed when it holds that flow.
procedure context_written(f : flow_t; w : word_t);
begin
  if FIX_BYPASS_UPDATE & bypass_valid then
    if bypass_flow = f then bypass_word := w; endif;
  endif;
end;

-- Write-back entries still owed by segments that have read their context.
function reserved() : 0..2;
var count : 0..2;
begin
  count := 0;
  if !isundefined(segment_class) then
    if segment_class = FORWARD then count := count + 1; endif;
  endif;
  if s1_valid then
    if s1_beat.index = 0 then count := count + 1; endif;
  endif;
  if !FIX_QUEUE_STALL then count := 0; endif;
  return count;
end;

function context_drop(f : flow_t) : boolean;
var w : word_t;
begin
  w := read_context(f);
  return w.drop;
end;

function same_word(w : word_t; a : arch_t) : boolean;
begin
  if w.expected != a.expected then return false; endif;
  if a.list_valid then
    if isundefined(w.head_off) then return false; endif;
    if w.head_off != a.head_off then return false; endif;
  endif;
  return true;
end;

-- ============================================================================
-- Offset normalization
-- ============================================================================

-- Every offset of a flow is kept relative to its reference expected offset,
-- because absolute offsets would multiply the state count by the wrap for
-- each flow.
function less(x : offset_t; s : offset_t) : offset_t;
begin
  return (x + OFFSET_WRAP - s) % OFFSET_WRAP;
end;

procedure shift_word(var w : word_t; s : offset_t);
begin
  if !isundefined(w.expected) then w.expected := less(w.expected, s); endif;
  if !isundefined(w.head_off) then w.head_off := less(w.head_off, s); endif;
end;

procedure shift_beat(var b : beat_t; f : flow_t; s : offset_t);
begin
  if !isundefined(b.flow) then
    if b.flow = f then b.offset := less(b.offset, s); endif;
  endif;
end;

function segment_flow_is(f : flow_t) : boolean;
begin
  if isundefined(segment_flow) then return false; endif;
  return segment_flow = f;
end;

procedure normalize();
var s : offset_t;
begin
  for f : flow_t do
    s := arch[f].expected;
    if s != 0 then
      arch[f].expected := 0;
      if !isundefined(arch[f].head_off) then arch[f].head_off := less(arch[f].head_off, s); endif;
      if source_busy then shift_beat(source_beat, f, s); endif;
      for i : 0..SKID_DEPTH - 1 do
        if i < skid_count then shift_beat(skid[i], f, s); endif;
      endfor;
      if s1_valid then
        if s1_beat.flow = f then
          s1_beat.offset := less(s1_beat.offset, s);
          shift_word(s1_word, s);
        endif;
      endif;
      if bypass_valid then
        if bypass_flow = f then shift_word(bypass_word, s); endif;
      endif;
      if segment_flow_is(f) then shift_word(segment_word, s); endif;
      shift_word(sram[f], s);
      for i : 0..QUEUE_DEPTH - 1 do
        if i < queue_count then
          if queue[i].flow = f then shift_word(queue[i].word, s); endif;
        endif;
      endfor;
      if pending[f] then shift_word(pending_word[f], s); endif;
      if request[f].valid then request[f].offset := less(request[f].offset, s); endif;
      if piece[f].valid then piece[f].offset := less(piece[f].offset, s); endif;
      if release_state != IDLE then
        if release_flow = f then shift_word(release_word, s); endif;
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- S2 classify
-- ============================================================================

procedure classify_first(b : beat_t);
var f : flow_t;
var w : word_t;
var drop : boolean;
var stop : offset_t;
begin
  f := b.flow;
  if bypass_valid & bypass_flow = f then
    w := bypass_word;
  else
    w := s1_word;
  endif;
  if FIX_DROP_VECTOR then drop := drop_vector[f]; else drop := w.drop; endif;

  assert same_word(w, arch[f]) "segment classified against a stale context";
  assert drop = arch[f].drop "segment classified against a cleared drop flag";

  stop := add(b.offset, b.length);
  segment_release := false;
  if drop then
    segment_class := DISCARD;
  elsif serial(b.offset, w.expected) <= 0 then
    segment_class := FORWARD;
    if serial(stop, w.expected) > 0 then w.expected := stop; endif;
    if list_valid[f] then
      segment_release := serial(w.head_off, w.expected) <= 0;
    endif;
  elsif serial(stop, w.expected) > 0 & serial(stop, w.expected) <= HOLD_WINDOW then
    segment_class := HOLD;
    pending[f] := true;
    pending_word[f] := w;
    request[f].valid := true;
    request[f].offset := b.offset;
    request[f].length := b.length;
  else
    segment_class := DISCARD;
  endif;

  segment_word := w;
  segment_flow := f;
  arch[f].expected := w.expected;
  bypass_valid := true;
  bypass_flow := f;
  bypass_word := w;
end;

procedure classify_last(b : beat_t);
var f : flow_t;
begin
  f := b.flow;
  if segment_class = FORWARD then
    push_queue(f, segment_word);
  endif;
  if segment_release then
    release_state := WAIT_PATH;
    release_flow := f;
    release_word := segment_word;
  endif;
  undefine segment_class;
  undefine segment_flow;
  undefine segment_word;
  segment_release := false;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================

-- One clock edge. The choice picks the ingress beat of the cycle: 0 for
-- none, 1 for the next beat of a started segment, 2 for a new segment.
procedure clock(choice : 0..2; f : flow_t; ahead : 0..2; n : length_t);
var b : beat_t;
var read : boolean;
var forward : boolean;
var releasing : boolean;
begin
  releasing := release_state != IDLE;
  read := false;
  forward := false;

  -- S2
  if s1_valid & !(FIX_SKID_WAIT & releasing & s1_beat.index = 0) then
    b := s1_beat;
    if b.index = 0 then classify_first(b); endif;
    forward := segment_class = FORWARD;
    if b.index = b.length - 1 then classify_last(b); endif;
    s1_valid := false;
    undefine s1_beat;
    undefine s1_word;
  endif;

  -- S1 from the skid
  if !s1_valid & skid_count > 0 then
    b := skid[0];
    if !(FIX_SKID_WAIT & releasing & b.index = 0) & !(b.index = 0 & pending[b.flow])
       & !(b.index = 0 & queue_count + reserved() >= QUEUE_DEPTH) then
      s1_valid := true;
      s1_beat := b;
      if b.index = 0 then
        s1_word := read_context(b.flow);
        read := true;
      else
        undefine s1_word;
      endif;
      for i : 0..SKID_DEPTH - 2 do skid[i] := skid[i + 1]; endfor;
      undefine skid[SKID_DEPTH - 1];
      skid_count := skid_count - 1;
    endif;
  endif;

  -- write-back drain in cycles with no read
  if !read & queue_count > 0 then pop_queue(); endif;

  -- forward stages S3 and S4
  s4_valid := s3_valid;
  s3_valid := forward;

  -- ingress capture
  if choice != 0 then
    assert in_ready "source sent without ready";
    assert skid_count < SKID_DEPTH "skid overflow";
    if choice = 2 then
      source_busy := true;
      source_beat.flow := f;
      source_beat.offset := (arch[f].expected + ahead + OFFSET_WRAP - 1) % OFFSET_WRAP;
      source_beat.length := n;
      source_beat.index := 0;
    endif;
    skid[skid_count] := source_beat;
    skid_count := skid_count + 1;
    if source_beat.index = source_beat.length - 1 then
      source_busy := false;
      undefine source_beat;
    else
      source_beat.index := source_beat.index + 1;
    endif;
  endif;

  in_ready := release_state = IDLE & queue_count < QUEUE_DEPTH & skid_count < SKID_DEPTH;
end;

-- The flow argument is unused without a new segment, and symmetry folds the
-- duplicate edges.
ruleset f : flow_t do
  rule "clock, no beat"
    true
  ==>
  begin
    clock(0, f, 0, 1);
    normalize();
  end;

  rule "clock, next beat"
    source_busy & in_ready
  ==>
  begin
    clock(1, f, 0, 1);
    normalize();
  end;
endruleset;

ruleset f : flow_t; ahead : 0..2; n : length_t do
  rule "clock, new segment"
    !source_busy & in_ready
  ==>
  begin
    clock(2, f, ahead, n);
    normalize();
  end;
endruleset;


-- ============================================================================
-- Hold manager, release unit and digest drop, abstract
-- ============================================================================

-- A flow keeps at most one held piece here; list order is in the message model.
ruleset f : flow_t do
  rule "hold answer"
    request[f].valid & queue_count + reserved() < QUEUE_DEPTH
  ==>
  var w : word_t;
  begin
    w := pending_word[f];
    if !piece[f].valid then
      piece[f] := request[f];
      w.head_off := request[f].offset;
      list_valid[f] := true;
      push_queue(f, w);
      context_written(f, w);
      arch[f].list_valid := true;
      arch[f].head_off := request[f].offset;
    endif;
    pending[f] := false;
    undefine pending_word[f];
    undefine request[f];
    request[f].valid := false;
    normalize();
  end;

  rule "drop request"
    !exists g : flow_t do drop_vector[g] endexists
  ==>
  begin
    drop_vector[f] := true;
    arch[f].drop := true;
    if !FIX_DROP_VECTOR then sram[f].drop := true; endif;
    normalize();
  end;
endruleset;

rule "release path empty"
  release_state = WAIT_PATH & !s3_valid & !s4_valid
==>
begin
  release_state := WALK;
  normalize();
end;

rule "release writes context"
  release_state = WALK
==>
var f : flow_t;
var w : word_t;
begin
  f := release_flow;
  w := release_word;
  assert piece[f].valid "release of a flow with no held piece";
  assert serial(piece[f].offset, w.expected) <= 0 "release of a piece beyond the expected offset";
  if serial(add(piece[f].offset, piece[f].length), w.expected) > 0 then
    w.expected := add(piece[f].offset, piece[f].length);
  endif;
  undefine w.head_off;
  undefine piece[f];
  piece[f].valid := false;
  list_valid[f] := false;
  if FIX_RELEASE_REPLACE then remove_flow(f); endif;
  sram[f] := w;
  context_written(f, w);
  arch[f].expected := w.expected;
  arch[f].list_valid := false;
  undefine arch[f].head_off;
  release_state := IDLE;
  undefine release_flow;
  undefine release_word;
  normalize();
end;

startstate
begin
  source_busy := false;
  undefine source_beat;
  in_ready := true;
  undefine skid;
  skid_count := 0;
  s1_valid := false;
  undefine s1_beat;
  undefine s1_word;
  undefine segment_class;
  undefine segment_flow;
  undefine segment_word;
  segment_release := false;
  bypass_valid := false;
  undefine bypass_flow;
  undefine bypass_word;
  s3_valid := false;
  s4_valid := false;
  undefine queue;
  queue_count := 0;
  for f : flow_t do
    sram[f].expected := 0;
    undefine sram[f].head_off;
    sram[f].drop := false;
    drop_vector[f] := false;
    list_valid[f] := false;
    pending[f] := false;
    undefine pending_word[f];
    undefine request[f];
    request[f].valid := false;
    undefine piece[f];
    piece[f].valid := false;
    arch[f].expected := 0;
    arch[f].list_valid := false;
    undefine arch[f].head_off;
    arch[f].drop := false;
  endfor;
  release_state := IDLE;
  undefine release_flow;
  undefine release_word;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "drop flag never cleared"
  forall f : flow_t do
    arch[f].drop -> (FIX_DROP_VECTOR & drop_vector[f]) | (!FIX_DROP_VECTOR & context_drop(f))
  endforall;

invariant "no held piece stranded at or below the expected offset"
  forall f : flow_t do
    (arch[f].list_valid & release_state = IDLE & !pending[f] & isundefined(segment_class))
    -> serial(arch[f].head_off, arch[f].expected) > 0
  endforall;

liveness "in_ready returns" in_ready;
liveness "skid drains" skid_count = 0 & !s1_valid;
