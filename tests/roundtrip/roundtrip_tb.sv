`timescale 1ns/1ps

// Crossbar instance whose input and claim register are monitored.
`ifndef ROUNDTRIP_XBAR
`define ROUNDTRIP_XBAR dut.u_probe_xbar
`endif

module roundtrip_tb;

  import bfs_pkg::*;

  localparam int LIMIT_CYCLES = 12;      // the specification's farthest-bank round trip
  localparam int VERTEX_COUNT = 16;
  localparam int SLOT_W = 1 + SHARD_W + VERTEX_W;
  localparam int POLL_LIMIT = 2000;

  // Beat addresses of the graph arrays.
  localparam logic [31:0] OUT_HEAD = 32'h100;
  localparam logic [31:0] OUT_OFFSET = 32'h200;
  localparam logic [31:0] OUT_EDGE = 32'h300;
  localparam logic [31:0] IN_HEAD = 32'h400;
  localparam logic [31:0] IN_OFFSET = 32'h500;
  localparam logic [31:0] IN_EDGE = 32'h600;
  localparam logic [31:0] REMOTE_OFFSET = 32'h700;
  localparam logic [31:0] REMOTE_EDGE = 32'h800;

  // Register offsets and commands.
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ROOT = 12'h014;
  localparam logic [11:0] REG_DIR_CTRL = 12'h020;
  localparam logic [11:0] REG_VERTEX_COUNT = 12'h024;
  localparam logic [11:0] REG_LOCAL_EDGES = 12'h028;
  localparam logic [11:0] REG_FOUND = 12'h088;
  localparam int COMMAND_CLEAR = 1;
  localparam int COMMAND_SEED = 2;
  localparam int COMMAND_START = 3;
  localparam int COMMAND_SWAP = 4;

  // TILE PORTS
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         page_req_valid;
  logic         page_req_ready;
  logic [63:0]  page_req_data;
  logic         page_rsp_valid;
  logic         page_rsp_ready;
  logic [255:0] page_rsp_data;
  logic         page_rsp_last;
  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;
  logic         rin_valid;
  logic         rin_ready;
  logic [63:0]  rin_data;
  logic         rout_valid;
  logic         rout_ready;
  logic [63:0]  rout_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  bfs_tile dut (.*);

  real         period_ns;
  int          errors;
  int unsigned cycle;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // CLOCKS
  // Both clocks change in one step, so that neither domain samples the other's new values.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // GRAPH MEMORY BEHIND THE ROUTER
  // Beats that the graph does not lay out read as empty slots.
  logic [255:0] memory [logic [31:0]];

  function automatic void set_word(logic [31:0] beat_base, int unsigned index, logic [31:0] value);
    logic [31:0] address;
    logic [255:0] beat;
    address = beat_base + index / 8;
    beat = memory.exists(address) ? memory[address] : '1;
    beat[32 * (index % 8) +: 32] = value;
    memory[address] = beat;
  endfunction

  function automatic logic [31:0] vertex_id(int unsigned shard_index);
    return {9'd0, 6'd0, 17'(shard_index)};
  endfunction

  // One edge from v to u, in the out graph and as u's in-neighbor.
  function automatic void lay_graph(int unsigned v, int unsigned u);
    memory.delete();
    for (int x = 0; x <= VERTEX_COUNT; x++) begin
      set_word(OUT_OFFSET, x, x > v ? 32'd1 : 32'd0);
      set_word(IN_OFFSET, x, x > u ? 32'd1 : 32'd0);
      set_word(REMOTE_OFFSET, x, 32'd0);
    end
    for (int x = 0; x < VERTEX_COUNT; x++) begin
      memory[OUT_HEAD + x] = '1;
      memory[IN_HEAD + x] = '1;
    end
    set_word(OUT_HEAD + v, 0, vertex_id(u));
    set_word(IN_HEAD + u, 0, vertex_id(v));
    set_word(OUT_EDGE, 0, vertex_id(u));
    set_word(IN_EDGE, 0, vertex_id(v));
    memory[REMOTE_EDGE] = '1;
  endfunction

  // Requests are answered in order, one beat a cycle while the tile is ready.
  logic [31:0] request_address [$];
  logic [6:0]  request_beats [$];
  logic [31:0] answer_address;
  logic [6:0]  answer_left;
  logic        answering;

  assign page_req_ready = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_address.delete();
      request_beats.delete();
      answering <= 0;
      page_rsp_valid <= 0;
      page_rsp_last <= 0;
    end else begin
      if (page_req_valid && page_req_ready) begin
        request_address.push_back(page_req_data[REQ_ADDR_LSB +: REQ_ADDR_W]);
        request_beats.push_back(7'(page_req_data[REQ_BEATS_LSB +: REQ_BEATS_W]) + 7'd1);
      end
      if (!answering || (page_rsp_valid && page_rsp_ready && answer_left == 1)) begin
        if (request_address.size() > 0) begin
          answer_address = request_address.pop_front();
          answer_left = request_beats.pop_front();
          answering <= 1;
          page_rsp_valid <= 1;
          page_rsp_data <= memory.exists(answer_address) ? memory[answer_address] : '1;
          page_rsp_last <= answer_left == 1;
        end else begin
          answering <= 0;
          page_rsp_valid <= 0;
          page_rsp_last <= 0;
        end
      end else if (page_rsp_valid && page_rsp_ready) begin
        answer_address = answer_address + 1;
        answer_left = answer_left - 1;
        page_rsp_data <= memory.exists(answer_address) ? memory[answer_address] : '1;
        page_rsp_last <= answer_left == 1;
      end
    end
  end

  // ROUND-TRIP MONITORS
  // The probe enters in the first cycle that the crossbar input presents it, and the claim register captures the
  // claim at the end of the cycle of its handshake. Both cycles are counted.
  bit          measuring;
  int unsigned expected_v;
  int unsigned expected_u;
  int          entry_cycle;
  int          capture_cycle;
  int unsigned probes_seen;
  int unsigned claims_seen;

  always @(posedge clk) begin
    logic [SLOT_W-1:0] slot;
    logic [CLAIM_OUT_W-1:0] claim;
    if (measuring && rst_n) begin
      if (`ROUNDTRIP_XBAR.beat_valid && |`ROUNDTRIP_XBAR.lane_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slot = `ROUNDTRIP_XBAR.lane_slot[lane];
          if (`ROUNDTRIP_XBAR.lane_valid[lane]) begin
            if (slot[SLOT_W-1] != KIND_CHECK || slot[VERTEX_W +: SHARD_W] != SHARD_W'(expected_v)
                || slot[SHARD_W-1:0] != SHARD_W'(expected_u)) begin
              fail($sformatf("probe kind %b target %0d second %0d is not CHECK(%0d, %0d)",
                             slot[SLOT_W-1], slot[VERTEX_W +: SHARD_W], slot[VERTEX_W-1:0], expected_v, expected_u));
            end
            if (entry_cycle < 0) begin
              entry_cycle = int'(cycle);
            end
          end
        end
        if (`ROUNDTRIP_XBAR.beat_ready) begin
          probes_seen++;
          if (probes_seen > 1) begin
            fail("a second beat of probes reached the crossbar");
          end
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (`ROUNDTRIP_XBAR.clm_out_valid[bank] && `ROUNDTRIP_XBAR.clm_out_ready[bank]) begin
          claim = `ROUNDTRIP_XBAR.clm_out_data[bank];
          claims_seen++;
          if (bank != expected_v % BANKS || claim[CLAIM_OUT_U_LSB +: SHARD_W] != SHARD_W'(expected_u)
              || claim[CLAIM_OUT_V_LSB +: LOCAL_W] != LOCAL_W'(expected_v / BANKS)) begin
            fail($sformatf("claim from bank %0d of u %0d by v %0d, expected bank %0d, u %0d, v %0d", bank,
                           claim[CLAIM_OUT_U_LSB +: SHARD_W], claim[CLAIM_OUT_V_LSB +: LOCAL_W],
                           expected_v % BANKS, expected_u, expected_v / BANKS));
          end else if (capture_cycle < 0) begin
            capture_cycle = int'(cycle);
          end
        end
      end
    end
  end

  // AXI4-LITE MASTER
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge axi_clk);
    axi_awvalid <= 1;
    axi_awaddr <= address;
    axi_wvalid <= 1;
    axi_wdata <= data;
    axi_wstrb <= 4'hf;
    axi_bready <= 1;
    fork
      begin
        do @(posedge axi_clk); while (axi_awready !== 1'b1);
        axi_awvalid <= 0;
      end
      begin
        do @(posedge axi_clk); while (axi_wready !== 1'b1);
        axi_wvalid <= 0;
      end
    join
    while (axi_bvalid !== 1'b1) begin
      @(posedge axi_clk);
    end
    if (axi_bresp !== 2'b00) begin
      fail($sformatf("write of %h to %h answered %b", data, address, axi_bresp));
    end
    @(posedge axi_clk);
    axi_bready <= 0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    axi_arvalid <= 1;
    axi_araddr <= address;
    axi_rready <= 1;
    do @(posedge axi_clk); while (axi_arready !== 1'b1);
    axi_arvalid <= 0;
    while (axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
    end
    data = axi_rdata;
    @(posedge axi_clk);
    axi_rready <= 0;
  endtask

  task automatic command(int code, int done_bit, string name);
    logic [31:0] status;
    int polls;
    axi_write(REG_COMMAND, 32'(code));
    polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while (status[done_bit] !== 1'b1 && polls < POLL_LIMIT);
    if (status[done_bit] !== 1'b1) begin
      fail($sformatf("%s not done, STATUS %h", name, status));
    end
  endtask

  // One bottom-up level whose only probe is CHECK(v, u) to the bank of v.
  task automatic measure_bank(int bank, output int figure);
    logic [31:0] value;
    expected_v = bank;
    expected_u = VERTEX_COUNT / 2 + (bank + 1) % BANKS;
    lay_graph(expected_v, expected_u);
    command(COMMAND_CLEAR, 1, "CLEAR");
    axi_write(REG_ROOT, vertex_id(expected_v));
    command(COMMAND_SEED, 2, "SEED");
    command(COMMAND_SWAP, 4, "SWAP");
    entry_cycle = -1;
    capture_cycle = -1;
    probes_seen = 0;
    claims_seen = 0;
    measuring = 1;
    command(COMMAND_START, 3, "START");
    measuring = 0;
    axi_read(REG_STATUS, value);
    if (value[9] !== 1'b1) begin
      fail("the level did not run bottom-up");
    end
    axi_read(REG_FOUND, value);
    if (value !== 32'd1) begin
      fail($sformatf("FOUND is %0d after the level, expected 1", value));
    end
    if (entry_cycle < 0 || capture_cycle < 0) begin
      fail($sformatf("bank %0d: probe seen %0d times, claim %0d times", bank, probes_seen, claims_seen));
      figure = -1;
    end else begin
      figure = capture_cycle - entry_cycle + 1;
    end
  endtask

  // RUN
  initial begin
    int figure;
    int worst;

    errors = 0;
    cycle = 0;
    measuring = 0;
    rst_n = 0;
    axi_rst_n = 0;
    rec_ready = 1;
    rin_valid = 0;
    rin_data = '0;
    rout_ready = 1;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 0;
    scan_en = 0;
    scan_in = '0;
    page_rsp_data = '1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;

    axi_write(REG_VERTEX_COUNT, VERTEX_COUNT);
    axi_write(REG_LOCAL_EDGES, 1);
    axi_write(12'h040, OUT_HEAD);
    axi_write(12'h044, OUT_OFFSET);
    axi_write(12'h048, OUT_EDGE);
    axi_write(12'h04C, IN_HEAD);
    axi_write(12'h050, IN_OFFSET);
    axi_write(12'h054, IN_EDGE);
    axi_write(12'h058, REMOTE_OFFSET);
    axi_write(12'h05C, REMOTE_EDGE);
    axi_write(REG_DIR_CTRL, 2);

    worst = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      measure_bank(bank, figure);
      $display("bank %0d: round trip %0d cycles", bank, figure);
      if (figure > LIMIT_CYCLES) begin
        fail($sformatf("bank %0d round trip of %0d cycles is over the limit of %0d", bank, figure, LIMIT_CYCLES));
      end
      if (figure > worst) begin
        worst = figure;
      end
    end
    $display("farthest-bank round trip %0d cycles, limit %0d", worst, LIMIT_CYCLES);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "round trip failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (400000) @(posedge clk);
    $display("BENCH FAIL: watchdog after 400000 cycles");
    $fatal(1, "round trip did not finish");
  end

endmodule
