-- ============================================================================
-- recovery_msgs.m
-- Recovery messages between sequencer and slices
-- ============================================================================

-- Two slices, each one port with one traffic class, so a slice holds two
-- queues (one per output). Endpoint 0 is attached to port 0, the only link
-- that fails. Endpoint 1 is routed to port 1 and endpoint 2 to port 0, and
-- both are contained over APB. Only slice 0 receives traffic (two cells, for
-- endpoints 0 and 1). Slice 1 takes part in every broadcast and drain.
-- Ingress, crossbar, egress and the MAC act in one step here, and so does a
-- slice's sweep, so a delivered flit returns its transmit credit at once.
-- Their timing is checked in ingress_dequeue.m. A run holds at most three
-- containment events (APB writes and link faults). Left out: routing writes
-- from APB, changes of PORT_EP, resets, the allocator's round robin and
-- drain preference. A slot makes at most EPOCHS - 1 updates in one life (3
-- here, 15 in the design), and a later containment of its endpoint is merged
-- into the running one. Only the link-fault size (model.mk) reaches that.

-- A full count is 2 here, not 7, so three containments of one endpoint
-- reach it. sts_marker_pending and sts_marker_full are read as levels once
-- every slice has applied the slot's latest placement, which stands for
-- their latencies. ingress_dequeue.m has them cycle by cycle. With two
-- cells a slice no count can pass 2 here, so only ingress_dequeue.m can
-- fail the count bound. A third cell would let this model fail it too, but
-- doubles the run time.

const
  SLICES:     2;
  SLOTS:      2;
  ENDPOINTS:  3;
  CELLS:      2;
  EPOCHS:     4;
  TX_CREDITS: 1;
  EVENTS:     3;
  APB_EVENTS: 3;
  FULL:       2;

type
  slice_t:  0..SLICES-1;
  port_t:   0..SLICES-1;
  slot_t:   0..SLOTS-1;
  ep_t:     0..ENDPOINTS-1;
  epoch_t:  0..EPOCHS-1;
  depth_t:  0..CELLS;
  pos_t:    0..CELLS-1;
  credit_t: 0..TX_CREDITS;
  steps_t:  0..EPOCHS-1;
  rank_t:   0..SLOTS;

  step_t:   enum { FREE, UPDATE, WAIT_SWEEP, SWEEP, PLACE, DRAIN };
  op_t:     enum { OP_NONE, OP_CONTAIN, OP_ADMIT };
  output_t: enum { DOWN, UP };

  -- stale is a ghost field, set when a table update passes the cell
  cell_r: record
    endpoint: ep_t;
    epoch:    epoch_t;
    mark:     boolean;
    marker:   array [slot_t] of boolean;
    stale:    boolean;
  end;

  queue_r: record
    count:   depth_t;
    cell:    array [pos_t] of cell_r;
    markers: array [slot_t] of depth_t;
  end;

  entry_r: record
    epoch:    epoch_t;
    admitted: boolean;
  end;

  slice_r: record
    table:       array [ep_t] of entry_r;
    queue:       array [port_t] of queue_r;
    op:          op_t;
    op_endpoint: ep_t;
    sweep_start: boolean;
    place:       array [slot_t] of boolean;
    done:        boolean;
    done_epoch:  epoch_t;
    sweep_done:  boolean;
  end;

  slot_r: record
    step:     step_t;
    endpoint: ep_t;
    epoch:    epoch_t;
    valid:    boolean;
    restart:  boolean;
    out:      boolean;
    rank:     rank_t;
    steps:    steps_t;
  end;

var
  slice:           array [slice_t] of slice_r;
  slot:            array [slot_t] of slot_r;

  op_kind:         op_t;
  op_slot:         slot_t;
  op_endpoint:     ep_t;
  op_epoch:        epoch_t;
  op_wait:         array [slice_t] of boolean;

  sweep_running:   boolean;
  sweep_wait:      array [slice_t] of boolean;

  apb_request:     boolean;
  apb_endpoint:    ep_t;
  port_request:    array [port_t] of boolean;
  readmit_pending: array [port_t] of boolean;
  admit_request:   array [ep_t] of boolean;

  link:            array [port_t] of boolean;
  link_seen:       array [port_t] of boolean;
  output:          array [port_t] of output_t;
  tx_credit:       array [port_t] of credit_t;

  recovering:      array [ep_t] of boolean;
  events:          0..EVENTS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function route(e: ep_t): port_t;
