-- ============================================================================
-- ingress_dequeue.m
-- Slice ingress, queues, dequeue and sweep per cycle
-- ============================================================================

-- One slice with one queue, four cells in two descriptor words per memory,
-- two endpoints and two recovery slots. Endpoint 0 is contained twice, and
-- endpoint 1 once while endpoint 0's slot drains. model.mk also checks a
-- second size with endpoint 0 contained three times and endpoint 1 never,
-- in which the queue reaches a full count of slot 0 and the third placement
-- waits for the full report. A full count is 2 here, not 7. Liveness is
-- proved in the second size only, because the first does not finish it in
-- the time limit. Epochs do not wrap. The top may give the sweep any read
-- slot (a superset of one in four) and launches a placement at the first
-- edge after the sweep ends. The placement pulse, the slice's pin register,
-- both reports and the top's register of the full report have the RTL's
-- latencies. Left out: bank steering, the crossbar and egress (a stale flit
-- that leaves unmarked must meet a valid slot, which egress drops), the
-- allocator's count delay and drain preference, a second queue (markers in
-- several queues), a repeat before the slot's drain step or while its
-- placement waits (which restarts a slot with no round out, as in release
-- 1.1), the sweep join, and slot reuse. recovery_msgs.m has repeats at
-- every step and slot reuse.

const
  CELLS:      4;
  WORDS:      2;
  QUEUES:     1;
  ENDPOINTS:  2;
  SLOTS:      2;
  HOLD:       2;
  RX_CREDITS: 2;
  EPOCHS:     3;
  REPEATS:    1;
  FULL:       2;
  SETTLE:     3;
  SECOND:     1;

type
  cell_t:   0..CELLS-1;
  word_t:   0..WORDS-1;
  queue_t:  0..QUEUES-1;
  ep_t:     0..ENDPOINTS-1;
  slot_t:   0..SLOTS-1;
  epoch_t:  0..EPOCHS-1;
  depth_t:  0..CELLS;
  hold_t:   0..HOLD;
  credit_t: 0..RX_CREDITS;
  half_t:   0..1;
  timer_t:  0..SETTLE;
  rank_t:   0..SLOTS;

  op_t:     enum { OP_NONE, OP_CONTAIN, OP_ADMIT };
  phase_t:  enum { PENDING, READ };
  read_t:   enum { RD_NONE, RD_QUEUE, RD_SWEEP };
  step_t:   enum { IDLE, UPDATE, WAIT_SWEEP, SWEEP, PLACE, DRAIN, FREED, ADMIT,
                   DONE };

  flit_r: record
    endpoint: ep_t;
    tc:       queue_t;
  end;

  lookup_r: record
    valid:    boolean;
    endpoint: ep_t;
    tc:       queue_t;
    epoch:    epoch_t;
    admitted: boolean;
  end;

  desc_r: record
    next:     cell_t;
    endpoint: ep_t;
    epoch:    epoch_t;
    marker:   array [slot_t] of boolean;
  end;

  payload_r: record
    endpoint: ep_t;
    epoch:    epoch_t;
  end;

  capture_r: record
    check:    boolean;
    cell:     cell_t;
    endpoint: ep_t;
    epoch:    epoch_t;
  end;

  entry_r: record
    epoch:    epoch_t;
    admitted: boolean;
  end;

  -- launch is ctl_marker_place and full the registered OR of the full
  -- reports
  slot_r: record
    step:    step_t;
    valid:   boolean;
    epoch:   epoch_t;
    repeats: 0..REPEATS;
    out:     boolean;
    timer:   timer_t;
    launch:  boolean;
    full:    boolean;
    rank:    rank_t;
  end;

  slice_r: record
    -- routing table and its one port
    table:       array [ep_t] of entry_r;
    op:          op_t;
    op_endpoint: ep_t;
    op_phase:    phase_t;

    -- ingress
    mac_credits: credit_t;
    rx_valid:    boolean;
    rx:          flit_r;
    hold_count:  hold_t;
    hold:        array [0..HOLD-1] of flit_r;
    lookup:      lookup_r;

    -- cells and queues
    used:        array [cell_t] of boolean;
    mark:        array [cell_t] of boolean;
    bank:        array [cell_t] of payload_r;
    desc:        array [cell_t] of desc_r;
    count:       array [queue_t] of depth_t;
    head:        array [queue_t] of cell_t;
    tail:        array [queue_t] of cell_t;
    tail_desc:   array [queue_t] of desc_r;
    markers:     array [queue_t] of array [slot_t] of depth_t;
    order:       array [queue_t] of array [0..CELLS-1] of cell_t;

    -- marker pin register and reports
    place:       array [slot_t] of boolean;
    reported:    array [slot_t] of boolean;
    full:        array [slot_t] of boolean;

    -- read port owner for the next edge
    read:        read_t;
    read_queue:  queue_t;

    -- sweep
    sweep_busy:  boolean;
    sweep_word:  word_t;
    sweep_left:  boolean;
    capture_due: boolean;
    capture_end: boolean;
    capture:     array [half_t] of capture_r;

    -- top
    slot:        array [slot_t] of slot_r;
  end;

