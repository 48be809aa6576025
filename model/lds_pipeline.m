-- SIZES
const
  LANES: 2;
  ENTRIES: 2;
  PROGRAM: 2;                    -- instructions the sequencer sends
  ALL_LANES: true;               -- false leaves every lane NOP
  RESETS: 1;                     -- core resets in one run
  RELOAD_CYCLES: 3;              -- reset end to working configuration loaded
  DRAIN_LIMIT: 16;               -- cycles from BIST entry to the start of the run
  BIST_RUNS: 1;
  SHARED_UNIT: false;            -- true: both banks share one atomic unit
  BANK_BUSY_RULE: true;          -- false: no busy cycle after an atomic
  BANK_REGISTER_WRITE: true;     -- false: atomic write takes the lane registers
  CLAMP_RULE: true;              -- false: raw watermark register
  RELOAD_RULE: true;             -- false: start before the reload after reset
  DISCARD_RULE: true;            -- false: BIST entry drains the input buffer

type
  lane_t: 0..LANES-1;
  bank_t: scalarset(2);
  row_t: scalarset(2);
  queue_t: 0..1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  program_t: 0..PROGRAM;
  value_t: 0..3;
  word_t: 0..4;                  -- 4 is a stale word, never a result
  mode_t: 0..2;
  raw_t: 0..3;                   -- 3 stands for 65 to 127

  op_t: enum { OP_IDLE, OP_LOAD, OP_STORE, OP_ADD };
  entry_state_t: enum { ENTRY_FREE, ENTRY_RESERVED, ENTRY_FILLED, ENTRY_COMMITTED };
  bist_t: enum { BIST_OFF, BIST_DRAIN, BIST_RUN };
  event_t: enum { EVENT_NONE, EVENT_RESET, EVENT_BIST_SET, EVENT_BIST_CLEAR };
  send_t: enum { SEND_NONE, SEND_A, SEND_B, SEND_PLAIN };

  lane_r: record
    op: op_t;
    bank: bank_t;
    row: row_t;
    data: value_t;
  end;

  request_r: record
    ret: boolean;
    queue: queue_t;
    start: lane_t;
    lane: array[lane_t] of lane_r;
    match: array[lane_t] of array[bank_t] of boolean;
  end;

  tag_r: record
    valid: boolean;
    ret: boolean;
    queue: queue_t;
    entry: entry_t;
    first: boolean;
    last: boolean;
  end;

  queue_r: record
    state: array[entry_t] of entry_state_t;
    data: array[entry_t] of array[lane_t] of word_t;
    expect: array[entry_t] of array[lane_t] of value_t;
    seq: array[entry_t] of program_t;
    reserve: entry_t;
    commit: entry_t;
    head: entry_t;
    reserved: count_t;
    committed: count_t;
    start_seq: program_t;
    commit_seq: program_t;
    pop_seq: program_t;
    pop_valid: boolean;
    pop_entry: entry_t;
  end;

