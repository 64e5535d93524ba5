-- Mask cache pipeline F2 to W with the miss handler, one rule per core clock cycle

const
  SETS: 2;
  WAYS: 2;
  LINES: 4;
  BUFFER: 2;
  REPLAY: 3;
  VALUES: 3;
  SEQS: 6;

  -- 0: as implemented
  -- 1: a drain ignores the entries pinned by beats in T3, D4 and R5
  -- 2: a drain ignores the entry pinned by the beat in R5
  -- 3: D4 has no W source, only the write buffer and the bank
  -- 4: D4 takes a write-buffer entry ahead of W
  -- 5: no forward from R5 to the next beat in R5
  -- 6: issue_hold leaves out the store in R5 ahead of a captured lookup
  -- 7: an entry that W merges into is freed when it drains in that cycle
  -- 8: W writes its bank directly even when T3 reads that bank
  -- 9: W writes its bank directly even when its line has an entry
  -- 10: the banks count as busy while the miss handler runs
  -- 11: the miss handler waits for W only, not for D4 and R5
  -- 12: replay buffer of two entries
  -- 13: a retirement in the replay cycle is lost
  MUTATION: 0;

type
  Line: 0..LINES-1;
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Entry: 0..BUFFER-1;
  Value: 0..VALUES-1;
  Seq: 0..SEQS-1;
  Kind: enum { NONE, LOAD, STORE, FLUSH };
  State: enum { IDLE, WAIT_PIPE, TAG_READ, VICTIM, WALK_SET, WALK_LINE, WRITE_BACK_READ,
                WRITE_BACK_SEND, FILL_SEND, FILL_WAIT, INSTALL, FLUSH_WAIT };

  Beat: record
    valid: boolean;
    kind: Kind;
    line: Line;
    seq: Seq;
  end;

  Tag: record
    valid: boolean;
    dirty: boolean;
    line: Line;
  end;

  BufferEntry: record
    valid: boolean;
    line: Line;
    way: Way;
    data: Value;
  end;

var
  -- line state and arrays
  tags: array[Set] of array[Way] of Tag;
  lru: array[Set] of Way;
  bank: array[Set] of array[Way] of Value;
  read_data: array[Set] of Value;
  buffer: array[Entry] of BufferEntry;

  -- front end
  f2: Beat;
  f2_replayed: boolean;
  queue: array[0..REPLAY-1] of Beat;
  queue_count: 0..REPLAY;
  replay_left: 0..REPLAY;
  issue_hold: boolean;
  replay_req: boolean;
  t3_retire: boolean;

  -- pipeline registers
  t3: Beat;
  d4: Beat;
  d4_way: Way;
  r5: Beat;
  r5_way: Way;
  r5_forward: boolean;
  r5_pin: array[Entry] of boolean;
  line_reg: Value;
  w_valid: boolean;
  w_store: boolean;
  w_changed: boolean;
  w_line: Line;
  w_way: Way;
  w_data: Value;

  -- miss handler and flush walk
  state: State;
  handler_set: Set;
  handler_way: Way;
  handler_flush: boolean;
  miss_line: Line;
  victim_line: Line;
  walk_ways: array[Way] of boolean;
  flush_seq: Seq;
  missed_seq: Seq;

  -- L2 and reference
  l2: array[Line] of Value;
  writes_pending: boolean;
  latest: array[Line] of Value;
  next_seq: 0..SEQS;

-- Lines and data

-- Lines 0, 1 and 2 share set 0 (bank 0) and line 3 is alone in set 1 (bank 1)
function set_of(line: Line): Set;
begin
  if line = LINES - 1 then
    return 1;
  else
    return 0;
  end;
end;

-- Only line 0 carries a value. The other lines' stores count as changes
-- and take entries, dirty bits and victims, but leave the value at 0.
function tracked(line: Line): boolean;
begin
  return line = 0;
end;

-- A store moves the tracked line one step up and stops at the top value,
-- so stores that change nothing occur as well
function rewrite(line: Line; value: Value): Value;
begin
  if tracked(line) & value < VALUES - 1 then
    return value + 1;
  else
    return value;
  end;
end;

function changes(line: Line; value: Value): boolean;
begin
  return !tracked(line) | value < VALUES - 1;
end;

