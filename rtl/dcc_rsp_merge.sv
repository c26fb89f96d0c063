// ----------------------------------------------------------------------
// dcc_rsp_merge.sv
// Host response arbitration and output queue
// ----------------------------------------------------------------------

module dcc_rsp_merge
  import dcc_pkg::*;
#(
  parameter int ID_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  output logic                  clock_enable,

  // Host response port
  output logic                  host_rsp_valid,
  input  logic                  host_rsp_ready,
  output logic                  host_rsp_write,
  output logic [ID_WIDTH-1:0]   host_rsp_id,
  output logic [255:0]          host_rsp_data,
  output logic                  host_rsp_last,
  output logic                  host_rsp_poison,

  // Read hit beats from the lookup
  output logic                  hit_ready,
  input  logic                  hit_valid,
  input  logic                  hit_last,
  input  logic [ID_WIDTH-1:0]   hit_id,
  input  logic [255:0]          hit_data,
  input  logic                  hit_poison,

  // Read miss beats from the fill unit
  input  logic                  fill_rsp_valid,
  output logic                  fill_rsp_ready,
  input  logic [ID_WIDTH-1:0]   fill_rsp_id,
  input  logic [255:0]          fill_rsp_data,
  input  logic                  fill_rsp_last,
  input  logic                  fill_rsp_poison,

  // Write completions
  input  logic [SLOTS-1:0]      complete_pending,
  output logic [5:0]            complete_slot,
  output logic                  complete_taken,
  input  logic [ID_WIDTH-1:0]   complete_id,
  input  logic                  complete_poison
);

  // ----------------------------------------------------------------------
  // Completion pick
  // ----------------------------------------------------------------------

  logic             complete_valid;
  logic [SLOTS-1:0] complete_left;
  logic [SLOTS-1:0] complete_lowest;
  logic [5:0]       complete_lowest_slot;

  assign complete_left   = complete_pending & ~(complete_taken ? (SLOTS'(1) << complete_slot) : '0);
  assign complete_lowest = complete_left & (~complete_left + SLOTS'(1));

  always_comb begin
    complete_lowest_slot = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (complete_lowest[e]) begin
        complete_lowest_slot = complete_lowest_slot | 6'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_valid <= 1'b0;
      complete_slot <= '0;
    end else begin
      complete_valid <= complete_left != '0;
      complete_slot <= complete_lowest_slot;
    end
  end

  // ----------------------------------------------------------------------
  // Source selection
  // ----------------------------------------------------------------------

  logic       port_valid;
  logic       port_load;
  logic       port_fill;
  logic [1:0] skid_push_count;
  logic [1:0] skid_pop_count;
  logic [1:0] skid_count;
  logic       skid_empty;
  logic       skid_push;
  logic       skid_pop;
  logic [1:0] occupied;
  logic [1:0] occupied_next;
  logic       push;
  logic       fill_turn;
  logic       fill_middle;
  logic       fill_push;
  logic       fill_start;
  logic       waiting_turn;

  logic                in_write;
  logic [ID_WIDTH-1:0] in_id;
  logic [255:0]        in_data;
  logic                in_last;
  logic                in_poison;

  // Decisions count the beats held without the one that may leave this
  // cycle, so host_rsp_ready only enables the port and skid registers.
  assign skid_count    = skid_push_count - skid_pop_count;
  assign skid_empty    = skid_count == 2'd0;
  assign occupied      = 2'(port_valid) + skid_count;
  assign occupied_next = occupied + 2'(push);

  // A fill response takes two reserved cycles, so its beats stay together.
  assign fill_push      = fill_turn || fill_middle;
  assign fill_rsp_ready = fill_push;
  assign complete_taken = complete_valid && !hit_valid && !fill_push && (occupied != 2'd3);
  assign push           = hit_valid || fill_push || complete_taken;
  assign fill_start     = fill_rsp_valid && !fill_push && !(hit_valid && !hit_last) && (occupied_next <= 2'd1);

  // Both beats of a hit fit behind the port register.
  assign hit_ready = skid_empty && !fill_turn && !fill_middle && !waiting_turn;

  always_comb begin
    if (hit_valid) begin
      in_write  = 1'b0;
      in_id     = hit_id;
      in_data   = hit_data;
      in_last   = hit_last;
      in_poison = hit_poison;
    end else if (fill_push) begin
      in_write  = 1'b0;
      in_id     = fill_rsp_id;
      in_data   = fill_rsp_data;
      in_last   = fill_rsp_last;
      in_poison = fill_rsp_poison;
    end else begin
      in_write  = 1'b1;
      in_id     = complete_id;
      in_data   = '0;
      in_last   = 1'b1;
      in_poison = complete_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_turn <= 1'b0;
      fill_middle <= 1'b0;
    end else begin
      fill_turn <= fill_start;
      fill_middle <= fill_turn;
    end
  end

  // ----------------------------------------------------------------------
  // Waiting age
  // ----------------------------------------------------------------------

  localparam int AGE_LIMIT = 32;

  logic       waiting;
  logic [5:0] waiting_age;

  // Read hits go first, and a hit every two cycles fills host_rsp. Once a
  // completion or a fill response has waited AGE_LIMIT cycles in a row,
  // hits yield every boundary between their responses until none waits.
  // The age steps back after each one served, so one hit passes between.
  assign waiting      = (complete_left != '0) || (fill_rsp_valid && !fill_push && !fill_start);
  assign waiting_turn = waiting_age == 6'(AGE_LIMIT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_age <= '0;
    end else if (!waiting) begin
      waiting_age <= '0;
    end else if (waiting_turn && complete_taken) begin
      waiting_age <= 6'(AGE_LIMIT - 1);
    end else if (waiting_turn && fill_start) begin
      waiting_age <= 6'(AGE_LIMIT - 3);
    end else if (!waiting_turn) begin
      waiting_age <= waiting_age + 6'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------

  logic [1:0]               skid_write;
  logic [1:0][ID_WIDTH-1:0] skid_id;
  logic [1:0][255:0]        skid_data;
  logic [1:0]               skid_last;
  logic [1:0]               skid_poison;
  logic                     head;
  logic                     tail;

  assign port_load = !port_valid || host_rsp_ready;
  assign port_fill = !skid_empty || push;
  assign skid_push = push && !(skid_empty && port_load);
  assign skid_pop  = port_load && !skid_empty;
  assign head      = skid_pop_count[0];
  assign tail      = skid_push_count[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_push_count <= '0;
    end else if (skid_push) begin
      skid_push_count <= skid_push_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_pop_count <= '0;
    end else if (skid_pop) begin
      skid_pop_count <= skid_pop_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (skid_push && (tail == 1'(i))) begin
        skid_write[i] <= in_write;
        skid_id[i] <= in_id;
        skid_data[i] <= in_data;
        skid_last[i] <= in_last;
        skid_poison[i] <= in_poison;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= port_fill;
    end
  end

  // Control fields reset, so the port shows no unknown value before the first response.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_rsp_write <= 1'b0;
      host_rsp_last <= 1'b0;
      host_rsp_poison <= 1'b0;
    end else if (port_load && port_fill) begin
      if (skid_empty) begin
        host_rsp_write <= in_write;
        host_rsp_last <= in_last;
        host_rsp_poison <= in_poison;
      end else begin
        host_rsp_write <= skid_write[head];
        host_rsp_last <= skid_last[head];
        host_rsp_poison <= skid_poison[head];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load && port_fill) begin
      if (skid_empty) begin
        host_rsp_id <= in_id;
        host_rsp_data <= in_data;
      end else begin
        host_rsp_id <= skid_id[head];
        host_rsp_data <= skid_data[head];
      end
    end
  end

  assign host_rsp_valid = port_valid;

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = hit_valid
                      | fill_rsp_valid
                      | (complete_pending != '0)
                      | complete_valid
                      | port_valid
                      | fill_push;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n)
    !(hit_valid && !hit_last) || (hit_ready));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(push) || (occupied != 2'd3));

  assert property (@(posedge clk) disable iff (!reset_n)
    skid_empty || port_valid);

  assert property (@(posedge clk) disable iff (!reset_n)
    !(fill_turn) || (fill_rsp_valid && !fill_rsp_last));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(fill_middle) || (fill_rsp_valid && fill_rsp_last));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(hit_valid && fill_push));

endmodule
