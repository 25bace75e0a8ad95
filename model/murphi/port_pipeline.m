-- 0 is the design; 1 and 2 are the negative tests run by make model-negative
-- 1 old-generation requests are checked against the current fence bits
-- 2 the coordinator samples the drain without the fence acknowledge and wait
const
  VARIANT: 0;
  TAGS: 2;
  OUT_DEPTH: 2;
  DRAIN_WAIT: 4;

type
  host_t: 0..1;
  entry_t: 0..1;
  gen_t: 0..1;
  tag_count_t: 0..TAGS;
  out_index_t: 0..OUT_DEPTH-1;
  out_count_t: 0..OUT_DEPTH;
  wait_t: 0..DRAIN_WAIT;
  flips_t: 0..2;
  inflight_t: 0..3;

  kind_t: enum { NONE, ACCESS, CONFLICT };
  bi_event_t: enum { NO_EVENT, SNOOP_ENTRY0, SNOOP_ENTRY1, BIRSP };
  command_t: enum { NO_COMMAND, SHADOW, FENCE, CLEAR_OLD };
  phase_t: enum {
    IDLE, SHADOW_NEW, SHADOW_OLD, FENCE_SEND, ACK_WAIT, DRAIN_COUNT,
    DRAIN_SAMPLE, FLUSH_SAMPLE, FLIP, RESYNC_NEW, RESYNC_OLD,
    OLD_CLEAR_WAIT, OLD_CLEAR_SEND
  };

  stage_t: record
    valid: boolean;
    host: host_t;
    kind: kind_t;
    gen: gen_t;
    entry: array [gen_t] of boolean;
    matched: boolean;
    match_entry: entry_t;
    flips: flips_t;
  end;

  forwarded_t: record
    host: host_t;
    kind: kind_t;
    override: boolean;
  end;

  bi_entry_t: record
    live: boolean;
    owner: host_t;
  end;

var
  -- request pipeline, edges 1 to 3 (edge 4 decides into the output queue)
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4_valid: boolean;
  s4_counted: boolean;
  s4: forwarded_t;

  out_count: out_count_t;
  out_queue: array [out_index_t] of forwarded_t;
  increment: boolean;

  -- device and response pipeline
  device_count: out_count_t;
  device_queue: array [out_index_t] of forwarded_t;
  r1: forwarded_t;
  r1_valid: boolean;
  r2: forwarded_t;
  r2_valid: boolean;
  decrement: boolean;

  -- partition state
  tables: array [gen_t] of array [host_t] of boolean;
  generation: gen_t;
  fence: boolean;
  old_fence: boolean;
  owner: host_t;
  pending_owner: host_t;
  outstanding: tag_count_t;
  tags_used: tag_count_t;
  bi: array [entry_t] of bi_entry_t;
  flush_mask: array [entry_t] of boolean;

  command: command_t;
  command_host: host_t;
  command_valid: boolean;

  ack: boolean;
  drained: boolean;
  flushed: boolean;
  old_clear: boolean;

  -- coordinator
  phase: phase_t;
  top_generation: gen_t;
  wait_count: wait_t;
  batch_old: host_t;
  batch_new: host_t;

  -- checker state
  inflight: array [host_t] of inflight_t;
  conflicts: array [host_t] of inflight_t;
  passed_plain: tag_count_t;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.host;
  undefine s.kind;
  undefine s.gen;
  undefine s.entry;
  undefine s.matched;
  undefine s.match_entry;
  undefine s.flips;
end;

function in_pipe(): 0..4;
var
  n: 0..4;
begin
  n := 0;
  if s1.valid then n := n + 1; end;
  if s2.valid then n := n + 1; end;
  if s3.valid then n := n + 1; end;
  if s4_valid then n := n + 1; end;
  return n;
end;

function owns_entry(h: host_t): boolean;
begin
  return exists e: entry_t do bi[e].live & bi[e].owner = h end;
end;

