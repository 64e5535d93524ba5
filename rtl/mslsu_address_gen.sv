// A6 lane addresses and L1 lane mask of one tile-beat
module mslsu_address_gen
  import mslsu_pkg::*;
(
  input  logic [1:0] op,
  input  logic [LINE_ADDR_BITS-1:0] texel_base,
  input  logic [LINE_ADDR_BITS-1:0] plane_pitch,
  input  lane_res_t [LANES-1:0] lanes,
  output logic [LANES-1:0] lane_mask,
  output logic [LANES-1:0] cleared_mask,
  output logic [LANES*WORD_ADDR_BITS-1:0] lane_addr
);

  // Plane offsets, fragment times pitch
  logic [LINE_ADDR_BITS-1:0] pitch_times_3;
  logic [LINE_ADDR_BITS-1:0] plane_offset [SLOTS];

  assign pitch_times_3 = (plane_pitch << 1) + plane_pitch;

  always_comb begin
    plane_offset[0] = '0;
    plane_offset[1] = plane_pitch;
    plane_offset[2] = plane_pitch << 1;
    plane_offset[3] = pitch_times_3;
    plane_offset[4] = plane_pitch << 2;
    plane_offset[5] = (plane_pitch << 2) + plane_pitch;
    plane_offset[6] = pitch_times_3 << 1;
    plane_offset[7] = (plane_pitch << 3) - plane_pitch;
  end

  // Lanes that need a word
  logic is_access;
  logic is_store;
  logic [LANES-1:0] reads_word;

  assign is_access = (op == OP_LOAD) || (op == OP_STORE);
  assign is_store = (op == OP_STORE);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      reads_word[i] = is_access && lanes[i].valid && !lanes[i].cleared;
      cleared_mask[i] = (op == OP_LOAD) && lanes[i].cleared;
    end
  end

  // Same-fragment drop
  // Store lanes that resolved to one pixel and fragment write one word, so only the highest of them is sent.
  logic [LANES-1:0] shadowed;

  always_comb begin
    shadowed = '0;
    for (int i = 0; i < LANES - 1; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        if (reads_word[j] && lanes[j].pixel == lanes[i].pixel && lanes[j].fragment == lanes[i].fragment) begin
          shadowed[i] = 1'b1;
        end
      end
    end
  end

  // Word address per lane
  logic [LINE_ADDR_BITS-1:0] texel_line [LANES];

  always_comb begin
    lane_mask = '0;
    lane_addr = '0;
    for (int i = 0; i < LANES; i++) begin
      texel_line[i] = texel_base + plane_offset[lanes[i].fragment];
      lane_mask[i] = reads_word[i] && !(is_store && shadowed[i]);
      if (lane_mask[i]) begin
        lane_addr[i*WORD_ADDR_BITS +: WORD_ADDR_BITS] = {texel_line[i], lanes[i].pixel};
      end
    end
  end

endmodule
