-- CONSTANTS

const
  -- FAULT breaks one rule to show that the model catches it: 1 no valid bit, 2 partial beat left at
  -- level done and swap, 3 reset before the remote sums agree, 4 swap without waiting for accepted
  -- messages, 5 bottom-up over out-edges, 6 FOUND cleared by SWAP and read before it, 7 remote
  -- counters cleared by START, 8 remote_in takes any depth at any time, 9 the swap after SEED adds
  -- one to LEVEL
  FAULT: 0;
  BUFFER: 2;             -- bank input buffer, so crossbar credits
  RECORD_FIFO: 2;        -- R
  RECORD_CREDITS: 1;     -- bank to record packer
  BEAT: 2;               -- records a beat
  RIN_QUEUE: 1;
  ROUT_QUEUE: 1;
  CLAIM_QUEUE: 1;
  LAST_LEVEL: 4;
  ROOT: 0;

-- The graph is the smallest in which local, remote and claim VISITs meet on one vertex (d), a level
-- is found only through remote messages (0 and 2) and a message can arrive after its tile is done.
type
  tile_t: 0..1;
  vertex_t: 0..5;        -- tile 0: 0 r, 1 a, 2 e; tile 1: 3 b, 4 c, 5 d
  local_edge_t: 0..2;    -- r->a, b->d, c->d
  remote_edge_t: 0..3;   -- r->b, r->c, a->d, d->e
  depth_t: 0..LAST_LEVEL;
  epoch_t: 0..1;         -- the search a message belongs to
  count_t: 0..7;

  mode_t: enum { InReset, Idle, Running, Swapping, Draining };
  probe_t: enum { NoProbe, VisitProbe, CheckProbe, ClaimOut, ClaimIn };
  message_t: enum { NoMessage, Outbound, Accepted, InBuffer };
  record_t: enum { NoRecord, InFifo, InPacker, InBeat, InOutput };
  phase_t: enum { ClearStep, SeedStep, SeedSwapStep, StartStep, DoneStep, CountStep, RetryStep, SwapStep,
                  FoundStep, DrainStep, DrainDoneStep, DrainCountStep, DrainRetryStep, Finished };

  tile_state_t: record
    mode: mode_t;
    epoch: epoch_t;
    level: depth_t;                        -- LEVEL
    started: boolean;                      -- a START since the last SWAP, SEED or CLEAR
    bottom_up: boolean;
    level_done: boolean;
    swap_done: boolean;
    drain_done: boolean;
    sent: count_t;                         -- REMOTE_SENT, from CLEAR
    received: count_t;                     -- REMOTE_RECEIVED, from CLEAR
    found: count_t;                        -- FOUND
    probe_credits: 0..BUFFER;
    probe_credits_back: 0..BUFFER;
    record_credits: 0..RECORD_CREDITS;
    record_credits_back: 0..RECORD_CREDITS;
    output_busy: boolean;                  -- rec_valid
    output_empty: 0..BEAT;                 -- unused slots of the beat on rec_data
  end;

var
  tile: array [tile_t] of tile_state_t;

  -- BANK BITMAPS
  visited: array [vertex_t] of boolean;
  next_frontier: array [vertex_t] of boolean;
  frontier: array [vertex_t] of boolean;

  -- PROBES AND CLAIMS, one a local edge
  local_todo: array [local_edge_t] of boolean;
  local_stage: array [local_edge_t] of probe_t;

  -- REMOTE MESSAGES, one a remote edge
  remote_todo: array [remote_edge_t] of boolean;
  remote_stage: array [remote_edge_t] of message_t;
  remote_depth: array [remote_edge_t] of depth_t;              -- while Outbound
  network: array [remote_edge_t] of array [epoch_t] of depth_t; -- 0 for none

  -- RECORDS
  record_stage: array [vertex_t] of record_t;
  record_parent: array [vertex_t] of vertex_t;
  record_depth: array [vertex_t] of depth_t;
  written: array [vertex_t] of 0..2;

  -- SOFTWARE
  phase: phase_t;
  search: epoch_t;
  search_level: depth_t;
  aborted: boolean;
  issued: array [tile_t] of boolean;
  seen: array [tile_t] of boolean;
  sum_sent: count_t;
  sum_received: count_t;
  sum_found: count_t;
  last_sent: count_t;                      -- sums of the last unequal reading
  last_received: count_t;

