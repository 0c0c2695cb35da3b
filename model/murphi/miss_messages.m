-- ============================================================================
-- miss_messages.m  Message model of the miss protocol
-- ============================================================================

-- Sizes
const
  LINES       : 2;
  TAGS        : 2;
  ENTRIES     : 2;                 -- tracker entries
  SEQS        : 4;                 -- one more bit than ENTRIES needs
  SLOTS       : 3;                 -- request FIFO slots
  EPOCH_SLOTS : 2;
  BEATS       : 2;
  DEPTH       : 2;                 -- messages in flight per channel
  PTRS        : 2 * SLOTS;
  EPOCHS      : PTRS / EPOCH_SLOTS;

type
  line_t  : 0..LINES-1;
  tag_t   : 0..TAGS-1;
  ent_t   : 0..ENTRIES-1;
  seq_t   : 0..SEQS-1;
  slot_t  : 0..SLOTS-1;
  ptr_t   : 0..PTRS-1;
  epoch_t : 0..EPOCHS-1;
  beat_t  : 0..BEATS-1;
  depth_t : 0..DEPTH-1;
  count_t : 0..DEPTH;

  -- Lookup queued in the request FIFO
  sample : record
    line  : line_t;
    tag   : tag_t;
    waits : boolean;
    seq   : seq_t;
    done  : boolean;                   -- its fill has completed
  end;

  fill : record
    v    : boolean;
    line : line_t;
    tag  : tag_t;
    seq  : seq_t;
  end;

  -- One message of any kind, fields unused by a kind stay undefined
  message : record
    line : line_t;
    tag  : tag_t;
    seq  : seq_t;
    beat : beat_t;
    pos  : ptr_t;
  end;

  channel : record
    count : count_t;
    item  : array [depth_t] of message;
  end;

var
  -- Tag unit and line-use table
  waiting      : boolean;              -- a lookup is held in the decision stage
  want_line    : line_t;
  want_tag     : tag_t;
  tag          : array [line_t] of tag_t;
  valid        : array [line_t] of boolean;
  live         : array [line_t] of boolean;
  epoch        : array [line_t] of epoch_t;
  wp           : ptr_t;

  -- Miss tracker
  tracker      : array [ent_t] of fill;
  oldest       : seq_t;
  next         : seq_t;
  requested    : seq_t;                -- next number to send on AR

  -- Fill unit and R channel
  data         : array [line_t] of array [beat_t] of tag_t;
  rbeat        : beat_t;               -- memory, next beat of the oldest burst
  fill_beat    : beat_t;               -- fill unit, next beat expected

  -- FIFO heads
  fifo         : array [slot_t] of sample;
  hp           : ptr_t;
  lp           : ptr_t;                -- line-use table, oldest live sample

  -- Channels
  ar_ch        : channel;              -- tracker to memory, AR requests
  r_ch         : channel;              -- memory to fill unit, beats
  done_ch      : channel;              -- fill unit to tracker, last beat
  issue_ch     : channel;              -- FIFO heads to line-use table, read issued

-- ============================================================================
-- Helpers
-- ============================================================================

function sdist(x : seq_t; y : seq_t) : seq_t;
begin
  return (x + SEQS - y) % SEQS;
end;

function pdist(x : ptr_t; y : ptr_t) : ptr_t;
begin
  return (x + PTRS - y) % PTRS;
end;

function in_window(s : seq_t) : boolean;
begin
  return sdist(s, oldest) < sdist(next, oldest);
end;

procedure send(var c : channel; m : message);
begin
  assert c.count < DEPTH "channel overflow";
  c.item[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c : channel);
begin
  for i : depth_t do
    if i + 1 < c.count then
      c.item[i] := c.item[i + 1];
    endif;
  endfor;
  c.count := c.count - 1;
  undefine c.item[c.count];
end;

procedure empty_channel(var c : channel);
begin
  undefine c;
  c.count := 0;
end;

function queued(k : slot_t) : boolean;
begin
  return k < pdist(wp, hp);
end;

