// Image descriptor table, written one 32-bit word per lane by config beats
module mslsu_descriptor_table
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write,
  input  logic [2:0] write_desc,
  input  logic [1:0] write_channel,
  input  logic [LANES-1:0] write_lanes,
  input  logic [LANES*32-1:0] write_data,

  output desc_t descs [DESCRIPTORS]
);

  localparam int WORDS = 12;

  // Word enables, word = channel * LANES + lane
  logic [WORDS-1:0] word_write;
  logic [31:0] word_data [WORDS];

  for (genvar word = 0; word < WORDS; word++) begin : words
    localparam int LANE = word % LANES;
    localparam int CHANNEL = word / LANES;
    assign word_write[word] = write_channel == 2'(CHANNEL) && write_lanes[LANE];
    assign word_data[word] = write_data[LANE*32 +: 32];
  end

  // Descriptors
  for (genvar index = 0; index < DESCRIPTORS; index++) begin : entries
    logic selected;
    logic gated_clk;
    logic [WORDS-1:0] load;
    desc_t entry;

    assign selected = write && write_desc == 3'(index);
    assign load = selected ? word_write : '0;

    mslsu_clock_gate u_gate (
      .clk(clk),
      .enable(selected | !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        if (load[0]) begin
          entry.format <= word_data[0][2:0];
          entry.samples_log2 <= word_data[0][5:4];
          entry.fragments_log2 <= word_data[0][9:8];
        end
        if (load[1]) begin
          entry.width <= word_data[1][15:0];
          entry.height <= word_data[1][31:16];
        end
        if (load[2]) begin
          entry.layers <= word_data[2][10:0];
        end
        if (load[3]) begin
          entry.groups_per_row <= word_data[3][13:0];
        end
        if (load[4]) begin
          entry.groups_per_layer <= word_data[4][27:0];
        end
        if (load[5]) begin
          entry.mask_base[31:0] <= word_data[5];
        end
        if (load[6]) begin
          entry.mask_base[34:32] <= word_data[6][2:0];
        end
        if (load[7]) begin
          entry.data_base[31:0] <= word_data[7];
        end
        if (load[8]) begin
          entry.data_base[34:32] <= word_data[8][2:0];
        end
        if (load[9]) begin
          entry.plane_pitch[31:0] <= word_data[9];
        end
        if (load[10]) begin
          entry.plane_pitch[34:32] <= word_data[10][2:0];
        end
        if (load[11]) begin
          entry.clear_texel <= word_data[11];
        end
      end
    end

    assign descs[index] = entry;
  end

endmodule
