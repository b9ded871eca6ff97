module tile_router
  import tile_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         page_req_valid,
  output logic         page_req_ready,
  input  logic [63:0]  page_req_data,

  output logic         page_rsp_valid,
  input  logic         page_rsp_ready,
  output logic [255:0] page_rsp_data,
  output logic         page_rsp_last,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,

  output logic         rin_valid,
  input  logic         rin_ready,
  output logic [63:0]  rin_data,

  input  logic         rout_valid,
  output logic         rout_ready,
  input  logic [63:0]  rout_data
);

  Rng rng;

  logic req_ready_q;
  logic rsp_valid_q;
  logic rec_ready_q;
  logic rin_valid_q;
  logic rout_ready_q;

  // The router resets with rst_n, and nothing crosses while it is low.
  assign page_req_ready = rst_n && req_ready_q;
  assign page_rsp_valid = rst_n && rsp_valid_q;
  assign rec_ready = rst_n && rec_ready_q;
  assign rin_valid = rst_n && rin_valid_q;
  assign rout_ready = rst_n && rout_ready_q;

  // REQUEST QUEUE
  int request_region[$];
  int request_index[$];
  int request_beats[$];
  longint unsigned request_due[$];
  longint unsigned last_due;

  bit presenting;
  int beat_number;
  int stall;
  bit offering;

  // HANDSHAKE RULE MONITORS
  logic        req_open;
  logic [63:0] req_held;
  logic        rec_open;
  logic [255:0] rec_held;
  logic        rout_open;
  logic [63:0] rout_held;

  function automatic void accept_request(logic [63:0] data);
    int region;
    int index;
    int last_region;
    int last_index;
    int beats;
    int latency;
    string array;
    beats = int'(data[37:32]) + 1;
    page_requests++;
    if (data[63:38] != 0) begin
      fail($sformatf("page request with bits [63:38] set: %h", data));
    end
    if (board.drained) begin
      fail($sformatf("page request %h after drain done", data));
    end
    region = board.graph == null ? -1 : board.graph.region_of(data[31:0], index);
    last_region = board.graph == null ? -1 : board.graph.region_of(data[31:0] + beats - 1, last_index);
    if (region < 0 || last_region != region) begin
      fail($sformatf("page request for beats %h to %h, outside the graph arrays", data[31:0],
                     data[31:0] + beats - 1));
      region = -1;
    end
    if (board.remote_none && (region == REGION_REMOTE_OFFSET || region == REGION_REMOTE_EDGE)) begin
      array = region == REGION_REMOTE_OFFSET ? "offset" : "edge";
      fail($sformatf("page request %h into the remote %s array in a level started with REMOTE_EDGES 0", data, array));
    end
    latency = rng.range(latency_min, latency_max);
    if (cycle + latency > last_due) begin
      last_due = cycle + latency;
    end
    request_region.push_back(region);
    request_index.push_back(index);
    request_beats.push_back(beats);
    request_due.push_back(last_due);
    outstanding_beats += beats;
  endfunction

  always @(posedge clk) begin
    if (rng == null) begin
      rng = new(run_seed ^ 32'h0052_4F55);
    end
    if (!rst_n) begin
      request_region.delete();
      request_index.delete();
      request_beats.delete();
      request_due.delete();
      remote_in_queue.delete();
      quiet_expected = 0;
      outstanding_beats = 0;
      presenting = 0;
      offering = 0;
      beat_number = 0;
      stall = 0;
      req_open = 0;
      rec_open = 0;
      rout_open = 0;
      req_ready_q <= 0;
      rsp_valid_q <= 0;
      rec_ready_q <= 0;
      rin_valid_q <= 0;
      rout_ready_q <= 0;
    end else begin
      // page requests
      if (req_open && !(page_req_valid === 1'b1 && page_req_data === req_held)) begin
        fail($sformatf("page request %h withdrawn or changed before it was taken", req_held));
      end
      if (page_req_valid && page_req_ready) begin
        accept_request(page_req_data);
      end
      req_open = page_req_valid === 1'b1 && !page_req_ready;
      req_held = page_req_data;
      req_ready_q <= rng.percent(page_req_ready_pct);

      // page responses, in order, each with its own number of beats
      // Every beat requested has room reserved in the tile, so page_rsp_ready is high whenever one is offered.
      if (presenting && !page_rsp_ready) begin
        response_waits++;
        fail($sformatf("beat %0d of %0d of the oldest page request offered and not taken: the tile has no room for a beat it asked for",
                       beat_number, request_beats[0]));
      end
      if (presenting && page_rsp_ready) begin
        presenting = 0;
        page_beats++;
        outstanding_beats--;
        beat_number++;
        if (beat_number == request_beats[0]) begin
          void'(request_region.pop_front());
          void'(request_index.pop_front());
          void'(request_beats.pop_front());
          void'(request_due.pop_front());
          beat_number = 0;
        end
      end
      if (!presenting) begin
        if (stall > 0) begin
          stall--;
        end else if (request_beats.size() > 0 && request_due[0] <= cycle && rng.percent(rsp_valid_pct)) begin
          presenting = 1;
          page_rsp_data <= request_region[0] < 0 ? {8{EMPTY_SLOT}} :
                           board.graph.beat(request_region[0], request_index[0] + beat_number);
          page_rsp_last <= beat_number == request_beats[0] - 1;
          if (burst_stall_pct > 0 && rng.percent(burst_stall_pct)) begin
            stall = rng.range(1, 32);
          end
        end
      end
      rsp_valid_q <= presenting;

      // records
      if (rec_open && !(rec_valid === 1'b1 && rec_data === rec_held)) begin
        fail("record beat withdrawn or changed before it was taken");
      end
      if (rec_valid && rec_ready) begin
        record_beats++;
        board.record_beat(rec_data);
      end
      rec_open = rec_valid === 1'b1 && !rec_ready;
      rec_held = rec_data;
      rec_ready_q <= !hold_records && rng.percent(rec_ready_pct);

      // remote messages out
      if (rout_open && !(rout_valid === 1'b1 && rout_data === rout_held)) begin
        fail($sformatf("remote message %h withdrawn or changed before it was taken", rout_held));
      end
      if (board.remote_none && rout_valid === 1'b1 && !rout_open) begin
        fail($sformatf("remote message %h offered in a level started with REMOTE_EDGES 0", rout_data));
      end
      if (rout_valid && rout_ready) begin
        remote_out_received++;
        board.remote_out(rout_data);
      end
      rout_open = rout_valid === 1'b1 && !rout_ready;
      rout_held = rout_data;
      rout_ready_q <= rng.percent(rout_ready_pct);

      // nothing leaves the tile between a CLEAR, SEED or SWAP seen done and the next command
      if (quiet_expected && (page_req_valid === 1'b1 || rec_valid === 1'b1 || rout_valid === 1'b1)) begin
        fail($sformatf("output valid after %s done and before the next command: page_req %b rec %b rout %b",
                       quiet_after, page_req_valid, rec_valid, rout_valid));
        quiet_expected = 0;
      end

      // remote messages in, from the peer tiles
      if (offering && !rin_ready) begin
        remote_in_waits++;
      end
      if (offering && rin_ready) begin
        offering = 0;
        remote_in_accepted++;
        rin_accept_cycles.push_back(cycle);
        board.remote_in(remote_in_queue.pop_front());
      end
      if (!offering && remote_in_queue.size() > 0 && rng.percent(rin_valid_pct)) begin
        offering = 1;
        rin_data <= remote_in_queue[0];
      end
      rin_valid_q <= offering;
    end
  end

endmodule
