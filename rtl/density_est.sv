// Direction choice for the next level from the mean degree and the frontier and unvisited edge estimates.
module density_est (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTERS
  input  logic [31:0] local_edges,
  input  logic [17:0] vertex_count,
  input  logic [15:0] alpha,
  input  logic [15:0] beta,
  input  logic [1:0]  direction_control,
  input  logic        sizes_written,

  // FROM THE CONTROLLER
  input  logic        clear,
  input  logic        estimate_start,
  input  logic [17:0] found,
  input  logic        level_ran,
  input  logic        ran_bottom_up,
  input  logic [31:0] degree_sum,
  output logic        estimate_done,
  output logic        bottom_up
);

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE_CHECK,
    DIVIDE,
    ACCUMULATE,
    FRONTIER,
    UNVISITED_PARTIAL,
    UNVISITED,
    RATIO,
    COMPARE,
    DECIDE
  } state_t;

  state_t      state;
  logic [5:0]  step;                     // serial step counter
  logic        sizes_stale;
  logic        estimate_pending;

  // MEAN DEGREE, 8.8 FIXED POINT
  logic [15:0] mean_degree;
  logic [17:0] remainder;
  logic [15:0] dividend_bits;
  logic [18:0] remainder_shifted;
  logic        remainder_fits;
  logic [17:0] remainder_difference;
  logic        saturates;

  // ESTIMATES, 8 FRACTION BITS
  logic [17:0] frontier_count;
  logic        ran_level;
  logic        ran_bottom;
  logic [40:0] expanded_edges;           // S, saturating
  logic [33:0] previous_frontier_edges;  // f of the current frontier
  logic [33:0] frontier_edges;           // f of the next frontier
  logic [42:0] unvisited_edges;          // U, signed
  logic [41:0] expanded_sum;
  logic [40:0] expanded_addend;
  logic        automatic_bottom_up;

  // SERIAL MULTIPLIER
  logic [49:0] product;
  logic [33:0] multiplier;
  logic [15:0] multiplicand;
  logic [16:0] partial_sum;
  logic        beta_reaches;
  logic        upper_greater;            // product against U, in halves
  logic        upper_equal;
  logic        lower_greater;
  logic        beta_reaches_held;

  // DIVIDER STEP
  assign remainder_shifted = {remainder, dividend_bits[15]};
  assign remainder_fits = remainder_shifted >= {1'b0, vertex_count};
  assign remainder_difference = remainder_shifted[17:0] - vertex_count;
  assign saturates = local_edges >= {6'b0, vertex_count, 8'b0};

  // MULTIPLIER STEP
  assign partial_sum = {1'b0, product[49:34]} + (multiplier[0] ? {1'b0, multiplicand} : 17'd0);

  // EXPANDED EDGES: exact degrees of a top-down level, else the estimate of its frontier
  assign expanded_addend = ran_bottom ? {7'b0, previous_frontier_edges} : {1'b0, degree_sum, 8'b0};
  assign expanded_sum = {1'b0, expanded_edges} + {1'b0, expanded_addend};

  // COMPARISONS
  assign beta_reaches = product[33:0] >= {16'b0, vertex_count};

  // The product is complete from COMPARE on, and DECIDE reads these results a cycle later
  always_ff @(posedge clk) begin
    upper_greater <= product[49:25] > {7'b0, unvisited_edges[42:25]};
    upper_equal <= product[49:25] == {7'b0, unvisited_edges[42:25]};
    lower_greater <= product[24:0] > unvisited_edges[24:0];
    beta_reaches_held <= beta_reaches;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      sizes_stale <= 1'b1;
      estimate_pending <= 1'b0;
      estimate_done <= 1'b0;
      mean_degree <= '0;
      remainder <= '0;
      dividend_bits <= '0;
      frontier_count <= '0;
      ran_level <= 1'b0;
      ran_bottom <= 1'b0;
      expanded_edges <= '0;
      previous_frontier_edges <= '0;
      frontier_edges <= '0;
      unvisited_edges <= '0;
      automatic_bottom_up <= 1'b0;
      product <= '0;
      multiplier <= '0;
      multiplicand <= '0;
    end else begin
      estimate_done <= 1'b0;

      if (sizes_written) begin
        sizes_stale <= 1'b1;
      end

      if (estimate_start) begin
        estimate_pending <= 1'b1;
        frontier_count <= found;
        ran_level <= level_ran;
        ran_bottom <= ran_bottom_up;
      end

      case (state)
        IDLE: begin
          if (sizes_stale && !sizes_written) begin
            sizes_stale <= 1'b0;
            state <= DIVIDE_CHECK;
          end else if (estimate_pending && !sizes_stale) begin
            estimate_pending <= 1'b0;
            state <= ACCUMULATE;
          end
        end

        // A quotient of 256 or more saturates, so only 16 quotient bits are formed
        DIVIDE_CHECK: begin
          remainder <= local_edges[25:8];
          dividend_bits <= {local_edges[7:0], 8'b0};
          mean_degree <= '0;
          step <= 6'd15;
          if (saturates) begin
            mean_degree <= 16'hFFFF;
            state <= IDLE;
          end else begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          dividend_bits <= {dividend_bits[14:0], 1'b0};
          if (remainder_fits) begin
            remainder <= remainder_difference;
            mean_degree <= {mean_degree[14:0], 1'b1};
          end else begin
            remainder <= remainder_shifted[17:0];
            mean_degree <= {mean_degree[14:0], 1'b0};
          end
          step <= step - 6'd1;
          if (step == 6'd0) begin
            state <= IDLE;
          end
        end

        ACCUMULATE: begin
          if (ran_level) begin
            expanded_edges <= expanded_sum[41] ? {41{1'b1}} : expanded_sum[40:0];
          end
          product <= '0;
          multiplier <= {16'b0, frontier_count};
          multiplicand <= mean_degree;
          step <= 6'd33;
          state <= FRONTIER;
        end

        FRONTIER: begin
          product <= {partial_sum, product[33:1]};
          multiplier <= {1'b0, multiplier[33:1]};
          step <= step - 6'd1;
          if (step == 6'd0) begin
            state <= UNVISITED_PARTIAL;
          end
        end

        UNVISITED_PARTIAL: begin
          frontier_edges <= product[33:0];
          unvisited_edges <= {3'b000, local_edges, 8'b0} - {2'b00, expanded_edges};
          state <= UNVISITED;
        end

        UNVISITED: begin
          unvisited_edges <= unvisited_edges - {9'b0, frontier_edges};
          product <= '0;
          if (ran_bottom) begin
            multiplier <= {16'b0, frontier_count};
            multiplicand <= beta;
          end else begin
            multiplier <= frontier_edges;
            multiplicand <= alpha;
          end
          step <= 6'd33;
          state <= RATIO;
        end

        RATIO: begin
          product <= {partial_sum, product[33:1]};
          multiplier <= {1'b0, multiplier[33:1]};
          step <= step - 6'd1;
          if (step == 6'd0) begin
            state <= COMPARE;
          end
        end

        COMPARE: begin
          state <= DECIDE;
        end

        // Top-down turns bottom-up when f x ALPHA > U, bottom-up turns top-down when n x BETA < N
        DECIDE: begin
          if (ran_level) begin
            if (ran_bottom) begin
              automatic_bottom_up <= beta_reaches_held;
            end else begin
              automatic_bottom_up <= unvisited_edges[42] || upper_greater || (upper_equal && lower_greater);
            end
          end
          previous_frontier_edges <= frontier_edges;
          estimate_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // CLEAR
      if (clear) begin
        expanded_edges <= '0;
        previous_frontier_edges <= '0;
        automatic_bottom_up <= 1'b0;
        estimate_pending <= 1'b0;
        if (state != IDLE && state != DIVIDE_CHECK && state != DIVIDE) begin
          state <= IDLE;
        end
      end
    end
  end

  // FORCED DIRECTION
  always_comb begin
    case (direction_control)
      2'd1: bottom_up = 1'b0;
      2'd2: bottom_up = 1'b1;
      default: bottom_up = automatic_bottom_up;
    endcase
  end

endmodule
