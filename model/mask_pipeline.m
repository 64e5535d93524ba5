-- Mask cache pipeline T3 to R5, one rule per clock cycle

const
  WAYS: 2;
  LINES: 4;
  BUFFER: 2;
  REPLAY: 3;
  VALUES: 3;
  SEQS: 8;

  -- 0: as specified
  -- 1: D4 does not search the write buffer again
  -- 2: no forward from R5 to the next beat in R5
  -- 3: issue held on valid entries only, stores in T3 to R5 not counted
  -- 4: an entry may drain in the cycle in which T3 matches it
  -- 5: a draining entry is freed even when R5 rewrites it in that cycle
  -- 6: miss and flush go to the drain step at once, without waiting for
  --    older beats to pass R5
  -- 7: miss handler does not drain the write buffer
  -- 8: replay buffer of two entries
  MUTATION: 0;

type
  Line: 0..LINES-1;
  Set: 0..1;
  Way: 0..WAYS-1;
  Entry: 0..BUFFER-1;
  Value: 0..VALUES-1;
  Seq: 0..SEQS-1;
  Kind: enum { NONE, LOAD, STORE, FLUSH };
  Handler: enum { IDLE, MISS_WAIT, MISS_DRAIN, MISS_VICTIM, MISS_FILL, MISS_WRITE,
                  FLUSH_WAIT, FLUSH_DRAIN, FLUSH_WALK, FLUSH_DONE };

  Beat: record
    valid: boolean;
    kind: Kind;
    line: Line;
    seq: Seq;
    way: Way;
    buffered: boolean;
    data: Value;
  end;

  Tag: record
    valid: boolean;
    line: Line;
    dirty: boolean;
  end;

  BufferEntry: record
    valid: boolean;
    line: Line;
    way: Way;
    data: Value;
  end;

  Forward: record
    valid: boolean;
    line: Line;
    data: Value;
  end;

var
  -- cache arrays
  tags: array[Set] of array[Way] of Tag;
  lru: array[Set] of Way;
  bank: array[Set] of array[Way] of Value;
  read_data: array[Set] of Value;
  buffer: array[Entry] of BufferEntry;

  -- pipeline
  f2: Beat;
  t3: Beat;
  d4: Beat;
  r5: Beat;
  forward: Forward;
  replay: boolean;

  -- front end replay buffer: beats that entered F2 and have not left T3
  queue: array[0..REPLAY-1] of Beat;
  queue_count: 0..REPLAY;
  fed: 0..REPLAY;

  -- miss and flush handler
  handler: Handler;
  miss_line: Line;
  miss_way: Way;
  fill_data: Value;
  walk: 0..2 * WAYS;
  flush_seq: Seq;
  missed_seq: Seq;

  -- L2 and reference
  l2: array[Line] of Value;
  latest: array[Line] of Value;
  next_seq: Seq;

-- Functions

function set_of(line: Line): Set;
begin
  if line = LINES - 1 then
    return 1;
  else
    return 0;
  end;
end;

-- Lines 0, 1 and 2 share set 0 and are interchangeable, so line 0 alone
-- carries loads and a checked value. Stores to lines 1, 2 and 3 take
-- write-buffer entries, dirty ways and victims and leave their value at 0.
function tracked(line: Line): boolean;
begin
  return line = 0;
end;

function offered(kind: Kind; line: Line): boolean;
begin
  return kind = STORE | line = 0;
end;

function replay_size(): 0..REPLAY;
begin
  if MUTATION = 8 then
    return REPLAY - 1;
  else
    return REPLAY;
  end;
end;

function cached(line: Line): boolean;
begin
  return exists w: Way do tags[set_of(line)][w].valid & tags[set_of(line)][w].line = line end;
end;

function buffered(line: Line): boolean;
begin
  return exists e: Entry do buffer[e].valid & buffer[e].line = line end;
end;

function is_store(beat: Beat): boolean;
begin
  return beat.valid & beat.kind = STORE;
end;

-- T3 holds a load or store of bank s in this cycle. It counts as reading the
-- bank even when it hits in the write buffer.
function t3_uses(s: Set): boolean;
begin
  return t3.valid & !replay & t3.kind != FLUSH & set_of(t3.line) = s;
