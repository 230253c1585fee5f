// ============================================================================
// hrs_tb_drop_check.sv : egress drop bit against the stale check
// ============================================================================
module hrs_tb_drop_check
  import hrs_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  rx_valid,
  input logic                  rx_drop,
  input logic                  tx_enable,
  input logic                  stale,
  input logic                  link_fault,
  input logic [ENDPOINT_W-1:0] rx_endpoint,
  input logic [EPOCH_W-1:0]    rx_epoch,
  input logic [NUM_SLOTS-1:0]  slot_valid,
  input logic [ENDPOINT_W-1:0] slot_endpoint [NUM_SLOTS],
  input logic [EPOCH_W-1:0]    slot_epoch    [NUM_SLOTS]
);

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic string slots();
    string text;
    text = "";
    for (int s = 0; s < NUM_SLOTS; s++)
      text = {text, slot_valid[s] ? $sformatf(" %0d:%0d/%0d", s, slot_endpoint[s], slot_epoch[s])
                                  : $sformatf(" %0d:-", s)};
    return text;
  endfunction

  // While the output is enabled the drop bit also decides the credit
  // return, so only the stale check makes it redundant. With the output
  // disabled the flit is discarded without a credit either way.
  always_ff @(posedge clk)
    if (rst_n)
      drop_bit_on_stale_flit: assert (!(rx_valid && rx_drop && tx_enable) || stale)
        else $error("cycle %0d, %m: flit for endpoint %0d at epoch %0d has the drop bit but is not stale (link fault %b, slots%s)",
                    cycle, rx_endpoint, rx_epoch, link_fault, slots());

endmodule

// The sign-off bench may not reach inside the design, so design.json leaves
// this file out and only the simulator's runs of make bench-sim bind it.
bind egress hrs_tb_drop_check u_drop_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .rx_valid      (rx_valid),
  .rx_drop       (rx_drop),
  .tx_enable     (tx_enable),
  .stale         (stale),
  .link_fault    (link_fault),
  .rx_endpoint   (rx_endpoint),
  .rx_epoch      (rx_epoch),
  .slot_valid    (slot_valid),
  .slot_endpoint (slot_endpoint),
  .slot_epoch    (slot_epoch)
);
