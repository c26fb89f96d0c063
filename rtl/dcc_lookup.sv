// ----------------------------------------------------------------------
// dcc_lookup.sv
// Line register and per-chain lookup decision
// ----------------------------------------------------------------------

module dcc_lookup
  import dcc_pkg::*;
#(
  parameter int INDEX_WIDTH = 28,
  parameter int TAG_WIDTH   = 12,
  parameter int ID_WIDTH    = 16
) (
  input  logic                             clk,
  input  logic                             reset_n,
  output logic                             clock_enable,

  // DRAM read data port
  input  logic                             dram_rd_valid,
  output logic                             dram_rd_ready,
  input  logic [BEAT_WIDTH-1:0]            dram_rd_data,
  input  logic                             dram_rd_last,

  // ECC decoder
  output logic                             decode_valid,
  output logic [BEAT_WIDTH-1:0]            decode_beat,
  output logic                             decode_last,
  input  logic                             decoded_valid,
  input  logic                             decoded_last,
  input  logic [MESSAGE_WIDTH-1:0]         decoded_message,
  input  logic                             decoded_corrected,
  input  logic                             decoded_uncorrectable,
  input  logic [9:0]                       decoded_syndrome,

  // Issued lookup reads
  input  logic                             read_issued,
  input  logic [5:0]                       read_issued_slot,

  // Tracker
  output logic [5:0]                       head_slot,
  input  logic [INDEX_WIDTH-1:0]           head_index,
  output logic [5:0]                       fetch_slot,
  input  logic [TAG_WIDTH-1:0]             fetch_tag,
  input  logic [ID_WIDTH-1:0]              fetch_id,
  input  logic                             fetch_write,
  input  logic                             fetch_reserved,
  output logic [5:0]                       peek_slot,
  input  logic                             peek_next_valid,
  input  logic [5:0]                       peek_next,
  input  logic                             join_valid,
  input  logic [5:0]                       join_previous,
  input  logic [5:0]                       join_slot,
  output logic [5:0]                       decide_slot,
  input  logic                             decide_stale,
  output logic                             decide_valid,
  output action_t                          decide_action,
  output logic                             decide_buffer,
  input  logic                             resource_waiting,
  input  logic [5:0]                       reserved_count,
  input  logic                             target_space,

  // Staged write data
  output logic                             stage_read,
  output logic [5:0]                       stage_read_slot,
  input  logic [255:0]                     stage_data0,
  input  logic [255:0]                     stage_data1,
  input  logic [63:0]                      stage_mask,

  // MSHR file
  output logic [INDEX_WIDTH-1:0]           mshr_query_index,
  output logic [TAG_WIDTH-1:0]             mshr_query_tag,
  input  logic                             mshr_query_match,
  input  logic [5:0]                       mshr_query_entry,
  input  logic                             mshr_query_can_merge,
  input  logic [5:0]                       mshr_free_count,
  input  logic                             serve_valid,
  input  logic [5:0]                       serve_entry,
  output logic                             alloc_valid,
  output logic [INDEX_WIDTH-1:0]           alloc_index,
  output logic [TAG_WIDTH-1:0]             alloc_tag,
  output logic                             alloc_own_victim,
  output logic [4:0]                       alloc_own_victim_entry,
  output logic                             merge_valid,
  output logic [5:0]                       merge_entry,
  output logic                             target_write,
  output logic [5:0]                       target_slot,
  output logic [ID_WIDTH-1:0]              target_id,

  // Victim buffer
  input  logic [5:0]                       victim_free_count,
  input  logic [4:0]                       victim_free_entry,
  output logic                             push_valid,
  output logic                             push_last,
  output logic [TAG_WIDTH+INDEX_WIDTH-1:0] push_line,
  output logic [255:0]                     push_data,
  output logic                             push_poison,

  // Accepted installs
  input  logic                             index_event_valid,
  input  logic                             index_event_install,
  input  logic [INDEX_WIDTH-1:0]           index_event_index,

  // Write-back buffer
  input  logic                             writeback_space,
  input  logic                             writeback_entry,
  output logic                             reserve_valid,
  output logic [INDEX_WIDTH-1:0]           reserve_index,
  output logic                             commit_valid,
  output logic                             commit_entry,
  output logic                             capture_valid,
  output logic                             capture_entry,
  output logic [LINE_WIDTH-1:0]            capture_data,
  output logic [TAG_WIDTH-1:0]             capture_tag,
  output logic                             capture_poison,

  // Read hit beats
  input  logic                             hit_ready,
  output logic                             hit_valid,
  output logic                             hit_last,
  output logic [ID_WIDTH-1:0]              hit_id,
  output logic [255:0]                     hit_data,
  output logic                             hit_poison,

  // Counters and error log
  output logic                             event_hit,
  output logic                             event_miss,
  output logic [1:0]                       event_corrected,
  output logic [1:0]                       event_uncorrectable,
  output logic                             error_valid,
  output logic                             error_uncorrectable,
  output logic                             error_beat,
  output logic [9:0]                       error_syndrome,
  output logic [INDEX_WIDTH-1:0]           error_index
);

  localparam int CREDITS         = BEAT_QUEUE_DEPTH;
  localparam int WRITEBACK_BATCH = 16;
  localparam int PASS_LIMIT      = 16;

  // ----------------------------------------------------------------------
  // L0 DRAM read data register and credits
  // ----------------------------------------------------------------------

  logic       beat_accept;
  logic       beat_consume;
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;

  // Every accepted beat has a queue entry waiting for it, so the decoder never stalls.
  assign beat_accept      = dram_rd_valid && dram_rd_ready;
  assign outstanding_next = outstanding + 3'(beat_accept) - 3'(beat_consume);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      dram_rd_ready <= 1'b1;
      decode_valid <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      dram_rd_ready <= outstanding_next < 3'(CREDITS);
      decode_valid <= beat_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      decode_beat <= dram_rd_data;
      decode_last <= dram_rd_last;
    end
  end

  // ----------------------------------------------------------------------
  // Beat queue after L2
  // ----------------------------------------------------------------------

  logic [MESSAGE_WIDTH-1:0] queue_message [BEAT_QUEUE_DEPTH];
  logic                     queue_last [BEAT_QUEUE_DEPTH];
  logic                     queue_corrected [BEAT_QUEUE_DEPTH];
  logic                     queue_uncorrectable [BEAT_QUEUE_DEPTH];
  logic [9:0]               queue_syndrome [BEAT_QUEUE_DEPTH];
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic [2:0]               queue_count;
  logic                     queue_push;
  logic                     queue_pop;

  logic                     source_valid;
  logic [MESSAGE_WIDTH-1:0] source_message;
  logic                     source_last;
  logic                     source_corrected;
  logic                     source_uncorrectable;
  logic [9:0]               source_syndrome;

  // The decoder output passes straight through when the queue is empty.
  always_comb begin
    if (queue_count != '0) begin
      source_valid         = 1'b1;
      source_message       = queue_message[queue_head];
      source_last          = queue_last[queue_head];
      source_corrected     = queue_corrected[queue_head];
      source_uncorrectable = queue_uncorrectable[queue_head];
      source_syndrome      = queue_syndrome[queue_head];
    end else begin
      source_valid         = decoded_valid;
      source_message       = decoded_message;
      source_last          = decoded_last;
      source_corrected     = decoded_corrected;
      source_uncorrectable = decoded_uncorrectable;
      source_syndrome      = decoded_syndrome;
    end
  end

  assign queue_push = decoded_valid && !((queue_count == '0) && beat_consume);
  assign queue_pop  = (queue_count != '0) && beat_consume;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_message[queue_tail] <= decoded_message;
      queue_last[queue_tail] <= decoded_last;
      queue_corrected[queue_tail] <= decoded_corrected;
      queue_uncorrectable[queue_tail] <= decoded_uncorrectable;
      queue_syndrome[queue_tail] <= decoded_syndrome;
    end
  end

  // ----------------------------------------------------------------------
  // Issued reads in DRAM order
  // ----------------------------------------------------------------------

  logic [5:0] inflight_slot [SLOTS];
  logic [5:0] inflight_head;
  logic [5:0] inflight_tail;
  logic [6:0] inflight_count;
  logic       inflight_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inflight_head <= '0;
      inflight_tail <= '0;
      inflight_count <= '0;
    end else begin
      if (read_issued) begin
        inflight_tail <= inflight_tail + 6'd1;
      end
      if (inflight_pop) begin
        inflight_head <= inflight_head + 6'd1;
      end
      inflight_count <= inflight_count + 7'(read_issued) - 7'(inflight_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      inflight_slot[inflight_tail] <= read_issued_slot;
    end
  end

  // ----------------------------------------------------------------------
  // Line register loading
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    LINE_EMPTY = 2'd0,
    LINE_BEAT0 = 2'd1,
    LINE_FULL  = 2'd2
  } line_state_t;

  line_state_t           line_state;
  logic [LINE_WIDTH-1:0] line_data;
  logic                  beat0_corrected;
  logic                  beat0_uncorrectable;
  logic [9:0]            beat0_syndrome;
  logic [TAG_WIDTH-1:0]  beat0_tag;
  logic                  beat0_valid;
  logic                  beat0_dirty;
  logic                  beat0_poison;
  logic                  beat1_corrected;
  logic                  beat1_uncorrectable;
  logic [9:0]            beat1_syndrome;

  logic [TAG_WIDTH-1:0]  meta_tag;
  logic                  meta_valid;
  logic                  meta_dirty;
  logic                  meta_poison;
  logic                  meta_known;
  logic                  line_new;

  logic                  decide_complete;
  logic                  decide_last;
  logic                  line_free;
  logic                  beat0_load;
  logic                  beat1_load;
  logic                  write_merge;
  logic [LINE_WIDTH-1:0] merged_line;

  assign line_free    = (line_state == LINE_EMPTY) || (decide_complete && decide_last);
  assign beat0_load   = line_free && source_valid && !source_last;
  assign beat1_load   = (line_state == LINE_BEAT0) && source_valid && source_last;
  assign beat_consume = beat0_load || beat1_load;
  assign inflight_pop = beat0_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_state <= LINE_EMPTY;
      line_new <= 1'b0;
    end else begin
      line_new <= beat1_load;
      if (beat0_load) begin
        line_state <= LINE_BEAT0;
      end else if (beat1_load) begin
        line_state <= LINE_FULL;
      end else if (decide_complete && decide_last) begin
        line_state <= LINE_EMPTY;
      end
    end
  end

  // A write hit merges into the line, but a new line's beat 0 takes precedence.
  always_ff @(posedge clk) begin
    if (beat0_load) begin
      line_data[255:0] <= source_message[255:0];
      beat0_corrected <= source_corrected;
      beat0_uncorrectable <= source_uncorrectable;
      beat0_syndrome <= source_syndrome;
      beat0_tag <= source_message[META_TAG +: TAG_WIDTH];
      beat0_valid <= source_message[META_VALID];
      beat0_dirty <= source_message[META_DIRTY];
      beat0_poison <= source_message[META_POISON];
    end else if (write_merge) begin
      line_data[255:0] <= merged_line[255:0];
    end
    if (beat1_load) begin
      line_data[511:256] <= source_message[255:0];
      beat1_corrected <= source_corrected;
      beat1_uncorrectable <= source_uncorrectable;
      beat1_syndrome <= source_syndrome;
    end else if (write_merge) begin
      line_data[511:256] <= merged_line[511:256];
    end
  end

  // Metadata from beat 0 unless it is uncorrectable, else from beat 1
  always_ff @(posedge clk) begin
    if (beat1_load) begin
      meta_known <= !beat0_uncorrectable || !source_uncorrectable;
      if (!beat0_uncorrectable) begin
        meta_tag <= beat0_tag;
        meta_valid <= beat0_valid;
        meta_dirty <= beat0_dirty;
        meta_poison <= beat0_poison;
      end else begin
        meta_tag <= source_message[META_TAG +: TAG_WIDTH];
        meta_valid <= source_message[META_VALID];
        meta_dirty <= source_message[META_DIRTY];
        meta_poison <= source_message[META_POISON];
      end
    end
  end

  // ----------------------------------------------------------------------
  // F fetch of the next request
  // ----------------------------------------------------------------------

  logic                   fetch_member;
  logic                   fetch_valid;
  logic [INDEX_WIDTH-1:0] chain_index;
  logic                   member_next_valid;
  logic [5:0]             member_next;

  logic                   query_valid;
  logic [5:0]             query_slot;
  logic                   query_head;
  logic [INDEX_WIDTH-1:0] query_index;
  logic [TAG_WIDTH-1:0]   query_tag;
  logic [ID_WIDTH-1:0]    query_id;
  logic                   query_write;
  logic                   query_reserved;

  assign fetch_member = decide_complete && !decide_last;
  assign fetch_valid  = fetch_member || beat0_load;
  assign head_slot    = inflight_slot[inflight_head];
  assign fetch_slot   = fetch_member ? member_next : head_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= fetch_valid;
    end
  end

  // Members share the chain's index, so only a head reads it from the tracker.
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      query_slot <= fetch_slot;
      query_head <= !fetch_member;
      query_tag <= fetch_tag;
      query_id <= fetch_id;
      query_write <= fetch_write;
      query_reserved <= fetch_reserved;
    end
    if (fetch_member) begin
      query_index <= chain_index;
    end else if (beat0_load) begin
      query_index <= head_index;
    end
  end

  // ----------------------------------------------------------------------
  // Q MSHR and victim match, staged data read
  // ----------------------------------------------------------------------

  logic                   request_valid;
  logic [5:0]             request_slot;
  logic                   request_head;
  logic [TAG_WIDTH-1:0]   request_tag;
  logic [ID_WIDTH-1:0]    request_id;
  logic                   request_write;
  logic                   request_reserved;

  logic                   match_mshr;
  logic [5:0]             match_mshr_entry;
  logic                   match_can_merge;
  logic                   request_waiting;

  // A request that waits in D repeats its match and staged read every cycle.
  assign request_waiting = request_valid && !decide_complete;

  assign mshr_query_index  = query_valid ? query_index : chain_index;
  assign mshr_query_tag    = query_valid ? query_tag : request_tag;

  assign stage_read      = (query_valid && query_write) || (request_waiting && request_write);
  assign stage_read_slot = query_valid ? query_slot : request_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (query_valid) begin
      request_valid <= 1'b1;
    end else if (decide_complete) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      request_slot <= query_slot;
      request_head <= query_head;
      request_tag <= query_tag;
      request_id <= query_id;
      request_write <= query_write;
      request_reserved <= query_reserved;
    end
    if (query_valid && query_head) begin
      chain_index <= query_index;
    end
  end

  // Serving that begins now closes the entry before the decision.
  always_ff @(posedge clk) begin
    if (query_valid || request_waiting) begin
      match_mshr <= mshr_query_match;
      match_mshr_entry <= mshr_query_entry;
      match_can_merge <= mshr_query_can_merge && !(serve_valid && (serve_entry == mshr_query_entry));
    end
  end

  // ----------------------------------------------------------------------
  // Successor of the request in Q and D
  // ----------------------------------------------------------------------

  logic       member_joined;

  // The successor pointer is read at Q and follows every later join, so the
  // decision does not wait for the tracker's read port.
  assign peek_slot     = query_slot;
  assign member_joined = join_valid && (join_previous == (query_valid ? query_slot : request_slot));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      member_next_valid <= 1'b0;
    end else if (query_valid) begin
      member_next_valid <= peek_next_valid || member_joined;
    end else if (member_joined) begin
      member_next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (member_joined) begin
      member_next <= join_slot;
    end else if (query_valid) begin
      member_next <= peek_next;
    end
  end

  // ----------------------------------------------------------------------
  // Chain state
  // ----------------------------------------------------------------------

  logic        chain_stale;
  logic        chain_dirty;
  logic        chain_reserved;
  logic        chain_buffer;
  logic [4:0]  chain_decided;
  logic [63:0] chain_coverage;

  // ----------------------------------------------------------------------
  // D decision
  // ----------------------------------------------------------------------

  typedef enum logic [3:0] {
    OUTCOME_RETRY_NOW,
    OUTCOME_RETRY_INDEX,
    OUTCOME_RETRY_EVENT,
    OUTCOME_RETRY_RESOURCE,
    OUTCOME_MERGE,
    OUTCOME_ANSWER,
    OUTCOME_DROP,
    OUTCOME_WRITE_HIT,
    OUTCOME_ALLOCATE
  } outcome_t;

  outcome_t    outcome;
  logic        decide_ready;
  logic        stale;
  logic        hit;
  logic        poison_base;
  logic        poison_read;
  logic        poison_write;
  logic [63:0] coverage_next;
  logic        need_victim;
  logic        mshr_available;
  logic        victim_available;
  logic        retry;
  logic        answer;
  logic        buffer_use;
  logic [4:0]  pass_decided;
  logic        line_waiting;
  logic        pass_over;

  assign decide_ready = request_valid && (line_state == LINE_FULL);
  assign decide_slot  = request_slot;

  assign stale       = (request_head && decide_stale) || chain_stale;
  assign hit         = meta_valid && (meta_tag == request_tag);
  assign poison_base = meta_poison || beat0_uncorrectable || beat1_uncorrectable;
  assign poison_read = poison_base && (chain_coverage != '1);

  assign coverage_next = chain_coverage | stage_mask;
  assign poison_write  = poison_base && (coverage_next != '1);

  // The line is dirty in DRAM or by the chain's own merges.
  assign need_victim      = meta_valid && (meta_dirty || chain_dirty);
  assign mshr_available   = request_reserved || (!resource_waiting && (mshr_free_count > reserved_count));
  assign victim_available = !need_victim || request_reserved || (!resource_waiting && (victim_free_count > reserved_count));

  // Once another line's beat 0 waits behind the register, the pass ends
  // after PASS_LIMIT decisions and the next member retries with the rest of
  // the chain, so a long chain cannot hold dram_rd without bound.
  assign line_waiting = (line_state == LINE_FULL) && source_valid && !source_last;
  assign pass_over    = line_waiting && (pass_decided == 5'(PASS_LIMIT));

  always_comb begin
    if (stale || pass_over) begin
      outcome = OUTCOME_RETRY_NOW;
    end else if (match_mshr) begin
      if (!match_can_merge) begin
        outcome = OUTCOME_RETRY_INDEX;
      end else if (request_write && !target_space) begin
        outcome = OUTCOME_RETRY_EVENT;
      end else begin
        outcome = OUTCOME_MERGE;
      end
    end else if (!meta_known) begin
      outcome = request_write ? OUTCOME_DROP : OUTCOME_ANSWER;
    end else if (hit) begin
      if (!request_write) begin
        outcome = OUTCOME_ANSWER;
      end else if (chain_reserved || writeback_space) begin
        outcome = OUTCOME_WRITE_HIT;
      end else begin
        outcome = OUTCOME_RETRY_EVENT;
      end
    end else if (request_write && !target_space) begin
      outcome = OUTCOME_RETRY_EVENT;
    end else if (!mshr_available || !victim_available) begin
      outcome = OUTCOME_RETRY_RESOURCE;
    end else begin
      outcome = OUTCOME_ALLOCATE;
    end
  end

  assign retry  = outcome inside {OUTCOME_RETRY_NOW, OUTCOME_RETRY_INDEX, OUTCOME_RETRY_EVENT, OUTCOME_RETRY_RESOURCE};
  assign answer = outcome == OUTCOME_ANSWER;

  // Only a read answer waits, for space in the response queue.
  assign decide_complete = decide_ready && (!answer || hit_ready);
  assign decide_last     = retry || !member_next_valid;
  assign decide_valid    = decide_complete;

  // Pass length
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_decided <= '0;
    end else if (decide_complete && decide_last) begin
      pass_decided <= '0;
    end else if (decide_complete && (pass_decided != 5'(PASS_LIMIT))) begin
      pass_decided <= pass_decided + 5'd1;
    end
  end

  always_comb begin
    case (outcome)
      OUTCOME_RETRY_NOW:      decide_action = ACTION_RETRY_NOW;
      OUTCOME_RETRY_INDEX:    decide_action = ACTION_RETRY_INDEX;
      OUTCOME_RETRY_EVENT:    decide_action = ACTION_RETRY_EVENT;
      OUTCOME_RETRY_RESOURCE: decide_action = ACTION_RETRY_RESOURCE;
      OUTCOME_WRITE_HIT:      decide_action = ACTION_HOLD_BUFFER;
      OUTCOME_DROP:           decide_action = ACTION_COMPLETE;
      OUTCOME_MERGE,
      OUTCOME_ALLOCATE:       decide_action = request_write ? ACTION_HOLD_TARGET : ACTION_FREE;
      default:                decide_action = ACTION_FREE;
    endcase
  end

  // ----------------------------------------------------------------------
  // Write hit merge and write-back
  // ----------------------------------------------------------------------

  logic [LINE_WIDTH-1:0] staged_line;

  assign staged_line = {stage_data1, stage_data0};
  assign write_merge = decide_complete && (outcome == OUTCOME_WRITE_HIT);
  assign buffer_use  = chain_reserved ? chain_buffer : writeback_entry;

  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      merged_line[8*b +: 8] = stage_mask[b] ? staged_line[8*b +: 8] : line_data[8*b +: 8];
    end
  end

  // WRITEBACK_BATCH decisions after its first write hit, reads included, a
  // chain queues its line and goes on in the other one, so no write waits
  // for the end of a long chain. The flush waits for the other line to be
  // free.
  logic flush;

  assign flush = decide_complete && chain_reserved && (chain_decided >= 5'(WRITEBACK_BATCH - 1)) && writeback_space;

  assign decide_buffer  = buffer_use;
  assign reserve_valid  = write_merge && !chain_reserved;
  assign reserve_index  = chain_index;
  assign capture_valid  = write_merge;
  assign capture_entry  = buffer_use;
  assign capture_data   = merged_line;
  assign capture_tag    = meta_tag;
  assign capture_poison = poison_write;
  assign commit_valid   = (decide_complete && decide_last && (chain_reserved || write_merge)) || flush;
  assign commit_entry   = buffer_use;

  // Dirty and coverage hold for the whole chain, across flushes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_stale <= 1'b0;
      chain_dirty <= 1'b0;
      chain_reserved <= 1'b0;
      chain_buffer <= 1'b0;
      chain_decided <= '0;
      chain_coverage <= '0;
    end else if ((query_valid && query_head) || (decide_complete && decide_last)) begin
      chain_stale <= 1'b0;
      chain_dirty <= 1'b0;
      chain_reserved <= 1'b0;
      chain_decided <= '0;
      chain_coverage <= '0;
    end else begin
      if (index_event_valid && index_event_install && (index_event_index == chain_index) && (line_state != LINE_EMPTY)) begin
        chain_stale <= 1'b1;
      end
      if (flush) begin
        chain_reserved <= 1'b0;
        chain_decided <= '0;
      end else if (write_merge || (decide_complete && chain_reserved)) begin
        if (chain_decided != '1) begin
          chain_decided <= chain_decided + 5'd1;
        end
      end
      if (write_merge) begin
        chain_dirty <= 1'b1;
        chain_coverage <= coverage_next;
      end
      if (write_merge && !flush) begin
        chain_reserved <= 1'b1;
        chain_buffer <= buffer_use;
      end
    end
  end

  // ----------------------------------------------------------------------
  // MSHR commands and victim push
  // ----------------------------------------------------------------------

  logic                             push_second;
  logic [TAG_WIDTH+INDEX_WIDTH-1:0] push_line_held;
  logic                             push_poison_held;
  logic                             evict;

  assign alloc_valid            = decide_complete && (outcome == OUTCOME_ALLOCATE);
  assign alloc_index            = chain_index;
  assign alloc_tag              = request_tag;
  assign alloc_own_victim       = need_victim;
  assign alloc_own_victim_entry = victim_free_entry;
  assign merge_valid            = decide_complete && (outcome == OUTCOME_MERGE);
  assign merge_entry            = match_mshr_entry;
  assign target_write           = request_write;
  assign target_slot            = request_slot;
  assign target_id              = request_id;

  // Both beats of a dirty line leave on consecutive cycles.
  assign evict       = alloc_valid && need_victim;
  assign push_valid  = evict || push_second;
  assign push_last   = push_second;
  assign push_line   = push_second ? push_line_held : {meta_tag, chain_index};
  assign push_data   = push_second ? line_data[511:256] : line_data[255:0];
  assign push_poison = push_second ? push_poison_held : poison_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_second <= 1'b0;
    end else begin
      push_second <= evict;
    end
  end

  always_ff @(posedge clk) begin
    if (evict) begin
      push_line_held <= {meta_tag, chain_index};
      push_poison_held <= poison_read;
    end
  end

  // ----------------------------------------------------------------------
  // Read hit beats
  // ----------------------------------------------------------------------

  logic                answer_second;
  logic [ID_WIDTH-1:0] answer_id;
  logic                answer_poison;
  logic                answer_now;

  assign answer_now = decide_complete && answer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_second <= 1'b0;
    end else begin
      answer_second <= answer_now;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_now) begin
      answer_id <= request_id;
      answer_poison <= !meta_known || poison_read;
    end
  end

  assign hit_valid  = answer_now || answer_second;
  assign hit_last   = answer_second;
  assign hit_id     = answer_second ? answer_id : request_id;
  assign hit_data   = answer_second ? line_data[511:256] : line_data[255:0];
  assign hit_poison = answer_second ? answer_poison : (!meta_known || poison_read);

  // ----------------------------------------------------------------------
  // Counter events and error log
  // ----------------------------------------------------------------------

  logic beat0_error;

  assign event_hit   = decide_complete && ((answer && meta_known && !match_mshr) || (outcome == OUTCOME_WRITE_HIT));
  assign event_miss  = merge_valid || alloc_valid;

  assign beat0_error = beat0_corrected || beat0_uncorrectable;

  always_comb begin
    event_corrected     = 2'(line_new && beat0_corrected) + 2'(line_new && beat1_corrected);
    event_uncorrectable = 2'(line_new && beat0_uncorrectable) + 2'(line_new && beat1_uncorrectable);
  end

  assign error_valid         = line_new && (beat0_error || beat1_corrected || beat1_uncorrectable);
  assign error_uncorrectable = beat0_error ? beat0_uncorrectable : beat1_uncorrectable;
  assign error_beat          = !beat0_error;
  assign error_syndrome      = beat0_error ? beat0_syndrome : beat1_syndrome;
  assign error_index         = chain_index;

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = dram_rd_valid
                      | !dram_rd_ready
                      | decode_valid
                      | decoded_valid
                      | (queue_count != '0)
                      | read_issued
                      | (inflight_count != '0)
                      | (line_state != LINE_EMPTY)
                      | query_valid
                      | request_valid
                      | push_second
                      | answer_second
                      | line_new;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // The chain_stale mark is seen from two cycles after an install is
  // accepted. Until then the installing MSHR still matches, so every
  // decision of its index is a retry.
  assert property (@(posedge clk) disable iff (!reset_n)
    !(decide_complete && index_event_valid && index_event_install && (index_event_index == chain_index)) || retry);

  assert property (@(posedge clk) disable iff (!reset_n)
    !(beat0_load) || (inflight_count != '0));

  assert property (@(posedge clk) disable iff (!reset_n)
    queue_count <= 3'(BEAT_QUEUE_DEPTH));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(query_valid && request_waiting));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(decide_complete && (push_second || answer_second)));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(decoded_valid && (line_state == LINE_BEAT0) && (queue_count == '0)) || (decoded_last));

  // After a flush the next write hit of the chain always finds a free line
  assert property (@(posedge clk) disable iff (!reset_n)
    !(decide_ready && hit && meta_known && !match_mshr && !stale && request_write && chain_dirty && !chain_reserved) || (writeback_space));

endmodule
