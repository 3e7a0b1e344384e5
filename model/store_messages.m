-- store protocol at message level: record input, pending-write table,
-- issue stage, bank channels and reorder buffer

const
  INDEX_COUNT: 3;
  BANK_COUNT: 2;
  TABLE_SIZE: 2;
  ROB_SIZE: 2;
  CHANNEL_DEPTH: 1;
  RECORD_SLOTS: 2;
  VERSION_COUNT: 3;
  SEQ_COUNT: 2;

type
  index_t: 0..INDEX_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  wid_t: 0..TABLE_SIZE-1;
  tag_t: 0..ROB_SIZE-1;
  version_t: 0..VERSION_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;
  credit_t: 0..RECORD_SLOTS;
  kind_t: enum { READ, WRITE };
  rob_state_t: enum { FREE, ALLOCATED, WRITTEN };

  request_t: record
    kind: kind_t;
    index: index_t;
    wid: wid_t;
    version: version_t;
    tag: tag_t;
    seq: seq_t;
  end;

  readback_t: record
    tag: tag_t;
    seq: seq_t;
    version: version_t;
  end;

  ack_t: record
    wid: wid_t;
    index: index_t;
    version: version_t;
  end;

  table_entry_t: record
    valid: boolean;
    index: index_t;
    version: version_t;
  end;

  rob_entry_t: record
    state: rob_state_t;
    seq: seq_t;
    expected: version_t;
  end;

  bank_state_t: record
    channel: array [0..CHANNEL_DEPTH-1] of request_t;
    channel_count: 0..CHANNEL_DEPTH;
    buffer: array [0..RECORD_SLOTS-1] of readback_t;
    buffer_count: 0..RECORD_SLOTS;
    acks: array [0..TABLE_SIZE-1] of ack_t;
    ack_count: 0..TABLE_SIZE;
    credits_in_flight: credit_t;
  end;

var
  memory: array [index_t] of version_t;
  accepted: array [index_t] of version_t;

  rec_in_valid: boolean;
  rec_in_index: index_t;
  rec_in_version: version_t;
  table: array [wid_t] of table_entry_t;

  entry_valid: boolean;
  entry_index: index_t;
  entry_seq: seq_t;
  next_seq: seq_t;

  credit: array [bank_t] of credit_t;
  rob: array [tag_t] of rob_entry_t;
  head: tag_t;
  tail: tag_t;
  release_seq: seq_t;

  bank: array [bank_t] of bank_state_t;

  -- freeze stops list reads, read issue and release, so the write path must drain alone
  freeze_allowed: boolean;
  frozen: boolean;

function bank_of(index: index_t): bank_t;
begin
  return index % BANK_COUNT;
end;

function hazard(index: index_t): boolean;
begin
  return (rec_in_valid & rec_in_index = index)
       | exists w: wid_t do table[w].valid & table[w].index = index end;
end;

function table_full(): boolean;
begin
  return forall w: wid_t do table[w].valid end;
end;

function rob_used(): 0..ROB_SIZE;
var n: 0..ROB_SIZE;
begin
  n := 0;
  for t: tag_t do
    if rob[t].state != FREE then n := n + 1; end;
  end;
  return n;
end;

function writes_pending(): boolean;
begin
  return rec_in_valid | exists w: wid_t do table[w].valid end;
end;

function idle(): boolean;
begin
  return !writes_pending() & !entry_valid
       & (forall t: tag_t do rob[t].state = FREE end)
       & (forall b: bank_t do
            bank[b].channel_count = 0 & bank[b].buffer_count = 0
            & bank[b].ack_count = 0
            & bank[b].credits_in_flight = 0
          end);
end;

procedure push_request(b: bank_t; request: request_t);
begin
  assert bank[b].channel_count < CHANNEL_DEPTH "request channel overflow";
  bank[b].channel[bank[b].channel_count] := request;
  bank[b].channel_count := bank[b].channel_count + 1;
end;

