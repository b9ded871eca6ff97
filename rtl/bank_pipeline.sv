// Read and decide stage registers of a bank, with the bit selects on the SRAM read data.
module bank_pipeline
  import bfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FROM ISSUE
  input  logic                     v_read,
  input  logic                     v_op,
  input  logic [WORD_INDEX_W-1:0]  v_word,
  input  logic [5:0]               v_bit,
  input  logic [VERTEX_W-1:0]      v_parent,
  input  logic                     v_seed,
  input  logic                     f_read,
  input  logic                     f_op,
  input  logic [WORD_INDEX_W-1:0]  f_word,
  input  logic [5:0]               f_bit,
  input  logic [SHARD_W-1:0]       f_u,

  // SRAM READ DATA
  input  logic [WORD_W-1:0]        v_data,
  input  logic [WORD_W-1:0]        f_data,

  input  logic [DEPTH_W-1:0]       depth,

  // DECIDE STAGE
  output logic                     decide_visit,
  output logic [WORD_INDEX_W-1:0]  decide_word,
  output logic [5:0]               decide_bit,
  output logic                     decide_read_bit,
  output logic                     decide_seed,
  output logic [BANK_RECORD_W-1:0] decide_record,
  output logic                     decide_check,
  output logic                     decide_hit,
  output logic [CLAIM_OUT_W-1:0]   decide_claim,

  output logic                     empty
);

  // READ STAGE
  logic                    read_visit_q;
  logic [LOCAL_W-1:0]      read_visit_local_q;
  logic [VERTEX_W-1:0]     read_parent_q;
  logic                    read_seed_q;
  logic                    read_check_q;
  logic [LOCAL_W-1:0]      read_check_local_q;
  logic [SHARD_W-1:0]      read_u_q;
  logic                    read_visit_clk;
  logic                    read_check_clk;

  clock_gate u_read_visit_gate (
    .clk        (clk),
    .enable     (v_op),
    .test_enable(scan_en),
    .gated_clk  (read_visit_clk)
  );

  clock_gate u_read_check_gate (
    .clk        (clk),
    .enable     (f_op),
    .test_enable(scan_en),
    .gated_clk  (read_check_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_visit_q <= 1'b0;
      read_check_q <= 1'b0;
    end else begin
      read_visit_q <= v_op;
      read_check_q <= f_op;
    end
  end

  always_ff @(posedge read_visit_clk) begin
    read_visit_local_q <= {v_word, v_bit};
    read_parent_q <= v_parent;
    read_seed_q <= v_seed;
  end

  always_ff @(posedge read_check_clk) begin
    read_check_local_q <= {f_word, f_bit};
    read_u_q <= f_u;
  end

  // DECIDE STAGE
  // Only the probed bit of each read word is registered, because decide
  // needs no other bit of it.
  logic                    decide_visit_q;
  logic [LOCAL_W-1:0]      decide_visit_local_q;
  logic [VERTEX_W-1:0]     decide_parent_q;
  logic                    decide_seed_q;
  logic                    decide_read_bit_q;
  logic                    decide_check_q;
  logic [LOCAL_W-1:0]      decide_check_local_q;
  logic [SHARD_W-1:0]      decide_u_q;
  logic                    decide_hit_q;
  logic                    decide_visit_clk;
  logic                    decide_check_clk;

  clock_gate u_decide_visit_gate (
    .clk        (clk),
    .enable     (read_visit_q),
    .test_enable(scan_en),
    .gated_clk  (decide_visit_clk)
  );

  clock_gate u_decide_check_gate (
    .clk        (clk),
    .enable     (read_check_q),
    .test_enable(scan_en),
    .gated_clk  (decide_check_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_visit_q <= 1'b0;
      decide_check_q <= 1'b0;
    end else begin
      decide_visit_q <= read_visit_q;
      decide_check_q <= read_check_q;
    end
  end

  always_ff @(posedge decide_visit_clk) begin
    decide_visit_local_q <= read_visit_local_q;
    decide_parent_q <= read_parent_q;
    decide_seed_q <= read_seed_q;
    decide_read_bit_q <= v_data[read_visit_local_q[5:0]];
  end

  always_ff @(posedge decide_check_clk) begin
    decide_check_local_q <= read_check_local_q;
    decide_u_q <= read_u_q;
    decide_hit_q <= f_data[read_check_local_q[5:0]];
  end

  // DECIDE OUTPUTS
  logic [DEPTH_W-1:0] record_depth;

  assign record_depth = decide_seed_q ? '0 : depth;

  assign decide_visit = decide_visit_q;
  assign decide_word = decide_visit_local_q[LOCAL_W-1 -: WORD_INDEX_W];
  assign decide_bit = decide_visit_local_q[5:0];
  assign decide_read_bit = decide_read_bit_q;
  assign decide_seed = decide_seed_q;

  always_comb begin
    decide_record = '0;
    decide_record[BANK_RECORD_DEPTH_LSB +: DEPTH_W] = record_depth;
    decide_record[BANK_RECORD_PARENT_LSB +: VERTEX_W] = decide_parent_q;
    decide_record[BANK_RECORD_VERTEX_LSB +: LOCAL_W] = decide_visit_local_q;
  end

  assign decide_check = decide_check_q;
  assign decide_hit = decide_hit_q;

  always_comb begin
    decide_claim = '0;
    decide_claim[CLAIM_OUT_U_LSB +: SHARD_W] = decide_u_q;
    decide_claim[CLAIM_OUT_V_LSB +: LOCAL_W] = decide_check_local_q;
  end

  assign empty = !v_read && !f_read && !read_visit_q && !read_check_q && !decide_visit_q && !decide_check_q;

endmodule
