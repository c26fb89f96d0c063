// ----------------------------------------------------------------------
// dcc_dram_cmd.sv
// DRAM command arbitration and write-back buffer control
// ----------------------------------------------------------------------

module dcc_dram_cmd
  import dcc_pkg::*;
#(
  parameter int INDEX_WIDTH = 28
) (
  input  logic                   clk,
  input  logic                   reset_n,
  output logic                   clock_enable,

  // DRAM command port
  output logic                   dram_cmd_valid,
  input  logic                   dram_cmd_ready,
  output logic                   dram_cmd_write,
  output logic [INDEX_WIDTH-1:0] dram_cmd_addr,
  input  logic                   dram_wr_ready,

  // Write data port state
  input  logic                   write_beat_valid,
  input  logic                   write_beat_last,
  output logic                   write_start,
  output write_source_t          write_next_source,

  // Lookup read candidate
  input  logic                   lookup_valid,
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  output logic                   lookup_issue,
  output logic                   lookup_block,

  // Write-back buffer
  output logic                   writeback_space,
  output logic                   writeback_entry,
  input  logic                   reserve_valid,
  input  logic [INDEX_WIDTH-1:0] reserve_index,
  input  logic                   commit_valid,
  input  logic                   commit_entry,

  // Install
  input  logic                   install_valid,
  input  logic [5:0]             install_entry,
  input  logic [INDEX_WIDTH-1:0] install_index,
  output logic                   install_ready,
  output logic                   install_accepted,
  output logic [5:0]             install_accepted_entry,

  // Events
  output logic                   index_event_valid,
  output logic                   index_event_install,
  output logic [INDEX_WIDTH-1:0] index_event_index,
  output logic                   buffer_written_valid,
  output logic                   buffer_written_buffer,
  output logic                   write_done_valid,
  output logic                   install_done_valid,
  output logic                   event_writeback
);

  typedef enum logic [1:0] {
    BUFFER_FREE     = 2'd0,
    BUFFER_RESERVED = 2'd1,
    BUFFER_QUEUED   = 2'd2,
    BUFFER_SENDING  = 2'd3
  } buffer_state_t;

  // ----------------------------------------------------------------------
  // Write-back buffer entries
  // ----------------------------------------------------------------------

  buffer_state_t [WRITEBACK_LINES-1:0]          buffer_state;
  logic [WRITEBACK_LINES-1:0][INDEX_WIDTH-1:0] buffer_index;
  logic                                        older_entry;
  logic [1:0]                                  buffer_queued;
  logic [1:0]                                  buffer_holds_index;

  always_comb begin
    for (int b = 0; b < WRITEBACK_LINES; b++) begin
      buffer_queued[b]      = buffer_state[b] == BUFFER_QUEUED;
      buffer_holds_index[b] = (buffer_state[b] == BUFFER_RESERVED) || (buffer_state[b] == BUFFER_QUEUED);
    end
  end

  assign writeback_space = (buffer_state[0] == BUFFER_FREE) || (buffer_state[1] == BUFFER_FREE);
  assign writeback_entry = buffer_state[0] != BUFFER_FREE;

  // ----------------------------------------------------------------------
  // Write arbitration
  // ----------------------------------------------------------------------

  logic       install_started;
  logic       install_blocked;
  logic       install_eligible;
  logic       install_clear;
  logic       install_turn;
  logic       buffer_pick;
  logic       write_pending;
  logic       write_next;
  logic       port_free;
  logic       beat_free;

  // An install waits behind a write-back of its own index, which holds older
  // data. The check is registered, since the source select feeds the
  // encoder, so a new install waits one cycle before it can go.
  assign install_blocked  = (buffer_holds_index[0] && (buffer_index[0] == install_index))
                         || (buffer_holds_index[1] && (buffer_index[1] == install_index))
                         || (reserve_valid && (reserve_index == install_index));
  assign install_eligible = install_valid && !install_started && install_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      install_clear <= 1'b0;
    end else begin
      install_clear <= install_valid && !install_started && !install_blocked && !(write_start && (write_next_source == SOURCE_INSTALL));
    end
  end

  assign buffer_pick = (buffer_queued == 2'b11) ? older_entry : buffer_queued[1];

  // Write-backs and installs take turns, so a write-back stream to other
  // indexes cannot hold an install, and its MSHR, without bound.
  always_comb begin
    if ((buffer_queued != 2'b00) && !(install_eligible && install_turn)) begin
      write_next_source = buffer_pick ? SOURCE_BUFFER1 : SOURCE_BUFFER0;
    end else begin
      write_next_source = SOURCE_INSTALL;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      install_turn <= 1'b0;
    end else if (write_start) begin
      install_turn <= write_next_source != SOURCE_INSTALL;
    end
  end

  // The next command is chosen from flops, so the two ready inputs only
  // enable the port registers. A write waiting for the last beat of the
  // previous line keeps the port from reads for that cycle. The data port
  // must take beat 0 in the same cycle as the command.
  assign write_pending = (buffer_queued != 2'b00) || install_eligible;
  assign write_next    = write_pending && !(write_beat_valid && !write_beat_last);
  assign port_free     = !dram_cmd_valid || dram_cmd_ready;
  assign beat_free     = !write_beat_valid || dram_wr_ready;
  assign write_start   = write_next && port_free && beat_free;

  // ----------------------------------------------------------------------
  // Lookup reads
  // ----------------------------------------------------------------------

  logic                   hold_valid;
  logic [INDEX_WIDTH-1:0] hold_index;
  logic                   read_blocked;
  logic                   read_next;
  logic                   read_to_port;
  logic                   hold_to_port;
  logic                   port_load;

  // Reads and writes of one index keep their order on the port.
  assign read_blocked = (buffer_holds_index[0] && (buffer_index[0] == lookup_index))
                     || (buffer_holds_index[1] && (buffer_index[1] == lookup_index))
                     || (dram_cmd_valid && dram_cmd_write && (dram_cmd_addr == lookup_index))
                     || (install_valid && !install_started && (install_index == lookup_index));

  // The take depends on flops only, and the ready inputs just steer the read.
  assign lookup_block = lookup_valid && read_blocked;
  assign lookup_issue = lookup_valid && !read_blocked && !hold_valid;

  assign read_next    = !write_next && (hold_valid || lookup_issue);
  assign hold_to_port = hold_valid && !write_next && port_free;
  assign read_to_port = lookup_issue && !write_next && port_free;
  assign port_load    = write_start || (read_next && port_free);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (lookup_issue && !read_to_port) begin
      hold_valid <= 1'b1;
    end else if (hold_to_port) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_issue && !read_to_port) begin
      hold_index <= lookup_index;
    end
  end

  // ----------------------------------------------------------------------
  // Command port register
  // ----------------------------------------------------------------------

  logic                   command_accepted;
  logic [INDEX_WIDTH-1:0] command_index;
  write_source_t          port_source;

  assign command_accepted = dram_cmd_valid && dram_cmd_ready;

  always_comb begin
    if (write_next) begin
      if (write_next_source == SOURCE_INSTALL) begin
        command_index = install_index;
      end else begin
        command_index = buffer_index[buffer_pick];
      end
    end else if (hold_valid) begin
      command_index = hold_index;
    end else begin
      command_index = lookup_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dram_cmd_valid <= 1'b0;
      dram_cmd_write <= 1'b0;
    end else if (port_load) begin
      dram_cmd_valid <= 1'b1;
      dram_cmd_write <= write_next;
    end else if (dram_cmd_ready) begin
      dram_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      dram_cmd_addr <= command_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_source <= SOURCE_BUFFER0;
    end else if (write_start) begin
      port_source <= write_next_source;
    end
  end

  // ----------------------------------------------------------------------
  // Write in progress
  // ----------------------------------------------------------------------

  logic          current_active;
  write_source_t current_source;
  logic          current_command_done;
  logic          current_beats_done;
  logic          beat_last_accepted;
  logic          command_done_now;
  logic          beats_done_now;
  logic          current_done;
  logic          beat1_load;

  assign beat_last_accepted = write_beat_valid && write_beat_last && dram_wr_ready;
  assign beat1_load         = write_beat_valid && !write_beat_last && dram_wr_ready;
  assign command_done_now   = current_command_done || (command_accepted && dram_cmd_write);
  assign beats_done_now     = current_beats_done || beat_last_accepted;
  assign current_done       = current_active && command_done_now && beats_done_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_active <= 1'b0;
      current_source <= SOURCE_BUFFER0;
      current_command_done <= 1'b0;
      current_beats_done <= 1'b0;
    end else if (write_start) begin
      current_active <= 1'b1;
      current_source <= write_next_source;
      current_command_done <= 1'b0;
      current_beats_done <= 1'b0;
    end else begin
      if (current_done) begin
        current_active <= 1'b0;
      end
      current_command_done <= command_done_now;
      current_beats_done <= beats_done_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      install_started <= 1'b0;
    end else if (write_start && (write_next_source == SOURCE_INSTALL)) begin
      install_started <= 1'b1;
    end else if (install_ready) begin
      install_started <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Buffer state
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      older_entry <= 1'b0;
    end else begin
      for (int b = 0; b < WRITEBACK_LINES; b++) begin
        if (reserve_valid && (writeback_entry == 1'(b))) begin
          buffer_state[b] <= BUFFER_RESERVED;
        end
        if (commit_valid && (commit_entry == 1'(b))) begin
          buffer_state[b] <= BUFFER_QUEUED;
        end
        if (write_start && (write_next_source == write_source_t'(b))) begin
          buffer_state[b] <= BUFFER_SENDING;
        end
        // Beat 1 is in the data port register, so the line can be reused.
        if (beat1_load && (current_source == write_source_t'(b)) && (buffer_state[b] == BUFFER_SENDING)) begin
          buffer_state[b] <= BUFFER_FREE;
        end
      end
      if (commit_valid && (buffer_queued == 2'b00)) begin
        older_entry <= commit_entry;
      end else if (write_start && (write_next_source != SOURCE_INSTALL)) begin
        older_entry <= !buffer_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < WRITEBACK_LINES; b++) begin
      if (reserve_valid && (writeback_entry == 1'(b))) begin
        buffer_index[b] <= reserve_index;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_event_valid <= 1'b0;
      index_event_install <= 1'b0;
      install_accepted <= 1'b0;
      buffer_written_valid <= 1'b0;
      write_done_valid <= 1'b0;
      install_done_valid <= 1'b0;
      install_ready <= 1'b0;
    end else begin
      index_event_valid <= command_accepted && dram_cmd_write;
      index_event_install <= port_source == SOURCE_INSTALL;
      install_accepted <= command_accepted && dram_cmd_write && (port_source == SOURCE_INSTALL);
      buffer_written_valid <= beat1_load && (current_source != SOURCE_INSTALL);
      write_done_valid <= current_done && (current_source != SOURCE_INSTALL);
      install_done_valid <= current_done && (current_source == SOURCE_INSTALL);
      install_ready <= current_done && (current_source == SOURCE_INSTALL);
    end
  end

  always_ff @(posedge clk) begin
    if (command_accepted && dram_cmd_write) begin
      index_event_index <= dram_cmd_addr;
    end
    if (beat1_load) begin
      buffer_written_buffer <= current_source == SOURCE_BUFFER1;
    end
    if (write_start && (write_next_source == SOURCE_INSTALL)) begin
      install_accepted_entry <= install_entry;
    end
  end

  assign event_writeback = index_event_valid;

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = lookup_valid
                      | install_valid
                      | reserve_valid
                      | (buffer_state[0] != BUFFER_FREE)
                      | (buffer_state[1] != BUFFER_FREE)
                      | hold_valid
                      | dram_cmd_valid
                      | current_active
                      | index_event_valid
                      | buffer_written_valid
                      | write_done_valid
                      | install_ready;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n)
    !(reserve_valid) || (writeback_space));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(commit_valid) || ((buffer_holds_index[commit_entry] && !buffer_queued[commit_entry]) || (reserve_valid && (writeback_entry == commit_entry))));

  // Command and first data beat rise together
  assert property (@(posedge clk) disable iff (!reset_n)
    !$past(write_start) || (dram_cmd_valid && dram_cmd_write && write_beat_valid && !write_beat_last));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(write_start && current_active && !current_done));

endmodule
