// Crossbar queue of one bank: two writes and one credited issue a cycle.
module probe_xbar_queue
  import bfs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // WRITES FROM THE WINDOW
  input  logic               push_first,
  input  logic [PROBE_W-1:0] first_probe,       // a cycle after its push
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
  logic [POINTER_W-1:0]          read_pointer;
  logic [COUNT_W-1:0]            count;             // with the writes still landing
  logic [COUNT_W-1:0]            stored;            // written into the entries
  logic                          land_first;
  logic                          land_second;
  logic [POINTER_W-1:0]          land_pointer;
  logic [POINTER_W-1:0]          land_second_pointer;
  logic [CREDIT_W-1:0]           credits;
  logic                          output_clk;

  // ROOM
  // The entry that issues this cycle counts as free, because a push lands in the entries only at
  // the edge after its own.
  assign issue = (stored != '0) && (credits != '0);
  assign room_one = (count != COUNT_W'(DEPTH)) || issue;
  assign room_two = (count < COUNT_W'(DEPTH - 1)) || (count == COUNT_W'(DEPTH - 1) && issue);

  // LANDING
  // A push is counted at once and written into the entries at the next edge, with the probe that
  // the crossbar takes out of its registered window in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_first <= 1'b0;
      land_second <= 1'b0;
      land_pointer <= '0;
    end else begin
      land_first <= push_first;
      land_second <= push_second;
      land_pointer <= write_pointer;
    end
  end

  // ENTRIES
  // The two writes of a cycle land in entries of opposite parity, so the parity of the write
  // pointer steers the data into every entry of one half.
  assign land_second_pointer = land_pointer + 1'b1;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write_first;
    logic write_second;
    logic               entry_clk;
    logic [PROBE_W-1:0] value;

    assign write_first = land_first && land_pointer == POINTER_W'(e);
    assign write_second = land_second && land_second_pointer == POINTER_W'(e);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_first || write_second),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= (land_pointer[0] == 1'(e)) ? first_probe : second_probe;
    end

    assign entry[e] = value;
  end

  // POINTERS, COUNT AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      stored <= '0;
      credits <= CREDIT_W'(CREDITS);
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push_first) + POINTER_W'(push_second);
      read_pointer <= read_pointer + POINTER_W'(issue);
      count <= count + COUNT_W'(push_first) + COUNT_W'(push_second) - COUNT_W'(issue);
      stored <= stored + COUNT_W'(land_first) + COUNT_W'(land_second) - COUNT_W'(issue);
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
