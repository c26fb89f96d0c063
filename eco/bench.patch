--- a/tb/dcc_tb.sv
+++ b/tb/dcc_tb.sv
@@ -531,10 +531,14 @@
   // full or serving MSHR), a media read, the fill unit's service of its
   // MSHR behind at most M others, each waiting for its victim and install,
   // and the decisions of the other slots ahead of it at L3. A target's
-  // response starts within 33 cycles behind read hits (age rule). R, L and
-  // H are the longest DRAM, media and host response services so far.
+  // response starts within 34 cycles behind read hits (age rule and room in
+  // the skid), and the last one has 4 beats ahead of it. While the park
+  // register holds another chain, at most 4 passes of the run's chain end
+  // at the limit, each costing R + 15. R, L and H are the longest DRAM,
+  // media and host response services so far.
   localparam longint STEP_CYCLES  = 14;
-  localparam longint SERVE_CYCLES = 4 * (33 + 2) + 8;
+  localparam longint SERVE_CYCLES = 4 * (34 + 2) + 8 + 4;
+  localparam longint LIMIT_ENDS   = 4;
   localparam int     SLOTS        = 64;
 
   bit     progress_check;
@@ -558,8 +562,8 @@
     media = longint'(u_media.service(cycle));
     host = longint'(u_host.service(cycle));
     ahead = longint'(SLOTS - 1);
-    return 2 * dram + media + longint'(other_mshrs + 1) * (dram + media + 8 * host + SERVE_CYCLES) +
-           ahead * (3 + 2 * host) + STEP_CYCLES;
+    return 2 * dram + media + longint'(other_mshrs + 1) * (dram + media + 20 * host + SERVE_CYCLES) +
+           ahead * (4 + 3 * host) + LIMIT_ENDS * (dram + 15) + STEP_CYCLES;
   endfunction
 
   always @(posedge clk_core) begin
@@ -601,16 +605,23 @@
   // has waited meanwhile. Writes of the stream are timed from beat 0 on
   // host_req to their completion, and from dram_wr taking the line that
   // holds them to their completion.
-  localparam longint LINE_WAIT_CYCLES       = 55;
-  localparam longint LINE_WAIT_ALONE_CYCLES = 38;
-  localparam longint COMPLETION_CYCLES      = 36 + 3 * 63;
+  localparam longint LINE_WAIT_CYCLES         = 85;
+  localparam longint LINE_WAIT_ALONE_CYCLES   = 44;
+  localparam longint PARKED_WAIT_CYCLES       = 19;
+  localparam longint PARKED_WAIT_ALONE_CYCLES = 10;
+  localparam longint COMPLETION_CYCLES        = 36 + 3 * 63;
+  localparam longint STREAM_WRITE_CYCLES      = 754;
 
+  // The bound no longer grows with R, because the stream is never read again.
   function automatic longint stream_write_cycles(int round_trip);
-    return 4 * longint'(round_trip) + 527;
+    return STREAM_WRITE_CYCLES;
   endfunction
 
   bit              pass_check;
   bit              time_writes;
+  bit              untimed_valid;
+  index_t          untimed_index;
+  bit              park_empty_waits;
   line_addr_t      stream_line;
   longint          write_limit;
   index_t          timed_reads [bit [15:0]];
@@ -629,6 +640,9 @@
   initial begin
     pass_check = 0;
     time_writes = 0;
+    untimed_valid = 0;
+    untimed_index = '0;
+    park_empty_waits = 0;
     stream_line = '0;
     write_limit = 0;
     completion_waits = 0;
