// ----------------------------------------------------------------------
// dcc.sv
// Direct-mapped write-back DRAM cache controller
// ----------------------------------------------------------------------

module dcc
  import dcc_pkg::*;
#(
  parameter int ADDR_WIDTH   = 46,
  parameter int INDEX_WIDTH  = 28,
  parameter int TAG_WIDTH    = 12,
  parameter int ID_WIDTH     = 16,
  parameter int MSHR_ENTRIES = 24
) (
  // Clocks, resets and test
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             hclk,
  input  logic                             hresetn,
  input  logic                             scan_clk,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [15:0]                      scan_in,
  output logic [15:0]                      scan_out,

  // Host request
  input  logic                             host_req_valid,
  output logic                             host_req_ready,
  input  logic                             host_req_write,
  input  logic [ADDR_WIDTH-1:0]            host_req_addr,
  input  logic [ID_WIDTH-1:0]              host_req_id,
  input  logic [255:0]                     host_req_wdata,
  input  logic [31:0]                      host_req_be,
  input  logic                             host_req_last,

  // Host response
  output logic                             host_rsp_valid,
  input  logic                             host_rsp_ready,
  output logic                             host_rsp_write,
  output logic [ID_WIDTH-1:0]              host_rsp_id,
  output logic [255:0]                     host_rsp_data,
  output logic                             host_rsp_last,
  output logic                             host_rsp_poison,

  // DRAM controller
  output logic                             dram_cmd_valid,
  input  logic                             dram_cmd_ready,
  output logic                             dram_cmd_write,
  output logic [INDEX_WIDTH-1:0]           dram_cmd_addr,
  output logic                             dram_wr_valid,
  input  logic                             dram_wr_ready,
  output logic [BEAT_WIDTH-1:0]            dram_wr_data,
  output logic                             dram_wr_last,
  input  logic                             dram_rd_valid,
  output logic                             dram_rd_ready,
  input  logic [BEAT_WIDTH-1:0]            dram_rd_data,
  input  logic                             dram_rd_last,

  // Media controller
  output logic                             media_req_valid,
  input  logic                             media_req_ready,
  output logic [TAG_WIDTH+INDEX_WIDTH-1:0] media_req_addr,
  output logic [5:0]                       media_req_id,
  input  logic                             media_rd_valid,
  output logic                             media_rd_ready,
  input  logic [5:0]                       media_rd_id,
  input  logic [255:0]                     media_rd_data,
  input  logic                             media_rd_last,
  input  logic                             media_rd_error,
  output logic                             media_wq_valid,
  input  logic                             media_wq_ready,
  output logic [TAG_WIDTH+INDEX_WIDTH-1:0] media_wq_addr,
  output logic [255:0]                     media_wq_data,
  output logic                             media_wq_last,
  output logic                             media_wq_poison,

  // AHB-Lite slave
  input  logic                             ahb_hsel,
  input  logic [11:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic                             ahb_hreadyout,
  output logic [31:0]                      ahb_hrdata,
  output logic                             ahb_hresp
);

  localparam int LINE_ADDRESS_WIDTH = TAG_WIDTH + INDEX_WIDTH;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------

  logic clk_core_root;
  logic hclk_root;
  logic reset_n;

  dcc_clock_mux u_clk_core_mux (
    .clk_functional (clk_core),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_core_root)
  );

  dcc_clock_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (hclk_root)
  );

  dcc_reset_sync u_core_reset_sync (
    .clk         (clk_core_root),
    .reset_in_n  (rst_core_n),
    .reset_out_n (reset_n)
  );

  // ----------------------------------------------------------------------
  // Unit clock gates
  // ----------------------------------------------------------------------

  logic ingress_enable;
  logic tracker_enable;
  logic dram_cmd_enable;
  logic ecc_dec_enable;
  logic lookup_enable;
  logic mshr_enable;
  logic victim_enable;
  logic fill_enable;
  logic wr_path_enable;
  logic rsp_merge_enable;
  logic regs_enable;

  logic clk_ingress;
  logic clk_tracker;
  logic clk_dram_cmd;
  logic clk_ecc_dec;
  logic clk_lookup;
  logic clk_mshr;
  logic clk_victim;
  logic clk_fill;
  logic clk_wr_path;
  logic clk_rsp_merge;
  logic clk_regs;

  dcc_clock_gate u_cg_ingress (
    .clk         (clk_core_root),
    .enable      (ingress_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_ingress)
  );

  dcc_clock_gate u_cg_tracker (
    .clk         (clk_core_root),
    .enable      (tracker_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_tracker)
  );

  dcc_clock_gate u_cg_dram_cmd (
    .clk         (clk_core_root),
    .enable      (dram_cmd_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_dram_cmd)
  );

  dcc_clock_gate u_cg_ecc_dec (
    .clk         (clk_core_root),
    .enable      (ecc_dec_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_ecc_dec)
  );

  dcc_clock_gate u_cg_lookup (
    .clk         (clk_core_root),
    .enable      (lookup_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_lookup)
  );

  dcc_clock_gate u_cg_mshr (
    .clk         (clk_core_root),
    .enable      (mshr_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_mshr)
  );

  dcc_clock_gate u_cg_victim (
    .clk         (clk_core_root),
    .enable      (victim_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_victim)
  );

  dcc_clock_gate u_cg_fill (
    .clk         (clk_core_root),
    .enable      (fill_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_fill)
  );

  dcc_clock_gate u_cg_wr_path (
    .clk         (clk_core_root),
    .enable      (wr_path_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_wr_path)
  );

  dcc_clock_gate u_cg_rsp_merge (
    .clk         (clk_core_root),
    .enable      (rsp_merge_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_rsp_merge)
  );

  dcc_clock_gate u_cg_regs (
    .clk         (clk_core_root),
    .enable      (regs_enable || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (clk_regs)
  );

  // ----------------------------------------------------------------------
  // Nets between units
  // ----------------------------------------------------------------------

  // Port flops before reset gating
  logic                          ingress_req_ready;
  logic                          rsp_valid;
  logic                          cmd_valid;
  logic                          wr_valid;
  logic                          rd_ready;
  logic                          mshr_media_req_valid;
  logic                          fill_media_rd_ready;
  logic                          victim_media_wq_valid;

  // Ingress and tracker
  logic [SLOTS-1:0]              slot_free;
  logic [6:0]                    slot_free_count;
  logic                          claim_valid;
  logic [5:0]                    claim_slot;
  logic                          request_valid;
  logic [5:0]                    request_slot;
  logic [INDEX_WIDTH-1:0]        request_index;
  logic [TAG_WIDTH-1:0]          request_tag;
  logic [ID_WIDTH-1:0]           request_id;
  logic                          request_write;

  // Staging RAMs
  logic                          stage_read;
  logic [5:0]                    stage_read_slot;
  logic                          fill_stage_request;
  logic [5:0]                    fill_stage_slot;
  logic                          fill_stage_grant;
  logic [255:0]                  stage_data0;
  logic [255:0]                  stage_data1;
  logic [63:0]                   stage_mask;

  // Lookup reads
  logic                          lookup_valid;
  logic [5:0]                    lookup_slot;
  logic [INDEX_WIDTH-1:0]        lookup_index;
  logic                          lookup_issue;
  logic                          lookup_block;

  // Command events
  logic                          index_event_valid;
  logic                          index_event_install;
  logic [INDEX_WIDTH-1:0]        index_event_index;

  // Tracker read ports and decisions
  logic [5:0]                    head_slot;
  logic [INDEX_WIDTH-1:0]        head_index;
  logic [5:0]                    fetch_slot;
  logic [TAG_WIDTH-1:0]          fetch_tag;
  logic [ID_WIDTH-1:0]           fetch_id;
  logic                          fetch_write;
  logic                          fetch_reserved;
  logic [5:0]                    decide_slot;
  logic [5:0]                    peek_slot;
  logic                          peek_next_valid;
  logic [5:0]                    peek_next;
  logic                          join_valid;
  logic [5:0]                    join_previous;
  logic [5:0]                    join_slot;
  logic                          decide_stale;
  logic                          decide_valid;
  action_t                       decide_action;
  logic                          decide_buffer;
  logic                          resource_waiting;
  logic [5:0]                    reserved_count;
  logic                          target_space;

  // Completions
  logic                          buffer_written_valid;
  logic                          buffer_written_buffer;
  logic                          write_done_valid;
  logic                          install_done_valid;
  logic [SLOTS-1:0]              complete_pending;
  logic [5:0]                    complete_slot;
  logic [ID_WIDTH-1:0]           complete_id;
  logic                          complete_poison;
  logic                          complete_taken;

  // ECC decoder
  logic                          decode_valid;
  logic [BEAT_WIDTH-1:0]         decode_beat;
  logic                          decode_last;
  logic                          decoded_valid;
  logic                          decoded_last;
  logic [MESSAGE_WIDTH-1:0]      decoded_message;
  logic                          decoded_corrected;
  logic                          decoded_uncorrectable;
  logic [9:0]                    decoded_syndrome;

  // MSHR file
  logic [INDEX_WIDTH-1:0]        mshr_query_index;
  logic [TAG_WIDTH-1:0]          mshr_query_tag;
  logic                          mshr_query_match;
  logic [5:0]                    mshr_query_entry;
  logic                          mshr_query_can_merge;
  logic [5:0]                    mshr_free_count;
  logic                          alloc_valid;
  logic [INDEX_WIDTH-1:0]        alloc_index;
  logic [TAG_WIDTH-1:0]          alloc_tag;
  logic                          alloc_own_victim;
  logic [4:0]                    alloc_own_victim_entry;
  logic                          merge_valid;
  logic [5:0]                    merge_entry;
  logic                          target_write;
  logic [5:0]                    target_slot;
  logic [ID_WIDTH-1:0]           target_id;
  logic                          install_accepted;
  logic [5:0]                    install_accepted_entry;

  // MSHR and fill
  logic                          fill_mshr_serve_valid;
  logic [5:0]                    fill_mshr_serve_entry;
  logic                          mshr_fill_target_valid;
  logic                          fill_mshr_target_ready;
  logic                          mshr_fill_target_write;
  logic [5:0]                    mshr_fill_target_slot;
  logic [ID_WIDTH-1:0]           mshr_fill_target_id;
  logic                          mshr_fill_target_last;
  logic [INDEX_WIDTH-1:0]        mshr_fill_index;
  logic [TAG_WIDTH-1:0]          mshr_fill_tag;
  logic                          mshr_fill_own_victim;
  logic [4:0]                    mshr_fill_own_victim_entry;

  // Victim buffer
  logic [5:0]                    victim_free_count;
  logic [4:0]                    victim_free_entry;
  logic                          push_valid;
  logic                          push_last;
  logic [LINE_ADDRESS_WIDTH-1:0] push_line;
  logic [255:0]                  push_data;
  logic                          push_poison;
  logic [31:0]                   victim_pending;

  // Fill responses and install
  logic                          fill_rsp_valid;
  logic                          fill_rsp_ready;
  logic [ID_WIDTH-1:0]           fill_rsp_id;
  logic [255:0]                  fill_rsp_data;
  logic                          fill_rsp_last;
  logic                          fill_rsp_poison;
  logic                          install_valid;
  logic                          install_ready;
  logic [5:0]                    install_entry;
  logic [INDEX_WIDTH-1:0]        install_index;
  logic [TAG_WIDTH-1:0]          install_tag;
  logic                          install_dirty;
  logic                          install_poison;
  logic [LINE_WIDTH-1:0]         install_data;
  logic [SLOTS-1:0]              install_slots;

  // Write-back buffer and write data
  logic                          writeback_space;
  logic                          writeback_entry;
  logic                          reserve_valid;
  logic [INDEX_WIDTH-1:0]        reserve_index;
  logic                          commit_valid;
  logic                          commit_entry;
  logic                          capture_valid;
  logic                          capture_entry;
  logic [LINE_WIDTH-1:0]         capture_data;
  logic [TAG_WIDTH-1:0]          capture_tag;
  logic                          capture_poison;
  logic                          write_start;
  write_source_t                 write_next_source;
  logic                          write_beat_valid;
  logic                          write_beat_last;

  // Read hit beats
  logic                          hit_ready;
  logic                          hit_valid;
  logic                          hit_last;
  logic [ID_WIDTH-1:0]           hit_id;
  logic [255:0]                  hit_data;
  logic                          hit_poison;

  // Counter events and error log
  logic                          event_read;
  logic                          event_write;
  logic                          event_hit;
  logic                          event_miss;
  logic                          event_retry;
  logic [1:0]                    event_corrected;
  logic [1:0]                    event_uncorrectable;
  logic                          event_media_error;
  logic                          event_writeback;
  logic                          event_victim;
  logic                          error_valid;
  logic                          error_uncorrectable;
  logic                          error_beat;
  logic [9:0]                    error_syndrome;
  logic [INDEX_WIDTH-1:0]        error_index;

  // ----------------------------------------------------------------------
  // Port handshakes held off during core reset
  // ----------------------------------------------------------------------

  assign host_req_ready  = ingress_req_ready && reset_n;
  assign host_rsp_valid  = rsp_valid && reset_n;
  assign dram_cmd_valid  = cmd_valid && reset_n;
  assign dram_wr_valid   = wr_valid && reset_n;
  assign dram_rd_ready   = rd_ready && reset_n;
  assign media_req_valid = mshr_media_req_valid && reset_n;
  assign media_rd_ready  = fill_media_rd_ready && reset_n;
  assign media_wq_valid  = victim_media_wq_valid && reset_n;

  // ----------------------------------------------------------------------
  // Request side
  // ----------------------------------------------------------------------

  dcc_ingress #(
    .INDEX_WIDTH (INDEX_WIDTH),
    .TAG_WIDTH   (TAG_WIDTH),
    .ID_WIDTH    (ID_WIDTH)
  ) u_ingress (
    .clk               (clk_ingress),
    .reset_n           (reset_n),
    .clock_enable      (ingress_enable),
    .host_req_valid    (host_req_valid),
    .host_req_ready    (ingress_req_ready),
    .host_req_write    (host_req_write),
    .host_req_addr     (host_req_addr),
    .host_req_id       (host_req_id),
    .host_req_wdata    (host_req_wdata),
    .host_req_be       (host_req_be),
    .slot_free         (slot_free),
    .slot_free_count   (slot_free_count),
    .claim_valid       (claim_valid),
    .claim_slot        (claim_slot),
    .request_valid     (request_valid),
    .request_slot      (request_slot),
    .request_index     (request_index),
    .request_tag       (request_tag),
    .request_id        (request_id),
    .request_write     (request_write),
    .lookup_read       (stage_read),
    .lookup_read_slot  (stage_read_slot),
    .fill_read_request (fill_stage_request),
    .fill_read_slot    (fill_stage_slot),
    .fill_read_grant   (fill_stage_grant),
    .stage_data0       (stage_data0),
    .stage_data1       (stage_data1),
    .stage_mask        (stage_mask),
    .event_read        (event_read),
    .event_write       (event_write)
  );

  dcc_tracker #(
    .INDEX_WIDTH (INDEX_WIDTH),
    .TAG_WIDTH   (TAG_WIDTH),
    .ID_WIDTH    (ID_WIDTH)
  ) u_tracker (
    .clk                   (clk_tracker),
    .reset_n               (reset_n),
    .clock_enable          (tracker_enable),
    .slot_free             (slot_free),
    .slot_free_count       (slot_free_count),
    .claim_valid           (claim_valid),
    .claim_slot            (claim_slot),
    .request_valid         (request_valid),
    .request_slot          (request_slot),
    .request_index         (request_index),
    .request_tag           (request_tag),
    .request_id            (request_id),
    .request_write         (request_write),
    .lookup_valid          (lookup_valid),
    .lookup_slot           (lookup_slot),
    .lookup_index          (lookup_index),
    .lookup_issue          (lookup_issue),
    .lookup_block          (lookup_block),
    .index_event_valid     (index_event_valid),
    .index_event_install   (index_event_install),
    .index_event_index     (index_event_index),
    .head_slot             (head_slot),
    .head_index            (head_index),
    .fetch_slot            (fetch_slot),
    .fetch_tag             (fetch_tag),
    .fetch_id              (fetch_id),
    .fetch_write           (fetch_write),
    .fetch_reserved        (fetch_reserved),
    .decide_slot           (decide_slot),
    .peek_slot             (peek_slot),
    .peek_next_valid       (peek_next_valid),
    .peek_next             (peek_next),
    .join_valid            (join_valid),
    .join_previous         (join_previous),
    .join_slot             (join_slot),
    .decide_stale          (decide_stale),
    .decide_valid          (decide_valid),
    .decide_action         (decide_action),
    .decide_buffer         (decide_buffer),
    .mshr_free_count       (mshr_free_count),
    .victim_free_count     (victim_free_count),
    .writeback_space       (writeback_space),
    .resource_waiting      (resource_waiting),
    .reserved_count        (reserved_count),
    .target_space          (target_space),
    .buffer_written_valid  (buffer_written_valid),
    .buffer_written_buffer (buffer_written_buffer),
    .write_done_valid      (write_done_valid),
    .install_done_valid    (install_done_valid),
    .install_done_slots    (install_slots),
    .complete_pending      (complete_pending),
    .complete_slot         (complete_slot),
    .complete_id           (complete_id),
    .complete_poison       (complete_poison),
    .complete_taken        (complete_taken),
    .event_retry           (event_retry)
  );

  // ----------------------------------------------------------------------
  // DRAM side
  // ----------------------------------------------------------------------

  dcc_dram_cmd #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_dram_cmd (
    .clk                    (clk_dram_cmd),
    .reset_n                (reset_n),
    .clock_enable           (dram_cmd_enable),
    .dram_cmd_valid         (cmd_valid),
    .dram_cmd_ready         (dram_cmd_ready),
    .dram_cmd_write         (dram_cmd_write),
    .dram_cmd_addr          (dram_cmd_addr),
    .dram_wr_ready          (dram_wr_ready),
    .write_beat_valid       (write_beat_valid),
    .write_beat_last        (write_beat_last),
    .write_start            (write_start),
    .write_next_source      (write_next_source),
    .lookup_valid           (lookup_valid),
    .lookup_index           (lookup_index),
    .lookup_issue           (lookup_issue),
    .lookup_block           (lookup_block),
    .writeback_space        (writeback_space),
    .writeback_entry        (writeback_entry),
    .reserve_valid          (reserve_valid),
    .reserve_index          (reserve_index),
    .commit_valid           (commit_valid),
    .commit_entry           (commit_entry),
    .install_valid          (install_valid),
    .install_entry          (install_entry),
    .install_index          (install_index),
    .install_ready          (install_ready),
    .install_accepted       (install_accepted),
    .install_accepted_entry (install_accepted_entry),
    .index_event_valid      (index_event_valid),
    .index_event_install    (index_event_install),
    .index_event_index      (index_event_index),
    .buffer_written_valid   (buffer_written_valid),
    .buffer_written_buffer  (buffer_written_buffer),
    .write_done_valid       (write_done_valid),
    .install_done_valid     (install_done_valid),
    .event_writeback        (event_writeback)
  );

  dcc_ecc_dec u_ecc_dec (
    .clk               (clk_ecc_dec),
    .reset_n           (reset_n),
    .clock_enable      (ecc_dec_enable),
    .in_valid          (decode_valid),
    .in_beat           (decode_beat),
    .in_last           (decode_last),
    .in_tag            ('0),
    .out_valid         (decoded_valid),
    .out_last          (decoded_last),
    .out_message       (decoded_message),
    .out_corrected     (decoded_corrected),
    .out_uncorrectable (decoded_uncorrectable),
    .out_syndrome      (decoded_syndrome),
    .out_tag_equal     (),
    .out_meta_valid    (),
    .out_meta_dirty    (),
    .out_meta_poison   ()
  );

  dcc_lookup #(
    .INDEX_WIDTH (INDEX_WIDTH),
    .TAG_WIDTH   (TAG_WIDTH),
    .ID_WIDTH    (ID_WIDTH)
  ) u_lookup (
    .clk                    (clk_lookup),
    .reset_n                (reset_n),
    .clock_enable           (lookup_enable),
    .dram_rd_valid          (dram_rd_valid),
    .dram_rd_ready          (rd_ready),
    .dram_rd_data           (dram_rd_data),
    .dram_rd_last           (dram_rd_last),
    .decode_valid           (decode_valid),
    .decode_beat            (decode_beat),
    .decode_last            (decode_last),
    .decoded_valid          (decoded_valid),
    .decoded_last           (decoded_last),
    .decoded_message        (decoded_message),
    .decoded_corrected      (decoded_corrected),
    .decoded_uncorrectable  (decoded_uncorrectable),
    .decoded_syndrome       (decoded_syndrome),
    .read_issued            (lookup_issue),
    .read_issued_slot       (lookup_slot),
    .head_slot              (head_slot),
    .head_index             (head_index),
    .fetch_slot             (fetch_slot),
    .fetch_tag              (fetch_tag),
    .fetch_id               (fetch_id),
    .fetch_write            (fetch_write),
    .fetch_reserved         (fetch_reserved),
    .decide_slot            (decide_slot),
    .peek_slot              (peek_slot),
    .peek_next_valid        (peek_next_valid),
    .peek_next              (peek_next),
    .join_valid             (join_valid),
    .join_previous          (join_previous),
    .join_slot              (join_slot),
    .decide_stale           (decide_stale),
    .decide_valid           (decide_valid),
    .decide_action          (decide_action),
    .decide_buffer          (decide_buffer),
    .resource_waiting       (resource_waiting),
    .reserved_count         (reserved_count),
    .target_space           (target_space),
    .stage_read             (stage_read),
    .stage_read_slot        (stage_read_slot),
    .stage_data0            (stage_data0),
    .stage_data1            (stage_data1),
    .stage_mask             (stage_mask),
    .mshr_query_index       (mshr_query_index),
    .mshr_query_tag         (mshr_query_tag),
    .mshr_query_match       (mshr_query_match),
    .mshr_query_entry       (mshr_query_entry),
    .mshr_query_can_merge   (mshr_query_can_merge),
    .mshr_free_count        (mshr_free_count),
    .serve_valid            (fill_mshr_serve_valid),
    .serve_entry            (fill_mshr_serve_entry),
    .alloc_valid            (alloc_valid),
    .alloc_index            (alloc_index),
    .alloc_tag              (alloc_tag),
    .alloc_own_victim       (alloc_own_victim),
    .alloc_own_victim_entry (alloc_own_victim_entry),
    .merge_valid            (merge_valid),
    .merge_entry            (merge_entry),
    .target_write           (target_write),
    .target_slot            (target_slot),
    .target_id              (target_id),
    .victim_free_count      (victim_free_count),
    .victim_free_entry      (victim_free_entry),
    .push_valid             (push_valid),
    .push_last              (push_last),
    .push_line              (push_line),
    .push_data              (push_data),
    .push_poison            (push_poison),
    .index_event_valid      (index_event_valid),
    .index_event_install    (index_event_install),
    .index_event_index      (index_event_index),
    .writeback_space        (writeback_space),
    .writeback_entry        (writeback_entry),
    .reserve_valid          (reserve_valid),
    .reserve_index          (reserve_index),
    .commit_valid           (commit_valid),
    .commit_entry           (commit_entry),
    .capture_valid          (capture_valid),
    .capture_entry          (capture_entry),
    .capture_data           (capture_data),
    .capture_tag            (capture_tag),
    .capture_poison         (capture_poison),
    .hit_ready              (hit_ready),
    .hit_valid              (hit_valid),
    .hit_last               (hit_last),
    .hit_id                 (hit_id),
    .hit_data               (hit_data),
    .hit_poison             (hit_poison),
    .event_hit              (event_hit),
    .event_miss             (event_miss),
    .event_corrected        (event_corrected),
    .event_uncorrectable    (event_uncorrectable),
    .error_valid            (error_valid),
    .error_uncorrectable    (error_uncorrectable),
    .error_beat             (error_beat),
    .error_syndrome         (error_syndrome),
    .error_index            (error_index)
  );

  dcc_wr_path #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_wr_path (
    .clk               (clk_wr_path),
    .reset_n           (reset_n),
    .clock_enable      (wr_path_enable),
    .capture_valid     (capture_valid),
    .capture_entry     (capture_entry),
    .capture_data      (capture_data),
    .capture_tag       (capture_tag),
    .capture_poison    (capture_poison),
    .install_data      (install_data),
    .install_tag       (install_tag),
    .install_dirty     (install_dirty),
    .install_poison    (install_poison),
    .write_start       (write_start),
    .write_next_source (write_next_source),
    .write_beat_valid  (write_beat_valid),
    .write_beat_last   (write_beat_last),
    .dram_wr_valid     (wr_valid),
    .dram_wr_ready     (dram_wr_ready),
    .dram_wr_data      (dram_wr_data),
    .dram_wr_last      (dram_wr_last)
  );

  // ----------------------------------------------------------------------
  // Miss path
  // ----------------------------------------------------------------------

  dcc_mshr #(
    .MSHR_ENTRIES (MSHR_ENTRIES),
    .INDEX_WIDTH  (INDEX_WIDTH),
    .TAG_WIDTH    (TAG_WIDTH),
    .ID_WIDTH     (ID_WIDTH)
  ) u_mshr (
    .clk                        (clk_mshr),
    .reset_n                    (reset_n),
    .clock_enable               (mshr_enable),
    .query_index                (mshr_query_index),
    .query_tag                  (mshr_query_tag),
    .query_match                (mshr_query_match),
    .query_entry                (mshr_query_entry),
    .query_tag_equal            (),
    .query_can_merge            (mshr_query_can_merge),
    .free_count                 (mshr_free_count),
    .free_entry                 (),
    .alloc_valid                (alloc_valid),
    .alloc_index                (alloc_index),
    .alloc_tag                  (alloc_tag),
    .alloc_own_victim           (alloc_own_victim),
    .alloc_own_victim_entry     (alloc_own_victim_entry),
    .merge_valid                (merge_valid),
    .merge_entry                (merge_entry),
    .target_write               (target_write),
    .target_slot                (target_slot),
    .target_id                  (target_id),
    .media_req_valid            (mshr_media_req_valid),
    .media_req_ready            (media_req_ready),
    .media_req_addr             (media_req_addr),
    .media_req_id               (media_req_id),
    .install_accepted           (install_accepted),
    .install_accepted_entry     (install_accepted_entry),
    .freed                      (),
    .fill_mshr_serve_valid      (fill_mshr_serve_valid),
    .fill_mshr_serve_entry      (fill_mshr_serve_entry),
    .mshr_fill_target_valid     (mshr_fill_target_valid),
    .fill_mshr_target_ready     (fill_mshr_target_ready),
    .mshr_fill_target_write     (mshr_fill_target_write),
    .mshr_fill_target_slot      (mshr_fill_target_slot),
    .mshr_fill_target_id        (mshr_fill_target_id),
    .mshr_fill_target_last      (mshr_fill_target_last),
    .mshr_fill_index            (mshr_fill_index),
    .mshr_fill_tag              (mshr_fill_tag),
    .mshr_fill_own_victim       (mshr_fill_own_victim),
    .mshr_fill_own_victim_entry (mshr_fill_own_victim_entry)
  );

  dcc_victim #(
    .LINE_WIDTH (LINE_ADDRESS_WIDTH)
  ) u_victim (
    .clk             (clk_victim),
    .reset_n         (reset_n),
    .clock_enable    (victim_enable),
    .free_count      (victim_free_count),
    .free_entry      (victim_free_entry),
    .push_valid      (push_valid),
    .push_last       (push_last),
    .push_line       (push_line),
    .push_data       (push_data),
    .push_poison     (push_poison),
    .pending         (victim_pending),
    .freed           (),
    .media_wq_valid  (victim_media_wq_valid),
    .media_wq_ready  (media_wq_ready),
    .media_wq_addr   (media_wq_addr),
    .media_wq_data   (media_wq_data),
    .media_wq_last   (media_wq_last),
    .media_wq_poison (media_wq_poison),
    .event_victim    (event_victim)
  );

  dcc_fill #(
    .MSHR_ENTRIES (MSHR_ENTRIES),
    .INDEX_WIDTH  (INDEX_WIDTH),
    .TAG_WIDTH    (TAG_WIDTH),
    .ID_WIDTH     (ID_WIDTH)
  ) u_fill (
    .clk                        (clk_fill),
    .reset_n                    (reset_n),
    .clock_enable               (fill_enable),
    .media_rd_valid             (media_rd_valid),
    .media_rd_ready             (fill_media_rd_ready),
    .media_rd_id                (media_rd_id),
    .media_rd_data              (media_rd_data),
    .media_rd_last              (media_rd_last),
    .media_rd_error             (media_rd_error),
    .stage_read_request         (fill_stage_request),
    .stage_read_slot            (fill_stage_slot),
    .stage_read_grant           (fill_stage_grant),
    .stage_read_data0           (stage_data0),
    .stage_read_data1           (stage_data1),
    .stage_read_mask            (stage_mask),
    .fill_rsp_valid             (fill_rsp_valid),
    .fill_rsp_ready             (fill_rsp_ready),
    .fill_rsp_id                (fill_rsp_id),
    .fill_rsp_data              (fill_rsp_data),
    .fill_rsp_last              (fill_rsp_last),
    .fill_rsp_poison            (fill_rsp_poison),
    .install_valid              (install_valid),
    .install_ready              (install_ready),
    .install_entry              (install_entry),
    .install_index              (install_index),
    .install_tag                (install_tag),
    .install_dirty              (install_dirty),
    .install_poison             (install_poison),
    .install_data               (install_data),
    .install_slots              (install_slots),
    .victim_pending             (victim_pending),
    .event_media_error          (event_media_error),
    .fill_mshr_serve_valid      (fill_mshr_serve_valid),
    .fill_mshr_serve_entry      (fill_mshr_serve_entry),
    .mshr_fill_target_valid     (mshr_fill_target_valid),
    .fill_mshr_target_ready     (fill_mshr_target_ready),
    .mshr_fill_target_write     (mshr_fill_target_write),
    .mshr_fill_target_slot      (mshr_fill_target_slot),
    .mshr_fill_target_id        (mshr_fill_target_id),
    .mshr_fill_target_last      (mshr_fill_target_last),
    .mshr_fill_index            (mshr_fill_index),
    .mshr_fill_tag              (mshr_fill_tag),
    .mshr_fill_own_victim       (mshr_fill_own_victim),
    .mshr_fill_own_victim_entry (mshr_fill_own_victim_entry)
  );

  // ----------------------------------------------------------------------
  // Response side
  // ----------------------------------------------------------------------

  dcc_rsp_merge #(
    .ID_WIDTH (ID_WIDTH)
  ) u_rsp_merge (
    .clk              (clk_rsp_merge),
    .reset_n          (reset_n),
    .clock_enable     (rsp_merge_enable),
    .host_rsp_valid   (rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_write   (host_rsp_write),
    .host_rsp_id      (host_rsp_id),
    .host_rsp_data    (host_rsp_data),
    .host_rsp_last    (host_rsp_last),
    .host_rsp_poison  (host_rsp_poison),
    .hit_ready        (hit_ready),
    .hit_valid        (hit_valid),
    .hit_last         (hit_last),
    .hit_id           (hit_id),
    .hit_data         (hit_data),
    .hit_poison       (hit_poison),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (fill_rsp_ready),
    .fill_rsp_id      (fill_rsp_id),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_last    (fill_rsp_last),
    .fill_rsp_poison  (fill_rsp_poison),
    .complete_pending (complete_pending),
    .complete_slot    (complete_slot),
    .complete_taken   (complete_taken),
    .complete_id      (complete_id),
    .complete_poison  (complete_poison)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  dcc_regs u_regs (
    .clk_core            (clk_regs),
    .clk_core_root       (clk_core_root),
    .core_reset_n        (reset_n),
    .rst_core_n          (rst_core_n),
    .clock_enable        (regs_enable),
    .event_read          (event_read),
    .event_write         (event_write),
    .event_hit           (event_hit),
    .event_miss          (event_miss),
    .event_retry         (event_retry),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_media_error   (event_media_error),
    .event_writeback     (event_writeback),
    .event_victim        (event_victim),
    .error_valid         (error_valid),
    .error_uncorrectable (error_uncorrectable),
    .error_beat          (error_beat),
    .error_syndrome      (error_syndrome),
    .error_index         (error_index),
    .hclk                (hclk_root),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp)
  );

endmodule
