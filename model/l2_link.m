-- L2 link of the mask cache: retained transactions, crossing FIFOs with their reset handshake, L2, resets

const
  LINES: 1;
  IDS: 2;
  DEPTH: 1;
  VALUES: 1;
  RESETS: 2;
  TRANSACTIONS: 2;

  -- 0: as specified
  -- 1: requests forwarded while the fabric side still drops old responses
  -- 2: old responses passed to the core after a core reset
  -- 3: no resend after a fabric reset
  -- 4: the core side clears its FIFO pointers as soon as it stops, without waiting for the fabric side
  -- 5: the core side releases without waiting for the fabric side to clear
  -- 6: the fabric side runs again after a reset without waiting for the next round
  MUTATION: 0;

  CORE: 0;
  FABRIC: 1;

type
  Line: 0..LINES-1;
  Id: 0..IDS-1;
  Value: 0..VALUES-1;
  Order: 0..IDS;
  Domain: 0..1;

  -- The request FIFO is written by the core (FIFO 0) and the response FIFO by
  -- the fabric (FIFO 1), so a FIFO's number is its writer's domain.
  Fifo: 0..1;
  Slot: 0..DEPTH-1;
  Pointer: 0..2*DEPTH-1;
  Code: 0..3;
  Mask: 0..3;
  PointerMask: 0..2*DEPTH-1;

  Phase: enum { RUNNING, STOPPED, CLEARING, RELEASED };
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
  -- reset pins and the reset of each domain (asserted with its pin, released
  -- on a later edge of its own clock)
  pin: array[Domain] of boolean;
  domain_reset: array[Domain] of boolean;
  resets_left: 0..RESETS;

  -- handshake of each domain: its own reset and the other domain's held flag
  -- and phase, each through two flops
  own_meta: array[Domain] of boolean;
  held: array[Domain] of boolean;
  other_meta: array[Domain] of boolean;
  other_held: array[Domain] of boolean;
  phase: array[Domain] of Phase;
  restart: array[Domain] of boolean;
  phase_meta: array[Domain] of Code;
  phase_seen: array[Domain] of Code;

  -- Signals that changed since the last edge of the clock that samples them.
  -- Only these can be caught late or as a mix by a first flop.
  shown_changed: array[Domain] of boolean;
  phase_changed: array[Domain] of boolean;
  write_changed: array[Fifo] of boolean;
  read_changed: array[Fifo] of boolean;

  -- crossing FIFOs with Gray pointers and their copies
  write_pointer: array[Fifo] of Pointer;
  read_pointer: array[Fifo] of Pointer;
  write_copy_meta: array[Fifo] of Pointer;
  write_copy: array[Fifo] of Pointer;
  read_copy_meta: array[Fifo] of Pointer;
  read_copy: array[Fifo] of Pointer;
  request_word: array[Slot] of Request;
  response_word: array[Slot] of Response;

  -- reference: a word is fresh from its push until its pop or its writer's clear
  fresh: array[Fifo] of array[Slot] of boolean;

  -- core side
  cache: array[Line] of CacheLine;
  table: array[Id] of Retained;
  order: array[0..IDS-1] of Id;
  order_count: Order;
  pushed: Order;
  created: 0..TRANSACTIONS;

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

-- Gray code of a pointer with its lap bit
function gray(pointer: Pointer): Pointer;
begin
  if DEPTH = 1 | pointer < 2 then
    return pointer;
  elsif pointer = 2 then
    return 3;
  else
    return 2;
  end;
end;

function code(p: Phase): Code;
begin
  switch p
    case RUNNING: return 0;
    case STOPPED: return 1;
    case CLEARING: return 3;
  else
    return 2;
  end;
end;

function decode(c: Code): Phase;
begin
  switch c
    case 0: return RUNNING;
    case 1: return STOPPED;
    case 3: return CLEARING;
  else
    return RELEASED;
  end;
end;

-- A first flop whose input changed since its last edge either takes the new
-- value or keeps its own for one more edge. Each bit that differs takes the
-- new value where the mask bit is set, so a two-bit value can also be caught
-- as a mix of both.
function catch(new: Code; current: Code; mask: Mask): Code;
var low: 0..1;
var high: 0..1;
begin
  if mask % 2 = 1 then
    low := new % 2;
  else
    low := current % 2;
  end;
  if mask / 2 = 1 then
    high := new / 2;
  else
    high := current / 2;
  end;
  return high * 2 + low;
