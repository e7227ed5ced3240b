-- ============================================================================
-- slot_protocol.m : slot and page messages between spine, partitions, L1
-- ============================================================================

-- Slots hold CAPACITY positions instead of 32, so a warp of two lanes can
-- complete a slot and open the next one. A thread is its bucket and its
-- spill sequence number, which the SM checks on refill.

const
  NUM_BUCKETS : 2;
  NUM_SLOTS   : 2;
  NUM_PAGES   : 2;
  CAPACITY    : 2;
  THREADS     : 4;
  WARP_LANES  : 2;
  WRITE_DEPTH : 8;
  FIFO_DEPTH  : 2;
  PLACE_DEPTH : 4;

type
  bucket_t : 0..NUM_BUCKETS-1;
  slot_t   : 0..NUM_SLOTS-1;
  page_t   : 0..NUM_PAGES-1;
  pos_t    : 0..CAPACITY-1;
  fill_t   : 0..CAPACITY;
  seq_t    : 0..THREADS-1;
  count_t  : 0..THREADS;
  lane_t   : 0..WARP_LANES-1;

  thread_t : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : seq_t;
  end;

  -- spine to partition, in order through the spill pipeline
  write_kind_t : enum { SPILL_WRITE, RELOAD_WRITE, RELOAD_DONE, READY_MARK };
  write_t : record
    kind   : write_kind_t;
    slot   : slot_t;
    pos    : pos_t;
    thread : thread_t;
    count  : fill_t;
  end;

  -- scheduler ready queue entry
  job_t : record
    slot   : slot_t;
    bucket : bucket_t;
    count  : fill_t;
  end;

  -- allocator to overflow engine
  ovf_kind_t : enum { EVICT, RELOAD };
  ovf_t : record
    kind   : ovf_kind_t;
    slot   : slot_t;
    bucket : bucket_t;
    count  : fill_t;
  end;

  -- overflow engine to allocator
  status_kind_t : enum { CHAIN, RELOAD_DATA };
  status_t : record
    kind   : status_kind_t;
    slot   : slot_t;
    bucket : bucket_t;
    count  : fill_t;
    data   : array [pos_t] of thread_t;
  end;

  refill_t : record
    bucket : bucket_t;
    count  : fill_t;
    data   : array [pos_t] of thread_t;
  end;

  slot_phase_t : enum { FREE, OPEN, CLOSED, MARKED, QUEUED, EVICTING, RELEASING };
  page_phase_t : enum { PAGE_FREE, PAGE_WRITING, PAGE_HELD, PAGE_READING };

var
  -- SM
  spilled      : array [bucket_t] of count_t;
  returned     : array [bucket_t] of count_t;
  warp         : array [lane_t] of thread_t;
  warp_pending : boolean;
  stopped      : boolean;

  -- allocator
  open_slot    : array [bucket_t] of record valid : boolean; slot : slot_t; end;
  head_count   : array [bucket_t] of fill_t;
  page_pending : array [bucket_t] of boolean;
  slot_phase   : array [slot_t] of slot_phase_t;
  slot_bucket  : array [slot_t] of bucket_t;
  slot_fill    : array [slot_t] of fill_t;
  reloading    : array [slot_t] of boolean;
  in_flight    : array [slot_t] of 0..WRITE_DEPTH;
  to_place     : boolean;
  draining     : boolean;
  drain_done   : boolean;

  -- channels
  writes       : array [0..WRITE_DEPTH-1] of write_t;
  write_count  : 0..WRITE_DEPTH;
  placing      : array [0..PLACE_DEPTH-1] of write_t;
  place_count  : 0..PLACE_DEPTH;
  ovf_queue    : array [0..FIFO_DEPTH-1] of ovf_t;
  ovf_count    : 0..FIFO_DEPTH;
  status_queue : array [0..FIFO_DEPTH-1] of status_t;
  status_count : 0..FIFO_DEPTH;
  released     : array [slot_t] of boolean;
  refills      : array [0..NUM_SLOTS-1] of refill_t;
  refill_count : 0..NUM_SLOTS;

  -- partition records
  record_data  : array [slot_t] of array [pos_t] of thread_t;

  -- refill scheduler
  ready_queue  : array [0..NUM_SLOTS-1] of job_t;
  ready_count  : 0..NUM_SLOTS;
  evict_job    : record valid : boolean; slot : slot_t; page : page_t; count : fill_t; end;

  -- overflow engine and L1
  page_phase   : array [page_t] of page_phase_t;
  page_bucket  : array [page_t] of bucket_t;
  page_count   : array [page_t] of fill_t;
  page_data    : array [page_t] of array [pos_t] of thread_t;
  chain        : array [bucket_t] of record valid : boolean; page : page_t; end;

