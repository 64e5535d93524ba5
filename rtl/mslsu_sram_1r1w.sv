// Two-port register file wrapper that holds the read data until the next read
module mslsu_sram_1r1w (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic [63:0] macro_rdata;
  logic [63:0] held_rdata;
  logic read_last;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .rdata_out(macro_rdata),
    .wclk(clk),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in(wr_mask)
  );

  // Read data hold
  always_ff @(posedge clk) begin
    read_last <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      held_rdata <= macro_rdata;
    end
  end

  assign rd_data = read_last ? macro_rdata : held_rdata;

  // The macro gives no defined result for a read of the entry being written
  read_write_collision : assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1 && rd_addr === wr_addr));

endmodule
