-- SIZES
const
  LANES: 2;
  ENTRIES: 2;
  PROGRAM: 2;                    -- instructions the sequencer sends
  TAG_DEPTH: 2;
  ALL_LANES: true;               -- false leaves lane 0 only, as NOP or ADD
  SEQUENCER_RULE: true;          -- false shows the two-queue deadlock
  BANK_BUSY_RULE: true;          -- false lets an access meet an atomic write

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
  watermark_t: 1..ENTRIES;

  op_t: enum { OP_IDLE, OP_LOAD, OP_STORE, OP_ADD };
  bank_state_t: enum { BANK_READY, BANK_WRITE };
  entry_state_t: enum { ENTRY_FREE, ENTRY_RESERVED, ENTRY_FILLED, ENTRY_COMMITTED };

  lane_r: record
    op: op_t;
    bank: bank_t;
    row: row_t;
  end;

  request_r: record
    ret: boolean;
    queue: queue_t;
    start: lane_t;               -- mode 2 start lane, from the acceptance count
    lane: array[lane_t] of lane_r;
    expect: array[lane_t] of value_t;
    seq: program_t;
  end;

  slot_r: record
    full: boolean;
    access: boolean;
    lane: lane_t;
    op: op_t;
    row: row_t;
  end;

  return_r: record
    full: boolean;
    lane: lane_t;
    value: value_t;
  end;

  tag_r: record
    ret: boolean;
    queue: queue_t;
    entry: entry_t;
    first: boolean;
    last: boolean;
    served: array[lane_t] of boolean;
    bank: array[lane_t] of bank_t;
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
    commit_seq: program_t;
    pop_seq: program_t;
  end;

var
  -- configuration
  mode: mode_t;
  watermark: array[queue_t] of watermark_t;

  -- sequencer
  staging: 0..LANES;
  staged: request_r;
  sent: program_t;
  sent_ret: array[queue_t] of program_t;
  pairs: program_t;
  accept_parity: lane_t;

  -- input buffer
  buffer: array[0..1] of request_r;
  buffered: 0..2;

  -- scheduler
  active: boolean;
  current: request_r;
  pending: array[lane_t] of boolean;
  busy: array[bank_t] of boolean;
  entry: entry_t;
  first: boolean;

  -- banks
  slot: array[bank_t] of slot_r;
  bank_state: array[bank_t] of bank_state_t;
  write_row: array[bank_t] of row_t;
  write_value: array[bank_t] of value_t;
  memory: array[bank_t] of array[row_t] of value_t;
  reply: array[bank_t] of return_r;

  -- return tags
  tags: array[0..TAG_DEPTH-1] of tag_r;
  tagged: 0..TAG_DEPTH;

  -- queues
  queue: array[queue_t] of queue_r;

  -- in-order reference
  reference: array[bank_t] of array[row_t] of value_t;
  accept_seq: array[queue_t] of program_t;

-- HELPERS
function first_lane(start: lane_t): lane_t;
begin
  if mode = 0 then return 0; end;
  if mode = 1 then return LANES - 1; end;
  return start;
end;

function active_lane(l: lane_r): boolean;
begin
  return l.op != OP_IDLE;
end;

function result(op: op_t; old: value_t; l: lane_t): value_t;
begin
  if op = OP_STORE then return l + 1; end;
  if op = OP_ADD then return (old + l + 1) % 4; end;
  return old;
end;

function returned(op: op_t; old: value_t): value_t;
begin
  if op = OP_STORE then return 0; end;
  return old;
end;

function limit(q: queue_t): count_t;
begin
  return watermark[q];
end;

-- usage rule in its form for a paired-pop consumer
function sequencer_allows(ret: boolean; q: queue_t): boolean;
begin
  if !ret | !SEQUENCER_RULE then return true; end;
  return sent_ret[q] + 1 <= sent_ret[1 - q] + watermark[q];
end;

