// Claim output queue of a bank, with a slot reserved for every CHECK in flight.
module bank_claim_queue
  import bfs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // RESERVATION AT ISSUE
  input  logic                   reserve,
  output logic                   slot_available,

  // PUSH AT DECIDE
  input  logic                   decide_check,
  input  logic                   hit,
  input  logic [CLAIM_OUT_W-1:0] push_data,

  // CLAIMS OUT
  output logic                   clm_out_valid,
  input  logic                   clm_out_ready,
  output logic [CLAIM_OUT_W-1:0] clm_out_data,

  output logic                   empty
);

  // Five slots cover the CHECKs in flight from issue to the port at one
  // claim a cycle: four entries and the port register.
  localparam int STORAGE = 4;
  localparam int SLOTS = STORAGE + 1;

  // SLOT RESERVATION
  // The reservation comes late in the cycle, so both counts are summed
  // before it and the reservation only selects one.
  logic [2:0] slots_q;
  logic [2:0] slots_returned;
  logic [2:0] slots_reserved;
  logic       push;
  logic       sent;

  assign push = decide_check && hit;
  assign sent = clm_out_valid && clm_out_ready;
  assign slots_returned = slots_q + 3'(decide_check && !hit) + 3'(sent);
  assign slots_reserved = slots_returned - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_q <= 3'(SLOTS);
    end else begin
      slots_q <= reserve ? slots_reserved : slots_returned;
    end
  end

  assign slot_available = slots_q != 3'd0;

  // STORAGE
  logic [CLAIM_OUT_W-1:0] storage_data [STORAGE];
  logic [1:0]             read_q;
  logic [1:0]             write_q;
  logic [2:0]             count_q;
  logic                   storage_empty;
  logic                   port_free;
  logic                   port_load;
  logic                   storage_push;
  logic                   storage_pop;

  assign storage_empty = count_q == 3'd0;
  assign port_free = !clm_out_valid || clm_out_ready;
  assign storage_pop = port_free && !storage_empty;
  assign storage_push = push && !(port_free && storage_empty);
  assign port_load = storage_pop || (push && port_free);

  for (genvar k = 0; k < STORAGE; k++) begin : g_entry
    logic                   entry_clk;
    logic [CLAIM_OUT_W-1:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (storage_push && write_q == 2'(k)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign storage_data[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (storage_push) begin
        write_q <= write_q + 2'd1;
      end
      if (storage_pop) begin
        read_q <= read_q + 2'd1;
      end
      count_q <= count_q + 3'(storage_push) - 3'(storage_pop);
    end
  end

  // CLAIM PORT REGISTER
  logic                   port_valid_q;
  logic [CLAIM_OUT_W-1:0] port_data_q;
  logic                   port_clk;

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_load),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (port_free) begin
      port_valid_q <= port_load;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data_q <= storage_empty ? push_data : storage_data[read_q];
  end

  assign clm_out_valid = port_valid_q;
  assign clm_out_data = port_data_q;

  assign empty = storage_empty && !port_valid_q;

endmodule
