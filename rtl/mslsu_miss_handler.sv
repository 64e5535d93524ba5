// Blocking miss handler and flush walk of the mask cache.
// A miss or a flush in T3 holds issue until the older beats have left W and the write buffer is empty.
// A miss then picks a victim, writes it back if dirty, fills the line and installs it before issue resumes
// at the replayed beat. A flush writes back every valid dirty line set by set, waits for the L2 to accept
// them all, invalidates the cache and passes the flush beat on to A6.
module mslsu_miss_handler
  import mslsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Start from T3
  input  logic start,
  input  logic start_flush,
  input  logic [LINE_ADDR_BITS-1:0] start_line,
  input  beat_info_t start_info,
  input  logic pipe_empty,
  input  logic wb_empty,
  output logic hold_next,

  // Tags and line state
  output logic tag_read,
  output logic tag_write,
  output logic [SET_BITS-1:0] maint_set,
  output logic [1:0] maint_way,
  output logic [TAG_BITS-1:0] maint_tag,
  output logic clear_all,
  input  logic [WAYS-1:0][TAG_BITS-1:0] set_tags,
  input  logic [WAYS-1:0] set_valid,
  input  logic [WAYS-1:0] set_dirty,
  input  logic [WAYS-1:0][7:0] set_dirty_pixels,
  input  logic [1:0] set_victim,

  // Data bank of the set and the line register
  output logic bank_read,
  output logic bank_write,
  output logic capture_bank,
  output logic capture_fill,

  // L2 link
  output logic l2c_req_valid,
  input  logic l2c_req_ready,
  output logic l2c_req_write,
  output logic [LINE_ADDR_BITS-1:0] l2c_req_addr,
  output logic [7:0] l2c_req_mask,
  input  logic l2c_fill_valid,
  input  logic l2c_writes_pending,

  // Flush beat to A6
  output logic a6_valid,
  output beat_info_t a6_info
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_PIPE,
    TAG_READ,
    VICTIM,
    WALK_SET,
    WALK_LINE,
    WRITE_BACK_READ,
    WRITE_BACK_SEND,
    FILL_SEND,
    FILL_WAIT,
    INSTALL,
    FLUSH_WAIT
  } state_t;

  state_t state;
  state_t state_next;
  logic [SET_BITS-1:0] set;
  logic [1:0] way;
  logic flush;
  logic [LINE_ADDR_BITS-1:0] miss_line;
  logic [LINE_ADDR_BITS-1:0] victim_line;
  logic [7:0] victim_mask;
  logic [WAYS-1:0] walk_ways;
  beat_info_t flush_info;

  // Next dirty way of the walked set
  logic [1:0] walk_way;
  logic [WAYS-1:0] set_pending;

  assign set_pending = set_valid & set_dirty;

  always_comb begin
    walk_way = 2'd0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (walk_ways[index]) begin
        walk_way = 2'(index);
      end
    end
  end

  // Line address from a tag and a set, where set[0] = line[1] ^ line[0]
  function automatic logic [LINE_ADDR_BITS-1:0] tag_line(input logic [TAG_BITS-1:0] line_tag,
                                                        input logic [SET_BITS-1:0] line_set);
    return {line_tag, line_set[6:1], line_set[1] ^ line_set[0]};
  endfunction

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = WAIT_PIPE;
        end
      end
      WAIT_PIPE: begin
        if (pipe_empty && wb_empty) begin
          state_next = flush ? WALK_SET : TAG_READ;
        end
      end
      TAG_READ: begin
        state_next = VICTIM;
      end
      VICTIM: begin
        if (set_valid[set_victim] && set_dirty[set_victim]) begin
          state_next = WRITE_BACK_READ;
        end else begin
          state_next = FILL_SEND;
        end
      end
      WALK_SET: begin
        if (|set_pending) begin
          state_next = WALK_LINE;
        end else if (&set) begin
          state_next = FLUSH_WAIT;
        end
      end
      WALK_LINE: begin
        state_next = WRITE_BACK_READ;
      end
      WRITE_BACK_READ: begin
        state_next = WRITE_BACK_SEND;
      end
      WRITE_BACK_SEND: begin
        if (l2c_req_ready) begin
          if (!flush) begin
            state_next = FILL_SEND;
          end else if (|walk_ways) begin
            state_next = WALK_LINE;
          end else if (&set) begin
            state_next = FLUSH_WAIT;
          end else begin
            state_next = WALK_SET;
          end
        end
      end
      FILL_SEND: begin
        if (l2c_req_ready) begin
          state_next = FILL_WAIT;
        end
      end
      FILL_WAIT: begin
        if (l2c_fill_valid) begin
          state_next = INSTALL;
        end
      end
      INSTALL: begin
        state_next = IDLE;
      end
      FLUSH_WAIT: begin
        if (!l2c_writes_pending) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Working registers
  // The walk moves to the next set from WALK_SET when the set has nothing to write back, and from
  // WRITE_BACK_SEND after its last line, so a set is never left with a line pending.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          flush <= start_flush;
          miss_line <= start_line;
          flush_info <= start_info;
          set <= start_flush ? '0 : {start_line[6:1], start_line[1] ^ start_line[0]};
        end
      end
      VICTIM: begin
        way <= set_victim;
        victim_line <= tag_line(set_tags[set_victim], set);
        victim_mask <= set_dirty_pixels[set_victim];
      end
      WALK_SET: begin
        walk_ways <= set_pending;
        if (!(|set_pending)) begin
          set <= set + 1'b1;
        end
      end
      WALK_LINE: begin
        way <= walk_way;
        walk_ways[walk_way] <= 1'b0;
        victim_line <= tag_line(set_tags[walk_way], set);
        victim_mask <= set_dirty_pixels[walk_way];
      end
      WRITE_BACK_SEND: begin
        if (l2c_req_ready && flush && !(|walk_ways)) begin
          set <= set + 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Outputs
  // The bank is read for the way being chosen in this cycle, so its address bypasses the way register.
  always_comb begin
    case (state)
      VICTIM: maint_way = set_victim;
      WALK_LINE: maint_way = walk_way;
      default: maint_way = way;
    endcase
  end

  // Issue resumes after INSTALL or a finished flush, decided from the state alone to keep it off the set lookups
  assign hold_next = state == IDLE ? start : !(state == INSTALL || (state == FLUSH_WAIT && !l2c_writes_pending));
  assign tag_read = state == TAG_READ || (state == WALK_SET && |set_pending);
  assign tag_write = state == INSTALL;
  assign maint_set = set;
  assign maint_tag = miss_line[LINE_ADDR_BITS-1 -: TAG_BITS];
  assign clear_all = state == FLUSH_WAIT && !l2c_writes_pending;
  assign bank_read = (state == VICTIM && set_valid[set_victim] && set_dirty[set_victim]) || state == WALK_LINE;
  assign bank_write = state == INSTALL;
  assign capture_bank = state == WRITE_BACK_READ;
  assign capture_fill = state == FILL_WAIT && l2c_fill_valid;
  assign l2c_req_valid = state == WRITE_BACK_SEND || state == FILL_SEND;
  assign l2c_req_write = state == WRITE_BACK_SEND;
  assign l2c_req_addr = state == WRITE_BACK_SEND ? victim_line : miss_line;
  assign l2c_req_mask = state == WRITE_BACK_SEND ? victim_mask : '0;
  assign a6_valid = clear_all;
  assign a6_info = flush_info;

endmodule
