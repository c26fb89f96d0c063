// ----------------------------------------------------------------------
// dcc_ecc_enc.sv
// Extended Hamming (288,278) encoder
// ----------------------------------------------------------------------

module dcc_ecc_enc (
  input  logic [277:0] message,
  output logic [287:0] codeword
);

  localparam int MESSAGE_BITS = 278;
  localparam int HAMMING_BITS = 9;

  typedef logic [HAMMING_BITS:0][MESSAGE_BITS-1:0] mask_table_t;

  // --------------------------------------------------------------------
  // Check bit masks
  // --------------------------------------------------------------------

  // Message bits take the codeword positions from 3 upward that are not
  // powers of two. Check bit j covers every message bit whose position
  // has bit j set. The overall parity is folded onto the message bits
  // (those whose position has an even number of ones), so that it does
  // not wait for the other check bits.
  function automatic mask_table_t check_masks();
    mask_table_t masks;
    int          message_bit;
    masks       = '0;
    message_bit = 0;
    for (int position = 3; message_bit < MESSAGE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int check = 0; check < HAMMING_BITS; check++) begin
          masks[check][message_bit] = position[check];
        end
        masks[HAMMING_BITS][message_bit] = ~^position[HAMMING_BITS-1:0];
        message_bit++;
      end
    end
    return masks;
  endfunction

  localparam mask_table_t CHECK_MASKS = check_masks();

  // --------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------

  logic [HAMMING_BITS-1:0] hamming;
  logic                    overall;

  always_comb begin
    for (int check = 0; check < HAMMING_BITS; check++) begin
      hamming[check] = ^(message & CHECK_MASKS[check]);
    end
  end

  assign overall  = ^(message & CHECK_MASKS[HAMMING_BITS]);
  assign codeword = {overall, hamming, message};

endmodule
