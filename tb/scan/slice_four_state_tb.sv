// ============================================================================
// slice_four_state_tb.sv : slice netlist outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module slice_four_state_tb;

  import hrs_pkg::*;

  localparam real PERIOD_NS    = 0.8889;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 400;
  localparam int  SHOWN        = 4;

  // ==========================================================================
  // Clock, reset and idle inputs
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic                           mac_rx_credit;
  logic                           mac_tx_valid;
  logic [DATA_W-1:0]              mac_tx_data;
  logic [SIDEBAND_W-1:0]          mac_tx_sideband;
  logic                           mac_core_ready;
  logic                           xbar_tx_valid;
  logic                           xbar_tx_drop;
  logic [XBAR_W-1:0]              xbar_tx_data;
  logic [REPORT_W*NUM_QUEUES-1:0] alloc_count;
  logic [NUM_QUEUES-1:0]          alloc_drain;
  logic [1:0]                     alloc_tx_credit;
  logic                           sts_ready;
  logic                           sts_link_up;
  logic                           sts_tbl_done;
  logic [ENTRY_W-1:0]             sts_tbl_rdata;
  logic                           sts_sweep_busy;
  logic [NUM_SLOTS-1:0]           sts_marker_pending;
  logic [NUM_SLOTS-1:0]           sts_marker_full;
  logic                           sts_rx_drop;
  logic                           sts_stale_free;
  logic                           sts_tx_drop;
  logic [SCAN_CHAINS-1:0]         scan_out;

  hrs_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .mac_rx_valid       (1'b0),
    .mac_rx_data        ('0),
    .mac_rx_sideband    ('0),
    .mac_rx_credit      (mac_rx_credit),
    .mac_tx_valid       (mac_tx_valid),
    .mac_tx_data        (mac_tx_data),
    .mac_tx_sideband    (mac_tx_sideband),
    .mac_tx_credit      (1'b0),
    .mac_link_fault     (1'b0),
    .mac_core_ready     (mac_core_ready),
    .xbar_tx_valid      (xbar_tx_valid),
    .xbar_tx_drop       (xbar_tx_drop),
    .xbar_tx_data       (xbar_tx_data),
    .xbar_rx_valid      (1'b0),
    .xbar_rx_drop       (1'b0),
    .xbar_rx_data       ('0),
    .alloc_count        (alloc_count),
    .alloc_drain        (alloc_drain),
    .alloc_grant_valid  (1'b0),
    .alloc_grant_queue  ('0),
    .alloc_tx_credit    (alloc_tx_credit),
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
    .sts_ready          (sts_ready),
    .sts_link_up        (sts_link_up),
    .sts_tbl_done       (sts_tbl_done),
    .sts_tbl_rdata      (sts_tbl_rdata),
    .sts_sweep_busy     (sts_sweep_busy),
    .sts_marker_pending (sts_marker_pending),
    .sts_marker_full    (sts_marker_full),
    .sts_rx_drop        (sts_rx_drop),
    .sts_stale_free     (sts_stale_free),
    .sts_tx_drop        (sts_tx_drop),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // A control output must be known in every cycle after the reset release.
  // A payload may be unknown while its valid is low. scan_out carries the
  // last flop of each chain, and data registers have no reset, so it is not
  // checked in functional mode.
  string ports [$];
  string rules [string];
  int    unknown_cycles [string];
  int    first_unknown [string];
  int    cycle;
  int    ready_cycle = -1;
  bit    at_start;
  int    start_unknown;

  function automatic void note(string port, string rule, bit unknown, string value);
    if (at_start) begin
      start_unknown += unknown;
      return;
    end
    if (!rules.exists(port)) begin
      ports.push_back(port);
      rules[port]          = rule;
      unknown_cycles[port] = 0;
      first_unknown[port]  = -1;
    end
    if (!unknown)
      return;
    if (unknown_cycles[port] < SHOWN)
      $display("UNKNOWN cycle %0d %s = %s", cycle, port, value);
    if (first_unknown[port] < 0)
      first_unknown[port] = cycle;
    unknown_cycles[port]++;
  endfunction

  function automatic string column(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  `define CONTROL(port) note(`"port`", "control", $isunknown(port), $sformatf("%b", port))
  `define PAYLOAD(port, valid) note(`"port`", `"while valid`", (valid) === 1'b1 && $isunknown(port), $sformatf("%h", port))

  task automatic check_outputs();
    `CONTROL(mac_rx_credit);
    `CONTROL(mac_tx_valid);
    `PAYLOAD(mac_tx_data, mac_tx_valid);
    `PAYLOAD(mac_tx_sideband, mac_tx_valid);
    `CONTROL(mac_core_ready);
    `CONTROL(xbar_tx_valid);
    `PAYLOAD(xbar_tx_drop, xbar_tx_valid);
    `PAYLOAD(xbar_tx_data, xbar_tx_valid);
    `CONTROL(alloc_count);
    `CONTROL(alloc_drain);
    `CONTROL(alloc_tx_credit);
    `CONTROL(sts_ready);
    `CONTROL(sts_link_up);
    `CONTROL(sts_tbl_done);
    `CONTROL(sts_tbl_rdata);
    `CONTROL(sts_sweep_busy);
    `CONTROL(sts_marker_pending);
    `CONTROL(sts_marker_full);
    `CONTROL(sts_rx_drop);
    `CONTROL(sts_stale_free);
    `CONTROL(sts_tx_drop);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int failed;

    // Outputs of registers not yet reset must read unknown, or the run did
    // not start from X and proves nothing.
    rst_n = 1'b0;
    @(negedge clk);
    at_start = 1'b1;
    check_outputs();
    at_start = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
      if (ready_cycle < 0 && mac_core_ready === 1'b1)
        ready_cycle = cycle;
    end

    $display("%s %s %8s %8s", column("output", 20), column("rule", 24), "unknown", "first");
    failed = 0;
    foreach (ports[i]) begin
      $display("%s %s %8d %8s", column(ports[i], 20), column(rules[ports[i]], 24), unknown_cycles[ports[i]],
               first_unknown[ports[i]] < 0 ? "-" : $sformatf("%0d", first_unknown[ports[i]]));
      if (unknown_cycles[ports[i]] != 0)
        failed++;
    end
    $display("%0d outputs unknown in the first cycle of reset", start_unknown);
    $display("mac_core_ready rose %0d cycles after the reset release", ready_cycle);

    if (start_unknown == 0)
      $display("FOUR-STATE FAIL hrs_slice: no output unknown before reset, so the run did not start from X");
    else if (failed != 0)
      $display("FOUR-STATE FAIL hrs_slice: %0d of %0d outputs unknown after the reset release", failed, ports.size());
    else if (ready_cycle < 0)
      $display("FOUR-STATE FAIL hrs_slice: mac_core_ready still low %0d cycles after the reset release", RUN_CYCLES);
    else
      $display("FOUR-STATE PASS hrs_slice: %0d outputs known in the %0d cycles after the reset release",
               ports.size(), RUN_CYCLES);
    $finish;
  end

endmodule
