-- Flush and epoch protocol

const
  STAGE_DEPTH: 2;
  QUEUE_DEPTH: 2;
  REPORT_LATENCY: 1;
  FLUSH_WAIT: 1;
  FLUSHES_IN_FLIGHT: 2;
  WRITES_IN_FLIGHT: 1;

type
  host_t: 0..1;
  bank_t: scalarset(2);
  epoch_t: 0..1;
  kind_t: enum { WRITE, FLUSH };

  -- Covered is a checker field on a write: it was accepted before the flush
  -- of its host that is now in progress. On a flush still in the port
  -- register it means that the flush has started.
  message_t: record
    kind: kind_t;
    bank: bank_t;
    epoch: epoch_t;
    covered: boolean;
  end;

  stage_t: record
    count: 0..STAGE_DEPTH;
    entry: array [0..STAGE_DEPTH-1] of message_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of message_t;
  end;

  flush_state_t: enum { IDLE, DRAINING, WAITING };

var
  flood: boolean;

  -- Host ports
  open_epoch: array [host_t] of epoch_t;
  writes_in_flight: array [host_t] of 0..WRITES_IN_FLIGHT;
  flushes_issued: array [host_t] of 0..FLUSHES_IN_FLIGHT;
  port_valid: array [host_t] of boolean;
  port_entry: array [host_t] of message_t;

  -- Flush control
  flush_state: array [host_t] of flush_state_t;
  closed_epoch: array [host_t] of epoch_t;
  marker_pushed: array [host_t] of array [bank_t] of boolean;
  marker_left: array [host_t] of array [bank_t] of boolean;
  flush_timer: array [host_t] of 0..FLUSH_WAIT;

  -- Distribution stages, one per host and half
  stage: array [host_t] of array [bank_t] of stage_t;

  -- Banks
  queue: array [bank_t] of array [host_t] of queue_t;
  pending: array [bank_t] of array [host_t] of array [epoch_t] of 0..QUEUE_DEPTH;
  report: array [bank_t] of array [host_t] of array [epoch_t] of array [0..REPORT_LATENCY-1] of boolean;
  round_robin: array [bank_t] of host_t;

-- FIFO procedures

procedure stage_push(var s: stage_t; m: message_t);
begin
  assert s.count < STAGE_DEPTH "stage overflow";
  s.entry[s.count] := m;
  s.count := s.count + 1;
end;

procedure stage_pop(var s: stage_t);
begin
  for i := 0 to STAGE_DEPTH - 2 do
    s.entry[i] := s.entry[i + 1];
  end;
  undefine s.entry[STAGE_DEPTH - 1];
  s.count := s.count - 1;
end;

procedure queue_push(var q: queue_t; m: message_t);
begin
  assert q.count < QUEUE_DEPTH "bank queue overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure queue_pop(var q: queue_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    q.entry[i] := q.entry[i + 1];
  end;
  undefine q.entry[QUEUE_DEPTH - 1];
  q.count := q.count - 1;
end;

function host_queue_busy(b: bank_t; h: host_t): boolean;
begin
  return queue[b][h].count > 0 | (flood & h = 1);
end;

