// ============================================================================
// allocator.sv : separable round-robin allocator and transmit credits
// ============================================================================
module allocator
  import hrs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Queue state from the slices
  input  logic [NUM_PORTS*REPORT_W*NUM_QUEUES-1:0] alloc_count,
  input  logic [NUM_PORTS*NUM_QUEUES-1:0]          alloc_drain,
  input  logic [NUM_PORTS*2-1:0]                   alloc_tx_credit,
  input  logic [NUM_PORTS-1:0]                     link_up,
  input  logic [NUM_PORTS-1:0]                     slice_ready,

  // Bit s set two cycles before the sweep slot of slice s
  input  logic [NUM_PORTS-1:0]                     sweep_block_next,

  // Top grant register
  output logic [NUM_PORTS-1:0]                     grant_valid,
  output logic [NUM_PORTS*QUEUE_W-1:0]             grant_queue,

  // Crossbar selects, output o from source s at [o*NUM_PORTS + s]
  output logic [NUM_PORTS*NUM_PORTS-1:0]           xbar_select,

  // Output state
  output logic [NUM_PORTS-1:0]                     tx_enable
);

  localparam int CREDIT_W     = $clog2(TX_CREDITS + 1);
  localparam int FLUSH_CYCLES = 8;

  typedef enum logic [1:0] {
    OUT_DOWN  = 2'd0,
    OUT_FLUSH = 2'd1,
    OUT_UP    = 2'd2
  } output_state_t;

  function automatic logic [QUEUE_W-1:0] encode_queue(input logic [NUM_QUEUES-1:0] onehot);
    logic [QUEUE_W-1:0] index;
    index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      index = index | (onehot[q] ? QUEUE_W'(q) : '0);
    end
    return index;
  endfunction

  // Positions above the one-hot bit, as a prefix OR in log2 levels
  function automatic logic [NUM_QUEUES-1:0] queues_after(input logic [NUM_QUEUES-1:0] onehot);
    logic [NUM_QUEUES-1:0] result;
    result = onehot << 1;
    for (int span = 1; span < NUM_QUEUES; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  function automatic logic [NUM_PORTS-1:0] sources_after(input logic [NUM_PORTS-1:0] onehot);
    logic [NUM_PORTS-1:0] result;
    result = '0;
    for (int s = 1; s < NUM_PORTS; s++) begin
      result[s] = result[s-1] | onehot[s-1];
    end
    return result;
  endfunction

  function automatic logic at_most_one(input logic [NUM_PORTS-1:0] value);
    return (value & (value - 1'b1)) == '0;
  endfunction

  logic                                     rst_n_q;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     spare_one;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     spare_two;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     spare_three;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     spare_one_next;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     spare_two_next;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     spare_three_next;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     drain_q;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     offer;
  logic [NUM_PORTS-1:0]                     offer_drain;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     chosen;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     last_grant;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     older_grant;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     eligible;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     choice;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]     source_after;
  logic [NUM_PORTS-1:0]                     choice_drain;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      offer_output;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      match;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      match_source;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      output_after;
  logic [NUM_PORTS-1:0]                     granted;
  logic [NUM_PORTS-1:0]                     output_grant;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      output_open;
  logic [NUM_PORTS-1:0]                     output_ready;
  output_state_t [NUM_PORTS-1:0]            state;
  output_state_t [NUM_PORTS-1:0]            state_next;
  logic [NUM_PORTS-1:0][2:0]                flush_count;
  logic [NUM_PORTS-1:0][2:0]                flush_next;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0]       credit_count;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0]       credit_next;
  logic [NUM_PORTS-1:0][CREDIT_W:0]         credit_returned;
  logic [NUM_PORTS-1:0][CREDIT_W:0]         credit_sum;
  logic [NUM_PORTS-1:0]                     output_grant_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      match_q;
  logic [NUM_PORTS-1:0]                     open_next;
  logic [NUM_PORTS-1:0]                     ready_next;
  logic [NUM_PORTS*NUM_PORTS-1:0]           select_grant;
  logic [NUM_PORTS*NUM_PORTS-1:0]           select_read;
  logic [NUM_PORTS*NUM_PORTS-1:0]           select_transmit;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  // A grant reaches the slice's report two edges after the grant register
  // and this register one edge later. Stage 1 decides two edges before the
  // grant register, so four grants are in flight when stage 1 reads the
  // report. The two older ones are known when the report arrives, so the
  // register holds whether the count exceeds them by one, two and three.
  // The two newer ones are the offer now at stage 2 and the offer now in
  // the grant register. Stage 1 sits beside its slice's pins and cannot
  // wait for a grant to cross the spine, so both count as granted until
  // this register has taken in their grants (over-counts only).
  always_comb begin
    for (int s = 0; s < NUM_PORTS; s++) begin
      last_grant[s] = chosen[s] & {NUM_QUEUES{grant_valid[s]}};
      for (int q = 0; q < NUM_QUEUES; q++) begin
        spare_one_next[s][q]   = alloc_count[(s*NUM_QUEUES+q)*REPORT_W +: REPORT_W]
                               > REPORT_W'(last_grant[s][q]) + REPORT_W'(older_grant[s][q]);
        spare_two_next[s][q]   = alloc_count[(s*NUM_QUEUES+q)*REPORT_W +: REPORT_W]
                               > REPORT_W'(last_grant[s][q]) + REPORT_W'(older_grant[s][q]) + REPORT_W'(1);
        spare_three_next[s][q] = alloc_count[(s*NUM_QUEUES+q)*REPORT_W +: REPORT_W]
                               > REPORT_W'(last_grant[s][q]) + REPORT_W'(older_grant[s][q]) + REPORT_W'(2);
      end
    end
  end

  // No reset: the slices hold their reports at zero through a core reset,
  // and output_open keeps every queue ineligible for the first cycle after.
  always_ff @(posedge clk) begin
    spare_one   <= spare_one_next;
    spare_two   <= spare_two_next;
    spare_three <= spare_three_next;
    drain_q     <= alloc_drain;
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------
  // output_open is a hint that can be one grant late. Stage 2 checks the
  // credits exactly.
  always_comb begin
    for (int s = 0; s < NUM_PORTS; s++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        eligible[s][q] = (spare_three[s][q]
                         | (spare_two[s][q] & !(offer[s][q] & chosen[s][q]))
                         | (spare_one[s][q] & !offer[s][q] & !chosen[s][q]))
                       & output_open[s][q/NUM_TC];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: one queue per source
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < NUM_PORTS; s++) begin : g_source
    alloc_arbiter #(
      .WIDTH (NUM_QUEUES)
    ) u_arbiter (
      .request    (eligible[s]),
      .preferred  (drain_q[s]),
      .after_last (source_after[s]),
      .grant      (choice[s])
    );
  end

  // A source whose choice is a draining queue is preferred at its output
  always_comb begin
    for (int s = 0; s < NUM_PORTS; s++) begin
      choice_drain[s] = |(eligible[s] & drain_q[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 register
  // --------------------------------------------------------------------------
  // Stage 1 is placed beside its slice's pins and stage 2 in the middle of
  // the spine, so the offers cross the spine in a cycle of their own.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      offer       <= '0;
      offer_drain <= '0;
    end else begin
      offer       <= choice;
      offer_drain <= choice_drain;
    end
  end

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        offer_output[o][s] = |offer[s][o*NUM_TC +: NUM_TC];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: one source per output
  // --------------------------------------------------------------------------
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    alloc_arbiter #(
      .WIDTH (NUM_PORTS)
    ) u_arbiter (
      .request    (offer_output[o] & {NUM_PORTS{output_ready[o]}}),
      .preferred  (offer_drain),
      .after_last (output_after[o]),
      .grant      (match[o])
    );
  end

  always_comb begin
    granted = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      granted         = granted | match[o];
      output_grant[o] = |match[o];
      for (int s = 0; s < NUM_PORTS; s++) begin
        match_source[s][o] = match[o][s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant register and in-flight grants
  // --------------------------------------------------------------------------
  // The stage 1 pointers move from the grant register, one cycle after it,
  // so a queue can win three times in a row before its pointer passes it.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      grant_valid  <= '0;
      grant_queue  <= '0;
      chosen       <= '0;
      older_grant  <= '0;
      source_after <= '0;
      output_after <= '0;
    end else begin
      grant_valid <= granted;
      chosen      <= offer;
      older_grant <= last_grant;
      for (int s = 0; s < NUM_PORTS; s++) begin
        grant_queue[s*QUEUE_W +: QUEUE_W] <= encode_queue(offer[s]);
        if (grant_valid[s]) begin
          source_after[s] <= queues_after(chosen[s]);
        end
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (output_grant[o]) begin
          output_after[o] <= sources_after(match[o]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output state and transmit credits
  // --------------------------------------------------------------------------
  // The counter takes a grant off one cycle late, decoded from the grant
  // register. output_ready is exact for the stage 2 decision of the next
  // cycle, so it takes off the grant being decided now.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      credit_returned[o] = {1'b0, credit_count[o]} + (CREDIT_W+1)'(alloc_tx_credit[o*2 +: 2]);
      credit_sum[o]      = credit_returned[o] - (CREDIT_W+1)'(output_grant_q[o]);
      state_next[o]      = state[o];
      flush_next[o]      = flush_count[o];
      credit_next[o]     = credit_count[o];
      open_next[o]       = 1'b0;
      ready_next[o]      = 1'b0;

      if (!link_up[o] || !slice_ready[o]) begin
        state_next[o]  = OUT_DOWN;
        flush_next[o]  = '0;
        credit_next[o] = '0;
        open_next[o]   = 1'b1;
        ready_next[o]  = 1'b1;
      end else begin
        case (state[o])
          OUT_DOWN: begin
            state_next[o] = OUT_FLUSH;
            flush_next[o] = '0;
          end
          OUT_FLUSH: begin
            if (flush_count[o] == 3'(FLUSH_CYCLES - 1)) begin
              state_next[o]  = OUT_UP;
              credit_next[o] = CREDIT_W'(TX_CREDITS);
              open_next[o]   = 1'b1;
              ready_next[o]  = 1'b1;
            end else begin
              flush_next[o] = flush_count[o] + 3'd1;
            end
          end
          default: begin
            // The hint opens as if the output were granted now, because the
            // copies at the sources cannot wait for stage 2. After a cycle
            // without a grant it therefore waits for a second credit.
            credit_next[o] = CREDIT_W'(credit_sum[o]);
            open_next[o]   = output_grant_q[o] ? credit_returned[o] > (CREDIT_W+1)'(2)
                                               : credit_returned[o] > (CREDIT_W+1)'(1);
            ready_next[o]  = output_grant[o] ? credit_sum[o] > (CREDIT_W+1)'(1)
                                             : credit_sum[o] > (CREDIT_W+1)'(0);
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state          <= {NUM_PORTS{OUT_DOWN}};
      flush_count    <= '0;
      credit_count   <= '0;
      output_open    <= '0;
      output_ready   <= '0;
      tx_enable      <= '0;
    end else begin
      state          <= state_next;
      flush_count    <= flush_next;
      credit_count   <= credit_next;
      output_ready   <= ready_next;
      for (int s = 0; s < NUM_PORTS; s++) begin
        output_open[s] <= open_next & {NUM_PORTS{!sweep_block_next[s]}};
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        tx_enable[o] <= state_next[o] == OUT_UP;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant pipeline to the crossbar selects
  // --------------------------------------------------------------------------
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        select_grant[o*NUM_PORTS+s] = grant_valid[s] && (int'(grant_queue[s*QUEUE_W +: QUEUE_W]) / NUM_TC == o);
      end
      match_q[o]        = select_grant[o*NUM_PORTS +: NUM_PORTS];
      output_grant_q[o] = |match_q[o];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      select_read     <= '0;
      select_transmit <= '0;
      xbar_select     <= '0;
    end else begin
      select_read     <= select_grant;
      select_transmit <= select_read;
      xbar_select     <= select_transmit;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_q) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        assert (at_most_one(match[o]));
        assert (at_most_one(xbar_select[o*NUM_PORTS +: NUM_PORTS]));
        assert (credit_count[o] <= CREDIT_W'(TX_CREDITS));
        assert (!(state[o] == OUT_UP && output_grant[o] && credit_count[o] == CREDIT_W'(output_grant_q[o])));
        assert (!(state[o] == OUT_FLUSH && output_grant[o]));
        assert (!(state[o] == OUT_UP && state_next[o] == OUT_UP && credit_sum[o] > (CREDIT_W+1)'(TX_CREDITS)));
      end
      for (int s = 0; s < NUM_PORTS; s++) begin
        assert (at_most_one(match_source[s]));
        assert ((offer[s] & (offer[s] - 1'b1)) == '0);
      end
    end
  end

endmodule
