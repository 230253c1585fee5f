// ============================================================================
// hrs_tb_recovery.svh : readmission budget and epoch wrap cases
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
    int     other;
    int     port;
    int     figure;
    bit     waiting;
    longint start;
    longint deadline;
    other = endpoint_of(out, 1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_endpoints[p].delete();
      set_mode(p, GEN_FIXED, out, 0);
    end
    repeat (FILL_CYCLES) @(posedge clk);
    note($sformatf("%0d flits held for output %0d before the containment", queued_for(out), out));

    // New traffic, probes
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_tc[p]        = 1;
      gen_endpoints[p] = '{other};
    end
    port = 0;
    foreach (group[i]) begin
      if (port == out)
        port++;
      probe_endpoint[port] = group[i];
      probe_interval[port] = PROBE_INTERVAL;
      probe_next[port]     = cycle;
      port++;
    end

    // Containments
    start = cycle;
    foreach (group[i]) begin
      while (cycle < start + i * spacing)
        @(posedge clk);
      watch(group[i], model.epoch_after(group[i]));
      contain(group[i]);
    end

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
  // readmit: eight full buffers for one output, alone and with three more
  // sweeps over the drain
  // --------------------------------------------------------------------------
  // The three later containments are spaced by a sweep, so that each slot
  // joins the running sweep near its end and the sweeps close one grant
  // cycle in four over most of the first endpoint's drain.
  task automatic run_readmit();
    bit [31:0] value;
    int        stale;
    int        out;
    int        group[$];
    int        alone;
    int        joined;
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

    figure = alone > joined ? alone : joined;
    $display("FIGURE readmit_cycles %0d", figure);
    if (figure > READMIT_GOAL)
      fail($sformatf("readmission after %0d cycles, limit %0d", figure, READMIT_GOAL));
    drain();

    // Stale cells were queued for the one output, and every one freed at
    // dequeue must reach that output's egress as a dropped flit.
    stale = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_reg(REG_STALE_FREE + 12'(4 * p), value);
      stale += int'(value[15:0]);
    end
    read_reg(REG_TX_DROP + 12'(4 * out), value);
    note($sformatf("%0d stale cells freed, %0d flits dropped at egress %0d", stale, value[15:0], out));
    if (stale == 0)
      fail("no stale cell freed after a containment at full load");
    if (int'(value[15:0]) < stale)
      fail($sformatf("TX_DROP[%0d] = %0d below the %0d stale cells freed", out, value[15:0], stale));
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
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

  // One cell of an endpoint waits in each of two queues whose MACs take
  // nothing, so neither queue can drain. The endpoint is contained sixteen
  // times, which brings its 4-bit epoch back to the value stamped in both
  // cells, and then a seventeenth time. The first output is released while
  // the slot holds that wrapped epoch, so only the mark of the first sweep
  // can drop its cell, and the marker behind the second cell must hold the
  // slot until the second output is released. Every flit goes in class tc.
  task automatic epoch_wrap(input int source, input int first_out, input int second_out, input int tc = 0);
    bit [31:0] value;
    bit [31:0] stale_before;
    bit [31:0] drop_before;
    bit        busy;
    bit        in_slot;
    int        endpoint;
    int        stamped;
    endpoint = endpoint_of(first_out, 2);
    if (!model.route_valid[endpoint] || model.route_port[endpoint] != first_out)
      route(endpoint, first_out);
    stamped  = model.epoch[endpoint];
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
      fail("transmit buffers not full before the epoch wrap");

    // First containment: its sweep marks both cells
    contain(endpoint);
    wait_step(endpoint, 4, 2000, value);

    // Fifteen more bring the epoch back to the stamped value
    for (int i = 1; i < EPOCHS; i++)
      contain(endpoint);
    wait_step(endpoint, 4, 2000, value);
    if (model.epoch[endpoint] != stamped || int'(value[13:10]) != stamped)
      fail($sformatf("slot epoch %0d after %0d containments, cells stamped %0d",
                     value[13:10], EPOCHS, stamped));
    check_entry(endpoint, 4, 0);
    repeat (400) @(posedge clk);
    recovery_busy(endpoint, busy, in_slot);
    if (!in_slot)
      fail("slot freed while both cells of the endpoint were queued");

    // First output released under the wrapped epoch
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
    wait_step(endpoint, 4, 2000, value);
    repeat (400) @(posedge clk);
    recovery_busy(endpoint, busy, in_slot);
    if (!in_slot)
      fail("slot freed after the seventeenth containment with a cell still queued");
    read_reg(REG_STALE_FREE + 12'(4 * source), stale_before);
    read_reg(REG_TX_DROP + 12'(4 * second_out), drop_before);
    drain_interval[second_out] = 1;
    wait_readmitted(endpoint, 3000);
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
