// Edge-page streamer: two page buffers in rings of local and remote beats, eight slots a cycle and remote messages.
module edge_stream
  import bfs_pkg::*;
#(
  parameter int LOCAL_SEGMENTS = 16,
  parameter int REMOTE_SEGMENTS = 24,
  parameter int CLAIM_BATCHES = 4,
  localparam int LOCAL_BEATS = 96,                // ring slots 0 to 95: addresses 0 to 47 of both buffers
  localparam int REMOTE_BEATS = 32                // ring slots 0 to 31: addresses 48 to 63
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // LEVEL CONTROL
  input  logic                              level_start,
  input  logic                              level_bottom_up,
  input  logic [DEPTH_W-1:0]                level_depth,     // depth that a VISIT gives, LEVEL + 1
  input  logic [TILE_W-1:0]                 tile_id,
  input  logic                              drain,

  // BEATS FROM PAGE_REQ
  input  logic                              fill_valid,
  input  logic                              fill_remote,
  input  logic [255:0]                      fill_data,
  output logic                              local_free,
  output logic                              remote_free,

  // SEGMENTS FROM OFFSET_FETCH
  input  logic                              local_segment_push,
  output logic                              local_segment_full,
  input  logic [LOCAL_SEGMENT_W-1:0]        local_segment,
  input  logic                              remote_segment_push,
  output logic                              remote_segment_full,
  input  logic [REMOTE_SEGMENT_W-1:0]       remote_segment,

  // BOTTOM-UP CLAIMS
  input  logic [BANKS-1:0]                  claimed_valid,
  input  logic [BANKS-1:0][SHARD_W-1:0]     claimed_vertex,
  output logic                              heads_done,
  output logic [31:0]                       claim_mask,
  input  logic                              claim_release,

  // SLOT BEATS TO THE PROBE FEEDER
  output logic                              es_valid,
  input  logic                              es_ready,
  output logic [LANES-1:0]                  es_slot_valid,
  output logic [LANES-1:0][SLOT_W-1:0]      es_slot,

  // REMOTE MESSAGES TO REMOTE_OUT
  output logic                              remote_valid,
  input  logic                              remote_ready,
  output logic [63:0]                       remote_data,

  // STATUS
  input  logic                              fetch_done,
  input  logic                              requests_idle,
  output logic                              stream_done,
  output logic                              drain_done,
  output logic                              empty
);

  localparam logic [1:0] SEGMENT_NONE = 2'd0;
  localparam logic [1:0] SEGMENT_HEAD = 2'd1;
  localparam logic [1:0] SEGMENT_TAIL = 2'd2;
  localparam int OUTPUT_W = 1 + SHARD_W + LANES + LANES * SHARD_W;
  localparam int LOCAL_COUNT_W = $clog2(LOCAL_BEATS + 1);
  localparam int REMOTE_COUNT_W = $clog2(REMOTE_BEATS + 1);

  logic                          clear_n;
  logic                          halted;          // drained, until the next level starts
  logic                          stopped;

  // RINGS
  logic [6:0]                    local_write;
  logic [6:0]                    local_read;
  logic [LOCAL_COUNT_W-1:0]      local_count;     // written and not yet read
  logic [4:0]                    remote_write;
  logic [4:0]                    remote_read;
  logic [REMOTE_COUNT_W-1:0]     remote_count;

  // PAGE BUFFERS
  logic [1:0]                    buffer_enable;
  logic [1:0]                    buffer_write;
  logic [1:0][5:0]               buffer_address;
  logic [1:0][255:0]             buffer_data;
  logic                          write_buffer;
  logic [5:0]                    write_address;
  logic                          local_buffer;
  logic                          remote_buffer;
  logic                          local_request;
  logic                          remote_request;
  logic [1:0]                    local_take;
  logic [1:0]                    remote_take;
  logic                          local_grant;
  logic                          remote_grant;

  // LOCAL SEGMENTS
  logic                          segment_valid;
  logic [LOCAL_SEGMENT_W-1:0]    segment_head;
  logic [$clog2(LOCAL_SEGMENTS + 1)-1:0] segment_count;
  logic                          segment_load;

  logic [1:0]                    kind;
  logic [11:0]                   window;
  logic [31:0]                   heads;
  logic [SHARD_W-1:0]            tail_vertex;
  logic [6:0]                    tail_beats;
  logic [2:0]                    tail_low;
  logic [2:0]                    tail_high;
  logic                          tail_first;
  logic                          tail_claimed;
  logic                          claim_now;

  logic [31:0]                   head_onehot;
  logic [4:0]                    head_slot;
  logic [SHARD_W-1:0]            beat_vertex;
  logic                          beat_last;
  logic [7:0]                    beat_range;
  logic                          skip;
  logic                          room;
  logic                          advance;

  // READ STAGE
  logic                          read_valid;
  logic                          read_buffer;
  logic [SHARD_W-1:0]            read_vertex;
  logic [7:0]                    read_range;
  logic                          read_head_last;
  logic [255:0]                  read_data;
  logic [7:0]                    read_slots;
  logic                          remote_read_valid;
  logic                          remote_read_buffer;

  // OUTPUT QUEUE
  logic                          output_push;
  logic [OUTPUT_W-1:0]           output_data;
  logic [OUTPUT_W-1:0]           output_head;
  logic [1:0]                    output_count;
  logic                          output_pop;

  // REMOTE
  logic                          remote_segment_valid;
  logic [REMOTE_SEGMENT_W-1:0]   remote_segment_head;
  logic [$clog2(REMOTE_SEGMENTS + 1)-1:0] remote_segment_count;
  logic                          remote_segment_pop;
  logic                          remote_wants;
  logic                          remote_empty;
  logic                          claims_full;
  logic                          local_idle;

  // A new level starts from empty rings and queues, which also forgets whatever a drain left behind.
  // A drain stops the streams until then, even once the drain request itself has gone.
  assign clear_n = rst_n && !level_start;
  assign stopped = drain || halted;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      halted <= 1'b0;
    end else if (drain) begin
      halted <= 1'b1;
    end
  end

  // RING FILL
  // The local ring is slots 0 to 95, the remote ring slots 0 to 31. Slot s of either lies in
  // buffer s[0], so beats written in order alternate between the buffers, and a read that
  // trails the writes by a beat never meets them in one buffer.
  always_comb begin
    write_buffer = fill_remote ? remote_write[0] : local_write[0];
    write_address = fill_remote ? {2'b11, remote_write[4:1]} : local_write[6:1];
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      local_write <= '0;
      local_read <= '0;
      local_count <= '0;
      remote_write <= '0;
      remote_read <= '0;
      remote_count <= '0;
    end else begin
      if (fill_valid && !fill_remote) begin
        local_write <= (local_write == 7'(LOCAL_BEATS - 1)) ? '0 : local_write + 7'd1;
      end
      if (advance) begin
        local_read <= (local_read == 7'(LOCAL_BEATS - 1)) ? '0 : local_read + 7'd1;
      end
      local_count <= local_count + LOCAL_COUNT_W'(fill_valid && !fill_remote) - LOCAL_COUNT_W'(advance);
      if (fill_valid && fill_remote) begin
        remote_write <= remote_write + 5'd1;
      end
      if (remote_grant) begin
        remote_read <= remote_read + 5'd1;
      end
      remote_count <= remote_count + REMOTE_COUNT_W'(fill_valid && fill_remote) - REMOTE_COUNT_W'(remote_grant);
    end
  end

  assign local_free = advance;
  assign remote_free = remote_grant;

  // BUFFER PORTS
  // A write always wins, then the remote stream, which asks only while its two-beat queue has room.
  assign local_buffer = local_read[0];
  assign remote_buffer = remote_read[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_write[b] = fill_valid && write_buffer == 1'(b);
      remote_take[b] = remote_request && remote_buffer == 1'(b) && !buffer_write[b];
      local_take[b] = local_request && local_buffer == 1'(b) && !buffer_write[b] && !remote_take[b];
      buffer_enable[b] = buffer_write[b] || local_take[b] || remote_take[b];
      buffer_address[b] = buffer_write[b] ? write_address
                        : local_take[b] ? local_read[6:1]
                        : {2'b11, remote_read[4:1]};
    end
    local_grant = local_take[local_buffer];
    remote_grant = remote_take[remote_buffer];
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sram_page u_buffer (
      .clk         (clk),
      .enable      (buffer_enable[b]),
      .write_enable(buffer_write[b]),
      .address     (buffer_address[b]),
      .write_data  (fill_data),
      .read_data   (buffer_data[b])
    );
  end

  // LOCAL SEGMENTS
  // A head segment is a window and its vertices, one head beat each in increasing order. A tail
  // segment is the tail beats of one vertex with the first slot of the first beat and the end
  // slot of the last.
  fifo_flops #(.WIDTH(LOCAL_SEGMENT_W), .DEPTH(LOCAL_SEGMENTS)) u_local_segments (
    .clk       (clk),
    .rst_n     (clear_n),
    .scan_en   (scan_en),
    .push      (local_segment_push),
    .push_data (local_segment),
    .pop       (segment_load),
    .head_data (segment_head),
    .head_valid(segment_valid),
    .count     (segment_count)
  );

  assign local_segment_full = segment_count == ($clog2(LOCAL_SEGMENTS + 1))'(LOCAL_SEGMENTS);

  // LOCAL BEAT
  always_comb begin
    head_onehot = heads & (~heads + 32'd1);
    head_slot = '0;
    for (int k = 0; k < 32; k++) begin
      if (head_onehot[k]) begin
        head_slot = 5'(k);
      end
    end
    if (kind == SEGMENT_HEAD) begin
      beat_vertex = {window, head_slot};
      beat_last = (heads & ~head_onehot) == '0;
      beat_range = 8'hFF;
    end else begin
      beat_vertex = tail_vertex;
      beat_last = tail_beats == 7'd1;
      beat_range = (tail_first ? 8'hFF << tail_low : 8'hFF)
                 & (tail_beats == 7'd1 && tail_high != '0 ? ~(8'hFF << tail_high) : 8'hFF);
    end
  end

  // Tail beats of a vertex claimed since its tail was asked for are passed over unread.
  always_comb begin
    claim_now = 1'b0;
    for (int j = 0; j < BANKS; j++) begin
      claim_now = claim_now || (claimed_valid[j] && claimed_vertex[j] == tail_vertex);
    end
  end

  assign skip = kind == SEGMENT_TAIL && tail_claimed;
  assign room = 32'(output_count) + 32'(read_valid) < 3;
  assign local_request = kind != SEGMENT_NONE && local_count != '0 && !stopped && !skip && room;
  assign advance = local_grant || (skip && local_count != '0 && !stopped);
  assign segment_load = segment_valid && (kind == SEGMENT_NONE || (advance && beat_last))
                        && !(segment_head[LOCAL_SEGMENT_W-1] == 1'b0 && level_bottom_up && claims_full);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      kind <= SEGMENT_NONE;
      window <= '0;
      heads <= '0;
      tail_vertex <= '0;
      tail_beats <= '0;
      tail_low <= '0;
      tail_high <= '0;
      tail_first <= 1'b0;
      tail_claimed <= 1'b0;
    end else begin
      if (segment_load) begin
        if (segment_head[LOCAL_SEGMENT_W-1] == 1'b0) begin
          kind <= SEGMENT_HEAD;
          window <= segment_head[32 +: 12];
          heads <= segment_head[31:0];
        end else begin
          kind <= SEGMENT_TAIL;
          tail_vertex <= segment_head[SHARD_W-1:0];
          tail_beats <= {1'b0, segment_head[SHARD_W +: 6]} + 7'd1;
          tail_low <= segment_head[SHARD_W + 6 +: 3];
          tail_high <= segment_head[SHARD_W + 9 +: 3];
          tail_first <= 1'b1;
        end
        tail_claimed <= 1'b0;
      end else begin
        if (advance) begin
          if (beat_last) begin
            kind <= SEGMENT_NONE;
          end
          heads <= heads & ~head_onehot;
          tail_beats <= tail_beats - 7'd1;
          tail_first <= 1'b0;
        end
        if (level_bottom_up && kind == SEGMENT_TAIL && claim_now) begin
          tail_claimed <= 1'b1;
        end
      end
    end
  end

  // CLAIM TABLE
  edge_stream_claims #(.BATCHES(CLAIM_BATCHES)) u_claims (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (level_start),
    .allocate       (segment_load && level_bottom_up && segment_head[LOCAL_SEGMENT_W-1] == 1'b0),
    .allocate_window(segment_head[32 +: 12]),
    .release_oldest (claim_release),
    .oldest_mask    (claim_mask),
    .claimed_valid  (claimed_valid),
    .claimed_vertex (claimed_vertex),
    .full           (claims_full)
  );

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      read_valid <= 1'b0;
      remote_read_valid <= 1'b0;
    end else begin
      read_valid <= local_grant;
      remote_read_valid <= remote_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (local_grant) begin
      read_buffer <= local_buffer;
      read_vertex <= beat_vertex;
      read_range <= beat_range;
      read_head_last <= kind == SEGMENT_HEAD && beat_last && level_bottom_up;
    end
    if (remote_grant) begin
      remote_read_buffer <= remote_buffer;
    end
  end

  assign read_data = buffer_data[read_buffer];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      read_slots[k] = read_range[k] && !slot_empty(read_data[32 * k +: 32]);
    end
  end

  // OUTPUT QUEUE
  // Three beats, so that a read is started without looking at es_ready. A beat with no slot left
  // is dropped, unless it closes the head beats of a bottom-up batch and so carries heads_done.
  always_comb begin
    output_data[OUTPUT_W-1] = read_head_last;
    output_data[LANES * SHARD_W + LANES +: SHARD_W] = read_vertex;
    output_data[LANES * SHARD_W +: LANES] = read_slots;
    for (int k = 0; k < LANES; k++) begin
      output_data[SHARD_W * k +: SHARD_W] = read_data[32 * k +: SHARD_W];
    end
  end

  assign output_push = read_valid && (read_slots != '0 || read_head_last);
  assign output_pop = es_valid && es_ready;

  fifo_flops #(.WIDTH(OUTPUT_W), .DEPTH(3)) u_output (
    .clk       (clk),
    .rst_n     (clear_n),
    .scan_en   (scan_en),
    .push      (output_push),
    .push_data (output_data),
    .pop       (output_pop),
    .head_data (output_head),
    .head_valid(es_valid),
    .count     (output_count)
  );

  always_comb begin
    es_slot_valid = output_head[LANES * SHARD_W +: LANES];
    for (int k = 0; k < LANES; k++) begin
      es_slot[k] = {level_bottom_up ? KIND_CHECK : KIND_VISIT, output_head[SHARD_W * k +: SHARD_W], tile_id,
                    output_head[LANES * SHARD_W + LANES +: SHARD_W]};
    end
  end

  assign heads_done = output_pop && output_head[OUTPUT_W-1];

  // REMOTE STREAM
  fifo_flops #(.WIDTH(REMOTE_SEGMENT_W), .DEPTH(REMOTE_SEGMENTS)) u_remote_segments (
    .clk       (clk),
    .rst_n     (clear_n),
    .scan_en   (scan_en),
    .push      (remote_segment_push),
    .push_data (remote_segment),
    .pop       (remote_segment_pop),
    .head_data (remote_segment_head),
    .head_valid(remote_segment_valid),
    .count     (remote_segment_count)
  );

  assign remote_segment_full = remote_segment_count == ($clog2(REMOTE_SEGMENTS + 1))'(REMOTE_SEGMENTS);

  edge_stream_remote u_remote (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (level_start),
    .drain        (stopped),
    .tile_id      (tile_id),
    .level_depth  (level_depth),
    .segment_valid(remote_segment_valid),
    .segment      (remote_segment_head),
    .segment_pop  (remote_segment_pop),
    .beat_request (remote_wants),
    .beat_valid   (remote_read_valid),
    .beat_data    (buffer_data[remote_read_buffer]),
    .message_valid(remote_valid),
    .message_ready(remote_ready),
    .message_data (remote_data),
    .empty        (remote_empty)
  );

  assign remote_request = remote_wants && remote_count != '0;

  // STATUS
  assign local_idle = kind == SEGMENT_NONE && !segment_valid && !read_valid && !es_valid && local_count == '0;
  assign empty = local_idle && remote_empty && remote_count == '0 && !remote_read_valid;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      stream_done <= 1'b0;
    end else begin
      stream_done <= fetch_done && requests_idle && empty;
    end
  end

  assign drain_done = drain && !es_valid && !read_valid && !remote_valid;

endmodule
