// ============================================================================
// mrt_overflow_table.sv : overflow table of fragments past the window
// ============================================================================

module mrt_overflow_table
  import mrt_pkg::*;
#(
  parameter int PIPES = 8
) (
  input  logic                                                    clk,
  input  logic                                                    reset,

  input  logic [PIPES-1:0]                                        set_valid,
  input  logic [PIPES-1:0][2:0]                                   set_entry,
  input  logic [PIPES-1:0]                                        allocate_valid,
  input  logic [PIPES-1:0][TRANSFER_BITS-1:0]                     allocate_transfer,
  input  logic [PIPES-1:0][BLOCK_BITS-1:0]                        allocate_block,
  input  logic [PIPES-1:0][WINDOW_BITS-1:0]                       update_mask,
  input  logic [PIPES-1:0][OVERFLOW_ENTRIES-1:0][WINDOW_BITS-1:0] release_mask,
  input  logic [PIPES-1:0][OVERFLOW_ENTRIES-1:0]                  clear_entry,
  output logic [PIPES-1:0]                                        allocate_grant,
  output logic [PIPES-1:0][2:0]                                   allocate_entry,

  output logic [OVERFLOW_ENTRIES-1:0]                             entry_valid,
  output logic [OVERFLOW_ENTRIES-1:0][TRANSFER_BITS-1:0]          entry_transfer,
  output logic [OVERFLOW_ENTRIES-1:0][BLOCK_BITS-1:0]             entry_block,
  output logic [OVERFLOW_ENTRIES-1:0][WINDOW_BITS-1:0]            entry_map,

  output logic [3:0]                                              used,
  output logic [3:0]                                              allocated
);

  logic [OVERFLOW_ENTRIES-1:0]       free;
  logic [OVERFLOW_ENTRIES-1:0][3:0]  free_rank;
  logic [OVERFLOW_ENTRIES-1:0]       rank_exists;
  logic [OVERFLOW_ENTRIES-1:0][2:0]  rank_entry;
  logic [PIPES-1:0][3:0]             request_rank;
  logic [3:0]                        grant_count;

  // ---------------------------------------------------------------- free entries by rank
  // Ranks come from the registered state only, so the requests of the
  // update loops meet just the rank compare and the mux below.
  assign free = ~entry_valid;

  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      free_rank[entry] = running;
      running = running + 4'(free[entry]);
    end
  end

  always_comb begin
    rank_exists = '0;
    rank_entry = '0;
    for (int rank = 0; rank < OVERFLOW_ENTRIES; rank++) begin
      for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
        if (free[entry] && free_rank[entry] == 4'(rank)) begin
          rank_exists[rank] = 1'b1;
          rank_entry[rank] = 3'(entry);
        end
      end
    end
  end

  // ---------------------------------------------------------------- allocation
  // Pipeline p takes the free entry whose rank is the number of lower
  // pipelines allocating in the same cycle.
  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      request_rank[pipe] = running;
      running = running + 4'(allocate_valid[pipe]);
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      allocate_grant[pipe] = allocate_valid[pipe] & ~request_rank[pipe][3] & rank_exists[request_rank[pipe][2:0]];
      allocate_entry[pipe] = rank_entry[request_rank[pipe][2:0]];
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin : slot
    logic                     taken;
    logic [TRANSFER_BITS-1:0] taken_transfer;
    logic [BLOCK_BITS-1:0]    taken_block;
    logic [WINDOW_BITS-1:0]   taken_mask;
    logic [WINDOW_BITS-1:0]   set_bits;
    logic [WINDOW_BITS-1:0]   clear_bits;
    logic [WINDOW_BITS-1:0]   map_next;

    always_comb begin
      taken = 1'b0;
      taken_transfer = '0;
      taken_block = '0;
      taken_mask = '0;
      set_bits = '0;
      clear_bits = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (allocate_grant[pipe] && allocate_entry[pipe] == 3'(entry)) begin
          taken = 1'b1;
          taken_transfer = allocate_transfer[pipe];
          taken_block = allocate_block[pipe];
          taken_mask = update_mask[pipe];
        end
        if (set_valid[pipe] && set_entry[pipe] == 3'(entry)) begin
          set_bits = set_bits | update_mask[pipe];
        end
        clear_bits = clear_bits | release_mask[pipe][entry] | {WINDOW_BITS{clear_entry[pipe][entry]}};
      end
    end

    // A set and a clear of one bit in the same cycle leave the bit set.
    assign map_next = (entry_map[entry] & ~clear_bits) | set_bits;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
      end
      else if (taken) begin
        entry_valid[entry] <= 1'b1;
      end
      else begin
        entry_valid[entry] <= entry_valid[entry] & (|map_next);
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        entry_transfer[entry] <= taken_transfer;
        entry_block[entry] <= taken_block;
        entry_map[entry] <= taken_mask;
      end
      else begin
        entry_map[entry] <= map_next;
      end
    end
  end

  // ---------------------------------------------------------------- occupancy
  always_comb begin
    used = '0;
    for (int entry = 0; entry < OVERFLOW_ENTRIES; entry++) begin
      used = used + 4'(entry_valid[entry]);
    end
  end

  always_comb begin
    grant_count = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      grant_count = grant_count + 4'(allocate_grant[pipe]);
    end
  end

  // Registered to keep the update loops away from the counter logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
    end
    else begin
      allocated <= grant_count;
    end
  end

endmodule
