-- ============================================================================
-- miss_pipeline.m  Cycle model of the tag pipeline and miss path
-- ============================================================================

-- Sizes
const
  LINES       : 2;                 -- line l is in the banks of row parity l
  TAGS        : 2;
  ENTRIES     : 2;                 -- tracker entries
  SEQS        : 4;                 -- one more bit than ENTRIES needs
  SLOTS       : 4;                 -- request FIFO slots
  EPOCH_SLOTS : 2;
  BEATS       : 2;                 -- beat b writes bank column group b
  BOUND       : 5;                 -- release to bank read, cycles
  PTRS        : 2 * SLOTS;         -- FIFO pointers with the wrap bit
  EPOCHS      : PTRS / EPOCH_SLOTS;
  PATIENCE    : 16;                -- cycles without progress in a fair run
  CODES       : LINES * TAGS * BEATS;

type
  line_t  : 0..LINES-1;
  tag_t   : 0..TAGS-1;
  ent_t   : 0..ENTRIES-1;
  seq_t   : 0..SEQS-1;
  slot_t  : 0..SLOTS-1;
  ptr_t   : 0..PTRS-1;
  epoch_t : 0..EPOCHS-1;
  beat_t  : 0..BEATS-1;
  lane_t  : 0..1;
  code_t  : 0..CODES-1;
  wait_t  : 0..PATIENCE;
  timer_t : 0..BOUND+1;
  count_t : 0..LINES;

  -- One lane's 2x2, reduced to one column group of one line
  lane_req : record
    line  : line_t;
    tag   : tag_t;
    group : beat_t;
  end;

  -- A pair, or one half of a split pair, in any stage
  sample : record
    v     : boolean;
    req   : array [lane_t] of lane_req;
    tdata : array [line_t] of tag_t;   -- tag data register, stage 2 only
    waits : boolean;
    seq   : seq_t;
    done  : boolean;                   -- its newest fill has completed
    pos   : ptr_t;                     -- FIFO pointer at the write
    lost  : boolean;                   -- lost one cycle to a fill write
  end;

  fill : record
    v    : boolean;
    line : line_t;
    tag  : tag_t;
    seq  : seq_t;
  end;

  beat_reg : record
    v    : boolean;
    line : line_t;
    tag  : tag_t;
    beat : beat_t;
  end;

var
  lookup       : sample;               -- stage 1, tag read
  decide       : sample;               -- stage 2, decision
  fifo         : array [slot_t] of sample;
  wp           : ptr_t;
  hp           : ptr_t;
  ip           : ptr_t;                -- oldest live sample
  bank_req     : sample;
  tag_sram     : array [line_t] of tag_t;
  tag_wr       : array [line_t] of boolean;
  tag_wr_value : array [line_t] of tag_t;
  valid        : array [line_t] of boolean;
  data         : array [line_t] of array [beat_t] of tag_t;
  live         : array [line_t] of boolean;
  epoch        : array [line_t] of epoch_t;
  tracker      : array [ent_t] of fill;
  oldest       : seq_t;
  next         : seq_t;
  rbeat        : beat_t;
  wr           : beat_reg;
  rready       : boolean;
  armed        : boolean;
  armed_pos    : ptr_t;
  timer        : timer_t;
  stuck        : wait_t;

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

function ptr_epoch(p : ptr_t) : epoch_t;
begin
  return p / EPOCH_SLOTS;
end;

function in_window(s : seq_t) : boolean;
begin
  return sdist(s, oldest) < sdist(next, oldest);
end;

function ready(s : sample) : boolean;
begin
  return !s.waits | !in_window(s.seq);
end;

function tag_now(l : line_t) : tag_t;
begin
  if tag_wr[l] then
    return tag_wr_value[l];
  endif;
  return tag_sram[l];
end;

procedure empty(var s : sample);
begin
  undefine s;
  s.v := false;
end;

procedure set_lane(var r : lane_req; code : code_t);
begin
  r.line := code / (TAGS * BEATS);
  r.tag := (code / BEATS) % TAGS;
  r.group := code % BEATS;
