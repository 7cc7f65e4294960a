-- sequence space, window, regions and totals scaled down from 256, 127,
-- 16 and 256; the window still binds because the regions add up to it
const
  SEQ_MOD: 4;
  HALF: 2;
  WINDOW: 2;
  POOLS: 2;
  REGION: 1;
  TOTAL_MOD: 2;
  CHANNEL: 1;
  ID_MOD: 8;

  -- false gives the failing variant
  DOWN_HOLDOFF: true;

  -- false for the liveness run
  RESETS: true;

type
  side_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  pool_t: 0..POOLS-1;
  total_t: 0..TOTAL_MOD-1;
  id_t: 0..ID_MOD-1;
  count_t: 0..REGION;
  slot_t: 0..CHANNEL-1;
  fill_t: 0..CHANNEL;
  link_t: enum { DOWN, START, ACKING, UP };
  kind_t: enum { DATA, CONTROL, START_FLIT, START_ACK_FLIT };

  flit_t: record
    good: boolean;
    old: boolean;
    kind: kind_t;
    seq: seq_t;
    pool: pool_t;
    id: id_t;
    nak: boolean;
    ack_seq: seq_t;
    credit_pool: pool_t;
    credit_total: total_t;
  end;

  entry_t: record
    pool: pool_t;
    id: id_t;
  end;

  port_t: record
    state: link_t;

    -- transmitter
    next_seq: seq_t;
    base: seq_t;
    replay: seq_t;
    retry: array [seq_t] of entry_t;
    staged: boolean;
    staging: entry_t;
    credits: array [pool_t] of count_t;
    nak_pending: boolean;

    -- receiver
    expected: seq_t;
    nak_state: boolean;
    locked: boolean;
    freed: array [pool_t] of total_t;
    seen: array [pool_t] of total_t;
    occupancy: array [pool_t] of count_t;
  end;

  channel_t: record
    fill: fill_t;
    flits: array [slot_t] of flit_t;
  end;

var
  port: array [side_t] of port_t;

  -- channel[s] carries flits from side s to side 1-s
  channel: array [side_t] of channel_t;

  -- scoreboard per direction, indexed by the sending side
  next_id: array [side_t] of id_t;
  expected_id: array [side_t] of id_t;


function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function id_distance(first: id_t; last: id_t): id_t;
begin
  return (last + ID_MOD - first) % ID_MOD;
end;

function unacked(s: side_t): seq_t;
begin
  return distance(port[s].base, port[s].next_seq);
end;

function data_ready(s: side_t): boolean;
begin
  return port[s].replay != port[s].next_seq
       | (port[s].staged & unacked(s) < WINDOW);
end;

function old_in(s: side_t): boolean;
begin
  for i: slot_t do
    if i < channel[s].fill & channel[s].flits[i].old then
      return true;
    endif;
  endfor;
  return false;
end;

function region_empty(s: side_t): boolean;
begin
  for p: pool_t do
    if port[s].occupancy[p] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function staged_in(s: side_t; p: pool_t): 0..1;
begin
  if port[s].staged & port[s].staging.pool = p then
    return 1;
  endif;
  return 0;
end;

-- sent or waiting in the retry buffer, not yet accepted by the far end
function unaccepted(s: side_t; p: pool_t): 0..SEQ_MOD;
var n: 0..SEQ_MOD;
    q: seq_t;
begin
  n := 0;
  q := port[1-s].expected;
  while q != port[s].next_seq do
    if port[s].retry[q].pool = p then
      n := n + 1;
    endif;
    q := (q + 1) % SEQ_MOD;
  endwhile;
  return n;
end;

-- channel
procedure push(s: side_t; f: flit_t);
var g: flit_t;
begin
  g := f;
  -- flits sent before the far end has seen every old flit are old too
  g.old := DOWN_HOLDOFF & old_in(1-s);
  channel[s].flits[channel[s].fill] := g;
  channel[s].fill := channel[s].fill + 1;
end;

