// Request front end: Q0 port register, F1 split and merge, F2 line address and issue to the mask cache
//
// In F1 the head beat of Q0 reads its descriptor, drops lanes outside the surface and leaves as one tile-beat per
// tile and cycle, once it holds its admission credits. Store beats before the last only merge their channel into the
// texel register, and a config beat waits for every earlier beat to return before it writes the table. F2 finishes
// the addresses, drives the mask cache and writes the store texels, and every issued tile-beat stays in the replay
// buffer until T3 retires it, so that a replay can send it through F2 again.
module mslsu_front_end
  import mslsu_pkg::*;
#(
  parameter int ROB_CREDITS = ROB_ENTRIES,
  parameter int SDQ_CREDITS = SDQ_ENTRIES,
  parameter int L1Q_CREDITS = L1Q_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Register-file request
  input  logic rf_req_valid,
  output logic rf_req_ready,
  input  logic [1:0] rf_req_op,
  input  logic [2:0] rf_req_desc,
  input  logic [1:0] rf_req_channel,
  input  logic rf_req_last,
  input  logic [11:0] rf_req_tag,
  input  logic [LANES-1:0] rf_req_lane_mask,
  input  logic [LANES*16-1:0] rf_req_x,
  input  logic [LANES*16-1:0] rf_req_y,
  input  logic [LANES*11-1:0] rf_req_layer,
  input  logic [LANES*3-1:0] rf_req_sample,
  input  logic [LANES*32-1:0] rf_req_data,

  // Issue to the mask cache
  output logic f2_valid,
  output beat_info_t f2_info,
  output lane_req_t [LANES-1:0] f2_lanes,
  output logic [LINE_ADDR_BITS-1:0] f2_line,
  output logic [1:0] f2_samples_log2,
  output logic [1:0] f2_fragments_log2,
  input  logic issue_hold,
  input  logic replay_req,
  input  logic t3_retire,

  // Store-data queue write
  output logic sdq_wr_valid,
  output logic [5:0] sdq_wr_index,
  output logic [LANES*32-1:0] sdq_wr_data,

  // Descriptor table
  output desc_t descs [DESCRIPTORS],

  // Credit returns
  input  logic [1:0] rob_release,
  input  logic [1:0] sdq_release,
  input  logic [1:0] l1q_release
);

  // Tile index rows from F1 to F2: four 3:2 levels before the register and four after it
  localparam int INDEX_ROWS = 6;

  typedef struct packed {
    logic [1:0] op;
    logic [2:0] desc;
    logic [1:0] channel;
    logic last;
    logic [11:0] tag;
    logic [LANES-1:0] lane_mask;
    logic [LANES*16-1:0] x;
    logic [LANES*16-1:0] y;
    logic [LANES*11-1:0] layer;
    logic [LANES*3-1:0] sample;
    logic [LANES*32-1:0] data;
  } request_t;

  // F2 register, tile index in carry-save form
  typedef struct packed {
    logic [1:0] op;
    logic [2:0] desc;
    logic [11:0] tag;
    logic [LANES-1:0] beat_lanes;
    logic first_tile;
    logic last_tile;
    logic [5:0] sdq_index;
    lane_req_t [LANES-1:0] lanes;
    logic [INDEX_ROWS-1:0][LINE_ADDR_BITS-1:0] index_rows;
    logic [LINE_ADDR_BITS-1:0] mask_base;
    logic [LINE_ADDR_BITS-1:0] data_base;
    logic [1:0] samples_log2;
    logic [1:0] fragments_log2;
  } stage_t;

  // Tile-beat as issued, kept for replay
  typedef struct packed {
    beat_info_t info;
    lane_req_t [LANES-1:0] lanes;
    logic [LINE_ADDR_BITS-1:0] line;
    logic [1:0] samples_log2;
    logic [1:0] fragments_log2;
  } issue_t;

  // Q0
  request_t port_request;
  request_t head;
  logic head_valid;
  logic head_take;

  assign port_request = '{
    op: rf_req_op,
    desc: rf_req_desc,
    channel: rf_req_channel,
    last: rf_req_last,
    tag: rf_req_tag,
    lane_mask: rf_req_lane_mask,
    x: rf_req_x,
    y: rf_req_y,
    layer: rf_req_layer,
    sample: rf_req_sample,
    data: rf_req_data
  };

  mslsu_request_skid #(
    .WIDTH($bits(request_t))
  ) u_request_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(rf_req_valid),
    .in_ready(rf_req_ready),
    .in_data(port_request),
    .out_valid(head_valid),
    .out_data(head),
    .out_take(head_take)
  );

  // F1 descriptor read
  logic [2:0] desc_index;
  logic is_store;
  logic is_config;
  logic has_lanes;
  logic absorb;

  assign desc_index = head.desc;
  assign is_store = head.op == OP_STORE;
  assign is_config = head.op == OP_CONFIG;
  assign has_lanes = head.op == OP_LOAD || head.op == OP_STORE;
  assign absorb = head_valid && is_store && !head.last;

  // F1 tile split
  lane_req_t [LANES-1:0] tile_lanes;
  logic first_tile;
  logic last_tile;
  logic [13:0] lead_tile_x;
  logic [14:0] lead_tile_y;
  logic [10:0] lead_layer;
  logic emit;

  mslsu_tile_split u_tile_split (
    .clk(clk),
    .rst_n(rst_n),
    .has_lanes(has_lanes),
    .lane_mask(head.lane_mask),
    .x(head.x),
    .y(head.y),
    .layer(head.layer),
    .sample(head.sample),
    .width(descs[desc_index].width),
    .height(descs[desc_index].height),
    .layers(descs[desc_index].layers),
    .samples_log2(descs[desc_index].samples_log2),
    .advance(emit),
    .lanes(tile_lanes),
    .first_tile(first_tile),
    .last_tile(last_tile),
    .lead_tile_x(lead_tile_x),
    .lead_tile_y(lead_tile_y),
    .lead_layer(lead_layer)
  );

  // F1 tile index products
  logic [INDEX_ROWS-1:0][LINE_ADDR_BITS-1:0] index_rows;

  mslsu_tile_address #(
    .INDEX_ROWS(INDEX_ROWS)
  ) u_tile_address (
    .tile_x(lead_tile_x),
    .tile_y(lead_tile_y),
    .layer(lead_layer),
    .groups_per_row(descs[desc_index].groups_per_row),
    .groups_per_layer(descs[desc_index].groups_per_layer),
    .index_rows(index_rows)
  );

  // F1 store pack and merge
  logic finish;

  assign finish = emit && is_store && first_tile;

  mslsu_store_merge u_store_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .format(descs[desc_index].format),
    .channel(head.channel),
    .data(head.data),
    .absorb(absorb),
    .finish(finish),
    .texels(sdq_wr_data)
  );

  // Admission credits
  logic rob_available;
  logic sdq_available;
  logic l1q_available;
  logic rob_full;
  logic sdq_full;
  logic l1q_full;
  logic credits_ok;

  mslsu_credit_counter #(
    .CREDITS(ROB_CREDITS)
  ) u_rob_credits (
    .clk(clk),
    .rst_n(rst_n),
    .take(emit),
    .returned(rob_release),
    .available(rob_available),
    .full(rob_full)
  );

  mslsu_credit_counter #(
    .CREDITS(L1Q_CREDITS)
  ) u_l1q_credits (
    .clk(clk),
    .rst_n(rst_n),
    .take(emit),
    .returned(l1q_release),
    .available(l1q_available),
    .full(l1q_full)
  );

  mslsu_credit_counter #(
    .CREDITS(SDQ_CREDITS)
  ) u_sdq_credits (
    .clk(clk),
    .rst_n(rst_n),
    .take(finish),
    .returned(sdq_release),
    .available(sdq_available),
    .full(sdq_full)
  );

  assign credits_ok = rob_available && l1q_available && (sdq_available || !(is_store && first_tile));

  // F1 to F2
  logic buffer_empty;
  logic replay_pending;
  logic drained;
  logic f2_accept;

  // A config beat waits until every credit is home and nothing is left to issue or retire
  assign drained = rob_full && sdq_full && l1q_full && !f2_valid && buffer_empty && !replay_pending;
  assign f2_accept = !replay_req && !replay_pending && (!f2_valid || !issue_hold);
  assign emit = head_valid && !absorb && f2_accept && credits_ok && (drained || !is_config);
  assign head_take = absorb || (emit && last_tile);

  // Descriptor table
  mslsu_descriptor_table u_descriptor_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(emit && is_config),
    .write_desc(head.desc),
    .write_channel(head.channel),
    .write_lanes(head.lane_mask),
    .write_data(head.data),
    .descs(descs)
  );

  // Store-data queue allocation, one entry per store, shared by its tiles
  logic [5:0] sdq_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sdq_next <= '0;
    end else if (emit && is_store && last_tile) begin
      sdq_next <= sdq_next + 6'd1;
    end
  end

  // F2 register
  stage_t stage;
  stage_t stage_next;
  issue_t replay_entry;
  logic stage_clk;
  logic stage_fresh;
  logic stage_replayed;
  logic reload;
  logic stage_load;

  assign reload = !replay_req && replay_pending && (!f2_valid || !issue_hold);
  assign stage_load = reload || emit;

  always_comb begin
    if (reload) begin
      stage_next.op = replay_entry.info.op;
      stage_next.desc = replay_entry.info.desc;
      stage_next.tag = replay_entry.info.tag;
      stage_next.beat_lanes = replay_entry.info.beat_lanes;
      stage_next.first_tile = replay_entry.info.first_tile;
      stage_next.last_tile = replay_entry.info.last_tile;
      stage_next.sdq_index = replay_entry.info.sdq_index;
      stage_next.lanes = replay_entry.lanes;
      stage_next.index_rows = '0;
      stage_next.mask_base = replay_entry.line;
      stage_next.data_base = replay_entry.info.texel_base;
      stage_next.samples_log2 = replay_entry.samples_log2;
      stage_next.fragments_log2 = replay_entry.fragments_log2;
    end else begin
      stage_next.op = head.op;
      stage_next.desc = head.desc;
      stage_next.tag = head.tag;
      stage_next.beat_lanes = head.lane_mask;
      stage_next.first_tile = first_tile;
      stage_next.last_tile = last_tile;
      stage_next.sdq_index = sdq_next;
      stage_next.lanes = tile_lanes;
      stage_next.index_rows = index_rows;
      stage_next.mask_base = descs[desc_index].mask_base;
      stage_next.data_base = descs[desc_index].data_base;
      stage_next.samples_log2 = descs[desc_index].samples_log2;
      stage_next.fragments_log2 = descs[desc_index].fragments_log2;
    end
  end

  mslsu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= stage_next;
  end

  // A replay cancels the F2 beat, which is then sent again from the replay buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      stage_fresh <= 1'b0;
      stage_replayed <= 1'b0;
    end else begin
      f2_valid <= !replay_req && (stage_load || (f2_valid && issue_hold));
      stage_fresh <= emit;
      if (stage_load) begin
        stage_replayed <= reload;
      end
    end
  end

  // F2 line and texel base
  // A replayed beat carries its finished addresses in the base fields, with zero index rows.
  logic [LINE_ADDR_BITS-1:0] texel_base;

  mslsu_address_add #(
    .INDEX_ROWS(INDEX_ROWS)
  ) u_line_add (
    .index_rows(stage.index_rows),
    .base(stage.mask_base),
    .sum(f2_line)
  );

  mslsu_address_add #(
    .INDEX_ROWS(INDEX_ROWS)
  ) u_texel_add (
    .index_rows(stage.index_rows),
    .base(stage.data_base),
    .sum(texel_base)
  );

  assign f2_info = '{
    op: stage.op,
    desc: stage.desc,
    tag: stage.tag,
    beat_lanes: stage.beat_lanes,
    first_tile: stage.first_tile,
    last_tile: stage.last_tile,
    sdq_index: stage.sdq_index,
    texel_base: texel_base
  };

  assign f2_lanes = stage.lanes;
  assign f2_samples_log2 = stage.samples_log2;
  assign f2_fragments_log2 = stage.fragments_log2;

  // Store-data queue write, in the first F2 cycle of the first tile-beat only
  assign sdq_wr_valid = stage_fresh && stage.op == OP_STORE && stage.first_tile;
  assign sdq_wr_index = stage.sdq_index;

  // Replay buffer
  issue_t issued;

  assign issued = '{
    info: f2_info,
    lanes: f2_lanes,
    line: f2_line,
    samples_log2: f2_samples_log2,
    fragments_log2: f2_fragments_log2
  };

  mslsu_replay_buffer #(
    .WIDTH($bits(issue_t))
  ) u_replay_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(f2_valid && !stage_replayed && (!issue_hold || replay_req)),
    .push_data(issued),
    .retire(t3_retire),
    .replay(replay_req),
    .reload(reload),
    .empty(buffer_empty),
    .replay_pending(replay_pending),
    .replay_data(replay_entry)
  );

endmodule
