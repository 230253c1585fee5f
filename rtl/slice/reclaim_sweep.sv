// ============================================================================
// reclaim_sweep.sv : stale cell marks against the recovery slots
// ============================================================================
module reclaim_sweep
  import hrs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Sweep control and recovery slots
  input  logic                             ctl_sweep_start,
  input  logic                             ctl_sweep_slot,
  input  logic [NUM_SLOTS-1:0]             ctl_slot_valid,
  input  logic [NUM_SLOTS*ENDPOINT_W-1:0]  ctl_slot_endpoint,
  input  logic [NUM_SLOTS*EPOCH_W-1:0]     ctl_slot_epoch,
  output logic                             sts_sweep_busy,

  // Descriptor read ports, shared with dequeue
  output logic                             sweep_read,
  output logic [6:0]                       sweep_word,
  input  logic [2*64-1:0]                  desc_read_data,

  // Descriptor write port, for the same-edge bypass
  input  logic [1:0]                       desc_write,
  input  logic [6:0]                       desc_write_address,
  input  logic [SIDEBAND_W-1:0]            desc_write_sideband,

  // Cell and queue state
  input  logic [NUM_CELLS-1:0]             free_map,
  input  logic [NUM_QUEUES-1:0]            queue_busy,
  input  logic [NUM_QUEUES*CELL_W-1:0]     queue_tail,
  input  logic [NUM_QUEUES*SIDEBAND_W-1:0] queue_tail_sideband,

  // Mark clear on allocation, mark lookup at dequeue
  input  logic                             alloc_valid,
  input  logic [CELL_W-1:0]                alloc_cell,
  input  logic [CELL_W-1:0]                lookup_cell,
  output logic                             lookup_marked
);

  localparam int DESC_SB_LO = 8;

  // ==========================================================================
  // Slot registers
  // ==========================================================================
  logic [NUM_SLOTS-1:0]  slot_valid;
  logic [ENDPOINT_W-1:0] slot_endpoint [NUM_SLOTS];
  logic [EPOCH_W-1:0]    slot_epoch    [NUM_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= ctl_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_endpoint[s] <= ctl_slot_endpoint[s*ENDPOINT_W +: ENDPOINT_W];
      slot_epoch[s]    <= ctl_slot_epoch[s*EPOCH_W +: EPOCH_W];
    end
  end

  // ==========================================================================
  // Word counter and read slots
  // ==========================================================================
  // The start pulse is registered at the pin like the slot pulse, so busy
  // rises two edges after the pulse. The top's first slot pulse follows the
  // start by four cycles, so every read keeps its cycle.
  logic       start;
  logic       slot;
  logic       check_valid;
  logic [6:0] check_word;
  logic       finish;

  assign sweep_read = slot & sts_sweep_busy;
  assign finish     = check_valid & (check_word == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start          <= 1'b0;
      slot           <= 1'b0;
      check_valid    <= 1'b0;
      sts_sweep_busy <= 1'b0;
      sweep_word     <= '0;
    end else begin
      start          <= ctl_sweep_start;
      slot           <= ctl_sweep_slot;
      check_valid    <= sweep_read & ~start;
      sts_sweep_busy <= start | (sts_sweep_busy & ~finish);
      if (start) begin
        sweep_word <= '0;
      end else if (sweep_read) begin
        sweep_word <= sweep_word + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_word <= sweep_word;
  end

  // ==========================================================================
  // Descriptor written at the read edge
  // ==========================================================================
  logic [1:0]            bypass_valid;
  logic [6:0]            bypass_word;
  logic [SIDEBAND_W-1:0] bypass_sideband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= '0;
    end else begin
      bypass_valid <= desc_write;
    end
  end

  always_ff @(posedge clk) begin
    bypass_word     <= desc_write_address;
    bypass_sideband <= desc_write_sideband;
  end

  // ==========================================================================
  // Stale check of both cells of the word
  // ==========================================================================
  // A tail holds its descriptor in the queue flops, and a descriptor written
  // at the read edge is missing from the word read, so both take precedence.
  logic [1:0]            stale;
  logic [CELL_W-1:0]     check_cell [2];
  logic [SIDEBAND_W-1:0] check_sb   [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic                  is_tail;
      logic [SIDEBAND_W-1:0] tail_sb;
      logic                  hit;
      check_cell[m] = {1'(m), check_word};
      is_tail       = 1'b0;
      tail_sb       = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (queue_busy[q] & (queue_tail[q*CELL_W +: CELL_W] == check_cell[m])) begin
          is_tail = 1'b1;
          tail_sb = queue_tail_sideband[q*SIDEBAND_W +: SIDEBAND_W];
        end
      end
      if (is_tail) begin
        check_sb[m] = tail_sb;
      end else if (bypass_valid[m] & (bypass_word == check_word)) begin
        check_sb[m] = bypass_sideband;
      end else begin
        check_sb[m] = desc_read_data[m*64 + DESC_SB_LO +: SIDEBAND_W];
      end
      hit = 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        hit = hit | (slot_valid[s]
                   & (check_sb[m][SB_ENDPOINT_LO +: ENDPOINT_W] == slot_endpoint[s])
                   & (check_sb[m][SB_EPOCH_LO +: EPOCH_W] != slot_epoch[s]));
      end
      stale[m] = check_valid & ~free_map[check_cell[m]] & hit;
    end
  end

  // ==========================================================================
  // Marks
  // ==========================================================================
  // The clear of an allocated cell is applied one edge late, off the path
  // from the lowest-free-cell search. The cell cannot be dequeued that soon,
  // and a sweep set at the same edge still wins as before.
  logic                 clear_valid;
  logic [CELL_W-1:0]    clear_cell;
  logic [NUM_CELLS-1:0] mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_cell <= alloc_cell;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CELLS; c++) begin
      if (!rst_n) begin
        mark[c] <= 1'b0;
      end else if (stale[c / SWEEP_WORDS] & (check_word == 7'(c % SWEEP_WORDS))) begin
        mark[c] <= 1'b1;
      end else if (clear_valid & (clear_cell == CELL_W'(c))) begin
        mark[c] <= 1'b0;
      end
    end
  end

  assign lookup_marked = mark[lookup_cell];

endmodule
