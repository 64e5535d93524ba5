// One mask-data bank of a low and a high 256x128 macro, read and written as one 256-bit line
module mslsu_mask_bank
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [LINE_BITS-1:0] wdata,
  output logic [LINE_BITS-1:0] rdata
);

  localparam int HALF_BITS = LINE_BITS / 2;

  mslsu_sram_1rw #(
    .MACRO("fakeram_256x128")
  ) u_low (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[HALF_BITS-1:0]),
    .rdata(rdata[HALF_BITS-1:0])
  );

  mslsu_sram_1rw #(
    .MACRO("fakeram_256x128")
  ) u_high (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[LINE_BITS-1:HALF_BITS]),
    .rdata(rdata[LINE_BITS-1:HALF_BITS])
  );

endmodule
