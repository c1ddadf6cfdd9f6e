const
  ROWS: 2;
  ENTRIES: 1;
  TAGS: 2;
  TICKS: 2;
  WINDOW: 1;
  -- the scrub's time base at half scale: 2 visits a tick, 4 cycles a tick
  PRESCALE: 4;
  DUE_STEP: 2;
  DUE_MAX: 4;
  URGENT: 2;

type
  row_t: 0..ROWS-1;
  index_t: 0..ENTRIES-1;
  tag_t: scalarset(TAGS);
  tick_t: 0..TICKS-1;
  phase_t: 0..PRESCALE-1;
  due_t: 0..DUE_MAX;
  kind_t: enum { READ, UPDATE, SCRUB };
  grant_t: enum { NONE, GRANT_READ, GRANT_UPDATE, GRANT_SCRUB };

  entry_t: record
    c: tag_t;
    r: tag_t;
    f: boolean;
    s: tick_t;
  end;

  word_t: record
    e: array [index_t] of entry_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    index: index_t;
    tag: tag_t;
    tick: tick_t;
  end;

  stage_t: record
    request: request_t;
    word: word_t;
  end;

  write_t: record
    valid: boolean;
    row: row_t;
    word: word_t;
  end;

var
  sram: array [row_t] of word_t;
  reference: array [row_t] of word_t;
  sram_out: request_t;
  read_reg: stage_t;
  write_stage: write_t;
  post_write: record valid: boolean; row: row_t; end;
  lane: record valid: boolean; row: row_t; index: index_t; end;
  update: record valid: boolean; row: row_t; index: index_t; tag: tag_t; end;
  scrub: record running: boolean; pointer: row_t; update_flag: boolean; found_flag: boolean; due: due_t; end;
  tick: tick_t;
  phase: phase_t;

-- rules of the interface document

function inwin(e: entry_t; t: tick_t): boolean;
begin
  return (t + TICKS - e.s) % TICKS < WINDOW;
end;

function multi(e: entry_t): boolean;
begin
  return e.f & e.r != e.c;
end;

function is_open(e: entry_t; t: tick_t): boolean;
begin
  return inwin(e, t) & (e.r != e.c | e.f);
end;

function updated(e: entry_t; n: tag_t; t: tick_t): entry_t;
var next: entry_t;
begin
  next.c := n;
  next.s := t;
  if multi(e) & inwin(e, t) then
    if n != e.c then next.r := e.c; else next.r := e.r; end;
    next.f := true;
  elsif multi(e) then
    next.r := n;
    next.f := true;
  elsif is_open(e, t) then
    next.r := e.c;
    next.f := true;
  else
    next.r := e.c;
    next.f := n = e.c;
  end;
  return next;
end;

function scrubbed(e: entry_t; t: tick_t): entry_t;
var next: entry_t;
begin
  next := e;
  if !inwin(e, t) & !multi(e) then
    next.r := e.c;
    next.f := false;
  end;
  return next;
end;

function settled(e: entry_t): boolean;
begin
  return (e.r = e.c & !e.f) | multi(e);
end;

procedure start_scrub();
begin
  if !scrub.running then
    scrub.running := true;
    scrub.due := 0;
  end;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_write(var stage: write_t);
begin
  undefine stage;
  stage.valid := false;
end;

ruleset initial: tag_t do startstate
begin
  for r: row_t do
    for i: index_t do
      sram[r].e[i].c := initial;
      sram[r].e[i].r := initial;
      sram[r].e[i].f := false;
      sram[r].e[i].s := 0;
    end;
  end;
  reference := sram;
  clear_request(sram_out);
  undefine read_reg;
  read_reg.request.valid := false;
  clear_write(write_stage);
  undefine post_write;
  post_write.valid := false;
  undefine lane;
  lane.valid := false;
  undefine update;
  update.valid := false;
  scrub.running := false;
  scrub.pointer := 0;
  scrub.update_flag := false;
  scrub.found_flag := false;
  scrub.due := 0;
  tick := 0;
  phase := 0;
end; end;

-- lanes and the generator's update port

ruleset r: row_t; i: index_t do

  rule "lane record"
    !lane.valid
  ==>
    lane.valid := true;
    lane.row := r;
    lane.index := i;
  end;

  ruleset t: tag_t do
    rule "update"
      !update.valid
    ==>
      update.valid := true;
      update.row := r;
      update.index := i;
      update.tag := t;
    end;
  end;

end;

-- one edge of the bank: a request granted in cycle t reaches the read register at the end of t+1,
-- merges in t+2, writes in t+3 and stays in the post-write register through t+4
rule "cycle"
var
  grant: grant_t;
  granted: request_t;
  merging: request_t;
  next_write: write_t;
  source: word_t;
  result: word_t;
  expected: word_t;
  changed: boolean;
