--- a/rtl/dcc_lookup.sv
+++ b/rtl/dcc_lookup.sv
@@ -133,7 +133,7 @@
 );
 
   localparam int CREDITS         = BEAT_QUEUE_DEPTH;
-  localparam int WRITEBACK_BATCH = 16;
+  localparam int WRITEBACK_BATCH = 4;
   localparam int PASS_LIMIT      = 16;
 
   // ----------------------------------------------------------------------
@@ -275,9 +275,10 @@
   // ----------------------------------------------------------------------
 
   typedef enum logic [1:0] {
-    LINE_EMPTY = 2'd0,
-    LINE_BEAT0 = 2'd1,
-    LINE_FULL  = 2'd2
+    LINE_EMPTY  = 2'd0,
+    LINE_BEAT0  = 2'd1,
+    LINE_FULL   = 2'd2,
+    LINE_RESUME = 2'd3
   } line_state_t;
 
   line_state_t           line_state;
@@ -308,8 +309,26 @@
   logic                  write_merge;
   logic [LINE_WIDTH-1:0] merged_line;
 
+  logic                   park_valid;
+  logic                   park;
+  logic                   resume;
+  logic [LINE_WIDTH-1:0]  park_data;
+  logic [TAG_WIDTH-1:0]   park_tag;
+  logic                   park_meta_valid;
+  logic                   park_dirty;
+  logic                   park_poison;
+  logic                   park_known;
+  logic                   park_beat0_uncorrectable;
+  logic                   park_beat1_uncorrectable;
+  logic [INDEX_WIDTH-1:0] park_index;
+  logic                   park_stale;
+  logic [63:0]            park_coverage;
+  logic [5:0]             park_next;
+
+  // A parked chain goes back into a free register ahead of the beat queue.
   assign line_free    = (line_state == LINE_EMPTY) || (decide_complete && decide_last);
-  assign beat0_load   = line_free && source_valid && !source_last;
+  assign resume       = line_free && park_valid;
+  assign beat0_load   = line_free && !park_valid && source_valid && !source_last;
   assign beat1_load   = (line_state == LINE_BEAT0) && source_valid && source_last;
   assign beat_consume = beat0_load || beat1_load;
   assign inflight_pop = beat0_load;
@@ -322,7 +341,9 @@
       line_new <= beat1_load;
       if (beat0_load) begin
         line_state <= LINE_BEAT0;
-      end else if (beat1_load) begin
+      end else if (resume) begin
+        line_state <= LINE_RESUME;
+      end else if (beat1_load || (line_state == LINE_RESUME)) begin
         line_state <= LINE_FULL;
       end else if (decide_complete && decide_last) begin
         line_state <= LINE_EMPTY;
@@ -331,6 +352,9 @@
   end
 
   // A write hit merges into the line, but a new line's beat 0 takes precedence.
+  // A resumed line's upper half is loaded one cycle after its lower half,
+  // as a DRAM line's beat 1 is, because the second beat of the pass's last
+  // read answer or victim push is read from it in that cycle.
   always_ff @(posedge clk) begin
     if (beat0_load) begin
       line_data[255:0] <= source_message[255:0];
@@ -341,6 +365,9 @@
       beat0_valid <= source_message[META_VALID];
       beat0_dirty <= source_message[META_DIRTY];
       beat0_poison <= source_message[META_POISON];
+    end else if (resume) begin
+      line_data[255:0] <= park_data[255:0];
+      beat0_uncorrectable <= park_beat0_uncorrectable;
     end else if (write_merge) begin
       line_data[255:0] <= merged_line[255:0];
     end
@@ -349,6 +376,9 @@
       beat1_corrected <= source_corrected;
       beat1_uncorrectable <= source_uncorrectable;
       beat1_syndrome <= source_syndrome;
+    end else if (line_state == LINE_RESUME) begin
+      line_data[511:256] <= park_data[511:256];
+      beat1_uncorrectable <= park_beat1_uncorrectable;
     end else if (write_merge) begin
       line_data[511:256] <= merged_line[511:256];
     end
