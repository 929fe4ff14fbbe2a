// ======================================================================
// hortensia_itp_tb.sv   self-checking testbench of hortensia_itp
// ======================================================================

module hortensia_itp_tb;

  import itp_model_pkg::*;

  // ======================================================================
  // Clocks and ports
  // ======================================================================

  real               period_ns      = 1.176;
  real               pclk_period_ns = 10.0;

  logic              clk;
  logic              rst_n;
  logic              pclk;
  logic              presetn;
  logic              scan_en;
  logic [8:0]        scan_in;
  logic [8:0]        scan_out;

  logic              fetch_req_valid;
  logic [1:0]        fetch_req_ready;
  logic              fetch_req_thread;
  logic [47:0]       fetch_req_pc;
  logic              fetch_rsp_valid;
  logic              fetch_rsp_ready;
  logic              fetch_rsp_hit;
  logic [47:0]       fetch_rsp_target;
  logic [4:0]        fetch_rsp_ckpt;

  logic [1:0]        btb_req_valid;
  logic [1:0]        btb_req_ready;
  logic [1:0][10:0]  btb_req_index;
  logic [1:0]        btb_rsp_valid;
  logic [1:0][47:0]  btb_rsp_target;

  logic              upd_valid;
  logic              upd_thread;
  logic [4:0]        upd_ckpt;
  logic              upd_mispredict;
  logic [47:0]       upd_pc;
  logic [47:0]       upd_target;
  logic              upd_credit;

  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [11:0]       apb_paddr;
  logic [31:0]       apb_pwdata;
  logic [3:0]        apb_pstrb;
  logic [2:0]        apb_pprot;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  hortensia_itp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_thread (fetch_req_thread),
    .fetch_req_pc     (fetch_req_pc),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_ready  (fetch_rsp_ready),
    .fetch_rsp_hit    (fetch_rsp_hit),
    .fetch_rsp_target (fetch_rsp_target),
    .fetch_rsp_ckpt   (fetch_rsp_ckpt),
    .btb0_req_valid   (btb_req_valid[0]),
    .btb0_req_ready   (btb_req_ready[0]),
    .btb0_req_index   (btb_req_index[0]),
    .btb0_rsp_valid   (btb_rsp_valid[0]),
    .btb0_rsp_target  (btb_rsp_target[0]),
    .btb1_req_valid   (btb_req_valid[1]),
    .btb1_req_ready   (btb_req_ready[1]),
    .btb1_req_index   (btb_req_index[1]),
    .btb1_rsp_valid   (btb_rsp_valid[1]),
    .btb1_rsp_target  (btb_rsp_target[1]),
    .upd_valid        (upd_valid),
    .upd_thread       (upd_thread),
    .upd_ckpt         (upd_ckpt),
    .upd_mispredict   (upd_mispredict),
    .upd_pc           (upd_pc),
    .upd_target       (upd_target),
    .upd_credit       (upd_credit),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // ======================================================================
  // Bench state
  // ======================================================================

  typedef struct {
    int        order;
    bit        thread;
    int        serial;
    int        epoch;
    int        position;
    bit [47:0] pc;
    bit [47:0] actual;
    int        accepted;
    int        lo;
    int        hi;
    bit        killed;
    int        killed_in;
    bit        discard;
    bit        enable_known;
    bit        enable_value;
  } request_t;

  typedef struct {
    int        order;
    bit        thread;
    bit [4:0]  checkpoint;
    int        position;
    bit [47:0] pc;
    bit [47:0] actual;
    bit        hit;
    bit [47:0] target;
    int        due;
  } branch_t;

  typedef struct {
    bit        thread;
    bit [4:0]  checkpoint;
    bit        from_branch;
    bit        mispredict;
    bit [47:0] pc;
    bit [47:0] target;
  } update_t;

  typedef struct {
    bit [10:0] index;
    int        accepted;
    int        lo;
    int        start;
    bit        training;
    bit        late;
    bit        bubble;
  } btb_read_t;

  typedef struct {
    bit [10:0] index;
    int        start;
    int        grant;
  } btb_done_t;

  typedef struct {
    int        from;
    bit [10:0] index;
  } btb_order_t;

  typedef struct {
    bit        port;
    bit [10:0] index;
    int        accepted;
    int        start;
    int        grant;
    int        answered;
    bit [47:0] target;
  } btb_answer_t;

  typedef struct {
    bit        port;
    bit [10:0] index;
    int        start;
    int        since;
  } btb_explain_t;

  typedef struct {
    bit        thread;
    int        position;
    bit        hit;
    bit [47:0] target;
  } response_log_t;

  itp_model      model;
  string         test_name;
  bit [63:0]     random_state;
  int            errors;
  int            cycle;
  bit            started = 1'b0;

  // reset tracking
  bit            rst_seen;
  int            rst_first_sample;
  int            release_cycle;
  bit            sweep_done;
  int            credits_after_reset;
  int            last_invalidate_cycle;
  int            ready_low_run;

  // fetch
  request_t      fetch_queue[$];
  int            order_counter;
  int            fetch_order_of[2][RING_ENTRIES];
  int            accepted_at[2][RING_ENTRIES];
  bit [47:0]     program_pc[2][$];
  bit [47:0]     saved_pc[2][$];
  bit [47:0]     saved_target[2][$];
  bit [47:0]     program_target[2][$];
  bit            program_loop[2];
  int            position[2];
  int            fetch_stop[2];
  int            fetch_gap[2];
  bit            fetch_insist;
  int            refused[2];
  int            last_fetch[2];
  bit            fetch_on;
  int            fetch_mode;
  int            fetch_percent;
  int            rsp_ready_percent;
  int            mispredict_cycle[2];
  int            outstanding_before;
  int            ready_low_reported[2];
  int            live_recent[2][3];
  int            max_outstanding;
  bit            drive_fetch_valid;
  bit            drive_fetch_thread;
  int            drive_fetch_position;
  bit [1:0]      ready_early;
  response_log_t response_log[$];
  bit            log_responses;

  // branch unit
  branch_t       branches[$];
  update_t       update_inject[$];
  bit            update_on;
  bit            update_hold[2];
  int            update_delay_min;
  int            update_delay_max;
  int            update_order;
  int            update_percent;
  int            flip_percent;
  bit            report_correct;
  bit            learn_records;
  bit            drive_in_reset;
  bit            drive_update_valid;
  update_t       drive_update;
  bit            drive_injected;
  int            drive_update_position;
  int            repairs_seen;
  int            updates_applied;
  int            last_update_cycle;
  update_kind_e  last_update_kind;
  int            kill_offsets[5];

  // BTB
  btb_read_t     btb_queue[2][$];
  btb_done_t     btb_history[2][$];
  btb_explain_t  btb_explain[$];
  bit            btb_on[2];
  int            btb_percent[2];
  bit [7:0]      btb_banks[2];
  bit [7:0]      btb_rows[$];
  bit [1:0]      btb_ready_early;
  int            last_btb_delay;
  int            btb_max_latency;
  btb_order_t    btb_script[2][$];
  int            btb_script_accepted[2];
  btb_answer_t   btb_answers[$];
  bit            log_btb;
  bit            btb_read_back;
  int            btb_waits_training;
  int            btb_reads_training;
  int            order_checks;
  bit            log_stalls;
  int            stall_cycles[$];
  int            update_cycles[$];

  // predictions at F3, for explaining BTB waits
  int            f3_cycle[64];
  bit            f3_filled[64];
  bit            f3_any[64];
  int            f3_count[64];
  bit [10:0]     f3_index[64][4];

  // BTB ready prediction, one record per cycle
  localparam int READY_RING   = 256;
  localparam int READY_NORMAL = 0;
  localparam int READY_HELD   = 1;
  localparam int READY_FREE   = 2;
  localparam int UNKNOWN      = 2;
  int            ready_tag[READY_RING];
  bit [1:0]      ready_seen[READY_RING];
  int            ready_rule[READY_RING];
  bit [1:0]      btb_presented[READY_RING];
  bit [1:0]      btb_waiting[READY_RING];
  bit [1:0]      btb_won[READY_RING];
  bit [2:0]      btb_bank[READY_RING][2];
  bit            f3_known[READY_RING];
  bit [8:0]      f3_banks[READY_RING];
  int            slot_next_seen[READY_RING];
  int            issue_state[READY_RING];
  int            table_at_f0[READY_RING];
  int            bubble_requests[READY_RING];
  int            bubbles_pending;
  int            bubbles_most;
  int            ready_next;
  int            ready_judged;
  int            ready_either;
  int            ready_skipped;
  int            rst_fall_cycle;
  int            live_busiest[2];
  int            last_fetch_accept;
  int            last_btb_answer;
  int            sweep_phase;
  int            sweep_from;
  int            sweep_acked;
  int            sweep_start_min;
  int            sweep_start_max;

  // credit inference history
  localparam int TRAIN_BOUND        = 160;
  localparam int BTB_BOUND_TRAINING = 13;
  int            done_floor;
  int            departed_at[16];

  // measurement windows
  bit            window_on;
  int            window_cycles;
  int            window_predictions;
  int            window_btb_reads;
  int            window_fetch_latency;
  int            window_btb_latency;
  int            window_queued;
  int            both_low_cycles;
  int            btb_low_cycles[2];
  int            window_entries_start;

  // debug trace window
  int            trace_from;
  int            trace_to;

  // APB
  int            apb_waits;
  bit            apb_error;
  bit [31:0]     apb_data;

  // ======================================================================
  // Random numbers
  // ======================================================================

  // A private generator keeps the stimulus identical in every simulator.
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit [47:0] random_pc();
    bit [31:0] high;
    bit [31:0] low;
    high = random32();
    low  = random32();
    return {high[15:0], low[31:2], 2'b00};
  endfunction

  function automatic bit random_bit();
    bit [31:0] value;
    value = random32();
    return value[0];
  endfunction

  // ======================================================================
  // Reporting
  // ======================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // ======================================================================
  // Clocks
  // ======================================================================

  initial begin
    clk = 1'b0;
    wait (started);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    wait (started);
    #(period_ns * 0.37);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // ======================================================================
  // Cycle process
  // ======================================================================

  always @(negedge rst_n)
    rst_fall_cycle = cycle;

  // Inputs change 20% into the cycle and outputs are sampled at 80%, so
  // no simulator sees a race with the clock edge.
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.2);
      drive_cycle();
      #(period_ns * 0.6);
      check_cycle();
    end
  end

  // ======================================================================
  // Drive
  // ======================================================================

  function automatic bit thread_can_fetch(bit thread);
    if (program_pc[thread].size() == 0)
      return 1'b0;
    if (position[thread] >= fetch_stop[thread])
      return 1'b0;
    if (!program_loop[thread] && position[thread] >= program_pc[thread].size())
      return 1'b0;
    return cycle - last_fetch[thread] > fetch_gap[thread];
  endfunction

  function automatic bit [47:0] program_pc_at(bit thread, int where);
    return program_pc[thread][where % program_pc[thread].size()];
  endfunction

  function automatic bit [47:0] program_target_at(bit thread, int where);
    return program_target[thread][where % program_target[thread].size()];
  endfunction

  function automatic int ring_size();
    return model.threads[0].ring_entries;
  endfunction

  function automatic int ring_entry(int serial);
    return serial % ring_size();
  endfunction

  task automatic drive_cycle();
    bit chosen;
    bit found;

    ready_early     = fetch_req_ready;
    btb_ready_early = btb_req_ready;

    // fetch request
    drive_fetch_valid = 1'b0;
    found             = 1'b0;
    if (fetch_on && (rst_n || drive_in_reset) && chance(fetch_percent)) begin
      case (fetch_mode)
        0:       chosen = cycle[0];
        1:       chosen = random_bit();
        2:       chosen = 1'b0;
        default: chosen = 1'b1;
      endcase
      if (thread_can_fetch(chosen) && (ready_early[chosen] || fetch_mode == 1 || fetch_insist || !rst_n))
        found = 1'b1;
      else if (fetch_mode < 2 && thread_can_fetch(!chosen) && ready_early[!chosen]) begin
        chosen = !chosen;
        found  = 1'b1;
      end
      if (found) begin
        drive_fetch_valid    = 1'b1;
        drive_fetch_thread   = chosen;
        drive_fetch_position = position[chosen];
      end
    end
    fetch_req_valid  = drive_fetch_valid;
    fetch_req_thread = drive_fetch_valid ? drive_fetch_thread : random_bit();
    fetch_req_pc     = drive_fetch_valid ? program_pc_at(drive_fetch_thread, drive_fetch_position) : random_pc();
    fetch_rsp_ready  = chance(rsp_ready_percent);

    // update
    drive_update_valid = 1'b0;
    if (rst_n && model.credits_held > 0)
      choose_update();
    if (!rst_n && drive_in_reset) begin
      drive_update_valid      = 1'b1;
      drive_update.thread     = random_bit();
      drive_update.checkpoint = 5'(random32() % RING_ENTRIES);
      drive_update.mispredict = 1'b1;
      drive_update.pc         = random_pc();
      drive_update.target     = random_pc();
    end
    upd_valid      = drive_update_valid;
    upd_thread     = drive_update.thread;
    upd_ckpt       = drive_update.checkpoint;
    upd_mispredict = drive_update.mispredict;
    upd_pc         = drive_update.pc;
    upd_target     = drive_update.target;
    if (drive_update_valid && rst_n)
      model.credit_spent();

    // BTB reads, scripted ones first
    for (int p = 0; p < 2; p++) begin
      btb_req_valid[p] = 1'b0;
      if (btb_script[p].size() > 0) begin
        btb_req_valid[p] = cycle >= btb_script[p][0].from;
        btb_req_index[p] = btb_script[p][0].index;
        continue;
      end
      if (btb_on[p] && (rst_n || drive_in_reset) && chance(btb_percent[p]))
        btb_req_valid[p] = 1'b1;
      btb_req_index[p] = pick_btb_index(p);
    end
  endtask

  function automatic bit [10:0] pick_btb_index(int port);
    bit [2:0]  bank;
    bit [7:0]  row;
    bit [31:0] value;
    do begin
      value = random32();
      bank  = value[2:0];
    end while (!btb_banks[port][bank]);
    value = random32();
    if (btb_rows.size() > 0 && chance(80))
      row = btb_rows[random_range(0, btb_rows.size() - 1)];
    else
      row = value[7:0];
    return {bank, row};
  endfunction

  // One update a cycle: injected ones first, then a due branch.
  task automatic choose_update();
    int pick;
    int candidates[$];

    drive_update_position = -1;
    drive_injected        = update_inject.size() > 0;

    if (update_inject.size() > 0) begin
      drive_update = update_inject.pop_front();
      if (drive_update.from_branch) begin
        pick = -1;
        foreach (branches[i])
          if (pick < 0 && branches[i].thread == drive_update.thread &&
              branches[i].checkpoint == drive_update.checkpoint)
            pick = i;
        if (pick < 0) begin
          fail($sformatf("bench: no response for thread %0d checkpoint %0d to update",
                         drive_update.thread, drive_update.checkpoint));
          return;
        end
        drive_update.pc       = branches[pick].pc;
        drive_update_position = branches[pick].position;
        branches.delete(pick);
      end
      drive_update_valid = 1'b1;
      return;
    end

    if (!update_on || !chance(update_percent))
      return;
    foreach (branches[i])
      if (branches[i].due <= cycle && !update_hold[branches[i].thread])
        candidates.push_back(i);
    if (candidates.size() == 0)
      return;
    pick = (update_order == 0) ? candidates[0] : candidates[random_range(0, candidates.size() - 1)];

    drive_update.thread      = branches[pick].thread;
    drive_update.checkpoint  = branches[pick].checkpoint;
    drive_update.from_branch = 1'b1;
    drive_update.pc          = branches[pick].pc;
    drive_update.target      = branches[pick].actual;
    drive_update.mispredict  = !(branches[pick].hit && branches[pick].target == branches[pick].actual);
    if (chance(flip_percent))
      drive_update.mispredict = 1'b1;
    if (report_correct)
      drive_update.mispredict = 1'b0;
    drive_update_position = branches[pick].position;
    branches.delete(pick);
    drive_update_valid = 1'b1;
  endtask

  // ======================================================================
  // Check
  // ======================================================================

  // Queue entries certainly written: those whose credits have come back
  // some cycles ago, or those older than a generous bound on training.
  function automatic int entries_done_by(int lag_cycles);
    int by_credit;
    int by_time;
    by_credit = departed_at[(cycle - lag_cycles) & 15] - 1;
    by_time   = model.created_by(cycle - ((cycle - last_invalidate_cycle < 800) ? 800 : TRAIN_BOUND));
    if (by_credit > done_floor)
      done_floor = by_credit;
    if (by_time > done_floor)
      done_floor = by_time;
    return done_floor;
  endfunction

  task automatic check_cycle();
    bit        accept;
    int        done;
    int        floor;

    // rst_n
    if (rst_n !== 1'b1) begin
      ready_sample();
      check_in_reset();
      ready_judge(cycle);
      return;
    end
    if (rst_seen) begin
      rst_seen      = 1'b0;
      release_cycle = cycle;
      sweep_done    = 1'b0;
    end
    ready_sample();

    // ready from registers
    if (fetch_req_ready !== ready_early)
      fail($sformatf("fetch_req_ready changed within the cycle (%b then %b)", ready_early, fetch_req_ready));
    if (btb_req_ready !== btb_ready_early)
      fail($sformatf("btb ready changed within the cycle (%b then %b)", btb_ready_early, btb_req_ready));
    if ($isunknown(fetch_req_ready) || $isunknown(btb_req_ready) || $isunknown(fetch_rsp_valid) ||
        $isunknown(btb_rsp_valid) || $isunknown(upd_credit))
      fail("unknown control output after reset");

    // synchronizer and sweep after rst_n
    if (!sweep_done) begin
      if (cycle - release_cycle < SYNC_CYCLES + SWEEP_CYCLES) begin
        if (fetch_req_ready != 2'b00 || btb_req_ready != 2'b00)
          fail($sformatf("ready high %0d cycles after rst_n release, before the sweep ends",
                         cycle - release_cycle));
        if (upd_credit)
          fail("credit returned before the sweep ends");
      end else if (fetch_req_ready == 2'b11 && btb_req_ready == 2'b11) begin
        sweep_done = 1'b1;
      end else if (cycle - release_cycle > SYNC_CYCLES + SWEEP_CYCLES + 24) begin
        fail("ready still low 24 cycles after the sweep after rst_n");
        sweep_done = 1'b1;
      end
    end

    // the initial credits come one per cycle
    if (credits_after_reset > 0 && credits_after_reset < CREDITS && !upd_credit)
      fail($sformatf("initial credits interrupted after %0d", credits_after_reset));

    check_held_outputs(0);
    check_fetch_response();

    // fetch acceptance
    accept = fetch_req_valid && fetch_req_ready[fetch_req_thread];
    if (accept)
      accept_request();
    else if (fetch_req_valid)
      refused[fetch_req_thread]++;

    check_btb();
    check_credit();
    if (drive_update_valid)
      apply_update();

    // per-cycle bookkeeping
    foreach (fetch_queue[i])
      if (fetch_queue[i].accepted == cycle - 4)
        fetch_queue[i].hi = model.entries - 1;
    departed_at[cycle & 15] = model.entries_departed();
    done = entries_done_by(8);
    model.retire(done);
    floor = done;
    foreach (fetch_queue[i])
      if (fetch_queue[i].lo < floor)
        floor = fetch_queue[i].lo;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < btb_queue[p].size(); i++)
        if (btb_queue[p][i].lo < floor)
          floor = btb_queue[p][i].lo;
    model.tables.floor = floor;

    if (f3_cycle[(cycle + 3) & 63] != cycle + 3) begin
      f3_cycle[(cycle + 3) & 63]  = cycle + 3;
      f3_filled[(cycle + 3) & 63] = 1'b1;
      f3_any[(cycle + 3) & 63]    = 1'b0;
      f3_count[(cycle + 3) & 63]  = 0;
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: fetch v%b t%0d ready %b | rsp v%b r%b hit %b ckpt %0d | btb v%b ready %b %h %h rsp %b | upd v%b t%0d ckpt %0d m%b credit %b | entries %0d live %0d %0d outstanding %0d",
               cycle, fetch_req_valid, fetch_req_thread, fetch_req_ready, fetch_rsp_valid, fetch_rsp_ready,
               fetch_rsp_hit, fetch_rsp_ckpt, btb_req_valid, btb_req_ready, btb_req_index[0], btb_req_index[1],
               btb_rsp_valid, upd_valid, upd_thread, upd_ckpt, upd_mispredict, upd_credit, model.pending.size(),
               model.threads[0].live(), model.threads[1].live(), outstanding_before);
    if (log_stalls && fetch_req_ready == 2'b00)
      stall_cycles.push_back(cycle);
    check_ready_liveness();
    ready_fetch_view();
    ready_schedule();
    ready_judge(cycle - 2);
    model.threads[0].step_head();
    model.threads[1].step_head();
    detect_sweep();
    measure();
    outstanding_before = fetch_queue.size();
  endtask

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  task automatic check_in_reset();
    if (!rst_seen) begin
      check_held_outputs(-1);
      rst_seen         = 1'b1;
      rst_first_sample = cycle;
      clear_traffic();
      model.reset();
      done_floor = model.entries - 1;
      for (int i = 0; i < 16; i++)
        departed_at[i] = model.entries;
      return;
    end
    // the first edge after assertion resets the synchronous flops
    check_held_outputs(cycle - rst_first_sample);
    if (cycle > rst_first_sample) begin
      if (fetch_req_ready !== 2'b00 || btb_req_ready !== 2'b00)
        fail($sformatf("ready high while rst_n is asserted (fetch %b, btb %b)", fetch_req_ready, btb_req_ready));
      if (fetch_rsp_valid !== 1'b0 || btb_rsp_valid !== 2'b00)
        fail("response valid while rst_n is asserted");
      if (upd_credit !== 1'b0)
        fail("upd_credit while rst_n is asserted");
    end
  endtask

  task automatic clear_traffic();
    fetch_queue.delete();
    branches.delete();
    update_inject.delete();
    btb_queue[0].delete();
    btb_queue[1].delete();
    btb_script[0].delete();
    btb_script[1].delete();
    btb_explain.delete();
    for (int t = 0; t < 2; t++) begin
      position[t]         = 0;
      mispredict_cycle[t] = -10;
    end
    for (int i = 0; i < 64; i++)
      f3_cycle[i] = -100;
    credits_after_reset = 0;
  endtask

  // ----------------------------------------------------------------------
  // Fetch
  // ----------------------------------------------------------------------

  task automatic accept_request();
    request_t request;
    bit       thread;

    thread = fetch_req_thread;
    if (!model.threads[thread].can_allocate())
      fail($sformatf("request of thread %0d accepted with %0d checkpoints live", thread, LIVE_LIMIT));
    if (mispredict_cycle[thread] == cycle - 1)
      fail($sformatf("request of thread %0d accepted in the cycle after its mispredict", thread));
    if (!sweep_done)
      fail("request accepted during the sweep");

    request.order        = order_counter++;
    request.thread       = thread;
    request.serial       = model.accept(thread, cycle);
    request.epoch        = model.threads[thread].epoch;
    request.pc           = fetch_req_pc;
    request.accepted     = cycle;
    request.lo           = entries_done_by(8);
    request.hi           = model.entries - 1;
    request.killed       = 1'b0;
    request.killed_in    = -1;
    request.discard      = !(drive_fetch_valid && drive_fetch_thread == thread);
    request.enable_known = !model.enable_changing;
    request.enable_value = model.enable;
    request.position     = drive_fetch_position;
    request.actual       = program_target_at(thread, drive_fetch_position);
    fetch_queue.push_back(request);
    fetch_order_of[thread][ring_entry(request.serial)] = request.order;
    accepted_at[thread][ring_entry(request.serial)]    = cycle;

    if (!request.discard) begin
      position[thread]   = drive_fetch_position + 1;
      last_fetch[thread] = cycle;
    end
    if (fetch_queue.size() > FIFO_DEPTH)
      fail($sformatf("%0d responses outstanding, more than the response FIFO holds", fetch_queue.size()));
    if (fetch_queue.size() > max_outstanding)
      max_outstanding = fetch_queue.size();
    f3_filled[(cycle + 3) & 63] = 1'b0;
    f3_cycle[(cycle + 3) & 63]  = cycle + 3;
    f3_known[ring_index(cycle + 3)] = 1'b0;
    last_fetch_accept = cycle;
    if (window_on)
      window_predictions++;
  endtask

  task automatic check_fetch_response();
    request_t  request;
    outcome_t  outcomes[$];
    bit        unknown;
    bit [95:0] lagged_history;
    bit        expected_valid;
    bit        matched;
    bit        may_skip;
    bit        may_queue;
    int        slot;
    branch_t   branch;
    string     allowed;

    expected_valid = fetch_queue.size() > 0 && cycle >= fetch_queue[0].accepted + FETCH_LATENCY;
    if (fetch_rsp_valid !== expected_valid) begin
      if (fetch_queue.size() > 0)
        fail($sformatf("fetch_rsp_valid %b, expected %b (oldest request accepted in cycle %0d)",
                       fetch_rsp_valid, expected_valid, fetch_queue[0].accepted));
      else
        fail($sformatf("fetch_rsp_valid %b with no request outstanding", fetch_rsp_valid));
    end
    if (!(fetch_rsp_valid && fetch_rsp_ready && fetch_queue.size() > 0))
      return;

    request = fetch_queue.pop_front();
    slot    = ring_entry(request.serial);

    if (fetch_rsp_ckpt !== 5'(slot))
      fail($sformatf("thread %0d response checkpoint %0d, expected %0d", request.thread, fetch_rsp_ckpt, slot));
    if (!fetch_rsp_hit && fetch_rsp_target !== '0)
      fail($sformatf("miss with target %h", fetch_rsp_target));

    model.expect_prediction(request.thread, request.serial, request.epoch, request.pc,
                            request.lo, request.hi, request.enable_value, outcomes, unknown, lagged_history);
    if (!request.enable_known)
      outcomes.push_back('{default: '0});

    matched   = 1'b0;
    may_skip  = 1'b0;
    may_queue = 1'b0;
    if (f3_cycle[(request.accepted + 3) & 63] != request.accepted + 3)
      f3_cycle[(request.accepted + 3) & 63] = -100;
    f3_any[(request.accepted + 3) & 63]   = request.killed || unknown;
    f3_count[(request.accepted + 3) & 63] = 0;
    if (request.killed) begin
      if (fetch_rsp_hit !== 1'b0)
        fail($sformatf("killed request of thread %0d (accepted in cycle %0d) responded with a hit",
                       request.thread, request.accepted));
      matched = 1'b1;
    end else if (unknown) begin
      matched   = 1'b1;
      may_skip  = fetch_rsp_hit;
      may_queue = 1'b1;
    end else begin
      allowed = "";
      foreach (outcomes[i]) begin
        allowed = {allowed, $sformatf(" %0d/%h", outcomes[i].hit, outcomes[i].target)};
        if (outcomes[i].hit == fetch_rsp_hit && (!outcomes[i].hit || outcomes[i].target == fetch_rsp_target)) begin
          matched = 1'b1;
          if (outcomes[i].hit && outcomes[i].confidence == 2'd3 && outcomes[i].hysteresis == 2'd3)
            may_skip = 1'b1;
          else
            may_queue = 1'b1;
          if (outcomes[i].hit && f3_count[(request.accepted + 3) & 63] < 4) begin
            f3_index[(request.accepted + 3) & 63][f3_count[(request.accepted + 3) & 63]] = outcomes[i].index;
            f3_count[(request.accepted + 3) & 63]++;
          end else if (outcomes[i].hit) begin
            f3_any[(request.accepted + 3) & 63] = 1'b1;
          end
        end
      end
      if (!matched)
        fail($sformatf("thread %0d checkpoint %0d pc %h accepted in cycle %0d: response %0d/%h, allowed (hit/target)%s",
                       request.thread, slot, request.pc, request.accepted, fetch_rsp_hit, fetch_rsp_target, allowed));
    end
    f3_filled[(request.accepted + 3) & 63] = 1'b1;

    model.respond(request.thread, request.serial, request.epoch, request.killed, fetch_rsp_hit,
                  fetch_rsp_target, lagged_history, may_skip, may_queue);
    note_prediction(request);

    if (window_on && cycle - request.accepted > window_fetch_latency)
      window_fetch_latency = cycle - request.accepted;
    if (log_responses && !request.killed && !request.discard)
      response_log.push_back('{request.thread, request.position, fetch_rsp_hit, fetch_rsp_target});

    // the branch unit resolves every response on the path
    if (!request.killed && !request.discard) begin
      branch.order      = request.order;
      branch.thread     = request.thread;
      branch.checkpoint = 5'(slot);
      branch.position   = request.position;
      branch.pc         = request.pc;
      branch.actual     = request.actual;
      branch.hit        = fetch_rsp_hit;
      branch.target     = fetch_rsp_target;
      branch.due        = cycle + 1 + random_range(update_delay_min, update_delay_max);
      branches.push_back(branch);
    end
  endtask

  // ----------------------------------------------------------------------
  // Updates
  // ----------------------------------------------------------------------

  task automatic apply_update();
    update_kind_e kind;
    int           repaired;
    bit           thread;
    int           order;

    thread = drive_update.thread;
    if (learn_records)
      learn_record(thread, drive_update.checkpoint);
    kind   = model.update(thread, drive_update.checkpoint, drive_update.mispredict,
                          drive_update.pc, drive_update.target, cycle, repaired);
    updates_applied++;
    last_update_cycle = cycle;
    last_update_kind  = kind;
    if (log_stalls && drive_injected)
      update_cycles.push_back(cycle);
    if (window_on && kind == UPDATE_QUEUED)
      window_queued++;
    if (drive_update.mispredict)
      mispredict_cycle[thread] = cycle;
    if (repaired < 0)
      return;

    // requests of the thread still before the response FIFO are killed
    repairs_seen++;
    foreach (fetch_queue[i])
      if (fetch_queue[i].thread == thread) begin
        if (cycle - fetch_queue[i].accepted <= 4)
          kill_offsets[cycle - fetch_queue[i].accepted]++;
        if (fetch_queue[i].accepted >= cycle - 3) begin
          if (!fetch_queue[i].killed)
            fetch_queue[i].killed_in = cycle;
          fetch_queue[i].killed = 1'b1;
        end
      end

    // everything younger is off the path, and fetch restarts behind it
    order = fetch_order_of[thread][ring_entry(repaired)];
    foreach (fetch_queue[i])
      if (fetch_queue[i].thread == thread && fetch_queue[i].order > order)
        fetch_queue[i].discard = 1'b1;
    for (int i = branches.size() - 1; i >= 0; i--)
      if (branches[i].thread == thread && branches[i].order > order)
        branches.delete(i);
    for (int i = update_inject.size() - 1; i >= 0; i--)
      if (update_inject[i].thread == thread && update_inject[i].from_branch &&
          fetch_order_of[thread][update_inject[i].checkpoint % RING_ENTRIES] > order)
        update_inject.delete(i);
    if (drive_update_position >= 0)
      position[thread] = drive_update_position + 1;
  endtask

  // A checkpoint's record is written in F4, also while its response is
  // held. With the older requests of the thread answered, the model can
  // give it from the prediction before the response shows it.
  task automatic learn_record(bit thread, bit [4:0] checkpoint);
    request_t  request;
    outcome_t  outcomes[$];
    bit        unknown;
    bit [95:0] lagged_history;
    bit        may_skip;
    bit        may_queue;
    int        hi;
    int        found;

    found = -1;
    foreach (fetch_queue[i])
      if (found < 0 && fetch_queue[i].thread == thread)
        found = i;
    if (found < 0)
      return;
    request = fetch_queue[found];
    if (ring_entry(request.serial) != checkpoint || cycle - request.accepted < WRITE_LATENCY ||
        request.killed || !request.enable_known)
      return;

    hi = (cycle - request.accepted == WRITE_LATENCY) ? model.entries - 1 : request.hi;
    model.expect_prediction(thread, request.serial, request.epoch, request.pc, request.lo, hi,
                            request.enable_value, outcomes, unknown, lagged_history);
    if (unknown)
      return;
    may_skip  = 1'b0;
    may_queue = 1'b0;
    foreach (outcomes[i])
      if (outcomes[i].hit && outcomes[i].confidence == 2'd3 && outcomes[i].hysteresis == 2'd3)
        may_skip = 1'b1;
      else
        may_queue = 1'b1;
    model.threads[thread].record(request.serial, lagged_history, may_skip, may_queue);
  endtask

  task automatic check_credit();
    if (!upd_credit)
      return;
    model.credit_returned();
    credits_after_reset++;
    if (model.credits_held > CREDITS)
      fail($sformatf("credit returned beyond %0d held by the branch unit", CREDITS));
  endtask

  // ----------------------------------------------------------------------
  // BTB reads
  // ----------------------------------------------------------------------

  task automatic check_btb();
    btb_read_t    read;
    btb_done_t    done;
    btb_explain_t explain;
    btb_answer_t  answer;
    bit [47:0]    targets[$];
    bit           unknown;
    bit           matched;
    bit           training;
    int           latency;
    int           bound;

    training = model.pending.size() > 0 || model.invalidate_pending;
    ready_presentations();

    for (int p = 0; p < 2; p++) begin
      if (btb_rsp_valid[p]) begin
        if (btb_queue[p].size() == 0) begin
          fail($sformatf("btb%0d_rsp_valid with no read outstanding", p));
        end else begin
          read    = btb_queue[p].pop_front();
          latency = cycle - read.accepted;
          last_btb_answer = cycle;
          model.tables.read_store(read.index, read.lo, model.entries - 1, targets, unknown);
          matched = unknown;
          foreach (targets[i])
            if (targets[i] == btb_rsp_target[p])
              matched = 1'b1;
          // a store read-back compares its own answers with the newest content
          if (!matched && !btb_read_back)
            fail($sformatf("btb%0d index %h accepted in cycle %0d: target %h, expected %h",
                           p, read.index, read.accepted, btb_rsp_target[p], targets[targets.size()-1]));
          if (latency < BTB_LATENCY)
            fail($sformatf("btb%0d response after %0d cycles", p, latency));
          done.index = read.index;
          done.start = read.start;
          done.grant = cycle - 2;
          btb_history[p].push_back(done);
          if (btb_history[p].size() > 32)
            void'(btb_history[p].pop_front());
          check_btb_order(p, read, done.grant);
          if (btb_queue[p].size() > 0 && btb_queue[p][0].start < cycle - 1)
            btb_queue[p][0].start = cycle - 1;

          // A read accepted in the cycle its predecessor lost sits behind it
          // and may meet a table slot that ready could not foresee, so only
          // reads that reached B1 at once must explain a wait.
          if (done.grant > read.start && read.start == read.accepted + 1) begin
            explain.port  = p;
            explain.index = read.index;
            explain.start = read.start;
            explain.since = cycle;
            btb_explain.push_back(explain);
          end
          if (done.grant > read.accepted + 1)
            last_btb_delay = cycle;
          if (window_on && latency > window_btb_latency)
            window_btb_latency = latency;
          if (latency > btb_max_latency)
            btb_max_latency = latency;
          if (read.training) begin
            btb_reads_training++;
            if (latency - BTB_LATENCY > 3)
              btb_waits_training++;
          end
          if (log_btb) begin
            answer.port     = p;
            answer.index    = read.index;
            answer.accepted = read.accepted;
            answer.start    = read.start;
            answer.grant    = done.grant;
            answer.answered = cycle;
            answer.target   = btb_rsp_target[p];
            btb_answers.push_back(answer);
          end
        end
      end

      // every read within its bound, the longer one if training shared its wait
      for (int i = 0; i < btb_queue[p].size(); i++) begin
        btb_queue[p][i].training |= training;
        bound = btb_queue[p][i].training ? BTB_BOUND_TRAINING : BTB_BOUND;
        if (!btb_queue[p][i].late && cycle - btb_queue[p][i].accepted >= bound) begin
          btb_queue[p][i].late = 1'b1;
          fail($sformatf("btb%0d read of %h accepted in cycle %0d not answered within %0d cycles",
                         p, btb_queue[p][i].index, btb_queue[p][i].accepted, bound));
        end
      end

      if (btb_req_valid[p] && btb_req_ready[p]) begin
        if (!sweep_done)
          fail($sformatf("btb%0d read accepted during the sweep", p));
        read.index    = btb_req_index[p];
        read.accepted = cycle;
        read.lo       = entries_done_by(8);
        read.start    = cycle + 1;
        read.training = training;
        read.late     = 1'b0;
        read.bubble   = 1'b0;
        btb_queue[p].push_back(read);
        if (btb_script[p].size() > 0) begin
          void'(btb_script[p].pop_front());
          btb_script_accepted[p] = cycle;
        end
        if (window_on)
          window_btb_reads++;
      end
    end

    explain_btb_waits();
  endtask

  // Of two reads that present other rows of one bank, the one that has
  // waited longer goes first, and btb0 on a tie. A read that queued behind
  // its own port's earlier read is left out, since the ports do not show
  // when its wait began, and so is a read that shared the row of the
  // prediction at F3.
  task automatic check_btb_order(bit port, btb_read_t read, int grant);
    btb_read_t other;
    int        slot;
    if (read.start != read.accepted + 1 || btb_queue[!port].size() == 0)
      return;
    other = btb_queue[!port][0];
    if (other.start != other.accepted + 1 || other.start > grant)
      return;
    if (other.index[10:8] != read.index[10:8] || other.index[7:0] == read.index[7:0])
      return;
    slot = grant & 63;
    if (f3_cycle[slot] == grant) begin
      if (!f3_filled[slot] || f3_any[slot])
        return;
      for (int k = 0; k < f3_count[slot]; k++)
        if (f3_index[slot][k] == read.index)
          return;
    end
    order_checks++;
    if (other.start < read.start || (other.start == read.start && port))
      fail($sformatf("btb%0d read of %h, at the banks from cycle %0d, granted in cycle %0d ahead of btb%0d read of %h at the banks from cycle %0d",
                     port, read.index, read.start, grant, !port, other.index, other.start));
  endtask

  // A read that was not granted in its first B1 cycle must have met the
  // prediction or the other port on its bank with another row.
  task automatic explain_btb_waits();
    btb_explain_t explain;
    int           slot;
    bit           explained;
    bit [10:0]    other;

    for (int i = btb_explain.size() - 1; i >= 0; i--) begin
      explain   = btb_explain[i];
      slot      = explain.start & 63;
      explained = 1'b0;

      for (int j = 0; j < btb_history[!explain.port].size(); j++) begin
        other = btb_history[!explain.port][j].index;
        if (other[10:8] == explain.index[10:8] && other[7:0] != explain.index[7:0] &&
            btb_history[!explain.port][j].start <= explain.start &&
            btb_history[!explain.port][j].grant >= explain.start)
          explained = 1'b1;
      end
      for (int j = 0; j < btb_queue[!explain.port].size(); j++) begin
        other = btb_queue[!explain.port][j].index;
        if (other[10:8] == explain.index[10:8] && other[7:0] != explain.index[7:0] &&
            btb_queue[!explain.port][j].start <= explain.start)
          explained = 1'b1;
      end

      // a prediction record already overwritten cannot be judged
      if (f3_cycle[slot] != explain.start)
        explained = 1'b1;
      if (!explained) begin
        if (!f3_filled[slot]) begin
          if (cycle - explain.since < 200)
            continue;
        end else begin
          if (f3_any[slot])
            explained = 1'b1;
          for (int k = 0; k < f3_count[slot]; k++)
            if (f3_index[slot][k][10:8] == explain.index[10:8] && f3_index[slot][k][7:0] != explain.index[7:0])
              explained = 1'b1;
        end
      end

      if (!explained) begin
        fail($sformatf("btb%0d index %h waited from cycle %0d with no bank conflict",
                       explain.port, explain.index, explain.start));
        $display("  prediction at F3: cycle %0d filled %b any %b count %0d first %h; other port:",
                 f3_cycle[slot], f3_filled[slot], f3_any[slot], f3_count[slot], f3_index[slot][0]);
        for (int j = 0; j < btb_history[!explain.port].size(); j++)
          if (btb_history[!explain.port][j].grant >= explain.start - 4)
            $display("    index %h start %0d grant %0d", btb_history[!explain.port][j].index,
                     btb_history[!explain.port][j].start, btb_history[!explain.port][j].grant);
      end
      btb_explain.delete(i);
    end
  endtask

  // ----------------------------------------------------------------------
  // Ready must be high when no stated reason holds
  // ----------------------------------------------------------------------

  function automatic bit quiet_tables();
    return sweep_done && model.pending.size() == 0 && !model.invalidate_pending &&
           cycle - last_invalidate_cycle > 600 && cycle - release_cycle > SYNC_CYCLES + SWEEP_CYCLES + 24;
  endfunction

  task automatic check_ready_liveness();
    bit quiet;
    int busiest[2];

    // The block resolves an update in the cycle after it and ready comes
    // from a register, so a freed checkpoint shows two cycles late.
    for (int t = 0; t < 2; t++) begin
      live_recent[t][2] = live_recent[t][1];
      live_recent[t][1] = live_recent[t][0];
      live_recent[t][0] = model.threads[t].live_slow();
      busiest[t]        = live_recent[t][0];
      for (int k = 1; k < 3; k++)
        if (live_recent[t][k] > busiest[t])
          busiest[t] = live_recent[t][k];
      live_busiest[t] = busiest[t];
    end

    quiet = quiet_tables();
    if (!quiet)
      return;

    // a BTB bubble takes a fetch cycle
    if (cycle - last_btb_delay <= 12)
      return;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < btb_queue[p].size(); i++)
        if (cycle - btb_queue[p][i].accepted > BTB_LATENCY - 1)
          return;

    // one report for each stretch of unexplained low cycles
    for (int t = 0; t < 2; t++)
      if (!fetch_req_ready[t] && mispredict_cycle[t] != cycle - 1 && outstanding_before <= FIFO_DEPTH - 2 &&
          busiest[t] < LIVE_LIMIT - 1) begin
        if (ready_low_reported[t] != cycle - 1)
          fail($sformatf("fetch_req_ready[%0d] low with no stated reason (%0d checkpoints live, %0d responses outstanding)",
                         t, model.threads[t].live(), outstanding_before));
        ready_low_reported[t] = cycle;
      end
  endtask

  // ----------------------------------------------------------------------
  // BTB ready, predicted in every cycle
  // ----------------------------------------------------------------------

  // Ready in cycle X is set at the edge that starts it, from cycle X-1. A
  // loss shows two cycles late as a missing response, and the prediction
  // in F3 only when its own response leaves, so cycle X is judged once
  // both are known. Table slots at F0 are read off fetch_req_ready.

  function automatic int ring_index(int at);
    return ((at % READY_RING) + READY_RING) % READY_RING;
  endfunction

  function automatic bit ready_open_at(int at);
    return ready_tag[ring_index(at)] == at;
  endfunction

  task automatic ready_open(int at);
    int i;
    i = ring_index(at);
    if (ready_tag[i] == at)
      return;
    ready_tag[i]       = at;
    ready_seen[i]      = 2'b00;
    ready_rule[i]      = READY_FREE;
    btb_presented[i]   = 2'b00;
    btb_waiting[i]     = 2'b00;
    btb_won[i]         = 2'b00;
    btb_bank[i]        = '{3'd0, 3'd0};
    f3_known[i]        = 1'b1;
    f3_banks[i]        = 9'h100;
    slot_next_seen[i]  = UNKNOWN;
    issue_state[i]     = 0;
    table_at_f0[i]     = 0;
    bubble_requests[i] = 0;
  endtask

  task automatic ready_clear();
    for (int i = 0; i < READY_RING; i++)
      ready_tag[i] = -1000;
    for (int k = -8; k <= 3; k++)
      ready_open(cycle + k);
    bubbles_pending = 0;
    bubbles_most    = 0;
    ready_next      = cycle;
    sweep_phase     = 0;
  endtask

  // sample of this cycle, with the rule that holds it
  task automatic ready_sample();
    int i;
    int rule;

    ready_open(cycle + 3);
    i = ring_index(cycle);
    ready_seen[i] = btb_req_ready;

    // rst_n: a fall after this cycle's edge leaves the flops as they were
    if (rst_n !== 1'b1) begin
      if (!rst_seen) begin
        ready_judge(cycle - 3);
        ready_skipped += 2 * (cycle - ready_next);
        ready_clear();
      end
      ready_rule[i] = (!rst_seen && rst_fall_cycle == cycle) ? READY_FREE : READY_HELD;
      if (ready_rule[i] == READY_FREE)
        ready_skipped += 2;
      issue_state[i]  = 0;
      bubbles_pending = 0;
      bubbles_most    = 0;
      return;
    end

    // the command of an INVALIDATE crosses in some cycle of its APB write
    if (sweep_phase == 0 && model.invalidate_pending) begin
      sweep_phase = 1;
      sweep_from  = cycle;
    end
    if (sweep_phase == 1 && model.invalidate_seen) begin
      sweep_phase     = 2;
      sweep_acked     = cycle;
      sweep_start_min = -1;
    end
    if (sweep_phase == 2 && sweep_start_min < 0 && cycle > sweep_acked &&
        btb_queue[0].size() == 0 && btb_queue[1].size() == 0) begin
      sweep_start_min = sweep_from + 1;
      if (last_fetch_accept + 5 > sweep_start_min)
        sweep_start_min = last_fetch_accept + 5;
      if (last_btb_answer > sweep_start_min)
        sweep_start_min = last_btb_answer;
      for (int k = sweep_from - 12; k < sweep_from; k++)
        if (ready_open_at(k) && issue_state[ring_index(k)] == 1 && k + 10 > sweep_start_min)
          sweep_start_min = k + 10;
      sweep_start_max = (sweep_acked + 10 > sweep_start_min) ? sweep_acked + 10 : sweep_start_min;
    end

    rule = READY_NORMAL;
    if (cycle - release_cycle < SYNC_CYCLES + SWEEP_CYCLES)
      rule = READY_HELD;
    else if (sweep_phase == 1)
      rule = READY_FREE;
    else if (sweep_phase == 2) begin
      if (sweep_start_min < 0 || cycle <= sweep_start_min + SWEEP_CYCLES)
        rule = READY_HELD;
      else if (cycle <= sweep_start_max + SWEEP_CYCLES + 1)
        rule = READY_FREE;
      else
        sweep_phase = 0;
    end
    ready_rule[i] = rule;
    if (rule == READY_FREE)
      ready_skipped += 2;
  endtask

  // Reads at the banks two cycles ago, with their bubbles: a read asks for
  // one at its second loss, and a read queued behind it one cycle later.
  task automatic ready_presentations();
    int        at;
    int        i;
    btb_read_t read;
    bit        first;

    at = cycle - 2;
    i  = ring_index(at);
    if (!ready_open_at(at))
      return;
    for (int p = 0; p < 2; p++) begin
      if (btb_queue[p].size() == 0 || btb_queue[p][0].start > at)
        continue;
      read = btb_queue[p][0];
      btb_presented[i][p] = 1'b1;
      btb_waiting[i][p]   = read.start < at;
      btb_won[i][p]       = btb_rsp_valid[p];
      btb_bank[i][p]      = read.index[10:8];
      first = read.start < at && !btb_rsp_valid[p] && !read.bubble;
      if (!first)
        continue;
      btb_queue[p][0].bubble = 1'b1;
      bubble_requests[i]++;
      if (btb_queue[p].size() > 1 && btb_queue[p][1].accepted < at && !btb_queue[p][1].bubble) begin
        btb_queue[p][1].bubble = 1'b1;
        bubble_requests[ring_index(at + 1)]++;
      end
    end
  endtask

  // The F2 compare of a request, which the port ready of its F3 cycle
  // foresees. A repair seen in F1 clears it, a later one does not, and a
  // forced miss does not either.
  task automatic note_prediction(request_t request);
    outcome_t  outcomes[$];
    bit        unknown;
    bit [95:0] lagged_history;
    bit [8:0]  all_banks;
    bit [8:0]  matching;
    store_set_t contents[$];
    int        i;

    i = ring_index(request.accepted + 3);
    if (!ready_open_at(request.accepted + 3))
      return;
    f3_known[i] = 1'b1;
    if (request.killed && request.killed_in == request.accepted) begin
      f3_banks[i] = 9'h100;
      return;
    end
    model.expect_prediction(request.thread, request.serial, request.epoch, request.pc,
                            request.lo, request.hi, request.enable_value, outcomes, unknown, lagged_history);
    if (!request.enable_known)
      outcomes.push_back('{default: '0});

    // rows that the model cannot follow: a response shows the way of its
    // target, which the store holds once
    if (unknown) begin
      f3_banks[i] = 9'h1FF;
      if (request.killed)
        return;
      if (!fetch_rsp_hit) begin
        f3_banks[i] = 9'h100;
        return;
      end
      model.tables.store_window(fold8(fetch_rsp_target), request.lo, request.hi, contents);
      matching = '0;
      foreach (contents[c])
        for (int w = 0; w < STORE_WAYS; w++)
          if (contents[c][w].valid && contents[c][w].target == fetch_rsp_target)
            matching[w] = 1'b1;
      if (matching != '0 && !model.tables.store_unknown[fold8(fetch_rsp_target)])
        f3_banks[i] = matching;
      return;
    end
    all_banks = '0;
    matching  = '0;
    foreach (outcomes[k]) begin
      all_banks[outcomes[k].hit ? outcomes[k].index[10:8] : 8] = 1'b1;
      if (!request.killed && outcomes[k].hit == fetch_rsp_hit && (!fetch_rsp_hit || outcomes[k].target == fetch_rsp_target))
        matching[outcomes[k].hit ? outcomes[k].index[10:8] : 8] = 1'b1;
    end
    f3_banks[i] = (matching != '0) ? matching : all_banks;
  endtask

  // A slot or bubble at F0 holds both fetch ready bits low, so one bit
  // that nothing else can hold low shows the decision of the cycle before.
  task automatic ready_fetch_view();
    int  i;
    bit  clean;
    i = ring_index(cycle - 1);
    if (!ready_open_at(cycle - 1))
      return;
    if (fetch_req_ready != 2'b00) begin
      slot_next_seen[i] = 0;
      return;
    end
    clean = 1'b0;
    if (ready_rule[ring_index(cycle)] == READY_NORMAL && sweep_phase == 0 && outstanding_before < FIFO_DEPTH)
      for (int t = 0; t < 2; t++)
        if (mispredict_cycle[t] != cycle - 1 && live_busiest[t] < LIVE_LIMIT - 1)
          clean = 1'b1;
    slot_next_seen[i] = clean ? 1 : UNKNOWN;
  endtask

  // Scheduler decision of two cycles ago, once its bubble requests are
  // known: write slot first, then a bubble, then a read slot. Where a
  // slot's kind is not known, a bubble may or may not have gone into it,
  // so the bubbles still owed are held as a range, from bubbles_pending
  // to bubbles_most. A cycle with no slot at F0 shows that none is owed.
  task automatic ready_schedule();
    int at;
    int i;
    int write_due;
    int issue;
    int table_slot;
    bit wanted;
    bit maybe_wanted;
    int placed_least;
    int placed_most;

    at = cycle - 2;
    i  = ring_index(at);
    if (!ready_open_at(at) || !ready_open_at(at - 5) || !ready_open_at(at + 1))
      return;
    wanted       = bubbles_pending + bubble_requests[i] > 0;
    maybe_wanted = bubbles_most + bubble_requests[i] > 0;
    write_due    = issue_state[ring_index(at - 5)];
    if (ready_rule[i] == READY_HELD || (!model.enable && !model.enable_changing))
      issue = 0;
    else if (slot_next_seen[i] == 0 || wanted || write_due == 1)
      issue = 0;
    else if (slot_next_seen[i] == 1 && write_due == 0 && !maybe_wanted)
      issue = 1;
    else
      issue = UNKNOWN;

    if (slot_next_seen[i] == 0 && ready_rule[ring_index(at + 1)] == READY_NORMAL) begin
      if (write_due == 1)
        fail($sformatf("write slot due at F0 in cycle %0d, five cycles after its read slot, but a request was taken",
                       at + 1));
      else if (wanted && write_due == 0)
        fail($sformatf("BTB bubble wanted at F0 in cycle %0d, but a request was taken", at + 1));
    end

    if (write_due == 1 || issue == 1)
      table_slot = 1;
    else if (write_due == UNKNOWN && slot_next_seen[i] == 1 && !maybe_wanted)
      table_slot = 1;
    else if (write_due == UNKNOWN || issue == UNKNOWN)
      table_slot = UNKNOWN;
    else
      table_slot = 0;
    if (write_due == UNKNOWN && slot_next_seen[i] == 1 && !maybe_wanted)
      issue = UNKNOWN;

    // a bubble goes in when one is owed and no write slot is due
    if (write_due == 1 || !maybe_wanted) begin
      placed_least = 0;
      placed_most  = 0;
    end else if (write_due == 0 && wanted) begin
      placed_least = 1;
      placed_most  = 1;
    end else begin
      placed_least = 0;
      placed_most  = 1;
    end
    bubbles_pending += bubble_requests[i] - placed_most;
    bubbles_most    += bubble_requests[i] - placed_least;
    if (bubbles_pending < 0)
      bubbles_pending = 0;
    if (slot_next_seen[i] == 0 && ready_rule[ring_index(at + 1)] == READY_NORMAL && write_due != 1) begin
      bubbles_pending = 0;
      bubbles_most    = 0;
    end
    issue_state[i]                 = issue;
    table_at_f0[ring_index(at + 1)] = table_slot;
  endtask

  // Ready of btbN in cycle X is low in a held cycle, with a read of its
  // own waiting, with a table slot at F0 in X-2, and when the read that it
  // first presents in X meets the prediction in F3 or a read of the other
  // port that goes first on its bank.
  task automatic ready_judge(int last);
    int       x;
    int       i;
    int       previous;
    int       slot;
    bit       fresh;
    bit       low;
    bit       maybe;
    bit [2:0] bank;
    string    reason;

    while (ready_next <= last) begin
      x = ready_next;
      i = ring_index(x);
      if (!ready_open_at(x)) begin
        ready_next++;
        continue;
      end
      if (ready_rule[i] == READY_NORMAL && !f3_known[i] && x > cycle - READY_RING + 16)
        break;
      ready_next++;
      if (ready_rule[i] == READY_FREE)
        continue;
      if (ready_rule[i] == READY_NORMAL && (!f3_known[i] || !ready_open_at(x - 1) || !ready_open_at(x - 2))) begin
        ready_skipped += 2;
        continue;
      end

      previous = ring_index(x - 1);
      slot   = (ready_rule[i] == READY_NORMAL) ? table_at_f0[ring_index(x - 2)] : 0;
      for (int p = 0; p < 2; p++) begin
        low    = 1'b0;
        maybe  = 1'b0;
        reason = "no reason to be low";
        fresh  = btb_presented[i][p] && !btb_waiting[i][p];
        bank   = btb_bank[i][p];
        if (ready_rule[i] == READY_HELD) begin
          low    = 1'b1;
          reason = "reset or sweep";
        end else if (btb_presented[previous][p] && !btb_won[previous][p]) begin
          low    = 1'b1;
          reason = "a read of its own waits";
        end else if (slot == 1) begin
          low    = 1'b1;
          reason = "table slot at F0 two cycles before";
        end else if (fresh && f3_banks[i] == (9'h001 << bank)) begin
          low    = 1'b1;
          reason = $sformatf("its read meets the prediction in F3 on bank %0d", bank);
        end else if (fresh && btb_presented[i][!p] && btb_bank[i][!p] == bank && (p == 1 || btb_waiting[i][!p])) begin
          low    = 1'b1;
          reason = $sformatf("its read meets a btb%0d read that goes first on bank %0d", !p, bank);
        end else if (slot == UNKNOWN || (fresh && f3_banks[i][bank])) begin
          maybe = 1'b1;
        end
        ready_judged++;
        if (maybe) begin
          ready_either++;
          continue;
        end
        if (ready_seen[i][p] !== !low)
          fail($sformatf("btb%0d_req_ready %b in cycle %0d, expected %b (%s)", p, ready_seen[i][p], x, !low, reason));
      end
    end
  endtask

  // An INVALIDATE sweep shows as a long stretch with every ready low.
  task automatic detect_sweep();
    if (fetch_req_ready == 2'b00 && btb_req_ready == 2'b00)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_low_run == 64 && model.invalidate_pending)
      model.invalidate_swept();
  endtask

  task automatic measure();
    if (!window_on)
      return;
    window_cycles++;
    if (fetch_req_ready == 2'b00)
      both_low_cycles++;
    for (int p = 0; p < 2; p++)
      if (!btb_req_ready[p])
        btb_low_cycles[p]++;
  endtask

  // ======================================================================
  // APB
  // ======================================================================

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [2:0] protection);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? strobe : 4'b0000;
    apb_pprot   = protection;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    apb_waits   = 0;
    forever begin
      #(pclk_period_ns - 2.0);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready unknown");
      apb_waits++;
      if (apb_waits > 200) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(posedge pclk);
      #1;
    end
    apb_data  = apb_prdata;
    apb_error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    apb_access(1'b0, address, '0, 4'b0000, 3'b001);
    if (apb_error)
      fail($sformatf("APB read of %h ended with pslverr", address));
    data = apb_data;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    apb_access(1'b1, address, data, 4'b1111, 3'b001);
    if (apb_error)
      fail($sformatf("APB write of %h ended with pslverr", address));
  endtask

  task automatic check_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value, expected));
  endtask

  // counters and STATUS once traffic has settled
  task automatic check_counters();
    check_register(REG_PREDICTIONS, model.predictions, "PREDICTIONS");
    check_register(REG_HITS, model.hits, "HITS");
    check_register(REG_MISPREDICTS, model.mispredicts, "MISPREDICTS");
    check_register(REG_DROPPED, model.dropped, "DROPPED");
    check_register(REG_STATUS, {30'b0, model.update_error, 1'b0}, "STATUS");
    if (model.counters_exact) begin
      check_register(REG_ALLOCATIONS, model.allocations, "ALLOCATIONS");
      check_register(REG_ALLOC_FAILS, model.alloc_fails, "ALLOC_FAILS");
    end else begin
      $display("note: ALLOCATIONS and ALLOC_FAILS not checked, as rows trained in an order the bench cannot see");
    end
  endtask

  // CONTROL.ENABLE, with the window in which clk may see either value.
  // Updates pause until the queue is empty and the change has crossed, so
  // that no queue entry leaves while the enable is uncertain.
  task automatic write_enable(bit value);
    bit updates_were_on;
    updates_were_on = update_on;
    update_on       = 1'b0;
    wait_cycles(2);
    while (model.pending.size() > 0 || update_inject.size() > 0)
      @(posedge clk);
    model.enable_begin_change();
    apb_write(REG_CONTROL, {31'b0, value});
    wait_cycles(6);
    model.enable_end_change(value);
    update_on = updates_were_on;
  endtask

  // ======================================================================
  // APB timing at the port
  // ======================================================================

  // Every access is timed from the port, one pclk edge at a time, against
  // the handshake rule of the interface. Port values are taken 10 ps before
  // each edge. clk edges fall on even and pclk edges on odd picoseconds, so
  // the two never meet. Accesses that meet rst_n are not timed.

  real clk_rise_ns[$];
  real handshake_raise_ns = -1.0;
  real handshake_drop_ns  = -1.0;
  int  apb_timed;

  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      clk_rise_ns.push_back($realtime);
      if (clk_rise_ns.size() > 256)
        void'(clk_rise_ns.pop_front());
    end
  end

  // the count-th clk edge after a time, negative until it has come
  function automatic real clk_edge_after(real from_ns, int count);
    foreach (clk_rise_ns[i])
      if (clk_rise_ns[i] > from_ns)
        return (i + count - 1 < clk_rise_ns.size()) ? clk_rise_ns[i + count - 1] : -1.0;
    return -1.0;
  endfunction

  // The acknowledge rises at the fourth clk edge after the request and
  // falls at the third after the request drops.
  function automatic bit acknowledge_at(real at_ns);
    real rise_ns;
    real fall_ns;
    if (handshake_raise_ns < 0.0)
      return 1'b0;
    rise_ns = clk_edge_after(handshake_raise_ns, 4);
    if (rise_ns < 0.0 || at_ns <= rise_ns)
      return 1'b0;
    if (handshake_drop_ns < 0.0)
      return 1'b1;
    fall_ns = clk_edge_after(handshake_drop_ns, 3);
    return fall_ns < 0.0 || at_ns <= fall_ns;
  endfunction

  initial begin
    real       edge_ns[3];
    int        edge_index;
    int        released;
    int        quiet;
    bit        sampled;
    bit        psel_now;
    bit        pready_now;
    bit        pwrite_now;
    bit        presetn_now;
    bit        rst_now;
    bit [11:0] paddr_now;
    bit [2:0]  pprot_now;
    bit        busy;
    bit        remote;
    bit        raised;
    bit        timed;
    bit        refused;
    int        started_at;
    int        expected;
    real       fourth_ns;
    bit [9:0]  word;
    bit [11:0] address;

    wait (started);
    forever begin
      @(posedge pclk);
      edge_index++;
      edge_ns[2] = edge_ns[1];
      edge_ns[1] = edge_ns[0];
      edge_ns[0] = $realtime;

      if (sampled && edge_index > 3) begin
        released = presetn_now ? released + 1 : 0;
        quiet    = rst_now ? quiet + 1 : 0;
        if (!rst_now) begin
          timed              = 1'b0;
          handshake_raise_ns = -1.0;
        end

        // slave flops held by the presetn synchronizer
        if (released < 3) begin
          if (busy && raised && handshake_drop_ns < 0.0)
            handshake_drop_ns = edge_ns[0];
          busy = 1'b0;
        end else if (busy && pready_now) begin
          if (timed && edge_index - 1 != expected)
            fail($sformatf("APB access to %h: apb_pready rose %0d pclk edges after its start, expected %0d",
                           address, edge_index - 1 - started_at, expected - started_at));
          if (timed)
            apb_timed++;
          if (raised)
            handshake_drop_ns = edge_ns[1];
          busy = 1'b0;
        end else if (busy && remote) begin
          if (!raised && !acknowledge_at(edge_ns[2])) begin
            raised             = 1'b1;
            handshake_raise_ns = edge_ns[0];
            handshake_drop_ns  = -1.0;
          end
          fourth_ns = raised ? clk_edge_after(handshake_raise_ns, 4) : -1.0;
          if (expected < 0 && fourth_ns > 0.0 && edge_ns[0] > fourth_ns)
            expected = edge_index + 2;
        end

        // start on psel
        if (released >= 3 && !busy && psel_now && !pready_now) begin
          address    = paddr_now;
          word       = paddr_now[11:2];
          busy       = 1'b1;
          raised     = 1'b0;
          started_at = edge_index;
          expected   = -1;
          timed      = quiet >= 4;
          refused    = !(word <= 10'd9) || (pwrite_now && !pprot_now[0]);
          remote     = !refused && word != 10'd0 && word != 10'd2;
          if (!remote) begin
            expected = edge_index;
          end else if (!acknowledge_at(edge_ns[2])) begin
            raised             = 1'b1;
            handshake_raise_ns = edge_ns[0];
            handshake_drop_ns  = -1.0;
          end
        end
      end

      #(pclk_period_ns - 0.01);
      sampled     = 1'b1;
      psel_now    = apb_psel === 1'b1;
      pready_now  = apb_pready === 1'b1;
      pwrite_now  = apb_pwrite === 1'b1;
      presetn_now = presetn === 1'b1;
      rst_now     = rst_n === 1'b1;
      paddr_now   = apb_paddr;
      pprot_now   = apb_pprot;
    end
  end

  // ======================================================================
  // Response outputs between responses
  // ======================================================================

  // The fetch response fields keep the last response until the next one,
  // and rst_n clears fetch_rsp_hit from its first clk edge. A BTB target
  // keeps the last response's, and is zero from the second clk edge of
  // rst_n until the next response.

  bit             fetch_last_known;
  bit             fetch_last_hit;
  bit [47:0]      fetch_last_target;
  bit [4:0]       fetch_last_ckpt;
  bit [1:0]       btb_last_known;
  bit [1:0][47:0] btb_last_target;

  // A reset_edges of -1 marks the cycle in which rst_n is first seen low,
  // whose response is taken but whose fields may already be cleared.
  task automatic check_held_outputs(int reset_edges);
    if (reset_edges < 0) begin
      if (fetch_rsp_valid === 1'b1) begin
        fetch_last_known  = 1'b1;
        fetch_last_hit    = fetch_rsp_hit;
        fetch_last_target = fetch_rsp_target;
        fetch_last_ckpt   = fetch_rsp_ckpt;
      end
      for (int p = 0; p < 2; p++)
        if (btb_rsp_valid[p] === 1'b1) begin
          btb_last_known[p]  = 1'b1;
          btb_last_target[p] = btb_rsp_target[p];
        end
      return;
    end
    if (reset_edges >= 1) begin
      if (fetch_rsp_hit !== 1'b0)
        fail("fetch_rsp_hit not low while rst_n is asserted");
      fetch_last_hit = 1'b0;
    end
    if (fetch_rsp_valid === 1'b1 && reset_edges == 0) begin
      fetch_last_known  = 1'b1;
      fetch_last_hit    = fetch_rsp_hit;
      fetch_last_target = fetch_rsp_target;
      fetch_last_ckpt   = fetch_rsp_ckpt;
    end else if (fetch_last_known) begin
      if (fetch_rsp_hit !== fetch_last_hit || fetch_rsp_target !== fetch_last_target ||
          fetch_rsp_ckpt !== fetch_last_ckpt)
        fail($sformatf("fetch response fields %0d/%h/%0d between responses, expected %0d/%h/%0d",
                       fetch_rsp_hit, fetch_rsp_target, fetch_rsp_ckpt,
                       fetch_last_hit, fetch_last_target, fetch_last_ckpt));
    end

    for (int p = 0; p < 2; p++) begin
      if (reset_edges == 1) begin
        btb_last_known[p] = 1'b0;
        continue;
      end
      if (reset_edges >= 2) begin
        btb_last_known[p]  = 1'b1;
        btb_last_target[p] = '0;
      end
      if (btb_rsp_valid[p] === 1'b1 && reset_edges == 0) begin
        btb_last_known[p]  = 1'b1;
        btb_last_target[p] = btb_rsp_target[p];
      end else if (btb_last_known[p] && btb_rsp_target[p] !== btb_last_target[p]) begin
        fail($sformatf("btb%0d_rsp_target %h between responses, expected %h",
                       p, btb_rsp_target[p], btb_last_target[p]));
      end
    end
  endtask

  // ======================================================================
  // Test helpers
  // ======================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic idle_traffic();
    fetch_on  = 1'b0;
    btb_on[0] = 1'b0;
    btb_on[1] = 1'b0;
  endtask

  task automatic default_knobs();
    fetch_on          = 1'b0;
    fetch_mode        = 0;
    fetch_percent     = 100;
    fetch_gap         = '{0, 0};
    fetch_stop        = '{1 << 30, 1 << 30};
    fetch_insist      = 1'b0;
    rsp_ready_percent = 100;
    update_on         = 1'b1;
    update_hold       = '{1'b0, 1'b0};
    update_delay_min  = 0;
    update_delay_max  = 0;
    update_order      = 0;
    update_percent    = 100;
    flip_percent      = 0;
    report_correct    = 1'b0;
    learn_records     = 1'b0;
    drive_in_reset    = 1'b0;
    btb_on            = '{1'b0, 1'b0};
    btb_percent       = '{100, 100};
    btb_banks         = '{8'hFF, 8'hFF};
    btb_rows.delete();
  endtask

  // both resets, then the sweep and the initial credits
  task automatic reset_block();
    idle_traffic();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_cycles(12);
    presetn        = 1'b1;
    model.enable_end_change(1'b1);
    wait_cycles(4);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    wait_for_credits(400);
  endtask

  task automatic wait_for_credits(int limit);
    int start;
    start = cycle;
    while (!(model.credits_held == CREDITS && sweep_done) && cycle - start < limit)
      @(posedge clk);
    if (model.credits_held != CREDITS)
      fail($sformatf("%0d of %0d credits held after %0d cycles", model.credits_held, CREDITS, limit));
  endtask

  // stop fetch and let every update and training finish
  task automatic drain(int limit);
    int start;
    start = cycle;
    idle_traffic();
    while (cycle - start < limit &&
           (fetch_queue.size() > 0 || (update_on && branches.size() > 0) || update_inject.size() > 0 ||
            model.credits_held != CREDITS || model.pending.size() > 0 ||
            btb_queue[0].size() > 0 || btb_queue[1].size() > 0))
      @(posedge clk);
    if (cycle - start >= limit)
      fail($sformatf("traffic did not drain in %0d cycles (%0d responses, %0d updates, %0d credits held)",
                     limit, fetch_queue.size(), branches.size(), model.credits_held));
    wait_cycles(4);
  endtask

  task automatic clear_program(bit thread);
    program_pc[thread].delete();
    program_target[thread].delete();
    program_loop[thread] = 1'b1;
    position[thread]     = 0;
  endtask

  // a loop of branches whose targets fall in the given store sets
  task automatic make_loop(bit thread, int count, bit [7:0] sets[$]);
    clear_program(thread);
    for (int i = 0; i < count; i++) begin
      program_pc[thread].push_back(random_pc());
      program_target[thread].push_back(target_in_set(sets[i % sets.size()], {random32(), 8'(random32())}));
    end
  endtask

  // straight-line branches whose targets fall in the given store sets
  task automatic make_line(bit thread, int count, bit [7:0] sets[$]);
    make_loop(thread, count, sets);
    program_loop[thread] = 1'b0;
  endtask

  task automatic save_programs();
    for (int t = 0; t < 2; t++) begin
      saved_pc[t]     = program_pc[t];
      saved_target[t] = program_target[t];
    end
  endtask

  task automatic restore_programs();
    for (int t = 0; t < 2; t++) begin
      clear_program(t);
      program_pc[t]     = saved_pc[t];
      program_target[t] = saved_target[t];
    end
  endtask

  task automatic start_window();
    window_on            = 1'b1;
    window_cycles        = 0;
    window_predictions   = 0;
    window_btb_reads     = 0;
    window_fetch_latency = 0;
    window_btb_latency   = 0;
    window_queued        = 0;
    both_low_cycles      = 0;
    btb_low_cycles       = '{0, 0};
    window_entries_start = model.entries;
  endtask

  // run loops until every prediction of the last stretch was a correct
  // hit that skipped the queue
  task automatic warm_loops(int limit);
    int start;
    int quiet;
    start    = cycle;
    quiet    = 0;
    fetch_on = 1'b1;
    while (cycle - start < limit && quiet < 200) begin
      @(posedge clk);
      if (model.pending.size() == 0 && !(drive_update_valid && drive_update.mispredict))
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 200)
      fail($sformatf("loops still training after %0d cycles", limit));
  endtask

  // train one extra target into each listed store set by a straight line
  // of branches that all miss
  task automatic fill_sets(bit thread, bit [7:0] sets[$], int per_set);
    bit [7:0] list[$];
    foreach (sets[s])
      for (int k = 0; k < per_set; k++)
        list.push_back(sets[s]);
    make_line(thread, list.size(), list);
    fetch_stop[thread] = 1 << 30;
    fetch_mode         = thread ? 3 : 2;
    fetch_on           = 1'b1;
    for (int wait_count = 0; wait_count < 4000 && !line_finished(thread); wait_count++)
      @(posedge clk);
    drain(4000);
  endtask

  function automatic int thread_in_flight(bit thread);
    int count;
    count = 0;
    foreach (fetch_queue[i])
      if (fetch_queue[i].thread == thread)
        count++;
    return count;
  endfunction

  // no request, unresolved branch or update of the thread left
  function automatic bit thread_quiet(bit thread);
    if (thread_in_flight(thread) > 0)
      return 1'b0;
    foreach (branches[i])
      if (branches[i].thread == thread)
        return 1'b0;
    foreach (update_inject[i])
      if (update_inject[i].thread == thread)
        return 1'b0;
    return 1'b1;
  endfunction

  // A mispredict sends fetch back, so a line is done only when its last
  // branch has been resolved on the path.
  function automatic bit line_finished(bit thread);
    return position[thread] >= program_pc[thread].size() && thread_quiet(thread);
  endfunction

  function automatic bit thread_settled(bit thread);
    return model.threads[thread].live_slow() == 0 && position[thread] >= fetch_stop[thread] && thread_quiet(thread);
  endfunction

  // Every variable is set here, because gate-level runs start the bench
  // from random values.
  task automatic init_bench_state();
    errors                = 0;
    cycle                 = 0;
    rst_seen              = 1'b0;
    rst_first_sample      = 0;
    release_cycle         = 0;
    sweep_done            = 1'b0;
    last_invalidate_cycle = -10000;
    ready_low_run         = 0;
    order_counter         = 0;
    outstanding_before    = 0;
    max_outstanding       = 0;
    ready_low_reported    = '{-10, -10};
    live_recent           = '{'{0, 0, 0}, '{0, 0, 0}};
    last_fetch            = '{-10, -10};
    log_responses         = 1'b0;
    drive_fetch_valid     = 1'b0;
    drive_fetch_thread    = 1'b0;
    drive_fetch_position  = 0;
    drive_update_valid    = 1'b0;
    drive_update          = '{default: '0};
    drive_injected        = 1'b0;
    drive_update_position = -1;
    repairs_seen          = 0;
    updates_applied       = 0;
    last_update_cycle     = -10;
    last_update_kind      = UPDATE_DROPPED;
    kill_offsets          = '{default: 0};
    rst_fall_cycle        = -1;
    live_busiest          = '{0, 0};
    last_fetch_accept     = -100;
    last_btb_answer       = -100;
    ready_judged          = 0;
    ready_either          = 0;
    ready_skipped         = 0;
    sweep_from            = 0;
    sweep_acked           = 0;
    sweep_start_min       = -1;
    sweep_start_max       = -1;
    ready_clear();
    last_btb_delay        = -100;
    btb_max_latency       = 0;
    btb_script_accepted   = '{0, 0};
    log_btb               = 1'b0;
    btb_read_back         = 1'b0;
    btb_waits_training    = 0;
    btb_reads_training    = 0;
    order_checks          = 0;
    log_stalls            = 1'b0;
    refused               = '{0, 0};
    done_floor            = -1;
    departed_at           = '{default: 0};
    window_on             = 1'b0;
    window_cycles         = 0;
    window_predictions    = 0;
    window_btb_reads      = 0;
    window_fetch_latency  = 0;
    window_btb_latency    = 0;
    window_queued         = 0;
    both_low_cycles       = 0;
    btb_low_cycles        = '{0, 0};
    window_entries_start  = 0;
    apb_waits             = 0;
    apb_error             = 1'b0;
    apb_data              = '0;
    for (int t = 0; t < 2; t++)
      for (int c = 0; c < RING_ENTRIES; c++) begin
        fetch_order_of[t][c] = 0;
        accepted_at[t][c]    = 0;
      end
    for (int i = 0; i < 64; i++) begin
      f3_filled[i] = 1'b0;
      f3_any[i]    = 1'b0;
      f3_count[i]  = 0;
    end
  endtask

  // ======================================================================
  // Tests
  // ======================================================================

  // ----------------------------------------------------------------------
  // workload: sustained predictions and BTB reads
  // ----------------------------------------------------------------------

  // The four figures are measured over 4,000 cycles with a prediction and
  // two BTB reads accepted every cycle and every update a skip. Loop
  // targets sit in banks 0 to 3 of sets 0x11 to 0x44 and filler targets in
  // banks 4 to 7, which the BTB ports read, so no read meets a prediction.
  // Training, redirects and bank conflicts are left to other runs.
  task automatic test_workload();
    bit [7:0] sets[$] = '{8'h11, 8'h22, 8'h33, 8'h44};
    real      predictions_per_cycle;
    real      btb_reads_per_cycle;

    reset_block();
    default_knobs();
    make_loop(0, 8, sets);
    make_loop(1, 8, sets);
    save_programs();
    warm_loops(6000);
    drain(2000);

    // filler targets for the BTB banks
    fill_sets(1, sets, 4);
    default_knobs();
    restore_programs();
    warm_loops(6000);

    // measured window
    btb_rows     = sets;
    btb_banks[0] = 8'h30;
    btb_banks[1] = 8'hC0;
    btb_on       = '{1'b1, 1'b1};
    wait_cycles(20);
    start_window();
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_cycles(4000);
    window_on = 1'b0;

    predictions_per_cycle = real'(window_predictions) / real'(window_cycles);
    btb_reads_per_cycle   = real'(window_btb_reads) / real'(window_cycles);
    $display("FIGURE predictions_per_cycle %0.3f", predictions_per_cycle);
    $display("FIGURE btb_reads_per_cycle %0.3f", btb_reads_per_cycle);
    $display("FIGURE prediction_latency_cycles %0d", window_fetch_latency);
    $display("FIGURE btb_latency_cycles %0d", window_btb_latency);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("note: %0d updates entered the queue in the window", window_queued);
    if (predictions_per_cycle < 1.0)
      fail("fewer than one prediction per cycle in the workload window");
    if (btb_reads_per_cycle < 2.0)
      fail("fewer than two BTB reads per cycle in the workload window");
    if (window_fetch_latency > 6 || window_btb_latency > 4)
      fail("latency above the stated limit in the workload window");

    drain(2000);
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // idle: clocks running with no traffic, then a request
  // ----------------------------------------------------------------------

  // After 5,000 cycles without fetch, BTB, update or APB traffic, a request
  // of a trained context must hit (review finding B2). The idle power
  // itself is judged from this run's activity, not here.

  task automatic test_idle();
    bit [7:0] sets[$] = '{8'h5A, 8'hA5};
    int       hits_before;

    reset_block();
    default_knobs();
    make_loop(0, 4, sets);
    make_loop(1, 4, sets);
    save_programs();
    btb_on = '{1'b1, 1'b1};
    warm_loops(4000);
    drain(2000);

    // the idle stretch
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_cycles(5000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));

    // one request of a trained context after the long idle
    hits_before = model.hits;
    fetch_on      = 1'b1;
    fetch_mode    = 2;
    fetch_stop[0] = position[0] + 1;
    wait_cycles(12);
    if (model.hits != hits_before + 1)
      fail("request after the long idle did not hit its trained context");
    fetch_stop[0] = 1 << 30;
    btb_on = '{1'b1, 1'b1};
    fetch_mode = 0;
    wait_cycles(200);
    drain(2000);
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // redirect: kills at every offset, and the lag independent of spacing
  // ----------------------------------------------------------------------

  // Mispredicts arrive 0 to 4 cycles after requests of their thread were
  // accepted, and every offset must occur; kills, checkpoint ids and the
  // repaired history are checked through the model (R1). A trained loop is
  // then replayed with requests one and four cycles apart and interleaved
  // with thread 1, and each loop position must predict the same (R4).

  // a path over a few branches, some of whose targets change per visit
  task automatic make_mixed_path(bit thread, int length, int branch_count, int changing, bit [7:0] sets[$]);
    bit [47:0] pcs[$];
    bit [47:0] first[$];
    bit [47:0] second[$];
    int        which;
    for (int b = 0; b < branch_count; b++) begin
      pcs.push_back(random_pc());
      first.push_back(target_in_set(sets[b % sets.size()], {random32(), 8'(random32())}));
      second.push_back(target_in_set(sets[(b + 1) % sets.size()], {random32(), 8'(random32())}));
    end
    clear_program(thread);
    program_loop[thread] = 1'b0;
    for (int i = 0; i < length; i++) begin
      which = random_range(0, branch_count - 1);
      program_pc[thread].push_back(pcs[which]);
      program_target[thread].push_back((which < changing && chance(40)) ? second[which] : first[which]);
    end
  endtask

  // hit and target of the last full loop iteration, by position in the loop
  task automatic last_iteration(bit thread, int length, ref bit [48:0] seen[$]);
    bit found[$];
    seen.delete();
    for (int i = 0; i < length; i++) begin
      seen.push_back('0);
      found.push_back(1'b0);
    end
    for (int i = response_log.size() - 1; i >= 0; i--)
      if (response_log[i].thread == thread && !found[response_log[i].position % length]) begin
        seen[response_log[i].position % length]  = {response_log[i].hit, response_log[i].target};
        found[response_log[i].position % length] = 1'b1;
      end
  endtask

  task automatic test_redirect();
    bit [7:0]  sets[$] = '{8'h01, 8'h02, 8'h03};
    bit [48:0] reference[$];
    bit [48:0] replay[$];

    reset_block();
    default_knobs();

    // thread 0 alone, then interleaved with thread 1
    make_mixed_path(0, 100000, 6, 2, sets);
    make_mixed_path(1, 100000, 5, 2, sets);
    fetch_mode       = 2;
    update_delay_max = 6;
    fetch_on         = 1'b1;
    wait_cycles(1500);
    fetch_mode = 0;
    wait_cycles(1000);
    fetch_mode = 1;
    fetch_percent = 80;
    wait_cycles(1000);
    drain(3000);
    $display("note: %0d repairs; requests in flight 0 to 4 cycles before them: %0d %0d %0d %0d %0d", repairs_seen,
             kill_offsets[0], kill_offsets[1], kill_offsets[2], kill_offsets[3], kill_offsets[4]);
    for (int offset = 0; offset <= 4; offset++)
      if (kill_offsets[offset] == 0)
        fail($sformatf("no request was in flight %0d cycles before a repair", offset));

    // one loop replayed at three spacings and interleavings
    default_knobs();
    make_loop(0, 7, sets);
    make_loop(1, 5, sets);
    warm_loops(6000);
    drain(2000);
    response_log.delete();
    log_responses = 1'b1;

    fetch_mode = 2;
    fetch_on   = 1'b1;
    wait_cycles(300);
    drain(1000);
    last_iteration(0, 7, reference);

    fetch_gap[0] = 3;
    fetch_on     = 1'b1;
    wait_cycles(600);
    drain(1000);
    last_iteration(0, 7, replay);
    if (replay != reference)
      fail("loop predicted differently with requests four cycles apart");

    fetch_gap[0]  = 0;
    fetch_mode    = 1;
    fetch_percent = 70;
    fetch_on      = 1'b1;
    wait_cycles(600);
    drain(1000);
    last_iteration(0, 7, replay);
    if (replay != reference)
      fail("loop predicted differently when interleaved with thread 1");
    log_responses = 1'b0;
    foreach (reference[i])
      if (!reference[i][48])
        fail("replayed loop has a branch that never hits");
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // ring: a repair at the head with 20 checkpoints live
  // ----------------------------------------------------------------------

  // A thread is brought to 20 live checkpoints, the oldest (c) at a chosen
  // ring entry, while a 21st request waits on the port with ready low. The
  // path before c is a trained loop whose predictions hit. The branch at c
  // is new, so it misses, and its mispredict reaches the port only after
  // the 20th response has left. Predictions c+1 to c+3 must then hit their
  // loop targets, since c+1 and c+2 hash the histories kept in entries c-2
  // and c-1. A ring of 20 entries would hold the histories of c+18 and c+19
  // there, and the bench requires these to give other hashes. Updates
  // naming the last two entries, 20 and 21, must be resolved. Last, rst_n
  // is applied with the rings wrapped and the first predictions after it
  // are checked (C1).

  task automatic test_ring();
    bit [7:0] sets[$] = '{8'h1D, 8'h2E, 8'h3F, 8'h4A, 8'h5B, 8'h6C};

    reset_block();
    default_knobs();
    make_loop(0, 11, sets);
    make_loop(1, 13, sets);
    unroll_loop(0, 20000);
    unroll_loop(1, 20000);
    warm_loops(6000);

    // updates for the last two entries
    last_entries();

    // thread 0 alone, c inside the ring and around the wrap
    fetch_mode = 2;
    ring_pass('{1'b1, 1'b0}, '{7, 0});
    ring_pass('{1'b1, 1'b0}, '{0, 0});
    ring_pass('{1'b1, 1'b0}, '{21, 0});
    ring_pass('{1'b1, 1'b0}, '{2, 0});

    // thread 1 alone
    fetch_mode = 3;
    ring_pass('{1'b0, 1'b1}, '{0, 20});
    ring_pass('{1'b0, 1'b1}, '{0, 1});

    // the other thread fetching and resolving meanwhile
    fetch_mode = 0;
    ring_pass('{1'b1, 1'b0}, '{12, 0});
    ring_pass('{1'b0, 1'b1}, '{0, 17});

    // both threads at the limit, repaired in consecutive cycles
    ring_pass('{1'b1, 1'b1}, '{16, 9});
    ring_pass('{1'b1, 1'b1}, '{21, 0});
    drain(3000);
    check_counters();

    // rst_n after the rings have wrapped
    assert_rst_n(10);
    wait_for_credits(400);
    reset_entries();
  endtask

  // the loop written out as a line, so that one visit can be changed
  task automatic unroll_loop(bit thread, int length);
    bit [47:0] pcs[$];
    bit [47:0] targets[$];
    pcs     = program_pc[thread];
    targets = program_target[thread];
    clear_program(thread);
    program_loop[thread] = 1'b0;
    for (int i = 0; i < length; i++) begin
      program_pc[thread].push_back(pcs[i % pcs.size()]);
      program_target[thread].push_back(targets[i % targets.size()]);
    end
  endtask

  // stop a thread with every checkpoint resolved and its next one at entry
  task automatic park_thread(bit thread, int entry);
    int start;
    int ahead;
    start              = cycle;
    fetch_stop[thread] = position[thread];
    forever begin
      while (cycle - start < 2000 && !thread_settled(thread))
        @(posedge clk);
      ahead = (entry - ring_entry(model.threads[thread].tail) + ring_size()) % ring_size();
      if (ahead == 0 || cycle - start >= 2000)
        break;
      fetch_stop[thread] = position[thread] + ahead;
      wait_cycles(2);
    end
    if (cycle - start >= 2000)
      fail($sformatf("bench: thread %0d not parked at checkpoint %0d", thread, entry));
  endtask

  // Thread 0 takes the branches at the last two entries with their updates
  // held. The update for the last entry is a mispredict with the predicted
  // target, which moves the tail to entry 0, and the one before it is
  // correct. Both must be resolved, with no error bit and their credits
  // back, and the next request takes entry 0.
  task automatic last_entries();
    int last;
    int first_position;
    int dropped_before;
    int errors_before;
    int start;

    last       = ring_size() - 1;
    fetch_mode = 2;
    park_thread(0, last - 1);
    first_position = position[0];
    dropped_before = model.dropped;
    errors_before  = errors;
    update_hold[0] = 1'b1;
    take_branches(0, 2);
    update_inject.push_back('{1'b0, 5'(last), 1'b1, 1'b1, 48'h0, program_target_at(0, first_position + 1)});
    update_inject.push_back('{1'b0, 5'(last - 1), 1'b1, 1'b0, 48'h0, program_target_at(0, first_position)});
    start = cycle;
    while ((update_inject.size() > 0 || model.credits_held != CREDITS || model.pending.size() > 0) &&
           cycle - start < 300)
      @(posedge clk);
    if (model.dropped != dropped_before)
      fail($sformatf("bench: the model dropped an update for entry %0d or %0d", last - 1, last));
    if (model.credits_held != CREDITS)
      fail($sformatf("%0d of %0d credits back after the updates for entries %0d and %0d",
                     model.credits_held, CREDITS, last - 1, last));
    check_register(REG_DROPPED, model.dropped, $sformatf("DROPPED after updates for entries %0d and %0d", last - 1, last));
    check_register(REG_STATUS, 32'h0, $sformatf("STATUS after updates for entries %0d and %0d", last - 1, last));

    update_hold[0] = 1'b0;
    take_branches(0, 1);
    if (ring_entry(model.threads[0].tail - 1) != 0)
      fail("bench: the request after the last entry did not take entry 0 in the model");
    if (errors == errors_before)
      $display("note: updates for entries %0d and %0d resolved, and the next request took entry 0", last - 1, last);
    warm_loops(4000);
  endtask

  // In a ring of CHECKPOINTS entries the wrong path would have written the
  // histories of c+18 and c+19 into entries c-2 and c-1 by now. They must
  // hash otherwise for c+1 and c+2, or the run could not tell such a ring.
  task automatic check_wrong_path(bit thread, int where);
    int        head;
    int        epoch;
    bit [95:0] kept;
    bit [95:0] overwritten;
    bit [47:0] pc;
    head  = model.threads[thread].head;
    epoch = model.threads[thread].epoch;
    for (int k = 1; k <= 2; k++) begin
      kept        = model.threads[thread].history_after(head + k - 4, epoch);
      overwritten = model.threads[thread].history_after(head + CHECKPOINTS + k - 4, epoch);
      pc          = program_pc_at(thread, where + k);
      if (hash_set(pc, kept) == hash_set(pc, overwritten) && hash_tag(pc, kept) == hash_tag(pc, overwritten))
        fail($sformatf("bench: thread %0d c+%0d hashes alike with the histories of c%0d and c+%0d",
                       thread, k, k - 3, CHECKPOINTS + k - 3));
    end
  endtask

  task automatic ring_pass(bit active[2], int entries[2]);
    int        head_entry[2];
    int        head_position[2];
    int        refused_before[2];
    int        repairs_expected;
    int        start;
    bit        full;
    bit        found;

    // park each thread with a new branch and target at c
    for (int t = 0; t < 2; t++)
      if (active[t]) begin
        head_entry[t] = entries[t] % ring_size();
        park_thread(t, head_entry[t]);
        head_position[t]                    = position[t];
        program_pc[t][head_position[t]]     = random_pc();
        program_target[t][head_position[t]] = target_in_set(8'hC0 + 8'(t), {random32(), 8'(random32())});
      end

    // fill the rings while the updates of those threads wait
    for (int t = 0; t < 2; t++)
      if (active[t]) begin
        update_hold[t] = 1'b1;
        fetch_stop[t]  = 1 << 30;
      end
    fetch_insist = 1'b1;
    start        = cycle;
    do begin
      @(posedge clk);
      full = 1'b1;
      for (int t = 0; t < 2; t++)
        if (active[t] && (model.threads[t].live() < LIVE_LIMIT || thread_in_flight(t) > 0))
          full = 1'b0;
    end while (!full && cycle - start < 300);

    // a 21st request stays on the port
    refused_before = refused;
    wait_cycles(24);
    for (int t = 0; t < 2; t++)
      if (active[t]) begin
        if (model.threads[t].live() != LIVE_LIMIT)
          fail($sformatf("thread %0d took %0d checkpoints with no update, expected %0d",
                         t, model.threads[t].live(), LIVE_LIMIT));
        if (refused[t] - refused_before[t] < 8)
          fail($sformatf("bench: request of thread %0d held on the port in only %0d cycles",
                         t, refused[t] - refused_before[t]));
        $display("note: thread %0d with checkpoints %0d to %0d live refused a request in %0d cycles",
                 t, head_entry[t], ring_entry(head_entry[t] + LIVE_LIMIT - 1), refused[t] - refused_before[t]);
        check_wrong_path(t, head_position[t]);
      end

    // mispredict at the head of each ring, every response already out
    response_log.delete();
    log_responses    = 1'b1;
    repairs_expected = repairs_seen;
    for (int t = 0; t < 2; t++)
      if (active[t]) begin
        if (thread_in_flight(t) > 0)
          fail($sformatf("bench: mispredict for thread %0d sent with %0d responses outstanding", t, thread_in_flight(t)));
        update_inject.push_back('{t, 5'(head_entry[t]), 1'b1, 1'b1, 48'h0, program_target[t][head_position[t]]});
        repairs_expected++;
      end
    start = cycle;
    while (repairs_seen < repairs_expected && cycle - start < 100)
      @(posedge clk);
    fetch_insist = 1'b0;
    update_hold  = '{1'b0, 1'b0};

    // predictions c+1 to c+3 on the repaired path
    start = cycle;
    while (cycle - start < 200) begin
      @(posedge clk);
      found = 1'b1;
      for (int t = 0; t < 2; t++)
        if (active[t] && logged_at(t, head_position[t] + 3) < 0)
          found = 1'b0;
      if (found)
        break;
    end
    for (int t = 0; t < 2; t++)
      if (active[t])
        for (int k = 1; k <= 3; k++)
          check_logged(t, head_position[t] + k, $sformatf("c+%0d after the repair at checkpoint %0d", k, head_entry[t]));
    log_responses = 1'b0;
    warm_loops(4000);
  endtask

  // The rings have wrapped before rst_n, so the three entries behind entry
  // 0 last held other histories, and they must now hold the reset history
  // that the first three predictions of a thread hash. Each thread takes a
  // line of branches one at a time, with targets that fold to zero so that
  // its history stays zero. Branch 0 misses in the swept tables and
  // repairs at checkpoint 0, branches 1 to 3 miss and train, and branches
  // 4 to 6 visit the PCs of branches 1 to 3 again and must hit.
  task automatic reset_entries();
    bit [47:0] pcs[$];
    bit [47:0] targets[$];
    bit [31:0] upper;
    int        found;

    for (int i = 0; i < 4; i++) begin
      upper = random32();
      targets.push_back(target_in_set(8'h00, {upper, 8'(i)}));
    end
    default_knobs();
    response_log.delete();
    log_responses = 1'b1;
    for (int t = 0; t < 2; t++) begin
      pcs.delete();
      for (int i = 0; i < 4; i++)
        pcs.push_back(random_pc());
      clear_program(t);
      program_loop[t] = 1'b0;
      for (int i = 0; i < 7; i++) begin
        program_pc[t].push_back(pcs[(i < 4) ? i : i - 3]);
        program_target[t].push_back(targets[(i < 4) ? i : i - 3]);
      end
      fetch_mode   = t ? 3 : 2;
      fetch_gap[t] = 40;
      fetch_on     = 1'b1;
      for (int wait_count = 0; wait_count < 2000 && !line_finished(t); wait_count++)
        @(posedge clk);
      drain(1000);
    end
    log_responses = 1'b0;

    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 4; i++) begin
        found = logged_at(t, i);
        if (found < 0)
          fail($sformatf("thread %0d branch %0d after rst_n never responded", t, i));
        else if (response_log[found].hit)
          fail($sformatf("thread %0d branch %0d after rst_n hit in tables swept by rst_n", t, i));
      end
      for (int i = 4; i < 7; i++)
        check_logged(t, i, $sformatf("%0d after rst_n, which revisits the PC of branch %0d", i, i - 3));
    end
    check_counters();
  endtask

  function automatic int logged_at(bit thread, int where);
    foreach (response_log[i])
      if (response_log[i].thread == thread && response_log[i].position == where)
        return i;
    return -1;
  endfunction

  task automatic check_logged(bit thread, int where, string what);
    int i;
    i = logged_at(thread, where);
    if (i < 0)
      fail($sformatf("thread %0d prediction %s never responded", thread, what));
    else if (!response_log[i].hit || response_log[i].target != program_target_at(thread, where))
      fail($sformatf("thread %0d prediction %s: hit %b target %h, expected a hit on %h", thread, what,
                     response_log[i].hit, response_log[i].target, program_target_at(thread, where)));
  endtask

  // ----------------------------------------------------------------------
  // training: slot cost from a cold table, and repeated misses of one context
  // ----------------------------------------------------------------------

  // From a cold table every update trains and none repairs. Cycles with
  // both fetch ready bits low, and with each BTB ready low, must equal two
  // per trained entry (R2), and reads without a bank conflict take three
  // cycles (R3). Eight misses of one context are then queued together,
  // without repair and again with repairs youngest first, and predictions
  // and ALLOCATIONS show any duplicated tag (R5). Twelve targets of one
  // store set and seven tags of one ITT set cover allocation failures and
  // replacement. Two store sets are then filled way by way, raised to full
  // hysteresis and overfilled, with failed allocations spread over the
  // training engine's contexts, and both BTB ports read every way of them.

  task automatic test_training();
    bit [7:0]  sets[$];
    bit [47:0] pc;
    bit [47:0] target;
    int        entries;
    int        hits_before;

    // a stream where every update trains, with no repairs
    reset_block();
    default_knobs();
    for (int s = 0; s < 64; s++)
      sets.push_back(8'(random32()));
    make_line(0, 100000, sets);
    make_line(1, 100000, sets);
    report_correct = 1'b1;
    fetch_percent  = 25;
    btb_banks      = '{8'h0F, 8'hF0};
    btb_on         = '{1'b1, 1'b1};
    start_window();
    fetch_on = 1'b1;
    wait_cycles(2500);
    fetch_on = 1'b0;
    btb_on   = '{1'b0, 1'b0};
    drain(3000);
    window_on = 1'b0;
    entries   = model.entries - window_entries_start;
    $display("note: %0d queue entries trained; fetch ready low %0d cycles, btb ready low %0d and %0d cycles",
             entries, both_low_cycles, btb_low_cycles[0], btb_low_cycles[1]);
    if (entries < 200)
      fail("training stream queued too few entries");
    if (both_low_cycles != 2 * entries)
      fail($sformatf("fetch lost %0d cycles to %0d table slots", both_low_cycles, 2 * entries));
    for (int p = 0; p < 2; p++)
      if (btb_low_cycles[p] != 2 * entries)
        fail($sformatf("btb%0d lost %0d cycles to %0d table slots", p, btb_low_cycles[p], 2 * entries));
    check_counters();

    // four misses of one context on each thread, all queued together
    reset_block();
    default_knobs();
    pc     = random_pc();
    target = target_in_set(8'h77, 40'h12_3456_789A);
    for (int t = 0; t < 2; t++) begin
      clear_program(t);
      program_loop[t] = 1'b0;
      for (int i = 0; i < 5; i++) begin
        program_pc[t].push_back(pc);
        program_target[t].push_back((t == 1 && i == 3) ? target_in_set(8'h78, 40'h55_5555_5555) : target);
      end
      fetch_stop[t] = 4;
    end
    update_on      = 1'b0;
    report_correct = 1'b1;
    fetch_on       = 1'b1;
    wait_cycles(40);
    if (branches.size() != 8)
      fail($sformatf("%0d of 8 responses for the repeated context", branches.size()));
    update_on = 1'b1;
    drain(1000);
    check_counters();

    // the fifth request of thread 0 hashes the same history
    hits_before   = model.hits;
    fetch_stop[0] = 5;
    fetch_mode    = 2;
    fetch_on      = 1'b1;
    wait_cycles(20);
    drain(1000);
    if (model.hits != hits_before + 1)
      fail("repeated context did not hit after training");

    // the same with repairs, resolved youngest first
    reset_block();
    default_knobs();
    for (int t = 0; t < 2; t++) begin
      position[t]   = 0;
      fetch_stop[t] = 4;
    end
    update_on = 1'b0;
    fetch_on  = 1'b1;
    wait_cycles(40);
    fetch_on = 1'b0;
    for (int t = 0; t < 2; t++)
      for (int c = 3; c >= 0; c--)
        update_inject.push_back('{t, 5'(c), 1'b1, 1'b1, pc, target});
    update_on = 1'b1;
    drain(1000);
    check_counters();

    // twelve targets of one store set: allocation failures and replacement
    reset_block();
    default_knobs();
    make_loop(0, 12, '{8'h5C});
    make_loop(1, 5, '{8'h5C});
    fetch_gap = '{40, 40};
    fetch_on  = 1'b1;
    wait_cycles(5000);
    drain(2000);
    if (model.alloc_fails == 0)
      fail("bench: no store allocation failed");
    check_counters();

    // seven tags in one ITT set while the lagged history stays zero
    reset_block();
    default_knobs();
    clear_program(0);
    program_loop[0] = 1'b0;
    for (int i = 0; i < 7; i++) begin
      pc        = random_pc();
      pc[19:11] = pc[10:2] ^ 9'h0AB;
      program_pc[0].push_back(pc);
      program_target[0].push_back(target_in_set(8'(i), {random32(), 8'(random32())}));
    end
    for (int i = 0; i < 14; i++) begin
      program_pc[0].push_back(program_pc[0][i % 7]);
      program_target[0].push_back(program_target[0][i % 7]);
    end
    report_correct = 1'b1;
    fetch_mode     = 2;
    fetch_gap[0]   = 6;
    fetch_on       = 1'b1;
    wait_cycles(400);
    drain(1000);
    check_counters();

    // ITT sets 0x0AB and 0x1AB share a row address in the two SRAMs. A
    // tag trained in one set must still miss in the other, both ways.
    reset_block();
    default_knobs();
    clear_program(0);
    program_loop[0] = 1'b0;
    pc              = random_pc();
    for (int i = 0; i < 4; i++) begin
      if (i == 2)
        pc[37:20] = ~pc[37:20];
      pc[19:11] = pc[10:2] ^ ((i == 1 || i == 2) ? 9'h1AB : 9'h0AB);
      program_pc[0].push_back(pc);
      program_target[0].push_back(target_in_set(8'(i), {random32(), 8'(random32())}));
    end
    report_correct = 1'b1;
    fetch_mode     = 2;
    fetch_gap[0]   = 60;
    fetch_on       = 1'b1;
    wait_cycles(300);
    drain(1000);
    if (model.predictions != 4)
      fail($sformatf("bench: %0d of 4 predictions on the shared ITT rows", model.predictions));
    check_counters();

    fill_two_sets();
  endtask

  // Thread 0 takes every branch of the batch before any update is sent,
  // so their queue entries follow each other through the training engine.
  task automatic train_batch(bit [47:0] targets[$], bit reads_on);
    clear_program(0);
    program_loop[0] = 1'b0;
    foreach (targets[i]) begin
      program_pc[0].push_back(random_pc());
      program_target[0].push_back(targets[i]);
    end
    fetch_mode     = 2;
    fetch_stop[0]  = targets.size();
    update_on      = 1'b0;
    report_correct = 1'b1;
    btb_rows       = '{8'hE1, 8'hE2};
    btb_banks      = '{8'hFF, 8'hFF};
    btb_on         = '{reads_on, reads_on};
    fetch_on       = 1'b1;
    wait_cycles(60);
    if (branches.size() != targets.size())
      fail($sformatf("%0d of %0d responses held for the store set batch", branches.size(), targets.size()));
    update_on = 1'b1;
    wait_cycles(40);
    drain(2000);
  endtask

  // every way of both sets from both ports
  task automatic read_two_sets();
    btb_rows    = '{8'hE1, 8'hE2};
    btb_banks   = '{8'hFF, 8'hFF};
    btb_percent = '{100, 100};
    btb_on      = '{1'b1, 1'b1};
    wait_cycles(400);
    drain(1000);
  endtask

  task automatic check_set_ways(bit [7:0] set, bit [47:0] expected[$], string stage);
    store_set_t content;
    content = model.tables.store_set(set);
    foreach (expected[w])
      if (!content[w].valid || content[w].target != expected[w])
        fail($sformatf("bench: model holds %h in way %0d of store set %h %s, expected %h",
                       content[w].target, w, set, stage, expected[w]));
  endtask

  task automatic fill_two_sets();
    bit [47:0] first[$];
    bit [47:0] second[$];
    bit [47:0] batch[$];
    bit [47:0] filler;
    bit [7:0]  other;
    int        fails_before;
    int        allocations_before;

    reset_block();
    default_knobs();
    for (int i = 0; i < 14; i++) begin
      first.push_back(target_in_set(8'hE1, {32'hA100_0000 + 32'(i), 8'(random32())}));
      second.push_back(target_in_set(8'hE2, {32'hA200_0000 + 32'(i), 8'(random32())}));
    end

    // ways 0 to 7 of both sets in order, hysteresis 1
    for (int i = 0; i < 8; i++) begin
      batch.push_back(first[i]);
      batch.push_back(second[i]);
    end
    train_batch(batch, 1'b0);
    check_set_ways(8'hE1, first[0:7], "after eight installs");
    check_set_ways(8'hE2, second[0:7], "after eight installs");
    read_two_sets();
    check_counters();

    // two more uses raise every way to hysteresis 3
    train_batch(batch, 1'b0);
    train_batch(batch, 1'b0);

    // Each set takes three failed allocations, which bring every way to
    // zero, and then installs over ways 0, 1 and 2. Fillers of other sets
    // sit between them, so the failures fall in every context.
    fails_before       = model.alloc_fails;
    allocations_before = model.allocations;
    batch.delete();
    for (int i = 0; i < 5; i++) begin
      batch.push_back(first[8+i]);
      batch.push_back(second[8+i]);
      do
        other = 8'(random32());
      while (other == 8'hE1 || other == 8'hE2);
      filler = target_in_set(other, {random32(), 8'(random32())});
      batch.push_back(filler);
    end
    batch.push_back(first[13]);
    train_batch(batch, 1'b1);
    if (model.alloc_fails - fails_before != 6)
      fail($sformatf("bench: %0d failed allocations in the overfilled sets, expected 6",
                     model.alloc_fails - fails_before));
    if (model.allocations - allocations_before != 10)
      fail($sformatf("bench: %0d allocations in the overfill batch, expected 10",
                     model.allocations - allocations_before));
    check_set_ways(8'hE1, '{first[11], first[12], first[13], first[3], first[4], first[5], first[6], first[7]},
                   "after the overfill");
    check_set_ways(8'hE2, '{second[11], second[12], second[2], second[3], second[4], second[5], second[6], second[7]},
                   "after the overfill");
    read_two_sets();
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // updates: freed checkpoints, illegal and out-of-order updates, credits
  // ----------------------------------------------------------------------

  // An update naming a checkpoint freed by the mispredict one cycle before
  // must be dropped with UPDATE_ERROR set (L1). Then illegal updates,
  // random-order updates with random delays, a full response FIFO, sixteen
  // queued updates at once, and the checkpoints a thread takes without any
  // update. The queue's own depth is not visible and is not checked. Last,
  // single branches on both threads show whether each update skipped the
  // queue, from the table slots it took and its credit.

  task automatic test_updates();
    bit [7:0] sets[$] = '{8'h21, 8'h42, 8'h84};

    reset_block();
    default_knobs();


    // a mispredict frees the checkpoint named by the next update
    make_line(0, 64, sets);
    make_line(1, 64, sets);
    fetch_mode    = 2;
    fetch_stop[0] = 4;
    update_on     = 1'b0;
    fetch_on      = 1'b1;
    wait_cycles(30);
    update_inject.push_back('{1'b0, 5'd0, 1'b1, 1'b1, 48'h0, program_target_at(0, 0)});
    update_inject.push_back('{1'b0, 5'd3, 1'b0, 1'b0, program_pc_at(0, 3), program_target_at(0, 3)});
    wait_cycles(10);
    if (model.dropped != 1)
      fail("bench: update of the freed checkpoint not counted as dropped");
    check_register(REG_DROPPED, 1, "DROPPED");
    check_register(REG_STATUS, 32'h2, "STATUS");

    // UPDATE_ERROR clears only on a written 1 in an enabled byte
    apb_access(1'b1, REG_STATUS, 32'h2, 4'b1110, 3'b001);
    check_register(REG_STATUS, 32'h2, "STATUS after a write with byte 0 off");
    apb_write(REG_STATUS, 32'h0);
    check_register(REG_STATUS, 32'h2, "STATUS after writing 0");
    apb_write(REG_STATUS, 32'h2);
    model.update_error = 1'b0;
    check_register(REG_STATUS, 32'h0, "STATUS after writing 1");

    // illegal updates: free, out of range, already resolved, idle thread
    update_on = 1'b1;
    update_inject.push_back('{1'b0, 5'd0, 1'b0, 1'b0, 48'h0, 48'h0});
    update_inject.push_back('{1'b0, 5'd25, 1'b0, 1'b1, 48'h0, 48'h0});
    update_inject.push_back('{1'b1, 5'd7, 1'b0, 1'b1, 48'h0, 48'h0});
    update_inject.push_back('{1'b0, 5'd19, 1'b0, 1'b0, 48'h0, 48'h0});
    wait_cycles(20);
    if (model.dropped != 5)
      fail($sformatf("bench: %0d dropped updates, expected 5", model.dropped));
    check_counters();

    // out of order, with random delays and the other thread
    make_mixed_path(0, 100000, 6, 3, sets);
    make_mixed_path(1, 100000, 6, 3, sets);
    fetch_stop       = '{1 << 30, 1 << 30};
    fetch_mode       = 1;
    fetch_percent    = 90;
    update_on        = 1'b1;
    update_order     = 1;
    update_delay_max = 12;
    fetch_on         = 1'b1;
    wait_cycles(2000);

    // responses held back until the FIFO is full
    max_outstanding   = 0;
    rsp_ready_percent = 0;
    wait_cycles(60);
    rsp_ready_percent = 100;
    $display("note: %0d responses outstanding with fetch_rsp_ready held low", max_outstanding);
    if (max_outstanding < FIFO_DEPTH - 1)
      fail($sformatf("only %0d responses outstanding with fetch_rsp_ready held low", max_outstanding));
    wait_cycles(500);
    drain(3000);
    check_counters();

    // sixteen queued updates at once fill the queue
    default_knobs();
    make_line(0, 64, sets);
    make_line(1, 64, sets);
    fetch_stop     = '{8, 8};
    update_on      = 1'b0;
    report_correct = 1'b1;
    fetch_on       = 1'b1;
    wait_cycles(40);
    if (branches.size() != 16)
      fail($sformatf("%0d of 16 responses held for the full queue (live %0d and %0d)", branches.size(),
                     model.threads[0].live(), model.threads[1].live()));
    update_on = 1'b1;
    drain(2000);
    check_counters();

    // with no update a thread takes exactly one request per checkpoint
    default_knobs();
    make_line(0, 64, sets);
    fetch_mode = 2;
    update_on  = 1'b0;
    fetch_on   = 1'b1;
    wait_cycles(60);
    if (branches.size() != LIVE_LIMIT)
      fail($sformatf("thread 0 took %0d requests with no update, expected %0d", branches.size(), LIVE_LIMIT));
    fetch_on  = 1'b0;
    update_on = 1'b1;
    drain(1000);
    check_counters();

    // skip decisions from the stored record
    reset_block();
    for (int t = 0; t < 2; t++) begin
      check_record_skips(t, 9'(64 + 128 * t), 5, 40);
      check_record_skips(t, 9'(96 + 128 * t), 3, 20);
    end
    check_counters();
  endtask

  // One branch at a time, with targets that fold to zero so the history
  // stays zero and each PC keeps its ITT entry. The fourth use of a PC is
  // a correct hit at confidence 2 and hysteresis 3 and must enter the
  // queue, which takes two table slots. Every later use must skip, with
  // no slot, and every credit must be back before the next branch.
  task automatic check_record_skips(bit thread, bit [8:0] first_set, int count, int steps);
    bit [47:0]    pcs[$];
    bit [47:0]    pc;
    bit [47:0]    target;
    int           start;
    int           applied_before;
    int           uses;
    update_kind_e expected;

    default_knobs();
    target = target_in_set(8'h00, {32'hC0DE_0000 + 32'(thread), 8'h5A});
    for (int i = 0; i < count; i++) begin
      pc        = random_pc();
      pc[19:11] = '0;
      pc[10:2]  = first_set + 9'(i);
      pcs.push_back(pc);
    end
    clear_program(thread);
    program_loop[thread] = 1'b0;
    for (int s = 0; s < steps; s++) begin
      program_pc[thread].push_back(pcs[s % count]);
      program_target[thread].push_back(target);
    end
    fetch_mode = thread ? 3 : 2;
    fetch_on   = 1'b1;

    for (int s = 0; s < steps; s++) begin
      uses     = s / count + 1;
      expected = (uses >= 5) ? UPDATE_SKIPPED : UPDATE_QUEUED;
      start_window();
      applied_before     = updates_applied;
      fetch_stop[thread] = s + 1;
      start              = cycle;
      while (updates_applied == applied_before && cycle - start < 100)
        @(posedge clk);
      if (updates_applied == applied_before) begin
        fail($sformatf("bench: no update for thread %0d step %0d", thread, s));
        break;
      end
      if (last_update_kind != expected)
        fail($sformatf("bench: thread %0d step %0d (use %0d) is %s in the model, expected %s",
                       thread, s, uses, last_update_kind.name(), expected.name()));
      wait_cycles(40);
      window_on = 1'b0;
      if (both_low_cycles != ((expected == UPDATE_QUEUED) ? 2 : 0))
        fail($sformatf("update of thread %0d checkpoint %0d took %0d table slots, expected %0d (%s)",
                       thread, ring_entry(s), both_low_cycles, (expected == UPDATE_QUEUED) ? 2 : 0,
                       (expected == UPDATE_QUEUED) ? "queued" : "skipped"));
      if (model.credits_held != CREDITS)
        fail($sformatf("credit of thread %0d checkpoint %0d not back 40 cycles after its update",
                       thread, ring_entry(s)));
    end
    fetch_on = 1'b0;
    drain(1000);
  endtask

  // ----------------------------------------------------------------------
  // early_update: an update for a checkpoint not yet answered
  // ----------------------------------------------------------------------

  // A request of thread 0 is accepted in cycle A and takes checkpoint X,
  // and an update for X is put on the port in cycle A to A+5, with and
  // without mispredict. Up to A+3 it must be dropped like an update for a
  // free checkpoint: DROPPED counts it, UPDATE_ERROR is set, its credit
  // comes back, no request is killed and X waits for the branch unit's own
  // update. From A+4 on it is taken. A mispredict, which carries X's own
  // target, then kills the requests behind X and repairs the history from
  // X's stored history, so fetch restarts at X+1 and the predictions after
  // it must hit the trained loop (C4). Thread 1 then runs a loop of its
  // own, and each thread's update for its newest checkpoint meets a
  // request of the other thread for the same id, accepted 0 to 3 cycles
  // before. Last, updates in cycle A+4 meet X's response held in the FIFO.
  task automatic test_early_update();
    bit [7:0] sets[$]       = '{8'h35, 8'h53, 8'h6A};
    bit [7:0] other_sets[$] = '{8'h4C, 8'hC4, 8'h96};
    int       seen[2][6];
    int       met[2][2][4];

    reset_block();
    default_knobs();
    make_loop(0, 9, sets);
    unroll_loop(0, 20000);
    clear_program(1);
    fetch_mode = 2;
    warm_loops(6000);
    learn_records = 1'b1;

    foreach (seen[mispredict, offset])
      seen[mispredict][offset] = 0;
    for (int mispredict = 0; mispredict < 2; mispredict++)
      for (int offset = 0; offset <= 5; offset++)
        unanswered_case(mispredict, offset, seen);
    foreach (seen[mispredict, offset])
      if (seen[mispredict][offset] == 0)
        fail($sformatf("bench: no update (mispredict %0d) on the port %0d cycles after its checkpoint was taken",
                       mispredict, offset));

    // the other thread on the same id
    make_loop(1, 7, other_sets);
    unroll_loop(1, 20000);
    fetch_mode = 3;
    warm_loops(6000);
    fetch_mode = 0;
    foreach (met[updated, mispredict, offset])
      met[updated][mispredict][offset] = 0;
    for (int updated = 0; updated < 2; updated++)
      for (int mispredict = 0; mispredict < 2; mispredict++)
        for (int offset = 0; offset < WRITE_LATENCY; offset++)
          other_thread_case(updated, mispredict, offset, met);
    foreach (met[updated, mispredict, offset])
      if (met[updated][mispredict][offset] == 0)
        fail($sformatf("bench: no thread %0d update (mispredict %0d) on the port %0d cycles after thread %0d took its id",
                       updated, mispredict, offset, !updated));

    held_updates();
    drain(2000);
    check_counters();
  endtask

  task automatic unanswered_case(bit mispredict, int offset, ref int seen[2][6]);
    int        x_position;
    int        x_serial;
    int        x_entry;
    int        accepted;
    int        sent;
    int        applied_before;
    int        dropped_before;
    int        start;
    bit        taken;
    string     kind;
    string     what;

    // thread 0 parked five entries on, its updates held, no slot coming
    park_thread(0, ring_entry(model.threads[0].tail + 5));
    update_hold[0] = 1'b1;
    start = cycle;
    next_cycle();
    while ((model.pending.size() > 0 || !fetch_req_ready[0]) && cycle - start < 300)
      next_cycle();
    x_position     = position[0];
    x_serial       = model.threads[0].tail;
    x_entry        = ring_entry(x_serial);
    dropped_before = model.dropped;
    applied_before = updates_applied;
    response_log.delete();
    log_responses = 1'b1;

    // X is requested in this cycle and the update follows offset cycles later
    fetch_stop[0] = x_position + 8;
    for (int k = 0; k < offset; k++)
      next_cycle();
    update_inject.push_back('{1'b0, 5'(x_entry), 1'b0, mispredict, program_pc_at(0, x_position),
                              program_target_at(0, x_position)});
    start = cycle;
    while (updates_applied == applied_before && cycle - start < 50)
      next_cycle();
    if (model.threads[0].tail <= x_serial) begin
      fail($sformatf("bench: request for checkpoint %0d not accepted", x_entry));
      return;
    end
    sent     = last_update_cycle;
    accepted = accepted_at[0][x_entry];
    taken    = last_update_kind != UPDATE_DROPPED;
    kind     = "update";
    if (mispredict)
      kind = "update with mispredict";
    what     = $sformatf("%s for checkpoint %0d on the port %0d cycles after its request was accepted",
                         kind, x_entry, sent - accepted);
    if (sent - accepted >= 0 && sent - accepted <= 5)
      seen[mispredict][sent - accepted]++;
    if (taken && sent - accepted < WRITE_LATENCY)
      fail($sformatf("bench: the model took the %s", what));
    if (!taken && sent - accepted >= WRITE_LATENCY)
      fail($sformatf("bench: the model dropped the %s", what));
    if (taken && mispredict)
      position[0] = x_position + 1;
    if (taken)
      $display("note: %s taken", what);
    else
      $display("note: %s dropped", what);

    // the error bit and counter before X's own update can be sent
    start = cycle;
    while ((thread_in_flight(0) > 0 || position[0] < fetch_stop[0]) && cycle - start < 300)
      next_cycle();
    if (model.dropped != dropped_before + (taken ? 0 : 1))
      fail($sformatf("bench: the model counted %0d dropped updates for the %s", model.dropped - dropped_before, what));
    check_register(REG_DROPPED, model.dropped, $sformatf("DROPPED after the %s", what));
    check_register(REG_STATUS, taken ? 32'h0 : 32'h2, $sformatf("STATUS after the %s", what));
    if (!taken) begin
      apb_write(REG_STATUS, 32'h2);
      model.update_error = 1'b0;
    end

    // X's own update follows only where this one was dropped
    if (taken)
      for (int i = branches.size() - 1; i >= 0; i--)
        if (branches[i].thread == 1'b0 && branches[i].position == x_position)
          branches.delete(i);
    update_hold[0] = 1'b0;
    start = cycle;
    while ((!thread_settled(0) || model.credits_held != CREDITS || model.pending.size() > 0) &&
           cycle - start < 500)
      next_cycle();
    if (model.credits_held != CREDITS)
      fail($sformatf("%0d of %0d credits back after the %s", model.credits_held, CREDITS, what));
    check_register(REG_STATUS, 32'h0, $sformatf("STATUS after the updates that followed the %s", what));
    for (int i = 0; i < 8; i++)
      check_logged(0, x_position + i, $sformatf("X+%0d after the %s", i, what));
    log_responses = 1'b0;
  endtask

  // Thread u's newest checkpoint e is answered and its update held. The
  // other thread r, parked with e as its next id, is given e in cycle A,
  // and u's update for e is on the port offset cycles later. It names a
  // live, written checkpoint of u and must be taken, with no error.
  task automatic other_thread_case(bit updated, bit mispredict, int offset, ref int met[2][2][4]);
    bit    requester;
    int    entry;
    int    update_position;
    int    request_serial;
    int    accepted;
    int    sent;
    int    applied_before;
    int    start;
    string kind;
    string what;

    requester = !updated;
    entry     = ring_entry(model.threads[requester].tail + 2);
    park_thread(requester, entry);
    park_thread(updated, entry);

    // e of the updated thread, answered and unresolved
    update_hold[updated]  = 1'b1;
    update_position       = position[updated];
    fetch_stop[updated]   = update_position + 1;
    start = cycle;
    next_cycle();
    while ((position[updated] < fetch_stop[updated] || thread_in_flight(updated) > 0 ||
            model.pending.size() > 0 || !fetch_req_ready[requester]) && cycle - start < 300)
      next_cycle();
    request_serial = model.threads[requester].tail;
    applied_before = updates_applied;

    // e of the requester in this cycle, the update offset cycles later
    fetch_stop[requester] = position[requester] + 1;
    for (int k = 0; k < offset; k++)
      next_cycle();
    update_inject.push_back('{updated, 5'(entry), 1'b1, mispredict, 48'h0,
                              program_target_at(updated, update_position)});
    start = cycle;
    while (updates_applied == applied_before && cycle - start < 50)
      next_cycle();
    if (model.threads[requester].tail <= request_serial) begin
      fail($sformatf("bench: thread %0d request for checkpoint %0d not accepted", requester, entry));
      return;
    end
    sent     = last_update_cycle;
    accepted = accepted_at[requester][entry];
    kind     = mispredict ? "update with mispredict" : "update";
    what     = $sformatf("thread %0d %s for checkpoint %0d on the port %0d cycles after thread %0d's request for it",
                         updated, kind, entry, sent - accepted, requester);
    if (sent - accepted >= 0 && sent - accepted < WRITE_LATENCY)
      met[updated][mispredict][sent - accepted]++;
    if (last_update_kind == UPDATE_DROPPED)
      fail($sformatf("bench: the model dropped the %s", what));

    // no error before the updated thread moves on
    start = cycle;
    while (thread_in_flight(requester) > 0 && cycle - start < 100)
      next_cycle();
    check_register(REG_STATUS, {30'b0, model.update_error, 1'b0}, $sformatf("STATUS after the %s", what));
    check_register(REG_DROPPED, model.dropped, $sformatf("DROPPED after the %s", what));

    update_hold[updated] = 1'b0;
    start = cycle;
    while ((!thread_settled(0) || !thread_settled(1) || model.credits_held != CREDITS ||
            model.pending.size() > 0) && cycle - start < 500)
      next_cycle();
  endtask

  // Thread 0 takes X with fetch_rsp_ready low. A mispredict for X in
  // cycle A+4 carries a new target in X's store set, so the repair inserts
  // the bits of X's own target. It must enter the queue, allocate the
  // target in a way of the set, which a BTB read then returns, and lower
  // the confidence of X's ITT entry to 2, while X+1 to X+8 still hit.
  // X+9, the next visit of X's context, is taken the same way with a
  // correct update, and its record (hit, confidence 2, hysteresis 3) must
  // send it through the queue. Its training raises the confidence to 3
  // again, so the update of X+18 must skip. Each step must take two table
  // slots for each entry that the model queues.
  task automatic held_updates();
    bit [47:0]  x_target;
    bit [47:0]  new_target;
    bit [31:0]  high;
    bit [31:0]  low;
    bit [7:0]   set;
    int         x_position;
    int         way;
    int         start;
    store_set_t content;

    fetch_mode = 2;
    park_thread(1, ring_entry(model.threads[1].tail));
    park_thread(0, ring_entry(model.threads[0].tail + 3));
    x_position = position[0];
    x_target   = program_target_at(0, x_position);
    set        = fold8(x_target);
    high       = random32();
    low        = random32();
    new_target = target_in_set(set, {high, low[7:0]});

    // mispredict to a new target of X's store set
    held_update(1'b1, new_target, 1, "update with mispredict for X to a new target");
    content = model.tables.store_set(set);
    way     = -1;
    for (int w = 0; w < STORE_WAYS; w++)
      if (way < 0 && content[w].valid && content[w].target == new_target)
        way = w;
    if (way < 0)
      fail($sformatf("bench: the model did not allocate %h in store set %h", new_target, set));
    btb_answers.delete();
    log_btb = 1'b1;
    btb_script[0].push_back('{0, {3'(way), set}});
    start = cycle;
    while (btb_answers.size() == 0 && cycle - start < 100)
      @(posedge clk);
    log_btb = 1'b0;
    if (btb_answers.size() == 0)
      fail($sformatf("bench: no answer to the read of store set %h way %0d", set, way));
    run_held_path(x_position + 9, "updates for X+1 to X+8");

    // X+9 at confidence 2, then X+18 back at 3
    held_update(1'b0, x_target, 1, "correct update for X+9 at confidence 2");
    run_held_path(x_position + 19, "updates for X+10 to X+18");
  endtask

  // X is taken with its response held, and its update is on the port in
  // cycle A+4, before the response can leave
  task automatic held_update(bit mispredict, bit [47:0] target, int queued, string what);
    int x_position;
    int x_serial;
    int x_entry;
    int applied_before;
    int start;
    bit held;

    update_hold[0] = 1'b1;
    start = cycle;
    next_cycle();
    while ((model.pending.size() > 0 || !fetch_req_ready[0]) && cycle - start < 300)
      next_cycle();
    x_position        = position[0];
    x_serial          = model.threads[0].tail;
    x_entry           = ring_entry(x_serial);
    applied_before    = updates_applied;
    rsp_ready_percent = 0;
    start_window();

    fetch_stop[0] = x_position + 3;
    for (int k = 0; k < WRITE_LATENCY; k++)
      next_cycle();
    update_inject.push_back('{1'b0, 5'(x_entry), 1'b0, mispredict, program_pc_at(0, x_position), target});
    start = cycle;
    while (updates_applied == applied_before && cycle - start < 50)
      next_cycle();
    held = 1'b0;
    foreach (fetch_queue[i])
      if (fetch_queue[i].thread == 1'b0 && fetch_queue[i].serial == x_serial)
        held = 1'b1;
    if (model.threads[0].tail <= x_serial || !held || last_update_cycle - accepted_at[0][x_entry] != WRITE_LATENCY)
      fail($sformatf("bench: the %s for checkpoint %0d did not meet its response held", what, x_entry));
    if (window_queued != queued)
      fail($sformatf("bench: the model queued %0d entries for the %s, expected %0d", window_queued, what, queued));
    what = $sformatf("%s (checkpoint %0d) in cycle A+4, with its response held,", what, x_entry);
    if (mispredict)
      position[0] = x_position + 1;

    // responses leave again, and X's own update is not sent
    wait_cycles(6);
    rsp_ready_percent = 100;
    start = cycle;
    while ((thread_in_flight(0) > 0 || position[0] < fetch_stop[0] || model.credits_held != CREDITS ||
            model.pending.size() > 0) && cycle - start < 300)
      next_cycle();
    for (int i = branches.size() - 1; i >= 0; i--)
      if (branches[i].thread == 1'b0 && branches[i].position == x_position)
        branches.delete(i);
    wait_cycles(20);
    check_slots(what);
  endtask

  // the held updates released and fetch on to stop, with table slots
  // only for the entries that the model queues
  task automatic run_held_path(int stop, string what);
    int start;
    update_hold[0] = 1'b0;
    start_window();
    fetch_stop[0] = stop;
    start = cycle;
    while ((!thread_settled(0) || model.credits_held != CREDITS || model.pending.size() > 0) && cycle - start < 600)
      next_cycle();
    wait_cycles(20);
    check_slots($sformatf("%s after the updates in cycle A+4", what));
  endtask

  // Both fetch ready bits are low for one cycle in each table slot, and
  // each queue entry takes a read and a write slot.
  task automatic check_slots(string what);
    window_on = 1'b0;
    if (both_low_cycles != 2 * window_queued)
      fail($sformatf("%s took %0d table slots, expected %0d for %0d queued in the model",
                     what, both_low_cycles, 2 * window_queued, window_queued));
  endtask

  // ----------------------------------------------------------------------
  // enable: cleared and set again with fetch running
  // ----------------------------------------------------------------------

  // While ENABLE is clear every prediction must miss, updates still repair
  // and their credits return; afterwards the trained loops hit again (L2).
  // Predictions accepted while the change crosses may see either value.
  // Last, ENABLE is cleared between two mispredicts at every offset that
  // puts a write slot and an untrained leave in one cycle.

  task automatic test_enable();
    bit [7:0]  sets[$] = '{8'h0C, 8'hC0, 8'h3C};
    bit [31:0] value;
    int        hits_before;

    reset_block();
    default_knobs();
    make_loop(0, 6, sets);
    make_loop(1, 6, sets);
    btb_rows = sets;
    btb_on   = '{1'b1, 1'b1};
    warm_loops(6000);

    // clear with fetch running; every update is a skip, so nothing trains
    write_enable(1'b0);
    apb_read(REG_CONTROL, value);
    if (value[0] !== 1'b0)
      fail("CONTROL.ENABLE does not read back 0");
    hits_before = model.hits;
    wait_cycles(800);
    if (model.hits != hits_before)
      fail("hits while the enable is clear");
    if (model.mispredicts == 0)
      fail("bench: no mispredicts while the enable is clear");

    // set again, fetch still running
    write_enable(1'b1);
    apb_read(REG_CONTROL, value);
    if (value[0] !== 1'b1)
      fail("CONTROL.ENABLE does not read back 1");
    hits_before = model.hits;
    wait_cycles(800);
    if (model.hits == hits_before)
      fail("no hits after the enable is set again");
    drain(2000);
    check_counters();

    enable_credit_sweep();
    drain(2000);
    check_counters();
  endtask

  // Let B be the first clk cycle in which ENABLE reads 0. A mispredict in
  // B-9 to B-4 has its read slot placed before B, and its write slot falls
  // in B to B+5. A mispredict that reaches the queue head in that cycle
  // leaves untrained, and each of the two owes a credit. The bench sees
  // neither slot, so the pair is swept over a wider window, with ENABLE set
  // again and the credits checked after each point.
  task automatic enable_credit_sweep();
    int points;

    idle_traffic();
    update_hold = '{1'b1, 1'b1};
    fetch_stop  = '{position[0], position[1]};
    fetch_on    = 1'b1;
    points      = 0;
    for (int first = -12; first <= -1; first++)
      for (int gap = 4; gap <= 7; gap++) begin
        enable_credit_point(first, first + gap);
        points++;
      end
    $display("note: ENABLE cleared %0d times, thread 0 mispredict in B-12 to B-1, thread 1 four to seven cycles later",
             points);

    // every credit back at idle
    fetch_on    = 1'b0;
    update_hold = '{1'b0, 1'b0};
    wait_cycles(80);
    if (model.credits_held != CREDITS)
      fail($sformatf("%0d of %0d credits held after 80 idle cycles", model.credits_held, CREDITS));
    wait_cycles(60);
    if (model.credits_held != CREDITS)
      fail($sformatf("%0d of %0d credits held after 140 idle cycles", model.credits_held, CREDITS));
  endtask

  function automatic string offset_name(int offset);
    if (offset == 0)
      return "B";
    return (offset < 0) ? $sformatf("B-%0d", -offset) : $sformatf("B+%0d", offset);
  endfunction

  // clk cycle of a coming time
  function automatic int cycle_at(real at_ns);
    real last_ns;
    real clk_ns;
    int  count;
    last_ns = clk_rise_ns[clk_rise_ns.size() - 1];
    clk_ns  = last_ns - clk_rise_ns[clk_rise_ns.size() - 2];
    count   = 0;
    while (last_ns + (count + 1) * clk_ns < at_ns)
      count++;
    return cycle + count;
  endfunction

  // The driver writes CONTROL at the second pclk edge of its access, in
  // clk cycle W, and the two-flop synchronizer gives B = W+2.
  task automatic enable_credit_point(int first, int second);
    bit [4:0]  checkpoint[2];
    bit [47:0] target[2];
    int        found[2];
    int        held;
    int        clear;
    int        written;
    int        start;
    real       write_ns;
    string     what;

    // an answered, unresolved checkpoint in each thread
    fetch_stop[0] = position[0] + 1;
    fetch_stop[1] = position[1] + 1;
    start = cycle;
    found = '{-1, -1};
    next_cycle();
    while ((found[0] < 0 || found[1] < 0) && cycle - start < 200) begin
      next_cycle();
      found = '{-1, -1};
      foreach (branches[i])
        if (position[branches[i].thread] >= fetch_stop[branches[i].thread] &&
            thread_in_flight(branches[i].thread) == 0)
          found[branches[i].thread] = i;
    end
    if (found[0] < 0 || found[1] < 0) begin
      fail("bench: no answered checkpoint in both threads before ENABLE is cleared");
      return;
    end
    for (int t = 0; t < 2; t++) begin
      checkpoint[t] = branches[found[t]].checkpoint;
      target[t]     = branches[found[t]].actual;
    end
    held = model.credits_held;

    // CONTROL written 0, mispredicts around B
    @(posedge pclk);
    write_ns = $realtime + 2.0 * pclk_period_ns;
    #0.5;
    clear = cycle_at(write_ns) + 2;
    what  = $sformatf("in clk from cycle %0d (B), mispredicts of thread 0 in %s and thread 1 in %s",
                      clear, offset_name(first), offset_name(second));
    model.enable_begin_change();
    fork
      apb_write(REG_CONTROL, 32'h0);
      begin
        @(posedge pclk);
        @(posedge pclk);
        written = cycle;
      end
      begin
        while (cycle < clear + first)
          next_cycle();
        update_inject.push_back('{1'b0, checkpoint[0], 1'b1, 1'b1, 48'h0, target[0]});
        next_cycle();
        if (last_update_cycle != clear + first)
          fail($sformatf("bench: thread 0 mispredict in cycle %0d, not %s", last_update_cycle, offset_name(first)));
        while (cycle < clear + second)
          next_cycle();
        update_inject.push_back('{1'b1, checkpoint[1], 1'b1, 1'b1, 48'h0, target[1]});
        next_cycle();
        if (last_update_cycle != clear + second)
          fail($sformatf("bench: thread 1 mispredict in cycle %0d, not %s", last_update_cycle, offset_name(second)));
      end
    join
    if (written != clear - 2)
      fail($sformatf("bench: CONTROL written in clk cycle %0d, expected %0d", written, clear - 2));
    wait_cycles(6);
    model.enable_end_change(1'b0);

    // both credits back, then ENABLE set again
    start = cycle;
    while (model.credits_held < held && cycle - start < 80)
      next_cycle();
    if (model.credits_held < held)
      fail($sformatf("ENABLE cleared %s: %0d of %0d credits held after %0d cycles",
                     what, model.credits_held, CREDITS, cycle - clear));
    model.enable_begin_change();
    apb_write(REG_CONTROL, 32'h1);
    wait_cycles(6);
    model.enable_end_change(1'b1);
  endtask

  // ----------------------------------------------------------------------
  // resets: rst_n after traffic, each reset alone in mid-traffic
  // ----------------------------------------------------------------------

  // rst_n after traffic must leave counters, STATUS and rings empty (L3).
  // rst_n alone in mid-traffic, with inputs driven through it, must keep
  // CONTROL, and presetn alone must cut an APB access, accept nothing,
  // return CONTROL to 1 and leave predictions running. The first access
  // after each reset is checked, and the data of the first read after
  // presetn shows whether a stale acknowledge was taken.

  task automatic assert_rst_n(int cycles);
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(period_ns * 0.1);
    rst_n = 1'b1;
  endtask

  // The reset then lands on a read of one of the rows, which the bank
  // grants in the cycle before the reset's first clk edge.
  task automatic wait_btb_accept(bit port, bit [7:0] rows[$]);
    int start;
    start = cycle;
    do begin
      @(posedge clk);
      #(period_ns * 0.85);
    end while (!(btb_req_valid[port] && btb_req_ready[port] && btb_req_index[port][7:0] inside {rows}) &&
               cycle - start < 200);
  endtask

  task automatic test_resets();
    bit [7:0]  sets[$] = '{8'h99, 8'h66};
    bit [31:0] value;

    // rst_n with the block idle after traffic
    reset_block();
    default_knobs();
    make_loop(0, 5, sets);
    make_loop(1, 5, sets);
    save_programs();
    btb_on = '{1'b1, 1'b1};
    warm_loops(4000);
    update_inject.push_back('{1'b1, 5'd30, 1'b0, 1'b0, 48'h0, 48'h0});
    drain(2000);
    check_counters();
    wait_cycles(200);
    assert_rst_n(10);
    wait_for_credits(400);
    check_counters();

    // first requests after reset take checkpoint 0 and miss in swept tables
    restore_programs();
    fetch_stop = '{1, 1};
    fetch_on   = 1'b1;
    wait_cycles(20);
    if (model.hits != 0)
      fail("hit in tables swept by rst_n");
    drain(500);

    // rst_n alone in mid-traffic, with CONTROL at 0 kept through it
    default_knobs();
    restore_programs();
    btb_on            = '{1'b1, 1'b1};
    rsp_ready_percent = 80;
    fetch_mode        = 1;
    fetch_on          = 1'b1;
    update_delay_max  = 4;
    wait_cycles(600);
    write_enable(1'b0);
    wait_cycles(100);
    btb_banks[0] = 8'h04;
    btb_rows     = sets;
    wait_btb_accept(0, sets);
    drive_in_reset = 1'b1;
    assert_rst_n(20);
    apb_access(1'b0, REG_STATUS, '0, 4'b0000, 3'b001);
    if (!apb_error && apb_data[1])
      fail("STATUS.UPDATE_ERROR set right after rst_n");
    wait_for_credits(400);
    drive_in_reset = 1'b0;
    apb_read(REG_CONTROL, value);
    if (value[0] !== 1'b0)
      fail("rst_n changed CONTROL");
    model.enable_end_change(1'b0);
    wait_cycles(300);
    if (model.hits != 0)
      fail("hits while the enable is clear after rst_n");
    write_enable(1'b1);
    wait_cycles(1500);
    if (model.hits == 0)
      fail("no hits after rst_n and the enable set again");

    // presetn alone in mid-traffic, during a clk register access
    write_enable(1'b0);
    wait_cycles(300);
    update_on = 1'b0;
    wait_cycles(60);
    while (model.pending.size() > 0)
      @(posedge clk);
    presetn_during_access();
    update_on = 1'b1;
    wait_cycles(1500);
    drain(3000);
    check_counters();
  endtask

  // presetn cuts a read of a clk register, then a write is tried while
  // presetn is low, and a read follows in the first cycle after it
  task automatic presetn_during_access();
    bit [31:0] value;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_PREDICTIONS;
    apb_pprot   = 3'b001;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    model.enable_begin_change();
    #2;
    presetn = 1'b0;
    @(posedge pclk);
    #1;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_CONTROL;
    apb_pwdata  = 32'h0;
    apb_pstrb   = 4'b1111;
    repeat (3) begin
      @(posedge pclk);
      #(pclk_period_ns - 2.0);
      if (apb_pready !== 1'b0)
        fail("apb_pready high while presetn is asserted");
    end
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    presetn     = 1'b1;
    apb_access(1'b0, REG_STATUS, '0, 4'b0000, 3'b001);
    if (apb_error)
      fail("read of STATUS in the first cycle after presetn ended with pslverr");
    else if (apb_data !== {30'b0, model.update_error, 1'b0})
      fail($sformatf("read of STATUS after presetn returned %h, a stale acknowledge", apb_data));
    wait_cycles(6);
    model.enable_end_change(1'b1);
    apb_read(REG_CONTROL, value);
    if (value !== 32'h1)
      fail($sformatf("CONTROL reads %h after presetn, expected its reset value 1", value));
  endtask

  // ----------------------------------------------------------------------
  // bank conflicts: both ports and the predictions on one bank
  // ----------------------------------------------------------------------

  // Predictions hit bank 3 every cycle while both ports read bank 3, in and
  // out of step, then shared rows, then port against port. Every read must
  // answer within nine cycles (L5), any wait must have a conflict behind
  // it, and the order between the ports is checked on every answer.

  task automatic test_conflicts();
    bit [7:0] sets[$] = '{8'h10, 8'h20, 8'h30, 8'h40};
    bit [7:0] rows[$];

    reset_block();
    default_knobs();

    // three fillers per set put the loop targets in bank 3
    fill_sets(1, sets, 3);
    default_knobs();
    make_loop(0, 4, sets);
    make_loop(1, 4, sets);
    program_target[1] = program_target[0];
    warm_loops(6000);

    // both ports on bank 3 with other rows, predictions every cycle
    for (int r = 0; r < 8; r++)
      rows.push_back(8'h50 + 8'(r));
    btb_rows     = rows;
    btb_banks    = '{8'h08, 8'h08};
    btb_on       = '{1'b1, 1'b1};
    btb_max_latency = 0;
    wait_cycles(2000);

    // ports out of step, so one port waits while the other starts
    btb_percent = '{50, 100};
    wait_cycles(2000);
    btb_percent = '{100, 60};
    wait_cycles(2000);
    btb_percent = '{100, 100};
    $display("note: longest BTB read with both ports and predictions on bank 3: %0d cycles", btb_max_latency);
    if (btb_max_latency <= BTB_LATENCY)
      fail("no BTB read waited for a prediction on its bank");

    // shared rows: ports on the prediction rows
    btb_rows = sets;
    wait_cycles(800);

    // port against port, without predictions
    fetch_on = 1'b0;
    btb_rows = rows;
    wait_cycles(800);
    btb_banks   = '{8'h08, 8'h08};
    btb_percent = '{70, 70};
    btb_rows.delete();
    fetch_on = 1'b1;
    wait_cycles(2000);
    drain(2000);
    check_counters();

    // Ports on neighbouring banks never conflict, so each takes a read
    // every cycle.
    btb_percent = '{100, 100};
    for (int pair = 0; pair < 8; pair++) begin
      btb_banks[pair % 2]     = 8'(1 << (2 * (pair / 2)));
      btb_banks[1 - pair % 2] = 8'(2 << (2 * (pair / 2)));
      btb_on                  = '{1'b1, 1'b1};
      wait_cycles(8);
      start_window();
      wait_cycles(200);
      window_on = 1'b0;
      if (window_btb_reads != 2 * window_cycles)
        fail($sformatf("%0d BTB reads in %0d cycles with btb0 on banks %b and btb1 on banks %b",
                       window_btb_reads, window_cycles, btb_banks[0], btb_banks[1]));
      drain(200);
    end
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // arbitration: the port that has waited longer goes first
  // ----------------------------------------------------------------------

  // Predictions hit bank 3 every cycle. One port reads another row of bank
  // 3 in cycle A and loses twice, and the other port's read of a third row
  // is accepted in A to A+6, so up to A+5 both wait when the first port's
  // bubble frees the bank. The read accepted first must be answered first,
  // btb0 on a tie. The worst case of specification 2.6 with read slots
  // around the acceptance follows.

  task automatic test_arbitration();
    bit [7:0] sets[$] = '{8'h10, 8'h20, 8'h30, 8'h40};
    int       seen[2][7];

    reset_block();
    default_knobs();
    fill_sets(1, sets, 3);
    default_knobs();
    make_loop(0, 4, sets);
    make_loop(1, 4, sets);
    program_target[1] = program_target[0];
    warm_loops(6000);

    // every offset, with each port first
    foreach (seen[first, offset])
      seen[first][offset] = 0;
    for (int first = 1; first >= 0; first--)
      for (int offset = 0; offset <= 6; offset++)
        race_pair(first, offset, seen);
    for (int first = 1; first >= 0; first--)
      for (int offset = 1; offset <= 6; offset++)
        if (seen[first][offset] == 0)
          fail($sformatf("bench: no btb%0d read accepted %0d cycles after a btb%0d read", !first, offset, first));
    if (seen[0][0] + seen[1][0] == 0)
      fail("bench: no pair of reads accepted in one cycle");

    slot_worst_case();
    drain(2000);
    check_counters();
  endtask

  // wake after the cycle count has moved and before the inputs change
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic race_pair(bit first, int offset, ref int seen[2][7]);
    btb_answer_t answer[2];
    bit [10:0]   index[2];
    int          start;
    int          apart;
    bit          earlier;

    start = cycle;
    while (btb_queue[0].size() + btb_queue[1].size() > 0 && cycle - start < 100)
      next_cycle();
    if (cycle - start >= 100) begin
      fail("BTB reads still unanswered after 100 cycles");
      return;
    end
    wait_cycles(3);
    next_cycle();
    index[first]  = {3'd3, 8'h50 + 8'(offset)};
    index[!first] = {3'd3, 8'h60 + 8'(offset)};
    btb_answers.delete();
    log_btb = 1'b1;
    if (offset == 0) begin
      btb_script[0].push_back('{cycle + 1, index[0]});
      btb_script[1].push_back('{cycle + 1, index[1]});
    end else begin
      btb_script[first].push_back('{cycle + 1, index[first]});
      start = cycle;
      while (btb_script[first].size() > 0 && cycle - start < 50)
        next_cycle();
      btb_script[!first].push_back('{btb_script_accepted[first] + offset, index[!first]});
    end
    start = cycle;
    while (btb_answers.size() < 2 && cycle - start < 60)
      next_cycle();
    log_btb = 1'b0;
    if (btb_answers.size() < 2) begin
      fail($sformatf("bench: directed pair with btb%0d first and offset %0d not answered", first, offset));
      btb_script[0].delete();
      btb_script[1].delete();
      return;
    end

    foreach (btb_answers[i])
      answer[btb_answers[i].port] = btb_answers[i];
    apart = answer[!first].accepted - answer[first].accepted;
    if (apart >= 0 && apart <= 6)
      seen[first][apart]++;
    $display("note: btb%0d accepted in A, btb%0d in A+%0d: answered after %0d and %0d cycles", first, !first,
             apart, answer[first].answered - answer[first].accepted, answer[!first].answered - answer[!first].accepted);
    if (answer[first].grant < answer[first].start + 2)
      fail($sformatf("bench: btb%0d read of %h lost fewer than two cycles to predictions", first, index[first]));

    // of two reads that both waited, the earlier is answered no later
    if (answer[0].grant > answer[0].start && answer[1].grant > answer[1].start) begin
      earlier = answer[1].accepted < answer[0].accepted;
      if (answer[earlier].answered > answer[!earlier].answered)
        fail($sformatf("btb%0d read accepted in cycle %0d answered in cycle %0d, after btb%0d read accepted in cycle %0d and answered in cycle %0d",
                       earlier, answer[earlier].accepted, answer[earlier].answered,
                       !earlier, answer[!earlier].accepted, answer[!earlier].answered));
    end
  endtask

  // Four queue entries enter the engine in consecutive cycles, so their
  // read slots take F0 in four cycles in a row, and both ports are
  // accepted on bank 3 around the first of them. Reads accepted in the
  // cycle after the first read slot are the second table of specification
  // 2.6, which gives btb1 13 cycles.
  task automatic slot_worst_case();
    bit [7:0] sets[$] = '{8'h81, 8'h92, 8'hA3, 8'hB4};
    int       lead;
    int       worst;
    int       sent;
    int       accepted_at;
    int       latency[2];
    int       offset[2];
    string    stalls;

    // thread 1 on a line of branches that all miss and all train
    fetch_stop[1] = position[1];
    for (int wait_count = 0; wait_count < 1000 && !thread_settled(1); wait_count++)
      next_cycle();
    make_line(1, 64, sets);
    fetch_stop[1]  = 0;
    update_hold[1] = 1'b1;
    lead           = 0;
    worst          = 0;

    for (int attempt = 0; attempt <= 6; attempt++) begin
      take_branches(1, (attempt == 0) ? 1 : 4);

      // updates on the port from this cycle on, one a cycle
      next_cycle();
      stall_cycles.delete();
      update_cycles.delete();
      log_stalls = 1'b1;
      sent       = cycle;
      foreach (branches[i])
        if (branches[i].thread == 1'b1)
          update_inject.push_back('{1'b1, branches[i].checkpoint, 1'b1, 1'b0, 48'h0, branches[i].actual});

      // the first pass finds the cycles from an update to its read slot
      if (attempt == 0) begin
        wait_cycles(20);
        log_stalls = 1'b0;
        if (update_cycles.size() != 1 || update_cycles[0] != sent || stall_cycles.size() == 0) begin
          fail("bench: no read slot seen after a queued update");
          break;
        end
        lead = stall_cycles[0] - sent;
        $display("note: a queued update on the port in cycle U takes a read slot at F0 in U+%0d", lead);
        continue;
      end

      // both ports on bank 3, accepted one cycle before to four after the first read slot
      accepted_at = sent + lead + attempt - 2;
      btb_answers.delete();
      log_btb = 1'b1;
      btb_script[0].push_back('{accepted_at, {3'd3, 8'h70}});
      btb_script[1].push_back('{accepted_at, {3'd3, 8'h71}});
      for (int wait_count = 0; wait_count < 100 && btb_answers.size() < 2; wait_count++)
        next_cycle();
      log_btb    = 1'b0;
      log_stalls = 1'b0;
      if (btb_answers.size() < 2) begin
        fail("bench: reads beside the read slots not answered in 100 cycles");
        break;
      end
      if (update_cycles.size() != 4 || update_cycles[0] != sent || update_cycles[3] != sent + 3)
        fail("bench: the four updates were not on the port in consecutive cycles");
      stalls = "";
      foreach (stall_cycles[i])
        stalls = {stalls, $sformatf(" %0d", stall_cycles[i] - sent - lead)};
      foreach (btb_answers[i]) begin
        latency[btb_answers[i].port] = btb_answers[i].answered - btb_answers[i].accepted;
        offset[btb_answers[i].port]  = btb_answers[i].accepted - sent - lead;
      end
      $display("note: btb0 and btb1 accepted %0d and %0d cycles after the first read slot at F0, answered after %0d and %0d cycles; both fetch ready bits low at offsets%s",
               offset[0], offset[1], latency[0], latency[1], stalls);
      for (int p = 0; p < 2; p++)
        if (latency[p] > worst)
          worst = latency[p];
    end
    update_hold[1] = 1'b0;
    $display("note: longest BTB read with read slots around its acceptance: %0d cycles", worst);
  endtask

  // a number of further branches of a thread, answered and not yet updated
  task automatic take_branches(bit thread, int count);
    int start;
    fetch_stop[thread] += count;
    start = cycle;
    while ((thread_in_flight(thread) > 0 || position[thread] < fetch_stop[thread]) && cycle - start < 200)
      next_cycle();
    if (cycle - start >= 200)
      fail($sformatf("bench: thread %0d did not take %0d branches", thread, count));
  endtask

  // ----------------------------------------------------------------------
  // slots: waiting BTB reads meet table slots
  // ----------------------------------------------------------------------

  // Predictions hit bank 5 every cycle while both ports read other rows of
  // bank 5, so their reads wait, and training installs new targets into
  // bank 5, raises the hysteresis of bank-5 entries and fails allocations
  // in full sets. A slot always wins the banks, so no training write may be
  // lost: afterwards every entry of the touched sets is read back and must
  // equal the model. The sets are also read back once filled, before any
  // prediction or BTB read uses them, and each read-back takes the row on
  // either side too, so that a write that lands in another row or bank is
  // reported at the entry it changed.

  task automatic test_slots();
    bit [7:0]   loop_sets[$]    = '{8'h51, 8'h52, 8'h53};
    bit [7:0]   install_sets[$] = '{8'h61, 8'h62, 8'h63, 8'h64, 8'h65, 8'h66};
    bit [7:0]   full_sets[$]    = '{8'h71, 8'h72, 8'h73};
    bit [7:0]   touched[$];
    bit [7:0]   rows[$];
    bit [47:0]  fillers[$];
    bit [47:0]  installs[$];
    bit [47:0]  stream[$];
    store_set_t content;
    int         allocations_before;
    int         fails_before;

    reset_block();
    default_knobs();

    // ways 0 to 4 taken in the loop and install sets, all eight at hysteresis 2 in the full sets
    fill_sets(1, loop_sets, 5);
    fill_sets(1, install_sets, 5);
    foreach (full_sets[s])
      for (int w = 0; w < STORE_WAYS; w++)
        fillers.push_back(target_in_set(full_sets[s], {random32(), 8'(random32())}));
    train_targets(1, fillers);
    train_targets(1, fillers);

    // filled sets and their neighbours before any read uses them
    touched = {loop_sets, install_sets, full_sets};
    rows_around(touched, rows);
    read_sets_exactly(rows);

    // thread 0 loops on way 5 of the loop sets
    default_knobs();
    make_loop(0, 6, loop_sets);
    fetch_mode = 2;
    warm_loops(6000);

    // installs, then raises of the same targets; two failures, then an install, in each full set
    foreach (install_sets[s])
      installs.push_back(target_in_set(install_sets[s], {random32(), 8'(random32())}));
    for (int round = 0; round < 3; round++) begin
      foreach (installs[i])
        stream.push_back(installs[i]);
      foreach (full_sets[s])
        stream.push_back(target_in_set(full_sets[s], {random32(), 8'(random32())}));
      stream.push_back(program_target[0][round]);
    end
    clear_program(1);
    program_loop[1] = 1'b0;
    foreach (stream[i]) begin
      program_pc[1].push_back(random_pc());
      program_target[1].push_back(stream[i]);
    end

    // training beside bank-5 predictions and reads that wait
    allocations_before = model.allocations;
    fails_before       = model.alloc_fails;
    btb_waits_training = 0;
    btb_reads_training = 0;
    btb_max_latency    = 0;
    report_correct     = 1'b1;
    fetch_mode         = 0;
    fetch_gap[1]       = 24;
    btb_banks          = '{8'h20, 8'h20};
    btb_rows           = {install_sets, full_sets, 8'h05, 8'hF0};
    btb_on             = '{1'b1, 1'b1};
    fetch_on           = 1'b1;
    for (int wait_count = 0; wait_count < 4000 && !line_finished(1); wait_count++)
      @(posedge clk);
    wait_cycles(100);
    drain(3000);
    $display("note: %0d of %0d BTB reads that met pending training waited more than 3 cycles; longest read %0d cycles",
             btb_waits_training, btb_reads_training, btb_max_latency);
    if (btb_waits_training == 0)
      fail("bench: no BTB read waited while training was pending");
    if (model.allocations - allocations_before != install_sets.size() + full_sets.size() ||
        model.alloc_fails - fails_before != 2 * full_sets.size())
      fail($sformatf("bench: %0d installs and %0d failed allocations in the model, expected %0d and %0d",
                     model.allocations - allocations_before, model.alloc_fails - fails_before,
                     install_sets.size() + full_sets.size(), 2 * full_sets.size()));
    foreach (install_sets[s]) begin
      content = model.tables.store_set(install_sets[s]);
      if (content[5].target != installs[s] || content[5].hysteresis != 2'd3)
        fail($sformatf("bench: way 5 of store set %h is not the raised install", install_sets[s]));
    end

    // The entries are read back ahead of the counters, since a misplaced
    // write also turns later allocations into failures and would otherwise
    // be reported only as a count.
    read_sets_exactly(rows);
    check_counters();
  endtask

  // the given store sets and the row on either side of each, once each
  task automatic rows_around(bit [7:0] sets[$], ref bit [7:0] rows[$]);
    bit       listed[STORE_SETS];
    bit [7:0] row;

    rows.delete();
    foreach (listed[r])
      listed[r] = 1'b0;
    foreach (sets[s])
      for (int offset = -1; offset <= 1; offset++) begin
        row = 8'(sets[s] + offset);
        if (!listed[row]) begin
          listed[row] = 1'b1;
          rows.push_back(row);
        end
      end
  endtask

  // a straight line of branches to the given targets, on one thread
  task automatic train_targets(bit thread, bit [47:0] targets[$]);
    clear_program(thread);
    program_loop[thread] = 1'b0;
    foreach (targets[i]) begin
      program_pc[thread].push_back(random_pc());
      program_target[thread].push_back(targets[i]);
    end
    fetch_stop[thread] = 1 << 30;
    fetch_mode         = thread ? 3 : 2;
    fetch_on           = 1'b1;
    for (int wait_count = 0; wait_count < 4000 && !line_finished(thread); wait_count++)
      @(posedge clk);
    drain(4000);
  endtask

  // every way of the given store sets through the BTB ports, compared with
  // the newest content of the model
  task automatic read_sets_exactly(bit [7:0] sets[$]);
    store_set_t content;
    int         expected;
    int         start;
    bit [7:0]   set;
    bit [2:0]   way;

    btb_answers.delete();
    log_btb       = 1'b1;
    btb_read_back = 1'b1;
    expected      = 0;
    foreach (sets[s])
      for (int w = 0; w < STORE_WAYS; w++) begin
        btb_script[w % 2].push_back('{0, {3'(w), sets[s]}});
        expected++;
      end
    start = cycle;
    while (btb_answers.size() < expected && cycle - start < 2000)
      @(posedge clk);
    log_btb       = 1'b0;
    btb_read_back = 1'b0;
    if (btb_answers.size() < expected)
      fail($sformatf("bench: %0d of %0d read-back reads answered", btb_answers.size(), expected));
    foreach (btb_answers[i]) begin
      set     = btb_answers[i].index[7:0];
      way     = btb_answers[i].index[10:8];
      content = model.tables.store_set(set);
      if (model.tables.store_unknown[set] || model.pending.size() > 0)
        fail($sformatf("bench: store set %h read back while its content is not known exactly", set));
      else if (btb_answers[i].target != content[way].target)
        fail($sformatf("store set %h way %0d reads %h after training, the model holds %h",
                       set, way, btb_answers[i].target, content[way].target));
    end
  endtask

  // ----------------------------------------------------------------------
  // APB: registers, access rules and errors
  // ----------------------------------------------------------------------

  // Every register, pprot and pstrb, unmapped addresses, wait states by
  // domain, SWEEP_BUSY, and clk registers while rst_n is asserted, both for
  // an access already waiting and for new ones.

  task automatic expect_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                               bit [2:0] protection, bit error, int waits_min, int waits_max, string what);
    apb_access(write, address, data, strobe, protection);
    if (apb_error !== error)
      fail($sformatf("%s: pslverr %b, expected %b", what, apb_error, error));
    if (apb_waits < waits_min || apb_waits > waits_max)
      fail($sformatf("%s: %0d wait states, expected %0d to %0d", what, apb_waits, waits_min, waits_max));
  endtask

  // Reads of clk registers with clk at 3.204 ns, where the fourth clk edge
  // of a handshake falls after the next pclk edge in most phases. The
  // period changes late in a cycle, after the clock has fallen, so every
  // cycle has one period.
  task automatic clk_register_reads_slow();
    real normal_ns;
    int  timed_before;

    normal_ns    = period_ns;
    timed_before = apb_timed;
    @(posedge clk);
    #(period_ns * 0.9);
    period_ns = 3.204;
    for (bit [11:0] address = REG_STATUS; address <= REG_DROPPED; address += 4)
      check_register(address, address == REG_STATUS ? {30'b0, model.update_error, 1'b0} : 32'h0,
                     $sformatf("register %h with clk at 3.204 ns", address));
    @(posedge clk);
    #(period_ns * 0.9);
    period_ns = normal_ns;
    wait_cycles(4);
    if (apb_timed - timed_before != 7)
      fail($sformatf("%0d of 7 reads with the slow clk timed", apb_timed - timed_before));
  endtask

  task automatic test_apb();
    bit [31:0] value;
    bit        busy_seen;
    bit [11:0] unmapped[$] = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};

    reset_block();
    default_knobs();

    // pclk registers without wait states
    expect_access(1'b0, REG_CONTROL, '0, 4'b0000, 3'b001, 1'b0, 0, 0, "read CONTROL");
    if (apb_data !== 32'h1)
      fail($sformatf("CONTROL reads %h after reset", apb_data));
    expect_access(1'b0, REG_CONTROL | 12'h003, '0, 4'b0000, 3'b000, 1'b0, 0, 0, "read CONTROL, bits 1:0 set, pprot 0");
    if (apb_data !== 32'h1)
      fail("CONTROL read with address bits 1:0 set");
    expect_access(1'b1, REG_CONTROL, 32'h0, 4'b1111, 3'b000, 1'b1, 0, 40, "write CONTROL without pprot[0]");
    check_register(REG_CONTROL, 32'h1, "CONTROL after an unprivileged write");
    expect_access(1'b1, REG_CONTROL, 32'h0, 4'b1110, 3'b001, 1'b0, 0, 0, "write CONTROL with byte 0 off");
    check_register(REG_CONTROL, 32'h1, "CONTROL after a write with byte 0 off");
    model.enable_begin_change();
    expect_access(1'b1, REG_CONTROL, 32'h0, 4'b0001, 3'b011, 1'b0, 0, 0, "write CONTROL");
    check_register(REG_CONTROL, 32'h0, "CONTROL after writing 0");
    expect_access(1'b1, REG_CONTROL, 32'h1, 4'b1111, 3'b111, 1'b0, 0, 0, "write CONTROL");
    wait_cycles(6);
    model.enable_end_change(1'b1);
    check_register(REG_CONTROL, 32'h1, "CONTROL after writing 1");

    // BARRIER reads zero and ignores writes
    expect_access(1'b0, REG_BARRIER, '0, 4'b0000, 3'b001, 1'b0, 0, 0, "read BARRIER");
    if (apb_data !== 32'h0)
      fail("BARRIER does not read zero");
    expect_access(1'b1, REG_BARRIER, 32'hFFFF_FFFF, 4'b1111, 3'b001, 1'b0, 0, 0, "write BARRIER");
    check_register(REG_BARRIER, 32'h0, "BARRIER after a write");

    // clk registers wait for the handshake
    expect_access(1'b0, REG_STATUS, '0, 4'b0000, 3'b001, 1'b0, 1, 20, "read STATUS");
    if (apb_data !== 32'h0)
      fail($sformatf("STATUS reads %h after reset", apb_data));
    expect_access(1'b0, REG_COMMAND, '0, 4'b0000, 3'b001, 1'b0, 0, 20, "read COMMAND");
    if (apb_data !== 32'h0)
      fail("COMMAND does not read zero");
    for (bit [11:0] address = REG_PREDICTIONS; address <= REG_DROPPED; address += 4) begin
      expect_access(1'b0, address, '0, 4'b0000, 3'b001, 1'b0, 1, 20, $sformatf("read counter %h", address));
      if (apb_data !== 32'h0)
        fail($sformatf("counter %h reads %h after reset", address, apb_data));
      apb_access(1'b1, address, 32'h1234_5678, 4'b1111, 3'b001);
      check_register(address, 32'h0, $sformatf("counter %h after a write", address));
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_access(1'b0, unmapped[i], '0, 4'b0000, 3'b001, 1'b1, 0, 20, $sformatf("read %h", unmapped[i]));
      if (apb_data !== 32'h0)
        fail($sformatf("unmapped %h reads %h", unmapped[i], apb_data));
      expect_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'b1111, 3'b001, 1'b1, 0, 20, $sformatf("write %h", unmapped[i]));
    end

    // INVALIDATE needs pprot[0] and byte 0
    expect_access(1'b1, REG_COMMAND, 32'h1, 4'b1111, 3'b000, 1'b1, 0, 20, "INVALIDATE without pprot[0]");
    expect_access(1'b1, REG_COMMAND, 32'h1, 4'b1110, 3'b001, 1'b0, 0, 20, "INVALIDATE with byte 0 off");
    wait_cycles(400);

    // SWEEP_BUSY during an INVALIDATE sweep
    last_invalidate_cycle = cycle;
    model.invalidate_written();
    expect_access(1'b1, REG_COMMAND, 32'h1, 4'b0001, 3'b001, 1'b0, 1, 20, "INVALIDATE");
    model.invalidate_acknowledged();
    busy_seen = 1'b0;
    repeat (8) begin
      apb_read(REG_STATUS, value);
      busy_seen |= value[0];
    end
    if (!busy_seen)
      fail("STATUS.SWEEP_BUSY never read 1 during the sweep");
    wait_cycles(300);
    check_register(REG_STATUS, 32'h0, "STATUS after the sweep");

    // rst_n: an access waiting when it asserts, then accesses during it
    fork
      begin
        @(posedge pclk);
        #3;
        rst_n = 1'b0;
      end
      expect_access(1'b0, REG_PREDICTIONS, '0, 4'b0000, 3'b001, 1'b1, 1, 8, "read waiting when rst_n asserts");
    join
    repeat (4) @(posedge pclk);
    expect_access(1'b0, REG_STATUS, '0, 4'b0000, 3'b001, 1'b1, 0, 0, "read STATUS during rst_n");
    expect_access(1'b1, REG_COMMAND, 32'h1, 4'b1111, 3'b001, 1'b1, 0, 0, "INVALIDATE during rst_n");
    expect_access(1'b0, REG_CONTROL, '0, 4'b0000, 3'b001, 1'b0, 0, 0, "read CONTROL during rst_n");
    if (apb_data !== 32'h1)
      fail("CONTROL changed by rst_n");
    @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    wait_for_credits(400);
    check_counters();
    clk_register_reads_slow();

    // traffic with APB reads alongside
    make_loop(0, 5, '{8'h31, 8'h32});
    make_loop(1, 5, '{8'h33, 8'h34});
    btb_on   = '{1'b1, 1'b1};
    fetch_on = 1'b1;
    repeat (6) begin
      apb_read(REG_PREDICTIONS, value);
      if (value > model.predictions)
        fail("PREDICTIONS ahead of the accepted requests");
    end
    drain(2000);
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // sweep: INVALIDATE with training in flight
  // ----------------------------------------------------------------------

  // INVALIDATE is written while the loops still train. Rows trained by
  // entries already in flight may hold either content and are not checked
  // afterwards; every other row must read as swept, and entries queued
  // after the command must train after the sweep.

  task automatic test_sweep();
    bit [7:0]  sets[$] = '{8'hE1, 8'hE2, 8'hE3};
    bit [31:0] value;
    bit        busy_seen;

    reset_block();
    default_knobs();
    make_loop(0, 9, sets);
    make_loop(1, 9, sets);
    btb_rows = sets;
    btb_on   = '{1'b1, 1'b1};
    fetch_on = 1'b1;
    wait_cycles(300);

    // INVALIDATE while the loops still train
    if (model.pending.size() == 0)
      fail("bench: no training in flight at the INVALIDATE");
    last_invalidate_cycle = cycle;
    model.invalidate_written();
    apb_write(REG_COMMAND, 32'h1);
    model.invalidate_acknowledged();
    busy_seen = 1'b0;
    repeat (6) begin
      apb_read(REG_STATUS, value);
      busy_seen |= value[0];
    end
    if (!busy_seen)
      fail("STATUS.SWEEP_BUSY never read 1 during the sweep");
    if (model.invalidate_pending)
      wait_cycles(300);
    if (model.invalidate_pending)
      fail("no sweep seen after INVALIDATE");
    wait_cycles(2000);
    drain(3000);
    check_counters();

    // a write with byte 0 off starts no sweep
    fetch_on = 1'b1;
    apb_access(1'b1, REG_COMMAND, 32'h1, 4'b1110, 3'b001);
    wait_cycles(600);
    drain(2000);
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // random mixed traffic
  // ----------------------------------------------------------------------

  // Both threads on random paths, random backpressure, random-order updates
  // with some flipped to mispredicts and some illegal, and BTB reads on all
  // banks, all against the model. ENABLE, INVALIDATE and resets are left
  // to their own runs.

  task automatic test_random();
    bit [7:0]  sets[$];
    bit [31:0] value;

    reset_block();
    default_knobs();
    for (int s = 0; s < 6; s++)
      sets.push_back(8'(random32()));
    make_mixed_path(0, 100000, 12, 6, sets);
    make_mixed_path(1, 100000, 10, 5, sets);
    fetch_mode        = 1;
    fetch_percent     = 85;
    rsp_ready_percent = 75;
    update_delay_max  = 10;
    update_order      = 1;
    update_percent    = 90;
    flip_percent      = 2;
    btb_rows          = sets;
    btb_percent       = '{60, 60};
    btb_on            = '{1'b1, 1'b1};
    fetch_on          = 1'b1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(700);
      random_update();
      apb_read(REG_CONTROL, value);
    end
    drain(3000);
    check_counters();
  endtask

  // A random update, sent in the cycle it is drawn, that names no checkpoint
  // of a request still in flight, since the bench learns the record of a
  // prediction from its response. The early_update run covers those.
  task automatic random_update();
    update_t   update;
    bit [31:0] value;
    int        start;

    start = cycle;
    next_cycle();
    while ((model.credits_held == 0 || update_inject.size() > 0) && cycle - start < 200)
      next_cycle();
    update.from_branch = 1'b0;
    update.thread      = random_bit();
    update.mispredict  = random_bit();
    update.pc          = random_pc();
    update.target      = random_pc();
    do begin
      value             = random32();
      update.checkpoint = value[4:0];
    end while (checkpoint_in_flight(update.thread, update.checkpoint));
    update_inject.push_back(update);
  endtask

  function automatic bit checkpoint_in_flight(bit thread, bit [4:0] checkpoint);
    foreach (fetch_queue[i])
      if (fetch_queue[i].thread == thread && ring_entry(fetch_queue[i].serial) == checkpoint)
        return 1'b1;
    return 1'b0;
  endfunction

  // ======================================================================
  // Main
  // ======================================================================

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "idle":        test_idle();
      "redirect":    test_redirect();
      "ring":        test_ring();
      "training":    test_training();
      "updates":     test_updates();
      "early_update": test_early_update();
      "enable":      test_enable();
      "resets":      test_resets();
      "conflicts":   test_conflicts();
      "arbitration": test_arbitration();
      "slots":       test_slots();
      "apb":         test_apb();
      "sweep":       test_sweep();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    pclk_period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    end

    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    model           = new();

    // A bad copy of the RTL with a smaller ring is run with the ring size
    // given, so that it fails on its histories and not on its ids.
    begin
      int entries;
      if ($value$plusargs("ring_entries=%d", entries)) begin
        if (entries < LIVE_LIMIT || entries > RING_ENTRIES)
          fail($sformatf("ring of %0d entries outside %0d to %0d", entries, LIVE_LIMIT, RING_ENTRIES));
        else
          model.set_ring_entries(entries);
        $display("note: bench follows a ring of %0d entries", entries);
      end
    end

    rst_n           = 1'b0;
    presetn         = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    fetch_req_valid = 1'b0;
    fetch_req_thread = 1'b0;
    fetch_req_pc    = '0;
    fetch_rsp_ready = 1'b0;
    btb_req_valid   = '0;
    btb_req_index   = '0;
    upd_valid       = 1'b0;
    upd_thread      = 1'b0;
    upd_ckpt        = '0;
    upd_mispredict  = 1'b0;
    upd_pc          = '0;
    upd_target      = '0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    apb_pstrb       = '0;
    apb_pprot       = '0;
    init_bench_state();
    clear_traffic();
    default_knobs();
    started = 1'b1;

    // tests joined by + run one after another, each from its own reset
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name.getc(i) == "+") begin
          run_test(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end

    wait_cycles(10);
    if (order_checks > 0)
      $display("note: %0d BTB reads granted while the other port waited on their bank, order checked", order_checks);
    $display("note: BTB ready predicted in %0d port cycles, %0d of them either way; %0d not judged",
             ready_judged, ready_either, ready_skipped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 200;
    wait (started);
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

endmodule