end;

function owned(r : lane_req) : boolean;
begin
  return valid[r.line] & live[r.line] & tag_now(r.line) = r.tag;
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
-- One core clock cycle
-- ============================================================================

procedure cycle(offer : boolean; code0 : code_t; code1 : code_t;
                rvalid : boolean; room : boolean);
var
  conflict      : boolean;
  read_issue    : boolean;
  write_go      : boolean;
  read_lost     : boolean;
  old_ip        : ptr_t;
  head          : slot_t;
  sram_busy     : boolean;
  stall         : boolean;
  two_tags      : boolean;
  decided       : boolean;
  need          : array [line_t] of boolean;
  want          : array [line_t] of tag_t;
  hit           : array [line_t] of boolean;
  fwd           : array [line_t] of boolean;
  misses        : count_t;
  free          : count_t;
  newest        : seq_t;
  has_newest    : boolean;
  found         : boolean;
  source        : ent_t;
  has_source    : boolean;
  completed     : seq_t;
  completes     : boolean;
  fair          : boolean;
  busy          : boolean;
begin
  -- Bank arbitration, fill write against sample read
  conflict := false;
  if bank_req.v & wr.v then
    for ln : lane_t do
      if bank_req.req[ln].line = wr.line & bank_req.req[ln].group = wr.beat then
        conflict := true;
      endif;
    endfor;
  endif;
  read_issue := bank_req.v & (!conflict | bank_req.lost);
  write_go := wr.v & (!conflict | !bank_req.lost);
  read_lost := bank_req.v & !read_issue;

  if write_go then
    data[wr.line][wr.beat] := wr.tag;
  endif;

  -- Bank read
  old_ip := ip;
  if read_issue then
    assert bank_req.pos = ip "order: samples leave out of lookup order";
    for ln : lane_t do
      alias r : bank_req.req[ln] do
        assert !isundefined(data[r.line][r.group]) "data: sample reads a word that no fill wrote";
        assert data[r.line][r.group] = r.tag "data: sample reads another line";
      end;
    endfor;
    if armed & armed_pos = ip then
      assert timer + 1 <= BOUND "release: oldest waiting pair read late";
      armed := false;
      undefine armed_pos;
      timer := 0;
    endif;
    ip := (ip + 1) % PTRS;
    empty(bank_req);
  elsif read_lost then
    bank_req.lost := true;
  endif;

  -- Credit hold disarms the release bound
  if !room & armed then
    armed := false;
    undefine armed_pos;
    timer := 0;
  endif;

  -- FIFO head to bank request register
  if !bank_req.v & room & pdist(wp, hp) > 0 then
    head := hp % SLOTS;
    if ready(fifo[head]) then
      if fifo[head].waits then
        assert fifo[head].done "seq: sample ready while its fill is outstanding";
      endif;
      bank_req := fifo[head];
      undefine bank_req.waits;
      undefine bank_req.seq;
      undefine bank_req.done;
      bank_req.lost := false;
      empty(fifo[head]);
      hp := (hp + 1) % PTRS;
    endif;
  endif;

  -- Beat source, taken before this cycle's allocations
  has_source := false;
  for e : ent_t do
    if tracker[e].v & tracker[e].seq = oldest then
      source := e;
      has_source := true;
    endif;
  endfor;

  -- Tag SRAM write from the previous decision
  sram_busy := false;
  for l : line_t do
    if tag_wr[l] then
      sram_busy := true;
      tag_sram[l] := tag_wr_value[l];
      tag_wr[l] := false;
      undefine tag_wr_value[l];
    endif;
  endfor;

  -- Stage 2 decision
  decided := false;
  for l : line_t do
    fwd[l] := false;
    need[l] := false;
    hit[l] := false;
  endfor;
  if decide.v then
    two_tags := false;
    for ln : lane_t do
      alias r : decide.req[ln] do
        if need[r.line] & want[r.line] != r.tag then
          two_tags := true;
        endif;
        need[r.line] := true;
        want[r.line] := r.tag;
      end;
    endfor;
    assert !two_tags "lookup: one slot needs two tags of one line";

    misses := 0;
    stall := false;
    for l : line_t do
      if need[l] then
        hit[l] := valid[l] & decide.tdata[l] = want[l];
        if !hit[l] then
          misses := misses + 1;
          if live[l] then
            stall := true;
          endif;
        endif;
      endif;
    endfor;
    free := 0;
    for e : ent_t do
      if !tracker[e].v then
        free := free + 1;
      endif;
    endfor;
    if misses > free then
      stall := true;
    endif;
    if pdist(wp, hp) = SLOTS then
      stall := true;
    endif;

    if !stall then
      decided := true;
      has_newest := false;
      for l : line_t do
        if need[l] then
          if hit[l] then
            for e : ent_t do
              if tracker[e].v & tracker[e].line = l then
                assert tracker[e].tag = want[l] "lookup: pending line has another tag";
                if !has_newest then
                  newest := tracker[e].seq;
                  has_newest := true;
                elsif sdist(tracker[e].seq, oldest) > sdist(newest, oldest) then
                  newest := tracker[e].seq;
                endif;
              endif;
            endfor;
          else
            found := false;
            for e : ent_t do
              if !found & !tracker[e].v then
                found := true;
                tracker[e].v := true;
                tracker[e].line := l;
                tracker[e].tag := want[l];
                tracker[e].seq := next;
              endif;
            endfor;
            assert found "tracker: allocation with no free entry";
            newest := next;
            has_newest := true;
            next := (next + 1) % SEQS;
            valid[l] := true;
            tag_wr[l] := true;
            tag_wr_value[l] := want[l];
            fwd[l] := true;
          endif;
          live[l] := true;
          epoch[l] := ptr_epoch(wp);
        endif;
      endfor;

      -- FIFO write
      decide.waits := has_newest;
      if has_newest then
        decide.seq := newest;
        decide.done := false;
      else
        undefine decide.seq;
        undefine decide.done;
      endif;
      decide.pos := wp;
      undefine decide.tdata;
      undefine decide.lost;
      fifo[wp % SLOTS] := decide;
      wp := (wp + 1) % PTRS;
      empty(decide);
    endif;
  endif;

  -- Stage 1 to stage 2, tag data with forwarding
  if !decide.v & lookup.v & !sram_busy then
    decide := lookup;
    for l : line_t do
      if fwd[l] then
        decide.tdata[l] := tag_wr_value[l];
      else
        decide.tdata[l] := tag_sram[l];
      endif;
    endfor;
    empty(lookup);
  endif;

  -- New pair into stage 1
  if !lookup.v & offer then
    lookup.v := true;
    set_lane(lookup.req[0], code0);
    set_lane(lookup.req[1], code1);
  endif;

  -- Fill unit, R channel handshake
  if write_go then
    undefine wr;
    wr.v := false;
  endif;
  completes := false;
  if rvalid & rready & has_source then
    assert !wr.v "fill: beat accepted with the write register full";
    wr.v := true;
    wr.line := tracker[source].line;
    wr.tag := tracker[source].tag;
    wr.beat := rbeat;
    if rbeat = BEATS - 1 then
      completes := true;
      completed := oldest;
      undefine tracker[source];
      tracker[source].v := false;
      oldest := (oldest + 1) % SEQS;
      rbeat := 0;
    else
      rbeat := rbeat + 1;
    endif;
  endif;
  rready := !read_lost;

  -- Completion marks its waiting samples
  if completes then
    for k : slot_t do
      if queued(k) then
        if fifo[slot_of(k)].waits then
          if fifo[slot_of(k)].seq = completed then
            fifo[slot_of(k)].done := true;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- Release bound timer
  if armed & timer <= BOUND then
    timer := timer + 1;
  endif;
  if completes & !armed & pdist(wp, hp) > 0 & room then
    head := hp % SLOTS;
    if fifo[head].waits then
      if fifo[head].seq = completed then
        armed := true;
        armed_pos := fifo[head].pos;
        timer := 1;
      endif;
    endif;
  endif;

  -- Live bits, epoch left and nothing live
  if read_issue & ptr_epoch(ip) != ptr_epoch(old_ip) then
    for l : line_t do
      if live[l] then
        if epoch[l] = ptr_epoch(old_ip) then
          live[l] := false;
          undefine epoch[l];
        endif;
      endif;
    endfor;
  endif;
  if ip = wp then
    for l : line_t do
      live[l] := false;
      undefine epoch[l];
    endfor;
  endif;

  -- Progress in a fair run, R beats and output room every cycle
  fair := rvalid & room & !offer;
  busy := lookup.v | decide.v | bank_req.v | ip != wp;
  if fair & busy & !read_issue & !decided then
    assert stuck < PATIENCE "progress: no sample moves in a fair run";
    stuck := stuck + 1;
  else
    stuck := 0;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- Every slot reads one column group of both lines with one tag, so a miss