var
  -- ring and working configuration
  ring_mode: mode_t;
  ring_watermark: array[queue_t] of raw_t;
  loaded: boolean;
  reload_wait: 0..RELOAD_CYCLES;
  resets_left: 0..RESETS;
  bist_left: 0..BIST_RUNS;
  bist: bist_t;
  drain_cycles: 0..DRAIN_LIMIT;

  -- sequencer
  staging: 0..LANES;
  staged: request_r;
  sent: program_t;
  accept_parity: lane_t;

  -- input buffer
  buffer: array[0..1] of request_r;
  buffered: 0..2;

  -- scheduler
  active: boolean;
  current: request_r;
  current_mode: mode_t;
  pending: array[lane_t] of boolean;
  busy: array[bank_t] of boolean;
  entry: entry_t;
  first: boolean;

  -- issue register
  issue_load: boolean;
  issue_lane: array[lane_t] of lane_r;
  issue_grant: array[bank_t] of boolean;
  issue_index: array[bank_t] of lane_t;
  tag1: tag_r;

  -- partition input registers
  part_grant: array[bank_t] of boolean;
  part_index: array[bank_t] of lane_t;
  lane_reg: array[lane_t] of lane_r;
  tag2: tag_r;

  -- per-bank registers and macros
  bank_valid: array[bank_t] of boolean;
  bank_lane: array[bank_t] of lane_t;
  bank_op: array[bank_t] of op_t;
  bank_row: array[bank_t] of row_t;
  bank_data: array[bank_t] of value_t;
  read_data: array[bank_t] of value_t;
  memory: array[bank_t] of array[row_t] of value_t;
  tag3: tag_r;

  -- read data registers
  back_valid: array[bank_t] of boolean;
  back_lane: array[bank_t] of lane_t;
  back_value: array[bank_t] of value_t;
  tag4: tag_r;

  -- return and merge registers
  ret_mask: array[lane_t] of boolean;
  ret_data: array[lane_t] of value_t;
  tag5: tag_r;
  merge_mask: array[lane_t] of boolean;
  merge_data: array[lane_t] of value_t;
  tag6: tag_r;
  tag7: tag_r;

  -- queues
  queue: array[queue_t] of queue_r;

  -- in-order reference
  reference: array[bank_t] of array[row_t] of value_t;

-- HELPERS
function first_lane(mode: mode_t; start: lane_t): lane_t;
begin
  if mode = 0 then return 0; end;
  if mode = 1 then return LANES - 1; end;
  return start;
end;

function clamp(raw: raw_t): count_t;
begin
  if raw < 1 then return 1; end;
  if raw > ENTRIES then return ENTRIES; end;
  return raw;
end;

-- The working configuration is the reset default until the reload.
function work_mode(): mode_t;
begin
  if loaded then return ring_mode; end;
  return 0;
end;

function raw_limit(q: queue_t): raw_t;
begin
  if !loaded then return ENTRIES; end;
  if !CLAMP_RULE then return ring_watermark[q]; end;
  return clamp(ring_watermark[q]);
end;

function result(op: op_t; old: value_t; data: value_t): value_t;
begin
  if op = OP_STORE then return data; end;
  if op = OP_ADD then return (old + data) % 4; end;
  return old;
end;

function returned(op: op_t; old: value_t): value_t;
begin
  if op = OP_STORE then return 0; end;
  return old;
end;

function drained(): boolean;
begin
  if buffered > 0 | active | tag1.valid | tag2.valid | tag3.valid | tag4.valid
     | tag5.valid | tag6.valid | tag7.valid then
    return false;
  end;
  for b: bank_t do
    if busy[b] | bank_valid[b] | back_valid[b] then return false; end;
  end;
  return !queue[0].pop_valid & !queue[1].pop_valid;
end;

function can_start(): boolean;
var
  q: queue_t;
begin
  if buffered = 0 | bist = BIST_RUN then return false; end;
  if bist = BIST_DRAIN & DISCARD_RULE then return false; end;
  if RELOAD_RULE & !loaded then return false; end;
  if !buffer[0].ret then return true; end;
  q := buffer[0].queue;
  return queue[q].committed + queue[q].reserved < raw_limit(q);
end;

procedure clear_tag(var t: tag_r);
begin
  undefine t;
  t.valid := false;
end;

procedure empty_pipeline();
begin
  undefine buffer;
  buffered := 0;
  active := false;
  undefine current;
  undefine current_mode;
  undefine pending;
  undefine entry;
  undefine first;
  issue_load := false;
  undefine issue_lane;
  undefine issue_index;
  clear_tag(tag1);
  undefine part_index;
  clear_tag(tag2);
  clear_tag(tag3);
  clear_tag(tag4);
  clear_tag(tag5);
  clear_tag(tag6);
  clear_tag(tag7);
  undefine ret_data;
  undefine merge_data;
  for l: lane_t do
    ret_mask[l] := false;
    merge_mask[l] := false;
  end;
  for b: bank_t do
    busy[b] := false;
    issue_grant[b] := false;
    part_grant[b] := false;
    bank_valid[b] := false;
    undefine bank_lane[b];
    undefine bank_op[b];
    undefine bank_row[b];
    undefine bank_data[b];
    undefine read_data[b];
    back_valid[b] := false;
    undefine back_lane[b];
    undefine back_value[b];
  end;