-- ============================================================================
-- Functions
-- ============================================================================

-- While a warp is allocated its writes and ready marks wait in placing, in
-- order, and count as in flight from then on. Placement sends them.
procedure push_entry(w : write_t);
begin
  if to_place then
    assert place_count < PLACE_DEPTH "placement overflow";
    placing[place_count] := w;
    place_count := place_count + 1;
  else
    assert write_count < WRITE_DEPTH "spill pipeline overflow";
    writes[write_count] := w;
    write_count := write_count + 1;
  endif;
  in_flight[w.slot] := in_flight[w.slot] + 1;
end;

procedure push_write(kind : write_kind_t; s : slot_t; p : pos_t; t : thread_t);
var
  w : write_t;
begin
  undefine w;
  w.kind := kind;
  w.slot := s;
  w.pos := p;
  w.thread := t;
  push_entry(w);
end;

procedure push_control(kind : write_kind_t; s : slot_t; c : fill_t);
var
  w : write_t;
begin
  undefine w;
  w.kind := kind;
  w.slot := s;
  if kind = READY_MARK then
    w.count := c;
  endif;
  push_entry(w);
end;

function placing_slot(s : slot_t) : boolean;
begin
  for i : 0..PLACE_DEPTH-1 do
    if i < place_count then
      if placing[i].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push_ovf(kind : ovf_kind_t; s : slot_t; b : bucket_t; c : fill_t);
begin
  assert ovf_count < FIFO_DEPTH "overflow request queue overflow";
  undefine ovf_queue[ovf_count];
  ovf_queue[ovf_count].kind := kind;
  ovf_queue[ovf_count].slot := s;
  ovf_queue[ovf_count].bucket := b;
  if kind = EVICT then
    ovf_queue[ovf_count].count := c;
  endif;
  ovf_count := ovf_count + 1;
end;

procedure free_slot_state(s : slot_t);
begin
  slot_phase[s] := FREE;
  undefine slot_bucket[s];
  undefine slot_fill[s];
  reloading[s] := false;
end;

function free_slots() : 0..NUM_SLOTS;
var
  n : 0..NUM_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot_phase[s] = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_pages() : 0..NUM_PAGES;
var
  n : 0..NUM_PAGES;
begin
  n := 0;
  for p : page_t do
    if page_phase[p] = PAGE_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Slots the pending warp must open
function slots_needed() : 0..WARP_LANES;
var
  n     : 0..WARP_LANES;
  fill  : array [bucket_t] of fill_t;
  valid : array [bucket_t] of boolean;
  heads : array [bucket_t] of fill_t;
begin
  heads := head_count;
  n := 0;
  for b : bucket_t do
    valid[b] := open_slot[b].valid;
    if valid[b] then
      fill[b] := slot_fill[open_slot[b].slot];
    else
      fill[b] := 0;
    endif;
  endfor;
  for l : lane_t do
    if warp[l].valid then
      if !valid[warp[l].bucket] then
        n := n + 1;
        valid[warp[l].bucket] := true;
        fill[warp[l].bucket] := heads[warp[l].bucket];
        heads[warp[l].bucket] := 0;
      endif;
      fill[warp[l].bucket] := fill[warp[l].bucket] + 1;
      if fill[warp[l].bucket] = CAPACITY then
        valid[warp[l].bucket] := false;
      endif;
    endif;
  endfor;
  return n;
end;

