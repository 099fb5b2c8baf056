-- command queue, dispatcher and unit pipelines, one rule firing per clock cycle

const
  UNITS : 2;
  BANKS : 2;
  CMDS : 3;
  MAXLEN : 2;
  DEPTH : 2;

  -- release rule: false frees source banks at completion (A0), true at the last read (B1)
  B1 : false;

  -- deliberately broken rules, 0 for none:
  -- 1 the issue check sees the busy bits one cycle late
  -- 2 the last read frees the destination banks as well
  -- 3 releases act a cycle early, from the unit's pulse without the release register
  BROKEN : 0;

type
  unit_t : 0..UNITS-1;
  bank_t : 0..BANKS-1;
  bank_sel : 0..BANKS;
  id_t : 1..CMDS;
  slot_t : 0..CMDS;
  len_t : 1..MAXLEN;
  count_t : 0..MAXLEN;
  stage_t : 0..DEPTH-1;

  command : record
    unit : unit_t;
    src : bank_sel;
    dst : bank_sel;
    chain : boolean;
    producer : unit_t;
    len : len_t;
  end;

  busy_bits : record
    unit : array [unit_t] of slot_t;
    bank : array [bank_t] of slot_t;
    source : array [bank_t] of boolean;
  end;

  pipeline : record
    id : slot_t;
    start : boolean;
    reads : count_t;
    outputs : count_t;
    stage : array [stage_t] of boolean;
    write : boolean;
    to_link : boolean;
    consumer : unit_t;
    held : boolean;
    last_read : boolean;
    done : boolean;
  end;

var
  program : array [id_t] of command;
  offered : slot_t;
  port : slot_t;
  queue_head : 1..CMDS+1;
  queue_tail : slot_t;
  last_issued : slot_t;

  owned : busy_bits;
  owned_late : busy_bits;
  release_done : array [unit_t] of boolean;
  release_read : array [unit_t] of boolean;
  broadcast : array [unit_t] of slot_t;
  broadcast_link : array [unit_t] of bank_sel;
  error_event : slot_t;
  quiet : 0..2;

  unit : array [unit_t] of pipeline;
  link : array [unit_t] of boolean;
  data : array [bank_t] of slot_t;
  writer : array [bank_t] of slot_t;
  expected : array [id_t] of slot_t;
  events : array [id_t] of 0..2;

function none(b : bank_sel) : boolean;
begin
  return b = BANKS;
end;

function own_overlap(c : command) : boolean;
begin
  return !c.chain & !none(c.src) & c.src = c.dst;
end;

function pair_fault(consumer : command; producer : command) : boolean;
begin
  if producer.chain | producer.unit = consumer.unit then
    return true;
  endif;
  if !none(producer.src) & producer.src = consumer.dst then
    return true;
  endif;
  return producer.len != consumer.len;
end;

function free(o : busy_bits; b : bank_sel) : boolean;
begin
  return none(b) | o.bank[b] = 0;
end;

procedure take(b : bank_sel; id : id_t; as_source : boolean);
begin
  if !none(b) then
    assert owned.bank[b] = 0 "bank owned twice";
    owned.bank[b] := id;
    owned.source[b] := as_source;
  endif;
end;

procedure mark(u : unit_t; id : id_t; link_to : bank_sel);
begin
  assert owned.unit[u] = 0 "unit issued twice";
  owned.unit[u] := id;
  broadcast[u] := id;
  broadcast_link[u] := link_to;
  assert last_issued < id "issue out of queue order";
  last_issued := id;
end;

procedure release(u : unit_t; sources_only : boolean);
var id : slot_t;
begin
  id := owned.unit[u];
  assert id != 0 "release of an idle unit";
  for b : bank_t do
    if owned.bank[b] = id & (!sources_only | owned.source[b] | BROKEN = 2) then
      owned.bank[b] := 0;
      undefine owned.source[b];
    endif;
  endfor;
  if !sources_only then
    owned.unit[u] := 0;
  endif;
end;

-- issue-and-mark from the head and next registers
procedure dispatch(check : busy_bits);
var c : command;
var p : command;
var id : slot_t;
begin
  if queue_head <= queue_tail then
    id := queue_head;
    c := program[id];
    if own_overlap(c) then
      error_event := id;
      queue_head := queue_head + 1;
    elsif !c.chain then
      if check.unit[c.unit] = 0 & free(check, c.src) & free(check, c.dst) then
        mark(c.unit, id, BANKS);
        take(c.src, id, true);
        take(c.dst, id, false);
        if !none(c.src) then
          expected[id] := writer[c.src];
        endif;
        if !none(c.dst) then
          writer[c.dst] := id;
        endif;
        queue_head := queue_head + 1;
      endif;
    elsif queue_head < queue_tail then
      p := program[id + 1];
      if p.unit != c.producer | pair_fault(c, p) then
        error_event := id;
        queue_head := queue_head + 1;
      elsif check.unit[c.unit] = 0 & check.unit[p.unit] = 0 & free(check, p.src) & free(check, c.dst) then
        mark(c.unit, id, BANKS);
        mark(p.unit, id + 1, c.unit);
        take(p.src, id + 1, true);
        take(c.dst, id, false);
        if !none(p.src) then
          expected[id + 1] := writer[p.src];
        endif;
        if !none(c.dst) then
          writer[c.dst] := id;
        endif;
        queue_head := queue_head + 2;
      endif;
    endif;
  endif;
