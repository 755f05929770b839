-- Link protocol and job accounting

-- One CTU row of three CTUs. CTU c needs column groups c and c+1, so the
-- ring of three slots holds exactly the windows of two CTUs, as the real
-- ring of 18 slots does. Job j belongs to CTU j. Job 1 reads only group 2,
-- so CTU 1 may free group 1 early. The transmitter numbers
-- results as it takes them from the record queue and keeps every one in
-- its replay buffer, which holds all three here, so a request is never
-- late.
const
  CTUS: 3;
  GROUPS: 4;
  SLOTS: 3;
  BUFFERS: 2;
  JOBS: 3;
  H2B_DEPTH: 2;
  B2H_DEPTH: 2;
  WIRE_DEPTH: 1;
  LOSSES: 2;
  SEQ_MOD: 4;
  EPOCH_MOD: 4;
  TOTAL_MAX: 7;

  -- set to false to replay the out-of-order freeing counterexample
  FREE_IN_ORDER: true;

  -- set to false to replay the counterexample of a group freed early by a
  -- CTU that is not the oldest
  EARLY_FREE_OLDEST: true;

  -- set to false to replay the cut-CTU counterexample
  HOLD_CUT_CTU: true;

  -- set to false to replay the held-packet counterexamples
  OWN_JOB_COUNT: true;
  DROP_HELD_PACKETS: true;

  -- set to false to replay the lost-credit and lost-status deadlocks
  CREDIT_RESEND: true;
  RETRAIN_REPEAT: true;

  -- The liveness property is checked only with one fault, because with two
  -- its proof alone runs past five minutes. Safety and deadlock are checked
  -- with two.
  CHECK_LIVENESS: true;

  -- set to false to replay the replay counterexamples
  DISCARD_DUPLICATES: true;
  CREDIT_CARRIES_NUMBER: true;
  NUMBERS_SURVIVE_TX_RESET: true;
  REPLAY_WHILE_DRAINING: true;

type
  ctu_t: 0..CTUS-1;
  ctux_t: -1..CTUS;
  group_t: 0..GROUPS-1;
  groupx_t: -1..GROUPS-1;
  job_t: 0..JOBS-1;
  jobx_t: -1..JOBS-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  bufferx_t: -1..BUFFERS-1;
  seq_t: 0..SEQ_MOD-1;
  number_t: 0..JOBS-1;
  numberx_t: 0..JOBS;
  epoch_t: 0..EPOCH_MOD-1;
  total_t: 0..TOTAL_MAX;

  packet_kind_t: enum { P_GROUP, P_CTU, P_JOB, P_END, P_MARKER, P_TRAIN, P_REPLAY };
  packet_t: record
    kind: packet_kind_t;
    bad: boolean;
    seq: seq_t;
    group: group_t;
    ctu: ctu_t;
    job: jobx_t;
    count: 0..1;
  end;

  flag_t: enum { F_NONE, F_LINK_LOSS, F_CORE_RESET };
  record_kind_t: enum { R_RESULT, R_CREDIT };
  record_t: record
    kind: record_kind_t;
    job: job_t;
    flag: flag_t;
    number: numberx_t;
    epoch: epoch_t;
    groups: total_t;
    ctus: total_t;
    jobs: total_t;
  end;

  cause_t: enum { C_CLOCK_LOST, C_FRAMING_LOST, C_CRC_ERROR, C_RETRAIN };

  host_state_t: enum { H_UP, H_TRAIN, H_MARKER, H_WAIT_EPOCH };
  phase_t: enum { PH_GROUPS, PH_SAMPLES, PH_JOBS, PH_END };
  host_job_t: enum { J_NEW, J_ISSUED, J_ANSWERED, J_FLAGGED };

  board_state_t: enum { B_UP, B_DOWN, B_TRAINED, B_DRAIN };
  slot_state_t: enum { S_FREE, S_LOADED };
  buffer_state_t: enum { C_FREE, C_OPEN, C_CLOSED };
  board_job_t: enum { BJ_NONE, BJ_QUEUED, BJ_DISCARDED, BJ_DONE };

  slot_entry_t: record
    state: slot_state_t;
    group: group_t;
    valid: boolean;
  end;

  buffer_entry_t: record
    state: buffer_state_t;
    ctu: ctu_t;
    valid: boolean;
    cut: boolean;
    early: boolean;
    jobs: 0..1;
  end;