procedure clear_slot(b: bank_t);
begin
  slot[b].full := false;
  undefine slot[b].access;
  undefine slot[b].lane;
  undefine slot[b].op;
  undefine slot[b].row;
end;

procedure clear_reply(b: bank_t);
begin
  reply[b].full := false;
  undefine reply[b].lane;
  undefine reply[b].value;
end;

-- in-order reference of one instruction
procedure accept(var r: request_r);
var
  l: lane_t;
  old: value_t;
begin
  l := first_lane(r.start);
  for n: lane_t do
    if active_lane(r.lane[l]) then
      old := reference[r.lane[l].bank][r.lane[l].row];
      r.expect[l] := returned(r.lane[l].op, old);
      reference[r.lane[l].bank][r.lane[l].row] := result(r.lane[l].op, old, l);
    else
      r.expect[l] := 0;
    end;
    l := (l + 1) % LANES;
  end;
end;

procedure shift_buffer();
begin
  buffer[0] := buffer[1];
  undefine buffer[1];
  buffered := buffered - 1;
end;

procedure pop_entry(q: queue_t);
var
  e: entry_t;
begin
  e := queue[q].head;
  if queue[q].state[e] != ENTRY_COMMITTED then
    error "pop of an entry that is not committed";
  end;
  for l: lane_t do
    if queue[q].data[e][l] != queue[q].expect[e][l] then
      error "popped entry differs from in-order execution";
    end;
  end;
  if queue[q].seq[e] != queue[q].pop_seq then
    error "entry popped out of acceptance order";
  end;

  queue[q].pop_seq := queue[q].pop_seq + 1;
  queue[q].state[e] := ENTRY_FREE;
  for l: lane_t do
    queue[q].data[e][l] := 4;
  end;
  undefine queue[q].expect[e];
  undefine queue[q].seq[e];
  queue[q].head := (e + 1) % ENTRIES;
  queue[q].committed := queue[q].committed - 1;
end;

function can_start(): boolean;
begin
  if active | buffered = 0 then return false; end;
  if !buffer[0].ret then return true; end;
  return queue[buffer[0].queue].committed + queue[buffer[0].queue].reserved < limit(buffer[0].queue);
end;

function drained(): boolean;
begin
  if buffered > 0 | active | tagged > 0 then return false; end;
  for b: bank_t do
    if slot[b].full | reply[b].full | bank_state[b] != BANK_READY | busy[b] then return false; end;
  end;
  return true;
end;

-- START
ruleset m: mode_t; wa: watermark_t; wb: watermark_t do
startstate "configuration"
  mode := m;
  watermark[0] := wa;
  watermark[1] := wb;

  staging := 0;
  undefine staged;
  sent := 0;
  pairs := 0;
  accept_parity := 0;
  for q: queue_t do
    sent_ret[q] := 0;
    accept_seq[q] := 0;
  end;

  undefine buffer;
  buffered := 0;

  active := false;
  undefine current;
  undefine pending;
  undefine entry;
  undefine first;

  for b: bank_t do
    busy[b] := false;
    clear_slot(b);
    clear_reply(b);
    bank_state[b] := BANK_READY;
    undefine write_row[b];
    undefine write_value[b];
    for r: row_t do
      memory[b][r] := 0;
      reference[b][r] := 0;
    end;
  end;

  undefine tags;
  tagged := 0;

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
    queue[q].commit_seq := 0;
    queue[q].pop_seq := 0;
  end;
end;
end;

-- SEQUENCER
-- The lanes of an instruction are chosen one per firing, and nothing else
-- fires until it is sent, which keeps the rule count small.
ruleset op: op_t; b: bank_t; r: row_t do
rule "choose lane"
  sent < PROGRAM & buffered < 2 & staging < LANES
  & (ALL_LANES | (staging = 0 & (op = OP_IDLE | op = OP_ADD)) | op = OP_IDLE)
==>
  staged.lane[staging].op := op;
  if op != OP_IDLE then
    staged.lane[staging].bank := b;
    staged.lane[staging].row := r;
  end;
  staging := staging + 1;
