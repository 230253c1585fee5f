// ============================================================================
// voq.sv : virtual output queues, linked through the descriptor memories
// ============================================================================
module voq
  import hrs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             check_rst_n,

  // Enqueue in the write cycle
  input  logic                             enq_valid,
  input  logic [QUEUE_W-1:0]               enq_queue,
  input  logic [SIDEBAND_W-1:0]            enq_sideband,
  input  logic [CELL_W-1:0]                enq_cell,

  // Read cycle
  input  logic                             read_valid,
  input  logic [QUEUE_W-1:0]               read_queue,
  output logic [CELL_W-1:0]                read_head,
  output logic                             read_is_tail,
  output logic [NUM_SLOTS+SIDEBAND_W-1:0]  read_tail_descriptor,

  // Cycle after the read
  input  logic                             update_valid,
  input  logic [QUEUE_W-1:0]               update_queue,
  input  logic [CELL_W-1:0]                update_head,
  input  logic [NUM_SLOTS-1:0]             update_markers,

  // Drain markers
  input  logic [NUM_SLOTS-1:0]             ctl_marker_place,
  input  logic [NUM_SLOTS-1:0]             ctl_drain_slots,

  // Descriptor write port
  output logic [1:0]                       desc_write,
  output logic [6:0]                       desc_write_address,
  output logic [63:0]                      desc_write_data,

  // Allocator and status
  output logic [REPORT_W*NUM_QUEUES-1:0]   alloc_count,
  output logic [NUM_QUEUES-1:0]            alloc_drain,
  output logic [NUM_SLOTS-1:0]             sts_marker_pending,
  output logic [NUM_SLOTS-1:0]             sts_marker_full,

  // Tails for the sweep
  output logic [NUM_QUEUES-1:0]            queue_busy,
  output logic [NUM_QUEUES*CELL_W-1:0]     queue_tail,
  output logic [NUM_QUEUES*SIDEBAND_W-1:0] queue_tail_sideband
);

  localparam int COUNT_W  = CELL_W + 1;
  localparam int MARKER_W = 3;

  // ==========================================================================
  // Queue state
  // ==========================================================================
  logic [CELL_W-1:0]     head         [NUM_QUEUES];
  logic [CELL_W-1:0]     tail         [NUM_QUEUES];
  logic [SIDEBAND_W-1:0] tail_sb      [NUM_QUEUES];
  logic [NUM_SLOTS-1:0]  tail_marker  [NUM_QUEUES];
  logic [COUNT_W-1:0]    count        [NUM_QUEUES];
  logic [MARKER_W-1:0]   marker_count [NUM_QUEUES][NUM_SLOTS];

  // Enqueue event register, counted one cycle after the write
  logic                  enq_seen;
  logic [QUEUE_W-1:0]    enq_seen_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_seen <= 1'b0;
    end else begin
      enq_seen <= enq_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq_seen_queue <= enq_queue;
  end

  // ==========================================================================
  // Occupancy at the start of the cycle
  // ==========================================================================
  // The count lags the write by one cycle, so the cell written at the last
  // edge is added back here.
  logic [NUM_QUEUES-1:0] enq_hit;
  logic [NUM_QUEUES-1:0] seen_hit;
  logic [NUM_QUEUES-1:0] read_hit;
  logic [NUM_QUEUES-1:0] update_hit;
  logic [NUM_QUEUES-1:0] empty;
  logic [NUM_QUEUES-1:0] single;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      enq_hit[q]    = enq_valid & (enq_queue == QUEUE_W'(q));
      seen_hit[q]   = enq_seen & (enq_seen_queue == QUEUE_W'(q));
      read_hit[q]   = read_valid & (read_queue == QUEUE_W'(q));
      update_hit[q] = update_valid & (update_queue == QUEUE_W'(q));
      empty[q]      = (count[q] == '0) & ~seen_hit[q];
      single[q]     = ((count[q] == COUNT_W'(1)) & ~seen_hit[q])
                    | ((count[q] == '0) & seen_hit[q]);
    end
  end

  assign queue_busy = ~empty;

  // ==========================================================================
  // Head, tail and tail descriptor
  // ==========================================================================
  logic [NUM_SLOTS-1:0]  place;
  logic [NUM_SLOTS-1:0]  drain_mask;
  logic [NUM_QUEUES-1:0] take_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place      <= '0;
      drain_mask <= '0;
    end else begin
      place      <= ctl_marker_place;
      drain_mask <= ctl_drain_slots;
    end
  end

  // A queue takes the marker if it still holds a cell after this edge
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      take_marker[q] = (|place) & (enq_hit[q] | (~empty[q] & ~single[q]) | (single[q] & ~read_hit[q]));
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (enq_hit[q]) begin
        tail[q]        <= enq_cell;
        tail_sb[q]     <= enq_sideband;
        tail_marker[q] <= place;
      end else if (take_marker[q]) begin
        tail_marker[q] <= tail_marker[q] | place;
      end
    end
  end

  // An enqueue to an empty queue overrides the chase result of its last cell
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (enq_hit[q] & empty[q]) begin
        head[q] <= enq_cell;
      end else if (update_hit[q]) begin
        head[q] <= update_head;
      end
    end
  end

  // ==========================================================================
  // Old tail descriptor write
  // ==========================================================================
  logic [CELL_W-1:0]     old_tail;
  logic [SIDEBAND_W-1:0] old_sideband;
  logic [NUM_SLOTS-1:0]  old_marker;
  logic                  append;

  always_comb begin
    old_tail     = '0;
    old_sideband = '0;
    old_marker   = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (enq_queue == QUEUE_W'(q)) begin
        old_tail     = tail[q];
        old_sideband = tail_sb[q];
        old_marker   = tail_marker[q];
      end
    end
  end

  assign append = |(enq_hit & ~empty);

  assign desc_write[0]      = append & ~old_tail[CELL_W-1];
  assign desc_write[1]      = append & old_tail[CELL_W-1];
  assign desc_write_address = old_tail[6:0];
  assign desc_write_data    = {36'd0, old_marker, old_sideband, enq_cell};

  // ==========================================================================
  // Read cycle outputs
  // ==========================================================================
  logic read_empty;

  always_comb begin
    read_head            = '0;
    read_is_tail         = 1'b0;
    read_empty           = 1'b1;
    read_tail_descriptor = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (read_queue == QUEUE_W'(q)) begin
        read_head            = head[q];
        read_is_tail         = single[q];
        read_empty           = empty[q];
        read_tail_descriptor = {tail_marker[q], tail_sb[q]};
      end
    end
  end

  // ==========================================================================
  // Counts and allocator report
  // ==========================================================================
  localparam int REPORT_MAX = (1 << REPORT_W) - 1;

  logic [COUNT_W-1:0]  count_next  [NUM_QUEUES];
  logic [REPORT_W-1:0] report_next [NUM_QUEUES];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      count_next[q]  = count[q] + COUNT_W'(seen_hit[q]) - COUNT_W'(read_hit[q]);
      report_next[q] = (count_next[q] > COUNT_W'(REPORT_MAX)) ? REPORT_W'(REPORT_MAX) : count_next[q][REPORT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        count[q]                            <= '0;
        alloc_count[REPORT_W*q +: REPORT_W] <= '0;
      end else begin
        count[q]                            <= count_next[q];
        alloc_count[REPORT_W*q +: REPORT_W] <= report_next[q];
      end
    end
  end

  // ==========================================================================
  // Marker counts
  // ==========================================================================
  // A tail that already carries the bit of an earlier round is the same
  // cell, so it adds nothing. The step values are formed from the count
  // flops alone, and the late marker bits of the dequeued cell only select.
  logic [NUM_SLOTS-1:0] marker_rise [NUM_QUEUES];
  logic [NUM_SLOTS-1:0] marker_fall [NUM_QUEUES];
  logic [NUM_SLOTS-1:0] marker_held [NUM_QUEUES];
  logic [NUM_SLOTS-1:0] marker_full [NUM_QUEUES];
  logic [MARKER_W-1:0]  marker_up   [NUM_QUEUES][NUM_SLOTS];
  logic [MARKER_W-1:0]  marker_down [NUM_QUEUES][NUM_SLOTS];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        marker_rise[q][s] = take_marker[q] & place[s] & (enq_hit[q] | ~tail_marker[q][s]);
        marker_fall[q][s] = update_hit[q] & update_markers[s];
        marker_held[q][s] = marker_count[q][s] != '0;
        marker_full[q][s] = marker_count[q][s] == '1;
        marker_up[q][s]   = marker_count[q][s] + MARKER_W'(1);
        marker_down[q][s] = marker_count[q][s] - MARKER_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (!rst_n) begin
          marker_count[q][s] <= '0;
        end else if (marker_rise[q][s] & ~marker_fall[q][s]) begin
          marker_count[q][s] <= marker_up[q][s];
        end else if (marker_fall[q][s] & ~marker_rise[q][s]) begin
          marker_count[q][s] <= marker_down[q][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        alloc_drain[q] <= 1'b0;
      end else begin
        alloc_drain[q] <= |(marker_held[q] & drain_mask);
      end
    end
  end

  // Reports to the top, which places no marker of a slot while its full
  // report is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_marker_pending <= '0;
      sts_marker_full    <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        logic any;
        logic full;
        any  = 1'b0;
        full = 1'b0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          any  = any | marker_held[q][s];
          full = full | marker_full[q][s];
        end
        sts_marker_pending[s] <= any;
        sts_marker_full[s]    <= full;
      end
    end
  end

  // ==========================================================================
  // Sweep view of the tails
  // ==========================================================================
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_tail[q*CELL_W +: CELL_W]                  = tail[q];
      queue_tail_sideband[q*SIDEBAND_W +: SIDEBAND_W] = tail_sb[q];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      grant_to_busy_queue: assert (!(read_valid) || (!read_empty));

      // A placement that reaches the queues while the slot's report is
      // high was decided on a stale report and could take a count past 7
      for (int s = 0; s < NUM_SLOTS; s++) begin
        marker_place_while_full: assert (!(place[s] && sts_marker_full[s]));
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        for (int s = 0; s < NUM_SLOTS; s++) begin
          marker_count_no_wrap: assert (!(marker_rise[q][s] && !marker_fall[q][s] && marker_count[q][s] == '1));
          marker_count_no_underflow: assert (!(marker_fall[q][s] && !marker_rise[q][s] && marker_count[q][s] == '0));
        end
      end
    end
  end

endmodule