var
  -- host to board link, in order
  h2b: array [0..H2B_DEPTH-1] of packet_t;
  h2b_count: 0..H2B_DEPTH;

  -- board to host link: record queue, the records on the wire and the
  -- status record that bypasses both
  b2h: array [0..B2H_DEPTH-1] of record_t;
  b2h_count: 0..B2H_DEPTH;
  wire: array [0..WIRE_DEPTH-1] of record_t;
  wire_count: 0..WIRE_DEPTH;
  status_pending: boolean;
  status_cause: cause_t;

  losses: 0..LOSSES;
  result_link_loss: boolean;

  -- packets whose last words the stopped clock held in the receiver's
  -- input stages: a job, the CTU end, and the CTU that the loss cut
  r_held_job: jobx_t;
  r_held_end: boolean;
  r_held_buffer: bufferx_t;

  -- host
  h_state: host_state_t;
  h_ctu: ctux_t;
  h_phase: phase_t;
  h_group_high: groupx_t;
  h_ctu_jobs: 0..1;
  h_seq: seq_t;
  h_epoch: epoch_t;
  h_epoch_first_ctu: ctux_t;
  h_sent_groups: total_t;
  h_sent_ctus: total_t;
  h_freed_groups: total_t;
  h_freed_ctus: total_t;
  h_job: array [job_t] of host_job_t;
  h_last_issued: jobx_t;
  h_marker_due: boolean;
  h_next_number: numberx_t;
  h_seen: array [number_t] of boolean;

  -- board
  b_state: board_state_t;
  b_epoch: epoch_t;
  b_seq: seq_t;
  b_slot: array [slot_t] of slot_entry_t;
  b_first_group: groupx_t;
  b_last_group: groupx_t;
  b_buffer: array [buffer_t] of buffer_entry_t;
  b_open: bufferx_t;
  b_job: array [job_t] of board_job_t;
  b_job_buffer: array [job_t] of buffer_t;
  b_job_valid: array [job_t] of boolean;
  b_last_intact: jobx_t;
  b_host_last: jobx_t;
  b_answered: jobx_t;
  b_freed_groups: total_t;
  b_freed_ctus: total_t;
  b_jobs_received: total_t;
  b_sent_groups: total_t;
  b_sent_ctus: total_t;
  b_sent_jobs: total_t;
  b_sent_epoch: epoch_t;

  -- transmitter: next number to give, the replay's next number and end,
  -- replay buffer
  t_next: numberx_t;
  t_again: numberx_t;
  t_again_end: numberx_t;
  t_buffer: array [number_t] of record_t;

-- link functions

procedure push_packet(p: packet_t);
begin
  assert h2b_count < H2B_DEPTH "host link overflow";
  h2b[h2b_count] := p;
  h2b_count := h2b_count + 1;
end;

procedure pop_packet();
begin
  for i := 0 to H2B_DEPTH - 1 do
    if i + 1 < H2B_DEPTH then
      h2b[i] := h2b[i + 1];
    end;
  end;
  undefine h2b[H2B_DEPTH - 1];
  h2b_count := h2b_count - 1;
end;

procedure push_record(r: record_t);
begin
  assert b2h_count < B2H_DEPTH "record queue overflow";
  b2h[b2h_count] := r;
  b2h_count := b2h_count + 1;
end;

procedure pop_record();
begin
  for i := 0 to B2H_DEPTH - 1 do
    if i + 1 < B2H_DEPTH then
      b2h[i] := b2h[i + 1];
    end;
  end;
  undefine b2h[B2H_DEPTH - 1];
  b2h_count := b2h_count - 1;
end;

procedure push_wire(r: record_t);
begin
  assert wire_count < WIRE_DEPTH "wire overflow";
  wire[wire_count] := r;
  wire_count := wire_count + 1;
end;

procedure pop_wire();
begin
  for i := 0 to WIRE_DEPTH - 1 do
    if i + 1 < WIRE_DEPTH then
      wire[i] := wire[i + 1];
    end;
  end;
  undefine wire[WIRE_DEPTH - 1];
  wire_count := wire_count - 1;
end;

function replay_queued(): boolean;
begin
  for i := 0 to H2B_DEPTH - 1 do
    if i < h2b_count then
      if h2b[i].kind = P_REPLAY then
        return true;
      end;
    end;
  end;
  return false;
end;

function on_wire(n: number_t): boolean;
begin
  for i := 0 to WIRE_DEPTH - 1 do
    if i < wire_count then
      if wire[i].kind = R_RESULT then
        if wire[i].number = n then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- the oldest number below the host's next one that it has not received
function first_missing(): numberx_t;
begin
  for n: number_t do
    if n < h_next_number & !h_seen[n] then
      return n;
    end;
  end;
  return JOBS;
