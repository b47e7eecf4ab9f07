-- ---------------------------------------------------------------
-- dse_record_pipeline.m  Cycle model of the flow record pipeline
-- ---------------------------------------------------------------

-- ===============================================================
-- Sizes
-- ===============================================================

const
  FLOWS      : 3;
  LANES      : 2;
  WRITES     : 2;   -- write queue entries ahead of the record macro
  DONES      : 2;   -- eviction completions waiting for the pipeline
  RESETS     : 1;   -- core resets in one run
  PROGRESS   : true;  -- check the liveness property (costly beyond two flows)

-- ===============================================================
-- Pipeline rules
-- ===============================================================

-- Every rule is true in the design. With any one set false the model
-- fails, with the counterexample kept in tests/cases/murphi.

  RULE_BYPASS_WRITE_QUEUE  : true;  -- decision takes the newest queued write of its flow
  RULE_SNOOP_WRITES        : true;  -- held records take every write to their flow
  RULE_RELEASE_IN_DECISION : true;  -- a swap queues the old flow's record itself
  RULE_DONE_IN_PIPELINE    : true;  -- eviction completions pass the pipeline in order
  RULE_CLEAR_BEFORE_READ   : true;  -- no lookup until the clear after reset has ended

-- ===============================================================
-- Types
-- ===============================================================

type
  Flow      : scalarset(FLOWS);
  Lane      : scalarset(LANES);

  Kind      : enum { START, MORE };
  PageState : enum { NO_PAGE, VALID, EVICTING };
  Request   : enum { PACKET, RELEASE, DONE };

  FlowRecord : record
    resident : boolean;
    lane     : Lane;
    page     : PageState;
  end;

  Stage : record
    valid   : boolean;
    request : Request;
    flow    : Flow;
    kind    : Kind;
    data    : FlowRecord;
  end;

  QueuedWrite : record
    flow : Flow;
    data : FlowRecord;
  end;

  LaneEntry : record
    flow : Flow;
    busy : boolean;
  end;

  Packet : record
    valid : boolean;
    flow  : Flow;
    kind  : Kind;
  end;

-- ===============================================================
-- State
-- ===============================================================

var
  macro       : array [Flow] of FlowRecord;
  lookup      : Stage;              -- address cycle
  returned    : Stage;              -- read data registered
  decide      : Stage;              -- decision cycle
  queue       : array [0..WRITES-1] of QueuedWrite;
  queued      : 0..WRITES;
  dones       : array [0..DONES-1] of Flow;
  done_count  : 0..DONES;
  release     : Stage;              -- used only without RULE_RELEASE_IN_DECISION
  clear_left  : 0..FLOWS;           -- records still to clear after reset
  lanes       : array [Lane] of LaneEntry;
  evicting    : array [Lane] of Flow;
  input       : Packet;

  -- ghost state of the checks
  truth       : array [Flow] of FlowRecord;
  resets_left : 0..RESETS;

-- ===============================================================
-- Functions and procedures
-- ===============================================================

procedure clear_record(var r: FlowRecord);
begin
  undefine r;
  r.resident := false;
  r.page     := NO_PAGE;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

function same_record(a: FlowRecord; b: FlowRecord): boolean;
begin
  if a.resident != b.resident | a.page != b.page then
    return false;
  endif;
  if a.resident then
    return a.lane = b.lane;
  endif;
  return true;
end;

function clearing(): boolean;
begin
  return clear_left > 0;
end;

function lane_free(l: Lane): boolean;
begin
  return !lanes[l].busy & isundefined(evicting[l]);
end;

procedure push_write(f: Flow; r: FlowRecord);
begin
  assert queued < WRITES "write queue overflow";
  queue[queued].flow := f;
  queue[queued].data := r;
  queued := queued + 1;
end;

procedure pop_write();
begin
  for i: 0..WRITES-2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[WRITES - 1];
  queued := queued - 1;
end;

procedure pop_done();
begin
  for i: 0..DONES-2 do
    if isundefined(dones[i + 1]) then
      undefine dones[i];
    else
      dones[i] := dones[i + 1];
    endif;
  endfor;
  undefine dones[DONES - 1];
  done_count := done_count - 1;
end;

