// ============================================================================
// mrt_popcount.sv : 64-bit population count
// ============================================================================

// Carry-save tree of 4:2 compressors, each built from two 3:2 counters, after
// "Design of Wallace Tree Multiplier by Sklansky Adder" (IJERA vol. 3 no. 1,
// 2013), section II, "Partial product reduction". One carry-propagate add
// remains at the root.

module mrt_popcount (
  input  logic [63:0] bits,
  output logic [6:0]  count
);

  // ---------------------------------------------------------------- leaves
  for (genvar level = 0; level < 6; level++) begin : tree
    logic [6:0] operand [64 >> level];
  end

  for (genvar position = 0; position < 64; position++) begin : leaf
    assign tree[0].operand[position] = {6'd0, bits[position]};
  end

  // ---------------------------------------------------------------- compressors
  for (genvar level = 0; level < 5; level++) begin : reduce
    for (genvar group = 0; group < (16 >> level); group++) begin : compressor
      logic [6:0] first_sum;
      logic [6:0] first_carry;
      logic [6:0] in_a;
      logic [6:0] in_b;
      logic [6:0] in_c;
      logic [6:0] in_d;

      assign in_a = tree[level].operand[4 * group];
      assign in_b = tree[level].operand[4 * group + 1];
      assign in_c = tree[level].operand[4 * group + 2];
      assign in_d = tree[level].operand[4 * group + 3];

      assign first_sum = in_a ^ in_b ^ in_c;
      assign first_carry = ((in_a & in_b) | (in_a & in_c) | (in_b & in_c)) << 1;

      assign tree[level + 1].operand[2 * group] = first_sum ^ first_carry ^ in_d;
      assign tree[level + 1].operand[2 * group + 1] = ((first_sum & first_carry) | (first_sum & in_d) | (first_carry & in_d)) << 1;
    end
  end

  // ---------------------------------------------------------------- final add
  assign count = tree[5].operand[0] + tree[5].operand[1];

endmodule
