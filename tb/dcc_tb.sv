// ----------------------------------------------------------------------
// dcc_tb.sv
// Self-checking top-level testbench of the cache controller
// ----------------------------------------------------------------------

module dcc_tb;

  import dcc_tb_pkg::*;
  import dcc_ref_model_pkg::*;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic         clk_core;
  logic         hclk;
  logic         scan_clk;
  logic         rst_core_n;
  logic         hresetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  real          core_period;
  real          core_reset_time;
  real          ahb_reset_time;
  longint       cycle;

  localparam real HCLK_PERIOD  = 5.0;
  localparam real HCLK_PHASE   = 1.3;
  localparam real SCAN_PERIOD  = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    clk_core = 0;
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  // hclk edges never meet clk_core edges
  initial begin
    hclk = 0;
    #(HCLK_PHASE);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    scan_clk = 0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
  end

  initial begin
    cycle = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    hresetn = 0;
    core_reset_time = 0.0;
    ahb_reset_time = 0.0;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    bench_cycle <= longint'(cycle + 1);
  end

  // ----------------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------------

  wire          host_req_valid;
  wire          host_req_ready;
  wire          host_req_write;
  wire  [45:0]  host_req_addr;
  wire  [15:0]  host_req_id;
  wire  [255:0] host_req_wdata;
  wire  [31:0]  host_req_be;
  wire          host_req_last;
  wire          host_rsp_valid;
  wire          host_rsp_ready;
  wire          host_rsp_write;
  wire  [15:0]  host_rsp_id;
  wire  [255:0] host_rsp_data;
  wire          host_rsp_last;
  wire          host_rsp_poison;
  wire          dram_cmd_valid;
  wire          dram_cmd_ready;
  wire          dram_cmd_write;
  wire  [27:0]  dram_cmd_addr;
  wire          dram_wr_valid;
  wire          dram_wr_ready;
  wire  [287:0] dram_wr_data;
  wire          dram_wr_last;
  wire          dram_rd_valid;
  wire          dram_rd_ready;
  wire  [287:0] dram_rd_data;
  wire          dram_rd_last;
  wire          media_req_valid;
  wire          media_req_ready;
  wire  [39:0]  media_req_addr;
  wire  [5:0]   media_req_id;
  wire          media_rd_valid;
  wire          media_rd_ready;
  wire  [5:0]   media_rd_id;
  wire  [255:0] media_rd_data;
  wire          media_rd_last;
  wire          media_rd_error;
  wire          media_wq_valid;
  wire          media_wq_ready;
  wire  [39:0]  media_wq_addr;
  wire  [255:0] media_wq_data;
  wire          media_wq_last;
  wire          media_wq_poison;
  wire          ahb_hsel;
  wire  [11:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  dcc dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_id     (host_req_id),
    .host_req_wdata  (host_req_wdata),
    .host_req_be     (host_req_be),
    .host_req_last   (host_req_last),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_write  (host_rsp_write),
    .host_rsp_id     (host_rsp_id),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_last   (host_rsp_last),
    .host_rsp_poison (host_rsp_poison),
    .dram_cmd_valid  (dram_cmd_valid),
    .dram_cmd_ready  (dram_cmd_ready),
    .dram_cmd_write  (dram_cmd_write),
    .dram_cmd_addr   (dram_cmd_addr),
    .dram_wr_valid   (dram_wr_valid),
    .dram_wr_ready   (dram_wr_ready),
    .dram_wr_data    (dram_wr_data),
    .dram_wr_last    (dram_wr_last),
    .dram_rd_valid   (dram_rd_valid),
    .dram_rd_ready   (dram_rd_ready),
    .dram_rd_data    (dram_rd_data),
    .dram_rd_last    (dram_rd_last),
    .media_req_valid (media_req_valid),
    .media_req_ready (media_req_ready),
    .media_req_addr  (media_req_addr),
    .media_req_id    (media_req_id),
    .media_rd_valid  (media_rd_valid),
    .media_rd_ready  (media_rd_ready),
    .media_rd_id     (media_rd_id),
    .media_rd_data   (media_rd_data),
    .media_rd_last   (media_rd_last),
    .media_rd_error  (media_rd_error),
    .media_wq_valid  (media_wq_valid),
    .media_wq_ready  (media_wq_ready),
    .media_wq_addr   (media_wq_addr),
    .media_wq_data   (media_wq_data),
    .media_wq_last   (media_wq_last),
    .media_wq_poison (media_wq_poison),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  // ----------------------------------------------------------------------
  // Neighbours
  // ----------------------------------------------------------------------

  dcc_tb_host u_host (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .cycle      (cycle),
    .req_valid  (host_req_valid),
    .req_ready  (host_req_ready),
    .req_write  (host_req_write),
    .req_addr   (host_req_addr),
    .req_id     (host_req_id),
    .req_wdata  (host_req_wdata),
    .req_be     (host_req_be),
    .req_last   (host_req_last),
    .rsp_valid  (host_rsp_valid),
    .rsp_ready  (host_rsp_ready),
    .rsp_write  (host_rsp_write),
    .rsp_id     (host_rsp_id),
    .rsp_data   (host_rsp_data),
    .rsp_last   (host_rsp_last),
    .rsp_poison (host_rsp_poison)
  );

  dcc_tb_dram u_dram (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cycle     (cycle),
    .cmd_valid (dram_cmd_valid),
    .cmd_ready (dram_cmd_ready),
    .cmd_write (dram_cmd_write),
    .cmd_addr  (dram_cmd_addr),
    .wr_valid  (dram_wr_valid),
    .wr_ready  (dram_wr_ready),
    .wr_data   (dram_wr_data),
    .wr_last   (dram_wr_last),
    .rd_valid  (dram_rd_valid),
    .rd_ready  (dram_rd_ready),
    .rd_data   (dram_rd_data),
    .rd_last   (dram_rd_last)
  );

  dcc_tb_media u_media (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cycle     (cycle),
    .req_valid (media_req_valid),
    .req_ready (media_req_ready),
    .req_addr  (media_req_addr),
    .req_id    (media_req_id),
    .rd_valid  (media_rd_valid),
    .rd_ready  (media_rd_ready),
    .rd_id     (media_rd_id),
    .rd_data   (media_rd_data),
    .rd_last   (media_rd_last),
    .rd_error  (media_rd_error),
    .wq_valid  (media_wq_valid),
    .wq_ready  (media_wq_ready),
    .wq_addr   (media_wq_addr),
    .wq_data   (media_wq_data),
    .wq_last   (media_wq_last),
    .wq_poison (media_wq_poison)
  );

  dcc_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // ----------------------------------------------------------------------
  // Port rules
  // ----------------------------------------------------------------------

  wire [7:0] handshake_outputs = {host_req_ready, host_rsp_valid, dram_cmd_valid, dram_wr_valid,
                                  dram_rd_ready, media_req_valid, media_rd_ready, media_wq_valid};
  wire [4:0] valid_outputs     = {host_rsp_valid, dram_cmd_valid, dram_wr_valid, media_req_valid, media_wq_valid};
  wire [2:0] ready_outputs     = {host_req_ready, dram_rd_ready, media_rd_ready};

  int  edges_since_release;
  bit  no_request_since_reset;
  bit  hresetn_sampled;
  bit  ahb_started;
  bit  host_req_in_write;

  initial begin
    edges_since_release = 0;
    no_request_since_reset = 1;
    hresetn_sampled = 0;
    ahb_started = 0;
    host_req_in_write = 0;
  end

  function automatic void check_reset_outputs(string when);
    if (handshake_outputs !== 8'h00)
      bench_fail($sformatf("ready/valid outputs %08b during reset of clk_core (%s)", handshake_outputs, when));
  endfunction

  always @(negedge rst_core_n) begin
    no_request_since_reset = 1;
    #0.01;
    if (rst_core_n === 1'b0)
      check_reset_outputs("at assertion");
  end

  // from a random start the reset has acted only after a first clock edge
  bit reset_acted;

  initial
    reset_acted = 0;

  always @(posedge clk_core or negedge clk_core) begin
    if (rst_core_n !== 1'b1 && reset_acted && $realtime - core_reset_time > 0.001)
      check_reset_outputs(clk_core ? "rising edge" : "falling edge");
    if (clk_core && rst_core_n === 1'b0)
      reset_acted = 1;
  end

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      edges_since_release <= 0;
      host_req_in_write <= 0;
    end else begin
      if (edges_since_release < 2 && ready_outputs !== 3'b000)
        bench_fail($sformatf("ready outputs %03b before edge 2 after the reset", ready_outputs));
      if (edges_since_release < 3 && media_rd_ready !== 1'b0)
        bench_fail("media_rd_ready before edge 3 after the reset");
      if (edges_since_release >= 3 && media_rd_ready !== 1'b1)
        bench_fail("media_rd_ready low outside reset");
      if (no_request_since_reset && valid_outputs !== 5'b00000)
        bench_fail($sformatf("valid outputs %05b after the reset before any request", valid_outputs));
      if (edges_since_release >= 2 && $isunknown(handshake_outputs))
        bench_fail($sformatf("ready/valid outputs unknown: %08b", handshake_outputs));
      if (edges_since_release < 1000)
        edges_since_release <= edges_since_release + 1;
      if (host_req_valid && host_req_ready === 1'b1) begin
        no_request_since_reset = 0;
        host_req_in_write <= host_req_write && !host_req_in_write;
      end
    end
  end

  // Outputs come from registers, so they change only at clock edges
  function automatic bit at_edge(real period, real phase);
    real position;
    position = ($realtime - phase) / period;
    position = position - $floor(position + 0.5);
    return position < 0.001 && position > -0.001;
  endfunction

  always @(host_req_ready or host_rsp_valid or host_rsp_write or host_rsp_id or host_rsp_data or host_rsp_last or
           host_rsp_poison or dram_cmd_valid or dram_cmd_write or dram_cmd_addr or dram_wr_valid or dram_wr_data or
           dram_wr_last or dram_rd_ready or media_req_valid or media_req_addr or media_req_id or media_rd_ready or
           media_wq_valid or media_wq_addr or media_wq_data or media_wq_last or media_wq_poison) begin
    if (rst_core_n === 1'b1 && $realtime - core_reset_time > 0.001 && !at_edge(core_period, core_period / 2.0))
      bench_fail($sformatf("clk_core output changed between edges at %0.3f ns", $realtime));
  end

  always @(ahb_hreadyout or ahb_hrdata or ahb_hresp) begin
    if (hresetn === 1'b1 && $realtime - ahb_reset_time > 0.001 && !at_edge(HCLK_PERIOD, HCLK_PHASE))
      bench_fail($sformatf("hclk output changed between edges at %0.3f ns", $realtime));
  end

  // AHB slave in reset, checked from the edge after the one that took hresetn
  always @(posedge hclk) begin
    if (hresetn_sampled) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
        bench_fail($sformatf("AHB outputs during hresetn: hreadyout %b hresp %b hrdata %h",
                             ahb_hreadyout, ahb_hresp, ahb_hrdata));
      ahb_started = 1;
    end else if (ahb_started && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      bench_fail("AHB hreadyout or hresp unknown");
    end
    hresetn_sampled = hresetn === 1'b0;
  end

  // ----------------------------------------------------------------------
  // Idle window of the workload, after the last transfer has drained
  // ----------------------------------------------------------------------

  bit idle_window = 0;

  // ----------------------------------------------------------------------
  // Handshake trace, with +trace (and +trace_from=CYCLE)
  // ----------------------------------------------------------------------

  bit     trace;
  longint trace_from;

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
  end

  always @(posedge clk_core) begin
    if (trace && cycle >= trace_from && rst_core_n === 1'b1) begin
      if (host_req_valid && host_req_ready === 1'b1)
        $display("%0d req %s id %04h %s last %0d", cycle, host_req_write ? "W" : "R", host_req_id,
                 line_name(host_req_addr[45:6]), host_req_last);
      if (host_rsp_valid === 1'b1 && host_rsp_ready)
        $display("%0d rsp %s id %04h last %0d poison %0d", cycle, host_rsp_write ? "W" : "R", host_rsp_id,
                 host_rsp_last, host_rsp_poison);
      if (dram_cmd_valid === 1'b1 && dram_cmd_ready)
        $display("%0d dram_cmd %s index %07h", cycle, dram_cmd_write ? "W" : "R", dram_cmd_addr);
      if (dram_wr_valid === 1'b1 && dram_wr_ready)
        $display("%0d dram_wr last %0d meta %06h", cycle, dram_wr_last, dram_wr_data[277:256]);
      if (dram_rd_valid && dram_rd_ready === 1'b1)
        $display("%0d dram_rd last %0d meta %06h", cycle, dram_rd_last, dram_rd_data[277:256]);
      if (media_req_valid === 1'b1 && media_req_ready)
        $display("%0d media_req id %0d %s", cycle, media_req_id, line_name(media_req_addr));
      if (media_rd_valid && media_rd_ready === 1'b1)
        $display("%0d media_rd id %0d last %0d error %0d", cycle, media_rd_id, media_rd_last, media_rd_error);
      if (media_wq_valid === 1'b1 && media_wq_ready)
        $display("%0d media_wq %s last %0d poison %0d", cycle, line_name(media_wq_addr), media_wq_last,
                 media_wq_poison);
    end
  end

  // ----------------------------------------------------------------------
  // Latency, waits and watchdog
  // ----------------------------------------------------------------------

  bit              latency_check;
  bit              expect_hit_response;
  longint          lookup_starts [$];
  index_t          lookup_indexes [$];
  longint          hit_data_cycle;
  int              lookup_latency_max;
  int              response_latency_max;
  int              response_latency_count;
  bit              dram_cmd_was_held;
  bit              dram_rd_beat;
  longint          watchdog_cycles;
  longint          max_wait;
  longint          longest_wait;

  initial begin
    latency_check = 0;
    expect_hit_response = 0;
    hit_data_cycle = -1;
    lookup_latency_max = 0;
    response_latency_max = 0;
    response_latency_count = 0;
    dram_cmd_was_held = 0;
    dram_rd_beat = 0;
    watchdog_cycles = 40000;
    max_wait = 20000;
    longest_wait = 0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      if (latency_check) begin
        if (host_req_valid && host_req_ready === 1'b1 && !host_req_in_write) begin
          lookup_starts.push_back(cycle);
          lookup_indexes.push_back(host_req_addr[33:6]);
        end
        if (dram_cmd_valid === 1'b1 && !dram_cmd_was_held && !dram_cmd_write) begin
          foreach (lookup_indexes[position])
            if (lookup_indexes[position] == dram_cmd_addr) begin
              if (cycle - lookup_starts[position] > lookup_latency_max)
                lookup_latency_max = int'(cycle - lookup_starts[position]);
              if (cycle - lookup_starts[position] > 4)
                bench_fail($sformatf("lookup read of index %07h came %0d cycles after the request accepted at %0d",
                                     dram_cmd_addr, cycle - lookup_starts[position], lookup_starts[position]));
              lookup_starts.delete(position);
              lookup_indexes.delete(position);
              break;
            end
        end
        foreach (lookup_starts[position])
          if (cycle - lookup_starts[position] > 4)
            bench_fail($sformatf("no lookup read of index %07h within 4 cycles of the request accepted at %0d",
                                 lookup_indexes[position], lookup_starts[position]));
        if (expect_hit_response && dram_rd_valid && dram_rd_ready === 1'b1 && !dram_rd_beat && hit_data_cycle < 0)
          hit_data_cycle = cycle;
        if (expect_hit_response && hit_data_cycle >= 0 && host_rsp_valid === 1'b1 && !host_rsp_write) begin
          if (cycle - hit_data_cycle > response_latency_max)
            response_latency_max = int'(cycle - hit_data_cycle);
          if (cycle - hit_data_cycle > 6)
            bench_fail($sformatf("read hit data accepted at %0d on host_rsp only %0d cycles later", hit_data_cycle,
                                 cycle - hit_data_cycle));
          response_latency_count++;
          expect_hit_response = 0;
          hit_data_cycle = -1;
        end
        if (expect_hit_response && hit_data_cycle >= 0 && cycle - hit_data_cycle > 6)
          bench_fail($sformatf("read hit data accepted at %0d not on host_rsp within 6 cycles", hit_data_cycle));
      end
      dram_cmd_was_held = dram_cmd_valid === 1'b1 && dram_cmd_ready !== 1'b1;
      if (dram_rd_valid && dram_rd_ready === 1'b1)
        dram_rd_beat = !dram_rd_beat;
    end else begin
      dram_cmd_was_held = 0;
      dram_rd_beat = 0;
      lookup_starts.delete();
      lookup_indexes.delete();
    end

    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog: run still going after %0d cycles, %0d requests waiting:%s",
                           watchdog_cycles, scoreboard.pending(), scoreboard.describe_pending()));
    if (!progress_check && (cycle % 32) == 0 && scoreboard != null && scoreboard.pending() > 0) begin
      longint wait_now;
      wait_now = cycle - longint'(scoreboard.oldest_accepted());
      if (wait_now > longest_wait)
        longest_wait = wait_now;
      if (wait_now > max_wait)
        bench_fail($sformatf("a request has waited %0d cycles for its response:%s", wait_now,
                             scoreboard.describe_pending()));
    end
  end

  // ----------------------------------------------------------------------
  // Forward progress
  // ----------------------------------------------------------------------

  // Stress runs bound the wait of every request instead of the whole run.
  // N requests of other tags ahead of a request at its index split the
  // chain before it into at most 2N + 1 runs of one tag, and each run costs
  // at most one miss: two lookup reads (the second for a rest retried on a
  // full or serving MSHR), a media read, the fill unit's service of its
  // MSHR behind at most M others, each waiting for its victim and install,
  // and the decisions of the other slots ahead of it at L3. A target's
  // response starts within 33 cycles behind read hits (age rule). R, L and
  // H are the longest DRAM, media and host response services so far.
  localparam longint STEP_CYCLES  = 14;
  localparam longint SERVE_CYCLES = 4 * (33 + 2) + 8;
  localparam int     SLOTS        = 64;

  bit     progress_check;
  int     other_mshrs;
  longint progress_worst;
  longint last_progress;

  initial begin
    progress_check = 0;
    other_mshrs = 0;
    progress_worst = 0;
    last_progress = 0;
  end

  function automatic longint run_bound();
    longint dram;
    longint media;
    longint host;
    longint ahead;
    dram = longint'(u_dram.service(cycle));
    media = longint'(u_media.service(cycle));
    host = longint'(u_host.service(cycle));
    ahead = longint'(SLOTS - 1);
    return 2 * dram + media + longint'(other_mshrs + 1) * (dram + media + 8 * host + SERVE_CYCLES) +
           ahead * (3 + 2 * host) + STEP_CYCLES;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 || !progress_check) begin
      last_progress = cycle;
    end else if (scoreboard != null) begin
      longint run;
      run = run_bound();
      foreach (scoreboard.outstanding[id]) begin
        longint waited;
        longint bound;
        waited = cycle - longint'(scoreboard.outstanding[id].started);
        bound = longint'(2 * scoreboard.outstanding[id].other_tags + 1) * run;
        if (waited * 100 / bound > progress_worst)
          progress_worst = waited * 100 / bound;
        if (waited > bound)
          bench_fail($sformatf("id %04h %s accepted at %0d waited %0d cycles, above %0d (N %0d, M %0d, R %0d, L %0d, H %0d)",
                               id, line_name(scoreboard.outstanding[id].line), scoreboard.outstanding[id].started,
                               waited, bound, scoreboard.outstanding[id].other_tags, other_mshrs,
                               u_dram.service(cycle), u_media.service(cycle), u_host.service(cycle)));
      end

      // a request held at host_req waits at most for a slot to free
      if ((host_req_valid && host_req_ready === 1'b1) || (host_rsp_valid === 1'b1 && host_rsp_ready) ||
          (!host_req_valid && scoreboard.pending() == 0))
        last_progress = cycle;
      if (cycle - last_progress > longint'(2 * (SLOTS - 1) + 1) * run)
        bench_fail($sformatf("no request taken or answered for %0d cycles:%s", cycle - last_progress,
                             scoreboard.describe_pending()));
    end
  end

  // ----------------------------------------------------------------------
  // Waits beside a long pass at L3
  // ----------------------------------------------------------------------

  // Read hits of other indices are timed from their beat 0 on dram_rd to
  // their first host_rsp beat, with the shorter bound while no completion
  // has waited meanwhile. Writes of the stream are timed from beat 0 on
  // host_req to their completion, and from dram_wr taking the line that
  // holds them to their completion.
  localparam longint LINE_WAIT_CYCLES       = 55;
  localparam longint LINE_WAIT_ALONE_CYCLES = 38;
  localparam longint COMPLETION_CYCLES      = 36 + 3 * 63;

  function automatic longint stream_write_cycles(int round_trip);
    return 4 * longint'(round_trip) + 527;
  endfunction

  bit              pass_check;
  bit              time_writes;
  line_addr_t      stream_line;
  longint          write_limit;
  index_t          timed_reads [bit [15:0]];
  longint unsigned timed_read_start [bit [15:0]];
  bit              timed_read_shared [bit [15:0]];
  longint unsigned timed_writes [bit [15:0]];
  longint unsigned timed_due [bit [15:0]];
  bit [15:0]       timed_done [$];
  bit              completion_waits;
  longint          line_wait_max;
  longint          write_wait_max;
  longint          completion_wait_max;
  int              line_waits;
  int              writes_timed;

  initial begin
    pass_check = 0;
    time_writes = 0;
    stream_line = '0;
    write_limit = 0;
    completion_waits = 0;
    line_wait_max = 0;
    write_wait_max = 0;
    completion_wait_max = 0;
    line_waits = 0;
    writes_timed = 0;
  end

  // a completion waits from dram_wr taking its line until host_rsp takes it
  function automatic bit any_completion_due();
    foreach (scoreboard.outstanding[id])
      if (scoreboard.outstanding[id].write && scoreboard.outstanding[id].version_number > 0 &&
          scoreboard.state(scoreboard.outstanding[id].line).dram_version >= scoreboard.outstanding[id].version_number)
        return 1;
    return 0;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 || !pass_check) begin
      timed_reads.delete();
      timed_read_start.delete();
      timed_read_shared.delete();
      timed_writes.delete();
      timed_due.delete();
    end else begin
      completion_waits = any_completion_due();
      if (host_req_valid && host_req_ready === 1'b1 && !host_req_in_write) begin
        if (host_req_write && host_req_addr[45:6] == stream_line && time_writes) begin
          timed_writes[host_req_id] = cycle;
        end else if (!host_req_write && host_req_addr[33:6] != line_index(stream_line)) begin
          timed_reads[host_req_id] = host_req_addr[33:6];
          timed_read_start[host_req_id] = cycle;
          timed_read_shared[host_req_id] = 0;
        end
      end

      // reads of other indices, from their own beat 0 on dram_rd
      timed_done.delete();
      foreach (timed_reads[id])
        if (u_dram.first_beat_at.exists(timed_reads[id]) &&
            u_dram.first_beat_at[timed_reads[id]] > timed_read_start[id]) begin
          longint waited;
          waited = cycle - longint'(u_dram.first_beat_at[timed_reads[id]]);
          if (completion_waits)
            timed_read_shared[id] = 1;
          if (host_rsp_valid === 1'b1 && !host_rsp_write && !host_rsp_last && host_rsp_id == id) begin
            if (waited > line_wait_max)
              line_wait_max = waited;
            line_waits++;
            if (!timed_read_shared[id] && waited > LINE_WAIT_ALONE_CYCLES)
              bench_fail($sformatf("read hit of index %07h on host_rsp %0d cycles after its beat 0 on dram_rd, with no completion waiting, above %0d",
                                   timed_reads[id], waited, LINE_WAIT_ALONE_CYCLES));
            timed_done.push_back(id);
          end else if (waited >= LINE_WAIT_CYCLES) begin
            bench_fail($sformatf("read hit of index %07h not on host_rsp within %0d cycles of its beat 0 on dram_rd",
                                 timed_reads[id], LINE_WAIT_CYCLES));
          end
        end
      foreach (timed_done[position]) begin
        timed_reads.delete(timed_done[position]);
        timed_read_start.delete(timed_done[position]);
        timed_read_shared.delete(timed_done[position]);
      end

      // writes of the stream
      timed_done.delete();
      foreach (timed_writes[id]) begin
        longint waited;
        waited = cycle - longint'(timed_writes[id]);
        if (!timed_due.exists(id) && scoreboard.outstanding.exists(id) &&
            scoreboard.outstanding[id].version_number > 0 &&
            scoreboard.state(stream_line).dram_version >= scoreboard.outstanding[id].version_number)
          timed_due[id] = scoreboard.state(stream_line).dram_cycle;
        if (host_rsp_valid === 1'b1 && host_rsp_ready && host_rsp_write && host_rsp_id == id) begin
          if (waited > write_wait_max)
            write_wait_max = waited;
          writes_timed++;
          if (!timed_due.exists(id))
            bench_fail($sformatf("write id %04h to %s completed before a DRAM write held it", id,
                                 line_name(stream_line)));
          else if (cycle - longint'(timed_due[id]) > completion_wait_max)
            completion_wait_max = cycle - longint'(timed_due[id]);
          if (timed_due.exists(id) && cycle - longint'(timed_due[id]) > COMPLETION_CYCLES)
            bench_fail($sformatf("write id %04h to %s completed %0d cycles after dram_wr took its line, above %0d", id,
                                 line_name(stream_line), cycle - longint'(timed_due[id]), COMPLETION_CYCLES));
          timed_done.push_back(id);
        end
        if (waited > write_limit)
          bench_fail($sformatf("write id %04h to %s taken at %0d not completed within %0d cycles", id,
                               line_name(stream_line), timed_writes[id], write_limit));
      end
      foreach (timed_done[position]) begin
        timed_writes.delete(timed_done[position]);
        timed_due.delete(timed_done[position]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------------

  string     test_name;
  dcc_random rng;

  // Test steps resume a quarter period after the edge, so that the
  // neighbour models, which act at the edge, see them in the same order in
  // every simulator.
  task automatic settle();
    #(core_period * 0.25);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    settle();
  endtask

  // polling steps read the models after they have acted on the edge
  task automatic next_cycle();
    @(posedge clk_core);
    settle();
  endtask

  function automatic void read_line(line_addr_t line);
    u_host.push_read(line);
  endfunction

  function automatic void write_line(line_addr_t line, line_data_t data, line_mask_t mask);
    u_host.push_write(line, data, mask);
  endfunction

  // Waits run in one process, so that each call stays small
  typedef enum int {
    WAIT_NONE,
    WAIT_RESPONSES,
    WAIT_QUIET
  } wait_kind_t;

  wait_kind_t wait_kind;
  longint     wait_limit;

  initial begin
    wait_kind = WAIT_NONE;
    wait_limit = 0;
    forever begin
      longint start;
      int     quiet;
      wait (wait_kind != WAIT_NONE);
      start = cycle;
      while (!(u_host.idle() && scoreboard.pending() == 0)) begin
        next_cycle();
        if (cycle - start > wait_limit)
          bench_fail($sformatf("%0d requests still waiting after %0d cycles:%s", scoreboard.pending(), wait_limit,
                               scoreboard.describe_pending()));
      end
      if (wait_kind == WAIT_QUIET) begin
        // no request left and no channel active for 40 cycles
        start = cycle;
        quiet = 0;
        while (quiet < 40) begin
          next_cycle();
          if (valid_outputs !== 5'b00000 || !u_dram.idle() || !u_media.idle())
            quiet = 0;
          else
            quiet++;
          if (cycle - start > wait_limit)
            bench_fail("channels still active with no request left");
        end
      end
      wait_kind = WAIT_NONE;
    end
  end

  task automatic wait_responses(int limit = 100000);
    wait_limit = limit;
    wait_kind = WAIT_RESPONSES;
    wait (wait_kind == WAIT_NONE);
  endtask

  task automatic wait_quiet(int limit = 100000);
    wait_limit = limit;
    wait_kind = WAIT_QUIET;
    wait (wait_kind == WAIT_NONE);
  endtask

  function automatic void preload(line_addr_t line, line_data_t data, bit dirty);
    dram_line_t old_line;
    meta_t      old_meta;
    old_line = u_dram.peek(line_index(line));
    old_meta = beat_meta(old_line[287:0]);
    if (old_meta.valid && old_meta.dirty && old_meta.tag != line_tag(line))
      scoreboard.set_line(make_line(old_meta.tag, line_index(line)),
                          scoreboard.media_line(make_line(old_meta.tag, line_index(line))), POISON_NO, 0);
    u_dram.poke(line_index(line), make_dram_line(data, make_meta(line_tag(line), 1, dirty, 0)));
    scoreboard.set_line(line, data, POISON_NO, dirty);
    if (!dirty)
      scoreboard.media_write(line, data, 0);
  endfunction

  // one draw of the random source a statement, so that every simulator
  // takes the draws in the same order
  function automatic void random_write(line_addr_t line);
    line_data_t data;
    line_mask_t mask;
    data = rng.line();
    mask = rng.mask();
    write_line(line, data, mask);
  endfunction

  task automatic random_write_now(line_addr_t line);
    random_write(line);
    wait_responses();
  endtask

  function automatic void preload_random(line_addr_t line, int dirty_percent);
    line_data_t data;
    bit         dirty;
    data = rng.line();
    dirty = rng.chance(dirty_percent);
    preload(line, data, dirty);
  endfunction

  function automatic void random_requests(line_addr_t lines [$], int count, int write_percent);
    for (int number = 0; number < count; number++) begin
      line_addr_t line;
      line = lines[rng.range(0, lines.size() - 1)];
      if (rng.chance(write_percent))
        random_write(line);
      else
        read_line(line);
    end
  endfunction

  task automatic read_back(line_addr_t lines [$]);
    foreach (lines[position])
      read_line(lines[position]);
    wait_responses();
  endtask

  task automatic wait_accepted(longint unsigned count);
    while (u_host.requests_accepted < count)
      next_cycle();
  endtask

  task automatic ahb_reset(int hold_edges);
    @(posedge hclk);
    #0.5;
    ahb_reset_time = $realtime;
    hresetn = 0;
    repeat (hold_edges) @(posedge hclk);
  endtask

  // Release hresetn and start a transfer in the same hclk cycle
  task automatic ahb_release_with_write(bit [11:0] address, bit [31:0] data);
    bit error;
    fork
      begin
        @(posedge hclk);
        #0.5;
        ahb_reset_time = $realtime;
        hresetn = 1;
      end
      u_ahb.write(address, data, error);
    join
    if (error)
      bench_fail("AHB write in the first cycle after hresetn ended with ERROR");
  endtask

  // ----------------------------------------------------------------------
  // Register checks
  // ----------------------------------------------------------------------

  task automatic snapshot(bit clear);
    bit error;
    u_ahb.write(REG_SNAP, clear ? 32'h3 : 32'h1, error);
    if (error)
      bench_fail("snapshot ended with ERROR");
  endtask

  // counters against the bench's own counts, with no traffic
  task automatic check_counters(longint hits, longint misses, string what);
    snapshot(0);
    u_ahb.expect_read(REG_READS, 32'(u_host.reads_accepted), {what, " READS"});
    u_ahb.expect_read(REG_WRITES, 32'(u_host.writes_accepted), {what, " WRITES"});
    if (hits >= 0)
      u_ahb.expect_read(REG_HITS, 32'(hits), {what, " HITS"});
    if (misses >= 0)
      u_ahb.expect_read(REG_MISSES, 32'(misses), {what, " MISSES"});
    u_ahb.expect_read(REG_CORRECTED, 32'(u_dram.corrected_beats), {what, " CORRECTED"});
    u_ahb.expect_read(REG_UNCORRECTABLE, 32'(u_dram.uncorrectable_beats), {what, " UNCORRECTABLE"});
    u_ahb.expect_read(REG_MEDIA_ERRORS, 32'(u_media.media_errors), {what, " MEDIA_ERRORS"});
    u_ahb.expect_read(REG_WRITEBACKS, 32'(u_dram.write_commands), {what, " WRITEBACKS"});
    u_ahb.expect_read(REG_VICTIMS, 32'(u_media.victims), {what, " VICTIMS"});
    u_ahb.expect_read(REG_ERR_INFO, {u_dram.log_valid, u_dram.log_uncorrectable, 13'h0, u_dram.log_beat, 6'h0,
                                     u_dram.log_syndrome}, {what, " ERR_INFO"});
    u_ahb.expect_read(REG_ERR_INDEX, {4'h0, u_dram.log_index}, {what, " ERR_INDEX"});
  endtask

  function automatic void clear_counts();
    u_host.clear_counts();
    u_dram.clear_counts();
    u_media.clear_counts();
  endfunction

  // ----------------------------------------------------------------------
  // Address sets
  // ----------------------------------------------------------------------

  function automatic line_addr_t line_at(int tag, int index);
    return make_line(tag_t'(tag), index_t'(index));
  endfunction

  function automatic void add_lines(ref line_addr_t lines [$], input int first_index, int index_count, int index_step,
                                    int first_tag, int tag_count);
    for (int index = 0; index < index_count; index++)
      for (int tag = 0; tag < tag_count; tag++)
        lines.push_back(line_at(first_tag + tag * 17, first_index + index * index_step));
  endfunction

  // ----------------------------------------------------------------------
  // Throughput
  // ----------------------------------------------------------------------

  // Rate of a steady stream, 64 bytes over the least-squares slope of the
  // cycle of each request against its number. Requests are taken in one
  // cycle or in several, so the slope is steadier than the two ends.
  function automatic real slope_gbps(ref longint unsigned cycles [$], input int skip_front, input int skip_back);
    int  first;
    int  last;
    real mean_number;
    real mean_cycle;
    real covariance;
    real variance;
    first = skip_front;
    last = cycles.size() - 1 - skip_back;
    if (last - first < 10) begin
      bench_fail("throughput window holds too few requests");
      return 0.0;
    end
    mean_number = real'(last - first) / 2.0;
    mean_cycle = 0.0;
    for (int position = first; position <= last; position++)
      mean_cycle += real'(cycles[position]);
    mean_cycle = mean_cycle / real'(last - first + 1);
    covariance = 0.0;
    variance = 0.0;
    for (int position = first; position <= last; position++) begin
      covariance += (real'(position - first) - mean_number) * (real'(cycles[position]) - mean_cycle);
      variance += (real'(position - first) - mean_number) * (real'(position - first) - mean_number);
    end
    return 64.0 / (covariance / variance * core_period);
  endfunction

  function automatic real stream_gbps(int skip_front, int skip_back, output real start_ns, output real end_ns);
    start_ns = (real'(u_host.accept_cycles[skip_front]) + 0.5) * core_period;
    end_ns = (real'(u_host.accept_cycles[u_host.accept_cycles.size() - 1 - skip_back]) + 0.5) * core_period;
    return slope_gbps(u_host.accept_cycles, skip_front, skip_back);
  endfunction

  function automatic real completion_gbps(int skip_front, int skip_back);
    return slope_gbps(u_host.done_cycles, skip_front, skip_back);
  endfunction

  function automatic void start_record();
    u_host.accept_cycles.delete();
    u_host.done_cycles.delete();
    u_host.record = 1;
  endfunction

  // ----------------------------------------------------------------------
  // Neighbour settings
  // ----------------------------------------------------------------------

  function automatic void quiet_neighbours();
    u_host.gap_percent = 0;
    u_host.beat_gap_percent = 0;
    u_host.ready_percent = 100;
    u_dram.cmd_ready_percent = 100;
    u_dram.wr_ready_percent = 100;
    u_dram.gap_percent = 0;
    u_dram.block_period = 0;
    u_dram.return_limit = 0;
    u_dram.flip_percent = 0;
    u_media.req_ready_percent = 100;
    u_media.wq_ready_percent = 100;
    u_media.gap_percent = 0;
    u_media.block_period = 0;
  endfunction

  function automatic void busy_neighbours();
    u_host.gap_percent = rng.range(5, 30);
    u_host.beat_gap_percent = rng.range(0, 20);
    u_host.ready_percent = rng.range(50, 90);
    u_dram.cmd_ready_percent = rng.range(50, 90);
    u_dram.wr_ready_percent = rng.range(50, 90);
    u_dram.gap_percent = rng.range(0, 30);
    u_dram.latency_min = rng.range(2, 10);
    u_dram.latency_max = rng.range(12, 40);
    u_dram.block_period = rng.range(300, 700);
    u_dram.block_length = rng.range(20, 80);
    u_dram.return_limit = rng.range(4, 12);
    u_media.req_ready_percent = rng.range(50, 90);
    u_media.wq_ready_percent = rng.range(40, 90);
    u_media.gap_percent = rng.range(0, 30);
    u_media.latency_min = rng.range(10, 40);
    u_media.latency_max = rng.range(60, 160);
    u_media.block_period = rng.range(400, 900);
    u_media.block_length = rng.range(30, 120);
  endfunction

  // ----------------------------------------------------------------------
  // Reset of clk_core in two steps
  // ----------------------------------------------------------------------

  task automatic core_reset_assert(int resume_delay);
    request_t dropped [$];
    u_host.resume_delay = resume_delay;
    core_reset_time = $realtime;
    rst_core_n = 0;
    // after the neighbours have dropped their own state
    #0.01;
    scoreboard.core_reset(dropped);
    for (int position = dropped.size() - 1; position >= 0; position--) begin
      host_request_t request;
      request.write = dropped[position].write;
      request.line = dropped[position].line;
      request.data = dropped[position].write_data;
      request.mask = dropped[position].mask;
      u_host.queue.push_front(request);
    end
    clear_counts();
    $display("core reset at cycle %0d: %0d requests issued again", cycle, dropped.size());
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_period * 0.45);
    core_reset_time = $realtime;
    rst_core_n = 1;
  endtask

  task automatic core_reset(int hold_cycles, int resume_delay);
    @(posedge clk_core);
    #(core_period * 0.3);
    core_reset_assert(resume_delay);
    repeat (hold_cycles) @(posedge clk_core);
    core_reset_release();
  endtask

  // ----------------------------------------------------------------------
  // Directed scenarios
  // ----------------------------------------------------------------------

  task automatic wait_lookup(index_t index, int count);
    longint start;
    start = cycle;
    while (u_dram.lookups(index) < count) begin
      next_cycle();
      if (cycle - start > 5000)
        bench_fail($sformatf("no lookup read of index %07h", index));
    end
  endtask

  task automatic wait_returned(index_t index, int count);
    longint start;
    start = cycle;
    while (u_dram.returned(index) < count) begin
      next_cycle();
      if (cycle - start > 5000)
        bench_fail($sformatf("no DRAM return of index %07h", index));
    end
  endtask

  task automatic wait_media_reads(longint unsigned count);
    longint start;
    start = cycle;
    while (u_media.lines_read < count) begin
      next_cycle();
      if (cycle - start > 5000)
        bench_fail($sformatf("%0d of %0d media reads issued", u_media.lines_read, count));
    end
  endtask

  // every MSHR taken by a read miss whose media return waits
  task automatic hold_mshrs(int first_index, ref line_addr_t held [$]);
    longint unsigned target;
    wait_quiet();
    held.delete();
    u_media.hold_new = 1;
    target = u_media.lines_read + MSHR_COUNT;
    for (int number = 0; number < MSHR_COUNT; number++) begin
      held.push_back(line_at('h3E0, first_index + number));
      read_line(held[number]);
    end
    wait_media_reads(target);
    u_media.hold_new = 0;
  endtask

  // a read two cycles behind a write of its line shares its lookup
  task automatic case_read_after_write(int round, int hold_cycles);
    line_addr_t line;
    index_t     index;
    int         lookups;
    index = index_t'('hA000 + round * 16);
    line = line_at('h1A0 + round, index);
    preload(line, rng.line(), round % 2);
    wait_quiet();
    lookups = u_dram.lookups(index);
    random_write(line);
    read_line(line);
    if (hold_cycles > 0) begin
      wait_lookup(index, lookups + 1);
      u_dram.cmd_hold = 1;
      cycles(hold_cycles);
      u_dram.cmd_hold = 0;
    end
    wait_responses();
    if (u_dram.lookups(index) != lookups + 1)
      bench_fail($sformatf("a write and a read of %s behind it made %0d lookup reads", line_name(line),
                           u_dram.lookups(index) - lookups));
  endtask

  // write-back of a chain before the install of the miss behind it
  task automatic case_reservation_order(int round, int hold_cycles);
    line_addr_t line_a;
    line_addr_t line_b;
    line_addr_t order [$];
    index_t     index;
    int         lookups;
    int         first_write;
    index = index_t'('hA400 + round * 16);
    line_a = line_at('h1A8 + round, index);
    line_b = line_at('h1B8 + round, index);
    preload(line_a, rng.line(), 0);
    wait_quiet();
    lookups = u_dram.lookups(index);
    first_write = u_dram.written_lines.size();
    write_line(line_a, rng.line(), {32'h0, 32'hFFFF_FFFF});
    write_line(line_b, rng.line(), {32'h0, 32'hFFFF_FFFF});
    wait_lookup(index, lookups + 1);
    u_dram.cmd_hold = 1;
    cycles(hold_cycles);
    u_dram.cmd_hold = 0;
    wait_quiet();
    for (int position = first_write; position < u_dram.written_lines.size(); position++)
      if (line_index(u_dram.written_lines[position]) == index)
        order.push_back(u_dram.written_lines[position]);
    if (order.size() != 2 || order[0] != line_a || order[1] != line_b)
      bench_fail($sformatf("DRAM writes of index %07h not in reservation order (%0d writes, first tag %03h)",
                           index, order.size(), order.size() > 0 ? line_tag(order[0]) : 12'h0));
    read_line(line_a);
    read_line(line_b);
    wait_responses();
  endtask

  // An install queued behind an older write-back of its index, with a
  // write-back of another index sent first so that the install has its turn
  task automatic case_install_turn(int round);
    line_addr_t line_a;
    line_addr_t line_b;
    line_addr_t line_x;
    line_addr_t order [$];
    index_t     index;
    int         lookups;
    int         first_write;
    index = index_t'('hA800 + round * 16);
    line_a = line_at('h1A9 + round, index);
    line_b = line_at('h1B9 + round, index);
    line_x = line_at('h1C9 + round, index + 1);
    preload(line_a, rng.line(), round % 2);
    preload(line_x, rng.line(), 0);
    wait_quiet();
    lookups = u_dram.lookups(index);
    first_write = u_dram.written_lines.size();
    random_write(line_x);
    write_line(line_a, rng.line(), {32'h0, 32'hFFFF_FFFF});
    write_line(line_b, rng.line(), {32'hFFFF_FFFF, 32'h0});
    wait_lookup(index, lookups + 1);
    u_dram.cmd_hold = 1;
    cycles(60 + 20 * round);
    u_dram.cmd_hold = 0;
    wait_quiet();
    for (int position = first_write; position < u_dram.written_lines.size(); position++)
      if (line_index(u_dram.written_lines[position]) == index)
        order.push_back(u_dram.written_lines[position]);
    if (order.size() != 2 || order[0] != line_a || order[1] != line_b)
      bench_fail($sformatf("install of %s not behind the write-back of %s (%0d writes of the index)",
                           line_name(line_b), line_name(line_a), order.size()));
    read_line(line_a);
    read_line(line_b);
    read_line(line_x);
    wait_responses();
  endtask

  // a retried head waits for the write-back queued ahead of it
  task automatic case_retried_head(int round, int hold_cycles);
    line_addr_t line_a;
    line_addr_t line_b;
    line_addr_t held [$];
    index_t     index;
    int         lookups;
    index = index_t'('hB000 + round * 16);
    line_a = line_at('h1C0 + round, index);
    line_b = line_at('h1D0 + round, index);
    preload(line_a, rng.line(), 0);
    hold_mshrs('hB800 + round * 64, held);
    lookups = u_dram.lookups(index);
    write_line(line_a, rng.line(), {32'h0, 32'hFFFF_FFFF});
    read_line(line_b);
    wait_lookup(index, lookups + 1);
    u_dram.cmd_hold = 1;
    u_media.release_line(held[0]);
    cycles(hold_cycles);
    u_dram.cmd_hold = 0;
    cycles(40);
    u_media.release_all();
    wait_responses();
    read_line(line_a);
    read_line(line_b);
    wait_responses();
  endtask

  // a write retried for want of write-target slots keeps its place
  task automatic case_write_targets(int round);
    line_addr_t line;
    longint unsigned target;
    longint unsigned accepted;
    line = line_at('h1E0 + round, 'hC000 + round * 16);
    wait_quiet();
    u_media.hold_new = 1;
    target = u_media.lines_read + 15;
    for (int number = 0; number < 15; number++)
      random_write(line_at('h1E8, 'hC800 + round * 32 + number));
    wait_media_reads(target);
    accepted = u_host.requests_accepted;
    write_line(line, rng.line(), {32'h0, 32'hFFFF_FFFF});
    write_line(line, rng.line(), {32'h0, 32'hFFFF_FFFF});
    wait_accepted(accepted + 2);
    cycles(4);
    read_line(line);
    cycles(60);
    u_media.release_line(line);
    cycles(100);
    u_media.release_all();
    wait_responses();
    read_line(line);
    wait_responses();
  endtask

  // an install taken while a younger chain of its index is decided
  task automatic case_install_at_decision(int round, int rise_delay, int occupancy);
    line_addr_t      line;
    line_addr_t      blocker;
    index_t          index;
    int              lookups;
    int              returns;
    longint unsigned reads;
    index = index_t'('hD000 + round * 16);
    line = line_at('h1F0 + round, index);
    blocker = line_at('h3F0, 'hDF00 + round);
    wait_quiet();

    // requests of another tag behind a held miss keep slots taken
    u_media.hold(blocker);
    read_line(blocker);
    for (int number = 0; number < occupancy; number++)
      read_line(line_at('h3F1, 'hDF00 + round));
    wait_media_reads(u_media.lines_read + 1);
    cycles(20);

    u_media.hold(line);
    reads = u_media.lines_read;
    read_line(line);
    write_line(line, rng.line(), {32'h0, 32'hFFFF_FFFF});
    // the first chain is decided once its miss reads the media
    wait_media_reads(reads + 1);
    cycles(8);
    lookups = u_dram.lookups(index);
    returns = u_dram.returned(index);
    read_line(line);
    wait_lookup(index, lookups + 1);
    u_dram.cmd_hold = 1;
    u_media.release_line(line);
    wait_returned(index, returns + 1);
    cycles(rise_delay);
    u_dram.cmd_hold = 0;
    cycles(100);
    u_media.release_line(blocker);
    wait_responses();
    read_line(line);
    wait_responses();
  endtask

  // A head whose lookup read is still in DRAM when the install of its index
  // is taken must be retried. The slots held ahead of it move the head to a
  // different slot in every round.
  task automatic case_stale_head(int round, int occupancy);
    line_addr_t      line;
    line_addr_t      blocker;
    index_t          index;
    int              lookups;
    longint unsigned reads;
    index = index_t'('h60000 + round * 16);
    line = line_at('h2E0 + round % 8, index);
    blocker = line_at('h2E8, 'h68000 + round);
    wait_quiet();

    // a held write miss and retried reads of another tag keep slots taken
    if (occupancy > 0) begin
      reads = u_media.lines_read;
      u_media.hold(blocker);
      random_write(blocker);
      for (int number = 1; number < occupancy; number++)
        read_line(line_at('h2E9, 'h68000 + round));
      wait_media_reads(reads + 1);
      while (!u_host.idle())
        next_cycle();
      cycles(20);
    end

    // a read miss and a write merged into its MSHR
    reads = u_media.lines_read;
    u_media.hold(line);
    read_line(line);
    random_write(line);
    wait_media_reads(reads + 1);
    cycles(6);

    // a new chain reads the index, then the install overtakes its return
    u_dram.latency_min = 80;
    u_dram.latency_max = 80;
    lookups = u_dram.lookups(index);
    read_line(line);
    wait_lookup(index, lookups + 1);
    u_dram.latency_min = 10;
    u_dram.latency_max = 10;
    u_media.release_line(line);
    cycles(140);
    u_media.release_line(blocker);
    wait_responses();
    if (u_dram.lookups(index) != lookups + 2)
      bench_fail($sformatf("stale chain of index %07h made %0d lookup reads, expected a second one after the install",
                           index, u_dram.lookups(index) - lookups));
    read_line(line);
    wait_responses();
  endtask

  // the first MSHR freed goes to the oldest chain that waits for one
  task automatic case_mshr_order();
    line_addr_t held [$];
    line_addr_t line;
    int         first_release;
    line = line_at('h2A0, 'hE000);
    hold_mshrs('hE800, held);
    read_line(line);
    cycles(20);
    first_release = -1;
    fork
      for (int number = 0; number < 40; number++) begin
        read_line(line_at('h2A1, 'hE100 + number));
        cycles(2);
      end
      for (int number = 0; number < MSHR_COUNT; number++) begin
        cycles(20);
        if (number == 0)
          first_release = u_media.read_lines.size();
        u_media.release_line(held[number]);
      end
    join
    wait_responses();
    if (first_release < 0 || first_release >= u_media.read_lines.size() || u_media.read_lines[first_release] != line)
      bench_fail($sformatf("first MSHR freed did not go to the retried read of %s", line_name(line)));
  endtask

  // Freed MSHRs on both sides of the media request pointer. The first
  // request waits at media_req while the second is picked, so the two
  // left are picked together after the second has gone.
  task automatic case_request_pointer(int round);
    line_addr_t      held [$];
    line_addr_t      line;
    int              entries [4];
    longint unsigned reads;
    int              waiting;
    entries[0] = round % 2;
    entries[1] = round + 1;
    entries[2] = round + 2;
    entries[3] = 16 + (round + 3) % 8;
    hold_mshrs('hE900 + round * 32, held);
    foreach (entries[position]) begin
      if (!u_media.read_of_id(6'(entries[position]), line))
        bench_fail($sformatf("no media read outstanding for MSHR %0d", entries[position]));
      u_media.release_line(line);
    end
    waiting = scoreboard.pending();
    while (scoreboard.pending() > waiting - 4)
      next_cycle();
    cycles(40);

    reads = u_media.lines_read;
    u_media.req_ready_percent = 0;
    for (int number = 0; number < 4; number++)
      read_line(line_at('h3E1, 'hEC00 + round * 8 + number));
    cycles(60);
    u_media.req_ready_percent = 100;
    wait_media_reads(reads + 4);
    u_media.release_all();
    wait_responses();
  endtask

  // a DRAM controller that takes no command while a return waits
  task automatic case_return_buffer();
    line_addr_t lines [$];
    longint     saved_wait;
    add_lines(lines, 'hE400, 8, 1, 'h2B0, 2);
    for (int index = 0; index < 8; index++)
      preload(lines[2 * index], rng.line(), index % 2);
    wait_quiet();
    saved_wait = max_wait;
    max_wait = 500;
    u_dram.return_limit = 1;
    for (int round = 0; round < 8; round++) begin
      random_write(lines[2 * round]);
      read_line(lines[2 * ((round + 1) % 8)]);
    end
    wait_responses();
    max_wait = 4000;
    u_dram.cmd_ready_percent = 50;
    u_host.ready_percent = 40;
    random_requests(lines, 150, 50);
    wait_responses();
    u_dram.return_limit = 0;
    u_dram.cmd_ready_percent = 100;
    u_host.ready_percent = 100;
    max_wait = saved_wait;
  endtask

  // an install waits for its own victim, also across a reset
  task automatic case_victim_before_install();
    line_addr_t line_a;
    line_addr_t line_b;
    line_a = line_at('h2C0, 'hF000);
    line_b = line_at('h2C1, 'hF000);
    wait_quiet();
    random_write(line_a);
    wait_responses();
    u_media.wq_ready_percent = 0;
    read_line(line_b);
    cycles(200);
    core_reset(5, 0);
    cycles(100);
    u_media.wq_ready_percent = 100;
    wait_responses();
    read_line(line_a);
    read_line(line_b);
    wait_responses();
  endtask

  // a write is completed only after dram_wr, and a reset before that
  task automatic case_completion_before_reset();
    line_addr_t line;
    index_t     index;
    int         lookups;
    index = 'hF100;
    line = line_at('h2C2, index);
    preload(line, rng.line(), 0);
    wait_quiet();
    lookups = u_dram.lookups(index);
    random_write(line);
    wait_lookup(index, lookups + 1);
    cycles(1);
    u_dram.cmd_hold = 1;
    cycles(12);
    core_reset(4, 0);
    cycles(10);
    u_dram.cmd_hold = 0;
    wait_responses();
    read_line(line);
    wait_responses();
  endtask

  // A reset while the targets of a filled MSHR are served, at every point of
  // the service, then a new MSHR with several targets right after it
  task automatic case_reset_in_service(int round);
    line_addr_t      line;
    line_addr_t      after;
    longint unsigned reads;
    longint unsigned returned;
    int              targets;
    line = line_at('h2D0, 'h70000 + round * 4);
    after = line_at('h2D1, 'h70001 + round * 4);
    targets = 1 + round % 4;
    wait_quiet();
    reads = u_media.lines_read;
    u_media.hold(line);
    for (int number = 0; number < targets; number++)
      if (number == 2)
        random_write(line);
      else
        read_line(line);
    wait_media_reads(reads + 1);
    cycles(10);
    returned = u_media.lines_returned;
    u_host.ready_percent = (round + round / 4) % 2 == 1 ? 25 : 100;
    u_media.release_line(line);
    while (u_media.lines_returned == returned)
      next_cycle();
    cycles(round / 4);
    core_reset(2, 0);
    u_host.ready_percent = 100;
    for (int number = 0; number < 4; number++)
      if (number == 1)
        random_write(after);
      else
        read_line(after);
    wait_responses();
    read_line(line);
    read_line(after);
    wait_responses();
  endtask

  // a DRAM return cut by a reset is never taken for a new request
  task automatic case_return_after_reset();
    line_addr_t line;
    index_t     index;
    int         lookups;
    index = 'hF200;
    line = line_at('h2C3, index);
    preload(line, rng.line(), 1);
    wait_quiet();
    u_dram.latency_min = 30;
    u_dram.latency_max = 30;
    lookups = u_dram.lookups(index);
    read_line(line);
    wait_lookup(index, lookups + 1);
    cycles(5);
    core_reset(3, 0);
    wait_responses();
    if (u_dram.lookups(index) != lookups + 2)
      bench_fail("read issued again after the reset made no new lookup read");
    u_dram.latency_min = 6;
    u_dram.latency_max = 24;
  endtask

  // ----------------------------------------------------------------------
  // Run workload, sustained hits then idle
  // ----------------------------------------------------------------------

  task automatic test_workload();
    line_addr_t lines [$];
    line_addr_t miss_lines [$];
    line_addr_t line;
    real        gbps;
    real        start_ns;
    real        end_ns;
    watchdog_cycles = 30000;
    quiet_neighbours();
    u_dram.latency_min = 40;
    u_dram.latency_max = 40;
    u_media.latency_min = 150;
    u_media.latency_max = 250;
    for (int number = 0; number < 256; number++) begin
      line = line_at(rng.range(0, 4095), 'h100 + number * 3);
      preload(line, rng.line(), number % 2);
      lines.push_back(line);
    end

    // read and write hits
    start_record();
    random_requests(lines, 3000, 50);
    wait_responses();
    u_host.record = 0;
    gbps = stream_gbps(300, 100, start_ns, end_ns);
    $display("FIGURE hit_gbps %0.2f", gbps);
    $display("FIGURE hit_done_gbps %0.2f", completion_gbps(300, 100));
    $display("FIGURE load_start_ns %0.1f", start_ns);
    $display("FIGURE load_end_ns %0.1f", end_ns);

    // write hits back to back, with write misses whose fills need the staging RAMs
    max_wait = u_media.latency_max + 400;
    for (int number = 0; number < 1500; number++)
      if (number % 100 == 50)
        random_write(line_at('h0E0 + number / 100, 'h8800 + number));
      else
        random_write(lines[rng.range(0, 255)]);
    wait_responses();
    u_host.gap_percent = 15;
    u_host.beat_gap_percent = 20;
    for (int number = 0; number < 800; number++)
      if (number % 80 == 40)
        random_write(line_at('h0F0 + number / 80, 'h8C00 + number));
      else
        random_write(lines[rng.range(0, 255)]);
    wait_responses();
    u_host.gap_percent = 0;
    u_host.beat_gap_percent = 0;
    max_wait = 20000;

    // write hits of one-write chains, each held until dram_wr takes its line
    u_dram.wr_ready_percent = 30;
    for (int number = 0; number < 400; number++)
      random_write(lines[rng.range(0, 31)]);
    wait_responses();
    u_dram.wr_ready_percent = 100;

    // hits with merged misses and write misses
    for (int number = 0; number < 8; number++)
      miss_lines.push_back(line_at(rng.range(0, 4095), 'h9000 + number * 11));
    max_wait = 1200;
    start_record();
    for (int number = 0; number < 800; number++)
      if (rng.chance(15))
        if (rng.chance(50))
          random_write(miss_lines[rng.range(0, 7)]);
        else
          read_line(miss_lines[rng.range(0, 7)]);
      else if (rng.chance(50))
        random_write(lines[rng.range(0, 255)]);
      else
        read_line(lines[rng.range(0, 255)]);
    wait_responses();
    u_host.record = 0;
    gbps = stream_gbps(100, 50, start_ns, end_ns);
    $display("FIGURE mixed_gbps %0.2f", gbps);
    max_wait = 20000;

    foreach (miss_lines[position])
      lines.push_back(miss_lines[position]);
    read_back(lines);

    // idle with clk_core running
    wait_quiet();
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(16);
    idle_window = 1;
    cycles(384);
    idle_window = 0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // ----------------------------------------------------------------------
  // Run same_line, one line and one index
  // ----------------------------------------------------------------------

  // A long stream to one line, one request every two cycles, with requests
  // of other indices issued during it. Writes of the stream are timed only
  // while the other indices send read hits alone, as the bounds require.
  task automatic long_pass(line_addr_t line, int round_trip);
    line_addr_t others [$];
    line_addr_t misses [$];
    int         other_reads;
    int         other;
    quiet_neighbours();
    u_dram.latency_min = round_trip;
    u_dram.latency_max = round_trip;
    for (int number = 0; number < 8; number++) begin
      others.push_back(line_at('h2A8 + number, line_index(line) + 'h40 + number * 3));
      preload(others[number], rng.line(), number % 2);
    end
    preload(line, rng.line(), 1);
    wait_quiet();

    stream_line = line;
    write_limit = stream_write_cycles(round_trip);
    line_wait_max = 0;
    write_wait_max = 0;
    completion_wait_max = 0;
    line_waits = 0;
    writes_timed = 0;
    other_reads = 0;
    pass_check = 1;
    time_writes = 1;
    u_host.pace = 2;

    // Read hits of other indices in pairs, the second one at a spacing that
    // moves over the retried stream's new pass from pair to pair
    for (int number = 0; number < 2000; number++)
      if (number % 100 == 25 || number % 100 == 39 + (number / 100) % 20) begin
        read_line(others[other_reads % 8]);
        other_reads++;
      end else if (rng.chance(4)) begin
        random_write(line);
      end else begin
        read_line(line);
      end
    while (!u_host.idle() || timed_writes.size() > 0)
      next_cycle();
    time_writes = 0;

    // reads and writes of other indices
    other = 0;
    for (int number = 0; number < 600; number++)
      if (number % 50 == 25) begin
        if (other % 2 == 1) begin
          random_write(others[other % 8]);
        end else begin
          read_line(others[other % 8]);
          other_reads++;
        end
        other++;
      end else if (rng.chance(10)) begin
        random_write(line);
      end else begin
        read_line(line);
      end
    wait_responses();

    // Single writes in a stream of reads, which fills every host_rsp cycle
    time_writes = 1;
    for (int number = 0; number < 600; number++)
      if (number % 200 == 100)
        random_write(line);
      else
        read_line(line);
    wait_responses();
    time_writes = 0;
    pass_check = 0;

    // read misses of other indices, answered while the stream goes on
    u_media.latency_min = 40;
    u_media.latency_max = 60;
    for (int number = 0; number < 600; number++)
      if (number == 100 || number == 300) begin
        misses.push_back(line_at('h2C8 + number / 100, line_index(line) + 'h80 + number / 100 * 5));
        read_line(misses[misses.size() - 1]);
      end else begin
        read_line(line);
      end
    while (!u_host.idle())
      next_cycle();
    foreach (misses[position])
      if (scoreboard.line_in_use(misses[position]))
        bench_fail($sformatf("read miss of %s not answered while the stream to %s went on", line_name(misses[position]),
                             line_name(line)));
    wait_responses();
    u_host.pace = 0;

    $display("FIGURE same_line_other_wait_cycles %0d", line_wait_max);
    $display("FIGURE same_line_write_wait_cycles %0d", write_wait_max);
    $display("FIGURE same_line_completion_wait_cycles %0d", completion_wait_max);
    if (line_waits != other_reads || writes_timed == 0)
      bench_fail($sformatf("long pass timed %0d of %0d reads of other indices and %0d writes", line_waits, other_reads,
                           writes_timed));
    others.push_back(line);
    foreach (misses[position])
      others.push_back(misses[position]);
    read_back(others);
  endtask

  task automatic test_same_line();
    line_addr_t line_a;
    line_addr_t line_b;
    line_addr_t index_lines [$];
    line_addr_t all_lines [$];
    real        gbps;
    real        start_ns;
    real        end_ns;
    watchdog_cycles = 60000;
    quiet_neighbours();
    u_host.ready_percent = 80;
    u_dram.cmd_ready_percent = 50;
    u_dram.block_period = 300;
    u_dram.block_length = 60;
    u_dram.latency_min = 10;
    u_dram.latency_max = 30;
    u_media.latency_min = 30;
    u_media.latency_max = 80;

    // one line, back to back
    line_a = line_at(5, 'h2345);
    line_b = line_at(6, 'h2345);
    preload(line_a, rng.line(), 0);

    // a stream to one line without back-pressure, one request every two cycles
    u_dram.cmd_ready_percent = 100;
    u_dram.block_period = 0;
    u_dram.latency_min = 40;
    u_dram.latency_max = 40;
    u_host.ready_percent = 100;
    start_record();
    for (int number = 0; number < 600; number++)
      if (rng.chance(80))
        random_write(line_a);
      else
        read_line(line_a);
    wait_responses();
    u_host.record = 0;
    gbps = stream_gbps(100, 20, start_ns, end_ns);
    $display("FIGURE same_line_gbps %0.2f", gbps);
    if (gbps < 28.8)
      bench_fail($sformatf("same-line stream at %0.2f GB/s, below 90%% of one request every two cycles", gbps));
    u_host.ready_percent = 80;
    u_dram.cmd_ready_percent = 50;
    u_dram.block_period = 300;
    u_dram.latency_min = 10;
    u_dram.latency_max = 30;

    for (int number = 0; number < 300; number++)
      if (rng.chance(60))
        random_write(line_a);
      else
        read_line(line_a);
    wait_responses();

    // one index, four tags, in bursts of one tag
    for (int tag = 0; tag < 4; tag++)
      index_lines.push_back(line_at(tag * 'h111 + 1, 'h777));
    preload(index_lines[0], rng.line(), 1);
    for (int number = 0; number < 240; ) begin
      line_addr_t line;
      int         burst;
      line = index_lines[rng.range(0, 3)];
      burst = rng.range(1, 6);
      for (int member = 0; member < burst; member++)
        if (rng.chance(55))
          random_write(line);
        else
          read_line(line);
      number += burst;
    end
    wait_responses();

    // two writes two cycles apart, then a miss of another tag
    u_dram.cmd_ready_percent = 30;
    for (int round = 0; round < 20; round++) begin
      random_write(line_a);
      random_write(line_a);
      read_line(line_b);
      read_line(line_a);
    end
    wait_responses();

    all_lines = index_lines;
    all_lines.push_back(line_a);
    all_lines.push_back(line_b);
    u_dram.cmd_ready_percent = 80;
    read_back(all_lines);

    // read behind a write of its line, and write-back order against an install
    u_dram.cmd_ready_percent = 100;
    u_dram.block_period = 0;
    u_dram.latency_min = 10;
    u_dram.latency_max = 10;
    u_media.latency_min = 10;
    u_media.latency_max = 20;
    for (int round = 0; round < 8; round++)
      case_read_after_write(round, round < 4 ? 0 : 10);
    for (int round = 0; round < 6; round++)
      case_reservation_order(round, 15 + 15 * round);
    for (int round = 0; round < 4; round++)
      case_install_turn(round);

    // other indices and writes beside a long pass
    long_pass(line_at('h2B0, 'h2400), 40);
  endtask

  // ----------------------------------------------------------------------
  // Run retry_order, retries against younger requests
  // ----------------------------------------------------------------------

  task automatic test_retry_order();
    line_addr_t all_lines [$];
    line_addr_t random_lines [$];
    watchdog_cycles = 120000;
    quiet_neighbours();
    u_dram.cmd_ready_percent = 70;
    u_dram.latency_min = 8;
    u_dram.latency_max = 20;
    u_media.latency_min = 200;
    u_media.latency_max = 300;

    // writes to a line retried behind another tag's miss, then younger writes
    for (int round = 0; round < 8; round++) begin
      line_addr_t line_a;
      line_addr_t line_b;
      line_a = line_at('h0A0 + round, 'h3000 + round);
      line_b = line_at('h0B0 + round, 'h3000 + round);
      preload(line_a, rng.line(), 1);
      all_lines.push_back(line_a);
      all_lines.push_back(line_b);
    end
    for (int round = 0; round < 8; round++) begin
      line_addr_t line_a;
      line_addr_t line_b;
      line_a = all_lines[2 * round];
      line_b = all_lines[2 * round + 1];
      read_line(line_b);
      random_write(line_a);
      random_write(line_a);
      read_line(line_a);
      random_write(line_b);
      random_write(line_a);
      read_line(line_b);
      read_line(line_a);
    end
    wait_responses();

    // full target list, then younger requests to the line
    for (int round = 0; round < 4; round++) begin
      line_addr_t line_c;
      line_c = line_at('h0C0 + round, 'h3100 + round);
      all_lines.push_back(line_c);
      for (int number = 0; number < 7; number++)
        if (rng.chance(50))
          random_write(line_c);
        else
          read_line(line_c);
      random_write(line_c);
      read_line(line_c);
    end
    wait_responses();

    // random requests over few lines with slow media
    u_media.latency_min = 40;
    u_media.latency_max = 120;
    u_host.gap_percent = 10;
    add_lines(random_lines, 'h3200, 6, 1, 'h0D0, 2);
    for (int index = 0; index < 6; index++)
      preload_random(random_lines[2 * index], 60);
    random_requests(random_lines, 300, 50);
    wait_responses();

    foreach (random_lines[position])
      all_lines.push_back(random_lines[position]);
    read_back(all_lines);

    // installs taken while other lookups of their index are in flight
    random_lines.delete();
    add_lines(random_lines, 'h3300, 2, 1, 'h0E1, 4);
    u_host.gap_percent = 20;
    u_dram.latency_min = 40;
    u_dram.latency_max = 60;
    u_media.latency_min = 10;
    u_media.latency_max = 30;
    random_requests(random_lines, 800, 30);
    wait_responses();
    read_back(random_lines);

    // retried head behind a write-back, write-target slots, install at a decision
    u_host.gap_percent = 0;
    u_dram.cmd_ready_percent = 100;
    u_dram.latency_min = 10;
    u_dram.latency_max = 10;
    u_media.latency_min = 20;
    u_media.latency_max = 30;
    for (int round = 0; round < 4; round++)
      case_retried_head(round, 8 + 10 * round);
    for (int round = 0; round < 2; round++)
      case_write_targets(round);
    for (int round = 0; round < 18; round++)
      case_install_at_decision(round, round % 9, 2 * round);
    for (int round = 0; round < 63; round++)
      case_stale_head(round, round);
  endtask

  // ----------------------------------------------------------------------
  // Run miss_storm, every miss resource exhausted
  // ----------------------------------------------------------------------

  task automatic test_miss_storm();
    line_addr_t dirty_lines [$];
    line_addr_t fresh_lines [$];
    line_addr_t check_lines [$];
    watchdog_cycles = 30000;
    max_wait = 8000;
    quiet_neighbours();
    u_dram.cmd_ready_percent = 80;
    u_dram.block_period = 600;
    u_dram.block_length = 150;
    u_dram.return_limit = 8;
    u_dram.latency_min = 10;
    u_dram.latency_max = 30;
    u_media.latency_min = 150;
    u_media.latency_max = 250;
    u_media.wq_ready_percent = 60;
    u_media.block_period = 700;
    u_media.block_length = 200;
    clear_counts();

    for (int number = 0; number < 96; number++) begin
      dirty_lines.push_back(line_at('h0A1, 'h10000 + number * 5));
      preload(dirty_lines[number], rng.line(), 1);
    end
    for (int number = 0; number < 64; number++)
      fresh_lines.push_back(line_at('h0C3, 'h20000 + number * 7));

    // other tags on every dirty index, writes to indexes never used
    for (int number = 0; number < 96; number++) begin
      read_line(line_at('h0B2, 'h10000 + number * 5));
      if (number < 64)
        random_write(fresh_lines[number]);
    end
    wait_quiet();
    if (u_media.victims != 96)
      bench_fail($sformatf("%0d victims written for 96 dirty lines", u_media.victims));

    // victims read back from the media
    check_lines = dirty_lines;
    foreach (fresh_lines[position])
      check_lines.push_back(fresh_lines[position]);
    read_back(check_lines);
    wait_quiet();
    if (u_media.victims != 96)
      bench_fail($sformatf("%0d victims after reading back, expected 96", u_media.victims));
    $display("FIGURE longest_wait_cycles %0d", longest_wait);

    // freed MSHR order, and a DRAM controller with a one-line return buffer
    u_dram.block_period = 0;
    u_dram.cmd_ready_percent = 100;
    u_media.block_period = 0;
    u_media.wq_ready_percent = 100;
    u_media.latency_min = 20;
    u_media.latency_max = 40;
    case_mshr_order();
    for (int round = 0; round < 14; round++)
      case_request_pointer(round);
    case_return_buffer();
  endtask

  // ----------------------------------------------------------------------
  // Run resets, each clock domain alone
  // ----------------------------------------------------------------------

  task automatic test_resets();
    line_addr_t lines [$];
    longint unsigned accepted;
    watchdog_cycles = 80000;
    quiet_neighbours();
    u_host.gap_percent = 10;
    u_host.ready_percent = 80;
    u_dram.cmd_ready_percent = 80;
    u_dram.latency_min = 6;
    u_dram.latency_max = 24;
    u_media.latency_min = 40;
    u_media.latency_max = 120;
    add_lines(lines, 'h5000, 12, 1, 'h051, 3);
    for (int index = 0; index < 12; index++)
      preload(lines[3 * index], rng.line(), 1);

    // core reset in mid-traffic
    random_requests(lines, 300, 55);
    accepted = u_host.requests_accepted;
    wait_accepted(accepted + 120);
    core_reset(6, 0);
    wait_responses();
    read_back(lines);

    // core reset with victims held by media_wq
    u_media.wq_ready_percent = 0;
    random_requests(lines, 150, 60);
    cycles(600);
    core_reset(4, 2);
    u_media.wq_ready_percent = 80;
    wait_responses();
    read_back(lines);

    // core reset while write-backs wait for dram_wr
    u_dram.wr_ready_percent = 20;
    random_requests(lines, 150, 80);
    accepted = u_host.requests_accepted;
    wait_accepted(accepted + 60);
    core_reset(3, 1);
    u_dram.wr_ready_percent = 80;
    wait_responses();
    read_back(lines);

    // resets of clk_core at random points of miss traffic
    for (int round = 0; round < 8; round++) begin
      int hold_cycles;
      int resume_delay;
      random_requests(lines, 60, 60);
      cycles(rng.range(20, 300));
      hold_cycles = rng.range(2, 8);
      resume_delay = rng.range(0, 3);
      core_reset(hold_cycles, resume_delay);
    end
    wait_responses();
    read_back(lines);

    // resets of clk_core just after a media return, while its targets are served
    for (int round = 0; round < 10; round++) begin
      longint unsigned returned;
      random_requests(lines, 40, 50);
      returned = u_media.lines_returned;
      while (u_media.lines_returned == returned)
        next_cycle();
      cycles(rng.range(0, 6));
      core_reset(rng.range(2, 5), 0);
    end
    wait_responses();
    read_back(lines);

    // victim before install, completion after dram_wr, return cut by a reset
    u_host.gap_percent = 0;
    u_host.ready_percent = 100;
    u_dram.cmd_ready_percent = 100;
    u_dram.wr_ready_percent = 100;
    case_victim_before_install();
    case_completion_before_reset();
    case_return_after_reset();
    for (int round = 0; round < 64; round++)
      case_reset_in_service(round);
    u_host.gap_percent = 10;
    u_host.ready_percent = 80;
    u_dram.cmd_ready_percent = 80;

    // hresetn alone during traffic
    random_requests(lines, 200, 50);
    accepted = u_host.requests_accepted;
    wait_accepted(accepted + 50);
    snapshot(0);
    ahb_reset(4);
    ahb_release_with_write(REG_CTRL, 32'h0000_0000);
    u_ahb.expect_read(REG_CTRL, 32'h0, "CTRL written in the first cycle after hresetn");
    u_ahb.expect_read(REG_READS, 32'h0, "READS after hresetn");
    u_ahb.write_okay(REG_CTRL, 32'h3);
    ahb_reset(3);
    ahb_release_with_write(REG_SNAP, 32'h0);
    u_ahb.expect_read(REG_CTRL, 32'h3, "CTRL after hresetn");
    wait_responses();
    read_back(lines);
  endtask

  // ----------------------------------------------------------------------
  // Run errors, line code, media errors and poison
  // ----------------------------------------------------------------------

  function automatic line_data_t flip_data(line_data_t data, bit beat_number, int bit_number);
    if (bit_number < 256)
      data[beat_number * 256 + bit_number] = !data[beat_number * 256 + bit_number];
    return data;
  endfunction

  task automatic read_now(line_addr_t line);
    read_line(line);
    wait_responses();
  endtask

  task automatic write_now(line_addr_t line, line_data_t data, line_mask_t mask);
    write_line(line, data, mask);
    wait_responses();
  endtask

  task automatic test_errors();
    line_addr_t       line;
    line_addr_t       other;
    line_data_t       data;
    line_data_t       raw;
    line_mask_t       mask;
    dram_line_t       stored;
    longint unsigned  media_reads;
    longint unsigned  dram_writes;
    longint unsigned  victims;
    watchdog_cycles = 30000;
    quiet_neighbours();
    u_dram.latency_min = 4;
    u_dram.latency_max = 8;
    u_media.latency_min = 40;
    u_media.latency_max = 60;

    // single errors in data, tag and check bits
    line = line_at('h101, 'h4000);
    preload(line, rng.line(), 0);
    u_dram.flip('h4000, 0, 17);
    read_now(line);
    line = line_at('h102, 'h4001);
    preload(line, rng.line(), 1);
    u_dram.flip('h4001, 0, 256 + 3);
    read_now(line);
    line = line_at('h103, 'h4002);
    preload(line, rng.line(), 1);
    u_dram.flip('h4002, 1, 278 + 4);
    read_now(line);
    line = line_at('h104, 'h4003);
    preload(line, rng.line(), 0);
    u_dram.flip('h4003, 1, 287);
    u_dram.flip('h4003, 0, 278);
    read_now(line);
    line = line_at('h105, 'h4004);
    preload(line, rng.line(), 0);
    u_dram.flip('h4004, 1, 100);
    read_now(line);
    write_now(line, rng.line(), {32'h0, 32'hF0F0_F0F0});
    read_now(line);
    stored = u_dram.peek('h4004);
    if (ecc_decode(stored[287:0]).status != CODE_CLEAN || ecc_decode(stored[575:288]).status != CODE_CLEAN)
      bench_fail("line with a corrected beat not rewritten clean by its write-back");

    // double error in beat 0 data of a dirty line, tag from beat 1
    line = line_at('h106, 'h4005);
    data = rng.line();
    preload(line, data, 1);
    u_dram.flip('h4005, 0, 10);
    u_dram.flip('h4005, 0, 200);
    raw = flip_data(flip_data(data, 0, 10), 0, 200);
    scoreboard.set_line(line, raw, POISON_YES, 1);
    read_now(line);
    write_now(line, rng.line(), {32'h0, 32'hFFFF_FFFF});
    read_now(line);
    write_now(line, rng.line(), FULL_MASK);
    read_now(line);

    // double error in the tag bits of beat 0 of a clean line
    line = line_at('h107, 'h4006);
    data = rng.line();
    preload(line, data, 0);
    u_dram.flip('h4006, 0, 256 + 0);
    u_dram.flip('h4006, 0, 256 + 5);
    scoreboard.set_line(line, data, POISON_YES, 0);
    read_now(line);

    // double error in beat 1 data
    line = line_at('h108, 'h4007);
    data = rng.line();
    preload(line, data, 1);
    u_dram.flip('h4007, 1, 3);
    u_dram.flip('h4007, 1, 250);
    raw = flip_data(flip_data(data, 1, 3), 1, 250);
    scoreboard.set_line(line, raw, POISON_YES, 1);
    read_now(line);
    read_line(line);
    write_line(line, rng.line(), {32'hFFFF_0000, 32'h0000_FFFF});
    read_line(line);
    wait_responses();

    // both beats uncorrectable, so nothing is evicted or refilled
    wait_quiet();
    line = line_at('h109, 'h4008);
    other = line_at('h10A, 'h4008);
    data = rng.line();
    preload(line, data, 1);
    u_dram.flip('h4008, 0, 1);
    u_dram.flip('h4008, 0, 2);
    u_dram.flip('h4008, 1, 7);
    u_dram.flip('h4008, 1, 262);
    raw = flip_data(flip_data(flip_data(data, 0, 1), 0, 2), 1, 7);
    scoreboard.set_unknown('h4008, raw);
    media_reads = u_media.lines_read;
    dram_writes = u_dram.lines_written;
    victims = u_media.victims;
    read_line(line);
    write_line(line, rng.line(), FULL_MASK);
    read_line(other);
    random_write(other);
    read_line(line);
    wait_quiet();
    if (u_media.lines_read != media_reads || u_dram.lines_written != dram_writes || u_media.victims != victims)
      bench_fail("line with unknown metadata was evicted, refilled or written");
    scoreboard.clear_unknown('h4008);
    preload(line, rng.line(), 1);
    read_now(line);

    // clean line with an uncorrectable beat is dropped, then read from the media
    line = line_at('h10B, 'h4009);
    other = line_at('h10C, 'h4009);
    data = rng.line();
    preload(line, data, 0);
    u_dram.flip('h4009, 0, 20);
    u_dram.flip('h4009, 0, 21);
    scoreboard.set_line(line, flip_data(flip_data(data, 0, 20), 0, 21), POISON_YES, 0);
    read_now(line);
    victims = u_media.victims;
    read_now(other);
    wait_quiet();
    if (u_media.victims != victims)
      bench_fail("clean line with an uncorrectable beat written to the media");
    scoreboard.set_line(line, data, POISON_NO, 0);
    read_now(line);

    // dirty line with an uncorrectable beat is evicted poisoned
    line = line_at('h10D, 'h400A);
    other = line_at('h10E, 'h400A);
    data = rng.line();
    preload(line, data, 1);
    u_dram.flip('h400A, 1, 30);
    u_dram.flip('h400A, 1, 31);
    scoreboard.set_line(line, flip_data(flip_data(data, 1, 30), 1, 31), POISON_YES, 1);
    read_now(other);
    wait_quiet();
    if (!scoreboard.media_line_poison(line))
      bench_fail("dirty line with an uncorrectable beat reached the media without poison");
    read_now(line);
    write_now(line, rng.line(), FULL_MASK);
    read_now(line);
    read_now(other);
    wait_quiet();
    read_now(line);

    // media error on a fill, kept by partial writes and eviction
    line = line_at('h10F, 'h400B);
    other = line_at('h110, 'h400B);
    u_media.arm_error(line);
    scoreboard.set_line(line, scoreboard.media_line(line), POISON_YES, 0);
    read_now(line);
    read_now(line);
    mask = rng.mask() & {32'hFFFF_FFFF, 32'h7FFF_FFFF};
    write_now(line, rng.line(), mask);
    read_now(line);
    read_now(other);
    wait_quiet();
    read_now(line);
    // separate chains, so the poison stays
    write_now(line, rng.line(), {32'h0, 32'hFFFF_FFFF});
    write_now(line, rng.line(), {32'hFFFF_FFFF, 32'h0});
    scoreboard.set_line(line, scoreboard.current_data(line), POISON_YES, 1);
    read_now(line);
    // two writes of one chain that together replace the line clear it
    write_line(line, rng.line(), {32'h0, 32'hFFFF_FFFF});
    write_line(line, rng.line(), {32'hFFFF_FFFF, 32'h0});
    wait_responses();
    scoreboard.set_line(line, scoreboard.current_data(line), POISON_NO, 1);
    read_now(line);
    u_media.arm_error(line);
    read_now(other);
    wait_quiet();
    scoreboard.set_line(line, scoreboard.current_data(line), POISON_YES, 1);
    read_now(line);
    write_now(line, rng.line(), FULL_MASK);
    read_now(line);

    // media error cleared by two write targets of one MSHR
    line = line_at('h111, 'h400C);
    u_media.arm_error(line);
    scoreboard.set_line(line, scoreboard.media_line(line), POISON_YES, 0);
    write_line(line, rng.line(), {32'h0, 32'hFFFF_FFFF});
    write_line(line, rng.line(), {32'hFFFF_FFFF, 32'h0});
    wait_responses();
    scoreboard.set_line(line, scoreboard.current_data(line), POISON_NO, 1);
    read_now(line);

    // counts of the errors above
    wait_quiet();
    check_counters(-1, -1, "errors");
  endtask

  // ----------------------------------------------------------------------
  // Run ahb, registers and counters
  // ----------------------------------------------------------------------

  task automatic expect_status_clear(string what);
    bit [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      u_ahb.read_okay(REG_STATUS, value);
      if (value == 32'h0)
        return;
    end
    bench_fail($sformatf("STATUS still %08h %s", value, what));
  endtask

  task automatic run_ahb(ahb_transfer_t list [$], bit [31:0] expected [$], bit check [$], string what);
    bit [31:0] read_data [$];
    bit        errors [$];
    u_ahb.run(list, read_data, errors);
    foreach (list[position]) begin
      if (errors[position])
        bench_fail($sformatf("%s: transfer %0d ended with ERROR", what, position));
      if (check[position] && read_data[position] !== expected[position])
        bench_fail($sformatf("%s: transfer %0d at %03h read %08h, expected %08h", what, position,
                             list[position].address, read_data[position], expected[position]));
    end
  endtask

  // Back-to-back STATUS reads, with rst_core_n falling between the address
  // phase edges 2 and 3. Read n returns the value at address phase edge n.
  task automatic status_around_reset(int hold_edges, real pulse_ns);
    ahb_transfer_t list [$];
    bit [31:0]     read_data [$];
    bit            errors [$];
    int            first_set;
    int            first_clear;
    int            rise_edge;
    for (int number = 0; number < 16; number++)
      list.push_back(u_ahb.make(0, REG_STATUS, 32'h0));
    fork
      u_ahb.run(list, read_data, errors);
      begin
        repeat (4) @(posedge hclk);
        #1.85;
        core_reset_assert(0);
        if (pulse_ns > 0.0) begin
          #(pulse_ns);
        end else begin
          repeat (hold_edges) @(posedge hclk);
          #1.85;
        end
        core_reset_time = $realtime;
        rst_core_n = 1;
      end
    join
    first_set = -1;
    first_clear = -1;
    foreach (read_data[position]) begin
      if (read_data[position][0] && first_set < 0)
        first_set = position;
      if (!read_data[position][0] && first_set >= 0 && first_clear < 0)
        first_clear = position;
    end
    // rst_core_n changes 1.85 ns after an hclk edge, far from the edges on
    // both sides, so the flag takes the exact count of its synchronizer
    // chain. It rises at the 2nd edge after the fall and falls at the 4th
    // edge after the rise. A read sees a change of the edge after.
    rise_edge = pulse_ns > 0.0 ? 3 : 3 + hold_edges;
    if (first_set != 5)
      bench_fail($sformatf("STATUS.CORE_RESET first read 1 at address phase edge %0d, expected 5 (pulse %0.1f ns)",
                           first_set, pulse_ns));
    else if (first_clear != rise_edge + 4)
      bench_fail($sformatf("STATUS.CORE_RESET first read 0 again at edge %0d, expected %0d (pulse %0.1f ns)",
                           first_clear, rise_edge + 4, pulse_ns));
    cycles(20);
  endtask

  task automatic test_ahb();
    ahb_transfer_t list [$];
    bit [31:0]  expected [$];
    bit         check [$];
    bit [11:0]  registers [$];
    bit [31:0]  value;
    bit         error;
    line_addr_t lines [$];
    line_addr_t line;
    longint     reads_before;
    watchdog_cycles = 40000;
    quiet_neighbours();
    u_dram.latency_min = 6;
    u_dram.latency_max = 10;
    u_media.latency_min = 40;
    u_media.latency_max = 60;

    // values after reset
    u_ahb.expect_read(REG_ID, ID_VALUE, "ID");
    u_ahb.expect_read(REG_CTRL, 32'h3, "CTRL after reset");
    u_ahb.expect_read(REG_STATUS, 32'h0, "STATUS after reset");
    registers = '{REG_SNAP, REG_READS, REG_WRITES, REG_HITS, REG_MISSES, REG_RETRIES, REG_CORRECTED,
                  REG_UNCORRECTABLE, REG_MEDIA_ERRORS, REG_WRITEBACKS, REG_VICTIMS, REG_ERR_INFO, REG_ERR_INDEX,
                  12'h038, 12'h03C, 12'h048, 12'h100, 12'h800, 12'hFFC};
    foreach (registers[position])
      u_ahb.expect_read(registers[position], 32'h0, "register after reset");

    // address bits 1:0 and size are ignored
    u_ahb.expect_read(REG_ID | 12'h2, ID_VALUE, "ID at a byte address");
    list.delete();
    list.push_back(u_ahb.make(1, REG_CTRL | 12'h1, 32'h0));
    list[0].size = 3'b000;
    list.push_back(u_ahb.make(0, REG_CTRL, 32'h0));
    list[1].size = 3'b001;
    run_ahb(list, '{32'h0, 32'h0}, '{0, 1}, "byte-sized CTRL write");

    // read-only, write-only and unmapped addresses
    u_ahb.write_okay(REG_ID, 32'h0);
    u_ahb.write_okay(REG_READS, 32'h55);
    u_ahb.write_okay(12'h100, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_ID, ID_VALUE, "ID after a write");
    u_ahb.expect_read(REG_READS, 32'h0, "READS after a write");
    u_ahb.expect_read(12'h100, 32'h0, "unmapped register after a write");

    // CTRL bits
    u_ahb.write_okay(REG_CTRL, 32'hFFFF_FFFC);
    u_ahb.expect_read(REG_CTRL, 32'h0, "CTRL unused bits");
    u_ahb.write_okay(REG_CTRL, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_CTRL, 32'h3, "CTRL all bits");
    u_ahb.write_okay(REG_CTRL, 32'h1);
    u_ahb.expect_read(REG_CTRL, 32'h1, "CTRL COUNT_EN");
    u_ahb.write_okay(REG_CTRL, 32'h2);
    u_ahb.expect_read(REG_CTRL, 32'h2, "CTRL LOG_EN");
    u_ahb.write_okay(REG_CTRL, 32'h3);

    // IDLE and BUSY transfers take nothing
    list.delete();
    list.push_back(u_ahb.make(1, REG_CTRL, 32'h0));
    list[0].kind = 2'b00;
    list.push_back(u_ahb.make(1, REG_CTRL, 32'h0));
    list[1].kind = 2'b01;
    list.push_back(u_ahb.make(0, REG_CTRL, 32'h0));
    run_ahb(list, '{32'h0, 32'h0, 32'h3}, '{0, 0, 1}, "IDLE and BUSY");
    if (u_ahb.max_wait != 0)
      bench_fail("wait states outside a snapshot");

    // back-to-back transfers, NONSEQ and SEQ
    list.delete();
    list.push_back(u_ahb.make(0, REG_ID, 32'h0));
    list.push_back(u_ahb.make(1, REG_CTRL, 32'h1));
    list.push_back(u_ahb.make(0, REG_CTRL, 32'h0));
    list[2].kind = 2'b11;
    list.push_back(u_ahb.make(1, REG_CTRL, 32'h3));
    list[3].kind = 2'b11;
    list.push_back(u_ahb.make(0, REG_CTRL, 32'h0));
    list.push_back(u_ahb.make(0, REG_STATUS, 32'h0));
    list[5].kind = 2'b11;
    run_ahb(list, '{ID_VALUE, 32'h0, 32'h1, 32'h0, 32'h3, 32'h0}, '{1, 0, 1, 0, 1, 1}, "back-to-back transfers");

    // counters against the bench's own counts
    for (int number = 0; number < 8; number++) begin
      lines.push_back(line_at('h200 + number, 'h6000 + number));
      preload(lines[number], rng.line(), number % 2);
    end
    foreach (lines[position])
      read_now(lines[position]);
    for (int number = 0; number < 4; number++)
      random_write_now(lines[number]);
    for (int number = 0; number < 3; number++)
      read_now(line_at('h300, 'h6100 + number));
    for (int number = 0; number < 2; number++)
      random_write_now(line_at('h301, 'h6200 + number));
    read_now(line_at('h302, 'h6001));
    wait_quiet();
    check_counters(12, 6, "traffic");
    u_ahb.expect_read(REG_RETRIES, 32'h0, "RETRIES without contention");
    check_counters(12, 6, "second snapshot");

    // clearing snapshot
    snapshot(1);
    u_ahb.expect_read(REG_HITS, 32'd12, "HITS in a clearing snapshot");
    clear_counts();
    check_counters(0, 0, "after clearing");

    // SNAP with bit 0 clear does nothing
    read_now(lines[4]);
    read_now(lines[5]);
    wait_quiet();
    u_ahb.write_okay(REG_SNAP, 32'h2);
    if (u_ahb.last_wait != 1)
      bench_fail($sformatf("SNAP write without bit 0 took %0d wait states", u_ahb.last_wait));
    u_ahb.expect_read(REG_READS, 32'h0, "READS after SNAP without bit 0");
    check_counters(2, 0, "after SNAP without bit 0");

    // COUNT_EN = 0 stops the counters
    snapshot(1);
    u_ahb.write_okay(REG_CTRL, 32'h2);
    cycles(20);
    read_now(lines[6]);
    random_write_now(lines[7]);
    read_now(line_at('h303, 'h6300));
    wait_quiet();
    clear_counts();
    check_counters(0, 0, "with COUNT_EN = 0");
    u_ahb.write_okay(REG_CTRL, 32'h3);
    cycles(20);
    read_now(lines[6]);
    wait_quiet();
    check_counters(1, 0, "with COUNT_EN = 1 again");

    // a merge into every MSHR, with nothing retried
    snapshot(1);
    clear_counts();
    u_media.hold_new = 1;
    for (int number = 0; number < MSHR_COUNT; number++)
      read_line(line_at('h220, 'h6500 + number));
    wait_media_reads(u_media.lines_read + MSHR_COUNT);
    u_media.hold_new = 0;
    for (int round = 0; round < 3; round++)
      for (int number = 0; number < MSHR_COUNT; number++)
        read_line(line_at('h220, 'h6500 + number));
    cycles(200);
    u_media.release_all();
    wait_quiet();
    check_counters(0, 4 * MSHR_COUNT, "reads merged into every MSHR");
    u_ahb.expect_read(REG_RETRIES, 32'h0, "RETRIES with merges into every MSHR");

    // error log keeps the first error
    snapshot(1);
    clear_counts();
    line = line_at('h210, 'h6400);
    preload(line, rng.line(), 0);
    u_dram.flip('h6400, 1, 40);
    read_now(line);
    line = line_at('h211, 'h6401);
    preload(line, rng.line(), 0);
    u_dram.flip('h6401, 0, 5);
    u_dram.flip('h6401, 0, 6);
    scoreboard.set_line(line, flip_data(flip_data(scoreboard.current_data(line), 0, 5), 0, 6), POISON_YES, 0);
    read_now(line);
    wait_quiet();
    check_counters(2, 0, "error log");

    // LOG_EN = 0 keeps the log empty
    snapshot(1);
    clear_counts();
    u_ahb.write_okay(REG_CTRL, 32'h1);
    cycles(20);
    u_dram.log_enable = 0;
    line = line_at('h212, 'h6402);
    preload(line, rng.line(), 1);
    u_dram.flip('h6402, 0, 270);
    read_now(line);
    wait_quiet();
    check_counters(1, 0, "with LOG_EN = 0");
    u_ahb.write_okay(REG_CTRL, 32'h3);
    cycles(20);
    u_dram.log_enable = 1;

    // SNAP refused while clk_core is in reset
    read_now(lines[0]);
    wait_quiet();
    snapshot(0);
    reads_before = u_host.reads_accepted;
    @(posedge clk_core);
    #(core_period * 0.3);
    core_reset_assert(0);
    cycles(30);
    u_ahb.read_okay(REG_STATUS, value);
    if (value[0] !== 1'b1)
      bench_fail($sformatf("STATUS %08h while clk_core is in reset", value));
    u_ahb.write(REG_SNAP, 32'h3, error);
    if (!error)
      bench_fail("SNAP while clk_core is in reset did not end with ERROR");
    u_ahb.expect_read(REG_READS, 32'(reads_before), "READS kept after a refused snapshot");
    u_ahb.expect_read(REG_ID, ID_VALUE, "ID while clk_core is in reset");
    core_reset_release();
    cycles(10);
    expect_status_clear("after the reset of clk_core");
    check_counters(0, 0, "after the reset of clk_core");

    // STATUS.CORE_RESET against the edges of rst_core_n, long and short pulses
    status_around_reset(3, 0.0);
    status_around_reset(0, 0.6);
    check_counters(0, 0, "after a short reset of clk_core");

    // clk_core enters reset before the acknowledge
    read_now(lines[1]);
    read_now(lines[2]);
    wait_quiet();
    snapshot(0);
    reads_before = u_host.reads_accepted;
    fork
      u_ahb.write(REG_SNAP, 32'h3, error);
      begin
        @(posedge hclk);
        @(posedge hclk);
        @(posedge hclk);
        #0.3;
        core_reset_assert(0);
      end
    join
    if (!error)
      bench_fail("SNAP with clk_core entering reset did not end with ERROR");
    u_ahb.expect_read(REG_READS, 32'(reads_before), "READS kept after an interrupted snapshot");
    cycles(20);
    core_reset_release();
    cycles(10);
    expect_status_clear("after the second reset of clk_core");

    // hresetn returns the registers to their defaults, the counters go on
    read_now(lines[3]);
    read_now(lines[4]);
    wait_quiet();
    snapshot(0);
    u_ahb.write_okay(REG_CTRL, 32'h1);
    ahb_reset(3);
    @(posedge hclk);
    #0.5;
    ahb_reset_time = $realtime;
    hresetn = 1;
    u_ahb.expect_read(REG_CTRL, 32'h3, "CTRL after hresetn");
    u_ahb.expect_read(REG_READS, 32'h0, "READS after hresetn");
    u_ahb.expect_read(REG_ERR_INDEX, 32'h0, "ERR_INDEX after hresetn");
    ahb_reset(2);
    ahb_release_with_write(REG_CTRL, 32'h1);
    u_ahb.expect_read(REG_CTRL, 32'h1, "CTRL written in the first cycle after hresetn");
    u_ahb.write_okay(REG_CTRL, 32'h3);
    cycles(20);
    expect_status_clear("after hresetn");
    check_counters(2, 0, "counters kept through hresetn");

    // every register back to back
    list.delete();
    expected.delete();
    check.delete();
    list.push_back(u_ahb.make(0, REG_ID, 32'h0));
    expected.push_back(ID_VALUE);
    list.push_back(u_ahb.make(0, REG_CTRL, 32'h0));
    expected.push_back(32'h3);
    list.push_back(u_ahb.make(0, REG_READS, 32'h0));
    expected.push_back(32'(u_host.reads_accepted));
    list.push_back(u_ahb.make(0, REG_WRITES, 32'h0));
    expected.push_back(32'(u_host.writes_accepted));
    list.push_back(u_ahb.make(0, REG_HITS, 32'h0));
    expected.push_back(32'd2);
    list.push_back(u_ahb.make(0, REG_MISSES, 32'h0));
    expected.push_back(32'd0);
    list.push_back(u_ahb.make(0, REG_WRITEBACKS, 32'h0));
    expected.push_back(32'(u_dram.write_commands));
    list.push_back(u_ahb.make(0, REG_SNAP, 32'h0));
    expected.push_back(32'h0);
    list.push_back(u_ahb.make(0, 12'h03C, 32'h0));
    expected.push_back(32'h0);
    foreach (list[position])
      check.push_back(1);
    run_ahb(list, expected, check, "registers back to back");
  endtask

  // ----------------------------------------------------------------------
  // Run latency, fixed latencies without contention
  // ----------------------------------------------------------------------

  task automatic expect_hit(line_addr_t line);
    int count;
    count = response_latency_count;
    expect_hit_response = 1;
    read_now(line);
    wait_quiet();
    if (response_latency_count != count + 1)
      bench_fail($sformatf("read hit of %s not measured", line_name(line)));
  endtask

  task automatic test_latency();
    line_addr_t lines [$];
    watchdog_cycles = 20000;
    quiet_neighbours();
    u_dram.latency_min = 2;
    u_dram.latency_max = 2;
    u_media.latency_min = 20;
    u_media.latency_max = 30;
    for (int number = 0; number < 6; number++) begin
      lines.push_back(line_at('h400 + number, 'h7000 + number));
      preload(lines[number], rng.line(), number % 2);
    end
    wait_quiet();
    latency_check = 1;

    for (int round = 0; round < 2; round++) begin
      expect_hit(lines[0]);
      random_write_now(lines[1]);
      wait_quiet();
      expect_hit(lines[1]);
      read_now(line_at('h410 + round, 'h7100 + round));
      wait_quiet();
      random_write_now(line_at('h411 + round, 'h7200 + round));
      wait_quiet();
      expect_hit(line_at('h410 + round, 'h7100 + round));
      read_now(line_at('h412 + round, 'h7000 + 3));
      wait_quiet();
      expect_hit(lines[2]);
      write_now(lines[4], rng.line(), FULL_MASK);
      wait_quiet();
      u_dram.latency_min = 20;
      u_dram.latency_max = 20;
    end

    latency_check = 0;
    $display("FIGURE lookup_latency_cycles %0d", lookup_latency_max);
    $display("FIGURE hit_response_latency_cycles %0d", response_latency_max);
  endtask

  // ----------------------------------------------------------------------
  // Run stress, random requests and back-pressure
  // ----------------------------------------------------------------------

  // counts of the clearing snapshots taken so far
  longint unsigned snapshot_sums [12];

  task automatic check_counts_during_traffic();
    longint unsigned reads_before;
    longint unsigned writes_before;
    bit [31:0]       value;
    reads_before = u_host.reads_accepted;
    writes_before = u_host.writes_accepted;
    snapshot(0);
    u_ahb.read_okay(REG_READS, value);
    if (value + snapshot_sums[0] + 4 < reads_before || value + snapshot_sums[0] > u_host.reads_accepted)
      bench_fail($sformatf("READS %0d after %0d cleared, outside %0d..%0d", value, snapshot_sums[0], reads_before,
                           u_host.reads_accepted));
    u_ahb.read_okay(REG_WRITES, value);
    if (value + snapshot_sums[1] + 4 < writes_before || value + snapshot_sums[1] > u_host.writes_accepted)
      bench_fail($sformatf("WRITES %0d after %0d cleared, outside %0d..%0d", value, snapshot_sums[1], writes_before,
                           u_host.writes_accepted));
  endtask

  task automatic add_clearing_snapshot();
    bit [31:0]  value;
    bit [11:0]  registers [$];
    snapshot(1);
    registers = '{REG_READS, REG_WRITES, REG_HITS, REG_MISSES, REG_RETRIES, REG_CORRECTED, REG_UNCORRECTABLE,
                  REG_MEDIA_ERRORS, REG_WRITEBACKS, REG_VICTIMS};
    foreach (registers[position]) begin
      u_ahb.read_okay(registers[position], value);
      snapshot_sums[position] += value;
    end
  endtask

  task automatic test_stress();
    line_addr_t lines [$];
    longint unsigned totals [$];
    longint unsigned observed [$];
    string           names [$];
    watchdog_cycles = 0;
    progress_check = 1;
    quiet_neighbours();
    // seven indices, one MSHR each at most
    other_mshrs = 6;
    foreach (snapshot_sums[position])
      snapshot_sums[position] = 0;
    add_lines(lines, 'h8000 + rng.range(0, 255) * 64, 6, 3, 'h011, 3);
    add_lines(lines, 'h8400, 1, 1, 'h061, 5);
    for (int index = 0; index < 6; index++)
      if (rng.chance(70))
        preload_random(lines[3 * index + rng.range(0, 2)], 50);
    for (int chunk = 0; chunk < 4; chunk++) begin
      busy_neighbours();
      u_dram.clear_service();
      u_media.clear_service();
      u_host.clear_service();
      u_dram.flip_percent = 2;
      u_media.in_order = chunk == 2;
      random_requests(lines, 300, rng.range(35, 65));
      cycles(rng.range(200, 600));
      check_counts_during_traffic();
      add_clearing_snapshot();
      wait_responses();
    end
    read_back(lines);

    // no event lost by the clearing snapshots
    wait_quiet();
    add_clearing_snapshot();
    totals = '{u_host.reads_accepted, u_host.writes_accepted, u_host.reads_accepted + u_host.writes_accepted,
               u_dram.corrected_beats, u_dram.uncorrectable_beats, u_media.media_errors, u_dram.write_commands,
               u_media.victims};
    names = '{"READS", "WRITES", "HITS + MISSES", "CORRECTED", "UNCORRECTABLE", "MEDIA_ERRORS", "WRITEBACKS",
              "VICTIMS"};
    observed = '{snapshot_sums[0], snapshot_sums[1], snapshot_sums[2] + snapshot_sums[3], snapshot_sums[5],
                 snapshot_sums[6], snapshot_sums[7], snapshot_sums[8], snapshot_sums[9]};
    foreach (totals[position])
      if (observed[position] != totals[position])
        bench_fail($sformatf("%s over the clearing snapshots is %0d, the bench counted %0d", names[position],
                             observed[position], totals[position]));
    $display("FIGURE retries %0d", snapshot_sums[4]);
    $display("FIGURE wait_bound_used_percent %0d", progress_worst);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stress";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed, 7);
    scoreboard = new();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, core_period);

    // power-up
    cycles(8);
    @(posedge hclk);
    #0.5;
    ahb_reset_time = $realtime;
    hresetn = 1;
    #(core_period * 0.45);
    core_reset_time = $realtime;
    rst_core_n = 1;
    cycles(4);

    case (test_name)
      "workload":    test_workload();
      "same_line":   test_same_line();
      "retry_order": test_retry_order();
      "miss_storm":  test_miss_storm();
      "resets":      test_resets();
      "errors":      test_errors();
      "ahb":         test_ahb();
      "latency":     test_latency();
      "stress":      test_stress();
      default:       bench_fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    if (scoreboard.pending() != 0)
      bench_fail($sformatf("%0d requests never answered", scoreboard.pending()));
    $display("requests %0d, reads answered %0d, writes completed %0d, poisoned %0d",
             u_host.requests_accepted, scoreboard.reads_answered, scoreboard.writes_completed,
             scoreboard.poisoned_responses);
    $display("DRAM lines read %0d written %0d, media lines read %0d written %0d, longest wait %0d cycles",
             u_dram.lines_read, u_dram.lines_written, u_media.lines_read, u_media.lines_written, longest_wait);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
