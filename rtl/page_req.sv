// Page request port: reserves room for every beat, issues the requests and steers the in-order responses.
module page_req
  import bfs_pkg::*;
#(
  parameter int OFFSET_BEATS = 12,                // offset beat buffer of offset_fetch
  parameter int TRACK_DEPTH = 32,                 // requests in flight, one memory latency of single beats
  localparam int LOCAL_BEATS = 96,                // local ring of the page buffers
  localparam int REMOTE_BEATS = 32,               // remote ring of the page buffers
  localparam int LOCAL_ROOM_W = $clog2(LOCAL_BEATS + 1),
  localparam int REMOTE_ROOM_W = $clog2(REMOTE_BEATS + 1),
  localparam int OFFSET_ROOM_W = $clog2(OFFSET_BEATS + 1),
  localparam int REQUEST_W = REQ_ADDR_W + REQ_BEATS_W
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // LEVEL CONTROL
  input  logic                     level_start,
  input  logic                     drain,

  // REQUESTS OF OFFSET_FETCH (beats minus one)
  input  logic                     local_request_push,
  output logic                     local_request_full,
  input  logic [REQ_ADDR_W-1:0]    local_request_address,
  input  logic [REQ_BEATS_W-1:0]   local_request_beats,
  input  logic                     remote_request_push,
  output logic                     remote_request_full,
  input  logic [REQ_ADDR_W-1:0]    remote_request_address,
  input  logic [REQ_BEATS_W-1:0]   remote_request_beats,
  input  logic                     offset_request_push,
  output logic                     offset_request_full,
  input  logic [REQ_ADDR_W-1:0]    offset_request_address,
  input  logic [REQ_BEATS_W-1:0]   offset_request_beats,

  // EDGE-PAGE REQUEST AND RESPONSE
  output logic                     page_req_valid,
  input  logic                     page_req_ready,
  output logic [63:0]              page_req_data,
  input  logic                     page_rsp_valid,
  output logic                     page_rsp_ready,
  input  logic [255:0]             page_rsp_data,
  input  logic                     page_rsp_last,

  // BEATS TO THE PAGE BUFFERS AND OFFSET_FETCH
  output logic                     fill_valid,
  output logic                     fill_remote,
  output logic                     offset_fill_valid,
  output logic [255:0]             fill_data,

  // ROOM GIVEN BACK, ONE BEAT A PULSE
  input  logic                     local_free,
  input  logic                     remote_free,
  input  logic                     offset_free,

  // STATUS
  output logic                     idle,
  output logic                     drain_done
);

  localparam logic [1:0] TO_LOCAL = 2'd0;
  localparam logic [1:0] TO_REMOTE = 2'd1;
  localparam logic [1:0] TO_OFFSET = 2'd2;
  localparam int TRACK_COUNT_W = $clog2(TRACK_DEPTH + 1);

  logic                      clear_n;
  logic [2:0]                queue_valid;
  logic [2:0][REQUEST_W-1:0] queue_head;
  logic [2:0][1:0]           queue_count;
  logic [2:0]                queue_pop;
  logic [2:0][6:0]           queue_beats;      // beats, 1 to 64
  logic [2:0]                fits;
  logic [2:0]                choose;
  logic [1:0]                chosen_class;
  logic                      port_free;
  logic                      issue;

  logic [LOCAL_ROOM_W-1:0]   local_room;
  logic [REMOTE_ROOM_W-1:0]  remote_room;
  logic [OFFSET_ROOM_W-1:0]  offset_room;

  logic                      track_push;
  logic                      track_pop;
  logic [1:0]                track_head;
  logic                      track_valid;
  logic [TRACK_COUNT_W-1:0]  track_count;

  logic                      halted;           // drained, until the next level starts
  logic                      stopped;
  logic                      request_valid;    // head of the port queue
  logic [REQUEST_W-1:0]      port_head;
  logic [1:0]                port_count;
  logic                      response_ready;
  logic                      response_valid;
  logic                      response_keep;
  logic [1:0]                response_class;
  logic                      response_clk;

  // The request queues start empty at each level, so nothing of a drained search is issued later.
  // A drain holds the port until then, even once the drain request itself has gone.
  assign clear_n = rst_n && !level_start;
  assign stopped = drain || halted;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      halted <= 1'b0;
    end else if (drain) begin
      halted <= 1'b1;
    end
  end

  // REQUEST QUEUES, ONE A CLASS
  fifo_flops #(.WIDTH(REQUEST_W), .DEPTH(2)) u_local_queue (
    .clk       (clk),
    .rst_n     (clear_n),
    .scan_en   (scan_en),
    .push      (local_request_push),
    .push_data ({local_request_beats, local_request_address}),
    .pop       (queue_pop[TO_LOCAL]),
    .head_data (queue_head[TO_LOCAL]),
    .head_valid(queue_valid[TO_LOCAL]),
    .count     (queue_count[TO_LOCAL])
  );

  fifo_flops #(.WIDTH(REQUEST_W), .DEPTH(2)) u_remote_queue (
    .clk       (clk),
    .rst_n     (clear_n),
    .scan_en   (scan_en),
    .push      (remote_request_push),
    .push_data ({remote_request_beats, remote_request_address}),
    .pop       (queue_pop[TO_REMOTE]),
    .head_data (queue_head[TO_REMOTE]),
    .head_valid(queue_valid[TO_REMOTE]),
    .count     (queue_count[TO_REMOTE])
  );

  fifo_flops #(.WIDTH(REQUEST_W), .DEPTH(2)) u_offset_queue (
    .clk       (clk),
    .rst_n     (clear_n),
    .scan_en   (scan_en),
    .push      (offset_request_push),
    .push_data ({offset_request_beats, offset_request_address}),
    .pop       (queue_pop[TO_OFFSET]),
    .head_data (queue_head[TO_OFFSET]),
    .head_valid(queue_valid[TO_OFFSET]),
    .count     (queue_count[TO_OFFSET])
  );

  assign local_request_full = queue_count[TO_LOCAL] == 2'd2;
  assign remote_request_full = queue_count[TO_REMOTE] == 2'd2;
  assign offset_request_full = queue_count[TO_OFFSET] == 2'd2;

  // CHOICE
  // Offsets go first, because the tails of their batch wait on them. A class is taken only when
  // every beat of its request has room reserved at its destination.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      queue_beats[c] = {1'b0, queue_head[c][REQ_ADDR_W +: REQ_BEATS_W]} + 7'd1;
    end
    fits[TO_LOCAL] = 8'(local_room) >= 8'(queue_beats[TO_LOCAL]);
    fits[TO_REMOTE] = 8'(remote_room) >= 8'(queue_beats[TO_REMOTE]);
    fits[TO_OFFSET] = 8'(offset_room) >= 8'(queue_beats[TO_OFFSET]);
    choose = '0;
    if (!stopped && track_count != TRACK_COUNT_W'(TRACK_DEPTH)) begin
      if (queue_valid[TO_OFFSET] && fits[TO_OFFSET]) begin
        choose[TO_OFFSET] = 1'b1;
      end else if (queue_valid[TO_REMOTE] && fits[TO_REMOTE]) begin
        choose[TO_REMOTE] = 1'b1;
      end else if (queue_valid[TO_LOCAL] && fits[TO_LOCAL]) begin
        choose[TO_LOCAL] = 1'b1;
      end
    end
    chosen_class = choose[TO_OFFSET] ? TO_OFFSET : choose[TO_REMOTE] ? TO_REMOTE : TO_LOCAL;
  end

  assign port_free = port_count != 2'd2;
  assign issue = port_free && choose != '0;
  assign queue_pop = issue ? choose : 3'b000;

  // REQUEST PORT QUEUE
  // Two entries at the port, so that a request is chosen by the room that the port had at the edge
  // and page_req_ready, which comes late, only moves the head.
  fifo_flops #(.WIDTH(REQUEST_W), .DEPTH(2)) u_port_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data (queue_head[chosen_class]),
    .pop       (request_valid && page_req_ready),
    .head_data (port_head),
    .head_valid(request_valid),
    .count     (port_count)
  );

  assign page_req_data = {26'd0, port_head};

  // Both port registers are gated with rst_n, so that the port is quiet from the first cycle of a
  // reset.
  assign page_req_valid = rst_n && request_valid;
  assign page_rsp_ready = rst_n && response_ready;

  // ROOM
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      local_room <= LOCAL_ROOM_W'(LOCAL_BEATS);
      remote_room <= REMOTE_ROOM_W'(REMOTE_BEATS);
      offset_room <= OFFSET_ROOM_W'(OFFSET_BEATS);
    end else begin
      local_room <= local_room + LOCAL_ROOM_W'(local_free)
                    - (queue_pop[TO_LOCAL] ? LOCAL_ROOM_W'(queue_beats[TO_LOCAL]) : '0);
      remote_room <= remote_room + REMOTE_ROOM_W'(remote_free)
                     - (queue_pop[TO_REMOTE] ? REMOTE_ROOM_W'(queue_beats[TO_REMOTE]) : '0);
      offset_room <= offset_room + OFFSET_ROOM_W'(offset_free)
                     - (queue_pop[TO_OFFSET] ? OFFSET_ROOM_W'(queue_beats[TO_OFFSET]) : '0);
    end
  end

  // RESPONSE STEERING
  // Responses come in request order, so the class of each request issued is queued and the
  // head leaves with the beat marked last. The queue is never cleared while requests are out.
  assign track_push = issue;
  assign track_pop = page_rsp_valid && response_ready && page_rsp_last && track_valid;

  fifo_flops #(.WIDTH(2), .DEPTH(TRACK_DEPTH)) u_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (track_push),
    .push_data (chosen_class),
    .pop       (track_pop),
    .head_data (track_head),
    .head_valid(track_valid),
    .count     (track_count)
  );

  // RESPONSE REGISTER
  // Every beat has room reserved, so the port takes a beat every cycle once out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      response_valid <= 1'b0;
      response_keep <= 1'b0;
      response_class <= TO_LOCAL;
    end else begin
      response_ready <= 1'b1;
      response_valid <= page_rsp_valid && response_ready;
      response_keep <= track_valid && !stopped;
      response_class <= track_head;
    end
  end

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (page_rsp_valid && response_ready),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    fill_data <= page_rsp_data;
  end

  assign fill_valid = response_valid && response_keep && response_class != TO_OFFSET;
  assign fill_remote = response_class == TO_REMOTE;
  assign offset_fill_valid = response_valid && response_keep && response_class == TO_OFFSET;

  // STATUS
  assign drain_done = drain && !request_valid && !track_valid && !response_valid;
  assign idle = !request_valid && !track_valid && !response_valid && queue_valid == '0;

  // CHECKS
  local_room_kept : assert property (@(posedge clk) disable iff (!rst_n)
                                     local_room <= LOCAL_ROOM_W'(LOCAL_BEATS));
  offset_room_kept : assert property (@(posedge clk) disable iff (!rst_n)
                                      offset_room <= OFFSET_ROOM_W'(OFFSET_BEATS));

endmodule
