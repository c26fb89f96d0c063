// ----------------------------------------------------------------------
// dcc_tracker.sv
// Lookup tracker with per-index chains
// ----------------------------------------------------------------------

module dcc_tracker
  import dcc_pkg::*;
#(
  parameter int INDEX_WIDTH = 28,
  parameter int TAG_WIDTH   = 12,
  parameter int ID_WIDTH    = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,
  output logic                   clock_enable,

  // Slot claim and activation from ingress
  output logic [SLOTS-1:0]       slot_free,
  output logic [6:0]             slot_free_count,
  input  logic                   claim_valid,
  input  logic [5:0]             claim_slot,
  input  logic                   request_valid,
  input  logic [5:0]             request_slot,
  input  logic [INDEX_WIDTH-1:0] request_index,
  input  logic [TAG_WIDTH-1:0]   request_tag,
  input  logic [ID_WIDTH-1:0]    request_id,
  input  logic                   request_write,

  // Lookup read candidate
  output logic                   lookup_valid,
  output logic [5:0]             lookup_slot,
  output logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic                   lookup_issue,
  input  logic                   lookup_block,

  // Accepted write-back or install commands
  input  logic                   index_event_valid,
  input  logic                   index_event_install,
  input  logic [INDEX_WIDTH-1:0] index_event_index,

  // Entry fetch for the lookup
  input  logic [5:0]             head_slot,
  output logic [INDEX_WIDTH-1:0] head_index,
  input  logic [5:0]             fetch_slot,
  output logic [TAG_WIDTH-1:0]   fetch_tag,
  output logic [ID_WIDTH-1:0]    fetch_id,
  output logic                   fetch_write,
  output logic                   fetch_reserved,

  // Decision
  input  logic [5:0]             peek_slot,
  output logic                   peek_next_valid,
  output logic [5:0]             peek_next,
  output logic                   join_valid,
  output logic [5:0]             join_previous,
  output logic [5:0]             join_slot,
  input  logic [5:0]             decide_slot,
  output logic                   decide_stale,
  input  logic                   decide_valid,
  input  action_t                decide_action,
  input  logic                   decide_buffer,

  // Resources
  input  logic [5:0]             mshr_free_count,
  input  logic [5:0]             victim_free_count,
  input  logic                   writeback_space,
  output logic                   resource_waiting,
  output logic [5:0]             reserved_count,
  output logic                   target_space,

  // Write completions
  input  logic                   buffer_written_valid,
  input  logic                   buffer_written_buffer,
  input  logic                   write_done_valid,
  input  logic                   install_done_valid,
  input  logic [SLOTS-1:0]       install_done_slots,
  output logic [SLOTS-1:0]       complete_pending,
  input  logic [5:0]             complete_slot,
  output logic [ID_WIDTH-1:0]    complete_id,
  output logic                   complete_poison,
  input  logic                   complete_taken,

  output logic                   event_retry
);

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic logic [SLOTS-1:0] lowest_one_hot(input logic [SLOTS-1:0] vector);
    return vector & (~vector + SLOTS'(1));
  endfunction

  function automatic logic [5:0] encode(input logic [SLOTS-1:0] one_hot);
    logic [5:0] number;
    number = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (one_hot[e]) begin
        number = number | 6'(e);
      end
    end
    return number;
  endfunction

  function automatic logic [SLOTS-1:0] decode(input logic [5:0] number);
    return SLOTS'(1) << number;
  endfunction

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  entry_state_t [SLOTS-1:0]            state;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]   entry_index;
  logic [SLOTS-1:0][TAG_WIDTH-1:0]     entry_tag;
  logic [SLOTS-1:0][ID_WIDTH-1:0]      entry_id;
  logic [SLOTS-1:0][5:0]               entry_next;
  logic [SLOTS-1:0]                    entry_write;
  logic [SLOTS-1:0]                    next_valid;
  logic [SLOTS-1:0]                    stale;
  logic [SLOTS-1:0]                    reserved;
  logic [SLOTS-1:0]                    buffer;
  logic [SLOTS-1:0]                    poison;
  logic [SLOTS-1:0]                    target;

  logic [SLOTS-1:0]                    undecided;
  logic [SLOTS-1:0]                    pending;
  logic [SLOTS-1:0]                    index_equal;
  logic [SLOTS-1:0]                    event_equal;
  logic [SLOTS-1:0]                    match_vector;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      slot_free[e]        = state[e] == ENTRY_FREE;
      pending[e]          = state[e] == ENTRY_PENDING;
      complete_pending[e] = state[e] == ENTRY_COMPLETE;
      undecided[e]        = (state[e] == ENTRY_PENDING)
                          | (state[e] == ENTRY_ISSUING)
                          | (state[e] == ENTRY_INFLIGHT)
                          | (state[e] == ENTRY_CHAINED)
                          | (state[e] == ENTRY_WAIT_INDEX)
                          | (state[e] == ENTRY_WAIT_EVENT)
                          | (state[e] == ENTRY_WAIT_RESOURCE);
      index_equal[e]      = entry_index[e] == request_index;
      event_equal[e]      = entry_index[e] == index_event_index;
    end
  end

  // ----------------------------------------------------------------------
  // Index match at activation
  // ----------------------------------------------------------------------

  logic       match_any;
  logic [5:0] match_slot;
  logic       decide_retry;
  logic       match_deciding;
  logic       chain_join;
  logic       new_head;

  // The youngest undecided entry of an index is the one without a successor.
  assign match_vector = undecided & ~next_valid & index_equal;
  assign match_any    = match_vector != '0;
  assign match_slot   = encode(match_vector);

  assign decide_retry = decide_action inside {ACTION_RETRY_NOW, ACTION_RETRY_INDEX, ACTION_RETRY_EVENT, ACTION_RETRY_RESOURCE};

  // A request that meets its chain's last entry in the cycle that entry is
  // decided starts a chain of its own, because the lookup has already seen
  // that entry's successor pointer.
  assign match_deciding = decide_valid && !decide_retry && match_vector[decide_slot];
  assign chain_join     = request_valid && match_any && !match_deciding;
  assign new_head       = request_valid && !chain_join;

  // ----------------------------------------------------------------------
  // Lookup read candidate
  // ----------------------------------------------------------------------

  logic [SLOTS-1:0] pick_above;
  logic [SLOTS-1:0] pick_upper;
  logic [SLOTS-1:0] pick_one_hot;
  logic             pick_valid;
  logic [5:0]       pick_slot;
  logic             candidate_consumed;
  logic             candidate_free;
  logic             load_pick;
  logic             load_bypass;
  logic             block_release;

  // Round robin over pending heads
  assign pick_upper   = pending & pick_above;
  assign pick_one_hot = (pick_upper != '0) ? lowest_one_hot(pick_upper) : lowest_one_hot(pending);
  assign pick_valid   = pending != '0;
  assign pick_slot    = encode(pick_one_hot);

  assign candidate_consumed = lookup_valid && (lookup_issue || lookup_block);
  assign candidate_free     = !lookup_valid || candidate_consumed;
  assign load_pick          = candidate_free && pick_valid;
  assign load_bypass        = candidate_free && !pick_valid && new_head;

  // A blocked head whose index is released in the same cycle goes straight back to pending.
  assign block_release = index_event_valid && (lookup_index == index_event_index);

  logic [INDEX_WIDTH-1:0] pick_index;

  always_comb begin
    pick_index = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (pick_one_hot[e]) begin
        pick_index = pick_index | entry_index[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_slot <= '0;
      pick_above <= '0;
    end else begin
      if (load_pick) begin
        lookup_valid <= 1'b1;
        lookup_slot <= pick_slot;
        pick_above <= ~(pick_one_hot | (pick_one_hot - SLOTS'(1)));
      end else if (load_bypass) begin
        lookup_valid <= 1'b1;
        lookup_slot <= request_slot;
      end else if (candidate_consumed) begin
        lookup_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_pick) begin
      lookup_index <= pick_index;
    end else if (load_bypass) begin
      lookup_index <= request_index;
    end
  end

  // ----------------------------------------------------------------------
  // Resource waiters, oldest first
  // ----------------------------------------------------------------------

  logic [5:0] resource_queue [SLOTS];
  logic [5:0] resource_head;
  logic [5:0] resource_tail;
  logic [6:0] resource_count;
  logic       resource_push;
  logic       resource_grant;
  logic [5:0] grant_slot;
  logic       reservation_release;

  assign resource_push       = decide_valid && (decide_action == ACTION_RETRY_RESOURCE);
  assign resource_waiting    = resource_count != '0;
  assign resource_grant      = resource_waiting
                             && (mshr_free_count > reserved_count)
                             && (victim_free_count > reserved_count);
  assign grant_slot          = resource_queue[resource_head];
  assign reservation_release = decide_valid && reserved[decide_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resource_head <= '0;
      resource_tail <= '0;
      resource_count <= '0;
      reserved_count <= '0;
    end else begin
      if (resource_push) begin
        resource_tail <= resource_tail + 6'd1;
      end
      if (resource_grant) begin
        resource_head <= resource_head + 6'd1;
      end
      resource_count <= resource_count + 7'(resource_push) - 7'(resource_grant);
      reserved_count <= reserved_count + 6'(resource_grant) - 6'(reservation_release);
    end
  end

  always_ff @(posedge clk) begin
    if (resource_push) begin
      resource_queue[resource_tail] <= decide_slot;
    end
  end

  // ----------------------------------------------------------------------
  // Write target count
  // ----------------------------------------------------------------------

  logic [4:0] target_count;
  logic       target_add;
  logic       target_remove;

  assign target_add    = decide_valid && (decide_action == ACTION_HOLD_TARGET);
  assign target_remove = complete_taken && target[complete_slot];
  assign target_space  = target_count < 5'(WRITE_TARGET_LIMIT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      target_count <= '0;
    end else begin
      target_count <= target_count + 5'(target_add) - 5'(target_remove);
    end
  end

  // ----------------------------------------------------------------------
  // Retry count
  // ----------------------------------------------------------------------

  logic [1:0] retry_backlog;
  logic [2:0] retry_total;

  // A decision and a blocked read can both enter the retry queue in one
  // cycle, so the second one is counted a cycle later.
  assign retry_total = 3'(retry_backlog) + 3'(decide_valid && decide_retry) + 3'(lookup_block);
  assign event_retry = retry_total != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_backlog <= '0;
    end else if (retry_total > 3'd3) begin
      retry_backlog <= 2'd3;
    end else begin
      retry_backlog <= 2'(retry_total - 3'(event_retry));
    end
  end

  // ----------------------------------------------------------------------
  // Free slot count
  // ----------------------------------------------------------------------

  logic slot_release;

  assign slot_release = decide_valid && (decide_action == ACTION_FREE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_free_count <= 7'(SLOTS);
    end else begin
      slot_free_count <= slot_free_count + 7'(slot_release) + 7'(complete_taken) - 7'(claim_valid);
    end
  end

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  logic [SLOTS-1:0] claim_select;
  logic [SLOTS-1:0] request_select;
  logic [SLOTS-1:0] join_select;
  logic [SLOTS-1:0] decide_select;
  logic [SLOTS-1:0] complete_select;
  logic [SLOTS-1:0] grant_select;
  logic [SLOTS-1:0] candidate_select;
  logic [SLOTS-1:0] pick_select;
  logic             event_release;

  assign claim_select     = claim_valid ? decode(claim_slot) : '0;
  assign request_select   = request_valid ? decode(request_slot) : '0;
  assign join_select      = chain_join ? decode(match_slot) : '0;
  assign decide_select    = decide_valid ? decode(decide_slot) : '0;
  assign complete_select  = complete_taken ? decode(complete_slot) : '0;
  assign grant_select     = resource_grant ? decode(grant_slot) : '0;
  assign candidate_select = candidate_consumed ? decode(lookup_slot) : '0;
  assign pick_select      = load_pick ? pick_one_hot : '0;
  assign event_release    = writeback_space && target_space;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int e = 0; e < SLOTS; e++) begin
        state[e] <= ENTRY_FREE;
      end
      next_valid <= '0;
      stale <= '0;
      reserved <= '0;
      buffer <= '0;
      poison <= '0;
      target <= '0;
    end else begin
      for (int e = 0; e < SLOTS; e++) begin
        // Activation
        if (request_select[e]) begin
          if (chain_join) begin
            state[e] <= ENTRY_CHAINED;
          end else if (load_bypass) begin
            state[e] <= ENTRY_ISSUING;
          end else begin
            state[e] <= ENTRY_PENDING;
          end
          next_valid[e] <= 1'b0;
          stale[e] <= 1'b0;
          reserved[e] <= 1'b0;
          poison[e] <= 1'b0;
          target[e] <= 1'b0;
        end else if (claim_select[e]) begin
          state[e] <= ENTRY_CLAIMED;
        end

        // Decision
        if (decide_select[e]) begin
          reserved[e] <= 1'b0;
          case (decide_action)
            ACTION_FREE: begin
              state[e] <= ENTRY_FREE;
            end
            ACTION_HOLD_BUFFER: begin
              state[e] <= ENTRY_HOLD_BUFFER;
              buffer[e] <= decide_buffer;
            end
            ACTION_HOLD_TARGET: begin
              state[e] <= ENTRY_HOLD_TARGET;
              target[e] <= 1'b1;
            end
            ACTION_COMPLETE: begin
              state[e] <= ENTRY_COMPLETE;
              poison[e] <= 1'b1;
            end
            ACTION_RETRY_NOW: begin
              state[e] <= ENTRY_PENDING;
            end
            ACTION_RETRY_INDEX: begin
              if (index_event_valid && event_equal[e]) begin
                state[e] <= ENTRY_PENDING;
              end else begin
                state[e] <= ENTRY_WAIT_INDEX;
              end
            end
            ACTION_RETRY_EVENT: begin
              state[e] <= ENTRY_WAIT_EVENT;
            end
            default: begin
              state[e] <= ENTRY_WAIT_RESOURCE;
            end
          endcase
        end

        // Candidate
        if (pick_select[e]) begin
          state[e] <= ENTRY_ISSUING;
        end else if (candidate_select[e]) begin
          if (lookup_issue) begin
            state[e] <= ENTRY_INFLIGHT;
            stale[e] <= 1'b0;
          end else if (block_release) begin
            state[e] <= ENTRY_PENDING;
          end else begin
            state[e] <= ENTRY_WAIT_INDEX;
          end
        end

        // Waits
        if ((state[e] == ENTRY_WAIT_INDEX) && index_event_valid && event_equal[e]) begin
          state[e] <= ENTRY_PENDING;
        end
        if ((state[e] == ENTRY_WAIT_EVENT) && event_release) begin
          state[e] <= ENTRY_PENDING;
        end
        if (grant_select[e]) begin
          state[e] <= ENTRY_PENDING;
          reserved[e] <= 1'b1;
        end

        // Stale heads read the line before the install
        if ((state[e] == ENTRY_INFLIGHT) && index_event_valid && index_event_install && event_equal[e]) begin
          stale[e] <= 1'b1;
        end

        // Chain link
        if (join_select[e]) begin
          next_valid[e] <= 1'b1;
        end

        // Completions
        if ((state[e] == ENTRY_HOLD_BUFFER) && buffer_written_valid && (buffer[e] == buffer_written_buffer)) begin
          state[e] <= ENTRY_HOLD_WRITTEN;
        end
        if ((state[e] == ENTRY_HOLD_WRITTEN) && write_done_valid) begin
          state[e] <= ENTRY_COMPLETE;
        end
        if ((state[e] == ENTRY_HOLD_TARGET) && install_done_valid && install_done_slots[e]) begin
          state[e] <= ENTRY_COMPLETE;
        end
        if (complete_select[e]) begin
          state[e] <= ENTRY_FREE;
        end
      end
    end
  end

  // Entry fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < SLOTS; e++) begin
      if (request_select[e]) begin
        entry_index[e] <= request_index;
        entry_tag[e] <= request_tag;
        entry_id[e] <= request_id;
        entry_write[e] <= request_write;
      end
      if (join_select[e]) begin
        entry_next[e] <= request_slot;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read ports
  // ----------------------------------------------------------------------

  assign head_index     = entry_index[head_slot];
  assign fetch_tag      = entry_tag[fetch_slot];
  assign fetch_id       = entry_id[fetch_slot];
  assign fetch_write    = entry_write[fetch_slot];
  assign fetch_reserved = reserved[fetch_slot];

  assign peek_next_valid = next_valid[peek_slot];
  assign peek_next       = entry_next[peek_slot];
  assign join_valid      = chain_join;
  assign join_previous   = match_slot;
  assign join_slot       = request_slot;
  assign decide_stale    = stale[decide_slot];

  assign complete_id     = entry_id[complete_slot];
  assign complete_poison = poison[complete_slot];

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = claim_valid
                      | (retry_backlog != '0)
                      | request_valid
                      | (slot_free != '1)
                      | lookup_valid
                      | index_event_valid;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  logic [SLOTS-1:0] issue_equal;
  logic [SLOTS-1:0] claimed;
  logic [SLOTS-1:0] chained;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      issue_equal[e] = (state[e] == ENTRY_INFLIGHT) && (entry_index[e] == lookup_index);
      claimed[e]     = state[e] == ENTRY_CLAIMED;
      chained[e]     = state[e] == ENTRY_CHAINED;
    end
  end

  // One chain per index
  assert property (@(posedge clk) disable iff (!reset_n)
    !(request_valid) || ((match_vector & (match_vector - 1'b1)) == '0));

  // One head per index in flight
  assert property (@(posedge clk) disable iff (!reset_n)
    !(lookup_valid && lookup_issue) || (issue_equal == '0));

  // Slot accounting
  assert property (@(posedge clk) disable iff (!reset_n)
    !(claim_valid) || (slot_free[claim_slot]));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(request_valid && !claim_valid) || (claimed[request_slot]));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(complete_taken) || (complete_pending[complete_slot]));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(decide_valid) || (undecided[decide_slot]));

  assert property (@(posedge clk) disable iff (!reset_n)
    slot_free_count == 7'($countones(slot_free)));

  // At most 16 slots held by write targets
  assert property (@(posedge clk) disable iff (!reset_n)
    target_count <= 5'(WRITE_TARGET_LIMIT));

  // Chain order, a successor still waits behind its predecessor
  assert property (@(posedge clk) disable iff (!reset_n)
    !(decide_valid && next_valid[decide_slot]) || (chained[entry_next[decide_slot]]));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(lookup_issue || lookup_block) || (lookup_valid));

  assert property (@(posedge clk) disable iff (!reset_n)
    resource_count <= 7'(SLOTS));

endmodule
