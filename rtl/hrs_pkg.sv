// ============================================================================
// hrs_pkg.sv : Morpeth-HRS sizes, encodings and field layouts
// ============================================================================
package hrs_pkg;

  // Sizing
  localparam int NUM_PORTS      = 8;
  localparam int NUM_TC         = 4;
  localparam int NUM_QUEUES     = NUM_PORTS * NUM_TC;
  localparam int QUEUE_W        = $clog2(NUM_QUEUES);
  localparam int REPORT_W       = 3;
  localparam int PORT_W         = 3;
  localparam int SCAN_CHAINS    = 64;

  // Flits
  localparam int DATA_W         = 256;
  localparam int SIDEBAND_W     = 16;
  localparam int XBAR_W         = DATA_W + SIDEBAND_W;
  localparam int ENDPOINT_W     = 10;
  localparam int EPOCH_W        = 4;
  localparam int TC_W           = 2;

  // Cells and memories
  localparam int NUM_CELLS      = 256;
  localparam int CELL_W         = 8;
  localparam int NUM_BANKS      = 4;
  localparam int BANK_DEPTH     = 64;
  localparam int DESC_DEPTH     = 128;

  // Credits
  localparam int RX_CREDITS     = 16;
  localparam int TX_CREDITS     = 16;

  // Recovery
  localparam int NUM_SLOTS      = 4;
  localparam int SWEEP_WORDS    = 128;

  // Routing table entry, four per table word
  localparam int ENTRY_W        = 16;
  localparam int ENTRY_VALID    = 15;
  localparam int ENTRY_PORT_HI  = 14;
  localparam int ENTRY_PORT_LO  = 12;
  localparam int ENTRY_EPOCH_HI = 11;
  localparam int ENTRY_EPOCH_LO = 8;
  localparam int ENTRY_ADMITTED = 7;

  // Routing table operations
  localparam logic [1:0] TBL_READ    = 2'd0;
  localparam logic [1:0] TBL_ROUTE   = 2'd1;
  localparam logic [1:0] TBL_CONTAIN = 2'd2;
  localparam logic [1:0] TBL_ADMIT   = 2'd3;

  // Sideband {epoch, tc, endpoint}
  localparam int SB_ENDPOINT_LO = 0;
  localparam int SB_TC_LO       = 10;
  localparam int SB_EPOCH_LO    = 12;

endpackage
