// Back end: A6 addressing, store-data queue, L1 request port, reorder buffer and return path
//
// Every tile-beat from R5 gets its lane addresses and a reorder-buffer entry in A6. Tile-beats with a lane left for
// the L1 queue a request, which picks up its store data in L7 and leaves through the east-edge port. Responses are
// put back in order by the reorder buffer and leave through the west-edge port. Credits go back to the front end
// one cycle after the slot they stand for is free.
module mslsu_back_end
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Tile-beat from R5
  input  logic a6_valid,
  input  beat_info_t a6_info,
  input  lane_res_t [LANES-1:0] a6_lanes,
  input  desc_t descs [DESCRIPTORS],

  // Store-data queue write (F2)
  input  logic sdq_wr_valid,
  input  logic [5:0] sdq_wr_index,
  input  logic [LANES*32-1:0] sdq_wr_data,

  // Credits to the front end
  output logic [1:0] rob_release,
  output logic [1:0] sdq_release,
  output logic [1:0] l1q_release,

  // L1 request
  output logic l1_req_valid,
  input  logic l1_req_ready,
  output logic l1_req_write,
  output logic [5:0] l1_req_id,
  output logic [SLOTS-1:0] l1_req_lane_mask,
  output logic [SLOTS*WORD_ADDR_BITS-1:0] l1_req_addr,
  output logic [SLOTS*32-1:0] l1_req_data,

  // L1 response
  input  logic l1_rsp_valid,
  output logic l1_rsp_ready,
  input  logic [5:0] l1_rsp_id,
  input  logic [SLOTS*32-1:0] l1_rsp_data,

  // Register-file response
  output logic rf_rsp_valid,
  input  logic rf_rsp_ready,
  output logic [1:0] rf_rsp_op,
  output logic [11:0] rf_rsp_tag,
  output logic [1:0] rf_rsp_channel,
  output logic rf_rsp_last,
  output logic [LANES-1:0] rf_rsp_lane_mask,
  output logic [LANES*32-1:0] rf_rsp_data
);

  // A6
  logic [LANES-1:0] a6_mask;
  logic [LANES-1:0] a6_cleared;
  logic [LANES*WORD_ADDR_BITS-1:0] a6_addr;
  logic [LANES-1:0] a6_request_lanes;
  logic a6_request;
  logic [5:0] a6_id;

  mslsu_address_gen u_address_gen (
    .op(a6_info.op),
    .texel_base(a6_info.texel_base),
    .plane_pitch(descs[a6_info.desc].plane_pitch),
    .lanes(a6_lanes),
    .lane_mask(a6_mask),
    .cleared_mask(a6_cleared),
    .lane_addr(a6_addr)
  );

  assign a6_request_lanes = a6_valid ? a6_mask : '0;
  assign a6_request = a6_request_lanes != '0;

  // Store-data queue
  logic sdq_rd_en;
  logic [5:0] sdq_rd_index;
  logic [LANES*32-1:0] sdq_rd_data;

  mslsu_store_queue u_store_queue (
    .clk(clk),
    .wr_valid(sdq_wr_valid),
    .wr_index(sdq_wr_index),
    .wr_data(sdq_wr_data),
    .rd_en(sdq_rd_en),
    .rd_index(sdq_rd_index),
    .rd_data(sdq_rd_data)
  );

  // L1 request queue and port
  logic l1q_issued;

  mslsu_l1_request u_l1_request (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a6_request(a6_request),
    .a6_write(a6_info.op == OP_STORE),
    .a6_id(a6_id),
    .a6_mask(a6_mask),
    .a6_addr(a6_addr),
    .a6_sdq_index(a6_info.sdq_index),
    .sdq_rd_en(sdq_rd_en),
    .sdq_rd_index(sdq_rd_index),
    .sdq_rd_data(sdq_rd_data),
    .issued(l1q_issued),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_write(l1_req_write),
    .l1_req_id(l1_req_id),
    .l1_req_lane_mask(l1_req_lane_mask),
    .l1_req_addr(l1_req_addr),
    .l1_req_data(l1_req_data)
  );

  // Reorder buffer
  logic entry_valid;
  logic [1:0] entry_op;
  logic [11:0] entry_tag;
  logic [LANES-1:0] entry_beat_lanes;
  logic entry_first;
  logic entry_last;
  logic [LANES-1:0] entry_request_lanes;
  logic [LANES-1:0] entry_cleared_lanes;
  logic [2:0] entry_format;
  logic [31:0] entry_clear_texel;
  logic [LANES*32-1:0] entry_data;
  logic entry_take;
  logic rob_retired;
  logic store_retired;

  mslsu_reorder_buffer u_reorder_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .descs(descs),
    .alloc_valid(a6_valid),
    .alloc_op(a6_info.op),
    .alloc_desc(a6_info.desc),
    .alloc_tag(a6_info.tag),
    .alloc_beat_lanes(a6_info.beat_lanes),
    .alloc_first(a6_info.first_tile),
    .alloc_last(a6_info.last_tile),
    .alloc_request_lanes(a6_request_lanes),
    .alloc_cleared_lanes(a6_cleared),
    .alloc_index(a6_id),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_id(l1_rsp_id),
    .l1_rsp_data(l1_rsp_data),
    .entry_valid(entry_valid),
    .entry_op(entry_op),
    .entry_tag(entry_tag),
    .entry_beat_lanes(entry_beat_lanes),
    .entry_first(entry_first),
    .entry_last(entry_last),
    .entry_request_lanes(entry_request_lanes),
    .entry_cleared_lanes(entry_cleared_lanes),
    .entry_format(entry_format),
    .entry_clear_texel(entry_clear_texel),
    .entry_data(entry_data),
    .entry_take(entry_take),
    .retired(rob_retired),
    .store_retired(store_retired)
  );

  // Return path
  mslsu_return_path u_return_path (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry_op(entry_op),
    .entry_tag(entry_tag),
    .entry_beat_lanes(entry_beat_lanes),
    .entry_first(entry_first),
    .entry_last(entry_last),
    .entry_request_lanes(entry_request_lanes),
    .entry_cleared_lanes(entry_cleared_lanes),
    .entry_format(entry_format),
    .entry_clear_texel(entry_clear_texel),
    .entry_data(entry_data),
    .entry_take(entry_take),
    .rf_rsp_valid(rf_rsp_valid),
    .rf_rsp_ready(rf_rsp_ready),
    .rf_rsp_op(rf_rsp_op),
    .rf_rsp_tag(rf_rsp_tag),
    .rf_rsp_channel(rf_rsp_channel),
    .rf_rsp_last(rf_rsp_last),
    .rf_rsp_lane_mask(rf_rsp_lane_mask),
    .rf_rsp_data(rf_rsp_data)
  );

  // Credit returns
  // A tile-beat without an L1 request frees its queue credit in A6, every other one when its request leaves the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_release <= '0;
      sdq_release <= '0;
      l1q_release <= '0;
    end else begin
      rob_release <= 2'(rob_retired);
      sdq_release <= 2'(store_retired);
      l1q_release <= 2'(a6_valid && !a6_request) + 2'(l1q_issued);
    end
  end

endmodule
