// Valid and ready rules on one output port of the design
module mslsu_handshake_check
  import mslsu_tb_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter string NAME = "port"
)
(
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] payload
);

  bit waiting = 0;
  logic [WIDTH-1:0] held = '0;
  int transfers = 0;

  // A valid offer must stay, unchanged, until it is taken, unless its own domain is reset
  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      waiting = 0;
    end else begin
      if ($isunknown(valid) || $isunknown(ready))
        fail($sformatf("%s valid or ready is unknown", NAME));
      if (waiting && valid !== 1'b1)
        fail($sformatf("%s valid fell before ready", NAME));
      else if (waiting && payload !== held)
        fail($sformatf("%s payload changed while waiting for ready", NAME));
      if (valid === 1'b1 && ready === 1'b1)
        transfers++;
      waiting = (valid === 1'b1) && (ready !== 1'b1);
      held = payload;
    end
  end

endmodule
