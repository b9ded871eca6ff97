// BFS tile: eight banks on a spine with the crossbar, page streamer and control.
module bfs_tile
  import bfs_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // EDGE-PAGE REQUEST
  output logic         page_req_valid,
  input  logic         page_req_ready,
  output logic [63:0]  page_req_data,

  // EDGE-PAGE RESPONSE
  input  logic         page_rsp_valid,
  output logic         page_rsp_ready,
  input  logic [255:0] page_rsp_data,
  input  logic         page_rsp_last,

  // RECORD WRITE
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,

  // REMOTE IN
  input  logic         rin_valid,
  output logic         rin_ready,
  input  logic [63:0]  rin_data,

  // REMOTE OUT
  output logic         rout_valid,
  input  logic         rout_ready,
  output logic [63:0]  rout_data,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

endmodule
