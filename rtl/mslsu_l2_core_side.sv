// Core side of the L2 link: keeps every transaction until its response.
// Entries are allocated in circular order and the entry number is the L2 id, so
// the order of the entries is the order of the requests. A sender walks them
// into the request FIFO. From the clear of the FIFOs until the link runs again
// the reset handshake holds the sender one full lap behind the next entry to
// be allocated, so it sends again every entry still waiting for a response,
// skipping those that are done, and then the entries taken meanwhile.
module mslsu_l2_core_side
  import mslsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_running,
  input  logic                      link_rewind,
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

  output logic                      send_valid,
  input  logic                      send_ready,
  output logic                      send_write,
  output logic [1:0]                send_id,
  output logic [LINE_ADDR_BITS-1:0] send_addr,
  output logic [7:0]                send_mask,
  output logic [LINE_BITS-1:0]      send_data,

  input  logic                      receive_valid,
  input  logic                      receive_write,
  input  logic [1:0]                receive_id,
  input  logic [LINE_BITS-1:0]      receive_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_write;
  logic [LINE_ADDR_BITS-1:0] entry_addr [ENTRIES];
  logic [7:0]                entry_mask [ENTRIES];
  logic [LINE_BITS-1:0]      entry_data [ENTRIES];

  // Pointers carry a lap bit, so a full lap is told apart from an empty one
  logic [2:0] alloc_pointer;
  logic [2:0] send_pointer;
  logic [2:0] alloc_pointer_next;
  logic [1:0] alloc_index;
  logic [1:0] send_index;
  logic       accept;

  assign alloc_index = alloc_pointer[1:0];
  assign send_index = send_pointer[1:0];

  // Allocation. After a rewind the entry to be allocated is the one the sender
  // looks at first, and the sender passes it in the same cycle when it is free.
  assign req_ready = rst_n & ~entry_valid[alloc_index];
  assign accept = req_valid & req_ready;
  assign alloc_pointer_next = alloc_pointer + {2'd0, accept};

  // Sender
  logic send_pending;
  logic send_skip;

  assign send_pending = link_running && (send_pointer != alloc_pointer);
  assign send_valid = send_pending & entry_valid[send_index];
  assign send_skip = send_pending & ~entry_valid[send_index];
  assign send_write = entry_write[send_index];
  assign send_id = send_index;
  assign send_addr = entry_addr[send_index];
  assign send_mask = entry_mask[send_index];
  assign send_data = entry_data[send_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      send_pointer <= '0;
    end else begin
      alloc_pointer <= alloc_pointer_next;
      if (link_rewind) begin
        send_pointer <= alloc_pointer_next ^ 3'b100;
      end else if ((send_valid && send_ready) || send_skip) begin
        send_pointer <= send_pointer + 3'd1;
      end
    end
  end

  // Responses
  logic receive_known;
  logic receive_fill;

  // A response that matches no waiting entry is ignored
  assign receive_known = receive_valid & entry_valid[receive_id] & (entry_write[receive_id] == receive_write);
  assign receive_fill = receive_known & ~receive_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      fill_valid <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (accept && alloc_index == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (receive_known && receive_id == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      fill_valid <= receive_fill;
    end
  end

  assign writes_pending = |(entry_valid & entry_write);

  // Retention buffer
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                      entry_clk;
    logic                      write;
    logic [LINE_ADDR_BITS-1:0] addr;
    logic [7:0]                mask;
    logic [LINE_BITS-1:0]      data;

    mslsu_clock_gate u_gate (
      .clk(clk),
      .enable((accept && alloc_index == 2'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        write <= 1'b0;
        addr <= '0;
        mask <= '0;
        data <= '0;
      end else begin
        write <= req_write;
        addr <= req_addr;
        mask <= req_mask;
        data <= req_data;
      end
    end

    assign entry_write[i] = write;
    assign entry_addr[i] = addr;
    assign entry_mask[i] = mask;
    assign entry_data[i] = data;
  end

  // Fill data
  logic fill_clk;

  mslsu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(receive_fill || !rst_n),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_data <= '0;
    end else begin
      fill_data <= receive_data;
    end
  end

endmodule
