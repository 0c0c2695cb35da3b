-- ============================================================================
-- word_reuse.m  Cycle model of tag and data word reuse
-- ============================================================================

-- Sizes
const
  LINES       : 2;                 -- line l is word l of both banks
  TAGS        : 2;
  REQUESTS    : 3;                 -- line 0 with either tag, line 1 with tag 0
  ENTRIES     : 1;                 -- tracker entries
  SEQS        : 2;                 -- one more bit than ENTRIES needs
  SLOTS       : 2;                 -- request FIFO slots
  EPOCH_SLOTS : 1;
  PTRS        : 2 * SLOTS;         -- FIFO pointers with the wrap bit
  EPOCHS      : PTRS / EPOCH_SLOTS;
  PATIENCE    : 6;                 -- cycles without progress in a fair run
  CONTENTS    : LINES * TAGS;      -- data word contents, one per line and tag

type
  line_t  : 0..LINES-1;
  tag_t   : 0..TAGS-1;
  ent_t   : 0..ENTRIES-1;
  seq_t   : 0..SEQS-1;
  slot_t  : 0..SLOTS-1;
  ptr_t   : 0..PTRS-1;
  epoch_t : 0..EPOCHS-1;
  lane_t  : 0..REQUESTS-1;
  word_t  : 0..CONTENTS-1;
  wait_t  : 0..PATIENCE;

  -- Unsplit pair, or the first or second slot of a split pair
  part_t  : enum { whole, first, second };

  request : record
    line : line_t;
    tag  : tag_t;
  end;

  coord_reg : record                   -- stage 0
    v    : boolean;
    req  : request;
    part : part_t;
    more : boolean;                    -- lane 1 of a split pair follows
    rest : request;
  end;

  lookup_reg : record                  -- stage 1
    v       : boolean;
    req     : request;
    part    : part_t;
    read    : boolean;                 -- read the tag bank to enter
    fwd     : boolean;                 -- a tag allocated in the cycle of the read
    fwd_tag : tag_t;
  end;

  decide_reg : record                  -- stage 2
    v    : boolean;
    req  : request;
    part : part_t;
  end;

  fifo_record : record
    req  : request;
    part : part_t;
    seq  : seq_t;                      -- newest fill at its commit
    pos  : ptr_t;                      -- FIFO pointer at the write
  end;

  fill : record
    v    : boolean;
    line : line_t;
    tag  : tag_t;
    seq  : seq_t;
  end;

  tag_write : record
    v    : boolean;
    word : line_t;
    tag  : tag_t;
  end;

  beat_reg : record
    v    : boolean;
    line : line_t;
    tag  : tag_t;
  end;

var
  -- Tag pipeline
  coord         : coord_reg;
  lookup        : lookup_reg;
  decide        : decide_reg;
  last_known    : boolean;
  last_word     : line_t;

  -- Tag bank, one line column per word
  tag_sram      : array [line_t] of tag_t;
  tag_out       : tag_t;               -- macro output
  tag_wr        : tag_write;
  tag_data      : tag_t;               -- stage-2 tag data register
  row_valid     : boolean;
  overlay       : boolean;
  overlay_tag   : tag_t;
  valid         : array [line_t] of boolean;

  -- Line-use table
  live          : array [line_t] of boolean;
  epoch         : array [line_t] of epoch_t;

  -- Miss tracker
  tracker       : array [ent_t] of fill;
  oldest        : seq_t;
  next          : seq_t;

  -- Request FIFO
  fifo          : array [slot_t] of fifo_record;
  wp            : ptr_t;
  hp            : ptr_t;

  -- Fill unit and data bank
  wr            : beat_reg;
  read_priority : boolean;
  data          : array [line_t] of word_t;
  data_out      : word_t;              -- macro output
  held          : boolean;             -- data_out serves a read of held_word
  held_word     : line_t;

  stuck         : wait_t;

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

function code(l : line_t; t : tag_t) : word_t;
begin
  return l * TAGS + t;
