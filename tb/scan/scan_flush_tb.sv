// ============================================================================
// scan_flush_tb.sv : shift through every scan chain of a netlist
// ============================================================================
`timescale 1ns/1ps

module scan_flush_tb;

  import hrs_pkg::*;

  localparam real PERIOD_NS = 10.0;

  // Chain count, stream file and flop probes of the netlist under test
  `include "scan_probes.svh"

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
`ifdef SCAN_FLUSH_TOP
  hrs_top dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .apb_pclk        (clk),
    .apb_presetn     (1'b1),
    .apb_paddr       ('0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      ('0),
    .apb_pstrb       ('0),
    .apb_pprot       ('0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .apb_irq         (),
    .mac_rx_valid    ('0),
    .mac_rx_data     ('0),
    .mac_rx_sideband ('0),
    .mac_rx_credit   (),
    .mac_tx_valid    (),
    .mac_tx_data     (),
    .mac_tx_sideband (),
    .mac_tx_credit   ('0),
    .mac_link_fault  ('0),
    .mac_core_ready  (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (chain_in[SCAN_CHAINS-1:0]),
    .scan_out        (chain_out[SCAN_CHAINS-1:0]),
    .scan_apb_in     (chain_in[SCAN_CHAINS]),
    .scan_apb_out    (chain_out[SCAN_CHAINS])
  );
`else
  hrs_slice dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .mac_rx_valid       (1'b0),
    .mac_rx_data        ('0),
    .mac_rx_sideband    ('0),
    .mac_rx_credit      (),
    .mac_tx_valid       (),
    .mac_tx_data        (),
    .mac_tx_sideband    (),
    .mac_tx_credit      (1'b0),
    .mac_link_fault     (1'b0),
    .mac_core_ready     (),
    .xbar_tx_valid      (),
    .xbar_tx_drop       (),
    .xbar_tx_data       (),
    .xbar_rx_valid      (1'b0),
    .xbar_rx_drop       (1'b0),
    .xbar_rx_data       ('0),
    .alloc_count        (),
    .alloc_drain        (),
    .alloc_grant_valid  (1'b0),
    .alloc_grant_queue  ('0),
    .alloc_tx_credit    (),
    .ctl_tbl_valid      (1'b0),
    .ctl_tbl_op         ('0),
    .ctl_tbl_endpoint   ('0),
    .ctl_tbl_wdata      ('0),
    .ctl_slot_valid     ('0),
    .ctl_slot_endpoint  ('0),
    .ctl_slot_epoch     ('0),
    .ctl_sweep_start    (1'b0),
    .ctl_sweep_slot     (1'b0),
    .ctl_marker_place   ('0),
    .ctl_drain_slots    ('0),
    .ctl_tx_enable      (1'b0),
    .sts_ready          (),
    .sts_link_up        (),
    .sts_tbl_done       (),
    .sts_tbl_rdata      (),
    .sts_sweep_busy     (),
    .sts_marker_pending (),
    .sts_marker_full    (),
    .sts_rx_drop        (),
    .sts_stale_free     (),
    .sts_tx_drop        (),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (chain_in),
    .scan_out           (chain_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================
  logic [CHAINS-1:0] stream [SHIFTS];
  bit   [FLOPS-1:0]  was_one;
  bit   [FLOPS-1:0]  was_zero;
  bit   [FLOPS-1:0]  now_one;
  bit   [FLOPS-1:0]  now_zero;
  bit   [FLOPS-1:0]  rose;
  bit   [FLOPS-1:0]  fell;

  // Each shift's bit is driven after the falling edge and scan_out is read
  // 2 ns later, while every lock-up latch is open, so a latch adds no shift.
  initial begin
    $readmemb(STREAM_FILE, stream);
    chain_in = 'x;
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      #1;
      chain_in = stream[cycle];
      #2;
      $display("OUT %0d %b", cycle, chain_out);

      // Unknown bits count as neither value
      now_one  = flop_state;
      now_zero = ~flop_state;
      rose     = rose | (was_zero & now_one);
      fell     = fell | (was_one & now_zero);
      was_one  = now_one;
      was_zero = now_zero;

      if (cycle >= SNAPSHOT_FIRST && cycle < SNAPSHOT_FIRST + SNAPSHOTS)
        $display("STATE %0d %b", cycle, flop_state);
    end
    $display("ROSE %b", rose);
    $display("FELL %b", fell);
    $display("FLUSH END %0d", SHIFTS);
    $finish;
  end

endmodule
