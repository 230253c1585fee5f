// ============================================================================
// dequeue.sv : grant register, pointer chase and crossbar transmit
// ============================================================================
module dequeue
  import hrs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            check_rst_n,
  input  logic                            scan_en,

  // Grant from the allocator
  input  logic                            alloc_grant_valid,
  input  logic [QUEUE_W-1:0]              alloc_grant_queue,

  // Queue state
  output logic                            read_valid,
  output logic [QUEUE_W-1:0]              read_queue,
  input  logic [CELL_W-1:0]               read_head,
  input  logic                            read_is_tail,
  input  logic [NUM_SLOTS+SIDEBAND_W-1:0] read_tail_descriptor,
  output logic                            update_valid,
  output logic [QUEUE_W-1:0]              update_queue,
  output logic [CELL_W-1:0]               update_head,
  output logic [NUM_SLOTS-1:0]            update_markers,

  // Enqueue of the same cycle
  input  logic                            enq_valid,
  input  logic [QUEUE_W-1:0]              enq_queue,
  input  logic [CELL_W-1:0]               enq_cell,

  // Sweep share of the descriptor read ports
  input  logic                            sweep_read,
  input  logic [6:0]                      sweep_word,

  // Descriptor read ports
  output logic [1:0]                      desc_read,
  output logic [6:0]                      desc_read_address,
  input  logic [2*64-1:0]                 desc_read_data,

  // Cell read and free
  output logic [CELL_W-1:0]               read_cell,
  input  logic [DATA_W-1:0]               read_data,
  output logic                            free_valid,
  output logic [CELL_W-1:0]               free_cell,
  input  logic                            free_marked,

  // Crossbar transmit
  output logic                            xbar_tx_valid,
  output logic                            xbar_tx_drop,
  output logic [XBAR_W-1:0]               xbar_tx_data,
  output logic                            sts_stale_free
);

  localparam int DESC_SB_LO     = 8;
  localparam int DESC_MARKER_LO = 24;
  localparam int DESC_USED_W    = DESC_MARKER_LO + NUM_SLOTS;

  // ==========================================================================
  // Grant register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= alloc_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_queue <= alloc_grant_queue;
  end

  // ==========================================================================
  // Read stage registers
  // ==========================================================================
  logic                            last_valid;
  logic [QUEUE_W-1:0]              last_queue;
  logic [CELL_W-1:0]               last_cell;
  logic                            last_was_tail;
  logic [CELL_W-1:0]               last_enq_cell;
  logic [NUM_SLOTS+SIDEBAND_W-1:0] last_tail_descriptor;

  // ==========================================================================
  // Pointer chase
  // ==========================================================================
  // Critical path: descriptor memory out, tail select, next-address mux,
  // memory address. Keep every other function off it.
  logic                   chase;
  logic [DESC_USED_W-1:0] memory_descriptor;
  logic [CELL_W-1:0]      chase_next;
  logic [CELL_W-1:0]      early_cell;

  assign chase      = read_valid & last_valid & (read_queue == last_queue);
  assign early_cell = sweep_read ? {1'b0, sweep_word} : read_head;

  assign memory_descriptor = last_cell[CELL_W-1] ? desc_read_data[64 +: DESC_USED_W]
                                                : desc_read_data[0 +: DESC_USED_W];
  assign chase_next        = last_was_tail ? last_enq_cell : memory_descriptor[CELL_W-1:0];
  assign read_cell         = chase ? chase_next : early_cell;

  assign desc_read[0]      = sweep_read | (read_valid & ~read_cell[CELL_W-1]);
  assign desc_read[1]      = sweep_read | (read_valid & read_cell[CELL_W-1]);
  assign desc_read_address = read_cell[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= read_valid;
    end
  end

  // A tail read takes its next cell from the enqueue of the same cycle
  always_ff @(posedge clk) begin
    if (read_valid) begin
      last_queue           <= read_queue;
      last_cell            <= read_cell;
      last_was_tail        <= read_is_tail;
      last_enq_cell        <= enq_cell;
      last_tail_descriptor <= read_tail_descriptor;
    end
  end

  // ==========================================================================
  // Descriptor of the cell read
  // ==========================================================================
  logic [SIDEBAND_W-1:0] last_sideband;
  logic [NUM_SLOTS-1:0]  last_markers;

  always_comb begin
    if (last_was_tail) begin
      last_sideband = last_tail_descriptor[SIDEBAND_W-1:0];
      last_markers  = last_tail_descriptor[SIDEBAND_W +: NUM_SLOTS];
    end else begin
      last_sideband = memory_descriptor[DESC_SB_LO +: SIDEBAND_W];
      last_markers  = memory_descriptor[DESC_MARKER_LO +: NUM_SLOTS];
    end
  end

  assign update_valid   = last_valid;
  assign update_queue   = last_queue;
  assign update_head    = chase_next;
  assign update_markers = last_markers;

  assign free_valid = last_valid;
  assign free_cell  = last_cell;

  // ==========================================================================
  // Crossbar transmit register
  // ==========================================================================
  logic xbar_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_tx_valid  <= 1'b0;
      xbar_tx_drop   <= 1'b0;
      sts_stale_free <= 1'b0;
    end else begin
      xbar_tx_valid  <= last_valid;
      xbar_tx_drop   <= last_valid & free_marked;
      sts_stale_free <= last_valid & free_marked;
    end
  end

  clock_gate u_xbar_gate (
    .clk         (clk),
    .enable      (last_valid),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  always_ff @(posedge xbar_clk) begin
    xbar_tx_data <= {last_sideband, read_data};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic last_enq_hit;

  always_ff @(posedge clk) begin
    last_enq_hit <= enq_valid & (enq_queue == read_queue);
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      no_grant_in_sweep_slot: assert (!(read_valid & sweep_read));
      tail_chase_has_next: assert (!((chase & last_was_tail)) || (last_enq_hit));
    end
  end

endmodule
