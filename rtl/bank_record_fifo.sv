// Record queue of a bank: new-vertex records through the R macro to the record port, with slot reservation and credits.
module bank_record_fifo
  import bfs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // RESERVATION AT ISSUE
  input  logic                     reserve,
  output logic                     slot_available,

  // PUSH AT DECIDE
  input  logic                     decide_visit,
  input  logic                     push,
  input  logic [BANK_RECORD_W-1:0] push_data,

  // RECORDS OUT
  output logic                     rcd_valid,
  output logic [BANK_RECORD_W-1:0] rcd_data,
  input  logic                     rcd_credit,

  output logic                     empty
);

  localparam int SLOTS = 64;
  localparam int CREDITS = 4;
  localparam int ADDRESS_W = 6;

  // SLOT RESERVATION
  // A slot is taken at issue and given back when the VISIT is dropped or
  // its record leaves the port. The reservation comes late in the cycle, so
  // both counts are summed from registers and the reservation only selects
  // one.
  logic [ADDRESS_W:0] slots_q;
  logic [ADDRESS_W:0] slots_returned;
  logic [ADDRESS_W:0] slots_reserved;
  logic               drop_q;

  assign slots_returned = slots_q + (ADDRESS_W+1)'(drop_q) + (ADDRESS_W+1)'(rcd_valid);
  assign slots_reserved = slots_returned - (ADDRESS_W+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_q <= (ADDRESS_W+1)'(SLOTS);
      drop_q <= 1'b0;
    end else begin
      slots_q <= reserve ? slots_reserved : slots_returned;
      drop_q <= decide_visit && !push;
    end
  end

  assign slot_available = slots_q != '0;

  // CREDITS
  // A record sent from decide is taken off the count one cycle late, from
  // bypass_q, to keep the decide logic off the counter. The credit check
  // allows for it.
  logic [2:0]         credits_q;
  logic               credit_in_q;
  logic               bypass_q;
  logic               credit_free;
  logic               bypass_ok;
  logic               bypass;
  logic               read_record;
  logic               read_pending_q;
  logic               write_valid_q;
  logic [ADDRESS_W:0] stored_q;

  // A record goes straight to the port only while R, its write register and
  // its read are empty, so the port register has one source in a cycle.
  assign credit_free = credits_q > 3'(bypass_q);
  assign bypass_ok = credit_free && stored_q == '0 && !write_valid_q && !read_pending_q;
  assign bypass = push && bypass_ok;
  assign read_record = stored_q != '0 && credit_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(CREDITS);
      credit_in_q <= 1'b0;
      bypass_q <= 1'b0;
    end else begin
      credits_q <= credits_q + 3'(credit_in_q) - 3'(bypass_q) - 3'(read_record);
      credit_in_q <= rcd_credit;
      bypass_q <= bypass;
    end
  end

  // WRITE REGISTER
  logic [BANK_RECORD_W-1:0] write_data_q;
  logic                     write_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (decide_visit),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= push_data;
  end

  // R MACRO
  logic [ADDRESS_W-1:0] write_address_q;
  logic [ADDRESS_W-1:0] read_address_q;
  logic [WORD_W-1:0]    read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_address_q <= '0;
      read_address_q <= '0;
      stored_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      write_valid_q <= push && !bypass_ok;
      if (write_valid_q) begin
        write_address_q <= write_address_q + ADDRESS_W'(1);
      end
      if (read_record) begin
        read_address_q <= read_address_q + ADDRESS_W'(1);
      end
      stored_q <= stored_q + (ADDRESS_W+1)'(write_valid_q) - (ADDRESS_W+1)'(read_record);
      read_pending_q <= read_record;
    end
  end

  sram_record u_record (
    .clk          (clk),
    .read_enable  (read_record),
    .read_address (read_address_q),
    .read_data    (read_data),
    .write_enable (write_valid_q),
    .write_address(write_address_q),
    .write_data   (WORD_W'(write_data_q)),
    .write_mask   ({WORD_W{1'b1}})
  );

  // RECORD PORT REGISTER
  logic                     port_valid_q;
  logic [BANK_RECORD_W-1:0] port_data_q;
  logic                     port_clk;

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (read_pending_q || bypass),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= read_pending_q || bypass;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data_q <= read_pending_q ? read_data[BANK_RECORD_W-1:0] : push_data;
  end

  assign rcd_valid = port_valid_q;
  assign rcd_data = port_data_q;

  assign empty = !write_valid_q && stored_q == '0 && !read_pending_q && !port_valid_q;

endmodule
