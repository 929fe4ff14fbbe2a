// ======================================================================
// itp_pkg.sv   predictor parameters, table formats and folds
// ======================================================================

package itp_pkg;

  // ====================================================================
  // Sizes
  // ====================================================================

  localparam int CHECKPOINTS  = 20;
  localparam int RING_ENTRIES = CHECKPOINTS + 2;
  localparam int CKPT_BITS    = 5;
  localparam int HISTORY_BITS = 96;
  localparam int ADDR_BITS    = 48;
  localparam int SET_BITS     = 9;
  localparam int TAG_BITS     = 18;
  localparam int INDEX_BITS   = 11;
  localparam int ROW_BITS     = 8;
  localparam int ITT_WAYS     = 4;
  localparam int BANKS        = 8;
  localparam int QUEUE_DEPTH  = 16;
  localparam int CREDITS      = 16;
  localparam int LAG          = 3;
  localparam int CONTEXTS     = 4;

  // ====================================================================
  // Table formats
  // ====================================================================

  typedef struct packed {
    logic                  valid;
    logic [TAG_BITS-1:0]   tag;
    logic [INDEX_BITS-1:0] index;
    logic [1:0]            confidence;
  } itt_entry_t;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           hysteresis;
    logic [ADDR_BITS-1:0] target;
    logic [12:0]          zero;
  } store_entry_t;

  // Folded lagged history kept with each prediction for retraining
  typedef struct packed {
    logic [SET_BITS-1:0] set_fold;
    logic [TAG_BITS-1:0] tag_fold;
  } folds_t;

  // Prediction record kept in a checkpoint
  typedef struct packed {
    logic       hit;
    logic [1:0] confidence;
    logic [1:0] hysteresis;
  } record_t;

  typedef struct packed {
    logic [HISTORY_BITS-1:0] history;
    folds_t                  folds;
    record_t                 record;
  } checkpoint_t;

  // Training result of the store, carried to the bank write
  typedef enum logic [1:0] {
    STORE_NONE    = 2'd0,
    STORE_RAISE   = 2'd1,
    STORE_INSTALL = 2'd2,
    STORE_FAIL    = 2'd3
  } store_action_t;

  // ====================================================================
  // Folds
  // ====================================================================

  function automatic logic [8:0] fold9(input logic [HISTORY_BITS-1:0] history);
    logic [98:0] padded;
    logic [8:0]  result;
    padded = {3'b000, history};
    result = '0;
    for (int k = 0; k < 11; k++) begin
      result = result ^ padded[9*k +: 9];
    end
    return result;
  endfunction

  function automatic logic [17:0] fold18(input logic [HISTORY_BITS-1:0] history);
    logic [107:0] padded;
    logic [17:0]  result;
    padded = {12'b0, history};
    result = '0;
    for (int k = 0; k < 6; k++) begin
      result = result ^ padded[18*k +: 18];
    end
    return result;
  endfunction

  function automatic logic [17:0] swap18(input logic [17:0] value);
    return {value[8:0], value[17:9]};
  endfunction

  function automatic logic [7:0] fold8(input logic [ADDR_BITS-1:0] target);
    return target[7:0] ^ target[15:8] ^ target[23:16] ^ target[31:24] ^ target[39:32] ^ target[47:40];
  endfunction

  function automatic logic [HISTORY_BITS-1:0] insert(input logic [HISTORY_BITS-1:0] history,
                                                     input logic [7:0]              bits);
    return {history[HISTORY_BITS-5:0], 4'b0000} ^ {{(HISTORY_BITS-8){1'b0}}, bits};
  endfunction

  // ====================================================================
  // Hash
  // ====================================================================

  function automatic folds_t history_folds(input logic [HISTORY_BITS-1:0] history);
    folds_t result;
    result.set_fold = fold9(history);
    result.tag_fold = swap18(fold18(history));
    return result;
  endfunction

  function automatic logic [SET_BITS-1:0] hash_set(input logic [ADDR_BITS-1:0] pc,
                                                   input folds_t               folds);
    return pc[10:2] ^ pc[19:11] ^ folds.set_fold;
  endfunction

  function automatic logic [TAG_BITS-1:0] hash_tag(input logic [ADDR_BITS-1:0] pc,
                                                   input folds_t               folds);
    return pc[37:20] ^ {8'b0, pc[47:38]} ^ folds.tag_fold;
  endfunction

  // ====================================================================
  // Ring arithmetic and counters
  // ====================================================================

  function automatic logic [CKPT_BITS-1:0] ring_next(input logic [CKPT_BITS-1:0] position);
    return (position == CKPT_BITS'(RING_ENTRIES - 1)) ? '0 : position + 1'b1;
  endfunction

  function automatic logic [CKPT_BITS-1:0] ring_lag(input logic [CKPT_BITS-1:0] position);
    return (position < CKPT_BITS'(LAG)) ? position + CKPT_BITS'(RING_ENTRIES - LAG) : position - CKPT_BITS'(LAG);
  endfunction

  function automatic logic [1:0] saturate_up(input logic [1:0] value);
    return (value == 2'd3) ? 2'd3 : value + 1'b1;
  endfunction

endpackage
