// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern shifted through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef DUT
`define DUT dcc
`endif

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  PATTERN_BITS = 200;
  localparam int  MAX_LENGTH   = 4000;
  localparam real SCAN_PERIOD  = 10.0;

  // ----------------------------------------------------------------------
  // Shift mode, functional clocks stopped
  // ----------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;

  `DUT dut (
    .clk_core        (1'b0),
    .rst_core_n      (1'b1),
    .hclk            (1'b0),
    .hresetn         (1'b1),
    .scan_clk        (scan_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_req_valid  (1'b0),
    .host_req_ready  (),
    .host_req_write  (1'b0),
    .host_req_addr   (46'h0),
    .host_req_id     (16'h0),
    .host_req_wdata  (256'h0),
    .host_req_be     (32'h0),
    .host_req_last   (1'b0),
    .host_rsp_valid  (),
    .host_rsp_ready  (1'b1),
    .host_rsp_write  (),
    .host_rsp_id     (),
    .host_rsp_data   (),
    .host_rsp_last   (),
    .host_rsp_poison (),
    .dram_cmd_valid  (),
    .dram_cmd_ready  (1'b1),
    .dram_cmd_write  (),
    .dram_cmd_addr   (),
    .dram_wr_valid   (),
    .dram_wr_ready   (1'b1),
    .dram_wr_data    (),
    .dram_wr_last    (),
    .dram_rd_valid   (1'b0),
    .dram_rd_ready   (),
    .dram_rd_data    (288'h0),
    .dram_rd_last    (1'b0),
    .media_req_valid (),
    .media_req_ready (1'b1),
    .media_req_addr  (),
    .media_req_id    (),
    .media_rd_valid  (1'b0),
    .media_rd_ready  (),
    .media_rd_id     (6'h0),
    .media_rd_data   (256'h0),
    .media_rd_last   (1'b0),
    .media_rd_error  (1'b0),
    .media_wq_valid  (),
    .media_wq_ready  (1'b1),
    .media_wq_addr   (),
    .media_wq_data   (),
    .media_wq_last   (),
    .media_wq_poison (),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'h0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       ()
  );

  // ----------------------------------------------------------------------
  // Chain lengths and polarities traced from the netlist
  // ----------------------------------------------------------------------

  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    int    count;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    for (int index = 0; index < CHAINS; index++)
      length[index] = -1;
    count = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "c" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inverted) != 3
          || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "unparsed line in %s: %s", path, line);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
    longest = 0;
    foreach (length[index])
      if (length[index] > longest)
        longest = length[index];
  endtask

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // The bit driven before rising edge n leaves a chain of length L after
  // edge n + L - 1, inverted once for every inverting stage
  logic [CHAINS-1:0] driven  [MAX_LENGTH + PATTERN_BITS];
  logic [CHAINS-1:0] sampled [MAX_LENGTH + PATTERN_BITS];
  int   edges;

  function automatic bit shifts_at(int chain, int delay, bit invert);
    for (int edge_index = delay; edge_index < edges; edge_index++)
      if (sampled[edge_index][chain] !== (driven[edge_index - delay][chain] ^ invert))
        return 0;
    return 1;
  endfunction

  initial begin
    int    failed;
    string faults;
    read_chains();
    edges = longest + PATTERN_BITS;

    @(negedge scan_clk);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      driven[edge_index] = CHAINS'($urandom());
      scan_in = driven[edge_index];
      @(negedge scan_clk);
      sampled[edge_index] = scan_out;
    end

    // Each chain must match at its own length and at no length next to it
    failed = 0;
    faults = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = length[chain] - 1;
      if (!shifts_at(chain, delay, inverted[chain])
          || shifts_at(chain, delay - 1, inverted[chain]) || shifts_at(chain, delay + 1, inverted[chain])) begin
        failed++;
        faults = {faults, $sformatf(" %0d", chain)};
      end
    end

    if (failed == 0) begin
      $display("PASS  scan_shift: %0d of %0d chains shift %0d bits through %0d to %0d flops (limit: every chain)",
               CHAINS, CHAINS, PATTERN_BITS, length.min()[0], longest);
    end else begin
      $display("FAIL  scan_shift: %0d of %0d chains shift %0d bits (limit: every chain), failing chains:%s",
               CHAINS - failed, CHAINS, PATTERN_BITS, faults);
      $error("scan chains fail to shift");
    end
    $finish;
  end

endmodule