end;

-- one unit for one cycle; the units are stepped in order, so a link token
-- written by a producer with a lower number is seen a cycle later via link_next
procedure unit_cycle(u : unit_t; hold : boolean; var link_next : array [unit_t] of boolean);
var c : command;
var id : slot_t;
var blocked : boolean;
var from_link : boolean;
begin
  id := unit[u].id;
  unit[u].last_read := false;
  unit[u].done := false;

  if id != 0 & unit[u].start then
    c := program[id];
    from_link := c.chain;

    -- macro write
    if unit[u].write then
      if owned.bank[c.dst] != id | owned.source[c.dst] then
        error "write to a bank that the command does not own";
      endif;
      data[c.dst] := id;
      unit[u].write := false;
      unit[u].outputs := unit[u].outputs + 1;
    endif;

    -- last stage to the write register or the link
    blocked := false;
    if unit[u].stage[DEPTH-1] then
      if unit[u].to_link then
        if link[unit[u].consumer] | link_next[unit[u].consumer] then
          blocked := true;
        else
          link_next[unit[u].consumer] := true;
          unit[u].outputs := unit[u].outputs + 1;
        endif;
      elsif none(c.dst) then
        unit[u].outputs := unit[u].outputs + 1;
      else
        unit[u].write := true;
      endif;
    endif;

    if !blocked then
      -- macro read at the end of stage 0
      if unit[u].stage[0] & !from_link & !none(c.src) then
        if owned.bank[c.src] != id then
          error "read of a bank that the command does not own";
        endif;
        if data[c.src] != expected[id] then
          error "read of stale data";
        endif;
      endif;
      for s := DEPTH-1 to 1 by -1 do
        unit[u].stage[s] := unit[u].stage[s-1];
      endfor;
      unit[u].stage[0] := false;

      -- read issue, with at most one stall of a stream port per command
      if hold & u = UNITS-1 & !unit[u].held & unit[u].reads < c.len then
        unit[u].held := true;
      elsif unit[u].reads < c.len & (!from_link | link[u]) then
        if from_link then
          link[u] := false;
        endif;
        unit[u].stage[0] := true;
        unit[u].reads := unit[u].reads + 1;
        if unit[u].reads = c.len then
          unit[u].last_read := true;
        endif;
      endif;
    endif;

    if unit[u].outputs = c.len & !unit[u].write then
      unit[u].done := true;
      unit[u].id := 0;
      unit[u].start := false;
      undefine unit[u].reads;
      undefine unit[u].outputs;
      undefine unit[u].to_link;
      undefine unit[u].consumer;
      undefine unit[u].held;
    endif;
  elsif id != 0 then
    unit[u].start := true;
  endif;

  -- take the broadcast register
  if broadcast[u] != 0 then
    if unit[u].id != 0 then
      error "command issued to a working unit";
    endif;
    unit[u].id := broadcast[u];
    unit[u].start := false;
    unit[u].reads := 0;
    unit[u].outputs := 0;
    unit[u].held := false;
    unit[u].to_link := !none(broadcast_link[u]);
    if !none(broadcast_link[u]) then
      unit[u].consumer := broadcast_link[u];
    endif;
  endif;
end;

procedure clock(hold : array [unit_t] of boolean);
var link_next : array [unit_t] of boolean;
var check : busy_bits;
var done_now : array [unit_t] of boolean;
var read_now : array [unit_t] of boolean;
begin
  -- completion events
  if error_event != 0 then
    events[error_event] := events[error_event] + 1;
    undefine program[error_event];
    error_event := 0;
  endif;
  for u : unit_t do
    done_now[u] := unit[u].done;
    read_now[u] := unit[u].last_read;
    if unit[u].done then
      events[owned.unit[u]] := events[owned.unit[u]] + 1;
    endif;
  endfor;

  -- releases from the registers, then issue against the registered bits
  if BROKEN = 1 then
    check := owned_late;
  endif;
  if BROKEN != 1 then
    check := owned;
  endif;
  owned_late := owned;
  for u : unit_t do
    if BROKEN = 3 then
      if B1 & read_now[u] then
        release(u, true);
      endif;
      if done_now[u] then
        release(u, false);
      endif;
    else
      if B1 & release_read[u] then
        release(u, true);
      endif;
      if release_done[u] then
        release(u, false);
      endif;
    endif;
  endfor;
  for u : unit_t do
    broadcast[u] := 0;
    undefine broadcast_link[u];
  endfor;
  dispatch(check);

  -- units
  for u : unit_t do
    link_next[u] := false;
  endfor;
  for u : unit_t do
    unit_cycle(u, hold[u], link_next);
  endfor;
  for u : unit_t do
    link[u] := link[u] | link_next[u];
    release_done[u] := done_now[u];
    release_read[u] := read_now[u];
  endfor;

  -- port register into the queue
  if port != 0 then
    queue_tail := port;
    port := 0;
  endif;