function slot_of(k : slot_t) : slot_t;
begin
  return (hp + k) % SLOTS;
end;

-- ============================================================================
-- Tag unit, one lookup
-- ============================================================================

-- Lookups are decided in order, a stalled one holds those behind it
ruleset l : line_t; t : tag_t do
  rule "coordinates"
    !waiting
  ==>
  begin
    waiting := true;
    want_line := l;
    want_tag := t;
  end;
end;

rule "lookup"
  waiting & pdist(wp, hp) < SLOTS &
  ((valid[want_line] & tag[want_line] = want_tag) |
   (!live[want_line] & exists e : ent_t do !tracker[e].v end))
==>
var
  s     : sample;
  found : boolean;
begin
  alias l : want_line; t : want_tag do
    s.line := l;
    s.tag := t;
    s.waits := false;
    if valid[l] & tag[l] = t then
      for e : ent_t do
        if tracker[e].v & tracker[e].line = l then
          s.waits := true;
          s.seq := tracker[e].seq;
        endif;
      endfor;
    else
      found := false;
      for e : ent_t do
        if !found & !tracker[e].v then
          found := true;
          tracker[e].v := true;
          tracker[e].line := l;
          tracker[e].tag := t;
          tracker[e].seq := next;
        endif;
      endfor;
      s.waits := true;
      s.seq := next;
      next := (next + 1) % SEQS;
      tag[l] := t;
      valid[l] := true;
    endif;
    if s.waits then
      s.done := false;
    else
      undefine s.seq;
      undefine s.done;
    endif;
    live[l] := true;
    epoch[l] := wp / EPOCH_SLOTS;
    fifo[wp % SLOTS] := s;
    wp := (wp + 1) % PTRS;
  end;
  waiting := false;
  undefine want_line;
  undefine want_tag;
end;

-- ============================================================================
-- Miss tracker
-- ============================================================================

-- AR requests go out in allocation order
rule "AR request"
  requested != next & ar_ch.count < DEPTH
==>
var
  m : message;
begin
  for e : ent_t do
    if tracker[e].v & tracker[e].seq = requested then
      m.line := tracker[e].line;
      m.tag := tracker[e].tag;
      m.seq := requested;
    endif;
  endfor;
  assert !isundefined(m.seq) "tracker: AR for a number with no entry";
  send(ar_ch, m);
  requested := (requested + 1) % SEQS;
end;

rule "fill complete"
  done_ch.count > 0
==>
var
  found : boolean;
begin
  assert done_ch.item[0].seq = oldest "tracker: fills complete out of allocation order";
  found := false;
  for e : ent_t do
    if tracker[e].v & tracker[e].seq = oldest then
      found := true;
      undefine tracker[e];
      tracker[e].v := false;
    endif;
  endfor;
  assert found "tracker: completion for no entry";
  for k : slot_t do
    if queued(k) then
      if fifo[slot_of(k)].waits then
        if fifo[slot_of(k)].seq = oldest then
          fifo[slot_of(k)].done := true;
        endif;
      endif;
    endif;
  endfor;
  oldest := (oldest + 1) % SEQS;
  pop(done_ch);
end;

-- ============================================================================
-- R channel, in order, one beat at a time
-- ============================================================================

rule "R beat"
  ar_ch.count > 0 & r_ch.count < DEPTH
==>
var
  m : message;
begin
  m := ar_ch.item[0];
  m.beat := rbeat;
  send(r_ch, m);
  if rbeat = BEATS - 1 then
    rbeat := 0;
    pop(ar_ch);
  else
    rbeat := rbeat + 1;
  endif;
end;

-- ============================================================================
-- Fill unit
-- ============================================================================

-- The bank write is taken as done on the beat, the cycle model checks that
-- no read overtakes it
rule "fill beat"
  r_ch.count > 0 & (r_ch.item[0].beat = BEATS - 1 -> done_ch.count < DEPTH)
==>
var
  m     : message;
  found : boolean;
