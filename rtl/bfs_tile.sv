// BFS tile: eight banks on a spine with the crossbar, page streamer and control.
module bfs_tile
  import bfs_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // EDGE-PAGE REQUEST
  output logic         page_req_valid,
  input  logic         page_req_ready,
  output logic [63:0]  page_req_data,

  // EDGE-PAGE RESPONSE
  input  logic         page_rsp_valid,
  output logic         page_rsp_ready,
  input  logic [255:0] page_rsp_data,
  input  logic         page_rsp_last,

  // RECORD WRITE
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,

  // REMOTE IN
  input  logic         rin_valid,
  output logic         rin_ready,
  input  logic [63:0]  rin_data,

  // REMOTE OUT
  output logic         rout_valid,
  input  logic         rout_ready,
  output logic [63:0]  rout_data,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // BANK PORTS
  logic [BANKS-1:0]                     bank_prb_valid;
  logic [BANKS-1:0][PROBE_W-1:0]        bank_prb_data;
  logic [BANKS-1:0]                     bank_prb_credit;
  logic [BANKS-1:0]                     bank_clm_in_valid;
  logic [BANKS-1:0]                     bank_clm_in_ready;
  logic [BANKS-1:0][CLAIM_IN_W-1:0]     bank_clm_in_data;
  logic [BANKS-1:0]                     bank_clm_out_valid;
  logic [BANKS-1:0]                     bank_clm_out_ready;
  logic [BANKS-1:0][CLAIM_OUT_W-1:0]    bank_clm_out_data;
  logic [BANKS-1:0]                     bank_rcd_valid;
  logic [BANKS-1:0][BANK_RECORD_W-1:0]  bank_rcd_data;
  logic [BANKS-1:0]                     bank_rcd_credit;
  logic [BANKS-1:0]                     bank_wrk_valid;
  logic [BANKS-1:0][WORK_W-1:0]         bank_wrk_data;
  logic [BANKS-1:0]                     bank_wrk_credit;
  logic [BANKS-1:0]                     bank_command_valid;
  logic [CMD_W-1:0]                     bank_command;
  logic [VERTEX_W-1:0]                  bank_argument;
  logic [DEPTH_W-1:0]                   bank_depth;
  logic [BANKS-1:0]                     bank_idle;
  logic [BANKS-1:0]                     bank_done;
  logic [BANKS-1:0][LOCAL_W:0]          bank_found;
  logic [BANKS-1:0][3:0]                bank_scan_out;

  // REGISTER ACCESS ACROSS THE CLOCKS
  logic                                 request_toggle;
  logic                                 slave_rst_n;
  logic                                 request_write;
  logic [9:0]                           request_address;
  logic [31:0]                          request_data;
  logic [3:0]                           request_strobe;
  logic                                 acknowledge_toggle;
  logic [31:0]                          response_data;
  logic                                 response_error;

  // CONFIGURATION
  logic [TILE_W-1:0]                    tile_id;
  logic [VERTEX_W-1:0]                  root;
  logic [15:0]                          alpha;
  logic [15:0]                          beta;
  logic [1:0]                           direction_control;
  logic [17:0]                          vertex_count;
  logic [31:0]                          local_edges;
  logic [31:0]                          remote_edges;
  logic [31:0]                          out_head_base;
  logic [31:0]                          out_offset_base;
  logic [31:0]                          out_edge_base;
  logic [31:0]                          in_head_base;
  logic [31:0]                          in_offset_base;
  logic [31:0]                          in_edge_base;
  logic [31:0]                          remote_offset_base;
  logic [31:0]                          remote_edge_base;
  logic                                 sizes_written;

  // COMMANDS, STATUS AND COUNTERS
  logic                                 command_valid;
  logic [2:0]                           command;
  logic                                 command_refused;
  logic                                 level_write;
  logic [DEPTH_W-1:0]                   level_write_data;
  logic                                 busy;
  logic                                 drained;
  logic [9:0]                           status;
  logic [DEPTH_W-1:0]                   level;
  logic [17:0]                          found;
  logic [17:0]                          visited;
  logic [31:0]                          level_cycles;
  logic [31:0]                          probes;
  logic [31:0]                          remote_sent;
  logic [31:0]                          remote_received;

  // DIRECTION ESTIMATE
  logic                                 next_bottom_up;
  logic                                 estimate_start;
  logic [17:0]                          estimate_found;
  logic                                 estimate_level_ran;
  logic                                 estimate_ran_bottom_up;
  logic                                 estimate_done;
  logic                                 search_clear;
  logic [31:0]                          degree_sum;

  // LEVEL CONTROL
  logic                                 level_start;
  logic                                 level_bottom_up;
  logic                                 level_running;
  logic [DEPTH_W-1:0]                   level_depth;
  logic                                 swap_hold;
  logic                                 drain;
  logic                                 stream_drain;
  logic                                 record_flush;
  logic                                 clear_counts;

  // UNIT STATUS
  logic                                 work_empty;
  logic                                 fetch_done;
  logic                                 fetch_empty;
  logic                                 requests_idle;
  logic                                 requests_drained;
  logic                                 stream_done;
  logic                                 stream_drained;
  logic                                 stream_empty;
  logic                                 feeder_empty;
  logic                                 crossbar_empty;
  logic                                 record_empty;
  logic                                 remote_in_empty;
  logic                                 remote_in_pending;
  logic                                 remote_out_empty;
  logic                                 remote_error;
  logic [3:0]                           probes_issued;

  // LISTS
  logic                                 local_valid;
  logic                                 local_ready;
  logic [11:0]                          local_window;
  logic [31:0]                          local_mask;
  logic                                 local_last;
  logic                                 remote_valid;
  logic                                 remote_ready;
  logic [11:0]                          remote_window;
  logic [31:0]                          remote_mask;
  logic                                 remote_last;

  // PAGE AND OFFSET REQUESTS
  logic                                 local_request_push;
  logic                                 local_request_full;
  logic [REQ_ADDR_W-1:0]                local_request_address;
  logic [REQ_BEATS_W-1:0]               local_request_beats;
  logic                                 remote_request_push;
  logic                                 remote_request_full;
  logic [REQ_ADDR_W-1:0]                remote_request_address;
  logic [REQ_BEATS_W-1:0]               remote_request_beats;
  logic                                 offset_request_push;
  logic                                 offset_request_full;
  logic [REQ_ADDR_W-1:0]                offset_request_address;
  logic [REQ_BEATS_W-1:0]               offset_request_beats;

  // PAGE BEATS
  logic                                 fill_valid;
  logic                                 fill_remote;
  logic                                 offset_fill_valid;
  logic [255:0]                         fill_data;
  logic                                 local_free;
  logic                                 remote_free;
  logic                                 offset_free;

  // SEGMENTS AND CLAIMS
  logic                                 local_segment_push;
  logic                                 local_segment_full;
  logic [LOCAL_SEGMENT_W-1:0]           local_segment;
  logic                                 remote_segment_push;
  logic                                 remote_segment_full;
  logic [REMOTE_SEGMENT_W-1:0]          remote_segment;
  logic                                 heads_done;
  logic [31:0]                          claim_mask;
  logic                                 claim_release;
  logic [BANKS-1:0]                     claimed_valid;
  logic [BANKS-1:0][SHARD_W-1:0]        claimed_vertex;

  // SLOTS, LANES AND VISITS
  logic                                 es_valid;
  logic                                 es_ready;
  logic [LANES-1:0]                     es_slot_valid;
  logic [LANES-1:0][SLOT_W-1:0]         es_slot;
  logic                                 beat_valid;
  logic                                 beat_ready;
  logic [LANES-1:0]                     lane_valid;
  logic [LANES-1:0][SLOT_W-1:0]         lane_slot;
  logic [LANES-1:0][BANKS-1:0]          lane_bank;
  logic                                 visit_valid;
  logic                                 visit_ready;
  logic [SHARD_W-1:0]                   visit_target;
  logic [VERTEX_W-1:0]                  visit_parent;
  logic                                 message_valid;
  logic                                 message_ready;
  logic [63:0]                          message_data;

  // RESETS
  logic [11:0]                          core_rst_n;          // rst_n one clk edge later, a copy for each unit
  logic                                 bank_rst_n;          // the same, for the banks
  logic                                 core_page_req_valid;
  logic                                 core_page_rsp_ready;
  logic                                 core_rec_valid;
  logic                                 core_rin_ready;
  logic                                 core_rout_valid;

  // RESET COPIES
  // rst_n comes late in the cycle and would reach every register through one tree, so the logic and the banks
  // take registered copies. The units gate their port readies and valids with their own copy, never with the
  // port, so those drop after the first edge of rst_n and stay low until the logic behind them has left reset.
  always_ff @(posedge clk) begin
    core_rst_n <= {12{rst_n}};
    bank_rst_n <= rst_n;
  end

  assign page_req_valid = core_page_req_valid;
  assign page_rsp_ready = core_page_rsp_ready;
  assign rec_valid = core_rec_valid;
  assign rin_ready = core_rin_ready;
  assign rout_valid = core_rout_valid;

  // SCAN
  // Bank chains run from scan_in[4b+3:4b] to scan_out[4b+3:4b] through bank b. The top's own four chains,
  // on bits 35:32, are stitched in layout, so those outputs are tied low here.
  assign scan_out = {4'b0000, bank_scan_out[7], bank_scan_out[6], bank_scan_out[5], bank_scan_out[4],
                     bank_scan_out[3], bank_scan_out[2], bank_scan_out[1], bank_scan_out[0]};

  // REGISTER PORT
  axi_regs u_axi_regs (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .rst_n             (rst_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data     (response_data),
    .response_error    (response_error),
    .slave_rst_n       (slave_rst_n)
  );

  axi_regs_file u_axi_regs_file (
    .clk               (clk),
    .rst_n             (core_rst_n[0]),
    .slave_rst_n       (slave_rst_n),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data     (response_data),
    .response_error    (response_error),
    .tile_id           (tile_id),
    .root              (root),
    .alpha             (alpha),
    .beta              (beta),
    .direction_control (direction_control),
    .vertex_count      (vertex_count),
    .local_edges       (local_edges),
    .remote_edges      (remote_edges),
    .out_head_base     (out_head_base),
    .out_offset_base   (out_offset_base),
    .out_edge_base     (out_edge_base),
    .in_head_base      (in_head_base),
    .in_offset_base    (in_offset_base),
    .in_edge_base      (in_edge_base),
    .remote_offset_base(remote_offset_base),
    .remote_edge_base  (remote_edge_base),
    .sizes_written     (sizes_written),
    .command_valid     (command_valid),
    .command           (command),
    .command_refused   (command_refused),
    .level_write       (level_write),
    .level_write_data  (level_write_data),
    .busy              (busy),
    .drained           (drained),
    .status            (status),
    .level             (level),
    .remote_sent       (remote_sent),
    .remote_received   (remote_received),
    .found             (found),
    .visited           (visited),
    .level_cycles      (level_cycles),
    .probes            (probes)
  );

  // CONTROL
  tile_ctrl u_tile_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n[1]),
    .command_valid         (command_valid),
    .command               (command),
    .command_refused       (command_refused),
    .level_write           (level_write),
    .level_write_data      (level_write_data),
    .tile_id               (tile_id),
    .root                  (root),
    .busy                  (busy),
    .drained               (drained),
    .status                (status),
    .level                 (level),
    .found                 (found),
    .visited               (visited),
    .level_cycles          (level_cycles),
    .probes                (probes),
    .bank_command_valid    (bank_command_valid),
    .bank_command          (bank_command),
    .bank_argument         (bank_argument),
    .bank_depth            (bank_depth),
    .bank_idle             (bank_idle),
    .bank_done             (bank_done),
    .bank_found            (bank_found),
    .next_bottom_up        (next_bottom_up),
    .estimate_start        (estimate_start),
    .estimate_found        (estimate_found),
    .estimate_level_ran    (estimate_level_ran),
    .estimate_ran_bottom_up(estimate_ran_bottom_up),
    .estimate_done         (estimate_done),
    .search_clear          (search_clear),
    .level_start           (level_start),
    .level_bottom_up       (level_bottom_up),
    .level_running         (level_running),
    .level_depth           (level_depth),
    .swap_hold             (swap_hold),
    .drain                 (drain),
    .stream_drain          (stream_drain),
    .record_flush          (record_flush),
    .clear_counts          (clear_counts),
    .streams_done          (stream_done),
    .units_empty           (work_empty && fetch_empty && requests_idle && stream_empty && feeder_empty
                            && crossbar_empty),
    .probes_empty          (feeder_empty && crossbar_empty),
    .remote_in_empty       (remote_in_empty),
    .remote_in_pending     (remote_in_pending),
    .remote_out_empty      (remote_out_empty),
    .record_empty          (record_empty),
    .drain_done            (requests_drained && stream_drained),
    .outputs_open          (core_page_req_valid || core_rec_valid || core_rout_valid),
    .remote_error          (remote_error),
    .probe_count           (probes_issued)
  );

  density_est u_density_est (
    .clk              (clk),
    .rst_n            (core_rst_n[2]),
    .local_edges      (local_edges),
    .vertex_count     (vertex_count),
    .alpha            (alpha),
    .beta             (beta),
    .direction_control(direction_control),
    .sizes_written    (sizes_written),
    .clear            (search_clear),
    .estimate_start   (estimate_start),
    .found            (estimate_found),
    .level_ran        (estimate_level_ran),
    .ran_bottom_up    (estimate_ran_bottom_up),
    .degree_sum       (degree_sum),
    .estimate_done    (estimate_done),
    .bottom_up        (next_bottom_up)
  );

  // FRONT END
  work_queue u_work_queue (
    .clk            (clk),
    .rst_n          (core_rst_n[3]),
    .scan_en        (scan_en),
    .level_start    (level_start),
    .level_bottom_up(level_bottom_up),
    .drain          (stream_drain),
    .vertex_count   (vertex_count),
    .remote_none    (remote_edges == '0),
    .wrk_valid      (bank_wrk_valid),
    .wrk_data       (bank_wrk_data),
    .wrk_credit     (bank_wrk_credit),
    .local_valid    (local_valid),
    .local_ready    (local_ready),
    .local_window   (local_window),
    .local_mask     (local_mask),
    .local_last     (local_last),
    .remote_valid   (remote_valid),
    .remote_ready   (remote_ready),
    .remote_window  (remote_window),
    .remote_mask    (remote_mask),
    .remote_last    (remote_last),
    .empty          (work_empty)
  );

  offset_fetch u_offset_fetch (
    .clk                   (clk),
    .rst_n                 (core_rst_n[4]),
    .scan_en               (scan_en),
    .level_start           (level_start),
    .level_bottom_up       (level_bottom_up),
    .drain                 (stream_drain),
    .out_head_base         (out_head_base),
    .out_offset_base       (out_offset_base),
    .out_edge_base         (out_edge_base),
    .in_head_base          (in_head_base),
    .in_offset_base        (in_offset_base),
    .in_edge_base          (in_edge_base),
    .remote_offset_base    (remote_offset_base),
    .remote_edge_base      (remote_edge_base),
    .local_valid           (local_valid),
    .local_ready           (local_ready),
    .local_window          (local_window),
    .local_mask            (local_mask),
    .local_last            (local_last),
    .remote_valid          (remote_valid),
    .remote_ready          (remote_ready),
    .remote_window         (remote_window),
    .remote_mask           (remote_mask),
    .remote_last           (remote_last),
    .local_request_push    (local_request_push),
    .local_request_full    (local_request_full),
    .local_request_address (local_request_address),
    .local_request_beats   (local_request_beats),
    .remote_request_push   (remote_request_push),
    .remote_request_full   (remote_request_full),
    .remote_request_address(remote_request_address),
    .remote_request_beats  (remote_request_beats),
    .offset_request_push   (offset_request_push),
    .offset_request_full   (offset_request_full),
    .offset_request_address(offset_request_address),
    .offset_request_beats  (offset_request_beats),
    .offset_fill_valid     (offset_fill_valid),
    .fill_data             (fill_data),
    .offset_free           (offset_free),
    .local_segment_push    (local_segment_push),
    .local_segment_full    (local_segment_full),
    .local_segment         (local_segment),
    .remote_segment_push   (remote_segment_push),
    .remote_segment_full   (remote_segment_full),
    .remote_segment        (remote_segment),
    .heads_done            (heads_done),
    .claim_mask            (claim_mask),
    .claim_release         (claim_release),
    .fetch_done            (fetch_done),
    .degree_sum            (degree_sum),
    .empty                 (fetch_empty)
  );

  page_req u_page_req (
    .clk                   (clk),
    .rst_n                 (core_rst_n[5]),
    .scan_en               (scan_en),
    .level_start           (level_start),
    .drain                 (stream_drain),
    .local_request_push    (local_request_push),
    .local_request_full    (local_request_full),
    .local_request_address (local_request_address),
    .local_request_beats   (local_request_beats),
    .remote_request_push   (remote_request_push),
    .remote_request_full   (remote_request_full),
    .remote_request_address(remote_request_address),
    .remote_request_beats  (remote_request_beats),
    .offset_request_push   (offset_request_push),
    .offset_request_full   (offset_request_full),
    .offset_request_address(offset_request_address),
    .offset_request_beats  (offset_request_beats),
    .page_req_valid        (core_page_req_valid),
    .page_req_ready        (page_req_ready),
    .page_req_data         (page_req_data),
    .page_rsp_valid        (page_rsp_valid),
    .page_rsp_ready        (core_page_rsp_ready),
    .page_rsp_data         (page_rsp_data),
    .page_rsp_last         (page_rsp_last),
    .fill_valid            (fill_valid),
    .fill_remote           (fill_remote),
    .offset_fill_valid     (offset_fill_valid),
    .fill_data             (fill_data),
    .local_free            (local_free),
    .remote_free           (remote_free),
    .offset_free           (offset_free),
    .idle                  (requests_idle),
    .drain_done            (requests_drained)
  );

  edge_stream u_edge_stream (
    .clk                (clk),
    .rst_n              (core_rst_n[6]),
    .scan_en            (scan_en),
    .level_start        (level_start),
    .level_bottom_up    (level_bottom_up),
    .level_depth        (level_depth),
    .tile_id            (tile_id),
    .drain              (stream_drain),
    .fill_valid         (fill_valid),
    .fill_remote        (fill_remote),
    .fill_data          (fill_data),
    .local_free         (local_free),
    .remote_free        (remote_free),
    .local_segment_push (local_segment_push),
    .local_segment_full (local_segment_full),
    .local_segment      (local_segment),
    .remote_segment_push(remote_segment_push),
    .remote_segment_full(remote_segment_full),
    .remote_segment     (remote_segment),
    .claimed_valid      (claimed_valid),
    .claimed_vertex     (claimed_vertex),
    .heads_done         (heads_done),
    .claim_mask         (claim_mask),
    .claim_release      (claim_release),
    .es_valid           (es_valid),
    .es_ready           (es_ready),
    .es_slot_valid      (es_slot_valid),
    .es_slot            (es_slot),
    .remote_valid       (message_valid),
    .remote_ready       (message_ready),
    .remote_data        (message_data),
    .fetch_done         (fetch_done),
    .requests_idle      (requests_idle),
    .stream_done        (stream_done),
    .drain_done         (stream_drained),
    .empty              (stream_empty)
  );

  // PROBE PATH
  probe_feeder u_probe_feeder (
    .clk          (clk),
    .rst_n        (core_rst_n[7]),
    .scan_en      (scan_en),
    .es_valid     (es_valid),
    .es_ready     (es_ready),
    .es_slot_valid(es_slot_valid),
    .es_slot      (es_slot),
    .visit_valid  (visit_valid),
    .visit_ready  (visit_ready),
    .visit_target (visit_target),
    .visit_parent (visit_parent),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_bank    (lane_bank),
    .empty        (feeder_empty)
  );

  probe_xbar u_probe_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n[8]),
    .scan_en       (scan_en),
    .tile_id       (tile_id),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .lane_valid    (lane_valid),
    .lane_slot     (lane_slot),
    .lane_bank     (lane_bank),
    .prb_valid     (bank_prb_valid),
    .prb_data      (bank_prb_data),
    .prb_credit    (bank_prb_credit),
    .probes_issued (probes_issued),
    .clm_out_valid (bank_clm_out_valid),
    .clm_out_ready (bank_clm_out_ready),
    .clm_out_data  (bank_clm_out_data),
    .clm_in_valid  (bank_clm_in_valid),
    .clm_in_ready  (bank_clm_in_ready),
    .clm_in_data   (bank_clm_in_data),
    .claimed_valid (claimed_valid),
    .claimed_vertex(claimed_vertex),
    .empty         (crossbar_empty)
  );

  // RECORDS
  record_pack u_record_pack (
    .clk       (clk),
    .rst_n     (core_rst_n[9]),
    .scan_en   (scan_en),
    .tile_id   (tile_id),
    .flush     (record_flush),
    .rcd_valid (bank_rcd_valid),
    .rcd_data  (bank_rcd_data),
    .rcd_credit(bank_rcd_credit),
    .rec_valid (core_rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .empty     (record_empty)
  );

  // REMOTE PORTS
  remote_in u_remote_in (
    .clk          (clk),
    .rst_n        (core_rst_n[10]),
    .scan_en      (scan_en),
    .rin_valid    (rin_valid),
    .rin_ready    (core_rin_ready),
    .rin_data     (rin_data),
    .visit_valid  (visit_valid),
    .visit_ready  (visit_ready),
    .visit_target (visit_target),
    .visit_parent (visit_parent),
    .level_running(level_running),
    .level_depth  (level_depth),
    .swap_hold    (swap_hold),
    .drain        (drain),
    .clear_counts (clear_counts),
    .received_count(remote_received),
    .remote_error (remote_error),
    .visit_pending(remote_in_pending),
    .empty        (remote_in_empty)
  );

  remote_out u_remote_out (
    .clk          (clk),
    .rst_n        (core_rst_n[11]),
    .scan_en      (scan_en),
    .message_valid(message_valid),
    .message_ready(message_ready),
    .message_data (message_data),
    .rout_valid   (core_rout_valid),
    .rout_ready   (rout_ready),
    .rout_data    (rout_data),
    .clear_counts (clear_counts),
    .sent_count   (remote_sent),
    .empty        (remote_out_empty)
  );

  // BANKS
  bfs_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .prb_valid    (bank_prb_valid[0]),
    .prb_data     (bank_prb_data[0]),
    .prb_credit   (bank_prb_credit[0]),
    .clm_in_valid (bank_clm_in_valid[0]),
    .clm_in_ready (bank_clm_in_ready[0]),
    .clm_in_data  (bank_clm_in_data[0]),
    .clm_out_valid(bank_clm_out_valid[0]),
    .clm_out_ready(bank_clm_out_ready[0]),
    .clm_out_data (bank_clm_out_data[0]),
    .rcd_valid    (bank_rcd_valid[0]),
    .rcd_data     (bank_rcd_data[0]),
    .rcd_credit   (bank_rcd_credit[0]),
    .wrk_valid    (bank_wrk_valid[0]),
    .wrk_data     (bank_wrk_data[0]),
    .wrk_credit   (bank_wrk_credit[0]),
    .ctl_cmd_valid(bank_command_valid[0]),
    .ctl_cmd      (bank_command),
    .ctl_arg      (bank_argument),
    .ctl_depth    (bank_depth),
    .sts_idle     (bank_idle[0]),
    .sts_done     (bank_done[0]),
    .sts_found    (bank_found[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (bank_scan_out[0])
  );

  bfs_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .prb_valid    (bank_prb_valid[1]),
    .prb_data     (bank_prb_data[1]),
    .prb_credit   (bank_prb_credit[1]),
    .clm_in_valid (bank_clm_in_valid[1]),
    .clm_in_ready (bank_clm_in_ready[1]),
    .clm_in_data  (bank_clm_in_data[1]),
    .clm_out_valid(bank_clm_out_valid[1]),
    .clm_out_ready(bank_clm_out_ready[1]),
    .clm_out_data (bank_clm_out_data[1]),
    .rcd_valid    (bank_rcd_valid[1]),
    .rcd_data     (bank_rcd_data[1]),
    .rcd_credit   (bank_rcd_credit[1]),
    .wrk_valid    (bank_wrk_valid[1]),
    .wrk_data     (bank_wrk_data[1]),
    .wrk_credit   (bank_wrk_credit[1]),
    .ctl_cmd_valid(bank_command_valid[1]),
    .ctl_cmd      (bank_command),
    .ctl_arg      (bank_argument),
    .ctl_depth    (bank_depth),
    .sts_idle     (bank_idle[1]),
    .sts_done     (bank_done[1]),
    .sts_found    (bank_found[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (bank_scan_out[1])
  );

  bfs_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .prb_valid    (bank_prb_valid[2]),
    .prb_data     (bank_prb_data[2]),
    .prb_credit   (bank_prb_credit[2]),
    .clm_in_valid (bank_clm_in_valid[2]),
    .clm_in_ready (bank_clm_in_ready[2]),
    .clm_in_data  (bank_clm_in_data[2]),
    .clm_out_valid(bank_clm_out_valid[2]),
    .clm_out_ready(bank_clm_out_ready[2]),
    .clm_out_data (bank_clm_out_data[2]),
    .rcd_valid    (bank_rcd_valid[2]),
    .rcd_data     (bank_rcd_data[2]),
    .rcd_credit   (bank_rcd_credit[2]),
    .wrk_valid    (bank_wrk_valid[2]),
    .wrk_data     (bank_wrk_data[2]),
    .wrk_credit   (bank_wrk_credit[2]),
    .ctl_cmd_valid(bank_command_valid[2]),
    .ctl_cmd      (bank_command),
    .ctl_arg      (bank_argument),
    .ctl_depth    (bank_depth),
    .sts_idle     (bank_idle[2]),
    .sts_done     (bank_done[2]),
    .sts_found    (bank_found[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (bank_scan_out[2])
  );

  bfs_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .prb_valid    (bank_prb_valid[3]),
    .prb_data     (bank_prb_data[3]),
    .prb_credit   (bank_prb_credit[3]),
    .clm_in_valid (bank_clm_in_valid[3]),
    .clm_in_ready (bank_clm_in_ready[3]),
    .clm_in_data  (bank_clm_in_data[3]),
    .clm_out_valid(bank_clm_out_valid[3]),
    .clm_out_ready(bank_clm_out_ready[3]),
    .clm_out_data (bank_clm_out_data[3]),
    .rcd_valid    (bank_rcd_valid[3]),
    .rcd_data     (bank_rcd_data[3]),
    .rcd_credit   (bank_rcd_credit[3]),
    .wrk_valid    (bank_wrk_valid[3]),
    .wrk_data     (bank_wrk_data[3]),
    .wrk_credit   (bank_wrk_credit[3]),
    .ctl_cmd_valid(bank_command_valid[3]),
    .ctl_cmd      (bank_command),
    .ctl_arg      (bank_argument),
    .ctl_depth    (bank_depth),
    .sts_idle     (bank_idle[3]),
    .sts_done     (bank_done[3]),
    .sts_found    (bank_found[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (bank_scan_out[3])
  );

  bfs_bank u_bank4 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .prb_valid    (bank_prb_valid[4]),
    .prb_data     (bank_prb_data[4]),
    .prb_credit   (bank_prb_credit[4]),
    .clm_in_valid (bank_clm_in_valid[4]),
    .clm_in_ready (bank_clm_in_ready[4]),
    .clm_in_data  (bank_clm_in_data[4]),
    .clm_out_valid(bank_clm_out_valid[4]),
    .clm_out_ready(bank_clm_out_ready[4]),
    .clm_out_data (bank_clm_out_data[4]),
    .rcd_valid    (bank_rcd_valid[4]),
    .rcd_data     (bank_rcd_data[4]),
    .rcd_credit   (bank_rcd_credit[4]),
    .wrk_valid    (bank_wrk_valid[4]),
    .wrk_data     (bank_wrk_data[4]),
    .wrk_credit   (bank_wrk_credit[4]),
    .ctl_cmd_valid(bank_command_valid[4]),
    .ctl_cmd      (bank_command),
    .ctl_arg      (bank_argument),
    .ctl_depth    (bank_depth),
    .sts_idle     (bank_idle[4]),
    .sts_done     (bank_done[4]),
    .sts_found    (bank_found[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (bank_scan_out[4])
  );

  bfs_bank u_bank5 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .prb_valid    (bank_prb_valid[5]),
    .prb_data     (bank_prb_data[5]),
    .prb_credit   (bank_prb_credit[5]),
    .clm_in_valid (bank_clm_in_valid[5]),
    .clm_in_ready (bank_clm_in_ready[5]),
    .clm_in_data  (bank_clm_in_data[5]),
    .clm_out_valid(bank_clm_out_valid[5]),
    .clm_out_ready(bank_clm_out_ready[5]),
    .clm_out_data (bank_clm_out_data[5]),
    .rcd_valid    (bank_rcd_valid[5]),
    .rcd_data     (bank_rcd_data[5]),
    .rcd_credit   (bank_rcd_credit[5]),
    .wrk_valid    (bank_wrk_valid[5]),
    .wrk_data     (bank_wrk_data[5]),
    .wrk_credit   (bank_wrk_credit[5]),
    .ctl_cmd_valid(bank_command_valid[5]),
    .ctl_cmd      (bank_command),
    .ctl_arg      (bank_argument),
    .ctl_depth    (bank_depth),
    .sts_idle     (bank_idle[5]),
    .sts_done     (bank_done[5]),
    .sts_found    (bank_found[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (bank_scan_out[5])
  );

  bfs_bank u_bank6 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .prb_valid    (bank_prb_valid[6]),
    .prb_data     (bank_prb_data[6]),
    .prb_credit   (bank_prb_credit[6]),
    .clm_in_valid (bank_clm_in_valid[6]),
    .clm_in_ready (bank_clm_in_ready[6]),
    .clm_in_data  (bank_clm_in_data[6]),
    .clm_out_valid(bank_clm_out_valid[6]),
    .clm_out_ready(bank_clm_out_ready[6]),
    .clm_out_data (bank_clm_out_data[6]),
    .rcd_valid    (bank_rcd_valid[6]),
    .rcd_data     (bank_rcd_data[6]),
    .rcd_credit   (bank_rcd_credit[6]),
    .wrk_valid    (bank_wrk_valid[6]),
    .wrk_data     (bank_wrk_data[6]),
    .wrk_credit   (bank_wrk_credit[6]),
    .ctl_cmd_valid(bank_command_valid[6]),
    .ctl_cmd      (bank_command),
    .ctl_arg      (bank_argument),
    .ctl_depth    (bank_depth),
    .sts_idle     (bank_idle[6]),
    .sts_done     (bank_done[6]),
    .sts_found    (bank_found[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (bank_scan_out[6])
  );

  bfs_bank u_bank7 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .prb_valid    (bank_prb_valid[7]),
    .prb_data     (bank_prb_data[7]),
    .prb_credit   (bank_prb_credit[7]),
    .clm_in_valid (bank_clm_in_valid[7]),
    .clm_in_ready (bank_clm_in_ready[7]),
    .clm_in_data  (bank_clm_in_data[7]),
    .clm_out_valid(bank_clm_out_valid[7]),
    .clm_out_ready(bank_clm_out_ready[7]),
    .clm_out_data (bank_clm_out_data[7]),
    .rcd_valid    (bank_rcd_valid[7]),
    .rcd_data     (bank_rcd_data[7]),
    .rcd_credit   (bank_rcd_credit[7]),
    .wrk_valid    (bank_wrk_valid[7]),
    .wrk_data     (bank_wrk_data[7]),
    .wrk_credit   (bank_wrk_credit[7]),
    .ctl_cmd_valid(bank_command_valid[7]),
    .ctl_cmd      (bank_command),
    .ctl_arg      (bank_argument),
    .ctl_depth    (bank_depth),
    .sts_idle     (bank_idle[7]),
    .sts_done     (bank_done[7]),
    .sts_found    (bank_found[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (bank_scan_out[7])
  );

endmodule
