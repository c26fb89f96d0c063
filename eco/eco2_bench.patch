--- a/tb/dcc_ref_model.sv
+++ b/tb/dcc_ref_model.sv
@@ -114,6 +114,7 @@
     longint unsigned started;
     longint unsigned order;
     int              other_tags;
+    int              writes_ahead;
   } request_t;
 
   // ----------------------------------------------------------------------
@@ -221,6 +222,16 @@
       return count;
     endfunction
 
+    // outstanding writes of the line's index, of any tag
+    function int write_count(line_addr_t line);
+      int count;
+      count = 0;
+      foreach (outstanding[id])
+        if (outstanding[id].write && line_index(outstanding[id].line) == line_index(line))
+          count++;
+      return count;
+    endfunction
+
     function bit id_busy(bit [15:0] id);
       return outstanding.exists(id);
     endfunction
@@ -249,6 +260,7 @@
       request.started = cycle;
       request.order = order_count++;
       request.other_tags = other_tag_count(line);
+      request.writes_ahead = write_count(line);
       if (unknown_lines.exists(line_index(line))) begin
         request.expected_data = unknown_lines[line_index(line)];
         request.expected_poison = POISON_YES;
@@ -279,6 +291,7 @@
       request.started = beat0_cycle;
       request.order = order_count++;
       request.other_tags = other_tag_count(line);
+      request.writes_ahead = write_count(line) + 1;
       if (unknown_lines.exists(line_index(line))) begin
         request.expected_poison = POISON_YES;
         request.version_number = -1;
--- a/tb/dcc_tb.sv
+++ b/tb/dcc_tb.sv
@@ -25,6 +25,8 @@
   real          core_period;
   real          core_reset_time;
   real          ahb_reset_time;
+  real          hclk_phase;
+  real          hclk_stretch;
   longint       cycle;
 
   localparam real HCLK_PERIOD  = 5.0;
@@ -38,15 +40,22 @@
     forever #(core_period / 2.0) clk_core = !clk_core;
   end
 
-  // hclk edges never meet clk_core edges
+  // hclk edges never meet clk_core edges. A stretch set by a test lengthens
+  // one low phase, which moves every later edge against clk_core.
   initial begin
+    real stretch;
     hclk = 0;
+    hclk_phase = HCLK_PHASE;
+    hclk_stretch = 0.0;
     #(HCLK_PHASE);
     forever begin
       hclk = 1;
       #(HCLK_PERIOD / 2.0);
       hclk = 0;
-      #(HCLK_PERIOD / 2.0);
+      stretch = hclk_stretch;
+      hclk_stretch = 0.0;
+      #(HCLK_PERIOD / 2.0 + stretch);
+      hclk_phase = hclk_phase + stretch;
     end
   end
 
@@ -304,8 +313,12 @@
       bench_fail($sformatf("ready/valid outputs %08b during reset of clk_core (%s)", handshake_outputs, when));
   endfunction
 
+  // A pulse shorter than a cycle can fall between two edges, so the count
+  // of edges since the release starts again here.
   always @(negedge rst_core_n) begin
     no_request_since_reset = 1;
