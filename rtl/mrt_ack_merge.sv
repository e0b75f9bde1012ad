// ============================================================================
// mrt_ack_merge.sv : result FIFOs, ack arbiter and ack output
// ============================================================================

module mrt_ack_merge #(
  parameter int PIPES = 8
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic [PIPES-1:0]                            result_valid,
  input  logic [PIPES-1:0][mrt_pkg::EVENT_BITS-1:0]   result_event,
  output logic [PIPES-1:0]                            result_release,
  output logic                                        ack_valid,
  input  logic                                        ack_ready,
  output logic [mrt_pkg::EVENT_BITS-1:0]              ack_event
);

  localparam int WIDTH = mrt_pkg::EVENT_BITS;
  localparam logic [PIPES-1:0] ONE = PIPES'(1);

  logic [PIPES-1:0]            head_valid;
  logic [WIDTH-1:0]            head_data [PIPES];
  logic [PIPES-1:0]            request;
  logic [PIPES-1:0]            masked;
  logic [PIPES-1:0]            grant;
  logic [PIPES-1:0]            above_grant;
  logic [PIPES-1:0]            priority_mask;
  logic                        stage_ready;
  logic                        picked_valid;
  logic [WIDTH-1:0]            picked_event;

  // ---------------------------------------------------------------- result FIFOs
  for (genvar p = 0; p < PIPES; p++) begin : pipe
    mrt_result_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (mrt_pkg::RESULT_DEPTH)
    ) result_fifo (
      .clk        (clk),
      .reset      (reset),
      .push_valid (result_valid[p]),
      .push_data  (result_event[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .pop        (grant[p])
    );
  end

  // ---------------------------------------------------------------- round robin
  // The arbiter picks only while the spare entry of the output stage is
  // empty, so it never depends on ack_ready of the same cycle.
  assign request = head_valid & {PIPES{stage_ready}};
  assign masked = request & priority_mask;
  assign grant = (|masked) ? (masked & -masked) : (request & -request);
  assign above_grant = ~(grant | (grant - ONE));

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
      result_release <= '0;
    end
    else begin
      if (grant[PIPES-1])
        priority_mask <= '1;
      else if (|grant)
        priority_mask <= above_grant;
      result_release <= grant;
    end
  end

  // ---------------------------------------------------------------- event select
  assign picked_valid = |grant;

  always_comb begin
    picked_event = '0;
    for (int p = 0; p < PIPES; p++)
      picked_event = picked_event | (head_data[p] & {WIDTH{grant[p]}});
  end

  // ---------------------------------------------------------------- ack output
  mrt_output_stage #(
    .WIDTH (WIDTH)
  ) ack_stage (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (picked_valid),
    .in_ready  (stage_ready),
    .in_data   (picked_event),
    .out_valid (ack_valid),
    .out_ready (ack_ready),
    .out_data  (ack_event)
  );

endmodule
