// ============================================================================
// scan_shift_tb.sv : scan shift of every chain through the netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int PCLK_CHAIN  = 7;
  localparam int MAX_CYCLES  = 16384;
  localparam int CLK_HALF    = 5000;
  localparam int PCLK_HALF   = 5000;
  localparam int PCLK_OFFSET = 2500;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // The resets stay released. No scan flop has a reset, and the reset
  // synchronizers are off the chains.
  logic          clk            = 1'b1;
  logic          pclk           = 1'b1;
  logic          rst_n          = 1'b1;
  logic          presetn        = 1'b1;
  logic          scan_en        = 1'b1;
  logic [7:0]    scan_in        = '0;
  logic [7:0]    scan_out;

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

  mrt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (1'b0),
    .rx_ready       (rx_ready),
    .rx_desc        (96'd0),
    .fb_valid       (1'b0),
    .fb_ready       (fb_ready),
    .fb_data        (32'd0),
    .ack_valid      (ack_valid),
    .ack_ready      (1'b1),
    .ack_event      (ack_event),
    .tx_req_valid   (1'b0),
    .tx_req_ready   (tx_req_ready),
    .tx_req         (48'd0),
    .tx_grant_valid (tx_grant_valid),
    .tx_grant_ready (1'b1),
    .tx_grant       (tx_grant),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (12'd0),
    .pwdata         (32'd0),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks start high, so their first edge falls and sample 0 is taken
  // before any shift.
  always #CLK_HALF clk = ~clk;

  initial begin
    #PCLK_OFFSET;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int                    length      [CHAINS];
  int                    invert      [CHAINS];
  logic [MAX_CYCLES-1:0] pattern     [CHAINS];
  int                    mismatches  [CHAINS];
  int                    unknown     [CHAINS];
  int                    compared    [CHAINS];
  int                    first_known [CHAINS];
  int                    first_bad   [CHAINS];
  int                    cycles;
  int                    seed;

  // Sample k is taken at falling edge k, counted from 0, after k rising
  // edges, so the bit shifted in at sample k - length must be at scan_out.
  task automatic observe(input int chain, input int index);
    logic value;
    logic expected;
    value = scan_out[chain];
    if (value !== 1'b0 && value !== 1'b1) begin
      if (index >= length[chain]) begin
        unknown[chain]++;
        if (first_bad[chain] < 0)
          first_bad[chain] = index;
      end
    end
    else begin
      if (first_known[chain] < 0)
        first_known[chain] = index;
      if (index >= length[chain]) begin
        expected = pattern[chain][index - length[chain]] ^ (invert[chain] % 2);
        compared[chain]++;
        if (value !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = index;
        end
      end
    end
  endtask

  task automatic shift(input bit on_pclk);
    for (int index = 0; index < cycles; index++) begin
      if (on_pclk)
        @(negedge pclk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == PCLK_CHAIN) == on_pclk) begin
          observe(chain, index);
          scan_in[chain] = pattern[chain][index];
        end
      end
    end
  endtask

  initial begin
    int longest;
    int given_length;
    int given_invert;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("ERROR: no length or parity given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain]  = 0;
      unknown[chain]     = 0;
      compared[chain]    = 0;
      first_known[chain] = -1;
      first_bad[chain]   = -1;
    end

    if (!$value$plusargs("extra=%d", cycles))
      cycles = 256;
    cycles = longest + cycles + 1;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: %0d shift cycles exceed MAX_CYCLES", cycles);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < cycles; index++)
        pattern[chain][index] = $random(seed) & 1;

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d invert %0d cycles %0d compared %0d mismatches %0d unknown %0d first_known %0d first_bad %0d",
               chain, length[chain], invert[chain], cycles, compared[chain], mismatches[chain],
               unknown[chain], first_known[chain], first_bad[chain]);
    $display("scan shift done");
    $finish;
  end

endmodule
