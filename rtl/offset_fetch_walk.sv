// Offset walk: pairs each batch vertex with offset[v] and offset[v+1] and turns them into a tail or an edge range.
module offset_fetch_walk
  import bfs_pkg::*;
#(
  localparam int TOKEN_W = 1 + SHARD_W + 32 + 29 + 3 + 3 + 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  scan_en,

  input  logic                  level_bottom_up,
  input  logic [31:0]           local_edge_base,
  input  logic [31:0]           remote_edge_base,

  // BATCHES IN THE ORDER OF THEIR OFFSET REQUESTS
  input  logic                  batch_valid,
  input  logic                  batch_remote,
  input  logic [11:0]           batch_window,
  input  logic [31:0]           batch_mask,
  output logic                  batch_pop,

  // OFFSET BEATS
  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  input  logic [6:0]            beat_zero,
  input  logic                  second_valid,
  input  logic [31:0]           second_word,
  output logic                  beat_pop,

  // VERTICES WITH A TAIL (local) OR A REMOTE EDGE RANGE
  output logic                  token_valid,
  output logic                  token_remote,
  input  logic                  token_ready,
  output logic [SHARD_W-1:0]    token_vertex,
  output logic [31:0]           token_address,     // beat of the tail or range start
  output logic [28:0]           token_span,        // tail beats, or range beats minus one
  output logic [2:0]            token_low,         // slot of offset[v]
  output logic [2:0]            token_high,        // slot of offset[v+1]
  output logic [2:0]            token_last_slot,   // slot of offset[v+1] - 1

  output logic [31:0]           degree_sum,
  output logic                  empty
);

  // BATCH UNDER WALK
  logic                  walk_valid;
  logic                  walk_remote;
  logic [11:0]           walk_window;
  logic [31:0]           walk_remaining;
  logic [4:0]            walk_beats;         // offset beats of the batch still in the buffer
  logic [4:0]            walk_head;          // lowest of them, one-hot
  logic [7:0]            head_vertices;      // vertices of walk_remaining still owed by the head beat
  logic [4:0]            beats_left;
  logic [4:0]            next_head;
  logic [7:0]            next_vertices;
  logic [4:0]            batch_head;
  logic [7:0]            batch_vertices;

  logic [4:0]            beat_onehot;
  logic [1:0]            beat_index;
  logic [7:0]            live;
  logic [7:0]            slot_onehot;
  logic [7:0]            live_below;         // a live slot lies below this one
  logic [2:0]            slot;
  logic [7:0]            live_after;
  logic                  step;
  logic                  emit;
  logic [4:0]            need;
  logic [31:0]           word_start;
  logic [31:0]           word_end;

  // PIPELINE
  logic                  pair_valid;
  logic                  pair_remote;
  logic [SHARD_W-1:0]    pair_vertex;
  logic [31:0]           pair_start;
  logic [31:0]           pair_end;
  logic                  degree_valid;
  logic                  degree_remote;
  logic [SHARD_W-1:0]    degree_vertex;
  logic [31:0]           degree;
  logic [31:0]           degree_address;
  logic [28:0]           degree_span;        // beats from offset[v] to the last edge's, less one
  logic [2:0]            degree_low;
  logic [2:0]            degree_high;
  logic [2:0]            degree_last_slot;
  logic                  token_push;
  logic [TOKEN_W-1:0]    token_in;
  logic [TOKEN_W-1:0]    token_out;
  logic [1:0]            token_count;
  logic                  token_full;
  logic                  degree_free;
  logic [31:0]           degree_addend;      // degree of a local top-down vertex, else zero
  logic [15:0]           sum_low;
  logic [15:0]           sum_high;
  logic                  sum_carry;          // out of sum_low, into sum_high a cycle later
  logic                  pair_free;

  // OFFSET BEATS OF A BATCH
  // Vertex 32w + p needs offset words p and p + 1 of window w, in beats p / 8 and (p + 1) / 8.
  function automatic logic [4:0] beats_needed(input logic [31:0] mask);
    logic [4:0] result;
    result = '0;
    for (int r = 0; r < 4; r++) begin
      result[r] = |mask[8 * r +: 8];
    end
    for (int r = 1; r < 5; r++) begin
      result[r] = result[r] | mask[8 * r - 1];
    end
    return result;
  endfunction

  assign need = beats_needed(batch_mask);
  assign beats_left = walk_beats & ~walk_head;

  // NEXT HEAD BEAT
  // The head beat's vertices are kept in their own register, loaded ahead from the batch or from the
  // next beat owed, so the beat pop does not wait on a select by walk_head.
  always_comb begin
    batch_head = need & (~need + 5'd1);
    batch_vertices = '0;
    next_head = beats_left & (~beats_left + 5'd1);
    next_vertices = '0;
    for (int r = 0; r < 4; r++) begin
      if (batch_head[r]) begin
        batch_vertices = batch_mask[8 * r +: 8];
      end
      if (next_head[r]) begin
        next_vertices = walk_remaining[8 * r +: 8];
      end
    end
  end

  // STEP
  // The buffer head is always the lowest beat still owed. Vertices whose two offsets are equal
  // have no edges and are skipped without a step of their own.
  always_comb begin
    beat_onehot = walk_head;
    beat_index = '0;
    for (int r = 0; r < 4; r++) begin
      if (beat_onehot[r]) begin
        beat_index = 2'(r);
      end
    end
    live = head_vertices & ~{1'b0, beat_zero};
    // lowest live slot by a prefix OR, not by a carry chain
    for (int k = 0; k < 8; k++) begin
      live_below[k] = |(live & ((8'd1 << k) - 8'd1));
    end
    slot_onehot = live & ~live_below;
    slot = '0;
    for (int k = 0; k < 8; k++) begin
      if (slot_onehot[k]) begin
        slot = 3'(k);
      end
    end
    live_after = live & live_below;
    word_start = beat_data[32 * slot +: 32];
    word_end = (slot == 3'd7) ? second_word : beat_data[32 * (32'(slot) + 1) +: 32];
  end

  assign step = walk_valid && walk_head != '0 && beat_valid
                && (live == '0 || ((!slot_onehot[7] || second_valid) && pair_free));
  assign emit = step && live != '0;
  assign beat_pop = step && live_after == '0;
  assign batch_pop = batch_valid && (!walk_valid || walk_beats == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      walk_valid <= 1'b0;
      walk_remote <= 1'b0;
      walk_window <= '0;
      walk_remaining <= '0;
      walk_beats <= '0;
      walk_head <= '0;
      head_vertices <= '0;
    end else if (batch_pop) begin
      walk_valid <= 1'b1;
      walk_remote <= batch_remote;
      walk_window <= batch_window;
      walk_remaining <= batch_mask;
      walk_beats <= need;
      walk_head <= batch_head;
      head_vertices <= batch_vertices;
    end else if (walk_valid && walk_beats == '0) begin
      walk_valid <= 1'b0;
    end else if (step) begin
      // Bytes are written under constant selects. A variable select on the left reads back from the
      // netlist as a shift by a negative amount, which the simulator truncates to the byte's index.
      if (live_after == '0) begin
        walk_beats <= beats_left;
        walk_head <= next_head;
        head_vertices <= next_vertices;
        for (int r = 0; r < 4; r++) begin
          if (!beat_onehot[4] && beat_index == 2'(r)) begin
            walk_remaining[8 * r +: 8] <= '0;
          end
        end
      end else begin
        head_vertices <= head_vertices & live_below;
        for (int r = 0; r < 4; r++) begin
          if (beat_index == 2'(r)) begin
            walk_remaining[8 * r +: 8] <= head_vertices & live_below;
          end
        end
      end
    end
  end

  // STAGE 1: THE TWO OFFSETS
  // Each stage moves on when the one after it has room. The last stage is a two-entry queue,
  // so that the tail and range engines take tokens without their decision reaching back here.
  assign degree_free = !degree_valid || !token_full;
  assign pair_free = !pair_valid || degree_free;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pair_valid <= 1'b0;
    end else if (pair_free) begin
      pair_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && pair_free) begin
      pair_remote <= walk_remote;
      pair_vertex <= {walk_window, beat_index, slot};
      pair_start <= word_start;
      pair_end <= word_end;
    end
  end

  // STAGE 2: DEGREE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      degree_valid <= 1'b0;
    end else if (degree_free) begin
      degree_valid <= pair_valid;
    end
  end

  // DEGREE SUM
  // The sum is kept in two halves with the carry between them registered, so it is exact two cycles
  // after the last degree. It is read only once the level has ended.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      degree_addend <= '0;
      sum_low <= '0;
      sum_carry <= 1'b0;
      sum_high <= '0;
    end else begin
      degree_addend <= (degree_valid && degree_free && !degree_remote && !level_bottom_up) ? degree : 32'd0;
      {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, degree_addend[15:0]};
      sum_high <= sum_high + degree_addend[31:16] + 16'(sum_carry);
    end
  end

  assign degree_sum = {sum_high, sum_low};

  always_ff @(posedge clk) begin
    if (pair_valid && degree_free) begin
      degree_remote <= pair_remote;
      degree_vertex <= pair_vertex;
      degree <= pair_end - pair_start;
      degree_address <= (pair_remote ? remote_edge_base : local_edge_base) + {3'd0, pair_start[31:3]} + 32'(!pair_remote);
      degree_span <= pair_end[31:3] - pair_start[31:3] - 29'(pair_end[2:0] == 3'd0);
      degree_low <= pair_start[2:0];
      degree_high <= pair_end[2:0];
      degree_last_slot <= pair_end[2:0] - 3'd1;
    end
  end

  // STAGE 3: BEATS
  // A tail starts one beat after offset[v], because the head beat holds the first eight neighbors.
  // Local vertices of eight neighbors or fewer and remote ones without edges end here.
  always_comb begin
    token_push = degree_valid && degree_free && (degree_remote ? degree != '0 : degree > 32'd8);
    token_in = {degree_remote, degree_vertex, degree_address, degree_span, degree_low,
                degree_high, degree_last_slot};
  end

  fifo_flops #(.WIDTH(TOKEN_W), .DEPTH(2)) u_tokens (
    .clk       (clk),
    .rst_n     (rst_n && !clear),
    .scan_en   (scan_en),
    .push      (token_push),
    .push_data (token_in),
    .pop       (token_valid && token_ready),
    .head_data (token_out),
    .head_valid(token_valid),
    .count     (token_count)
  );

  assign token_full = token_count == 2'd2;
  assign {token_remote, token_vertex, token_address, token_span, token_low, token_high, token_last_slot} = token_out;

  assign empty = !walk_valid && !pair_valid && !degree_valid && !token_valid;

  // CHECKS
  head_vertices_match : assert property (@(posedge clk) disable iff (!rst_n)
    head_vertices == ((walk_head[3:0] == '0) ? 8'd0 : walk_remaining[8 * beat_index +: 8]));

endmodule
