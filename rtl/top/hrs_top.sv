// ============================================================================
// hrs_top.sv : eight port slices around the crossbar spine
// ============================================================================
module hrs_top
  import hrs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // APB4 slave
  input  logic                             apb_pclk,
  input  logic                             apb_presetn,
  input  logic [11:0]                      apb_paddr,
  input  logic                             apb_psel,
  input  logic                             apb_penable,
  input  logic                             apb_pwrite,
  input  logic [31:0]                      apb_pwdata,
  input  logic [3:0]                       apb_pstrb,
  input  logic [2:0]                       apb_pprot,
  output logic [31:0]                      apb_prdata,
  output logic                             apb_pready,
  output logic                             apb_pslverr,
  output logic                             apb_irq,

  // MACs, port p in bits [p*W +: W]
  input  logic [NUM_PORTS-1:0]             mac_rx_valid,
  input  logic [NUM_PORTS*DATA_W-1:0]      mac_rx_data,
  input  logic [NUM_PORTS*SIDEBAND_W-1:0]  mac_rx_sideband,
  output logic [NUM_PORTS-1:0]             mac_rx_credit,
  output logic [NUM_PORTS-1:0]             mac_tx_valid,
  output logic [NUM_PORTS*DATA_W-1:0]      mac_tx_data,
  output logic [NUM_PORTS*SIDEBAND_W-1:0]  mac_tx_sideband,
  input  logic [NUM_PORTS-1:0]             mac_tx_credit,
  input  logic [NUM_PORTS-1:0]             mac_link_fault,
  output logic [NUM_PORTS-1:0]             mac_core_ready,

  // Scan
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out,
  input  logic                             scan_apb_in,
  output logic                             scan_apb_out
);

  logic                                     rst_core_n;
  logic                                     rst_apb_n;

  // Slice side buses, slice p in bits [p*W +: W]
  logic [NUM_PORTS-1:0]                     xbar_tx_valid;
  logic [NUM_PORTS-1:0]                     xbar_tx_drop;
  logic [NUM_PORTS*XBAR_W-1:0]              xbar_tx_data;
  logic [NUM_PORTS-1:0]                     xbar_rx_valid;
  logic [NUM_PORTS-1:0]                     xbar_rx_drop;
  logic [NUM_PORTS*XBAR_W-1:0]              xbar_rx_data;
  logic [NUM_PORTS*NUM_PORTS-1:0]           xbar_select;
  logic [NUM_PORTS*REPORT_W*NUM_QUEUES-1:0] alloc_count;
  logic [NUM_PORTS*NUM_QUEUES-1:0]          alloc_drain;
  logic [NUM_PORTS-1:0]                     alloc_grant_valid;
  logic [NUM_PORTS*QUEUE_W-1:0]             alloc_grant_queue;
  logic [NUM_PORTS*2-1:0]                   alloc_tx_credit;
  logic [NUM_PORTS-1:0]                     tx_enable;

  // Control and status
  logic [NUM_PORTS-1:0]                     ctl_tbl_valid;
  logic [1:0]                               ctl_tbl_op;
  logic [ENDPOINT_W-1:0]                    ctl_tbl_endpoint;
  logic [4:0]                               ctl_tbl_wdata;
  logic [NUM_SLOTS-1:0]                     ctl_slot_valid;
  logic [NUM_SLOTS*ENDPOINT_W-1:0]          ctl_slot_endpoint;
  logic [NUM_SLOTS*EPOCH_W-1:0]             ctl_slot_epoch;
  logic                                     ctl_sweep_start;
  logic [NUM_PORTS-1:0]                     ctl_sweep_slot;
  logic [NUM_SLOTS-1:0]                     ctl_marker_place;
  logic [NUM_SLOTS-1:0]                     ctl_drain_slots;
  logic [NUM_PORTS-1:0]                     sweep_block_next;
  logic [NUM_PORTS-1:0]                     sts_ready;
  logic [NUM_PORTS-1:0]                     sts_link_up;
  logic [NUM_PORTS-1:0]                     sts_tbl_done;
  logic [NUM_PORTS*ENTRY_W-1:0]             sts_tbl_rdata;
  logic [NUM_PORTS-1:0]                     sts_sweep_busy;
  logic [NUM_PORTS*NUM_SLOTS-1:0]           sts_marker_pending;
  logic [NUM_PORTS*NUM_SLOTS-1:0]           sts_marker_full;
  logic [NUM_PORTS-1:0]                     sts_rx_drop;
  logic [NUM_PORTS-1:0]                     sts_stale_free;
  logic [NUM_PORTS-1:0]                     sts_tx_drop;

  // Sequencer and registers
  logic [NUM_SLOTS-1:0]                     slot_busy;
  logic [NUM_SLOTS*3-1:0]                   slot_step;
  logic                                     containment_waiting;
  logic [NUM_PORTS-1:0]                     readmit_pending;
  logic                                     event_slot_done;
  logic                                     event_readmitted;
  logic                                     event_link_fault;
  logic [NUM_PORTS*ENDPOINT_W-1:0]          port_endpoint;
  logic [NUM_PORTS-1:0]                     port_attached;
  logic                                     contain_write;
  logic [ENDPOINT_W-1:0]                    contain_endpoint;
  logic                                     contain_waiting;
  logic                                     route_request;
  logic                                     route_read;
  logic [ENDPOINT_W-1:0]                    route_endpoint;
  logic                                     route_valid;
  logic [PORT_W-1:0]                        route_port;
  logic [PORT_W-1:0]                        route_slice;
  logic                                     route_issued;
  logic                                     route_done;
  logic [ENTRY_W-1:0]                       route_rdata;
  logic [NUM_PORTS*16-1:0]                  rx_drop_count;
  logic [NUM_PORTS*16-1:0]                  stale_free_count;
  logic [NUM_PORTS*16-1:0]                  tx_drop_count;

  // APB crossing
  logic                                     apb_req;
  logic [11:0]                              apb_hold_addr;
  logic                                     apb_hold_write;
  logic [31:0]                              apb_hold_wdata;
  logic                                     core_ack;
  logic [31:0]                              core_rdata;
  logic                                     core_err;
  logic                                     core_ready;
  logic                                     irq_line;

  // Scan
  logic [SCAN_CHAINS-1:0]                   scan_head;
  logic [NUM_PORTS-1:0][SCAN_CHAINS-1:0]    slice_scan_in;
  logic [NUM_PORTS-1:0][SCAN_CHAINS-1:0]    slice_scan_out;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  reset_sync u_reset_apb (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .rst_sync_n (rst_apb_n)
  );

  // --------------------------------------------------------------------------
  // Port slices
  // --------------------------------------------------------------------------
  hrs_slice u_slice_0 (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .mac_rx_valid       (mac_rx_valid[0]),
    .mac_rx_data        (mac_rx_data[0*DATA_W +: DATA_W]),
    .mac_rx_sideband    (mac_rx_sideband[0*SIDEBAND_W +: SIDEBAND_W]),
    .mac_rx_credit      (mac_rx_credit[0]),
    .mac_tx_valid       (mac_tx_valid[0]),
    .mac_tx_data        (mac_tx_data[0*DATA_W +: DATA_W]),
    .mac_tx_sideband    (mac_tx_sideband[0*SIDEBAND_W +: SIDEBAND_W]),
    .mac_tx_credit      (mac_tx_credit[0]),
    .mac_link_fault     (mac_link_fault[0]),
    .mac_core_ready     (mac_core_ready[0]),
    .xbar_tx_valid      (xbar_tx_valid[0]),
    .xbar_tx_drop       (xbar_tx_drop[0]),
    .xbar_tx_data       (xbar_tx_data[0*XBAR_W +: XBAR_W]),
    .xbar_rx_valid      (xbar_rx_valid[0]),
    .xbar_rx_drop       (xbar_rx_drop[0]),
    .xbar_rx_data       (xbar_rx_data[0*XBAR_W +: XBAR_W]),
    .alloc_count        (alloc_count[0*REPORT_W*NUM_QUEUES +: REPORT_W*NUM_QUEUES]),
    .alloc_drain        (alloc_drain[0*NUM_QUEUES +: NUM_QUEUES]),
    .alloc_grant_valid  (alloc_grant_valid[0]),
    .alloc_grant_queue  (alloc_grant_queue[0*QUEUE_W +: QUEUE_W]),
    .alloc_tx_credit    (alloc_tx_credit[0*2 +: 2]),
    .ctl_tbl_valid      (ctl_tbl_valid[0]),
    .ctl_tbl_op         (ctl_tbl_op),
    .ctl_tbl_endpoint   (ctl_tbl_endpoint),
    .ctl_tbl_wdata      (ctl_tbl_wdata),
    .ctl_slot_valid     (ctl_slot_valid),
    .ctl_slot_endpoint  (ctl_slot_endpoint),
    .ctl_slot_epoch     (ctl_slot_epoch),
    .ctl_sweep_start    (ctl_sweep_start),
    .ctl_sweep_slot     (ctl_sweep_slot[0]),
    .ctl_marker_place   (ctl_marker_place),
    .ctl_drain_slots    (ctl_drain_slots),
    .ctl_tx_enable      (tx_enable[0]),
    .sts_ready          (sts_ready[0]),
    .sts_link_up        (sts_link_up[0]),
    .sts_tbl_done       (sts_tbl_done[0]),
    .sts_tbl_rdata      (sts_tbl_rdata[0*ENTRY_W +: ENTRY_W]),
    .sts_sweep_busy     (sts_sweep_busy[0]),
    .sts_marker_pending (sts_marker_pending[0*NUM_SLOTS +: NUM_SLOTS]),
    .sts_marker_full    (sts_marker_full[0*NUM_SLOTS +: NUM_SLOTS]),
    .sts_rx_drop        (sts_rx_drop[0]),
    .sts_stale_free     (sts_stale_free[0]),
    .sts_tx_drop        (sts_tx_drop[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[0]),
    .scan_out           (slice_scan_out[0])
  );

  hrs_slice u_slice_1 (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .mac_rx_valid       (mac_rx_valid[1]),
    .mac_rx_data        (mac_rx_data[1*DATA_W +: DATA_W]),
    .mac_rx_sideband    (mac_rx_sideband[1*SIDEBAND_W +: SIDEBAND_W]),
    .mac_rx_credit      (mac_rx_credit[1]),
    .mac_tx_valid       (mac_tx_valid[1]),
    .mac_tx_data        (mac_tx_data[1*DATA_W +: DATA_W]),
    .mac_tx_sideband    (mac_tx_sideband[1*SIDEBAND_W +: SIDEBAND_W]),
    .mac_tx_credit      (mac_tx_credit[1]),
    .mac_link_fault     (mac_link_fault[1]),
    .mac_core_ready     (mac_core_ready[1]),
    .xbar_tx_valid      (xbar_tx_valid[1]),
    .xbar_tx_drop       (xbar_tx_drop[1]),
    .xbar_tx_data       (xbar_tx_data[1*XBAR_W +: XBAR_W]),
    .xbar_rx_valid      (xbar_rx_valid[1]),
    .xbar_rx_drop       (xbar_rx_drop[1]),
    .xbar_rx_data       (xbar_rx_data[1*XBAR_W +: XBAR_W]),
    .alloc_count        (alloc_count[1*REPORT_W*NUM_QUEUES +: REPORT_W*NUM_QUEUES]),
    .alloc_drain        (alloc_drain[1*NUM_QUEUES +: NUM_QUEUES]),
    .alloc_grant_valid  (alloc_grant_valid[1]),
    .alloc_grant_queue  (alloc_grant_queue[1*QUEUE_W +: QUEUE_W]),
    .alloc_tx_credit    (alloc_tx_credit[1*2 +: 2]),
    .ctl_tbl_valid      (ctl_tbl_valid[1]),
    .ctl_tbl_op         (ctl_tbl_op),
    .ctl_tbl_endpoint   (ctl_tbl_endpoint),
    .ctl_tbl_wdata      (ctl_tbl_wdata),
    .ctl_slot_valid     (ctl_slot_valid),
    .ctl_slot_endpoint  (ctl_slot_endpoint),
    .ctl_slot_epoch     (ctl_slot_epoch),
    .ctl_sweep_start    (ctl_sweep_start),
    .ctl_sweep_slot     (ctl_sweep_slot[1]),
    .ctl_marker_place   (ctl_marker_place),
    .ctl_drain_slots    (ctl_drain_slots),
    .ctl_tx_enable      (tx_enable[1]),
    .sts_ready          (sts_ready[1]),
    .sts_link_up        (sts_link_up[1]),
    .sts_tbl_done       (sts_tbl_done[1]),
    .sts_tbl_rdata      (sts_tbl_rdata[1*ENTRY_W +: ENTRY_W]),
    .sts_sweep_busy     (sts_sweep_busy[1]),
    .sts_marker_pending (sts_marker_pending[1*NUM_SLOTS +: NUM_SLOTS]),
    .sts_marker_full    (sts_marker_full[1*NUM_SLOTS +: NUM_SLOTS]),
    .sts_rx_drop        (sts_rx_drop[1]),
    .sts_stale_free     (sts_stale_free[1]),
    .sts_tx_drop        (sts_tx_drop[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[1]),
    .scan_out           (slice_scan_out[1])
  );

  hrs_slice u_slice_2 (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .mac_rx_valid       (mac_rx_valid[2]),
    .mac_rx_data        (mac_rx_data[2*DATA_W +: DATA_W]),
    .mac_rx_sideband    (mac_rx_sideband[2*SIDEBAND_W +: SIDEBAND_W]),
    .mac_rx_credit      (mac_rx_credit[2]),
    .mac_tx_valid       (mac_tx_valid[2]),
    .mac_tx_data        (mac_tx_data[2*DATA_W +: DATA_W]),
    .mac_tx_sideband    (mac_tx_sideband[2*SIDEBAND_W +: SIDEBAND_W]),
    .mac_tx_credit      (mac_tx_credit[2]),
    .mac_link_fault     (mac_link_fault[2]),
    .mac_core_ready     (mac_core_ready[2]),
    .xbar_tx_valid      (xbar_tx_valid[2]),
    .xbar_tx_drop       (xbar_tx_drop[2]),
    .xbar_tx_data       (xbar_tx_data[2*XBAR_W +: XBAR_W]),
    .xbar_rx_valid      (xbar_rx_valid[2]),
    .xbar_rx_drop       (xbar_rx_drop[2]),
    .xbar_rx_data       (xbar_rx_data[2*XBAR_W +: XBAR_W]),
    .alloc_count        (alloc_count[2*REPORT_W*NUM_QUEUES +: REPORT_W*NUM_QUEUES]),
    .alloc_drain        (alloc_drain[2*NUM_QUEUES +: NUM_QUEUES]),
    .alloc_grant_valid  (alloc_grant_valid[2]),
    .alloc_grant_queue  (alloc_grant_queue[2*QUEUE_W +: QUEUE_W]),
    .alloc_tx_credit    (alloc_tx_credit[2*2 +: 2]),
    .ctl_tbl_valid      (ctl_tbl_valid[2]),
    .ctl_tbl_op         (ctl_tbl_op),
    .ctl_tbl_endpoint   (ctl_tbl_endpoint),
    .ctl_tbl_wdata      (ctl_tbl_wdata),
    .ctl_slot_valid     (ctl_slot_valid),
    .ctl_slot_endpoint  (ctl_slot_endpoint),
    .ctl_slot_epoch     (ctl_slot_epoch),
    .ctl_sweep_start    (ctl_sweep_start),
    .ctl_sweep_slot     (ctl_sweep_slot[2]),
    .ctl_marker_place   (ctl_marker_place),
    .ctl_drain_slots    (ctl_drain_slots),
    .ctl_tx_enable      (tx_enable[2]),
    .sts_ready          (sts_ready[2]),
    .sts_link_up        (sts_link_up[2]),
    .sts_tbl_done       (sts_tbl_done[2]),
    .sts_tbl_rdata      (sts_tbl_rdata[2*ENTRY_W +: ENTRY_W]),
    .sts_sweep_busy     (sts_sweep_busy[2]),
    .sts_marker_pending (sts_marker_pending[2*NUM_SLOTS +: NUM_SLOTS]),
    .sts_marker_full    (sts_marker_full[2*NUM_SLOTS +: NUM_SLOTS]),
    .sts_rx_drop        (sts_rx_drop[2]),
    .sts_stale_free     (sts_stale_free[2]),
    .sts_tx_drop        (sts_tx_drop[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[2]),
    .scan_out           (slice_scan_out[2])
  );

  hrs_slice u_slice_3 (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .mac_rx_valid       (mac_rx_valid[3]),
    .mac_rx_data        (mac_rx_data[3*DATA_W +: DATA_W]),
    .mac_rx_sideband    (mac_rx_sideband[3*SIDEBAND_W +: SIDEBAND_W]),
    .mac_rx_credit      (mac_rx_credit[3]),
    .mac_tx_valid       (mac_tx_valid[3]),
    .mac_tx_data        (mac_tx_data[3*DATA_W +: DATA_W]),
    .mac_tx_sideband    (mac_tx_sideband[3*SIDEBAND_W +: SIDEBAND_W]),
    .mac_tx_credit      (mac_tx_credit[3]),
    .mac_link_fault     (mac_link_fault[3]),
    .mac_core_ready     (mac_core_ready[3]),
    .xbar_tx_valid      (xbar_tx_valid[3]),
    .xbar_tx_drop       (xbar_tx_drop[3]),
    .xbar_tx_data       (xbar_tx_data[3*XBAR_W +: XBAR_W]),
    .xbar_rx_valid      (xbar_rx_valid[3]),
    .xbar_rx_drop       (xbar_rx_drop[3]),
    .xbar_rx_data       (xbar_rx_data[3*XBAR_W +: XBAR_W]),
    .alloc_count        (alloc_count[3*REPORT_W*NUM_QUEUES +: REPORT_W*NUM_QUEUES]),
    .alloc_drain        (alloc_drain[3*NUM_QUEUES +: NUM_QUEUES]),
    .alloc_grant_valid  (alloc_grant_valid[3]),
    .alloc_grant_queue  (alloc_grant_queue[3*QUEUE_W +: QUEUE_W]),
    .alloc_tx_credit    (alloc_tx_credit[3*2 +: 2]),
    .ctl_tbl_valid      (ctl_tbl_valid[3]),
    .ctl_tbl_op         (ctl_tbl_op),
    .ctl_tbl_endpoint   (ctl_tbl_endpoint),
    .ctl_tbl_wdata      (ctl_tbl_wdata),
    .ctl_slot_valid     (ctl_slot_valid),
    .ctl_slot_endpoint  (ctl_slot_endpoint),
    .ctl_slot_epoch     (ctl_slot_epoch),
    .ctl_sweep_start    (ctl_sweep_start),
    .ctl_sweep_slot     (ctl_sweep_slot[3]),
    .ctl_marker_place   (ctl_marker_place),
    .ctl_drain_slots    (ctl_drain_slots),
    .ctl_tx_enable      (tx_enable[3]),
    .sts_ready          (sts_ready[3]),
    .sts_link_up        (sts_link_up[3]),
    .sts_tbl_done       (sts_tbl_done[3]),
    .sts_tbl_rdata      (sts_tbl_rdata[3*ENTRY_W +: ENTRY_W]),
    .sts_sweep_busy     (sts_sweep_busy[3]),
    .sts_marker_pending (sts_marker_pending[3*NUM_SLOTS +: NUM_SLOTS]),
    .sts_marker_full    (sts_marker_full[3*NUM_SLOTS +: NUM_SLOTS]),
    .sts_rx_drop        (sts_rx_drop[3]),
    .sts_stale_free     (sts_stale_free[3]),
    .sts_tx_drop        (sts_tx_drop[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[3]),
    .scan_out           (slice_scan_out[3])
  );

  hrs_slice u_slice_4 (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .mac_rx_valid       (mac_rx_valid[4]),
    .mac_rx_data        (mac_rx_data[4*DATA_W +: DATA_W]),
    .mac_rx_sideband    (mac_rx_sideband[4*SIDEBAND_W +: SIDEBAND_W]),
    .mac_rx_credit      (mac_rx_credit[4]),
    .mac_tx_valid       (mac_tx_valid[4]),
    .mac_tx_data        (mac_tx_data[4*DATA_W +: DATA_W]),
    .mac_tx_sideband    (mac_tx_sideband[4*SIDEBAND_W +: SIDEBAND_W]),
    .mac_tx_credit      (mac_tx_credit[4]),
    .mac_link_fault     (mac_link_fault[4]),
    .mac_core_ready     (mac_core_ready[4]),
    .xbar_tx_valid      (xbar_tx_valid[4]),
    .xbar_tx_drop       (xbar_tx_drop[4]),
    .xbar_tx_data       (xbar_tx_data[4*XBAR_W +: XBAR_W]),
    .xbar_rx_valid      (xbar_rx_valid[4]),
    .xbar_rx_drop       (xbar_rx_drop[4]),
    .xbar_rx_data       (xbar_rx_data[4*XBAR_W +: XBAR_W]),
    .alloc_count        (alloc_count[4*REPORT_W*NUM_QUEUES +: REPORT_W*NUM_QUEUES]),
    .alloc_drain        (alloc_drain[4*NUM_QUEUES +: NUM_QUEUES]),
    .alloc_grant_valid  (alloc_grant_valid[4]),
    .alloc_grant_queue  (alloc_grant_queue[4*QUEUE_W +: QUEUE_W]),
    .alloc_tx_credit    (alloc_tx_credit[4*2 +: 2]),
    .ctl_tbl_valid      (ctl_tbl_valid[4]),
    .ctl_tbl_op         (ctl_tbl_op),
    .ctl_tbl_endpoint   (ctl_tbl_endpoint),
    .ctl_tbl_wdata      (ctl_tbl_wdata),
    .ctl_slot_valid     (ctl_slot_valid),
    .ctl_slot_endpoint  (ctl_slot_endpoint),
    .ctl_slot_epoch     (ctl_slot_epoch),
    .ctl_sweep_start    (ctl_sweep_start),
    .ctl_sweep_slot     (ctl_sweep_slot[4]),
    .ctl_marker_place   (ctl_marker_place),
    .ctl_drain_slots    (ctl_drain_slots),
    .ctl_tx_enable      (tx_enable[4]),
    .sts_ready          (sts_ready[4]),
    .sts_link_up        (sts_link_up[4]),
    .sts_tbl_done       (sts_tbl_done[4]),
    .sts_tbl_rdata      (sts_tbl_rdata[4*ENTRY_W +: ENTRY_W]),
    .sts_sweep_busy     (sts_sweep_busy[4]),
    .sts_marker_pending (sts_marker_pending[4*NUM_SLOTS +: NUM_SLOTS]),
    .sts_marker_full    (sts_marker_full[4*NUM_SLOTS +: NUM_SLOTS]),
    .sts_rx_drop        (sts_rx_drop[4]),
    .sts_stale_free     (sts_stale_free[4]),
    .sts_tx_drop        (sts_tx_drop[4]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[4]),
    .scan_out           (slice_scan_out[4])
  );

  hrs_slice u_slice_5 (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .mac_rx_valid       (mac_rx_valid[5]),
    .mac_rx_data        (mac_rx_data[5*DATA_W +: DATA_W]),
    .mac_rx_sideband    (mac_rx_sideband[5*SIDEBAND_W +: SIDEBAND_W]),
    .mac_rx_credit      (mac_rx_credit[5]),
    .mac_tx_valid       (mac_tx_valid[5]),
    .mac_tx_data        (mac_tx_data[5*DATA_W +: DATA_W]),
    .mac_tx_sideband    (mac_tx_sideband[5*SIDEBAND_W +: SIDEBAND_W]),
    .mac_tx_credit      (mac_tx_credit[5]),
    .mac_link_fault     (mac_link_fault[5]),
    .mac_core_ready     (mac_core_ready[5]),
    .xbar_tx_valid      (xbar_tx_valid[5]),
    .xbar_tx_drop       (xbar_tx_drop[5]),
    .xbar_tx_data       (xbar_tx_data[5*XBAR_W +: XBAR_W]),
    .xbar_rx_valid      (xbar_rx_valid[5]),
    .xbar_rx_drop       (xbar_rx_drop[5]),
    .xbar_rx_data       (xbar_rx_data[5*XBAR_W +: XBAR_W]),
    .alloc_count        (alloc_count[5*REPORT_W*NUM_QUEUES +: REPORT_W*NUM_QUEUES]),
    .alloc_drain        (alloc_drain[5*NUM_QUEUES +: NUM_QUEUES]),
    .alloc_grant_valid  (alloc_grant_valid[5]),
    .alloc_grant_queue  (alloc_grant_queue[5*QUEUE_W +: QUEUE_W]),
    .alloc_tx_credit    (alloc_tx_credit[5*2 +: 2]),
    .ctl_tbl_valid      (ctl_tbl_valid[5]),
    .ctl_tbl_op         (ctl_tbl_op),
    .ctl_tbl_endpoint   (ctl_tbl_endpoint),
    .ctl_tbl_wdata      (ctl_tbl_wdata),
    .ctl_slot_valid     (ctl_slot_valid),
    .ctl_slot_endpoint  (ctl_slot_endpoint),
    .ctl_slot_epoch     (ctl_slot_epoch),
    .ctl_sweep_start    (ctl_sweep_start),
    .ctl_sweep_slot     (ctl_sweep_slot[5]),
    .ctl_marker_place   (ctl_marker_place),
    .ctl_drain_slots    (ctl_drain_slots),
    .ctl_tx_enable      (tx_enable[5]),
    .sts_ready          (sts_ready[5]),
    .sts_link_up        (sts_link_up[5]),
    .sts_tbl_done       (sts_tbl_done[5]),
    .sts_tbl_rdata      (sts_tbl_rdata[5*ENTRY_W +: ENTRY_W]),
    .sts_sweep_busy     (sts_sweep_busy[5]),
    .sts_marker_pending (sts_marker_pending[5*NUM_SLOTS +: NUM_SLOTS]),
    .sts_marker_full    (sts_marker_full[5*NUM_SLOTS +: NUM_SLOTS]),
    .sts_rx_drop        (sts_rx_drop[5]),
    .sts_stale_free     (sts_stale_free[5]),
    .sts_tx_drop        (sts_tx_drop[5]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[5]),
    .scan_out           (slice_scan_out[5])
  );

  hrs_slice u_slice_6 (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .mac_rx_valid       (mac_rx_valid[6]),
    .mac_rx_data        (mac_rx_data[6*DATA_W +: DATA_W]),
    .mac_rx_sideband    (mac_rx_sideband[6*SIDEBAND_W +: SIDEBAND_W]),
    .mac_rx_credit      (mac_rx_credit[6]),
    .mac_tx_valid       (mac_tx_valid[6]),
    .mac_tx_data        (mac_tx_data[6*DATA_W +: DATA_W]),
    .mac_tx_sideband    (mac_tx_sideband[6*SIDEBAND_W +: SIDEBAND_W]),
    .mac_tx_credit      (mac_tx_credit[6]),
    .mac_link_fault     (mac_link_fault[6]),
    .mac_core_ready     (mac_core_ready[6]),
    .xbar_tx_valid      (xbar_tx_valid[6]),
    .xbar_tx_drop       (xbar_tx_drop[6]),
    .xbar_tx_data       (xbar_tx_data[6*XBAR_W +: XBAR_W]),
    .xbar_rx_valid      (xbar_rx_valid[6]),
    .xbar_rx_drop       (xbar_rx_drop[6]),
    .xbar_rx_data       (xbar_rx_data[6*XBAR_W +: XBAR_W]),
    .alloc_count        (alloc_count[6*REPORT_W*NUM_QUEUES +: REPORT_W*NUM_QUEUES]),
    .alloc_drain        (alloc_drain[6*NUM_QUEUES +: NUM_QUEUES]),
    .alloc_grant_valid  (alloc_grant_valid[6]),
    .alloc_grant_queue  (alloc_grant_queue[6*QUEUE_W +: QUEUE_W]),
    .alloc_tx_credit    (alloc_tx_credit[6*2 +: 2]),
    .ctl_tbl_valid      (ctl_tbl_valid[6]),
    .ctl_tbl_op         (ctl_tbl_op),
    .ctl_tbl_endpoint   (ctl_tbl_endpoint),
    .ctl_tbl_wdata      (ctl_tbl_wdata),
    .ctl_slot_valid     (ctl_slot_valid),
    .ctl_slot_endpoint  (ctl_slot_endpoint),
    .ctl_slot_epoch     (ctl_slot_epoch),
    .ctl_sweep_start    (ctl_sweep_start),
    .ctl_sweep_slot     (ctl_sweep_slot[6]),
    .ctl_marker_place   (ctl_marker_place),
    .ctl_drain_slots    (ctl_drain_slots),
    .ctl_tx_enable      (tx_enable[6]),
    .sts_ready          (sts_ready[6]),
    .sts_link_up        (sts_link_up[6]),
    .sts_tbl_done       (sts_tbl_done[6]),
    .sts_tbl_rdata      (sts_tbl_rdata[6*ENTRY_W +: ENTRY_W]),
    .sts_sweep_busy     (sts_sweep_busy[6]),
    .sts_marker_pending (sts_marker_pending[6*NUM_SLOTS +: NUM_SLOTS]),
    .sts_marker_full    (sts_marker_full[6*NUM_SLOTS +: NUM_SLOTS]),
    .sts_rx_drop        (sts_rx_drop[6]),
    .sts_stale_free     (sts_stale_free[6]),
    .sts_tx_drop        (sts_tx_drop[6]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[6]),
    .scan_out           (slice_scan_out[6])
  );

  hrs_slice u_slice_7 (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .mac_rx_valid       (mac_rx_valid[7]),
    .mac_rx_data        (mac_rx_data[7*DATA_W +: DATA_W]),
    .mac_rx_sideband    (mac_rx_sideband[7*SIDEBAND_W +: SIDEBAND_W]),
    .mac_rx_credit      (mac_rx_credit[7]),
    .mac_tx_valid       (mac_tx_valid[7]),
    .mac_tx_data        (mac_tx_data[7*DATA_W +: DATA_W]),
    .mac_tx_sideband    (mac_tx_sideband[7*SIDEBAND_W +: SIDEBAND_W]),
    .mac_tx_credit      (mac_tx_credit[7]),
    .mac_link_fault     (mac_link_fault[7]),
    .mac_core_ready     (mac_core_ready[7]),
    .xbar_tx_valid      (xbar_tx_valid[7]),
    .xbar_tx_drop       (xbar_tx_drop[7]),
    .xbar_tx_data       (xbar_tx_data[7*XBAR_W +: XBAR_W]),
    .xbar_rx_valid      (xbar_rx_valid[7]),
    .xbar_rx_drop       (xbar_rx_drop[7]),
    .xbar_rx_data       (xbar_rx_data[7*XBAR_W +: XBAR_W]),
    .alloc_count        (alloc_count[7*REPORT_W*NUM_QUEUES +: REPORT_W*NUM_QUEUES]),
    .alloc_drain        (alloc_drain[7*NUM_QUEUES +: NUM_QUEUES]),
    .alloc_grant_valid  (alloc_grant_valid[7]),
    .alloc_grant_queue  (alloc_grant_queue[7*QUEUE_W +: QUEUE_W]),
    .alloc_tx_credit    (alloc_tx_credit[7*2 +: 2]),
    .ctl_tbl_valid      (ctl_tbl_valid[7]),
    .ctl_tbl_op         (ctl_tbl_op),
    .ctl_tbl_endpoint   (ctl_tbl_endpoint),
    .ctl_tbl_wdata      (ctl_tbl_wdata),
    .ctl_slot_valid     (ctl_slot_valid),
    .ctl_slot_endpoint  (ctl_slot_endpoint),
    .ctl_slot_epoch     (ctl_slot_epoch),
    .ctl_sweep_start    (ctl_sweep_start),
    .ctl_sweep_slot     (ctl_sweep_slot[7]),
    .ctl_marker_place   (ctl_marker_place),
    .ctl_drain_slots    (ctl_drain_slots),
    .ctl_tx_enable      (tx_enable[7]),
    .sts_ready          (sts_ready[7]),
    .sts_link_up        (sts_link_up[7]),
    .sts_tbl_done       (sts_tbl_done[7]),
    .sts_tbl_rdata      (sts_tbl_rdata[7*ENTRY_W +: ENTRY_W]),
    .sts_sweep_busy     (sts_sweep_busy[7]),
    .sts_marker_pending (sts_marker_pending[7*NUM_SLOTS +: NUM_SLOTS]),
    .sts_marker_full    (sts_marker_full[7*NUM_SLOTS +: NUM_SLOTS]),
    .sts_rx_drop        (sts_rx_drop[7]),
    .sts_stale_free     (sts_stale_free[7]),
    .sts_tx_drop        (sts_tx_drop[7]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[7]),
    .scan_out           (slice_scan_out[7])
  );

  // --------------------------------------------------------------------------
  // Crossbar and allocator
  // --------------------------------------------------------------------------
  xbar u_xbar (
    .select   (xbar_select),
    .tx_valid (xbar_tx_valid),
    .tx_drop  (xbar_tx_drop),
    .tx_data  (xbar_tx_data),
    .rx_valid (xbar_rx_valid),
    .rx_drop  (xbar_rx_drop),
    .rx_data  (xbar_rx_data)
  );

  allocator u_allocator (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .alloc_count      (alloc_count),
    .alloc_drain      (alloc_drain),
    .alloc_tx_credit  (alloc_tx_credit),
    .link_up          (sts_link_up),
    .slice_ready      (sts_ready),
    .sweep_block_next (sweep_block_next),
    .grant_valid      (alloc_grant_valid),
    .grant_queue      (alloc_grant_queue),
    .xbar_select      (xbar_select),
    .tx_enable        (tx_enable)
  );

  // --------------------------------------------------------------------------
  // Recovery sequencer and counters
  // --------------------------------------------------------------------------
  recovery_seq u_recovery_seq (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .slice_ready         (sts_ready),
    .link_up             (sts_link_up),
    .output_up           (tx_enable),
    .port_endpoint       (port_endpoint),
    .port_attached       (port_attached),
    .contain_write       (contain_write),
    .contain_endpoint    (contain_endpoint),
    .contain_waiting     (contain_waiting),
    .route_request       (route_request),
    .route_read          (route_read),
    .route_endpoint      (route_endpoint),
    .route_valid         (route_valid),
    .route_port          (route_port),
    .route_slice         (route_slice),
    .route_issued        (route_issued),
    .route_done          (route_done),
    .route_rdata         (route_rdata),
    .ctl_tbl_valid       (ctl_tbl_valid),
    .ctl_tbl_op          (ctl_tbl_op),
    .ctl_tbl_endpoint    (ctl_tbl_endpoint),
    .ctl_tbl_wdata       (ctl_tbl_wdata),
    .sts_tbl_done        (sts_tbl_done),
    .sts_tbl_rdata       (sts_tbl_rdata),
    .ctl_slot_valid      (ctl_slot_valid),
    .ctl_slot_endpoint   (ctl_slot_endpoint),
    .ctl_slot_epoch      (ctl_slot_epoch),
    .ctl_sweep_start     (ctl_sweep_start),
    .ctl_sweep_slot      (ctl_sweep_slot),
    .ctl_marker_place    (ctl_marker_place),
    .ctl_drain_slots     (ctl_drain_slots),
    .sweep_block_next    (sweep_block_next),
    .sts_sweep_busy      (sts_sweep_busy),
    .sts_marker_pending  (sts_marker_pending),
    .sts_marker_full     (sts_marker_full),
    .slot_busy           (slot_busy),
    .slot_step           (slot_step),
    .containment_waiting (containment_waiting),
    .readmit_pending     (readmit_pending),
    .event_slot_done     (event_slot_done),
    .event_readmitted    (event_readmitted),
    .event_link_fault    (event_link_fault)
  );

  drop_counters u_drop_counters (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rx_drop          (sts_rx_drop),
    .stale_free       (sts_stale_free),
    .tx_drop          (sts_tx_drop),
    .rx_drop_count    (rx_drop_count),
    .stale_free_count (stale_free_count),
    .tx_drop_count    (tx_drop_count)
  );

  // --------------------------------------------------------------------------
  // APB registers
  // --------------------------------------------------------------------------
  apb_slave u_apb_slave (
    .apb_pclk    (apb_pclk),
    .rst_n       (rst_apb_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .req         (apb_req),
    .hold_addr   (apb_hold_addr),
    .hold_write  (apb_hold_write),
    .hold_wdata  (apb_hold_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_err    (core_err),
    .core_ready  (core_ready),
    .irq_line    (irq_line)
  );

  apb_regs u_apb_regs (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .apb_req             (apb_req),
    .apb_addr            (apb_hold_addr),
    .apb_write           (apb_hold_write),
    .apb_wdata           (apb_hold_wdata),
    .core_ack            (core_ack),
    .core_rdata          (core_rdata),
    .core_err            (core_err),
    .core_ready          (core_ready),
    .irq_line            (irq_line),
    .slice_ready         (sts_ready),
    .link_up             (sts_link_up),
    .slot_busy           (slot_busy),
    .slot_step           (slot_step),
    .slot_endpoint       (ctl_slot_endpoint),
    .slot_epoch          (ctl_slot_epoch),
    .containment_waiting (containment_waiting),
    .readmit_pending     (readmit_pending),
    .event_slot_done     (event_slot_done),
    .event_readmitted    (event_readmitted),
    .event_link_fault    (event_link_fault),
    .rx_drop_count       (rx_drop_count),
    .stale_free_count    (stale_free_count),
    .tx_drop_count       (tx_drop_count),
    .port_endpoint       (port_endpoint),
    .port_attached       (port_attached),
    .contain_write       (contain_write),
    .contain_endpoint    (contain_endpoint),
    .contain_waiting     (contain_waiting),
    .route_request       (route_request),
    .route_read          (route_read),
    .route_endpoint      (route_endpoint),
    .route_valid         (route_valid),
    .route_port          (route_port),
    .route_slice         (route_slice),
    .route_issued        (route_issued),
    .route_done          (route_done),
    .route_rdata         (route_rdata)
  );

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------
  // Chain k enters through the top's own segment and its lock-up latch, then
  // runs through the slices in row order 0, 2, 4, 6, 7, 5, 3, 1.
  for (genvar k = 0; k < SCAN_CHAINS; k++) begin : g_scan
    lockup_latch u_lockup (
      .clk (clk),
      .d   (scan_in[k]),
      .q   (scan_head[k])
    );
  end

  assign slice_scan_in[0] = scan_head;
  assign slice_scan_in[2] = slice_scan_out[0];
  assign slice_scan_in[4] = slice_scan_out[2];
  assign slice_scan_in[6] = slice_scan_out[4];
  assign slice_scan_in[7] = slice_scan_out[6];
  assign slice_scan_in[5] = slice_scan_out[7];
  assign slice_scan_in[3] = slice_scan_out[5];
  assign slice_scan_in[1] = slice_scan_out[3];
  assign scan_out         = slice_scan_out[1];

  lockup_latch u_lockup_apb (
    .clk (apb_pclk),
    .d   (scan_apb_in),
    .q   (scan_apb_out)
  );

endmodule