-- GRAPH

function tile_of(v: vertex_t): tile_t;
begin
  return v / 3;
end;

function distance(v: vertex_t): depth_t;
begin
  switch v
    case 0: return 0;
    case 5: return 2;
    case 2: return 3;
    else return 1;
  end;
end;

function local_source(e: local_edge_t): vertex_t;
begin
  switch e
    case 0: return 0;
    case 1: return 3;
    else return 4;
  end;
end;

function local_target(e: local_edge_t): vertex_t;
begin
  if e = 0 then return 1; else return 5; endif;
end;

function edge_tile(e: local_edge_t): tile_t;
begin
  return tile_of(local_source(e));
end;

-- Bottom-up reads in-edges, so CHECK(v, u) has v as the source of an edge v->u.
function check_frontier(e: local_edge_t): vertex_t;
begin
  if FAULT = 5 then return local_target(e); else return local_source(e); endif;
end;

function check_unvisited(e: local_edge_t): vertex_t;
begin
  if FAULT = 5 then return local_source(e); else return local_target(e); endif;
end;

function remote_source(e: remote_edge_t): vertex_t;
begin
  switch e
    case 0, 1: return 0;
    case 2: return 1;
    else return 5;
  end;
end;

function remote_target(e: remote_edge_t): vertex_t;
begin
  switch e
    case 0: return 3;
    case 1: return 4;
    case 2: return 5;
    else return 2;
  end;
end;

function sender(e: remote_edge_t): tile_t;
begin
  return tile_of(remote_source(e));
end;

function receiver(e: remote_edge_t): tile_t;
begin
  return tile_of(remote_target(e));
end;

function has_edge(p: vertex_t; v: vertex_t): boolean;
begin
  return (exists e: local_edge_t do local_source(e) = p & local_target(e) = v end)
       | (exists e: remote_edge_t do remote_source(e) = p & remote_target(e) = v end);
end;

-- OCCUPANCY

