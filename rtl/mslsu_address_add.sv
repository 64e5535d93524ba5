// F2 half of an address: the base and the tile index rows reduced to two, then one carry-propagate add
module mslsu_address_add
  import mslsu_pkg::*;
#(
  parameter int INDEX_ROWS = 6
) (
  input  logic [INDEX_ROWS-1:0][LINE_ADDR_BITS-1:0] index_rows,
  input  logic [LINE_ADDR_BITS-1:0] base,
  output logic [LINE_ADDR_BITS-1:0] sum
);

  logic [1:0][LINE_ADDR_BITS-1:0] pair;

  mslsu_carry_save #(
    .WIDTH(LINE_ADDR_BITS),
    .INPUTS(INDEX_ROWS + 1),
    .OUTPUTS(2)
  ) u_reduce (
    .rows_in({base, index_rows}),
    .rows_out(pair)
  );

  assign sum = pair[0] + pair[1];

endmodule
