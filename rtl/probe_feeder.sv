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

  localparam int WAIT_LIMIT = 4;
  localparam int WAIT_W = $clog2(WAIT_LIMIT + 1);

  logic                         load;
  logic                         remote_alone;
  logic                         remote_merge;
  logic [LANES-1:0]             free_lane;
  logic [LANES-1:0]             next_lane_valid;
  logic [LANES-1:0][SLOT_W-1:0] next_lane;
  logic [SLOT_W-1:0]            remote_slot;
  logic [WAIT_W-1:0]            remote_wait;
  logic                         output_clk;

  // SOURCE CHOICE
  // A remote VISIT rides in the first empty lane of a streamer beat. After it has waited
  // WAIT_LIMIT cycles behind full beats it gets a beat of its own, so neither source starves.
  assign load = !beat_valid || beat_ready;
  assign remote_alone = visit_valid && (!es_valid || remote_wait == WAIT_W'(WAIT_LIMIT));
  assign remote_merge = visit_valid && es_valid && !remote_alone && !(&es_slot_valid);

  assign es_ready = load && !remote_alone;
  assign visit_ready = load && (remote_alone || remote_merge);

  always_comb begin
    remote_slot = '0;
    remote_slot[SLOT_KIND] = KIND_VISIT;
    remote_slot[SLOT_NEIGHBOR_LSB +: SHARD_W] = visit_target;
    remote_slot[SLOT_SECOND_LSB +: VERTEX_W] = visit_parent;
  end

  // FIRST EMPTY LANE
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free_lane[l] = !es_slot_valid[l];
      for (int k = 0; k < l; k++) begin
        free_lane[l] = free_lane[l] && es_slot_valid[k];
      end
    end
  end

  // NEXT BEAT
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (remote_alone) begin
        next_lane_valid[l] = (l == 0);
        next_lane[l] = remote_slot;
      end else if (remote_merge && free_lane[l]) begin
        next_lane_valid[l] = 1'b1;
        next_lane[l] = remote_slot;
      end else begin
        next_lane_valid[l] = es_valid && es_slot_valid[l];
        next_lane[l] = es_slot[l];
      end
    end
  end

  // OUTPUT REGISTER
  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (load && (es_valid || visit_valid)),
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

  // REMOTE WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_wait <= '0;
    end else if (!visit_valid || visit_ready) begin
      remote_wait <= '0;
    end else if (remote_wait != WAIT_W'(WAIT_LIMIT)) begin
      remote_wait <= remote_wait + 1'b1;
    end
  end

  assign empty = !beat_valid;

endmodule
