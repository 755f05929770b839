-- Core buffer ownership, cycle by cycle

-- Three CTUs. CTU c needs column groups c and c+1, so the three ring slots
-- hold the windows of exactly two CTUs. CTU 0 carries jobs 0 and 1, CTU 1
-- job 2 and CTU 2 job 3. Each group has two target pages. Jobs 0 and 2 are
-- large CUs that need both pages of a group, jobs 1 and 3 need one.
const
  CTUS: 3;
  GROUPS_SENT: 4;
  SLOTS: 3;
  BUFFERS: 2;
  JOBS: 4;
  CONTEXTS: 3;
  PAGES: 2;
  MAX_PASSES: 4;

  -- set to false to replay the page deadlock
  RELEASE_AT_DECISION: true;
  -- set to false to let any waiting context take free pages
  PAGES_IN_JOB_ORDER: true;
  -- set to false to free a finished CTU ahead of an older one
  FREE_CTUS_IN_ORDER: true;

type
  ctu_t: 0..CTUS-1;
  ctux_t: 0..CTUS;
  wgroup_t: 0..GROUPS_SENT-1;
  wgroupx_t: -1..GROUPS_SENT-1;
  job_t: 0..JOBS-1;
  jobx_t: -1..JOBS-1;
  ctx_t: 0..CONTEXTS-1;
  ctxx_t: -1..CONTEXTS-1;
  side_t: 0..1;
  page_t: 0..PAGES-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  bufferx_t: -1..BUFFERS-1;
  pass_t: 0..MAX_PASSES;
  count_t: 0..7;

  packet_kind_t: enum { P_GROUP, P_CTU, P_JOB, P_END };
  packet_t: record
    valid: boolean;
    kind: packet_kind_t;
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

  ctx_state_t: enum { X_FREE, X_WAIT_PAGES, X_BUILD_READY, X_BUILDING,
                      X_STEP_READY, X_STEPPING, X_EXACT_READY, X_EXACT };
  ctx_entry_t: record
    state: ctx_state_t;
    job: job_t;
    pass: pass_t;
    stay: boolean;
    holding_old: boolean;
  end;

  page_entry_t: record
    owner: jobx_t;
    pass: pass_t;
  end;

  command_kind_t: enum { K_STEP, K_BUILD };
  stage_t: record
    valid: boolean;
    kind: command_kind_t;
    ctx: ctx_t;
  end;
  exact_stage_t: record
    valid: boolean;
    ctx: ctx_t;
  end;

var
  -- host and receive queue
  h_ctu: ctux_t;
  h_group_high: wgroupx_t;
  h_next: packet_kind_t;
  h_job: 0..JOBS;
  h_sent_groups: count_t;
  h_sent_ctus: count_t;
  rxq: packet_t;

  -- link writer
  writer_busy: boolean;
  writer_kind: packet_kind_t;
  writer_slot: slot_t;
  writer_buffer: buffer_t;
  open_buffer: bufferx_t;

  -- tables
  slot: array [slot_t] of slot_entry_t;
  buffer: array [buffer_t] of buffer_entry_t;
  job: array [job_t] of job_state_t;
  job_buffer: array [job_t] of buffer_t;
  ctx: array [ctx_t] of ctx_entry_t;
  page: array [side_t] of array [page_t] of page_entry_t;
  freed_groups: count_t;
  freed_ctus: count_t;

  -- group pipelines and the exact evaluator
  stage1: array [side_t] of stage_t;
  stage2: array [side_t] of stage_t;
  exact1: exact_stage_t;
  exact2: exact_stage_t;

-- geometry

function need(j: job_t): count_t;
begin
  if j % 2 = 0 then return 2; else return 1; end;
end;

-- the pass target of pass p sits in the buffer of the group that moves
function target_side(p: pass_t): side_t;
begin
  if p % 2 = 1 then return 1; else return 0; end;
end;

function ctu_of(j: job_t): ctu_t;
begin
  if j <= 1 then return 0; else return j - 1; end;
end;

-- reads

procedure check_window(c: ctu_t);
var s: slot_t;
begin
  for g := c to c + 1 do
    s := g % SLOTS;
    assert slot[s].state = S_LOADED & slot[s].group = g "window read of a slot that does not hold its group";
  end;
