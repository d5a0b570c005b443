-- Bank pipeline, cycle by cycle

const
  QUEUE_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  WEIGHT0: 2;
  WEIGHT1: 1;
  MAX_WEIGHT: 2;
  IN_FLIGHT: 3;

type
  source_t: 0..1;
  bit_t: 0..1;
  lane_t: 0..1;
  kind_t: enum { READ, PARTIAL, FULL };
  status_t: enum { OKAY, ISOLATED, UNCORRECTABLE };

  -- Source s acts for function s. Seq is a checker field, the parity of the
  -- request's position in its source's stream. A write's data and epoch are
  -- taken from it, so two writes in a row from one source always differ
  -- and both counters are used.
  request_t: record
    kind: kind_t;
    lane: lane_t;
    data: bit_t;
    private: boolean;
    inject: boolean;
    epoch: bit_t;
    seq: bit_t;
  end;

  word_t: record
    data: array [lane_t] of bit_t;
    owner: bit_t;
    private: boolean;
    poisoned: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of request_t;
  end;

  stage_kind_t: enum { IDLE, READ_ACCESS, FULL_WRITE, MERGE, WRITE_BACK };

  -- Forward is the distance in grants back to the newest pending write-back
  -- on the same word (0: none). Expect holds the checker's answer for a read.
  stage_t: record
    kind: stage_kind_t;
    source: source_t;
    request: request_t;
    forward: 0..2;
    poison: boolean;
    drop: boolean;
    word: word_t;
    expect_data: array [lane_t] of bit_t;
    expect_status: status_t;
  end;

  offer_t: record
    valid: boolean;
    request: request_t;
  end;

  result_t: record
    data: array [lane_t] of bit_t;
    status: status_t;
  end;

var
  -- Request side
  queue: array [source_t] of queue_t;
  ready: array [source_t] of boolean;
  accept_seq: array [source_t] of bit_t;
  grant_seq: array [source_t] of bit_t;

  -- Arbiter
  pointer: source_t;
  credit: 0..MAX_WEIGHT;
  waited: array [source_t] of 0..MAX_WEIGHT + 1;

  -- Pipeline: SRAM input register, SRAM output, read data register, and the
  -- write-back written at the previous edge
  access: stage_t;
  sram_out: stage_t;
  read_data: stage_t;
  last_write_back: record valid: boolean; word: word_t; end;
  reserved: array [1..3] of boolean;

  sram: word_t;
  reference: word_t;
  pending: array [source_t] of array [bit_t] of 0..QUEUE_DEPTH + 3;
  responses: array [source_t] of 0..RESPONSE_DEPTH;

-- Word rules as the specification states them

function weight(s: source_t): 1..MAX_WEIGHT;
begin
  if s = 0 then return WEIGHT0; else return WEIGHT1; end;
end;

function read_result(w: word_t; f: bit_t): result_t;
var r: result_t;
begin
  if w.private & w.owner != f then
    r.data[0] := 0;
    r.data[1] := 0;
    r.status := ISOLATED;
  elsif w.poisoned then
    r.data[0] := 0;
    r.data[1] := 0;
    r.status := UNCORRECTABLE;
  else
    r.data := w.data;
    r.status := OKAY;
  end;
  return r;
end;

function counted(s: source_t; r: request_t): boolean;
begin
  return r.kind != READ & !r.private;
end;

procedure apply_reference(s: source_t; r: request_t; poison: boolean);
begin
  if r.kind = FULL then
    reference.data[0] := r.data;
    reference.data[1] := r.data;
    reference.owner := s;
    reference.private := r.private;
    reference.poisoned := poison;
  elsif !(reference.private & reference.owner != s) then
    reference.data[r.lane] := r.data;
    reference.owner := s;
    reference.private := r.private;
  end;
end;