end;

function credit_queued(): boolean;
begin
  for i := 0 to B2H_DEPTH - 1 do
    if i < b2h_count then
      if b2h[i].kind = R_CREDIT then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure send_packet(kind: packet_kind_t; group: group_t; ctu: ctu_t; job: jobx_t; count: 0..1);
var p: packet_t;
begin
  undefine p;
  p.kind := kind;
  p.bad := false;
  if kind = P_GROUP then p.group := group; end;
  if kind = P_CTU | kind = P_JOB | kind = P_END then p.ctu := ctu; end;
  if kind = P_JOB | kind = P_MARKER | kind = P_REPLAY then p.job := job; end;
  if kind = P_END then p.count := count; end;
  if kind != P_MARKER & kind != P_TRAIN then
    p.seq := h_seq;
    h_seq := (h_seq + 1) % SEQ_MOD;
  end;
  push_packet(p);
end;

-- host functions

procedure host_retire(j: job_t);
begin
  -- Results travel ahead of the credit that frees their CTU, so a job still
  -- open here lost its result record on the result link. The host knows a
  -- number is missing and waits for the replay.
  if h_job[j] = J_ISSUED then
    assert result_link_loss "result missing without a result-link loss";
    assert first_missing() < JOBS "result missing without a missing number";
  end;
end;

-- board functions

procedure board_free_slots();
begin
  for s: slot_t do
    undefine b_slot[s].group;
    undefine b_slot[s].valid;
    b_slot[s].state := S_FREE;
  end;
end;

procedure board_release_slot(s: slot_t);
begin
  b_slot[s].state := S_FREE;
  undefine b_slot[s].group;
  undefine b_slot[s].valid;
  b_freed_groups := b_freed_groups + 1;
end;

procedure board_go_down(cause: cause_t);
begin
  if b_open != -1 then
    b_buffer[b_open].state := C_CLOSED;
    b_buffer[b_open].cut := true;
    b_open := -1;
  end;
  b_state := B_DOWN;
  status_pending := true;
  status_cause := cause;
end;

function group_loaded(g: group_t): boolean;
begin
  for s: slot_t do
    if b_slot[s].state = S_LOADED then
      if b_slot[s].group = g & b_slot[s].valid then
        return true;
      end;
    end;
  end;
  return false;
end;

function group_present(g: group_t): boolean;
begin
  for s: slot_t do
    if b_slot[s].state = S_LOADED then
      if b_slot[s].group = g then
        return true;
      end;
    end;
  end;
  return false;
end;

-- whether a job reads the left one of its CTU's two groups
function reads_left(j: job_t): boolean;
begin
  return j != 1;
end;

function buffer_done(b: buffer_t): boolean;
begin
  for j: job_t do
    if b_job[j] = BJ_QUEUED & b_job_buffer[j] = b then
      return false;
    end;
  end;
  return true;
end;

function older_held(b: buffer_t): boolean;
begin
  for k: buffer_t do
    if k != b & b_buffer[k].state != C_FREE then
      if b_buffer[k].ctu < b_buffer[b].ctu then
        return true;
      end;
    end;
  end;
  return false;
end;

function board_idle(): boolean;
begin
  for b: buffer_t do
    if b_buffer[b].state != C_FREE then return false; end;
  end;
  return true;
end;

function jobs_pending(): boolean;
begin
  for j: job_t do
    if b_job[j] = BJ_QUEUED | b_job[j] = BJ_DISCARDED then return true; end;
  end;
  return false;
end;

function all_done(): boolean;
begin
  for j: job_t do
    if h_job[j] = J_NEW | h_job[j] = J_ISSUED then return false; end;
  end;
  return h_ctu = CTUS & h_state = H_UP & board_idle() & first_missing() = JOBS;
end;