-- Count the writes of host h that are still ahead of its flush
function covered_writes(h: host_t): 0..12;
var n: 0..12;
begin
  n := 0;
  for half: bank_t do
    for i := 0 to STAGE_DEPTH - 1 do
      if i < stage[h][half].count then
        if stage[h][half].entry[i].kind = WRITE & stage[h][half].entry[i].covered then
          n := n + 1;
        end;
      end;
    end;
  end;
  for b: bank_t do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue[b][h].count then
        if queue[b][h].entry[i].covered then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function queued_writes(b: bank_t; h: host_t; e: epoch_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue[b][h].count then
      if queue[b][h].entry[i].epoch = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function markers_in_stages(h: host_t): 0..2 * STAGE_DEPTH;
var n: 0..2 * STAGE_DEPTH;
begin
  n := 0;
  for half: bank_t do
    for i := 0 to STAGE_DEPTH - 1 do
      if i < stage[h][half].count then
        if stage[h][half].entry[i].kind = FLUSH then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Mark every write of host h that is in flight
procedure cover_writes(h: host_t);
begin
  for half: bank_t do
    for i := 0 to STAGE_DEPTH - 1 do
      if i < stage[h][half].count then
        if stage[h][half].entry[i].kind = WRITE then
          stage[h][half].entry[i].covered := true;
        end;
      end;
    end;
  end;
  for b: bank_t do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue[b][h].count then
        queue[b][h].entry[i].covered := true;
      end;
    end;
  end;
end;

-- Reset

ruleset flooding: boolean do
  startstate
  begin
    flood := flooding;
    for h: host_t do
      open_epoch[h] := 0;
      flushes_issued[h] := 0;
      port_valid[h] := false;
      undefine port_entry[h];
      flush_state[h] := IDLE;
      undefine closed_epoch[h];
      undefine flush_timer[h];
      writes_in_flight[h] := 0;
      for b: bank_t do
        undefine marker_pushed[h][b];
        undefine marker_left[h][b];
        stage[h][b].count := 0;
        undefine stage[h][b].entry;
      end;
    end;
    for b: bank_t do
      round_robin[b] := 0;
      for h: host_t do
        queue[b][h].count := 0;
        undefine queue[b][h].entry;
        for e: epoch_t do
          pending[b][h][e] := 0;
          for k := 0 to REPORT_LATENCY - 1 do
            report[b][h][e][k] := true;
          end;
        end;
      end;
    end;

    -- Host 1 floods: its queue in every bank is never empty, so its count
    -- for epoch 0 never reaches zero.
    if flood then
      for b: bank_t do
        pending[b][1][0] := QUEUE_DEPTH;
        for k := 0 to REPORT_LATENCY - 1 do
          report[b][1][0][k] := false;
        end;
      end;
    end;
  end;
end;

-- Hosts

ruleset h: host_t; b: bank_t do
  rule "accept write"
    !port_valid[h] & !(flood & h = 1) & writes_in_flight[h] < WRITES_IN_FLIGHT
  ==>
  begin
    port_valid[h] := true;
    port_entry[h].kind := WRITE;
    port_entry[h].bank := b;
    port_entry[h].epoch := open_epoch[h];
    port_entry[h].covered := false;
    writes_in_flight[h] := writes_in_flight[h] + 1;
  end;
end;

ruleset h: host_t do
  rule "accept flush"
    !port_valid[h] & !(flood & h = 1) & flushes_issued[h] < FLUSHES_IN_FLIGHT
  ==>
  begin
    port_valid[h] := true;
    port_entry[h].kind := FLUSH;
    undefine port_entry[h].bank;
    undefine port_entry[h].epoch;
    port_entry[h].covered := false;
    flushes_issued[h] := flushes_issued[h] + 1;
  end;
end;

-- Port register

ruleset h: host_t do
  rule "forward write"
    port_valid[h] & port_entry[h].kind = WRITE
    & stage[h][port_entry[h].bank].count < STAGE_DEPTH
  ==>
  begin
    stage_push(stage[h][port_entry[h].bank], port_entry[h]);
    port_valid[h] := false;
    undefine port_entry[h];
  end;

  -- A flush closes its epoch when it leaves the port register. A second
  -- flush waits here until the first has been answered.
  rule "start flush"
    port_valid[h] & port_entry[h].kind = FLUSH & !port_entry[h].covered
    & flush_state[h] = IDLE
  ==>
  begin
    assert markers_in_stages(h) = 0 "marker of an earlier flush still in flight";
    flush_state[h] := DRAINING;
    closed_epoch[h] := open_epoch[h];
    open_epoch[h] := 1 - open_epoch[h];
    cover_writes(h);
    port_entry[h].covered := true;
    for half: bank_t do
      marker_pushed[h][half] := false;
      marker_left[h][half] := false;
    end;
  end;
end;

ruleset h: host_t; half: bank_t do
  rule "push marker"
    port_valid[h] & port_entry[h].kind = FLUSH & port_entry[h].covered
    & !marker_pushed[h][half] & stage[h][half].count < STAGE_DEPTH
  ==>
  var marker: message_t;
  begin
    assert flush_state[h] = DRAINING "marker pushed outside a flush";
    marker.kind := FLUSH;
    undefine marker.bank;
    undefine marker.epoch;
    marker.covered := false;
    stage_push(stage[h][half], marker);
    marker_pushed[h][half] := true;
    if forall other: bank_t do marker_pushed[h][other] end then
      port_valid[h] := false;
      undefine port_entry[h];
    end;
  end;
end;

-- Distribution stages

ruleset h: host_t; half: bank_t do
  rule "enter bank queue"
    stage[h][half].count > 0 & stage[h][half].entry[0].kind = WRITE
    & queue[half][h].count < QUEUE_DEPTH
  ==>
  var m: message_t;
  begin
    m := stage[h][half].entry[0];
    assert m.bank = half "write in the wrong half";
    stage_pop(stage[h][half]);
    queue_push(queue[half][h], m);
    pending[half][h][m.epoch] := pending[half][h][m.epoch] + 1;
  end;

  rule "marker leaves stage"
    stage[h][half].count > 0 & stage[h][half].entry[0].kind = FLUSH
  ==>
  begin
    if flush_state[h] != DRAINING then
      error "marker arrived outside a flush";
    end;
    if marker_left[h][half] then
      error "second marker in one half";
    end;
    stage_pop(stage[h][half]);
    marker_left[h][half] := true;
    if forall other: bank_t do marker_left[h][other] end then
      flush_state[h] := WAITING;
      flush_timer[h] := FLUSH_WAIT;
      undefine marker_pushed[h];
      undefine marker_left[h];
    end;
  end;
end;

-- Banks

ruleset b: bank_t do
  rule "write into SRAM"
    host_queue_busy(b, 0) | host_queue_busy(b, 1)
  ==>
  var source: host_t;
  var m: message_t;
  begin
    if host_queue_busy(b, round_robin[b]) then
      source := round_robin[b];
    else
      source := 1 - round_robin[b];
    end;
    round_robin[b] := 1 - source;

    if !(flood & source = 1) then
      m := queue[b][source].entry[0];
      queue_pop(queue[b][source]);
      writes_in_flight[source] := writes_in_flight[source] - 1;
      assert pending[b][source][m.epoch] > 0 "epoch count below zero";
      pending[b][source][m.epoch] := pending[b][source][m.epoch] - 1;
    end;
  end;
end;

-- Clock edge for the drain reports and the flush wait

rule "clock"
  true
==>
var k: 0..REPORT_LATENCY - 1;
begin
  for b: bank_t do
    for h: host_t do
      for e: epoch_t do
        k := REPORT_LATENCY - 1;
        while k > 0 do
          report[b][h][e][k] := report[b][h][e][k - 1];
          k := k - 1;
        end;
        report[b][h][e][0] := pending[b][h][e] = 0;
      end;
    end;
  end;
  for h: host_t do
    if flush_state[h] = WAITING & flush_timer[h] > 0 then
      flush_timer[h] := flush_timer[h] - 1;
    end;
  end;
end;

-- Flush response

ruleset h: host_t do
  rule "answer flush"
    flush_state[h] = WAITING & flush_timer[h] = 0
    & forall b: bank_t do report[b][h][closed_epoch[h]][REPORT_LATENCY - 1] end
  ==>
  begin
    assert covered_writes(h) = 0 "flush answered with an earlier write unwritten";
    assert flushes_issued[h] > 0 "flush response without a flush";
    flushes_issued[h] := flushes_issued[h] - 1;
    flush_state[h] := IDLE;
    undefine closed_epoch[h];
    undefine flush_timer[h];
  end;
end;

-- Properties

invariant "epoch counts match the bank queues"
  forall b: bank_t do forall h: host_t do forall e: epoch_t do
    (flood & h = 1) | pending[b][h][e] = queued_writes(b, h, e)
  end end end;

invariant "one flush per host past the port register"
  forall h: host_t do
    markers_in_stages(h) <= 2
    & (flush_state[h] = IDLE -> markers_in_stages(h) = 0)
    & (flush_state[h] = WAITING -> markers_in_stages(h) = 0)
  end;

liveness "host 0 flush completes"
  flushes_issued[0] = 0;

liveness "host 1 flush completes"
  flood | flushes_issued[1] = 0;
