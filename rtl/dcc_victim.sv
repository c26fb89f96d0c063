// ----------------------------------------------------------------------
// dcc_victim.sv
// Victim buffer and media write queue
// ----------------------------------------------------------------------

module dcc_victim #(
  parameter int LINE_WIDTH = 40
) (
  input  logic                  clk,
  input  logic                  reset_n,
  output logic                  clock_enable,

  output logic [5:0]            free_count,
  output logic [4:0]            free_entry,

  // Push of an evicted line
  input  logic                  push_valid,
  input  logic                  push_last,
  input  logic [LINE_WIDTH-1:0] push_line,
  input  logic [255:0]          push_data,
  input  logic                  push_poison,
  output logic [31:0]           pending,
  output logic                  freed,

  // Media write queue
  output logic                  media_wq_valid,
  input  logic                  media_wq_ready,
  output logic [LINE_WIDTH-1:0] media_wq_addr,
  output logic [255:0]          media_wq_data,
  output logic                  media_wq_last,
  output logic                  media_wq_poison,

  output logic                  event_victim
);

  localparam int ENTRIES = 32;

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

  function automatic logic [4:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [4:0] number;
    number = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (one_hot[e]) begin
        number = number | 5'(e);
      end
    end
    return number;
  endfunction

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  logic [LINE_WIDTH-1:0] entry_line [ENTRIES];
  logic [ENTRIES-1:0]    entry_poison;

  logic                  push_take;
  logic                  release_valid;
  logic [4:0]            release_entry;
  logic                  released;

  logic [ENTRIES-1:0]    free_one_hot;
  logic [ENTRIES-1:0]    take_select;
  logic [ENTRIES-1:0]    release_select;

  // Beat 0 takes the free entry
  assign push_take = push_valid && !push_last;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_one_hot[e]   = free_entry == 5'(e);
      take_select[e]    = push_take && free_one_hot[e];
      release_select[e] = release_valid && (release_entry == 5'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      entry_poison <= '0;
    end else begin
      pending <= (pending | take_select) & ~release_select;
      entry_poison <= (entry_poison & ~take_select) | (take_select & {ENTRIES{push_poison}});
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (take_select[e]) begin
        entry_line[e] <= push_line;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Free list
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] free_keep_one_hot;
  logic [ENTRIES-1:0] free_take_one_hot;

  assign free_vector       = ~pending | release_select;
  assign free_keep_one_hot = lowest_one_hot(free_vector);
  assign free_take_one_hot = lowest_one_hot(free_vector & ~free_one_hot);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_entry <= '0;
      free_count <= 6'(ENTRIES);
    end else begin
      if (push_take) begin
        free_entry <= encode(free_take_one_hot);
      end else begin
        free_entry <= encode(free_keep_one_hot);
      end
      free_count <= free_count + 6'(release_valid) - 6'(push_take);
    end
  end

  // ----------------------------------------------------------------------
  // Victim RAM writes
  // ----------------------------------------------------------------------

  logic         stage_valid;
  logic         stage_last;
  logic [4:0]   stage_entry;
  logic [255:0] stage_data;

  // Pushes are registered before the RAM, because push_valid comes late from the lookup decision.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_entry <= '0;
    end else begin
      stage_valid <= push_valid;
      if (push_valid) begin
        stage_last <= push_last;
      end
      if (push_take) begin
        stage_entry <= free_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      stage_data <= push_data;
    end
  end

  // ----------------------------------------------------------------------
  // Drain queue
  // ----------------------------------------------------------------------

  logic [4:0] queue_entry [ENTRIES];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [5:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  logic       drain_issue;
  logic       drain_beat;
  logic       drain_read;
  logic       drain_read_beat;
  logic [4:0] drain_read_entry;
  logic [4:0] output_entry;

  // Lines enter the queue once both beats are in the RAM
  assign queue_push = stage_valid && stage_last;
  assign queue_pop  = drain_issue && drain_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count <= queue_count + 6'(queue_push) - 6'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= stage_entry;
    end
  end

  // One RAM read per beat, only while the output register is empty
  assign drain_issue = (queue_count != 6'd0) && !stage_valid && !drain_read && !media_wq_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_beat <= 1'b0;
      drain_read <= 1'b0;
      drain_read_beat <= 1'b0;
      drain_read_entry <= '0;
    end else begin
      drain_read <= drain_issue;
      if (drain_issue) begin
        drain_beat <= !drain_beat;
        drain_read_beat <= drain_beat;
        drain_read_entry <= queue_entry[queue_head];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Victim RAM
  // ----------------------------------------------------------------------

  logic         victim_enable;
  logic [5:0]   victim_address;
  logic [255:0] victim_read_data;

  assign victim_enable = stage_valid || drain_issue;

  always_comb begin
    if (stage_valid) begin
      victim_address = {stage_entry, stage_last};
    end else begin
      victim_address = {queue_entry[queue_head], drain_beat};
    end
  end

  dcc_sram_64x256 u_victim_ram (
    .clk        (clk),
    .enable     (victim_enable),
    .write      (stage_valid),
    .address    (victim_address),
    .write_data (stage_data),
    .read_data  (victim_read_data)
  );

  // ----------------------------------------------------------------------
  // Media write queue port
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      media_wq_valid <= 1'b0;
      media_wq_addr <= '0;
      media_wq_last <= 1'b0;
      media_wq_poison <= 1'b0;
      output_entry <= '0;
    end else if (drain_read) begin
      media_wq_valid <= 1'b1;
      media_wq_addr <= entry_line[drain_read_entry];
      media_wq_last <= drain_read_beat;
      media_wq_poison <= entry_poison[drain_read_entry];
      output_entry <= drain_read_entry;
    end else if (media_wq_ready) begin
      media_wq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      media_wq_data <= victim_read_data;
    end
  end

  // Entry release after the last beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_entry <= '0;
      released <= 1'b0;
    end else begin
      release_valid <= media_wq_valid && media_wq_ready && media_wq_last;
      if (media_wq_ready) begin
        release_entry <= output_entry;
      end
      released <= release_valid;
    end
  end

  assign freed        = released;
  assign event_victim = released;

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = push_valid
                      | stage_valid
                      | (pending != '0)
                      | released
                      | media_wq_valid;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n)
    !push_take || (free_count != 6'd0));

  assert property (@(posedge clk) disable iff (!reset_n)
    !$past(push_take) || (push_valid && push_last));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(push_valid && push_last) || (stage_valid && !stage_last));

  assert property (@(posedge clk) disable iff (!reset_n)
    queue_count <= 6'(ENTRIES));

  assert property (@(posedge clk) disable iff (!reset_n)
    free_count == 6'($countones(~pending)));

endmodule
