-- command queue, dispatcher, units and banks exchanging messages

const
  UNITS : 2;
  BANKS : 2;
  CMDS : 3;
  MAXLEN : 2;

  -- release rule: false frees source banks at completion (A0), true at the last read (B1)
  B1 : false;

  -- deliberately broken rules, 0 for none:
  -- 1 a chained consumer issues alone, ahead of its producer
  -- 2 a chained pair is issued without comparing the element counts
  -- 3 the last read frees the destination banks as well
  BROKEN : 0;

type
  unit_t : 0..UNITS-1;
  bank_t : 0..BANKS-1;
  bank_sel : 0..BANKS;
  id_t : 1..CMDS;
  slot_t : 0..CMDS;
  len_t : 1..MAXLEN;
  count_t : 0..MAXLEN;

  command : record
    unit : unit_t;
    src : bank_sel;
    dst : bank_sel;
    chain : boolean;
    producer : unit_t;
    len : len_t;
  end;

  kind_t : enum { LastRead, Done };
  message : record
    kind : kind_t;
    id : id_t;
  end;

  channel : record
    count : 0..2;
    slot : array [0..1] of message;
  end;

  job : record
    id : slot_t;
    reads : count_t;
    outputs : count_t;
    inputs : count_t;
    to_link : boolean;
    from_link : boolean;
    consumer : unit_t;
    last_read_sent : boolean;
  end;

var
  sent : slot_t;
  program : array [id_t] of command;
  head : 1..CMDS+1;
  last_issued : slot_t;

  busy : array [unit_t] of slot_t;
  last_read_seen : array [unit_t] of boolean;
  owner : array [bank_t] of slot_t;
  source_of : array [bank_t] of boolean;
  writer : array [bank_t] of slot_t;
  expected : array [id_t] of slot_t;
  events : array [id_t] of 0..2;

  issue_box : array [unit_t] of slot_t;
  issue_link : array [unit_t] of bank_sel;
  reply : array [unit_t] of channel;

  unit_job : array [unit_t] of job;
  link : array [unit_t] of boolean;
  data : array [bank_t] of slot_t;
  tick : boolean;

-- bank sets and ownership

function none(b : bank_sel) : boolean;
begin
  return b = BANKS;
end;

-- a chained consumer takes its operands from the link, so its own source field is unused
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
  if BROKEN != 2 & producer.len != consumer.len then
    return true;
  endif;
  return false;
end;

function free(b : bank_sel) : boolean;
begin
  return none(b) | owner[b] = 0;
end;

procedure send_reply(u : unit_t; k : kind_t; id : id_t);
begin
  assert reply[u].count < 2 "reply channel overflow";
  reply[u].slot[reply[u].count].kind := k;
  reply[u].slot[reply[u].count].id := id;
  reply[u].count := reply[u].count + 1;
end;

procedure take(b : bank_sel; id : id_t; as_source : boolean);
begin
  if !none(b) then
    assert owner[b] = 0 "bank owned twice";
    owner[b] := id;
    source_of[b] := as_source;
  endif;
end;

procedure release(id : id_t; sources_only : boolean);
begin
  for b : bank_t do
    if owner[b] = id & (!sources_only | source_of[b] | BROKEN = 3) then
      owner[b] := 0;
      undefine source_of[b];
    endif;
  endfor;
end;

procedure start(u : unit_t; id : id_t; link_to : bank_sel);
begin
  assert busy[u] = 0 "unit issued twice";
  busy[u] := id;
  last_read_seen[u] := false;
  assert issue_box[u] = 0 "issue message overwritten";
  issue_box[u] := id;
  issue_link[u] := link_to;
  assert last_issued < id "issue out of queue order";
  last_issued := id;
end;

procedure issue_single(id : id_t);
var c : command;
begin
  c := program[id];
  start(c.unit, id, BANKS);
  take(c.src, id, true);
  take(c.dst, id, false);
  if !none(c.src) then
    expected[id] := writer[c.src];
  endif;
  if !none(c.dst) then
    writer[c.dst] := id;
  endif;
end;

procedure issue_pair(id : id_t);
var c : command;
var p : command;
begin
  c := program[id];
  p := program[id + 1];
  start(c.unit, id, BANKS);
  start(p.unit, id + 1, c.unit);
  take(p.src, id + 1, true);
  take(c.dst, id, false);
  if !none(p.src) then
    expected[id + 1] := writer[p.src];
  endif;
  if !none(c.dst) then
    writer[c.dst] := id;
  endif;
end;

procedure reject(id : id_t);
begin
  events[id] := events[id] + 1;
  undefine program[id];
  head := head + 1;
end;

-- firmware

-- a chained command is never the last one, since it waits for its producer
ruleset u : unit_t; s : bank_sel; d : bank_sel; ch : boolean; p : unit_t; n : len_t do
  rule "send command"
    sent < CMDS & (ch | p = 0) & (!ch | sent < CMDS-1)
  ==>
  begin
    sent := sent + 1;
    program[sent].unit := u;
    program[sent].src := s;
    program[sent].dst := d;
    program[sent].chain := ch;
    program[sent].producer := p;
    program[sent].len := n;
    if !ch then
      undefine program[sent].producer;
    endif;
  end;
end;

-- dispatcher

rule "dispatch"
  head <= sent
