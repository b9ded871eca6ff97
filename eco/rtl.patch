--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -66,14 +66,15 @@
   logic        read_answer;
 
   // CHANNEL HANDSHAKES
-  // Readies and response valids are gated with a registered copy of both resets, never with the ports,
-  // because a reset port has no time left to reach an output. They drop after the first edge of either reset.
+  // Readies are gated with a registered copy of both resets, never with the ports, because a reset port has no
+  // time left to reach an output. They drop after the first edge of either reset. A response that is offered
+  // stays offered through rst_n, and axi_rst_n clears it at the same edge as the readies.
   assign axi_awready = !write_address_full && ports_open;
   assign axi_wready = !write_data_full && ports_open;
   assign axi_arready = !read_address_full && ports_open;
-  assign axi_bvalid = write_response_valid && ports_open;
+  assign axi_bvalid = write_response_valid;
   assign axi_bresp = write_response_error ? RESP_SLVERR : RESP_OKAY;
-  assign axi_rvalid = read_response_valid && ports_open;
+  assign axi_rvalid = read_response_valid;
   assign axi_rresp = read_response_error ? RESP_SLVERR : RESP_OKAY;
   assign axi_rdata = read_data;
 
@@ -160,19 +161,19 @@
         in_flight <= 1'b0;
       end
 
-      // response from the clk side, or SLVERR for a refused access
+      // response from the clk side, or SLVERR with zero data for an access refused or answered under rst_n
       if (write_answer) begin
         write_address_full <= 1'b0;
         write_data_full <= 1'b0;
         write_response_valid <= 1'b1;
-        write_response_error <= response_error || write_refused;
+        write_response_error <= response_error || write_refused || !rst_n;
         write_refused <= 1'b0;
       end
       if (read_answer) begin
         read_address_full <= 1'b0;
         read_response_valid <= 1'b1;
-        read_response_error <= response_error || read_refused;
-        read_data <= read_refused ? 32'd0 : response_data;
+        read_response_error <= response_error || read_refused || !rst_n;
+        read_data <= read_refused || !rst_n ? 32'd0 : response_data;
         read_refused <= 1'b0;
       end
 
@@ -183,12 +184,9 @@
         read_response_valid <= 1'b0;
       end
 
-      // rst_n undoes every access whose response is not out yet, so those answer SLVERR with zero data.
+      // rst_n undoes every access whose response is not formed yet, so those answer SLVERR with zero data.
       // The readies fall one edge late, so an address taken at that edge is refused as well.
       if (!rst_n) begin
-        write_response_error <= 1'b1;
-        read_response_error <= 1'b1;
-        read_data <= '0;
         write_refused <= (write_address_full && !write_answer) || (axi_awvalid && axi_awready);
         read_refused <= (read_address_full && !read_answer) || (axi_arvalid && axi_arready);
       end
--- a/rtl/axi_regs_file.sv
+++ b/rtl/axi_regs_file.sv
@@ -31,6 +31,8 @@
   output logic [31:0] in_edge_base,
   output logic [31:0] remote_offset_base,
   output logic [31:0] remote_edge_base,
+  output logic [22:0] remote_map_base,   // beat address / 512
+  output logic        remote_map_on,
   output logic        sizes_written,
 
   // COMMANDS AND LEVEL
@@ -79,6 +81,7 @@
   localparam logic [9:0] ADDR_IN_EDGE = 10'h015;
   localparam logic [9:0] ADDR_REMOTE_OFFSET = 10'h016;
   localparam logic [9:0] ADDR_REMOTE_EDGE = 10'h017;
+  localparam logic [9:0] ADDR_REMOTE_MAP = 10'h019;
   localparam logic [9:0] ADDR_REMOTE_SENT = 10'h020;
   localparam logic [9:0] ADDR_REMOTE_RECEIVED = 10'h021;
   localparam logic [9:0] ADDR_FOUND = 10'h022;
@@ -205,6 +208,10 @@
         read_value = remote_edge_base;
         configuration = 1'b1;
       end
