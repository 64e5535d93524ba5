// R5 sample resolve and mask rewrite of one tile line.
// Store lanes mark their samples as written, and one allocator per pixel rewrites that pixel's
// eight codes in parallel. Every lane then reads its sample's code from the rewritten line, which
// is the incoming line for a load. The lane selects are one-hot and depend on the lane fields
// alone, so only a 64-input AND-OR follows the allocators.
module mslsu_mask_rewrite
  import mslsu_pkg::*;
(
  input  logic [LINE_BITS-1:0] line_in,
  input  lane_req_t [LANES-1:0] lanes,
  input  logic [1:0] samples_log2,
  input  logic [1:0] fragments_log2,
  input  logic is_store,
  output logic [LINE_BITS-1:0] line_out,
  output logic [7:0] pixel_changed,
  output lane_res_t [LANES-1:0] results
);

  localparam int PIXELS = 8;
  localparam int SAMPLES = 8;
  localparam int CODES = PIXELS * SAMPLES;

  // Sample range
  logic [SAMPLES-1:0] sample_active;

  always_comb begin
    for (int sample = 0; sample < SAMPLES; sample++) begin
      sample_active[sample] = (sample >> samples_log2) == 0;
    end
  end

  // Lane selects
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0][CODES-1:0] lane_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = lanes[lane].valid && sample_active[lanes[lane].sample];
      lane_select[lane] = '0;
      lane_select[lane][{lanes[lane].pixel, lanes[lane].sample}] = lane_active[lane];
    end
  end

  // Written samples
  logic [CODES-1:0] written;

  always_comb begin
    written = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      written = written | lane_select[lane];
    end
    written = written & {CODES{is_store}};
  end

  // Pixel allocators
  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    mslsu_pixel_alloc allocator (
      .code_in(line_in[pixel*32 +: 32]),
      .written(written[pixel*SAMPLES +: SAMPLES]),
      .samples_log2(samples_log2),
      .fragments_log2(fragments_log2),
      .code_out(line_out[pixel*32 +: 32]),
      .changed(pixel_changed[pixel])
    );
  end

  // Never-written codes as read
  logic [CODES-1:0] code_cleared;

  always_comb begin
    for (int index = 0; index < CODES; index++) begin
      code_cleared[index] = line_in[index*4 + 3];
    end
  end

  // Lane results
  logic [LANES-1:0] lane_cleared;
  logic [LANES-1:0][CODES-1:0] fragment_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_cleared[lane] = !is_store && |(lane_select[lane] & code_cleared);
      fragment_select[lane] = lane_select[lane] & ~(code_cleared & {CODES{!is_store}});
      results[lane].valid = lane_active[lane] && !lane_cleared[lane];
      results[lane].cleared = lane_cleared[lane];
      results[lane].pixel = lanes[lane].pixel;
      results[lane].fragment = '0;
      for (int index = 0; index < CODES; index++) begin
        results[lane].fragment = results[lane].fragment | (line_out[index*4 +: 3] & {3{fragment_select[lane][index]}});
      end
    end
  end

endmodule
