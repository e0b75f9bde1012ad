// ============================================================================
// mrt.sv : fragment sprayer and reorder tracker, top level
// ============================================================================

module mrt #(
  parameter int UPDATE_PIPES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rx_valid,
  output logic                                rx_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [mrt_pkg::DESC_BITS-1:0]       rx_desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                fb_valid,
  output logic                                fb_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [mrt_pkg::FEEDBACK_BITS-1:0]   fb_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                ack_valid,
  input  logic                                ack_ready,
  output logic [mrt_pkg::EVENT_BITS-1:0]      ack_event,
  input  logic                                tx_req_valid,
  output logic                                tx_req_ready,
  input  logic [mrt_pkg::REQUEST_BITS-1:0]    tx_req,
  output logic                                tx_grant_valid,
  input  logic                                tx_grant_ready,
  output logic [mrt_pkg::GRANT_BITS-1:0]      tx_grant,
  input  logic                                pclk,
  input  logic                                presetn,
  input  logic                                psel,
  input  logic                                penable,
  input  logic                                pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                         paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                         pwdata,
  output logic [31:0]                         prdata,
  output logic                                pready,
  output logic                                pslverr,
  input  logic                                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                          scan_out
);

  import mrt_pkg::*;

  // Descriptor bits 95:63 and feedback bits 31:9 are reserved, and paddr
  // bits 1:0 select a byte within a word. None of them is registered. The
  // scan ports are connected when the chains are stitched.

  localparam int ARRIVAL_BITS = DESC_GENERATION + 1;

  logic                                   core_reset;
  logic                                   apb_reset;

  logic                                   arrival_valid;
  logic                                   arrival_ready;
  logic [ARRIVAL_BITS-1:0]                arrival_data;
  logic                                   rx_hold;
  logic [UPDATE_PIPES-1:0]                result_valid;
  logic [UPDATE_PIPES-1:0][EVENT_BITS-1:0] result_event;
  logic [UPDATE_PIPES-1:0]                result_release;
  logic                                   init_done;
  logic [3:0]                             overflow_used;
  logic [3:0]                             overflow_allocated;
  logic [BANKS-1:0]                       bank_stall;

  logic                                   request;
  logic [9:0]                             request_address;
  logic [31:0]                            request_write_data;
  logic                                   request_write;
  logic                                   acknowledge;
  logic [31:0]                            response_data;
  logic                                   response_error;
  logic                                   core_ready;

  logic                                   rx_enable;
  logic                                   tx_enable;
  logic [7:0]                             weight_minimum;
  logic [7:0]                             weight_maximum;
  logic                                   no_path;
  logic                                   path_write;
  logic                                   path_read;
  logic [5:0]                             path_index;
  logic [24:0]                            path_write_data;
  logic [24:0]                            path_read_data;

  logic                                   arrival_taken;
  logic                                   ack_taken;
  logic                                   grant_taken;
  logic                                   feedback_taken;

  // ---------------------------------------------------------------- resets
  mrt_reset_sync core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  mrt_reset_sync apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  // ---------------------------------------------------------------- rx input
  assign rx_hold = ~init_done | ~rx_enable;

  mrt_input_stage #(
    .WIDTH (ARRIVAL_BITS)
  ) rx_stage (
    .clk       (clk),
    .reset     (core_reset),
    .hold      (rx_hold),
    .in_valid  (rx_valid),
    .in_ready  (rx_ready),
    .in_data   (rx_desc[ARRIVAL_BITS-1:0]),
    .out_valid (arrival_valid),
    .out_ready (arrival_ready),
    .out_data  (arrival_data)
  );

  // ---------------------------------------------------------------- tracker
  mrt_tracker #(
    .UPDATE_PIPES (UPDATE_PIPES)
  ) tracker (
    .clk                (clk),
    .reset              (core_reset),
    .arrival_valid      (arrival_valid),
    .arrival_ready      (arrival_ready),
    .arrival_desc       ({{(DESC_BITS - ARRIVAL_BITS){1'b0}}, arrival_data}),
    .result_valid       (result_valid),
    .result_event       (result_event),
    .result_release     (result_release),
    .init_done          (init_done),
    .overflow_used      (overflow_used),
    .overflow_allocated (overflow_allocated),
    .bank_stall         (bank_stall)
  );

  // ---------------------------------------------------------------- ack output
  mrt_ack_merge #(
    .PIPES (UPDATE_PIPES)
  ) ack_merge (
    .clk            (clk),
    .reset          (core_reset),
    .result_valid   (result_valid),
    .result_event   (result_event),
    .result_release (result_release),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_event      (ack_event)
  );

  // ---------------------------------------------------------------- sprayer
  mrt_sprayer sprayer (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .tx_enable       (tx_enable),
    .weight_minimum  (weight_minimum),
    .weight_maximum  (weight_maximum),
    .tx_req_valid    (tx_req_valid),
    .tx_req_ready    (tx_req_ready),
    .tx_req          (tx_req),
    .tx_grant_valid  (tx_grant_valid),
    .tx_grant_ready  (tx_grant_ready),
    .tx_grant        (tx_grant),
    .fb_valid        (fb_valid),
    .fb_ready        (fb_ready),
    .fb_data         (fb_data[8:0]),
    .path_write      (path_write),
    .path_read       (path_read),
    .path_index      (path_index),
    .path_write_data (path_write_data),
    .path_read_data  (path_read_data),
    .no_path         (no_path)
  );

  // ---------------------------------------------------------------- APB
  mrt_apb_bridge apb_bridge (
    .pclk               (pclk),
    .reset              (apb_reset),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr[11:2]),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_ready         (core_ready)
  );

  // ---------------------------------------------------------------- registers
  assign arrival_taken = rx_valid & rx_ready;
  assign ack_taken = ack_valid & ack_ready;
  assign grant_taken = tx_grant_valid & tx_grant_ready;
  assign feedback_taken = fb_valid & fb_ready;

  mrt_regs regs (
    .clk                (clk),
    .reset              (core_reset),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_ready         (core_ready),
    .init_done          (init_done),
    .no_path            (no_path),
    .overflow_used      (overflow_used),
    .rx_enable          (rx_enable),
    .tx_enable          (tx_enable),
    .weight_minimum     (weight_minimum),
    .weight_maximum     (weight_maximum),
    .arrival_taken      (arrival_taken),
    .arrival_length     (rx_desc[DESC_LENGTH_LSB +: 16]),
    .ack_taken          (ack_taken),
    .ack_duplicate      (ack_event[EVENT_DUPLICATE]),
    .ack_nack           (ack_event[EVENT_NACK]),
    .ack_out_of_range   (ack_event[EVENT_OUT_OF_RANGE]),
    .ack_stale          (ack_event[EVENT_STALE]),
    .ack_complete       (ack_event[EVENT_COMPLETE]),
    .ack_merge          (ack_event[EVENT_MERGE]),
    .grant_taken        (grant_taken),
    .feedback_taken     (feedback_taken),
    .overflow_allocated (overflow_allocated),
    .bank_stall         (bank_stall),
    .path_write         (path_write),
    .path_read          (path_read),
    .path_index         (path_index),
    .path_write_data    (path_write_data),
    .path_read_data     (path_read_data)
  );

  // ---------------------------------------------------------------- scan
  assign scan_out = '0;

endmodule
