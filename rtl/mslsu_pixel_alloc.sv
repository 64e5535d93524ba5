// Fragment allocator of one pixel, on the R5 critical loop.
// A written sample keeps its fragment when it is the lowest writer of it and no unwritten sample
// shares it. The other written samples are counted in sample order, and the one with count r takes
// the free slot with count r. Both counts come from parallel prefix networks, so no sample waits
// for the slot of the sample below it.
module mslsu_pixel_alloc
  import mslsu_pkg::*;
(
  input  logic [31:0] code_in,
  input  logic [7:0] written,
  input  logic [1:0] samples_log2,
  input  logic [1:0] fragments_log2,
  output logic [31:0] code_out,
  output logic changed
);

  localparam int SAMPLES = 8;

  // Thermometer count of a plus b: bit r is set when the sum is above r
  function automatic logic [SLOTS-1:0] count_sum(input logic [SLOTS-1:0] a, input logic [SLOTS-1:0] b);
    logic [SLOTS:0] a_above;
    logic [SLOTS:0] b_above;
    a_above = {a, 1'b1};
    b_above = {b, 1'b1};
    count_sum = '0;
    for (int r = 0; r < SLOTS; r++) begin
      for (int i = 0; i <= r + 1; i++) begin
        count_sum[r] = count_sum[r] | (a_above[i] & b_above[r + 1 - i]);
      end
    end
  endfunction

  // Sample and slot ranges
  logic [SAMPLES-1:0] active;
  logic [SLOTS-1:0] slot_allowed;
  logic [SAMPLES-1:0] write;
  logic [2:0] last_slot;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      active[s] = (s >> samples_log2) == 0;
    end
    for (int k = 0; k < SLOTS; k++) begin
      slot_allowed[k] = (k >> fragments_log2) == 0;
    end
    write = written & active;
    last_slot = 3'((4'd1 << fragments_log2) - 4'd1);
  end

  // Code decode
  logic [SAMPLES-1:0][3:0] code;
  logic [SAMPLES-1:0] cleared;

  assign code = code_in;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      cleared[s] = code[s][3];
    end
  end

  // Free slots
  // Every fragment that an active sample holds stays occupied, because a writer that gives it up
  // leaves it with an unwritten sample or a lower writer. The free list does not wait for the writes.
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] free;

  always_comb begin
    occupied = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        occupied[k] = occupied[k] | (active[s] && code[s] == 4'(k));
      end
    end
    free = slot_allowed & ~occupied;
  end

  // Keep rule
  logic [SAMPLES-1:0][SAMPLES-1:0] same;
  logic [SAMPLES-1:0][SAMPLES-1:0] holder;
  logic [SAMPLES-1:0] blocked;
  logic [SAMPLES-1:0] need;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      blocked[s] = 1'b0;
      for (int u = 0; u < SAMPLES; u++) begin
        same[s][u] = u != s && code[s] == code[u];
        holder[s][u] = (active[u] && !write[u]) || (u < s && write[u]);
        blocked[s] = blocked[s] | (same[s][u] & holder[s][u]);
      end
      need[s] = write[s] && (cleared[s] || blocked[s]);
    end
  end

  // Prefix counts of needing samples and free slots
  logic [SAMPLES-1:0][SLOTS-1:0] need_span2;
  logic [SAMPLES-1:0][SLOTS-1:0] need_span4;
  logic [SAMPLES-1:0][SLOTS-1:0] need_prefix;
  logic [SLOTS-1:0][SLOTS-1:0] free_span2;
  logic [SLOTS-1:0][SLOTS-1:0] free_span4;
  logic [SLOTS-1:0][SLOTS-1:0] free_prefix;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      if (s >= 1) begin
        need_span2[s] = count_sum({{(SLOTS-1){1'b0}}, need[s]}, {{(SLOTS-1){1'b0}}, need[s-1]});
        free_span2[s] = count_sum({{(SLOTS-1){1'b0}}, free[s]}, {{(SLOTS-1){1'b0}}, free[s-1]});
      end else begin
        need_span2[s] = {{(SLOTS-1){1'b0}}, need[s]};
        free_span2[s] = {{(SLOTS-1){1'b0}}, free[s]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      if (s >= 2) begin
        need_span4[s] = count_sum(need_span2[s], need_span2[s-2]);
        free_span4[s] = count_sum(free_span2[s], free_span2[s-2]);
      end else begin
        need_span4[s] = need_span2[s];
        free_span4[s] = free_span2[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      if (s >= 4) begin
        need_prefix[s] = count_sum(need_span4[s], need_span4[s-4]);
        free_prefix[s] = count_sum(free_span4[s], free_span4[s-4]);
      end else begin
        need_prefix[s] = need_span4[s];
        free_prefix[s] = free_span4[s];
      end
    end
  end

  // Ranks as one-hot vectors
  logic [SAMPLES-1:0][SLOTS:0] need_above;
  logic [SLOTS-1:0][SLOTS:0] free_above;
  logic [SAMPLES-1:0][SLOTS-1:0] need_rank;
  logic [SLOTS-1:0][SLOTS-1:0] free_rank;
  logic [SLOTS-1:0] free_total;

  always_comb begin
    need_above[0] = {{SLOTS{1'b0}}, 1'b1};
    free_above[0] = {{SLOTS{1'b0}}, 1'b1};
    for (int s = 1; s < SAMPLES; s++) begin
      need_above[s] = {need_prefix[s-1], 1'b1};
      free_above[s] = {free_prefix[s-1], 1'b1};
    end
    for (int s = 0; s < SAMPLES; s++) begin
      for (int r = 0; r < SLOTS; r++) begin
        need_rank[s][r] = need_above[s][r] && !need_above[s][r+1];
        free_rank[s][r] = free_above[s][r] && !free_above[s][r+1];
      end
    end
    free_total = free_prefix[SLOTS-1];
  end

  // Slot handed to each rank
  logic [SLOTS-1:0][2:0] rank_slot;

  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      rank_slot[r] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        rank_slot[r] = rank_slot[r] | (3'(k) & {3{free[k] && free_rank[k][r]}});
      end
    end
  end

  // New codes
  // A needing sample past the last free slot keeps its own fragment, or joins the last slot when it
  // has none, so every needing sample ends with a code below 8.
  logic [SAMPLES-1:0] has_slot;
  logic [SAMPLES-1:0][2:0] new_slot;
  logic [SAMPLES-1:0][2:0] fallback;
  logic [SAMPLES-1:0][3:0] code_new;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      has_slot[s] = |(need_rank[s] & free_total);
      new_slot[s] = '0;
      for (int r = 0; r < SLOTS; r++) begin
        new_slot[s] = new_slot[s] | (rank_slot[r] & {3{need_rank[s][r]}});
      end
      fallback[s] = cleared[s] ? last_slot : code[s][2:0];
      if (!need[s]) code_new[s] = code[s];
      else if (has_slot[s]) code_new[s] = {1'b0, new_slot[s]};
      else code_new[s] = {1'b0, fallback[s]};
    end
  end

  assign code_out = code_new;

  // Line change
  // The lowest needing sample always gets a free slot if there is one, and that slot differs from
  // its old code. A needing sample without a slot changes only when it had no fragment.
  assign changed = |(write & cleared) || (|need && |free);

endmodule
