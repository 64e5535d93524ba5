-- L2 link of the mask cache: retained transactions, crossing FIFOs, L2, resets

const
  LINES: 2;
  IDS: 4;
  DEPTH: 4;
  VALUES: 3;
  RESETS: 3;

  -- 0: as specified
  -- 1: requests forwarded while the fabric side still drops old responses
  -- 2: old responses passed to the core after a core reset
  -- 3: no resend after a fabric reset
  MUTATION: 0;

type
  Line: 0..LINES-1;
  Id: 0..IDS-1;
  Value: 0..VALUES-1;
  Depth: 0..DEPTH;
  Slot: 0..DEPTH-1;
  Order: 0..IDS;
  LineState: enum { INVALID, FILLING, PRESENT };

  Request: record
    write: boolean;
    id: Id;
    line: Line;
    data: Value;
    stale: boolean;
  end;

  Response: record
    write: boolean;
    id: Id;
    data: Value;
    stale: boolean;
  end;

  Retained: record
    busy: boolean;
    write: boolean;
    line: Line;
    data: Value;
  end;

  CacheLine: record
    state: LineState;
    dirty: boolean;
    data: Value;
  end;

var
  -- resets and their crossing copies
  core_reset: boolean;
  fabric_reset: boolean;
  link_core_reset: boolean;
  link_fabric_reset: boolean;
  resets_left: 0..RESETS;

  -- core side
  cache: array[Line] of CacheLine;
  table: array[Id] of Retained;
  order: array[0..IDS-1] of Id;
  order_count: Order;
  pushed: Order;

  -- crossing FIFOs
  request_fifo: array[Slot] of Request;
  request_count: Depth;
  response_fifo: array[Slot] of Response;
  response_count: Depth;

  -- fabric side and L2
  outstanding: Order;
  dropping: boolean;
  l2_queue: array[0..IDS-1] of Request;
  l2_count: Order;
  l2_memory: array[Line] of Value;

  -- reference: last value written back per line, unknown after a core reset
  expected: array[Line] of Value;
  known: array[Line] of boolean;

-- Functions

function free_id_exists(): boolean;
begin
  return exists i: Id do !table[i].busy end;
end;

function lowest_free_id(): Id;
begin
  for i: Id do
    if !table[i].busy then
      return i;
    end;
  end;
  error "no free id";
  return 0;
end;

function fill_outstanding(): boolean;
begin
  return exists i: Id do table[i].busy & !table[i].write end;
end;

function in_flight(id: Id): 0..3 * IDS;
var count: 0..3 * IDS;
begin
  count := 0;
  for s: Slot do
    if s < request_count & request_fifo[s].id = id then
      count := count + 1;
    end;
    if s < response_count & response_fifo[s].id = id & !response_fifo[s].stale then
      count := count + 1;
    end;
  end;
  for k: 0..IDS-1 do
    if k < l2_count & l2_queue[k].id = id & !l2_queue[k].stale then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_request_fifo();
begin
  for s: Slot do
    undefine request_fifo[s];
  end;
  request_count := 0;
end;

procedure clear_response_fifo();
begin
  for s: Slot do
    undefine response_fifo[s];
  end;
  response_count := 0;
end;

procedure retain(write: boolean; line: Line; data: Value);
var id: Id;
begin
  id := lowest_free_id();
  table[id].busy := true;
  table[id].write := write;
  table[id].line := line;
  if write then
    table[id].data := data;
  else
    undefine table[id].data;
  end;
  order[order_count] := id;
  order_count := order_count + 1;
end;