-- any host may send an access on any cycle, and a BIConflict only for a snoop it holds
function may_send(h: host_t; k: kind_t): boolean;
begin
  switch k
  case NONE:
    return true;
  case CONFLICT:
    return owns_entry(h) & conflicts[h] = 0;
  case ACCESS:
    return true;
  end;
  return false;
end;

-- a host answers a snoop only when none of its requests is in flight
function may_answer(): boolean;
begin
  return exists e: entry_t do bi[e].live & inflight[bi[e].owner] = 0 end;
end;

function coordinator_command(): command_t;
begin
  switch phase
  case SHADOW_NEW, SHADOW_OLD, RESYNC_NEW, RESYNC_OLD:
    return SHADOW;
  case FENCE_SEND:
    return FENCE;
  case OLD_CLEAR_SEND:
    return CLEAR_OLD;
  else
    return NO_COMMAND;
  end;
end;

ruleset h: host_t; k: kind_t; event: bi_event_t; device_ready: boolean; response: boolean do
  rule "clock"
    (k != NONE | h = 0)
    & may_send(h, k)
    & (event != SNOOP_ENTRY0 | (!bi[0].live & !bi[1].live))
    & (event != SNOOP_ENTRY1 | (!bi[0].live & !bi[1].live))
    & (event != BIRSP | (k = NONE & may_answer()))
    & (!device_ready | out_count > 0)
    & (!response | device_count > 0)
  ==>
  var
    flip: boolean;
    write_table: boolean;
    write_gen: gen_t;
    accept: boolean;
    next_s2: stage_t;
    next_s3: stage_t;
    entry_valid: boolean;
    fenced: boolean;
    forward: boolean;
    counted: boolean;
    override: boolean;
    plain_done: 0..1;
    m: forwarded_t;
    retire: entry_t;
    retiring: boolean;
    idle: boolean;
    ack_seen: boolean;
    drained_seen: boolean;
    flushed_seen: boolean;
    old_clear_seen: boolean;
    passed_seen: tag_count_t;
  begin
    ack_seen := ack;
    drained_seen := drained;
    flushed_seen := flushed;
    old_clear_seen := old_clear;
    passed_seen := passed_plain;
    idle := outstanding = 0 & !increment & !(s4_valid & s4_counted);
    retiring := false;
    if event = BIRSP then
      for e: entry_t do
        if !retiring & bi[e].live & inflight[bi[e].owner] = 0 then
          retiring := true;
          retire := e;
        end;
      end;
    end;
    ack := fence;
    flushed := forall e: entry_t do !flush_mask[e] end;
    old_clear := !(s2.valid & s2.gen != generation) & !(s3.valid & s3.gen != generation);

    flip := top_generation != generation;
    write_table := command = SHADOW;
    write_gen := 1 - generation;

    -- device takes the head of the output queue
    if device_ready then
      m := out_queue[0];
      if !m.override & m.host != owner then
        error "request from a host that does not own the slice reached the device";
      end;
      for i: out_index_t do
        if i < out_count - 1 then
          out_queue[i] := out_queue[i + 1];
        end;
      end;
      out_count := out_count - 1;
      undefine out_queue[out_count];
      device_queue[device_count] := m;
      device_count := device_count + 1;
    end;

    -- response path, edges 1 to 3
    plain_done := 0;
    if increment then
      outstanding := outstanding + 1;
    end;
    if decrement then
      outstanding := outstanding - 1;
    end;
    decrement := r2_valid;
    if r2_valid then
      if r2.kind = CONFLICT then
        conflicts[r2.host] := conflicts[r2.host] - 1;
      end;
      inflight[r2.host] := inflight[r2.host] - 1;
      if !r2.override then
        plain_done := 1;
      end;
    end;
    if r1_valid then
      tags_used := tags_used - 1;
    end;
    r2 := r1;
    r2_valid := r1_valid;
    if response then
      r1 := device_queue[0];
      r1_valid := true;
      for i: out_index_t do
        if i < device_count - 1 then
          device_queue[i] := device_queue[i + 1];
        end;
      end;
      device_count := device_count - 1;
      undefine device_queue[device_count];
    else
      r1_valid := false;
      undefine r1;
    end;
    if !r2_valid then
      undefine r2;
    end;

    drained := idle;
    passed_plain := passed_plain - plain_done;

    -- edge 5, output register and increment vector
    increment := s4_valid & s4_counted;
    if s4_valid & s4_counted then
      assert out_count < OUT_DEPTH "output queue overflow";
      out_queue[out_count] := s4;
      out_count := out_count + 1;
    end;

    -- edge 4, entry by generation, BI override, fence check
    forward := false;
    counted := false;
    override := false;
    if s3.valid then
      if s3.flips = 2 | (s3.flips = 1 & s3.gen = generation) then
        error "request judged under a later generation than the table it read";
      end;
      if isundefined(s3.entry[s3.gen]) then
        error "entry chosen from a table read on the edge of a shadow write";
      end;
      entry_valid := s3.entry[s3.gen];
      if s3.gen = generation | VARIANT = 1 then
        fenced := fence;
      else
        fenced := old_fence;
      end;
      if s3.matched then
        override := true;
        forward := true;
      elsif s3.kind = CONFLICT then
        forward := entry_valid;
      else
        forward := entry_valid & !fenced;
      end;
      if forward & !override & s3.host != owner then
        error "request forwarded from a host that does not own the slice";
      end;
    end;
    if forward then
      counted := true;
      tags_used := tags_used + 1;
      if !override then
        passed_plain := passed_plain + 1;
      end;
      s4_valid := true;
      s4_counted := true;
      s4.host := s3.host;
      s4.kind := s3.kind;
      s4.override := override;
    else
      if s3.valid then
        inflight[s3.host] := inflight[s3.host] - 1;
        if s3.kind = CONFLICT then
          error "BIConflict completed locally";
        end;
      end;
      s4_valid := s3.valid;
      s4_counted := false;
      undefine s4;
    end;
    if !s4_valid then
      undefine s4_counted;
    end;

    -- edge 3, table data and match registered
    next_s3 := s2;
    if s2.valid & flip then
      next_s3.flips := s2.flips + 1;
    end;

    -- edge 2, both tables read, generation and match bits sampled
    next_s2 := s1;
    if s1.valid then
      next_s2.gen := generation;
      for g: gen_t do
        next_s2.entry[g] := tables[g][s1.host];
      end;
      if write_table then
        undefine next_s2.entry[write_gen];
      end;
      next_s2.matched := false;
      for e: entry_t do
        if bi[e].live & bi[e].owner = s1.host then
          next_s2.matched := true;
          next_s2.match_entry := e;
        end;
      end;
      if !next_s2.matched then
        undefine next_s2.match_entry;
      end;
      if flip then
        next_s2.flips := 1;
      else
        next_s2.flips := 0;
      end;
    end;
    s3 := next_s3;
    s2 := next_s2;

    -- edge 1, admission for everything already between edges 1 and 5
    accept := k != NONE
      & tags_used + in_pipe() < TAGS
      & out_count + in_pipe() < OUT_DEPTH;
    if accept then
      s1.valid := true;
      s1.host := h;
      s1.kind := k;
      undefine s1.gen;
      undefine s1.entry;
      undefine s1.matched;
      undefine s1.match_entry;
      undefine s1.flips;
      inflight[h] := inflight[h] + 1;
      if k = CONFLICT then
        conflicts[h] := conflicts[h] + 1;
      end;
    else
      clear_stage(s1);
    end;

    -- BI entries
    if retiring then
      bi[retire].live := false;
      undefine bi[retire].owner;
      flush_mask[retire] := false;
    end;
    if event = SNOOP_ENTRY0 | event = SNOOP_ENTRY1 then
      if event = SNOOP_ENTRY0 then
        bi[0].live := true;
        bi[0].owner := owner;
      else
        bi[1].live := true;
        bi[1].owner := owner;
      end;
    end;

    -- coordinator command at the partition
    switch command
    case SHADOW:
      tables[write_gen][command_host] := command_valid;
    case FENCE:
      fence := true;
      pending_owner := command_host;
      for e: entry_t do
        flush_mask[e] := bi[e].live;
      end;
    case CLEAR_OLD:
      old_fence := false;
    case NO_COMMAND:
    end;

    -- generation flop at the partition pin
    if flip then
      generation := top_generation;
      old_fence := fence;
      fence := false;
      owner := pending_owner;
      undefine pending_owner;
    end;

    -- coordinator
    command := coordinator_command();
    switch phase
    case SHADOW_NEW, RESYNC_NEW:
      command_host := batch_new;
      command_valid := true;
    case SHADOW_OLD, RESYNC_OLD:
      command_host := batch_old;
      command_valid := false;
    case FENCE_SEND:
      command_host := batch_new;
      undefine command_valid;
    else
      undefine command_host;
      undefine command_valid;
    end;

    switch phase
    case IDLE:
      batch_old := owner;
      batch_new := 1 - owner;
      phase := SHADOW_NEW;
    case SHADOW_NEW:
      phase := SHADOW_OLD;
    case SHADOW_OLD:
      phase := FENCE_SEND;
    case FENCE_SEND:
      phase := ACK_WAIT;
    case ACK_WAIT:
      if VARIANT = 2 then
        phase := DRAIN_SAMPLE;
      elsif ack_seen then
        wait_count := DRAIN_WAIT;
        phase := DRAIN_COUNT;
      end;
    case DRAIN_COUNT:
      if wait_count = 1 then
        undefine wait_count;
        phase := DRAIN_SAMPLE;
      else
        wait_count := wait_count - 1;
      end;
    case DRAIN_SAMPLE:
      if drained_seen then
        if passed_seen != 0 then
          error "slice reported drained with a request past its fence check";
        end;
        phase := FLUSH_SAMPLE;
      end;
    case FLUSH_SAMPLE:
      if drained_seen & flushed_seen then
        if passed_seen != 0 then
          error "slice reported drained with a request past its fence check";
        end;
        phase := FLIP;
      end;
    case FLIP:
      top_generation := 1 - top_generation;
      phase := RESYNC_NEW;
    case RESYNC_NEW:
      phase := RESYNC_OLD;
    case RESYNC_OLD:
      phase := OLD_CLEAR_WAIT;
    case OLD_CLEAR_WAIT:
      if old_clear_seen then
        phase := OLD_CLEAR_SEND;
      end;
    case OLD_CLEAR_SEND:
      undefine batch_old;
      undefine batch_new;
      phase := IDLE;
    end;
  end;
