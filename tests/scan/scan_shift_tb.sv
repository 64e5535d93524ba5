// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, FLOPS, LENGTH, ON_CORE and check_flops from the chain list
  `include "scan_chains.svh"

  localparam time HALF = 5ns;
  localparam int MARGIN = 64;

  // Every flop is read by name over the last cycles of the second pattern, since one reading would pass two
  // swapped flops half the time.
  localparam int SNAPSHOTS = 16;

  // Each clock then runs alone for a few cycles, so that a flop on the other clock stands out.
  localparam int ALONE = 16;
  localparam int REPORTED = 5;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay open, so any path from them into a chain shows as unknown.
  mslsu dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bits given to each chain, and its rising edges so far
  bit history [CHAINS][$];
  int edges [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int flop_errors;
  logic [31:0] lfsr [CHAINS];

  function automatic bit fixed_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // After its edge e, flop k of a chain shows bit e-1-k on QN, inverted when k is even.
  function automatic logic expected_qn(int chain, int position);
    if (edges[chain] - 1 - position < 0) begin
      return 1'bx;
    end
    return history[chain][edges[chain] - 1 - position] ^ (position % 2 == 0);
  endfunction

  task automatic check_flop(int chain, int position, string name, logic qn);
    logic expected;
    expected = expected_qn(chain, position);
    if (qn !== expected) begin
      flop_errors++;
      if (flop_errors <= REPORTED) begin
        $error("chain %0d flop %0d (%s) holds %b, expected %b", chain, position, name, qn, expected);
      end
    end
  endtask

  // Before its length the output still holds the unknown start, and from then on the bit given that many
  // edges earlier. This is what pins each length exactly, so the flops must start unknown (no register
  // initialization option in the run).
  task automatic check_output(int chain);
    logic expected;
    expected = expected_qn(chain, LENGTH[chain] - 1);
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORTED) begin
        $error("scan_out[%0d] is %b after edge %0d, expected %b", chain, scan_out[chain], edges[chain], expected);
      end
    end
    if (expected !== 1'bx) begin
      compared[chain]++;
    end
  endtask

  // One cycle: bits set up half a period ahead of the rising edge, outputs read at the falling edge
  task automatic shift(bit core, bit fabric, bit seeded);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_CORE[chain] ? core : fabric) begin
        bit value;
        value = seeded ? 1'($urandom) : fixed_bit(chain);
        scan_in[chain] = value;
        history[chain].push_back(value);
      end
    end
    #HALF;
    clk_core = core;
    clk_fabric = fabric;
    #HALF;
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_CORE[chain] ? core : fabric) begin
        edges[chain]++;
        check_output(chain);
      end
    end
  endtask

  initial begin
    int longest;
    int errors;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      lfsr[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end

    // First pattern from a fixed generator, second from the seed
    repeat (longest + MARGIN) shift(1'b1, 1'b1, 1'b0);
    repeat (longest + MARGIN - SNAPSHOTS) shift(1'b1, 1'b1, 1'b1);
    repeat (SNAPSHOTS) begin
      shift(1'b1, 1'b1, 1'b1);
      check_flops();
    end

    repeat (ALONE) shift(1'b1, 1'b0, 1'b1);
    repeat (ALONE) shift(1'b0, 1'b1, 1'b1);
    check_flops();

    // Summary
    errors = flop_errors;
    $display("chain  clock       flops  edges  compared  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %s  %5d  %5d  %8d  %10d", chain, ON_CORE[chain] ? "clk_core  " : "clk_fabric", LENGTH[chain],
               edges[chain], compared[chain], mismatches[chain]);
      errors += mismatches[chain];
    end
    $display("%0d flops read by name %0d times, %0d readings wrong", FLOPS, SNAPSHOTS + 1, flop_errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
