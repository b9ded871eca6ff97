// Remote message input: port queue, depth check against the running level, and the count.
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
  output logic                empty
);

  localparam int QUEUE_DEPTH = 2;
  localparam int MESSAGE_W = DEPTH_W + VERTEX_W + SHARD_W;

  logic                 accept;
  logic [MESSAGE_W-1:0] head;
  logic                 head_valid;
  logic [1:0]           count;
  logic [1:0]           next_count;
  logic [DEPTH_W-1:0]   head_depth;
  logic                 deciding;
  logic                 head_deeper;
  logic                 pass;
  logic                 drop;
  logic                 pop;
  logic                 output_free;
  logic                 visit_clk;
  logic                 decided;

  // PORT QUEUE
  // rin_ready is a register, so it follows the level state with one cycle of delay. Every
  // message that slips in then waits in the queue, which the swap and level done wait on.
  assign accept = rin_valid && rin_ready;

  fifo_flops #(
    .WIDTH(MESSAGE_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (accept),
    .push_data ({rin_data[MSG_DEPTH_LSB +: DEPTH_W], rin_data[MSG_PARENT_LSB +: VERTEX_W], rin_data[MSG_VERTEX_LSB +: SHARD_W]}),
    .pop       (pop),
    .head_data (head),
    .head_valid(head_valid),
    .count     (count)
  );

  // DECISION
  // A message of the running level becomes a VISIT, a shallower one is dropped with an error,
  // and a deeper one waits at the head. During drain every message is discarded.
  assign head_depth = head[VERTEX_W + SHARD_W +: DEPTH_W];
  assign deciding = head_valid && (level_running || swap_hold || drain);
  assign head_deeper = head_depth > level_depth;
  assign output_free = !visit_valid || visit_ready;
  assign pass = deciding && !drain && head_depth == level_depth && output_free;
  assign drop = deciding && !drain && head_depth < level_depth;
  assign pop = pass || drop || (deciding && drain);

  clock_gate u_visit_gate (
    .clk        (clk),
    .enable     (pass),
    .test_enable(scan_en),
    .gated_clk  (visit_clk)
  );

  always_ff @(posedge visit_clk) begin
    visit_parent <= head[SHARD_W +: VERTEX_W];
    visit_target <= head[0 +: SHARD_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      remote_error <= 1'b0;
    end else begin
      if (output_free) begin
        visit_valid <= pass;
      end
      remote_error <= drop;
    end
  end

  // PORT READY
  assign next_count = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_ready <= 1'b0;
    end else begin
      rin_ready <= next_count != 2'(QUEUE_DEPTH)
                && (drain || (level_running && !swap_hold && !(head_valid && head_deeper && !pop)));
    end
  end

  // RECEIVED COUNT
  // Messages are counted as they are decided. A message held for a later level is then counted
  // in that level, after the START that clears the count. The count follows one cycle behind,
  // which keeps the adder off the decision path.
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

  assign empty = !head_valid && !visit_valid && !decided;

endmodule
