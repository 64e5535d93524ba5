// Memory wrappers and macro models against reference arrays
module sram_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CYCLES = 40000;

  logic clk = 1'b0;

  always #500 clk = ~clk;

  // Single-port wrappers, one of each shape
  logic         large_ce = 1'b0;
  logic         large_we = 1'b0;
  logic [7:0]   large_addr = '0;
  logic [127:0] large_wdata = '0;
  logic [127:0] large_rdata;
  logic         small_ce = 1'b0;
  logic         small_we = 1'b0;
  logic [6:0]   small_addr = '0;
  logic [63:0]  small_wdata = '0;
  logic [63:0]  small_rdata;

  mslsu_sram_1rw #(
    .MACRO("fakeram_256x128")
  ) u_large (
    .clk(clk),
    .ce(large_ce),
    .we(large_we),
    .addr(large_addr),
    .wdata(large_wdata),
    .rdata(large_rdata)
  );

  mslsu_sram_1rw #(
    .MACRO("fakeram7_128x64")
  ) u_small (
    .clk(clk),
    .ce(small_ce),
    .we(small_we),
    .addr(small_addr),
    .wdata(small_wdata),
    .rdata(small_rdata)
  );

  // Two-port wrapper
  logic        rd_en = 1'b0;
  logic [5:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        wr_en = 1'b0;
  logic [5:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] wr_mask = '0;

  mslsu_sram_1r1w u_two_port (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_mask(wr_mask)
  );

  // Reference contents and the last value read
  logic [127:0] large_memory [256];
  logic [63:0]  small_memory [128];
  logic [63:0]  two_port_memory [64];
  logic [127:0] large_expected;
  logic [63:0]  small_expected;
  logic [63:0]  two_port_expected;
  bit           large_read_done = 1'b0;
  bit           small_read_done = 1'b0;
  bit           two_port_read_done = 1'b0;
  bit           large_idle_last = 1'b0;
  bit           four_state;
  int           errors = 0;
  int           reads = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    logic [5:0] next_read;
    logic [5:0] next_write;

    // Results of the previous cycle, held until the next read
    if (large_read_done && large_rdata !== large_expected) begin
      fail($sformatf("256x128 read %h, expected %h", large_rdata, large_expected));
    end
    if (small_read_done && small_rdata !== small_expected) begin
      fail($sformatf("128x64 read %h, expected %h", small_rdata, small_expected));
    end
    if (two_port_read_done && rd_data !== two_port_expected) begin
      fail($sformatf("64x64 read %h, expected %h", rd_data, two_port_expected));
    end

    // The macro model gives X after a cycle without a read
    if (four_state && large_idle_last && !$isunknown(u_large.g_256x128.u_macro.rd_out)) begin
      fail("256x128 model output known after a cycle without a read");
    end

    // The array updates at this edge, reads return the old word
    if (large_ce && !large_we) begin
      large_expected <= large_memory[large_addr];
      large_read_done <= 1'b1;
      reads++;
    end
    if (large_ce && large_we) begin
      large_memory[large_addr] <= large_wdata;
    end
    large_idle_last <= !large_ce;
    if (small_ce && !small_we) begin
      small_expected <= small_memory[small_addr];
      small_read_done <= 1'b1;
    end
    if (small_ce && small_we) begin
      small_memory[small_addr] <= small_wdata;
    end
    if (rd_en) begin
      two_port_expected <= two_port_memory[rd_addr];
      two_port_read_done <= 1'b1;
    end
    if (wr_en) begin
      two_port_memory[wr_addr] <= (two_port_memory[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
    end

    // Next operations, on a few addresses so that reads meet recent writes
    large_ce <= $urandom_range(0, 2) != 0;
    large_we <= 1'($urandom_range(0, 1));
    large_addr <= 8'($urandom_range(0, 7)) << $urandom_range(0, 5);
    large_wdata <= random_wide();
    small_ce <= $urandom_range(0, 2) != 0;
    small_we <= 1'($urandom_range(0, 1));
    small_addr <= 7'($urandom_range(0, 127));
    small_wdata <= 64'(random_wide());
    // The two-port wrapper forbids a read and a write of one entry in a cycle
    next_read = 6'($urandom_range(0, 7));
    next_write = 6'($urandom_range(0, 7));
    rd_en <= $urandom_range(0, 2) != 0;
    rd_addr <= next_read;
    wr_en <= $urandom_range(0, 2) != 0;
    wr_addr <= (next_write == next_read) ? next_write + 6'd1 : next_write;
    wr_data <= 64'(random_wide());
    wr_mask <= ($urandom_range(0, 1) == 1) ? '1 : 64'(random_wide());
  end

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);

    // Known contents first, through the wrappers
    for (int i = 0; i < 256; i++) begin
      large_memory[i] = random_wide();
      u_large.g_256x128.u_macro.mem[i] = large_memory[i];
    end
    for (int i = 0; i < 128; i++) begin
      small_memory[i] = 64'(random_wide());
      u_small.g_128x64.u_macro.mem[i] = small_memory[i];
    end
    for (int i = 0; i < 64; i++) begin
      two_port_memory[i] = 64'(random_wide());
      u_two_port.u_macro.mem[i] = two_port_memory[i];
    end

    repeat (CYCLES) @(posedge clk);
    $display("sram_tb: %0d reads of the 256x128 wrapper, four-state %0d, %0d errors", reads, four_state, errors);
    if (errors != 0) begin
      $fatal(1, "sram_tb failed");
    end
    $finish;
  end

endmodule
