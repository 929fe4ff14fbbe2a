// ======================================================================
// hortensia_itp.sv   indirect branch target predictor, top level
// ======================================================================

module hortensia_itp
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic [8:0]             scan_in,
  output logic [8:0]             scan_out,

  input  logic                   fetch_req_valid,
  output logic [1:0]             fetch_req_ready,
  input  logic                   fetch_req_thread,
  input  logic [ADDR_BITS-1:0]   fetch_req_pc,
  output logic                   fetch_rsp_valid,
  input  logic                   fetch_rsp_ready,
  output logic                   fetch_rsp_hit,
  output logic [ADDR_BITS-1:0]   fetch_rsp_target,
  output logic [CKPT_BITS-1:0]   fetch_rsp_ckpt,

  input  logic                   btb0_req_valid,
  output logic                   btb0_req_ready,
  input  logic [INDEX_BITS-1:0]  btb0_req_index,
  output logic                   btb0_rsp_valid,
  output logic [ADDR_BITS-1:0]   btb0_rsp_target,

  input  logic                   btb1_req_valid,
  output logic                   btb1_req_ready,
  input  logic [INDEX_BITS-1:0]  btb1_req_index,
  output logic                   btb1_rsp_valid,
  output logic [ADDR_BITS-1:0]   btb1_rsp_target,

  input  logic                   upd_valid,
  input  logic                   upd_thread,
  input  logic [CKPT_BITS-1:0]   upd_ckpt,
  input  logic                   upd_mispredict,
  input  logic [ADDR_BITS-1:0]   upd_pc,
  input  logic [ADDR_BITS-1:0]   upd_target,
  output logic                   upd_credit,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ====================================================================
  // Reset
  // ====================================================================

  logic rst_sync_n;
  logic reset;

  itp_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_sync_n)
  );

  assign reset = ~rst_sync_n;

  // ====================================================================
  // Root clock gates
  // ====================================================================

  logic       fetch_clk;
  logic       btb_clk;
  logic       update_clk;
  logic       train_clk;
  logic [1:0] ckpt_clk;
  logic       fetch_enable;
  logic       btb_enable;
  logic       update_enable;
  logic       train_enable;
  logic [1:0] ckpt_enable;

  itp_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (fetch_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  itp_clock_gate u_btb_gate (
    .clk       (clk),
    .enable    (btb_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (btb_clk)
  );

  itp_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  itp_clock_gate u_train_gate (
    .clk       (clk),
    .enable    (train_enable | reset),
    .scan_en   (scan_en),
    .gated_clk (train_clk)
  );

  for (genvar t = 0; t < 2; t++) begin : g_ckpt_gate
    itp_clock_gate u_ckpt_gate (
      .clk       (clk),
      .enable    (ckpt_enable[t] | reset),
      .scan_en   (scan_en),
      .gated_clk (ckpt_clk[t])
    );
  end

  // ====================================================================
  // Control and status
  // ====================================================================

  logic predict_enable;
  logic invalidate;
  logic sweep_busy;
  logic sweep_busy_next;
  logic sweep_active;
  logic [ROW_BITS-1:0] sweep_row;
  logic credits_release;
  logic event_hit;
  logic event_mispredict;
  logic event_allocation;
  logic event_alloc_fail;
  logic event_dropped;
  logic f1_valid;

  itp_control u_control (
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .predict_enable   (predict_enable),
    .invalidate       (invalidate),
    .sweep_busy       (sweep_busy),
    .event_prediction (f1_valid),
    .event_hit        (event_hit),
    .event_mispredict (event_mispredict),
    .event_allocation (event_allocation),
    .event_alloc_fail (event_alloc_fail),
    .event_dropped    (event_dropped)
  );

  // ====================================================================
  // Sweep and slot scheduling
  // ====================================================================

  logic       drained;
  logic       fetch_empty;
  logic       train_empty;
  logic       btb0_busy;
  logic       btb1_busy;
  logic       issue;
  logic       read_ready;
  logic       write_due;
  logic       slot_next;
  logic [1:0] bubble_request;

  assign drained = fetch_empty & train_empty & ~btb0_busy & ~btb1_busy;

  itp_sweep u_sweep (
    .clk             (clk),
    .reset           (reset),
    .invalidate      (invalidate),
    .drained         (drained),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .sweep_busy      (sweep_busy),
    .sweep_busy_next (sweep_busy_next),
    .credits_release (credits_release)
  );

  itp_scheduler u_scheduler (
    .clk            (clk),
    .reset          (reset),
    .write_due      (write_due),
    .read_ready     (read_ready),
    .sweep_busy     (sweep_busy),
    .bubble_request (bubble_request),
    .issue          (issue),
    .slot_next      (slot_next)
  );

  // ====================================================================
  // Fetch pipeline
  // ====================================================================

  logic                      alloc;
  logic                      alloc_thread;
  logic [1:0][CKPT_BITS-1:0] tail;
  logic [1:0]                available_next;
  logic                      f1_thread;
  logic [CKPT_BITS-1:0]      f1_ckpt;
  logic [CKPT_BITS-1:0]      f1_lag_ckpt;
  logic [HISTORY_BITS-1:0]   lagged_history;
  logic [SET_BITS-1:0]       pred_set;
  logic [ITT_WAYS*32-1:0]    itt_row;
  logic                      pred_request;
  logic [INDEX_BITS-1:0]     pred_index;
  logic [ADDR_BITS-1:0]      pred_target;
  logic [1:0]                pred_hysteresis;
  logic                      f4_live;
  logic                      f4_thread;
  logic [CKPT_BITS-1:0]      f4_ckpt;
  logic [7:0]                f4_insert;
  folds_t                    f4_folds;
  record_t                   f4_record;
  logic [1:0]                kill;
  logic                      fetch_busy;
  logic                      f2_hit;
  logic [2:0]                f2_bank;

  itp_fetch u_fetch (
    .clk              (clk),
    .fetch_clk        (fetch_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_thread (fetch_req_thread),
    .fetch_req_pc     (fetch_req_pc),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_ready  (fetch_rsp_ready),
    .fetch_rsp_hit    (fetch_rsp_hit),
    .fetch_rsp_target (fetch_rsp_target),
    .fetch_rsp_ckpt   (fetch_rsp_ckpt),
    .slot_next        (slot_next),
    .sweep_busy_next  (sweep_busy_next),
    .upd_valid        (upd_valid),
    .upd_thread       (upd_thread),
    .upd_mispredict   (upd_mispredict),
    .predict_enable   (predict_enable),
    .alloc            (alloc),
    .alloc_thread     (alloc_thread),
    .tail             (tail),
    .available_next   (available_next),
    .f1_valid         (f1_valid),
    .f1_thread        (f1_thread),
    .f1_ckpt          (f1_ckpt),
    .f1_lag_ckpt      (f1_lag_ckpt),
    .lagged_history   (lagged_history),
    .itt_set          (pred_set),
    .itt_row          (itt_row),
    .pred_request     (pred_request),
    .pred_index       (pred_index),
    .next_hit         (f2_hit),
    .next_bank        (f2_bank),
    .pred_target      (pred_target),
    .pred_hysteresis  (pred_hysteresis),
    .f4_live          (f4_live),
    .f4_thread        (f4_thread),
    .f4_ckpt          (f4_ckpt),
    .f4_insert        (f4_insert),
    .f4_folds         (f4_folds),
    .f4_record        (f4_record),
    .kill             (kill),
    .busy             (fetch_busy),
    .pipeline_empty   (fetch_empty),
    .event_hit        (event_hit)
  );

  // ====================================================================
  // History and checkpoints
  // ====================================================================

  logic                 u1_valid;
  logic                 u1_thread;
  logic [CKPT_BITS-1:0] u1_ckpt;
  logic                 u1_mispredict;
  logic [ADDR_BITS-1:0] u1_target;
  logic                 u1_resolve;
  logic                 u1_drop;
  folds_t               u1_folds;
  record_t              u1_record;

  itp_history u_history (
    .clk            (clk),
    .ckpt_clk       (ckpt_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .alloc          (alloc),
    .alloc_thread   (alloc_thread),
    .tail           (tail),
    .available_next (available_next),
    .f1_valid       (f1_valid),
    .f1_thread      (f1_thread),
    .f1_ckpt        (f1_ckpt),
    .f1_lag_ckpt    (f1_lag_ckpt),
    .lagged_history (lagged_history),
    .f4_valid       (f4_live),
    .f4_thread      (f4_thread),
    .f4_ckpt        (f4_ckpt),
    .f4_insert      (f4_insert),
    .f4_folds       (f4_folds),
    .f4_record      (f4_record),
    .u1_valid       (u1_valid),
    .u1_thread      (u1_thread),
    .u1_ckpt        (u1_ckpt),
    .u1_mispredict  (u1_mispredict),
    .u1_target      (u1_target),
    .u1_resolve     (u1_resolve),
    .u1_drop        (u1_drop),
    .u1_folds       (u1_folds),
    .u1_record      (u1_record),
    .kill           (kill),
    .clock_enable   (ckpt_enable)
  );

  // ====================================================================
  // Update intake and queue
  // ====================================================================

  logic                 queue_pop;
  logic                 queue_valid;
  logic [ADDR_BITS-1:0] queue_target;
  logic [SET_BITS-1:0]  queue_set;
  logic [TAG_BITS-1:0]  queue_tag;
  logic [1:0]           credit_leave;
  logic                 update_busy;

  itp_update u_update (
    .clk              (clk),
    .update_clk       (update_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_thread       (upd_thread),
    .upd_ckpt         (upd_ckpt),
    .upd_mispredict   (upd_mispredict),
    .upd_pc           (upd_pc),
    .upd_target       (upd_target),
    .upd_credit       (upd_credit),
    .u1_valid         (u1_valid),
    .u1_thread        (u1_thread),
    .u1_ckpt          (u1_ckpt),
    .u1_mispredict    (u1_mispredict),
    .u1_target        (u1_target),
    .u1_resolve       (u1_resolve),
    .u1_drop          (u1_drop),
    .u1_folds         (u1_folds),
    .u1_record        (u1_record),
    .queue_pop        (queue_pop),
    .queue_valid      (queue_valid),
    .queue_target     (queue_target),
    .queue_set        (queue_set),
    .queue_tag        (queue_tag),
    .credit_leave     (credit_leave),
    .credits_release  (credits_release),
    .event_mispredict (event_mispredict),
    .event_dropped    (event_dropped),
    .busy             (update_busy)
  );

  // ====================================================================
  // Training engine
  // ====================================================================

  logic                   slot_itt_access;
  logic                   slot_itt_write;
  logic [SET_BITS-1:0]    slot_itt_set;
  logic [ITT_WAYS*32-1:0] slot_itt_row;
  logic                   slot_store_read;
  logic                   slot_store_write;
  logic [ROW_BITS-1:0]    slot_store_set;
  store_action_t          write_action;
  logic [2:0]             write_way;
  logic [ADDR_BITS-1:0]   write_target;
  logic [1:0]             write_context;
  logic [ADDR_BITS-1:0]   compare_target;
  logic [1:0]             read_context;
  logic [BANKS-1:0]       bank_match;
  logic [BANKS-1:0]       bank_valid;
  logic [BANKS-1:0][1:0]  bank_hysteresis;
  logic                   slot_ahead;
  logic                   train_itt_busy;
  logic                   train_busy;

  itp_train u_train (
    .clk              (clk),
    .train_clk        (train_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .predict_enable   (predict_enable),
    .sweep_busy       (sweep_busy),
    .queue_valid      (queue_valid),
    .queue_target     (queue_target),
    .queue_set        (queue_set),
    .queue_tag        (queue_tag),
    .queue_pop        (queue_pop),
    .credit_leave     (credit_leave),
    .issue            (issue),
    .read_ready       (read_ready),
    .write_due        (write_due),
    .itt_access       (slot_itt_access),
    .itt_write        (slot_itt_write),
    .itt_set          (slot_itt_set),
    .itt_write_row    (slot_itt_row),
    .itt_row          (itt_row),
    .store_read       (slot_store_read),
    .store_write      (slot_store_write),
    .store_set        (slot_store_set),
    .write_action     (write_action),
    .write_way        (write_way),
    .write_target     (write_target),
    .write_context    (write_context),
    .compare_target   (compare_target),
    .read_context     (read_context),
    .bank_match       (bank_match),
    .bank_valid       (bank_valid),
    .bank_hysteresis  (bank_hysteresis),
    .ahead_f1         (slot_ahead),
    .itt_busy         (train_itt_busy),
    .busy             (train_busy),
    .empty            (train_empty),
    .event_allocation (event_allocation),
    .event_alloc_fail (event_alloc_fail)
  );

  // ====================================================================
  // Indirect target table
  // ====================================================================

  itp_itt u_itt (
    .itt_clk      (fetch_clk),
    .reset        (reset),
    .pred_read    (f1_valid),
    .pred_set     (pred_set),
    .slot_access  (slot_itt_access),
    .slot_write   (slot_itt_write),
    .slot_set     (slot_itt_set),
    .slot_row     (slot_itt_row),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row),
    .row          (itt_row)
  );

  // ====================================================================
  // BTB ports and target store
  // ====================================================================

  logic                  btb0_active;
  logic [INDEX_BITS-1:0] btb0_index;
  logic                  btb0_waited;
  logic                  btb0_win;
  logic [ADDR_BITS-1:0]  btb0_target;
  logic                  btb1_active;
  logic [INDEX_BITS-1:0] btb1_index;
  logic                  btb1_waited;
  logic                  btb1_win;
  logic [ADDR_BITS-1:0]  btb1_target;
  logic                  store_reading;
  logic                  btb0_next_valid;
  logic                  btb0_wait_next;
  logic [2:0]            btb0_next_bank;
  logic                  btb1_next_valid;
  logic                  btb1_wait_next;
  logic [2:0]            btb1_next_bank;
  logic                  btb1_longer;

  // Of two waiting reads, the one that started waiting first goes first.
  // Reads that start waiting together leave btb0 first.
  always_ff @(posedge clk) begin
    if (reset) begin
      btb1_longer <= 1'b0;
    end else if (~(btb0_waited & btb1_waited)) begin
      btb1_longer <= btb1_waited;
    end
  end

  itp_btb_port #(
    .SECOND (1'b0)
  ) u_btb0 (
    .clk              (clk),
    .btb_clk          (btb_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .req_valid        (btb0_req_valid),
    .req_ready        (btb0_req_ready),
    .req_index        (btb0_req_index),
    .rsp_valid        (btb0_rsp_valid),
    .rsp_target       (btb0_rsp_target),
    .active           (btb0_active),
    .active_index     (btb0_index),
    .waited           (btb0_waited),
    .win              (btb0_win),
    .read_target      (btb0_target),
    .slot_ahead       (slot_ahead),
    .sweep_busy_next  (sweep_busy_next),
    .next_hit         (f2_hit),
    .pred_next_bank   (f2_bank),
    .other_next_valid (btb1_next_valid),
    .other_wait_next  (btb1_wait_next),
    .other_next_bank  (btb1_next_bank),
    .next_valid       (btb0_next_valid),
    .wait_next        (btb0_wait_next),
    .next_bank        (btb0_next_bank),
    .bubble_request   (bubble_request[0]),
    .busy             (btb0_busy)
  );

  itp_btb_port #(
    .SECOND (1'b1)
  ) u_btb1 (
    .clk              (clk),
    .btb_clk          (btb_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .req_valid        (btb1_req_valid),
    .req_ready        (btb1_req_ready),
    .req_index        (btb1_req_index),
    .rsp_valid        (btb1_rsp_valid),
    .rsp_target       (btb1_rsp_target),
    .active           (btb1_active),
    .active_index     (btb1_index),
    .waited           (btb1_waited),
    .win              (btb1_win),
    .read_target      (btb1_target),
    .slot_ahead       (slot_ahead),
    .sweep_busy_next  (sweep_busy_next),
    .next_hit         (f2_hit),
    .pred_next_bank   (f2_bank),
    .other_next_valid (btb0_next_valid),
    .other_wait_next  (btb0_wait_next),
    .other_next_bank  (btb0_next_bank),
    .next_valid       (btb1_next_valid),
    .wait_next        (btb1_wait_next),
    .next_bank        (btb1_next_bank),
    .bubble_request   (bubble_request[1]),
    .busy             (btb1_busy)
  );

  itp_store u_store (
    .store_clk        (train_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .pred_request     (pred_request),
    .pred_index       (pred_index),
    .btb0_active      (btb0_active),
    .btb0_index       (btb0_index),
    .btb0_waited      (btb0_waited),
    .btb1_active      (btb1_active),
    .btb1_index       (btb1_index),
    .btb1_waited      (btb1_waited),
    .btb1_longer      (btb1_longer),
    .btb0_win         (btb0_win),
    .btb1_win         (btb1_win),
    .slot_read        (slot_store_read),
    .slot_write       (slot_store_write),
    .slot_set         (slot_store_set),
    .write_action     (write_action),
    .write_way        (write_way),
    .write_target     (write_target),
    .write_context    (write_context),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .compare_target   (compare_target),
    .read_context     (read_context),
    .pred_target      (pred_target),
    .pred_hysteresis  (pred_hysteresis),
    .btb0_target      (btb0_target),
    .btb1_target      (btb1_target),
    .train_match      (bank_match),
    .train_valid      (bank_valid),
    .train_hysteresis (bank_hysteresis),
    .reading          (store_reading)
  );

  // ====================================================================
  // Root gate enables
  // ====================================================================

  // Every term is a flop or a small function of flops, because the
  // root gates see the clock well before the registers they feed.
  assign fetch_enable  = fetch_busy | train_itt_busy | sweep_active;
  assign btb_enable    = btb0_busy | btb1_busy;
  assign update_enable = update_busy;
  assign train_enable  = train_busy | pred_request | btb0_active | btb1_active | store_reading | sweep_active;

endmodule