begin
  m := r_ch.item[0];
  found := false;
  for e : ent_t do
    if tracker[e].v & tracker[e].seq = m.seq then
      found := true;
      assert tracker[e].line = m.line & tracker[e].tag = m.tag "fill: beat for another line";
    endif;
  endfor;
  assert found "fill: beat for no outstanding fill";
  assert m.beat = fill_beat "fill: beat out of order";
  data[m.line][m.beat] := m.tag;
  if m.beat = BEATS - 1 then
    fill_beat := 0;
    undefine m.beat;
    undefine m.line;
    undefine m.tag;
    send(done_ch, m);
  else
    fill_beat := fill_beat + 1;
  endif;
  pop(r_ch);
end;

-- ============================================================================
-- FIFO heads
-- ============================================================================

rule "bank read"
  pdist(wp, hp) > 0 & issue_ch.count < DEPTH &
  (!fifo[hp % SLOTS].waits | !in_window(fifo[hp % SLOTS].seq))
==>
var
  m : message;
begin
  alias s : fifo[hp % SLOTS] do
    if s.waits then
      assert s.done "seq: sample ready while its fill is outstanding";
    endif;
    for b : beat_t do
      assert !isundefined(data[s.line][b]) "data: sample reads a word that no fill wrote";
      assert data[s.line][b] = s.tag "data: sample reads another line";
    endfor;
    undefine s;
  end;
  m.pos := hp;
  send(issue_ch, m);
  hp := (hp + 1) % PTRS;
end;

-- ============================================================================
-- Line-use table
-- ============================================================================

rule "read issued"
  issue_ch.count > 0
==>
var
  left : epoch_t;
begin
  assert issue_ch.item[0].pos = lp "line-use: issue out of order";
  left := lp / EPOCH_SLOTS;
  lp := (lp + 1) % PTRS;
  if lp / EPOCH_SLOTS != left then
    for l : line_t do
      if live[l] then
        if epoch[l] = left then
          live[l] := false;
          undefine epoch[l];
        endif;
      endif;
    endfor;
  endif;
  if lp = wp then
    for l : line_t do
      live[l] := false;
      undefine epoch[l];
    endfor;
  endif;
  pop(issue_ch);
end;

-- ============================================================================
-- Plane start
-- ============================================================================

rule "plane start"
  !waiting & wp = hp & hp = lp & oldest = next & issue_ch.count = 0
==>
begin
  for l : line_t do
    valid[l] := false;
  endfor;
end;

startstate "reset"
begin
  waiting := false;
  undefine want_line;
  undefine want_tag;
  for l : line_t do
    tag[l] := 0;
    valid[l] := false;
    live[l] := false;
    undefine epoch[l];
    for b : beat_t do
      undefine data[l][b];
    endfor;
  endfor;
  wp := 0;
  hp := 0;
  lp := 0;
  for e : ent_t do
    undefine tracker[e];
    tracker[e].v := false;
  endfor;
  oldest := 0;
  next := 0;
  requested := 0;
  rbeat := 0;
  fill_beat := 0;
  for k : slot_t do
    undefine fifo[k];
  endfor;
  empty_channel(ar_ch);
  empty_channel(r_ch);
  empty_channel(done_ch);
  empty_channel(issue_ch);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership"
  forall k : slot_t do
    queued(k) ->
    (valid[fifo[slot_of(k)].line] & live[fifo[slot_of(k)].line] &
     tag[fifo[slot_of(k)].line] = fifo[slot_of(k)].tag)
  end;

invariant "pending line live"
  forall e : ent_t do
    tracker[e].v ->
    (valid[tracker[e].line] & live[tracker[e].line] &
     tag[tracker[e].line] = tracker[e].tag & in_window(tracker[e].seq))
  end;

invariant "sequence numbers do not alias"
  forall k : slot_t do
    queued(k) ->
    ((fifo[slot_of(k)].waits & fifo[slot_of(k)].done) ->
      !in_window(fifo[slot_of(k)].seq))
  end;

liveness "every sample leaves"
  !waiting & wp = hp & hp = lp & oldest = next;
