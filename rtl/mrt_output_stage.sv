// ============================================================================
// mrt_output_stage.sv : output register with spare entry
// ============================================================================

module mrt_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_empty;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             load;

  assign in_ready = spare_empty;
  assign in_fire = in_valid & spare_empty;

  // out_ready reaches the load enable of the output register without a
  // register in between, so the port can take a new word every cycle.
  assign load = ~out_valid | out_ready;

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_empty <= 1'b1;
    end
    else begin
      if (load)
        out_valid <= ~spare_empty | in_fire;
      spare_empty <= load | (spare_empty & ~in_fire);
    end
  end

  // ---------------------------------------------------------------- payload
  always_ff @(posedge clk) begin
    if (in_fire)
      spare_data <= in_data;
    if (load)
      out_data <= spare_empty ? in_data : spare_data;
  end

endmodule
