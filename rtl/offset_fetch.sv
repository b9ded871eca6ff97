// Offset fetcher: forms batches from the two lists and turns them into head, offset, tail and edge-range requests.
module offset_fetch
  import bfs_pkg::*;
#(
  parameter int OFFSET_BEATS = 12,                // offset beat buffer
  parameter int BATCH_DEPTH = 8,                  // batches waiting on their offset beats
  parameter int CLAIM_BATCHES = 4,                // bottom-up batches between heads and claim check
  parameter int CLAIM_WAIT = 12                   // cycles from the last head beat to the claim check
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // LEVEL CONTROL
  input  logic                        level_start,
  input  logic                        level_bottom_up,
  input  logic                        drain,
  input  logic [31:0]                 out_head_base,
  input  logic [31:0]                 out_offset_base,
  input  logic [31:0]                 out_edge_base,
  input  logic [31:0]                 in_head_base,
  input  logic [31:0]                 in_offset_base,
  input  logic [31:0]                 in_edge_base,
  input  logic [31:0]                 remote_offset_base,
  input  logic [31:0]                 remote_edge_base,

  // LISTS, A 32-INDEX WINDOW A TOKEN
  input  logic                        local_valid,
  output logic                        local_ready,
  input  logic [11:0]                 local_window,
  input  logic [31:0]                 local_mask,
  input  logic                        local_last,
  input  logic                        remote_valid,
  output logic                        remote_ready,
  input  logic [11:0]                 remote_window,
  input  logic [31:0]                 remote_mask,
  input  logic                        remote_last,

  // REQUESTS TO PAGE_REQ (beats minus one)
  output logic                        local_request_push,
  input  logic                        local_request_full,
  output logic [31:0]                 local_request_address,
  output logic [5:0]                  local_request_beats,
  output logic                        remote_request_push,
  input  logic                        remote_request_full,
  output logic [31:0]                 remote_request_address,
  output logic [5:0]                  remote_request_beats,
  output logic                        offset_request_push,
  input  logic                        offset_request_full,
  output logic [31:0]                 offset_request_address,
  output logic [5:0]                  offset_request_beats,

  // OFFSET BEATS
  input  logic                        offset_fill_valid,
  input  logic [255:0]                fill_data,
  output logic                        offset_free,

  // SEGMENTS TO EDGE_STREAM
  output logic                        local_segment_push,
  input  logic                        local_segment_full,
  output logic [LOCAL_SEGMENT_W-1:0]  local_segment,
  output logic                        remote_segment_push,
  input  logic                        remote_segment_full,
  output logic [REMOTE_SEGMENT_W-1:0] remote_segment,

  // BOTTOM-UP CLAIMS
  input  logic                        heads_done,        // last head beat of the oldest batch sent
  input  logic [31:0]                 claim_mask,        // vertices of that batch claimed so far
  output logic                        claim_release,

  // STATUS
  output logic                        fetch_done,
  output logic [31:0]                 degree_sum,
  output logic                        empty
);

  localparam int CLAIM_POINTER_W = $clog2(CLAIM_BATCHES);
  localparam int CLAIM_COUNT_W = $clog2(CLAIM_BATCHES + 1);
  localparam int BATCH_W = 1 + 12 + 32;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_OFFSETS,
    FETCH_BLOCK,
    FETCH_HEADS
  } fetch_state_t;

  logic                  clear;
  logic                  clear_n;

  logic [31:0]           local_head_base;
  logic [31:0]           local_offset_base;
  logic [31:0]           local_edge_base;

  // BATCH REGISTERS, ONE A LIST (0 local, 1 remote)
  logic [1:0]            list_valid;
  logic [1:0]            list_last;
  logic [1:0][11:0]      list_window;
  logic [1:0][31:0]      list_mask;
  logic [1:0]            list_ready;
  logic [1:0]            list_ended;
  logic [1:0]            batch_open;
  logic [1:0][11:0]      batch_window;
  logic [1:0][31:0]      batch_mask;
  logic [1:0]            offer;
  logic [1:0]            take;

  // FETCH SEQUENCER
  fetch_state_t          state;
  logic                  fetch_remote;
  logic [11:0]           fetch_window;
  logic [4:0]            fetch_need;
  logic [31:0]           fetch_heads;
  logic                  then_heads;
  logic                  prefer_remote;
  logic                  head_wants;
  logic                  tail_open;
  logic [31:0]           claimed_left;
  logic                  start_query;
  logic                  start_remote;
  logic                  start_local;
  logic [31:0]           start_mask;
  logic                  pending_push;
  logic [BATCH_W-1:0]    pending_data;

  // OFFSET AND HEAD RUNS
  logic [4:0]            need_onehot;
  logic [2:0]            need_start;
  logic [2:0]            need_length;
  logic [4:0]            need_after;
  logic                  need_running;
  logic [31:0]           head_onehot;
  logic [4:0]            head_start;
  logic [31:0]           head_ends;
  logic [31:0]           head_end_onehot;
  logic [4:0]            head_end;
  logic [31:0]           heads_after;
  logic                  block_push;
  logic                  head_push;
  logic                  head_segment_push;
  logic                  offset_run_free;
  logic                  head_run_free;

  // RUN REGISTERS: a run is formed in one cycle and its address added in the next
  logic                  offset_run_valid;
  logic                  offset_run_remote;
  logic [13:0]           offset_run_index;     // offset beat within the array
  logic [2:0]            offset_run_beats;     // minus one
  logic                  head_run_valid;
  logic [SHARD_W-1:0]    head_run_index;       // first vertex of the run
  logic [4:0]            head_run_end;         // last vertex of the run within the window

  // BOTTOM-UP WAIT
  logic [CLAIM_BATCHES-1:0][11:0] wait_window;
  logic [CLAIM_BATCHES-1:0][31:0] wait_mask;
  logic [CLAIM_BATCHES-1:0][4:0]  wait_age;
  logic [CLAIM_POINTER_W-1:0]     wait_write;
  logic [CLAIM_POINTER_W-1:0]     wait_read;
  logic [CLAIM_POINTER_W-1:0]     wait_sent;
  logic [CLAIM_COUNT_W-1:0]       wait_count;
  logic [CLAIM_COUNT_W-1:0]       sent_count;
  logic                           wait_ready;

  // PENDING BATCHES AND THE WALK
  logic                  pending_valid;
  logic [BATCH_W-1:0]    pending_head;
  logic [$clog2(BATCH_DEPTH + 1)-1:0] pending_count;
  logic                  pending_room;
  logic                  pending_pop;
  logic                  beat_valid;
  logic [255:0]          beat_data;
  logic [6:0]            beat_zero;
  logic                  second_valid;
  logic [31:0]           second_word;
  logic                  beat_pop;
  logic                  beats_empty;
  logic                  token_valid;
  logic                  token_remote;
  logic                  token_ready;
  logic [SHARD_W-1:0]    token_vertex;
  logic [31:0]           token_address;
  logic [28:0]           token_span;
  logic [2:0]            token_low;
  logic [2:0]            token_high;
  logic [2:0]            token_last_slot;
  logic                  tail_ready;
  logic                  range_ready;
  logic                  walk_empty;
  logic                  tails_empty;
  logic                  ranges_empty;
  logic                  tail_request_push;
  logic [31:0]           tail_request_address;
  logic [5:0]            tail_request_beats;
  logic                  tail_segment_push;
  logic [LOCAL_SEGMENT_W-1:0] tail_segment;

  // A new level starts from empty queues, which also forgets whatever a drain left behind.
  assign clear = level_start;
  assign clear_n = rst_n && !level_start;

  assign local_head_base = level_bottom_up ? in_head_base : out_head_base;
  assign local_offset_base = level_bottom_up ? in_offset_base : out_offset_base;
  assign local_edge_base = level_bottom_up ? in_edge_base : out_edge_base;

  // OFFSET BEATS OF A BATCH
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

  // BATCHES
  // A batch is one list token: the listed vertices of one 32-index window. A token with an empty
  // mask (the window that holds VERTEX_COUNT) is taken and dropped.
  assign list_valid = {remote_valid, local_valid};
  assign list_last = {remote_last, local_last};
  assign list_window = {remote_window, local_window};
  assign list_mask = {remote_mask, local_mask};
  assign local_ready = list_ready[0];
  assign remote_ready = list_ready[1];
  assign list_ready = drain ? 2'b11 : ~batch_open & ~list_ended;
  assign offer = batch_open;

  for (genvar l = 0; l < 2; l++) begin : g_list
    always_ff @(posedge clk) begin
      if (!clear_n) begin
        list_ended[l] <= 1'b0;
        batch_open[l] <= 1'b0;
        batch_window[l] <= '0;
        batch_mask[l] <= '0;
      end else if (!drain) begin
        if (take[l]) begin
          batch_open[l] <= 1'b0;
        end
        if (list_valid[l] && list_ready[l]) begin
          if (list_last[l]) begin
            list_ended[l] <= 1'b1;
          end else if (list_mask[l] != '0) begin
            batch_open[l] <= 1'b1;
            batch_window[l] <= list_window[l];
            batch_mask[l] <= list_mask[l];
          end
        end
      end
    end
  end

  // FETCH SEQUENCER
  // Top-down local batches ask for their offsets, then their heads. Bottom-up ones ask for heads
  // only, and for the offsets of their unclaimed vertices once the claims of the heads are back.
  // Remote batches ask for offsets alone.
  assign wait_ready = sent_count != '0 && wait_age[wait_read] >= 5'(CLAIM_WAIT);
  assign pending_room = pending_count != ($clog2(BATCH_DEPTH + 1))'(BATCH_DEPTH);
  assign claimed_left = wait_mask[wait_read] & ~claim_mask;

  always_comb begin
    start_query = 1'b0;
    start_remote = 1'b0;
    start_local = 1'b0;
    if (state == FETCH_IDLE && !drain) begin
      if (wait_ready && pending_room) begin
        start_query = 1'b1;
      end else if (offer[1] && pending_room && (prefer_remote || !offer[0])) begin
        start_remote = 1'b1;
      end else if (offer[0] && (level_bottom_up ? wait_count != CLAIM_COUNT_W'(CLAIM_BATCHES) : pending_room)) begin
        start_local = 1'b1;
      end else if (offer[1] && pending_room) begin
        start_remote = 1'b1;
      end
    end
    take = {start_remote, start_local};
    start_mask = start_query ? claimed_left : start_remote ? batch_mask[1] : batch_mask[0];
    pending_push = (start_query && claimed_left != '0) || start_remote || (start_local && !level_bottom_up);
    pending_data = {start_remote, start_query ? wait_window[wait_read] : batch_window[start_remote], start_mask};
  end

  assign claim_release = start_query;

  // OFFSET RUNS
  always_comb begin
    need_onehot = fetch_need & (~fetch_need + 5'd1);
    need_start = '0;
    for (int r = 0; r < 5; r++) begin
      if (need_onehot[r]) begin
        need_start = 3'(r);
      end
    end
    need_length = '0;
    need_after = fetch_need;
    need_running = 1'b1;
    for (int r = 0; r < 5; r++) begin
      if (r >= int'(need_start)) begin
        need_running = need_running && fetch_need[r];
        if (need_running) begin
          need_length = need_length + 3'd1;
          need_after[r] = 1'b0;
        end
      end
    end
  end

  assign offset_run_free = !offset_run_valid || !offset_request_full;
  assign offset_request_push = offset_run_valid && !offset_request_full;
  assign offset_request_address = (offset_run_remote ? remote_offset_base : local_offset_base) + {18'd0, offset_run_index};
  assign offset_request_beats = {3'd0, offset_run_beats};

  // HEAD RUNS
  // A run of consecutive vertices is one request: from the lowest vertex to the lowest run end.
  always_comb begin
    head_onehot = fetch_heads & (~fetch_heads + 32'd1);
    head_ends = fetch_heads & ~(fetch_heads >> 1);
    head_end_onehot = head_ends & (~head_ends + 32'd1);
    head_start = '0;
    head_end = '0;
    for (int k = 0; k < 32; k++) begin
      if (head_onehot[k]) begin
        head_start = 5'(k);
      end
      if (head_end_onehot[k]) begin
        head_end = 5'(k);
      end
    end
    heads_after = fetch_heads & ~(head_end_onehot | (head_end_onehot - 32'd1));
  end

  assign block_push = state == FETCH_BLOCK && !tail_open && !local_segment_full;
  assign head_run_free = !head_run_valid || !local_request_full;
  assign head_push = head_run_valid && !local_request_full;
  assign head_segment_push = block_push;
  assign head_wants = state == FETCH_BLOCK || state == FETCH_HEADS || head_run_valid;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      offset_run_valid <= 1'b0;
      offset_run_remote <= 1'b0;
      offset_run_index <= '0;
      offset_run_beats <= '0;
      head_run_valid <= 1'b0;
      head_run_index <= '0;
      head_run_end <= '0;
    end else begin
      if (offset_run_free) begin
        offset_run_valid <= state == FETCH_OFFSETS;
        offset_run_remote <= fetch_remote;
        offset_run_index <= {fetch_window, 2'b00} + {11'd0, need_start};
        offset_run_beats <= need_length - 3'd1;
      end
      if (head_run_free) begin
        head_run_valid <= state == FETCH_HEADS;
        head_run_index <= {fetch_window, head_start};
        head_run_end <= head_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      state <= FETCH_IDLE;
      fetch_remote <= 1'b0;
      fetch_window <= '0;
      fetch_need <= '0;
      fetch_heads <= '0;
      then_heads <= 1'b0;
      prefer_remote <= 1'b0;
    end else begin
      case (state)
        FETCH_IDLE: begin
          if (start_query || start_remote || start_local) begin
            fetch_remote <= start_remote;
            fetch_window <= pending_data[32 +: 12];
            fetch_need <= beats_needed(start_mask);
            fetch_heads <= start_mask;
            then_heads <= start_local;
          end
          if (start_query && claimed_left != '0) begin
            state <= FETCH_OFFSETS;
          end
          if (start_remote) begin
            state <= FETCH_OFFSETS;
            prefer_remote <= 1'b0;
          end
          if (start_local) begin
            state <= level_bottom_up ? FETCH_BLOCK : FETCH_OFFSETS;
            prefer_remote <= 1'b1;
          end
        end

        FETCH_OFFSETS: begin
          if (offset_run_free) begin
            fetch_need <= need_after;
            if (need_after == '0) begin
              state <= then_heads ? FETCH_BLOCK : FETCH_IDLE;
            end
          end
        end

        FETCH_BLOCK: begin
          if (block_push) begin
            state <= FETCH_HEADS;
          end
        end

        FETCH_HEADS: begin
          if (head_run_free) begin
            fetch_heads <= heads_after;
            if (heads_after == '0) begin
              state <= FETCH_IDLE;
            end
          end
        end

        default: begin
          state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // BOTTOM-UP WAIT
  // A bottom-up batch waits here from its head request until its claims have had time to come
  // back: the age of an entry counts from the last of its head beats.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      wait_write <= '0;
      wait_read <= '0;
      wait_sent <= '0;
      wait_count <= '0;
      sent_count <= '0;
      for (int e = 0; e < CLAIM_BATCHES; e++) begin
        wait_age[e] <= '0;
      end
    end else begin
      if (block_push && level_bottom_up) begin
        wait_window[wait_write] <= fetch_window;
        wait_mask[wait_write] <= fetch_heads;
        wait_write <= (wait_write == CLAIM_POINTER_W'(CLAIM_BATCHES - 1)) ? '0 : wait_write + 1'b1;
      end
      if (heads_done) begin
        wait_sent <= (wait_sent == CLAIM_POINTER_W'(CLAIM_BATCHES - 1)) ? '0 : wait_sent + 1'b1;
      end
      if (start_query) begin
        wait_read <= (wait_read == CLAIM_POINTER_W'(CLAIM_BATCHES - 1)) ? '0 : wait_read + 1'b1;
      end
      wait_count <= wait_count + CLAIM_COUNT_W'(block_push && level_bottom_up) - CLAIM_COUNT_W'(start_query);
      sent_count <= sent_count + CLAIM_COUNT_W'(heads_done) - CLAIM_COUNT_W'(start_query);
      for (int e = 0; e < CLAIM_BATCHES; e++) begin
        if (heads_done && wait_sent == CLAIM_POINTER_W'(e)) begin
          wait_age[e] <= '0;
        end else if (wait_age[e] != '1) begin
          wait_age[e] <= wait_age[e] + 5'd1;
        end
      end
    end
  end

  // PENDING BATCHES
  fifo_flops #(.WIDTH(BATCH_W), .DEPTH(BATCH_DEPTH)) u_pending (
    .clk       (clk),
    .rst_n     (clear_n),
    .scan_en   (scan_en),
    .push      (pending_push),
    .push_data (pending_data),
    .pop       (pending_pop),
    .head_data (pending_head),
    .head_valid(pending_valid),
    .count     (pending_count)
  );

  // OFFSET BEATS
  offset_fetch_beats #(.DEPTH(OFFSET_BEATS)) u_beats (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .scan_en     (scan_en),
    .fill_valid  (offset_fill_valid),
    .fill_data   (fill_data),
    .head_valid  (beat_valid),
    .head_data   (beat_data),
    .head_zero   (beat_zero),
    .second_valid(second_valid),
    .second_word (second_word),
    .pop         (beat_pop),
    .empty       (beats_empty)
  );

  assign offset_free = beat_pop;

  // WALK
  offset_fetch_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .scan_en         (scan_en),
    .level_bottom_up (level_bottom_up),
    .local_edge_base (local_edge_base),
    .remote_edge_base(remote_edge_base),
    .batch_valid     (pending_valid),
    .batch_remote    (pending_head[BATCH_W-1]),
    .batch_window    (pending_head[32 +: 12]),
    .batch_mask      (pending_head[31:0]),
    .batch_pop       (pending_pop),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_zero       (beat_zero),
    .second_valid    (second_valid),
    .second_word     (second_word),
    .beat_pop        (beat_pop),
    .token_valid     (token_valid),
    .token_remote    (token_remote),
    .token_ready     (token_ready),
    .token_vertex    (token_vertex),
    .token_address   (token_address),
    .token_span      (token_span),
    .token_low       (token_low),
    .token_high      (token_high),
    .token_last_slot (token_last_slot),
    .degree_sum      (degree_sum),
    .empty           (walk_empty)
  );

  assign token_ready = token_remote ? range_ready : tail_ready;

  // TAILS
  offset_fetch_tails u_tails (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .token_valid    (token_valid && !token_remote),
    .token_ready    (tail_ready),
    .token_vertex   (token_vertex),
    .token_address  (token_address),
    .token_beats    (token_span),
    .token_low      (token_low),
    .token_high     (token_high),
    .head_wants     (head_wants),
    .tail_open      (tail_open),
    .request_push   (tail_request_push),
    .request_full   (local_request_full),
    .request_address(tail_request_address),
    .request_beats  (tail_request_beats),
    .segment_push   (tail_segment_push),
    .segment_full   (local_segment_full),
    .segment        (tail_segment),
    .empty          (tails_empty)
  );

  // EDGE RANGES
  offset_fetch_ranges u_ranges (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .token_valid    (token_valid && token_remote),
    .token_ready    (range_ready),
    .token_vertex   (token_vertex),
    .token_address  (token_address),
    .token_span     (token_span),
    .token_low      (token_low),
    .token_last_slot(token_last_slot),
    .request_push   (remote_request_push),
    .request_full   (remote_request_full),
    .request_address(remote_request_address),
    .request_beats  (remote_request_beats),
    .segment_push   (remote_segment_push),
    .segment_full   (remote_segment_full),
    .segment        (remote_segment),
    .empty          (ranges_empty)
  );

  // LOCAL PORTS
  // The head fetch and the tails never drive these in one cycle: the tails hand over only
  // between two requests, and stay off while the head fetch holds them.
  assign local_request_push = head_push || tail_request_push;
  assign local_request_address = head_push ? local_head_base + {15'd0, head_run_index} : tail_request_address;
  assign local_request_beats = head_push ? {1'b0, head_run_end - head_run_index[4:0]} : tail_request_beats;
  assign local_segment_push = head_segment_push || tail_segment_push;
  assign local_segment = head_segment_push ? {1'b0, fetch_window, fetch_heads} : tail_segment;

  // STATUS
  assign fetch_done = list_ended == 2'b11 && batch_open == 2'b00 && state == FETCH_IDLE && wait_count == '0
                      && !offset_run_valid && !head_run_valid
                      && !pending_valid && beats_empty && walk_empty && tails_empty && ranges_empty;
  assign empty = batch_open == 2'b00 && state == FETCH_IDLE && wait_count == '0 && !pending_valid
                 && !offset_run_valid && !head_run_valid
                 && beats_empty && walk_empty && tails_empty && ranges_empty;

  // CHECKS
  ports_apart : assert property (@(posedge clk) disable iff (!rst_n) !(head_push && tail_request_push));
  segments_apart : assert property (@(posedge clk) disable iff (!rst_n) !(head_segment_push && tail_segment_push));
  claims_in_order : assert property (@(posedge clk) disable iff (!rst_n) heads_done |-> sent_count != wait_count);

endmodule