end;

procedure empty_queues();
begin
  for q: queue_t do
    for e: entry_t do
      queue[q].state[e] := ENTRY_FREE;
      for l: lane_t do
        queue[q].data[e][l] := 4;
      end;
    end;
    undefine queue[q].expect;
    undefine queue[q].seq;
    queue[q].reserve := 0;
    queue[q].commit := 0;
    queue[q].head := 0;
    queue[q].reserved := 0;
    queue[q].committed := 0;
    queue[q].start_seq := 0;
    queue[q].commit_seq := 0;
    queue[q].pop_seq := 0;
    queue[q].pop_valid := false;
    undefine queue[q].pop_entry;
  end;
end;

-- START
-- Queue B keeps the default watermark, and queue A takes the two values that
-- the clamp changes. Mode 1 is left out because it takes the same grant path
-- as mode 0 with the lane order reversed. BIST runs need only one watermark.
ruleset m: mode_t; wa: raw_t do
startstate "ring settings"
  assume wa = 0 | wa = 3;
  assume m != 1;
  assume BIST_RUNS = 0 | wa = 0;
  ring_mode := m;
  ring_watermark[0] := wa;
  ring_watermark[1] := ENTRIES;
  loaded := false;
  reload_wait := RELOAD_CYCLES;
  resets_left := RESETS;
  bist_left := BIST_RUNS;
  bist := BIST_OFF;
  drain_cycles := 0;

  staging := 0;
  undefine staged;
  sent := 0;
  accept_parity := 0;

  empty_pipeline();
  undefine lane_reg;
  for b: bank_t do
    for r: row_t do
      memory[b][r] := 0;
      reference[b][r] := 0;
    end;
  end;
  empty_queues();
end;
end;

-- SEQUENCER
ruleset op: op_t; b: bank_t; r: row_t do
rule "choose lane"
  sent < PROGRAM & buffered < 2 & bist = BIST_OFF & staging < LANES
  & op != OP_LOAD
  & (ALL_LANES | op = OP_IDLE)
==>
  staged.lane[staging].op := op;
  if op != OP_IDLE then
    staged.lane[staging].bank := b;
    staged.lane[staging].row := r;
    staged.lane[staging].data := staging + 1 + accept_parity;
  end;
  for c: bank_t do
    staged.match[staging][c] := op != OP_IDLE & c = b;
  end;
  staging := staging + 1;
end;
end;

-- CLOCK
-- One firing is one edge of core_clk. Stages are updated from the back of the
-- pipeline to the front, so each stage reads the value from before the edge.
-- Edges count from the accepting edge, as in the pipeline table of Malchin-LDS
-- interface. The RTL starts an instruction at its first pass (edge 2 at the
-- earliest). The model takes it from the buffer one firing before its first
-- grant, so its watermark test and entry reservation come one edge early.
ruleset send: send_t; pop_a: boolean; pop_b: boolean; event: event_t do
rule "clock"
  (send = SEND_NONE) = (staging = 0)
  & (staging = 0 | staging = LANES)
  & (!pop_a | (queue[0].committed > 0 & bist = BIST_OFF))
  & (!pop_b | (queue[1].committed > 0 & bist = BIST_OFF))
  & (event != EVENT_RESET | resets_left > 0)
  & (event != EVENT_BIST_SET | (bist = BIST_OFF & bist_left > 0))
  & (event != EVENT_BIST_CLEAR | bist = BIST_RUN)
==>
var
  start: boolean;
  granted: array[bank_t] of boolean;
  index: array[bank_t] of lane_t;
  atomic: array[bank_t] of boolean;
  unit_used: boolean;
  any: boolean;
  pass: boolean;
  last: boolean;
  pop: array[queue_t] of boolean;
  e: entry_t;
  q: queue_t;
  l: lane_t;
  old: value_t;
  request: request_r;
  t: tag_r;