startstate
begin
  undefine h2b;
  h2b_count := 0;
  undefine b2h;
  b2h_count := 0;
  undefine wire;
  wire_count := 0;
  status_pending := false;
  undefine status_cause;
  losses := 0;
  result_link_loss := false;
  r_held_job := -1;
  r_held_end := false;
  r_held_buffer := -1;

  h_state := H_UP;
  h_ctu := 0;
  h_phase := PH_GROUPS;
  h_group_high := -1;
  h_ctu_jobs := 0;
  h_seq := 0;
  h_epoch := 0;
  h_epoch_first_ctu := 0;
  h_sent_groups := 0;
  h_sent_ctus := 0;
  h_freed_groups := 0;
  h_freed_ctus := 0;
  for j: job_t do h_job[j] := J_NEW; end;
  h_last_issued := -1;
  h_marker_due := false;
  h_next_number := 0;
  for n: number_t do h_seen[n] := false; end;

  b_state := B_UP;
  b_epoch := 0;
  b_seq := 0;
  undefine b_slot;
  for s: slot_t do b_slot[s].state := S_FREE; end;
  b_first_group := -1;
  b_last_group := -1;
  undefine b_buffer;
  for b: buffer_t do b_buffer[b].state := C_FREE; end;
  b_open := -1;
  for j: job_t do b_job[j] := BJ_NONE; end;
  undefine b_job_buffer;
  undefine b_job_valid;
  b_last_intact := -1;
  b_host_last := -1;
  b_answered := -1;
  b_freed_groups := 0;
  b_freed_ctus := 0;
  b_jobs_received := 0;
  b_sent_groups := 0;
  b_sent_ctus := 0;
  b_sent_jobs := 0;
  b_sent_epoch := 0;
  t_next := 0;
  t_again := 0;
  t_again_end := 0;
  undefine t_buffer;
end;

-- Host sending

rule "host sends a column group"
  h_state = H_UP & h_ctu < CTUS & h_phase = PH_GROUPS & h2b_count < H2B_DEPTH &
  h_sent_groups - h_freed_groups < SLOTS
==>
var g: group_t;
begin
  if h_group_high < h_ctu then
    g := h_ctu;
  else
    g := h_group_high + 1;
  end;
  send_packet(P_GROUP, g, 0, -1, 0);
  h_group_high := g;
  h_sent_groups := h_sent_groups + 1;
  if g = h_ctu + 1 then
    h_phase := PH_SAMPLES;
  end;
end;

rule "host sends CTU samples"
  h_state = H_UP & h_ctu < CTUS & h_phase = PH_SAMPLES & h2b_count < H2B_DEPTH &
  h_sent_ctus - h_freed_ctus < BUFFERS
==>
begin
  send_packet(P_CTU, 0, h_ctu, -1, 0);
  h_sent_ctus := h_sent_ctus + 1;
  h_ctu_jobs := 0;
  h_phase := PH_JOBS;
end;

rule "host issues the CTU's job"
  h_state = H_UP & h_ctu < CTUS & h_phase = PH_JOBS & h2b_count < H2B_DEPTH
==>
begin
  if h_job[h_ctu] = J_NEW then
    send_packet(P_JOB, 0, h_ctu, h_ctu, 0);
    h_job[h_ctu] := J_ISSUED;
    h_last_issued := h_ctu;
    h_marker_due := true;
    h_ctu_jobs := 1;
  end;
  h_phase := PH_END;
end;

rule "host sends CTU end"
  h_state = H_UP & h_ctu < CTUS & h_phase = PH_END & h2b_count < H2B_DEPTH
==>
begin
  send_packet(P_END, 0, h_ctu, -1, h_ctu_jobs);
  h_ctu := h_ctu + 1;
  h_phase := PH_GROUPS;
end;

rule "host sends a periodic marker"
  h_state = H_UP & h_marker_due & h2b_count < H2B_DEPTH
==>
begin
  send_packet(P_MARKER, 0, 0, h_last_issued, 0);
  h_marker_due := false;
end;

rule "host trains"
  h_state = H_TRAIN & h2b_count < H2B_DEPTH
==>
begin
  h_seq := 0;
  send_packet(P_TRAIN, 0, 0, -1, 0);
  h_state := H_MARKER;
end;

rule "host sends the first marker after training"
  h_state = H_MARKER & h2b_count < H2B_DEPTH
==>
begin
  send_packet(P_MARKER, 0, 0, h_last_issued, 0);
  h_marker_due := false;
  h_state := H_WAIT_EPOCH;
end;

-- The repeat timer is taken only when the missing result is neither on the
-- wire nor about to be sent again, which stands for the request time-out.
rule "host asks for missing results again"
  (h_state = H_UP | h_state = H_WAIT_EPOCH) & first_missing() < JOBS & h2b_count < H2B_DEPTH &
  !replay_queued() & !(t_again <= first_missing() & first_missing() < t_again_end) &
  !on_wire(first_missing())
==>
begin
  send_packet(P_REPLAY, 0, 0, first_missing(), 0);
end;

-- Host receiving

rule "host receives a status record"
  status_pending
==>
begin
  status_pending := false;
  undefine status_cause;
  if h_state = H_UP then
    h_state := H_TRAIN;
  end;
