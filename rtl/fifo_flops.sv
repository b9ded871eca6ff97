// First-in first-out queue in flops, one push and one pop a cycle.
module fifo_flops #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic               head_valid,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [COUNT_W-1:0]          next_count;

  // ENTRIES
  // Each entry has its own clock gate, so an entry takes push_data without a hold mux.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_W'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[e] = value;
  end

  // POINTERS AND COUNT
  // head_valid is a register of its own, so readers of the head do not wait for a compare on
  // the count.
  assign next_count = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= next_count;
      head_valid <= (next_count != '0);
    end
  end

  assign head_data = entry[read_pointer];

  // CHECKS
  overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> (count < COUNT_W'(DEPTH) || pop));
  underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