@@ -369,6 +399,12 @@
         meta_dirty <= source_message[META_DIRTY];
         meta_poison <= source_message[META_POISON];
       end
+    end else if (resume) begin
+      meta_known <= park_known;
+      meta_tag <= park_tag;
+      meta_valid <= park_meta_valid;
+      meta_dirty <= park_dirty;
+      meta_poison <= park_poison;
     end
   end
 
@@ -391,10 +427,11 @@
   logic                   query_write;
   logic                   query_reserved;
 
+  // A resumed chain fetches its next member as a member, with no head read.
   assign fetch_member = decide_complete && !decide_last;
-  assign fetch_valid  = fetch_member || beat0_load;
+  assign fetch_valid  = fetch_member || beat0_load || resume;
   assign head_slot    = inflight_slot[inflight_head];
-  assign fetch_slot   = fetch_member ? member_next : head_slot;
+  assign fetch_slot   = fetch_member ? member_next : (park_valid ? park_next : head_slot);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -408,7 +445,7 @@
   always_ff @(posedge clk) begin
     if (fetch_valid) begin
       query_slot <= fetch_slot;
-      query_head <= !fetch_member;
+      query_head <= beat0_load;
       query_tag <= fetch_tag;
       query_id <= fetch_id;
       query_write <= fetch_write;
@@ -416,6 +453,8 @@
     end
     if (fetch_member) begin
       query_index <= chain_index;
+    end else if (resume) begin
+      query_index <= park_index;
     end else if (beat0_load) begin
       query_index <= head_index;
     end
@@ -466,7 +505,9 @@
       request_write <= query_write;
       request_reserved <= query_reserved;
     end
-    if (query_valid && query_head) begin
+    if (resume) begin
+      chain_index <= park_index;
+    end else if (query_valid && query_head) begin
       chain_index <= query_index;
     end
   end
@@ -553,6 +594,7 @@
   logic [4:0]  pass_decided;
   logic        line_waiting;
   logic        pass_over;
+  logic        pass_swap;
 
   assign decide_ready = request_valid && (line_state == LINE_FULL);
   assign decide_slot  = request_slot;
@@ -570,11 +612,16 @@
   assign mshr_available   = request_reserved || (!resource_waiting && (mshr_free_count > reserved_count));
   assign victim_available = !need_victim || request_reserved || (!resource_waiting && (victim_free_count > reserved_count));
 
-  // Once another line's beat 0 waits behind the register, the pass ends
-  // after PASS_LIMIT decisions and the next member retries with the rest of
-  // the chain, so a long chain cannot hold dram_rd without bound.
+  // Once another line's beat 0 waits behind the register, the chain is
+  // parked at its next decision. While the park register is full, a pass
+  // ends after PASS_LIMIT decisions, so that neither a waiting line nor the
+  // parked chain waits for a long chain without bound. With no line
+  // waiting, the 16th decision swaps the chain with the parked one, which
+  // costs no cycle. With a line waiting, the next member retries with the
+  // rest of the chain.
   assign line_waiting = (line_state == LINE_FULL) && source_valid && !source_last;
