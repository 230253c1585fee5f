// ============================================================================
// xbar.sv : 8x8 crossbar of 272-bit ports, AND-OR muxes
// ============================================================================
module xbar
  import hrs_pkg::*;
(
  // Output o takes source s when select[o*NUM_PORTS + s] is set
  input  logic [NUM_PORTS*NUM_PORTS-1:0] select,

  input  logic [NUM_PORTS-1:0]           tx_valid,
  input  logic [NUM_PORTS-1:0]           tx_drop,
  input  logic [NUM_PORTS*XBAR_W-1:0]    tx_data,

  output logic [NUM_PORTS-1:0]           rx_valid,
  output logic [NUM_PORTS-1:0]           rx_drop,
  output logic [NUM_PORTS*XBAR_W-1:0]    rx_data
);

  always_comb begin
    rx_valid = '0;
    rx_drop  = '0;
    rx_data  = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        rx_valid[o]                 = rx_valid[o] | (select[o*NUM_PORTS+s] & tx_valid[s]);
        rx_drop[o]                  = rx_drop[o] | (select[o*NUM_PORTS+s] & tx_drop[s]);
        rx_data[o*XBAR_W +: XBAR_W] = rx_data[o*XBAR_W +: XBAR_W] | (tx_data[s*XBAR_W +: XBAR_W] & {XBAR_W{select[o*NUM_PORTS+s]}});
      end
    end
  end

endmodule
