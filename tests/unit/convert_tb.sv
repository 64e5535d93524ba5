// Pack and unpack converters against a real-arithmetic reference
module convert_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import mslsu_pkg::*;

  logic [2:0]  format;
  logic [1:0]  channel;
  logic [31:0] pack_value;
  logic [31:0] pack_bits;
  logic [31:0] pack_mask;
  logic [31:0] texel;
  logic [31:0] unpack_value;

  mslsu_pack_channel u_pack (
    .format(format),
    .channel(channel),
    .value(pack_value),
    .bits(pack_bits),
    .mask(pack_mask)
  );

  mslsu_unpack_channel u_unpack (
    .format(format),
    .channel(channel),
    .texel(texel),
    .value(unpack_value)
  );

  // Field kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_UNORM = 1;
  localparam int KIND_SNORM = 2;
  localparam int KIND_FLOAT = 3;
  localparam int KIND_R32 = 4;

  typedef struct {
    int kind;
    int width;
    int offset;
    int mantissa;
    bit signed_float;
  } field_t;

  int checks;
  int errors;

  function automatic field_t field_of(int fmt, int chan);
    field_t f;
    f.kind = KIND_NONE;
    f.width = 0;
    f.offset = 0;
    f.mantissa = 0;
    f.signed_float = 1'b0;
    case (fmt)
      0, 1: begin
        f.kind = (fmt == 0) ? KIND_UNORM : KIND_SNORM;
        f.width = 8;
        f.offset = 8 * chan;
      end
      2: begin
        f.kind = KIND_UNORM;
        f.width = (chan == 3) ? 2 : 10;
        f.offset = 10 * chan;
      end
      3: begin
        if (chan < 2) begin
          f.kind = KIND_FLOAT;
          f.width = 16;
          f.offset = 16 * chan;
          f.mantissa = 10;
          f.signed_float = 1'b1;
        end
      end
      4: begin
        if (chan < 3) begin
          f.kind = KIND_FLOAT;
          f.width = (chan == 2) ? 10 : 11;
          f.offset = 11 * chan;
          f.mantissa = (chan == 2) ? 5 : 6;
        end
      end
      default: begin
        if (chan == 0) begin
          f.kind = KIND_R32;
          f.width = 32;
        end
      end
    endcase
    return f;
  endfunction

  // Real arithmetic helpers
  function automatic real pow2(int e);
    real r = 1.0;
    if (e >= 0) begin
      for (int i = 0; i < e; i++) begin
        r = r * 2.0;
      end
    end else begin
      for (int i = 0; i < -e; i++) begin
        r = r / 2.0;
      end
    end
    return r;
  endfunction

  function automatic real round_even(real y);
    real lower = $floor(y);
    real rest = y - lower;
    if (rest > 0.5) begin
      return lower + 1.0;
    end
    if (rest < 0.5) begin
      return lower;
    end
    if ($rtoi(lower) % 2 == 0) begin
      return lower;
    end
    return lower + 1.0;
  endfunction

  function automatic int floor_log2(real a);
    int e = 0;
    while (pow2(e) > a) begin
      e--;
    end
    while (pow2(e + 1) <= a) begin
      e++;
    end
    return e;
  endfunction

  // FP32 bits to a real, finite values only
  function automatic real fp32_real(logic [31:0] b);
    real magnitude;
    if (b[30:23] == 0) begin
      magnitude = real'(b[22:0]) * pow2(-149);
    end else begin
      magnitude = (1.0 + real'(b[22:0]) * pow2(-23)) * pow2(int'(b[30:23]) - 127);
    end
    return b[31] ? -magnitude : magnitude;
  endfunction

  // A real in the FP32 normal range to FP32 bits, round half to even
  function automatic logic [31:0] real_fp32(real r, bit negative);
    real a = (r < 0.0) ? -r : r;
    int e;
    real significand;
    int mantissa;
    if (a == 0.0) begin
      return {negative, 31'd0};
    end
    e = floor_log2(a);
    significand = round_even((a * pow2(-e) - 1.0) * pow2(23));
    mantissa = $rtoi(significand);
    if (mantissa == (1 << 23)) begin
      mantissa = 0;
      e++;
    end
    return {negative, 8'(e + 127), 23'(mantissa)};
  endfunction

  function automatic bit fp32_nan(logic [31:0] b);
    return b[30:23] == 8'hff && b[22:0] != 0;
  endfunction

  function automatic bit fp32_inf(logic [31:0] b);
    return b[30:23] == 8'hff && b[22:0] == 0;
  endfunction

  // Reference pack of one field, right aligned
  function automatic logic [31:0] ref_pack_field(field_t f, logic [31:0] v);
    real x;
    real y;
    int w;
    int top;
    int e;
    real ulp;
    int q;
    bit negative = v[31];
    case (f.kind)
      KIND_UNORM: begin
        top = (1 << f.width) - 1;
        if (fp32_nan(v) || negative) begin
          return 0;
        end
        if (fp32_inf(v)) begin
          return top;
        end
        x = fp32_real(v);
        if (x >= 1.0) begin
          return top;
        end
        return $rtoi(round_even(x * real'(top)));
      end
      KIND_SNORM: begin
        if (fp32_nan(v)) begin
          return 0;
        end
        if (fp32_inf(v)) begin
          return negative ? 32'h81 : 32'h7f;
        end
        x = fp32_real(v);
        if (x >= 1.0) begin
          x = 1.0;
        end
        if (x <= -1.0) begin
          x = -1.0;
        end
        q = $rtoi(round_even(x * 127.0));
        return 32'(q) & 32'hff;
      end
      KIND_FLOAT: begin
        w = f.mantissa;
        if (fp32_nan(v)) begin
          return ((f.signed_float && negative) ? (1 << 15) : 0) | (31 << w) | (1 << (w - 1));
        end
        if (negative && !f.signed_float) begin
          return 0;
        end
        if (fp32_inf(v) || v[30:23] == 0) begin
          q = fp32_inf(v) ? (31 << w) : 0;
          return (negative ? (1 << 15) : 0) | q;
        end
        x = fp32_real(v);
        y = negative ? -x : x;
        // Halfway between the largest finite value and 2^16 rounds to Inf
        if (y >= (2.0 - pow2(-w - 1)) * pow2(15)) begin
          q = 31 << w;
        end else begin
          e = floor_log2(y);
          if (e < -14) begin
            ulp = pow2(-14 - w);
            q = $rtoi(round_even(y / ulp));
          end else begin
            ulp = pow2(e - w);
            q = ((e + 15) << w) + $rtoi(round_even(y / ulp)) - (1 << w);
          end
        end
        return (negative ? (1 << 15) : 0) | q;
      end
      KIND_R32: begin
        return v;
      end
      default: begin
        return 0;
      end
    endcase
  endfunction

  // Reference unpack of a right-aligned field
  function automatic logic [31:0] ref_unpack_field(field_t f, logic [31:0] raw);
    int w;
    int exponent;
    int mantissa;
    bit negative;
    int v;
    case (f.kind)
      KIND_UNORM: begin
        return real_fp32(real'(raw) / real'((1 << f.width) - 1), 1'b0);
      end
      KIND_SNORM: begin
        v = int'($signed(raw[7:0]));
        if (v <= -127) begin
          return 32'hbf80_0000;
        end
        return real_fp32(real'(v) / 127.0, v < 0);
      end
      KIND_FLOAT: begin
        w = f.mantissa;
        negative = f.signed_float && raw[15];
        exponent = int'((raw >> w) & 32'h1f);
        mantissa = int'(raw & ((32'h1 << w) - 1));
        if (exponent == 31) begin
          // Infinity, or NaN with its payload moved to the top of the fraction
          return {negative, 8'hff, 23'(mantissa << (23 - w))};
        end
        if (exponent == 0) begin
          return real_fp32(real'(mantissa) * pow2(-14 - w), negative);
        end
        return real_fp32((1.0 + real'(mantissa) * pow2(-w)) * pow2(exponent - 15), negative);
      end
      KIND_R32: begin
        return raw;
      end
      default: begin
        return 0;
      end
    endcase
  endfunction

  function automatic logic [31:0] field_mask(field_t f);
    if (f.kind == KIND_NONE) begin
      return 0;
    end
    if (f.width == 32) begin
      return 32'hffff_ffff;
    end
    return ((32'h1 << f.width) - 1) << f.offset;
  endfunction

  task automatic check_pack(int fmt, int chan, logic [31:0] v);
    field_t f = field_of(fmt, chan);
    logic [31:0] expect_mask = field_mask(f);
    logic [31:0] expect_bits = (ref_pack_field(f, v) << f.offset) & expect_mask;
    format = 3'(fmt);
    channel = 2'(chan);
    pack_value = v;
    #1;
    checks++;
    if (pack_bits !== expect_bits || pack_mask !== expect_mask) begin
      errors++;
      if (errors <= 20) begin
        $display("pack mismatch: format %0d channel %0d value %h: bits %h mask %h, expected %h %h",
                 fmt, chan, v, pack_bits, pack_mask, expect_bits, expect_mask);
      end
    end
  endtask

  task automatic check_unpack(int fmt, int chan, logic [31:0] raw, logic [31:0] noise);
    field_t f = field_of(fmt, chan);
    logic [31:0] expect_value = ref_unpack_field(f, raw);
    logic [31:0] placed;
    if (f.kind == KIND_NONE) begin
      placed = noise;
    end else begin
      placed = (noise & ~field_mask(f)) | ((raw << f.offset) & field_mask(f));
    end
    format = 3'(fmt);
    channel = 2'(chan);
    texel = placed;
    #1;
    checks++;
    if (unpack_value !== expect_value) begin
      errors++;
      if (errors <= 20) begin
        $display("unpack mismatch: format %0d channel %0d texel %h: value %h, expected %h",
                 fmt, chan, placed, unpack_value, expect_value);
      end
    end
  endtask

  // Random FP32 values weighted toward the interesting exponents
  function automatic logic [31:0] random_value();
    logic [31:0] v = $urandom;
    int pick = $urandom_range(0, 9);
    case (pick)
      0: v[30:23] = 8'($urandom_range(110, 128));
      1: v[30:23] = 8'($urandom_range(95, 145));
      2: begin
        // Halfway cases for the 10, 6 and 5 bit mantissas
        v[30:23] = 8'($urandom_range(98, 143));
        case ($urandom_range(0, 2))
          0: v[12:0] = 13'h1000;
          1: v[16:0] = 17'h10000;
          default: v[17:0] = 18'h20000;
        endcase
      end
      3: begin
        v[30:23] = 8'($urandom_range(118, 126));
        v[15:0] = 16'($urandom_range(0, 3));
      end
      4: v[30:23] = 8'h00;
      5: v[30:23] = 8'hff;
      default: begin
      end
    endcase
    return v;
  endfunction

  localparam logic [31:0] DIRECTED [42] = '{
    32'h0000_0000, 32'h8000_0000, 32'h3f80_0000, 32'hbf80_0000, 32'h3f00_0000, 32'hbf00_0000,
    32'h7f80_0000, 32'hff80_0000, 32'h7fc0_0000, 32'hffc0_0000, 32'h7f80_0001, 32'hff80_0001,
    32'h0000_0001, 32'h8000_0001, 32'h007f_ffff, 32'h3f7f_ffff, 32'h3f80_0001, 32'h4000_0000,
    32'h477f_e000, 32'h477f_efff, 32'h477f_f000, 32'h477f_f001, 32'h4780_0000, 32'h477e_0000,
    32'h477d_ffff, 32'h477f_0000, 32'h3880_0000, 32'h387f_ffff, 32'h3380_0000, 32'h3380_0001,
    32'h3300_0000, 32'h3300_0001, 32'h3500_0000, 32'h3b80_0000, 32'h3c00_0000, 32'h3b00_0000,
    32'h3c01_0204, 32'h3f00_0001, 32'h3eff_ffff, 32'hbefe_0000, 32'h3e80_0000, 32'hc2fe_0000
  };

  initial begin
    logic [31:0] v;
    logic [31:0] decoded;
    logic [31:0] repacked;
    field_t f;
    int limit;

    checks = 0;
    errors = 0;

    // Directed values on every field
    foreach (DIRECTED[i]) begin
      for (int fmt = 0; fmt < 8; fmt++) begin
        for (int chan = 0; chan < 4; chan++) begin
          check_pack(fmt, chan, DIRECTED[i]);
        end
      end
    end

    // Every field value unpacks exactly, and packs back to itself
    for (int fmt = 0; fmt < 6; fmt++) begin
      for (int chan = 0; chan < 4; chan++) begin
        f = field_of(fmt, chan);
        if (f.kind == KIND_NONE || f.kind == KIND_R32) begin
          continue;
        end
        limit = 1 << f.width;
        for (int raw = 0; raw < limit; raw++) begin
          check_unpack(fmt, chan, 32'(raw), $urandom);
          decoded = unpack_value;
          if (f.kind == KIND_SNORM && raw == 32'h80) begin
            continue;
          end
          if (f.kind == KIND_FLOAT && ((raw >> f.mantissa) & 31) == 31 && (raw & ((1 << f.mantissa) - 1)) != 0) begin
            continue;
          end
          check_pack(fmt, chan, decoded);
          repacked = pack_bits >> f.offset;
          checks++;
          if (repacked != 32'(raw)) begin
            errors++;
            if (errors <= 20) begin
              $display("round trip: format %0d channel %0d field %h -> %h -> %h", fmt, chan, raw, decoded, repacked);
            end
          end
        end
      end
    end

    // Unused channels and the bit-copy format
    for (int n = 0; n < 200; n++) begin
      check_unpack($urandom_range(3, 7), 3, 0, $urandom);
      check_unpack($urandom_range(5, 7), $urandom_range(0, 3), $urandom, $urandom);
    end

    // Random values on random fields
    for (int n = 0; n < 400000; n++) begin
      v = random_value();
      check_pack($urandom_range(0, 7), $urandom_range(0, 3), v);
    end

    $display("convert_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "convert_tb failed");
    end
    $finish;
  end

endmodule
