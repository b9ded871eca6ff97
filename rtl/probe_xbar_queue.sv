// Crossbar queue of one bank: two writes and one credited issue a cycle.
module probe_xbar_queue
  import bfs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // WRITES FROM THE WINDOW
  input  logic               push_first,
  input  logic [PROBE_W-1:0] first_probe,
  input  logic               push_second,
  input  logic [PROBE_W-1:0] second_probe,
  output logic               room_one,
  output logic               room_two,

  // BANK PORT
  output logic               issue,
  output logic               prb_valid,
  output logic [PROBE_W-1:0] prb_data,
  input  logic               prb_credit,

  output logic               empty
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDITS = 8;             // the bank's input buffer
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [DEPTH-1:0][PROBE_W-1:0] entry;
  logic [POINTER_W-1:0]          write_pointer;
  logic [POINTER_W-1:0]          second_pointer;
  logic [POINTER_W-1:0]          read_pointer;
  logic [COUNT_W-1:0]            count;
  logic [CREDIT_W-1:0]           credits;
  logic                          output_clk;

  // ROOM
  // The entry that issues this cycle counts as free, because its write lands at the same edge
  // as its read.
  assign issue = (count != '0) && (credits != '0);
  assign room_one = (count != COUNT_W'(DEPTH)) || issue;
  assign room_two = (count < COUNT_W'(DEPTH - 1)) || (count == COUNT_W'(DEPTH - 1) && issue);

  // ENTRIES
  // The two writes of a cycle land in entries of opposite parity, so the parity of the write
  // pointer steers the data into every entry of one half.
  assign second_pointer = write_pointer + 1'b1;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write_first;
    logic write_second;
    logic               entry_clk;
    logic [PROBE_W-1:0] value;

    assign write_first = push_first && write_pointer == POINTER_W'(e);
    assign write_second = push_second && second_pointer == POINTER_W'(e);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_first || write_second),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= (write_pointer[0] == 1'(e)) ? first_probe : second_probe;
    end

    assign entry[e] = value;
  end

  // POINTERS, COUNT AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_W'(CREDITS);
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push_first) + POINTER_W'(push_second);
      read_pointer <= read_pointer + POINTER_W'(issue);
      count <= count + COUNT_W'(push_first) + COUNT_W'(push_second) - COUNT_W'(issue);
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(prb_credit);
    end
  end

  // OUTPUT REGISTER
  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    prb_data <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_valid <= 1'b0;
    end else begin
      prb_valid <= issue;
    end
  end

  assign empty = (count == '0) && !prb_valid;

  // CHECKS
  second_after_first : assert property (@(posedge clk) disable iff (!rst_n) push_second |-> push_first);
  first_within_room : assert property (@(posedge clk) disable iff (!rst_n) push_first |-> room_one);
  second_within_room : assert property (@(posedge clk) disable iff (!rst_n) push_second |-> room_two);
  credit_overflow : assert property (@(posedge clk) disable iff (!rst_n) prb_credit |-> (credits < CREDIT_W'(CREDITS) || issue));

endmodule
