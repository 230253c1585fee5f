// ============================================================================
// egress.sv : crossbar receive, stale drop and MAC transmit
// ============================================================================
module egress
  import hrs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Crossbar receive
  input  logic                            xbar_rx_valid,
  input  logic                            xbar_rx_drop,
  input  logic [XBAR_W-1:0]               xbar_rx_data,

  // MAC transmit
  output logic                            mac_tx_valid,
  output logic [DATA_W-1:0]               mac_tx_data,
  output logic [SIDEBAND_W-1:0]           mac_tx_sideband,
  input  logic                            mac_tx_credit,
  input  logic                            mac_link_fault,

  // Output state and recovery slots
  input  logic                            ctl_tx_enable,
  input  logic [NUM_SLOTS-1:0]            ctl_slot_valid,
  input  logic [NUM_SLOTS*ENDPOINT_W-1:0] ctl_slot_endpoint,
  input  logic [NUM_SLOTS*EPOCH_W-1:0]    ctl_slot_epoch,

  // Allocator and status
  output logic [1:0]                      alloc_tx_credit,
  output logic                            sts_link_up,
  output logic                            sts_tx_drop
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  logic                  link_fault;
  logic                  tx_enable;
  logic                  mac_credit;
  logic [NUM_SLOTS-1:0]  slot_valid;
  logic [ENDPOINT_W-1:0] slot_endpoint [NUM_SLOTS];
  logic [EPOCH_W-1:0]    slot_epoch    [NUM_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_fault  <= 1'b1;
      sts_link_up <= 1'b0;
      tx_enable   <= 1'b0;
      mac_credit  <= 1'b0;
      slot_valid  <= '0;
    end else begin
      link_fault  <= mac_link_fault;
      sts_link_up <= ~link_fault;
      tx_enable   <= ctl_tx_enable;
      mac_credit  <= mac_tx_credit;
      slot_valid  <= ctl_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_endpoint[s] <= ctl_slot_endpoint[s*ENDPOINT_W +: ENDPOINT_W];
      slot_epoch[s]    <= ctl_slot_epoch[s*EPOCH_W +: EPOCH_W];
    end
  end

  // ==========================================================================
  // Crossbar receive register
  // ==========================================================================
  // Free clock, because a gate enable from xbar_rx_valid would not meet the
  // input budget
  logic              rx_valid;
  logic              rx_drop;
  logic [XBAR_W-1:0] rx_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_drop  <= 1'b0;
    end else begin
      rx_valid <= xbar_rx_valid;
      rx_drop  <= xbar_rx_drop;
    end
  end

  always_ff @(posedge clk) begin
    rx_flit <= xbar_rx_data;
  end

  // ==========================================================================
  // Stale check register
  // ==========================================================================
  logic [ENDPOINT_W-1:0] rx_endpoint;
  logic [EPOCH_W-1:0]    rx_epoch;
  logic                  stale;
  logic                  fault_hold;
  logic                  discard;
  logic                  give_back;
  logic                  check_valid;
  logic [XBAR_W-1:0]     check_flit;
  logic                  check_clk;

  assign rx_endpoint = rx_flit[DATA_W+SB_ENDPOINT_LO +: ENDPOINT_W];
  assign rx_epoch    = rx_flit[DATA_W+SB_EPOCH_LO +: EPOCH_W];

  always_comb begin
    stale = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      stale = stale | (slot_valid[s] & (rx_endpoint == slot_endpoint[s]) & (rx_epoch != slot_epoch[s]));
    end
  end

  // Hold the discard from the registered fault until ctl_tx_enable is seen
  // low, three edges later. A shorter fault would otherwise pass flits to a
  // MAC that has emptied its buffer, and their credits come back after UP.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_hold <= 1'b1;
    end else begin
      fault_hold <= link_fault | (fault_hold & tx_enable);
    end
  end

  // Drop-bit and stale flits were granted with a credit, so it goes back
  assign discard   = rx_drop | stale | link_fault | fault_hold | ~tx_enable;
  assign give_back = rx_valid & tx_enable & (rx_drop | stale);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      sts_tx_drop <= 1'b0;
    end else begin
      check_valid <= rx_valid & ~discard;
      sts_tx_drop <= give_back;
    end
  end

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_flit <= rx_flit;
  end

  // ==========================================================================
  // MAC transmit register and credit return
  // ==========================================================================
  logic tx_keep;
  logic tx_clk;

  // Clear a flit past the stale check while the fault pin or its register
  // is high. The pin meets only the last gate, to keep its input budget.
  assign tx_keep = check_valid & ~link_fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tx_valid    <= 1'b0;
      alloc_tx_credit <= '0;
    end else begin
      mac_tx_valid    <= tx_keep & ~mac_link_fault;
      alloc_tx_credit <= {mac_credit & sts_tx_drop, mac_credit ^ sts_tx_drop};
    end
  end

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    mac_tx_data     <= check_flit[DATA_W-1:0];
    mac_tx_sideband <= check_flit[DATA_W +: SIDEBAND_W];
  end

endmodule