procedure pop_request(b: bank_t);
begin
  for k: 0..CHANNEL_DEPTH-1 do
    if k + 1 < bank[b].channel_count then
      bank[b].channel[k] := bank[b].channel[k + 1];
    end;
  end;
  bank[b].channel_count := bank[b].channel_count - 1;
  undefine bank[b].channel[bank[b].channel_count];
end;

procedure pop_buffer(b: bank_t);
begin
  for k: 0..RECORD_SLOTS-2 do
    if k + 1 < bank[b].buffer_count then
      bank[b].buffer[k] := bank[b].buffer[k + 1];
    end;
  end;
  bank[b].buffer_count := bank[b].buffer_count - 1;
  undefine bank[b].buffer[bank[b].buffer_count];
end;

procedure pop_ack(b: bank_t);
begin
  for k: 0..TABLE_SIZE-2 do
    if k + 1 < bank[b].ack_count then
      bank[b].acks[k] := bank[b].acks[k + 1];
    end;
  end;
  bank[b].ack_count := bank[b].ack_count - 1;
  undefine bank[b].acks[bank[b].ack_count];
end;

-- record input

ruleset i: index_t do
  rule "record accepted"
    !frozen & !rec_in_valid & !table_full()
  ==>
  begin
    accepted[i] := (accepted[i] + 1) % VERSION_COUNT;
    rec_in_valid := true;
    rec_in_index := i;
    rec_in_version := accepted[i];
  end;
end;

rule "write issued"
  rec_in_valid & bank[bank_of(rec_in_index)].channel_count < CHANNEL_DEPTH
==>
var
  request: request_t;
  found: boolean;
begin
  found := false;
  for w: wid_t do
    if !found & !table[w].valid then
      found := true;
      table[w].valid := true;
      table[w].index := rec_in_index;
      table[w].version := rec_in_version;
      undefine request;
      request.kind := WRITE;
      request.index := rec_in_index;
      request.wid := w;
      request.version := rec_in_version;
    end;
  end;
  assert found "record in rec_in without a free table entry";
  push_request(bank_of(rec_in_index), request);
  rec_in_valid := false;
  undefine rec_in_index;
  undefine rec_in_version;
end;

-- list read with ROB reservation, then issue

ruleset i: index_t do
  rule "list entry read"
    !frozen & !entry_valid & rob_used() < ROB_SIZE
  ==>
  begin
    entry_valid := true;
    entry_index := i;
    entry_seq := next_seq;
    next_seq := (next_seq + 1) % SEQ_COUNT;
  end;
end;

rule "read issued"
  !frozen & entry_valid & !hazard(entry_index)
  & credit[bank_of(entry_index)] > 0
  & !(rec_in_valid & bank_of(rec_in_index) = bank_of(entry_index))
  & bank[bank_of(entry_index)].channel_count < CHANNEL_DEPTH
==>
var request: request_t;
begin
  assert rob[tail].state = FREE "list entry waits for ROB space after its read";
  rob[tail].state := ALLOCATED;
  rob[tail].seq := entry_seq;
  rob[tail].expected := accepted[entry_index];
  undefine request;
  request.kind := READ;
  request.index := entry_index;
  request.tag := tail;
  request.seq := entry_seq;
  push_request(bank_of(entry_index), request);
  credit[bank_of(entry_index)] := credit[bank_of(entry_index)] - 1;
  tail := (tail + 1) % ROB_SIZE;
  entry_valid := false;
  undefine entry_index;
  undefine entry_seq;
end;

-- bank: one access per request in channel order