end;

rule "host receives a result"
  wire_count > 0 & wire[0].kind = R_RESULT
==>
var j: job_t;
    n: number_t;
begin
  assert wire[0].number < JOBS "result without a number";
  n := wire[0].number;
  if h_seen[n] then
    -- a replay sends every result from the named one on again
    if !DISCARD_DUPLICATES then
      error "result for a job that is not outstanding";
    end;
    pop_wire();
  else
    j := wire[0].job;
    if h_job[j] != J_ISSUED then
      error "result for a job that is not outstanding";
    end;
    if wire[0].flag = F_NONE then
      h_job[j] := J_ANSWERED;
    else
      assert losses > 0 "flagged result without a loss";
      h_job[j] := J_FLAGGED;
    end;
    h_seen[n] := true;
    -- Only the number of a result that the host holds is ever read again,
    -- so the rest of the board's copy is left undefined.
    undefine t_buffer[n].job;
    undefine t_buffer[n].flag;
    if n >= h_next_number then
      h_next_number := n + 1;
    end;
    pop_wire();
  end;
end;

rule "host receives a credit record"
  wire_count > 0 & wire[0].kind = R_CREDIT
==>
var r: record_t;
    c: ctux_t;
begin
  r := wire[0];
  pop_wire();
  -- every result numbered below the record's number has been sent
  if r.number > h_next_number then
    h_next_number := r.number;
  end;
  if r.epoch = h_epoch then
    assert r.groups <= h_sent_groups "more groups freed than sent";
    assert r.ctus <= h_sent_ctus "more CTUs freed than sent";
    assert r.groups >= h_freed_groups & r.ctus >= h_freed_ctus "running total went back";
    -- retire the jobs of every CTU freed by this record
    for k := 0 to TOTAL_MAX - 1 do
      if k >= h_freed_ctus & k < r.ctus then
        c := h_epoch_first_ctu + k;
        assert c >= 0 & c < CTUS "freed CTU outside the row";
        host_retire(c);
      end;
    end;
    h_freed_groups := r.groups;
    h_freed_ctus := r.ctus;
  elsif r.epoch = (h_epoch + 1) % EPOCH_MOD & h_state = H_WAIT_EPOCH then
    -- the board starts an epoch only when no old work is left
    for j: job_t do
      if j <= h_last_issued then
        host_retire(j);
      end;
    end;
    assert r.groups = 0 & r.ctus = 0 "new epoch does not start from zero";
    h_epoch := r.epoch;
    h_sent_groups := 0;
    h_sent_ctus := 0;
    h_freed_groups := 0;
    h_freed_ctus := 0;
    h_epoch_first_ctu := h_ctu;
    h_group_high := -1;
    h_phase := PH_GROUPS;
    h_state := H_UP;
  else
    error "credit record of an unexpected epoch";
  end;
end;

-- Board receiving

-- The held words are parsed before any word sent after the clock returns.
-- Core control closed the open packet at the loss, so it must neither take
-- the receiver's intact number as its own count nor act on a later packet.
rule "receiver finishes the held packets when the clock returns"
  r_held_job != -1 | r_held_end
==>
begin
  if r_held_job != -1 & !OWN_JOB_COUNT then
    b_last_intact := r_held_job;
  end;
  if r_held_end & !DROP_HELD_PACKETS & r_held_buffer != -1 then
    b_buffer[r_held_buffer].cut := false;
  end;
  r_held_job := -1;
  r_held_end := false;
  r_held_buffer := -1;
end;

rule "board drops traffic while down"
  h2b_count > 0 & b_state = B_DOWN & r_held_job = -1 & !r_held_end
==>
begin
  if h2b[0].kind = P_TRAIN then
    b_state := B_TRAINED;
    b_seq := 0;
  end;
  pop_packet();
end;

rule "board receives the marker after training"
  h2b_count > 0 & b_state = B_TRAINED
==>
begin
  if h2b[0].kind != P_MARKER then
    error "packet before the marker that follows training";
  end;
  assert h2b[0].job >= b_last_intact "marker behind the last intact job";
  b_host_last := h2b[0].job;
  pop_packet();
  b_state := B_DRAIN;
end;

rule "board receives while draining"
  h2b_count > 0 & b_state = B_DRAIN
