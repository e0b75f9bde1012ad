// ============================================================================
// mrt_update_pipe.sv : update pipeline, stages R, M, U and W
// ============================================================================

module mrt_update_pipe
  import mrt_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                                                 clk,
  input  logic                                                 reset,

  input  logic                                                 issue_valid,
  input  logic                                                 issue_merge,
  input  logic [2:0]                                           issue_bank,
  input  logic                                                 issue_lane,
  input  logic [7:0]                                           issue_row,
  input  logic [SEQUENCE_BITS-1:0]                             issue_sequence,
  input  logic [5:0]                                           issue_path,
  input  logic                                                 issue_last,
  input  logic                                                 issue_ecn,
  input  logic                                                 issue_generation,

  output logic [3:0]                                           stage_valid,
  output logic [3:0][2:0]                                      stage_bank,

  output logic                                                 read_enable,
  output logic                                                 read_lane,
  output logic [7:0]                                           read_row,
  input  logic [LANES-1:0][CONTEXT_BITS-1:0]                   read_context,
  input  logic [LANES-1:0][WINDOW_BITS-1:0]                    read_window,
  output logic                                                 write_enable,
  output logic                                                 write_lane,
  output logic [7:0]                                           write_row,
  output logic [CONTEXT_BITS-1:0]                              write_context,
  output logic [WINDOW_BITS-1:0]                               write_window,

  input  logic [OVERFLOW_ENTRIES-1:0]                          table_valid,
  input  logic [OVERFLOW_ENTRIES-1:0][TRANSFER_BITS-1:0]       table_transfer,
  input  logic [OVERFLOW_ENTRIES-1:0][BLOCK_BITS-1:0]          table_block,
  input  logic [OVERFLOW_ENTRIES-1:0][WINDOW_BITS-1:0]         table_map,
  output logic                                                 set_valid,
  output logic [2:0]                                           set_entry,
  output logic                                                 allocate_valid,
  output logic [TRANSFER_BITS-1:0]                             allocate_transfer,
  output logic [BLOCK_BITS-1:0]                                allocate_block,
  output logic [WINDOW_BITS-1:0]                               update_mask,
  input  logic                                                 allocate_grant,
  input  logic [2:0]                                           allocate_entry,
  output logic [OVERFLOW_ENTRIES-1:0][WINDOW_BITS-1:0]         release_mask,
  output logic [OVERFLOW_ENTRIES-1:0]                          clear_entry,

  output logic                                                 merge_request,
  output logic [2:0]                                           merge_bank,
  output logic [7:0]                                           merge_row,

  output logic                                                 result_valid,
  output logic [EVENT_BITS-1:0]                                result_event
);

  // ================================================================ stage R
  logic                     r_valid;
  logic                     r_merge;
  logic [2:0]               r_bank;
  logic                     r_lane;
  logic [7:0]               r_row;
  logic [SEQUENCE_BITS-1:0] r_sequence;
  logic [5:0]               r_path;
  logic                     r_last;
  logic                     r_ecn;
  logic                     r_generation;
  logic [WINDOW_BITS-1:0]   r_onehot;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end
    else begin
      r_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_merge <= issue_merge;
    r_bank <= issue_bank;
    r_lane <= issue_lane;
    r_row <= issue_row;
    r_sequence <= issue_sequence;
    r_path <= issue_path;
    r_last <= issue_last;
    r_ecn <= issue_ecn;
    r_generation <= issue_generation;
  end

  // Memory read, captured at the end of R
  assign read_enable = r_valid;
  assign read_lane = r_lane;
  assign read_row = r_row;

  // A merge op carries no fragment bit.
  assign r_onehot = r_merge ? '0 : (64'd1 << r_sequence[5:0]);

  // ================================================================ stage M
  logic                     m_valid;
  logic                     m_merge;
  logic [2:0]               m_bank;
  logic                     m_lane;
  logic [7:0]               m_row;
  logic [SEQUENCE_BITS-1:0] m_sequence;
  logic [5:0]               m_path;
  logic                     m_last;
  logic                     m_ecn;
  logic                     m_generation;
  logic [WINDOW_BITS-1:0]   m_onehot;

  logic [TRANSFER_BITS-1:0] m_transfer;
  logic [CONTEXT_BITS-1:0]  ram_context;
  logic [WINDOW_BITS-1:0]   ram_window;
  logic                     m_forward;
  logic [CONTEXT_BITS-1:0]  m_context;
  logic [WINDOW_BITS-1:0]   m_window;
  logic [BASE_BITS-1:0]     m_base;
  logic                     m_open;
  logic [COUNT_BITS-1:0]    m_count;
  logic                     m_state_generation;
  logic                     m_count_known;
  logic                     m_complete;
  logic                     m_borrow;
  logic [10:0]              m_distance;
  logic                     m_below;
  logic                     m_in_window;
  logic                     m_next_block;
  logic                     m_far_block;
  logic                     m_fresh_in_window;
  logic                     m_fresh_next_block;
  logic                     m_fresh_far_block;
  logic                     m_sequence_limit;
  logic                     m_sequence_zero;
  logic                     m_beyond_count;
  logic [BLOCK_BITS-1:0]    m_block;
  logic [COUNT_BITS-1:0]    m_sequence_next;
  logic [WINDOW_BITS-1:0]   m_base_mask;
  logic                     m_follows;
  logic                     m_same_block;
  logic                     m_same_sequence;
  logic                     m_after_previous;
  logic [OVERFLOW_ENTRIES-1:0] m_entry_hit;
  logic [OVERFLOW_ENTRIES-1:0] m_entry_live;
  logic                     m_entry_present;
  logic [2:0]               m_entry_index;
  logic                     m_entry_bit;
  logic                     m_window_bit;
  logic                     m_received;

  // Signals of later stages used by the forwarding
  logic                     u_valid;
  logic [2:0]               u_bank;
  logic [7:0]               u_row;
  logic [SEQUENCE_BITS-1:0] u_sequence;
  logic                     w_valid;
  logic [2:0]               w_bank;
  logic [7:0]               w_row;
  logic [TRANSFER_BITS-1:0] u_transfer;
  logic [TRANSFER_BITS-1:0] w_transfer;
  logic [WINDOW_BITS-1:0]   written_window;
  logic [OVERFLOW_ENTRIES-1:0] w_entry_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end
    else begin
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_merge <= r_merge;
    m_bank <= r_bank;
    m_lane <= r_lane;
    m_row <= r_row;
    m_sequence <= r_sequence;
    m_path <= r_path;
    m_last <= r_last;
    m_ecn <= r_ecn;
    m_generation <= r_generation;
    m_onehot <= r_onehot;
  end

  assign m_transfer = {m_row, m_bank};
  assign u_transfer = {u_row, u_bank};
  assign w_transfer = {w_row, w_bank};

  // ---------------------------------------------------------------- bank select
  if (LANES > 1) begin : lane_select
    assign ram_context = read_context[m_lane];
    assign ram_window = read_window[m_lane];
  end
  else begin : lane_single
    logic lane_unused;

    assign ram_context = read_context[0];
    assign ram_window = read_window[0];
    assign lane_unused = m_lane;
  end

  // ---------------------------------------------------------------- W to M forward
  // The op in W writes at the end of this cycle, after this op's read.
  assign m_forward = w_valid & (w_transfer == m_transfer);
  assign m_context = m_forward ? write_context : ram_context;
  assign m_window = m_forward ? written_window : ram_window;

  assign m_base = m_context[CONTEXT_BASE_LSB +: BASE_BITS];
  assign m_open = m_context[CONTEXT_OPEN];
  assign m_count = m_context[CONTEXT_COUNT_LSB +: COUNT_BITS];
  assign m_state_generation = m_context[CONTEXT_GENERATION];
  assign m_count_known = |m_count;
  assign m_complete = m_open & m_count_known & (m_base == m_count);

  // ---------------------------------------------------------------- classification
  // Distance from the base in whole blocks, sign in bit 10
  assign m_borrow = (m_sequence[5:0] < m_base[5:0]);
  assign m_distance = {1'b0, m_sequence[15:6]} - {2'b00, m_base[BASE_BITS-1:6]} - 11'(m_borrow);
  assign m_below = m_distance[10];
  assign m_in_window = ~m_below & (m_distance[9:0] == 10'd0);
  assign m_next_block = ~m_below & (m_distance[9:0] == 10'd1);
  assign m_far_block = ~m_below & (m_distance[9:0] == 10'd2);

  // Same classes against base 0, for an op that opens the transfer
  assign m_fresh_in_window = (m_sequence[15:6] == 10'd0);
  assign m_fresh_next_block = (m_sequence[15:6] == 10'd1);
  assign m_fresh_far_block = (m_sequence[15:6] == 10'd2);

  assign m_sequence_limit = (m_sequence >= 16'd32767);
  assign m_sequence_zero = (m_sequence == 16'd0);
  assign m_beyond_count = m_count_known & (m_sequence >= {1'b0, m_count});
  assign m_sequence_next = m_sequence[COUNT_BITS-1:0] + 15'd1;

  assign m_block = {1'b0, m_base[BASE_BITS-1:6]};
  assign m_base_mask = {WINDOW_BITS{1'b1}} << m_base[5:0];

  // ---------------------------------------------------------------- previous op compare
  // The op now in U is the previous op when this one reaches U.
  assign m_follows = u_valid & (u_transfer == m_transfer);
  assign m_same_block = (u_sequence[15:6] == m_sequence[15:6]);
  assign m_same_sequence = (u_sequence == m_sequence);
  assign m_after_previous = (m_sequence > u_sequence);

  // ---------------------------------------------------------------- overflow lookup
  // An entry that W empties in this cycle counts as absent for a set, but
  // its bits still count as received.
  always_comb begin
    m_entry_bit = 1'b0;
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      m_entry_hit[entry] = table_valid[entry] & (table_transfer[entry] == m_transfer) & (table_block[entry] == m_sequence[15:6]);
      m_entry_bit = m_entry_bit | (m_entry_hit[entry] & (|(table_map[entry] & m_onehot)));
    end
  end

  assign m_entry_live = m_entry_hit & ~w_entry_free;
  assign m_entry_present = |m_entry_live;

  always_comb begin
    m_entry_index = '0;
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      if (m_entry_live[entry]) begin
        m_entry_index = m_entry_index | 3'(entry);
      end
    end
  end

  assign m_window_bit = |(m_window & m_onehot);
  assign m_received = m_below | (m_in_window & (m_window_bit | m_entry_bit)) | (m_next_block & m_entry_bit);

  // ================================================================ stage U
  logic                     u_merge;
  logic                     u_lane;
  logic [5:0]               u_path;
  logic                     u_last;
  logic                     u_ecn;
  logic                     u_generation;
  logic [WINDOW_BITS-1:0]   u_onehot;
  logic                     u_same_block;
  logic                     u_same_sequence;
  logic                     u_after_previous;
  logic                     u_open;
  logic                     u_state_generation;
  logic                     u_complete;
  logic [COUNT_BITS-1:0]    u_count;
  logic                     u_count_known;
  logic [5:0]               u_base_index;
  logic [WINDOW_BITS-1:0]   u_base_mask;
  logic [WINDOW_BITS-1:0]   u_window;
  logic [WINDOW_BITS-1:0]   u_consumed;
  logic                     u_previous_fresh;
  logic                     u_previous_crossed;
  logic                     u_previous_set_count;
  logic                     u_previous_recorded;
  logic [2:0]               u_previous_entry;
  logic                     u_below;
  logic                     u_in_window;
  logic                     u_next_block;
  logic                     u_far_block;
  logic                     u_fresh_in_window;
  logic                     u_fresh_next_block;
  logic                     u_fresh_far_block;
  logic                     u_sequence_limit;
  logic                     u_sequence_zero;
  logic                     u_beyond_count;
  logic [BLOCK_BITS-1:0]    u_block;
  logic [BLOCK_BITS-1:0]    u_block_plus1;
  logic [BLOCK_BITS-1:0]    u_block_plus2;
  logic [BLOCK_BITS-1:0]    u_block_plus3;
  logic [COUNT_BITS-1:0]    u_sequence_next;
  logic                     u_entry_present;
  logic [2:0]               u_entry_index;
  logic                     u_received;

  // W registers
  logic                     w_merge;
  logic                     w_lane;
  logic                     w_open;
  logic                     w_generation;
  logic                     w_complete;
  logic [COUNT_BITS-1:0]    w_count;
  logic [BASE_BITS-1:0]     w_base;
  logic [WINDOW_BITS-1:0]   w_base_mask;
  logic [OVERFLOW_ENTRIES-1:0] w_owner;
  logic [OVERFLOW_ENTRIES-1:0] w_release_low;
  logic [OVERFLOW_ENTRIES-1:0] w_release_high;
  logic [WINDOW_BITS-1:0]   w_window;
  logic                     w_fresh;
  logic [5:0]               w_path;
  logic                     w_ecn;
  logic                     w_duplicate;
  logic                     w_nack;
  logic                     w_out_of_range;
  logic                     w_stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end
    else begin
      u_valid <= m_valid;
    end
  end

  // ---------------------------------------------------------------- state rules
  logic                     generation_differs;
  logic                     fresh;
  logic                     duplicate_complete;
  logic                     stale;
  logic                     proceed;
  logic                     merge_active;

  assign generation_differs = (u_generation != u_state_generation);
  assign fresh = ~u_merge & (~u_open | (u_complete & generation_differs));
  assign duplicate_complete = ~u_merge & u_open & u_complete & ~generation_differs;
  assign stale = ~u_merge & u_open & ~u_complete & generation_differs;
  assign proceed = ~u_merge & ~duplicate_complete & ~stale;
  assign merge_active = u_merge & u_open & ~u_complete;

  // ---------------------------------------------------------------- block candidates
  logic [BLOCK_BITS-1:0]    block_low;
  logic [BLOCK_BITS-1:0]    block_high;
  logic [BLOCK_BITS-1:0]    block_after;

  // After an op that opened the transfer, the blocks count from 0.
  assign block_low = u_previous_fresh ? 10'd0 : (u_previous_crossed ? u_block_plus1 : u_block);
  assign block_high = u_previous_fresh ? 10'd1 : (u_previous_crossed ? u_block_plus2 : u_block_plus1);
  assign block_after = u_previous_fresh ? 10'd2 : (u_previous_crossed ? u_block_plus3 : u_block_plus2);

  // ---------------------------------------------------------------- release candidates
  // The entries that W releases from are matched here against the table
  // state of this cycle. W checks only that they are still valid: an entry
  // freed at the end of this cycle cannot be taken again in the same cycle,
  // this op's own record is never inside its new window, and entries of an
  // older generation are gone before an opening op reaches W.
  logic [OVERFLOW_ENTRIES-1:0] entry_owner;
  logic [OVERFLOW_ENTRIES-1:0] entry_low;
  logic [OVERFLOW_ENTRIES-1:0] entry_high;
  logic [OVERFLOW_ENTRIES-1:0] entry_after;

  always_comb begin
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      entry_owner[entry] = table_valid[entry] & (table_transfer[entry] == u_transfer);
      entry_low[entry] = entry_owner[entry] & (table_block[entry] == block_low);
      entry_high[entry] = entry_owner[entry] & (table_block[entry] == block_high);
      entry_after[entry] = entry_owner[entry] & (table_block[entry] == block_after);
    end
  end

  // ---------------------------------------------------------------- class correction
  // The previous op moved the base over its consumed positions: a window
  // fragment there is now below the base, and a fragment one block further
  // on is now one class closer.
  logic                     hit_consumed;
  logic                     base_below;
  logic                     base_in_window;
  logic                     base_next_block;
  logic                     base_far_block;
  logic                     class_below;
  logic                     class_in_window;
  logic                     class_next_block;
  logic                     class_beyond;

  assign hit_consumed = |(u_onehot & u_consumed);

  assign base_below = ~u_previous_fresh & u_below;
  assign base_in_window = u_previous_fresh ? u_fresh_in_window : u_in_window;
  assign base_next_block = u_previous_fresh ? u_fresh_next_block : u_next_block;
  assign base_far_block = u_previous_fresh ? u_fresh_far_block : u_far_block;

  assign class_below = ~fresh & (base_below | (base_in_window & hit_consumed));
  assign class_in_window = fresh ? u_fresh_in_window : ((base_in_window & ~hit_consumed) | (base_next_block & hit_consumed));
  assign class_next_block = fresh ? u_fresh_next_block : ((base_next_block & ~hit_consumed) | (base_far_block & hit_consumed));
  assign class_beyond = ~class_below & ~class_in_window & ~class_next_block;

  // ---------------------------------------------------------------- arrival rules
  logic                     beyond_count_open;
  logic                     limit_open;
  logic                     out_of_range;
  logic                     received;
  logic                     window_bit;
  logic                     in_range;
  logic                     set_candidate;
  logic                     set_bit;
  logic                     record;
  logic                     duplicate;
  logic                     beyond;

  // Count limit of an open transfer, as left by the previous op
  always_comb begin
    if (u_previous_set_count) begin
      beyond_count_open = u_after_previous;
    end
    else if (u_previous_fresh) begin
      beyond_count_open = 1'b0;
    end
    else begin
      beyond_count_open = u_beyond_count;
    end
  end

  assign limit_open = u_sequence_limit | beyond_count_open;
  assign out_of_range = proceed & (u_sequence_limit | (~fresh & beyond_count_open));

  // Received before, by the view of M or by the previous op's record. M's
  // view belongs to an older generation when the transfer opened since.
  assign received = ~fresh & ((~u_previous_fresh & u_received) | (u_previous_recorded & u_same_sequence));
  assign window_bit = ~fresh & (|(u_onehot & u_window));

  assign in_range = proceed & ~out_of_range;
  assign set_candidate = in_range & class_in_window;
  assign set_bit = set_candidate & ~window_bit & ~received;
  assign record = in_range & class_next_block & ~received;
  assign beyond = in_range & class_beyond;
  assign duplicate = duplicate_complete | (in_range & class_below) | (set_candidate & (window_bit | received)) | (in_range & class_next_block & received);

  // ---------------------------------------------------------------- overflow request
  logic                     previous_entry;
  logic                     entry_known;
  logic [2:0]               entry_index;
  logic                     recorded;
  logic [2:0]               recorded_entry;
  logic                     nack;

  assign previous_entry = u_previous_recorded & u_same_block;
  assign entry_known = previous_entry | (~fresh & ~u_previous_fresh & u_entry_present);
  assign entry_index = previous_entry ? u_previous_entry : u_entry_index;

  assign set_valid = u_valid & record & entry_known;
  assign set_entry = entry_index;
  assign allocate_valid = u_valid & record & ~entry_known;
  assign allocate_transfer = u_transfer;
  assign allocate_block = u_sequence[15:6];
  assign update_mask = u_onehot;

  assign recorded = set_valid | (allocate_valid & allocate_grant);
  assign recorded_entry = entry_known ? entry_index : allocate_entry;
  assign nack = beyond | (allocate_valid & ~allocate_grant);

  // ---------------------------------------------------------------- run search
  // One gate per bit places the fragment: a window fragment on a position
  // the previous op left, or a next-block fragment on one it consumed. The
  // bit is searched even when the op turns out to be a duplicate or stale,
  // because only an accepted window fragment or a merge op uses the result.
  logic [WINDOW_BITS-1:0]   set_vector;
  logic [WINDOW_BITS-1:0]   search_window;
  logic [WINDOW_BITS-1:0]   run_consumed;
  logic [WINDOW_BITS-1:0]   run_mask;
  logic [WINDOW_BITS-1:0]   run_onehot;
  logic [5:0]               run_index;
  logic                     run_crossed;

  assign set_vector = u_onehot & ((u_consumed & {WINDOW_BITS{base_next_block & ~limit_open}}) | (~u_consumed & {WINDOW_BITS{base_in_window & ~limit_open}}));
  assign search_window = u_window | set_vector;

  mrt_run_search run_search (
    .window      (search_window),
    .base_mask   (u_base_mask),
    .consumed    (run_consumed),
    .next_mask   (run_mask),
    .next_onehot (run_onehot),
    .next_index  (run_index),
    .crossed     (run_crossed)
  );

  // ---------------------------------------------------------------- opening op
  // An op that opens or reopens the transfer starts from base 0 with an
  // empty window, so its result needs no search.
  logic                     fresh_advance;
  logic [WINDOW_BITS-1:0]   fresh_window;

  assign fresh_advance = u_fresh_in_window & u_sequence_zero;
  assign fresh_window = u_onehot & {WINDOW_BITS{u_fresh_in_window & ~u_sequence_zero}};

  // ---------------------------------------------------------------- new context
  logic                     advance;
  logic                     new_open;
  logic                     new_generation;
  logic                     count_unknown;
  logic                     set_count;
  logic [COUNT_BITS-1:0]    new_count;
  logic                     new_count_known;
  logic                     advance_count_set;
  logic [COUNT_BITS-1:0]    advance_count;
  logic                     advance_count_known;
  logic [WINDOW_BITS-1:0]   advance_count_onehot;
  logic                     advance_block_equal;
  logic                     advance_index_equal;
  logic                     advance_complete;
  logic                     new_complete;
  logic                     new_crossed;
  logic [WINDOW_BITS-1:0]   new_consumed;
  logic [WINDOW_BITS-1:0]   new_window;
  logic [WINDOW_BITS-1:0]   new_mask;
  logic [5:0]               new_index;
  logic [BASE_BITS-7:0]     new_block;

  assign advance = set_bit | merge_active;
  assign new_open = u_open | fresh;
  assign new_generation = fresh ? u_generation : u_state_generation;

  assign count_unknown = fresh | ~u_count_known;
  assign set_count = (set_bit | recorded) & u_last & count_unknown;
  assign new_count = set_count ? u_sequence_next : (fresh ? '0 : u_count);
  assign new_count_known = set_count | (~fresh & u_count_known);

  // Completion of a moving base in an open transfer, kept free of the
  // allocation result
  assign advance_count_set = set_bit & u_last & ~u_count_known;
  assign advance_count = advance_count_set ? u_sequence_next : u_count;
  assign advance_count_known = advance_count_set | u_count_known;
  assign advance_count_onehot = 64'd1 << advance_count[5:0];
  assign advance_block_equal = ({1'b0, advance_count[COUNT_BITS-1:6]} == (run_crossed ? block_high : block_low));
  assign advance_index_equal = |(run_onehot & advance_count_onehot);
  assign advance_complete = advance_count_known & advance_block_equal & advance_index_equal;

  // Results, selected last
  always_comb begin
    if (fresh) begin
      new_complete = fresh_advance & u_last;
      new_crossed = 1'b0;
      new_consumed = {63'd0, fresh_advance};
      new_window = fresh_window;
      new_mask = fresh_advance ? {{(WINDOW_BITS - 1){1'b1}}, 1'b0} : '1;
      new_index = {5'd0, fresh_advance};
      new_block = '0;
    end
    else if (advance) begin
      new_complete = advance_complete;
      new_crossed = run_crossed;
      new_consumed = run_consumed;
      new_window = search_window & ~run_consumed;
      new_mask = run_mask;
      new_index = run_index;
      new_block = run_crossed ? block_high[BASE_BITS-7:0] : block_low[BASE_BITS-7:0];
    end
    else begin
      new_complete = u_complete;
      new_crossed = 1'b0;
      new_consumed = '0;
      new_window = u_window;
      new_mask = u_base_mask;
      new_index = u_base_index;
      new_block = block_low[BASE_BITS-7:0];
    end
  end

  // ---------------------------------------------------------------- U registers
  // When the next op follows this one on the same transfer, it takes this
  // op's result instead of the M view. The select is known early in M, so
  // the forward costs one mux at the end of the loop.
  always_ff @(posedge clk) begin
    u_merge <= m_merge;
    u_bank <= m_bank;
    u_lane <= m_lane;
    u_row <= m_row;
    u_sequence <= m_sequence;
    u_path <= m_path;
    u_last <= m_last;
    u_ecn <= m_ecn;
    u_generation <= m_generation;
    u_onehot <= m_onehot;
    u_same_block <= m_same_block;
    u_same_sequence <= m_same_sequence;
    u_after_previous <= m_after_previous;
    u_below <= m_below;
    u_in_window <= m_in_window;
    u_next_block <= m_next_block;
    u_far_block <= m_far_block;
    u_fresh_in_window <= m_fresh_in_window;
    u_fresh_next_block <= m_fresh_next_block;
    u_fresh_far_block <= m_fresh_far_block;
    u_sequence_limit <= m_sequence_limit;
    u_sequence_zero <= m_sequence_zero;
    u_beyond_count <= m_beyond_count;
    u_block <= m_block;
    u_block_plus1 <= m_block + 10'd1;
    u_block_plus2 <= m_block + 10'd2;
    u_block_plus3 <= m_block + 10'd3;
    u_sequence_next <= m_sequence_next;
    u_entry_present <= m_entry_present;
    u_entry_index <= m_entry_index;
    u_received <= m_received;
    u_open <= m_follows ? new_open : m_open;
    u_state_generation <= m_follows ? new_generation : m_state_generation;
    u_complete <= m_follows ? new_complete : m_complete;
    u_count <= m_follows ? new_count : m_count;
    u_count_known <= m_follows ? new_count_known : m_count_known;
    u_base_index <= m_follows ? new_index : m_base[5:0];
    u_base_mask <= m_follows ? new_mask : m_base_mask;
    u_window <= m_follows ? new_window : m_window;
    u_consumed <= m_follows ? new_consumed : '0;
    u_previous_fresh <= m_follows & fresh;
    u_previous_crossed <= m_follows & new_crossed;
    u_previous_set_count <= m_follows & set_count;
    u_previous_recorded <= m_follows & recorded;
    u_previous_entry <= recorded_entry;
  end

  // ================================================================ stage W
  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
    end
    else begin
      w_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_merge <= u_merge;
    w_bank <= u_bank;
    w_lane <= u_lane;
    w_row <= u_row;
    w_path <= u_merge ? 6'd0 : u_path;
    w_ecn <= ~u_merge & u_ecn;
    w_duplicate <= duplicate;
    w_nack <= nack;
    w_out_of_range <= out_of_range;
    w_stale <= stale;
    w_open <= new_open;
    w_generation <= new_generation;
    w_complete <= new_complete;
    w_count <= new_count;
    w_base <= {new_block, new_index};
    w_base_mask <= new_mask;
    w_owner <= entry_owner;
    w_release_low <= new_crossed ? entry_high : entry_low;
    w_release_high <= new_crossed ? entry_after : entry_high;
    w_window <= new_window;
    w_fresh <= fresh;
  end

  // ---------------------------------------------------------------- overflow release
  // Bits of the transfer's entries for the two blocks that the new window
  // spans move into the window and leave their entries. Completion frees
  // every entry of the transfer.
  logic [OVERFLOW_ENTRIES-1:0]                  owner;
  logic [OVERFLOW_ENTRIES-1:0]                  spans;
  logic [OVERFLOW_ENTRIES-1:0][WINDOW_BITS-1:0] release_bits;
  logic [WINDOW_BITS-1:0]                       released;

  always_comb begin
    released = '0;
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      owner[entry] = w_valid & table_valid[entry] & w_owner[entry];
      spans[entry] = owner[entry] & (w_release_low[entry] | w_release_high[entry]);
      release_bits[entry] = '0;
      if (owner[entry] && w_release_low[entry]) begin
        release_bits[entry] = table_map[entry] & w_base_mask;
      end
      if (owner[entry] && w_release_high[entry]) begin
        release_bits[entry] = table_map[entry] & ~w_base_mask;
      end
      released = released | release_bits[entry];
      release_mask[entry] = release_bits[entry];
      clear_entry[entry] = owner[entry] & w_complete;
      w_entry_free[entry] = owner[entry] & (w_complete | (spans[entry] & ~(|(table_map[entry] & ~release_bits[entry]))));
    end
  end

  // ---------------------------------------------------------------- carry
  // An op that took the previous op's result in U did not see the bits
  // that the previous W added, so they are added here.
  logic                     carry_valid;
  logic [TRANSFER_BITS-1:0] carry_transfer;
  logic [WINDOW_BITS-1:0]   carry_bits;
  logic                     carry_use;
  logic [WINDOW_BITS-1:0]   added;
  logic [WINDOW_BITS-1:0]   base_onehot;

  assign carry_use = carry_valid & (carry_transfer == w_transfer) & ~w_fresh;
  assign written_window = w_window | released | (carry_use ? carry_bits : '0);
  assign added = written_window & ~w_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
    end
    else begin
      carry_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    carry_transfer <= w_transfer;
    carry_bits <= added;
  end

  // ---------------------------------------------------------------- merge request
  // The run can go on when the bit at the new base was added here.
  assign base_onehot = w_base_mask & ~{w_base_mask[62:0], 1'b0};
  assign merge_request = w_valid & w_open & ~w_complete & (|(added & base_onehot));
  assign merge_bank = w_bank;
  assign merge_row = w_row;

  // ---------------------------------------------------------------- memory write
  assign write_enable = w_valid;
  assign write_lane = w_lane;
  assign write_row = w_row;
  assign write_context = {w_generation, w_count, w_open, w_base};
  assign write_window = written_window;

  // ---------------------------------------------------------------- result
  logic [WINDOW_BITS-1:0]   sack;
  logic [6:0]               population;
  logic [EVENT_BITS-1:0]    event_word;

  assign sack = WINDOW_BITS'({written_window, written_window} >> w_base[5:0]);

  mrt_popcount popcount (
    .bits  (written_window),
    .count (population)
  );

  assign event_word = {w_generation,
                       w_ecn,
                       w_merge,
                       w_complete,
                       w_stale,
                       w_out_of_range,
                       w_nack,
                       w_duplicate,
                       w_path,
                       population,
                       w_transfer,
                       1'b0,
                       w_base,
                       sack};

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_event <= event_word;
  end

  // ---------------------------------------------------------------- occupancy
  assign stage_valid = {w_valid, u_valid, m_valid, r_valid};
  assign stage_bank = {w_bank, u_bank, m_bank, r_bank};

endmodule
