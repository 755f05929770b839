-- Core buffer ownership, cycle by cycle

-- Three CTUs. CTU c needs column groups c and c+1 of each list, so the three
-- ring slots of a list hold the windows of exactly two CTUs. CTU 0 carries
-- jobs 0 and 1, CTU 1 job 2 and CTU 2 job 3. Each group has PAGES pages of
-- one tile. The first WHOLE_JOBS of jobs 2 and 0 are large CUs whose target
-- fills a group's whole buffer, and the others need one page.
const
  CTUS: 3;
  GROUPS_SENT: 4;
  SLOTS: 3;
  BUFFERS: 2;
  JOBS: 4;
  CONTEXTS: 4;
  PAGES: 2;
  WHOLE_JOBS: 2;
  -- contexts of a whole-buffer job and of a one-page job of CTU 0
  WHOLE_CONTEXTS: 2;
  PART_CONTEXTS: 1;
  MAX_PASSES: 4;
  -- tile counts wrap after four whole buffers, the RTL's 12-bit ones after eight
  COUNT_WRAP: 4 * PAGES;
  QUEUE_DEPTH: CONTEXTS;
  -- the host may hold back a packet
  HOST_PACING: false;
  -- cycles that a build may wait for its first original tile
  ORIGINAL_WAIT: 2;
  CHECK_LIVENESS: true;

  -- set to false to replay the page deadlock
  RELEASE_AT_DECISION: true;
  -- set to false to free a finished CTU ahead of an older one
  FREE_CTUS_IN_ORDER: true;
  -- set to false to let a whole-buffer build run ahead of the marked read
  TRAIL_BUILDS: true;
  -- set to false to hand a marked buffer to a request for fewer pages
  HAND_OVER_WHOLE_ONLY: true;

type
  ctu_t: 0..CTUS-1;
  ctux_t: 0..CTUS;
  wgroup_t: 0..GROUPS_SENT-1;
  wgroupx_t: -1..GROUPS_SENT-1;
  job_t: 0..JOBS-1;
  jobx_t: -1..JOBS-1;
  ctx_t: 0..CONTEXTS-1;
  ctxx_t: -1..CONTEXTS-1;
  index_t: 0..1;
  list_t: 0..1;
  page_t: 0..PAGES-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  bufferx_t: -1..BUFFERS-1;
  pass_t: 0..MAX_PASSES;
  step_t: 0..1;
  tally_t: 0..COUNT_WRAP-1;
  mark_t: 0..3;
  count_t: 0..7;
  depth_t: 0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  -- results of group 0 and 1, grants of group 0 and 1, new contexts
  source_t: 0..4;

  packet_kind_t: enum { P_GROUP, P_CTU, P_JOB, P_END };
  packet_t: record
    valid: boolean;
    kind: packet_kind_t;
    list: list_t;
    id: 0..GROUPS_SENT-1;
  end;

  slot_state_t: enum { S_FREE, S_LOADING, S_LOADED };
  slot_entry_t: record
    state: slot_state_t;
    group: wgroup_t;
  end;

  buffer_state_t: enum { B_FREE, B_LOADING, B_OPEN, B_CLOSED };
  buffer_entry_t: record
    state: buffer_state_t;
    ctu: ctu_t;
    outstanding: 0..2;
  end;

  job_state_t: enum { J_NONE, J_WAITING, J_RUNNING, J_DONE };

  -- Step 0 stands for the integer and half steps, step 1 for the quarter
  -- step. A context has one event at the engine or one command in the
  -- groups at a time, and its state names which.
  ctx_state_t: enum { X_FREE, X_NEW, X_WAIT_PAGES, X_GRANTED, X_BUILD, X_BUILT,
                      X_STEP, X_STEPPED };
  ctx_entry_t: record
    state: ctx_state_t;
    job: job_t;
    index: index_t;
    pass: pass_t;
    step: step_t;
    stay: boolean;
    holding_old: boolean;
    page: page_t;
    trail: boolean;
    trail_start: tally_t;
  end;

  -- a built tile waits here for its pass's last read
  target_entry_t: record
    ctx: ctxx_t;
    pass: pass_t;
  end;

  queue_t: record
    entry: array [position_t] of ctxx_t;
    count: depth_t;
  end;

  -- what the registered units of a group see at the start of a cycle
  start_t: record
    oldest: ctxx_t;
    incoming: ctxx_t;
    step_pending: ctxx_t;
    build_pending: ctxx_t;
    commands: depth_t;
    granted: ctxx_t;
    results: depth_t;
  end;

  step_walk_t: record
    ctx: ctxx_t;
    tile: page_t;
    second: boolean;
  end;

  build_walk_t: record
    ctx: ctxx_t;
    tile: page_t;
    trail: boolean;
    start: tally_t;
    waited: 0..ORIGINAL_WAIT;
  end;

