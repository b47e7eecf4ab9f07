-- ---------------------------------------------------------------
-- dse_page_protocol.m  Message-level model of the page protocol
-- ---------------------------------------------------------------

-- ===============================================================
-- Sizes
-- ===============================================================

const
  FLOWS      : 3;
  LANES      : 2;
  BEATS      : 2;   -- beat 0 holds the decoder state, beat 1 the window
  VERSIONS   : 2;   -- 0 is the flow's last write, 1 anything older
  RING       : 2;   -- packets parked in staging buffer 0 for one lane
  IN_FLIGHT  : 2;   -- packets accepted and not yet processed, at most
  READS      : 2;   -- outstanding AR transactions
  WRITES     : 2;   -- outstanding AW and W transactions
  LOSSES     : 1;   -- falls of pwr_good in one run
  PROGRESS   : true;  -- check the liveness property (costly beyond two flows)

-- ===============================================================
-- Protocol rules
-- ===============================================================

-- Every rule is true in the protocol. With any one set false the model
-- fails, with the counterexample kept in tests/cases/murphi.

  RULE_FILL_AFTER_EVICT_BEAT  : true; -- fill of beat i waits for the eviction of beat i
  RULE_WRITE_AFTER_EVICT_BEAT : true; -- new stream writes beat k after its eviction
  RULE_READ_AFTER_EVICTION    : true; -- read of F waits for all of F's eviction
  RULE_START_AFTER_EVICTION   : true; -- new stream of F waits likewise
  RULE_RESIDENT_AT_REQUEST    : true; -- record names the lane from the swap request on
  RULE_LOSS_DROPS_PARKED      : true; -- pwr_good fall discards parked packets
  RULE_LOSS_MARKS_PARKED      : true; -- and marks their flows lost

-- ===============================================================
-- Types
-- ===============================================================

type
  Flow      : scalarset(FLOWS);
  Lane      : scalarset(LANES);
  WriteSlot : scalarset(WRITES);
  ReadIndex : 0..READS-1;
  Beat      : 0..BEATS-1;
  Count     : 0..BEATS;
  Version   : 0..VERSIONS-1;

  Kind      : enum { START, MORE, LAST };
  PageState : enum { NO_PAGE, VALID, EVICTING, LOST };
  Target    : enum { TO_LANE, TO_STAGING, TO_RULES, TO_NOWHERE };

  FlowRecord : record
    resident   : boolean;
    lane       : Lane;
    page       : PageState;
    prefetched : boolean;
  end;

  Data : record
    flow    : Flow;
    version : Version;
  end;

  Packet : record
    flow : Flow;
    kind : Kind;
  end;

  PageOperation : record
    active  : boolean;
    evict   : boolean;
    old     : Flow;
    issued  : Count;
    sent    : Count;
    pending : Count;
    fill    : boolean;
    new     : Flow;
    asked   : Count;
    have    : array [Beat] of boolean;
    staged  : boolean;
  end;

  LaneState : record
    flow   : Flow;
    ended  : boolean;
    dirty  : boolean;
    page   : array [Beat] of Data;
    step   : Count;
    ring   : array [0..RING-1] of Packet;
    count  : 0..RING;
    op     : PageOperation;
  end;

  WriteTransaction : record
    valid  : boolean;
    flow   : Flow;
    beat   : Beat;
    lane   : Lane;
    data   : boolean;
    strobe : boolean;
    value  : Version;
  end;

  ReadTransaction : record
    flow   : Flow;
    beat   : Beat;
    target : Target;
    lane   : Lane;
  end;

  StagingBuffer : record
    flow  : Flow;
    ready : boolean;
    value : Version;
  end;

-- ===============================================================
-- State
-- ===============================================================

var
  records     : array [Flow] of FlowRecord;
  lanes       : array [Lane] of LaneState;
  memory      : array [Flow] of array [Beat] of Version;
  writes      : array [WriteSlot] of WriteTransaction;
  reads       : array [ReadIndex] of ReadTransaction;
  read_count  : 0..READS;
  staging     : StagingBuffer;
  input       : Packet;
  input_valid : boolean;
  powered     : boolean;
  rules_valid : boolean;
  rules_asked : boolean;

  -- ghost state of the checks
  open        : array [Flow] of boolean;
  lost        : array [Flow] of boolean;
  losses_left : 0..LOSSES;

