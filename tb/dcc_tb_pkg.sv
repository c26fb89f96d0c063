// ----------------------------------------------------------------------
// dcc_tb_pkg.sv
// Testbench line formats, line code and random source
// ----------------------------------------------------------------------

package dcc_tb_pkg;

  // ----------------------------------------------------------------------
  // Formats
  // ----------------------------------------------------------------------

  typedef bit [45:0]  host_addr_t;
  typedef bit [39:0]  line_addr_t;
  typedef bit [27:0]  index_t;
  typedef bit [11:0]  tag_t;
  typedef bit [511:0] line_data_t;
  typedef bit [63:0]  line_mask_t;
  typedef bit [287:0] beat_t;
  typedef bit [575:0] dram_line_t;

  // metadata m[21:0] of a beat
  typedef struct packed {
    bit [6:0]  zero;
    bit        poison;
    bit        dirty;
    bit        valid;
    bit [11:0] tag;
  } meta_t;

  // decode outcome
  typedef enum bit [1:0] {
    CODE_CLEAN         = 2'd0,
    CODE_CORRECTED     = 2'd1,
    CODE_UNCORRECTABLE = 2'd2
  } code_status_t;

  typedef struct packed {
    code_status_t status;
    bit [9:0]     syndrome;
    beat_t        beat;
  } decode_t;

  typedef struct {
    bit         write;
    line_addr_t line;
    line_data_t data;
    line_mask_t mask;
  } host_request_t;

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit [1:0]  kind;
    bit        check;
    bit [31:0] expected;
    bit        okay;
  } ahb_transfer_t;

  localparam line_mask_t FULL_MASK = '1;

  // MSHR_ENTRIES as the block is built (the bench cannot read parameters)
  localparam int MSHR_COUNT = 24;

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h004;
  localparam bit [11:0] REG_STATUS        = 12'h008;
  localparam bit [11:0] REG_SNAP          = 12'h00C;
  localparam bit [11:0] REG_READS         = 12'h010;
  localparam bit [11:0] REG_WRITES        = 12'h014;
  localparam bit [11:0] REG_HITS          = 12'h018;
  localparam bit [11:0] REG_MISSES        = 12'h01C;
  localparam bit [11:0] REG_RETRIES       = 12'h020;
  localparam bit [11:0] REG_CORRECTED     = 12'h024;
  localparam bit [11:0] REG_UNCORRECTABLE = 12'h028;
  localparam bit [11:0] REG_MEDIA_ERRORS  = 12'h02C;
  localparam bit [11:0] REG_WRITEBACKS    = 12'h030;
  localparam bit [11:0] REG_VICTIMS       = 12'h034;
  localparam bit [11:0] REG_ERR_INFO      = 12'h040;
  localparam bit [11:0] REG_ERR_INDEX     = 12'h044;
  localparam bit [31:0] ID_VALUE          = 32'h0DCC_0100;

  // ----------------------------------------------------------------------
  // Run state shared by the models
  // ----------------------------------------------------------------------

  longint unsigned bench_cycle = 0;
  bit              bench_failed = 0;

  function automatic void bench_fail(string message);
    if (!bench_failed) begin
      bench_failed = 1;
      $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
      $error("%s", message);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------------

  function automatic index_t line_index(line_addr_t line);
    return line[27:0];
  endfunction

  function automatic tag_t line_tag(line_addr_t line);
    return line[39:28];
  endfunction

  function automatic line_addr_t make_line(tag_t tag, index_t index);
    return {tag, index};
  endfunction

  function automatic string line_name(line_addr_t line);
    return $sformatf("line %03h:%07h", line[39:28], line[27:0]);
  endfunction

  // ----------------------------------------------------------------------
  // Line code
  // ----------------------------------------------------------------------

  // Static methods, so that the simulator calls them instead of copying
  // them into every test step
  class dcc_code;

    // XOR of the positions of the set message bits, which is c[8:0]
    static function bit [8:0] position_parity(bit [277:0] message);
      bit [8:0] parity;
      int       bit_number;
      parity = '0;
      bit_number = 0;
      for (int position = 3; position < 288; position++) begin
        if ((position & (position - 1)) != 0) begin
          if (message[bit_number])
            parity = parity ^ position[8:0];
          bit_number++;
        end
      end
      return parity;
    endfunction

    static function beat_t encode(bit [277:0] message);
      bit [8:0] check;
      bit       overall;
      check = position_parity(message);
      overall = ^message ^ ^check;
      return {overall, check, message};
    endfunction

    static function int floor_log2(int value);
      int result;
      result = 0;
      while ((value >> (result + 1)) != 0)
        result++;
      return result;
    endfunction

    static function decode_t decode(beat_t beat);
      decode_t  result;
      bit [8:0] syndrome;
      bit       parity;
      int       position;
      syndrome = position_parity(beat[277:0]) ^ beat[286:278];
      parity = ^beat;
      result.syndrome = {parity, syndrome};
      result.beat = beat;
      result.status = CODE_CLEAN;
      if (parity) begin
        position = int'(syndrome);
        result.status = CODE_CORRECTED;
        if (position == 0)
          result.beat[287] = !beat[287];
        else if ((position & (position - 1)) == 0)
          result.beat[278 + floor_log2(position)] = !beat[278 + floor_log2(position)];
        else if (position <= 287)
          result.beat[position - floor_log2(position) - 2] = !beat[position - floor_log2(position) - 2];
        else
          result.status = CODE_UNCORRECTABLE;
      end else if (syndrome != 0) begin
        result.status = CODE_UNCORRECTABLE;
      end
      return result;
    endfunction

    static function dram_line_t line(line_data_t data, meta_t meta);
      return {encode({meta, data[511:256]}), encode({meta, data[255:0]})};
    endfunction

    static function bit [63:0] mix64(bit [63:0] value);
      bit [63:0] z;
      z = value;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    // content of a media line that was never written
    static function line_data_t pattern(line_addr_t address);
      line_data_t data;
      bit [63:0]  state;
      state = {24'h6D6564, address};
      for (int word = 0; word < 8; word++) begin
        state = state + 64'h9E37_79B9_7F4A_7C15;
        data[word * 64 +: 64] = mix64(state);
      end
      return data;
    endfunction

    static function line_data_t merge(line_data_t old_data, line_data_t new_data, line_mask_t mask);
      line_data_t result;
      result = old_data;
      for (int byte_number = 0; byte_number < 64; byte_number++)
        if (mask[byte_number])
          result[byte_number * 8 +: 8] = new_data[byte_number * 8 +: 8];
      return result;
    endfunction
  endclass

  function automatic beat_t ecc_encode(bit [277:0] message);
    return dcc_code::encode(message);
  endfunction

  function automatic decode_t ecc_decode(beat_t beat);
    return dcc_code::decode(beat);
  endfunction

  function automatic beat_t make_beat(bit [255:0] data, meta_t meta);
    return dcc_code::encode({meta, data});
  endfunction

  function automatic meta_t make_meta(tag_t tag, bit valid, bit dirty, bit poison);
    meta_t meta;
    meta = '0;
    meta.tag = tag;
    meta.valid = valid;
    meta.dirty = dirty;
    meta.poison = poison;
    return meta;
  endfunction

  function automatic dram_line_t make_dram_line(line_data_t data, meta_t meta);
    return dcc_code::line(data, meta);
  endfunction

  function automatic meta_t beat_meta(beat_t beat);
    return meta_t'(beat[277:256]);
  endfunction

  // ----------------------------------------------------------------------
  // Line data
  // ----------------------------------------------------------------------

  function automatic bit [63:0] mix64(bit [63:0] value);
    return dcc_code::mix64(value);
  endfunction

  function automatic line_data_t media_pattern(line_addr_t line);
    return dcc_code::pattern(line);
  endfunction

  function automatic line_data_t merge_line(line_data_t old_data, line_data_t new_data, line_mask_t mask);
    return dcc_code::merge(old_data, new_data, mask);
  endfunction

  // ----------------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------------

  // Own generator, so that a seed gives the same run in every simulator
  class dcc_random;
    bit [63:0] state;

    function new(bit [63:0] seed, bit [63:0] stream);
      state = mix64(seed ^ mix64(stream + 64'h1234_5678));
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return mix64(state);
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low)
        return low;
      value = next();
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_data_t line();
      line_data_t data;
      for (int word = 0; word < 8; word++)
        data[word * 64 +: 64] = next();
      return data;
    endfunction

    // byte enables, full, one half, sparse, dense or none
    function line_mask_t mask();
      int choice;
      choice = range(0, 99);
      if (choice < 30)
        return FULL_MASK;
      else if (choice < 40)
        return {32'h0, 32'hFFFF_FFFF};
      else if (choice < 50)
        return {32'hFFFF_FFFF, 32'h0};
      else if (choice < 70)
        return next() & next();
      else if (choice < 98)
        return next() | next();
      else
        return '0;
    endfunction
  endclass

endpackage