end;

-- A mask bit is clear only where the bits differ and the input changed, so
-- equal outcomes are not explored twice
function mask_used(new: Code; current: Code; changed: boolean; mask: Mask): boolean;
begin
  return (mask % 2 = 1 | (changed & new % 2 != current % 2))
         & (mask / 2 = 1 | (changed & new / 2 != current / 2));
end;

function flag(value: boolean): Code;
begin
  if value then
    return 1;
  end;
  return 0;
end;

-- What a domain shows the other of its reset: the core side its reset as the
-- reset synchronizer gives it, the fabric side its own reset, or a reset that
-- came while it ran or had released, until the next round clears the FIFOs
function reset_shown(d: Domain): boolean;
begin
  if d = CORE then
    return domain_reset[d];
  end;
  return held[d] | restart[d];
end;

function running(d: Domain): boolean;
begin
  return phase[d] = RUNNING & !held[d] & !other_held[d] & !restart[d];
end;

-- The masks of one edge of domain d: the other domain's
-- reset, the other domain's phase, the read pointer of the FIFO it writes and
-- the write pointer of the FIFO it reads
function masks_used(d: Domain; held_mask: 0..1; phase_mask: Mask; read_mask: PointerMask;
                    write_mask: PointerMask): boolean;
var o: Domain;
begin
  o := 1 - d;
  return mask_used(flag(reset_shown(o)), flag(other_meta[d]), shown_changed[o], held_mask + 2)
         & mask_used(code(phase[o]), phase_meta[d], phase_changed[o], phase_mask)
         & mask_used(gray(read_pointer[d]), read_copy_meta[d], read_changed[d],
                     read_mask + (DEPTH = 1 ? 2 : 0))
         & mask_used(gray(write_pointer[o]), write_copy_meta[o], write_changed[o],
                     write_mask + (DEPTH = 1 ? 2 : 0));
end;

function fifo_empty(f: Fifo): boolean;
begin
  return gray(read_pointer[f]) = write_copy[f];
end;

function fifo_full(f: Fifo): boolean;
var g: Pointer;
begin
  g := gray(write_pointer[f]);
  -- Gray codes one lap apart differ in their top two bits
  if DEPTH = 1 then
    return g != read_copy[f];
  end;
  return (g % 2 != read_copy[f] % 2) & (g / 2 != read_copy[f] / 2);
end;

function free_id_exists(): boolean;
begin
  return created < TRANSACTIONS & exists i: Id do !table[i].busy end;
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
    if fresh[0][s] & request_word[s].id = id & !request_word[s].stale then
      count := count + 1;
    end;
    if fresh[1][s] & response_word[s].id = id & !response_word[s].stale then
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

function oldest_of_line(k: 0..IDS-1): boolean;
begin
  return k < l2_count & !(exists j: 0..IDS-1 do j < k & l2_queue[j].line = l2_queue[k].line end);
end;

procedure retain(write: boolean; line: Line; data: Value);
var id: Id;
begin
  created := created + 1;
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

-- Core: take a response from the response FIFO
procedure take_response();
var slot: Slot;
var response: Response;
var line: Line;
begin
  slot := read_pointer[1] % DEPTH;
  assert fresh[1][slot] "stale FIFO word taken as a response";
  response := response_word[slot];
  fresh[1][slot] := false;
  read_pointer[1] := (read_pointer[1] + 1) % (2 * DEPTH);

  assert !response.stale "response from before a core reset reached the core";
  assert table[response.id].busy "response for an id with no transaction";
  assert table[response.id].write = response.write "response of the wrong kind for its id";
  line := table[response.id].line;
  if !response.write then
    assert cache[line].state = FILLING "fill data for a line that is not filling";
    if known[line] then
      assert response.data = expected[line] "fill did not return the last written-back data";
    end;
    cache[line].state := PRESENT;
    cache[line].dirty := false;
    cache[line].data := response.data;
  end;
  release_id(response.id);
end;

-- Core: push the next retained transaction in original order
procedure send_request();
var slot: Slot;
var id: Id;
begin
  slot := write_pointer[0] % DEPTH;
  id := order[pushed];
  request_word[slot].write := table[id].write;
  request_word[slot].id := id;
  request_word[slot].line := table[id].line;
  if table[id].write then
    request_word[slot].data := table[id].data;
  else
    undefine request_word[slot].data;
  end;
  request_word[slot].stale := false;
  fresh[0][slot] := true;
  write_pointer[0] := (write_pointer[0] + 1) % (2 * DEPTH);
  pushed := pushed + 1;
