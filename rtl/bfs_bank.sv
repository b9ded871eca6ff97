// One bank of the tile: visited, next-frontier and frontier bitmaps of 16,384 vertices.
module bfs_bank
  import bfs_pkg::*;
#(
  parameter int PENDING_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // PROBES IN
  input  logic                     prb_valid,
  input  logic [PROBE_W-1:0]       prb_data,
  output logic                     prb_credit,

  // CLAIMS IN AND OUT
  input  logic                     clm_in_valid,
  output logic                     clm_in_ready,
  input  logic [CLAIM_IN_W-1:0]    clm_in_data,
  output logic                     clm_out_valid,
  input  logic                     clm_out_ready,
  output logic [CLAIM_OUT_W-1:0]   clm_out_data,

  // RECORDS OUT
  output logic                     rcd_valid,
  output logic [BANK_RECORD_W-1:0] rcd_data,
  input  logic                     rcd_credit,

  // SCANNED WORDS OUT
  output logic                     wrk_valid,
  output logic [WORK_W-1:0]        wrk_data,
  input  logic                     wrk_credit,

  // COMMANDS
  input  logic                     ctl_cmd_valid,
  input  logic [CMD_W-1:0]         ctl_cmd,
  input  logic [VERTEX_W-1:0]      ctl_arg,
  input  logic [DEPTH_W-1:0]       ctl_depth,

  // STATUS
  output logic                     sts_idle,
  output logic                     sts_done,
  output logic [LOCAL_W:0]         sts_found,

  // SCAN
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  // INPUTS
  logic                  visit_valid;
  logic [LOCAL_W-1:0]    visit_target;
  logic [VERTEX_W-1:0]   visit_parent;
  logic                  visit_take;
  logic                  check_valid;
  logic [LOCAL_W-1:0]    check_target;
  logic [SHARD_W-1:0]    check_u;
  logic                  check_take;
  logic                  claim_valid;
  logic [CLAIM_IN_W-1:0] claim_data;
  logic                  claim_take;
  logic                  input_empty;

  bank_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .prb_valid   (prb_valid),
    .prb_data    (prb_data),
    .prb_credit  (prb_credit),
    .clm_in_valid(clm_in_valid),
    .clm_in_ready(clm_in_ready),
    .clm_in_data (clm_in_data),
    .visit_valid (visit_valid),
    .visit_target(visit_target),
    .visit_parent(visit_parent),
    .visit_take  (visit_take),
    .check_valid (check_valid),
    .check_target(check_target),
    .check_u     (check_u),
    .check_take  (check_take),
    .claim_valid (claim_valid),
    .claim_data  (claim_data),
    .claim_take  (claim_take),
    .empty       (input_empty)
  );

  // ISSUE
  logic                    seed_request;
  logic [VERTEX_W-1:0]     seed_arg;
  logic                    seed_take;
  logic                    scan_request;
  logic [WORD_INDEX_W-1:0] scan_word;
  logic                    scan_take;
  logic                    block;
  logic                    record_slot_available;
  logic                    record_reserve;
  logic                    claim_slot_available;
  logic                    claim_reserve;
  logic                    v_read;
  logic [WORD_INDEX_W-1:0] v_word;
  logic                    v_op;
  logic [5:0]              v_bit;
  logic [VERTEX_W-1:0]     v_parent;
  logic                    v_seed;
  logic                    f_read;
  logic [WORD_INDEX_W-1:0] f_word;
  logic                    f_op;
  logic [5:0]              f_bit;
  logic [SHARD_W-1:0]      f_u;

  bank_issue u_issue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .visit_valid          (visit_valid),
    .visit_target         (visit_target),
    .visit_parent         (visit_parent),
    .visit_take           (visit_take),
    .check_valid          (check_valid),
    .check_target         (check_target),
    .check_u              (check_u),
    .check_take           (check_take),
    .claim_valid          (claim_valid),
    .claim_data           (claim_data),
    .claim_take           (claim_take),
    .seed_request         (seed_request),
    .seed_arg             (seed_arg),
    .seed_take            (seed_take),
    .scan_request         (scan_request),
    .scan_word            (scan_word),
    .scan_take            (scan_take),
    .block                (block),
    .record_slot_available(record_slot_available),
    .record_reserve       (record_reserve),
    .claim_slot_available (claim_slot_available),
    .claim_reserve        (claim_reserve),
    .v_read               (v_read),
    .v_word               (v_word),
    .v_op                 (v_op),
    .v_bit                (v_bit),
    .v_parent             (v_parent),
    .v_seed               (v_seed),
    .f_read               (f_read),
    .f_word               (f_word),
    .f_op                 (f_op),
    .f_bit                (f_bit),
    .f_u                  (f_u)
  );

  // BITMAPS
  logic [WORD_W-1:0]       v_data;
  logic [WORD_W-1:0]       f_data;
  logic                    writeback_valid;
  logic [WORD_INDEX_W-1:0] writeback_word;
  logic [WORD_W-1:0]       writeback_mask;
  logic                    clear_write;
  logic                    swap_read;
  logic [WORD_INDEX_W-1:0] sequence_word;

  bank_bitmaps u_bitmaps (
    .clk            (clk),
    .rst_n          (rst_n),
    .v_read         (v_read),
    .v_word         (v_word),
    .v_data         (v_data),
    .f_read         (f_read),
    .f_word         (f_word),
    .f_data         (f_data),
    .writeback_valid(writeback_valid),
    .writeback_word (writeback_word),
    .writeback_mask (writeback_mask),
    .clear_write    (clear_write),
    .swap_read      (swap_read),
    .sequence_word  (sequence_word)
  );

  // READ AND DECIDE
  logic [DEPTH_W-1:0]       depth;
  logic                     decide_visit;
  logic [WORD_INDEX_W-1:0]  decide_word;
  logic [5:0]               decide_bit;
  logic                     decide_read_bit;
  logic                     decide_seed;
  logic [BANK_RECORD_W-1:0] decide_record;
  logic                     decide_check;
  logic                     decide_hit;
  logic [CLAIM_OUT_W-1:0]   decide_claim;
  logic                     pipeline_empty;

  bank_pipeline u_pipeline (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .v_read         (v_read),
    .v_op           (v_op),
    .v_word         (v_word),
    .v_bit          (v_bit),
    .v_parent       (v_parent),
    .v_seed         (v_seed),
    .f_read         (f_read),
    .f_op           (f_op),
    .f_word         (f_word),
    .f_bit          (f_bit),
    .f_u            (f_u),
    .v_data         (v_data),
    .f_data         (f_data),
    .depth          (depth),
    .decide_visit   (decide_visit),
    .decide_word    (decide_word),
    .decide_bit     (decide_bit),
    .decide_read_bit(decide_read_bit),
    .decide_seed    (decide_seed),
    .decide_record  (decide_record),
    .decide_check   (decide_check),
    .decide_hit     (decide_hit),
    .decide_claim   (decide_claim),
    .empty          (pipeline_empty)
  );

  // PENDING TABLE
  logic clear_table;
  logic new_vertex;
  logic table_empty;

  bank_pending_table #(
    .DEPTH(PENDING_DEPTH)
  ) u_pending (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear_table),
    .decide_visit   (decide_visit),
    .decide_word    (decide_word),
    .decide_bit     (decide_bit),
    .decide_read_bit(decide_read_bit),
    .new_vertex     (new_vertex),
    .writeback_valid(writeback_valid),
    .writeback_word (writeback_word),
    .writeback_mask (writeback_mask),
    .empty          (table_empty)
  );

  // RECORDS
  logic record_empty;

  bank_record_fifo u_records (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (record_reserve),
    .slot_available(record_slot_available),
    .decide_visit  (decide_visit),
    .push          (new_vertex),
    .push_data     (decide_record),
    .rcd_valid     (rcd_valid),
    .rcd_data      (rcd_data),
    .rcd_credit    (rcd_credit),
    .empty         (record_empty)
  );

  // CLAIMS OUT
  logic claim_empty;

  bank_claim_queue u_claims (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (claim_reserve),
    .slot_available(claim_slot_available),
    .decide_check  (decide_check),
    .hit           (decide_hit),
    .push_data     (decide_claim),
    .clm_out_valid (clm_out_valid),
    .clm_out_ready (clm_out_ready),
    .clm_out_data  (clm_out_data),
    .empty         (claim_empty)
  );

  // SCANNER
  logic scan_start;
  logic scan_done;
  logic scanner_busy;

  bank_scanner u_scanner (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (scan_start),
    .scan_request(scan_request),
    .scan_word   (scan_word),
    .scan_take   (scan_take),
    .v_data      (v_data),
    .f_data      (f_data),
    .wrk_valid   (wrk_valid),
    .wrk_data    (wrk_data),
    .wrk_credit  (wrk_credit),
    .done        (scan_done),
    .busy        (scanner_busy)
  );

  // COMMANDS AND STATUS
  logic input_arriving;

  assign input_arriving = prb_valid || (clm_in_valid && clm_in_ready) || ctl_cmd_valid;

  bank_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_cmd_valid (ctl_cmd_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_arg       (ctl_arg),
    .ctl_depth     (ctl_depth),
    .pipeline_empty(pipeline_empty),
    .table_empty   (table_empty),
    .input_empty   (input_empty),
    .record_empty  (record_empty),
    .claim_empty   (claim_empty),
    .scanner_busy  (scanner_busy),
    .input_arriving(input_arriving),
    .seed_take     (seed_take),
    .seed_decided  (decide_visit && decide_seed),
    .new_vertex    (new_vertex),
    .scan_done     (scan_done),
    .seed_request  (seed_request),
    .seed_arg      (seed_arg),
    .depth         (depth),
    .block         (block),
    .clear_table   (clear_table),
    .scan_start    (scan_start),
    .clear_write   (clear_write),
    .swap_read     (swap_read),
    .sequence_word (sequence_word),
    .sts_idle      (sts_idle),
    .sts_done      (sts_done),
    .sts_found     (sts_found)
  );

  // SCAN CHAINS
  // The chains are stitched in the layout, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
