// Multisample storage-image load-store unit, top level
//
// Requests from the operand collectors enter on the west edge, are resolved through the fragment-mask cache and
// leave as per-lane L1 requests on the east edge. Mask lines are filled from and written back to the L2 over the
// north-edge link on clk_fabric. Every ready and valid output is forced low by its domain's reset, which asserts
// asynchronously, so no port completes a transfer while the logic behind it is in reset.
module mslsu
  import mslsu_pkg::*;
(
  // Clocks, resets and test
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fabric_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Register-file request
  input  logic rf_req_valid,
  output logic rf_req_ready,
  input  logic [1:0] rf_req_op,
  input  logic [2:0] rf_req_desc,
  input  logic [1:0] rf_req_channel,
  input  logic rf_req_last,
  input  logic [11:0] rf_req_tag,
  input  logic [LANES-1:0] rf_req_lane_mask,
  input  logic [LANES*16-1:0] rf_req_x,
  input  logic [LANES*16-1:0] rf_req_y,
  input  logic [LANES*11-1:0] rf_req_layer,
  input  logic [LANES*3-1:0] rf_req_sample,
  input  logic [LANES*32-1:0] rf_req_data,

  // Register-file response
  output logic rf_rsp_valid,
  input  logic rf_rsp_ready,
  output logic [1:0] rf_rsp_op,
  output logic [11:0] rf_rsp_tag,
  output logic [1:0] rf_rsp_channel,
  output logic rf_rsp_last,
  output logic [LANES-1:0] rf_rsp_lane_mask,
  output logic [LANES*32-1:0] rf_rsp_data,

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

  // L2 request
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic l2_req_write,
  output logic [1:0] l2_req_id,
  output logic [LINE_ADDR_BITS-1:0] l2_req_addr,
  output logic [7:0] l2_req_mask,
  output logic [LINE_BITS-1:0] l2_req_data,

  // L2 response
  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic l2_rsp_write,
  input  logic [1:0] l2_rsp_id,
  input  logic [LINE_BITS-1:0] l2_rsp_data
);

  // Reset synchronizers
  logic core_rst_n;
  logic fabric_rst_n;

  mslsu_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  mslsu_reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .test_mode(test_mode),
    .rst_out_n(fabric_rst_n)
  );

  // Front end to mask cache
  logic f2_valid;
  beat_info_t f2_info;
  lane_req_t [LANES-1:0] f2_lanes;
  logic [LINE_ADDR_BITS-1:0] f2_line;
  logic [1:0] f2_samples_log2;
  logic [1:0] f2_fragments_log2;
  logic issue_hold;
  logic replay_req;
  logic t3_retire;

  // Mask cache to back end
  logic a6_valid;
  beat_info_t a6_info;
  lane_res_t [LANES-1:0] a6_lanes;

  // Front end to back end
  logic sdq_wr_valid;
  logic [5:0] sdq_wr_index;
  logic [LANES*32-1:0] sdq_wr_data;
  desc_t descs [DESCRIPTORS];
  logic [1:0] rob_release;
  logic [1:0] sdq_release;
  logic [1:0] l1q_release;

  // Mask cache to L2 link
  logic l2c_req_valid;
  logic l2c_req_ready;
  logic l2c_req_write;
  logic [LINE_ADDR_BITS-1:0] l2c_req_addr;
  logic [7:0] l2c_req_mask;
  logic [LINE_BITS-1:0] l2c_req_data;
  logic l2c_fill_valid;
  logic [LINE_BITS-1:0] l2c_fill_data;
  logic l2c_writes_pending;

  // Handshakes before the reset gates
  logic front_req_ready;
  logic back_rsp_valid;
  logic back_l1_req_valid;
  logic back_l1_rsp_ready;
  logic link_l2_req_valid;
  logic link_l2_rsp_ready;

  mslsu_front_end u_front_end (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rf_req_valid(rf_req_valid),
    .rf_req_ready(front_req_ready),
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

  mslsu_mask_cache u_mask_cache (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .f2_valid(f2_valid),
    .f2_info(f2_info),
    .f2_lanes(f2_lanes),
    .f2_line(f2_line),
    .f2_samples_log2(f2_samples_log2),
    .f2_fragments_log2(f2_fragments_log2),
    .issue_hold(issue_hold),
    .replay_req(replay_req),
    .t3_retire(t3_retire),
    .a6_valid(a6_valid),
    .a6_info(a6_info),
    .a6_lanes(a6_lanes),
    .l2c_req_valid(l2c_req_valid),
    .l2c_req_ready(l2c_req_ready),
    .l2c_req_write(l2c_req_write),
    .l2c_req_addr(l2c_req_addr),
    .l2c_req_mask(l2c_req_mask),
    .l2c_req_data(l2c_req_data),
    .l2c_fill_valid(l2c_fill_valid),
    .l2c_fill_data(l2c_fill_data),
    .l2c_writes_pending(l2c_writes_pending)
  );

  mslsu_back_end u_back_end (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .l1_req_valid(back_l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_write(l1_req_write),
    .l1_req_id(l1_req_id),
    .l1_req_lane_mask(l1_req_lane_mask),
    .l1_req_addr(l1_req_addr),
    .l1_req_data(l1_req_data),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(back_l1_rsp_ready),
    .l1_rsp_id(l1_rsp_id),
    .l1_rsp_data(l1_rsp_data),
    .rf_rsp_valid(back_rsp_valid),
    .rf_rsp_ready(rf_rsp_ready),
    .rf_rsp_op(rf_rsp_op),
    .rf_rsp_tag(rf_rsp_tag),
    .rf_rsp_channel(rf_rsp_channel),
    .rf_rsp_last(rf_rsp_last),
    .rf_rsp_lane_mask(rf_rsp_lane_mask),
    .rf_rsp_data(rf_rsp_data)
  );

  mslsu_l2_link u_l2_link (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .req_valid(l2c_req_valid),
    .req_ready(l2c_req_ready),
    .req_write(l2c_req_write),
    .req_addr(l2c_req_addr),
    .req_mask(l2c_req_mask),
    .req_data(l2c_req_data),
    .fill_valid(l2c_fill_valid),
    .fill_data(l2c_fill_data),
    .writes_pending(l2c_writes_pending),
    .l2_req_valid(link_l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_id(l2_req_id),
    .l2_req_addr(l2_req_addr),
    .l2_req_mask(l2_req_mask),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(link_l2_rsp_ready),
    .l2_rsp_write(l2_rsp_write),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_data(l2_rsp_data)
  );

  // Handshakes forced low in reset
  assign rf_req_ready = front_req_ready & core_rst_n;
  assign rf_rsp_valid = back_rsp_valid & core_rst_n;
  assign l1_req_valid = back_l1_req_valid & core_rst_n;
  assign l1_rsp_ready = back_l1_rsp_ready & core_rst_n;
  assign l2_req_valid = link_l2_req_valid & fabric_rst_n;
  assign l2_rsp_ready = link_l2_rsp_ready & fabric_rst_n;

  // Scan chains are stitched after placement and drive these outputs
  assign scan_out = '0;

endmodule
