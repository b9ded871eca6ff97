// Probe and claim input registers of a bank, with the probe buffer and its credit return.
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
  output logic                  probe_valid,
  output logic [PROBE_W-1:0]    probe_data,
  input  logic                  probe_take,
  output logic                  claim_valid,
  output logic [CLAIM_IN_W-1:0] claim_data,
  input  logic                  claim_take,

  output logic                  empty
);

  localparam int BUFFER_DEPTH = 8;
  localparam int CLAIM_DEPTH = 2;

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

  // PROBE BUFFER
  // A probe waits here only when it cannot issue in the cycle after its port
  // register. The port register is copied into the free entry at the write
  // pointer in every cycle that it holds a probe, and the pointer moves only
  // on a push, which keeps the arbitration off the gate enables.
  logic [PROBE_W-1:0] buffer_data [BUFFER_DEPTH];
  logic [2:0]         buffer_read_q;
  logic [2:0]         buffer_write_q;
  logic [3:0]         buffer_count_q;
  logic               buffer_empty;
  logic               buffer_push;
  logic               buffer_pop;

  assign buffer_empty = buffer_count_q == 4'd0;
  assign buffer_push = port_valid_q && !(buffer_empty && probe_take);
  assign buffer_pop = !buffer_empty && probe_take;

  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : g_buffer
    logic               entry_clk;
    logic [PROBE_W-1:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (port_valid_q && buffer_write_q == 3'(k)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= port_data_q;
    end

    assign buffer_data[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read_q <= '0;
      buffer_write_q <= '0;
      buffer_count_q <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write_q <= buffer_write_q + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read_q <= buffer_read_q + 3'd1;
      end
      buffer_count_q <= buffer_count_q + 4'(buffer_push) - 4'(buffer_pop);
    end
  end

  assign probe_valid = port_valid_q || !buffer_empty;
  assign probe_data = buffer_empty ? port_data_q : buffer_data[buffer_read_q];

  // PROBE CREDIT
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= probe_take;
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

  assign empty = !port_valid_q && buffer_empty && !claim_valid;

endmodule