-- A slot waits behind an older reloading slot of its bucket, because the
-- reload carries that bucket's oldest threads.
procedure close_slot(s : slot_t);
begin
  if exists t : slot_t do reloading[t] & slot_bucket[t] = slot_bucket[s] endexists then
    slot_phase[s] := CLOSED;
  else
    push_control(READY_MARK, s, slot_fill[s]);
    slot_phase[s] := MARKED;
  endif;
end;

procedure open_new_slot(b : bucket_t; start : fill_t);
var
  chosen : boolean;
begin
  chosen := false;
  for s : slot_t do
    if !chosen & slot_phase[s] = FREE then
      chosen := true;
      slot_phase[s] := OPEN;
      slot_bucket[s] := b;
      slot_fill[s] := start;
      open_slot[b].valid := true;
      open_slot[b].slot := s;
      if start > 0 then
        -- The head page is claimed here, so a second slot opened in the same
        -- warp starts at 0 and the page is reloaded once.
        reloading[s] := true;
        head_count[b] := 0;
        push_ovf(RELOAD, s, b, 0);
      endif;
    endif;
  endfor;
  assert chosen "no free slot to open";
end;

-- The allocator sees the last reload pair reach the partition in spill order.
-- A slot closed by a warp that is not yet placed is marked behind that
-- warp's writes, as the ready list holds it until the warp has passed.
procedure reload_finished(s : slot_t);
begin
  if !reloading[s] then
    error "reload end for a slot that is not reloading";
  endif;
  reloading[s] := false;
  if slot_phase[s] = CLOSED then
    to_place := placing_slot(s);
    push_control(READY_MARK, s, slot_fill[s]);
    to_place := false;
    slot_phase[s] := MARKED;
  endif;
  for t : slot_t do
    if slot_phase[t] = CLOSED & !reloading[t] & slot_bucket[t] = slot_bucket[s] then
      to_place := placing_slot(t);
      push_control(READY_MARK, t, slot_fill[t]);
      to_place := false;
      slot_phase[t] := MARKED;
    endif;
  endfor;
end;

-- ============================================================================
-- SM
-- ============================================================================

ruleset b0 : bucket_t; b1 : bucket_t; lanes : 1..WARP_LANES do
rule "sm spill warp"
  !warp_pending & !stopped & !draining &
  (lanes = 1 -> b1 = 0) &
  spilled[b0] < THREADS &
  (lanes = 2 -> spilled[b1] + (b0 = b1 ? 1 : 0) < THREADS)
==>
begin
  undefine warp;
  warp[0].valid := true;
  warp[0].bucket := b0;
  warp[0].seq := spilled[b0];
  spilled[b0] := spilled[b0] + 1;
  warp[1].valid := false;
  if lanes = 2 then
    warp[1].valid := true;
    warp[1].bucket := b1;
    warp[1].seq := spilled[b1];
    spilled[b1] := spilled[b1] + 1;
  endif;
  warp_pending := true;
end;
end;

rule "sm drain"
  !warp_pending & !stopped & place_count = 0 & write_count + NUM_BUCKETS <= WRITE_DEPTH - NUM_SLOTS
==>
begin
  stopped := true;
  draining := true;
  for b : bucket_t do
    if open_slot[b].valid then
      close_slot(open_slot[b].slot);
      open_slot[b].valid := false;
      undefine open_slot[b].slot;
    endif;
  endfor;
end;

rule "sm refill"
  refill_count > 0
==>
var
  r : refill_t;
begin
  r := refills[0];
  for i : 0..NUM_SLOTS-2 do
    if i + 1 < refill_count then
      refills[i] := refills[i + 1];
    endif;
  endfor;
  refill_count := refill_count - 1;
  undefine refills[refill_count];
  for p : pos_t do
    if p < r.count then
      if !r.data[p].valid | r.data[p].bucket != r.bucket then
        error "refill position without a thread of its bucket";
      endif;
      if r.data[p].seq != returned[r.bucket] then
        error "refill out of bucket order";
      endif;
      returned[r.bucket] := returned[r.bucket] + 1;
    endif;
  endfor;
end;

rule "sm finished"
  stopped & drain_done & refill_count = 0
==>
begin
end;

