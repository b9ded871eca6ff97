// Bitmap macros of a bank (V0, V1, N0, N1 and F) and the steering of their ports.
module bank_bitmaps
  import bfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // V READ
  input  logic                    v_read,
  input  logic [WORD_INDEX_W-1:0] v_word,
  output logic [WORD_W-1:0]       v_data,

  // F READ
  input  logic                    f_read,
  input  logic [WORD_INDEX_W-1:0] f_word,
  output logic [WORD_W-1:0]       f_data,

  // WRITE-BACK TO V AND N
  input  logic                    writeback_valid,
  input  logic [WORD_INDEX_W-1:0] writeback_word,
  input  logic [WORD_W-1:0]       writeback_mask,

  // CLEAR AND SWAP
  input  logic                    clear_write,
  input  logic                    swap_read,
  input  logic [WORD_INDEX_W-1:0] sequence_word
);

  localparam int MACRO_W = WORD_INDEX_W - 1;

  // READ SELECT
  logic                    v_select_q;
  logic                    n_select_q;
  logic                    swap_write_q;
  logic [WORD_INDEX_W-1:0] swap_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_write_q <= 1'b0;
    end else begin
      swap_write_q <= swap_read;
    end
  end

  always_ff @(posedge clk) begin
    if (v_read) begin
      v_select_q <= v_word[MACRO_W];
    end
    if (swap_read) begin
      n_select_q <= sequence_word[MACRO_W];
      swap_word_q <= sequence_word;
    end
  end

  // VISITED AND NEXT FRONTIER
  // V and N are written by mask from the pending table, and zeroed by CLEAR.
  // SWAP reads N and zeroes the same word at one edge, which returns the old word.
  logic [WORD_W-1:0]  v_read_data [2];
  logic [WORD_W-1:0]  n_read_data [2];
  logic               zero_n;
  logic [MACRO_W-1:0] sequence_address;
  logic [MACRO_W-1:0] writeback_address;

  assign zero_n = clear_write || swap_read;
  assign sequence_address = sequence_word[MACRO_W-1:0];
  assign writeback_address = writeback_word[MACRO_W-1:0];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic writeback_here;
    logic clear_here;
    logic swap_here;

    assign writeback_here = writeback_valid && writeback_word[MACRO_W] == 1'(m);
    assign clear_here = clear_write && !sequence_word[MACRO_W];
    assign swap_here = swap_read && sequence_word[MACRO_W] == 1'(m);

    sram_bitmap u_visited (
      .clk          (clk),
      .read_enable  (v_read && v_word[MACRO_W] == 1'(m)),
      .read_address (v_word[MACRO_W-1:0]),
      .read_data    (v_read_data[m]),
      .write_enable (writeback_here || clear_here),
      .write_address(clear_write ? sequence_address : writeback_address),
      .write_data   ({WORD_W{!clear_write}}),
      .write_mask   (clear_write ? {WORD_W{1'b1}} : writeback_mask)
    );

    sram_bitmap u_next (
      .clk          (clk),
      .read_enable  (swap_here),
      .read_address (sequence_address),
      .read_data    (n_read_data[m]),
      .write_enable (writeback_here || clear_here || swap_here),
      .write_address(zero_n ? sequence_address : writeback_address),
      .write_data   ({WORD_W{!zero_n}}),
      .write_mask   (zero_n ? {WORD_W{1'b1}} : writeback_mask)
    );
  end

  assign v_data = v_read_data[v_select_q];

  // FRONTIER
  logic [WORD_W-1:0]       n_data;
  logic [WORD_INDEX_W-1:0] f_address;

  assign n_data = n_read_data[n_select_q];

  always_comb begin
    if (clear_write) begin
      f_address = sequence_word;
    end else if (swap_write_q) begin
      f_address = swap_word_q;
    end else begin
      f_address = f_word;
    end
  end

  sram_frontier u_frontier (
    .clk         (clk),
    .enable      (f_read || clear_write || swap_write_q),
    .write_enable(clear_write || swap_write_q),
    .address     (f_address),
    .write_data  (swap_write_q ? n_data : '0),
    .read_data   (f_data)
  );

endmodule
