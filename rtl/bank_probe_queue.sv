// In-order queue of one probe kind behind the probe port register, with a bypass when it is empty.
module bank_probe_queue #(
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // FROM THE PORT REGISTER
  input  logic             arrive,
  input  logic [WIDTH-1:0] arrive_data,

  // TO ISSUE
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             take,

  output logic             empty
);

  // Eight entries, because every probe that the crossbar's credits allow
  // can be of one kind.
  localparam int DEPTH = 8;

  // ENTRIES
  // A probe waits here only when it cannot issue in the cycle after its port
  // register. The port register is copied into the entry at the write
  // pointer in every cycle that it holds a probe of this kind, and the
  // pointer moves only on a push, which keeps the arbitration off the gate
  // enables.
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [2:0]       read_q;
  logic [2:0]       write_q;
  logic [3:0]       count_q;
  logic             stored_q;
  logic             push;
  logic             pop;

  assign empty = !stored_q;
  assign push = arrive && !(empty && take);
  assign pop = !empty && take;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (arrive && write_q == 3'(k)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= arrive_data;
    end

    assign entry_data[k] = entry_q;
  end

  // POINTERS
  // The empty flag has a register of its own, because the valid drives the
  // issue arbitration and the address muxes early in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      stored_q <= 1'b0;
    end else begin
      stored_q <= push || count_q > 4'd1 || (count_q == 4'd1 && !pop);
      if (push) begin
        write_q <= write_q + 3'd1;
      end
      if (pop) begin
        read_q <= read_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  // HEAD
  assign valid = arrive || !empty;
  assign data = empty ? arrive_data : entry_data[read_q];

endmodule