begin
  -- crossbar
  grant := NONE;
  if !write_stage.valid then
    if scrub.running & scrub.due >= URGENT then
      grant := GRANT_SCRUB;
    elsif update.valid then
      grant := GRANT_UPDATE;
    elsif lane.valid then
      grant := GRANT_READ;
    elsif scrub.running then
      grant := GRANT_SCRUB;
    end;
  end;

  -- merge with forwarding, checked against the reference
  clear_write(next_write);
  merging := read_reg.request;
  if merging.valid then
    source := read_reg.word;
    if write_stage.valid & write_stage.row = merging.row then
      source := write_stage.word;
    elsif post_write.valid & post_write.row = merging.row then
      -- the post-write register holds the word written at the last edge
      source := sram[post_write.row];
    end;
    -- the word a request merges from holds every request granted before it
    assert source = reference[merging.row] "order";
    result := source;
    expected := reference[merging.row];
    changed := false;
    switch merging.kind
    case READ:
    case UPDATE:
      result.e[merging.index] := updated(source.e[merging.index], merging.tag, merging.tick);
      expected.e[merging.index] := updated(expected.e[merging.index], merging.tag, merging.tick);
      changed := true;
    case SCRUB:
      for i: index_t do
        result.e[i] := scrubbed(source.e[i], merging.tick);
        expected.e[i] := scrubbed(expected.e[i], merging.tick);
        if result.e[i] != source.e[i] then
          changed := true;
        end;
        if is_open(result.e[i], merging.tick) & !multi(result.e[i]) then
          scrub.found_flag := true;
          start_scrub();
        end;
      end;
      assert changed = (expected.e != reference[merging.row].e) "data: scrub write";
    else
      error "unexpected request kind";
    end;
    if changed then
      next_write.valid := true;
      next_write.row := merging.row;
      next_write.word := result;
    end;
    assert result = expected "data";
    reference[merging.row] := expected;
  end;

  -- grant
  clear_request(granted);
  switch grant
  case NONE:
  case GRANT_READ:
    granted.valid := true;
    granted.kind := READ;
    granted.row := lane.row;
    granted.index := lane.index;
    undefine lane;
    lane.valid := false;
  case GRANT_UPDATE:
    granted.valid := true;
    granted.kind := UPDATE;
    granted.row := update.row;
    granted.index := update.index;
    granted.tag := update.tag;
    granted.tick := tick;
    undefine update;
    update.valid := false;
    start_scrub();
    scrub.update_flag := true;
  case GRANT_SCRUB:
    granted.valid := true;
    granted.kind := SCRUB;
    granted.row := scrub.pointer;
    granted.tick := tick;
    if scrub.due > 0 then
      scrub.due := scrub.due - 1;
    end;
    if scrub.pointer = ROWS - 1 then
      scrub.pointer := 0;
      if scrub.update_flag | scrub.found_flag then
        scrub.update_flag := false;
        scrub.found_flag := false;
      else
        scrub.running := false;
      end;
    else
      scrub.pointer := scrub.pointer + 1;
    end;
  end;
  assert !(granted.valid & write_stage.valid) "read against write";

  -- the read register takes the word that the SRAM read at the previous edge;
  -- no write can have come between, because nothing is granted while a write is pending
  undefine read_reg;
  read_reg.request := sram_out;
  if sram_out.valid then
    read_reg.word := sram[sram_out.row];
  end;
  sram_out := granted;

  -- write stage and post-write register
  undefine post_write;
  post_write.valid := write_stage.valid;
  if write_stage.valid then
    sram[write_stage.row] := write_stage.word;
    post_write.row := write_stage.row;
  end;
  write_stage := next_write;

  -- time base
  if phase = PRESCALE - 1 then
    phase := 0;
    tick := (tick + 1) % TICKS;
    if scrub.running then
      assert scrub.due + DUE_STEP <= DUE_MAX "rate: due count saturated";
      scrub.due := scrub.due + DUE_STEP;
    end;
  else
    phase := phase + 1;
  end;
end;

-- a stopped scrub leaves no window that it still has to close
invariant "scrub stop"
  scrub.running
  | (sram_out.valid & sram_out.kind = SCRUB)
  | (read_reg.request.valid & read_reg.request.kind = SCRUB)
  | (forall r: row_t do forall i: index_t do settled(reference[r].e[i]) end end);

-- whatever waits at the crossbar can always be granted
liveness "requests granted"
  !lane.valid & !update.valid;
