-- one port's transmit side and its crossbar column in core cycles, for one
-- pool; the far end's link flits, the link enable, far-end frees and gearbox
-- stalls are inputs of each cycle
const
  REGION: 2;
  STAGING: 8;
  FLIGHT: 5;
  HOLDOFF: 8;
  LOADS: 8;
  UNCHECKED_CYCLES: 5;
  UP_WAIT: 16;
  REFUSED_LIMIT: 12;

  -- rule switches, each false value gives a failing variant
  DISCARD_UNTIL_LINK_UP: true;
  DOWN_IGNORES_STAGING: true;
  LOAD_CANCEL: true;

type
  link_t: enum { DOWN, START, ACKING, UP };
  grant_t: enum { NONE, CHECKED, UNCHECKED };
  flight_t: 0..FLIGHT-1;
  staging_t: 0..STAGING;
  slot_t: 0..STAGING-1;
  count_t: 0..REGION;
  guard_t: 0..HOLDOFF;
  since_t: 0..UP_WAIT;
  cancel_t: 0..UNCHECKED_CYCLES;
  refused_t: 0..REFUSED_LIMIT;

var
  -- every input offers the port a flit in every cycle
  flood: boolean;

  state: link_t;
  guard: guard_t;

  -- cycles since the port entered ACKING, held at UP_WAIT
  since: since_t;

  -- grants on their way to staging, oldest in the last slot
  flight: array [flight_t] of grant_t;
  staged: staging_t;
  staging: array [slot_t] of grant_t;

  credits: count_t;
  occupancy: count_t;

  -- allocator's load mark, and a cancel pulse on its way to the allocator
  marked: boolean;
  cancel: cancel_t;

  -- a start not yet ended by link_up or a cancel pulse
  open: boolean;

  -- consecutive cycles in DOWN in which the port could be granted nothing
  refused: refused_t;

function link_up(): boolean;
begin
  if DISCARD_UNTIL_LINK_UP then
    return state = UP & since >= LOADS & since >= UP_WAIT;
  endif;
  return state = UP & since >= LOADS;
end;

-- the transmitter may take a new flit from staging
function issue_allowed(): boolean;
begin
  if DISCARD_UNTIL_LINK_UP then
    return link_up();
  endif;
  return state = UP;
end;

-- while xbar_link_up is low the allocator grants without a credit check
-- until the first credit load has set the mark
function unchecked_allowed(): boolean;
begin
  return !marked;
end;

-- xbar_link_up pulses in DOWN once the loads of a start that ended before
-- link_up have all been sent
function cancel_sent(): boolean;
begin
  return LOAD_CANCEL & open & state = DOWN & since >= LOADS;
end;

function in_flight(): 0..FLIGHT;
var n: 0..FLIGHT;
begin
  n := 0;
  for i: flight_t do
    if flight[i] != NONE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function checked_held(): 0..FLIGHT+STAGING;
var n: 0..FLIGHT+STAGING;
begin
  n := 0;
  for i: flight_t do
    if flight[i] = CHECKED then
      n := n + 1;
    endif;
  endfor;
  for i: slot_t do
    if i < staged & staging[i] = CHECKED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pops(hold: boolean): boolean;
begin
  return staged > 0 & !(issue_allowed() & hold);
end;

function grant_kind(hold: boolean): grant_t;
var popped: 0..1;
begin
  popped := pops(hold) ? 1 : 0;
  if staged + in_flight() - popped >= STAGING then
    return NONE;
  endif;
  if link_up() then
    if credits > 0 then
      return CHECKED;
    endif;
    return NONE;
  endif;
  if unchecked_allowed() then
    return UNCHECKED;
  endif;
  return NONE;
end;

