// Self-checking testbench of the multisample load-store unit
module mslsu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mslsu_pkg::*;
  import mslsu_ref_model_pkg::*;
  import mslsu_tb_pkg::*;

  // Clocks and resets
  real core_period = 1.176;
  real fabric_period = 1.0;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  // Design ports
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic rf_req_valid = 1'b0;
  logic rf_req_ready;
  logic [1:0] rf_req_op = '0;
  logic [2:0] rf_req_desc = '0;
  logic [1:0] rf_req_channel = '0;
  logic rf_req_last = 1'b0;
  logic [11:0] rf_req_tag = '0;
  logic [LANES-1:0] rf_req_lane_mask = '0;
  logic [LANES*16-1:0] rf_req_x = '0;
  logic [LANES*16-1:0] rf_req_y = '0;
  logic [LANES*11-1:0] rf_req_layer = '0;
  logic [LANES*3-1:0] rf_req_sample = '0;
  logic [LANES*32-1:0] rf_req_data = '0;

  logic rf_rsp_valid;
  logic rf_rsp_ready = 1'b0;
  logic [1:0] rf_rsp_op;
  logic [11:0] rf_rsp_tag;
  logic [1:0] rf_rsp_channel;
  logic rf_rsp_last;
  logic [LANES-1:0] rf_rsp_lane_mask;
  logic [LANES*32-1:0] rf_rsp_data;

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

  logic l2_req_valid;
  logic l2_req_ready;
  logic l2_req_write;
  logic [1:0] l2_req_id;
  logic [LINE_ADDR_BITS-1:0] l2_req_addr;
  logic [7:0] l2_req_mask;
  logic [LINE_BITS-1:0] l2_req_data;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic l2_rsp_write;
  logic [1:0] l2_rsp_id;
  logic [LINE_BITS-1:0] l2_rsp_data;

  mslsu dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .rf_rsp_valid(rf_rsp_valid),
    .rf_rsp_ready(rf_rsp_ready),
    .rf_rsp_op(rf_rsp_op),
    .rf_rsp_tag(rf_rsp_tag),
    .rf_rsp_channel(rf_rsp_channel),
    .rf_rsp_last(rf_rsp_last),
    .rf_rsp_lane_mask(rf_rsp_lane_mask),
    .rf_rsp_data(rf_rsp_data),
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
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_id(l2_req_id),
    .l2_req_addr(l2_req_addr),
    .l2_req_mask(l2_req_mask),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_write(l2_rsp_write),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_data(l2_rsp_data)
  );

  // Memories around the unit
  mslsu_l1_model l1 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .req_valid(l1_req_valid),
    .req_ready(l1_req_ready),
    .req_write(l1_req_write),
    .req_id(l1_req_id),
    .req_lane_mask(l1_req_lane_mask),
    .req_addr(l1_req_addr),
    .req_data(l1_req_data),
    .rsp_valid(l1_rsp_valid),
    .rsp_ready(l1_rsp_ready),
    .rsp_id(l1_rsp_id),
    .rsp_data(l1_rsp_data)
  );

  mslsu_l2_model l2 (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .core_rst_n(rst_core_n),
    .req_valid(l2_req_valid),
    .req_ready(l2_req_ready),
    .req_write(l2_req_write),
    .req_id(l2_req_id),
    .req_addr(l2_req_addr),
    .req_mask(l2_req_mask),
    .req_data(l2_req_data),
    .rsp_valid(l2_rsp_valid),
    .rsp_ready(l2_rsp_ready),
    .rsp_write(l2_rsp_write),
    .rsp_id(l2_rsp_id),
    .rsp_data(l2_rsp_data)
  );

  // Protocol on the design's output ports

  mslsu_handshake_check #(
    .WIDTH(2 + 12 + 2 + 1 + LANES + LANES * 32),
    .NAME("rf_rsp")
  ) rf_rsp_check (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(checks_armed),
    .valid(rf_rsp_valid),
    .ready(rf_rsp_ready),
    .payload({rf_rsp_op, rf_rsp_tag, rf_rsp_channel, rf_rsp_last, rf_rsp_lane_mask, rf_rsp_data})
  );

  mslsu_handshake_check #(
    .WIDTH(1 + 6 + SLOTS + SLOTS * WORD_ADDR_BITS + SLOTS * 32),
    .NAME("l1_req")
  ) l1_req_check (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .enable(checks_armed),
    .valid(l1_req_valid),
    .ready(l1_req_ready),
    .payload({l1_req_write, l1_req_id, l1_req_lane_mask, l1_req_addr, l1_req_data})
  );

  mslsu_handshake_check #(
    .WIDTH(1 + 2 + LINE_ADDR_BITS + 8 + LINE_BITS),
    .NAME("l2_req")
  ) l2_req_check (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .enable(checks_armed),
    .valid(l2_req_valid),
    .ready(l2_req_ready),
    .payload({l2_req_write, l2_req_id, l2_req_addr, l2_req_mask, l2_req_data})
  );

  // Run state
  string test_name = "workload";
  random_source rng;
  random_source rf_rng;
  surface_t surfaces [DESCRIPTORS];
  int tag_counter = 0;
  longint cycle_limit = 40000;

  // Register-file driver
  stimulus_t queue [$];
  stimulus_t current;
  bit presenting = 0;
  longint presented_cycle = 0;
  int idle_gap = 0;
  int request_stalls = 0;

  // Bookkeeping per accepted beat
  longint accept_cycle [longint];
  int instruction_of [longint];
  longint instruction_done [int];
  longint first_valid_of [longint];
  int qualify [longint];
  int accepted_beats = 0;

  // Stores accepted and not yet answered
  int stores_in_flight = 0;
  int most_stores_in_flight = 0;

  // L1 acknowledgements per beat, for the store responses
  int l1_requests_of [longint];
  int l1_acks_of [longint];
  longint beat_of_id [64];

  // Hit latency qualification
  bit clean = 0;
  int idle_cycles = 0;
  int max_latency = -1;
  int qualified = 0;
  int split_checked = 0;
  int max_split_excess = -99;

  // First L2 request after a release, by reset pin and condition
  real first_request_least [string];
  real first_request_most [string];
  int first_request_cases [string];
  string first_request_pin [string];

  // Conditions of the figures
  localparam string IDLE_FILL = "a fill for a load that misses, offered through the reset behind the two config beats of its descriptor, on an idle link";
  localparam string HELD_FILL = "a fill for a load that misses, offered through the reset behind the two config beats of its descriptor, an old fill held at the L2 until 40 fabric cycles after the release";
  localparam string SWEEP_FILL = "a fill for the first load or store behind a dropped load and two config beats, all offered through the reset after the sweep traffic";
  localparam string RESEND = "the resend of a transaction that the L2 took before the reset or that the reset cut on the port, the L2 ready from the first cycle after the release";

  // Check counts
  int responses_checked = 0;
  int l1_checked = 0;
  int lines_compared = 0;
  int words_compared = 0;
  int flushes_answered = 0;
  bit l1_waiting = 0;

  // Clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    #(core_period / 2.0);
    forever begin
      clk_core = ~clk_core;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.37;
    forever begin
      clk_fabric = ~clk_fabric;
      #(fabric_period / 2.0);
    end
  end

  task automatic core_step();
    @(posedge clk_core);
    #(core_period * 0.1);
  endtask

  task automatic core_steps(int count);
    repeat (count)
      core_step();
  endtask

  task automatic fabric_step();
    @(posedge clk_fabric);
    #(fabric_period * 0.1);
  endtask

  // Cycle counts move at the falling edge, so every rising-edge process reads one value
  always @(negedge clk_core)
    core_cycle++;

  always @(negedge clk_fabric)
    fabric_cycle++;

  // Driver: sample at the rising edge, drive at the falling edge
  always @(posedge clk_core) begin
    if (presenting && rf_req_valid === 1'b1 && rf_req_ready === 1'b1 && rst_core_n === 1'b1) begin
      beat_accepted(current, core_cycle == presented_cycle);
      presenting = 0;
      idle_gap = 0;
    end else if (!presenting) begin
      idle_gap++;
    end else if (rst_core_n === 1'b1 && rf_req_valid === 1'b1) begin
      request_stalls++;
    end
    if (!presenting && queue.size() > 0 && idle_gap >= queue[0].gap) begin
      current = queue.pop_front();
      presenting = 1;
      presented_cycle = core_cycle + 1;
    end
  end

  always @(negedge clk_core) begin
    rf_req_valid <= presenting;
    rf_req_op <= current.beat.op;
    rf_req_desc <= current.beat.desc;
    rf_req_channel <= current.beat.channel;
    rf_req_last <= current.beat.last;
    rf_req_tag <= current.beat.tag;
    rf_req_lane_mask <= current.beat.lane_mask;
    rf_req_x <= current.beat.x;
    rf_req_y <= current.beat.y;
    rf_req_layer <= current.beat.layer;
    rf_req_sample <= current.beat.sample;
    rf_req_data <= current.beat.data;
  end

  function automatic void beat_accepted(stimulus_t s, bit prompt);
    beat_summary_t summary;
    summary = model.accept(s.beat);
    accepted_beats++;
    accept_cycle[summary.beat] = core_cycle;
    l1_requests_of[summary.beat] = summary.l1_requests;
    l1_acks_of[summary.beat] = 0;
    if (s.instruction >= 0 && s.instruction_end)
      instruction_of[summary.beat] = s.instruction;
    if (summary.op == OP_STORE && !summary.absorbed) begin
      stores_in_flight++;
      if (stores_in_flight > most_stores_in_flight)
        most_stores_in_flight = stores_in_flight;
    end

    // A hit qualifies when nothing older holds the front end and no port pushes back
    if (!summary.absorbed && (summary.op == OP_LOAD || summary.op == OP_STORE)
        && summary.l1_requests > 0 && clean && prompt && summary.all_hits) begin
      if (!holds_front_end(summary))
        qualify[summary.beat] = 1;
      else if (summary.split && !summary.bank_pressure && !summary.multi_channel)
        qualify[summary.beat] = 2;
    end
    if (holds_front_end(summary))
      clean = 0;
  endfunction

  // Register-file responses in request order
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && rf_rsp_valid === 1'b1 && rf_rsp_ready === 1'b1)
      check_response();
  end

  always @(negedge clk_core) begin
    if (rf_rng != null)
      rf_rsp_ready <= rf_rng.chance(rf_rsp_ready_percent);
  end

  function automatic string lane_values(logic [LANES-1:0][31:0] data);
    string text;
    text = "";
    for (int lane = LANES - 1; lane >= 0; lane--)
      text = {text, $sformatf(" %08h", data[lane])};
    return text;
  endfunction

  function automatic void check_response();
    rf_response_t e;
    logic [LANES-1:0][31:0] seen;
    string message;
    if (model.responses.size() == 0) begin
      fail($sformatf("rf_rsp op %0d tag 0x%0h with no response expected", rf_rsp_op, rf_rsp_tag));
      return;
    end
    e = model.responses.pop_front();
    seen = rf_rsp_data;
    message = "";
    if (rf_rsp_op !== e.op)
      message = $sformatf("op %0d, expected %0d", rf_rsp_op, e.op);
    else if (rf_rsp_tag !== e.tag)
      message = $sformatf("tag 0x%0h, expected 0x%0h", rf_rsp_tag, e.tag);
    else if (rf_rsp_channel !== e.channel)
      message = $sformatf("channel %0d, expected %0d", rf_rsp_channel, e.channel);
    else if (rf_rsp_last !== e.last)
      message = $sformatf("last %0d, expected %0d", rf_rsp_last, e.last);
    else if (rf_rsp_lane_mask !== e.lane_mask)
      message = $sformatf("lane mask %02h, expected %02h", rf_rsp_lane_mask, e.lane_mask);
    else if (seen !== e.data)
      message = $sformatf("data (lane 7 first)%s, expected%s", lane_values(seen),
                          lane_values(e.data));
    if (message != "")
      fail($sformatf("rf_rsp of beat %0d (cycle %0d): %s", e.beat, core_cycle, message));
    if (e.op == OP_FLUSH) begin
      flushes_answered++;
      message = model.check_flush_done(e.beat);
      if (message != "")
        fail(message);
    end
    if (e.op == OP_STORE && l1_acks_of.exists(e.beat) && l1_acks_of[e.beat] < l1_requests_of[e.beat])
      fail($sformatf("store response of beat %0d after %0d of its %0d L1 writes were acknowledged",
                     e.beat, l1_acks_of[e.beat], l1_requests_of[e.beat]));
    if (e.last && instruction_of.exists(e.beat))
      instruction_done[instruction_of[e.beat]] = core_cycle;
    if (e.op == OP_STORE)
      stores_in_flight--;
    responses_checked++;
  endfunction

  // L1 requests in request order, with the hit latency of qualifying beats
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && l1_req_valid === 1'b1) begin
      if (!l1_waiting) begin
        l1_waiting = 1;
        note_first_valid();
      end
      if (l1_req_ready === 1'b1) begin
        check_l1_request();
        l1_waiting = 0;
      end
    end else begin
      l1_waiting = 0;
    end
  end

  function automatic void note_first_valid();
    l1_request_t e;
    int latency;
    if (model.l1_requests.size() == 0)
      return;
    e = model.l1_requests[0];
    if (!first_valid_of.exists(e.beat))
      first_valid_of[e.beat] = core_cycle;
    if (!qualify.exists(e.beat))
      return;
    latency = int'(core_cycle - accept_cycle[e.beat]);
    if (qualify[e.beat] == 1) begin
      qualified++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency > 8)
        fail($sformatf("hit latency %0d cycles for beat %0d, accepted in cycle %0d (limit 8)",
                       latency, e.beat, accept_cycle[e.beat]));
    end else begin
      split_checked++;
      if (latency - 8 - e.tile > max_split_excess)
        max_split_excess = latency - 8 - e.tile;
      if (latency > 8 + e.tile)
        fail($sformatf("tile %0d of split beat %0d reached the L1 port after %0d cycles (limit %0d)",
                       e.tile, e.beat, latency, 8 + e.tile));
    end
  endfunction

  function automatic void check_l1_request();
    l1_request_t e;
    string message;
    logic [WORD_ADDR_BITS-1:0] address;
    logic [31:0] data;
    if (model.l1_requests.size() == 0) begin
      fail($sformatf("L1 request id %0d with no request expected", l1_req_id));
      return;
    end
    e = model.l1_requests.pop_front();
    beat_of_id[l1_req_id] = e.beat;
    message = "";
    if (l1_req_write !== e.write)
      message = $sformatf("write %0d, expected %0d", l1_req_write, e.write);
    else if (l1_req_lane_mask !== e.lane_mask)
      message = $sformatf("lane mask %02h, expected %02h", l1_req_lane_mask, e.lane_mask);
    else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (e.lane_mask[slot] && message == "") begin
          address = l1_req_addr[slot*WORD_ADDR_BITS +: WORD_ADDR_BITS];
          data = l1_req_data[slot*32 +: 32];
          if (address !== e.addr[slot])
            message = $sformatf("slot %0d address 0x%0h, expected 0x%0h", slot, address,
                                e.addr[slot]);
          else if (data !== e.data[slot])
            message = $sformatf("slot %0d data %08h, expected %08h", slot, data, e.data[slot]);
        end
      end
    end
    if (message != "")
      fail($sformatf("L1 request of beat %0d tile %0d/%0d line 0x%0h (cycle %0d): %s", e.beat,
                     e.tile, e.tiles, e.line, core_cycle, message));
    l1_checked++;
  endfunction

  // L1 acknowledgements, counted against the beat that used the id
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && l1_rsp_valid === 1'b1 && l1_rsp_ready === 1'b1)
      if (l1_acks_of.exists(beat_of_id[l1_rsp_id]))
        l1_acks_of[beat_of_id[l1_rsp_id]]++;
  end

  // Qualification ends with any push-back and starts again once the unit has drained
  always @(posedge clk_core) begin
    if (model != null) begin
      if (model.responses.size() > 0 || model.l1_requests.size() > 0 || l1.outstanding > 0)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles >= 4) begin
        clean = 1;
        model.note_drained();
      end
      if (rf_rsp_ready !== 1'b1 || l1_req_ready !== 1'b1 || l1_late || rst_core_n !== 1'b1) begin
        clean = 0;
        idle_cycles = 0;
        qualify.delete();
        l1_late = 0;
      end
    end
  end

  // No transfer in reset, and no unknown control output once reset has acted
  always @(posedge clk_core) begin
    if (checks_armed) begin
      if ($isunknown({rf_req_ready, rf_rsp_valid, l1_req_valid, l1_rsp_ready}))
        fail("a core-side valid or ready output is unknown");
      if (rst_core_n === 1'b0) begin
        if (rf_req_ready !== 1'b0)
          fail("rf_req_ready is high in core reset");
        if (rf_rsp_valid !== 1'b0)
          fail("rf_rsp_valid is high in core reset");
        if (l1_req_valid !== 1'b0)
          fail("l1_req_valid is high in core reset");
        if (l1_rsp_ready !== 1'b0)
          fail("l1_rsp_ready is high in core reset");
      end
    end
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge clk_fabric) begin
    if (checks_armed) begin
      if ($isunknown({l2_req_valid, l2_rsp_ready}))
        fail("a fabric-side valid or ready output is unknown");
      if (rst_fabric_n === 1'b0) begin
        if (l2_req_valid !== 1'b0)
          fail("l2_req_valid is high in fabric reset");
        if (l2_rsp_ready !== 1'b0)
          fail("l2_rsp_ready is high in fabric reset");
      end
    end
  end

  // Stimulus helpers
  function automatic logic [11:0] next_tag();
    tag_counter++;
    return 12'(tag_counter);
  endfunction

  task automatic send(request_beat_t beat, int gap = 0, int instruction = -1,
                      bit instruction_end = 0);
    stimulus_t s;
    s.beat = beat;
    s.gap = gap;
    s.instruction = instruction;
    s.instruction_end = instruction_end;
    queue.push_back(s);
  endtask

  task automatic send_config_words(int desc, int channel, logic [LANES-1:0] lane_mask,
                                   logic [LANES-1:0][31:0] data, int gap = 0);
    request_beat_t b;
    b = empty_beat(OP_CONFIG, desc, next_tag());
    b.channel = 2'(channel);
    b.lane_mask = lane_mask;
    b.data = data;
    for (int lane = 0; lane < LANES; lane++) begin
      b.x[lane] = 16'(rng.range(0, 65535));
      b.sample[lane] = 3'(rng.range(0, 7));
    end
    send(b, gap);
  endtask

  task automatic configure(int desc, surface_t s, int gap = 0);
    logic [DESCRIPTOR_WORDS-1:0][31:0] w;
    logic [LANES-1:0][31:0] data;
    w = surface_words(s);
    surfaces[desc] = s;
    for (int lane = 0; lane < LANES; lane++)
      data[lane] = w[lane];
    send_config_words(desc, 0, 8'hFF, data, gap);
    data = '0;
    for (int lane = 0; lane < DESCRIPTOR_WORDS - LANES; lane++)
      data[lane] = w[LANES + lane];
    send_config_words(desc, 1, 8'h0F, data);
  endtask

  function automatic void add_surface_image(surface_t s, int style);
    memory_image::add_region(s.mask_base, surface_lines(s), style, 1 << s.fragments_log2,
                             1 << s.samples_log2);
  endfunction

  // Memory image and descriptor of a surface
  task automatic set_up_surface(int desc, surface_t s, int style);
    add_surface_image(s, style);
    configure(desc, s);
  endtask

  // Value of one lane and channel of a store
  function automatic logic [31:0] store_value(int mode, int lane, int channel, int index);
    case (mode)
      1: return edge_value(index * 11 + lane * 5 + channel * 3);
      2: return rng.word();
      default: return random_value(rng);
    endcase
  endfunction

  // A store is one beat per channel sent, with the last flag on the final one
  task automatic send_store(request_beat_t lanes, int channels_sent, int mode, int gap = 0,
                            int instruction = -1, bit instruction_end = 0);
    request_beat_t b;
    int index;
    index = rng.range(0, 47);
    for (int channel = 0; channel < channels_sent; channel++) begin
      b = lanes;
      b.op = OP_STORE;
      b.channel = 2'(channel);
      b.last = (channel == channels_sent - 1);
      for (int lane = 0; lane < LANES; lane++)
        b.data[lane] = store_value(mode, lane, channel, index);
      send(b, (channel == 0) ? gap : 0, instruction, instruction_end && b.last);
    end
  endtask

  function automatic int channels_of(int desc);
    return format_channels(surfaces[desc].format);
  endfunction

  function automatic int random_sample(int desc);
    return rng.range(0, (1 << surfaces[desc].samples_log2) - 1);
  endfunction

  // Eight lanes on the eight pixels of one tile, in a random lane order
  function automatic request_beat_t tile_beat(logic [1:0] op, int desc, int tile_x, int tile_y,
                                              int layer);
    request_beat_t b;
    int pixel [LANES];
    int swap;
    int held;
    b = empty_beat(op, desc, next_tag());
    for (int lane = 0; lane < LANES; lane++)
      pixel[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      swap = rng.range(0, lane);
      held = pixel[lane];
      pixel[lane] = pixel[swap];
      pixel[swap] = held;
    end
    for (int lane = 0; lane < LANES; lane++)
      set_tile_lane(b, lane, tile_x, tile_y, layer, pixel[lane], random_sample(desc));
    return b;
  endfunction

  // Draws in a fixed order, because simulators order the arguments of one call differently
  function automatic logic [1:0] pick_op(int store_percent);
    return rng.chance(store_percent) ? OP_STORE : OP_LOAD;
  endfunction

  function automatic request_beat_t random_tile_beat(logic [1:0] op, int desc, int last_x,
                                                     int last_y, int last_layer);
    int tile_x;
    int tile_y;
    int layer;
    tile_x = rng.range(0, last_x);
    tile_y = rng.range(0, last_y);
    layer = rng.range(0, last_layer);
    return tile_beat(op, desc, tile_x, tile_y, layer);
  endfunction

  // Eight lanes on one pixel
  function automatic request_beat_t pixel_beat(logic [1:0] op, int desc, int tile_x, int tile_y,
                                               int layer, int pixel, bit distinct);
    request_beat_t b;
    int samples;
    int first;
    samples = 1 << surfaces[desc].samples_log2;
    first = rng.range(0, 7);
    b = empty_beat(op, desc, next_tag());
    for (int lane = 0; lane < LANES; lane++)
      set_tile_lane(b, lane, tile_x, tile_y, layer, pixel,
                    distinct ? (first + lane) % samples : rng.range(0, samples - 1));
    return b;
  endfunction

  // Lanes spread over a few pixels of one tile, to make samples collide
  function automatic request_beat_t crowded_beat(logic [1:0] op, int desc, int tile_x, int tile_y,
                                                 int layer);
    request_beat_t b;
    int pixels [2];
    int pixel;
    pixels[0] = rng.range(0, 7);
    pixels[1] = rng.range(0, 7);
    b = empty_beat(op, desc, next_tag());
    for (int lane = 0; lane < LANES; lane++) begin
      pixel = pixels[rng.range(0, 1)];
      set_tile_lane(b, lane, tile_x, tile_y, layer, pixel,
                    rng.range(0, 7) % (1 << surfaces[desc].samples_log2));
    end
    return b;
  endfunction

  // Lanes over several tiles around a corner of the surface
  function automatic request_beat_t spread_beat(logic [1:0] op, int desc, int tiles, int layer_span);
    request_beat_t b;
    surface_t s;
    int tile_x [8];
    int tile_y [8];
    int layer [8];
    int pick;
    int pixel;
    s = surfaces[desc];
    b = empty_beat(op, desc, next_tag());
    for (int t = 0; t < tiles; t++) begin
      tile_x[t] = rng.range(0, surface_tiles_x(s) - 1);
      tile_y[t] = rng.range(0, surface_tiles_y(s) - 1);
      layer[t] = rng.range(0, layer_span - 1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pick = (lane < tiles) ? lane : rng.range(0, tiles - 1);
      pixel = rng.range(0, 7);
      set_tile_lane(b, lane, tile_x[pick], tile_y[pick], layer[pick], pixel, random_sample(desc));
    end
    return b;
  endfunction

  // Out-of-range lanes and masked lanes
  function automatic void roughen(ref request_beat_t b, input int desc, int percent);
    surface_t s;
    s = surfaces[desc];
    for (int lane = 0; lane < LANES; lane++) begin
      if (rng.chance(percent)) begin
        case (rng.range(0, 5))
          0: b.x[lane] = 16'(s.width + rng.range(0, 9));
          1: b.y[lane] = 16'(s.height + rng.range(0, 5));
          2: b.layer[lane] = 11'(s.layers + rng.range(0, 2));
          3: b.sample[lane] = 3'(rng.range(1 << s.samples_log2, 8));
          4: b.lane_mask[lane] = 1'b0;
          default: b.x[lane] = 16'(65535 - rng.range(0, 3));
        endcase
      end
    end
  endfunction

  // Waiting
  function automatic bit unit_busy();
    return queue.size() > 0 || presenting || model.responses.size() > 0
           || model.l1_requests.size() > 0 || l1.outstanding > 0;
  endfunction

  // A step of the reset sweeps: the L2 stops until the port has held a request this long
  task automatic wait_l2_stalled(string name, int cycles);
    int held;
    int waited;
    held = 0;
    waited = 0;
    while (held < cycles) begin
      fabric_step();
      held = (l2_req_valid === 1'b1) ? held + 1 : 0;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: no L2 request waited at the stopped port", name));
        end_run();
      end
    end
  endtask

  task automatic wait_l2_response(string name, bit write);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!(l2_rsp_valid === 1'b1 && l2_rsp_ready === 1'b1 && l2_rsp_write === write)
               && waited < 4000);
    if (waited >= 4000) begin
      fail($sformatf("%s: no L2 %s response within 4000 fabric cycles", name,
                     write ? "write-back" : "fill"));
      end_run();
    end
  endtask

  // Traffic ahead of a reset of the sweeps: dirty lines, then a flush and loads behind it. Kind 0
  // stops the L2 until a request has waited 100 cycles at its port, so the request FIFO is full
  // behind it. Kinds 1 and 2 let the L2 answer after 16 to 40 cycles and return at the first
  // write-back response or fill response, so requests and responses are crossing while others
  // wait at the L2.
  string sweep_kinds [3] = '{"L2 stopped", "after a write-back response", "after a fill response"};

  task automatic sweep_traffic(string name, int kind, int first_desc, int last_desc);
    int desc;
    set_ports(100, 100, 4, 20, 0, 100, 2, 12, 0);
    for (int i = 0; i < 16; i++) begin
      desc = rng.range(first_desc, last_desc);
      send_store(random_tile_beat(OP_STORE, desc, 7, 7, 1), 1, 0);
    end
    wait_idle();
    if (kind == 0)
      l2_ready_percent = 0;
    else
      set_ports(100, 100, 4, 20, 0, 100, 16, 40, 0);
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    for (int i = 0; i < 6; i++) begin
      desc = rng.range(first_desc, last_desc);
      send(random_tile_beat(OP_LOAD, desc, 7, 7, 1));
    end
    if (kind == 0)
      wait_l2_stalled(name, 100);
    else
      wait_l2_response(name, kind == 1);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (unit_busy()) begin
      core_step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d beats to send, %0d responses and %0d L1 requests expected, %0d L1 and %0d L2 outstanding",
                       limit, queue.size() + presenting, model.responses.size(),
                       model.l1_requests.size(), l1.outstanding, l2.outstanding));
        end_run();
      end
    end
  endtask

  task automatic wait_queue(int depth);
    int waited;
    waited = 0;
    while (queue.size() > depth) begin
      core_step();
      waited++;
      if (waited > 20000) begin
        fail("no progress: the request port stopped taking beats");
        end_run();
      end
    end
  endtask

  task automatic wait_fabric_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 16) begin
      fabric_step();
      if (l2.outstanding == 0 && l2_req_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // End of a run: flush, then every line in the L2 must hold the model's content
  task automatic flush_and_compare();
    line_t value;
    wait_idle();
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_idle();
    wait_fabric_quiet();
    foreach (model.versions[line]) begin
      if (model.unknown.exists(line))
        continue;
      if (l2_memory.exists(line))
        value = l2_memory[line];
      else
        value = memory_image::initial_line(line);
      if (value !== model.lines[line])
        fail($sformatf("after the flush, L2 line 0x%0h differs from the model", line));
      lines_compared++;
    end
    foreach (model.memory[address]) begin
      if (!l1_memory.exists(address) || l1_memory[address] !== model.memory[address])
        fail($sformatf("L1 word 0x%0h differs from the model", address));
      words_compared++;
    end
  endtask

  // First-request figure of one reset
  function automatic void note_first_request(string pin, string condition, string name, real delay);
    if (!first_request_cases.exists(condition)) begin
      first_request_cases[condition] = 0;
      first_request_least[condition] = delay;
      first_request_most[condition] = delay;
      first_request_pin[condition] = pin;
    end
    first_request_cases[condition]++;
    if (delay < first_request_least[condition])
      first_request_least[condition] = delay;
    if (delay > first_request_most[condition])
      first_request_most[condition] = delay;
    $display("SUMMARY first L2 request after %s rises: %0.3f ns, case %0d, %s", pin, delay,
             first_request_cases[condition], name);
  endfunction

  task automatic end_run();
    $display("SUMMARY test %s: %0d beats accepted, %0d responses and %0d L1 requests checked",
             test_name, accepted_beats, responses_checked, l1_checked);
    $display("SUMMARY %0d L2 fills and %0d write-backs, %0d lines and %0d words compared at the end",
             l2.fills, l2.write_backs, lines_compared, words_compared);
    $display("SUMMARY %0d L2 requests checked for id order, content and pixel mask, %0d of them resends and %0d held over a core reset",
             l2.transfers, l2.resends, l2.old_requests);
    $display("SUMMARY %0d core cycles, the request port held a beat back in %0d of them",
             core_cycle, request_stalls);
    if (split_checked > 0)
      $display("SUMMARY %0d split tiles checked against their rule, latency less limit at most %0d",
               split_checked, max_split_excess);
    if (qualified > 0) begin
      $display("SUMMARY %0d qualifying hits", qualified);
      $display("FIGURE hit_latency_cycles %0d", max_latency);
    end
    foreach (first_request_cases[condition])
      $display("SUMMARY first L2 request after %s rises: %0.3f to %0.3f ns over %0d resets, %s",
               first_request_pin[condition], first_request_least[condition],
               first_request_most[condition], first_request_cases[condition], condition);
    if (errors == 0 && responses_checked == 0)
      fail("the run checked no response");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first error: %s", failure_summary);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Reset of both domains at power-on
  task automatic power_on_reset();
    #0.2;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (2)
      @(posedge clk_core);
    checks_armed = 1;
    repeat (6)
      @(posedge clk_core);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    core_steps(4);
  endtask

  // Register-file port settings of the L1 and L2 models
  task automatic set_ports(int rf_ready, int l1_ready, int l1_min, int l1_max, int l1_gap,
                           int l2_ready, int l2_min, int l2_max, int l2_gap);
    rf_rsp_ready_percent = rf_ready;
    l1_ready_percent = l1_ready;
    l1_delay_min = l1_min;
    l1_delay_max = l1_max;
    l1_gap_percent = l1_gap;
    l2_ready_percent = l2_ready;
    l2_delay_min = l2_min;
    l2_delay_max = l2_max;
    l2_gap_percent = l2_gap;
  endtask

  // Tile orders that alternate banks
  int path_x [4];
  int path_y [4];

  function automatic void footprint_path(int shape, int origin_x, int origin_y, int previous_bank,
                                         int desc);
    int cycle_x [4];
    int cycle_y [4];
    int start;
    int step;
    for (int k = 0; k < 4; k++) begin
      case (shape)
        0: begin
          cycle_x[k] = origin_x + ((k == 1 || k == 2) ? 1 : 0);
          cycle_y[k] = origin_y + ((k >= 2) ? 1 : 0);
        end
        1: begin
          cycle_x[k] = origin_x + k;
          cycle_y[k] = origin_y;
        end
        default: begin
          cycle_x[k] = origin_x;
          cycle_y[k] = origin_y + k;
        end
      endcase
    end
    if (shape == 0) begin
      start = rng.range(0, 3);
      step = rng.chance(50) ? 1 : 3;
      if (surface_bank(surfaces[desc], cycle_x[start], cycle_y[start], 0) == previous_bank)
        start = (start + 1) % 4;
      for (int k = 0; k < 4; k++) begin
        path_x[k] = cycle_x[(start + k * step) % 4];
        path_y[k] = cycle_y[(start + k * step) % 4];
      end
    end else begin
      start = (surface_bank(surfaces[desc], cycle_x[0], cycle_y[0], 0) == previous_bank) ? 3 : 0;
      for (int k = 0; k < 4; k++) begin
        path_x[k] = cycle_x[(start == 0) ? k : 3 - k];
        path_y[k] = cycle_y[(start == 0) ? k : 3 - k];
      end
    end
  endfunction

  task automatic warm_lines(int desc);
    surface_t s;
    s = surfaces[desc];
    for (int layer = 0; layer < s.layers; layer++)
      for (int tile_y = 0; tile_y < surface_tiles_y(s); tile_y++)
        for (int tile_x = 0; tile_x < surface_tiles_x(s); tile_x++)
          send(tile_beat(OP_LOAD, desc, tile_x, tile_y, layer));
  endtask

  // Ports without push-back, then every mask line of descriptors first to last into the cache
  task automatic warm_up(int first, int last, int l1_delay_max, int l2_delay_max);
    set_ports(100, 100, 1, l1_delay_max, 0, 100, 1, l2_delay_max, 0);
    for (int desc = first; desc <= last; desc++)
      warm_lines(desc);
  endtask

  function automatic request_beat_t with_sample(request_beat_t b, int sample);
    request_beat_t result;
    result = b;
    for (int lane = 0; lane < LANES; lane++)
      result.sample[lane] = 3'(sample);
    return result;
  endfunction

  function automatic request_beat_t load_of(request_beat_t b);
    request_beat_t result;
    result = b;
    result.op = OP_LOAD;
    result.tag = next_tag();
    result.channel = 2'd0;
    result.last = 1'b1;
    result.data = '0;
    return result;
  endfunction

  // Beat interval at the L1 port over beats first .. first + count - 1
  function automatic real l1_interval(longint first, int count);
    if (!first_valid_of.exists(first) || !first_valid_of.exists(first + count - 1)) begin
      fail($sformatf("beats %0d to %0d never all reached the L1 port", first, first + count - 1));
      return 0.0;
    end
    return real'(first_valid_of[first + count - 1] - first_valid_of[first]) / real'(count - 1);
  endfunction

  // Instruction streams start on a resident surface with the unit drained. A stream is queued
  // whole, so the request port sees no gap. The L1 answers every beat after a fixed delay,
  // because at a beat a cycle its response port has no spare slot, and random delays would add
  // their own queueing to the interval.
  task automatic start_instruction_streams(int desc, surface_t s, int style);
    set_up_surface(desc, s, style);
    warm_up(desc, desc, 4, 4);
    wait_idle();
    core_steps(8);
    set_ports(100, 100, 4, 4, 0, 100, 1, 4, 0);
  endtask

  // Single-channel 32-lane instructions on metadata hits, one tile per beat
  task automatic run_workload();
    surface_t s;
    int instructions;
    int previous_bank;
    int kind;
    int shape;
    int tile_x;
    int tile_y;
    int pixel;
    int first;
    int last;
    real interval;
    request_beat_t b;
    logic [1:0] op;

    s = make_surface(FMT_R32, 3, 3, 32, 16, 1, 35'h1000, 35'h4_0000, 32'h3F80_0000);
    start_instruction_streams(0, s, memory_image::SPARSE);
    instructions = 120;
    previous_bank = -1;
    for (int instruction = 0; instruction < instructions; instruction++) begin
      kind = rng.range(0, 9);
      if (kind < 2) begin
        do begin
          tile_x = rng.range(0, surface_tiles_x(s) - 1);
          tile_y = rng.range(0, surface_tiles_y(s) - 1);
        end while (surface_bank(s, tile_x, tile_y, 0) == previous_bank);
        pixel = rng.range(0, 7);
        for (int k = 0; k < 4; k++)
          send_store(pixel_beat(OP_STORE, 0, tile_x, tile_y, 0, pixel, k == 0), 1, 2, 0,
                     instruction, k == 3);
        previous_bank = surface_bank(s, tile_x, tile_y, 0);
      end else begin
        shape = kind % 3;
        tile_x = rng.range(0, surface_tiles_x(s) - ((shape == 1) ? 4 : (shape == 0) ? 2 : 1));
        tile_y = rng.range(0, surface_tiles_y(s) - ((shape == 2) ? 4 : (shape == 0) ? 2 : 1));
        footprint_path(shape, tile_x, tile_y, previous_bank, 0);
        op = (kind < 6) ? OP_LOAD : OP_STORE;
        for (int k = 0; k < 4; k++) begin
          b = tile_beat(op, 0, path_x[k], path_y[k], 0);
          if (op == OP_STORE)
            send_store(b, 1, 2, 0, instruction, k == 3);
          else
            send(b, 0, instruction, k == 3);
        end
        previous_bank = surface_bank(s, path_x[3], path_y[3], 0);
      end
    end
    wait_idle();

    // Mean completion interval with the first and last ten instructions left out
    first = 10;
    last = instructions - 11;
    if (!instruction_done.exists(first) || !instruction_done.exists(last)) begin
      fail("the workload instructions did not all complete");
    end else begin
      interval = real'(instruction_done[last] - instruction_done[first]) / real'(last - first);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE instruction_interval_cycles %0.3f", interval);
      if (interval * real'(LANES) / 32.0 > 1.0)
        fail($sformatf("instruction interval %0.3f cycles, above %0d", interval, 32 / LANES));
    end
    if (qualified < instructions * 3)
      fail($sformatf("only %0d of %0d workload beats qualified as hits", qualified,
                     instructions * 4));
    flush_and_compare();
    footprint_rates();
    flush_and_compare();
  endtask

  // One instruction of four store beats over the tiles of a group in row order, banks 0, 1, 1, 0
  task automatic footprint_instruction(int desc, int group, int sample, int instruction);
    surface_t s;
    int tile_x;
    int tile_y;
    s = surfaces[desc];
    for (int k = 0; k < 4; k++) begin
      tile_x = (group % int'(s.groups_per_row)) * 2 + k % 2;
      tile_y = (group / int'(s.groups_per_row)) * 2 + k / 2;
      send_store(with_sample(tile_beat(OP_STORE, desc, tile_x, tile_y, 0), sample), 1, 2, 0,
                 instruction, k == 3);
    end
  endtask

  // Completion interval of instructions first .. first + count - 1, the first and last four left out
  function automatic real stream_interval(string name, int first, int count, int fills_before);
    real interval;
    if (l2.fills != fills_before)
      fail($sformatf("%s: %0d mask lines missed in the cache", name, l2.fills - fills_before));
    if (!instruction_done.exists(first + 4) || !instruction_done.exists(first + count - 5)) begin
      fail($sformatf("%s: the instructions did not all complete", name));
      return 0.0;
    end
    interval = real'(instruction_done[first + count - 5] - instruction_done[first + 4])
               / real'(count - 9);
    $display("FIGURE %s %0.3f", name, interval);
    if (interval * real'(LANES) / 32.0 > 1.0)
      fail($sformatf("%s: %0.3f cycles an instruction, above %0d", name, interval, 32 / LANES));
    return interval;
  endfunction

  // Single-channel 32-lane stores on resident lines of a cleared surface, queued back to back:
  // first writes over 2 x 2 footprints, rewrites of those lines with a new group each instruction
  // and with the same group again, and stores to one pixel. Every footprint store changes all
  // eight pixels of its line, because each writes a sample that no store has written yet.
  task automatic footprint_rates();
    surface_t s;
    real interval;
    int first;
    int tile;
    int fills;

    s = make_surface(FMT_R32, 3, 3, 64, 32, 1, 35'h1400, 35'h4_8000, 32'h0);
    start_instruction_streams(1, s, memory_image::CLEARED);

    first = 1000;
    fills = l2.fills;
    for (int group = 0; group < 32; group++)
      footprint_instruction(1, group, 0, first + group);
    wait_idle();
    interval = stream_interval("footprint_first_write_interval_cycles", first, 32, fills);

    first = 2000;
    fills = l2.fills;
    for (int group = 0; group < 32; group++)
      footprint_instruction(1, group, 1, first + group);
    wait_idle();
    interval = stream_interval("footprint_rewrite_interval_cycles", first, 32, fills);

    first = 3000;
    fills = l2.fills;
    for (int group = 0; group < 8; group++)
      for (int sample = 2; sample < 8; sample++)
        footprint_instruction(1, group, sample, first + group * 6 + sample - 2);
    wait_idle();
    interval = stream_interval("footprint_same_group_interval_cycles", first, 48, fills);

    // Four beats on one pixel of a tile, the first on eight new samples
    first = 4000;
    fills = l2.fills;
    for (int instruction = 0; instruction < 32; instruction++) begin
      tile = 128 + instruction * 3;
      for (int k = 0; k < 4; k++)
        send_store(pixel_beat(OP_STORE, 1, tile % 16, tile / 16, 0, rng.range(0, 7), k == 0), 1, 2,
                   0, first + instruction, k == 3);
    end
    wait_idle();
    interval = stream_interval("one_pixel_store_interval_cycles", first, 32, fills);
  endtask

  // Directed sequences
  // Each store writes one lane to a sample of its tile that no store has written yet, pixel by
  // pixel, so every store changes its line. A load reads up to eight of the tile's latest samples.
  surface_t directed;
  int directed_desc;
  int written_count [int];
  int sequence_tiles [$];
  int sequence_offsets [$];
  int sequence_cycle;
  longint sequence_first;
  int tile_cursor [2];

  function automatic int tile_x_of(int tile);
    return tile % surface_tiles_x(directed);
  endfunction

  function automatic int tile_y_of(int tile);
    return tile / surface_tiles_x(directed);
  endfunction

  // Next tile of a bank, in turn over the surface
  function automatic int bank_tile(int bank);
    int count;
    int tile;
    count = surface_tiles_x(directed) * surface_tiles_y(directed);
    do begin
      tile = tile_cursor[bank] % count;
      tile_cursor[bank]++;
    end while (surface_bank(directed, tile_x_of(tile), tile_y_of(tile), 0) != bank);
    return tile;
  endfunction

  function automatic request_beat_t directed_store(int tile);
    request_beat_t b;
    int count;
    count = written_count.exists(tile) ? written_count[tile] : 0;
    if (count >= 64)
      fail($sformatf("directed tile %0d has no unwritten sample left", tile));
    written_count[tile] = count + 1;
    b = empty_beat(OP_STORE, directed_desc, next_tag());
    set_tile_lane(b, rng.range(0, LANES - 1), tile_x_of(tile), tile_y_of(tile), 0, (count / 8) % 8,
                  count % 8);
    return b;
  endfunction

  function automatic request_beat_t directed_load(int tile, int newest);
    request_beat_t b;
    int count;
    b = empty_beat(OP_LOAD, directed_desc, next_tag());
    count = newest;
    for (int lane = 0; lane < LANES; lane++) begin
      if (count > 0) begin
        count--;
        set_tile_lane(b, lane, tile_x_of(tile), tile_y_of(tile), 0, count / 8, count % 8);
      end else begin
        set_tile_lane(b, lane, tile_x_of(tile), tile_y_of(tile), 0, rng.range(0, 7),
                      rng.range(0, 7));
      end
    end
    return b;
  endfunction

  // Beats go out at fixed cycles counted from the first beat of the sequence
  task automatic sequence_start();
    wait_idle();
    core_steps(8);
    sequence_first = model.next_beat;
    sequence_cycle = -1;
    sequence_offsets.delete();
    sequence_tiles.delete();
  endtask

  task automatic sequence_send(request_beat_t b, int cycle);
    int gap;
    gap = (sequence_cycle < 0) ? 0 : cycle - sequence_cycle - 1;
    if (b.op == OP_STORE)
      send_store(b, 1, 2, gap);
    else
      send(b, gap);
    sequence_offsets.push_back(cycle);
    sequence_cycle = cycle;
  endtask

  task automatic store_at(int tile, int cycle);
    bit listed;
    sequence_send(directed_store(tile), cycle);
    listed = 0;
    foreach (sequence_tiles[i])
      listed |= sequence_tiles[i] == tile;
    if (!listed)
      sequence_tiles.push_back(tile);
  endtask

  task automatic load_at(int tile, int cycle);
    sequence_send(directed_load(tile, written_count.exists(tile) ? written_count[tile] : 0), cycle);
  endtask

  task automatic flush_at(int cycle);
    sequence_send(empty_beat(OP_FLUSH, 0, next_tag()), cycle);
  endtask

  // From eight cycles after the last beat, every sample written so far in each stored tile is read
  // back, then the beats must have been taken at their planned cycles
  task automatic sequence_end(string name, bit exact);
    int count;
    int gap;
    gap = 8;
    foreach (sequence_tiles[i]) begin
      count = written_count[sequence_tiles[i]];
      for (int newest = count; newest > 0; newest -= LANES) begin
        send(directed_load(sequence_tiles[i], newest), gap);
        gap = 0;
      end
    end
    wait_idle();
    if (exact)
      foreach (sequence_offsets[i])
        if (accept_cycle[sequence_first + i] - accept_cycle[sequence_first]
            != longint'(sequence_offsets[i] - sequence_offsets[0]))
          fail($sformatf("%s: beat %0d taken %0d cycles after the first, planned %0d", name, i,
                         accept_cycle[sequence_first + i] - accept_cycle[sequence_first],
                         sequence_offsets[i] - sequence_offsets[0]));
    $display("SUMMARY sequence %s: %0d beats from cycle %0d", name, sequence_offsets.size(),
             accept_cycle[sequence_first]);
  endtask

  // Every line the model knows must be in the L2 at once, as after a flush response
  function automatic void compare_l2_now(string name);
    line_t value;
    foreach (model.versions[line]) begin
      if (model.unknown.exists(line))
        continue;
      if (l2_memory.exists(line))
        value = l2_memory[line];
      else
        value = memory_image::initial_line(line);
      if (value !== model.lines[line])
        fail($sformatf("%s: L2 line 0x%0h differs from the model at the flush response (cycle %0d)",
                       name, line, core_cycle));
    end
  endfunction

  task automatic wait_flush_response(string name);
    int answered;
    int waited;
    answered = flushes_answered;
    waited = 0;
    while (flushes_answered == answered) begin
      core_step();
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: no flush response", name));
        end_run();
      end
    end
  endtask

  // Sequences of the pipeline model's counterexamples, and the write-buffer hold, bypass, drain and
  // replay cases, on resident tiles. A and B are in bank 0, D in bank 1, T0 to T4 in bank 0 and T5
  // in bank 1.
  task automatic pipeline_sequences(int desc, surface_t resident, surface_t absent, int absent_desc);
    int a;
    int b;
    int d;
    int t [6];
    int h [8];
    int n [3];
    int absent_cursor;
    int z;

    directed = resident;
    directed_desc = desc;
    set_up_surface(desc, resident, memory_image::CLEARED);
    set_up_surface(absent_desc, absent, memory_image::SPARSE);
    warm_lines(desc);

    // Hold rule: rewriting stores over eight bank-0 lines, back to back and at one every two cycles
    for (int gap = 0; gap < 2; gap++) begin
      sequence_start();
      for (int k = 0; k < 8; k++)
        h[k] = bank_tile(0);
      for (int i = 0; i < 24; i++)
        store_at(h[i % 8], i * (gap + 1));
      sequence_end(gap == 0 ? "hold rule, stores back to back" : "hold rule, a store every two cycles",
                   0);
    end

    // Drain skips pinned entries (model sequence 1)
    sequence_start();
    a = bank_tile(0);
    for (int i = 0; i < 4; i++)
      store_at(a, i);
    store_at(a, 7);
    sequence_end("sequence 1, drain skips pinned entries", 1);

    // No drain of a matched entry, with the other bank idle and then busy
    for (int busy = 0; busy < 2; busy++) begin
      sequence_start();
      a = bank_tile(0);
      d = bank_tile(1);
      store_at(a, 0);
      if (busy) begin
        store_at(d, 1);
        store_at(d, 2);
      end
      store_at(a, 3);
      sequence_end(busy ? "matched entry kept, bank 1 busy" : "matched entry kept", 1);
    end

    // The R5 pin (model sequence 2) and the R5 term of the hold (model sequence 6)
    sequence_start();
    a = bank_tile(0);
    b = bank_tile(0);
    d = bank_tile(1);
    store_at(d, 0);
    store_at(a, 2);
    store_at(d, 3);
    store_at(b, 4);
    load_at(a, 5);
    store_at(d, 6);
    store_at(b, 7);
    sequence_end("sequence 2, R5 pin", 0);

    sequence_start();
    a = bank_tile(0);
    b = bank_tile(0);
    d = bank_tile(1);
    store_at(d, 0);
    store_at(a, 1);
    store_at(b, 2);
    store_at(d, 3);
    load_at(a, 4);
    store_at(b, 5);
    sequence_end("sequence 6, R5 term of the hold", 0);

    // D4 takes W (3), W ahead of the buffer (4), R5 forward (5), direct write rules (8, 9)
    sequence_start();
    a = bank_tile(0);
    store_at(a, 0);
    load_at(a, 2);
    sequence_end("sequence 3, D4 takes W", 1);

    sequence_start();
    a = bank_tile(0);
    store_at(a, 0);
    store_at(a, 1);
    load_at(a, 3);
    sequence_end("sequences 4 and 9, W ahead of the buffer, merge before direct write", 1);

    sequence_start();
    a = bank_tile(0);
    store_at(a, 0);
    load_at(a, 1);
    sequence_end("sequence 5, R5 forward", 1);

    sequence_start();
    a = bank_tile(0);
    store_at(a, 0);
    load_at(a, 3);
    sequence_end("sequence 8, no direct write to a bank T3 reads", 1);

    // Merged entry stays valid (7), and an entry rewritten while it drains
    sequence_start();
    a = bank_tile(0);
    b = bank_tile(0);
    store_at(a, 0);
    store_at(a, 1);
    load_at(b, 3);
    sequence_end("sequence 7, merged entry stays valid", 1);

    sequence_start();
    a = bank_tile(0);
    store_at(a, 0);
    load_at(a, 1);
    store_at(a, 2);
    load_at(a, 3);
    load_at(a, 10);
    sequence_end("entry rewritten while it drains", 1);

    // Both bypasses: a load of the stored sample and a store of the next, 1 to 5 cycles behind
    for (int distance = 1; distance <= 5; distance++) begin
      sequence_start();
      a = bank_tile(0);
      store_at(a, 0);
      load_at(a, distance);
      sequence_end($sformatf("load %0d cycles behind a store", distance), 1);
      sequence_start();
      a = bank_tile(distance % 2);
      store_at(a, 0);
      store_at(a, distance);
      sequence_end($sformatf("store %0d cycles behind a store", distance), 1);
    end

    // The R5 term of the hold (14) and the R5 pin (15) at four entries
    sequence_start();
    for (int k = 0; k < 5; k++)
      t[k] = bank_tile(0);
    t[5] = bank_tile(1);
    store_at(t[1], 0);
    store_at(t[2], 1);
    store_at(t[3], 2);
    store_at(t[0], 3);
    store_at(t[4], 4);
    store_at(t[3], 5);
    store_at(t[0], 6);
    store_at(t[4], 7);
    sequence_end("sequence 14, R5 term of the hold", 0);

    sequence_start();
    for (int k = 0; k < 5; k++)
      t[k] = bank_tile(0);
    t[5] = bank_tile(1);
    store_at(t[4], 0);
    store_at(t[2], 1);
    store_at(t[3], 2);
    store_at(t[0], 3);
    store_at(t[0], 4);
    store_at(t[5], 5);
    store_at(t[4], 6);
    store_at(t[3], 7);
    store_at(t[5], 8);
    load_at(t[4], 9);
    store_at(t[3], 10);
    sequence_end("sequence 15, R5 pin", 0);

    // Misses: banks free while the handler waits (10), three replay entries (12)
    absent_cursor = 0;
    sequence_start();
    a = bank_tile(0);
    store_at(a, 0);
    do
      absent_cursor++;
    while (surface_bank(absent, absent_cursor % surface_tiles_x(absent),
                         absent_cursor / surface_tiles_x(absent), 0) != 0);
    sequence_send(absent_load(absent_desc, absent, absent_cursor), 1);
    sequence_end("sequence 10, banks free while the handler waits", 1);

    sequence_start();
    for (int k = 0; k < 3; k++) begin
      absent_cursor++;
      sequence_send(absent_load(absent_desc, absent, absent_cursor), k);
    end
    sequence_end("sequence 12, three replay entries", 1);

    // Flushes, each followed by loads that miss: the handler waits for D4 and R5 (11), the flush
    // waits for older beats and leaves their lines in the L2, and retirement before replay (13)
    z = 0;
    if (surface_line(resident, 0, 0, 0) % 128 != 0)
      fail("the directed surface does not start at set 0");
    sequence_start();
    store_at(z, 0);
    flush_at(1);
    wait_flush_response("sequence 11, flush behind a store");
    compare_l2_now("sequence 11, flush behind a store");
    sequence_end("sequence 11, flush behind a store", 1);
    warm_lines(desc);

    sequence_start();
    a = bank_tile(1);
    store_at(a, 0);
    flush_at(1);
    wait_flush_response("flush waits for older beats");
    compare_l2_now("flush waits for older beats");
    load_at(a, 2);
    sequence_end("flush waits for older beats", 0);
    warm_lines(desc);

    sequence_start();
    a = bank_tile(0);
    flush_at(0);
    load_at(a, 1);
    sequence_end("sequence 13, retirement before replay", 1);
    warm_lines(desc);
  endtask

  function automatic request_beat_t absent_load(int desc, surface_t absent, int tile);
    return tile_beat(OP_LOAD, desc, tile % surface_tiles_x(absent), tile / surface_tiles_x(absent),
                     0);
  endfunction

  // Rewriting stores: one bank at a beat every two cycles, footprints at a beat a cycle
  task automatic run_rewrite_rate();
    surface_t s;
    int bank_x [$];
    int bank_y [$];
    longint first;
    int previous_bank;
    int count;
    int step_x;
    int step_y;
    real interval;
    request_beat_t b;
    string shape_name [3];

    shape_name[0] = "2x2";
    shape_name[1] = "1x4";
    shape_name[2] = "4x1";
    s = make_surface(FMT_R32, 3, 3, 32, 16, 1, 35'h2000, 35'h5_0000, 32'h0);
    set_up_surface(0, s, memory_image::CLEARED);
    warm_up(0, 0, 6, 4);
    wait_idle();

    // One bank, a different line every beat
    for (int tile_y = 0; tile_y < surface_tiles_y(s); tile_y++)
      for (int tile_x = 0; tile_x < surface_tiles_x(s); tile_x++)
        if (surface_bank(s, tile_x, tile_y, 0) == 0) begin
          bank_x.push_back(tile_x);
          bank_y.push_back(tile_y);
        end
    // Each line is used once, because a line still in the write buffer needs no read. The write
    // buffer lets the first beats through at full rate, so the interval is taken after it.
    first = model.next_beat;
    count = 0;
    foreach (bank_x[i]) begin
      send_store(with_sample(tile_beat(OP_STORE, 0, bank_x[i], bank_y[i], 0), 0), 1, 2);
      count++;
    end
    wait_idle();
    interval = l1_interval(first + 8, count - 8);
    $display("FIGURE one_bank_rewrite_interval_cycles %0.3f", interval);
    if (interval > 2.0 + 2.0 / real'(count - 9))
      fail($sformatf("one-bank rewriting stores ran at %0.3f cycles a beat, expected 2", interval));

    // First writes over rectangular footprints
    for (int shape = 0; shape < 3; shape++) begin
      first = model.next_beat;
      count = 0;
      previous_bank = -1;
      step_x = (shape == 1) ? 4 : (shape == 0) ? 2 : 1;
      step_y = (shape == 2) ? 4 : (shape == 0) ? 2 : 1;
      for (int origin_y = 0; origin_y < surface_tiles_y(s); origin_y += step_y)
        for (int origin_x = 0; origin_x < surface_tiles_x(s); origin_x += step_x) begin
          footprint_path(shape, origin_x, origin_y, previous_bank, 0);
          for (int k = 0; k < 4; k++) begin
            send_store(with_sample(tile_beat(OP_STORE, 0, path_x[k], path_y[k], 0), 2 + shape),
                       1, 2);
            count++;
          end
          previous_bank = surface_bank(s, path_x[3], path_y[3], 0);
        end
      wait_idle();
      interval = l1_interval(first, count);
      $display("SUMMARY first writes over %s footprints: %0.3f cycles a beat over %0d beats",
               shape_name[shape], interval, count);
      if (interval > 1.0 + 2.0 / real'(count - 1))
        fail($sformatf("first writes over %s footprints ran at %0.3f cycles a beat, expected 1",
                       shape_name[shape], interval));
    end

    // More lines than write-buffer entries, mostly in one bank, rewritten and read in turn
    for (int i = 0; i < 240; i++) begin
      int pick;
      int pixel;
      logic [1:0] op;
      pick = rng.range(0, 7);
      op = pick_op(70);
      pixel = rng.range(0, 7);
      if (pick < 6)
        b = pixel_beat(op, 0, bank_x[pick + 8], bank_y[pick + 8], 0, pixel, 0);
      else
        b = tile_beat(op, 0, 2 * pick - 11, 0, 0);
      if (b.op == OP_STORE)
        send_store(b, 1, 2, rng.chance(30) ? rng.range(1, 2) : 0);
      else
        send(b, rng.chance(30) ? 1 : 0);
    end

    // Directed sequences on a second cleared surface, with misses on a third
    pipeline_sequences(1, make_surface(FMT_R32, 3, 3, 32, 16, 1, 35'h2080, 35'h5_8000, 32'h0),
                       make_surface(FMT_R32, 3, 3, 32, 16, 1, 35'h2100, 35'h6_0000, 32'h3F80_0000),
                       2);
    flush_and_compare();
  endtask

  // Tile coordinates anywhere in the range of a full-size surface. An all-ones coordinate gives
  // x = 65535, y = 65535 or layer 2047, which are outside, so it is avoided.
  int tile_widths [3] = '{14, 15, 11};

  function automatic bit tile_inside(int tile [3]);
    for (int field = 0; field < 3; field++)
      if (tile[field] == (1 << tile_widths[field]) - 1)
        return 0;
    return 1;
  endfunction

  // Lanes from first_lane up, each in the near or the far tile as the pattern says
  task automatic send_two_tiles(int desc, int near [3], int far [3], int first_lane,
                                logic [LANES-1:0] pattern, logic [1:0] op);
    request_beat_t b;
    int tile [3];
    b = empty_beat(op, desc, next_tag());
    for (int lane = first_lane; lane < LANES; lane++) begin
      tile = pattern[lane] ? far : near;
      set_tile_lane(b, lane, tile[0], tile[1], tile[2], rng.range(0, 7), rng.range(0, 7));
    end
    if (op == OP_STORE)
      send_store(b, 1, 2);
    else
      send(b);
  endtask

  // Lanes of one beat matched pairwise over every bit of x >> 2, y >> 1 and the layer. With no row
  // or layer pitch, tiles can share a mask line, so stores are used: they always reach the L1 and
  // show the split in their lane masks.
  task automatic full_range_splits(int desc);
    surface_t s;
    int base [3];
    int near [3];
    int far [3];
    int first_lane;
    logic [LANES-1:0] pattern;

    s = make_surface(FMT_R32, 3, 3, 65535, 65535, 2047, 35'h6_1230, 35'h3_4567_8000, rng.word());
    s.groups_per_row = 0;
    s.groups_per_layer = 0;
    s.plane_pitch = 35'h5_0000_0400;
    configure(desc, s);

    // Every lane leads a tile that the higher lanes share, at a coordinate and at its complement
    for (int round = 0; round < 4; round++) begin
      do begin
        base[0] = rng.range(0, 16383);
        base[1] = rng.range(0, 32767);
        base[2] = rng.range(0, 2047);
        for (int field = 0; field < 3; field++)
          far[field] = base[field] ^ ((1 << tile_widths[field]) - 1);
      end while (!tile_inside(base) || !tile_inside(far));
      for (int lane = 0; lane < LANES - 1; lane++) begin
        send_two_tiles(desc, base, base, lane, '0, OP_STORE);
        send_two_tiles(desc, far, far, lane, '0, OP_STORE);
      end
    end

    // Two tiles that differ in one bit, the lowest lane in the near one
    do begin
      base[0] = rng.range(0, 16383);
      base[1] = rng.range(0, 32767);
      base[2] = rng.range(0, 2047);
    end while (!tile_inside(base));
    for (int field = 0; field < 3; field++) begin
      for (int position = 0; position < tile_widths[field]; position++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          near = base;
          near[field][position] = polarity[0];
          far = near;
          far[field][position] = !polarity[0];
          if (!tile_inside(near) || !tile_inside(far)) begin
            near[field][(position + 1) % tile_widths[field]] = 1'b0;
            far[field][(position + 1) % tile_widths[field]] = 1'b0;
          end
          for (int k = 0; k < 2; k++) begin
            first_lane = rng.range(0, LANES - 2);
            do
              pattern = LANES'(rng.range(0, 255)) & ~LANES'((2 << first_lane) - 1);
            while (pattern == '0);
            send_two_tiles(desc, near, far, first_lane, pattern, (k == 0) ? OP_STORE : pick_op(50));
          end
        end
      end
      wait_queue(8);
    end
    wait_idle();
  endtask

  // Beats whose lanes span tiles
  task automatic run_split();
    surface_t s;
    surface_t t;
    request_beat_t b;
    logic [1:0] op;
    s = make_surface(FMT_R32, 2, 2, 32, 8, 2, 35'h3000, 35'h6_0000, 32'h4049_0FDB);
    t = make_surface(FMT_RG16F, 1, 1, 16, 8, 1, 35'h3040, 35'h6_8000, 32'h3C00_BC00);
    set_up_surface(0, s, memory_image::SPARSE);
    set_up_surface(1, t, memory_image::SHARED);
    warm_up(0, 1, 6, 4);
    wait_idle();
    for (int iteration = 0; iteration < 48; iteration++) begin
      wait_idle();
      core_steps(6);
      op = pick_op(25);
      b = spread_beat(op, 0, rng.range(2, 8), 2);
      if (rng.chance(15))
        roughen(b, 0, 20);
      if (b.op == OP_STORE)
        send_store(b, 1, 2);
      else
        send(b);
      if (rng.chance(50))
        send(random_tile_beat(OP_LOAD, 0, 7, 3, 1));
      if (rng.chance(30)) begin
        op = pick_op(50);
        b = spread_beat(op, 1, rng.range(2, 4), 1);
        if (b.op == OP_STORE)
          send_store(b, 2, 0);
        else
          send(b);
      end
    end
    wait_idle();
    if (split_checked < 40)
      fail($sformatf("only %0d split tiles qualified for their rule", split_checked));
    full_range_splits(2);
    flush_and_compare();
  endtask

  // Every format both ways, edge values included
  task automatic run_formats();
    surface_t s;
    request_beat_t b;
    int channels;
    logic [31:0] clear [8];
    clear[0] = 32'h80FF_4001;
    clear[1] = 32'h7F81_80C0;
    clear[2] = 32'hC00F_FE01;
    clear[3] = 32'h7E00_FC00;
    clear[4] = 32'h7E0F_8001;
    clear[5] = 32'h7FC0_0001;
    clear[6] = 32'h0000_0001;
    clear[7] = 32'h8000_0000;
    for (int format = 0; format < 8; format++) begin
      s = make_surface(format, 2, 1, 16, 4, 1, 35'h4000 + 35'(format * 16),
                       35'h7_0000 + 35'(format * 64), clear[format]);
      set_up_surface(format, s, memory_image::SPARSE);
    end
    warm_up(0, 7, 8, 6);

    // Every edge value through every channel of every format, then read back
    for (int format = 0; format < 8; format++) begin
      for (int group = 0; group < 6; group++) begin
        b = random_tile_beat(OP_STORE, format, 3, 1, 0);
        channels = channels_of(format);
        for (int channel = 0; channel < channels; channel++) begin
          b.channel = 2'(channel);
          b.last = (channel == channels - 1);
          for (int lane = 0; lane < LANES; lane++)
            b.data[lane] = edge_value(group * 8 + (lane + channel) % 8);
          send(b);
        end
        send(load_of(b));
      end
    end

    for (int round = 0; round < 12; round++) begin
      for (int format = 0; format < 8; format++) begin
        b = random_tile_beat(OP_STORE, format, 3, 1, 0);
        channels = channels_of(format);
        if (rng.chance(25))
          channels = rng.range(1, channels);
        send_store(b, channels, (round % 3 == 2) ? 0 : 1);
        send(load_of(b));
        send(random_tile_beat(OP_LOAD, format, 3, 1, 0));
      end
    end
    flush_and_compare();
  endtask

  // Fragment allocation under eight samples, and smaller sample counts
  task automatic run_fragments();
    surface_t s;
    request_beat_t b;
    int desc;
    int tile_x;
    int tile_y;
    int pixel;
    int styles [8];
    int samples_log2 [8];
    int fragments_log2 [8];
    styles = '{memory_image::SHARED, memory_image::SHARED, memory_image::SPARSE,
               memory_image::CLEARED, memory_image::CLEARED, memory_image::SPARSE,
               memory_image::ANY_CODE, memory_image::CLEARED};
    samples_log2 = '{3, 3, 3, 3, 2, 1, 3, 3};
    fragments_log2 = '{0, 1, 2, 3, 1, 0, 1, 2};
    for (int d = 0; d < 8; d++) begin
      s = make_surface((d == 2) ? FMT_RGBA8_UNORM : FMT_R32, samples_log2[d], fragments_log2[d],
                       16, 4, 1, 35'h5000 + 35'(d * 16), 35'h8_0000 + 35'(d * 256), rng.word());
      set_up_surface(d, s, styles[d]);
    end
    warm_up(0, 7, 8, 6);
    for (int i = 0; i < 420; i++) begin
      desc = rng.range(0, 7);
      tile_x = rng.range(0, 3);
      tile_y = rng.range(0, 1);
      case (rng.range(0, 9))
        0, 1, 2: send_store(crowded_beat(OP_STORE, desc, tile_x, tile_y, 0), channels_of(desc), 0);
        3: send_store(pixel_beat(OP_STORE, desc, tile_x, tile_y, 0, rng.range(0, 7), 1),
                      channels_of(desc), 0);
        4: send_store(pixel_beat(OP_STORE, desc, tile_x, tile_y, 0, rng.range(0, 7), 0),
                      channels_of(desc), 0);
        5: send(crowded_beat(OP_LOAD, desc, tile_x, tile_y, 0));
        6: send(tile_beat(OP_LOAD, desc, tile_x, tile_y, 0));
        7: send(pixel_beat(OP_LOAD, desc, tile_x, tile_y, 0, rng.range(0, 7), 1));
        default: begin
          // Single samples one after another until the slots run out
          pixel = rng.range(0, 7);
          for (int sample = 0; sample < (1 << samples_log2[desc]); sample++) begin
            b = empty_beat(OP_STORE, desc, next_tag());
            set_tile_lane(b, rng.range(0, 7), tile_x, tile_y, 0, pixel, sample);
            send_store(b, channels_of(desc), 0);
          end
          send(pixel_beat(OP_LOAD, desc, tile_x, tile_y, 0, pixel, 1));
        end
      endcase
    end
    unused_sample_codes();
    flush_and_compare();
  endtask

  // Surfaces of fewer than eight samples whose lines come from the L2 with codes in the samples
  // they lack, at 0 and then at any value. On every pixel a store to sample 0 and then to sample 1
  // is read back, then random stores and loads follow.
  task automatic unused_sample_codes();
    surface_t s;
    request_beat_t b;
    int samples_log2 [3];
    int fragments_log2 [3];
    int desc;
    samples_log2 = '{1, 2, 1};
    fragments_log2 = '{1, 1, 0};
    for (int phase = 0; phase < 2; phase++) begin
      wait_idle();
      for (int k = 0; k < 3; k++) begin
        s = make_surface(FMT_R32, samples_log2[k], fragments_log2[k], 16, 4, 1,
                         35'h5400 + 35'(phase * 64 + k * 16),
                         35'h9_0000 + 35'((phase * 3 + k) * 256), rng.word());
        set_up_surface(k, s, (phase == 0) ? memory_image::HIGH_ZERO : memory_image::HIGH_ANY);
      end
      for (int k = 0; k < 3; k++) begin
        for (int tile = 0; tile < 8; tile++) begin
          for (int pixel = 0; pixel < 8; pixel++)
            for (int sample = 0; sample < 2; sample++) begin
              b = empty_beat(OP_STORE, k, next_tag());
              set_tile_lane(b, rng.range(0, LANES - 1), tile % 4, tile / 4, 0, pixel, sample);
              send_store(b, 1, 2);
            end
          for (int sample = 0; sample < (1 << samples_log2[k]); sample++) begin
            b = empty_beat(OP_LOAD, k, next_tag());
            for (int lane = 0; lane < LANES; lane++)
              set_tile_lane(b, lane, tile % 4, tile / 4, 0, lane, sample);
            send(b);
          end
        end
      end
      for (int i = 0; i < 120; i++) begin
        desc = rng.range(0, 2);
        case (rng.range(0, 5))
          0, 1: send_store(crowded_beat(OP_STORE, desc, rng.range(0, 3), rng.range(0, 1), 0), 1, 0);
          2: send_store(pixel_beat(OP_STORE, desc, rng.range(0, 3), rng.range(0, 1), 0,
                                   rng.range(0, 7), 1), 1, 0);
          3: send(crowded_beat(OP_LOAD, desc, rng.range(0, 3), rng.range(0, 1), 0));
          default: begin
            b = tile_beat(OP_LOAD, desc, rng.range(0, 3), rng.range(0, 1), 0);
            roughen(b, desc, 20);
            send(b);
          end
        endcase
      end
    end
    wait_idle();
  endtask

  // Surfaces whose mask lines share sets, so misses evict dirty lines
  task automatic random_surfaces(longint unsigned mask_base, longint unsigned data_base);
    surface_t s;
    int formats [6];
    int samples_log2 [6];
    int fragments_log2 [6];
    int styles [6];
    formats = '{FMT_R32, FMT_RGBA8_UNORM, FMT_RG16F, FMT_RGB10A2, FMT_R11G11B10F,
               FMT_RGBA8_SNORM};
    samples_log2 = '{2, 3, 1, 3, 2, 0};
    fragments_log2 = '{2, 2, 1, 3, 1, 0};
    styles = '{memory_image::SPARSE, memory_image::SHARED, memory_image::CLEARED,
               memory_image::SPARSE, memory_image::ANY_CODE, memory_image::SPARSE};
    for (int d = 0; d < 6; d++) begin
      if (d == 4)
        s = make_surface(formats[d], samples_log2[d], fragments_log2[d], 16, 8, 2,
                         mask_base + 35'(d * 128), data_base + 35'(d * 1024), rng.word());
      else
        s = make_surface(formats[d], samples_log2[d], fragments_log2[d], 32, 16, 1,
                         mask_base + 35'(d * 128 + ((d == 2) ? 64 : 0)), data_base + 35'(d * 1024),
                         rng.word());
      set_up_surface(d, s, styles[d]);
    end
  endtask

  int hot_x [DESCRIPTORS];
  int hot_y [DESCRIPTORS];

  task automatic random_traffic(int beats, int descs, int flush_percent, int config_percent,
                                int rough_percent, int gap_percent, bit paced = 1);
    request_beat_t b;
    surface_t s;
    int desc;
    int gap;
    int choice;
    int tile_x;
    int tile_y;
    int layer;
    int channels;
    logic [LANES-1:0][31:0] data;
    for (int i = 0; i < beats; i++) begin
      if (paced)
        wait_queue(24);
      gap = 0;
      if (rng.chance(gap_percent))
        gap = rng.range(1, 6);
      choice = rng.range(0, 99);
      desc = rng.range(0, descs - 1);
      s = surfaces[desc];
      if (rng.chance(8)) begin
        hot_x[desc] = rng.range(0, surface_tiles_x(s) - 1);
        hot_y[desc] = rng.range(0, surface_tiles_y(s) - 1);
      end
      tile_x = hot_x[desc] + rng.range(-1, 1);
      tile_y = hot_y[desc] + rng.range(-1, 1);
      tile_x = (tile_x < 0) ? 0 : (tile_x >= surface_tiles_x(s)) ? surface_tiles_x(s) - 1 : tile_x;
      tile_y = (tile_y < 0) ? 0 : (tile_y >= surface_tiles_y(s)) ? surface_tiles_y(s) - 1 : tile_y;
      if (choice < flush_percent) begin
        send(empty_beat(OP_FLUSH, rng.range(0, 7), next_tag()), gap);
      end else if (choice < flush_percent + config_percent) begin
        data = '0;
        data[3] = rng.word();
        surfaces[desc].clear_texel = data[3];
        send_config_words(desc, 1, 8'h08, data, gap);
      end else begin
        layer = rng.range(0, s.layers - 1);
        case (rng.range(0, 9))
          0, 1, 2, 3: b = tile_beat(OP_LOAD, desc, tile_x, tile_y, layer);
          4, 5: b = tile_beat(OP_STORE, desc, tile_x, tile_y, layer);
          6: b = crowded_beat(OP_STORE, desc, tile_x, tile_y, layer);
          7: b = pixel_beat(OP_STORE, desc, tile_x, tile_y, 0, rng.range(0, 7), 1'b0);
          8: b = spread_beat(OP_LOAD, desc, rng.range(2, 3), s.layers);
          default: b = spread_beat(OP_STORE, desc, rng.range(2, 3), s.layers);
        endcase
        roughen(b, desc, rough_percent);
        if (b.op == OP_STORE) begin
          channels = channels_of(desc);
          if (rng.chance(15))
            channels = rng.range(1, channels);
          send_store(b, channels, 0, gap);
        end else begin
          send(b, gap);
        end
      end
    end
  endtask

  // Misses, dirty evictions and flushes under mild push-back
  task automatic run_random();
    random_surfaces(35'h8000, 35'h10_0000);
    set_ports(90, 90, 1, 12, 5, 90, 1, 10, 5);
    random_traffic(520, 6, 3, 3, 8, 10);
    second_core(6);
    flush_and_compare();
  endtask

  // Another core writes one pixel of each of four lines into the L2 between this unit's fill and
  // its flush, as that core's own flush would. The unit's write-backs must leave those pixels
  // alone, and a fill after the unit's flush must bring them in.
  task automatic second_core(int desc);
    surface_t s;
    descriptor_t d;
    request_beat_t b;
    int group_x;
    int group_y;
    int tile_x [4];
    int tile_y [4];
    logic [7:0] own [4];
    int other [4];
    logic [31:0] other_codes [4];
    longint unsigned line [4];
    longint unsigned index;
    longint unsigned address;
    logic [7:0] written;
    logic [31:0] value;
    int lane;

    s = make_surface(FMT_R32, 3, 2, 32, 16, 1, 35'hC000, 35'h1E_0000, rng.word());
    add_surface_image(s, memory_image::CLEARED);
    wait_idle();
    set_ports(100, 100, 1, 8, 0, 100, 1, 8, 0);
    configure(desc, s);
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_idle();
    wait_fabric_quiet();

    // This unit writes some pixels of the four tiles of a group, which fills their lines
    group_x = rng.range(0, 3);
    group_y = rng.range(0, 3);
    for (int t = 0; t < 4; t++) begin
      tile_x[t] = group_x * 2 + t % 2;
      tile_y[t] = group_y * 2 + t / 2;
      line[t] = surface_line(s, tile_x[t], tile_y[t], 0);
      other[t] = rng.range(0, 7);
      do
        own[t] = 8'(rng.range(1, 255)) & ~8'(1 << other[t]);
      while (own[t] == 0);
      b = empty_beat(OP_STORE, desc, next_tag());
      lane = 0;
      for (int pixel = 0; pixel < 8; pixel++)
        if (own[t][pixel]) begin
          set_tile_lane(b, lane, tile_x[t], tile_y[t], 0, pixel, random_sample(desc));
          lane++;
        end
      send_store(b, 1, 2);
    end
    wait_idle();

    // The other core's pixels and texels, as its flush left them in the L2 and the L1
    d = model.descriptor(desc);
    for (int t = 0; t < 4; t++) begin
      index = line[t] - s.mask_base;
      written = 8'(rng.range(1, 255));
      other_codes[t] = rewrite_pixel(model.lines[line[t]][other[t]*32 +: 32], written, 8, 4);
      for (int sample = 0; sample < 8; sample++)
        if (written[sample]) begin
          value = rng.word();
          address = texel_address(d, index, int'(other_codes[t][4*sample +: 4]), other[t]);
          l1_memory[address] = value;
          model.note_foreign_write(line[t], other[t], other_codes[t], address, value);
        end
      l2.write_pixels(line[t], {8{other_codes[t]}}, 8'(1 << other[t]));
    end

    // After this unit's flush the L2 holds the pixels of both cores
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_flush_response("second core, first flush");
    compare_l2_now("second core, first flush");
    for (int t = 0; t < 4; t++)
      if (l2.stored_line(line[t])[other[t]*32 +: 32] !== other_codes[t])
        fail($sformatf("second core: pixel %0d of line 0x%0h lost the other core's codes at the flush",
                       other[t], line[t]));

    // After a second flush, loads of the other core's pixel miss and return its texels
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    for (int t = 0; t < 4; t++)
      send(pixel_beat(OP_LOAD, desc, tile_x[t], tile_y[t], 0, other[t], 1));
    wait_idle();

    // Stores after that fill write back only this unit's pixels
    for (int t = 0; t < 4; t++) begin
      b = empty_beat(OP_STORE, desc, next_tag());
      for (lane = 0; lane < 2; lane++)
        set_tile_lane(b, lane, tile_x[t], tile_y[t], 0, rng.range(0, 7), random_sample(desc));
      send_store(b, 1, 2);
    end
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_flush_response("second core, second write-back");
    compare_l2_now("second core, second write-back");
    $display("SUMMARY second core: pixels %0d %0d %0d %0d of lines 0x%0h to 0x%0h written in the L2 between fill and flush",
             other[0], other[1], other[2], other[3], line[0], line[3]);
  endtask

  // Stores, then stores and loads, on resident lines while the L1 answers late, so the reorder
  // buffer fills and the store-data queue wraps with every entry in use
  task automatic slow_l1_stream(int beats);
    request_beat_t b;
    int desc;
    logic [1:0] op;
    wait_idle();
    set_ports(100, 60, 60, 110, 0, 100, 1, 6, 0);
    most_stores_in_flight = 0;
    for (int i = 0; i < beats; i++) begin
      desc = (i < beats / 2) ? 0 : rng.range(0, 1);
      op = (i < beats / 2) ? OP_STORE : pick_op(50);
      b = random_tile_beat(op, desc, 3, 1, 0);
      if (b.op == OP_STORE)
        send_store(b, channels_of(desc), 0);
      else
        send(b);
    end
    wait_idle();
    $display("SUMMARY slow L1: at most %0d stores in flight", most_stores_in_flight);
    if (most_stores_in_flight < SDQ_ENTRIES)
      fail($sformatf("the slow-L1 stream held only %0d stores at once, not a full store-data queue",
                     most_stores_in_flight));
  endtask

  // A flush of many dirty lines with the L2 stopped, so the write-backs fill the link's request FIFO
  task automatic stalled_flush();
    request_beat_t b;
    int desc;
    int transfers_before;
    wait_idle();
    set_ports(100, 100, 1, 6, 0, 100, 1, 6, 0);
    for (int i = 0; i < 24; i++) begin
      desc = rng.range(0, 5);
      b = random_tile_beat(OP_STORE, desc, surface_tiles_x(surfaces[desc]) - 1,
                           surface_tiles_y(surfaces[desc]) - 1, 0);
      send_store(b, channels_of(desc), 0);
    end
    wait_idle();
    l2_ready_percent = 0;
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    core_steps(200);
    transfers_before = l2.transfers;
    l2_ready_percent = 100;
    repeat (12)
      fabric_step();
    $display("SUMMARY stalled flush: %0d L2 requests taken in the first 12 fabric cycles after the restart",
             l2.transfers - transfers_before);
    wait_idle();
  endtask

  // Push-back on every port, with long stalls that fill the queues
  task automatic run_backpressure();
    random_surfaces(35'h8400, 35'h12_0000);
    set_ports(50, 50, 1, 40, 20, 40, 1, 30, 20);
    random_traffic(140, 6, 2, 2, 5, 20);

    // Register-file responses stopped until the unit stops taking beats
    rf_rsp_ready_percent = 0;
    random_traffic(80, 2, 0, 0, 0, 0, 0);
    core_steps(250);
    rf_rsp_ready_percent = 50;

    // L1 requests stopped
    l1_ready_percent = 0;
    random_traffic(40, 2, 0, 0, 0, 0, 0);
    core_steps(150);
    l1_ready_percent = 50;

    // L2 stopped while misses wait
    l2_ready_percent = 0;
    random_traffic(30, 6, 0, 0, 0, 0, 0);
    core_steps(150);
    l2_ready_percent = 40;
    random_traffic(60, 6, 2, 2, 5, 20);
    slow_l1_stream(200);
    stalled_flush();
    flush_and_compare();
  endtask

  // rst_core_n alone in mid-traffic, then a beat in the first cycle after its release. The first
  // reset comes with a request handshake pending, the second with L2 transactions outstanding.
  // After a core reset the unit forgets everything, and the model takes the memories as they now stand
  task automatic forget_core_state();
    queue.delete();
    presenting = 0;
    model.reset_core();
    model.load_memory(l1_memory);
    model.mark_lost_lines(l2_memory);
    qualify.delete();
    instruction_of.delete();
    stores_in_flight = 0;
  endtask

  task automatic core_reset_event(bit want_l2, surface_t p, surface_t r);
    request_beat_t b;
    bit found;
    bit request_pending;
    bit any_pending;
    longint release_cycle;
    int accepted_before;
    int l1_pending;
    int l2_pending;
    string pending_name;
    logic [1:0] op;

    found = 0;
    for (int tries = 0; tries < 4000 && !found; tries++) begin
      core_step();
      request_pending = presenting && rf_req_valid === 1'b1 && rf_req_ready === 1'b1;
      any_pending = request_pending || (rf_rsp_valid === 1'b1 && rf_rsp_ready === 1'b1)
                    || (l1_req_valid === 1'b1 && l1_req_ready === 1'b1)
                    || (l1_rsp_valid === 1'b1 && l1_rsp_ready === 1'b1);
      if (want_l2)
        found = any_pending && l2.outstanding > 0 && l1.outstanding > 0;
      else
        found = request_pending && l1.outstanding > 0;
    end
    if (!found) begin
      pending_name = want_l2 ? "L2 transactions outstanding" : "a request handshake pending";
      fail($sformatf("found no cycle for the core reset with %s", pending_name));
      end_run();
    end
    l1_pending = l1.outstanding;
    l2_pending = l2.outstanding;

    // 0.17 of a cycle after the edge, as a reset that falls inside a cycle
    #(core_period * 0.07);
    rst_core_n = 1'b0;
    core_resets++;
    core_step();
    pending_name = request_pending ? "a request handshake" : "a handshake";
    $display("SUMMARY core reset with %s pending, %0d L1 and %0d L2 transactions outstanding",
             pending_name, l1_pending, l2_pending);

    forget_core_state();

    // The first beat reads through the cleared descriptor table, then P and R are set up again
    b = tile_beat(OP_LOAD, 0, 2, 3, 0);
    for (int d = 0; d < DESCRIPTORS; d++)
      surfaces[d] = make_surface(0, 0, 0, 0, 0, 0, 0, 0, 0);
    send(b);
    configure(0, p);
    configure(2, r);
    for (int i = 0; i < 100; i++) begin
      op = pick_op(50);
      b = random_tile_beat(op, rng.chance(50) ? 0 : 2, 7, 3, 0);
      if (b.op == OP_STORE)
        send_store(b, channels_of(int'(b.desc)), 0);
      else
        send(b);
    end

    // The first beat is offered all through the reset and must wait for its release
    accepted_before = accepted_beats;
    core_steps(8);
    if (accepted_beats != accepted_before)
      fail("a beat was taken while the core was in reset");
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    while (accepted_beats == accepted_before && core_cycle < release_cycle + 100)
      core_step();
    $display("SUMMARY first beat after the core reset taken %0d cycles after the release",
             accept_cycle[model.next_beat - 1] - release_cycle);
    wait_idle();
  endtask

  // rst_core_n between the channel beats of a store. The first stores after the release send fewer
  // channels, and those they leave out must read as zero.
  task automatic core_reset_in_store(surface_t q);
    request_beat_t b;
    configure(1, q);
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_idle();
    wait_fabric_quiet();

    b = random_tile_beat(OP_STORE, 1, 7, 7, 0);
    b.last = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      b.data[lane] = 32'h3F80_0000;
    for (int channel = 0; channel < 3; channel++) begin
      b.channel = 2'(channel);
      send(b);
    end
    while (queue.size() > 0 || presenting)
      core_step();
    core_steps(3);

    #(core_period * 0.07);
    rst_core_n = 1'b0;
    core_resets++;
    core_step();
    $display("SUMMARY core reset after three channel beats of a store");
    forget_core_state();
    for (int d = 0; d < DESCRIPTORS; d++)
      surfaces[d] = make_surface(0, 0, 0, 0, 0, 0, 0, 0, 0);
    core_steps(8);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;

    configure(1, q);
    for (int i = 0; i < 8; i++) begin
      b = random_tile_beat(OP_STORE, 1, 7, 7, 0);
      send_store(b, rng.range(1, 3), 1);
      send(load_of(b));
    end
    wait_idle();
  endtask

  task automatic run_core_reset();
    surface_t p;
    surface_t q;
    surface_t r;
    surface_t u;
    surface_t v;
    request_beat_t b;

    p = make_surface(FMT_R32, 2, 2, 32, 16, 1, 35'h9000, 35'h14_0000, 32'h4000_0000);
    q = make_surface(FMT_RGBA8_UNORM, 3, 2, 32, 16, 1, 35'h9080, 35'h15_0000, 32'h8040_C0FF);
    r = make_surface(FMT_RG16F, 1, 1, 32, 8, 1, 35'h9100, 35'h16_0000, 32'h3C00_4000);
    set_up_surface(0, p, memory_image::SPARSE);
    set_up_surface(1, q, memory_image::SHARED);
    add_surface_image(r, memory_image::CLEARED);
    set_ports(100, 100, 8, 30, 0, 100, 4, 20, 0);

    // Known content on P, flushed to the L2
    for (int i = 0; i < 60; i++) begin
      b = random_tile_beat(pick_op(60), 0, 7, 7, 0);
      if (b.op == OP_STORE)
        send_store(b, 1, 2);
      else
        send(b);
    end
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_idle();

    // Traffic on Q, with P only read, and the first reset
    for (int i = 0; i < 200; i++) begin
      if (rng.chance(25)) begin
        send(random_tile_beat(OP_LOAD, 0, 7, 7, 0));
      end else begin
        b = random_tile_beat(pick_op(60), 1, 7, 7, 0);
        if (b.op == OP_STORE)
          send_store(b, 4, 0);
        else
          send(b);
      end
    end
    core_steps(80);
    core_reset_event(0, p, r);

    // P and R flushed again, then misses on a fresh Q region and the second reset
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_idle();
    q.mask_base = 35'h9180;
    q.data_base = 35'h17_0000;
    set_up_surface(1, q, memory_image::SHARED);

    // A slow L2 keeps old answers due well after the release, when the first new fill is wanted
    l2_delay_min = 80;
    l2_delay_max = 140;
    for (int i = 0; i < 200; i++) begin
      b = random_tile_beat(pick_op(60), 1, 7, 7, 0);
      if (b.op == OP_STORE)
        send_store(b, 4, 0);
      else
        send(b);
    end
    core_steps(40);
    core_reset_event(1, p, r);
    l2_delay_min = 4;
    l2_delay_max = 20;
    q.mask_base = 35'h9200;
    q.data_base = 35'h18_0000;
    add_surface_image(q, memory_image::SHARED);
    core_reset_in_store(q);

    // Model sequences 16 and 17 on surfaces of random content
    u = make_surface(FMT_R32, 3, 3, 32, 16, 1, 35'h9400, 35'h19_0000, 32'h3F00_0000);
    v = make_surface(FMT_R32, 3, 3, 32, 16, 1, 35'h9480, 35'h1A_0000, 32'hBF00_0000);
    add_surface_image(u, memory_image::SPARSE);
    add_surface_image(v, memory_image::ANY_CODE);
    core_reset_with_fill("sequence 16, core reset with a fill held", u, u, 0, 1);
    core_reset_with_fill("sequence 16, core reset with nothing outstanding", u, u, 2, 0);
    core_reset_with_fill("sequence 17, old and new fills to different lines", u, v, 1, 1);
    core_reset_sweep();
    flush_and_compare();
    reset_latency_sweep(u);
  endtask

  // The first beat offered through a reset must be taken in the first cycle in which
  // rf_req_ready is high, and ready must not rise before the third edge after the release
  task automatic check_first_beat(string name, longint first_beat, longint release_cycle);
    longint ready_cycle;
    ready_cycle = -1;
    while (ready_cycle < 0 && core_cycle < release_cycle + 100) begin
      @(posedge clk_core);
      if (rf_req_ready === 1'b1)
        ready_cycle = core_cycle;
      #(core_period * 0.1);
    end
    if (ready_cycle < 0) begin
      fail($sformatf("%s: rf_req_ready stayed low for 100 cycles after the release", name));
      return;
    end
    if (ready_cycle < release_cycle + 4)
      fail($sformatf("%s: rf_req_ready high at edge %0d after the release, before the third edge had set it",
                     name, ready_cycle - release_cycle));
    core_step();
    if (!accept_cycle.exists(first_beat) || accept_cycle[first_beat] != ready_cycle)
      fail($sformatf("%s: the beat offered through the reset was not taken in the first cycle of rf_req_ready",
                     name));
  endtask

  // rst_core_n at ten phases of clk_fabric, 100 ps apart, after each kind of sweep traffic. Each
  // step uses lines of its own, because a core reset leaves the content of the dirty lines before
  // it unknown. Every clock edge falls on an even picosecond, so a phase of an odd number of
  // picoseconds never puts the reset on an edge of either clock, where the simulator's event order
  // would decide what the ports do.
  task automatic core_reset_sweep();
    surface_t s;
    request_beat_t b;
    string name;
    string port_state;
    real phase;
    longint release_cycle;
    longint first_beat;
    int accepted_before;
    bit held;
    int outstanding;
    int tile_x;
    int tile_y;
    int layer;

    cycle_limit = 150000;
    for (int step = 0; step < 30; step++) begin
      phase = 0.015 + 0.1 * real'(step / 3);
      name = $sformatf("core reset %0.3f ns after a clk_fabric edge, %s", phase,
                       sweep_kinds[step % 3]);
      wait_idle();
      wait_fabric_quiet();
      s = make_surface(FMT_R32, 3, 2, 32, 16, 2, 35'hC800 + 35'(step * 256),
                       35'h20_0000 + 35'(step * 8192), rng.word());
      set_up_surface(0, s, (step % 2 == 0) ? memory_image::ANY_CODE : memory_image::SPARSE);
      sweep_traffic(name, step % 3, 0, 0);
      @(posedge clk_fabric);
      #(phase);
      held = l2_req_valid === 1'b1;
      outstanding = l2.outstanding;
      rst_core_n = 1'b0;
      core_resets++;
      core_step();
      forget_core_state();
      for (int d = 0; d < DESCRIPTORS; d++)
        surfaces[d] = make_surface(0, 0, 0, 0, 0, 0, 0, 0, 0);
      set_ports(100, 100, 4, 20, 0, 100, 2, 12, 0);

      // A beat offered all through the reset, then traffic on the lines that the reset left known
      first_beat = model.next_beat;
      send(tile_beat(OP_LOAD, 0, 2, 3, 0));
      configure(0, s);
      for (int i = 0; i < 32; i++) begin
        tile_x = rng.range(0, 7);
        tile_y = rng.range(0, 7);
        layer = rng.range(0, 1);
        b = tile_beat(pick_op(30), 0, tile_x, tile_y, layer);
        if (model.unknown.exists(surface_line(s, tile_x, tile_y, layer)))
          continue;
        if (b.op == OP_STORE)
          send_store(b, 1, 0);
        else
          send(b);
      end
      accepted_before = accepted_beats;
      core_steps(8);
      if (accepted_beats != accepted_before)
        fail($sformatf("%s: a beat was taken while the core was in reset", name));
      @(posedge clk_core);
      #(core_period * 0.4);
      rst_core_n = 1'b1;
      release_cycle = core_cycle;
      check_first_beat(name, first_beat, release_cycle);
      wait_idle();
      if (l2.core_first_ns >= 0.0 && l2.core_first_fill)
        note_first_request("rst_core_n", SWEEP_FILL, name, l2.core_first_ns);
      port_state = held ? "held" : "empty";
      $display("SUMMARY %s: port %s, %0d L2 transactions outstanding, %0d old requests taken after resets so far",
               name, port_state, outstanding, l2.old_requests);
    end
  endtask

  // Stores to fresh samples all over surfaces that share sets, so most misses evict a dirty line
  task automatic dirty_traffic(int beats);
    request_beat_t b;
    int desc;
    for (int i = 0; i < beats; i++) begin
      desc = rng.range(0, 5);
      b = random_tile_beat(pick_op(75), desc, surface_tiles_x(surfaces[desc]) - 1,
                           surface_tiles_y(surfaces[desc]) - 1, 0);
      if (b.op == OP_STORE)
        send_store(b, channels_of(desc), 0);
      else
        send(b);
    end
  endtask

  // rst_fabric_n alone in mid-traffic: with a write-back, with a fill, and in a flush
  task automatic fabric_reset_event(int want);
    bit found;
    bit pending;
    longint release_cycle;
    int transfers_before;
    int fills_pending;
    int writes_pending;
    string wanted [3];
    wanted[0] = "a write-back";
    wanted[1] = "a fill";
    wanted[2] = "two write-backs";

    // 0.2 ns after an edge that left an L2 handshake pending; the wish is dropped late in the search
    found = 0;
    for (int tries = 0; tries < 4000 && !found; tries++) begin
      fabric_step();
      pending = (l2_req_valid === 1'b1 && l2_req_ready === 1'b1)
                || (l2_rsp_valid === 1'b1 && l2_rsp_ready === 1'b1);
      case (want)
        0: found = pending && l2.waiting(1) > 0;
        1: found = pending && l2.waiting(0) > 0;
        default: found = pending && l2.waiting(1) > 1;
      endcase
      if (tries > 3000)
        found = pending && l2.outstanding > 0;
    end
    if (!found) begin
      fail($sformatf("found no fabric cycle for a reset with %s outstanding", wanted[want]));
      end_run();
    end
    fills_pending = l2.waiting(0);
    writes_pending = l2.waiting(1);
    #(fabric_period * 0.1);
    rst_fabric_n = 1'b0;
    $display("SUMMARY fabric reset asked with %s outstanding, asserted with %0d fills and %0d write-backs",
             wanted[want], fills_pending, writes_pending);
    repeat (10)
      fabric_step();

    // The L2 is ready in the first cycle after the release
    @(posedge clk_fabric);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b1;
    release_cycle = fabric_cycle;
    transfers_before = l2.transfers;
    while (l2.transfers == transfers_before && fabric_cycle < release_cycle + 400)
      fabric_step();
    if (l2.transfers == transfers_before)
      fail("no L2 request followed the fabric reset");
    else
      $display("SUMMARY first L2 request after the fabric reset taken %0d fabric cycles after the release",
               fabric_cycle - release_cycle);
    note_fabric_first_request($sformatf("fabric reset with %s outstanding", wanted[want]));
  endtask

  // Counted only when the first request sends again a transaction from before the reset
  function automatic void note_fabric_first_request(string name);
    if (l2.fabric_first_ns < 0.0)
      return;
    if (l2.fabric_first_resend)
      note_first_request("rst_fabric_n", RESEND, name, l2.fabric_first_ns);
    else
      $display("SUMMARY first L2 request after rst_fabric_n rises: %0.3f ns, %s, not a resend, not counted",
               l2.fabric_first_ns, name);
  endfunction


  // Link resets with transactions held at the L2
  task automatic wait_l2_holding(string name, int fills, int write_backs);
    int waited;
    waited = 0;
    while (l2.waiting(0) < fills || l2.waiting(1) < write_backs) begin
      fabric_step();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: the L2 never held %0d fills and %0d write-backs", name, fills,
                       write_backs));
        end_run();
      end
    end
  endtask

  // A core reset with a fill held at the L2, or with nothing outstanding, then a load that misses
  // as soon as its descriptor is written again. The old fill is answered 40 fabric cycles after
  // the release, and the L2 model fails any new request that it takes before that answer. With a
  // fabric phase, the release waits for a core edge that puts it at that phase of clk_fabric.
  task automatic core_reset_with_fill(string name, surface_t old_surface, surface_t new_surface,
                                      int new_tile_x, bit hold, real fabric_phase = -1.0);
    longint release_cycle;
    longint answer_cycle;
    longint first_beat;
    int requests_before;

    wait_idle();
    wait_fabric_quiet();
    configure(3, old_surface);
    wait_idle();
    if (hold) begin
      l2_hold = 1;
      send(tile_beat(OP_LOAD, 3, 0, 0, 0));
      wait_l2_holding(name, 1, 0);
    end
    core_step();
    #(core_period * 0.07);
    rst_core_n = 1'b0;
    core_resets++;
    core_step();
    forget_core_state();
    for (int d = 0; d < DESCRIPTORS; d++)
      surfaces[d] = make_surface(0, 0, 0, 0, 0, 0, 0, 0, 0);

    // The descriptor and the load are offered all through the reset
    first_beat = model.next_beat;
    configure(3, new_surface);
    send(tile_beat(OP_LOAD, 3, new_tile_x, 0, 0));
    core_steps(8);
    @(posedge clk_core);
    while (fabric_phase >= 0.0 && !fabric_phase_in($realtime + core_period * 0.4, fabric_phase))
      @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    requests_before = l2.transfers;
    if (fabric_phase >= 0.0)
      check_first_beat(name, first_beat, release_cycle);
    if (hold) begin
      repeat (40)
        fabric_step();
      if (l2.transfers != requests_before)
        fail($sformatf("%s: the L2 took a new request while the old fill was held", name));
      answer_cycle = core_cycle;
      l2_hold = 0;
    end
    wait_idle();
    if (l2.transfers == requests_before)
      fail($sformatf("%s: the load after the release made no fill", name));
    $display("SUMMARY sequence %s: load taken %0d cycles after the release, old fill answered after %0d",
             name, accept_cycle[first_beat + 2] - release_cycle,
             hold ? answer_cycle - release_cycle : 0);
    if (l2.core_first_ns >= 0.0 && l2.core_first_fill)
      note_first_request("rst_core_n", hold ? HELD_FILL : IDLE_FILL,
                         $sformatf("%s, released %0.3f ns after a clk_fabric edge", name,
                                   l2.core_release_phase),
                         l2.core_first_ns);
  endtask

  // A fabric reset while the L2 holds transactions. Every one of them must be sent again after
  // the release, with its id, kind and line, in the original order and ahead of any new one.
  task automatic fabric_reset_with_held(string name, int first);
    int held;
    int waited;
    held = l2.requests.size() - first;
    #(fabric_period * 0.1);
    rst_fabric_n = 1'b0;
    repeat (10)
      fabric_step();
    @(posedge clk_fabric);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b1;
    l2_hold = 0;
    waited = 0;
    while (l2.requests.size() < first + 2 * held && waited < 2000) begin
      fabric_step();
      waited++;
    end
    if (l2.requests.size() < first + 2 * held)
      fail($sformatf("%s: %0d of %0d held L2 requests were sent again", name,
                     l2.requests.size() - first - held, held));
    else
      for (int i = 0; i < held; i++)
        if (l2.requests[first + held + i].write !== l2.requests[first + i].write
            || l2.requests[first + held + i].id !== l2.requests[first + i].id
            || l2.requests[first + held + i].line != l2.requests[first + i].line)
          fail($sformatf("%s: request %0d after the release is write %0d id %0d line 0x%0h, expected write %0d id %0d line 0x%0h",
                         name, i, l2.requests[first + held + i].write, l2.requests[first + held + i].id,
                         l2.requests[first + held + i].line, l2.requests[first + i].write,
                         l2.requests[first + i].id, l2.requests[first + i].line));
    $display("SUMMARY sequence %s: %0d held L2 requests sent again", name, held);
    note_fabric_first_request(name);
  endtask

  // A dirty victim and the fill of the missing line, both held (model sequence 18), then a flush
  // whose write-backs are held
  task automatic fabric_reset_sequences();
    int first;
    wait_idle();
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_idle();
    wait_fabric_quiet();
    for (int d = 0; d < 4; d++)
      send_store(tile_beat(OP_STORE, d, 0, 0, 0), channels_of(d), 0);
    wait_idle();
    wait_fabric_quiet();
    l2_hold = 1;
    first = l2.requests.size();
    send(tile_beat(OP_LOAD, 4, 0, 0, 0));
    wait_l2_holding("sequence 18, write-back and fill held", 1, 1);
    fabric_reset_with_held("sequence 18, write-back and fill held", first);
    wait_idle();

    dirty_traffic(30);
    wait_idle();
    wait_fabric_quiet();
    l2_hold = 1;
    first = l2.requests.size();
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    wait_l2_holding("fabric reset in a flush", 0, 2);
    fabric_reset_with_held("fabric reset in a flush", first);
    wait_flush_response("fabric reset in a flush");
    compare_l2_now("fabric reset in a flush");
    wait_idle();
  endtask

  task automatic run_fabric_reset();
    surface_t s;
    for (int d = 0; d < 6; d++) begin
      s = make_surface((d % 2 == 0) ? FMT_R32 : FMT_RG16F, 3, 3, 16, 4, 1, 35'hA000 + 35'(d * 128),
                       35'h18_0000 + 35'(d * 1024), rng.word());
      set_up_surface(d, s, memory_image::CLEARED);
    end
    set_ports(100, 100, 1, 8, 0, 100, 15, 40, 0);
    dirty_traffic(120);
    fabric_reset_event(0);
    dirty_traffic(80);
    fabric_reset_event(1);
    wait_idle();

    // A flush writes back many lines at once
    dirty_traffic(60);
    send(empty_beat(OP_FLUSH, 0, next_tag()));
    fabric_reset_event(2);
    dirty_traffic(40);
    fabric_reset_sequences();
    fabric_reset_sweep();
    flush_and_compare();
  endtask

  // rst_fabric_n at twelve phases of clk_core, 100 ps apart, after each kind of sweep traffic.
  // The flush that was cut must complete, every line must then be in the L2, and loads after it
  // fill their lines again. The phases are odd picoseconds, as in the core reset sweep.
  task automatic fabric_reset_sweep();
    surface_t s [2];
    string name;
    string port_state;
    real phase;
    longint release_cycle;
    longint ready_cycle;
    bit held;
    int outstanding;
    int desc;

    cycle_limit = 150000;
    s[0] = make_surface(FMT_R32, 3, 2, 32, 16, 2, 35'hD000, 35'h30_0000, rng.word());
    s[1] = make_surface(FMT_R32, 2, 2, 32, 16, 2, 35'hD080, 35'h31_0000, rng.word());
    add_surface_image(s[0], memory_image::SPARSE);
    add_surface_image(s[1], memory_image::ANY_CODE);
    wait_idle();
    configure(6, s[0]);
    configure(7, s[1]);
    for (int step = 0; step < 36; step++) begin
      phase = 0.015 + 0.1 * real'(step / 3);
      name = $sformatf("fabric reset %0.3f ns after a clk_core edge, %s", phase,
                       sweep_kinds[step % 3]);
      wait_idle();
      wait_fabric_quiet();
      sweep_traffic(name, step % 3, 6, 7);
      @(posedge clk_core);
      #(phase);
      held = l2_req_valid === 1'b1;
      outstanding = l2.outstanding;
      rst_fabric_n = 1'b0;
      repeat (10)
        fabric_step();
      set_ports(100, 100, 4, 20, 0, 100, 2, 12, 0);

      // The L2 is ready from the first cycle after the release
      @(posedge clk_fabric);
      #(fabric_period * 0.3);
      rst_fabric_n = 1'b1;
      release_cycle = fabric_cycle;
      ready_cycle = -1;
      while (ready_cycle < 0 && fabric_cycle < release_cycle + 100) begin
        @(posedge clk_fabric);
        if (l2_rsp_ready === 1'b1)
          ready_cycle = fabric_cycle;
        #(fabric_period * 0.1);
      end
      if (ready_cycle < 0)
        fail($sformatf("%s: l2_rsp_ready stayed low for 100 cycles after the release", name));
      else if (ready_cycle < release_cycle + 4)
        fail($sformatf("%s: l2_rsp_ready high at edge %0d after the release, before the third edge had set it",
                       name, ready_cycle - release_cycle));

      wait_idle();
      wait_fabric_quiet();
      compare_l2_now(name);
      note_fabric_first_request(name);
      for (int i = 0; i < 6; i++) begin
        desc = rng.range(6, 7);
        send(random_tile_beat(OP_LOAD, desc, 7, 7, 1));
      end
      port_state = held ? "held" : "empty";
      $display("SUMMARY %s: port %s, %0d L2 transactions outstanding, %0d resends so far",
               name, port_state, outstanding, l2.resends);
    end
    wait_idle();
  endtask

  // Time falls within 50 ps after the phase, counted from a clk_fabric edge
  function automatic bit fabric_phase_in(real time_ns, real phase);
    real offset;
    offset = time_ns - l2.previous_edge;
    offset = offset - fabric_period * $floor(offset / fabric_period);
    return offset >= phase && offset < phase + 0.05;
  endfunction

  // Core resets on an idle link, each with a load that misses offered through it. The release
  // stays on its usual point of the core cycle, and the core edge is chosen so that the releases
  // spread over the clk_fabric cycle, at least 50 ps from its edges, where the simulator's event
  // order would decide the synchronizer's first cycle.
  task automatic reset_latency_sweep(surface_t u);
    set_ports(100, 100, 8, 30, 0, 100, 4, 20, 0);
    for (int step = 0; step < 16; step++) begin
      wait_idle();
      wait_fabric_quiet();
      core_reset_with_fill($sformatf("idle core reset %0d", step), u, u, step % 8, 0,
                           0.05 + 0.056 * real'(step));
    end
    flush_and_compare();
  endtask

  // Wide descriptor fields, drawn at random and then complemented, so every bit of every descriptor
  // is seen at both values
  function automatic surface_t random_wide_surface();
    surface_t s;
    s.format = rng.range(0, 7);
    s.samples_log2 = rng.range(0, 3);
    s.fragments_log2 = rng.range(0, s.samples_log2);
    s.width = rng.range(0, 65535);
    s.height = rng.range(0, 65535);
    s.layers = rng.range(0, 2047);
    s.groups_per_row = rng.next() & 64'h3FFF;
    s.groups_per_layer = rng.next() & 64'hFFF_FFFF;
    s.mask_base = rng.next() & 64'h7_FFFF_FFFC;
    s.data_base = rng.next() & 64'h7_FFFF_FFFC;
    s.plane_pitch = rng.next() & 64'h7_FFFF_FFFF;
    s.clear_texel = rng.word();
    return s;
  endfunction

  function automatic surface_t complement_surface(surface_t s);
    surface_t c;
    c.format = 7 - s.format;
    c.samples_log2 = 3 - s.samples_log2;
    c.fragments_log2 = (3 - s.fragments_log2 > c.samples_log2) ? c.samples_log2 : 3 - s.fragments_log2;
    c.width = 65535 - s.width;
    c.height = 65535 - s.height;
    c.layers = 2047 - s.layers;
    c.groups_per_row = s.groups_per_row ^ 64'h3FFF;
    c.groups_per_layer = s.groups_per_layer ^ 64'hFFF_FFFF;
    c.mask_base = s.mask_base ^ 64'h7_FFFF_FFFC;
    c.data_base = s.data_base ^ 64'h7_FFFF_FFFC;
    c.plane_pitch = s.plane_pitch ^ 64'h7_FFFF_FFFF;
    c.clear_texel = ~s.clear_texel;
    return c;
  endfunction

  // A tile coordinate inside the limit, or on its edge one time in four
  function automatic int wide_tile(int limit, int size, int last);
    int tile;
    if (limit == 0)
      return rng.range(0, last);
    tile = (limit - 1) / size;
    if (rng.chance(25))
      tile = tile + rng.range(-1, 1);
    else
      tile = rng.range(0, tile);
    return (tile < 0) ? 0 : (tile > last) ? last : tile;
  endfunction

  task automatic wide_traffic(int desc);
    surface_t s;
    request_beat_t b;
    int tile_x;
    int tile_y;
    int layer;
    int channels;
    s = surfaces[desc];
    tile_x = wide_tile(s.width, 4, 16383);
    tile_y = wide_tile(s.height, 2, 32767);
    layer = wide_tile(s.layers, 1, 2047);
    case (rng.range(0, 3))
      0, 1: begin
        b = tile_beat(OP_STORE, desc, tile_x, tile_y, layer);
        roughen(b, desc, 10);
        channels = channels_of(desc);
        if (rng.chance(25))
          channels = rng.range(1, channels);
        send_store(b, channels, 0);
        send(load_of(b));
      end
      2: begin
        b = tile_beat(OP_LOAD, desc, tile_x, tile_y, layer);
        roughen(b, desc, 10);
        send(b);
      end
      default: begin
        b = spread_beat(pick_op(50), desc, rng.range(2, 3), s.layers);
        if (b.op == OP_STORE)
          send_store(b, channels_of(desc), 0);
        else
          send(b);
      end
    endcase
  endtask

  task automatic wide_descriptors(int beats);
    surface_t drawn [DESCRIPTORS];
    for (int d = 0; d < DESCRIPTORS; d++)
      drawn[d] = random_wide_surface();
    for (int pass = 0; pass < 2; pass++) begin
      for (int d = 0; d < DESCRIPTORS; d++)
        configure(d, (pass == 0) ? drawn[d] : complement_surface(drawn[d]));
      for (int i = 0; i < beats; i++)
        wide_traffic((i < DESCRIPTORS) ? i : rng.range(0, DESCRIPTORS - 1));
      wait_idle();
    end
  endtask

  // Descriptor changes between beats, and lanes outside the image
  task automatic run_config();
    surface_t s;
    logic [DESCRIPTOR_WORDS-1:0][31:0] w;
    logic [LANES-1:0][31:0] data;
    request_beat_t b;
    int desc;

    s = make_surface(FMT_RGBA8_UNORM, 2, 1, 20, 10, 1, 35'hB000, 35'h1A_0000, 32'h8040_20FF);
    set_up_surface(0, s, memory_image::SPARSE);
    s = make_surface(FMT_R11G11B10F, 1, 0, 13, 7, 2, 35'hB040, 35'h1B_0000, 32'h7C0F_8001);
    set_up_surface(1, s, memory_image::SPARSE);
    s = make_surface(FMT_RG16F, 3, 2, 24, 12, 3, 35'hB080, 35'h1C_0000, 32'h3C00_7E00);
    set_up_surface(2, s, memory_image::SHARED);
    set_ports(95, 95, 1, 10, 0, 95, 1, 8, 0);

    // A load, then at once a new format for its descriptor: the load still returns its own
    // channels, also when it has no lane to send to the L1
    for (int i = 0; i < 12; i++) begin
      desc = i % 3;
      b = random_tile_beat(OP_LOAD, desc, surface_tiles_x(surfaces[desc]) - 1,
                           surface_tiles_y(surfaces[desc]) - 1, surfaces[desc].layers - 1);
      if (i % 4 < 2)
        b.lane_mask = '0;
      send(b);
      surfaces[desc].format = (surfaces[desc].format + 2 + i) % 8;
      w = surface_words(surfaces[desc]);
      data = '0;
      data[0] = w[0];
      send_config_words(desc, 0, 8'h01, data);
      send(load_of(b));
    end
    wait_idle();

    for (int i = 0; i < 36; i++) begin
      desc = rng.range(0, 3);
      case (rng.range(0, 7))
        0: begin
          // Clear texel
          data = '0;
          data[3] = rng.word();
          surfaces[desc].clear_texel = data[3];
          send_config_words(desc, 1, 8'h08, data);
        end
        1: begin
          // Size within the tile pitch, in one word
          surfaces[desc].width = rng.range(0, int'(surfaces[desc].groups_per_row) * 8);
          surfaces[desc].height = rng.range(1, 16);
          data = '0;
          data[1] = {16'(surfaces[desc].height), 16'(surfaces[desc].width)};
          send_config_words(desc, 0, 8'h02, data);
        end
        2: begin
          // Format, with the unlisted bits of the word set
          surfaces[desc].format = rng.range(0, 7);
          w = surface_words(surfaces[desc]);
          data = '0;
          data[0] = w[0] | 32'hFFFF_FCC8;
          data[2] = w[2] | 32'hFFFF_F800;
          send_config_words(desc, 0, 8'h05, data);
        end
        3: begin
          // Words past the map
          for (int lane = 0; lane < LANES; lane++)
            data[lane] = rng.word();
          send_config_words(desc, rng.range(2, 3), 8'hFF, data);
          send_config_words(desc, 1, 8'hF0, data);
        end
        4: begin
          // Another descriptor on the same lines
          s = surfaces[rng.range(0, 2)];
          s.clear_texel = rng.word();
          configure(3, s);
        end
        default: ;
      endcase
      for (int k = 0; k < 8; k++) begin
        desc = rng.range(0, 3);
        if (surfaces[desc].layers == 0)
          continue;
        if (rng.chance(10)) begin
          b = empty_beat(pick_op(50), desc, next_tag());
        end else begin
          b = random_tile_beat(pick_op(50), desc, surface_tiles_x(surfaces[desc]),
                               surface_tiles_y(surfaces[desc]), surfaces[desc].layers);
          roughen(b, desc, 30);
        end
        if (b.op == OP_STORE)
          send_store(b, channels_of(desc), 0);
        else
          send(b);
      end
    end
    wait_idle();
    wide_descriptors(48);
    flush_and_compare();
  endtask

  initial begin
    int seed;
    int model_errors;
    seed = 1;
    if ($value$plusargs("test=%s", test_name))
      $display("test %s", test_name);
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    run_seed = longint'(seed);
    memory_image::seed = memory_image::mix(run_seed ^ 64'h1234_5678);
    rng = new(run_seed);
    rf_rng = new(run_seed + 3);
    model = new();
    for (int d = 0; d < DESCRIPTORS; d++)
      surfaces[d] = make_surface(0, 0, 0, 0, 0, 0, 0, 0, 0);

    model_errors = mslsu_ref_model_check_pkg::run();
    if (model_errors != 0)
      fail($sformatf("the reference model misses %0d worked examples", model_errors));

    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "backpressure": run_backpressure();
      "formats": run_formats();
      "fragments": run_fragments();
      "rewrite_rate": run_rewrite_rate();
      "split": run_split();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "config": run_config();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