var
  -- host and receive queue
  h_ctu: ctux_t;
  h_list: list_t;
  h_group_high: array [list_t] of wgroupx_t;
  h_next: packet_kind_t;
  h_job: 0..JOBS;
  h_sent_groups: array [list_t] of count_t;
  h_sent_ctus: count_t;
  rxq: packet_t;

  -- link writer
  writer_busy: boolean;
  writer_kind: packet_kind_t;
  writer_list: list_t;
  writer_slot: slot_t;
  writer_buffer: buffer_t;
  open_buffer: bufferx_t;

  -- core control tables
  slot: array [list_t] of array [slot_t] of slot_entry_t;
  buffer: array [buffer_t] of buffer_entry_t;
  job: array [job_t] of job_state_t;
  job_left: array [job_t] of 0..2;
  job_buffer: array [job_t] of buffer_t;
  ctx: array [ctx_t] of ctx_entry_t;
  page: array [list_t] of array [page_t] of ctxx_t;
  freed_groups: count_t;
  freed_ctus: count_t;

  -- hand-over state of the engine, the page allocators and the groups
  trail_known: array [list_t] of boolean;
  trail_issued: array [list_t] of mark_t;
  trail_start: array [list_t] of tally_t;
  request: array [list_t] of ctxx_t;
  granted: array [list_t] of ctxx_t;
  trailing: array [list_t] of boolean;
  handed: array [list_t] of boolean;
  passed: array [list_t] of tally_t;

  -- engine queues and the groups' command and result paths
  commands: array [list_t] of queue_t;
  results: array [list_t] of queue_t;
  incoming: array [list_t] of ctxx_t;
  step_pending: array [list_t] of ctxx_t;
  build_pending: array [list_t] of ctxx_t;

  -- groups
  target: array [list_t] of array [page_t] of target_entry_t;
  step_walk: array [list_t] of step_walk_t;
  build_walk: array [list_t] of build_walk_t;

-- geometry

function whole(j: job_t): boolean;
begin
  return (j = 2 & WHOLE_JOBS >= 1) | (j = 0 & WHOLE_JOBS >= 2);
end;

function need(j: job_t): count_t;
begin
  if whole(j) then return PAGES; else return 1; end;
end;

function contexts_of(j: job_t): count_t;
begin
  if whole(j) then return WHOLE_CONTEXTS; end;
  if j <= 1 then return PART_CONTEXTS; end;
  return 1;
end;

-- pass p moves list p % 2 (pass 1 list 1), so its target sits in that group
function target_list(p: pass_t): list_t;
begin
  if p % 2 = 1 then return 1; else return 0; end;
end;

function ctu_of(j: job_t): ctu_t;
begin
  if j <= 1 then return 0; else return j - 1; end;
end;

-- contexts are started in job order, and in index order within a job
function older(k: ctx_t; m: ctx_t): boolean;
begin
  return ctx[k].job < ctx[m].job | (ctx[k].job = ctx[m].job & ctx[k].index < ctx[m].index);
end;

-- queues

procedure push(var queue: queue_t; k: ctx_t);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.entry[queue.count] := k;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for n: position_t do
    if n < QUEUE_DEPTH - 1 then queue.entry[n] := queue.entry[n + 1]; end;
  end;
  queue.entry[QUEUE_DEPTH - 1] := -1;
  queue.count := queue.count - 1;