procedure snoop(var s: Stage; f: Flow; r: FlowRecord);
begin
  if s.valid then
    if s.flow = f then
      s.data := r;
    endif;
  endif;
end;

procedure reset_core();
begin
  clear_stage(lookup);
  clear_stage(returned);
  clear_stage(decide);
  clear_stage(release);
  undefine queue;
  queued := 0;
  undefine dones;
  done_count := 0;
  clear_left := FLOWS;
  for l: Lane do
    undefine lanes[l].flow;
    lanes[l].busy := false;
    undefine evicting[l];
  endfor;
  for f: Flow do
    clear_record(truth[f]);
  endfor;
end;

-- ===============================================================
-- Start
-- ===============================================================

startstate "after the first clear"
begin
  reset_core();
  for f: Flow do
    clear_record(macro[f]);
  endfor;
  clear_left := 0;
  undefine input;
  input.valid := false;
  resets_left := RESETS;
end;

-- ===============================================================
-- Inputs between clock edges
-- ===============================================================

ruleset f: Flow; k: Kind do
  rule "packet header arrives"
    !input.valid
  ==>
  begin
    input.valid := true;
    input.flow  := f;
    input.kind  := k;
  end;
endruleset;

ruleset l: Lane do
  rule "lane drains its packets"
    lanes[l].busy
  ==>
  begin
    lanes[l].busy := false;
  end;

  -- The pager frees its eviction entry at once and hands the record
  -- update to the pipeline.
  rule "pager completes eviction"
    !isundefined(evicting[l])
    & (RULE_DONE_IN_PIPELINE -> done_count < DONES)
    & (!RULE_DONE_IN_PIPELINE -> queued < WRITES)
  ==>
  var g: Flow; r: FlowRecord;
  begin
    g := evicting[l];
    undefine evicting[l];
    if RULE_DONE_IN_PIPELINE then
      dones[done_count] := g;
      done_count := done_count + 1;
    else
      -- the pager writes what it believes the record to be
      clear_record(r);
      r.page := VALID;
      push_write(g, r);
      if truth[g].page = EVICTING then
        truth[g].page := VALID;
      endif;
    endif;
  end;
endruleset;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

-- ===============================================================
-- Clock edge
-- ===============================================================

-- The record the decision stage works on, after the write queue bypass
function current_record(): FlowRecord;
var r: FlowRecord;
begin
  r := decide.data;
  if RULE_BYPASS_WRITE_QUEUE then
    for i: 0..WRITES-1 do
      if i < queued then
        if queue[i].flow = decide.flow then
          r := queue[i].data;
        endif;
      endif;
    endfor;
  endif;
  return r;
end;

-- a packet whose decision takes a free lane in this cycle
function takes_lane(): boolean;
var r: FlowRecord;
begin
  if !decide.valid then
    return false;
  endif;
  if decide.request != PACKET then
    return false;
  endif;
  r := current_record();
  return !r.resident
         & !(decide.kind = MORE & r.page = NO_PAGE)
         & queued + 2 <= WRITES
         & (RULE_RELEASE_IN_DECISION | !release.valid)
         & (exists l: Lane do lane_free(l) endexists);
end;

procedure clock_cycle(take: boolean; var choice: Lane);
var
  next_lookup   : Stage;
  next_returned : Stage;
  next_decide   : Stage;
  decided       : boolean;
  read          : boolean;
  current       : FlowRecord;
  own           : FlowRecord;
  old           : FlowRecord;
  g             : Flow;
  written_flow  : Flow;
  written_data  : FlowRecord;
  lookup_ready  : boolean;
  waiting       : 0..WRITES;
  cleared       : boolean;
