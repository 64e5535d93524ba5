// Texel field to FP32 conversion of one channel.
// A normalized value v/(2^n - 1) is the bit pattern of v repeated without end,
// so the significand is that pattern after the leading one, rounded up when the
// next bit is set (the tail is never a tie). Small floats convert exactly.
module mslsu_unpack_channel
  import mslsu_pkg::*;
(
  input  logic [2:0]  format,
  input  logic [1:0]  channel,
  input  logic [31:0] texel,
  output logic [31:0] value
);

  // Field select
  logic [15:0] field;
  logic        present;

  always_comb begin
    field = '0;
    present = 1'b1;
    case (format)
      FMT_RGBA8_UNORM, FMT_RGBA8_SNORM: begin
        field = {8'd0, texel[channel*8 +: 8]};
      end
      FMT_RGB10A2: begin
        case (channel)
          2'd0: field = {6'd0, texel[9:0]};
          2'd1: field = {6'd0, texel[19:10]};
          2'd2: field = {6'd0, texel[29:20]};
          default: field = {14'd0, texel[31:30]};
        endcase
      end
      FMT_RG16F: begin
        field = channel[0] ? texel[31:16] : texel[15:0];
        present = !channel[1];
      end
      FMT_R11G11B10F: begin
        case (channel)
          2'd0: field = {5'd0, texel[10:0]};
          2'd1: field = {5'd0, texel[21:11]};
          2'd2: field = {6'd0, texel[31:22]};
          default: present = 1'b0;
        endcase
      end
      default: begin
        present = (channel == 2'd0);
      end
    endcase
  end

  // Normalized value and its width
  logic [3:0] norm_bits;
  logic [9:0] norm_value;
  logic       norm_sign;
  logic       snorm_floor;

  assign norm_sign = (format == FMT_RGBA8_SNORM) && field[7];
  assign snorm_floor = (format == FMT_RGBA8_SNORM) && (field[7:0] == 8'h80 || field[7:0] == 8'h81);

  always_comb begin
    case (format)
      FMT_RGBA8_UNORM: begin
        norm_bits = 4'd8;
        norm_value = field[9:0];
      end
      FMT_RGBA8_SNORM: begin
        norm_bits = 4'd7;
        norm_value = {3'd0, field[7] ? 7'(8'd0 - field[7:0]) : field[6:0]};
      end
      default: begin
        norm_bits = (channel == 2'd3) ? 4'd2 : 4'd10;
        norm_value = field[9:0];
      end
    endcase
  end

  // Repeating pattern, most significant bit first
  logic [33:0] pattern;

  always_comb begin
    for (int i = 0; i < 34; i++) begin
      case (norm_bits)
        4'd10: pattern[33-i] = norm_value[9 - (i % 10)];
        4'd8: pattern[33-i] = norm_value[7 - (i % 8)];
        4'd7: pattern[33-i] = norm_value[6 - (i % 7)];
        default: pattern[33-i] = norm_value[1 - (i % 2)];
      endcase
    end
  end

  // Leading one of the value, counted from the top of its width
  logic [9:0] norm_aligned;
  logic [3:0] norm_zeros;

  assign norm_aligned = norm_value << (4'd10 - norm_bits);

  always_comb begin
    norm_zeros = 4'd10;
    for (int i = 0; i < 10; i++) begin
      if (norm_aligned[i]) begin
        norm_zeros = 4'(9 - i);
      end
    end
  end

  // Significand and round up on the next bit
  logic [23:0] norm_tail;
  logic [30:0] norm_magnitude;
  logic [31:0] norm_result;

  assign norm_tail = 24'((pattern << (norm_zeros + 4'd1)) >> 10);
  assign norm_magnitude = {8'd126 - 8'(norm_zeros), norm_tail[23:1]} + 31'(norm_tail[0]);

  always_comb begin
    if (snorm_floor) begin
      norm_result = 32'hbf80_0000;
    end else if (norm_value == '0) begin
      norm_result = '0;
    end else begin
      norm_result = {norm_sign, norm_magnitude};
    end
  end

  // Small float fields
  logic       float_sign;
  logic [4:0] float_exponent;
  logic [9:0] float_mantissa;

  always_comb begin
    if (format == FMT_RG16F) begin
      float_sign = field[15];
      float_exponent = field[14:10];
      float_mantissa = field[9:0];
    end else if (channel == 2'd2) begin
      float_sign = 1'b0;
      float_exponent = field[9:5];
      float_mantissa = {field[4:0], 5'd0};
    end else begin
      float_sign = 1'b0;
      float_exponent = field[10:6];
      float_mantissa = {field[5:0], 4'd0};
    end
  end

  // Subnormal normalization
  logic [3:0] float_zeros;
  logic [9:0] float_shifted;

  always_comb begin
    float_zeros = 4'd10;
    for (int i = 0; i < 10; i++) begin
      if (float_mantissa[i]) begin
        float_zeros = 4'(9 - i);
      end
    end
  end

  assign float_shifted = float_mantissa << (float_zeros + 4'd1);

  logic [31:0] float_result;

  always_comb begin
    if (float_exponent == 5'h1f) begin
      float_result = {float_sign, 8'hff, float_mantissa, 13'd0};
    end else if (float_exponent != 5'd0) begin
      float_result = {float_sign, 8'(float_exponent) + 8'd112, float_mantissa, 13'd0};
    end else if (float_mantissa != '0) begin
      float_result = {float_sign, 8'd112 - 8'(float_zeros), float_shifted, 13'd0};
    end else begin
      float_result = {float_sign, 31'd0};
    end
  end

  // Result select
  always_comb begin
    if (!present) begin
      value = '0;
    end else if (format >= FMT_R32) begin
      value = texel;
    end else if (format == FMT_RG16F || format == FMT_R11G11B10F) begin
      value = float_result;
    end else begin
      value = norm_result;
    end
  end

endmodule
