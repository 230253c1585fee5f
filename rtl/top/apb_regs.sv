// ============================================================================
// apb_regs.sv : core-side register file and acknowledge side of the crossing
// ============================================================================
module apb_regs
  import hrs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Request from the APB side, held while apb_req is high
  input  logic                            apb_req,
  input  logic [11:0]                     apb_addr,
  input  logic                            apb_write,
  input  logic [31:0]                     apb_wdata,

  // Answer to the APB side
  output logic                            core_ack,
  output logic [31:0]                     core_rdata,
  output logic                            core_err,
  output logic                            core_ready,
  output logic                            irq_line,

  // Core state
  input  logic [NUM_PORTS-1:0]            slice_ready,
  input  logic [NUM_PORTS-1:0]            link_up,
  input  logic [NUM_SLOTS-1:0]            slot_busy,
  input  logic [NUM_SLOTS*3-1:0]          slot_step,
  input  logic [NUM_SLOTS*ENDPOINT_W-1:0] slot_endpoint,
  input  logic [NUM_SLOTS*EPOCH_W-1:0]    slot_epoch,
  input  logic                            containment_waiting,
  input  logic [NUM_PORTS-1:0]            readmit_pending,
  input  logic                            event_slot_done,
  input  logic                            event_readmitted,
  input  logic                            event_link_fault,
  input  logic [NUM_PORTS*16-1:0]         rx_drop_count,
  input  logic [NUM_PORTS*16-1:0]         stale_free_count,
  input  logic [NUM_PORTS*16-1:0]         tx_drop_count,

  // Port attachments
  output logic [NUM_PORTS*ENDPOINT_W-1:0] port_endpoint,
  output logic [NUM_PORTS-1:0]            port_attached,

  // Sequencer requests
  output logic                            contain_write,
  output logic [ENDPOINT_W-1:0]           contain_endpoint,
  input  logic                            contain_waiting,
  output logic                            route_request,
  output logic                            route_read,
  output logic [ENDPOINT_W-1:0]           route_endpoint,
  output logic                            route_valid,
  output logic [PORT_W-1:0]               route_port,
  output logic [PORT_W-1:0]               route_slice,
  input  logic                            route_issued,
  input  logic                            route_done,
  input  logic [ENTRY_W-1:0]              route_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4852_5301;

  // Word offsets
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] ADDR_ROUTE_WRITE  = 12'h010;
  localparam logic [11:0] ADDR_ROUTE_SELECT = 12'h014;
  localparam logic [11:0] ADDR_ROUTE_ENTRY  = 12'h018;
  localparam logic [11:0] ADDR_CONTAIN      = 12'h020;

  // Register groups of eight words, selected by address bits [7:5]
  localparam logic [2:0] GROUP_PORT_EP    = 3'd2;
  localparam logic [2:0] GROUP_SLOT       = 3'd3;
  localparam logic [2:0] GROUP_RX_DROP    = 3'd4;
  localparam logic [2:0] GROUP_STALE_FREE = 3'd5;
  localparam logic [2:0] GROUP_TX_DROP    = 3'd6;

  typedef enum logic [2:0] {
    CORE_IDLE   = 3'd0,
    CORE_ACCESS = 3'd1,
    CORE_ISSUE  = 3'd2,
    CORE_TABLE  = 3'd3,
    CORE_ACK    = 3'd4
  } core_state_t;

  logic                                 rst_n_q;
  logic                                 req_sync;
  core_state_t                          state;
  logic [11:0]                          addr;
  logic                                 write;
  logic [31:0]                          wdata;
  logic [2:0]                           irq_status;
  logic [2:0]                           irq_enable;
  logic [2:0]                           irq_clear;
  logic [ENDPOINT_W-1:0]                select_endpoint;
  logic [PORT_W-1:0]                    select_slice;
  logic [NUM_PORTS-1:0][ENDPOINT_W-1:0] attach_endpoint;
  logic                                 access;

  // Decode
  logic [2:0]                           group;
  logic [2:0]                           index;
  logic                                 decode_hit;
  logic                                 decode_table;
  logic [31:0]                          decode_rdata;
  logic [31:0]                          status_value;
  logic [NUM_SLOTS-1:0][31:0]           slot_value;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &slice_ready;
    end
  end

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n_q),
    .d     (apb_req),
    .q     (req_sync)
  );

  // --------------------------------------------------------------------------
  // Read values and decode
  // --------------------------------------------------------------------------
  always_comb begin
    status_value        = '0;
    status_value[0]     = core_ready;
    status_value[4:1]   = slot_busy;
    status_value[5]     = containment_waiting;
    status_value[15:8]  = link_up;
    status_value[23:16] = readmit_pending;

    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_value[s]        = '0;
      slot_value[s][9:0]   = slot_endpoint[s*ENDPOINT_W +: ENDPOINT_W];
      slot_value[s][13:10] = slot_epoch[s*EPOCH_W +: EPOCH_W];
      slot_value[s][18:16] = slot_step[s*3 +: 3];
      slot_value[s][31]    = slot_busy[s];
    end

    group        = addr[7:5];
    index        = addr[4:2];
    decode_hit   = 1'b0;
    decode_table = 1'b0;
    decode_rdata = '0;

    if (addr[11:8] == 4'd0 && addr[1:0] == 2'd0) begin
      case (addr)
        ADDR_ID: begin
          decode_hit   = 1'b1;
          decode_rdata = ID_VALUE;
        end
        ADDR_STATUS: begin
          decode_hit   = 1'b1;
          decode_rdata = status_value;
        end
        ADDR_IRQ_STATUS: begin
          decode_hit   = 1'b1;
          decode_rdata = {29'd0, irq_status};
        end
        ADDR_IRQ_ENABLE: begin
          decode_hit   = 1'b1;
          decode_rdata = {29'd0, irq_enable};
        end
        ADDR_ROUTE_WRITE: begin
          decode_hit   = 1'b1;
          decode_table = write;
        end
        ADDR_ROUTE_SELECT: begin
          decode_hit   = 1'b1;
          decode_rdata = {13'd0, select_slice, 6'd0, select_endpoint};
        end
        ADDR_ROUTE_ENTRY: begin
          decode_hit   = 1'b1;
          decode_table = !write;
        end
        ADDR_CONTAIN: begin
          decode_hit = 1'b1;
        end
        default: begin
          case (group)
            GROUP_PORT_EP: begin
              decode_hit   = 1'b1;
              decode_rdata = {port_attached[index], 21'd0, attach_endpoint[index]};
            end
            GROUP_SLOT: begin
              decode_hit   = int'(index) < NUM_SLOTS;
              decode_rdata = slot_value[index[1:0]];
            end
            GROUP_RX_DROP: begin
              decode_hit   = 1'b1;
              decode_rdata = {16'd0, rx_drop_count[index*16 +: 16]};
            end
            GROUP_STALE_FREE: begin
              decode_hit   = 1'b1;
              decode_rdata = {16'd0, stale_free_count[index*16 +: 16]};
            end
            GROUP_TX_DROP: begin
              decode_hit   = 1'b1;
              decode_rdata = {16'd0, tx_drop_count[index*16 +: 16]};
            end
            default: begin
            end
          endcase
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------
  // The held address and data are sampled only once the synchronized request
  // is seen. A request that falls before the access ends (APB reset) drops the
  // access without an acknowledge.
  assign access = state == CORE_ACCESS && req_sync && core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state    <= CORE_IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        CORE_IDLE: begin
          if (req_sync) begin
            state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!req_sync) begin
            state <= CORE_IDLE;
          end else if (access && decode_table) begin
            state <= CORE_ISSUE;
          end else begin
            state    <= CORE_ACK;
            core_ack <= 1'b1;
          end
        end
        CORE_ISSUE: begin
          if (!req_sync) begin
            state <= CORE_IDLE;
          end else if (route_issued) begin
            state <= CORE_TABLE;
          end
        end
        CORE_TABLE: begin
          if (!req_sync) begin
            state <= CORE_IDLE;
          end else if (route_done) begin
            state    <= CORE_ACK;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state    <= CORE_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_IDLE && req_sync) begin
      addr  <= apb_addr;
      write <= apb_write;
      wdata <= apb_wdata;
    end
  end

  // Answer registers hold through a core reset, so that the APB side never
  // samples them while they change.
  always_ff @(posedge clk) begin
    if (state == CORE_ACCESS && req_sync && !(access && decode_table)) begin
      core_rdata <= '0;
      core_err   <= 1'b1;
      if (access) begin
        core_rdata <= write ? '0 : decode_rdata;
        core_err   <= !decode_hit || (write && addr == ADDR_CONTAIN && contain_waiting);
      end
    end else if (state == CORE_TABLE && req_sync && route_done) begin
      core_rdata <= write ? '0 : {16'd0, route_rdata};
      core_err   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------
  assign irq_clear = (access && write && addr == ADDR_IRQ_STATUS) ? wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      irq_status      <= '0;
      irq_enable      <= '0;
      irq_line        <= 1'b0;
      select_endpoint <= '0;
      select_slice    <= '0;
      attach_endpoint <= '0;
      port_attached   <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {event_link_fault, event_readmitted, event_slot_done};
      irq_line   <= |(irq_status & irq_enable);
      if (access && write) begin
        if (addr == ADDR_IRQ_ENABLE) begin
          irq_enable <= wdata[2:0];
        end
        if (addr == ADDR_ROUTE_SELECT) begin
          select_endpoint <= wdata[9:0];
          select_slice    <= wdata[18:16];
        end
        if (addr[11:8] == 4'd0 && addr[1:0] == 2'd0 && group == GROUP_PORT_EP) begin
          attach_endpoint[index] <= wdata[9:0];
          port_attached[index]   <= wdata[31];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_endpoint[p*ENDPOINT_W +: ENDPOINT_W] = attach_endpoint[p];
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer requests
  // --------------------------------------------------------------------------
  assign contain_write    = access && write && addr == ADDR_CONTAIN && !contain_waiting;
  assign contain_endpoint = wdata[9:0];

  assign route_request  = state == CORE_ISSUE;
  assign route_read     = !write;
  assign route_endpoint = write ? wdata[9:0] : select_endpoint;
  assign route_valid    = wdata[15];
  assign route_port     = wdata[14:12];
  assign route_slice    = select_slice;

endmodule
