// L2 on the fabric clock: random latency, any order between lines, same-line order kept
module mslsu_l2_model
  import mslsu_pkg::*;
  import mslsu_ref_model_pkg::*;
  import mslsu_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [1:0] req_id,
  input  logic [LINE_ADDR_BITS-1:0] req_addr,
  input  logic [LINE_BITS-1:0] req_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic rsp_write,
  output logic [1:0] rsp_id,
  output logic [LINE_BITS-1:0] rsp_data
);

  typedef struct {
    logic [1:0] id;
    logic write;
    longint unsigned line;
    longint due;
    int epoch;
    line_t data;
  } pending_t;

  typedef struct {
    logic write;
    logic [1:0] id;
    longint unsigned line;
  } request_record_t;

  pending_t pending [$];
  request_record_t requests [$];
  pending_t current;
  random_source rng;
  bit presenting = 0;
  bit next_ready = 0;
  int outstanding = 0;
  int fills = 0;
  int write_backs = 0;
  int transfers = 0;
  int most_outstanding = 0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_write = 1'b0;
    rsp_id = '0;
    rsp_data = '0;
    current = '{default: 0};
  end

  function automatic void accept();
    pending_t entry;
    string message;
    foreach (pending[i])
      if (pending[i].id == req_id)
        fail($sformatf("L2 request id %0d issued again while outstanding", req_id));
    if (presenting && current.id == req_id)
      fail($sformatf("L2 request id %0d issued again while its response is offered", req_id));
    // After a core reset alone, new requests wait for every older response
    foreach (pending[i])
      if (pending[i].epoch < core_resets)
        fail("L2 request issued before the responses of transactions from before the core reset");
    if (presenting && current.epoch < core_resets)
      fail("L2 request issued before the responses of transactions from before the core reset");
    transfers++;
    requests.push_back('{req_write, req_id, longint'(req_addr)});
    entry.epoch = core_resets;
    entry.id = req_id;
    entry.write = req_write;
    entry.line = longint'(req_addr);
    entry.due = fabric_cycle + longint'(rng.range(l2_delay_min, l2_delay_max));
    if (req_write) begin
      message = model.check_write_back(entry.line, req_data);
      if (message != "")
        fail(message);
      l2_memory[entry.line] = req_data;
      entry.data = req_data;
      write_backs++;
    end else begin
      if (!model.line_known(entry.line))
        fail($sformatf("fill of line 0x%0h, which no request has used", entry.line));
      if (l2_memory.exists(entry.line))
        entry.data = l2_memory[entry.line];
      else
        entry.data = memory_image::initial_line(entry.line);
      fills++;
    end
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
    end else begin
      if (presenting && rsp_valid && rsp_ready) begin
        if (current.write)
          model.note_write_acknowledged(current.line, current.data);
        presenting = 0;
      end
      if (checks_armed && req_valid && req_ready)
        accept();
      if (!presenting)
        choose();
    end
    outstanding = pending.size() + (presenting ? 1 : 0);
    if (outstanding > most_outstanding)
      most_outstanding = outstanding;
    next_ready = rng.chance(l2_ready_percent);
  end

  always @(negedge clk) begin
    req_ready <= next_ready;
    rsp_valid <= presenting;
    rsp_write <= current.write;
    rsp_id <= current.id;
    rsp_data <= current.write ? line_t'(0) : current.data;
  end

endmodule
