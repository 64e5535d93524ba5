// Tag macros and line state of the mask cache.
// The tags of a set are read at the end of F2 and compared in T3 against the valid flops.
// Valid, dirty and pseudo-LRU bits are flops, so reset and flush clear them in one cycle. A line keeps one
// dirty bit per pixel, and a write-back sends only the pixels whose bit is set.
// The miss handler reads a whole set through the maintenance port and writes one way at a time,
// taking the other tag of the same macro word from that read.
module mslsu_tag_lookup
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Lookup
  input  logic lookup_read,
  input  logic [SET_BITS-1:0] lookup_set,
  input  logic [SET_BITS-1:0] t3_set,
  input  logic [TAG_BITS-1:0] t3_tag,
  output logic [WAYS-1:0] t3_match,
  input  logic lru_update,
  input  logic [1:0] lru_way,

  // Dirty marking
  input  logic dirty_mark,
  input  logic [SET_BITS-1:0] dirty_set,
  input  logic [1:0] dirty_way,
  input  logic [7:0] dirty_pixels,

  // Maintenance
  input  logic maint_read,
  input  logic maint_write,
  input  logic [SET_BITS-1:0] maint_set,
  input  logic [1:0] maint_way,
  input  logic [TAG_BITS-1:0] maint_tag,
  input  logic clear_all,
  output logic [WAYS-1:0][TAG_BITS-1:0] maint_tags,
  output logic [WAYS-1:0] maint_valid,
  output logic [WAYS-1:0] maint_dirty,
  output logic [WAYS-1:0][7:0] maint_dirty_pixels,
  output logic [1:0] maint_victim
);

  localparam int SETS = 1 << SET_BITS;
  localparam int FIELD_BITS = 32;

  logic [SETS-1:0][WAYS-1:0] valid_bits;
  logic [SETS-1:0][WAYS-1:0][7:0] dirty_bits;
  logic [SETS-1:0][2:0] lru_bits;

  // Tag macros
  logic macro_ce [2];
  logic macro_we [2];
  logic [SET_BITS-1:0] macro_addr;
  logic [2*FIELD_BITS-1:0] macro_wdata [2];
  logic [2*FIELD_BITS-1:0] macro_rdata [2];
  logic [FIELD_BITS-1:0] new_field;
  logic [FIELD_BITS-1:0] kept_field;

  assign macro_addr = maint_read || maint_write ? maint_set : lookup_set;
  assign new_field = FIELD_BITS'(maint_tag);
  assign kept_field = FIELD_BITS'(maint_tags[{maint_way[1], !maint_way[0]}]);

  for (genvar half = 0; half < 2; half++) begin : g_tag_macro
    assign macro_ce[half] = lookup_read || maint_read || (maint_write && maint_way[1] == 1'(half));
    assign macro_we[half] = maint_write && maint_way[1] == 1'(half);
    assign macro_wdata[half] = maint_way[0] ? {new_field, kept_field} : {kept_field, new_field};

    mslsu_sram_1rw #(
      .MACRO("fakeram7_128x64")
    ) u_tags (
      .clk(clk),
      .ce(macro_ce[half]),
      .we(macro_we[half]),
      .addr(macro_addr),
      .wdata(macro_wdata[half]),
      .rdata(macro_rdata[half])
    );

    assign maint_tags[2*half] = macro_rdata[half][TAG_BITS-1:0];
    assign maint_tags[2*half+1] = macro_rdata[half][FIELD_BITS +: TAG_BITS];
  end

  // Compare
  logic [WAYS-1:0] t3_valid;

  assign t3_valid = valid_bits[t3_set];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      t3_match[way] = t3_valid[way] && maint_tags[way] == t3_tag;
    end
  end

  // Victim, the lowest invalid way or else the pseudo-LRU way
  logic [2:0] victim_lru;

  assign maint_valid = valid_bits[maint_set];
  assign maint_dirty_pixels = dirty_bits[maint_set];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      maint_dirty[way] = |maint_dirty_pixels[way];
    end
  end

  assign victim_lru = lru_bits[maint_set];

  always_comb begin
    if (!maint_valid[0]) begin
      maint_victim = 2'd0;
    end else if (!maint_valid[1]) begin
      maint_victim = 2'd1;
    end else if (!maint_valid[2]) begin
      maint_victim = 2'd2;
    end else if (!maint_valid[3]) begin
      maint_victim = 2'd3;
    end else begin
      maint_victim = victim_lru[0] ? {1'b1, victim_lru[2]} : {1'b0, victim_lru[1]};
    end
  end

  // Line state
  // Bit 0 of a set's LRU state points at the half holding the victim, bits 1 and 2 at the way within each half.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      valid_bits <= '0;
      dirty_bits <= '0;
      lru_bits <= '0;
    end else begin
      if (maint_write) begin
        valid_bits[maint_set][maint_way] <= 1'b1;
        dirty_bits[maint_set][maint_way] <= '0;
      end
      if (dirty_mark) begin
        dirty_bits[dirty_set][dirty_way] <= dirty_bits[dirty_set][dirty_way] | dirty_pixels;
      end
      if (lru_update) begin
        lru_bits[t3_set][0] <= !lru_way[1];
        if (lru_way[1]) begin
          lru_bits[t3_set][2] <= !lru_way[0];
        end else begin
          lru_bits[t3_set][1] <= !lru_way[0];
        end
      end
    end
  end

endmodule
