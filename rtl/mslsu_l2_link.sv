// L2 link: core-side retention, two clock-crossing FIFOs and the fabric port
module mslsu_l2_link
  import mslsu_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_fabric,
  input  logic                      core_rst_n,
  input  logic                      fabric_rst_n,
  input  logic                      link_core_rst_n,
  input  logic                      link_fabric_rst_n,
  input  logic                      scan_en,

  input  logic                      req_valid,
  input  logic                      req_write,
  input  logic [LINE_ADDR_BITS-1:0] req_addr,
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
  output logic [LINE_BITS-1:0]      l2_req_data,

  input  logic                      l2_rsp_valid,
  output logic                      l2_rsp_ready,
  input  logic                      l2_rsp_write,
  input  logic [1:0]                l2_rsp_id,
  input  logic [LINE_BITS-1:0]      l2_rsp_data
);

  localparam int REQUEST_BITS = 1 + 2 + LINE_ADDR_BITS + LINE_BITS;
  localparam int RESPONSE_BITS = 1 + 2 + LINE_BITS;

  // Core side
  logic                      send_valid;
  logic                      send_ready;
  logic                      send_write;
  logic [1:0]                send_id;
  logic [LINE_ADDR_BITS-1:0] send_addr;
  logic [LINE_BITS-1:0]      send_data;
  logic                      receive_valid;
  logic                      receive_write;
  logic [1:0]                receive_id;
  logic [LINE_BITS-1:0]      receive_data;

  mslsu_l2_core_side u_core_side (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .link_rst_n(link_core_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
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
  logic [LINE_BITS-1:0]      fetch_data;

  mslsu_async_fifo #(
    .WIDTH(REQUEST_BITS),
    .DEPTH(4)
  ) u_request_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_core),
    .wr_rst_n(link_core_rst_n),
    .wr_valid(send_valid),
    .wr_ready(send_ready),
    .wr_data({send_write, send_id, send_addr, send_data}),
    .rd_clk(clk_fabric),
    .rd_rst_n(link_fabric_rst_n),
    .rd_valid(fetch_valid),
    .rd_ready(fetch_ready),
    .rd_data({fetch_write, fetch_id, fetch_addr, fetch_data})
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
    .wr_rst_n(link_fabric_rst_n),
    .wr_valid(return_valid),
    .wr_ready(return_ready),
    .wr_data({return_write, return_id, return_data}),
    .rd_clk(clk_core),
    .rd_rst_n(link_core_rst_n),
    .rd_valid(receive_valid),
    .rd_ready(1'b1),
    .rd_data({receive_write, receive_id, receive_data})
  );

  // Fabric side
  mslsu_l2_fabric_side u_fabric_side (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .link_rst_n(link_fabric_rst_n),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_write(fetch_write),
    .fetch_id(fetch_id),
    .fetch_addr(fetch_addr),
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
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_write(l2_rsp_write),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_data(l2_rsp_data)
  );

endmodule
