// Load-return reorder buffer
//
// A6 allocates one entry per tile-beat in order, and the entry index is the L1 id. L1 responses arrive in any order,
// are registered at the port, and write a load's data into the macros under the lanes that the entry asked for. Any
// response marks its entry done, and an entry without an L1 request is done at allocation. The oldest entry is read
// out once done, one per cycle, into a register that the return path takes from, and its credit goes back then.
module mslsu_reorder_buffer
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  desc_t descs [DESCRIPTORS],

  // Allocation from A6
  input  logic alloc_valid,
  input  logic [1:0] alloc_op,
  input  logic [2:0] alloc_desc,
  input  logic [11:0] alloc_tag,
  input  logic [LANES-1:0] alloc_beat_lanes,
  input  logic alloc_first,
  input  logic alloc_last,
  input  logic [LANES-1:0] alloc_request_lanes,
  input  logic [LANES-1:0] alloc_cleared_lanes,
  output logic [5:0] alloc_index,

  // L1 response port
  input  logic l1_rsp_valid,
  output logic l1_rsp_ready,
  input  logic [5:0] l1_rsp_id,
  input  logic [SLOTS*32-1:0] l1_rsp_data,

  // Oldest entry, to the return path
  output logic entry_valid,
  output logic [1:0] entry_op,
  output logic [11:0] entry_tag,
  output logic [LANES-1:0] entry_beat_lanes,
  output logic entry_first,
  output logic entry_last,
  output logic [LANES-1:0] entry_request_lanes,
  output logic [LANES-1:0] entry_cleared_lanes,
  output logic [2:0] entry_format,
  output logic [31:0] entry_clear_texel,
  output logic [LANES*32-1:0] entry_data,
  input  logic entry_take,

  // Credits
  output logic retired,
  output logic store_retired
);

  localparam int MACROS = (LANES + 1) / 2;

  typedef struct packed {
    logic [1:0] op;
    logic [2:0] desc;
    logic [11:0] tag;
    logic [LANES-1:0] beat_lanes;
    logic first;
    logic last;
    logic [LANES-1:0] request_lanes;
    logic [LANES-1:0] cleared_lanes;
  } row_t;

  row_t incoming;
  row_t rows [ROB_ENTRIES];
  logic [5:0] alloc_pointer;
  logic [5:0] read_pointer;
  logic [6:0] occupancy;
  logic [ROB_ENTRIES-1:0] done;
  logic read_entry;

  assign incoming.op = alloc_op;
  assign incoming.desc = alloc_desc;
  assign incoming.tag = alloc_tag;
  assign incoming.beat_lanes = alloc_beat_lanes;
  assign incoming.first = alloc_first;
  assign incoming.last = alloc_last;
  assign incoming.request_lanes = alloc_request_lanes;
  assign incoming.cleared_lanes = alloc_cleared_lanes;

  assign alloc_index = alloc_pointer;

  // Side table
  for (genvar r = 0; r < ROB_ENTRIES; r++) begin : g_row
    logic row_clk;
    row_t stored;

    mslsu_clock_gate u_gate (
      .clk(clk),
      .enable((alloc_valid && alloc_pointer == 6'(r)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= incoming;
    end

    assign rows[r] = stored;
  end

  // Response registers
  logic response_valid;
  logic [5:0] response_id;
  logic [SLOTS*32-1:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      l1_rsp_ready <= 1'b1;
      response_valid <= l1_rsp_valid && l1_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= l1_rsp_id;
    response_data <= l1_rsp_data;
  end

  // Done flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      if (alloc_valid) begin
        done[alloc_pointer] <= alloc_request_lanes == '0;
      end
      if (response_valid) begin
        done[response_id] <= 1'b1;
      end
    end
  end

  // Data macros
  logic [1:0] response_op;
  logic [LANES-1:0] response_lanes;
  logic write_en;
  logic [MACROS*64-1:0] write_data;
  logic [MACROS*64-1:0] write_mask;
  logic [MACROS*64-1:0] read_data;
  logic read_en;

  assign response_op = rows[response_id].op;
  assign response_lanes = rows[response_id].request_lanes;
  assign write_en = response_valid && response_op == OP_LOAD;

  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int i = 0; i < LANES; i++) begin
      write_data[i*32 +: 32] = response_data[i*32 +: 32];
      write_mask[i*32 +: 32] = {32{response_lanes[i]}};
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mslsu_sram_1r1w u_sram (
      .clk(clk),
      .rd_en(read_en),
      .rd_addr(read_pointer),
      .rd_data(read_data[m*64 +: 64]),
      .wr_en(write_en),
      .wr_addr(response_id),
      .wr_data(write_data[m*64 +: 64]),
      .wr_mask(write_mask[m*64 +: 64])
    );
  end

  // Read-out
  // The descriptor fields are copied here, where the entry frees its credit, so a configuration applied once every
  // credit is back never reaches a response still on its way out.
  row_t oldest;

  assign oldest = rows[read_pointer];
  assign read_entry = (occupancy != 7'd0) && done[read_pointer] && (!entry_valid || entry_take);
  assign read_en = read_entry && oldest.op == OP_LOAD && oldest.request_lanes != '0;
  assign retired = read_entry;
  assign store_retired = read_entry && oldest.op == OP_STORE && oldest.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (read_entry) begin
      entry_valid <= 1'b1;
    end else if (entry_take) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_entry) begin
      entry_op <= oldest.op;
      entry_tag <= oldest.tag;
      entry_beat_lanes <= oldest.beat_lanes;
      entry_first <= oldest.first;
      entry_last <= oldest.last;
      entry_request_lanes <= oldest.request_lanes;
      entry_cleared_lanes <= oldest.cleared_lanes;
      entry_format <= descs[oldest.desc].format;
      entry_clear_texel <= descs[oldest.desc].clear_texel;
    end
  end

  assign entry_data = read_data[LANES*32-1:0];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_pointer <= alloc_pointer + 6'd1;
      end
      if (read_entry) begin
        read_pointer <= read_pointer + 6'd1;
      end
      occupancy <= occupancy + 7'(alloc_valid) - 7'(read_entry);
    end
  end

  // Checks
  logic [5:0] response_age;

  assign response_age = response_id - read_pointer;

  rob_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && occupancy == 7'(ROB_ENTRIES)));
  response_expected : assert property (@(posedge clk) disable iff (!rst_n)
    !(response_valid && (7'(response_age) >= occupancy || done[response_id] || response_lanes == '0)));

endmodule
