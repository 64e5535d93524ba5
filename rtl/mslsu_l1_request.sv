// L1 request queue, request assembly (L7) and the east-edge port
//
// A6 writes every request into an eight-entry queue of addresses, lane mask, id and store-data queue index. The
// queue head is the request in L7: its store data is read in the cycle it becomes the head and joined with it into
// the port register, so a request that A6 writes into an empty queue is on the port two cycles later. The head
// leaves whenever the port's skid entry is empty, and each departure frees one queue credit.
module mslsu_l1_request
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Request from A6
  input  logic a6_request,
  input  logic a6_write,
  input  logic [5:0] a6_id,
  input  logic [LANES-1:0] a6_mask,
  input  logic [LANES*WORD_ADDR_BITS-1:0] a6_addr,
  input  logic [5:0] a6_sdq_index,

  // Store-data queue read
  output logic sdq_rd_en,
  output logic [5:0] sdq_rd_index,
  input  logic [LANES*32-1:0] sdq_rd_data,

  output logic issued,

  // L1 port
  output logic l1_req_valid,
  input  logic l1_req_ready,
  output logic l1_req_write,
  output logic [5:0] l1_req_id,
  output logic [SLOTS-1:0] l1_req_lane_mask,
  output logic [SLOTS*WORD_ADDR_BITS-1:0] l1_req_addr,
  output logic [SLOTS*32-1:0] l1_req_data
);

  typedef struct packed {
    logic write;
    logic [5:0] id;
    logic [LANES-1:0] mask;
    logic [LANES*WORD_ADDR_BITS-1:0] addr;
    logic [5:0] sdq_index;
  } entry_t;

  typedef struct packed {
    logic write;
    logic [5:0] id;
    logic [SLOTS-1:0] mask;
    logic [SLOTS*WORD_ADDR_BITS-1:0] addr;
    logic [SLOTS*32-1:0] data;
  } request_t;

  localparam int REQUEST_BITS = 1 + 6 + SLOTS + SLOTS * WORD_ADDR_BITS + SLOTS * 32;

  entry_t incoming;
  entry_t entries [L1Q_ENTRIES];
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic skid_full;

  assign incoming.write = a6_write;
  assign incoming.id = a6_id;
  assign incoming.mask = a6_mask;
  assign incoming.addr = a6_addr;
  assign incoming.sdq_index = a6_sdq_index;

  // Queue entries
  for (genvar e = 0; e < L1Q_ENTRIES; e++) begin : g_entry
    logic entry_clk;
    entry_t stored;

    mslsu_clock_gate u_gate (
      .clk(clk),
      .enable((a6_request && tail == 3'(e)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entries[e] = stored;
  end

  // Pointers
  assign issued = (count != 4'd0) && !skid_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (a6_request) begin
        tail <= tail + 3'd1;
      end
      if (issued) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(a6_request) - 4'(issued);
    end
  end

  // Store data for the next head
  // The read is issued only when the head changes, so the macro keeps the data of a head that waits.
  logic [2:0] next_head;
  logic head_from_a6;
  logic head_from_queue;

  assign next_head = head + 3'd1;
  assign head_from_a6 = a6_request && (count == 4'd0 || (count == 4'd1 && issued));
  assign head_from_queue = issued && count >= 4'd2;
  assign sdq_rd_en = (head_from_a6 && a6_write) || (head_from_queue && entries[next_head].write);
  assign sdq_rd_index = head_from_queue ? entries[next_head].sdq_index : a6_sdq_index;

  // L7 assembly
  logic head_write;
  logic [LANES-1:0] head_mask;
  logic [LANES*WORD_ADDR_BITS-1:0] head_addr;
  request_t request;

  assign head_write = entries[head].write;
  assign head_mask = entries[head].mask;
  assign head_addr = entries[head].addr;

  always_comb begin
    request = '0;
    request.write = head_write;
    request.id = entries[head].id;
    for (int i = 0; i < LANES; i++) begin
      request.mask[i] = head_mask[i];
      request.addr[i*WORD_ADDR_BITS +: WORD_ADDR_BITS] = head_addr[i*WORD_ADDR_BITS +: WORD_ADDR_BITS];
      if (head_write && head_mask[i]) begin
        request.data[i*32 +: 32] = sdq_rd_data[i*32 +: 32];
      end
    end
  end

  // Port register
  request_t port;

  mslsu_output_skid #(
    .WIDTH(REQUEST_BITS)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(issued),
    .push_data(request),
    .full(skid_full),
    .out_valid(l1_req_valid),
    .out_ready(l1_req_ready),
    .out_data(port)
  );

  assign l1_req_write = port.write;
  assign l1_req_id = port.id;
  assign l1_req_lane_mask = port.mask;
  assign l1_req_addr = port.addr;
  assign l1_req_data = port.data;

  // The front end holds at most one queue credit per entry, so a request never finds the queue full.
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(a6_request && count == 4'(L1Q_ENTRIES)));

endmodule