end;

function finished() : boolean;
begin
  if queue_tail < CMDS | queue_head <= queue_tail | port != 0 | error_event != 0 then
    return false;
  endif;
  for u : unit_t do
    if owned.unit[u] != 0 | broadcast[u] != 0 | unit[u].id != 0 | unit[u].done | release_done[u] then
      return false;
    endif;
  endfor;
  return true;
end;

-- a cycle in which nothing moves, after every command has been taken, is a deadlock
ruleset take_cmd : boolean; hold1 : boolean do
  rule "cycle"
    !finished() & (!take_cmd | (offered > queue_tail & port = 0))
  ==>
  var hold : array [unit_t] of boolean;
  var before_unit : array [unit_t] of pipeline;
  var before_owned : busy_bits;
  var before_head : 1..CMDS+1;
  var before_tail : slot_t;
  var before_link : array [unit_t] of boolean;
  var moved : boolean;
  begin
    hold[0] := false;
    hold[1] := hold1;
    before_unit := unit;
    before_owned := owned;
    before_head := queue_head;
    before_tail := queue_tail;
    before_link := link;
    moved := take_cmd | port != 0 | error_event != 0;
    for u : unit_t do
      moved := moved | broadcast[u] != 0 | release_done[u] | release_read[u];
    endfor;
    clock(hold);
    if take_cmd then
      port := offered;
    endif;
    moved := moved | before_head != queue_head | before_tail != queue_tail;
    for u : unit_t do
      moved := moved | before_link[u] != link[u] | before_owned.unit[u] != owned.unit[u];
      if before_unit[u].id != 0 | unit[u].id != 0 then
        moved := moved | before_unit[u].id != unit[u].id;
        if before_unit[u].id = unit[u].id then
          moved := moved | before_unit[u].reads != unit[u].reads | before_unit[u].outputs != unit[u].outputs;
          moved := moved | before_unit[u].start != unit[u].start | before_unit[u].write != unit[u].write;
          moved := moved | before_unit[u].held != unit[u].held;
          for s : stage_t do
            moved := moved | before_unit[u].stage[s] != unit[u].stage[s];
          endfor;
        endif;
      endif;
    endfor;
    if moved | offered < CMDS | queue_tail < CMDS then
      quiet := 0;
    elsif quiet < 2 then
      quiet := quiet + 1;
    else
      error "deadlock: nothing moves and the program is not finished";
    endif;
  end;
end;

rule "idle"
  finished()
==>
begin
end;

-- a chained command is never the last one, since it waits for its producer
ruleset u : unit_t; s : bank_sel; d : bank_sel; ch : boolean; p : unit_t; n : len_t do
  rule "firmware offers a command"
    offered = queue_tail & port = 0 & offered < CMDS & (ch | p = 0) & (!ch | offered < CMDS-1)
  ==>
  begin
    offered := offered + 1;
    program[offered].unit := u;
    program[offered].src := s;
    program[offered].dst := d;
    program[offered].chain := ch;
    program[offered].producer := p;
    program[offered].len := n;
    if !ch then
      undefine program[offered].producer;
    endif;
  end;
end;

startstate
begin
  offered := 0;
  port := 0;
  queue_head := 1;
  queue_tail := 0;
  last_issued := 0;
  error_event := 0;
  quiet := 0;
  for u : unit_t do
    owned.unit[u] := 0;
    owned_late.unit[u] := 0;
    release_done[u] := false;
    release_read[u] := false;
    broadcast[u] := 0;
    unit[u].id := 0;
    unit[u].start := false;
    unit[u].write := false;
    unit[u].last_read := false;
    unit[u].done := false;
    for s : stage_t do
      unit[u].stage[s] := false;
    endfor;
    link[u] := false;
  endfor;
  for b : bank_t do
    owned.bank[b] := 0;
    owned_late.bank[b] := 0;
    data[b] := 0;
    writer[b] := 0;
  endfor;
  for i : id_t do
    events[i] := 0;
  endfor;
end;

invariant "one event per command"
  forall i : id_t do events[i] <= 1 endforall;

invariant "every command has its event at the end"
  finished() -> forall i : id_t do events[i] = 1 endforall;
