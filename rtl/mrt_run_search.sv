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
  output logic [63:0] consumed,
  output logic [63:0] next_mask,
  output logic [63:0] next_onehot,
  output logic [5:0]  next_index,
  output logic        crossed
);

  logic [63:0] prefix_upper [7];
  logic [63:0] prefix_whole [7];
  logic        found_upper;
  logic        found_whole;

  // ---------------------------------------------------------------- zero scans
  assign prefix_upper[0] = ~window & base_mask;
  assign prefix_whole[0] = ~window;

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

  // ---------------------------------------------------------------- new base
  // A full window moves the base by 64, so the base position is kept.
  always_comb begin
    if (found_upper) begin
      next_mask = prefix_upper[6];
      consumed = base_mask & ~prefix_upper[6];
    end
    else if (found_whole) begin
      next_mask = prefix_whole[6];
      consumed = base_mask | ~prefix_whole[6];
    end
    else begin
      next_mask = base_mask;
      consumed = '1;
    end
  end

  assign crossed = ~found_upper;
  assign next_onehot = next_mask & ~{next_mask[62:0], 1'b0};

  // ---------------------------------------------------------------- index
  always_comb begin
    next_index = '0;
    for (int position = 0; position < 64; position++) begin
      if (next_onehot[position]) begin
        next_index = next_index | 6'(position);
      end
    end
  end

endmodule
