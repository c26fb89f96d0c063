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

  localparam int DEPTH = 3;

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

  logic [1:0] count;
  logic [1:0] count_next_base;
  logic [1:0] count_next;
  logic       pop;
  logic       push;
  logic       fill_turn;
  logic       fill_middle;
  logic       fill_push;
  logic       fill_start;

  logic                in_write;
  logic [ID_WIDTH-1:0] in_id;
  logic [255:0]        in_data;
  logic                in_last;
  logic                in_poison;

  // A fill response takes two reserved cycles, so its beats stay together
  // and the hit path sees its turn a cycle ahead.
  assign fill_push      = fill_turn || fill_middle;
  assign fill_rsp_ready = fill_push;
  assign complete_taken = complete_valid && !hit_valid && !fill_push && (count_next_base <= 2'd2);

  assign pop             = host_rsp_valid && host_rsp_ready;
  assign count_next_base = count - 2'(pop);
  assign push            = hit_valid || fill_push || complete_taken;
  assign count_next      = count_next_base + 2'(push);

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

  assign fill_start = fill_rsp_valid && !fill_push && !(hit_valid && !hit_last) && (count_next <= 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_turn <= 1'b0;
      fill_middle <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      fill_turn <= fill_start;
      fill_middle <= fill_turn;
      hit_ready <= !fill_start && !fill_turn && !(hit_valid && !hit_last) && (count_next <= 2'd1);
    end
  end

  // ----------------------------------------------------------------------
  // Output queue, head on the port
  // ----------------------------------------------------------------------

  logic [DEPTH-1:0]               entry_write;
  logic [DEPTH-1:0][ID_WIDTH-1:0] entry_id;
  logic [DEPTH-1:0][255:0]        entry_data;
  logic [DEPTH-1:0]               entry_last;
  logic [DEPTH-1:0]               entry_poison;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      host_rsp_valid <= 1'b0;
    end else begin
      count <= count_next;
      host_rsp_valid <= count_next != 2'd0;
    end
  end

  // Control fields reset, so the port shows no unknown value before the first response.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_write[i] <= 1'b0;
        entry_last[i] <= 1'b0;
        entry_poison[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (2'(i) == count_next_base)) begin
          entry_write[i] <= in_write;
          entry_last[i] <= in_last;
          entry_poison[i] <= in_poison;
        end else if (pop && (i < DEPTH - 1)) begin
          entry_write[i] <= entry_write[i+1];
          entry_last[i] <= entry_last[i+1];
          entry_poison[i] <= entry_poison[i+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (2'(i) == count_next_base)) begin
        entry_id[i] <= in_id;
        entry_data[i] <= in_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry_id[i] <= entry_id[i+1];
        entry_data[i] <= entry_data[i+1];
      end
    end
  end

  assign host_rsp_write  = entry_write[0];
  assign host_rsp_id     = entry_id[0];
  assign host_rsp_data   = entry_data[0];
  assign host_rsp_last   = entry_last[0];
  assign host_rsp_poison = entry_poison[0];

  // ----------------------------------------------------------------------
  // Clock enable
  // ----------------------------------------------------------------------

  assign clock_enable = hit_valid
                      | !hit_ready
                      | fill_rsp_valid
                      | (complete_pending != '0)
                      | complete_valid
                      | host_rsp_valid
                      | (count != 2'd0);

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n)
    !(hit_valid && !hit_last) || (hit_ready));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(push) || (count_next_base < 2'(DEPTH)));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(fill_turn) || (fill_rsp_valid && !fill_rsp_last));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(fill_middle) || (fill_rsp_valid && fill_rsp_last));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(hit_valid && fill_push));

endmodule
