-- store issue pipeline, one rule firing per clock cycle

const
  INDEX_COUNT: 3;
  RECORD_INDEX_COUNT: 2;
  BANK_COUNT: 2;
  TABLE_SIZE: 2;
  ROB_SIZE: 2;
  RECORD_SLOTS: 2;
  SKID_SLOTS: 2;
  PREDICT_CYCLES: 3;
  VERSION_COUNT: 2;
  SEQ_COUNT: 4;
  WAIT_BOUND: 4;
  -- true: the east buffer pops on its registered nbr_ready alone and shows its head entry
  EAST_POP_ON_READY: false;

type
  index_t: 0..INDEX_COUNT-1;
  input_t: 0..RECORD_INDEX_COUNT;
  bank_t: 0..BANK_COUNT-1;
  wid_t: 0..TABLE_SIZE-1;
  tag_t: 0..ROB_SIZE-1;
  version_t: 0..VERSION_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;
  slot_t: 0..SKID_SLOTS-1;
  rob_state_t: enum { FREE, ALLOCATED, WRITTEN };

  list_stage_t: record
    valid: boolean;
    index: index_t;
    seq: seq_t;
  end;

  write_t: record
    valid: boolean;
    wid: wid_t;
    index: index_t;
    version: version_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    index: index_t;
    wid: wid_t;
    version: version_t;
    tag: tag_t;
    seq: seq_t;
  end;

  readback_t: record
    valid: boolean;
    tag: tag_t;
    seq: seq_t;
    version: version_t;
  end;

  bank_state_t: record
    request: request_t;
    done: write_t;
    capture: readback_t;
    buffer: array [0..RECORD_SLOTS-1] of readback_t;
    buffer_count: 0..RECORD_SLOTS;
    predict: readback_t;
    predict_count: 0..PREDICT_CYCLES-1;
    credit_out: boolean;
    ret: readback_t;
  end;

  rob_entry_t: record
    state: rob_state_t;
    seq: seq_t;
    expected: version_t;
  end;

var
  memory: array [index_t] of version_t;
  accepted: array [index_t] of version_t;

  rec_ready: boolean;
  rec_in: write_t;
  table: array [wid_t] of write_t;

  list_capture: list_stage_t;
  list_issue: list_stage_t;
  next_seq: seq_t;
  wait_count: 0..WAIT_BOUND + 1;

  credit: array [bank_t] of 0..RECORD_SLOTS;
  credit_q: array [bank_t] of boolean;
  ack_q: array [bank_t] of write_t;
  ret_q: array [bank_t] of readback_t;
  bank: array [bank_t] of bank_state_t;

  rob: array [tag_t] of rob_entry_t;
  head: tag_t;
  tail: tag_t;
  release_seq: seq_t;

  east_entry: array [slot_t] of seq_t;
  east_head: slot_t;
  east_count: 0..SKID_SLOTS;
  east_shown: boolean;
  ready_q: boolean;
  out_seq: seq_t;

function bank_of(index: index_t): bank_t;
begin
  return index % BANK_COUNT;
end;