end;

-- Fabric: forward a request from the request FIFO to the L2
procedure forward_request();
var slot: Slot;
var request: Request;
begin
  slot := read_pointer[0] % DEPTH;
  assert fresh[0][slot] "stale FIFO word sent to the L2 as a request";
  request := request_word[slot];
  fresh[0][slot] := false;
  read_pointer[0] := (read_pointer[0] + 1) % (2 * DEPTH);

  for k: 0..IDS-1 do
    if k < l2_count then
      assert !(l2_queue[k].id = request.id & !l2_queue[k].stale & !request.stale) "one id twice at the L2";
    end;
  end;
  assert l2_count < IDS "more transactions at the L2 than ids";
  l2_queue[l2_count] := request;
  l2_count := l2_count + 1;
  outstanding := outstanding + 1;
end;

-- L2: perform request k and return its response, or drop it
procedure answer_request(k: 0..IDS-1; drop: boolean);
var request: Request;
var slot: Slot;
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

  if !drop then
    slot := write_pointer[1] % DEPTH;
    response_word[slot].write := request.write;
    response_word[slot].id := request.id;
    if request.write then
      undefine response_word[slot].data;
    else
      response_word[slot].data := l2_memory[request.line];
    end;
    response_word[slot].stale := request.stale;
    fresh[1][slot] := true;
    write_pointer[1] := (write_pointer[1] + 1) % (2 * DEPTH);
  end;
end;

-- One rising edge of a domain's clock. Every register of the domain takes its
-- next value from the values before the edge, and the masks choose what the
-- first flops of its synchronizers catch.
procedure edge(d: Domain; held_mask: 0..1; phase_mask: Mask; read_mask: PointerMask;
               write_mask: PointerMask; forward: boolean; answer: 0..IDS);
