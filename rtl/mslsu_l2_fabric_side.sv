// Fabric side of the L2 link: port registers on every l2_* pin.
// It counts the transactions that the L2 has taken and not yet answered, and
// that count survives a core reset. Once the synchronized core reset shows,
// every answer still due is dropped, and no new request is taken from the FIFO
// until none is due, so an id that the core side hands out again is never in
// the L2 twice. A request taken from the FIFO before then is counted and
// dropped in the same way as the one in the port register.
module mslsu_l2_fabric_side
  import mslsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_running,
  input  logic                      core_reset,
  input  logic                      scan_en,

  input  logic                      fetch_valid,
  output logic                      fetch_ready,
  input  logic                      fetch_write,
  input  logic [1:0]                fetch_id,
  input  logic [LINE_ADDR_BITS-1:0] fetch_addr,
  input  logic [7:0]                fetch_mask,
  input  logic [LINE_BITS-1:0]      fetch_data,

  output logic                      return_valid,
  input  logic                      return_ready,
  output logic                      return_write,
  output logic [1:0]                return_id,
  output logic [LINE_BITS-1:0]      return_data,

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

  logic       stale;
  logic [2:0] outstanding;
  logic       request_taken;
  logic       response_taken;

  // Request port. The register is loaded only while empty, so l2_req_ready
  // reaches just the valid flop and the transfer flag, and a request leaves at
  // most every other cycle. The load leaves out the reset, which asserts
  // without a clock, so the FIFO's read pointer sees registers only. A request
  // popped in the first cycles of a fabric reset is lost with the port
  // register and sent again by the core side after the handshake.
  logic load;
  logic request_clk;

  assign load = link_running & fetch_valid & ~l2_req_valid & ~stale;
  assign fetch_ready = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      l2_req_valid <= (l2_req_valid & ~l2_req_ready) | load;
      request_taken <= l2_req_valid & l2_req_ready;
    end
  end

  mslsu_clock_gate u_request_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      l2_req_write <= 1'b0;
      l2_req_id <= '0;
      l2_req_addr <= '0;
      l2_req_mask <= '0;
      l2_req_data <= '0;
    end else begin
      l2_req_write <= fetch_write;
      l2_req_id <= fetch_id;
      l2_req_addr <= fetch_addr;
      l2_req_mask <= fetch_mask;
      l2_req_data <= fetch_data;
    end
  end

  // Response port. The register takes the pins on a transfer and holds them
  // until the FIFO has the response or it is dropped.
  logic held;
  logic held_next;
  logic release_held;
  logic response_clk;

  assign return_valid = held & ~stale & link_running;
  assign release_held = (return_valid & return_ready) | (held & (stale | ~link_running));
  assign held_next = (l2_rsp_ready & l2_rsp_valid) | (held & ~release_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      l2_rsp_ready <= 1'b0;
      response_taken <= 1'b0;
    end else begin
      held <= held_next;
      l2_rsp_ready <= ~held_next;
      response_taken <= l2_rsp_ready & l2_rsp_valid;
    end
  end

  mslsu_clock_gate u_response_gate (
    .clk(clk),
    .enable((l2_rsp_ready && l2_rsp_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      return_write <= 1'b0;
      return_id <= '0;
      return_data <= '0;
    end else begin
      return_write <= l2_rsp_write;
      return_id <= l2_rsp_id;
      return_data <= l2_rsp_data;
    end
  end

  // Transactions in the L2, and the drain after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      stale <= 1'b0;
    end else begin
      outstanding <= outstanding + {2'd0, request_taken} - {2'd0, response_taken};
      if (core_reset) begin
        stale <= 1'b1;
      end else if (outstanding == '0 && !l2_req_valid && !request_taken) begin
        stale <= 1'b0;
      end
    end
  end

endmodule
