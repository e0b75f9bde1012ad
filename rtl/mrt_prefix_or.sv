// ============================================================================
// mrt_prefix_or.sv : Sklansky parallel-prefix OR from bit 0 upwards
// ============================================================================

// The structure follows the divide-and-conquer tree adder of "Design of
// Wallace Tree Multiplier by Sklansky Adder" (IJERA vol. 3 no. 1, 2013),
// section III, with OR in place of the carry operator.

module mrt_prefix_or #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS + 1];

  assign prefix[0] = in;

  for (genvar level = 0; level < LEVELS; level++) begin : scan_level
    for (genvar position = 0; position < WIDTH; position++) begin : scan_bit
      localparam int SPAN = 1 << level;
      localparam int LEFT = ((position >> (level + 1)) << (level + 1)) + SPAN - 1;

      // Each node is kept, because the mapper otherwise folds the tree into
      // a ripple chain to save area.
      if ((position & SPAN) != 0) begin : combine
        (* keep *)
        logic node;

        assign node = prefix[level][position] | prefix[level][LEFT];
        assign prefix[level + 1][position] = node;
      end
      else begin : pass
        assign prefix[level + 1][position] = prefix[level][position];
      end
    end
  end

  assign out = prefix[LEVELS];

endmodule