-  assign pass_over    = line_waiting && (pass_decided == 5'(PASS_LIMIT));
+  assign pass_over    = park_valid && (pass_decided == 5'(PASS_LIMIT));
+  assign pass_swap    = park_valid && !line_waiting && (pass_decided == 5'(PASS_LIMIT - 1));
 
   always_comb begin
     if (stale || pass_over) begin
@@ -611,9 +658,12 @@
 
   // Only a read answer waits, for space in the response queue.
   assign decide_complete = decide_ready && (!answer || hit_ready);
-  assign decide_last     = retry || !member_next_valid;
+  assign decide_last     = retry || !member_next_valid || (line_waiting && !park_valid) || pass_swap;
   assign decide_valid    = decide_complete;
 
+  // The pass ends with members left and no retry
+  assign park = decide_complete && decide_last && !retry && member_next_valid;
+
   // Pass length
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -674,7 +724,13 @@
   assign commit_valid   = (decide_complete && decide_last && (chain_reserved || write_merge)) || flush;
   assign commit_entry   = buffer_use;
 
-  // Dirty and coverage hold for the whole chain, across flushes.
+  logic chain_install;
+  logic park_install;
+
+  assign chain_install = index_event_valid && index_event_install && (index_event_index == chain_index) && (line_state != LINE_EMPTY);
+  assign park_install  = index_event_valid && index_event_install && (index_event_index == park_index);
+
+  // Dirty and coverage hold for the whole chain, across flushes and parks.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       chain_stale <= 1'b0;
@@ -683,6 +739,12 @@
       chain_buffer <= 1'b0;
       chain_decided <= '0;
       chain_coverage <= '0;
+    end else if (resume) begin
+      chain_stale <= park_stale || park_install;
+      chain_dirty <= 1'b0;
+      chain_reserved <= 1'b0;
+      chain_decided <= '0;
+      chain_coverage <= park_coverage;
     end else if ((query_valid && query_head) || (decide_complete && decide_last)) begin
       chain_stale <= 1'b0;
       chain_dirty <= 1'b0;
@@ -690,7 +752,7 @@
       chain_decided <= '0;
       chain_coverage <= '0;
     end else begin
-      if (index_event_valid && index_event_install && (index_event_index == chain_index) && (line_state != LINE_EMPTY)) begin
+      if (chain_install) begin
         chain_stale <= 1'b1;
       end
       if (flush) begin
@@ -713,6 +775,60 @@
   end
 
   // ----------------------------------------------------------------------
+  // Park register
+  // ----------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      park_valid <= 1'b0;
+    end else if (park) begin
+      park_valid <= 1'b1;
+    end else if (resume) begin
+      park_valid <= 1'b0;
+    end
+  end
+
+  logic park_second;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      park_second <= 1'b0;
+    end else begin
+      park_second <= park;
+    end
+  end
+
+  // The parking decision's own merge is taken here, because the waiting
+  // line's beat 0 overwrites the register in the same cycle. The chain's
+  // merges are kept as the line's dirty bit, which is what a read of the
+  // line after its write-back would show, so the resumed chain holds no
+  // merge of its own.
+  // The upper half follows one cycle later, as the line register's does.
+  // In a swap the resumed chain's upper half leaves the park register in
+  // that same cycle.
+  always_ff @(posedge clk) begin
+    if (park) begin
+      park_data[255:0] <= write_merge ? merged_line[255:0] : line_data[255:0];
+      park_tag <= meta_tag;
+      park_meta_valid <= meta_valid;
+      park_dirty <= meta_dirty || chain_dirty || write_merge;
+      park_poison <= meta_poison;
+      park_known <= meta_known;
+      park_beat0_uncorrectable <= beat0_uncorrectable;
+      park_index <= chain_index;
+      park_stale <= chain_stale || chain_install;
+      park_coverage <= write_merge ? coverage_next : chain_coverage;
+      park_next <= member_next;
+    end else if (park_install) begin
+      park_stale <= 1'b1;
+    end
+    if (park_second) begin
+      park_data[511:256] <= line_data[511:256];
+      park_beat1_uncorrectable <= beat1_uncorrectable;
+    end
+  end
+
+  // ----------------------------------------------------------------------
   // MSHR commands and victim push
   // ----------------------------------------------------------------------
 
@@ -821,6 +937,7 @@
                       | read_issued
                       | (inflight_count != '0)
                       | (line_state != LINE_EMPTY)
+                      | park_valid
                       | query_valid
                       | request_valid
                       | push_second
@@ -853,7 +970,24 @@
     !(decoded_valid && (line_state == LINE_BEAT0) && (queue_count == '0)) || (decoded_last));
 
   // After a flush the next write hit of the chain always finds a free line
+  // while the chain stays in the register
   assert property (@(posedge clk) disable iff (!reset_n)
     !(decide_ready && hit && meta_known && !match_mshr && !stale && request_write && chain_dirty && !chain_reserved) || (writeback_space));
 
+  // Park and resume
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(park) || (!park_valid || resume));
+
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(resume) || (!inflight_pop && !beat_consume));
+
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(park && (chain_reserved || write_merge)) || (commit_valid));
+
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(line_state == LINE_RESUME) || (!chain_reserved && !chain_dirty && !request_valid));
+
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(park_valid) || (line_state != LINE_EMPTY));
+
 endmodule
--- a/rtl/dcc_rsp_merge.sv
+++ b/rtl/dcc_rsp_merge.sv
@@ -80,23 +80,28 @@
   // Source selection
   // ----------------------------------------------------------------------
 
+  localparam int SKID_DEPTH = 6;
+
   logic       port_valid;
   logic       port_load;
   logic       port_fill;
-  logic [1:0] skid_push_count;
-  logic [1:0] skid_pop_count;
-  logic [1:0] skid_count;
+  logic [2:0] skid_count;
   logic       skid_empty;
   logic       skid_push;
   logic       skid_pop;
-  logic [1:0] occupied;
-  logic [1:0] occupied_next;
+  logic       skid_room;
+  logic [3:0] occupied_next;
   logic       push;
   logic       fill_turn;
   logic       fill_middle;
   logic       fill_push;
   logic       fill_start;
+  logic       fill_room;
   logic       waiting_turn;
+  logic       boundary;
+  logic       complete_ahead;
+  logic       complete_behind;
+  logic       ahead_valid;
 
   logic                in_write;
   logic [ID_WIDTH-1:0] in_id;
@@ -105,21 +110,33 @@
   logic                in_poison;
 
   // Decisions count the beats held without the one that may leave this
-  // cycle, so host_rsp_ready only enables the port and skid registers.
-  assign skid_count    = skid_push_count - skid_pop_count;
-  assign skid_empty    = skid_count == 2'd0;
-  assign occupied      = 2'(port_valid) + skid_count;
-  assign occupied_next = occupied + 2'(push);
+  // cycle, so host_rsp_ready only enables the port, ahead and skid registers.
+  assign skid_empty    = skid_count == 3'd0;
+  assign skid_room     = skid_count <= 3'(SKID_DEPTH - 2);
+  assign occupied_next = 4'(port_valid) + 4'(ahead_valid) + 4'(skid_count) + 4'(push) + 4'(complete_ahead);
 
   // A fill response takes two reserved cycles, so its beats stay together.
   assign fill_push      = fill_turn || fill_middle;
   assign fill_rsp_ready = fill_push;
-  assign complete_taken = complete_valid && !hit_valid && !fill_push && (occupied != 2'd3);
-  assign push           = hit_valid || fill_push || complete_taken;
-  assign fill_start     = fill_rsp_valid && !fill_push && !(hit_valid && !hit_last) && (occupied_next <= 2'd1);
 
-  // Both beats of a hit fit behind the port register.
-  assign hit_ready = skid_empty && !fill_turn && !fill_middle && !waiting_turn;
+  // A completion that the age rule lets through goes ahead of the skid, but
+  // only behind a last beat, so the two beats of a read stay adjacent. Any
+  // other completion enters only an empty skid, because one taken behind
+  // queued beats while L3 holds a read hit for room would stretch the gap
+  // between two decisions by a cycle for every completion waiting.
+  assign boundary        = !port_valid || host_rsp_last;
+  assign complete_ahead  = complete_valid && waiting_turn && boundary && !ahead_valid;
+  assign complete_behind = complete_valid && !complete_ahead && !hit_valid && !fill_push && skid_empty;
+  assign complete_taken  = complete_ahead || complete_behind;
+  assign push            = hit_valid || fill_push || complete_behind;
+
+  // An idle output path starts a fill response. At the age limit the fill
+  // response only needs skid room for its two beats.
+  assign fill_room  = (occupied_next <= 4'd1) || (waiting_turn && ((skid_count + 3'(push)) <= 3'(SKID_DEPTH - 2)));
+  assign fill_start = fill_rsp_valid && !fill_push && !(hit_valid && !hit_last) && fill_room;
+
+  // Both beats of a hit fit in the skid. Hits yield only to an aged fill response.
+  assign hit_ready = skid_room && !fill_turn && !fill_middle && !(waiting_turn && fill_rsp_valid);
 
   always_comb begin
     if (hit_valid) begin
@@ -163,9 +180,10 @@
   logic [5:0] waiting_age;
 
   // Read hits go first, and a hit every two cycles fills host_rsp. Once a
-  // completion or a fill response has waited AGE_LIMIT cycles in a row,
-  // hits yield every boundary between their responses until none waits.
-  // The age steps back after each one served, so one hit passes between.
+  // completion or a fill response has waited AGE_LIMIT cycles in a row, a
+  // completion goes ahead of the skid at the next response boundary and a
+  // fill response makes hits yield. The age steps back after each one
+  // served, so one read response passes between.
   assign waiting      = (complete_left != '0) || (fill_rsp_valid && !fill_push && !fill_start);
   assign waiting_turn = waiting_age == 6'(AGE_LIMIT);
 
@@ -184,43 +202,81 @@
   end
 
   // ----------------------------------------------------------------------
+  // Ahead register
+  // ----------------------------------------------------------------------
+
+  logic [ID_WIDTH-1:0] ahead_id;
+  logic                ahead_poison;
+
+  // Holds a completion taken ahead while host_rsp holds its beat, so that
+  // complete_taken never depends on host_rsp_ready.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      ahead_valid <= 1'b0;
+    end else if (complete_ahead && !port_load) begin
+      ahead_valid <= 1'b1;
+    end else if (port_load) begin
+      ahead_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (complete_ahead) begin
+      ahead_id <= complete_id;
+      ahead_poison <= complete_poison;
+    end
+  end
+
+  // ----------------------------------------------------------------------
   // Skid buffer
   // ----------------------------------------------------------------------
 
-  logic [1:0]               skid_write;
-  logic [1:0][ID_WIDTH-1:0] skid_id;
-  logic [1:0][255:0]        skid_data;
-  logic [1:0]               skid_last;
-  logic [1:0]               skid_poison;
-  logic                     head;
-  logic                     tail;
-
-  assign port_load = !port_valid || host_rsp_ready;
-  assign port_fill = !skid_empty || push;
-  assign skid_push = push && !(skid_empty && port_load);
-  assign skid_pop  = port_load && !skid_empty;
-  assign head      = skid_pop_count[0];
-  assign tail      = skid_push_count[0];
+  logic [SKID_DEPTH-1:0]               skid_write;
+  logic [SKID_DEPTH-1:0][ID_WIDTH-1:0] skid_id;
+  logic [SKID_DEPTH-1:0][255:0]        skid_data;
+  logic [SKID_DEPTH-1:0]               skid_last;
+  logic [SKID_DEPTH-1:0]               skid_poison;
+  logic [2:0]                          skid_head;
+  logic [2:0]                          skid_tail;
+  logic                                port_front;
+
+  // A beat goes straight to the port register only when nothing is queued
+  // ahead of it, so an empty skid adds no cycle to the hit path.
+  assign port_load  = !port_valid || host_rsp_ready;
+  assign port_front = ahead_valid || complete_ahead;
+  assign port_fill  = port_front || !skid_empty || push;
+  assign skid_push  = push && !(skid_empty && port_load && !port_front);
+  assign skid_pop   = port_load && !skid_empty && !port_front;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      skid_push_count <= '0;
-    end else if (skid_push) begin
-      skid_push_count <= skid_push_count + 2'd1;
+      skid_count <= '0;
+    end else if (skid_push && !skid_pop) begin
+      skid_count <= skid_count + 3'd1;
+    end else if (skid_pop && !skid_push) begin
+      skid_count <= skid_count - 3'd1;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      skid_pop_count <= '0;
+      skid_head <= '0;
     end else if (skid_pop) begin
-      skid_pop_count <= skid_pop_count + 2'd1;
+      skid_head <= (skid_head == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_head + 3'd1;
     end
   end
 
   always_ff @(posedge clk) begin
-    for (int i = 0; i < 2; i++) begin
-      if (skid_push && (tail == 1'(i))) begin
+    if (!reset_n) begin
+      skid_tail <= '0;
+    end else if (skid_push) begin
+      skid_tail <= (skid_tail == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_tail + 3'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < SKID_DEPTH; i++) begin
+      if (skid_push && (skid_tail == 3'(i))) begin
         skid_write[i] <= in_write;
         skid_id[i] <= in_id;
         skid_data[i] <= in_data;
@@ -234,6 +290,40 @@
   // Port register
   // ----------------------------------------------------------------------
 
+  logic                next_write;
+  logic [ID_WIDTH-1:0] next_id;
+  logic [255:0]        next_data;
+  logic                next_last;
+  logic                next_poison;
+
+  always_comb begin
+    if (ahead_valid) begin
+      next_write  = 1'b1;
+      next_id     = ahead_id;
+      next_data   = '0;
+      next_last   = 1'b1;
+      next_poison = ahead_poison;
+    end else if (complete_ahead) begin
+      next_write  = 1'b1;
+      next_id     = complete_id;
+      next_data   = '0;
+      next_last   = 1'b1;
+      next_poison = complete_poison;
+    end else if (!skid_empty) begin
+      next_write  = skid_write[skid_head];
+      next_id     = skid_id[skid_head];
+      next_data   = skid_data[skid_head];
+      next_last   = skid_last[skid_head];
+      next_poison = skid_poison[skid_head];
+    end else begin
+      next_write  = in_write;
+      next_id     = in_id;
+      next_data   = in_data;
+      next_last   = in_last;
+      next_poison = in_poison;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       port_valid <= 1'b0;
@@ -249,27 +339,16 @@
       host_rsp_last <= 1'b0;
       host_rsp_poison <= 1'b0;
     end else if (port_load && port_fill) begin
-      if (skid_empty) begin
-        host_rsp_write <= in_write;
-        host_rsp_last <= in_last;
-        host_rsp_poison <= in_poison;
-      end else begin
-        host_rsp_write <= skid_write[head];
-        host_rsp_last <= skid_last[head];
-        host_rsp_poison <= skid_poison[head];
-      end
+      host_rsp_write <= next_write;
+      host_rsp_last <= next_last;
+      host_rsp_poison <= next_poison;
     end
   end
 
   always_ff @(posedge clk) begin
     if (port_load && port_fill) begin
-      if (skid_empty) begin
-        host_rsp_id <= in_id;
-        host_rsp_data <= in_data;
-      end else begin
-        host_rsp_id <= skid_id[head];
-        host_rsp_data <= skid_data[head];
-      end
+      host_rsp_id <= next_id;
+      host_rsp_data <= next_data;
     end
   end
 
@@ -279,6 +358,7 @@
   // Clock enable
   // ----------------------------------------------------------------------
 
+  // The skid and the ahead register hold beats only while port_valid is 1.
   assign clock_enable = hit_valid
                       | fill_rsp_valid
                       | (complete_pending != '0)
@@ -293,13 +373,24 @@
   assert property (@(posedge clk) disable iff (!reset_n)
     !(hit_valid && !hit_last) || (hit_ready));
 
+  // Skid never overflows
+  assert property (@(posedge clk) disable iff (!reset_n)
+    skid_count <= 3'(SKID_DEPTH));
+
   assert property (@(posedge clk) disable iff (!reset_n)
-    !(push) || (occupied != 2'd3));
+    !(skid_push && !skid_pop) || (skid_count != 3'(SKID_DEPTH)));
 
   assert property (@(posedge clk) disable iff (!reset_n)
     skid_empty || port_valid);
 
   assert property (@(posedge clk) disable iff (!reset_n)
+    !(ahead_valid) || port_valid);
+
+  // Beat 1 of a read follows its beat 0 on host_rsp
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(port_valid && host_rsp_ready && !host_rsp_last) || (port_fill && !next_write && next_last && (next_id == host_rsp_id)));
+
+  assert property (@(posedge clk) disable iff (!reset_n)
     !(fill_turn) || (fill_rsp_valid && !fill_rsp_last));
 
   assert property (@(posedge clk) disable iff (!reset_n)