+    edges_since_release = 0;
+    host_req_in_write = 0;
     #0.01;
     if (rst_core_n === 1'b0)
       check_reset_outputs("at assertion");
@@ -365,7 +378,7 @@
   end
 
   always @(ahb_hreadyout or ahb_hrdata or ahb_hresp) begin
-    if (hresetn === 1'b1 && $realtime - ahb_reset_time > 0.001 && !at_edge(HCLK_PERIOD, HCLK_PHASE))
+    if (hresetn === 1'b1 && $realtime - ahb_reset_time > 0.001 && !at_edge(HCLK_PERIOD, hclk_phase))
       bench_fail($sformatf("hclk output changed between edges at %0.3f ns", $realtime));
   end
 
@@ -536,9 +549,16 @@
   // register holds another chain, at most 4 passes of the run's chain end
   // at the limit, each costing R + 15. A parked chain can be set aside again
   // after each decision, so every slot ahead counts for up to 18 decisions.
+  // A lookup read waits for the command on dram_cmd and one write (its read
+  // turn), and may first wait for a write-back of its index, which is
+  // accepted behind at most the command, the other line and a read after
+  // each. An install can have five commands ahead of it. Each write of the
+  // index up to the request can meet one retry for a write-back line and
+  // then 64 turns of up to two rounds each, 129 rounds in all.
   // R, L and H are the longest DRAM, media and host response services so
   // far.
   localparam longint STEP_CYCLES   = 14;
+  localparam longint WRITEBACK_ROUNDS = 129;
   localparam longint SERVE_CYCLES  = 4 * (34 + 2) + 8 + 4;
   localparam longint LIMIT_ENDS    = 4;
   localparam longint PARKED_PASSES = 18;
@@ -565,8 +585,21 @@
     media = longint'(u_media.service(cycle));
     host = longint'(u_host.service(cycle));
     ahead = longint'(SLOTS - 1);
-    return 2 * dram + media + longint'(other_mshrs + 1) * (dram + media + 20 * host + SERVE_CYCLES) +
-           ahead * PARKED_PASSES * (3 + 3 * host) + LIMIT_ENDS * (dram + 15) + STEP_CYCLES;
+    return 2 * lookup_cycles(dram) + media + longint'(other_mshrs + 1) * (6 * dram + media + 20 * host + SERVE_CYCLES) +
+           ahead * PARKED_PASSES * (3 + 3 * host) + LIMIT_ENDS * (lookup_cycles(dram) + 15) + STEP_CYCLES;
+  endfunction
+
+  function automatic longint lookup_cycles(longint dram);
+    return (3 * dram + 2) + (5 * dram + 2);
+  endfunction
+
+  // One round of a wait for a write-back line
+  function automatic longint writeback_round();
+    longint dram;
+    longint host;
+    dram = longint'(u_dram.service(cycle));
+    host = longint'(u_host.service(cycle));
+    return (3 * dram + 2) + 2 * (5 * dram + 2) + longint'(SLOTS - 1) * PARKED_PASSES * (3 + 3 * host);
   endfunction
 
   always @(posedge clk_core) begin
@@ -574,12 +607,15 @@
       last_progress = cycle;
     end else if (scoreboard != null) begin
       longint run;
+      longint round;
       run = run_bound();
+      round = writeback_round();
       foreach (scoreboard.outstanding[id]) begin
         longint waited;
         longint bound;
         waited = cycle - longint'(scoreboard.outstanding[id].started);
-        bound = longint'(2 * scoreboard.outstanding[id].other_tags + 1) * run;
+        bound = longint'(2 * scoreboard.outstanding[id].other_tags + 1) * run +
+                WRITEBACK_ROUNDS * longint'(scoreboard.outstanding[id].writes_ahead) * round;
         if (waited * 100 / bound > progress_worst)
           progress_worst = waited * 100 / bound;
         if (waited > bound)
@@ -3901,6 +3937,125 @@
     cycles(20);
   endtask
 
+  // ----------------------------------------------------------------------
+  // Short resets of clk_core across a snapshot
+  // ----------------------------------------------------------------------
+
+  localparam int  SWEEP_READS = 20;
+  localparam real SWEEP_STEP  = 0.1;
+
+  // snapshot words due after the last SNAP write
+  bit [31:0] held_reads;
+  bit [31:0] held_hits;
+  bit [31:0] held_misses;
+  string     held_after;
+
+  // One hclk low phase is longer by delay, which moves every later edge
+  task automatic move_hclk(real delay);
+    @(posedge hclk);
+    hclk_stretch = delay;
+    @(posedge hclk);
+  endtask
+
+  // time from a rising clk_core edge to the next rising hclk edge
+  function automatic real hclk_offset();
+    real offset;
+    offset = hclk_phase - core_period / 2.0;
+    return offset - core_period * $floor(offset / core_period);
+  endfunction
+
+  task automatic check_held();
+    ahb_transfer_t list [$];
+    bit [31:0]     read_data [$];
+    bit            errors [$];
+    list.push_back(u_ahb.make(0, REG_READS, 32'h0));
+    list.push_back(u_ahb.make(0, REG_HITS, 32'h0));
+    list.push_back(u_ahb.make(0, REG_MISSES, 32'h0));
+    foreach (list[position])
+      list[position].okay = 1;
+    u_ahb.run(list, read_data, errors);
+    if (read_data[0] != held_reads || read_data[1] != held_hits || read_data[2] != held_misses)
+      bench_fail($sformatf("%s: READS %0d HITS %0d MISSES %0d, expected %0d %0d %0d", held_after, read_data[0],
+                           read_data[1], read_data[2], held_reads, held_hits, held_misses));
+  endtask
+
+  // The SNAP write is queued 1 ns after an hclk edge, so its address phase
+  // ends at the second edge after, and rst_core_n falls fall_ns from that
+  // edge. The words of the previous SNAP write are checked while the reads
+  // run. The count of reads differs from the one held, so that a refused
+  // snapshot that loads new words shows.
+  task automatic snapshot_pulse(line_addr_t lines [$], real fall_ns, real width_ns, output bit error);
+    int    reads;
+    string outcome;
+    reads = held_reads == SWEEP_READS ? SWEEP_READS - 1 : SWEEP_READS;
+    for (int number = 0; number < reads; number++)
+      read_line(lines[number % lines.size()]);
+    check_held();
+    wait_responses();
+
+    @(posedge hclk);
+    #1.0;
+    fork
+      u_ahb.write(REG_SNAP, 32'h1, error);
+      begin
+        #(2.0 * HCLK_PERIOD - 1.0 + fall_ns);
+        core_reset_time = $realtime;
+        rst_core_n = 0;
+        #(width_ns);
+        core_reset_time = $realtime;
+        rst_core_n = 1;
+      end
+    join
+    if (scoreboard.pending() != 0)
+      bench_fail($sformatf("%0d requests outstanding at a reset during a snapshot", scoreboard.pending()));
+    clear_counts();
+
+    if (error) begin
+      outcome = "ERROR";
+    end else begin
+      outcome = "OKAY";
+      held_reads = 32'(reads);
+      held_hits = 32'(reads);
+      held_misses = 32'h0;
+    end
+    held_after = $sformatf("SNAP ended with %s, reset of %0.2f ns falling %0.2f ns after the address phase, hclk %0.2f ns after clk_core",
+                           outcome, width_ns, fall_ns, hclk_offset());
+  endtask
+
+  // Falls from 1 ns before the address phase to one hclk period after the
+  // data phase of a SNAP write without reset, which copies zeros. Pulse
+  // edges lie 50 ps off the 100 ps grid of both clocks, so that no edge of
+  // rst_core_n meets a clock edge.
+  task automatic snapshot_sweep(line_addr_t lines [$], real width_ns, inout int points);
+    real last_ns;
+    int  errors;
+    int  count;
+    bit  error;
+    snapshot(1);
+    clear_counts();
+    snapshot(0);
+    last_ns = real'(u_ahb.last_wait + 2) * HCLK_PERIOD;
+    held_reads = 32'h0;
+    held_hits = 32'h0;
+    held_misses = 32'h0;
+    held_after = "SNAP without reset";
+    errors = 0;
+    count = 0;
+    for (real fall_ns = -HCLK_PERIOD - 1.0 + SWEEP_STEP / 2.0; fall_ns < last_ns; fall_ns += SWEEP_STEP) begin
+      snapshot_pulse(lines, fall_ns, width_ns, error);
+      if (error)
+        errors++;
+      count++;
+    end
+    check_held();
+    $display("snapshot with a reset of %0.1f ns, hclk %0.1f ns after clk_core: %0d falls, %0d ERROR, %0d OKAY",
+             width_ns, hclk_offset(), count, errors, count - errors);
+    if (errors == 0 || errors == count)
+      bench_fail($sformatf("snapshot sweep with a reset of %0.1f ns saw %0d ERROR in %0d falls", width_ns, errors,
+                           count));
+    points += count;
+  endtask
+
   task automatic test_ahb();
     ahb_transfer_t list [$];
     bit [31:0]  expected [$];
@@ -3911,7 +4066,10 @@
     line_addr_t lines [$];
     line_addr_t line;
     longint     reads_before;
-    watchdog_cycles = 40000;
+    real        shifts [6];
+    real        widths [6];
+    int         points;
+    watchdog_cycles = 300000;
     quiet_neighbours();
     u_dram.latency_min = 6;
     u_dram.latency_max = 10;
@@ -4178,6 +4336,26 @@
     foreach (list[position])
       check.push_back(1);
     run_ahb(list, expected, check, "registers back to back");
+
+    // Short resets of clk_core across a snapshot, with hclk 0.8, 0.1 and
+    // 0.4 ns after clk_core. Pulses of 100 ps run at every phase and
+    // longer ones at one phase each.
+    lines.delete();
+    for (int number = 0; number < 4; number++) begin
+      lines.push_back(line_at('h230 + number, 'h6600 + number));
+      preload(lines[number], rng.line(), 0);
+    end
+    u_host.resume_delay = 0;
+    points = 0;
+    shifts = '{0.0, 0.0, 0.3, 0.0, 0.3, 0.0};
+    widths = '{0.1, 0.3, 0.1, 0.6, 0.1, 0.9};
+    foreach (widths[sweep]) begin
+      if (shifts[sweep] > 0.0)
+        move_hclk(shifts[sweep]);
+      snapshot_sweep(lines, widths[sweep], points);
+    end
+    move_hclk(0.4);
+    $display("FIGURE snapshot_reset_points %0d", points);
   endtask
 
   // ----------------------------------------------------------------------
@@ -4234,6 +4412,179 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Requests among write streams on a slow dram_cmd
+  // ----------------------------------------------------------------------
+
+  // One command in 8 cycles matches the write-backs of a stream of
+  // full-line writes to one line, one for every 4 decisions 2 cycles apart.
+  localparam int STREAM_PERIOD     = 8;
+  localparam int STREAM_ROUND_TRIP = 20;
+  localparam int STREAM_WRITES     = 6000;
+  localparam int READ_AFTER_WRITES = 1100;
+  localparam int LONE_REQUESTS     = 5000;
+  localparam int LONE_TAIL         = 2500;
+
+  // Requests to the watched line, from beat 0 on host_req to the last
+  // beat of their response
+  bit              watch;
+  line_addr_t      watched_line;
+  longint unsigned watch_started [bit [15:0]];
+  longint unsigned watch_answered [$];
+  longint          watch_wait_max;
+
+  initial begin
+    watch = 0;
+    watched_line = '0;
+    watch_wait_max = 0;
+  end
+
+  always @(posedge clk_core) begin
+    if (rst_core_n !== 1'b1 || !watch) begin
+      watch_started.delete();
+    end else begin
+      if (host_req_valid && host_req_ready === 1'b1 && !host_req_in_write && host_req_addr[45:6] == watched_line)
+        watch_started[host_req_id] = cycle;
+      if (host_rsp_valid === 1'b1 && host_rsp_ready && host_rsp_last && watch_started.exists(host_rsp_id)) begin
+        if (cycle - longint'(watch_started[host_rsp_id]) > watch_wait_max)
+          watch_wait_max = cycle - longint'(watch_started[host_rsp_id]);
+        watch_answered.push_back(cycle);
+        watch_started.delete(host_rsp_id);
+      end
+    end
+  end
+
+  // dram_cmd takes one command in every period cycles, and the
+  // forward-progress bound counts the services from here
+  function automatic void stream_start(int period, line_addr_t line, int other_indices);
+    quiet_neighbours();
+    u_dram.latency_min = STREAM_ROUND_TRIP;
+    u_dram.latency_max = STREAM_ROUND_TRIP;
+    u_dram.block_period = period;
+    u_dram.block_length = period - 1;
+    u_dram.clear_service();
+    u_media.clear_service();
+    u_host.clear_service();
+    progress_check = 1;
+    progress_worst = 0;
+    other_mshrs = other_indices;
+    watched_line = line;
+    watch_answered.delete();
+    watch_wait_max = 0;
+    watch = 1;
+  endfunction
+
+  // Each watched request must be answered before the host has the stream's
+  // last request taken.
+  task automatic stream_end(string name, int sent);
+    longint unsigned last_taken;
+    while (!u_host.idle())
+      next_cycle();
+    last_taken = u_host.last_accept_cycle;
+    wait_responses();
+    watch = 0;
+    if (watch_answered.size() != sent)
+      bench_fail($sformatf("%s: %0d of %0d requests to %s timed", name, watch_answered.size(), sent,
+                           line_name(watched_line)));
+    foreach (watch_answered[position])
+      if (watch_answered[position] >= last_taken)
+        bench_fail($sformatf("%s: request to %s answered at %0d, after the stream's last request taken at %0d",
+                             name, line_name(watched_line), watch_answered[position], last_taken));
+  endtask
+
+  // Full-line writes to the stream lines in turn, back to back, with one
+  // read of another index after the first READ_AFTER_WRITES
+  task automatic read_among_writes(string name, line_addr_t stream [$], line_addr_t line);
+    stream_start(STREAM_PERIOD, line, stream.size());
+    for (int number = 0; number < STREAM_WRITES; number++) begin
+      write_line(stream[number % stream.size()], rng.line(), FULL_MASK);
+      if (number == READ_AFTER_WRITES - 1)
+        read_line(line);
+    end
+    stream_end(name, 1);
+    $display("FIGURE %s_wait_cycles %0d", name, watch_wait_max);
+    $display("FIGURE %s_wait_bound_used_percent %0d", name, progress_worst);
+  endtask
+
+  // Groups of 1 to 16 full-line writes to the two stream lines in turn,
+  // with a full-line write to a third line every 400 to 500 requests. The
+  // last LONE_TAIL requests hold none, so that every lone write has a long
+  // rest of the stream to be answered in.
+  task automatic lone_writes(line_addr_t stream [$], line_addr_t line, int period, inout longint wait_max,
+                             inout longint bound_used);
+    int turn;
+    int group;
+    int next_lone;
+    int sent;
+    stream_start(period, line, stream.size());
+    turn = 0;
+    group = rng.range(1, 16);
+    next_lone = rng.range(400, 500);
+    sent = 0;
+    for (int number = 0; number < LONE_REQUESTS; number++) begin
+      if (number == next_lone) begin
+        write_line(line, rng.line(), FULL_MASK);
+        sent++;
+        next_lone = number + rng.range(400, 500);
+        if (next_lone >= LONE_REQUESTS - LONE_TAIL)
+          next_lone = -1;
+      end else begin
+        write_line(stream[turn], rng.line(), FULL_MASK);
+        group--;
+        if (group == 0) begin
+          turn = 1 - turn;
+          group = rng.range(1, 16);
+        end
+      end
+    end
+    stream_end($sformatf("lone writes at one command in %0d", period), sent);
+    $display("lone writes at one command in %0d cycles: %0d sent, longest wait %0d cycles, stream at %0d%% of the bound",
+             period, sent, watch_wait_max, progress_worst);
+    if (watch_wait_max > wait_max)
+      wait_max = watch_wait_max;
+    if (progress_worst > bound_used)
+      bound_used = progress_worst;
+  endtask
+
+  localparam int BLOCK_PERIOD        = 32;
+  localparam int BURST_LONE_REQUESTS = 2000;
+  localparam int BURST_LONE_TAIL     = 1000;
+
+  // Full-line writes to one line back to back, with a full-line write to a
+  // second line every 100 to 150 requests, while dram_cmd is blocked for
+  // part of every 32 cycles. Each lone write parks the stream's chain, whose
+  // line then waits for dram_cmd while the other line is free. Without its
+  // turn the lone write needs both lines free, so it is retried at every try
+  // and the resumed stream takes the lines.
+  task automatic lone_writes_in_bursts(line_addr_t stream, line_addr_t line, int blocked, inout longint wait_max,
+                                       inout longint bound_used);
+    int next_lone;
+    int sent;
+    stream_start(BLOCK_PERIOD, line, 1);
+    u_dram.block_length = blocked;
+    next_lone = rng.range(100, 150);
+    sent = 0;
+    for (int number = 0; number < BURST_LONE_REQUESTS; number++) begin
+      if (number == next_lone) begin
+        write_line(line, rng.line(), FULL_MASK);
+        sent++;
+        next_lone = number + rng.range(100, 150);
+        if (next_lone >= BURST_LONE_REQUESTS - BURST_LONE_TAIL)
+          next_lone = -1;
+      end else begin
+        write_line(stream, rng.line(), FULL_MASK);
+      end
+    end
+    stream_end($sformatf("lone writes beside a stream with dram_cmd blocked %0d cycles in %0d", blocked, BLOCK_PERIOD),
+               sent);
+    $display("lone writes beside a stream with dram_cmd blocked %0d cycles in %0d: %0d sent, longest wait %0d cycles",
+             blocked, BLOCK_PERIOD, sent, watch_wait_max);
+    if (watch_wait_max > wait_max)
+      wait_max = watch_wait_max;
+    if (progress_worst > bound_used)
+      bound_used = progress_worst;
+  endtask
+
+  // ----------------------------------------------------------------------
   // Run stress, random requests and back-pressure
   // ----------------------------------------------------------------------
 
@@ -4274,6 +4625,11 @@
     longint unsigned totals [$];
     longint unsigned observed [$];
     string           names [$];
+    line_addr_t      stream_lines [$];
+    int              periods [5];
+    int              blocks [3];
+    longint          wait_max;
+    longint          bound_used;
     watchdog_cycles = 0;
     progress_check = 1;
     quiet_neighbours();
@@ -4317,6 +4673,32 @@
                              observed[position], totals[position]));
     $display("FIGURE retries %0d", snapshot_sums[4]);
     $display("FIGURE wait_bound_used_percent %0d", progress_worst);
+
+    // a read and lone writes among write streams on a slow dram_cmd
+    stream_lines = '{line_at('h0F1, 'hC800), line_at('h0F2, 'hC840), line_at('h0F3, 'hC880), line_at('h0F4, 'hC8C0)};
+    preload(stream_lines[0], rng.line(), 1);
+    preload(stream_lines[1], rng.line(), 1);
+    preload(stream_lines[2], rng.line(), 0);
+    preload(stream_lines[3], rng.line(), 1);
+    read_among_writes("read_among_writes", stream_lines[0:0], stream_lines[2]);
+    read_among_writes("read_among_two_streams", stream_lines[0:1], stream_lines[2]);
+    wait_max = 0;
+    bound_used = 0;
+    periods = '{4, 8, 9, 14, 16};
+    foreach (periods[position])
+      lone_writes(stream_lines[0:1], stream_lines[3], periods[position], wait_max, bound_used);
+    $display("FIGURE lone_write_wait_cycles %0d", wait_max);
+    $display("FIGURE lone_write_wait_bound_used_percent %0d", bound_used);
+
+    // lone writes beside one stream with dram_cmd in bursts
+    blocks = '{16, 20, 24};
+    wait_max = 0;
+    bound_used = 0;
+    foreach (blocks[position])
+      lone_writes_in_bursts(stream_lines[0], stream_lines[3], blocks[position], wait_max, bound_used);
+    $display("FIGURE burst_lone_write_wait_cycles %0d", wait_max);
+    $display("FIGURE burst_lone_write_wait_bound_used_percent %0d", bound_used);
+    read_back(stream_lines);
   endtask
 
   // ----------------------------------------------------------------------
