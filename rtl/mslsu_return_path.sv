// Return path from the reorder buffer to the west-edge response port
//
// The first tile-beat of a request beat loads the beat register and later tile-beats add their lanes, which never
// overlap. A complete load sends one response beat per channel of its format, every lane through its own unpack
// converter, and any other operation sends one beat. The beat register takes the next request beat in the cycle its
// last response beat leaves, so single-channel beats flow at one per cycle.
module mslsu_return_path
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Oldest reorder-buffer entry
  input  logic entry_valid,
  input  logic [1:0] entry_op,
  input  logic [11:0] entry_tag,
  input  logic [LANES-1:0] entry_beat_lanes,
  input  logic entry_first,
  input  logic entry_last,
  input  logic [LANES-1:0] entry_request_lanes,
  input  logic [LANES-1:0] entry_cleared_lanes,
  input  logic [2:0] entry_format,
  input  logic [31:0] entry_clear_texel,
  input  logic [LANES*32-1:0] entry_data,
  output logic entry_take,

  // Register-file response port
  output logic rf_rsp_valid,
  input  logic rf_rsp_ready,
  output logic [1:0] rf_rsp_op,
  output logic [11:0] rf_rsp_tag,
  output logic [1:0] rf_rsp_channel,
  output logic rf_rsp_last,
  output logic [LANES-1:0] rf_rsp_lane_mask,
  output logic [LANES*32-1:0] rf_rsp_data
);

  typedef struct packed {
    logic [1:0] op;
    logic [11:0] tag;
    logic [1:0] channel;
    logic last;
    logic [LANES-1:0] lane_mask;
    logic [LANES*32-1:0] data;
  } response_t;

  localparam int RESPONSE_BITS = 2 + 12 + 2 + 1 + LANES + LANES * 32;

  // Beat register
  logic beat_valid;
  logic beat_complete;
  logic [1:0] beat_channel;
  logic [1:0] beat_op;
  logic [2:0] beat_format;
  logic [11:0] beat_tag;
  logic [LANES-1:0] beat_lanes;
  logic [LANES-1:0] beat_live;
  logic [31:0] beat_texel [LANES];

  // Channels of the format
  logic [1:0] last_channel;
  logic last_beat;
  logic skid_full;
  logic send;
  logic finish;

  always_comb begin
    case (beat_format)
      FMT_RGBA8_UNORM, FMT_RGBA8_SNORM, FMT_RGB10A2: last_channel = 2'd3;
      FMT_RG16F: last_channel = 2'd1;
      FMT_R11G11B10F: last_channel = 2'd2;
      default: last_channel = 2'd0;
    endcase
  end

  assign last_beat = (beat_op != OP_LOAD) || beat_channel == last_channel;
  assign send = beat_valid && beat_complete && !skid_full;
  assign finish = send && last_beat;

  // Merge
  // A later tile-beat always finds its own request beat waiting incomplete in the beat register.
  logic [LANES-1:0] entry_live;

  assign entry_take = entry_valid && (!entry_first || !beat_valid || finish);
  assign entry_live = entry_request_lanes | entry_cleared_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_complete <= 1'b0;
      beat_channel <= '0;
    end else if (entry_take && entry_first) begin
      beat_valid <= 1'b1;
      beat_complete <= entry_last;
      beat_channel <= '0;
    end else begin
      if (entry_take) begin
        beat_complete <= entry_last;
      end
      if (finish) begin
        beat_valid <= 1'b0;
      end else if (send) begin
        beat_channel <= beat_channel + 2'd1;
      end
    end
  end

  // Reset so that the response sideband is known at the port while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_op <= '0;
      beat_format <= '0;
      beat_tag <= '0;
      beat_lanes <= '0;
    end else if (entry_take && entry_first) begin
      beat_op <= entry_op;
      beat_format <= entry_format;
      beat_tag <= entry_tag;
      beat_lanes <= entry_beat_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      beat_live <= entry_live | (entry_first ? '0 : beat_live);
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_texel
    always_ff @(posedge clk) begin
      if (entry_take && entry_live[i]) begin
        beat_texel[i] <= entry_request_lanes[i] ? entry_data[i*32 +: 32] : entry_clear_texel;
      end
    end
  end

  // Unpack
  logic [31:0] lane_value [LANES];
  response_t response;

  for (genvar i = 0; i < LANES; i++) begin : g_unpack
    mslsu_unpack_channel u_unpack (
      .format(beat_format),
      .channel(beat_channel),
      .texel(beat_texel[i]),
      .value(lane_value[i])
    );
  end

  always_comb begin
    response.op = beat_op;
    response.tag = beat_tag;
    response.channel = beat_channel;
    response.last = last_beat;
    response.lane_mask = beat_lanes;
    for (int i = 0; i < LANES; i++) begin
      response.data[i*32 +: 32] = (beat_op == OP_LOAD && beat_live[i]) ? lane_value[i] : 32'd0;
    end
  end

  // Port register
  response_t port;

  mslsu_output_skid #(
    .WIDTH(RESPONSE_BITS)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(send),
    .push_data(response),
    .full(skid_full),
    .out_valid(rf_rsp_valid),
    .out_ready(rf_rsp_ready),
    .out_data(port)
  );

  assign rf_rsp_op = port.op;
  assign rf_rsp_tag = port.tag;
  assign rf_rsp_channel = port.channel;
  assign rf_rsp_last = port.last;
  assign rf_rsp_lane_mask = port.lane_mask;
  assign rf_rsp_data = port.data;

  later_tile_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    !(entry_valid && !entry_first && (!beat_valid || beat_complete)));

endmodule
