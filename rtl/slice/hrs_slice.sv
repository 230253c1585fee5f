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
  output logic [2*NUM_QUEUES-1:0]       alloc_count,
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
  input  logic                          ctl_tx_enable,

  // Status to the top
  output logic                          sts_ready,
  output logic                          sts_link_up,
  output logic                          sts_tbl_done,
  output logic [ENTRY_W-1:0]            sts_tbl_rdata,
  output logic                          sts_sweep_busy,
  output logic [NUM_SLOTS-1:0]          sts_marker_pending,
  output logic                          sts_rx_drop,
  output logic                          sts_stale_free,
  output logic                          sts_tx_drop,

  // Scan
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule
