// Four-state reset simulation of the top with idle ports
module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import mslsu_pkg::*;

  localparam int CORE_HALF = 588;
  localparam int FABRIC_HALF = 500;
  localparam int HOLD_CYCLES = 16;
  localparam int RUN_CYCLES = 64;

  // The L1 port register has no reset and is loaded in reset from the A6 pipeline, which takes the idle inputs
  // through in nine core cycles, so the first reset checks outputs for unknowns only from then on.
  localparam int SETTLE_CYCLES = 10;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  // Idle inputs
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic rf_req_valid = 1'b0;
  logic [1:0] rf_req_op = '0;
  logic [2:0] rf_req_desc = '0;
  logic [1:0] rf_req_channel = '0;
  logic rf_req_last = 1'b0;
  logic [11:0] rf_req_tag = '0;
  logic [LANES-1:0] rf_req_lane_mask = '0;
  logic [LANES*16-1:0] rf_req_x = '0;
  logic [LANES*16-1:0] rf_req_y = '0;
  logic [LANES*11-1:0] rf_req_layer = '0;
  logic [LANES*3-1:0] rf_req_sample = '0;
  logic [LANES*32-1:0] rf_req_data = '0;
  logic rf_rsp_ready = 1'b1;
  logic l1_req_ready = 1'b1;
  logic l1_rsp_valid = 1'b0;
  logic [5:0] l1_rsp_id = '0;
  logic [SLOTS*32-1:0] l1_rsp_data = '0;
  logic l2_req_ready = 1'b1;
  logic l2_rsp_valid = 1'b0;
  logic l2_rsp_write = 1'b0;
  logic [1:0] l2_rsp_id = '0;
  logic [LINE_BITS-1:0] l2_rsp_data = '0;

  // Outputs
  logic [15:0] scan_out;
  logic rf_req_ready;
  logic rf_rsp_valid;
  logic [1:0] rf_rsp_op;
  logic [11:0] rf_rsp_tag;
  logic [1:0] rf_rsp_channel;
  logic rf_rsp_last;
  logic [LANES-1:0] rf_rsp_lane_mask;
  logic [LANES*32-1:0] rf_rsp_data;
  logic l1_req_valid;
  logic l1_req_write;
  logic [5:0] l1_req_id;
  logic [SLOTS-1:0] l1_req_lane_mask;
  logic [SLOTS*WORD_ADDR_BITS-1:0] l1_req_addr;
  logic [SLOTS*32-1:0] l1_req_data;
  logic l1_rsp_ready;
  logic l2_req_valid;
  logic l2_req_write;
  logic [1:0] l2_req_id;
  logic [LINE_ADDR_BITS-1:0] l2_req_addr;
  logic [7:0] l2_req_mask;
  logic [LINE_BITS-1:0] l2_req_data;
  logic l2_rsp_ready;

  mslsu dut (.*);

  // Checker state
  int errors = 0;
  string phase = "start";
  bit core_held = 1'b0;
  bit fabric_held = 1'b0;
  bit core_settled = 1'b0;
  bit fabric_settled = 1'b0;
  int gates_bound = 0;

  // Each distinct failure is printed once, with its first time, and counted
  int repeats [string];

  function automatic void fail(string text);
    string key = {phase, ": ", text};
    errors++;
    if (repeats.exists(key)) begin
      repeats[key]++;
    end else begin
      repeats[key] = 1;
      $error("%0t ps, %s", $time, key);
    end
  endfunction

  `define EXPECT_KNOWN(signal) \
    if ($isunknown(signal)) fail($sformatf("%s is unknown", `"signal`"));

  `define EXPECT_LOW(signal) \
    if (signal !== 1'b0) fail($sformatf("%s is %b in reset", `"signal`", signal));

  // Control outputs, grouped by the domain that drives them
  function automatic void check_core_outputs();
    `EXPECT_KNOWN(rf_req_ready)
    `EXPECT_KNOWN(rf_rsp_valid)
    `EXPECT_KNOWN(rf_rsp_op)
    `EXPECT_KNOWN(rf_rsp_last)
    `EXPECT_KNOWN(rf_rsp_channel)
    `EXPECT_KNOWN(rf_rsp_tag)
    `EXPECT_KNOWN(rf_rsp_lane_mask)
    `EXPECT_KNOWN(l1_req_valid)
    `EXPECT_KNOWN(l1_req_write)
    `EXPECT_KNOWN(l1_req_id)
    `EXPECT_KNOWN(l1_req_lane_mask)
    `EXPECT_KNOWN(l1_rsp_ready)
    `EXPECT_KNOWN(scan_out)
  endfunction

  function automatic void check_fabric_outputs();
    `EXPECT_KNOWN(l2_req_valid)
    `EXPECT_KNOWN(l2_req_write)
    `EXPECT_KNOWN(l2_req_id)
    `EXPECT_KNOWN(l2_req_mask)
    `EXPECT_KNOWN(l2_rsp_ready)
  endfunction

  function automatic void check_core_handshakes_low();
    `EXPECT_LOW(rf_req_ready)
    `EXPECT_LOW(rf_rsp_valid)
    `EXPECT_LOW(l1_req_valid)
    `EXPECT_LOW(l1_rsp_ready)
  endfunction

  function automatic void check_fabric_handshakes_low();
    `EXPECT_LOW(l2_req_valid)
    `EXPECT_LOW(l2_rsp_ready)
  endfunction

  // Gated flops with a synchronous reset, one flag per register group. Every one of them resets to zero, so we
  // compare against zero rather than only look for X, which also catches a flop that kept its two-state start value.
  logic [DESCRIPTORS-1:0] descriptor_dirty;
  logic [3:0] retention_dirty;
  logic [3:0] request_word_dirty;
  logic [3:0] response_word_dirty;
  logic fill_dirty;
  logic l2_port_dirty;
  logic return_dirty;

  for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_descriptor
    assign descriptor_dirty[i] = dut.u_front_end.u_descriptor_table.entries[i].entry !== '0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_link_entry
    assign retention_dirty[i] = {dut.u_l2_link.u_core_side.g_entry[i].write, dut.u_l2_link.u_core_side.g_entry[i].addr,
                                 dut.u_l2_link.u_core_side.g_entry[i].mask,
                                 dut.u_l2_link.u_core_side.g_entry[i].data} !== '0;
    assign request_word_dirty[i] = dut.u_l2_link.u_request_fifo.g_word[i].word !== '0;
    assign response_word_dirty[i] = dut.u_l2_link.u_response_fifo.g_word[i].word !== '0;
  end

  assign fill_dirty = dut.u_l2_link.u_core_side.fill_data !== '0;
  assign l2_port_dirty = {dut.u_l2_link.u_fabric_side.l2_req_write, dut.u_l2_link.u_fabric_side.l2_req_id,
                          dut.u_l2_link.u_fabric_side.l2_req_addr, dut.u_l2_link.u_fabric_side.l2_req_mask,
                          dut.u_l2_link.u_fabric_side.l2_req_data} !== '0;
  assign return_dirty = {dut.u_l2_link.u_fabric_side.return_write, dut.u_l2_link.u_fabric_side.return_id,
                         dut.u_l2_link.u_fabric_side.return_data} !== '0;

  function automatic void check_gated_flops();
    if (descriptor_dirty !== '0) fail($sformatf("descriptor entries not reset (%b)", descriptor_dirty));
    if (retention_dirty !== '0) fail($sformatf("L2 retention entries not reset (%b)", retention_dirty));
    if (fill_dirty !== 1'b0) fail("L2 fill register not reset");
    if (request_word_dirty !== '0) fail($sformatf("request FIFO words not reset (%b)", request_word_dirty));
    if (response_word_dirty !== '0) fail($sformatf("response FIFO words not reset (%b)", response_word_dirty));
    if (l2_port_dirty !== 1'b0) fail("L2 request port register not reset");
    if (return_dirty !== 1'b0) fail("L2 response register not reset");
  endfunction

  // Continuous checks, sampled away from the active edges
  always @(negedge clk_core) begin
    if (core_held) check_core_handshakes_low();
    if (core_settled) check_core_outputs();
  end

  always @(negedge clk_fabric) begin
    if (fabric_held) check_fabric_handshakes_low();
    if (fabric_settled) check_fabric_outputs();
  end

  // With idle inputs no valid may rise once the unit has left reset
  always @(negedge clk_core) begin
    if (core_settled && !core_held && (rf_rsp_valid !== 1'b0 || l1_req_valid !== 1'b0)) begin
      fail($sformatf("valid output without traffic (rf_rsp_valid %b, l1_req_valid %b)", rf_rsp_valid, l1_req_valid));
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_settled && !fabric_held && l2_req_valid !== 1'b0) begin
      fail($sformatf("l2_req_valid %b without traffic", l2_req_valid));
    end
  end

  // Reset phases
  // A single reset falls 200 ps into a cycle, where a registered ready would still be high at the next edge
  task automatic assert_core_reset();
    @(posedge clk_core);
    #200;
    rst_core_n = 1'b0;
    core_held = 1'b1;
    #1;
    check_core_handshakes_low();
  endtask

  task automatic assert_fabric_reset();
    @(posedge clk_fabric);
    #200;
    rst_fabric_n = 1'b0;
    fabric_held = 1'b1;
    #1;
    check_fabric_handshakes_low();
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_held = 1'b0;
  endtask

  task automatic release_fabric_reset();
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_held = 1'b0;
  endtask

  task automatic expect_ready_after_release();
    if (rf_req_ready !== 1'b1) fail($sformatf("rf_req_ready is %b after release", rf_req_ready));
    if (l1_rsp_ready !== 1'b1) fail($sformatf("l1_rsp_ready is %b after release", l1_rsp_ready));
    if (l2_rsp_ready !== 1'b1) fail($sformatf("l2_rsp_ready is %b after release", l2_rsp_ready));
  endtask

  initial begin
    // Both resets from an unknown start
    phase = "both resets held";
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_held = 1'b1;
    fabric_held = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    core_settled = 1'b1;
    fabric_settled = 1'b1;
    repeat (HOLD_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    check_gated_flops();

    phase = "after both resets";
    fork
      release_core_reset();
      release_fabric_reset();
    join
    repeat (RUN_CYCLES) @(posedge clk_core);
    check_gated_flops();
    expect_ready_after_release();

    // Core reset alone, fabric clock and state running
    phase = "core reset held";
    assert_core_reset();
    repeat (HOLD_CYCLES) @(posedge clk_core);
    check_gated_flops();
    phase = "after core reset";
    release_core_reset();
    repeat (RUN_CYCLES) @(posedge clk_core);
    check_gated_flops();
    expect_ready_after_release();

    // Fabric reset alone, core running
    phase = "fabric reset held";
    assert_fabric_reset();
    repeat (HOLD_CYCLES) @(posedge clk_fabric);
    check_gated_flops();
    phase = "after fabric reset";
    release_fabric_reset();
    repeat (RUN_CYCLES) @(posedge clk_fabric);
    check_gated_flops();
    expect_ready_after_release();

    // A simulator that ignores the bind would pass the gate check silently
    if (gates_bound == 0) fail("no clock gate checker was bound");

    foreach (repeats[key]) begin
      if (repeats[key] > 1) $display("%s (%0d times)", key, repeats[key]);
    end
    $display("reset_x_tb: %0d clock gates checked, %0d errors", gates_bound, errors);
    if (errors != 0) begin
      $fatal(1, "reset_x_tb failed");
    end
    $finish;
  end

endmodule

// Bound into every clock gate: while the reset of the gate's clock domain is held its enable must be on, or the
// flops behind it never see their synchronous reset. The domain is told by the period of the gate's clock.
module reset_x_gate_check (
  input logic clk,
  input logic enable
);
  timeunit 1ps;
  timeprecision 1ps;

  time last_edge = 0;
  time period = 0;
  string gate;
  string suffix = ".u_reset_x_check";

  initial begin
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - suffix.len() - 1);
    reset_x_tb.gates_bound++;
  end

  always @(posedge clk) begin
    period = $time - last_edge;
    last_edge = $time;
  end

  always @(negedge clk) begin
    if (period == 2 * reset_x_tb.CORE_HALF && reset_x_tb.core_held && enable !== 1'b1) begin
      reset_x_tb.fail($sformatf("%s enable is %b in core reset", gate, enable));
    end
    if (period == 2 * reset_x_tb.FABRIC_HALF && reset_x_tb.fabric_held && enable !== 1'b1) begin
      reset_x_tb.fail($sformatf("%s enable is %b in fabric reset", gate, enable));
    end
  end

endmodule

bind mslsu_clock_gate reset_x_gate_check u_reset_x_check (.clk(clk), .enable(enable));
