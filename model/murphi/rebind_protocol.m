-- 0 is the design; 1 to 3 are the negative tests run by make model-negative
-- 1 flush waits for every live entry of the slice
-- 2 no BI override
-- 3 batch may start while the old owner holds a line no snoop covers
const
  VARIANT: 0;
  QUEUE: 2;
  TAGS: 2;

type
  host_t: 0..1;
  line_t: 0..1;
  entry_t: 0..1;
  value_t: 0..1;
  qindex_t: 0..QUEUE-1;
  qcount_t: 0..QUEUE;
  count_t: 0..TAGS;

  op_t: enum { RD, WR, WB, CONFLICT };
  cache_t: enum { INV, EXCL, MOD };
  snoop_step_t: enum { NEW, CONFLICT_WAIT, RESOLVE, WB_WAIT };
  phase_t: enum { IDLE, DRAIN, FLUSH };

  request_t: record
    host: host_t;
    line: line_t;
    op: op_t;
    value: value_t;
    conflict: boolean;
  end;

  response_t: record
    op: op_t;
    line: line_t;
    value: value_t;
    failed: boolean;
  end;

  request_queue_t: record
    count: qcount_t;
    slot: array [qindex_t] of request_t;
  end;

  response_queue_t: record
    count: qcount_t;
    slot: array [qindex_t] of response_t;
  end;

  snoop_queue_t: record
    count: qcount_t;
    slot: array [qindex_t] of entry_t;
  end;

  pending_t: record
    busy: boolean;
    op: op_t;
    line: line_t;
    install: boolean;
  end;

  snoop_t: record
    active: boolean;
    entry: entry_t;
    line: line_t;
    step: snoop_step_t;
  end;

  host_state_t: record
    cache: array [line_t] of cache_t;
    data: array [line_t] of value_t;
    pending: pending_t;
    snoop: snoop_t;
    local: response_t;
    local_valid: boolean;
    rsp: response_queue_t;
    bisnp: snoop_queue_t;
  end;

  bi_entry_t: record
    live: boolean;
    owner: host_t;
    line: line_t;
  end;

var
  hosts: array [host_t] of host_state_t;

  req_in: request_queue_t;
  dev_req: request_queue_t;
  dev_rsp: request_queue_t;
  birsp_in: snoop_queue_t;

  owner: host_t;
  fence: boolean;
  pending_owner: host_t;
  outstanding: count_t;
  tags_used: count_t;
  bi: array [entry_t] of bi_entry_t;
  flush_mask: array [entry_t] of boolean;

  phase: phase_t;
  memory: array [line_t] of value_t;
  last: array [line_t] of value_t;
  snooped: array [line_t] of boolean;

-- queues

procedure push_request(var q: request_queue_t; m: request_t);
begin
  assert q.count < QUEUE "request queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_request(var q: request_queue_t);
begin
  for i: qindex_t do
    if i < q.count - 1 then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure push_response(var q: response_queue_t; m: response_t);
begin
  assert q.count < QUEUE "response queue overflow";
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_response(var q: response_queue_t);
begin
  for i: qindex_t do
    if i < q.count - 1 then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure push_snoop(var q: snoop_queue_t; e: entry_t);
