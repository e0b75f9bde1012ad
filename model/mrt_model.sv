// ============================================================================
// mrt_model.sv : reference model of the tracker and sprayer
// ============================================================================

package mrt_model_pkg;

  import mrt_pkg::*;

  // ==========================================================================
  // Decoded words
  // ==========================================================================

  typedef struct packed {
    int unsigned transfer;
    int unsigned fragment;
    int unsigned entropy;
    int unsigned length;
    bit          last;
    bit          ecn;
    bit          generation;
  } descriptor_t;

  typedef struct packed {
    bit [63:0]   sack;
    int unsigned cumulative;
    int unsigned transfer;
    int unsigned population;
    int unsigned path;
    bit          duplicate;
    bit          nack;
    bit          out_of_range;
    bit          stale;
    bit          complete;
    bit          merge;
    bit          ecn;
    bit          generation;
  } ack_t;

  typedef enum int {
    ACCEPT_WINDOW,
    ACCEPT_OVERFLOW,
    DUPLICATE,
    NACKED,
    OUT_OF_RANGE,
    STALE
  } outcome_t;

  function automatic bit [DESC_BITS-1:0] encode_descriptor(descriptor_t d);
    bit [DESC_BITS-1:0] word;
    word = '0;
    word[DESC_TRANSFER_LSB +: TRANSFER_BITS] = d.transfer[TRANSFER_BITS-1:0];
    word[DESC_SEQUENCE_LSB +: SEQUENCE_BITS] = d.fragment[SEQUENCE_BITS-1:0];
    word[DESC_ENTROPY_LSB +: 16]             = d.entropy[15:0];
    word[DESC_LENGTH_LSB +: 16]              = d.length[15:0];
    word[DESC_LAST]                          = d.last;
    word[DESC_ECN]                           = d.ecn;
    word[DESC_GENERATION]                    = d.generation;
    return word;
  endfunction

  function automatic descriptor_t decode_descriptor(bit [DESC_BITS-1:0] word);
    descriptor_t d;
    d.transfer   = 32'(word[DESC_TRANSFER_LSB +: TRANSFER_BITS]);
    d.fragment   = 32'(word[DESC_SEQUENCE_LSB +: SEQUENCE_BITS]);
    d.entropy    = 32'(word[DESC_ENTROPY_LSB +: 16]);
    d.length     = 32'(word[DESC_LENGTH_LSB +: 16]);
    d.last       = word[DESC_LAST];
    d.ecn        = word[DESC_ECN];
    d.generation = word[DESC_GENERATION];
    return d;
  endfunction

  function automatic ack_t decode_ack(bit [EVENT_BITS-1:0] word);
    ack_t e;
    e.sack         = word[EVENT_SACK_LSB +: 64];
    e.cumulative   = 32'(word[EVENT_CUMULATIVE_LSB +: 16]);
    e.transfer     = 32'(word[EVENT_TRANSFER_LSB +: TRANSFER_BITS]);
    e.population   = 32'(word[EVENT_POPULATION_LSB +: 7]);
    e.path         = 32'(word[EVENT_PATH_LSB +: 6]);
    e.duplicate    = word[EVENT_DUPLICATE];
    e.nack         = word[EVENT_NACK];
    e.out_of_range = word[EVENT_OUT_OF_RANGE];
    e.stale        = word[EVENT_STALE];
    e.complete     = word[EVENT_COMPLETE];
    e.merge        = word[EVENT_MERGE];
    e.ecn          = word[EVENT_ECN];
    e.generation   = word[EVENT_GENERATION];
    return e;
  endfunction

  function automatic string ack_text(ack_t e);
    string flags;
    flags = "";
    if (e.duplicate)    flags = {flags, " dup"};
    if (e.nack)         flags = {flags, " nack"};
    if (e.out_of_range) flags = {flags, " oor"};
    if (e.stale)        flags = {flags, " stale"};
    if (e.complete)     flags = {flags, " complete"};
    if (e.merge)        flags = {flags, " merge"};
    if (e.ecn)          flags = {flags, " ecn"};
    return $sformatf("transfer %0d cum %0d sack %016h pop %0d path %0d gen %0d%s",
                     e.transfer, e.cumulative, e.sack, e.population, e.path,
                     e.generation, flags);
  endfunction

  function automatic int popcount64(bit [63:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 64; i++) total += int'(value[i]);
    return total;
  endfunction

  // ==========================================================================
  // Reorder tracker
  // ==========================================================================

  class mrt_tracker_model;

    localparam int TRANSFERS  = 2048;
    localparam int MAX_BLOCKS = 32;
    localparam int MAX_SEQ    = MAX_BLOCKS * 64;
    localparam int SEQ_LIMIT  = 32767;

    // Context of every transfer. base is the base the design reported last,
    // which lags the received run while a merge operation is pending.
    bit        open_flag  [TRANSFERS];
    bit        generation [TRANSFERS];
    int        base       [TRANSFERS];
    int        count      [TRANSFERS];

    // Accepted fragments, those set directly by rule 8, and overflow maps
    bit [63:0] received   [TRANSFERS][MAX_BLOCKS];
    bit [63:0] direct     [TRANSFERS][MAX_BLOCKS];
    bit [63:0] overflow   [TRANSFERS][MAX_BLOCKS];

    bit        merge_due  [TRANSFERS];
    int        entries_in_use;
    int        allocations;
    int        uncertain_allocations;
    int        merges_due;

    function new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < TRANSFERS; t++) begin
        open_flag[t]  = 0;
        generation[t] = 0;
        base[t]       = 0;
        count[t]      = 0;
        merge_due[t]  = 0;
        for (int b = 0; b < MAX_BLOCKS; b++) begin
          received[t][b] = '0;
          direct[t][b]   = '0;
          overflow[t][b] = '0;
        end
      end
      entries_in_use        = 0;
      allocations           = 0;
      uncertain_allocations = 0;
      merges_due            = 0;
    endfunction

    // ------------------------------------------------------------ queries
    function bit has(int t, int s);
      if (s < 0 || s >= MAX_SEQ) return 0;
      return received[t][s / 64][s % 64];
    endfunction

    function bit has_direct(int t, int s);
      if (s < 0 || s >= MAX_SEQ) return 0;
      return direct[t][s / 64][s % 64];
    endfunction

    function bit is_complete(int t);
      return open_flag[t] && count[t] != 0 && base[t] == count[t];
    endfunction

    function int run_end(int t, int from, bit direct_only);
      for (int s = from; s < from + 64; s++) begin
        if (direct_only ? !has_direct(t, s) : !has(t, s)) return s;
      end
      return from + 64;
    endfunction

    function int first_missing(int t);
      int s;
      s = base[t];
      while (s < MAX_SEQ && has(t, s)) s++;
      return s;
    endfunction

    function bit [63:0] window_from(int t, int from);
      bit [63:0] bits;
      for (int i = 0; i < 64; i++) bits[i] = has(t, from + i);
      return bits;
    endfunction

    function int entries_of(int t);
      int total;
      total = 0;
      for (int b = 0; b < MAX_BLOCKS; b++) total += int'(overflow[t][b] != 0);
      return total;
    endfunction

    // ------------------------------------------------------------ state changes
    function void open_transfer(int t, bit g);
      entries_in_use -= entries_of(t);
      if (merge_due[t]) merges_due--;
      open_flag[t]  = 1;
      generation[t] = g;
      base[t]       = 0;
      count[t]      = 0;
      merge_due[t]  = 0;
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        received[t][b] = '0;
        direct[t][b]   = '0;
        overflow[t][b] = '0;
      end
    endfunction

    // The design moves every overflow bit below new_base + 64 into the window
    // it writes. Returns 1 when the fragment at the new base was among them.
    function bit move_overflow(int t, int new_base);
      bit at_base;
      at_base = 0;
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        if (overflow[t][b] != 0) begin
          for (int i = 0; i < 64; i++) begin
            if (overflow[t][b][i] && b * 64 + i < new_base + 64) begin
              if (b * 64 + i == new_base) at_base = 1;
              overflow[t][b][i] = 0;
            end
          end
          if (overflow[t][b] == 0) entries_in_use--;
        end
      end
      return at_base;
    endfunction

    function void free_entries(int t);
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        if (overflow[t][b] != 0) begin
          entries_in_use--;
          overflow[t][b] = '0;
        end
      end
    endfunction

    function void set_merge_due(int t, bit value);
      if (merge_due[t] && !value) merges_due--;
      if (!merge_due[t] && value) merges_due++;
      merge_due[t] = value;
    endfunction

    // ------------------------------------------------------------ context of an event
    function string check_context(ack_t e, int t);
      bit complete;
      complete = is_complete(t);
      if (e.cumulative != base[t])
        return $sformatf("cumulative %0d, expected %0d", e.cumulative, base[t]);
      if (e.sack != window_from(t, base[t]))
        return $sformatf("sack %016h, expected %016h (received fragments from %0d)",
                         e.sack, window_from(t, base[t]), base[t]);
      if (e.population != popcount64(e.sack))
        return $sformatf("population %0d for %0d sack bits", e.population, popcount64(e.sack));
      if (e.complete != complete)
        return $sformatf("complete %0d, expected %0d", e.complete, complete);
      if (e.generation != generation[t])
        return $sformatf("generation %0d, expected %0d", e.generation, generation[t]);
      return "";
    endfunction

    // ------------------------------------------------------------ new base of an update
    // exact: nothing of the transfer was in flight, so the update saw the whole
    // window. Otherwise only fragments set by rule 8 are sure to be seen, and
    // the design may stop at a fragment that came from the overflow table.
    function string advance(int t, int reported, bit exact, bit is_merge, output bit at_base);
      int high;
      int low;
      int previous;
      previous = base[t];
      high = run_end(t, previous, 0);
      if (exact) low = high;
      else if (is_merge) low = previous;
      else low = run_end(t, previous, 1);
      at_base = 0;
      if (reported < low || reported > high)
        return $sformatf("cumulative %0d outside %0d..%0d (base was %0d)",
                         reported, low, high, previous);
      base[t] = reported;
      at_base = move_overflow(t, reported);
      if (count[t] != 0 && base[t] == count[t]) free_entries(t);
      return "";
    endfunction

    // ------------------------------------------------------------ one arrival
    // allocation_exact: no other operation could have changed the overflow
    // table between this arrival's update and its event.
    function string arrive(descriptor_t d, ack_t e, bit exact, bit allocation_exact,
                           output outcome_t outcome);
      int        t;
      int        s;
      int        block;
      bit        decided;
      bit        at_base;
      bit        flags_expected [4];
      string     message;

      t = int'(d.transfer);
      s = int'(d.fragment);
      block = s / 64;
      decided = 0;
      outcome = DUPLICATE;

      if (e.transfer != d.transfer) return $sformatf("transfer %0d, expected %0d", e.transfer, t);
      if (e.merge) return "merge flag on an arrival event";
      if (e.path != (d.entropy & 32'h3F)) return $sformatf("path %0d, expected %0d", e.path, d.entropy & 32'h3F);
      if (e.ecn != d.ecn) return $sformatf("ecn %0d, expected %0d", e.ecn, d.ecn);

      // context rules 1 to 4
      if (!open_flag[t]) begin
        open_transfer(t, d.generation);
      end else if (is_complete(t)) begin
        if (d.generation == generation[t]) begin
          outcome = DUPLICATE;
          decided = 1;
        end else begin
          open_transfer(t, d.generation);
        end
      end else if (d.generation != generation[t]) begin
        outcome = STALE;
        decided = 1;
      end

      // fragment rules 5 to 11
      if (!decided) begin
        if (s >= SEQ_LIMIT || (count[t] != 0 && s >= count[t])) outcome = OUT_OF_RANGE;
        else if (s < base[t] || has(t, s)) outcome = DUPLICATE;
        else if (s < base[t] + 64) outcome = ACCEPT_WINDOW;
        else if (s < base[t] + 128) begin
          if (block < MAX_BLOCKS && overflow[t][block] != 0) outcome = ACCEPT_OVERFLOW;
          else if (allocation_exact) outcome = entries_in_use >= OVERFLOW_ENTRIES ? NACKED : ACCEPT_OVERFLOW;
          else outcome = e.nack ? NACKED : ACCEPT_OVERFLOW;
        end else outcome = NACKED;
      end

      if ((outcome == ACCEPT_WINDOW || outcome == ACCEPT_OVERFLOW) && s >= MAX_SEQ)
        return $sformatf("sequence %0d is past the model's range", s);

      flags_expected[0] = outcome == DUPLICATE;
      flags_expected[1] = outcome == NACKED;
      flags_expected[2] = outcome == OUT_OF_RANGE;
      flags_expected[3] = outcome == STALE;
      if (e.duplicate != flags_expected[0] || e.nack != flags_expected[1] ||
          e.out_of_range != flags_expected[2] || e.stale != flags_expected[3])
        return $sformatf("flags dup %0d nack %0d oor %0d stale %0d, expected %s",
                         e.duplicate, e.nack, e.out_of_range, e.stale, outcome.name());

      // record the fragment
      if (outcome == ACCEPT_WINDOW) begin
        received[t][block][s % 64] = 1;
        direct[t][block][s % 64]   = 1;
      end
      if (outcome == ACCEPT_OVERFLOW) begin
        if (overflow[t][block] == 0) begin
          entries_in_use++;
          allocations++;
          if (!allocation_exact) uncertain_allocations++;
        end
        received[t][block][s % 64] = 1;
        overflow[t][block][s % 64] = 1;
      end
      if ((outcome == ACCEPT_WINDOW || outcome == ACCEPT_OVERFLOW) && d.last && count[t] == 0)
        count[t] = s + 1;

      // update of the window and base
      if (outcome == ACCEPT_WINDOW) begin
        message = advance(t, int'(e.cumulative), exact, 0, at_base);
        if (message != "") return message;
        if (exact) set_merge_due(t, at_base);
      end else if (outcome == ACCEPT_OVERFLOW && count[t] != 0 && base[t] == count[t]) begin
        free_entries(t);
      end
      return check_context(e, t);
    endfunction

    // ------------------------------------------------------------ one merge operation
    function string merge(ack_t e, bit exact);
      int    t;
      bit    at_base;
      string message;
      t = int'(e.transfer);
      if (!open_flag[t]) return "merge event for an idle transfer";
      if (e.path != 0 || e.ecn) return "merge event with a path or ecn";
      if (e.duplicate || e.nack || e.out_of_range || e.stale) return "merge event with an arrival flag";
      if (exact && !merge_due[t]) return "merge event that no update scheduled";

      // A merge scheduled behind an arrival that then saw the moved fragments
      // itself can find the transfer complete. It changes nothing.
      if (is_complete(t)) begin
        set_merge_due(t, 0);
        return check_context(e, t);
      end
      message = advance(t, int'(e.cumulative), exact, 1, at_base);
      if (message != "") return message;
      set_merge_due(t, exact ? at_base : 0);
      return check_context(e, t);
    endfunction

    // ------------------------------------------------------------ state after traffic drains
    function string settled(int t);
      if (!open_flag[t]) return "";
      if (merge_due[t]) return $sformatf("transfer %0d: merge operation still due", t);
      if (base[t] != first_missing(t) && !(count[t] != 0 && base[t] == count[t]))
        return $sformatf("transfer %0d: base %0d while every fragment below %0d was received",
                         t, base[t], first_missing(t));
      return "";
    endfunction

  endclass

  // ==========================================================================
  // Path sprayer
  // ==========================================================================

  class mrt_sprayer_model;

    bit [15:0] entropy [PATHS];
    int        weight  [PATHS];
    bit        enable  [PATHS];
    int        credit  [PATHS];
    int        pointer;
    int        minimum;
    int        maximum;
    int        applied;

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PATHS; p++) begin
        entropy[p] = '0;
        weight[p]  = 1;
        enable[p]  = 0;
        credit[p]  = 0;
      end
      pointer = 0;
      minimum = 1;
      maximum = 255;
      applied = 0;
    endfunction

    function mrt_sprayer_model copy();
      mrt_sprayer_model other;
      other = new();
      for (int p = 0; p < PATHS; p++) begin
        other.entropy[p] = entropy[p];
        other.weight[p]  = weight[p];
        other.enable[p]  = enable[p];
        other.credit[p]  = credit[p];
      end
      other.pointer = pointer;
      other.minimum = minimum;
      other.maximum = maximum;
      other.applied = applied;
      return other;
    endfunction

    function bit same(mrt_sprayer_model other);
      if (pointer != other.pointer || applied != other.applied) return 0;
      if (minimum != other.minimum || maximum != other.maximum) return 0;
      for (int p = 0; p < PATHS; p++) begin
        if (entropy[p] != other.entropy[p] || weight[p] != other.weight[p]) return 0;
        if (enable[p] != other.enable[p] || credit[p] != other.credit[p]) return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------ registers
    function void write_path(int p, bit [31:0] data);
      entropy[p] = data[15:0];
      weight[p]  = int'(data[23:16]);
      enable[p]  = data[24];
    endfunction

    function bit [31:0] read_path(int p);
      return {7'd0, enable[p], 8'(weight[p]), entropy[p]};
    endfunction

    function void write_limits(bit [31:0] data);
      minimum = data[7:0] == 0 ? 1 : int'(data[7:0]);
      maximum = int'(data[15:8]);
    endfunction

    function bit [31:0] read_limits();
      return {16'd0, 8'(maximum), 8'(minimum)};
    endfunction

    function bit any_enabled();
      for (int p = 0; p < PATHS; p++) if (enable[p]) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------ feedback
    function void feedback(int p, int kind);
      int w;
      w = weight[p];
      case (kind)
        0: if (w < maximum) w = w + 1;
        1: w = (w - w / 8) > minimum ? w - w / 8 : minimum;
        2, 3: w = (w / 2) > minimum ? w / 2 : minimum;
        default: ;
      endcase
      weight[p] = w;
      applied++;
    endfunction

    // ------------------------------------------------------------ pick
    function bit needs_reload();
      for (int p = 0; p < PATHS; p++) if (enable[p] && credit[p] != 0) return 0;
      return 1;
    endfunction

    function int pick();
      int p;
      for (int i = 0; i < PATHS; i++) begin
        p = (pointer + i) % PATHS;
        if (enable[p] && credit[p] != 0) begin
          credit[p]--;
          pointer = (p + 1) % PATHS;
          return p;
        end
      end
      for (int q = 0; q < PATHS; q++) credit[q] = weight[q];
      for (int i = 0; i < PATHS; i++) begin
        p = (pointer + i) % PATHS;
        if (enable[p]) begin
          credit[p] = weight[p] > 0 ? weight[p] - 1 : 0;
          pointer = (p + 1) % PATHS;
          return p;
        end
      end
      return -1;
    endfunction

  endclass

endpackage
