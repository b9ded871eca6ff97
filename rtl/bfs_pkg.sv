// Shared widths, field positions and command codes of the BFS tile.
package bfs_pkg;

  // VERTEX IDS
  localparam int VERTEX_W = 23;          // tile [22:17], shard index [16:0]
  localparam int SHARD_W = 17;
  localparam int TILE_W = 6;
  localparam int BANK_W = 3;             // shard index [2:0]
  localparam int LOCAL_W = 14;           // shard index [16:3]
  localparam int DEPTH_W = 16;
  localparam int BANKS = 8;
  localparam int LANES = 8;

  // BITMAP WORDS
  localparam int WORD_W = 64;            // one bitmap word of a bank
  localparam int WORD_INDEX_W = 8;       // local index [13:6]

  // PROBE, bank input (prb_data)
  localparam int PROBE_W = 38;
  localparam int PROBE_KIND = 37;        // 0 VISIT, 1 CHECK
  localparam int PROBE_TARGET_LSB = 23;  // local index of the target [36:23]
  localparam int PROBE_SECOND_LSB = 0;   // parent (VISIT) or unvisited vertex (CHECK) [22:0]
  localparam logic KIND_VISIT = 1'b0;
  localparam logic KIND_CHECK = 1'b1;

  // SLOT, streamer to crossbar
  localparam int SLOT_W = 41;
  localparam int SLOT_KIND = 40;
  localparam int SLOT_NEIGHBOR_LSB = 23;  // shard index of the neighbor [39:23]
  localparam int SLOT_SECOND_LSB = 0;     // source vertex [22:0]

  // SEGMENT DESCRIPTORS, offset fetcher to streamer
  localparam int LOCAL_SEGMENT_W = 45;
  localparam int REMOTE_SEGMENT_W = 37;

  // CLAIM, bank output (clm_out_data): the unvisited vertex and the frontier vertex that claims it
  localparam int CLAIM_OUT_W = 31;
  localparam int CLAIM_OUT_U_LSB = 14;   // shard index of u [30:14]
  localparam int CLAIM_OUT_V_LSB = 0;    // local index of v [13:0]

  // CLAIM, bank input (clm_in_data): VISIT(u, parent)
  localparam int CLAIM_IN_W = 37;
  localparam int CLAIM_IN_U_LSB = 23;    // local index of u [36:23]
  localparam int CLAIM_IN_PARENT_LSB = 0;

  // BANK RECORD (rcd_data)
  localparam int BANK_RECORD_W = 53;
  localparam int BANK_RECORD_DEPTH_LSB = 37;   // [52:37]
  localparam int BANK_RECORD_PARENT_LSB = 14;  // [36:14]
  localparam int BANK_RECORD_VERTEX_LSB = 0;   // local index [13:0]

  // TILE RECORD AND REMOTE MESSAGE (64 bits)
  localparam int MSG_VERTEX_LSB = 0;     // [22:0]
  localparam int MSG_PARENT_LSB = 23;    // [45:23]
  localparam int MSG_DEPTH_LSB = 46;     // [61:46]
  localparam int RECORD_VALID = 62;      // records only; remote messages keep it zero

  // SCANNED WORD (wrk_data)
  localparam int WORK_W = 136;
  localparam int WORK_INDEX_LSB = 128;   // [135:128]
  localparam int WORK_FRONTIER_LSB = 64; // F word [127:64]
  localparam int WORK_UNVISITED_LSB = 0; // inverted V word [63:0]

  // BANK COMMANDS (ctl_cmd)
  localparam int CMD_W = 3;
  localparam logic [CMD_W-1:0] CMD_NONE = 3'd0;
  localparam logic [CMD_W-1:0] CMD_CLEAR = 3'd1;
  localparam logic [CMD_W-1:0] CMD_SEED = 3'd2;
  localparam logic [CMD_W-1:0] CMD_SWAP = 3'd3;
  localparam logic [CMD_W-1:0] CMD_SCAN = 3'd4;

  // PAGE REQUEST (page_req_data)
  localparam int REQ_ADDR_LSB = 0;       // beat address, byte address [36:5]
  localparam int REQ_ADDR_W = 32;
  localparam int REQ_BEATS_LSB = 32;     // beat count minus one [37:32]
  localparam int REQ_BEATS_W = 6;

  // EMPTY SLOT: any of bits [31:23] set
  function automatic logic slot_empty(input logic [31:0] slot);
    return |slot[31:23];
  endfunction

endpackage
