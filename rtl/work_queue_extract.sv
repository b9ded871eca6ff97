// Lists the nonzero 32-index windows of one scanned group in increasing order, a window a cycle.
module work_queue_extract
  import bfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  level_start,
  input  logic                  discard,             // drain: drop every group unread

  // GROUP AT THE HEAD OF THE QUEUE
  input  logic                  group_valid,
  input  logic [7:0]            group_index,
  input  logic [15:0][31:0]     window_bits,         // bit m of window k is shard index group * 512 + 32k + m
  input  logic [15:0]           window_live,         // window has a set bit and lies below VERTEX_COUNT
  input  logic [15:0]           window_partial,      // window holds VERTEX_COUNT
  input  logic [31:0]           partial_mask,        // its indices below VERTEX_COUNT
  input  logic                  group_pop,
  input  logic                  scan_finished,       // every group has left
  output logic                  group_done,

  // LIST
  output logic                  list_valid,
  input  logic                  list_ready,
  output logic [11:0]           list_window,
  output logic [31:0]           list_mask,
  output logic                  list_last,

  output logic                  empty
);

  logic [15:0] sent;
  logic [15:0] pending;
  logic [15:0] next_onehot;
  logic [3:0]  next_window;
  logic        advance;
  logic        choose;
  logic        choice_free;
  logic        choice_valid;
  logic [3:0]  choice_window;
  logic        end_sent;

  // The next window is chosen one cycle and read out the next, so the priority choice and the
  // window mux take a cycle each. The group stays until its last chosen window has left.
  assign pending = window_live & ~sent;
  assign advance = !list_valid || list_ready;
  assign choice_free = !choice_valid || advance;
  assign choose = group_valid && !discard && pending != '0 && choice_free;
  assign group_done = discard || (pending == '0 && choice_free);

  always_comb begin
    next_onehot = pending & (~pending + 16'd1);
    next_window = '0;
    for (int k = 0; k < 16; k++) begin
      if (next_onehot[k]) begin
        next_window = 4'(k);
      end
    end
  end

  // WINDOWS CHOSEN FROM THIS GROUP
  always_ff @(posedge clk) begin
    if (!rst_n || level_start || group_pop) begin
      sent <= '0;
    end else if (choose) begin
      sent <= sent | next_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      choice_valid <= 1'b0;
      choice_window <= '0;
    end else if (choice_free) begin
      choice_valid <= choose;
      choice_window <= next_window;
    end
  end

  // LIST REGISTER
  // The list closes with a token whose last flag is set and whose window is not used.
  always_ff @(posedge clk) begin
    if (!rst_n || level_start) begin
      list_valid <= 1'b0;
      list_window <= '0;
      list_mask <= '0;
      list_last <= 1'b0;
      end_sent <= 1'b0;
    end else if (advance) begin
      if (choice_valid) begin
        list_valid <= 1'b1;
        list_window <= {group_index, choice_window};
        list_mask <= window_bits[choice_window] & (window_partial[choice_window] ? partial_mask : '1);
        list_last <= 1'b0;
      end else if (scan_finished && !end_sent) begin
        list_valid <= 1'b1;
        list_last <= 1'b1;
        end_sent <= 1'b1;
      end else begin
        list_valid <= 1'b0;
      end
    end
  end

  assign empty = !list_valid && !choice_valid;

endmodule
