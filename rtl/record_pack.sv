// Packs the banks' records into 256-bit beats of four records.
module record_pack
  import bfs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [TILE_W-1:0]                   tile_id,
  input  logic                                flush,

  // BANK RECORDS
  input  logic [BANKS-1:0]                    rcd_valid,
  input  logic [BANKS-1:0][BANK_RECORD_W-1:0] rcd_data,
  output logic [BANKS-1:0]                    rcd_credit,

  // RECORD WRITE
  output logic                                rec_valid,
  input  logic                                rec_ready,
  output logic [255:0]                        rec_data,

  output logic                                empty
);

  localparam int SLOTS = 4;
  localparam int PAIRS = BANKS / 2;       // banks k and k + PAIRS share a pair
  localparam int FIFO_DEPTH = 4;          // the bank's record credits
  localparam int RECORD_BITS = RECORD_VALID + 1;
  localparam int IDLE_LIMIT = 8;
  localparam int IDLE_W = $clog2(IDLE_LIMIT);

  logic [BANKS-1:0][BANK_RECORD_W-1:0] head_data;
  logic [BANKS-1:0]                    head_valid;
  logic [BANKS-1:0]                    pop;
  logic [PAIRS-1:0]                    pair_valid;
  logic [PAIRS-1:0]                    pair_upper;
  logic [PAIRS-1:0]                    prefer_upper;
  logic [PAIRS-1:0][RECORD_BITS-1:0]   pair_record;
  logic [PAIRS-1:0][2:0]               pair_slot;
  logic [PAIRS-1:0]                    offer;
  logic [PAIRS-1:0]                    place;
  logic [SLOTS-1:0][PAIRS-1:0]         offer_at;
  logic [SLOTS-1:0][RECORD_BITS-1:0]   slot_record;
  logic [SLOTS-1:0][RECORD_BITS-1:0]   beat;
  logic [2:0]                          fill;
  logic [2:0]                          base;
  logic [2:0]                          next_fill;
  logic [IDLE_W-1:0]                   idle;
  logic                                beat_valid;
  logic                                fire;
  logic                                advance;
  logic                                timeout;

  // BANK FIFOS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fifo_flops #(
      .WIDTH(BANK_RECORD_W),
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (rcd_valid[b]),
      .push_data (rcd_data[b]),
      .pop       (pop[b]),
      .head_data (head_data[b]),
      .head_valid(head_valid[b]),
      .count     ()
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcd_credit <= '0;
    end else begin
      rcd_credit <= pop;
    end
  end

  // PAIRS
  // Each pair offers one record a cycle and alternates between its two banks when both wait.
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    logic [BANK_RECORD_W-1:0] chosen;

    assign pair_valid[k] = head_valid[k] || head_valid[k + PAIRS];
    assign pair_upper[k] = head_valid[k + PAIRS] && (!head_valid[k] || prefer_upper[k]);
    assign chosen = pair_upper[k] ? head_data[k + PAIRS] : head_data[k];

    // record = {valid, depth, parent, vertex = {tile, local index, bank}}
    assign pair_record[k] = {1'b1,
                             chosen[BANK_RECORD_DEPTH_LSB +: DEPTH_W],
                             chosen[BANK_RECORD_PARENT_LSB +: VERTEX_W],
                             tile_id,
                             chosen[BANK_RECORD_VERTEX_LSB +: LOCAL_W],
                             pair_upper[k],
                             2'(k)};

    assign pop[k] = place[k] && !pair_upper[k];
    assign pop[k + PAIRS] = place[k] && pair_upper[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefer_upper[k] <= 1'b0;
      end else if (place[k]) begin
        prefer_upper[k] <= !pair_upper[k];
      end
    end
  end

  // PLACEMENT
  // Offered pairs fill the free slots of the open beat in pair order. A full beat frees all four
  // slots as it leaves, so four records a cycle can follow one another. The placement is worked
  // out from registers alone, and rec_ready only lets it happen, because it arrives late.
  assign fire = beat_valid && rec_ready;
  assign advance = !beat_valid || rec_ready;
  assign base = beat_valid ? 3'd0 : fill;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_slot[k] = base;
      for (int j = 0; j < k; j++) begin
        pair_slot[k] = pair_slot[k] + 3'(pair_valid[j]);
      end
      offer[k] = pair_valid[k] && pair_slot[k] < 3'(SLOTS);
    end
  end

  assign place = offer & {PAIRS{advance}};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_record[s] = '0;
      for (int k = 0; k < PAIRS; k++) begin
        offer_at[s][k] = offer[k] && pair_slot[k] == 3'(s);
        slot_record[s] = slot_record[s] | (pair_record[k] & {RECORD_BITS{offer_at[s][k]}});
      end
    end
  end

  always_comb begin
    next_fill = base;
    for (int k = 0; k < PAIRS; k++) begin
      next_fill = next_fill + 3'(offer[k]);
    end
  end

  // BEAT REGISTER
  // A slot is written when a record lands in it, and cleared when its beat leaves or in reset,
  // so that unused slots of a partial beat are zero.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((advance && (|offer_at[s])) || fire || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat[s] <= rst_n ? slot_record[s] : '0;
    end

    assign rec_data[64*s +: 64] = {1'b0, beat[s]};
  end

  // FLUSH AND IDLE TIMEOUT
  assign timeout = (idle == IDLE_W'(IDLE_LIMIT - 1)) && !(|offer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
      beat_valid <= 1'b0;
      idle <= '0;
    end else if (advance) begin
      fill <= next_fill;
      beat_valid <= (next_fill == 3'(SLOTS)) || (next_fill != 3'd0 && (flush || timeout));
      if ((|offer) || next_fill == 3'd0) begin
        idle <= '0;
      end else begin
        idle <= idle + 1'b1;
      end
    end
  end

  // The port valid is gated with rst_n, so it is low from the first cycle of a reset.
  assign rec_valid = rst_n && beat_valid;

  always_comb begin
    empty = !beat_valid && fill == 3'd0 && !(|rcd_valid);
    for (int b = 0; b < BANKS; b++) begin
      empty = empty && !head_valid[b];
    end
  end

endmodule
