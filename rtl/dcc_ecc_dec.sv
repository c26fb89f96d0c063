// ----------------------------------------------------------------------
// dcc_ecc_dec.sv
// Two-stage SEC-DED decoder and tag compare
// ----------------------------------------------------------------------

module dcc_ecc_dec (
  input  logic         clk,
  input  logic         reset_n,
  output logic         clock_enable,

  input  logic         in_valid,
  input  logic [287:0] in_beat,
  input  logic         in_last,
  input  logic [11:0]  in_tag,

  output logic         out_valid,
  output logic         out_last,
  output logic [277:0] out_message,
  output logic         out_corrected,
  output logic         out_uncorrectable,
  output logic [9:0]   out_syndrome,
  output logic         out_tag_equal,
  output logic         out_meta_valid,
  output logic         out_meta_dirty,
  output logic         out_meta_poison
);

  localparam int MESSAGE_BITS  = 278;
  localparam int HAMMING_BITS  = 9;
  localparam int LAST_POSITION = 287;

  typedef logic [MESSAGE_BITS-1:0][HAMMING_BITS-1:0] position_table_t;

  // --------------------------------------------------------------------
  // Message bit positions
  // --------------------------------------------------------------------

  function automatic position_table_t message_positions();
    position_table_t positions;
    int              message_bit;
    positions   = '0;
    message_bit = 0;
    for (int position = 3; message_bit < MESSAGE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[message_bit] = position[HAMMING_BITS-1:0];
        message_bit++;
      end
    end
    return positions;
  endfunction

  localparam position_table_t POSITIONS = message_positions();

  // --------------------------------------------------------------------
  // L1: syndrome and parity
  // --------------------------------------------------------------------

  logic [HAMMING_BITS-1:0] expected;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity;
  logic [MESSAGE_BITS-1:0] unused_message;
  logic                    unused_overall;

  dcc_ecc_enc u_check (
    .message  (in_beat[277:0]),
    .codeword ({unused_overall, expected, unused_message})
  );

  assign syndrome = expected ^ in_beat[286:278];
  assign parity   = ^in_beat;

  logic                    l1_valid;
  logic                    l1_last;
  logic [11:0]             l1_tag;
  logic [MESSAGE_BITS-1:0] l1_message;
  logic [HAMMING_BITS-1:0] l1_syndrome;
  logic                    l1_parity;

  assign clock_enable = in_valid | l1_valid | out_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      l1_last     <= in_last;
      l1_tag      <= in_tag;
      l1_message  <= in_beat[277:0];
      l1_syndrome <= syndrome;
      l1_parity   <= parity;
    end
  end

  // --------------------------------------------------------------------
  // L2: correction and tag compare
  // --------------------------------------------------------------------

  logic [MESSAGE_BITS-1:0] flip;
  logic [MESSAGE_BITS-1:0] message;
  logic                    in_range;
  logic                    corrected;
  logic                    uncorrectable;

  // Single errors only
  always_comb begin
    for (int bit_index = 0; bit_index < MESSAGE_BITS; bit_index++) begin
      flip[bit_index] = l1_parity && (l1_syndrome == POSITIONS[bit_index]);
    end
  end

  assign message       = l1_message ^ flip;
  assign in_range      = l1_syndrome <= HAMMING_BITS'(LAST_POSITION);
  assign corrected     = l1_parity && in_range;
  assign uncorrectable = l1_parity ? !in_range : (l1_syndrome != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid         <= 1'b0;
      out_last          <= 1'b0;
      out_corrected     <= 1'b0;
      out_uncorrectable <= 1'b0;
      out_syndrome      <= '0;
      out_tag_equal     <= 1'b0;
      out_meta_valid    <= 1'b0;
      out_meta_dirty    <= 1'b0;
      out_meta_poison   <= 1'b0;
    end else begin
      out_valid <= l1_valid;
      if (l1_valid) begin
        out_last          <= l1_last;
        out_corrected     <= corrected;
        out_uncorrectable <= uncorrectable;
        out_syndrome      <= {l1_parity, l1_syndrome};
        out_tag_equal     <= message[267:256] == l1_tag;
        out_meta_valid    <= message[268];
        out_meta_dirty    <= message[269];
        out_meta_poison   <= message[270];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      out_message <= message;
    end
  end

endmodule