var o: Domain;
var own: boolean;
var seen_held: boolean;
var seen: Phase;
var request: boolean;
var was_running: boolean;
var was_clear: boolean;
var hold_copies: boolean;
var next: Phase;
var was_dropping: boolean;
var old_shown: boolean;
var old_phase: Code;
var old_write: Pointer;
var old_read: Pointer;
begin
  o := 1 - d;
  own := held[d];
  seen_held := other_held[d];
  seen := decode(phase_seen[d]);
  request := own | seen_held;
  was_running := running(d);
  was_clear := phase[d] = CLEARING;
  hold_copies := phase[d] = CLEARING | phase[d] = RELEASED;
  was_dropping := dropping;
  old_shown := reset_shown(d);
  old_phase := code(phase[d]);
  old_write := gray(write_pointer[d]);
  old_read := gray(read_pointer[o]);

  -- Synchronizers. The own reset asserts without a clock, so it passes two
  -- flops as well. Their first flop is taken to catch it at once, since a
  -- late catch only delays the whole handshake by one edge.
  held[d] := own_meta[d];
  own_meta[d] := domain_reset[d];
  other_held[d] := other_meta[d];
  other_meta[d] := catch(flag(reset_shown(o)), flag(other_meta[d]), held_mask) = 1;
  phase_seen[d] := phase_meta[d];
  phase_meta[d] := catch(code(phase[o]), phase_meta[d], phase_mask);
  if hold_copies then
    read_copy_meta[d] := 0;
    read_copy[d] := 0;
    write_copy_meta[o] := 0;
    write_copy[o] := 0;
  else
    read_copy[d] := read_copy_meta[d];
    read_copy_meta[d] := catch(gray(read_pointer[d]), read_copy_meta[d], read_mask);
    write_copy[o] := write_copy_meta[o];
    write_copy_meta[o] := catch(gray(write_pointer[o]), write_copy_meta[o], write_mask);
  end;

  -- Handshake. The core side leads: it stops, clears and releases, each step
  -- once the fabric side shows the step before. The fabric side takes the
  -- core side's phase from its synchronizer.
  if d = FABRIC then
    next := seen;
  else
    next := phase[d];
    switch phase[d]
      case RUNNING:
        if request then
          next := STOPPED;
        end;
      case STOPPED:
        if seen = STOPPED | MUTATION = 4 then
          next := CLEARING;
        end;
      case CLEARING:
        if !request & (seen = CLEARING | MUTATION = 5) then
          next := RELEASED;
        end;
      case RELEASED:
        if seen = RELEASED then
          next := RUNNING;
        end;
    end;
  end;
  phase[d] := next;

  -- A fabric side that sees either reset while it runs or has released
  -- transfers nothing more until the next round has cleared the FIFOs, and
  -- shows that to the core side as a reset. Its own reset may have cost the
  -- L2 its queue, and old core requests may still be in the request FIFO.
  if d = FABRIC & MUTATION != 6 then
    restart[d] := (restart[d] | request) & (next = RUNNING | next = RELEASED);
  end;

  -- FIFO pointers of this domain, cleared in every cycle after CLEARING
  if was_clear then
    assert !running(o) "FIFO pointer cleared while the other side runs";
    write_pointer[d] := 0;
    read_pointer[o] := 0;
    for s: Slot do
      fresh[d][s] := false;
      if d = CORE then
        undefine request_word[s];
      else
        undefine response_word[s];
      end;
    end;
  end;

  -- The response FIFO is read every cycle in which the link runs, also while
  -- the core side is in reset, which then ignores the word
  if d = CORE & domain_reset[d] & was_running & !fifo_empty(1) then
    assert fresh[1][read_pointer[1] % DEPTH] "stale FIFO word taken as a response";
    fresh[1][read_pointer[1] % DEPTH] := false;
    read_pointer[1] := (read_pointer[1] + 1) % (2 * DEPTH);
  end;

  -- Side logic, out of its own reset
  if !domain_reset[d] then
    if d = CORE then
      if was_running then
        if !fifo_empty(1) then
          take_response();
        end;
        if pushed < order_count & !fifo_full(0) then
          send_request();
        end;
      end;
      -- every waiting transaction is sent again after the request FIFO is cleared
      if was_clear & MUTATION != 3 then
        pushed := 0;
      end;
    else
      if forward then
        forward_request();
      end;
      if answer < IDS then
        answer_request(answer, (was_dropping & MUTATION != 2) | !was_running);
      end;
      if seen_held then
        dropping := true;
      elsif outstanding = 0 then
        dropping := false;
      end;
    end;
  end;

  -- What this edge changed for the other clock, and what it has now sampled
  shown_changed[d] := shown_changed[d] | reset_shown(d) != old_shown;
  phase_changed[d] := phase_changed[d] | code(phase[d]) != old_phase;
  write_changed[d] := write_changed[d] | gray(write_pointer[d]) != old_write;
  read_changed[o] := read_changed[o] | gray(read_pointer[o]) != old_read;
  shown_changed[o] := false;
  phase_changed[o] := false;
  write_changed[o] := false;
  read_changed[d] := false;
end;

-- Start: both resets asserted, the phases and the fabric side's restart flag
-- as power-up leaves them

ruleset core_phase: Phase; fabric_phase: Phase; fabric_restart: boolean do
startstate
begin
  for d: Domain do
    pin[d] := true;
    domain_reset[d] := true;
    own_meta[d] := true;
    held[d] := true;
    other_meta[d] := true;
    other_held[d] := true;
    restart[d] := false;
    shown_changed[d] := false;
    phase_changed[d] := false;
  end;
  phase[CORE] := core_phase;
  phase[FABRIC] := fabric_phase;
  restart[FABRIC] := fabric_restart;
  phase_meta[CORE] := code(fabric_phase);
  phase_seen[CORE] := code(fabric_phase);
  phase_meta[FABRIC] := code(core_phase);
  phase_seen[FABRIC] := code(core_phase);
  for f: Fifo do
    write_pointer[f] := 0;
    read_pointer[f] := 0;
    write_changed[f] := false;
    read_changed[f] := false;
    write_copy_meta[f] := 0;
    write_copy[f] := 0;
    read_copy_meta[f] := 0;
    read_copy[f] := 0;
    for s: Slot do
      fresh[f][s] := false;
    end;
  end;
  for s: Slot do
    undefine request_word[s];
    undefine response_word[s];
  end;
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
  created := 0;
  outstanding := 0;
  dropping := false;
  l2_count := 0;
end;
end;

-- Clock edges

