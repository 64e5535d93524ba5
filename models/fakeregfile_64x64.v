// Simulation model of the fakeregfile_64x64 macro (1R1W, bit write mask)
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer i;

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // A write with unknown control corrupts the whole array
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end
  end

  // A read of the entry being written returns X in the written bits
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in === 1'b1 && raddr_in === waddr_in) begin
        rdata_out <= mem[raddr_in] ^ (wmask_in & {64{1'bx}});
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
