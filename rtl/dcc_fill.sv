// ----------------------------------------------------------------------
// dcc_fill.sv
// Media fill, target service and install
// ----------------------------------------------------------------------

module dcc_fill #(
  parameter int MSHR_ENTRIES = 24,
  parameter int INDEX_WIDTH  = 28,
  parameter int TAG_WIDTH    = 12,
  parameter int ID_WIDTH     = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,
  output logic                   clock_enable,

  // Media read data
  input  logic                   media_rd_valid,
  output logic                   media_rd_ready,
  input  logic [5:0]             media_rd_id,
  input  logic [255:0]           media_rd_data,
  input  logic                   media_rd_last,
  input  logic                   media_rd_error,

  // Staged write data
  output logic                   stage_read_request,
  output logic [5:0]             stage_read_slot,
  input  logic                   stage_read_grant,
  input  logic [255:0]           stage_read_data0,
  input  logic [255:0]           stage_read_data1,
  input  logic [63:0]            stage_read_mask,

  // Read responses
  output logic                   fill_rsp_valid,
  input  logic                   fill_rsp_ready,
  output logic [ID_WIDTH-1:0]    fill_rsp_id,
  output logic [255:0]           fill_rsp_data,
  output logic                   fill_rsp_last,
  output logic                   fill_rsp_poison,

  // Install
  output logic                   install_valid,
  input  logic                   install_ready,
  output logic [5:0]             install_entry,
  output logic [INDEX_WIDTH-1:0] install_index,
  output logic [TAG_WIDTH-1:0]   install_tag,
  output logic                   install_dirty,
  output logic                   install_poison,
  output logic [511:0]           install_data,
  output logic [63:0]            install_slots,
  input  logic [31:0]            victim_pending,

  output logic                   event_media_error,

  // MSHR file
  output logic                   fill_mshr_serve_valid,
  output logic [5:0]             fill_mshr_serve_entry,
  input  logic                   mshr_fill_target_valid,
  output logic                   fill_mshr_target_ready,
  input  logic                   mshr_fill_target_write,
  input  logic [5:0]             mshr_fill_target_slot,
  input  logic [ID_WIDTH-1:0]    mshr_fill_target_id,
  input  logic                   mshr_fill_target_last,
  input  logic [INDEX_WIDTH-1:0] mshr_fill_index,
  input  logic [TAG_WIDTH-1:0]   mshr_fill_tag,
  input  logic                   mshr_fill_own_victim,
  input  logic [4:0]             mshr_fill_own_victim_entry
);

  localparam int ENTRIES = MSHR_ENTRIES;

  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_LOAD,
    SERVE_TARGET,
    SERVE_RESPOND,
    SERVE_STAGE,
    SERVE_MERGE,
    SERVE_INSTALL
  } serve_state_t;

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
  // Media read input
  // ----------------------------------------------------------------------

  logic         beat_valid;
  logic [5:0]   beat_entry;
  logic         beat_last;
  logic         beat_error;
  logic [255:0] beat_data;

  // Beats always write their RAM in the next cycle, so the port never stalls.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      media_rd_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_entry <= '0;
      beat_last <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      media_rd_ready <= 1'b1;
      beat_valid <= media_rd_valid && media_rd_ready;
      if (media_rd_valid && media_rd_ready) begin
        beat_entry <= media_rd_id;
        beat_last <= media_rd_last;
        beat_error <= media_rd_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (media_rd_valid && media_rd_ready) begin
      beat_data <= media_rd_data;
    end
  end

  // ----------------------------------------------------------------------
  // Line arrival per MSHR
  // ----------------------------------------------------------------------

  serve_state_t       serve_state;
  logic [5:0]         serve_entry;
  logic [ENTRIES-1:0] line_complete;
  logic [ENTRIES-1:0] line_error;
  logic [ENTRIES-1:0] beat_select;
  logic [ENTRIES-1:0] serve_select;
  logic [ENTRIES-1:0] start_select;
  logic               serve_start;
  logic               serve_error;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      beat_select[e]  = beat_valid && (beat_entry == 6'(e));
      serve_select[e] = serve_entry == 6'(e);
    end
  end

  // Beat 0 restarts the error flag of its MSHR, beat 1 adds to it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_complete <= '0;
      line_error <= '0;
      event_media_error <= 1'b0;
    end else begin
      line_complete <= (line_complete | (beat_select & {ENTRIES{beat_last}})) & ~start_select;
      for (int e = 0; e < ENTRIES; e++) begin
        if (beat_select[e]) begin
          line_error[e] <= beat_error || (beat_last && line_error[e]);
        end
      end
      event_media_error <= beat_valid && beat_last && (beat_error || ((beat_select & line_error) != '0));
    end
  end

  assign serve_error = (serve_select & line_error) != '0;

  // ----------------------------------------------------------------------
  // Fill RAMs
  // ----------------------------------------------------------------------

  logic         ram0_write;
  logic         ram1_write;
  logic         ram0_read;
  logic         ram1_read;
  logic         load0_pending;
  logic         load1_pending;
  logic         load0_read;
  logic         load1_read;
  logic [5:0]   ram0_address;
  logic [5:0]   ram1_address;
  logic [255:0] ram0_read_data;
  logic [255:0] ram1_read_data;

  // Media beats take priority, the line load reads in the free cycles
  assign ram0_write = beat_valid && !beat_last;
  assign ram1_write = beat_valid && beat_last;
  assign ram0_read  = (serve_state == SERVE_LOAD) && load0_pending && !ram0_write;
  assign ram1_read  = (serve_state == SERVE_LOAD) && load1_pending && !ram1_write;

  assign ram0_address = ram0_write ? beat_entry : serve_entry;
  assign ram1_address = ram1_write ? beat_entry : serve_entry;

  dcc_sram_64x256 u_fill_ram0 (
    .clk        (clk),
    .enable     (ram0_write || ram0_read),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (beat_data),
    .read_data  (ram0_read_data)
  );

  dcc_sram_64x256 u_fill_ram1 (
    .clk        (clk),
    .enable     (ram1_write || ram1_read),
    .write      (ram1_write),
    .address    (ram1_address),
    .write_data (beat_data),
    .read_data  (ram1_read_data)
  );

  // ----------------------------------------------------------------------
  // Serving
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] complete_above;
  logic [ENTRIES-1:0] complete_upper;
  logic [ENTRIES-1:0] complete_one_hot;
  logic               target_take;
  logic               target_last;
  logic               victim_clear;
  logic [63:0]        covered;
  logic [511:0]       line;
  logic [511:0]       staged_line;
  logic               line_poison;

  // Round robin over complete lines
  assign complete_upper   = line_complete & complete_above;
  assign complete_one_hot = (complete_upper != '0) ? lowest_one_hot(complete_upper) : lowest_one_hot(line_complete);

  assign serve_start  = (serve_state == SERVE_IDLE) && (line_complete != '0);
  assign start_select = serve_start ? complete_one_hot : '0;

  assign fill_mshr_target_ready = serve_state == SERVE_TARGET;
  assign target_take            = mshr_fill_target_valid && fill_mshr_target_ready;

  // Poison of the media line holds until the write targets have covered every byte
  assign line_poison  = serve_error && (covered != '1);
  assign victim_clear = !(mshr_fill_own_victim && victim_pending[mshr_fill_own_victim_entry]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serve_state <= SERVE_IDLE;
      serve_entry <= '0;
      complete_above <= '0;
      fill_mshr_serve_valid <= 1'b0;
      load0_pending <= 1'b0;
      load1_pending <= 1'b0;
      load0_read <= 1'b0;
      load1_read <= 1'b0;
      target_last <= 1'b0;
    end else begin
      fill_mshr_serve_valid <= serve_start;
      load0_read <= ram0_read;
      load1_read <= ram1_read;
      if (ram0_read) begin
        load0_pending <= 1'b0;
      end
      if (ram1_read) begin
        load1_pending <= 1'b0;
      end
      if (target_take) begin
        target_last <= mshr_fill_target_last;
      end

      case (serve_state)
        SERVE_IDLE: begin
          if (serve_start) begin
            serve_state <= SERVE_LOAD;
            serve_entry <= encode(complete_one_hot);
            complete_above <= prefix_or(complete_one_hot) << 1;
            load0_pending <= 1'b1;
            load1_pending <= 1'b1;
          end
        end

        SERVE_LOAD: begin
          if (!load0_pending && !load1_pending && !load0_read && !load1_read) begin
            serve_state <= SERVE_TARGET;
          end
        end

        SERVE_TARGET: begin
          if (target_take && mshr_fill_target_write) begin
            serve_state <= SERVE_STAGE;
          end else if (target_take) begin
            serve_state <= SERVE_RESPOND;
          end
        end

        SERVE_RESPOND: begin
          if (fill_rsp_ready && fill_rsp_last) begin
            serve_state <= target_last ? SERVE_INSTALL : SERVE_TARGET;
          end
        end

        SERVE_STAGE: begin
          if (stage_read_grant) begin
            serve_state <= SERVE_MERGE;
          end
        end

        SERVE_MERGE: begin
          serve_state <= target_last ? SERVE_INSTALL : SERVE_TARGET;
        end

        SERVE_INSTALL: begin
          if (install_valid && install_ready) begin
            serve_state <= SERVE_IDLE;
          end
        end

        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  assign fill_mshr_serve_entry = serve_entry;

  // ----------------------------------------------------------------------
  // Line register
  // ----------------------------------------------------------------------

  assign staged_line = {stage_read_data1, stage_read_data0};

  always_ff @(posedge clk) begin
    if (load0_read) begin
      line[255:0] <= ram0_read_data;
    end
    if (load1_read) begin
      line[511:256] <= ram1_read_data;
    end
    if (serve_state == SERVE_MERGE) begin
      for (int b = 0; b < 64; b++) begin
        if (stage_read_mask[b]) begin
          line[8*b +: 8] <= staged_line[8*b +: 8];
        end
      end
    end
  end

  // Write target bookkeeping
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      covered <= '0;
      install_dirty <= 1'b0;
      install_slots <= '0;
      stage_read_request <= 1'b0;
      stage_read_slot <= '0;
    end else if (serve_start) begin
      covered <= '0;
      install_dirty <= 1'b0;
      install_slots <= '0;
    end else begin
      if (target_take && mshr_fill_target_write) begin
        stage_read_request <= 1'b1;
        stage_read_slot <= mshr_fill_target_slot;
        install_slots[mshr_fill_target_slot] <= 1'b1;
      end else if (stage_read_grant) begin
        stage_read_request <= 1'b0;
      end
      if (serve_state == SERVE_MERGE) begin
        covered <= covered | stage_read_mask;
        install_dirty <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read responses
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_rsp_valid <= 1'b0;
      fill_rsp_last <= 1'b0;
      fill_rsp_id <= '0;
      fill_rsp_poison <= 1'b0;
    end else if (target_take && !mshr_fill_target_write) begin
      fill_rsp_valid <= 1'b1;
      fill_rsp_last <= 1'b0;
      fill_rsp_id <= mshr_fill_target_id;
      fill_rsp_poison <= line_poison;
    end else if (fill_rsp_ready && fill_rsp_last) begin
      fill_rsp_valid <= 1'b0;
      fill_rsp_last <= 1'b0;
    end else if (fill_rsp_ready && fill_rsp_valid) begin
      fill_rsp_last <= 1'b1;
    end
  end

  // The line register is stable while a response is out, so the beat is selected from it.
  assign fill_rsp_data = fill_rsp_last ? line[511:256] : line[255:0];

  // ----------------------------------------------------------------------
  // Install
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      install_valid <= 1'b0;
      install_poison <= 1'b0;
    end else if (serve_state == SERVE_INSTALL && !install_valid) begin
      install_valid <= victim_clear;
      install_poison <= line_poison;
    end else if (install_ready) begin
      install_valid <= 1'b0;
    end
  end

  assign install_entry = serve_entry;
  assign install_index = mshr_fill_index;
  assign install_tag   = mshr_fill_tag;
  assign install_data  = line;

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = media_rd_valid
                      | !media_rd_ready
                      | beat_valid
                      | (line_complete != '0)
                      | (serve_state != SERVE_IDLE)
                      | fill_mshr_serve_valid
                      | event_media_error;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n)
    !media_rd_valid || (media_rd_id < 6'(ENTRIES)));

  assert property (@(posedge clk) disable iff (!reset_n)
    !beat_valid || ((beat_select & line_complete) == '0));

  assert property (@(posedge clk) disable iff (!reset_n)
    !stage_read_grant || stage_read_request);

  assert property (@(posedge clk) disable iff (!reset_n)
    !$past(install_valid && !install_ready) || install_valid);

  assert property (@(posedge clk) disable iff (!reset_n)
    !$past(fill_rsp_valid && !fill_rsp_ready) || fill_rsp_valid);

endmodule