-- ============================================================================
-- Allocator
-- ============================================================================

rule "allocate warp"
  warp_pending & place_count = 0 & slots_needed() <= free_slots() &
  write_count + 2 * WARP_LANES <= WRITE_DEPTH - NUM_SLOTS &
  forall l : lane_t do
    warp[l].valid -> !page_pending[warp[l].bucket]
  endforall
==>
var
  b : bucket_t;
  s : slot_t;
begin
  to_place := true;
  for l : lane_t do
    if warp[l].valid then
      b := warp[l].bucket;
      if !open_slot[b].valid then
        open_new_slot(b, head_count[b]);
      endif;
      s := open_slot[b].slot;
      push_write(SPILL_WRITE, s, slot_fill[s], warp[l]);
      slot_fill[s] := slot_fill[s] + 1;
      if slot_fill[s] = CAPACITY then
        close_slot(s);
        open_slot[b].valid := false;
        undefine open_slot[b].slot;
      endif;
    endif;
  endfor;
  undefine warp;
  for l : lane_t do
    warp[l].valid := false;
  endfor;
  warp_pending := false;
  to_place := false;
end;

rule "place warp"
  place_count > 0 & write_count + place_count <= WRITE_DEPTH
==>
begin
  for i : 0..PLACE_DEPTH-1 do
    if i < place_count then
      writes[write_count] := placing[i];
      write_count := write_count + 1;
    endif;
  endfor;
  undefine placing;
  place_count := 0;
end;

-- Any idle partial slot may be chosen, which covers the oldest one and a
-- registered pick that an older slot has passed since. The victim is picked
-- in the cycle in which the allocation finds no free slot and evicted in the
-- next, so a slot released meanwhile may leave one free, which costs only a
-- page.
ruleset s : slot_t do
rule "make room"
  warp_pending & slots_needed() > 0 & slots_needed() + 1 > free_slots() & write_count < WRITE_DEPTH - NUM_SLOTS &
  slot_phase[s] = OPEN & !reloading[s] & in_flight[s] = 0 &
  !exists l : lane_t do warp[l].valid & warp[l].bucket = slot_bucket[s] endexists
==>
var
  b : bucket_t;
begin
  b := slot_bucket[s];
  open_slot[b].valid := false;
  undefine open_slot[b].slot;
  if free_pages() > 0 & ovf_count = 0 then
    slot_phase[s] := EVICTING;
    page_pending[b] := true;
    push_ovf(EVICT, s, b, slot_fill[s]);
  else
    close_slot(s);
  endif;
end;
end;

ruleset b : bucket_t do
rule "drain reload page"
  draining & !drain_done & head_count[b] > 0 & !page_pending[b] & free_slots() > 0
==>
var
  s : slot_t;
begin
  open_new_slot(b, head_count[b]);
  s := open_slot[b].slot;
  open_slot[b].valid := false;
  undefine open_slot[b].slot;
  slot_phase[s] := CLOSED;
end;
end;

rule "drain done"
  draining & !drain_done &
  forall b : bucket_t do head_count[b] = 0 & !page_pending[b] endforall &
  forall s : slot_t do slot_phase[s] != CLOSED & !reloading[s] endforall &
  ovf_count = 0 & status_count = 0 &
  forall p : page_t do page_phase[p] = PAGE_FREE endforall
==>
begin
  drain_done := true;
end;

rule "allocator status"
  status_count > 0 & write_count + CAPACITY + 1 <= WRITE_DEPTH - NUM_SLOTS
==>
var
  m : status_t;
begin
  m := status_queue[0];
  for i : 0..FIFO_DEPTH-2 do
    if i + 1 < status_count then
      status_queue[i] := status_queue[i + 1];
    endif;
  endfor;
  status_count := status_count - 1;
  undefine status_queue[status_count];
  if m.kind = CHAIN then
    if !page_pending[m.bucket] then
      error "chain for a bucket without an eviction";
    endif;
    page_pending[m.bucket] := false;
    head_count[m.bucket] := m.count;
  else
    if !reloading[m.slot] then
      error "reload data for a slot that is not reloading";
    endif;
    for p : pos_t do
      if p < m.count then
        push_write(RELOAD_WRITE, m.slot, p, m.data[p]);
      endif;
    endfor;
    push_control(RELOAD_DONE, m.slot, 0);
  endif;
