// ============================================================================
// mrt_dispatch.sv : bank queues, merge queues and issue to the pipelines
// ============================================================================

module mrt_dispatch
  import mrt_pkg::*;
#(
  parameter int UPDATE_PIPES = 4
) (
  input  logic                                         clk,
  input  logic                                         reset,

  input  logic                                         arrival_valid,
  output logic                                         arrival_ready,
  input  logic [DESC_BITS-1:0]                         arrival_desc,
  output logic [BANKS-1:0]                             bank_stall,

  output logic [UPDATE_PIPES-1:0]                      issue_valid,
  output logic [UPDATE_PIPES-1:0]                      issue_merge,
  output logic [UPDATE_PIPES-1:0][2:0]                 issue_bank,
  output logic [UPDATE_PIPES-1:0]                      issue_lane,
  output logic [UPDATE_PIPES-1:0][7:0]                 issue_row,
  output logic [UPDATE_PIPES-1:0][SEQUENCE_BITS-1:0]   issue_sequence,
  output logic [UPDATE_PIPES-1:0][5:0]                 issue_path,
  output logic [UPDATE_PIPES-1:0]                      issue_last,
  output logic [UPDATE_PIPES-1:0]                      issue_ecn,
  output logic [UPDATE_PIPES-1:0]                      issue_generation,

  input  logic [UPDATE_PIPES-1:0][3:0]                 stage_valid,
  input  logic [UPDATE_PIPES-1:0][3:0][2:0]            stage_bank,
  input  logic [UPDATE_PIPES-1:0]                      merge_request,
  input  logic [UPDATE_PIPES-1:0][2:0]                 merge_bank,
  input  logic [UPDATE_PIPES-1:0][7:0]                 merge_row,
  input  logic [UPDATE_PIPES-1:0]                      result_release,

  output logic                                         init_write,
  output logic [7:0]                                   init_row,
  output logic                                         init_done
);

  // Queue word: row, sequence, path, last, ecn, generation.
  localparam int WORD_BITS = 8 + SEQUENCE_BITS + 6 + 3;

  localparam logic [1:0] LEVEL_NONE   = 2'd0;
  localparam logic [1:0] LEVEL_BYPASS = 2'd1;
  localparam logic [1:0] LEVEL_QUEUE  = 2'd2;
  localparam logic [1:0] LEVEL_MERGE  = 2'd3;

  logic [2:0]                      arrival_bank;
  logic [WORD_BITS-1:0]            arrival_word;
  logic                            arrival_take;
  logic                            descriptor_unused;

  logic [BANKS-1:0]                queue_full;
  logic [BANKS-1:0]                queue_empty;
  logic [BANKS-1:0][WORD_BITS-1:0] queue_head;
  logic [BANKS-1:0]                merge_pending;
  logic [BANKS-1:0][7:0]           merge_head;
  logic [BANKS-1:0]                bank_ready;
  logic [BANKS-1:0][1:0]           bank_level;
  logic [BANKS-1:0]                bank_grant;
  logic [UPDATE_PIPES-1:0]         credit_ready;
  logic                            stages_unused;

  // ---------------------------------------------------------------- arrival
  assign arrival_bank = arrival_desc[DESC_TRANSFER_LSB +: 3];
  assign arrival_word = {arrival_desc[DESC_GENERATION],
                         arrival_desc[DESC_ECN],
                         arrival_desc[DESC_LAST],
                         arrival_desc[DESC_ENTROPY_LSB +: 6],
                         arrival_desc[DESC_SEQUENCE_LSB +: SEQUENCE_BITS],
                         arrival_desc[DESC_TRANSFER_LSB + 3 +: 8]};

  assign descriptor_unused = ^{arrival_desc[DESC_BITS-1:DESC_GENERATION + 1],
                               arrival_desc[DESC_RETRANSMIT],
                               arrival_desc[DESC_LENGTH_LSB +: 16],
                               arrival_desc[DESC_ENTROPY_LSB + 6 +: 10]};

  assign arrival_ready = init_done & ~queue_full[arrival_bank];
  assign arrival_take = arrival_valid & arrival_ready;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_stall[bank] = arrival_valid & ~arrival_ready & (arrival_bank == 3'(bank));
    end
  end

  // ---------------------------------------------------------------- initialization sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      init_row <= '0;
      init_done <= 1'b0;
    end
    else if (!init_done) begin
      init_row <= init_row + 8'd1;
      init_done <= &init_row;
    end
  end

  assign init_write = ~init_done;

  // ---------------------------------------------------------------- stages R and M
  // Ops in R and M are counted from the issue side (merge_claims).
  always_comb begin
    stages_unused = 1'b0;
    for (int pipe = 0; pipe < UPDATE_PIPES; pipe++) begin
      stages_unused = stages_unused ^ (^{stage_valid[pipe][1:0], stage_bank[pipe][1:0]});
    end
  end

  // ---------------------------------------------------------------- banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slot
    localparam int PIPE = bank % UPDATE_PIPES;

    logic [WORD_BITS-1:0] queue_word [BANK_QUEUE_DEPTH];
    logic [1:0]           queue_read;
    logic [1:0]           queue_write;
    logic [2:0]           queue_count;
    logic                 queue_push;
    logic                 queue_pop;

    logic [7:0]           merge_word [MERGE_QUEUE_DEPTH];
    logic [1:0]           merge_read;
    logic [1:0]           merge_write;
    logic [1:0]           merge_tail;
    logic [2:0]           merge_count;
    logic [2:0]           merge_total;
    logic [3:0]           merge_filled;
    logic [3:0]           merge_held;
    logic                 merge_requested;
    logic                 merge_allowed;
    logic                 merge_waiting;
    logic                 merge_queued;
    logic                 merge_pop;

    logic [2:0]           merge_claims;
    logic                 leaving;
    logic                 slot_free;
    logic                 merge_space;
    logic                 bypass_wanted;

    // ---------------------------------------------------------------- bank queue
    assign queue_empty[bank] = (queue_count == 3'd0);
    assign queue_full[bank] = (queue_count == 3'(BANK_QUEUE_DEPTH));
    assign queue_head[bank] = queue_word[queue_read];
    assign queue_pop = bank_grant[bank] & (bank_level[bank] == LEVEL_QUEUE);
    assign queue_push = arrival_take & (arrival_bank == 3'(bank)) & ~(bank_grant[bank] & (bank_level[bank] == LEVEL_BYPASS));

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_read <= '0;
        queue_write <= '0;
        queue_count <= '0;
      end
      else begin
        queue_read <= queue_read + 2'(queue_pop);
        queue_write <= queue_write + 2'(queue_push);
        queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      end
    end

    // The slot at queue_write is free whenever the queue is not full, so the
    // word is written there without waiting for the bypass decision.
    always_ff @(posedge clk) begin
      if (arrival_valid && arrival_bank == 3'(bank) && !queue_full[bank]) begin
        queue_word[queue_write] <= arrival_word;
      end
    end

    // ---------------------------------------------------------------- merge queue
    // The request from W comes late in the cycle, so it is only registered,
    // together with the bank match and the drop check. From the next cycle
    // on the waiting entry counts as queued for the head, the count and the
    // drop compare, exactly as if it had been pushed, and it joins
    // merge_count at the end of that cycle.
    assign merge_waiting = merge_requested & merge_allowed;
    assign merge_tail = merge_write + 2'(merge_waiting);
    assign merge_total = merge_count + 3'(merge_waiting);
    assign merge_held = merge_filled | (4'(merge_waiting) << merge_write);

    // A request for a row already queued is dropped, because the queued
    // operation reads the transfer after the requesting write.
    always_comb begin
      merge_queued = 1'b0;
      for (int index = 0; index < MERGE_QUEUE_DEPTH; index++) begin
        if (merge_held[index] && merge_word[index] == merge_row[PIPE]) begin
          merge_queued = 1'b1;
        end
      end
    end

    assign merge_pop = bank_grant[bank] & (bank_level[bank] == LEVEL_MERGE);
    assign merge_pending[bank] = (merge_count != 3'd0) | merge_waiting;
    assign merge_head[bank] = merge_word[merge_read];

    always_ff @(posedge clk) begin
      if (reset) begin
        merge_requested <= 1'b0;
        merge_read <= '0;
        merge_write <= '0;
        merge_count <= '0;
        merge_filled <= '0;
      end
      else begin
        merge_requested <= merge_request[PIPE];
        merge_read <= merge_read + 2'(merge_pop);
        merge_write <= merge_tail;
        merge_count <= merge_total - 3'(merge_pop);
        merge_filled <= merge_held & ~(4'(merge_pop) << merge_read);
      end
    end

    always_ff @(posedge clk) begin
      merge_allowed <= (merge_bank[PIPE] == 3'(bank)) & ~merge_queued;
    end

    // The row of W goes into the free slot at merge_tail in every cycle in
    // which W holds this bank. Only merge_waiting turns it into an entry.
    always_ff @(posedge clk) begin
      if (merge_bank[PIPE] == 3'(bank) && merge_total < 3'(MERGE_QUEUE_DEPTH)) begin
        merge_word[merge_tail] <= merge_row[PIPE];
      end
    end

    // ---------------------------------------------------------------- issue conditions
    // Every op in R to W can still request one merge, so those ops and the
    // merge queue together stay within the queue depth. merge_claims counts
    // the stored merges and the ops of this bank in R to W. It follows the
    // ops issued and the ops leaving W instead of summing over the stages,
    // which is exact because the pipelines never stall. An issued merge op
    // leaves the queue and enters R, so it changes nothing.
    assign leaving = stage_valid[PIPE][3] & (stage_bank[PIPE][3] == 3'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        merge_claims <= '0;
      end
      else begin
        merge_claims <= merge_claims + 3'(merge_waiting) + 3'(bank_grant[bank] && !merge_pending[bank]) - 3'(leaving);
      end
    end

    assign merge_space = merge_waiting ? (merge_claims < 3'(MERGE_QUEUE_DEPTH - 1)) : (merge_claims < 3'(MERGE_QUEUE_DEPTH));

    // The op in U writes this bank in the cycle a new op would read it.
    assign slot_free = ~(stage_valid[PIPE][2] & (stage_bank[PIPE][2] == 3'(bank)));
    assign bank_ready[bank] = init_done & credit_ready[PIPE] & slot_free & merge_space;

    assign bypass_wanted = arrival_valid & (arrival_bank == 3'(bank)) & queue_empty[bank];

    always_comb begin
      if (merge_pending[bank]) begin
        bank_level[bank] = LEVEL_MERGE;
      end
      else if (!queue_empty[bank]) begin
        bank_level[bank] = LEVEL_QUEUE;
      end
      else if (bypass_wanted) begin
        bank_level[bank] = LEVEL_BYPASS;
      end
      else begin
        bank_level[bank] = LEVEL_NONE;
      end
    end
  end

  // ---------------------------------------------------------------- pipelines
  for (genvar pipe = 0; pipe < UPDATE_PIPES; pipe++) begin : pipe_slot
    localparam int FIRST = pipe;
    localparam int SECOND = pipe + UPDATE_PIPES;

    logic [2:0]           chosen;
    logic                 chosen_lane;
    logic [WORD_BITS-1:0] chosen_word;
    logic [7:0]           chosen_merge_row;
    logic [2:0]           credit;

    // ---------------------------------------------------------------- bank choice
    if (SECOND < BANKS) begin : two_banks
      logic first_request;
      logic second_request;
      logic take_second;
      logic prefer_second;
      logic first_queue;
      logic second_queue;
      logic first_merge;
      logic second_merge;
      logic pick_first_queue;
      logic pick_second_queue;
      logic pick_first_merge;
      logic pick_second_merge;

      assign first_request = bank_ready[FIRST] & (bank_level[FIRST] != LEVEL_NONE);
      assign second_request = bank_ready[SECOND] & (bank_level[SECOND] != LEVEL_NONE);
      assign take_second = second_request & (~first_request | (bank_level[SECOND] > bank_level[FIRST]) | ((bank_level[SECOND] == bank_level[FIRST]) & prefer_second));

      assign bank_grant[FIRST] = first_request & ~take_second;
      assign bank_grant[SECOND] = take_second;
      assign issue_valid[pipe] = first_request | second_request;
      assign chosen = take_second ? 3'(SECOND) : 3'(FIRST);
      assign chosen_lane = take_second;

      // Round robin between the two banks
      always_ff @(posedge clk) begin
        if (reset) begin
          prefer_second <= 1'b0;
        end
        else if (issue_valid[pipe]) begin
          prefer_second <= ~take_second;
        end
      end

      // The issued word is picked from registered state only. A ready bank at
      // merge or queue level outranks a bypass, so the arrival bank never
      // decides between two queue heads, and take_second, which waits for the
      // arrival, drives only the grants and the bank number. Without a ready
      // request the fields differ from the bank-level view, but issue_valid
      // is low then.
      assign first_queue = bank_ready[FIRST] & ~merge_pending[FIRST] & ~queue_empty[FIRST];
      assign second_queue = bank_ready[SECOND] & ~merge_pending[SECOND] & ~queue_empty[SECOND];
      assign first_merge = bank_ready[FIRST] & merge_pending[FIRST];
      assign second_merge = bank_ready[SECOND] & merge_pending[SECOND];

      assign pick_first_queue = first_queue & ~(second_merge | (second_queue & prefer_second));
      assign pick_second_queue = second_queue & ~(first_merge | (first_queue & ~prefer_second));
      assign pick_first_merge = first_merge & ~(second_merge & prefer_second);
      assign pick_second_merge = second_merge & ~(first_merge & ~prefer_second);

      assign chosen_word = pick_first_queue ? queue_head[FIRST] : (pick_second_queue ? queue_head[SECOND] : arrival_word);
      assign chosen_merge_row = pick_second_merge ? merge_head[SECOND] : merge_head[FIRST];
      assign issue_merge[pipe] = pick_first_merge | pick_second_merge;
    end
    else begin : one_bank
      assign bank_grant[FIRST] = bank_ready[FIRST] & (bank_level[FIRST] != LEVEL_NONE);
      assign issue_valid[pipe] = bank_grant[FIRST];
      assign chosen = 3'(FIRST);
      assign chosen_lane = 1'b0;

      assign chosen_word = (bank_level[FIRST] == LEVEL_QUEUE) ? queue_head[FIRST] : arrival_word;
      assign chosen_merge_row = merge_head[FIRST];
      assign issue_merge[pipe] = (bank_level[FIRST] == LEVEL_MERGE);
    end

    // ---------------------------------------------------------------- issued op
    assign issue_bank[pipe] = chosen;
    assign issue_lane[pipe] = chosen_lane;
    assign issue_row[pipe] = issue_merge[pipe] ? chosen_merge_row : chosen_word[7:0];
    assign issue_sequence[pipe] = chosen_word[8 +: SEQUENCE_BITS];
    assign issue_path[pipe] = chosen_word[8 + SEQUENCE_BITS +: 6];
    assign issue_last[pipe] = chosen_word[WORD_BITS - 3];
    assign issue_ecn[pipe] = chosen_word[WORD_BITS - 2];
    assign issue_generation[pipe] = chosen_word[WORD_BITS - 1];

    // ---------------------------------------------------------------- credits
    // One credit per entry of the pipeline's result FIFO in the ack merge
    always_ff @(posedge clk) begin
      if (reset) begin
        credit <= 3'(RESULT_DEPTH);
      end
      else begin
        credit <= credit - 3'(issue_valid[pipe]) + 3'(result_release[pipe]);
      end
    end

    assign credit_ready[pipe] = (credit != 3'd0);
  end

endmodule
