// ============================================================================
// mrt_run_search.sv : first zero at or after the window base
// ============================================================================

// The zero scan is a Sklansky parallel-prefix OR, after "Design of Wallace
// Tree Multiplier by Sklansky Adder" (IJERA vol. 3 no. 1, 2013), section III,
// "Tree adders for carry propagation". Two scans run side by side, one over
// the positions at or above the base and one over the whole window, so the
// circular search needs no rotator.

module mrt_run_search (
  input  logic [63:0] window,
  input  logic [63:0] base_mask,
  input  logic [5:0]  base_index,
  output logic [63:0] consumed,
  output logic [63:0] next_mask,
  output logic [5:0]  next_index,
  output logic        crossed
);

  logic [63:0]      zero_upper;
  logic [63:0]      zero_whole;
  logic [63:0]      prefix_upper [7];
  logic [63:0]      prefix_whole [7];
  logic [63:0]      group_upper [7];
  logic [63:0]      group_whole [7];
  logic [63:0][5:0] offset_upper [7];
  logic [63:0][5:0] offset_whole [7];
  logic             found_upper;
  logic             found_whole;

  // ---------------------------------------------------------------- zero scans
  assign zero_upper = ~window & base_mask;
  assign zero_whole = ~window;

  assign prefix_upper[0] = zero_upper;
  assign prefix_whole[0] = zero_whole;

  for (genvar level = 0; level < 6; level++) begin : scan_level
    for (genvar position = 0; position < 64; position++) begin : scan_bit
      localparam int SPAN = 1 << level;
      localparam int LEFT = ((position >> (level + 1)) << (level + 1)) + SPAN - 1;

      if ((position & SPAN) != 0) begin : combine
        assign prefix_upper[level + 1][position] = prefix_upper[level][position] | prefix_upper[level][LEFT];
        assign prefix_whole[level + 1][position] = prefix_whole[level][position] | prefix_whole[level][LEFT];
      end
      else begin : pass
        assign prefix_upper[level + 1][position] = prefix_upper[level][position];
        assign prefix_whole[level + 1][position] = prefix_whole[level][position];
      end
    end
  end

  assign found_upper = prefix_upper[6][63];
  assign found_whole = prefix_whole[6][63];

  // ---------------------------------------------------------------- index trees
  // Each node holds whether its group has a zero and the offset of the
  // lowest one, so the index comes out of a tree of muxes of the same depth
  // as the scan, without a one-hot encoder behind it.
  assign group_upper[0] = zero_upper;
  assign group_whole[0] = zero_whole;
  assign offset_upper[0] = '0;
  assign offset_whole[0] = '0;

  for (genvar level = 1; level < 7; level++) begin : index_level
    for (genvar group = 0; group < 64; group++) begin : index_group
      localparam int LOW = 2 * group;
      localparam int HIGH = 2 * group + 1;

      if (group < (64 >> level)) begin : node
        assign group_upper[level][group] = group_upper[level - 1][LOW] | group_upper[level - 1][HIGH];
        assign group_whole[level][group] = group_whole[level - 1][LOW] | group_whole[level - 1][HIGH];
        assign offset_upper[level][group] = group_upper[level - 1][LOW] ? offset_upper[level - 1][LOW] : (offset_upper[level - 1][HIGH] | 6'(1 << (level - 1)));
        assign offset_whole[level][group] = group_whole[level - 1][LOW] ? offset_whole[level - 1][LOW] : (offset_whole[level - 1][HIGH] | 6'(1 << (level - 1)));
      end
      else begin : unused
        assign group_upper[level][group] = 1'b0;
        assign group_whole[level][group] = 1'b0;
        assign offset_upper[level][group] = '0;
        assign offset_whole[level][group] = '0;
      end
    end
  end

  // ---------------------------------------------------------------- new base
  // A full window moves the base by 64, so the base position is kept.
  always_comb begin
    if (found_upper) begin
      next_mask = prefix_upper[6];
      next_index = offset_upper[6][0];
      consumed = base_mask & ~prefix_upper[6];
    end
    else if (found_whole) begin
      next_mask = prefix_whole[6];
      next_index = offset_whole[6][0];
      consumed = base_mask | ~prefix_whole[6];
    end
    else begin
      next_mask = base_mask;
      next_index = base_index;
      consumed = '1;
    end
  end

  assign crossed = ~found_upper;

endmodule