-- ===============================================================
-- Functions and procedures
-- ===============================================================

procedure copy_version(var target: Version; var source: Version);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

-- A new write of f makes every other copy of f one version older.
procedure age(var v: Version);
begin
  if !isundefined(v) then
    if v < VERSIONS - 1 then
      v := v + 1;
    endif;
  endif;
end;

procedure age_copies(f: Flow);
begin
  for b: Beat do
    age(memory[f][b]);
  endfor;
  for l: Lane do
    for b: Beat do
      if !isundefined(lanes[l].page[b].flow) then
        if lanes[l].page[b].flow = f then
          age(lanes[l].page[b].version);
        endif;
      endif;
    endfor;
  endfor;
  for i: WriteSlot do
    if writes[i].valid & writes[i].flow = f & writes[i].data then
      if writes[i].strobe then
        age(writes[i].value);
      endif;
    endif;
  endfor;
  if !isundefined(staging.flow) then
    if staging.flow = f & staging.ready then
      age(staging.value);
    endif;
  endif;
end;

function lane_free(l: Lane): boolean;
begin
  return lanes[l].count = 0 & lanes[l].step = 0 & !lanes[l].op.active;
end;

-- an eviction of f that still has beats to write or B responses to receive
function eviction_open(f: Flow): boolean;
begin
  return exists l: Lane do
           lanes[l].op.active & lanes[l].op.evict & lanes[l].op.old = f
           & (lanes[l].op.sent < BEATS | lanes[l].op.pending > 0)
         endexists;
end;

function writes_outstanding(f: Flow): boolean;
begin
  return exists i: WriteSlot do writes[i].valid & writes[i].flow = f endexists;
end;

function read_allowed(f: Flow): boolean;
begin
  if RULE_READ_AFTER_EVICTION then
    return !eviction_open(f);
  else
    return !writes_outstanding(f);
  endif;
end;

function write_slot_free(): boolean;
begin
  return exists i: WriteSlot do !writes[i].valid endexists;
end;

function fill_done(l: Lane): boolean;
begin
  return forall b: Beat do lanes[l].op.have[b] endforall;
end;

function packets_in_flight(): 0..LANES*RING+1;
var n: 0..LANES*RING+1;
begin
  n := 0;
  for l: Lane do
    n := n + lanes[l].count;
  endfor;
  if input_valid then
    n := n + 1;
  endif;
  return n;
end;

function quiescent(): boolean;
begin
  return !input_valid
         & read_count = 0
         & isundefined(staging.flow)
         & (forall i: WriteSlot do !writes[i].valid endforall)
         & (forall l: Lane do lanes[l].count = 0 & lanes[l].step = 0 & !lanes[l].op.active endforall);
end;

procedure clear_operation(l: Lane);
begin
  undefine lanes[l].op;
  lanes[l].op.active := false;
end;

procedure clear_lane(l: Lane);
begin
  undefine lanes[l];
  lanes[l].ended := false;
  lanes[l].dirty := false;
  lanes[l].step  := 0;
  lanes[l].count := 0;
  clear_operation(l);
end;

procedure clear_record(f: Flow);
begin
  undefine records[f];
  records[f].resident   := false;
  records[f].page       := NO_PAGE;
  records[f].prefetched := false;
end;

procedure park(l: Lane; p: Packet);
begin
  lanes[l].ring[lanes[l].count] := p;
  lanes[l].count := lanes[l].count + 1;
end;

procedure pop_ring(l: Lane);
begin
  for i: 0..RING-2 do
    lanes[l].ring[i] := lanes[l].ring[i + 1];
  endfor;
  undefine lanes[l].ring[RING - 1];
  lanes[l].count := lanes[l].count - 1;
end;

procedure pop_read();
begin
  for i: 0..READS-2 do
    reads[i] := reads[i + 1];
  endfor;
  undefine reads[READS - 1];
  read_count := read_count - 1;
end;

procedure push_read(f: Flow; b: Beat; t: Target);
begin
  undefine reads[read_count];
  reads[read_count].flow   := f;
  reads[read_count].beat   := b;
  reads[read_count].target := t;
  read_count := read_count + 1;
end;

procedure drop_staging();
begin
  for i: ReadIndex do
    if i < read_count & reads[i].target = TO_STAGING then
      reads[i].target := TO_NOWHERE;
    endif;
  endfor;
  records[staging.flow].prefetched := false;
  undefine staging;