procedure pop(s: side_t);
begin
  for i: slot_t do
    if i + 1 < channel[s].fill then
      channel[s].flits[i] := channel[s].flits[i+1];
    endif;
  endfor;
  channel[s].fill := channel[s].fill - 1;
  undefine channel[s].flits[channel[s].fill];
end;

-- the hold-off: a port leaves DOWN only when no flit sent before its
-- link-down, and no flit the far end sent before seeing the last of those,
-- is still on the wire
procedure mark_old();
begin
  if DOWN_HOLDOFF then
    for s: side_t do
      for i: slot_t do
        if i < channel[s].fill then
          channel[s].flits[i].old := true;
        endif;
      endfor;
    endfor;
  endif;
end;

-- link fields, filled at every transmission
procedure stamp(s: side_t; var f: flit_t; cp: pool_t);
begin
  f.ack_seq := (port[s].expected + SEQ_MOD - 1) % SEQ_MOD;
  f.nak := port[s].nak_pending;
  port[s].nak_pending := false;
  f.credit_pool := cp;
  f.credit_total := port[s].freed[cp];
end;

procedure request_nak(s: side_t);
begin
  if !port[s].nak_state then
    port[s].nak_pending := true;
  endif;
  port[s].nak_state := true;
end;

-- link state changes
procedure clear_link(s: side_t);
begin
  undefine port[s].next_seq;
  undefine port[s].base;
  undefine port[s].replay;
  undefine port[s].retry;
  port[s].staged := false;
  undefine port[s].staging;
  undefine port[s].credits;
  undefine port[s].nak_pending;
  undefine port[s].expected;
  undefine port[s].nak_state;
  undefine port[s].freed;
  undefine port[s].seen;
end;

procedure link_down(s: side_t);
begin
  port[s].state := DOWN;
  clear_link(s);
  mark_old();
end;

procedure enter_acking(s: side_t);
begin
  port[s].state := ACKING;
  for p: pool_t do
    port[s].credits[p] := REGION;
    port[s].freed[p] := 0;
    port[s].seen[p] := 0;
  endfor;
  port[s].next_seq := 0;
  port[s].base := 0;
  port[s].replay := 0;
  port[s].nak_pending := false;
  port[s].expected := 0;
  port[s].nak_state := false;

  -- ids restart with the sequence, one wrap apart from a stale copy
  next_id[s] := 0;
  expected_id[s] := 0;
end;

-- receive side of a good normal flit in UP
procedure receive_normal(s: side_t; f: flit_t);
var d: seq_t;
    u: seq_t;
    k: seq_t;
    q: seq_t;
    first: seq_t;
    inc: total_t;
    cp: pool_t;
    r: side_t;
begin
  -- acknowledgement
  d := distance(port[s].base, (f.ack_seq + 1) % SEQ_MOD);
  u := unacked(s);
  if d > u then
    error "acknowledgement outside the window";
  endif;
  first := port[s].base;
  k := 0;
  while k < d do
    q := (first + k) % SEQ_MOD;
    if id_distance(port[s].retry[q].id, expected_id[s]) = 0
     | id_distance(port[s].retry[q].id, expected_id[s]) > HALF then
      error "acknowledged flit was never delivered";
    endif;
    undefine port[s].retry[q];
    k := k + 1;
  endwhile;
  if distance(first, port[s].replay) < d then
    port[s].replay := (f.ack_seq + 1) % SEQ_MOD;
  endif;
  port[s].base := (f.ack_seq + 1) % SEQ_MOD;
  if f.nak then
    port[s].replay := port[s].base;
  endif;

  -- credit total
  cp := f.credit_pool;
  inc := (f.credit_total + TOTAL_MOD - port[s].seen[cp]) % TOTAL_MOD;
  if port[s].credits[cp] + inc > REGION then
    error "credit count above the region size";
  endif;
  port[s].credits[cp] := port[s].credits[cp] + inc;
  port[s].seen[cp] := f.credit_total;

  -- data
  if f.kind = DATA then
    r := 1 - s;
    if f.seq = port[s].expected then
      if port[s].occupancy[f.pool] = REGION then
        error "data flit for a full region";
      endif;
      if f.id != expected_id[r] then
        error "delivered out of order, lost or twice";
      endif;
      expected_id[r] := (expected_id[r] + 1) % ID_MOD;
      port[s].occupancy[f.pool] := port[s].occupancy[f.pool] + 1;
      port[s].expected := (port[s].expected + 1) % SEQ_MOD;
      port[s].nak_state := false;
    elsif distance(f.seq, port[s].expected) >= 1
        & distance(f.seq, port[s].expected) <= HALF then
      -- duplicate of a replay
    else
      request_nak(s);
    endif;
  endif;
