// ============================================================================
// mrt_input_stage.sv : input register with skid entry
// ============================================================================

module mrt_input_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             skid_valid_next;

  assign in_fire = in_valid & in_ready;
  assign main_free = ~main_valid | out_ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // in_ready is high only while the skid entry is empty, so a word that
  // arrives finds room either in the main register or in the skid entry.
  assign skid_valid_next = ~main_free & (skid_valid | in_fire);

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      if (main_free)
        main_valid <= skid_valid | in_fire;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next & ~hold;
    end
  end

  // ---------------------------------------------------------------- payload
  always_ff @(posedge clk) begin
    if (main_free & skid_valid)
      main_data <= skid_data;
    else if (main_free & in_fire)
      main_data <= in_data;
    if (in_fire)
      skid_data <= in_data;
  end

endmodule