==>
begin
  if h2b[0].kind = P_REPLAY & REPLAY_WHILE_DRAINING then
    if h2b[0].seq != b_seq then
      error "packet sequence gap without a loss event";
    end;
    b_seq := (b_seq + 1) % SEQ_MOD;
    if h2b[0].bad then
      board_go_down(C_CRC_ERROR);
    else
      t_again := h2b[0].job;
      t_again_end := t_next;
    end;
  elsif h2b[0].kind != P_MARKER then
    error "data sent before the new epoch's credit";
  else
    b_host_last := h2b[0].job;
  end;
  pop_packet();
end;

rule "board receives a packet"
  h2b_count > 0 & b_state = B_UP
==>
var p: packet_t;
    s: slot_t;
    b: bufferx_t;
begin
  p := h2b[0];
  pop_packet();

  if p.kind = P_TRAIN then
    error "training while the link is up";
  elsif p.kind = P_MARKER then
    assert p.job >= b_last_intact "marker behind the last intact job";
    b_host_last := p.job;
  else
    if p.seq != b_seq then
      error "packet sequence gap without a loss event";
    end;
    b_seq := (b_seq + 1) % SEQ_MOD;

    if p.kind = P_REPLAY then
      if !p.bad then
        assert p.job < t_next "replay of a result not yet numbered";
        t_again := p.job;
        t_again_end := t_next;
      end;

    elsif p.kind = P_GROUP then
      if b_first_group = -1 then
        b_first_group := p.group;
      elsif p.group != b_last_group + 1 then
        error "column group out of order";
      end;
      b_last_group := p.group;
      s := (p.group - b_first_group) % SLOTS;
      if b_slot[s].state != S_FREE then
        error "column group written into a slot in use";
      end;
      -- cut-through: the data are written before the CRC is known
      b_slot[s].state := S_LOADED;
      b_slot[s].group := p.group;
      b_slot[s].valid := !p.bad;

    elsif p.kind = P_CTU then
      if b_open != -1 then
        error "CTU samples before the previous CTU end";
      end;
      b := -1;
      for k: buffer_t do
        if b = -1 & b_buffer[k].state = C_FREE then b := k; end;
      end;
      if b = -1 then
        error "CTU samples with no free buffer";
      end;
      if !group_present(p.ctu) | !group_present(p.ctu + 1) then
        error "CTU samples before its column groups";
      end;
      b_buffer[b].state := C_OPEN;
      b_buffer[b].ctu := p.ctu;
      b_buffer[b].valid := !p.bad;
      b_buffer[b].cut := false;
      b_buffer[b].early := false;
      b_buffer[b].jobs := 0;
      b_open := b;

    elsif p.kind = P_JOB then
      if b_open = -1 then
        error "job with no open CTU";
      end;
      if b_buffer[b_open].ctu != p.ctu then
        error "job for another CTU";
      end;
      if p.job != b_last_intact + 1 then
        error "job number gap without a loss event";
      end;
      if !p.bad then
        b_job[p.job] := BJ_QUEUED;
        b_job_buffer[p.job] := b_open;
        b_job_valid[p.job] := b_buffer[b_open].valid &
                              group_loaded(p.ctu) & group_loaded(p.ctu + 1);
        b_buffer[b_open].jobs := b_buffer[b_open].jobs + 1;
        b_last_intact := p.job;
        b_jobs_received := b_jobs_received + 1;
      end;

    elsif p.kind = P_END then
      if b_open = -1 then
        error "CTU end with no open CTU";
      end;
      if b_buffer[b_open].ctu != p.ctu then
        error "CTU end for another CTU";
      end;
      if !p.bad then
        if b_buffer[b_open].jobs != p.count then
          error "CTU end job count differs from the jobs received";
        end;
        b_buffer[b_open].state := C_CLOSED;
        b_open := -1;
      end;
    end;

    if p.bad then
      board_go_down(C_CRC_ERROR);
    end;
  end;
end;

-- Board core and accounting

ruleset j: job_t do
  rule "core finishes a job"
    b_job[j] = BJ_QUEUED & b2h_count < B2H_DEPTH
  ==>
  var r: record_t;
  begin
    if b_job_valid[j] then
      -- data check: the job reads the CTU and groups written for it
      assert b_buffer[b_job_buffer[j]].ctu = j & b_buffer[b_job_buffer[j]].valid
             "job reads another CTU's samples";
      assert (!reads_left(j) | group_loaded(j)) & group_loaded(j + 1) "job reads a lost or reused group";
    end;
    undefine r;
    r.kind := R_RESULT;
    r.job := j;
    if b_job_valid[j] then r.flag := F_NONE; else r.flag := F_LINK_LOSS; end;
    push_record(r);
    b_job[j] := BJ_DONE;
    undefine b_job_valid[j];
    undefine b_job_buffer[j];
    if j > b_answered then b_answered := j; end;
  end;