==>
var c : command;
var p : command;
begin
  c := program[head];
  if own_overlap(c) then
    reject(head);
  elsif !c.chain then
    if busy[c.unit] = 0 & free(c.src) & free(c.dst) then
      issue_single(head);
      head := head + 1;
    endif;
  elsif BROKEN = 1 then
    if busy[c.unit] = 0 & free(c.dst) then
      start(c.unit, head, BANKS);
      take(c.dst, head, false);
      if !none(c.dst) then
        writer[c.dst] := head;
      endif;
      head := head + 1;
    endif;
  elsif head < sent then
    p := program[head + 1];
    if p.unit != c.producer then
      reject(head);
    elsif pair_fault(c, p) then
      reject(head);
    elsif busy[c.unit] = 0 & busy[p.unit] = 0 & free(p.src) & free(c.dst) then
      issue_pair(head);
      head := head + 2;
    endif;
  endif;
end;

ruleset u : unit_t do
  rule "dispatcher takes a reply"
    reply[u].count > 0
  ==>
  var m : message;
  begin
    m := reply[u].slot[0];
    reply[u].slot[0] := reply[u].slot[1];
    undefine reply[u].slot[1];
    reply[u].count := reply[u].count - 1;
    if busy[u] != m.id then
      error "reply from a unit that does not run that command";
    endif;
    if m.kind = LastRead then
      if last_read_seen[u] then
        error "second last-read message";
      endif;
      last_read_seen[u] := true;
      if B1 then
        release(m.id, true);
      endif;
    else
      if !last_read_seen[u] then
        error "completion before the last read";
      endif;
      release(m.id, false);
      busy[u] := 0;
      undefine last_read_seen[u];
      events[m.id] := events[m.id] + 1;
      undefine program[m.id];
      undefine expected[m.id];
    endif;
  end;
end;

-- units

ruleset u : unit_t do
  rule "unit takes a command"
    issue_box[u] != 0
  ==>
  var c : command;
  begin
    if unit_job[u].id != 0 then
      error "command issued to a working unit";
    endif;
    c := program[issue_box[u]];
    unit_job[u].id := issue_box[u];
    unit_job[u].reads := 0;
    unit_job[u].outputs := 0;
    unit_job[u].inputs := 0;
    unit_job[u].last_read_sent := false;
    unit_job[u].to_link := !none(issue_link[u]);
    unit_job[u].from_link := c.chain;
    if !none(issue_link[u]) then
      unit_job[u].consumer := issue_link[u];
    endif;
    issue_box[u] := 0;
    undefine issue_link[u];
  end;

  rule "unit reads an operand"
    unit_job[u].id != 0 & unit_job[u].reads = unit_job[u].outputs
    & unit_job[u].reads < program[unit_job[u].id].len
    & (!unit_job[u].from_link | link[u])
  ==>
  var c : command;
  var id : id_t;
  begin
    id := unit_job[u].id;
    c := program[id];
    if unit_job[u].from_link then
      link[u] := false;
      unit_job[u].inputs := unit_job[u].inputs + 1;
    elsif !none(c.src) then
      if owner[c.src] != id then
        error "read of a bank that the command does not own";
      endif;
      if data[c.src] != expected[id] then
        error "read of stale data";
      endif;
    endif;
    unit_job[u].reads := unit_job[u].reads + 1;
    if unit_job[u].reads = c.len then
      send_reply(u, LastRead, id);
      unit_job[u].last_read_sent := true;
    endif;
  end;

  rule "unit writes a result"
    unit_job[u].id != 0 & unit_job[u].outputs < unit_job[u].reads
    & (!unit_job[u].to_link | !link[unit_job[u].consumer])
  ==>
  var c : command;
  var id : id_t;
  begin
    id := unit_job[u].id;
    c := program[id];
    if unit_job[u].to_link then
      link[unit_job[u].consumer] := true;
    elsif !none(c.dst) then
      if owner[c.dst] != id then
        error "write to a bank that the command does not own";
      endif;
      data[c.dst] := id;
    endif;
    unit_job[u].outputs := unit_job[u].outputs + 1;
    if unit_job[u].outputs = c.len then
      send_reply(u, Done, id);
      unit_job[u].id := 0;
      undefine unit_job[u].reads;
      undefine unit_job[u].outputs;
      undefine unit_job[u].inputs;
      undefine unit_job[u].to_link;
      undefine unit_job[u].from_link;
      undefine unit_job[u].consumer;
      undefine unit_job[u].last_read_sent;
    endif;
  end;
end;


function finished() : boolean;
begin
  if sent < CMDS | head <= sent then
    return false;
  endif;
  for u : unit_t do
    if busy[u] != 0 | issue_box[u] != 0 | reply[u].count != 0 | unit_job[u].id != 0 | link[u] then
      return false;
    endif;
  endfor;
  return true;
end;

-- the tick keeps a finished state from counting as a deadlock
rule "idle"
  finished()
==>
begin
  tick := !tick;
end;

startstate
begin
  sent := 0;
  tick := false;
  head := 1;
  last_issued := 0;
  for u : unit_t do
    busy[u] := 0;
    issue_box[u] := 0;
    reply[u].count := 0;
    unit_job[u].id := 0;
    link[u] := false;
  endfor;
  for b : bank_t do
    owner[b] := 0;
    writer[b] := 0;
    data[b] := 0;
  endfor;
  for i : id_t do
    events[i] := 0;
  endfor;
end;

invariant "one event per command"
  forall i : id_t do events[i] <= 1 endforall;

invariant "every command has its event at the end"
  finished() -> forall i : id_t do events[i] = 1 endforall;
