// ----------------------------------------------------------------------
// dcc_tb_host.sv
// Host request driver and response monitor
// ----------------------------------------------------------------------

module dcc_tb_host
  import dcc_tb_pkg::*;
  import dcc_ref_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [45:0]  req_addr,
  output logic [15:0]  req_id,
  output logic [255:0] req_wdata,
  output logic [31:0]  req_be,
  output logic         req_last,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_write,
  input  logic [15:0]  rsp_id,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  input  logic         rsp_poison
);

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  int              gap_percent;
  int              beat_gap_percent;
  int              ready_percent;
  int              ready_block;
  int              resume_delay;
  int              pace;
  bit              hold;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  dcc_random       rng;
  host_request_t   queue [$];
  host_request_t   current;
  bit              busy;
  bit              beat;
  bit [15:0]       current_id;
  bit [5:0]        low_bits;
  int              resume_count;
  longint unsigned last_start;

  bit              rsp_in_read;
  bit [15:0]       rsp_read_id;
  bit [255:0]      rsp_first_data;
  bit              rsp_first_poison;
  bit              rsp_holding;
  bit [274:0]      rsp_held;

  // longest wait of a response beat from presented to taken, since the
  // last clear
  longint unsigned service_max;
  longint unsigned rsp_presented;

  // counts since the last clear
  longint unsigned reads_accepted;
  longint unsigned writes_accepted;
  // run totals
  longint unsigned requests_accepted;
  longint unsigned responses_done;
  longint unsigned data_beats;
  longint unsigned last_accept_cycle;
  longint unsigned write_start_cycle;
  longint unsigned accept_cycles [$];
  longint unsigned done_cycles [$];
  bit              record;

  logic            req_valid_q;
  logic            req_write_q;
  logic [45:0]     req_addr_q;
  logic [15:0]     req_id_q;
  logic [255:0]    req_wdata_q;
  logic [31:0]     req_be_q;
  logic            req_last_q;
  logic            rsp_ready_q;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed, 1);
    gap_percent = 0;
    beat_gap_percent = 0;
    ready_percent = 100;
    ready_block = 0;
    resume_delay = 0;
    pace = 0;
    last_start = 0;
    hold = 0;
    busy = 0;
    beat = 0;
    current_id = '0;
    low_bits = '0;
    resume_count = 0;
    rsp_in_read = 0;
    rsp_read_id = '0;
    rsp_first_data = '0;
    rsp_first_poison = 0;
    rsp_holding = 0;
    rsp_held = '0;
    service_max = 0;
    rsp_presented = 0;
    reads_accepted = 0;
    writes_accepted = 0;
    requests_accepted = 0;
    responses_done = 0;
    data_beats = 0;
    last_accept_cycle = 0;
    write_start_cycle = 0;
    record = 0;
    req_valid_q = 0;
    req_write_q = 0;
    req_addr_q = '0;
    req_id_q = '0;
    req_wdata_q = '0;
    req_be_q = '0;
    req_last_q = 0;
    rsp_ready_q = 0;
  end

  // Inputs of the block change 100 ps after the edge, so that a path from
  // an input to an output without a register shows between edges.
  assign #0.1 req_valid = req_valid_q;
  assign #0.1 req_write = req_write_q;
  assign #0.1 req_addr  = req_addr_q;
  assign #0.1 req_id    = req_id_q;
  assign #0.1 req_wdata = req_wdata_q;
  assign #0.1 req_be    = req_be_q;
  assign #0.1 req_last  = req_last_q;
  assign #0.1 rsp_ready = rsp_ready_q;

  // ----------------------------------------------------------------------
  // Requests from the tests
  // ----------------------------------------------------------------------

  function automatic void push_read(line_addr_t line);
    host_request_t request;
    request.write = 0;
    request.line = line;
    request.data = rng.line();
    request.mask = '0;
    queue.push_back(request);
  endfunction

  function automatic void push_write(line_addr_t line, line_data_t data, line_mask_t mask);
    host_request_t request;
    request.write = 1;
    request.line = line;
    request.data = data;
    request.mask = mask;
    queue.push_back(request);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !busy;
  endfunction

  function automatic void clear_counts();
    reads_accepted = 0;
    writes_accepted = 0;
  endfunction

  function automatic void clear_service();
    service_max = 0;
  endfunction

  // the same, with a beat still held counted up to now
  function automatic longint unsigned service(longint unsigned now);
    if (rsp_holding && now - rsp_presented > service_max)
      return now - rsp_presented;
    return service_max;
  endfunction

  function automatic bit [15:0] free_id();
    bit [15:0] id;
    id = 16'(rng.next());
    while (scoreboard.id_busy(id))
      id = 16'(rng.next());
    return id;
  endfunction

  function automatic void present();
    req_valid_q <= 1;
    req_write_q <= current.write;
    req_addr_q <= {current.line, low_bits};
    req_id_q <= current_id;
    req_last_q <= !current.write || beat;
    if (current.write) begin
      req_wdata_q <= beat ? current.data[511:256] : current.data[255:0];
      req_be_q <= beat ? current.mask[63:32] : current.mask[31:0];
    end else begin
      req_wdata_q <= current.data[255:0];
      req_be_q <= 32'(rng.next());
    end
  endfunction

  // ----------------------------------------------------------------------
  // Channel
  // ----------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // a request not yet taken whole is presented again after the reset
      if (busy) begin
        queue.push_front(current);
        busy = 0;
      end
      beat = 0;
      req_valid_q <= 0;
      rsp_ready_q <= 0;
      rsp_in_read = 0;
      rsp_holding = 0;
      resume_count = resume_delay;
    end else begin

      // response beat
      if (rsp_holding) begin
        if (rsp_valid !== 1'b1 || {rsp_write, rsp_id, rsp_data, rsp_last, rsp_poison} !== rsp_held)
          bench_fail($sformatf("host_rsp changed before it was accepted: valid %b write %b id %04h last %b poison %b, was write %b id %04h last %b poison %b",
                               rsp_valid, rsp_write, rsp_id, rsp_last, rsp_poison,
                               rsp_held[274], rsp_held[273:258], rsp_held[1], rsp_held[0]));
      end
      if (rsp_valid === 1'b1 && $isunknown({rsp_write, rsp_id, rsp_data, rsp_last, rsp_poison}))
        bench_fail("host_rsp payload unknown while valid");
      if (rsp_valid === 1'b1 && !rsp_holding)
        rsp_presented = cycle;
      if (rsp_valid && rsp_ready_q) begin
        if (cycle - rsp_presented > service_max)
          service_max = cycle - rsp_presented;
        if (rsp_in_read) begin
          if (rsp_write || rsp_id != rsp_read_id || !rsp_last)
            bench_fail($sformatf("host_rsp beat 1 of read id %04h broken: write %0d id %04h last %0d",
                                 rsp_read_id, rsp_write, rsp_id, rsp_last));
          else if (rsp_poison != rsp_first_poison)
            bench_fail($sformatf("host_rsp read id %04h poison differs between beats", rsp_read_id));
          else begin
            scoreboard.answer_read(rsp_read_id, {rsp_data, rsp_first_data}, rsp_poison);
            responses_done++;
            data_beats += 2;
            if (record)
              done_cycles.push_back(cycle);
          end
          rsp_in_read = 0;
        end else if (rsp_write) begin
          if (!rsp_last || rsp_data != '0)
            bench_fail($sformatf("write completion id %04h with last %0d or data not 0", rsp_id, rsp_last));
          else begin
            scoreboard.complete_write(rsp_id, rsp_poison);
            responses_done++;
            if (record)
              done_cycles.push_back(cycle);
          end
        end else begin
          if (rsp_last)
            bench_fail($sformatf("read response id %04h has last on beat 0", rsp_id));
          rsp_in_read = 1;
          rsp_read_id = rsp_id;
          rsp_first_data = rsp_data;
          rsp_first_poison = rsp_poison;
        end
      end
      rsp_holding = rsp_valid === 1'b1 && !rsp_ready_q;
      rsp_held = {rsp_write, rsp_id, rsp_data, rsp_last, rsp_poison};

      if (ready_block > 0) begin
        ready_block--;
        rsp_ready_q <= 0;
      end else begin
        rsp_ready_q <= rng.chance(ready_percent);
      end

      // request beat taken
      if (req_valid_q && req_ready === 1'b1) begin
        if (!current.write) begin
          scoreboard.accept_read(current_id, current.line, cycle);
          reads_accepted++;
          requests_accepted++;
          last_accept_cycle = cycle;
          if (record)
            accept_cycles.push_back(cycle);
          busy = 0;
        end else if (!beat) begin
          writes_accepted++;
          requests_accepted++;
          last_accept_cycle = cycle;
          if (record)
            accept_cycles.push_back(cycle);
          data_beats++;
          scoreboard.begin_write(current.line);
          write_start_cycle = cycle;
          beat = 1;
        end else begin
          scoreboard.accept_write(current_id, current.line, current.data, current.mask, cycle, write_start_cycle);
          data_beats++;
          busy = 0;
          beat = 0;
        end
      end

      // next beat
      if (resume_count > 0)
        resume_count--;
      if (req_valid_q && req_ready !== 1'b1) begin
        // held until taken
      end else if (busy) begin
        if (rng.chance(beat_gap_percent))
          req_valid_q <= 0;
        else
          present();
      end else if (queue.size() > 0 && !hold && resume_count == 0 && cycle + 1 - last_start >= pace &&
                   !rng.chance(gap_percent)) begin
        last_start = cycle + 1;
        current = queue.pop_front();
        current_id = free_id();
        low_bits = 6'(rng.next());
        busy = 1;
        beat = 0;
        present();
      end else begin
        req_valid_q <= 0;
      end
    end
  end

endmodule