end;

ruleset s : slot_t do
rule "allocator release"
  released[s]
==>
begin
  released[s] := false;
  if slot_phase[s] != RELEASING then
    error "release of a slot that was not read";
  endif;
  free_slot_state(s);
end;
end;

-- ============================================================================
-- Partition
-- ============================================================================

rule "partition write"
  write_count > 0
==>
var
  w : write_t;
begin
  w := writes[0];
  for i : 0..WRITE_DEPTH-2 do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
  in_flight[w.slot] := in_flight[w.slot] - 1;
  switch w.kind
  case SPILL_WRITE, RELOAD_WRITE:
    if record_data[w.slot][w.pos].valid then
      error "write over a live thread";
    endif;
    record_data[w.slot][w.pos] := w.thread;
  case RELOAD_DONE:
    reload_finished(w.slot);
  case READY_MARK:
    if slot_phase[w.slot] != MARKED then
      error "ready mark for a slot that was not closed";
    endif;
    slot_phase[w.slot] := QUEUED;
    ready_queue[ready_count].slot := w.slot;
    ready_queue[ready_count].bucket := slot_bucket[w.slot];
    ready_queue[ready_count].count := w.count;
    ready_count := ready_count + 1;
  endswitch;
end;

-- ============================================================================
-- Refill scheduler
-- ============================================================================

rule "grant refill"
  ready_count > 0 & refill_count < NUM_SLOTS
==>
var
  j : job_t;
  r : refill_t;
begin
  j := ready_queue[0];
  for i : 0..NUM_SLOTS-2 do
    if i + 1 < ready_count then
      ready_queue[i] := ready_queue[i + 1];
    endif;
  endfor;
  ready_count := ready_count - 1;
  undefine ready_queue[ready_count];
  if slot_phase[j.slot] != QUEUED then
    error "grant of a slot that is not queued";
  endif;
  undefine r;
  r.bucket := j.bucket;
  r.count := j.count;
  for p : pos_t do
    if p < j.count then
      r.data[p] := record_data[j.slot][p];
    endif;
    undefine record_data[j.slot][p];
    record_data[j.slot][p].valid := false;
  endfor;
  refills[refill_count] := r;
  refill_count := refill_count + 1;
  slot_phase[j.slot] := RELEASING;
  released[j.slot] := true;
end;

rule "grant eviction read"
  evict_job.valid
==>
var
  s : slot_t;
  p : page_t;
begin
  s := evict_job.slot;
  p := evict_job.page;
  if slot_phase[s] != EVICTING | page_phase[p] != PAGE_WRITING then
    error "eviction read out of turn";
  endif;
  for i : pos_t do
    if i < evict_job.count & !record_data[s][i].valid then
      error "eviction of an empty position";
    endif;
    page_data[p][i] := record_data[s][i];
    undefine record_data[s][i];
    record_data[s][i].valid := false;
  endfor;
  page_phase[p] := PAGE_HELD;
  undefine evict_job;
  evict_job.valid := false;
  slot_phase[s] := RELEASING;
  released[s] := true;
end;

-- ============================================================================
-- Overflow engine
-- ============================================================================

rule "overflow request"
  ovf_count > 0 &
  (ovf_queue[0].kind = EVICT -> !evict_job.valid & status_count < FIFO_DEPTH) &
  (ovf_queue[0].kind = RELOAD -> status_count < FIFO_DEPTH &
     chain[ovf_queue[0].bucket].valid &
     page_phase[chain[ovf_queue[0].bucket].page] = PAGE_HELD)
==>
var
  m : ovf_t;
  p : page_t;
  chosen : boolean;
