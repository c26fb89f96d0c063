// ----------------------------------------------------------------------
// reset_x_unreset_output.sv
// Fault case: a response flag from a register never reset
// ----------------------------------------------------------------------

module dcc_unreset_output (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [45:0]  host_req_addr,
  input  logic [15:0]  host_req_id,
  input  logic [255:0] host_req_wdata,
  input  logic [31:0]  host_req_be,
  input  logic         host_req_last,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic         host_rsp_write,
  output logic [15:0]  host_rsp_id,
  output logic [255:0] host_rsp_data,
  output logic         host_rsp_last,
  output logic         host_rsp_poison,
  output logic         dram_cmd_valid,
  input  logic         dram_cmd_ready,
  output logic         dram_cmd_write,
  output logic [27:0]  dram_cmd_addr,
  output logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  output logic [287:0] dram_wr_data,
  output logic         dram_wr_last,
  input  logic         dram_rd_valid,
  output logic         dram_rd_ready,
  input  logic [287:0] dram_rd_data,
  input  logic         dram_rd_last,
  output logic         media_req_valid,
  input  logic         media_req_ready,
  output logic [39:0]  media_req_addr,
  output logic [5:0]   media_req_id,
  input  logic         media_rd_valid,
  output logic         media_rd_ready,
  input  logic [5:0]   media_rd_id,
  input  logic [255:0] media_rd_data,
  input  logic         media_rd_last,
  input  logic         media_rd_error,
  output logic         media_wq_valid,
  input  logic         media_wq_ready,
  output logic [39:0]  media_wq_addr,
  output logic [255:0] media_wq_data,
  output logic         media_wq_last,
  output logic         media_wq_poison,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  logic poison;
  logic stale;

  dcc u_dcc (
    .host_rsp_poison (poison),
    .*
  );

  // Holds its start value, unknown in four states
  always_ff @(posedge clk_core) begin
    stale <= stale;
  end

  assign host_rsp_poison = poison | stale;

endmodule