+      ADDR_REMOTE_MAP: begin
+        read_value = {remote_map_base, 8'b0, remote_map_on};
+        configuration = 1'b1;
+      end
       ADDR_REMOTE_SENT: read_value = remote_sent;
       ADDR_REMOTE_RECEIVED: read_value = remote_received;
       ADDR_FOUND: read_value = {14'b0, found};
@@ -289,6 +296,8 @@
       in_edge_base <= '0;
       remote_offset_base <= '0;
       remote_edge_base <= '0;
+      remote_map_base <= '0;
+      remote_map_on <= 1'b0;
     end else if (config_write) begin
       case (request_address)
         ADDR_TILE_ID: tile_id <= new_value[5:0];
@@ -307,6 +316,10 @@
         ADDR_IN_EDGE: in_edge_base <= new_value;
         ADDR_REMOTE_OFFSET: remote_offset_base <= new_value;
         ADDR_REMOTE_EDGE: remote_edge_base <= new_value;
+        ADDR_REMOTE_MAP: begin
+          remote_map_base <= new_value[31:9];
+          remote_map_on <= new_value[0];
+        end
         default: begin
         end
       endcase
--- a/rtl/bfs_tile.sv
+++ b/rtl/bfs_tile.sv
@@ -113,6 +113,8 @@
   logic [31:0]                          in_edge_base;
   logic [31:0]                          remote_offset_base;
   logic [31:0]                          remote_edge_base;
+  logic [22:0]                          remote_map_base;
+  logic                                 remote_map_on;
   logic                                 sizes_written;
 
   // COMMANDS, STATUS AND COUNTERS
@@ -202,6 +204,10 @@
   logic                                 fill_remote;
   logic                                 offset_fill_valid;
   logic [255:0]                         fill_data;
+  logic                                 map_fill_valid;
+  logic                                 map_request_push;
+  logic                                 map_request_full;
+  logic [REQ_ADDR_W-2:0]                map_request_address;
   logic                                 local_free;
   logic                                 remote_free;
   logic                                 offset_free;
@@ -330,6 +336,8 @@
     .in_edge_base      (in_edge_base),
     .remote_offset_base(remote_offset_base),
     .remote_edge_base  (remote_edge_base),
+    .remote_map_base   (remote_map_base),
+    .remote_map_on     (remote_map_on),
     .sizes_written     (sizes_written),
     .command_valid     (command_valid),
     .command           (command),
@@ -433,6 +441,13 @@
     .drain          (stream_drain),
     .vertex_count   (vertex_count),
     .remote_none    (remote_edges == '0),
+    .map_on         (remote_map_on),
+    .map_base       (remote_map_base),
+    .map_request_push(map_request_push),
+    .map_request_full(map_request_full),
+    .map_request_address(map_request_address),
+    .map_fill_valid (map_fill_valid),
+    .fill_data      (fill_data),
     .wrk_valid      (bank_wrk_valid),
     .wrk_data       (bank_wrk_data),
     .wrk_credit     (bank_wrk_credit),
@@ -521,6 +536,9 @@
     .offset_request_full   (offset_request_full),
     .offset_request_address(offset_request_address),
     .offset_request_beats  (offset_request_beats),
+    .map_request_push      (map_request_push),
+    .map_request_full      (map_request_full),
+    .map_request_address   (map_request_address),
     .page_req_valid        (core_page_req_valid),
     .page_req_ready        (page_req_ready),
     .page_req_data         (page_req_data),
@@ -531,6 +549,7 @@
     .fill_valid            (fill_valid),
     .fill_remote           (fill_remote),
     .offset_fill_valid     (offset_fill_valid),
+    .map_fill_valid        (map_fill_valid),
     .fill_data             (fill_data),
     .local_free            (local_free),
     .remote_free           (remote_free),
--- a/rtl/page_req.sv
+++ b/rtl/page_req.sv
@@ -33,6 +33,11 @@
   input  logic [REQ_ADDR_W-1:0]    offset_request_address,
   input  logic [REQ_BEATS_W-1:0]   offset_request_beats,
 
+  // REMOTE MAP REQUESTS OF THE WORK QUEUE, two beats each
+  input  logic                     map_request_push,
+  output logic                     map_request_full,
+  input  logic [REQ_ADDR_W-2:0]    map_request_address,   // beat address [31:1]
+
   // EDGE-PAGE REQUEST AND RESPONSE
   output logic                     page_req_valid,
   input  logic                     page_req_ready,
@@ -46,6 +51,7 @@
   output logic                     fill_valid,
   output logic                     fill_remote,
   output logic                     offset_fill_valid,
+  output logic                     map_fill_valid,
   output logic [255:0]             fill_data,
 
   // ROOM GIVEN BACK, ONE BEAT A PULSE
@@ -61,16 +67,18 @@
   localparam logic [1:0] TO_LOCAL = 2'd0;
   localparam logic [1:0] TO_REMOTE = 2'd1;
   localparam logic [1:0] TO_OFFSET = 2'd2;
+  localparam logic [1:0] TO_MAP = 2'd3;
   localparam int TRACK_COUNT_W = $clog2(TRACK_DEPTH + 1);
 
   logic                      clear_n;
-  logic [2:0]                queue_valid;
-  logic [2:0][REQUEST_W-1:0] queue_head;
-  logic [2:0][1:0]           queue_count;
-  logic [2:0]                queue_pop;
-  logic [2:0][6:0]           queue_beats;      // beats, 1 to 64
-  logic [2:0]                fits;
-  logic [2:0]                choose;
+  logic [3:0]                queue_valid;
+  logic [3:0][REQUEST_W-1:0] queue_head;
+  logic [3:0][1:0]           queue_count;
+  logic [3:0]                queue_pop;
+  logic [3:0][6:0]           queue_beats;      // beats, 1 to 64
+  logic [3:0]                fits;
+  logic [3:0]                choose;
+  logic [REQ_ADDR_W-2:0]     map_head;
   logic [1:0]                chosen_class;
   logic                      port_free;
   logic                      issue;
@@ -93,6 +101,7 @@
   logic                      response_ready;
   logic                      response_valid;
   logic                      response_keep;
+  logic                      map_keep;
   logic [1:0]                response_class;
   logic                      response_clk;
 
@@ -146,36 +155,56 @@
     .count     (queue_count[TO_OFFSET])
   );
 
+  // A map request always asks for two beats, whose room is the map entry of the group.
+  fifo_flops #(.WIDTH(REQ_ADDR_W - 1), .DEPTH(2)) u_map_queue (
+    .clk       (clk),
+    .rst_n     (clear_n),
+    .scan_en   (scan_en),
+    .push      (map_request_push),
+    .push_data (map_request_address),
+    .pop       (queue_pop[TO_MAP]),
+    .head_data (map_head),
+    .head_valid(queue_valid[TO_MAP]),
+    .count     (queue_count[TO_MAP])
+  );
+
+  assign queue_head[TO_MAP] = {REQ_BEATS_W'(1), map_head, 1'b0};
+
   assign local_request_full = queue_count[TO_LOCAL] == 2'd2;
   assign remote_request_full = queue_count[TO_REMOTE] == 2'd2;
   assign offset_request_full = queue_count[TO_OFFSET] == 2'd2;
+  assign map_request_full = queue_count[TO_MAP] == 2'd2;
 
   // CHOICE
-  // Offsets go first, because the tails of their batch wait on them. A class is taken only when
-  // every beat of its request has room reserved at its destination.
+  // Offsets go first, because the tails of their batch wait on them, then map beats, on which the
+  // remote list waits. A class is taken only when every beat of its request has room reserved at
+  // its destination.
   always_comb begin
-    for (int c = 0; c < 3; c++) begin
+    for (int c = 0; c < 4; c++) begin
       queue_beats[c] = {1'b0, queue_head[c][REQ_ADDR_W +: REQ_BEATS_W]} + 7'd1;
     end
     fits[TO_LOCAL] = 8'(local_room) >= 8'(queue_beats[TO_LOCAL]);
     fits[TO_REMOTE] = 8'(remote_room) >= 8'(queue_beats[TO_REMOTE]);
     fits[TO_OFFSET] = 8'(offset_room) >= 8'(queue_beats[TO_OFFSET]);
+    fits[TO_MAP] = 1'b1;
     choose = '0;
     if (!stopped && track_count != TRACK_COUNT_W'(TRACK_DEPTH)) begin
       if (queue_valid[TO_OFFSET] && fits[TO_OFFSET]) begin
         choose[TO_OFFSET] = 1'b1;
+      end else if (queue_valid[TO_MAP]) begin
+        choose[TO_MAP] = 1'b1;
       end else if (queue_valid[TO_REMOTE] && fits[TO_REMOTE]) begin
         choose[TO_REMOTE] = 1'b1;
       end else if (queue_valid[TO_LOCAL] && fits[TO_LOCAL]) begin
         choose[TO_LOCAL] = 1'b1;
       end
     end
-    chosen_class = choose[TO_OFFSET] ? TO_OFFSET : choose[TO_REMOTE] ? TO_REMOTE : TO_LOCAL;
+    chosen_class = choose[TO_OFFSET] ? TO_OFFSET : choose[TO_MAP] ? TO_MAP : choose[TO_REMOTE] ? TO_REMOTE : TO_LOCAL;
   end
 
   assign port_free = port_count != 2'd2;
   assign issue = port_free && choose != '0;
-  assign queue_pop = issue ? choose : 3'b000;
+  assign queue_pop = issue ? choose : 4'b0000;
 
   // REQUEST PORT QUEUE
   // Two entries at the port, so that a request is chosen by the room that the port had at the edge
@@ -240,11 +269,13 @@
       response_ready <= 1'b0;
       response_valid <= 1'b0;
       response_keep <= 1'b0;
+      map_keep <= 1'b0;
       response_class <= TO_LOCAL;
     end else begin
       response_ready <= 1'b1;
       response_valid <= page_rsp_valid && response_ready;
-      response_keep <= track_valid && !stopped;
+      response_keep <= track_valid && !stopped && track_head != TO_MAP;
+      map_keep <= track_valid && !stopped && track_head == TO_MAP;
       response_class <= track_head;
     end
   end
@@ -263,10 +294,13 @@
   assign fill_valid = response_valid && response_keep && response_class != TO_OFFSET;
   assign fill_remote = response_class == TO_REMOTE;
   assign offset_fill_valid = response_valid && response_keep && response_class == TO_OFFSET;
+  assign map_fill_valid = response_valid && map_keep;
 
   // STATUS
   assign drain_done = drain && !request_valid && !track_valid && !response_valid;
-  assign idle = !request_valid && !track_valid && !response_valid && queue_valid == '0;
+  // A map request waits only on work that is not idle, and a drain leaves it queued until the next
+  // level clears it, so it does not count here.
+  assign idle = !request_valid && !track_valid && !response_valid && queue_valid[2:0] == '0;
 
   // CHECKS
   local_room_kept : assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/tile_ctrl.sv
+++ b/rtl/tile_ctrl.sv
@@ -316,18 +316,9 @@
       // COMMAND TAKEN
       if (command_valid) begin
         running_command <= command;
-        clear_done <= 1'b0;
-        seed_done <= 1'b0;
-        level_done <= 1'b0;
-        swap_done <= 1'b0;
-        drain_complete <= 1'b0;
         command_error <= 1'b0;
         if (command == COMMAND_START && level == 16'hFFFF && state == IDLE) begin
           depth_error <= 1'b1;
-          level_done <= 1'b1;
-        end
-        if (command == COMMAND_SEED && root[VERTEX_W-1:SHARD_W] != tile_id && state == IDLE) begin
-          seed_done <= 1'b1;
         end
         // The front end stays stopped from DRAIN to the next START, whose level start flushes what the drain
         // left in it. remote_in discards messages only until CLEAR.
@@ -451,6 +442,23 @@
         default: begin
         end
       endcase
+
+      // DONE BITS OF A NEW COMMAND
+      // These follow the state case, so that a command's clear wins over a done bit that the command in progress
+      // sets in the same cycle, as SEED_FLUSH and LEVEL_FLUSH do when DRAIN meets their end.
+      if (command_valid) begin
+        clear_done <= 1'b0;
+        seed_done <= 1'b0;
+        level_done <= 1'b0;
+        swap_done <= 1'b0;
+        drain_complete <= 1'b0;
+        if (command == COMMAND_START && level == 16'hFFFF && state == IDLE) begin
+          level_done <= 1'b1;
+        end
+        if (command == COMMAND_SEED && root[VERTEX_W-1:SHARD_W] != tile_id && state == IDLE) begin
+          seed_done <= 1'b1;
+        end
+      end
     end
   end
 
--- a/rtl/work_queue.sv
+++ b/rtl/work_queue.sv
@@ -15,6 +15,15 @@
   input  logic                         drain,
   input  logic [17:0]                  vertex_count,
   input  logic                         remote_none,      // REMOTE_EDGES is zero: the shard has no remote edge
+  input  logic                         map_on,           // REMOTE_MAP enable
+  input  logic [22:0]                  map_base,         // REMOTE_MAP beat address / 512
+
+  // REMOTE MAP BEATS, two a group, through the page request port
+  output logic                         map_request_push,
+  input  logic                         map_request_full,
+  output logic [30:0]                  map_request_address,  // beat address [31:1]; bit 0 is zero
+  input  logic                         map_fill_valid,
+  input  logic [255:0]                 fill_data,
 
   // SCANNED WORDS OF THE BANKS
   input  logic [BANKS-1:0]             wrk_valid,
@@ -41,32 +50,84 @@
   logic [BANKS-1:0][ENTRIES-1:0][63:0] frontier_word;
   logic [BANKS-1:0][ENTRIES-1:0][63:0] unvisited_word;
   logic [BANKS-1:0][1:0]               write_pointer;
-  logic [BANKS-1:0][1:0]               read_pointer;
-  logic [BANKS-1:0][2:0]               count;
+  logic [BANKS-1:0][1:0]               read_pointer;     // entry of the local list
+  logic [BANKS-1:0][2:0]               count;            // entries held, and the release in release_held
+  logic [BANKS-1:0][2:0]               held;             // entries held
 
   logic [BANKS-1:0][63:0]              head_frontier;
   logic [BANKS-1:0][63:0]              head_unvisited;
+  logic [BANKS-1:0][ENTRIES-1:0]       entry_frontier;   // the entry holds a frontier vertex, a cycle after its write
+  logic [BANKS-1:0]                    written;          // the bank wrote an entry at the last edge
 
   logic                                remote_off;
+  logic                                map_active;
   logic                                scanning;
   logic [7:0]                          group;
   logic                                group_below;      // group lies below VERTEX_COUNT
   logic                                group_at;         // group holds VERTEX_COUNT
   logic [8:0]                          next_group;
   logic                                scan_finished;
-  logic                                group_valid;
-  logic                                group_pop;
+  logic                                local_group_valid;
+  logic                                local_pop;
   logic                                local_done;
   logic                                remote_done;
   logic                                local_empty;
   logic                                remote_empty;
 
+  // REMOTE LIST POSITION, which runs behind the local list while the map is on
+  logic [1:0]                          remote_pointer;
+  logic                                remote_scanning;
+  logic [7:0]                          remote_group;
+  logic                                remote_group_below;
+  logic                                remote_group_at;
+  logic [8:0]                          next_remote_group;
+  logic                                remote_scan_finished;
+  logic                                remote_group_valid;
+  logic                                remote_pop;
+
+  // HELD ENTRIES
+  // An entry goes back to its bank once both lists have passed it. The offsets count the groups that a list
+  // has passed and that are still held.
+  logic [2:0]                          local_offset;
+  logic [2:0]                          remote_offset;
+  logic [2:0]                          request_offset;
+  logic [2:0]                          next_local_offset;
+  logic [2:0]                          next_remote_offset;
+  logic                                release_entry;
+  logic                                release_held;     // the release of the last edge, not yet in count
+
+  // MAP REQUESTS
+  logic [1:0]                          request_pointer;
+  logic                                request_scanning;
+  logic [7:0]                          request_group;
+  logic                                request_group_valid;
+  logic                                request_frontier;
+  logic                                request_in_range;
+  logic                                request_needed;
+  logic                                request_step;
+
+  // MAP BEATS
+  logic [ENTRIES-1:0][1:0][255:0]      map_half;
+  logic [ENTRIES-1:0]                  map_ready;
+  logic [ENTRIES-1:0]                  map_filled;       // the entry's map beats came, rather than none being asked for
+  logic [255:0]                        fill_frontier;    // frontier bits of the half that the next map beat covers
+  logic [ENTRIES-1:0][1:0]             fill_entry;       // entries whose beats are awaited, in request order
+  logic [1:0]                          fill_write;
+  logic [1:0]                          fill_read;
+  logic                                fill_second;      // the next map beat is a group's second
+  logic                                fill_done;
+
   logic [15:0][31:0]                   frontier_window;
   logic [15:0][31:0]                   unvisited_window;
+  logic [15:0][31:0]                   remote_window_bits;
+  logic [15:0][31:0]                   map_window;
   logic [15:0]                         frontier_live;
   logic [15:0]                         unvisited_live;
+  logic [15:0]                         remote_live;
   logic [15:0]                         window_full;
   logic [15:0]                         window_partial;
+  logic [15:0]                         remote_window_full;
+  logic [15:0]                         remote_window_partial;
   logic [31:0]                         partial_mask;
 
   // WORD QUEUES, ONE A BANK
@@ -102,25 +163,43 @@
         if (wrk_valid[b]) begin
           write_pointer[b] <= write_pointer[b] + 2'd1;
         end
-        if (group_pop) begin
+        if (local_pop) begin
           read_pointer[b] <= read_pointer[b] + 2'd1;
         end
-        if (wrk_valid[b] && !group_pop) begin
+        if (wrk_valid[b] && !release_held) begin
           count[b] <= count[b] + 3'd1;
-        end else if (group_pop && !wrk_valid[b]) begin
+        end else if (release_held && !wrk_valid[b]) begin
           count[b] <= count[b] - 3'd1;
         end
       end
     end
 
+    assign held[b] = count[b] - 3'(release_held);
     assign head_frontier[b] = frontier_word[b][read_pointer[b]];
     assign head_unvisited[b] = unvisited_word[b][read_pointer[b]];
+
+    // The flags are registered to keep the wide OR off the request path, so an entry counts for a request
+    // only from the cycle after its write.
+    for (genvar e = 0; e < ENTRIES; e++) begin : g_flag
+      always_ff @(posedge clk) begin
+        entry_frontier[b][e] <= frontier_word[b][e] != '0;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        written[b] <= 1'b0;
+      end else begin
+        written[b] <= wrk_valid[b];
+      end
+    end
   end
 
   // GROUP SEQUENCE
   // Where the group lies against VERTEX_COUNT is worked out for the next group ahead of time,
   // which keeps the comparison off the path that pops a group.
   assign next_group = {1'b0, group} + 9'd1;
+  assign next_remote_group = {1'b0, remote_group} + 9'd1;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -132,7 +211,7 @@
       wrk_credit <= '0;
       remote_off <= 1'b0;
     end else begin
-      wrk_credit <= {BANKS{group_pop}};
+      wrk_credit <= {BANKS{release_entry}};
       if (level_start) begin
         remote_off <= remote_none;
         scanning <= 1'b1;
@@ -140,7 +219,7 @@
         group_below <= vertex_count[17:9] != '0;
         group_at <= vertex_count[17:9] == '0;
         scan_finished <= 1'b0;
-      end else if (group_pop) begin
+      end else if (local_pop) begin
         group <= next_group[7:0];
         group_below <= next_group < vertex_count[17:9];
         group_at <= next_group == vertex_count[17:9];
@@ -152,24 +231,208 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      map_active <= 1'b0;
+      remote_pointer <= '0;
+      remote_scanning <= 1'b0;
+      remote_group <= '0;
+      remote_group_below <= 1'b0;
+      remote_group_at <= 1'b0;
+      remote_scan_finished <= 1'b0;
+    end else begin
+      if (remote_pop) begin
+        remote_pointer <= remote_pointer + 2'd1;
+      end
+      if (level_start) begin
+        map_active <= map_on && !remote_none;
+        remote_scanning <= 1'b1;
+        remote_group <= '0;
+        remote_group_below <= vertex_count[17:9] != '0;
+        remote_group_at <= vertex_count[17:9] == '0;
+        remote_scan_finished <= 1'b0;
+      end else if (remote_pop) begin
+        remote_group <= next_remote_group[7:0];
+        remote_group_below <= next_remote_group < vertex_count[17:9];
+        remote_group_at <= next_remote_group == vertex_count[17:9];
+        if (remote_group == 8'(GROUPS - 1)) begin
+          remote_scanning <= 1'b0;
+          remote_scan_finished <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // Both lists take a group once every bank has written it. With the map off they leave it together,
+  // exactly as without a map. With it on, the remote list also waits for the group's map beats, and a
+  // drain passes its groups without them.
+  always_comb begin
+    local_group_valid = scanning;
+    remote_group_valid = remote_scanning && (!map_active || map_ready[remote_pointer] || drain);
+    for (int b = 0; b < BANKS; b++) begin
+      local_group_valid = local_group_valid && held[b] > local_offset;
+      remote_group_valid = remote_group_valid && held[b] > remote_offset;
+    end
+  end
+
+  assign local_pop = map_active ? local_group_valid && local_done : local_group_valid && local_done && remote_done;
+  assign remote_pop = map_active ? remote_group_valid && remote_done : local_pop;
+
+  // ENTRIES HELD
+  // At most one of the two offsets is nonzero: the list behind stands on the oldest entry.
+  assign next_local_offset = local_offset + 3'(local_pop);
+  assign next_remote_offset = remote_offset + 3'(remote_pop);
+  assign release_entry = next_local_offset != '0 && next_remote_offset != '0;
+
+  // The count takes a release a cycle late, which keeps the pops off its 24 flops.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      release_held <= 1'b0;
+    end else begin
+      release_held <= release_entry;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || level_start) begin
+      local_offset <= '0;
+      remote_offset <= '0;
+    end else begin
+      local_offset <= next_local_offset - 3'(release_entry);
+      remote_offset <= next_remote_offset - 3'(release_entry);
+    end
+  end
+
+  // MAP REQUESTS
+  // Map beats 2g and 2g + 1 are asked for as soon as every bank has written group g, and only when the group
+  // holds a frontier vertex below VERTEX_COUNT. A group without one is marked ready at once.
   always_comb begin
-    group_valid = scanning;
+    request_group_valid = map_active && request_scanning && !drain;
+    request_frontier = 1'b0;
     for (int b = 0; b < BANKS; b++) begin
-      group_valid = group_valid && count[b] != '0;
+      request_group_valid = request_group_valid && held[b] > request_offset
+                         && !(written[b] && request_pointer == write_pointer[b] - 2'd1);
+      request_frontier = request_frontier || entry_frontier[b][request_pointer];
     end
   end
 
-  assign group_pop = group_valid && local_done && remote_done;
+  assign request_in_range = {1'b0, request_group} < vertex_count[17:9]
+                         || ({1'b0, request_group} == vertex_count[17:9] && vertex_count[8:0] != '0);
+  assign request_needed = request_frontier && request_in_range;
+  assign request_step = request_group_valid && (!request_needed || !map_request_full);
+  assign map_request_push = request_step && request_needed;
+  assign map_request_address = {map_base, request_group};
+
+  // A drain passes groups whose requests were never made, so the offset stops at zero.
+  always_ff @(posedge clk) begin
+    if (!rst_n || level_start) begin
+      request_pointer <= remote_pointer;
+      request_scanning <= 1'b1;
+      request_group <= '0;
+      request_offset <= '0;
+    end else begin
+      if (request_step) begin
+        request_pointer <= request_pointer + 2'd1;
+        request_group <= request_group + 8'd1;
+        if (request_group == 8'(GROUPS - 1)) begin
+          request_scanning <= 1'b0;
+        end
+      end
+      if (request_offset != '0 || request_step) begin
+        request_offset <= request_offset + 3'(request_step) - 3'(release_entry);
+      end
+    end
+  end
+
+  // MAP BEATS
+  // Beats come back in request order, two a group, so the entries awaiting them are queued.
+  assign fill_done = map_fill_valid && fill_second;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || level_start) begin
+      fill_write <= '0;
+      fill_read <= '0;
+      fill_second <= 1'b0;
+    end else begin
+      if (map_request_push) begin
+        fill_write <= fill_write + 2'd1;
+      end
+      if (map_fill_valid) begin
+        fill_second <= !fill_second;
+      end
+      if (fill_done) begin
+        fill_read <= fill_read + 2'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (map_request_push) begin
+      fill_entry[fill_write] <= request_pointer;
+    end
+  end
+
+  // A map half is kept ANDed with its group's frontier bits, which the group's entry holds from before the
+  // request, so the remote list reads its windows from one place.
+  always_comb begin
+    for (int i = 0; i < 256; i++) begin
+      fill_frontier[i] = frontier_word[(i % 32) % 8][fill_entry[fill_read]][4 * (8 * int'(fill_second) + i / 32) + (i % 32) / 8];
+    end
+  end
+
+  for (genvar e = 0; e < ENTRIES; e++) begin : g_map
+    for (genvar h = 0; h < 2; h++) begin : g_half
+      logic         map_clk;
+      logic [255:0] bits;
+
+      clock_gate u_gate (
+        .clk        (clk),
+        .enable     (map_fill_valid && fill_entry[fill_read] == 2'(e) && fill_second == 1'(h)),
+        .test_enable(scan_en),
+        .gated_clk  (map_clk)
+      );
+
+      always_ff @(posedge map_clk) begin
+        bits <= fill_data & fill_frontier;
+      end
+
+      assign map_half[e][h] = bits;
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n || level_start) begin
+        map_ready[e] <= 1'b0;
+      end else if ((fill_done && fill_entry[fill_read] == 2'(e))
+                   || (request_step && !request_needed && request_pointer == 2'(e))) begin
+        map_ready[e] <= 1'b1;
+      end else if (remote_pop && remote_pointer == 2'(e)) begin
+        map_ready[e] <= 1'b0;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n || level_start) begin
+        map_filled[e] <= 1'b0;
+      end else if (fill_done && fill_entry[fill_read] == 2'(e)) begin
+        map_filled[e] <= 1'b1;
+      end else if (request_step && !request_needed && request_pointer == 2'(e)) begin
+        map_filled[e] <= 1'b0;
+      end
+    end
+  end
 
   // WINDOWS
   // Bit j of bank b's word is shard index (64w + j) * 8 + b, so window k of the group (32
   // indices) is bits 4k to 4k + 3 of every bank's word, and its bit m is bank m mod 8, bit
-  // 4k + m / 8.
+  // 4k + m / 8. Map bit i of beat 2g + h is shard index 512g + 256h + i. With the map off the remote
+  // list reads the local list's frontier windows, as both stand on the same entry.
   always_comb begin
     for (int k = 0; k < 16; k++) begin
       for (int m = 0; m < 32; m++) begin
         frontier_window[k][m] = head_frontier[m % 8][4 * k + m / 8];
         unvisited_window[k][m] = head_unvisited[m % 8][4 * k + m / 8];
+        map_window[k][m] = map_half[remote_pointer][k / 8][32 * (k % 8) + m] && map_filled[remote_pointer];
+        remote_window_bits[k][m] = map_active ? map_window[k][m] : frontier_window[k][m];
       end
     end
   end
@@ -184,6 +447,9 @@
       window_partial[k] = group_at && 4'(k) == vertex_count[8:5] && vertex_count[4:0] != '0;
       frontier_live[k] = frontier_window[k] != '0 && (window_full[k] || window_partial[k]);
       unvisited_live[k] = unvisited_window[k] != '0 && (window_full[k] || window_partial[k]);
+      remote_window_full[k] = remote_group_below || (remote_group_at && 4'(k) < vertex_count[8:5]);
+      remote_window_partial[k] = remote_group_at && 4'(k) == vertex_count[8:5] && vertex_count[4:0] != '0;
+      remote_live[k] = remote_window_bits[k] != '0 && (remote_window_full[k] || remote_window_partial[k]);
     end
   end
 
@@ -193,13 +459,13 @@
     .rst_n         (rst_n),
     .level_start   (level_start),
     .discard       (drain),
-    .group_valid   (group_valid),
+    .group_valid   (local_group_valid),
     .group_index   (group),
     .window_bits   (level_bottom_up ? unvisited_window : frontier_window),
     .window_live   (level_bottom_up ? unvisited_live : frontier_live),
     .window_partial(window_partial),
     .partial_mask  (partial_mask),
-    .group_pop     (group_pop),
+    .group_pop     (local_pop),
     .scan_finished (scan_finished),
     .group_done    (local_done),
     .list_valid    (local_valid),
@@ -217,14 +483,14 @@
     .rst_n         (rst_n),
     .level_start   (level_start),
     .discard       (drain || remote_off),
-    .group_valid   (group_valid),
-    .group_index   (group),
-    .window_bits   (frontier_window),
-    .window_live   (frontier_live),
-    .window_partial(window_partial),
+    .group_valid   (remote_group_valid),
+    .group_index   (remote_group),
+    .window_bits   (remote_window_bits),
+    .window_live   (remote_live),
+    .window_partial(remote_window_partial),
     .partial_mask  (partial_mask),
-    .group_pop     (group_pop),
-    .scan_finished (scan_finished),
+    .group_pop     (remote_pop),
+    .scan_finished (remote_scan_finished),
     .group_done    (remote_done),
     .list_valid    (remote_valid),
     .list_ready    (remote_ready),
@@ -238,13 +504,16 @@
   always_comb begin
     empty = local_empty && remote_empty;
     for (int b = 0; b < BANKS; b++) begin
-      empty = empty && count[b] == '0;
+      empty = empty && held[b] == '0;
     end
   end
 
   // CHECKS
   for (genvar b = 0; b < BANKS; b++) begin : g_check
-    credit_kept : assert property (@(posedge clk) disable iff (!rst_n) wrk_valid[b] |-> count[b] != 3'(ENTRIES));
+    credit_kept : assert property (@(posedge clk) disable iff (!rst_n) wrk_valid[b] |-> held[b] != 3'(ENTRIES));
   end
 
+  one_list_behind : assert property (@(posedge clk) disable iff (!rst_n) local_offset == '0 || remote_offset == '0);
+  map_only_on : assert property (@(posedge clk) disable iff (!rst_n) map_request_push |-> map_active);
+
 endmodule
