-- Core buffer ownership, cycle by cycle

-- Three CTUs. CTU c needs column groups c and c+1 of each list, so the three
-- ring slots of a list hold the windows of exactly two CTUs. CTU 0 carries
-- jobs 0 and 1, CTU 1 job 2 and CTU 2 job 3. Each group has two pages of one
-- tile. Jobs 0 and 2 are large CUs whose target fills a group's whole
-- buffer, and jobs 1 and 3 need one page.
const
  CTUS: 3;
  GROUPS_SENT: 4;
  SLOTS: 3;
  BUFFERS: 2;
  JOBS: 4;
  CONTEXTS: 3;
  PAGES: 2;
  MAX_PASSES: 4;
  -- tile counts wrap after four whole buffers, the RTL's 12-bit ones after eight
  COUNT_WRAP: 8;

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
  pick_t: -2..CONTEXTS-1;
  list_t: 0..1;
  page_t: 0..PAGES-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  bufferx_t: -1..BUFFERS-1;
  pass_t: 0..MAX_PASSES;
  step_t: 0..1;
  tally_t: 0..COUNT_WRAP-1;
  mark_t: 0..COUNT_WRAP/PAGES-1;
  count_t: 0..7;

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

  -- step 0 stands for the integer and half steps, step 1 for the quarter step
  ctx_state_t: enum { X_FREE, X_WAIT_PAGES, X_BUILD_READY, X_BUILDING,
                      X_STEP_READY, X_STEPPING };
  ctx_entry_t: record
    state: ctx_state_t;
    job: job_t;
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
    job: jobx_t;
    pass: pass_t;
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
  job_buffer: array [job_t] of buffer_t;
  ctx: array [ctx_t] of ctx_entry_t;
  page: array [list_t] of array [page_t] of jobx_t;
  freed_groups: count_t;
  freed_ctus: count_t;

  -- hand-over state of the engine, the page allocators and the groups
  trail_known: array [list_t] of boolean;
  trail_issued: array [list_t] of mark_t;
  trail_start: array [list_t] of tally_t;
  request: array [list_t] of ctxx_t;
  trailing: array [list_t] of boolean;
  handed: array [list_t] of boolean;
  passed: array [list_t] of tally_t;

  -- groups
  target: array [list_t] of array [page_t] of target_entry_t;
  step_walk: array [list_t] of step_walk_t;
  build_walk: array [list_t] of build_walk_t;

-- geometry

function need(j: job_t): count_t;
begin
  if j % 2 = 0 then return PAGES; else return 1; end;
end;

function whole(j: job_t): boolean;
begin
  return need(j) = PAGES;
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
  assert target[l][q].job = ctx[k].job "step reads a tile not built for its job";
  assert target[l][q].pass = ctx[k].pass "step reads a tile built for another pass";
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

function holds_whole(l: list_t; j: job_t): boolean;
begin
  for q: page_t do
    if page[l][q] != j then return false; end;
  end;
  return true;
end;

procedure release_pages(l: list_t; j: job_t);
begin
  for q: page_t do
    if page[l][q] = j then page[l][q] := -1; end;
  end;
end;

-- A whole buffer handed over behind its last read already belongs to the
-- next context, so the marked pass's release is dropped.
procedure release_target(l: list_t; j: job_t);
begin
  if whole(j) then
    if !handed[l] then release_pages(l, j); end;
    handed[l] := false;
    trailing[l] := false;
  else
    release_pages(l, j);
  end;
end;

-- readiness, from the state at the start of a cycle

function ready(k: ctx_t; l: list_t; build: boolean): boolean;
begin
  if build then
    if ctx[k].state = X_BUILD_READY then return target_list(ctx[k].pass) != l; end;
  elsif ctx[k].state = X_STEP_READY then
    return target_list(ctx[k].pass) = l;
  end;
  return false;
end;

