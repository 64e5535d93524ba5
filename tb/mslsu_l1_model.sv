// L1 data memory: any response order, random latency and backpressure
module mslsu_l1_model
  import mslsu_pkg::*;
  import mslsu_ref_model_pkg::*;
  import mslsu_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [5:0] req_id,
  input  logic [SLOTS-1:0] req_lane_mask,
  input  logic [SLOTS*WORD_ADDR_BITS-1:0] req_addr,
  input  logic [SLOTS*32-1:0] req_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [5:0] rsp_id,
  output logic [SLOTS*32-1:0] rsp_data
);

  typedef struct {
    logic [5:0] id;
    longint accepted;
    longint due;
    logic [SLOTS*32-1:0] data;
  } pending_t;

  pending_t pending [$];
  pending_t current;
  random_source rng;
  bit presenting = 0;
  bit next_ready = 0;
  int outstanding = 0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_id = '0;
    rsp_data = '0;
    current = '{default: 0};
  end

  function automatic void accept();
    pending_t entry;
    longint unsigned address;
    foreach (pending[i])
      if (pending[i].id == req_id)
        fail($sformatf("L1 request id %0d issued again while outstanding", req_id));
    if (presenting && current.id == req_id)
      fail($sformatf("L1 request id %0d issued again while its response is offered", req_id));
    entry.id = req_id;
    entry.accepted = core_cycle;
    entry.due = core_cycle + longint'(rng.range(l1_delay_min, l1_delay_max));
    for (int slot = 0; slot < SLOTS; slot++) begin
      address = longint'(req_addr[slot*WORD_ADDR_BITS +: WORD_ADDR_BITS]);
      entry.data[slot*32 +: 32] = rng.word();
      if (req_lane_mask[slot]) begin
        if (req_write)
          l1_memory[address] = req_data[slot*32 +: 32];
        else if (l1_memory.exists(address))
          entry.data[slot*32 +: 32] = l1_memory[address];
        else
          entry.data[slot*32 +: 32] = memory_image::initial_word(address);
      end
    end
    pending.push_back(entry);
  endfunction

  function automatic void choose();
    int eligible [$];
    int pick;
    foreach (pending[i])
      if (pending[i].due <= core_cycle)
        eligible.push_back(i);
    if (eligible.size() == 0 || rng.chance(l1_gap_percent))
      return;
    pick = eligible[rng.range(0, eligible.size() - 1)];
    current = pending[pick];
    pending.delete(pick);
    presenting = 1;
    if (core_cycle - current.accepted > longint'(l1_prompt_cycles))
      l1_late = 1;
  endfunction

  // The L1 sits in the core reset domain and drops this unit's requests on that reset
  always @(posedge clk) begin
    if (rng == null)
      rng = new(run_seed + 1);
    if (!rst_n) begin
      pending.delete();
      presenting = 0;
    end else begin
      if (presenting && rsp_valid && rsp_ready)
        presenting = 0;
      if (checks_armed && req_valid && req_ready)
        accept();
      if (!presenting)
        choose();
    end
    outstanding = pending.size() + (presenting ? 1 : 0);
    next_ready = rng.chance(l1_ready_percent);
  end

  always @(negedge clk) begin
    req_ready <= next_ready;
    rsp_valid <= presenting;
    rsp_id <= current.id;
    rsp_data <= current.data;
  end

endmodule