end;

procedure initialize();
begin
  for f: Flow do
    clear_record(f);
    undefine memory[f];
    open[f]     := false;
    lost[f]     := false;
  endfor;
  for l: Lane do
    clear_lane(l);
  endfor;
  for i: WriteSlot do
    undefine writes[i];
    writes[i].valid := false;
  endfor;
  undefine reads;
  read_count := 0;
  undefine staging;
  undefine input;
  input_valid := false;
  rules_valid := false;
  rules_asked := false;
end;

-- ===============================================================
-- Start
-- ===============================================================

startstate "power-up"
begin
  initialize();
  powered     := false;
  losses_left := LOSSES;
end;

-- ===============================================================
-- Compressed stream
-- ===============================================================

ruleset f: Flow; k: Kind do
  rule "packet arrives"
    !input_valid & (k = START | open[f]) & packets_in_flight() < IN_FLIGHT
  ==>
  begin
    input.flow  := f;
    input.kind  := k;
    input_valid := true;
    open[f]     := (k != LAST);
  end;
endruleset;

-- ===============================================================
-- Dispatcher and flow records
-- ===============================================================

rule "dispatch to resident lane"
  input_valid
  & records[input.flow].resident
  & lanes[records[input.flow].lane].count < RING
==>
begin
  park(records[input.flow].lane, input);
  undefine input;
  input_valid := false;
end;

rule "drop packet of a lost stream"
  input_valid
  & !records[input.flow].resident
  & input.kind != START
  & (records[input.flow].page = LOST | records[input.flow].page = NO_PAGE)
==>
begin
  assert lost[input.flow] "packet of a live stream dropped";
  undefine input;
  input_valid := false;
end;

ruleset l: Lane do
  rule "swap lane to a non-resident flow"
    input_valid
    & !records[input.flow].resident
    & (input.kind = START | records[input.flow].page = VALID | records[input.flow].page = EVICTING)
    & powered
    & rules_valid
    & lane_free(l)
  ==>
  var f: Flow; g: Flow;
  begin
    f := input.flow;
    lanes[l].op.evict := false;

    -- release the old flow
    if !isundefined(lanes[l].flow) then
      g := lanes[l].flow;
      records[g].resident := false;
      undefine records[g].lane;
      if lanes[l].ended then
        records[g].page := NO_PAGE;
      else
        records[g].page     := EVICTING;
        lanes[l].op.evict   := true;
        lanes[l].op.old     := g;
        lanes[l].op.issued  := 0;
        lanes[l].op.sent    := 0;
        lanes[l].op.pending := 0;
      endif;
    endif;

    -- take the new flow
    lanes[l].op.active := true;
    lanes[l].op.new    := f;
    lanes[l].flow      := f;
    lanes[l].ended     := false;
    lanes[l].dirty     := false;
    if input.kind = START then
      lanes[l].op.fill := false;
      records[f].page  := NO_PAGE;
      undefine memory[f];
      lost[f] := false;
    else
      lanes[l].op.fill   := true;
      lanes[l].op.asked  := 0;
      lanes[l].op.staged := false;
      for b: Beat do
        lanes[l].op.have[b] := false;
      endfor;
      if !isundefined(staging.flow) then
        if staging.flow = f then
          if staging.ready then
            lanes[l].op.staged := true;
            lanes[l].op.asked  := 1;
            records[f].prefetched := false;
          else
            drop_staging();
          endif;
        endif;
      endif;
    endif;
    if RULE_RESIDENT_AT_REQUEST | input.kind = START then
      records[f].resident := true;
      records[f].lane     := l;
    endif;

    park(l, input);
    undefine input;
    input_valid := false;
  end;
endruleset;

-- idle timeout or power-down
ruleset l: Lane do
  rule "evict idle lane"
    powered
    & !isundefined(lanes[l].flow)
    & lane_free(l)
  ==>
  var g: Flow;
  begin
    g := lanes[l].flow;
    records[g].resident := false;
    undefine records[g].lane;
    if lanes[l].ended then
      records[g].page := NO_PAGE;
    else
      records[g].page     := EVICTING;
      lanes[l].op.active  := true;
      lanes[l].op.evict   := true;
      lanes[l].op.old     := g;
      lanes[l].op.issued  := 0;
      lanes[l].op.sent    := 0;
      lanes[l].op.pending := 0;
      lanes[l].op.fill    := false;
    endif;
    undefine lanes[l].flow;
    lanes[l].ended := false;
    lanes[l].dirty := false;
  end;
