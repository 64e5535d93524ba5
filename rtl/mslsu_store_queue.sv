// Store-data queue, two lanes of packed texels per register-file macro
module mslsu_store_queue
  import mslsu_pkg::*;
(
  input  logic clk,

  input  logic wr_valid,
  input  logic [5:0] wr_index,
  input  logic [LANES*32-1:0] wr_data,

  input  logic rd_en,
  input  logic [5:0] rd_index,
  output logic [LANES*32-1:0] rd_data
);

  localparam int MACROS = (LANES + 1) / 2;

  logic [MACROS*64-1:0] macro_wr_data;
  logic [MACROS*64-1:0] macro_rd_data;

  assign macro_wr_data = (MACROS * 64)'(wr_data);

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mslsu_sram_1r1w u_sram (
      .clk(clk),
      .rd_en(rd_en),
      .rd_addr(rd_index),
      .rd_data(macro_rd_data[m*64 +: 64]),
      .wr_en(wr_valid),
      .wr_addr(wr_index),
      .wr_data(macro_wr_data[m*64 +: 64]),
      .wr_mask({64{1'b1}})
    );
  end

  assign rd_data = macro_rd_data[LANES*32-1:0];

endmodule
