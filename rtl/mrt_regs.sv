// ============================================================================
// mrt_regs.sv : control, status and counter registers
// ============================================================================

module mrt_regs (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      request,
  input  logic [9:0]                request_address,
  input  logic [31:0]               request_write_data,
  input  logic                      request_write,
  output logic                      acknowledge,
  output logic [31:0]               response_data,
  output logic                      response_error,
  output logic                      core_ready,
  input  logic                      init_done,
  input  logic                      no_path,
  input  logic [3:0]                overflow_used,
  output logic                      rx_enable,
  output logic                      tx_enable,
  output logic [7:0]                weight_minimum,
  output logic [7:0]                weight_maximum,
  input  logic                      arrival_taken,
  input  logic [15:0]               arrival_length,
  input  logic                      ack_taken,
  input  logic                      ack_duplicate,
  input  logic                      ack_nack,
  input  logic                      ack_out_of_range,
  input  logic                      ack_stale,
  input  logic                      ack_complete,
  input  logic                      ack_merge,
  input  logic                      grant_taken,
  input  logic                      feedback_taken,
  input  logic [3:0]                overflow_allocated,
  input  logic [mrt_pkg::BANKS-1:0] bank_stall,
  output logic                      path_write,
  output logic                      path_read,
  output logic [5:0]                path_index,
  output logic [24:0]               path_write_data,
  input  logic [24:0]               path_read_data
);

  import mrt_pkg::*;

  // ---------------------------------------------------------------- register map
  localparam int REGISTERS     = 24;
  localparam int COUNTERS      = 20;
  localparam int FIRST_COUNTER = 4;

  localparam int INDEX_ID            = 0;
  localparam int INDEX_CONTROL       = 1;
  localparam int INDEX_STATUS        = 2;
  localparam int INDEX_WEIGHT_LIMITS = 3;

  localparam int COUNT_ARRIVALS     = 0;
  localparam int COUNT_ACKS         = 1;
  localparam int COUNT_DUPLICATES   = 2;
  localparam int COUNT_NACKS        = 3;
  localparam int COUNT_OUT_OF_RANGE = 4;
  localparam int COUNT_STALE        = 5;
  localparam int COUNT_COMPLETIONS  = 6;
  localparam int COUNT_OVERFLOW     = 7;
  localparam int COUNT_MERGES       = 8;
  localparam int COUNT_GRANTS       = 9;
  localparam int COUNT_FEEDBACK     = 10;
  localparam int COUNT_RX_BYTES     = 11;
  localparam int COUNT_STALL_BANK0  = 12;

  localparam logic [3:0] PATH_PAGE = ADDR_PATH0[11:8];

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    RESPOND,
    HOLD
  } access_state_t;

  access_state_t        state;
  logic                 request_synced;
  logic                 request_last;
  logic                 request_rise;
  logic [9:0]           access_address;
  logic [31:0]          access_write_data;
  logic                 access_write;
  logic [REGISTERS-1:0] register_select;
  logic                 path_select;
  logic                 execute;
  logic [REGISTERS-1:0] register_write;
  logic [31:0]          register_value [REGISTERS];
  logic [REGISTERS-1:0] register_carry;
  logic [31:0]          register_read;
  logic                 register_read_carry;
  logic [31:0]          register_read_data;
  logic                 register_data_carry;

  logic                 arrival_event;
  logic [15:0]          arrival_bytes;
  logic                 ack_event;
  logic                 duplicate_event;
  logic                 nack_event;
  logic                 out_of_range_event;
  logic                 stale_event;
  logic                 complete_event;
  logic                 merge_event;
  logic                 grant_event;
  logic                 feedback_event;
  logic [3:0]           allocated_event;
  logic [BANKS-1:0]     stall_event;
  logic [15:0]          counter_step [COUNTERS];
  logic [15:0]          counter_low [COUNTERS];
  logic [15:0]          counter_high [COUNTERS];
  logic [COUNTERS-1:0]  counter_carry;

  // ---------------------------------------------------------------- request detect
  mrt_sync request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // request_last resets to 1, so a request still high when the core leaves
  // reset is not taken for a new one.
  assign request_rise = request_synced & ~request_last;

  // ---------------------------------------------------------------- access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      request_last <= 1'b1;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end
    else begin
      request_last <= request_synced;
      core_ready <= init_done;
      case (state)
        IDLE: begin
          if (request_rise & init_done)
            state <= DECODE;
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          state <= RESPOND;
        end
        RESPOND: begin
          state <= HOLD;
          acknowledge <= 1'b1;
        end
        default: begin
          if (~request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The bridge holds these words while its request is high.
  always_ff @(posedge clk) begin
    if (state == IDLE & request_rise) begin
      access_address <= request_address;
      access_write_data <= request_write_data;
      access_write <= request_write;
    end
  end

  // ---------------------------------------------------------------- decode
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      for (int i = 0; i < REGISTERS; i++)
        register_select[i] <= access_address == 10'(i);
      path_select <= access_address[9:6] == PATH_PAGE;
    end
  end

  assign execute = state == EXECUTE;
  assign register_write = register_select & {REGISTERS{execute & access_write}};

  // ---------------------------------------------------------------- path table port
  // path_write is raised in DECODE, a cycle ahead of the table write. The
  // sprayer registers it beside the path table and writes in EXECUTE, so the
  // write lands at the same edge as every other register write.
  assign path_write = (state == DECODE) & (access_address[9:6] == PATH_PAGE) & access_write;

  always_ff @(posedge clk) begin
    if (reset)
      path_read <= 1'b0;
    else
      path_read <= (state == DECODE) & (access_address[9:6] == PATH_PAGE) & ~access_write;
  end

  assign path_index = access_address[5:0];
  assign path_write_data = access_write_data[24:0];

  // ---------------------------------------------------------------- read data
  always_comb begin
    register_value[INDEX_ID] = BLOCK_ID;
    register_value[INDEX_CONTROL] = {30'd0, tx_enable, rx_enable};
    register_value[INDEX_STATUS] = {24'd0, overflow_used, 2'd0, no_path, init_done};
    register_value[INDEX_WEIGHT_LIMITS] = {16'd0, weight_maximum, weight_minimum};
    register_carry = '0;
    for (int j = 0; j < COUNTERS; j++) begin
      register_value[FIRST_COUNTER + j] = {counter_high[j], counter_low[j]};
      register_carry[FIRST_COUNTER + j] = counter_carry[j];
    end
  end

  always_comb begin
    register_read = '0;
    for (int i = 0; i < REGISTERS; i++)
      register_read = register_read | (register_value[i] & {32{register_select[i]}});
  end

  assign register_read_carry = |(register_carry & register_select);

  always_ff @(posedge clk) begin
    if (execute) begin
      register_read_data <= register_read;
      register_data_carry <= register_read_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      if (access_write)
        response_data <= '0;
      else if (path_select)
        response_data <= {7'd0, path_read_data};
      else
        response_data <= {register_read_data[31:16] + {15'd0, register_data_carry}, register_read_data[15:0]};
      response_error <= ~(|register_select | path_select);
    end
  end

  // ---------------------------------------------------------------- control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_enable <= 1'b1;
      tx_enable <= 1'b1;
      weight_minimum <= 8'd1;
      weight_maximum <= 8'd255;
    end
    else begin
      if (register_write[INDEX_CONTROL]) begin
        rx_enable <= access_write_data[0];
        tx_enable <= access_write_data[1];
      end
      if (register_write[INDEX_WEIGHT_LIMITS]) begin
        weight_minimum <= (|access_write_data[7:0]) ? access_write_data[7:0] : 8'd1;
        weight_maximum <= access_write_data[15:8];
      end
    end
  end

  // ---------------------------------------------------------------- counter events
  // Events are registered first, so port handshakes reach no adder in the
  // cycle in which they occur.
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_event <= 1'b0;
      ack_event <= 1'b0;
      duplicate_event <= 1'b0;
      nack_event <= 1'b0;
      out_of_range_event <= 1'b0;
      stale_event <= 1'b0;
      complete_event <= 1'b0;
      merge_event <= 1'b0;
      grant_event <= 1'b0;
      feedback_event <= 1'b0;
      allocated_event <= '0;
      stall_event <= '0;
    end
    else begin
      arrival_event <= arrival_taken;
      ack_event <= ack_taken;
      duplicate_event <= ack_taken & ack_duplicate;
      nack_event <= ack_taken & ack_nack;
      out_of_range_event <= ack_taken & ack_out_of_range;
      stale_event <= ack_taken & ack_stale;
      complete_event <= ack_taken & ack_complete;
      merge_event <= ack_taken & ack_merge;
      grant_event <= grant_taken;
      feedback_event <= feedback_taken;
      allocated_event <= overflow_allocated;
      stall_event <= bank_stall;
    end
  end

  // The byte count is taken with its own select, so synthesis does not merge
  // it with the skid entry of the rx input stage at the west edge.
  always_ff @(posedge clk) begin
    arrival_bytes <= arrival_taken ? arrival_length : 16'd0;
  end

  always_comb begin
    counter_step[COUNT_ARRIVALS] = {15'd0, arrival_event};
    counter_step[COUNT_ACKS] = {15'd0, ack_event};
    counter_step[COUNT_DUPLICATES] = {15'd0, duplicate_event};
    counter_step[COUNT_NACKS] = {15'd0, nack_event};
    counter_step[COUNT_OUT_OF_RANGE] = {15'd0, out_of_range_event};
    counter_step[COUNT_STALE] = {15'd0, stale_event};
    counter_step[COUNT_COMPLETIONS] = {15'd0, complete_event};
    counter_step[COUNT_OVERFLOW] = {12'd0, allocated_event};
    counter_step[COUNT_MERGES] = {15'd0, merge_event};
    counter_step[COUNT_GRANTS] = {15'd0, grant_event};
    counter_step[COUNT_FEEDBACK] = {15'd0, feedback_event};
    counter_step[COUNT_RX_BYTES] = arrival_bytes;
    for (int b = 0; b < BANKS; b++)
      counter_step[COUNT_STALL_BANK0 + b] = {15'd0, stall_event[b]};
  end

  // ---------------------------------------------------------------- counters
  // The carry out of the lower half is registered and added to the upper
  // half in the next cycle, which keeps both adders 16 bits long. A read adds
  // a carry still in flight, so the value seen over APB is exact. An APB
  // write in the same cycle as an increment stores the written value.
  always_ff @(posedge clk) begin
    for (int j = 0; j < COUNTERS; j++) begin
      if (reset) begin
        counter_low[j] <= '0;
        counter_high[j] <= '0;
        counter_carry[j] <= 1'b0;
      end
      else if (register_write[FIRST_COUNTER + j]) begin
        counter_low[j] <= access_write_data[15:0];
        counter_high[j] <= access_write_data[31:16];
        counter_carry[j] <= 1'b0;
      end
      else begin
        {counter_carry[j], counter_low[j]} <= {1'b0, counter_low[j]} + {1'b0, counter_step[j]};
        counter_high[j] <= counter_high[j] + {15'd0, counter_carry[j]};
      end
    end
  end

endmodule
