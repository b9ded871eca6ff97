// One bank of the tile: visited, next-frontier and frontier bitmaps of 16,384 vertices.
module bfs_bank
  import bfs_pkg::*;
#(
  parameter int PENDING_DEPTH = 8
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

endmodule