end;
end;

ruleset ret: boolean; q: queue_t do
rule "send"
  staging = LANES
  & (ret | q = 0)
  & sequencer_allows(ret, q)
==>
var
  request: request_r;
begin
  request := staged;
  undefine staged;
  staging := 0;

  request.ret := ret;
  request.queue := q;
  request.start := accept_parity;
  accept(request);
  if ret then
    request.seq := accept_seq[q];
    accept_seq[q] := accept_seq[q] + 1;
    sent_ret[q] := sent_ret[q] + 1;
  else
    undefine request.expect;
  end;

  buffer[buffered] := request;
  buffered := buffered + 1;
  sent := sent + 1;
  accept_parity := (accept_parity + 1) % LANES;
end;
end;

-- SCHEDULER
-- One firing is one core cycle. Every bank gets a slot message each cycle,
-- because the bank finishes an atomic write only in the cycle after its read.
rule "cycle"
  staging = 0
  & tagged < TAG_DEPTH
  & forall b: bank_t do !slot[b].full end
  & (active | can_start() | exists b: bank_t do busy[b] end)
==>
var
  l: lane_t;
  granted: array[bank_t] of boolean;
  any: boolean;
  q: queue_t;
  t: tag_r;
begin
  -- start
  if can_start() then
    q := buffer[0].queue;
    current := buffer[0];
    shift_buffer();
    active := true;
    first := true;
    for n: lane_t do
      pending[n] := active_lane(current.lane[n]);
    end;
    if current.ret then
      entry := queue[q].reserve;
      if queue[q].state[entry] != ENTRY_FREE then
        error "reservation of an entry that is not free";
      end;
      queue[q].state[entry] := ENTRY_RESERVED;
      queue[q].expect[entry] := current.expect;
      queue[q].seq[entry] := current.seq;
      queue[q].reserve := (entry + 1) % ENTRIES;
      queue[q].reserved := queue[q].reserved + 1;
    end;
  end;

  -- grant
  for b: bank_t do
    granted[b] := false;
    slot[b].full := true;
    slot[b].access := false;
  end;
  any := false;
  if active then
    l := first_lane(current.start);
    for n: lane_t do
      if pending[l] then
        if !busy[current.lane[l].bank] & !granted[current.lane[l].bank] then
          granted[current.lane[l].bank] := true;
          slot[current.lane[l].bank].access := true;
          slot[current.lane[l].bank].lane := l;
          slot[current.lane[l].bank].op := current.lane[l].op;
          slot[current.lane[l].bank].row := current.lane[l].row;
          pending[l] := false;
          any := true;
        end;
      end;
      l := (l + 1) % LANES;
    end;
  end;

  -- bank busy for the atomic write
  for b: bank_t do
    busy[b] := false;
    if granted[b] then
      busy[b] := BANK_BUSY_RULE & slot[b].op = OP_ADD;
    end;
  end;

  -- pass tag
  if active & (any | first) then
    undefine t;
    t.ret := current.ret;
    t.queue := current.queue;
    if current.ret then
      t.entry := entry;
    end;
    t.first := first;
    t.last := forall n: lane_t do !pending[n] end;
    for n: lane_t do
      t.served[n] := false;
    end;
    for b: bank_t do
      if granted[b] then
        t.served[slot[b].lane] := true;
        t.bank[slot[b].lane] := b;
      end;
    end;
    tags[tagged] := t;
    tagged := tagged + 1;
    first := false;
    if t.last then
      active := false;
      undefine current;
      undefine pending;
      undefine entry;
      undefine first;
    end;
  end;
end;

-- BANKS
-- The bank array takes the slot messages of one cycle together.
rule "banks"
  staging = 0
  & forall b: bank_t do slot[b].full & !reply[b].full end
==>
var
  old: value_t;
