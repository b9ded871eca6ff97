// Bitmap scanner of a bank: sends every frontier word with its unvisited word on the work port.
module bank_scanner
  import bfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,

  // READ SLOTS
  output logic                    scan_request,
  output logic [WORD_INDEX_W-1:0] scan_word,
  input  logic                    scan_take,

  // SRAM READ DATA
  input  logic [WORD_W-1:0]       v_data,
  input  logic [WORD_W-1:0]       f_data,

  // SCANNED WORDS OUT
  output logic                    wrk_valid,
  output logic [WORK_W-1:0]       wrk_data,
  input  logic                    wrk_credit,

  output logic                    done,
  output logic                    busy
);

  localparam int CREDITS = 4;

  // WORD SEQUENCE
  logic                    running_q;
  logic [WORD_INDEX_W:0]   next_word_q;
  logic [2:0]              credits_q;
  logic                    credit_in_q;
  logic                    issue_q;
  logic [WORD_INDEX_W-1:0] issue_word_q;
  logic                    read_q;
  logic [WORD_INDEX_W-1:0] read_word_q;

  assign scan_request = running_q && !next_word_q[WORD_INDEX_W] && credits_q != 3'd0;
  assign scan_word = next_word_q[WORD_INDEX_W-1:0];
  assign done = read_q && &read_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      next_word_q <= '0;
      credits_q <= 3'(CREDITS);
      credit_in_q <= 1'b0;
      issue_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
        next_word_q <= '0;
      end else begin
        if (done) begin
          running_q <= 1'b0;
        end
        if (scan_take) begin
          next_word_q <= next_word_q + 1'b1;
        end
      end
      credits_q <= credits_q + 3'(credit_in_q) - 3'(scan_take);
      credit_in_q <= wrk_credit;
      issue_q <= scan_take;
      read_q <= issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_take) begin
      issue_word_q <= scan_word;
    end
    if (issue_q) begin
      read_word_q <= issue_word_q;
    end
  end

  // WORK PORT REGISTER
  logic                wrk_valid_q;
  logic [WORK_W-1:0]   wrk_data_q;
  logic                wrk_clk;

  clock_gate u_wrk_gate (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(scan_en),
    .gated_clk  (wrk_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrk_valid_q <= 1'b0;
    end else begin
      wrk_valid_q <= read_q;
    end
  end

  always_ff @(posedge wrk_clk) begin
    wrk_data_q[WORK_INDEX_LSB +: WORD_INDEX_W] <= read_word_q;
    wrk_data_q[WORK_FRONTIER_LSB +: WORD_W] <= f_data;
    wrk_data_q[WORK_UNVISITED_LSB +: WORD_W] <= ~v_data;
  end

  assign wrk_valid = wrk_valid_q;
  assign wrk_data = wrk_data_q;

  assign busy = running_q || wrk_valid_q;

endmodule