begin
  -- core reset
  if event = EVENT_RESET then
    resets_left := resets_left - 1;
    staging := 0;
    undefine staged;
    empty_pipeline();
    empty_queues();
    loaded := false;
    reload_wait := RELOAD_CYCLES;
    bist := BIST_OFF;
    drain_cycles := 0;
    accept_parity := 0;
    reference := memory;
  else

  start := can_start();
  pop[0] := pop_a;
  pop[1] := pop_b;

  -- pop read, one cycle after the pop
  for p: queue_t do
    if queue[p].pop_valid then
      e := queue[p].pop_entry;
      if queue[p].state[e] != ENTRY_COMMITTED then
        error "pop read of an entry that is not committed";
      end;
      for n: lane_t do
        if queue[p].data[e][n] != queue[p].expect[e][n] then
          error "popped entry differs from in-order execution";
        end;
      end;
      if queue[p].seq[e] != queue[p].pop_seq then
        error "entry popped out of acceptance order";
      end;
      queue[p].pop_seq := queue[p].pop_seq + 1;
      queue[p].state[e] := ENTRY_FREE;
      for n: lane_t do
        queue[p].data[e][n] := 4;
      end;
      undefine queue[p].expect[e];
      undefine queue[p].seq[e];
      queue[p].pop_valid := false;
      undefine queue[p].pop_entry;
    end;
  end;

  -- commit, edge 9
  if tag7.valid & tag7.ret & tag7.last then
    q := tag7.queue;
    e := tag7.entry;
    if e != queue[q].commit | queue[q].state[e] != ENTRY_FILLED
       | queue[q].seq[e] != queue[q].commit_seq then
      error "entry committed out of order";
    end;
    queue[q].state[e] := ENTRY_COMMITTED;
    queue[q].commit := (e + 1) % ENTRIES;
    queue[q].commit_seq := queue[q].commit_seq + 1;
    queue[q].reserved := queue[q].reserved - 1;
    queue[q].committed := queue[q].committed + 1;
  end;

  -- pop, count falls after the edge
  for p: queue_t do
    if pop[p] then
      queue[p].pop_valid := true;
      queue[p].pop_entry := queue[p].head;
      queue[p].head := (queue[p].head + 1) % ENTRIES;
      queue[p].committed := queue[p].committed - 1;
    end;
  end;

  -- queue write, edge 8
  tag7 := tag6;
  if tag6.valid & tag6.ret then
    q := tag6.queue;
    e := tag6.entry;
    if tag6.first & queue[q].state[e] != ENTRY_RESERVED then
      error "first pass into an entry that is not reserved";
    end;
    if !tag6.first & queue[q].state[e] != ENTRY_FILLED then
      error "later pass into an entry that the first pass did not write";
    end;
    for n: lane_t do
      if merge_mask[n] then
        queue[q].data[e][n] := merge_data[n];
      elsif tag6.first then
        queue[q].data[e][n] := 0;
      end;
    end;
    queue[q].state[e] := ENTRY_FILLED;
  end;

  -- merge register, edge 7
  tag6 := tag5;
  merge_mask := ret_mask;
  merge_data := ret_data;

  -- return crossbar into lane order, edge 6
  tag5 := tag4;
  undefine ret_data;
  for n: lane_t do
    ret_mask[n] := false;
  end;
  for b: bank_t do
    if back_valid[b] then
      ret_mask[back_lane[b]] := true;
      ret_data[back_lane[b]] := back_value[b];
    end;
  end;

  -- read data and atomic write, edge 5
  tag4 := tag3;
  for b: bank_t do
    back_valid[b] := bank_valid[b];
    undefine back_lane[b];
    undefine back_value[b];
    if bank_valid[b] then
      back_lane[b] := bank_lane[b];
      back_value[b] := returned(bank_op[b], read_data[b]);
      if BANK_REGISTER_WRITE & bank_op[b] = OP_ADD then
        memory[b][bank_row[b]] := result(OP_ADD, read_data[b], bank_data[b]);
      end;
      if !BANK_REGISTER_WRITE & lane_reg[bank_lane[b]].op = OP_ADD then
        memory[b][lane_reg[bank_lane[b]].row] :=
          result(OP_ADD, read_data[b], lane_reg[bank_lane[b]].data);
      end;
      if part_grant[b] & bank_op[b] = OP_ADD then
        error "bank accessed in the cycle of its atomic write";
      end;
    end;
  end;

  -- bank crossbar and macro access, edge 4
  tag3 := tag2;
  for b: bank_t do
    bank_valid[b] := part_grant[b];
    undefine bank_lane[b];
    undefine bank_op[b];
    undefine bank_row[b];
    undefine bank_data[b];
    undefine read_data[b];
    if part_grant[b] then
      l := part_index[b];
      bank_lane[b] := l;
      bank_op[b] := lane_reg[l].op;
      bank_row[b] := lane_reg[l].row;
      bank_data[b] := lane_reg[l].data;
      read_data[b] := memory[b][lane_reg[l].row];
      if lane_reg[l].op = OP_STORE then
        memory[b][lane_reg[l].row] := lane_reg[l].data;
      end;
    end;
  end;

  -- partition input registers, edge 3
  tag2 := tag1;
  part_grant := issue_grant;
  part_index := issue_index;
  if issue_load then
    lane_reg := issue_lane;
  elsif BANK_REGISTER_WRITE & !tag2.valid & !active then
    undefine lane_reg;
  end;

  -- grant, edge 2
  for b: bank_t do
    granted[b] := false;
    atomic[b] := false;
    undefine index[b];
  end;
  unit_used := false;
  any := false;
  pass := false;
  last := false;
  clear_tag(t);
  if active then
    l := first_lane(current_mode, current.start);
    for n: lane_t do
      if pending[l] then
        for b: bank_t do
          if current.match[l][b] & !granted[b] & !busy[b]
             & !(SHARED_UNIT & current.lane[l].op = OP_ADD & unit_used) then
            granted[b] := true;
            index[b] := l;
            atomic[b] := BANK_BUSY_RULE & current.lane[l].op = OP_ADD;
            if current.lane[l].op = OP_ADD then
              unit_used := true;
            end;
            pending[l] := false;
            any := true;
          end;
        end;
      end;
      l := (l + 1) % LANES;
    end;
    last := forall n: lane_t do !pending[n] end;
    pass := any | last;
  end;

  issue_load := pass & first;
  undefine issue_lane;
  if issue_load then
    for n: lane_t do
      issue_lane[n].op := current.lane[n].op;
      if current.lane[n].op != OP_IDLE then
        issue_lane[n].row := current.lane[n].row;
        issue_lane[n].data := current.lane[n].data;
      end;
    end;
  end;
  issue_grant := granted;
  issue_index := index;
  busy := atomic;
  if pass then
    t.valid := true;
    t.ret := current.ret;
    t.queue := current.queue;
    if current.ret then
      t.entry := entry;
    end;
    t.first := first;
    t.last := last;
    first := false;
  end;
  tag1 := t;
  if pass & last then
    active := false;
    undefine current;
    undefine current_mode;
    undefine pending;
    undefine entry;
    undefine first;
  end;

  -- scheduler start, edge 1, with the in-order reference
  if start & !active then
    current := buffer[0];
    buffer[0] := buffer[1];
    undefine buffer[1];
    buffered := buffered - 1;
    active := true;
    current_mode := work_mode();
    first := true;
    for n: lane_t do
      pending[n] := current.lane[n].op != OP_IDLE;
    end;
    if current.ret then
      q := current.queue;
      entry := queue[q].reserve;
      if queue[q].state[entry] != ENTRY_FREE then
        error "reservation of an entry that is not free";
      end;
      queue[q].state[entry] := ENTRY_RESERVED;
      queue[q].seq[entry] := queue[q].start_seq;
      queue[q].start_seq := queue[q].start_seq + 1;
      queue[q].reserve := (entry + 1) % ENTRIES;
      queue[q].reserved := queue[q].reserved + 1;
    end;
    l := first_lane(ring_mode, current.start);
    for n: lane_t do
      if current.ret then
        queue[q].expect[entry][l] := 0;
      end;
      if current.lane[l].op != OP_IDLE then
        old := reference[current.lane[l].bank][current.lane[l].row];
        reference[current.lane[l].bank][current.lane[l].row] :=
          result(current.lane[l].op, old, current.lane[l].data);
        if current.ret then
          queue[q].expect[entry][l] := returned(current.lane[l].op, old);
        end;
      end;
      l := (l + 1) % LANES;
    end;
  end;

  -- request accepted, edge 0
  if send != SEND_NONE then
    request := staged;
    undefine staged;
    staging := 0;
    request.ret := send != SEND_PLAIN;
    request.queue := 0;
    if send = SEND_B then
      request.queue := 1;
    end;
    request.start := accept_parity;
    buffer[buffered] := request;
    buffered := buffered + 1;
    sent := sent + 1;
    accept_parity := (accept_parity + 1) % LANES;
  end;

  -- ring events
  if !loaded then
    reload_wait := reload_wait - 1;
    if reload_wait = 0 then
      loaded := true;
      undefine reload_wait;
    end;
  end;
  if event = EVENT_BIST_SET then
    bist_left := bist_left - 1;
    bist := BIST_DRAIN;
    if DISCARD_RULE then
      undefine buffer;
      buffered := 0;
    end;
  end;
  if event = EVENT_BIST_CLEAR then
    bist := BIST_OFF;
    reference := memory;
  end;

  -- BIST starts once the started instruction has drained
  if bist = BIST_DRAIN & event != EVENT_BIST_SET then
    if drained() then
      empty_queues();
      bist := BIST_RUN;
      drain_cycles := 0;
    else
      drain_cycles := drain_cycles + 1;
    end;
  end;

  end;