-- An idle walk takes a ready command whenever there is one. A pick of
-- context 0 also stands for taking nothing, which keeps the rule count down.
function walk_pick(pick: ctx_t; l: list_t; build: boolean): pick_t;
var idle: boolean;
begin
  if build then idle := build_walk[l].ctx = -1; else idle := step_walk[l].ctx = -1; end;
  if idle then
    for k: ctx_t do
      if ready(k, l, build) then
        if ready(pick, l, build) then return pick; else return -2; end;
      end;
    end;
  end;
  if pick = 0 then return -1; else return -2; end;
end;

-- the quarter step in group l reads the last slot of its last tile
function quarter_ends(l: list_t): boolean;
var k: ctxx_t;
begin
  k := step_walk[l].ctx;
  if k = -1 then return false; end;
  if ctx[k].step = 0 | !step_walk[l].second then return false; end;
  return step_walk[l].tile = need(ctx[k].job) - 1;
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

function oldest_waiting(l: list_t): ctxx_t;
var oldest: ctxx_t;
begin
  oldest := -1;
  for k: ctx_t do
    if ctx[k].state = X_WAIT_PAGES & k != request[l] then
      if target_list(ctx[k].pass) = l then
        if oldest = -1 then
          oldest := k;
        elsif ctx[k].job < ctx[oldest].job then
          oldest := k;
        end;
      end;
    end;
  end;
  return oldest;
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
      target[l][q].job := -1;
    end;
    trail_known[l] := false;
    trail_issued[l] := 0;
    request[l] := -1;
    trailing[l] := false;
    handed[l] := false;
    passed[l] := 0;
    step_walk[l].ctx := -1;
    build_walk[l].ctx := -1;
  end;
end;

startstate
begin
  reset_all();
end;

-- One clock cycle. The choices are the host's pacing, the command that each
-- idle walk takes, and each pass's outcome.
ruleset send: boolean; step0: ctx_t; step1: ctx_t; build0: ctx_t; build1: ctx_t;
        moved0: boolean; moved1: boolean do
rule "clock"
  (!moved0 | quarter_ends(0)) & (!moved1 | quarter_ends(1)) &
  walk_pick(step0, 0, false) != -2 & walk_pick(step1, 1, false) != -2 &
  walk_pick(build0, 0, true) != -2 & walk_pick(build1, 1, true) != -2 &
  !all_done()
==>
var count: array [list_t] of tally_t;
    step_picks: array [list_t] of ctxx_t;
    build_picks: array [list_t] of ctxx_t;
    outcome: array [list_t] of boolean;
    finished: array [list_t] of ctxx_t;
    read_last: array [list_t] of array [page_t] of boolean;
    step_port: array [list_t] of boolean;
    waiting_at_start: array [list_t] of ctxx_t;
    paused: boolean;
    moved: boolean;
    stop: boolean;
    k: ctxx_t;
    m: ctxx_t;
    j: job_t;
    b: bufferx_t;
    s: slot_t;
    p: pass_t;
    q: page_t;
    c: ctu_t;
    first_job: jobx_t;
    free_ctx: ctxx_t;
    allowed: boolean;
    freed_any: boolean;