function hazard(index: index_t): boolean;
begin
  return (rec_in.valid & rec_in.index = index)
       | exists w: wid_t do table[w].valid & table[w].index = index end;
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

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_readback(var r: readback_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_list(var l: list_stage_t);
begin
  undefine l;
  l.valid := false;
end;

ruleset rec_input: input_t; list_index: index_t; nbr_ready: boolean do
  rule "cycle"
    true
  ==>
  var
    handshake: boolean;
    stalled: boolean;
    issue: boolean;
    issue_bank: bank_t;
    issue_free: boolean;
    capture_moves: boolean;
    list_read: boolean;
    release: boolean;
    taken: boolean;
    held: 0..SKID_SLOTS;
    current: slot_t;
    nbr_valid: boolean;
    take: array [bank_t] of boolean;
    found: boolean;
    table_used: 0..TABLE_SIZE;
    request: request_t;
    readback: readback_t;
  begin
    -- decisions from the registers of this cycle
    handshake := rec_input < RECORD_INDEX_COUNT & rec_ready;

    stalled := list_issue.valid & hazard(list_issue.index);
    issue := false;
    if list_issue.valid & !stalled then
      issue_bank := bank_of(list_issue.index);
      issue := credit[issue_bank] > 0 & !(rec_in.valid & bank_of(rec_in.index) = issue_bank);
    end;
    issue_free := !list_issue.valid | issue;
    capture_moves := list_capture.valid & issue_free;
    list_read := (!list_capture.valid | capture_moves)
               & rob_used() + (list_capture.valid ? 1 : 0) + (list_issue.valid ? 1 : 0) < ROB_SIZE;

    -- east port: the registered ready tells whether the word shown in the last cycle was taken
    if EAST_POP_ON_READY then
      taken := east_count > 0 & ready_q;
      held := east_count;
      current := east_head;
    else
      taken := east_shown & ready_q;
      held := east_count - (taken ? 1 : 0);
      current := taken ? 1 - east_head : east_head;
    end;
    nbr_valid := held > 0;
    release := rob[head].state = WRITTEN & held < SKID_SLOTS;

    for b: bank_t do
      take[b] := bank[b].buffer_count > 0
               & (!bank[b].predict.valid | bank[b].predict_count = 0);
    end;

    cover "record handshake in the cycle a read of its index is checked"
      handshake & list_issue.valid & rec_input = list_issue.index & issue;
    cover "read waits for a pending write" stalled;
    cover "write takes the channel from a read" list_issue.valid & !stalled & !issue
      & credit[bank_of(list_issue.index)] > 0;

    cover "east word taken with two words held" taken & east_count = SKID_SLOTS;
    cover "east word held while nbr_ready is low" east_shown & !ready_q & nbr_valid;

    -- east port checks, plain valid and ready
    if east_shown & !ready_q then
      assert nbr_valid & east_entry[current] = out_seq
        "word withdrawn or changed on the east port before its transfer";
    end;
    if nbr_valid & nbr_ready then
      assert east_entry[current] = out_seq "word lost or sent twice at the east port";
      out_seq := (out_seq + 1) % SEQ_COUNT;
    end;

    -- east buffer
    if taken & EAST_POP_ON_READY then
      undefine east_entry[current];
      current := 1 - current;
      held := held - 1;
    elsif taken then
      undefine east_entry[east_head];
    end;
    east_shown := nbr_valid;
    ready_q := nbr_ready;

    -- ROB write, release, allocation
    for b: bank_t do
      if ret_q[b].valid then
        assert rob[ret_q[b].tag].state = ALLOCATED "return for an ROB entry that is not waiting";
        assert rob[ret_q[b].tag].seq = ret_q[b].seq "return written into an ROB entry it does not own";
        assert rob[ret_q[b].tag].expected = ret_q[b].version "read returns the wrong record version";
        rob[ret_q[b].tag].state := WRITTEN;
      end;
    end;

    if release then
      assert rob[head].seq = release_seq "release out of list order";
      release_seq := (release_seq + 1) % SEQ_COUNT;
      if held = 0 then
        east_entry[current] := rob[head].seq;
      else
        east_entry[1 - current] := rob[head].seq;
      end;
      held := held + 1;
      rob[head].state := FREE;
      undefine rob[head].seq;
      undefine rob[head].expected;
      head := (head + 1) % ROB_SIZE;
    end;
    east_head := current;
    east_count := held;

    if issue then
      assert rob[tail].state = FREE "list entry waits for ROB space after its read";
      rob[tail].state := ALLOCATED;
      rob[tail].seq := list_issue.seq;
      rob[tail].expected := accepted[list_issue.index];
    end;

    -- banks, back to front
    for b: bank_t do
      ret_q[b] := bank[b].ret;
      if bank[b].predict.valid & bank[b].predict_count = 0 then
        bank[b].ret := bank[b].predict;
      else
        clear_readback(bank[b].ret);
      end;

      if take[b] then
        bank[b].predict := bank[b].buffer[0];
        bank[b].predict_count := PREDICT_CYCLES - 1;
        for k: 0..RECORD_SLOTS-2 do
          if k + 1 < bank[b].buffer_count then bank[b].buffer[k] := bank[b].buffer[k + 1]; end;
        end;
        bank[b].buffer_count := bank[b].buffer_count - 1;
        undefine bank[b].buffer[bank[b].buffer_count];
      elsif bank[b].predict.valid & bank[b].predict_count > 0 then
        bank[b].predict_count := bank[b].predict_count - 1;
      else
        clear_readback(bank[b].predict);
        undefine bank[b].predict_count;
      end;

      if issue then
        if issue_bank = b then
          credit[b] := credit[b] - 1;
        end;
      end;
      if credit_q[b] then
        assert credit[b] < RECORD_SLOTS "credit arrives at a full counter";
        credit[b] := credit[b] + 1;
      end;
      credit_q[b] := bank[b].credit_out;
      bank[b].credit_out := take[b];

      if bank[b].capture.valid then
        assert bank[b].buffer_count < RECORD_SLOTS "read arrives at a full record buffer";
        bank[b].buffer[bank[b].buffer_count] := bank[b].capture;
        bank[b].buffer_count := bank[b].buffer_count + 1;
      end;

      if ack_q[b].valid then
        assert table[ack_q[b].wid].valid "write acknowledge for a free table entry";
        assert table[ack_q[b].wid].index = ack_q[b].index
             & table[ack_q[b].wid].version = ack_q[b].version
          "write acknowledge frees an entry it does not own";
        clear_write(table[ack_q[b].wid]);
      end;
      ack_q[b] := bank[b].done;

      request := bank[b].request;
      clear_write(bank[b].done);
      clear_readback(bank[b].capture);
      if request.valid & request.write then
        memory[request.index] := request.version;
        bank[b].done.valid := true;
        bank[b].done.wid := request.wid;
        bank[b].done.index := request.index;
        bank[b].done.version := request.version;
      elsif request.valid then
        bank[b].capture.valid := true;
        bank[b].capture.tag := request.tag;
        bank[b].capture.seq := request.seq;
        bank[b].capture.version := memory[request.index];
      end;
      undefine bank[b].request;
      bank[b].request.valid := false;
    end;

    -- issue stage: the write in rec_in always wins its channel
    if rec_in.valid then
      found := false;
      for w: wid_t do
        if !found & !table[w].valid then
          found := true;
          table[w] := rec_in;
          undefine request;
          request.valid := true;
          request.write := true;
          request.index := rec_in.index;
          request.wid := w;
          request.version := rec_in.version;
        end;
      end;
      assert found "record in rec_in without a free table entry";
      bank[bank_of(rec_in.index)].request := request;
    end;

    if issue then
      undefine request;
      request.valid := true;
      request.write := false;
      request.index := list_issue.index;
      request.tag := tail;
      request.seq := list_issue.seq;
      bank[issue_bank].request := request;
      tail := (tail + 1) % ROB_SIZE;
    end;

    -- stall bound, restarted by every record of the same index that is accepted
    if stalled & !(handshake & rec_input = list_issue.index) then
      wait_count := wait_count + 1;
      assert wait_count <= WAIT_BOUND "read stalled on a pending write does not clear";
    else
      wait_count := 0;
    end;

    -- list pipeline
    if issue then
      clear_list(list_issue);
    end;
    if capture_moves then
      list_issue := list_capture;
      clear_list(list_capture);
    end;
    if list_read then
      list_capture.valid := true;
      list_capture.index := list_index;
      list_capture.seq := next_seq;
      next_seq := (next_seq + 1) % SEQ_COUNT;
    end;

    -- record input
    if handshake then
      accepted[rec_input] := (accepted[rec_input] + 1) % VERSION_COUNT;
      rec_in.valid := true;
      rec_in.index := rec_input;
      rec_in.version := accepted[rec_input];
    else
      clear_write(rec_in);
    end;
    table_used := 0;
    for w: wid_t do
      if table[w].valid then table_used := table_used + 1; end;
    end;
    rec_ready := table_used + (rec_in.valid ? 1 : 0) < TABLE_SIZE;
  end;
end;

startstate "reset"
begin
  for i: index_t do
    memory[i] := 0;
    accepted[i] := 0;
  end;
  rec_ready := true;
  clear_write(rec_in);
  for w: wid_t do
    clear_write(table[w]);
  end;
  clear_list(list_capture);
  clear_list(list_issue);
  next_seq := 0;
  wait_count := 0;
  for b: bank_t do
    credit[b] := RECORD_SLOTS;
    credit_q[b] := false;
    clear_write(ack_q[b]);
    clear_readback(ret_q[b]);
    undefine bank[b];
    bank[b].request.valid := false;
    clear_write(bank[b].done);
    clear_readback(bank[b].capture);
    bank[b].buffer_count := 0;
    clear_readback(bank[b].predict);
    bank[b].credit_out := false;
    clear_readback(bank[b].ret);
  end;
  for t: tag_t do
    rob[t].state := FREE;
    undefine rob[t].seq;
    undefine rob[t].expected;
  end;
  head := 0;
  tail := 0;
  release_seq := 0;
  undefine east_entry;
  east_head := 0;
  east_count := 0;
  east_shown := false;
  ready_q := false;
  out_seq := 0;
end;
