// ============================================================================
// recovery_seq.sv : recovery slots, sweeps, drain markers and table operations
// ============================================================================
module recovery_seq
  import hrs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Slice and output state
  input  logic [NUM_PORTS-1:0]              slice_ready,
  input  logic [NUM_PORTS-1:0]              link_up,
  input  logic [NUM_PORTS-1:0]              output_up,

  // Endpoint attached to each port
  input  logic [NUM_PORTS*ENDPOINT_W-1:0]   port_endpoint,
  input  logic [NUM_PORTS-1:0]              port_attached,

  // Register requests
  input  logic                              contain_write,
  input  logic [ENDPOINT_W-1:0]             contain_endpoint,
  output logic                              contain_waiting,
  input  logic                              route_request,
  input  logic                              route_read,
  input  logic [ENDPOINT_W-1:0]             route_endpoint,
  input  logic                              route_valid,
  input  logic [PORT_W-1:0]                 route_port,
  input  logic [PORT_W-1:0]                 route_slice,
  output logic                              route_issued,
  output logic                              route_done,
  output logic [ENTRY_W-1:0]                route_rdata,

  // Table operations
  output logic [NUM_PORTS-1:0]              ctl_tbl_valid,
  output logic [1:0]                        ctl_tbl_op,
  output logic [ENDPOINT_W-1:0]             ctl_tbl_endpoint,
  output logic [4:0]                        ctl_tbl_wdata,
  input  logic [NUM_PORTS-1:0]              sts_tbl_done,
  input  logic [NUM_PORTS*ENTRY_W-1:0]      sts_tbl_rdata,

  // Slots, sweep and markers
  output logic [NUM_SLOTS-1:0]              ctl_slot_valid,
  output logic [NUM_SLOTS*ENDPOINT_W-1:0]   ctl_slot_endpoint,
  output logic [NUM_SLOTS*EPOCH_W-1:0]      ctl_slot_epoch,
  output logic                              ctl_sweep_start,
  output logic [NUM_PORTS-1:0]              ctl_sweep_slot,
  output logic [NUM_SLOTS-1:0]              ctl_marker_place,
  output logic [NUM_SLOTS-1:0]              ctl_drain_slots,
  output logic [NUM_PORTS-1:0]              sweep_block_next,
  input  logic [NUM_PORTS-1:0]              sts_sweep_busy,
  input  logic [NUM_PORTS*NUM_SLOTS-1:0]    sts_marker_pending,
  input  logic [NUM_PORTS*NUM_SLOTS-1:0]    sts_marker_full,

  // Status and interrupt events
  output logic [NUM_SLOTS-1:0]              slot_busy,
  output logic [NUM_SLOTS*3-1:0]            slot_step,
  output logic                              containment_waiting,
  output logic [NUM_PORTS-1:0]              readmit_pending,
  output logic                              event_slot_done,
  output logic                              event_readmitted,
  output logic                              event_link_fault
);

  localparam int NUM_REQUESTS = NUM_PORTS + 1;

  // Sweep phase groups, slice s in group s mod 4
  localparam int NUM_GROUPS   = 4;

  // Slot steps as read in SLOT[s]
  localparam logic [2:0] STEP_FREE       = 3'd0;
  localparam logic [2:0] STEP_UPDATE     = 3'd1;
  localparam logic [2:0] STEP_WAIT_SWEEP = 3'd2;
  localparam logic [2:0] STEP_SWEEP      = 3'd3;
  localparam logic [2:0] STEP_DRAIN      = 3'd4;

  // Table operation owners
  localparam logic [1:0] OWNER_UPDATE = 2'd0;
  localparam logic [1:0] OWNER_ADMIT  = 2'd1;
  localparam logic [1:0] OWNER_ROUTE  = 2'd2;

  // Sweep control
  localparam logic [1:0] SWEEP_IDLE   = 2'd0;
  localparam logic [1:0] SWEEP_SETTLE = 2'd1;
  localparam logic [1:0] SWEEP_RUN    = 2'd2;

  // Updates that a slot may make in one life
  localparam logic [EPOCH_W-1:0] STEP_LIMIT = '1;

  // Cycles from a marker pulse to the first valid pending report, and from
  // a sweep start to the first valid busy report
  localparam logic [1:0] MARKER_SETTLE       = 2'd3;
  localparam logic [1:0] SWEEP_SETTLE_CYCLES = 2'd3;

  function automatic logic [NUM_SLOTS-1:0] lowest_slot(input logic [NUM_SLOTS-1:0] value);
    logic [NUM_SLOTS-1:0] result;
    logic                 seen;
    result = '0;
    seen   = 1'b0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      result[i] = value[i] & !seen;
      seen      = seen | value[i];
    end
    return result;
  endfunction

  function automatic logic [NUM_SLOTS-1:0] next_slot(input logic [NUM_SLOTS-1:0] value, input logic [1:0] start);
    logic [NUM_SLOTS-1:0] result;
    logic                 seen;
    logic [1:0]           slot;
    result = '0;
    seen   = 1'b0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      slot         = start + 2'(i);
      result[slot] = value[slot] & !seen;
      seen         = seen | value[slot];
    end
    return result;
  endfunction

  function automatic logic [NUM_PORTS-1:0] lowest_port(input logic [NUM_PORTS-1:0] value);
    logic [NUM_PORTS-1:0] result;
    logic                 seen;
    result = '0;
    seen   = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      result[i] = value[i] & !seen;
      seen      = seen | value[i];
    end
    return result;
  endfunction

  function automatic logic [NUM_REQUESTS-1:0] lowest_request(input logic [NUM_REQUESTS-1:0] value);
    logic [NUM_REQUESTS-1:0] result;
    logic                    seen;
    result = '0;
    seen   = 1'b0;
    for (int i = 0; i < NUM_REQUESTS; i++) begin
      result[i] = value[i] & !seen;
      seen      = seen | value[i];
    end
    return result;
  endfunction

  logic                                    rst_n_q;
  logic                                    ready_all;

  // Slots
  logic [NUM_SLOTS-1:0][ENDPOINT_W-1:0]    slot_endpoint;
  logic [NUM_SLOTS-1:0][EPOCH_W-1:0]       slot_epoch;
  logic [NUM_SLOTS-1:0][2:0]               step;
  logic [NUM_SLOTS-1:0]                    slot_armed;
  logic [NUM_SLOTS-1:0]                    update_issued;
  logic [NUM_SLOTS-1:0]                    marker_placed;
  logic [NUM_SLOTS-1:0][1:0]               marker_timer;
  logic [NUM_SLOTS-1:0]                    pending_any;
  logic [NUM_SLOTS-1:0]                    marker_full;
  logic [NUM_SLOTS-1:0]                    marker_place_now;
  logic [NUM_SLOTS-1:0]                    marker_launch;
  logic [NUM_SLOTS-1:0]                    slot_release;

  // Drain order, by the edge of each slot's placement
  logic [NUM_SLOTS-1:0]                    markers_out;
  logic [NUM_SLOTS-1:0]                    markers_home;
  logic [NUM_SLOTS-1:0]                    markers_out_next;
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0]     placed_before;
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0]     placed_before_next;
  logic [NUM_SLOTS-1:0]                    drain_first;

  // Containment requests, APB first, then ports 0 to 7
  logic                                    apb_pending;
  logic [ENDPOINT_W-1:0]                   apb_endpoint;
  logic [NUM_PORTS-1:0]                    port_pending;
  logic [NUM_PORTS-1:0][ENDPOINT_W-1:0]    port_request_endpoint;
  logic [NUM_PORTS-1:0]                    port_request_new;
  logic [NUM_PORTS-1:0]                    link_up_q;
  logic [NUM_PORTS-1:0]                    link_up_q2;
  logic [NUM_PORTS-1:0]                    link_fell;
  logic [NUM_REQUESTS-1:0]                 request;
  logic [NUM_REQUESTS-1:0][ENDPOINT_W-1:0] request_endpoint;
  logic [NUM_REQUESTS-1:0][NUM_SLOTS-1:0]  request_hit;
  logic [NUM_REQUESTS-1:0]                 serviceable;
  logic [NUM_REQUESTS-1:0]                 service;
  logic [NUM_REQUESTS-1:0]                 request_clear;
  logic                                    service_any;
  logic [ENDPOINT_W-1:0]                   service_endpoint;
  logic [NUM_SLOTS-1:0]                    service_hit;
  logic [NUM_SLOTS-1:0]                    free_slot;
  logic [NUM_SLOTS-1:0]                    service_restart;
  logic [NUM_SLOTS-1:0]                    service_take;

  // Updates issued since the slot was taken
  logic [NUM_SLOTS-1:0][EPOCH_W-1:0]       epoch_steps;
  logic [NUM_SLOTS-1:0]                    update_issue;
  logic [NUM_SLOTS-1:0]                    epoch_spent;

  // Readmission
  logic [NUM_SLOTS-1:0]                    admit_valid;
  logic [NUM_SLOTS-1:0][ENDPOINT_W-1:0]    admit_endpoint;
  logic [NUM_SLOTS-1:0]                    admit_clear;
  logic [NUM_PORTS-1:0]                    readmit_clear;
  logic [NUM_SLOTS-1:0][NUM_PORTS-1:0]     down_match;
  logic [NUM_SLOTS-1:0]                    admit_set;
  logic [NUM_PORTS-1:0]                    readmit_set;
  logic [NUM_PORTS-1:0]                    readmit_clear_q;
  logic [NUM_PORTS-1:0]                    readmit_set_q;
  logic [ENDPOINT_W-1:0]                   readmit_endpoint [NUM_PORTS];
  logic [NUM_PORTS-1:0]                    readmit_ready;

  // Table operation arbiter
  logic                                    op_busy;
  logic [1:0]                              op_owner;
  logic [1:0]                              op_slot;
  logic [PORT_W-1:0]                       op_source;
  logic [NUM_PORTS-1:0]                    op_target;
  logic [NUM_PORTS-1:0]                    op_seen;
  logic                                    op_complete;
  logic                                    op_free;
  logic [NUM_SLOTS-1:0]                    update_want;
  logic [NUM_SLOTS-1:0]                    update_pick;
  logic [1:0]                              update_next;
  logic                                    update_last;
  logic [NUM_SLOTS-1:0]                    admit_pick;
  logic [NUM_PORTS-1:0]                    readmit_pick;
  logic                                    admit_turn;
  logic                                    update_go;
  logic                                    admit_go;
  logic                                    readmit_go;
  logic                                    route_pick;
  logic                                    issue;
  logic [NUM_PORTS-1:0]                    issue_target;
  logic [1:0]                              issue_op;
  logic [ENDPOINT_W-1:0]                   issue_endpoint;
  logic [4:0]                              issue_wdata;
  logic [1:0]                              issue_owner;
  logic [1:0]                              issue_slot;
  logic [PORT_W-1:0]                       issue_source;
  logic                                    route_blocked;
  logic [ENTRY_W-1:0]                      complete_rdata;

  // Sweep
  logic [1:0]                              sweep_state;
  logic [1:0]                              sweep_state_next;
  logic [1:0]                              sweep_timer;
  logic [2:0]                              sweep_phase;
  logic [2:0]                              sweep_phase_next;
  logic                                    sweep_start_now;
  logic                                    sweep_end_now;
  logic                                    wait_any;
  logic                                    sweep_more;
  logic [NUM_GROUPS-1:0]                   group_block_next;
  logic [NUM_GROUPS-1:0]                   group_slot_next;
  logic [NUM_GROUPS-1:0]                   group_slot;
  logic [NUM_SLOTS-1:0][7:0]               words_left;
  logic [NUM_SLOTS-1:0]                    sweep_join;
  logic [NUM_SLOTS-1:0]                    sweep_covered;

  // Copies of the slices' sweep counter, one per phase group
  logic                                    mirror_start;
  logic [NUM_GROUPS-1:0]                   mirror_slot;
  logic [NUM_GROUPS-1:0]                   mirror_busy;
  logic [NUM_GROUPS-1:0]                   mirror_read;
  logic [NUM_GROUPS-1:0]                   mirror_check;
  logic [NUM_GROUPS-1:0][6:0]              mirror_word;
  logic [NUM_GROUPS-1:0][6:0]              mirror_check_word;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ready_all <= 1'b0;
    end else begin
      ready_all <= &slice_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Containment requests
  // --------------------------------------------------------------------------
  // link_up comes from the far slices, so it is registered before any logic.
  assign link_fell = link_up_q2 & ~link_up_q;

  always_comb begin
    request[0]          = apb_pending;
    request_endpoint[0] = apb_endpoint;
    for (int p = 0; p < NUM_PORTS; p++) begin
      request[p+1]          = port_pending[p];
      request_endpoint[p+1] = port_request_endpoint[p];
    end

    free_slot = lowest_slot(~slot_busy);

    for (int i = 0; i < NUM_REQUESTS; i++) begin
      for (int t = 0; t < NUM_SLOTS; t++) begin
        request_hit[i][t] = slot_busy[t] && slot_endpoint[t] == request_endpoint[i];
      end
      serviceable[i] = request[i] && ((|request_hit[i]) || (|free_slot));
    end

    // One containment a cycle
    service          = lowest_request(serviceable);
    service_any      = |serviceable;
    service_endpoint = '0;
    service_hit      = '0;
    for (int i = 0; i < NUM_REQUESTS; i++) begin
      service_endpoint = service_endpoint | (request_endpoint[i] & {ENDPOINT_W{service[i]}});
      service_hit      = service_hit | (request_hit[i] & {NUM_SLOTS{service[i]}});
    end
    service_restart = service_hit & ~epoch_spent;
    service_take    = (|service_hit || !service_any) ? '0 : free_slot;

    // Requests for the same endpoint merge into this containment
    for (int i = 0; i < NUM_REQUESTS; i++) begin
      request_clear[i] = service_any && request_endpoint[i] == service_endpoint;
    end

    // A containment cancels a readmission still waiting
    for (int t = 0; t < NUM_SLOTS; t++) begin
      admit_clear[t] = service_any && admit_endpoint[t] == service_endpoint;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      readmit_clear[p] = service_any && readmit_endpoint[p] == service_endpoint;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      apb_pending      <= 1'b0;
      apb_endpoint     <= '0;
      port_pending     <= '0;
      link_up_q        <= '0;
      link_up_q2       <= '0;
      event_link_fault <= 1'b0;
    end else begin
      apb_pending      <= (apb_pending && !request_clear[0]) || contain_write;
      port_pending     <= (port_pending & ~request_clear[NUM_REQUESTS-1:1]) | (link_fell & port_attached);
      link_up_q        <= link_up;
      link_up_q2       <= link_up_q;
      event_link_fault <= |link_fell;
      if (contain_write) begin
        apb_endpoint <= contain_endpoint;
      end
    end
  end

  // A port's request keeps the endpoint attached when its fault was seen.
  // A fault seen as the waiting request is served starts a new one.
  assign port_request_new = link_fell & port_attached & ~(port_pending & ~request_clear[NUM_REQUESTS-1:1]);

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n_q) begin
        port_request_endpoint[p] <= '0;
      end else if (port_request_new[p]) begin
        port_request_endpoint[p] <= port_endpoint[p*ENDPOINT_W +: ENDPOINT_W];
      end
    end
  end

  assign contain_waiting     = apb_pending;
  assign containment_waiting = apb_pending || (|port_pending);

  // --------------------------------------------------------------------------
  // Epoch steps in one slot life
  // --------------------------------------------------------------------------
  // The entry stays not admitted from the slot's first update until the
  // slot frees, so every stale cell of the endpoint carries the epoch from
  // before that update. After 15 updates, counting one still to be issued, a
  // containment of the endpoint is merged into the running one, because a
  // sixteenth would bring the epoch back to that stamp. The sweep after the
  // 15th update marks every such cell.
  always_comb begin
    for (int t = 0; t < NUM_SLOTS; t++) begin
      update_issue[t] = issue && update_go && update_pick[t];
      epoch_spent[t]  = epoch_steps[t] == STEP_LIMIT || (epoch_steps[t] == STEP_LIMIT - 1'b1 && update_want[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      epoch_steps <= '0;
    end else begin
      for (int t = 0; t < NUM_SLOTS; t++) begin
        if (service_take[t]) begin
          epoch_steps[t] <= '0;
        end else if (update_issue[t]) begin
          epoch_steps[t] <= epoch_steps[t] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot steps
  // --------------------------------------------------------------------------
  // The full reports are registered to keep the slice pins off the drain
  // order logic. A placement shows here from the fourth edge after its
  // launch, and two placements of one slot are at least a sweep apart, so
  // the report is current when the next placement is decided.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      marker_full <= '0;
    end else begin
      for (int t = 0; t < NUM_SLOTS; t++) begin
        logic full;
        full = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          full = full | sts_marker_full[p*NUM_SLOTS+t];
        end
        marker_full[t] <= full;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_SLOTS; t++) begin
      pending_any[t] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        pending_any[t] = pending_any[t] | sts_marker_pending[p*NUM_SLOTS+t];
      end

      // Earlier rounds may still be out. A slot waits while some queue
      // holds seven cells with its marker, so no slice count wraps.
      marker_place_now[t] = step[t] == STEP_DRAIN && !marker_placed[t] && !marker_full[t];
      marker_launch[t]    = marker_place_now[t] && !service_restart[t];
      slot_release[t]     = step[t] == STEP_DRAIN && marker_placed[t] && marker_timer[t] == '0 && !pending_any[t] && !service_restart[t];

      for (int p = 0; p < NUM_PORTS; p++) begin
        down_match[t][p] = port_attached[p] && !output_up[p] && port_endpoint[p*ENDPOINT_W +: ENDPOINT_W] == slot_endpoint[t]
                         && !readmit_pending[p] && !readmit_set_q[p];
      end
      admit_set[t] = slot_release[t] && !(|down_match[t]);
    end

    readmit_set = '0;
    for (int t = 0; t < NUM_SLOTS; t++) begin
      readmit_set = readmit_set | (down_match[t] & {NUM_PORTS{slot_release[t]}});
    end

    // A slot joins a sweep in progress and stays until it has seen all 128
    // words, wrapping into a new pass if needed. Waiting for the next whole
    // sweep instead could cost 512 cycles of the readmission budget. Rounds
    // are counted at the read of group 0, and the slot leaves in the cycle
    // in which group 3 judges the last one, three cycles later.
    wait_any   = 1'b0;
    sweep_more = 1'b0;
    for (int t = 0; t < NUM_SLOTS; t++) begin
      sweep_join[t]    = step[t] == STEP_WAIT_SWEEP && (sweep_state != SWEEP_IDLE || sweep_start_now);
      sweep_covered[t] = step[t] == STEP_SWEEP && words_left[t] == '0 && mirror_check[NUM_GROUPS-1];
      wait_any         = wait_any | (step[t] == STEP_WAIT_SWEEP);
      sweep_more       = sweep_more | (step[t] == STEP_SWEEP && words_left[t] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_busy        <= '0;
      slot_endpoint    <= '0;
      slot_epoch       <= '0;
      step             <= '0;
      slot_armed       <= '0;
      update_issued    <= '0;
      marker_placed    <= '0;
      marker_timer     <= '0;
      words_left       <= '0;
      ctl_marker_place <= '0;
      event_slot_done  <= 1'b0;
    end else begin
      ctl_marker_place <= marker_launch;
      event_slot_done  <= |slot_release;

      // The timer runs in every step, so that a restarted slot still
      // judges the markers of its earlier round
      for (int t = 0; t < NUM_SLOTS; t++) begin
        if (marker_launch[t]) begin
          marker_timer[t] <= MARKER_SETTLE;
        end else if (marker_timer[t] != '0) begin
          marker_timer[t] <= marker_timer[t] - 2'd1;
        end
      end

      for (int t = 0; t < NUM_SLOTS; t++) begin
        if (service_restart[t]) begin
          // The stale check keeps the previous epoch until the new update ends
          step[t]          <= STEP_UPDATE;
          update_issued[t] <= 1'b0;
          marker_placed[t] <= 1'b0;
        end else if (service_take[t]) begin
          slot_busy[t]     <= 1'b1;
          slot_endpoint[t] <= service_endpoint;
          step[t]          <= STEP_UPDATE;
          slot_armed[t]    <= 1'b0;
          update_issued[t] <= 1'b0;
          marker_placed[t] <= 1'b0;
        end else begin
          case (step[t])
            STEP_UPDATE: begin
              if (issue && update_go && update_pick[t]) begin
                update_issued[t] <= 1'b1;
              end
              if (op_complete && op_owner == OWNER_UPDATE && op_slot == 2'(t) && update_issued[t]) begin
                slot_epoch[t]    <= complete_rdata[ENTRY_EPOCH_HI:ENTRY_EPOCH_LO];
                slot_armed[t]    <= 1'b1;
                update_issued[t] <= 1'b0;
                step[t]          <= STEP_WAIT_SWEEP;
              end
            end
            STEP_WAIT_SWEEP: begin
              if (sweep_join[t]) begin
                step[t]       <= STEP_SWEEP;
                words_left[t] <= 8'd128;
              end
            end
            STEP_SWEEP: begin
              if (sweep_covered[t]) begin
                step[t] <= STEP_DRAIN;
              end else if (mirror_read[0] && words_left[t] != '0) begin
                words_left[t] <= words_left[t] - 8'd1;
              end
            end
            STEP_DRAIN: begin
              if (marker_place_now[t]) begin
                marker_placed[t] <= 1'b1;
              end else if (slot_release[t]) begin
                slot_busy[t]     <= 1'b0;
                slot_armed[t]    <= 1'b0;
                marker_placed[t] <= 1'b0;
                step[t]          <= STEP_FREE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_SLOTS; t++) begin
      ctl_slot_endpoint[t*ENDPOINT_W +: ENDPOINT_W] = slot_endpoint[t];
      ctl_slot_epoch[t*EPOCH_W +: EPOCH_W]          = slot_epoch[t];
      slot_step[t*3 +: 3]                           = step[t];
    end
  end

  assign ctl_slot_valid = slot_armed;

  // --------------------------------------------------------------------------
  // Drain order
  // --------------------------------------------------------------------------
  // A slot stays in the order while markers of any of its rounds are out,
  // and joins its end again at each placement, leaving its earlier place.
  // The mask is decided from the order after the edge, so it changes at the
  // edge at which the first slot leaves.
  always_comb begin
    for (int t = 0; t < NUM_SLOTS; t++) begin
      markers_home[t]     = markers_out[t] && marker_timer[t] == '0 && !pending_any[t];
      markers_out_next[t] = marker_launch[t] || (markers_out[t] && !markers_home[t]);
    end

    // Slots that place at the same edge join in slot order
    for (int a = 0; a < NUM_SLOTS; a++) begin
      for (int b = 0; b < NUM_SLOTS; b++) begin
        if (a == b) begin
          placed_before_next[a][b] = 1'b0;
        end else if (marker_launch[a] && marker_launch[b]) begin
          placed_before_next[a][b] = a < b;
        end else begin
          placed_before_next[a][b] = marker_launch[b] || (placed_before[a][b] && !marker_launch[a]);
        end
      end
    end

    for (int a = 0; a < NUM_SLOTS; a++) begin
      drain_first[a] = markers_out_next[a];
      for (int b = 0; b < NUM_SLOTS; b++) begin
        drain_first[a] = drain_first[a] && !(markers_out_next[b] && placed_before_next[b][a]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      markers_out     <= '0;
      placed_before   <= '0;
      ctl_drain_slots <= '0;
    end else begin
      markers_out     <= markers_out_next;
      placed_before   <= placed_before_next;
      ctl_drain_slots <= drain_first;
    end
  end

  // --------------------------------------------------------------------------
  // Readmission
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      admit_valid     <= '0;
      admit_endpoint  <= '0;
      readmit_pending <= '0;
    end else begin
      for (int t = 0; t < NUM_SLOTS; t++) begin
        if (admit_set[t]) begin
          admit_valid[t]    <= 1'b1;
          admit_endpoint[t] <= slot_endpoint[t];
        end else if (admit_clear[t] || (issue && admit_go && admit_pick[t])) begin
          admit_valid[t] <= 1'b0;
        end
      end
      readmit_pending <= (readmit_pending & ~readmit_clear_q & ~(readmit_pick & {NUM_PORTS{issue && readmit_go}})) | readmit_set_q;
    end
  end

  // The set and clear of a waiting readmission come from the containment
  // and drain logic, too deep to reach readmit_pending in the same cycle,
  // so they are applied one cycle later. A clear on its way masks the
  // pick, and a set on its way blocks a route write, as the applied bit
  // would.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      readmit_clear_q <= '0;
      readmit_set_q   <= '0;
    end else begin
      readmit_clear_q <= readmit_clear;
      readmit_set_q   <= readmit_set;
    end
  end

  // The waiting endpoint is kept with its flag, since software may attach
  // another endpoint to the port before its link comes up.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n_q) begin
        readmit_endpoint[p] <= '0;
      end else if (readmit_set[p]) begin
        readmit_endpoint[p] <= port_endpoint[p*ENDPOINT_W +: ENDPOINT_W];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table operation arbiter
  // --------------------------------------------------------------------------
  always_comb begin
    op_free = !op_busy && ready_all;

    for (int t = 0; t < NUM_SLOTS; t++) begin
      update_want[t] = step[t] == STEP_UPDATE && !update_issued[t];
    end
    // Updates are served round robin from the slot after the last one
    // served, so a slot restarted again and again cannot hold back the
    // update of another slot.
    readmit_ready = readmit_pending & ~readmit_clear_q & link_up_q & output_up;
    update_pick   = next_slot(update_want, update_next);
    admit_pick    = lowest_slot(admit_valid);
    readmit_pick  = lowest_port(readmit_ready);

    // After an update, an admission that can be issued goes next. After an
    // admission or a route access, a waiting update goes first.
    admit_turn = update_last && ((|admit_pick) || (|readmit_pick));
    update_go  = (|update_pick) && !admit_turn;
    admit_go   = !update_go && (|admit_pick);
    readmit_go = !update_go && !admit_go && (|readmit_pick);

    // A route write for an endpoint in recovery leaves it not admitted
    route_blocked = 1'b0;
    for (int t = 0; t < NUM_SLOTS; t++) begin
      route_blocked = route_blocked
                    | (slot_busy[t] && slot_endpoint[t] == route_endpoint)
                    | (admit_valid[t] && admit_endpoint[t] == route_endpoint);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      route_blocked = route_blocked | ((readmit_pending[p] || readmit_set_q[p]) && readmit_endpoint[p] == route_endpoint);
    end

    route_pick     = 1'b0;
    issue_target   = '1;
    issue_op       = TBL_CONTAIN;
    issue_endpoint = '0;
    issue_wdata    = '0;
    issue_owner    = OWNER_UPDATE;
    issue_slot     = '0;
    issue_source   = '0;

    // Operation issued
    if (update_go) begin
      for (int t = 0; t < NUM_SLOTS; t++) begin
        if (update_pick[t]) begin
          issue_endpoint = slot_endpoint[t];
          issue_slot     = 2'(t);
        end
      end
    end else if (admit_go) begin
      issue_op    = TBL_ADMIT;
      issue_owner = OWNER_ADMIT;
      for (int t = 0; t < NUM_SLOTS; t++) begin
        if (admit_pick[t]) begin
          issue_endpoint = admit_endpoint[t];
        end
      end
    end else if (readmit_go) begin
      issue_op    = TBL_ADMIT;
      issue_owner = OWNER_ADMIT;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (readmit_pick[p]) begin
          issue_endpoint = readmit_endpoint[p];
        end
      end
    end else if (route_request) begin
      route_pick     = 1'b1;
      issue_owner    = OWNER_ROUTE;
      issue_endpoint = route_endpoint;
      if (route_read) begin
        issue_op     = TBL_READ;
        issue_target = '0;
        issue_source = route_slice;
        for (int p = 0; p < NUM_PORTS; p++) begin
          issue_target[p] = route_slice == PORT_W'(p);
        end
      end else begin
        issue_op    = TBL_ROUTE;
        issue_wdata = {route_valid, route_port, !route_blocked};
      end
    end

    issue = op_free && ((|update_pick) || (|admit_pick) || (|readmit_pick) || route_request);

    op_complete    = op_busy && (((op_seen | sts_tbl_done) & op_target) == op_target);
    complete_rdata = sts_tbl_rdata[op_source*ENTRY_W +: ENTRY_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      op_busy          <= 1'b0;
      update_next      <= '0;
      update_last      <= 1'b0;
      op_owner         <= OWNER_UPDATE;
      op_slot          <= '0;
      op_source        <= '0;
      op_target        <= '0;
      op_seen          <= '0;
      ctl_tbl_valid    <= '0;
      ctl_tbl_op       <= TBL_READ;
      ctl_tbl_endpoint <= '0;
      ctl_tbl_wdata    <= '0;
      route_issued     <= 1'b0;
      route_done       <= 1'b0;
      route_rdata      <= '0;
      event_readmitted <= 1'b0;
    end else begin
      route_issued     <= issue && route_pick;
      route_done       <= op_complete && op_owner == OWNER_ROUTE;
      event_readmitted <= op_complete && op_owner == OWNER_ADMIT;

      if (issue) begin
        update_last      <= update_go;
        op_busy          <= 1'b1;
        op_owner         <= issue_owner;
        op_slot          <= issue_slot;
        op_source        <= issue_source;
        op_target        <= issue_target;
        op_seen          <= '0;
        ctl_tbl_valid    <= issue_target;
        ctl_tbl_op       <= issue_op;
        ctl_tbl_endpoint <= issue_endpoint;
        ctl_tbl_wdata    <= issue_wdata;
      end else begin
        ctl_tbl_valid <= '0;
        op_seen       <= op_seen | sts_tbl_done;
        if (op_complete) begin
          op_busy <= 1'b0;
        end
      end

      if (issue && update_go) begin
        update_next <= issue_slot + 2'd1;
      end

      if (op_complete && op_owner == OWNER_ROUTE) begin
        route_rdata <= complete_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep and sweep slots
  // --------------------------------------------------------------------------
  // The phase is 0 in the start cycle, counts to 7 and then repeats 4 to 7.
  // A decode of its low bits alone would give groups 1 to 3 a slot, and
  // groups 2 and 3 a block, within four edges of the start, where none may
  // come, so each decode also has a lower limit on the whole phase.
  always_comb begin
    sweep_start_now  = sweep_state == SWEEP_IDLE && (wait_any || sweep_more);
    sweep_end_now    = sweep_state == SWEEP_RUN && !(|sts_sweep_busy);
    sweep_state_next = sweep_state;
    case (sweep_state)
      SWEEP_IDLE: begin
        if (sweep_start_now) begin
          sweep_state_next = SWEEP_SETTLE;
        end
      end
      SWEEP_SETTLE: begin
        if (sweep_timer == '0) begin
          sweep_state_next = SWEEP_RUN;
        end
      end
      default: begin
        if (sweep_end_now) begin
          sweep_state_next = SWEEP_IDLE;
        end
      end
    endcase

    if (sweep_state == SWEEP_IDLE) begin
      sweep_phase_next = 3'd0;
    end else if (sweep_phase == 3'd7) begin
      sweep_phase_next = 3'd4;
    end else begin
      sweep_phase_next = sweep_phase + 3'd1;
    end

    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_block_next[g] = sweep_state_next != SWEEP_IDLE && sweep_phase_next >= 3'd2 && sweep_phase_next[1:0] == 2'(g + 2);
      group_slot_next[g]  = sweep_state_next != SWEEP_IDLE && sweep_phase_next >= 3'd3 && sweep_phase_next[1:0] == 2'(g + 3);
    end

    for (int s = 0; s < NUM_PORTS; s++) begin
      sweep_block_next[s] = group_block_next[s % NUM_GROUPS];
    end
  end

  // A group's block leads its slot decision by one cycle, so the allocator,
  // which applies it at the source's first stage, grants that source
  // nothing at the edge that raises its ctl_sweep_slot. The end of a sweep
  // cannot be seen coming, so the last block of a group can fall on a cycle
  // without a slot. Each slice has its own ctl_sweep_slot flop, to be placed
  // beside it, although slices s and s + 4 take the same pulses.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sweep_state     <= SWEEP_IDLE;
      sweep_timer     <= '0;
      sweep_phase     <= '0;
      group_slot      <= '0;
      ctl_sweep_slot  <= '0;
      ctl_sweep_start <= 1'b0;
    end else begin
      sweep_state     <= sweep_state_next;
      sweep_phase     <= sweep_phase_next;
      group_slot      <= group_slot_next;
      ctl_sweep_start <= sweep_start_now;
      for (int s = 0; s < NUM_PORTS; s++) begin
        ctl_sweep_slot[s] <= group_slot[s % NUM_GROUPS];
      end
      if (sweep_start_now) begin
        sweep_timer <= SWEEP_SETTLE_CYCLES;
      end else if (sweep_timer != '0) begin
        sweep_timer <= sweep_timer - 2'd1;
      end
    end
  end

  // The slices of a group apply the same start and slot pulses at the same
  // edges as its copy, so the copies know which slot pulses read a word.
  // Slice g carries the pulses of group g.
  assign mirror_read = mirror_slot & mirror_busy;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      mirror_start <= 1'b0;
      mirror_slot  <= '0;
      mirror_busy  <= '0;
      mirror_check <= '0;
      mirror_word  <= '0;
    end else begin
      mirror_start <= ctl_sweep_start;
      mirror_slot  <= ctl_sweep_slot[NUM_GROUPS-1:0];
      mirror_check <= mirror_read & {NUM_GROUPS{!mirror_start}};
      for (int g = 0; g < NUM_GROUPS; g++) begin
        mirror_busy[g] <= mirror_start | (mirror_busy[g] & ~(mirror_check[g] & (mirror_check_word[g] == 7'd127)));
        if (mirror_start) begin
          mirror_word[g] <= '0;
        end else if (mirror_read[g]) begin
          mirror_word[g] <= mirror_word[g] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mirror_check_word <= mirror_word;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_q) begin
      assert (!(issue && op_busy));
      assert ((sts_tbl_done & ~(op_target & ~op_seen & {NUM_PORTS{op_busy}})) == '0);
      assert (!(contain_write && apb_pending));
      assert ((service_restart & service_take) == '0);
      assert ((ctl_drain_slots & (ctl_drain_slots - 1'b1)) == '0);
      assert ((ctl_drain_slots & ~markers_out) == '0);
      assert (!(issue && issue_op == TBL_CONTAIN && ctl_tbl_op == TBL_CONTAIN && ((|admit_valid) || (|readmit_ready))));
      for (int s = 0; s < NUM_PORTS; s++) begin
        assert (!ready_all || sts_sweep_busy[s] == mirror_busy[s % NUM_GROUPS]);
      end

      // Markers out only for a busy slot
      for (int t = 0; t < NUM_SLOTS; t++) begin
        assert (!markers_out[t] || slot_busy[t]);
      end

      // Drain order, each busy slot in one place
      for (int a = 0; a < NUM_SLOTS; a++) begin
        for (int b = 0; b < NUM_SLOTS; b++) begin
          if (a != b && markers_out[a] && markers_out[b]) begin
            assert (placed_before[a][b] != placed_before[b][a]);
          end
          for (int c = 0; c < NUM_SLOTS; c++) begin
            if (a != b && b != c && a != c && markers_out[a] && markers_out[b] && markers_out[c]) begin
              assert (!(placed_before[a][b] && placed_before[b][c] && placed_before[c][a]));
            end
          end
        end
      end

      // Updates and admissions in a slot life
      for (int t = 0; t < NUM_SLOTS; t++) begin
        assert (!(update_issue[t] && epoch_steps[t] == STEP_LIMIT));
        assert (!(issue && slot_busy[t] && issue_endpoint == slot_endpoint[t]
                  && (issue_op == TBL_ADMIT || (issue_op == TBL_ROUTE && issue_wdata[0]))));
      end
    end
  end

endmodule