function offered(kind: Kind; line: Line): boolean;
begin
  return kind = NONE & line = 0
    | kind = LOAD & tracked(line)
    | kind = STORE
    | kind = FLUSH & line = 0;
end;

function cached(line: Line): boolean;
begin
  return exists w: Way do tags[set_of(line)][w].valid & tags[set_of(line)][w].line = line end;
end;

function buffered(line: Line): boolean;
begin
  return exists e: Entry do buffer[e].valid & buffer[e].line = line end;
end;

function is_lookup(beat: Beat): boolean;
begin
  return beat.valid & (beat.kind = LOAD | beat.kind = STORE);
end;

function is_store(beat: Beat): boolean;
begin
  return beat.valid & beat.kind = STORE;
end;

function replay_size(): 0..REPLAY;
begin
  if MUTATION = 12 then
    return REPLAY - 1;
  else
    return REPLAY;
  end;
end;

-- F2 takes a new beat from F1
function f2_accept(): boolean;
begin
  return !replay_req & replay_left = 0 & (!f2.valid | !issue_hold);
end;

procedure clear_beat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure renumber(var beat: Beat);
begin
  if beat.valid then
    assert beat.seq > 0 "a beat left for A6 twice or ahead of an older one";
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
  f2_replayed := false;
  for k: 0..REPLAY-1 do
    clear_beat(queue[k]);
  end;
  queue_count := 0;
  replay_left := 0;
  issue_hold := false;
  replay_req := false;
  t3_retire := false;

  clear_beat(t3);
  clear_beat(d4);
  undefine d4_way;
  clear_beat(r5);
  undefine r5_way;
  r5_forward := false;
  for e: Entry do
    r5_pin[e] := false;
  end;
  undefine line_reg;
  w_valid := false;
  undefine w_store;
  undefine w_changed;
  undefine w_line;
  undefine w_way;
  undefine w_data;

  state := IDLE;
  undefine handler_set;
  undefine handler_way;
  handler_flush := false;
  undefine miss_line;
  undefine victim_line;
  for w: Way do
    walk_ways[w] := false;
  end;
  undefine flush_seq;
  undefine missed_seq;

  for l: Line do
    l2[l] := 0;
    latest[l] := 0;
  end;
  writes_pending := false;
  next_seq := 0;
end;

-- One core clock cycle. The parameters are the environment's choices: the
-- beat that F1 offers, and the L2 link's ready, fill and acknowledgement.

ruleset kind: Kind; new_line: Line; ready: boolean; fill: boolean; ack: boolean do
rule "clock"
  offered(kind, new_line) & (kind = NONE | f2_accept())
  & (!ready | state = WRITE_BACK_SEND | state = FILL_SEND)
  & (!fill | state = FILL_WAIT)
  & (!ack | (writes_pending & state = FLUSH_WAIT))
==>
var n_tags: array[Set] of array[Way] of Tag;
var n_lru: array[Set] of Way;
var n_bank: array[Set] of array[Way] of Value;
var n_read: array[Set] of Value;
var n_buffer: array[Entry] of BufferEntry;
var n_f2: Beat;
var n_f2_replayed: boolean;
var n_queue: array[0..REPLAY-1] of Beat;
var n_queue_count: 0..REPLAY;
var n_replay_left: 0..REPLAY;
var n_t3: Beat;
var n_d4: Beat;
var n_d4_way: Way;
var n_r5: Beat;
var n_r5_way: Way;
var n_r5_forward: boolean;
var n_r5_pin: array[Entry] of boolean;
var n_line_reg: Value;
var n_issue_hold: boolean;
var n_w_valid: boolean;
var n_w_store: boolean;
var n_w_changed: boolean;
var n_w_line: Line;
var n_w_way: Way;
var n_w_data: Value;
var n_writes_pending: boolean;
var n_state: State;
var n_l2: array[Line] of Value;
var n_latest: array[Line] of Value;

var capture: boolean;
var t3_live: boolean;
var t3_lookup: boolean;
var t3_hit: boolean;
var t3_way: Way;
var t3_miss: boolean;
var t3_start: boolean;
var t3_pass: boolean;
var t3_match: array[Entry] of boolean;
var t3_buffer_hit: boolean;
var bank_read: array[Set] of boolean;
var accesses: array[Set] of 0..4;
var d4_from_w: boolean;
var d4_match: array[Entry] of boolean;
var d4_buffer_hit: boolean;
var line_loads: 0..3;
var pinned: array[Entry] of boolean;
var w_write: boolean;
var merge: boolean;
var merge_entry: Entry;
var write_direct: boolean;
var allocate: boolean;
var drained: array[Entry] of boolean;
var loaded: array[Entry] of boolean;
var count_next: 0..BUFFER;
var may_allocate_d4: boolean;
var may_allocate_r5: boolean;
var handler_hold: boolean;
var handler_a6: boolean;
var departed: boolean;
var base: Value;
var value: Value;
var push: boolean;
var reload: boolean;
var pointer: 0..REPLAY-1;
var found: boolean;
var set: Set;
var way: Way;
var lowest: Way;
var walk_left: boolean;
var first: 0..1;
begin
  n_tags := tags;
  n_lru := lru;
  n_bank := bank;
  n_buffer := buffer;
  n_state := state;
  n_l2 := l2;
  n_latest := latest;
  for s: Set do
    undefine n_read[s];
    bank_read[s] := false;
    accesses[s] := 0;
  end;
  clear_beat(n_t3);
  clear_beat(n_d4);
  undefine n_d4_way;
  clear_beat(n_r5);
  undefine n_r5_way;
  n_r5_forward := false;
  for e: Entry do
    n_r5_pin[e] := false;
    drained[e] := false;
    loaded[e] := false;
  end;
  if isundefined(line_reg) then
    undefine n_line_reg;
  else
    n_line_reg := line_reg;
  end;
  line_loads := 0;
  handler_a6 := false;
  departed := false;

  capture := f2.valid & !issue_hold;
  assert !(capture & replay_req) "beat captured in a replay cycle";

  -- T3: tag compare, buffer search, bank read
  t3_live := t3.valid & !replay_req;
  t3_lookup := is_lookup(t3);
  t3_hit := false;
  undefine t3_way;
  if t3_lookup then
    set := set_of(t3.line);
    for v: Way do
      if tags[set][v].valid & tags[set][v].line = t3.line then
        t3_hit := true;
        t3_way := v;
      end;
    end;
  end;
  t3_miss := t3_live & t3_lookup & !t3_hit;
  t3_start := t3_miss | (t3_live & t3.kind = FLUSH);
  t3_pass := t3_live & !t3_miss & t3.kind != FLUSH;
  t3_buffer_hit := false;
  for e: Entry do
    t3_match[e] := t3_live & t3_lookup & buffer[e].valid & buffer[e].line = t3.line;
    t3_buffer_hit := t3_buffer_hit | t3_match[e];
  end;
  if t3_live & t3_lookup & !t3_buffer_hit then
    set := set_of(t3.line);
    bank_read[set] := true;
    accesses[set] := accesses[set] + 1;
    if t3_hit then
      n_read[set] := bank[set][t3_way];
    end;
  end;
  if t3_live & t3_lookup & t3_hit then
    n_lru[set_of(t3.line)] := (t3_way + 1) % WAYS;
  end;
  if t3_miss & !isundefined(missed_seq) then
    assert t3.seq != missed_seq "replayed beat missed again";
  end;
  if t3_live & t3_lookup & t3_hit & !isundefined(missed_seq) then
    if t3.seq = missed_seq then
      undefine missed_seq;
    end;
  end;

  -- Retirement from T3 in request order
  if t3_live & !t3_miss then
    if t3_retire then
      first := 1;
    else
      first := 0;
    end;
    assert queue_count > first "beat left T3 without a replay entry";
    assert queue[first].seq = t3.seq "beat left T3 out of order";
  end;

  -- D4: W, then a buffer entry, then the bank
  d4_from_w := d4.valid & w_valid & w_line = d4.line;
  d4_buffer_hit := false;
  for e: Entry do
    d4_match[e] := d4.valid & buffer[e].valid & buffer[e].line = d4.line;
    d4_buffer_hit := d4_buffer_hit | d4_match[e];
  end;
  if d4.valid then
    line_loads := line_loads + 1;
    if d4_from_w & MUTATION != 3 & !(MUTATION = 4 & d4_buffer_hit) then
      n_line_reg := w_data;
    elsif d4_buffer_hit then
      for e: Entry do
        if d4_match[e] then
          n_line_reg := buffer[e].data;
        end;
      end;
    elsif isundefined(read_data[set_of(d4.line)]) then
      -- The macro still shows an older read, which only the R5 forward may replace
      undefine n_line_reg;
    else
      n_line_reg := read_data[set_of(d4.line)];
    end;
    n_r5 := d4;
    n_r5_way := d4_way;
    n_r5_forward := r5.valid & r5.line = d4.line;
    n_r5_pin := d4_match;
  end;

  -- Pins: entries matched by a beat in T3, D4 or R5
  for e: Entry do
    pinned[e] := MUTATION != 1 & (t3_match[e] | d4_match[e] | (r5_pin[e] & MUTATION != 2));
  end;

  -- R5: forward select, rewrite, check against the reference
  if r5.valid then
    if r5_forward & MUTATION != 5 then
      base := w_data;
    else
      assert !isundefined(line_reg) "R5 took bank data that T3 did not read";
      base := line_reg;
    end;
    assert base = latest[r5.line] "R5 worked on a stale mask line";
    assert r5.seq = 0 "beats left R5 out of order";
    departed := true;
    if r5.kind = STORE then
      value := rewrite(r5.line, base);
      n_latest[r5.line] := value;
    else
      value := base;
    end;
  end;

  -- W: merge, direct write, or the lowest free entry
  w_write := w_valid & w_store & w_changed;
  merge := false;
  undefine merge_entry;
  for e: Entry do
    if w_write & buffer[e].valid & buffer[e].line = w_line then
      merge := true;
      merge_entry := e;
    end;
  end;
  if MUTATION = 10 & state != IDLE then
    for s: Set do
      bank_read[s] := true;
    end;
  end;
  if MUTATION = 9 & merge & !bank_read[set_of(w_line)] then
    merge := false;
  end;
  write_direct := w_write & !merge & (!bank_read[set_of(w_line)] | MUTATION = 8);
  allocate := w_write & !merge & !write_direct;
  if merge then
    loaded[merge_entry] := true;
    n_buffer[merge_entry].data := w_data;
  end;
  if write_direct then
    set := set_of(w_line);
    accesses[set] := accesses[set] + 1;
    n_bank[set][w_way] := w_data;
  end;
  if allocate then
    found := false;
    for e: Entry do
      if !found & !buffer[e].valid then
        found := true;
        loaded[e] := true;
        n_buffer[e].valid := true;
        n_buffer[e].line := w_line;
        n_buffer[e].way := w_way;
        n_buffer[e].data := w_data;
      end;
    end;
    assert found "write buffer full when W wrote a line";
  end;
  if w_write then
    n_tags[set_of(w_line)][w_way].dirty := true;
  end;

  -- Drain: the lowest unpinned entry of each bank that T3 and W leave idle
  for s: Set do
    found := false;
    if !bank_read[s] & !(write_direct & set_of(w_line) = s) then
      for e: Entry do
        if !found & buffer[e].valid & !pinned[e] & set_of(buffer[e].line) = s then
          found := true;
          drained[e] := true;
          accesses[s] := accesses[s] + 1;
          n_bank[s][buffer[e].way] := buffer[e].data;
        end;
      end;
    end;
  end;
  for e: Entry do
    if drained[e] & (!loaded[e] | MUTATION = 7) then
      undefine n_buffer[e];
      n_buffer[e].valid := false;
    end;
  end;
  count_next := 0;
  for e: Entry do
    if n_buffer[e].valid then
      count_next := count_next + 1;
    end;
  end;

  -- Miss handler and flush walk
  handler_hold := false;
  switch state
  case IDLE:
    handler_hold := t3_start;
    if t3_start then
      n_state := WAIT_PIPE;
      handler_flush := t3.kind = FLUSH;
      if t3.kind = FLUSH then
        handler_set := 0;
        flush_seq := t3.seq;
      else
        handler_set := set_of(t3.line);
        miss_line := t3.line;
        missed_seq := t3.seq;
      end;
    end;

  case WAIT_PIPE:
    handler_hold := true;
    if (MUTATION = 11 | (!d4.valid & !r5.valid)) & !w_valid
       & !(exists e: Entry do buffer[e].valid end) then
      if handler_flush then
        n_state := WALK_SET;
      else
        n_state := TAG_READ;
      end;
    end;

  case TAG_READ:
    handler_hold := true;
    n_state := VICTIM;

  case VICTIM:
    handler_hold := true;
    way := lru[handler_set];
    for v: Way do
      if !tags[handler_set][WAYS - 1 - v].valid then
        way := WAYS - 1 - v;
      end;
    end;
    handler_way := way;
    if tags[handler_set][way].valid & tags[handler_set][way].dirty then
      accesses[handler_set] := accesses[handler_set] + 1;
      n_read[handler_set] := bank[handler_set][way];
      victim_line := tags[handler_set][way].line;
      n_state := WRITE_BACK_READ;
    else
      n_state := FILL_SEND;
    end;

  case WALK_SET:
    handler_hold := true;
    walk_left := false;
    for v: Way do
      walk_ways[v] := tags[handler_set][v].valid & tags[handler_set][v].dirty;
      walk_left := walk_left | walk_ways[v];
    end;
    if walk_left then
      n_state := WALK_LINE;
    elsif handler_set = SETS - 1 then
      n_state := FLUSH_WAIT;
      undefine handler_set;
    else
      handler_set := handler_set + 1;
    end;

  case WALK_LINE:
    handler_hold := true;
    found := false;
    for v: Way do
      if !found & walk_ways[v] then
        found := true;
        lowest := v;
      end;
    end;
    walk_ways[lowest] := false;
    accesses[handler_set] := accesses[handler_set] + 1;
    n_read[handler_set] := bank[handler_set][lowest];
    victim_line := tags[handler_set][lowest].line;
    n_state := WRITE_BACK_READ;

  case WRITE_BACK_READ:
    handler_hold := true;
    line_loads := line_loads + 1;
    assert !w_valid & !(exists e: Entry do buffer[e].valid end) "handler capture beside a pipeline source";
    assert !isundefined(read_data[handler_set]) "write-back without bank data";
    n_line_reg := read_data[handler_set];
    n_state := WRITE_BACK_SEND;

  case WRITE_BACK_SEND:
    handler_hold := true;
    if ready then
      assert !isundefined(line_reg) "write-back without data";
      n_l2[victim_line] := line_reg;
      undefine victim_line;
      if !handler_flush then
        n_state := FILL_SEND;
      elsif exists v: Way do walk_ways[v] end then
        n_state := WALK_LINE;
      elsif handler_set = SETS - 1 then
        n_state := FLUSH_WAIT;
        undefine handler_set;
      else
        n_state := WALK_SET;
        handler_set := handler_set + 1;
      end;
    end;

  case FILL_SEND:
    handler_hold := true;
    if ready then
      n_state := FILL_WAIT;
    end;

  case FILL_WAIT:
    handler_hold := true;
    if fill then
      line_loads := line_loads + 1;
      assert !w_valid & !(exists e: Entry do buffer[e].valid end) "handler capture beside a pipeline source";
      n_line_reg := l2[miss_line];
      n_state := INSTALL;
    end;

  case INSTALL:
    accesses[handler_set] := accesses[handler_set] + 1;
    n_bank[handler_set][handler_way] := line_reg;
    n_tags[handler_set][handler_way].valid := true;
    n_tags[handler_set][handler_way].dirty := false;
    n_tags[handler_set][handler_way].line := miss_line;
    n_state := IDLE;

  case FLUSH_WAIT:
    handler_hold := writes_pending;
    if !writes_pending then
      for l: Line do
        assert l2[l] = latest[l] "L2 does not hold the latest line after a flush";
      end;
      assert flush_seq = 0 "flush completed out of order";
      handler_a6 := true;
      for s: Set do
        for v: Way do
          n_tags[s][v].valid := false;
          n_tags[s][v].dirty := false;
        end;
        n_lru[s] := 0;
      end;
      n_state := IDLE;
    end;
  end;

  n_writes_pending := (writes_pending & !ack) | (state = WRITE_BACK_SEND & ready & handler_flush);

  if state != IDLE then
    assert !t3_start "miss in T3 while the handler was busy";
  end;
  assert !(handler_a6 & r5.valid) "two beats for A6 in one cycle";
  if handler_a6 then
    departed := true;
  end;
  for s: Set do
    assert accesses[s] <= 1 "two accesses to one bank in a cycle";
  end;
  assert line_loads <= 1 "line register loaded from two sources";

  -- Issue hold: a store in D4 that may need an entry when it reaches W
  may_allocate_d4 := is_store(d4) & !d4_buffer_hit;
  may_allocate_r5 := is_store(r5) & !(exists e: Entry do r5_pin[e] end);
  if MUTATION = 6 then
    may_allocate_r5 := false;
  end;
  n_issue_hold := handler_hold
    | (may_allocate_d4 & count_next + ((may_allocate_r5 & capture & is_lookup(f2)) ? 1 : 0) >= BUFFER);

  -- W register
  n_w_valid := r5.valid;
  undefine n_w_store;
  undefine n_w_changed;
  undefine n_w_line;
  undefine n_w_way;
  undefine n_w_data;
  if r5.valid then
    n_w_store := r5.kind = STORE;
    n_w_changed := r5.kind = STORE & changes(r5.line, base);
    n_w_line := r5.line;
    n_w_way := r5_way;
    n_w_data := value;
  end;

  -- T3 and D4 registers
  if capture then
    n_t3 := f2;
  end;
  if t3_pass then
    n_d4 := t3;
    n_d4_way := t3_way;
  end;

  -- Front end: retire, replay, reload or issue into F2
  n_queue := queue;
  n_queue_count := queue_count;
  push := f2.valid & !f2_replayed & (!issue_hold | replay_req);
  reload := !replay_req & replay_left > 0 & (!f2.valid | !issue_hold);
  if reload then
    pointer := queue_count - replay_left;
  end;
  if t3_retire & !(MUTATION = 13 & replay_req) then
    for k: 0..REPLAY-2 do
      n_queue[k] := n_queue[k + 1];
    end;
    clear_beat(n_queue[REPLAY - 1]);
    n_queue_count := n_queue_count - 1;
  end;
  if push then
    assert n_queue_count < replay_size() "replay buffer full";
    n_queue[n_queue_count] := f2;
    n_queue_count := n_queue_count + 1;
  end;
  if replay_req then
    n_replay_left := n_queue_count;
  elsif reload then
    n_replay_left := replay_left - 1;
  else
    n_replay_left := replay_left;
  end;

  clear_beat(n_f2);
  n_f2_replayed := false;
  if reload then
    n_f2 := queue[pointer];
    n_f2_replayed := true;
  elsif kind != NONE then
    assert next_seq < SEQS "too many beats in flight for the model";
    n_f2.valid := true;
    n_f2.kind := kind;
    if kind != FLUSH then
      n_f2.line := new_line;
    end;
    n_f2.seq := next_seq;
    next_seq := next_seq + 1;
  elsif f2.valid & issue_hold & !replay_req then
    n_f2 := f2;
    n_f2_replayed := f2_replayed;
  end;

  -- Idle state is left undefined
  for s: Set do
    for v: Way do
      if !n_tags[s][v].valid then
        undefine n_bank[s][v];
        undefine n_tags[s][v].line;
      end;
    end;
    if exists v: Way do !n_tags[s][v].valid end then
      n_lru[s] := 0;
    end;
  end;
  if !n_r5.valid & n_state != WRITE_BACK_SEND & n_state != INSTALL then
    undefine n_line_reg;
  end;
  if n_state = IDLE then
    undefine handler_set;
    undefine handler_way;
    undefine miss_line;
    undefine flush_seq;
    handler_flush := false;
  end;

  -- Sequence numbers count from the next beat due at A6
  if departed then
    renumber(n_f2);
    renumber(n_t3);
    renumber(n_d4);
    renumber(n_r5);
    for k: 0..REPLAY-1 do
      renumber(n_queue[k]);
    end;
    if !isundefined(flush_seq) & !handler_a6 then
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
  f2_replayed := n_f2_replayed;
  queue := n_queue;
  queue_count := n_queue_count;
  replay_left := n_replay_left;
  replay_req := t3_start;
  t3_retire := t3_live & !t3_miss;
  t3 := n_t3;
  d4 := n_d4;
  undefine d4_way;
  if n_d4.valid then
    d4_way := n_d4_way;
  end;
  r5 := n_r5;
  undefine r5_way;
  if n_r5.valid then
    r5_way := n_r5_way;
  end;
  r5_forward := n_r5_forward;
  r5_pin := n_r5_pin;
  undefine line_reg;
  if !isundefined(n_line_reg) then
    line_reg := n_line_reg;
  end;
  issue_hold := n_issue_hold;
  w_valid := n_w_valid;
  undefine w_store;
  undefine w_changed;
  undefine w_line;
  undefine w_way;
  undefine w_data;
  if n_w_valid then
    w_store := n_w_store;
    w_changed := n_w_changed;
    w_line := n_w_line;
    w_way := n_w_way;
    w_data := n_w_data;
  end;
  writes_pending := n_writes_pending;
  state := n_state;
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

invariant "write-buffer entries belong to a present dirty line"
  forall e: Entry do
    buffer[e].valid ->
      (tags[set_of(buffer[e].line)][buffer[e].way].valid
       & tags[set_of(buffer[e].line)][buffer[e].way].line = buffer[e].line
       & tags[set_of(buffer[e].line)][buffer[e].way].dirty)
  end;

invariant "a line sits in one way at most"
  forall s: Set do
    forall a: Way do
      forall b: Way do
        (a != b & tags[s][a].valid & tags[s][b].valid) -> tags[s][a].line != tags[s][b].line
      end
    end
  end;

-- The newest copy of a line is in W, else in its entry, else in its way,
-- else in the L2
invariant "the latest mask line is held"
  forall l: Line do
    (w_valid & w_line = l) -> w_data = latest[l]
  end
  & forall l: Line do
    (buffered(l) & !(w_valid & w_line = l & w_changed))
      -> (exists e: Entry do buffer[e].valid & buffer[e].line = l & buffer[e].data = latest[l] end)
  end
  & forall s: Set do
    forall v: Way do
      (tags[s][v].valid & !buffered(tags[s][v].line)
       & !(w_valid & w_line = tags[s][v].line & w_changed))
        -> bank[s][v] = latest[tags[s][v].line]
    end
  end
  & forall l: Line do
    (!cached(l) & !buffered(l)) -> l2[l] = latest[l]
  end;

