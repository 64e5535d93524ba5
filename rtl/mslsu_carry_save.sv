// Carry-save reduction of rows by levels of 3:2 compressors, modulo 2^WIDTH
module mslsu_carry_save #(
  parameter int WIDTH = 35,
  parameter int INPUTS = 3,
  // A level turns n rows into n - n / 3, so OUTPUTS must lie on that sequence (26 rows reach 18, 12, 8, 6, 4, 3, 2).
  // The rows left over at a level pass unchanged, which suits a late row placed last.
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : reduce
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : inputs
      for (genvar row = 0; row < INPUTS; row++) begin : copy
        assign rows[row] = rows_in[row];
      end
    end else begin : compress
      localparam int GROUPS = rows_after(level - 1) / 3;
      localparam int REST = rows_after(level - 1) % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adders
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = reduce[level-1].rows[3*group];
        assign b = reduce[level-1].rows[3*group+1];
        assign c = reduce[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < REST; rest++) begin : pass
        assign rows[2*GROUPS + rest] = reduce[level-1].rows[3*GROUPS + rest];
      end
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : outputs
    assign rows_out[row] = reduce[LEVELS].rows[row];
  end

endmodule
