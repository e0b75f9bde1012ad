// ============================================================================
// mrt_pkg.sv : field positions and sizes of mrt
// ============================================================================

package mrt_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int BANKS             = 8;
  localparam int ROWS              = 256;
  localparam int WINDOW_BITS       = 64;
  localparam int CONTEXT_BITS      = 32;
  localparam int OVERFLOW_ENTRIES  = 8;
  localparam int RESULT_DEPTH      = 4;
  localparam int BANK_QUEUE_DEPTH  = 4;
  localparam int MERGE_QUEUE_DEPTH = 4;
  localparam int PATHS             = 64;
  localparam int INIT_CYCLES       = 256;

  // ---------------------------------------------------------------- widths
  localparam int DESC_BITS     = 96;
  localparam int EVENT_BITS    = 112;
  localparam int REQUEST_BITS  = 48;
  localparam int GRANT_BITS    = 64;
  localparam int FEEDBACK_BITS = 32;
  localparam int TRANSFER_BITS = 11;
  localparam int SEQUENCE_BITS = 16;
  localparam int BASE_BITS     = 15;
  localparam int COUNT_BITS    = 15;
  localparam int BLOCK_BITS    = 10;

  // ---------------------------------------------------------------- descriptor
  localparam int DESC_TRANSFER_LSB   = 0;
  localparam int DESC_SEQUENCE_LSB   = 11;
  localparam int DESC_ENTROPY_LSB    = 27;
  localparam int DESC_LENGTH_LSB     = 43;
  localparam int DESC_LAST           = 59;
  localparam int DESC_RETRANSMIT     = 60;
  localparam int DESC_ECN            = 61;
  localparam int DESC_GENERATION     = 62;

  // ---------------------------------------------------------------- ack event
  localparam int EVENT_SACK_LSB       = 0;
  localparam int EVENT_CUMULATIVE_LSB = 64;
  localparam int EVENT_TRANSFER_LSB   = 80;
  localparam int EVENT_POPULATION_LSB = 91;
  localparam int EVENT_PATH_LSB       = 98;
  localparam int EVENT_DUPLICATE      = 104;
  localparam int EVENT_NACK           = 105;
  localparam int EVENT_OUT_OF_RANGE   = 106;
  localparam int EVENT_STALE          = 107;
  localparam int EVENT_COMPLETE       = 108;
  localparam int EVENT_MERGE          = 109;
  localparam int EVENT_ECN            = 110;
  localparam int EVENT_GENERATION     = 111;

  // ---------------------------------------------------------------- context word
  localparam int CONTEXT_BASE_LSB   = 0;
  localparam int CONTEXT_OPEN       = 15;
  localparam int CONTEXT_COUNT_LSB  = 16;
  localparam int CONTEXT_GENERATION = 31;

  // ---------------------------------------------------------------- feedback
  localparam int FEEDBACK_PATH_LSB = 0;
  localparam int FEEDBACK_KIND_LSB = 6;

  localparam logic [2:0] KIND_CLEAN   = 3'd0;
  localparam logic [2:0] KIND_ECN     = 3'd1;
  localparam logic [2:0] KIND_LOSS    = 3'd2;
  localparam logic [2:0] KIND_TIMEOUT = 3'd3;

  // ---------------------------------------------------------------- registers
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_WEIGHT_LIMITS = 12'h00C;
  localparam logic [11:0] ADDR_ARRIVALS      = 12'h010;
  localparam logic [11:0] ADDR_ACKS          = 12'h014;
  localparam logic [11:0] ADDR_DUPLICATES    = 12'h018;
  localparam logic [11:0] ADDR_NACKS         = 12'h01C;
  localparam logic [11:0] ADDR_OUT_OF_RANGE  = 12'h020;
  localparam logic [11:0] ADDR_STALE         = 12'h024;
  localparam logic [11:0] ADDR_COMPLETIONS   = 12'h028;
  localparam logic [11:0] ADDR_OVERFLOW      = 12'h02C;
  localparam logic [11:0] ADDR_MERGES        = 12'h030;
  localparam logic [11:0] ADDR_GRANTS        = 12'h034;
  localparam logic [11:0] ADDR_FEEDBACK      = 12'h038;
  localparam logic [11:0] ADDR_RX_BYTES      = 12'h03C;
  localparam logic [11:0] ADDR_STALL_BANK0   = 12'h040;
  localparam logic [11:0] ADDR_PATH0         = 12'h400;

  localparam logic [31:0] BLOCK_ID = 32'h4D52_5401;

endpackage
