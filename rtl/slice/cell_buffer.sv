// ============================================================================
// cell_buffer.sv : data bank steering for cell writes and reads
// ============================================================================
module cell_buffer
  import hrs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        check_rst_n,

  // Write from ingress
  input  logic [NUM_BANKS-1:0]        bank_write,
  input  logic [NUM_BANKS*6-1:0]      bank_write_address,
  input  logic [DATA_W-1:0]           write_data,

  // Read from dequeue
  input  logic                        read_valid,
  input  logic [CELL_W-1:0]           read_cell,
  output logic [DATA_W-1:0]           read_data,

  // Data banks
  output logic [NUM_BANKS-1:0]        bank_enable,
  output logic [NUM_BANKS-1:0]        bank_we,
  output logic [NUM_BANKS*6-1:0]      bank_address,
  output logic [DATA_W-1:0]           bank_write_data,
  input  logic [NUM_BANKS*DATA_W-1:0] bank_read_data
);

  // ==========================================================================
  // Bank steering
  // ==========================================================================
  logic [NUM_BANKS-1:0] read_here;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_here[b]           = read_valid & (read_cell[CELL_W-1 -: 2] == 2'(b));
      bank_enable[b]         = read_here[b] | bank_write[b];
      bank_we[b]             = bank_write[b];
      bank_address[b*6 +: 6] = read_here[b] ? read_cell[5:0] : bank_write_address[b*6 +: 6];
    end
  end

  assign bank_write_data = write_data;

  // ==========================================================================
  // Read data select
  // ==========================================================================
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_cell[CELL_W-1 -: 2];
    end
  end

  assign read_data = bank_read_data[read_bank*DATA_W +: DATA_W];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      no_read_and_write_in_one_bank: assert (!(|(read_here & bank_write)));
    end
  end

endmodule