end;

-- The entry that drains in this cycle in a bank that T3 does not use
function certain_drain(e: Entry): boolean;
begin
  return buffer[e].valid & !t3_uses(set_of(buffer[e].line))
    & !(exists f: Entry do f < e & buffer[f].valid & set_of(buffer[f].line) = set_of(buffer[e].line) end);
end;

-- Lines that will hold an entry after this cycle's edge: entries that stay,
-- and lines that a store in T3, D4 or R5 may still add. Stores to one line
-- share their entry, so back-to-back stores to one line never stall here.
function buffer_lines(): 0..LINES;
var count: 0..LINES;
begin
  count := 0;
  for l: Line do
    if (exists e: Entry do buffer[e].valid & buffer[e].line = l & !certain_drain(e) end)
       | (MUTATION != 3
          & ((is_store(t3) & t3.line = l) | (is_store(d4) & d4.line = l) | (is_store(r5) & r5.line = l))) then
      count := count + 1;
    end;
  end;
  return count;
end;

function issue_hold(): boolean;
begin
  return handler != IDLE | buffer_lines() >= BUFFER;
end;

-- F2 takes a new beat from F1 in this cycle: it is free or issues, and no
-- replayed beat is waiting
function takes_new(): boolean;
begin
  return !replay & !(f2.valid & issue_hold()) & fed >= queue_count;
end;

procedure clear_beat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure renumber(var beat: Beat);
begin
  if beat.valid then
    assert beat.seq > 0 "beat older than the one that left R5";
    beat.seq := beat.seq - 1;
  end;
end;

-- Start

startstate
begin
  for s: Set do
    for w: Way do
      undefine tags[s][w];
      tags[s][w].valid := false;
      tags[s][w].dirty := false;
      undefine bank[s][w];
    end;
    lru[s] := 0;
    undefine read_data[s];
  end;
  for e: Entry do
    undefine buffer[e];
    buffer[e].valid := false;
  end;
  clear_beat(f2);
  clear_beat(t3);
  clear_beat(d4);
  clear_beat(r5);
  undefine forward;
  forward.valid := false;
  replay := false;
  for k: 0..REPLAY-1 do
    clear_beat(queue[k]);
  end;
  queue_count := 0;
  fed := 0;
  handler := IDLE;
  undefine miss_line;
  undefine miss_way;
  undefine fill_data;
  undefine walk;
  undefine flush_seq;
  undefine missed_seq;
  for l: Line do
    l2[l] := 0;
    latest[l] := 0;
  end;
  next_seq := 0;
end;

-- One core clock cycle. The rule's parameters are the environment's choices:
-- the beat that the front end offers to F2 and whether the fill arrives.

ruleset kind: Kind; new_line: Line; fill_arrives: boolean do
rule "clock"
  offered(kind, new_line) & (kind = NONE | takes_new())
  & (!fill_arrives | handler = MISS_FILL)