end;

-- Tag and valid bit count as written at allocation
function tag_now(l : line_t) : tag_t;
begin
  if tag_wr.v then
    if tag_wr.word = l then
      return tag_wr.tag;
    endif;
  endif;
  return tag_sram[l];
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

procedure cycle(rvalid : boolean; room : boolean);
var
  full      : boolean;
  fifo_room : boolean;
  head      : slot_t;
  candidate : boolean;
  conflict  : boolean;
  issue     : boolean;
  write_go  : boolean;
  found     : boolean;
  reuse     : boolean;
  old_hp    : ptr_t;
  hit       : boolean;
  alloc     : boolean;
  commit    : boolean;
  accept2   : boolean;
  accept1   : boolean;
  load2     : boolean;
  need      : boolean;
  port_free : boolean;
  tag_read  : boolean;
  fwd_now   : boolean;
  fwd_tag   : tag_t;
  advance   : boolean;
  fair      : boolean;
  busy      : boolean;
begin
  -- Registered tracker and FIFO state
  full := forall e : ent_t do tracker[e].v end;
  fifo_room := pdist(wp, hp) < SLOTS;

  -- Bank arbitration. A fill write wins unless the read lost the previous
  -- cycle or is the second slot of a split pair after its first.
  candidate := false;
  if pdist(wp, hp) > 0 then
    head := hp % SLOTS;
    if !in_window(fifo[head].seq) & (fifo[head].part = second | room) then
      candidate := true;
    endif;
  endif;
  conflict := candidate & wr.v;
  issue := candidate & (!conflict | read_priority);
  write_go := wr.v & !issue;
  if issue then
    read_priority := fifo[head].part = first;
  elsif conflict then
    read_priority := true;
  endif;

  -- Fill write, the last beat releases the fill. The macro output stays as
  -- last read, and only a write to the held word ends its reuse.
  if write_go then
    data[wr.line] := code(wr.line, wr.tag);
    if held then
      if held_word = wr.line then
        held := false;
        undefine held_word;
      endif;
    endif;
    found := false;
    for e : ent_t do
      if tracker[e].v then
        if tracker[e].seq = oldest then
          assert tracker[e].line = wr.line & tracker[e].tag = wr.tag "fill: beat for another line";
          found := true;
          undefine tracker[e];
          tracker[e].v := false;
        endif;
      endif;
    endfor;
    assert found "order: fill written with no oldest entry";
    oldest := (oldest + 1) % SEQS;
    undefine wr;
    wr.v := false;
  endif;

  -- Bank read, or the macro left disabled for the held word
  old_hp := hp;
  if issue then
    alias s : fifo[head] do
      assert s.pos = hp "order: samples leave out of lookup order";
      reuse := false;
      if held then
        reuse := held_word = s.req.line;
      endif;
      if !reuse then
        if isundefined(data[s.req.line]) then
          undefine data_out;
        else
          data_out := data[s.req.line];
        endif;
        held := true;
        held_word := s.req.line;
      endif;
      assert !isundefined(data_out) & data_out = code(s.req.line, s.req.tag)
        "data: sample does not get its line as filled";
    end;
    undefine fifo[head];
    hp := (hp + 1) % PTRS;
  endif;

  -- R beat of the oldest fill into the write register
  if rvalid & !wr.v then
    for e : ent_t do
      if tracker[e].v then
        if tracker[e].seq = oldest then
          wr.v := true;
          wr.line := tracker[e].line;
          wr.tag := tracker[e].tag;
        endif;
      endif;
    endfor;
  endif;

  -- Stage-2 decision, the overlay takes precedence over the register
  alloc := false;
  commit := false;
  if decide.v then
    if overlay then
      hit := overlay_tag = decide.req.tag;
    elsif row_valid then
      hit := tag_data = decide.req.tag;
    else
      hit := false;
    endif;
    alloc := !hit & !live[decide.req.line] & !full;
    commit := fifo_room & (hit | alloc);
  endif;
  accept2 := !decide.v | commit;
  accept1 := !lookup.v | accept2;
  load2 := lookup.v & accept2;

  -- Tag read of stage 0. It may repeat until the slot advances, and waits
  -- for a tag write and while stage 1 is held with the macro output still
  -- to capture. A read in the cycle of an allocation to its word misses
  -- that tag, which the slot takes along as a forwarded tag.
  need := false;
  if coord.v then
    need := true;
    if last_known then
      need := coord.req.line != last_word;
    endif;
  endif;
  port_free := !tag_wr.v & !(lookup.v & lookup.read & !accept2);
  tag_read := need & port_free;
  advance := coord.v & (!need | port_free) & accept1;
  fwd_now := false;
  undefine fwd_tag;
  if tag_read & alloc then
    if decide.req.line = coord.req.line then
      fwd_now := true;
      fwd_tag := decide.req.tag;
    endif;
  endif;

  -- Stage-2 tag registers
  if load2 & lookup.read then
    tag_data := tag_out;
    row_valid := valid[lookup.req.line];
    overlay := lookup.fwd;
    if lookup.fwd then
      overlay_tag := lookup.fwd_tag;
    else
      undefine overlay_tag;
    endif;
  elsif alloc then
    overlay := true;
    overlay_tag := decide.req.tag;
  endif;

  -- Allocation, never of a line that holds the tag already
  if alloc then
    assert !(valid[decide.req.line] & tag_now(decide.req.line) = decide.req.tag)
      "fill: allocation of a line that is resident with its tag";
    found := false;
    for e : ent_t do
      if !found & !tracker[e].v then
        found := true;
        tracker[e].v := true;
        tracker[e].line := decide.req.line;
        tracker[e].tag := decide.req.tag;
        tracker[e].seq := next;
      endif;
    endfor;
    assert found "tracker: allocation with no free entry";
    next := (next + 1) % SEQS;
    valid[decide.req.line] := true;
  endif;

  -- FIFO write
  if commit then
    alias s : fifo[wp % SLOTS] do
      s.req := decide.req;
      s.part := decide.part;
      s.seq := (next + SEQS - 1) % SEQS;
      s.pos := wp;
    end;
    live[decide.req.line] := true;
    epoch[decide.req.line] := ptr_epoch(wp);
    wp := (wp + 1) % PTRS;
  endif;

  -- Tag macro at the clock edge, the output changes only on a read
  if tag_wr.v then
    tag_sram[tag_wr.word] := tag_wr.tag;
  elsif tag_read then
    tag_out := tag_sram[coord.req.line];
  endif;
  undefine tag_wr;
  tag_wr.v := false;
  if alloc then
    tag_wr.v := true;
    tag_wr.word := decide.req.line;
    tag_wr.tag := decide.req.tag;
  endif;

  -- Stage moves
  if commit then
    undefine decide;
    decide.v := false;
  endif;
  if load2 then
    decide.v := true;
    decide.req := lookup.req;
    decide.part := lookup.part;
    undefine lookup;
    lookup.v := false;
  endif;
  if advance then
    lookup.v := true;
    lookup.req := coord.req;
    lookup.part := coord.part;
    lookup.read := need;
    lookup.fwd := fwd_now;
    if fwd_now then
      lookup.fwd_tag := fwd_tag;
    else
      undefine lookup.fwd_tag;
    endif;
    last_known := true;
    last_word := coord.req.line;
    if coord.more then
      coord.req := coord.rest;
      coord.part := second;
      coord.more := false;
      undefine coord.rest;
    else
      undefine coord;
      coord.v := false;
    endif;
  endif;

  -- Live bits, epoch left and nothing live
  if issue & ptr_epoch(hp) != ptr_epoch(old_hp) then
    for l : line_t do
      if live[l] then
        if epoch[l] = ptr_epoch(old_hp) then
          live[l] := false;
          undefine epoch[l];
        endif;
      endif;
    endfor;
  endif;
  if hp = wp then
    for l : line_t do
      live[l] := false;
      undefine epoch[l];
    endfor;
  endif;

  -- Macro outputs and tag registers that no later compare can read are
  -- dropped, which merges states without changing any check
  if !(lookup.v & lookup.read) then
    undefine tag_out;
  endif;
  if overlay then
    row_valid := false;
    undefine tag_data;
  elsif !row_valid then
    undefine tag_data;
  endif;
  if !held then
    undefine data_out;
  endif;

  -- Progress in a fair run, R beats and output room every cycle
  fair := rvalid & room;
  busy := coord.v | lookup.v | decide.v | wp != hp | wr.v |
          exists e : ent_t do tracker[e].v end;
  if fair & busy & !issue & !commit then
    assert stuck < PATIENCE "progress: no sample moves in a fair run";
    stuck := stuck + 1;
  else
    stuck := 0;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- A pair of lanes on one line and tag takes one slot, any other pair is
