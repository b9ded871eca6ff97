// Tail requests: splits each tail into segments of at most 64 beats and merges contiguous tails into one request.
module offset_fetch_tails
  import bfs_pkg::*;
#(
  localparam int SEGMENT_W = LOCAL_SEGMENT_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // VERTICES WITH A TAIL
  input  logic                  token_valid,
  output logic                  token_ready,
  input  logic [SHARD_W-1:0]    token_vertex,
  input  logic [31:0]           token_address,
  input  logic [28:0]           token_beats,
  input  logic [2:0]            token_low,
  input  logic [2:0]            token_high,

  // THE HEAD FETCH WANTS THE LOCAL REQUEST AND SEGMENT PORTS
  input  logic                  head_wants,
  output logic                  tail_open,

  // LOCAL REQUESTS
  output logic                  request_push,
  input  logic                  request_full,
  output logic [31:0]           request_address,
  output logic [5:0]            request_beats,     // beats minus one

  // LOCAL SEGMENTS
  output logic                  segment_push,
  input  logic                  segment_full,
  output logic [SEGMENT_W-1:0]  segment,

  output logic                  empty
);

  logic                  work_valid;
  logic [SHARD_W-1:0]    work_vertex;
  logic [31:0]           work_address;
  logic [28:0]           work_beats;
  logic [2:0]            work_low;
  logic [2:0]            work_high;
  logic                  work_last;         // 64 beats or fewer left, kept beside the count

  logic [31:0]           open_address;
  logic [31:0]           open_next;         // beat after the open request
  logic [6:0]            open_beats;

  logic                  last_part;
  logic [6:0]            part_beats;
  logic                  merge;
  logic                  follows;           // work_address == open_next
  logic [31:0]           part_next;
  logic                  step;
  logic                  commit;
  logic [7:0]            merged_beats;

  // PART OF THE CURRENT TAIL
  assign last_part = work_last;
  assign part_beats = last_part ? work_beats[6:0] : 7'd64;
  assign merged_beats = {1'b0, open_beats} + {1'b0, part_beats};
  assign merge = tail_open && follows && merged_beats <= 8'd64;
  assign part_next = work_address + 32'(part_beats);

  // A part is taken when its segment has room and, unless it joins the open request, the open
  // request can be handed on. The head fetch gets the ports between two requests.
  assign step = work_valid && !head_wants && !segment_full && (merge || !tail_open || !request_full);
  // The open request is handed on as soon as it stops growing, unless a tail is just arriving.
  assign commit = tail_open && !request_full
                  && (step ? !merge : (head_wants || work_valid || !token_valid));

  assign token_ready = !work_valid || (step && last_part);

  // SEGMENT: tail kind, end slot of the last beat (0 for a whole beat), first slot, beats minus one
  assign segment_push = step;
  assign segment = {1'b1, 15'd0, last_part ? work_high : 3'd0, work_low, 6'(part_beats - 7'd1), work_vertex};

  // WORK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      work_valid <= 1'b0;
      work_vertex <= '0;
      work_address <= '0;
      work_beats <= '0;
      work_low <= '0;
      work_high <= '0;
      work_last <= 1'b0;
    end else if (token_ready) begin
      work_valid <= token_valid;
      work_vertex <= token_vertex;
      work_address <= token_address;
      work_beats <= token_beats;
      work_low <= token_low;
      work_high <= token_high;
      work_last <= token_beats <= 29'd64;
    end else if (step) begin
      work_address <= work_address + 32'd64;
      work_beats <= work_beats - 29'd64;
      work_last <= work_beats <= 29'd128;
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
  // follows is compared as the token is taken, against the open_next that holds after this edge, so that
  // no address compare stands in front of the merge. A tail cut in parts follows its own last part.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      follows <= 1'b1;
    end else if (token_ready) begin
      follows <= work_valid ? sum_matches(work_address, 32'(part_beats), token_address) : token_address == open_next;
    end else if (step) begin
      follows <= 1'b1;
    end
  end

  // OPEN REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tail_open <= 1'b0;
      open_address <= '0;
      open_next <= '0;
      open_beats <= '0;
    end else begin
      if (step) begin
        tail_open <= 1'b1;
        open_next <= part_next;
        if (merge) begin
          open_beats <= merged_beats[6:0];
        end else begin
          open_address <= work_address;
          open_beats <= part_beats;
        end
      end else if (commit) begin
        tail_open <= 1'b0;
      end
    end
  end

  assign request_push = commit;
  assign request_address = open_address;
  assign request_beats = 6'(open_beats - 7'd1);

  assign empty = !work_valid && !tail_open;

  // CHECKS
  follows_kept : assert property (@(posedge clk) disable iff (!rst_n)
                                  work_valid |-> follows == (work_address == open_next));

endmodule