endruleset;

-- ===============================================================
-- Context pager
-- ===============================================================

ruleset l: Lane do
  rule "evict: issue AW"
    powered
    & lanes[l].op.active
    & lanes[l].op.evict
    & lanes[l].op.issued < BEATS
    & write_slot_free()
  ==>
  begin
    for i: WriteSlot do
      if !writes[i].valid then
        undefine writes[i];
        writes[i].valid := true;
        writes[i].flow  := lanes[l].op.old;
        writes[i].beat  := lanes[l].op.issued;
        writes[i].lane  := l;
        writes[i].data  := false;
        lanes[l].op.issued  := lanes[l].op.issued + 1;
        lanes[l].op.pending := lanes[l].op.pending + 1;
        return;
      endif;
    endfor;
  end;

  rule "evict: read lane beat into W"
    powered
    & lanes[l].op.active
    & lanes[l].op.evict
    & lanes[l].op.sent < lanes[l].op.issued
  ==>
  var b: Beat; d: Data;
  begin
    b := lanes[l].op.sent;
    d := lanes[l].page[b];
    assert !isundefined(d.flow) & d.flow = lanes[l].op.old
      "eviction reads a beat that no longer holds the old flow";
    for i: WriteSlot do
      if writes[i].valid & writes[i].lane = l & writes[i].beat = b & !writes[i].data then
        writes[i].data   := true;
        writes[i].strobe := true;
        copy_version(writes[i].value, d.version);
      endif;
    endfor;
    lanes[l].op.sent := b + 1;
    if !lanes[l].op.fill & isundefined(lanes[l].flow) then
      undefine lanes[l].page[b];
    endif;
  end;

  rule "fill: issue AR"
    powered
    & lanes[l].op.active
    & lanes[l].op.fill
    & lanes[l].op.asked < BEATS
    & read_count < READS
    & read_allowed(lanes[l].op.new)
  ==>
  begin
    push_read(lanes[l].op.new, lanes[l].op.asked, TO_LANE);
    reads[read_count - 1].lane := l;
    lanes[l].op.asked := lanes[l].op.asked + 1;
  end;

  -- A prefetch covers beat 0 only, as staging buffer 1 holds part of a page.
  rule "fill: copy prefetched beat"
    powered
    & lanes[l].op.active
    & lanes[l].op.fill
    & lanes[l].op.staged
    & !lanes[l].op.have[0]
    & (!RULE_FILL_AFTER_EVICT_BEAT | !lanes[l].op.evict | lanes[l].op.sent > 0)
  ==>
  begin
    assert !isundefined(staging.flow) & staging.flow = lanes[l].op.new & staging.ready
      "staged beat of another flow";
    lanes[l].page[0].flow    := lanes[l].op.new;
    copy_version(lanes[l].page[0].version, staging.value);
    lanes[l].op.have[0]      := true;
    undefine staging;
  end;

  rule "pager: operation complete"
    lanes[l].op.active
    & (!lanes[l].op.evict | (lanes[l].op.sent = BEATS & lanes[l].op.pending = 0))
    & (!lanes[l].op.fill | fill_done(l))
  ==>
  begin
    if lanes[l].op.evict then
      if records[lanes[l].op.old].page = EVICTING then
        records[lanes[l].op.old].page := VALID;
      endif;
    endif;
    if lanes[l].op.fill & !RULE_RESIDENT_AT_REQUEST then
      records[lanes[l].op.new].resident := true;
      records[lanes[l].op.new].lane     := l;
    endif;
    clear_operation(l);
  end;
endruleset;

-- The queued flow is the one whose packet waits at the head of the stream.
rule "prefetch queued flow"
  powered
  & input_valid
  & input.kind != START
  & !records[input.flow].resident
  & (records[input.flow].page = VALID | records[input.flow].page = EVICTING)
  & isundefined(staging.flow)
  & read_count < READS
  & read_allowed(input.flow)
==>
begin
  push_read(input.flow, 0, TO_STAGING);
  staging.flow  := input.flow;
  staging.ready := false;
  records[input.flow].prefetched := true;
end;

rule "rule load: issue AR"
  powered & !rules_valid & !rules_asked & read_count < READS
