// ============================================================================
// hrs_model.sv : reference model and scoreboard of the switching core
// ============================================================================
package hrs_model_pkg;
  import hrs_pkg::*;

  // ------------------------------------------------------------------------
  // Sizes and windows (clk cycles)
  // ------------------------------------------------------------------------
  localparam int NUM_ENDPOINTS  = 1 << ENDPOINT_W;
  localparam int NUM_STREAMS    = NUM_PORTS * NUM_PORTS * NUM_TC;
  localparam int EPOCHS         = 1 << EPOCH_W;

  // A containment request reaches every routing table within UPDATE_WINDOW
  // cycles, unless the endpoint waits for a slot (the caller then passes a
  // longer window). A flit may wait LOOKUP_WINDOW cycles before its lookup.
  localparam int UPDATE_WINDOW  = 400;
  localparam int LOOKUP_WINDOW  = 64;

  // Admission is only seen over APB, some time after the table op, and a
  // link-up takes the synchronizer and the flush before grants resume.
  localparam int READMIT_MARGIN = 128;
  localparam int LINK_SETTLE    = 64;

  typedef enum int {
    FATE_DELIVER,
    FATE_EITHER,
    FATE_DROP
  } fate_e;

  // Finished flits
  localparam byte DONE_DELIVERED = 1;
  localparam byte DONE_SKIPPED   = 2;
  localparam byte DONE_DROPPED   = 3;

  typedef struct {
    longint request;
    longint deadline;
    int     epoch;
  } epoch_change_t;

  typedef struct {
    int     endpoint;
    longint request;
    longint effect;
    longint blocked_until;
    longint readmit_seen;
    bit     open;
  } recovery_t;

  typedef struct {
    int unsigned id;
    int          endpoint;
    longint      sent;
    int          recovery;
  } late_delivery_t;

  // ------------------------------------------------------------------------
  // Flit record
  // ------------------------------------------------------------------------
  class hrs_flit;
    int unsigned             id;
    int                      source;
    int                      dest;
    int                      endpoint;
    int                      tc;
    int                      qclass;
    logic [DATA_W-1:0]       data;
    logic [SIDEBAND_W-1:0]   sideband;
    longint                  sent;
    fate_e                   fate;
    int                      recovery;

    function new(int unsigned id, int source, logic [DATA_W-1:0] data,
                 logic [SIDEBAND_W-1:0] sideband, longint sent);
      this.id       = id;
      this.source   = source;
      this.data     = data;
      this.sideband = sideband;
      this.sent     = sent;
      this.endpoint = int'(sideband[SB_ENDPOINT_LO +: ENDPOINT_W]);
      this.tc       = int'(sideband[SB_TC_LO +: TC_W]);
      this.qclass   = (this.tc >= NUM_TC) ? NUM_TC - 1 : this.tc;
      this.dest     = 0;
      this.fate     = FATE_DELIVER;
      this.recovery = -1;
    endfunction

    function int stream();
      return (source * NUM_PORTS + dest) * NUM_TC + qclass;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Core model
  // ------------------------------------------------------------------------
  class hrs_model;

    // Routing state as software programmed it
    bit                route_valid   [NUM_ENDPOINTS];
    int                route_port    [NUM_ENDPOINTS];
    longint            route_changed [NUM_ENDPOINTS];
    longint            route_settled [NUM_ENDPOINTS];
    int                epoch         [NUM_ENDPOINTS];
    epoch_change_t     changes       [NUM_ENDPOINTS][$];

    // Recovery
    recovery_t         recoveries[$];
    int                last_recovery [NUM_ENDPOINTS];
    int                slot_endpoint [NUM_SLOTS];
    bit                slot_busy     [NUM_SLOTS];
    int                slot_steps    [NUM_SLOTS];
    int                waiting[$];

    // Ports
    int                port_endpoint [NUM_PORTS];
    bit                port_attached [NUM_PORTS];
    bit                link_down     [NUM_PORTS];
    longint            link_up_at    [NUM_PORTS];
    bit                in_reset;

    // Flits inside the core, per-queue order, finished flits
    hrs_flit           flits[int unsigned];
    int unsigned       streams[NUM_STREAMS][$];
    byte               done[int unsigned];
    late_delivery_t    late[$];

    // Counters
    longint            sent_count;
    longint            delivered_count;
    longint            dropped_count;
    int                rx_drop_known     [NUM_PORTS];
    int                rx_drop_possible  [NUM_PORTS];
    int                sent_in_reset     [NUM_PORTS];
    int                delivered_to      [NUM_PORTS];
    int                delivered_pair    [NUM_PORTS][NUM_PORTS];
    int                lost_to           [NUM_PORTS];
    int                lost_from         [NUM_PORTS];
    longint            last_latency;
    int                errors;
    int                error_limit;

    function new();
      error_limit = 20;
      errors      = 0;
      reset_state();
    endfunction

    // ----------------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------------
    function void fail(longint now, string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR model cycle %0d: %s", now, message);
    endfunction

    // ----------------------------------------------------------------------
    // Core reset: routes, epochs and recovery state are cleared
    // ----------------------------------------------------------------------
    function void reset_state();
      for (int e = 0; e < NUM_ENDPOINTS; e++) begin
        route_valid[e]   = 0;
        route_port[e]    = 0;
        route_changed[e] = -1;
        route_settled[e] = -1;
        epoch[e]         = 0;
        last_recovery[e] = -1;
        changes[e].delete();
      end
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_busy[s]     = 0;
        slot_endpoint[s] = 0;
        slot_steps[s]    = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_endpoint[p]    = 0;
        port_attached[p]    = 0;
        rx_drop_known[p]    = 0;
        rx_drop_possible[p] = 0;
        lost_to[p]          = 0;
        lost_from[p]        = 0;
      end
      waiting.delete();
      recoveries.delete();
      late.delete();
    endfunction

    // From the reset edge every flit inside may be lost. Flits still come out
    // until the reset reaches the transmit registers, so their records stay
    // until the core is ready again.
    function void core_reset(longint now);
      foreach (flits[id])
        flits[id].fate = FATE_EITHER;
      in_reset = 1;
    endfunction

    function void core_ready(longint now);
      for (int k = 0; k < NUM_STREAMS; k++)
        streams[k].delete();
      foreach (flits[id])
        done[id] = DONE_SKIPPED;
      flits.delete();
      reset_state();
      for (int p = 0; p < NUM_PORTS; p++) begin
        rx_drop_possible[p] = sent_in_reset[p];
        sent_in_reset[p]    = 0;
      end
      in_reset = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Software writes
    // ----------------------------------------------------------------------
    // A route is uncertain from a lookup window before its write begins
    // until a lookup window after the write has completed.
    function void route_write(int endpoint, bit valid, int port, longint now);
      route_valid[endpoint]   = valid;
      route_port[endpoint]    = port;
      route_changed[endpoint] = now;
      route_settled[endpoint] = -1;
    endfunction

    function void route_done(int endpoint, longint now);
      route_settled[endpoint] = now + LOOKUP_WINDOW;
    endfunction

    function bit route_unsure(int endpoint, longint now);
      if (route_settled[endpoint] < 0)
        return route_changed[endpoint] >= 0;
      return now + LOOKUP_WINDOW >= route_changed[endpoint] && now <= route_settled[endpoint];
    endfunction

    function void port_write(int port, int endpoint, bit attached);
      port_endpoint[port] = endpoint;
      port_attached[port] = attached;
    endfunction

    // ----------------------------------------------------------------------
    // Epochs
    // ----------------------------------------------------------------------
    function int epoch_after(int endpoint);
      return (epoch[endpoint] + 1) % EPOCHS;
    endfunction

    // An epoch may be stamped from the request that set it until the
    // deadline of the next change.
    function bit epoch_allowed(int endpoint, longint sent, int stamped);
      int     current;
      longint valid_from;
      bit     found;

      current    = 0;
      valid_from = -1;
      found      = 0;
      foreach (changes[endpoint][k]) begin
        if (current == stamped && sent < changes[endpoint][k].deadline &&
            sent + LOOKUP_WINDOW >= valid_from)
          found = 1;
        current    = changes[endpoint][k].epoch;
        valid_from = changes[endpoint][k].request;
      end
      if (current == stamped && sent + LOOKUP_WINDOW >= valid_from)
        found = 1;
      return found;
    endfunction

    // ----------------------------------------------------------------------
    // Recovery slots
    // ----------------------------------------------------------------------
    function int slot_of(int endpoint);
      for (int s = 0; s < NUM_SLOTS; s++)
        if (slot_busy[s] && slot_endpoint[s] == endpoint)
          return s;
      return -1;
    endfunction

    function bit is_waiting(int endpoint);
      foreach (waiting[i])
        if (waiting[i] == endpoint)
          return 1;
      return 0;
    endfunction

    function bit in_recovery(int endpoint);
      int r;
      r = last_recovery[endpoint];
      return r >= 0 && recoveries[r].open;
    endfunction

    // Containment request (APB write or link fault) for one endpoint. The
    // epoch advances once per request that reaches a slot, and a request for
    // an endpoint that already holds a slot restarts it. A slot advances the
    // epoch EPOCHS - 1 times at most in one life, and a later request for
    // its endpoint is merged into the running containment. Requests that the
    // core merges into an update still to be issued are counted here as
    // steps, so after fast repeats the caller reads the epoch back.
    function void contain(int endpoint, longint now, int window = UPDATE_WINDOW);
      epoch_change_t change;
      recovery_t     record;
      int            slot;

      slot = slot_of(endpoint);
      if (slot < 0 && !is_waiting(endpoint)) begin
        for (int s = 0; s < NUM_SLOTS && slot < 0; s++)
          if (!slot_busy[s])
            slot = s;
        if (slot >= 0) begin
          slot_busy[slot]     = 1;
          slot_endpoint[slot] = endpoint;
          slot_steps[slot]    = 0;
        end else begin
          waiting.push_back(endpoint);
        end
      end

      if (slot < 0 || slot_steps[slot] < EPOCHS - 1) begin
        if (slot >= 0)
          slot_steps[slot]++;
        epoch[endpoint] = epoch_after(endpoint);
        change.request  = now;
        change.deadline = now + window;
        change.epoch    = epoch[endpoint];
        changes[endpoint].push_back(change);
      end

      if (!in_recovery(endpoint)) begin
        record.endpoint      = endpoint;
        record.request       = now;
        record.effect        = now + window;
        record.blocked_until = -1;
        record.readmit_seen  = -1;
        record.open          = 1;
        recoveries.push_back(record);
        last_recovery[endpoint] = recoveries.size() - 1;
      end

      foreach (flits[id])
        if (flits[id].endpoint == endpoint && flits[id].fate == FATE_DELIVER) begin
          flits[id].fate     = FATE_EITHER;
          flits[id].recovery = last_recovery[endpoint];
        end
    endfunction

    // The testbench saw, in a register read that began at cycle now, that
    // the endpoint was still in a slot or waiting for its link.
    function void still_contained(int endpoint, longint now);
      int r;
      r = last_recovery[endpoint];
      if (r < 0 || !recoveries[r].open)
        fail(now, $sformatf("endpoint %0d reported in recovery without a containment", endpoint));
      else if (now > recoveries[r].blocked_until)
        recoveries[r].blocked_until = now;
    endfunction

    // The testbench saw the endpoint readmitted in a read that ended at now.
    function void readmitted(int endpoint, longint now);
      int r;
      int slot;
      r = last_recovery[endpoint];
      if (r < 0 || !recoveries[r].open) begin
        fail(now, $sformatf("endpoint %0d readmitted without a containment", endpoint));
        return;
      end
      recoveries[r].open         = 0;
      recoveries[r].readmit_seen = now + READMIT_MARGIN;
      slot = slot_of(endpoint);
      if (slot >= 0)
        slot_busy[slot] = 0;
      foreach (waiting[i])
        if (waiting[i] == endpoint) begin
          waiting.delete(i);
          break;
        end
      while (waiting.size() > 0) begin
        slot = -1;
        for (int s = 0; s < NUM_SLOTS && slot < 0; s++)
          if (!slot_busy[s])
            slot = s;
        if (slot < 0)
          break;
        slot_busy[slot]     = 1;
        slot_endpoint[slot] = waiting.pop_front();
        slot_steps[slot]    = 1;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Links
    // ----------------------------------------------------------------------
    function void link_fault(int port, longint now);
      link_down[port] = 1;
      foreach (flits[id])
        if (flits[id].dest == port && flits[id].fate == FATE_DELIVER)
          flits[id].fate = FATE_EITHER;
      if (port_attached[port])
        contain(port_endpoint[port], now);
    endfunction

    function void link_up(int port, longint now);
      link_down[port]  = 0;
      link_up_at[port] = now;
    endfunction

    // ----------------------------------------------------------------------
    // A flit sampled by the core at its receive pin
    // ----------------------------------------------------------------------
    function void send(int source, logic [DATA_W-1:0] data,
                       logic [SIDEBAND_W-1:0] sideband, longint now);
      hrs_flit     flit;
      int unsigned id;
      int          r;

      id   = data[31:0];
      flit = new(id, source, data, sideband, now);
      sent_count++;
      if (flits.exists(id) || done.exists(id))
        fail(now, $sformatf("flit id %0d sent twice by the testbench", id));

      if (in_reset) begin
        done[id] = DONE_SKIPPED;
        sent_in_reset[source]++;
        return;
      end

      if (route_unsure(flit.endpoint, now)) begin
        flit.fate = FATE_EITHER;
        rx_drop_possible[source]++;
        if (!route_valid[flit.endpoint]) begin
          done[id] = DONE_DROPPED;
          return;
        end
      end else if (!route_valid[flit.endpoint]) begin
        done[id] = DONE_DROPPED;
        rx_drop_known[source]++;
        dropped_count++;
        return;
      end

      flit.dest = route_port[flit.endpoint];
      r = last_recovery[flit.endpoint];
      if (r >= 0 && (recoveries[r].open || now < recoveries[r].readmit_seen)) begin
        if (flit.fate == FATE_DELIVER)
          rx_drop_possible[source]++;
        flit.fate     = FATE_EITHER;
        flit.recovery = r;
      end
      if (link_down[flit.dest] || now < link_up_at[flit.dest] + LINK_SETTLE)
        flit.fate = FATE_EITHER;

      flits[id] = flit;
      streams[flit.stream()].push_back(id);
    endfunction

    // ----------------------------------------------------------------------
    // A flit taken by the MAC at its transmit pin
    // ----------------------------------------------------------------------
    function void deliver(int port, logic [DATA_W-1:0] data,
                          logic [SIDEBAND_W-1:0] sideband, longint now);
      hrs_flit        flit;
      hrs_flit        earlier;
      int unsigned    id;
      int             key;
      int             stamped;
      int             r;
      late_delivery_t entry;

      id = data[31:0];
      if (!flits.exists(id)) begin
        if (!done.exists(id))
          fail(now, $sformatf("port %0d delivered flit id %0d that was never sent", port, id));
        else if (done[id] == DONE_DELIVERED)
          fail(now, $sformatf("port %0d delivered flit id %0d a second time", port, id));
        else if (done[id] == DONE_DROPPED)
          fail(now, $sformatf("port %0d delivered flit id %0d for unrouted endpoint", port, id));
        else
          fail(now, $sformatf("port %0d delivered flit id %0d after a later flit of its queue", port, id));
        return;
      end

      flit    = flits[id];
      stamped = int'(sideband[SB_EPOCH_LO +: EPOCH_W]);
      if (data !== flit.data)
        fail(now, $sformatf("flit id %0d data corrupted", id));
      if (port != flit.dest)
        fail(now, $sformatf("flit id %0d to endpoint %0d left at port %0d, route gives %0d",
                            id, flit.endpoint, port, flit.dest));
      if (sideband[SB_EPOCH_LO-1:0] !== flit.sideband[SB_EPOCH_LO-1:0])
        fail(now, $sformatf("flit id %0d sideband %h, sent %h", id, sideband, flit.sideband));
      if (!epoch_allowed(flit.endpoint, flit.sent, stamped))
        fail(now, $sformatf("flit id %0d endpoint %0d stamped epoch %0d, model epoch %0d",
                            id, flit.endpoint, stamped, epoch[flit.endpoint]));

      // Stale flit after its endpoint was seen readmitted
      r = last_recovery[flit.endpoint];
      if (stamped != epoch[flit.endpoint] && r >= 0 && !recoveries[r].open &&
          recoveries[r].readmit_seen <= now)
        fail(now, $sformatf("stale flit id %0d endpoint %0d epoch %0d delivered after readmission",
                            id, flit.endpoint, stamped));

      // Order within (source, output, class)
      key = flit.stream();
      while (streams[key].size() > 0 && streams[key][0] != id) begin
        earlier = flits[streams[key].pop_front()];
        if (earlier.fate == FATE_DELIVER)
          fail(now, $sformatf("flit id %0d (source %0d, endpoint %0d) lost or overtaken by id %0d",
                              earlier.id, earlier.source, earlier.endpoint, id));
        done[earlier.id] = DONE_SKIPPED;
        lost_to[earlier.dest]++;
        lost_from[earlier.source]++;
        flits.delete(earlier.id);
      end
      if (streams[key].size() == 0)
        fail(now, $sformatf("flit id %0d missing from its queue", id));
      else
        void'(streams[key].pop_front());

      if (flit.recovery >= 0) begin
        entry.id       = id;
        entry.endpoint = flit.endpoint;
        entry.sent     = flit.sent;
        entry.recovery = flit.recovery;
        late.push_back(entry);
      end

      done[id] = DONE_DELIVERED;
      flits.delete(id);
      delivered_count++;
      delivered_to[port]++;
      delivered_pair[flit.source][port]++;
      last_latency = now - flit.sent;
    endfunction

    // ----------------------------------------------------------------------
    // Queries
    // ----------------------------------------------------------------------
    function int must_deliver_count();
      int n;
      n = 0;
      foreach (flits[id])
        if (flits[id].fate == FATE_DELIVER)
          n++;
      return n;
    endfunction

    // Flits that were lost or may still arrive at a port, or leave a source
    function int undelivered_to(int port);
      int n;
      n = lost_to[port];
      foreach (flits[id])
        if (flits[id].dest == port)
          n++;
      return n;
    endfunction

    function int undelivered_from(int port);
      int n;
      n = lost_from[port];
      foreach (flits[id])
        if (flits[id].source == port)
          n++;
      return n;
    endfunction

    // Routing entry as a table read returns it
    function bit [ENTRY_W-1:0] entry(int endpoint, bit admitted);
      bit [ENTRY_W-1:0] value;
      value = '0;
      value[ENTRY_VALID] = route_valid[endpoint];
      value[ENTRY_PORT_HI:ENTRY_PORT_LO]   = route_port[endpoint][2:0];
      value[ENTRY_EPOCH_HI:ENTRY_EPOCH_LO] = epoch[endpoint][EPOCH_W-1:0];
      value[ENTRY_ADMITTED] = admitted;
      return value;
    endfunction

    // ----------------------------------------------------------------------
    // End of a run: every flit that had to arrive did, and none arrived
    // while its endpoint was known to be contained.
    // ----------------------------------------------------------------------
    function void finish(longint now);
      recovery_t rec;
      foreach (flits[id])
        if (flits[id].fate == FATE_DELIVER)
          fail(now, $sformatf("flit id %0d from port %0d to endpoint %0d (port %0d) sent at %0d never delivered",
                              id, flits[id].source, flits[id].endpoint, flits[id].dest, flits[id].sent));
      foreach (late[i]) begin
        rec = recoveries[late[i].recovery];
        if (late[i].sent >= rec.effect && late[i].sent <= rec.blocked_until)
          fail(now, $sformatf("flit id %0d for endpoint %0d sent at %0d delivered while contained (%0d to %0d)",
                              late[i].id, late[i].endpoint, late[i].sent, rec.effect, rec.blocked_until));
      end
    endfunction

  endclass

endpackage
