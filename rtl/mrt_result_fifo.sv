// ============================================================================
// mrt_result_fifo.sv : result FIFO of one update pipeline
// ============================================================================

module mrt_result_fifo #(
  parameter int WIDTH = mrt_pkg::EVENT_BITS,
  parameter int DEPTH = mrt_pkg::RESULT_DEPTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] stored_head;
  logic             empty;
  logic             store;
  logic             drain;

  // ---------------------------------------------------------------- head
  assign empty = ~|filled;
  assign head_valid = ~empty | push_valid;
  assign head_data = empty ? push_data : stored_head;

  always_comb begin
    stored_head = '0;
    for (int k = 0; k < DEPTH; k++)
      stored_head = stored_head | (storage[k] & {WIDTH{read_select[k]}});
  end

  // An empty FIFO passes the result straight through when it is taken at once.
  assign store = push_valid & ~(empty & pop);
  assign drain = pop & ~empty;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end
    else begin
      if (store)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (drain)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      filled <= (filled & ~(read_select & {DEPTH{drain}})) | (write_select & {DEPTH{store}});
    end
  end

  // ---------------------------------------------------------------- storage
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (store & write_select[k])
        storage[k] <= push_data;
    end
  end

endmodule
