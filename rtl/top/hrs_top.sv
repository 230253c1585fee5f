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

endmodule
