// Unit testbench of the mask cache: front-end and L2 models, checked against a reference model of the mask state
module mask_cache_tb;
  import mslsu_pkg::*;

  localparam int PERIOD = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // Unit under test
  logic f2_valid;
  beat_info_t f2_info;
  lane_req_t [LANES-1:0] f2_lanes;
  logic [LINE_ADDR_BITS-1:0] f2_line;
  logic [1:0] f2_samples_log2;
  logic [1:0] f2_fragments_log2;
  logic issue_hold;
  logic replay_req;
  logic t3_retire;
  logic a6_valid;
  beat_info_t a6_info;
  lane_res_t [LANES-1:0] a6_lanes;
  logic l2c_req_valid;
  logic l2c_req_ready;
  logic l2c_req_write;
  logic [LINE_ADDR_BITS-1:0] l2c_req_addr;
  logic [LINE_BITS-1:0] l2c_req_data;
  logic [7:0] l2c_req_mask;
  logic l2c_fill_valid;
  logic [LINE_BITS-1:0] l2c_fill_data;
  logic l2c_writes_pending;

  mslsu_mask_cache dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .f2_valid(f2_valid),
    .f2_info(f2_info),
    .f2_lanes(f2_lanes),
    .f2_line(f2_line),
    .f2_samples_log2(f2_samples_log2),
    .f2_fragments_log2(f2_fragments_log2),
    .issue_hold(issue_hold),
    .replay_req(replay_req),
    .t3_retire(t3_retire),
    .a6_valid(a6_valid),
    .a6_info(a6_info),
    .a6_lanes(a6_lanes),
    .l2c_req_valid(l2c_req_valid),
    .l2c_req_ready(l2c_req_ready),
    .l2c_req_write(l2c_req_write),
    .l2c_req_addr(l2c_req_addr),
    .l2c_req_data(l2c_req_data),
    .l2c_req_mask(l2c_req_mask),
    .l2c_fill_valid(l2c_fill_valid),
    .l2c_fill_data(l2c_fill_data),
    .l2c_writes_pending(l2c_writes_pending)
  );

  typedef logic [LINE_ADDR_BITS-1:0] line_t;
  typedef logic [LINE_BITS-1:0] data_t;

  typedef struct packed {
    beat_info_t info;
    lane_req_t [LANES-1:0] lanes;
    line_t line;
    logic [1:0] samples_log2;
    logic [1:0] fragments_log2;
  } beat_t;

  // Random numbers, reproducible in every simulator
  // The stimulus and the bus models draw from separate streams, since the order in which the two
  // processes run at a clock edge differs between simulators.
  int unsigned stimulus_state = 32'h1234_5678;
  int unsigned model_state = 32'h8765_4321;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  function automatic int unsigned next_random();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic int model_below(input int limit);
    model_state = xorshift(model_state);
    return int'(model_state % 32'(limit));
  endfunction

  function automatic int unsigned hash(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    mixed = mixed ^ (mixed >> 32);
    return mixed[31:0];
  endfunction

  // Lines and their surfaces
  function automatic line_t make_line(input int tag, input int set);
    logic [6:0] set_bits;
    set_bits = 7'(set);
    return {28'(tag), set_bits[6:1], set_bits[0] ^ set_bits[1]};
  endfunction

  function automatic int set_of(input line_t line);
    return int'({line[6:1], line[1] ^ line[0]});
  endfunction

  int line_samples [line_t];
  int line_fragments [line_t];

  function automatic int samples_log2_of(input line_t line);
    if (line_samples.exists(line)) begin
      return line_samples[line];
    end
    return int'(hash({29'd1, line}) % 4);
  endfunction

  function automatic int fragments_log2_of(input line_t line);
    if (line_fragments.exists(line)) begin
      return line_fragments[line];
    end
    return int'(hash({29'd2, line}) % 4) % (samples_log2_of(line) + 1);
  endfunction

  // Line content before the first store: a mix of fragments and never-written samples
  function automatic data_t initial_line(input line_t line);
    data_t data;
    int unsigned bits;
    int fragments;
    fragments = 1 << fragments_log2_of(line);
    for (int code = 0; code < 64; code++) begin
      bits = hash({23'(code), 6'd3, line});
      if (bits[4]) begin
        data[code*4 +: 4] = 4'(8 + int'(bits[2:0]));
      end else begin
        data[code*4 +: 4] = 4'(int'(bits[7:5]) % fragments);
      end
    end
    return data;
  endfunction

  // Architectural mask state and L2 content
  data_t arch [line_t];
  data_t l2_memory [line_t];

  // An absent line is read through exists() first, because some simulators add an entry on any read
  function automatic data_t arch_line(input line_t line);
    if (arch.exists(line)) begin
      return arch[line];
    end
    return initial_line(line);
  endfunction

  function automatic data_t l2_line(input line_t line);
    if (l2_memory.exists(line)) begin
      return l2_memory[line];
    end
    return initial_line(line);
  endfunction

  // Pixels that stores changed since the line was filled
  logic [7:0] dirty_model [line_t];

  function automatic logic [7:0] dirty_of(input line_t line);
    if (dirty_model.exists(line)) begin
      return dirty_model[line];
    end
    return '0;
  endfunction

  function automatic logic [7:0] changed_pixels(input data_t old_data, input data_t new_data);
    logic [7:0] changed;
    for (int pixel = 0; pixel < 8; pixel++) begin
      changed[pixel] = old_data[pixel*32 +: 32] != new_data[pixel*32 +: 32];
    end
    return changed;
  endfunction

  // Reference rewrite of one line, rule by rule
  function automatic data_t rewrite_line(input data_t old, input lane_req_t [LANES-1:0] lanes, input int samples_log,
                                         input int fragments_log, input bit store);
    data_t result;
    int samples;
    int fragments;
    result = old;
    samples = 1 << samples_log;
    fragments = 1 << fragments_log;
    if (!store) begin
      return result;
    end
    for (int pixel = 0; pixel < 8; pixel++) begin
      int code [8];
      bit written [8];
      bit keep [8];
      bit occupied [8];
      int free_list [$];
      for (int sample = 0; sample < 8; sample++) begin
        code[sample] = int'(old[pixel*32 + sample*4 +: 4]);
        written[sample] = 1'b0;
        keep[sample] = 1'b0;
        occupied[sample] = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane].valid && int'(lanes[lane].pixel) == pixel && int'(lanes[lane].sample) < samples) begin
          written[lanes[lane].sample] = 1'b1;
        end
      end
      for (int sample = 0; sample < samples; sample++) begin
        if (written[sample] && code[sample] < 8) begin
          keep[sample] = 1'b1;
          for (int other = 0; other < samples; other++) begin
            if (!written[other] && code[other] == code[sample]) keep[sample] = 1'b0;
            if (other < sample && written[other] && code[other] == code[sample]) keep[sample] = 1'b0;
          end
        end
      end
      for (int sample = 0; sample < samples; sample++) begin
        if (code[sample] < 8 && (!written[sample] || keep[sample])) occupied[code[sample]] = 1'b1;
      end
      for (int slot = 0; slot < fragments; slot++) begin
        if (!occupied[slot]) free_list.push_back(slot);
      end
      for (int sample = 0; sample < samples; sample++) begin
        if (written[sample] && !keep[sample]) begin
          if (free_list.size() > 0) begin
            result[pixel*32 + sample*4 +: 4] = 4'(free_list.pop_front());
          end else if (code[sample] >= 8) begin
            result[pixel*32 + sample*4 +: 4] = 4'(fragments - 1);
          end
        end
      end
    end
    return result;
  endfunction

  function automatic lane_res_t lane_result(input data_t seen, input lane_req_t lane);
    lane_res_t result;
    int code;
    result = '0;
    if (lane.valid) begin
      code = int'(seen[int'(lane.pixel)*32 + int'(lane.sample)*4 +: 4]);
      result.pixel = lane.pixel;
      if (code < 8) begin
        result.valid = 1'b1;
        result.fragment = 3'(code);
      end else begin
        result.cleared = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic bit is_lookup(input beat_t beat);
    bit any_lane;
    any_lane = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_lane = any_lane | beat.lanes[lane].valid;
    end
    return (beat.info.op == OP_LOAD || beat.info.op == OP_STORE) && any_lane;
  endfunction

  // Beat list, issue and retire pointers of the front-end model
  beat_t beats [$];
  int capture_cycle [$];
  int idle_left [$];
  int idle_next = 0;
  int issue_index = 0;
  int retire_index = 0;
  int output_index = 0;
  int cycle = 0;
  int errors = 0;
  bit verbose = 1'b0;
  int checks = 0;
  int mask_checks = 0;
  int partial_write_backs = 0;
  int unchanged_stores = 0;

  // Counters
  int fills = 0;
  int write_backs = 0;
  int replays = 0;
  int buffer_hold_cycles = 0;
  int direct_writes = 0;
  int buffer_merges = 0;
  int buffer_entries_taken = 0;
  int buffer_peak = 0;
  int bank_reads = 0;
  int bank_read_start = 1 << 30;
  int gap_percent = 0;
  int l2_ready_percent = 100;
  int l2_delay_max = 4;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Beat builders
  int next_tag = 0;

  function automatic beat_t new_beat(input logic [1:0] op, input line_t line);
    beat_t beat;
    beat = '0;
    beat.info.op = op;
    beat.info.desc = 3'(next_random());
    beat.info.tag = 12'(next_tag);
    beat.info.beat_lanes = 8'(next_random());
    beat.info.first_tile = 1'(next_random());
    beat.info.last_tile = 1'(next_random());
    beat.info.sdq_index = 6'(next_random());
    beat.info.texel_base[31:0] = next_random();
    beat.info.texel_base[34:32] = 3'(next_random());
    beat.line = line;
    beat.samples_log2 = 2'(samples_log2_of(line));
    beat.fragments_log2 = 2'(fragments_log2_of(line));
    next_tag++;
    return beat;
  endfunction

  function automatic void add_beat(input beat_t beat);
    beats.push_back(beat);
    capture_cycle.push_back(-1);
    idle_left.push_back(idle_next);
    idle_next = 0;
  endfunction

  function automatic void add_access(input logic [1:0] op, input line_t line, input int lane_count);
    beat_t beat;
    beat = new_beat(op, line);
    for (int lane = 0; lane < lane_count; lane++) begin
      beat.lanes[lane].valid = 1'b1;
      beat.lanes[lane].pixel = 3'(next_random());
      beat.lanes[lane].sample = 3'(random_below(1 << int'(beat.samples_log2)));
    end
    add_beat(beat);
  endfunction

  function automatic void add_store_at(input line_t line, input int pixel, input int sample);
    beat_t beat;
    beat = new_beat(OP_STORE, line);
    beat.lanes[0].valid = 1'b1;
    beat.lanes[0].pixel = 3'(pixel);
    beat.lanes[0].sample = 3'(sample);
    add_beat(beat);
  endfunction

  function automatic void add_no_lookup(input logic [1:0] op, input line_t line);
    beat_t beat;
    beat = new_beat(op, line);
    for (int lane = 0; lane < LANES; lane++) begin
      beat.lanes[lane].valid = op == OP_CONFIG ? 1'(next_random()) : 1'b0;
      beat.lanes[lane].pixel = 3'(next_random());
      beat.lanes[lane].sample = 3'(next_random());
    end
    add_beat(beat);
  endfunction

  // Cleared surface of eight samples and fragments
  function automatic void clear_line(input line_t line);
    data_t cleared;
    for (int code = 0; code < 64; code++) begin
      cleared[code*4 +: 4] = 4'd8;
    end
    line_samples[line] = 3;
    line_fragments[line] = 3;
    l2_memory[line] = cleared;
    arch[line] = cleared;
  endfunction

  // Output check in request order
  task automatic check_output();
    beat_t beat;
    data_t seen;
    data_t after;
    lane_res_t expected;
    if (output_index >= beats.size()) begin
      fail("beat at A6 with none expected");
      return;
    end
    beat = beats[output_index];
    checks++;
    if (output_index >= retire_index) begin
      fail($sformatf("beat %0d at A6 before it retired from T3", output_index));
    end
    if (a6_info !== beat.info) begin
      fail($sformatf("beat %0d info %h, expected %h", output_index, a6_info, beat.info));
    end
    if (is_lookup(beat)) begin
      seen = arch_line(beat.line);
      after = rewrite_line(seen, beat.lanes, int'(beat.samples_log2), int'(beat.fragments_log2), beat.info.op == OP_STORE);
      arch[beat.line] = after;
      dirty_model[beat.line] = dirty_of(beat.line) | changed_pixels(seen, after);
      if (beat.info.op == OP_STORE && after === seen) begin
        unchanged_stores++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        expected = lane_result(beat.info.op == OP_STORE ? after : seen, beat.lanes[lane]);
        if (a6_lanes[lane] !== expected) begin
          fail($sformatf("beat %0d line %h lane %0d result %h, expected %h", output_index, beat.line, lane,
                         a6_lanes[lane], expected));
        end
      end
    end else begin
      if (a6_lanes !== '0) begin
        fail($sformatf("beat %0d without lookup has lanes %h", output_index, a6_lanes));
      end
      if (beat.info.op == OP_FLUSH) begin
        check_flushed();
      end
    end
    output_index++;
  endtask

  // Write-back list of the L2 model
  int pending_done [$];
  logic fill_busy = 1'b0;
  line_t fill_line;
  int fill_due;

  // After a flush every line must be in the L2 as the model has it, with no write still open
  task automatic check_flushed();
    if (pending_done.size() != 0) begin
      fail("flush completed with write-backs still open");
    end
    foreach (arch[line]) begin
      if (l2_line(line) !== arch[line]) begin
        fail($sformatf("line %h not written back by the flush", line));
      end
      if (dirty_of(line) != 0) begin
        fail($sformatf("line %h still has dirty pixels %b after the flush", line, dirty_of(line)));
      end
    end
    checks++;
  endtask

  // Front end, A6 and L2 models
  always @(posedge clk) begin
    cycle++;
    if (rst_n && $isunknown({issue_hold, replay_req, t3_retire, a6_valid, l2c_req_valid})) begin
      fail("control output unknown after reset");
    end
    if (!rst_n) begin
      f2_valid <= 1'b0;
      l2c_req_ready <= 1'b0;
      l2c_fill_valid <= 1'b0;
      l2c_writes_pending <= 1'b0;
    end else begin
      // Front end
      if (t3_retire) begin
        retire_index++;
      end
      if (replay_req) begin
        if (f2_valid && !issue_hold) begin
          fail("beat captured in a replay cycle");
        end
        issue_index = retire_index;
        replays++;
      end else if (f2_valid && !issue_hold) begin
        if (capture_cycle[issue_index] < 0) begin
          capture_cycle[issue_index] = cycle;
        end
        issue_index++;
      end
      if (issue_hold && !replay_req && int'(dut.u_miss_handler.state) == 0) begin
        buffer_hold_cycles++;
      end

      if (dut.u_write_buffer.write_direct) begin
        direct_writes++;
      end
      if (dut.u_write_buffer.merge) begin
        buffer_merges++;
      end
      if (dut.u_write_buffer.allocate) begin
        buffer_entries_taken++;
      end
      if (int'(dut.u_write_buffer.count_next) > buffer_peak) begin
        buffer_peak = int'(dut.u_write_buffer.count_next);
      end

      if (|dut.bank_read && issue_index > bank_read_start) begin
        bank_reads++;
      end

      // A6
      if (a6_valid) begin
        check_output();
      end

      // L2 requests
      if (l2c_req_valid && l2c_req_ready) begin
        if (l2c_req_write) begin
          data_t merged;
          write_backs++;
          mask_checks++;
          if (l2c_req_mask !== 8'hFF) begin
            partial_write_backs++;
          end
          if (l2c_req_mask !== dirty_of(l2c_req_addr) || l2c_req_mask == 0) begin
            fail($sformatf("write-back of line %h with pixel mask %b, expected %b", l2c_req_addr, l2c_req_mask,
                           dirty_of(l2c_req_addr)));
          end
          // The L2 takes the masked pixels only, so a pixel missing from the mask shows at the next fill or flush
          merged = l2_line(l2c_req_addr);
          for (int pixel = 0; pixel < 8; pixel++) begin
            if (l2c_req_mask[pixel] === 1'b1) begin
              merged[pixel*32 +: 32] = l2c_req_data[pixel*32 +: 32];
            end
          end
          if (changed_pixels(merged, arch_line(l2c_req_addr)) != 0) begin
            fail($sformatf("write-back of line %h leaves %h in the L2, expected %h", l2c_req_addr, merged,
                           arch_line(l2c_req_addr)));
          end
          l2_memory[l2c_req_addr] = merged;
          dirty_model.delete(l2c_req_addr);
          pending_done.push_back(cycle + 1 + model_below(l2_delay_max * 4));
        end else begin
          fills++;
          mask_checks++;
          if (l2c_req_mask !== '0) begin
            fail($sformatf("fill of line %h with pixel mask %b", l2c_req_addr, l2c_req_mask));
          end
          if (fill_busy) begin
            fail("second fill while one is outstanding");
          end
          if (l2_line(l2c_req_addr) !== arch_line(l2c_req_addr)) begin
            fail($sformatf("fill of line %h whose newest copy is not in the L2", l2c_req_addr));
          end
          fill_busy = 1'b1;
          fill_line = l2c_req_addr;
          fill_due = cycle + 1 + model_below(l2_delay_max);
        end
      end
      l2c_req_ready <= model_below(100) < l2_ready_percent;

      // Fill response
      l2c_fill_valid <= 1'b0;
      if (fill_busy && cycle >= fill_due) begin
        l2c_fill_valid <= 1'b1;
        l2c_fill_data <= l2_line(fill_line);
        fill_busy = 1'b0;
      end

      // Write acknowledgements
      for (int index = pending_done.size() - 1; index >= 0; index--) begin
        if (pending_done[index] <= cycle) begin
          pending_done.delete(index);
        end
      end
      l2c_writes_pending <= pending_done.size() != 0;

      // Next beat in F2
      if (issue_index < beats.size() && idle_left[issue_index] > 0) begin
        idle_left[issue_index]--;
        f2_valid <= 1'b0;
      end else if (issue_index < beats.size() && model_below(100) >= gap_percent) begin
        f2_valid <= 1'b1;
        f2_info <= beats[issue_index].info;
        f2_lanes <= beats[issue_index].lanes;
        f2_line <= beats[issue_index].line;
        f2_samples_log2 <= beats[issue_index].samples_log2;
        f2_fragments_log2 <= beats[issue_index].fragments_log2;
      end else begin
        f2_valid <= 1'b0;
      end
    end
  end

  // Phase runner
  // Phases add beats between clock edges, so the front-end model sees them at the same edge in every simulator.
  task automatic run_all(input string name);
    int start;
    start = cycle;
    while (output_index < beats.size()) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("%s: no progress, %0d of %0d beats out", name, output_index, beats.size()));
        $fatal(1, "timeout");
      end
    end
    repeat (2) @(negedge clk);
    if (verbose) begin
      $display("PHASE %s: cycle %0d, %0d beats, %0d fills, %0d write-backs, %0d replays", name, cycle, beats.size(), fills,
               write_backs, replays);
    end
  endtask

  // Mean and largest capture interval over beats first to last
  task automatic measure(input string name, input int first, input int last, input real mean_limit, input int max_limit);
    real mean;
    int largest;
    largest = 0;
    for (int index = first + 1; index <= last; index++) begin
      if (capture_cycle[index] - capture_cycle[index-1] > largest) begin
        largest = capture_cycle[index] - capture_cycle[index-1];
      end
    end
    mean = real'(capture_cycle[last] - capture_cycle[first]) / real'(last - first);
    $display("RATE %s: %0d beats, %0.3f cycles per beat, largest interval %0d", name, last - first + 1, mean, largest);
    checks++;
    if (mean > mean_limit || largest > max_limit) begin
      fail($sformatf("%s: %0.3f cycles per beat (limit %0.3f), largest interval %0d (limit %0d)", name, mean, mean_limit,
                     largest, max_limit));
    end
  endtask

  task automatic expect_count(input string name, input int actual, input int expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s: %0d, expected %0d", name, actual, expected));
    end
  endtask

  // Directed phases
  task automatic phase_hits();
    int fills_before;
    line_t line;
    fills_before = fills;
    for (int set = 0; set < 8; set++) begin
      add_access(OP_LOAD, make_line(1, set), 3);
    end
    for (int index = 0; index < 48; index++) begin
      line = make_line(1, random_below(8));
      add_access(index % 3 == 0 ? OP_LOAD : OP_STORE, line, 1 + random_below(LANES));
    end
    run_all("hits");
    expect_count("hits: fills", fills - fills_before, 8);
    expect_count("hits: write-backs", write_backs, 0);
  endtask

  // After 10, 11, 12, 13, 10 in ways 0 to 3 the pseudo-LRU victim is way 2 (line 12), not way 0
  task automatic phase_clean_victim();
    int fills_before;
    fills_before = fills;
    for (int tag = 10; tag < 14; tag++) begin
      add_access(OP_LOAD, make_line(tag, 20), 2);
    end
    add_access(OP_LOAD, make_line(10, 20), 2);
    run_all("clean victim, fill");
    expect_count("clean victim: fills of four ways", fills - fills_before, 4);
    add_access(OP_LOAD, make_line(14, 20), 2);
    run_all("clean victim, miss");
    expect_count("clean victim: fills of the fifth line", fills - fills_before, 5);
    add_access(OP_LOAD, make_line(10, 20), 2);
    add_access(OP_LOAD, make_line(11, 20), 2);
    add_access(OP_LOAD, make_line(13, 20), 2);
    run_all("clean victim, hits");
    expect_count("clean victim: fills after the miss", fills - fills_before, 5);
    add_access(OP_LOAD, make_line(12, 20), 2);
    run_all("clean victim, evicted line");
    expect_count("clean victim: fills of the evicted line", fills - fills_before, 6);
    expect_count("clean victim: write-backs", write_backs, 0);
  endtask

  task automatic phase_dirty_victim();
    int fills_before;
    int write_backs_before;
    fills_before = fills;
    write_backs_before = write_backs;
    for (int tag = 20; tag < 24; tag++) begin
      clear_line(make_line(tag, 30));
      add_store_at(make_line(tag, 30), tag % 8, 0);
    end
    add_access(OP_LOAD, make_line(24, 30), 4);
    run_all("dirty victim");
    expect_count("dirty victim: fills", fills - fills_before, 5);
    expect_count("dirty victim: write-backs", write_backs - write_backs_before, 1);
  endtask

  task automatic phase_one_pixel();
    line_t line;
    int first;
    line = make_line(40, 50);
    clear_line(line);
    add_access(OP_LOAD, line, 1);
    run_all("one pixel warm-up");
    first = beats.size();
    for (int index = 0; index < 64; index++) begin
      beat_t beat;
      beat = new_beat(OP_STORE, line);
      for (int lane = 0; lane < 1 + index % LANES; lane++) begin
        beat.lanes[lane].valid = 1'b1;
        beat.lanes[lane].pixel = 3'd5;
        beat.lanes[lane].sample = 3'((index + lane) % 8);
      end
      add_beat(beat);
    end
    bank_reads = 0;
    bank_read_start = first + 8;
    run_all("one pixel");
    measure("back-to-back stores to one pixel", first, beats.size() - 1, 1.0, 1);
    expect_count("one pixel: bank reads once the line is buffered", bank_reads, 0);
  endtask

  task automatic phase_one_bank();
    line_t lines [16];
    int first;
    int hold_before;
    int replays_before;
    for (int index = 0; index < 16; index++) begin
      lines[index] = make_line(60, 2 * index + 64);
      clear_line(lines[index]);
      add_access(OP_LOAD, lines[index], 1);
    end
    run_all("one bank warm-up");
    first = beats.size();
    hold_before = buffer_hold_cycles;
    replays_before = replays;
    for (int index = 0; index < 256; index++) begin
      add_store_at(lines[index % 16], (index / 16) % 8, index / 128);
    end
    run_all("one bank");
    measure("one-bank rewriting store stream", first, beats.size() - 1, 2.0, 4);
    expect_count("one bank: replays", replays - replays_before, 0);
    checks++;
    if (buffer_hold_cycles == hold_before) begin
      fail("one bank: the write buffer never held issue");
    end
    $display("HOLD one-bank stream: %0d cycles of issue hold for a full write buffer", buffer_hold_cycles - hold_before);
  endtask

  // First writes over a tile footprint, offsets of the four tiles from a group base
  task automatic phase_footprint(input string name, input int offsets [4], input int group_step, input int tag);
    line_t base;
    int first;
    for (int instruction = 0; instruction < 8; instruction++) begin
      base = make_line(tag, 0) + line_t'(instruction * group_step * 4);
      for (int tile = 0; tile < 4; tile++) begin
        clear_line(base + line_t'(offsets[tile]));
        add_access(OP_LOAD, base + line_t'(offsets[tile]), 1);
      end
    end
    run_all({name, " warm-up"});
    first = beats.size();
    for (int pass = 0; pass < 2; pass++) begin
      for (int instruction = 0; instruction < 8; instruction++) begin
        base = make_line(tag, 0) + line_t'(instruction * group_step * 4);
        for (int tile = 0; tile < 4; tile++) begin
          beat_t beat;
          beat = new_beat(OP_STORE, base + line_t'(offsets[tile]));
          for (int lane = 0; lane < LANES; lane++) begin
            beat.lanes[lane].valid = 1'b1;
            beat.lanes[lane].pixel = 3'(lane);
            beat.lanes[lane].sample = 3'(pass);
          end
          add_beat(beat);
        end
      end
    end
    run_all(name);
    measure({"first writes over ", name}, first, beats.size() - 1, 1.0, 1);
  endtask

  // Write-buffer use over one measured stream
  int direct_start;
  int merge_start;
  int taken_start;

  function automatic void start_buffer_count();
    direct_start = direct_writes;
    merge_start = buffer_merges;
    taken_start = buffer_entries_taken;
    buffer_peak = 0;
  endfunction

  function automatic void report_buffer_count(input string name, input int hold_cycles);
    $display("BUFFER %s: %0d direct writes, %0d merges, %0d new entries, at most %0d entries, %0d hold cycles", name,
             direct_writes - direct_start, buffer_merges - merge_start, buffer_entries_taken - taken_start, buffer_peak,
             hold_cycles);
  endfunction

  // Store rate over a 2 x 2 footprint in row order, banks 0, 1, 1, 0. First writes take cleared lines and
  // rewrites take lines with every sample on fragment 0, so each store splits one sample per pixel off and
  // every beat changes its line. Instruction k writes sample k of every pixel of the four tiles.
  task automatic phase_store_rate(input string name, input bit rewrite, input bit same_group, input int groups,
                                  input int tag);
    line_t base;
    int first;
    int first_sample;
    int group;
    int sample;
    int hold_before;
    int replays_before;
    int unchanged_before;
    first_sample = rewrite ? 1 : 0;
    for (int index = 0; index < 4 * groups; index++) begin
      clear_line(make_line(tag, 0) + line_t'(index));
      if (rewrite) begin
        l2_memory[make_line(tag, 0) + line_t'(index)] = '0;
        arch[make_line(tag, 0) + line_t'(index)] = '0;
      end
      add_access(OP_LOAD, make_line(tag, 0) + line_t'(index), 1);
    end
    run_all({name, " warm-up"});
    first = beats.size();
    hold_before = buffer_hold_cycles;
    replays_before = replays;
    unchanged_before = unchanged_stores;
    start_buffer_count();
    for (int outer = 0; outer < (same_group ? groups : 8 - first_sample); outer++) begin
      for (int inner = 0; inner < (same_group ? 8 - first_sample : groups); inner++) begin
        group = same_group ? outer : inner;
        sample = first_sample + (same_group ? inner : outer);
        base = make_line(tag, 0) + line_t'(4 * group);
        for (int tile = 0; tile < 4; tile++) begin
          beat_t beat;
          beat = new_beat(OP_STORE, base + line_t'(tile));
          for (int lane = 0; lane < LANES; lane++) begin
            beat.lanes[lane].valid = 1'b1;
            beat.lanes[lane].pixel = 3'(lane);
            beat.lanes[lane].sample = 3'(sample);
          end
          add_beat(beat);
        end
      end
    end
    run_all(name);
    measure(name, first, beats.size() - 1, 1.0, 1);
    report_buffer_count(name, buffer_hold_cycles - hold_before);
    expect_count({name, ": replays"}, replays - replays_before, 0);
    expect_count({name, ": stores that changed nothing"}, unchanged_stores - unchanged_before, 0);
  endtask

  // Stores of one lane to one pixel, eight in a row on each line, every one of them a change
  task automatic phase_one_pixel_rate(input string name, input bit rewrite, input int lines, input int tag);
    int first;
    int first_sample;
    int hold_before;
    int unchanged_before;
    first_sample = rewrite ? 1 : 0;
    for (int index = 0; index < lines; index++) begin
      clear_line(make_line(tag, 0) + line_t'(index));
      if (rewrite) begin
        l2_memory[make_line(tag, 0) + line_t'(index)] = '0;
        arch[make_line(tag, 0) + line_t'(index)] = '0;
      end
      add_access(OP_LOAD, make_line(tag, 0) + line_t'(index), 1);
    end
    run_all({name, " warm-up"});
    first = beats.size();
    hold_before = buffer_hold_cycles;
    unchanged_before = unchanged_stores;
    start_buffer_count();
    for (int index = 0; index < lines; index++) begin
      for (int sample = first_sample; sample < 8; sample++) begin
        add_store_at(make_line(tag, 0) + line_t'(index), 5, sample);
      end
    end
    run_all(name);
    measure(name, first, beats.size() - 1, 1.0, 1);
    report_buffer_count(name, buffer_hold_cycles - hold_before);
    expect_count({name, ": stores that changed nothing"}, unchanged_stores - unchanged_before, 0);
  endtask

  task automatic phase_flush();
    int write_backs_before;
    int fills_before;
    int dirty_lines;
    write_backs_before = write_backs;
    dirty_lines = 0;
    foreach (arch[line]) begin
      if (arch[line] !== l2_line(line)) begin
        dirty_lines++;
      end
    end
    add_no_lookup(OP_FLUSH, make_line(0, 0));
    run_all("flush");
    checks++;
    if (write_backs - write_backs_before < dirty_lines || dirty_lines == 0) begin
      fail($sformatf("flush: %0d write-backs for %0d dirty lines", write_backs - write_backs_before, dirty_lines));
    end
    $display("FLUSH %0d write-backs, %0d lines differed from the L2", write_backs - write_backs_before, dirty_lines);
    fills_before = fills;
    for (int set = 0; set < 8; set++) begin
      add_access(OP_LOAD, make_line(1, set), 2);
    end
    run_all("after flush");
    expect_count("after flush: fills", fills - fills_before, 8);
  endtask

  // Near reuse of a few resident lines, so every forwarding distance occurs
  task automatic phase_hot(input int count);
    line_t lines [8];
    logic [1:0] op;
    int pick;
    for (int index = 0; index < 8; index++) begin
      lines[index] = make_line(80, 100 + index);
      if (index % 2 == 0) begin
        clear_line(lines[index]);
      end
      add_access(OP_LOAD, lines[index], 1);
    end
    run_all("hot warm-up");
    for (int index = 0; index < count; index++) begin
      op = random_below(4) == 0 ? OP_LOAD : OP_STORE;
      pick = random_below(2 + index / (count / 6 + 1));
      add_access(op, lines[pick], 1 + random_below(3));
    end
    run_all("hot");
  endtask

  // Stores whose write-back is still in flight when the flush reaches their sets
  task automatic phase_flush_behind_stores();
    int write_backs_before;
    for (int set = 0; set < 2; set++) begin
      clear_line(make_line(90, set));
      add_access(OP_LOAD, make_line(90, set), 1);
    end
    run_all("flush behind stores, warm-up");
    write_backs_before = write_backs;
    add_store_at(make_line(90, 1), 2, 3);
    add_store_at(make_line(90, 0), 4, 5);
    add_no_lookup(OP_FLUSH, make_line(0, 0));
    run_all("flush behind stores");
    checks++;
    if (write_backs - write_backs_before < 2) begin
      fail("flush behind stores: a line stored just before the flush was not written back");
    end
  endtask

  // A store whose buffered line drains while the store is in D4 or R5 must still find room in W.
  // Each order overflows the buffer unless the entries matched in D4 (first) or R5 (second) are
  // pinned. Lines 0 and 4 are in bank 1, the others in bank 0, and a negative number is a load.
  task automatic phase_pinned_entries(input int tag, input int order [], input int length);
    line_t lines [8];
    for (int index = 0; index < 8; index++) begin
      lines[index] = make_line(tag, 40 + 2 * index + (index % 4 == 0 ? 1 : 0));
      clear_line(lines[index]);
      add_access(OP_LOAD, lines[index], 1);
    end
    run_all("pinned entries warm-up");
    for (int index = 0; index < length; index++) begin
      if (order[index] < 0) begin
        add_access(OP_LOAD, lines[-order[index] - 1], 1);
      end else begin
        add_store_at(lines[order[index]], index % 8, index / 8);
      end
    end
    run_all("pinned entries");
  endtask

  // Misses right behind one-bank stores, so the victim can still sit in the write buffer
  task automatic phase_miss_behind_buffer(input int episodes);
    line_t lines [7];
    line_t victim_set_line;
    int set;
    for (int episode = 0; episode < episodes; episode++) begin
      set = 64 + 2 * (episode % 12);
      for (int index = 0; index < 7; index++) begin
        lines[index] = make_line(400 + 8 * episode + index, index < 4 ? set : set + 2 * (index - 3));
        clear_line(lines[index]);
        add_access(OP_LOAD, lines[index], 1);
      end
      run_all("miss behind buffer warm-up");
      for (int index = 0; index < 6 + random_below(8); index++) begin
        add_store_at(lines[random_below(7)], random_below(8), index % 8);
      end
      victim_set_line = make_line(400 + 8 * episode + 7, set);
      add_access(OP_LOAD, victim_set_line, 1);
      run_all("miss behind buffer");
    end
  endtask

  // Short orders on resident tiles, each started from an idle pipeline. idle_next leaves F2 empty for that
  // many cycles before the next beat.
  function automatic void add_load_at(input line_t line, input int pixel, input int sample);
    beat_t beat;
    beat = new_beat(OP_LOAD, line);
    beat.lanes[0].valid = 1'b1;
    beat.lanes[0].pixel = 3'(pixel);
    beat.lanes[0].sample = 3'(sample);
    add_beat(beat);
  endfunction

  task automatic phase_short_orders();
    line_t tile;
    line_t other [2];
    int tag;
    tag = 500;
    // Entry matched by T3 while its bank is idle, with idle cycles or bank-1 beats in between
    for (int variant = 0; variant < 2; variant++) begin
      tile = make_line(tag, 80);
      other[0] = make_line(tag, 81);
      other[1] = make_line(tag, 83);
      tag++;
      clear_line(tile);
      add_load_at(tile, 0, 0);
      add_load_at(other[0], 0, 0);
      add_load_at(other[1], 0, 0);
      run_all("short orders warm-up");
      add_store_at(tile, 0, 0);
      if (variant == 0) begin
        idle_next = 2;
      end else begin
        add_load_at(other[0], 1, 1);
        add_load_at(other[1], 1, 1);
      end
      add_store_at(tile, 0, 1);
      add_load_at(tile, 0, 0);
      add_load_at(tile, 0, 1);
      run_all("matched entry");
    end
    // Entry rewritten while it drains
    tile = make_line(tag, 82);
    tag++;
    clear_line(tile);
    add_load_at(tile, 0, 0);
    run_all("short orders warm-up");
    add_store_at(tile, 1, 0);
    add_load_at(tile, 1, 0);
    add_store_at(tile, 1, 1);
    add_load_at(tile, 1, 1);
    idle_next = 6;
    add_load_at(tile, 1, 0);
    add_load_at(tile, 1, 1);
    run_all("rewrite while draining");
    // A store followed one to five cycles later by a load of its sample or a store to its pixel
    for (int distance = 1; distance <= 5; distance++) begin
      for (int follower = 0; follower < 2; follower++) begin
        tile = make_line(tag, 84);
        tag++;
        clear_line(tile);
        add_load_at(tile, 0, 0);
        run_all("short orders warm-up");
        add_store_at(tile, 2, 0);
        idle_next = distance - 1;
        if (follower == 0) begin
          add_load_at(tile, 2, 0);
        end else begin
          add_store_at(tile, 2, 1);
        end
        add_load_at(tile, 2, 1);
        run_all("store and follower");
      end
    end
    // Store and then a flush one cycle later; the line must miss afterwards and hold the store
    tile = make_line(tag, 86);
    tag++;
    clear_line(tile);
    add_load_at(tile, 0, 0);
    run_all("short orders warm-up");
    add_store_at(tile, 3, 2);
    add_no_lookup(OP_FLUSH, make_line(0, 0));
    run_all("store then flush");
    begin
      int fills_before;
      fills_before = fills;
      add_load_at(tile, 3, 2);
      run_all("load after flush");
      expect_count("store then flush: fills", fills - fills_before, 1);
    end
    // Three misses back to back
    begin
      int fills_before;
      fills_before = fills;
      for (int index = 0; index < 3; index++) begin
        add_load_at(make_line(tag, 88 + index), 0, 0);
      end
      tag++;
      run_all("three misses");
      expect_count("three misses: fills", fills - fills_before, 3);
    end
  endtask

  // Write-buffer pressure: stores on twelve fresh lines, three in four of them in bank 0
  task automatic phase_pressure(input int blocks);
    line_t lines [12];
    int pick;
    int pixel;
    for (int block = 0; block < blocks; block++) begin
      for (int index = 0; index < 12; index++) begin
        lines[index] = make_line(200 + block, 32 + 2 * index + (index % 4 == 0 ? 1 : 0));
        clear_line(lines[index]);
        add_access(OP_LOAD, lines[index], 1);
      end
      run_all("pressure warm-up");
      for (int index = 0; index < 300; index++) begin
        pick = random_below(12);
        if (random_below(10) == 0) begin
          add_access(OP_LOAD, lines[pick], 1);
        end else begin
          pixel = random_below(8);
        add_store_at(lines[pick], pixel, random_below(8));
        end
      end
      run_all("pressure");
    end
  endtask

  task automatic phase_random(input int count);
    line_t pool [48];
    int kind;
    int pick;
    for (int index = 0; index < 48; index++) begin
      pool[index] = make_line(100 + index / 6, 96 + (index % 6) * 3);
    end
    gap_percent = 20;
    l2_ready_percent = 60;
    l2_delay_max = 12;
    for (int index = 0; index < count; index++) begin
      kind = random_below(100);
      pick = random_below(48);
      if (kind < 44) begin
        add_access(OP_LOAD, pool[pick], 1 + random_below(LANES));
      end else if (kind < 90) begin
        add_access(OP_STORE, pool[pick], 1 + random_below(LANES));
      end else if (kind < 94) begin
        add_no_lookup(OP_CONFIG, pool[0]);
      end else if (kind < 98) begin
        add_no_lookup(kind < 96 ? OP_LOAD : OP_STORE, pool[pick]);
      end else begin
        add_no_lookup(OP_FLUSH, pool[0]);
      end
    end
    run_all("random");
    gap_percent = 0;
    l2_ready_percent = 100;
    l2_delay_max = 4;
  endtask

  // Counterexamples of the pipeline model
`include "mask_cache_sequences.svh"

  initial begin
    int seed;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus_state = xorshift(32'(seed) ^ 32'hA5A5_1234) | 32'd1;
      model_state = xorshift(32'(seed) ^ 32'h5A5A_5A5A) | 32'd1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    phase_hits();
    phase_clean_victim();
    phase_dirty_victim();
    phase_one_pixel();
    phase_one_bank();
    phase_footprint("2x2", '{0, 1, 2, 3}, 1, 70);
    phase_footprint("1x4", '{0, 1, 4, 5}, 2, 71);
    phase_footprint("4x1", '{0, 2, 64, 66}, 1, 72);
    phase_store_rate("2x2 first writes, new group each instruction", 1'b0, 1'b0, 16, 73);
    phase_store_rate("2x2 first writes, same group repeated", 1'b0, 1'b1, 8, 74);
    phase_store_rate("2x2 rewrites, new group each instruction", 1'b1, 1'b0, 16, 75);
    phase_store_rate("2x2 rewrites, same group repeated", 1'b1, 1'b1, 8, 76);
    phase_one_pixel_rate("one pixel, first writes", 1'b0, 8, 77);
    phase_one_pixel_rate("one pixel, rewrites", 1'b1, 8, 78);
    phase_flush();
    phase_flush_behind_stores();
    phase_hot(1500);
    phase_pinned_entries(300, '{5, 0, 0, 1, 5, 6, 2, 1, 6, 3, 1, 4, 5, 7, 0}, 15);
    phase_pinned_entries(301, '{4, 5, 5, 1, -7, 4, 2, 3, 4, 2, 5, 4, -6, 6}, 14);
    phase_short_orders();
    phase_pressure(20);
    phase_miss_behind_buffer(60);
    phase_random(4000);

    sequence_pins();
    sequence_r5_pin();
    sequence_w_source();
    sequence_w_first();
    sequence_forward();
    sequence_hold_r5();
    sequence_merge_drain();
    sequence_direct_read();
    sequence_direct_entry();
    sequence_miss_behind_store();
    sequence_flush_behind_store();
    sequence_lone_flush();
    sequence_hold_r5_four();
    sequence_r5_pin_four();
    add_no_lookup(OP_FLUSH, make_line(0, 0));
    run_all("final flush");

    expect_count("beats out", output_index, beats.size());
    expect_count("beats retired", retire_index, beats.size());
    $display("SUMMARY %0d beats, %0d fills, %0d write-backs, %0d replays, %0d checks, %0d request masks checked",
             beats.size(), fills, write_backs, replays, checks, mask_checks);
    checks += mask_checks;
    $display("MASK %0d of %0d write-backs with some pixels left out", partial_write_backs, write_backs);
    expect_count("write-backs with every pixel dirty", int'(write_backs > partial_write_backs), 1);
    expect_count("write-backs with some pixels clean", int'(partial_write_backs > 0), 1);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "mask cache testbench failed");
    end
    $finish;
  end

endmodule
