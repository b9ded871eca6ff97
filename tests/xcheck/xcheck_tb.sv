`timescale 1ns/1ps

module xcheck_tb;

  import bfs_pkg::*;

  localparam int RESET_CYCLES = 4;       // clk cycles, which hold 2 of axi_clk
  localparam int RUN_CYCLES = 3000;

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
  int unsigned cycles_checked;
  int unsigned cycle;
  bit          checking;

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

  function automatic void fail(string message);
    errors++;
    $display("ERROR in clk cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
  endfunction

  // CONTROL OUTPUTS
  // Sampled in the middle of every clk cycle, where both domains have settled. In reset every valid and
  // ready must be 0 once each clock has had its first edge.
  task automatic check_reset_outputs();
    if ({page_req_valid, page_rsp_ready, rec_valid, rin_ready, rout_valid, axi_awready, axi_wready, axi_bvalid,
         axi_arready, axi_rvalid} !== '0) begin
      fail($sformatf({"in reset: page_req_valid %b page_rsp_ready %b rec_valid %b rin_ready %b rout_valid %b",
                      " awready %b wready %b bvalid %b arready %b rvalid %b"},
                     page_req_valid, page_rsp_ready, rec_valid, rin_ready, rout_valid, axi_awready, axi_wready,
                     axi_bvalid, axi_arready, axi_rvalid));
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n && !axi_rst_n && cycle > 0) begin
      check_reset_outputs();
    end
    if (checking) begin
      cycles_checked++;
      if ($isunknown({page_req_valid, page_rsp_ready, rec_valid, rin_ready, rout_valid})) begin
        fail($sformatf("unknown stream control: page_req_valid %b page_rsp_ready %b rec_valid %b rin_ready %b rout_valid %b",
                       page_req_valid, page_rsp_ready, rec_valid, rin_ready, rout_valid));
      end
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp})) begin
        fail($sformatf("unknown AXI control: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                       axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("unknown scan_out %b", scan_out));
      end
    end
  end

  // EDGE-PAGE RESPONDER
  // No level runs, so a request would be unexpected. It is answered with empty slots all the same.
  logic [5:0] beats_left = '0;
  logic       answering = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      answering <= 0;
      page_rsp_valid <= 0;
      page_rsp_last <= 0;
    end else begin
      if (page_req_valid && page_req_ready && !answering) begin
        answering <= 1;
        beats_left <= page_req_data[REQ_BEATS_LSB +: REQ_BEATS_W];
        page_rsp_valid <= 1;
        page_rsp_last <= page_req_data[REQ_BEATS_LSB +: REQ_BEATS_W] == 0;
      end else if (answering && page_rsp_valid && page_rsp_ready) begin
        if (beats_left == 0) begin
          answering <= 0;
          page_rsp_valid <= 0;
          page_rsp_last <= 0;
        end else begin
          beats_left <= beats_left - 1;
          page_rsp_last <= beats_left == 1;
        end
      end
    end
  end

  assign page_req_ready = rst_n && !answering;
  assign page_rsp_data = '1;

  // AXI4-LITE MASTER
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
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
    response = axi_bresp;
    @(posedge axi_clk);
    axi_bready <= 0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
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
    response = axi_rresp;
    @(posedge axi_clk);
    axi_rready <= 0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response || data !== expected) begin
      fail($sformatf("read of %h gave %h/%b, expected %h/%b", address, data, response, expected, expected_response));
    end
  endtask

  // RUN
  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int waited;

    errors = 0;
    cycle = 0;
    cycles_checked = 0;
    checking = 0;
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

    // both resets together at their minimum length, from an unknown state
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    checking = 1;

    // register accesses, the first in the first cycle after reset
    expect_read(12'h000, 32'h4D42_0001, 2'b00);
    axi_write(12'h004, 32'd3, response);
    expect_read(12'h004, 32'd3, 2'b00);
    axi_write(12'h024, 32'd16, response);
    expect_read(12'h024, 32'd16, 2'b00);
    expect_read(12'h018, 32'd14, 2'b00);
    expect_read(12'hFFC, 32'd0, 2'b10);
    axi_write(12'hFFC, 32'd1, response);
    if (response !== 2'b10) begin
      fail($sformatf("write of an unmapped address answered %b", response));
    end
    axi_write(12'h008, 32'd1, response);
    waited = 0;
    do begin
      axi_read(12'h00C, data, response);
      waited++;
    end while (data[1] !== 1'b1 && waited < 400);
    if (data[1] !== 1'b1) begin
      fail($sformatf("CLEAR not done, STATUS %h", data));
    end
    expect_read(12'h088, 32'd0, 2'b00);

    while (cycles_checked < RUN_CYCLES) begin
      @(negedge clk);
    end
    $display("checked %0d cycles after reset, %0d errors", cycles_checked, errors);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (100000) @(posedge clk);
    $display("BENCH FAIL: watchdog after 100000 cycles");
    $fatal(1, "four-state check did not finish");
  end

endmodule
