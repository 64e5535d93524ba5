// Single-port SRAM wrapper that holds the read data until the next read
module mslsu_sram_1rw #(
  parameter string MACRO = "fakeram_256x128",
  localparam int ADDR_BITS = (MACRO == "fakeram7_128x64") ? 7 : 8,
  localparam int DATA_BITS = (MACRO == "fakeram7_128x64") ? 64 : 128
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic [DATA_BITS-1:0] rdata
);

  logic [DATA_BITS-1:0] macro_rdata;
  logic [DATA_BITS-1:0] held_rdata;
  logic read_last;

  if (MACRO == "fakeram7_128x64") begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(macro_rdata)
    );
  end else begin : g_256x128
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wdata),
      .rd_out(macro_rdata)
    );
  end

  // Read data hold
  always_ff @(posedge clk) begin
    read_last <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      held_rdata <= macro_rdata;
    end
  end

  assign rdata = read_last ? macro_rdata : held_rdata;

endmodule
