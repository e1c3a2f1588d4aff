-- TLP messages of two ports whose hosts read from each other through the bridge.

const
  CONTAIN_ENABLED: false;     -- true for the containment run
  SEQ_RANGE: 8;               -- posted counter range
  EPOCH: 2;                   -- posted departures per epoch, a quarter of the range
  AGED_COUNTS: true;          -- false leaves the bare modular compare
  QUEUE_DEPTH: 2;             -- quota plus pool, in TLPs
  QUOTA: 1;                   -- per class, header and data move together
  POOL: 1;
  ENTRIES: 6;                 -- header entries of a port
  SLOTS: 4;                   -- data slots of a port

type
  port_t: 0..1;               -- host h sits on port h, source domain h
  rid_t: 0..1;                -- two requesters per host, distinct hash buckets
  class_t: 0..2;              -- 0 posted, 1 non-posted, 2 completion
  ordered_t: 1..2;            -- classes that wait for posted TLPs
  age_t: 0..2;                -- epoch of enqueue: 0 current, 1 previous, 2 older
  seq_t: 0..SEQ_RANGE-1;
  depth_t: 0..QUEUE_DEPTH;

  tlp_t: record
    class: class_t;
    rid: rid_t;               -- requester, or the completed requester for a completion
    cid: rid_t;               -- completer, completions only
    ro: boolean;
    ido: boolean;
    pool: boolean;            -- charged to the landing pool
    record_seq: seq_t;        -- posted enqueue count at arrival
    ahead: depth_t;           -- posted TLPs queued ahead at arrival, kept exactly
  end;

  queue_t: record
    count: depth_t;
    entry: array [0..QUEUE_DEPTH-1] of tlp_t;
  end;

  part_t: record
    queue: array [class_t] of queue_t;
    quota_used: array [class_t] of 0..QUOTA;
    pool_used: array [class_t] of 0..POOL;
    entries_free: 0..ENTRIES;
    slots_free: 0..SLOTS;
    enq_seq: seq_t;
    dep_seq: 0..EPOCH-1;      -- departures since the epoch began
    age_count: array [ordered_t] of array [age_t] of depth_t;
    bucket: array [rid_t] of depth_t;
    egress_credit: array [class_t] of 0..1;
    contained: boolean;
  end;

  host_t: record
    tl_credit: array [class_t] of 0..POOL;
    outstanding: array [rid_t] of boolean;
    writes_ahead: array [rid_t] of 0..4;    -- own writes still on their way when the read was issued
    lost: array [rid_t] of boolean;
    poisoned: array [rid_t] of boolean;
    cpl_pending: array [rid_t] of boolean;  -- reads of the other host waiting for a completion
  end;

var
  part: array [port_t] of part_t;
  host: array [port_t] of host_t;

-- HELPERS

function other(p: port_t): port_t;
begin
  return 1 - p;
end;

-- Host 0 reads with two requesters in different hash buckets and writes with the first. Host 1 reads with one.
-- Port 1 carries no posted TLPs, so attributes are given only on port 0.
function requester(p: port_t; r: rid_t): boolean;
begin
  return p = 0 | r = 0;
end;

function writer(p: port_t; r: rid_t): boolean;
begin
  return p = 0 & r = 0;
end;

function beats(t: tlp_t): 0..1;
begin
  if t.class = 1 then return 0; else return 1; end;
end;

function backlog(p: port_t): seq_t;
begin
  return (part[p].enq_seq + SEQ_RANGE - part[p].dep_seq) % SEQ_RANGE;
end;

-- An aged head has seen more departures than the largest backlog since it was queued.
function posted_remain(p: port_t; c: ordered_t): boolean;
var distance: seq_t;
begin
  if AGED_COUNTS & part[p].age_count[c][2] != 0 then return false; end;
  distance := (part[p].queue[c].entry[0].record_seq + SEQ_RANGE - part[p].dep_seq) % SEQ_RANGE;
  return distance != 0 & distance <= backlog(p);
end;

function order_allows(p: port_t; c: class_t): boolean;
var t: tlp_t;
begin
  if c = 0 then return true; end;
  if !posted_remain(p, c) then return true; end;
  t := part[p].queue[c].entry[0];
  if t.class = 1 then
    return t.ido & part[p].bucket[t.rid] = 0;
  end;
  return t.ro | (t.ido & part[p].bucket[t.cid] = 0);
end;

function eligible(p: port_t; c: class_t): boolean;
begin
  return part[p].queue[c].count > 0
       & part[p].egress_credit[c] = 1
       & order_allows(p, c);
