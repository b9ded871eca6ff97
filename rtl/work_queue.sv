// Work queue: gathers word w of all eight banks and lists the local and remote work in increasing shard order.
module work_queue
  import bfs_pkg::*;
#(
  localparam int ENTRIES = 4,                      // the bank's credits after reset
  localparam int GROUPS = 256
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // LEVEL CONTROL
  input  logic                         level_start,
  input  logic                         level_bottom_up,
  input  logic                         drain,
  input  logic [17:0]                  vertex_count,
  input  logic                         remote_none,      // REMOTE_EDGES is zero: the shard has no remote edge

  // SCANNED WORDS OF THE BANKS
  input  logic [BANKS-1:0]             wrk_valid,
  input  logic [BANKS-1:0][WORK_W-1:0] wrk_data,
  output logic [BANKS-1:0]             wrk_credit,

  // LOCAL LIST (frontier top-down, unvisited bottom-up), a 32-index window a token
  output logic                         local_valid,
  input  logic                         local_ready,
  output logic [11:0]                  local_window,
  output logic [31:0]                  local_mask,
  output logic                         local_last,

  // REMOTE LIST (frontier)
  output logic                         remote_valid,
  input  logic                         remote_ready,
  output logic [11:0]                  remote_window,
  output logic [31:0]                  remote_mask,
  output logic                         remote_last,

  output logic                         empty
);

  logic [BANKS-1:0][ENTRIES-1:0][63:0] frontier_word;
  logic [BANKS-1:0][ENTRIES-1:0][63:0] unvisited_word;
  logic [BANKS-1:0][1:0]               write_pointer;
  logic [BANKS-1:0][1:0]               read_pointer;
  logic [BANKS-1:0][2:0]               count;

  logic [BANKS-1:0][63:0]              head_frontier;
  logic [BANKS-1:0][63:0]              head_unvisited;

  logic                                remote_off;
  logic                                scanning;
  logic [7:0]                          group;
  logic                                group_below;      // group lies below VERTEX_COUNT
  logic                                group_at;         // group holds VERTEX_COUNT
  logic [8:0]                          next_group;
  logic                                scan_finished;
  logic                                group_valid;
  logic                                group_pop;
  logic                                local_done;
  logic                                remote_done;
  logic                                local_empty;
  logic                                remote_empty;

  logic [15:0][31:0]                   frontier_window;
  logic [15:0][31:0]                   unvisited_window;
  logic [15:0]                         frontier_live;
  logic [15:0]                         unvisited_live;
  logic [15:0]                         window_full;
  logic [15:0]                         window_partial;
  logic [31:0]                         partial_mask;

  // WORD QUEUES, ONE A BANK
  // Every entry has its own clock gate: the 4,096 bits here change only while the banks scan.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic        entry_clk;
      logic [63:0] frontier;
      logic [63:0] unvisited;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (wrk_valid[b] && write_pointer[b] == 2'(e)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        frontier <= wrk_data[b][WORK_FRONTIER_LSB +: 64];
        unvisited <= wrk_data[b][WORK_UNVISITED_LSB +: 64];
      end

      assign frontier_word[b][e] = frontier;
      assign unvisited_word[b][e] = unvisited;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= '0;
        read_pointer[b] <= '0;
        count[b] <= '0;
      end else begin
        if (wrk_valid[b]) begin
          write_pointer[b] <= write_pointer[b] + 2'd1;
        end
        if (group_pop) begin
          read_pointer[b] <= read_pointer[b] + 2'd1;
        end
        if (wrk_valid[b] && !group_pop) begin
          count[b] <= count[b] + 3'd1;
        end else if (group_pop && !wrk_valid[b]) begin
          count[b] <= count[b] - 3'd1;
        end
      end
    end

    assign head_frontier[b] = frontier_word[b][read_pointer[b]];
    assign head_unvisited[b] = unvisited_word[b][read_pointer[b]];
  end

  // GROUP SEQUENCE
  // Where the group lies against VERTEX_COUNT is worked out for the next group ahead of time,
  // which keeps the comparison off the path that pops a group.
  assign next_group = {1'b0, group} + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      group <= '0;
      group_below <= 1'b0;
      group_at <= 1'b0;
      scan_finished <= 1'b0;
      wrk_credit <= '0;
      remote_off <= 1'b0;
    end else begin
      wrk_credit <= {BANKS{group_pop}};
      if (level_start) begin
        remote_off <= remote_none;
        scanning <= 1'b1;
        group <= '0;
        group_below <= vertex_count[17:9] != '0;
        group_at <= vertex_count[17:9] == '0;
        scan_finished <= 1'b0;
      end else if (group_pop) begin
        group <= next_group[7:0];
        group_below <= next_group < vertex_count[17:9];
        group_at <= next_group == vertex_count[17:9];
        if (group == 8'(GROUPS - 1)) begin
          scanning <= 1'b0;
          scan_finished <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    group_valid = scanning;
    for (int b = 0; b < BANKS; b++) begin
      group_valid = group_valid && count[b] != '0;
    end
  end

  assign group_pop = group_valid && local_done && remote_done;

  // WINDOWS
  // Bit j of bank b's word is shard index (64w + j) * 8 + b, so window k of the group (32
  // indices) is bits 4k to 4k + 3 of every bank's word, and its bit m is bank m mod 8, bit
  // 4k + m / 8.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      for (int m = 0; m < 32; m++) begin
        frontier_window[k][m] = head_frontier[m % 8][4 * k + m / 8];
        unvisited_window[k][m] = head_unvisited[m % 8][4 * k + m / 8];
      end
    end
  end

  // VERTEX COUNT LIMIT
  // Windows beyond VERTEX_COUNT are passed over. The one window that holds it is listed with
  // its indices beyond cleared, which may leave its mask empty.
  always_comb begin
    partial_mask = (32'd1 << vertex_count[4:0]) - 32'd1;
    for (int k = 0; k < 16; k++) begin
      window_full[k] = group_below || (group_at && 4'(k) < vertex_count[8:5]);
      window_partial[k] = group_at && 4'(k) == vertex_count[8:5] && vertex_count[4:0] != '0;
      frontier_live[k] = frontier_window[k] != '0 && (window_full[k] || window_partial[k]);
      unvisited_live[k] = unvisited_window[k] != '0 && (window_full[k] || window_partial[k]);
    end
  end

  // EXTRACTORS
  work_queue_extract u_local (
    .clk           (clk),
    .rst_n         (rst_n),
    .level_start   (level_start),
    .discard       (drain),
    .group_valid   (group_valid),
    .group_index   (group),
    .window_bits   (level_bottom_up ? unvisited_window : frontier_window),
    .window_live   (level_bottom_up ? unvisited_live : frontier_live),
    .window_partial(window_partial),
    .partial_mask  (partial_mask),
    .group_pop     (group_pop),
    .scan_finished (scan_finished),
    .group_done    (local_done),
    .list_valid    (local_valid),
    .list_ready    (local_ready),
    .list_window   (local_window),
    .list_mask     (local_mask),
    .list_last     (local_last),
    .empty         (local_empty)
  );

  // With no remote edge in the shard the remote list drops every group unread, as in a drain,
  // and gives only its closing token.
  work_queue_extract u_remote (
    .clk           (clk),
    .rst_n         (rst_n),
    .level_start   (level_start),
    .discard       (drain || remote_off),
    .group_valid   (group_valid),
    .group_index   (group),
    .window_bits   (frontier_window),
    .window_live   (frontier_live),
    .window_partial(window_partial),
    .partial_mask  (partial_mask),
    .group_pop     (group_pop),
    .scan_finished (scan_finished),
    .group_done    (remote_done),
    .list_valid    (remote_valid),
    .list_ready    (remote_ready),
    .list_window   (remote_window),
    .list_mask     (remote_mask),
    .list_last     (remote_last),
    .empty         (remote_empty)
  );

  // STATUS
  always_comb begin
    empty = local_empty && remote_empty;
    for (int b = 0; b < BANKS; b++) begin
      empty = empty && count[b] == '0;
    end
  end

  // CHECKS
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    credit_kept : assert property (@(posedge clk) disable iff (!rst_n) wrk_valid[b] |-> count[b] != 3'(ENTRIES));
  end

endmodule
