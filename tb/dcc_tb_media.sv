// ----------------------------------------------------------------------
// dcc_tb_media.sv
// Media controller model with out-of-order returns
// ----------------------------------------------------------------------

module dcc_tb_media
  import dcc_tb_pkg::*;
  import dcc_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [5:0]   req_id,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [5:0]   rd_id,
  output logic [255:0] rd_data,
  output logic         rd_last,
  output logic         rd_error,

  input  logic         wq_valid,
  output logic         wq_ready,
  input  logic [39:0]  wq_addr,
  input  logic [255:0] wq_data,
  input  logic         wq_last,
  input  logic         wq_poison
);

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  int              req_ready_percent;
  int              wq_ready_percent;
  int              gap_percent;
  int              latency_min;
  int              latency_max;
  int              wq_block;
  int              block_period;
  int              block_length;
  bit              in_order;
  bit              check_requests;
  int              armed_errors [line_addr_t];
  bit              hold_new;
  bit              held_lines [line_addr_t];

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  typedef struct {
    bit [5:0]        id;
    line_addr_t      line;
    line_data_t      data;
    bit [1:0]        error;
    longint unsigned due;
    longint unsigned presented;
    bit              held;
  } read_t;

  dcc_random       rng;
  read_t           reads [$];
  bit              id_busy [MSHR_COUNT];
  bit              returning;
  read_t           current;
  bit              return_beat;
  bit              wq_beat;
  line_addr_t      wq_line;
  bit [255:0]      wq_first;
  bit              wq_first_poison;
  bit              req_holding;
  bit              wq_holding;
  bit [45:0]       req_held;
  bit [297:0]      wq_held;

  // Longest service since the last clear: a read from its request presented
  // to its beat 0 presented, a victim from its beat 0 presented to its beat
  // 1 taken
  longint unsigned service_max;
  longint unsigned request_presented;
  longint unsigned victim_presented;
  bit              victim_open;

  // counts since the last clear
  longint unsigned victims;
  longint unsigned media_errors;
  // run totals
  longint unsigned lines_returned;
  longint unsigned lines_read;
  longint unsigned lines_written;
  line_addr_t      read_lines [$];
  line_addr_t      written_lines [$];

  logic            req_ready_q;
  logic            rd_valid_q;
  logic [5:0]      rd_id_q;
  logic [255:0]    rd_data_q;
  logic            rd_last_q;
  logic            rd_error_q;
  logic            wq_ready_q;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed, 3);
    req_ready_percent = 100;
    wq_ready_percent = 100;
    gap_percent = 0;
    latency_min = 100;
    latency_max = 200;
    wq_block = 0;
    block_period = 0;
    block_length = 0;
    in_order = 0;
    check_requests = 1;
    hold_new = 0;
    foreach (id_busy[id])
      id_busy[id] = 0;
    returning = 0;
    return_beat = 0;
    wq_beat = 0;
    wq_line = '0;
    wq_first = '0;
    wq_first_poison = 0;
    req_holding = 0;
    wq_holding = 0;
    req_held = '0;
    wq_held = '0;
    lines_returned = 0;
    lines_read = 0;
    lines_written = 0;
    request_presented = 0;
    victim_presented = 0;
    victim_open = 0;
    clear_service();
    clear_counts();
    req_ready_q = 0;
    rd_valid_q = 0;
    rd_id_q = '0;
    rd_data_q = '0;
    rd_last_q = 0;
    rd_error_q = 0;
    wq_ready_q = 0;
  end

  assign #0.1 req_ready = req_ready_q;
  assign #0.1 rd_valid  = rd_valid_q;
  assign #0.1 rd_id     = rd_id_q;
  assign #0.1 rd_data   = rd_data_q;
  assign #0.1 rd_last   = rd_last_q;
  assign #0.1 rd_error  = rd_error_q;
  assign #0.1 wq_ready  = wq_ready_q;

  // ----------------------------------------------------------------------
  // Access for the tests
  // ----------------------------------------------------------------------

  function automatic void clear_service();
    service_max = 0;
  endfunction

  // the same, with the reads and the victim still open counted up to now
  function automatic longint unsigned service(longint unsigned now);
    longint unsigned longest;
    longest = service_max;
    if (req_holding && now - request_presented > longest)
      longest = now - request_presented;
    foreach (reads[position])
      if (!reads[position].held && now - reads[position].presented > longest)
        longest = now - reads[position].presented;
    if (victim_open && now - victim_presented > longest)
      longest = now - victim_presented;
    return longest;
  endfunction

  function automatic void clear_counts();
    victims = 0;
    media_errors = 0;
  endfunction

  // the next read of the line returns media_rd_error
  function automatic void arm_error(line_addr_t line);
    armed_errors[line] = 1;
  endfunction

  // returns of held lines wait for their release
  function automatic void hold(line_addr_t line);
    held_lines[line] = 1;
  endfunction

  function automatic void release_line(line_addr_t line);
    held_lines.delete(line);
    foreach (reads[position])
      if (reads[position].line == line)
        reads[position].held = 0;
  endfunction

  // line of the outstanding read of an MSHR number, for directed releases
  function automatic bit read_of_id(bit [5:0] id, output line_addr_t line);
    foreach (reads[position])
      if (reads[position].id == id) begin
        line = reads[position].line;
        return 1;
      end
    line = '0;
    return 0;
  endfunction

  function automatic void release_all();
    held_lines.delete();
    hold_new = 0;
    foreach (reads[position])
      reads[position].held = 0;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && !returning && !wq_beat;
  endfunction

  // ----------------------------------------------------------------------
  // Channels
  // ----------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      foreach (id_busy[id])
        id_busy[id] = 0;
      returning = 0;
      return_beat = 0;
      wq_beat = 0;
      victim_open = 0;
      req_holding = 0;
      wq_holding = 0;
      req_ready_q <= 0;
      rd_valid_q <= 0;
      wq_ready_q <= 0;
    end else begin

      // presentation rules
      if (req_holding && (req_valid !== 1'b1 || {req_addr, req_id} !== req_held))
        bench_fail("media_req changed before it was accepted");
      if (wq_holding && (wq_valid !== 1'b1 || {wq_addr, wq_data, wq_last, wq_poison} !== wq_held))
        bench_fail("media_wq changed before it was accepted");
      if (req_valid === 1'b1 && $isunknown({req_addr, req_id}))
        bench_fail("media_req payload unknown while valid");
      if (wq_valid === 1'b1 && $isunknown({wq_addr, wq_data, wq_last, wq_poison}))
        bench_fail("media_wq payload unknown while valid");

      if (req_valid === 1'b1 && !req_holding)
        request_presented = cycle;
      if (wq_valid === 1'b1 && !wq_holding && !wq_beat) begin
        victim_presented = cycle;
        victim_open = 1;
      end

      // read request taken
      if (req_valid && req_ready_q) begin
        read_t read;
        if (req_id >= MSHR_COUNT)
          bench_fail($sformatf("media_req id %0d is not an MSHR number", req_id));
        else if (id_busy[req_id])
          bench_fail($sformatf("media_req id %0d is already outstanding", req_id));
        else if (check_requests && !scoreboard.line_in_use(req_addr))
          bench_fail($sformatf("media read of %s, which no outstanding request uses", line_name(req_addr)));
        else begin
          read.id = req_id;
          read.line = req_addr;
          read.data = scoreboard.media_line(req_addr);
          read.error = scoreboard.media_line_poison(req_addr) ? 2'b11 : 2'b00;
          if (armed_errors.exists(req_addr)) begin
            armed_errors.delete(req_addr);
            read.error = 2'(rng.range(1, 3));
          end else if (read.error != 0) begin
            read.error = 2'(rng.range(1, 3));
          end
          read.due = cycle + longint'(rng.range(latency_min, latency_max)) - 1;
          read.held = hold_new || held_lines.exists(req_addr);
          read.presented = request_presented;
          reads.push_back(read);
          id_busy[req_id] = 1;
          lines_read++;
          read_lines.push_back(req_addr);
        end
      end

      // read beat taken
      if (rd_valid_q && rd_ready === 1'b1) begin
        if (return_beat) begin
          returning = 0;
          lines_returned++;
          id_busy[current.id] = 0;
          if (current.error != 0)
            media_errors++;
        end
        return_beat = !return_beat;
      end

      // victim beat taken
      if (wq_valid && wq_ready_q) begin
        if (wq_last != wq_beat)
          bench_fail($sformatf("media_wq beat with last %0d where beat %0d was due", wq_last, wq_beat));
        else if (!wq_beat) begin
          wq_line = wq_addr;
          wq_first = wq_data;
          wq_first_poison = wq_poison;
          wq_beat = 1;
        end else begin
          line_data_t data;
          data = {wq_data, wq_first};
          wq_beat = 0;
          if (wq_addr != wq_line || wq_poison != wq_first_poison)
            bench_fail($sformatf("media_wq beats of %s differ in address or poison", line_name(wq_line)));
          else if (!scoreboard.was_written(wq_line))
            bench_fail($sformatf("victim %s was never written by the host", line_name(wq_line)));
          else if (!scoreboard.line_content_ok(wq_line, data, wq_poison))
            bench_fail($sformatf("victim %s (poison %0d) holds no live version of the line",
                                 line_name(wq_line), wq_poison));
          scoreboard.media_write(wq_line, data, wq_poison);
          if (cycle - victim_presented > service_max)
            service_max = cycle - victim_presented;
          victim_open = 0;
          victims++;
          lines_written++;
          written_lines.push_back(wq_line);
        end
      end

      // read returns, two beats back to back, any order between lines
      if (rd_valid_q && rd_ready !== 1'b1) begin
        // held
      end else if (returning) begin
        rd_valid_q <= 1;
        rd_id_q <= current.id;
        rd_data_q <= current.data[511:256];
        rd_last_q <= 1;
        rd_error_q <= current.error[1];
      end else begin
        int choice;
        int due_count;
        due_count = 0;
        choice = -1;
        foreach (reads[position])
          if (cycle >= reads[position].due && !reads[position].held && (!in_order || position == 0)) begin
            due_count++;
            if (rng.range(1, due_count) == 1)
              choice = position;
          end
        if (choice >= 0 && !rng.chance(gap_percent)) begin
          current = reads[choice];
          reads.delete(choice);
          returning = 1;
          if (cycle + 1 - current.presented > service_max)
            service_max = cycle + 1 - current.presented;
          rd_valid_q <= 1;
          rd_id_q <= current.id;
          rd_data_q <= current.data[255:0];
          rd_last_q <= 0;
          rd_error_q <= current.error[0];
        end else begin
          rd_valid_q <= 0;
        end
      end

      // ready
      if (block_period > 0 && (cycle % longint'(block_period)) == 0)
        wq_block = block_length;
      if (wq_block > 0) begin
        wq_block--;
        wq_ready_q <= 0;
      end else begin
        wq_ready_q <= rng.chance(wq_ready_percent);
      end
      req_ready_q <= rng.chance(req_ready_percent);

      req_holding = req_valid === 1'b1 && !req_ready_q;
      req_held = {req_addr, req_id};
      wq_holding = wq_valid === 1'b1 && !wq_ready_q;
      wq_held = {wq_addr, wq_data, wq_last, wq_poison};
    end
  end

endmodule
