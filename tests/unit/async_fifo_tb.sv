// Asynchronous FIFO on two unrelated clocks with random traffic, and resets of
// either domain through the reset handshake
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
  logic             wr_run;
  logic             wr_clear;
  logic             wr_hold;
  logic             rd_run;
  logic             rd_clear;
  logic             rd_hold;
  logic             wr_valid = 1'b0;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_valid;
  logic             rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // Each side has the reset of its own domain, and the handshake of the link
  // stops, clears and releases both, the write side leading
  mslsu_reset_sync u_wr_reset (
    .clk(wr_clk),
    .rst_in_n(core_source_n),
    .test_mode(1'b0),
    .rst_out_n(wr_rst_n)
  );

  mslsu_reset_sync u_rd_reset (
    .clk(rd_clk),
    .rst_in_n(fabric_source_n),
    .test_mode(1'b0),
    .rst_out_n(rd_rst_n)
  );

  logic       wr_shown;
  logic [1:0] wr_phase;
  logic       wr_stopped;
  logic       wr_sees_reset;
  logic       rd_shown;
  logic [1:0] rd_phase;
  logic       rd_stopped;
  logic       rd_sees_reset;

  mslsu_l2_handshake #(
    .LEADS(1'b1)
  ) u_wr_handshake (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .other_shown(rd_shown),
    .other_phase(rd_phase),
    .shown(wr_shown),
    .phase(wr_phase),
    .running(wr_run),
    .clear(wr_clear),
    .hold(wr_hold),
    .stopped(wr_stopped),
    .other_reset(wr_sees_reset)
  );

  mslsu_l2_handshake #(
    .LEADS(1'b0)
  ) u_rd_handshake (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .other_shown(wr_shown),
    .other_phase(wr_phase),
    .shown(rd_shown),
    .phase(rd_phase),
    .running(rd_run),
    .clear(rd_clear),
    .hold(rd_hold),
    .stopped(rd_stopped),
    .other_reset(rd_sees_reset)
  );

  mslsu_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(4)
  ) u_fifo (
    .scan_en(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_run(wr_run),
    .wr_clear(wr_clear),
    .wr_hold(wr_hold),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .rd_clk(rd_clk),
    .rd_run(rd_run),
    .rd_clear(rd_clear),
    .rd_hold(rd_hold),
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
  logic       rd_was_cleared = 1'b1;
  logic       wr_was_cleared = 1'b1;
  int         clears = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, text);
    end
  endtask

  // The scoreboard is emptied when the write side clears its pointer. Both
  // sides have stopped by then, so every word popped before it was in order.
  always @(posedge wr_clk) begin
    if (wr_clear && !wr_was_cleared) begin
      expected.delete();
      epoch <= epoch + 8'd1;
      clears++;
    end
    if (wr_clear && rd_run) begin
      fail("write side cleared while the read side runs");
    end
  end

  always @(posedge rd_clk) begin
    if (rd_clear && wr_run) begin
      fail("read side cleared while the write side runs");
    end
  end

  // Random writer, data held until accepted
  always @(posedge wr_clk) begin
    if (wr_stopped && wr_ready) begin
      fail("wr_ready while the write side is stopped");
    end
    if (!wr_stopped && $isunknown(wr_ready)) begin
      fail("wr_ready unknown while running");
    end
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      pushes++;
      serial <= serial + 32'd1;
    end
    if (!wr_was_cleared && $countones(u_fifo.wr_gray ^ previous_wr_gray) > 1) begin
      fail("write pointer moved by more than one bit");
    end
    previous_wr_gray <= u_fifo.wr_gray;
    wr_was_cleared <= wr_clear;
    if (wr_valid && !wr_ready && wr_run) begin
      full_cycles++;
    end
    if (!wr_valid || wr_ready) begin
      wr_valid <= writing && ($urandom_range(0, 99) < write_percent);
      wr_data <= {epoch, (wr_valid && wr_ready) ? serial + 32'd1 : serial};
    end
  end

  // Random reader, every word checked in order

  always @(posedge rd_clk) begin
    if (rd_stopped && rd_valid) begin
      fail("rd_valid while the read side is stopped");
    end
    if (!rd_stopped && ($isunknown(rd_valid) || (rd_valid && $isunknown(rd_data)))) begin
      fail("read side unknown while running");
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
    if (!rd_was_cleared && $countones(u_fifo.rd_gray ^ previous_rd_gray) > 1) begin
      fail("read pointer moved by more than one bit");
    end
    previous_rd_gray <= u_fifo.rd_gray;
    rd_was_cleared <= rd_clear;
    rd_ready <= ($urandom_range(0, 99) < read_percent);
  end

  // One reset source pulse at a time, at a random instant, held for at least
  // 8 cycles of the slower clock
  task automatic pulse_reset();
    int shortest = 16 * (wr_half > rd_half ? wr_half : rd_half);
    #($urandom_range(1, 3000));
    if ($urandom_range(0, 1) == 0) begin
      core_source_n = 1'b0;
      #($urandom_range(shortest, shortest + 4000));
      core_source_n = 1'b1;
    end else begin
      fabric_source_n = 1'b0;
      #($urandom_range(shortest, shortest + 4000));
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
    if (pops < 10000 || full_cycles == 0 || clears < resets) begin
      fail($sformatf("too little exercised: %0d reads, %0d cycles full, %0d clears for %0d resets", pops, full_cycles,
                     clears, resets));
    end

    $display("async_fifo_tb: %0d writes, %0d reads, %0d resets, %0d clears, %0d cycles full, %0d errors",
             pushes, pops, resets, clears, full_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "async_fifo_tb failed");
    end
    $finish;
  end

endmodule
