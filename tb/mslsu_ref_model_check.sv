// Worked examples that the reference model must reproduce before it judges the design
package mslsu_ref_model_check_pkg;
  import mslsu_pkg::*;
  import mslsu_ref_model_pkg::*;

  int failures;

  function automatic void expect_value(string what, longint unsigned seen, longint unsigned expected);
    if (seen != expected) begin
      $display("ERROR: model check %s: expected 0x%0h, model gives 0x%0h", what, expected, seen);
      failures++;
    end
  endfunction

  function automatic logic [31:0] pack(int format, int channel, logic [31:0] value);
    logic [31:0] bits;
    logic [31:0] mask;
    pack_channel(format, channel, value, bits, mask);
    return bits;
  endfunction

  function automatic logic [31:0] codes(string text);
    logic [31:0] value;
    for (int s = 0; s < 8; s++)
      value[4*s +: 4] = (text[s] == "-") ? 4'd8 : 4'(text[s] - "0");
    return value;
  endfunction

  function automatic logic [7:0] samples(string text);
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < text.len(); i++)
      value[text[i] - "0"] = 1'b1;
    return value;
  endfunction

  function automatic void expect_rewrite(string old_codes, string written, int sample_count,
                                         int fragment_count, string new_codes);
    expect_value($sformatf("rewrite %s write {%s} S%0d F%0d", old_codes, written, sample_count,
                           fragment_count),
                 rewrite_pixel(codes(old_codes), samples(written), sample_count, fragment_count),
                 codes(new_codes));
  endfunction

  function automatic int run();
    descriptor_t d;
    longint unsigned tile;
    longint unsigned line;
    failures = 0;

    // Addressing: x 13, y 6, layer 1 on 4 groups per row and 16 per layer
    d = '{default: 0};
    d.groups_per_row = 4;
    d.groups_per_layer = 16;
    d.mask_base = 35'h1000;
    d.data_base = 35'h2000;
    d.plane_pitch = 35'h100;
    tile = tile_index(d, 13, 6, 1);
    line = d.mask_base + tile;
    expect_value("tile index", tile, 87);
    expect_value("pixel in tile", longint'(pixel_in_tile(13, 6)), 1);
    expect_value("set", longint'(line_set(line)), 86);
    expect_value("bank", longint'(line_bank(line)), 0);
    expect_value("texel address", texel_address(d, tile, 3, 1), 72377);
    expect_value("bank of right neighbour", longint'(line_bank(d.mask_base + tile_index(d, 4, 0, 0))), 1);
    expect_value("bank of lower neighbour", longint'(line_bank(d.mask_base + tile_index(d, 0, 2, 0))), 1);
    expect_value("bank of diagonal", longint'(line_bank(d.mask_base + tile_index(d, 4, 2, 0))), 0);

    // Mask rewrite; '-' stands for a cleared code
    expect_rewrite("--------", "05", 8, 8, "0----1--");
    expect_rewrite("0011----", "1", 4, 4, "0211----");
    expect_rewrite("333-----", "01", 4, 4, "013-----");
    expect_rewrite("33------", "01", 4, 4, "30------");
    expect_rewrite("00------", "2", 8, 2, "001-----");
    expect_rewrite("001-----", "3", 8, 2, "0011----");
    expect_rewrite("0011----", "0", 8, 2, "0011----");
    expect_rewrite("01------", "23", 8, 2, "0111----");
    expect_rewrite("--------", "4", 8, 1, "----0---");
    expect_rewrite("----0---", "6", 8, 1, "----0-0-");
    expect_rewrite("77------", "01", 8, 8, "70------");
    expect_rewrite("0-------", "0", 1, 1, "0-------");
    expect_rewrite("--------", "0123", 2, 2, "01------");

    // Codes of samples the surface lacks occupy no slot, block no keep and never change
    expect_rewrite("--000000", "0", 2, 2, "0-000000");
    expect_rewrite("0-000000", "1", 2, 2, "01000000");
    expect_rewrite("--000000", "01", 2, 1, "00000000");
    expect_rewrite("--012345", "0", 2, 4, "0-012345");
    expect_rewrite("0-000000", "0", 2, 4, "0-000000");
    expect_rewrite("0-1-7654", "1", 4, 2, "011-7654");
    expect_rewrite("1-0-2300", "13", 4, 4, "12032300");

    // Pack
    expect_value("UNORM8 0.5 ties to even", pack(0, 0, 32'h3F00_0000), 32'h80);
    expect_value("UNORM8 1.0", pack(0, 1, 32'h3F80_0000), 32'hFF00);
    expect_value("UNORM8 0.25", pack(0, 2, 32'h3E80_0000), 32'h40_0000);
    expect_value("UNORM8 -0.0", pack(0, 3, 32'h8000_0000), 32'h0);
    expect_value("UNORM8 NaN", pack(0, 0, 32'h7FC0_0000), 32'h0);
    expect_value("UNORM8 2.0 clamps", pack(0, 0, 32'h4000_0000), 32'hFF);
    expect_value("UNORM8 of 1/255", pack(0, 0, 32'h3B80_8081), 32'h01);
    expect_value("SNORM8 -1.0", pack(1, 0, 32'hBF80_0000), 32'h81);
    expect_value("SNORM8 -0.5 ties to even", pack(1, 1, 32'hBF00_0000), 32'hC000);
    expect_value("SNORM8 -Inf", pack(1, 0, 32'hFF80_0000), 32'h81);
    expect_value("SNORM8 NaN", pack(1, 0, 32'hFFC0_0000), 32'h00);
    expect_value("RGB10A2 0.5 in red", pack(2, 0, 32'h3F00_0000), 32'h200);
    expect_value("RGB10A2 1.0 in blue", pack(2, 2, 32'h3F80_0000), 32'h3FF0_0000);
    expect_value("RGB10A2 0.5 in alpha", pack(2, 3, 32'h3F00_0000), 32'h8000_0000);
    expect_value("FP16 1.0", pack(3, 0, 32'h3F80_0000), 32'h3C00);
    expect_value("FP16 65504", pack(3, 1, 32'h477F_E000), 32'h7BFF_0000);
    expect_value("FP16 65520 overflows", pack(3, 0, 32'h477F_F000), 32'h7C00);
    expect_value("FP16 65519", pack(3, 0, 32'h477F_EF00), 32'h7BFF);
    expect_value("FP16 tie to even down", pack(3, 0, 32'h3F80_1000), 32'h3C00);
    expect_value("FP16 tie to even up", pack(3, 0, 32'h3F80_3000), 32'h3C02);
    expect_value("FP16 smallest subnormal", pack(3, 0, 32'h3380_0000), 32'h0001);
    expect_value("FP16 half of it ties to zero", pack(3, 0, 32'h3300_0000), 32'h0000);
    expect_value("FP16 subnormal 2^-20", pack(3, 0, 32'h3580_0000), 32'h0010);
    expect_value("FP16 1.5 * 2^-25", pack(3, 0, 32'h3340_0000), 32'h0001);
    expect_value("FP16 FP32 subnormal", pack(3, 0, 32'h8000_0001), 32'h8000);
    expect_value("FP16 negative NaN", pack(3, 0, 32'hFFC0_0000), 32'hFE00);
    expect_value("FP16 -Inf", pack(3, 1, 32'hFF80_0000), 32'hFC00_0000);
    expect_value("FP11 1.0", pack(4, 0, 32'h3F80_0000), 32'h3C0);
    expect_value("FP11 -1.0", pack(4, 0, 32'hBF80_0000), 32'h0);
    expect_value("FP11 NaN", pack(4, 1, 32'h7FC0_0000), 32'h7E0 << 11);
    expect_value("FP11 65024", pack(4, 0, 32'h477E_0000), 32'h7BF);
    expect_value("FP11 65280 overflows", pack(4, 0, 32'h477F_0000), 32'h7C0);
    expect_value("FP10 1.0", pack(4, 2, 32'h3F80_0000), 32'h1E0 << 22);
    expect_value("FP10 NaN", pack(4, 2, 32'h7FC0_0000), 32'h3F0 << 22);
    expect_value("FP10 64512", pack(4, 2, 32'h477C_0000), 32'h3DF << 22);
    expect_value("FP10 65024 overflows", pack(4, 2, 32'h477E_0000), 32'h3E0 << 22);
    expect_value("R32 copy", pack(5, 0, 32'h7F80_0001), 32'h7F80_0001);
    expect_value("format 7 as R32", pack(7, 0, 32'h1234_5678), 32'h1234_5678);
    expect_value("channel beyond the format", pack(3, 2, 32'h3F80_0000), 32'h0);

    // Unpack
    expect_value("UNORM8 128", unpack_channel(0, 0, 32'h80), 32'h3F00_8081);
    expect_value("UNORM8 1", unpack_channel(0, 1, 32'h0100), 32'h3B80_8081);
    expect_value("UNORM8 255", unpack_channel(0, 3, 32'hFF00_0000), 32'h3F80_0000);
    expect_value("UNORM8 85", unpack_channel(0, 2, 32'h55_0000), 32'h3EAA_AAAB);
    expect_value("UNORM10 512", unpack_channel(2, 1, 32'h200 << 10), 32'h3F00_2008);
    expect_value("UNORM10 1", unpack_channel(2, 2, 32'h1 << 20), 32'h3A80_2008);
    expect_value("UNORM2 1", unpack_channel(2, 3, 32'h4000_0000), 32'h3EAA_AAAB);
    expect_value("SNORM8 -128", unpack_channel(1, 0, 32'h80), 32'hBF80_0000);
    expect_value("SNORM8 -127", unpack_channel(1, 0, 32'h81), 32'hBF80_0000);
    expect_value("SNORM8 64", unpack_channel(1, 1, 32'h4000), 32'h3F01_0204);
    expect_value("SNORM8 -5", unpack_channel(1, 2, 32'hFB_0000), 32'hBD21_4285);
    expect_value("SNORM8 126", unpack_channel(1, 3, 32'h7E00_0000), 32'h3F7D_FBF8);
    expect_value("FP16 smallest subnormal", unpack_channel(3, 0, 32'h0001), 32'h3380_0000);
    expect_value("FP16 NaN", unpack_channel(3, 1, 32'h7E00_0000), 32'h7FC0_0000);
    expect_value("FP16 -Inf", unpack_channel(3, 0, 32'hFC00), 32'hFF80_0000);
    expect_value("FP16 -0", unpack_channel(3, 0, 32'h8000), 32'h8000_0000);
    expect_value("FP16 largest", unpack_channel(3, 0, 32'h7BFF), 32'h477F_E000);
    expect_value("FP11 1.0", unpack_channel(4, 0, 32'h3C0), 32'h3F80_0000);
    expect_value("FP11 subnormal", unpack_channel(4, 1, 32'h1 << 11), 32'h3580_0000);
    expect_value("FP10 Inf", unpack_channel(4, 2, 32'h3E0 << 22), 32'h7F80_0000);
    expect_value("FP10 largest", unpack_channel(4, 2, 32'h3DF << 22), 32'h477C_0000);
    return failures;
  endfunction

endpackage
