// ============================================================================
// ingress.sv : MAC receive, holding buffer, lookup stage and credits
// ============================================================================
module ingress
  import hrs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_rst_n,
  input  logic                  scan_en,

  // MAC receive
  input  logic                  mac_rx_valid,
  input  logic [DATA_W-1:0]     mac_rx_data,
  input  logic [SIDEBAND_W-1:0] mac_rx_sideband,
  output logic                  mac_rx_credit,
  output logic                  mac_core_ready,

  // Routing table
  input  logic                  table_ready,
  input  logic                  port_busy,
  input  logic                  op_pending,
  output logic                  lookup_valid,
  output logic [ENDPOINT_W-1:0] lookup_endpoint,
  output logic                  hold_empty,
  input  logic [ENTRY_W-1:0]    lookup_entry,

  // Free cells outside the bank with the most
  input  logic [CELL_W:0]       free_outside,

  // Enqueue in the write cycle
  output logic                  enq_valid,
  output logic [QUEUE_W-1:0]    enq_queue,
  output logic [SIDEBAND_W-1:0] enq_sideband,
  output logic [DATA_W-1:0]     enq_data,

  // Status
  output logic                  sts_rx_drop
);

  localparam int FLIT_W   = DATA_W + SB_EPOCH_LO;
  localparam int CREDIT_W = $clog2(RX_CREDITS + 1);
  localparam int COMMIT_W = CREDIT_W + 1;

  // ==========================================================================
  // Receive register
  // ==========================================================================
  // Both registers load straight from the pins. The data register runs on
  // the free clock because a gate enable from mac_rx_valid would not meet
  // the input budget.
  logic [CREDIT_W-1:0] outstanding;
  logic                rx_valid;
  logic [FLIT_W-1:0]   rx_flit;
  logic                credit_held;
  logic                arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= mac_rx_valid;
    end
  end

  // The MAC's epoch field is replaced at the stamp, so it is not stored
  always_ff @(posedge clk) begin
    rx_flit <= {mac_rx_sideband[SB_EPOCH_LO-1:0], mac_rx_data};
  end

  // Outstanding counts the arrival one cycle late, so it still holds the
  // credit issued at the edge that sampled the flit. Less that credit, it
  // is the count the flit met at the pin, and a flit that met none is
  // ignored.
  assign credit_held = (outstanding != CREDIT_W'(mac_rx_credit));
  assign arrive      = rx_valid & credit_held;

  // ==========================================================================
  // Holding buffer, two entries, bypassed when empty
  // ==========================================================================
  logic [1:0]        hold_count;
  logic [FLIT_W-1:0] hold_first;
  logic [FLIT_W-1:0] hold_second;
  logic              source_valid;
  logic [FLIT_W-1:0] source_flit;
  logic              pop;
  logic              push;
  logic              first_load;
  logic              first_from_second;
  logic              second_load;
  logic              first_clk;
  logic              second_clk;

  assign hold_empty   = (hold_count == 2'd0);
  assign source_valid = arrive | ~hold_empty;
  assign source_flit  = hold_empty ? rx_flit : hold_first;

  assign lookup_valid    = source_valid & ~port_busy;
  assign lookup_endpoint = source_flit[DATA_W+SB_ENDPOINT_LO +: ENDPOINT_W];

  assign pop  = lookup_valid & ~hold_empty;
  assign push = arrive & (~hold_empty | port_busy);

  assign first_from_second = pop & (hold_count == 2'd2);
  assign first_load        = first_from_second | (push & (hold_empty | (pop & (hold_count == 2'd1))));
  assign second_load       = push & (((hold_count == 2'd1) & ~pop) | ((hold_count == 2'd2) & pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count + {1'b0, push} - {1'b0, pop};
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    hold_first <= first_from_second ? hold_second : rx_flit;
  end

  always_ff @(posedge second_clk) begin
    hold_second <= rx_flit;
  end

  // ==========================================================================
  // Lookup stage
  // ==========================================================================
  logic                  look_valid;
  logic [FLIT_W-1:0]     look_flit;
  logic                  look_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= lookup_valid;
    end
  end

  clock_gate u_look_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_flit <= source_flit;
  end

  // ==========================================================================
  // Entry check, epoch stamp and queue choice
  // ==========================================================================
  logic [SB_EPOCH_LO-1:0] look_sideband;
  logic [TC_W-1:0]       look_tc;
  logic [TC_W-1:0]       class_index;
  logic [PORT_W-1:0]     entry_port;
  logic                  accept;

  assign look_sideband = look_flit[DATA_W +: SB_EPOCH_LO];
  assign look_tc       = look_sideband[SB_TC_LO +: TC_W];
  assign class_index   = (int'(look_tc) >= NUM_TC) ? TC_W'(NUM_TC - 1) : look_tc;
  assign entry_port    = lookup_entry[ENTRY_PORT_HI:ENTRY_PORT_LO];

  assign accept = look_valid & lookup_entry[ENTRY_VALID] & lookup_entry[ENTRY_ADMITTED];

  assign enq_valid    = accept;
  assign enq_queue    = QUEUE_W'(entry_port * NUM_TC) + QUEUE_W'(class_index);
  assign enq_sideband = {lookup_entry[ENTRY_EPOCH_HI:ENTRY_EPOCH_LO], look_sideband};
  assign enq_data     = look_flit[DATA_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_rx_drop <= 1'b0;
    end else begin
      sts_rx_drop <= look_valid & ~accept;
    end
  end

  // ==========================================================================
  // Receive credits
  // ==========================================================================
  // Committed counts credits at the MAC and flits not yet written or
  // dropped. A credit needs committed + 1 <= free_outside. That margin is
  // registered a cycle early from the free counts, with the place of a flit
  // dropped in that cycle given back. It is never optimistic: a write lowers
  // free_outside by at most one and also retires its flit from committed,
  // a free only raises it, and the one term it cannot see, the credit
  // issued at the same edge, is taken off here through mac_rx_credit.
  logic [COMMIT_W-1:0] committed;
  logic [CELL_W:0]     margin;
  logic                margin_ok;
  logic                below_limit;
  logic                issue;

  assign margin_ok   = (margin > (CELL_W+1)'(mac_rx_credit));
  assign below_limit = (outstanding < CREDIT_W'(RX_CREDITS)) | (arrive & (outstanding == CREDIT_W'(RX_CREDITS)));

  assign issue = mac_core_ready
               & ~(op_pending & ~hold_empty)
               & below_limit
               & margin_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_core_ready <= 1'b0;
      mac_rx_credit  <= 1'b0;
      outstanding    <= '0;
      committed      <= '0;
      margin         <= '0;
    end else begin
      mac_core_ready <= table_ready;
      mac_rx_credit  <= issue;
      outstanding    <= outstanding + CREDIT_W'(issue) - CREDIT_W'(arrive);
      committed      <= committed + COMMIT_W'(issue) - COMMIT_W'(look_valid);
      margin         <= free_outside - (CELL_W+1)'(committed) + (CELL_W+1)'(look_valid & !accept);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      flit_holds_credit: assert (!rx_valid || credit_held);
      hold_never_overflows: assert (!(push & ~pop & (hold_count == 2'd2)));
    end
  end

endmodule