end;

procedure check_ctu_buffer(j: job_t);
var b: buffer_t;
begin
  b := job_buffer[j];
  assert (buffer[b].state = B_OPEN | buffer[b].state = B_CLOSED) & buffer[b].ctu = ctu_of(j)
         "CTU buffer read does not hold the job's CTU";
end;

procedure check_target(side: side_t; j: job_t; p: pass_t);
var n: count_t;
begin
  n := 0;
  for q: page_t do
    if page[side][q].owner = j then
      assert page[side][q].pass = p "step reads a stale or unwritten target page";
      n := n + 1;
    end;
  end;
  assert n = need(j) "step reads fewer target pages than its CU needs";
end;

-- page bookkeeping

function free_pages(side: side_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: page_t do
    if page[side][q].owner = -1 then n := n + 1; end;
  end;
  return n;
end;

procedure release_pages(side: side_t; j: job_t);
begin
  for q: page_t do
    if page[side][q].owner = j then
      page[side][q].owner := -1;
      undefine page[side][q].pass;
    end;
  end;
end;

procedure allocate_pages(side: side_t; j: job_t);
var n: count_t;
begin
  n := 0;
  for q: page_t do
    if page[side][q].owner = -1 & n < need(j) then
      page[side][q].owner := j;
      page[side][q].pass := 0;
      n := n + 1;
    end;
  end;
  assert n = need(j) "page allocation short";
end;

-- readiness, from the state at the start of a cycle

function ready_on(k: ctx_t; side: side_t): boolean;
begin
  if ctx[k].state = X_BUILD_READY then
    return side != target_side(ctx[k].pass);
  elsif ctx[k].state = X_STEP_READY then
    return side = target_side(ctx[k].pass);
  end;
  return false;
end;

function any_ready_on(side: side_t): boolean;
begin
  for k: ctx_t do
    if ready_on(k, side) then return true; end;
  end;
  return false;
end;

function any_exact_ready(): boolean;
begin
  for k: ctx_t do
    if ctx[k].state = X_EXACT_READY then return true; end;
  end;
  return false;
end;

function older_waits(k: ctx_t; side: side_t): boolean;
begin
  for m: ctx_t do
    if m != k & ctx[m].state = X_WAIT_PAGES then
      if target_side(ctx[m].pass) = side & ctx[m].job < ctx[k].job then
        return true;
      end;
    end;
  end;
  return false;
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

procedure reset_all();
begin
  h_ctu := 0;
  h_group_high := -1;
  h_next := P_GROUP;
  h_job := 0;
  h_sent_groups := 0;
  h_sent_ctus := 0;
  undefine rxq;
  rxq.valid := false;

  writer_busy := false;
  undefine writer_kind;
  undefine writer_slot;
  undefine writer_buffer;
  open_buffer := -1;

  undefine slot;
  for s: slot_t do slot[s].state := S_FREE; end;
  undefine buffer;
  for b: buffer_t do buffer[b].state := B_FREE; end;
  for j: job_t do job[j] := J_NONE; end;
  undefine job_buffer;
  undefine ctx;
  for k: ctx_t do ctx[k].state := X_FREE; end;
  undefine page;
  for side: side_t do
    for q: page_t do page[side][q].owner := -1; end;
  end;
  freed_groups := 0;
  freed_ctus := 0;

  undefine stage1;
  undefine stage2;
  for side: side_t do
    stage1[side].valid := false;
    stage2[side].valid := false;
  end;
  undefine exact1;
  undefine exact2;
  exact1.valid := false;
  exact2.valid := false;
end;

startstate
begin
  reset_all();
end;

-- One clock cycle. The choices are the host's pacing, the scheduler's pick
-- on each group and on the exact evaluator, and each decision's outcome.
ruleset send: boolean; pick0: ctxx_t; pick1: ctxx_t; pick_exact: ctxx_t;
        moved0: boolean; moved1: boolean do
rule "clock"
  !all_done() &

  -- the exact evaluator reads both windows, so it wins both ports
  (pick_exact = -1 | ctx[pick_exact].state = X_EXACT_READY) &
  (pick_exact != -1 | !any_exact_ready()) &

  -- the groups issue whenever a command is ready and the port is theirs
  (pick0 = -1 | (ready_on(pick0, 0) & pick_exact = -1)) &
  (pick0 != -1 | !any_ready_on(0) | pick_exact != -1) &
  (pick1 = -1 | (ready_on(pick1, 1) & pick_exact = -1)) &
  (pick1 != -1 | !any_ready_on(1) | pick_exact != -1) &
  (pick0 = -1 | pick1 = -1 | pick0 != pick1) &

  -- an outcome is chosen only where a step result leaves a group
  (!moved0 | (stage2[0].valid & stage2[0].kind = K_STEP)) &
  (!moved1 | (stage2[1].valid & stage2[1].kind = K_STEP))
==>
var old_waiting: array [ctx_t] of boolean;
    old_free: array [side_t] of count_t;
    moved: boolean;
    stop: boolean;
    k: ctx_t;
    j: job_t;
    b: bufferx_t;
    s: slot_t;
    p: pass_t;
    c: ctu_t;
    picks: array [side_t] of ctxx_t;
    outcome: array [side_t] of boolean;
    first_job: jobx_t;
    free_ctx: ctxx_t;
    allowed: boolean;
    freed_any: boolean;
begin
  picks[0] := pick0;
  picks[1] := pick1;
  outcome[0] := moved0;
  outcome[1] := moved1;

  -- snapshot what allocation may use this cycle
  for m: ctx_t do
    old_waiting[m] := ctx[m].state = X_WAIT_PAGES;
  end;
  for side: side_t do
    old_free[side] := free_pages(side);
  end;

  -- check the reads of the first stages against this cycle's tables
  for side: side_t do
    if stage1[side].valid then
      k := stage1[side].ctx;
      j := ctx[k].job;
      check_window(ctu_of(j));
      if stage1[side].kind = K_STEP then
        check_target(side, j, ctx[k].pass);
      else
        check_ctu_buffer(j);
      end;
    end;
  end;
  if exact1.valid then
    j := ctx[exact1.ctx].job;
    check_window(ctu_of(j));
    check_ctu_buffer(j);
  end;

  -- retire the second stages
  for side: side_t do
    if stage2[side].valid then
      k := stage2[side].ctx;
      j := ctx[k].job;
      p := ctx[k].pass;
      if stage2[side].kind = K_BUILD then
        -- write the target into the other group's pages
        assert side != target_side(p) "build into its own group";
        for q: page_t do
          if page[target_side(p)][q].owner = j then
            page[target_side(p)][q].pass := p;
          end;
        end;
        if ctx[k].holding_old then
          release_pages(side, j);
          ctx[k].holding_old := false;
        end;
        ctx[k].state := X_STEP_READY;
      else
        moved := outcome[side];
        stop := (!moved & ctx[k].stay) | p = MAX_PASSES;
        if stop then
          release_pages(side, j);
          ctx[k].state := X_EXACT_READY;
        else
          ctx[k].stay := !moved;
          if RELEASE_AT_DECISION then
            release_pages(side, j);
          else
            ctx[k].holding_old := true;
          end;
          ctx[k].pass := p + 1;
          ctx[k].state := X_WAIT_PAGES;
        end;
      end;
    end;
  end;

  if exact2.valid then
    k := exact2.ctx;
    j := ctx[k].job;
    job[j] := J_DONE;
    b := job_buffer[j];
    buffer[b].outstanding := buffer[b].outstanding - 1;
    undefine job_buffer[j];
    undefine ctx[k];
    ctx[k].state := X_FREE;
  end;

  -- free CTUs in arrival order with the groups no held or later CTU needs
  freed_any := true;
  while freed_any do
    freed_any := false;
    for m: buffer_t do
      if buffer[m].state = B_CLOSED & buffer[m].outstanding = 0 &
         (!FREE_CTUS_IN_ORDER | !older_buffer_held(m)) then
        c := buffer[m].ctu;
        for g := c to c + 1 do
          if g = c | c = CTUS - 1 then
            s := g % SLOTS;
            assert slot[s].state = S_LOADED & slot[s].group = g "freeing a slot that holds another group";
            undefine slot[s];
            slot[s].state := S_FREE;
            freed_groups := freed_groups + 1;
          end;
        end;
        undefine buffer[m];
        buffer[m].state := B_FREE;
        freed_ctus := freed_ctus + 1;
        freed_any := true;
      end;
    end;
  end;

  -- advance the pipelines and issue
  for side: side_t do
    stage2[side] := stage1[side];
    undefine stage1[side];
    stage1[side].valid := false;
    if picks[side] != -1 then
      k := picks[side];
      stage1[side].valid := true;
      stage1[side].ctx := k;
      if ctx[k].state = X_BUILD_READY then
        stage1[side].kind := K_BUILD;
        ctx[k].state := X_BUILDING;
      else
        stage1[side].kind := K_STEP;
        ctx[k].state := X_STEPPING;
      end;
    end;
  end;
  exact2 := exact1;
  undefine exact1;
  exact1.valid := false;
  if pick_exact != -1 then
    exact1.valid := true;
    exact1.ctx := pick_exact;
    ctx[pick_exact].state := X_EXACT;
  end;

  -- allocate pages from what was free at the start of the cycle
  for side: side_t do
    for m: ctx_t do
      if old_waiting[m] & ctx[m].state = X_WAIT_PAGES then
        if target_side(ctx[m].pass) = side & old_free[side] >= need(ctx[m].job) &
           (!PAGES_IN_JOB_ORDER | !older_waits(m, side)) then
          allocate_pages(side, ctx[m].job);
          old_free[side] := old_free[side] - need(ctx[m].job);
          ctx[m].state := X_BUILD_READY;
        end;
      end;
    end;
  end;

  -- start a context for the oldest waiting job
  first_job := -1;
  for jj: job_t do
    if first_job = -1 & job[jj] = J_WAITING then first_job := jj; end;
  end;
  free_ctx := -1;
  for m: ctx_t do
    if free_ctx = -1 & ctx[m].state = X_FREE then free_ctx := m; end;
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
      slot[writer_slot].state := S_LOADED;
    else
      buffer[writer_buffer].state := B_OPEN;
    end;
    writer_busy := false;
    undefine writer_kind;
    undefine writer_slot;
    undefine writer_buffer;
  elsif rxq.valid then
    if rxq.kind = P_GROUP then
      s := rxq.id % SLOTS;
      assert slot[s].state = S_FREE "column group written into a slot in use";
      slot[s].state := S_LOADING;
      slot[s].group := rxq.id;
      writer_busy := true;
      writer_kind := P_GROUP;
      writer_slot := s;
    elsif rxq.kind = P_CTU then
      b := -1;
      for m: buffer_t do
        if b = -1 & buffer[m].state = B_FREE then b := m; end;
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
  if send & !rxq.valid & h_ctu < CTUS then
    allowed := true;
    if h_next = P_GROUP then
      allowed := h_sent_groups - freed_groups < SLOTS;
    elsif h_next = P_CTU then
      allowed := h_sent_ctus - freed_ctus < BUFFERS;
    end;
    if allowed then
      rxq.valid := true;
      rxq.kind := h_next;
      if h_next = P_GROUP then
        if h_group_high < h_ctu then
          rxq.id := h_ctu;
        else
          rxq.id := h_group_high + 1;
        end;
        h_group_high := rxq.id;
        h_sent_groups := h_sent_groups + 1;
        if rxq.id = h_ctu + 1 then h_next := P_CTU; end;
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

invariant "a page has one owner and a written page belongs to a live context"
  forall side: side_t do forall q: page_t do
    page[side][q].owner = -1 |
    exists k: ctx_t do ctx[k].state != X_FREE & ctx[k].job = page[side][q].owner end
  end end;

invariant "a context holds pages in one group except while its new target is built"
  forall k: ctx_t do
    ctx[k].state = X_FREE |
    !(exists q: page_t do page[0][q].owner = ctx[k].job end &
      exists q: page_t do page[1][q].owner = ctx[k].job end) |
    ctx[k].holding_old
  end;

invariant "credits never exceed the tables"
  h_sent_groups - freed_groups <= SLOTS & h_sent_ctus - freed_ctus <= BUFFERS;

liveness "every job finishes"
  all_done();