function buffer_used(t: tile_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: local_edge_t do
    if edge_tile(e) = t & (local_stage[e] = VisitProbe | local_stage[e] = CheckProbe) then
      n := n + 1;
    endif;
  end;
  for e: remote_edge_t do
    if receiver(e) = t & remote_stage[e] = InBuffer then
      n := n + 1;
    endif;
  end;
  return n;
end;

function probes_in(t: tile_t; stage: probe_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: local_edge_t do
    if edge_tile(e) = t & local_stage[e] = stage then
      n := n + 1;
    endif;
  end;
  return n;
end;

function outbound(t: tile_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: remote_edge_t do
    if sender(e) = t & remote_stage[e] = Outbound then
      n := n + 1;
    endif;
  end;
  return n;
end;

function undecided(t: tile_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: remote_edge_t do
    if receiver(e) = t & (remote_stage[e] = Accepted | remote_stage[e] = InBuffer) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function accepted(t: tile_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: remote_edge_t do
    if receiver(e) = t & remote_stage[e] = Accepted then
      n := n + 1;
    endif;
  end;
  return n;
end;

function records_in(t: tile_t; stage: record_t): count_t;
var n: count_t;
begin
  n := 0;
  for v: vertex_t do
    if tile_of(v) = t & record_stage[v] = stage then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Only the broken variant lets level done and swap done pass a partial beat.
function records_pending(t: tile_t): boolean;
begin
  return records_in(t, InFifo) + records_in(t, InPacker) > 0
       | (FAULT != 2 & records_in(t, InBeat) > 0)
       | tile[t].output_busy;
end;

function streams_finished(t: tile_t): boolean;
begin
  return (forall e: local_edge_t do edge_tile(e) != t | (!local_todo[e] & local_stage[e] = NoProbe) end)
       & (forall e: remote_edge_t do sender(e) != t | !remote_todo[e] end)
       & outbound(t) = 0;
end;

function tile_quiet(t: tile_t): boolean;
begin
  return streams_finished(t) & undecided(t) = 0 & !records_pending(t);
end;

-- CHECKS OF WHAT SOFTWARE SEES

procedure write_record(v: vertex_t; parent: vertex_t; depth: depth_t);
begin
  if written[v] > 0 then
    error "two records of one vertex";
  endif;
  if depth != distance(v) then
    error "record with a wrong depth";
  endif;
  if v = ROOT then
    if parent != ROOT then
      error "root record with a wrong parent";
    endif;
  elsif !has_edge(parent, v) | distance(parent) + 1 != depth then
    error "record with a parent that is no in-neighbor one level up";
  endif;
  written[v] := written[v] + 1;
end;

-- After the swap that ends level L the frontier is exactly depth L + 1 and every record up to it is written.
procedure check_level(level: depth_t);
begin
  for v: vertex_t do
    if frontier[v] != (distance(v) = level) then
      error "frontier after the swap is not the next BFS level";
    endif;
    if (written[v] = 1) != (distance(v) <= level) then
      error "records of the level are not all written at swap done";
    endif;
  end;
end;

-- BANK

procedure visit(v: vertex_t; parent: vertex_t);
var t: tile_t;
begin
  t := tile_of(v);
  if !visited[v] then
    if record_stage[v] != NoRecord | written[v] > 0 then
      error "a second record for one vertex";
    endif;
    visited[v] := true;
    next_frontier[v] := true;
    record_stage[v] := InFifo;
    record_parent[v] := parent;
    record_depth[v] := tile[t].level + 1;
    tile[t].found := tile[t].found + 1;
  endif;
end;

procedure reset_tile(t: tile_t);
begin
  tile[t].mode := InReset;
  tile[t].level := 0;
  tile[t].started := false;
  undefine tile[t].bottom_up;
  tile[t].level_done := false;
  tile[t].swap_done := false;
  tile[t].drain_done := false;
  tile[t].sent := 0;
  tile[t].received := 0;
  tile[t].found := 0;
  tile[t].probe_credits := BUFFER;
  tile[t].probe_credits_back := 0;
  tile[t].record_credits := RECORD_CREDITS;
  tile[t].record_credits_back := 0;
  tile[t].output_busy := false;
  tile[t].output_empty := 0;
  for e: local_edge_t do
    if edge_tile(e) = t then
      local_todo[e] := false;
      local_stage[e] := NoProbe;
    endif;
  end;
  for e: remote_edge_t do
    if sender(e) = t then
      remote_todo[e] := false;
    endif;
    if (sender(e) = t & remote_stage[e] = Outbound) | (receiver(e) = t & remote_stage[e] != Outbound) then
      remote_stage[e] := NoMessage;
      undefine remote_depth[e];
    endif;
  end;
  for v: vertex_t do
    if tile_of(v) = t then
      visited[v] := false;
      next_frontier[v] := false;
      frontier[v] := false;
      record_stage[v] := NoRecord;
      undefine record_parent[v];
      undefine record_depth[v];
    endif;
  end;
end;

procedure new_phase(p: phase_t);
begin
  phase := p;
  for t: tile_t do
    issued[t] := false;
    seen[t] := false;
  end;
  undefine sum_sent;
  undefine sum_received;
  undefine sum_found;
  undefine last_sent;
  undefine last_received;
  if p = CountStep | p = DrainCountStep then
    sum_sent := 0;
    sum_received := 0;
  endif;
  if p = FoundStep then
    sum_found := 0;
  endif;
end;

-- START STATE

startstate "power on"
begin
  for e: local_edge_t do
    local_stage[e] := NoProbe;
  end;
  for e: remote_edge_t do
    remote_stage[e] := NoMessage;
  end;
  for t: tile_t do
    tile[t].epoch := 0;
    reset_tile(t);
  end;
  for e: remote_edge_t do
    for s: epoch_t do
      network[e][s] := 0;
    end;
  end;
  for v: vertex_t do
    written[v] := 0;
  end;
  search := 0;
  search_level := 0;
  aborted := false;
  new_phase(ClearStep);
end;

-- TILE STREAMS

ruleset e: local_edge_t do
  rule "stream sends a local probe"
    tile[edge_tile(e)].mode = Running & local_todo[e] & tile[edge_tile(e)].probe_credits > 0
  ==>
  var t: tile_t;
  begin
    t := edge_tile(e);
    if local_stage[e] != NoProbe then
      error "probe of an earlier level still in flight";
    endif;
    local_todo[e] := false;
    tile[t].probe_credits := tile[t].probe_credits - 1;
    if tile[t].bottom_up then
      local_stage[e] := CheckProbe;
    else
      local_stage[e] := VisitProbe;
    endif;
    if buffer_used(t) > BUFFER then
      error "probe arrived at a full input buffer";
    endif;
  end;
end;

ruleset e: remote_edge_t do
  rule "stream queues a remote message"
    tile[sender(e)].mode = Running & remote_todo[e] & outbound(sender(e)) < ROUT_QUEUE
  ==>
  begin
    if remote_stage[e] != NoMessage then
      error "remote message of an earlier level still in flight";
    endif;
    remote_todo[e] := false;
    remote_stage[e] := Outbound;
    remote_depth[e] := tile[sender(e)].level + 1;
  end;

  rule "remote_out sends a message"
    remote_stage[e] = Outbound
  ==>
  var t: tile_t;
  begin
    t := sender(e);
    if network[e][tile[t].epoch] != 0 then
      error "one message sent twice";
    endif;
    network[e][tile[t].epoch] := remote_depth[e];
    remote_stage[e] := NoMessage;
    undefine remote_depth[e];
    tile[t].sent := tile[t].sent + 1;
  end;
end;

-- REMOTE_IN

-- A message deeper than the running level is held, as is every message while no level runs.
ruleset e: remote_edge_t; s: epoch_t do
  rule "remote_in accepts a message"
    network[e][s] != 0
    & (tile[receiver(e)].mode = Draining
       | (tile[receiver(e)].mode = Running
          & network[e][s] <= tile[receiver(e)].level + 1
          & accepted(receiver(e)) < RIN_QUEUE)
       | (FAULT = 8 & tile[receiver(e)].mode != InReset & accepted(receiver(e)) < RIN_QUEUE))
  ==>
  var t: tile_t;
  begin
    t := receiver(e);
    tile[t].received := tile[t].received + 1;
    if tile[t].mode != Draining then
      if s != tile[t].epoch then
        error "a message of an aborted search reached the next search";
      endif;
      if network[e][s] <= tile[t].level & FAULT != 8 then
        error "remote message of a finished level (remote error)";
      endif;
      if remote_stage[e] != NoMessage then
        error "remote message accepted twice";
      endif;
      remote_stage[e] := Accepted;
    endif;
    network[e][s] := 0;
  end;
end;

ruleset e: remote_edge_t do
  rule "feeder passes a remote VISIT to the crossbar"
    remote_stage[e] = Accepted & tile[receiver(e)].probe_credits > 0
  ==>
  var t: tile_t;
  begin
    t := receiver(e);
    tile[t].probe_credits := tile[t].probe_credits - 1;
    remote_stage[e] := InBuffer;
    if buffer_used(t) > BUFFER then
      error "probe arrived at a full input buffer";
    endif;
  end;
end;

-- BANK DECIDE

ruleset e: local_edge_t do
  rule "bank decides a VISIT"
    local_stage[e] = VisitProbe & records_in(edge_tile(e), InFifo) < RECORD_FIFO
  ==>
  var t: tile_t;
  begin
    t := edge_tile(e);
    if tile[t].bottom_up then
      error "VISIT of the local stream in a bottom-up level";
    endif;
    visit(local_target(e), local_source(e));
    local_stage[e] := NoProbe;
    tile[t].probe_credits_back := tile[t].probe_credits_back + 1;
  end;

  rule "bank decides a CHECK"
    local_stage[e] = CheckProbe & probes_in(edge_tile(e), ClaimOut) < CLAIM_QUEUE
  ==>
  var t: tile_t;
  begin
    t := edge_tile(e);
    if !tile[t].bottom_up then
      error "CHECK in a top-down level";
    endif;
    if frontier[check_frontier(e)] then
      local_stage[e] := ClaimOut;
    else
      local_stage[e] := NoProbe;
    endif;
    tile[t].probe_credits_back := tile[t].probe_credits_back + 1;
  end;

  -- The claim register also masks the rest of u's CHECKs in the streamer.
  rule "claim register steers a claim"
    local_stage[e] = ClaimOut & probes_in(edge_tile(e), ClaimIn) = 0
  ==>
  begin
    local_stage[e] := ClaimIn;
    for f: local_edge_t do
      if edge_tile(f) = edge_tile(e) & check_unvisited(f) = check_unvisited(e) then
        local_todo[f] := false;
      endif;
    end;
  end;

  rule "bank decides a claim"
    local_stage[e] = ClaimIn & records_in(edge_tile(e), InFifo) < RECORD_FIFO
  ==>
  begin
    if !tile[edge_tile(e)].bottom_up then
      error "claim in a top-down level";
    endif;
    visit(check_unvisited(e), check_frontier(e));
    local_stage[e] := NoProbe;
  end;
end;

ruleset e: remote_edge_t do
  rule "bank decides a remote VISIT"
    remote_stage[e] = InBuffer & records_in(receiver(e), InFifo) < RECORD_FIFO
  ==>
  var t: tile_t;
  begin
    t := receiver(e);
    visit(remote_target(e), remote_source(e));
    remote_stage[e] := NoMessage;
    tile[t].probe_credits_back := tile[t].probe_credits_back + 1;
  end;
end;

-- CREDITS

ruleset t: tile_t do
  rule "probe credit returns"
    tile[t].probe_credits_back > 0
  ==>
  begin
    if tile[t].probe_credits = BUFFER then
      error "probe credit beyond the buffer";
    endif;
    tile[t].probe_credits_back := tile[t].probe_credits_back - 1;
    tile[t].probe_credits := tile[t].probe_credits + 1;
  end;

  rule "record credit returns"
    tile[t].record_credits_back > 0
  ==>
  begin
    if tile[t].record_credits = RECORD_CREDITS then
      error "record credit beyond the packer";
    endif;
    tile[t].record_credits_back := tile[t].record_credits_back - 1;
    tile[t].record_credits := tile[t].record_credits + 1;
  end;
end;

-- RECORDS

ruleset v: vertex_t do
  rule "bank sends a record"
    record_stage[v] = InFifo & tile[tile_of(v)].record_credits > 0
  ==>
  var t: tile_t;
  begin
    t := tile_of(v);
    tile[t].record_credits := tile[t].record_credits - 1;
    record_stage[v] := InPacker;
    if records_in(t, InPacker) > RECORD_CREDITS then
      error "record arrived at a full packer";
    endif;
  end;

  rule "packer puts a record in its beat"
    record_stage[v] = InPacker & records_in(tile_of(v), InBeat) < BEAT
  ==>
  var t: tile_t;
  begin
    t := tile_of(v);
    record_stage[v] := InBeat;
    tile[t].record_credits_back := tile[t].record_credits_back + 1;
  end;
end;

ruleset t: tile_t do
  -- A partial beat also leaves after the packer's timeout, at any time.
  rule "packer sends its beat"
    records_in(t, InBeat) > 0 & !tile[t].output_busy
  ==>
  begin
    tile[t].output_empty := BEAT - records_in(t, InBeat);
    for v: vertex_t do
      if tile_of(v) = t & record_stage[v] = InBeat then
        record_stage[v] := InOutput;
      endif;
    end;
    tile[t].output_busy := true;
  end;

  -- An unused slot is all zero, which without the valid bit reads as the root's record.
  rule "record port writes a beat"
    tile[t].output_busy
  ==>
  begin
    for v: vertex_t do
      if tile_of(v) = t & record_stage[v] = InOutput then
        write_record(v, record_parent[v], record_depth[v]);
        record_stage[v] := NoRecord;
        undefine record_parent[v];
        undefine record_depth[v];
      endif;
    end;
    if FAULT = 1 & tile[t].output_empty > 0 then
      write_record(0, 0, 0);
    endif;
    tile[t].output_busy := false;
    tile[t].output_empty := 0;
  end;
end;

-- TILE CONTROL

ruleset t: tile_t do
  rule "tile reports level done"
    tile[t].mode = Running & !tile[t].level_done & tile_quiet(t)
  ==>
  begin
    tile[t].level_done := true;
  end;

  rule "tile finishes a swap"
    tile[t].mode = Swapping
    & (FAULT = 4 | undecided(t) = 0)
    & !records_pending(t)
  ==>
  begin
    for v: vertex_t do
      if tile_of(v) = t then
        frontier[v] := next_frontier[v];
        next_frontier[v] := false;
      endif;
    end;
    if tile[t].started | FAULT = 9 then
      tile[t].level := tile[t].level + 1;
    endif;
    tile[t].started := false;
    if FAULT = 6 then
      tile[t].found := 0;
    endif;
    undefine tile[t].bottom_up;
    tile[t].swap_done := true;
    tile[t].mode := Idle;
  end;

  rule "tile finishes a drain"
    tile[t].mode = Draining & !tile[t].drain_done & outbound(t) = 0 & !tile[t].output_busy
  ==>
  begin
    tile[t].drain_done := true;
  end;
end;

-- SOFTWARE

ruleset t: tile_t; bottom_up: boolean do
  rule "software writes a command"
    !issued[t]
    & (phase = ClearStep | phase = SeedStep | phase = SeedSwapStep | phase = SwapStep | phase = DrainStep
       | (phase = StartStep & tile[t].mode = Idle))
    & (bottom_up = false | phase = StartStep)
  ==>
  begin
    issued[t] := true;
    switch phase
      case ClearStep:
        reset_tile(t);
        tile[t].epoch := search;
        tile[t].mode := Idle;
      case SeedStep:
        if tile_of(ROOT) = t then
          visited[ROOT] := true;
          next_frontier[ROOT] := true;
          record_stage[ROOT] := InFifo;
          record_parent[ROOT] := ROOT;
          record_depth[ROOT] := 0;
          tile[t].found := 1;
        endif;
      case SeedSwapStep, SwapStep:
        tile[t].swap_done := false;
        tile[t].level_done := false;
        tile[t].mode := Swapping;
      case StartStep:
        tile[t].mode := Running;
        tile[t].started := true;
        tile[t].bottom_up := bottom_up;
        tile[t].level_done := false;
        tile[t].swap_done := false;
        if FAULT = 7 then
          tile[t].sent := 0;
          tile[t].received := 0;
        endif;
        tile[t].found := 0;
        for e: local_edge_t do
          if edge_tile(e) = t then
            if bottom_up then
              local_todo[e] := !visited[check_unvisited(e)];
            else
              local_todo[e] := frontier[local_source(e)];
            endif;
          endif;
        end;
        for e: remote_edge_t do
          if sender(e) = t then
            remote_todo[e] := frontier[remote_source(e)];
          endif;
        end;
      case DrainStep:
        tile[t].mode := Draining;
        tile[t].drain_done := false;
        for e: local_edge_t do
          if edge_tile(e) = t then
            local_todo[e] := false;
          endif;
        end;
        for e: remote_edge_t do
          if sender(e) = t then
            remote_todo[e] := false;
          endif;
        end;
    end;
  end;
end;

ruleset t: tile_t do
  rule "software reads a tile's status"
    !seen[t]
    & ((phase = DoneStep & tile[t].level_done)
       | ((phase = SeedSwapStep | phase = SwapStep) & issued[t] & tile[t].swap_done)
       | (phase = DrainDoneStep & tile[t].drain_done)
       | phase = CountStep | phase = DrainCountStep | phase = FoundStep)
  ==>
  begin
    seen[t] := true;
    if phase = CountStep | phase = DrainCountStep then
      sum_sent := sum_sent + tile[t].sent;
      sum_received := sum_received + tile[t].received;
    endif;
    if phase = FoundStep then
      sum_found := sum_found + tile[t].found;
    endif;
  end;
end;

function total_sent(): count_t;
var n: count_t;
begin
  n := 0;
  for t: tile_t do
    n := n + tile[t].sent;
  end;
  return n;
end;

function total_received(): count_t;
var n: count_t;
begin
  n := 0;
  for t: tile_t do
    n := n + tile[t].received;
  end;
  return n;
end;

procedure retry(p: phase_t);
var sent: count_t;
var received: count_t;
begin
  sent := sum_sent;
  received := sum_received;
  new_phase(p);
  last_sent := sent;
  last_received := received;
end;

-- Software reads the counters again only after one of them has moved, so sums that never agree end in a deadlock.
rule "software reads the counters again"
  (phase = RetryStep | phase = DrainRetryStep)
  & (total_sent() != last_sent | total_received() != last_received)
==>
begin
  if phase = RetryStep then
    new_phase(DoneStep);
  else
    new_phase(DrainDoneStep);
  endif;
end;

rule "software moves to its next step"
  phase != Finished & phase != RetryStep & phase != DrainRetryStep
  & (forall t: tile_t do (phase = ClearStep | phase = SeedStep | phase = StartStep | phase = DrainStep) & issued[t]
                         | seen[t] end)
==>
begin
  switch phase
    case ClearStep:
      for v: vertex_t do
        written[v] := 0;
      end;
      new_phase(SeedStep);
    case SeedStep:
      new_phase(SeedSwapStep);
    case SeedSwapStep:
      search_level := 0;
      check_level(0);
      new_phase(StartStep);
    case StartStep:
      new_phase(DoneStep);
    case DoneStep:
      new_phase(CountStep);
    case CountStep:
      if sum_sent != sum_received then
        retry(RetryStep);
      elsif FAULT = 6 then
        new_phase(FoundStep);
      else
        new_phase(SwapStep);
      endif;
    case SwapStep:
      search_level := search_level + 1;
      check_level(search_level);
      if FAULT = 6 then
        new_phase(StartStep);
      else
        new_phase(FoundStep);
      endif;
    case FoundStep:
      if sum_found != 0 then
        if FAULT = 6 then
          new_phase(SwapStep);
        else
          new_phase(StartStep);
        endif;
      else
        for v: vertex_t do
          if written[v] != 1 then
            error "search ended without every vertex's record";
          endif;
        end;
        for e: remote_edge_t do
          for s: epoch_t do
            if network[e][s] != 0 then
              error "search ended with a message in the network";
            endif;
          end;
        end;
        new_phase(Finished);
      endif;
    case DrainStep:
      new_phase(DrainDoneStep);
    case DrainDoneStep:
      new_phase(DrainCountStep);
    case DrainCountStep:
      if sum_sent != sum_received & FAULT != 3 then
        retry(DrainRetryStep);
      else
        for t: tile_t do
          reset_tile(t);
        end;
        search := 1;
        new_phase(ClearStep);
      endif;
  end;
end;

rule "software aborts the search"
  search = 0 & !aborted
  & (phase = StartStep | phase = DoneStep | phase = CountStep | phase = SwapStep | phase = FoundStep)
==>
begin
  aborted := true;
  new_phase(DrainStep);
end;

rule "search is over"
  phase = Finished
==>
begin
end;

-- PROPERTIES

invariant "crossbar credits are conserved"
  forall t: tile_t do
    tile[t].probe_credits + tile[t].probe_credits_back + buffer_used(t) = BUFFER
  end;

invariant "record credits are conserved"
  forall t: tile_t do
    tile[t].record_credits + tile[t].record_credits_back + records_in(t, InPacker) = RECORD_CREDITS
  end;

-- COVERAGE

cover "two local VISITs of d"
  local_stage[1] = VisitProbe & local_stage[2] = VisitProbe;

cover "a local and a remote VISIT of d"
  (local_stage[1] = VisitProbe | local_stage[2] = VisitProbe) & remote_stage[2] = InBuffer;

cover "two claims of d in flight"
  local_stage[1] = ClaimIn & local_stage[2] = ClaimOut;

cover "a claim and a remote VISIT of d"
  (local_stage[1] = ClaimIn | local_stage[2] = ClaimIn) & remote_stage[2] = InBuffer;

cover "a message waits for the level that it belongs to"
  exists e: remote_edge_t do
    network[e][search] > 0 & tile[receiver(e)].mode = Idle
  end;

cover "a message accepted after its tile reported level done"
  exists e: remote_edge_t do
    remote_stage[e] = Accepted & tile[receiver(e)].level_done
  end;

cover "a partial beat on the record port"
  exists t: tile_t do tile[t].output_empty > 0 end;

cover "a drain with a message in the network"
  phase = DrainDoneStep & exists e: remote_edge_t do network[e][0] > 0 end;

cover "search finished without an abort"
  phase = Finished & search = 0;

cover "search finished after an aborted one"
  phase = Finished & search = 1;