@@ -660,7 +674,8 @@
       if (host_req_valid && host_req_ready === 1'b1 && !host_req_in_write) begin
         if (host_req_write && host_req_addr[45:6] == stream_line && time_writes) begin
           timed_writes[host_req_id] = cycle;
-        end else if (!host_req_write && host_req_addr[33:6] != line_index(stream_line)) begin
+        end else if (!host_req_write && host_req_addr[33:6] != line_index(stream_line) &&
+                     !(untimed_valid && host_req_addr[33:6] == untimed_index)) begin
           timed_reads[host_req_id] = host_req_addr[33:6];
           timed_read_start[host_req_id] = cycle;
           timed_read_shared[host_req_id] = 0;
@@ -683,6 +698,11 @@
             if (!timed_read_shared[id] && waited > LINE_WAIT_ALONE_CYCLES)
               bench_fail($sformatf("read hit of index %07h on host_rsp %0d cycles after its beat 0 on dram_rd, with no completion waiting, above %0d",
                                    timed_reads[id], waited, LINE_WAIT_ALONE_CYCLES));
+            if (park_empty_waits)
+              eco_check(waited <= (timed_read_shared[id] ? PARKED_WAIT_CYCLES : PARKED_WAIT_ALONE_CYCLES),
+                        $sformatf("read hit of index %07h on host_rsp %0d cycles after its beat 0 on dram_rd, above %0d with the park register empty",
+                                  timed_reads[id], waited,
+                                  timed_read_shared[id] ? PARKED_WAIT_CYCLES : PARKED_WAIT_ALONE_CYCLES));
             timed_done.push_back(id);
           end else if (waited >= LINE_WAIT_CYCLES) begin
             bench_fail($sformatf("read hit of index %07h not on host_rsp within %0d cycles of its beat 0 on dram_rd",
@@ -1887,6 +1907,824 @@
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
+  function automatic void hit_stream_end(string name, bit writes_bounded = 1);
+    time_writes = 0;
+    pass_check = 0;
+    u_host.pace = 0;
+    if (u_dram.service(cycle) != HIT_ROUND_TRIP)
+      bench_fail($sformatf("%s saw a DRAM round trip of %0d cycles, not %0d", name, u_dram.service(cycle),
+                           HIT_ROUND_TRIP));
+    if (writes_bounded && writes_timed == 0)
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
+  // Parks and write bursts seen at the ports
+  // ----------------------------------------------------------------------
+
+  // A pass of a hot line counts as parked when its read hits on host_rsp
+  // stop for a read hit of another index and go on with no new lookup read
+  // of its index. With +frozen_rtl the checks of behaviour that only the
+  // park register and the write-back batch of 4 give are reported, not
+  // failed, so the rest of the run can be kept true on release 1.1.
+  localparam int HOT_LINES       = 2;
+  localparam int WRITEBACK_BATCH = 4;
+
+  bit              frozen_rtl;
+  int              eco_only_misses;
+  longint unsigned request_sequence;
+  longint unsigned sequence_of [bit [15:0]];
+  line_addr_t      line_of [bit [15:0]];
+
+  bit              park_watch;
+  bit              park_check_writes;
+  int              hot_count;
+  line_addr_t      hot_line [HOT_LINES];
+  bit              hot_seen [HOT_LINES];
+  bit              hot_open [HOT_LINES];
+  longint unsigned hot_last [HOT_LINES];
+  longint unsigned hot_last_sequence [HOT_LINES];
+  int              hot_lookups [HOT_LINES];
+  longint unsigned hot_accepted [HOT_LINES];
+  longint unsigned hot_open_accepted [HOT_LINES];
+  longint unsigned hot_write_cycle [HOT_LINES];
+  int              hot_others [HOT_LINES];
+  int              parks;
+  int              park_joins;
+  int              park_writebacks;
+  int              park_versions;
+  int              rereads;
+  int              park_others_max;
+  int              park_hot [$];
+  longint unsigned park_from [$];
+  longint unsigned park_to [$];
+  int              reread_hot [$];
+  longint unsigned reread_from [$];
+
+  bit              burst_watch;
+  index_t          burst_index;
+  longint unsigned burst_base;
+  int              burst_groups;
+  int              burst_writes;
+  int              burst_reads;
+  int              burst_writebacks;
+  longint          burst_read_first [$];
+  longint          burst_read_last [$];
+  int              burst_done_group [$];
+  longint unsigned burst_done_cycle [$];
+
+  initial begin
+    frozen_rtl = 0;
+    eco_only_misses = 0;
+    request_sequence = 0;
+    park_watch = 0;
+    park_check_writes = 0;
+    hot_count = 0;
+    burst_watch = 0;
+  end
+
+  function automatic void eco_check(bit good, string message);
+    if (good)
+      return;
+    if (!frozen_rtl)
+      bench_fail(message);
+    eco_only_misses++;
+    $display("ECO-ONLY MISS cycle %0d: %s", cycle, message);
+  endfunction
+
+  function automatic int hot_number(index_t index);
+    for (int hot = 0; hot < hot_count; hot++)
+      if (line_index(hot_line[hot]) == index)
+        return hot;
+    return -1;
+  endfunction
+
+  // Writes decided before the park are in DRAM once the pass goes on
+  function automatic void check_parked_writes(int hot);
+    foreach (scoreboard.outstanding[id])
+      if (scoreboard.outstanding[id].write && scoreboard.outstanding[id].line == hot_line[hot] &&
+          scoreboard.outstanding[id].version_number > 0 && sequence_of.exists(id) &&
+          sequence_of[id] < hot_last_sequence[hot]) begin
+        park_versions++;
+        if (scoreboard.state(hot_line[hot]).dram_version < scoreboard.outstanding[id].version_number)
+          bench_fail($sformatf("pass of %s went on at %0d, but write id %04h decided before it stopped at %0d is in no DRAM write",
+                               line_name(hot_line[hot]), cycle, id, hot_last[hot]));
+      end
+  endfunction
+
+  function automatic void close_interruption(int hot);
+    if (u_dram.lookups(line_index(hot_line[hot])) == hot_lookups[hot]) begin
+      parks++;
+      park_joins += int'(hot_accepted[hot] - hot_open_accepted[hot]);
+      park_hot.push_back(hot);
+      park_from.push_back(hot_last[hot]);
+      park_to.push_back(cycle);
+      if (hot_others[hot] > park_others_max)
+        park_others_max = hot_others[hot];
+      if (hot_write_cycle[hot] >= hot_last[hot])
+        park_writebacks++;
+    end else begin
+      rereads++;
+      reread_hot.push_back(hot);
+      reread_from.push_back(hot_last[hot]);
+    end
+    if (park_check_writes)
+      check_parked_writes(hot);
+    hot_open[hot] = 0;
+  endfunction
+
+  function automatic void note_read_response(index_t index, longint unsigned number);
+    for (int hot = 0; hot < hot_count; hot++) begin
+      if (line_index(hot_line[hot]) == index) begin
+        if (hot_open[hot])
+          close_interruption(hot);
+        hot_seen[hot] = 1;
+        hot_last[hot] = cycle;
+        hot_last_sequence[hot] = number;
+        hot_lookups[hot] = u_dram.lookups(index);
+      end else if (hot_seen[hot]) begin
+        if (!hot_open[hot]) begin
+          hot_open[hot] = 1;
+          hot_open_accepted[hot] = hot_accepted[hot];
+          hot_others[hot] = 0;
+        end
+        hot_others[hot]++;
+      end
+    end
+  endfunction
+
+  function automatic void note_burst_response(bit [15:0] id, bit write, bit last);
+    longint unsigned position;
+    int              group;
+    if (!sequence_of.exists(id) || line_index(line_of[id]) != burst_index || sequence_of[id] < burst_base)
+      return;
+    position = sequence_of[id] - burst_base;
+    group = int'(position / longint'(burst_writes + burst_reads));
+    if (group >= burst_groups)
+      return;
+    if (write) begin
+      burst_done_group.push_back(group);
+      burst_done_cycle.push_back(cycle);
+    end else if (!last) begin
+      if (burst_read_first[group] < 0)
+        burst_read_first[group] = cycle;
+      burst_read_last[group] = cycle;
+    end
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (rst_core_n === 1'b1) begin
+      if (host_req_valid && host_req_ready === 1'b1 && !host_req_in_write) begin
+        sequence_of[host_req_id] = request_sequence;
+        line_of[host_req_id] = host_req_addr[45:6];
+        request_sequence++;
+        if (park_watch && hot_number(host_req_addr[33:6]) >= 0)
+          hot_accepted[hot_number(host_req_addr[33:6])]++;
+      end
+      if (dram_cmd_valid === 1'b1 && dram_cmd_ready && dram_cmd_write) begin
+        if (park_watch && hot_number(dram_cmd_addr) >= 0)
+          hot_write_cycle[hot_number(dram_cmd_addr)] = cycle;
+        if (burst_watch && dram_cmd_addr == burst_index)
+          burst_writebacks++;
+      end
+      if (host_rsp_valid === 1'b1 && host_rsp_ready && line_of.exists(host_rsp_id)) begin
+        if (park_watch && !host_rsp_write && !host_rsp_last)
+          note_read_response(line_index(line_of[host_rsp_id]), sequence_of[host_rsp_id]);
+        if (burst_watch)
+          note_burst_response(host_rsp_id, host_rsp_write, host_rsp_last);
+      end
+    end
+  end
+
+  // Writes are checked at each stop only in streams of hits, since the fill
+  // unit answers a miss's targets in among other responses.
+  function automatic void park_watch_start(line_addr_t first, line_addr_t second, int count, bit hits_only);
+    park_check_writes = hits_only;
+    hot_count = count;
+    hot_line[0] = first;
+    hot_line[1] = second;
+    for (int hot = 0; hot < HOT_LINES; hot++) begin
+      hot_seen[hot] = 0;
+      hot_open[hot] = 0;
+      hot_last[hot] = 0;
+      hot_last_sequence[hot] = 0;
+      hot_lookups[hot] = 0;
+      hot_accepted[hot] = 0;
+      hot_open_accepted[hot] = 0;
+      hot_write_cycle[hot] = 0;
+      hot_others[hot] = 0;
+    end
+    parks = 0;
+    park_joins = 0;
+    park_writebacks = 0;
+    park_versions = 0;
+    rereads = 0;
+    park_others_max = 0;
+    park_hot.delete();
+    park_from.delete();
+    park_to.delete();
+    reread_hot.delete();
+    reread_from.delete();
+    park_watch = 1;
+  endfunction
+
+  function automatic longint spacing_max_of_burst();
+    longint spacing_max;
+    spacing_max = 0;
+    for (int group = 1; group < burst_groups; group++)
+      if (burst_read_first[group] - burst_read_first[group - 1] > spacing_max)
+        spacing_max = burst_read_first[group] - burst_read_first[group - 1];
+    return spacing_max;
+  endfunction
+
+  // the host is idle, so the next request taken opens group 0
+  function automatic void burst_start(line_addr_t line, int groups, int writes, int reads);
+    burst_index = line_index(line);
+    burst_base = request_sequence;
+    burst_groups = groups;
+    burst_writes = writes;
+    burst_reads = reads;
+    burst_writebacks = 0;
+    burst_read_first.delete();
+    burst_read_last.delete();
+    burst_done_group.delete();
+    burst_done_cycle.delete();
+    for (int group = 0; group < groups; group++) begin
+      burst_read_first.push_back(-1);
+      burst_read_last.push_back(-1);
+    end
+    burst_watch = 1;
+  endfunction
+
+  // ----------------------------------------------------------------------
+  // Run park, the park register and the write-back batch
+  // ----------------------------------------------------------------------
+
+  localparam int PARK_ROUNDS = 6;
+  localparam int PASS_LIMIT  = 16;
+
+  // A read of another index after every 30 requests of the stream, each
+  // the only request of its index, so that its line waits while the stream
+  // still has members
+  task automatic park_stream(line_addr_t line, line_addr_t others [$], bit writes_at_park);
+    for (int round = 0; round < PARK_ROUNDS; round++) begin
+      for (int number = 0; number < 30; number++)
+        if (writes_at_park && (number < 6 || number >= 20) && number % 2 == 0)
+          random_write(line);
+        else if (number % 8 == 5)
+          random_write(line);
+        else
+          read_line(line);
+      read_line(others[round % others.size()]);
+    end
+    for (int number = 0; number < 30; number++)
+      read_line(line);
+  endtask
+
+  // The stream is parked for each read of another index and goes on
+  // without a second lookup read of its own index.
+  task automatic park_resume(string name, int first_index, bit writes_at_park);
+    line_addr_t line;
+    line_addr_t others [$];
+    int         lookups;
+    line = line_at('h2C4, first_index);
+    for (int number = 0; number < 4; number++) begin
+      others.push_back(line_at('h2C8 + number, first_index + 'h40 + number * 5));
+      preload(others[number], rng.line(), number % 2);
+    end
+    preload(line, rng.line(), 1);
+    wait_quiet();
+
+    hit_stream_start(line);
+    park_empty_waits = 1;
+    park_watch_start(line, line, 1, 1);
+    lookups = u_dram.lookups(line_index(line));
+    park_stream(line, others, writes_at_park);
+    hit_stream_drain();
+    park_watch = 0;
+    park_empty_waits = 0;
+    lookups = u_dram.lookups(line_index(line)) - lookups;
+    $display("FIGURE %s_parks %0d", name, parks);
+    $display("FIGURE %s_rereads %0d", name, rereads);
+    $display("FIGURE %s_joins %0d", name, park_joins);
+    $display("FIGURE %s_lookups %0d", name, lookups);
+    $display("FIGURE %s_writebacks_at_park %0d", name, park_writebacks);
+    $display("FIGURE %s_writes_checked_at_resume %0d", name, park_versions);
+    $display("FIGURE %s_other_wait_cycles %0d", name, line_wait_max);
+    eco_check(lookups == 1, $sformatf("%s: %0d lookup reads of index %07h for one stream, not 1", name, lookups,
+                                      line_index(line)));
+    eco_check(parks >= PARK_ROUNDS && rereads == 0,
+              $sformatf("%s: %0d passes of the stream went on without a lookup read and %0d with one, for %0d reads of other indices",
+                        name, parks, rereads, PARK_ROUNDS));
+    eco_check(park_joins > 0, $sformatf("%s: no request of the stream taken while it was parked", name));
+    if (writes_at_park) begin
+      eco_check(park_writebacks > 0, $sformatf("%s: no write-back of the stream taken by dram_cmd while it was parked",
+                                               name));
+      if (park_versions + rereads == 0)
+        bench_fail($sformatf("%s: no write decided before a stop of the stream was checked", name));
+    end
+    hit_stream_end(name);
+    others.push_back(line);
+    read_back(others);
+  endtask
+
+  // A miss of another tag in the stream's chain allocates an
+  // MSHR just before the park, and its install is accepted while the stream
+  // is parked. The read of another index moves over the four write targets
+  // from round to round. A round counts when no lookup read of the index is
+  // issued from the stream's last read hit before the other index's to the
+  // install.
+  task automatic park_install();
+    int installs_parked;
+    installs_parked = 0;
+    quiet_neighbours();
+    u_media.latency_min = 16;
+    u_media.latency_max = 16;
+    for (int round = 0; round < 4; round++) begin
+      line_addr_t line;
+      line_addr_t miss;
+      line_addr_t other;
+      index_t     index;
+      int         first_write;
+      int         stop_lookups;
+      int         install_lookups;
+      bit         found;
+      longint     install_cycle;
+      longint     start;
+      index = index_t'('h2800 + round * 16);
+      line = line_at('h2E4, index);
+      miss = line_at('h2E5, index);
+      other = line_at('h2E6, 'h2840 + round * 16);
+      preload(line, rng.line(), 1);
+      preload(other, rng.line(), 0);
+      wait_quiet();
+
+      u_dram.latency_min = HIT_ROUND_TRIP;
+      u_dram.latency_max = HIT_ROUND_TRIP;
+      progress_check = 1;
+      other_mshrs = 0;
+      u_host.pace = 2;
+      park_watch_start(line, line, 1, 0);
+      first_write = u_dram.written_lines.size();
+      for (int number = 0; number < 30; number++)
+        if (number % 8 == 5)
+          random_write(line);
+        else
+          read_line(line);
+      for (int number = 0; number < 4; number++) begin
+        random_write(miss);
+        if (number == round)
+          read_line(other);
+      end
+      random_write(line);
+      read_line(line);
+      for (int number = 0; number < 40; number++)
+        read_line(other);
+      for (int number = 0; number < 6; number++)
+        if (number % 2 == 0)
+          random_write(line);
+        else
+          read_line(line);
+
+      // lookup reads of the index from the stream's last read hit ahead of
+      // the other index to the install
+      start = cycle;
+      while (!hot_open[0]) begin
+        next_cycle();
+        if (cycle - start > 5000)
+          bench_fail($sformatf("park_install: no read hit of %s among those of %s", line_name(other), line_name(line)));
+      end
+      stop_lookups = hot_lookups[0];
+      found = 0;
+      while (!found) begin
+        next_cycle();
+        for (int position = first_write; position < u_dram.written_lines.size(); position++)
+          if (u_dram.written_lines[position] == miss)
+            found = 1;
+        if (cycle - start > 5000)
+          bench_fail($sformatf("park_install: no install of %s", line_name(miss)));
+      end
+      install_lookups = u_dram.lookups(index);
+      install_cycle = cycle;
+
+      // the rest of a parked chain reads the installed line before its next answer
+      if (install_lookups == stop_lookups) begin
+        installs_parked++;
+        while (hot_last[0] < install_cycle) begin
+          next_cycle();
+          if (cycle - start > 5000)
+            bench_fail($sformatf("park_install: no answer to %s after the install", line_name(line)));
+        end
+        if (u_dram.lookups(index) == install_lookups)
+          bench_fail($sformatf("park_install: %s answered at %0d from the line parked before the install at %0d",
+                               line_name(line), hot_last[0], install_cycle));
+      end
+      wait_responses();
+      park_watch = 0;
+      $display("FIGURE park_install_round_%0d_lookups_before_install %0d", round, install_lookups - stop_lookups);
+      u_host.pace = 0;
+      progress_check = 0;
+      read_line(line);
+      read_line(miss);
+      read_line(other);
+      wait_responses();
+    end
+    $display("FIGURE park_install_rounds %0d", installs_parked);
+    eco_check(installs_parked > 0, "park_install: in no round was the install accepted while the stream was parked");
+  endtask
+
+  // Two hot lines take turns in the park register, so a read of
+  // another index finds it full and the pass limit retries the line in the
+  // line register. Such a retry is a stop with a new lookup read that falls
+  // inside a park of the other hot line.
+  task automatic park_full();
+    line_addr_t first;
+    line_addr_t second;
+    line_addr_t others [$];
+    int         full_retries;
+    first = line_at('h2EA, 'h2900);
+    second = line_at('h2EB, 'h2980);
+    for (int number = 0; number < 4; number++) begin
+      others.push_back(line_at('h2EC + number, 'h29C0 + number * 5));
+      preload(others[number], rng.line(), number % 2);
+    end
+    preload(first, rng.line(), 1);
+    preload(second, rng.line(), 0);
+    wait_quiet();
+
+    // the second hot line puts the stream outside bound (b)
+    hit_stream_start(first);
+    time_writes = 0;
+    untimed_valid = 1;
+    untimed_index = line_index(second);
+    park_watch_start(first, second, 2, 1);
+    for (int number = 0; number < 24; number++)
+      if (number % 8 == 5)
+        random_write(first);
+      else
+        read_line(first);
+    for (int number = 0; number < 90; number++)
+      if (number % 20 == 10)
+        read_line(others[(number / 20) % 4]);
+      else if (number % 4 == 3)
+        read_line(first);
+      else
+        read_line(second);
+    for (int number = 0; number < 10; number++)
+      read_line(first);
+    hit_stream_drain();
+    park_watch = 0;
+    untimed_valid = 0;
+
+    full_retries = 0;
+    foreach (reread_hot[stop])
+      foreach (park_hot[park])
+        if (park_hot[park] != reread_hot[stop] && park_from[park] <= reread_from[stop] &&
+            reread_from[stop] <= park_to[park]) begin
+          full_retries++;
+          break;
+        end
+    $display("FIGURE park_full_parks %0d", parks);
+    $display("FIGURE park_full_rereads %0d", rereads);
+    $display("FIGURE park_full_limit_retries %0d", full_retries);
+    $display("FIGURE park_full_other_wait_cycles %0d", line_wait_max);
+    eco_check(parks > 0, "park_full: no pass of either hot line went on without a lookup read");
+    eco_check(full_retries > 0, "park_full: no pass-limit retry of a hot line while the other one was parked");
+    hit_stream_end("park_full", 0);
+    others.push_back(first);
+    others.push_back(second);
+    read_back(others);
+  endtask
+
+  // Per group of writes and reads: completions taken before its first read
+  // hit and between its first and last read hit, and the cycles from one
+  // group's first read hit to the next one's
+  task automatic burst_report(string name, bit ready);
+    int     ahead_min;
+    int     among_max;
+    longint spacing_max;
+    ahead_min = burst_writes;
+    among_max = 0;
+    spacing_max = 0;
+    burst_watch = 0;
+    for (int group = 0; group < burst_groups; group++) begin
+      int ahead;
+      int among;
+      ahead = 0;
+      among = 0;
+      foreach (burst_done_group[position])
+        if (burst_done_group[position] == group) begin
+          if (longint'(burst_done_cycle[position]) < burst_read_first[group])
+            ahead++;
+          else if (longint'(burst_done_cycle[position]) < burst_read_last[group])
+            among++;
+        end
+      if (ahead < ahead_min)
+        ahead_min = ahead;
+      if (among > among_max)
+        among_max = among;
+      if (group > 0 && burst_read_first[group] - burst_read_first[group - 1] > spacing_max)
+        spacing_max = burst_read_first[group] - burst_read_first[group - 1];
+    end
+    $display("FIGURE %s_writebacks %0d", name, burst_writebacks);
+    $display("FIGURE %s_completions_ahead_min %0d", name, ahead_min);
+    $display("FIGURE %s_completions_among_reads_max %0d", name, among_max);
+    $display("FIGURE %s_group_cycles_max %0d", name, spacing_max);
+
+    // the reads after the last write of a group end its batch
+    eco_check(burst_writebacks == burst_groups * ((burst_writes + WRITEBACK_BATCH - 1) / WRITEBACK_BATCH),
+              $sformatf("%s: %0d DRAM writes of index %07h for %0d groups of %0d writes, not one per %0d", name,
+                        burst_writebacks, burst_index, burst_groups, burst_writes, WRITEBACK_BATCH));
+    if (ready && burst_writes == BURST_WRITES) begin
+      eco_check(ahead_min >= 2 * WRITEBACK_BATCH,
+                $sformatf("%s: only %0d completions of a group taken before its first read hit", name, ahead_min));
+      eco_check(among_max <= WRITEBACK_BATCH,
+                $sformatf("%s: %0d completions of a group taken among its read hits, above %0d", name, among_max,
+                          WRITEBACK_BATCH));
+    end
+  endtask
+
+  task automatic burst_groups_of(line_addr_t line, int groups, int writes, int reads);
+    burst_start(line, groups, writes, reads);
+    for (int group = 0; group < groups; group++) begin
+      for (int number = 0; number < writes; number++)
+        random_write(line);
+      for (int number = 0; number < reads; number++)
+        read_line(line);
+    end
+  endtask
+
+  // A chain of reads parked behind a stream that the host keeps
+  // extending goes on after at most one pass of the stream, since the
+  // parked chain counts as a waiting line for the pass limit.
+  task automatic park_starve();
+    line_addr_t parked;
+    line_addr_t stream;
+    parked = line_at('h2F4, 'h2B00);
+    stream = line_at('h2F5, 'h2B40);
+    preload(parked, rng.line(), 1);
+    preload(stream, rng.line(), 0);
+    wait_quiet();
+
+    quiet_neighbours();
+    u_dram.latency_min = HIT_ROUND_TRIP;
+    u_dram.latency_max = HIT_ROUND_TRIP;
+    progress_check = 1;
+    other_mshrs = 0;
+    u_host.pace = 2;
+    park_watch_start(parked, parked, 1, 1);
+    for (int number = 0; number < 8; number++)
+      read_line(number == 4 ? stream : parked);
+    for (int number = 0; number < 100; number++)
+      read_line(stream);
+    wait_responses();
+    park_watch = 0;
+    u_host.pace = 0;
+    progress_check = 0;
+    $display("FIGURE park_starve_parks %0d", parks);
+    $display("FIGURE park_starve_stream_decisions_max %0d", park_others_max);
+    if (park_others_max > PASS_LIMIT)
+      bench_fail($sformatf("park_starve: %0d read hits of %s between two of %s, above one pass of %0d",
+                           park_others_max, line_name(stream), line_name(parked), PASS_LIMIT));
+    eco_check(parks > 0, $sformatf("park_starve: %s was never parked behind %s", line_name(parked),
+                                   line_name(stream)));
+  endtask
+
+  // Write bursts with host_rsp ready, then with it held back. A group of 6
+  // writes and 26 reads is the slowest stream of hits, at 66 cycles.
+  localparam int SHORT_WRITES       = 6;
+  localparam int SHORT_READS        = 26;
+  localparam int SHORT_GROUP_CYCLES = 66;
+
+  task automatic park_burst();
+    line_addr_t line;
+    line = line_at('h2F0, 'h2A00);
+    preload(line, rng.line(), 1);
+    wait_quiet();
+
+    hit_stream_start(line);
+    burst_groups_of(line, 6, BURST_WRITES, BURST_READS);
+    hit_stream_drain();
+    burst_report("park_burst", 1);
+    eco_check(spacing_max_of_burst() <= 2 * (BURST_WRITES + BURST_READS),
+              $sformatf("park_burst: %0d cycles between the first read hits of two groups, above %0d",
+                        spacing_max_of_burst(), 2 * (BURST_WRITES + BURST_READS)));
+    hit_stream_end("park_burst");
+
+    wait_quiet();
+    hit_stream_start(line);
+    burst_groups_of(line, 12, SHORT_WRITES, SHORT_READS);
+    hit_stream_drain();
+    burst_report("park_burst_short", 1);
+    eco_check(spacing_max_of_burst() <= SHORT_GROUP_CYCLES,
+              $sformatf("park_burst_short: %0d cycles between the first read hits of two groups, above %0d",
+                        spacing_max_of_burst(), SHORT_GROUP_CYCLES));
+    hit_stream_end("park_burst_short");
+
+    // host_rsp ready in half the cycles, outside the bounds of the long pass
+    wait_quiet();
+    u_host.ready_percent = 50;
+    u_host.pace = 2;
+    progress_check = 1;
+    burst_groups_of(line, 4, BURST_WRITES, BURST_READS);
+    wait_responses();
+    burst_report("park_burst_held", 0);
+    u_host.ready_percent = 100;
+    u_host.pace = 0;
+    read_line(line);
+    wait_responses();
+  endtask
+
+  task automatic test_park();
+    string only;
+    watchdog_cycles = 80000;
+    frozen_rtl = $test$plusargs("frozen_rtl");
+    if (!$value$plusargs("park_only=%s", only))
+      only = "";
+    if (only == "" || only == "resume")
+      park_resume("park_resume", 'h2700, 0);
+    if (only == "" || only == "writeback")
+      park_resume("park_writeback", 'h2780, 1);
+    if (only == "" || only == "install")
+      park_install();
+    if (only == "" || only == "full")
+      park_full();
+    if (only == "" || only == "starve")
+      park_starve();
+    if (only == "" || only == "burst")
+      park_burst();
+    if (frozen_rtl)
+      $display("FIGURE park_eco_only_misses %0d", eco_only_misses);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Run retry_order, retries against younger requests
   // ----------------------------------------------------------------------
 
@@ -2887,6 +3725,9 @@
     case (test_name)
       "workload":    test_workload();
       "same_line":   test_same_line();
+      "other_index": test_other_index();
+      "write_burst": test_write_burst();
+      "park":        test_park();
       "retry_order": test_retry_order();
       "miss_storm":  test_miss_storm();
       "resets":      test_resets();
