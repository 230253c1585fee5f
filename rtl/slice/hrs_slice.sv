// ============================================================================
// hrs_slice.sv : port slice, hardened once and placed eight times
// ============================================================================
module hrs_slice
  import hrs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // MAC receive
  input  logic                          mac_rx_valid,
  input  logic [DATA_W-1:0]             mac_rx_data,
  input  logic [SIDEBAND_W-1:0]         mac_rx_sideband,
  output logic                          mac_rx_credit,

  // MAC transmit
  output logic                          mac_tx_valid,
  output logic [DATA_W-1:0]             mac_tx_data,
  output logic [SIDEBAND_W-1:0]         mac_tx_sideband,
  input  logic                          mac_tx_credit,

  // MAC link and core state
  input  logic                          mac_link_fault,
  output logic                          mac_core_ready,

  // Crossbar
  output logic                          xbar_tx_valid,
  output logic                          xbar_tx_drop,
  output logic [XBAR_W-1:0]             xbar_tx_data,
  input  logic                          xbar_rx_valid,
  input  logic                          xbar_rx_drop,
  input  logic [XBAR_W-1:0]             xbar_rx_data,

  // Allocator
  output logic [REPORT_W*NUM_QUEUES-1:0] alloc_count,
  output logic [NUM_QUEUES-1:0]         alloc_drain,
  input  logic                          alloc_grant_valid,
  input  logic [QUEUE_W-1:0]            alloc_grant_queue,
  output logic [1:0]                    alloc_tx_credit,

  // Control from the top
  input  logic                          ctl_tbl_valid,
  input  logic [1:0]                    ctl_tbl_op,
  input  logic [ENDPOINT_W-1:0]         ctl_tbl_endpoint,
  input  logic [4:0]                    ctl_tbl_wdata,
  input  logic [NUM_SLOTS-1:0]          ctl_slot_valid,
  input  logic [NUM_SLOTS*ENDPOINT_W-1:0] ctl_slot_endpoint,
  input  logic [NUM_SLOTS*EPOCH_W-1:0]  ctl_slot_epoch,
  input  logic                          ctl_sweep_start,
  input  logic                          ctl_sweep_slot,
  input  logic [NUM_SLOTS-1:0]          ctl_marker_place,
  input  logic [NUM_SLOTS-1:0]          ctl_drain_slots,
  input  logic                          ctl_tx_enable,

  // Status to the top
  output logic                          sts_ready,
  output logic                          sts_link_up,
  output logic                          sts_tbl_done,
  output logic [ENTRY_W-1:0]            sts_tbl_rdata,
  output logic                          sts_sweep_busy,
  output logic [NUM_SLOTS-1:0]          sts_marker_pending,
  output logic [NUM_SLOTS-1:0]          sts_marker_full,
  output logic                          sts_rx_drop,
  output logic                          sts_stale_free,
  output logic                          sts_tx_drop,

  // Scan
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int RESET_COPIES = 7;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic [RESET_COPIES-1:0] unit_rst_n;

  slice_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .unit_rst_n (unit_rst_n)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  logic                        table_enable;
  logic                        table_write;
  logic [7:0]                  table_address;
  logic [63:0]                 table_write_data;
  logic [63:0]                 table_read_data;

  logic [NUM_BANKS-1:0]        bank_enable;
  logic [NUM_BANKS-1:0]        bank_we;
  logic [NUM_BANKS*6-1:0]      bank_address;
  logic [DATA_W-1:0]           bank_write_data;
  logic [NUM_BANKS*DATA_W-1:0] bank_read_data;

  logic [1:0]                  desc_read;
  logic [6:0]                  desc_read_address;
  logic [2*64-1:0]             desc_read_data;
  logic [1:0]                  desc_write;
  logic [6:0]                  desc_write_address;
  logic [63:0]                 desc_write_data;

  sram_256x64 u_route (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  sram_64x256 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_we[0]),
    .address    (bank_address[0 +: 6]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0 +: DATA_W])
  );

  sram_64x256 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_we[1]),
    .address    (bank_address[6 +: 6]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[DATA_W +: DATA_W])
  );

  sram_64x256 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_we[2]),
    .address    (bank_address[12 +: 6]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2*DATA_W +: DATA_W])
  );

  sram_64x256 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_we[3]),
    .address    (bank_address[18 +: 6]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3*DATA_W +: DATA_W])
  );

  regfile_128x64 u_desc_0 (
    .clk           (clk),
    .read_enable   (desc_read[0]),
    .read_address  (desc_read_address),
    .read_data     (desc_read_data[0 +: 64]),
    .write_enable  (desc_write[0]),
    .write_address (desc_write_address),
    .write_data    (desc_write_data),
    .write_mask    ({64{1'b1}})
  );

  regfile_128x64 u_desc_1 (
    .clk           (clk),
    .read_enable   (desc_read[1]),
    .read_address  (desc_read_address),
    .read_data     (desc_read_data[64 +: 64]),
    .write_enable  (desc_write[1]),
    .write_address (desc_write_address),
    .write_data    (desc_write_data),
    .write_mask    ({64{1'b1}})
  );

  // ==========================================================================
  // Ingress and routing table
  // ==========================================================================
  logic                  table_ready;
  logic                  port_busy;
  logic                  op_pending;
  logic                  lookup_valid;
  logic [ENDPOINT_W-1:0] lookup_endpoint;
  logic                  hold_empty;
  logic [ENTRY_W-1:0]    lookup_entry;
  logic [CELL_W:0]       free_outside;
  logic                  enq_valid;
  logic [QUEUE_W-1:0]    enq_queue;
  logic [SIDEBAND_W-1:0] enq_sideband;
  logic [DATA_W-1:0]     enq_data;

  assign sts_ready = table_ready;

  route_table u_route_table (
    .clk              (clk),
    .rst_n            (unit_rst_n[0]),
    .check_rst_n      (rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_endpoint  (lookup_endpoint),
    .hold_empty       (hold_empty),
    .port_busy        (port_busy),
    .op_pending       (op_pending),
    .lookup_entry     (lookup_entry),
    .ctl_tbl_valid    (ctl_tbl_valid),
    .ctl_tbl_op       (ctl_tbl_op),
    .ctl_tbl_endpoint (ctl_tbl_endpoint),
    .ctl_tbl_wdata    (ctl_tbl_wdata),
    .sts_tbl_done     (sts_tbl_done),
    .sts_tbl_rdata    (sts_tbl_rdata),
    .sts_ready        (table_ready),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data)
  );

  ingress u_ingress (
    .clk             (clk),
    .rst_n           (unit_rst_n[1]),
    .check_rst_n     (rst_n),
    .scan_en         (scan_en),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_data     (mac_rx_data),
    .mac_rx_sideband (mac_rx_sideband),
    .mac_rx_credit   (mac_rx_credit),
    .mac_core_ready  (mac_core_ready),
    .table_ready     (table_ready),
    .port_busy       (port_busy),
    .op_pending      (op_pending),
    .lookup_valid    (lookup_valid),
    .lookup_endpoint (lookup_endpoint),
    .hold_empty      (hold_empty),
    .lookup_entry    (lookup_entry),
    .free_outside    (free_outside),
    .enq_valid       (enq_valid),
    .enq_queue       (enq_queue),
    .enq_sideband    (enq_sideband),
    .enq_data        (enq_data),
    .sts_rx_drop     (sts_rx_drop)
  );

  // ==========================================================================
  // Cell allocation and data banks
  // ==========================================================================
  logic                   read_valid;
  logic [CELL_W-1:0]      read_cell;
  logic [DATA_W-1:0]      read_data;
  logic [CELL_W-1:0]      enq_cell;
  logic [NUM_BANKS-1:0]   bank_write;
  logic [NUM_BANKS*6-1:0] bank_write_address;
  logic                   free_valid;
  logic [CELL_W-1:0]      free_cell;
  logic [NUM_CELLS-1:0]   free_map;

  cell_alloc u_cell_alloc (
    .clk                (clk),
    .rst_n              (unit_rst_n[2]),
    .check_rst_n        (rst_n),
    .write_valid        (enq_valid),
    .read_valid         (read_valid),
    .read_bank          (read_cell[CELL_W-1 -: 2]),
    .write_cell         (enq_cell),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .free_valid         (free_valid),
    .free_cell          (free_cell),
    .free_outside       (free_outside),
    .free_map           (free_map)
  );

  cell_buffer u_cell_buffer (
    .clk                (clk),
    .rst_n              (unit_rst_n[2]),
    .check_rst_n        (rst_n),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .write_data         (enq_data),
    .read_valid         (read_valid),
    .read_cell          (read_cell),
    .read_data          (read_data),
    .bank_enable        (bank_enable),
    .bank_we            (bank_we),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  // ==========================================================================
  // Queues and dequeue
  // ==========================================================================
  logic [QUEUE_W-1:0]               read_queue;
  logic [CELL_W-1:0]                read_head;
  logic                             read_is_tail;
  logic [NUM_SLOTS+SIDEBAND_W-1:0]  read_tail_descriptor;
  logic                             update_valid;
  logic [QUEUE_W-1:0]               update_queue;
  logic [CELL_W-1:0]                update_head;
  logic [NUM_SLOTS-1:0]             update_markers;
  logic [NUM_QUEUES-1:0]            queue_busy;
  logic [NUM_QUEUES*CELL_W-1:0]     queue_tail;
  logic [NUM_QUEUES*SIDEBAND_W-1:0] queue_tail_sideband;
  logic                             sweep_read;
  logic [6:0]                       sweep_word;
  logic                             free_marked;

  voq u_voq (
    .clk                  (clk),
    .rst_n                (unit_rst_n[3]),
    .check_rst_n          (rst_n),
    .enq_valid            (enq_valid),
    .enq_queue            (enq_queue),
    .enq_sideband         (enq_sideband),
    .enq_cell             (enq_cell),
    .read_valid           (read_valid),
    .read_queue           (read_queue),
    .read_head            (read_head),
    .read_is_tail         (read_is_tail),
    .read_tail_descriptor (read_tail_descriptor),
    .update_valid         (update_valid),
    .update_queue         (update_queue),
    .update_head          (update_head),
    .update_markers       (update_markers),
    .ctl_marker_place     (ctl_marker_place),
    .ctl_drain_slots      (ctl_drain_slots),
    .desc_write           (desc_write),
    .desc_write_address   (desc_write_address),
    .desc_write_data      (desc_write_data),
    .alloc_count          (alloc_count),
    .alloc_drain          (alloc_drain),
    .sts_marker_pending   (sts_marker_pending),
    .sts_marker_full      (sts_marker_full),
    .queue_busy           (queue_busy),
    .queue_tail           (queue_tail),
    .queue_tail_sideband  (queue_tail_sideband)
  );

  dequeue u_dequeue (
    .clk                  (clk),
    .rst_n                (unit_rst_n[4]),
    .check_rst_n          (rst_n),
    .scan_en              (scan_en),
    .alloc_grant_valid    (alloc_grant_valid),
    .alloc_grant_queue    (alloc_grant_queue),
    .read_valid           (read_valid),
    .read_queue           (read_queue),
    .read_head            (read_head),
    .read_is_tail         (read_is_tail),
    .read_tail_descriptor (read_tail_descriptor),
    .update_valid         (update_valid),
    .update_queue         (update_queue),
    .update_head          (update_head),
    .update_markers       (update_markers),
    .enq_valid            (enq_valid),
    .enq_queue            (enq_queue),
    .enq_cell             (enq_cell),
    .sweep_read           (sweep_read),
    .sweep_word           (sweep_word),
    .desc_read            (desc_read),
    .desc_read_address    (desc_read_address),
    .desc_read_data       (desc_read_data),
    .read_cell            (read_cell),
    .read_data            (read_data),
    .free_valid           (free_valid),
    .free_cell            (free_cell),
    .free_marked          (free_marked),
    .xbar_tx_valid        (xbar_tx_valid),
    .xbar_tx_drop         (xbar_tx_drop),
    .xbar_tx_data         (xbar_tx_data),
    .sts_stale_free       (sts_stale_free)
  );

  // ==========================================================================
  // Reclaim sweep
  // ==========================================================================
  reclaim_sweep u_reclaim_sweep (
    .clk                 (clk),
    .rst_n               (unit_rst_n[5]),
    .ctl_sweep_start     (ctl_sweep_start),
    .ctl_sweep_slot      (ctl_sweep_slot),
    .ctl_slot_valid      (ctl_slot_valid),
    .ctl_slot_endpoint   (ctl_slot_endpoint),
    .ctl_slot_epoch      (ctl_slot_epoch),
    .sts_sweep_busy      (sts_sweep_busy),
    .sweep_read          (sweep_read),
    .sweep_word          (sweep_word),
    .desc_read_data      (desc_read_data),
    .desc_write          (desc_write),
    .desc_write_address  (desc_write_address),
    .desc_write_sideband (desc_write_data[8 +: SIDEBAND_W]),
    .free_map            (free_map),
    .queue_busy          (queue_busy),
    .queue_tail          (queue_tail),
    .queue_tail_sideband (queue_tail_sideband),
    .alloc_valid         (enq_valid),
    .alloc_cell          (enq_cell),
    .lookup_cell         (free_cell),
    .lookup_marked       (free_marked)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  egress u_egress (
    .clk               (clk),
    .rst_n             (unit_rst_n[6]),
    .scan_en           (scan_en),
    .xbar_rx_valid     (xbar_rx_valid),
    .xbar_rx_drop      (xbar_rx_drop),
    .xbar_rx_data      (xbar_rx_data),
    .mac_tx_valid      (mac_tx_valid),
    .mac_tx_data       (mac_tx_data),
    .mac_tx_sideband   (mac_tx_sideband),
    .mac_tx_credit     (mac_tx_credit),
    .mac_link_fault    (mac_link_fault),
    .ctl_tx_enable     (ctl_tx_enable),
    .ctl_slot_valid    (ctl_slot_valid),
    .ctl_slot_endpoint (ctl_slot_endpoint),
    .ctl_slot_epoch    (ctl_slot_epoch),
    .alloc_tx_credit   (alloc_tx_credit),
    .sts_link_up       (sts_link_up),
    .sts_tx_drop       (sts_tx_drop)
  );

  // ==========================================================================
  // Scan lock-up latches
  // ==========================================================================
  for (genvar k = 0; k < SCAN_CHAINS; k++) begin : g_lockup
    lockup_latch u_lockup (
      .clk (clk),
      .d   (scan_in[k]),
      .q   (scan_out[k])
    );
  end

endmodule
