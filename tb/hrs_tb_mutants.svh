// ============================================================================
// hrs_tb_mutants.svh : marker and sweep checks behind slow outputs
// ============================================================================

  // --------------------------------------------------------------------------
  // Slot contents
  // --------------------------------------------------------------------------
  // One pass over the slot registers: every endpoint of the group must still
  // hold a slot.
  task automatic expect_in_slots(input int group[$], input string reason);
    bit [31:0] value;
    bit        found [$];
    foreach (group[i])
      found.push_back(0);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      read_reg(REG_SLOT + 12'(4 * s), value);
      foreach (group[i])
        if (value[31] && int'(value[9:0]) == group[i])
          found[i] = 1;
    end
    foreach (group[i])
      if (!found[i])
        fail($sformatf("endpoint %0d left its slot while %s", group[i], reason));
  endtask

  // --------------------------------------------------------------------------
  // One marker in one slow queue
  // --------------------------------------------------------------------------
  // Every other queue is empty when the marker is placed, so the slot is
  // held by that one queue alone, given by its output and class.
  task automatic lone_slow_marker(input int source, input int out, input int tc,
                                  input int flow, input int contained);
    int group[$];
    group.push_back(contained);
    drain_interval[out] = 64;
    for (int i = 0; i < 48; i++)
      send_one(source, flow, tc);
    repeat (200) @(posedge clk);
    contain(contained);
    repeat (800) @(posedge clk);
    expect_in_slots(group, $sformatf("its marker waits in slice %0d, output %0d, class %0d",
                                     source, out, tc));
    drain_interval[out] = 1;
    wait_readmitted(contained, 3000);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Epoch wrap in the second slot
  // --------------------------------------------------------------------------
  // Restarts take the endpoint to epoch 15, and it is readmitted so that its
  // next flits carry that epoch. The next containment wraps the epoch to 0
  // in slot 1, while another endpoint holds slot 0. The output stays stopped
  // until the sweep has ended, so the sweep finds every flit of the endpoint
  // still queued. Each must then be freed as stale at dequeue and reach
  // egress with the drop bit, and none may be discarded by the egress check
  // alone.
  task automatic sweep_epoch_wrap(input int endpoint, input int source, input int filler, input int other);
    int        out;
    int        stale;
    bit [31:0] value;
    bit [15:0] freed_before;
    bit [15:0] dropped_before;
    bit [15:0] freed;
    bit [15:0] dropped;

    out   = model.route_port[endpoint];
    stale = 6;
    while (model.epoch[endpoint] != EPOCHS - 1) begin
      contain(endpoint);
      repeat (20) @(posedge clk);
    end
    wait_readmitted(endpoint, READMIT_GOAL);
    check_entry(endpoint, source, 1);

    // Output stopped, its MAC buffer full of healthy flits
    drain_interval[out] = 1 << 30;
    for (int i = 0; i < TX_CREDITS + 4; i++)
      send_one(filler, endpoint_of(out, 0), 0);
    repeat (100) @(posedge clk);
    for (int i = 0; i < stale; i++)
      send_one(source, endpoint, i % NUM_TC);
    repeat (100) @(posedge clk);
    read_reg(REG_STALE_FREE + 12'(4 * source), value);
    freed_before = value[15:0];
    read_reg(REG_TX_DROP + 12'(4 * out), value);
    dropped_before = value[15:0];

    contain(other);
    contain(endpoint);
    read_reg(REG_SLOT + 12'(4 * 1), value);
    if (!value[31] || int'(value[9:0]) != endpoint)
      fail($sformatf("the wrap check needs endpoint %0d in SLOT 1, which reads %h", endpoint, value));
    repeat (800) @(posedge clk);
    drain_interval[out] = 1;
    wait_readmitted(other, 3000);
    wait_readmitted(endpoint, 3000);
    drain();

    read_reg(REG_STALE_FREE + 12'(4 * source), value);
    freed = value[15:0] - freed_before;
    read_reg(REG_TX_DROP + 12'(4 * out), value);
    dropped = value[15:0] - dropped_before;
    if (freed != 16'(stale) || dropped != 16'(stale))
      fail($sformatf("%0d flits of endpoint %0d at epoch 15: STALE_FREE[%0d] rose by %0d, TX_DROP[%0d] by %0d",
                     stale, endpoint, source, freed, out, dropped));
  endtask

  // --------------------------------------------------------------------------
  // Markers with every queue empty
  // --------------------------------------------------------------------------
  // Every queue of every slice takes one cell and drains again, so each tail
  // register holds a departed cell with no marker bit. A round of all four
  // slots must then place no marker and free every slot.
  task automatic empty_queue_markers(input int group[$]);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int out = 0; out < NUM_PORTS; out++)
        for (int tc = 0; tc < NUM_TC; tc++)
          send_one(p, endpoint_of(out, 0), tc);
    for (int p = 0; p < NUM_PORTS; p++)
      while (directed[p].size() > 0 || offer_valid[p])
        @(posedge clk);
    drain();
    foreach (group[i])
      contain(group[i]);
    foreach (group[i])
      wait_readmitted(group[i], READMIT_GOAL);
  endtask

  // --------------------------------------------------------------------------
  // Marker counts at their limit
  // --------------------------------------------------------------------------
  // Before each of eight rounds of the four slots, every source queues one
  // cell for out in each class. After seven rounds all 32 queues for out
  // hold seven cells that carry the bit of every slot, the most that a
  // count holds, so the eighth round must wait at its placement until out
  // drains. The slots must stay busy while out is stopped and be freed once
  // it drains, and a further round with every queue empty must free them
  // again, so no count is left behind.
  localparam int ROUNDS_OUT = 8;

  task automatic marker_count_limit(input int out, input int filler, input int group[$]);
    int        flow;
    bit [31:0] value;

    flow = endpoint_of(out, 0);
    drain_interval[out] = MAC_STOPPED;
    for (int i = 0; i < TX_CREDITS; i++)
      send_one(filler, flow, 0);
    repeat (150) @(posedge clk);
    if (mac_tx_fill[out] != TX_CREDITS)
      fail("transmit buffer not full before the marker count check");

    for (int round = 0; round < ROUNDS_OUT; round++) begin
      for (int p = 0; p < NUM_PORTS; p++)
        for (int tc = 0; tc < NUM_TC; tc++)
          send_one(p, flow, tc);
      repeat (100) @(posedge clk);
      foreach (group[i])
        contain(group[i]);
      repeat (100) @(posedge clk);
      foreach (group[i])
        wait_step(group[i], 4, 2000, value);
    end
    repeat (300) @(posedge clk);
    expect_in_slots(group, $sformatf("%0d rounds of its markers wait at stopped output %0d", ROUNDS_OUT - 1, out));

    drain_interval[out] = 1;
    foreach (group[i])
      wait_readmitted(group[i], READMIT_GOAL);
    drain();

    // Every count back at zero
    foreach (group[i])
      contain(group[i]);
    foreach (group[i])
      wait_readmitted(group[i], READMIT_GOAL);
  endtask

  // --------------------------------------------------------------------------
  // Every slot held by one stopped queue
  // --------------------------------------------------------------------------
  // Queue (source, out, tc) is the only queue of the core that holds cells
  // when the four slots place their markers, so each slot waits on that one
  // count alone and no other report can cover a count that falls early. No
  // slot may be freed while out is stopped.
  localparam int LONE_CELLS = 4;
  localparam int LONE_HOLD  = 1500;

  task automatic one_queue_markers(input int source, input int out, input int tc, input int filler,
                                   input int group[$]);
    int        flow;
    bit [31:0] value;

    flow = endpoint_of(out, 0);
    drain_interval[out] = MAC_STOPPED;
    for (int i = 0; i < TX_CREDITS; i++)
      send_one(filler, flow, 0);
    repeat (150) @(posedge clk);
    if (mac_tx_fill[out] != TX_CREDITS)
      fail("transmit buffer not full before the one queue marker check");

    for (int i = 0; i < LONE_CELLS; i++)
      send_one(source, flow, tc);
    repeat (100) @(posedge clk);
    foreach (group[i])
      contain(group[i]);
    repeat (LONE_HOLD) @(posedge clk);
    expect_in_slots(group, $sformatf("output %0d is stopped and only its queue of class %0d in slice %0d holds cells",
                                     out, tc, source));

    // The hold must have reached the drain step of every slot
    foreach (group[i])
      wait_step(group[i], 4, 200, value);

    drain_interval[out] = 1;
    foreach (group[i])
      wait_readmitted(group[i], READMIT_GOAL);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Drain preference of the first slot in the order
  // --------------------------------------------------------------------------
  // Queue (source, out, tc) holds PREFER_AHEAD cells, the last of them
  // carrying the markers of slots 0 and 1, and PREFER_BEHIND more behind
  // them, so it stays deep enough to offer in every cycle. Queue (other, out,
  // other_tc) fills only after those markers. Slot 0 then places again and
  // moves behind slot 1 in the drain order, so slot 1 is preferred and only
  // the first queue holds its marker. Once out is released, no cell of the
  // second queue may reach out before the marked cell.
  localparam int PREFER_AHEAD  = 8;
  localparam int PREFER_BEHIND = 16;

  bit order_on;
  int order_out;
  int order_tc[$];

  always @(posedge clk)
    if (order_on && mac_tx_valid[order_out] && mac_core_ready[order_out] && !mac_link_fault_pin[order_out])
      order_tc.push_back(int'(mac_tx_sideband[order_out*SIDEBAND_W + SB_TC_LO +: TC_W]));

  task automatic drain_preference(input int source, input int out, input int tc, input int other,
                                  input int other_tc, input int filler, input int first, input int second);
    int        flow;
    int        ahead;
    bit [31:0] value;

    flow = endpoint_of(out, 0);
    drain_interval[out] = MAC_STOPPED;
    for (int i = 0; i < TX_CREDITS; i++)
      send_one(filler, flow, 0);
    repeat (150) @(posedge clk);
    if (mac_tx_fill[out] != TX_CREDITS)
      fail("transmit buffer not full before the drain preference check");

    // Markers of both slots on the last cell ahead
    for (int i = 0; i < PREFER_AHEAD; i++)
      send_one(source, flow, tc);
    repeat (100) @(posedge clk);
    contain(first);
    contain(second);
    read_reg(REG_SLOT + 12'(4), value);
    if (!value[31] || int'(value[9:0]) != second)
      fail($sformatf("the preference check needs endpoint %0d in SLOT 1, which reads %h", second, value));
    wait_step(first, 4, 2000, value);
    wait_step(second, 4, 2000, value);

    // Cells behind the markers, and the unmarked queue
    for (int i = 0; i < PREFER_BEHIND; i++) begin
      send_one(source, flow, tc);
      send_one(other, flow, other_tc);
    end
    repeat (100) @(posedge clk);

    // Slot 0 again, behind slot 1
    contain(first);
    repeat (100) @(posedge clk);
    wait_step(first, 4, 2000, value);

    order_tc.delete();
    order_out = out;
    order_on  = 1;
    drain_interval[out] = 1;
    wait_readmitted(second, READMIT_GOAL);
    wait_readmitted(first, READMIT_GOAL);
    order_on = 0;
    ahead    = 0;
    while (ahead < order_tc.size() && order_tc[ahead] == tc)
      ahead++;
    note($sformatf("output %0d: %0d cells of class %0d before the first of class %0d", out, ahead, tc, other_tc));
    if (ahead < PREFER_AHEAD)
      fail($sformatf("class %0d from port %0d reached output %0d after %0d of the %0d cells up to slot 1's marker in class %0d from port %0d, while only that queue held the marker",
                     other_tc, other, out, ahead, PREFER_AHEAD, tc, source));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Marker counts of single queues
  // --------------------------------------------------------------------------
  // Queue (source, 0, 2) holds the markers of all four slots, and the slot
  // 0 endpoint restarts until the queue holds seven cells with its bit. The
  // seventh round must be placed at once, so the slot is freed before the
  // SINGLE_BEHIND cells queued after it leave. Queue (source, 6, 1) then
  // takes seven rounds of the slot 1 endpoint while its neighbour (source,
  // 6, 0) stays empty, and an eighth must wait. Once output 0 has drained,
  // output 6 alone holds slot 1, which must stay busy while 6 is stopped.
  localparam int SINGLE_ROUNDS   = 7;
  localparam int SINGLE_BEHIND   = 16;
  localparam int SINGLE_INTERVAL = 128;

  task automatic single_queue_counts(input int source, input int filler_0, input int filler_6,
                                     input int group[$]);
    int        flow_0;
    int        flow_6;
    int        sent;
    int        behind;
    bit [31:0] value;

    // Both outputs stopped behind full transmit buffers
    flow_0 = endpoint_of(0, 0);
    flow_6 = endpoint_of(6, 0);
    drain_interval[0] = MAC_STOPPED;
    drain_interval[6] = MAC_STOPPED;
    for (int i = 0; i < TX_CREDITS; i++) begin
      send_one(filler_0, flow_0, 0);
      send_one(filler_6, flow_6, 0);
    end
    repeat (150) @(posedge clk);
    if (mac_tx_fill[0] != TX_CREDITS || mac_tx_fill[6] != TX_CREDITS)
      fail("transmit buffers not full before the single queue marker check");

    // Every slot on the first cell
    send_one(source, flow_0, 2);
    repeat (100) @(posedge clk);
    foreach (group[i])
      contain(group[i]);
    for (int s = 0; s < 2; s++) begin
      read_reg(REG_SLOT + 12'(4 * s), value);
      if (!value[31] || int'(value[9:0]) != group[s])
        fail($sformatf("the single queue check needs endpoint %0d in SLOT %0d, which reads %h", group[s], s, value));
    end
    foreach (group[i])
      wait_step(group[i], 4, 2000, value);

    // Slot 0 up to seven in queue (source, 0, 2)
    for (int round = 1; round < SINGLE_ROUNDS; round++) begin
      send_one(source, flow_0, 2);
      repeat (100) @(posedge clk);
      contain(group[0]);
      repeat (100) @(posedge clk);
      wait_step(group[0], 4, 2000, value);
    end
    repeat (100) @(posedge clk);
    for (int i = 0; i < SINGLE_BEHIND; i++)
      send_one(source, flow_0, 2);

    // Slot 1 up to seven in queue (source, 6, 1), then an eighth round
    for (int round = 0; round <= SINGLE_ROUNDS; round++) begin
      send_one(source, flow_6, 1);
      repeat (100) @(posedge clk);
      contain(group[1]);
      repeat (100) @(posedge clk);
      wait_step(group[1], 4, 2000, value);
    end

    // Output 0 drains slowly
    order_tc.delete();
    order_out = 0;
    order_on  = 1;
    drain_interval[0] = SINGLE_INTERVAL;
    wait_readmitted(group[0], SINGLE_INTERVAL * (TX_CREDITS + SINGLE_ROUNDS + SINGLE_BEHIND));
    sent = 0;
    foreach (order_tc[i])
      if (order_tc[i] == 2)
        sent++;
    behind = sent > SINGLE_ROUNDS ? sent - SINGLE_ROUNDS : 0;
    if (behind > SINGLE_BEHIND / 2)
      fail($sformatf("endpoint %0d left recovery after %0d of the %0d cells behind its seventh marker in queue (%0d, 0, 2)",
                     group[0], behind, SINGLE_BEHIND, source));

    // Output 6 alone holds slot 1
    while (sent < SINGLE_ROUNDS + SINGLE_BEHIND) begin
      @(posedge clk);
      sent = 0;
      foreach (order_tc[i])
        if (order_tc[i] == 2)
          sent++;
    end
    order_on = 0;
    repeat (300) @(posedge clk);
    expect_in_slots('{group[1]}, $sformatf("%0d rounds of its markers wait in queue (%0d, 6, 1) at stopped output 6",
                                           SINGLE_ROUNDS + 1, source));

    drain_interval[0] = 1;
    drain_interval[6] = 1;
    for (int i = 1; i < NUM_SLOTS; i++)
      wait_readmitted(group[i], READMIT_GOAL);
    drain();
  endtask
