// ============================================================================
// lockup_latch.sv : scan lock-up latch, open while clock is low
// ============================================================================
module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
