// Claim table: the claimed vertices of each bottom-up batch whose head beats are out, oldest batch first.
module edge_stream_claims
  import bfs_pkg::*;
#(
  parameter int BATCHES = 4,
  localparam int POINTER_W = $clog2(BATCHES),
  localparam int COUNT_W = $clog2(BATCHES + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,

  input  logic                            allocate,
  input  logic [11:0]                     allocate_window,
  input  logic                            release_oldest,
  output logic [31:0]                     oldest_mask,

  input  logic [BANKS-1:0]                claimed_valid,
  input  logic [BANKS-1:0][SHARD_W-1:0]   claimed_vertex,

  output logic                            full
);

  logic [BATCHES-1:0]        entry_valid;
  logic [BATCHES-1:0][11:0]  entry_window;
  logic [BATCHES-1:0][31:0]  entry_mask;
  logic [POINTER_W-1:0]      write_pointer;
  logic [POINTER_W-1:0]      read_pointer;
  logic [COUNT_W-1:0]        count;
  logic [BATCHES-1:0][31:0]  set_bits;

  // CLAIMS INTO THE TABLE
  always_comb begin
    for (int e = 0; e < BATCHES; e++) begin
      set_bits[e] = '0;
      for (int j = 0; j < BANKS; j++) begin
        if (claimed_valid[j] && entry_valid[e] && claimed_vertex[j][16:5] == entry_window[e]) begin
          set_bits[e][claimed_vertex[j][4:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int e = 0; e < BATCHES; e++) begin
        if (allocate && write_pointer == POINTER_W'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (release_oldest && read_pointer == POINTER_W'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (allocate) begin
        write_pointer <= (write_pointer == POINTER_W'(BATCHES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (release_oldest) begin
        read_pointer <= (read_pointer == POINTER_W'(BATCHES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(allocate) - COUNT_W'(release_oldest);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BATCHES; e++) begin
      if (allocate && write_pointer == POINTER_W'(e)) begin
        entry_window[e] <= allocate_window;
        entry_mask[e] <= '0;
      end else begin
        entry_mask[e] <= entry_mask[e] | set_bits[e];
      end
    end
  end

  assign oldest_mask = entry_valid[read_pointer] ? entry_mask[read_pointer] : '0;
  assign full = count == COUNT_W'(BATCHES);

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) allocate |-> !full || release_oldest);

endmodule
