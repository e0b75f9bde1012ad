// ============================================================================
// mrt_sync.sv : two-flop level synchronizer
// ============================================================================

module mrt_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // No reset, so the synchronizer follows its input during either reset.
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
