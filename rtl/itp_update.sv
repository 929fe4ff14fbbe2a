// ======================================================================
// itp_update.sv   update intake, U1 and U2 stages, owed credits
// ======================================================================

module itp_update
  import itp_pkg::*;
(
  input  logic                    clk,
  input  logic                    update_clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    upd_valid,
  input  logic                    upd_thread,
  input  logic [CKPT_BITS-1:0]    upd_ckpt,
  input  logic                    upd_mispredict,
  input  logic [ADDR_BITS-1:0]    upd_pc,
  input  logic [ADDR_BITS-1:0]    upd_target,
  output logic                    upd_credit,

  output logic                    u1_valid,
  output logic                    u1_thread,
  output logic [CKPT_BITS-1:0]    u1_ckpt,
  output logic                    u1_mispredict,
  output logic [ADDR_BITS-1:0]    u1_target,
  input  logic                    u1_resolve,
  input  logic                    u1_drop,
  input  folds_t                  u1_folds,
  input  record_t                 u1_record,

  input  logic                    queue_pop,
  output logic                    queue_valid,
  output logic [ADDR_BITS-1:0]    queue_target,
  output logic [SET_BITS-1:0]     queue_set,
  output logic [TAG_BITS-1:0]     queue_tag,

  input  logic [1:0]              credit_leave,
  input  logic                    credits_release,

  output logic                    event_mispredict,
  output logic                    event_dropped,
  output logic                    busy
);

  // ====================================================================
  // Port register
  // ====================================================================

  logic                 intake_clk;
  logic [ADDR_BITS-1:0] u1_pc;

  itp_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (upd_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    u1_thread     <= upd_thread;
    u1_ckpt       <= upd_ckpt;
    u1_mispredict <= upd_mispredict;
    u1_pc         <= upd_pc;
    u1_target     <= upd_target;
  end

  // ====================================================================
  // U1 filter and hash
  // ====================================================================

  logic                settled;
  logic                push;
  logic                skip;
  logic [SET_BITS-1:0] u1_set;
  logic [TAG_BITS-1:0] u1_tag;

  // A correct hit with both counters saturated has nothing to train
  assign settled = u1_record.hit & ~u1_mispredict
                 & (u1_record.confidence == 2'd3) & (u1_record.hysteresis == 2'd3);
  assign push    = u1_resolve & ~settled;
  assign skip    = u1_drop | (u1_resolve & settled);
  assign u1_set  = hash_set(u1_pc, u1_folds);
  assign u1_tag  = hash_tag(u1_pc, u1_folds);

  // ====================================================================
  // U2 register
  // ====================================================================

  logic                 u2_clk;
  logic                 u2_valid;
  logic [ADDR_BITS-1:0] u2_target;
  logic [SET_BITS-1:0]  u2_set;
  logic [TAG_BITS-1:0]  u2_tag;

  itp_clock_gate u_u2_gate (
    .clk       (update_clk),
    .enable    (push | reset),
    .scan_en   (scan_en),
    .gated_clk (u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    u2_target <= u1_target;
    u2_set    <= u1_set;
    u2_tag    <= u1_tag;
  end

  itp_update_queue u_queue (
    .clk         (clk),
    .update_clk  (update_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (u2_valid),
    .push_target (u2_target),
    .push_set    (u2_set),
    .push_tag    (u2_tag),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_target (queue_target),
    .head_set    (queue_set),
    .head_tag    (queue_tag)
  );

  // ====================================================================
  // Valids, credits and events
  // ====================================================================

  logic [4:0] owed;
  logic       returning;

  assign returning = (owed != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      u1_valid         <= 1'b0;
      u2_valid         <= 1'b0;
      owed             <= '0;
      upd_credit       <= 1'b0;
      event_mispredict <= 1'b0;
      event_dropped    <= 1'b0;
    end else begin
      u1_valid         <= upd_valid;
      u2_valid         <= push;
      owed             <= owed + 5'(skip) + 5'(credit_leave) + (credits_release ? 5'(CREDITS) : 5'd0) - 5'(returning);
      upd_credit       <= returning;
      event_mispredict <= u1_resolve & u1_mispredict;
      event_dropped    <= u1_drop;
    end
  end

  assign busy = u1_valid | u2_valid;

endmodule
