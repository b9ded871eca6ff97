// Probe and claim input registers of a bank, with the VISIT and CHECK queues and their credit return.
module bank_input
  import bfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PROBES IN
  input  logic                  prb_valid,
  input  logic [PROBE_W-1:0]    prb_data,
  output logic                  prb_credit,

  // CLAIMS IN
  input  logic                  clm_in_valid,
  output logic                  clm_in_ready,
  input  logic [CLAIM_IN_W-1:0] clm_in_data,

  // TO ISSUE
  output logic                  visit_valid,
  output logic [LOCAL_W-1:0]    visit_target,
  output logic [VERTEX_W-1:0]   visit_parent,
  input  logic                  visit_take,
  output logic                  check_valid,
  output logic [LOCAL_W-1:0]    check_target,
  output logic [SHARD_W-1:0]    check_u,
  input  logic                  check_take,
  output logic                  claim_valid,
  output logic [CLAIM_IN_W-1:0] claim_data,
  input  logic                  claim_take,

  output logic                  empty
);

  localparam int CLAIM_DEPTH = 2;
  localparam int VISIT_W = LOCAL_W + VERTEX_W;
  localparam int CHECK_W = LOCAL_W + SHARD_W;

  // PROBE PORT REGISTER
  logic               port_valid_q;
  logic [PROBE_W-1:0] port_data_q;
  logic               port_clk;

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (prb_valid),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= prb_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data_q <= prb_data;
  end

  // PROBE QUEUES
  // VISITs and CHECKs wait in queues of their own, so a VISIT held for an R
  // slot never holds a CHECK. A CHECK may pass a VISIT because it reads F,
  // which does not change during a level.
  logic               port_visit;
  logic               port_check;
  logic [VISIT_W-1:0] visit_data;
  logic [CHECK_W-1:0] check_data;
  logic               visit_empty;
  logic               check_empty;

  assign port_visit = port_valid_q && port_data_q[PROBE_KIND] == KIND_VISIT;
  assign port_check = port_valid_q && port_data_q[PROBE_KIND] == KIND_CHECK;

  bank_probe_queue #(
    .WIDTH(VISIT_W)
  ) u_visits (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .arrive     (port_visit),
    .arrive_data({port_data_q[PROBE_TARGET_LSB +: LOCAL_W], port_data_q[PROBE_SECOND_LSB +: VERTEX_W]}),
    .valid      (visit_valid),
    .data       (visit_data),
    .take       (visit_take),
    .empty      (visit_empty)
  );

  bank_probe_queue #(
    .WIDTH(CHECK_W)
  ) u_checks (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .arrive     (port_check),
    .arrive_data({port_data_q[PROBE_TARGET_LSB +: LOCAL_W], port_data_q[PROBE_SECOND_LSB +: SHARD_W]}),
    .valid      (check_valid),
    .data       (check_data),
    .take       (check_take),
    .empty      (check_empty)
  );

  assign visit_target = visit_data[VERTEX_W +: LOCAL_W];
  assign visit_parent = visit_data[VERTEX_W-1:0];
  assign check_target = check_data[SHARD_W +: LOCAL_W];
  assign check_u = check_data[SHARD_W-1:0];

  // PROBE CREDIT
  // A VISIT and a CHECK can leave in one cycle, and the port returns one
  // credit a cycle, so the second waits in a count. Probes in the bank and
  // credits owed never exceed the crossbar's 8 credits together.
  logic [3:0] owed_q;
  logic [3:0] owed_total;
  logic       credit_q;

  assign owed_total = owed_q + 4'(visit_take) + 4'(check_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_total - 4'(owed_total != 4'd0);
      credit_q <= owed_total != 4'd0;
    end
  end

  assign prb_credit = credit_q;

  // CLAIM INPUT QUEUE
  // Two entries let the ready output come from a register at full rate.
  logic [CLAIM_IN_W-1:0] claim_entry [CLAIM_DEPTH];
  logic                  claim_read_q;
  logic                  claim_write_q;
  logic [1:0]            claim_count_q;
  logic [1:0]            claim_count_next;
  logic                  claim_ready_q;
  logic                  claim_accept;

  assign claim_accept = clm_in_valid && claim_ready_q;
  assign claim_count_next = claim_count_q + 2'(claim_accept) - 2'(claim_take);

  for (genvar k = 0; k < CLAIM_DEPTH; k++) begin : g_claim
    logic                  entry_clk;
    logic [CLAIM_IN_W-1:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (claim_accept && claim_write_q == 1'(k)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= clm_in_data;
    end

    assign claim_entry[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_read_q <= 1'b0;
      claim_write_q <= 1'b0;
      claim_count_q <= '0;
      claim_ready_q <= 1'b0;
    end else begin
      if (claim_accept) begin
        claim_write_q <= !claim_write_q;
      end
      if (claim_take) begin
        claim_read_q <= !claim_read_q;
      end
      claim_count_q <= claim_count_next;
      claim_ready_q <= claim_count_next != 2'(CLAIM_DEPTH);
    end
  end

  assign clm_in_ready = claim_ready_q;
  assign claim_valid = claim_count_q != 2'd0;
  assign claim_data = claim_entry[claim_read_q];

  assign empty = !port_valid_q && visit_empty && check_empty && !claim_valid && owed_q == 4'd0;

endmodule
