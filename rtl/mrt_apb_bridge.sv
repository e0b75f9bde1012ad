// ============================================================================
// mrt_apb_bridge.sv : APB slave, pclk side of the register handshake
// ============================================================================

module mrt_apb_bridge (
  input  logic        pclk,
  input  logic        reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    WAIT_ACK
  } bridge_state_t;

  bridge_state_t state;
  logic          acknowledge_synced;
  logic          core_ready_synced;
  logic          access;
  logic          pending;
  logic          start;
  logic          abort;
  logic          finish;

  // ---------------------------------------------------------------- synchronizers
  mrt_sync acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  mrt_sync core_ready_sync (
    .clk      (pclk),
    .data_in  (core_ready),
    .data_out (core_ready_synced)
  );

  // ---------------------------------------------------------------- access control
  // pready is high in the cycle after completion while the bus still shows
  // the finished access, so that cycle must not start another one.
  assign access = psel & penable & ~pready;
  assign pending = (state == IDLE & access) | (state == WAIT_CLEAR);
  assign start = pending & core_ready_synced & ~acknowledge_synced;
  assign abort = (pending | state == WAIT_ACK) & ~core_ready_synced;
  assign finish = (state == WAIT_ACK) & core_ready_synced & acknowledge_synced;

  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
    else begin
      pready <= abort | finish;
      pslverr <= abort | (finish & response_error);
      if (abort | finish) begin
        state <= IDLE;
        request <= 1'b0;
      end
      else if (start) begin
        state <= WAIT_ACK;
        request <= 1'b1;
      end
      else if (pending) begin
        state <= WAIT_CLEAR;
      end
    end
  end

  // ---------------------------------------------------------------- held words
  // The address, data and direction stay constant while the request is high,
  // so the core samples them without a synchronizer.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= paddr;
      request_write_data <= pwdata;
      request_write <= pwrite;
    end
  end

  // ---------------------------------------------------------------- read data
  always_ff @(posedge pclk) begin
    if (abort)
      prdata <= '0;
    else if (finish)
      prdata <= response_data;
  end

endmodule