end;

ruleset j: job_t do
  rule "board returns a job discarded by a core reset"
    b_job[j] = BJ_DISCARDED & b2h_count < B2H_DEPTH
  ==>
  var r: record_t;
  begin
    undefine r;
    r.kind := R_RESULT;
    r.job := j;
    r.flag := F_CORE_RESET;
    push_record(r);
    b_job[j] := BJ_DONE;
  end;
end;

rule "board flags a job that never arrived"
  b_state = B_DRAIN & b_host_last > b_last_intact & b2h_count < B2H_DEPTH
==>
var r: record_t;
    j: job_t;
begin
  j := b_last_intact + 1;
  assert b_job[j] = BJ_NONE "flagging a job that arrived";
  undefine r;
  r.kind := R_RESULT;
  r.job := j;
  r.flag := F_LINK_LOSS;
  push_record(r);
  b_job[j] := BJ_DONE;
  b_last_intact := j;
end;

ruleset b: buffer_t do
  rule "board frees a CTU's unread group early"
    b_buffer[b].state = C_CLOSED & !b_buffer[b].cut & !b_buffer[b].early &
    !reads_left(b_buffer[b].ctu) & (!EARLY_FREE_OLDEST | !older_held(b))
  ==>
  begin
    for s: slot_t do
      if b_slot[s].state = S_LOADED then
        if b_slot[s].group = b_buffer[b].ctu then
          board_release_slot(s);
        end;
      end;
    end;
    b_buffer[b].early := true;
  end;

  rule "board frees a CTU"
    b_buffer[b].state = C_CLOSED & buffer_done(b) &
    (!FREE_IN_ORDER | !older_held(b)) &
    (!HOLD_CUT_CTU | !b_buffer[b].cut | (b_state = B_DRAIN & b_host_last <= b_last_intact))
  ==>
  var c: ctu_t;
  begin
    c := b_buffer[b].ctu;
    -- free the groups that no held or later CTU needs
    for s: slot_t do
      if b_slot[s].state = S_LOADED then
        if b_slot[s].group = c | (c = CTUS - 1 & b_slot[s].group = c + 1) then
          board_release_slot(s);
        end;
      end;
    end;
    undefine b_buffer[b];
    b_buffer[b].state := C_FREE;
    b_freed_ctus := b_freed_ctus + 1;
  end;
end;

rule "board sends a credit record on change"
  (b_freed_groups != b_sent_groups | b_freed_ctus != b_sent_ctus |
   b_jobs_received != b_sent_jobs | b_epoch != b_sent_epoch) &
  b2h_count < B2H_DEPTH
==>
var r: record_t;
begin
  undefine r;
  r.kind := R_CREDIT;
  r.epoch := b_epoch;
  r.groups := b_freed_groups;
  r.ctus := b_freed_ctus;
  r.jobs := b_jobs_received;
  push_record(r);
  b_sent_groups := b_freed_groups;
  b_sent_ctus := b_freed_ctus;
  b_sent_jobs := b_jobs_received;
  b_sent_epoch := b_epoch;
end;

-- The periodic resend is taken only when it can change what the host
-- knows, which stands for the timer firing after a lost record.
rule "board resends the credit record"
  CREDIT_RESEND &
  b_freed_groups = b_sent_groups & b_freed_ctus = b_sent_ctus &
  b_jobs_received = b_sent_jobs & b_epoch = b_sent_epoch &
  !credit_queued() & b2h_count < B2H_DEPTH &
  (h_epoch != b_epoch | h_freed_groups != b_freed_groups | h_freed_ctus != b_freed_ctus)
==>
var r: record_t;
begin
  undefine r;
  r.kind := R_CREDIT;
  r.epoch := b_epoch;
  r.groups := b_freed_groups;
  r.ctus := b_freed_ctus;
  r.jobs := b_jobs_received;
  push_record(r);
end;

-- Transmitter

-- A replay and the queue take turns, which the free choice between these
-- two rules covers.
rule "transmitter sends a result again from the replay buffer"
  t_again < t_again_end & wire_count < WIRE_DEPTH
==>
begin
  push_wire(t_buffer[t_again]);
  t_again := t_again + 1;
end;

rule "transmitter takes a record from the queue"
  b2h_count > 0 & wire_count < WIRE_DEPTH
