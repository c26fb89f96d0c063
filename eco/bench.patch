--- a/tb/dcc_tb.sv
+++ b/tb/dcc_tb.sv
@@ -1887,6 +1887,185 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Hit streams to one line with every port ready
+  // ----------------------------------------------------------------------
+
+  localparam int HIT_ROUND_TRIP = 40;
+
+  // Both bounds of the long pass and the forward-progress bound stay armed
+  // for the whole run, so every read of another index and every write of
+  // the stream is timed.
+  function automatic void hit_stream_start(line_addr_t line);
+    quiet_neighbours();
+    u_dram.latency_min = HIT_ROUND_TRIP;
+    u_dram.latency_max = HIT_ROUND_TRIP;
+    u_dram.clear_service();
+    u_media.clear_service();
+    u_host.clear_service();
+    progress_check = 1;
+    other_mshrs = 0;
+    stream_line = line;
+    write_limit = stream_write_cycles(HIT_ROUND_TRIP);
+    line_wait_max = 0;
+    write_wait_max = 0;
+    completion_wait_max = 0;
+    line_waits = 0;
+    writes_timed = 0;
+    pass_check = 1;
+    time_writes = 1;
+    u_host.pace = 2;
+  endfunction
+
+  task automatic hit_stream_drain();
+    while (!u_host.idle() || timed_writes.size() > 0)
+      next_cycle();
+    wait_responses();
+    u_host.record = 0;
+  endtask
+
+  function automatic void hit_stream_end(string name);
+    time_writes = 0;
+    pass_check = 0;
+    u_host.pace = 0;
+    if (u_dram.service(cycle) != HIT_ROUND_TRIP)
+      bench_fail($sformatf("%s saw a DRAM round trip of %0d cycles, not %0d", name, u_dram.service(cycle),
+                           HIT_ROUND_TRIP));
+    if (writes_timed == 0)
+      bench_fail($sformatf("%s timed no write of the stream", name));
+    $display("FIGURE %s_round_trip_cycles %0d", name, u_dram.service(cycle));
+    $display("FIGURE %s_write_wait_cycles %0d", name, write_wait_max);
+    $display("FIGURE %s_completion_wait_cycles %0d", name, completion_wait_max);
+    $display("FIGURE %s_wait_bound_used_percent %0d", name, progress_worst);
+  endfunction
+
+  // ----------------------------------------------------------------------
+  // Run other_index, reads of other indices in a stream to one line
+  // ----------------------------------------------------------------------
+
+  // One read hit of another index at every spacing-th request. The stream
+  // holds one write hit in every 32 of its own requests.
+  task automatic other_index_rate(line_addr_t line, line_addr_t others [$], int spacing, int count,
+                                  inout int other_reads, output real gbps);
+    int  stream_requests;
+    real start_ns;
+    real end_ns;
+    stream_requests = 0;
+    start_record();
+    for (int number = 0; number < count; number++)
+      if (number % spacing == spacing - 1) begin
+        read_line(others[other_reads % others.size()]);
+        other_reads++;
+      end else begin
+        if (stream_requests % 32 == 31)
+          random_write(line);
+        else
+          read_line(line);
+        stream_requests++;
+      end
+    hit_stream_drain();
+    gbps = stream_gbps(count / 5, count / 10, start_ns, end_ns);
+  endtask
+
+  task automatic test_other_index();
+    line_addr_t line;
+    line_addr_t others [$];
+    int         spacings [3];
+    int         other_reads;
+    real        gbps;
+    real        lowest;
+    watchdog_cycles = 30000;
+    line = line_at('h2B2, 'h2500);
+    for (int number = 0; number < 8; number++) begin
+      others.push_back(line_at('h2B8 + number, line_index(line) + 'h40 + number * 3));
+      preload(others[number], rng.line(), number % 2);
+    end
+    preload(line, rng.line(), 1);
+    wait_quiet();
+
+    // each rate over whole periods of its pattern, about 1,560 requests
+    hit_stream_start(line);
+    spacings = '{9, 16, 65};
+    other_reads = 0;
+    lowest = 0.0;
+    foreach (spacings[position]) begin
+      other_index_rate(line, others, spacings[position], spacings[position] * (1560 / spacings[position]),
+                       other_reads, gbps);
+      $display("FIGURE other_index_%0d_gbps %0.2f", spacings[position], gbps);
+      if (position == 0 || gbps < lowest)
+        lowest = gbps;
+    end
+    $display("FIGURE other_index_gbps %0.2f", lowest);
+    $display("FIGURE other_index_other_wait_cycles %0d", line_wait_max);
+    hit_stream_end("other_index");
+    if (line_waits != other_reads)
+      bench_fail($sformatf("other_index timed %0d of %0d reads of other indices", line_waits, other_reads));
+
+    others.push_back(line);
+    read_back(others);
+  endtask
+
+  // ----------------------------------------------------------------------
+  // Run write_burst, 16 write hits then 34 read hits of one line
+  // ----------------------------------------------------------------------
+
+  localparam int BURST_WRITES = 16;
+  localparam int BURST_READS  = 34;
+  localparam int BURST_GROUPS = 40;
+  localparam int BURST_STEADY = 12;
+
+  task automatic test_write_burst();
+    line_addr_t      line;
+    longint unsigned group_start [$];
+    longint unsigned group_cycles;
+    longint unsigned shortest;
+    longint unsigned longest;
+    int              group_size;
+    real             gbps;
+    real             start_ns;
+    real             end_ns;
+    watchdog_cycles = 12000;
+    line = line_at('h2B4, 'h2600);
+    preload(line, rng.line(), 1);
+    wait_quiet();
+
+    hit_stream_start(line);
+    start_record();
+    for (int group = 0; group < BURST_GROUPS; group++) begin
+      for (int number = 0; number < BURST_WRITES; number++)
+        random_write(line);
+      for (int number = 0; number < BURST_READS; number++)
+        read_line(line);
+    end
+    hit_stream_drain();
+
+    // The host is held back only once the slots are full, after about 10
+    // groups, so the first BURST_STEADY groups are left out. A group runs
+    // from its first request taken to the next group's.
+    group_size = BURST_WRITES + BURST_READS;
+    for (int group = BURST_STEADY; group < BURST_GROUPS; group++)
+      group_start.push_back(u_host.accept_cycles[group * group_size]);
+    shortest = group_start[1] - group_start[0];
+    longest = shortest;
+    for (int position = 1; position < group_start.size(); position++) begin
+      group_cycles = group_start[position] - group_start[position - 1];
+      if (group_cycles < shortest)
+        shortest = group_cycles;
+      if (group_cycles > longest)
+        longest = group_cycles;
+    end
+    group_cycles = (group_start[group_start.size() - 1] - group_start[0]) / longint'(group_start.size() - 1);
+    gbps = stream_gbps(BURST_STEADY * group_size, group_size, start_ns, end_ns);
+    $display("FIGURE write_burst_gbps %0.2f", gbps);
+    $display("FIGURE write_burst_group_cycles %0d", group_cycles);
+    $display("FIGURE write_burst_group_cycles_min %0d", shortest);
+    $display("FIGURE write_burst_group_cycles_max %0d", longest);
+    hit_stream_end("write_burst");
+
+    read_line(line);
+    wait_responses();
+  endtask
+
+  // ----------------------------------------------------------------------
   // Run retry_order, retries against younger requests
   // ----------------------------------------------------------------------
 
@@ -2887,6 +3066,8 @@
     case (test_name)
       "workload":    test_workload();
       "same_line":   test_same_line();
+      "other_index": test_other_index();
+      "write_burst": test_write_burst();
       "retry_order": test_retry_order();
       "miss_storm":  test_miss_storm();
       "resets":      test_resets();