begin
  next_lookup   := lookup;
  next_returned := returned;
  next_decide   := decide;
  decided := false;
  read    := false;
  waiting := queued;
  cleared := clearing();

  -- decision
  if decide.valid then
    current := current_record();
    assert same_record(current, truth[decide.flow])
      "decision uses a stale flow record";

    switch decide.request
    case DONE:
      if current.page = EVICTING then
        if queued < WRITES then
          own := current;
          own.page := VALID;
          push_write(decide.flow, own);
          truth[decide.flow] := own;
          decided := true;
        endif;
      else
        decided := true;
      endif;

    case RELEASE:
      if queued < WRITES then
        clear_record(own);
        own.page := EVICTING;
        push_write(decide.flow, own);
        truth[decide.flow] := own;
        decided := true;
      endif;

    case PACKET:
      if current.resident then
        assert !isundefined(lanes[current.lane].flow)
               & lanes[current.lane].flow = decide.flow
          "packet forwarded to a lane that holds another flow";
        lanes[current.lane].busy := true;
        decided := true;
      elsif decide.kind = MORE & current.page = NO_PAGE then
        decided := true;
      elsif take then
        own := current;
        own.resident := true;
        own.lane     := choice;
        if decide.kind = START then
          own.page := NO_PAGE;
        endif;
        push_write(decide.flow, own);
        truth[decide.flow] := own;

        if !isundefined(lanes[choice].flow) then
          g := lanes[choice].flow;
          evicting[choice] := g;
          if RULE_RELEASE_IN_DECISION then
            clear_record(old);
            old.page := EVICTING;
            push_write(g, old);
            truth[g] := old;
          else
            release.valid   := true;
            release.request := RELEASE;
            release.flow    := g;
          endif;
        endif;
        lanes[choice].flow := decide.flow;
        lanes[choice].busy := true;
        decided := true;
      endif;
    endswitch;
  endif;

  -- macro port: clear walk, then writes queued before this cycle, then a lookup
  undefine written_flow;
  lookup_ready := lookup.valid & (!returned.valid | !decide.valid | decided);
  if clearing() & RULE_CLEAR_BEFORE_READ then
    clear_left := clear_left - 1;
  elsif waiting > 0 then
    written_flow := queue[0].flow;
    written_data := queue[0].data;
    macro[written_flow] := written_data;
    pop_write();
  elsif lookup_ready then
    read := true;
  elsif clearing() then
    clear_left := clear_left - 1;
  endif;
  if clear_left = 0 & cleared then
    for f: Flow do
      clear_record(macro[f]);
    endfor;
  endif;

  -- pipeline advance
  if decide.valid & decided then
    clear_stage(next_decide);
  endif;
  if returned.valid & (!next_decide.valid) then
    next_decide := returned;
    clear_stage(next_returned);
  endif;
  if read then
    next_returned      := lookup;
    next_returned.data := macro[lookup.flow];
    clear_stage(next_lookup);
  endif;

  -- held records see the write made in this cycle
  if RULE_SNOOP_WRITES & !isundefined(written_flow) then
    snoop(next_returned, written_flow, written_data);
    snoop(next_decide, written_flow, written_data);
  endif;

  -- next request: release, eviction completion, then the stream
  if !next_lookup.valid then
    if release.valid then
      next_lookup := release;
      clear_stage(release);
    elsif done_count > 0 then
      clear_stage(next_lookup);
      next_lookup.valid   := true;
      next_lookup.request := DONE;
      next_lookup.flow    := dones[0];
      pop_done();
    elsif input.valid & (!clearing() | !RULE_CLEAR_BEFORE_READ) then
      clear_stage(next_lookup);
      next_lookup.valid   := true;
      next_lookup.request := PACKET;
      next_lookup.flow    := input.flow;
      next_lookup.kind    := input.kind;
      undefine input;
      input.valid := false;
    endif;
  endif;

  lookup   := next_lookup;
  returned := next_returned;
  decide   := next_decide;
end;

-- The clear walk writes one record a cycle, all of them cleared at its
-- end, as no lookup sees the macro before then.
rule "clock"
  !takes_lane()
==>
var unused: Lane;
begin
  undefine unused;
  clock_cycle(false, unused);
end;

ruleset choice: Lane do
  rule "clock, swap takes lane"
    takes_lane() & lane_free(choice)
  ==>
  begin
    clock_cycle(true, choice);
  end;
endruleset;


-- ===============================================================
-- Properties
-- ===============================================================

invariant "a flow is in at most one lane"
  forall l1: Lane do forall l2: Lane do
    (l1 != l2 & !isundefined(lanes[l1].flow) & !isundefined(lanes[l2].flow))
    -> lanes[l1].flow != lanes[l2].flow
  endforall endforall;

liveness "the pipeline empties"
  !PROGRESS | resets_left > 0
  | (!lookup.valid & !returned.valid & !decide.valid & queued = 0 & done_count = 0
     & !release.valid & !clearing());