end;

-- reads

procedure check_window(l: list_t; c: ctu_t);
var s: slot_t;
begin
  for g := c to c + 1 do
    s := g % SLOTS;
    assert slot[l][s].state = S_LOADED & slot[l][s].group = g "window read of a slot that does not hold its group";
  end;
end;

procedure check_ctu_buffer(j: job_t);
var b: buffer_t;
begin
  b := job_buffer[j];
  assert (buffer[b].state = B_OPEN | buffer[b].state = B_CLOSED) & buffer[b].ctu = ctu_of(j)
         "CTU buffer read does not hold the job's CTU";
end;

procedure check_target(l: list_t; k: ctx_t; q: page_t);
begin
  assert target[l][q].ctx = k "step reads a tile not built for its context";
  assert target[l][q].pass = ctx[k].pass "step reads a tile built for another pass";
end;

-- Context k still reads page q of group l if a step of its pass is owed,
-- queued or running and has not yet made its last read of that page.
function reads_later(k: ctx_t; l: list_t; q: page_t): boolean;
var owed: boolean;
begin
  switch ctx[k].state
  case X_BUILT, X_STEP:
    owed := true;
  case X_STEPPED:
    owed := ctx[k].step = 0;
  else
    owed := false;
  end;
  if !owed | target_list(ctx[k].pass) != l then return false; end;
  if q < ctx[k].page | q >= ctx[k].page + need(ctx[k].job) then return false; end;
  if ctx[k].state != X_STEP | ctx[k].step = 0 | step_walk[l].ctx != k then return true; end;
  return step_walk[l].tile <= q - ctx[k].page;
end;

-- page bookkeeping