-- waits for every queued sample of another tag. A split pair arrives as two
-- slots.
ruleset tag : tag_t; group : beat_t; rvalid : boolean; room : boolean do
  rule "cycle with a pair"
    true
  ==>
  begin
    cycle(true, tag * BEATS + group, TAGS * BEATS + tag * BEATS + group, rvalid, room);
  end;
end;

ruleset rvalid : boolean; room : boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(false, 0, 0, rvalid, room);
  end;
end;

rule "plane start"
  !lookup.v & !decide.v & !bank_req.v & wp = hp & !wr.v &
  forall e : ent_t do !tracker[e].v end
==>
begin
  for l : line_t do
    valid[l] := false;
  endfor;
  oldest := 0;
  next := 0;
  rbeat := 0;
end;

startstate "reset"
begin
  empty(lookup);
  empty(decide);
  for k : slot_t do
    empty(fifo[k]);
  endfor;
  empty(bank_req);
  wp := 0;
  hp := 0;
  ip := 0;
  tag_sram[0] := 0;
  tag_sram[1] := 0;
  for l : line_t do
    tag_wr[l] := false;
    undefine tag_wr_value[l];
    valid[l] := false;
    live[l] := false;
    undefine epoch[l];
    for b : beat_t do
      undefine data[l][b];
    endfor;
  endfor;
  for e : ent_t do
    undefine tracker[e];
    tracker[e].v := false;
  endfor;
  oldest := 0;
  next := 0;
  rbeat := 0;
  undefine wr;
  wr.v := false;
  rready := true;
  armed := false;
  undefine armed_pos;
  timer := 0;
  stuck := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Ownership, a queued sample's lines stay resident and live