-- split into two slots, lane 0 first
ruleset code0 : lane_t; code1 : lane_t do
  rule "pair"
    !coord.v
  ==>
  begin
    coord.v := true;
    coord.req.line := code0 / TAGS;
    coord.req.tag := code0 % TAGS;
    if code0 = code1 then
      coord.part := whole;
      coord.more := false;
    else
      coord.part := first;
      coord.more := true;
      coord.rest.line := code1 / TAGS;
      coord.rest.tag := code1 % TAGS;
    endif;
    stuck := 0;
  end;
end;

ruleset rvalid : boolean; room : boolean do
  rule "cycle"
    true
  ==>
  begin
    cycle(rvalid, room);
  end;
end;

rule "plane start"
  !coord.v & !lookup.v & !decide.v & wp = hp & !wr.v & !tag_wr.v &
  forall e : ent_t do !tracker[e].v end
==>
begin
  for l : line_t do
    valid[l] := false;
  endfor;
  oldest := 0;
  next := 0;
  last_known := false;
  undefine last_word;
  row_valid := false;
  undefine tag_data;
  overlay := false;
  undefine overlay_tag;
  held := false;
  undefine held_word;
  undefine data_out;
end;

startstate "reset"
begin
  undefine coord;
  coord.v := false;
  undefine lookup;
  lookup.v := false;
  undefine decide;
  decide.v := false;
  last_known := false;
  undefine last_word;
  for l : line_t do
    tag_sram[l] := 0;
    valid[l] := false;
    live[l] := false;
    undefine epoch[l];
    undefine data[l];
  endfor;
  undefine tag_out;
  undefine tag_wr;
  tag_wr.v := false;
  undefine tag_data;
  row_valid := false;
  overlay := false;
  undefine overlay_tag;
  for e : ent_t do
    undefine tracker[e];
    tracker[e].v := false;
  endfor;
  oldest := 0;
  next := 0;
  for k : slot_t do
    undefine fifo[k];
  endfor;
  wp := 0;
  hp := 0;
  undefine wr;
  wr.v := false;
  read_priority := false;
  undefine data_out;
  held := false;
  undefine held_word;
  stuck := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Ownership, a queued sample's line stays resident and live
invariant "ownership"
  forall k : slot_t do
    queued(k) ->
    (valid[fifo[slot_of(k)].req.line] & live[fifo[slot_of(k)].req.line] &
     tag_now(fifo[slot_of(k)].req.line) = fifo[slot_of(k)].req.tag)
  end;

-- A pending line is live once its slot has left stage 2
invariant "pending line live"
  forall e : ent_t do
    tracker[e].v ->
    (valid[tracker[e].line] & tag_now(tracker[e].line) = tracker[e].tag &
     in_window(tracker[e].seq) &
     (live[tracker[e].line] | (decide.v & decide.req.line = tracker[e].line)))
  end;

invariant "window counts the tracker"
  sdist(next, oldest) = (tracker[0].v ? 1 : 0);
