// ======================================================================
// itp_store.sv   eight-bank target store with read trees
// ======================================================================

module itp_store
  import itp_pkg::*;
(
  input  logic                          store_clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          pred_request,
  input  logic [INDEX_BITS-1:0]         pred_index,
  input  logic                          btb0_active,
  input  logic [INDEX_BITS-1:0]         btb0_index,
  input  logic                          btb0_waited,
  input  logic                          btb1_active,
  input  logic [INDEX_BITS-1:0]         btb1_index,
  input  logic                          btb1_waited,
  input  logic                          btb1_longer,
  output logic                          btb0_win,
  output logic                          btb1_win,

  input  logic                          slot_read,
  input  logic                          slot_write,
  input  logic [ROW_BITS-1:0]           slot_set,
  input  store_action_t                 write_action,
  input  logic [2:0]                    write_way,
  input  logic [ADDR_BITS-1:0]          write_target,
  input  logic [1:0]                    write_context,
  input  logic                          sweep_active,
  input  logic [ROW_BITS-1:0]           sweep_row,

  input  logic [ADDR_BITS-1:0]          compare_target,
  input  logic [1:0]                    read_context,

  output logic [ADDR_BITS-1:0]          pred_target,
  output logic [1:0]                    pred_hysteresis,
  output logic [ADDR_BITS-1:0]          btb0_target,
  output logic [ADDR_BITS-1:0]          btb1_target,
  output logic [BANKS-1:0]              train_match,
  output logic [BANKS-1:0]              train_valid,
  output logic [BANKS-1:0][1:0]         train_hysteresis,
  output logic                          reading
);

  logic [BANKS-1:0] grant_pred;
  logic [BANKS-1:0] grant_btb0;
  logic [BANKS-1:0] grant_btb1;
  logic [BANKS-1:0] bank_reading;

  itp_bank_arbiter u_arbiter (
    .pred_request (pred_request),
    .pred_index   (pred_index),
    .btb0_active  (btb0_active),
    .btb0_index   (btb0_index),
    .btb0_waited  (btb0_waited),
    .btb1_active  (btb1_active),
    .btb1_index   (btb1_index),
    .btb1_waited  (btb1_waited),
    .btb1_longer  (btb1_longer),
    .tables_busy  (slot_read | slot_write | sweep_active),
    .grant_pred   (grant_pred),
    .grant_btb0   (grant_btb0),
    .grant_btb1   (grant_btb1),
    .btb0_win     (btb0_win),
    .btb1_win     (btb1_win)
  );

  // ====================================================================
  // Bank slices
  // ====================================================================

  logic [BANKS-1:0][ADDR_BITS-1:0] bank_pred_target;
  logic [BANKS-1:0][1:0]           bank_pred_hysteresis;
  logic [BANKS-1:0][ADDR_BITS-1:0] bank_btb0_target;
  logic [BANKS-1:0][ADDR_BITS-1:0] bank_btb1_target;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    itp_bank #(
      .BANK (b)
    ) u_bank (
      .store_clk        (store_clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .grant_pred       (grant_pred[b]),
      .grant_btb0       (grant_btb0[b]),
      .grant_btb1       (grant_btb1[b]),
      .pred_row         (pred_index[7:0]),
      .btb0_row         (btb0_index[7:0]),
      .btb1_row         (btb1_index[7:0]),
      .slot_read        (slot_read),
      .slot_write       (slot_write),
      .slot_set         (slot_set),
      .write_action     (write_action),
      .write_way        (write_way),
      .write_target     (write_target),
      .write_context    (write_context),
      .sweep_active     (sweep_active),
      .sweep_row        (sweep_row),
      .compare_target   (compare_target),
      .read_context     (read_context),
      .pred_target      (bank_pred_target[b]),
      .pred_hysteresis  (bank_pred_hysteresis[b]),
      .btb0_target      (bank_btb0_target[b]),
      .btb1_target      (bank_btb1_target[b]),
      .train_match      (train_match[b]),
      .train_valid      (train_valid[b]),
      .train_hysteresis (train_hysteresis[b]),
      .reading          (bank_reading[b])
    );
  end

  // ====================================================================
  // Read trees
  // ====================================================================

  always_comb begin
    pred_target     = '0;
    pred_hysteresis = '0;
    btb0_target     = '0;
    btb1_target     = '0;
    for (int b = 0; b < BANKS; b++) begin
      pred_target     = pred_target | bank_pred_target[b];
      pred_hysteresis = pred_hysteresis | bank_pred_hysteresis[b];
      btb0_target     = btb0_target | bank_btb0_target[b];
      btb1_target     = btb1_target | bank_btb1_target[b];
    end
  end

  assign reading = |bank_reading;

endmodule
