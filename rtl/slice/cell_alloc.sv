// ============================================================================
// cell_alloc.sv : free cell map and bank choice off the read bank
// ============================================================================
module cell_alloc
  import hrs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      check_rst_n,

  // Write cycle
  input  logic                      write_valid,
  input  logic                      read_valid,
  input  logic [1:0]                read_bank,
  output logic [CELL_W-1:0]         write_cell,
  output logic [NUM_BANKS-1:0]      bank_write,
  output logic [NUM_BANKS*6-1:0]    bank_write_address,

  // Cell freed at dequeue
  input  logic                      free_valid,
  input  logic [CELL_W-1:0]         free_cell,

  // Credit limit and free map
  output logic [CELL_W:0]           free_outside,
  output logic [NUM_CELLS-1:0]      free_map
);

  localparam int COUNT_W = $clog2(BANK_DEPTH + 1);

  logic [NUM_BANKS-1:0][COUNT_W-1:0] free_count;
  logic [NUM_BANKS-1:0][COUNT_W-1:0] count_next;

  // ==========================================================================
  // Lowest free cell of each bank
  // ==========================================================================
  function automatic logic [5:0] lowest_set (input logic [BANK_DEPTH-1:0] bits);
    logic [5:0] index;
    index = '0;
    for (int i = BANK_DEPTH - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_write_address[b*6 +: 6] = lowest_set(free_map[b*BANK_DEPTH +: BANK_DEPTH]);
    end
  end

  // ==========================================================================
  // Bank order by free count, ties to the lower index
  // ==========================================================================
  logic [NUM_BANKS-1:0] beats [NUM_BANKS];
  logic [NUM_BANKS-1:0] first_bank;
  logic [NUM_BANKS-1:0] second_bank;

  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int j = 0; j < NUM_BANKS; j++) begin
        if (i < j) begin
          beats[i][j] = (free_count[i] >= free_count[j]);
        end else if (i > j) begin
          beats[i][j] = (free_count[i] > free_count[j]);
        end else begin
          beats[i][j] = 1'b0;
        end
      end
    end
  end

  // Rank 0 is the bank with the most free cells, rank 1 the next
  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      logic [2:0] losses;
      losses = '0;
      for (int j = 0; j < NUM_BANKS; j++) begin
        losses = losses + 3'(beats[j][i]);
      end
      first_bank[i]  = (losses == 3'd0);
      second_bank[i] = (losses == 3'd1);
    end
  end

  // ==========================================================================
  // Write cell choice
  // ==========================================================================
  logic [CELL_W-1:0]    first_cell;
  logic [CELL_W-1:0]    second_cell;
  logic                 read_hits_first;
  logic [NUM_BANKS-1:0] read_onehot;

  always_comb begin
    first_cell  = '0;
    second_cell = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (first_bank[b]) begin
        first_cell = {2'(b), bank_write_address[b*6 +: 6]};
      end
      if (second_bank[b]) begin
        second_cell = {2'(b), bank_write_address[b*6 +: 6]};
      end
    end
  end

  // Late: read bank comes from the pointer chase
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_onehot[b] = read_valid & (read_bank == 2'(b));
    end
  end

  assign read_hits_first = |(read_onehot & first_bank);
  assign write_cell      = read_hits_first ? second_cell : first_cell;
  assign bank_write      = {NUM_BANKS{write_valid}} & (read_hits_first ? second_bank : first_bank);

  // ==========================================================================
  // Free map and counts
  // ==========================================================================
  logic [NUM_CELLS-1:0] take_onehot;
  logic [NUM_CELLS-1:0] give_onehot;

  always_comb begin
    for (int c = 0; c < NUM_CELLS; c++) begin
      take_onehot[c] = write_valid & (write_cell == CELL_W'(c));
      give_onehot[c] = free_valid & (free_cell == CELL_W'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~take_onehot) | give_onehot;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      count_next[b] = free_count[b]
                    + COUNT_W'(free_valid & (free_cell[CELL_W-1 -: 2] == 2'(b)))
                    - COUNT_W'(bank_write[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= {NUM_BANKS{COUNT_W'(BANK_DEPTH)}};
    end else begin
      free_count <= count_next;
    end
  end

  // ==========================================================================
  // Free cells outside the bank with the most
  // ==========================================================================
  logic [CELL_W:0] free_total;
  logic [CELL_W:0] free_most;

  always_comb begin
    free_total = '0;
    free_most  = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      free_total = free_total + (CELL_W+1)'(free_count[b]);
      if (first_bank[b]) begin
        free_most = (CELL_W+1)'(free_count[b]);
      end
    end
  end

  assign free_outside = free_total - free_most;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  function automatic logic [COUNT_W-1:0] ones (input logic [BANK_DEPTH-1:0] bits);
    logic [COUNT_W-1:0] sum;
    sum = '0;
    for (int i = 0; i < BANK_DEPTH; i++) begin
      sum = sum + COUNT_W'(bits[i]);
    end
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n && check_rst_n) begin
      write_to_free_cell: assert (!(write_valid) || (free_map[write_cell]));
      free_of_used_cell: assert (!(free_valid) || (!free_map[free_cell]));
      write_off_read_bank: assert (!(|(bank_write & read_onehot)));
      count_matches_map_0: assert (free_count[0] == ones(free_map[0 +: BANK_DEPTH]));
      count_matches_map_1: assert (free_count[1] == ones(free_map[BANK_DEPTH +: BANK_DEPTH]));
      count_matches_map_2: assert (free_count[2] == ones(free_map[2*BANK_DEPTH +: BANK_DEPTH]));
      count_matches_map_3: assert (free_count[3] == ones(free_map[3*BANK_DEPTH +: BANK_DEPTH]));
    end
  end

endmodule
