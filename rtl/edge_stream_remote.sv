// Remote stream: turns the remote edge beats into one VISIT message a cycle, each with its source vertex.
module edge_stream_remote
  import bfs_pkg::*;
#(
  localparam int QUEUE = 3,                       // beats: the one in use and two read ahead
  localparam int SEGMENT_W = REMOTE_SEGMENT_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  drain,

  input  logic [TILE_W-1:0]     tile_id,
  input  logic [DEPTH_W-1:0]    level_depth,       // depth that the messages give

  // SEGMENTS: first of a request, end and start word within the request, source vertex
  input  logic                  segment_valid,
  input  logic [SEGMENT_W-1:0]  segment,
  output logic                  segment_pop,

  // BEATS OF THE REMOTE RING, IN RING ORDER
  output logic                  beat_request,
  input  logic                  beat_valid,        // read data of a beat granted last cycle
  input  logic [255:0]          beat_data,

  // MESSAGES
  output logic                  message_valid,
  input  logic                  message_ready,
  output logic [63:0]           message_data,

  output logic                  empty
);

  // BEAT QUEUE
  logic [QUEUE-1:0][7:0][VERTEX_W-1:0] target;
  logic [QUEUE-1:0][7:0]         present;      // slot holds a vertex
  logic [1:0]                    front;
  logic [1:0]                    back;
  logic [1:0]                    count;
  logic                          beat_pop;

  // SEGMENT UNDER WAY
  logic                          active;
  logic                          history;      // a segment ran since the level started
  logic [SHARD_W-1:0]            source;
  logic [9:0]                    word;         // within the request
  logic [9:0]                    word_end;
  logic [9:0]                    word_next;

  logic                          next_valid;   // the segment after the current one, read ahead
  logic [SEGMENT_W-1:0]          next_segment;
  logic                          next_first;
  logic [8:0]                    next_start;
  logic [9:0]                    next_end;
  logic                          emit;
  logic                          ending;
  logic                          load;
  logic                          load_pop;
  logic                          message_free;

  assign next_first = next_segment[SEGMENT_W-1];
  assign next_end = next_segment[SHARD_W + 9 +: 10];
  assign next_start = next_segment[SHARD_W +: 9];

  // Beats being read count against the queue.
  assign beat_request = !drain && (32'(count) + 32'(beat_valid)) < QUEUE;

  // STEP
  // The front beat is always the beat of the current word. A segment that ends leaves its beat
  // in front until the next segment shows whether it shares that beat.
  assign message_free = !message_valid || message_ready;
  assign emit = active && count != '0 && message_free && !drain;
  assign word_next = word + 10'd1;
  assign ending = emit && word_next == word_end;
  assign load = next_valid && (!active || ending);
  assign load_pop = load && history && (next_first || next_start[8:3] != word[8:3]);
  assign beat_pop = (emit && !ending && word_next[2:0] == 3'd0) || load_pop;
  assign segment_pop = segment_valid && (!next_valid || load);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      next_valid <= 1'b0;
    end else if (!next_valid || load) begin
      next_valid <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_pop) begin
      next_segment <= segment;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
      history <= 1'b0;
      source <= '0;
      word <= '0;
      word_end <= '0;
    end else begin
      if (load) begin
        active <= 1'b1;
        history <= 1'b1;
        source <= next_segment[SHARD_W-1:0];
        word <= {1'b0, next_start};
        word_end <= next_end;
      end else if (ending) begin
        active <= 1'b0;
      end else if (emit) begin
        word <= word_next;
      end
    end
  end

  // BEAT QUEUE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      front <= '0;
      back <= '0;
      count <= '0;
    end else begin
      if (beat_pop) begin
        front <= (front == 2'(QUEUE - 1)) ? '0 : front + 2'd1;
      end
      if (beat_valid) begin
        back <= (back == 2'(QUEUE - 1)) ? '0 : back + 2'd1;
      end
      if (beat_valid && !beat_pop) begin
        count <= count + 2'd1;
      end else if (beat_pop && !beat_valid) begin
        count <= count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int k = 0; k < 8; k++) begin
        target[back][k] <= beat_data[32 * k +: VERTEX_W];
        present[back][k] <= !slot_empty(beat_data[32 * k +: 32]);
      end
    end
  end

  // MESSAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      message_valid <= 1'b0;
      message_data <= '0;
    end else if (message_free) begin
      message_valid <= emit && present[front][word[2:0]];
      if (emit && present[front][word[2:0]]) begin
        message_data <= {2'b00, level_depth, tile_id, source, target[front][word[2:0]]};
      end
    end
  end

  assign empty = !active && !next_valid && !segment_valid && count <= 2'd1 && !beat_valid && !message_valid;

  // CHECKS
  beat_in_front : assert property (@(posedge clk) disable iff (!rst_n) load_pop |-> count != '0);

endmodule
