// F1 half of the tile address: the tile index products, reduced to a few rows in carry-save form
//
// The tile coordinates are x >> 2 and y >> 1. The partial products of layer * groups_per_layer and
// (y >> 2) * groups_per_row, and the x group with the two tile select bits, are compressed to INDEX_ROWS rows whose
// sum is the tile index. F2 adds the base address to those rows and finishes with one carry-propagate add.
// Everything is modulo 2^35, the width of the line and tile addresses.
module mslsu_tile_address
  import mslsu_pkg::*;
#(
  parameter int INDEX_ROWS = 6
) (
  input  logic [13:0] tile_x,
  input  logic [14:0] tile_y,
  input  logic [10:0] layer,
  input  logic [13:0] groups_per_row,
  input  logic [27:0] groups_per_layer,

  output logic [INDEX_ROWS-1:0][LINE_ADDR_BITS-1:0] index_rows
);

  localparam int W = LINE_ADDR_BITS;
  localparam int LAYER_ROWS = 11;
  localparam int ROW_ROWS = 14;
  localparam int ROWS = LAYER_ROWS + ROW_ROWS + 1;

  logic [ROWS-1:0][W-1:0] products;

  // Partial products shifted left past the two tile select bits
  for (genvar bit_index = 0; bit_index < LAYER_ROWS; bit_index++) begin : layer_rows
    assign products[bit_index] = layer[bit_index] ? W'({groups_per_layer, 2'b00}) << bit_index : '0;
  end

  for (genvar bit_index = 0; bit_index < ROW_ROWS; bit_index++) begin : row_rows
    assign products[LAYER_ROWS + bit_index] = tile_y[bit_index + 1] ? W'({groups_per_row, 2'b00}) << bit_index : '0;
  end

  // x >> 3, then (y >> 1) & 1 and (x >> 2) & 1
  assign products[ROWS-1] = W'({tile_x[13:1], tile_y[0], tile_x[0]});

  mslsu_carry_save #(
    .WIDTH(W),
    .INPUTS(ROWS),
    .OUTPUTS(INDEX_ROWS)
  ) u_reduce (
    .rows_in(products),
    .rows_out(index_rows)
  );

endmodule
