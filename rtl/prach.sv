// Bradano-PRACH preamble detector, top level

`default_nettype none

module prach #(
  parameter int LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [127:0] s_axis_ing_tdata,
  input  wire         s_axis_ing_tvalid,
  input  wire         s_axis_ing_tlast,
  output wire         s_axis_ing_tready,
  input  wire         occ_strobe,

  output wire [63:0]  m_axis_rpt_tdata,
  output wire         m_axis_rpt_tvalid,
  output wire         m_axis_rpt_tlast,
  input  wire         m_axis_rpt_tready,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [15:0]  ring_in_data,
  input  wire         ring_in_valid,
  output wire [15:0]  ring_out_data,
  output wire         ring_out_valid,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [16:0]  scan_in,
  output wire [16:0]  scan_out
);

  // Only LANES = 2 is built. The lag stream and the unit interfaces below are
  // written for two lanes and do not follow the parameter.
  localparam int ROOTS_MAX = 4 * LANES;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  // The core reset passes the two-flop synchronizer and one register more,
  // core_reset_q, whose output resets every clk register. The synchronizer's
  // own output also resets the output pin registers of the ingest and report
  // units, so those pins fall one edge before the units reset and no handshake
  // completes on the edge at which they do. Both are synchronized, and the pin
  // registers leave reset with the rest.
  logic core_reset_synced;
  logic core_reset_q;
  logic ring_reset_synced;
  logic core_rst_n;
  logic core_port_rst_n;
  logic ring_domain_rst_n;

  prach_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk     (clk),
    .data_in (rst_n),
    .data_out(core_reset_synced)
  );

  prach_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk     (ring_clk),
    .data_in (ring_rst_n),
    .data_out(ring_reset_synced)
  );

  always_ff @(posedge clk)
    core_reset_q <= core_reset_synced;

  // scan shift must not be disturbed by a reset pin
  assign core_rst_n = core_reset_q | scan_mode;
  assign core_port_rst_n = (core_reset_synced & core_reset_q) | scan_mode;
  assign ring_domain_rst_n = ring_reset_synced | scan_mode;

  // engine clock
  logic engine_clock_enable;
  logic engine_clk;

  prach_clock_gate u_engine_clock_gate (
    .clk        (clk),
    .enable     (engine_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  // configuration
  logic [4:0]   cfg_root_count;
  logic [7:0]   cfg_threshold;
  logic [7:0]   cfg_threshold_min;
  logic [63:0]  cfg_roots;
  logic         cfg_configured;
  logic         cfg_load_pending;
  logic         cfg_load_allowed;
  logic         event_ingest_error;
  logic         event_strobe_overrun;

  // ingest to sequencer and transform
  logic         occasion_ready;
  logic         occasion_accept;
  logic         ingest_error;
  logic         ram_release;
  logic         ing_read_enable;
  logic [1:0]   ing_read_port;
  logic [7:0]   ing_read_address;
  logic [127:0] ing_read_data;

  // slot schedule
  logic         slot_start;
  logic [1:0]   slot_pass;
  logic [1:0]   slot_port;
  logic [2:0]   slot_block;
  logic [7:0]   slot_root;
  logic [19:0]  slot_tag;

  // lag stream
  logic         lag_valid;
  logic [6:0]   lag_index;
  logic [63:0]  lag_data;
  logic [19:0]  lag_tag;
  logic         lag_first;
  logic         lag_last;

  // peak list
  logic         peaks_ready;
  logic [3:0]   peak_count;
  logic [63:0]  peak_lag;
  logic [191:0] peak_sum;
  logic [3:0]   peak_slot;
  logic [7:0]   peak_root;
  logic         detector_busy;

  // records
  logic         record_valid;
  logic [63:0]  record_data;
  logic         record_ready;
  logic         doppler_busy;
  logic         sweep_cancel;
  logic         end_valid;
  logic [63:0]  end_data;
  logic         end_ready;

  prach_ingest u_ingest (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (core_port_rst_n),
    .s_axis_ing_tdata    (s_axis_ing_tdata),
    .s_axis_ing_tvalid   (s_axis_ing_tvalid),
    .s_axis_ing_tlast    (s_axis_ing_tlast),
    .s_axis_ing_tready   (s_axis_ing_tready),
    .occ_strobe          (occ_strobe),
    .occasion_ready      (occasion_ready),
    .occasion_accept     (occasion_accept),
    .ingest_error        (ingest_error),
    .strobe_overrun_event(event_strobe_overrun),
    .ram_release         (ram_release),
    .ing_read_enable     (ing_read_enable),
    .ing_read_port       (ing_read_port),
    .ing_read_address    (ing_read_address),
    .ing_read_data       (ing_read_data)
  );

  prach_sequencer #(.ROOTS_MAX(ROOTS_MAX)) u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .occasion_ready      (occasion_ready),
    .occasion_accept     (occasion_accept),
    .ingest_error        (ingest_error),
    .strobe_overrun_event(event_strobe_overrun),
    .ram_release         (ram_release),
    .cfg_root_count      (cfg_root_count),
    .cfg_roots           (cfg_roots),
    .cfg_configured      (cfg_configured),
    .cfg_load_pending    (cfg_load_pending),
    .cfg_load_allowed    (cfg_load_allowed),
    .event_ingest_error  (event_ingest_error),
    .slot_start          (slot_start),
    .slot_pass           (slot_pass),
    .slot_port           (slot_port),
    .slot_block          (slot_block),
    .slot_root           (slot_root),
    .slot_tag            (slot_tag),
    .peaks_ready         (peaks_ready),
    .peak_count          (peak_count),
    .detector_busy       (detector_busy),
    .doppler_busy        (doppler_busy),
    .sweep_cancel        (sweep_cancel),
    .end_valid           (end_valid),
    .end_data            (end_data),
    .end_ready           (end_ready),
    .engine_clock_enable (engine_clock_enable)
  );

  prach_transform #(.LANES(LANES)) u_transform (
    .clk             (engine_clk),
    .rst_n           (core_rst_n),
    .slot_start      (slot_start),
    .slot_pass       (slot_pass),
    .slot_port       (slot_port),
    .slot_block      (slot_block),
    .slot_root       (slot_root),
    .slot_tag        (slot_tag),
    .ing_read_enable (ing_read_enable),
    .ing_read_port   (ing_read_port),
    .ing_read_address(ing_read_address),
    .ing_read_data   (ing_read_data),
    .lag_valid       (lag_valid),
    .lag_index       (lag_index),
    .lag_data        (lag_data),
    .lag_tag         (lag_tag),
    .lag_first       (lag_first),
    .lag_last        (lag_last)
  );

  prach_detector u_detector (
    .clk          (engine_clk),
    .rst_n        (core_rst_n),
    .lag_valid    (lag_valid),
    .lag_index    (lag_index),
    .lag_data     (lag_data),
    .lag_tag      (lag_tag),
    .lag_first    (lag_first),
    .lag_last     (lag_last),
    .cfg_threshold(cfg_threshold),
    .cfg_threshold_min(cfg_threshold_min),
    .peaks_ready  (peaks_ready),
    .peak_count   (peak_count),
    .peak_lag     (peak_lag),
    .peak_sum     (peak_sum),
    .peak_slot    (peak_slot),
    .peak_root    (peak_root),
    .detector_busy(detector_busy)
  );

  prach_doppler u_doppler (
    .clk          (engine_clk),
    .rst_n        (core_rst_n),
    .lag_valid    (lag_valid),
    .lag_index    (lag_index),
    .lag_data     (lag_data),
    .lag_tag      (lag_tag),
    .lag_first    (lag_first),
    .lag_last     (lag_last),
    .peaks_ready  (peaks_ready),
    .peak_count   (peak_count),
    .peak_lag     (peak_lag),
    .peak_sum     (peak_sum),
    .peak_slot    (peak_slot),
    .peak_root    (peak_root),
    .sweep_cancel (sweep_cancel),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .doppler_busy (doppler_busy)
  );

  prach_report u_report (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_port_rst_n),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_ready     (record_ready),
    .end_valid        (end_valid),
    .end_data         (end_data),
    .end_ready        (end_ready),
    .m_axis_rpt_tdata (m_axis_rpt_tdata),
    .m_axis_rpt_tvalid(m_axis_rpt_tvalid),
    .m_axis_rpt_tlast (m_axis_rpt_tlast),
    .m_axis_rpt_tready(m_axis_rpt_tready)
  );

  prach_ring #(.ROOTS_MAX(ROOTS_MAX)) u_ring (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_domain_rst_n),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .cfg_load_allowed    (cfg_load_allowed),
    .event_ingest_error  (event_ingest_error),
    .event_strobe_overrun(event_strobe_overrun),
    .cfg_root_count      (cfg_root_count),
    .cfg_threshold       (cfg_threshold),
    .cfg_threshold_min   (cfg_threshold_min),
    .cfg_roots           (cfg_roots),
    .cfg_configured      (cfg_configured),
    .cfg_load_pending    (cfg_load_pending)
  );

endmodule

`default_nettype wire
