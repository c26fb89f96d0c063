// ----------------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after reset, four states
// ----------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef DUT
`define DUT dcc
`endif

module reset_x_tb;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic hclk     = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 clk_core = !clk_core;

  // hclk edges never meet clk_core edges
  initial begin
    #1.3;
    forever begin
      hclk = 1'b1;
      #2.5;
      hclk = 1'b0;
      #2.5;
    end
  end

  // ----------------------------------------------------------------------
  // Quiet inputs
  // ----------------------------------------------------------------------

  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;

  wire  [15:0]  scan_out;
  wire          host_req_ready;
  wire          host_rsp_valid;
  wire          host_rsp_write;
  wire  [15:0]  host_rsp_id;
  wire  [255:0] host_rsp_data;
  wire          host_rsp_last;
  wire          host_rsp_poison;
  wire          dram_cmd_valid;
  wire          dram_cmd_write;
  wire  [27:0]  dram_cmd_addr;
  wire          dram_wr_valid;
  wire  [287:0] dram_wr_data;
  wire          dram_wr_last;
  wire          dram_rd_ready;
  wire          media_req_valid;
  wire  [39:0]  media_req_addr;
  wire  [5:0]   media_req_id;
  wire          media_rd_ready;
  wire          media_wq_valid;
  wire  [39:0]  media_wq_addr;
  wire  [255:0] media_wq_data;
  wire          media_wq_last;
  wire          media_wq_poison;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  `DUT dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_clk        (scan_clk),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .host_req_valid  (1'b0),
    .host_req_ready  (host_req_ready),
    .host_req_write  (1'b0),
    .host_req_addr   (46'h0),
    .host_req_id     (16'h0),
    .host_req_wdata  (256'h0),
    .host_req_be     (32'h0),
    .host_req_last   (1'b0),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (1'b1),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_id     (host_rsp_id),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_last   (host_rsp_last),
    .host_rsp_poison (host_rsp_poison),
    .dram_cmd_valid  (dram_cmd_valid),
    .dram_cmd_ready  (1'b1),
    .dram_cmd_write  (dram_cmd_write),
    .dram_cmd_addr   (dram_cmd_addr),
    .dram_wr_valid   (dram_wr_valid),
    .dram_wr_ready   (1'b1),
    .dram_wr_data    (dram_wr_data),
    .dram_wr_last    (dram_wr_last),
    .dram_rd_valid   (1'b0),
    .dram_rd_ready   (dram_rd_ready),
    .dram_rd_data    (288'h0),
    .dram_rd_last    (1'b0),
    .media_req_valid (media_req_valid),
    .media_req_ready (1'b1),
    .media_req_addr  (media_req_addr),
    .media_req_id    (media_req_id),
    .media_rd_valid  (1'b0),
    .media_rd_ready  (media_rd_ready),
    .media_rd_id     (6'h0),
    .media_rd_data   (256'h0),
    .media_rd_last   (1'b0),
    .media_rd_error  (1'b0),
    .media_wq_valid  (media_wq_valid),
    .media_wq_ready  (1'b1),
    .media_wq_addr   (media_wq_addr),
    .media_wq_data   (media_wq_data),
    .media_wq_last   (media_wq_last),
    .media_wq_poison (media_wq_poison),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'h0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  // ----------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------

  localparam int CONTROLS = 17;

  wire [CONTROLS-1:0] controls = {
    host_req_ready, host_rsp_valid, host_rsp_write, host_rsp_last, host_rsp_poison,
    dram_cmd_valid, dram_cmd_write, dram_wr_valid, dram_wr_last, dram_rd_ready,
    media_req_valid, media_rd_ready, media_wq_valid, media_wq_last, media_wq_poison,
    ahb_hreadyout, ahb_hresp
  };

  string names [CONTROLS] = '{
    "host_req_ready", "host_rsp_valid", "host_rsp_write", "host_rsp_last", "host_rsp_poison",
    "dram_cmd_valid", "dram_cmd_write", "dram_wr_valid", "dram_wr_last", "dram_rd_ready",
    "media_req_valid", "media_rd_ready", "media_wq_valid", "media_wq_last", "media_wq_poison",
    "ahb_hreadyout", "ahb_hresp"
  };

  // ----------------------------------------------------------------------
  // Resets, then one sample in the middle of every clk_core cycle
  // ----------------------------------------------------------------------

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  int    unknown_samples = 0;
  int    first_cycle     = -1;
  string unknown_names   = "";
  string check           = "reset_x";

  initial begin
    void'($value$plusargs("check=%s", check));
    repeat (RESET_CYCLES) @(posedge clk_core);

    // hresetn is released on an hclk edge, rst_core_n between two clk_core edges
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    @(posedge clk_core);
    #0.45;
    rst_core_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(controls)) begin
        unknown_samples++;
        if (first_cycle < 0) begin
          first_cycle = cycle;
          for (int bit_index = 0; bit_index < CONTROLS; bit_index++)
            if ($isunknown(controls[CONTROLS-1-bit_index]))
              unknown_names = {unknown_names, " ", names[bit_index]};
        end
      end
    end

    if (unknown_samples == 0) begin
      $display("PASS  %s: 0 of %0d cycles with an unknown control output (limit 0, %0d outputs)",
               check, CHECK_CYCLES, CONTROLS);
    end else begin
      $display("FAIL  %s: %0d of %0d cycles with an unknown control output (limit 0), first in cycle %0d:%s",
               check, unknown_samples, CHECK_CYCLES, first_cycle, unknown_names);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
