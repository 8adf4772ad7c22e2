-- ============================================================================
-- pipeline.m  Pick, staging and completion pipelines by cycle
-- ============================================================================

const
  QUEUES : 2;
  SLOTS  : 4;
  BANKS  : 2;
  LIMIT  : 2;
  SIZE   : 3;
  BUFFER : 8;
  URGENT : 0;
  LOW    : 1;

  -- The full product of both input streams does not finish in five minutes,
  -- so each run frees one of them. With STAGING false every queue holds four
  -- written commands. With COMPLETIONS false credits stay at the limit.
  STAGING     : true;
  COMPLETIONS : true;

type
  queue_t   : 0..QUEUES-1;
  input_t   : 0..QUEUES;
  slot_t    : 0..SLOTS-1;
  count_t   : 0..SLOTS;
  credit_t  : 0..LIMIT;
  pointer_t : 0..SIZE-1;
  bank_t    : 0..BANKS-1;
  class_t   : 0..1;
  entry_t   : 0..BUFFER-1;
  fill_t    : 0..BUFFER;
  age_t     : 1..5;
  access_t  : enum { NONE, TAIL_ACCESS, HEAD_ACCESS };

  pick_t : record
    valid : boolean;
    queue : queue_t;
    slot  : slot_t;
    tag   : slot_t;
    raw   : pointer_t;
    tail  : pointer_t;
  end;

  descriptor_t : record
    valid : boolean;
    queue : queue_t;
    slot  : slot_t;
    tag   : slot_t;
  end;

  completion_t : record
    valid  : boolean;
    queue  : queue_t;
    head   : pointer_t;
    raw    : pointer_t;
    accept : boolean;
    value  : credit_t;
  end;

  write_t : record
    valid : boolean;
    queue : queue_t;
    value : pointer_t;
  end;

var
  -- arbiter flops
  staged       : array [queue_t] of count_t;
  credits      : array [queue_t] of credit_t;
  head_slot    : array [queue_t] of slot_t;
  class_any    : array [class_t] of boolean;
  class_one    : array [class_t] of boolean;

  -- dispatch pipeline and tail bank
  a1, a2, a3, a4 : pick_t;
  tail_write   : write_t;
  tail_bank    : array [queue_t] of pointer_t;

  -- staging pipeline, write buffer and staging banks
  s1, s2       : descriptor_t;
  buffer       : array [entry_t] of descriptor_t;
  buffer_fill  : fill_t;
  cell         : array [queue_t] of array [slot_t] of slot_t;

  -- completion pipeline and head bank
  c1, c2, c3   : completion_t;
  head_write   : write_t;
  head_bank    : array [queue_t] of pointer_t;

  -- register access in progress
  access       : access_t;
  access_age   : age_t;

  -- reference counts
  accept_tag   : array [queue_t] of slot_t;
  dispatch_tag : array [queue_t] of slot_t;
  ref_tail     : array [queue_t] of pointer_t;
  ref_head     : array [queue_t] of pointer_t;

-- ============================================================================
-- Maps
-- ============================================================================

function class_of(q : queue_t) : class_t;
begin
  return q;
end;

-- The two model queues stand for queues 0 and 64, so their slots rotate
-- across the banks from different starting banks.
function bank_of(q : queue_t; s : slot_t) : bank_t;
begin
  return (q + s) % BANKS;
end;

function last_one(q : queue_t) : boolean;
begin
  return staged[q] = 1 | credits[q] = 1;
end;

function in_dispatch(q : queue_t) : 0..3;
var
  n : 0..3;
begin
  n := 0;
  if a2.valid & a2.queue = q then n := n + 1; end;
  if a3.valid & a3.queue = q then n := n + 1; end;
  if a4.valid & a4.queue = q then n := n + 1; end;
  return n;
end;

function loading(q : queue_t) : boolean;
begin
  return c3.valid & c3.accept & c3.queue = q;
end;

