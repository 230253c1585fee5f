// ============================================================================
// route_table.sv : routing table port, table operations and reset walk
// ============================================================================
module route_table
  import hrs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_rst_n,

  // Lookup from ingress
  input  logic                  lookup_valid,
  input  logic [ENDPOINT_W-1:0] lookup_endpoint,
  input  logic                  hold_empty,
  output logic                  port_busy,
  output logic                  op_pending,
  output logic [ENTRY_W-1:0]    lookup_entry,

  // Table operations from the top
  input  logic                  ctl_tbl_valid,
  input  logic [1:0]            ctl_tbl_op,
  input  logic [ENDPOINT_W-1:0] ctl_tbl_endpoint,
  input  logic [4:0]            ctl_tbl_wdata,
  output logic                  sts_tbl_done,
  output logic [ENTRY_W-1:0]    sts_tbl_rdata,
  output logic                  sts_ready,

  // Routing table SRAM
  output logic                  table_enable,
  output logic                  table_write,
  output logic [7:0]            table_address,
  output logic [63:0]           table_write_data,
  input  logic [63:0]           table_read_data
);

  // ==========================================================================
  // Reset walk
  // ==========================================================================
  logic       walking;
  logic [7:0] walk_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking      <= 1'b1;
      walk_address <= '0;
      sts_ready    <= 1'b0;
    end else if (walking) begin
      walk_address <= walk_address + 8'd1;
      if (walk_address == 8'hff) begin
        walking   <= 1'b0;
        sts_ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  logic                  tbl_valid;
  logic [1:0]            tbl_op;
  logic [ENDPOINT_W-1:0] tbl_endpoint;
  logic [4:0]            tbl_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
    end else begin
      tbl_valid <= ctl_tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    tbl_op       <= ctl_tbl_op;
    tbl_endpoint <= ctl_tbl_endpoint;
    tbl_wdata    <= ctl_tbl_wdata;
  end

  // ==========================================================================
  // Operation register
  // ==========================================================================
  logic [1:0]            op_code;
  logic [ENDPOINT_W-1:0] op_endpoint;
  logic [4:0]            op_wdata;
  logic                  op_read;
  logic                  op_write;

  // The operation takes the port only once the holding buffer is empty
  assign op_read = op_pending & hold_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      op_write   <= 1'b0;
    end else begin
      op_pending <= (op_pending & ~op_read) | (tbl_valid & sts_ready);
      op_write   <= op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_valid) begin
      op_code     <= tbl_op;
      op_endpoint <= tbl_endpoint;
      op_wdata    <= tbl_wdata;
    end
  end

  assign port_busy = walking | op_read | op_write;

  // ==========================================================================
  // Read-modify-write of one entry
  // ==========================================================================
  logic [ENTRY_W-1:0] old_entry;
  logic [ENTRY_W-1:0] new_entry;
  logic [EPOCH_W-1:0] old_epoch;
  logic [63:0]        new_word;

  assign old_entry = table_read_data[ENTRY_W*op_endpoint[1:0] +: ENTRY_W];
  assign old_epoch = old_entry[ENTRY_EPOCH_HI:ENTRY_EPOCH_LO];

  always_comb begin
    new_entry = old_entry;
    case (op_code)
      TBL_ROUTE: begin
        new_entry[ENTRY_VALID]                   = op_wdata[4];
        new_entry[ENTRY_PORT_HI:ENTRY_PORT_LO]   = op_wdata[3:1];
        new_entry[ENTRY_ADMITTED]                = op_wdata[0];
      end
      TBL_CONTAIN: begin
        new_entry[ENTRY_EPOCH_HI:ENTRY_EPOCH_LO] = old_epoch + 4'd1;
        new_entry[ENTRY_ADMITTED]                = 1'b0;
      end
      TBL_ADMIT: begin
        new_entry[ENTRY_ADMITTED]                = 1'b1;
      end
      default: begin
        new_entry = old_entry;
      end
    endcase
    new_entry[ENTRY_ADMITTED-1:0] = '0;
  end

  // Entry slices at constant offsets, so that every reader of the RTL
  // sees a plain mux rather than a shift of the entry into the word.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      new_word[ENTRY_W*e +: ENTRY_W] = (op_endpoint[1:0] == 2'(e)) ? new_entry : table_read_data[ENTRY_W*e +: ENTRY_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_tbl_done  <= 1'b0;
      sts_tbl_rdata <= '0;
    end else begin
      sts_tbl_done  <= op_write;
      if (op_write) begin
        sts_tbl_rdata <= new_entry;
      end
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================
  logic op_stores;

  assign op_stores = op_write & (op_code != TBL_READ);

  always_comb begin
    table_enable     = walking | op_read | op_stores | lookup_valid;
    table_write      = walking | op_stores;
    table_write_data = walking ? 64'd0 : new_word;
    if (walking) begin
      table_address = walk_address;
    end else if (op_read | op_write) begin
      table_address = op_endpoint[ENDPOINT_W-1:2];
    end else begin
      table_address = lookup_endpoint[ENDPOINT_W-1:2];
    end
  end

  // ==========================================================================
  // Lookup entry select
  // ==========================================================================
  logic [1:0] lookup_select;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_select <= lookup_endpoint[1:0];
    end
  end

  assign lookup_entry = table_read_data[ENTRY_W*lookup_select +: ENTRY_W];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      lookup_off_busy_port: assert (!(lookup_valid) || (!port_busy));
      one_operation_at_a_time: assert (!tbl_valid || !(op_pending | op_write));
    end
  end

endmodule
