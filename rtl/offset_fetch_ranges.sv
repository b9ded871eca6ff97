// Remote edge requests: merges the edge ranges of a remote batch into requests of at most MAX_BEATS beats.
module offset_fetch_ranges
  import bfs_pkg::*;
#(
  parameter int MAX_BEATS = 16,                   // half the remote ring, so that two requests overlap
  localparam int SEGMENT_W = REMOTE_SEGMENT_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // VERTICES WITH REMOTE EDGES
  input  logic                  token_valid,
  output logic                  token_ready,
  input  logic [SHARD_W-1:0]    token_vertex,
  input  logic [31:0]           token_address,     // beat of offset[v]
  input  logic [28:0]           token_span,        // beats minus one
  input  logic [2:0]            token_low,         // slot of offset[v]
  input  logic [2:0]            token_last_slot,   // slot of offset[v+1] - 1

  // REMOTE REQUESTS
  output logic                  request_push,
  input  logic                  request_full,
  output logic [31:0]           request_address,
  output logic [5:0]            request_beats,     // beats minus one

  // REMOTE SEGMENTS
  output logic                  segment_push,
  input  logic                  segment_full,
  output logic [SEGMENT_W-1:0]  segment,

  output logic                  empty
);

  logic                  work_valid;
  logic [SHARD_W-1:0]    work_vertex;
  logic [31:0]           work_address;
  logic [28:0]           work_span;
  logic [2:0]            work_low;
  logic [2:0]            work_last_slot;

  logic                  range_open;
  logic [31:0]           open_address;
  logic [31:0]           open_last;         // last beat of the open request
  logic [31:0]           open_after;        // the beat after it
  logic [6:0]            open_beats;

  logic                  long_range;
  logic [5:0]            part_span;
  logic                  same_beat;
  logic                  next_beat;
  logic [7:0]            merged_beats;
  logic                  merge;
  logic                  step;
  logic                  commit;
  logic [5:0]            first_beat;        // of this part, within the request
  logic [5:0]            last_beat;
  logic [3:0]            end_slots;
  logic [8:0]            start_word;
  logic [9:0]            end_word;
  logic [31:0]           part_last;
  logic [31:0]           part_after;

  // PART OF THE CURRENT RANGE
  // Ranges of consecutive batch vertices share a beat or follow each other, so they join the
  // open request while it stays within MAX_BEATS. A longer range is cut at beat bounds.
  assign long_range = work_span > 29'(MAX_BEATS - 1);
  assign part_span = long_range ? 6'(MAX_BEATS - 1) : work_span[5:0];
  assign same_beat = work_address == open_last;
  assign next_beat = work_address == open_after;
  assign merged_beats = {1'b0, open_beats} + 8'(next_beat) + 8'(part_span);
  assign merge = range_open && !long_range && (same_beat || next_beat) && merged_beats <= 8'(MAX_BEATS);

  assign step = work_valid && !segment_full && (merge || !range_open || !request_full);
  assign commit = range_open && !request_full && (step ? !merge : (work_valid || !token_valid));
  assign token_ready = !work_valid || (step && !long_range);

  assign part_last = work_address + 32'(part_span);
  assign part_after = part_last + 32'd1;

  // SEGMENT: first of a request, end and start word within the request, vertex
  always_comb begin
    first_beat = merge ? 6'(open_beats - 7'd1) + 6'(next_beat) : 6'd0;
    last_beat = first_beat + part_span;
    end_slots = long_range ? 4'd8 : {1'b0, work_last_slot} + 4'd1;
    start_word = {first_beat, work_low};
    end_word = {1'b0, last_beat, 3'd0} + {6'd0, end_slots};
  end

  assign segment_push = step;
  assign segment = {!merge, end_word, start_word, work_vertex};

  // WORK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      work_valid <= 1'b0;
      work_vertex <= '0;
      work_address <= '0;
      work_span <= '0;
      work_low <= '0;
      work_last_slot <= '0;
    end else if (token_ready) begin
      work_valid <= token_valid;
      work_vertex <= token_vertex;
      work_address <= token_address;
      work_span <= token_span;
      work_low <= token_low;
      work_last_slot <= token_last_slot;
    end else if (step) begin
      work_address <= work_address + 32'(MAX_BEATS);
      work_span <= work_span - 29'(MAX_BEATS);
      work_low <= '0;
    end
  end

  // OPEN REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      range_open <= 1'b0;
      open_address <= '0;
      open_last <= '0;
      open_after <= '0;
      open_beats <= '0;
    end else begin
      if (step) begin
        range_open <= 1'b1;
        open_last <= part_last;
        open_after <= part_after;
        if (merge) begin
          open_beats <= merged_beats[6:0];
        end else begin
          open_address <= work_address;
          open_beats <= {1'b0, part_span} + 7'd1;
        end
      end else if (commit) begin
        range_open <= 1'b0;
      end
    end
  end

  assign request_push = commit;
  assign request_address = open_address;
  assign request_beats = 6'(open_beats - 7'd1);

  assign empty = !work_valid && !range_open;

endmodule
