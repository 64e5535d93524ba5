// Q0 request register at the west edge, with one skid entry behind it
//
// Every request pin goes straight into a port flop, so the only logic on the pin side is the flop itself. The port
// flops load only while the registered ready is high, which their clock gate enforces. When the stage behind does not
// take the port beat and ready is high, the beat moves into the skid entry before it can be overwritten. Ready is
// computed without looking at the valid pin, so it assumes a beat arrives whenever ready was high.
module mslsu_request_skid #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_take
);

  logic port_clk;
  logic skid_clk;
  logic port_valid;
  logic port_used;
  logic port_full;
  logic [WIDTH-1:0] port_data;
  logic skid_full;
  logic [WIDTH-1:0] skid_data;
  logic skid_load;
  logic port_leave;
  logic skid_full_next;
  logic port_full_next;

  // Port flops
  mslsu_clock_gate u_port_gate (
    .clk(clk),
    .enable(in_ready | !rst_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid <= in_valid;
    port_data <= in_data;
  end

  // The valid flop has no reset, to keep the pin path a bare flop. port_used masks it until the first load.
  assign port_full = port_valid & !port_used;

  // Skid entry
  assign skid_load = !skid_full & port_full & !out_take & in_ready;
  assign port_leave = (!skid_full & port_full & out_take) | skid_load;

  mslsu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
  end

  // Oldest beat first
  assign out_valid = skid_full | port_full;
  assign out_data = skid_full ? skid_data : port_data;

  // Ready
  assign skid_full_next = skid_full ? !out_take : skid_load;
  assign port_full_next = in_ready | (port_full & !port_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_used <= 1'b1;
      skid_full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      port_used <= !in_ready & (port_used | port_leave);
      skid_full <= skid_full_next;
      in_ready <= !skid_full_next | !port_full_next;
    end
  end

  // A port beat that is overwritten while the skid entry is full is lost
  no_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(in_ready && skid_full && port_full));
  take_when_valid : assert property (@(posedge clk) disable iff (!rst_n) !(out_take && !out_valid));

endmodule
