// Output port register with one skid entry in front of it
//
// The port flops load whenever they are empty or their content is taken, so the ready pin only drives their clock
// gate and the two valid flops. The sender never sees the pin: it may push while the skid entry is empty, and a push
// that the port cannot take waits there. With ready held high the skid entry stays empty and a push leaves every cycle.
module mslsu_output_skid #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic full,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic port_free;
  logic port_load;
  logic skid_valid;
  logic skid_load;
  logic [WIDTH-1:0] skid_data;
  logic port_clk;
  logic skid_clk;

  assign port_free = !out_valid || out_ready;
  assign port_load = port_free && (skid_valid || push);
  assign skid_load = push && !skid_valid;
  assign full = skid_valid;

  // Valid flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (port_free) begin
        out_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (port_free) begin
      out_valid <= push;
    end else begin
      skid_valid <= push;
    end
  end

  // Port flops
  mslsu_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    out_data <= skid_valid ? skid_data : push_data;
  end

  // Skid entry
  mslsu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  push_while_full : assert property (@(posedge clk) disable iff (!rst_n) !(push && skid_valid));

endmodule