ruleset grant: boolean; advance: boolean; fall: boolean; enable: boolean;
        free: boolean; hold: boolean do
  rule "core cycle"
    (flood -> (grant = (grant_kind(hold) != NONE)))
    & (!grant | grant_kind(hold) != NONE)
    & (!advance | ((state = START | state = ACKING) & enable))
    & (!fall | (state = UP & enable))
    & (!free | occupancy > 0)
    & (!hold | (staged > 0 & issue_allowed()))
  ==>
  var kind: grant_t;
      head: grant_t;
      empty: boolean;
      pulse: boolean;
  begin
    kind := grant_kind(hold);
    empty := staged = 0;
    pulse := cancel_sent();

    -- refusals in DOWN
    if state = DOWN & kind = NONE then
      if refused < REFUSED_LIMIT then
        refused := refused + 1;
      endif;
    else
      refused := 0;
    endif;

    -- staging head: sent, discarded or held
    if pops(hold) then
      head := staging[0];
      for i: slot_t do
        if i + 1 < staged then
          staging[i] := staging[i+1];
        endif;
      endfor;
      staged := staged - 1;
      staging[staged] := NONE;
      if issue_allowed() then
        if head != CHECKED then
          error "data flit sent without a credit";
        endif;
        if occupancy = REGION then
          error "data flit for a full region";
        endif;
        occupancy := occupancy + 1;
      endif;
    endif;

    -- grants reach staging
    if flight[FLIGHT-1] != NONE then
      staging[staged] := flight[FLIGHT-1];
      staged := staged + 1;
    endif;
    for i: flight_t do
      if FLIGHT-1-i > 0 then
        flight[FLIGHT-1-i] := flight[FLIGHT-2-i];
      endif;
    endfor;
    flight[0] := NONE;
    if grant then
      flight[0] := kind;
      if kind = CHECKED then
        credits := credits - 1;
      endif;
    endif;

    -- far region and credit return, counted only in UP
    if free then
      occupancy := occupancy - 1;
      if state = UP then
        if credits = REGION then
          error "credit count above the region size";
        endif;
        credits := credits + 1;
      endif;
    endif;

    -- link state
    -- the eight credit loads go out after ACKING is entered whatever the
    -- state, so the count runs on in DOWN
    if link_up() | pulse then
      open := false;
    endif;
    if since < UP_WAIT then
      since := since + 1;
    endif;
    if state != DOWN & (fall | !enable) then
      state := DOWN;
      guard := HOLDOFF;
    else
      switch state
      case DOWN:
        if enable & guard = 0 & (DOWN_IGNORES_STAGING | empty) then
          state := START;
        elsif guard > 0 then
          guard := guard - 1;
        endif;

      -- the far end leaves DOWN only with its transit buffer empty, so its
      -- region is empty when it answers
      case START:
        if advance then
          state := ACKING;
          since := 0;
          open := LOAD_CANCEL;
          credits := REGION;
          occupancy := 0;
        endif;

      case ACKING:
        if advance then
          state := UP;
        endif;
      endswitch;
    endif;

    -- allocator's load mark
    -- the cancel pulse takes the loads' path and one allocator register
    -- more, so it clears the mark after the last load has reached it
    if cancel = 1 then
      marked := false;
    endif;
    if cancel > 0 then
      cancel := cancel - 1;
    endif;
    if pulse then
      cancel := UNCHECKED_CYCLES;
    endif;
    if since = UNCHECKED_CYCLES then
      marked := true;
    endif;
    if link_up() then
      marked := false;
    endif;
  end;
endruleset;

ruleset f: boolean do
  startstate
  begin
    flood := f;
    state := DOWN;
    guard := HOLDOFF;
    since := UP_WAIT;
    for i: flight_t do
      flight[i] := NONE;
    endfor;
    staged := 0;
    for i: slot_t do
      staging[i] := NONE;
    endfor;
    credits := 0;
    occupancy := 0;
    marked := false;
    cancel := 0;
    open := false;
    refused := 0;
  end;
endruleset;

invariant "credit conservation"
  link_up() -> credits + checked_held() + occupancy = REGION;

invariant "a port in DOWN is granted again"
  refused < REFUSED_LIMIT;

liveness "the link comes up"
  link_up();