==>
var n_tags: array[Set] of array[Way] of Tag;
var n_lru: array[Set] of Way;
var n_bank: array[Set] of array[Way] of Value;
var n_read: array[Set] of Value;
var n_buffer: array[Entry] of BufferEntry;
var n_f2: Beat;
var n_t3: Beat;
var n_d4: Beat;
var n_r5: Beat;
var n_forward: Forward;
var n_queue: array[0..REPLAY-1] of Beat;
var n_queue_count: 0..REPLAY;
var n_fed: 0..REPLAY;
var n_handler: Handler;
var n_l2: array[Line] of Value;
var n_latest: array[Line] of Value;
var bank_busy: array[Set] of boolean;
var t3_match: array[Entry] of boolean;
var draining: array[Entry] of boolean;
var rewritten: array[Entry] of boolean;
var retire: boolean;
var departed: boolean;
var start_replay: boolean;
var hold: boolean;
var found: boolean;
var set: Set;
var way: Way;
var base: Value;
var value: Value;
var entry: Entry;
begin
  n_tags := tags;
  n_lru := lru;
  n_bank := bank;
  n_buffer := buffer;
  n_queue := queue;
  n_queue_count := queue_count;
  n_fed := fed;
  n_handler := handler;
  n_l2 := l2;
  n_latest := latest;
  clear_beat(n_f2);
  clear_beat(n_t3);
  clear_beat(n_d4);
  clear_beat(n_r5);
  for s: Set do
    bank_busy[s] := false;
    undefine n_read[s];
  end;
  for e: Entry do
    t3_match[e] := false;
    draining[e] := false;
    rewritten[e] := false;
  end;
  retire := false;
  departed := false;
  start_replay := false;

  -- T3: tag compare and write-buffer search
  if t3.valid & !replay then
    if t3.kind = FLUSH then
      assert handler = IDLE "flush reached T3 while the handler was busy";
      if MUTATION = 6 then
        n_handler := FLUSH_DRAIN;
      else
        n_handler := FLUSH_WAIT;
      end;
      flush_seq := t3.seq;
      retire := true;
      start_replay := true;
    else
      set := set_of(t3.line);
      found := false;
      for w: Way do
        if tags[set][w].valid & tags[set][w].line = t3.line then
          found := true;
          way := w;
        end;
      end;
      if !isundefined(missed_seq) then
        if t3.seq = missed_seq then
          assert found "replayed beat missed again";
          undefine missed_seq;
        end;
      end;
      if found then
        n_d4 := t3;
        n_d4.way := way;
        n_d4.buffered := false;
        undefine n_d4.data;
        found := false;
        for e: Entry do
          if buffer[e].valid & buffer[e].line = t3.line then
            found := true;
            t3_match[e] := true;
            if MUTATION = 1 then
              n_d4.buffered := true;
              n_d4.data := buffer[e].data;
            end;
          end;
        end;
        if !found then
          bank_busy[set] := true;
          n_read[set] := bank[set][way];
        end;
        n_lru[set] := (way + 1) % WAYS;
        retire := true;
      else
        assert handler = IDLE "miss in T3 while the handler was busy";
        if MUTATION = 6 then
          n_handler := MISS_DRAIN;
        else
          n_handler := MISS_WAIT;
        end;
        miss_line := t3.line;
        missed_seq := t3.seq;
        start_replay := true;
      end;
    end;
  end;

  -- Miss and flush handler
  switch handler
  case MISS_WAIT:
    if !d4.valid & !r5.valid then
      n_handler := MISS_DRAIN;
    end;

  case FLUSH_WAIT:
    if !d4.valid & !r5.valid then
      n_handler := FLUSH_DRAIN;
    end;

  case MISS_DRAIN:
    if !(exists e: Entry do buffer[e].valid end) | MUTATION = 7 then
      n_handler := MISS_VICTIM;
    end;

  case FLUSH_DRAIN:
    if !(exists e: Entry do buffer[e].valid end) then
      n_handler := FLUSH_WALK;
      walk := 0;
    end;

  case MISS_VICTIM:
    set := set_of(miss_line);
    way := lru[set];
    for w: Way do
      if !tags[set][WAYS - 1 - w].valid then
        way := WAYS - 1 - w;
      end;
    end;
    if tags[set][way].valid & tags[set][way].dirty then
      bank_busy[set] := true;
      n_l2[tags[set][way].line] := bank[set][way];
    end;
    miss_way := way;
    n_handler := MISS_FILL;

  case MISS_FILL:
    if fill_arrives then
      fill_data := l2[miss_line];
      n_handler := MISS_WRITE;
    end;

  case MISS_WRITE:
    set := set_of(miss_line);
    bank_busy[set] := true;
    n_bank[set][miss_way] := fill_data;
    n_tags[set][miss_way].valid := true;
    n_tags[set][miss_way].line := miss_line;
    n_tags[set][miss_way].dirty := false;
    undefine miss_line;
    undefine miss_way;
    undefine fill_data;
    n_handler := IDLE;

  case FLUSH_WALK:
    set := walk / WAYS;
    way := walk % WAYS;
    if tags[set][way].valid & tags[set][way].dirty then
      bank_busy[set] := true;
      n_l2[tags[set][way].line] := bank[set][way];
      n_tags[set][way].dirty := false;
    end;
    walk := walk + 1;
    if walk = 2 * WAYS then
      undefine walk;
      n_handler := FLUSH_DONE;
    end;

  case FLUSH_DONE:
    for l: Line do
      assert l2[l] = latest[l] "L2 does not hold the latest line after a flush";
    end;
    assert flush_seq = 0 "flush completed out of order";
    departed := true;
    undefine flush_seq;
    for s: Set do
      for w: Way do
        undefine n_tags[s][w];
        n_tags[s][w].valid := false;
        n_tags[s][w].dirty := false;
      end;
      n_lru[s] := 0;
    end;
    n_handler := IDLE;

  else
  end;

  -- Drain: one entry per bank in a cycle when the bank is idle
  for s: Set do
    found := false;
    for e: Entry do
      if !found & !bank_busy[s] & buffer[e].valid & set_of(buffer[e].line) = s
         & (!t3_match[e] | MUTATION = 4) then
        found := true;
        draining[e] := true;
        n_bank[s][buffer[e].way] := buffer[e].data;
        n_tags[s][buffer[e].way].dirty := true;
      end;
    end;
  end;

  -- D4: bank data, or the newest write-buffer copy
  if d4.valid then
    set := set_of(d4.line);
    n_r5 := d4;
    n_r5.buffered := false;
    found := false;
    if MUTATION = 1 then
      if d4.buffered then
        found := true;
        n_r5.data := d4.data;
      end;
    else
      for e: Entry do
        if buffer[e].valid & buffer[e].line = d4.line then
          found := true;
          n_r5.data := buffer[e].data;
        end;
      end;
    end;
    if !found then
      assert !isundefined(read_data[set]) "D4 has neither bank data nor a write-buffer copy";
      n_r5.data := read_data[set];
    end;
  end;

  -- R5: forward, check, rewrite into the write buffer
  if r5.valid then
    if MUTATION != 2 & forward.valid & forward.line = r5.line then
      base := forward.data;
    else
      base := r5.data;
    end;
    assert r5.seq = 0 "beats left R5 out of order";
    departed := true;
    assert base = latest[r5.line] "R5 worked on a stale mask line";
    value := base;
    if r5.kind = STORE then
      if tracked(r5.line) then
        value := (base + 1) % VALUES;
      end;
      n_latest[r5.line] := value;
      found := false;
      for e: Entry do
        if buffer[e].valid & buffer[e].line = r5.line then
          found := true;
          rewritten[e] := true;
          n_buffer[e].data := value;
        end;
      end;
      if !found then
        for e: Entry do
          if !found & !buffer[e].valid then
            found := true;
            entry := e;
          end;
        end;
        assert found "write buffer full when R5 rewrote a line";
        n_buffer[entry].valid := true;
        n_buffer[entry].line := r5.line;
        n_buffer[entry].way := r5.way;
        n_buffer[entry].data := value;
      end;
    end;
    n_forward.valid := true;
    n_forward.line := r5.line;
    n_forward.data := value;
  else
    undefine n_forward;
    n_forward.valid := false;
  end;

  for e: Entry do
    if draining[e] & (!rewritten[e] | MUTATION = 5) then
      undefine n_buffer[e];
      n_buffer[e].valid := false;
    end;
  end;

  -- Front end: retire from T3, replay, issue, refill F2
  if retire then
    assert n_queue_count > 0 & n_queue[0].seq = t3.seq "beat left T3 out of order";
    for k: 0..REPLAY-2 do
      n_queue[k] := n_queue[k + 1];
    end;
    clear_beat(n_queue[REPLAY - 1]);
    n_queue_count := n_queue_count - 1;
    n_fed := n_fed - 1;
  end;

  if replay then
    n_fed := 0;
  else
    hold := issue_hold();
    if f2.valid & hold then
      n_f2 := f2;
    else
      if f2.valid then
        n_t3 := f2;
      end;
      if n_fed < n_queue_count then
        n_f2 := n_queue[n_fed];
        n_fed := n_fed + 1;
      elsif kind != NONE then
        assert n_queue_count < replay_size() "replay buffer full";
        n_f2.valid := true;
        n_f2.kind := kind;
        n_f2.line := new_line;
        n_f2.seq := next_seq;
        next_seq := next_seq + 1;
        n_queue[n_queue_count] := n_f2;
        n_queue_count := n_queue_count + 1;
        n_fed := n_fed + 1;
      end;
    end;
  end;

  -- Idle ways hold nothing of interest, and the LRU bit only matters
  -- when both ways are valid
  for s: Set do
    for w: Way do
      if !n_tags[s][w].valid then
        undefine n_bank[s][w];
      end;
    end;
    if exists w: Way do !n_tags[s][w].valid end then
      n_lru[s] := 0;
    end;
  end;

  -- Sequence numbers count from the next beat due out of R5
  if departed then
    renumber(n_f2);
    renumber(n_t3);
    renumber(n_d4);
    renumber(n_r5);
    for k: 0..REPLAY-1 do
      renumber(n_queue[k]);
    end;
    if !isundefined(flush_seq) then
      flush_seq := flush_seq - 1;
    end;
    if !isundefined(missed_seq) then
      missed_seq := missed_seq - 1;
    end;
    next_seq := next_seq - 1;
  end;

  tags := n_tags;
  lru := n_lru;
  bank := n_bank;
  read_data := n_read;
  buffer := n_buffer;
  f2 := n_f2;
  t3 := n_t3;
  d4 := n_d4;
  r5 := n_r5;
  forward := n_forward;
  replay := start_replay;
  queue := n_queue;
  queue_count := n_queue_count;
  fed := n_fed;
  handler := n_handler;
  l2 := n_l2;
  latest := n_latest;
