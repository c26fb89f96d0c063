// ----------------------------------------------------------------------
// dcc_wr_path.sv
// Write-back lines, ECC encode and DRAM write data
// ----------------------------------------------------------------------

module dcc_wr_path
  import dcc_pkg::*;
#(
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 reset_n,
  output logic                 clock_enable,

  // Merged lines from the lookup
  input  logic                 capture_valid,
  input  logic                 capture_entry,
  input  logic [LINE_WIDTH-1:0] capture_data,
  input  logic [TAG_WIDTH-1:0] capture_tag,
  input  logic                 capture_poison,

  // Install line from the fill unit
  input  logic [LINE_WIDTH-1:0] install_data,
  input  logic [TAG_WIDTH-1:0] install_tag,
  input  logic                 install_dirty,
  input  logic                 install_poison,

  // Command side
  input  logic                 write_start,
  input  write_source_t        write_next_source,
  output logic                 write_beat_valid,
  output logic                 write_beat_last,

  // DRAM write data port
  output logic                 dram_wr_valid,
  input  logic                 dram_wr_ready,
  output logic [BEAT_WIDTH-1:0] dram_wr_data,
  output logic                 dram_wr_last
);

  // ----------------------------------------------------------------------
  // Write-back lines
  // ----------------------------------------------------------------------

  logic [WRITEBACK_LINES-1:0][LINE_WIDTH-1:0] line_data;
  logic [WRITEBACK_LINES-1:0][TAG_WIDTH-1:0]  line_tag;
  logic [1:0]            line_poison;

  always_ff @(posedge clk) begin
    for (int b = 0; b < WRITEBACK_LINES; b++) begin
      if (capture_valid && (capture_entry == 1'(b))) begin
        line_data[b] <= capture_data;
        line_tag[b] <= capture_tag;
        line_poison[b] <= capture_poison;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Next beat and encode
  // ----------------------------------------------------------------------

  write_source_t                source;
  write_source_t                next_source;
  logic                         next_beat;
  logic [DATA_WIDTH-1:0]        next_data;
  logic [TAG_WIDTH-1:0]         next_tag;
  logic                         next_dirty;
  logic                         next_poison;
  logic [MESSAGE_WIDTH-1:0]     message;
  logic [BEAT_WIDTH-1:0]        codeword;
  logic                         advance;

  // The beat to load next is chosen from flops, so the ready inputs only enable the load.
  assign next_beat   = write_beat_valid && !write_beat_last;
  assign next_source = next_beat ? source : write_next_source;

  always_comb begin
    case (next_source)
      SOURCE_BUFFER0: begin
        next_data   = next_beat ? line_data[0][511:256] : line_data[0][255:0];
        next_tag    = line_tag[0];
        next_dirty  = 1'b1;
        next_poison = line_poison[0];
      end
      SOURCE_BUFFER1: begin
        next_data   = next_beat ? line_data[1][511:256] : line_data[1][255:0];
        next_tag    = line_tag[1];
        next_dirty  = 1'b1;
        next_poison = line_poison[1];
      end
      default: begin
        next_data   = next_beat ? install_data[511:256] : install_data[255:0];
        next_tag    = install_tag;
        next_dirty  = install_dirty;
        next_poison = install_poison;
      end
    endcase
  end

  // Both beats carry the tag and state bits
  assign message = {7'b0, next_poison, next_dirty, 1'b1, next_tag, next_data};

  dcc_ecc_enc u_encoder (
    .message  (message),
    .codeword (codeword)
  );

  // ----------------------------------------------------------------------
  // L5 DRAM write data register
  // ----------------------------------------------------------------------

  assign advance = write_beat_valid && !write_beat_last && dram_wr_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_beat_valid <= 1'b0;
      write_beat_last <= 1'b0;
      source <= SOURCE_BUFFER0;
    end else if (write_start) begin
      write_beat_valid <= 1'b1;
      write_beat_last <= 1'b0;
      source <= write_next_source;
    end else if (advance) begin
      write_beat_last <= 1'b1;
    end else if (write_beat_valid && dram_wr_ready) begin
      write_beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start || advance) begin
      dram_wr_data <= codeword;
    end
  end

  assign dram_wr_valid = write_beat_valid;
  assign dram_wr_last  = write_beat_last;

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = capture_valid
                      | write_start
                      | write_beat_valid;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n)
    !(write_start && advance));

endmodule
