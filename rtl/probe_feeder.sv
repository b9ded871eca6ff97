// Merges the streamer's slot beats and incoming remote VISITs into the crossbar lanes.
module probe_feeder
  import bfs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // SLOT BEATS FROM THE STREAMER
  input  logic                               es_valid,
  output logic                               es_ready,
  input  logic [LANES-1:0]                   es_slot_valid,
  input  logic [LANES-1:0][SLOT_W-1:0]       es_slot,

  // REMOTE VISITS
  input  logic                               visit_valid,
  output logic                               visit_ready,
  input  logic [SHARD_W-1:0]                 visit_target,
  input  logic [VERTEX_W-1:0]                visit_parent,

  // CROSSBAR LANES
  output logic                               beat_valid,
  input  logic                               beat_ready,
  output logic [LANES-1:0]                   lane_valid,
  output logic [LANES-1:0][SLOT_W-1:0]       lane_slot,
  output logic [LANES-1:0][BANKS-1:0]        lane_bank,

  output logic                               empty
);

  localparam int QUEUE_DEPTH = LANES;            // one beat of remote VISITs
  localparam int WAIT_LIMIT = 16;                // cycles before the oldest VISIT gets a beat of its own
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int AGE_W = $clog2(WAIT_LIMIT);
  localparam int VISIT_W = SHARD_W + VERTEX_W;

  logic                                  load;
  logic                                  accept;
  logic                                  remote_beat;
  logic [QUEUE_DEPTH-1:0][VISIT_W-1:0]   entry;
  logic [QUEUE_DEPTH-1:0]                entry_valid;
  logic [QUEUE_DEPTH-1:0][AGE_W-1:0]     entry_age;
  logic [POINTER_W-1:0]                  read_pointer;
  logic [POINTER_W-1:0]                  write_pointer;
  logic [COUNT_W-1:0]                    count;
  logic [COUNT_W-1:0]                    open_count;
  logic [COUNT_W-1:0]                    take_count;
  logic [COUNT_W-1:0]                    next_count;
  logic [QUEUE_DEPTH-1:0]                take;
  logic [QUEUE_DEPTH-1:0]                next_valid;
  logic [QUEUE_DEPTH-1:0]                next_aged;
  logic [LANES-1:0]                      lane_open;
  logic [LANES-1:0][POINTER_W-1:0]       lane_rank;
  logic [LANES-1:0][POINTER_W-1:0]       lane_entry;
  logic [LANES-1:0]                      lane_remote;
  logic [LANES-1:0]                      next_lane_valid;
  logic [LANES-1:0][SLOT_W-1:0]          next_lane;
  logic                                  output_clk;

  // SOURCE CHOICE
  // Remote VISITs fill the empty lanes of passing streamer beats, oldest first. A beat of remote VISITs
  // alone is sent when the streamer offers no beat, and in place of a streamer beat only when the queue is
  // full or its oldest VISIT has waited WAIT_LIMIT cycles. Such a beat takes the whole queue, so the next one
  // is at least eight cycles away at one VISIT a cycle, and the streamer never starves. With full streamer
  // beats and few VISITs the limit costs at most one streamer beat in sixteen cycles, and a VISIT waits no
  // longer than about one and a half bank round trips.
  assign load = !beat_valid || beat_ready;
  assign accept = visit_valid && visit_ready;
  assign es_ready = load && !remote_beat;

  // OPEN LANES AND THEIR RANK
  // Open lane l takes the VISIT that is lane_rank[l] places behind the oldest.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_open[l] = remote_beat || !es_valid || !es_slot_valid[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_rank[l] = '0;
      for (int k = 0; k < l; k++) begin
        lane_rank[l] = lane_rank[l] + POINTER_W'(lane_open[k]);
      end
      lane_remote[l] = lane_open[l] && COUNT_W'(lane_rank[l]) < count;
      lane_entry[l] = read_pointer + lane_rank[l];
    end
  end

  always_comb begin
    open_count = '0;
    for (int l = 0; l < LANES; l++) begin
      open_count = open_count + COUNT_W'(lane_open[l]);
    end
    take_count = open_count < count ? open_count : count;
  end

  // NEXT BEAT
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      next_lane[l] = es_slot[l];
      if (lane_remote[l]) begin
        next_lane[l] = '0;
        next_lane[l][SLOT_KIND] = KIND_VISIT;
        next_lane[l][SLOT_NEIGHBOR_LSB +: SHARD_W] = entry[lane_entry[l]][VERTEX_W +: SHARD_W];
        next_lane[l][SLOT_SECOND_LSB +: VERTEX_W] = entry[lane_entry[l]][0 +: VERTEX_W];
      end
      next_lane_valid[l] = lane_remote[l] || (es_valid && !remote_beat && es_slot_valid[l]);
    end
  end

  // OUTPUT REGISTER
  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (load && (es_valid || count != '0)),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] <= next_lane[l];
      for (int b = 0; b < BANKS; b++) begin
        lane_bank[l][b] <= next_lane_valid[l] && next_lane[l][SLOT_NEIGHBOR_LSB +: BANK_W] == BANK_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      lane_valid <= '0;
    end else if (load) begin
      beat_valid <= |next_lane_valid;
      lane_valid <= next_lane_valid;
    end
  end

  // REMOTE QUEUE
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [VISIT_W-1:0]   value;
    logic [POINTER_W-1:0] rank;                 // places behind the oldest

    clock_gate u_gate (
      .clk        (clk),
      .enable     (accept && write_pointer == POINTER_W'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {visit_target, visit_parent};
    end

    assign entry[e] = value;
    assign rank = POINTER_W'(e) - read_pointer;
    assign take[e] = load && COUNT_W'(rank) < take_count;
    assign next_valid[e] = (entry_valid[e] && !take[e]) || (accept && write_pointer == POINTER_W'(e));
    assign next_aged[e] = next_valid[e] && entry_valid[e] && entry_age[e] == AGE_W'(WAIT_LIMIT - 1);
  end

  assign next_count = count - (load ? take_count : '0) + COUNT_W'(accept);

  // QUEUE STATE
  // The age of an entry counts from its write and stops at WAIT_LIMIT - 1, so the limit holds for every entry
  // and a stalled output keeps remote_beat up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_age <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      visit_ready <= 1'b0;
      remote_beat <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (accept && write_pointer == POINTER_W'(e)) begin
          entry_age[e] <= '0;
        end else if (entry_valid[e] && entry_age[e] != AGE_W'(WAIT_LIMIT - 1)) begin
          entry_age[e] <= entry_age[e] + 1'b1;
        end
      end
      if (load) begin
        read_pointer <= read_pointer + POINTER_W'(take_count);
      end
      write_pointer <= write_pointer + POINTER_W'(accept);
      count <= next_count;
      visit_ready <= next_count != COUNT_W'(QUEUE_DEPTH);
      remote_beat <= next_count == COUNT_W'(QUEUE_DEPTH) || (|next_aged);
    end
  end

  assign empty = !beat_valid && count == '0;

  // CHECKS
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) accept |-> count != COUNT_W'(QUEUE_DEPTH));
  remote_beat_full : assert property (@(posedge clk) disable iff (!rst_n) remote_beat |-> count != '0);

endmodule
