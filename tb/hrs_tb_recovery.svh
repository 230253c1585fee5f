// ============================================================================
// hrs_tb_recovery.svh : readmission, waiting containment and epoch wrap cases
// ============================================================================

  localparam int PROBE_INTERVAL = 4;
  localparam int SWEEP_SPACING  = 512;
  localparam int FILL_CYCLES    = 900;
  localparam int MAC_STOPPED    = 1_000_000;

  // --------------------------------------------------------------------------
  // Readmission seen at the ports
  // --------------------------------------------------------------------------
  task automatic watch(input int endpoint, input int epoch);
    watch_epoch[endpoint]      = epoch;
    watch_after[endpoint]      = cycle;
    watch_first_sent[endpoint] = -1;
  endtask

  // Flits that the core holds for one output and must deliver
  function automatic int queued_for(int port);
    int count;
    count = 0;
    foreach (model.flits[id])
      if (model.flits[id].dest == port && model.flits[id].fate == FATE_DELIVER)
        count++;
    return count;
  endfunction

  // Every port fills its buffer for one output in class 0 and then sends
  // class 1 traffic behind the markers. The endpoints of the group are
  // contained spacing cycles apart, the output's own endpoint first. Each
  // readmission is timed from the first cycle of its CONTAIN write, so the
  // APB crossing is included, to the receive edge of the first probe flit
  // of the endpoint that is delivered with its new epoch. Probes come every
  // fourth cycle between the flits of ports other than the output's own,
  // so the figure is at most four cycles late.
  task automatic readmit_round(input int out, input int group[$], input int spacing, output int worst);
    longint start;
    fill_for(out);

    // New traffic, probes
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_tc[p]        = 1;
      gen_endpoints[p] = '{endpoint_of(out, 1)};
    end
    start_probes(out, group);

    // Containments
    start = cycle;
    foreach (group[i]) begin
      while (cycle < start + i * spacing)
        @(posedge clk);
      watch(group[i], model.epoch_after(group[i]));
      contain(group[i]);
    end
    readmit_figures(group, worst);
  endtask

  // Every port fills its buffer for the output in class 0.
  task automatic fill_for(input int out);
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_endpoints[p].delete();
      set_mode(p, GEN_FIXED, out, 0);
    end
    repeat (FILL_CYCLES) @(posedge clk);
    note($sformatf("%0d flits held for output %0d before the containment", queued_for(out), out));
  endtask

  // One probing port for each endpoint of the group, skipping the output
  function automatic void start_probes(int out, int group[$]);
    int port;
    port = 0;
    foreach (group[i]) begin
      if (port == out)
        port++;
      probe_endpoint[port] = group[i];
      probe_interval[port] = PROBE_INTERVAL;
      probe_next[port]     = cycle;
      port++;
    end
  endfunction

  // Wait for the first probe of each endpoint with its new epoch, and
  // return the worst readmission of the group
  task automatic readmit_figures(input int group[$], output int worst);
    int     figure;
    bit     waiting;
    longint deadline;
    deadline = cycle + 2 * READMIT_GOAL;
    do begin
      @(posedge clk);
      waiting = 0;
      foreach (group[i])
        if (watch_first_sent[group[i]] < 0)
          waiting = 1;
    end while (waiting && cycle < deadline);

    worst = 0;
    foreach (group[i]) begin
      if (watch_first_sent[group[i]] < 0)
        figure = 2 * READMIT_GOAL;
      else
        figure = int'(watch_first_sent[group[i]] - contain_cycle[group[i]]);
      note($sformatf("endpoint %0d contained at %0d, readmitted after %0d cycles",
                     group[i], contain_cycle[group[i]], figure));
      if (figure > worst)
        worst = figure;
    end

    for (int p = 0; p < NUM_PORTS; p++)
      probe_interval[p] = 0;
    foreach (group[i])
      wait_readmitted(group[i], 2000);
    for (int s = 0; s < NUM_PORTS; s += 3)
      check_entry(group[0], s, 1);
  endtask

  // --------------------------------------------------------------------------
  // Later markers on the same output
  // --------------------------------------------------------------------------
  // Poll the slot registers until the endpoint holds a slot.
  task automatic find_slot(input int endpoint, input int limit, output int slot);
    bit [31:0] value;
    longint    deadline;
    slot     = -1;
    deadline = cycle + limit;
    while (slot < 0 && cycle < deadline)
      for (int s = 0; s < NUM_SLOTS && slot < 0; s++) begin
        read_reg(REG_SLOT + 12'(4 * s), value);
        if (value[31] && int'(value[9:0]) == endpoint)
          slot = s;
      end
  endtask

  // Poll one slot until it shows the step for the endpoint, and return the
  // first cycle of the read that saw it, or -1.
  task automatic poll_slot_step(input int slot, input int endpoint, input int step, input int limit,
                                output longint seen);
    bit [31:0] value;
    longint    deadline;
    seen     = -1;
    deadline = cycle + limit;
    while (seen < 0 && cycle < deadline) begin
      read_reg(REG_SLOT + 12'(4 * slot), value);
      if (value[31] && int'(value[9:0]) == endpoint && int'(value[18:16]) == step)
        seen = apb_begin;
    end
  endtask

  // Class 0 traffic keeps all eight buffers full for the output until the
  // first slot has placed its markers, so 2,048 cells lie ahead of them.
  // Class 1 traffic for the output then follows behind the markers. The
  // second containment comes LATER_CONTAIN cycles after the first, so its
  // markers land about 1,000 cycles into the first drain and find about as
  // many cells in the class 1 queues. The first readmission must still come
  // within the budget.
  localparam int LATER_CONTAIN = 1000;
  localparam int STEP_DRAIN    = 4;

  task automatic later_markers_round(input int out, input int first, input int second, output int worst);
    int     group[$];
    int     slot;
    longint first_placed;
    longint second_placed;
    drain();
    fill_for(out);
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p] = '{endpoint_of(out, 1)};
    group = '{first, second};
    start_probes(out, group);
    watch(first, model.epoch_after(first));
    contain(first);

    // Class 1 traffic once the first markers are placed
    find_slot(first, 400, slot);
    if (slot < 0)
      fail($sformatf("D18: endpoint %0d never took a slot", first));
    else
      poll_slot_step(slot, first, STEP_DRAIN, 1500, first_placed);
    if (slot >= 0 && first_placed < 0)
      fail($sformatf("D18: slot %0d of endpoint %0d never reached its drain", slot, first));
    for (int p = 0; p < NUM_PORTS; p++)
      gen_tc[p] = 1;
    note($sformatf("D18: first markers placed by %0d, %0d cycles after the containment",
                   first_placed, first_placed - contain_cycle[first]));

    // Second containment
    while (cycle < contain_cycle[first] + LATER_CONTAIN)
      @(posedge clk);
    watch(second, model.epoch_after(second));
    contain(second);
    find_slot(second, 400, slot);
    second_placed = -1;
    if (slot >= 0)
      poll_slot_step(slot, second, STEP_DRAIN, 1500, second_placed);
    if (second_placed < 0)
      fail($sformatf("D18: endpoint %0d never reached its drain", second));
    else
      note($sformatf("D18: second markers placed by %0d, %0d cycles into the first drain",
                     second_placed, second_placed - first_placed));
    readmit_figures(group, worst);
  endtask

  // --------------------------------------------------------------------------
  // readmit: eight full buffers for one output, alone, with three more
  // sweeps over the drain, with a second slot's markers in the drain, with
  // a repeated containment, behind repeated updates and after eight fast
  // containments, then the drain preference of the first slot in the order
  // --------------------------------------------------------------------------
  // The three later containments are spaced by a sweep, so that each slot
  // joins the running sweep near its end and the sweeps close one grant
  // cycle in four over most of the first endpoint's drain.
  task automatic run_readmit();
    bit [31:0] value;
    int        stale;
    int        dropped;
    int        out;
    int        group[$];
    int        alone;
    int        joined;
    int        later;
    int        figure;
    reset_all();
    program_routes();
    out = 2;

    group = '{endpoint_of(out, 0)};
    readmit_round(out, group, 0, alone);
    note($sformatf("one containment: readmission after %0d cycles", alone));

    group = '{endpoint_of(out, 0), endpoint_of(5, 0), endpoint_of(6, 0), endpoint_of(7, 0)};
    readmit_round(out, group, SWEEP_SPACING, joined);
    note($sformatf("four containments: worst readmission after %0d cycles", joined));

    later_markers_round(out, endpoint_of(out, 0), endpoint_of(5, 0), later);
    note($sformatf("D18: worst readmission after %0d cycles", later));
    if (later > READMIT_GOAL)
      fail($sformatf("D18: readmission after %0d cycles with a second slot's markers in the first drain and class 1 traffic behind the first markers, limit %0d",
                     later, READMIT_GOAL));
    repeat_points(out);
    worst_sum(out);
    fast_repeat_points(out);

    figure = alone > joined ? alone : joined;
    figure = later > figure ? later : figure;
    $display("FIGURE readmit_cycles %0d", figure);
    if (figure > READMIT_GOAL)
      fail($sformatf("readmission after %0d cycles, limit %0d", figure, READMIT_GOAL));
    drain();

    // Stale cells were queued for the contained endpoints' outputs, probes
    // included, and every one freed at dequeue must leave an egress as a
    // dropped flit.
    stale = 0;
    dropped = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_reg(REG_STALE_FREE + 12'(4 * p), value);
      stale += int'(value[15:0]);
      read_reg(REG_TX_DROP + 12'(4 * p), value);
      dropped += int'(value[15:0]);
    end
    note($sformatf("%0d stale cells freed, %0d flits dropped at the egresses", stale, dropped));
    if (stale == 0)
      fail("no stale cell freed after a containment at full load");
    if (dropped < stale)
      fail($sformatf("TX_DROP over all outputs = %0d below the %0d stale cells freed", dropped, stale));
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
    drain_preference(5, 0, 1, 2, 2, 6, endpoint_of(3, 1), endpoint_of(4, 1));
    check_credits();
    check_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // Epoch wrap
  // --------------------------------------------------------------------------
  // Poll the slot of the endpoint until it shows the step, and return the
  // register.
  task automatic wait_step(input int endpoint, input int step, input int limit, output bit [31:0] value);
    bit     found;
    longint deadline;
    found    = 0;
    deadline = cycle + limit;
    while (!found && cycle < deadline)
      for (int s = 0; s < NUM_SLOTS && !found; s++) begin
        read_reg(REG_SLOT + 12'(4 * s), value);
        found = value[31] && int'(value[9:0]) == endpoint && int'(value[18:16]) == step;
      end
    if (!found)
      fail($sformatf("endpoint %0d never showed slot step %0d", endpoint, step));
  endtask

  task automatic counter_step(input bit [11:0] addr, input bit [31:0] previous, input int step,
                              input string what);
    bit [31:0] value;
    read_reg(addr, value);
    if (value[15:0] != previous[15:0] + 16'(step))
      fail($sformatf("%s went from %0d to %0d, expected %0d more", what, previous[15:0], value[15:0], step));
  endtask

  // A containment of an endpoint whose slot has made its fifteen updates
  // must be merged: no wait (STATUS.contain_wait), and the slot keeps its
  // drain step and epoch.
  task automatic expect_merged(input int endpoint, input int epoch, input string what);
    bit [31:0] value;
    int        slot;
    read_reg(REG_STATUS, value);
    if (value[5])
      fail($sformatf("%s of endpoint %0d waits (STATUS.contain_wait)", what, endpoint));
    repeat (100) @(posedge clk);
    find_slot(endpoint, 200, slot);
    if (slot < 0) begin
      fail($sformatf("endpoint %0d left its slot after the %s", endpoint, what));
      return;
    end
    read_reg(REG_SLOT + 12'(4 * slot), value);
    if (int'(value[18:16]) != STEP_DRAIN || int'(value[13:10]) != epoch)
      fail($sformatf("%s of endpoint %0d not merged: SLOT %0d step %0d epoch %0d, expected step %0d epoch %0d",
                     what, endpoint, slot, value[18:16], value[13:10], STEP_DRAIN, epoch));
  endtask

  // One cell of an endpoint waits in each of two queues whose MACs take
  // nothing, so neither queue can drain. The endpoint is contained fifteen
  // times in one slot life, which takes its 4-bit epoch to one step short of
  // the value stamped in both cells, and then a sixteenth and a seventeenth
  // time, which are merged into the running containment. The first output
  // is released while the slot is busy, and the marker behind the second
  // cell must hold the slot until the second output is released. Every flit
  // goes in class tc.
  task automatic epoch_wrap(input int source, input int first_out, input int second_out, input int tc = 0);
    bit [31:0] value;
    bit [31:0] stale_before;
    bit [31:0] drop_before;
    bit        busy;
    bit        in_slot;
    int        endpoint;
    int        stamped;
    int        spent;
    endpoint = endpoint_of(first_out, 2);
    if (!model.route_valid[endpoint] || model.route_port[endpoint] != first_out)
      route(endpoint, first_out);
    stamped  = model.epoch[endpoint];
    spent    = (stamped + EPOCHS - 1) % EPOCHS;
    watch(endpoint, stamped);
    drain_interval[first_out]  = MAC_STOPPED;
    drain_interval[second_out] = MAC_STOPPED;

    // One cell behind a full transmit buffer at each output
    for (int i = 0; i < TX_CREDITS; i++)
      send_one(source, endpoint_of(first_out, 0), tc);
    send_one(source, endpoint, tc);
    repeat (150) @(posedge clk);
    route(endpoint, second_out);
    repeat (80) @(posedge clk);
    for (int i = 0; i < TX_CREDITS; i++)
      send_one(source, endpoint_of(second_out, 0), tc);
    send_one(source, endpoint, tc);
    repeat (150) @(posedge clk);
    if (mac_tx_fill[first_out] != TX_CREDITS || mac_tx_fill[second_out] != TX_CREDITS)
      fail("transmit buffers not full before the epoch steps");

    // First containment: its sweep marks both cells
    contain(endpoint);
    wait_step(endpoint, STEP_DRAIN, 2000, value);

    // Fourteen more spend the slot's updates
    for (int i = 2; i < EPOCHS; i++)
      contain(endpoint);
    wait_step(endpoint, STEP_DRAIN, 2000, value);
    if (model.epoch[endpoint] != spent || int'(value[13:10]) != spent)
      fail($sformatf("slot epoch %0d after %0d containments, cells stamped %0d",
                     value[13:10], EPOCHS - 1, stamped));
    check_entry(endpoint, 4, 0);

    // A route write while the endpoint holds its slot leaves it not admitted
    route(endpoint, second_out);
    check_entry(endpoint, 4, 0);

    // Sixteenth containment
    contain(endpoint);
    expect_merged(endpoint, spent, "sixteenth containment");
    repeat (300) @(posedge clk);
    recovery_busy(endpoint, busy, in_slot);
    if (!in_slot)
      fail("slot freed while both cells of the endpoint were queued");

    // First output released
    read_reg(REG_STALE_FREE + 12'(4 * source), stale_before);
    read_reg(REG_TX_DROP + 12'(4 * first_out), drop_before);
    drain_interval[first_out] = 1;
    repeat (300) @(posedge clk);
    counter_step(REG_STALE_FREE + 12'(4 * source), stale_before, 1, "STALE_FREE");
    counter_step(REG_TX_DROP + 12'(4 * first_out), drop_before, 1, "TX_DROP");
    recovery_busy(endpoint, busy, in_slot);
    if (!in_slot)
      fail("slot freed while a marked cell of the endpoint was still queued");

    // Seventeenth containment, then the second output
    contain(endpoint);
    expect_merged(endpoint, spent, "seventeenth containment");
    repeat (300) @(posedge clk);
    recovery_busy(endpoint, busy, in_slot);
    if (!in_slot)
      fail("slot freed after the seventeenth containment with a cell still queued");
    read_reg(REG_STALE_FREE + 12'(4 * source), stale_before);
    read_reg(REG_TX_DROP + 12'(4 * second_out), drop_before);
    drain_interval[second_out] = 1;
    wait_readmitted(endpoint, READMIT_GOAL);
    counter_step(REG_STALE_FREE + 12'(4 * source), stale_before, 1, "STALE_FREE");
    counter_step(REG_TX_DROP + 12'(4 * second_out), drop_before, 1, "TX_DROP");
    check_entry(endpoint, 2, 1);

    if (watch_first_sent[endpoint] >= 0)
      fail($sformatf("cell of endpoint %0d with epoch %0d delivered after %0d containments",
                     endpoint, stamped, EPOCHS + 1));
    watch_epoch[endpoint] = -1;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Link fault interrupt of a merged fault
  // --------------------------------------------------------------------------
  task automatic clear_irq_status(input string what);
    bit [31:0] value;
    write_reg(REG_IRQ_STATUS, 32'h7);
    read_reg(REG_IRQ_STATUS, value);
    if (value[IRQ_LINK_FAULT])
      fail($sformatf("%s: IRQ_STATUS %h after its clear, before the fault", what, value));
  endtask

  task automatic expect_fault_irq(input string what);
    bit [31:0] value;
    longint    deadline;
    deadline = cycle + 200;
    do
      read_reg(REG_IRQ_STATUS, value);
    while (!value[IRQ_LINK_FAULT] && cycle < deadline);
    if (!value[IRQ_LINK_FAULT])
      fail($sformatf("%s did not set IRQ_STATUS.link_fault (IRQ_STATUS %h)", what, value));
  endtask

  // --------------------------------------------------------------------------
  // Sixteen fast link faults in one slot life
  // --------------------------------------------------------------------------
  // One cell of the endpoint waits behind a full transmit buffer, and the
  // link of the port that attaches it faults sixteen times within 192
  // cycles, far less than a sweep. The slot makes fifteen updates and the
  // sixteenth containment is merged, so the epoch stays one step short of
  // the cell's stamp. A seventeenth fault, after IRQ_STATUS is cleared, is
  // merged too and must still set link_fault. The cell must leave with the
  // drop bit once the output drains. Probes of the endpoint from probe_port
  // time its readmission from the sixteenth fault, which must come within
  // the budget.
  localparam int FAULT_HIGH = 6;
  localparam int FAULT_LOW  = 6;

  task automatic fault_wrap(input int source, input int out, input int port, input int probe_port);
    bit [31:0] value;
    bit [31:0] stale_before;
    bit [31:0] drop_before;
    int        endpoint;
    int        other;
    int        stamped;
    int        spent;
    int        figure;
    longint    last_fault;
    endpoint = endpoint_of(out, 2);
    other    = endpoint_of(out, 0);
    attach(port, endpoint);
    stamped = model.epoch[endpoint];
    spent   = (stamped + EPOCHS - 1) % EPOCHS;
    watch_update(endpoint);
    drain_interval[out] = MAC_STOPPED;

    // Seventeen cells, the endpoint's cell, four more
    for (int i = 0; i <= TX_CREDITS; i++)
      send_one(source, other, 0);
    send_one(source, endpoint, 0);
    for (int i = 0; i < 4; i++)
      send_one(source, other, 0);
    repeat (150) @(posedge clk);
    if (mac_tx_fill[out] != TX_CREDITS)
      fail("transmit buffer not full before the link faults");
    read_reg(REG_STALE_FREE + 12'(4 * source), stale_before);
    read_reg(REG_TX_DROP + 12'(4 * out), drop_before);

    // Sixteen faults
    contain_cycle[endpoint] = cycle;
    for (int i = 0; i < EPOCHS; i++) begin
      last_fault = cycle;
      mac_link_fault[port] <= 1;
      model.link_fault(port, cycle);
      repeat (FAULT_HIGH) @(posedge clk);
      mac_link_fault[port] <= 0;
      model.link_up(port, cycle);
      repeat (FAULT_LOW) @(posedge clk);
    end

    // Seventeenth fault, merged
    clear_irq_status($sformatf("D30: seventeenth link fault on port %0d", port));
    mac_link_fault[port] <= 1;
    model.link_fault(port, cycle);
    repeat (FAULT_HIGH) @(posedge clk);
    mac_link_fault[port] <= 0;
    model.link_up(port, cycle);
    expect_fault_irq($sformatf("D30: seventeenth link fault on port %0d, merged into the slot of endpoint %0d",
                               port, endpoint));
    watch(endpoint, spent);
    probe_endpoint[probe_port] = endpoint;
    probe_interval[probe_port] = PROBE_INTERVAL;
    probe_next[probe_port]     = cycle;
    read_reg(REG_STATUS, value);
    if (value[5])
      fail($sformatf("sixteenth fast containment of endpoint %0d waits (STATUS.contain_wait)", endpoint));

    // Drain step with the fifteenth epoch
    wait_step(endpoint, STEP_DRAIN, 3000, value);
    if (int'(value[13:10]) != spent || model.epoch[endpoint] != spent)
      fail($sformatf("slot epoch %0d after %0d fast link faults, cells stamped %0d, expected %0d",
                     value[13:10], EPOCHS, stamped, spent));

    drain_interval[out] = 1;
    wait_readmitted(endpoint, READMIT_GOAL);
    probe_interval[probe_port] = 0;
    if (watch_first_sent[endpoint] < 0) begin
      fail($sformatf("no probe of endpoint %0d delivered with epoch %0d", endpoint, spent));
    end else begin
      figure = int'(watch_first_sent[endpoint] - last_fault);
      note($sformatf("endpoint %0d readmitted %0d cycles after the last of %0d fast link faults",
                     endpoint, figure, EPOCHS));
      if (figure > READMIT_GOAL)
        fail($sformatf("endpoint %0d readmitted %0d cycles after the last of %0d fast link faults, limit %0d",
                       endpoint, figure, EPOCHS, READMIT_GOAL));
    end
    counter_step(REG_STALE_FREE + 12'(4 * source), stale_before, 1, "STALE_FREE");
    counter_step(REG_TX_DROP + 12'(4 * out), drop_before, 1, "TX_DROP");
    check_entry(endpoint, out, 1);
    if (watch_last_old[endpoint] >= 0)
      fail($sformatf("cell of endpoint %0d with epoch %0d delivered after %0d fast link faults",
                     endpoint, stamped, EPOCHS));
    watch_epoch[endpoint]     = -1;
    watch_old_epoch[endpoint] = -1;
    attach(port, 0, 0);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Port moved to other endpoints while its readmission waits
  // --------------------------------------------------------------------------
  task automatic wait_slot_free(input int endpoint, input int limit);
    bit [31:0] value;
    bit        held;
    longint    deadline;
    deadline = cycle + limit;
    do begin
      held = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        read_reg(REG_SLOT + 12'(4 * s), value);
        held = held | (value[31] && int'(value[9:0]) == endpoint);
      end
    end while (held && cycle < deadline);
    if (held)
      fail($sformatf("slot of endpoint %0d still busy after %0d cycles", endpoint, limit));
  endtask

  // The port's link is down and the readmission of its endpoint waits.
  // The port is then attached to a second endpoint, which is contained and
  // must be admitted when its own slot frees, since the port holds one
  // waiting readmission. A third endpoint, held in its drain by a stopped
  // output, is attached before link-up. Link-up must admit the first
  // endpoint and leave the third contained until its markers return.
  task automatic port_moved(input int port, input int stopped);
    bit [31:0] status;
    bit        busy;
    bit        in_slot;
    int        first;
    int        second;
    int        third;
    longint    deadline;
    first  = model.port_endpoint[port];
    second = endpoint_of(port, 1);
    third  = endpoint_of(stopped, 1);

    // Second endpoint, and a route write for the first
    attach(port, second);
    route(first, port);
    check_entry(first, 5, 0);
    contain(second);
    wait_slot_free(second, 3000);
    repeat (100) @(posedge clk);
    check_entry(second, 0, 1);
    model.readmitted(second, apb_end);
    expect_reg(REG_STATUS, 32'h1 << (16 + port), 32'h1 << (16 + port));

    // Third endpoint held in its drain
    drain_interval[stopped] = MAC_STOPPED;
    repeat (100) @(posedge clk);
    contain(third);
    wait_step(third, 4, 2000, status);
    attach(port, third);

    // Link-up admits the first endpoint only
    mac_link_fault[port] <= 0;
    model.link_up(port, cycle);
    deadline = cycle + 2000;
    do
      read_reg(REG_STATUS, status);
    while (status[16 + port] && cycle < deadline);
    if (status[16 + port])
      fail($sformatf("readmission on port %0d still waits after link-up", port));
    for (int s = 0; s < NUM_PORTS; s += 3)
      check_entry(first, s, 1);
    model.readmitted(first, apb_end);
    check_entry(third, 2, 0);
    recovery_busy(third, busy, in_slot);
    if (!in_slot)
      fail($sformatf("slot of endpoint %0d freed with output %0d stopped", third, stopped));

    // Third endpoint once its markers return
    drain_interval[stopped] = 1;
    wait_readmitted(third, 3000);
    check_entry(third, 6, 1);
  endtask

  // --------------------------------------------------------------------------
  // Port fault that waits for a slot while PORT_EP changes
  // --------------------------------------------------------------------------
  // The slots of four endpoints are held in their drain by a stopped output,
  // so the containment from a link fault waits for a slot. PORT_EP of the
  // port is written during the wait, to attach another endpoint or to
  // detach the port, and the link then fails again. That fault is merged
  // into the waiting containment and must set IRQ_STATUS.link_fault. The
  // endpoint whose link failed must be the one contained when a slot frees,
  // and the endpoint named by the write must keep its epoch and stay
  // admitted.
  localparam int HELD_CELLS      = 8;
  localparam int BEHIND_CELLS    = 64;
  localparam int BEHIND_INTERVAL = 16;

  task automatic waiting_port_fault(input int port, input int written, input bit attached,
                                    input int held_out, input int source);
    bit [31:0] value;
    int        group[$];
    int        failed;
    int        seen;
    string     what;
    longint    deadline;
    failed = model.port_endpoint[port];
    what   = attached ? $sformatf("attached to endpoint %0d", written) : "detached";
    group  = '{endpoint_of(0, 1), endpoint_of(1, 1), endpoint_of(2, 1), endpoint_of(7, 1)};

    // Four slots held by one stopped output
    drain_interval[held_out] = MAC_STOPPED;
    for (int i = 0; i < TX_CREDITS + HELD_CELLS; i++)
      send_one(source, endpoint_of(held_out, 0), 0);
    repeat (200) @(posedge clk);
    foreach (group[i])
      contain(group[i]);
    repeat (800) @(posedge clk);
    expect_in_slots(group, $sformatf("its markers wait behind stopped output %0d", held_out));

    // Link fault, then the PORT_EP write while it waits
    mac_link_fault[port] <= 1;
    model.link_fault(port, cycle);
    contain_cycle[failed] = cycle;
    repeat (20) @(posedge clk);
    read_reg(REG_STATUS, value);
    if (!value[5])
      fail($sformatf("D21: link fault on port %0d with four slots busy does not wait (STATUS %h)", port, value));
    attach(port, written, attached);
    read_reg(REG_STATUS, value);
    if (!value[5])
      fail($sformatf("D21: containment for port %0d no longer waits after the PORT_EP write", port));

    // Second fault, merged. The link comes up for four cycles, too few for
    // the output to reach UP, so the model keeps one fault and no new
    // containment.
    clear_irq_status($sformatf("D21: second link fault on port %0d", port));
    mac_link_fault[port] <= 0;
    repeat (4) @(posedge clk);
    mac_link_fault[port] <= 1;
    expect_fault_irq($sformatf("D21: second link fault on port %0d, merged into its waiting containment", port));
    read_reg(REG_STATUS, value);
    if (!value[5])
      fail($sformatf("D21: containment for port %0d no longer waits after its second link fault", port));

    // A slot frees, and the failed endpoint must take it. The output then
    // runs slowly, and the cells queued behind the four slots' markers hold
    // the new slot in its drain while the tables are read.
    for (int i = 0; i < BEHIND_CELLS; i++)
      send_one(source, endpoint_of(held_out, 0), 0);
    repeat (100) @(posedge clk);
    drain_interval[held_out] = BEHIND_INTERVAL;
    seen     = -1;
    deadline = cycle + 3000;
    while (seen < 0 && cycle < deadline)
      for (int s = 0; s < NUM_SLOTS && seen < 0; s++) begin
        read_reg(REG_SLOT + 12'(4 * s), value);
        if (value[31] && value[18:16] >= 2 && !(int'(value[9:0]) inside {group}))
          seen = int'(value[9:0]);
      end
    if (seen < 0)
      fail($sformatf("D21: link fault on port %0d, %s during the wait for a slot, contained no endpoint within 3000 cycles",
                     port, what));
    else if (seen != failed)
      fail($sformatf("D21: link fault on port %0d, %s during the wait for a slot, contained endpoint %0d instead of endpoint %0d whose link failed",
                     port, what, seen, failed));
    for (int s = 0; s < NUM_PORTS; s += 3)
      d21_entry(failed, s, 0, $sformatf("endpoint %0d whose link failed on port %0d", failed, port));
    for (int s = 0; s < NUM_PORTS; s += 3)
      d21_entry(written, s, 1, $sformatf("endpoint %0d named by the PORT_EP write", written));
    drain_interval[held_out] = 1;

    // The failed endpoint is no longer attached to the port, so no register
    // shows a readmission waiting for it. Its entry is read once the link is
    // up again.
    foreach (group[i])
      wait_readmitted(group[i], 3000);
    wait_readmitted(failed, 3000);
    mac_link_fault[port] <= 0;
    model.link_up(port, cycle);
    repeat (100) @(posedge clk);
    check_entry(failed, 4, 1);
    check_entry(written, 4, 1);
    attach(port, failed);
    drain();
  endtask

  task automatic d21_entry(input int endpoint, input int slice, input bit admitted, input string what);
    bit [31:0] value;
    write_reg(REG_ROUTE_SEL, (32'(slice) << 16) | 32'(endpoint));
    read_reg(REG_ROUTE_ENTRY, value);
    if (value[15:0] !== model.entry(endpoint, admitted))
      fail($sformatf("D21: slice %0d entry of %s is %h, expected %h", slice, what, value[15:0],
                     model.entry(endpoint, admitted)));
  endtask

  // --------------------------------------------------------------------------
  // Readmission behind repeated table updates
  // --------------------------------------------------------------------------
  // Endpoints attached to three ports hold the other three slots, and a
  // fourth endpoint on a healthy port is contained over APB. A stopped
  // output holds all four slots in their drain until it is released. The
  // readmission of the fourth endpoint is timed from the release to the
  // first probe sent with its new epoch, once alone and once while the
  // three links fail again and again. Each of the three endpoints is then
  // contained every REPEAT_SPACING cycles, the ports in turn, so its slot
  // restarts and asks for a table update, and the updates queue up without
  // a gap. With the traffic of this case an update takes 5 to 11 cycles.
  // A waiting readmission may be held back by the update under way and by
  // one update asked for after it began to wait, two updates or 44 cycles
  // at the longest update of 22 cycles. The readmission may come at most
  // REPEAT_MARGIN cycles after the one without repeats, which also covers
  // the probe spacing, the sweep slots that slow the held queue and, with
  // the updates of this case, every update that already waits going first
  // (five updates, 55 cycles). A slot makes at most 15 updates in one life,
  // so the repeats ask for updates for about 300 cycles, past the release
  // REPEAT_LEAD cycles after they start.
  localparam int REPEAT_SPACING = 22;
  localparam int REPEAT_PERIODS = 46;
  localparam int REPEAT_LEAD    = 200;
  localparam int REPEAT_MARGIN  = 64;
  localparam int REPEAT_LIMIT   = 3000;

  bit repeats_busy = 0;

  // A fault falls for two cycles and rises again, on each port at its own
  // offset in every period.
  task automatic fault_repeats(input int ports[$]);
    int phase;
    int offset;
    repeats_busy = 1;
    for (int t = 0; t < REPEAT_PERIODS * REPEAT_SPACING; t++) begin
      phase = t % REPEAT_SPACING;
      foreach (ports[i]) begin
        offset = i * REPEAT_SPACING / ports.size();
        if (phase == offset) begin
          mac_link_fault[ports[i]] <= 0;
          model.link_up(ports[i], cycle);
        end else if (phase == offset + 2) begin
          mac_link_fault[ports[i]] <= 1;
          model.link_fault(ports[i], cycle);
        end
      end
      @(posedge clk);
    end
    repeats_busy = 0;
  endtask

  // A containment that restarts a slot whose update has not been issued yet
  // adds no epoch step, which the model cannot time, so after the repeats
  // the epoch is read from slice 0's table.
  task automatic take_epoch(input int endpoint);
    bit [31:0]     value;
    epoch_change_t change;
    write_reg(REG_ROUTE_SEL, 32'(endpoint));
    read_reg(REG_ROUTE_ENTRY, value);
    if (int'(value[11:8]) != model.epoch[endpoint]) begin
      note($sformatf("endpoint %0d has epoch %0d after the repeats, one step a containment gives %0d",
                     endpoint, value[11:8], model.epoch[endpoint]));
      model.epoch[endpoint] = int'(value[11:8]);
      change.request  = apb_begin;
      change.deadline = apb_begin;
      change.epoch    = int'(value[11:8]);
      model.changes[endpoint].push_back(change);
    end
  endtask

  task automatic readmit_behind_updates();
    int     ports[$];
    int     group[$];
    int     endpoint;
    int     held_out;
    int     delay [2];
    longint released;
    longint deadline;
    ports    = '{1, 2, 3};
    endpoint = endpoint_of(5, 1);
    held_out = 7;
    foreach (ports[i])
      attach(ports[i], endpoint_of(ports[i], 0));
    group = '{endpoint};
    foreach (ports[i])
      group.push_back(endpoint_of(ports[i], 0));

    // Steady traffic between healthy ports, probes from port 7
    set_mode(0, GEN_FIXED, 4, 0);
    set_mode(4, GEN_FIXED, 0, 0);
    set_mode(5, GEN_FIXED, 6, 0);
    set_mode(6, GEN_FIXED, 5, 0);
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p] = '{endpoint_of(gen_dest[p], 0)};
    probe_endpoint[7] = endpoint;

    for (int round = 0; round < 2; round++) begin
      drain_interval[held_out] = MAC_STOPPED;
      for (int i = 0; i < TX_CREDITS + HELD_CELLS; i++)
        send_one(3, endpoint_of(held_out, 0), 0);
      repeat (200) @(posedge clk);
      probe_interval[7] = PROBE_INTERVAL;
      probe_next[7]     = cycle;
      watch(endpoint, model.epoch_after(endpoint));
      contain(endpoint);
      foreach (ports[i]) begin
        mac_link_fault[ports[i]] <= 1;
        model.link_fault(ports[i], cycle);
        contain_cycle[endpoint_of(ports[i], 0)] = cycle;
      end
      repeat (900) @(posedge clk);
      expect_in_slots(group, $sformatf("its markers wait behind stopped output %0d", held_out));

      if (round == 1) begin
        repeats_busy = 1;
        fork
          fault_repeats(ports);
        join_none
        repeat (REPEAT_LEAD) @(posedge clk);
      end
      released = cycle;
      drain_interval[held_out] = 1;
      deadline = cycle + REPEAT_LIMIT;
      while (watch_first_sent[endpoint] < 0 && cycle < deadline)
        @(posedge clk);
      delay[round] = watch_first_sent[endpoint] < 0 ? REPEAT_LIMIT : int'(watch_first_sent[endpoint] - released);
      if (delay[round] >= REPEAT_LIMIT)
        note($sformatf("D19: endpoint %0d not readmitted within %0d cycles of the release", endpoint, REPEAT_LIMIT));
      else if (round == 0)
        note($sformatf("D19: endpoint %0d readmitted %0d cycles after the release", endpoint, delay[round]));
      else
        note($sformatf("D19: endpoint %0d readmitted %0d cycles after the release, with repeated containments",
                       endpoint, delay[round]));
      while (repeats_busy)
        @(posedge clk);

      probe_interval[7] = 0;
      foreach (ports[i]) begin
        mac_link_fault[ports[i]] <= 0;
        model.link_up(ports[i], cycle);
      end
      if (round == 1) begin
        repeat (100) @(posedge clk);
        foreach (ports[i])
          take_epoch(endpoint_of(ports[i], 0));
      end
      foreach (group[i])
        wait_readmitted(group[i], 3000);
    end

    if (delay[1] >= REPEAT_LIMIT)
      fail($sformatf("D19: endpoint %0d not readmitted within %0d cycles of its slot's release while the other slots' endpoints were contained every %0d cycles",
                     endpoint, REPEAT_LIMIT, REPEAT_SPACING));
    else if (delay[1] > delay[0] + REPEAT_MARGIN)
      fail($sformatf("D19: readmission %0d cycles after its slot's release while the other slots' endpoints were contained every %0d cycles, %0d without, at most %0d more allowed",
                     delay[1], REPEAT_SPACING, delay[0], REPEAT_MARGIN));
    drain();
    foreach (ports[i])
      attach(ports[i], 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Table updates timed by probes
  // --------------------------------------------------------------------------
  // Probes of an admitted endpoint are stamped with its present epoch until
  // its update takes effect, and are dropped at ingress after it, so the
  // last probe delivered with that epoch dates the update.
  localparam int TABLE_OP = 22;

  task automatic watch_update(input int endpoint);
    watch_old_epoch[endpoint] = model.epoch[endpoint];
    watch_last_old[endpoint]  = -1;
    watch_old_seen[endpoint]  = -1;
  endtask

  function automatic int update_seen(int endpoint, longint request, string what);
    if (watch_last_old[endpoint] < 0) begin
      fail($sformatf("%s: no probe of endpoint %0d delivered with epoch %0d", what, endpoint,
                     watch_old_epoch[endpoint]));
      return 0;
    end
    return int'(watch_last_old[endpoint] - request);
  endfunction

  // The slot arms its stale check as the update ends, and egress drops every
  // probe with the old epoch still queued from then on. The receive cycle of
  // the last one delivered therefore dates the end of the update however
  // long the probes wait on their way, where their send cycle would be early
  // by that wait. That probe must still have been sent after the write, or
  // the probes stopped before the update and the figure only dates the last
  // of them.
  function automatic int update_ended(int endpoint, longint request, string what);
    if (watch_old_seen[endpoint] < 0) begin
      fail($sformatf("%s: no probe of endpoint %0d delivered with epoch %0d", what, endpoint,
                     watch_old_epoch[endpoint]));
      return 0;
    end
    if (watch_last_old[endpoint] < request)
      fail($sformatf("%s: last probe of endpoint %0d with epoch %0d sent %0d cycles before its CONTAIN write",
                     what, endpoint, watch_old_epoch[endpoint], int'(request - watch_last_old[endpoint])));
    return int'(watch_old_seen[endpoint] - request);
  endfunction

  // A fault raised for two cycles in every FLAP_PERIOD, starting at once
  localparam int FLAP_PERIOD = 4;

  bit flapping = 0;

  task automatic flap_link(input int port, input int length);
    flapping = 1;
    for (int t = 0; t < length; t++) begin
      if (t % FLAP_PERIOD == 0) begin
        mac_link_fault[port] <= 1;
        model.link_fault(port, cycle);
      end else if (t % FLAP_PERIOD == 2) begin
        mac_link_fault[port] <= 0;
        model.link_up(port, cycle);
      end
      @(posedge clk);
    end
    flapping = 0;
  endtask

  // --------------------------------------------------------------------------
  // Update behind a slot restarted by a flapping link
  // --------------------------------------------------------------------------
  // The endpoint of port 0 holds slot 0, and its link rises and falls every
  // FLAP_PERIOD cycles, so slot 0 asks for a new update during each of its
  // own. Slots 1 and 2 are held in their drain by a stopped output, and an
  // endpoint of a healthy port is then contained into slot 3. Updates go
  // round robin from the slot after the last one served and no admission
  // waits, so its update is issued after at most the operation in progress
  // and one update of slot 0, two operations or 44 cycles at full load.
  // Its update is timed from its CONTAIN write, once with the arbiter idle
  // and once while the link flaps, and may come at most that bound later.
  // A slot makes at most 15 updates in one life, so slot 0 asks for only
  // about 14 more, in the first 120 cycles or so of the flapping, and the
  // victim's CONTAIN write therefore starts with the flapping.
  localparam int FLAP_CYCLES  = 1000;
  localparam int FLAP_BOUND   = 2 * TABLE_OP;

  task automatic update_behind_flapping();
    int group[$];
    int flapped;
    int victim;
    int held_out;
    int slot;
    int figure [2];
    flapped  = endpoint_of(0, 0);
    victim   = endpoint_of(5, 1);
    held_out = 3;
    attach(0, flapped);

    // Traffic between two healthy ports, probes of the victim
    set_mode(4, GEN_FIXED, 7, 0);
    set_mode(7, GEN_FIXED, 4, 0);
    gen_endpoints[4]  = '{endpoint_of(7, 0)};
    gen_endpoints[7]  = '{endpoint_of(4, 0)};
    probe_endpoint[6] = victim;
    probe_interval[6] = PROBE_INTERVAL;
    probe_next[6]     = cycle;
    repeat (200) @(posedge clk);

    // Victim alone
    watch(victim, model.epoch_after(victim));
    watch_update(victim);
    contain(victim);
    repeat (300) @(posedge clk);
    figure[0] = update_seen(victim, contain_cycle[victim], "D23");
    wait_readmitted(victim, 3000);

    // Slot 0 by a link fault, slots 1 and 2 over APB, all held by one
    // stopped output
    drain_interval[held_out] = MAC_STOPPED;
    for (int i = 0; i < TX_CREDITS + HELD_CELLS; i++)
      send_one(2, endpoint_of(held_out, 0), 0);
    repeat (200) @(posedge clk);
    mac_link_fault[0] <= 1;
    model.link_fault(0, cycle);
    contain_cycle[flapped] = cycle;
    repeat (20) @(posedge clk);
    mac_link_fault[0] <= 0;
    model.link_up(0, cycle);
    group = '{flapped, endpoint_of(1, 1), endpoint_of(2, 1)};
    contain(group[1]);
    contain(group[2]);
    repeat (800) @(posedge clk);
    expect_in_slots(group, $sformatf("its markers wait behind stopped output %0d", held_out));
    find_slot(flapped, 200, slot);
    if (slot != 0)
      note($sformatf("D23: flapping endpoint %0d took slot %0d", flapped, slot));

    // Victim while the link flaps. Its probes may carry the old epoch for
    // as long as the flapping lasts, so its window is widened for the
    // model and the bound is checked here.
    fork
      flap_link(0, FLAP_CYCLES);
    join_none
    watch(victim, model.epoch_after(victim));
    watch_update(victim);
    contain(victim, 2 * FLAP_CYCLES);
    while (flapping)
      @(posedge clk);
    repeat (200) @(posedge clk);
    figure[1] = update_seen(victim, contain_cycle[victim], "D23");
    find_slot(victim, 200, slot);
    if (slot != 3)
      note($sformatf("D23: victim endpoint %0d took slot %0d", victim, slot));
    note($sformatf("D23: update of endpoint %0d seen %0d cycles after its CONTAIN with the arbiter idle, %0d with slot 0 restarted every %0d cycles",
                   victim, figure[0], figure[1], FLAP_PERIOD));
    if (figure[1] > figure[0] + FLAP_BOUND + PROBE_INTERVAL)
      fail($sformatf("D23: update of slot 3 waited %0d cycles behind the updates of a flapping slot 0, limit %0d",
                     figure[1] - figure[0], FLAP_BOUND + PROBE_INTERVAL));

    // Release
    probe_interval[6] = 0;
    take_epoch(flapped);
    drain_interval[held_out] = 1;
    group.push_back(victim);
    foreach (group[i])
      wait_readmitted(group[i], 3000);
    check_entry(flapped, 5, 1);
    check_entry(victim, 2, 1);
    drain();
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
  endtask

  // --------------------------------------------------------------------------
  // Update while port readmissions wait
  // --------------------------------------------------------------------------
  // Six ports hold readmissions that wait for their links, and the links
  // come up together, so six admissions wait at the table arbiter. Seven
  // ports send at 90% of the line rate, which keeps receive credits out at
  // the MACs and so makes every table operation wait for ingress to empty.
  // Port 7 sends only the probes and output 1 takes only the probes. Once
  // every output delivers again, a link fault on port 0 contains a first
  // endpoint, and F2_GAP cycles later a second endpoint, on output 1, is
  // contained over APB. When the second update is asked for, at most one
  // other update (the first) can be ahead of it. Updates and admissions
  // alternate, so it is issued after at most the operation in progress,
  // that update and one admission, three operations or 66 cycles at full
  // load. Its update is timed from its CONTAIN write to the last probe
  // delivered with the old epoch, once with the arbiter idle and once in
  // this case, and may end at most that bound later.
  localparam int F2_GAP    = 15;
  localparam int F2_BOUND  = 3 * TABLE_OP;

  function automatic bit outputs_since(longint start);
    for (int p = 2; p < NUM_PORTS; p++)
      if (tx_seen[p] <= start)
        return 0;
    return 1;
  endfunction

  task automatic update_among_admissions();
    bit [31:0] value;
    int        second;
    int        group[$];
    int        figure [2];
    longint    link_up;
    longint    deadline;
    second = endpoint_of(1, 2);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != 1) begin
        attach(p, endpoint_of(p, 1));
        group.push_back(endpoint_of(p, 1));
      end
      set_mode(p, p == 7 ? GEN_IDLE : GEN_FIXED, (p + 2) % NUM_PORTS, 0, 90);
      gen_endpoints[p] = '{endpoint_of((p + 2) % NUM_PORTS, 0)};
    end
    group.push_back(second);
    probe_endpoint[7] = second;
    probe_interval[7] = PROBE_INTERVAL;
    probe_next[7]     = cycle;
    repeat (300) @(posedge clk);

    // Second endpoint alone
    watch_update(second);
    contain(second);
    repeat (300) @(posedge clk);
    figure[0] = update_ended(second, contain_cycle[second], "D24");
    wait_readmitted(second, 3000);

    // Six readmissions waiting for their links
    for (int p = 2; p < NUM_PORTS; p++) begin
      mac_link_fault[p] <= 1;
      model.link_fault(p, cycle);
      contain_cycle[endpoint_of(p, 1)] = cycle;
    end
    deadline = cycle + 5000;
    do begin
      repeat (100) @(posedge clk);
      read_reg(REG_STATUS, value);
    end while (value[23:18] != 6'h3f && cycle < deadline);
    if (value[23:18] != 6'h3f)
      fail($sformatf("D24: readmit pending %b for ports 2 to 7 with their links down", value[23:16]));

    // Links up together, then the two containments
    link_up = cycle;
    for (int p = 2; p < NUM_PORTS; p++) begin
      mac_link_fault[p] <= 0;
      model.link_up(p, cycle);
    end
    deadline = cycle + 400;
    do
      @(posedge clk);
    while (!outputs_since(link_up) && cycle < deadline);
    if (!outputs_since(link_up))
      fail("D24: an output gave no flit within 400 cycles of its link-up");
    mac_link_fault[0] <= 1;
    model.link_fault(0, cycle);
    contain_cycle[endpoint_of(0, 1)] = cycle;
    repeat (2) @(posedge clk);
    mac_link_fault[0] <= 0;
    model.link_up(0, cycle);
    repeat (F2_GAP - 2) @(posedge clk);
    watch_update(second);
    contain(second);
    repeat (500) @(posedge clk);
    figure[1] = update_ended(second, contain_cycle[second], "D24");
    note($sformatf("D24: update of endpoint %0d ended %0d cycles after its CONTAIN with the arbiter idle, %0d among six admissions and one update",
                   second, figure[0], figure[1]));
    if (figure[1] > figure[0] + F2_BOUND + PROBE_INTERVAL)
      fail($sformatf("D24: update waited %0d cycles among six waiting admissions, limit %0d",
                     figure[1] - figure[0], F2_BOUND + PROBE_INTERVAL));

    probe_interval[7] = 0;
    foreach (group[i])
      wait_readmitted(group[i], 3000);
    drain();
    for (int p = 0; p < NUM_PORTS; p++)
      attach(p, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Containment repeated in a draining slot
  // --------------------------------------------------------------------------
  // Every port fills its buffer for the output in class 0 as in readmit, and
  // class 1 traffic keeps the buffers full behind the markers. The endpoint
  // of the output is contained, and contained again at one point of its
  // slot's round: early in the sweep, near its end, just after the markers
  // are placed (D22), in the middle of the drain, or a few cycles before the
  // slot is freed. The sweep and the drain are found from SLOT reads, the
  // end of the sweep from a first round that contains the endpoint once,
  // and the end of the drain from the class 0 cells still owed to the
  // output. A repeat that follows a SLOT read comes up to one read after
  // the step changed. The readmission is timed from the first cycle of the
  // repeated CONTAIN write to the first probe delivered with the newest
  // epoch, and must come within the budget at every point.
  localparam int STEP_SWEEP     = 3;
  localparam int SWEEP_END_LEAD = 100;
  localparam int MID_DRAIN      = 1000;
  localparam int FREE_CELLS     = 30;

  typedef enum int {
    REPEAT_NONE,
    REPEAT_SWEEP_EARLY,
    REPEAT_SWEEP_END,
    REPEAT_PLACED,
    REPEAT_MID_DRAIN,
    REPEAT_BEFORE_FREE
  } repeat_point_e;

  function automatic string repeat_name(repeat_point_e point);
    case (point)
      REPEAT_SWEEP_EARLY: return "early in the sweep";
      REPEAT_SWEEP_END:   return "at the end of the sweep";
      REPEAT_PLACED:      return "just after the markers were placed";
      REPEAT_MID_DRAIN:   return "in the middle of the drain";
      REPEAT_BEFORE_FREE: return "just before the slot was freed";
      default:            return "not repeated";
    endcase
  endfunction

  // Flits of one class still owed to an output. Stale cells are not
  // counted, so with two endpoints in the fill about twice as many cells of
  // the class are still queued.
  function automatic int ahead_of_markers(int port, int tc);
    int count;
    count = 0;
    foreach (model.flits[id])
      if (model.flits[id].dest == port && model.flits[id].tc == tc && model.flits[id].fate == FATE_DELIVER)
        count++;
    return count;
  endfunction

  // Poll one slot until the endpoint no longer holds it, and return the
  // first cycle of the read that saw it free.
  task automatic poll_slot_free(input int slot, input int endpoint, input int limit, output longint freed);
    bit [31:0] value;
    longint    deadline;
    freed    = -1;
    deadline = cycle + limit;
    while (freed < 0 && cycle < deadline) begin
      read_reg(REG_SLOT + 12'(4 * slot), value);
      if (!(value[31] && int'(value[9:0]) == endpoint))
        freed = apb_begin;
    end
  endtask

  task automatic repeat_round(input int out, input int endpoint, input repeat_point_e point,
                              inout longint placed_after, inout longint freed_after,
                              output int figure);
    bit [31:0] value;
    int        group[$];
    int        slot;
    longint    first;
    longint    seen;
    longint    freed;
    longint    target;
    drain();
    fill_for(out);
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_tc[p]        = 1;
      gen_endpoints[p] = '{endpoint_of(out, 1)};
    end
    group = '{endpoint};
    start_probes(out, group);
    watch(endpoint, model.epoch_after(endpoint));
    contain(endpoint);
    first = contain_cycle[endpoint];
    find_slot(endpoint, 400, slot);
    if (slot < 0) begin
      fail($sformatf("D22: endpoint %0d never took a slot", endpoint));
      readmit_figures(group, figure);
      return;
    end

    // Point of the repeat
    seen = -1;
    case (point)
      REPEAT_NONE: begin
        poll_slot_step(slot, endpoint, STEP_DRAIN, 1500, seen);
        if (seen >= 0)
          poll_slot_free(slot, endpoint, 4000, freed);
        if (seen < 0 || freed < 0)
          fail($sformatf("D22: slot %0d of endpoint %0d not seen in its drain and then free", slot, endpoint));
        else begin
          placed_after = seen - first;
          freed_after  = freed - seen;
          note($sformatf("D22: drain step first seen %0d cycles after the CONTAIN write, slot free %0d cycles later",
                         placed_after, freed_after));
        end
      end
      REPEAT_SWEEP_EARLY: begin
        poll_slot_step(slot, endpoint, STEP_SWEEP, 400, seen);
      end
      REPEAT_SWEEP_END: begin
        target = first + placed_after - SWEEP_END_LEAD;
        while (cycle < target - 100)
          @(posedge clk);
        read_reg(REG_SLOT + 12'(4 * slot), value);
        if (int'(value[18:16]) == STEP_SWEEP)
          seen = apb_begin;
        while (cycle < target)
          @(posedge clk);
      end
      REPEAT_PLACED: begin
        poll_slot_step(slot, endpoint, STEP_DRAIN, 1500, seen);
      end
      REPEAT_MID_DRAIN: begin
        poll_slot_step(slot, endpoint, STEP_DRAIN, 1500, seen);
        while (seen >= 0 && cycle < seen + MID_DRAIN)
          @(posedge clk);
      end
      REPEAT_BEFORE_FREE: begin
        poll_slot_step(slot, endpoint, STEP_DRAIN, 1500, seen);
        write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_SLOT_DONE);
        while (seen >= 0 && cycle < seen + freed_after && ahead_of_markers(out, 0) > FREE_CELLS)
          repeat (4) @(posedge clk);
      end
      default: ;
    endcase
    if (point != REPEAT_NONE && seen < 0)
      fail($sformatf("D22: slot %0d of endpoint %0d never showed the step of the point %s", slot, endpoint,
                     repeat_name(point)));

    // Repeat
    if (point != REPEAT_NONE) begin
      watch(endpoint, model.epoch_after(endpoint));
      contain(endpoint);
      note($sformatf("D22: repeated %0d cycles after the first CONTAIN write, %0d after the SLOT read that showed the point began",
                     contain_cycle[endpoint] - first, contain_cycle[endpoint] - seen));
      if (point == REPEAT_BEFORE_FREE) begin
        read_reg(REG_IRQ_STATUS, value);
        if (value[IRQ_SLOT_DONE])
          fail("D22: the slot was freed before the repeat that was to come just before its free");
      end
    end
    readmit_figures(group, figure);
    note($sformatf("D22 %s: readmit_cycles %0d", repeat_name(point), figure));
    if (figure > READMIT_GOAL)
      fail($sformatf("D22: containment repeated %s readmitted %0d cycles after the repeat, limit %0d",
                     repeat_name(point), figure, READMIT_GOAL));
  endtask

  task automatic repeat_points(input int out);
    longint placed_after;
    longint freed_after;
    int     figure;
    placed_after = 0;
    freed_after  = 0;
    for (int point = REPEAT_NONE; point <= REPEAT_BEFORE_FREE; point++)
      repeat_round(out, endpoint_of(out, 0), repeat_point_e'(point), placed_after, freed_after, figure);
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Third containment behind repeated updates
  // --------------------------------------------------------------------------
  // The worst sum of the readmission budget for a slot C whose markers land
  // while two earlier slots A and B drain. Three ports hold readmissions
  // that wait for their links. All eight ports fill their buffers for the
  // output, a first endpoint W takes slot 0, and A and B take slots 1 and 2
  // WAIT_SECOND cycles later, so their markers lie behind cells queued after
  // W's. When W's slot is freed the three links come up, and in one cycle
  // link faults on four ports contain the endpoint of a fourth slot D, A and
  // B again, and C. The sequencer serves them one a cycle in port order, so
  // D's update runs while A's, B's and C's wait, updates go round robin from
  // the slot after D's, and an admission goes after each update. C's update
  // waits for D's, A's, B's and three admissions, and its markers then lie
  // behind full buffers and the markers of D, A and B.
  localparam int WAIT_SECOND = 600;

  task automatic worst_sum(input int out);
    bit [31:0] value;
    int        waiting_ports[$];
    int        burst_ports[$];
    int        burst_endpoints[$];
    int        group[$];
    int        first;
    int        slot;
    int        figure;
    longint    freed;
    longint    deadline;
    first           = endpoint_of(6, 0);
    waiting_ports   = '{5, 6, 7};
    burst_ports     = '{0, 1, 3, 4};
    burst_endpoints = '{endpoint_of(0, 0), endpoint_of(1, 0), endpoint_of(3, 0), endpoint_of(out, 0)};
    drain();

    // Readmissions waiting for their links
    foreach (waiting_ports[i]) begin
      attach(waiting_ports[i], endpoint_of(waiting_ports[i], 1));
      mac_link_fault[waiting_ports[i]] <= 1;
      model.link_fault(waiting_ports[i], cycle);
      contain_cycle[endpoint_of(waiting_ports[i], 1)] = cycle;
    end
    foreach (burst_ports[i])
      attach(burst_ports[i], burst_endpoints[i]);
    deadline = cycle + 4000;
    do begin
      repeat (100) @(posedge clk);
      read_reg(REG_STATUS, value);
    end while (value[23:21] != 3'h7 && cycle < deadline);
    if (value[23:21] != 3'h7)
      fail($sformatf("worst sum: readmit pending %b for ports 5 to 7 with their links down", value[23:16]));

    // Full buffers, W, then A and B
    fill_for(out);
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_tc[p]        = 1;
      gen_endpoints[p] = '{endpoint_of(out, 1)};
    end
    group = '{burst_endpoints[3]};
    start_probes(out, group);
    contain(first);
    find_slot(first, 400, slot);
    while (cycle < contain_cycle[first] + WAIT_SECOND)
      @(posedge clk);
    contain(burst_endpoints[1]);
    contain(burst_endpoints[2]);
    freed = -1;
    if (slot >= 0)
      poll_slot_free(slot, first, 4000, freed);
    if (freed < 0)
      fail($sformatf("worst sum: slot of endpoint %0d not freed", first));

    // Links up, then the four containments in one cycle
    watch(burst_endpoints[3], model.epoch_after(burst_endpoints[3]));
    foreach (waiting_ports[i]) begin
      mac_link_fault[waiting_ports[i]] <= 0;
      model.link_up(waiting_ports[i], cycle);
    end
    foreach (burst_ports[i]) begin
      mac_link_fault[burst_ports[i]] <= 1;
      model.link_fault(burst_ports[i], cycle);
      contain_cycle[burst_endpoints[i]] = cycle;
    end
    repeat (2) @(posedge clk);
    foreach (burst_ports[i]) begin
      mac_link_fault[burst_ports[i]] <= 0;
      model.link_up(burst_ports[i], cycle);
    end
    note($sformatf("worst sum: containments at %0d, %0d cycles after slot %0d of endpoint %0d was seen free",
                   contain_cycle[burst_endpoints[3]], contain_cycle[burst_endpoints[3]] - freed, slot, first));
    foreach (burst_endpoints[i]) begin
      find_slot(burst_endpoints[i], 400, slot);
      note($sformatf("worst sum: endpoint %0d in slot %0d", burst_endpoints[i], slot));
    end

    // C's readmission
    readmit_figures(group, figure);
    note($sformatf("worst sum: readmit_cycles %0d for the third containment, derived about 2,660 even and 3,030 worst",
                   figure));
    if (figure > READMIT_GOAL)
      fail($sformatf("worst sum: third containment behind repeated updates readmitted after %0d cycles, limit %0d",
                     figure, READMIT_GOAL));

    // Release
    wait_readmitted(first, 3000);
    for (int i = 0; i < 3; i++)
      wait_readmitted(burst_endpoints[i], 6000);
    foreach (waiting_ports[i])
      wait_readmitted(endpoint_of(waiting_ports[i], 1), 3000);
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
    drain();
    for (int p = 0; p < NUM_PORTS; p++)
      attach(p, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Eighth of fast repeated containments
  // --------------------------------------------------------------------------
  // The load of readmit, with class 1 traffic behind the markers and no
  // queue blocked, and the output's endpoint contained FAST_REPEATS times,
  // spacing cycles apart. Behind full buffers a round is home about 2,030
  // cycles after its placement, so at the spacings from one sweep (about
  // 531 cycles) up to that the slot still has markers out at every
  // placement. The readmission after the last CONTAIN write is timed as in
  // readmit and must come within the budget.
  localparam int FAST_REPEATS = 8;

  task automatic fast_repeats(input int out, input int spacing, output int figure);
    int     group[$];
    longint start;
    drain();
    fill_for(out);
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_tc[p]        = 1;
      gen_endpoints[p] = '{endpoint_of(out, 1)};
    end
    group = '{endpoint_of(out, 0)};
    start_probes(out, group);

    start = cycle;
    for (int i = 0; i < FAST_REPEATS; i++) begin
      while (cycle < start + i * spacing)
        @(posedge clk);
      watch(group[0], model.epoch_after(group[0]));
      contain(group[0]);
    end
    readmit_figures(group, figure);
    note($sformatf("D28: %0d containments %0d cycles apart: readmit_cycles %0d after the last",
                   FAST_REPEATS, spacing, figure));
    if (figure > READMIT_GOAL)
      fail($sformatf("D28: containment %0d of %0d, %0d cycles apart, readmitted %0d cycles after its CONTAIN write, limit %0d",
                     FAST_REPEATS, FAST_REPEATS, spacing, figure, READMIT_GOAL));
  endtask

  // +spacing=N runs one spacing in place of the list.
  task automatic fast_repeat_points(input int out);
    int spacings[$];
    int spacing;
    int figure;
    int worst;
    if ($value$plusargs("spacing=%d", spacing))
      spacings = '{spacing};
    else
      spacings = '{530, 600, 1000, 1600, 2030};
    worst = 0;
    foreach (spacings[i]) begin
      fast_repeats(out, spacings[i], figure);
      if (figure > worst)
        worst = figure;
    end
    note($sformatf("D28: worst readmission after %0d cycles over %0d spacings", worst, spacings.size()));
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // repeat, repeat_fast and worst_sum: the cases above alone
  // --------------------------------------------------------------------------
  task automatic run_repeat();
    reset_all();
    program_routes();
    repeat_points(2);
    check_credits();
    check_counters(0);
  endtask

  task automatic run_repeat_fast();
    reset_all();
    program_routes();
    fast_repeat_points(2);
    check_credits();
    check_counters(0);
  endtask

  task automatic run_worst_sum();
    reset_all();
    program_routes();
    worst_sum(2);
    check_credits();
    check_counters(0);
  endtask
