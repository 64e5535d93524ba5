// Fragment-mask cache, stages T3 to R5.
// T3 compares the tags read at the end of F2 and addresses the data bank of the hit way. D4 takes the
// newest copy of the line from the bank, the write buffer or the line being written back, and R5
// rewrites it. In the next cycle (W, beside A6) the result goes straight into its bank when T3 leaves
// that bank idle, else into the write buffer, which drains into any bank that T3 does not read.
module mslsu_mask_cache
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Beat in F2
  input  logic f2_valid,
  input  beat_info_t f2_info,
  input  lane_req_t [LANES-1:0] f2_lanes,
  input  logic [LINE_ADDR_BITS-1:0] f2_line,
  input  logic [1:0] f2_samples_log2,
  input  logic [1:0] f2_fragments_log2,
  output logic issue_hold,
  output logic replay_req,
  output logic t3_retire,

  // Beat to A6
  output logic a6_valid,
  output beat_info_t a6_info,
  output lane_res_t [LANES-1:0] a6_lanes,

  // L2 link, core side
  output logic l2c_req_valid,
  input  logic l2c_req_ready,
  output logic l2c_req_write,
  output logic [LINE_ADDR_BITS-1:0] l2c_req_addr,
  output logic [LINE_BITS-1:0] l2c_req_data,
  output logic [7:0] l2c_req_mask,
  input  logic l2c_fill_valid,
  input  logic [LINE_BITS-1:0] l2c_fill_data,
  input  logic l2c_writes_pending
);

  // Set of a line, whose bit 0 (the bank) alternates between neighbouring tiles
  function automatic logic [SET_BITS-1:0] line_set(input logic [SET_BITS-1:0] line_low);
    return {line_low[6:1], line_low[1] ^ line_low[0]};
  endfunction

  // Shared with the miss handler and the write buffer
  logic [LINE_BITS-1:0] line_reg;
  logic [1:0][LINE_BITS-1:0] bank_rdata;
  logic [1:0] bank_read;
  logic w_write;
  logic [SET_BITS-1:0] w_set;
  logic [1:0] w_way;
  logic [LINE_BITS-1:0] w_data;
  logic [7:0] w_changed;

  logic handler_hold_next;
  logic handler_tag_read;
  logic handler_tag_write;
  logic [SET_BITS-1:0] handler_set;
  logic [1:0] handler_way;
  logic [TAG_BITS-1:0] handler_tag;
  logic handler_clear;
  logic handler_bank_read;
  logic handler_bank_write;
  logic handler_capture_bank;
  logic handler_capture_fill;
  logic handler_a6_valid;
  beat_info_t handler_a6_info;

  logic [WAYS-1:0][TAG_BITS-1:0] maint_tags;
  logic [WAYS-1:0] maint_valid;
  logic [WAYS-1:0] maint_dirty;
  logic [WAYS-1:0][7:0] maint_dirty_pixels;
  logic [1:0] maint_victim;

  // F2
  logic capture;
  logic f2_any_lane;
  logic f2_lookup;

  assign capture = f2_valid && !issue_hold;

  always_comb begin
    f2_any_lane = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      f2_any_lane = f2_any_lane | f2_lanes[lane].valid;
    end
  end

  assign f2_lookup = (f2_info.op == OP_LOAD || f2_info.op == OP_STORE) && f2_any_lane;

  // T3 registers
  logic t3_valid;
  beat_info_t t3_info;
  lane_req_t [LANES-1:0] t3_lanes;
  logic [LINE_ADDR_BITS-1:0] t3_line;
  logic t3_lookup;
  logic [1:0] t3_samples_log2;
  logic [1:0] t3_fragments_log2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
      t3_lanes <= '0;
    end else begin
      t3_valid <= capture;
      t3_lanes <= capture && f2_lookup ? f2_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    t3_info <= f2_info;
    t3_line <= f2_line;
    t3_lookup <= f2_lookup;
    t3_samples_log2 <= f2_samples_log2;
    t3_fragments_log2 <= f2_fragments_log2;
  end

  // T3 tag compare
  logic t3_live;
  logic [SET_BITS-1:0] t3_set;
  logic [WAYS-1:0] t3_match;
  logic t3_hit;
  logic [1:0] t3_way;
  logic t3_flush;
  logic t3_miss;
  logic t3_start;
  logic t3_pass;
  logic [WB_ENTRIES-1:0] t3_wb_match;
  logic t3_wb_hit;

  // The beat in T3 in a replay cycle is younger than the missed beat and is dropped here.
  assign t3_live = t3_valid && !replay_req;
  assign t3_set = line_set(t3_line[6:0]);
  assign t3_hit = |t3_match;
  assign t3_way = {t3_match[3] | t3_match[2], t3_match[3] | t3_match[1]};
  assign t3_flush = t3_info.op == OP_FLUSH;
  assign t3_miss = t3_live && t3_lookup && !t3_hit;
  assign t3_start = t3_miss || (t3_live && t3_flush);
  assign t3_pass = t3_live && !t3_miss && !t3_flush;
  assign t3_wb_hit = |t3_wb_match;

  mslsu_tag_lookup u_tags (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_read(capture && f2_lookup),
    .lookup_set(line_set(f2_line[6:0])),
    .t3_set(t3_set),
    .t3_tag(t3_line[LINE_ADDR_BITS-1 -: TAG_BITS]),
    .t3_match(t3_match),
    .lru_update(t3_live && t3_lookup && t3_hit),
    .lru_way(t3_way),
    .dirty_mark(w_write),
    .dirty_set(w_set),
    .dirty_way(w_way),
    .dirty_pixels(w_changed),
    .maint_read(handler_tag_read),
    .maint_write(handler_tag_write),
    .maint_set(handler_set),
    .maint_way(handler_way),
    .maint_tag(handler_tag),
    .clear_all(handler_clear),
    .maint_tags(maint_tags),
    .maint_valid(maint_valid),
    .maint_dirty(maint_dirty),
    .maint_dirty_pixels(maint_dirty_pixels),
    .maint_victim(maint_victim)
  );

  // Bank read, skipped when the line is in the write buffer
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = t3_live && t3_lookup && !t3_wb_hit && t3_set[0] == 1'(bank);
    end
  end

  // Front-end handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_req <= 1'b0;
      t3_retire <= 1'b0;
    end else begin
      replay_req <= t3_start;
      t3_retire <= t3_live && !t3_miss;
    end
  end

  // D4 registers
  logic d4_valid;
  beat_info_t d4_info;
  lane_req_t [LANES-1:0] d4_lanes;
  logic [LINE_ADDR_BITS-1:0] d4_line;
  logic d4_lookup;
  logic d4_store;
  logic [1:0] d4_way;
  logic [1:0] d4_samples_log2;
  logic [1:0] d4_fragments_log2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d4_valid <= 1'b0;
      d4_lanes <= '0;
    end else begin
      d4_valid <= t3_pass;
      d4_lanes <= t3_pass ? t3_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    d4_info <= t3_info;
    d4_line <= t3_line;
    d4_lookup <= t3_lookup;
    d4_store <= t3_info.op == OP_STORE;
    d4_way <= t3_way;
    d4_samples_log2 <= t3_samples_log2;
    d4_fragments_log2 <= t3_fragments_log2;
  end

  // D4 line select, newest copy first (the line in W, a write-buffer entry, the bank)
  logic d4_active;
  logic d4_bank;
  logic d4_from_w;
  logic [WB_ENTRIES-1:0] d4_wb_match;
  logic [WB_ENTRIES-1:0][LINE_BITS-1:0] wb_entry_data;
  logic [WB_ENTRIES-1:0] line_from_entry;
  logic [1:0] line_from_bank;
  logic line_load;
  logic [LINE_BITS-1:0] line_next;
  logic r5_valid;
  logic r5_lookup;
  logic [LINE_ADDR_BITS-1:0] r5_line;
  logic w_valid;
  logic [LINE_ADDR_BITS-1:0] w_line;

  assign d4_active = d4_valid && d4_lookup;
  assign d4_bank = d4_line[1] ^ d4_line[0];
  assign d4_from_w = w_valid && w_line == d4_line;
  assign line_from_entry = d4_from_w ? '0 : d4_wb_match;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      line_from_bank[bank] = (d4_active && !d4_from_w && !(|d4_wb_match) && d4_bank == 1'(bank))
                           || (handler_capture_bank && handler_set[0] == 1'(bank));
    end
  end

  always_comb begin
    line_next = (w_data & {LINE_BITS{d4_from_w}}) | (l2c_fill_data & {LINE_BITS{handler_capture_fill}});
    for (int entry = 0; entry < WB_ENTRIES; entry++) begin
      line_next = line_next | (wb_entry_data[entry] & {LINE_BITS{line_from_entry[entry]}});
    end
    for (int bank = 0; bank < 2; bank++) begin
      line_next = line_next | (bank_rdata[bank] & {LINE_BITS{line_from_bank[bank]}});
    end
  end

  // Line register, also the victim and fill buffer of the miss handler
  logic line_clk;

  assign line_load = d4_active || handler_capture_bank || handler_capture_fill;

  mslsu_clock_gate u_line_gate (
    .clk(clk),
    .enable(line_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_reg <= line_next;
  end

  // Forward select for R5, decided one cycle early
  logic forward_next;

  assign forward_next = d4_active && r5_valid && r5_lookup && r5_line == d4_line;

  // R5 registers
  beat_info_t r5_info;
  lane_req_t [LANES-1:0] r5_lanes;
  logic r5_store;
  logic [1:0] r5_way;
  logic [1:0] r5_samples_log2;
  logic [1:0] r5_fragments_log2;
  logic [7:0] r5_forward;
  logic [WB_ENTRIES-1:0] r5_wb_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
      r5_lanes <= '0;
      r5_forward <= '0;
      r5_wb_pin <= '0;
    end else begin
      r5_valid <= d4_valid;
      r5_lanes <= d4_valid ? d4_lanes : '0;
      r5_forward <= {8{forward_next}};
      r5_wb_pin <= d4_active ? d4_wb_match : '0;
    end
  end

  always_ff @(posedge clk) begin
    r5_info <= d4_info;
    r5_line <= d4_line;
    r5_lookup <= d4_lookup;
    r5_store <= d4_store;
    r5_way <= d4_way;
    r5_samples_log2 <= d4_samples_log2;
    r5_fragments_log2 <= d4_fragments_log2;
  end

  // R5 rewrite
  // The previous beat's result comes back through one 2:1 select, which keeps the rewrite loop within a cycle.
  // The select is registered once per pixel word, so that each copy drives 32 muxes and no wide buffer tree.
  logic [LINE_BITS-1:0] rewrite_in;
  logic [LINE_BITS-1:0] rewrite_out;
  logic [7:0] rewrite_changed;
  lane_res_t [LANES-1:0] rewrite_results;

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      rewrite_in[pixel*32 +: 32] = r5_forward[pixel] ? w_data[pixel*32 +: 32] : line_reg[pixel*32 +: 32];
    end
  end

  mslsu_mask_rewrite u_rewrite (
    .line_in(rewrite_in),
    .lanes(r5_lanes),
    .samples_log2(r5_samples_log2),
    .fragments_log2(r5_fragments_log2),
    .is_store(r5_store),
    .line_out(rewrite_out),
    .pixel_changed(rewrite_changed),
    .results(rewrite_results)
  );

  // R5 to A6 and W registers
  // W keeps which pixels the store changed, for the per-pixel dirty bits. The allocators give these
  // beside the new codes, so no compare of the 256-bit line follows the rewrite. Their OR is taken in R5
  // and registered on its own, which keeps it off the write-buffer and issue-hold paths in W.
  logic w_line_changed;
  logic w_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a6_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      a6_valid <= r5_valid || handler_a6_valid;
      w_valid <= r5_valid && r5_lookup;
    end
  end

  // The lanes have no reset. R5 lanes are cleared in reset, so the results are all zero a cycle later.
  always_ff @(posedge clk) begin
    a6_lanes <= rewrite_results;
    a6_info <= handler_a6_valid ? handler_a6_info : r5_info;
    w_data <= rewrite_out;
    w_changed <= rewrite_changed;
    w_line_changed <= |rewrite_changed;
    w_store <= r5_store;
    w_line <= r5_line;
    w_way <= r5_way;
  end

  // W, rewritten line into its bank or the write buffer
  logic w_direct;
  logic [1:0] drain;
  logic [1:0][7:0] drain_addr;
  logic [1:0][LINE_BITS-1:0] drain_data;
  logic [1:0] bank_free;
  logic [WB_ENTRIES-1:0] wb_pinned;
  logic [$clog2(WB_ENTRIES+1)-1:0] wb_count_next;
  logic wb_empty;

  assign w_write = w_valid && w_store && w_line_changed;
  assign w_set = line_set(w_line[6:0]);

  // The miss handler only uses the banks once the pipe and the write buffer are empty, so it never meets
  // a drain or a direct write there and is left out of the bank-free terms, which gate the issue hold.
  assign bank_free = ~bank_read;

  assign wb_pinned = (t3_live && t3_lookup ? t3_wb_match : '0) | (d4_active ? d4_wb_match : '0) | r5_wb_pin;

  mslsu_write_buffer u_write_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .t3_line(t3_line),
    .t3_match(t3_wb_match),
    .d4_line(d4_line),
    .d4_match(d4_wb_match),
    .entry_data(wb_entry_data),
    .pinned(wb_pinned),
    .write(w_write),
    .write_line(w_line),
    .write_way(w_way),
    .write_data(w_data),
    .bank_free(bank_free),
    .write_direct(w_direct),
    .drain(drain),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .count_next(wb_count_next),
    .empty(wb_empty)
  );

  // Bank ports
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][7:0] bank_addr;
  logic [1:0][LINE_BITS-1:0] bank_wdata;
  logic [1:0] bank_direct;
  logic [1:0] bank_handler;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_direct[bank] = w_direct && w_set[0] == 1'(bank);
      bank_handler[bank] = (handler_bank_read || handler_bank_write) && handler_set[0] == 1'(bank);
      bank_ce[bank] = bank_read[bank] || bank_direct[bank] || drain[bank] || bank_handler[bank];
      bank_we[bank] = bank_handler[bank] ? handler_bank_write : !bank_read[bank];
      if (bank_handler[bank]) begin
        bank_addr[bank] = {handler_way, handler_set[6:1]};
      end else if (bank_read[bank]) begin
        bank_addr[bank] = {t3_way, t3_set[6:1]};
      end else if (bank_direct[bank]) begin
        bank_addr[bank] = {w_way, w_set[6:1]};
      end else begin
        bank_addr[bank] = drain_addr[bank];
      end
      if (bank_handler[bank]) begin
        bank_wdata[bank] = line_reg;
      end else if (bank_direct[bank]) begin
        bank_wdata[bank] = w_data;
      end else begin
        bank_wdata[bank] = drain_data[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mslsu_mask_bank u_bank (
      .clk(clk),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata[bank]),
      .rdata(bank_rdata[bank])
    );
  end

  // Issue hold for the write buffer
  // Issue stops while a store in D4 may need a new entry and the buffer could be full when it reaches W.
  // A beat captured now reads its bank in T3 just as that store reaches W, which forces the store into
  // the buffer. Entries that a store already matched are pinned, so it will merge and needs no room.
  logic may_allocate_d4;
  logic may_allocate_r5;
  logic wb_hold_next;

  assign may_allocate_d4 = d4_active && d4_store && !(|d4_wb_match);
  assign may_allocate_r5 = r5_valid && r5_lookup && r5_store && !(|r5_wb_pin);
  assign wb_hold_next = may_allocate_d4
                     && (32'(wb_count_next) + 32'(may_allocate_r5 && capture && f2_lookup) >= WB_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_hold <= 1'b0;
    end else begin
      issue_hold <= handler_hold_next || wb_hold_next;
    end
  end

  // Miss handler and flush walk
  mslsu_miss_handler u_miss_handler (
    .clk(clk),
    .rst_n(rst_n),
    .start(t3_start),
    .start_flush(t3_flush),
    .start_line(t3_line),
    .start_info(t3_info),
    .pipe_empty(!d4_valid && !r5_valid && !w_valid),
    .wb_empty(wb_empty),
    .hold_next(handler_hold_next),
    .tag_read(handler_tag_read),
    .tag_write(handler_tag_write),
    .maint_set(handler_set),
    .maint_way(handler_way),
    .maint_tag(handler_tag),
    .clear_all(handler_clear),
    .set_tags(maint_tags),
    .set_valid(maint_valid),
    .set_dirty(maint_dirty),
    .set_dirty_pixels(maint_dirty_pixels),
    .set_victim(maint_victim),
    .bank_read(handler_bank_read),
    .bank_write(handler_bank_write),
    .capture_bank(handler_capture_bank),
    .capture_fill(handler_capture_fill),
    .l2c_req_valid(l2c_req_valid),
    .l2c_req_ready(l2c_req_ready),
    .l2c_req_write(l2c_req_write),
    .l2c_req_addr(l2c_req_addr),
    .l2c_req_mask(l2c_req_mask),
    .l2c_fill_valid(l2c_fill_valid),
    .l2c_writes_pending(l2c_writes_pending),
    .a6_valid(handler_a6_valid),
    .a6_info(handler_a6_info)
  );

  assign l2c_req_data = line_reg;

  // The miss handler owns the banks alone
  always_ff @(posedge clk) begin
    if (rst_n && (handler_bank_read || handler_bank_write)) begin
      banks_idle_for_handler : assert (!w_direct && !(|drain) && !(|bank_read));
    end
  end

endmodule