invariant "clean lines match the L2"
  forall s: Set do
    forall v: Way do
      (tags[s][v].valid & !tags[s][v].dirty & !buffered(tags[s][v].line)
       & !(w_valid & w_line = tags[s][v].line & w_changed))
        -> bank[s][v] = l2[tags[s][v].line]
    end
  end;

-- Collisions the run must reach

cover "stores to one line in T3, D4 and R5"
  is_store(t3) & is_store(d4) & is_store(r5) & t3.line = d4.line & d4.line = r5.line;

cover "W merges into an entry that T3 matches"
  w_valid & w_changed & buffered(w_line) & is_lookup(t3) & !replay_req & t3.line = w_line;

cover "write buffer full"
  forall e: Entry do buffer[e].valid end;

cover "write buffer full with a changed line in W that has no entry"
  (forall e: Entry do buffer[e].valid end) & w_valid & w_changed & !buffered(w_line);

cover "issue held by the write buffer with a store in F2"
  state = IDLE & issue_hold & !replay_req & is_store(f2);

cover "pinned entry in an idle bank"
  exists e: Entry do
    buffer[e].valid & r5_pin[e] & !(is_lookup(t3) & !replay_req & set_of(t3.line) = set_of(buffer[e].line))
  end;

cover "direct write while the other bank drains"
  w_valid & w_changed & !buffered(w_line) & !is_lookup(t3)
  & exists e: Entry do buffer[e].valid & set_of(buffer[e].line) != set_of(w_line) end;

cover "miss with a dirty victim in a full set"
  state = VICTIM
  & forall v: Way do tags[handler_set][v].valid end
  & exists v: Way do tags[handler_set][v].dirty end;

cover "miss behind a store in R5"
  state = WAIT_PIPE & !handler_flush & is_store(r5);

cover "replay buffer full"
  queue_count = REPLAY;

cover "flush walk writes back a line"
  state = WRITE_BACK_SEND & handler_flush;

cover "flush waits for a write-back"
  state = FLUSH_WAIT & writes_pending;
