// F1 lane check and tile split
//
// A lane is live when its mask bit is set and its coordinates and sample fall inside the surface. The lowest live lane
// that has not left yet leads the next tile-beat, which takes every remaining lane in the same 4 x 2 tile of the same
// layer. The lanes already sent are kept in a register, so the beat stays at the head of Q0 while its tiles leave one
// per cycle. Lanes are matched pairwise alongside the range checks, which keeps the compare off the path from the
// lead lane to the last-tile flag.
module mslsu_tile_split
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic has_lanes,
  input  logic [LANES-1:0] lane_mask,
  input  logic [LANES*16-1:0] x,
  input  logic [LANES*16-1:0] y,
  input  logic [LANES*11-1:0] layer,
  input  logic [LANES*3-1:0] sample,
  input  logic [15:0] width,
  input  logic [15:0] height,
  input  logic [10:0] layers,
  input  logic [1:0] samples_log2,

  input  logic advance,

  output lane_req_t [LANES-1:0] lanes,
  output logic first_tile,
  output logic last_tile,
  output logic [13:0] lead_tile_x,
  output logic [14:0] lead_tile_y,
  output logic [10:0] lead_layer
);

  logic [LANES-1:0] live;
  logic [LANES-1:0] sent;
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] lead;
  logic [LANES-1:0] match [LANES];
  logic [LANES-1:0] same_tile;
  logic [LANES-1:0] tile_lanes;

  // Range and sample checks
  for (genvar lane = 0; lane < LANES; lane++) begin : checks
    logic [15:0] lane_x;
    logic [15:0] lane_y;
    logic [10:0] lane_layer;
    logic [2:0] lane_sample;
    logic sample_ok;

    assign lane_x = x[lane*16 +: 16];
    assign lane_y = y[lane*16 +: 16];
    assign lane_layer = layer[lane*11 +: 11];
    assign lane_sample = sample[lane*3 +: 3];

    always_comb begin
      case (samples_log2)
        2'd0: sample_ok = lane_sample == 3'd0;
        2'd1: sample_ok = lane_sample[2:1] == 2'd0;
        2'd2: sample_ok = !lane_sample[2];
        default: sample_ok = 1'b1;
      endcase
    end

    assign live[lane] = has_lanes && lane_mask[lane] && lane_x < width && lane_y < height && lane_layer < layers
                        && sample_ok;
  end

  assign remaining = live & ~sent;

  // Lowest remaining lane leads
  assign lead = remaining & (~remaining + 1'b1);

  always_comb begin
    lead_tile_x = '0;
    lead_tile_y = '0;
    lead_layer = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lead_tile_x |= x[lane*16+2 +: 14] & {14{lead[lane]}};
      lead_tile_y |= y[lane*16+1 +: 15] & {15{lead[lane]}};
      lead_layer |= layer[lane*11 +: 11] & {11{lead[lane]}};
    end
  end

  // Pairwise tile match: x >> 2, y >> 1 and layer equal
  for (genvar lane = 0; lane < LANES; lane++) begin : pairs
    for (genvar other = 0; other < LANES; other++) begin : others
      assign match[lane][other] = x[lane*16+2 +: 14] == x[other*16+2 +: 14] && y[lane*16+1 +: 15] == y[other*16+1 +: 15]
                                  && layer[lane*11 +: 11] == layer[other*11 +: 11];
    end
  end

  // Lanes in the lead's tile
  always_comb begin
    same_tile = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      same_tile |= match[lane] & {LANES{lead[lane]}};
    end
  end

  assign tile_lanes = remaining & same_tile;
  assign first_tile = sent == '0;
  assign last_tile = (remaining & ~same_tile) == '0;

  // Lane requests
  for (genvar lane = 0; lane < LANES; lane++) begin : requests
    assign lanes[lane].valid = tile_lanes[lane];
    assign lanes[lane].pixel = {y[lane*16], x[lane*16 +: 2]};
    assign lanes[lane].sample = sample[lane*3 +: 3];
  end

  // Lanes already sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (advance) begin
      sent <= last_tile ? '0 : sent | tile_lanes;
    end
  end

endmodule
