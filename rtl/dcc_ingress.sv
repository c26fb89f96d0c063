// ----------------------------------------------------------------------
// dcc_ingress.sv
// Host request input, slot claim and write staging
// ----------------------------------------------------------------------

module dcc_ingress
  import dcc_pkg::*;
#(
  parameter int INDEX_WIDTH = 28,
  parameter int TAG_WIDTH   = 12,
  parameter int ID_WIDTH    = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,
  output logic                   clock_enable,

  // Host request port
  input  logic                   host_req_valid,
  output logic                   host_req_ready,
  input  logic                   host_req_write,
  input  logic [45:0]            host_req_addr,
  input  logic [ID_WIDTH-1:0]    host_req_id,
  input  logic [255:0]           host_req_wdata,
  input  logic [31:0]            host_req_be,

  // Tracker
  input  logic [SLOTS-1:0]       slot_free,
  input  logic [6:0]             slot_free_count,
  output logic                   claim_valid,
  output logic [5:0]             claim_slot,
  output logic                   request_valid,
  output logic [5:0]             request_slot,
  output logic [INDEX_WIDTH-1:0] request_index,
  output logic [TAG_WIDTH-1:0]   request_tag,
  output logic [ID_WIDTH-1:0]    request_id,
  output logic                   request_write,

  // Staging reads
  input  logic                   lookup_read,
  input  logic [5:0]             lookup_read_slot,
  input  logic                   fill_read_request,
  input  logic [5:0]             fill_read_slot,
  output logic                   fill_read_grant,
  output logic [255:0]           stage_data0,
  output logic [255:0]           stage_data1,
  output logic [63:0]            stage_mask,

  output logic                   event_read,
  output logic                   event_write
);

  localparam int LINE_ADDRESS_WIDTH = INDEX_WIDTH + TAG_WIDTH;
  localparam int FILL_PATIENCE      = 8;

  // ----------------------------------------------------------------------
  // I0 input queue
  // ----------------------------------------------------------------------

  logic [1:0]                         queue_write;
  logic [1:0]                         queue_second;
  logic [1:0][LINE_ADDRESS_WIDTH-1:0] queue_line;
  logic [1:0][ID_WIDTH-1:0]           queue_id;
  logic [1:0][255:0]                  queue_data;
  logic [1:0][31:0]                   queue_be;
  logic [1:0]                         push_count;
  logic [1:0]                         pop_count;
  logic [1:0]                         queue_count;
  logic [1:0]                         queue_kept;
  logic                               queue_push;
  logic                               queue_pop;
  logic                               last_write;
  logic                               last_second;
  logic                               push_second;
  logic [1:0]                         claims_waiting;
  logic [1:0]                         claims_kept;
  logic [1:0]                         entries_next;
  logic [1:0]                         claims_next;
  logic                               space_next;
  logic                               slot_next;

  // The port beat only enables the pointer and beat flags. Every select and
  // the next ready come from flops, and the ready assumes that a beat arrives
  // whenever the port is ready. A queue entry past the count loads whatever
  // the port shows, so that host_req_valid does not fan out to the entries.
  assign queue_push  = host_req_valid && host_req_ready;
  assign queue_count = push_count - pop_count;
  assign queue_kept  = queue_count - 2'(queue_pop);
  assign push_second = last_write && !last_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_count <= '0;
      last_write <= 1'b0;
      last_second <= 1'b0;
    end else if (queue_push) begin
      push_count <= push_count + 2'd1;
      last_write <= host_req_write;
      last_second <= push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_count <= '0;
    end else if (queue_pop) begin
      pop_count <= pop_count + 2'd1;
    end
  end

  // Queued beats that still claim a slot at I1 (beat 1 of a write does not)
  assign claims_waiting = 2'((queue_count != 2'd0) && !queue_second[0]) + 2'((queue_count == 2'd2) && !queue_second[1]);
  assign claims_kept    = claims_waiting - 2'(claim_valid);
  assign entries_next   = queue_kept + 2'(host_req_ready);
  assign claims_next    = claims_kept + 2'(host_req_ready && !push_second);
  assign space_next     = entries_next != 2'd2;
  assign slot_next      = (slot_free_count - 7'(claim_valid)) > 7'(claims_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_req_ready <= 1'b1;
    end else begin
      host_req_ready <= space_next && (slot_next || (!host_req_ready && push_second));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop || (host_req_ready && (queue_count == 2'd0))) begin
      if (queue_kept == 2'd0) begin
        queue_write[0] <= host_req_write;
        queue_second[0] <= push_second;
        queue_line[0] <= host_req_addr[45:6];
        queue_id[0] <= host_req_id;
        queue_data[0] <= host_req_wdata;
        queue_be[0] <= host_req_be;
      end else begin
        queue_write[0] <= queue_write[1];
        queue_second[0] <= queue_second[1];
        queue_line[0] <= queue_line[1];
        queue_id[0] <= queue_id[1];
        queue_data[0] <= queue_data[1];
        queue_be[0] <= queue_be[1];
      end
    end
    if (host_req_ready && (queue_kept == 2'd1)) begin
      queue_write[1] <= host_req_write;
      queue_second[1] <= push_second;
      queue_line[1] <= host_req_addr[45:6];
      queue_id[1] <= host_req_id;
      queue_data[1] <= host_req_wdata;
      queue_be[1] <= host_req_be;
    end
  end

  // ----------------------------------------------------------------------
  // Free slot pick
  // ----------------------------------------------------------------------

  logic             next_slot_valid;
  logic [5:0]       next_slot;
  logic [SLOTS-1:0] free_after;
  logic [SLOTS-1:0] free_lowest;
  logic [5:0]       free_lowest_slot;

  assign free_after  = slot_free & ~(claim_valid ? (SLOTS'(1) << claim_slot) : '0);
  assign free_lowest = free_after & (~free_after + SLOTS'(1));

  always_comb begin
    free_lowest_slot = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (free_lowest[e]) begin
        free_lowest_slot = free_lowest_slot | 6'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_slot_valid <= 1'b1;
      next_slot <= '0;
    end else begin
      next_slot_valid <= free_after != '0;
      next_slot <= free_lowest_slot;
    end
  end

  // ----------------------------------------------------------------------
  // I1 claim and activation
  // ----------------------------------------------------------------------

  logic                          write_phase;
  logic [5:0]                    held_slot;
  logic [LINE_ADDRESS_WIDTH-1:0] held_line;
  logic [ID_WIDTH-1:0]           held_id;
  logic [31:0]                   held_be;

  logic head_valid;
  logic head_read;
  logic head_beat0;
  logic head_beat1;
  logic beat_write;
  logic beat_group;
  logic write_stall;
  logic proceed;

  assign head_valid = queue_count != 2'd0;
  assign head_read  = head_valid && !write_phase && !queue_write[0];
  assign head_beat0 = head_valid && !write_phase && queue_write[0];
  assign head_beat1 = head_valid && write_phase;
  assign beat_write = head_beat1 || (head_beat0 && next_slot_valid);
  assign beat_group = write_phase;

  assign proceed   = (head_read && next_slot_valid) || (beat_write && !write_stall);
  assign queue_pop = proceed;

  assign claim_valid = proceed && !head_beat1;
  assign claim_slot  = next_slot;

  assign request_valid = proceed && !head_beat0;
  assign request_slot  = write_phase ? held_slot : next_slot;
  assign request_index = write_phase ? held_line[INDEX_WIDTH-1:0] : queue_line[0][INDEX_WIDTH-1:0];
  assign request_tag   = write_phase ? held_line[LINE_ADDRESS_WIDTH-1:INDEX_WIDTH] : queue_line[0][LINE_ADDRESS_WIDTH-1:INDEX_WIDTH];
  assign request_id    = write_phase ? held_id : queue_id[0];
  assign request_write = write_phase;

  assign event_read  = proceed && head_read;
  assign event_write = proceed && head_beat1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_phase <= 1'b0;
    end else if (proceed && head_beat0) begin
      write_phase <= 1'b1;
    end else if (proceed && head_beat1) begin
      write_phase <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (proceed && head_beat0) begin
      held_slot <= next_slot;
      held_line <= queue_line[0];
      held_id <= queue_id[0];
      held_be <= queue_be[0];
    end
  end

  // ----------------------------------------------------------------------
  // Staging RAM arbitration
  // ----------------------------------------------------------------------

  logic         buffer_valid;
  logic         buffer_group;
  logic [5:0]   buffer_slot;
  logic [255:0] buffer_data;
  logic [63:0]  buffer_mask;

  logic [3:0]   fill_wait;
  logic         fill_starved;
  logic         ram_read;
  logic [5:0]   read_slot;
  logic         drain;
  logic         direct;
  logic         to_buffer;
  logic [5:0]   beat_slot;
  logic [63:0]  beat_mask;

  // L2 reads first, then a starved fill read, then the buffered beat, then
  // other fill reads, then new beats.
  assign fill_starved    = fill_wait >= 4'(FILL_PATIENCE);
  assign fill_read_grant = fill_read_request && !lookup_read && (fill_starved || !buffer_valid);
  assign ram_read        = lookup_read || fill_read_grant;
  assign read_slot       = lookup_read ? lookup_read_slot : fill_read_slot;

  assign drain       = buffer_valid && !ram_read;
  assign direct      = beat_write && !ram_read && (!buffer_valid || (buffer_group != beat_group));
  assign to_buffer   = beat_write && ram_read && !buffer_valid;
  assign write_stall = beat_write && !direct && !to_buffer;

  assign beat_slot = write_phase ? held_slot : next_slot;
  assign beat_mask = {queue_be[0], held_be};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_wait <= '0;
    end else if (fill_read_grant || !fill_read_request) begin
      fill_wait <= '0;
    end else if (!fill_starved) begin
      fill_wait <= fill_wait + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
    end else if (to_buffer) begin
      buffer_valid <= 1'b1;
    end else if (drain) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_buffer) begin
      buffer_group <= beat_group;
      buffer_slot <= beat_slot;
      buffer_data <= queue_data[0];
      buffer_mask <= beat_mask;
    end
  end

  // ----------------------------------------------------------------------
  // Staging RAMs
  // ----------------------------------------------------------------------

  logic         ram0_write;
  logic         ram1_write;
  logic         ram0_from_buffer;
  logic         ram1_from_buffer;
  logic [5:0]   ram0_address;
  logic [5:0]   ram1_address;
  logic [255:0] ram0_data;
  logic [255:0] ram1_data;
  logic [63:0]  mask_data;
  logic [255:0] ram0_read_data;
  logic [255:0] ram1_read_data;
  logic [63:0]  mask_read_data;

  assign ram0_from_buffer = drain && !buffer_group;
  assign ram1_from_buffer = drain && buffer_group;
  assign ram0_write       = ram0_from_buffer || (direct && !beat_group);
  assign ram1_write       = ram1_from_buffer || (direct && beat_group);

  always_comb begin
    if (ram_read) begin
      ram0_address = read_slot;
    end else if (ram0_from_buffer) begin
      ram0_address = buffer_slot;
    end else begin
      ram0_address = beat_slot;
    end

    if (ram_read) begin
      ram1_address = read_slot;
    end else if (ram1_from_buffer) begin
      ram1_address = buffer_slot;
    end else begin
      ram1_address = beat_slot;
    end
  end

  assign ram0_data = ram0_from_buffer ? buffer_data : queue_data[0];
  assign ram1_data = ram1_from_buffer ? buffer_data : queue_data[0];
  assign mask_data = ram1_from_buffer ? buffer_mask : beat_mask;

  dcc_sram_64x256 u_stage_ram0 (
    .clk        (clk),
    .enable     (ram_read || ram0_write),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (ram0_data),
    .read_data  (ram0_read_data)
  );

  dcc_sram_64x256 u_stage_ram1 (
    .clk        (clk),
    .enable     (ram_read || ram1_write),
    .write      (ram1_write),
    .address    (ram1_address),
    .write_data (ram1_data),
    .read_data  (ram1_read_data)
  );

  // Words 64 to 127 are not used.
  dcc_sram_128x64 u_stage_mask_ram (
    .clk        (clk),
    .enable     (ram_read || ram1_write),
    .write      (ram1_write),
    .address    ({1'b0, ram1_address}),
    .write_data (mask_data),
    .read_data  (mask_read_data)
  );

  // ----------------------------------------------------------------------
  // Buffered beat forwarding
  // ----------------------------------------------------------------------

  logic forward_valid;
  logic forward_group;

  // An L2 read and a starved fill read in a row can keep a beat in the
  // buffer until a write that joined the chain under decision is read, so
  // that read takes the beat from the buffer. The select changes only with
  // a read, as the RAM outputs do, and so does the buffer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_valid <= 1'b0;
    end else if (ram_read) begin
      forward_valid <= buffer_valid && (buffer_slot == read_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (ram_read) begin
      forward_group <= buffer_group;
    end
  end

  assign stage_data0 = (forward_valid && !forward_group) ? buffer_data : ram0_read_data;
  assign stage_data1 = (forward_valid && forward_group) ? buffer_data : ram1_read_data;
  assign stage_mask  = (forward_valid && forward_group) ? buffer_mask : mask_read_data;

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = host_req_valid
                      | !host_req_ready
                      | head_valid
                      | write_phase
                      | buffer_valid
                      | lookup_read
                      | fill_read_request
                      | (!next_slot_valid && (slot_free != '0));

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n)
    !(claim_valid) || (slot_free[claim_slot]));

  assert property (@(posedge clk) disable iff (!reset_n)
    slot_free_count >= 7'(claims_waiting));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(queue_push) || (queue_kept != 2'd2));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(lookup_read && fill_read_grant));

endmodule
