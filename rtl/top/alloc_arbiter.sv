// ============================================================================
// alloc_arbiter.sv : one-hot round-robin arbiter with a preferred subset
// ============================================================================
module alloc_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] preferred,
  input  logic [WIDTH-1:0] after_last,
  output logic [WIDTH-1:0] grant
);

  // Inclusive prefix OR in log2(WIDTH) levels
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  logic [WIDTH-1:0] set_pref_high;
  logic [WIDTH-1:0] set_pref;
  logic [WIDTH-1:0] set_any_high;
  logic [WIDTH-1:0] set_any;
  logic [WIDTH-1:0] reach_pref_high;
  logic [WIDTH-1:0] reach_pref;
  logic [WIDTH-1:0] reach_any_high;
  logic [WIDTH-1:0] reach_any;
  logic [WIDTH-1:0] pick_pref_high;
  logic [WIDTH-1:0] pick_pref;
  logic [WIDTH-1:0] pick_any_high;
  logic [WIDTH-1:0] pick_any;
  logic             found_pref_high;
  logic             found_pref;
  logic             found_any_high;

  // Four candidate sets, searched in parallel
  assign set_pref_high = request & preferred & after_last;
  assign set_pref      = request & preferred;
  assign set_any_high  = request & after_last;
  assign set_any       = request;

  assign reach_pref_high = prefix_or(set_pref_high);
  assign reach_pref      = prefix_or(set_pref);
  assign reach_any_high  = prefix_or(set_any_high);
  assign reach_any       = prefix_or(set_any);

  assign pick_pref_high = set_pref_high & ~(reach_pref_high << 1);
  assign pick_pref      = set_pref & ~(reach_pref << 1);
  assign pick_any_high  = set_any_high & ~(reach_any_high << 1);
  assign pick_any       = set_any & ~(reach_any << 1);

  assign found_pref_high = reach_pref_high[WIDTH-1];
  assign found_pref      = reach_pref[WIDTH-1];
  assign found_any_high  = reach_any_high[WIDTH-1];

  // First non-empty set wins
  assign grant = pick_pref_high
               | (pick_pref & {WIDTH{!found_pref_high}})
               | (pick_any_high & {WIDTH{!found_pref}})
               | (pick_any & {WIDTH{!found_pref && !found_any_high}});

endmodule
