-- ============================================================================
-- read_pipeline.m : record write path and refill read pipeline
-- ============================================================================

-- One lane position of one partition, clocked cycle by cycle. The spine
-- side sends pair writes and issues read commands within the interface rules,
-- and every choice it may make is left open.

const
  NUM_SLOTS         : 2;
  NUM_PAIRS         : 2;
  QUEUE_DEPTH       : 2;
  BUFFER_DEPTH      : 2;

  -- Grants that may return old data in the frozen design, counted in cycles
  -- after the slot became ready.
  STALE_WINDOW      : 2;

  -- Registered handshakes between the allocator, the overflow engine and the
  -- refill scheduler delay an eviction read grant by this many cycles at least.
  EVICT_GRANT_DELAY : 2;

  ECO_FORWARD       : false;

type
  slot_t   : 0..NUM_SLOTS-1;
  pair_t   : 0..NUM_PAIRS-1;
  gen_t    : 0..1;
  -- word contents: 0 unknown or not yet arrived, 1 + generation otherwise
  data_t   : 0..2;
  since_t  : 0..3;
  qcount_t : 0..QUEUE_DEPTH;
  bcount_t : 0..BUFFER_DEPTH;
  qindex_t : 0..QUEUE_DEPTH-1;

  phase_t  : enum { FREE, OPEN, QUEUED, READING };
  kind_t   : enum { REFILL, EVICT };

  beat_t : record
    valid : boolean;
    slot  : slot_t;
    pair  : pair_t;
    odd   : boolean;
    data  : data_t;
  end;

  entry_t : record
    valid : boolean;
    slot  : slot_t;
    pair  : pair_t;
    data  : data_t;
  end;

  -- SRAM output for the read buffer, with what the read must return
  word_t : record
    valid    : boolean;
    slot     : slot_t;
    pair     : pair_t;
    data     : data_t;
    expected : data_t;
    evict    : boolean;
    late     : boolean;
  end;

  command_t : record
    valid : boolean;
    slot  : slot_t;
    pair  : pair_t;
  end;

  slot_state_t : record
    phase   : phase_t;
    gen     : gen_t;
    kind    : kind_t;
    written : array [pair_t] of boolean;
    since   : since_t;
    late    : boolean;
  end;