==>
var r: record_t;
begin
  r := b2h[0];
  pop_record();
  r.number := t_next;
  if r.kind = R_RESULT then
    -- number the result, keep it and send it from the buffer at once
    assert t_next < JOBS "more results than jobs";
    t_buffer[t_next] := r;
    t_next := t_next + 1;
  elsif !CREDIT_CARRIES_NUMBER then
    r.number := 0;
  end;
  push_wire(r);
end;

rule "board repeats the retrain request"
  RETRAIN_REPEAT & b_state = B_DOWN & !status_pending & h_state = H_UP
==>
begin
  status_pending := true;
  status_cause := C_RETRAIN;
end;

rule "board starts a new epoch"
  b_state = B_DRAIN & board_idle() & b_host_last <= b_last_intact & !jobs_pending() &
  b2h_count < B2H_DEPTH
==>
begin
  for j: job_t do
    assert b_job[j] != BJ_QUEUED & b_job[j] != BJ_DISCARDED "new epoch with a job in flight";
  end;
  board_free_slots();
  b_epoch := (b_epoch + 1) % EPOCH_MOD;
  b_freed_groups := 0;
  b_freed_ctus := 0;
  b_jobs_received := 0;
  b_first_group := -1;
  b_last_group := -1;
  b_state := B_UP;
end;

-- Faults, at most LOSSES in all

rule "fault: packet corrupted on the host link"
  losses < LOSSES & h2b_count > 0 &
  h2b[0].kind != P_MARKER & h2b[0].kind != P_TRAIN & !h2b[0].bad
==>
begin
  h2b[0].bad := true;
  losses := losses + 1;
end;

-- Every word on the wire is lost with the clock, except that the last
-- words of the job packet at the head, of the CTU end behind it, or of the
-- CTU end alone at the head can wait in the receiver's input stages.
ruleset held: 0..3 do
  rule "fault: forwarded clock lost"
    losses < LOSSES & b_state = B_UP &
    (held = 0 |
     (held = 1 & h2b_count > 0 & h2b[0].kind = P_JOB & !h2b[0].bad) |
     (held = 2 & h2b_count > 1 & h2b[0].kind = P_JOB & !h2b[0].bad & h2b[1].kind = P_END & !h2b[1].bad) |
     (held = 3 & h2b_count > 0 & h2b[0].kind = P_END & !h2b[0].bad))
  ==>
  begin
    if held = 1 | held = 2 then
      r_held_job := h2b[0].job;
    end;
    if held >= 2 then
      r_held_end := true;
      r_held_buffer := b_open;
    end;
    undefine h2b;
    h2b_count := 0;
    board_go_down(C_CLOCK_LOST);
    losses := losses + 1;
  end;
end;

rule "fault: record lost on the result link"
  losses < LOSSES & wire_count > 0
==>
begin
  pop_wire();
  result_link_loss := true;
  losses := losses + 1;
end;

rule "fault: status record lost on the result link"
  losses < LOSSES & status_pending
==>
begin
  status_pending := false;
  undefine status_cause;
  result_link_loss := true;
  losses := losses + 1;
end;

-- The record queue, the numbers and the replay buffer survive, and only
-- the records on the wire are cut.
rule "fault: transmit domain reset"
  losses < LOSSES & (wire_count > 0 | status_pending)
==>
begin
  undefine wire;
  wire_count := 0;
  status_pending := false;
  undefine status_cause;
  if !NUMBERS_SURVIVE_TX_RESET then
    t_next := 0;
    t_again := 0;
    t_again_end := 0;
    undefine t_buffer;
  end;
  result_link_loss := true;
  losses := losses + 1;
end;

rule "fault: core domain reset"
  losses < LOSSES & b_state = B_UP
==>
begin
  -- the job accounting survives and returns every discarded job flagged
  for j: job_t do
    if b_job[j] = BJ_QUEUED then
      b_job[j] := BJ_DISCARDED;
      undefine b_job_valid[j];
      undefine b_job_buffer[j];
    end;
  end;
  undefine b_buffer;
  for b: buffer_t do b_buffer[b].state := C_FREE; end;
  b_open := -1;
  board_free_slots();
  -- the receive queue is cleared with the core, so the stream is cut
  undefine h2b;
  h2b_count := 0;
  board_go_down(C_RETRAIN);
  losses := losses + 1;
end;

rule "finished"
  all_done()
==>
begin
end;

invariant "host never holds more groups than slots"
  h_sent_groups - h_freed_groups <= SLOTS;

invariant "host never holds more CTUs than buffers"
  h_sent_ctus - h_freed_ctus <= BUFFERS;

liveness "every job is answered and the row is sent"
  !CHECK_LIVENESS | all_done();