function free_pages(l: list_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: page_t do
    if page[l][q] = -1 then n := n + 1; end;
  end;
  return n;
end;

function held_pages(l: list_t; k: ctx_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: page_t do
    if page[l][q] = k then n := n + 1; end;
  end;
  return n;
end;

procedure release_pages(l: list_t; k: ctx_t);
begin
  assert held_pages(l, k) = need(ctx[k].job) "pages released that their context does not hold";
  for q: page_t do
    if page[l][q] = k then page[l][q] := -1; end;
  end;
end;

-- A whole buffer handed over behind its last read already belongs to the
-- next context, so the marked pass's release is dropped.
procedure release_target(l: list_t; k: ctx_t);
begin
  if whole(ctx[k].job) then
    if !handed[l] then release_pages(l, k); end;
    handed[l] := false;
    trailing[l] := false;
  else
    release_pages(l, k);
  end;
end;

-- tile t of a trailing build waits until the other group's count, less the
-- count at which the marked step started, exceeds t as a signed difference
function trail_clear(l: list_t; count: tally_t): boolean;
var distance: tally_t;
begin
  if !build_walk[l].trail then return true; end;
  distance := (count + COUNT_WRAP - build_walk[l].start) % COUNT_WRAP;
  return distance < COUNT_WRAP / 2 & distance > build_walk[l].tile;
end;

-- the oldest new context, or else the oldest context waiting for group l
-- that the allocator does not hold
function oldest(new: boolean; l: list_t): ctxx_t;
var found: ctxx_t;
    candidate: boolean;
begin
  found := -1;
  for k: ctx_t do
    if new then
      candidate := ctx[k].state = X_NEW;
    else
      candidate := ctx[k].state = X_WAIT_PAGES & k != request[l] & target_list(ctx[k].pass) = l;
    end;
    if candidate then
      if found = -1 then
        found := k;
      elsif older(k, found) then
        found := k;
      end;
    end;
  end;
  return found;
end;

-- the engine takes one event a cycle, from any source with one waiting
function source_ready(s: source_t): boolean;
begin
  switch s
  case 0, 1:
    return results[s].count > 0;
  case 2, 3:
    return granted[s - 2] != -1;
  else
    return oldest(true, 0) != -1;
  end;
end;

function engine_pick(s: source_t): boolean;
begin
  if source_ready(s) then return true; end;
  if s != 0 then return false; end;
  for n: source_t do
    if source_ready(n) then return false; end;
  end;
  return true;
end;

-- an outcome matters only for a decision that may go on
function decides(s: source_t): boolean;
var k: ctx_t;
begin
  if s > 1 | !source_ready(s) then return false; end;
  k := results[s].entry[0];
  return ctx[k].state = X_STEPPED & ctx[k].step = 1 & ctx[k].pass < MAX_PASSES;
end;

-- a build waits for its first original only while it could read
function may_wait(l: list_t): boolean;
begin
  return build_walk[l].ctx != -1 & build_walk[l].tile = 0 & build_walk[l].waited < ORIGINAL_WAIT;
end;

function host_can_send(): boolean;
begin
  if rxq.valid | h_ctu = CTUS then return false; end;
  if h_next = P_GROUP then return h_sent_groups[h_list] - freed_groups < SLOTS; end;
  if h_next = P_CTU then return h_sent_ctus - freed_ctus < BUFFERS; end;
  return true;
end;

function all_done(): boolean;
begin
  for j: job_t do
    if job[j] != J_DONE then return false; end;
  end;
  for b: buffer_t do
    if buffer[b].state != B_FREE then return false; end;
  end;
  return h_ctu = CTUS;
end;

function older_buffer_held(b: buffer_t): boolean;
begin
  for m: buffer_t do
    if m != b & buffer[m].state != B_FREE then
      if buffer[m].ctu < buffer[b].ctu then return true; end;
    end;
  end;
  return false;
end;

procedure reset_all();
begin
  h_ctu := 0;
  h_list := 0;
  h_next := P_GROUP;
  h_job := 0;
  h_sent_ctus := 0;
  undefine rxq;
  rxq.valid := false;

  writer_busy := false;
  undefine writer_kind;
  undefine writer_list;
  undefine writer_slot;
  undefine writer_buffer;
  open_buffer := -1;

  undefine slot;
  undefine buffer;
  for b: buffer_t do buffer[b].state := B_FREE; end;
  undefine job_left;
  for j: job_t do job[j] := J_NONE; end;
  undefine job_buffer;
  undefine ctx;
  for k: ctx_t do ctx[k].state := X_FREE; end;
  freed_groups := 0;
  freed_ctus := 0;

  undefine target;
  undefine step_walk;
  undefine build_walk;
  undefine trail_start;
  for l: list_t do
    h_group_high[l] := -1;
    h_sent_groups[l] := 0;
    for s: slot_t do slot[l][s].state := S_FREE; end;
    for q: page_t do
      page[l][q] := -1;
      target[l][q].ctx := -1;
    end;
    trail_known[l] := false;
    trail_issued[l] := 0;
    request[l] := -1;
    granted[l] := -1;
    trailing[l] := false;
    handed[l] := false;
    passed[l] := 0;
    for n: position_t do
      commands[l].entry[n] := -1;
      results[l].entry[n] := -1;
    end;
    commands[l].count := 0;
    results[l].count := 0;
    incoming[l] := -1;
    step_pending[l] := -1;
    build_pending[l] := -1;
    step_walk[l].ctx := -1;
    build_walk[l].ctx := -1;
  end;
end;

startstate
begin
  reset_all();
end;

-- One clock cycle. The choices are the host's pacing, the event that the
-- engine takes, a pass's outcome, and whether each build still waits for
-- its first original tile.
ruleset send: boolean; source: source_t; moved: boolean; wait0: boolean; wait1: boolean do
rule "clock"
  (send = host_can_send() | HOST_PACING & !send) & engine_pick(source) & (!moved | decides(source)) &
  (!wait0 | may_wait(0)) & (!wait1 | may_wait(1)) &
  !all_done()
==>
var count: array [list_t] of tally_t;
    waiting: array [list_t] of boolean;
    read_last: array [list_t] of array [page_t] of boolean;
    step_port: array [list_t] of boolean;
    at_start: array [list_t] of start_t;
    dispatched: boolean;
    can_read: boolean;
    paused: boolean;
    stop: boolean;
    k: ctxx_t;
    m: ctxx_t;
    g: list_t;
    j: job_t;
    b: bufferx_t;
    s: slot_t;
    p: pass_t;
    q: page_t;
    c: ctu_t;
    first_job: jobx_t;
    free_count: count_t;
    freed_any: boolean;
begin
  waiting[0] := wait0;
  waiting[1] := wait1;

  -- keep what the registered units see at the start of the cycle
  for l: list_t do
    count[l] := passed[l];
    at_start[l].oldest := oldest(false, l);
    at_start[l].incoming := incoming[l];
    at_start[l].step_pending := step_pending[l];
    at_start[l].build_pending := build_pending[l];
    at_start[l].commands := commands[l].count;
    at_start[l].granted := granted[l];
    at_start[l].results := results[l].count;
    for t: page_t do read_last[l][t] := false; end;
  end;

  -- grant the request that each allocator holds
  -- Pages freed in this cycle are granted from the next, because the
  -- allocator registers its free blocks. A grant waits while the engine
  -- still holds the last one.
  for l: list_t do
    m := request[l];
    if m != -1 & granted[l] = -1 then
      if free_pages(l) < need(ctx[m].job) &
         !(trailing[l] & (whole(ctx[m].job) | !HAND_OVER_WHOLE_ONLY)) then
        m := -1;
      end;
    else
      m := -1;
    end;
    if m != -1 then
      j := ctx[m].job;
      if free_pages(l) >= need(j) then
        q := PAGES - 1;
        for t: page_t do
          if page[l][PAGES - 1 - t] = -1 then q := PAGES - 1 - t; end;
        end;
        for t: page_t do
          if t < need(j) then page[l][q + t] := m; end;
        end;
      else
        -- hand the buffer over behind the marked read, at page 0
        assert free_pages(l) = 0 "whole buffer handed over while pages are free";
        q := 0;
        for t: page_t do
          if t < need(j) then page[l][t] := m; end;
        end;
        handed[l] := true;
        trailing[l] := false;
      end;
      ctx[m].page := q;
      ctx[m].state := X_GRANTED;
      granted[l] := m;
      request[l] := -1;
    end;
  end;

  -- walk the steps
  -- Integer and half steps read the window and the target once per tile. A
  -- quarter step gives each tile a second slot that reads only the target,
  -- and that slot is the tile's last read. A finished step queues its result.
  for l: list_t do
    step_port[l] := false;
    k := step_walk[l].ctx;
    if k != -1 then
      j := ctx[k].job;
      paused := false;
      if ctx[k].step = 0 & build_walk[l].ctx != -1 then
        paused := whole(ctx[build_walk[l].ctx].job) & trail_clear(l, count[1 - l]) &
                  !(waiting[l] & may_wait(l));
      end;
      if !paused then
        q := ctx[k].page + step_walk[l].tile;
        check_target(l, k, q);
        if ctx[k].step = 0 | !step_walk[l].second then
          check_window(l, ctu_of(j));
          step_port[l] := true;
        end;
        if ctx[k].step = 1 & !step_walk[l].second then
          step_walk[l].second := true;
        else
          if ctx[k].step = 1 then
            read_last[l][q] := true;
            if whole(j) then passed[l] := (passed[l] + 1) % COUNT_WRAP; end;
          end;
          step_walk[l].second := false;
          if step_walk[l].tile = need(j) - 1 then
            undefine step_walk[l];
            step_walk[l].ctx := -1;
            ctx[k].state := X_STEPPED;
            push(results[l], k);
          else
            step_walk[l].tile := step_walk[l].tile + 1;
          end;
        end;
      end;
    end;
  end;

  -- walk the builds in the slots that the steps leave free
  -- A build writes its tile in the cycle it reads the window, which is
  -- earlier than the RTL's landing and so the stricter case for its checks.
  for l: list_t do
    k := build_walk[l].ctx;
    if k != -1 then
      can_read := !step_port[l] & trail_clear(l, count[1 - l]) & !(waiting[l] & may_wait(l));
      if waiting[l] & may_wait(l) then build_walk[l].waited := build_walk[l].waited + 1; end;
      if can_read then
        j := ctx[k].job;
        p := ctx[k].pass;
        check_window(l, ctu_of(j));
        check_ctu_buffer(j);
        q := ctx[k].page + build_walk[l].tile;
        assert page[1 - l][q] = k "build writes a page that its context does not hold";
        assert target[1 - l][q].ctx = -1 "target tile built again before its last read";
        -- a last read in this cycle still counts, as the RTL's memory
        -- returns an undefined word when a read meets a write
        for n: ctx_t do
          if n != k then
            assert !read_last[1 - l][q] & !reads_later(n, 1 - l, q)
                   "build writes a page that a queued or running step still reads";
          end;
        end;
        target[1 - l][q].ctx := k;
        target[1 - l][q].pass := p;
        if build_walk[l].tile = need(j) - 1 then
          undefine build_walk[l];
          build_walk[l].ctx := -1;
          if ctx[k].holding_old then
            release_target(l, k);
            ctx[k].holding_old := false;
          end;
          ctx[k].state := X_BUILT;
          push(results[l], k);
        else
          build_walk[l].tile := build_walk[l].tile + 1;
        end;
      end;
    end;
  end;

  -- retire the tiles whose last read has passed
  for l: list_t do
    for t: page_t do
      if read_last[l][t] then
        undefine target[l][t];
        target[l][t].ctx := -1;
      end;
    end;
  end;

  -- load the idle walks from their pending registers
  for l: list_t do
    k := at_start[l].step_pending;
    if k != -1 & step_walk[l].ctx = -1 then
      step_walk[l].ctx := k;
      step_walk[l].tile := 0;
      step_walk[l].second := false;
      step_pending[l] := -1;
    end;
    k := at_start[l].build_pending;
    if k != -1 & build_walk[l].ctx = -1 then
      build_walk[l].ctx := k;
      build_walk[l].tile := 0;
      build_walk[l].waited := 0;
      build_walk[l].trail := ctx[k].trail;
      if ctx[k].trail then build_walk[l].start := ctx[k].trail_start; end;
      build_pending[l] := -1;
    end;
  end;

  -- move the command register on to the step or build register, and take
  -- the next command from the engine's queue
  for l: list_t do
    dispatched := false;
    k := at_start[l].incoming;
    if k != -1 then
      if ctx[k].state = X_STEP & at_start[l].step_pending = -1 then
        step_pending[l] := k;
        dispatched := true;
      elsif ctx[k].state = X_BUILD & at_start[l].build_pending = -1 then
        build_pending[l] := k;
        dispatched := true;
      end;
      if dispatched then incoming[l] := -1; end;
    end;
    if (k = -1 | dispatched) & at_start[l].commands > 0 then
      incoming[l] := commands[l].entry[0];
      pop(commands[l]);
    end;
  end;

  -- take one event into the engine and act on it
  if source <= 1 then
    if at_start[source].results > 0 then
      g := source;
      k := results[g].entry[0];
      pop(results[g]);
      j := ctx[k].job;
      p := ctx[k].pass;
      if ctx[k].state = X_BUILT then
        -- start the pass on the target's group
        ctx[k].step := 0;
        ctx[k].state := X_STEP;
        push(commands[target_list(p)], k);
      elsif ctx[k].step = 0 then
        -- queue the quarter step, marked as the last read of a whole buffer
        ctx[k].step := 1;
        ctx[k].state := X_STEP;
        push(commands[g], k);
        if whole(j) then
          assert !trailing[g] & !handed[g] & held_pages(g, k) = PAGES "last read marked on a buffer not held whole";
          trailing[g] := true;
          trail_known[g] := true;
          trail_start[g] := trail_issued[g] * PAGES;
          trail_issued[g] := (trail_issued[g] + 1) % 4;
        end;
      else
        stop := (!moved & ctx[k].stay) | p = MAX_PASSES;
        if stop then
          release_target(g, k);
          for l: list_t do
            assert held_pages(l, k) = 0 "context ends holding pages";
          end;
          job_left[j] := job_left[j] - 1;
          if job_left[j] = 0 then
            job[j] := J_DONE;
            b := job_buffer[j];
            buffer[b].outstanding := buffer[b].outstanding - 1;
            undefine job_buffer[j];
            undefine job_left[j];
          end;
          undefine ctx[k];
          ctx[k].state := X_FREE;
        else
          ctx[k].stay := !moved;
          if RELEASE_AT_DECISION then
            release_target(g, k);
          else
            ctx[k].holding_old := true;
          end;
          ctx[k].pass := p + 1;
          undefine ctx[k].step;
          undefine ctx[k].page;
          ctx[k].state := X_WAIT_PAGES;
        end;
      end;
    end;
  elsif source <= 3 then
    -- build the granted target with the other group
    g := source - 2;
    k := at_start[g].granted;
    ctx[k].trail := TRAIL_BUILDS & whole(ctx[k].job) & trail_known[g];
    if ctx[k].trail then ctx[k].trail_start := trail_start[g]; end;
    ctx[k].state := X_BUILD;
    push(commands[1 - g], k);
    granted[g] := -1;
  else
    -- start the context and ask for a target in group 1
    k := oldest(true, 0);
    ctx[k].state := X_WAIT_PAGES;
  end;

  -- free CTUs in arrival order with the groups no held or later CTU needs
  freed_any := true;
  while freed_any do
    freed_any := false;
    for n: buffer_t do
      if buffer[n].state = B_CLOSED & buffer[n].outstanding = 0 &
         (!FREE_CTUS_IN_ORDER | !older_buffer_held(n)) then
        c := buffer[n].ctu;
        for w := c to c + 1 do
          if w = c | c = CTUS - 1 then
            s := w % SLOTS;
            for l: list_t do
              assert slot[l][s].state = S_LOADED & slot[l][s].group = w "freeing a slot that holds another group";
              undefine slot[l][s];
              slot[l][s].state := S_FREE;
            end;
            freed_groups := freed_groups + 1;
          end;
        end;
        undefine buffer[n];
        buffer[n].state := B_FREE;
        freed_ctus := freed_ctus + 1;
        freed_any := true;
      end;
    end;
  end;

  -- hand each idle allocator the oldest context waiting for its group
  for l: list_t do
    if request[l] = -1 then request[l] := at_start[l].oldest; end;
  end;

  -- start the contexts of the oldest waiting job once there are enough
  first_job := -1;
  for jj: job_t do
    if first_job = -1 & job[jj] = J_WAITING then first_job := jj; end;
  end;
  if first_job != -1 then
    free_count := 0;
    for n: ctx_t do
      if ctx[n].state = X_FREE then free_count := free_count + 1; end;
    end;
    if free_count >= contexts_of(first_job) then
      job_left[first_job] := contexts_of(first_job);
      job[first_job] := J_RUNNING;
      for i: index_t do
        if i < contexts_of(first_job) then
          m := -1;
          for n: ctx_t do
            if m = -1 & ctx[n].state = X_FREE then m := n; end;
          end;
          ctx[m].state := X_NEW;
          ctx[m].job := first_job;
          ctx[m].index := i;
          ctx[m].pass := 1;
          ctx[m].stay := false;
          ctx[m].holding_old := false;
        end;
      end;
    end;
  end;

  -- the link writer finishes a two-cycle write or takes the next packet
  if writer_busy then
    if writer_kind = P_GROUP then
      slot[writer_list][writer_slot].state := S_LOADED;
    else
      buffer[writer_buffer].state := B_OPEN;
    end;
    writer_busy := false;
    undefine writer_kind;
    undefine writer_list;
    undefine writer_slot;
    undefine writer_buffer;
  elsif rxq.valid then
    if rxq.kind = P_GROUP then
      s := rxq.id % SLOTS;
      assert slot[rxq.list][s].state = S_FREE "column group written into a slot in use";
      slot[rxq.list][s].state := S_LOADING;
      slot[rxq.list][s].group := rxq.id;
      writer_busy := true;
      writer_kind := P_GROUP;
      writer_list := rxq.list;
      writer_slot := s;
    elsif rxq.kind = P_CTU then
      b := -1;
      for n: buffer_t do
        if b = -1 & buffer[n].state = B_FREE then b := n; end;
      end;
      assert b != -1 "CTU samples with no free buffer";
      buffer[b].state := B_LOADING;
      buffer[b].ctu := rxq.id;
      buffer[b].outstanding := 0;
      open_buffer := b;
      writer_busy := true;
      writer_kind := P_CTU;
      writer_buffer := b;
    elsif rxq.kind = P_JOB then
      assert open_buffer != -1 "job with no open CTU";
      job[rxq.id] := J_WAITING;
      job_buffer[rxq.id] := open_buffer;
      buffer[open_buffer].outstanding := buffer[open_buffer].outstanding + 1;
    else
      assert open_buffer != -1 "CTU end with no open CTU";
      buffer[open_buffer].state := B_CLOSED;
      open_buffer := -1;
    end;
    undefine rxq;
    rxq.valid := false;
  end;

  -- the host offers its next packet when its credits allow
  -- A CTU's new groups of list 0 go first, then those of list 1.
  if send then
    rxq.valid := true;
    rxq.kind := h_next;
    if h_next = P_GROUP then
      rxq.list := h_list;
      if h_group_high[h_list] < h_ctu then
        rxq.id := h_ctu;
      else
        rxq.id := h_group_high[h_list] + 1;
      end;
      h_group_high[h_list] := rxq.id;
      h_sent_groups[h_list] := h_sent_groups[h_list] + 1;
      if rxq.id = h_ctu + 1 then
        if h_list = 0 then
          h_list := 1;
        else
          h_list := 0;
          h_next := P_CTU;
        end;
      end;
    elsif h_next = P_CTU then
      rxq.id := h_ctu;
      h_sent_ctus := h_sent_ctus + 1;
      h_next := P_JOB;
    elsif h_next = P_JOB then
      rxq.id := h_job;
      h_job := h_job + 1;
      if h_job = JOBS then
        h_next := P_END;
      elsif ctu_of(h_job) != h_ctu then
        h_next := P_END;
      end;
    else
      rxq.id := h_ctu;
      h_ctu := h_ctu + 1;
      h_next := P_GROUP;
    end;
  end;
end;
end;

rule "stream finished, start again"
  all_done()
==>
begin
  reset_all();
end;

invariant "a held page belongs to a live context"
  forall l: list_t do forall q: page_t do
    page[l][q] = -1 | ctx[page[l][q]].state != X_FREE
  end end;

invariant "a tile waiting for its last read belongs to a live context"
  forall l: list_t do forall q: page_t do
    target[l][q].ctx = -1 | ctx[target[l][q].ctx].state != X_FREE
  end end;

invariant "a context holds pages in one group except while its new target is built"
  forall k: ctx_t do
    ctx[k].state = X_FREE | held_pages(0, k) = 0 | held_pages(1, k) = 0 | ctx[k].holding_old
  end;

invariant "a context that waits for pages holds none in that group"
  forall k: ctx_t do
    ctx[k].state != X_WAIT_PAGES | held_pages(target_list(ctx[k].pass), k) = 0
  end;

invariant "an allocator holds a request only of a context that waits for its group"
  forall l: list_t do
    request[l] = -1 |
    (ctx[request[l]].state = X_WAIT_PAGES & target_list(ctx[request[l]].pass) = l)
  end;

invariant "a command in a group belongs to a context with a command in flight"
  forall l: list_t do
    (incoming[l] = -1 | ctx[incoming[l]].state = X_STEP | ctx[incoming[l]].state = X_BUILD) &
    (step_pending[l] = -1 | ctx[step_pending[l]].state = X_STEP) &
    (build_pending[l] = -1 | ctx[build_pending[l]].state = X_BUILD)
  end;

invariant "credits never exceed the tables"
  h_sent_groups[0] - freed_groups <= SLOTS & h_sent_groups[1] - freed_groups <= SLOTS &
  h_sent_ctus - freed_ctus <= BUFFERS;

liveness "every job finishes"
  !CHECK_LIVENESS | all_done();
