// Pending-update table of a bank: set bits not yet written to V, and the two most recent victims.
module bank_pending_table
  import bfs_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,

  // DECIDE
  input  logic                    decide_visit,
  input  logic [WORD_INDEX_W-1:0] decide_word,
  input  logic [5:0]              decide_bit,
  input  logic                    decide_read_bit,
  output logic                    new_vertex,

  // WRITE-BACK TO V AND N
  output logic                    writeback_valid,
  output logic [WORD_INDEX_W-1:0] writeback_word,
  output logic [WORD_W-1:0]       writeback_mask,

  output logic                    empty
);

  localparam int VICTIMS = 2;

  // ENTRIES
  // Entries form a ring: allocation at the tail, write-back at the head, so
  // the oldest entry is written back first. Head and tail are one-hot.
  logic [DEPTH-1:0]        entry_valid_q;
  logic [WORD_INDEX_W-1:0] entry_word [DEPTH];
  logic [WORD_W-1:0]       entry_bits [DEPTH];
  logic [DEPTH-1:0]        head_q;
  logic [DEPTH-1:0]        tail_q;

  // WRITE-BACK
  // The head is written back when the table is full or no VISIT decides.
  // A full table writes back in the same cycle as it allocates, into the
  // slot that the head frees.
  logic full;
  logic evict;

  assign full = &entry_valid_q;
  assign evict = full || (|entry_valid_q && !decide_visit);

  always_comb begin
    writeback_word = '0;
    writeback_mask = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (head_q[k]) begin
        writeback_word = writeback_word | entry_word[k];
        writeback_mask = writeback_mask | entry_bits[k];
      end
    end
  end

  assign writeback_valid = evict;

  // VICTIMS
  // V takes a write-back at the end of its cycle, and the two VISITs whose
  // reads were sampled up to that edge decide in the next two cycles, so the
  // entry stays in the compare for two cycles after it leaves the table.
  logic [VICTIMS-1:0]      victim_valid_q;
  logic [WORD_INDEX_W-1:0] victim_word [VICTIMS];
  logic [WORD_W-1:0]       victim_bits [VICTIMS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid_q <= '0;
    end else if (clear) begin
      victim_valid_q <= '0;
    end else begin
      victim_valid_q <= {victim_valid_q[0], evict};
    end
  end

  for (genvar v = 0; v < VICTIMS; v++) begin : g_victim
    logic                    victim_clk;
    logic [WORD_INDEX_W-1:0] word_q;
    logic [WORD_W-1:0]       bits_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (v == 0 ? evict : victim_valid_q[0]),
      .test_enable(scan_en),
      .gated_clk  (victim_clk)
    );

    always_ff @(posedge victim_clk) begin
      if (v == 0) begin
        word_q <= writeback_word;
        bits_q <= writeback_mask;
      end else begin
        word_q <= victim_word[0];
        bits_q <= victim_bits[0];
      end
    end

    assign victim_word[v] = word_q;
    assign victim_bits[v] = bits_q;
  end

  // COMPARE AND FORWARD
  logic [DEPTH-1:0]   entry_match;
  logic [DEPTH-1:0]   entry_hit;
  logic [DEPTH-1:0]   entry_merge;
  logic [VICTIMS-1:0] victim_hit;
  logic               visited;
  logic               allocate;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_match[k] = entry_valid_q[k] && entry_word[k] == decide_word;
      entry_hit[k] = entry_match[k] && entry_bits[k][decide_bit];
      entry_merge[k] = entry_match[k] && !(evict && head_q[k]);
    end
    for (int v = 0; v < VICTIMS; v++) begin
      victim_hit[v] = victim_valid_q[v] && victim_word[v] == decide_word && victim_bits[v][decide_bit];
    end
  end

  assign visited = decide_read_bit || |entry_hit || |victim_hit;
  assign new_vertex = decide_visit && !visited;
  assign allocate = new_vertex && !(|entry_merge);

  // ENTRY UPDATE
  // A VISIT that matches the head being written back takes a new entry,
  // because the write-back leaves with the head's bits as they were.
  // The gate of an entry opens on the address match alone, and new_vertex
  // enters through the data, because a gate's enable is due earlier than
  // a register's input. The tail slot is free or leaving, so loading it
  // when nothing is allocated is harmless.
  logic [DEPTH-1:0]  entry_load;
  logic [WORD_W-1:0] bit_select;
  logic [WORD_W-1:0] bit_set;

  assign bit_select = WORD_W'(1) << decide_bit;
  assign bit_set = bit_select & {WORD_W{new_vertex}};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                    entry_clk;
    logic [WORD_INDEX_W-1:0] word_q;
    logic [WORD_W-1:0]       bits_q;

    assign entry_load[k] = (new_vertex && entry_merge[k]) || (allocate && tail_q[k]);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (decide_visit && (entry_merge[k] || tail_q[k])),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= decide_word;
      bits_q <= tail_q[k] ? bit_select : bits_q | bit_set;
    end

    assign entry_word[k] = word_q;
    assign entry_bits[k] = bits_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      head_q <= DEPTH'(1);
      tail_q <= DEPTH'(1);
    end else if (clear) begin
      entry_valid_q <= '0;
      head_q <= DEPTH'(1);
      tail_q <= DEPTH'(1);
    end else begin
      entry_valid_q <= entry_load | (entry_valid_q & ~(head_q & {DEPTH{evict}}));
      if (evict) begin
        head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
      end
      if (allocate) begin
        tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
      end
    end
  end

  assign empty = !(|entry_valid_q) && !(|victim_valid_q);

endmodule
