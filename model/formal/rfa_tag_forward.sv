// ============================================================================
// rfa_tag_forward.sv : full tag writes never meet a lookup in compare
// ============================================================================

// Tag pipeline
module rfa_tag_forward
  import rfa_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           reset_walk,
  input  logic                           fetch_valid,
  input  logic                           compare_valid,
  input  logic [TAG_WIDTH-1:0]           compare_tag,
  input  logic [WAYS-1:0][TAG_WIDTH-1:0] held_tag,
  input  logic                           update_valid,
  input  logic                           update_full,
  input  logic [WAYS-1:0]                update_hits_compare,
  input  logic [WAYS-1:0]                current_valid,
  input  logic [WAYS-1:0]                current_pending,
  input  logic [WAYS-1:0]                hit_ways,
  input  logic [WAYS-1:0]                pending_ways
);

  logic            stepped = 1'b0;
  logic [WAYS-1:0] stuck_match;

  // The state is free at the start, and the first edge is a reset
  always_ff @(posedge core_clk) begin
    stepped <= 1'b1;
  end

  always_comb begin
    if (!stepped) begin
      assume (!core_rst_n);
    end
  end

  // Match with the forwarded tag comparison stuck at 0
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      stuck_match[way] = (update_hits_compare[way] & update_full) ? 1'b0 : held_tag[way] == compare_tag;
    end
  end

  // A full write comes from the reset walk or from an allocation. The walk
  // takes no request, and an allocation empties the compare stage behind it.
  always_comb begin
    if (stepped) begin
      walk_empty:   assert (!(reset_walk & (fetch_valid | compare_valid)));
      no_meet:      assert (!(compare_valid & update_valid & update_full));
      if (compare_valid) begin
        same_hit:     assert (hit_ways == (stuck_match & current_valid));
        same_pending: assert (pending_ways == (stuck_match & current_pending));
      end
    end
  end

endmodule

// Request register
module rfa_slice_in_forward (
  input  logic core_clk,
  input  logic reset_walk,
  input  logic req_ready,
  input  logic skid_valid,
  input  logic lookup_valid
);

  logic stepped = 1'b0;

  always_ff @(posedge core_clk) begin
    stepped <= 1'b1;
  end

  always_comb begin
    if (stepped) begin
      walk_closed: assert (!(reset_walk & (req_ready | skid_valid | lookup_valid)));
    end
  end

endmodule

bind rfa_tag      rfa_tag_forward      u_forward (.*);
bind rfa_slice_in rfa_slice_in_forward u_forward (.*);
