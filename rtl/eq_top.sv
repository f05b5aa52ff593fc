// REVISION selects the revision's function: 1 is the base of releases 1.0 and 1.1,
// 2 is revision B (CONTROL resets to 0x00 on the ring side, IDCODE version 2).
module eq_top #(
  parameter int REVISION = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_smp_tdata,
  input  logic        s_axis_smp_tvalid,
  output logic        s_axis_smp_tready,
  input  logic        s_axis_smp_tlast,
  input  logic [63:0] s_axis_path_tdata,
  input  logic        s_axis_path_tvalid,
  output logic        s_axis_path_tready,
  input  logic        s_axis_path_tlast,
  output logic [31:0] m_axis_sym_tdata,
  output logic        m_axis_sym_tvalid,
  input  logic        m_axis_sym_tready,
  output logic        m_axis_sym_tlast,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             core_rst_n;
  logic             ring_rst_sync_n;
  logic             accept_enable;
  logic             list_busy_next;
  logic             sample_zero_offered;
  logic             list_seen;
  logic             window_open_next;
  logic             frame_start_slot_next;
  logic             frame_start;
  logic             framing_error;
  logic             list_missing;
  logic             list_replaced;
  logic             list_malformed;
  logic             frame_sent;
  logic [3:0]       smp_valid;
  logic [3:0]       smp_ready;
  logic [31:0]      smp_data;
  logic             smp_last;
  logic [3:0]       path_valid;
  logic [3:0]       path_ready;
  logic [3:0][63:0] path_data;
  logic [3:0]       path_last;
  logic [3:0]       sym_valid;
  logic [3:0]       sym_ready;
  logic [3:0][31:0] sym_data;
  logic [3:0]       sym_last;
  logic [3:0]       cfg_clear;
  logic [3:0][15:0] stat_clamps;
  logic [3:0]       stat_saturated;
  logic             register_write;
  logic [7:0]       register_address;
  logic [7:0]       register_wdata;
  logic [7:0]       register_rdata;
  logic             transfer_request;
  logic             transfer_config;
  logic             transfer_enable;
  logic             transfer_snapshot;
  logic             transfer_clear;
  logic             transfer_acknowledge;
  logic             core_reset_active;
  logic [119:0]     snapshot_data;
  logic             partition_clear;
  logic             snapshot;
  logic             clear;
  logic             mbist_select_tck;
  logic             mbist_start_tck;
  logic             mbist_select;
  logic [3:0]       partition_bist_enable;
  logic [3:0]       partition_bist_read;
  logic [3:0]       partition_bist_write;
  logic [3:0][7:0]  partition_bist_address;
  logic [3:0][1:0]  partition_bist_pattern;
  logic [3:0][3:0]  partition_bist_fail;
  logic             bist_enable;
  logic             bist_read;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic [1:0]       bist_pattern;
  logic [3:0]       reorder_bist_fail;
  logic             status_done;
  logic             status_fail;
  logic [19:0]      status_memory_fail;
  logic [19:0][7:0] status_first_address;

  // resets
  eq_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  eq_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ring_rst_sync_n)
  );

  // sample and path-list input
  eq_sample_distributor u_distributor (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .accept_enable         (accept_enable),
    .s_axis_smp_tdata      (s_axis_smp_tdata),
    .s_axis_smp_tvalid     (s_axis_smp_tvalid),
    .s_axis_smp_tready     (s_axis_smp_tready),
    .s_axis_smp_tlast      (s_axis_smp_tlast),
    .path_offered          (s_axis_path_tvalid),
    .list_busy_next        (list_busy_next),
    .list_seen             (list_seen),
    .window_open_next      (window_open_next),
    .frame_start_slot_next (frame_start_slot_next),
    .frame_start           (frame_start),
    .sample_zero_offered   (sample_zero_offered),
    .smp_ready             (smp_ready),
    .smp_valid             (smp_valid),
    .smp_data              (smp_data),
    .smp_last              (smp_last),
    .framing_error         (framing_error)
  );

  eq_path_broadcast u_broadcast (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .accept_enable         (accept_enable),
    .s_axis_path_tdata     (s_axis_path_tdata),
    .s_axis_path_tvalid    (s_axis_path_tvalid),
    .s_axis_path_tready    (s_axis_path_tready),
    .s_axis_path_tlast     (s_axis_path_tlast),
    .window_open_next      (window_open_next),
    .frame_start_slot_next (frame_start_slot_next),
    .frame_start           (frame_start),
    .sample_zero_offered   (sample_zero_offered),
    .list_busy_next        (list_busy_next),
    .list_seen             (list_seen),
    .path_ready            (path_ready),
    .path_valid            (path_valid),
    .path_data             (path_data),
    .path_last             (path_last),
    .list_missing          (list_missing),
    .list_replaced         (list_replaced),
    .list_malformed        (list_malformed)
  );

  // partitions
  eq_partition u_partition0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_index (2'd0),
    .smp_valid       (smp_valid[0]),
    .smp_ready       (smp_ready[0]),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .path_valid      (path_valid[0]),
    .path_ready      (path_ready[0]),
    .path_data       (path_data[0]),
    .path_last       (path_last[0]),
    .sym_valid       (sym_valid[0]),
    .sym_ready       (sym_ready[0]),
    .sym_data        (sym_data[0]),
    .sym_last        (sym_last[0]),
    .bist_enable     (partition_bist_enable[0]),
    .bist_read       (partition_bist_read[0]),
    .bist_write      (partition_bist_write[0]),
    .bist_address    (partition_bist_address[0]),
    .bist_pattern    (partition_bist_pattern[0]),
    .bist_fail       (partition_bist_fail[0]),
    .cfg_clear       (cfg_clear[0]),
    .stat_clamps     (stat_clamps[0]),
    .stat_saturated  (stat_saturated[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[4:0]),
    .scan_out        ()
  );

  eq_partition u_partition1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_index (2'd1),
    .smp_valid       (smp_valid[1]),
    .smp_ready       (smp_ready[1]),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .path_valid      (path_valid[1]),
    .path_ready      (path_ready[1]),
    .path_data       (path_data[1]),
    .path_last       (path_last[1]),
    .sym_valid       (sym_valid[1]),
    .sym_ready       (sym_ready[1]),
    .sym_data        (sym_data[1]),
    .sym_last        (sym_last[1]),
    .bist_enable     (partition_bist_enable[1]),
    .bist_read       (partition_bist_read[1]),
    .bist_write      (partition_bist_write[1]),
    .bist_address    (partition_bist_address[1]),
    .bist_pattern    (partition_bist_pattern[1]),
    .bist_fail       (partition_bist_fail[1]),
    .cfg_clear       (cfg_clear[1]),
    .stat_clamps     (stat_clamps[1]),
    .stat_saturated  (stat_saturated[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[9:5]),
    .scan_out        ()
  );

  eq_partition u_partition2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_index (2'd2),
    .smp_valid       (smp_valid[2]),
    .smp_ready       (smp_ready[2]),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .path_valid      (path_valid[2]),
    .path_ready      (path_ready[2]),
    .path_data       (path_data[2]),
    .path_last       (path_last[2]),
    .sym_valid       (sym_valid[2]),
    .sym_ready       (sym_ready[2]),
    .sym_data        (sym_data[2]),
    .sym_last        (sym_last[2]),
    .bist_enable     (partition_bist_enable[2]),
    .bist_read       (partition_bist_read[2]),
    .bist_write      (partition_bist_write[2]),
    .bist_address    (partition_bist_address[2]),
    .bist_pattern    (partition_bist_pattern[2]),
    .bist_fail       (partition_bist_fail[2]),
    .cfg_clear       (cfg_clear[2]),
    .stat_clamps     (stat_clamps[2]),
    .stat_saturated  (stat_saturated[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[14:10]),
    .scan_out        ()
  );

  eq_partition u_partition3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_index (2'd3),
    .smp_valid       (smp_valid[3]),
    .smp_ready       (smp_ready[3]),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .path_valid      (path_valid[3]),
    .path_ready      (path_ready[3]),
    .path_data       (path_data[3]),
    .path_last       (path_last[3]),
    .sym_valid       (sym_valid[3]),
    .sym_ready       (sym_ready[3]),
    .sym_data        (sym_data[3]),
    .sym_last        (sym_last[3]),
    .bist_enable     (partition_bist_enable[3]),
    .bist_read       (partition_bist_read[3]),
    .bist_write      (partition_bist_write[3]),
    .bist_address    (partition_bist_address[3]),
    .bist_pattern    (partition_bist_pattern[3]),
    .bist_fail       (partition_bist_fail[3]),
    .cfg_clear       (cfg_clear[3]),
    .stat_clamps     (stat_clamps[3]),
    .stat_saturated  (stat_saturated[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[19:15]),
    .scan_out        ()
  );
  assign scan_out = '0;

  // symbol output
  eq_reorder_buffer u_reorder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .idle              (mbist_select),
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .sym_last          (sym_last),
    .sym_ready         (sym_ready),
    .m_axis_sym_tdata  (m_axis_sym_tdata),
    .m_axis_sym_tvalid (m_axis_sym_tvalid),
    .m_axis_sym_tready (m_axis_sym_tready),
    .m_axis_sym_tlast  (m_axis_sym_tlast),
    .frame_sent        (frame_sent),
    .test_enable       (scan_en),
    .bist_enable       (bist_enable),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_pattern      (bist_pattern),
    .bist_fail         (reorder_bist_fail)
  );

  // register ring
  eq_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .rst_n            (ring_rst_sync_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .register_write   (register_write),
    .register_address (register_address),
    .register_wdata   (register_wdata),
    .register_rdata   (register_rdata)
  );

  eq_ring_registers #(
    .REVISION (REVISION)
  ) u_ring_registers (
    .ring_clk             (ring_clk),
    .rst_n                (ring_rst_sync_n),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_wdata       (register_wdata),
    .register_rdata       (register_rdata),
    .transfer_request     (transfer_request),
    .transfer_config      (transfer_config),
    .transfer_enable      (transfer_enable),
    .transfer_snapshot    (transfer_snapshot),
    .transfer_clear       (transfer_clear),
    .transfer_acknowledge (transfer_acknowledge),
    .core_reset_active    (core_reset_active),
    .snapshot_data        (snapshot_data)
  );

  eq_core_control u_core_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .transfer_request     (transfer_request),
    .transfer_config      (transfer_config),
    .transfer_enable      (transfer_enable),
    .transfer_snapshot    (transfer_snapshot),
    .transfer_clear       (transfer_clear),
    .transfer_acknowledge (transfer_acknowledge),
    .core_reset_active    (core_reset_active),
    .mbist_select         (mbist_select),
    .accept_enable        (accept_enable),
    .partition_clear      (partition_clear),
    .snapshot             (snapshot),
    .clear                (clear)
  );

  eq_status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_sent      (frame_sent),
    .framing_error   (framing_error),
    .list_missing    (list_missing),
    .list_replaced   (list_replaced),
    .list_malformed  (list_malformed),
    .stat_clamps     (stat_clamps),
    .stat_saturated  (stat_saturated),
    .mbist_select    (mbist_select),
    .partition_clear (partition_clear),
    .snapshot        (snapshot),
    .clear           (clear),
    .cfg_clear       (cfg_clear),
    .snapshot_data   (snapshot_data)
  );

  // test
  eq_mbist_controller u_mbist (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .select_async           (mbist_select_tck),
    .start_async            (mbist_start_tck),
    .select                 (mbist_select),
    .partition_bist_enable  (partition_bist_enable),
    .partition_bist_read    (partition_bist_read),
    .partition_bist_write   (partition_bist_write),
    .partition_bist_address (partition_bist_address),
    .partition_bist_pattern (partition_bist_pattern),
    .partition_bist_fail    (partition_bist_fail),
    .bist_enable            (bist_enable),
    .bist_read              (bist_read),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_pattern           (bist_pattern),
    .reorder_bist_fail      (reorder_bist_fail),
    .status_done            (status_done),
    .status_fail            (status_fail),
    .status_memory_fail     (status_memory_fail),
    .status_first_address   (status_first_address)
  );

  eq_tap #(
    .REVISION (REVISION)
  ) u_tap (
    .jtag_tck             (jtag_tck),
    .jtag_trst_n          (jtag_trst_n),
    .jtag_tms             (jtag_tms),
    .jtag_tdi             (jtag_tdi),
    .jtag_tdo             (jtag_tdo),
    .jtag_tdo_en          (jtag_tdo_en),
    .mbist_select         (mbist_select_tck),
    .mbist_start          (mbist_start_tck),
    .status_done          (status_done),
    .status_fail          (status_fail),
    .status_memory_fail   (status_memory_fail),
    .status_first_address (status_first_address)
  );

endmodule
