// ============================================================================
// fakeregfile_128x64.sv : behavioral model, 128x64 register file, 1R1W
// ============================================================================
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [128];

  // Read port, output held while idle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

  // Masked write port; a read of the same word at the same edge sees the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (wdata_in & wmask_in) | (words[waddr_in] & ~wmask_in);
    end
  end

endmodule
