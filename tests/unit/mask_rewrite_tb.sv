// Unit testbench of the R5 mask rewrite, checked against a behavioral model
module mask_rewrite_tb;
  import mslsu_pkg::*;

  logic [LINE_BITS-1:0] line_in;
  lane_req_t [LANES-1:0] lanes;
  logic [1:0] samples_log2;
  logic [1:0] fragments_log2;
  logic is_store;
  logic [LINE_BITS-1:0] line_out;
  logic [7:0] pixel_changed;
  lane_res_t [LANES-1:0] results;

  mslsu_mask_rewrite dut (
    .line_in(line_in),
    .lanes(lanes),
    .samples_log2(samples_log2),
    .fragments_log2(fragments_log2),
    .is_store(is_store),
    .line_out(line_out),
    .pixel_changed(pixel_changed),
    .results(results)
  );

  int checks;
  int errors;

  // Rule counters, filled by the model
  int kept_count;
  int split_count;
  int exhausted_keep_count;
  int exhausted_join_count;
  int shared_fragment_count;
  int cleared_load_count;

  // Model of one line
  function automatic logic [LINE_BITS-1:0] model_line(input logic [LINE_BITS-1:0] line, input lane_req_t [LANES-1:0] lane_list,
                                                      input int sample_log, input int fragment_log, input bit store);
    int samples;
    int fragments;
    logic [LINE_BITS-1:0] rewritten;
    samples = 1 << sample_log;
    fragments = 1 << fragment_log;
    rewritten = line;
    for (int pixel = 0; pixel < 8; pixel++) begin
      int code [8];
      bit write [8];
      bit kept [8];
      bit used [8];
      int free_slots [$];
      free_slots.delete();
      for (int s = 0; s < 8; s++) begin
        code[s] = int'(line[pixel*32 + s*4 +: 4]);
        write[s] = 0;
        kept[s] = 0;
        used[s] = 0;
      end
      if (store) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_list[lane].valid && int'(lane_list[lane].pixel) == pixel && int'(lane_list[lane].sample) < samples) begin
            write[lane_list[lane].sample] = 1;
          end
        end
      end

      // Written samples that keep their fragment
      for (int s = 0; s < samples; s++) begin
        if (write[s] && code[s] < 8) begin
          kept[s] = 1;
          for (int u = 0; u < samples; u++) begin
            if (u != s && !write[u] && code[u] == code[s]) kept[s] = 0;
            if (u < s && write[u] && code[u] == code[s]) kept[s] = 0;
          end
        end
      end

      // Free slots
      for (int s = 0; s < samples; s++) begin
        if (code[s] < 8 && (!write[s] || kept[s])) used[code[s]] = 1;
      end
      for (int slot = 0; slot < fragments; slot++) begin
        if (!used[slot]) free_slots.push_back(slot);
      end

      // Allocation in sample order
      for (int s = 0; s < samples; s++) begin
        if (kept[s]) kept_count++;
        if (write[s] && !kept[s]) begin
          if (free_slots.size() > 0) begin
            rewritten[pixel*32 + s*4 +: 4] = 4'(free_slots.pop_front());
            split_count++;
          end else if (code[s] >= 8) begin
            rewritten[pixel*32 + s*4 +: 4] = 4'(fragments - 1);
            exhausted_join_count++;
          end else begin
            exhausted_keep_count++;
          end
        end
      end
    end
    return rewritten;
  endfunction

  // Model of one lane
  function automatic lane_res_t model_result(input logic [LINE_BITS-1:0] old_line, input logic [LINE_BITS-1:0] new_line,
                                             input lane_req_t lane, input int sample_log, input bit store);
    lane_res_t result;
    int code;
    result.valid = 0;
    result.cleared = 0;
    result.pixel = lane.pixel;
    result.fragment = 0;
    if (lane.valid && lane.sample < (1 << sample_log)) begin
      if (store) code = int'(new_line[lane.pixel*32 + lane.sample*4 +: 4]);
      else code = int'(old_line[lane.pixel*32 + lane.sample*4 +: 4]);
      if (code < 8) begin
        result.valid = 1;
        result.fragment = 3'(code);
      end else begin
        result.cleared = 1;
      end
    end
    return result;
  endfunction

  task automatic report_error(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s: S=%0d F=%0d store=%0b", what, 1 << samples_log2, 1 << fragments_log2, is_store);
      $display("  line_in  %h", line_in);
      $display("  line_out %h", line_out);
      for (int lane = 0; lane < LANES; lane++) begin
        $display("  lane %0d valid %0b pixel %0d sample %0d -> valid %0b cleared %0b fragment %0d", lane, lanes[lane].valid,
                 lanes[lane].pixel, lanes[lane].sample, results[lane].valid, results[lane].cleared, results[lane].fragment);
      end
    end
  endtask

  // Compare every output against the model
  task automatic check_outputs();
    logic [LINE_BITS-1:0] expected_line;
    lane_res_t expected_result;
    int lanes_on_fragment;
    #1;
    checks++;
    expected_line = model_line(line_in, lanes, int'(samples_log2), int'(fragments_log2), is_store);
    if (line_out !== expected_line) begin
      report_error("line");
      if (errors <= 20) $display("  expected %h", expected_line);
    end
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (pixel_changed[pixel] !== (expected_line[pixel*32 +: 32] != line_in[pixel*32 +: 32])) begin
        report_error($sformatf("pixel_changed[%0d]", pixel));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected_result = model_result(line_in, expected_line, lanes[lane], int'(samples_log2), is_store);
      if (results[lane] !== expected_result) begin
        report_error($sformatf("lane %0d", lane));
        if (errors <= 20) begin
          $display("  expected valid %0b cleared %0b fragment %0d", expected_result.valid, expected_result.cleared,
                   expected_result.fragment);
        end
      end
      if (expected_result.cleared) cleared_load_count++;
      lanes_on_fragment = 0;
      for (int other = 0; other < LANES; other++) begin
        if (is_store && expected_result.valid && lanes[other].valid && lanes[other].pixel == lanes[lane].pixel &&
            lanes[other].sample != lanes[lane].sample &&
            model_result(line_in, expected_line, lanes[other], int'(samples_log2), 1'b1) == expected_result) begin
          lanes_on_fragment++;
        end
      end
      if (lanes_on_fragment > 0) shared_fragment_count++;
    end
  endtask

  // Known answers, worked by hand
  task automatic expect_pixel(input int pixel, input logic [31:0] word);
    if (line_out[pixel*32 +: 32] !== word) begin
      report_error($sformatf("pixel %0d known answer", pixel));
      if (errors <= 20) $display("  expected pixel word %h", word);
    end
  endtask

  task automatic expect_lane(input int lane, input bit valid, input bit cleared, input int fragment);
    if (results[lane].valid !== valid || results[lane].cleared !== cleared || results[lane].fragment !== 3'(fragment)) begin
      report_error($sformatf("lane %0d known answer", lane));
      if (errors <= 20) $display("  expected valid %0b cleared %0b fragment %0d", valid, cleared, fragment);
    end
  endtask

  task automatic expect_changed(input logic [7:0] changed);
    if (pixel_changed !== changed) report_error("pixel_changed known answer");
  endtask

  // Stimulus helpers
  task automatic start_beat(input int sample_log, input int fragment_log, input bit store, input logic [LINE_BITS-1:0] line);
    samples_log2 = 2'(sample_log);
    fragments_log2 = 2'(fragment_log);
    is_store = store;
    line_in = line;
    lanes = '0;
  endtask

  task automatic set_lane(input int lane, input int pixel, input int sample);
    lanes[lane].valid = 1;
    lanes[lane].pixel = 3'(pixel);
    lanes[lane].sample = 3'(sample);
  endtask

  function automatic logic [LINE_BITS-1:0] with_pixel(input logic [LINE_BITS-1:0] line, input int pixel, input logic [31:0] word);
    logic [LINE_BITS-1:0] result;
    result = line;
    result[pixel*32 +: 32] = word;
    return result;
  endfunction

  localparam logic [LINE_BITS-1:0] CLEAR_LINE = {64{4'h8}};

  task automatic directed_cases();
    // First writes, eight samples and eight fragments, lanes in reverse sample order
    start_beat(3, 3, 1, CLEAR_LINE);
    for (int lane = 0; lane < 8; lane++) set_lane(lane, 5, 7 - lane);
    check_outputs();
    expect_pixel(5, 32'h76543210);
    for (int lane = 0; lane < 8; lane++) expect_lane(lane, 1, 0, 7 - lane);
    expect_changed(8'h20);

    // One fragment, all samples on it: the store keeps fragment 0
    start_beat(3, 0, 1, with_pixel(CLEAR_LINE, 0, 32'h00000000));
    set_lane(4, 0, 3);
    check_outputs();
    expect_pixel(0, 32'h00000000);
    expect_lane(4, 1, 0, 0);
    expect_changed(8'h00);

    // One fragment, two cleared samples: the first takes slot 0, the second joins it
    start_beat(3, 0, 1, CLEAR_LINE);
    set_lane(0, 2, 5);
    set_lane(1, 2, 2);
    check_outputs();
    expect_pixel(2, 32'h88088088);
    expect_lane(0, 1, 0, 0);
    expect_lane(1, 1, 0, 0);
    expect_changed(8'h04);

    // Two fragments, both in use: no slot left
    start_beat(3, 1, 1, with_pixel(CLEAR_LINE, 1, 32'h11110000));
    set_lane(7, 1, 1);
    check_outputs();
    expect_pixel(1, 32'h11110000);
    expect_lane(7, 1, 0, 0);
    expect_changed(8'h00);

    // Two fragments, one free: the written sample splits off
    start_beat(3, 1, 1, with_pixel(CLEAR_LINE, 1, 32'h00000000));
    set_lane(2, 1, 4);
    check_outputs();
    expect_pixel(1, 32'h00010000);
    expect_lane(2, 1, 0, 1);

    // Four fragments: split, first write, then exhaustion for the last cleared sample
    start_beat(3, 2, 1, with_pixel(CLEAR_LINE, 3, 32'h88110000));
    set_lane(0, 3, 7);
    set_lane(1, 3, 6);
    set_lane(2, 3, 1);
    check_outputs();
    expect_pixel(3, 32'h33110020);
    expect_lane(0, 1, 0, 3);
    expect_lane(1, 1, 0, 3);
    expect_lane(2, 1, 0, 2);

    // Two written samples on one fragment: the lower keeps it
    start_beat(2, 2, 1, with_pixel(CLEAR_LINE, 6, 32'h88888811));
    set_lane(3, 6, 1);
    set_lane(4, 6, 0);
    check_outputs();
    expect_pixel(6, 32'h88888801);
    expect_lane(3, 1, 0, 0);
    expect_lane(4, 1, 0, 1);

    // Two lanes on one sample
    start_beat(1, 1, 1, with_pixel(CLEAR_LINE, 7, 32'h88888800));
    set_lane(3, 7, 1);
    set_lane(5, 7, 1);
    check_outputs();
    expect_pixel(7, 32'h88888810);
    expect_lane(3, 1, 0, 1);
    expect_lane(5, 1, 0, 1);

    // Eight fragments, four samples split off one shared fragment
    start_beat(3, 3, 1, with_pixel(CLEAR_LINE, 0, 32'h00000000));
    for (int lane = 0; lane < 4; lane++) set_lane(lane, 0, lane);
    check_outputs();
    expect_pixel(0, 32'h00004321);

    // Every sample written on its own fragment: nothing changes
    start_beat(3, 3, 1, with_pixel(CLEAR_LINE, 4, 32'h76543210));
    for (int lane = 0; lane < 8; lane++) set_lane(lane, 4, lane);
    check_outputs();
    expect_pixel(4, 32'h76543210);
    expect_changed(8'h00);

    // Loads, cleared samples included
    start_beat(3, 3, 0, with_pixel(CLEAR_LINE, 4, 32'h8F8A0123));
    for (int lane = 0; lane < 8; lane++) set_lane(lane, 4, lane);
    check_outputs();
    expect_pixel(4, 32'h8F8A0123);
    expect_lane(0, 1, 0, 3);
    expect_lane(1, 1, 0, 2);
    expect_lane(2, 1, 0, 1);
    expect_lane(3, 1, 0, 0);
    for (int lane = 4; lane < 8; lane++) expect_lane(lane, 0, 1, 0);
    expect_changed(8'h00);

    // Samples at or above the sample count are neither written nor read
    start_beat(1, 1, 1, CLEAR_LINE);
    set_lane(0, 0, 5);
    check_outputs();
    expect_pixel(0, 32'h88888888);
    expect_lane(0, 0, 0, 0);
    expect_changed(8'h00);
    is_store = 0;
    check_outputs();
    expect_lane(0, 0, 0, 0);

    // Samples above the count hold fragment 0, which stays free for the active ones
    start_beat(2, 1, 1, with_pixel(CLEAR_LINE, 2, 32'h00008811));
    set_lane(6, 2, 2);
    check_outputs();
    expect_pixel(2, 32'h00008011);
    expect_lane(6, 1, 0, 0);

    // A code at or above the fragment count is treated as a fragment
    start_beat(3, 1, 1, with_pixel(CLEAR_LINE, 5, 32'h88110055));
    set_lane(0, 5, 0);
    set_lane(1, 5, 1);
    set_lane(2, 5, 6);
    check_outputs();
    expect_pixel(5, 32'h81110055);
    expect_lane(0, 1, 0, 5);
    expect_lane(1, 1, 0, 5);
    expect_lane(2, 1, 0, 1);
  endtask

  // Two samples and two fragments, with codes left in samples 2 to 7. Store A to sample 0, then B to
  // sample 1: each takes its own free slot, and a load then finds A on sample 0 and B on sample 1.
  task automatic unused_samples_case(input int pixel, input logic [23:0] unused_codes);
    logic [LINE_BITS-1:0] start_line;
    start_line = with_pixel(CLEAR_LINE, pixel, {unused_codes, 8'h88});

    start_beat(1, 1, 1, start_line);
    set_lane(2, pixel, 0);
    check_outputs();
    expect_pixel(pixel, {unused_codes, 8'h80});
    expect_lane(2, 1, 0, 0);
    expect_changed(8'(1 << pixel));

    start_beat(1, 1, 1, line_out);
    set_lane(5, pixel, 1);
    check_outputs();
    expect_pixel(pixel, {unused_codes, 8'h10});
    expect_lane(5, 1, 0, 1);
    expect_changed(8'(1 << pixel));

    start_beat(1, 1, 0, line_out);
    for (int lane = 0; lane < 8; lane++) set_lane(lane, pixel, lane);
    check_outputs();
    expect_pixel(pixel, {unused_codes, 8'h10});
    expect_lane(0, 1, 0, 0);
    expect_lane(1, 1, 0, 1);
    for (int lane = 2; lane < 8; lane++) expect_lane(lane, 0, 0, 0);
    expect_changed(8'h00);

    // A already on fragment 0 keeps it when stored again, whatever samples 2 to 7 hold
    start_beat(1, 1, 1, with_pixel(CLEAR_LINE, pixel, {unused_codes, 8'h80}));
    set_lane(0, pixel, 0);
    check_outputs();
    expect_pixel(pixel, {unused_codes, 8'h80});
    expect_lane(0, 1, 0, 0);
    expect_changed(8'h00);
  endtask

  task automatic unused_sample_cases(input int count);
    unused_samples_case(0, 24'h000000);
    for (int index = 0; index < count; index++) begin
      unused_samples_case($urandom_range(7), 24'($urandom()));
    end
  endtask

  // Random stimulus
  function automatic logic [3:0] random_code(input int fragment_log);
    int draw;
    draw = $urandom_range(99);
    if (draw < 40) return 4'(8 + $urandom_range(7));
    if (draw < 95) return 4'($urandom_range((1 << fragment_log) - 1));
    return 4'($urandom_range(7));
  endfunction

  task automatic random_line(input int fragment_log);
    int shape;
    shape = $urandom_range(7);
    for (int index = 0; index < 64; index++) begin
      if (shape == 0) line_in[index*4 +: 4] = 4'h8;
      else if (shape == 1) line_in[index*4 +: 4] = 4'(index / 8 % (1 << fragment_log));
      else line_in[index*4 +: 4] = random_code(fragment_log);
    end
  endtask

  task automatic random_lanes();
    int hot_pixels [3];
    int hot_count;
    int sample_limit;
    hot_count = 1 + $urandom_range(2);
    for (int index = 0; index < 3; index++) hot_pixels[index] = $urandom_range(7);
    sample_limit = (1 << samples_log2) - 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane].valid = $urandom_range(4) != 0;
      if ($urandom_range(7) == 0) lanes[lane].pixel = 3'($urandom_range(7));
      else lanes[lane].pixel = 3'(hot_pixels[$urandom_range(hot_count - 1)]);
      if ($urandom_range(15) == 0) lanes[lane].sample = 3'($urandom_range(7));
      else lanes[lane].sample = 3'($urandom_range(sample_limit));
    end
  endtask

  task automatic random_beats(input int count);
    int chain_left;
    chain_left = 0;
    for (int beat = 0; beat < count; beat++) begin
      if (chain_left == 0) begin
        chain_left = 1 + $urandom_range(15);
        samples_log2 = 2'($urandom_range(3));
        if ($urandom_range(15) == 0) fragments_log2 = 2'($urandom_range(3));
        else fragments_log2 = 2'($urandom_range(samples_log2));
        random_line(int'(fragments_log2));
      end else begin
        line_in = line_out;
      end
      chain_left--;
      is_store = $urandom_range(9) < 7;
      random_lanes();
      check_outputs();
    end
  endtask

  int beats;

  initial begin
    if (!$value$plusargs("beats=%d", beats)) beats = 50000;
    checks = 0;
    errors = 0;
    directed_cases();
    unused_sample_cases(200);
    random_beats(beats);
    $display("mask_rewrite_tb: %0d checks, %0d errors", checks, errors);
    $display("  kept %0d, split %0d, exhausted keep %0d, exhausted join %0d, shared fragment %0d, cleared load %0d",
             kept_count, split_count, exhausted_keep_count, exhausted_join_count, shared_fragment_count, cleared_load_count);
    if (kept_count == 0 || split_count == 0 || exhausted_keep_count == 0 || exhausted_join_count == 0 ||
        shared_fragment_count == 0 || cleared_load_count == 0) begin
      errors++;
      $display("ERROR a rule was never exercised");
    end
    if (errors != 0) $fatal(1, "mask_rewrite_tb FAILED");
    $display("mask_rewrite_tb PASSED");
    $finish;
  end

endmodule
