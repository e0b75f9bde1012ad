// ============================================================================
// reset_xcheck_tb.sv : unknown control outputs around both resets
// ============================================================================

`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int CLK_LOW    = 471;
  localparam int CLK_HIGH   = 470;
  localparam int PCLK_HALF  = 5000;
  localparam int PCLK_START = 3217;
  localparam int HOLD       = 100000;
  localparam int SETTLE     = 1500000;
  localparam int SIGNALS    = 7;
  localparam int PHASES     = 7;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_PATH0  = 12'h400;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk            = 1'b0;
  logic          pclk           = 1'b0;
  logic          rst_n          = 1'b0;
  logic          presetn        = 1'b0;
  logic          psel           = 1'b0;
  logic          penable        = 1'b0;
  logic          pwrite         = 1'b0;
  logic [11:0]   paddr          = '0;
  logic [31:0]   pwdata         = '0;
  logic          rx_valid       = 1'b0;
  logic [95:0]   rx_desc        = '0;
  logic          tx_req_valid   = 1'b0;
  logic [47:0]   tx_req         = '0;

  logic          rx_ready;
  logic          fb_ready;
  logic          ack_valid;
  logic [111:0]  ack_event;
  logic          tx_req_ready;
  logic          tx_grant_valid;
  logic [63:0]   tx_grant;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic [7:0]    scan_out;

  mrt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_desc        (rx_desc),
    .fb_valid       (1'b0),
    .fb_ready       (fb_ready),
    .fb_data        (32'd0),
    .ack_valid      (ack_valid),
    .ack_ready      (1'b1),
    .ack_event      (ack_event),
    .tx_req_valid   (tx_req_valid),
    .tx_req_ready   (tx_req_ready),
    .tx_req         (tx_req),
    .tx_grant_valid (tx_grant_valid),
    .tx_grant_ready (1'b1),
    .tx_grant       (tx_grant),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    forever begin
      #CLK_LOW  clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    #PCLK_START;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // ==========================================================================
  // Output sampling
  // ==========================================================================

  string  phase_name  [PHASES]  = '{"both_held", "both_released", "rst_n_held",
                                    "rst_n_released", "presetn_held", "presetn_released",
                                    "traffic"};
  string  signal_name [SIGNALS] = '{"rx_ready", "fb_ready", "ack_valid", "tx_req_ready",
                                    "tx_grant_valid", "pready", "pslverr"};
  int     phase       = -1;
  int     data_errors = 0;
  int     ack_words   = 0;
  int     grant_words = 0;
  int     samples     [PHASES][SIGNALS];
  int     unknown     [PHASES][SIGNALS];
  longint first_time  [PHASES][SIGNALS];

  function automatic void sample(int signal, logic value);
    if (phase < 0)
      return;
    samples[phase][signal]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[phase][signal]++;
      if (first_time[phase][signal] < 0)
        first_time[phase][signal] = $time;
    end
  endfunction

  // Data words are checked only while their valid is high.
  always @(negedge clk) begin
    sample(0, rx_ready);
    sample(1, fb_ready);
    sample(2, ack_valid);
    sample(3, tx_req_ready);
    sample(4, tx_grant_valid);
    if (phase >= 0 && ack_valid === 1'b1) begin
      ack_words++;
      if ($isunknown(ack_event))
        data_errors++;
    end
    if (phase >= 0 && tx_grant_valid === 1'b1) begin
      grant_words++;
      if ($isunknown(tx_grant))
        data_errors++;
    end
  end

  always @(negedge pclk) begin
    sample(5, pready);
    sample(6, pslverr);
  end

  // ==========================================================================
  // Bus drivers
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waited++;
      if (waited > 100) begin
        $display("apb %s address %03h timeout", phase_name[phase], address);
        break;
      end
    end
    if (waited <= 100)
      $display("apb %s address %03h %s data %08h error %b", phase_name[phase], address,
               write ? "write" : "read", write ? data : prdata, pslverr);
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic wait_ready(input bit request);
    for (int waited = 0; waited < 1000; waited++) begin
      @(posedge clk);
      if ((request ? tx_req_ready : rx_ready) === 1'b1)
        return;
    end
    $display("%s timeout", request ? "tx_req_ready" : "rx_ready");
  endtask

  task automatic send_arrival(input logic [10:0] transfer);
    @(negedge clk);
    rx_desc        = '0;
    rx_desc[10:0]  = transfer;
    rx_desc[59]    = 1'b1;
    rx_valid       = 1'b1;
    wait_ready(0);
    @(negedge clk);
    rx_valid       = 1'b0;
  endtask

  task automatic send_request(input logic [47:0] request);
    @(negedge clk);
    tx_req       = request;
    tx_req_valid = 1'b1;
    wait_ready(1);
    @(negedge clk);
    tx_req_valid = 1'b0;
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // Assertions fall between clock edges, because both resets are
  // asynchronous at their pins. Sampling starts once the first assertion has
  // had the minimum length.
  initial begin
    for (int index = 0; index < PHASES; index++)
      for (int signal = 0; signal < SIGNALS; signal++) begin
        samples[index][signal]    = 0;
        unknown[index][signal]    = 0;
        first_time[index][signal] = -1;
      end

    #HOLD;
    phase = 0;
    #HOLD;
    report_data();
    rst_n   = 1'b1;
    presetn = 1'b1;
    phase   = 1;
    #SETTLE;
    apb_access(1'b0, ADDRESS_ID, '0);
    apb_access(1'b0, ADDRESS_STATUS, '0);

    #(HOLD + 137);
    rst_n = 1'b0;
    phase = 2;
    #HOLD;
    rst_n = 1'b1;
    phase = 3;
    #SETTLE;
    apb_access(1'b0, ADDRESS_ID, '0);
    apb_access(1'b0, ADDRESS_STATUS, '0);

    #(HOLD + 291);
    presetn = 1'b0;
    phase   = 4;
    #HOLD;
    presetn = 1'b1;
    phase   = 5;
    #SETTLE;
    apb_access(1'b0, ADDRESS_ID, '0);
    apb_access(1'b0, ADDRESS_STATUS, '0);
    #HOLD;

    // One arrival and one grant, so that each data word is seen valid
    phase = 6;
    apb_access(1'b1, ADDRESS_PATH0, 32'h0101_A5C3);
    send_arrival(11'd5);
    send_request(48'h1234_5678_9ABC);
    #HOLD;

    for (int index = 0; index < PHASES; index++)
      for (int signal = 0; signal < SIGNALS; signal++)
        $display("phase %s signal %s samples %0d unknown %0d first %0d", phase_name[index],
                 signal_name[signal], samples[index][signal], unknown[index][signal],
                 first_time[index][signal]);
    $display("data errors %0d ack words %0d grant words %0d", data_errors, ack_words, grant_words);
    report_data();
    $display("reset check done");
    $finish;
  end

  function automatic int count_unknown(logic [111:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 112; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
        count++;
    return count;
  endfunction

  function automatic void report_data();
    $display("unknown data bits at %0d ps: ack_event %0d prdata %0d tx_grant %0d scan_out %0d",
             $time, count_unknown(ack_event), count_unknown(prdata), count_unknown(tx_grant),
             count_unknown(scan_out));
  endfunction

endmodule