end;

function credit_blocked(p: port_t): boolean;
begin
  for c: class_t do
    if part[p].queue[c].count > 0 & part[p].egress_credit[c] = 0 then return true; end;
  end;
  return false;
end;

function queues_empty(p: port_t): boolean;
begin
  for c: class_t do
    if part[p].queue[c].count > 0 then return false; end;
  end;
  return true;
end;

-- writes of host s and requester r on their way
function writes_in_flight(s: port_t; r: rid_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < part[s].queue[0].count then
      if part[s].queue[0].entry[i].rid = r then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure write_gone(s: port_t; r: rid_t);
begin
  if host[s].writes_ahead[r] > 0 then
    host[s].writes_ahead[r] := host[s].writes_ahead[r] - 1;
  end;
end;

-- RESOURCE RELEASE
-- Credit returns reach the transaction layer at once, since their delay orders nothing in the buffer.

procedure return_credit(p: port_t; c: class_t);
begin
  assert host[p].tl_credit[c] < POOL "credit beyond the landing pool";
  host[p].tl_credit[c] := host[p].tl_credit[c] + 1;
end;

procedure free_tlp(p: port_t; t: tlp_t);
begin
  part[p].entries_free := part[p].entries_free + 1;
  part[p].slots_free := part[p].slots_free + beats(t);
  if t.pool then
    part[p].pool_used[t.class] := part[p].pool_used[t.class] - 1;
    return_credit(p, t.class);
  else
    part[p].quota_used[t.class] := part[p].quota_used[t.class] - 1;
  end;
end;

-- a TLP that will never arrive
procedure drop_tlp(p: port_t; t: tlp_t);
begin
  switch t.class
  case 0:
    host[p].poisoned[t.rid] := true;
    write_gone(p, t.rid);
  case 1:
    host[p].lost[t.rid] := true;
  case 2:
    host[other(p)].lost[t.rid] := true;
  end;
end;

procedure pop_head(p: port_t; c: class_t);
var t: tlp_t;
begin
  t := part[p].queue[c].entry[0];
  for i: 0..QUEUE_DEPTH-2 do
    part[p].queue[c].entry[i] := part[p].queue[c].entry[i+1];
  end;
  part[p].queue[c].count := part[p].queue[c].count - 1;
  undefine part[p].queue[c].entry[part[p].queue[c].count];

  if c = 0 then
    if part[p].dep_seq + 1 < EPOCH then
      part[p].dep_seq := part[p].dep_seq + 1;
    else
      -- Aged entries drop their records, which the compare never reads again, to keep the states few.
      for k: ordered_t do
        part[p].age_count[k][2] := part[p].age_count[k][2] + part[p].age_count[k][1];
        part[p].age_count[k][1] := part[p].age_count[k][0];
        part[p].age_count[k][0] := 0;
        for i: 0..QUEUE_DEPTH-1 do
          if AGED_COUNTS & i < part[p].age_count[k][2] then
            undefine part[p].queue[k].entry[i].record_seq;
          end;
        end;
      end;

      -- Shift the counts and records back by one epoch to keep the state space small. The compare
      -- reads only their differences modulo the range, and the epoch divides the range.
      part[p].dep_seq := 0;
      part[p].enq_seq := (part[p].enq_seq + SEQ_RANGE - EPOCH) % SEQ_RANGE;
      for k: ordered_t do
        for i: 0..QUEUE_DEPTH-1 do
          if i < part[p].queue[k].count & !isundefined(part[p].queue[k].entry[i].record_seq) then
            part[p].queue[k].entry[i].record_seq := (part[p].queue[k].entry[i].record_seq + SEQ_RANGE - EPOCH) % SEQ_RANGE;
          end;
        end;
      end;
    end;
    part[p].bucket[t.rid] := part[p].bucket[t.rid] - 1;
    for k: class_t do
      for i: 0..QUEUE_DEPTH-1 do
        if k != 0 & i < part[p].queue[k].count then
          if part[p].queue[k].entry[i].ahead > 0 then
            part[p].queue[k].entry[i].ahead := part[p].queue[k].entry[i].ahead - 1;
          end;
        end;
      end;
    end;
  else
    if part[p].age_count[c][2] > 0 then
      part[p].age_count[c][2] := part[p].age_count[c][2] - 1;
    elsif part[p].age_count[c][1] > 0 then
      part[p].age_count[c][1] := part[p].age_count[c][1] - 1;
    else
      part[p].age_count[c][0] := part[p].age_count[c][0] - 1;
    end;
  end;
end;

-- ADMISSION

procedure admit(p: port_t; tlp: tlp_t);
var t: tlp_t;
var c: class_t;
begin
    t := tlp;
    c := t.class;

    if part[p].contained then
      return_credit(p, c);
      drop_tlp(p, t);
    else
      assert part[p].entries_free > 0 & part[p].slots_free >= beats(t) "admission found no physical space";
      assert part[p].queue[c].count < QUEUE_DEPTH "queue beyond quota and pool";
      part[p].entries_free := part[p].entries_free - 1;
      part[p].slots_free := part[p].slots_free - beats(t);
      if part[p].quota_used[c] < QUOTA then
        part[p].quota_used[c] := part[p].quota_used[c] + 1;
        t.pool := false;
        return_credit(p, c);
      else
        assert part[p].pool_used[c] < POOL "TLP beyond the landing pool";
        part[p].pool_used[c] := part[p].pool_used[c] + 1;
        t.pool := true;
      end;

      if c = 0 then
        undefine t.record_seq;
        undefine t.ahead;
        part[p].enq_seq := (part[p].enq_seq + 1) % SEQ_RANGE;
        part[p].bucket[t.rid] := part[p].bucket[t.rid] + 1;
      else
        t.record_seq := part[p].enq_seq;
        t.ahead := part[p].queue[0].count;
        part[p].age_count[c][0] := part[p].age_count[c][0] + 1;
      end;
      part[p].queue[c].entry[part[p].queue[c].count] := t;
      part[p].queue[c].count := part[p].queue[c].count + 1;
    end;
end;

-- The ingress path is taken as one step, since nothing else meets a TLP between the link and admission.
procedure send_tlp(p: port_t; t: tlp_t);
begin
  assert host[p].tl_credit[t.class] > 0 "transaction layer sent without credit";
  host[p].tl_credit[t.class] := host[p].tl_credit[t.class] - 1;
  admit(p, t);
end;

-- START

startstate
begin
  for p: port_t do
    for c: class_t do
      part[p].queue[c].count := 0;
      undefine part[p].queue[c].entry;
      part[p].quota_used[c] := 0;
      part[p].pool_used[c] := 0;
      part[p].egress_credit[c] := 1;
      host[p].tl_credit[c] := POOL;
    end;
    part[p].entries_free := ENTRIES;
    part[p].slots_free := SLOTS;
    part[p].enq_seq := 0;
    part[p].dep_seq := 0;
    part[p].contained := false;
    for k: ordered_t do
      for a: age_t do
        part[p].age_count[k][a] := 0;
      end;
    end;
    for r: rid_t do
      part[p].bucket[r] := 0;
      host[p].outstanding[r] := false;
      host[p].writes_ahead[r] := 0;
      host[p].lost[r] := false;
      host[p].poisoned[r] := false;
      host[p].cpl_pending[r] := false;
    end;
  end;
end;

-- HOSTS

ruleset p: port_t; r: rid_t do

  rule "host writes"
    writer(p, r) & host[p].tl_credit[0] > 0
  ==>
  var t: tlp_t;
  begin
    undefine t;
    t.class := 0;
    t.rid := r;
    t.ro := false;
    t.ido := false;
    send_tlp(p, t);
  end;

  ruleset ido: boolean do
    rule "host reads"
      requester(p, r) & (p = 0 | !ido) & host[p].tl_credit[1] > 0 & !host[p].outstanding[r]
    ==>
    var t: tlp_t;
    begin
      undefine t;
      t.class := 1;
      t.rid := r;
      t.ro := false;
      t.ido := ido;
      host[p].outstanding[r] := true;
      host[p].writes_ahead[r] := writes_in_flight(p, r);
      send_tlp(p, t);
    end;
  end;

  -- completer: the read came from requester r of the other host
  ruleset ro: boolean; ido: boolean; cid: rid_t do
    rule "host completes"
      !(ro & ido) & (ido | cid = 0) & (p = 0 | !(ro | ido)) & host[p].tl_credit[2] > 0 & host[p].cpl_pending[r]
    ==>
    var t: tlp_t;
    begin
      undefine t;
      t.class := 2;
      t.rid := r;
      if ido then t.cid := cid; end;
      t.ro := ro;
      t.ido := ido;
      host[p].cpl_pending[r] := false;
      send_tlp(p, t);
    end;
  end;

  rule "completion timeout"
    host[p].outstanding[r] & host[p].lost[r]
  ==>
  begin
    host[p].outstanding[r] := false;
    host[p].lost[r] := false;
    host[p].writes_ahead[r] := 0;
  end;

  -- writes were lost to containment, so the write count is exact again once none is in flight
  rule "writes drained"
    host[p].poisoned[r] & writes_in_flight(p, r) = 0
  ==>
  begin
    host[p].poisoned[r] := false;
  end;

end;


-- ARBITER AND CONTAINMENT

ruleset p: port_t; c: class_t do
  rule "grant"
    !part[p].contained & eligible(p, c)
  ==>
  var t: tlp_t;
  var y: tlp_t;
  var h: port_t;
  begin
    t := part[p].queue[c].entry[0];

    -- reference order, from the exact count of posted TLPs ahead
    if c != 0 then
      for i: 0..QUEUE_DEPTH-1 do
        if i < t.ahead then
          y := part[p].queue[0].entry[i];
          if c = 1 then
            assert t.ido & y.rid != t.rid "read passed an earlier posted TLP";
          else
            assert t.ro | (t.ido & y.rid != t.cid) "completion passed an earlier posted TLP";
          end;
        end;
      end;
    end;

    pop_head(p, c);
    free_tlp(p, t);
    part[p].egress_credit[c] := 0;

    -- receiving host
    h := other(p);
    switch c
    case 0:
      write_gone(p, t.rid);
    case 1:
      assert !host[h].cpl_pending[t.rid] "read with a tag already in use";
      if !host[p].poisoned[t.rid] then
        assert host[p].writes_ahead[t.rid] = 0 "read passed a write of its own requester";
      end;
      host[h].cpl_pending[t.rid] := true;
    case 2:
      assert host[h].outstanding[t.rid] & !host[h].lost[t.rid] "completion without a read";
      host[h].outstanding[t.rid] := false;
      host[h].writes_ahead[t.rid] := 0;
    end;
  end;

  rule "flush"
    part[p].contained & part[p].queue[c].count > 0
  ==>
  var t: tlp_t;
  begin
    t := part[p].queue[c].entry[0];
    pop_head(p, c);
    free_tlp(p, t);
    drop_tlp(p, t);
  end;
end;

ruleset p: port_t do
  rule "containment timeout"
    CONTAIN_ENABLED & !part[p].contained & credit_blocked(p)
  ==>
  begin
    part[p].contained := true;
  end;

  rule "release"
    part[p].contained & queues_empty(p)
  ==>
  begin
    part[p].contained := false;
  end;
end;

-- SWITCH CORE
-- The switch core keeps order from grant to host, so it returns a credit whenever it chooses.

ruleset p: port_t; c: class_t do
  rule "egress credit return"
    part[p].egress_credit[c] = 0
  ==>
  begin
    part[p].egress_credit[c] := 1;
  end;
end;

-- OWNERSHIP AND CREDITS

invariant "header entries conserved"
  forall p: port_t do
    part[p].entries_free + part[p].queue[0].count + part[p].queue[1].count + part[p].queue[2].count = ENTRIES
  end;

invariant "slots conserved"
  forall p: port_t do
    part[p].slots_free + part[p].queue[0].count + part[p].queue[2].count = SLOTS
  end;

invariant "quota and pool cover every queued TLP"
  forall p: port_t do forall c: class_t do
    part[p].quota_used[c] + part[p].pool_used[c] = part[p].queue[c].count
  end end;

invariant "landing pool credits conserved"
  forall p: port_t do forall c: class_t do
    host[p].tl_credit[c] + part[p].pool_used[c] = POOL
  end end;

invariant "posted counters match the queue"
  forall p: port_t do
    backlog(p) = part[p].queue[0].count % SEQ_RANGE
    & part[p].bucket[0] + part[p].bucket[1] = part[p].queue[0].count
  end;

invariant "age counts cover the queue"
  forall p: port_t do forall c: ordered_t do
    part[p].age_count[c][0] + part[p].age_count[c][1] + part[p].age_count[c][2] = part[p].queue[c].count
  end end;

-- ORDER COMPARE
-- The grant check only sees a compare that lets a head pass. A head held by posted TLPs that
-- arrived after it is never granted, so the compare is also checked in every state.

invariant "an aged head has no earlier posted TLP"
  forall p: port_t do forall c: ordered_t do
    part[p].age_count[c][2] != 0 -> part[p].queue[c].entry[0].ahead = 0
  end end;

invariant "a head waits only for earlier posted TLPs"
  forall p: port_t do forall c: ordered_t do
    (part[p].queue[c].count > 0 & part[p].queue[c].entry[0].ahead = 0) -> !posted_remain(p, c)
  end end;
