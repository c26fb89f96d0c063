--- a/rtl/dcc.sv
+++ b/rtl/dcc.sv
@@ -381,6 +381,7 @@
 
   // Write-back buffer and write data
   logic                          writeback_space;
+  logic                          writeback_empty;
   logic                          writeback_entry;
   logic                          reserve_valid;
   logic [INDEX_WIDTH-1:0]        reserve_index;
@@ -562,6 +563,7 @@
     .lookup_issue           (lookup_issue),
     .lookup_block           (lookup_block),
     .writeback_space        (writeback_space),
+    .writeback_empty        (writeback_empty),
     .writeback_entry        (writeback_entry),
     .reserve_valid          (reserve_valid),
     .reserve_index          (reserve_index),
@@ -681,6 +683,7 @@
     .index_event_install    (index_event_install),
     .index_event_index      (index_event_index),
     .writeback_space        (writeback_space),
+    .writeback_empty        (writeback_empty),
     .writeback_entry        (writeback_entry),
     .reserve_valid          (reserve_valid),
     .reserve_index          (reserve_index),
--- a/rtl/dcc_dram_cmd.sv
+++ b/rtl/dcc_dram_cmd.sv
@@ -33,6 +33,7 @@
 
   // Write-back buffer
   output logic                   writeback_space,
+  output logic                   writeback_empty,
   output logic                   writeback_entry,
   input  logic                   reserve_valid,
   input  logic [INDEX_WIDTH-1:0] reserve_index,
@@ -83,6 +84,7 @@
   end
 
   assign writeback_space = (buffer_state[0] == BUFFER_FREE) || (buffer_state[1] == BUFFER_FREE);
+  assign writeback_empty = (buffer_state[0] == BUFFER_FREE) && (buffer_state[1] == BUFFER_FREE);
   assign writeback_entry = buffer_state[0] != BUFFER_FREE;
 
   // ----------------------------------------------------------------------
@@ -97,6 +99,7 @@
   logic       buffer_pick;
   logic       write_pending;
   logic       write_next;
+  logic       read_turn;
   logic       port_free;
   logic       beat_free;
 
@@ -139,9 +142,11 @@
   // The next command is chosen from flops, so the two ready inputs only
   // enable the port registers. A write waiting for the last beat of the
   // previous line keeps the port from reads for that cycle. The data port
-  // must take beat 0 in the same cycle as the command.
+  // must take beat 0 in the same cycle as the command. A held lookup read
+  // that has seen one write go ahead of it goes before the next one, so
+  // that a steady stream of writes cannot hold it without bound.
   assign write_pending = (buffer_queued != 2'b00) || install_eligible;
-  assign write_next    = write_pending && !(write_beat_valid && !write_beat_last);
+  assign write_next    = write_pending && !(write_beat_valid && !write_beat_last) && !read_turn;
   assign port_free     = !dram_cmd_valid || dram_cmd_ready;
   assign beat_free     = !write_beat_valid || dram_wr_ready;
   assign write_start   = write_next && port_free && beat_free;
@@ -189,6 +194,17 @@
     end
   end
 
+  // Read turn
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      read_turn <= 1'b0;
+    end else if (write_start && (hold_valid || lookup_issue)) begin
+      read_turn <= 1'b1;
+    end else if (!hold_valid || hold_to_port) begin
+      read_turn <= 1'b0;
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Command port register
   // ----------------------------------------------------------------------
@@ -402,4 +418,11 @@
   assert property (@(posedge clk) disable iff (!reset_n)
     !(write_start && current_active && !current_done));
 
+  // The read turn belongs to the held read
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(read_turn) || (hold_valid));
+
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(read_turn && port_free) || (hold_to_port));
+
 endmodule
--- a/rtl/dcc_lookup.sv
+++ b/rtl/dcc_lookup.sv
@@ -101,6 +101,7 @@
 
   // Write-back buffer
   input  logic                             writeback_space,
