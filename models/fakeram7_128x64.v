// Simulation model of the fakeram7_128x64 macro (1RW, registered read)
module fakeram7_128x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [6:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:127];
  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // A write with unknown control corrupts the whole array
      for (i = 0; i < 128; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end

    // Read first, so a write cycle returns the old word
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
