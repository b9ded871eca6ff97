// Crossbar from the eight probe lanes to the banks, with the claim network between banks.
module probe_xbar
  import bfs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [TILE_W-1:0]                    tile_id,

  // LANES FROM THE FEEDER
  input  logic                                 beat_valid,
  output logic                                 beat_ready,
  input  logic [LANES-1:0]                     lane_valid,
  input  logic [LANES-1:0][SLOT_W-1:0]         lane_slot,
  input  logic [LANES-1:0][BANKS-1:0]          lane_bank,

  // BANK PROBES
  output logic [BANKS-1:0]                     prb_valid,
  output logic [BANKS-1:0][PROBE_W-1:0]        prb_data,
  input  logic [BANKS-1:0]                     prb_credit,
  output logic [$clog2(BANKS + 1)-1:0]         probes_issued,

  // BANK CLAIMS
  input  logic [BANKS-1:0]                     clm_out_valid,
  output logic [BANKS-1:0]                     clm_out_ready,
  input  logic [BANKS-1:0][CLAIM_OUT_W-1:0]    clm_out_data,
  output logic [BANKS-1:0]                     clm_in_valid,
  input  logic [BANKS-1:0]                     clm_in_ready,
  output logic [BANKS-1:0][CLAIM_IN_W-1:0]     clm_in_data,

  // CLAIMED VERTICES TO THE STREAMER
  output logic [BANKS-1:0]                     claimed_valid,
  output logic [BANKS-1:0][SHARD_W-1:0]        claimed_vertex,

  output logic                                 empty
);

  localparam int WINDOW = 2 * LANES;      // older beat in 0 to 7, the feeder's beat in 8 to 15

  logic [LANES-1:0]                older_pending;
  logic [LANES-1:0][PROBE_W-1:0]   older_probe;
  logic [LANES-1:0][BANKS-1:0]     older_bank;
  logic [LANES-1:0]                newer_taken;
  logic [LANES-1:0]                newer_pending;
  logic [WINDOW-1:0][PROBE_W-1:0]  window_probe;
  logic [BANKS-1:0][WINDOW-1:0]    request;
  logic [BANKS-1:0][WINDOW-1:0]    before_one;
  logic [BANKS-1:0][WINDOW-1:0]    before_two;
  logic [BANKS-1:0][WINDOW-1:0]    first;
  logic [BANKS-1:0][WINDOW-1:0]    second;
  logic [WINDOW-1:0][PROBE_W-1:0]  window_held;     // the window and the picks of the cycle before
  logic [BANKS-1:0][WINDOW-1:0]    first_held;
  logic [BANKS-1:0][WINDOW-1:0]    second_held;
  logic [BANKS-1:0][PROBE_W-1:0]   first_probe;
  logic [BANKS-1:0][PROBE_W-1:0]   second_probe;
  logic [BANKS-1:0]                push_first;
  logic [BANKS-1:0]                push_second;
  logic [BANKS-1:0]                room_one;
  logic [BANKS-1:0]                room_two;
  logic [BANKS-1:0]                older_done;
  logic [BANKS-1:0]                issue;
  logic [BANKS-1:0]                queue_empty;
  logic [WINDOW-1:0]               taken;
  logic                            older_clk;
  logic                            claims_empty;

  // WINDOW
  assign newer_pending = beat_valid ? (lane_valid & ~newer_taken) : '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign window_probe[l] = older_probe[l];
    assign window_probe[LANES + l][PROBE_KIND] = lane_slot[l][SLOT_KIND];
    assign window_probe[LANES + l][PROBE_TARGET_LSB +: LOCAL_W] = lane_slot[l][SLOT_NEIGHBOR_LSB + BANK_W +: LOCAL_W];
    assign window_probe[LANES + l][PROBE_SECOND_LSB +: VERTEX_W] = lane_slot[l][SLOT_SECOND_LSB +: VERTEX_W];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign request[b][l] = older_pending[l] && older_bank[l][b];
      assign request[b][LANES + l] = newer_pending[l] && lane_bank[l][b];
    end
  end

  // OLDEST TWO FOR EACH BANK
  // Both picks come from prefix ORs over the sixteen window slots, not from two priority
  // encoders in series. The picks are registered with the window, and the probes they name
  // are taken out in the next cycle, as the queues write them.
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign before_one[b][0] = 1'b0;
    assign before_two[b][0] = 1'b0;

    for (genvar i = 1; i < WINDOW; i++) begin : g_prefix
      assign before_one[b][i] = |request[b][i-1:0];
      assign before_two[b][i] = |(request[b][i-1:0] & before_one[b][i-1:0]);
    end

    assign first[b] = request[b] & ~before_one[b];
    assign second[b] = request[b] & before_one[b] & ~before_two[b];

    always_ff @(posedge clk) begin
      first_held[b] <= first[b];
      second_held[b] <= second[b];
    end

    always_comb begin
      first_probe[b] = '0;
      second_probe[b] = '0;
      for (int i = 0; i < WINDOW; i++) begin
        first_probe[b] = first_probe[b] | (window_held[i] & {PROBE_W{first_held[b][i]}});
        second_probe[b] = second_probe[b] | (window_held[i] & {PROBE_W{second_held[b][i]}});
      end
    end

    assign push_first[b] = room_one[b] && (|request[b]);
    assign push_second[b] = room_two[b] && (|(request[b] & before_one[b]));

    // The older beat is done when its requests to this bank fit in the room that the queue has.
    assign older_done[b] = !(|request[b][LANES-1:0])
                        || (room_one[b] && !(|(request[b][LANES-1:0] & before_one[b][LANES-1:0])))
                        || (room_two[b] && !(|(request[b][LANES-1:0] & before_two[b][LANES-1:0])));
  end

  always_ff @(posedge clk) begin
    window_held <= window_probe;
  end

  // TAKEN SLOTS
  always_comb begin
    taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken = taken | (first[b] & {WINDOW{room_one[b]}}) | (second[b] & {WINDOW{room_two[b]}});
    end
  end

  // BEAT HANDOVER
  // The feeder's beat moves into the older register when every slot of the older beat is taken
  // this cycle. The ready comes from registers only, through the room and prefix logic.
  assign beat_ready = &older_done;

  clock_gate u_older_gate (
    .clk        (clk),
    .enable     (beat_valid && beat_ready),
    .test_enable(scan_en),
    .gated_clk  (older_clk)
  );

  always_ff @(posedge older_clk) begin
    for (int l = 0; l < LANES; l++) begin
      older_probe[l] <= window_probe[LANES + l];
    end
    older_bank <= lane_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_pending <= '0;
      newer_taken <= '0;
    end else if (beat_ready) begin
      older_pending <= newer_pending & ~taken[WINDOW-1:LANES];
      newer_taken <= '0;
    end else begin
      older_pending <= older_pending & ~taken[LANES-1:0];
      newer_taken <= newer_taken | taken[WINDOW-1:LANES];
    end
  end

  // BANK QUEUES
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    probe_xbar_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push_first  (push_first[b]),
      .first_probe (first_probe[b]),
      .push_second (push_second[b]),
      .second_probe(second_probe[b]),
      .room_one    (room_one[b]),
      .room_two    (room_two[b]),
      .issue       (issue[b]),
      .prb_valid   (prb_valid[b]),
      .prb_data    (prb_data[b]),
      .prb_credit  (prb_credit[b]),
      .empty       (queue_empty[b])
    );
  end

  // PROBE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probes_issued <= '0;
    end else begin
      probes_issued <= $countones(issue);
    end
  end

  // CLAIM NETWORK
  probe_xbar_claim u_claim (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tile_id       (tile_id),
    .clm_out_valid (clm_out_valid),
    .clm_out_ready (clm_out_ready),
    .clm_out_data  (clm_out_data),
    .clm_in_valid  (clm_in_valid),
    .clm_in_ready  (clm_in_ready),
    .clm_in_data   (clm_in_data),
    .claimed_valid (claimed_valid),
    .claimed_vertex(claimed_vertex),
    .empty         (claims_empty)
  );

  assign empty = !(|older_pending) && (&queue_empty) && claims_empty;

  // CHECKS
  older_cleared : assert property (@(posedge clk) disable iff (!rst_n) beat_ready |-> !(|(older_pending & ~taken[LANES-1:0])));

endmodule