+  input  logic                             writeback_empty,
   input  logic                             writeback_entry,
   output logic                             reserve_valid,
   output logic [INDEX_WIDTH-1:0]           reserve_index,
@@ -593,6 +594,8 @@
   logic        buffer_use;
   logic [4:0]  pass_decided;
   logic        line_waiting;
+  logic        writeback_free;
+  logic        writeback_retry;
   logic        pass_over;
   logic        pass_swap;
 
@@ -639,7 +642,7 @@
     end else if (hit) begin
       if (!request_write) begin
         outcome = OUTCOME_ANSWER;
-      end else if (chain_reserved || writeback_space) begin
+      end else if (chain_reserved || writeback_free) begin
         outcome = OUTCOME_WRITE_HIT;
       end else begin
         outcome = OUTCOME_RETRY_EVENT;
@@ -690,6 +693,77 @@
   end
 
   // ----------------------------------------------------------------------
+  // Write-back line turns
+  // ----------------------------------------------------------------------
+
+  logic [SLOTS-1:0] writeback_retried;
+  logic [SLOTS-1:0] writeback_waiters;
+  logic [SLOTS-1:0] writeback_decided;
+  logic             writeback_waiting;
+  logic             writeback_owner_valid;
+  logic [5:0]       writeback_owner;
+  logic             writeback_turn;
+  logic             writeback_spare;
+  logic             writeback_wait;
+  logic             writeback_found;
+  logic             writeback_step;
+  logic             writeback_owner_done;
+
+  // A chain retried twice in a row for a write-back line waits for its
+  // turn. While one waits, one free line is kept for the waiting chain
+  // whose turn it is, and other chains reserve only the second free line
+  // and flush no line, so that chains that keep reserving lines cannot
+  // hold a retried chain without bound. A first retry does not wait, so
+  // that a short lack of lines under a mixed load costs no turns.
+  assign writeback_turn  = writeback_owner_valid && (writeback_owner == request_slot);
+  assign writeback_free  = writeback_turn ? writeback_space : (writeback_waiting ? writeback_empty : writeback_space);
+  assign writeback_spare = writeback_space && !writeback_waiting;
+  assign writeback_retry = decide_complete && (outcome == OUTCOME_RETRY_EVENT) && !match_mshr && hit;
+
+  assign writeback_decided = decide_complete ? (SLOTS'(1) << decide_slot) : '0;
+  assign writeback_wait    = writeback_retry && (writeback_retried[decide_slot] || writeback_waiters[decide_slot]);
+
+  // The turn pointer steps through the slots one a cycle until it meets a
+  // waiting one, so turns go round the waiting slots in slot order. It
+  // holds on a waiting slot that is being decided, and takes it in the next
+  // cycle if it still waits.
+  assign writeback_found      = !writeback_owner_valid && writeback_waiters[writeback_owner]
+                              && !(decide_complete && (decide_slot == writeback_owner));
+  assign writeback_step       = !writeback_owner_valid && writeback_waiting && !writeback_waiters[writeback_owner];
+  assign writeback_owner_done = writeback_owner_valid && decide_complete && (decide_slot == writeback_owner) && !writeback_retry;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      writeback_retried <= '0;
+      writeback_waiters <= '0;
+      writeback_waiting <= 1'b0;
+      writeback_owner_valid <= 1'b0;
+      writeback_owner <= '0;
+    end else begin
+      if (writeback_retry) begin
+        writeback_retried <= writeback_retried | writeback_decided;
+      end else begin
+        writeback_retried <= writeback_retried & ~writeback_decided;
+      end
+      if (writeback_wait) begin
+        writeback_waiters <= writeback_waiters | writeback_decided;
+        writeback_waiting <= 1'b1;
+      end else begin
+        writeback_waiters <= writeback_waiters & ~writeback_decided;
+        writeback_waiting <= (writeback_waiters & ~writeback_decided) != '0;
+      end
+      if (writeback_found) begin
+        writeback_owner_valid <= 1'b1;
+      end else if (writeback_owner_done) begin
+        writeback_owner_valid <= 1'b0;
+        writeback_owner <= writeback_owner + 6'd1;
+      end else if (writeback_step) begin
+        writeback_owner <= writeback_owner + 6'd1;
+      end
+    end
+  end
+
+  // ----------------------------------------------------------------------
   // Write hit merge and write-back
   // ----------------------------------------------------------------------
 
@@ -711,7 +785,7 @@
   // free.
   logic flush;
 
-  assign flush = decide_complete && chain_reserved && (chain_decided >= 5'(WRITEBACK_BATCH - 1)) && writeback_space;
+  assign flush = decide_complete && chain_reserved && (chain_decided >= 5'(WRITEBACK_BATCH - 1)) && writeback_spare;
 
   assign decide_buffer  = buffer_use;
   assign reserve_valid  = write_merge && !chain_reserved;
@@ -942,7 +1016,8 @@
                       | request_valid
                       | push_second
                       | answer_second
-                      | line_new;
+                      | line_new
+                      | (writeback_waiting && !writeback_owner_valid);
 
   // ----------------------------------------------------------------------
   // Assertions
@@ -974,6 +1049,17 @@
   assert property (@(posedge clk) disable iff (!reset_n)
     !(decide_ready && hit && meta_known && !match_mshr && !stale && request_write && chain_dirty && !chain_reserved) || (writeback_space));
 
+  // Write-back line turns
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(writeback_owner_valid) || (writeback_waiters[writeback_owner]));
+
+  assert property (@(posedge clk) disable iff (!reset_n)
+    writeback_waiting == (writeback_waiters != '0));
+
+  // Other chains leave one line free for the waiting chain
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(write_merge && writeback_waiting && !chain_reserved && !writeback_turn) || (writeback_empty));
+
   // Park and resume
   assert property (@(posedge clk) disable iff (!reset_n)
     !(park) || (!park_valid || resume));
--- a/rtl/dcc_regs.sv
+++ b/rtl/dcc_regs.sv
@@ -60,6 +60,7 @@
   logic                      request_q;
   logic                      snapshot_clear_q;
   logic                      acknowledge_q;
+  logic                      request_low_seen_q;
   logic [COUNTERS-1:0][31:0] counter_held_q;
   logic [LOG_BITS-1:0]       log_held_q;
 
@@ -98,7 +99,10 @@
     .data_out ({log_enable, count_enable})
   );
 
-  dcc_sync u_request_sync (
+  // Reset high, so that a request low seen after a core reset is a real one
+  dcc_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_request_sync (
     .clk      (clk_core_root),
     .reset_n  (core_reset_n),
     .data_in  (request_q),
@@ -138,19 +142,31 @@
     end
   end
 
-  assign clock_enable = (|events) | error_valid | (|events_q) | error_valid_q | request_core | acknowledge_q | !core_reset_n;
+  assign clock_enable = (|events) | error_valid | (|events_q) | error_valid_q | request_core | acknowledge_q | !core_reset_n
+                      | !request_low_seen_q;
 
   // --------------------------------------------------------------------
   // Snapshot handshake
   // --------------------------------------------------------------------
 
-  assign snapshot = request_core && !acknowledge_q;
+  // A request that was already up when a core reset ended is stale. hclk
+  // may still capture the held words for it, so clk_core neither takes a
+  // snapshot nor acknowledges until it has seen the request low.
+  assign snapshot = request_core && !acknowledge_q && request_low_seen_q;
+
+  always_ff @(posedge clk_core) begin
+    if (!core_reset_n) begin
+      request_low_seen_q <= 1'b0;
+    end else if (!request_core) begin
+      request_low_seen_q <= 1'b1;
+    end
+  end
 
   always_ff @(posedge clk_core) begin
     if (!core_reset_n) begin
       acknowledge_q <= 1'b0;
     end else begin
-      acknowledge_q <= request_core;
+      acknowledge_q <= request_core && request_low_seen_q;
     end
   end
 
