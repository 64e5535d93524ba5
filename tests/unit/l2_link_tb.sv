// L2 link with a cache-like requester, a random-latency L2 and resets of either domain
module l2_link_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import mslsu_pkg::*;

  localparam int LINES = 6;
  localparam longint RUN_CYCLES = 60000;
  localparam int WAIT_LIMIT = 3000;

  // Clocks and resets as the top builds them
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int   core_half = 588;
  int   fabric_half = 500;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

  always #(core_half) clk_core = ~clk_core;
  always #(fabric_half) clk_fabric = ~clk_fabric;

  mslsu_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  mslsu_reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(1'b0),
    .rst_out_n(fabric_rst_n)
  );

  // Device under test
  logic                      req_valid = 1'b0;
  logic                      req_write = 1'b0;
  logic [LINE_ADDR_BITS-1:0] req_addr = '0;
  logic [7:0]                req_mask = '0;
  logic [LINE_BITS-1:0]      req_data = '0;
  logic                      req_ready;
  logic                      fill_valid;
  logic [LINE_BITS-1:0]      fill_data;
  logic                      writes_pending;
  logic                      l2_req_valid;
  logic                      l2_req_ready = 1'b0;
  logic                      l2_req_write;
  logic [1:0]                l2_req_id;
  logic [LINE_ADDR_BITS-1:0] l2_req_addr;
  logic [7:0]                l2_req_mask;
  logic [LINE_BITS-1:0]      l2_req_data;
  logic                      l2_rsp_valid = 1'b0;
  logic                      l2_rsp_ready;
  logic                      l2_rsp_write = 1'b0;
  logic [1:0]                l2_rsp_id = '0;
  logic [LINE_BITS-1:0]      l2_rsp_data = '0;

  mslsu_l2_link u_link (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(1'b0),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_mask(req_mask),
    .req_data(req_data),
    .req_ready(req_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .writes_pending(writes_pending),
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

  // The top gates the fabric port handshakes with the fabric reset
  logic port_req_valid;
  logic port_rsp_ready;

  assign port_req_valid = l2_req_valid & fabric_rst_n;
  assign port_rsp_ready = l2_rsp_ready & fabric_rst_n;

  // Bookkeeping
  typedef struct {
    bit                   write;
    int                   line;
    int                   accepted_epoch;
    int                   l2_accepts;
    int                   l2_responses;
    logic [7:0]           mask;
    logic [LINE_BITS-1:0] data;
  } transaction_t;

  transaction_t transactions [int];
  int           core_epoch = 0;
  int           errors = 0;
  int           next_serial = 1;
  bit           issuing = 1'b1;
  int           issue_percent = 60;
  int           ready_percent = 60;
  int           max_latency = 20;

  int           fills_done = 0;
  int           writes_accepted = 0;
  int           l2_accepted = 0;
  int           stale_accepted = 0;
  int           stale_answered = 0;
  int           resends = 0;
  int           core_resets = 0;
  int           fabric_resets = 0;
  int           first_cycle_accepts = 0;
  int           sweep_resets_done = 0;
  int           window_requests = 0;
  longint       core_cycle = 0;
  int           core_up_cycles = 0;
  bit           fabric_was_reset = 1'b1;
  int           request_wait = 0;
  int           fill_wait = 0;

  // Requester state
  bit                   fill_open = 1'b0;
  int                   fill_serial = 0;
  int                   current_writes [$];
  logic [LINE_BITS-1:0] expected_line [LINES];
  logic [7:0]           written_since_reset [LINES];
  logic [LINE_BITS-1:0] fill_expected;
  logic [7:0]           fill_written_before;
  int                   request_serial = 0;

  // L2 model state
  logic [LINE_BITS-1:0] memory [LINES];
  bit                   id_busy [4];
  int                   last_serial [LINES];
  bit                   stale_in_port = 1'b0;
  int                   old_window = 0;
  int                   stale_busy = 0;

  typedef struct {
    int                   line;
    bit                   write;
    logic [1:0]           id;
    logic [LINE_BITS-1:0] data;
    int                   serial;
    bit                   stale;
    longint               due;
  } response_t;

  response_t pending [$];
  longint    fabric_cycle = 0;
  int        presenting = -1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  function automatic logic [LINE_BITS-1:0] random_line_data(int serial, int line);
    logic [LINE_BITS-1:0] value;
    for (int i = 0; i < LINE_BITS / 32; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    value[31:0] = 32'(serial);
    value[63:32] = 32'(line);
    return value;
  endfunction

  // The L2 writes only the pixels whose mask bit is set
  function automatic logic [LINE_BITS-1:0] masked_write(logic [LINE_BITS-1:0] old, logic [LINE_BITS-1:0] data,
                                                         logic [7:0] mask);
    logic [LINE_BITS-1:0] value = old;
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (mask[pixel]) begin
        value[pixel*32 +: 32] = data[pixel*32 +: 32];
      end
    end
    return value;
  endfunction

  function automatic logic [LINE_ADDR_BITS-1:0] line_address(int line);
    return LINE_ADDR_BITS'(35'h1_2345_6780 + 35'(line) * 35'h11);
  endfunction

  function automatic int address_line(logic [LINE_ADDR_BITS-1:0] addr);
    for (int line = 0; line < LINES; line++) begin
      if (line_address(line) == addr) begin
        return line;
      end
    end
    return -1;
  endfunction

  // Fills that were open at a core reset, one of which an old fill must be
  int old_fills [$];

  function automatic bit old_fill_sent(int line);
    foreach (old_fills[i]) begin
      if (transactions[old_fills[i]].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Requests that the fabric side takes from the FIFO in the first fabric
  // cycles after a core reset, before its synchronizer shows the reset, belong
  // to the old core side, as does the one left in the port register
  localparam int OLD_WINDOW_CYCLES = 3;

  // On a core reset the requester forgets everything. Lines then hold what the
  // L2 holds, until an old write that is still on its way lands.
  always @(negedge rst_core_n) begin
    core_epoch++;
    core_resets++;
    request_wait = 0;
    fill_wait = 0;
    if (fill_open) begin
      old_fills.push_back(fill_serial);
    end
    fill_open = 1'b0;
    current_writes.delete();
    req_valid = 1'b0;
    stale_in_port = port_req_valid;
    old_window = OLD_WINDOW_CYCLES;
    for (int line = 0; line < LINES; line++) begin
      expected_line[line] = memory[line];
      written_since_reset[line] = '0;
    end
    for (int i = 0; i < pending.size(); i++) begin
      if (!pending[i].stale) begin
        pending[i].stale = 1'b1;
        stale_busy++;
      end
    end
  end

  // On a fabric reset the L2 is reset too and loses its queue
  always @(negedge rst_fabric_n) begin
    fabric_resets++;
    request_wait = 0;
    fill_wait = 0;
    stale_in_port = 1'b0;
    old_window = 0;
    stale_busy = 0;
    pending.delete();
    for (int line = 0; line < LINES; line++) begin
      last_serial[line] = 0;
    end
    for (int id = 0; id < 4; id++) begin
      id_busy[id] = 1'b0;
    end
    presenting = -1;
    l2_rsp_valid = 1'b0;
  end

  // Requester on the core clock
  always @(posedge clk_core) begin
    int line;
    bit accepted;
    logic [LINE_BITS-1:0] data;

    if (!core_rst_n && req_ready) begin
      fail("req_ready while the core side is in reset");
    end
    if (core_rst_n && $isunknown({req_ready, fill_valid, writes_pending})) begin
      fail("unknown core-side control output out of reset");
    end

    // writes_pending must not fall before the L2 has answered every write
    if (core_rst_n && !writes_pending) begin
      foreach (current_writes[i]) begin
        if (transactions[current_writes[i]].l2_responses == 0) begin
          fail($sformatf("writes_pending low with write %0d unanswered", current_writes[i]));
        end
      end
    end

    // Fill completion, ignored by a requester that is itself in reset
    if (fill_valid && core_rst_n) begin
      if (!fill_open) begin
        fail("fill_valid with no fill waiting");
      end else if (transactions[fill_serial].l2_responses == 0) begin
        fail($sformatf("fill_valid before the L2 answered fill %0d", fill_serial));
      end else if (fill_data !== fill_expected) begin
        fail($sformatf("fill %0d returned the wrong line data", fill_serial));
      end else begin
        fills_done++;
      end
      fill_open = 1'b0;
    end

    // Acceptance
    accepted = req_valid && req_ready;
    if (accepted) begin
      if (!core_rst_n) begin
        fail("request accepted in reset");
      end
      if (core_resets > 0 && core_up_cycles == 0) begin
        first_cycle_accepts++;
      end
      line = address_line(req_addr);
      transactions[request_serial].accepted_epoch = core_epoch;
      if (req_write) begin
        expected_line[line] = masked_write(expected_line[line], req_data, req_mask);
        written_since_reset[line] |= req_mask;
        current_writes.push_back(request_serial);
        writes_accepted++;
      end else begin
        fill_open = 1'b1;
        fill_serial = request_serial;
        fill_expected = expected_line[line];
        fill_written_before = written_since_reset[line];
      end
    end

    // Every request must be taken, and every fill answered, within a bound
    request_wait = (req_valid && !accepted) ? request_wait + 1 : 0;
    fill_wait = fill_open ? fill_wait + 1 : 0;
    if (request_wait == WAIT_LIMIT || fill_wait == WAIT_LIMIT) begin
      fail("no progress on the core side");
    end

    // Next request, held until taken, with at most one fill waiting
    if (!req_valid || accepted) begin
      req_valid <= 1'b0;
      if (issuing && $urandom_range(0, 99) < issue_percent) begin
        line = $urandom_range(0, LINES - 1);
        request_serial = next_serial;
        next_serial++;
        transactions[request_serial] = '{write: 1'b1, line: line, accepted_epoch: -1,
                                         l2_accepts: 0, l2_responses: 0, mask: '0, data: '0};
        // Like the mask cache, never write back the line of a fill in progress
        if (fill_open && line == transactions[fill_serial].line) begin
          line = (line + $urandom_range(1, LINES - 1)) % LINES;
          transactions[request_serial].line = line;
        end
        data = random_line_data(request_serial, line);
        if (!fill_open && $urandom_range(0, 99) < 35) begin
          transactions[request_serial].write = 1'b0;
          req_write <= 1'b0;
          req_mask <= '0;
        end else begin
          transactions[request_serial].data = data;
          transactions[request_serial].mask = 8'($urandom_range(1, 255));
          req_write <= 1'b1;
          req_mask <= transactions[request_serial].mask;
        end
        req_data <= data;
        req_addr <= line_address(line);
        req_valid <= 1'b1;
      end
    end

    // Drop writes that the L2 has answered once writes_pending shows it
    if (core_rst_n && !writes_pending && !accepted) begin
      current_writes.delete();
    end
  end

  // Cycles since the core reset was released, for first-cycle accesses
  always @(posedge clk_core) begin
    core_cycle++;
    core_up_cycles <= core_rst_n ? core_up_cycles + 1 : 0;
  end

  // L2 model on the fabric clock
  always @(posedge clk_fabric) begin
    int line;
    int serial;
    bit stale;
    response_t response;
    int choices [$];
    bit line_seen [LINES];

    fabric_cycle++;

    // One edge is allowed for the synchronous reset to take effect
    if (fabric_was_reset && !fabric_rst_n && (l2_req_valid || l2_rsp_ready)) begin
      fail("l2_req_valid or l2_rsp_ready left high in fabric reset");
    end
    fabric_was_reset = !fabric_rst_n;
    if (fabric_rst_n && $isunknown({l2_req_valid, l2_rsp_ready, l2_req_write, l2_req_id, l2_req_addr, l2_req_mask})) begin
      fail("unknown fabric-side output out of reset");
    end

    // Response taken by the link
    if (l2_rsp_valid && port_rsp_ready) begin
      response = pending[presenting];
      pending.delete(presenting);
      id_busy[response.id] = 1'b0;
      if (response.stale) begin
        stale_busy--;
        stale_answered++;
      end
      if (response.serial > 0) begin
        transactions[response.serial].l2_responses++;
      end
      presenting = -1;
    end

    // A request taken from the FIFO while the fabric side cannot yet know of
    // a core reset is an old one
    if (u_link.u_fabric_side.load && old_window > 0) begin
      stale_in_port = 1'b1;
      window_requests++;
    end
    if (old_window > 0) begin
      old_window--;
    end

    // Request taken from the link
    if (port_req_valid && l2_req_ready) begin
      l2_accepted++;
      line = address_line(l2_req_addr);
      serial = 0;
      stale = 1'b0;
      if (line < 0) begin
        fail($sformatf("%s request for an unknown line %h", stale_in_port ? "old" : "new", l2_req_addr));
        line = 0;
      end
      if (id_busy[l2_req_id]) begin
        fail($sformatf("id %0d sent while the L2 still holds it", l2_req_id));
      end
      if (stale_in_port) begin
        // A request of the old core side, which must still be one it sent
        stale = 1'b1;
        stale_in_port = 1'b0;
        stale_accepted++;
        if (l2_req_write) begin
          serial = int'(l2_req_data[31:0]);
          if (!transactions.exists(serial) || !transactions[serial].write || transactions[serial].line != line ||
              transactions[serial].accepted_epoch < 0 || transactions[serial].accepted_epoch >= core_epoch ||
              l2_req_data !== transactions[serial].data || l2_req_mask !== transactions[serial].mask) begin
            fail($sformatf("old write %0d does not match any write the core side sent", serial));
          end
          serial = 0;
        end else if (l2_req_mask !== 8'd0 || !old_fill_sent(line)) begin
          fail("old fill that the core side never sent");
        end
      end else begin
        if (stale_busy != 0) begin
          fail("new request sent while the L2 still answers for the old core side");
        end
        if (l2_req_write) begin
          serial = int'(l2_req_data[31:0]);
          if (!transactions.exists(serial) || !transactions[serial].write ||
              transactions[serial].accepted_epoch != core_epoch || transactions[serial].line != line) begin
            fail($sformatf("write %0d is unknown or from before a core reset", serial));
            serial = 0;
          end else if (l2_req_data !== transactions[serial].data) begin
            fail($sformatf("write %0d carries the wrong data", serial));
          end else if (l2_req_mask !== transactions[serial].mask) begin
            fail($sformatf("write %0d carries mask %b, sent with %b", serial, l2_req_mask,
                           transactions[serial].mask));
          end
        end else begin
          if (l2_req_mask !== 8'd0) begin
            fail($sformatf("fill with mask %b", l2_req_mask));
          end
          if (!fill_open || transactions[fill_serial].line != line) begin
            fail("fill that the requester is not waiting for");
          end else begin
            serial = fill_serial;
          end
        end
        if (serial > 0) begin
          if (transactions[serial].l2_accepts > 0) begin
            resends++;
          end
          transactions[serial].l2_accepts++;
          if (serial <= last_serial[line]) begin
            fail($sformatf("line %0d: request %0d sent after %0d", line, serial, last_serial[line]));
          end
          last_serial[line] = serial;
        end
      end

      // Perform in arrival order and queue the answer behind earlier ones on the line
      response.line = line;
      response.write = l2_req_write;
      response.id = l2_req_id;
      response.serial = serial;
      response.stale = stale;
      response.due = fabric_cycle + longint'($urandom_range(1, max_latency));
      // An old write lands under every pixel that the new core side has written
      // since, in the requester's view and in that of its open fill
      if (l2_req_write && stale) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          if (l2_req_mask[pixel] && !written_since_reset[line][pixel]) begin
            expected_line[line][pixel*32 +: 32] = l2_req_data[pixel*32 +: 32];
          end
          if (l2_req_mask[pixel] && fill_open && transactions[fill_serial].line == line &&
              !fill_written_before[pixel]) begin
            fill_expected[pixel*32 +: 32] = l2_req_data[pixel*32 +: 32];
          end
        end
      end
      if (l2_req_write) begin
        memory[line] = masked_write(memory[line], l2_req_data, l2_req_mask);
        response.data = random_line_data(0, 0);
      end else begin
        response.data = memory[line];
      end
      pending.push_back(response);
      id_busy[l2_req_id] = 1'b1;
      if (stale) begin
        stale_busy++;
      end
    end

    // Present one due answer at a time, the oldest of some line
    choices.delete();
    if (fabric_rst_n && presenting < 0) begin
      for (int line = 0; line < LINES; line++) begin
        line_seen[line] = 1'b0;
      end
      for (int i = 0; i < pending.size(); i++) begin
        if (!line_seen[pending[i].line] && pending[i].due <= fabric_cycle) begin
          choices.push_back(i);
        end
        line_seen[pending[i].line] = 1'b1;
      end
      if (choices.size() > 0) begin
        presenting = choices[$urandom_range(0, choices.size() - 1)];
      end
    end
    if (presenting >= 0) begin
      l2_rsp_valid <= 1'b1;
      l2_rsp_write <= pending[presenting].write;
      l2_rsp_id <= pending[presenting].id;
      l2_rsp_data <= pending[presenting].data;
    end else begin
      l2_rsp_valid <= 1'b0;
      l2_rsp_data <= {LINE_BITS{1'bx}};
    end

    l2_req_ready <= fabric_rst_n && ($urandom_range(0, 99) < ready_percent);
  end

  // Clock edges fall on even picoseconds and pins change on odd ones, so a pin
  // never changes in the same time step as a clock edge and the testbench
  // never races the design over who sees it first.
  function automatic int odd(int delay);
    return delay | 1;
  endfunction

  // Each pin is held for at least 8 cycles of the slower clock
  function automatic int shortest_pulse();
    return 16 * (core_half > fabric_half ? core_half : fabric_half);
  endfunction

  // Resets at random instants: core alone, fabric alone, or both overlapping
  task automatic random_reset();
    int kind = $urandom_range(0, 9);
    int pulse = shortest_pulse();
    #(odd($urandom_range(1, 5000)));
    if (kind < 4) begin
      rst_core_n = 1'b0;
      #(2 * ($urandom_range(pulse, pulse + 6000) / 2));
      rst_core_n = 1'b1;
    end else if (kind < 8) begin
      rst_fabric_n = 1'b0;
      #(2 * ($urandom_range(pulse, pulse + 6000) / 2));
      rst_fabric_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      #(2 * ($urandom_range(100, 3000) / 2));
      rst_fabric_n = 1'b0;
      #(2 * ($urandom_range(pulse, pulse + 3000) / 2));
      if (kind == 8) begin
        rst_core_n = 1'b1;
        #(2 * ($urandom_range(100, 3000) / 2));
        rst_fabric_n = 1'b1;
      end else begin
        rst_fabric_n = 1'b1;
        #(2 * ($urandom_range(100, 3000) / 2));
        rst_core_n = 1'b1;
      end
    end
  endtask

  // One reset alone in mid-traffic, asserted at a set offset after an edge of
  // the other domain's clock
  task automatic reset_after_other_edge(bit core, int offset, int pulse);
    issue_percent = 90;
    ready_percent = $urandom_range(30, 100);
    max_latency = $urandom_range(1, 30);
    repeat ($urandom_range(150, 400)) @(posedge clk_core);
    if (core) begin
      @(posedge clk_fabric);
      #(odd(offset));
      rst_core_n = 1'b0;
      #(pulse);
      rst_core_n = 1'b1;
    end else begin
      @(posedge clk_core);
      #(odd(offset));
      rst_fabric_n = 1'b0;
      #(pulse);
      rst_fabric_n = 1'b1;
    end
  endtask

  // Each reset alone swept over a whole period of the other clock, with short
  // and long pulses
  task automatic sweep_resets(int core_half_ps, int fabric_half_ps, int step);
    int short_pulse;
    core_half = core_half_ps;
    fabric_half = fabric_half_ps;
    short_pulse = shortest_pulse();
    for (int offset = 0; offset < 2 * fabric_half; offset += step) begin
      reset_after_other_edge(1'b1, offset, short_pulse);
      reset_after_other_edge(1'b1, offset, 10 * short_pulse);
      sweep_resets_done += 2;
    end
    for (int offset = 0; offset < 2 * core_half; offset += step) begin
      reset_after_other_edge(1'b0, offset, short_pulse);
      reset_after_other_edge(1'b0, offset, 10 * short_pulse);
      sweep_resets_done += 2;
    end
  endtask

  initial begin
    for (int line = 0; line < LINES; line++) begin
      memory[line] = random_line_data(0, line);
      expected_line[line] = memory[line];
      written_since_reset[line] = '0;
      last_serial[line] = 0;
    end
    core_half = 2 * $urandom_range(225, 375);
    fabric_half = 2 * $urandom_range(200, 325);
    #3333;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;

    while (core_cycle < RUN_CYCLES) begin
      issue_percent = $urandom_range(20, 100);
      ready_percent = $urandom_range(10, 100);
      max_latency = $urandom_range(1, 60);
      repeat ($urandom_range(200, 2500)) @(posedge clk_core);
      if ($urandom_range(0, 3) != 0) begin
        random_reset();
      end
    end
    // The clocks of the design in 50 ps steps, then each clock four times
    // slower than the other, where the handshake's waits are what keeps one
    // side from clearing under the other
    sweep_resets(588, 500, 50);
    sweep_resets(588, 2000, 200);
    sweep_resets(2352, 500, 200);

    // Quiet period, then everything must have completed
    issuing = 1'b0;
    ready_percent = 100;
    repeat (600) @(posedge clk_core);
    if (fill_open || req_valid) begin
      fail("a request never completed");
    end
    if (writes_pending) begin
      fail("writes_pending still high after the quiet period");
    end
    for (int line = 0; line < LINES; line++) begin
      if (memory[line] !== expected_line[line]) begin
        fail($sformatf("line %0d holds the wrong data at the end", line));
      end
    end
    if (fills_done < 500 || stale_accepted + stale_answered == 0 || resends == 0 || first_cycle_accepts == 0 ||
        window_requests == 0) begin
      fail("too little of the protocol was exercised");
    end

    $display("l2_link_tb: %0d fills, %0d writes, %0d L2 requests, %0d resent, %0d core resets, %0d fabric resets",
             fills_done, writes_accepted, l2_accepted, resends, core_resets, fabric_resets);
    $display("l2_link_tb: %0d old requests sent (%0d taken after a core reset), %0d old answers dropped",
             stale_accepted, window_requests, stale_answered);
    $display("l2_link_tb: %0d first-cycle accepts, %0d swept resets, %0d errors",
             first_cycle_accepts, sweep_resets_done, errors);
    if (errors != 0) begin
      $fatal(1, "l2_link_tb failed");
    end
    $finish;
  end

endmodule