invariant "ownership"
  forall k : slot_t do
    queued(k) ->
    forall ln : lane_t do
      owned(fifo[slot_of(k)].req[ln])
    end
  end
  &
  (bank_req.v ->
    forall ln : lane_t do
      owned(bank_req.req[ln])
    end);

invariant "pending line live"
  forall e : ent_t do
    tracker[e].v ->
    (valid[tracker[e].line] & live[tracker[e].line] &
     tag_now(tracker[e].line) = tracker[e].tag & in_window(tracker[e].seq))
  end;

invariant "window counts the tracker"
  sdist(next, oldest) =
    (tracker[0].v ? 1 : 0) + (tracker[1].v ? 1 : 0);

invariant "one entry per line"
  !(tracker[0].v & tracker[1].v & tracker[0].line = tracker[1].line);

-- No sample reads as ready while its fill is outstanding
invariant "no early release"
  forall k : slot_t do
    queued(k) ->
    ((fifo[slot_of(k)].waits & !in_window(fifo[slot_of(k)].seq)) ->
      fifo[slot_of(k)].done)
  end;

-- A completed number never reads as outstanding
invariant "sequence numbers do not alias"
  forall k : slot_t do
    queued(k) ->
    ((fifo[slot_of(k)].waits & fifo[slot_of(k)].done) ->
      !in_window(fifo[slot_of(k)].seq))
  end;
