// ============================================================================
// apb_slave.sv : APB4 slave and request side of the core crossing
// ============================================================================
module apb_slave (
  input  logic        apb_pclk,
  input  logic        rst_n,

  // APB4
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Request to the core, held while req is high
  output logic        req,
  output logic [11:0] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,

  // Answer from the core, stable while core_ack is high
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err,
  input  logic        core_ready,
  input  logic        irq_line
);

  typedef enum logic [1:0] {
    APB_IDLE = 2'd0,
    APB_WAIT = 2'd1,
    APB_DONE = 2'd2
  } apb_state_t;

  apb_state_t state;
  logic       rst_n_q;
  logic       ack_sync;
  logic       ready_sync;
  logic [1:0] settle;
  logic       settled;
  logic       start;

  // Reset copy
  // Every flop here takes this registered copy, so that no synchronizer
  // stage is cleared straight from the pin when test mode bypasses the
  // reset synchronizer.
  always_ff @(posedge apb_pclk) begin
    rst_n_q <= rst_n;
  end

  // Synchronizers
  // The acknowledge reads as high out of reset, so that a request never
  // starts before an acknowledge left over from an earlier access is low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (apb_pclk),
    .rst_n (rst_n_q),
    .d     (core_ack),
    .q     (ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync_ready (
    .clk   (apb_pclk),
    .rst_n (rst_n_q),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync_irq (
    .clk   (apb_pclk),
    .rst_n (rst_n_q),
    .d     (irq_line),
    .q     (apb_irq)
  );

  // Settle after reset
  // The synchronizers hold their reset values for two cycles after an APB
  // reset ends, so the core's state is not judged before they have sampled
  // it. An access in those cycles waits instead of failing.
  assign settled = settle == 2'd2;

  always_ff @(posedge apb_pclk) begin
    if (!rst_n_q) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign start = state == APB_IDLE && apb_psel && apb_penable && settled && ready_sync && !ack_sync;

  // Transfer control
  always_ff @(posedge apb_pclk) begin
    if (!rst_n_q) begin
      state       <= APB_IDLE;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (state)
        APB_IDLE: begin
          if (apb_psel && apb_penable && settled && !ready_sync) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= APB_DONE;
          end else if (start) begin
            req   <= 1'b1;
            state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (!ready_sync) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= APB_DONE;
          end else if (ack_sync) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= core_err;
            apb_prdata  <= core_rdata;
            state       <= APB_DONE;
          end
        end
        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= APB_IDLE;
        end
      endcase
    end
  end

  // Held request
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      hold_addr  <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

endmodule