-- Merge as the pipeline does it: byte enables over the base word, with the
-- isolation check only for a partial write
function merge(base: word_t; s: source_t; r: request_t; poison: boolean): stage_t;
var m: stage_t;
begin
  m.kind := WRITE_BACK;
  m.source := s;
  m.request := r;
  undefine m.forward;
  undefine m.expect_data;
  undefine m.expect_status;
  m.poison := poison;
  m.word := base;
  m.drop := false;
  if r.kind = FULL then
    m.word.data[0] := r.data;
    m.word.data[1] := r.data;
    m.word.owner := s;
    m.word.private := r.private;
    m.word.poisoned := poison;
  elsif base.private & base.owner != s then
    m.drop := true;
  else
    m.word.data[r.lane] := r.data;
    m.word.owner := s;
    m.word.private := r.private;
  end;
  return m;
end;

function reads_in_flight(s: source_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if access.kind = READ_ACCESS then if access.source = s then n := n + 1; end; end;
  if sram_out.kind = READ_ACCESS then if sram_out.source = s then n := n + 1; end; end;
  if read_data.kind = READ_ACCESS then if read_data.source = s then n := n + 1; end; end;
  return n;
end;

function eligible(s: source_t): boolean;
begin
  if queue[s].count = 0 then
    return false;
  end;
  if queue[s].entry[0].kind = READ then
    return RESPONSE_DEPTH - responses[s] > reads_in_flight(s);
  end;
  return true;
end;

function stage_counts(x: stage_t; s: source_t; e: bit_t): 0..1;
begin
  if x.kind = WRITE_BACK then
    if x.drop then
      return 0;
    end;
  end;
  if x.kind = FULL_WRITE | x.kind = MERGE | x.kind = WRITE_BACK then
    if x.source = s & counted(x.source, x.request) & x.request.epoch = e then
      return 1;
    end;
  end;
  return 0;
end;

function writes_owed(s: source_t; e: bit_t): 0..QUEUE_DEPTH + 3;
var n: 0..QUEUE_DEPTH + 3;
begin
  n := stage_counts(access, s, e) + stage_counts(sram_out, s, e) + stage_counts(read_data, s, e);
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue[s].count then
      if counted(s, queue[s].entry[i]) & queue[s].entry[i].epoch = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function requests_in_bank(): 0..IN_FLIGHT + 2;
var n: 0..IN_FLIGHT + 2;
begin
  n := queue[0].count + queue[1].count;
  if access.kind != IDLE then n := n + 1; end;
  if sram_out.kind != IDLE then n := n + 1; end;
  if read_data.kind != IDLE then n := n + 1; end;
  return n;
end;

-- Decode an offer: 0 nothing, 1 read, 2 and 3 partial write, 4 to 7 full
-- write. Odd choices are private and 6 and 7 carry an injected error. Source 0
-- writes lane 0 and uses 0, 1, 2 and 4. Source 1 writes lane 1 and marks
-- words private with partial writes only.
function offer(s: source_t; choice: 0..7): offer_t;
var o: offer_t;
begin
  undefine o;
  o.valid := choice > 0;
  if choice = 0 then
    return o;
  end;
  o.request.seq := accept_seq[s];
  if choice = 1 then
    o.request.kind := READ;
    return o;
  end;
  o.request.data := accept_seq[s];
  o.request.private := s = 1 & choice % 2 = 1;
  o.request.inject := choice >= 6;
  if !o.request.private then
    o.request.epoch := accept_seq[s];
  end;
  if choice <= 3 & s = 0 then
    o.request.kind := PARTIAL;
    o.request.lane := 0;
  elsif choice <= 3 then
    o.request.kind := PARTIAL;
    o.request.lane := 1;
  else
    o.request.kind := FULL;
  end;
  return o;
end;

function write_in_flight(): boolean;
begin
  return access.kind = FULL_WRITE | access.kind = MERGE | access.kind = WRITE_BACK
    | sram_out.kind = MERGE | read_data.kind = MERGE;
end;

procedure clear_stage(var x: stage_t);
begin
  undefine x;
  x.kind := IDLE;
end;

procedure retire(s: source_t; r: request_t);
begin
  if counted(s, r) then
    assert pending[s][r.epoch] > 0 "epoch count below zero";
    pending[s][r.epoch] := pending[s][r.epoch] - 1;
  end;
end;

-- Reset

startstate
begin
  for s: source_t do
    queue[s].count := 0;
    undefine queue[s].entry;
    ready[s] := true;
    accept_seq[s] := 0;
    grant_seq[s] := 0;
    waited[s] := 0;
    responses[s] := 0;
    for e: bit_t do
      pending[s][e] := 0;
    end;
  end;
  pointer := 0;
  credit := WEIGHT0;
  clear_stage(access);
  clear_stage(sram_out);
  clear_stage(read_data);
  last_write_back.valid := false;
  undefine last_write_back.word;
  for k: 1..3 do
    reserved[k] := false;
  end;
  sram.data[0] := 0;
  sram.data[1] := 0;
  sram.owner := 0;
  sram.private := false;
  sram.poisoned := false;
  reference := sram;
end;

-- One clock edge. Offer0 and offer1 pick what each source presents (0 for
-- nothing), pop the response queue that the top drains at this edge.

ruleset offer0: 0..7; offer1: 0..7; pop: 0..2 do
  rule "clock"
    (pop < 2 -> responses[pop] > 0)
    & (offer0 = 0 | offer0 = 1 | offer0 = 2 | offer0 = 4)
    & offer1 != 5 & offer1 != 7
    & (offer0 > 0 -> ready[0])
    & (offer1 > 0 -> ready[1])
    & requests_in_bank() + (offer0 > 0 ? 1 : 0) + (offer1 > 0 ? 1 : 0) <= IN_FLIGHT
  ==>
  var merged: stage_t;
  var result: result_t;
  var base: word_t;
  var granted: boolean;
  var winner: source_t;
  var head: request_t;
  var balance: -1..MAX_WEIGHT;
  var forward: 0..2;
  var can_go: array [source_t] of boolean;
  var incoming: array [source_t] of offer_t;
  begin
    incoming[0] := offer(0, offer0);
    incoming[1] := offer(1, offer1);

    -- Decode reads and merge write-backs leaving the read data register
    clear_stage(merged);
    if read_data.kind = READ_ACCESS | read_data.kind = MERGE then
      if read_data.forward = 1 then
        assert access.kind = WRITE_BACK "forwarded write-back missing";
        base := access.word;
      elsif read_data.forward = 2 then
        assert last_write_back.valid "forwarded write-back missing";
        base := last_write_back.word;
      else
        base := read_data.word;
      end;
    end;
    if read_data.kind = READ_ACCESS then
      result := read_result(base, read_data.source);
      assert result.status = read_data.expect_status "read returned the wrong status";
      assert result.data = read_data.expect_data "read returned stale data";
      assert responses[read_data.source] < RESPONSE_DEPTH "response queue overflow";
      responses[read_data.source] := responses[read_data.source] + 1;
    elsif read_data.kind = MERGE then
      merged := merge(base, read_data.source, read_data.request, read_data.poison);
      if merged.drop then
        retire(merged.source, merged.request);
      end;
    end;

    -- Access the SRAM with the input register
    if access.kind = WRITE_BACK then
      if !access.drop then
        sram := access.word;
        retire(access.source, access.request);
      end;
      last_write_back.valid := true;
      last_write_back.word := access.word;
    else
      last_write_back.valid := false;
      undefine last_write_back.word;
    end;
    if access.kind = FULL_WRITE then
      sram := access.word;
      retire(access.source, access.request);
    end;
    read_data := sram_out;
    if access.kind = READ_ACCESS | access.kind = MERGE then
      sram_out := access;
      sram_out.word := sram;
    else
      clear_stage(sram_out);
    end;

    -- Arbitrate over the queue heads
    for s: source_t do
      can_go[s] := eligible(s);
    end;
    if reserved[1] then
      assert merged.kind = WRITE_BACK "reserved slot without a write-back";
    else
      assert merged.kind = IDLE "write-back into an unreserved slot";
    end;
    granted := false;
    if !reserved[1] then
      if can_go[pointer] then
        winner := pointer;
        granted := true;
      elsif can_go[1 - pointer] then
        winner := 1 - pointer;
        pointer := winner;
        credit := weight(winner);
        granted := true;
      end;
    end;
    reserved[1] := reserved[2];
    reserved[2] := reserved[3];
    reserved[3] := false;

    assert !(granted & merged.kind = WRITE_BACK) "grant collides with a write-back";
    if merged.kind = WRITE_BACK then
      access := merged;
    else
      clear_stage(access);
    end;

    if granted then
      head := queue[winner].entry[0];
      for i := 0 to QUEUE_DEPTH - 2 do
        queue[winner].entry[i] := queue[winner].entry[i + 1];
      end;
      undefine queue[winner].entry[QUEUE_DEPTH - 1];
      queue[winner].count := queue[winner].count - 1;
      assert head.seq = grant_seq[winner] "requests of one source granted out of order";
      grant_seq[winner] := 1 - grant_seq[winner];

      -- Find the newest pending write-back. The one merging now is in its
      -- reserved slot, so nothing can be granted behind it.
      if sram_out.kind = MERGE then
        forward := 1;
      elsif read_data.kind = MERGE then
        forward := 2;
      else
        forward := 0;
      end;

      access.source := winner;
      access.request := head;
      access.forward := forward;
      if head.kind = READ then
        access.kind := READ_ACCESS;
        result := read_result(reference, winner);
        access.expect_data := result.data;
        access.expect_status := result.status;
      elsif head.kind = FULL & forward = 0 then
        access.kind := FULL_WRITE;
        undefine access.forward;
        access.poison := head.inject;
        access.drop := false;
        access.word.data[0] := head.data;
        access.word.data[1] := head.data;
        access.word.owner := winner;
        access.word.private := head.private;
        access.word.poisoned := head.inject;
        apply_reference(winner, head, head.inject);
      else
        access.kind := MERGE;
        access.poison := head.kind = FULL & head.inject;
        reserved[3] := true;
        apply_reference(winner, head, access.poison);
      end;

      -- Charge the grant against the weight, two for a read-modify-write
      if access.kind = MERGE then
        balance := credit - 2;
      else
        balance := credit - 1;
      end;
      if balance <= 0 then
        pointer := 1 - winner;
        credit := weight(1 - winner);
      else
        credit := balance;
      end;
    end;

    -- Bound the wait of every eligible head that lost
    for s: source_t do
      if granted & winner = s then
        waited[s] := 0;
      elsif can_go[s] & granted then
        assert waited[s] < weight(1 - s) "queue head starved";
        waited[s] := waited[s] + 1;
      end;
    end;

    -- Accept new requests behind the queue heads
    for s: source_t do
      if incoming[s].valid then
        assert queue[s].count < QUEUE_DEPTH "request queue overflow";
        queue[s].entry[queue[s].count] := incoming[s].request;
        queue[s].count := queue[s].count + 1;
        accept_seq[s] := 1 - accept_seq[s];
        if counted(s, incoming[s].request) then
          pending[s][incoming[s].request.epoch] := pending[s][incoming[s].request.epoch] + 1;
        end;
      end;
      ready[s] := queue[s].count < QUEUE_DEPTH;
    end;

    if pop < 2 then
      responses[pop] := responses[pop] - 1;
    end;
  end;
end;

-- Properties

invariant "SRAM word equals the reference when no write is in flight"
  !write_in_flight() -> sram = reference;

invariant "epoch counts match the writes still owed"
  forall s: source_t do forall e: bit_t do
    pending[s][e] = writes_owed(s, e)
  end end;

