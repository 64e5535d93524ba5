// Mask-cache write buffer.
// Holds up to four rewritten lines that W could not write into their bank because T3 was reading it.
// A line that is already buffered is updated in place. A bank that T3 leaves idle takes one entry per
// cycle. Entries that a beat in T3, D4 or R5 has matched are pinned until that beat has used them.
module mslsu_write_buffer
  import mslsu_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(WB_ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Searches
  input  logic [LINE_ADDR_BITS-1:0] t3_line,
  output logic [WB_ENTRIES-1:0] t3_match,
  input  logic [LINE_ADDR_BITS-1:0] d4_line,
  output logic [WB_ENTRIES-1:0] d4_match,
  output logic [WB_ENTRIES-1:0][LINE_BITS-1:0] entry_data,
  input  logic [WB_ENTRIES-1:0] pinned,

  // Rewritten line from W
  input  logic write,
  input  logic [LINE_ADDR_BITS-1:0] write_line,
  input  logic [1:0] write_way,
  input  logic [LINE_BITS-1:0] write_data,
  input  logic [1:0] bank_free,
  output logic write_direct,

  // Drain, one entry per idle bank
  output logic [1:0] drain,
  output logic [1:0][7:0] drain_addr,
  output logic [1:0][LINE_BITS-1:0] drain_data,

  output logic [COUNT_BITS-1:0] count_next,
  output logic empty
);

  logic [WB_ENTRIES-1:0] entry_valid;
  logic [WB_ENTRIES-1:0][LINE_ADDR_BITS-1:0] entry_line;
  logic [WB_ENTRIES-1:0][1:0] entry_way;
  logic [WB_ENTRIES-1:0] entry_bank;

  // Searches
  logic [WB_ENTRIES-1:0] write_match;

  always_comb begin
    for (int entry = 0; entry < WB_ENTRIES; entry++) begin
      t3_match[entry] = entry_valid[entry] && entry_line[entry] == t3_line;
      d4_match[entry] = entry_valid[entry] && entry_line[entry] == d4_line;
      write_match[entry] = entry_valid[entry] && entry_line[entry] == write_line;
      entry_bank[entry] = entry_line[entry][1] ^ entry_line[entry][0];
    end
  end

  // Merge, direct write or new entry
  logic write_bank;
  logic merge;
  logic allocate;
  logic [WB_ENTRIES-1:0] free_first;
  logic [WB_ENTRIES-1:0] load;

  assign write_bank = write_line[1] ^ write_line[0];
  assign merge = write && |write_match;
  assign write_direct = write && !merge && bank_free[write_bank];
  assign allocate = write && !merge && !bank_free[write_bank];

  always_comb begin
    free_first = '0;
    for (int entry = WB_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  assign load = merge ? write_match : (free_first & {WB_ENTRIES{allocate}});

  // Drain
  logic [1:0][WB_ENTRIES-1:0] drain_select;
  logic [WB_ENTRIES-1:0] drained;

  always_comb begin
    drained = '0;
    for (int bank = 0; bank < 2; bank++) begin
      logic [WB_ENTRIES-1:0] candidate;
      candidate = entry_valid & ~pinned & (bank == 1 ? entry_bank : ~entry_bank);
      drain_select[bank] = '0;
      for (int entry = WB_ENTRIES - 1; entry >= 0; entry--) begin
        if (candidate[entry]) begin
          drain_select[bank] = '0;
          drain_select[bank][entry] = 1'b1;
        end
      end
      drain[bank] = bank_free[bank] && !(write_direct && write_bank == 1'(bank)) && |candidate;
      drain_addr[bank] = '0;
      drain_data[bank] = '0;
      for (int entry = 0; entry < WB_ENTRIES; entry++) begin
        drain_addr[bank] = drain_addr[bank] | ({entry_way[entry], entry_line[entry][6:1]} & {8{drain_select[bank][entry]}});
        drain_data[bank] = drain_data[bank] | (entry_data[entry] & {LINE_BITS{drain_select[bank][entry]}});
      end
      if (drain[bank]) begin
        drained = drained | drain_select[bank];
      end
    end
  end

  // Entries
  // An entry merged in the cycle it drains stays valid, since the bank then got the older copy.
  logic [WB_ENTRIES-1:0] valid_next;

  assign valid_next = load | (entry_valid & ~drained);

  always_comb begin
    count_next = '0;
    for (int entry = 0; entry < WB_ENTRIES; entry++) begin
      count_next = count_next + COUNT_BITS'(valid_next[entry]);
    end
  end

  assign empty = !(|entry_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  for (genvar entry = 0; entry < WB_ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic [LINE_ADDR_BITS-1:0] line_q;
    logic [1:0] way_q;
    logic [LINE_BITS-1:0] data_q;

    mslsu_clock_gate u_gate (
      .clk(clk),
      .enable(load[entry] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= write_line;
      way_q <= write_way;
      data_q <= write_data;
    end

    assign entry_line[entry] = line_q;
    assign entry_way[entry] = way_q;
    assign entry_data[entry] = data_q;
  end

  // The issue hold guarantees a free entry for every new line
  always_ff @(posedge clk) begin
    if (rst_n && allocate) begin
      room_for_new_line : assert (!(&entry_valid));
    end
  end

endmodule