end;

procedure receive(s: side_t; f: flit_t);
begin
  switch port[s].state
  case DOWN:

  case START:
    if f.good & (f.kind = START_FLIT | f.kind = START_ACK_FLIT) then
      enter_acking(s);
    endif;

  case ACKING:
    if f.good then
      if f.kind = START_ACK_FLIT then
        port[s].state := UP;
      elsif f.kind = DATA | f.kind = CONTROL then
        port[s].state := UP;
        receive_normal(s, f);
      endif;
    endif;

  case UP:
    if !f.good then
      request_nak(s);
    elsif f.kind = START_FLIT then
      link_down(s);
    elsif f.kind = DATA | f.kind = CONTROL then
      receive_normal(s, f);
    endif;
  endswitch;
end;

-- crossbar side
-- data flows from side 0 to side 1, side 1 returns control flits
ruleset p: pool_t do
  rule "inject"
    port[0].state = UP & !port[0].staged & port[0].credits[p] > 0
  ==>
  begin
    port[0].credits[p] := port[0].credits[p] - 1;
    port[0].staging.pool := p;
    port[0].staging.id := next_id[0];
    port[0].staged := true;
    next_id[0] := (next_id[0] + 1) % ID_MOD;
  end;
endruleset;

-- the far end's regions drain to its crossbar at any time
ruleset p: pool_t do
  rule "drain"
    port[1].occupancy[p] > 0
  ==>
  begin
    port[1].occupancy[p] := port[1].occupancy[p] - 1;
    if port[1].state = UP then
      port[1].freed[p] := (port[1].freed[p] + 1) % TOTAL_MOD;
    endif;
  end;
endruleset;

-- transmitter
ruleset s: side_t; cp: pool_t do
  rule "send data"
    port[s].state = UP & channel[s].fill < CHANNEL & data_ready(s)
  ==>
  var f: flit_t;
      e: entry_t;
  begin
    if port[s].replay != port[s].next_seq then
      e := port[s].retry[port[s].replay];
      f.seq := port[s].replay;
      port[s].replay := (port[s].replay + 1) % SEQ_MOD;
    else
      e := port[s].staging;
      f.seq := port[s].next_seq;
      undefine port[s].staging;
      port[s].staged := false;
    endif;
    f.good := true;
    f.kind := DATA;
    f.pool := e.pool;
    f.id := e.id;
    stamp(s, f, cp);

    -- new flit: written to the retry buffer
    if f.seq = port[s].next_seq then
      port[s].retry[f.seq] := e;
      port[s].next_seq := (port[s].next_seq + 1) % SEQ_MOD;
      port[s].replay := port[s].next_seq;
    endif;
    push(s, f);
  end;

  rule "send control"
    port[s].state = UP & channel[s].fill = 0 & !data_ready(s)
  ==>
  var f: flit_t;
  begin
    f.good := true;
    f.kind := CONTROL;
    stamp(s, f, cp);
    push(s, f);
  end;
endruleset;

