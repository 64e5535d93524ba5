// FP32 to texel field conversion of one channel.
// Normalized formats scale the input as a 34-bit fixed-point fraction by
// 2^k - 1 and round half to even. The small float formats share one path in
// which subnormal results are a longer right shift of the same significand.
module mslsu_pack_channel
  import mslsu_pkg::*;
(
  input  logic [2:0]  format,
  input  logic [1:0]  channel,
  input  logic [31:0] value,
  output logic [31:0] bits,
  output logic [31:0] mask
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_nan;
  logic        is_inf;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign is_nan = (exponent == 8'hff) && (fraction != '0);
  assign is_inf = (exponent == 8'hff) && (fraction == '0);

  // Normalized width
  logic [3:0] norm_bits;

  always_comb begin
    case (format)
      FMT_RGBA8_UNORM: norm_bits = 4'd8;
      FMT_RGBA8_SNORM: norm_bits = 4'd7;
      default: norm_bits = (channel == 2'd3) ? 4'd2 : 4'd10;
    endcase
  end

  // Magnitude as a fraction with 34 bits below the point
  logic        in_range;
  logic [3:0]  align;
  logic [33:0] fixed;

  assign in_range = (exponent >= 8'd116) && (exponent <= 8'd126);
  assign align = exponent[3:0] - 4'd4;
  assign fixed = in_range ? ({10'd0, 1'b1, fraction} << align) : '0;

  // Scale by 2^k - 1 and round
  logic [43:0] fixed_shifted;
  logic [9:0]  norm_magnitude;

  always_comb begin
    case (norm_bits)
      4'd10: fixed_shifted = {fixed, 10'd0};
      4'd8: fixed_shifted = {2'd0, fixed, 8'd0};
      4'd7: fixed_shifted = {3'd0, fixed, 7'd0};
      default: fixed_shifted = {8'd0, fixed, 2'd0};
    endcase
  end

  // A product that ends in exactly one half needs x = 0.5, whose whole part
  // 2^(k-1) - 1 is odd, so adding one half rounds half to even here.
  assign norm_magnitude = 10'((fixed_shifted - {10'd0, fixed} + 44'h2_0000_0000) >> 34);

  // Clamp and sign
  logic [9:0]  norm_full;
  logic [9:0]  norm_clamped;
  logic [9:0]  norm_field;

  assign norm_full = 10'h3ff >> (4'd10 - norm_bits);
  assign norm_clamped = (exponent >= 8'd127) ? norm_full : norm_magnitude;

  always_comb begin
    if (is_nan) begin
      norm_field = '0;
    end else if (format == FMT_RGBA8_SNORM) begin
      norm_field = {2'd0, sign ? (8'd0 - {1'b0, norm_clamped[6:0]}) : {1'b0, norm_clamped[6:0]}};
    end else if (sign) begin
      norm_field = '0;
    end else begin
      norm_field = norm_clamped;
    end
  end

  // Small float mantissa width
  logic [3:0] mantissa_bits;

  always_comb begin
    if (format == FMT_RG16F) begin
      mantissa_bits = 4'd10;
    end else if (channel == 2'd2) begin
      mantissa_bits = 4'd5;
    end else begin
      mantissa_bits = 4'd6;
    end
  end

  // Small float exponent range (bias 15)
  logic       float_overflow;
  logic       float_subnormal;
  logic [4:0] float_exponent;
  logic [3:0] denormal_shift;

  assign float_overflow = exponent >= 8'd143;
  assign float_subnormal = exponent <= 8'd112;
  assign float_exponent = float_subnormal ? 5'd1 : exponent[4:0] - 5'd16;

  always_comb begin
    if (!float_subnormal) begin
      denormal_shift = 4'd0;
    end else if (exponent < 8'd101) begin
      denormal_shift = 4'd12;
    end else begin
      denormal_shift = 4'(8'd113 - exponent);
    end
  end

  // Drop the low bits and round half to even
  logic [59:0] float_truncated;
  logic [47:0] float_aligned;
  logic [15:0] float_kept;
  logic        float_guard;
  logic        float_sticky;
  logic [15:0] float_rounded;
  logic [15:0] float_inf;
  logic [15:0] float_qnan;

  assign float_truncated = {float_exponent, fraction, 32'd0} >> (5'd23 - 5'(mantissa_bits));
  assign float_aligned = 48'(float_truncated >> denormal_shift);
  assign float_kept = float_aligned[47:32];
  assign float_guard = float_aligned[31];
  assign float_sticky = |float_aligned[30:0];
  assign float_rounded = float_kept + {15'd0, float_guard & (float_sticky | float_kept[0])};
  assign float_inf = 16'h1f << mantissa_bits;
  assign float_qnan = float_inf | (16'h1 << (mantissa_bits - 4'd1));

  // Small float special values
  logic [15:0] float_magnitude;
  logic [15:0] float_field;

  always_comb begin
    if (is_nan) begin
      float_magnitude = float_qnan;
    end else if (is_inf || float_overflow) begin
      float_magnitude = float_inf;
    end else if (exponent == 8'd0) begin
      float_magnitude = '0;
    end else begin
      float_magnitude = float_rounded;
    end
  end

  always_comb begin
    if (format == FMT_RG16F) begin
      float_field = {sign, float_magnitude[14:0]};
    end else if (sign && !is_nan) begin
      float_field = '0;
    end else begin
      float_field = float_magnitude;
    end
  end

  // Field placement, by copying the field to every channel position
  logic [31:0] copies;

  always_comb begin
    case (format)
      FMT_RGBA8_UNORM, FMT_RGBA8_SNORM: begin
        copies = {4{norm_field[7:0]}};
        mask = 32'hff << {channel, 3'd0};
      end
      FMT_RGB10A2: begin
        copies = {norm_field[1:0], {3{norm_field[9:0]}}};
        mask = (channel == 2'd3) ? 32'hc000_0000 : 32'h3ff << (5'(channel) * 5'd10);
      end
      FMT_RG16F: begin
        copies = {2{float_field}};
        mask = channel[1] ? 32'h0 : 32'hffff << {channel[0], 4'd0};
      end
      FMT_R11G11B10F: begin
        copies = {float_field[9:0], {2{float_field[10:0]}}};
        mask = (channel == 2'd3) ? 32'h0 : (channel == 2'd2) ? 32'hffc0_0000 : 32'h7ff << (5'(channel) * 5'd11);
      end
      default: begin
        copies = value;
        mask = (channel == 2'd0) ? 32'hffff_ffff : 32'h0;
      end
    endcase
  end

  assign bits = copies & mask;

endmodule