end;
end;

-- Properties

invariant "one write-buffer entry per line"
  forall a: Entry do
    forall b: Entry do
      (a != b & buffer[a].valid & buffer[b].valid) -> buffer[a].line != buffer[b].line
    end
  end;

invariant "write-buffer entries belong to a present line"
  forall e: Entry do
    buffer[e].valid ->
      (tags[set_of(buffer[e].line)][buffer[e].way].valid
       & tags[set_of(buffer[e].line)][buffer[e].way].line = buffer[e].line)
  end;

invariant "a line sits in one way at most"
  forall s: Set do
    forall a: Way do
      forall b: Way do
        (a != b & tags[s][a].valid & tags[s][b].valid) -> tags[s][a].line != tags[s][b].line
      end
    end
  end;

invariant "the latest mask line is held somewhere"
  forall l: Line do
    buffered(l)
      -> (exists e: Entry do buffer[e].valid & buffer[e].line = l & buffer[e].data = latest[l] end)
  end
  & forall s: Set do
    forall w: Way do
      (tags[s][w].valid & !buffered(tags[s][w].line))
        -> bank[s][w] = latest[tags[s][w].line]
    end
  end
  & forall l: Line do
    (!cached(l) & !buffered(l)) -> l2[l] = latest[l]
  end;

