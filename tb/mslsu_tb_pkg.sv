// Shared state, random source and stimulus helpers of the testbench
package mslsu_tb_pkg;
  import mslsu_pkg::*;
  import mslsu_ref_model_pkg::*;

  // Cycle counts of the two clocks
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // Failures
  int errors = 0;
  int error_limit = 20;
  string failure_summary = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR: cycle %0d: %s", core_cycle, message);
    if (errors == 1)
      failure_summary = message;
    if (errors == error_limit) begin
      $display("ERROR: %0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Deterministic random source, the same in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = memory_image::mix(seed) | 64'd1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[47:16];
    endfunction
  endclass

  // Shared objects and settings
  ref_model model;
  longint unsigned run_seed = 1;
  logic [31:0] l1_memory [longint unsigned];
  line_t l2_memory [longint unsigned];

  // Outputs are judged, and the memories take requests, only once reset has acted
  bit checks_armed = 0;
  int core_resets = 0;

  int rf_rsp_ready_percent = 100;
  int l1_ready_percent = 100;
  int l1_delay_min = 1;
  int l1_delay_max = 4;
  int l1_gap_percent = 0;
  int l2_ready_percent = 100;
  int l2_delay_min = 1;
  int l2_delay_max = 4;
  int l2_gap_percent = 0;

  // Directed cases keep transactions waiting at the L2 until this falls
  bit l2_hold = 0;

  // A late L1 response can hold the front end through its credits
  int l1_prompt_cycles = 24;
  bit l1_late = 0;

  // Surfaces as the tests configure them
  typedef struct {
    int format;
    int samples_log2;
    int fragments_log2;
    int width;
    int height;
    int layers;
    longint unsigned groups_per_row;
    longint unsigned groups_per_layer;
    longint unsigned mask_base;
    longint unsigned data_base;
    longint unsigned plane_pitch;
    logic [31:0] clear_texel;
  } surface_t;

  function automatic surface_t make_surface(int format, int samples_log2, int fragments_log2,
                                            int width, int height, int layers,
                                            longint unsigned mask_base,
                                            longint unsigned data_base, logic [31:0] clear_texel);
    surface_t s;
    s.format = format;
    s.samples_log2 = samples_log2;
    s.fragments_log2 = fragments_log2;
    s.width = width;
    s.height = height;
    s.layers = layers;
    s.groups_per_row = longint'((width + 7) / 8);
    s.groups_per_layer = s.groups_per_row * longint'((height + 3) / 4);
    s.mask_base = mask_base;
    s.data_base = data_base;
    s.plane_pitch = s.groups_per_layer * 4 * longint'(layers);
    s.clear_texel = clear_texel;
    return s;
  endfunction

  function automatic longint unsigned surface_lines(surface_t s);
    return s.groups_per_layer * 4 * longint'(s.layers);
  endfunction

  function automatic logic [DESCRIPTOR_WORDS-1:0][31:0] surface_words(surface_t s);
    logic [DESCRIPTOR_WORDS-1:0][31:0] w;
    w = '0;
    w[0] = {22'd0, 2'(s.fragments_log2), 2'd0, 2'(s.samples_log2), 1'b0, 3'(s.format)};
    w[1] = {16'(s.height), 16'(s.width)};
    w[2] = 32'(s.layers);
    w[3] = 32'(s.groups_per_row);
    w[4] = 32'(s.groups_per_layer);
    w[5] = s.mask_base[31:0];
    w[6] = {29'd0, s.mask_base[34:32]};
    w[7] = s.data_base[31:0];
    w[8] = {29'd0, s.data_base[34:32]};
    w[9] = s.plane_pitch[31:0];
    w[10] = {29'd0, s.plane_pitch[34:32]};
    w[11] = s.clear_texel;
    return w;
  endfunction

  function automatic int surface_tiles_x(surface_t s);
    return (s.width + 3) / 4;
  endfunction

  function automatic int surface_tiles_y(surface_t s);
    return (s.height + 1) / 2;
  endfunction

  function automatic longint unsigned surface_line(surface_t s, int tile_x, int tile_y, int layer);
    descriptor_t d;
    d = '{default: 0};
    d.groups_per_row = s.groups_per_row;
    d.groups_per_layer = s.groups_per_layer;
    return s.mask_base + tile_index(d, tile_x * 4, tile_y * 2, layer);
  endfunction

  function automatic int surface_bank(surface_t s, int tile_x, int tile_y, int layer);
    return line_bank(surface_line(s, tile_x, tile_y, layer));
  endfunction

  // Stimulus as the register-file driver takes it
  typedef struct {
    request_beat_t beat;
    int gap;
    int instruction;
    bit instruction_end;
  } stimulus_t;

  function automatic request_beat_t empty_beat(logic [1:0] op, int desc, logic [11:0] tag);
    request_beat_t b;
    b.op = op;
    b.desc = 3'(desc);
    b.channel = 2'd0;
    b.last = 1'b1;
    b.tag = tag;
    b.lane_mask = '0;
    b.x = '0;
    b.y = '0;
    b.layer = '0;
    b.sample = '0;
    b.data = '0;
    return b;
  endfunction

  function automatic void set_lane(ref request_beat_t b, input int lane, int x, int y, int layer,
                                   int sample);
    b.lane_mask[lane] = 1'b1;
    b.x[lane] = 16'(x);
    b.y[lane] = 16'(y);
    b.layer[lane] = 11'(layer);
    b.sample[lane] = 3'(sample);
  endfunction

  // Lane in a pixel of a tile
  function automatic void set_tile_lane(ref request_beat_t b, input int lane, int tile_x, int tile_y,
                                        int layer, int pixel, int sample);
    set_lane(b, lane, tile_x * 4 + (pixel & 3), tile_y * 2 + (pixel >> 2), layer, sample);
  endfunction

  // FP32 values that sit on the edges of the conversions
  function automatic logic [31:0] edge_value(int index);
    case (index % 48)
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'h3F80_0000;
      3: return 32'hBF80_0000;
      4: return 32'h3F00_0000;
      5: return 32'hBF00_0000;
      6: return 32'h7F80_0000;
      7: return 32'hFF80_0000;
      8: return 32'h7FC0_0000;
      9: return 32'hFFC0_0000;
      10: return 32'h7F80_0001;
      11: return 32'h0000_0001;
      12: return 32'h807F_FFFF;
      13: return 32'h0080_0000;
      14: return 32'h477F_E000;
      15: return 32'h477F_F000;
      16: return 32'h477F_EFFF;
      17: return 32'h3F80_1000;
      18: return 32'h3F80_3000;
      19: return 32'h3380_0000;
      20: return 32'h3300_0000;
      21: return 32'h3340_0000;
      22: return 32'h3880_0000;
      23: return 32'h387F_C000;
      24: return 32'h3E80_0000;
      25: return 32'h3F7F_FFFF;
      26: return 32'h3F80_0001;
      27: return 32'h4000_0000;
      28: return 32'h3B80_8081;
      29: return 32'h3C01_0204;
      30: return 32'h477E_0000;
      31: return 32'h477F_0000;
      32: return 32'h477C_0000;
      33: return 32'h4780_0000;
      34: return 32'hC780_0000;
      35: return 32'h3580_0000;
      36: return 32'h3500_0000;
      37: return 32'h3EFE_FEFF;
      38: return 32'h3F7E_FEFF;
      39: return 32'hBF7E_FEFF;
      40: return 32'h3EAA_AAAB;
      41: return 32'h3A80_2008;
      42: return 32'h3F00_2008;
      43: return 32'hBD21_4285;
      44: return 32'h3C00_0000;
      45: return 32'h37FF_FFFF;
      46: return 32'h3380_0001;
      default: return 32'hFF80_0001;
    endcase
  endfunction

  function automatic logic [31:0] random_value(random_source r);
    logic sign;
    logic [7:0] exponent;
    logic [22:0] mantissa;
    case (r.range(0, 5))
      0: return edge_value(r.range(0, 47));
      1: begin
        sign = r.chance(50);
        exponent = 8'(r.range(112, 127));
        mantissa = 23'(r.word());
        return {sign, exponent, mantissa};
      end
      2: begin
        exponent = 8'(r.range(96, 127));
        mantissa = 23'(r.word());
        return {1'b0, exponent, mantissa};
      end
      3: begin
        sign = r.chance(50);
        exponent = 8'(r.range(100, 145));
        mantissa = 23'(r.word());
        return {sign, exponent, mantissa};
      end
      default: return r.word();
    endcase
  endfunction

endpackage
