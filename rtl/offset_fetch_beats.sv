// Offset beat buffer: the requested offset beats in arrival order, each with the zero-degree flags of its slots.
module offset_fetch_beats
  import bfs_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             scan_en,

  input  logic             fill_valid,
  input  logic [255:0]     fill_data,

  output logic             head_valid,
  output logic [255:0]     head_data,
  output logic [6:0]       head_zero,         // slot k and k + 1 hold the same offset
  output logic             second_valid,
  output logic [31:0]      second_word,       // slot 0 of the beat after the head
  input  logic             pop,

  output logic             empty
);

  logic [DEPTH-1:0][255:0] entry;
  logic [DEPTH-1:0][6:0]   entry_zero;
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [POINTER_W-1:0]    second_pointer;
  logic [COUNT_W-1:0]      count;
  logic [6:0]              fill_zero;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      fill_zero[k] = fill_data[32 * k +: 32] == fill_data[32 * (k + 1) +: 32];
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic [6:0]   zero;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (fill_valid && write_pointer == POINTER_W'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= fill_data;
      zero <= fill_zero;
    end

    assign entry[e] = data;
    assign entry_zero[e] = zero;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (fill_valid) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      // Pop arrives late, so it picks between the two counts rather than entering an adder.
      if (pop) begin
        count <= fill_valid ? count : count - 1'b1;
      end else begin
        count <= fill_valid ? count + 1'b1 : count;
      end
    end
  end

  assign second_pointer = (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];
  assign head_zero = entry_zero[read_pointer];
  assign second_valid = count > COUNT_W'(1);
  assign second_word = entry[second_pointer][31:0];
  assign empty = count == '0;

  // CHECKS
  room_reserved : assert property (@(posedge clk) disable iff (!rst_n) fill_valid |-> count != COUNT_W'(DEPTH) || pop);
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
