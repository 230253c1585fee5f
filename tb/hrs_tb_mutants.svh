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
