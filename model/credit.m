-- ============================================================================
-- credit.m  Credit protocol between scheduler and remote controller
-- ============================================================================

const
  QUEUES  : 2;
  ADMIN   : 0;
  LIMIT   : 2;
  SIZE    : 3;
  REPLIES : 4;

  -- Completions of one queue reach the scheduler in the order they were
  -- posted. Set false to let the completion path reorder them.
  ORDERED : true;

type
  queue_t   : 0..QUEUES-1;
  id_t      : 0..QUEUES;
  pointer_t : 0..SIZE-1;
  field_t   : 0..SIZE;
  credit_t  : 0..LIMIT;
  fill_t    : 0..SIZE;
  reply_t   : 0..REPLIES;
  kind_t    : enum { COMMAND, KEEPALIVE };

  capsule_t : record
    kind  : kind_t;
    entry : pointer_t;
  end;

  command_link_t : record
    count : fill_t;
    slot  : array [0..SIZE-1] of capsule_t;
  end;

  reply_link_t : record
    count : reply_t;
    head  : array [0..REPLIES-1] of pointer_t;
  end;

var
  -- scheduler
  credits       : array [queue_t] of credit_t;
  tail          : array [queue_t] of pointer_t;
  last_head     : array [queue_t] of pointer_t;
  keepalive_due : boolean;

  -- links
  commands      : array [queue_t] of command_link_t;
  replies       : array [queue_t] of reply_link_t;
  last_reply    : array [queue_t] of pointer_t;

  -- remote controller
  sq_head       : array [queue_t] of pointer_t;
  sq_tail       : array [queue_t] of pointer_t;
  sq_fill       : array [queue_t] of fill_t;
  executing     : array [queue_t] of credit_t;

-- ============================================================================
-- Scheduler
-- ============================================================================

function advance(q : queue_t; h : pointer_t) : pointer_t;
begin
  return (h + SIZE - last_head[q]) % SIZE;
end;

-- A completion whose head lies beyond the tail, names an absent queue or
-- carries a head outside the ring is dropped without any state change.
function receive(q : id_t; h : field_t) : boolean;
begin
  if q = QUEUES | h = SIZE then
    return false;
  end;
  if advance(q, h) > LIMIT - credits[q] then
    return false;
  end;
  credits[q] := credits[q] + advance(q, h);
  last_head[q] := h;
  return true;
end;

procedure send(q : queue_t; kind : kind_t);
var
  n : fill_t;
begin
  assert credits[q] > 0 "dispatch without a credit";
  n := commands[q].count;
  if n = SIZE then
    error "command link overflow";
  end;
  commands[q].slot[n].kind := kind;
  commands[q].slot[n].entry := tail[q];
  commands[q].count := n + 1;
  tail[q] := (tail[q] + 1) % SIZE;
  credits[q] := credits[q] - 1;
end;

ruleset q : queue_t do
  rule "dispatch command"
    credits[q] > 0
  ==>
  begin
    send(q, COMMAND);
  end;
end;

rule "keep-alive due"
  !keepalive_due
==>
begin
  keepalive_due := true;
end;

rule "dispatch keep-alive"
  keepalive_due & credits[ADMIN] > 0
==>
begin
  send(ADMIN, KEEPALIVE);
  keepalive_due := false;
end;

-- ============================================================================
-- Remote controller
-- ============================================================================

ruleset q : queue_t do
  rule "capsule arrives"
    commands[q].count > 0
  ==>
  var
    capsule : capsule_t;
  begin
    capsule := commands[q].slot[0];
    for i := 1 to SIZE - 1 do
      if i < commands[q].count then
        commands[q].slot[i - 1] := commands[q].slot[i];
      end;
    end;
    commands[q].count := commands[q].count - 1;
    undefine commands[q].slot[commands[q].count];

    if capsule.entry != sq_tail[q] then
      error "capsule for an unexpected SQ entry";
    end;
    if sq_fill[q] = LIMIT then
      error "capsule for a full submission queue";
    end;
    if capsule.kind = KEEPALIVE & q != ADMIN then
      error "keep-alive on an I/O queue";
    end;
    sq_tail[q] := (sq_tail[q] + 1) % SIZE;
    sq_fill[q] := sq_fill[q] + 1;
  end;

  rule "controller fetches"
    sq_fill[q] > 0 & executing[q] < LIMIT
  ==>
  begin
    sq_head[q] := (sq_head[q] + 1) % SIZE;
    sq_fill[q] := sq_fill[q] - 1;
    executing[q] := executing[q] + 1;
  end;

  rule "controller completes"
    executing[q] > 0
  ==>
  begin
    if replies[q].count = REPLIES then
      error "completion link overflow";
    end;
    executing[q] := executing[q] - 1;
    replies[q].head[replies[q].count] := sq_head[q];
    replies[q].count := replies[q].count + 1;
  end;
end;

-- ============================================================================
-- Completion path
-- ============================================================================

ruleset q : queue_t; i : 0..REPLIES-1 do
  rule "completion delivered"
    i < replies[q].count & (i = 0 | !ORDERED)
  ==>
  var
    h : pointer_t;
  begin
    h := replies[q].head[i];
    for j := 0 to REPLIES - 2 do
      if j >= i & j + 1 < replies[q].count then
        replies[q].head[j] := replies[q].head[j + 1];
      end;
    end;
    replies[q].count := replies[q].count - 1;
    undefine replies[q].head[replies[q].count];

    if !receive(q, h) & ORDERED then
      error "genuine completion dropped";
    end;
    last_reply[q] := h;
  end;
end;

ruleset q : queue_t do
  rule "completion re-sent"
    !isundefined(last_reply[q])
  ==>
  begin
    if !receive(q, last_reply[q]) & ORDERED then
      error "re-sent completion dropped";
    end;
  end;
end;

-- Corrupt completions are generated at the moment they arrive, so each one
-- is bad against the state that judges it.
ruleset q : id_t; h : field_t do
  rule "corrupt completion"
    (q = QUEUES & h = 0) |
    (q < QUEUES & (h = SIZE | (h < SIZE & advance(q, h) > LIMIT - credits[q])))
  ==>
  begin
    if receive(q, h) then
      error "corrupt completion accepted";
    end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for q : queue_t do
    credits[q]   := LIMIT;
    tail[q]      := 0;
    last_head[q] := 0;
    commands[q].count := 0;
    undefine commands[q].slot;
    replies[q].count := 0;
    undefine replies[q].head;
    undefine last_reply[q];
    sq_head[q]   := 0;
    sq_tail[q]   := 0;
    sq_fill[q]   := 0;
    executing[q] := 0;
  end;
  keepalive_due := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "outstanding matches the pointers"
  forall q : queue_t do
    (tail[q] + SIZE - last_head[q]) % SIZE = LIMIT - credits[q]
  end;

invariant "no entry is reused before the controller fetched it"
  forall q : queue_t do
    commands[q].count + sq_fill[q] <= LIMIT - credits[q]
  end;

invariant "credits are whole at quiescence"
  forall q : queue_t do
    (commands[q].count = 0 & sq_fill[q] = 0 & executing[q] = 0 & replies[q].count = 0)
      -> credits[q] = LIMIT
  end;

liveness "every credit can return"
  forall q : queue_t do
    credits[q] = LIMIT
  end;

liveness "a due keep-alive can leave"
  !keepalive_due;
