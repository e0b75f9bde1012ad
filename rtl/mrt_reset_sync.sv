// ============================================================================
// mrt_reset_sync.sv : reset synchronizer, synchronous active-high output
// ============================================================================

module mrt_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic asserted_meta;
  logic asserted;
  logic delayed;

  // ---------------------------------------------------------------- release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      asserted_meta <= 1'b1;
      asserted <= 1'b1;
    end
    else begin
      asserted_meta <= 1'b0;
      asserted <= asserted_meta;
    end
  end

  // ---------------------------------------------------------------- retime
  // Two plain flops follow, so that assertion also reaches the logic on a
  // clock edge and never in the middle of a cycle.
  always_ff @(posedge clk) begin
    delayed <= asserted;
    reset <= delayed;
  end

endmodule