begin
  for b: bank_t do
    if bank_state[b] = BANK_WRITE then
      if slot[b].access then
        error "access to a bank in the cycle of its atomic write";
      end;
      memory[b][write_row[b]] := write_value[b];
      bank_state[b] := BANK_READY;
      undefine write_row[b];
      undefine write_value[b];
    elsif slot[b].access then
      old := memory[b][slot[b].row];
      reply[b].full := true;
      reply[b].lane := slot[b].lane;
      reply[b].value := returned(slot[b].op, old);
      if slot[b].op = OP_STORE then
        memory[b][slot[b].row] := result(OP_STORE, old, slot[b].lane);
      elsif slot[b].op = OP_ADD then
        bank_state[b] := BANK_WRITE;
        write_row[b] := slot[b].row;
        write_value[b] := result(OP_ADD, old, slot[b].lane);
      end;
    end;
    clear_slot(b);
  end;
end;

-- RETURN MERGE AND QUEUE WRITE
rule "merge"
  staging = 0
  & tagged > 0
  & forall l: lane_t do !tags[0].served[l] | reply[tags[0].bank[l]].full end
==>
var
  t: tag_r;
  e: entry_t;
  q: queue_t;
begin
  t := tags[0];
  for i: 0..TAG_DEPTH-2 do
    tags[i] := tags[i + 1];
  end;
  undefine tags[TAG_DEPTH - 1];
  tagged := tagged - 1;

  for l: lane_t do
    if t.served[l] then
      if reply[t.bank[l]].lane != l then
        error "return from a lane the pass did not grant";
      end;
    end;
  end;

  if t.ret then
    q := t.queue;
    e := t.entry;
    if t.first & queue[q].state[e] != ENTRY_RESERVED then
      error "first pass into an entry that is not reserved";
    end;
    if !t.first & queue[q].state[e] != ENTRY_FILLED then
      error "later pass into an entry that the first pass did not write";
    end;
    for l: lane_t do
      if t.served[l] then
        queue[q].data[e][l] := reply[t.bank[l]].value;
      elsif t.first then
        queue[q].data[e][l] := 0;
      end;
    end;
    queue[q].state[e] := ENTRY_FILLED;

    -- commit
    if t.last then
      if e != queue[q].commit | queue[q].seq[e] != queue[q].commit_seq then
        error "entry committed out of order";
      end;
      queue[q].commit_seq := queue[q].commit_seq + 1;
      queue[q].state[e] := ENTRY_COMMITTED;
      queue[q].commit := (e + 1) % ENTRIES;
      queue[q].reserved := queue[q].reserved - 1;
      queue[q].committed := queue[q].committed + 1;
    end;
  end;

  for l: lane_t do
    if t.served[l] then
      clear_reply(t.bank[l]);
    end;
  end;
end;

-- PAIRED POP CONSUMER
rule "pop pair"
  staging = 0
  & queue[0].committed > 0 & queue[1].committed > 0
==>
  for q: queue_t do
    pop_entry(q);
  end;
  pairs := pairs + 1;
end;

-- END OF PROGRAM
rule "finished"
  staging = 0
  & sent = PROGRAM & drained()
  & (queue[0].committed = 0 | queue[1].committed = 0)
==>
end;

-- PROPERTIES
invariant "queue never holds more than its watermark"
  forall q: queue_t do
    queue[q].committed + queue[q].reserved <= limit(q)
  end;

invariant "memory equals in-order execution once drained"
  drained() -> forall b: bank_t do forall r: row_t do memory[b][r] = reference[b][r] end end;

cover "two lanes on one bank"
  !ALL_LANES | (active & pending[0] & pending[1]
    & current.lane[0].bank = current.lane[1].bank);
cover "access after an atomic on its bank"
  !ALL_LANES | exists b: bank_t do busy[b] & active
    & exists l: lane_t do pending[l] & current.lane[l].bank = b end end;
cover "queue A full" queue[0].committed = ENTRIES;
cover "empty pass" tagged > 0 & tags[0].first & tags[0].last
  & forall l: lane_t do !tags[0].served[l] end;
