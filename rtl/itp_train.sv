// ======================================================================
// itp_train.sv   pipelined training engine
// ======================================================================

module itp_train
  import itp_pkg::*;
(
  input  logic                          clk,
  input  logic                          train_clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          predict_enable,
  input  logic                          sweep_busy,

  input  logic                          queue_valid,
  input  logic [ADDR_BITS-1:0]          queue_target,
  input  logic [SET_BITS-1:0]           queue_set,
  input  logic [TAG_BITS-1:0]           queue_tag,
  output logic                          queue_pop,
  output logic [1:0]                    credit_leave,

  input  logic                          issue,
  output logic                          read_ready,
  output logic                          write_due,

  output logic                          itt_access,
  output logic                          itt_write,
  output logic [SET_BITS-1:0]           itt_set,
  output logic [ITT_WAYS*32-1:0]        itt_write_row,
  input  logic [ITT_WAYS*32-1:0]        itt_row,

  output logic                          store_read,
  output logic                          store_write,
  output logic [ROW_BITS-1:0]           store_set,
  output store_action_t                 write_action,
  output logic [2:0]                    write_way,
  output logic [ADDR_BITS-1:0]          write_target,
  output logic [1:0]                    write_context,
  output logic [ADDR_BITS-1:0]          compare_target,
  output logic [1:0]                    read_context,
  input  logic [BANKS-1:0]              bank_match,
  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS-1:0][1:0]         bank_hysteresis,

  output logic                          ahead_f1,
  output logic                          itt_busy,
  output logic                          busy,
  output logic                          empty,
  output logic                          event_allocation,
  output logic                          event_alloc_fail
);

  typedef struct packed {
    logic [ADDR_BITS-1:0] target;
    logic [SET_BITS-1:0]  set;
    logic [TAG_BITS-1:0]  tag;
    logic [ROW_BITS-1:0]  store_set;
    logic [1:0]           slot_context;
  } job_t;

  typedef struct packed {
    logic                  found;
    logic [1:0]            way;
    logic [INDEX_BITS-1:0] index;
    logic [1:0]            confidence;
    logic [1:0]            victim;
  } itt_lookup_t;

  typedef struct packed {
    logic [ADDR_BITS-1:0] target;
    logic [ROW_BITS-1:0]  store_set;
    logic [1:0]           slot_context;
    store_action_t        action;
    logic [2:0]           way;
  } store_job_t;

  // ====================================================================
  // Issue
  // ====================================================================

  logic [1:0]          next_context;
  logic [ROW_BITS-1:0] queue_store_set;
  logic                conflict;
  logic                drain;
  job_t                candidate;

  logic [5:0]          read_valid;
  job_t                read_job [6];

  assign queue_store_set = fold8(queue_target);

  assign candidate.target       = queue_target;
  assign candidate.set          = queue_set;
  assign candidate.tag          = queue_tag;
  assign candidate.store_set    = queue_store_set;
  assign candidate.slot_context = next_context;

  // Entries read in the last four cycles write after this one would read
  always_comb begin
    conflict = 1'b0;
    for (int k = 0; k < 4; k++) begin
      conflict = conflict | (read_valid[k] & ((read_job[k].set == queue_set)
                                            | (read_job[k].store_set == queue_store_set)));
    end
  end

  // While the predictor is disabled, entries leave without training
  assign drain        = ~predict_enable & queue_valid & ~sweep_busy;
  assign read_ready   = queue_valid & predict_enable & ~conflict;
  assign queue_pop    = issue | drain;
  assign write_due    = read_valid[4];

  // ====================================================================
  // Read pipeline
  // ====================================================================

  logic [5:0] stage_clk;
  logic [5:0] stage_enable;
  job_t       stage_input [6];

  assign stage_enable   = {read_valid[4:0], issue};
  assign stage_input[0] = candidate;

  for (genvar k = 1; k < 6; k++) begin : g_shift
    assign stage_input[k] = read_job[k-1];
  end

  for (genvar k = 0; k < 6; k++) begin : g_read_stage
    itp_clock_gate u_gate (
      .clk       (train_clk),
      .enable    (stage_enable[k] | reset),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );

    job_t job;

    always_ff @(posedge stage_clk[k]) begin
      job <= stage_input[k];
    end

    assign read_job[k] = job;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid   <= '0;
      next_context <= '0;
    end else begin
      read_valid <= {read_valid[4:0], issue};
      if (issue) begin
        next_context <= next_context + 1'b1;
      end
    end
  end

  // ====================================================================
  // ITT lookup, cycle after the read slot reaches F1
  // ====================================================================

  itt_entry_t [ITT_WAYS-1:0] ways;
  itt_lookup_t               lookup;

  assign ways = itt_row;

  always_comb begin
    lookup = '0;
    for (int w = ITT_WAYS - 1; w >= 0; w--) begin
      if (ways[w].valid & (ways[w].tag == read_job[2].tag)) begin
        lookup.found      = 1'b1;
        lookup.way        = 2'(w);
        lookup.index      = ways[w].index;
        lookup.confidence = ways[w].confidence;
      end
    end
  end

  // Victim: lowest invalid way, else lowest way of least confidence
  logic [1:0] least;
  logic [1:0] least_confidence;
  logic       any_invalid;
  logic [1:0] invalid_way;

  // The least confidence is carried along and not read back as
  // ways[least], which the equivalence reference takes as a possible x.
  always_comb begin
    least            = 2'd0;
    least_confidence = ways[0].confidence;
    any_invalid      = 1'b0;
    invalid_way      = 2'd0;
    for (int w = ITT_WAYS - 1; w >= 0; w--) begin
      if (~ways[w].valid) begin
        any_invalid = 1'b1;
        invalid_way = 2'(w);
      end
    end
    for (int w = 1; w < ITT_WAYS; w++) begin
      if (ways[w].confidence < least_confidence) begin
        least            = 2'(w);
        least_confidence = ways[w].confidence;
      end
    end
  end

  itt_lookup_t            lookup_full;
  logic [ITT_WAYS*32-1:0] row_3;
  logic [ITT_WAYS*32-1:0] row_4;
  logic [ITT_WAYS*32-1:0] row_5;
  itt_lookup_t            found_3;
  itt_lookup_t            found_4;
  itt_lookup_t            found_5;

  always_comb begin
    lookup_full        = lookup;
    lookup_full.victim = any_invalid ? invalid_way : least;
  end

  always_ff @(posedge stage_clk[3]) begin
    row_3   <= itt_row;
    found_3 <= lookup_full;
  end

  always_ff @(posedge stage_clk[4]) begin
    row_4   <= row_3;
    found_4 <= found_3;
  end

  always_ff @(posedge stage_clk[5]) begin
    row_5   <= row_4;
    found_5 <= found_4;
  end

  // ====================================================================
  // Store compare, cycle after the read slot reaches F3
  // ====================================================================

  logic [BANKS-1:0]      match;
  logic [BANKS-1:0]      present;
  logic [BANKS-1:0][1:0] hysteresis;

  assign compare_target = read_job[4].target;
  assign read_context   = read_job[4].slot_context;

  always_ff @(posedge stage_clk[5]) begin
    match      <= bank_match;
    present    <= bank_valid;
    hysteresis <= bank_hysteresis;
  end

  // ====================================================================
  // Decision at the write slot
  // ====================================================================

  logic [BANKS-1:0]      free;
  logic                  match_any;
  logic                  free_any;
  logic [2:0]            match_way;
  logic [2:0]            free_way;
  store_action_t         action;
  logic [2:0]            way;
  logic [INDEX_BITS-1:0] index;

  always_comb begin
    match_way = 3'd0;
    free_way  = 3'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      free[b] = ~present[b] | (hysteresis[b] == 2'd0);
      if (match[b]) begin
        match_way = 3'(b);
      end
      if (free[b]) begin
        free_way = 3'(b);
      end
    end
  end

  assign match_any = |match;
  assign free_any  = |free;
  assign action    = match_any ? STORE_RAISE : (free_any ? STORE_INSTALL : STORE_FAIL);
  assign way       = match_any ? match_way : free_way;
  assign index     = {way, read_job[5].store_set};

  // ITT entry update
  itt_entry_t             entry;
  logic [1:0]             entry_way;
  logic [ITT_WAYS*32-1:0] new_row;

  always_comb begin
    entry.valid = 1'b1;
    entry.tag   = read_job[5].tag;
    if (~found_5.found) begin
      entry.index      = index;
      entry.confidence = 2'd0;
      entry_way        = found_5.victim;
    end else if (found_5.index == index) begin
      entry.index      = index;
      entry.confidence = saturate_up(found_5.confidence);
      entry_way        = found_5.way;
    end else if (found_5.confidence == 2'd0) begin
      entry.index      = index;
      entry.confidence = 2'd0;
      entry_way        = found_5.way;
    end else begin
      entry.index      = found_5.index;
      entry.confidence = found_5.confidence - 1'b1;
      entry_way        = found_5.way;
    end
  end

  // Each way is written through a constant slice. A part-select at a
  // variable offset comes out of a flattened netlist as a negative shift,
  // which Verilator mishandles, so ways 1 to 3 would be written as zero.
  always_comb begin
    for (int w = 0; w < ITT_WAYS; w++) begin
      new_row[32*w +: 32] = (entry_way == 2'(w)) ? entry : row_5[32*w +: 32];
    end
  end

  // ====================================================================
  // Write pipeline
  // ====================================================================

  logic [3:1]             write_valid;
  logic                   w1_itt_write;
  logic [SET_BITS-1:0]    w1_set;
  logic [ITT_WAYS*32-1:0] w1_row;
  store_job_t             store_job [1:3];
  store_job_t             decided;
  logic [3:1]             write_clk;

  assign decided.target       = read_job[5].target;
  assign decided.store_set    = read_job[5].store_set;
  assign decided.slot_context = read_job[5].slot_context;
  assign decided.action       = action;
  assign decided.way          = way;

  logic [3:1]   write_enable;
  store_job_t   write_input [1:3];

  assign write_enable   = {write_valid[2:1], read_valid[5]};
  assign write_input[1] = decided;
  assign write_input[2] = store_job[1];
  assign write_input[3] = store_job[2];

  for (genvar k = 1; k <= 3; k++) begin : g_write_stage
    itp_clock_gate u_gate (
      .clk       (train_clk),
      .enable    (write_enable[k] | reset),
      .scan_en   (scan_en),
      .gated_clk (write_clk[k])
    );

    store_job_t job;

    always_ff @(posedge write_clk[k]) begin
      job <= write_input[k];
    end

    assign store_job[k] = job;
  end

  always_ff @(posedge write_clk[1]) begin
    w1_itt_write <= (action != STORE_FAIL);
    w1_set       <= read_job[5].set;
    w1_row       <= new_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid      <= '0;
      event_allocation <= 1'b0;
      event_alloc_fail <= 1'b0;
    end else begin
      write_valid      <= {write_valid[2:1], read_valid[5]};
      event_allocation <= read_valid[5] & (action == STORE_INSTALL);
      event_alloc_fail <= read_valid[5] & (action == STORE_FAIL);
    end
  end

  // A write slot and an untrained leave can fall in one cycle, and each
  // owes its own credit, so the two are counted rather than ORed.
  assign credit_leave = 2'(read_valid[5]) + 2'(drain);

  // ====================================================================
  // Table ports
  // ====================================================================

  assign itt_access    = read_valid[1] | (write_valid[1] & w1_itt_write);
  assign itt_write     = write_valid[1] & w1_itt_write;
  assign itt_set       = read_valid[1] ? read_job[1].set : w1_set;
  assign itt_write_row = w1_row;

  assign store_read    = read_valid[3];
  assign store_write   = write_valid[3];
  assign store_set     = read_valid[3] ? read_job[3].store_set : store_job[3].store_set;
  assign write_action  = store_job[3].action;
  assign write_way     = store_job[3].way;
  assign write_target  = store_job[3].target;
  assign write_context = store_job[3].slot_context;

  // A slot now in F1 reaches the banks two cycles later
  assign ahead_f1 = read_valid[1] | write_valid[1];
  assign itt_busy = read_valid[1] | read_valid[2] | write_valid[1];
  assign empty    = ~(|read_valid) & ~(|write_valid);
  assign busy     = ~empty | queue_valid;

endmodule