procedure clear_pick(var p : pick_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_descriptor(var d : descriptor_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_completion(var c : completion_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

-- Behaviour depends only on pointer differences within a queue, so each
-- queue's pointers are rotated to put its reference head at zero (its
-- reference tail when completions are off). This keeps one state for each
-- of the SIZE rotations.
function rotated(v : pointer_t; k : pointer_t) : pointer_t;
begin
  return (v + SIZE - k) % SIZE;
end;

procedure rotate_pick(var p : pick_t; q : queue_t; k : pointer_t);
begin
  if p.valid then
    if p.queue = q then
      if !isundefined(p.raw) then p.raw := rotated(p.raw, k); end;
      if !isundefined(p.tail) then p.tail := rotated(p.tail, k); end;
    end;
  end;
end;

procedure rotate_completion(var c : completion_t; q : queue_t; k : pointer_t);
begin
  if c.valid then
    if c.queue = q then
      c.head := rotated(c.head, k);
      if !isundefined(c.raw) then c.raw := rotated(c.raw, k); end;
    end;
  end;
end;

procedure rotate_write(var w : write_t; q : queue_t; k : pointer_t);
begin
  if w.valid then
    if w.queue = q then
      w.value := rotated(w.value, k);
    end;
  end;
end;

-- Shifting a queue's slots by two keeps each slot in its bank, so the head
-- slot is also kept below two, with tags shifted alike.
function shifted(v : slot_t) : slot_t;
begin
  return (v + 2) % SLOTS;
end;

procedure shift_pick(var p : pick_t; q : queue_t);
begin
  if p.valid then
    if p.queue = q then
      if !isundefined(p.slot) then p.slot := shifted(p.slot); end;
      if !isundefined(p.tag) then p.tag := shifted(p.tag); end;
    end;
  end;
end;

procedure shift_descriptor(var d : descriptor_t; q : queue_t);
begin
  if d.valid then
    if d.queue = q then
      d.slot := shifted(d.slot);
      d.tag  := shifted(d.tag);
    end;
  end;
end;

procedure shift_slots(q : queue_t);
var
  old : array [slot_t] of slot_t;
begin
  head_slot[q]    := shifted(head_slot[q]);
  accept_tag[q]   := shifted(accept_tag[q]);
  dispatch_tag[q] := shifted(dispatch_tag[q]);
  shift_pick(a2, q);
  shift_pick(a3, q);
  shift_pick(a4, q);
  shift_descriptor(s2, q);
  for i : entry_t do
    if i < buffer_fill then
      shift_descriptor(buffer[i], q);
    end;
  end;
  old := cell[q];
  undefine cell[q];
  for i : slot_t do
    if !isundefined(old[i]) then
      cell[q][shifted(i)] := shifted(old[i]);
    end;
  end;
end;

procedure normalize();
var
  k : pointer_t;
begin
  for q : queue_t do
    if head_slot[q] >= 2 then
      shift_slots(q);
    end;
  end;
  for q : queue_t do
    k := COMPLETIONS ? ref_head[q] : ref_tail[q];
    if k != 0 then
      ref_head[q]  := rotated(ref_head[q], k);
      ref_tail[q]  := rotated(ref_tail[q], k);
      tail_bank[q] := rotated(tail_bank[q], k);
      head_bank[q] := rotated(head_bank[q], k);
      rotate_pick(a2, q, k);
      rotate_pick(a3, q, k);
      rotate_pick(a4, q, k);
      rotate_write(tail_write, q, k);
      rotate_completion(c1, q, k);
      rotate_completion(c2, q, k);
      rotate_completion(c3, q, k);
      rotate_write(head_write, q, k);
    end;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Each firing is one clock edge. The rule parameters are the inputs of the
-- cycle: a staging descriptor, a completion and a register access request.
-- A completion reports every pick landed so far as fetched, since arbitrary
-- heads do not finish in time. Heads beyond the tail are checked by the
-- message model.
ruleset stage_in : input_t; cpl_in : input_t; request : access_t do
rule "cycle"
  (request = NONE | access = NONE) & (COMPLETIONS | request != HEAD_ACCESS) &
  (STAGING | stage_in = QUEUES) & (COMPLETIONS | cpl_in = QUEUES)
==>
var
  pickable     : array [queue_t] of boolean;
  empty        : array [class_t] of boolean;
  pickable_cnt : array [class_t] of 0..QUEUES;
  land         : array [queue_t] of 0..1;
  written      : array [queue_t] of 0..3;
  bank_use     : array [bank_t] of 0..4;
  blocked      : array [queue_t] of boolean;
  drained      : array [entry_t] of boolean;

  winner_valid : boolean;
  winner       : queue_t;
  chosen       : class_t;
  chosen_valid : boolean;
  tail_readers : 0..2;
  head_readers : 0..2;

  q            : queue_t;
  b            : bank_t;
  inflight     : 0..SLOTS+1;
  direct       : boolean;
  buffered     : boolean;
  drains       : 0..2;
  same_queue   : boolean;
  forward      : pointer_t;
  base         : -1..LIMIT;
  advance      : pointer_t;
  accept       : boolean;
  ref_landed   : pointer_t;
  ref_accept   : boolean;
  fill         : fill_t;

  n_a1, n_a2, n_a3, n_a4 : pick_t;
  n_s1, n_s2             : descriptor_t;
  n_c1, n_c2, n_c3       : completion_t;
  n_tail_write, n_head_write : write_t;
  n_buffer     : array [entry_t] of descriptor_t;
  n_head_bank  : array [queue_t] of pointer_t;
  n_tail_bank  : array [queue_t] of pointer_t;
  n_ref_head   : array [queue_t] of pointer_t;

  tail_bubble, head_bubble : boolean;
  reg_tail_read, reg_tail_write, reg_head_read, reg_head_write : boolean;
begin
  -- register access slots
  -- A request in cycle t lowers pick_allow or cpl_tready in t+1, and uses
  -- the bubble's A2 or C1 read slot and A4 or C3 write slot.
  tail_bubble    := access = TAIL_ACCESS & access_age = 1;
  reg_tail_read  := access = TAIL_ACCESS & access_age = 3;
  reg_tail_write := access = TAIL_ACCESS & access_age = 5;
  head_bubble    := access = HEAD_ACCESS & access_age = 1;
  reg_head_read  := access = HEAD_ACCESS & access_age = 2;
  reg_head_write := access = HEAD_ACCESS & access_age = 4;

  for i : queue_t do
    land[i] := (a1.valid & a1.queue = i) ? 1 : 0;
    written[i] := 0;
  end;
  for i : bank_t do
    bank_use[i] := 0;
  end;
  n_tail_bank := tail_bank;
  n_head_bank := head_bank;
  n_ref_head := ref_head;

  -- A0 eligibility and winner mask
  for i : class_t do
    pickable_cnt[i] := 0;
  end;
  for i : queue_t do
    pickable[i] := staged[i] > 0 & credits[i] > 0 &
                   !(a1.valid & a1.queue = i & last_one(i));
    if pickable[i] then
      pickable_cnt[class_of(i)] := pickable_cnt[class_of(i)] + 1;
    end;
  end;

  -- A0 class choice from last cycle's flags
  for i : class_t do
    empty[i] := !class_any[i] |
                (class_one[i] & a1.valid & class_of(a1.queue) = i & last_one(a1.queue));
  end;
  chosen_valid := false;
  if !empty[URGENT] then
    chosen := URGENT;
    chosen_valid := true;
  elsif !empty[LOW] then
    chosen := LOW;
    chosen_valid := true;
  end;

  -- A0 search
  winner_valid := false;
  if chosen_valid & !tail_bubble then
    for i : queue_t do
      if !winner_valid & class_of(i) = chosen & pickable[i] then
        winner := i;
        winner_valid := true;
      end;
    end;
    if !winner_valid then
      error "class chosen without a pickable queue";
    end;
    if a1.valid & a1.queue = winner & last_one(winner) then
      error "a queue on its last command or credit wins twice";
    end;
  end;
  clear_pick(n_a1);
  if winner_valid then
    n_a1.valid := true;
    n_a1.queue := winner;
  end;

  -- A1 head slot lookup
  clear_pick(n_a2);
  if a1.valid then
    n_a2.valid := true;
    n_a2.queue := a1.queue;
    n_a2.slot  := head_slot[a1.queue];
  end;

  -- A2 staging and tail bank reads
  clear_pick(n_a3);
  tail_readers := reg_tail_read ? 1 : 0;
  if a2.valid then
    q := a2.queue;
    b := bank_of(q, a2.slot);
    bank_use[b] := bank_use[b] + 1;
    n_a3.valid := true;
    n_a3.queue := q;
    n_a3.slot  := a2.slot;
    if STAGING then
      if isundefined(cell[q][a2.slot]) then
        error "dispatch read of an empty slot";
      end;
      n_a3.tag := cell[q][a2.slot];
    else
      n_a3.tag := a2.slot;
    end;
    n_a3.raw   := tail_bank[q];
    tail_readers := tail_readers + 1;
  end;
  if tail_readers > 1 then
    error "two reads of the tail bank in one cycle";
  end;

  -- A3 tail forwarding
  -- The read made at the edge of a write returns the old word, so the
  -- write one edge back is forwarded as well as the one in A4.
  clear_pick(n_a4);
  if a3.valid then
    q := a3.queue;
    n_a4.valid := true;
    n_a4.queue := q;
    n_a4.slot  := a3.slot;
    n_a4.tag   := a3.tag;
    if a4.valid & a4.queue = q then
      n_a4.tail := (a4.tail + 1) % SIZE;
    elsif tail_write.valid & tail_write.queue = q then
      n_a4.tail := tail_write.value;
    else
      n_a4.tail := a3.raw;
    end;
  end;

  -- A4 tail write and dispatch
  clear_write(n_tail_write);
  if a4.valid then
    q := a4.queue;
    if reg_tail_write then
      error "two writes of the tail bank in one cycle";
    end;
    if a4.tag != dispatch_tag[q] then
      error "descriptor dispatched out of staging order";
    end;
    if a4.tail != (ref_tail[q] + SIZE - in_dispatch(q)) % SIZE then
      error "dispatch carries a wrong SQ entry";
    end;
    dispatch_tag[q] := (dispatch_tag[q] + 1) % SLOTS;
    n_tail_bank[q] := (a4.tail + 1) % SIZE;
    n_tail_write.valid := true;
    n_tail_write.queue := q;
    n_tail_write.value := (a4.tail + 1) % SIZE;
  end;

  -- staging input
  -- The port registers S0 and C0 only delay free inputs, so inputs land in
  -- S1 and C1 directly. The head bank access slots are one cycle earlier
  -- for the same reason.
  clear_descriptor(n_s1);
  if stage_in < QUEUES then
    n_s1.valid := true;
    n_s1.queue := stage_in;
  end;

  -- S1 slot allocation
  clear_descriptor(n_s2);
  if s1.valid then
    q := s1.queue;
    inflight := (s2.valid & s2.queue = q) ? 1 : 0;
    for i : entry_t do
      if i < buffer_fill then
        if buffer[i].queue = q then
          inflight := inflight + 1;
        end;
      end;
    end;
    if staged[q] + inflight < SLOTS then
      n_s2.valid := true;
      n_s2.queue := q;
      n_s2.slot  := (head_slot[q] + staged[q] + inflight) % SLOTS;
      n_s2.tag   := accept_tag[q];
      accept_tag[q] := (accept_tag[q] + 1) % SLOTS;
    end;
  end;

  -- S2 direct write or write buffer
  direct := false;
  buffered := false;
  if s2.valid then
    q := s2.queue;
    b := bank_of(q, s2.slot);
    same_queue := false;
    for i : entry_t do
      if i < buffer_fill then
        if buffer[i].queue = q then
          same_queue := true;
        end;
      end;
    end;
    direct := bank_use[b] = 0 & !same_queue;
    if direct then
      if !isundefined(cell[q][s2.slot]) then
        error "staging write over an undispatched slot";
      end;
      cell[q][s2.slot] := s2.tag;
      bank_use[b] := bank_use[b] + 1;
      written[q] := written[q] + 1;
    else
      buffered := true;
    end;
  end;

  -- write buffer drain, oldest first, two at most
  drains := 0;
  for i : queue_t do
    blocked[i] := false;
  end;
  for i : entry_t do
    drained[i] := false;
    if i < buffer_fill then
      q := buffer[i].queue;
      b := bank_of(q, buffer[i].slot);
      if drains < 2 & !blocked[q] & bank_use[b] = 0 then
        if !isundefined(cell[q][buffer[i].slot]) then
          error "buffered write over an undispatched slot";
        end;
        cell[q][buffer[i].slot] := buffer[i].tag;
        bank_use[b] := bank_use[b] + 1;
        written[q] := written[q] + 1;
        drains := drains + 1;
        drained[i] := true;
      else
        blocked[q] := true;
      end;
    end;
  end;
  for i : bank_t do
    if bank_use[i] > 1 then
      error "two accesses to one staging bank in one cycle";
    end;
  end;

  -- free a slot once its descriptor is read
  if a2.valid & STAGING then
    undefine cell[a2.queue][a2.slot];
  end;

  -- write buffer compaction
  undefine n_buffer;
  fill := 0;
  for i : entry_t do
    if i < buffer_fill & !drained[i] then
      n_buffer[fill] := buffer[i];
      fill := fill + 1;
    end;
  end;
  if buffered then
    if fill = BUFFER then
      error "write buffer overflow";
    end;
    n_buffer[fill] := s2;
    fill := fill + 1;
  end;

  -- completion input, held off by the bubble
  clear_completion(n_c1);
  if cpl_in < QUEUES & !head_bubble then
    n_c1.valid := true;
    n_c1.queue := cpl_in;
    n_c1.head  := ref_tail[cpl_in];
  end;

  -- C1 head bank read
  clear_completion(n_c2);
  head_readers := reg_head_read ? 1 : 0;
  if c1.valid then
    n_c2.valid := true;
    n_c2.queue := c1.queue;
    n_c2.head  := c1.head;
    n_c2.raw   := head_bank[c1.queue];
    head_readers := head_readers + 1;
  end;
  if head_readers > 1 then
    error "two reads of the head bank in one cycle";
  end;

  -- C2 head forwarding, advance and credit value
  -- The credit base takes the value C3 loads at this edge and removes the
  -- pick landing at this edge, since q_credits shows neither yet.
  clear_completion(n_c3);
  if c2.valid then
    q := c2.queue;
    if loading(q) then
      forward := c3.head;
    elsif head_write.valid & head_write.queue = q then
      forward := head_write.value;
    else
      forward := c2.raw;
    end;
    if loading(q) then
      base := c3.value - land[q];
    else
      base := credits[q] - land[q];
    end;
    advance := (c2.head + SIZE - forward) % SIZE;
    accept := advance <= LIMIT - base;

    ref_landed := (ref_tail[q] + land[q]) % SIZE;
    ref_accept := (c2.head + SIZE - ref_head[q]) % SIZE <=
                  (ref_landed + SIZE - ref_head[q]) % SIZE;
    if forward != ref_head[q] then
      error "completion sees a stale head";
    end;
    if accept != ref_accept then
      error "completion decision differs from the reference";
    end;
    if ref_accept then
      n_ref_head[q] := c2.head;
    end;

    n_c3.valid  := true;
    n_c3.queue  := q;
    n_c3.head   := c2.head;
    n_c3.accept := accept;
    if accept then
      n_c3.value := base + advance;
    end;
  end;

  -- C3 head write
  clear_write(n_head_write);
  if c3.valid & c3.accept then
    if reg_head_write then
      error "two writes of the head bank in one cycle";
    end;
    n_head_bank[c3.queue] := c3.head;
    n_head_write.valid := true;
    n_head_write.queue := c3.queue;
    n_head_write.value := c3.head;
  end;

  -- arbiter strobes at the edge
  for i : queue_t do
    if staged[i] - land[i] + written[i] > SLOTS then
      error "staged count overflow";
    end;
    if STAGING then
      staged[i] := staged[i] - land[i] + written[i];
    end;
    head_slot[i] := (head_slot[i] + land[i]) % SLOTS;
    if loading(i) then
      if c3.value < land[i] then
        error "credit load below zero";
      end;
      credits[i] := c3.value - land[i];
    elsif COMPLETIONS then
      credits[i] := credits[i] - land[i];
    end;
    ref_tail[i] := (ref_tail[i] + land[i]) % SIZE;
  end;
  for i : class_t do
    class_any[i] := pickable_cnt[i] > 0;
    class_one[i] := pickable_cnt[i] = 1;
  end;

  -- register access progress
  if request != NONE then
    access := request;
    access_age := 1;
  elsif access != NONE then
    if access_age = 5 | (access = HEAD_ACCESS & access_age = 4) then
      access := NONE;
      undefine access_age;
    else
      access_age := access_age + 1;
    end;
  end;

  a1 := n_a1;
  a2 := n_a2;
  a3 := n_a3;
  a4 := n_a4;
  tail_write := n_tail_write;
  tail_bank := n_tail_bank;
  s1 := n_s1;
  s2 := n_s2;
  buffer := n_buffer;
  buffer_fill := fill;
  c1 := n_c1;
  c2 := n_c2;
  c3 := n_c3;
  head_write := n_head_write;
  head_bank := n_head_bank;
  ref_head := n_ref_head;

  normalize();
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for i : queue_t do
    staged[i]       := STAGING ? 0 : SLOTS;
    credits[i]      := LIMIT;
    head_slot[i]    := 0;
    tail_bank[i]    := 0;
    head_bank[i]    := 0;
    accept_tag[i]   := 0;
    dispatch_tag[i] := 0;
    ref_tail[i]     := 0;
    ref_head[i]     := 0;
  end;
  for i : class_t do
    class_any[i] := false;
    class_one[i] := false;
  end;
  clear_pick(a1);
  clear_pick(a2);
  clear_pick(a3);
  clear_pick(a4);
  clear_write(tail_write);
  clear_descriptor(s1);
  clear_descriptor(s2);
  undefine buffer;
  buffer_fill := 0;
  undefine cell;
  clear_completion(c1);
  clear_completion(c2);
  clear_completion(c3);
  clear_write(head_write);
  access := NONE;
  undefine access_age;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits equal the reference"
  forall i : queue_t do
    (COMPLETIONS & !loading(i)) -> credits[i] = LIMIT - (ref_tail[i] + SIZE - ref_head[i]) % SIZE
  end;

invariant "stored tail equals the reference"
  forall i : queue_t do
    in_dispatch(i) = 0 -> tail_bank[i] = ref_tail[i]
  end;

invariant "stored head equals the reference"
  forall i : queue_t do
    !loading(i) -> head_bank[i] = ref_head[i]
  end;

invariant "staged slots hold written descriptors"
  forall i : queue_t do
    forall k : slot_t do
      (STAGING & k < staged[i]) -> !isundefined(cell[i][(head_slot[i] + k) % SLOTS])
    end
  end;
