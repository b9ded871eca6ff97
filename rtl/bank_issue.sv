// Issue stage of a bank: picks one V operation and one F read a cycle and registers their SRAM addresses.
module bank_issue
  import bfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // REQUESTS
  input  logic                    visit_valid,
  input  logic [LOCAL_W-1:0]      visit_target,
  input  logic [VERTEX_W-1:0]     visit_parent,
  output logic                    visit_take,
  input  logic                    check_valid,
  input  logic [LOCAL_W-1:0]      check_target,
  input  logic [SHARD_W-1:0]      check_u,
  output logic                    check_take,
  input  logic                    claim_valid,
  input  logic [CLAIM_IN_W-1:0]   claim_data,
  output logic                    claim_take,
  input  logic                    seed_request,
  input  logic [VERTEX_W-1:0]     seed_arg,
  output logic                    seed_take,
  input  logic                    scan_request,
  input  logic [WORD_INDEX_W-1:0] scan_word,
  output logic                    scan_take,
  input  logic                    block,

  // RESERVATIONS
  input  logic                    record_slot_available,
  output logic                    record_reserve,
  input  logic                    claim_slot_available,
  output logic                    claim_reserve,

  // V READ: VISIT, CLAIM, SEED OR SCAN
  output logic                    v_read,
  output logic [WORD_INDEX_W-1:0] v_word,
  output logic                    v_op,
  output logic [5:0]              v_bit,
  output logic [VERTEX_W-1:0]     v_parent,
  output logic                    v_seed,

  // F READ: CHECK OR SCAN
  output logic                    f_read,
  output logic [WORD_INDEX_W-1:0] f_word,
  output logic                    f_op,
  output logic [5:0]              f_bit,
  output logic [SHARD_W-1:0]      f_u
);

  // ARBITRATION
  // The oldest VISIT or claim takes V and the oldest CHECK takes F in the
  // same cycle. A claim takes V ahead of a VISIT, and the seed goes last.
  // The scanner takes a cycle only when no request waits, which keeps the
  // reservations off its path.
  logic claim_go;
  logic visit_go;
  logic check_go;
  logic seed_go;
  logic v_go;
  logic scan_go;

  assign claim_go = claim_valid && record_slot_available && !block;
  assign visit_go = visit_valid && !claim_valid && record_slot_available && !block;
  assign check_go = check_valid && claim_slot_available && !block;
  assign seed_go = seed_request && !claim_valid && !visit_valid && record_slot_available && !block;
  assign v_go = claim_go || visit_go || seed_go;
  assign scan_go = scan_request && !visit_valid && !check_valid && !claim_valid && !seed_request && !block;

  assign visit_take = visit_go;
  assign check_take = check_go;
  assign claim_take = claim_go;
  assign seed_take = seed_go;
  assign scan_take = scan_go;
  assign record_reserve = v_go;
  assign claim_reserve = check_go;

  // V OPERATION SELECT
  logic [LOCAL_W-1:0]  v_local;
  logic [VERTEX_W-1:0] v_second;

  // The valids select, which keeps the reservations off the address path.
  // They agree with the go signals in every cycle that V issues.
  always_comb begin
    if (claim_valid) begin
      v_local = claim_data[CLAIM_IN_U_LSB +: LOCAL_W];
      v_second = claim_data[CLAIM_IN_PARENT_LSB +: VERTEX_W];
    end else if (visit_valid) begin
      v_local = visit_target;
      v_second = visit_parent;
    end else begin
      v_local = seed_arg[BANK_W +: LOCAL_W];
      v_second = seed_arg;
    end
  end

  // V ISSUE REGISTERS
  logic                    v_read_q;
  logic                    v_op_q;
  logic [WORD_INDEX_W-1:0] v_word_q;
  logic [5:0]              v_bit_q;
  logic [VERTEX_W-1:0]     v_parent_q;
  logic                    v_seed_q;
  logic                    v_clk;

  clock_gate u_v_gate (
    .clk        (clk),
    .enable     (v_go || scan_go),
    .test_enable(scan_en),
    .gated_clk  (v_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_read_q <= 1'b0;
      v_op_q <= 1'b0;
    end else begin
      v_read_q <= v_go || scan_go;
      v_op_q <= v_go;
    end
  end

  always_ff @(posedge v_clk) begin
    v_word_q <= v_go ? v_local[LOCAL_W-1 -: WORD_INDEX_W] : scan_word;
    v_bit_q <= v_local[5:0];
    v_parent_q <= v_second;
    v_seed_q <= seed_go;
  end

  // F ISSUE REGISTERS
  logic                    f_read_q;
  logic                    f_op_q;
  logic [WORD_INDEX_W-1:0] f_word_q;
  logic [5:0]              f_bit_q;
  logic [SHARD_W-1:0]      f_u_q;
  logic                    f_clk;

  clock_gate u_f_gate (
    .clk        (clk),
    .enable     (check_go || scan_go),
    .test_enable(scan_en),
    .gated_clk  (f_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_read_q <= 1'b0;
      f_op_q <= 1'b0;
    end else begin
      f_read_q <= check_go || scan_go;
      f_op_q <= check_go;
    end
  end

  always_ff @(posedge f_clk) begin
    f_word_q <= check_go ? check_target[LOCAL_W-1 -: WORD_INDEX_W] : scan_word;
    f_bit_q <= check_target[5:0];
    f_u_q <= check_u;
  end

  assign v_read = v_read_q;
  assign v_word = v_word_q;
  assign v_op = v_op_q;
  assign v_bit = v_bit_q;
  assign v_parent = v_parent_q;
  assign v_seed = v_seed_q;
  assign f_read = f_read_q;
  assign f_word = f_word_q;
  assign f_op = f_op_q;
  assign f_bit = f_bit_q;
  assign f_u = f_u_q;

endmodule
