// Asynchronous FIFO between two clock domains.
// Each side keeps a binary pointer and its Gray copy in flops, and only the
// Gray copy crosses, through two-flop synchronizers. A word is read straight
// from the write side's storage flops once the synchronized write pointer shows
// it, so the storage-to-reader path is a timed crossing of its own. Each side
// pushes or pops only while its run input is high, clears its pointer and
// words while its clear register is high, and holds its copy of the other
// side's pointer at zero while its hold input is high. The reset handshake
// drives all three.
module mslsu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_run,
  input  logic             wr_clear,
  input  logic             wr_hold,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_run,
  input  logic             rd_clear,
  input  logic             rd_hold,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray_synced;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic                    wr_full;
  logic                    wr_push;
  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_synced;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic                    rd_pop;

  // Write pointer, full when it is one lap ahead (Gray codes differ in the top two bits only)
  assign wr_full = (wr_gray ^ rd_gray_synced) == (POINTER_BITS'(3) << (POINTER_BITS - 2));
  assign wr_ready = wr_run & ~wr_full;
  assign wr_push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + POINTER_BITS'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= to_gray(wr_binary_next);
    end
  end

  mslsu_sync #(
    .WIDTH(POINTER_BITS)
  ) u_rd_pointer_sync (
    .clk(wr_clk),
    .rst_n(~wr_hold),
    .d(rd_gray),
    .q(rd_gray_synced)
  );

  // Storage words. The write side's reset opens the clock gates, as every
  // gate is open in reset, but the words hold until the clear: the read side
  // may still pop them before it sees that reset.
  logic [WIDTH-1:0] words [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic             word_load;
    logic [WIDTH-1:0] word;

    assign word_load = wr_push && wr_binary[INDEX_BITS-1:0] == INDEX_BITS'(i);

    mslsu_clock_gate u_gate (
      .clk(wr_clk),
      .enable(word_load || wr_clear || !wr_rst_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (wr_clear) begin
        word <= '0;
      end else if (word_load) begin
        word <= wr_data;
      end
    end

    assign words[i] = word;
  end

  // Read pointer
  assign rd_valid = rd_run & (rd_gray != wr_gray_synced);
  assign rd_data = words[rd_binary[INDEX_BITS-1:0]];
  assign rd_binary_next = rd_binary + POINTER_BITS'(1);
  assign rd_pop = rd_valid & rd_ready;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= to_gray(rd_binary_next);
    end
  end

  mslsu_sync #(
    .WIDTH(POINTER_BITS)
  ) u_wr_pointer_sync (
    .clk(rd_clk),
    .rst_n(~rd_hold),
    .d(wr_gray),
    .q(wr_gray_synced)
  );

  // A side clears its pointer only while the other side does not run. The
  // other side's run input is sampled on this side's clock.
  write_clear_while_reader_runs : assert property (@(posedge wr_clk) !(wr_clear === 1'b1 && rd_run === 1'b1));
  read_clear_while_writer_runs : assert property (@(posedge rd_clk) !(rd_clear === 1'b1 && wr_run === 1'b1));

endmodule