var
  st: slice_r;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function free_cells(s: slice_r): depth_t;
var n: depth_t;
begin
  n := 0;
  for c: cell_t do
    if !s.used[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function unwritten(s: slice_r): 0..4;
var n: 0..4;
begin
  n := s.hold_count;
  if s.rx_valid then n := n + 1; end;
  if s.lookup.valid then n := n + 1; end;
  return n;
end;

function is_stale(s: slice_r; c: cell_t): boolean;
begin
  return s.bank[c].epoch != s.table[s.bank[c].endpoint].epoch;
end;

function tail_of(s: slice_r; c: cell_t): boolean;
begin
  return exists q: queue_t do s.count[q] > 0 & s.tail[q] = c end;
end;

function slot_drops(s: slice_r; e: ep_t; epoch: epoch_t): boolean;
begin
  return s.slot[e].valid & s.slot[e].epoch != epoch;
end;

-- marker bit k of the cell at position j of queue q
function marked_at(s: slice_r; q: queue_t; j: depth_t; k: slot_t): boolean;
begin
  if j >= s.count[q] then
    return false;
  elsif j + 1 = s.count[q] then
    return s.tail_desc[q].marker[k];
  else
    return s.desc[s.order[q][j]].marker[k];
  end;
end;

function carried(s: slice_r; q: queue_t; k: slot_t): depth_t;
var n: depth_t;
begin
  n := 0;
  for j: 0..CELLS-1 do
    if marked_at(s, q, j, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- every cell that carries marker a has a marker b at or behind it
function behind(s: slice_r; a: slot_t; b: slot_t): boolean;
begin
  return forall q: queue_t do forall j: 0..CELLS-1 do
    !marked_at(s, q, j, a)
    | exists i: 0..CELLS-1 do i >= j & marked_at(s, q, i, b) end
  end end;
end;

function in_flight(s: slice_r; k: slot_t): boolean;
begin
  return s.slot[k].launch | s.place[k];
end;

function ordered(s: slice_r): rank_t;
var n: rank_t;
begin
  n := 0;
  for k: slot_t do
    if s.slot[k].rank != 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for e: ep_t do
    st.table[e].epoch := 0;
    st.table[e].admitted := true;
  end;
  st.op := OP_NONE;
  undefine st.op_endpoint;
  undefine st.op_phase;

  st.mac_credits := 0;
  st.rx_valid := false;
  undefine st.rx;
  st.hold_count := 0;
  undefine st.hold;
  st.lookup.valid := false;
  undefine st.lookup.endpoint;
  undefine st.lookup.tc;
  undefine st.lookup.epoch;
  undefine st.lookup.admitted;

  for c: cell_t do
    st.used[c] := false;
    st.mark[c] := false;
  end;
  undefine st.bank;
  undefine st.desc;
  for q: queue_t do
    st.count[q] := 0;
    for k: slot_t do
      st.markers[q][k] := 0;
    end;
  end;
  for k: slot_t do
    st.place[k] := false;
    st.full[k] := false;
  end;
  undefine st.reported;
  undefine st.head;
  undefine st.tail;
  undefine st.tail_desc;
  undefine st.order;

  st.read := RD_NONE;
  undefine st.read_queue;

  st.sweep_busy := false;
  undefine st.sweep_word;
  st.sweep_left := false;
  st.capture_due := false;
  st.capture_end := false;
  undefine st.capture;

  for k: slot_t do
    st.slot[k].step := IDLE;
    st.slot[k].valid := false;
    undefine st.slot[k].epoch;
    st.slot[k].repeats := 0;
    st.slot[k].out := false;
    undefine st.slot[k].timer;
    st.slot[k].launch := false;
    st.slot[k].full := false;
    st.slot[k].rank := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- send: 0 idle, else a flit for endpoint send-1
-- grant: 0 none, 1..QUEUES queue grant, QUEUES+1 sweep slot
-- action: 0 none, 1..2 contain endpoint (a repeat for endpoint 0 in its
-- drain step), 3 sweep start, 4 admit
-- No sweep slot follows the one that reads the last word. The slice has no
-- word left to read then, so such a slot would leave the read port idle.
ruleset send: 0..2; grant: 0..2; action: 0..4 do
  rule "edge"
    (send = 0 | st.mac_credits > 0)
    & (grant = 0
       | (grant <= QUEUES
          & st.count[grant - 1]
            > (st.read = RD_QUEUE & st.read_queue = grant - 1 ? 1 : 0))
       | (grant = QUEUES + 1 & st.sweep_left
          & !(st.read = RD_SWEEP & st.sweep_word = WORDS - 1)))
    & (action = 0
       | (action <= 1 + SECOND & st.op = OP_NONE
          & st.slot[action - 1].step = IDLE
          & (action = 1 | st.slot[0].step = DRAIN))
       | (action = 1 & st.op = OP_NONE & st.slot[0].repeats < REPEATS
          & st.slot[0].step = DRAIN)
       | (action = 3 & !st.sweep_busy
          & exists k: slot_t do st.slot[k].step = WAIT_SWEEP end)
       | (action = 4 & st.op = OP_NONE
          & exists k: slot_t do st.slot[k].step = FREED end))
  ==>
  var o: slice_r;
  var h: cell_t;
  var c: cell_t;
  var q: queue_t;
  var d: desc_r;
  var launching: array [slot_t] of boolean;
  var placing: array [slot_t] of boolean;
  var enqueue: boolean;
  var enqueue_queue: queue_t;
  var enqueue_cell: cell_t;
  var dequeue: boolean;
  var dequeue_cell: cell_t;
  var found: boolean;
  var port_busy: boolean;
  var looked: boolean;
  var from_hold: boolean;
  var f: flit_r;
  var n: depth_t;
  var e: ep_t;
  var r: rank_t;
  begin
    o := st;

    -- A slot launches its placement at the first edge after the sweep ends
    -- unless the top's register of the full report is high. Slots that
    -- launch at one edge join the drain order in slot order.
    for k: slot_t do
      launching[k] := false;
      placing[k] := o.place[k];
    end;
    for k: slot_t do
      if o.slot[k].step = PLACE & !o.slot[k].full then
        launching[k] := true;
        st.slot[k].step := DRAIN;
        st.slot[k].out := true;
        st.slot[k].timer := SETTLE;
        r := st.slot[k].rank;
        if r != 0 then
          for x: slot_t do
            if st.slot[x].rank > r then
              st.slot[x].rank := st.slot[x].rank - 1;
            end;
          end;
        end;
        st.slot[k].rank := 0;
        st.slot[k].rank := ordered(st) + 1;
      end;
    end;

    -- stage 3: stamp and cell choice
    enqueue := o.lookup.valid & o.lookup.admitted;
    if enqueue then
      enqueue_queue := o.lookup.tc;
      found := false;
      for k: cell_t do
        if !found & !o.used[k] then
          found := true;
          enqueue_cell := k;
        end;
      end;
      assert found "credited flit finds no free cell";
    end;

    -- dequeue read with its one-cycle chase
    dequeue := o.read = RD_QUEUE;
    if dequeue then
      q := o.read_queue;
      assert o.count[q] > 0 "grant to an empty queue";
      h := o.head[q];
      dequeue_cell := h;
      assert o.order[q][0] = h "queue order broken";
      if h = o.tail[q] then
        d := o.tail_desc[q];
      else
        d := o.desc[h];
      end;

      if o.mark[h] then
        assert is_stale(o, h) "fresh flit dropped";
      elsif is_stale(o, h) then
        assert slot_drops(o, o.bank[h].endpoint, o.bank[h].epoch)
          "stale flit leaves with no slot to drop it";
      end;

      for k: slot_t do
        if d.marker[k] then
          assert o.markers[q][k] > 0 "marker dequeued with its count at zero";
          st.markers[q][k] := o.markers[q][k] - 1;
        end;
      end;

      n := o.count[q] - 1;
      if h != o.tail[q] then
        st.head[q] := d.next;
      elsif enqueue & enqueue_queue = q then
        st.head[q] := enqueue_cell;
      end;
      for j: 0..CELLS-1 do
        if j + 1 < o.count[q] then
          st.order[q][j] := o.order[q][j + 1];
        else
          undefine st.order[q][j];
        end;
      end;
      st.count[q] := n;
      if n = 0 & !(enqueue & enqueue_queue = q) then
        undefine st.head[q];
        undefine st.tail[q];
        undefine st.tail_desc[q];
      end;
    end;

    -- sweep read of word i in both memories
    if o.read = RD_SWEEP then
      for half: half_t do
        c := half * WORDS + o.sweep_word;
        st.capture[half].cell := c;
        st.capture[half].check := o.used[c];
        if o.used[c] then
          found := false;
          for p: queue_t do
            if o.count[p] > 0 & o.tail[p] = c then
              found := true;
              st.capture[half].endpoint := o.tail_desc[p].endpoint;
              st.capture[half].epoch := o.tail_desc[p].epoch;
            end;
          end;
          if !found then
            st.capture[half].endpoint := o.desc[c].endpoint;
            st.capture[half].epoch := o.desc[c].epoch;
          end;
        else
          undefine st.capture[half].endpoint;
          undefine st.capture[half].epoch;
        end;
      end;
      st.capture_due := true;
      st.capture_end := o.sweep_word = WORDS - 1;
      if o.sweep_word = WORDS - 1 then
        st.sweep_left := false;
        undefine st.sweep_word;
      else
        st.sweep_word := o.sweep_word + 1;
      end;
    elsif o.capture_due then
      st.capture_due := false;
      st.capture_end := false;
      undefine st.capture;
    end;

    -- sweep compare and mark write
    if o.capture_due then
      for half: half_t do
        c := o.capture[half].cell;
        if o.capture[half].check then
          if slot_drops(o, o.capture[half].endpoint, o.capture[half].epoch) then
            assert is_stale(o, c) "sweep marks a fresh flit";
            assert !(enqueue & enqueue_cell = c)
              "mark written to a cell allocated at the same edge";
            st.mark[c] := true;
          end;
        end;
      end;
      if o.capture_end then
        st.sweep_busy := false;
        for k: slot_t do
          if o.slot[k].step = SWEEP then
            st.slot[k].step := PLACE;
          end;
        end;
      end;
    end;

    -- enqueue write: one descriptor write for the old tail
    if enqueue then
      q := enqueue_queue;
      c := enqueue_cell;
      st.used[c] := true;
      st.mark[c] := false;
      st.bank[c].endpoint := o.lookup.endpoint;
      st.bank[c].epoch := o.lookup.epoch;
      if o.count[q] > 0 then
        st.desc[o.tail[q]] := o.tail_desc[q];
        st.desc[o.tail[q]].next := c;
      else
        st.head[q] := c;
      end;
      st.tail[q] := c;
      st.tail_desc[q].endpoint := o.lookup.endpoint;
      st.tail_desc[q].epoch := o.lookup.epoch;
      undefine st.tail_desc[q].next;
      for k: slot_t do
        st.tail_desc[q].marker[k] := false;
      end;
      st.order[q][st.count[q]] := c;
      st.count[q] := st.count[q] + 1;
    end;

    -- The pulse reaches the queue two edges after its launch, through the
    -- slice's pin register, and acts on the queue as it stands after this
    -- edge. The bit goes into the next tail flops (the new cell when one is
    -- enqueued now), and a queue whose last cell leaves now takes no
    -- marker. Otherwise the bit is lost and the count never returns to
    -- zero. A tail that already carries the bit is the same cell, so the
    -- count stays.
    for k: slot_t do
      if placing[k] then
        for p: queue_t do
          if st.count[p] > 0 & !st.tail_desc[p].marker[k] then
            st.markers[p][k] := st.markers[p][k] + 1;
            st.tail_desc[p].marker[k] := true;
          end;
        end;
      end;
    end;

    -- Markers out are judged from sts_marker_pending in the cycle after the
    -- third edge that follows the latest launch, when its timer has run
    -- out. Clearing them frees a draining slot.
    for k: slot_t do
      if o.slot[k].out & !launching[k] then
        if o.slot[k].timer != 0 then
          st.slot[k].timer := o.slot[k].timer - 1;
        elsif !o.reported[k] then
          st.slot[k].out := false;
          undefine st.slot[k].timer;
          r := st.slot[k].rank;
          for x: slot_t do
            if st.slot[x].rank > r then
              st.slot[x].rank := st.slot[x].rank - 1;
            end;
          end;
          st.slot[k].rank := 0;
          if o.slot[k].step = DRAIN then
            assert o.markers[0][k] = 0 "slot freed with its marker queued";
            for x: cell_t do
              assert !(o.used[x] & o.bank[x].endpoint = k & is_stale(o, x)
                       & !o.mark[x])
                "slot freed with an unmarked stale flit queued";
            end;
            st.slot[k].step := FREED;
            st.slot[k].valid := false;
            undefine st.slot[k].epoch;
          end;
        end;
      end;
    end;

    -- placement flight, slice reports and the top's full register.
    -- sts_marker_pending is kept only for the edge that judges it.
    for k: slot_t do
      st.slot[k].launch := launching[k];
      st.place[k] := o.slot[k].launch;
      if st.slot[k].out & st.slot[k].timer = 0 then
        st.reported[k] := exists p: queue_t do o.markers[p][k] != 0 end;
      else
        undefine st.reported[k];
      end;
      st.full[k] := exists p: queue_t do o.markers[p][k] = FULL end;
      st.slot[k].full := o.full[k];
    end;

    -- freed cell
    if dequeue then
      h := dequeue_cell;
      st.used[h] := false;
      undefine st.bank[h];
      undefine st.desc[h];
    end;

    -- table port: the op goes first once the holding buffer is empty
    port_busy := false;
    if o.op != OP_NONE then
      if o.op_phase = PENDING & o.hold_count = 0 then
        st.op_phase := READ;
        port_busy := true;
      elsif o.op_phase = READ then
        port_busy := true;
        e := o.op_endpoint;
        if o.op = OP_CONTAIN then
          st.table[e].epoch := (o.table[e].epoch + 1) % EPOCHS;
          st.table[e].admitted := false;
          st.slot[e].valid := true;
          st.slot[e].epoch := (o.table[e].epoch + 1) % EPOCHS;
          st.slot[e].step := WAIT_SWEEP;
        else
          st.table[e].admitted := true;
          st.slot[e].step := DONE;
        end;
        st.op := OP_NONE;
        undefine st.op_endpoint;
        undefine st.op_phase;
      end;
    end;

    -- lookup from the holding buffer, or bypassing it
    looked := false;
    from_hold := false;
    if !port_busy then
      if o.hold_count > 0 then
        f := o.hold[0];
        looked := true;
        from_hold := true;
      elsif o.rx_valid then
        f := o.rx;
        looked := true;
      end;
    end;
    if looked then
      st.lookup.valid := true;
      st.lookup.endpoint := f.endpoint;
      st.lookup.tc := f.tc;
      st.lookup.epoch := o.table[f.endpoint].epoch;
      st.lookup.admitted := o.table[f.endpoint].admitted;
    else
      st.lookup.valid := false;
      undefine st.lookup.endpoint;
      undefine st.lookup.tc;
      undefine st.lookup.epoch;
      undefine st.lookup.admitted;
    end;

    -- holding buffer
    n := o.hold_count;
    if from_hold then
      st.hold[0] := o.hold[1];
      undefine st.hold[HOLD - 1];
      n := n - 1;
    end;
    if o.rx_valid & !(looked & !from_hold) then
      assert n < HOLD "holding buffer overflow";
      st.hold[n] := o.rx;
      n := n + 1;
    end;
    st.hold_count := n;

    -- receive register and credits
    if send = 0 then
      st.rx_valid := false;
      undefine st.rx;
    else
      st.rx_valid := true;
      st.rx.endpoint := send - 1;
      st.rx.tc := 0;
      st.mac_credits := st.mac_credits - 1;
    end;
    if o.mac_credits < RX_CREDITS
       & !(o.op != OP_NONE & o.hold_count > 0)
       & o.mac_credits + unwritten(o) + 1 <= free_cells(o) then
      st.mac_credits := st.mac_credits + 1;
    end;

    -- read port for the next edge
    if grant = 0 then
      st.read := RD_NONE;
      undefine st.read_queue;
    elsif grant <= QUEUES then
      st.read := RD_QUEUE;
      st.read_queue := grant - 1;
    else
      st.read := RD_SWEEP;
      undefine st.read_queue;
    end;

    -- sequencer
    if action = 1 | action = 2 then
      e := action - 1;
      st.op := OP_CONTAIN;
      st.op_endpoint := e;
      st.op_phase := PENDING;
      if o.slot[e].step != IDLE then
        st.slot[e].repeats := o.slot[e].repeats + 1;
      end;
      st.slot[e].step := UPDATE;
    elsif action = 3 then
      for k: slot_t do
        if o.slot[k].step = WAIT_SWEEP then
          st.slot[k].step := SWEEP;
        end;
      end;
      st.sweep_busy := true;
      st.sweep_left := true;
      st.sweep_word := 0;
    elsif action = 4 then
      found := false;
      for k: slot_t do
        if !found & o.slot[k].step = FREED then
          found := true;
          for x: cell_t do
            assert !(o.used[x] & o.bank[x].endpoint = k & is_stale(o, x)
                     & !o.mark[x])
              "readmission with an unmarked stale flit queued";
          end;
          assert !(o.lookup.valid & o.lookup.endpoint = k
                   & o.lookup.epoch != o.table[k].epoch)
            "readmission with a stale flit in the lookup";
          st.slot[k].step := ADMIT;
          st.op := OP_ADMIT;
          st.op_endpoint := k;
          st.op_phase := PENDING;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "marker count equals the cells that carry the marker"
  forall q: queue_t do forall k: slot_t do
    st.markers[q][k] = carried(st, q, k)
  end end;

invariant "no marker count passes the full count"
  forall q: queue_t do forall k: slot_t do
    st.markers[q][k] <= FULL
  end end;

invariant "no placement reaches the queues while the full report is high"
  forall k: slot_t do !(st.place[k] & st.full[k]) end;

invariant "drain order holds the slots with markers out"
  forall k: slot_t do
    (st.slot[k].rank != 0) = st.slot[k].out
    & st.slot[k].rank <= ordered(st)
    & forall x: slot_t do
        k = x | st.slot[k].rank = 0 | st.slot[k].rank != st.slot[x].rank
      end
  end;

invariant "markers of an earlier drain lie ahead of every later drain"
  forall a: slot_t do forall b: slot_t do
    a = b | st.slot[a].rank = 0 | st.slot[b].rank <= st.slot[a].rank
    | in_flight(st, a) | in_flight(st, b) | behind(st, a, b)
  end end;

invariant "cells are conserved"
  st.count[0] + free_cells(st) = CELLS;

invariant "credited flits have cells"
  st.mac_credits + unwritten(st) <= free_cells(st);

liveness "every slot is readmitted"
  SECOND = 1
  | forall k: slot_t do st.slot[k].step = IDLE | st.slot[k].step = DONE end;

-- A cover that the chosen size cannot reach holds at once for that size.
cover "a repeat while an earlier round is out"
  st.slot[0].out
  & (st.slot[0].step = UPDATE | st.slot[0].step = WAIT_SWEEP
     | st.slot[0].step = SWEEP);

cover "a full count of one slot in the queue"
  st.markers[0][0] = FULL;

cover "a placement held at a full count"
  REPEATS < FULL
  | (st.slot[0].step = PLACE & st.slot[0].full);

cover "a full count behind another drain"
  SECOND = 0
  | (st.markers[0][0] = FULL & st.slot[1].rank != 0
     & st.slot[1].rank < st.slot[0].rank);
