// ============================================================================
// drop_counters.sv : per-port drop and stale-free event counters
// ============================================================================
module drop_counters
  import hrs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [NUM_PORTS-1:0]    rx_drop,
  input  logic [NUM_PORTS-1:0]    stale_free,
  input  logic [NUM_PORTS-1:0]    tx_drop,

  output logic [NUM_PORTS*16-1:0] rx_drop_count,
  output logic [NUM_PORTS*16-1:0] stale_free_count,
  output logic [NUM_PORTS*16-1:0] tx_drop_count
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Counts wrap at 16 bits
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rx_drop_count    <= '0;
      stale_free_count <= '0;
      tx_drop_count    <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (rx_drop[p]) begin
          rx_drop_count[p*16 +: 16] <= rx_drop_count[p*16 +: 16] + 16'd1;
        end
        if (stale_free[p]) begin
          stale_free_count[p*16 +: 16] <= stale_free_count[p*16 +: 16] + 16'd1;
        end
        if (tx_drop[p]) begin
          tx_drop_count[p*16 +: 16] <= tx_drop_count[p*16 +: 16] + 16'd1;
        end
      end
    end
  end

endmodule