begin
  m := ovf_queue[0];
  for i : 0..FIFO_DEPTH-2 do
    if i + 1 < ovf_count then
      ovf_queue[i] := ovf_queue[i + 1];
    endif;
  endfor;
  ovf_count := ovf_count - 1;
  undefine ovf_queue[ovf_count];
  if m.kind = EVICT then
    if chain[m.bucket].valid then
      error "second page in a bucket chain";
    endif;
    chosen := false;
    for q : page_t do
      if !chosen & page_phase[q] = PAGE_FREE then
        chosen := true;
        p := q;
      endif;
    endfor;
    if !chosen then
      error "eviction without a free page";
    endif;
    page_phase[p] := PAGE_WRITING;
    page_bucket[p] := m.bucket;
    page_count[p] := m.count;
    chain[m.bucket].valid := true;
    chain[m.bucket].page := p;
    evict_job.valid := true;
    evict_job.slot := m.slot;
    evict_job.page := p;
    evict_job.count := m.count;
    undefine status_queue[status_count];
    status_queue[status_count].kind := CHAIN;
    status_queue[status_count].bucket := m.bucket;
    status_queue[status_count].count := m.count;
    status_count := status_count + 1;
  else
    p := chain[m.bucket].page;
    if page_bucket[p] != m.bucket then
      error "reload of another bucket's page";
    endif;
    undefine status_queue[status_count];
    status_queue[status_count].kind := RELOAD_DATA;
    status_queue[status_count].slot := m.slot;
    status_queue[status_count].count := page_count[p];
    status_queue[status_count].data := page_data[p];
    status_count := status_count + 1;
    undefine page_data[p];
    undefine page_bucket[p];
    undefine page_count[p];
    page_phase[p] := PAGE_FREE;
    chain[m.bucket].valid := false;
    undefine chain[m.bucket].page;
  endif;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  undefine warp;
  for l : lane_t do
    warp[l].valid := false;
  endfor;
  warp_pending := false;
  stopped := false;
  for b : bucket_t do
    spilled[b] := 0;
    returned[b] := 0;
    open_slot[b].valid := false;
    undefine open_slot[b].slot;
    head_count[b] := 0;
    page_pending[b] := false;
    chain[b].valid := false;
    undefine chain[b].page;
  endfor;
  for s : slot_t do
    free_slot_state(s);
    in_flight[s] := 0;
    released[s] := false;
    for p : pos_t do
      undefine record_data[s][p];
      record_data[s][p].valid := false;
    endfor;
  endfor;
  draining := false;
  drain_done := false;
  undefine writes;
  write_count := 0;
  undefine placing;
  place_count := 0;
  to_place := false;
  undefine ovf_queue;
  ovf_count := 0;
  undefine status_queue;
  status_count := 0;
  undefine refills;
  refill_count := 0;
  undefine ready_queue;
  ready_count := 0;
  undefine evict_job;
  evict_job.valid := false;
  for p : page_t do
    page_phase[p] := PAGE_FREE;
    undefine page_bucket[p];
    undefine page_count[p];
    undefine page_data[p];
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "slot has one owner"
  forall s : slot_t do
    (exists b : bucket_t do open_slot[b].valid & open_slot[b].slot = s endexists
      -> slot_phase[s] = OPEN)
    & forall b1 : bucket_t do forall b2 : bucket_t do
        (b1 != b2 & open_slot[b1].valid & open_slot[b2].valid) -> open_slot[b1].slot != open_slot[b2].slot
      endforall endforall
  endforall;

invariant "free slot holds no thread"
  forall s : slot_t do
    slot_phase[s] = FREE -> (in_flight[s] = 0 & forall p : pos_t do !record_data[s][p].valid endforall)
  endforall;

invariant "page has one owner"
  forall p : page_t do
    page_phase[p] != PAGE_FREE ->
      exists b : bucket_t do chain[b].valid & chain[b].page = p endexists
  endforall;

invariant "open slot beside an unclaimed page"
  forall b : bucket_t do
    !(open_slot[b].valid & (page_pending[b] | head_count[b] > 0))
  endforall;

invariant "drain returns every thread"
  (drain_done & refill_count = 0 & ready_count = 0 & write_count = 0 & !evict_job.valid &
   forall s : slot_t do slot_phase[s] = FREE | slot_phase[s] = RELEASING endforall)
  -> forall b : bucket_t do returned[b] = spilled[b] endforall;
