// ======================================================================
// itp_bank.sv   one target store bank with compare and read gating
// ======================================================================

module itp_bank
  import itp_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    store_clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    grant_pred,
  input  logic                    grant_btb0,
  input  logic                    grant_btb1,
  input  logic [ROW_BITS-1:0]     pred_row,
  input  logic [ROW_BITS-1:0]     btb0_row,
  input  logic [ROW_BITS-1:0]     btb1_row,

  input  logic                    slot_read,
  input  logic                    slot_write,
  input  logic [ROW_BITS-1:0]     slot_set,
  input  store_action_t           write_action,
  input  logic [2:0]              write_way,
  input  logic [ADDR_BITS-1:0]    write_target,
  input  logic [1:0]              write_context,

  input  logic                    sweep_active,
  input  logic [ROW_BITS-1:0]     sweep_row,

  input  logic [ADDR_BITS-1:0]    compare_target,
  input  logic [1:0]              read_context,

  output logic [ADDR_BITS-1:0]    pred_target,
  output logic [1:0]              pred_hysteresis,
  output logic [ADDR_BITS-1:0]    btb0_target,
  output logic [ADDR_BITS-1:0]    btb1_target,
  output logic                    train_match,
  output logic                    train_valid,
  output logic [1:0]              train_hysteresis,
  output logic                    reading
);

  store_entry_t data;
  store_entry_t new_entry;
  logic         chip_enable;
  logic         write_enable;
  logic         bank_write;
  logic [7:0]   address;
  logic         read_pred;
  logic         read_btb0;
  logic         read_btb1;
  logic         read_train;

  // ====================================================================
  // Captured entries of training reads
  // ====================================================================

  logic [1:0]           captured_hysteresis [CONTEXTS];
  logic [ADDR_BITS-1:0] captured_target     [CONTEXTS];

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    logic gated_clk;

    itp_clock_gate u_gate (
      .clk       (store_clk),
      .enable    ((read_train & (read_context == 2'(k))) | reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [1:0]           hysteresis;
    logic [ADDR_BITS-1:0] target;

    always_ff @(posedge gated_clk) begin
      hysteresis <= data.hysteresis;
      target     <= data.target;
    end

    assign captured_hysteresis[k] = hysteresis;
    assign captured_target[k]     = target;
  end

  // ====================================================================
  // Write data
  // ====================================================================

  logic [1:0]           old_hysteresis;
  logic [ADDR_BITS-1:0] old_target;
  logic                 own_way;

  assign old_hysteresis = captured_hysteresis[write_context];
  assign old_target     = captured_target[write_context];
  assign own_way        = (write_way == 3'(BANK));

  always_comb begin
    new_entry.valid = 1'b1;
    new_entry.zero  = '0;
    if (write_action == STORE_FAIL) begin
      new_entry.hysteresis = old_hysteresis - 1'b1;
      new_entry.target     = old_target;
    end else if (write_action == STORE_INSTALL) begin
      new_entry.hysteresis = 2'd1;
      new_entry.target     = write_target;
    end else begin
      new_entry.hysteresis = saturate_up(old_hysteresis);
      new_entry.target     = write_target;
    end
  end

  assign bank_write = slot_write & ((write_action == STORE_FAIL)
                                 | (own_way & ((write_action == STORE_RAISE) | (write_action == STORE_INSTALL))));

  // ====================================================================
  // SRAM access
  // ====================================================================

  assign chip_enable  = sweep_active | slot_read | bank_write | grant_pred | grant_btb0 | grant_btb1;
  assign write_enable = sweep_active | bank_write;

  always_comb begin
    if (sweep_active) begin
      address = sweep_row;
    end else if (slot_read | slot_write) begin
      address = slot_set;
    end else if (grant_pred) begin
      address = pred_row;
    end else if (grant_btb0) begin
      address = btb0_row;
    end else begin
      address = btb1_row;
    end
  end

  itp_sram_256x64 u_sram (
    .clk          (store_clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (sweep_active ? '0 : new_entry),
    .read_data    (data)
  );

  // Read owners, for the cycle after the access
  always_ff @(posedge store_clk) begin
    if (reset) begin
      read_pred  <= 1'b0;
      read_btb0  <= 1'b0;
      read_btb1  <= 1'b0;
      read_train <= 1'b0;
    end else begin
      read_pred  <= grant_pred;
      read_btb0  <= grant_btb0;
      read_btb1  <= grant_btb1;
      read_train <= slot_read;
    end
  end

  // ====================================================================
  // Gated outputs
  // ====================================================================

  assign pred_target      = data.target & {ADDR_BITS{read_pred}};
  assign pred_hysteresis  = data.hysteresis & {2{read_pred}};
  assign btb0_target      = data.target & {ADDR_BITS{read_btb0}};
  assign btb1_target      = data.target & {ADDR_BITS{read_btb1}};
  assign train_valid      = read_train & data.valid;
  assign train_hysteresis = data.hysteresis & {2{read_train}};
  assign train_match      = train_valid & (data.target == compare_target);
  assign reading          = read_pred | read_btb0 | read_btb1 | read_train;

endmodule
