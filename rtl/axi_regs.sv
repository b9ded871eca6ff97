// AXI4-Lite slave of the register port, passing each access to the clk domain by a toggle handshake.
module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // ACCESS TO THE CLK DOMAIN
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,   // word address
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error,
  output logic        slave_rst_n        // axi_rst_n one axi_clk edge later
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        write_address_full;
  logic [9:0]  write_address;
  logic        write_data_full;
  logic        read_address_full;
  logic [9:0]  read_address;
  logic        in_flight;
  logic        last_write;
  logic        write_response_valid;
  logic        write_response_error;
  logic        read_response_valid;
  logic        read_response_error;
  logic [31:0] read_data;
  logic        write_refused;
  logic        read_refused;
  logic        ports_open;

  logic        write_ready;
  logic        read_ready;
  logic        issue;
  logic        issue_write;
  logic        complete;
  logic        refuse;
  logic        write_answer;
  logic        read_answer;

  // CHANNEL HANDSHAKES
  // Readies and response valids are gated with a registered copy of both resets, never with the ports,
  // because a reset port has no time left to reach an output. They drop after the first edge of either reset.
  assign axi_awready = !write_address_full && ports_open;
  assign axi_wready = !write_data_full && ports_open;
  assign axi_arready = !read_address_full && ports_open;
  assign axi_bvalid = write_response_valid && ports_open;
  assign axi_bresp = write_response_error ? RESP_SLVERR : RESP_OKAY;
  assign axi_rvalid = read_response_valid && ports_open;
  assign axi_rresp = read_response_error ? RESP_SLVERR : RESP_OKAY;
  assign axi_rdata = read_data;

  // ISSUE AND COMPLETION
  assign write_ready = write_address_full && write_data_full && !write_response_valid;
  assign read_ready = read_address_full && !read_response_valid;
  assign issue = !in_flight && (write_ready || read_ready);
  assign issue_write = write_ready && (!read_ready || !last_write);
  assign complete = in_flight && (request_toggle == acknowledge_toggle);

  // An access refused by rst_n is answered here and never passed on
  assign refuse = issue_write ? write_refused : read_refused;
  assign write_answer = (complete && request_write) || (issue && refuse && issue_write);
  assign read_answer = (complete && !request_write) || (issue && refuse && !issue_write);

  assign request_address = request_write ? write_address : read_address;

  // RESET FOR THE CLK SIDE
  // axi_rst_n has half of axi_clk as its input budget, so the clk side would get no time from the
  // port. It reads this copy instead, which still covers every cycle in which the slave is in reset.
  always_ff @(posedge axi_clk) begin
    slave_rst_n <= axi_rst_n;
  end

  // PORT GATE
  always_ff @(posedge axi_clk) begin
    ports_open <= rst_n && axi_rst_n;
  end

  // REQUEST TOGGLE
  // axi_rst_n zeroes this toggle and the clk side's acknowledge alike, so no request is repeated or invented
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request_toggle <= 1'b0;
    end else if (issue && !refuse) begin
      request_toggle <= !request_toggle;
    end
  end

  // SLAVE STATE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address_full <= 1'b0;
      write_address <= '0;
      write_data_full <= 1'b0;
      request_data <= '0;
      request_strobe <= '0;
      read_address_full <= 1'b0;
      read_address <= '0;
      in_flight <= 1'b0;
      request_write <= 1'b0;
      last_write <= 1'b0;
      write_response_valid <= 1'b0;
      write_response_error <= 1'b0;
      read_response_valid <= 1'b0;
      read_response_error <= 1'b0;
      read_data <= '0;
      write_refused <= 1'b0;
      read_refused <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_address_full <= 1'b1;
        write_address <= axi_awaddr[11:2];
      end
      if (axi_wvalid && axi_wready) begin
        write_data_full <= 1'b1;
        request_data <= axi_wdata;
        request_strobe <= axi_wstrb;
      end
      if (axi_arvalid && axi_arready) begin
        read_address_full <= 1'b1;
        read_address <= axi_araddr[11:2];
      end

      if (issue) begin
        last_write <= issue_write;
      end
      if (issue && !refuse) begin
        in_flight <= 1'b1;
        request_write <= issue_write;
      end

      if (complete) begin
        in_flight <= 1'b0;
      end

      // response from the clk side, or SLVERR for a refused access
      if (write_answer) begin
        write_address_full <= 1'b0;
        write_data_full <= 1'b0;
        write_response_valid <= 1'b1;
        write_response_error <= response_error || write_refused;
        write_refused <= 1'b0;
      end
      if (read_answer) begin
        read_address_full <= 1'b0;
        read_response_valid <= 1'b1;
        read_response_error <= response_error || read_refused;
        read_data <= read_refused ? 32'd0 : response_data;
        read_refused <= 1'b0;
      end

      if (axi_bvalid && axi_bready) begin
        write_response_valid <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        read_response_valid <= 1'b0;
      end

      // rst_n undoes every access whose response is not out yet, so those answer SLVERR with zero data.
      // The readies fall one edge late, so an address taken at that edge is refused as well.
      if (!rst_n) begin
        write_response_error <= 1'b1;
        read_response_error <= 1'b1;
        read_data <= '0;
        write_refused <= (write_address_full && !write_answer) || (axi_awvalid && axi_awready);
        read_refused <= (read_address_full && !read_answer) || (axi_arvalid && axi_arready);
      end
    end
  end

endmodule
