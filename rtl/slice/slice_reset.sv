// ============================================================================
// slice_reset.sv : slice reset register and fan-out copies
// ============================================================================
module slice_reset #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] unit_rst_n
);

  logic pin_rst_n;
  logic root_rst_n;

  // Pin register, bypassed in test mode
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  assign root_rst_n = test_mode ? rst_n : pin_rst_n;

  // One copy per unit
  always_ff @(posedge clk) begin
    unit_rst_n <= {COPIES{root_rst_n}};
  end

endmodule