ruleset s: side_t do
  rule "send start"
    port[s].state = START & channel[s].fill = 0
  ==>
  var f: flit_t;
  begin
    f.good := true;
    f.kind := START_FLIT;
    push(s, f);
  end;

  rule "send start ack"
    port[s].state = ACKING & channel[s].fill = 0
  ==>
  var f: flit_t;
  begin
    f.good := true;
    f.kind := START_ACK_FLIT;
    push(s, f);
  end;

  -- the timeout is far longer than the gearbox, so the wire is idle by then
  rule "replay timer"
    port[s].state = UP & unacked(s) > 0 & port[s].replay != port[s].base
    & channel[s].fill = 0
  ==>
  begin
    port[s].replay := port[s].base;
  end;

  rule "leave down"
    port[s].state = DOWN & region_empty(s)
    & !(DOWN_HOLDOFF & (old_in(0) | old_in(1)))
  ==>
  begin
    port[s].state := START;
  end;

  rule "receive"
    channel[1-s].fill > 0
  ==>
  var f: flit_t;
  begin
    f := channel[1-s].flits[0];
    pop(1-s);
    if port[s].locked then
      receive(s, f);
    endif;
  end;

  rule "relock"
    !port[s].locked
  ==>
  begin
    port[s].locked := true;
    if port[s].state = UP then
      port[s].nak_pending := true;
      port[s].nak_state := true;
    endif;
  end;
endruleset;

-- faults
ruleset s: side_t; i: slot_t do
  rule "corrupt a flit"
    i < channel[s].fill & channel[s].flits[i].good
  ==>
  var o: boolean;
  begin
    o := channel[s].flits[i].old;
    undefine channel[s].flits[i];
    channel[s].flits[i].good := false;
    channel[s].flits[i].old := o;
  end;
endruleset;

ruleset s: side_t do
  rule "lose lane lock"
    port[s].locked
  ==>
  begin
    port[s].locked := false;
  end;

  rule "transmit reset"
    channel[s].fill > 0
  ==>
  begin
    undefine channel[s].flits;
    channel[s].fill := 0;
  end;

  rule "core reset"
    RESETS
  ==>
  begin
    link_down(s);
    for p: pool_t do
      port[s].occupancy[p] := 0;
    endfor;
    port[s].locked := true;
  end;

  rule "link disable and enable"
    RESETS & port[s].state != DOWN
  ==>
  begin
    link_down(s);
  end;
endruleset;

startstate
begin
  for s: side_t do
    port[s].state := DOWN;
    clear_link(s);
    port[s].locked := true;
    for p: pool_t do
      port[s].occupancy[p] := 0;
    endfor;
    channel[s].fill := 0;
    undefine channel[s].flits;
    next_id[s] := 0;
    expected_id[s] := 0;
  endfor;
end;

-- properties
invariant "window never above its limit"
  forall s: side_t do
    port[s].state = UP -> unacked(s) <= WINDOW
  endforall;

invariant "replay pointer inside the window"
  forall s: side_t do
    port[s].state = UP -> distance(port[s].base, port[s].replay) <= unacked(s)
  endforall;

invariant "far expected sequence inside the window"
  forall s: side_t do
    (port[s].state = UP & port[1-s].state = UP)
    -> distance(port[s].base, port[1-s].expected) <= unacked(s)
  endforall;

invariant "credit conservation"
  forall s: side_t do
    forall p: pool_t do
      (port[s].state = UP & (port[1-s].state = UP | port[1-s].state = ACKING))
      ->
      port[s].credits[p] + staged_in(s, p) + unaccepted(s, p)
      + port[1-s].occupancy[p]
      + (port[1-s].freed[p] + TOTAL_MOD - port[s].seen[p]) % TOTAL_MOD
      = REGION
    endforall
  endforall;

-- with resets a hung link always has a way out, so this is checked with
-- RESETS false
liveness "every flit delivered and acknowledged"
  RESETS
  | forall s: side_t do
      port[s].state = UP & unacked(s) = 0 & !port[s].staged
      & port[s].occupancy[0] = 0 & port[s].occupancy[1] = 0
      & channel[s].fill = 0
    endforall;
