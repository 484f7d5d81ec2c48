-- ============================================================================
-- tdf_messages.m  Transfer, configuration and fill messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLICES:        2;
  PAGES:         3;
  LOCAL_PAGES:   2;
  MISS_ENTRIES:  2;
  TRACKER:       3;
  INGRESS_DEPTH: 1;
  QUEUE_DEPTH:   2;
  RESETS:        1;
  TRANSFERS:     4;

  -- Fault selection for the negative runs, 0 in the real model:
  -- 1 lock change does not wait, 2 invalidation marks only fills of its
  -- own page, 3 slice ends initialization with pre-reset fills outstanding,
  -- 4 miss joins a fill whose response has arrived, 5 refused context
  -- write still writes, 6 refused context write does not wait.
  FAULT:         0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  SliceId:    0..SLICES-1;
  PageId:     0..PAGES-1;
  LocalId:    0..LOCAL_PAGES-1;
  EntryId:    0..MISS_ENTRIES-1;
  TrackId:    0..TRACKER-1;
  TrackCount: 0..TRACKER;
  InFlight:   0..INGRESS_DEPTH+TRACKER;
  Domain:     0..1;

  Kind:       enum { REQUEST, CTX_WRITE, LOCK_SET, PAGE_INV };
  Reason:     enum { PASS, NOT_RUNNING, DOMAIN_MISMATCH, FILL_ERROR,
                     CONTEXT_LOCKED };
  TrackState: enum { WAITING, COMPLETE };
  MissState:  enum { FREE, WAIT, READY };
  FillState:  enum { IDLE, ASKED, READ };

  -- UNLOCKED stands for every word that a context write may replace:
  -- CONFIG_UNLOCKED, ERROR, invalid, or read with an uncorrectable error.
  Lock:       enum { UNLOCKED, LOCKED, RUN };

  Context: record
    lock:   Lock;
    domain: Domain;
  end;

  -- Checker fields: expect is the context that a request must read or a
  -- configuration packet must leave, allowed the table values that the
  -- request may see, and ahead the count of older transfers not yet on
  -- egress.
  Transfer: record
    kind:    Kind;
    page:    PageId;
    large:   boolean;
    update:  Context;
    expect:  Context;
    allowed: array[Domain] of boolean;
    ahead:   InFlight;
  end;

  TrackEntry: record
    state:   TrackState;
    kind:    Kind;
    pending: 0..SLICES;
    reason:  Reason;
    page:    PageId;
    expect:  Context;
    allowed: array[Domain] of boolean;
    ahead:   InFlight;
  end;

  Job: record
    kind:   Kind;
    track:  TrackId;
    page:   PageId;
    large:  boolean;
    domain: Domain;
  end;

  Miss: record
    state:  MissState;
    track:  TrackId;
    page:   PageId;
    domain: Domain;
    leader: EntryId;
    marked: boolean;
    failed: boolean;
    value:  Domain;
  end;

  Slice: record
    init:  boolean;
    jobs:  array[0..QUEUE_DEPTH-1] of Job;
    count: 0..QUEUE_DEPTH;
    valid: array[LocalId] of boolean;
    entry: array[LocalId] of Domain;
    miss:  array[EntryId] of Miss;
  end;

  Fill: record
    state: FillState;
    stale: boolean;
    failed: boolean;
    data:  array[LocalId] of Domain;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  ingress:       array[0..INGRESS_DEPTH-1] of Transfer;
  ingress_count: 0..INGRESS_DEPTH;
  context:       Context;
  tracker:       array[TrackId] of TrackEntry;
  head:          TrackId;
  track_count:   TrackCount;
  slice:         array[SliceId] of Slice;
  fabric:        array[SliceId] of array[EntryId] of Fill;
  table:         array[PageId] of Domain;
  host_context:  Context;
  resets_left:   0..RESETS;
  budget:        0..TRANSFERS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slice_of(page: PageId): SliceId;
begin
  return page % SLICES;
end;

function local_of(page: PageId): LocalId;
begin
  return page / SLICES;
end;