end;
end;

-- PROPERTIES
invariant "queue never holds more than its watermark"
  loaded -> forall q: queue_t do
    queue[q].committed + queue[q].reserved <= clamp(ring_watermark[q])
  end;

invariant "memory equals in-order execution once drained"
  (bist = BIST_OFF & drained())
  -> forall b: bank_t do forall r: row_t do memory[b][r] = reference[b][r] end end;

invariant "start held only while its queue holds an entry"
  (loaded & bist = BIST_OFF & buffered > 0 & !active & !can_start())
  -> queue[buffer[0].queue].committed + queue[buffer[0].queue].reserved > 0;

invariant "BIST entry drains in bounded time"
  drain_cycles < DRAIN_LIMIT;

cover "two lanes on one bank" active & pending[0] & pending[1]
  & current.lane[0].bank = current.lane[1].bank;
cover "atomic write while the lane registers hold the next instruction"
  tag3.valid & tag3.last & tag2.valid & tag2.first
  & exists b: bank_t do bank_valid[b] & bank_op[b] = OP_ADD end;
cover "access waits for an atomic write"
  exists b: bank_t do busy[b] & active
    & exists n: lane_t do pending[n] & current.lane[n].bank = b end end;
cover "empty pass" tag1.valid & tag1.ret & tag1.first & tag1.last
  & forall b: bank_t do !issue_grant[b] end;
cover "first pass leaves a lane to zero fill" tag6.valid & tag6.ret & tag6.first
  & exists n: lane_t do !merge_mask[n] end;
cover "BIST entry with a full queue"
  BIST_RUNS = 0 | (bist = BIST_DRAIN & queue[0].committed = clamp(ring_watermark[0]));
cover "core reset in mid-traffic"
  RESETS = 0 | (resets_left = 0 & !loaded & sent = PROGRAM);
cover "start held by the watermark" loaded & buffered > 0 & !active & !can_start();
