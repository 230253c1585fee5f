// ============================================================================
// DLLx1_ASAP7_75t_R.sv : behavioral model, latch open while clock low
// ============================================================================
module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  logic state;

  always_latch begin
    if (!CLK) begin
      state = D;
    end
  end

  assign Q = state;

endmodule
