// Claim register of every bank and the network that steers claims to the bank of u.
module probe_xbar_claim
  import bfs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [TILE_W-1:0]                 tile_id,

  input  logic [BANKS-1:0]                  clm_out_valid,
  output logic [BANKS-1:0]                  clm_out_ready,
  input  logic [BANKS-1:0][CLAIM_OUT_W-1:0] clm_out_data,

  output logic [BANKS-1:0]                  clm_in_valid,
  input  logic [BANKS-1:0]                  clm_in_ready,
  output logic [BANKS-1:0][CLAIM_IN_W-1:0]  clm_in_data,

  output logic [BANKS-1:0]                  claimed_valid,
  output logic [BANKS-1:0][SHARD_W-1:0]     claimed_vertex,

  output logic                              empty
);

  // SOURCE BUFFERS
  // Two entries a source keep clm_out_ready a plain register and still take a claim every cycle.
  logic [BANKS-1:0][1:0][CLAIM_OUT_W-1:0] held;
  logic [BANKS-1:0]                       write_slot;
  logic [BANKS-1:0]                       read_slot;
  logic [BANKS-1:0]                       last_slot;
  logic [BANKS-1:0][1:0]                  held_count;
  logic [BANKS-1:0]                       accept;
  logic [BANKS-1:0]                       pop;
  logic [BANKS-1:0][CLAIM_OUT_W-1:0]      head;
  logic [BANKS-1:0][BANKS-1:0]            head_bank;

  // DESTINATIONS
  logic [BANKS-1:0][BANKS-1:0]            request;    // [destination][source]
  logic [BANKS-1:0][BANKS-1:0]            masked;
  logic [BANKS-1:0][BANKS-1:0]            candidate;
  logic [BANKS-1:0][BANKS-1:0]            pick;
  logic [BANKS-1:0][BANKS-1:0]            priority_mask;
  logic [BANKS-1:0]                       output_free;
  logic [BANKS-1:0]                       send;
  logic [BANKS-1:0][CLAIM_IN_W-1:0]       next_claim;

  assign accept = clm_out_valid & clm_out_ready;

  for (genvar s = 0; s < BANKS; s++) begin : g_source
    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic                   entry_clk;
      logic [CLAIM_OUT_W-1:0] value;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (accept[s] && write_slot[s] == 1'(k)),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= clm_out_data[s];
      end

      assign held[s][k] = value;
    end

    assign head[s] = held[s][read_slot[s]];

    for (genvar d = 0; d < BANKS; d++) begin : g_bank
      assign head_bank[s][d] = (held_count[s] != 2'd0) && head[s][CLAIM_OUT_U_LSB +: BANK_W] == BANK_W'(d);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot[s] <= 1'b0;
        read_slot[s] <= 1'b0;
        last_slot[s] <= 1'b0;
        held_count[s] <= 2'd0;
        clm_out_ready[s] <= 1'b0;
        claimed_valid[s] <= 1'b0;
      end else begin
        if (accept[s]) begin
          write_slot[s] <= !write_slot[s];
          last_slot[s] <= write_slot[s];
        end
        if (pop[s]) begin
          read_slot[s] <= !read_slot[s];
        end
        held_count[s] <= held_count[s] + 2'(accept[s]) - 2'(pop[s]);
        clm_out_ready[s] <= (held_count[s] + 2'(accept[s]) - 2'(pop[s])) != 2'd2;
        claimed_valid[s] <= accept[s];
      end
    end

    assign claimed_vertex[s] = held[s][last_slot[s]][CLAIM_OUT_U_LSB +: SHARD_W];
  end

  // ROUND ROBIN FOR EACH DESTINATION
  for (genvar d = 0; d < BANKS; d++) begin : g_destination
    logic                  output_clk;
    logic [CLAIM_IN_W-1:0] claim;

    for (genvar s = 0; s < BANKS; s++) begin : g_request
      assign request[d][s] = head_bank[s][d];
    end

    assign masked[d] = request[d] & priority_mask[d];
    assign candidate[d] = (|masked[d]) ? masked[d] : request[d];

    always_comb begin
      pick[d] = '0;
      for (int s = BANKS - 1; s >= 0; s--) begin
        if (candidate[d][s]) begin
          pick[d] = '0;
          pick[d][s] = 1'b1;
        end
      end
    end

    assign output_free[d] = !clm_in_valid[d] || clm_in_ready[d];
    assign send[d] = output_free[d] && (|request[d]);

    // parent = {tile, v local index, source bank}
    always_comb begin
      next_claim[d] = '0;
      for (int s = 0; s < BANKS; s++) begin
        if (pick[d][s]) begin
          next_claim[d] = {head[s][CLAIM_OUT_U_LSB + BANK_W +: LOCAL_W], tile_id, head[s][CLAIM_OUT_V_LSB +: LOCAL_W], BANK_W'(s)};
        end
      end
    end

    clock_gate u_output_gate (
      .clk        (clk),
      .enable     (send[d]),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
      claim <= next_claim[d];
    end

    assign clm_in_data[d] = claim;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clm_in_valid[d] <= 1'b0;
        priority_mask[d] <= '1;
      end else begin
        if (output_free[d]) begin
          clm_in_valid[d] <= |request[d];
        end
        if (send[d]) begin
          for (int s = 0; s < BANKS; s++) begin
            priority_mask[d][s] <= |(pick[d] & ((BANKS'(1) << s) - BANKS'(1)));
          end
        end
      end
    end
  end

  // POPS
  always_comb begin
    pop = '0;
    for (int d = 0; d < BANKS; d++) begin
      pop = pop | (pick[d] & {BANKS{send[d]}});
    end
  end

  always_comb begin
    empty = 1'b1;
    for (int s = 0; s < BANKS; s++) begin
      empty = empty && held_count[s] == 2'd0 && !clm_in_valid[s];
    end
  end

endmodule
