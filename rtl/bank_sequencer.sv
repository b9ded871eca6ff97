// Command sequencer of a bank: CLEAR, SEED, SWAP and SCAN, with the status outputs.
module bank_sequencer
  import bfs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // COMMANDS
  input  logic                    ctl_cmd_valid,
  input  logic [CMD_W-1:0]        ctl_cmd,
  input  logic [VERTEX_W-1:0]     ctl_arg,
  input  logic [DEPTH_W-1:0]      ctl_depth,

  // UNIT STATE
  input  logic                    pipeline_empty,
  input  logic                    table_empty,
  input  logic                    input_empty,
  input  logic                    record_empty,
  input  logic                    claim_empty,
  input  logic                    scanner_busy,
  input  logic                    input_arriving,

  // EVENTS
  input  logic                    seed_take,
  input  logic                    seed_decided,
  input  logic                    new_vertex,
  input  logic                    scan_done,

  // CONTROLS
  output logic                    seed_request,
  output logic [VERTEX_W-1:0]     seed_arg,
  output logic [DEPTH_W-1:0]      depth,
  output logic                    block,
  output logic                    clear_table,
  output logic                    scan_start,
  output logic                    clear_write,
  output logic                    swap_read,
  output logic [WORD_INDEX_W-1:0] sequence_word,

  // STATUS
  output logic                    sts_idle,
  output logic                    sts_done,
  output logic [LOCAL_W:0]        sts_found
);

  // COMMAND PORT REGISTERS
  logic                cmd_valid_q;
  logic [CMD_W-1:0]    cmd_q;
  logic [VERTEX_W-1:0] arg_q;
  logic [DEPTH_W-1:0]  depth_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_q <= CMD_NONE;
      arg_q <= '0;
      depth_q <= '0;
    end else begin
      cmd_valid_q <= ctl_cmd_valid;
      if (ctl_cmd_valid) begin
        cmd_q <= ctl_cmd;
        arg_q <= ctl_arg;
      end
      depth_q <= ctl_depth;
    end
  end

  assign seed_arg = arg_q;
  assign depth = depth_q;

  // MEMORY SEQUENCES
  // CLEAR zeroes F word n in cycle n, and word n of all four V and N macros
  // in cycles 0 to 127. SWAP reads and zeroes N word n in cycle n, and F
  // takes the word one cycle later.
  typedef enum logic [2:0] {
    IDLE,
    CLEAR_WAIT,
    CLEAR_RUN,
    SWAP_WAIT,
    SWAP_RUN
  } state_t;

  state_t                state_q;
  logic [WORD_INDEX_W:0] count_q;
  logic                  clear_finish;
  logic                  swap_finish;
  logic                  clear_start;
  logic                  swap_start;

  assign clear_start = state_q == CLEAR_WAIT && pipeline_empty;
  assign swap_start = state_q == SWAP_WAIT && pipeline_empty && table_empty;
  assign clear_finish = state_q == CLEAR_RUN && count_q == (WORD_INDEX_W+1)'(255);
  assign swap_finish = state_q == SWAP_RUN && count_q[WORD_INDEX_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (cmd_valid_q && cmd_q == CMD_CLEAR) begin
            state_q <= CLEAR_WAIT;
          end
          if (cmd_valid_q && cmd_q == CMD_SWAP) begin
            state_q <= SWAP_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (clear_start) begin
            state_q <= CLEAR_RUN;
          end
        end
        CLEAR_RUN: begin
          if (clear_finish) begin
            state_q <= IDLE;
          end
        end
        SWAP_WAIT: begin
          if (swap_start) begin
            state_q <= SWAP_RUN;
          end
        end
        SWAP_RUN: begin
          if (swap_finish) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (state_q == CLEAR_RUN || state_q == SWAP_RUN) begin
        count_q <= count_q + 1'b1;
      end else begin
        count_q <= '0;
      end
    end
  end

  assign block = state_q != IDLE;
  assign clear_table = clear_start;
  assign clear_write = state_q == CLEAR_RUN;
  assign swap_read = state_q == SWAP_RUN && !count_q[WORD_INDEX_W];
  assign sequence_word = count_q[WORD_INDEX_W-1:0];

  // SEED AND SCAN
  logic seed_request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_request_q <= 1'b0;
    end else if (cmd_valid_q && cmd_q == CMD_SEED) begin
      seed_request_q <= 1'b1;
    end else if (seed_take) begin
      seed_request_q <= 1'b0;
    end
  end

  assign seed_request = seed_request_q;
  assign scan_start = cmd_valid_q && cmd_q == CMD_SCAN;

  // STATUS
  // New vertices are counted one cycle after decide, still no later than
  // sts_idle can rise.
  logic             done_q;
  logic             idle_q;
  logic [LOCAL_W:0] found_q;
  logic             new_vertex_q;
  logic             busy;

  assign busy = cmd_valid_q || state_q != IDLE || seed_request_q || scanner_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      idle_q <= 1'b0;
      found_q <= '0;
      new_vertex_q <= 1'b0;
    end else begin
      done_q <= clear_finish || swap_finish || seed_decided || scan_done;
      idle_q <= input_empty && pipeline_empty && record_empty && claim_empty && !busy && !input_arriving;
      new_vertex_q <= new_vertex;
      if (clear_finish || swap_finish) begin
        found_q <= '0;
      end else if (new_vertex_q) begin
        found_q <= found_q + 1'b1;
      end
    end
  end

  assign sts_done = done_q;
  assign sts_idle = idle_q;
  assign sts_found = found_q;

endmodule
