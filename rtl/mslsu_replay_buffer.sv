// Replay buffer of issued tile-beats, three entries
//
// A tile-beat is written when it leaves F2 for the mask cache, or when a replay cancels it in F2, and is freed when
// the cache retires it from T3. A replay request sets the replay pointer back to the oldest entry, and F2 then reloads
// every entry in order before taking new work from F1. A retirement in the replay cycle is applied first, so the
// retired beat is not sent again.
module mslsu_replay_buffer #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic retire,
  input  logic replay,
  input  logic reload,

  output logic empty,
  output logic replay_pending,
  output logic [WIDTH-1:0] replay_data
);

  localparam int ENTRIES = 3;

  logic [WIDTH-1:0] entries [ENTRIES];
  logic [1:0] head;
  logic [1:0] count;
  logic [2:0] tail_sum;
  logic [1:0] tail;
  logic [1:0] replay_pointer;
  logic [1:0] replay_left;
  logic [1:0] head_next;
  logic [1:0] count_next;

  function automatic logic [1:0] step(input logic [1:0] pointer);
    return pointer == 2'(ENTRIES - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Entries
  assign tail_sum = {1'b0, head} + {1'b0, count};
  assign tail = tail_sum >= 3'(ENTRIES) ? 2'(tail_sum - 3'(ENTRIES)) : tail_sum[1:0];

  for (genvar index = 0; index < ENTRIES; index++) begin : slots
    logic gated_clk;

    mslsu_clock_gate u_gate (
      .clk(clk),
      .enable((push && tail == 2'(index)) | !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entries[index] = value;
  end

  // Pointers
  assign head_next = retire ? step(head) : head;
  assign count_next = count - 2'(retire) + 2'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      replay_pointer <= '0;
      replay_left <= '0;
    end else begin
      head <= head_next;
      count <= count_next;
      if (replay) begin
        replay_pointer <= head_next;
        replay_left <= count_next;
      end else if (reload) begin
        replay_pointer <= step(replay_pointer);
        replay_left <= replay_left - 2'd1;
      end
    end
  end

  assign empty = count == '0;
  assign replay_pending = replay_left != '0;
  // The pointer never reaches 3; the last entry serves that code too, so the read has no undefined arm
  assign replay_data = (replay_pointer >= 2'(ENTRIES - 1)) ? entries[ENTRIES-1] : entries[replay_pointer];

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && !retire && count == 2'(ENTRIES)));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(retire && count == '0));
  reload_in_order : assert property (@(posedge clk) disable iff (!rst_n) !(reload && (replay || !replay_pending)));

endmodule
