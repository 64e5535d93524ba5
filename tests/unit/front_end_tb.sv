// Request front end against a behavioral model, with the mask cache and the back end played by the testbench
module front_end_tb;
  import mslsu_pkg::*;

  localparam int ROB_CREDITS = ROB_ENTRIES;
  localparam int SDQ_CREDITS = SDQ_ENTRIES;
  localparam int L1Q_CREDITS = L1Q_ENTRIES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Unit under test
  logic rf_req_valid;
  logic rf_req_ready;
  logic [1:0] rf_req_op;
  logic [2:0] rf_req_desc;
  logic [1:0] rf_req_channel;
  logic rf_req_last;
  logic [11:0] rf_req_tag;
  logic [LANES-1:0] rf_req_lane_mask;
  logic [LANES*16-1:0] rf_req_x;
  logic [LANES*16-1:0] rf_req_y;
  logic [LANES*11-1:0] rf_req_layer;
  logic [LANES*3-1:0] rf_req_sample;
  logic [LANES*32-1:0] rf_req_data;
  logic f2_valid;
  beat_info_t f2_info;
  lane_req_t [LANES-1:0] f2_lanes;
  logic [LINE_ADDR_BITS-1:0] f2_line;
  logic [1:0] f2_samples_log2;
  logic [1:0] f2_fragments_log2;
  logic issue_hold;
  logic replay_req;
  logic t3_retire;
  logic sdq_wr_valid;
  logic [5:0] sdq_wr_index;
  logic [LANES*32-1:0] sdq_wr_data;
  desc_t descs [DESCRIPTORS];
  logic [1:0] rob_release;
  logic [1:0] sdq_release;
  logic [1:0] l1q_release;

  mslsu_front_end #(
    .ROB_CREDITS(ROB_CREDITS),
    .SDQ_CREDITS(SDQ_CREDITS),
    .L1Q_CREDITS(L1Q_CREDITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rf_req_valid(rf_req_valid),
    .rf_req_ready(rf_req_ready),
    .rf_req_op(rf_req_op),
    .rf_req_desc(rf_req_desc),
    .rf_req_channel(rf_req_channel),
    .rf_req_last(rf_req_last),
    .rf_req_tag(rf_req_tag),
    .rf_req_lane_mask(rf_req_lane_mask),
    .rf_req_x(rf_req_x),
    .rf_req_y(rf_req_y),
    .rf_req_layer(rf_req_layer),
    .rf_req_sample(rf_req_sample),
    .rf_req_data(rf_req_data),
    .f2_valid(f2_valid),
    .f2_info(f2_info),
    .f2_lanes(f2_lanes),
    .f2_line(f2_line),
    .f2_samples_log2(f2_samples_log2),
    .f2_fragments_log2(f2_fragments_log2),
    .issue_hold(issue_hold),
    .replay_req(replay_req),
    .t3_retire(t3_retire),
    .sdq_wr_valid(sdq_wr_valid),
    .sdq_wr_index(sdq_wr_index),
    .sdq_wr_data(sdq_wr_data),
    .descs(descs),
    .rob_release(rob_release),
    .sdq_release(sdq_release),
    .l1q_release(l1q_release)
  );

  // Channel converters for the model's own merge
  logic [2:0] pack_format;
  logic [1:0] pack_channel;
  logic [31:0] pack_value [LANES];
  logic [31:0] pack_bits [LANES];
  logic [31:0] pack_mask [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : packers
    mslsu_pack_channel u_pack (
      .format(pack_format),
      .channel(pack_channel),
      .value(pack_value[lane]),
      .bits(pack_bits[lane]),
      .mask(pack_mask[lane])
    );
  end

  typedef struct packed {
    logic [1:0] op;
    logic [2:0] desc;
    logic [1:0] channel;
    logic last;
    logic [11:0] tag;
    logic [LANES-1:0] lane_mask;
    logic [LANES-1:0][15:0] x;
    logic [LANES-1:0][15:0] y;
    logic [LANES-1:0][10:0] layer;
    logic [LANES-1:0][2:0] sample;
    logic [LANES-1:0][31:0] data;
  } request_t;

  typedef struct packed {
    beat_info_t info;
    lane_req_t [LANES-1:0] lanes;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [1:0] samples_log2;
    logic [1:0] fragments_log2;
    logic has_lanes;
    logic [31:0] beat;
    logic config_write;
    desc_t config_desc;
  } tile_t;

  typedef struct packed {
    logic [5:0] index;
    logic [LANES-1:0][31:0] data;
  } sdq_write_t;

  int errors;
  int checks;
  int cycle;

  // Random numbers, the same sequence in every simulator
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % unsigned'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic request_t random_request();
    request_t r;
    r.op = 2'(random32());
    r.desc = 3'(random32());
    r.channel = 2'(random32());
    r.last = 1'(random32());
    r.tag = 12'(random32());
    r.lane_mask = LANES'(random32());
    for (int lane = 0; lane < LANES; lane++) begin
      r.x[lane] = 16'(random32());
      r.y[lane] = 16'(random32());
      r.layer[lane] = 11'(random32());
      r.sample[lane] = 3'(random32());
      r.data[lane] = random32();
    end
    return r;
  endfunction

  // Model state
  request_t send_queue [$];
  tile_t expected [$];
  sdq_write_t sdq_expected [$];
  int accept_cycle [$];
  desc_t model_desc [DESCRIPTORS];
  desc_t applied_desc [DESCRIPTORS];
  desc_t model_desc_at_send [DESCRIPTORS];
  logic [LANES-1:0][31:0] merge_texels;
  bit merge_clear;
  int sdq_alloc;
  int stores_before [$];

  // Environment knobs
  int gap_percent;
  int hold_percent;
  int miss_percent;
  int release_min;
  int release_max;
  bit stop_rob;
  bit stop_sdq;
  bit stop_l1q;
  bit retire_same_cycle;
  bit retire_mode;
  bit flush_replays;
  int force_miss_index;
  bit expect_stream;

  // Environment state
  request_t current;
  bit rf_accepted;
  bit t3_valid;
  int t3_index;
  bit t3_killed;
  bit replay_now;
  int replay_restart;
  bit retire_now;
  int retire_index;
  int hold_left;
  int issue_pointer;
  int retire_pointer;
  int max_seen;
  int rob_due [$];
  int sdq_due [$];
  int l1q_due [$];
  int rob_total [$];
  int sdq_total [$];
  int l1q_total [$];
  int first_seen [$];
  int latency_two;
  int replays;
  int split_beats;
  int stalled_cycles;
  int store_writes;
  int config_writes;
  bit trace;

  // Address formulas
  function automatic logic [LINE_ADDR_BITS-1:0] tile_index(input desc_t d, input longint x, input longint y,
                                                          input longint layer);
    longint groups;
    groups = layer * longint'(d.groups_per_layer) + (y >> 2) * longint'(d.groups_per_row) + (x >> 3);
    return LINE_ADDR_BITS'((groups << 2) + ((y >> 1) & 1) * 2 + ((x >> 2) & 1));
  endfunction

  function automatic bit same_tile(input request_t r, input int a, input int b);
    return (r.x[a] >> 2) == (r.x[b] >> 2) && (r.y[a] >> 1) == (r.y[b] >> 1) && r.layer[a] == r.layer[b];
  endfunction

  // Descriptor word write
  function automatic desc_t write_word(input desc_t d, input int word, input logic [31:0] value);
    desc_t result;
    result = d;
    case (word)
      0: begin
        result.format = value[2:0];
        result.samples_log2 = value[5:4];
        result.fragments_log2 = value[9:8];
      end
      1: begin
        result.width = value[15:0];
        result.height = value[31:16];
      end
      2: result.layers = value[10:0];
      3: result.groups_per_row = value[13:0];
      4: result.groups_per_layer = value[27:0];
      5: result.mask_base[31:0] = value;
      6: result.mask_base[34:32] = value[2:0];
      7: result.data_base[31:0] = value;
      8: result.data_base[34:32] = value[2:0];
      9: result.plane_pitch[31:0] = value;
      10: result.plane_pitch[34:32] = value[2:0];
      11: result.clear_texel = value;
      default: ;
    endcase
    return result;
  endfunction

  // Tile-beats of one request beat
  function automatic void split_beat(input request_t r, input int beat, input logic [5:0] sdq_index);
    desc_t d;
    logic [LANES-1:0] live;
    logic [LANES-1:0] remaining;
    bit has_lanes;
    bit first;
    int tiles;
    d = model_desc[r.desc];
    has_lanes = r.op == OP_LOAD || r.op == OP_STORE;
    for (int lane = 0; lane < LANES; lane++) begin
      live[lane] = has_lanes && r.lane_mask[lane] && r.x[lane] < d.width && r.y[lane] < d.height
                   && r.layer[lane] < d.layers && int'(r.sample[lane]) < (1 << d.samples_log2);
    end
    remaining = live;
    first = 1'b1;
    tiles = 0;
    do begin
      tile_t tile;
      int lead;
      logic [LANES-1:0] members;
      tile = '0;
      lead = -1;
      members = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (remaining[lane] && lead < 0) begin
          lead = lane;
        end
      end
      if (lead >= 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          members[lane] = remaining[lane] && same_tile(r, lane, lead);
        end
      end
      remaining &= ~members;
      tile.info.op = r.op;
      tile.info.desc = r.desc;
      tile.info.tag = r.tag;
      tile.info.beat_lanes = r.lane_mask;
      tile.info.first_tile = first;
      tile.info.last_tile = remaining == '0;
      tile.info.sdq_index = sdq_index;
      tile.has_lanes = members != '0;
      tile.beat = beat;
      if (lead >= 0) begin
        logic [LINE_ADDR_BITS-1:0] index;
        index = tile_index(d, longint'(r.x[lead]), longint'(r.y[lead]), longint'(r.layer[lead]));
        tile.line = d.mask_base + index;
        tile.info.texel_base = d.data_base + index;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        tile.lanes[lane].valid = members[lane];
        tile.lanes[lane].pixel = {r.y[lane][0], r.x[lane][1:0]};
        tile.lanes[lane].sample = r.sample[lane];
      end
      tile.samples_log2 = d.samples_log2;
      tile.fragments_log2 = d.fragments_log2;
      if (r.op == OP_CONFIG) begin
        tile.config_write = 1'b1;
        tile.config_desc = model_desc[r.desc];
      end
      stores_before.push_back(sdq_alloc);
      expected.push_back(tile);
      first = 1'b0;
      tiles++;
    end while (remaining != '0);
    if (tiles > 1) begin
      split_beats++;
    end
  endfunction

  // Model of one accepted request beat, in acceptance order
  task automatic accept_beat(input request_t r);
    int beat;
    beat = accept_cycle.size();
    accept_cycle.push_back(cycle);
    case (r.op)
      OP_CONFIG: begin
        for (int word = 0; word < 12; word++) begin
          if (word / LANES == int'(r.channel) && r.lane_mask[word % LANES]) begin
            model_desc[r.desc] = write_word(model_desc[r.desc], word, r.data[word % LANES]);
          end
        end
        split_beat(r, beat, 6'(sdq_alloc));
      end
      OP_STORE: begin
        logic [LANES-1:0][31:0] merged;
        pack_format = model_desc[r.desc].format;
        pack_channel = r.channel;
        for (int lane = 0; lane < LANES; lane++) begin
          pack_value[lane] = r.data[lane];
        end
        #1;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [31:0] base;
          base = merge_clear ? '0 : merge_texels[lane];
          merged[lane] = (base & ~pack_mask[lane]) | (pack_bits[lane] & pack_mask[lane]);
        end
        merge_texels = merged;
        merge_clear = r.last;
        if (r.last) begin
          sdq_expected.push_back('{index: 6'(sdq_alloc), data: merged});
          split_beat(r, beat, 6'(sdq_alloc));
          sdq_alloc++;
        end
      end
      default: split_beat(r, beat, 6'(sdq_alloc));
    endcase
  endtask

  // Credit returns of this cycle, at most three of each kind
  function automatic logic [1:0] take_due(ref int due [$], input bit stopped);
    int count;
    count = 0;
    if (!stopped) begin
      for (int index = 0; index < due.size() && count < 3; index++) begin
        if (due[index] <= cycle) begin
          due.delete(index);
          index--;
          count++;
        end
      end
    end
    return 2'(count);
  endfunction

  function automatic int release_delay();
    return release_min + below(release_max - release_min + 1);
  endfunction

  function automatic void retire_tile(input int index);
    checks++;
    if (index != retire_pointer) begin
      fail($sformatf("tile-beat %0d retired, %0d expected", index, retire_pointer));
    end
    retire_pointer++;
    rob_due.push_back(cycle + release_delay());
    l1q_due.push_back(cycle + release_delay());
    if (expected[index].info.op == OP_STORE && expected[index].info.last_tile) begin
      sdq_due.push_back(cycle + release_delay());
    end
  endfunction

  function automatic int total_at(ref int totals [$], input int at);
    return at < 0 ? 0 : totals[at];
  endfunction

  // F2 beat against the model
  function automatic void check_f2();
    tile_t want;
    bit fresh;
    int index;
    index = issue_pointer;
    checks++;
    if (index >= expected.size()) begin
      fail($sformatf("F2 holds a tile-beat beyond the %0d expected", expected.size()));
      return;
    end
    want = expected[index];
    if (f2_info.op != want.info.op || f2_info.desc != want.info.desc || f2_info.tag != want.info.tag
        || f2_info.beat_lanes != want.info.beat_lanes || f2_info.first_tile != want.info.first_tile
        || f2_info.last_tile != want.info.last_tile) begin
      fail($sformatf("tile-beat %0d info: op %0d desc %0d tag %h lanes %b first %b last %b, expected %0d %0d %h %b %b %b",
                     index, f2_info.op, f2_info.desc, f2_info.tag, f2_info.beat_lanes, f2_info.first_tile,
                     f2_info.last_tile, want.info.op, want.info.desc, want.info.tag, want.info.beat_lanes,
                     want.info.first_tile, want.info.last_tile));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (f2_lanes[lane].valid != want.lanes[lane].valid
          || (want.lanes[lane].valid && f2_lanes[lane] != want.lanes[lane])) begin
        fail($sformatf("tile-beat %0d lane %0d: %p, expected %p", index, lane, f2_lanes[lane], want.lanes[lane]));
      end
    end
    if (want.has_lanes) begin
      if (f2_line != want.line || f2_info.texel_base != want.info.texel_base) begin
        fail($sformatf("tile-beat %0d line %h texel base %h, expected %h %h", index, f2_line, f2_info.texel_base,
                       want.line, want.info.texel_base));
      end
      if (f2_samples_log2 != want.samples_log2 || f2_fragments_log2 != want.fragments_log2) begin
        fail($sformatf("tile-beat %0d sample counts %0d %0d, expected %0d %0d", index, f2_samples_log2,
                       f2_fragments_log2, want.samples_log2, want.fragments_log2));
      end
    end
    if (want.info.op == OP_STORE && f2_info.sdq_index != want.info.sdq_index) begin
      fail($sformatf("tile-beat %0d store-data index %0d, expected %0d", index, f2_info.sdq_index, want.info.sdq_index));
    end

    // First appearance: admission and config rules, store data
    fresh = index > max_seen;
    if (fresh) begin
      int stores;
      stores = stores_before[index];
      if (index != max_seen + 1) begin
        fail($sformatf("tile-beat %0d entered F2 before tile-beat %0d", index, max_seen + 1));
      end
      max_seen = index;
      first_seen.push_back(cycle);
      if (index + 1 > ROB_CREDITS + total_at(rob_total, cycle - 2)
          || index + 1 > L1Q_CREDITS + total_at(l1q_total, cycle - 2)) begin
        fail($sformatf("tile-beat %0d admitted without a reorder or L1 queue credit", index));
      end
      if (want.info.op == OP_STORE && want.info.first_tile
          && stores + 1 > SDQ_CREDITS + total_at(sdq_total, cycle - 2)) begin
        fail($sformatf("store tile-beat %0d admitted without a store-data credit", index));
      end
      if (want.config_write) begin
        if (total_at(rob_total, cycle - 2) != index || total_at(l1q_total, cycle - 2) != index
            || total_at(sdq_total, cycle - 2) != stores) begin
          fail($sformatf("config tile-beat %0d passed F1 with credits out", index));
        end
        applied_desc[want.info.desc] = want.config_desc;
        config_writes++;
      end
      if (want.info.first_tile) begin
        int latency;
        latency = cycle - accept_cycle[want.beat];
        if (latency < 2 || (expect_stream && latency != 2)) begin
          fail($sformatf("tile-beat %0d reached F2 %0d cycles after acceptance", index, latency));
        end
        if (latency == 2) begin
          latency_two++;
        end
      end
      if (want.info.op == OP_STORE && want.info.first_tile) begin
        sdq_write_t write;
        checks++;
        write = '0;
        if (sdq_expected.size() == 0) begin
          fail("store tile-beat without a model store-data write");
        end else begin
          write = sdq_expected.pop_front();
          store_writes++;
        end
        if (!sdq_wr_valid || sdq_wr_index != write.index || sdq_wr_data != write.data) begin
          fail($sformatf("store tile-beat %0d: store-data write %b index %0d data %h, expected index %0d data %h",
                         index, sdq_wr_valid, sdq_wr_index, sdq_wr_data, write.index, write.data));
        end
      end else if (sdq_wr_valid) begin
        fail($sformatf("store-data write with tile-beat %0d", index));
      end
    end else if (sdq_wr_valid) begin
      fail($sformatf("store-data write with tile-beat %0d sent again", index));
    end
  endfunction

  // One cycle of the environment, at the falling edge
  task automatic environment_cycle();
    bit t3_hit;
    bit t3_miss;
    bit t3_flush;
    bit capture;
    int t3_current;
    request_t idle;

    t3_current = t3_index;

    // The retire timing changes only while no registered retirement is pending
    if (!retire_now) begin
      retire_same_cycle = retire_mode;
    end

    // Cache outputs for this cycle
    t3_hit = 1'b0;
    t3_miss = 1'b0;
    t3_flush = 1'b0;
    if (t3_valid && !t3_killed) begin
      if (expected[t3_current].info.op == OP_FLUSH && flush_replays) begin
        t3_flush = 1'b1;
      end else if (expected[t3_current].has_lanes && force_miss_index >= 0 && t3_current >= force_miss_index) begin
        t3_miss = 1'b1;
        force_miss_index = -1;
      end else if (expected[t3_current].has_lanes && chance(miss_percent)) begin
        t3_miss = 1'b1;
      end else begin
        t3_hit = 1'b1;
      end
    end
    issue_hold = hold_left > 0 || chance(hold_percent);
    replay_req = replay_now;
    t3_retire = retire_same_cycle ? (t3_hit || t3_flush) : retire_now;
    if (t3_retire) begin
      retire_tile(retire_same_cycle ? t3_current : retire_index);
    end

    // Back-end credit returns
    rob_release = take_due(rob_due, stop_rob);
    sdq_release = take_due(sdq_due, stop_sdq);
    l1q_release = take_due(l1q_due, stop_l1q);
    rob_total.push_back(total_at(rob_total, cycle - 1) + int'(rob_release));
    sdq_total.push_back(total_at(sdq_total, cycle - 1) + int'(sdq_release));
    l1q_total.push_back(total_at(l1q_total, cycle - 1) + int'(l1q_release));

    // Outputs of this cycle
    if ($isunknown(rf_req_ready) || $isunknown(f2_valid) || $isunknown(sdq_wr_valid)) begin
      fail("unknown control output");
    end
    if (f2_valid) begin
      check_f2();
    end else if (sdq_wr_valid) begin
      fail("store-data write without an F2 beat");
    end
    for (int index = 0; index < DESCRIPTORS; index++) begin
      checks++;
      if (descs[index] != applied_desc[index]) begin
        fail($sformatf("descriptor %0d is %h, expected %h", index, descs[index], applied_desc[index]));
      end
    end
    if (expect_stream && send_queue.size() != 0 && rf_req_valid && !rf_req_ready) begin
      fail("request port not ready during a stream");
    end

    // Request port, junk on the pins while idle
    if (rf_accepted) begin
      rf_req_valid = 1'b0;
      rf_accepted = 1'b0;
    end
    if (!rf_req_valid && send_queue.size() != 0 && !chance(gap_percent)) begin
      current = send_queue.pop_front();
      rf_req_valid = 1'b1;
    end
    if (!rf_req_valid) begin
      idle = random_request();
      current = idle;
    end
    rf_req_op = current.op;
    rf_req_desc = current.desc;
    rf_req_channel = current.channel;
    rf_req_last = current.last;
    rf_req_tag = current.tag;
    rf_req_lane_mask = current.lane_mask;
    rf_req_x = current.x;
    rf_req_y = current.y;
    rf_req_layer = current.layer;
    rf_req_sample = current.sample;
    rf_req_data = current.data;
    if (rf_req_valid && rf_req_ready) begin
      rf_accepted = 1'b1;
      accept_beat(current);
    end

    if (trace) begin
      $display("cycle %0d rf %b/%b queue %0d due %0d %0d %0d release %0d %0d %0d", cycle, rf_req_valid, rf_req_ready,
               send_queue.size(), rob_due.size(), sdq_due.size(), l1q_due.size(), rob_release, sdq_release, l1q_release);
      $display("cycle %0d f2 %b ptr %0d hold %b replay %b retire %b t3 %b/%0d/%b hit %b miss %b flush %b same %b",
               cycle, f2_valid, issue_pointer, issue_hold, replay_req, t3_retire, t3_valid, t3_current, t3_killed,
               t3_hit, t3_miss, t3_flush, retire_same_cycle);
    end

    // Next cycle of the cache model
    capture = f2_valid && !issue_hold && !replay_req;
    t3_valid = capture;
    t3_killed = t3_miss || t3_flush;
    t3_index = issue_pointer;
    if (capture) begin
      issue_pointer++;
    end
    if (replay_req) begin
      issue_pointer = replay_restart;
      replays++;
    end
    replay_now = t3_miss || t3_flush;
    if (t3_miss || t3_flush) begin
      replay_restart = t3_flush ? t3_current + 1 : t3_current;
      hold_left = below(8);
    end else if (hold_left > 0) begin
      hold_left--;
    end
    retire_now = !retire_same_cycle && (t3_hit || t3_flush);
    retire_index = t3_current;
    if (f2_valid && issue_hold) begin
      stalled_cycles++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      environment_cycle();
    end else begin
      rob_total.push_back(0);
      sdq_total.push_back(0);
      l1q_total.push_back(0);
      if (cycle > 1 && (rf_req_ready !== 1'b0 || f2_valid !== 1'b0 || sdq_wr_valid !== 1'b0)) begin
        fail("control output not low in reset");
      end
    end
    cycle++;
  end

  // Scenario helpers
  // Base addresses are group aligned, apart from a few that test the full add
  function automatic logic [LINE_ADDR_BITS-1:0] random_base();
    logic [LINE_ADDR_BITS-1:0] base;
    base[34:32] = 3'(random32());
    base[31:0] = random32();
    if (chance(80)) begin
      base[1:0] = 2'b00;
    end
    return base;
  endfunction

  function automatic desc_t random_desc(input bit compact);
    desc_t d;
    d = '0;
    d.format = 3'(below(8));
    d.samples_log2 = 2'(below(4));
    d.fragments_log2 = 2'(below(int'(d.samples_log2) + 1));
    if (compact) begin
      d.width = 16'(1 + below(40));
      d.height = 16'(1 + below(24));
      d.layers = 11'(1 + below(4));
    end else begin
      d.width = 16'(random32());
      d.height = 16'(random32());
      d.layers = 11'(random32());
    end
    d.groups_per_row = 14'(random32());
    if (chance(50)) begin
      d.groups_per_row = 14'((int'(d.width) + 7) / 8);
    end
    d.groups_per_layer = 28'(random32());
    if (chance(50)) begin
      d.groups_per_layer = 28'(int'(d.groups_per_row) * ((int'(d.height) + 3) / 4));
    end
    d.mask_base = random_base();
    d.data_base = random_base();
    d.plane_pitch[34:32] = 3'(random32());
    d.plane_pitch[31:0] = random32();
    d.clear_texel = random32();
    return d;
  endfunction

  // Config beats that write a whole descriptor, or only some words of it
  task automatic send_config(input int index, input desc_t d, input bit partial);
    logic [11:0][31:0] words;
    words[0] = {22'b0, d.fragments_log2, 2'b0, d.samples_log2, 1'b0, d.format};
    words[1] = {d.height, d.width};
    words[2] = 32'(d.layers);
    words[3] = 32'(d.groups_per_row);
    words[4] = 32'(d.groups_per_layer);
    words[5] = d.mask_base[31:0];
    words[6] = 32'(d.mask_base[34:32]);
    words[7] = d.data_base[31:0];
    words[8] = 32'(d.data_base[34:32]);
    words[9] = d.plane_pitch[31:0];
    words[10] = 32'(d.plane_pitch[34:32]);
    words[11] = d.clear_texel;
    for (int channel = 0; channel < (12 + LANES - 1) / LANES; channel++) begin
      request_t r;
      r = random_request();
      r.op = OP_CONFIG;
      r.desc = 3'(index);
      r.channel = 2'(channel);
      r.last = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        int word;
        word = channel * LANES + lane;
        r.lane_mask[lane] = word < 12 && (!partial || chance(50));
        if (word < 12) begin
          r.data[lane] = words[word];
        end
      end
      send_queue.push_back(r);
    end
  endtask

  // Lanes of one request: one tile, a few tiles, or anywhere, with some lanes off the surface
  function automatic request_t random_lanes(input request_t r, input desc_t d, input int tiles_wanted);
    int base_x;
    int base_y;
    int base_layer;
    base_x = below(int'(d.width) + 8);
    base_y = below(int'(d.height) + 4);
    base_layer = below(int'(d.layers) + 1);
    r.lane_mask = '1;
    if (chance(30)) begin
      r.lane_mask = LANES'(random32());
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int tile;
      tile = below(tiles_wanted);
      if (tiles_wanted > 4) begin
        r.x[lane] = 16'(below(int'(d.width) + 8));
        r.y[lane] = 16'(below(int'(d.height) + 4));
        r.layer[lane] = 11'(below(int'(d.layers) + 1));
      end else begin
        r.x[lane] = 16'((base_x & ~3) + 4 * (tile & 1) + below(4));
        r.y[lane] = 16'((base_y & ~1) + 2 * (tile >> 1) + below(2));
        r.layer[lane] = 11'(base_layer);
      end
      r.sample[lane] = 3'(below(8));
      if (chance(80)) begin
        r.sample[lane] = 3'(below(1 << d.samples_log2));
      end
    end
    return r;
  endfunction

  function automatic int channels_of(input logic [2:0] format);
    case (format)
      3'd0, 3'd1, 3'd2: return 4;
      3'd3: return 2;
      3'd4: return 3;
      default: return 1;
    endcase
  endfunction

  // Store data: mostly values the formats can hold, some arbitrary bit patterns
  function automatic logic [31:0] random_value();
    logic [31:0] values [8];
    values = '{32'h0000_0000, 32'h3f80_0000, 32'h3f00_0000, 32'hbf80_0000, 32'h3e80_0000, 32'h4000_0000,
               32'h7fc0_0000, 32'h0000_0001};
    if (chance(50)) begin
      return values[below(8)];
    end
    return random32();
  endfunction

  task automatic queue_request(input logic [1:0] op, input int desc_index, input int tiles_wanted,
                               input bit odd_channels = 1'b0);
    request_t r;
    desc_t d;
    d = model_desc_at_send[desc_index];
    r = random_request();
    r.op = op;
    r.desc = 3'(desc_index);
    r.tag = 12'(random32());
    r = random_lanes(r, d, tiles_wanted);
    if (op == OP_STORE) begin
      int count;
      request_t last;
      last = r;
      count = channels_of(d.format);
      if (odd_channels && chance(10)) begin
        count = 1 + below(4);
      end
      for (int channel = 0; channel < count; channel++) begin
        request_t beat;
        beat = last;
        if (channel != count - 1) begin
          beat = random_request();
        end
        beat.op = OP_STORE;
        beat.desc = 3'(desc_index);
        beat.channel = 2'(channel);
        beat.last = channel == count - 1;
        for (int lane = 0; lane < LANES; lane++) begin
          beat.data[lane] = random_value();
        end
        send_queue.push_back(beat);
      end
    end else begin
      r.last = 1'b1;
      send_queue.push_back(r);
    end
  endtask

  task automatic queue_config(input int index, input desc_t d, input bit partial);
    send_config(index, d, partial);
    if (!partial) begin
      model_desc_at_send[index] = d;
    end
  endtask

  // Scenario steps settle after the rising edge, clear of the environment at the falling edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (send_queue.size() != 0 || rf_req_valid || retire_pointer != expected.size() || rob_due.size() != 0
           || sdq_due.size() != 0 || l1q_due.size() != 0 || f2_valid || t3_valid || replay_now || retire_now) begin
      next_cycle();
      guard++;
      if (guard > 200000) begin
        fail("no progress");
        $fatal(1, "front_end_tb stuck");
      end
    end
    repeat (4) next_cycle();
  endtask

  task automatic set_knobs(input int gap, input int hold, input int miss, input int low, input int high);
    gap_percent = gap;
    hold_percent = hold;
    miss_percent = miss;
    release_min = low;
    release_max = high;
  endtask

  // Surface switched to single-channel R32
  task automatic set_r32(input int index);
    desc_t d;
    d = model_desc_at_send[index];
    d.format = FMT_R32;
    queue_config(index, d, 1'b0);
  endtask

  // Directed: one-tile load into an idle front end
  task automatic test_latency();
    int start;
    set_knobs(0, 0, 0, 1, 1);
    start = first_seen.size();
    queue_request(OP_LOAD, 0, 1);
    wait_idle();
    checks++;
    if (first_seen.size() != start + 1 || first_seen[start] - accept_cycle[accept_cycle.size() - 1] != 2) begin
      fail("one-tile load did not reach F2 two cycles after acceptance");
    end
  endtask

  // Directed: back-to-back one-tile beats flow at one per cycle
  task automatic test_stream();
    int start;
    int accepted_before;
    set_knobs(0, 0, 0, 1, 1);
    set_r32(1);
    wait_idle();
    start = first_seen.size();
    accepted_before = accept_cycle.size();
    for (int beat = 0; beat < 100; beat++) begin
      queue_request(beat % 3 == 0 ? OP_STORE : OP_LOAD, 1, 1);
    end
    expect_stream = 1'b1;
    wait_idle();
    expect_stream = 1'b0;
    for (int index = accepted_before + 1; index < accept_cycle.size(); index++) begin
      checks++;
      if (accept_cycle[index] != accept_cycle[index - 1] + 1) begin
        fail($sformatf("stream beat %0d accepted %0d cycles after the previous one", index,
                       accept_cycle[index] - accept_cycle[index - 1]));
      end
    end
    for (int index = start + 1; index < first_seen.size(); index++) begin
      checks++;
      if (first_seen[index] != first_seen[index - 1] + 1) begin
        fail($sformatf("stream tile-beat %0d reached F2 %0d cycles after the previous one", index,
                       first_seen[index] - first_seen[index - 1]));
      end
    end
  endtask

  // Directed: a beat over three tiles, then a one-tile beat behind it
  task automatic test_split();
    request_t r;
    int start;
    logic [LANES-1:0] lanes_of [3];
    int tiles;
    set_knobs(0, 0, 0, 1, 1);
    start = expected.size();
    r = random_request();
    r.op = OP_LOAD;
    r.desc = 3'd0;
    r.last = 1'b1;
    r.tag = 12'h5a5;
    r.lane_mask = 8'b1101_1111;
    r.x = {16'd2, 16'd9999, 16'd0, 16'd5, 16'd0, 16'd1, 16'd4, 16'd0};
    r.y = {16'd0, 16'd0, 16'd0, 16'd1, 16'd2, 16'd1, 16'd0, 16'd0};
    r.layer = '0;
    r.sample = '0;
    send_queue.push_back(r);
    queue_request(OP_LOAD, 0, 1);
    wait_idle();
    lanes_of = '{8'b1000_0101, 8'b0001_0010, 8'b0000_1000};
    tiles = 0;
    for (int index = start; index < expected.size() && expected[index].beat == expected[start].beat; index++) begin
      logic [LANES-1:0] valid;
      for (int lane = 0; lane < LANES; lane++) begin
        valid[lane] = expected[index].lanes[lane].valid;
      end
      checks++;
      if (tiles >= 3 || valid != lanes_of[tiles]) begin
        fail($sformatf("split tile %0d has lanes %b", tiles, valid));
      end
      tiles++;
    end
    checks++;
    if (tiles != 3) begin
      fail($sformatf("split beat gave %0d tiles", tiles));
    end
    for (int index = start + 1; index < start + 4; index++) begin
      checks++;
      if (first_seen[index] != first_seen[index - 1] + 1) begin
        fail("split tiles and the beat behind them did not leave one per cycle");
      end
    end
  endtask

  // Directed: multi-channel stores in every format, with a hand-checked RGBA8 texel
  task automatic test_store_merge();
    desc_t d;
    request_t r;
    logic [LANES-1:0][31:0] values [4];
    values[0] = {LANES{32'h3f80_0000}};
    values[1] = {LANES{32'h0000_0000}};
    values[2] = {LANES{32'h3f80_0000}};
    values[3] = {LANES{32'h0000_0000}};
    set_knobs(0, 0, 0, 1, 2);
    d = model_desc_at_send[2];
    d.format = FMT_RGBA8_UNORM;
    queue_config(2, d, 1'b0);
    wait_idle();
    r = random_request();
    r = random_lanes(r, d, 1);
    for (int channel = 0; channel < 4; channel++) begin
      request_t beat;
      beat = r;
      if (channel != 3) begin
        beat = random_request();
      end
      beat.op = OP_STORE;
      beat.desc = 3'd2;
      beat.channel = 2'(channel);
      beat.last = channel == 3;
      beat.data = values[channel];
      send_queue.push_back(beat);
    end
    wait_idle();
    checks++;
    if (sdq_wr_data != {LANES{32'h00ff_00ff}}) begin
      fail($sformatf("RGBA8 store merged to %h", sdq_wr_data));
    end
    for (int format = 0; format < 8; format++) begin
      d.format = 3'(format);
      queue_config(2, d, 1'b0);
      for (int store = 0; store < 4; store++) begin
        queue_request(OP_STORE, 2, 1 + below(3));
      end
    end
    wait_idle();
  endtask

  // Directed: forced misses, then a flush that replays the beats behind it
  task automatic test_replay();
    int start;
    set_knobs(0, 0, 0, 1, 2);
    start = expected.size();
    force_miss_index = start + 3;
    for (int beat = 0; beat < 12; beat++) begin
      queue_request(beat % 2 == 0 ? OP_LOAD : OP_STORE, 1, 1 + beat % 3);
    end
    wait_idle();
    checks++;
    if (force_miss_index != -1) begin
      fail("forced miss never reached T3");
    end
    flush_replays = 1'b1;
    queue_request(OP_LOAD, 1, 1);
    queue_request(OP_FLUSH, 0, 1);
    queue_request(OP_LOAD, 1, 1);
    queue_request(OP_STORE, 1, 2);
    wait_idle();
  endtask

  // Directed: each credit kind runs out, then comes back
  task automatic test_credits();
    int start;
    set_knobs(0, 0, 0, 1, 2);

    start = max_seen;
    stop_rob = 1'b1;
    stop_sdq = 1'b1;
    stop_l1q = 1'b1;
    for (int beat = 0; beat < 20; beat++) begin
      queue_request(OP_LOAD, 1, 1);
    end
    repeat (60) next_cycle();
    checks++;
    if (max_seen - start != L1Q_CREDITS) begin
      fail($sformatf("%0d tile-beats admitted on %0d L1 queue credits", max_seen - start, L1Q_CREDITS));
    end
    stop_rob = 1'b0;
    stop_sdq = 1'b0;
    stop_l1q = 1'b0;
    wait_idle();

    set_r32(1);
    wait_idle();
    start = max_seen;
    stop_sdq = 1'b1;
    for (int beat = 0; beat < SDQ_CREDITS + 6; beat++) begin
      queue_request(OP_STORE, 1, 1);
    end
    repeat (SDQ_CREDITS * 3) next_cycle();
    checks++;
    if (max_seen - start != SDQ_CREDITS) begin
      fail($sformatf("%0d stores admitted on %0d store-data credits", max_seen - start, SDQ_CREDITS));
    end
    stop_sdq = 1'b0;
    wait_idle();

    start = max_seen;
    stop_rob = 1'b1;
    for (int beat = 0; beat < ROB_CREDITS + 6; beat++) begin
      queue_request(OP_LOAD, 1, 1);
    end
    repeat (ROB_CREDITS * 3) next_cycle();
    checks++;
    if (max_seen - start != ROB_CREDITS) begin
      fail($sformatf("%0d tile-beats admitted on %0d reorder credits", max_seen - start, ROB_CREDITS));
    end
    stop_rob = 1'b0;
    wait_idle();

    // A config behind outstanding loads waits for every credit
    start = max_seen;
    stop_rob = 1'b1;
    for (int beat = 0; beat < 3; beat++) begin
      queue_request(OP_LOAD, 1, 1);
    end
    queue_config(3, random_desc(1'b1), 1'b0);
    queue_request(OP_LOAD, 3, 1);
    repeat (40) next_cycle();
    checks++;
    if (max_seen - start != 3) begin
      fail("config passed F1 with reorder credits out");
    end
    stop_rob = 1'b0;
    wait_idle();
  endtask

  // Random mix
  task automatic test_random(input int beats);
    int sent;
    sent = 0;
    while (sent < beats) begin
      int gap;
      int hold;
      int miss;
      int low;
      gap = below(60);
      hold = below(30);
      miss = below(20);
      gap = chance(30) ? gap : 0;
      hold = chance(50) ? hold : 0;
      miss = chance(70) ? miss : 0;
      low = 1 + below(3);
      set_knobs(gap, hold, miss, low, low + 3 + below(30));
      retire_mode = chance(50);
      flush_replays = chance(70);
      stop_rob = chance(10);
      stop_sdq = chance(10);
      stop_l1q = chance(10);
      for (int beat = 0; beat < 150; beat++) begin
        int choice;
        choice = below(100);
        if (choice < 4) begin
          int index;
          desc_t d;
          index = below(DESCRIPTORS);
          d = random_desc(chance(70));
          queue_config(index, d, chance(20));
        end else if (choice < 8) begin
          queue_request(OP_FLUSH, below(DESCRIPTORS), 1);
        end else begin
          int index;
          int tiles;
          index = below(DESCRIPTORS);
          tiles = 2 + below(3);
          if (chance(20)) begin
            tiles = 8;
          end
          if (chance(60)) begin
            tiles = 1;
          end
          queue_request(choice < 50 ? OP_LOAD : OP_STORE, index, tiles, 1'b1);
        end
        sent++;
      end
      repeat (below(300)) next_cycle();
      stop_rob = 1'b0;
      stop_sdq = 1'b0;
      stop_l1q = 1'b0;
      if (chance(30)) begin
        wait_idle();
      end
    end
    wait_idle();
  endtask

  initial begin
    int seed;
    int beats;
    // Without +seed the simulator's own seed picks the sequence, and the summary names it for a rerun
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = int'($urandom() % 1000000);
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("beats=%d", beats)) begin
      beats = 4000;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    void'(random32());
    errors = 0;
    checks = 0;
    cycle = 0;
    merge_clear = 1'b1;
    merge_texels = '0;
    sdq_alloc = 0;
    for (int index = 0; index < DESCRIPTORS; index++) begin
      model_desc[index] = '0;
      applied_desc[index] = '0;
      model_desc_at_send[index] = '0;
    end
    set_knobs(0, 0, 0, 1, 2);
    stop_rob = 1'b0;
    stop_sdq = 1'b0;
    stop_l1q = 1'b0;
    retire_same_cycle = 1'b0;
    retire_mode = 1'b0;
    flush_replays = 1'b0;
    force_miss_index = -1;
    expect_stream = 1'b0;
    rf_accepted = 1'b0;
    t3_valid = 1'b0;
    t3_index = 0;
    t3_killed = 1'b0;
    replay_now = 1'b0;
    replay_restart = 0;
    retire_now = 1'b0;
    retire_index = 0;
    hold_left = 0;
    issue_pointer = 0;
    retire_pointer = 0;
    max_seen = -1;
    latency_two = 0;
    replays = 0;
    split_beats = 0;
    stalled_cycles = 0;
    store_writes = 0;
    config_writes = 0;
    rf_req_valid = 1'b0;
    current = '0;
    issue_hold = 1'b0;
    replay_req = 1'b0;
    t3_retire = 1'b0;
    rob_release = '0;
    sdq_release = '0;
    l1q_release = '0;

    repeat (5) next_cycle();
    rst_n = 1'b1;

    // Surfaces: two large ones for the directed runs, the rest random
    for (int index = 0; index < DESCRIPTORS; index++) begin
      desc_t d;
      d = random_desc(index >= 2);
      if (index < 2) begin
        d.width = 16'd4096;
        d.height = 16'd4096;
        d.layers = 11'd16;
      end
      queue_config(index, d, 1'b0);
    end
    wait_idle();

    test_latency();
    test_split();
    test_stream();
    test_store_merge();
    test_replay();
    test_credits();
    test_random(beats);
    if (sdq_expected.size() != 0) begin
      fail($sformatf("%0d store-data writes never seen", sdq_expected.size()));
    end

    $display("front_end_tb: seed %0d, %0d request beats, %0d tile-beats (%0d split beats), %0d replays, %0d stalled cycles",
             seed, accept_cycle.size(), expected.size(), split_beats, replays, stalled_cycles);
    $display("front_end_tb: %0d store-data writes, %0d descriptor writes, %0d beats at two cycles from acceptance",
             store_writes, config_writes, latency_two);
    $display("front_end_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "front_end_tb FAILED");
    end
    $display("front_end_tb PASSED");
    $finish;
  end

endmodule