var
  -- spine spill sender and drive register
  send_active  : boolean;
  send_slot    : slot_t;
  send_pair    : pair_t;
  send_odd     : boolean;
  send_last    : pair_t;
  drive        : beat_t;

  -- partition write path, with the even half in the crossbar register
  spill_input  : beat_t;
  crossbar     : beat_t;
  write_queue  : array [qindex_t] of entry_t;
  queue_count  : qcount_t;
  memory       : array [slot_t] of array [pair_t] of data_t;

  -- spine slot table and scheduler
  slots        : array [slot_t] of slot_state_t;
  ready_queue  : array [0..NUM_SLOTS-1] of slot_t;
  ready_count  : 0..NUM_SLOTS;
  read_active  : boolean;
  read_slot    : slot_t;
  read_pair    : pair_t;
  command      : command_t;
  freeze       : boolean;
  open_cycles  : 0..2;

  -- partition read path
  read_input   : command_t;
  freeze_input : boolean;
  sram_output  : word_t;
  buffer_count : bcount_t;
  head_even    : boolean;

  -- observed results
  refill_stale : boolean;
  stale_late   : boolean;
  evict_stale  : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_beat(var beat : beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_command(var cmd : command_t);
begin
  undefine cmd;
  cmd.valid := false;
end;

procedure clear_entry(var entry : entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_word(var word : word_t);
begin
  undefine word;
  word.valid := false;
end;

-- The spine may make a slot ready while the odd beat of its last pair is
-- still at the pins, because that beat carries no register when the spill
-- has an odd register count. The model allows it for every spill.
function slot_in_flight(s : slot_t) : boolean;
begin
  return (send_active & send_slot = s) | (drive.valid & drive.slot = s & !drive.odd);
end;

procedure open_slot(s : slot_t);
begin
  slots[s].gen := 1 - slots[s].gen;
  for p : pair_t do
    slots[s].written[p] := false;
  endfor;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Choices per cycle
--   spill   0 idle, 1 next beat, 2 + slot * NUM_PAIRS + last pair for a new warp
--   ready   0 none, 1 + slot for refill, 1 + NUM_SLOTS + slot for eviction
-- A slot with no thread at this position opens and becomes ready in one step.
-- A slot is released in the cycle after the SRAM captured its last read.
ruleset spill : 0..1 + NUM_SLOTS * NUM_PAIRS; ready : 0..2 * NUM_SLOTS;
        grant : boolean; next_freeze : boolean do
rule "clock"
  (spill = 0 -> send_active = false | send_odd = false) &
  (spill = 1 -> send_active) &
  (spill >= 2 -> !send_active & slots[(spill - 2) / NUM_PAIRS].phase = FREE) &
  (ready != 0 -> slots[(ready - 1) % NUM_SLOTS].phase = OPEN
                 & !slot_in_flight((ready - 1) % NUM_SLOTS)
               | slots[(ready - 1) % NUM_SLOTS].phase = FREE
                 & !(spill >= 2 & (spill - 2) / NUM_PAIRS = (ready - 1) % NUM_SLOTS))
==>
var
  next_drive   : beat_t;
  next_command : command_t;
  head         : slot_t;
  count        : qcount_t;
  value        : data_t;
  next_output  : word_t;
  rs           : slot_t;
  rp           : pair_t;
  start_slot   : slot_t;
  ready_slot   : slot_t;
begin

  -- Spill sender
  clear_beat(next_drive);
  if spill >= 2 then
    start_slot := (spill - 2) / NUM_PAIRS;
    open_slot(start_slot);
    slots[start_slot].phase := OPEN;
    send_active := true;
    send_slot := start_slot;
    send_pair := 0;
    send_odd := false;
    send_last := (spill - 2) % NUM_PAIRS;
  endif;
  if spill != 0 then
    next_drive.valid := true;
    next_drive.slot := send_slot;
    next_drive.pair := send_pair;
    next_drive.odd := send_odd;
    next_drive.data := slots[send_slot].gen + 1;
    if send_odd then
      slots[send_slot].written[send_pair] := true;
      if send_pair = send_last then
        send_active := false;
        undefine send_slot;
        undefine send_pair;
        undefine send_odd;
        undefine send_last;
      else
        send_pair := send_pair + 1;
        send_odd := false;
      endif;
    else
      send_odd := true;
    endif;
  endif;

  -- Ready queue push
  if ready != 0 then
    ready_slot := (ready - 1) % NUM_SLOTS;
    if slots[ready_slot].phase = FREE then
      open_slot(ready_slot);
    endif;
    slots[ready_slot].phase := QUEUED;
    slots[ready_slot].since := 0;
    if ready <= NUM_SLOTS then
      slots[ready_slot].kind := REFILL;
    else
      slots[ready_slot].kind := EVICT;
    endif;
    ready_queue[ready_count] := ready_slot;
    ready_count := ready_count + 1;
  endif;

  -- Read command sequencing
  clear_command(next_command);
  if read_active & open_cycles = 2 & !next_freeze then
    read_pair := read_pair + 1;
    next_command.valid := true;
    next_command.slot := read_slot;
    next_command.pair := read_pair;
    if read_pair = NUM_PAIRS - 1 then
      read_active := false;
    endif;
  endif;

  -- Grant from the ready queue head
  if grant & !read_active & !next_command.valid & open_cycles = 2
     & !next_freeze & ready_count > 0 then
    head := ready_queue[0];
    if slots[head].kind = REFILL | slots[head].since >= EVICT_GRANT_DELAY then
      slots[head].phase := READING;
      slots[head].late := slots[head].since > STALE_WINDOW;
      undefine slots[head].since;
      for i : 0..NUM_SLOTS-2 do
        if i + 1 < ready_count then
          ready_queue[i] := ready_queue[i + 1];
        endif;
      endfor;
      ready_count := ready_count - 1;
      undefine ready_queue[ready_count];
      next_command.valid := true;
      next_command.slot := head;
      next_command.pair := 0;
      read_slot := head;
      read_pair := 0;
      read_active := NUM_PAIRS > 1;
    endif;
  endif;
  if !read_active then
    undefine read_slot;
    undefine read_pair;
  endif;

  -- Read spacing
  -- Two cycles apart is not enough, because a freeze on every other cycle
  -- halves the output rate and overflows the read buffer. Commands are
  -- therefore spaced by two cycles in which the spine drives freeze low.
  if next_command.valid then
    open_cycles := 1;
  elsif !next_freeze & open_cycles < 2 then
    open_cycles := open_cycles + 1;
  endif;

  -- Ready age
  for s : slot_t do
    if slots[s].phase = QUEUED & slots[s].since < 3 & !(ready != 0 & (ready - 1) % NUM_SLOTS = s) then
      slots[s].since := slots[s].since + 1;
    endif;
  endfor;

  -- Read buffer load
  -- The buffer loads one cycle after the SRAM read. With the late change a
  -- pass whose odd beat is in the input register, or whose word waits at the
  -- queue head, replaces the SRAM word. The second queue entry is not
  -- compared, which the invariant on the queue depth covers.
  if sram_output.valid then
    value := sram_output.data;
    if ECO_FORWARD then
      if spill_input.valid & spill_input.odd
         & spill_input.slot = sram_output.slot & spill_input.pair = sram_output.pair then
        value := spill_input.data;
      elsif queue_count > 0
            & write_queue[0].slot = sram_output.slot & write_queue[0].pair = sram_output.pair then
        value := write_queue[0].data;
      endif;
    endif;
    if sram_output.expected != 0 & value != sram_output.expected then
      if sram_output.evict then
        evict_stale := true;
      else
        refill_stale := true;
        if sram_output.late then
          stale_late := true;
        endif;
      endif;
    endif;
  endif;

  -- SRAM port, read before write
  count := queue_count;
  clear_word(next_output);
  if read_input.valid then
    rs := read_input.slot;
    rp := read_input.pair;
    next_output.valid := true;
    next_output.slot := rs;
    next_output.pair := rp;
    next_output.data := memory[rs][rp];
    next_output.evict := slots[rs].kind = EVICT;
    next_output.late := slots[rs].late;
    if slots[rs].written[rp] then
      next_output.expected := slots[rs].gen + 1;
    else
      next_output.expected := 0;
    endif;
    if rp = NUM_PAIRS - 1 then
      slots[rs].phase := FREE;
      undefine slots[rs].kind;
      undefine slots[rs].late;
    endif;
  elsif count > 0 then
    memory[write_queue[0].slot][write_queue[0].pair] := write_queue[0].data;
    for i : 0..QUEUE_DEPTH-2 do
      if write_queue[i + 1].valid then
        write_queue[i] := write_queue[i + 1];
      else
        clear_entry(write_queue[i]);
      endif;
    endfor;
    clear_entry(write_queue[QUEUE_DEPTH - 1]);
    count := count - 1;
  endif;

  -- Crossbar register and write combining
  -- The even half waits in the crossbar register, and the odd half joins it
  -- on its way from the input register into the queue.
  if spill_input.valid then
    if !spill_input.odd then
      crossbar := spill_input;
    else
      assert crossbar.valid & crossbar.slot = spill_input.slot
             & crossbar.pair = spill_input.pair "odd half of another pair";
      assert count < QUEUE_DEPTH "write queue overflow";
      write_queue[count].valid := true;
      write_queue[count].slot := spill_input.slot;
      write_queue[count].pair := spill_input.pair;
      write_queue[count].data := spill_input.data;
      count := count + 1;
      clear_beat(crossbar);
    endif;
  endif;
  queue_count := count;

  -- Refill output register and read buffer
  if !freeze_input & buffer_count > 0 then
    if head_even then
      buffer_count := buffer_count - 1;
      head_even := false;
    else
      head_even := true;
    endif;
  endif;
  if sram_output.valid then
    assert buffer_count < BUFFER_DEPTH "read buffer overflow";
    buffer_count := buffer_count + 1;
  endif;
  sram_output := next_output;

  -- Pipeline registers
  spill_input := drive;
  drive := next_drive;
  read_input := command;
  freeze_input := freeze;
  command := next_command;
  freeze := next_freeze;

end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate "reset"
begin
  undefine send_slot;
  undefine send_pair;
  undefine send_odd;
  undefine send_last;
  send_active := false;
  clear_beat(drive);
  clear_beat(spill_input);
  clear_beat(crossbar);
  for i : qindex_t do
    clear_entry(write_queue[i]);
  endfor;
  queue_count := 0;
  for s : slot_t do
    for p : pair_t do
      memory[s][p] := 0;
    endfor;
    slots[s].phase := FREE;
    slots[s].gen := 0;
    undefine slots[s].kind;
    undefine slots[s].since;
    undefine slots[s].late;
    for p : pair_t do
      slots[s].written[p] := false;
    endfor;
  endfor;
  undefine ready_queue;
  ready_count := 0;
  read_active := false;
  undefine read_slot;
  undefine read_pair;
  clear_command(command);
  clear_command(read_input);
  freeze := false;
  open_cycles := 2;
  freeze_input := false;
  clear_word(sram_output);
  buffer_count := 0;
  head_even := false;
  refill_stale := false;
  stale_late := false;
  evict_stale := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A write waits at most one cycle behind a read, so the second entry of the
-- queue stays empty and the forward compares the head only.
invariant "second write queue entry unused"
  queue_count <= 1;

invariant "eviction reads exact data"
  !evict_stale;

invariant "stale refill data only inside the window"
  !stale_late;

-- Fails in the frozen design and holds with the forward from the write queue.
invariant "refill reads exact data"
  !refill_stale;
