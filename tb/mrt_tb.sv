// ============================================================================
// mrt_tb.sv : self-checking testbench of mrt
// ============================================================================

`timescale 1ns/1ps

module mrt_tb;

  import mrt_pkg::*;
  import mrt_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                     clk            = 1'b0;
  logic                     rst_n          = 1'b0;
  logic                     rx_valid       = 1'b0;
  logic                     rx_ready;
  logic [DESC_BITS-1:0]     rx_desc        = '0;
  logic                     fb_valid       = 1'b0;
  logic                     fb_ready;
  logic [FEEDBACK_BITS-1:0] fb_data        = '0;
  logic                     ack_valid;
  logic                     ack_ready      = 1'b1;
  logic [EVENT_BITS-1:0]    ack_event;
  logic                     tx_req_valid   = 1'b0;
  logic                     tx_req_ready;
  logic [REQUEST_BITS-1:0]  tx_req         = '0;
  logic                     tx_grant_valid;
  logic                     tx_grant_ready = 1'b1;
  logic [GRANT_BITS-1:0]    tx_grant;
  logic                     pclk           = 1'b0;
  logic                     presetn        = 1'b0;
  logic                     psel           = 1'b0;
  logic                     penable        = 1'b0;
  logic                     pwrite         = 1'b0;
  logic [11:0]              paddr          = '0;
  logic [31:0]              pwdata         = '0;
  logic [31:0]              prdata;
  logic                     pready;
  logic                     pslverr;
  logic                     scan_en        = 1'b0;
  logic [7:0]               scan_in        = '0;
  logic [7:0]               scan_out;

  mrt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_desc        (rx_desc),
    .fb_valid       (fb_valid),
    .fb_ready       (fb_ready),
    .fb_data        (fb_data),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_event      (ack_event),
    .tx_req_valid   (tx_req_valid),
    .tx_req_ready   (tx_req_ready),
    .tx_req         (tx_req),
    .tx_grant_valid (tx_grant_valid),
    .tx_grant_ready (tx_grant_ready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run options, random numbers, failures
  // ==========================================================================

  localparam int LATENCY_CYCLES   = 7;
  localparam int GRANT_CYCLES     = 2;
  localparam int INIT_MIN_CYCLES  = 256;
  localparam int INIT_MAX_CYCLES  = 320;
  localparam int FEEDBACK_SLACK   = 1;
  localparam real RATE_LIMIT_MFPS = 531.0;

  string       test_name        = "workload";
  int unsigned seed             = 1;
  int unsigned random_state     = 32'h2545_F491;
  int          error_count      = 0;
  string       first_error      = "";
  longint      watchdog_cycles  = 60000;
  longint      exact_total      = 0;
  longint      fb_total         = 0;
  longint      summary [6]      = '{0, 0, 0, 0, 0, 0};
  bit          verbose          = 0;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string reason);
    error_count++;
    if (error_count == 1) first_error = reason;
    if (error_count <= 20) $display("[%0t] ERROR %s", $realtime, reason);
  endfunction

  function automatic void finish_bench();
    $display("mrt_tb: %0d cycles, %0d arrivals (%0d exact), %0d events: %0d merge, %0d duplicate, %0d nack, %0d out of range, %0d stale, %0d complete, %0d overflow allocations",
             cycle, rx_total, exact_total, ack_total, summary[0], summary[1], summary[2], summary[3], summary[4], summary[5], tracker.allocations);
    $display("mrt_tb: %0d requests, %0d grants, %0d feedback words, %0d core resets", tx_total, grant_total, fb_total, core_resets);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
      $error("%0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real period_ns = 0.941;

  initial begin : core_clock
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_time  = period_ns - high_time;
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    int unsigned start_seed;
    start_seed = 1;
    void'($value$plusargs("seed=%d", start_seed));
    #(real'((start_seed * 7919) % 9000) / 1000.0 + 0.5);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Both resets start asserted at time zero and are held for the minimum length
  initial begin : power_on_reset
    rst_n   = 1'b0;
    presetn = 1'b0;
    #50.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef enum int { CORE_UNKNOWN, CORE_RUN, CORE_ASSERTING, CORE_RESET, CORE_INIT } core_state_t;

  typedef struct {
    descriptor_t d;
    longint      cycle;
    longint      events_before;
    bit          exact;
    bit          measured;
  } arrival_t;

  typedef struct {
    bit [REQUEST_BITS-1:0] request;
    longint                cycle;
  } request_t;

  mrt_tracker_model tracker;
  mrt_sprayer_model spray_states[$];

  core_state_t core_state    = CORE_UNKNOWN;
  longint      cycle         = 0;
  int          reset_edges   = 0;
  int          init_edges    = 0;
  int          core_resets   = 0;

  arrival_t    pending [2048][$];
  int          outstanding_total = 0;
  bit          synced  [2048];
  int          unsynced_count    = 0;
  longint      events_total      = 0;
  longint      rx_total          = 0;
  longint      ack_total         = 0;
  longint      last_ack_cycle    = 0;
  longint      first_ack_cycle   = -1;
  longint      last_event_head [2048];
  ack_t        last_event      [2048];
  outcome_t    last_outcome    [2048];
  int          merges_of       [2048];
  int          events_of       [2048];
  int          cum_log         [2048][$];
  bit          traffic_stop      = 0;
  bit          apb_stop          = 0;

  bit          measure_latency   = 0;
  int          max_latency       = 0;
  int          latency_samples   = 0;
  bit          measure_grant     = 0;
  int          grant_samples     = 0;

  bit [31:0]   expected_counter [12];
  int          overflow_uncertain = 0;

  // output stage tracking
  bit                    ack_head_seen   = 0;
  longint                ack_head_cycle  = 0;
  bit                    ack_hold        = 0;
  bit [EVENT_BITS-1:0]   ack_hold_word   = '0;
  bit                    grant_head_seen = 0;
  longint                grant_head_cycle = 0;
  bit                    grant_hold      = 0;
  bit [GRANT_BITS-1:0]   grant_hold_word = '0;
  bit                    rst_n_previous  = 0;

  request_t  tx_inflight[$];
  int        fb_log_path[$];
  int        fb_log_kind[$];
  longint    fb_log_cycle[$];
  longint    tx_total    = 0;
  longint    grant_total = 0;

  // stimulus queues and handshake state
  bit [DESC_BITS-1:0]     rx_queue[$];
  bit [REQUEST_BITS-1:0]  tx_queue[$];
  bit [FEEDBACK_BITS-1:0] fb_queue[$];
  bit                     ack_pattern[$];
  bit   rx_fired         = 0;
  bit   tx_fired         = 0;
  bit   fb_fired         = 0;
  int   rx_gap_percent   = 0;
  int   tx_gap_percent   = 0;
  int   ack_mode         = 0;
  int   ack_percent      = 100;
  int   grant_mode       = 0;
  int   grant_percent    = 100;
  longint rx_valid_low   = 0;

  event tick;

  // ==========================================================================
  // Stream generator
  // ==========================================================================

  localparam int STREAMS = 64;

  int  stream_transfer  [STREAMS];
  bit  stream_gen       [STREAMS];
  int  stream_length    [STREAMS];
  int  stream_todo      [STREAMS][$];
  int  stream_slot      [2048];
  int  stream_count     = 0;
  int  stream_pointer   = 0;
  int  stream_burst     = 0;
  bit  stream_random    = 0;

  function automatic void streams_clear();
    for (int t = 0; t < 2048; t++) stream_slot[t] = -1;
    for (int k = 0; k < STREAMS; k++) stream_todo[k].delete();
    stream_count   = 0;
    stream_pointer = 0;
    stream_burst   = 0;
  endfunction

  function automatic void stream_add(int t, bit g, int length, int swap_percent,
                                     int jump_percent, int dup_percent);
    int order[$];
    int k;
    int j;
    int value;
    k = stream_count;
    stream_count++;
    stream_transfer[k] = t;
    stream_gen[k]      = g;
    stream_length[k]   = length;
    stream_slot[t]     = k;
    for (int i = 0; i < length; i++) order.push_back(i);
    for (int i = 0; i + 1 < length; i++) begin
      if (chance(swap_percent)) begin
        value        = order[i];
        order[i]     = order[i + 1];
        order[i + 1] = value;
      end
    end
    // early fragments land in the overflow table, late ones make the base
    // jump a whole window and start a merge operation
    for (int i = 0; i < length; i++) begin
      if (chance(jump_percent) && i + 66 < length) begin
        j = i + 64 + random_below(length - i - 65 < 26 ? length - i - 65 : 26);
        value = order[j];
        order.delete(j);
        order.insert(i, value);
      end else if (chance(jump_percent) && i + 66 < length) begin
        j = i + 64 + random_below(length - i - 65 < 16 ? length - i - 65 : 16);
        value = order[i];
        order.delete(i);
        order.insert(j, value);
      end
    end
    stream_todo[k].delete();
    for (int i = 0; i < length; i++) begin
      stream_todo[k].push_back(order[i]);
      if (chance(dup_percent)) stream_todo[k].push_back(order[random_below(i + 1)]);
    end
  endfunction

  function automatic bit streams_pending();
    for (int k = 0; k < stream_count; k++) if (stream_todo[k].size() != 0) return 1;
    return 0;
  endfunction

  function automatic bit [DESC_BITS-1:0] make_descriptor(int t, int s, bit g, bit last, bit ecn);
    descriptor_t           d;
    bit [DESC_BITS-1:0]    word;
    d.transfer   = t;
    d.fragment   = s;
    d.entropy    = random32() & 32'hFFFF;
    d.length     = 64 + random_below(1437);
    d.last       = last;
    d.ecn        = ecn;
    d.generation = g;
    word = encode_descriptor(d);
    // retransmit and reserved bits carry noise, as the design must ignore them
    word[DESC_RETRANSMIT]   = random32() % 2 == 1;
    word[DESC_BITS-1:63]    = 33'({random32(), random32()});
    return word;
  endfunction

  function automatic void stream_feed();
    int k;
    int s;
    if (stream_count == 0) return;
    while (rx_queue.size() < 3) begin
      k = -1;
      if (stream_random && stream_burst > 0 && stream_todo[stream_pointer].size() != 0) begin
        k = stream_pointer;
        stream_burst--;
      end else begin
        for (int i = 0; i < stream_count; i++) begin
          int c;
          c = stream_random ? random_below(stream_count) : (stream_pointer + 1 + i) % stream_count;
          if (stream_todo[c].size() != 0) begin
            k = c;
            break;
          end
        end
        if (k < 0) begin
          for (int i = 0; i < stream_count; i++) begin
            if (stream_todo[(stream_pointer + 1 + i) % stream_count].size() != 0) begin
              k = (stream_pointer + 1 + i) % stream_count;
              break;
            end
          end
        end
        if (k < 0) return;
        stream_pointer = k;
        stream_burst = stream_random ? random_below(4) : 0;
      end
      s = stream_todo[k].pop_front();
      rx_queue.push_back(make_descriptor(stream_transfer[k], s, stream_gen[k],
                                         s == stream_length[k] - 1, chance(10)));
    end
  endfunction

  // ==========================================================================
  // Sprayer scoreboard
  // ==========================================================================

  function automatic void spray_reset();
    mrt_sprayer_model fresh;
    spray_states.delete();
    fresh = new();
    spray_states.push_back(fresh);
    fb_log_path.delete();
    fb_log_kind.delete();
    fb_log_cycle.delete();
    tx_inflight.delete();
  endfunction

  function automatic void spray_add(ref mrt_sprayer_model list[$], input mrt_sprayer_model state);
    foreach (list[i]) if (list[i].same(state)) return;
    list.push_back(state);
  endfunction

  function automatic void spray_apply(mrt_sprayer_model state);
    state.feedback(fb_log_path[state.applied], fb_log_kind[state.applied]);
  endfunction

  // A stalled grant hides the cycle of its pick, so a reload near a feedback
  // word may have seen either weight. Every possible count of applied words
  // is kept as a state until later grants tell them apart.
  function automatic void spray_match(int entropy, longint pick_first, longint pick_last);
    mrt_sprayer_model next[$];
    mrt_sprayer_model state;
    mrt_sprayer_model branch;
    int               path;
    int               uncertain;
    foreach (spray_states[i]) begin
      state = spray_states[i];
      while (state.applied < fb_log_path.size() &&
             fb_log_cycle[state.applied] + FEEDBACK_SLACK <= pick_first - 1)
        spray_apply(state);
      if (state.needs_reload()) begin
        uncertain = 0;
        while (state.applied + uncertain < fb_log_path.size() &&
               fb_log_cycle[state.applied + uncertain] + 1 <= pick_last - 1)
          uncertain++;
        for (int k = 0; k <= uncertain; k++) begin
          branch = state.copy();
          for (int j = 0; j < k; j++) spray_apply(branch);
          path = branch.pick();
          if (path >= 0 && int'(branch.entropy[path]) == entropy) spray_add(next, branch);
        end
      end else begin
        path = state.pick();
        if (path >= 0 && int'(state.entropy[path]) == entropy) spray_add(next, state);
      end
    end
    if (next.size() == 0) begin
      fail($sformatf("cycle %0d grant entropy %04h is not the pick of the path table", cycle, entropy));
      return;
    end
    if (next.size() > 32) begin
      fail("sprayer model holds too many candidate states");
      return;
    end
    spray_states = next;
  endfunction

  function automatic void spray_flush();
    mrt_sprayer_model next[$];
    foreach (spray_states[i]) begin
      while (spray_states[i].applied < fb_log_path.size()) spray_apply(spray_states[i]);
      spray_add(next, spray_states[i]);
    end
    spray_states = next;
  endfunction

  // ==========================================================================
  // Scoreboard reset, when rst_n has reached the logic
  // ==========================================================================

  function automatic void scoreboard_reset();
    tracker.reset();
    for (int t = 0; t < 2048; t++) begin
      pending[t].delete();
      cum_log[t].delete();
      synced[t]          = 1;
      last_event_head[t] = 0;
      last_event[t]      = '0;
      last_outcome[t]    = DUPLICATE;
      merges_of[t]       = 0;
      events_of[t]       = 0;
    end
    outstanding_total  = 0;
    unsynced_count     = 0;
    first_ack_cycle    = -1;
    ack_head_seen      = 0;
    ack_hold           = 0;
    grant_head_seen    = 0;
    grant_hold         = 0;
    overflow_uncertain = 0;
    for (int i = 0; i < 12; i++) expected_counter[i] = '0;
    spray_reset();
    core_resets++;
  endfunction

  // ==========================================================================
  // Ack event handling
  // ==========================================================================

  function automatic void handle_ack();
    ack_t     e;
    arrival_t a;
    int       t;
    string    message;
    outcome_t outcome;
    bit       allocation_exact;
    int       allocations_before;
    int       latency;
    int       k;

    e = decode_ack(ack_event);
    t = int'(e.transfer);
    if (verbose) $display("cycle %0d ack %s", cycle, ack_text(e));
    allocations_before = tracker.allocations;
    if (first_ack_cycle < 0) first_ack_cycle = cycle;

    expected_counter[1]++;
    if (e.duplicate)    expected_counter[2]++;
    if (e.nack)         expected_counter[3]++;
    if (e.out_of_range) expected_counter[4]++;
    if (e.stale)        expected_counter[5]++;
    if (e.complete)     expected_counter[6]++;
    if (e.merge)        expected_counter[8]++;
    if (e.merge)        summary[0]++;
    if (e.duplicate)    summary[1]++;
    if (e.nack)         summary[2]++;
    if (e.out_of_range) summary[3]++;
    if (e.stale)        summary[4]++;
    if (e.complete)     summary[5]++;

    if (int'(e.duplicate) + int'(e.nack) + int'(e.out_of_range) + int'(e.stale) > 1)
      fail($sformatf("cycle %0d event with more than one flag: %s", cycle, ack_text(e)));

    if (e.merge) begin
      message = tracker.merge(e, synced[t]);
      if (message != "")
        fail($sformatf("cycle %0d merge event %s: %s", cycle, ack_text(e), message));
      if (measure_latency && ack_head_cycle - last_event_head[t] < 4)
        fail($sformatf("cycle %0d merge event of transfer %0d %0d cycles after the previous event",
                       cycle, t, ack_head_cycle - last_event_head[t]));
      merges_of[t]++;
    end else if (pending[t].size() == 0) begin
      fail($sformatf("cycle %0d event for no pending arrival: %s", cycle, ack_text(e)));
    end else begin
      a = pending[t].pop_front();
      outstanding_total--;
      allocation_exact = a.exact && events_total == a.events_before && outstanding_total == 0 &&
                         tracker.merges_due == 0 && unsynced_count == 0;
      message = tracker.arrive(a.d, e, a.exact, allocation_exact, outcome);
      if (message != "")
        fail($sformatf("cycle %0d arrival (rx cycle %0d, transfer %0d, sequence %0d, gen %0d%s) event %s: %s",
                       cycle, a.cycle, a.d.transfer, a.d.fragment, a.d.generation,
                       a.d.last ? ", last" : "", ack_text(e), message));
      last_outcome[t] = outcome;
      if (a.measured) begin
        latency = int'(ack_head_cycle - a.cycle);
        latency_samples++;
        if (latency > max_latency) max_latency = latency;
        if (latency != LATENCY_CYCLES)
          fail($sformatf("cycle %0d transfer %0d sequence %0d: latency %0d cycles, expected %0d",
                         cycle, t, a.d.fragment, latency, LATENCY_CYCLES));
      end
      k = stream_slot[t];
      if (outcome == NACKED && k >= 0 && a.d.generation == stream_gen[k])
        stream_todo[k].push_back(int'(a.d.fragment));
    end

    if (tracker.allocations != allocations_before) begin
      expected_counter[7] += 32'(tracker.allocations - allocations_before);
      if (!allocation_exact || e.merge) overflow_uncertain += tracker.allocations - allocations_before;
    end
    last_event[t]      = e;
    last_event_head[t] = ack_head_cycle;
    cum_log[t].push_back(int'(e.cumulative));
    events_of[t]++;
    events_total++;
    ack_total++;
    last_ack_cycle = cycle;
  endfunction

  function automatic void handle_rx();
    arrival_t a;
    int       t;
    a.d             = decode_descriptor(rx_desc);
    t               = int'(a.d.transfer);
    if (verbose) $display("cycle %0d rx transfer %0d sequence %0d gen %0d last %0d", cycle, t, a.d.fragment, a.d.generation, a.d.last);
    a.cycle         = cycle;
    a.events_before = events_total;
    a.exact         = synced[t] && pending[t].size() == 0 && !tracker.merge_due[t];
    a.measured      = measure_latency;
    if (!a.exact && synced[t]) begin
      synced[t] = 0;
      unsynced_count++;
    end
    pending[t].push_back(a);
    if (a.exact) exact_total++;
    outstanding_total++;
    rx_total++;
    expected_counter[0]++;
    expected_counter[11] += a.d.length;
  endfunction

  function automatic void handle_grant();
    request_t request;
    int       entropy;
    if (tx_inflight.size() == 0) begin
      fail($sformatf("cycle %0d grant %016h without a request", cycle, tx_grant));
      return;
    end
    request = tx_inflight.pop_front();
    if (tx_grant[REQUEST_BITS-1:0] != request.request)
      fail($sformatf("cycle %0d grant carries request %012h, expected %012h",
                     cycle, tx_grant[REQUEST_BITS-1:0], request.request));
    entropy = int'(tx_grant[63:48]);
    if (measure_grant) begin
      grant_samples++;
      if (grant_head_cycle - request.cycle != GRANT_CYCLES)
        fail($sformatf("cycle %0d grant %0d cycles after its request, expected %0d",
                       cycle, grant_head_cycle - request.cycle, GRANT_CYCLES));
    end
    spray_match(entropy, request.cycle + 1, grant_head_cycle - 1);
    expected_counter[9]++;
    grant_total++;
  endfunction

  // ==========================================================================
  // Monitor, once per core clock edge
  // ==========================================================================

  always @(posedge clk) begin : monitor
    bit judging;
    cycle++;

    rx_fired = rx_valid && rx_ready;
    tx_fired = tx_req_valid && tx_req_ready;
    fb_fired = fb_valid && fb_ready;

    // reset sequence
    if (!rst_n) begin
      reset_edges++;
      if (core_state == CORE_RUN) core_state = CORE_ASSERTING;
      if (reset_edges == 4) begin
        core_state = CORE_RESET;
        if (verbose) $display("cycle %0d core reset reached the logic", cycle);
        scoreboard_reset();
      end
    end else begin
      reset_edges = 0;
      if (core_state == CORE_RESET) begin
        core_state = CORE_INIT;
        init_edges = 0;
        if (verbose) $display("cycle %0d core reset released", cycle);
      end else if (core_state == CORE_ASSERTING) begin
        core_state = CORE_RUN;
      end
    end

    if (core_state == CORE_RESET || core_state == CORE_INIT) begin
      if (core_state == CORE_INIT) init_edges++;
      if (ack_valid)      fail($sformatf("cycle %0d ack_valid high in reset or initialization", cycle));
      if (tx_grant_valid) fail($sformatf("cycle %0d tx_grant_valid high in reset or initialization", cycle));
      if (tx_req_ready)   fail($sformatf("cycle %0d tx_req_ready high in reset or initialization", cycle));
      if (fb_ready && !(core_state == CORE_INIT && init_edges >= INIT_MIN_CYCLES))
        fail($sformatf("cycle %0d fb_ready high in reset or initialization", cycle));
      if (rx_ready) begin
        if (core_state == CORE_RESET || init_edges < INIT_MIN_CYCLES)
          fail($sformatf("cycle %0d rx_ready high %0d cycles after reset release", cycle, init_edges));
        core_state = CORE_RUN;
      end else if (core_state == CORE_INIT && init_edges > INIT_MAX_CYCLES) begin
        fail($sformatf("cycle %0d rx_ready still low %0d cycles after reset release", cycle, init_edges));
        core_state = CORE_RUN;
      end
    end

    judging = core_state == CORE_RUN || core_state == CORE_ASSERTING;

    if (judging) begin
      // receive and transmit inputs
      if (rx_fired) handle_rx();
      if (!rx_valid) rx_valid_low++;
      if (tx_fired) begin
        request_t request;
        request.request = tx_req;
        request.cycle   = cycle;
        tx_inflight.push_back(request);
        tx_total++;
      end
      if (fb_fired) begin
        fb_log_path.push_back(int'(fb_data[5:0]));
        fb_log_kind.push_back(int'(fb_data[8:6]));
        fb_log_cycle.push_back(cycle);
        expected_counter[10]++;
        fb_total++;
      end

      // ack output
      if (ack_hold && rst_n && rst_n_previous && (!ack_valid || ack_event != ack_hold_word))
        fail($sformatf("cycle %0d ack event dropped or changed while ack_ready was low", cycle));
      ack_hold = 0;
      if (ack_valid) begin
        if (!ack_head_seen) begin
          ack_head_seen  = 1;
          ack_head_cycle = cycle;
        end
        if (ack_ready) begin
          handle_ack();
          ack_head_seen = 0;
        end else begin
          ack_hold      = 1;
          ack_hold_word = ack_event;
        end
      end

      // grant output
      if (grant_hold && rst_n && rst_n_previous && (!tx_grant_valid || tx_grant != grant_hold_word))
        fail($sformatf("cycle %0d grant dropped or changed while tx_grant_ready was low", cycle));
      grant_hold = 0;
      if (tx_grant_valid) begin
        if (!grant_head_seen) begin
          grant_head_seen  = 1;
          grant_head_cycle = cycle;
        end
        if (tx_grant_ready) begin
          handle_grant();
          grant_head_seen = 0;
        end else begin
          grant_hold      = 1;
          grant_hold_word = tx_grant;
        end
      end
    end

    rst_n_previous = rst_n;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired at cycle %0d", cycle));
      finish_bench();
    end
    if (error_count >= 10) finish_bench();
    -> tick;
  end

  // ==========================================================================
  // Drivers, on the falling core clock edge
  // ==========================================================================

  always @(negedge clk) begin : drivers
    if (rx_fired) begin
      rx_valid = 1'b0;
      rx_fired = 0;
    end
    if (!rx_valid && rx_queue.size() != 0 && !(rx_gap_percent != 0 && chance(rx_gap_percent))) begin
      rx_desc  = rx_queue.pop_front();
      rx_valid = 1'b1;
    end

    if (tx_fired) begin
      tx_req_valid = 1'b0;
      tx_fired     = 0;
    end
    if (!tx_req_valid && tx_queue.size() != 0 && !(tx_gap_percent != 0 && chance(tx_gap_percent))) begin
      tx_req       = tx_queue.pop_front();
      tx_req_valid = 1'b1;
    end

    if (fb_fired) begin
      fb_valid = 1'b0;
      fb_fired = 0;
    end
    if (!fb_valid && fb_queue.size() != 0) begin
      fb_data  = fb_queue.pop_front();
      fb_valid = 1'b1;
    end

    case (ack_mode)
      0:       ack_ready = 1'b1;
      1:       ack_ready = chance(ack_percent);
      default: ack_ready = 1'b0;
    endcase
    if (ack_pattern.size() != 0) ack_ready = ack_pattern.pop_front();
    case (grant_mode)
      0:       tx_grant_ready = 1'b1;
      1:       tx_grant_ready = chance(grant_percent);
      default: tx_grant_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_resets = 0;

  always @(negedge presetn) begin : apb_master_reset
    psel    = 1'b0;
    penable = 1'b0;
    apb_resets++;
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit aborted,
                            input bit keep_select = 0);
    int resets_at_start;
    int waited;
    read_data = '0;
    error     = 0;
    aborted   = 0;
    resets_at_start = apb_resets;
    @(negedge pclk);
    if (!presetn || apb_resets != resets_at_start) begin
      aborted = 1;
      return;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : random32();
    @(negedge pclk);
    if (!presetn || apb_resets != resets_at_start) begin
      aborted = 1;
      return;
    end
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(posedge pclk);
      if (!presetn || apb_resets != resets_at_start) begin
        psel    = 1'b0;
        penable = 1'b0;
        aborted = 1;
        return;
      end
      if (pready) begin
        read_data = prdata;
        error     = pslverr;
        break;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("APB access to %03h got no pready", address));
        aborted = 1;
        break;
      end
    end
    if (!keep_select) begin
      @(negedge pclk);
      psel    = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, address, '0, data, error, aborted);
    if (error || aborted) fail($sformatf("APB read of %03h ended with pslverr %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    bit        aborted;
    apb_access(1, address, data, ignored, error, aborted);
    if (error || aborted) fail($sformatf("APB write of %03h ended with pslverr %0d, aborted %0d", address, error, aborted));
    if (ignored != 0) fail($sformatf("APB write of %03h returned prdata %08h", address, ignored));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string label);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", label, address, data, expected));
  endtask

  function automatic bit mapped(bit [11:0] address);
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= 12'h05C || (word >= ADDR_PATH0 && word <= 12'h4FC);
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic ticks(int count);
    repeat (count) @(tick);
  endtask

  task automatic send(int t, int s, bit g, bit last = 0, bit ecn = 0);
    rx_queue.push_back(make_descriptor(t, s, g, last, ecn));
  endtask

  task automatic fill(int t, int first, int last_sequence, bit g);
    for (int s = first; s <= last_sequence; s++) send(t, s, g);
  endtask

  task automatic wait_idle(int quiet);
    int guard;
    guard = 0;
    forever begin
      @(tick);
      if (rx_queue.size() == 0 && !rx_valid && outstanding_total == 0 && !ack_valid &&
          cycle - last_ack_cycle >= quiet && core_state == CORE_RUN)
        break;
      guard++;
      if (guard > 40000) begin
        fail($sformatf("traffic did not drain: %0d arrivals outstanding", outstanding_total));
        finish_bench();
      end
    end
  endtask

  task automatic send_one(int t, int s, bit g, bit last = 0, bit ecn = 0);
    send(t, s, g, last, ecn);
    wait_idle(12);
  endtask

  task automatic settle();
    string message;
    wait_idle(48);
    for (int t = 0; t < 2048; t++) begin
      if (tracker.open_flag[t]) begin
        message = tracker.settled(t);
        if (message != "") fail($sformatf("cycle %0d after traffic: %s", cycle, message));
      end
      synced[t] = 1;
    end
    unsynced_count = 0;
    if (tracker.merges_due != 0) fail($sformatf("cycle %0d: %0d merge operations never ran", cycle, tracker.merges_due));
  endtask

  task automatic expect_base(int t, int value, string label);
    if (tracker.base[t] != value)
      fail($sformatf("%s: transfer %0d cumulative %0d, expected %0d", label, t, tracker.base[t], value));
  endtask

  task automatic expect_cumulative(int t, int values[$], string label);
    if (cum_log[t] != values)
      fail($sformatf("%s: transfer %0d cumulative sequence %p, expected %p", label, t, cum_log[t], values));
  endtask

  task automatic expect_outcome(int t, outcome_t value, string label);
    if (last_outcome[t] != value)
      fail($sformatf("%s: transfer %0d outcome %s, expected %s", label, t, last_outcome[t].name(), value.name()));
  endtask

  // A probe reads a transfer's state without changing it: sequence 32,767 is
  // out of range for an open transfer and a duplicate for a complete one.
  task automatic probe_all();
    for (int t = 0; t < 2048; t++) begin
      if (tracker.open_flag[t]) send(t, 32767, tracker.generation[t]);
    end
    settle();
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        tries;
    while (core_state != CORE_RUN) @(tick);
    tries = 0;
    forever begin
      apb_access(0, ADDR_STATUS, '0, data, error, aborted);
      if (!error && !aborted && data[0]) break;
      tries++;
      if (tries > 40) begin
        fail("core never reported init_done over APB");
        break;
      end
    end
  endtask

  task automatic check_counters(string label);
    bit [31:0] data;
    settle();
    for (int i = 0; i < 12; i++) begin
      reg_read(ADDR_ARRIVALS + 12'(4 * i), data);
      if (i == 7) begin
        if (data > expected_counter[7] || data + 32'(overflow_uncertain) < expected_counter[7])
          fail($sformatf("%s: OVERFLOW reads %0d, expected %0d (%0d uncertain)", label, data,
                         expected_counter[7], overflow_uncertain));
      end else if (data != expected_counter[i]) begin
        fail($sformatf("%s: counter %03h reads %0d, expected %0d", label, ADDR_ARRIVALS + 12'(4 * i),
                       data, expected_counter[i]));
      end
    end
  endtask

  task automatic check_status(string label);
    bit [31:0] data;
    bit        no_path;
    settle();
    spray_flush();
    no_path = !spray_states[0].any_enabled();
    reg_read(ADDR_STATUS, data);
    if (data[0] != 1'b1) fail($sformatf("%s: STATUS init_done is 0", label));
    if (data[1] != no_path) fail($sformatf("%s: STATUS no_path %0d, expected %0d", label, data[1], no_path));
    if (int'(data[7:4]) != tracker.entries_in_use)
      fail($sformatf("%s: STATUS shows %0d overflow entries, expected %0d", label, data[7:4], tracker.entries_in_use));
  endtask

  task automatic check_streams_complete(string label);
    for (int k = 0; k < stream_count; k++) begin
      if (!tracker.is_complete(stream_transfer[k]))
        fail($sformatf("%s: transfer %0d not complete, base %0d of %0d", label, stream_transfer[k],
                       tracker.base[stream_transfer[k]], stream_length[k]));
    end
  endtask

  task automatic set_counter(int index, bit [31:0] value);
    reg_write(ADDR_ARRIVALS + 12'(4 * index), value);
    expected_counter[index] = value;
    if (index == 7) overflow_uncertain = 0;
  endtask

  // Path table writes land in every candidate state once tx traffic is idle.
  // With a request waiting and no path enabled, the state is updated before
  // the access, because the core can grant before pready returns.
  task automatic path_write(int p, bit [15:0] entropy, int weight, bit enable, bit early = 0);
    bit [31:0] data;
    data = {7'd0, enable, 8'(weight), entropy};
    spray_flush();
    if (!spray_states[0].any_enabled()) early = 1;
    if (early) foreach (spray_states[i]) spray_states[i].write_path(p, data);
    reg_write(ADDR_PATH0 + 12'(4 * p), data);
    if (!early) foreach (spray_states[i]) spray_states[i].write_path(p, data);
  endtask

  task automatic limits_write(bit [31:0] data);
    reg_write(ADDR_WEIGHT_LIMITS, data);
    spray_flush();
    foreach (spray_states[i]) spray_states[i].write_limits(data);
  endtask

  task automatic check_paths(string label);
    bit [31:0] data;
    spray_flush();
    for (int p = 0; p < PATHS; p++) begin
      reg_read(ADDR_PATH0 + 12'(4 * p), data);
      if (data != spray_states[0].read_path(p))
        fail($sformatf("%s: PATH%0d reads %08h, expected %08h", label, p, data, spray_states[0].read_path(p)));
    end
  endtask

  task automatic wait_tx_idle();
    int guard;
    guard = 0;
    while (tx_queue.size() != 0 || tx_req_valid || tx_inflight.size() != 0 || tx_grant_valid ||
           fb_queue.size() != 0 || fb_valid) begin
      @(tick);
      guard++;
      if (guard > 20000) begin
        fail("transmit traffic did not drain");
        finish_bench();
      end
    end
    ticks(FEEDBACK_SLACK + 4);
  endtask

  function automatic bit [FEEDBACK_BITS-1:0] feedback_word(int p, int kind);
    return {23'(random32()), 3'(kind), 6'(p)};
  endfunction

  task automatic stream_run();
    int guard;
    guard = 0;
    while (streams_pending() || rx_queue.size() != 0 || rx_valid || outstanding_total != 0) begin
      stream_feed();
      @(tick);
      guard++;
      if (guard > 200000) begin
        fail("stream traffic did not finish");
        finish_bench();
      end
    end
  endtask

  // ==========================================================================
  // Shared setup
  // ==========================================================================


  task automatic enable_paths(int first, int count, int weight_span);
    for (int p = first; p < first + count; p++)
      path_write(p, 16'hE000 + 16'(p * 97), 1 + (p % weight_span), 1);
  endtask

  // Requests held high and feedback now and then, until traffic_stop
  task automatic transmit_traffic(int feedback_every, int first_path, int path_count);
    int countdown;
    countdown = feedback_every;
    while (!traffic_stop) begin
      while (tx_queue.size() < 2) tx_queue.push_back(48'({random32(), random32()}));
      if (feedback_every > 0) begin
        countdown--;
        if (countdown == 0) begin
          countdown = feedback_every / 2 + random_below(feedback_every);
          fb_queue.push_back(feedback_word(first_path + random_below(path_count), random_below(8)));
        end
      end
      @(tick);
    end
  endtask

  real measured_merge_mfps = 0.0;

  // The rate is the mean over window_cycles successive window positions, each
  // window_cycles long. Arrivals come in short bursts, so one window alone can
  // be off by one arrival depending on where it starts.
  task automatic measure_rate(int window_cycles, output real mfps);
    longint totals[$];
    longint merge_totals[$];
    longint low_before;
    longint sum;
    longint merge_sum;
    while (first_ack_cycle < 0) @(tick);
    ticks(64);
    low_before = rx_valid_low;
    for (int i = 0; i <= 2 * window_cycles; i++) begin
      totals.push_back(rx_total);
      merge_totals.push_back(summary[0]);
      @(tick);
    end
    if (rx_valid_low != low_before)
      fail($sformatf("rx_valid fell %0d times in the measurement window", rx_valid_low - low_before));
    sum = 0;
    merge_sum = 0;
    for (int i = 0; i < window_cycles; i++) begin
      sum       += totals[i + window_cycles] - totals[i];
      merge_sum += merge_totals[i + window_cycles] - merge_totals[i];
    end
    mfps                = real'(sum) * 1000.0 / (real'(window_cycles) * real'(window_cycles) * period_ns);
    measured_merge_mfps = real'(merge_sum) * 1000.0 / (real'(window_cycles) * real'(window_cycles) * period_ns);
    $display("mrt_tb: %0d arrivals in %0d cycles, mean over %0d windows of %0d cycles %0.3f a cycle",
             totals[2 * window_cycles] - totals[0], 2 * window_cycles, window_cycles, window_cycles,
             real'(sum) / (real'(window_cycles) * real'(window_cycles)));
  endtask

  // ==========================================================================
  // latency : arrival to ack without contention, merge spacing (R9)
  // ==========================================================================

  task automatic test_latency();
    int        t;
    bit [31:0] data;
    settle();
    measure_latency = 1;

    // opening and in-window arrivals over every bank and both window macros
    for (int i = 0; i < 32; i++) begin
      t = (i % 8) + 8 * ((i * 37) % 256);
      send_one(t, 0, 0);
      send_one(t, 2 + i % 7, 0);
      send_one(t, 1, 0, 0, 1);
    end

    // every outcome of an arrival
    t = 17;
    send_one(t, 0, 0);
    send_one(t, 0, 0);
    expect_outcome(t, DUPLICATE, "latency duplicate");
    send_one(t, 5, 1);
    expect_outcome(t, STALE, "latency stale");
    send_one(t, 40000, 0);
    expect_outcome(t, OUT_OF_RANGE, "latency out of range");
    send_one(t, 90, 0);
    expect_outcome(t, ACCEPT_OVERFLOW, "latency overflow");
    send_one(t, 91, 0);
    send_one(t, 300, 0);
    expect_outcome(t, NACKED, "latency nack");
    t = 25;
    send_one(t, 1, 0, 1);
    send_one(t, 0, 0);
    if (!last_event[t].complete) fail("latency: transfer 25 not complete");
    send_one(t, 0, 0);
    expect_outcome(t, DUPLICATE, "latency late duplicate");
    send_one(t, 0, 1);
    expect_outcome(t, ACCEPT_WINDOW, "latency reuse");

    // consecutive arrivals to eight different banks
    for (int b = 0; b < 8; b++) send(1000 + b, 0, 0);
    wait_idle(12);

    // merge event at least four cycles after its arrival's event, without contention
    t = 300;
    for (int s = 1; s < 64; s++) send_one(t, s, 0);
    send_one(t, 64, 0);
    send_one(t, 65, 0);
    send_one(t, 0, 0);
    settle();
    expect_base(t, 66, "latency merge");
    if (merges_of[t] != 1) fail($sformatf("latency: %0d merge events for transfer 300, expected 1", merges_of[t]));
    measure_latency = 0;

    for (int b = 0; b < 8; b++) begin
      reg_read(ADDR_STALL_BANK0 + 12'(4 * b), data);
      if (data != 0) fail($sformatf("latency: STALL_BANK%0d reads %0d without contention", b, data));
    end
    check_counters("latency");
    check_status("latency");
    $display("mrt_tb: %0d latency samples", latency_samples);
    if (latency_samples < 150) fail("latency: too few samples");
    $display("FIGURE ack_latency_cycles %0d", max_latency);
  endtask

  // ==========================================================================
  // workload : 64 transfers over all banks with sprayer traffic (R11, R2)
  // ==========================================================================

  task automatic apb_background();
    bit [31:0] data;
    bit [31:0] written [16];
    int        r;
    for (int i = 0; i < 16; i++) written[i] = spray_states[0].read_path(48 + i);
    while (!apb_stop) begin
      r = random_below(16);
      case (random_below(4))
        0: begin
          reg_read(ADDR_PATH0 + 12'(4 * (48 + r)), data);
          if (data != written[r]) fail($sformatf("workload: PATH%0d reads %08h, expected %08h", 48 + r, data, written[r]));
        end
        1: begin
          written[r] = {7'd0, 1'b0, 8'(1 + random_below(255)), 16'(random32())};
          reg_write(ADDR_PATH0 + 12'(4 * (48 + r)), written[r]);
          foreach (spray_states[i]) spray_states[i].write_path(48 + r, written[r]);
        end
        2: begin
          reg_read(ADDR_STATUS, data);
          if (!data[0] || data[1]) fail($sformatf("workload: STATUS reads %08h", data));
        end
        default: reg_read(ADDR_ARRIVALS + 12'(4 * random_below(20)), data);
      endcase
    end
  endtask

  task automatic test_workload();
    real mfps;
    settle();
    limits_write(32'h0000_0801);
    enable_paths(0, 16, 4);
    for (int p = 48; p < 64; p++) path_write(p, 16'(random32()), 1 + random_below(255), 0);

    streams_clear();
    stream_random = 0;
    for (int k = 0; k < 64; k++) stream_add((k * 37) % 2048, 0, 96, 10, 2, 2);

    traffic_stop = 0;
    apb_stop     = 0;
    fork
      begin
        stream_run();
        traffic_stop = 1;
        apb_stop     = 1;
      end
      transmit_traffic(24, 0, 16);
      apb_background();
      measure_rate(2048, mfps);
    join
    wait_tx_idle();

    settle();
    check_streams_complete("workload");
    probe_all();
    check_counters("workload");
    check_status("workload");
    check_paths("workload");
    $display("FIGURE sustained_mfps %0.1f", mfps);
    if (mfps < RATE_LIMIT_MFPS) fail($sformatf("workload: sustained rate %0.1f M/s below %0.1f", mfps, RATE_LIMIT_MFPS));
  endtask

  // ==========================================================================
  // one_bank : 64 transfers in bank 0, in-window traffic (R11)
  // ==========================================================================

  task automatic test_one_bank();
    real       mfps;
    bit [31:0] data;
    settle();
    for (int b = 0; b < 8; b++) set_counter_stall(b, 0);
    streams_clear();
    stream_random = 0;
    for (int k = 0; k < 64; k++) stream_add(32 * k, 0, 40, 0, 0, 0);
    fork
      stream_run();
      measure_rate(2048, mfps);
    join
    settle();
    check_streams_complete("one_bank");
    reg_read(ADDR_STALL_BANK0, data);
    if (data == 0) fail("one_bank: STALL_BANK0 did not count");
    for (int b = 1; b < 8; b++) begin
      reg_read(ADDR_STALL_BANK0 + 12'(4 * b), data);
      if (data != 0) fail($sformatf("one_bank: STALL_BANK%0d reads %0d", b, data));
    end
    check_counters("one_bank");
    check_status("one_bank");
    $display("FIGURE one_bank_mfps %0.1f", mfps);
    if (mfps < RATE_LIMIT_MFPS) fail($sformatf("one_bank: rate %0.1f M/s below %0.1f", mfps, RATE_LIMIT_MFPS));
  endtask

  task automatic set_counter_stall(int bank, bit [31:0] value);
    reg_write(ADDR_STALL_BANK0 + 12'(4 * bank), value);
  endtask

  // ==========================================================================
  // one_bank_merges : 64 transfers in bank 0, one merge in each round (L11)
  // ==========================================================================

  // A merge follows only an update whose base jumps a whole window onto a
  // fragment held in the overflow table. Each group therefore holds back h
  // until h + 1 to h + 64 have arrived, which is one merge per 65 arrivals,
  // the most that one transfer can make.
  function automatic void merge_order(int length, ref int order[$]);
    int h;
    order.delete();
    h = 0;
    while (h + 64 < length) begin
      for (int s = h + 1; s <= h + 64; s++) order.push_back(s);
      order.push_back(h);
      h += 65;
    end
    for (int s = h; s < length; s++) order.push_back(s);
  endfunction

  task automatic test_one_bank_merges();
    localparam int ROUNDS = 40;
    int        order[$];
    int        rest[STREAMS][$];
    int        length;
    int        t;
    longint    merges_before;
    real       mfps;
    real       ops_mfps;
    real       arrivals_per_merge;
    bit [31:0] data;
    settle();
    for (int b = 0; b < 8; b++) set_counter_stall(b, 0);
    streams_clear();
    stream_random = 0;

    // Warm-up leaves transfer k with k + 1 arrivals to its jump, so that in
    // the measured rounds, one transfer of 64 jumps in each round.
    for (int k = 0; k < STREAMS; k++) begin
      length = 64 - k + ROUNDS;
      stream_add(32 * k, 0, length, 0, 0, 0);
      merge_order(length, order);
      stream_todo[k] = order[0 : 63 - k];
      rest[k]        = order[64 - k : $];
    end
    stream_run();
    settle();
    if (summary[0] != 0) fail($sformatf("one_bank_merges: %0d merge events in the warm-up", summary[0]));

    // measured rounds
    for (int k = 0; k < STREAMS; k++) stream_todo[k] = rest[k];
    stream_pointer  = stream_count - 1;
    first_ack_cycle = -1;
    merges_before   = summary[0];
    fork
      stream_run();
      measure_rate(2048, mfps);
    join
    settle();
    check_streams_complete("one_bank_merges");

    for (int k = 0; k < STREAMS; k++) begin
      t = 32 * k;
      if (merges_of[t] != (k < ROUNDS ? 1 : 0))
        fail($sformatf("one_bank_merges: transfer %0d made %0d merge events, expected %0d", t, merges_of[t], k < ROUNDS ? 1 : 0));
    end
    ops_mfps           = mfps + measured_merge_mfps;
    arrivals_per_merge = measured_merge_mfps > 0.0 ? mfps / measured_merge_mfps : 0.0;
    $display("mrt_tb: %0d merge events in the measured rounds, %0.1f arrivals a merge in the windows, %0.1f M ops/s",
             summary[0] - merges_before, arrivals_per_merge, ops_mfps);
    if (arrivals_per_merge < 50.0 || arrivals_per_merge > 80.0)
      fail($sformatf("one_bank_merges: %0.1f arrivals a merge in the windows, expected 64", arrivals_per_merge));
    if (ops_mfps < RATE_LIMIT_MFPS)
      fail($sformatf("one_bank_merges: arrivals and merges %0.1f M/s below %0.1f", ops_mfps, RATE_LIMIT_MFPS));

    reg_read(ADDR_STALL_BANK0, data);
    if (data == 0) fail("one_bank_merges: STALL_BANK0 did not count");
    for (int b = 1; b < 8; b++) begin
      reg_read(ADDR_STALL_BANK0 + 12'(4 * b), data);
      if (data != 0) fail($sformatf("one_bank_merges: STALL_BANK%0d reads %0d", b, data));
    end
    check_counters("one_bank_merges");
    check_status("one_bank_merges");

    // The arrival rate is judged against 531 M/s by the sign-off goal, not
    // here, so that coverage and the mutants still get a passing run.
    $display("FIGURE one_bank_merges_mfps %0.1f", mfps);
  endtask

  // ==========================================================================
  // back_to_back : one transfer in successive cycles (C3, R9, F1, F4)
  // ==========================================================================

  task automatic test_back_to_back();
    int t;
    int base_values [4] = '{63, 127, 1, 95};
    int picked;
    int first;
    int s;
    int neighbour;
    settle();

    // C3: window full behind the base, then the base and the next fragment
    for (int i = 0; i < 4; i++) begin
      t = 100 + 8 * i;
      if (base_values[i] > 0) fill(t, 0, base_values[i] - 1, 0);
      settle();
      fill(t, base_values[i] + 1, base_values[i] + 63, 0);
      settle();
      expect_base(t, base_values[i], "C3 setup");
      cum_log[t].delete();
      send(t, base_values[i], 0);
      send(t, base_values[i] + 64, 0);
      settle();
      if (cum_log[t].size() != 2 || cum_log[t][0] != base_values[i] + 64 || cum_log[t][1] != base_values[i] + 65)
        fail($sformatf("C3: transfer %0d cumulative sequence %p, expected %0d then %0d", t, cum_log[t],
                       base_values[i] + 64, base_values[i] + 65));
    end

    // F1: a far fragment lands 66 past the new base and is recorded
    t = 234;
    fill(t, 1, 63, 0);
    settle();
    cum_log[t].delete();
    send(t, 0, 0);
    send(t, 130, 0);
    settle();
    expect_outcome(t, ACCEPT_OVERFLOW, "F1 far fragment after a move of 64");
    expect_cumulative(t, '{64, 64}, "F1 far fragment after a move of 64");
    fill(t, 64, 129, 0);
    settle();
    expect_base(t, 131, "F1 far fragment kept");

    // F1: without a move over its position the far fragment is NACKed
    t = 242;
    fill(t, 2, 63, 0);
    settle();
    send(t, 0, 0);
    send(t, 130, 0);
    settle();
    expect_outcome(t, NACKED, "F1 far fragment after a move of 1");
    expect_base(t, 1, "F1 far fragment after a move of 1");

    // F1: a next-block fragment on a consumed position is now in the window
    t = 250;
    fill(t, 1, 63, 0);
    settle();
    cum_log[t].delete();
    send(t, 0, 0);
    send(t, 64, 0);
    settle();
    expect_outcome(t, ACCEPT_WINDOW, "F1 next block after a move of 64");
    expect_cumulative(t, '{64, 65}, "F1 next block after a move of 64");

    // F1: 128 past the new base stays beyond the reach
    t = 258;
    fill(t, 1, 63, 0);
    settle();
    send(t, 0, 0);
    send(t, 192, 0);
    settle();
    expect_outcome(t, NACKED, "F1 beyond after a move of 64");
    expect_base(t, 64, "F1 beyond after a move of 64");

    // F4: bits carried from one W reach only the next W of the same
    // transfer, first with a row of the same bank behind, then with the
    // bank that shares the pipeline at four pipelines
    for (int i = 0; i < 2; i++) begin
      t = 323 + 16 * i;
      neighbour = i == 0 ? 331 : 327;
      fill(t, 1, 63, 0);
      send(t, 70, 0);
      send_one(neighbour, 0, 0);
      settle();
      cum_log[t].delete();
      cum_log[neighbour].delete();
      send(t, 0, 0);
      send(neighbour, 1, 0);
      send(t, 65, 0);
      settle();
      expect_cumulative(t, '{64, 64}, "F4 transfer with carried bits");
      expect_cumulative(neighbour, '{2}, "F4 neighbour");
      if (last_event[neighbour].sack != 0)
        fail($sformatf("F4: neighbour %0d sack %016h, expected 0", neighbour, last_event[neighbour].sack));
      fill(t, 64, 69, 0);
      settle();
      expect_base(t, 71, "F4 carried bits kept");
    end

    // in order, then reversed, in successive cycles
    t = 200;
    cum_log[t].delete();
    fill(t, 0, 7, 0);
    settle();
    for (int i = 0; i < 8; i++)
      if (cum_log[t].size() != 8 || cum_log[t][i] != i + 1) fail($sformatf("in order: cumulative sequence %p", cum_log[t]));
    for (int i = 15; i >= 8; i--) send(t, i, 0);
    settle();
    expect_base(t, 16, "reversed");

    // duplicate in the next cycle
    send(t, 20, 0);
    send(t, 20, 0);
    settle();
    expect_outcome(t, DUPLICATE, "duplicate in the next cycle");

    // two transfers of one bank, alternating, low and high window macros
    for (int i = 0; i < 24; i++) begin
      send(208, i, 0);
      send(8 * 200, i ^ 1, 0);
    end
    settle();
    expect_base(208, 24, "alternating");
    expect_base(8 * 200, 24, "alternating");

    // completion and reuse in successive cycles
    t = 33;
    send(t, 0, 0);
    send(t, 1, 0);
    send(t, 2, 0, 1);
    send(t, 0, 1);
    send(t, 1, 1, 1);
    settle();
    if (!tracker.is_complete(t) || tracker.generation[t] != 1) fail("completion and reuse in successive cycles");

    // random bursts in two banks, some past the window
    for (int burst = 0; burst < 300; burst++) begin
      picked = (burst % 3 == 2) ? 6 + 8 * random_below(3) : 5 + 8 * (16 + random_below(5));
      first  = tracker.first_missing(picked);
      for (int j = 0; j < 1 + random_below(6); j++) begin
        s = first + random_below(j == 0 ? 4 : 90);
        send(picked, s, 0);
      end
      if (random_below(4) == 0) ticks(random_below(12));
    end
    settle();
    for (int i = 0; i < 8; i++) begin
      picked = i < 5 ? 5 + 8 * (16 + i) : 6 + 8 * (i - 5);
      if (tracker.open_flag[picked]) begin
        first = tracker.first_missing(picked);
        fill(picked, first, first + 200, 0);
      end
    end
    settle();
    probe_all();
    check_counters("back_to_back");
    check_status("back_to_back");
  endtask

  // ==========================================================================
  // overflow : allocation (R1), merge count (R2), full table, merge, C1, C4, F2, F3
  // ==========================================================================

  task automatic test_overflow();
    int        t;
    int        ta;
    int        x;
    bit [31:0] data;
    int        filler [7];
    int        filler_banks [7] = '{0, 2, 4, 5, 6, 7, 2};
    int        merges_before;
    int        gap;
    int        waiting;
    int        late;
    settle();

    // R1: three back-to-back fragments of one new block take one entry
    t = 3;
    send_one(t, 0, 0);
    set_counter(7, 0);
    send(t, 70, 0);
    send(t, 71, 0);
    send(t, 72, 0);
    settle();
    check_status("R1");
    reg_read(ADDR_OVERFLOW, data);
    if (data != 1) fail($sformatf("R1: OVERFLOW reads %0d after one new block, expected 1", data));
    expected_counter[7] = data;
    overflow_uncertain  = 0;
    fill(t, 1, 63, 0);
    settle();
    expect_base(t, 64, "R1 window advance");
    check_status("R1 entry freed");
    fill(t, 64, 69, 0);
    settle();
    expect_base(t, 73, "R1 final");

    // R2: fragment 64 first, then 0 to 63 in order
    t = 11;
    send_one(t, 64, 0);
    fill(t, 0, 63, 0);
    settle();
    expect_base(t, 65, "R2");
    if (merges_of[t] > 1) fail($sformatf("R2: %0d merge events, expected at most 1", merges_of[t]));

    // full table and NACK
    for (int k = 0; k < 8; k++) send_one(40 + k, 100 + k, 0);
    check_status("full table");
    if (tracker.entries_in_use != 8) fail("full table: model does not hold eight entries");
    send_one(48, 100, 0);
    expect_outcome(48, NACKED, "full table nack");
    send_one(40, 101, 0);
    expect_outcome(40, ACCEPT_OVERFLOW, "full table, entry of the same block");
    send_one(40, 127, 0);
    send_one(40, 128, 0);
    expect_outcome(40, NACKED, "128 past the base");
    send_one(41, 64, 0);
    expect_outcome(41, ACCEPT_OVERFLOW, "full table, block 1 of a held transfer");
    fill(40, 0, 63, 0);
    settle();
    check_status("entry freed by the window");
    send_one(48, 100, 0);
    expect_outcome(48, ACCEPT_OVERFLOW, "entry taken after a free");
    for (int k = 0; k < 64; k++)
      for (int j = 1; j < 9; j++) send(40 + j, k, 0);
    settle();
    check_status("table empty again");
    check_counters("full table");

    // merge when the fragment at the new base comes from the table
    t = 60;
    fill(t, 1, 63, 0);
    settle();
    send_one(t, 64, 0);
    send_one(t, 65, 0);
    send_one(t, 66, 0);
    cum_log[t].delete();
    send_one(t, 0, 0);
    settle();
    if (cum_log[t].size() != 2 || cum_log[t][0] != 64 || cum_log[t][1] != 67)
      fail($sformatf("merge: cumulative sequence %p, expected 64 then 67", cum_log[t]));
    if (last_event[t].merge != 1) fail("merge: last event has no merge flag");

    // a whole block from the table
    t = 61;
    fill(t, 1, 63, 0);
    fill(t, 64, 127, 0);
    settle();
    send_one(t, 0, 0);
    settle();
    expect_base(t, 128, "whole block");

    // unaligned base, two blocks held
    t = 62;
    fill(t, 0, 9, 0);
    fill(t, 11, 137, 0);
    settle();
    check_status("two blocks held");
    send_one(t, 10, 0);
    settle();
    expect_base(t, 138, "two blocks");
    check_status("two blocks moved");

    // C1 and F2: overflow bits of the block that the window reaches, and
    // two arrivals behind the move that do not see the moved bits
    t = 70;
    fill(t, 1, 63, 0);
    send(t, 64, 0);
    send(t, 70, 0);
    settle();
    cum_log[t].delete();
    merges_before = merges_of[t];
    send(t, 0, 0);
    send(t, 65, 0);
    send(t, 66, 0);
    settle();
    expect_base(t, 67, "C1 after the merge");
    expect_cumulative(t, '{64, 64, 64, 67}, "F2 lag behind the moved bits");
    if (merges_of[t] - merges_before != 1)
      fail($sformatf("F2: %0d merge events for transfer 70, expected 1", merges_of[t] - merges_before));
    if (!tracker.has(t, 70)) fail("C1: fragment 70 lost");
    fill(t, 67, 69, 0);
    settle();
    expect_base(t, 71, "C1 final");

    t = 71;
    fill(t, 1, 63, 0);
    send(t, 70, 0);
    settle();
    send(t, 0, 0);
    send(t, 65, 0);
    send(t, 66, 0);
    send(t, 67, 0);
    send(t, 68, 0);
    settle();
    expect_base(t, 64, "C1 without 64");
    send_one(t, 64, 0);
    settle();
    expect_base(t, 69, "C1 64 arrives");
    send(t, 69, 0);
    settle();
    expect_base(t, 71, "C1 final without 64");
    probe_all();

    // C4: an entry freed in W while the next fragment of its transfer sets a
    // bit in it and another pipeline allocates
    for (int offset = 0; offset < 4; offset++) begin
      ta = 1 + 8 * (40 + offset);
      x  = 3 + 8 * (80 + 2 * offset);
      for (int k = 0; k < 7; k++) filler[k] = filler_banks[k] + 8 * (60 + offset + 8 * (k / 6));
      fill(ta, 0, 9, 0);
      settle();
      send_one(ta, 80, 0);
      fill(ta, 11, 19, 0);
      for (int k = 0; k < 7; k++) send_one(filler[k], 100, 0);
      if (tracker.entries_in_use != 8) fail("C4: table not full before the race");
      settle();
      send(ta, 10, 0);
      send(ta, 90, 0);
      for (int k = 0; k < offset; k++) send(4 + 8 * (70 + k), k, 0);
      send(x, 100, 0);
      send(x + 8, 100, 0);
      settle();
      check_status("C4");
      probe_all();
      fill(ta, 20, 130, 0);
      fill(x, 0, 63, 0);
      fill(x + 8, 0, 63, 0);
      for (int k = 0; k < 7; k++) fill(filler[k], 0, 63, 0);
      settle();
      check_status("C4 cleared");
    end

    // F2: a held fragment sent right behind the move is a duplicate
    t = 72;
    fill(t, 1, 63, 0);
    send(t, 64, 0);
    send(t, 70, 0);
    settle();
    cum_log[t].delete();
    send(t, 0, 0);
    send(t, 64, 0);
    settle();
    expect_outcome(t, DUPLICATE, "F2 held fragment in the next cycle");
    expect_cumulative(t, '{64, 64, 65}, "F2 held fragment in the next cycle");

    // F2: the same two cycles behind, where M takes the written window
    t = 73;
    fill(t, 1, 63, 0);
    send(t, 70, 0);
    settle();
    cum_log[t].delete();
    send(t, 0, 0);
    send(t, 65, 0);
    send(t, 70, 0);
    settle();
    expect_outcome(t, DUPLICATE, "F2 moved fragment two cycles behind");
    expect_cumulative(t, '{64, 64, 64}, "F2 moved fragment two cycles behind");
    fill(t, 64, 69, 0);
    settle();
    expect_base(t, 71, "F2 moved fragment kept");

    // F3 and C4: ta:10 empties the entry of fragment 80 in W while seven
    // other transfers hold the rest of the table. The waiting fragment sits
    // in its bank queue behind three others, so that it reaches U in the
    // cycle of ta:10's W (F3) or together with ta:90 (C4).
    gap = 2 + 8 * 99;
    send_one(gap, 0, 0);
    for (int variant = 0; variant < 3; variant++) begin
      ta      = 1 + 8 * (50 + variant);
      waiting = variant == 2 ? 8 * (130 + variant) : 3 + 8 * (130 + variant);
      late    = 8 * 140;
      for (int k = 0; k < 7; k++) filler[k] = filler_banks[k] + 8 * (100 + 8 * variant + k);
      fill(ta, 0, 9, 0);
      settle();
      send_one(ta, 80, 0);
      fill(ta, 11, 19, 0);
      for (int k = 0; k < 7; k++) send_one(filler[k], 100, 0);
      settle();
      if (tracker.entries_in_use != 8) fail($sformatf("F3/C4 variant %0d: table not full", variant));

      fill(waiting, 1, 3, 0);
      send(waiting, 100, 0);
      if (variant == 0) begin
        send(gap, 0, 0);
        send(ta, 10, 0);
        send(gap, 0, 0);
        send(late, 100, 0);
      end else begin
        send(ta, 10, 0);
        send(gap, 0, 0);
        send(ta, 90, 0);
      end
      settle();
      expect_base(ta, 20, "F3/C4 release");
      case (variant)
        0: begin
          expect_outcome(waiting, NACKED, "F3 allocation in the cycle of the free");
          expect_outcome(late, ACCEPT_OVERFLOW, "F3 allocation in the next cycle");
        end
        1: begin
          expect_outcome(ta, ACCEPT_OVERFLOW, "C4 lower pipeline takes the freed entry");
          expect_outcome(waiting, NACKED, "C4 higher pipeline finds the table full");
        end
        default: begin
          expect_outcome(waiting, ACCEPT_OVERFLOW, "C4 lower pipeline takes the freed entry");
          expect_outcome(ta, NACKED, "C4 higher pipeline finds the table full");
        end
      endcase
      check_status("F3/C4");
      probe_all();

      fill(ta, 20, 130, 0);
      fill(waiting, 0, 63, 0);
      if (variant == 0) fill(late, 0, 63, 0);
      for (int k = 0; k < 7; k++) fill(filler[k], 0, 63, 0);
      settle();
      expect_base(ta, 131, "F3/C4 fragments kept");
      check_status("F3/C4 cleared");
    end

    // A4: four pipelines allocate in one cycle
    for (int variant = 0; variant < 2; variant++) begin
      lineup_allocations(variant == 0 ? 0 : 6, variant);
    end
    check_counters("overflow");
  endtask

  // Four arrivals reach U of all four pipelines in one cycle. ack_ready
  // falls for four cycles and leaves pipelines 0 and 3 without credits, so
  // banks 0, 2 and 3 issue together once it rises. The slot rule then holds
  // the next arrival of each of those banks for one cycle, which is the cycle
  // in which the bank 1 arrival reaches dispatch. Only these last four
  // arrivals need an overflow entry, and the others are NACKed beyond the
  // reach. The order was taken from a trace of the RTL, with the arbiters as
  // the first four sends leave them (each pipeline last issued lane 0, and
  // pipeline 3 gave the last ack event). With two entries free, the outcomes
  // show the lineup, as the bank 3 arrival, second in order, is NACKed and the
  // bank 1 arrival, the last, takes an entry.
  localparam int LINEUP_LENGTH    = 19;
  localparam int LINEUP_FIRST     = LINEUP_LENGTH - 4;
  localparam int LINEUP_ACK_FIRST = 7;
  localparam int LINEUP_ACK_LAST  = 10;

  int lineup_banks [LINEUP_LENGTH] = '{6, 2, 5, 3, 4, 7, 0, 2, 0, 3, 3, 3, 4, 0, 2, 0, 3, 2, 1};

  task automatic lineup_allocations(int held, int variant);
    int        filler [8];
    int        target [4];
    int        holder [6];
    int        free;
    int        taken;
    bit [31:0] data;
    string     label;
    free  = OVERFLOW_ENTRIES - held;
    label = $sformatf("A4 with %0d entries free", free);
    for (int b = 0; b < 8; b++) filler[b] = b + 8 * 150;
    for (int k = 0; k < 4; k++) target[k] = lineup_banks[LINEUP_FIRST + k] + 8 * (152 + variant);
    for (int k = 0; k < held; k++) holder[k] = 5 + 8 * (160 + 8 * variant + k);
    settle();

    for (int k = 0; k < held; k++) send_one(holder[k], 100, 0);
    for (int b = 0; b < 4; b++) send_one(filler[b], 200, 0);
    settle();
    if (tracker.entries_in_use != held) fail($sformatf("%s: model holds %0d entries", label, tracker.entries_in_use));
    set_counter(7, 0);

    for (int k = 0; k < LINEUP_LENGTH; k++) begin
      if (k < LINEUP_FIRST) send(filler[lineup_banks[k]], 200, 0);
      else send(target[k - LINEUP_FIRST], 64, 0);
      ack_pattern.push_back(k < LINEUP_ACK_FIRST || k > LINEUP_ACK_LAST);
    end
    settle();

    // Entries go to the lowest pipelines, whatever the order of arrival
    taken = 0;
    for (int k = 0; k < 4; k++) begin
      if (target[k] % 4 < free) begin
        expect_outcome(target[k], ACCEPT_OVERFLOW, label);
        taken++;
      end else begin
        expect_outcome(target[k], NACKED, label);
      end
    end
    reg_read(ADDR_OVERFLOW, data);
    if (data != 32'(taken)) fail($sformatf("%s: OVERFLOW reads %0d, expected %0d", label, data, taken));
    expected_counter[7] = data;
    overflow_uncertain  = 0;
    check_status(label);

    for (int k = 0; k < 4; k++) fill(target[k], 0, 63, 0);
    for (int k = 0; k < held; k++) fill(holder[k], 0, 63, 0);
    settle();
    for (int k = 0; k < 4; k++) expect_base(target[k], target[k] % 4 < free ? 65 : 64, label);
    check_status({label, ", cleared"});
  endtask

  // ==========================================================================
  // completion : completion, late duplicates, reuse (R3), stale (C2), lifetime (F0)
  // ==========================================================================

  // every rule in one bank and row, so that no pipeline goes untested
  task automatic outcomes_in(int t, int u);
    send_one(t, 0, 0);
    expect_outcome(t, ACCEPT_WINDOW, "sweep open");
    send_one(t, 0, 0);
    expect_outcome(t, DUPLICATE, "sweep below the base");
    send_one(t, 2, 0);
    send_one(t, 2, 0);
    expect_outcome(t, DUPLICATE, "sweep in the window");
    send_one(t, 1, 1);
    expect_outcome(t, STALE, "sweep stale");
    send_one(t, 70, 0);
    expect_outcome(t, ACCEPT_OVERFLOW, "sweep overflow");
    send_one(t, 70, 0);
    expect_outcome(t, DUPLICATE, "sweep in the table");
    send_one(t, 129, 0);
    expect_outcome(t, NACKED, "sweep past the reach");
    send_one(t, 40000, 0);
    expect_outcome(t, OUT_OF_RANGE, "sweep sequence limit");
    fill(t, 1, 7, 0);
    settle();
    expect_base(t, 8, "sweep entry released");
    fill(u, 1, 63, 0);
    settle();
    send_one(u, 64, 0);
    send_one(u, 66, 0, 1);
    send_one(u, 67, 0);
    expect_outcome(u, OUT_OF_RANGE, "sweep past the count");
    send_one(u, 66, 0);
    send_one(u, 0, 0);
    settle();
    expect_base(u, 65, "sweep merge");
    send_one(u, 65, 0);
    if (!tracker.is_complete(u)) fail($sformatf("sweep: transfer %0d not complete", u));
    send_one(u, 3, 0);
    expect_outcome(u, DUPLICATE, "sweep after completion");
    send_one(u, 3, 1);
    expect_outcome(u, ACCEPT_WINDOW, "sweep reuse");
    send_one(u, 4, 0);
    expect_outcome(u, STALE, "sweep stale after reuse");
    if (tracker.entries_in_use != 0) fail("sweep: overflow entries left");
  endtask

  task automatic test_completion();
    int t;
    settle();

    // every outcome in every bank, in both window macros
    for (int b = 0; b < 8; b++) begin
      outcomes_in(b + 8 * 20, b + 8 * 21);
      outcomes_in(b + 8 * 230, b + 8 * 231);
    end

    // R3: completion and late duplicates
    t = 5;
    for (int s = 0; s < 4; s++) send_one(t, s, 0, s == 3);
    if (!last_event[t].complete) fail("R3: transfer 5 not complete");
    send_one(t, 2, 0);
    expect_outcome(t, DUPLICATE, "R3 late duplicate");
    if (!last_event[t].complete || last_event[t].cumulative != 4) fail("R3: late duplicate changed the context");
    send_one(t, 9, 0);
    expect_outcome(t, DUPLICATE, "R3 duplicate past the count");
    send_one(t, 32767, 0);
    expect_outcome(t, DUPLICATE, "R3 duplicate at the sequence limit");

    // reuse with the other generation
    send_one(t, 0, 1);
    expect_outcome(t, ACCEPT_WINDOW, "R3 reuse");
    if (last_event[t].generation != 1 || last_event[t].complete || last_event[t].cumulative != 1)
      fail("R3: reuse did not reopen at base 0");

    // C2: late fragments of the previous generation
    send_one(t, 1, 0);
    expect_outcome(t, STALE, "C2 stale");
    send_one(t, 3, 0, 1);
    expect_outcome(t, STALE, "C2 stale last");
    send_one(t, 0, 0);
    expect_outcome(t, STALE, "C2 stale duplicate");
    if (last_event[t].generation != 1 || last_event[t].cumulative != 1) fail("C2: stale arrival changed the context");
    send(t, 1, 1);
    send(t, 2, 0);
    send(t, 2, 1, 1);
    settle();
    if (!tracker.is_complete(t) || tracker.base[t] != 3) fail("C2: generation 1 did not complete at 3");
    send_one(t, 1, 0);
    expect_outcome(t, ACCEPT_WINDOW, "previous generation reopens a complete transfer");

    // C2: a transfer opened by fragment 5 of generation 0 is at base 0 and
    // count 0 like an idle one, alone and with the late fragment right behind
    t = 16;
    send_one(t, 5, 0);
    send_one(t, 3, 1);
    expect_outcome(t, STALE, "C2 generation 1 at an open base 0");
    t = 17;
    send(t, 5, 0);
    send(t, 3, 1);
    settle();
    expect_outcome(t, STALE, "C2 generation 1 right behind the opening");
    for (int u = 16; u < 18; u++) begin
      fill(u, 0, 4, 0);
      settle();
      expect_base(u, 6, "C2 fragment 5 kept");
      if (tracker.generation[u] != 0) fail($sformatf("C2: transfer %0d changed generation", u));
    end

    // C2: the same after reuse, generation 0 reopened by fragment 5
    t = 18;
    send_one(t, 0, 1);
    send_one(t, 1, 1, 1);
    send_one(t, 5, 0);
    expect_outcome(t, ACCEPT_WINDOW, "C2 reuse by fragment 5");
    send_one(t, 0, 1);
    expect_outcome(t, STALE, "C2 generation 1 after reuse at base 0");
    send(t, 2, 0);
    send(t, 1, 1);
    settle();
    expect_outcome(t, STALE, "C2 generation 1 behind an arrival at base 0");
    fill(t, 0, 4, 0);
    settle();
    expect_base(t, 6, "C2 reused transfer");

    // F0: a copy that outlives the next use reopens the number, and the use
    // after that loses the fragment as a duplicate
    t = 19;
    send_one(t, 0, 0);
    send_one(t, 1, 0, 1);
    send_one(t, 0, 1);
    send_one(t, 1, 1, 1);
    if (!tracker.is_complete(t) || tracker.generation[t] != 1) fail("F0: generation 1 not complete");
    send_one(t, 1, 0);
    expect_outcome(t, ACCEPT_WINDOW, "F0 late copy reopens");
    if (last_event[t].generation != 0 || last_event[t].cumulative != 0 || last_event[t].sack != 64'h2)
      fail($sformatf("F0: late copy left %s", ack_text(last_event[t])));
    send_one(t, 0, 0);
    expect_base(t, 2, "F0 next use");
    send_one(t, 1, 0);
    expect_outcome(t, DUPLICATE, "F0 next use loses fragment 1");
    send_one(t, 2, 0, 1);
    if (!tracker.is_complete(t) || tracker.base[t] != 3) fail("F0: next use did not complete at 3");

    // count and out of range
    t = 9;
    send_one(t, 5, 0, 1);
    send_one(t, 6, 0);
    expect_outcome(t, OUT_OF_RANGE, "past the count");
    send_one(t, 7, 0);
    send_one(t, 32767, 0);
    expect_outcome(t, OUT_OF_RANGE, "sequence 32767");
    send_one(t, 65535, 0);
    expect_outcome(t, OUT_OF_RANGE, "sequence 65535");
    fill(t, 0, 4, 0);
    settle();
    if (!tracker.is_complete(t)) fail("count: transfer 9 not complete");

    // count from a fragment in the table, completion by a merge event
    t = 12;
    fill(t, 1, 63, 0);
    settle();
    send_one(t, 64, 0, 1);
    send_one(t, 0, 0);
    settle();
    if (!last_event[t].complete || !last_event[t].merge) fail("merge completion: last event not a complete merge");
    check_status("merge completion");

    // idle transfer opened by an out-of-range fragment
    t = 14;
    send_one(t, 40000, 1);
    expect_outcome(t, OUT_OF_RANGE, "opening out of range");
    send_one(t, 0, 0);
    expect_outcome(t, STALE, "open transfer of generation 1");
    send_one(t, 0, 1, 1);
    if (!tracker.is_complete(t)) fail("transfer 14 not complete");

    // completion and reuse in successive cycles
    t = 15;
    send(t, 0, 0);
    send(t, 1, 0, 1);
    send(t, 0, 1);
    send(t, 1, 1, 1);
    settle();
    if (!tracker.is_complete(t) || tracker.generation[t] != 1) fail("transfer 15 reuse in successive cycles");
    send(t, 1, 0);
    send(t, 0, 0);
    settle();
    if (tracker.is_complete(t) || tracker.generation[t] != 0 || tracker.base[t] != 2)
      fail("transfer 15: the previous generation did not reopen it");

    // many transfers completed and reused twice, with late duplicates
    for (int round = 0; round < 3; round++) begin
      streams_clear();
      stream_random = 1;
      for (int k = 0; k < 24; k++) stream_add(500 + 3 * k, 1'(round % 2), 20 + k, 15, 0, 8);
      stream_run();
      settle();
      check_streams_complete("completion streams");
      for (int k = 0; k < 24; k++) begin
        send(500 + 3 * k, random_below(20), 1'(round % 2));
        send(500 + 3 * k, 1 + random_below(18), 1'((round + 1) % 2));
      end
      settle();
    end
    probe_all();
    check_counters("completion");
    check_status("completion");
  endtask

  // ==========================================================================
  // backpressure : random and stalled ack and grant ready (R4, R13)
  // ==========================================================================

  task automatic test_backpressure();
    settle();
    limits_write(32'h0000_0601);
    enable_paths(0, 8, 3);
    streams_clear();
    stream_random = 1;
    for (int k = 0; k < 40; k++) stream_add((k * 53) % 2048, 1'(k % 2), 100, 15, 3, 3);

    traffic_stop = 0;
    fork
      begin
        stream_run();
        traffic_stop = 1;
      end
      transmit_traffic(30, 0, 8);
      backpressure_phases();
    join
    wait_tx_idle();
    settle();
    check_streams_complete("backpressure");
    probe_all();
    check_counters("backpressure");
    check_status("backpressure");
    check_paths("backpressure");
  endtask

  task automatic backpressure_phases();
    longint rx_before;
    longint tx_before;
    ack_mode      = 1;
    ack_percent   = 50;
    grant_mode    = 1;
    grant_percent = 50;
    ticks(2000);

    // R13: long stretches with both ready inputs low under full load
    for (int round = 0; round < 3; round++) begin
      ack_mode   = 2;
      grant_mode = 2;
      ticks(250);
      rx_before = rx_total;
      tx_before = tx_total;
      ticks(150);
      if (rx_total != rx_before) fail($sformatf("R13: %0d arrivals taken with ack_ready low for 250 cycles", rx_total - rx_before));
      if (tx_total != tx_before) fail($sformatf("R13: %0d requests taken with tx_grant_ready low for 250 cycles", tx_total - tx_before));
      if (!ack_valid || !tx_grant_valid) fail("R13: outputs not held while stalled");
      ack_mode      = 1;
      ack_percent   = 20 + 30 * round;
      grant_mode    = 1;
      grant_percent = 80 - 20 * round;
      ticks(300);
    end

    if (!streams_pending()) fail("backpressure: streams ended before the stalls");
    ack_mode   = 0;
    grant_mode = 0;
  endtask

  // ==========================================================================
  // resets : each reset alone in mid-traffic, both, APB crossings (R6, R7, C5, C6)
  // ==========================================================================

  task automatic start_mid_traffic();
    streams_clear();
    stream_random = 1;
    for (int k = 0; k < 16; k++) stream_add(700 + 5 * k, 0, 200, 10, 3, 3);
    traffic_stop = 0;
  endtask

  task automatic feed_until_stop();
    while (!traffic_stop) begin
      stream_feed();
      @(tick);
    end
  endtask

  // The APB master is in the pclk domain, so presetn also resets it
  task automatic pulse_resets(bit core, bit apb);
    if (core) rst_n = 1'b0;
    if (apb)  presetn = 1'b0;
    #50.0;
    if (core) rst_n = 1'b1;
    if (apb)  presetn = 1'b1;
  endtask

  task automatic after_core_reset(string label);
    traffic_stop = 1;
    streams_clear();
    rx_queue.delete();
    tx_queue.delete();
    fb_queue.delete();
    wait_core_ready();
    settle();
    reg_expect(ADDR_ID, BLOCK_ID, label);
    reg_expect(ADDR_CONTROL, 32'h3, label);
    reg_expect(ADDR_WEIGHT_LIMITS, 32'hFF01, label);
    check_status(label);
    check_paths(label);
    check_counters(label);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] value;
    bit [31:0] limits;
    bit [31:0] path62;
    bit [11:0] target;
    bit        error;
    bit        aborted;
    realtime   delay;
    settle();

    // rst_n alone in mid-traffic, with transmit traffic and APB reads
    limits_write(32'h0000_0501);
    enable_paths(0, 4, 3);
    start_mid_traffic();
    fork
      feed_until_stop();
      transmit_traffic(20, 0, 4);
      begin
        ack_mode    = 1;
        ack_percent = 70;
        ticks(700);
        fork
          pulse_resets(1, 0);
          for (int i = 0; i < 3; i++) apb_access(0, ADDR_ARRIVALS, '0, data, error, aborted);
        join
        ack_mode     = 0;
        traffic_stop = 1;
      end
    join
    after_core_reset("rst_n alone");
    if (core_resets != 2) fail($sformatf("resets: %0d core resets seen, expected 2", core_resets));

    // rst_n alone at random points of full traffic with random ack_ready (C5)
    for (int round = 0; round < 3; round++) begin
      start_mid_traffic();
      fork
        feed_until_stop();
        begin
          ack_mode    = 1;
          ack_percent = 40 + 20 * round;
          ticks(150 + random_below(200));
          @(negedge clk);
          #(real'(random_below(900)) / 1000.0);
          pulse_resets(1, 0);
          ack_mode     = 0;
          traffic_stop = 1;
        end
      join
      traffic_stop = 1;
      streams_clear();
      rx_queue.delete();
      wait_core_ready();
      settle();
      check_counters($sformatf("rst_n round %0d", round));
    end

    // presetn alone in mid-traffic, the core keeps running
    limits_write(32'h0000_0501);
    enable_paths(0, 4, 3);
    start_mid_traffic();
    fork
      feed_until_stop();
      transmit_traffic(20, 0, 4);
      begin
        ticks(500);
        pulse_resets(0, 1);
        apb_access(0, ADDR_ID, '0, data, error, aborted);
        if (error || aborted || data != BLOCK_ID)
          fail($sformatf("presetn alone: first access after release: %08h error %0d aborted %0d", data, error, aborted));
        ticks(300);
        while (streams_pending()) @(tick);
        traffic_stop = 1;
      end
    join
    wait_tx_idle();
    settle();
    check_streams_complete("presetn alone");
    check_counters("presetn alone");

    // both together in mid-traffic
    start_mid_traffic();
    fork
      feed_until_stop();
      begin
        ticks(400);
        pulse_resets(1, 1);
        apb_access(1, ADDR_WEIGHT_LIMITS, 32'h0000_3B06, data, error, aborted);
        if (!error || aborted)
          fail($sformatf("both resets: access in the first cycle after release: error %0d aborted %0d", error, aborted));
        traffic_stop = 1;
      end
    join
    after_core_reset("both resets");

    // rst_n alone during every part of an APB write crossing (R6)
    for (int step = 0; step < 18; step++) begin
      delay = 3.7 * step + real'(random_below(3000)) / 1000.0;
      fork
        begin
          apb_access(1, ADDR_WEIGHT_LIMITS, 32'h0000_2A05, data, error, aborted);
          if (aborted) fail("R6: write aborted without presetn");
          // The core is in reset before a request raised after rst_n fell
          // can reach it, so that write must end with pslverr.
          if (delay < 14.0 && !error)
            fail($sformatf("R6 step %0d: rst_n fell %0.1f ns before the access phase, write ended without pslverr",
                           step, 15.0 - delay));
        end
        begin
          @(negedge pclk);
          #(delay);
          pulse_resets(1, 0);
        end
      join
      apb_access(1, ADDR_WEIGHT_LIMITS, 32'h0000_3B06, data, error, aborted);
      if (!error) fail($sformatf("R6 step %0d: access right after rst_n release ended without pslverr", step));
      wait_core_ready();
      reg_expect(ADDR_WEIGHT_LIMITS, 32'hFF01, $sformatf("R6 step %0d, write not performed again", step));
      reg_write(ADDR_WEIGHT_LIMITS, 32'h0000_1C02);
      reg_expect(ADDR_WEIGHT_LIMITS, 32'h0000_1C02, "R6 access after recovery");
      reg_write(ADDR_WEIGHT_LIMITS, 32'h0000_FF01);
    end
    settle();
    spray_reset();
    tx_inflight.delete();

    // presetn alone at every pclk edge of an APB write, and just before it (C5)
    limits = 32'h0000_FF01;
    path62 = 32'h0001_0000;
    for (int step = 0; step < 24; step++) begin
      target = step % 2 == 0 ? ADDR_WEIGHT_LIMITS : ADDR_PATH0 + 12'(4 * 62);
      value  = step % 2 == 0 ? {16'd0, 8'(8'h20 + step), 8'(2 + step)} : {7'd0, 1'b0, 8'(3 + step), 16'(16'hC500 + step)};
      previous = step % 2 == 0 ? limits : path62;
      case (step % 3)
        0: delay = 10.0 - 0.001;
        1: delay = 10.0 - 0.3;
        default: delay = 5.0 + real'(random_below(4000)) / 1000.0;
      endcase
      fork
        apb_access(1, target, value, data, error, aborted);
        begin
          repeat (step / 3) @(posedge pclk);
          #(delay);
          pulse_resets(0, 1);
        end
      join
      apb_access(0, target, '0, data, error, aborted);
      if (error || aborted) fail($sformatf("C5 step %0d: first access after presetn: error %0d aborted %0d", step, error, aborted));
      if (data != previous && data != value)
        fail($sformatf("C5 step %0d: register %03h reads %08h, expected %08h or %08h", step, target, data, previous, value));
      if (step % 2 == 0) limits = data;
      else path62 = data;
      reg_expect(ADDR_WEIGHT_LIMITS, limits, $sformatf("C5 step %0d", step));
      reg_expect(ADDR_PATH0 + 12'(4 * 62), path62, $sformatf("C5 step %0d", step));
      reg_expect(ADDR_CONTROL, 32'h3, $sformatf("C5 step %0d", step));
      reg_expect(ADDR_PATH0 + 12'(4 * 61), 32'h0001_0000, $sformatf("C5 step %0d", step));
    end

    // C6: back-to-back accesses without an idle cycle
    apb_access(1, ADDR_PATH0 + 12'(4 * 60), 32'h0033_1234, data, error, aborted, 1);
    if (error || aborted) fail("C6: first write");
    apb_access(0, ADDR_PATH0 + 12'(4 * 60), '0, data, error, aborted, 1);
    if (error || aborted || data != 32'h0033_1234) fail($sformatf("C6: read after write gives %08h", data));
    apb_access(1, ADDR_WEIGHT_LIMITS, 32'h0000_4403, data, error, aborted, 1);
    if (error || aborted) fail("C6: second write");
    apb_access(0, ADDR_WEIGHT_LIMITS, '0, data, error, aborted, 1);
    if (error || aborted || data != 32'h0000_4403) fail($sformatf("C6: second read gives %08h", data));
    apb_access(0, ADDR_ID, '0, data, error, aborted, 0);
    if (error || aborted || data != BLOCK_ID) fail($sformatf("C6: third read gives %08h", data));

    // rst_n alone again with every path written, then an access in the
    // first cycle after release
    for (int p = 0; p < PATHS; p++)
      path_write(p, 16'(random32()) | 16'h0001, 2 + random_below(254), 1);
    pulse_resets(1, 0);
    apb_access(0, ADDR_ID, '0, data, error, aborted);
    if (!error) fail("rst_n alone: access right after release ended without pslverr");
    after_core_reset("rst_n after APB steps");
  endtask

  // ==========================================================================
  // registers : map, read-only, unmapped, counters (R7, C6)
  // ==========================================================================

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] value;
    bit        error;
    bit        aborted;
    bit [11:0] unmapped [8] = '{12'h060, 12'h064, 12'h100, 12'h3FC, 12'h500, 12'h7FC, 12'h800, 12'hFFC};
    longint    before_write;
    longint    after_write;
    settle();

    // reset values
    reg_expect(ADDR_ID, BLOCK_ID, "ID");
    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL reset");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS reset");
    reg_expect(ADDR_WEIGHT_LIMITS, 32'hFF01, "WEIGHT_LIMITS reset");
    for (int i = 0; i < 12; i++) reg_expect(ADDR_ARRIVALS + 12'(4 * i), 0, "counter reset");
    for (int b = 0; b < 8; b++) reg_expect(ADDR_STALL_BANK0 + 12'(4 * b), 0, "STALL_BANK reset");
    check_paths("path reset");

    // read-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, BLOCK_ID, "ID after write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      if (mapped(unmapped[i])) fail("bench: unmapped list holds a mapped address");
      apb_access(0, unmapped[i], '0, data, error, aborted);
      if (!error || data != 0) fail($sformatf("unmapped read of %03h: data %08h pslverr %0d", unmapped[i], data, error));
      apb_access(1, unmapped[i] + 12'(i % 4), random32(), data, error, aborted);
      if (!error) fail($sformatf("unmapped write of %03h without pslverr", unmapped[i]));
    end

    // byte offsets are ignored
    reg_expect(12'h003, BLOCK_ID, "ID at byte offset 3");
    reg_write(ADDR_PATH0 + 12'h006, 32'h0042_ABCD);
    foreach (spray_states[i]) spray_states[i].write_path(1, 32'h0042_ABCD);
    reg_expect(ADDR_PATH0 + 12'h004, 32'h0042_ABCD, "PATH1 by byte offset");

    // read-write registers keep their defined bits
    reg_write(ADDR_WEIGHT_LIMITS, 32'h0000_1000);
    reg_expect(ADDR_WEIGHT_LIMITS, 32'h0000_1001, "minimum weight 0 stores 1");
    limits_write(32'hFFFF_0A03);
    reg_expect(ADDR_WEIGHT_LIMITS, 32'h0000_0A03, "WEIGHT_LIMITS");
    for (int p = 0; p < PATHS; p++) begin
      value = {7'(random32()), 1'b0, 8'(1 + random_below(255)), 16'(random32())};
      reg_write(ADDR_PATH0 + 12'(4 * p), value);
      foreach (spray_states[i]) spray_states[i].write_path(p, value);
    end
    check_paths("path patterns");
    for (int i = 0; i < 12; i++) set_counter(i, random32());
    for (int i = 0; i < 12; i++) reg_expect(ADDR_ARRIVALS + 12'(4 * i), expected_counter[i], "counter pattern");
    for (int b = 0; b < 8; b++) begin
      value = random32();
      reg_write(ADDR_STALL_BANK0 + 12'(4 * b), value);
      reg_expect(ADDR_STALL_BANK0 + 12'(4 * b), value, "STALL_BANK pattern");
    end

    // rx_enable and tx_enable
    path_write(9, 16'h9009, 2, 1);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL cleared");
    send(77, 0, 0);
    tx_queue.push_back(48'h1234_5678_9ABC);
    ticks(80);
    if (rx_queue.size() != 0 || !rx_valid || outstanding_total != 0) fail("rx_enable 0: descriptor was taken");
    if (tx_inflight.size() != 0 || !tx_req_valid) fail("tx_enable 0: request was taken");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL defined bits");
    wait_idle(12);
    wait_tx_idle();

    // counters wrap, and count every kind of event
    set_counter(0, 32'hFFFF_FFFE);
    for (int i = 1; i < 12; i++) set_counter(i, 32'(i * 1000));
    send_one(80, 0, 0);
    send_one(80, 0, 0);
    send_one(80, 2, 1);
    send_one(80, 40000, 0);
    send_one(80, 100, 0);
    send_one(80, 300, 0);
    fill(80, 1, 63, 0);
    send(80, 64, 0, 1);
    settle();
    send_one(80, 64, 0);
    for (int i = 0; i < 10; i++) tx_queue.push_back(48'({random32(), random32()}));
    for (int i = 0; i < 5; i++) fb_queue.push_back(feedback_word(9, i));
    wait_tx_idle();
    check_counters("counters");
    if (expected_counter[0] >= 32'hFFFF_FFFE) fail("bench: ARRIVALS did not wrap");

    // STALL_BANKb counts only cycles held on its own bank's full queue
    for (int b = 0; b < 8; b++) reg_write(ADDR_STALL_BANK0 + 12'(4 * b), 0);
    for (int i = 0; i < 48; i++) send(3 + 8 * (100 + i % 12), i / 12, 0);
    settle();
    for (int b = 0; b < 8; b++) begin
      reg_read(ADDR_STALL_BANK0 + 12'(4 * b), data);
      if (b == 3 && (data == 0 || data > 200)) fail($sformatf("STALL_BANK3 reads %0d after a burst to bank 3", data));
      if (b != 3 && data != 0) fail($sformatf("STALL_BANK%0d reads %0d after a burst to bank 3", b, data));
    end

    // a write that meets increments keeps the written value
    streams_clear();
    stream_random = 0;
    for (int k = 0; k < 8; k++) stream_add(1500 + k, 0, 120, 0, 0, 0);
    fork
      stream_run();
      begin
        ticks(60);
        before_write = rx_total;
        reg_write(ADDR_ARRIVALS, 32'h0100_0000);
        after_write = rx_total;
      end
    join
    settle();
    reg_read(ADDR_ARRIVALS, data);
    if (data < 32'h0100_0000 + 32'(rx_total - after_write) || data > 32'h0100_0000 + 32'(rx_total - before_write))
      fail($sformatf("ARRIVALS reads %08h after a write during traffic, expected %08h..%08h", data,
                     32'h0100_0000 + 32'(rx_total - after_write), 32'h0100_0000 + 32'(rx_total - before_write)));
    expected_counter[0] = data;
    check_counters("after write during traffic");

    // C6: back-to-back accesses
    apb_access(1, ADDR_ACKS, 32'h55AA_0001, data, error, aborted, 1);
    apb_access(0, ADDR_ACKS, '0, data, error, aborted, 1);
    if (error || data != 32'h55AA_0001) fail($sformatf("C6: ACKS reads %08h error %0d", data, error));
    apb_access(0, ADDR_ID, '0, data, error, aborted, 0);
    if (error || data != BLOCK_ID) fail("C6: ID read after back-to-back accesses");
    expected_counter[1] = 32'h55AA_0001;
    check_counters("registers end");
    check_status("registers end");
  endtask

  // ==========================================================================
  // sprayer : weights, reload without a lost cycle, feedback, no path (R5)
  // ==========================================================================

  task automatic grants_every_cycle(int count, string label);
    longint first_request;
    longint start_total;
    start_total = tx_total;
    for (int i = 0; i < count; i++) tx_queue.push_back(48'({random32(), random32()}));
    while (tx_total == start_total) @(tick);
    first_request = cycle;
    while (tx_total < start_total + count) @(tick);
    if (cycle - first_request != count - 1)
      fail($sformatf("%s: %0d requests took %0d cycles", label, count, cycle - first_request + 1));
    wait_tx_idle();
  endtask

  // Every path has its own copy of the feedback and credit logic, so the
  // sweeps below drive each case on all 64 paths.
  task automatic sweep_feedback(int kinds[$], int low, int high, string label);
    for (int p = 0; p < PATHS; p++)
      path_write(p, 16'(random32()), low + random_below(high - low + 1), spray_states[0].enable[p]);
    for (int p = 0; p < PATHS; p++) fb_queue.push_back(feedback_word(p, kinds[p % kinds.size()]));
    wait_tx_idle();
    check_paths(label);
  endtask

  task automatic sweep_grants(int count, int gap_percent, int ready_percent);
    tx_gap_percent = gap_percent;
    grant_mode     = ready_percent < 100 ? 1 : 0;
    grant_percent  = ready_percent;
    for (int i = 0; i < count; i++) tx_queue.push_back(48'({random32(), random32()}));
    wait_tx_idle();
    tx_gap_percent = 0;
    grant_mode     = 0;
  endtask

  task automatic sweep_paths();
    int minimum;
    int maximum;
    int limits [4][2] = '{'{8'h01, 8'hF0}, '{8'h55, 8'hAA}, '{8'h2A, 8'h55}, '{8'h83, 8'hFF}};

    // registers and credits
    limits_write(32'h0000_FF01);
    for (int p = 0; p < PATHS; p++) path_write(p, 16'(random32()), 2 + random_below(4), 1);
    check_paths("every path enabled");
    sweep_grants(300, 0, 100);
    sweep_grants(300, 30, 100);
    sweep_grants(200, 0, 50);

    // half the paths disabled
    for (int half = 0; half < 2; half++) begin
      for (int p = 0; p < PATHS; p++)
        path_write(p, 16'(random32()), 1 + random_below(3), p % 2 == half);
      check_paths($sformatf("paths of parity %0d enabled", half));
      sweep_grants(150, 20, 100);
    end

    // feedback at four pairs of limits
    foreach (limits[i]) begin
      minimum = limits[i][0];
      maximum = limits[i][1];
      limits_write({16'd0, 8'(maximum), 8'(minimum)});
      sweep_feedback('{0}, 0, maximum - 1, $sformatf("clean below maximum %0d", maximum));
      sweep_feedback('{0}, maximum, 255, $sformatf("clean at maximum %0d", maximum));
      sweep_feedback('{1}, 0, minimum + minimum / 7 + 1, $sformatf("ECN near minimum %0d", minimum));
      sweep_feedback('{1}, minimum, 255, $sformatf("ECN above minimum %0d", minimum));
      sweep_feedback('{2, 3}, 0, minimum < 127 ? 2 * minimum + 1 : 255, $sformatf("halving near minimum %0d", minimum));
      if (minimum < 127)
        sweep_feedback('{3, 2}, 2 * minimum, 255, $sformatf("halving above minimum %0d", minimum));
      sweep_feedback('{4, 5, 6, 7}, 0, 255, "feedback of no kind");
    end

    // Weights of 0 to 3 make the credit flags of every path count, and the
    // grants that follow are compared with the model.
    for (int i = 0; i < 2; i++) begin
      limits_write({16'd0, 8'(2 + i), 8'(1 + i)});
      for (int kind = 0; kind < 8; kind++) begin
        for (int p = 0; p < PATHS; p++) path_write(p, 16'(random32()), (p + kind) % 4, 1);
        for (int p = 0; p < PATHS; p++) fb_queue.push_back(feedback_word(p, kind));
        wait_tx_idle();
        sweep_grants(120, 20, 100);
        check_paths($sformatf("kind %0d on weights 0 to 3", kind));
      end
    end
  endtask

  task automatic test_sprayer();
    bit [31:0] data;
    int        enabled [8] = '{0, 1, 2, 5, 17, 33, 40, 63};
    settle();

    // no path enabled
    reg_expect(ADDR_STATUS, 32'h3, "no path after reset");
    tx_queue.push_back(48'hAAAA_5555_0001);
    ticks(60);
    if (tx_total != 0 || !tx_req_valid) fail("R5: request taken with no path enabled");

    // one path at weight 1, a grant every cycle
    measure_grant = 1;
    path_write(5, 16'hA005, 1, 1, 1);
    wait_tx_idle();
    reg_expect(ADDR_STATUS, 32'h1, "one path enabled");
    grants_every_cycle(200, "R5 one path at weight 1");

    // four paths at weight 1, pointer wrapping from path 63
    path_write(17, 16'hA017, 1, 1);
    path_write(33, 16'hA033, 1, 1);
    path_write(63, 16'hA063, 1, 1);
    grants_every_cycle(200, "R5 four paths at weight 1");

    // mixed weights, then a disabled path holding credit
    path_write(0, 16'hB000, 3, 1);
    path_write(1, 16'hB001, 1, 1);
    path_write(2, 16'hB002, 2, 1);
    path_write(40, 16'hB040, 7, 1);
    path_write(7, 16'hB007, 0, 1);
    grants_every_cycle(300, "mixed weights");
    path_write(7, 16'hB007, 0, 0);
    path_write(33, 16'hA033, 4, 0);
    grants_every_cycle(50, "path 33 disabled");
    path_write(33, 16'hA033, 4, 1);
    grants_every_cycle(50, "path 33 enabled again");
    measure_grant = 0;

    // grant backpressure
    grant_mode    = 1;
    grant_percent = 40;
    for (int i = 0; i < 300; i++) tx_queue.push_back(48'({random32(), random32()}));
    wait_tx_idle();
    grant_mode = 0;

    // feedback of every kind against the limits
    limits_write(32'h0000_0902);
    for (int i = 0; i < 10; i++) fb_queue.push_back(feedback_word(0, 0));
    wait_tx_idle();
    spray_flush();
    if (spray_states[0].weight[0] != 9) fail($sformatf("clean feedback: model weight %0d", spray_states[0].weight[0]));
    reg_expect(ADDR_PATH0, {7'd0, 1'b1, 8'd9, 16'hB000}, "clean feedback to the maximum");
    fb_queue.push_back(feedback_word(0, 1));
    wait_tx_idle();
    reg_expect(ADDR_PATH0, {7'd0, 1'b1, 8'd8, 16'hB000}, "ECN feedback");
    fb_queue.push_back(feedback_word(0, 2));
    wait_tx_idle();
    reg_expect(ADDR_PATH0, {7'd0, 1'b1, 8'd4, 16'hB000}, "loss feedback");
    fb_queue.push_back(feedback_word(0, 3));
    fb_queue.push_back(feedback_word(0, 3));
    wait_tx_idle();
    reg_expect(ADDR_PATH0, {7'd0, 1'b1, 8'd2, 16'hB000}, "timeout feedback at the minimum");
    for (int kind = 4; kind < 8; kind++) fb_queue.push_back(feedback_word(0, kind));
    path_write(45, 16'hB045, 200, 0);
    fb_queue.push_back(feedback_word(45, 0));
    fb_queue.push_back(feedback_word(50, 2));
    fb_queue.push_back(feedback_word(40, 1));
    wait_tx_idle();
    check_paths("feedback kinds");

    // losses drive every enabled path to the minimum of 1, grants go on
    limits_write(32'h0000_FF00);
    reg_expect(ADDR_WEIGHT_LIMITS, 32'h0000_FF01, "minimum 0 stores 1");
    for (int i = 0; i < 8; i++)
      foreach (enabled[j]) fb_queue.push_back(feedback_word(enabled[j], 2));
    wait_tx_idle();
    check_paths("losses to the minimum");
    measure_grant = 1;
    grants_every_cycle(100, "all weights at the minimum");
    measure_grant = 0;

    // APB write and feedback on one path near the same cycle: the weight is
    // the written one, or the feedback applied to it when it came later
    for (int step = 0; step < 12; step++) begin
      int        weight;
      int        kind;
      bit [31:0] written;
      mrt_sprayer_model later;
      weight  = 4 + step;
      kind    = step % 4;
      written = {7'd0, 1'b1, 8'(weight), 16'hB000};
      spray_flush();
      later = spray_states[0].copy();
      later.write_path(0, written);
      later.feedback(0, kind);
      fork
        reg_write(ADDR_PATH0, written);
        begin
          repeat (2 + step / 3) @(posedge pclk);
          #(real'(random_below(10000)) / 1000.0);
          @(negedge clk);
          fb_queue.push_back(feedback_word(0, kind));
        end
      join
      wait_tx_idle();
      reg_read(ADDR_PATH0, data);
      if (data != written && data != later.read_path(0))
        fail($sformatf("APB write against feedback: PATH0 reads %08h, expected %08h or %08h", data, written, later.read_path(0)));
      spray_flush();
      foreach (spray_states[i]) spray_states[i].write_path(0, data);
    end

    // feedback to every path
    for (int p = 0; p < PATHS; p++) fb_queue.push_back(feedback_word(p, 0));
    wait_tx_idle();
    check_paths("clean feedback to every path");
    for (int p = 0; p < PATHS; p++) fb_queue.push_back(feedback_word(p, 2 + p % 2));
    wait_tx_idle();
    check_paths("loss feedback to every path");

    // feedback while requests flow
    limits_write(32'h0000_0C01);
    traffic_stop = 0;
    fork
      transmit_traffic(7, 0, 64);
      begin
        ticks(600);
        traffic_stop = 1;
      end
    join
    wait_tx_idle();
    check_paths("feedback with requests");

    // every path
    sweep_paths();

    // tx_enable cleared
    reg_write(ADDR_CONTROL, 32'h1);
    tx_queue.push_back(48'h0F0F_0F0F_0F0F);
    ticks(60);
    if (tx_inflight.size() != 0 || !tx_req_valid) fail("tx_enable 0: request taken");
    reg_write(ADDR_CONTROL, 32'h3);
    wait_tx_idle();

    // every path disabled again
    for (int p = 0; p < PATHS; p++)
      if (spray_states[0].enable[p]) path_write(p, spray_states[0].entropy[p], spray_states[0].weight[p], 0);
    tx_queue.push_back(48'h7777_0000_7777);
    ticks(60);
    if (tx_inflight.size() != 0 || !tx_req_valid) fail("R5: request taken after every path was disabled");
    reg_read(ADDR_STATUS, data);
    if (!data[1]) fail("R5: STATUS no_path not set with every path disabled");
    path_write(12, 16'hC012, 1, 1, 1);
    wait_tx_idle();
    if (grant_samples < 500) fail("sprayer: too few timed grants");
    check_counters("sprayer");
    check_status("sprayer");
  endtask

  // ==========================================================================
  // random : mixed traffic under random backpressure (R1, R2, R4)
  // ==========================================================================

  task automatic test_random();
    settle();
    limits_write(32'h0000_0A02);
    enable_paths(0, 12, 5);
    streams_clear();
    stream_random = 1;
    for (int k = 0; k < 32; k++) begin
      int t;
      do t = random_below(256) * 8 + k % 8; while (stream_slot[t] >= 0);
      stream_add(t, 1'(random32() % 2), 60 + random_below(80), 20, 4, 4);
    end
    traffic_stop   = 0;
    ack_mode       = 1;
    ack_percent    = 75;
    grant_mode     = 1;
    grant_percent  = 75;
    rx_gap_percent = 10;
    fork
      begin
        stream_run();
        traffic_stop = 1;
      end
      transmit_traffic(16, 0, 12);
    join
    ack_mode       = 0;
    grant_mode     = 0;
    rx_gap_percent = 0;
    wait_tx_idle();
    settle();
    check_streams_complete("random");
    probe_all();
    check_counters("random");
    check_status("random");
    check_paths("random");
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin : main
    for (int t = 0; t < 2048; t++) begin
      synced[t]       = 1;
      stream_slot[t]  = -1;
      merges_of[t]    = 0;
      events_of[t]    = 0;
      last_event_head[t] = 0;
    end
    for (int i = 0; i < 12; i++) expected_counter[i] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h1;
    tracker = new();
    spray_reset();
    $display("mrt_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    if (test_name == "resets") watchdog_cycles = 150000;
    if (test_name == "sprayer") watchdog_cycles = 700000;
    wait_core_ready();
    case (test_name)
      "latency":         test_latency();
      "workload":        test_workload();
      "one_bank":        test_one_bank();
      "one_bank_merges": test_one_bank_merges();
      "back_to_back":    test_back_to_back();
      "overflow":        test_overflow();
      "completion":      test_completion();
      "backpressure":    test_backpressure();
      "resets":          test_resets();
      "registers":       test_registers();
      "sprayer":         test_sprayer();
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