begin
  step_picks[0] := walk_pick(step0, 0, false);
  step_picks[1] := walk_pick(step1, 1, false);
  build_picks[0] := walk_pick(build0, 0, true);
  build_picks[1] := walk_pick(build1, 1, true);
  outcome[0] := moved0;
  outcome[1] := moved1;

  -- keep what the registered units see at the start of the cycle
  for l: list_t do
    count[l] := passed[l];
    waiting_at_start[l] := oldest_waiting(l);
    finished[l] := -1;
    for t: page_t do read_last[l][t] := false; end;
  end;

  -- grant the request that each allocator holds
  -- Pages freed in this cycle are granted from the next, because the
  -- allocator registers its free blocks.
  for l: list_t do
    m := request[l];
    if m != -1 then
      if free_pages(l) < need(ctx[m].job) &
         !(trailing[l] & (whole(ctx[m].job) | !HAND_OVER_WHOLE_ONLY)) then
        m := -1;
      end;
    end;
    if m != -1 then
      j := ctx[m].job;
      if free_pages(l) >= need(j) then
        q := PAGES - 1;
        for t: page_t do
          if page[l][PAGES - 1 - t] = -1 then q := PAGES - 1 - t; end;
        end;
        for t: page_t do
          if t < need(j) then page[l][q + t] := j; end;
        end;
      else
        -- hand the buffer over behind the marked read, at page 0
        assert free_pages(l) = 0 "whole buffer handed over while pages are free";
        q := 0;
        for t: page_t do
          if t < need(j) then page[l][t] := j; end;
        end;
        handed[l] := true;
        trailing[l] := false;
      end;
      ctx[m].page := q;
      ctx[m].trail := TRAIL_BUILDS & whole(j) & trail_known[l];
      if ctx[m].trail then ctx[m].trail_start := trail_start[l]; end;
      ctx[m].state := X_BUILD_READY;
      request[l] := -1;
    end;
  end;

  -- walk the steps
  -- Integer and half steps read the window and the target once per tile. A
  -- quarter step gives each tile a second slot that reads only the target,
  -- and that slot is the tile's last read.
  for l: list_t do
    step_port[l] := false;
    k := step_walk[l].ctx;
    if k != -1 then
      j := ctx[k].job;
      paused := false;
      if ctx[k].step = 0 & build_walk[l].ctx != -1 then
        paused := whole(ctx[build_walk[l].ctx].job) & trail_clear(l, count[1 - l]);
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
            finished[l] := k;
            undefine step_walk[l];
            step_walk[l].ctx := -1;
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
      if !step_port[l] & trail_clear(l, count[1 - l]) then
        j := ctx[k].job;
        p := ctx[k].pass;
        check_window(l, ctu_of(j));
        check_ctu_buffer(j);
        q := ctx[k].page + build_walk[l].tile;
        assert page[1 - l][q] = j "build writes a page that its context does not hold";
        assert target[1 - l][q].job = -1 "target tile built again before its last read";
        target[1 - l][q].job := j;
        target[1 - l][q].pass := p;
        if build_walk[l].tile = need(j) - 1 then
          undefine build_walk[l];
          build_walk[l].ctx := -1;
          if ctx[k].holding_old then
            release_target(l, j);
            ctx[k].holding_old := false;
          end;
          ctx[k].step := 0;
          ctx[k].state := X_STEP_READY;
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
        target[l][t].job := -1;
      end;
    end;
  end;

  -- decide on the finished steps
  for l: list_t do
    k := finished[l];
    if k != -1 then
      j := ctx[k].job;
      p := ctx[k].pass;
      if ctx[k].step = 0 then
        -- queue the quarter step, marked as the last read of a whole buffer
        ctx[k].step := 1;
        ctx[k].state := X_STEP_READY;
        if whole(j) then
          assert !trailing[l] & !handed[l] & holds_whole(l, j) "last read marked on a buffer not held whole";
          trailing[l] := true;
          trail_known[l] := true;
          trail_start[l] := trail_issued[l] * PAGES;
          trail_issued[l] := (trail_issued[l] + 1) % (COUNT_WRAP / PAGES);
        end;
      else
        moved := outcome[l];
        stop := (!moved & ctx[k].stay) | p = MAX_PASSES;
        if stop then
          release_target(l, j);
          job[j] := J_DONE;
          b := job_buffer[j];
          buffer[b].outstanding := buffer[b].outstanding - 1;
          undefine job_buffer[j];
          undefine ctx[k];
          ctx[k].state := X_FREE;
        else
          ctx[k].stay := !moved;
          if RELEASE_AT_DECISION then
            release_target(l, j);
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
  end;

  -- free CTUs in arrival order with the groups no held or later CTU needs
  freed_any := true;
  while freed_any do
    freed_any := false;
    for n: buffer_t do
      if buffer[n].state = B_CLOSED & buffer[n].outstanding = 0 &
         (!FREE_CTUS_IN_ORDER | !older_buffer_held(n)) then
        c := buffer[n].ctu;
        for g := c to c + 1 do
          if g = c | c = CTUS - 1 then
            s := g % SLOTS;
            for l: list_t do
              assert slot[l][s].state = S_LOADED & slot[l][s].group = g "freeing a slot that holds another group";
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

  -- load the idle walks
  for l: list_t do
    k := step_picks[l];
    if k != -1 then
      step_walk[l].ctx := k;
      step_walk[l].tile := 0;
      step_walk[l].second := false;
      ctx[k].state := X_STEPPING;
    end;
    k := build_picks[l];
    if k != -1 then
      build_walk[l].ctx := k;
      build_walk[l].tile := 0;
      build_walk[l].trail := ctx[k].trail;
      if ctx[k].trail then build_walk[l].start := ctx[k].trail_start; end;
      undefine ctx[k].trail;
      undefine ctx[k].trail_start;
      ctx[k].state := X_BUILDING;
    end;
  end;

  -- hand each idle allocator the oldest context waiting for its group
  for l: list_t do
    if request[l] = -1 then request[l] := waiting_at_start[l]; end;
  end;

  -- start a context for the oldest waiting job
  first_job := -1;
  for jj: job_t do
    if first_job = -1 & job[jj] = J_WAITING then first_job := jj; end;
  end;
  free_ctx := -1;
  for n: ctx_t do
    if free_ctx = -1 & ctx[n].state = X_FREE then free_ctx := n; end;
  end;
  if first_job != -1 & free_ctx != -1 then
    ctx[free_ctx].state := X_WAIT_PAGES;
    ctx[free_ctx].job := first_job;
    ctx[free_ctx].pass := 1;
    ctx[free_ctx].stay := false;
    ctx[free_ctx].holding_old := false;
    job[first_job] := J_RUNNING;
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
  if send & !rxq.valid & h_ctu < CTUS then
    allowed := true;
    if h_next = P_GROUP then
      allowed := h_sent_groups[h_list] - freed_groups < SLOTS;
    elsif h_next = P_CTU then
      allowed := h_sent_ctus - freed_ctus < BUFFERS;
    end;
    if allowed then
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
end;