begin
  return e % SLICES;
end;

function attached(e: ep_t): boolean;
begin
  return e = 0;
end;

function sends(i: slice_t; e: ep_t): boolean;
begin
  return i = 0 & e < 2;
end;

function used_cells(i: slice_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for q: port_t do
    n := n + slice[i].queue[q].count;
  end;
  return n;
end;

function slot_of(e: ep_t): boolean;
begin
  return exists s: slot_t do slot[s].step != FREE & slot[s].endpoint = e end;
end;

function stale_against_slots(c: cell_r): boolean;
begin
  return exists s: slot_t do
    slot[s].valid & slot[s].endpoint = c.endpoint & slot[s].epoch != c.epoch
  end;
end;

function slice_pending(i: slice_t; s: slot_t): boolean;
begin
  return exists q: port_t do slice[i].queue[q].markers[s] != 0 end;
end;

function place_in_flight(s: slot_t): boolean;
begin
  return exists i: slice_t do slice[i].place[s] end;
end;

function markers_out(s: slot_t): boolean;
begin
  return exists i: slice_t do slice_pending(i, s) end;
end;

function full_reported(s: slot_t): boolean;
begin
  return exists i: slice_t do exists q: port_t do
    slice[i].queue[q].markers[s] = FULL
  end end;
end;

function carried(i: slice_t; q: port_t; s: slot_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for k: pos_t do
    if k < slice[i].queue[q].count & slice[i].queue[q].cell[k].marker[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- every cell that carries marker a has a marker b at or behind it
function behind(a: slot_t; b: slot_t): boolean;
begin
  return forall i: slice_t do forall q: port_t do forall k: pos_t do
    !(k < slice[i].queue[q].count & slice[i].queue[q].cell[k].marker[a])
    | exists j: pos_t do
        j >= k & j < slice[i].queue[q].count
        & slice[i].queue[q].cell[j].marker[b]
      end
  end end end;
end;

function ordered(): rank_t;
var n: rank_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].rank != 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure leave_order(s: slot_t);
begin
  if slot[s].rank != 0 then
    for t: slot_t do
      if slot[t].rank > slot[s].rank then
        slot[t].rank := slot[t].rank - 1;
      end;
    end;
    slot[s].rank := 0;
  end;
end;

-- unmarked stale cells would be delivered once the endpoint is admitted
function unmarked_stale(e: ep_t): boolean;
begin
  return exists i: slice_t do exists q: port_t do exists k: pos_t do
    k < slice[i].queue[q].count
    & slice[i].queue[q].cell[k].endpoint = e
    & slice[i].queue[q].cell[k].stale
    & !slice[i].queue[q].cell[k].mark
  end end end;
end;

function marker_queued(s: slot_t): boolean;
begin
  return exists i: slice_t do exists q: port_t do exists k: pos_t do
    k < slice[i].queue[q].count & slice[i].queue[q].cell[k].marker[s]
  end end end;
end;

-- An update still to be issued for the slot, which a restart would join
function update_wanted(s: slot_t): boolean;
begin
  if slot[s].step != UPDATE then
    return false;
  elsif op_kind = OP_CONTAIN then
    return op_slot != s | slot[s].restart;
  else
    return true;
  end;
end;

-- The slot has made its last update of this life, or has it still to issue
function merged(s: slot_t): boolean;
begin
  if update_wanted(s) then
    return slot[s].steps + 1 = EPOCHS - 1;
  else
    return slot[s].steps = EPOCHS - 1;
  end;
end;

-- A new containment cancels a readmission of the same endpoint that has not
-- been sent yet, or the endpoint is admitted in the middle of its recovery.
-- A containment of an endpoint whose slot has made its last update is
-- merged into the running containment and changes nothing in the slot.
procedure accept(e: ep_t);
var found: boolean;
begin
  recovering[e] := true;
  admit_request[e] := false;
  if attached(e) then
    readmit_pending[e] := false;
  end;
  found := false;
  for s: slot_t do
    if !found & slot[s].step != FREE & slot[s].endpoint = e then
      found := true;
      if !merged(s) then
        slot[s].step := UPDATE;
        if op_kind = OP_CONTAIN & op_slot = s then
          slot[s].restart := true;
        end;
      end;
    end;
  end;
  for s: slot_t do
    if !found & slot[s].step = FREE then
      found := true;
      slot[s].step := UPDATE;
      slot[s].endpoint := e;
      slot[s].valid := false;
      undefine slot[s].epoch;
      slot[s].steps := 0;
    end;
  end;
  assert found "containment accepted with no slot";
end;

function can_accept(e: ep_t): boolean;
begin
  return slot_of(e) | exists s: slot_t do slot[s].step = FREE end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for i: slice_t do
    for e: ep_t do
      slice[i].table[e].epoch := 0;
      slice[i].table[e].admitted := true;
    end;
    for q: port_t do
      slice[i].queue[q].count := 0;
      undefine slice[i].queue[q].cell;
      for s: slot_t do
        slice[i].queue[q].markers[s] := 0;
      end;
    end;
    slice[i].op := OP_NONE;
    undefine slice[i].op_endpoint;
    slice[i].sweep_start := false;
    slice[i].done := false;
    undefine slice[i].done_epoch;
    slice[i].sweep_done := false;
    for s: slot_t do
      slice[i].place[s] := false;
    end;
    op_wait[i] := false;
    sweep_wait[i] := false;
  end;

  for s: slot_t do
    slot[s].step := FREE;
    undefine slot[s].endpoint;
    undefine slot[s].epoch;
    slot[s].valid := false;
    slot[s].restart := false;
    slot[s].out := false;
    slot[s].rank := 0;
    undefine slot[s].steps;
  end;

  op_kind := OP_NONE;
  undefine op_slot;
  undefine op_endpoint;
  undefine op_epoch;
  sweep_running := false;
  apb_request := false;
  undefine apb_endpoint;

  for p: port_t do
    port_request[p] := false;
    readmit_pending[p] := false;
    link[p] := true;
    link_seen[p] := true;
    output[p] := UP;
    tx_credit[p] := TX_CREDITS;
  end;

  for e: ep_t do
    admit_request[e] := false;
    recovering[e] := false;
  end;
  events := 0;
end;

-- ----------------------------------------------------------------------------
-- Traffic
-- ----------------------------------------------------------------------------

ruleset i: slice_t; e: ep_t do
  rule "ingress"
    sends(i, e) & used_cells(i) < CELLS
  ==>
  var q: port_t;
  var n: depth_t;
  begin
    if slice[i].table[e].admitted then
      q := route(e);
      n := slice[i].queue[q].count;
      slice[i].queue[q].cell[n].endpoint := e;
      slice[i].queue[q].cell[n].epoch := slice[i].table[e].epoch;
      slice[i].queue[q].cell[n].mark := false;
      slice[i].queue[q].cell[n].stale := false;
      for s: slot_t do
        slice[i].queue[q].cell[n].marker[s] := false;
      end;
      slice[i].queue[q].count := n + 1;
    end;
  end;
end;

-- grant, dequeue, crossbar and egress in one step
ruleset i: slice_t; q: port_t do
  rule "dequeue"
    slice[i].queue[q].count > 0
    & (output[q] = DOWN | tx_credit[q] > 0)
  ==>
  var head: cell_r;
  var with_credit: boolean;
  begin
    head := slice[i].queue[q].cell[0];
    for k: pos_t do
      if k + 1 < slice[i].queue[q].count then
        slice[i].queue[q].cell[k] := slice[i].queue[q].cell[k + 1];
      end;
    end;
    slice[i].queue[q].count := slice[i].queue[q].count - 1;
    undefine slice[i].queue[q].cell[slice[i].queue[q].count];

    for s: slot_t do
      if head.marker[s] then
        if slice[i].queue[q].markers[s] = 0 then
          error "marker dequeued with its count at zero";
        end;
        slice[i].queue[q].markers[s] := slice[i].queue[q].markers[s] - 1;
      end;
    end;

    with_credit := output[q] = UP;
    if with_credit then
      tx_credit[q] := tx_credit[q] - 1;
    end;

    if head.mark | (output[q] = UP & link[q] & stale_against_slots(head)) then
      assert head.stale "fresh flit dropped";
      if with_credit then
        tx_credit[q] := tx_credit[q] + 1;
      end;
    elsif output[q] = UP & link[q] then
      assert !(head.stale & !recovering[head.endpoint])
        "stale flit delivered after readmission";
      assert !(head.stale & exists s: slot_t do slot[s].valid & slot[s].endpoint = head.endpoint end)
        "stale flit delivered under its slot's own epoch";
      tx_credit[q] := tx_credit[q] + 1;
    end;
  end;
end;

ruleset p: port_t do
  -- a link change lasts until the top has seen it
  rule "link fault"
    attached(p) & link[p] & link_seen[p] & events < EVENTS
  ==>
  begin
    events := events + 1;
    link[p] := false;
  end;

  rule "link recover"
    !link[p] & !link_seen[p]
  ==>
  begin
    link[p] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Link up and down at the top
-- ----------------------------------------------------------------------------

ruleset p: port_t do
  rule "link down seen"
    !link[p] & link_seen[p]
  ==>
  begin
    link_seen[p] := false;
    output[p] := DOWN;
    tx_credit[p] := 0;
    if attached(p) then
      port_request[p] := true;
    end;
  end;

  rule "link up seen"
    link[p] & !link_seen[p]
  ==>
  begin
    link_seen[p] := true;
    output[p] := UP;
    tx_credit[p] := TX_CREDITS;
    if readmit_pending[p] then
      readmit_pending[p] := false;
      admit_request[p] := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Containment sources
-- ----------------------------------------------------------------------------

ruleset e: ep_t do
  rule "apb contain write"
    !apb_request & events < APB_EVENTS
  ==>
  begin
    events := events + 1;
    apb_request := true;
    apb_endpoint := e;
  end;
end;

rule "apb contain taken"
  apb_request & can_accept(apb_endpoint)
==>
begin
  accept(apb_endpoint);
  apb_request := false;
  undefine apb_endpoint;
end;

ruleset p: port_t do
  rule "port contain taken"
    port_request[p] & can_accept(p)
    & !(apb_request & can_accept(apb_endpoint))
  ==>
  begin
    accept(p);
    port_request[p] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Table operations
-- ----------------------------------------------------------------------------

ruleset s: slot_t do
  rule "issue contain"
    op_kind = OP_NONE & slot[s].step = UPDATE
  ==>
  begin
    assert slot[s].steps < EPOCHS - 1 "update beyond the last of the slot life";
    slot[s].steps := slot[s].steps + 1;
    op_kind := OP_CONTAIN;
    op_slot := s;
    op_endpoint := slot[s].endpoint;
    for i: slice_t do
      assert slice[i].op = OP_NONE "table op sent before done";
      slice[i].op := OP_CONTAIN;
      slice[i].op_endpoint := slot[s].endpoint;
      op_wait[i] := true;
    end;
  end;
end;

ruleset e: ep_t do
  rule "issue admit"
    op_kind = OP_NONE & admit_request[e] & !slot_of(e)
    & !exists s: slot_t do slot[s].step = UPDATE end
  ==>
  begin
    assert !unmarked_stale(e) "readmission with unmarked stale cells queued";
    admit_request[e] := false;
    op_kind := OP_ADMIT;
    op_endpoint := e;
    for i: slice_t do
      assert slice[i].op = OP_NONE "table op sent before done";
      slice[i].op := OP_ADMIT;
      slice[i].op_endpoint := e;
      op_wait[i] := true;
    end;
  end;
end;

ruleset i: slice_t do
  rule "slice table op"
    slice[i].op != OP_NONE & !slice[i].done
  ==>
  var e: ep_t;
  begin
    e := slice[i].op_endpoint;
    if slice[i].op = OP_CONTAIN then
      slice[i].table[e].epoch := (slice[i].table[e].epoch + 1) % EPOCHS;
      slice[i].table[e].admitted := false;
      for q: port_t do
        for k: pos_t do
          if k < slice[i].queue[q].count
             & slice[i].queue[q].cell[k].endpoint = e then
            slice[i].queue[q].cell[k].stale := true;
          end;
        end;
      end;
    else
      slice[i].table[e].admitted := true;
    end;
    slice[i].done := true;
    slice[i].done_epoch := slice[i].table[e].epoch;
    slice[i].op := OP_NONE;
    undefine slice[i].op_endpoint;
  end;

  rule "table done"
    slice[i].done
  ==>
  var s: slot_t;
  var e: ep_t;
  begin
    if !op_wait[i] then
      error "unexpected table done";
    end;
    op_wait[i] := false;
    if i = 0 then
      op_epoch := slice[i].done_epoch;
    end;
    slice[i].done := false;
    undefine slice[i].done_epoch;

    if !exists j: slice_t do op_wait[j] end then
      e := op_endpoint;
      if op_kind = OP_CONTAIN then
        s := op_slot;
        slot[s].epoch := op_epoch;
        slot[s].valid := true;
        if slot[s].restart then
          slot[s].restart := false;
        else
          slot[s].step := WAIT_SWEEP;
        end;
      else
        recovering[e] := slot_of(e)
          | (apb_request & apb_endpoint = e)
          | (attached(e) & port_request[e]);
      end;
      op_kind := OP_NONE;
      undefine op_slot;
      undefine op_endpoint;
      undefine op_epoch;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sweep
-- ----------------------------------------------------------------------------

rule "sweep start"
  !sweep_running & exists s: slot_t do slot[s].step = WAIT_SWEEP end
==>
begin
  for s: slot_t do
    if slot[s].step = WAIT_SWEEP then
      slot[s].step := SWEEP;
    end;
  end;
  sweep_running := true;
  for i: slice_t do
    assert !slice[i].sweep_start "sweep start while one is in flight";
    slice[i].sweep_start := true;
    sweep_wait[i] := true;
  end;
end;

ruleset i: slice_t do
  rule "slice sweep"
    slice[i].sweep_start & !slice[i].sweep_done
  ==>
  begin
    slice[i].sweep_start := false;
    for q: port_t do
      for k: pos_t do
        if k < slice[i].queue[q].count then
          if stale_against_slots(slice[i].queue[q].cell[k]) then
            slice[i].queue[q].cell[k].mark := true;
          end;
        end;
      end;
    end;
    slice[i].sweep_done := true;
  end;

  rule "sweep done"
    slice[i].sweep_done
  ==>
  begin
    if !(sweep_running & sweep_wait[i]) then
      error "unexpected sweep done";
    end;
    slice[i].sweep_done := false;
    sweep_wait[i] := false;
    if !exists j: slice_t do sweep_wait[j] end then
      sweep_running := false;
      for s: slot_t do
        if slot[s].step = SWEEP then
          slot[s].step := PLACE;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain markers
-- ----------------------------------------------------------------------------

-- A restarted slot places as soon as its sweep ends, with earlier rounds
-- still out, and moves to the end of the drain order. It waits while a
-- slice reports a full count of its marker in some queue.
ruleset s: slot_t do
  rule "marker place"
    slot[s].step = PLACE & !place_in_flight(s) & !full_reported(s)
  ==>
  begin
    slot[s].step := DRAIN;
    slot[s].out := true;
    leave_order(s);
    slot[s].rank := ordered() + 1;
    for i: slice_t do
      slice[i].place[s] := true;
    end;
  end;

  -- the slot sees no marker of any round out after its latest placement
  rule "markers home"
    slot[s].out & !place_in_flight(s) & !markers_out(s)
  ==>
  var e: ep_t;
  begin
    slot[s].out := false;
    leave_order(s);
    if slot[s].step = DRAIN then
      e := slot[s].endpoint;
      assert !marker_queued(s) "slot freed with its marker still queued";
      if attached(e) & !link_seen[e] then
        readmit_pending[e] := true;
      else
        admit_request[e] := true;
      end;
      slot[s].step := FREE;
      undefine slot[s].endpoint;
      undefine slot[s].epoch;
      undefine slot[s].steps;
      slot[s].valid := false;
    end;
  end;
end;

-- Every placement lands a fixed two edges after its launch, so a slice
-- applies them in launch order. A tail that already carries the bit is the
-- same cell, so its count stays.
ruleset i: slice_t; s: slot_t do
  rule "slice marker place"
    slice[i].place[s]
    & !exists t: slot_t do slice[i].place[t] & slot[t].rank < slot[s].rank end
  ==>
  var n: depth_t;
  begin
    slice[i].place[s] := false;
    for q: port_t do
      n := slice[i].queue[q].count;
      if n > 0 then
        if !slice[i].queue[q].cell[n - 1].marker[s] then
          slice[i].queue[q].markers[s] := slice[i].queue[q].markers[s] + 1;
        end;
        slice[i].queue[q].cell[n - 1].marker[s] := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one slot per endpoint"
  forall s: slot_t do forall t: slot_t do
    s = t | slot[s].step = FREE | slot[t].step = FREE
    | slot[s].endpoint != slot[t].endpoint
  end end;

invariant "transmit credits conserved"
  forall p: port_t do
    !(output[p] = UP & link[p]) | tx_credit[p] = TX_CREDITS
  end;

invariant "queue fits in the buffer"
  forall i: slice_t do used_cells(i) <= CELLS end;

invariant "marker count equals the cells that carry the marker"
  forall i: slice_t do forall q: port_t do forall s: slot_t do
    slice[i].queue[q].markers[s] = carried(i, q, s)
  end end end;

invariant "no marker count passes the full count"
  forall i: slice_t do forall q: port_t do forall s: slot_t do
    slice[i].queue[q].markers[s] <= FULL
  end end end;

invariant "drain order holds the slots with markers out"
  forall s: slot_t do
    (slot[s].rank != 0) = slot[s].out
    & slot[s].rank <= ordered()
    & forall t: slot_t do s = t | slot[s].rank = 0 | slot[s].rank != slot[t].rank end
  end;

invariant "markers of an earlier drain lie ahead of every later drain"
  forall a: slot_t do forall b: slot_t do
    a = b | slot[a].rank = 0 | slot[b].rank <= slot[a].rank
    | place_in_flight(a) | place_in_flight(b) | behind(a, b)
  end end;

liveness "every containment is readmitted"
  !exists e: ep_t do recovering[e] end;

cover "a repeat while an earlier round is out"
  exists s: slot_t do
    slot[s].out
    & (slot[s].step = UPDATE | slot[s].step = WAIT_SWEEP | slot[s].step = SWEEP)
  end;

cover "a full count of one slot in one queue"
  exists i: slice_t do exists q: port_t do exists s: slot_t do
    slice[i].queue[q].markers[s] = FULL
  end end end;

cover "a slot with its last update made or due"
  exists s: slot_t do slot[s].step != FREE & merged(s) end;

cover "a placement held at a full count"
  exists s: slot_t do
    slot[s].step = PLACE & !place_in_flight(s) & full_reported(s)
  end;

cover "a full count behind another drain"
  exists s: slot_t do exists t: slot_t do
    s != t & full_reported(s) & slot[t].rank != 0
    & slot[t].rank < slot[s].rank
  end end;
