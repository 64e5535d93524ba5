// Unit testbench of the back end, checked against a behavioral model of A6, the L1 and the responses
module back_end_tb;
  import mslsu_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Device under test
  logic a6_valid;
  beat_info_t a6_info;
  lane_res_t [LANES-1:0] a6_lanes;
  desc_t descs [DESCRIPTORS];
  logic sdq_wr_valid;
  logic [5:0] sdq_wr_index;
  logic [LANES*32-1:0] sdq_wr_data;
  logic [1:0] rob_release;
  logic [1:0] sdq_release;
  logic [1:0] l1q_release;
  logic l1_req_valid;
  logic l1_req_ready;
  logic l1_req_write;
  logic [5:0] l1_req_id;
  logic [SLOTS-1:0] l1_req_lane_mask;
  logic [SLOTS*WORD_ADDR_BITS-1:0] l1_req_addr;
  logic [SLOTS*32-1:0] l1_req_data;
  logic l1_rsp_valid;
  logic l1_rsp_ready;
  logic [5:0] l1_rsp_id;
  logic [SLOTS*32-1:0] l1_rsp_data;
  logic rf_rsp_valid;
  logic rf_rsp_ready;
  logic [1:0] rf_rsp_op;
  logic [11:0] rf_rsp_tag;
  logic [1:0] rf_rsp_channel;
  logic rf_rsp_last;
  logic [LANES-1:0] rf_rsp_lane_mask;
  logic [LANES*32-1:0] rf_rsp_data;

  mslsu_back_end dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .a6_valid(a6_valid),
    .a6_info(a6_info),
    .a6_lanes(a6_lanes),
    .descs(descs),
    .sdq_wr_valid(sdq_wr_valid),
    .sdq_wr_index(sdq_wr_index),
    .sdq_wr_data(sdq_wr_data),
    .rob_release(rob_release),
    .sdq_release(sdq_release),
    .l1q_release(l1q_release),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_write(l1_req_write),
    .l1_req_id(l1_req_id),
    .l1_req_lane_mask(l1_req_lane_mask),
    .l1_req_addr(l1_req_addr),
    .l1_req_data(l1_req_data),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_id(l1_rsp_id),
    .l1_rsp_data(l1_rsp_data),
    .rf_rsp_valid(rf_rsp_valid),
    .rf_rsp_ready(rf_rsp_ready),
    .rf_rsp_op(rf_rsp_op),
    .rf_rsp_tag(rf_rsp_tag),
    .rf_rsp_channel(rf_rsp_channel),
    .rf_rsp_last(rf_rsp_last),
    .rf_rsp_lane_mask(rf_rsp_lane_mask),
    .rf_rsp_data(rf_rsp_data)
  );

  // Credits as the front end holds them
  localparam int ROB_CREDITS = 64;
  localparam int SDQ_CREDITS = 64;
  localparam int L1Q_CREDITS = 8;

  // Model records
  typedef struct {
    logic [1:0] op;
    logic [2:0] desc;
    logic [11:0] tag;
    logic [LANES-1:0] beat_lanes;
    logic first;
    logic last;
    logic [5:0] sdq_index;
    logic [LINE_ADDR_BITS-1:0] base;
    lane_res_t [LANES-1:0] lanes;
    logic [31:0] store_data [LANES];
    int ready_cycle;
    int beat;
  } tile_t;

  typedef struct {
    logic write;
    logic [5:0] id;
    logic [SLOTS-1:0] mask;
    logic [WORD_ADDR_BITS-1:0] addr [SLOTS];
    logic [31:0] data [SLOTS];
    int a6_cycle;
    int first_seen;
    int beat;
  } l1_request_t;

  typedef struct {
    logic [5:0] id;
    logic [31:0] data [SLOTS];
    int due_cycle;
    int beat;
  } l1_pending_t;

  typedef struct {
    logic [1:0] op;
    logic [11:0] tag;
    logic [1:0] channel;
    logic last;
    logic [LANES-1:0] lane_mask;
    logic [2:0] format;
    logic [LANES-1:0] live;
    logic [31:0] texel [LANES];
    int beat;
  } response_t;

  tile_t beat_tiles [$];
  tile_t tile_queue [$];
  l1_request_t l1_expected [$];
  l1_pending_t l1_pending [$];
  response_t rsp_expected [$];
  int acks_left [int];

  // Test control
  int cycle = 0;
  int errors = 0;
  int generate_count = 0;
  int load_percent = 45;
  int store_percent = 40;
  int issue_percent = 100;
  int l1_ready_percent = 100;
  int rf_ready_percent = 100;
  int l1_latency_min = 4;
  int l1_latency_max = 4;
  bit l1_in_order = 1'b1;
  bit stream_mode = 1'b0;
  bit exact_latency = 1'b0;
  bit config_changes = 1'b0;
  bit config_waiting = 1'b0;

  l1_pending_t presented;
  bit presenting = 1'b0;
  bit use_directed = 1'b0;
  bit first_after_reset = 1'b0;
  int reset_hold = 0;
  int reset_edges = 0;

  int rob_credits = ROB_CREDITS;
  int sdq_credits = SDQ_CREDITS;
  int l1q_credits = L1Q_CREDITS;
  int alloc_count = 0;
  int sdq_next = 0;

  // Figures
  int tile_count = 0;
  int beat_count = 0;
  int split_count = 0;
  int drop_count = 0;
  int cleared_count = 0;
  int multi_channel_count = 0;
  int request_count = 0;
  int response_count = 0;
  int max_queue = 0;
  int max_rob = 0;
  int l1_stall_cycles = 0;
  int rf_stall_cycles = 0;
  int out_of_order_count = 0;
  int first_response_cycle = -1;
  int last_response_cycle = -1;
  int stream_responses = 0;
  int descriptor_changes = 0;

  // Helpers
  function automatic int channels(input logic [2:0] format);
    case (format)
      FMT_RGBA8_UNORM, FMT_RGBA8_SNORM, FMT_RGB10A2: return 4;
      FMT_RG16F: return 2;
      FMT_R11G11B10F: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic logic [31:0] word_value(input logic [WORD_ADDR_BITS-1:0] addr);
    logic [63:0] product;
    product = 64'(addr) * 64'h9e37_79b9_7f4a_7c15;
    return product[63:32] ^ product[31:0];
  endfunction

  function automatic logic [WORD_ADDR_BITS-1:0] model_addr(input logic [LINE_ADDR_BITS-1:0] base,
                                                          input logic [LINE_ADDR_BITS-1:0] pitch,
                                                          input int fragment, input int pixel);
    logic [63:0] line;
    line = (64'(base) + 64'(fragment) * 64'(pitch)) % (64'd1 << LINE_ADDR_BITS);
    return WORD_ADDR_BITS'(line * 8 + 64'(pixel));
  endfunction

  // Lanes sent to the L1: every lane with a word, except a store lane that a higher lane overwrites
  function automatic logic [LANES-1:0] model_mask(input tile_t tile);
    logic [LANES-1:0] mask;
    bit seen [64];
    mask = '0;
    for (int k = 0; k < 64; k++) begin
      seen[k] = 1'b0;
    end
    if (tile.op == OP_LOAD || tile.op == OP_STORE) begin
      for (int i = LANES - 1; i >= 0; i--) begin
        int key;
        key = int'({tile.lanes[i].pixel, tile.lanes[i].fragment});
        if (tile.lanes[i].valid && !tile.lanes[i].cleared) begin
          if (tile.op == OP_STORE && seen[key]) begin
            continue;
          end
          mask[i] = 1'b1;
          seen[key] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [LANES-1:0] valid_lanes(input tile_t tile);
    logic [LANES-1:0] lanes;
    for (int i = 0; i < LANES; i++) begin
      lanes[i] = tile.lanes[i].valid && !tile.lanes[i].cleared;
    end
    return lanes;
  endfunction

  // Beat generation
  function automatic lane_res_t random_lane(input bit valid, input bit cleared);
    lane_res_t lane;
    lane.valid = valid;
    lane.cleared = cleared;
    lane.pixel = ($urandom_range(0, 1) == 0) ? 3'($urandom_range(0, 2)) : 3'($urandom_range(0, 7));
    lane.fragment = ($urandom_range(0, 1) == 0) ? 3'($urandom_range(0, 1)) : 3'($urandom_range(0, 7));
    return lane;
  endfunction

  function automatic logic [LINE_ADDR_BITS-1:0] random_base();
    logic [LINE_ADDR_BITS-1:0] base;
    base = {3'($urandom), $urandom};
    if ($urandom_range(0, 7) == 0) begin
      base = '1 - LINE_ADDR_BITS'($urandom_range(0, 64));
    end
    return base;
  endfunction

  // Random request beat, split into tile-beats as F1 would
  task automatic random_beat();
    int pick;
    int tiles;
    logic [1:0] op;
    logic [2:0] desc;
    logic [11:0] tag;
    logic [LANES-1:0] beat_lanes;
    int owner [LANES];
    tile_t tile;
    pick = $urandom_range(0, 99);
    if (pick < load_percent) begin
      op = OP_LOAD;
    end else if (pick < load_percent + store_percent) begin
      op = OP_STORE;
    end else if (pick < load_percent + store_percent + (100 - load_percent - store_percent) / 2) begin
      op = OP_CONFIG;
    end else begin
      op = OP_FLUSH;
    end
    desc = 3'($urandom_range(0, 7));
    tag = 12'($urandom);
    beat_lanes = 8'($urandom);
    if ($urandom_range(0, 3) == 0) begin
      beat_lanes = '1;
    end
    tiles = (op == OP_LOAD || op == OP_STORE) ? $urandom_range(1, 3) : 1;
    for (int i = 0; i < LANES; i++) begin
      owner[i] = -1;
      if (beat_lanes[i] && (op == OP_LOAD || op == OP_STORE) && $urandom_range(0, 9) != 0) begin
        owner[i] = $urandom_range(0, tiles - 1);
      end
    end
    beat_tiles.delete();
    for (int t = 0; t < tiles; t++) begin
      bit used;
      used = 1'b0;
      tile.op = op;
      tile.desc = desc;
      tile.tag = tag;
      tile.beat_lanes = beat_lanes;
      tile.base = random_base();
      for (int i = 0; i < LANES; i++) begin
        if (owner[i] == t) begin
          bit cleared;
          cleared = (op == OP_LOAD) && $urandom_range(0, 3) == 0;
          tile.lanes[i] = random_lane(!cleared, cleared);
          used = 1'b1;
        end else begin
          tile.lanes[i] = random_lane(1'b0, 1'b0);
        end
        tile.store_data[i] = $urandom;
      end
      if (used || (t == tiles - 1 && beat_tiles.size() == 0)) begin
        beat_tiles.push_back(tile);
      end
    end
  endtask

  // Single-tile R32 load on descriptor 0, for the throughput stream
  task automatic stream_beat();
    tile_t tile;
    tile.op = OP_LOAD;
    tile.desc = 3'd0;
    tile.tag = 12'($urandom);
    tile.beat_lanes = '1;
    tile.base = random_base();
    for (int i = 0; i < LANES; i++) begin
      tile.lanes[i] = random_lane(1'b1, 1'b0);
      tile.store_data[i] = '0;
    end
    beat_tiles.delete();
    beat_tiles.push_back(tile);
  endtask

  // Expected responses of the beat in beat_tiles
  task automatic expect_responses();
    response_t rsp;
    logic [2:0] format;
    format = descs[beat_tiles[0].desc].format;
    rsp.op = beat_tiles[0].op;
    rsp.tag = beat_tiles[0].tag;
    rsp.lane_mask = beat_tiles[0].beat_lanes;
    rsp.format = format;
    rsp.live = '0;
    rsp.beat = beat_count;
    acks_left[beat_count] = 0;
    for (int i = 0; i < LANES; i++) begin
      rsp.texel[i] = '0;
    end
    foreach (beat_tiles[t]) begin
      logic [LANES-1:0] mask;
      mask = model_mask(beat_tiles[t]);
      if (mask != '0) begin
        acks_left[beat_count]++;
      end
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) begin
          rsp.live[i] = 1'b1;
          rsp.texel[i] = word_value(model_addr(beat_tiles[t].base, descs[beat_tiles[t].desc].plane_pitch,
                                               int'(beat_tiles[t].lanes[i].fragment), int'(beat_tiles[t].lanes[i].pixel)));
        end else if (beat_tiles[t].lanes[i].cleared && rsp.op == OP_LOAD) begin
          rsp.live[i] = 1'b1;
          rsp.texel[i] = descs[beat_tiles[t].desc].clear_texel;
          cleared_count++;
        end
      end
    end
    if (rsp.op == OP_LOAD) begin
      int count;
      count = channels(format);
      if (count > 1) begin
        multi_channel_count++;
      end
      for (int c = 0; c < count; c++) begin
        rsp.channel = 2'(c);
        rsp.last = (c == count - 1);
        rsp_expected.push_back(rsp);
      end
    end else begin
      rsp.channel = 2'd0;
      rsp.last = 1'b1;
      rsp.live = '0;
      rsp_expected.push_back(rsp);
    end
  endtask

  // Expected L1 request of a tile-beat, at its A6 cycle
  task automatic expect_request(input tile_t tile, input int id);
    l1_request_t request;
    logic [LANES-1:0] mask;
    mask = model_mask(tile);
    if (tile.op == OP_STORE && mask != valid_lanes(tile)) begin
      drop_count++;
    end
    if (mask == '0) begin
      return;
    end
    request.write = (tile.op == OP_STORE);
    request.id = 6'(id);
    request.mask = '0;
    for (int i = 0; i < SLOTS; i++) begin
      request.addr[i] = '0;
      request.data[i] = '0;
      if (i < LANES && mask[i]) begin
        request.mask[i] = 1'b1;
        request.addr[i] = model_addr(tile.base, descs[tile.desc].plane_pitch, int'(tile.lanes[i].fragment),
                                     int'(tile.lanes[i].pixel));
        if (request.write) begin
          request.data[i] = tile.store_data[i];
        end
      end
    end
    request.a6_cycle = cycle;
    request.first_seen = -1;
    request.beat = tile.beat;
    l1_expected.push_back(request);
  endtask

  // Reference converters for the response at the head of the expected queue
  logic [2:0] check_format;
  logic [1:0] check_channel;
  logic [31:0] check_texel [LANES];
  logic [31:0] check_value [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_check
    mslsu_unpack_channel u_unpack (
      .format(check_format),
      .channel(check_channel),
      .texel(check_texel[i]),
      .value(check_value[i])
    );
  end

  task automatic refresh_check();
    if (rsp_expected.size() != 0) begin
      check_format = rsp_expected[0].format;
      check_channel = rsp_expected[0].channel;
      for (int i = 0; i < LANES; i++) begin
        check_texel[i] = rsp_expected[0].texel[i];
      end
    end
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Monitors, at the clock edge
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges > 0 && {l1_req_valid, rf_rsp_valid, l1_rsp_ready, rob_release, sdq_release, l1q_release} !== '0) begin
        fail("port valid or ready during reset");
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
      if ($isunknown({l1_req_valid, rf_rsp_valid, l1_rsp_ready, rob_release, sdq_release, l1q_release})) begin
        fail("unknown control output");
      end
      // Credits
      rob_credits += int'(rob_release);
      sdq_credits += int'(sdq_release);
      l1q_credits += int'(l1q_release);
      if (rob_credits > ROB_CREDITS || sdq_credits > SDQ_CREDITS || l1q_credits > L1Q_CREDITS) begin
        fail($sformatf("credit returned twice: rob %0d sdq %0d l1q %0d", rob_credits, sdq_credits, l1q_credits));
      end

      // A6 issue
      if (a6_valid) begin
        tile_t tile;
        tile = tile_queue.pop_front();
        rob_credits--;
        l1q_credits--;
        expect_request(tile, alloc_count % ROB_ENTRIES);
        alloc_count++;
        tile_count++;
      end

      // L1 requests
      if (l1_req_valid && l1_expected.size() != 0 && l1_expected[0].first_seen < 0) begin
        l1_expected[0].first_seen = cycle;
      end
      if (!l1_req_ready && l1_req_valid) begin
        l1_stall_cycles++;
      end
      if (l1_req_valid && l1_req_ready) begin
        if (l1_expected.size() == 0) begin
          fail("L1 request without a tile-beat");
        end else begin
          l1_request_t want;
          l1_pending_t pending;
          want = l1_expected.pop_front();
          request_count++;
          if (l1_req_write !== want.write || l1_req_id !== want.id || l1_req_lane_mask !== want.mask) begin
            fail($sformatf("L1 request write %0d id %0d mask %b, expected %0d %0d %b", l1_req_write, l1_req_id,
                           l1_req_lane_mask, want.write, want.id, want.mask));
          end
          for (int i = 0; i < SLOTS; i++) begin
            if (l1_req_addr[i*WORD_ADDR_BITS +: WORD_ADDR_BITS] !== want.addr[i]) begin
              fail($sformatf("L1 request id %0d slot %0d address %h, expected %h", want.id, i,
                             l1_req_addr[i*WORD_ADDR_BITS +: WORD_ADDR_BITS], want.addr[i]));
            end
            if (l1_req_data[i*32 +: 32] !== want.data[i]) begin
              fail($sformatf("L1 request id %0d slot %0d data %h, expected %h", want.id, i, l1_req_data[i*32 +: 32],
                             want.data[i]));
            end
          end
          if (want.first_seen - want.a6_cycle < 2 || (exact_latency && want.first_seen - want.a6_cycle != 2)) begin
            fail($sformatf("L1 request id %0d on the port %0d cycles after A6", want.id,
                           want.first_seen - want.a6_cycle));
          end
          foreach (l1_pending[k]) begin
            if (l1_pending[k].id == l1_req_id) begin
              fail($sformatf("L1 id %0d reused while outstanding", l1_req_id));
            end
          end
          pending.id = l1_req_id;
          pending.beat = want.beat;
          for (int i = 0; i < SLOTS; i++) begin
            pending.data[i] = $urandom;
            if (!l1_req_write && l1_req_lane_mask[i]) begin
              pending.data[i] = word_value(l1_req_addr[i*WORD_ADDR_BITS +: WORD_ADDR_BITS]);
            end
          end
          pending.due_cycle = cycle + $urandom_range(l1_latency_min, l1_latency_max);
          l1_pending.push_back(pending);
        end
      end

      // L1 responses
      if (l1_rsp_valid && l1_rsp_ready) begin
        int found;
        found = -1;
        foreach (l1_pending[k]) begin
          if (l1_pending[k].id == l1_rsp_id) begin
            found = k;
          end
        end
        if (found < 0) begin
          fail($sformatf("L1 response id %0d not outstanding", l1_rsp_id));
        end else begin
          if (found > 0) begin
            out_of_order_count++;
          end
          acks_left[l1_pending[found].beat]--;
          l1_pending.delete(found);
        end
        presenting = 1'b0;
      end

      // Register-file responses
      if (!rf_rsp_ready && rf_rsp_valid) begin
        rf_stall_cycles++;
      end
      if (rf_rsp_valid && rf_rsp_ready) begin
        if (rsp_expected.size() == 0) begin
          fail("response without a request beat");
        end else begin
          response_t want;
          want = rsp_expected.pop_front();
          response_count++;
          if (acks_left[want.beat] != 0) begin
            fail($sformatf("response tag %h before its %0d L1 responses", want.tag, acks_left[want.beat]));
          end
          if (stream_mode) begin
            if (first_response_cycle < 0) begin
              first_response_cycle = cycle;
            end
            last_response_cycle = cycle;
            stream_responses++;
          end
          if (rf_rsp_op !== want.op || rf_rsp_tag !== want.tag || rf_rsp_channel !== want.channel ||
              rf_rsp_last !== want.last || rf_rsp_lane_mask !== want.lane_mask) begin
            fail($sformatf("response op %0d tag %h channel %0d last %0d lanes %b, expected %0d %h %0d %0d %b",
                           rf_rsp_op, rf_rsp_tag, rf_rsp_channel, rf_rsp_last, rf_rsp_lane_mask, want.op, want.tag,
                           want.channel, want.last, want.lane_mask));
          end
          for (int i = 0; i < LANES; i++) begin
            logic [31:0] value;
            value = want.live[i] ? check_value[i] : 32'd0;
            if (rf_rsp_data[i*32 +: 32] !== value) begin
              fail($sformatf("response tag %h channel %0d lane %0d data %h, expected %h", want.tag, want.channel, i,
                             rf_rsp_data[i*32 +: 32], value));
            end
          end
        end
      end
      refresh_check();

      if (int'(dut.u_l1_request.count) > max_queue) begin
        max_queue = int'(dut.u_l1_request.count);
      end
      if (int'(dut.u_reorder_buffer.occupancy) > max_rob) begin
        max_rob = int'(dut.u_reorder_buffer.occupancy);
      end
    end
    cycle++;
  end

  // Drivers, between clock edges

  task automatic clear_model();
    tile_queue.delete();
    l1_expected.delete();
    l1_pending.delete();
    rsp_expected.delete();
    acks_left.delete();
    config_waiting = 1'b0;
    presenting = 1'b0;
    rob_credits = ROB_CREDITS;
    sdq_credits = SDQ_CREDITS;
    l1q_credits = L1Q_CREDITS;
    alloc_count = 0;
    sdq_next = 0;
    refresh_check();
  endtask

  always @(negedge clk) begin
    sdq_wr_valid <= 1'b0;
    sdq_wr_index <= 'x;
    sdq_wr_data <= 'x;
    a6_valid <= 1'b0;
    a6_info <= 'x;
    a6_lanes <= 'x;
    l1_rsp_valid <= 1'b0;
    l1_rsp_id <= 'x;
    l1_rsp_data <= 'x;
    l1_req_ready <= ($urandom_range(1, 100) <= l1_ready_percent);
    rf_rsp_ready <= ($urandom_range(1, 100) <= rf_ready_percent);

    if (reset_hold > 0) begin
      rst_n <= 1'b0;
      reset_hold--;
      first_after_reset = 1'b1;
      clear_model();
    end else begin
      rst_n <= 1'b1;

      // New request beat, with its store data written into the queue
      if (generate_count > 0 && tile_queue.size() < 6 && !config_waiting) begin
        int ready_cycle;
        ready_cycle = cycle + $urandom_range(1, 4);
        if (use_directed) begin
          use_directed = 1'b0;
        end else if (stream_mode || first_after_reset) begin
          stream_beat();
          ready_cycle = cycle;
          first_after_reset = 1'b0;
        end else begin
          random_beat();
        end
        if (beat_tiles[0].op == OP_STORE && sdq_credits == 0) begin
          beat_tiles.delete();
        end else begin
          if (beat_tiles[0].op == OP_STORE) begin
            sdq_wr_valid <= 1'b1;
            sdq_wr_index <= 6'(sdq_next);
            for (int i = 0; i < LANES; i++) begin
              sdq_wr_data[i*32 +: 32] <= beat_tiles[0].store_data[i];
            end
            sdq_credits--;
          end
          foreach (beat_tiles[t]) begin
            beat_tiles[t].first = (t == 0);
            beat_tiles[t].last = (t == beat_tiles.size() - 1);
            beat_tiles[t].sdq_index = 6'(sdq_next);
            beat_tiles[t].store_data = beat_tiles[0].store_data;
            beat_tiles[t].ready_cycle = ready_cycle;
            beat_tiles[t].beat = beat_count;
            tile_queue.push_back(beat_tiles[t]);
          end
          if (beat_tiles[0].op == OP_STORE) begin
            sdq_next = (sdq_next + 1) % SDQ_ENTRIES;
          end
          if (beat_tiles.size() > 1) begin
            split_count++;
          end
          expect_responses();
          refresh_check();
          beat_count++;
          generate_count--;
          config_waiting = config_changes && beat_tiles[0].op == OP_CONFIG;
        end
      end

      // Tile-beat into A6
      // A configuration that changes its descriptor waits until every earlier tile-beat has freed its entry.
      if (tile_queue.size() != 0 && tile_queue[0].ready_cycle <= cycle && rob_credits > 0 && l1q_credits > 0 &&
          $urandom_range(1, 100) <= issue_percent &&
          !(config_waiting && tile_queue[0].op == OP_CONFIG && rob_credits != ROB_CREDITS)) begin
        if (config_waiting && tile_queue[0].op == OP_CONFIG) begin
          change_descriptor(tile_queue[0].desc);
          config_waiting = 1'b0;
        end
        a6_valid <= 1'b1;
        a6_info.op <= tile_queue[0].op;
        a6_info.desc <= tile_queue[0].desc;
        a6_info.tag <= tile_queue[0].tag;
        a6_info.beat_lanes <= tile_queue[0].beat_lanes;
        a6_info.first_tile <= tile_queue[0].first;
        a6_info.last_tile <= tile_queue[0].last;
        a6_info.sdq_index <= tile_queue[0].op == OP_STORE ? tile_queue[0].sdq_index : 6'($urandom);
        a6_info.texel_base <= tile_queue[0].base;
        a6_lanes <= tile_queue[0].lanes;
      end

      // L1 response, held until taken
      if (!presenting) begin
        int due [$];
        due.delete();
        foreach (l1_pending[k]) begin
          if (l1_pending[k].due_cycle <= cycle) begin
            due.push_back(k);
          end
        end
        if (l1_in_order) begin
          if (l1_pending.size() != 0 && l1_pending[0].due_cycle <= cycle) begin
            presented = l1_pending[0];
            presenting = 1'b1;
          end
        end else if (due.size() != 0) begin
          presented = l1_pending[due[$urandom_range(0, due.size() - 1)]];
          presenting = 1'b1;
        end
      end
      if (presenting) begin
        l1_rsp_valid <= 1'b1;
        l1_rsp_id <= presented.id;
        for (int i = 0; i < SLOTS; i++) begin
          l1_rsp_data[i*32 +: 32] <= presented.data[i];
        end
      end
    end
  end

  // Descriptors
  task automatic change_descriptor(input logic [2:0] desc);
    descs[desc].format = 3'($urandom_range(0, 7));
    descs[desc].plane_pitch = {3'($urandom), $urandom};
    descs[desc].clear_texel = $urandom;
    descriptor_changes++;
  endtask

  task automatic random_descriptors();
    for (int d = 0; d < DESCRIPTORS; d++) begin
      descs[d] = '0;
      descs[d].format = 3'($urandom_range(0, 7));
      descs[d].plane_pitch = {3'($urandom), $urandom};
      descs[d].clear_texel = $urandom;
    end
    descs[0].format = FMT_R32;
    descs[1].plane_pitch = '1;
    descs[2].plane_pitch = '0;
  endtask

  // Core reset, as the L1 drops its outstanding requests
  task automatic apply_reset(input int length);
    @(posedge clk);
    #1;
    reset_hold = length;
    while (reset_hold > 0 || !rst_n) begin
      @(posedge clk);
    end
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while (generate_count > 0 || tile_queue.size() != 0 || rsp_expected.size() != 0 || l1_expected.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("traffic did not drain");
        break;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Directed tile-beats
  task automatic directed_tile(input logic [1:0] op, input logic [2:0] desc, input lane_res_t [LANES-1:0] lanes);
    tile_t tile;
    tile.op = op;
    tile.desc = desc;
    tile.tag = 12'($urandom);
    tile.beat_lanes = '1;
    tile.first = 1'b1;
    tile.last = 1'b1;
    tile.sdq_index = 6'(sdq_next);
    tile.base = random_base();
    tile.lanes = lanes;
    for (int i = 0; i < LANES; i++) begin
      tile.store_data[i] = $urandom;
    end
    beat_tiles.delete();
    beat_tiles.push_back(tile);
  endtask

  initial begin
    lane_res_t [LANES-1:0] lanes;
    logic [LANES-1:0] mask;
    random_descriptors();
    a6_valid = 1'b0;
    sdq_wr_valid = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_req_ready = 1'b0;
    rf_rsp_ready = 1'b0;
    apply_reset(4);
    repeat (2) @(posedge clk);

    // Same-fragment drop of a store: lanes 0, 1 and 3 share a word, as do 2 and 4
    for (int i = 0; i < LANES; i++) begin
      lanes[i] = '{valid: 1'b0, cleared: 1'b0, pixel: 3'd0, fragment: 3'd0};
    end
    lanes[0] = '{valid: 1'b1, cleared: 1'b0, pixel: 3'd1, fragment: 3'd2};
    lanes[1] = '{valid: 1'b1, cleared: 1'b0, pixel: 3'd1, fragment: 3'd2};
    lanes[2] = '{valid: 1'b1, cleared: 1'b0, pixel: 3'd3, fragment: 3'd0};
    lanes[3] = '{valid: 1'b1, cleared: 1'b0, pixel: 3'd1, fragment: 3'd2};
    lanes[4] = '{valid: 1'b1, cleared: 1'b0, pixel: 3'd3, fragment: 3'd0};
    lanes[5] = '{valid: 1'b1, cleared: 1'b0, pixel: 3'd3, fragment: 3'd1};
    @(posedge clk);
    #1;
    directed_tile(OP_STORE, 3'd3, lanes);
    mask = model_mask(beat_tiles[0]);
    if (mask != 8'b0011_1000) begin
      fail($sformatf("model drop mask %b", mask));
    end
    exact_latency = 1'b1;
    use_directed = 1'b1;
    generate_count = 1;
    drain(200);
    if (drop_count != 1) begin
      fail($sformatf("directed drop not seen, %0d drops", drop_count));
    end

    // Throughput stream of single-tile R32 loads, no backpressure and an in-order L1
    stream_mode = 1'b1;
    generate_count = 200;
    drain(2000);
    stream_mode = 1'b0;
    exact_latency = 1'b0;
    if (stream_responses != 200 || last_response_cycle - first_response_cycle != 199) begin
      fail($sformatf("stream of 200 loads answered over %0d cycles", last_response_cycle - first_response_cycle + 1));
    end

    // Random traffic with backpressure, out-of-order responses and descriptor changes
    config_changes = 1'b1;
    l1_in_order = 1'b0;
    l1_latency_min = 1;
    l1_latency_max = 40;
    l1_ready_percent = 70;
    rf_ready_percent = 70;
    issue_percent = 80;
    generate_count = 3000;
    drain(100000);

    // Heavy backpressure, so the L1 queue and the reorder buffer fill
    config_changes = 1'b0;
    l1_ready_percent = 20;
    rf_ready_percent = 30;
    issue_percent = 100;
    l1_latency_max = 120;
    generate_count = 1500;
    drain(100000);

    // Core reset in mid-traffic, then a tile-beat in the first cycle after the release
    l1_ready_percent = 60;
    rf_ready_percent = 60;
    l1_latency_max = 30;
    generate_count = 100000;
    repeat (300) @(posedge clk);
    generate_count = 1500;
    apply_reset(3);
    drain(100000);
    repeat (10) @(posedge clk);
    if (rob_credits != ROB_CREDITS || sdq_credits != SDQ_CREDITS || l1q_credits != L1Q_CREDITS) begin
      fail($sformatf("credits not returned: rob %0d sdq %0d l1q %0d", rob_credits, sdq_credits, l1q_credits));
    end
    if (l1_pending.size() != 0) begin
      fail("L1 responses left over");
    end

    $display("FIGURE tile_beats %0d", tile_count);
    $display("FIGURE request_beats %0d", beat_count);
    $display("FIGURE split_beats %0d", split_count);
    $display("FIGURE same_fragment_drops %0d", drop_count);
    $display("FIGURE cleared_lanes %0d", cleared_count);
    $display("FIGURE multi_channel_loads %0d", multi_channel_count);
    $display("FIGURE l1_requests %0d", request_count);
    $display("FIGURE l1_out_of_order %0d", out_of_order_count);
    $display("FIGURE responses %0d", response_count);
    $display("FIGURE max_l1_queue %0d", max_queue);
    $display("FIGURE max_rob %0d", max_rob);
    $display("FIGURE l1_stall_cycles %0d", l1_stall_cycles);
    $display("FIGURE rf_stall_cycles %0d", rf_stall_cycles);
    $display("FIGURE descriptor_changes %0d", descriptor_changes);
    $display("FIGURE stream_cycles_per_beat %0d/%0d", last_response_cycle - first_response_cycle + 1, stream_responses);
    if (errors != 0) begin
      $fatal(1, "back_end_tb failed with %0d errors", errors);
    end
    $display("back_end_tb passed");
    $finish;
  end

endmodule
