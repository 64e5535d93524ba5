// F1 store channel pack and merge into one texel per lane
//
// Each store beat carries one channel, which is packed per lane and laid over the texels merged so far. The merge
// register is loaded by every absorbed beat and by the first tile-beat of the last one. After the last beat it holds
// the finished texels for the store-data queue write in F2 and is marked clear, so the next store starts from zero.
module mslsu_store_merge
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [2:0] format,
  input  logic [1:0] channel,
  input  logic [LANES*32-1:0] data,
  input  logic absorb,
  input  logic finish,

  output logic [LANES*32-1:0] texels
);

  logic clear;
  logic gated_clk;
  logic [LANES*32-1:0] merged;

  // Pack and merge
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [31:0] bits;
    logic [31:0] mask;
    logic [31:0] base;

    mslsu_pack_channel u_pack (
      .format(format),
      .channel(channel),
      .value(data[lane*32 +: 32]),
      .bits(bits),
      .mask(mask)
    );

    assign base = clear ? '0 : texels[lane*32 +: 32];
    assign merged[lane*32 +: 32] = (base & ~mask) | (bits & mask);
  end

  // Merge register
  mslsu_clock_gate u_gate (
    .clk(clk),
    .enable(absorb | finish | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    texels <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else if (absorb | finish) begin
      clear <= finish;
    end
  end

endmodule