procedure release_id(id: Id);
var position: Order;
begin
  position := IDS;
  for k: 0..IDS-1 do
    if k < order_count & order[k] = id & position = IDS then
      position := k;
    end;
  end;
  assert position < pushed "response for a transaction that was never sent";
  for k: 0..IDS-2 do
    if k >= position & k + 1 < order_count then
      order[k] := order[k + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  pushed := pushed - 1;
  undefine table[id];
  table[id].busy := false;
end;

procedure l2_remove(k: Order);
begin
  for j: 0..IDS-2 do
    if j >= k & j + 1 < l2_count then
      l2_queue[j] := l2_queue[j + 1];
    end;
  end;
  l2_count := l2_count - 1;
  undefine l2_queue[l2_count];
end;

-- Start

startstate
begin
  core_reset := false;
  fabric_reset := false;
  link_core_reset := false;
  link_fabric_reset := false;
  resets_left := RESETS;
  for l: Line do
    cache[l].state := INVALID;
    cache[l].dirty := false;
    undefine cache[l].data;
    l2_memory[l] := 0;
    expected[l] := 0;
    known[l] := true;
  end;
  for i: Id do
    undefine table[i];
    table[i].busy := false;
  end;
  for k: 0..IDS-1 do
    undefine order[k];
    undefine l2_queue[k];
  end;
  order_count := 0;
  pushed := 0;
  clear_request_fifo();
  clear_response_fifo();
  outstanding := 0;
  dropping := false;
  l2_count := 0;
end;

-- Core: the cache creates transactions

ruleset l: Line do
  rule "core requests a fill"
    !core_reset & cache[l].state = INVALID & !fill_outstanding() & free_id_exists()
  ==>
  begin
    retain(false, l, 0);
    cache[l].state := FILLING;
  end;

  rule "core stores into a line"
    !core_reset & cache[l].state = PRESENT
  ==>
  begin
    cache[l].data := (cache[l].data + 1) % VALUES;
    cache[l].dirty := true;
  end;

  rule "core evicts a clean line"
    !core_reset & cache[l].state = PRESENT & !cache[l].dirty
  ==>
  begin
    cache[l].state := INVALID;
    undefine cache[l].data;
  end;

  rule "core evicts a dirty line"
    !core_reset & cache[l].state = PRESENT & cache[l].dirty & free_id_exists()
  ==>
  begin
    retain(true, l, cache[l].data);
    expected[l] := cache[l].data;
    known[l] := true;
    cache[l].state := INVALID;
    cache[l].dirty := false;
    undefine cache[l].data;
  end;
end;

-- Core: push into the request FIFO in original order

rule "core sends a request"
  !link_core_reset & pushed < order_count & request_count < DEPTH
==>
var id: Id;
begin
  id := order[pushed];
  request_fifo[request_count].write := table[id].write;
  request_fifo[request_count].id := id;
  request_fifo[request_count].line := table[id].line;
  if table[id].write then
    request_fifo[request_count].data := table[id].data;
  else
    undefine request_fifo[request_count].data;
  end;
  request_fifo[request_count].stale := false;
  request_count := request_count + 1;
  pushed := pushed + 1;
end;

-- Core: take a response

rule "core takes a response"
  !link_core_reset & response_count > 0
==>
var response: Response;
var id: Id;
var line: Line;
begin
  response := response_fifo[0];
  for s: 0..DEPTH-2 do
    response_fifo[s] := response_fifo[s + 1];
  end;
  undefine response_fifo[DEPTH - 1];
  response_count := response_count - 1;

  assert !response.stale "response from before a core reset reached the core";
  id := response.id;
  assert table[id].busy "response for an id with no transaction";
  assert table[id].write = response.write "response of the wrong kind for its id";
  line := table[id].line;
  if !response.write then
    assert cache[line].state = FILLING "fill data for a line that is not filling";
    if known[line] then
      assert response.data = expected[line] "fill did not return the last written-back data";
    end;
    cache[line].state := PRESENT;
    cache[line].dirty := false;
    cache[line].data := response.data;
  end;
  release_id(id);
end;

-- Fabric side: forward a request to the L2

rule "fabric forwards a request"
  !fabric_reset & !link_fabric_reset & request_count > 0
  & (!dropping | MUTATION = 1)
==>
var request: Request;
begin
  request := request_fifo[0];
  for s: 0..DEPTH-2 do
    request_fifo[s] := request_fifo[s + 1];
  end;
  undefine request_fifo[DEPTH - 1];
  request_count := request_count - 1;

  for k: 0..IDS-1 do
    if k < l2_count then
      assert !(l2_queue[k].id = request.id & !l2_queue[k].stale & !request.stale) "one id twice at the L2";
    end;
  end;
  assert l2_count < IDS "more than four transactions at the L2";
  l2_queue[l2_count] := request;
  l2_count := l2_count + 1;
  outstanding := outstanding + 1;
end;

rule "fabric stops dropping"
  dropping & outstanding = 0
==>
begin
  dropping := false;
end;

-- L2: serve any request that is the oldest of its line

ruleset k: 0..IDS-1 do
  rule "L2 answers a request"
    !fabric_reset & k < l2_count
    & !(exists j: 0..IDS-1 do j < k & l2_queue[j].line = l2_queue[k].line end)
    & ((dropping & MUTATION != 2) | (!link_fabric_reset & response_count < DEPTH))
  ==>
  var request: Request;
  begin
    request := l2_queue[k];
    if !request.stale then
      assert !(exists j: 0..IDS-1 do j < l2_count & l2_queue[j].stale end) "new request served before an old one finished";
    end;
    if request.write then
      l2_memory[request.line] := request.data;
    end;
    l2_remove(k);
    outstanding := outstanding - 1;

    if !(dropping & MUTATION != 2) then
      response_fifo[response_count].write := request.write;
      response_fifo[response_count].id := request.id;
      if request.write then
        undefine response_fifo[response_count].data;
      else
        response_fifo[response_count].data := l2_memory[request.line];
      end;
      response_fifo[response_count].stale := request.stale;
      response_count := response_count + 1;
    end;
  end;
end;

-- Resets

rule "core reset asserted"
  !core_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset := true;
  link_core_reset := true;
  link_fabric_reset := true;

  for l: Line do
    if exists i: Id do table[i].busy & table[i].write & table[i].line = l end then
      known[l] := false;
    end;
    cache[l].state := INVALID;
    cache[l].dirty := false;
    undefine cache[l].data;
  end;
  for i: Id do
    undefine table[i];
    table[i].busy := false;
  end;
  for k: 0..IDS-1 do
    undefine order[k];
  end;
  order_count := 0;
  pushed := 0;
  clear_request_fifo();
  clear_response_fifo();

  for k: 0..IDS-1 do
    if k < l2_count then
      l2_queue[k].stale := true;
    end;
  end;
  if !fabric_reset then
    dropping := true;
  end;
end;

rule "fabric reset asserted"
  !fabric_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  fabric_reset := true;
  link_core_reset := true;
  link_fabric_reset := true;
  clear_request_fifo();
  clear_response_fifo();
  outstanding := 0;
  dropping := false;
  for k: 0..IDS-1 do
    undefine l2_queue[k];
  end;
  l2_count := 0;
  if MUTATION != 3 then
    pushed := 0;
  end;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "fabric reset released"
  fabric_reset
==>
begin
  fabric_reset := false;
end;

rule "link reset released on the core side"
  link_core_reset & !core_reset & !fabric_reset
==>
begin
  link_core_reset := false;
end;

rule "link reset released on the fabric side"
  link_fabric_reset & !core_reset & !fabric_reset
==>
begin
  link_fabric_reset := false;
end;

-- Lets every state be reached with no resets left, so the liveness check
-- below cannot lean on a reset to get out of a stuck state.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- Properties

invariant "ids in flight are unique"
  forall i: Id do
    in_flight(i) <= 1
  end;

invariant "at most one fill outstanding"
  forall i: Id do
    forall j: Id do
      (i != j & table[i].busy & table[j].busy) -> (table[i].write | table[j].write)
    end
  end;

invariant "sent prefix within the retained list"
  pushed <= order_count;

liveness "every transaction is answered"
  order_count = 0 & request_count = 0 & response_count = 0 & l2_count = 0
  & !core_reset & !fabric_reset & !link_core_reset & !link_fabric_reset;
