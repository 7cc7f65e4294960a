-- one port's transmit side and its crossbar column in core cycles, for one
-- pool; the far end's link flits, link-down events, far-end frees and
-- gearbox stalls are inputs of each cycle
const
  REGION: 2;
  STAGING: 8;
  FLIGHT: 5;
  HOLDOFF: 8;
  LOADS: 8;
  UNCHECKED_CYCLES: 5;
  UP_WAIT: 16;

  -- rule switches, each false value gives a failing variant
  DISCARD_UNTIL_LINK_UP: true;
  DOWN_IGNORES_STAGING: true;

type
  link_t: enum { DOWN, START, ACKING, UP };
  grant_t: enum { NONE, CHECKED, UNCHECKED };
  flight_t: 0..FLIGHT-1;
  staging_t: 0..STAGING;
  slot_t: 0..STAGING-1;
  count_t: 0..REGION;
  guard_t: 0..HOLDOFF;
  since_t: 0..UP_WAIT;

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

-- the allocator grants without a credit check until the first credit load
-- has reached it
function unchecked_allowed(): boolean;
begin
  return state = DOWN | state = START | since < UNCHECKED_CYCLES;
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

ruleset grant: boolean; advance: boolean; fall: boolean; free: boolean; hold: boolean do
  rule "core cycle"
    (flood -> (grant = (grant_kind(hold) != NONE)))
    & (!grant | grant_kind(hold) != NONE)
    & (!advance | state = START | state = ACKING)
    & (!fall | state != DOWN)
    & (!free | occupancy > 0)
    & (!hold | (staged > 0 & issue_allowed()))
  ==>
  var kind: grant_t;
      head: grant_t;
      empty: boolean;
  begin
    kind := grant_kind(hold);
    empty := staged = 0;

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
    if fall then
      state := DOWN;
      guard := HOLDOFF;
      since := 0;
    else
      switch state
      case DOWN:
        if guard = 0 & (DOWN_IGNORES_STAGING | empty) then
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
          credits := REGION;
          occupancy := 0;
        endif;

      case ACKING:
        if advance then
          state := UP;
        endif;
        if since < UP_WAIT then
          since := since + 1;
        endif;

      case UP:
        if since < UP_WAIT then
          since := since + 1;
        endif;
      endswitch;
    endif;
  end;
endruleset;

ruleset f: boolean do
  startstate
  begin
    flood := f;
    state := DOWN;
    guard := HOLDOFF;
    since := 0;
    for i: flight_t do
      flight[i] := NONE;
    endfor;
    staged := 0;
    for i: slot_t do
      staging[i] := NONE;
    endfor;
    credits := 0;
    occupancy := 0;
  end;
endruleset;

invariant "credit conservation"
  link_up() -> credits + checked_held() + occupancy = REGION;

liveness "the link comes up"
  link_up();
