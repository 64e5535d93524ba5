// Admission credit counter, taken one at a time and returned as a count per cycle
module mslsu_credit_counter #(
  parameter int CREDITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic [1:0] returned,
  output logic available,
  output logic full
);

  localparam int BITS = $clog2(CREDITS + 1);

  logic [BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= BITS'(CREDITS);
    end else begin
      count <= count - BITS'(take) + BITS'(returned);
    end
  end

  assign available = count != '0;
  assign full = count == BITS'(CREDITS);

  no_overdraw : assert property (@(posedge clk) disable iff (!rst_n) !(take && !available));
  no_excess_return : assert property (@(posedge clk) disable iff (!rst_n)
                                      int'(count) - int'(take) + int'(returned) <= CREDITS);

endmodule
