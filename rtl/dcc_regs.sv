// ----------------------------------------------------------------------
// dcc_regs.sv
// AHB-Lite registers, event counters and error log
// ----------------------------------------------------------------------

module dcc_regs (
  input  logic        clk_core,
  input  logic        clk_core_root,
  input  logic        core_reset_n,
  input  logic        rst_core_n,
  output logic        clock_enable,

  input  logic        event_read,
  input  logic        event_write,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_retry,
  input  logic [1:0]  event_corrected,
  input  logic [1:0]  event_uncorrectable,
  input  logic        event_media_error,
  input  logic        event_writeback,
  input  logic        event_victim,

  input  logic        error_valid,
  input  logic        error_uncorrectable,
  input  logic        error_beat,
  input  logic [9:0]  error_syndrome,
  input  logic [27:0] error_index,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  localparam int          COUNTERS   = 10;
  localparam int          EVENT_BITS = 12;
  localparam int          LOG_BITS   = 41;
  localparam logic [31:0] BLOCK_ID   = 32'h0DCC_0100;

  // Word addresses (haddr[11:2])
  localparam logic [9:0]  ADDRESS_ID        = 10'h000;
  localparam logic [9:0]  ADDRESS_CTRL      = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS    = 10'h002;
  localparam logic [9:0]  ADDRESS_SNAP      = 10'h003;
  localparam logic [9:0]  ADDRESS_COUNTER   = 10'h004;
  localparam logic [9:0]  ADDRESS_ERR_INFO  = 10'h010;
  localparam logic [9:0]  ADDRESS_ERR_INDEX = 10'h011;

  // Registers read across the domains
  logic [1:0]                control_q;
  logic                      request_q;
  logic                      snapshot_clear_q;
  logic                      acknowledge_q;
  logic [COUNTERS-1:0][31:0] counter_held_q;
  logic [LOG_BITS-1:0]       log_held_q;

  // ====================================================================
  // clk_core domain
  // ====================================================================

  logic                      count_enable;
  logic                      log_enable;
  logic                      request_core;
  logic                      snapshot;

  logic [EVENT_BITS-1:0]     events;
  logic [EVENT_BITS-1:0]     events_q;
  logic                      error_valid_q;
  logic [LOG_BITS-2:0]       error_info_q;

  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [LOG_BITS-1:0]       log_q;
  logic                      log_capture;

  // --------------------------------------------------------------------
  // Crossings into clk_core
  // --------------------------------------------------------------------

  // These run on the ungated clock, so that a change in hclk is seen
  // while the unit's clock gate is closed.
  dcc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_control_sync (
    .clk      (clk_core_root),
    .reset_n  (core_reset_n),
    .data_in  (control_q),
    .data_out ({log_enable, count_enable})
  );

  dcc_sync u_request_sync (
    .clk      (clk_core_root),
    .reset_n  (core_reset_n),
    .data_in  (request_q),
    .data_out (request_core)
  );

  // --------------------------------------------------------------------
  // Event and error inputs
  // --------------------------------------------------------------------

  assign events = {
    event_victim,
    event_writeback,
    event_media_error,
    event_uncorrectable,
    event_corrected,
    event_retry,
    event_miss,
    event_hit,
    event_write,
    event_read
  };

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      events_q      <= '0;
      error_valid_q <= 1'b0;
    end else begin
      events_q      <= events;
      error_valid_q <= error_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (error_valid) begin
      error_info_q <= {error_uncorrectable, error_beat, error_syndrome, error_index};
    end
  end

  assign clock_enable = (|events) | error_valid | (|events_q) | error_valid_q | request_core | acknowledge_q | !core_reset_n;

  // --------------------------------------------------------------------
  // Snapshot handshake
  // --------------------------------------------------------------------

  assign snapshot = request_core && !acknowledge_q;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_core;
    end
  end

  // --------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------

  // Counter order follows the register map
  assign increment[0] = {1'b0, events_q[0]};
  assign increment[1] = {1'b0, events_q[1]};
  assign increment[2] = {1'b0, events_q[2]};
  assign increment[3] = {1'b0, events_q[3]};
  assign increment[4] = {1'b0, events_q[4]};
  assign increment[5] = events_q[6:5];
  assign increment[6] = events_q[8:7];
  assign increment[7] = {1'b0, events_q[9]};
  assign increment[8] = {1'b0, events_q[10]};
  assign increment[9] = {1'b0, events_q[11]};

  // Events of the snapshot cycle count in the new interval, so that a
  // clearing snapshot loses none.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      counter_q <= '0;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (snapshot && snapshot_clear_q) begin
          counter_q[counter] <= count_enable ? 32'(increment[counter]) : '0;
        end else if (count_enable && increment[counter] != '0) begin
          counter_q[counter] <= counter_q[counter] + 32'(increment[counter]);
        end
      end
    end
  end

  // --------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------

  assign log_capture = log_enable && error_valid_q && (!log_q[LOG_BITS-1] || (snapshot && snapshot_clear_q));

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      log_q <= '0;
    end else if (log_capture) begin
      log_q <= {1'b1, error_info_q};
    end else if (snapshot && snapshot_clear_q) begin
      log_q <= '0;
    end
  end

  // --------------------------------------------------------------------
  // Snapshot hold
  // --------------------------------------------------------------------

  // Held until the next snapshot, and read in hclk only after the
  // acknowledge has crossed
  always_ff @(posedge clk_core) begin
    if (snapshot) begin
      counter_held_q <= counter_q;
      log_held_q     <= log_q;
    end
  end

  // ====================================================================
  // hclk domain
  // ====================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CONTROL_WRITE,
    PHASE_SNAP,
    PHASE_SNAP_WAIT,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t                    phase_q;
  phase_t                    phase_next;
  logic                      transfer;
  logic                      accept;
  logic [9:0]                address;
  logic                      core_reset_at_start_q;
  logic                      core_reset_seen;
  logic                      acknowledge_hclk;
  logic                      core_active_stretched_n;
  logic                      core_active_hclk;
  logic                      core_in_reset;
  logic                      snapshot_busy;
  logic                      capture;
  logic [1:0]                control;
  logic                      hreadyout_q;
  logic                      hresp_q;
  logic [31:0]               hrdata_q;
  logic [31:0]               read_value;
  logic [31:0]               snapshot_value;
  logic [COUNTERS-1:0][31:0] snapshot_counter_q;
  logic [LOG_BITS-1:0]       snapshot_log_q;
  logic                      snapshot_valid_q;
  logic                      unused_inputs;

  // --------------------------------------------------------------------
  // Crossings into hclk
  // --------------------------------------------------------------------

  dcc_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_hclk)
  );

  // The raw core reset is caught asynchronously and held for two hclk
  // edges after its release, so that a pulse shorter than an hclk period
  // is still seen, then synchronized like any other level.
  dcc_reset_sync u_core_reset_catch (
    .clk         (hclk),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_active_stretched_n)
  );

  dcc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .data_in  (core_active_stretched_n),
    .data_out (core_active_hclk)
  );

  assign core_in_reset = !core_active_hclk;
  assign snapshot_busy = request_q || acknowledge_hclk;

  // --------------------------------------------------------------------
  // Transfer sequencing
  // --------------------------------------------------------------------

  // Reads and plain writes have no wait state. A SNAP write waits at
  // least one cycle, because its data decides the response.
  assign transfer        = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign accept          = transfer && hreadyout_q;
  assign address         = ahb_haddr[11:2];
  assign core_reset_seen = core_reset_at_start_q || core_in_reset;
  assign capture         = phase_q == PHASE_SNAP_WAIT && !core_reset_seen && request_q && acknowledge_hclk;

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_SNAP: begin
        if (!ahb_hwdata[0]) begin
          phase_next = PHASE_IDLE;
        end else if (core_reset_seen) begin
          phase_next = PHASE_ERROR_FIRST;
        end else begin
          phase_next = PHASE_SNAP_WAIT;
        end
      end
      PHASE_SNAP_WAIT: begin
        if (core_reset_seen) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (capture) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_SECOND;
      end
      default: begin
        if (!accept || !ahb_hwrite) begin
          phase_next = PHASE_IDLE;
        end else if (address == ADDRESS_SNAP) begin
          phase_next = PHASE_SNAP;
        end else if (address == ADDRESS_CTRL) begin
          phase_next = PHASE_CONTROL_WRITE;
        end else begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_q     <= PHASE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      phase_q     <= phase_next;
      hreadyout_q <= phase_next == PHASE_IDLE || phase_next == PHASE_CONTROL_WRITE || phase_next == PHASE_ERROR_SECOND;
      hresp_q     <= phase_next == PHASE_ERROR_FIRST || phase_next == PHASE_ERROR_SECOND;
    end
  end

  // Core reset at the start of the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_at_start_q <= 1'b0;
    end else if (accept) begin
      core_reset_at_start_q <= core_in_reset;
    end
  end

  // --------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------

  // A read in the data phase of a CTRL write sees the new value
  assign control = phase_q == PHASE_CONTROL_WRITE ? ahb_hwdata[1:0] : control_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control_q <= 2'b11;
    end else begin
      control_q <= control;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_clear_q <= 1'b0;
    end else if (phase_q == PHASE_SNAP && ahb_hwdata[0]) begin
      snapshot_clear_q <= ahb_hwdata[1];
    end
  end

  // --------------------------------------------------------------------
  // Snapshot request
  // --------------------------------------------------------------------

  // A new request waits until the acknowledge of the previous one has
  // fallen, so the handshake stays four-phase after an hresetn.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
    end else if (phase_q != PHASE_SNAP_WAIT || core_reset_seen || capture) begin
      request_q <= 1'b0;
    end else if (!acknowledge_hclk) begin
      request_q <= 1'b1;
    end
  end

  // The snapshot words read as 0 until the first capture after hresetn,
  // so they need no reset of their own.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_valid_q <= 1'b0;
    end else if (capture) begin
      snapshot_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (capture) begin
      snapshot_counter_q <= counter_held_q;
      snapshot_log_q     <= log_held_q;
    end
  end

  // --------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------

  // Decoded in the address phase, so that reads need no wait state
  always_comb begin
    snapshot_value = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (address == ADDRESS_COUNTER + 10'(counter)) begin
        snapshot_value = snapshot_counter_q[counter];
      end
    end
    case (address)
      ADDRESS_ERR_INFO:  snapshot_value = {snapshot_log_q[40:39], 13'b0, snapshot_log_q[38], 6'b0, snapshot_log_q[37:28]};
      ADDRESS_ERR_INDEX: snapshot_value = {4'b0, snapshot_log_q[27:0]};
      default:           ;
    endcase

    read_value = snapshot_valid_q ? snapshot_value : '0;
    case (address)
      ADDRESS_ID:        read_value = BLOCK_ID;
      ADDRESS_CTRL:      read_value = {30'b0, control};
      ADDRESS_STATUS:    read_value = {30'b0, snapshot_busy, core_in_reset};
      default:           ;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (accept && !ahb_hwrite) begin
      hrdata_q <= read_value;
    end
  end

  // --------------------------------------------------------------------
  // AHB outputs
  // --------------------------------------------------------------------

  // The synchronous reset takes effect at the next hclk edge, so the
  // outputs are also forced while hresetn is low.
  assign ahb_hreadyout = hreadyout_q || !hresetn;
  assign ahb_hresp     = hresp_q && hresetn;
  assign ahb_hrdata    = hresetn ? hrdata_q : '0;

  // Transfer size and kind are not decoded
  assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hsize, ahb_hwdata[31:2]};

endmodule