rule "stream finished, start again"
  all_done()
==>
begin
  reset_all();
end;

invariant "a page has one owner and a held page belongs to a live context"
  forall l: list_t do forall q: page_t do
    page[l][q] = -1 |
    exists k: ctx_t do ctx[k].state != X_FREE & ctx[k].job = page[l][q] end
  end end;

invariant "a tile waiting for its last read belongs to a live context"
  forall l: list_t do forall q: page_t do
    target[l][q].job = -1 |
    exists k: ctx_t do ctx[k].state != X_FREE & ctx[k].job = target[l][q].job end
  end end;

invariant "a context holds pages in one group except while its new target is built"
  forall k: ctx_t do
    ctx[k].state = X_FREE |
    !(exists q: page_t do page[0][q] = ctx[k].job end &
      exists q: page_t do page[1][q] = ctx[k].job end) |
    ctx[k].holding_old
  end;

invariant "an allocator holds a request only of a context that waits for its group"
  forall l: list_t do
    request[l] = -1 |
    (ctx[request[l]].state = X_WAIT_PAGES & target_list(ctx[request[l]].pass) = l)
  end;

invariant "credits never exceed the tables"
  h_sent_groups[0] - freed_groups <= SLOTS & h_sent_groups[1] - freed_groups <= SLOTS &
  h_sent_ctus - freed_ctus <= BUFFERS;

liveness "every job finishes"
  all_done();
