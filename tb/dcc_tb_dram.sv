// ----------------------------------------------------------------------
// dcc_tb_dram.sv
// DRAM controller model with line memory and error injection
// ----------------------------------------------------------------------

module dcc_tb_dram
  import dcc_tb_pkg::*;
  import dcc_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [27:0]  cmd_addr,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [287:0] wr_data,
  input  logic         wr_last,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [287:0] rd_data,
  output logic         rd_last
);

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  int              cmd_ready_percent;
  int              wr_ready_percent;
  int              gap_percent;
  int              latency_min;
  int              latency_max;
  int              return_limit;
  int              flip_percent;
  int              cmd_block;
  int              block_period;
  int              block_length;
  bit              check_lookups;
  bit              cmd_hold;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  typedef struct {
    bit              write;
    index_t          index;
    longint unsigned due;
  } command_t;

  typedef struct {
    beat_t  beat;
    bit     last;
    index_t index;
  } return_t;

  // Lines never written read as zero, which stands for the clearing of
  // the DRAM after power-up. The shadow holds every write whose command and
  // beats were all accepted, ahead of its turn in the command order.
  dram_line_t      memory [index_t];
  dram_line_t      shadow [index_t];
  dcc_random       rng;
  command_t        commands [$];
  index_t          write_indexes [$];
  beat_t           loose_beats [$];
  dram_line_t      paired_lines [$];
  return_t         returns [$];
  longint unsigned last_due;
  bit              wr_expect_last;
  bit              cmd_holding;
  bit              wr_holding;
  bit [28:0]       cmd_held;
  bit [288:0]      wr_held;
  bit              presenting_flip;

  // counts since the last clear
  longint unsigned read_commands;
  longint unsigned write_commands;
  longint unsigned corrected_beats;
  longint unsigned uncorrectable_beats;
  bit              log_valid;
  bit              log_uncorrectable;
  bit              log_beat;
  bit [9:0]        log_syndrome;
  index_t          log_index;
  bit              log_enable;
  // per index, for directed tests
  int              reads_of [index_t];
  int              returns_of [index_t];
  longint unsigned first_beat_at [index_t];
  line_addr_t      written_lines [$];
  // Longest service since the last clear: a read from its command presented
  // to its beat 0 due, a write from its command presented to both beats taken
  longint unsigned service_max;
  longint unsigned command_presented;
  longint unsigned write_presented [$];
  // run totals
  longint unsigned lines_written;
  longint unsigned lines_read;
  longint unsigned flips_injected;

  logic            cmd_ready_q;
  logic            wr_ready_q;
  logic            rd_valid_q;
  logic [287:0]    rd_data_q;
  logic            rd_last_q;
  bit              rd_beat_number;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed, 2);
    cmd_ready_percent = 100;
    wr_ready_percent = 100;
    gap_percent = 0;
    latency_min = 20;
    latency_max = 20;
    return_limit = 0;
    flip_percent = 0;
    cmd_block = 0;
    block_period = 0;
    block_length = 0;
    check_lookups = 1;
    cmd_hold = 0;
    last_due = 0;
    wr_expect_last = 0;
    cmd_holding = 0;
    wr_holding = 0;
    cmd_held = '0;
    wr_held = '0;
    presenting_flip = 0;
    lines_written = 0;
    lines_read = 0;
    flips_injected = 0;
    log_enable = 1;
    command_presented = 0;
    clear_service();
    clear_counts();
    cmd_ready_q = 0;
    wr_ready_q = 0;
    rd_valid_q = 0;
    rd_data_q = '0;
    rd_last_q = 0;
    rd_beat_number = 0;
  end

  assign #0.1 cmd_ready = cmd_ready_q;
  assign #0.1 wr_ready  = wr_ready_q;
  assign #0.1 rd_valid  = rd_valid_q;
  assign #0.1 rd_data   = rd_data_q;
  assign #0.1 rd_last   = rd_last_q;

  // ----------------------------------------------------------------------
  // Access for the tests
  // ----------------------------------------------------------------------

  function automatic void clear_service();
    service_max = 0;
  endfunction

  // the same, with the commands still waiting counted up to now
  function automatic longint unsigned service(longint unsigned now);
    longint unsigned longest;
    longest = service_max;
    if (cmd_holding && now - command_presented > longest)
      longest = now - command_presented;
    if (write_presented.size() > 0 && now - write_presented[0] > longest)
      longest = now - write_presented[0];
    return longest;
  endfunction

  function automatic void clear_counts();
    read_commands = 0;
    write_commands = 0;
    corrected_beats = 0;
    uncorrectable_beats = 0;
    log_valid = 0;
    log_uncorrectable = 0;
    log_beat = 0;
    log_syndrome = '0;
    log_index = '0;
  endfunction

  function automatic dram_line_t peek(index_t index);
    if (memory.exists(index))
      return memory[index];
    return '0;
  endfunction

  function automatic dram_line_t shadow_line(index_t index);
    if (shadow.exists(index))
      return shadow[index];
    return '0;
  endfunction

  function automatic void poke(index_t index, dram_line_t line);
    memory[index] = line;
    shadow[index] = line;
  endfunction

  function automatic void flip(index_t index, bit beat_number, int bit_number);
    dram_line_t line;
    line = peek(index);
    line[beat_number * 288 + bit_number] = !line[beat_number * 288 + bit_number];
    poke(index, line);
  endfunction

  function automatic int lookups(index_t index);
    return reads_of.exists(index) ? reads_of[index] : 0;
  endfunction

  function automatic int returned(index_t index);
    return returns_of.exists(index) ? returns_of[index] : 0;
  endfunction

  function automatic bit idle();
    return commands.size() == 0 && returns.size() == 0 && loose_beats.size() == 0;
  endfunction

  // ----------------------------------------------------------------------
  // Line write
  // ----------------------------------------------------------------------

  // A dirty line of another tag leaves DRAM only once the media holds it,
  // and a line whose metadata cannot be decoded is never replaced.
  function automatic void check_replaced(index_t index, meta_t meta);
    dram_line_t old_line;
    decode_t    decode0;
    decode_t    decode1;
    meta_t      old_meta;
    line_data_t old_data;
    line_addr_t old_address;
    old_line = shadow_line(index);
    decode0 = ecc_decode(old_line[287:0]);
    decode1 = ecc_decode(old_line[575:288]);
    old_data[255:0] = decode0.status == CODE_UNCORRECTABLE ? old_line[255:0] : decode0.beat[255:0];
    old_data[511:256] = decode1.status == CODE_UNCORRECTABLE ? old_line[543:288] : decode1.beat[255:0];
    if (decode0.status != CODE_UNCORRECTABLE)
      old_meta = beat_meta(decode0.beat);
    else if (decode1.status != CODE_UNCORRECTABLE)
      old_meta = beat_meta(decode1.beat);
    else begin
      bench_fail($sformatf("DRAM write replaces index %07h, whose metadata cannot be decoded", index));
      return;
    end
    old_address = make_line(old_meta.tag, index);
    if (old_meta.valid && old_meta.dirty && old_meta.tag != meta.tag && scoreboard.media_line(old_address) != old_data)
      bench_fail($sformatf("DRAM write of tag %03h replaces dirty %s before the media holds it", meta.tag,
                           line_name(old_address)));
  endfunction

  function automatic void check_write(index_t index, beat_t beat0, beat_t beat1);
    decode_t    decode0;
    decode_t    decode1;
    meta_t      meta;
    line_addr_t line;
    line_data_t data;
    decode0 = ecc_decode(beat0);
    decode1 = ecc_decode(beat1);
    meta = beat_meta(beat0);
    line = make_line(meta.tag, index);
    data = {beat1[255:0], beat0[255:0]};
    if (decode0.status != CODE_CLEAN || decode1.status != CODE_CLEAN)
      bench_fail($sformatf("DRAM write of index %07h is not a clean codeword (syndromes %03h %03h)",
                           index, decode0.syndrome, decode1.syndrome));
    else if (beat_meta(beat1) != meta)
      bench_fail($sformatf("DRAM write of index %07h: beat 1 metadata %06h differs from beat 0 %06h",
                           index, beat_meta(beat1), meta));
    else if (meta.zero != 0 || !meta.valid)
      bench_fail($sformatf("DRAM write of index %07h has metadata %06h", index, meta));
    else if (meta.dirty && !scoreboard.was_written(line))
      bench_fail($sformatf("DRAM write makes %s dirty, which no host write touched", line_name(line)));
    else if (!meta.dirty && data != scoreboard.media_line(line))
      bench_fail($sformatf("DRAM write of clean %s differs from the media", line_name(line)));
    else if (!scoreboard.line_content_ok(line, data, meta.poison))
      bench_fail($sformatf("DRAM write of %s (poison %0d) holds no live version of the line",
                           line_name(line), meta.poison));
    else begin
      check_replaced(index, meta);
      scoreboard.note_dram_write(line, data, meta.poison);
    end
  endfunction

  // a write is complete once its command and both beats are accepted
  function automatic void pair_writes();
    while (write_indexes.size() > 0 && loose_beats.size() >= 2) begin
      index_t index;
      beat_t  beat0;
      beat_t  beat1;
      index = write_indexes.pop_front();
      beat0 = loose_beats.pop_front();
      beat1 = loose_beats.pop_front();
      check_write(index, beat0, beat1);
      if (write_presented.size() > 0) begin
        if (cycle - write_presented[0] > service_max)
          service_max = cycle - write_presented[0];
        void'(write_presented.pop_front());
      end
      written_lines.push_back(make_line(beat_meta(beat0).tag, index));
      shadow[index] = {beat1, beat0};
      paired_lines.push_back({beat1, beat0});
      lines_written++;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Channels
  // ----------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // complete writes survive, everything else of the interface is dropped
      foreach (commands[position])
        if (commands[position].write && paired_lines.size() > 0)
          memory[commands[position].index] = paired_lines.pop_front();
      commands.delete();
      write_indexes.delete();
      loose_beats.delete();
      paired_lines.delete();
      write_presented.delete();
      returns.delete();
      wr_expect_last = 0;
      cmd_holding = 0;
      wr_holding = 0;
      last_due = 0;
      rd_beat_number = 0;
      cmd_ready_q <= 0;
      wr_ready_q <= 0;
      rd_valid_q <= 0;
    end else begin

      // presentation rules
      if (cmd_holding && (cmd_valid !== 1'b1 || {cmd_write, cmd_addr} !== cmd_held))
        bench_fail("dram_cmd changed before it was accepted");
      if (wr_holding && (wr_valid !== 1'b1 || {wr_last, wr_data} !== wr_held))
        bench_fail("dram_wr changed before it was accepted");
      if (cmd_valid === 1'b1 && $isunknown({cmd_write, cmd_addr}))
        bench_fail("dram_cmd payload unknown while valid");
      if (wr_valid === 1'b1 && $isunknown({wr_last, wr_data}))
        bench_fail("dram_wr payload unknown while valid");
      if (cmd_valid === 1'b1 && !cmd_holding && cmd_write)
        if (!(wr_valid === 1'b1 && !wr_holding && !wr_last))
          bench_fail($sformatf("write command of index %07h presented without its beat 0", cmd_addr));
      if (wr_valid === 1'b1 && !wr_holding && !wr_last)
        if (!(cmd_valid === 1'b1 && !cmd_holding && cmd_write))
          bench_fail("dram_wr beat 0 presented without its write command");

      if (cmd_valid === 1'b1 && !cmd_holding) begin
        command_presented = cycle;
        if (cmd_write)
          write_presented.push_back(cycle);
      end

      // command taken
      if (cmd_valid && cmd_ready_q) begin
        command_t command;
        command.write = cmd_write;
        command.index = cmd_addr;
        if (cmd_write) begin
          write_commands++;
          write_indexes.push_back(cmd_addr);
          command.due = 0;
        end else begin
          read_commands++;
          reads_of[cmd_addr] = lookups(cmd_addr) + 1;
          if (check_lookups && !scoreboard.index_in_use(cmd_addr))
            bench_fail($sformatf("DRAM read of index %07h, which no outstanding request uses", cmd_addr));
          // returns stay in command order
          command.due = cycle + longint'(rng.range(latency_min, latency_max)) - 1;
          if (command.due < last_due)
            command.due = last_due;
          last_due = command.due;
          if (command.due + 1 - command_presented > service_max)
            service_max = command.due + 1 - command_presented;
        end
        commands.push_back(command);
      end

      // write beat taken
      if (wr_valid && wr_ready_q) begin
        if (wr_last != wr_expect_last)
          bench_fail($sformatf("dram_wr beat with last %0d where beat %0d was due", wr_last, wr_expect_last));
        loose_beats.push_back(wr_data);
        wr_expect_last = !wr_expect_last;
      end
      pair_writes();

      // read beat taken
      if (rd_valid_q && rd_ready === 1'b1) begin
        decode_t decode;
        decode = ecc_decode(rd_data_q);
        if (decode.status != CODE_CLEAN) begin
          if (decode.status == CODE_CORRECTED)
            corrected_beats++;
          else
            uncorrectable_beats++;
          if (!log_valid && log_enable) begin
            log_valid = 1;
            log_uncorrectable = decode.status == CODE_UNCORRECTABLE;
            log_beat = rd_beat_number;
            log_syndrome = decode.syndrome;
            log_index = returns[0].index;
          end
        end
        if (rd_beat_number)
          returns_of[returns[0].index] = returned(returns[0].index) + 1;
        else
          first_beat_at[returns[0].index] = cycle;
        void'(returns.pop_front());
        rd_beat_number = !rd_beat_number;
      end

      // commands run in order
      while (commands.size() > 0) begin
        if (commands[0].write) begin
          if (paired_lines.size() == 0)
            break;
          memory[commands[0].index] = paired_lines.pop_front();
          void'(commands.pop_front());
        end else begin
          return_t first;
          return_t second;
          if (cycle < commands[0].due)
            break;
          first.beat = peek(commands[0].index)[287:0];
          first.last = 0;
          first.index = commands[0].index;
          second.beat = peek(commands[0].index)[575:288];
          second.last = 1;
          second.index = commands[0].index;
          returns.push_back(first);
          returns.push_back(second);
          lines_read++;
          void'(commands.pop_front());
        end
      end

      // read data, no gap inside a line
      if (rd_valid_q && rd_ready !== 1'b1) begin
        // held
      end else if (returns.size() > 0 && (rd_beat_number || !rng.chance(gap_percent))) begin
        if (flip_percent > 0 && rng.chance(flip_percent)) begin
          return_t flipped;
          int      flip_bit;
          flipped = returns[0];
          flip_bit = rng.range(0, 287);
          flipped.beat[flip_bit] = !flipped.beat[flip_bit];
          returns[0] = flipped;
          flips_injected++;
        end
        rd_valid_q <= 1;
        rd_data_q <= returns[0].beat;
        rd_last_q <= returns[0].last;
      end else begin
        rd_valid_q <= 0;
      end

      // ready
      if (block_period > 0 && (cycle % longint'(block_period)) == 0)
        cmd_block = block_length;
      if (cmd_hold) begin
        cmd_ready_q <= 0;
      end else if (cmd_block > 0) begin
        cmd_block--;
        cmd_ready_q <= 0;
      end else if (return_limit > 0 && returns.size() + 2 * read_backlog() >= 2 * return_limit) begin
        cmd_ready_q <= 0;
      end else begin
        cmd_ready_q <= rng.chance(cmd_ready_percent);
      end
      wr_ready_q <= rng.chance(wr_ready_percent);

      cmd_holding = cmd_valid === 1'b1 && !cmd_ready_q;
      cmd_held = {cmd_write, cmd_addr};
      wr_holding = wr_valid === 1'b1 && !wr_ready_q;
      wr_held = {wr_last, wr_data};
    end
  end

  function automatic int read_backlog();
    int count;
    count = 0;
    foreach (commands[position])
      if (!commands[position].write)
        count++;
    return count;
  endfunction

endmodule
