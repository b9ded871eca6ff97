// Command sequencer of the tile: bank commands, level start and done, swap, drain, status and counters.
module tile_ctrl
  import bfs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // COMMANDS FROM THE REGISTERS
  input  logic                       command_valid,
  input  logic [2:0]                 command,
  input  logic                       command_refused,
  input  logic                       level_write,
  input  logic [DEPTH_W-1:0]         level_write_data,
  input  logic [TILE_W-1:0]          tile_id,
  input  logic [VERTEX_W-1:0]        root,

  // STATUS AND COUNTERS TO THE REGISTERS
  output logic                       busy,
  output logic                       drained,
  output logic [9:0]                 status,
  output logic [DEPTH_W-1:0]         level,
  output logic [17:0]                found,
  output logic [17:0]                visited,
  output logic [31:0]                level_cycles,
  output logic [31:0]                probes,

  // BANK COMMANDS AND STATUS
  output logic [BANKS-1:0]           bank_command_valid,
  output logic [CMD_W-1:0]           bank_command,
  output logic [VERTEX_W-1:0]        bank_argument,
  output logic [DEPTH_W-1:0]         bank_depth,
  input  logic [BANKS-1:0]           bank_idle,
  input  logic [BANKS-1:0]           bank_done,
  input  logic [BANKS*(LOCAL_W+1)-1:0] bank_found,

  // DIRECTION ESTIMATE
  input  logic                       next_bottom_up,
  output logic                       estimate_start,
  output logic [17:0]                estimate_found,
  output logic                       estimate_level_ran,
  output logic                       estimate_ran_bottom_up,
  input  logic                       estimate_done,
  output logic                       search_clear,

  // LEVEL CONTROL OF THE OTHER UNITS
  output logic                       level_start,
  output logic                       level_bottom_up,
  output logic                       level_running,
  output logic [DEPTH_W-1:0]         level_depth,
  output logic                       swap_hold,
  output logic                       drain,
  output logic                       stream_drain,
  output logic                       record_flush,
  output logic                       clear_counts,

  // UNIT STATUS
  input  logic                       streams_done,
  input  logic                       units_empty,
  input  logic                       probes_empty,
  input  logic                       remote_in_empty,
  input  logic                       remote_in_pending,
  input  logic                       remote_out_empty,
  input  logic                       record_empty,
  input  logic                       drain_done,
  input  logic                       outputs_open,
  input  logic                       remote_error,
  input  logic [3:0]                 probe_count
);

  localparam logic [2:0] COMMAND_CLEAR = 3'd1;
  localparam logic [2:0] COMMAND_SEED = 3'd2;
  localparam logic [2:0] COMMAND_START = 3'd3;
  localparam logic [2:0] COMMAND_SWAP = 3'd4;
  localparam logic [2:0] COMMAND_DRAIN = 3'd5;
  localparam int FOUND_W = LOCAL_W + 1;

  typedef enum logic [3:0] {
    IDLE,
    CLEAR_QUIET,
    CLEAR_ISSUE,
    CLEAR_RUN,
    SEED_ISSUE,
    SEED_RUN,
    SEED_FLUSH,
    START_ISSUE,
    LEVEL_RUN,
    LEVEL_FLUSH,
    SWAP_QUIET,
    SWAP_RUN,
    SETTLE,
    DRAIN_RUN
  } state_t;

  state_t              state;
  state_t              state_next;
  logic [2:0]          running_command;
  logic [BANKS-1:0]    bank_pending;
  logic [2:0]          quiet_count;
  logic                wait_condition;
  logic                condition_held;
  logic                level_ran;
  logic                estimate_finished;
  logic [DEPTH_W-1:0]  next_depth;

  // STATUS BITS
  logic                clear_done;
  logic                seed_done;
  logic                level_done;
  logic                swap_done;
  logic                drain_complete;
  logic                depth_error;
  logic                command_error;
  logic                remote_error_seen;

  // REGISTERED BANK STATUS
  logic [BANKS-1:0]    idle_registered;
  logic [BANKS-1:0]    done_registered;
  logic [FOUND_W-1:0]  found_registered [BANKS];
  logic [FOUND_W:0]    found_pair [BANKS/2];
  logic [FOUND_W+1:0]  found_half [2];
  logic [9:0]          sum_low;              // low nine bits of the two halves, with their carry
  logic [FOUND_W+1:9]  high_first;           // the halves' upper bits, a cycle behind
  logic [FOUND_W+1:9]  high_second;
  logic [17:0]         bank_sum;             // found by the banks since their last SWAP or CLEAR
  logic                all_idle;

  // COUNTER INPUTS
  logic [3:0]          probe_count_registered;
  logic [17:0]         found_base;
  logic [17:0]         visited_base;
  logic [17:0]         next_found;
  logic [17:0]         next_visited;
  logic                counts_frozen;
  logic                bank_clear_issue;
  logic                bank_swap_issue;
  logic                counts_thaw;
  logic                found_restart;

  assign all_idle = &idle_registered;
  assign next_depth = level + 16'd1;

  // BANK STATUS PIPELINE
  // Bank status is registered at the top first, because the end pairs are two bank pitches away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_registered <= '0;
      done_registered <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        found_registered[bank] <= '0;
      end
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        found_pair[pair] <= '0;
      end
      found_half[0] <= '0;
      found_half[1] <= '0;
      sum_low <= '0;
      high_first <= '0;
      high_second <= '0;
      bank_sum <= '0;
    end else begin
      idle_registered <= bank_idle;
      done_registered <= bank_done;
      for (int bank = 0; bank < BANKS; bank++) begin
        found_registered[bank] <= bank_found[bank*FOUND_W +: FOUND_W];
      end
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        found_pair[pair] <= {1'b0, found_registered[2*pair]} + {1'b0, found_registered[2*pair+1]};
      end
      found_half[0] <= {1'b0, found_pair[0]} + {1'b0, found_pair[1]};
      found_half[1] <= {1'b0, found_pair[2]} + {1'b0, found_pair[3]};
      sum_low <= {1'b0, found_half[0][8:0]} + {1'b0, found_half[1][8:0]};
      high_first <= found_half[0][FOUND_W+1:9];
      high_second <= found_half[1][FOUND_W+1:9];
      bank_sum <= {9'(high_first) + 9'(high_second) + 9'(sum_low[9]), sum_low[8:0]};
    end
  end

  // WAIT CONDITIONS
  // Unit status arrives with different latencies, so a condition counts only after it has held for eight cycles.
  always_comb begin
    case (state)
      CLEAR_QUIET: wait_condition = probes_empty && !remote_in_pending && all_idle && record_empty;
      CLEAR_RUN: wait_condition = bank_pending == '0;
      SEED_RUN: wait_condition = bank_pending == '0;
      SEED_FLUSH: wait_condition = all_idle && record_empty;
      LEVEL_RUN: wait_condition = bank_pending == '0 && streams_done && units_empty && remote_in_empty && all_idle;
      LEVEL_FLUSH: wait_condition = streams_done && units_empty && remote_in_empty && all_idle && record_empty
                                 && remote_out_empty;
      SWAP_QUIET: wait_condition = probes_empty && !remote_in_pending && all_idle && record_empty;
      SWAP_RUN: wait_condition = bank_pending == '0 && estimate_finished;
      SETTLE: wait_condition = 1'b1;
      DRAIN_RUN: wait_condition = drain_done && !outputs_open && probes_empty && all_idle && record_empty
                               && remote_out_empty;
      default: wait_condition = 1'b0;
    endcase
  end

  assign condition_held = wait_condition && quiet_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (state_next != state || !wait_condition) begin
      quiet_count <= '0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (command_valid) begin
          case (command)
            COMMAND_CLEAR: state_next = CLEAR_QUIET;
            COMMAND_SEED: state_next = root[VERTEX_W-1:SHARD_W] == tile_id ? SEED_ISSUE : IDLE;
            COMMAND_START: state_next = level == 16'hFFFF ? IDLE : START_ISSUE;
            COMMAND_SWAP: state_next = SWAP_QUIET;
            COMMAND_DRAIN: state_next = DRAIN_RUN;
            default: state_next = IDLE;
          endcase
        end
      end
      CLEAR_QUIET: state_next = condition_held && bank_pending == '0 ? CLEAR_ISSUE : CLEAR_QUIET;
      CLEAR_ISSUE: state_next = bank_pending == '0 ? CLEAR_RUN : CLEAR_ISSUE;
      CLEAR_RUN: state_next = condition_held ? SETTLE : CLEAR_RUN;
      SEED_ISSUE: state_next = bank_pending == '0 ? SEED_RUN : SEED_ISSUE;
      SEED_RUN: state_next = condition_held ? SEED_FLUSH : SEED_RUN;
      SEED_FLUSH: state_next = condition_held ? IDLE : SEED_FLUSH;
      START_ISSUE: state_next = bank_pending == '0 ? LEVEL_RUN : START_ISSUE;
      LEVEL_RUN: state_next = condition_held ? LEVEL_FLUSH : LEVEL_RUN;
      LEVEL_FLUSH: state_next = condition_held ? IDLE : LEVEL_FLUSH;
      SWAP_QUIET: state_next = condition_held && bank_pending == '0 ? SWAP_RUN : SWAP_QUIET;
      SWAP_RUN: state_next = condition_held ? SETTLE : SWAP_RUN;
      SETTLE: state_next = quiet_count == 3'd3 ? IDLE : SETTLE;
      DRAIN_RUN: state_next = condition_held ? IDLE : DRAIN_RUN;
      default: state_next = IDLE;
    endcase

    // DRAIN is taken in any state
    if (command_valid && command == COMMAND_DRAIN) begin
      state_next = DRAIN_RUN;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running_command <= '0;
      bank_pending <= '0;
      bank_command_valid <= '0;
      bank_command <= CMD_NONE;
      bank_argument <= '0;
      bank_depth <= 16'd1;
      level <= '0;
      level_ran <= 1'b0;
      level_start <= 1'b0;
      level_bottom_up <= 1'b0;
      level_running <= 1'b0;
      level_depth <= 16'd1;
      swap_hold <= 1'b0;
      drain <= 1'b0;
      stream_drain <= 1'b0;
      record_flush <= 1'b0;
      estimate_start <= 1'b0;
      estimate_found <= '0;
      estimate_level_ran <= 1'b0;
      estimate_ran_bottom_up <= 1'b0;
      estimate_finished <= 1'b0;
      search_clear <= 1'b0;
      clear_done <= 1'b0;
      seed_done <= 1'b0;
      level_done <= 1'b0;
      swap_done <= 1'b0;
      drain_complete <= 1'b0;
      depth_error <= 1'b0;
      command_error <= 1'b0;
      remote_error_seen <= 1'b0;
    end else begin
      state <= state_next;
      bank_command_valid <= '0;
      level_start <= 1'b0;
      estimate_start <= 1'b0;
      search_clear <= 1'b0;
      record_flush <= 1'b0;

      // Bank pending bits clear on each bank's done pulse
      bank_pending <= bank_pending & ~done_registered;

      // Depth follows LEVEL only while no level runs and swap_hold is low, because remote_in decides each message
      // against it. A message of the next level therefore waits in remote_in until START.
      if (!level_running && !swap_hold) begin
        bank_depth <= next_depth;
        level_depth <= next_depth;
      end

      if (estimate_done) begin
        estimate_finished <= 1'b1;
      end

      if (remote_error) begin
        remote_error_seen <= 1'b1;
      end

      if (command_refused) begin
        command_error <= 1'b1;
      end

      if (level_write) begin
        level <= level_write_data;
      end

      // COMMAND TAKEN
      if (command_valid) begin
        running_command <= command;
        clear_done <= 1'b0;
        seed_done <= 1'b0;
        level_done <= 1'b0;
        swap_done <= 1'b0;
        drain_complete <= 1'b0;
        command_error <= 1'b0;
        if (command == COMMAND_START && level == 16'hFFFF && state == IDLE) begin
          depth_error <= 1'b1;
          level_done <= 1'b1;
        end
        if (command == COMMAND_SEED && root[VERTEX_W-1:SHARD_W] != tile_id && state == IDLE) begin
          seed_done <= 1'b1;
        end
        // The front end stays stopped from DRAIN to the next START, whose level start flushes what the drain
        // left in it. remote_in discards messages only until CLEAR.
        if (command == COMMAND_DRAIN) begin
          drain <= 1'b1;
          stream_drain <= 1'b1;
          level_running <= 1'b0;
          swap_hold <= 1'b0;
        end
      end

      case (state)
        // VISITs that remote_in decided before CLEAR must reach the banks and write their records before the
        // banks clear, or they would mark vertices of the next search. swap_hold stops further decisions.
        CLEAR_QUIET: begin
          swap_hold <= 1'b1;
          record_flush <= !condition_held;
        end

        CLEAR_ISSUE: begin
          if (bank_pending == '0) begin
            bank_command_valid <= '1;
            bank_command <= CMD_CLEAR;
            bank_pending <= '1;
            level <= '0;
            level_ran <= 1'b0;
            depth_error <= 1'b0;
            remote_error_seen <= 1'b0;
            drain <= 1'b0;
            level_running <= 1'b0;
            swap_hold <= 1'b0;
            level_bottom_up <= 1'b0;
            search_clear <= 1'b1;
          end
        end

        SEED_ISSUE: begin
          if (bank_pending == '0) begin
            for (int bank = 0; bank < BANKS; bank++) begin
              bank_command_valid[bank] <= root[BANK_W-1:0] == bank[BANK_W-1:0];
              bank_pending[bank] <= root[BANK_W-1:0] == bank[BANK_W-1:0];
            end
            bank_command <= CMD_SEED;
            bank_argument <= root;
          end
        end

        SEED_FLUSH: begin
          record_flush <= !condition_held;
          if (condition_held) begin
            seed_done <= 1'b1;
          end
        end

        START_ISSUE: begin
          if (bank_pending == '0) begin
            bank_command_valid <= '1;
            bank_command <= CMD_SCAN;
            bank_pending <= '1;
            level_start <= 1'b1;
            level_running <= 1'b1;
            level_ran <= 1'b1;
            level_bottom_up <= next_bottom_up;
            stream_drain <= 1'b0;
          end
        end

        LEVEL_FLUSH: begin
          record_flush <= !condition_held;
          if (condition_held) begin
            level_done <= 1'b1;
          end
        end

        // remote_in decides nothing once swap_hold is up, so every message decided before it reaches the banks and
        // its record is written before they swap and FOUND is taken. Undecided messages wait in remote_in.
        SWAP_QUIET: begin
          swap_hold <= 1'b1;
          record_flush <= !(condition_held && bank_pending == '0);
          if (condition_held && bank_pending == '0) begin
            bank_command_valid <= '1;
            bank_command <= CMD_SWAP;
            bank_pending <= '1;
            estimate_start <= 1'b1;
            estimate_found <= bank_sum;
            estimate_level_ran <= level_ran;
            estimate_ran_bottom_up <= level_bottom_up;
            estimate_finished <= 1'b0;
          end
        end

        // LEVEL advances only when a level ran since the last swap or CLEAR, so the swap after SEED leaves it at 0
        SWAP_RUN: begin
          if (condition_held) begin
            level_running <= 1'b0;
            level_ran <= 1'b0;
            if (level_ran && level != 16'hFFFF) begin
              level <= next_depth;
            end
          end
        end

        SETTLE: begin
          if (state_next == IDLE) begin
            swap_hold <= 1'b0;
            clear_done <= running_command == COMMAND_CLEAR;
            swap_done <= running_command == COMMAND_SWAP;
            if (running_command == COMMAND_SWAP) begin
              level_bottom_up <= next_bottom_up;
            end
          end
        end

        DRAIN_RUN: begin
          record_flush <= !condition_held;
          if (condition_held) begin
            drain_complete <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_count_registered <= '0;
      probes <= '0;
      level_cycles <= '0;
      clear_counts <= 1'b0;
    end else begin
      probe_count_registered <= probe_count;
      probes <= probes + {28'b0, probe_count_registered};
      if (state == START_ISSUE || state == LEVEL_RUN || state == LEVEL_FLUSH) begin
        level_cycles <= level_cycles + 32'd1;
      end
      // The remote counts are held at zero through CLEAR_RUN and one cycle after it, because remote_in counts a
      // decision one cycle late. Nothing is decided from CLEAR_RUN on, so no message decided before CLEAR counts.
      clear_counts <= state == CLEAR_RUN;
      if (command_valid && command == COMMAND_START) begin
        probes <= '0;
        level_cycles <= '0;
      end
    end
  end

  // FOUND AND VISITED
  // The banks zero their counts at SWAP and CLEAR. Both registers hold from that bank command until the banks
  // are done, and then go on from bases that carry their values across it. FOUND restarts at START and SEED
  // by taking the negated bank sum as its base.
  assign bank_clear_issue = state == CLEAR_ISSUE && bank_pending == '0;
  assign bank_swap_issue = state == SWAP_QUIET && condition_held && bank_pending == '0;
  assign counts_thaw = (state == SETTLE && state_next == IDLE) || (state == DRAIN_RUN && condition_held);
  assign found_restart = command_valid && state == IDLE && (command == COMMAND_START || command == COMMAND_SEED);
  assign next_found = found_base + bank_sum;
  assign next_visited = visited_base + bank_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_base <= '0;
      visited_base <= '0;
      counts_frozen <= 1'b0;
      found <= '0;
      visited <= '0;
    end else if (bank_clear_issue) begin
      found_base <= '0;
      visited_base <= '0;
      counts_frozen <= 1'b1;
      found <= '0;
      visited <= '0;
    end else if (bank_swap_issue) begin
      found_base <= next_found;
      visited_base <= next_visited;
      counts_frozen <= 1'b1;
      found <= next_found;
      visited <= next_visited;
    end else if (found_restart) begin
      found_base <= -bank_sum;
      found <= '0;
      visited <= next_visited;
    end else begin
      if (counts_thaw) begin
        counts_frozen <= 1'b0;
      end
      if (!counts_frozen) begin
        found <= next_found;
        visited <= next_visited;
      end
    end
  end

  // STATUS
  assign busy = state != IDLE;
  assign drained = drain;
  assign status = {level_bottom_up, remote_error_seen, command_error, depth_error, drain_complete, swap_done,
                   level_done, seed_done, clear_done, busy};

endmodule
