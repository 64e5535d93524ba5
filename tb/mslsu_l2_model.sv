// L2 on the fabric clock: random latency, any order between lines, same-line order kept
module mslsu_l2_model
  import mslsu_pkg::*;
  import mslsu_ref_model_pkg::*;
  import mslsu_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [1:0] req_id,
  input  logic [LINE_ADDR_BITS-1:0] req_addr,
  input  logic [7:0] req_mask,
  input  logic [LINE_BITS-1:0] req_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic rsp_write,
  output logic [1:0] rsp_id,
  output logic [LINE_BITS-1:0] rsp_data
);

  // A response taken this long before a fabric reset may still be lost in the response FIFO, so
  // its transaction may be sent again. An older one must have reached the core side.
  localparam real ANSWER_WINDOW_NS = 16.0;

  // A request may leave the FIFO this long after rst_core_n falls, while the fabric side has not
  // yet seen the reset through its synchronizer
  localparam real CORE_RESET_WINDOW_NS = 4.0;

  typedef struct {
    logic [1:0] id;
    logic write;
    longint unsigned line;
    longint due;
    int epoch;
    int history;
    line_t data;
  } pending_t;

  typedef struct {
    logic write;
    logic [1:0] id;
    longint unsigned line;
  } request_record_t;

  // Every transaction the L2 has taken, in order, with what became of it
  typedef struct {
    logic write;
    logic [1:0] id;
    longint unsigned line;
    line_t data;
    logic [7:0] mask;
    real taken;
    real answered;
    int resent_in;
  } transaction_t;

  pending_t pending [$];
  request_record_t requests [$];
  transaction_t history [$];
  pending_t current;
  random_source rng;
  bit presenting = 0;
  bit next_ready = 0;
  int outstanding = 0;
  int fills = 0;
  int write_backs = 0;
  int transfers = 0;
  int resends = 0;
  int old_requests = 0;
  int most_outstanding = 0;

  // Id order and the latest transaction of each id
  int latest [4] = '{-1, -1, -1, -1};
  int next_id = 0;

  // Offer in progress on the request port
  bit offering = 0;
  real offer_time = 0.0;
  int offer_epoch = 0;
  bit offer_in_reset = 0;

  // Core resets, counted at each release
  int core_epoch = 0;
  real core_reset_time = -1.0;
  bit fresh_epoch = 0;

  // Requests that left the FIFO after the last core reset fell, the port register's excluded
  int popped_after_core_reset = 0;

  // Request rate: a transfer at the last edge, and when the current offer was put on the port
  bit transferred = 0;
  real previous_edge = 0.0;
  real offer_launch = 0.0;

  // First request after each release, from the release to the edge at which its valid rose
  real core_release_time = -1.0;
  real core_release_phase = 0.0;
  bit core_first_open = 0;
  real core_first_ns = -1.0;
  bit core_first_fill = 0;
  real fabric_release_time = -1.0;
  bit fabric_first_open = 0;
  real fabric_first_ns = -1.0;
  bit fabric_first_resend = 0;

  // Offer on the port, and the one that a fabric reset cut before the L2 took it
  logic offer_write = 1'b0;
  logic [1:0] offer_id = '0;
  longint unsigned offer_line = 0;
  bit cut_offer = 0;
  logic cut_write = 1'b0;
  logic [1:0] cut_id = '0;
  longint unsigned cut_line = 0;

  // Fabric resets, and the resends each one calls for until the first new transaction
  int fabric_resets = 0;
  real fabric_reset_time = -1.0;
  bit resend_open = 0;
  int last_resent = -1;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_write = 1'b0;
    rsp_id = '0;
    rsp_data = '0;
    current = '{default: 0};
  end

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    popped_after_core_reset = 0;
  end

  always @(posedge core_rst_n) begin
    core_epoch++;
    fresh_epoch = 1;
    core_release_time = $realtime;
    core_release_phase = $realtime - previous_edge;
    core_first_open = checks_armed;
    core_first_ns = -1.0;
  end

  always @(negedge rst_n)
    if (checks_armed) begin
      fabric_resets++;
      fabric_reset_time = $realtime;
      resend_open = 1;
      last_resent = -1;
      cut_offer = offering;
      cut_write = offer_write;
      cut_id = offer_id;
      cut_line = offer_line;
    end

  always @(posedge rst_n)
    if (checks_armed) begin
      fabric_release_time = $realtime;
      fabric_first_open = 1;
      fabric_first_ns = -1.0;
    end

  function automatic line_t stored_line(longint unsigned line);
    if (l2_memory.exists(line))
      return l2_memory[line];
    return memory_image::initial_line(line);
  endfunction

  // Only the pixels of the mask are written
  function automatic void write_pixels(longint unsigned line, line_t data, logic [7:0] mask);
    line_t value;
    value = stored_line(line);
    for (int pixel = 0; pixel < 8; pixel++)
      if (mask[pixel])
        value[pixel*32 +: 32] = data[pixel*32 +: 32];
    l2_memory[line] = value;
  endfunction

  function automatic bit same_transaction(transaction_t t);
    return t.write === req_write && t.line == longint'(req_addr) && t.mask === req_mask
           && (!req_write || t.data === req_data);
  endfunction

  function automatic string describe();
    return $sformatf("L2 request write %0d id %0d line 0x%0h mask %02h", req_write, req_id,
                     req_addr, req_mask);
  endfunction

  // A copy of the latest transaction of its id, taken before the last fabric reset and not yet
  // sent again since
  function automatic bit is_resend();
    int k;
    k = latest[req_id];
    if (!resend_open || k < 0)
      return 0;
    if (history[k].taken >= fabric_reset_time || history[k].resent_in == fabric_resets)
      return 0;
    return same_transaction(history[k]);
  endfunction

  function automatic void check_resend();
    int k;
    k = latest[req_id];
    if (history[k].answered >= 0.0 && history[k].answered < fabric_reset_time - ANSWER_WINDOW_NS)
      fail($sformatf("%s is a stale resend: it was answered %0.1f ns before the fabric reset",
                     describe(), fabric_reset_time - history[k].answered));
    if (k < last_resent)
      fail($sformatf("%s is resent out of order", describe()));
    last_resent = k;
    history[k].resent_in = fabric_resets;
    resends++;
  endfunction

  // A new transaction: the next id, after every resend that the last fabric reset requires
  function automatic void check_new(bit old);
    int k;
    if (resend_open) begin
      for (int id = 0; id < 4; id++) begin
        k = latest[id];
        if (k >= 0 && history[k].taken < fabric_reset_time && history[k].answered < 0.0
            && history[k].resent_in != fabric_resets)
          fail($sformatf("%s is new, but id %0d from before the fabric reset was not sent again",
                         describe(), id));
      end
      resend_open = 0;
    end
    if (!old && fresh_epoch) begin
      next_id = 0;
      fresh_epoch = 0;
    end
    if (int'(req_id) != next_id)
      fail($sformatf("%s out of order or stale: id %0d expected", describe(), next_id));
    next_id = (int'(req_id) + 1) % 4;
  endfunction

  function automatic void accept();
    pending_t entry;
    transaction_t t;
    string message;
    bit old;
    bit resend;

    foreach (pending[i])
      if (pending[i].id == req_id)
        fail($sformatf("L2 request id %0d issued again while outstanding", req_id));
    if (presenting && current.id == req_id)
      fail($sformatf("L2 request id %0d issued again while its response is offered", req_id));
    if ($isunknown({req_write, req_id, req_addr, req_mask}))
      fail($sformatf("%s has unknown bits", describe()));

    // Taken in a core reset or offered before its release: held on the port over the reset, or
    // taken from the FIFO before the fabric side saw it
    old = offer_epoch < core_epoch || offer_in_reset || core_rst_n !== 1'b1;
    if (old) begin
      old_requests++;
      if (offer_time > core_reset_time + CORE_RESET_WINDOW_NS)
        fail($sformatf("%s is stale: offered %0.2f ns after rst_core_n fell", describe(),
                       offer_time - core_reset_time));

      // Valid rose after the fall, so the request came from the FIFO, not the port register
      if (offer_launch > core_reset_time) begin
        popped_after_core_reset++;
        if (popped_after_core_reset > 2)
          fail($sformatf("%s is the request number %0d taken from the FIFO after rst_core_n fell (valid rose %0.3f ns after the fall), at most 2 allowed",
                         describe(), popped_after_core_reset, offer_launch - core_reset_time));
      end
    end else begin
      // After a core reset alone, new requests wait for every older response
      foreach (pending[i])
        if (pending[i].epoch < core_epoch)
          fail("L2 request issued before the responses of transactions from before the core reset");
      if (presenting && current.epoch < core_epoch)
        fail("L2 request issued before the responses of transactions from before the core reset");
    end

    // A fill of the same line under the same id, answered long before the reset, is a new one
    // when its id is due
    resend = is_resend();
    if (resend && !req_write && int'(req_id) == next_id
        && history[latest[req_id]].answered >= 0.0
        && history[latest[req_id]].answered < fabric_reset_time - ANSWER_WINDOW_NS)
      resend = 0;
    if (resend)
      check_resend();
    else
      check_new(old);

    // First request after a release
    if (core_first_open && !old) begin
      core_first_open = 0;
      core_first_ns = offer_launch - core_release_time;
      core_first_fill = !req_write;
    end

    // A request cut on the port by the fabric reset counts as sent again, though the L2 never took it
    if (fabric_first_open) begin
      fabric_first_open = 0;
      fabric_first_ns = offer_launch - fabric_release_time;
      fabric_first_resend = resend || (cut_offer && req_write === cut_write && req_id === cut_id
                                       && longint'(req_addr) == cut_line);
    end

    transfers++;
    requests.push_back('{req_write, req_id, longint'(req_addr)});
    entry.epoch = offer_epoch;
    entry.id = req_id;
    entry.write = req_write;
    entry.line = longint'(req_addr);
    entry.due = fabric_cycle + longint'(rng.range(l2_delay_min, l2_delay_max));
    if (req_write) begin
      foreach (pending[i])
        if (!pending[i].write && pending[i].line == entry.line)
          fail($sformatf("%s while a fill of the line is outstanding", describe()));
      message = model.check_write_back(entry.line, req_data, req_mask, resend);
      if (message != "")
        fail(message);
      write_pixels(entry.line, req_data, req_mask);
      entry.data = req_data;
      write_backs++;
    end else begin
      if (req_mask !== 8'h00)
        fail($sformatf("%s: a fill carries no pixel mask", describe()));
      if (waiting(0) > 0)
        fail($sformatf("%s while another fill is outstanding", describe()));
      if (!model.line_known(entry.line))
        fail($sformatf("fill of line 0x%0h, which no request has used", entry.line));
      else if (!old && !resend && !model.used.exists(entry.line))
        fail($sformatf("%s is stale: no beat since the last core reset uses the line", describe()));
      entry.data = stored_line(entry.line);
      model.note_fill(entry.line, entry.data);
      fills++;
    end

    if (!resend) begin
      t.write = req_write;
      t.id = req_id;
      t.line = entry.line;
      t.data = req_data;
      t.mask = req_mask;
      t.taken = $realtime;
      t.answered = -1.0;
      t.resent_in = -1;
      history.push_back(t);
      latest[req_id] = history.size() - 1;
    end else begin
      history[latest[req_id]].answered = -1.0;
    end
    entry.history = latest[req_id];
    pending.push_back(entry);
    if (pending.size() + (presenting ? 1 : 0) > 4)
      fail($sformatf("%0d L2 transactions outstanding, at most 4 allowed",
                     pending.size() + (presenting ? 1 : 0)));
  endfunction

  function automatic int waiting(bit write);
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].write == write)
        count++;
    if (presenting && current.write == write)
      count++;
    return count;
  endfunction

  function automatic void choose();
    int eligible [$];
    int pick;
    bit older;
    foreach (pending[i]) begin
      older = 0;
      for (int j = 0; j < i; j++)
        if (pending[j].line == pending[i].line)
          older = 1;
      if (pending[i].due <= fabric_cycle && !older)
        eligible.push_back(i);
    end
    if (eligible.size() == 0 || l2_hold || rng.chance(l2_gap_percent))
      return;
    pick = eligible[rng.range(0, eligible.size() - 1)];
    current = pending[pick];
    pending.delete(pick);
    presenting = 1;
  endfunction

  // The L2 is reset with the fabric domain and forgets what it had not answered
  always @(posedge clk) begin
    if (rng == null)
      rng = new(run_seed + 2);
    if (!rst_n) begin
      pending.delete();
      presenting = 0;
      offering = 0;
      transferred = 0;
    end else begin
      // One request every two cycles: valid is low at the edge after a transfer
      if (transferred && req_valid === 1'b1)
        fail($sformatf("%s offered at the fabric edge right after the transfer at %0.3f ns, at most one request every two cycles",
                       describe(), previous_edge));
      transferred = checks_armed && req_valid === 1'b1 && req_ready === 1'b1;

      if (presenting && rsp_valid && rsp_ready) begin
        if (current.write)
          model.note_write_acknowledged(current.line, current.data);
        history[current.history].answered = $realtime;
        presenting = 0;
      end
      if (req_valid === 1'b1 && !offering) begin
        offering = 1;
        offer_time = $realtime;
        offer_epoch = core_epoch;
        offer_in_reset = core_rst_n !== 1'b1;
        offer_launch = previous_edge;
        offer_write = req_write;
        offer_id = req_id;
        offer_line = longint'(req_addr);
      end else if (req_valid !== 1'b1) begin
        offering = 0;
      end
      if (checks_armed && req_valid && req_ready) begin
        accept();
        offering = 0;
      end
      if (!presenting)
        choose();
    end
    outstanding = pending.size() + (presenting ? 1 : 0);
    if (outstanding > most_outstanding)
      most_outstanding = outstanding;
    next_ready = rng.chance(l2_ready_percent);
    previous_edge = $realtime;
  end

  always @(negedge clk) begin
    req_ready <= next_ready;
    rsp_valid <= presenting;
    rsp_write <= current.write;
    rsp_id <= current.id;
    rsp_data <= current.write ? line_t'(0) : current.data;
  end

endmodule
