// L2 link: core-side retention, two clock-crossing FIFOs with their reset
// handshake, and the fabric port
module mslsu_l2_link
  import mslsu_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_fabric,
  input  logic                      core_rst_n,
  input  logic                      fabric_rst_n,
  input  logic                      scan_en,

  input  logic                      req_valid,
  input  logic                      req_write,
  input  logic [LINE_ADDR_BITS-1:0] req_addr,
  input  logic [7:0]                req_mask,
  input  logic [LINE_BITS-1:0]      req_data,
  output logic                      req_ready,
  output logic                      fill_valid,
  output logic [LINE_BITS-1:0]      fill_data,
  output logic                      writes_pending,

  output logic                      l2_req_valid,
  input  logic                      l2_req_ready,
  output logic                      l2_req_write,
  output logic [1:0]                l2_req_id,
  output logic [LINE_ADDR_BITS-1:0] l2_req_addr,
  output logic [7:0]                l2_req_mask,
  output logic [LINE_BITS-1:0]      l2_req_data,

  input  logic                      l2_rsp_valid,
  output logic                      l2_rsp_ready,
  input  logic                      l2_rsp_write,
  input  logic [1:0]                l2_rsp_id,
  input  logic [LINE_BITS-1:0]      l2_rsp_data
);

  localparam int REQUEST_BITS = 1 + 2 + LINE_ADDR_BITS + 8 + LINE_BITS;
  localparam int RESPONSE_BITS = 1 + 2 + LINE_BITS;

  // Reset handshake, one side in each domain
  logic       core_shown;
  logic [1:0] core_phase;
  logic       core_running;
  logic       core_clear;
  logic       core_hold;
  logic       core_stopped;
  logic       core_sees_fabric_reset;
  logic       fabric_shown;
  logic [1:0] fabric_phase;
  logic       fabric_running;
  logic       fabric_clear;
  logic       fabric_hold;
  logic       fabric_stopped;
  logic       fabric_sees_core_reset;

  mslsu_l2_handshake #(
    .LEADS(1'b1)
  ) u_core_handshake (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .other_shown(fabric_shown),
    .other_phase(fabric_phase),
    .shown(core_shown),
    .phase(core_phase),
    .running(core_running),
    .clear(core_clear),
    .hold(core_hold),
    .stopped(core_stopped),
    .other_reset(core_sees_fabric_reset)
  );

  mslsu_l2_handshake #(
    .LEADS(1'b0)
  ) u_fabric_handshake (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .other_shown(core_shown),
    .other_phase(core_phase),
    .shown(fabric_shown),
    .phase(fabric_phase),
    .running(fabric_running),
    .clear(fabric_clear),
    .hold(fabric_hold),
    .stopped(fabric_stopped),
    .other_reset(fabric_sees_core_reset)
  );

  // Core side
  logic                      send_valid;
  logic                      send_ready;
  logic                      send_write;
  logic [1:0]                send_id;
  logic [LINE_ADDR_BITS-1:0] send_addr;
  logic [7:0]                send_mask;
  logic [LINE_BITS-1:0]      send_data;
  logic                      receive_valid;
  logic                      receive_write;
  logic [1:0]                receive_id;
  logic [LINE_BITS-1:0]      receive_data;

  mslsu_l2_core_side u_core_side (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .link_running(core_running),
    .link_rewind(core_hold),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_mask(req_mask),
    .req_data(req_data),
    .req_ready(req_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .writes_pending(writes_pending),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_write(send_write),
    .send_id(send_id),
    .send_addr(send_addr),
    .send_mask(send_mask),
    .send_data(send_data),
    .receive_valid(receive_valid),
    .receive_write(receive_write),
    .receive_id(receive_id),
    .receive_data(receive_data)
  );

  // Requests, core to fabric
  logic                      fetch_valid;
  logic                      fetch_ready;
  logic                      fetch_write;
  logic [1:0]                fetch_id;
  logic [LINE_ADDR_BITS-1:0] fetch_addr;
  logic [7:0]                fetch_mask;
  logic [LINE_BITS-1:0]      fetch_data;

  mslsu_async_fifo #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(4)
  ) u_request_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_core),
    .wr_rst_n(core_rst_n),
    .wr_run(core_running),
    .wr_clear(core_clear),
    .wr_hold(core_hold),
    .wr_valid(send_valid),
    .wr_ready(send_ready),
    .wr_data({send_write, send_id, send_addr, send_mask, send_data}),
    .rd_clk(clk_fabric),
    .rd_run(fabric_running),
    .rd_clear(fabric_clear),
    .rd_hold(fabric_hold),
    .rd_valid(fetch_valid),
    .rd_ready(fetch_ready),
    .rd_data({fetch_write, fetch_id, fetch_addr, fetch_mask, fetch_data})
  );

  // Responses, fabric to core
  logic                 return_valid;
  logic                 return_ready;
  logic                 return_write;
  logic [1:0]           return_id;
  logic [LINE_BITS-1:0] return_data;

  mslsu_async_fifo #(
    .WIDTH(RESPONSE_BITS),
    .DEPTH(4)
  ) u_response_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_fabric),
    .wr_rst_n(fabric_rst_n),
    .wr_run(fabric_running),
    .wr_clear(fabric_clear),
    .wr_hold(fabric_hold),
    .wr_valid(return_valid),
    .wr_ready(return_ready),
    .wr_data({return_write, return_id, return_data}),
    .rd_clk(clk_core),
    .rd_run(core_running),
    .rd_clear(core_clear),
    .rd_hold(core_hold),
    .rd_valid(receive_valid),
    .rd_ready(1'b1),
    .rd_data({receive_write, receive_id, receive_data})
  );

  // Fabric side
  mslsu_l2_fabric_side u_fabric_side (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .link_running(fabric_running),
    .core_reset(fabric_sees_core_reset),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_write(fetch_write),
    .fetch_id(fetch_id),
    .fetch_addr(fetch_addr),
    .fetch_mask(fetch_mask),
    .fetch_data(fetch_data),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_write(return_write),
    .return_id(return_id),
    .return_data(return_data),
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

  // No push or pop outside the RUNNING phase or once the other domain's reset
  // shows
  logic request_push;
  logic request_pop;
  logic response_push;
  logic response_pop;

  assign request_push = send_valid & send_ready;
  assign response_pop = receive_valid;
  assign request_pop = fetch_valid & fetch_ready;
  assign response_push = return_valid & return_ready;

  core_push_or_pop_while_stopped : assert property (@(posedge clk_core)
    !((request_push === 1'b1 || response_pop === 1'b1) && (core_stopped !== 1'b0 || core_sees_fabric_reset !== 1'b0)));
  fabric_push_or_pop_while_stopped : assert property (@(posedge clk_fabric)
    !((request_pop === 1'b1 || response_push === 1'b1) && (fabric_stopped !== 1'b0 || fabric_sees_core_reset !== 1'b0)));

endmodule
