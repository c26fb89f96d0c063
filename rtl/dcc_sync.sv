// ----------------------------------------------------------------------
// dcc_sync.sv
// Multi-flop synchronizer for level signals
// ----------------------------------------------------------------------

module dcc_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // First two stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  // Further stages
  if (STAGES > 2) begin : g_extra
    logic [WIDTH-1:0] extra_q [STAGES-2];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        for (int stage = 0; stage < STAGES - 2; stage++) begin
          extra_q[stage] <= RESET_VALUE;
        end
      end else begin
        extra_q[0] <= stage2_q;
        for (int stage = 1; stage < STAGES - 2; stage++) begin
          extra_q[stage] <= extra_q[stage-1];
        end
      end
    end

    assign data_out = extra_q[STAGES-3];
  end else begin : g_two
    assign data_out = stage2_q;
  end

endmodule
