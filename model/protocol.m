const
  TAGS: 3;
  SLOTS: 3;
  ROUND_TRIP: 1;
  WINDOW: 3;
  TICKS: 6;
  ORDER: 4;

type
  tag_t: 0..TAGS-1;
  age_t: 0..TICKS-1;
  trip_t: 0..ROUND_TRIP;
  seq_t: 0..ORDER-1;
  slot_t: scalarset(SLOTS);
  op_t: enum { ACCESS, UPDATE };
  phase_t: enum { IDLE, STIM, FABRIC, APPLIED };
  class_t: enum { NO_FAULT, FAULT, RACE, MISSED, FALSE_FAULT };

  entry_t: record
    c: tag_t;
    r: tag_t;
    f: boolean;
    age: age_t;
  end;

  request_t: record
    phase: phase_t;
    op: op_t;
    tag: tag_t;
    fault: boolean;
    trip: trip_t;
    seq: seq_t;
  end;

var
  shadow: entry_t;
  memory: tag_t;
  request: array [slot_t] of request_t;
  issued: seq_t;
  received: seq_t;

-- window and flag

function inwin(e: entry_t): boolean;
begin
  return e.age < WINDOW;
end;

function multi(e: entry_t): boolean;
begin
  return e.f & e.r != e.c;
end;

function is_open(e: entry_t): boolean;
begin
  return inwin(e) & (e.r != e.c | e.f);
end;

function closable(e: entry_t): boolean;
begin
  return !inwin(e) & !multi(e) & (e.r != e.c | e.f);
end;

function judge(e: entry_t; tag: tag_t; fault: boolean): class_t;
begin
  if multi(e) | (is_open(e) & e.f) | (is_open(e) & (tag = e.c | tag = e.r)) then
    return RACE;
  end;
  if tag != e.c then
    if fault then return FAULT; else return MISSED; end;
  end;
  if fault then return FALSE_FAULT; else return NO_FAULT; end;
end;

-- update table of the interface document
function updated(e: entry_t; n: tag_t): entry_t;
var next: entry_t;
begin
  next.c := n;
  next.age := 0;
  if multi(e) & inwin(e) then
    if n != e.c then next.r := e.c; else next.r := e.r; end;
    next.f := true;
  elsif multi(e) then
    next.r := n;
    next.f := true;
  elsif is_open(e) then
    next.r := e.c;
    next.f := true;
  else
    next.r := e.c;
    next.f := n = e.c;
  end;
  return next;
end;

function stim_busy(): boolean;
begin
  return exists s: slot_t do request[s].phase = STIM end;
end;

procedure release(s: slot_t);
begin
  undefine request[s];
  request[s].phase := IDLE;
end;

startstate
begin
  shadow.c := 0;
  shadow.r := 0;
  shadow.f := false;
  shadow.age := 0;
  memory := 0;
  for s: slot_t do
    release(s);
  end;
  issued := 0;
  received := 0;
end;

-- agents

ruleset s: slot_t; t: tag_t do

  rule "issue access"
    request[s].phase = IDLE & !stim_busy()
  ==>
    request[s].phase := STIM;
    request[s].op := ACCESS;
    request[s].tag := t;
    request[s].trip := 0;
  end;

  -- the shadow takes the update in the cycle its beat moves to stim_data
  rule "issue update"
    request[s].phase = IDLE & !stim_busy()
  ==>
    shadow := updated(shadow, t);
    request[s].phase := STIM;
    request[s].op := UPDATE;
    request[s].tag := t;
    request[s].trip := 0;
    request[s].seq := issued;
    issued := (issued + 1) % ORDER;
  end;

end;

-- fabric

ruleset s: slot_t do

  rule "fabric takes stimulus"
    request[s].phase = STIM
  ==>
    switch request[s].op
    case UPDATE:
      assert request[s].seq = received "order";
      received := (received + 1) % ORDER;
    case ACCESS:
    else
      error "unexpected op on stim";
    end;
    request[s].phase := FABRIC;
  end;

  rule "fabric applies"
    request[s].phase = FABRIC
  ==>
    switch request[s].op
    case UPDATE:
      memory := request[s].tag;
      request[s].fault := false;
    case ACCESS:
      request[s].fault := request[s].tag != memory;
    else
      error "unexpected op in fabric";
    end;
    request[s].phase := APPLIED;
  end;

  rule "completion judged"
    request[s].phase = APPLIED
  ==>
    switch request[s].op
    case ACCESS:
      assert judge(shadow, request[s].tag, request[s].fault) != MISSED "data: missed fault";
      assert judge(shadow, request[s].tag, request[s].fault) != FALSE_FAULT "data: false fault";
    case UPDATE:
      if request[s].fault then
        error "fault on a tag update";
      end;
    else
      error "unexpected completion";
    end;
    release(s);
  end;

end;

-- scrub and time

rule "scrub closes"
  closable(shadow)
==>
  shadow.r := shadow.c;
  shadow.f := false;
end;

-- no request is judged later than ROUND_TRIP ticks after its beat reached stim_data,
-- and the scrub closes an ended window before its age wraps
rule "tick"
  !stim_busy()
  & (forall s: slot_t do request[s].phase = IDLE | request[s].trip < ROUND_TRIP end)
  & !(closable(shadow) & shadow.age = TICKS - 1)
==>
  shadow.age := (shadow.age + 1) % TICKS;
  for s: slot_t do
    if request[s].phase != IDLE then
      request[s].trip := request[s].trip + 1;
    end;
  end;
end;

invariant "window rule"
  WINDOW > 2 * ROUND_TRIP & WINDOW < TICKS;

invariant "order"
  issued = received | stim_busy();
