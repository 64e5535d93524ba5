// Reference model of the multisample load-store unit, in request order
package mslsu_ref_model_pkg;
  import mslsu_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;

  localparam longint unsigned LINE_MASK = (64'd1 << LINE_ADDR_BITS) - 1;
  localparam longint unsigned WORD_MASK = (64'd1 << WORD_ADDR_BITS) - 1;
  localparam int DESCRIPTOR_WORDS = 12;

  // Register-file request beat
  typedef struct {
    logic [1:0] op;
    logic [2:0] desc;
    logic [1:0] channel;
    logic last;
    logic [11:0] tag;
    logic [LANES-1:0] lane_mask;
    logic [LANES-1:0][15:0] x;
    logic [LANES-1:0][15:0] y;
    logic [LANES-1:0][10:0] layer;
    logic [LANES-1:0][2:0] sample;
    logic [LANES-1:0][31:0] data;
  } request_beat_t;

  // Expected register-file response beat
  typedef struct {
    longint beat;
    logic [1:0] op;
    logic [11:0] tag;
    logic [1:0] channel;
    logic last;
    logic [LANES-1:0] lane_mask;
    logic [LANES-1:0][31:0] data;
  } rf_response_t;

  // Expected L1 request, one per tile-beat that keeps a lane
  typedef struct {
    longint beat;
    int tile;
    int tiles;
    longint line;
    logic write;
    logic [SLOTS-1:0] lane_mask;
    logic [SLOTS-1:0][WORD_ADDR_BITS-1:0] addr;
    logic [SLOTS-1:0][31:0] data;
  } l1_request_t;

  // What the bench needs to know about an accepted beat
  typedef struct {
    longint beat;
    logic [1:0] op;
    bit absorbed;
    int tiles;
    int l1_requests;
    int responses;
    bit all_hits;
    bit split;
    bit possible_miss;
    bit bank_pressure;
    bit multi_channel;
    bit serializing;
  } beat_summary_t;

  // Beats that may hold later beats in the front end
  function automatic bit holds_front_end(beat_summary_t s);
    return s.split || s.possible_miss || s.bank_pressure || s.multi_channel || s.serializing;
  endfunction

  // Decoded image descriptor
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
  } descriptor_t;

  // Descriptor word map
  function automatic logic [31:0] descriptor_word_mask(int index);
    case (index)
      0: return 32'h0000_0337;
      1: return 32'hFFFF_FFFF;
      2: return 32'h0000_07FF;
      3: return 32'h0000_3FFF;
      4: return 32'h0FFF_FFFF;
      5: return 32'hFFFF_FFFF;
      6: return 32'h0000_0007;
      7: return 32'hFFFF_FFFF;
      8: return 32'h0000_0007;
      9: return 32'hFFFF_FFFF;
      10: return 32'h0000_0007;
      11: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic descriptor_t decode_descriptor(logic [DESCRIPTOR_WORDS-1:0][31:0] words);
    descriptor_t d;
    d.format = int'(words[0][2:0]);
    d.samples_log2 = int'(words[0][5:4]);
    d.fragments_log2 = int'(words[0][9:8]);
    d.width = int'(words[1][15:0]);
    d.height = int'(words[1][31:16]);
    d.layers = int'(words[2][10:0]);
    d.groups_per_row = longint'(words[3][13:0]);
    d.groups_per_layer = longint'(words[4][27:0]);
    d.mask_base = {29'd0, words[6][2:0], words[5]};
    d.data_base = {29'd0, words[8][2:0], words[7]};
    d.plane_pitch = {29'd0, words[10][2:0], words[9]};
    d.clear_texel = words[11];
    return d;
  endfunction

  // Rounding helper: value / 2^shift, to nearest, ties to even
  function automatic longint unsigned round_shift(longint unsigned value, int shift);
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;
    if (shift <= 0)
      return value << (-shift);
    if (shift > 64)
      return 0;
    if (shift == 64)
      return (value > 64'h8000_0000_0000_0000) ? 1 : 0;
    quotient = value >> shift;
    remainder = value & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic bit fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  // Nearest FP32 of numerator / denominator, for quotients up to 1
  function automatic logic [31:0] fp32_from_ratio(bit negative, longint unsigned numerator,
                                                   longint unsigned denominator);
    int shift;
    longint unsigned scaled;
    longint unsigned mantissa;
    longint unsigned remainder;
    if (numerator == 0)
      return {negative, 31'd0};
    shift = 0;
    while ((numerator << shift) < (denominator << 23))
      shift++;
    scaled = numerator << shift;
    mantissa = scaled / denominator;
    remainder = scaled % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && mantissa[0]))
      mantissa = mantissa + 1;
    if (mantissa == (64'd1 << 24)) begin
      mantissa = 64'd1 << 23;
      shift--;
    end
    return {negative, 8'(150 - shift), mantissa[22:0]};
  endfunction

  // FP32 to unsigned normalized integer of the given width
  function automatic longint unsigned unorm_from_fp32(logic [31:0] value, int bits);
    longint unsigned full;
    longint unsigned mantissa;
    int exponent;
    full = (64'd1 << bits) - 1;
    if (value[30:23] == 8'hFF)
      return (value[22:0] != 0 || value[31]) ? 0 : full;
    if (value[31])
      return 0;
    exponent = int'(value[30:23]);
    if (exponent >= 127)
      return full;
    if (exponent == 0) begin
      mantissa = longint'(value[22:0]);
      exponent = 1;
    end else begin
      mantissa = longint'({1'b1, value[22:0]});
    end
    return round_shift(mantissa * full, 150 - exponent);
  endfunction

  function automatic logic [7:0] snorm8_from_fp32(logic [31:0] value);
    longint unsigned magnitude;
    longint unsigned mantissa;
    int exponent;
    if (fp32_is_nan(value))
      return 8'd0;
    exponent = int'(value[30:23]);
    if (exponent >= 127) begin
      magnitude = 127;
    end else begin
      if (exponent == 0) begin
        mantissa = longint'(value[22:0]);
        exponent = 1;
      end else begin
        mantissa = longint'({1'b1, value[22:0]});
      end
      magnitude = round_shift(mantissa * 127, 150 - exponent);
    end
    return value[31] ? 8'(-magnitude) : 8'(magnitude);
  endfunction

  // FP32 to a float with a 5-bit exponent (bias 15): FP16 with sign, FP11 and FP10 without
  function automatic logic [15:0] small_float_from_fp32(logic [31:0] value, int mantissa_bits,
                                                        bit has_sign);
    logic [15:0] infinity;
    logic [15:0] sign;
    longint unsigned mantissa;
    longint unsigned rounded;
    int exponent;
    infinity = 16'(31 << mantissa_bits);
    sign = (has_sign && value[31]) ? 16'(1 << (5 + mantissa_bits)) : 16'd0;
    if (fp32_is_nan(value))
      return sign | infinity | 16'(1 << (mantissa_bits - 1));
    if (!has_sign && value[31])
      return 16'd0;
    if (value[30:23] == 8'hFF)
      return sign | infinity;
    if (value[30:23] == 8'h00)
      return sign;
    exponent = int'(value[30:23]) - 127;
    mantissa = longint'({1'b1, value[22:0]});
    if (exponent > 15)
      return sign | infinity;
    if (exponent >= -14) begin
      rounded = round_shift(mantissa, 23 - mantissa_bits);
      if (rounded == (64'd1 << (mantissa_bits + 1))) begin
        rounded = 64'd1 << mantissa_bits;
        exponent++;
      end
      if (exponent > 15)
        return sign | infinity;
      return sign | 16'((exponent + 15) << mantissa_bits) | 16'(rounded & ((64'd1 << mantissa_bits) - 1));
    end
    // Subnormal result, counted in units of 2^(-14-mantissa_bits)
    rounded = round_shift(mantissa, 9 - mantissa_bits - exponent);
    return sign | 16'(rounded);
  endfunction

  function automatic logic [31:0] fp32_from_small_float(logic [15:0] bits, int mantissa_bits,
                                                        bit has_sign);
    logic sign;
    int exponent;
    longint unsigned mantissa;
    int top;
    sign = has_sign ? bits[5 + mantissa_bits] : 1'b0;
    exponent = int'((bits >> mantissa_bits) & 16'h1F);
    mantissa = longint'(bits & 16'((1 << mantissa_bits) - 1));
    if (exponent == 31)
      return {sign, 8'hFF, 23'(mantissa << (23 - mantissa_bits))};
    if (exponent == 0) begin
      if (mantissa == 0)
        return {sign, 31'd0};
      top = 0;
      for (int b = 0; b < mantissa_bits; b++)
        if (mantissa[b])
          top = b;
      return {sign, 8'(top - 14 - mantissa_bits + 127), 23'((mantissa << (23 - top)) & 64'h7F_FFFF)};
    end
    return {sign, 8'(exponent - 15 + 127), 23'(mantissa << (23 - mantissa_bits))};
  endfunction

  function automatic logic [31:0] fp32_from_unorm(longint unsigned value, int bits);
    return fp32_from_ratio(1'b0, value, (64'd1 << bits) - 1);
  endfunction

  function automatic logic [31:0] fp32_from_snorm8(logic [7:0] value);
    int signed_value;
    signed_value = int'($signed(value));
    if (signed_value <= -127)
      return 32'hBF80_0000;
    if (signed_value < 0)
      return fp32_from_ratio(1'b1, longint'(-signed_value), 127);
    return fp32_from_ratio(1'b0, longint'(signed_value), 127);
  endfunction

  // Formats 6 and 7 behave as R32
  function automatic int format_channels(int format);
    case (format)
      0, 1, 2: return 4;
      3: return 2;
      4: return 3;
      default: return 1;
    endcase
  endfunction

  // One channel of FP32 into its field of the packed texel
  function automatic void pack_channel(int format, int channel, logic [31:0] value,
                                       output logic [31:0] bits, output logic [31:0] mask);
    bits = 32'd0;
    mask = 32'd0;
    if (channel >= format_channels(format))
      return;
    case (format)
      0: begin
        bits = 32'(unorm_from_fp32(value, 8)) << (8 * channel);
        mask = 32'hFF << (8 * channel);
      end
      1: begin
        bits = 32'(snorm8_from_fp32(value)) << (8 * channel);
        mask = 32'hFF << (8 * channel);
      end
      2: begin
        if (channel < 3) begin
          bits = 32'(unorm_from_fp32(value, 10)) << (10 * channel);
          mask = 32'h3FF << (10 * channel);
        end else begin
          bits = 32'(unorm_from_fp32(value, 2)) << 30;
          mask = 32'hC000_0000;
        end
      end
      3: begin
        bits = 32'(small_float_from_fp32(value, 10, 1'b1)) << (16 * channel);
        mask = 32'hFFFF << (16 * channel);
      end
      4: begin
        if (channel < 2) begin
          bits = 32'(small_float_from_fp32(value, 6, 1'b0)) << (11 * channel);
          mask = 32'h7FF << (11 * channel);
        end else begin
          bits = 32'(small_float_from_fp32(value, 5, 1'b0)) << 22;
          mask = 32'hFFC0_0000;
        end
      end
      default: begin
        bits = value;
        mask = 32'hFFFF_FFFF;
      end
    endcase
  endfunction

  // One channel of a packed texel as FP32
  function automatic logic [31:0] unpack_channel(int format, int channel, logic [31:0] texel);
    if (channel >= format_channels(format))
      return 32'd0;
    case (format)
      0: return fp32_from_unorm(longint'(texel[8*channel +: 8]), 8);
      1: return fp32_from_snorm8(texel[8*channel +: 8]);
      2: begin
        if (channel < 3)
          return fp32_from_unorm(longint'(texel[10*channel +: 10]), 10);
        return fp32_from_unorm(longint'(texel[31:30]), 2);
      end
      3: return fp32_from_small_float(texel[16*channel +: 16], 10, 1'b1);
      4: begin
        if (channel < 2)
          return fp32_from_small_float(16'(texel[11*channel +: 11]), 6, 1'b0);
        return fp32_from_small_float(16'(texel[31:22]), 5, 1'b0);
      end
      default: return texel;
    endcase
  endfunction

  // Addressing
  function automatic longint unsigned tile_index(descriptor_t d, int x, int y, int layer);
    longint unsigned group;
    group = longint'(layer) * d.groups_per_layer + longint'(y >> 2) * d.groups_per_row
            + longint'(x >> 3);
    return ((group << 2) + longint'(((y >> 1) & 1) * 2) + longint'((x >> 2) & 1)) & LINE_MASK;
  endfunction

  function automatic int pixel_in_tile(int x, int y);
    return (y & 1) * 4 + (x & 3);
  endfunction

  function automatic int line_set(longint unsigned line);
    return int'(((line >> 1) & 63) << 1) | int'(line[1] ^ line[0]);
  endfunction

  function automatic int line_bank(longint unsigned line);
    return int'(line[1] ^ line[0]);
  endfunction

  function automatic longint unsigned texel_address(descriptor_t d, longint unsigned tile,
                                                    int fragment, int pixel);
    longint unsigned plane;
    plane = (d.data_base + tile + longint'(fragment) * d.plane_pitch) & LINE_MASK;
    return ((plane << 3) + longint'(pixel)) & WORD_MASK;
  endfunction

  // Mask rewrite of one pixel's eight codes for the samples written by a store
  function automatic logic [31:0] rewrite_pixel(logic [31:0] codes, logic [7:0] written,
                                                int samples, int fragments);
    logic [3:0] old_code [8];
    logic [31:0] result;
    bit kept [8];
    bit occupied [8];
    int next_slot;
    bit found;
    for (int s = 0; s < 8; s++) begin
      old_code[s] = codes[4*s +: 4];
      kept[s] = 0;
      occupied[s] = 0;
    end
    result = codes;

    // Samples that keep their fragment. Samples at or above the sample count take no part in
    // any step, whatever their codes hold.
    for (int s = 0; s < samples; s++) begin
      if (written[s] && old_code[s] < 8) begin
        kept[s] = 1;
        for (int u = 0; u < samples; u++)
          if (!written[u] && old_code[u] == old_code[s])
            kept[s] = 0;
        for (int t = 0; t < s; t++)
          if (written[t] && old_code[t] == old_code[s])
            kept[s] = 0;
      end
    end

    // Occupied slots
    for (int u = 0; u < samples; u++)
      if (!written[u] && old_code[u] < 8)
        occupied[old_code[u]] = 1;
    for (int s = 0; s < samples; s++)
      if (kept[s])
        occupied[old_code[s]] = 1;

    // Free slots in order, then the fallback once they run out
    next_slot = 0;
    for (int s = 0; s < samples; s++) begin
      if (written[s] && !kept[s]) begin
        found = 0;
        while (next_slot < fragments && !found) begin
          if (!occupied[next_slot]) begin
            result[4*s +: 4] = 4'(next_slot);
            occupied[next_slot] = 1;
            found = 1;
          end
          next_slot++;
        end
        if (!found)
          result[4*s +: 4] = (old_code[s] < 8) ? old_code[s] : 4'(fragments - 1);
      end
    end
    return result;
  endfunction

  // Initial contents of memory the model has not written, shared with the memory models
  class memory_image;
    typedef struct {
      longint unsigned first;
      longint unsigned count;
      int style;
      int fragments;
      int samples;
    } region_t;

    static longint unsigned seed = 64'h5DEE_CE66_D1CE_F00D;
    static region_t regions [$];

    // Line styles
    static int CLEARED = 0;
    static int SPARSE = 1;
    static int SHARED = 2;
    static int ANY_CODE = 3;

    // Samples below the region's sample count as in SPARSE, the others at code 0 or at any code
    static int HIGH_ZERO = 4;
    static int HIGH_ANY = 5;

    static function longint unsigned mix(longint unsigned value);
      longint unsigned z;
      z = value + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    static function void add_region(longint unsigned first, longint unsigned count, int style,
                                    int fragments, int samples = 8);
      region_t r;
      r.first = first;
      r.count = count;
      r.style = style;
      r.fragments = fragments;
      r.samples = samples;
      regions.push_front(r);
    endfunction

    static function void clear_regions();
      regions.delete();
    endfunction

    static function line_t initial_line(longint unsigned line);
      line_t value;
      int style;
      int fragments;
      int samples;
      longint unsigned h;
      int code;
      style = ANY_CODE;
      fragments = 8;
      samples = 8;
      foreach (regions[i]) begin
        if (line >= regions[i].first && line < regions[i].first + regions[i].count) begin
          style = regions[i].style;
          fragments = regions[i].fragments;
          samples = regions[i].samples;
          break;
        end
      end
      for (int pixel = 0; pixel < 8; pixel++) begin
        for (int s = 0; s < 8; s++) begin
          h = mix(seed ^ (line << 8) ^ longint'(pixel * 8 + s));
          if (s >= samples && style == HIGH_ZERO)
            code = 0;
          else if (s >= samples && style == HIGH_ANY)
            code = int'(h[3:0]);
          else if (style == CLEARED)
            code = 8 + int'(h[2:0]);
          else if (style == SPARSE || style == HIGH_ZERO || style == HIGH_ANY)
            code = (h[7:4] < 10) ? 8 + int'(h[2:0]) : int'(h[15:8] % fragments);
          else if (style == SHARED)
            code = (h[7:4] < 4) ? 8 : int'(h[15:8] % ((fragments + 1) / 2));
          else
            code = int'(h[3:0]);
          value[pixel*32 + s*4 +: 4] = 4'(code);
        end
      end
      return value;
    endfunction

    static function logic [31:0] initial_word(longint unsigned address);
      longint unsigned h;
      h = mix(seed ^ 64'hA5A5_0000_0000_0000 ^ address);
      return h[31:0];
    endfunction
  endclass

  // The model proper
  class ref_model;
    logic [DESCRIPTOR_WORDS-1:0][31:0] words [DESCRIPTORS];
    line_t lines [longint unsigned];
    line_t versions [longint unsigned][$];
    int written_back [longint unsigned];
    int last_store [longint unsigned];
    int acknowledged [longint unsigned];
    bit unknown [longint unsigned];
    logic [31:0] memory [longint unsigned];
    longint unsigned resident [int][$];
    int flush_versions [longint][longint unsigned];

    // Pixel masks: the version that the last fill of a line returned, and the mask of each version
    // written back
    int filled [longint unsigned];
    logic [7:0] sent_masks [longint unsigned][int];

    // Pixels that another core wrote into the L2, seen here after the next flush
    logic [31:0] foreign [longint unsigned][int];

    // Lines that beats have used since the last core reset
    bit used [longint unsigned];

    bit merging;
    logic [LANES-1:0][31:0] merge_texel;
    bit previous_valid;
    longint unsigned previous_line;
    longint next_beat;

    rf_response_t responses [$];
    l1_request_t l1_requests [$];

    function new();
      reset_core();
      next_beat = 0;
    endfunction

    function descriptor_t descriptor(int index);
      return decode_descriptor(words[index]);
    endfunction

    // Core reset: descriptors, queues and the cache contents are gone
    function void reset_core();
      for (int d = 0; d < DESCRIPTORS; d++)
        words[d] = '0;
      responses.delete();
      l1_requests.delete();
      resident.delete();
      flush_versions.delete();
      used.delete();
      merging = 0;
      merge_texel = '0;
      previous_valid = 0;
    endfunction

    // Lines whose latest content had not reached the L2 when the core was reset
    function void mark_lost_lines(ref line_t l2_lines [longint unsigned]);
      foreach (versions[line]) begin
        line_t l2_value;
        if (l2_lines.exists(line))
          l2_value = l2_lines[line];
        else
          l2_value = memory_image::initial_line(line);
        if (l2_value !== lines[line])
          unknown[line] = 1;
      end
    endfunction

    function void load_memory(ref logic [31:0] image [longint unsigned]);
      memory = image;
    endfunction

    function line_t line_value(longint unsigned line);
      if (!lines.exists(line)) begin
        lines[line] = memory_image::initial_line(line);
        versions[line].push_back(lines[line]);
      end
      return lines[line];
    endfunction

    function logic [31:0] read_word(longint unsigned address);
      if (memory.exists(address))
        return memory[address];
      return memory_image::initial_word(address);
    endfunction

    function bit sure_hit(longint unsigned line);
      int set;
      set = line_set(line);
      if (!resident.exists(set) || resident[set].size() > WAYS)
        return 0;
      for (int i = 0; i < resident[set].size(); i++)
        if (resident[set][i] == line)
          return 1;
      return 0;
    endfunction

    // Once the unit has drained, its write buffer is empty and no earlier rewrite holds a bank
    function void note_drained();
      previous_valid = 0;
    endfunction

    function void note_lookup(longint unsigned line);
      int set;
      set = line_set(line);
      if (resident.exists(set))
        for (int i = 0; i < resident[set].size(); i++)
          if (resident[set][i] == line)
            return;
      resident[set].push_back(line);
    endfunction

    // Version bookkeeping of the L2 traffic
    function int find_version(longint unsigned line, line_t value);
      if (!versions.exists(line))
        return -1;
      for (int i = versions[line].size() - 1; i >= 0; i--)
        if (versions[line][i] === value)
          return i;
      return -1;
    endfunction

    function logic [7:0] changed_pixels(line_t filled_value, line_t value);
      logic [7:0] mask;
      for (int pixel = 0; pixel < 8; pixel++)
        mask[pixel] = filled_value[pixel*32 +: 32] !== value[pixel*32 +: 32];
      return mask;
    endfunction

    function void note_fill(longint unsigned line, line_t value);
      filled[line] = find_version(line, value);
    endfunction

    // A pixel's codes never return to an earlier value, so the pixels that differ between the
    // filled version and the written one are exactly those that some store changed in between
    function string check_write_back(longint unsigned line, line_t value, logic [7:0] mask,
                                     bit resend);
      int index;
      logic [7:0] expected;
      if (!versions.exists(line))
        return $sformatf("write-back of line 0x%0h, which no request has used", line);
      index = find_version(line, value);
      if (index < 0)
        return $sformatf("write-back of line 0x%0h carries content the line never had", line);
      if (versions[line].size() == 1)
        return $sformatf("write-back of line 0x%0h, which no store has changed", line);
      if (written_back.exists(line) && index < written_back[line])
        return $sformatf("write-back of line 0x%0h is older than an earlier one", line);
      if (written_back.exists(line) && index == written_back[line] && !resend)
        return $sformatf("write-back of line 0x%0h repeats the last one and is not a resend", line);
      if (sent_masks.exists(line) && sent_masks[line].exists(index)) begin
        expected = sent_masks[line][index];
      end else begin
        if (!filled.exists(line) || filled[line] < 0)
          return $sformatf("write-back of line 0x%0h, whose fill the model cannot place", line);
        expected = changed_pixels(versions[line][filled[line]], value);
        sent_masks[line][index] = expected;
      end
      written_back[line] = index;
      if (mask !== expected)
        return $sformatf("write-back of line 0x%0h has pixel mask %02h, expected %02h", line, mask,
                         expected);
      return "";
    endfunction

    function void note_foreign_write(longint unsigned line, int pixel, logic [31:0] codes,
                                     longint unsigned address, logic [31:0] texel);
      foreign[line][pixel] = codes;
      memory[address] = texel;
    endfunction

    function void note_write_acknowledged(longint unsigned line, line_t value);
      int index;
      index = find_version(line, value);
      if (!acknowledged.exists(line) || index > acknowledged[line])
        acknowledged[line] = index;
    endfunction

    function bit line_known(longint unsigned line);
      return versions.exists(line);
    endfunction

    function string check_flush_done(longint beat);
      string message;
      int expected [longint unsigned];
      message = "";
      if (!flush_versions.exists(beat))
        return message;
      expected = flush_versions[beat];
      foreach (expected[line]) begin
        if (unknown.exists(line))
          continue;
        if (!acknowledged.exists(line) || acknowledged[line] < expected[line]) begin
          message = $sformatf("flush answered before line 0x%0h was written back", line);
          break;
        end
      end
      flush_versions.delete(beat);
      return message;
    endfunction

    // Accept one beat at the register-file port
    function beat_summary_t accept(request_beat_t beat);
      beat_summary_t summary;
      descriptor_t d;
      summary.beat = next_beat;
      summary.op = beat.op;
      summary.absorbed = 0;
      summary.tiles = 0;
      summary.l1_requests = 0;
      summary.responses = 0;
      summary.all_hits = 1;
      summary.split = 0;
      summary.possible_miss = 0;
      summary.bank_pressure = 0;
      summary.multi_channel = 0;
      summary.serializing = 0;
      d = descriptor(int'(beat.desc));

      case (beat.op)
        OP_CONFIG: begin
          for (int lane = 0; lane < LANES; lane++) begin
            int index;
            index = int'(beat.channel) * LANES + lane;
            if (beat.lane_mask[lane] && index < DESCRIPTOR_WORDS)
              words[beat.desc][index] = beat.data[lane] & descriptor_word_mask(index);
          end
          push_response(beat, OP_CONFIG, 2'd0, '0);
          summary.responses = 1;
          summary.serializing = 1;
        end
        OP_FLUSH: begin
          foreach (last_store[line])
            flush_versions[next_beat][line] = last_store[line];

          // Beats after the flush fill their lines again and see other cores' pixels
          foreach (foreign[line]) begin
            line_t merged;
            logic [31:0] pixels [int];
            merged = line_value(line);
            pixels = foreign[line];
            foreach (pixels[pixel])
              merged[pixel*32 +: 32] = pixels[pixel];
            if (merged !== lines[line]) begin
              lines[line] = merged;
              versions[line].push_back(merged);
            end
          end
          foreign.delete();
          resident.delete();
          previous_valid = 0;
          push_response(beat, OP_FLUSH, 2'd0, '0);
          summary.responses = 1;
          summary.serializing = 1;
        end
        OP_STORE: begin
          if (!merging)
            merge_texel = '0;
          for (int lane = 0; lane < LANES; lane++) begin
            logic [31:0] bits;
            logic [31:0] mask;
            pack_channel(d.format, int'(beat.channel), beat.data[lane], bits, mask);
            merge_texel[lane] = (merge_texel[lane] & ~mask) | bits;
          end
          if (!beat.last) begin
            merging = 1;
            summary.absorbed = 1;
          end else begin
            merging = 0;
            access(beat, d, merge_texel, summary);
          end
        end
        default: begin
          access(beat, d, '0, summary);
        end
      endcase
      next_beat++;
      return summary;
    endfunction

    function void push_response(request_beat_t beat, logic [1:0] op, logic [1:0] channel,
                                logic [LANES-1:0][31:0] data);
      rf_response_t r;
      r.beat = next_beat;
      r.op = op;
      r.tag = beat.tag;
      r.channel = channel;
      r.last = 1'b1;
      r.lane_mask = beat.lane_mask;
      r.data = data;
      responses.push_back(r);
    endfunction

    // Load or store: range check, tile split, resolve and rewrite, L1 requests, responses
    function void access(request_beat_t beat, descriptor_t d, logic [LANES-1:0][31:0] texel,
                         inout beat_summary_t summary);
      int samples;
      int fragments;
      bit valid [LANES];
      bit placed [LANES];
      int tile_of [LANES];
      int tiles;
      bit is_store;
      bit read_clear [LANES];
      logic [31:0] read_texel [LANES];
      bit read_valid [LANES];

      samples = 1 << d.samples_log2;
      fragments = 1 << d.fragments_log2;
      is_store = (beat.op == OP_STORE);
      for (int lane = 0; lane < LANES; lane++) begin
        valid[lane] = beat.lane_mask[lane] && int'(beat.x[lane]) < d.width
                      && int'(beat.y[lane]) < d.height && int'(beat.layer[lane]) < d.layers
                      && int'(beat.sample[lane]) < samples;
        placed[lane] = 0;
        tile_of[lane] = -1;
        read_clear[lane] = 0;
        read_valid[lane] = 0;
        read_texel[lane] = '0;
      end

      // Tile split in order of each tile's lowest lane
      tiles = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid[lane] && !placed[lane]) begin
          for (int other = lane; other < LANES; other++) begin
            if (valid[other] && !placed[other]
                && (beat.x[other] >> 2) == (beat.x[lane] >> 2)
                && (beat.y[other] >> 1) == (beat.y[lane] >> 1)
                && beat.layer[other] == beat.layer[lane]) begin
              placed[other] = 1;
              tile_of[other] = tiles;
            end
          end
          tiles++;
        end
      end
      summary.tiles = (tiles == 0) ? 1 : tiles;
      if (tiles > 1)
        summary.split = 1;

      for (int tile = 0; tile < tiles; tile++) begin
        int first;
        longint unsigned index;
        longint unsigned line;
        line_t old_line;
        line_t new_line;
        int fragment [LANES];
        bit sent [LANES];
        l1_request_t request;

        first = -1;
        for (int lane = LANES - 1; lane >= 0; lane--)
          if (tile_of[lane] == tile)
            first = lane;
        index = tile_index(d, int'(beat.x[first]), int'(beat.y[first]), int'(beat.layer[first]));
        line = (d.mask_base + index) & LINE_MASK;
        if (unknown.exists(line))
          $error("bench uses line 0x%0h again, whose content a core reset left unknown", line);
        old_line = line_value(line);
        new_line = old_line;
        used[line] = 1;

        // Front-end holds: a possible miss, or a rewrite right behind another line of its bank
        if (!sure_hit(line)) begin
          summary.all_hits = 0;
          summary.possible_miss = 1;
        end
        note_lookup(line);

        if (is_store) begin
          for (int pixel = 0; pixel < 8; pixel++) begin
            logic [7:0] written;
            written = '0;
            for (int lane = 0; lane < LANES; lane++)
              if (tile_of[lane] == tile && pixel_in_tile(int'(beat.x[lane]), int'(beat.y[lane])) == pixel)
                written[beat.sample[lane]] = 1'b1;
            if (written != 0)
              new_line[pixel*32 +: 32] = rewrite_pixel(old_line[pixel*32 +: 32], written, samples,
                                                        fragments);
          end
          if (new_line !== old_line) begin
            lines[line] = new_line;
            versions[line].push_back(new_line);
            last_store[line] = versions[line].size() - 1;
            if (previous_valid && line_bank(previous_line) == line_bank(line)
                && previous_line != line)
              summary.bank_pressure = 1;
          end
        end
        previous_valid = 1;
        previous_line = line;

        // Sample resolve
        for (int lane = 0; lane < LANES; lane++) begin
          sent[lane] = 0;
          fragment[lane] = 0;
          if (tile_of[lane] == tile) begin
            int pixel;
            logic [3:0] code;
            pixel = pixel_in_tile(int'(beat.x[lane]), int'(beat.y[lane]));
            code = new_line[pixel*32 + 4*beat.sample[lane] +: 4];
            if (is_store) begin
              fragment[lane] = int'(code);
              sent[lane] = 1;
            end else if (code < 8) begin
              fragment[lane] = int'(code);
              sent[lane] = 1;
            end else begin
              read_clear[lane] = 1;
            end
          end
        end

        // Store lanes on one word: the highest one is kept
        if (is_store)
          for (int lane = 0; lane < LANES; lane++)
            for (int other = lane + 1; other < LANES; other++)
              if (sent[lane] && sent[other] && fragment[lane] == fragment[other]
                  && pixel_in_tile(int'(beat.x[lane]), int'(beat.y[lane]))
                     == pixel_in_tile(int'(beat.x[other]), int'(beat.y[other])))
                sent[lane] = 0;

        request.beat = next_beat;
        request.tile = tile;
        request.tiles = tiles;
        request.line = line;
        request.write = is_store;
        request.lane_mask = '0;
        request.addr = '0;
        request.data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (sent[lane]) begin
            longint unsigned address;
            address = texel_address(d, index, fragment[lane],
                                    pixel_in_tile(int'(beat.x[lane]), int'(beat.y[lane])));
            request.lane_mask[lane] = 1'b1;
            request.addr[lane] = WORD_ADDR_BITS'(address);
            if (is_store) begin
              request.data[lane] = texel[lane];
            end else begin
              read_valid[lane] = 1;
              read_texel[lane] = read_word(address);
            end
          end
        end
        if (is_store)
          for (int lane = 0; lane < LANES; lane++)
            if (sent[lane])
              memory[longint'(request.addr[lane])] = texel[lane];
        if (request.lane_mask != 0) begin
          l1_requests.push_back(request);
          summary.l1_requests++;
        end
      end

      // Responses
      if (is_store) begin
        push_response(beat, OP_STORE, 2'd0, '0);
        summary.responses = 1;
      end else begin
        int channels;
        channels = format_channels(d.format);
        if (channels > 1)
          summary.multi_channel = 1;
        for (int channel = 0; channel < channels; channel++) begin
          logic [LANES-1:0][31:0] data;
          for (int lane = 0; lane < LANES; lane++) begin
            if (read_valid[lane])
              data[lane] = unpack_channel(d.format, channel, read_texel[lane]);
            else if (read_clear[lane])
              data[lane] = unpack_channel(d.format, channel, d.clear_texel);
            else
              data[lane] = '0;
          end
          push_response(beat, OP_LOAD, 2'(channel), data);
          responses[$].last = (channel == channels - 1);
        end
        summary.responses = channels;
      end
    endfunction
  endclass

endpackage