begin
  assert q.count < QUEUE "snoop queue overflow";
  q.slot[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop_snoop(var q: snoop_queue_t);
begin
  for i: qindex_t do
    if i < q.count - 1 then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

function live_match(h: host_t; l: line_t): boolean;
begin
  if VARIANT = 2 then
    return false;
  end;
  return exists e: entry_t do bi[e].live & bi[e].owner = h & bi[e].line = l end;
end;

-- the device snoops every line again as soon as it has the answer

procedure device_snoop(l: line_t);
var
  found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & !bi[e].live then
      found := true;
      bi[e].live := true;
      bi[e].owner := owner;
      bi[e].line := l;
      push_snoop(hosts[owner].bisnp, e);
    end;
  end;
  assert found "no free BI entry";
  snooped[l] := true;
end;

ruleset l: line_t do
  rule "device starts snooping a line"
    !snooped[l]
  ==>
  begin
    device_snoop(l);
  end;
end;

-- host requests

-- the old owner stops at the start of a batch but for what its snoops need,
-- and a host that does not own the slice only sends strays that must be refused
function may_issue(h: host_t): boolean;
begin
  if h = owner then
    return phase = IDLE;
  end;
  return !exists e: entry_t do bi[e].live & bi[e].owner = h end;
end;

ruleset h: host_t; l: line_t do
  rule "host reads"
    may_issue(h) & !hosts[h].pending.busy & hosts[h].cache[l] = INV & req_in.count < QUEUE
    & !(hosts[h].snoop.active & hosts[h].snoop.line = l)
  ==>
  var
    m: request_t;
  begin
    m.host := h;
    m.line := l;
    m.op := RD;
    undefine m.value;
    undefine m.conflict;
    push_request(req_in, m);
    hosts[h].pending.busy := true;
    hosts[h].pending.op := RD;
    hosts[h].pending.line := l;
    hosts[h].pending.install := h = owner & phase = IDLE;
  end;

  rule "host writes through"
    may_issue(h) & !hosts[h].pending.busy & hosts[h].cache[l] = INV & req_in.count < QUEUE
    & !(hosts[h].snoop.active & hosts[h].snoop.line = l)
  ==>
  var
    m: request_t;
  begin
    m.host := h;
    m.line := l;
    m.op := WR;
    m.value := 1 - last[l];
    undefine m.conflict;
    push_request(req_in, m);
    hosts[h].pending.busy := true;
    hosts[h].pending.op := WR;
    hosts[h].pending.line := l;
    hosts[h].pending.install := false;
  end;

  rule "host modifies a held line"
    hosts[h].cache[l] != INV & h = owner & phase = IDLE
    & !(hosts[h].snoop.active & hosts[h].snoop.line = l)
  ==>
  begin
    hosts[h].cache[l] := MOD;
    hosts[h].data[l] := 1 - hosts[h].data[l];
    last[l] := hosts[h].data[l];
  end;
end;

-- host snoop handling

-- a snoop is answered only when no request of the host to that line is
-- outstanding, because a BIRsp that overtakes the host's own write lets the
-- write through the BI override after the flip
function snoop_ready(h: host_t): boolean;
begin
  if !hosts[h].snoop.active then
    return false;
  end;
  if hosts[h].snoop.step = RESOLVE then
    return true;
  end;
  return hosts[h].snoop.step = NEW
    & !(hosts[h].pending.busy & hosts[h].pending.line = hosts[h].snoop.line);
end;

ruleset h: host_t do
  rule "host takes a snoop"
    !hosts[h].snoop.active & hosts[h].bisnp.count > 0
  ==>
  var
    e: entry_t;
  begin
    e := hosts[h].bisnp.slot[0];
    pop_snoop(hosts[h].bisnp);
    hosts[h].snoop.active := true;
    hosts[h].snoop.entry := e;
    hosts[h].snoop.line := bi[e].line;
    hosts[h].snoop.step := NEW;
  end;

  rule "host sends BIConflict"
    hosts[h].snoop.active & hosts[h].snoop.step = NEW
    & hosts[h].pending.busy & hosts[h].pending.op = RD
    & hosts[h].pending.line = hosts[h].snoop.line
    & req_in.count < QUEUE
  ==>
  var
    m: request_t;
  begin
    m.host := h;
    m.line := hosts[h].snoop.line;
    m.op := CONFLICT;
    undefine m.value;
    undefine m.conflict;
    push_request(req_in, m);
    hosts[h].snoop.step := CONFLICT_WAIT;
  end;

  rule "host writes back a snooped line"
    snoop_ready(h) & hosts[h].cache[hosts[h].snoop.line] = MOD
    & !hosts[h].pending.busy & req_in.count < QUEUE
  ==>
  var
    m: request_t;
    l: line_t;
  begin
    l := hosts[h].snoop.line;
    m.host := h;
    m.line := l;
    m.op := WB;
    m.value := hosts[h].data[l];
    undefine m.conflict;
    push_request(req_in, m);
    hosts[h].pending.busy := true;
    hosts[h].pending.op := WB;
    hosts[h].pending.line := l;
    hosts[h].pending.install := false;
    hosts[h].snoop.step := WB_WAIT;
  end;

  -- the BIRsp for a line is held while a BIConflict for it waits for its ack
  rule "host answers BIRspI"
    snoop_ready(h) & hosts[h].cache[hosts[h].snoop.line] != MOD
    & birsp_in.count < QUEUE
  ==>
  var
    l: line_t;
  begin
    l := hosts[h].snoop.line;
    hosts[h].cache[l] := INV;
    undefine hosts[h].data[l];
    push_snoop(birsp_in, hosts[h].snoop.entry);
    hosts[h].snoop.active := false;
    undefine hosts[h].snoop.entry;
    undefine hosts[h].snoop.line;
    undefine hosts[h].snoop.step;
  end;
end;

-- host completions

procedure host_complete(h: host_t; r: response_t);
var
  l: line_t;
begin
  l := r.line;
  switch r.op
  case CONFLICT:
    if !hosts[h].snoop.active | hosts[h].snoop.step != CONFLICT_WAIT | hosts[h].snoop.line != l then
      error "unexpected BIConflictAck";
    end;
    if hosts[h].pending.busy & hosts[h].pending.op = RD & hosts[h].pending.line = l
       & !(hosts[h].local_valid & hosts[h].local.op = RD) then
      error "BIConflictAck ahead of the completion of the read";
    end;
    hosts[h].snoop.step := RESOLVE;
  case RD, WR, WB:
    if !hosts[h].pending.busy | hosts[h].pending.op != r.op | hosts[h].pending.line != l then
      error "unexpected completion";
    end;
    if r.op = RD & !r.failed & hosts[h].pending.install then
      hosts[h].cache[l] := EXCL;
      hosts[h].data[l] := r.value;
    end;
    if r.op = WB then
      if !hosts[h].snoop.active | hosts[h].snoop.step != WB_WAIT then
        error "unexpected writeback completion";
      end;
      hosts[h].cache[l] := EXCL;
      hosts[h].snoop.step := RESOLVE;
    end;
    hosts[h].pending.busy := false;
    undefine hosts[h].pending.op;
    undefine hosts[h].pending.line;
    undefine hosts[h].pending.install;
  end;
end;

ruleset h: host_t do
  rule "host takes a device response"
    hosts[h].rsp.count > 0
  ==>
  var
    r: response_t;
  begin
    r := hosts[h].rsp.slot[0];
    pop_response(hosts[h].rsp);
    host_complete(h, r);
  end;

  rule "host takes a local completion"
    hosts[h].local_valid
  ==>
  var
    r: response_t;
  begin
    r := hosts[h].local;
    hosts[h].local_valid := false;
    undefine hosts[h].local;
    host_complete(h, r);
  end;
end;

-- request path

rule "block decodes a request"
  req_in.count > 0 & tags_used < TAGS & dev_req.count < QUEUE
  & !hosts[req_in.slot[0].host].local_valid
==>
var
  m: request_t;
  override: boolean;
  forward: boolean;
  r: response_t;
begin
  m := req_in.slot[0];
  pop_request(req_in);
  override := live_match(m.host, m.line);

  if override then
    forward := true;
  elsif m.op = CONFLICT then
    forward := m.host = owner;
  else
    forward := m.host = owner & !fence;
  end;

  if forward then
    m.conflict := override;
    push_request(dev_req, m);
    tags_used := tags_used + 1;
    outstanding := outstanding + 1;
  else
    r.op := m.op;
    r.line := m.line;
    undefine r.value;
    r.failed := true;
    hosts[m.host].local := r;
    hosts[m.host].local_valid := true;
  end;
end;

-- device

rule "device serves a request"
  dev_req.count > 0 & dev_rsp.count < QUEUE
==>
var
  m: request_t;
begin
  m := dev_req.slot[0];
  pop_request(dev_req);

  if m.host != owner & !exists e: entry_t do bi[e].live & bi[e].owner = m.host & bi[e].line = m.line end then
    error "request from a host that does not own the slice";
  end;

  switch m.op
  case RD:
    if memory[m.line] != last[m.line] then
      error "stale data read";
    end;
    m.value := memory[m.line];
  case WR:
    memory[m.line] := m.value;
    last[m.line] := m.value;
  case WB:
    if m.value != last[m.line] then
      error "stale writeback";
    end;
    memory[m.line] := m.value;
  case CONFLICT:
  end;
  push_request(dev_rsp, m);
end;

rule "block returns a device response"
  dev_rsp.count > 0 & hosts[dev_rsp.slot[0].host].rsp.count < QUEUE
==>
var
  m: request_t;
  r: response_t;
begin
  m := dev_rsp.slot[0];
  pop_request(dev_rsp);
  r.op := m.op;
  r.line := m.line;
  if m.op = RD then
    r.value := m.value;
  else
    undefine r.value;
  end;
  r.failed := false;
  push_response(hosts[m.host].rsp, r);
  tags_used := tags_used - 1;
  outstanding := outstanding - 1;
end;

-- BIRsp retires the entry and the device snoops the line again at once

rule "block retires a BI entry"
  birsp_in.count > 0
==>
var
  e: entry_t;
  l: line_t;
begin
  e := birsp_in.slot[0];
  pop_snoop(birsp_in);
  if !bi[e].live then
    error "BIRsp for an entry that is not live";
  end;
  l := bi[e].line;
  bi[e].live := false;
  undefine bi[e].owner;
  undefine bi[e].line;
  flush_mask[e] := false;
  device_snoop(l);
end;

-- coordinator

function unanswered_snoop(h: host_t; l: line_t): boolean;
begin
  if hosts[h].snoop.active & hosts[h].snoop.line = l then
    return true;
  end;
  return exists i: qindex_t do
    i < hosts[h].bisnp.count & bi[hosts[h].bisnp.slot[i]].line = l
  end;
end;

function old_owner_released(): boolean;
begin
  if VARIANT = 3 then
    return true;
  end;
  return forall l: line_t do
    (hosts[owner].cache[l] = INV
     & !(hosts[owner].pending.busy & hosts[owner].pending.line = l & hosts[owner].pending.op = RD))
    | unanswered_snoop(owner, l)
  end;
end;

rule "coordinator starts a batch and fences"
  phase = IDLE & old_owner_released()
==>
begin
  fence := true;
  pending_owner := 1 - owner;
  for e: entry_t do
    flush_mask[e] := bi[e].live;
  end;
  phase := DRAIN;
end;

rule "coordinator sees the slice drained"
  phase = DRAIN & outstanding = 0
==>
begin
  phase := FLUSH;
end;

function flushed(): boolean;
begin
  if VARIANT = 1 then
    return forall e: entry_t do !bi[e].live end;
  end;
  return forall e: entry_t do !flush_mask[e] end;
end;

rule "coordinator flips"
  phase = FLUSH & outstanding = 0 & flushed()
==>
begin
  for l: line_t do
    if memory[l] != last[l] then
      error "device copy is not the last written value at the flip";
    end;
    if hosts[owner].cache[l] != INV then
      error "old owner still holds a line at the flip";
    end;
  end;
  owner := pending_owner;
  undefine pending_owner;
  fence := false;
  for e: entry_t do
    undefine flush_mask[e];
  end;
  phase := IDLE;
end;

startstate
begin
  for h: host_t do
    for l: line_t do
      hosts[h].cache[l] := INV;
      undefine hosts[h].data[l];
    end;
    hosts[h].pending.busy := false;
    undefine hosts[h].pending.op;
    undefine hosts[h].pending.line;
    undefine hosts[h].pending.install;
    hosts[h].snoop.active := false;
    undefine hosts[h].snoop.entry;
    undefine hosts[h].snoop.line;
    undefine hosts[h].snoop.step;
    hosts[h].local_valid := false;
    undefine hosts[h].local;
    hosts[h].rsp.count := 0;
    undefine hosts[h].rsp.slot;
    hosts[h].bisnp.count := 0;
    undefine hosts[h].bisnp.slot;
  end;
  req_in.count := 0;
  undefine req_in.slot;
  dev_req.count := 0;
  undefine dev_req.slot;
  dev_rsp.count := 0;
  undefine dev_rsp.slot;
  birsp_in.count := 0;
  undefine birsp_in.slot;

  owner := 0;
  fence := false;
  undefine pending_owner;
  outstanding := 0;
  tags_used := 0;
  for e: entry_t do
    bi[e].live := false;
    undefine bi[e].owner;
    undefine bi[e].line;
    undefine flush_mask[e];
  end;
  phase := IDLE;
  for l: line_t do
    memory[l] := 0;
    last[l] := 0;
    snooped[l] := false;
  end;
end;

invariant "tags and count agree"
  outstanding = tags_used & tags_used = dev_req.count + dev_rsp.count;

invariant "fence only during a batch"
  fence = (phase != IDLE);

liveness "every batch completes"
  phase = IDLE;
