// ======================================================================
// itp_history.sv   path histories, checkpoint rings and repair
// ======================================================================

module itp_history
  import itp_pkg::*;
(
  input  logic                         clk,
  input  logic [1:0]                   ckpt_clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         alloc,
  input  logic                         alloc_thread,
  output logic [1:0][CKPT_BITS-1:0]    tail,
  output logic [1:0]                   available_next,

  input  logic                         f1_valid,
  input  logic                         f1_thread,
  input  logic [CKPT_BITS-1:0]         f1_ckpt,
  input  logic [CKPT_BITS-1:0]         f1_lag_ckpt,
  output logic [HISTORY_BITS-1:0]      lagged_history,

  input  logic                         f4_valid,
  input  logic                         f4_thread,
  input  logic [CKPT_BITS-1:0]         f4_ckpt,
  input  logic [7:0]                   f4_insert,
  input  folds_t                       f4_folds,
  input  record_t                      f4_record,

  input  logic                         u1_valid,
  input  logic                         u1_thread,
  input  logic [CKPT_BITS-1:0]         u1_ckpt,
  input  logic                         u1_mispredict,
  input  logic [ADDR_BITS-1:0]         u1_target,
  output logic                         u1_resolve,
  output logic                         u1_drop,
  output folds_t                       u1_folds,
  output record_t                      u1_record,
  output logic [1:0]                   kill,

  output logic [1:0]                   clock_enable
);

  // The ring has two entries more than the live limit, so the two
  // entries behind the head are never reallocated while a repair at the
  // head still needs their histories for the next two predictions.
  localparam logic [CKPT_BITS-1:0] LAST  = CKPT_BITS'(RING_ENTRIES - 1);
  localparam logic [CKPT_BITS:0]   DEPTH = (CKPT_BITS + 1)'(RING_ENTRIES);
  localparam logic [CKPT_BITS:0]   LIMIT = (CKPT_BITS + 1)'(CHECKPOINTS);

  if (RING_ENTRIES > (1 << CKPT_BITS)) begin : g_ring_too_large
    $error("ring of %0d entries does not fit %0d-bit checkpoint ids", RING_ENTRIES, CKPT_BITS);
  end

  logic [1:0][CKPT_BITS-1:0]         head;
  logic [1:0][CKPT_BITS:0]           count;
  logic [1:0][RING_ENTRIES-1:0]      resolved;
  logic [1:0][RING_ENTRIES-1:0]      written;
  logic [1:0][HISTORY_BITS-1:0]      history;
  checkpoint_t                       stored [2][RING_ENTRIES];

  // ====================================================================
  // Update lookup
  // ====================================================================

  logic [RING_ENTRIES-1:0] u1_select;
  checkpoint_t             u1_entry;
  logic                    u1_in_range;
  logic [CKPT_BITS:0]      u1_difference;
  logic [CKPT_BITS:0]      u1_offset;
  logic                    u1_in_f1;
  logic                    u1_written;
  logic                    u1_live;
  logic                    u1_resolved;
  logic                    u1_repair;

  always_comb begin
    u1_entry = '0;
    for (int c = 0; c < RING_ENTRIES; c++) begin
      u1_select[c] = (u1_ckpt == CKPT_BITS'(c));
      u1_entry     = u1_entry | (stored[u1_thread][c] & {$bits(checkpoint_t){u1_select[c]}});
    end
  end

  assign u1_in_range   = (u1_ckpt <= LAST);
  assign u1_difference = {1'b0, u1_ckpt} - {1'b0, head[u1_thread]};
  assign u1_offset     = u1_difference[CKPT_BITS] ? u1_difference + DEPTH : u1_difference;
  // A checkpoint takes updates only once F4 has written its history. In
  // F1 its written bit still belongs to the entry's previous use.
  assign u1_in_f1      = f1_valid & (f1_thread == u1_thread) & (f1_ckpt == u1_ckpt);
  assign u1_written    = |(written[u1_thread] & u1_select) & ~u1_in_f1;
  assign u1_live       = u1_in_range & (u1_offset < count[u1_thread]) & u1_written;
  assign u1_resolved   = |(resolved[u1_thread] & u1_select);
  assign u1_resolve    = u1_valid & u1_live & ~u1_resolved;
  assign u1_drop       = u1_valid & ~u1_resolve;
  assign u1_repair     = u1_resolve & u1_mispredict;
  assign u1_folds      = u1_entry.folds;
  assign u1_record     = u1_entry.record;

  assign kill[0] = u1_repair & (u1_thread == 1'b0);
  assign kill[1] = u1_repair & (u1_thread == 1'b1);

  // Repair insertion
  logic [7:0]              repair_bits;
  logic [HISTORY_BITS-1:0] repaired_history;

  assign repair_bits      = fold8(u1_target);
  assign repaired_history = insert(u1_entry.history, repair_bits);

  // ====================================================================
  // Lagged history read
  // ====================================================================

  logic                    bypass;
  logic [HISTORY_BITS-1:0] lagged_stored;

  always_comb begin
    lagged_stored = '0;
    for (int c = 0; c < RING_ENTRIES; c++) begin
      lagged_stored = lagged_stored | (stored[f1_thread][c].history & {HISTORY_BITS{f1_lag_ckpt == CKPT_BITS'(c)}});
    end
  end

  // Checkpoint j-3 is written in the same cycle when it sits in F4
  assign bypass         = f4_valid & (f4_thread == f1_thread) & (f4_ckpt == f1_lag_ckpt);
  assign lagged_history = bypass ? history[f1_thread] : lagged_stored;

  // ====================================================================
  // Per-thread rings
  // ====================================================================

  for (genvar t = 0; t < 2; t++) begin : g_thread

    logic                 thread_alloc;
    logic                 thread_repair;
    logic                 head_resolved;
    logic                 head_in_f1;
    logic                 advance;
    logic [CKPT_BITS:0]   count_hold;
    logic [CKPT_BITS:0]   count_alloc;
    logic [CKPT_BITS:0]   count_repair;
    logic [CKPT_BITS:0]   count_next;
    logic                 f4_write;

    assign thread_alloc  = alloc & (alloc_thread == 1'(t));
    assign thread_repair = kill[t];

    // Head codes 22 to 31 are unused and read as unresolved, not past the vector
    always_comb begin
      head_resolved = 1'b0;
      for (int c = 0; c < RING_ENTRIES; c++) begin
        head_resolved = head_resolved | (resolved[t][c] & (head[t] == CKPT_BITS'(c)));
      end
    end

    // A checkpoint allocated in the last cycle still carries its old
    // resolved bit until F1 clears it, so the head must not pass it.
    assign head_in_f1 = f1_valid & (f1_thread == 1'(t)) & (f1_ckpt == head[t]);
    assign advance    = (count[t] != '0) & head_resolved & ~head_in_f1;

    assign count_hold   = count[t] - advance;
    assign count_alloc  = count[t] + 1'b1 - advance;
    assign count_repair = u1_offset + 1'b1 - advance;

    always_comb begin
      if (thread_repair) begin
        count_next        = count_repair;
        available_next[t] = (count_repair < LIMIT);
      end else if (thread_alloc) begin
        count_next        = count_alloc;
        available_next[t] = (count_alloc < LIMIT);
      end else begin
        count_next        = count_hold;
        available_next[t] = (count_hold < LIMIT);
      end
    end

    // Ring pointers
    logic [CKPT_BITS-1:0] thread_head;
    logic [CKPT_BITS-1:0] thread_tail;
    logic [CKPT_BITS:0]   thread_count;

    always_ff @(posedge clk) begin
      if (reset) begin
        thread_head  <= '0;
        thread_tail  <= '0;
        thread_count <= '0;
      end else begin
        thread_count <= count_next;
        if (advance) begin
          thread_head <= ring_next(thread_head);
        end
        if (thread_repair) begin
          thread_tail <= ring_next(u1_ckpt);
        end else if (thread_alloc) begin
          thread_tail <= ring_next(thread_tail);
        end
      end
    end

    assign head[t]  = thread_head;
    assign tail[t]  = thread_tail;
    assign count[t] = thread_count;

    // Resolved and written bits
    logic [RING_ENTRIES-1:0] thread_resolved;
    logic [RING_ENTRIES-1:0] thread_written;

    always_ff @(posedge ckpt_clk[t]) begin
      for (int c = 0; c < RING_ENTRIES; c++) begin
        if (reset) begin
          thread_resolved[c] <= 1'b0;
        end else if (u1_resolve && (u1_thread == 1'(t)) && u1_select[c]) begin
          thread_resolved[c] <= 1'b1;
        end else if (f1_valid && (f1_thread == 1'(t)) && (f1_ckpt == CKPT_BITS'(c))) begin
          thread_resolved[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge ckpt_clk[t]) begin
      for (int c = 0; c < RING_ENTRIES; c++) begin
        if (reset) begin
          thread_written[c] <= 1'b0;
        end else if (f1_valid && (f1_thread == 1'(t)) && (f1_ckpt == CKPT_BITS'(c))) begin
          thread_written[c] <= 1'b0;
        end else if (f4_write && (f4_ckpt == CKPT_BITS'(c))) begin
          thread_written[c] <= 1'b1;
        end
      end
    end

    assign resolved[t] = thread_resolved;
    assign written[t]  = thread_written;

    // History register
    assign f4_write = f4_valid & (f4_thread == 1'(t));

    logic [HISTORY_BITS-1:0] thread_history;

    always_ff @(posedge ckpt_clk[t]) begin
      if (reset) begin
        thread_history <= '0;
      end else if (thread_repair) begin
        thread_history <= repaired_history;
      end else if (f4_write) begin
        thread_history <= insert(thread_history, f4_insert);
      end
    end

    assign history[t] = thread_history;

    // Checkpoints
    checkpoint_t write_data;

    assign write_data.history = thread_history;
    assign write_data.folds   = f4_folds;
    assign write_data.record  = f4_record;

    for (genvar c = 0; c < RING_ENTRIES; c++) begin : g_ckpt
      itp_checkpoint #(
        .CLEAR_ON_RESET (c >= RING_ENTRIES - LAG)
      ) u_checkpoint (
        .clk        (ckpt_clk[t]),
        .reset      (reset),
        .scan_en    (scan_en),
        .write      (f4_write & (f4_ckpt == CKPT_BITS'(c))),
        .write_data (write_data),
        .data       (stored[t][c])
      );
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!reset && (thread_count > (CKPT_BITS + 1)'(CHECKPOINTS))) begin
        $error("thread %0d holds %0d live checkpoints", t, thread_count);
      end
    end
`endif

    assign clock_enable[t] = (f1_valid & (f1_thread == 1'(t)))
                           | f4_write
                           | (u1_valid & (u1_thread == 1'(t)));

  end

endmodule