end;

startstate
begin
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  s4_valid := false;
  undefine s4_counted;
  undefine s4;
  out_count := 0;
  undefine out_queue;
  increment := false;
  device_count := 0;
  undefine device_queue;
  r1_valid := false;
  undefine r1;
  r2_valid := false;
  undefine r2;
  decrement := false;

  for g: gen_t do
    tables[g][0] := true;
    tables[g][1] := false;
  end;
  generation := 0;
  fence := false;
  old_fence := false;
  owner := 0;
  undefine pending_owner;
  outstanding := 0;
  tags_used := 0;
  for e: entry_t do
    bi[e].live := false;
    undefine bi[e].owner;
    flush_mask[e] := false;
  end;
  command := NO_COMMAND;
  undefine command_host;
  undefine command_valid;
  ack := false;
  drained := true;
  flushed := true;
  old_clear := true;

  phase := IDLE;
  top_generation := 0;
  undefine wait_count;
  undefine batch_old;
  undefine batch_new;

  for h: host_t do
    inflight[h] := 0;
    conflicts[h] := 0;
  end;
  passed_plain := 0;
end;

invariant "counter matches the forwarded requests"
  outstanding + (increment ? 1 : 0)
    = out_count + device_count + (r1_valid ? 1 : 0) + (r2_valid ? 1 : 0) + (decrement ? 1 : 0);

invariant "active table names the owner"
  tables[generation][owner] & !tables[generation][1 - owner];

liveness "every batch completes"
  phase = IDLE;
