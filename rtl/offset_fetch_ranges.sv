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
  logic                  work_long;         // span over MAX_BEATS beats, kept beside it

  logic                  range_open;
  logic [31:0]           open_address;
  logic [31:0]           open_last;         // last beat of the open request
  logic [31:0]           open_after;        // the beat after it
  logic [5:0]            open_end;          // index of its last beat

  logic                  long_range;
  logic [5:0]            part_span;
  logic                  same_beat;
  logic                  next_beat;
  logic [6:0]            end_same;          // last beat index if the part joins in the same beat
  logic [6:0]            end_next;          // the same, joining in the next beat
  logic [6:0]            end_next_after;
  logic                  end_full;
  logic [6:0]            last_after;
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
  logic [6:0]            part_beats;

  // PART OF THE CURRENT RANGE
  // Ranges of consecutive batch vertices share a beat or follow each other, so they join the
  // open request while it stays within MAX_BEATS. A longer range is cut at beat bounds.
  assign long_range = work_long;
  assign part_span = long_range ? 6'(MAX_BEATS - 1) : work_span[5:0];
  assign part_beats = long_range ? 7'(MAX_BEATS) : {1'b0, work_span[5:0]} + 7'd1;

  // Every sum that a merge may need is formed from registers beside the compares, which only select
  assign end_same = {1'b0, open_end} + {1'b0, part_span};
  assign end_next = {1'b0, open_end} + part_beats;
  assign end_next_after = {1'b0, open_end} + part_beats + 7'd1;
  assign merge = range_open && !long_range
                 && ((same_beat && end_same < 7'(MAX_BEATS)) || (next_beat && end_next < 7'(MAX_BEATS)));

  assign step = work_valid && !segment_full && (merge || !range_open || !request_full);
  assign commit = range_open && !request_full && (step ? !merge : (work_valid || !token_valid));
  assign token_ready = !work_valid || (step && !long_range);

  // Both ends come from work_address, so that the two sums run side by side
  assign part_last = work_address + 32'(part_span);
  assign part_after = work_address + 32'(part_beats);

  // SEGMENT: first of a request, end and start word within the request, vertex
  always_comb begin
    if (!merge) begin
      first_beat = 6'd0;
      last_beat = part_span;
      last_after = part_beats;
    end else if (next_beat) begin
      first_beat = open_end + 6'd1;
      last_beat = end_next[5:0];
      last_after = end_next_after;
    end else begin
      first_beat = open_end;
      last_beat = end_same[5:0];
      last_after = end_next;
    end
    end_full = long_range || work_last_slot == 3'd7;
    end_slots = end_full ? 4'd8 : {1'b0, work_last_slot} + 4'd1;
    start_word = {first_beat, work_low};
    end_word = end_full ? {last_after, 3'd0} : {1'b0, last_beat, end_slots[2:0]};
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
      work_long <= 1'b0;
    end else if (token_ready) begin
      work_valid <= token_valid;
      work_vertex <= token_vertex;
      work_address <= token_address;
      work_span <= token_span;
      work_low <= token_low;
      work_last_slot <= token_last_slot;
      work_long <= token_span > 29'(MAX_BEATS - 1);
    end else if (step) begin
      work_address <= work_address + 32'(MAX_BEATS);
      work_span <= work_span - 29'(MAX_BEATS);
      work_long <= work_span > 29'(2 * MAX_BEATS - 1);
      work_low <= '0;
    end
  end

  // a + b == k, tested bit by bit without a carry chain: the carry into each bit follows from the bits below
  function automatic logic sum_matches(input logic [31:0] a, input logic [31:0] b, input logic [31:0] k);
    logic [31:0] carry;
    carry[0] = 1'b0;
    for (int i = 1; i < 32; i++) begin
      carry[i] = (a[i-1] & b[i-1]) | ((a[i-1] | b[i-1]) & ~k[i-1]);
    end
    return (a ^ b ^ carry) == k;
  endfunction

  // WHERE THE WORK STANDS TO THE OPEN REQUEST
  // same_beat and next_beat hold work_address == open_last and work_address == open_after. They are
  // compared as the token is taken, against the ends that the open request has after this edge, so that
  // no address compare stands in front of the merge.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      same_beat <= 1'b1;
      next_beat <= 1'b1;
    end else if (token_ready) begin
      same_beat <= work_valid ? sum_matches(work_address, 32'(part_span), token_address) : token_address == open_last;
      next_beat <= work_valid ? sum_matches(work_address, 32'(part_beats), token_address) : token_address == open_after;
    end else if (step) begin
      same_beat <= 1'b0;
      next_beat <= 1'b1;
    end
  end

  // OPEN REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      range_open <= 1'b0;
      open_address <= '0;
      open_last <= '0;
      open_after <= '0;
      open_end <= '0;
    end else begin
      if (step) begin
        range_open <= 1'b1;
        open_last <= part_last;
        open_after <= part_after;
        open_end <= last_beat;
        if (!merge) begin
          open_address <= work_address;
        end
      end else if (commit) begin
        range_open <= 1'b0;
      end
    end
  end

  assign request_push = commit;
  assign request_address = open_address;
  assign request_beats = open_end;

  assign empty = !work_valid && !range_open;

  // CHECKS
  same_beat_kept : assert property (@(posedge clk) disable iff (!rst_n)
                                    work_valid |-> same_beat == (work_address == open_last));
  next_beat_kept : assert property (@(posedge clk) disable iff (!rst_n)
                                    work_valid |-> next_beat == (work_address == open_after));

endmodule