ruleset b: bank_t do
  rule "bank access"
    bank[b].channel_count > 0
  ==>
  var
    request: request_t;
    ack: ack_t;
    readback: readback_t;
  begin
    request := bank[b].channel[0];
    if request.kind = WRITE then
      memory[request.index] := request.version;
      ack.wid := request.wid;
      ack.index := request.index;
      ack.version := request.version;
      assert bank[b].ack_count < TABLE_SIZE "write acknowledge overflow";
      bank[b].acks[bank[b].ack_count] := ack;
      bank[b].ack_count := bank[b].ack_count + 1;
    else
      assert bank[b].buffer_count < RECORD_SLOTS "read arrives at a full record buffer";
      readback.tag := request.tag;
      readback.seq := request.seq;
      readback.version := memory[request.index];
      bank[b].buffer[bank[b].buffer_count] := readback;
      bank[b].buffer_count := bank[b].buffer_count + 1;
    end;
    pop_request(b);
  end;

  rule "predictor takes record"
    bank[b].buffer_count > 0
  ==>
  var readback: readback_t;
  begin
    readback := bank[b].buffer[0];
    assert rob[readback.tag].state = ALLOCATED "return for an ROB entry that is not waiting";
    assert rob[readback.tag].seq = readback.seq "return written into an ROB entry it does not own";
    assert rob[readback.tag].expected = readback.version "read returns the wrong record version";
    rob[readback.tag].state := WRITTEN;
    pop_buffer(b);
    assert bank[b].credits_in_flight < RECORD_SLOTS "credit overflow";
    bank[b].credits_in_flight := bank[b].credits_in_flight + 1;
  end;

  rule "credit arrives"
    bank[b].credits_in_flight > 0
  ==>
  begin
    assert credit[b] < RECORD_SLOTS "credit arrives at a full counter";
    credit[b] := credit[b] + 1;
    bank[b].credits_in_flight := bank[b].credits_in_flight - 1;
  end;

  rule "write acknowledge arrives"
    bank[b].ack_count > 0
  ==>
  var ack: ack_t;
  begin
    ack := bank[b].acks[0];
    assert table[ack.wid].valid "write acknowledge for a free table entry";
    assert table[ack.wid].index = ack.index & table[ack.wid].version = ack.version
      "write acknowledge frees an entry it does not own";
    table[ack.wid].valid := false;
    undefine table[ack.wid].index;
    undefine table[ack.wid].version;
    pop_ack(b);
  end;

end;

-- in-order release

rule "entry released"
  !frozen & rob[head].state = WRITTEN
==>
begin
  assert rob[head].seq = release_seq "release out of list order";
  release_seq := (release_seq + 1) % SEQ_COUNT;
  rob[head].state := FREE;
  undefine rob[head].seq;
  undefine rob[head].expected;
  head := (head + 1) % ROB_SIZE;
end;

rule "freeze read side"
  freeze_allowed & !frozen
==>
begin
  frozen := true;
end;

ruleset allowed: boolean do
  startstate "reset"
  begin
    undefine memory;
    undefine accepted;
    for i: index_t do
      memory[i] := 0;
      accepted[i] := 0;
    end;
    rec_in_valid := false;
    undefine rec_in_index;
    undefine rec_in_version;
    for w: wid_t do
      table[w].valid := false;
      undefine table[w].index;
      undefine table[w].version;
    end;
    entry_valid := false;
    undefine entry_index;
    undefine entry_seq;
    next_seq := 0;
    for b: bank_t do
      credit[b] := RECORD_SLOTS;
      undefine bank[b];
      bank[b].channel_count := 0;
      bank[b].buffer_count := 0;
      bank[b].ack_count := 0;
      bank[b].credits_in_flight := 0;
    end;
    for t: tag_t do
      rob[t].state := FREE;
      undefine rob[t].seq;
      undefine rob[t].expected;
    end;
    head := 0;
    tail := 0;
    release_seq := 0;
    freeze_allowed := allowed;
    frozen := false;
  end;
end;

invariant "ROB holds at most its size"
  rob_used() <= ROB_SIZE;

liveness "pending writes drain with the read side frozen"
  !frozen | !writes_pending();

liveness "store returns to idle"
  freeze_allowed | idle();

cover "read waits for a pending write"
  entry_valid & hazard(entry_index);

cover "read issued beside a pending write of its bank"
  entry_valid & !hazard(entry_index) & exists w: wid_t do
    table[w].valid & bank_of(table[w].index) = bank_of(entry_index) end;
