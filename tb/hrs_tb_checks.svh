// ============================================================================
// hrs_tb_checks.svh : credit and marker checks at exact edges
// ============================================================================

  // --------------------------------------------------------------------------
  // Credits around table operations at full load
  // --------------------------------------------------------------------------
  // While every MAC sends a flit each cycle, one arrives in every cycle and a
  // slice issues a credit in every cycle. A table operation that finds the
  // holding buffer empty takes the port at once and must not hold a credit
  // back. The first cycles of each window are skipped while the stream
  // starts.
  localparam int CREDIT_SETTLE = 8;

  int credit_window_age;

  always @(posedge clk) begin
    if (!starve_on)
      credit_window_age <= 0;
    else
      credit_window_age <= credit_window_age + 1;
    if (mac_enable && starve_on && credit_window_age >= CREDIT_SETTLE)
      for (int p = 0; p < NUM_PORTS; p++)
        if (mac_rx_credit[p] !== 1'b1)
          fail($sformatf("port %0d: no receive credit in a cycle of full load around a table operation", p));
  end

  // --------------------------------------------------------------------------
  // Sweep gap train at one output
  // --------------------------------------------------------------------------
  // A full-rate stream from one slice shows a gap in every fourth cycle while
  // a sweep runs (see measure_sweep), and other idle cycles fall between
  // them. Each gap keeps the length and start of the run of gaps spaced four
  // apart that ends with it. train_first is the start of the first run to
  // reach TRAIN_MIN gaps.
  localparam int TRAIN_MIN = 100;

  bit     train_on;
  int     train_out;
  int     train_run   [longint];
  longint train_start [longint];
  longint train_first;

  always @(posedge clk)
    if (train_on && mac_enable && !mac_tx_valid[train_out]) begin
      if (train_run.exists(cycle - 4)) begin
        train_run[cycle]   = train_run[cycle - 4] + 1;
        train_start[cycle] = train_start[cycle - 4];
      end else begin
        train_run[cycle]   = 1;
        train_start[cycle] = cycle;
      end
      if (train_run[cycle] == TRAIN_MIN && train_first < 0)
        train_first = train_start[cycle];
    end

  // First flit that the core hands to the MAC of delivery_out once armed
  bit     delivery_armed;
  int     delivery_out;
  longint delivery_cycle;

  always @(posedge clk)
    if (delivery_armed && mac_tx_valid[delivery_out]) begin
      delivery_cycle <= cycle;
      delivery_armed <= 0;
    end

  // Cycles from handing a lone flit to its MAC, at a negative edge, to its
  // delivery at out
  task automatic lone_latency(input int source, input int out, input int endpoint, input int tc,
                              output int latency);
    longint sent;
    longint deadline;
    @(negedge clk);
    delivery_out   = out;
    delivery_armed = 1;
    sent           = cycle;
    send_one(source, endpoint, tc);
    deadline = cycle + 200;
    while (delivery_armed && cycle < deadline)
      @(posedge clk);
    @(negedge clk);
    latency = int'(delivery_cycle - sent);
    if (delivery_armed) begin
      fail($sformatf("flit from port %0d to output %0d not delivered", source, out));
      delivery_armed = 0;
      latency        = -1;
    end
  endtask

  task automatic train_begin(input int out);
    train_run.delete();
    train_start.delete();
    train_first = -1;
    train_out   = out;
    train_on    = 1;
  endtask

  // --------------------------------------------------------------------------
  // Marker placed at the tail read of a single-cell queue
  // --------------------------------------------------------------------------
  // Queue (source, out, tc) holds one cell A, and the next cell B is written in
  // the cycle of A's read, which the pointer chase bypasses from the tail
  // flops. The MAC of out is stopped with two transmit credits left, since an
  // idle output needs two to reopen (section 4.2), so A is granted at once
  // and B is then held. offset moves both cells against the placement edge
  // of slot 2:
  //   0   B is written at the placement edge, so B carries the marker (M3),
  //       and the update of A's read, one edge later, must not clear it.
  //       The slot stays busy while B waits.
  //   1   A still holds the marker at the placement edge and takes it away
  //       at its read, and B carries none, so the slot is freed while B
  //       waits.
  // The two results together also show that the placement edge was hit. With
  // offset 0, A must also reach the MAC as fast as a lone flit on an idle
  // path (lone_out), or its read was late and missed the write of B.
  // Slots 0 and 1 are held by markers in a stopped queue (holder_source to
  // holder_out) so that the containment takes slot 2, and are freed during
  // its sweep. The placement comes PLACE_AFTER_GAP cycles after the first
  // sweep gap that a full-rate stream from slice 7, in the last phase group,
  // shows at stream_out. A lone cell is read WRITE_TO_READ cycles after its
  // write, and SEND_TO_READ cycles after the bench hands it to its MAC.
  localparam int PLACE_AFTER_GAP = 511;
  localparam int WRITE_TO_READ   = 6;
  localparam int SEND_TO_READ    = 10;

  task automatic marker_at_tail_read(input int source, input int out, input int tc, input int filler,
                                     input int holder_source, input int holder_out,
                                     input int stream_out, input int lone_out, input int offset);
    int        held[$];
    int        third[$];
    int        first;
    int        second;
    int        contained;
    int        flow;
    longint    send_at;
    int        reference;
    int        latency;
    bit        busy;
    bit        in_slot;
    bit [31:0] value;

    first     = endpoint_of(1, 1);
    second    = endpoint_of(3, 1);
    contained = endpoint_of(5, 1);
    flow      = endpoint_of(out, 0);
    held      = '{first, second};
    third     = '{contained};

    // Slots 0 and 1 held behind a stopped queue
    drain_interval[holder_out] = 1 << 30;
    for (int i = 0; i < TX_CREDITS + 8; i++)
      send_one(holder_source, endpoint_of(holder_out, 0), 0);
    repeat (200) @(posedge clk);
    contain(first);
    contain(second);
    repeat (1000) @(posedge clk);
    expect_in_slots(held, "its markers wait in a stopped queue");

    lone_latency(source, lone_out, endpoint_of(lone_out, 0), tc, reference);

    // Output out left with two transmit credits
    drain_interval[out] = 1 << 30;
    for (int i = 0; i < TX_CREDITS - 2; i++)
      send_one(filler, flow, tc);
    repeat (100) @(posedge clk);
    if (mac_tx_fill[out] != TX_CREDITS - 2)
      fail($sformatf("MAC %0d holds %0d flits, expected %0d", out, mac_tx_fill[out], TX_CREDITS - 2));

    // Stream that shows the sweep
    gen_endpoints[7] = '{endpoint_of(stream_out, 0)};
    set_mode(7, GEN_FIXED, stream_out, 0);
    repeat (100) @(posedge clk);
    train_begin(stream_out);

    contain(contained);
    read_reg(REG_SLOT + 12'(4 * 2), value);
    if (!value[31] || int'(value[9:0]) != contained)
      fail($sformatf("the tail read check needs endpoint %0d in SLOT 2, which reads %h", contained, value));
    drain_interval[holder_out] = 1;

    // Cells A and B, B sent in the cycle that A's write takes to its read
    while (train_first < 0)
      @(posedge clk);
    send_at = train_first + PLACE_AFTER_GAP - SEND_TO_READ + offset;
    if (cycle >= send_at)
      fail("the sweep train was found too late to place the tail read");
    while (cycle < send_at)
      @(negedge clk);
    delivery_out   = out;
    delivery_armed = 1;
    send_one(source, flow, tc);
    repeat (WRITE_TO_READ) @(negedge clk);
    send_one(source, flow, tc);
    repeat (50) @(posedge clk);
    latency = delivery_armed ? -1 : int'(delivery_cycle - send_at);
    delivery_armed = 0;
    if (offset <= 0 && latency != reference)
      fail($sformatf("cell A took %0d cycles to output %0d, a lone flit %0d, so its read missed the write of B",
                     latency, out, reference));
    train_on   = 0;
    gen_mode[7] = GEN_IDLE;
    gen_endpoints[7].delete();

    repeat (400) @(posedge clk);
    if (offset <= 0)
      expect_in_slots(third, "its marker waits on a cell written at the placement edge");
    else begin
      recovery_busy(contained, busy, in_slot);
      if (in_slot)
        fail($sformatf("endpoint %0d holds its slot, but its marker left with the cell read after the placement edge",
                       contained));
    end
    drain_interval[out] = 1;
    wait_readmitted(first, 3000);
    wait_readmitted(second, 3000);
    wait_readmitted(contained, 3000);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Marker counts across restarted slots
  // --------------------------------------------------------------------------
  // Endpoints first and second take slots 0 and 1 while cells wait behind
  // full transmit buffers at net_out and keep_out. Their first rounds mark
  // cell X, alone in queue (net_out, net_tc), and cell T, alone in queue
  // (keep_out, keep_tc).
  //   second  Restarted while T is still the tail. T carries bit 1 already,
  //           so it must not be counted again, or slot 1 is never freed
  //           after T leaves.
  //   first   Restarted after cells Y and Z have followed X. Two credits are
  //           returned so that X is read in the cycle before the placement
  //           edge and Y after it. The update of X and the new marker on Z
  //           fall on that edge and net out, so slot 0 must stay busy while
  //           Z waits.
  // The release of X is timed from a release of two cells at the same output
  // before the first rounds, and the delivery of X shows that its read came
  // exactly one cycle before the placement edge.
  task automatic release_two(input int out, output longint released);
    delivery_out        = out;
    delivery_armed      = 1;
    released            = cycle;
    drain_interval[out] = 1;
    repeat (2) @(negedge clk);
    drain_interval[out] = MAC_STOPPED;
  endtask

  task automatic marker_count_restart(input int source, input int filler, input int net_out, input int net_tc,
                                      input int keep_out, input int keep_tc, input int stream_out,
                                      input int first, input int second);
    int        group[$];
    int        flow;
    int        kept;
    int        reference;
    int        release_span;
    longint    released;
    longint    target;
    bit [31:0] value;

    flow  = endpoint_of(net_out, 0);
    kept  = endpoint_of(keep_out, 0);
    group = '{first};
    lone_latency(source, net_out, flow, net_tc, reference);

    // Both outputs stopped behind full transmit buffers
    drain_interval[net_out]  = MAC_STOPPED;
    drain_interval[keep_out] = MAC_STOPPED;
    for (int i = 0; i < TX_CREDITS; i++) begin
      send_one(filler, flow, 0);
      send_one(filler, kept, 0);
    end
    repeat (150) @(posedge clk);
    if (mac_tx_fill[net_out] != TX_CREDITS || mac_tx_fill[keep_out] != TX_CREDITS)
      fail("transmit buffers not full before the restart check");

    // Release of two waiting cells by two credits
    send_one(source, flow, net_tc);
    send_one(source, flow, net_tc);
    repeat (100) @(negedge clk);
    release_two(net_out, released);
    repeat (50) @(posedge clk);
    release_span   = delivery_armed ? -1 : int'(delivery_cycle - released);
    delivery_armed = 0;
    if (release_span < 0)
      fail($sformatf("two credits at output %0d released no cell", net_out));

    // First rounds mark X and T
    send_one(source, flow, net_tc);
    send_one(source, kept, keep_tc);
    repeat (100) @(posedge clk);
    contain(first);
    contain(second);
    read_reg(REG_SLOT, value);
    if (!value[31] || int'(value[9:0]) != first)
      fail($sformatf("the restart check needs endpoint %0d in SLOT 0, which reads %h", first, value));
    read_reg(REG_SLOT + 12'(4), value);
    if (!value[31] || int'(value[9:0]) != second)
      fail($sformatf("the restart check needs endpoint %0d in SLOT 1, which reads %h", second, value));
    wait_step(first, 4, 2000, value);
    wait_step(second, 4, 2000, value);
    repeat (50) @(posedge clk);

    // Second endpoint again while T is the tail
    contain(second);
    repeat (100) @(posedge clk);
    wait_step(second, 4, 2000, value);
    repeat (50) @(posedge clk);

    // Y and Z behind X
    send_one(source, flow, net_tc);
    send_one(source, flow, net_tc);
    repeat (100) @(posedge clk);

    // First endpoint again, with X read just before its placement edge
    gen_endpoints[7] = '{endpoint_of(stream_out, 0)};
    set_mode(7, GEN_FIXED, stream_out, 0);
    repeat (100) @(posedge clk);
    train_begin(stream_out);
    contain(first);
    while (train_first < 0)
      @(posedge clk);
    target = train_first + PLACE_AFTER_GAP - 1 + (reference - SEND_TO_READ);
    if (cycle >= target - release_span)
      fail("the sweep train was found too late to release the marked cell");
    while (cycle < target - release_span)
      @(negedge clk);
    release_two(net_out, released);
    repeat (50) @(posedge clk);
    if (delivery_armed || delivery_cycle != target)
      fail($sformatf("cell X reached output %0d at cycle %0d, expected %0d, so its read missed the placement edge",
                     net_out, delivery_armed ? -1 : delivery_cycle, target));
    delivery_armed = 0;
    train_on       = 0;
    gen_mode[7]    = GEN_IDLE;
    gen_endpoints[7].delete();

    // T leaves, then Z
    drain_interval[keep_out] = 1;
    repeat (300) @(posedge clk);
    expect_in_slots(group, "a cell that took its restarted marker waits at a stopped output");
    wait_readmitted(second, 3000);
    drain_interval[net_out] = 1;
    wait_readmitted(first, 3000);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Link faults of one cycle and more at a loaded output
  // --------------------------------------------------------------------------
  // Every other port sends to one endpoint of out at full rate, and out is
  // detached, so no fault contains that endpoint. Each fault meets the output
  // UP with its credit loop full. The MAC model of out returns each credit
  // delay edges after it took the flit, and flags a flit taken from the
  // registered fault until the output is UP again and a flit into a full
  // buffer. A credit counted on top of the 16 loaded at UP fails the
  // allocator's own assertion. After each fault the output must run at the
  // rate of its credit loop, 16 flits in delay + 10 cycles. A long delay
  // sends bursts, so a window holds one burst more or less, which the
  // margin of 10 points covers.
  localparam int SHORT_SETTLE  = 60;
  localparam int SHORT_AFTER   = 40;
  localparam int SHORT_WINDOW  = 160;
  localparam int SHORT_LOOP    = 10;
  localparam int SHORT_BURST   = 4;
  localparam int SHORT_MARGIN  = 10;
  localparam int SHORT_RANDOM  = 16;
  localparam int SHORT_SOURCES = 3;

  task automatic link_pulse(input int out, input int length);
    mac_link_fault[out] <= 1;
    model.link_fault(out, cycle);
    repeat (length) @(posedge clk);
    mac_link_fault[out] <= 0;
    model.link_up(out, cycle);
  endtask

  task automatic loaded_fault(input int out, input int length, input int delay);
    int percent;
    int run;
    credit_delay[out] = delay;
    repeat (SHORT_SETTLE) @(posedge clk);

    // A long delay sends bursts of 16, and the fault must fall inside one,
    // with flits behind it in the pipeline.
    run = 0;
    while (run < SHORT_BURST) begin
      @(posedge clk);
      run = mac_tx_valid[out] ? run + 1 : 0;
    end
    if (verbose)
      note($sformatf("fault of %0d cycles at output %0d, credit delay %0d", length, out, delay));
    link_pulse(out, length);
    repeat (SHORT_AFTER) @(posedge clk);
    percent = 100 * TX_CREDITS / (delay + SHORT_LOOP);
    if (percent > 100)
      percent = 100;
    output_rate(out, SHORT_WINDOW, percent - SHORT_MARGIN);
  endtask

  task automatic short_faults(input int out, input int random_out);
    int     lengths[$];
    int     delays[$];
    int     length;
    int     source;
    longint start;

    // Directed: one and two cycles against three credit delays
    start   = cycle;
    lengths = '{1, 2};
    delays  = '{5, 6, 20};
    attach(out, 0, 0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_endpoints[p] = '{endpoint_of(out, 0)};
      if (p != out)
        set_mode(p, GEN_FIXED, out, -1);
    end
    foreach (delays[d])
      foreach (lengths[l])
        loaded_fault(out, lengths[l], delays[d]);
    credit_delay[out] = 0;

    // Random: half the faults of one or two cycles, each after a change of
    // load and of MAC timing, one MAC in four draining slowly. Three sources
    // keep the backlog short, and the cells queued for out drain meanwhile.
    stop_traffic();
    attach(random_out, 0, 0);
    for (int i = 1; i <= SHORT_SOURCES; i++) begin
      source = (random_out + i) % NUM_PORTS;
      gen_endpoints[source] = '{endpoint_of(random_out, 0), endpoint_of(random_out, 1)};
      set_mode(source, GEN_FIXED, random_out, -1);
    end
    for (int i = 0; i < SHORT_RANDOM; i++) begin
      if ($urandom_range(3, 0) == 0) begin
        credit_delay[random_out]   = 0;
        drain_interval[random_out] = $urandom_range(3, 1);
      end else begin
        credit_delay[random_out]   = $urandom_range(24, 2);
        drain_interval[random_out] = 1;
      end
      for (int p = 0; p < NUM_PORTS; p++)
        gen_rate[p] = $urandom_range(100, 30);
      repeat ($urandom_range(120, 20)) @(posedge clk);
      length = $urandom_range(1, 0) == 0 ? $urandom_range(2, 1) : $urandom_range(10, 3);
      if (verbose)
        note($sformatf("fault of %0d cycles at output %0d, credit delay %0d, drain interval %0d",
                       length, random_out, credit_delay[random_out], drain_interval[random_out]));
      link_pulse(random_out, length);
    end
    repeat (SHORT_AFTER) @(posedge clk);
    credit_delay[random_out] = 0;
    drain();
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
    note($sformatf("short faults: %0d at output %0d and %0d at output %0d in %0d cycles",
                   lengths.size() * delays.size(), out, SHORT_RANDOM, random_out, cycle - start));
  endtask
