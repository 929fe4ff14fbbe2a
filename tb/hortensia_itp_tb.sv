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
  int            fetch_order_of[2][CHECKPOINTS];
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
  bit            drive_in_reset;
  bit            drive_update_valid;
  update_t       drive_update;
  bit            drive_injected;
  int            drive_update_position;
  int            repairs_seen;
  int            updates_applied;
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
  int            btb_low_cycles_to_explain[2][$];
  int            btb_ready_unexplained[2];
  int            last_btb_delay;
  int            btb_max_latency;
  btb_order_t    btb_script[2][$];
  int            btb_script_accepted[2];
  btb_answer_t   btb_answers[$];
  bit            log_btb;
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
      drive_update.checkpoint = 5'(random32() % CHECKPOINTS);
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
      check_in_reset();
      return;
    end
    if (rst_seen) begin
      rst_seen      = 1'b0;
      release_cycle = cycle;
      sweep_done    = 1'b0;
    end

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
    request.serial     = model.accept(thread);
    request.epoch        = model.threads[thread].epoch;
    request.pc           = fetch_req_pc;
    request.accepted     = cycle;
    request.lo           = entries_done_by(8);
    request.hi           = model.entries - 1;
    request.killed       = 1'b0;
    request.discard      = !(drive_fetch_valid && drive_fetch_thread == thread);
    request.enable_known = !model.enable_changing;
    request.enable_value = model.enable;
    request.position     = drive_fetch_position;
    request.actual       = program_target_at(thread, drive_fetch_position);
    fetch_queue.push_back(request);
    fetch_order_of[thread][request.serial % CHECKPOINTS] = request.order;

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
    slot    = request.serial % CHECKPOINTS;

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
        fail($sformatf("thread %0d pc %h accepted in cycle %0d: response %0d/%h, allowed (hit/target)%s",
                       request.thread, request.pc, request.accepted, fetch_rsp_hit, fetch_rsp_target, allowed));
    end
    f3_filled[(request.accepted + 3) & 63] = 1'b1;

    model.respond(request.thread, request.serial, request.epoch, request.killed, fetch_rsp_hit,
                  fetch_rsp_target, lagged_history, may_skip, may_queue);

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
    kind   = model.update(thread, drive_update.checkpoint, drive_update.mispredict,
                          drive_update.pc, drive_update.target, cycle, repaired);
    updates_applied++;
    last_update_kind = kind;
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
        if (fetch_queue[i].accepted >= cycle - 3)
          fetch_queue[i].killed = 1'b1;
      end

    // everything younger is off the path, and fetch restarts behind it
    order = fetch_order_of[thread][repaired % CHECKPOINTS];
    foreach (fetch_queue[i])
      if (fetch_queue[i].thread == thread && fetch_queue[i].order > order)
        fetch_queue[i].discard = 1'b1;
    for (int i = branches.size() - 1; i >= 0; i--)
      if (branches[i].thread == thread && branches[i].order > order)
        branches.delete(i);
    for (int i = update_inject.size() - 1; i >= 0; i--)
      if (update_inject[i].thread == thread && update_inject[i].from_branch &&
          fetch_order_of[thread][update_inject[i].checkpoint % CHECKPOINTS] > order)
        update_inject.delete(i);
    if (drive_update_position >= 0)
      position[thread] = drive_update_position + 1;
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

    for (int p = 0; p < 2; p++) begin
      if (btb_rsp_valid[p]) begin
        if (btb_queue[p].size() == 0) begin
          fail($sformatf("btb%0d_rsp_valid with no read outstanding", p));
        end else begin
          read    = btb_queue[p].pop_front();
          latency = cycle - read.accepted;
          model.tables.read_store(read.index, read.lo, model.entries - 1, targets, unknown);
          matched = unknown;
          foreach (targets[i])
            if (targets[i] == btb_rsp_target[p])
              matched = 1'b1;
          if (!matched)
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
    end

    explain_btb_ready();
    quiet = quiet_tables();
    if (!quiet) begin
      btb_low_cycles_to_explain[0].delete();
      btb_low_cycles_to_explain[1].delete();
      return;
    end
    for (int p = 0; p < 2; p++)
      if (!btb_req_ready[p])
        btb_low_cycles_to_explain[p].push_back(cycle);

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

  // A port holds ready low while a read of its own waits for the bank.
  // The specification lists no case in which BTB ready must be high, so
  // other low cycles are only counted.
  task automatic explain_btb_ready();
    int  low;
    bit  explained;
    for (int p = 0; p < 2; p++)
      while (btb_low_cycles_to_explain[p].size() > 0 && btb_low_cycles_to_explain[p][0] < cycle - 12) begin
        low       = btb_low_cycles_to_explain[p].pop_front();
        explained = 1'b0;
        for (int i = 0; i < btb_history[p].size(); i++)
          if (btb_history[p][i].start <= low && btb_history[p][i].grant >= low &&
              btb_history[p][i].grant > btb_history[p][i].start)
            explained = 1'b1;
        if (!explained)
          btb_ready_unexplained[p]++;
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
    last_update_kind      = UPDATE_DROPPED;
    kill_offsets          = '{default: 0};
    btb_ready_unexplained = '{0, 0};
    last_btb_delay        = -100;
    btb_max_latency       = 0;
    btb_script_accepted   = '{0, 0};
    log_btb               = 1'b0;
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
      for (int c = 0; c < CHECKPOINTS; c++)
        fetch_order_of[t][c] = 0;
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
  // ring: a repair at the head with 18 checkpoints live
  // ----------------------------------------------------------------------

  // A thread is brought to 18 live checkpoints, the oldest (c) at a chosen
  // ring entry, while a 19th request waits on the port. The branch at c is
  // one the tables have never seen, so it misses, and its mispredict with a
  // new target restarts the path. Predictions c+1 to c+3 must then hit
  // their trained loop targets, since the first two hash the histories
  // kept in entries c-2 and c-1. A wrong-path history written into those
  // entries would hold the miss at c and give an untrained context.

  task automatic test_ring();
    bit [7:0] sets[$] = '{8'h1D, 8'h2E, 8'h3F, 8'h4A, 8'h5B, 8'h6C};

    reset_block();
    default_knobs();
    make_loop(0, 11, sets);
    make_loop(1, 13, sets);
    unroll_loop(0, 20000);
    unroll_loop(1, 20000);
    warm_loops(6000);

    // thread 0 alone, c inside the ring and at the wrap
    fetch_mode = 2;
    ring_pass('{1'b1, 1'b0}, '{7, 0});
    ring_pass('{1'b1, 1'b0}, '{1, 0});
    ring_pass('{1'b1, 1'b0}, '{18, 0});

    // thread 1 alone
    fetch_mode = 3;
    ring_pass('{1'b0, 1'b1}, '{0, 19});
    ring_pass('{1'b0, 1'b1}, '{0, 2});

    // the other thread fetching and resolving meanwhile
    fetch_mode = 0;
    ring_pass('{1'b1, 1'b0}, '{0, 0});
    ring_pass('{1'b0, 1'b1}, '{0, 17});

    // both threads at the limit, repaired in consecutive cycles
    ring_pass('{1'b1, 1'b1}, '{12, 5});

    drain(3000);
    check_counters();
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
      ahead = (entry - model.threads[thread].tail % CHECKPOINTS + CHECKPOINTS) % CHECKPOINTS;
      if (ahead == 0 || cycle - start >= 2000)
        break;
      fetch_stop[thread] = position[thread] + ahead;
      wait_cycles(2);
    end
    if (cycle - start >= 2000)
      fail($sformatf("bench: thread %0d not parked at checkpoint %0d", thread, entry));
  endtask

  task automatic ring_pass(bit active[2], int entries[2]);
    int        refused_before[2];
    int        head_position[2];
    int        repairs_expected;
    int        start;
    bit        full;
    bit        found;

    // park each thread with a new branch and target at c
    for (int t = 0; t < 2; t++)
      if (active[t]) begin
        park_thread(t, entries[t]);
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

    // a 19th request stays on the port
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
                 t, entries[t], (entries[t] + LIVE_LIMIT - 1) % CHECKPOINTS, refused[t] - refused_before[t]);
      end

    // mispredict at the head of each ring
    response_log.delete();
    log_responses    = 1'b1;
    repairs_expected = repairs_seen;
    for (int t = 0; t < 2; t++)
      if (active[t]) begin
        update_inject.push_back('{t, 5'(entries[t]), 1'b1, 1'b1, 48'h0, program_target[t][head_position[t]]});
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
          check_logged(t, head_position[t] + k, $sformatf("c+%0d after the repair at checkpoint %0d", k, entries[t]));
    log_responses = 1'b0;
    warm_loops(4000);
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
                       thread, s % CHECKPOINTS, both_low_cycles, (expected == UPDATE_QUEUED) ? 2 : 0,
                       (expected == UPDATE_QUEUED) ? "queued" : "skipped"));
      if (model.credits_held != CREDITS)
        fail($sformatf("credit of thread %0d checkpoint %0d not back 40 cycles after its update",
                       thread, s % CHECKPOINTS));
    end
    fetch_on = 1'b0;
    drain(1000);
  endtask

  // ----------------------------------------------------------------------
  // enable: cleared and set again with fetch running
  // ----------------------------------------------------------------------

  // While ENABLE is clear every prediction must miss, updates still repair
  // and their credits return; afterwards the trained loops hit again (L2).
  // Predictions accepted while the change crosses may see either value.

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
  // equal the model.

  task automatic test_slots();
    bit [7:0]   loop_sets[$]    = '{8'h51, 8'h52, 8'h53};
    bit [7:0]   install_sets[$] = '{8'h61, 8'h62, 8'h63, 8'h64, 8'h65, 8'h66};
    bit [7:0]   full_sets[$]    = '{8'h71, 8'h72, 8'h73};
    bit [7:0]   touched[$];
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
    check_counters();

    // every way of the touched sets, with nothing left to train
    touched = {loop_sets, install_sets, full_sets};
    read_sets_exactly(touched);
    check_counters();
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
    log_btb  = 1'b1;
    expected = 0;
    foreach (sets[s])
      for (int w = 0; w < STORE_WAYS; w++) begin
        btb_script[w % 2].push_back('{0, {3'(w), sets[s]}});
        expected++;
      end
    start = cycle;
    while (btb_answers.size() < expected && cycle - start < 2000)
      @(posedge clk);
    log_btb = 1'b0;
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
      update_inject.push_back('{random_bit(), 5'(random32()), 1'b0, random_bit(), random_pc(), random_pc()});
      apb_read(REG_CONTROL, value);
    end
    drain(3000);
    check_counters();
  endtask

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
    if (btb_ready_unexplained[0] + btb_ready_unexplained[1] > 0)
      $display("note: BTB ready low with no waiting read of its port in %0d and %0d quiet cycles",
               btb_ready_unexplained[0], btb_ready_unexplained[1]);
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
