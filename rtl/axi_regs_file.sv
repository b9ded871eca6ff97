// Register file of the tile in the clk domain, serving the accesses that the AXI4-Lite slave passes over.
module axi_regs_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slave_rst_n,       // axi_rst_n registered on axi_clk

  // ACCESS FROM THE AXI4-LITE SLAVE
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge_toggle,
  output logic [31:0] response_data,
  output logic        response_error,

  // CONFIGURATION
  output logic [5:0]  tile_id,
  output logic [22:0] root,
  output logic [15:0] alpha,
  output logic [15:0] beta,
  output logic [1:0]  direction_control,
  output logic [17:0] vertex_count,
  output logic [31:0] local_edges,
  output logic [31:0] remote_edges,
  output logic [31:0] out_head_base,
  output logic [31:0] out_offset_base,
  output logic [31:0] out_edge_base,
  output logic [31:0] in_head_base,
  output logic [31:0] in_offset_base,
  output logic [31:0] in_edge_base,
  output logic [31:0] remote_offset_base,
  output logic [31:0] remote_edge_base,
  output logic        sizes_written,

  // COMMANDS AND LEVEL
  output logic        command_valid,
  output logic [2:0]  command,
  output logic        command_refused,
  output logic        level_write,
  output logic [15:0] level_write_data,

  // STATUS AND COUNTERS
  input  logic        busy,
  input  logic        drained,
  input  logic [9:0]  status,
  input  logic [15:0] level,
  input  logic [31:0] remote_sent,
  input  logic [31:0] remote_received,
  input  logic [17:0] found,
  input  logic [17:0] visited,
  input  logic [31:0] level_cycles,
  input  logic [31:0] probes
);

  localparam logic [31:0] ID_VALUE = 32'h4D42_0001;
  localparam logic [15:0] ALPHA_RESET = 16'd14;
  localparam logic [15:0] BETA_RESET = 16'd24;
  localparam logic [31:0] REMOTE_EDGES_RESET = '1;    // until software gives the total, remote work is assumed

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_TILE_ID = 10'h001;
  localparam logic [9:0] ADDR_COMMAND = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_LEVEL = 10'h004;
  localparam logic [9:0] ADDR_ROOT = 10'h005;
  localparam logic [9:0] ADDR_ALPHA = 10'h006;
  localparam logic [9:0] ADDR_BETA = 10'h007;
  localparam logic [9:0] ADDR_DIR_CTRL = 10'h008;
  localparam logic [9:0] ADDR_VERTEX_COUNT = 10'h009;
  localparam logic [9:0] ADDR_LOCAL_EDGES = 10'h00A;
  localparam logic [9:0] ADDR_REMOTE_EDGES = 10'h00B;
  localparam logic [9:0] ADDR_OUT_HEAD = 10'h010;
  localparam logic [9:0] ADDR_OUT_OFFSET = 10'h011;
  localparam logic [9:0] ADDR_OUT_EDGE = 10'h012;
  localparam logic [9:0] ADDR_IN_HEAD = 10'h013;
  localparam logic [9:0] ADDR_IN_OFFSET = 10'h014;
  localparam logic [9:0] ADDR_IN_EDGE = 10'h015;
  localparam logic [9:0] ADDR_REMOTE_OFFSET = 10'h016;
  localparam logic [9:0] ADDR_REMOTE_EDGE = 10'h017;
  localparam logic [9:0] ADDR_REMOTE_SENT = 10'h020;
  localparam logic [9:0] ADDR_REMOTE_RECEIVED = 10'h021;
  localparam logic [9:0] ADDR_FOUND = 10'h022;
  localparam logic [9:0] ADDR_VISITED = 10'h023;
  localparam logic [9:0] ADDR_LEVEL_CYCLES = 10'h024;
  localparam logic [9:0] ADDR_PROBES = 10'h025;

  // COMMAND CODES
  localparam logic [2:0] COMMAND_CLEAR = 3'd1;
  localparam logic [2:0] COMMAND_SEED = 3'd2;
  localparam logic [2:0] COMMAND_START = 3'd3;
  localparam logic [2:0] COMMAND_SWAP = 3'd4;
  localparam logic [2:0] COMMAND_DRAIN = 3'd5;

  logic        take;
  logic        serve;
  logic        tile_busy;
  logic [31:0] byte_mask;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] read_value;
  logic        mapped;
  logic        configuration;
  logic        config_write;
  logic [2:0]  written_command;
  logic        command_known;
  logic        command_blocked;

  // TAKE AN ACCESS
  // axi_rst_n zeroes the request toggle and its registered copy the acknowledge, so the clk side takes nothing
  // while the copy is low and a request that it has not taken is dropped. While rst_n alone is low every request
  // is taken and answered SLVERR with zero data.
  assign take = request_toggle != acknowledge_toggle;
  assign serve = take && rst_n && slave_rst_n;

  always_ff @(posedge clk) begin
    if (!slave_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (take) begin
      acknowledge_toggle <= request_toggle;
    end
  end

  // A command written in the cycle before counts as busy until the controller raises busy
  assign tile_busy = busy || command_valid;

  assign byte_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
  assign new_value = (old_value & ~byte_mask) | (request_data & byte_mask);

  // READ VALUES AND DECODE
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    configuration = 1'b0;
    case (request_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_TILE_ID: begin
        read_value = {26'b0, tile_id};
        configuration = 1'b1;
      end
      ADDR_COMMAND: read_value = '0;
      ADDR_STATUS: read_value = {22'b0, status};
      ADDR_LEVEL: begin
        read_value = {16'b0, level};
        configuration = 1'b1;
      end
      ADDR_ROOT: begin
        read_value = {9'b0, root};
        configuration = 1'b1;
      end
      ADDR_ALPHA: begin
        read_value = {16'b0, alpha};
        configuration = 1'b1;
      end
      ADDR_BETA: begin
        read_value = {16'b0, beta};
        configuration = 1'b1;
      end
      ADDR_DIR_CTRL: begin
        read_value = {30'b0, direction_control};
        configuration = 1'b1;
      end
      ADDR_VERTEX_COUNT: begin
        read_value = {14'b0, vertex_count};
        configuration = 1'b1;
      end
      ADDR_LOCAL_EDGES: begin
        read_value = local_edges;
        configuration = 1'b1;
      end
      ADDR_REMOTE_EDGES: begin
        read_value = remote_edges;
        configuration = 1'b1;
      end
      ADDR_OUT_HEAD: begin
        read_value = out_head_base;
        configuration = 1'b1;
      end
      ADDR_OUT_OFFSET: begin
        read_value = out_offset_base;
        configuration = 1'b1;
      end
      ADDR_OUT_EDGE: begin
        read_value = out_edge_base;
        configuration = 1'b1;
      end
      ADDR_IN_HEAD: begin
        read_value = in_head_base;
        configuration = 1'b1;
      end
      ADDR_IN_OFFSET: begin
        read_value = in_offset_base;
        configuration = 1'b1;
      end
      ADDR_IN_EDGE: begin
        read_value = in_edge_base;
        configuration = 1'b1;
      end
      ADDR_REMOTE_OFFSET: begin
        read_value = remote_offset_base;
        configuration = 1'b1;
      end
      ADDR_REMOTE_EDGE: begin
        read_value = remote_edge_base;
        configuration = 1'b1;
      end
      ADDR_REMOTE_SENT: read_value = remote_sent;
      ADDR_REMOTE_RECEIVED: read_value = remote_received;
      ADDR_FOUND: read_value = {14'b0, found};
      ADDR_VISITED: read_value = {14'b0, visited};
      ADDR_LEVEL_CYCLES: read_value = level_cycles;
      ADDR_PROBES: read_value = probes;
      default: mapped = 1'b0;
    endcase
  end

  // The old value is the read value, so narrow registers merge against zero in their unused bits
  assign old_value = read_value;

  // COMMAND DECODE
  // Codes 0, 6 and 7 are never refused. SEED, START and SWAP are refused after a DRAIN until CLEAR,
  // because a drained search cannot be resumed.
  assign written_command = request_strobe[0] ? request_data[2:0] : 3'd0;
  assign command_known = (written_command >= COMMAND_CLEAR) && (written_command <= COMMAND_DRAIN);
  assign command_blocked = command_known
                        && ((tile_busy && written_command != COMMAND_DRAIN)
                            || (drained && (written_command == COMMAND_SEED || written_command == COMMAND_START
                                            || written_command == COMMAND_SWAP)));
  assign config_write = serve && request_write && configuration && !tile_busy;

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n && !slave_rst_n) begin
      response_data <= '0;
      response_error <= 1'b0;
    end else if (take && slave_rst_n) begin
      if (!rst_n) begin
        response_data <= '0;
        response_error <= 1'b1;
      end else if (request_write) begin
        response_data <= '0;
        response_error <= !mapped
                       || (configuration && tile_busy)
                       || (request_address == ADDR_COMMAND && command_blocked);
      end else begin
        response_data <= mapped ? read_value : 32'd0;
        response_error <= !mapped;
      end
    end
  end

  // COMMAND AND LEVEL STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command <= '0;
      command_refused <= 1'b0;
      level_write <= 1'b0;
      level_write_data <= '0;
      sizes_written <= 1'b0;
    end else begin
      command_valid <= serve && request_write && request_address == ADDR_COMMAND && command_known
                    && !command_blocked;
      command <= written_command;
      command_refused <= serve && request_write && request_address == ADDR_COMMAND && command_blocked;
      level_write <= config_write && request_address == ADDR_LEVEL;
      level_write_data <= new_value[15:0];
      sizes_written <= config_write && (request_address == ADDR_VERTEX_COUNT || request_address == ADDR_LOCAL_EDGES);
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_id <= '0;
      root <= '0;
      alpha <= ALPHA_RESET;
      beta <= BETA_RESET;
      direction_control <= '0;
      vertex_count <= '0;
      local_edges <= '0;
      remote_edges <= REMOTE_EDGES_RESET;
      out_head_base <= '0;
      out_offset_base <= '0;
      out_edge_base <= '0;
      in_head_base <= '0;
      in_offset_base <= '0;
      in_edge_base <= '0;
      remote_offset_base <= '0;
      remote_edge_base <= '0;
    end else if (config_write) begin
      case (request_address)
        ADDR_TILE_ID: tile_id <= new_value[5:0];
        ADDR_ROOT: root <= new_value[22:0];
        ADDR_ALPHA: alpha <= new_value[15:0];
        ADDR_BETA: beta <= new_value[15:0];
        ADDR_DIR_CTRL: direction_control <= new_value[1:0];
        ADDR_VERTEX_COUNT: vertex_count <= new_value[17:0];
        ADDR_LOCAL_EDGES: local_edges <= new_value;
        ADDR_REMOTE_EDGES: remote_edges <= new_value;
        ADDR_OUT_HEAD: out_head_base <= new_value;
        ADDR_OUT_OFFSET: out_offset_base <= new_value;
        ADDR_OUT_EDGE: out_edge_base <= new_value;
        ADDR_IN_HEAD: in_head_base <= new_value;
        ADDR_IN_OFFSET: in_offset_base <= new_value;
        ADDR_IN_EDGE: in_edge_base <= new_value;
        ADDR_REMOTE_OFFSET: remote_offset_base <= new_value;
        ADDR_REMOTE_EDGE: remote_edge_base <= new_value;
        default: begin
        end
      endcase
    end
  end

endmodule
