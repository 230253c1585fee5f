// ============================================================================
// hrs_tb_mac.sv : MAC model with credit loops in both directions
// ============================================================================
`timescale 1ns/1ps

module hrs_tb_mac
  import hrs_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   check_enable,
  input  int                     drain_interval,
  input  int                     credit_delay,

  // Flit offered by the testbench
  input  logic                   offer_valid,
  input  logic [DATA_W-1:0]      offer_data,
  input  logic [SIDEBAND_W-1:0]  offer_sideband,
  output logic                   offer_ready,

  // Receive pins of the core
  output logic                   rx_valid,
  output logic [DATA_W-1:0]      rx_data,
  output logic [SIDEBAND_W-1:0]  rx_sideband,
  input  logic                   rx_credit,

  // Transmit pins of the core
  input  logic                   tx_valid,
  input  logic [DATA_W-1:0]      tx_data,
  input  logic [SIDEBAND_W-1:0]  tx_sideband,
  output logic                   tx_credit,

  input  logic                   link_fault,
  input  logic                   core_ready,

  // State for the testbench
  output int                     rx_credits,
  output int                     tx_fill,
  output int                     errors
);

  // The output is UP again at the tenth edge after the MAC sees the fault
  // fall: two flops to sts_link_up and eight cycles of FLUSH.
  localparam int TX_QUIET = 11;

  int     drain_phase;
  longint now;
  longint due[$];
  int     quiet;

  initial begin
    rx_valid    = 0;
    rx_data     = '0;
    rx_sideband = '0;
    tx_credit   = 0;
    rx_credits  = 0;
    tx_fill     = 0;
    errors      = 0;
    drain_phase = 0;
    now         = 0;
    quiet       = 0;
  end

  always @(posedge clk)
    now <= now + 1;

  assign offer_ready = core_ready && rx_credits > 0;

  // ------------------------------------------------------------------------
  // Receive side: send only on a credit, drop credits while the core is not
  // ready
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    int credits;
    if (!core_ready || !check_enable) begin
      rx_credits <= 0;
      rx_valid   <= 0;
    end else begin
      credits = rx_credits + int'(rx_credit);
      if (offer_valid && offer_ready) begin
        rx_valid    <= 1;
        rx_data     <= offer_data;
        rx_sideband <= offer_sideband;
        credits--;
      end else begin
        rx_valid <= 0;
      end
      if (credits + int'(offer_valid && offer_ready) > RX_CREDITS) begin
        errors <= errors + 1;
        $display("ERROR mac %0d: receive credits exceed %0d", PORT, RX_CREDITS);
      end
      rx_credits <= credits;
    end
  end

  // ------------------------------------------------------------------------
  // Transmit side: 16-entry buffer drained every drain_interval cycles, one
  // credit back per drained flit, flushed while the link is down or the
  // core is not ready. A credit_delay of 2 or more frees each entry so that
  // the slice samples its credit that many edges after the MAC took the
  // flit, whatever drain_interval says.
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    int fill;
    int faults;
    faults = 0;
    if (!core_ready || !check_enable)
      quiet <= 0;
    else if (link_fault)
      quiet <= TX_QUIET;
    else if (quiet > 0)
      quiet <= quiet - 1;

    if (!core_ready || link_fault || !check_enable) begin
      tx_fill     <= 0;
      tx_credit   <= 0;
      drain_phase <= 0;
      due.delete();
    end else begin
      fill = tx_fill;
      tx_credit <= 0;
      if (credit_delay > 0) begin
        // Entries taken before the delay was set are timed from now
        while (due.size() < fill)
          due.push_back(now + credit_delay - 1);
        if (due.size() > 0 && due[0] <= now) begin
          void'(due.pop_front());
          fill--;
          tx_credit <= 1;
        end
      end else begin
        due.delete();
        if (fill > 0) begin
          if (drain_phase + 1 >= drain_interval) begin
            fill--;
            tx_credit   <= 1;
            drain_phase <= 0;
          end else begin
            drain_phase <= drain_phase + 1;
          end
        end
      end
      if (tx_valid) begin
        // A flit into a full buffer had no credit, whatever drains at this edge.
        if (tx_fill >= TX_CREDITS) begin
          faults++;
          $display("ERROR mac %0d: transmit buffer overflow", PORT);
        end else begin
          fill++;
          if (credit_delay > 0)
            due.push_back(now + credit_delay - 1);
        end
      end
      tx_fill <= fill;
    end

    // Nothing may arrive from the registered fault until the output is UP
    if (core_ready && check_enable && tx_valid && quiet > 0) begin
      faults++;
      $display("ERROR mac %0d cycle %0d: flit taken at edge %0d after the link fault was last seen high, before the output is UP again",
               PORT, now, TX_QUIET - quiet + 1);
    end
    if (faults > 0)
      errors <= errors + faults;
  end

endmodule
