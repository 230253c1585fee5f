// ============================================================================
// hrs_tb.sv : self-checking top-level testbench of hrs_top
// ============================================================================
`timescale 1ns/1ps

module hrs_tb;
  import hrs_pkg::*;
  import hrs_model_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_STATUS      = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS  = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam bit [11:0] REG_ROUTE_WRITE = 12'h010;
  localparam bit [11:0] REG_ROUTE_SEL   = 12'h014;
  localparam bit [11:0] REG_ROUTE_ENTRY = 12'h018;
  localparam bit [11:0] REG_CONTAIN     = 12'h020;
  localparam bit [11:0] REG_PORT_EP     = 12'h040;
  localparam bit [11:0] REG_SLOT        = 12'h060;
  localparam bit [11:0] REG_RX_DROP     = 12'h080;
  localparam bit [11:0] REG_STALE_FREE  = 12'h0A0;
  localparam bit [11:0] REG_TX_DROP     = 12'h0C0;
  localparam bit [31:0] ID_VALUE        = 32'h4852_5301;

  localparam int IRQ_SLOT_DONE  = 0;
  localparam int IRQ_READMITTED = 1;
  localparam int IRQ_LINK_FAULT = 2;

  // --------------------------------------------------------------------------
  // Limits of the specification
  // --------------------------------------------------------------------------
  localparam real LINE_RATE_GOAL  = 99.0;
  localparam int  FIRST_FLIT_GOAL = 13;
  localparam int  SWEEP_GOAL      = 600;
  localparam int  READMIT_GOAL    = 3000;

  // Endpoints 8k+p are routed to port p for k below ROUTE_DEPTH, and
  // endpoints from UNROUTED up have no route.
  localparam int ROUTE_DEPTH = 2;
  localparam int UNROUTED    = 1000;
  localparam int SPARE_BASE  = 900;
  localparam int PERM_FLITS  = 1024;
  localparam int NUM_PERMS   = 16;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real    period_ns;
  logic   clk;
  logic   apb_pclk;
  logic   rst_n;
  logic   apb_presetn;
  longint cycle;

  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 0;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  initial cycle = 0;

  // Both resets fall before the first clock edge, so the reset synchronizers
  // clear at once whatever state the registers start in.
  initial begin
    #0.1;
    rst_n       = 0;
    apb_presetn = 0;
  end
  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design pins
  // --------------------------------------------------------------------------
  logic [11:0]                     apb_paddr;
  logic                            apb_psel;
  logic                            apb_penable;
  logic                            apb_pwrite;
  logic [31:0]                     apb_pwdata;
  logic [3:0]                      apb_pstrb;
  logic [2:0]                      apb_pprot;
  logic [31:0]                     apb_prdata;
  logic                            apb_pready;
  logic                            apb_pslverr;
  logic                            apb_irq;

  logic [NUM_PORTS-1:0]            mac_rx_valid;
  logic [NUM_PORTS*DATA_W-1:0]     mac_rx_data;
  logic [NUM_PORTS*SIDEBAND_W-1:0] mac_rx_sideband;
  logic [NUM_PORTS-1:0]            mac_rx_credit;
  logic [NUM_PORTS-1:0]            mac_tx_valid;
  logic [NUM_PORTS*DATA_W-1:0]     mac_tx_data;
  logic [NUM_PORTS*SIDEBAND_W-1:0] mac_tx_sideband;
  logic [NUM_PORTS-1:0]            mac_tx_credit;
  logic [NUM_PORTS-1:0]            mac_link_fault;
  logic [NUM_PORTS-1:0]            mac_link_fault_pin;
  logic [NUM_PORTS-1:0]            mac_core_ready;

  logic                            scan_en;
  logic [SCAN_CHAINS-1:0]          scan_in;
  logic [SCAN_CHAINS-1:0]          scan_out;
  logic                            scan_apb_out;
  logic                            test_mode;


  // The MAC's link fault changes half a cycle after the tasks drive it, and
  // the core and the MAC models both take this copy. Driven at a rising edge,
  // it reached the gate ahead of the mac_tx_valid flop at that same edge in
  // the final netlist, whose flops hang on a tree of zero-delay buffers, and
  // at the next edge in the RTL.
  always @(negedge clk)
    mac_link_fault_pin <= mac_link_fault;

  hrs_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_data     (mac_rx_data),
    .mac_rx_sideband (mac_rx_sideband),
    .mac_rx_credit   (mac_rx_credit),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_sideband (mac_tx_sideband),
    .mac_tx_credit   (mac_tx_credit),
    .mac_link_fault  (mac_link_fault_pin),
    .mac_core_ready  (mac_core_ready),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_apb_in     (1'b0),
    .scan_apb_out    (scan_apb_out)
  );

  // --------------------------------------------------------------------------
  // APB requester
  // --------------------------------------------------------------------------
  hrs_tb_apb u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // --------------------------------------------------------------------------
  // MAC models
  // --------------------------------------------------------------------------
  logic                  mac_enable;
  int                    drain_interval [NUM_PORTS];
  int                    credit_delay   [NUM_PORTS];
  logic                  offer_valid    [NUM_PORTS];
  logic [DATA_W-1:0]     offer_data     [NUM_PORTS];
  logic [SIDEBAND_W-1:0] offer_sideband [NUM_PORTS];
  logic                  offer_ready    [NUM_PORTS];
  int                    mac_rx_credits [NUM_PORTS];
  int                    mac_tx_fill    [NUM_PORTS];
  int                    mac_errors     [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_mac
    hrs_tb_mac #(.PORT(p)) u_mac (
      .clk            (clk),
      .check_enable   (mac_enable),
      .drain_interval (drain_interval[p]),
      .credit_delay   (credit_delay[p]),
      .offer_valid    (offer_valid[p]),
      .offer_data     (offer_data[p]),
      .offer_sideband (offer_sideband[p]),
      .offer_ready    (offer_ready[p]),
      .rx_valid       (mac_rx_valid[p]),
      .rx_data        (mac_rx_data[p*DATA_W +: DATA_W]),
      .rx_sideband    (mac_rx_sideband[p*SIDEBAND_W +: SIDEBAND_W]),
      .rx_credit      (mac_rx_credit[p]),
      .tx_valid       (mac_tx_valid[p]),
      .tx_data        (mac_tx_data[p*DATA_W +: DATA_W]),
      .tx_sideband    (mac_tx_sideband[p*SIDEBAND_W +: SIDEBAND_W]),
      .tx_credit      (mac_tx_credit[p]),
      .link_fault     (mac_link_fault_pin[p]),
      .core_ready     (mac_core_ready[p]),
      .rx_credits     (mac_rx_credits[p]),
      .tx_fill        (mac_tx_fill[p]),
      .errors         (mac_errors[p])
    );
  end

  // --------------------------------------------------------------------------
  // Scoreboard and bench state
  // --------------------------------------------------------------------------
  hrs_model model;
  int       errors;
  string    test;
  int       seed;
  bit       verbose;
  longint   max_cycles;
  longint   run_start_ns;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Layout times scan_en's setup over six function cycles rather than one,
  // which holds because function mode keeps it low.
  always @(posedge clk)
    if (scan_en === 1'b1 && test_mode !== 1'b1)
      fail("scan_en is high while test_mode is low");

  // --------------------------------------------------------------------------
  // Traffic generators, one per MAC
  // --------------------------------------------------------------------------
  typedef enum int {
    GEN_IDLE,
    GEN_PERM,
    GEN_FIXED,
    GEN_SPREAD,
    GEN_RANDOM
  } gen_mode_e;

  gen_mode_e   gen_mode       [NUM_PORTS];
  int          gen_dest       [NUM_PORTS];
  int          gen_tc         [NUM_PORTS];
  int          gen_rate       [NUM_PORTS];
  int          gen_unrouted   [NUM_PORTS];
  bit          gen_dirty_epoch;
  int          gen_endpoints  [NUM_PORTS][$];
  int          spread_dest    [NUM_PORTS][$];
  int          spread_index   [NUM_PORTS];
  int          directed       [NUM_PORTS][$];
  int          probe_endpoint [NUM_PORTS];
  int          probe_interval [NUM_PORTS];
  longint      probe_next     [NUM_PORTS];
  int          perm_count     [NUM_PORTS];
  int          perms          [NUM_PERMS][NUM_PORTS];
  int unsigned next_id;

  function automatic int endpoint_of(int port, int k);
    return port + NUM_PORTS * k;
  endfunction

  function automatic int pick_tc(int p);
    if (gen_tc[p] >= 0)
      return gen_tc[p];
    if (gen_tc[p] == -1)
      return $urandom_range(NUM_TC - 1, 0);
    return $urandom_range(3, 0);
  endfunction

  function automatic int pick_endpoint(int p, int dest);
    if (gen_endpoints[p].size() > 0)
      return gen_endpoints[p][$urandom_range(gen_endpoints[p].size() - 1, 0)];
    return endpoint_of(dest, $urandom_range(ROUTE_DEPTH - 1, 0));
  endfunction

  function automatic void make_perms();
    int order[NUM_PORTS];
    int j;
    int t;
    for (int k = 0; k < NUM_PERMS; k++) begin
      for (int i = 0; i < NUM_PORTS; i++)
        order[i] = i;
      for (int i = NUM_PORTS - 1; i > 0; i--) begin
        j        = $urandom_range(i, 0);
        t        = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      for (int i = 0; i < NUM_PORTS; i++)
        perms[k][i] = order[i];
    end
  endfunction

  // Next flit of port p, or none. Directed flits go first, then probes,
  // then the port's mode.
  function automatic bit next_flit(int p, output logic [DATA_W-1:0] data,
                                   output logic [SIDEBAND_W-1:0] sideband);
    int endpoint;
    int tc;
    int dest;
    bit have;

    have     = 0;
    endpoint = 0;
    tc       = 0;
    if (directed[p].size() > 0) begin
      endpoint = directed[p][0] & 16'hffff;
      tc       = directed[p][0] >> 16;
      void'(directed[p].pop_front());
      have = 1;
    end else if (probe_interval[p] > 0 && cycle >= probe_next[p]) begin
      endpoint      = probe_endpoint[p];
      tc            = 0;
      probe_next[p] = cycle + probe_interval[p];
      have          = 1;
    end else if (gen_mode[p] != GEN_IDLE && $urandom_range(99, 0) < gen_rate[p]) begin
      have = 1;
      tc   = pick_tc(p);
      case (gen_mode[p])
        GEN_PERM: begin
          dest = perms[(perm_count[p] / PERM_FLITS) % NUM_PERMS][p];
          perm_count[p]++;
          endpoint = pick_endpoint(p, dest);
        end
        GEN_FIXED: begin
          endpoint = pick_endpoint(p, gen_dest[p]);
        end
        GEN_SPREAD: begin
          dest = spread_dest[p][spread_index[p] % spread_dest[p].size()];
          spread_index[p]++;
          endpoint = pick_endpoint(p, dest);
        end
        default: begin
          if ($urandom_range(99, 0) < gen_unrouted[p])
            endpoint = UNROUTED + $urandom_range(23, 0);
          else
            endpoint = pick_endpoint(p, $urandom_range(NUM_PORTS - 1, 0));
        end
      endcase
    end

    data = '0;
    data[31:0] = next_id;
    for (int w = 1; w < DATA_W / 32; w++)
      data[32*w +: 32] = $urandom;
    sideband = '0;
    sideband[SB_ENDPOINT_LO +: ENDPOINT_W] = endpoint[ENDPOINT_W-1:0];
    sideband[SB_TC_LO +: TC_W]             = tc[TC_W-1:0];
    if (gen_dirty_epoch)
      sideband[SB_EPOCH_LO +: EPOCH_W] = 4'($urandom);
    if (have)
      next_id++;
    return have;
  endfunction

  always @(posedge clk) begin
    logic [DATA_W-1:0]     data;
    logic [SIDEBAND_W-1:0] sideband;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!offer_valid[p] || offer_ready[p]) begin
        if (mac_enable && next_flit(p, data, sideband)) begin
          offer_valid[p]    <= 1;
          offer_data[p]     <= data;
          offer_sideband[p] <= sideband;
        end else begin
          offer_valid[p] <= 0;
        end
      end else if (gen_mode[p] == GEN_IDLE && directed[p].size() == 0 &&
                   probe_interval[p] == 0) begin
        offer_valid[p] <= 0;
      end
    end
  end

  function automatic void stop_traffic();
    for (int p = 0; p < NUM_PORTS; p++) begin
      gen_mode[p]       = GEN_IDLE;
      probe_interval[p] = 0;
      directed[p].delete();
    end
  endfunction

  function automatic void set_mode(int p, gen_mode_e mode, int dest, int tc, int rate = 100);
    gen_mode[p] = mode;
    gen_dest[p] = dest;
    gen_tc[p]   = tc;
    gen_rate[p] = rate;
  endfunction

  function automatic void send_one(int p, int endpoint, int tc);
    directed[p].push_back(endpoint | (tc << 16));
  endfunction

  // --------------------------------------------------------------------------
  // Pin monitor
  // --------------------------------------------------------------------------
  // Flits are judged at the edge at which the other side samples them: the
  // core takes mac_rx_valid at the edge after the MAC drives it, and the MAC
  // takes mac_tx_valid at the edge after the core drives it.
  bit     meter_on;
  longint meter_cycles;
  longint meter_rx         [NUM_PORTS];
  longint meter_tx         [NUM_PORTS];
  bit     starve_on;
  longint starved          [NUM_PORTS];
  longint last_delivery;
  bit     gap_record;
  longint gap_cycles[$];
  bit [NUM_PORTS-1:0] gap_idle[$];
  int     reset_age;

  // First flit of an endpoint with a given epoch, sent after a given cycle
  // and delivered, by its receive cycle
  int     watch_epoch      [NUM_ENDPOINTS];
  longint watch_after      [NUM_ENDPOINTS];
  longint watch_first_sent [NUM_ENDPOINTS];

  // Last flit of an endpoint still stamped with a given epoch, by its send
  // cycle and by its receive cycle, and the last delivery at each port
  int     watch_old_epoch  [NUM_ENDPOINTS];
  longint watch_last_old   [NUM_ENDPOINTS];
  longint watch_old_seen   [NUM_ENDPOINTS];
  longint tx_seen          [NUM_PORTS];

  initial begin
    for (int e = 0; e < NUM_ENDPOINTS; e++) begin
      watch_epoch[e]      = -1;
      watch_after[e]      = 0;
      watch_first_sent[e] = -1;
      watch_old_epoch[e]  = -1;
      watch_last_old[e]   = -1;
      watch_old_seen[e]   = -1;
    end
    for (int p = 0; p < NUM_PORTS; p++)
      tx_seen[p] = -1;
  end

  always @(posedge clk) begin
    bit [NUM_PORTS-1:0] idle;
    int endpoint;
    longint sent;
    if (mac_enable) begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (mac_rx_valid[p]) begin
          model.send(p, mac_rx_data[p*DATA_W +: DATA_W],
                     mac_rx_sideband[p*SIDEBAND_W +: SIDEBAND_W], cycle);
          if (meter_on)
            meter_rx[p]++;
        end

      idle = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (mac_tx_valid[p] && mac_core_ready[p] && !mac_link_fault_pin[p]) begin
          model.deliver(p, mac_tx_data[p*DATA_W +: DATA_W],
                        mac_tx_sideband[p*SIDEBAND_W +: SIDEBAND_W], cycle);
          last_delivery = cycle;
          if (meter_on)
            meter_tx[p]++;
          sent     = cycle - model.last_latency;
          endpoint = int'(mac_tx_sideband[p*SIDEBAND_W +: ENDPOINT_W]);
          if (int'(mac_tx_sideband[p*SIDEBAND_W + SB_EPOCH_LO +: EPOCH_W]) == watch_epoch[endpoint] &&
              sent >= watch_after[endpoint] &&
              (watch_first_sent[endpoint] < 0 || sent < watch_first_sent[endpoint]))
            watch_first_sent[endpoint] = sent;
          if (int'(mac_tx_sideband[p*SIDEBAND_W + SB_EPOCH_LO +: EPOCH_W]) == watch_old_epoch[endpoint] &&
              sent > watch_last_old[endpoint]) begin
            watch_last_old[endpoint] = sent;
            watch_old_seen[endpoint] = cycle;
          end
          tx_seen[p] = cycle;
        end
        idle[p] = !mac_tx_valid[p];
      end
      if (gap_record && idle != '0) begin
        gap_cycles.push_back(cycle);
        gap_idle.push_back(idle);
      end
      if (meter_on)
        meter_cycles++;
    end

    // A flit waiting at the MAC without a receive credit
    if (mac_enable && starve_on)
      for (int p = 0; p < NUM_PORTS; p++)
        if (offer_valid[p] && !offer_ready[p])
          starved[p]++;

    // Nothing may cross the MAC ports while the core is held in reset.
    if (!rst_n)
      reset_age <= reset_age + 1;
    else
      reset_age <= 0;
    if (mac_enable && reset_age > 8) begin
      if (mac_core_ready !== '0)
        fail($sformatf("mac_core_ready %b during core reset", mac_core_ready));
      if (mac_rx_credit !== '0)
        fail($sformatf("receive credit %b during core reset", mac_rx_credit));
      if (mac_tx_valid !== '0)
        fail($sformatf("transmit valid %b during core reset", mac_tx_valid));
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(posedge clk)
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, max_cycles));
      finish_run();
    end

  // --------------------------------------------------------------------------
  // APB access
  // --------------------------------------------------------------------------
  longint apb_begin;
  longint apb_end;

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    bit aborted;
    apb_begin = cycle;
    u_apb.access(write, addr, wdata, rdata, error, aborted);
    apb_end = cycle;
    if (aborted && apb_presetn)
      fail($sformatf("APB access to %h did not complete", addr));
  endtask

  task automatic write_reg(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    apb_access(1, addr, data, unused, error);
    if (error)
      fail($sformatf("PSLVERR on write of %h to %h", data, addr));
  endtask

  task automatic read_reg(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    apb_access(0, addr, 0, data, error);
    if (error)
      fail($sformatf("PSLVERR on read of %h", addr));
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask = '1);
    bit [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] addr);
    bit [31:0] data;
    bit        error;
    apb_access(write, addr, 32'h5a5a_0000, data, error);
    if (!error)
      fail($sformatf("%s of %h completed without PSLVERR", write ? "write" : "read", addr));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic wait_core_ready(input int limit);
    bit [31:0] data;
    bit        error;
    longint    deadline;
    deadline = cycle + limit;
    forever begin
      apb_access(0, REG_STATUS, 0, data, error);
      if (!error) begin
        if (!data[0])
          fail("STATUS read without PSLVERR while core ready is 0");
        break;
      end
      if (cycle > deadline) begin
        fail("core not ready after reset");
        break;
      end
    end
    model.core_ready(cycle);
  endtask

  task automatic reset_all();
    mac_enable  = 0;
    rst_n       = 0;
    apb_presetn = 0;
    repeat (16) @(posedge clk);
    mac_enable <= 1;
    repeat (4) @(posedge apb_pclk);
    apb_presetn <= 1;
    @(posedge clk);
    rst_n <= 1;
    wait_core_ready(3000);
  endtask

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------
  // Each chain must repeat its own random stream after a fixed lag. The lag
  // and the polarity are found in a window and then held over the rest of
  // the shift. A netlist chain holds hundreds of flops and may leave through
  // an inverting output, so neither the lag nor the polarity is assumed.
  localparam int SCAN_LAG_MAX = 1024;
  localparam int SCAN_WINDOW  = 64;
  localparam int SCAN_STRETCH = 384;
  localparam int SCAN_SHIFTS  = SCAN_LAG_MAX + SCAN_WINDOW + SCAN_STRETCH;

  logic [SCAN_CHAINS-1:0] scan_sent [SCAN_SHIFTS];
  logic [SCAN_CHAINS-1:0] scan_seen [SCAN_SHIFTS];

  function automatic bit scan_match(int k, int lag, bit invert, int length);
    for (int i = 0; i < length; i++)
      if (scan_seen[lag + i][k] !== (scan_sent[i][k] ^ invert))
        return 0;
    return 1;
  endfunction

  task automatic check_scan();
    int lag;
    bit invert;
    int lags[$];

    test_mode = 1;
    scan_en   = 1;
    repeat (4) @(posedge clk);
    for (int t = 0; t < SCAN_SHIFTS; t++) begin
      @(posedge clk);
      scan_seen[t] = scan_out;
      scan_sent[t] = {$urandom, $urandom};
      scan_in <= scan_sent[t];
    end
    @(posedge clk);
    scan_en = 0;
    scan_in <= '0;

    for (int k = 0; k < SCAN_CHAINS; k++) begin
      lag = -1;
      for (int l = 0; l <= SCAN_LAG_MAX && lag < 0; l++)
        for (int pol = 0; pol < 2 && lag < 0; pol++)
          if (scan_match(k, l, 1'(pol), SCAN_WINDOW)) begin
            lag    = l;
            invert = 1'(pol);
          end
      if (lag < 0)
        fail($sformatf("scan chain %0d does not repeat its input within %0d shifts", k, SCAN_LAG_MAX));
      else if (!scan_match(k, lag, invert, SCAN_SHIFTS - lag))
        fail($sformatf("scan chain %0d loses its stream after a lag of %0d shifts", k, lag));
      else
        lags.push_back(lag);
    end
    if (lags.size() == SCAN_CHAINS)
      note($sformatf("scan chains repeat their input, chain 0 after %0d shifts", lags[0]));
    test_mode = 0;
  endtask

  // --------------------------------------------------------------------------
  // Routes, ports and containment
  // --------------------------------------------------------------------------
  task automatic route(input int endpoint, input int port, input bit valid = 1);
    model.route_write(endpoint, valid, port, cycle);
    write_reg(REG_ROUTE_WRITE, (32'(valid) << 15) | (32'(port) << 12) | 32'(endpoint));
    model.route_done(endpoint, cycle);
  endtask

  task automatic program_routes(input int depth = ROUTE_DEPTH);
    for (int k = 0; k < depth; k++)
      for (int p = 0; p < NUM_PORTS; p++)
        route(endpoint_of(p, k), p);
  endtask

  task automatic attach(input int port, input int endpoint, input bit attached = 1);
    write_reg(REG_PORT_EP + 12'(4 * port), (32'(attached) << 31) | 32'(endpoint));
    model.port_write(port, endpoint, attached);
  endtask

  longint contain_cycle [NUM_ENDPOINTS];

  task automatic contain(input int endpoint, input int window = UPDATE_WINDOW);
    contain_cycle[endpoint] = cycle;
    model.contain(endpoint, cycle, window);
    write_reg(REG_CONTAIN, 32'(endpoint));
  endtask

  function automatic int attached_port(int endpoint);
    for (int p = 0; p < NUM_PORTS; p++)
      if (model.port_attached[p] && model.port_endpoint[p] == endpoint)
        return p;
    return -1;
  endfunction

  // One look at the registers: 1 while the endpoint holds a slot, waits for
  // one or waits for its link, else 0. A slot whose update is done must
  // hold the endpoint's new epoch. STATUS is read before the slots, for an
  // endpoint that leaves the wait for a slot meanwhile, and again after
  // them, for a slot that frees into a pending readmission.
  task automatic recovery_busy(input int endpoint, output bit busy, output bit in_slot);
    bit [31:0] value;
    bit [31:0] waiting;
    bit [31:0] status;
    longint    start;
    int        port;
    start   = cycle;
    in_slot = 0;
    read_reg(REG_STATUS, waiting);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      read_reg(REG_SLOT + 12'(4 * s), value);
      if (value[31] && int'(value[9:0]) == endpoint) begin
        in_slot = 1;
        if (value[18:16] >= 2 && int'(value[13:10]) != model.epoch[endpoint])
          fail($sformatf("SLOT %0d epoch %0d, endpoint %0d has epoch %0d",
                         s, value[13:10], endpoint, model.epoch[endpoint]));
        if (value[18:16] == 0 || value[18:16] > 4)
          fail($sformatf("SLOT %0d busy with step %0d", s, value[18:16]));
      end
    end
    read_reg(REG_STATUS, status);
    port = attached_port(endpoint);
    busy = in_slot || (waiting[5] && model.is_waiting(endpoint)) ||
           (port >= 0 && status[16 + port]);
    if (verbose)
      note($sformatf("endpoint %0d: status %h, in slot %0d, busy %0d", endpoint, status, in_slot, busy));
    if (busy)
      model.still_contained(endpoint, start);
  endtask

  // Poll until the endpoint is readmitted and tell the model.
  task automatic wait_readmitted(input int endpoint, input int limit);
    bit     busy;
    bit     in_slot;
    bit     seen_busy;
    longint deadline;
    deadline  = cycle + limit;
    seen_busy = 0;
    forever begin
      recovery_busy(endpoint, busy, in_slot);
      if (busy)
        seen_busy = 1;
      else if (seen_busy || cycle > contain_cycle[endpoint] + 800) begin
        model.readmitted(endpoint, apb_end);
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("endpoint %0d not readmitted within %0d cycles", endpoint, limit));
        break;
      end
    end
  endtask

  task automatic check_entry(input int endpoint, input int slice, input bit admitted);
    bit [31:0] value;
    write_reg(REG_ROUTE_SEL, (32'(slice) << 16) | 32'(endpoint));
    read_reg(REG_ROUTE_ENTRY, value);
    if (value[15:0] !== model.entry(endpoint, admitted))
      fail($sformatf("slice %0d entry of endpoint %0d is %h, expected %h",
                     slice, endpoint, value[15:0], model.entry(endpoint, admitted)));
  endtask

  // --------------------------------------------------------------------------
  // Drain and credit checks
  // --------------------------------------------------------------------------
  task automatic drain(input int limit = 6000);
    longint deadline;
    deadline = cycle + limit;
    stop_traffic();
    for (int p = 0; p < NUM_PORTS; p++)
      drain_interval[p] = 1;
    forever begin
      repeat (50) @(posedge clk);
      if (model.must_deliver_count() == 0 && cycle - last_delivery > 300)
        break;
      if (cycle > deadline) begin
        fail($sformatf("%0d flits still owed after %0d cycles of drain",
                       model.must_deliver_count(), limit));
        break;
      end
    end
  endtask

  // Idle ports hold all receive credits again, and every output whose link
  // is up still runs at full rate.
  task automatic check_credits(input int window = 200);
    int  dest;
    bit  up [NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++) begin
      up[p] = !mac_link_fault[p];
      drain_interval[p] = 1;
      if (mac_rx_credits[p] != RX_CREDITS)
        fail($sformatf("port %0d MAC holds %0d receive credits when idle", p, mac_rx_credits[p]));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      dest = (p + 1) % NUM_PORTS;
      gen_endpoints[p].delete();
      if (up[dest])
        set_mode(p, GEN_FIXED, dest, -1);
    end
    repeat (80) @(posedge clk);
    meter_start();
    repeat (window) @(posedge clk);
    meter_on = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (up[p] && meter_tx[p] * 100 < meter_cycles * 98)
        fail($sformatf("output %0d runs at %0d of %0d cycles after traffic", p,
                       meter_tx[p], meter_cycles));
    drain();
  endtask

  function automatic void meter_start();
    meter_cycles = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      meter_rx[p] = 0;
      meter_tx[p] = 0;
    end
    meter_on = 1;
  endfunction

  function automatic void check_drop_counts(input bit [31:0] value, input int port, input string what,
                                            input int low, input int high);
    int count;
    count = int'(value[15:0]);
    if (count < (low & 16'hffff) || count > high)
      fail($sformatf("%s[%0d] = %0d, expected %0d to %0d", what, port, count, low, high));
  endfunction

  // Counters against what the model allows (no wrap in these runs)
  task automatic check_counters(input bit exact);
    bit [31:0] value;
    int        high;
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_reg(REG_RX_DROP + 12'(4 * p), value);
      high = model.rx_drop_known[p] + (exact ? 0 : model.rx_drop_possible[p]);
      check_drop_counts(value, p, "RX_DROP", model.rx_drop_known[p], high);
      read_reg(REG_TX_DROP + 12'(4 * p), value);
      check_drop_counts(value, p, "TX_DROP", 0, exact ? 0 : model.undelivered_to(p));
      read_reg(REG_STALE_FREE + 12'(4 * p), value);
      check_drop_counts(value, p, "STALE_FREE", 0, exact ? 0 : model.undelivered_from(p));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run end
  // --------------------------------------------------------------------------
  task automatic finish_run();
    int total;
    model.finish(cycle);
    total = errors + model.errors + u_apb.hangs;
    for (int p = 0; p < NUM_PORTS; p++)
      total += mac_errors[p];
    $display("run %s: %0d cycles, %0d flits sent, %0d delivered, %0d dropped as unrouted",
             test, cycle, model.sent_count, model.delivered_count, model.dropped_count);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: permutations at full load, both classes
  // --------------------------------------------------------------------------
  // line_rate_pct is the share of port-cycles with a flit taken by a MAC,
  // over 10,240 cycles of full offered load after a 400-cycle warm-up.
  task automatic run_workload();
    real    rate;
    real    rx_rate;
    longint tx;
    longint rx;
    reset_all();
    program_routes();
    for (int p = 0; p < NUM_PORTS; p++)
      set_mode(p, GEN_PERM, 0, -1);
    repeat (400) @(posedge clk);
    meter_start();
    repeat (10240) @(posedge clk);
    meter_on = 0;
    tx = 0;
    rx = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx += meter_tx[p];
      rx += meter_rx[p];
    end
    rate    = 100.0 * real'(tx) / real'(NUM_PORTS * meter_cycles);
    rx_rate = 100.0 * real'(rx) / real'(NUM_PORTS * meter_cycles);
    note($sformatf("receive rate %0.2f%%, transmit rate %0.2f%%", rx_rate, rate));
    $display("FIGURE line_rate_pct %0.2f", rate);
    $display("FIGURE cycles %0d", cycle);
    if (rate < LINE_RATE_GOAL)
      fail($sformatf("line rate %0.2f%% below %0.1f%%", rate, LINE_RATE_GOAL));
    table_ops_at_load(16);
    drain();
    check_credits();
    check_counters(1);
  endtask

  // A table operation holds the lookup for two cycles, and the flits that
  // arrive meanwhile wait in the holding buffer. Credits must keep flowing
  // while they wait, so a MAC that meets each operation with all of its
  // credits back never runs dry. The traffic pauses before each operation
  // to give them back.
  task automatic table_ops_at_load(input int count);
    int limit;
    for (int p = 0; p < NUM_PORTS; p++)
      starved[p] = 0;
    for (int i = 0; i < count; i++) begin
      for (int p = 0; p < NUM_PORTS; p++)
        gen_rate[p] = 0;
      repeat (40) @(posedge clk);
      for (int p = 0; p < NUM_PORTS; p++)
        gen_rate[p] = 100;
      repeat (4) @(posedge clk);
      starve_on = 1;
      route(SPARE_BASE + i, i % NUM_PORTS);
      repeat (60) @(posedge clk);
      starve_on = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++)
      note($sformatf("port %0d: %0d cycles without a receive credit around %0d table operations",
                     p, starved[p], count));
    limit = count / 2;
    for (int p = 0; p < NUM_PORTS; p++)
      if (starved[p] > limit)
        fail($sformatf("port %0d waited %0d cycles for receive credits around %0d table operations",
                       p, starved[p], count));
  endtask

  // --------------------------------------------------------------------------
  // first_flit: register map, single flits, unrouted drops
  // --------------------------------------------------------------------------
  task automatic check_register_map();
    bit [31:0] value;
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_STATUS, 32'h0000_ff01, 32'h00ff_ff3f);
    expect_reg(REG_IRQ_STATUS, 0, 32'h7);

    write_reg(REG_IRQ_ENABLE, 32'h5);
    expect_reg(REG_IRQ_ENABLE, 32'h5, 32'h7);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    expect_reg(REG_IRQ_ENABLE, 32'h0, 32'h7);

    write_reg(REG_PORT_EP + 12'h0c, 32'h8000_0155);
    expect_reg(REG_PORT_EP + 12'h0c, 32'h8000_0155, 32'h8000_03ff);
    write_reg(REG_PORT_EP + 12'h0c, 32'h0000_02aa);
    expect_reg(REG_PORT_EP + 12'h0c, 32'h0000_02aa, 32'h8000_03ff);
    write_reg(REG_PORT_EP + 12'h0c, 32'h0);

    // Strobes are ignored: every write is a full-word write
    u_apb.strobe = 4'b0001;
    write_reg(REG_PORT_EP + 12'h08, 32'h8000_0123);
    u_apb.strobe = 4'b1111;
    expect_reg(REG_PORT_EP + 12'h08, 32'h8000_0123, 32'h8000_03ff);
    write_reg(REG_PORT_EP + 12'h08, 32'h0);

    write_reg(REG_ROUTE_SEL, 32'h0005_0009);
    expect_reg(REG_ROUTE_SEL, 32'h0005_0009, 32'h0007_03ff);

    for (int s = 0; s < NUM_SLOTS; s++)
      expect_reg(REG_SLOT + 12'(4 * s), 0, 32'h8000_0000);

    // Read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE);
    write_reg(REG_SLOT, 32'hffff_ffff);
    expect_reg(REG_SLOT, 0, 32'h8000_0000);

    // Holes in the map
    expect_error(0, 12'h01c);
    expect_error(1, 12'h024);
    expect_error(0, 12'h03c);
    expect_error(0, 12'h0e0);
    expect_error(1, 12'h100);
    expect_error(0, 12'hffc);
    expect_reg(REG_ID, ID_VALUE);
  endtask

  // first_flit_cycles counts edges from the one at which the core samples
  // mac_rx_valid to the one at which the destination MAC samples
  // mac_tx_valid, for a lone flit; the largest over all sources is printed.
  task automatic run_first_flit();
    int     worst;
    int     dest;
    longint previous;
    longint deadline;
    reset_all();
    check_register_map();
    program_routes();
    check_entry(endpoint_of(3, 1), 5, 1);
    check_entry(UNROUTED, 2, 0);

    worst = 0;
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        dest = (p + 3 + 2 * round) % NUM_PORTS;
        previous = model.delivered_count;
        send_one(p, endpoint_of(dest, round), round);
        deadline = cycle + 200;
        while (model.delivered_count == previous && cycle < deadline)
          @(posedge clk);
        if (model.delivered_count == previous)
          fail($sformatf("lone flit from port %0d not delivered", p));
        else if (model.last_latency > worst)
          worst = int'(model.last_latency);
        repeat (20) @(posedge clk);
      end
    $display("FIGURE first_flit_cycles %0d", worst);
    if (worst > FIRST_FLIT_GOAL)
      fail($sformatf("first flit takes %0d cycles, limit %0d", worst, FIRST_FLIT_GOAL));

    // Unrouted flits are dropped at ingress and counted
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i <= p % 3; i++)
        send_one(p, UNROUTED + p, 0);
    repeat (100) @(posedge clk);
    drain();
    check_counters(1);
    check_credits();
  endtask

  // --------------------------------------------------------------------------
  // sweep: containment under a full-load permutation
  // --------------------------------------------------------------------------
  // A sweep owns a slice's descriptor read ports one cycle in four, and the
  // top grants that slice nothing in those cycles. Slices s and s + 4 form
  // phase group s mod 4 and share that cycle, group g one cycle after group
  // g - 1, so at full load the outputs fed by a group show a common
  // one-cycle gap every fourth cycle. A cycle in which every output is idle,
  // such as the bubble that the table update leaves, is not a sweep gap.
  // Each group's gaps are taken from its longest run spaced exactly four
  // apart, and sweep_cycles runs from the first gap of group 0 to the last
  // gap of group 3, plus the last period.
  // The register poll of SLOT[s].step is printed beside it as a coarse
  // cross-check.
  localparam int SWEEP_GROUPS = 4;

  task automatic measure_sweep(output int span);
    bit [NUM_PORTS-1:0] outputs;
    int                 best_len   [SWEEP_GROUPS];
    longint             best_first [SWEEP_GROUPS];
    longint             best_last  [SWEEP_GROUPS];
    int                 len;
    longint             first;
    longint             last;
    bit                 complete;
    span     = 0;
    complete = 1;
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      outputs = '0;
      for (int p = g; p < NUM_PORTS; p += SWEEP_GROUPS)
        outputs[gen_dest[p]] = 1;
      best_len[g]   = 0;
      best_first[g] = 0;
      best_last[g]  = 0;
      len   = 0;
      first = 0;
      last  = 0;
      for (int i = 0; i < gap_cycles.size(); i++) begin
        if ((gap_idle[i] & outputs) != outputs || gap_idle[i] == '1)
          continue;
        if (len > 0 && gap_cycles[i] - last == 4)
          len++;
        else begin
          len   = 1;
          first = gap_cycles[i];
        end
        last = gap_cycles[i];
        if (len > best_len[g]) begin
          best_len[g]   = len;
          best_first[g] = first;
          best_last[g]  = last;
        end
      end
      note($sformatf("sweep gaps of group %0d: %0d in a row from cycle %0d to %0d",
                     g, best_len[g], best_first[g], best_last[g]));
      if (best_len[g] < 16)
        complete = 0;
    end
    if (!complete)
      return;

    // Each group must start its slots one cycle after the group before.
    for (int g = 1; g < SWEEP_GROUPS; g++)
      if (best_first[g] - best_first[0] != longint'(g))
        fail($sformatf("sweep gaps of group %0d start %0d cycles after group 0, expected %0d",
                       g, best_first[g] - best_first[0], g));
    span = int'(best_last[SWEEP_GROUPS-1] - best_first[0]) + 4;
  endtask

  task automatic poll_sweep(input int endpoint, output longint first_seen, output longint last_seen);
    bit [31:0] value;
    longint    deadline;
    int        slot;
    first_seen = -1;
    last_seen  = -1;
    slot       = -1;
    deadline   = cycle + 2500;
    while (cycle < deadline) begin
      for (int s = 0; s < NUM_SLOTS && slot < 0; s++) begin
        read_reg(REG_SLOT + 12'(4 * s), value);
        if (value[31] && int'(value[9:0]) == endpoint)
          slot = s;
      end
      if (slot < 0)
        continue;
      read_reg(REG_SLOT + 12'(4 * slot), value);
      if (value[31] && int'(value[9:0]) == endpoint && value[18:16] == 3) begin
        if (first_seen < 0)
          first_seen = apb_begin;
        last_seen = apb_end;
      end else if (first_seen >= 0)
        break;
    end
  endtask

  task automatic run_sweep();
    int     endpoint;
    int     span;
    longint first_seen;
    longint last_seen;
    reset_all();
    program_routes();
    endpoint = endpoint_of(4, 0);
    for (int p = 0; p < NUM_PORTS; p++)
      set_mode(p, GEN_FIXED, (p + 1) % NUM_PORTS, -1);
    repeat (600) @(posedge clk);
    gap_cycles.delete();
    gap_idle.delete();
    gap_record = 1;
    contain(endpoint);
    poll_sweep(endpoint, first_seen, last_seen);
    repeat (200) @(posedge clk);
    gap_record = 0;
    measure_sweep(span);
    if (first_seen >= 0)
      note($sformatf("SLOT step 3 seen by polling for about %0d cycles", last_seen - first_seen));
    else
      fail("SLOT never showed the sweep step");
    $display("FIGURE sweep_cycles %0d", span);
    if (span == 0)
      fail("no sweep seen in the transmit streams");
    else if (span > SWEEP_GOAL)
      fail($sformatf("sweep takes %0d cycles, limit %0d", span, SWEEP_GOAL));
    wait_readmitted(endpoint, 4000);
    repeat (300) @(posedge clk);
    drain();
    lone_slow_marker(2, 1, 2, endpoint_of(1, 1), endpoint_of(5, 1));

    // The same from the east end: a marker held by one class 1 queue of
    // slice 7, and drop bits from slice 7 to output 5 and on to output 1
    lone_slow_marker(7, 5, 1, endpoint_of(5, 0), endpoint_of(3, 1));
    epoch_wrap(7, 5, 1, 1);
    marker_count_restart(0, 1, 4, 1, 2, 0, 6, endpoint_of(3, 1), endpoint_of(5, 1));
    check_credits();
    check_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // link: held link fault with the port moved to other endpoints, four links
  // down while a fifth endpoint recovers, a link fault followed by an APB
  // containment of the same endpoint, link faults that wait for a slot while
  // PORT_EP changes, link faults from one cycle at a loaded output
  // --------------------------------------------------------------------------
  task automatic output_rate(input int port, input int window, input int percent);
    longint previous;
    previous = model.delivered_to[port];
    repeat (window) @(posedge clk);
    if ((model.delivered_to[port] - previous) * 100 < window * percent)
      fail($sformatf("output %0d delivered %0d flits in %0d cycles", port,
                     model.delivered_to[port] - previous, window));
  endtask

  task automatic run_link();
    bit [31:0] value;
    bit        busy;
    bit        in_slot;
    int        fifth;
    longint    deadline;
    reset_all();
    program_routes();
    for (int p = 0; p < NUM_PORTS; p++)
      attach(p, endpoint_of(p, 0));
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_LINK_FAULT);
    for (int p = 0; p < NUM_PORTS; p++)
      set_mode(p, GEN_FIXED, (p + 1) % NUM_PORTS, -1);
    repeat (300) @(posedge clk);

    // Held fault on a busy port, then link-up
    mac_link_fault[4] <= 1;
    model.link_fault(4, cycle);
    contain_cycle[endpoint_of(4, 0)] = cycle;
    deadline = cycle + 400;
    while (!apb_irq && cycle < deadline)
      @(posedge clk);
    if (!apb_irq)
      fail("no interrupt for the link fault");
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_LINK_FAULT, 32'h1 << IRQ_LINK_FAULT);
    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_LINK_FAULT);
    expect_reg(REG_IRQ_STATUS, 0, 32'h1 << IRQ_LINK_FAULT);
    repeat (40) @(posedge clk);
    if (apb_irq)
      fail("interrupt still raised after its status bit was cleared");
    expect_reg(REG_STATUS, 32'h0, 32'h1 << 12);
    repeat (1500) @(posedge clk);
    recovery_busy(endpoint_of(4, 0), busy, in_slot);
    if (in_slot)
      fail("slot of a link fault still held after its markers had time to return");
    expect_reg(REG_STATUS, 32'h1 << 20, 32'h1 << 20);
    check_entry(endpoint_of(4, 0), 3, 0);
    port_moved(4, 3);
    repeat (200) @(posedge clk);
    output_rate(4, 300, 97);

    // Four links down, a fifth endpoint contained over APB
    for (int p = 0; p < 4; p++) begin
      mac_link_fault[p] <= 1;
      model.link_fault(p, cycle);
      contain_cycle[endpoint_of(p, 0)] = cycle;
    end
    repeat (20) @(posedge clk);
    fifth = endpoint_of(5, 1);
    contain(fifth, 3000);
    expect_reg(REG_STATUS, 32'h0000_003e, 32'h0000_003e);

    // A second CONTAIN while one waits for a slot is refused
    expect_error(1, REG_CONTAIN);
    wait_readmitted(fifth, 3000);
    check_entry(fifth, 0, 1);
    check_entry(endpoint_of(2, 0), 7, 0);
    repeat (400) @(posedge clk);
    read_reg(REG_STATUS, value);
    if (value[19:16] != 4'hf)
      fail($sformatf("readmit pending %b for the four faulted ports", value[19:16]));
    for (int p = 0; p < 4; p++)
      model.still_contained(endpoint_of(p, 0), apb_begin);
    for (int p = 0; p < 4; p++) begin
      mac_link_fault[p] <= 0;
      model.link_up(p, cycle);
    end
    for (int p = 0; p < 4; p++)
      wait_readmitted(endpoint_of(p, 0), 3000);

    // Link fault, then an APB containment of the same endpoint
    mac_link_fault[6] <= 1;
    model.link_fault(6, cycle);
    contain_cycle[endpoint_of(6, 0)] = cycle;
    repeat (100) @(posedge clk);
    contain(endpoint_of(6, 0));
    repeat (1500) @(posedge clk);
    recovery_busy(endpoint_of(6, 0), busy, in_slot);
    if (!busy)
      fail("endpoint readmitted while its link is down");
    check_entry(endpoint_of(6, 0), 1, 0);
    mac_link_fault[6] <= 0;
    model.link_up(6, cycle);
    wait_readmitted(endpoint_of(6, 0), 2000);
    check_entry(endpoint_of(6, 0), 4, 1);

    drain();

    // A link fault that waits for a slot, with the port attached to another
    // endpoint and then detached during the wait
    waiting_port_fault(5, endpoint_of(5, 1), 1, 3, 2);
    waiting_port_fault(6, 0, 0, 3, 2);
    update_behind_flapping();
    short_faults(2, 5);

    check_credits();
    check_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic and in mid-recovery
  // --------------------------------------------------------------------------
  task automatic core_reset_in_traffic(input int endpoint);
    bit [31:0] data;
    bit        error;
    // A request in flight when the core resets ends with PSLVERR.
    fork
      apb_access(0, REG_ID, 0, data, error);
      begin
        @(posedge apb_pclk);
        rst_n <= 0;
        model.core_reset(cycle);
      end
    join
    if (!error)
      fail("access pending at a core reset completed without PSLVERR");
    repeat (40) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      if (mac_rx_credits[p] != 0)
        fail($sformatf("MAC %0d kept receive credits through a core reset", p));
    @(posedge clk);
    rst_n <= 1;

    // First cycle after the reset ends: the walk is still running
    expect_error(0, REG_STATUS);
    wait_core_ready(3000);
    for (int s = 0; s < NUM_SLOTS; s++)
      expect_reg(REG_SLOT + 12'(4 * s), 0, 32'h8000_0000);
    expect_reg(REG_STATUS, 32'h0000_ff01, 32'h00ff_ff3f);
    expect_reg(REG_PORT_EP, 0, 32'h8000_03ff);
    check_entry(endpoint, 3, 0);
    for (int p = 0; p < NUM_PORTS; p++)
      if (mac_rx_credits[p] > RX_CREDITS)
        fail($sformatf("MAC %0d holds %0d credits after a core reset", p, mac_rx_credits[p]));
  endtask

  task automatic run_core_reset();
    int endpoint;
    check_scan();
    reset_all();
    program_routes();
    attach(0, endpoint_of(0, 1));
    for (int p = 0; p < NUM_PORTS; p++)
      set_mode(p, GEN_PERM, 0, -1);
    repeat (500) @(posedge clk);

    // Mid-traffic
    core_reset_in_traffic(endpoint_of(2, 0));
    program_routes();
    repeat (600) @(posedge clk);

    // Mid-recovery, during the sweep
    endpoint = endpoint_of(2, 0);
    contain(endpoint);
    repeat (300) @(posedge clk);
    core_reset_in_traffic(endpoint);
    program_routes();
    repeat (600) @(posedge clk);

    // With test_mode high the reset synchronizers are bypassed
    test_mode = 1;
    core_reset_in_traffic(endpoint);
    test_mode = 0;
    program_routes();
    repeat (600) @(posedge clk);
    drain();
    check_entry(endpoint, 5, 1);
    check_credits();
    check_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // apb_reset: apb_presetn alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic apb_reset_pulse(input int delay);
    repeat (delay) @(posedge apb_pclk);
    apb_presetn <= 0;
    repeat (3) @(posedge apb_pclk);
    apb_presetn <= 1;
  endtask

  task automatic run_apb_reset();
    bit [31:0] data;
    bit        error;
    int        endpoint;
    reset_all();
    program_routes();
    attach(1, endpoint_of(1, 1));
    write_reg(REG_IRQ_ENABLE, 32'h3);
    for (int p = 0; p < NUM_PORTS; p++)
      set_mode(p, GEN_PERM, 0, -1);
    repeat (300) @(posedge clk);
    endpoint = endpoint_of(5, 0);
    contain(endpoint);

    // Reset in the middle of a transfer
    fork
      apb_access(0, REG_STATUS, 0, data, error);
      begin
        repeat (2) @(posedge apb_pclk);
        apb_presetn <= 0;
        repeat (3) @(posedge apb_pclk);
        apb_presetn <= 1;
      end
    join
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_PORT_EP + 12'h4, 32'h8000_0000 | 32'(endpoint_of(1, 1)), 32'h8000_03ff);
    expect_reg(REG_IRQ_ENABLE, 32'h3, 32'h7);

    // Reset between transfers, access in the first cycle after
    repeat (200) @(posedge clk);
    @(posedge apb_pclk);
    apb_presetn <= 0;
    repeat (4) @(posedge apb_pclk);
    apb_presetn <= 1;
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_0001);
    wait_readmitted(endpoint, 3000);

    // Resets during table accesses, which hold the core side longest. The
    // route written is the one already there.
    for (int offset = 1; offset <= 3; offset++) begin
      fork
        route(endpoint_of(offset, 0), offset);
        apb_reset_pulse(offset);
      join
      repeat (4) @(posedge apb_pclk);
      write_reg(REG_ROUTE_SEL, (32'(offset) << 16) | 32'(endpoint_of(offset, 1)));
      fork
        apb_access(0, REG_ROUTE_ENTRY, 0, data, error);
        apb_reset_pulse(offset);
      join
      repeat (4) @(posedge apb_pclk);
      check_entry(endpoint_of(offset, 0), offset, 1);
    end

    // Slot done and readmitted interrupts, cleared by writing ones
    repeat (200) @(posedge clk);
    expect_reg(REG_IRQ_STATUS, 32'h3, 32'h3);
    if (!apb_irq)
      fail("no interrupt for slot done and readmitted");
    write_reg(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'h2, 32'h3);
    write_reg(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h3);
    repeat (40) @(posedge clk);
    if (apb_irq)
      fail("interrupt still raised after its status bits were cleared");
    repeat (500) @(posedge clk);
    drain();
    check_credits();
    check_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // random: random traffic, rates, back-pressure and containments
  // --------------------------------------------------------------------------
  task automatic run_random();
    int endpoints[$];
    int endpoint;
    reset_all();
    program_routes(4);
    gen_dirty_epoch = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_mode(p, GEN_RANDOM, 0, -2, $urandom_range(100, 40));
      gen_unrouted[p] = 4;
      drain_interval[p] = $urandom_range(3, 0) == 0 ? $urandom_range(3, 2) : 1;
      gen_endpoints[p].delete();
      for (int k = 0; k < 4; k++)
        for (int d = 0; d < NUM_PORTS; d++)
          gen_endpoints[p].push_back(endpoint_of(d, k));
    end
    for (int round = 0; round < 3; round++) begin
      repeat ($urandom_range(800, 300)) @(posedge clk);
      endpoints.delete();
      for (int i = 0; i < 3; i++) begin
        endpoint = endpoint_of($urandom_range(NUM_PORTS - 1, 0), $urandom_range(3, 0));
        if (i > 0 && ($urandom_range(1, 0) == 0 || endpoint inside {endpoints}))
          continue;
        endpoints.push_back(endpoint);
        contain(endpoint);
      end
      for (int p = 0; p < NUM_PORTS; p++)
        gen_rate[p] = $urandom_range(100, 40);
      // Slow MACs block queues here, so recovery may take well over the
      // unblocked budget.
      foreach (endpoints[i])
        wait_readmitted(endpoints[i], 10000);
    end
    repeat (500) @(posedge clk);
    drain();
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
    check_credits();
    check_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // spread: one MAC over four outputs, one flit every fourth cycle per queue,
  // and drain markers placed at the tail read of a single-cell queue
  // --------------------------------------------------------------------------
  task automatic run_spread();
    reset_all();
    program_routes();
    spread_dest[0] = '{1, 2, 3, 4};
    set_mode(0, GEN_SPREAD, 0, 0);
    repeat (1200) @(posedge clk);
    meter_start();
    repeat (1000) @(posedge clk);
    meter_on = 0;
    for (int d = 1; d <= 4; d++)
      if (meter_tx[d] * 100 < meter_cycles * 24)
        fail($sformatf("spread output %0d took %0d flits in %0d cycles", d, meter_tx[d], meter_cycles));

    // Two outputs, classes alternating, then one output with both classes
    spread_dest[0] = '{5, 6};
    set_mode(0, GEN_SPREAD, 0, -1);
    repeat (800) @(posedge clk);
    set_mode(0, GEN_FIXED, 7, -1, 50);
    repeat (800) @(posedge clk);
    set_mode(0, GEN_SPREAD, 0, -2, 70);
    spread_dest[0] = '{1, 1, 2, 1, 3};
    repeat (800) @(posedge clk);
    drain();
    marker_at_tail_read(0, 6, 1, 1, 5, 4, 2, 3, 0);
    marker_at_tail_read(0, 6, 1, 1, 5, 4, 2, 3, 1);
    check_credits();
    check_counters(1);
  endtask

  // --------------------------------------------------------------------------
  // congest: full buffers with a slow output and a fast one
  // --------------------------------------------------------------------------
  task automatic run_congest();
    reset_all();
    program_routes();
    drain_interval[0] = 4;
    for (int p = 1; p < NUM_PORTS; p++) begin
      set_mode(p, GEN_FIXED, 0, -1);
      gen_endpoints[p] = '{endpoint_of(0, 0), endpoint_of(0, 1), endpoint_of(1, 0), endpoint_of(1, 1)};
    end
    repeat (2500) @(posedge clk);
    drain_interval[0] = $urandom_range(7, 2);
    repeat (1000) @(posedge clk);
    drain_interval[0] = 1;
    drain(8000);
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
    share_output(5, 1400);

    // A slow output leaves cycles without a grant, and its pointer must
    // hold over them
    share_output(7, 1400, 2);
    check_credits();
    check_counters(1);
  endtask

  // Every other source sends to one output at full rate, and each must get
  // its fair share of the output within a tenth. The output's MAC takes a
  // flit every interval cycles.
  task automatic share_output(input int out, input int window, input int interval = 1);
    int start  [NUM_PORTS];
    int taken  [NUM_PORTS];
    int total;
    int fair;
    drain_interval[out] = interval;
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != out)
        set_mode(p, GEN_FIXED, out, -1);
    repeat (300) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      start[p] = model.delivered_pair[p][out];
    repeat (window) @(posedge clk);
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      taken[p] = model.delivered_pair[p][out] - start[p];
      total   += taken[p];
    end
    fair = total / (NUM_PORTS - 1);
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != out)
        note($sformatf("output %0d: %0d flits from source %0d", out, taken[p], p));
    if (total * 100 * interval < window * 98)
      fail($sformatf("output %0d took %0d flits in %0d cycles from %0d sources", out, total, window,
                     NUM_PORTS - 1));
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != out && (taken[p] * 10 < fair * 9 || taken[p] * 10 > fair * 11))
        fail($sformatf("source %0d took %0d of %0d flits at output %0d", p, taken[p], total, out));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // idle_update: an idle MAC holding all credits while tables are updated,
  // lookups racing the update, and markers placed with every queue empty
  // --------------------------------------------------------------------------
  task automatic run_idle_update();
    int     endpoint;
    int     healthy;
    int     group[$];
    longint start;
    reset_all();
    program_routes();
    endpoint = endpoint_of(0, 1);
    healthy  = endpoint_of(6, 0);
    repeat (100) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++)
      if (mac_rx_credits[p] != RX_CREDITS)
        fail($sformatf("idle MAC %0d holds %0d credits", p, mac_rx_credits[p]));

    start = cycle;
    contain(endpoint);
    wait_readmitted(endpoint, READMIT_GOAL);
    note($sformatf("idle containment readmitted after about %0d cycles", cycle - start));

    // Port 5 sends around the update, starting at a different offset from
    // the CONTAIN write each time. The last round streams at full rate.
    for (int round = 0; round < 5; round++) begin
      fork
        contain(endpoint);
        begin
          repeat (10 + round * 12) @(posedge clk);
          for (int i = 0; i < 24; i++)
            send_one(5, (i % 6 == 3) ? endpoint : healthy, i % 2);
          if (round == 4) begin
            gen_endpoints[5] = '{healthy, healthy, healthy, endpoint};
            set_mode(5, GEN_FIXED, 6, -1);
          end
        end
      join
      wait_readmitted(endpoint, READMIT_GOAL);
    end
    drain();
    for (int s = 0; s < NUM_PORTS; s++)
      check_entry(endpoint, s, 1);
    sweep_epoch_wrap(endpoint, 2, 3, endpoint_of(7, 1));
    gen_endpoints[5].delete();
    group = '{endpoint_of(4, 1), endpoint_of(5, 1), endpoint_of(6, 1), endpoint_of(7, 1)};
    empty_queue_markers(group);
    check_credits();
    check_counters(0);
  endtask

  // --------------------------------------------------------------------------
  // multi: two recoveries sharing a tail cell, stale cells for a busy output,
  // seventeen containments in one slot life with cells held in blocked
  // queues, a readmission behind repeated table updates, marker counts at
  // their limit, every slot held by one queue, sixteen fast link faults
  // --------------------------------------------------------------------------
  task automatic run_multi();
    int first;
    int second;
    int healthy;
    int group[$];
    bit busy;
    bit in_slot;
    reset_all();
    program_routes(4);

    // Markers of two slots on one tail cell of a slow queue. The queue holds
    // mostly healthy cells, so it drains at the MAC's slow rate.
    first   = endpoint_of(3, 0);
    second  = endpoint_of(3, 1);
    healthy = endpoint_of(3, 2);
    drain_interval[3] = 64;
    for (int i = 0; i < 56; i++)
      send_one(1, (i % 8 == 5) ? first : healthy, 0);
    repeat (200) @(posedge clk);
    contain(first);
    repeat (700) @(posedge clk);
    contain(second);
    repeat (900) @(posedge clk);
    drain_interval[3] = 1;
    wait_readmitted(first, 4000);
    wait_readmitted(second, 4000);
    drain();

    // The second marker lies sixteen slow healthy cells behind the first,
    // so the second endpoint must still be in recovery when the first is
    // readmitted.
    drain_interval[3] = 64;
    for (int i = 0; i < 40; i++)
      send_one(1, healthy, 0);
    repeat (100) @(posedge clk);
    contain(first);
    repeat (800) @(posedge clk);
    for (int i = 0; i < 20; i++)
      send_one(1, i < 16 ? healthy : second, 0);
    repeat (100) @(posedge clk);
    contain(second);
    wait_readmitted(first, 4000);
    recovery_busy(second, busy, in_slot);
    if (!busy)
      fail("second endpoint readmitted before its own marker returned");
    drain_interval[3] = 1;
    wait_readmitted(second, 4000);
    drain();

    // Twenty containments with stale cells queued for a busy output
    for (int p = 0; p < 2; p++) begin
      set_mode(p, GEN_FIXED, 3, -1);
      gen_endpoints[p] = '{endpoint_of(3, 0), endpoint_of(3, 1), endpoint_of(3, 2), endpoint_of(3, 3)};
    end
    repeat (600) @(posedge clk);
    for (int round = 0; round < 5; round++) begin
      group.delete();
      for (int k = 0; k < 4; k++) begin
        group.push_back(endpoint_of(3, k));
        contain(endpoint_of(3, k));
      end
      foreach (group[i])
        wait_readmitted(group[i], 5000);
    end
    drain();
    for (int p = 0; p < NUM_PORTS; p++)
      gen_endpoints[p].delete();
    set_mode(0, GEN_FIXED, 3, -1);
    repeat (100) @(posedge clk);
    output_rate(3, 300, 98);
    drain();
    slow_markers(4, 6);
    stale_tails(3, 7);
    epoch_wrap(0, 5, 6);
    readmit_behind_updates();
    update_among_admissions();
    group = '{endpoint_of(4, 3), endpoint_of(5, 3), endpoint_of(6, 3), endpoint_of(7, 3)};
    marker_count_limit(0, 6, group);
    one_queue_markers(2, 0, 2, 6, group);
    single_queue_counts(0, 6, 3, group);
    fault_wrap(1, 2, 4, 0);
    check_credits();
    check_counters(0);
  endtask

  // All four slots place their markers behind one slow queue, so none of
  // the four endpoints may be readmitted before that queue has drained.
  // The last slot is checked first.
  task automatic slow_markers(input int source, input int out);
    int group[$];
    bit busy;
    bit in_slot;
    drain_interval[out] = 64;
    for (int i = 0; i < 100; i++)
      send_one(source, endpoint_of(out, 2), 1);
    repeat (200) @(posedge clk);
    for (int k = 0; k < NUM_SLOTS; k++) begin
      group.push_front(endpoint_of(k, 3));
      contain(endpoint_of(k, 3));
    end
    repeat (1000) @(posedge clk);
    foreach (group[i]) begin
      recovery_busy(group[i], busy, in_slot);
      if (!busy)
        fail($sformatf("endpoint %0d readmitted while its markers wait behind a slow queue", group[i]));
    end
    drain_interval[out] = 1;
    foreach (group[i])
      wait_readmitted(group[i], 4000);
    drain();
  endtask

  // A long, slow queue ends in a cell of an endpoint that is contained next,
  // and the sweep must mark that tail and nothing else. Each round puts the
  // flit of a new endpoint at the tail and contains it in the next slot, and
  // a last round restarts the first slot. Every slot's marker waits behind
  // the slow queue, so no endpoint may leave recovery before it drains.
  task automatic stale_tails(input int source, input int out);
    int group[$];
    int healthy;
    healthy = endpoint_of(out, 4);
    route(healthy, out);
    drain_interval[out] = 32;
    gen_endpoints[source] = '{healthy};
    set_mode(source, GEN_FIXED, out, 0);
    repeat (500) @(posedge clk);
    gen_mode[source] = GEN_IDLE;
    for (int round = 0; round <= NUM_SLOTS; round++) begin
      if (round < NUM_SLOTS) begin
        group.push_back(endpoint_of(out, round));
        send_one(source, group[round], 0);
        while (directed[source].size() > 0 || offer_valid[source])
          @(posedge clk);
        repeat (20) @(posedge clk);
      end
      contain(group[round % NUM_SLOTS]);
      repeat (700) @(posedge clk);
    end
    expect_in_slots(group, "its marker waits behind a slow queue");
    gen_endpoints[source].delete();
    drain_interval[out] = 1;
    foreach (group[i])
      wait_readmitted(group[i], 6000);
    drain();
  endtask

  `include "hrs_tb_recovery.svh"
  `include "hrs_tb_mutants.svh"
  `include "hrs_tb_checks.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    model        = new();
    errors       = 0;
    next_id      = 1;
    meter_on     = 0;
    gap_record   = 0;
    train_on     = 0;
    train_first  = -1;
    delivery_armed = 0;
    reset_age    = 0;
    mac_enable   = 0;
    rst_n        = 1;
    apb_presetn  = 1;
    last_delivery = 0;
    gen_dirty_epoch = 0;
    mac_link_fault  = '0;
    mac_link_fault_pin = '0;
    test_mode       = 0;
    scan_en         = 0;
    scan_in         = '0;
    starve_on       = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      starved[p]        = 0;
      gen_mode[p]       = GEN_IDLE;
      gen_dest[p]       = 0;
      gen_tc[p]         = 0;
      gen_rate[p]       = 100;
      gen_unrouted[p]   = 0;
      drain_interval[p] = 1;
      credit_delay[p]   = 0;
      offer_valid[p]    = 0;
      offer_data[p]     = '0;
      offer_sideband[p] = '0;
      probe_interval[p] = 0;
      probe_endpoint[p] = 0;
      probe_next[p]     = 0;
      perm_count[p]     = 0;
      spread_index[p]   = 0;
    end

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    make_perms();

    case (test)
      "workload":    max_cycles = 25000;
      "first_flit":  max_cycles = 12000;
      "readmit":     max_cycles = 170000;
      "link":        max_cycles = 60000;
      "multi":       max_cycles = 120000;
      "repeat":      max_cycles = 60000;
      "repeat_fast": max_cycles = 90000;
      "worst_sum":   max_cycles = 25000;
      "random":      max_cycles = 45000;
      default:       max_cycles = 25000;
    endcase
    note($sformatf("run %s, seed %0d, clk period %0.4f ns", test, seed, period_ns));

    case (test)
      "workload":    run_workload();
      "first_flit":  run_first_flit();
      "sweep":       run_sweep();
      "readmit":     run_readmit();
      "link":        run_link();
      "core_reset":  run_core_reset();
      "apb_reset":   run_apb_reset();
      "random":      run_random();
      "spread":      run_spread();
      "congest":     run_congest();
      "idle_update": run_idle_update();
      "multi":       run_multi();
      "repeat":      run_repeat();
      "repeat_fast": run_repeat_fast();
      "worst_sum":   run_worst_sum();
      default:       fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