function page_of(s: SliceId; l: LocalId): PageId;
begin
  return l * SLICES + s;
end;

function page_exists(s: SliceId; l: LocalId): boolean;
begin
  return l * SLICES + s < PAGES;
end;

function covers(large: boolean; inv_page: PageId; page: PageId): boolean;
begin
  return large | inv_page = page;
end;

function verdict_reason(value: Domain; domain: Domain): Reason;
begin
  if value = domain then
    return PASS;
  end;
  return DOMAIN_MISMATCH;
end;

function write_refused(c: Context): boolean;
begin
  return c.lock = LOCKED | c.lock = RUN;
end;

function free_entry_exists(s: SliceId): boolean;
begin
  return exists e: EntryId do slice[s].miss[e].state = FREE end;
end;

function requests_in_tracker(): boolean;
begin
  return exists t: TrackId do
    !isundefined(tracker[t].kind) & tracker[t].kind = REQUEST
  end;
end;

procedure clear_miss(var m: Miss);
begin
  undefine m;
  m.state := FREE;
end;

procedure clear_fill(var f: Fill);
begin
  undefine f;
  f.state := IDLE;
end;

procedure clear_slice(var sl: Slice; init: boolean);
begin
  undefine sl;
  sl.init := init;
  sl.count := 0;
  for l: LocalId do
    sl.valid[l] := false;
  end;
  for e: EntryId do
    clear_miss(sl.miss[e]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Tracker and egress
-- ----------------------------------------------------------------------------

procedure track_allocate(var x: Transfer; state: TrackState; reason: Reason;
                         pending: TrackCount);
var
  t: TrackId;
begin
  t := (head + track_count) % TRACKER;
  undefine tracker[t];
  tracker[t].state := state;
  tracker[t].kind := x.kind;
  tracker[t].ahead := x.ahead;
  if state = COMPLETE then
    tracker[t].reason := reason;
  else
    tracker[t].pending := pending;
  end;
  if x.kind = REQUEST then
    tracker[t].page := x.page;
    tracker[t].expect := x.expect;
    tracker[t].allowed := x.allowed;
  end;
  track_count := track_count + 1;
end;

procedure ingress_pop();
begin
  for i: 0..INGRESS_DEPTH-1 do
    if i < INGRESS_DEPTH-1 then
      ingress[i] := ingress[i+1];
    end;
  end;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_count := ingress_count - 1;
end;

procedure request_verdict(t: TrackId; reason: Reason; value: Domain);
begin
  if isundefined(tracker[t].kind) | tracker[t].kind != REQUEST
     | tracker[t].state != WAITING then
    error "request verdict for a tracker entry that expects none";
  end;

  if reason != FILL_ERROR then
    assert tracker[t].allowed[value]
      "verdict taken from an entry that an older invalidation removed";
    assert reason = verdict_reason(value, tracker[t].expect.domain)
      "verdict checked against the wrong context";
  end;

  tracker[t].state := COMPLETE;
  tracker[t].reason := reason;
  undefine tracker[t].pending;
end;

procedure invalidation_verdict(t: TrackId);
begin
  if isundefined(tracker[t].kind) | tracker[t].kind != PAGE_INV
     | tracker[t].state != WAITING then
    error "invalidation verdict for a tracker entry that expects none";
  end;

  if tracker[t].pending = 1 then
    tracker[t].state := COMPLETE;
    tracker[t].reason := PASS;
    undefine tracker[t].pending;
  else
    tracker[t].pending := tracker[t].pending - 1;
  end;
end;

rule "egress"
  track_count > 0 & tracker[head].state = COMPLETE
==>
begin
  assert tracker[head].ahead = 0 "egress order differs from ingress order";

  for t: TrackId do
    if t != head & !isundefined(tracker[t].kind) then
      tracker[t].ahead := tracker[t].ahead - 1;
    end;
  end;
  for i: 0..INGRESS_DEPTH-1 do
    if i < ingress_count then
      ingress[i].ahead := ingress[i].ahead - 1;
    end;
  end;

  undefine tracker[head];
  head := (head + 1) % TRACKER;
  track_count := track_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Host security engine and root ports
-- ----------------------------------------------------------------------------

procedure host_issue(var x: Transfer);
begin
  budget := budget - 1;
  x.ahead := track_count + ingress_count;
  ingress[ingress_count] := x;
  ingress_count := ingress_count + 1;
end;

ruleset p: PageId do
  rule "host request"
    budget > 0 & ingress_count < INGRESS_DEPTH
  ==>
  var
    x: Transfer;
  begin
    undefine x;
    x.kind := REQUEST;
    x.page := p;
    x.expect := host_context;
    for d: Domain do
      x.allowed[d] := d = table[p];
    end;
    host_issue(x);
  end;
end;

ruleset l: Lock; d: Domain do
  rule "host context write"
    budget > 0 & ingress_count < INGRESS_DEPTH & (l = RUN | d = 0)
  ==>
  var
    x: Transfer;
  begin
    undefine x;
    x.kind := CTX_WRITE;
    x.update.lock := l;
    x.update.domain := d;
    if !write_refused(host_context) then
      host_context := x.update;
    end;
    x.expect := host_context;
    host_issue(x);
  end;
end;

ruleset l: Lock do
  rule "host lock change"
    budget > 0 & ingress_count < INGRESS_DEPTH
  ==>
  var
    x: Transfer;
  begin
    undefine x;
    x.kind := LOCK_SET;
    x.update.lock := l;
    host_context.lock := l;
    x.expect := host_context;
    host_issue(x);
  end;
end;

-- The host rewrites the table entry in memory before it sends the
-- invalidation, so every request still in flight may see either value.
ruleset p: PageId; large: boolean do
  rule "host table write and invalidation"
    budget > 0 & ingress_count < INGRESS_DEPTH
  ==>
  var
    x: Transfer;
    v: Domain;
  begin
    v := 1 - table[p];
    table[p] := v;
    for t: TrackId do
      if !isundefined(tracker[t].kind) & tracker[t].kind = REQUEST then
        if tracker[t].page = p then
          tracker[t].allowed[v] := true;
        end;
      end;
    end;
    for i: 0..INGRESS_DEPTH-1 do
      if i < ingress_count then
        if ingress[i].kind = REQUEST & ingress[i].page = p then
          ingress[i].allowed[v] := true;
        end;
      end;
    end;

    undefine x;
    x.kind := PAGE_INV;
    x.page := p;
    x.large := large;
    host_issue(x);
  end;
end;

-- ----------------------------------------------------------------------------
-- Ingress pipeline, stage 4
-- ----------------------------------------------------------------------------

rule "stage 4 request rejected"
  ingress_count > 0 & ingress[0].kind = REQUEST & context.lock != RUN
  & track_count < TRACKER
==>
begin
  assert context = ingress[0].expect "request read a stale context";
  track_allocate(ingress[0], COMPLETE, NOT_RUNNING, 0);
  ingress_pop();
end;

rule "stage 4 request dispatched"
  ingress_count > 0 & ingress[0].kind = REQUEST & context.lock = RUN
  & track_count < TRACKER
  & slice[slice_of(ingress[0].page)].count < QUEUE_DEPTH
==>
var
  s: SliceId;
  t: TrackId;
begin
  assert context = ingress[0].expect "request read a stale context";

  s := slice_of(ingress[0].page);
  t := (head + track_count) % TRACKER;
  alias job: slice[s].jobs[slice[s].count] do
    job.kind := REQUEST;
    job.track := t;
    job.page := ingress[0].page;
    job.domain := context.domain;
  end;
  slice[s].count := slice[s].count + 1;

  track_allocate(ingress[0], WAITING, PASS, 1);
  ingress_pop();
end;

-- A refused context write writes nothing but still waits for the older
-- requests, because it is decided on the word current after them.
rule "stage 4 lock-state change"
  ingress_count > 0
  & (ingress[0].kind = CTX_WRITE | ingress[0].kind = LOCK_SET)
  & track_count < TRACKER
  & (FAULT = 1 | !requests_in_tracker()
     | FAULT = 6 & ingress[0].kind = CTX_WRITE & write_refused(context))
==>
var
  reason: Reason;
begin
  assert !requests_in_tracker()
    "lock-state change made before an older request left";

  reason := PASS;
  if ingress[0].kind = LOCK_SET then
    context.lock := ingress[0].update.lock;
  elsif write_refused(context) then
    reason := CONTEXT_LOCKED;
    if FAULT = 5 then
      context := ingress[0].update;
    end;
  else
    context := ingress[0].update;
  end;
  assert context = ingress[0].expect
    "configuration packet left a context other than the host's";

  track_allocate(ingress[0], COMPLETE, reason, 0);
  ingress_pop();
end;

rule "stage 4 invalidation dispatched"
  ingress_count > 0 & ingress[0].kind = PAGE_INV & track_count < TRACKER
  & forall s: SliceId do slice[s].count < QUEUE_DEPTH end
==>
var
  t: TrackId;
begin
  t := (head + track_count) % TRACKER;
  for s: SliceId do
    alias job: slice[s].jobs[slice[s].count] do
      job.kind := PAGE_INV;
      job.track := t;
      job.page := ingress[0].page;
      job.large := ingress[0].large;
    end;
    slice[s].count := slice[s].count + 1;
  end;

  track_allocate(ingress[0], WAITING, PASS, SLICES);
  ingress_pop();
end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------

procedure job_pop(s: SliceId);
begin
  for i: 0..QUEUE_DEPTH-2 do
    slice[s].jobs[i] := slice[s].jobs[i+1];
  end;
  undefine slice[s].jobs[QUEUE_DEPTH-1];
  slice[s].count := slice[s].count - 1;
end;

-- Every page of the model lies in one table line, so a joinable fill only
-- has to be outstanding and unmarked.
function joinable(s: SliceId; e: EntryId): boolean;
begin
  return slice[s].miss[e].state = WAIT & !slice[s].miss[e].marked
    | FAULT = 4 & slice[s].miss[e].state = READY & !slice[s].miss[e].marked;
end;

ruleset s: SliceId do

  rule "slice lookup"
    !slice[s].init & slice[s].count > 0 & slice[s].jobs[0].kind = REQUEST
    & free_entry_exists(s)
  ==>
  var
    l:      LocalId;
    e:      EntryId;
    found:  boolean;
    leader: EntryId;
  begin
    alias job: slice[s].jobs[0] do
      l := local_of(job.page);

      if slice[s].valid[l] then
        request_verdict(job.track,
                        verdict_reason(slice[s].entry[l], job.domain),
                        slice[s].entry[l]);
      else

        -- lowest free entry
        found := false;
        for i: EntryId do
          if !found & slice[s].miss[i].state = FREE then
            e := i;
            found := true;
          end;
        end;

        -- join or send a fill of its own
        found := false;
        for i: EntryId do
          if !found & joinable(s, i) then
            leader := slice[s].miss[i].leader;
            found := true;
          end;
        end;
        if !found then
          leader := e;
          if fabric[s][e].state != IDLE then
            error "fill request reuses a tag that is still outstanding";
          end;
          fabric[s][e].state := ASKED;
          fabric[s][e].stale := false;
        end;

        alias m: slice[s].miss[e] do
          m.state := WAIT;
          m.track := job.track;
          m.page := job.page;
          m.domain := job.domain;
          m.leader := leader;
          m.marked := false;
        end;
      end;
    end;
    job_pop(s);
  end;

  rule "slice invalidation"
    !slice[s].init & slice[s].count > 0 & slice[s].jobs[0].kind = PAGE_INV
  ==>
  begin
    alias job: slice[s].jobs[0] do
      for l: LocalId do
        if page_exists(s, l) & covers(job.large, job.page, page_of(s, l)) then
          slice[s].valid[l] := false;
          undefine slice[s].entry[l];
        end;
      end;

      -- mark every fill of the line
      for e: EntryId do
        alias m: slice[s].miss[e] do
          if m.state != FREE then
            if FAULT != 2 | covers(job.large, job.page, m.page) then
              m.marked := true;
            end;
          end;
        end;
      end;

      invalidation_verdict(job.track);
    end;
    job_pop(s);
  end;

  ruleset e: EntryId do
    rule "slice fill response"
      fabric[s][e].state = READ
    ==>
    begin
      if slice[s].init then
        clear_fill(fabric[s][e]);
      else
        assert !fabric[s][e].stale
          "fill response from before the reset reached a miss entry";
        if slice[s].miss[e].state != WAIT | slice[s].miss[e].leader != e then
          error "fill response for a miss entry that expects none";
        end;

        for i: EntryId do
          alias m: slice[s].miss[i] do
            if m.state = WAIT then
              if m.leader = e then
                m.state := READY;
                m.failed := fabric[s][e].failed;
                if !m.failed then
                  m.value := fabric[s][e].data[local_of(m.page)];
                end;
              end;
            end;
          end;
        end;
        clear_fill(fabric[s][e]);
      end;
    end;

    rule "slice miss completion"
      slice[s].miss[e].state = READY
    ==>
    var
      l: LocalId;
    begin
      alias m: slice[s].miss[e] do
        l := local_of(m.page);
        if m.failed then
          request_verdict(m.track, FILL_ERROR, 0);
        else
          request_verdict(m.track, verdict_reason(m.value, m.domain), m.value);
          if !m.marked & !slice[s].valid[l] then
            slice[s].valid[l] := true;
            slice[s].entry[l] := m.value;
          end;
        end;
        clear_miss(m);
      end;
    end;
  end;

  -- The fabric answers within 200 cycles and the slice initializes for 256,
  -- so the end of initialization waits for every pre-reset response.
  rule "slice initialization done"
    slice[s].init
    & (FAULT = 3
       | forall e: EntryId do
           fabric[s][e].state = IDLE | !fabric[s][e].stale
         end)
  ==>
  begin
    slice[s].init := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- Memory fabric
-- ----------------------------------------------------------------------------

ruleset s: SliceId; e: EntryId; failed: boolean do
  rule "fabric table read"
    fabric[s][e].state = ASKED
  ==>
  begin
    fabric[s][e].state := READ;
    fabric[s][e].failed := failed;
    for l: LocalId do
      if page_exists(s, l) then
        fabric[s][e].data[l] := table[page_of(s, l)];
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  undefine ingress;
  ingress_count := 0;
  undefine tracker;
  head := 0;
  track_count := 0;
  context.lock := UNLOCKED;
  context.domain := 0;
  host_context := context;

  for s: SliceId do
    clear_slice(slice[s], true);
    for e: EntryId do
      if fabric[s][e].state != IDLE then
        fabric[s][e].stale := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate "stream running"
begin
  undefine ingress;
  ingress_count := 0;
  undefine tracker;
  head := 0;
  track_count := 0;
  context.lock := RUN;
  context.domain := 0;
  host_context := context;
  for s: SliceId do
    clear_slice(slice[s], false);
    for e: EntryId do
      clear_fill(fabric[s][e]);
    end;
  end;
  for p: PageId do
    table[p] := 0;
  end;
  resets_left := RESETS;
  budget := TRANSFERS;
end;

invariant "tracker count matches its entries"
  forall t: TrackId do
    isundefined(tracker[t].kind)
      = ((t + TRACKER - head) % TRACKER >= track_count)
  end;

invariant "miss entry waits on an outstanding fill"
  forall s: SliceId do forall e: EntryId do
    slice[s].miss[e].state = WAIT
      -> slice[s].miss[slice[s].miss[e].leader].state = WAIT
         & slice[s].miss[slice[s].miss[e].leader].leader
           = slice[s].miss[e].leader
         & fabric[s][slice[s].miss[e].leader].state != IDLE
         & !fabric[s][slice[s].miss[e].leader].stale
  end end;

-- The host stops after its budget of transfers. This rule only keeps the
-- drained final state from being reported as a deadlock.
rule "run complete"
  budget = 0 & ingress_count = 0 & track_count = 0
==>
begin
end;

liveness "every transfer leaves"
  ingress_count = 0 & track_count = 0;