ruleset held_mask: 0..1; phase_mask: Mask; read_mask: PointerMask; write_mask: PointerMask do
  rule "core clock edge"
    masks_used(CORE, held_mask, phase_mask, read_mask, write_mask)
  ==>
  begin
    edge(CORE, held_mask, phase_mask, read_mask, write_mask, false, IDS);
  end;

  ruleset forward: boolean; answer: 0..IDS do
    rule "fabric clock edge"
      (!forward | (!domain_reset[FABRIC] & running(FABRIC) & (!dropping | MUTATION = 1) & !fifo_empty(0)))
      & (answer = IDS | (!domain_reset[FABRIC] & oldest_of_line(answer)
                         & ((dropping & MUTATION != 2) | !running(FABRIC) | !fifo_full(1))))
      & masks_used(FABRIC, held_mask, phase_mask, read_mask, write_mask)
    ==>
    begin
      edge(FABRIC, held_mask, phase_mask, read_mask, write_mask, forward, answer);
    end;
  end;
end;

-- Core: the cache creates transactions

ruleset l: Line do
  rule "core requests a fill"
    !domain_reset[CORE] & cache[l].state = INVALID & !fill_outstanding() & free_id_exists()
  ==>
  begin
    retain(false, l, 0);
    cache[l].state := FILLING;
  end;

  rule "core stores into a line"
    !domain_reset[CORE] & cache[l].state = PRESENT & !cache[l].dirty
  ==>
  begin
    cache[l].data := (cache[l].data + 1) % VALUES;
    cache[l].dirty := true;
  end;

  rule "core evicts a clean line"
    !domain_reset[CORE] & cache[l].state = PRESENT & !cache[l].dirty
  ==>
  begin
    cache[l].state := INVALID;
    undefine cache[l].data;
  end;

  rule "core evicts a dirty line"
    !domain_reset[CORE] & cache[l].state = PRESENT & cache[l].dirty & free_id_exists()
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

-- Resets. A pin resets the logic of its own domain at once, but the FIFO
-- pointers only through the handshake.

-- Core logic at a core reset
procedure reset_core_logic();
begin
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

  -- Words in the FIFOs and requests at the L2 now belong to the old core side
  for s: Slot do
    if fresh[0][s] then
      request_word[s].stale := true;
    end;
    if fresh[1][s] then
      response_word[s].stale := true;
    end;
  end;
  for k: 0..IDS-1 do
    if k < l2_count then
      l2_queue[k].stale := true;
    end;
  end;
end;

-- Fabric side and L2 queue at a fabric reset
procedure reset_fabric_logic();
begin
  outstanding := 0;
  dropping := false;
  for k: 0..IDS-1 do
    undefine l2_queue[k];
  end;
  l2_count := 0;
end;

ruleset d: Domain do
  -- A pin is asserted again only after the synchronizers have shown the release
  -- of its last assertion, so its held flag and the other domain's copy of it
  -- belong to the new assertion.
  rule "reset asserted"
    !pin[d] & !domain_reset[d] & !held[d] & !other_held[1 - d] & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    pin[d] := true;
    domain_reset[d] := true;
    if d = CORE then
      shown_changed[d] := true;
      reset_core_logic();
    else
      reset_fabric_logic();
    end;
  end;

  -- A pin is held until the other domain has seen it (at least 8 cycles of the
  -- slower clock).
  rule "reset pin released"
    pin[d] & held[d] & other_held[1 - d]
  ==>
  begin
    pin[d] := false;
  end;

  -- the reset synchronizer releases the domain on an edge of its clock
  rule "domain reset released"
    !pin[d] & domain_reset[d]
  ==>
  begin
    domain_reset[d] := false;
    if d = CORE then
      shown_changed[d] := true;
    end;
  end;
end;

-- Lets every state be reached with no resets left, so no stuck state can lean
-- on a reset to get out.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- The cache makes a bounded number of transactions, so a link that stops
-- making progress ends in a state whose every successor is itself, which the
-- checker reports as a deadlock. Only a link that has answered everything and
-- runs again gets a new allowance.
rule "every transaction answered, the link runs"
  created = TRANSACTIONS & order_count = 0 & l2_count = 0
  & (forall f: Fifo do write_pointer[f] = read_pointer[f] end)
  & (forall d: Domain do !pin[d] & !domain_reset[d] & running(d) end)
==>
begin
  created := 0;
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
