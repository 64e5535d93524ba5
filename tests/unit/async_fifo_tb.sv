// Asynchronous FIFO on two unrelated clocks with random traffic and resets
module async_fifo_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int WIDTH = 40;
  localparam int SEGMENTS = 40;
  localparam int SEGMENT_CYCLES = 2000;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  int               wr_half = 500;
  int               rd_half = 588;
  logic             core_source_n = 1'b0;
  logic             fabric_source_n = 1'b0;
  logic             wr_rst_n;
  logic             rd_rst_n;
  logic             wr_valid = 1'b0;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_valid;
  logic             rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // Both sides take the combined reset, each released in its own domain
  mslsu_reset_sync u_wr_reset (
    .clk(wr_clk),
    .rst_in_n(core_source_n & fabric_source_n),
    .test_mode(1'b0),
    .rst_out_n(wr_rst_n)
  );

  mslsu_reset_sync u_rd_reset (
    .clk(rd_clk),
    .rst_in_n(core_source_n & fabric_source_n),
    .test_mode(1'b0),
    .rst_out_n(rd_rst_n)
  );

  mslsu_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(4)
  ) u_fifo (
    .scan_en(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data)
  );

  logic [WIDTH-1:0] expected [$];
  int errors = 0;
  int pushes = 0;
  int pops = 0;
  int resets = 0;
  int full_cycles = 0;
  int write_percent = 50;
  int read_percent = 50;
  bit writing = 1'b1;
  logic [31:0] serial = '0;
  logic [7:0] epoch = '0;
  logic [2:0] previous_rd_gray = '0;
  logic [2:0] previous_wr_gray = '0;
  logic       rd_was_reset = 1'b1;
  logic       wr_was_reset = 1'b1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  // Scoreboard is emptied when the combined reset asserts, since both sides drop their contents
  always @(negedge (core_source_n & fabric_source_n)) begin
    expected.delete();
    epoch <= epoch + 8'd1;
  end

  // Random writer, data held until accepted
  always @(posedge wr_clk) begin
    if (!wr_rst_n && wr_ready) begin
      fail("wr_ready while the write side is in reset");
    end
    if (wr_rst_n && $isunknown(wr_ready)) begin
      fail("wr_ready unknown out of reset");
    end
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      pushes++;
      serial <= serial + 32'd1;
    end
    if (!wr_was_reset && $countones(u_fifo.wr_gray ^ previous_wr_gray) > 1) begin
      fail("write pointer moved by more than one bit");
    end
    previous_wr_gray <= u_fifo.wr_gray;
    wr_was_reset <= !wr_rst_n;
    if (wr_valid && !wr_ready && wr_rst_n) begin
      full_cycles++;
    end
    if (!wr_valid || wr_ready) begin
      wr_valid <= writing && ($urandom_range(0, 99) < write_percent);
      wr_data <= {epoch, (wr_valid && wr_ready) ? serial + 32'd1 : serial};
    end
  end

  // Random reader, every word checked in order

  always @(posedge rd_clk) begin
    if (!rd_rst_n && rd_valid) begin
      fail("rd_valid while the read side is in reset");
    end
    if (rd_rst_n && ($isunknown(rd_valid) || (rd_valid && $isunknown(rd_data)))) begin
      fail("read side unknown out of reset");
    end
    if (rd_valid && rd_ready) begin
      pops++;
      if (expected.size() == 0) begin
        fail($sformatf("read %h from an empty FIFO", rd_data));
      end else begin
        if (rd_data !== expected[0]) begin
          fail($sformatf("read %h, expected %h", rd_data, expected[0]));
        end
        void'(expected.pop_front());
      end
    end
    if (!rd_was_reset && $countones(u_fifo.rd_gray ^ previous_rd_gray) > 1) begin
      fail("read pointer moved by more than one bit");
    end
    previous_rd_gray <= u_fifo.rd_gray;
    rd_was_reset <= !rd_rst_n;
    rd_ready <= ($urandom_range(0, 99) < read_percent);
  end

  // One reset source pulse at a time, at a random instant and of random length
  task automatic pulse_reset();
    #($urandom_range(1, 3000));
    if ($urandom_range(0, 1) == 0) begin
      core_source_n = 1'b0;
      #($urandom_range(50, 4000));
      core_source_n = 1'b1;
    end else begin
      fabric_source_n = 1'b0;
      #($urandom_range(50, 4000));
      fabric_source_n = 1'b1;
    end
    resets++;
  endtask

  initial begin
    wr_half = $urandom_range(300, 900);
    rd_half = $urandom_range(300, 900);
    #2500;
    core_source_n = 1'b1;
    fabric_source_n = 1'b1;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      // New clock ratio and traffic mix
      wr_half = $urandom_range(300, 900);
      rd_half = $urandom_range(300, 900);
      write_percent = $urandom_range(10, 100);
      read_percent = $urandom_range(10, 100);
      repeat (SEGMENT_CYCLES / 2) @(posedge wr_clk);
      if (segment % 3 != 2) begin
        pulse_reset();
      end
      repeat (SEGMENT_CYCLES / 2) @(posedge wr_clk);
    end

    // Drain
    writing = 1'b0;
    read_percent = 100;
    repeat (40) @(posedge wr_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words never came out", expected.size()));
    end
    if (rd_valid) begin
      fail("rd_valid with the FIFO drained");
    end
    if (pops < 10000 || full_cycles == 0) begin
      fail($sformatf("too little traffic: %0d reads, %0d cycles full", pops, full_cycles));
    end

    $display("async_fifo_tb: %0d writes, %0d reads, %0d resets, %0d cycles full, %0d errors",
             pushes, pops, resets, full_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "async_fifo_tb failed");
    end
    $finish;
  end

endmodule
