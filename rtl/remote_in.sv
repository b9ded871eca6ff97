// Remote message input: port queue of two, decision at its head against the running level, and the count.
module remote_in
  import bfs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PORT
  input  logic                rin_valid,
  output logic                rin_ready,
  input  logic [63:0]         rin_data,

  // VISITS TO THE FEEDER
  output logic                visit_valid,
  input  logic                visit_ready,
  output logic [SHARD_W-1:0]  visit_target,
  output logic [VERTEX_W-1:0] visit_parent,

  // LEVEL STATE
  input  logic                level_running,
  input  logic [DEPTH_W-1:0]  level_depth,
  input  logic                swap_hold,
  input  logic                drain,
  input  logic                clear_counts,

  output logic [31:0]         received_count,
  output logic                remote_error,
  output logic                visit_pending,    // a decided VISIT has not reached the feeder
  output logic                empty             // nothing decided or decidable is left
);

  localparam int QUEUE_DEPTH = 2;
  localparam int MESSAGE_W = DEPTH_W + VERTEX_W + SHARD_W;
  localparam int DEPTH_LSB = VERTEX_W + SHARD_W;

  logic [QUEUE_DEPTH-1:0][MESSAGE_W-1:0] entry;
  logic [QUEUE_DEPTH-1:0]                entry_current;
  logic [QUEUE_DEPTH-1:0]                entry_shallower;
  logic [QUEUE_DEPTH-1:0]                stored_current;
  logic [QUEUE_DEPTH-1:0]                stored_shallower;
  logic                                  message_current;
  logic                                  message_shallower;
  logic [MESSAGE_W-1:0]                  message;
  logic                                  accept;
  logic                                  write_pointer;
  logic                                  read_pointer;
  logic [1:0]                            count;
  logic [1:0]                            next_count;
  logic [DEPTH_LSB-1:0]                  head;
  logic                                  head_valid;
  logic                                  head_deeper;
  logic [1:0]                            kept;
  logic                                  kept_deeper;
  logic                                  next_head_deeper;
  logic                                  next_level_open;
  logic                                  port_ready;
  logic                                  level_open;
  logic                                  deciding;
  logic                                  pass;
  logic                                  drop;
  logic                                  discard;
  logic                                  pop;
  logic                                  output_load;
  logic                                  skid_valid;
  logic [SHARD_W-1:0]                    skid_target;
  logic [VERTEX_W-1:0]                   skid_parent;
  logic                                  skid_clk;
  logic                                  visit_clk;
  logic                                  decided;

  // PORT QUEUE
  // Each entry keeps two flags that compare its depth with level_depth, refreshed every cycle, so
  // the decision and rin_ready read flops and not a 16-bit compare.
  assign accept = rin_valid && rin_ready;
  assign message = {rin_data[MSG_DEPTH_LSB +: DEPTH_W], rin_data[MSG_PARENT_LSB +: VERTEX_W],
                    rin_data[MSG_VERTEX_LSB +: SHARD_W]};

  // The port's message is compared on its own, so that rin_valid only selects between two flags
  assign message_current = message[DEPTH_LSB +: DEPTH_W] == level_depth;
  assign message_shallower = message[DEPTH_LSB +: DEPTH_W] < level_depth;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                 write;
    logic                 entry_clk;
    logic [MESSAGE_W-1:0] value;

    assign write = accept && write_pointer == 1'(e);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= message;
    end

    assign entry[e] = value;

    assign stored_current[e] = value[DEPTH_LSB +: DEPTH_W] == level_depth;
    assign stored_shallower[e] = value[DEPTH_LSB +: DEPTH_W] < level_depth;

    always_ff @(posedge clk) begin
      entry_current[e] <= write ? message_current : stored_current[e];
      entry_shallower[e] <= write ? message_shallower : stored_shallower[e];
    end
  end

  assign next_count = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      count <= next_count;
      head_valid <= next_count != '0;
    end
  end

  assign head = entry[read_pointer][DEPTH_LSB-1:0];
  assign head_deeper = head_valid && !entry_current[read_pointer] && !entry_shallower[read_pointer];

  // DECISION
  // The head is decided only while a level runs outside the swap, or during drain. level_open
  // trails the level state by one cycle because the depth flags were compared one cycle earlier,
  // and level_depth moves only while no level runs.
  assign next_level_open = level_running && !swap_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_open <= 1'b0;
    end else begin
      level_open <= next_level_open;
    end
  end

  assign deciding = head_valid && level_open && level_running && !swap_hold;
  assign pass = deciding && entry_current[read_pointer] && !skid_valid;
  assign drop = deciding && entry_shallower[read_pointer];
  assign discard = head_valid && drain;
  assign pop = pass || drop || discard;

  // PORT READY
  // A deeper message at the head closes the port until its level opens. The ready is registered from
  // the queue's next state, so the port sees a flop and the reset copy only. The next head is a kept
  // entry unless the queue empties, so the port's message reaches the flop through its compare alone.
  assign kept = count - 2'(pop);
  assign kept_deeper = !stored_current[read_pointer ^ pop] && !stored_shallower[read_pointer ^ pop];
  assign next_head_deeper = kept != '0 ? kept_deeper : accept && !message_current && !message_shallower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= next_count != 2'(QUEUE_DEPTH) && (drain || next_level_open)
                    && !(next_head_deeper && next_level_open);
    end
  end

  assign rin_ready = rst_n && port_ready;

  // VISIT OUTPUT AND SKID
  // A decision needs only the skid register free, so visit_ready from the feeder steers the two
  // registers and never reaches the queue or the port.
  assign output_load = !visit_valid || visit_ready;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (pass && !output_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_parent <= head[SHARD_W +: VERTEX_W];
    skid_target <= head[0 +: SHARD_W];
  end

  clock_gate u_visit_gate (
    .clk        (clk),
    .enable     (output_load && (skid_valid || pass)),
    .test_enable(scan_en),
    .gated_clk  (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    visit_parent <= skid_valid ? skid_parent : head[SHARD_W +: VERTEX_W];
    visit_target <= skid_valid ? skid_target : head[0 +: SHARD_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      skid_valid <= 1'b0;
      remote_error <= 1'b0;
    end else begin
      if (output_load) begin
        visit_valid <= skid_valid || pass;
        skid_valid <= 1'b0;
      end else if (pass) begin
        skid_valid <= 1'b1;
      end
      remote_error <= drop;
    end
  end

  assign visit_pending = visit_valid || skid_valid;

  // RECEIVED COUNT
  // Messages are counted as they are decided, one cycle behind to keep the adder off the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
      received_count <= '0;
    end else begin
      decided <= pop;
      if (clear_counts) begin
        received_count <= 32'(decided);
      end else begin
        received_count <= received_count + 32'(decided);
      end
    end
  end

  // A message of a later level waits at the head and does not hold up level done.
  assign empty = !visit_pending && !decided && (!head_valid || head_deeper);

  // CHECKS
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) accept |-> count != 2'(QUEUE_DEPTH));
  skid_behind_output : assert property (@(posedge clk) disable iff (!rst_n) skid_valid |-> visit_valid);

endmodule