==>
begin
  undefine reads[read_count];
  reads[read_count].target := TO_RULES;
  read_count  := read_count + 1;
  rules_asked := true;
end;

-- Memory is read when the beat returns on R, in order. A fill beat
-- enters its lane only after the eviction has read the same beat.
rule "memory serves read, R beat"
  read_count > 0
  & (reads[0].target != TO_LANE
     | !lanes[reads[0].lane].op.active
     | !lanes[reads[0].lane].op.evict
     | lanes[reads[0].lane].op.sent > reads[0].beat
     | !RULE_FILL_AFTER_EVICT_BEAT)
==>
var l: Lane; b: Beat; value: Version;
begin
  undefine value;
  if !isundefined(reads[0].flow) then
    copy_version(value, memory[reads[0].flow][reads[0].beat]);
  endif;
  switch reads[0].target
  case TO_LANE:
    l := reads[0].lane;
    b := reads[0].beat;
    assert lanes[l].op.active & lanes[l].op.fill & lanes[l].op.new = reads[0].flow
           & !lanes[l].op.have[b]
      "R beat for a lane that expects none";
    lanes[l].page[b].flow    := reads[0].flow;
    copy_version(lanes[l].page[b].version, value);
    lanes[l].op.have[b]      := true;
  case TO_STAGING:
    assert !isundefined(staging.flow) & staging.flow = reads[0].flow & !staging.ready
      "R beat for staging that expects none";
    copy_version(staging.value, value);
    staging.ready := true;
  case TO_RULES:
    assert powered & rules_asked "rule beat that nobody asked for";
    rules_valid := true;
    rules_asked := false;
  case TO_NOWHERE:
  endswitch;
  pop_read();
end;

-- ===============================================================
-- System memory with unordered read and write channels
-- ===============================================================

ruleset i: WriteSlot do
  rule "memory takes write, B returns"
    writes[i].valid & writes[i].data
  ==>
  var l: Lane;
  begin
    if writes[i].strobe then
      copy_version(memory[writes[i].flow][writes[i].beat], writes[i].value);
    endif;
    l := writes[i].lane;
    assert lanes[l].op.active & lanes[l].op.evict & lanes[l].op.old = writes[i].flow
           & lanes[l].op.pending > 0
      "B response that no eviction expects";
    lanes[l].op.pending := lanes[l].op.pending - 1;
    undefine writes[i];
    writes[i].valid := false;
  end;
endruleset;

-- ===============================================================
-- Lanes
-- ===============================================================

ruleset l: Lane do
  -- A continuation reads and writes its whole page in one step. A new
  -- stream writes beat by beat behind the eviction of the old page.
  rule "lane processes head packet"
    powered
    & rules_valid
    & lanes[l].count > 0
    & (lanes[l].ring[0].kind = START
       -> (!lanes[l].op.active | !lanes[l].op.evict | lanes[l].op.sent > lanes[l].step
           | !RULE_WRITE_AFTER_EVICT_BEAT))
    & (lanes[l].ring[0].kind = START & lanes[l].step = 0 & RULE_START_AFTER_EVICTION
       -> !eviction_open(lanes[l].ring[0].flow))
    & (lanes[l].ring[0].kind != START
       -> (!lanes[l].op.active | !lanes[l].op.fill | fill_done(l)))
  ==>
  var p: Packet; f: Flow;
  begin
    p := lanes[l].ring[0];
    f := p.flow;
    assert !isundefined(lanes[l].flow) & lanes[l].flow = f
      "packet parked in a lane that does not hold its flow";
    if p.kind = START then
      if lanes[l].step = 0 then
        age_copies(f);
      endif;
      lanes[l].ended := false;
      lanes[l].page[lanes[l].step].flow    := f;
      lanes[l].page[lanes[l].step].version := 0;
      lanes[l].step := lanes[l].step + 1;
    else
      for b: Beat do
        assert !isundefined(lanes[l].page[b].flow) & lanes[l].page[b].flow = f
               & !isundefined(lanes[l].page[b].version)
               & lanes[l].page[b].version = 0
          "flow resumes with data other than it last wrote";
      endfor;
      age_copies(f);
      for b: Beat do
        lanes[l].page[b].version := 0;
      endfor;
      lanes[l].step := BEATS;
    endif;
    lanes[l].dirty := true;

    if lanes[l].step = BEATS then
      lanes[l].step := 0;
      pop_ring(l);
      if p.kind = LAST then
        lanes[l].ended := true;
        undefine lanes[l].page;
        undefine memory[f];
      endif;
    endif;
  end;
