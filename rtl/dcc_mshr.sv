// ----------------------------------------------------------------------
// dcc_mshr.sv
// Miss status holding registers with target list
// ----------------------------------------------------------------------

module dcc_mshr #(
  parameter int MSHR_ENTRIES = 24,
  parameter int INDEX_WIDTH  = 28,
  parameter int TAG_WIDTH    = 12,
  parameter int ID_WIDTH     = 16
) (
  input  logic                             clk,
  input  logic                             reset_n,
  output logic                             clock_enable,

  // Match query
  input  logic [INDEX_WIDTH-1:0]           query_index,
  input  logic [TAG_WIDTH-1:0]             query_tag,
  output logic                             query_match,
  output logic [5:0]                       query_entry,
  output logic                             query_tag_equal,
  output logic                             query_can_merge,
  output logic [5:0]                       free_count,
  output logic [5:0]                       free_entry,

  // Allocate and merge
  input  logic                             alloc_valid,
  input  logic [INDEX_WIDTH-1:0]           alloc_index,
  input  logic [TAG_WIDTH-1:0]             alloc_tag,
  input  logic                             alloc_own_victim,
  input  logic [4:0]                       alloc_own_victim_entry,
  input  logic                             merge_valid,
  input  logic [5:0]                       merge_entry,
  input  logic                             target_write,
  input  logic [5:0]                       target_slot,
  input  logic [ID_WIDTH-1:0]              target_id,

  // Media read request
  output logic                             media_req_valid,
  input  logic                             media_req_ready,
  output logic [TAG_WIDTH+INDEX_WIDTH-1:0] media_req_addr,
  output logic [5:0]                       media_req_id,

  // Release
  input  logic                             install_accepted,
  input  logic [5:0]                       install_accepted_entry,
  output logic                             freed,

  // Fill unit
  input  logic                             fill_mshr_serve_valid,
  input  logic [5:0]                       fill_mshr_serve_entry,
  output logic                             mshr_fill_target_valid,
  input  logic                             fill_mshr_target_ready,
  output logic                             mshr_fill_target_write,
  output logic [5:0]                       mshr_fill_target_slot,
  output logic [ID_WIDTH-1:0]              mshr_fill_target_id,
  output logic                             mshr_fill_target_last,
  output logic [INDEX_WIDTH-1:0]           mshr_fill_index,
  output logic [TAG_WIDTH-1:0]             mshr_fill_tag,
  output logic                             mshr_fill_own_victim,
  output logic [4:0]                       mshr_fill_own_victim_entry
);

  localparam int ENTRIES              = MSHR_ENTRIES;
  localparam int ROW_WIDTH            = (MSHR_ENTRIES <= 32) ? 5 : 6;
  localparam int TARGET_ADDRESS_WIDTH = ROW_WIDTH + 2;
  localparam int WORD_SLOT            = 1;
  localparam int WORD_ID              = 7;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  // Bit i is set when any bit at or below i is set, built as a log-depth tree
  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    result = vector;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_one_hot(input logic [ENTRIES-1:0] vector);
    return vector & ~(prefix_or(vector) << 1);
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [5:0] number;
    number = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (one_hot[e]) begin
        number = number | 6'(e);
      end
    end
    return number;
  endfunction

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_serving;
  logic [ENTRIES-1:0]     entry_request;
  logic [ENTRIES-1:0]     entry_own_victim;
  logic [2:0]             entry_count [ENTRIES];
  logic [INDEX_WIDTH-1:0] entry_index [ENTRIES];
  logic [TAG_WIDTH-1:0]   entry_tag [ENTRIES];
  logic [4:0]             entry_own_victim_entry [ENTRIES];

  logic                   release_valid;
  logic [5:0]             release_entry;
  logic                   request_issue;
  logic [5:0]             pick_entry;

  logic [ENTRIES-1:0]     free_one_hot;
  logic [ENTRIES-1:0]     alloc_select;
  logic [ENTRIES-1:0]     merge_select;
  logic [ENTRIES-1:0]     release_select;
  logic [ENTRIES-1:0]     serve_select;
  logic [ENTRIES-1:0]     pick_one_hot;
  logic [ENTRIES-1:0]     issue_select;
  logic [ROW_WIDTH-1:0]   serve_row;
  logic [ROW_WIDTH-1:0]   pick_row;
  logic [ROW_WIDTH-1:0]   read_row;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [TAG_WIDTH-1:0]   read_tag;

  assign serve_row = fill_mshr_serve_entry[ROW_WIDTH-1:0];

  // Entry decode
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_one_hot[e]   = free_entry == 6'(e);
      alloc_select[e]   = alloc_valid && free_one_hot[e];
      merge_select[e]   = merge_valid && (merge_entry == 6'(e));
      release_select[e] = release_valid && (release_entry == 6'(e));
      serve_select[e]   = fill_mshr_serve_valid && (fill_mshr_serve_entry == 6'(e));
      pick_one_hot[e]   = pick_entry == 6'(e);
      issue_select[e]   = request_issue && pick_one_hot[e];
    end
  end

  // Entry flags and target counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_serving <= '0;
      entry_request <= '0;
      entry_own_victim <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_count[e] <= '0;
      end
    end else begin
      entry_valid <= (entry_valid | alloc_select) & ~release_select;
      entry_serving <= (entry_serving | serve_select) & ~release_select;
      entry_request <= (entry_request | alloc_select) & ~issue_select;
      entry_own_victim <= (entry_own_victim & ~alloc_select) | (alloc_select & {ENTRIES{alloc_own_victim}});
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_select[e]) begin
          entry_count[e] <= 3'd1;
        end else if (merge_select[e]) begin
          entry_count[e] <= entry_count[e] + 3'd1;
        end
      end
    end
  end

  // Entry address and victim links
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_select[e]) begin
        entry_index[e] <= alloc_index;
        entry_tag[e] <= alloc_tag;
        entry_own_victim_entry[e] <= alloc_own_victim_entry;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Match query
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] index_hit;
  logic [ENTRIES-1:0] tag_hit;
  logic [ENTRIES-1:0] entry_open;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      index_hit[e]  = entry_valid[e] && (entry_index[e] == query_index);
      tag_hit[e]    = entry_tag[e] == query_tag;
      entry_open[e] = !entry_serving[e] && (entry_count[e] != 3'd4);
    end
  end

  assign query_match     = |index_hit;
  assign query_entry     = encode(index_hit);
  assign query_tag_equal = |(index_hit & tag_hit);
  assign query_can_merge = |(index_hit & tag_hit & entry_open);

  // ----------------------------------------------------------------------
  // Free list
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] free_keep_one_hot;
  logic [ENTRIES-1:0] free_take_one_hot;

  // Both successors are prepared from registers, so alloc_valid only selects.
  assign free_vector       = ~entry_valid | release_select;
  assign free_keep_one_hot = lowest_one_hot(free_vector);
  assign free_take_one_hot = lowest_one_hot(free_vector & ~free_one_hot);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_entry <= '0;
      free_count <= 6'(ENTRIES);
    end else begin
      if (alloc_valid) begin
        free_entry <= encode(free_take_one_hot);
      end else begin
        free_entry <= encode(free_keep_one_hot);
      end
      free_count <= free_count + 6'(release_valid) - 6'(alloc_valid);
    end
  end

  // Release one cycle after install acceptance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_entry <= '0;
      freed <= 1'b0;
    end else begin
      release_valid <= install_accepted;
      if (install_accepted) begin
        release_entry <= install_accepted_entry;
      end
      freed <= release_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Target list
  // ----------------------------------------------------------------------

  logic                            command_valid;
  logic [ROW_WIDTH-1:0]            command_entry;
  logic [63:0]                     target_word;
  logic [63:0]                     command_word;
  logic [1:0]                      command_target;

  logic                            reader_active;
  logic [ROW_WIDTH-1:0]            reader_entry;
  logic [1:0]                      reader_target;
  logic                            reader_last;
  logic                            reader_read;
  logic                            reader_read_last;
  logic                            read_issue;

  logic                            target_enable;
  logic [TARGET_ADDRESS_WIDTH-1:0] target_address;
  logic [63:0]                     target_read_data;

  // Target word: write flag, slot, id
  assign target_word = 64'({target_id, target_slot, target_write});

  // Command register, written to the list one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= alloc_valid || merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid || merge_valid) begin
      if (alloc_valid) begin
        command_entry <= free_entry[ROW_WIDTH-1:0];
      end else begin
        command_entry <= merge_entry[ROW_WIDTH-1:0];
      end
      command_word <= target_word;
    end
  end

  // The count already includes the command, so the new target sits at count - 1.
  assign command_target = entry_count[command_entry][1:0] - 2'd1;

  // Target reader for the serving entry
  assign reader_last = (3'(reader_target) + 3'd1) == entry_count[reader_entry];
  assign read_issue  = reader_active && !command_valid && !reader_read && !mshr_fill_target_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reader_active <= 1'b0;
      reader_entry <= '0;
      reader_target <= '0;
      reader_read <= 1'b0;
      reader_read_last <= 1'b0;
    end else begin
      reader_read <= read_issue;
      if (fill_mshr_serve_valid) begin
        reader_active <= 1'b1;
        reader_entry <= serve_row;
        reader_target <= '0;
      end else if (read_issue) begin
        reader_active <= !reader_last;
        reader_target <= reader_target + 2'd1;
        reader_read_last <= reader_last;
      end
    end
  end

  // Target word to the fill unit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mshr_fill_target_valid <= 1'b0;
      mshr_fill_target_write <= 1'b0;
      mshr_fill_target_slot <= '0;
      mshr_fill_target_id <= '0;
      mshr_fill_target_last <= 1'b0;
    end else if (reader_read) begin
      mshr_fill_target_valid <= 1'b1;
      mshr_fill_target_write <= target_read_data[0];
      mshr_fill_target_slot <= target_read_data[WORD_SLOT +: 6];
      mshr_fill_target_id <= target_read_data[WORD_ID +: ID_WIDTH];
      mshr_fill_target_last <= reader_read_last;
    end else if (fill_mshr_target_ready) begin
      mshr_fill_target_valid <= 1'b0;
    end
  end

  // Commands write without waiting, reads take the free cycles
  assign target_enable = command_valid || read_issue;

  always_comb begin
    if (command_valid) begin
      target_address = {command_entry, command_target};
    end else begin
      target_address = {reader_entry, reader_target};
    end
  end

  if (MSHR_ENTRIES <= 32) begin : target_list
    dcc_sram_128x64 u_target_ram (
      .clk        (clk),
      .enable     (target_enable),
      .write      (command_valid),
      .address    (target_address),
      .write_data (command_word),
      .read_data  (target_read_data)
    );
  end else begin : target_list
    dcc_sram_256x64 u_target_ram (
      .clk        (clk),
      .enable     (target_enable),
      .write      (command_valid),
      .address    (target_address),
      .write_data (command_word),
      .read_data  (target_read_data)
    );
  end

  // One address read port, shared by the serve and the media request
  assign read_row   = fill_mshr_serve_valid ? serve_row : pick_row;
  assign read_index = entry_index[read_row];
  assign read_tag   = entry_tag[read_row];

  // Serving entry details
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mshr_fill_own_victim <= 1'b0;
      mshr_fill_own_victim_entry <= '0;
    end else if (fill_mshr_serve_valid) begin
      mshr_fill_own_victim <= entry_own_victim[serve_row];
      mshr_fill_own_victim_entry <= entry_own_victim_entry[serve_row];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_mshr_serve_valid) begin
      mshr_fill_index <= read_index;
      mshr_fill_tag <= read_tag;
    end
  end

  // ----------------------------------------------------------------------
  // Media read requests
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] request_above;
  logic [ENTRIES-1:0] request_upper;
  logic [ENTRIES-1:0] request_one_hot;
  logic               pick_valid;
  logic               pick_checked;

  // Round robin over entries still to be requested
  assign request_upper   = entry_request & request_above;
  assign request_one_hot = (request_upper != '0) ? lowest_one_hot(request_upper) : lowest_one_hot(entry_request);

  assign pick_row      = pick_entry[ROW_WIDTH-1:0];
  assign request_issue = pick_valid && pick_checked && !media_req_valid && !fill_mshr_serve_valid;

  // Pick, then issue in the following cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_checked <= 1'b0;
      pick_entry <= '0;
      request_above <= '0;
    end else if (!pick_valid) begin
      pick_valid <= entry_request != '0;
      pick_checked <= 1'b0;
      pick_entry <= encode(request_one_hot);
    end else if (!pick_checked) begin
      pick_checked <= 1'b1;
      request_above <= prefix_or(pick_one_hot) << 1;
    end else if (request_issue) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      media_req_valid <= 1'b0;
      media_req_id <= '0;
      media_req_addr <= '0;
    end else if (request_issue) begin
      media_req_valid <= 1'b1;
      media_req_id <= pick_entry;
      media_req_addr <= {read_tag, read_index};
    end else if (media_req_ready) begin
      media_req_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = alloc_valid
                      | merge_valid
                      | install_accepted
                      | fill_mshr_serve_valid
                      | (entry_valid != '0)
                      | release_valid
                      | freed
                      | command_valid
                      | media_req_valid
                      | mshr_fill_target_valid;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] accepted_select;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      accepted_select[e] = install_accepted_entry == 6'(e);
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n)
    !alloc_valid || (free_count != 6'd0));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(alloc_valid && merge_valid));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(alloc_valid && (alloc_index == query_index)) || !query_match);

  assert property (@(posedge clk) disable iff (!reset_n)
    !merge_valid || ((merge_select & entry_valid & entry_open) != '0));

  assert property (@(posedge clk) disable iff (!reset_n)
    !install_accepted || ((accepted_select & entry_valid & entry_serving) != '0));

  assert property (@(posedge clk) disable iff (!reset_n)
    !fill_mshr_serve_valid || ((serve_select & entry_valid & ~entry_serving & ~entry_request) != '0));

  assert property (@(posedge clk) disable iff (!reset_n)
    !fill_mshr_serve_valid || (!reader_active && !mshr_fill_target_valid));

  assert property (@(posedge clk) disable iff (!reset_n)
    (index_hit & (index_hit - ENTRIES'(1))) == '0);

  assert property (@(posedge clk) disable iff (!reset_n)
    free_count <= 6'(ENTRIES));

  assert property (@(posedge clk) disable iff (!reset_n)
    free_count == 6'($countones(~entry_valid)));

  assert property (@(posedge clk) disable iff (!reset_n)
    !reader_read || (target_read_data[63:WORD_ID+ID_WIDTH] == '0));

endmodule
