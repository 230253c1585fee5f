// ============================================================================
// hrs_tb_apb.sv : APB4 requester for the register tests
// ============================================================================
`timescale 1ns/1ps

module hrs_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // A transfer that waits longer than this many pclk cycles is a hang.
  localparam int WAIT_LIMIT = 400;

  int       accesses;
  int       hangs;
  bit [3:0] strobe;

  initial begin
    paddr    = '0;
    psel     = 0;
    penable  = 0;
    pwrite   = 0;
    pwdata   = '0;
    pstrb    = '0;
    pprot    = '0;
    accesses = 0;
    hangs    = 0;
    strobe   = 4'hf;
  end

  // One transfer. It begins at the next pclk edge, so a caller that waits
  // for an edge itself starts the setup phase one cycle later. A transfer
  // cut by apb_presetn returns with aborted set.
  task automatic access(input  bit        write,
                        input  bit [11:0] addr,
                        input  bit [31:0] wdata,
                        output bit [31:0] rdata,
                        output bit        error,
                        output bit        aborted);
    int waited;
    rdata   = '0;
    error   = 0;
    aborted = 0;
    waited  = 0;

    // Setup phase
    psel    <= 1;
    penable <= 0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= write ? wdata : $urandom;
    pstrb   <= write ? strobe : 4'h0;
    pprot   <= 3'b000;
    @(posedge pclk);
    penable <= 1;

    // Access phase
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        hangs++;
        aborted = 1;
        $display("ERROR apb: no PREADY for %0d cycles at address %h", WAIT_LIMIT, addr);
        break;
      end
    end

    psel    <= 0;
    penable <= 0;
    pwrite  <= 0;
    accesses++;
  endtask

endmodule
