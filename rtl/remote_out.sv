// Remote message output: queue of the streamer's messages, the port register and the count.
module remote_out
  import bfs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // MESSAGES FROM THE STREAMER
  input  logic        message_valid,
  output logic        message_ready,
  input  logic [63:0] message_data,

  // PORT
  output logic        rout_valid,
  input  logic        rout_ready,
  output logic [63:0] rout_data,

  input  logic        clear_counts,
  output logic [31:0] sent_count,
  output logic        empty
);

  localparam int QUEUE_DEPTH = 2;                 // message_ready is a register, so two keep one a cycle
  localparam int MESSAGE_W = MSG_DEPTH_LSB + DEPTH_W;   // bits [63:62] are zero
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic                 push;
  logic                 pop;
  logic [MESSAGE_W-1:0] head;
  logic                 head_valid;
  logic [COUNT_W-1:0]   count;
  logic [MESSAGE_W-1:0] port_message;
  logic                 port_clk;
  logic                 port_valid;
  logic                 send;
  logic                 sent;

  // QUEUE
  assign push = message_valid && message_ready;

  fifo_flops #(
    .WIDTH(MESSAGE_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (message_data[MESSAGE_W-1:0]),
    .pop       (pop),
    .head_data (head),
    .head_valid(head_valid),
    .count     (count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_ready <= 1'b0;
    end else begin
      message_ready <= (count + COUNT_W'(push) - COUNT_W'(pop)) != COUNT_W'(QUEUE_DEPTH);
    end
  end

  // PORT REGISTER
  assign send = port_valid && rout_ready;
  assign pop = head_valid && (!port_valid || rout_ready);

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_message <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (!port_valid || rout_ready) begin
      port_valid <= head_valid;
    end
  end

  // The port valid is gated with rst_n, so it is low from the first cycle of a reset.
  assign rout_valid = rst_n && port_valid;
  assign rout_data = {2'b00, port_message};

  // SENT COUNT
  // The count follows one cycle behind, because rout_ready arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_count <= '0;
    end else begin
      sent <= send;
      if (clear_counts) begin
        sent_count <= 32'(sent);
      end else begin
        sent_count <= sent_count + 32'(sent);
      end
    end
  end

  assign empty = !head_valid && !port_valid && !sent;

endmodule
