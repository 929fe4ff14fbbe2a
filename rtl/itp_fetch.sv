// ======================================================================
// itp_fetch.sv   fetch intake and prediction pipeline F0 to F5
// ======================================================================

module itp_fetch
  import itp_pkg::*;
(
  input  logic                          clk,
  input  logic                          fetch_clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          fetch_req_valid,
  output logic [1:0]                    fetch_req_ready,
  input  logic                          fetch_req_thread,
  input  logic [ADDR_BITS-1:0]          fetch_req_pc,
  output logic                          fetch_rsp_valid,
  input  logic                          fetch_rsp_ready,
  output logic                          fetch_rsp_hit,
  output logic [ADDR_BITS-1:0]          fetch_rsp_target,
  output logic [CKPT_BITS-1:0]          fetch_rsp_ckpt,

  input  logic                          slot_next,
  input  logic                          sweep_busy_next,
  input  logic                          upd_valid,
  input  logic                          upd_thread,
  input  logic                          upd_mispredict,
  input  logic                          predict_enable,

  output logic                          alloc,
  output logic                          alloc_thread,
  input  logic [1:0][CKPT_BITS-1:0]     tail,
  input  logic [1:0]                    available_next,

  output logic                          f1_valid,
  output logic                          f1_thread,
  output logic [CKPT_BITS-1:0]          f1_ckpt,
  output logic [CKPT_BITS-1:0]          f1_lag_ckpt,
  input  logic [HISTORY_BITS-1:0]       lagged_history,
  output logic [SET_BITS-1:0]           itt_set,
  input  logic [ITT_WAYS*32-1:0]        itt_row,

  output logic                          pred_request,
  output logic [INDEX_BITS-1:0]         pred_index,
  output logic                          next_hit,
  output logic [2:0]                    next_bank,
  input  logic [ADDR_BITS-1:0]          pred_target,
  input  logic [1:0]                    pred_hysteresis,

  output logic                          f4_live,
  output logic                          f4_thread,
  output logic [CKPT_BITS-1:0]          f4_ckpt,
  output logic [7:0]                    f4_insert,
  output folds_t                        f4_folds,
  output record_t                       f4_record,
  input  logic [1:0]                    kill,

  output logic                          busy,
  output logic                          pipeline_empty,
  output logic                          event_hit
);

  // ====================================================================
  // F0 intake
  // ====================================================================

  logic                 accept;
  logic [CKPT_BITS-1:0] alloc_ckpt;
  logic                 intake_clk;
  logic [ADDR_BITS-1:0] f1_pc;

  assign accept       = fetch_req_valid & fetch_req_ready[fetch_req_thread];
  assign alloc        = accept;
  assign alloc_thread = fetch_req_thread;
  assign alloc_ckpt   = tail[fetch_req_thread];

  itp_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (fetch_req_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    f1_pc       <= fetch_req_pc;
    f1_thread   <= fetch_req_thread;
    f1_ckpt     <= alloc_ckpt;
    f1_lag_ckpt <= ring_lag(alloc_ckpt);
  end

  // Stage valids
  logic f2_valid;
  logic f3_valid;
  logic f4_valid;
  logic f2_killed;
  logic f3_killed;
  logic f4_killed;

  // ====================================================================
  // F1 hash
  // ====================================================================

  folds_t              f1_folds;
  logic [TAG_BITS-1:0] f1_tag;

  itp_hash u_hash (
    .history (lagged_history),
    .pc      (f1_pc),
    .folds   (f1_folds),
    .set     (itt_set),
    .tag     (f1_tag)
  );

  logic                 f2_clk;
  logic                 f2_thread;
  logic [CKPT_BITS-1:0] f2_ckpt;
  logic [TAG_BITS-1:0]  f2_tag;
  folds_t               f2_folds;

  itp_clock_gate u_f2_gate (
    .clk       (fetch_clk),
    .enable    (f1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_thread <= f1_thread;
    f2_ckpt   <= f1_ckpt;
    f2_tag    <= f1_tag;
    f2_folds  <= f1_folds;
  end

  // ====================================================================
  // F2 tag compare
  // ====================================================================

  itt_entry_t [ITT_WAYS-1:0] ways;
  logic [ITT_WAYS-1:0]       match;
  logic                      f2_hit;
  itt_entry_t                hit_entry;

  assign ways = itt_row;

  always_comb begin
    for (int w = 0; w < ITT_WAYS; w++) begin
      match[w] = ways[w].valid & (ways[w].tag == f2_tag);
    end
  end

  always_comb begin
    hit_entry = '0;
    for (int w = ITT_WAYS - 1; w >= 0; w--) begin
      if (match[w]) begin
        hit_entry = ways[w];
      end
    end
  end

  assign f2_hit = f2_valid & predict_enable & ~f2_killed & (|match);

  // Bank that the prediction will use in F3 next cycle
  assign next_hit  = f2_hit;
  assign next_bank = hit_entry.index[10:8];

  logic                  f3_clk;
  logic                  f3_thread;
  logic [CKPT_BITS-1:0]  f3_ckpt;
  folds_t                f3_folds;
  logic                  f3_hit;
  logic [1:0]            f3_confidence;
  logic [INDEX_BITS-1:0] f3_index;

  itp_clock_gate u_f3_gate (
    .clk       (fetch_clk),
    .enable    (f2_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (f3_clk)
  );

  always_ff @(posedge f3_clk) begin
    f3_thread     <= f2_thread;
    f3_ckpt       <= f2_ckpt;
    f3_folds      <= f2_folds;
    f3_hit        <= f2_hit;
    f3_confidence <= hit_entry.confidence;
    f3_index      <= hit_entry.index;
  end

  // ====================================================================
  // F3 bank request
  // ====================================================================

  assign pred_request = f3_valid & f3_hit & ~f3_killed;
  assign pred_index   = f3_index;

  logic                  f4_clk;
  logic                  f4_hit;
  logic [1:0]            f4_confidence;
  logic [ROW_BITS-1:0]   f4_row;

  itp_clock_gate u_f4_gate (
    .clk       (fetch_clk),
    .enable    (f3_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (f4_clk)
  );

  always_ff @(posedge f4_clk) begin
    f4_thread     <= f3_thread;
    f4_ckpt       <= f3_ckpt;
    f4_folds      <= f3_folds;
    f4_hit        <= f3_hit & ~f3_killed;
    f4_confidence <= f3_confidence;
    f4_row        <= f3_index[ROW_BITS-1:0];
  end

  // ====================================================================
  // F4 insertion and response
  // ====================================================================

  logic f4_hit_live;
  logic response_hit;
  logic fifo_busy;

  // A kill in this cycle is handled by the history unit, where the
  // repair takes priority over the insertion.
  assign f4_hit_live  = f4_hit & ~f4_killed;
  assign f4_live      = f4_valid & ~f4_killed;
  assign f4_insert    = f4_hit_live ? f4_row : 8'h00;
  assign response_hit = f4_hit_live & ~kill[f4_thread];

  assign f4_record.hit        = f4_hit_live;
  assign f4_record.confidence = f4_confidence;
  assign f4_record.hysteresis = pred_hysteresis;

  itp_rsp_fifo u_rsp_fifo (
    .clk         (clk),
    .fetch_clk   (fetch_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (f4_valid),
    .push_hit    (response_hit),
    .push_target (pred_target & {ADDR_BITS{response_hit}}),
    .push_ckpt   (f4_ckpt),
    .rsp_ready   (fetch_rsp_ready),
    .rsp_valid   (fetch_rsp_valid),
    .rsp_hit     (fetch_rsp_hit),
    .rsp_target  (fetch_rsp_target),
    .rsp_ckpt    (fetch_rsp_ckpt),
    .busy        (fifo_busy)
  );

  // ====================================================================
  // Stage control
  // ====================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid  <= 1'b0;
      f2_valid  <= 1'b0;
      f3_valid  <= 1'b0;
      f4_valid  <= 1'b0;
      f2_killed <= 1'b0;
      f3_killed <= 1'b0;
      f4_killed <= 1'b0;
      event_hit <= 1'b0;
    end else begin
      f1_valid  <= accept;
      f2_valid  <= f1_valid;
      f3_valid  <= f2_valid;
      f4_valid  <= f3_valid;
      f2_killed <= kill[f1_thread];
      f3_killed <= f2_killed | kill[f2_thread];
      f4_killed <= f3_killed | kill[f3_thread];
      event_hit <= f4_valid & response_hit;
    end
  end

  assign pipeline_empty = ~(f1_valid | f2_valid | f3_valid | f4_valid);
  assign busy           = ~pipeline_empty | fifo_busy;

  // ====================================================================
  // Ready
  // ====================================================================

  // Requests in flight plus responses held, never above the FIFO's eight
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       pop;

  assign pop              = fetch_rsp_valid & fetch_rsp_ready;
  assign outstanding_next = outstanding + 4'(accept) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding     <= '0;
      fetch_req_ready <= '0;
    end else begin
      outstanding <= outstanding_next;
      for (int t = 0; t < 2; t++) begin
        fetch_req_ready[t] <= available_next[t]
                            & (outstanding_next < 4'd8)
                            & ~slot_next
                            & ~sweep_busy_next
                            & ~(upd_valid & upd_mispredict & (upd_thread == 1'(t)));
      end
    end
  end

endmodule