invariant "clean lines match the L2"
  forall s: Set do
    forall w: Way do
      (tags[s][w].valid & !tags[s][w].dirty & !buffered(tags[s][w].line))
        -> bank[s][w] = l2[tags[s][w].line]
    end
  end;

-- Collisions the run must reach

cover "stores to one line in T3, D4 and R5"
  is_store(t3) & is_store(d4) & is_store(r5) & t3.line = d4.line & d4.line = r5.line;

cover "T3 finds in the write buffer a line that R5 rewrites"
  is_store(r5) & t3.valid & t3.kind != FLUSH & t3.line = r5.line & buffered(r5.line);

cover "R5 takes the last free write-buffer entry"
  is_store(r5) & !buffered(r5.line)
  & (exists e: Entry do !buffer[e].valid end)
  & !(exists e: Entry do exists f: Entry do e != f & !buffer[e].valid & !buffer[f].valid end end);

cover "issue held by the write buffer with a store in F2"
  handler = IDLE & !replay & is_store(f2) & buffer_lines() >= BUFFER;

cover "miss with a dirty line in a full set"
  handler = MISS_VICTIM
  & forall w: Way do tags[set_of(miss_line)][w].valid end
  & exists w: Way do tags[set_of(miss_line)][w].dirty end;

cover "replay buffer full"
  queue_count = REPLAY;

cover "flush finds a dirty line"
  handler = FLUSH_WALK & exists s: Set do exists w: Way do tags[s][w].dirty end end;
