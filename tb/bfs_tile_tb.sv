`timescale 1ns/1ps

module bfs_tile_tb;
  import tile_model_pkg::*;

  // CLOCKS
  real period_ns;
  real high_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // RESETS
  // Both start low for their minimum lengths, 4 edges of clk and 2 of axi_clk.
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int core_reset_request;
  int core_reset_left = 4;
  longint unsigned core_reset_begin;
  longint unsigned core_reset_release = 3;
  int axi_reset_request;
  int axi_reset_left = 2;
  longint unsigned axi_reset_release = 2;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_reset_request > 0) begin
      rst_n <= 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_begin = cycle + 1;
      core_reset_release = cycle + core_reset_left;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n <= 1'b1;
      end
    end
  end

  // DUT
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
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [35:0]  scan_out;

  bfs_tile dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .page_req_valid (page_req_valid),
    .page_req_ready (page_req_ready),
    .page_req_data  (page_req_data),
    .page_rsp_valid (page_rsp_valid),
    .page_rsp_ready (page_rsp_ready),
    .page_rsp_data  (page_rsp_data),
    .page_rsp_last  (page_rsp_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rin_valid      (rin_valid),
    .rin_ready      (rin_ready),
    .rin_data       (rin_data),
    .rout_valid     (rout_valid),
    .rout_ready     (rout_ready),
    .rout_data      (rout_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (3'b000),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (3'b000),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // ROUTER, MEMORY AND PEER TILES
  tile_router u_router (
    .clk            (clk),
    .rst_n          (rst_n),
    .page_req_valid (page_req_valid),
    .page_req_ready (page_req_ready),
    .page_req_data  (page_req_data),
    .page_rsp_valid (page_rsp_valid),
    .page_rsp_ready (page_rsp_ready),
    .page_rsp_data  (page_rsp_data),
    .page_rsp_last  (page_rsp_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rin_valid      (rin_valid),
    .rin_ready      (rin_ready),
    .rin_data       (rin_data),
    .rout_valid     (rout_valid),
    .rout_ready     (rout_ready),
    .rout_data      (rout_data)
  );

  // AXI4-LITE MASTER
  // Writes and reads run on their own channels, so a read and a write can meet in one cycle.
  // The master also drives axi_rst_n and may offer an access in the edge that ends the reset.
  AxiAccess write_queue[$];
  AxiAccess read_queue[$];
  AxiAccess write_current;
  AxiAccess read_current;
  bit aw_offer;
  bit w_offer;
  bit b_take;
  bit ar_offer;
  bit r_take;
  bit aw_taken;
  bit w_taken;
  bit ar_taken;
  bit command_passed;
  int aw_wait;
  int w_wait;
  int b_wait;
  int ar_wait;
  int r_wait;
  logic       b_open;
  logic [1:0] b_held;
  logic       r_open;
  logic [33:0] r_held;

  function automatic void load_write();
    write_current = write_queue.pop_front();
    aw_taken = 0;
    w_taken = 0;
    command_passed = 0;
    aw_wait = write_current.address_delay;
    w_wait = write_current.data_delay;
    b_wait = write_current.response_delay;
    axi_awaddr <= write_current.address;
    axi_wdata <= write_current.data;
    axi_wstrb <= write_current.strobe;
  endfunction

  function automatic void load_read();
    read_current = read_queue.pop_front();
    ar_taken = 0;
    ar_wait = read_current.address_delay;
    r_wait = read_current.response_delay;
    axi_araddr <= read_current.address;
  endfunction

  function automatic void offer();
    if (write_current != null) begin
      if (!aw_taken && !aw_offer) begin
        if (aw_wait == 0) begin
          aw_offer = 1;
          if (!write_current.offered) begin
            write_current.offered = 1;
            write_current.offer_cycle = cycle;
          end
        end else begin
          aw_wait--;
        end
      end
      if (!w_taken && !w_offer) begin
        if (w_wait == 0) begin
          w_offer = 1;
        end else begin
          w_wait--;
        end
      end
      if (aw_taken && w_taken && !b_take) begin
        if (b_wait == 0) begin
          b_take = 1;
        end else begin
          b_wait--;
        end
      end
    end
    if (read_current != null) begin
      if (!ar_taken && !ar_offer) begin
        if (ar_wait == 0) begin
          ar_offer = 1;
          read_current.offered = 1;
          read_current.offer_cycle = cycle;
        end else begin
          ar_wait--;
        end
      end
      if (ar_taken && !r_take) begin
        if (r_wait == 0) begin
          r_take = 1;
        end else begin
          r_wait--;
        end
      end
    end
  endfunction

  always @(posedge axi_clk) begin
    bit releasing;
    releasing = 0;
    if (axi_reset_request > 0) begin
      axi_rst_n <= 1'b0;
      axi_reset_left = axi_reset_request;
      axi_reset_request = 0;
      axi_reset_release = cycle + 2 * axi_reset_left;
    end else if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0) begin
        axi_rst_n <= 1'b1;
        releasing = 1;
      end
    end

    if (!axi_rst_n) begin
      if (write_current != null) begin
        write_current.dropped = 1;
        write_current.done = 1;
        write_current = null;
      end
      if (read_current != null) begin
        read_current.dropped = 1;
        read_current.done = 1;
        read_current = null;
      end
      aw_offer = 0;
      w_offer = 0;
      b_take = 0;
      ar_offer = 0;
      r_take = 0;
      b_open = 0;
      r_open = 0;
      if (releasing) begin
        if (write_queue.size() > 0) begin
          if (write_queue[0].not_before <= cycle) begin
            load_write();
          end
        end
        if (read_queue.size() > 0) begin
          if (read_queue[0].not_before <= cycle) begin
            load_read();
          end
        end
        offer();
      end
    end else begin
      // response rules; rst_n may withdraw a response, which is then given again as SLVERR
      if (!rst_n) begin
        b_open = 0;
        r_open = 0;
      end
      if (b_open && !(axi_bvalid === 1'b1 && axi_bresp === b_held)) begin
        fail("write response withdrawn or changed before it was taken");
      end
      if (r_open && !(axi_rvalid === 1'b1 && {axi_rresp, axi_rdata} === r_held)) begin
        fail("read response withdrawn or changed before it was taken");
      end
      if (axi_bvalid === 1'b1 && (write_current == null || !aw_taken || !w_taken)) begin
        fail("write response without a write whose address and data were taken");
      end
      if (axi_rvalid === 1'b1 && (read_current == null || !ar_taken)) begin
        fail("read response without a read whose address was taken");
      end
      b_open = axi_bvalid === 1'b1 && !b_take;
      b_held = axi_bresp;
      r_open = axi_rvalid === 1'b1 && !r_take;
      r_held = {axi_rresp, axi_rdata};

      // handshakes of the cycle that ends here
      if (aw_offer && axi_awready) begin
        aw_offer = 0;
        aw_taken = 1;
        write_current.address_cycle = cycle;
      end
      if (w_offer && axi_wready) begin
        w_offer = 0;
        w_taken = 1;
        write_current.data_cycle = cycle;
      end
      if (b_take && axi_bvalid && write_current != null && aw_taken && w_taken) begin
        write_current.response = axi_bresp;
        write_current.response_cycle = cycle;
        write_current.done = 1;
        if (write_current.address == REG_REMOTE_EDGES && axi_bresp == RESP_OKAY) begin
          for (int b = 0; b < 4; b++) begin
            if (write_current.strobe[b]) begin
              board.remote_edges[8 * b +: 8] = write_current.data[8 * b +: 8];
            end
          end
        end
        write_current = null;
        b_take = 0;
      end
      if (ar_offer && axi_arready) begin
        ar_offer = 0;
        ar_taken = 1;
        read_current.address_cycle = cycle;
      end
      if (r_take && axi_rvalid && read_current != null && ar_taken) begin
        read_current.response = axi_rresp;
        read_current.read_data = axi_rdata;
        read_current.response_cycle = cycle;
        read_current.done = 1;
        read_current = null;
        r_take = 0;
      end
      if (write_current != null && aw_taken && w_taken && !command_passed) begin
        command_passed = 1;
        write_current.records_passed = board.records;
        if (write_current.address == REG_COMMAND) begin
          quiet_expected = 0;
        end
        if (write_current.command != 0) begin
          board.on_command(write_current.command);
        end
      end

      // next accesses
      if (write_current == null && write_queue.size() > 0) begin
        if (write_queue[0].not_before <= cycle) begin
          load_write();
        end
      end
      if (read_current == null && read_queue.size() > 0) begin
        if (read_queue[0].not_before <= cycle) begin
          load_read();
        end
      end
      offer();
    end
    axi_awvalid <= aw_offer;
    axi_wvalid <= w_offer;
    axi_bready <= b_take;
    axi_arvalid <= ar_offer;
    axi_rready <= r_take;
  end

  // RESET MONITORS
  // Every ready and valid output of the clk ports is 0 from the first edge of clk at which rst_n is low until
  // the reset ends, the first cycle of rst_n excepted.
  bit reset_seen;
  int core_low_cycles;

  always @(posedge clk) begin
    core_low_cycles <= rst_n ? 0 : core_low_cycles + 1;
    if (!rst_n) begin
      board.remote_edges = REMOTE_EDGES_RESET;
    end
    if (!rst_n && core_low_cycles > 0 && {page_req_valid, page_rsp_ready, rec_valid, rin_ready, rout_valid} !== 5'b00000) begin
      fail($sformatf("clk port output not 0 in cycle %0d of rst_n: page_req_valid %b page_rsp_ready %b rec_valid %b rin_ready %b rout_valid %b",
                     core_low_cycles + 1, page_req_valid, page_rsp_ready, rec_valid, rin_ready, rout_valid));
    end
    if (rst_n && axi_rst_n) begin
      reset_seen <= 1;
      if (reset_seen && $isunknown({page_req_valid, page_rsp_ready, rec_valid, rin_ready, rout_valid, axi_awready,
                                    axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        fail($sformatf("unknown control output: page_req_valid %b page_rsp_ready %b rec_valid %b rin_ready %b rout_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                       page_req_valid, page_rsp_ready, rec_valid, rin_ready, rout_valid, axi_awready, axi_wready,
                       axi_bvalid, axi_arready, axi_rvalid));
      end
    end
  end

  // The AXI outputs are 0 from the first edge of axi_clk at which axi_rst_n is low. The slave samples rst_n at
  // the edges of axi_clk and takes no address from the first edge at which it sees rst_n low until the first
  // at which it sees it high; the edges of the last rst_n bound the checks of its accesses.
  bit axi_low_before;
  bit core_low_before;
  longint unsigned core_seen_low_cycle;
  longint unsigned core_seen_high_cycle;

  always @(posedge axi_clk) begin
    if (axi_low_before && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b00000) begin
      fail($sformatf("AXI output not 0 after an edge of axi_rst_n: awready %b wready %b bvalid %b arready %b rvalid %b",
                     axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
    end
    if (core_low_before && ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready))) begin
      fail($sformatf("AXI address taken while the slave sees rst_n low: awvalid %b awready %b arvalid %b arready %b",
                     axi_awvalid, axi_awready, axi_arvalid, axi_arready));
    end
    if (!rst_n && !core_low_before) begin
      core_seen_low_cycle = cycle;
    end
    if (rst_n && core_low_before) begin
      core_seen_high_cycle = cycle;
    end
    axi_low_before = !axi_rst_n;
    core_low_before = !rst_n;
  end

  // SETTINGS
  string test;
  Rng rng;
  int axi_delay_max;
  longint unsigned cycle_limit;
  longint unsigned probes_total;
  longint unsigned level_cycles_total;
  longint unsigned tile_cycles_total;
  longint unsigned bottom_up_probes;
  longint unsigned bottom_up_unvisited;
  longint unsigned bottom_up_in_edges;
  int switches_down;
  int switches_up;
  bit axi_reset_pending;
  int late_records;
  longint unsigned search_cycles;
  localparam int RECORD_ALONE_CYCLES = 200;  // message taken to record beat: pipeline, 8 idle cycles, margin

  // PORT USE BY LEVEL
  // Transfers at the ports from the START of a level to the STATUS read that shows its level done.
  class LevelUse;
    int level;
    bit bottom_up;
    longint unsigned cycles;
    longint unsigned probes;
    longint unsigned requests;
    longint unsigned beats;
    longint unsigned records;
    longint unsigned messages_out;
    longint unsigned messages_in;
  endclass

  LevelUse level_uses[$];

  // A port binds a level when it carries a transfer in at least 95% of the level's cycles. Each of these ports moves
  // one transfer a cycle at most, and the level's start and drain and the memory latency before a level's first beats
  // keep even a saturated port below 1. A port that is idle in one cycle of ten can be waiting on the crossbar, as
  // the response channel does while the crossbar holds a feeder beat. Where no port reaches 95%, a level of fewer
  // than 2,000 cycles is mostly start and drain (about 480 cycles for a level with nothing to do), and a longer one is
  // held inside the tile.
  localparam real PORT_BOUND = 0.95;
  localparam int SHORT_LEVEL = 2000;

  function automatic string binding_resource(LevelUse level_use);
    string names[5];
    longint unsigned counts[5];
    real busiest;
    real share;
    string name;
    names = '{"response channel", "page request channel", "record port", "remote output port", "remote input port"};
    counts = '{level_use.beats, level_use.requests, level_use.records, level_use.messages_out, level_use.messages_in};
    busiest = PORT_BOUND;
    name = level_use.cycles < SHORT_LEVEL ? "level start and drain" : "inside the tile (crossbar/banks)";
    foreach (counts[i]) begin
      share = real'(counts[i]) / real'(level_use.cycles);
      if (share >= busiest) begin
        busiest = share;
        name = names[i];
      end
    end
    return name;
  endfunction

  function automatic string direction_word(bit bottom_up);
    if (bottom_up) begin
      return "bottom-up";
    end
    return "top-down";
  endfunction

  function automatic string graph_kind(bit directed);
    if (directed) begin
      return "directed";
    end
    return "undirected";
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_TILE_ID: return "TILE_ID";
      REG_COMMAND: return "COMMAND";
      REG_STATUS: return "STATUS";
      REG_LEVEL: return "LEVEL";
      REG_ROOT: return "ROOT";
      REG_ALPHA: return "ALPHA";
      REG_BETA: return "BETA";
      REG_DIR_CTRL: return "DIR_CTRL";
      REG_VERTEX_COUNT: return "VERTEX_COUNT";
      REG_LOCAL_EDGES: return "LOCAL_EDGES";
      REG_REMOTE_EDGES: return "REMOTE_EDGES";
      REG_OUT_HEAD: return "OUT_HEAD";
      REG_OUT_OFFSET: return "OUT_OFFSET";
      REG_OUT_EDGE: return "OUT_EDGE";
      REG_IN_HEAD: return "IN_HEAD";
      REG_IN_OFFSET: return "IN_OFFSET";
      REG_IN_EDGE: return "IN_EDGE";
      REG_REMOTE_OFFSET: return "REMOTE_OFFSET";
      REG_REMOTE_EDGE: return "REMOTE_EDGE";
      REG_REMOTE_SENT: return "REMOTE_SENT";
      REG_REMOTE_RECEIVED: return "REMOTE_RECEIVED";
      REG_FOUND: return "FOUND";
      REG_VISITED: return "VISITED";
      REG_LEVEL_CYCLES: return "LEVEL_CYCLES";
      REG_PROBES: return "PROBES";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // SUMMARY
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL test=%s seed=%0d: %0d errors", test, run_seed, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  function automatic void fatal(string text);
    fail(text);
    finish_run();
  endfunction

  // SOFTWARE
  // Register accesses, the search sequence and the tests. They sit in a class so that the simulator
  // compiles each task once instead of inlining it at every call.
  class Software;
    longint unsigned poll_miss_cycle;   // address cycle of the last STATUS read in wait_status without the bit

    // REGISTER ACCESS TASKS
    function AxiAccess make_access(bit write, logic [11:0] address, logic [31:0] data,
                                             logic [3:0] strobe);
      AxiAccess access;
      access = new();
      access.write = write;
      access.address = address;
      access.data = data;
      access.strobe = strobe;
      access.address_delay = rng.below(axi_delay_max + 1);
      access.data_delay = rng.below(axi_delay_max + 1);
      access.response_delay = rng.below(axi_delay_max + 1);
      return access;
    endfunction

    task run_access(AxiAccess access, input int limit = 4000);
      longint unsigned give_up;
      give_up = cycle + limit;
      if (access.write) begin
        write_queue.push_back(access);
      end else begin
        read_queue.push_back(access);
      end
      while (!access.done) begin
        @(posedge clk);
        if (cycle > give_up) begin
          fatal($sformatf("no response to the access (write %b) of %s", access.write, register_name(access.address)));
        end
      end
    endtask

    task write_register(logic [11:0] address, logic [31:0] data, output logic [1:0] response,
                                  input logic [3:0] strobe = 4'hF, input int command = 0);
      AxiAccess access;
      do begin
        access = make_access(1, address, data, strobe);
        access.command = command;
        run_access(access);
      end while (access.dropped);
      response = access.response;
    endtask

    task read_register(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      AxiAccess access;
      do begin
        access = make_access(0, address, 0, 0);
        run_access(access);
      end while (access.dropped);
      data = access.read_data;
      response = access.response;
    endtask

    task write_ok(logic [11:0] address, logic [31:0] data);
      logic [1:0] response;
      write_register(address, data, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("write of %h to %s answered %b", data, register_name(address), response));
      end
    endtask

    task read_ok(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      read_register(address, data, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("read of %s answered %b", register_name(address), response));
      end
    endtask

    task expect_register(logic [11:0] address, logic [31:0] expected, input string what = "");
      logic [31:0] value;
      read_ok(address, value);
      if (value !== expected) begin
        fail($sformatf("%s reads %0d (%h), expected %0d %s", register_name(address), value, value, expected, what));
      end
    endtask

    // COMMANDS
    task issue(int command, output AxiAccess access);
      do begin
        access = make_access(1, REG_COMMAND, command, 4'hF);
        access.command = command;
        run_access(access);
      end while (access.dropped);
      if (access.response != RESP_OKAY) begin
        fail($sformatf("COMMAND %0d answered %b", command, access.response));
      end
    endtask

    task wait_status(int bit_index, int limit, output logic [31:0] status,
                               output longint unsigned seen_cycle);
      AxiAccess access;
      longint unsigned give_up;
      give_up = cycle + limit;
      poll_miss_cycle = 0;
      forever begin
        access = make_access(0, REG_STATUS, 0, 0);
        run_access(access);
        if (access.dropped) begin
          continue;
        end
        status = access.read_data;
        seen_cycle = access.response_cycle;
        if (access.response != RESP_OKAY) begin
          fail($sformatf("read of STATUS answered %b", access.response));
        end
        if (status[bit_index]) begin
          if (bit_index == ST_CLEAR_DONE || bit_index == ST_SEED_DONE || bit_index == ST_SWAP_DONE) begin
            quiet_expected = 1;
            quiet_after = bit_index == ST_CLEAR_DONE ? "CLEAR" : bit_index == ST_SEED_DONE ? "SEED" : "SWAP";
          end
          return;
        end
        poll_miss_cycle = access.address_cycle;
        if (cycle > give_up) begin
          fatal($sformatf("STATUS bit %0d not set %0d cycles after the command (STATUS %h)", bit_index, limit,
                          status));
        end
      end
    endtask

    task run_command(int command, int done_bit, output logic [31:0] status, input int limit = 200000);
      AxiAccess access;
      longint unsigned seen;
      issue(command, access);
      wait_status(done_bit, limit, status, seen);
      if (status[ST_COMMAND_ERROR]) begin
        fail($sformatf("command error after COMMAND %0d (STATUS %h)", command, status));
      end
    endtask

    // GRAPH SET-UP
    task configure(Graph graph, SearchPlan plan);
      logic [31:0] root_id;
      root_id = {9'd0, graph.vertex_id(plan.root)};
      write_ok(REG_TILE_ID, graph.tile);
      write_ok(REG_VERTEX_COUNT, graph.count);
      write_ok(REG_LOCAL_EDGES, graph.local_edges + (graph.long_vertex >= 0 ? graph.long_extra : 0));
      if (!plan.keep_remote_edges) begin
        write_ok(REG_REMOTE_EDGES, graph.remote_edges);
      end
      write_ok(REG_OUT_HEAD, graph.base[REGION_OUT_HEAD]);
      write_ok(REG_OUT_OFFSET, graph.base[REGION_OUT_OFFSET]);
      write_ok(REG_OUT_EDGE, graph.base[REGION_OUT_EDGE]);
      write_ok(REG_IN_HEAD, graph.base[REGION_IN_HEAD]);
      write_ok(REG_IN_OFFSET, graph.base[REGION_IN_OFFSET]);
      write_ok(REG_IN_EDGE, graph.base[REGION_IN_EDGE]);
      write_ok(REG_REMOTE_OFFSET, graph.base[REGION_REMOTE_OFFSET]);
      write_ok(REG_REMOTE_EDGE, graph.base[REGION_REMOTE_EDGE]);
      write_ok(REG_ALPHA, plan.alpha);
      write_ok(REG_BETA, plan.beta);
      write_ok(REG_DIR_CTRL, plan.dir_ctrl);
      write_ok(REG_ROOT, root_id);
      expect_register(REG_VERTEX_COUNT, graph.count);
      expect_register(REG_ROOT, root_id);
    endtask

    // Peer messages of one level go out in four parts: before the SWAP that precedes it, during that
    // SWAP, between swap done and START, and after START.
    task offer_messages(ref logic [63:0] list[$], input int first, input int last);
      for (int i = first; i < last; i++) begin
        remote_in_queue.push_back(list[i]);
      end
    endtask

    // One message whose target has no other way in at this level, so its record comes from it alone.
    function int late_candidate(Graph graph, int level, ref logic [63:0] list[$], input int first);
      int hits[int];
      int v;
      int u;
      for (int i = graph.level_start[level]; i < graph.level_start[level + 1]; i++) begin
        v = graph.order[i];
        for (int e = graph.start[v]; e < graph.start[v + 1]; e++) begin
          u = graph.target[e];
          if (u < graph.count && graph.depth[u] == level + 1) begin
            hits[u] = hits.exists(u) ? hits[u] + 1 : 1;
          end
        end
      end
      for (int i = first; i < list.size(); i++) begin
        u = graph.compact(list[i][22:0]);
        if (hits.exists(u) && hits[u] == 1) begin
          return i;
        end
      end
      return -1;
    endfunction

    // The remote counters run from CLEAR: REMOTE_SENT against the messages the peers took, REMOTE_RECEIVED
    // against every message offered to the tile for the levels started so far.
    task wait_sums(int offered, int limit);
      logic [31:0] sent;
      logic [31:0] received;
      longint unsigned give_up;
      give_up = cycle + limit;
      forever begin
        read_ok(REG_REMOTE_SENT, sent);
        read_ok(REG_REMOTE_RECEIVED, received);
        if (sent == board.out_total && received == offered) begin
          return;
        end
        if (cycle > give_up) begin
          fatal($sformatf("remote counts never balance: REMOTE_SENT %0d against %0d taken, REMOTE_RECEIVED %0d against %0d offered (%0d taken)",
                          sent, board.out_total, received, offered, board.in_total));
        end
        repeat (8) @(posedge clk);
      end
    endtask

    // The remote counts and FOUND of a level, from level done on.
    task level_counts(Graph graph, int level, int injected, inout int offered);
      logic [31:0] value;
      offered += injected;
      wait_sums(offered, 200000);
      if (board.expected_out_count != 0) begin
        fail($sformatf("%0d remote messages of level %0d never sent", board.expected_out_count, level));
      end
      if (board.in_stale != 0) begin
        fail($sformatf("%0d stale remote messages accepted in level %0d", board.in_stale, level));
      end
      read_ok(REG_FOUND, value);
      if (value > graph.local_at[level + 1]) begin
        fail($sformatf("FOUND %0d in level %0d, reference %0d", value, level, graph.local_at[level + 1]));
      end
    endtask

    // SWAP written from START on until it is taken, so that the write taken is among the first after busy
    // falls. Every write before it is refused with SLVERR.
    task hammer_swap(output AxiAccess access, output int refused);
      longint unsigned give_up;
      give_up = cycle + 600000;
      refused = 0;
      while (cycle < give_up) begin
        access = make_access(1, REG_COMMAND, CMD_SWAP, 4'hF);
        access.command = CMD_SWAP;
        access.address_delay = rng.below(2);
        access.data_delay = access.address_delay;
        access.response_delay = 0;
        run_access(access);
        if (access.dropped) begin
          continue;
        end
        if (access.response == RESP_OKAY) begin
          return;
        end
        if (access.response != RESP_SLVERR) begin
          fail($sformatf("SWAP while busy answered %b", access.response));
        end
        refused++;
      end
      fatal($sformatf("SWAP refused %0d times and never taken", refused));
    endtask

    // SWAP holds rin_ready low, so no message is taken between its response and the last STATUS read
    // that did not yet show swap done.
    task check_swap_port(AxiAccess swap, int level);
      foreach (rin_accept_cycles[i]) begin
        if (rin_accept_cycles[i] > swap.response_cycle && rin_accept_cycles[i] <= poll_miss_cycle) begin
          fail($sformatf("remote message taken at cycle %0d during the SWAP after level %0d (answered at %0d, not done at %0d)",
                         rin_accept_cycles[i], level, swap.response_cycle, poll_miss_cycle));
          break;
        end
      end
    endtask

    task wait_quiet(int limit);
      longint unsigned give_up;
      give_up = cycle + limit;
      while (remote_in_queue.size() > 0) begin
        @(posedge clk);
        if (cycle > give_up) begin
          fatal($sformatf("%0d remote messages never accepted", remote_in_queue.size()));
        end
      end
    endtask

    // SEARCH
    // Software's sequence: CLEAR, SEED, SWAP, then START and SWAP for each level until no tile finds a
    // vertex. The bench plays the peer tiles and balances the remote counts before each SWAP.
    task run_search(Graph graph, SearchPlan plan, output bit completed);
      Density density;
      logic [31:0] value;
      logic [31:0] status;
      logic [63:0] messages[$];
      logic [63:0] late[$];
      AxiAccess access;
      longint unsigned start_cycle;
      longint unsigned done_cycle;
      longint unsigned measured;
      longint unsigned level_cycles;
      longint unsigned probes;
      longint unsigned expected_probes;
      longint unvisited_estimate;
      longint unsigned beats_before;
      longint unsigned waits_before;
      longint unsigned level_beats;
      longint unsigned level_waits;
      LevelUse level_use;
      longint in_degree_sum;
      int unvisited;
      int injected;
      int offered;
      int level_messages;
      int early_swap;
      int early_start;
      int hardware_level;
      int visited;
      int late_index;
      int done_records;
      longint unsigned done_miss;
      int root_local;
      bit bottom_up;
      bit next_bottom_up;
      bit chosen_bottom_up;
      bit ambiguous;
      bit holding;
      bit quick;
      bit hammer;
      bit post_reads;
      int refused;

      completed = 0;
      graph.search(plan.root);
      board.begin_search(graph, plan.level_offset);
      root_local = plan.root < graph.count;

      // clear, seed and first swap; a CLEAR issued by the search before is only awaited
      if (plan.cleared) begin
        wait_status(ST_CLEAR_DONE, 100000, status, done_cycle);
        if (status[ST_COMMAND_ERROR]) begin
          fail($sformatf("command error after CLEAR (STATUS %h)", status));
        end
        configure(graph, plan);
      end else begin
        configure(graph, plan);
        run_command(CMD_CLEAR, ST_CLEAR_DONE, status);
      end
      if (status[ST_DIRECTION] || status[ST_DEPTH_ERROR] || status[ST_REMOTE_ERROR]) begin
        fail($sformatf("STATUS %h after CLEAR: direction, depth error and remote error must be 0", status));
      end
      expect_register(REG_LEVEL, 0, "after CLEAR");
      expect_register(REG_FOUND, 0, "after CLEAR");
      expect_register(REG_VISITED, 0, "after CLEAR");
      expect_register(REG_REMOTE_SENT, 0, "after CLEAR");
      expect_register(REG_REMOTE_RECEIVED, 0, "after CLEAR");

      // a bottom-up level from the empty frontier that CLEAR leaves: nothing found, no edges spent
      if (plan.empty_level) begin
        write_ok(REG_DIR_CTRL, DIR_BOTTOM_UP);
        board.pending_level = 0;
        run_command(CMD_START, ST_LEVEL_DONE, status);
        board.level_open = 0;
        if (!status[ST_DIRECTION]) begin
          fail($sformatf("START with DIR_CTRL bottom-up ran top-down (STATUS %h)", status));
        end
        expect_register(REG_FOUND, 0, "after a level from an empty frontier");
        write_ok(REG_DIR_CTRL, plan.dir_ctrl);
        run_command(CMD_SWAP, ST_SWAP_DONE, status);
        if (plan.dir_ctrl == DIR_AUTO && status[ST_DIRECTION]) begin
          fail($sformatf("a bottom-up level that found nothing must turn top-down (STATUS %h)", status));
        end
        expect_register(REG_LEVEL, 1, "after START and SWAP from an empty frontier");
        write_ok(REG_LEVEL, 0);
      end
      board.record_level = 0;
      if (plan.hold_seed_cycles > 0) begin
        hold_records = 1;
        fork
          begin
            repeat (plan.hold_seed_cycles) @(posedge clk);
            hold_records = 0;
          end
        join_none
      end
      run_command(CMD_SEED, ST_SEED_DONE, status);
      if (board.records_at[0] != root_local) begin
        fail($sformatf("%0d root records at seed done, expected %0d", board.records_at[0], root_local));
      end
      expect_register(REG_FOUND, root_local, "after SEED");
      density = new(graph.local_edges, graph.count, plan.alpha, plan.beta);
      density.seed(root_local);

      graph.peer_messages(0, board.hardware_depth(1), messages);
      shuffle(rng, messages);
      early_swap = messages.size() * plan.early_swap_pct / 100;
      early_start = early_swap + (messages.size() - early_swap) * plan.early_start_pct / 100;
      injected = messages.size();
      offer_messages(messages, 0, early_swap / 2);
      rin_accept_cycles.delete();
      issue(CMD_SWAP, access);
      offer_messages(messages, early_swap / 2, early_swap);
      wait_status(ST_SWAP_DONE, 100000, status, done_cycle);
      check_swap_port(access, -1);
      if (board.records_at[0] != root_local) begin
        fail($sformatf("%0d root records after the first swap, expected %0d", board.records_at[0], root_local));
      end
      expect_register(REG_LEVEL, 0, "after the SWAP that follows SEED");
      if (plan.level_offset != 0) begin
        write_ok(REG_LEVEL, plan.level_offset);
      end
      if (plan.dir_ctrl == DIR_AUTO && status[ST_DIRECTION]) begin
        fail("level 0 after CLEAR must run top-down unless forced");
      end
      bottom_up = plan.dir_ctrl == DIR_BOTTOM_UP;
      visited = root_local;
      offered = 0;
      expect_register(REG_FOUND, root_local, "after the SWAP that follows SEED");

      for (int level = 0; level < graph.levels; level++) begin
        hardware_level = plan.level_offset + level;
        board.prepare_level(level);
        board.pending_level = hardware_level;
        offer_messages(messages, early_swap, early_start);

        // unvisited vertices, for the bottom-up figures
        unvisited = 0;
        in_degree_sum = 0;
        if (bottom_up) begin
          for (int v = 0; v < graph.count; v++) begin
            if (graph.depth[v] < 0 || graph.depth[v] > level) begin
              unvisited++;
              in_degree_sum += graph.in_degree(v);
            end
          end
        end

        late.delete();
        late_index = -1;
        if (plan.late_all) begin
          while (messages.size() > early_start) begin
            late.push_back(messages.pop_back());
          end
        end else if (plan.late_message && messages.size() > early_start) begin
          late_index = late_candidate(graph, level, messages, early_start);
          if (late_index >= 0) begin
            late.push_back(messages[late_index]);
            messages.delete(late_index);
          end
        end

        // messages offered since swap done wait undecided and uncounted until START
        quick = plan.eager && level > 0;
        value = offered;
        if (!quick) begin
          read_ok(REG_REMOTE_RECEIVED, value);
        end
        if (value != offered) begin
          fail($sformatf("REMOTE_RECEIVED %0d before the START of level %0d, %0d offered for the levels before: no message is decided while no level runs",
                         value, level, offered));
        end
        beats_before = page_beats;
        waits_before = remote_in_waits;
        level_use = new();
        level_use.requests = page_requests;
        level_use.beats = page_beats;
        level_use.records = record_beats;
        level_use.messages_out = remote_out_received;
        level_use.messages_in = remote_in_accepted;
        issue(CMD_START, access);
        start_cycle = access.address_cycle > access.data_cycle ? access.address_cycle : access.data_cycle;
        if (plan.hold_level >= 0 && plan.hold_level <= level) begin
          hold_records = 1;
          fork
            begin
              repeat (plan.hold_cycles) @(posedge clk);
              hold_records = 0;
            end
          join_none
        end
        read_ok(REG_STATUS, status);
        if (status[ST_SWAP_DONE]) begin
          fail($sformatf("swap done still set after START (STATUS %h)", status));
        end
        if (quick) begin
          expect_register(REG_LEVEL, hardware_level, "after a START taken as soon as swap done was read");
        end
        read_ok(REG_REMOTE_RECEIVED, value);
        if (value < offered) begin
          fail($sformatf("REMOTE_RECEIVED %0d after START, %0d before: the remote counters run from CLEAR", value,
                         offered));
        end

        // the last depth: START runs nothing
        if (hardware_level == 65535) begin
          wait_status(ST_LEVEL_DONE, 100000, status, done_cycle);
          if (!status[ST_DEPTH_ERROR]) begin
            fail($sformatf("START at LEVEL 65535 did not set depth error (STATUS %h)", status));
          end
          repeat (100) @(posedge clk);
          expect_register(REG_PROBES, 0, "after START at LEVEL 65535");
          expect_register(REG_REMOTE_SENT, 0, "after START at LEVEL 65535");
          expect_register(REG_FOUND, 0, "after START at LEVEL 65535");
          board.level_open = 0;
          if (board.records != visited) begin
            fail($sformatf("%0d records, expected %0d before the depth error", board.records, visited));
          end
          run_command(CMD_SWAP, ST_SWAP_DONE, status);
          expect_register(REG_LEVEL, 65535, "after SWAP at the last depth");
          remote_in_queue.delete();
          return;
        end

        offer_messages(messages, early_start, messages.size());

        if (plan.drain_level == level || plan.reset_level == level) begin
          repeat (rng.range(10, 400)) @(posedge clk);
          if (plan.drain_level == level || plan.drain_before_reset) begin
            drain_search(graph);
          end
          if (plan.reset_level == level) begin
            reset_search(plan.reset_with_axi);
          end
          return;
        end

        // axi_rst_n alone while STATUS is being read; the level goes on
        axi_reset_pending = 0;
        if (plan.axi_reset_level == level) begin
          axi_reset_pending = 1;
          fork
            begin
              repeat (rng.range(2, 40)) @(posedge clk);
              axi_reset_request = 2;
              while (axi_reset_request > 0 || axi_reset_left > 0) begin
                @(posedge clk);
              end
              axi_reset_pending = 0;
            end
          join_none
        end

        hammer = plan.hammer_level >= 0 && level >= plan.hammer_level;
        if (hammer) begin
          rin_accept_cycles.delete();
          hammer_swap(access, refused);
          done_cycle = access.address_cycle > access.data_cycle ? access.address_cycle : access.data_cycle;
          done_miss = done_cycle;
          done_records = board.records_at[level + 1];
          if (access.records_passed != visited + graph.local_at[level + 1]) begin
            fail($sformatf("SWAP written after %0d refusals was taken in level %0d with %0d of %0d records written",
                           refused, level, access.records_passed, visited + graph.local_at[level + 1]));
          end
        end else begin
          wait_status(ST_LEVEL_DONE, 600000, status, done_cycle);
          done_records = board.records_at[level + 1];
          done_miss = poll_miss_cycle;
        end
        while (axi_reset_pending) begin
          @(posedge clk);
        end
        measured = done_cycle - start_cycle;
        level_beats = page_beats - beats_before;
        level_waits = remote_in_waits - waits_before;
        level_use.level = hardware_level;
        level_use.bottom_up = bottom_up;
        level_use.cycles = measured;
        level_use.requests = page_requests - level_use.requests;
        level_use.beats = page_beats - level_use.beats;
        level_use.records = record_beats - level_use.records;
        level_use.messages_out = remote_out_received - level_use.messages_out;
        level_use.messages_in = remote_in_accepted - level_use.messages_in;
        board.level_open = 0;
        if (!hammer && status[ST_DIRECTION] != bottom_up) begin
          fail($sformatf("level %0d runs %s, expected %s (STATUS %h)", level, direction_word(status[ST_DIRECTION]),
                         direction_word(bottom_up), status));
        end
        if (!hammer && (status[ST_COMMAND_ERROR] || status[ST_DEPTH_ERROR])) begin
          fail($sformatf("error bits at level done (STATUS %h)", status));
        end

        // a remote VISIT after level done, with the record port held
        holding = 0;
        if (late.size() > 0) begin
          hold_records = !plan.late_unheld;
          holding = !plan.late_all && !plan.late_unheld;
          repeat (20) @(posedge clk);
          offer_messages(late, 0, late.size());
          if (plan.late_all) begin
            repeat (200) @(posedge clk);
            hold_records = 0;
          end else if (plan.late_unheld) begin
            record_alone(graph, level);
          end else begin
            $display("level %0d: remote VISIT %h offered after level done, with the record port held",
                     hardware_level, late[0]);
          end
        end

        // With no peer sending, software needs no balance before SWAP, so an eager SWAP reads the counts after it.
        if (!plan.eager && !hammer) begin
          level_counts(graph, level, injected, offered);
        end

        // the next level's direction
        chosen_bottom_up = density.next(bottom_up, graph.frontier_degree(level), graph.local_at[level + 1],
                                        ambiguous, unvisited_estimate);
        if (plan.dir_ctrl == DIR_TOP_DOWN) begin
          next_bottom_up = 0;
        end else if (plan.dir_ctrl == DIR_BOTTOM_UP) begin
          next_bottom_up = 1;
        end else begin
          next_bottom_up = chosen_bottom_up;
        end

        graph.peer_messages(level + 1, board.hardware_depth(level + 2), messages);
        shuffle(rng, messages);
        early_swap = messages.size() * plan.early_swap_pct / 100;
        early_start = early_swap + (messages.size() - early_swap) * plan.early_start_pct / 100;

        if (!hammer) begin
          offer_messages(messages, 0, early_swap / 2);
          rin_accept_cycles.delete();
          issue(CMD_SWAP, access);
        end
        offer_messages(messages, early_swap / 2, early_swap);
        if (plan.drain_swap_level == level) begin
          repeat (rng.range(0, 300)) @(posedge clk);
          drain_search(graph, plan.clear_at_drain);
          return;
        end
        if (plan.eager || hammer) begin
          level_counts(graph, level, injected, offered);
        end
        if (holding) begin
          repeat (400) @(posedge clk);
          read_ok(REG_STATUS, status);
          if (status[ST_SWAP_DONE]) begin
            fail("swap done while the record of a late remote VISIT was still held");
          end
          hold_records = 0;
        end
        wait_status(ST_SWAP_DONE, 200000, status, done_cycle);
        check_swap_port(access, hardware_level);
        if (hammer && status[ST_COMMAND_ERROR]) begin
          fail($sformatf("the SWAP taken after %0d refused ones left command error set (STATUS %h)", refused, status));
        end
        level_messages = injected;
        injected = messages.size();

        // CLEAR as soon as the last swap done is read; the next search checks what it zeroes
        post_reads = !plan.eager || (level == graph.levels - 1 && !plan.clear_after);
        if (plan.clear_after && level == graph.levels - 1) begin
          issue(CMD_CLEAR, access);
        end

        // the level's results
        visited += graph.local_at[level + 1];
        if (board.records_at[level + 1] != graph.local_at[level + 1]) begin
          fail($sformatf("%0d records of depth %0d at swap done, reference %0d", board.records_at[level + 1],
                         board.hardware_depth(level + 1), graph.local_at[level + 1]));
        end
        // Level done waits for every record, so a record written after it comes from a VISIT decided after it,
        // which the tile took after the last STATUS read that still missed level done.
        if (board.records_at[level + 1] - done_records > board.taken_since(done_miss)) begin
          fail($sformatf("%0d records of depth %0d written after level done, but only %0d remote VISITs could be decided after it",
                         board.records_at[level + 1] - done_records, board.hardware_depth(level + 1),
                         board.taken_since(done_miss)));
        end
        if (post_reads) begin
          expect_register(REG_VISITED, visited, $sformatf("after level %0d", level));
          expect_register(REG_FOUND, graph.local_at[level + 1], "after SWAP, which keeps it");
          expect_register(REG_LEVEL, hardware_level + 1, "after SWAP");
        end
        if (graph.local_at[level + 1] == 0) begin
          ambiguous = 1;
        end
        if (plan.dir_ctrl == DIR_AUTO && status[ST_DIRECTION] != next_bottom_up) begin
          if (ambiguous) begin
            note($sformatf("level %0d: direction left to rounding, tile chose %s", level + 1,
                           direction_word(status[ST_DIRECTION])));
            next_bottom_up = status[ST_DIRECTION];
          end else begin
            fail($sformatf("level %0d: STATUS direction %s, reference %s (found %0d, f x ALPHA %0d, U %0d in 8.8)",
                           level + 1, direction_word(status[ST_DIRECTION]),
                           direction_word(next_bottom_up), graph.local_at[level + 1],
                           graph.local_at[level + 1] * density.degree_fixed * plan.alpha, unvisited_estimate));
          end
        end
        probes = 0;
        level_cycles = measured;
        if (post_reads) begin
          read_ok(REG_PROBES, value);
          probes = value;
          read_ok(REG_LEVEL_CYCLES, value);
          level_cycles = value;
        end
        expected_probes = graph.frontier_degree(level) + level_messages;
        if (post_reads && plan.check_probes && !bottom_up && probes != expected_probes) begin
          fail($sformatf("PROBES %0d after top-down level %0d, expected %0d (local edges %0d, remote VISITs %0d)",
                         probes, level, expected_probes, graph.frontier_degree(level), level_messages));
        end
        if (post_reads && plan.check_probes && bottom_up && probes > in_degree_sum + unvisited + level_messages) begin
          fail($sformatf("PROBES %0d after bottom-up level %0d, above the bound %0d", probes, level,
                         in_degree_sum + unvisited + level_messages));
        end
        if (post_reads && late.size() == 0 && (level_cycles > measured || level_cycles + 200 < measured)) begin
          fail($sformatf("LEVEL_CYCLES %0d, the bench saw between START and level done %0d", level_cycles, measured));
        end
        if (hammer) begin
          $display("level %0d: SWAP taken %0d cycles after level done, %0d writes before it refused", hardware_level,
                   measured - level_cycles, refused);
        end
        if (!bottom_up && next_bottom_up) begin
          switches_down++;
        end
        if (bottom_up && !next_bottom_up) begin
          switches_up++;
        end
        if (plan.measure) begin
          level_use.probes = probes;
          level_uses.push_back(level_use);
          probes_total += probes;
          level_cycles_total += measured;
          tile_cycles_total += level_cycles;
          if (bottom_up) begin
            bottom_up_probes += probes - level_messages;
            bottom_up_unvisited += unvisited;
            bottom_up_in_edges += in_degree_sum;
          end
        end
        if (plan.verbose) begin
          $display("level %0d %s: frontier %0d, found %0d, probes %0d (%0d remote), cycles %0d, %.2f probes a cycle, %0d response beats, %0d cycles of remote messages waiting%s",
                   hardware_level, direction_word(bottom_up), graph.local_at[level], graph.local_at[level + 1],
                   probes, level_messages, measured, real'(probes) / real'(measured > 0 ? measured : 1), level_beats,
                   level_waits, bottom_up && unvisited > 0 ?
                   $sformatf(", %0d unvisited, %.2f probes each against %.2f in-edges each", unvisited,
                             real'(probes - level_messages) / real'(unvisited), real'(in_degree_sum) / real'(unvisited)) :
                   "");
        end
        bottom_up = next_bottom_up;
      end

      if (board.records != graph.local_reached) begin
        fail($sformatf("%0d records at the end of the search, reference %0d", board.records, graph.local_reached));
      end
      wait_quiet(1000);
      completed = 1;
    endtask

    // The record of a VISIT taken after level done fills a beat alone. No record follows it, so the packer
    // must send the beat after 8 idle cycles, and well before any SWAP asks for it.
    task record_alone(Graph graph, int level);
      longint unsigned taken;
      wait_quiet(5000);
      taken = cycle;
      while (board.records_at[level + 1] != graph.local_at[level + 1]) begin
        @(posedge clk);
        if (cycle > taken + RECORD_ALONE_CYCLES) begin
          fail($sformatf("record of a remote VISIT after level done not written %0d cycles after the message was taken (%0d of %0d records of depth %0d)",
                         RECORD_ALONE_CYCLES, board.records_at[level + 1], graph.local_at[level + 1],
                         board.hardware_depth(level + 1)));
          break;
        end
      end
      late_records++;
    endtask

    // DRAIN AND RESET IN MID-TRAFFIC
    // During a drain the peers go on sending: messages of this level, of the next and stale ones.
    task drain_search(Graph graph, input bit clear_at_once = 0);
      logic [31:0] status;
      logic [31:0] received;
      logic [1:0] response;
      longint unsigned seen;
      AxiAccess access;
      int extra;
      int target;
      int depth;
      issue(CMD_DRAIN, access);
      extra = rng.range(5, 40);
      for (int i = 0; i < extra; i++) begin
        target = rng.below(graph.count);
        depth = board.started + rng.range(0, 2);
        remote_in_queue.push_back(message(graph.vertex_id(target), {6'((graph.tile + 1) % 64), 17'(i)}, depth[15:0]));
      end

      // A message offered after the CLEAR would wait for a START, so all are taken before it.
      if (clear_at_once) begin
        wait_quiet(5000);
      end
      wait_status(ST_DRAIN_DONE, 100000, status, seen);
      if (outstanding_beats != 0) begin
        fail($sformatf("drain done with %0d requested beats still to come", outstanding_beats));
      end
      if (page_req_valid !== 1'b0 || rec_valid !== 1'b0 || rout_valid !== 1'b0) begin
        fail($sformatf("drain done with an output valid open: page_req %b rec %b rout %b", page_req_valid,
                       rec_valid, rout_valid));
      end
      board.drained = 1;
      if (clear_at_once) begin
        if (board.in_drained < extra) begin
          fail($sformatf("only %0d messages accepted during drain, %0d offered", board.in_drained, extra));
        end
        issue(CMD_CLEAR, access);
        return;
      end
      wait_quiet(5000);
      repeat (20) @(posedge clk);
      read_ok(REG_REMOTE_RECEIVED, received);
      if (received != board.in_total) begin
        fail($sformatf("REMOTE_RECEIVED %0d after drain, %0d messages taken since CLEAR", received, board.in_total));
      end
      if (board.in_drained < extra) begin
        fail($sformatf("only %0d messages accepted during drain, %0d offered", board.in_drained, extra));
      end
      repeat (200) @(posedge clk);
      if (page_req_valid !== 1'b0 || rec_valid !== 1'b0 || rout_valid !== 1'b0) begin
        fail("an output valid rose after drain done");
      end

      // only CLEAR or a reset starts a new search
      for (int command = CMD_SEED; command <= CMD_SWAP; command++) begin
        write_register(REG_COMMAND, command, response);
        read_ok(REG_STATUS, status);
        if (response != RESP_SLVERR || !status[ST_COMMAND_ERROR]) begin
          fail($sformatf("COMMAND %0d after DRAIN answered %b (STATUS %h), expected SLVERR and command error",
                         command, response, status));
        end
      end
    endtask

    task reset_search(bit with_axi);
      core_reset_request = 4;
      if (with_axi) begin
        axi_reset_request = 2;
      end
      while (core_reset_request > 0 || axi_reset_request > 0) begin
        @(posedge clk);
      end
      board.search_live = 0;
      board.level_open = 0;
      while (core_reset_left > 0 || axi_reset_left > 0) begin
        @(posedge clk);
      end
      board.on_command(CMD_CLEAR);
      after_reset_access();
    endtask

    // An access offered in the edge that ends the reset, which must be carried out.
    task after_reset_access();
      AxiAccess write;
      AxiAccess read;
      logic [31:0] value;
      value = rng.below(64);
      write = make_access(1, REG_TILE_ID, value, 4'hF);
      write.address_delay = 0;
      write.data_delay = 0;
      run_access(write);
      if (write.dropped || write.response != RESP_OKAY) begin
        fail($sformatf("write just after reset: dropped %b response %b", write.dropped, write.response));
      end
      expect_register(REG_TILE_ID, value, "written just after reset");
    endtask

    // TESTS
    task reset_values();
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_TILE_ID, 0, "after reset");
      expect_register(REG_LEVEL, 0, "after reset");
      expect_register(REG_ROOT, 0, "after reset");
      expect_register(REG_ALPHA, ALPHA_RESET, "after reset");
      expect_register(REG_BETA, BETA_RESET, "after reset");
      expect_register(REG_DIR_CTRL, 0, "after reset");
      expect_register(REG_VERTEX_COUNT, 0, "after reset");
      expect_register(REG_LOCAL_EDGES, 0, "after reset");
      expect_register(REG_REMOTE_EDGES, REMOTE_EDGES_RESET, "after reset");
      for (logic [11:0] address = REG_OUT_HEAD; address <= REG_REMOTE_EDGE; address += 4) begin
        expect_register(address, 0, "after reset");
      end
    endtask

    function void set_traffic(int page_req, int response, int records, int remote_out, int remote_in,
                                        int latency_low, int latency_high, int stalls);
      page_req_ready_pct = page_req;
      rsp_valid_pct = response;
      rec_ready_pct = records;
      rout_ready_pct = remote_out;
      rin_valid_pct = remote_in;
      latency_min = latency_low;
      latency_max = latency_high;
      burst_stall_pct = stalls;
    endfunction

    function void random_traffic();
      set_traffic(rng.range(30, 100), rng.range(30, 100), rng.range(20, 100), rng.range(20, 100),
                  rng.range(20, 100), rng.range(2, 30), rng.range(30, 120), rng.percent(50) ? rng.range(1, 5) : 0);
    endfunction

    task search_once(Graph graph, SearchPlan plan, input string what);
      bit completed;
      longint unsigned began;
      began = cycle;
      graph.place(rng);
      run_search(graph, plan, completed);
      search_cycles = cycle - began;
      $display("search %s: %0d vertices, %0d local edges, %0d remote, %0d levels, %0d records (%0d partial beats), %0d cycles",
               what, graph.count, graph.local_edges, graph.remote_edges, graph.levels, board.records,
               board.partial_beats, cycle - began);
    endtask

    task test_smoke();
      Graph graph;
      SearchPlan plan;
      graph = random_graph(rng, 3, 600, 6, 0, 0, 0, 0, 0);
      plan = new();
      plan.root = rng.below(graph.count);
      plan.verbose = 1;
      search_once(graph, plan, "undirected 600");
    endtask

    task test_directed();
      Graph graph;
      SearchPlan plan;
      int sizes[$];

      // partial record beats, root 0 in tile 0 so that a zero slot would read as vertex 0
      sizes = '{1, 3, 6, 7, 5, 2, 1};
      graph = layered_graph(rng, 0, sizes, 5, 30, 0, 1);
      plan = new();
      plan.root = graph.first_vertex;
      plan.dir_ctrl = DIR_TOP_DOWN;
      search_once(graph, plan, "layers from root 0, top-down");
      if (board.partial_beats == 0) begin
        fail("no partial record beat in the search from root 0");
      end
      plan.dir_ctrl = DIR_BOTTOM_UP;
      search_once(graph, plan, "layers from root 0, bottom-up");

      // directed graph: in-edges differ from out-edges
      graph = random_graph(rng, 9, 1200, 5, 1, 0, 0, 0, 0);
      plan = new();
      plan.root = rng.below(graph.count);
      plan.dir_ctrl = DIR_BOTTOM_UP;
      search_once(graph, plan, "directed, bottom-up");
      plan.dir_ctrl = DIR_TOP_DOWN;
      search_once(graph, plan, "directed, top-down");
      plan.dir_ctrl = DIR_AUTO;
      search_once(graph, plan, "directed, automatic");

      // depth 255 to 256, then the last depth
      sizes = '{1, 4, 9, 6, 3, 2};
      graph = layered_graph(rng, 17, sizes, 3, 40, 1, 0);
      plan = new();
      plan.root = graph.first_vertex;
      plan.level_offset = 253;
      search_once(graph, plan, "levels 253 to 258");
      plan.level_offset = 65533;
      search_once(graph, plan, "levels 65533 to 65535");
      read_status_bit(ST_DEPTH_ERROR, 1, "after START at LEVEL 65535");
      plan.level_offset = 0;
      plan.dir_ctrl = DIR_BOTTOM_UP;
      search_once(graph, plan, "after the depth error");
      read_status_bit(ST_DEPTH_ERROR, 0, "after CLEAR");

      // automatic switching both ways
      switches_down = 0;
      switches_up = 0;
      graph = random_graph(rng, 40, 3000, 8, 0, 0, 0, 0, 0);
      plan = new();
      plan.root = rng.below(graph.count);
      plan.verbose = 1;
      search_once(graph, plan, "undirected 3000, automatic");
      if (switches_down == 0 || switches_up == 0) begin
        fail($sformatf("the automatic search switched %0d times down and %0d times up, both are needed",
                       switches_down, switches_up));
      end
    endtask

    task read_status_bit(int bit_index, bit expected, string what);
      logic [31:0] status;
      read_ok(REG_STATUS, status);
      if (status[bit_index] != expected) begin
        fail($sformatf("STATUS bit %0d is %b %s (STATUS %h)", bit_index, status[bit_index], what, status));
      end
    endtask

    task test_random();
      Graph graph;
      SearchPlan plan;
      int count;
      int searches;
      searches = 2;
      for (int s = 0; s < searches; s++) begin
        count = rng.range(500, 2500);
        graph = random_graph(rng, rng.below(64), count, rng.range(2, 12), rng.percent(50), rng.percent(50) ? 0 : rng.range(1, 2),
                             rng.range(64, 400), rng.range(5, 30), rng.range(2, 8));
        plan = new();
        plan.root = rng.below(graph.count);
        plan.dir_ctrl = rng.below(3);
        plan.early_swap_pct = rng.percent(50) ? rng.below(101) : 0;
        plan.early_start_pct = rng.percent(50) ? rng.below(101) : 0;
        if (rng.percent(30)) begin
          plan.alpha = rng.range(1, 40);
          plan.beta = rng.range(1, 60);
        end
        random_traffic();
        axi_delay_max = rng.range(0, 3);
        search_once(graph, plan, $sformatf("random %0d, %s, DIR_CTRL %0d", count, graph_kind(graph.directed),
                                           plan.dir_ctrl));
      end
    endtask

    task test_remote();
      Graph graph;
      SearchPlan plan;

      // root in this tile, messages before START and during SWAP, one held past level done
      graph = random_graph(rng, 12, 1500, 6, 0, 2, 500, 25, 4);
      plan = new();
      plan.root = rng.below(graph.count);
      plan.early_swap_pct = 40;
      plan.early_start_pct = 50;
      plan.late_message = 1;
      set_traffic(80, 80, 60, 40, 70, 10, 60, 2);
      search_once(graph, plan, "two peers, root here");

      // root in a peer tile: SEED does nothing here
      plan.root = graph.count + rng.below(graph.peers * graph.peer_count);
      plan.dir_ctrl = DIR_BOTTOM_UP;
      plan.late_message = 0;
      search_once(graph, plan, "two peers, root in a peer, bottom-up");

      // directed remote edges
      graph = random_graph(rng, 50, 1200, 5, 1, 1, 800, 30, 5);
      plan = new();
      plan.root = rng.below(graph.count);
      plan.early_swap_pct = 100;
      plan.late_message = 1;
      set_traffic(100, 100, 50, 30, 100, 20, 20, 0);
      search_once(graph, plan, "one peer, directed");

      // root in the peer, and every message of a level after its level done
      plan = new();
      plan.root = graph.count + rng.below(graph.peer_count);
      plan.late_all = 1;
      search_once(graph, plan, "one peer, directed, messages after level done");

      // Remote edges that only enter the tile, with the root in the peer. REMOTE_EDGES drops to 0 after a search
      // that had remote edges, so no level may read the remote arrays or send a message, yet the peer's VISITs
      // must still be taken.
      graph = new(28, 900, 1, 600, 1);
      graph.random_arcs(rng, 900 * 5, 0, 600 * 5);
      for (int i = 0; i < 300; i++) begin
        graph.arc(graph.peer_vertex(0, rng.below(600)), rng.below(900));
      end
      graph.build();
      plan = new();
      plan.root = graph.peer_vertex(0, rng.below(600));
      plan.early_start_pct = 50;
      set_traffic(90, 90, 80, 50, 80, 10, 40, 0);
      search_once(graph, plan, "one peer, edges into the tile only");
      if (graph.remote_edges != 0 || board.in_total == 0) begin
        fail($sformatf("the search with edges into the tile only had %0d remote edges and %0d messages in",
                       graph.remote_edges, board.in_total));
      end
    endtask

    task test_corner();
      Graph graph;
      SearchPlan plan;
      Density trial;
      int degrees[$];
      int sizes[$];
      longint degree_fixed;
      longint frontier_fixed;
      longint unvisited_fixed;
      longint unvisited_estimate;
      bit ambiguous;
      bit chosen;

      // remote ranges of 12 and 25 beats that end in a beat's last slot, and a short one behind them
      degrees = '{96, 200, 13};
      graph = hub_graph(rng, 5, 200, 4, degrees);
      plan = new();
      plan.root = 0;
      set_traffic(90, 90, 80, 60, 80, 10, 40, 0);
      search_once(graph, plan, "remote hubs");

      // An empty bottom-up level first, then ALPHA just below the ratio at which level 1 turns bottom-up, so
      // that the direction shows every edge counted as spent.
      graph = random_graph(rng, 9, 300, 4, 0, 0, 0, 0, 0);
      plan = new();
      do begin
        plan.root = rng.below(graph.count);
        graph.search(plan.root);
      end while (graph.local_at[1] == 0);
      degree_fixed = (longint'(graph.local_edges) << 8) / graph.count;
      frontier_fixed = graph.local_at[1] * degree_fixed;
      unvisited_fixed = (longint'(graph.local_edges) << 8) - (graph.frontier_degree(0) << 8) - frontier_fixed;
      plan.alpha = unvisited_fixed / frontier_fixed + 1;
      do begin
        plan.alpha--;
        trial = new(graph.local_edges, graph.count, plan.alpha, plan.beta);
        trial.seed(1);
        chosen = trial.next(0, graph.frontier_degree(0), graph.local_at[1], ambiguous, unvisited_estimate);
      end while (plan.alpha > 1 && (chosen || ambiguous));
      if (chosen || ambiguous || frontier_fixed * plan.alpha + 2048 * 256 <= unvisited_fixed) begin
        fail($sformatf("no ALPHA puts level 1 near the turn (f %0d, U %0d in 8.8)", frontier_fixed, unvisited_fixed));
      end
      plan.empty_level = 1;
      random_traffic();
      search_once(graph, plan, $sformatf("after an empty bottom-up level, ALPHA %0d", plan.alpha));

      // Bottom-up with the record port mostly closed, so that claims wait for record slots. Every vertex has
      // one in-neighbor in the level before its own, so a claim that is lost is a record that is missing.
      sizes = '{1, 100, 900};
      graph = layered_graph(rng, 30, sizes, 50, 0, 1, 0);
      plan = new();
      plan.root = graph.first_vertex;
      plan.dir_ctrl = DIR_BOTTOM_UP;
      plan.hold_level = 1;
      plan.hold_cycles = 1000;
      set_traffic(100, 100, 100, 100, 100, 20, 20, 0);
      search_once(graph, plan, "bottom-up, records slow");

      // The record port is held from SEED and from each START on levels of a few records, which fit in the
      // tile's buffers, so seed done and level done must wait until the port opens and the records are written.
      sizes = '{1, 2, 5, 3, 1};
      graph = layered_graph(rng, 44, sizes, 3, 30, 0, 0);
      plan = new();
      plan.root = graph.first_vertex;
      plan.hold_seed_cycles = 300;
      plan.hold_level = 0;
      plan.hold_cycles = 500;
      set_traffic(100, 100, 100, 100, 100, 20, 20, 0);
      search_once(graph, plan, "record port closed at SEED and START");

      // roots whose edge ranges reach bit 29 of the offsets
      long_range(5);
      long_range(7);

      // a remote VISIT after level done whose record goes out alone
      graph = random_graph(rng, 12, 500, 6, 0, 2, 300, 25, 4);
      plan = new();
      plan.root = rng.below(graph.count);
      plan.late_message = 1;
      plan.late_unheld = 1;
      set_traffic(100, 100, 100, 60, 80, 10, 40, 0);
      late_records = 0;
      search_once(graph, plan, "remote VISITs after level done");
      if (late_records == 0) begin
        fail("no level had a remote VISIT that alone finds its target");
      end

      // Runs of VISITs to one bitmap word of bank 7, some vertices visited twice in a level, then a
      // bottom-up level whose claims reach bank 4 after its own scan has ended. SWAP and START go as soon
      // as the done bit before them is read, and the second search's CLEAR as soon as the first's last
      // swap done is.
      graph = word_graph(rng, 13, 7, 16, 4);
      plan = new();
      plan.root = graph.first_vertex;
      plan.dir_ctrl = DIR_TOP_DOWN;
      plan.eager = 1;
      plan.clear_after = 1;
      set_traffic(100, 100, 100, 100, 100, 8, 8, 0);
      axi_delay_max = 0;
      search_once(graph, plan, "runs to one word of bank 7, commands at once");
      graph = claim_graph(rng, 13, 4, 60, 100);
      plan = new();
      plan.root = graph.first_vertex;
      plan.dir_ctrl = DIR_BOTTOM_UP;
      plan.eager = 1;
      plan.cleared = 1;
      search_once(graph, plan, "claims into an idle bank 4, commands at once");

      // SWAP written from each START until it is taken, so that the write taken follows level done closely,
      // with the record port held for a while after START so that level done waits for the last records
      sizes = '{1, 20, 200, 60};
      graph = layered_graph(rng, 28, sizes, 10, 20, 0, 0);
      plan = new();
      plan.root = graph.first_vertex;
      plan.hammer_level = 0;
      plan.hold_level = 0;
      plan.hold_cycles = 600;
      set_traffic(100, 100, 100, 100, 100, 8, 30, 0);
      search_once(graph, plan, "SWAP written until taken, records held");
    endtask

    // A root with 2**29 out-edges, so that its two offsets differ in bit 29, in a given slot of its offset
    // beat. Its ninth neighbor is reached only through its tail. The level cannot end within the run, so the
    // bench waits for that neighbor's record, requires level done to stay low, and drains the tile.
    task long_range(int slot);
      Graph graph;
      SearchPlan plan;
      AxiAccess access;
      logic [31:0] status;
      longint unsigned give_up;
      int root;
      graph = new(19, 64, 0, 0, 1);
      root = 8 + slot;
      for (int i = 0; i < 9; i++) begin
        graph.arc(root, 24 + 3 * i);
      end
      graph.arc(root + 1, 60);
      graph.build();
      graph.long_vertex = root;
      graph.long_extra = (1 << 29) - 9;
      graph.long_fill = 24;
      graph.place(rng);
      graph.search(root);
      plan = new();
      plan.root = root;
      plan.dir_ctrl = DIR_TOP_DOWN;
      board.begin_search(graph, 0);
      configure(graph, plan);
      run_command(CMD_CLEAR, ST_CLEAR_DONE, status);
      board.record_level = 0;
      run_command(CMD_SEED, ST_SEED_DONE, status);
      run_command(CMD_SWAP, ST_SWAP_DONE, status);
      board.prepare_level(0);
      board.pending_level = 0;
      issue(CMD_START, access);
      give_up = cycle + 20000;
      while (board.records_at[1] != graph.local_at[1]) begin
        repeat (100) @(posedge clk);
        read_ok(REG_STATUS, status);
        if (status[ST_LEVEL_DONE] || cycle > give_up) begin
          fail($sformatf("root in slot %0d with 2**29 out-edges: %0d of %0d neighbors recorded at level done %b",
                         slot, board.records_at[1], graph.local_at[1], status[ST_LEVEL_DONE]));
          break;
        end
      end
      read_ok(REG_STATUS, status);
      if (status[ST_LEVEL_DONE]) begin
        fail($sformatf("level done %0d cycles after START from a root with 2**29 out-edges", cycle - access.response_cycle));
      end
      drain_search(graph);
      $display("search with a root of 2**29 out-edges in slot %0d: %0d records, drained after %0d cycles", slot,
               board.records, cycle - access.response_cycle);
    endtask

    task test_drain();
      Graph graph;
      SearchPlan plan;
      AxiAccess access;
      graph = random_graph(rng, 21, 2000, 6, 0, 2, 400, 20, 4);
      random_traffic();

      // drain in a busy level, then a clean search on the same graph
      plan = new();
      plan.root = rng.below(graph.count);
      plan.drain_level = 2;
      search_once(graph, plan, "drained in level 2");
      plan = new();
      plan.root = rng.below(graph.count);
      search_once(graph, plan, "after the drain");

      // DRAIN in the SWAP after level 1 and then in a CLEAR, each time with CLEAR as soon as drain done is read
      plan = new();
      plan.root = rng.below(graph.count);
      plan.drain_swap_level = 1;
      plan.clear_at_drain = 1;
      search_once(graph, plan, "drained in the SWAP after level 1");
      plan = new();
      plan.root = rng.below(graph.count);
      plan.cleared = 1;
      search_once(graph, plan, "cleared as soon as the drain was done");
      issue(CMD_CLEAR, access);
      repeat (rng.range(0, 300)) @(posedge clk);
      drain_search(graph, 1);
      plan = new();
      plan.root = rng.below(graph.count);
      plan.cleared = 1;
      search_once(graph, plan, "after a DRAIN in CLEAR");

      // drain then rst_n, as software does; then rst_n alone in mid-traffic; then both resets
      plan = new();
      plan.root = rng.below(graph.count);
      plan.reset_level = 3;
      plan.drain_before_reset = 1;
      search_once(graph, plan, "drained and reset in level 3");
      search_after_reset(graph);
      plan.reset_level = 2;
      plan.drain_before_reset = 0;
      search_once(graph, plan, "rst_n alone in level 2");
      search_after_reset(graph);
      plan.reset_level = 1;
      plan.reset_with_axi = 1;
      search_once(graph, plan, "both resets in level 1");
      search_after_reset(graph);

      // axi_rst_n alone while a level runs and STATUS is being read
      plan = new();
      plan.root = rng.below(graph.count);
      plan.axi_reset_level = 2;
      search_once(graph, plan, "axi_rst_n alone in level 2");
    endtask

    task search_after_reset(Graph graph);
      SearchPlan plan;
      reset_values_after_core_reset();
      plan = new();
      plan.root = rng.below(graph.count);
      plan.dir_ctrl = rng.below(3);
      search_once(graph, plan, "after the reset");
    endtask

    task reset_values_after_core_reset();
      expect_register(REG_ALPHA, ALPHA_RESET, "after rst_n");
      expect_register(REG_VERTEX_COUNT, 0, "after rst_n");
      expect_register(REG_REMOTE_EDGES, REMOTE_EDGES_RESET, "after rst_n");
      expect_register(REG_VISITED, 0, "after rst_n");
    endtask

    // Each reset starts in each cycle of a register access, from its offer to its response, and an
    // access is offered in the edge that ends it.
    task test_reset();
      AxiAccess access;
      AxiAccess follow;
      AxiAccess read;
      Graph graph;
      SearchPlan plan;
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] tile_value;
      logic [31:0] sent;
      longint unsigned release_edge;
      int span;
      int expected;
      reset_values();

      // the longest access, from its offer to its response
      span = 0;
      for (int write = 0; write < 2; write++) begin
        access = make_access(write, REG_ALPHA, ALPHA_RESET, 4'hF);
        access.address_delay = 0;
        access.data_delay = 0;
        access.response_delay = 0;
        run_access(access);
        if (access.response_cycle - access.offer_cycle > span) begin
          span = access.response_cycle - access.offer_cycle;
        end
      end
      $display("a register access takes %0d cycles of clk; resets start at each of %0d cycles", span, span + 4);

      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < span + 4; offset++) begin
          for (int write = 0; write < 2; write++) begin
            written = rng.range(100, 60000);
            tile_value = rng.below(64);
            read_ok(REG_ALPHA, previous);
            repeat (rng.below(2)) @(posedge clk);
            access = make_access(write, write ? REG_ALPHA : REG_ID, written, 4'hF);
            access.address_delay = 0;
            access.data_delay = 0;
            access.response_delay = rng.below(2);
            follow = make_access(!write, write ? REG_ID : REG_TILE_ID, tile_value, 4'hF);
            follow.address_delay = 0;
            follow.data_delay = 0;
            fork
              run_access(access);
              begin
                while (!access.offered) begin
                  @(posedge clk);
                end
                repeat (offset) @(posedge clk);
                if (kind == 2) begin
                  @(posedge axi_clk);
                  if (offset[0]) begin
                    @(posedge clk);
                  end
                end
                if (kind != 1) begin
                  core_reset_request = 4;
                end
                if (kind != 0) begin
                  axi_reset_request = 2;
                end
                while (core_reset_request > 0 || axi_reset_request > 0) begin
                  @(posedge clk);
                end
                release_edge = kind == 0 ? core_reset_release : kind == 1 ? axi_reset_release :
                               core_reset_release > axi_reset_release ? core_reset_release : axi_reset_release;
                follow.not_before = release_edge;
                run_access(follow);
              end
            join
            check_reset_case(kind, offset, access, previous, written);
            if (follow.dropped || follow.response != RESP_OKAY) begin
              fail($sformatf("access offered as reset %0d ended: dropped %b, response %b", kind, follow.dropped,
                             follow.response));
            end else if (follow.offer_cycle > release_edge + 2) begin
              fail($sformatf("access after reset %0d offered at cycle %0d, the reset ended at %0d", kind,
                             follow.offer_cycle, release_edge));
            end
            if (!follow.write && follow.read_data != ID_VALUE) begin
              fail($sformatf("ID read in the first cycle after reset %0d returned %h", kind, follow.read_data));
            end
            if (follow.write) begin
              expect_register(REG_TILE_ID, tile_value, "written in the first cycle after reset");
            end
          end
        end
      end

      // a read and a write in one cycle
      for (int i = 0; i < 8; i++) begin
        written = rng.range(1, 65535);
        access = make_access(1, REG_BETA, written, 4'hF);
        read = make_access(0, i[0] ? REG_BETA : REG_ID, 0, 0);
        access.address_delay = 0;
        access.data_delay = 0;
        read.address_delay = 0;
        read_ok(REG_BETA, previous);
        fork
          run_access(access);
          run_access(read);
        join
        if (access.response != RESP_OKAY || read.response != RESP_OKAY) begin
          fail("a read and a write in one cycle did not both answer OKAY");
        end
        if (i[0] && read.read_data != written && read.read_data != previous) begin
          fail($sformatf("BETA read beside its write returned %0d, neither %0d nor %0d", read.read_data, previous,
                         written));
        end
        if (!i[0] && read.read_data != ID_VALUE) begin
          fail($sformatf("ID read beside a write returned %h", read.read_data));
        end
        expect_register(REG_BETA, written, "after a read and a write in one cycle");
      end

      // Software that never writes REMOTE_EDGES after rst_n must still get every remote VISIT sent.
      graph = random_graph(rng, 33, 800, 5, 0, 2, 300, 20, 4);
      reset_search(0);
      expect_register(REG_REMOTE_EDGES, REMOTE_EDGES_RESET, "after rst_n, before a search that leaves it");
      plan = new();
      plan.root = rng.below(graph.count);
      plan.keep_remote_edges = 1;
      search_once(graph, plan, "after rst_n, REMOTE_EDGES not written");
      expected = graph.remote_messages();
      read_ok(REG_REMOTE_SENT, sent);
      if (expected == 0 || board.out_total != expected || sent != expected) begin
        fail($sformatf("search after rst_n with REMOTE_EDGES not written: %0d remote messages taken, REMOTE_SENT %0d, reference %0d",
                       board.out_total, sent, expected));
      end
      expect_register(REG_REMOTE_EDGES, REMOTE_EDGES_RESET, "after a search that did not write it");
    endtask

    // A read and a write of TILE_ID whose addresses and data are all taken in one cycle of an idle slave.
    // The kind other than the last access taken goes first, and the write if none has been taken since
    // axi_rst_n, so the read returns the old value only after a write.
    task read_beside_write(int last_taken);
      AxiAccess write;
      AxiAccess read;
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] expected;
      logic [31:0] value;
      string what;
      previous = rng.below(64);
      written = previous ^ (1 + rng.below(63));
      write_ok(REG_TILE_ID, previous);
      case (last_taken)
        0: what = "after a write";
        1: begin
          expect_register(REG_TILE_ID, previous, "before a read and a write together");
          what = "after a read";
        end
        default: begin
          axi_reset_request = 2;
          while (axi_reset_request > 0 || axi_reset_left > 0) begin
            @(posedge clk);
          end
          what = "first after axi_rst_n";
        end
      endcase
      expected = last_taken == 0 ? previous : written;

      write = make_access(1, REG_TILE_ID, written, 4'hF);
      read = make_access(0, REG_TILE_ID, 0, 0);
      write.address_delay = 0;
      write.data_delay = 0;
      read.address_delay = 0;
      fork
        run_access(write);
        run_access(read);
      join
      if (write.dropped || read.dropped || write.address_cycle != read.address_cycle ||
          write.data_cycle != read.address_cycle) begin
        fail($sformatf("TILE_ID read and write %s not taken together: AW cycle %0d, W cycle %0d, AR cycle %0d", what,
                       write.address_cycle, write.data_cycle, read.address_cycle));
      end else if (write.response != RESP_OKAY || read.response != RESP_OKAY) begin
        fail($sformatf("TILE_ID read and write together %s answered %b and %b", what, read.response,
                       write.response));
      end else if (read.read_data[5:0] != expected[5:0]) begin
        fail($sformatf("TILE_ID read waiting with a write %s returned %0d, expected %0d (old %0d, written %0d)", what,
                       read.read_data[5:0], expected, previous, written));
      end
      read_ok(REG_TILE_ID, value);
      if (value[5:0] != written[5:0]) begin
        fail($sformatf("TILE_ID %0d after a read and a write together %s, expected %0d", value[5:0], what, written));
      end
    endtask

    task check_reset_case(int kind, int offset, AxiAccess access, logic [31:0] previous, logic [31:0] written);
      logic [31:0] value;
      string what;
      what = $sformatf("reset kind %0d (0 rst_n, 1 axi_rst_n, 2 both) %0d cycles into an access (write %b) of %s", kind,
                       offset, access.write, register_name(access.address));
      if (kind == 0) begin
        if (access.dropped || !access.done) begin
          fail($sformatf("%s: the access was never answered", what));
        end
        if (access.address_cycle < core_seen_low_cycle && access.response_cycle > core_seen_low_cycle &&
          access.response != RESP_SLVERR) begin
        fail($sformatf("%s: access taken before the reset answered %b after it, expected SLVERR", what,
                       access.response));
      end
      if (access.address_cycle > core_seen_high_cycle && access.response != RESP_OKAY) begin
        fail($sformatf("%s: access taken after the reset answered %b", what, access.response));
      end
      if (!access.write && access.response == RESP_OKAY && access.read_data != ID_VALUE) begin
          fail($sformatf("%s: ID read returned %h", what, access.read_data));
        end
        if (!access.write && access.response == RESP_SLVERR && access.read_data != 0) begin
          fail($sformatf("%s: read answered SLVERR returned %h, expected zero", what, access.read_data));
        end
        read_ok(REG_ALPHA, value);
        if (access.write && access.address_cycle > core_seen_high_cycle) begin
          if (value != written) begin
            fail($sformatf("%s: ALPHA %0d, expected the value written after reset %0d", what, value, written));
          end
        end else if (value != ALPHA_RESET) begin
          fail($sformatf("%s: ALPHA %0d after rst_n, expected %0d", what, value, ALPHA_RESET));
        end
      end else if (kind == 1) begin
        read_ok(REG_ALPHA, value);
        if (access.write && access.done && !access.dropped) begin
          if (access.response != RESP_OKAY || value != written) begin
            fail($sformatf("%s: write answered %b before the reset, ALPHA %0d", what, access.response, value));
          end
        end else if (access.write && value != previous && value != written) begin
          fail($sformatf("%s: ALPHA %0d, neither the old %0d nor the new %0d", what, value, previous, written));
        end else if (!access.write && value != previous) begin
          fail($sformatf("%s: ALPHA changed to %0d", what, value));
        end
        if (!access.write && !access.dropped && access.read_data != ID_VALUE) begin
          fail($sformatf("%s: ID read returned %h", what, access.read_data));
        end
      end else begin
        read_ok(REG_ALPHA, value);
        if (value != ALPHA_RESET) begin
          fail($sformatf("%s: ALPHA %0d after both resets, expected %0d", what, value, ALPHA_RESET));
        end
      end
    endtask

    task test_axi();
      Graph graph;
      SearchPlan plan;
      AxiAccess access;
      logic [31:0] value;
      logic [31:0] status;
      logic [1:0] response;
      logic [31:0] mask;
      logic [11:0] unmapped[$];
      longint unsigned seen;
      int sizes[$];
      reset_values();

      // read and write every configuration register
      for (int i = 0; i < 4; i++) begin
        check_field(REG_TILE_ID, 32'h0000_003F);
        check_field(REG_LEVEL, 32'h0000_FFFF);
        check_field(REG_ROOT, 32'h007F_FFFF);
        check_field(REG_ALPHA, 32'h0000_FFFF);
        check_field(REG_BETA, 32'h0000_FFFF);
        check_field(REG_DIR_CTRL, 32'h0000_0003);
        check_field(REG_VERTEX_COUNT, 32'h0003_FFFF);
        check_field(REG_LOCAL_EDGES, 32'hFFFF_FFFF);
        check_field(REG_REMOTE_EDGES, 32'hFFFF_FFFF);
        for (logic [11:0] address = REG_OUT_HEAD; address <= REG_REMOTE_EDGE; address += 4) begin
          check_field(address, 32'hFFFF_FFFF);
        end
      end

      // a read and a write waiting together after a write, a read and axi_rst_n
      for (int i = 0; i < 6; i++) begin
        read_beside_write(i % 3);
      end

      // command codes 0, 6 and 7 do nothing
      for (int command = 0; command < 8; command += command == 0 ? 6 : 1) begin
        logic [31:0] previous_status;
        read_ok(REG_STATUS, previous_status);
        write_register(REG_COMMAND, command, response);
        read_ok(REG_STATUS, status);
        if (response != RESP_OKAY || status != previous_status) begin
          fail($sformatf("COMMAND %0d answered %b, STATUS %h before and %h after", command, response,
                         previous_status, status));
        end
      end

      // byte strobes
      write_ok(REG_LOCAL_EDGES, 32'h1122_3344);
      write_ok(REG_REMOTE_EDGES, 32'h5566_7788);
      for (int i = 0; i < 16; i++) begin
        logic [3:0] strobe;
        logic [31:0] data;
        logic [31:0] expected;
        logic [11:0] address;
        address = i[0] ? REG_REMOTE_EDGES : REG_LOCAL_EDGES;
        read_ok(address, expected);
        strobe = rng.below(16);
        data = rng.next();
        write_register(address, data, response, strobe);
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            expected[8 * b +: 8] = data[8 * b +: 8];
          end
        end
        expect_register(address, expected, $sformatf("after a write with strobe %b", strobe));
      end

      // unmapped addresses and read-only registers
      unmapped = '{12'h030, 12'h03C, 12'h060, 12'h07C, 12'h098, 12'h100, 12'h400, 12'hFFC};
      foreach (unmapped[i]) begin
        read_register(unmapped[i], value, response);
        if (response != RESP_SLVERR || value != 0) begin
          fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], response, value));
        end
        write_register(unmapped[i], 32'hFFFF_FFFF, response);
        if (response != RESP_SLVERR) begin
          fail($sformatf("write of unmapped %h answered %b", unmapped[i], response));
        end
      end
      write_register(REG_ID, 32'h0, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("write of ID answered %b", response));
      end
      expect_register(REG_ID, ID_VALUE, "after a write to it");
      write_register(REG_VISITED, 32'h55, response);
      expect_register(REG_VISITED, 0, "after a write to it");

      // busy: configuration writes and commands are refused while a wide level runs with records held back
      sizes = '{1, 2500, 300};
      graph = layered_graph(rng, 33, sizes, 10, 20, 0, 0);
      graph.place(rng);
      plan = new();
      plan.root = graph.first_vertex;
      plan.dir_ctrl = DIR_TOP_DOWN;
      graph.search(plan.root);
      board.begin_search(graph, 0);
      configure(graph, plan);
      run_command(CMD_CLEAR, ST_CLEAR_DONE, status);
      board.record_level = 0;
      run_command(CMD_SEED, ST_SEED_DONE, status);
      run_command(CMD_SWAP, ST_SWAP_DONE, status);
      write_ok(REG_LEVEL, 0);
      board.prepare_level(0);
      board.pending_level = 0;
      set_traffic(100, 100, 5, 100, 100, 40, 40, 0);
      issue(CMD_START, access);
      read_ok(REG_STATUS, status);
      if (!status[ST_BUSY]) begin
        fail($sformatf("not busy just after START of a level of 2,500 records (STATUS %h)", status));
      end
      write_register(REG_ALPHA, 32'd77, response);
      if (response != RESP_SLVERR) begin
        fail($sformatf("write of ALPHA while busy answered %b", response));
      end
      for (int command = 0; command < 8; command += command == 0 ? 6 : 1) begin
        write_register(REG_COMMAND, command, response);
        read_ok(REG_STATUS, status);
        if (response != RESP_OKAY || status[ST_COMMAND_ERROR] || !status[ST_BUSY]) begin
          fail($sformatf("COMMAND %0d while busy answered %b (STATUS %h), expected OKAY, busy and no command error",
                         command, response, status));
        end
      end
      write_register(REG_COMMAND, CMD_SWAP, response);
      if (response != RESP_SLVERR) begin
        fail($sformatf("SWAP while busy answered %b", response));
      end
      read_ok(REG_STATUS, status);
      if (!status[ST_COMMAND_ERROR] || !status[ST_BUSY]) begin
        fail($sformatf("SWAP while busy: STATUS %h, expected busy and command error", status));
      end
      expect_register(REG_ALPHA, ALPHA_RESET, "after a write while busy");
      expect_register(REG_LEVEL, 0, "after a SWAP while busy");
      wait_status(ST_LEVEL_DONE, 400000, status, seen);
      board.level_open = 0;
      set_traffic(100, 100, 100, 100, 100, 20, 20, 0);
      wait_sums(0, 100000);

      // a stale remote message: accepted, counted, dropped, and remote error
      issue(CMD_SWAP, access);
      wait_status(ST_SWAP_DONE, 100000, status, seen);
      if (status[ST_COMMAND_ERROR]) begin
        fail($sformatf("a command write did not clear command error (STATUS %h)", status));
      end
      if (board.records_at[1] != graph.local_at[1]) begin
        fail($sformatf("%0d records of depth 1, reference %0d", board.records_at[1], graph.local_at[1]));
      end
      board.prepare_level(1);
      board.pending_level = 1;
      issue(CMD_START, access);
      remote_in_queue.push_back(message(graph.vertex_id(graph.first_vertex), {6'd40, 17'd5}, 16'd1));
      wait_status(ST_LEVEL_DONE, 400000, status, seen);
      board.level_open = 0;
      wait_sums(1, 100000);
      if (board.in_stale != 1) begin
        fail($sformatf("%0d stale messages counted by the bench", board.in_stale));
      end
      read_status_bit(ST_REMOTE_ERROR, 1, "after a stale remote message");
      issue(CMD_SWAP, access);
      wait_status(ST_SWAP_DONE, 100000, status, seen);
      if (board.records_at[2] != graph.local_at[2]) begin
        fail($sformatf("%0d records of depth 2, reference %0d", board.records_at[2], graph.local_at[2]));
      end

      // a SWAP with no START since the last one leaves LEVEL and FOUND
      read_ok(REG_LEVEL, value);
      if (value != 2) begin
        fail($sformatf("LEVEL %0d after two levels, expected 2", value));
      end
      run_command(CMD_SWAP, ST_SWAP_DONE, status);
      expect_register(REG_LEVEL, 2, "after a second SWAP with no START between");
      expect_register(REG_FOUND, graph.local_at[2], "after a second SWAP");
      run_command(CMD_CLEAR, ST_CLEAR_DONE, status);
      read_status_bit(ST_REMOTE_ERROR, 0, "after CLEAR");
    endtask


    task check_field(logic [11:0] address, logic [31:0] mask);
      logic [31:0] data;
      logic [31:0] value;
      data = rng.next();
      write_ok(address, data);
      read_ok(address, value);
      if ((value & mask) != (data & mask)) begin
        fail($sformatf("%s reads %h after a write of %h (field %h)", register_name(address), value, data, mask));
      end
    endtask

    // SUSTAINED WORKLOAD
    // The rated run searches a graph whose edges all lie in the shard, from a root in the tile. Its rate is not a
    // measure of the remote ports, which move one message a cycle each way.
    task test_workload();
      Graph graph;
      int count;
      if (!$value$plusargs("vertices=%d", count)) begin
        count = 131072;
      end
      graph = random_graph(rng, rng.below(64), count, 16, 0, 0, 0, 0, 0);
      $display("workload: %0d vertices in tile %0d, %0d edge entries (mean degree %.2f), none remote", graph.count,
               graph.tile, graph.local_edges, real'(graph.local_edges) / real'(graph.count));
      set_traffic(100, 100, 100, 100, 100, 24, 24, 0);
      axi_delay_max = 0;
      measure_search(graph, rng.below(graph.count), "");
    endtask

    // The 10% remote-share search, with the root in a peer unless +root_here.
    task test_workload_remote();
      Graph graph;
      int count;
      int remote_pct;
      int root;
      real share;
      if (!$value$plusargs("vertices=%d", count)) begin
        count = 131072;
      end
      if (!$value$plusargs("remote_pct=%d", remote_pct)) begin
        remote_pct = 10;
      end
      graph = workload_graph(rng, rng.below(64), count, 16, remote_pct, 16);
      share = real'(graph.remote_edges) / real'(graph.remote_edges + graph.local_edges);
      $display("workload: %0d vertices, %0d local edges (mean degree %.2f), %0d remote (share %.3f)", graph.count,
               graph.local_edges, real'(graph.local_edges) / real'(graph.count), graph.remote_edges, share);
      set_traffic(100, 100, 100, 100, 100, 24, 24, 0);
      axi_delay_max = 0;
      root = $test$plusargs("root_here") ? rng.below(graph.count) : graph.count + rng.below(graph.count / 8);
      measure_search(graph, root, "remote_");
      $display("FIGURE remote_messages_out %0d", remote_out_received);
      $display("FIGURE remote_messages_in %0d", remote_in_accepted);
      $display("FIGURE remote_share %.3f", share);
    endtask

    // One whole search with the direction control pinned, then its figures under names that start with prefix.
    task measure_search(Graph graph, int root, string prefix);
      SearchPlan plan;
      real checks;
      plan = new();
      plan.root = root;
      plan.dir_ctrl = DIR_AUTO;
      plan.alpha = 14;
      plan.beta = 24;
      plan.measure = 1;
      plan.verbose = 1;
      plan.early_start_pct = 50;
      probes_total = 0;
      level_cycles_total = 0;
      tile_cycles_total = 0;
      bottom_up_probes = 0;
      bottom_up_unvisited = 0;
      bottom_up_in_edges = 0;
      level_uses.delete();
      search_once(graph, plan, "workload");
      expect_register(REG_DIR_CTRL, DIR_AUTO, "after the workload search");
      expect_register(REG_ALPHA, 14, "after the workload search");
      expect_register(REG_BETA, 24, "after the workload search");
      if (probes_total == 0 || level_cycles_total == 0) begin
        fatal($sformatf("the workload search ran %0d probes in %0d level cycles in this tile", probes_total,
                        level_cycles_total));
        return;
      end

      // ports by level
      foreach (level_uses[i]) begin
        $display("workload level %0d %s: %0d cycles; a cycle %.2f probes, %.2f response beats, %.2f page requests, %.2f record beats, %.2f remote messages out, %.2f in; binding: %s",
                 level_uses[i].level, direction_word(level_uses[i].bottom_up), level_uses[i].cycles,
                 real'(level_uses[i].probes) / real'(level_uses[i].cycles),
                 real'(level_uses[i].beats) / real'(level_uses[i].cycles),
                 real'(level_uses[i].requests) / real'(level_uses[i].cycles),
                 real'(level_uses[i].records) / real'(level_uses[i].cycles),
                 real'(level_uses[i].messages_out) / real'(level_uses[i].cycles),
                 real'(level_uses[i].messages_in) / real'(level_uses[i].cycles),
                 binding_resource(level_uses[i]));
      end

      // whole search
      $display("workload: %0d cycles from CLEAR to the last swap done, %0d of them in levels (LEVEL_CYCLES sum %0d)",
               search_cycles, level_cycles_total, tile_cycles_total);
      $display("workload: %0d probes, %0d page requests, %0d response beats, %0d record beats, %0d remote messages out, %0d in",
               probes_total, page_requests, page_beats, record_beats, remote_out_received, remote_in_accepted);
      $display("workload: %0d records, each checked against the reference search", board.records);
      if (bottom_up_unvisited > 0) begin
        checks = real'(bottom_up_probes) / real'(bottom_up_unvisited);
        $display("workload: bottom-up levels issued %.2f local CHECKs per unvisited vertex, whose mean in-degree is %.2f",
                 checks, real'(bottom_up_in_edges) / real'(bottom_up_unvisited));
        $display("FIGURE %schecks_per_unvisited %.2f", prefix, checks);
      end else begin
        $display("workload: no level ran bottom-up");
      end
      $display("FIGURE %sprobes_per_cycle %.2f", prefix, real'(probes_total) / real'(level_cycles_total));
      $display("FIGURE %ssearch_cycles %0d", prefix, level_cycles_total);
    endtask

  endclass

  // MAIN
  Software software;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = test.substr(0, 7) == "workload" ? 1_000_000 : 400_000;
    end
    if ($value$plusargs("error_lines=%d", error_lines)) begin
      $display("printing up to %0d errors", error_lines);
    end
    test_name = test;
    run_seed = seed;
    rng = new(seed);
    software = new();
    axi_delay_max = 2;
    while (!rst_n || !axi_rst_n) begin
      @(posedge clk);
    end
    @(posedge clk);
    case (test)
      "smoke": software.test_smoke();
      "directed": software.test_directed();
      "random": software.test_random();
      "remote": software.test_remote();
      "drain": software.test_drain();
      "corner": software.test_corner();
      "reset": software.test_reset();
      "axi": software.test_axi();
      "workload": software.test_workload();
      "workload_remote": software.test_workload_remote();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle >= cycle_limit && cycle_limit != 0) begin
      fatal($sformatf("watchdog: %0d cycles", cycle_limit));
    end
  end

endmodule