endruleset;

-- ===============================================================
-- Power
-- ===============================================================

rule "lanes power down"
  powered
  & !rules_asked
  & (forall l: Lane do isundefined(lanes[l].flow) & lane_free(l) endforall)
==>
begin
  for l: Lane do
    clear_lane(l);
  endfor;
  powered     := false;
  rules_valid := false;
end;

rule "lanes power up"
  !powered
==>
begin
  powered     := true;
  rules_valid := false;
  rules_asked := false;
end;

rule "pwr_good falls"
  powered & losses_left > 0
==>
var f: Flow;
begin
  losses_left := losses_left - 1;

  for l: Lane do
    -- flow in the lane
    if !isundefined(lanes[l].flow) then
      f := lanes[l].flow;
      records[f].resident := false;
      undefine records[f].lane;
      if lanes[l].ended & !(RULE_LOSS_MARKS_PARKED & lanes[l].count > 0) then
        records[f].page := NO_PAGE;
      elsif lanes[l].dirty | RULE_LOSS_DROPS_PARKED then
        records[f].page := LOST;
        lost[f] := true;
      else
        records[f].page := VALID;
      endif;
    endif;

    -- parked packets
    if RULE_LOSS_DROPS_PARKED then
      undefine lanes[l].ring;
      lanes[l].count := 0;
    endif;

    -- page operation
    if lanes[l].op.active then
      if lanes[l].op.evict & lanes[l].op.sent < BEATS then
        records[lanes[l].op.old].page := LOST;
        lost[lanes[l].op.old] := true;
        for i: WriteSlot do
          if writes[i].valid & writes[i].lane = l & !writes[i].data then
            writes[i].data   := true;
            writes[i].strobe := false;
          endif;
        endfor;
        lanes[l].op.issued := BEATS;
        lanes[l].op.sent   := BEATS;
      endif;
      if lanes[l].op.fill then
        for i: ReadIndex do
          if i < read_count then
            if reads[i].target = TO_LANE & reads[i].lane = l then
              reads[i].target := TO_NOWHERE;
            endif;
          endif;
        endfor;
        if lanes[l].op.staged & !lanes[l].op.have[0] then
          undefine staging;
        endif;
        lanes[l].op.fill := false;
        undefine lanes[l].op.have;
        undefine lanes[l].op.asked;
        undefine lanes[l].op.staged;
      endif;
      undefine lanes[l].op.new;
    endif;

    undefine lanes[l].flow;
    undefine lanes[l].page;
    lanes[l].ended := false;
    lanes[l].dirty := false;
    lanes[l].step  := 0;
  endfor;

  for i: ReadIndex do
    if i < read_count then
      if reads[i].target = TO_RULES then
        reads[i].target := TO_NOWHERE;
      endif;
    endif;
  endfor;
  powered     := false;
  rules_valid := false;
  rules_asked := false;
end;

-- ===============================================================
-- Properties
-- ===============================================================

invariant "a flow is in at most one lane"
  forall l1: Lane do forall l2: Lane do
    (l1 != l2 & !isundefined(lanes[l1].flow) & !isundefined(lanes[l2].flow))
    -> lanes[l1].flow != lanes[l2].flow
  endforall endforall;

invariant "a resident record names the lane that holds the flow"
  forall f: Flow do
    records[f].resident
    -> (!isundefined(lanes[records[f].lane].flow) & lanes[records[f].lane].flow = f)
  endforall;

invariant "parked packets belong to the lane's flow"
  forall l: Lane do forall i: 0..RING-1 do
    i < lanes[l].count
    -> (!isundefined(lanes[l].flow) & lanes[l].ring[i].flow = lanes[l].flow)
  endforall endforall;

invariant "a flow with parked packets has a record naming that lane"
  forall l: Lane do
    lanes[l].count > 0
    -> (records[lanes[l].ring[0].flow].resident & records[lanes[l].ring[0].flow].lane = l)
  endforall;

-- Once the losses are spent, every state can still return to an empty
-- system with every packet processed.
liveness "every packet completes"
  !PROGRESS | losses_left > 0 | quiescent();
