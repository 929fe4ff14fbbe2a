// ======================================================================
// itp_model_pkg.sv   reference model of hortensia_itp
// ======================================================================

package itp_model_pkg;

  // ======================================================================
  // Sizes and timing
  // ======================================================================

  localparam int CHECKPOINTS   = 20;
  localparam int RING_ENTRIES  = CHECKPOINTS + 2;
  localparam int LIVE_LIMIT    = CHECKPOINTS;
  localparam int WRITE_LATENCY = 4;
  localparam int ITT_SETS      = 512;
  localparam int ITT_WAYS      = 4;
  localparam int STORE_SETS    = 256;
  localparam int STORE_WAYS    = 8;
  localparam int CREDITS       = 16;
  localparam int FIFO_DEPTH    = 8;
  localparam int FETCH_LATENCY = 5;
  localparam int BTB_LATENCY   = 3;
  localparam int BTB_BOUND     = 9;
  localparam int SYNC_CYCLES   = 2;
  localparam int SWEEP_CYCLES  = 256;

  // ======================================================================
  // Register map
  // ======================================================================

  localparam bit [11:0] REG_CONTROL     = 12'h000;
  localparam bit [11:0] REG_COMMAND     = 12'h004;
  localparam bit [11:0] REG_BARRIER     = 12'h008;
  localparam bit [11:0] REG_STATUS      = 12'h00C;
  localparam bit [11:0] REG_PREDICTIONS = 12'h010;
  localparam bit [11:0] REG_HITS        = 12'h014;
  localparam bit [11:0] REG_MISPREDICTS = 12'h018;
  localparam bit [11:0] REG_ALLOCATIONS = 12'h01C;
  localparam bit [11:0] REG_ALLOC_FAILS = 12'h020;
  localparam bit [11:0] REG_DROPPED     = 12'h024;

  // ======================================================================
  // Folds and hash
  // ======================================================================

  function automatic bit [8:0] fold9(bit [95:0] history);
    bit [98:0] wide;
    bit [8:0]  result;
    wide   = {3'b000, history};
    result = '0;
    for (int k = 0; k <= 10; k++)
      result ^= wide[9*k +: 9];
    return result;
  endfunction

  function automatic bit [17:0] fold18(bit [95:0] history);
    bit [107:0] wide;
    bit [17:0]  result;
    wide   = {12'h000, history};
    result = '0;
    for (int k = 0; k <= 5; k++)
      result ^= wide[18*k +: 18];
    return result;
  endfunction

  function automatic bit [17:0] swap18(bit [17:0] value);
    return {value[8:0], value[17:9]};
  endfunction

  function automatic bit [7:0] fold8(bit [47:0] target);
    return target[7:0] ^ target[15:8] ^ target[23:16] ^ target[31:24] ^ target[39:32] ^ target[47:40];
  endfunction

  function automatic bit [95:0] insert(bit [95:0] history, bit [7:0] fold);
    return {history[91:0], 4'b0000} ^ {88'b0, fold};
  endfunction

  function automatic bit [8:0] hash_set(bit [47:0] pc, bit [95:0] lagged);
    return pc[10:2] ^ pc[19:11] ^ fold9(lagged);
  endfunction

  function automatic bit [17:0] hash_tag(bit [47:0] pc, bit [95:0] lagged);
    return pc[37:20] ^ {8'b0, pc[47:38]} ^ swap18(fold18(lagged));
  endfunction

  // target whose fold is the given store set, for building test paths
  function automatic bit [47:0] target_in_set(bit [7:0] set, bit [39:0] upper);
    bit [47:0] target;
    target      = {upper, 8'h00};
    target[7:0] = set ^ fold8(target);
    return target;
  endfunction

  // ======================================================================
  // Table formats
  // ======================================================================

  typedef struct packed {
    bit        valid;
    bit [17:0] tag;
    bit [10:0] index;
    bit [1:0]  confidence;
  } itt_entry_t;

  typedef struct packed {
    bit        valid;
    bit [1:0]  hysteresis;
    bit [47:0] target;
    bit [12:0] zero;
  } store_entry_t;

  typedef itt_entry_t   [ITT_WAYS-1:0]   itt_row_t;
  typedef store_entry_t [STORE_WAYS-1:0] store_set_t;

  typedef struct {
    int       entry;
    itt_row_t row;
  } itt_version_t;

  typedef struct {
    int         entry;
    store_set_t content;
  } store_version_t;

  typedef struct {
    bit        hit;
    bit [47:0] target;
    bit [10:0] index;
    bit [1:0]  confidence;
    bit [1:0]  hysteresis;
  } outcome_t;

  typedef struct {
    int        entry;
    int        created;
    bit [8:0]  itt_set;
    bit [7:0]  store_set;
    bit [47:0] target;
    bit [17:0] tag;
    bit        train;
  } entry_t;

  function automatic bit [1:0] raise(bit [1:0] value);
    return (value == 2'd3) ? value : value + 2'd1;
  endfunction

  function automatic bit [1:0] lower(bit [1:0] value);
    return (value == 2'd0) ? value : value - 2'd1;
  endfunction

  // ======================================================================
  // ITT and target store
  // ======================================================================

  // Each row keeps the contents written by recent queue entries, so that
  // a read racing the training of its row may match the old or the new
  // row. Versions at or below floor are written in the block for sure.
  class itp_tables;

    itt_version_t   itt_versions   [ITT_SETS][$];
    store_version_t store_versions [STORE_SETS][$];
    bit             itt_unknown    [ITT_SETS];
    bit             store_unknown  [STORE_SETS];
    int             floor;

    function new();
      floor = -1;
      sweep(-1);
    endfunction

    function void sweep(int entry);
      itt_version_t   itt_zero;
      store_version_t store_zero;
      itt_zero.entry     = entry;
      itt_zero.row       = '0;
      store_zero.entry   = entry;
      store_zero.content = '0;
      for (int s = 0; s < ITT_SETS; s++) begin
        itt_versions[s].delete();
        itt_versions[s].push_back(itt_zero);
        itt_unknown[s] = 1'b0;
      end
      for (int s = 0; s < STORE_SETS; s++) begin
        store_versions[s].delete();
        store_versions[s].push_back(store_zero);
        store_unknown[s] = 1'b0;
      end
    endfunction

    function itt_row_t itt_row(int set);
      return itt_versions[set][itt_versions[set].size()-1].row;
    endfunction

    function store_set_t store_set(int set);
      return store_versions[set][store_versions[set].size()-1].content;
    endfunction

    function void write_itt(int set, int entry, itt_row_t row);
      itt_version_t version;
      while (itt_versions[set].size() > 1 && itt_versions[set][1].entry <= floor)
        void'(itt_versions[set].pop_front());
      version.entry = entry;
      version.row   = row;
      itt_versions[set].push_back(version);
    endfunction

    function void write_store(int set, int entry, store_set_t content);
      store_version_t version;
      while (store_versions[set].size() > 1 && store_versions[set][1].entry <= floor)
        void'(store_versions[set].pop_front());
      version.entry   = entry;
      version.content = content;
      store_versions[set].push_back(version);
    endfunction

    // ------------------------------------------------------------------
    // Training of one queue entry
    // ------------------------------------------------------------------

    function void train(int entry, bit [47:0] target, bit [8:0] itt_set, bit [17:0] tag,
                        output bit allocated, output bit failed);
      store_set_t new_set;
      itt_row_t   new_row;
      bit         changed;
      trained(target, itt_set, tag, new_set, new_row, allocated, failed, changed);
      if (new_set != store_set(fold8(target)))
        write_store(fold8(target), entry, new_set);
      if (new_row != itt_row(itt_set))
        write_itt(itt_set, entry, new_row);
    endfunction

    // rows after training one entry on the newest contents
    function void trained(bit [47:0] target, bit [8:0] itt_set, bit [17:0] tag,
                          output store_set_t new_set, output itt_row_t new_row,
                          output bit allocated, output bit failed, output bit changed);
      store_set_t old_set;
      itt_row_t   old_row;
      bit [7:0]   store_index;
      bit [10:0]  index;
      int         way;
      int         match;
      int         victim;

      store_index = fold8(target);
      old_set     = store_set(store_index);
      new_set     = old_set;
      old_row     = itt_row(itt_set);
      new_row     = old_row;
      allocated   = 1'b0;
      failed      = 1'b0;

      // store
      way = -1;
      for (int w = 0; w < STORE_WAYS; w++)
        if (way < 0 && new_set[w].valid && new_set[w].target == target)
          way = w;
      if (way >= 0) begin
        new_set[way].hysteresis = raise(new_set[way].hysteresis);
      end else begin
        for (int w = 0; w < STORE_WAYS; w++)
          if (way < 0 && (!new_set[w].valid || new_set[w].hysteresis == 2'd0))
            way = w;
        if (way >= 0) begin
          new_set[way].valid      = 1'b1;
          new_set[way].hysteresis = 2'd1;
          new_set[way].target     = target;
          new_set[way].zero       = '0;
          allocated               = 1'b1;
        end else begin
          failed = 1'b1;
          for (int w = 0; w < STORE_WAYS; w++)
            new_set[w].hysteresis = lower(new_set[w].hysteresis);
        end
      end

      // ITT
      if (!failed) begin
        index = {way[2:0], store_index};
        match = -1;
        for (int w = 0; w < ITT_WAYS; w++)
          if (match < 0 && new_row[w].valid && new_row[w].tag == tag)
            match = w;
        if (match >= 0) begin
          if (new_row[match].index == index)
            new_row[match].confidence = raise(new_row[match].confidence);
          else if (new_row[match].confidence == 2'd0)
            new_row[match].index = index;
          else
            new_row[match].confidence = lower(new_row[match].confidence);
        end else begin
          victim = -1;
          for (int w = 0; w < ITT_WAYS; w++)
            if (victim < 0 && !new_row[w].valid)
              victim = w;
          if (victim < 0) begin
            victim = 0;
            for (int w = 1; w < ITT_WAYS; w++)
              if (new_row[w].confidence < new_row[victim].confidence)
                victim = w;
          end
          new_row[victim].valid      = 1'b1;
          new_row[victim].tag        = tag;
          new_row[victim].index      = index;
          new_row[victim].confidence = 2'd0;
        end
      end

      changed = (new_set != old_set) || (new_row != old_row);
    endfunction

    // ------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------

    // A read sees the newest version at or below lo, or any later one up
    // to hi, whose write may or may not have passed.
    function void itt_window(int set, int lo, int hi, ref itt_row_t rows[$]);
      int size;
      rows.delete();
      size = itt_versions[set].size();
      for (int i = 0; i < size; i++) begin
        if (i + 1 < size && itt_versions[set][i+1].entry <= lo)
          continue;
        if (i > 0 && itt_versions[set][i].entry > hi)
          break;
        rows.push_back(itt_versions[set][i].row);
      end
    endfunction

    function void store_window(int set, int lo, int hi, ref store_set_t contents[$]);
      int size;
      contents.delete();
      size = store_versions[set].size();
      for (int i = 0; i < size; i++) begin
        if (i + 1 < size && store_versions[set][i+1].entry <= lo)
          continue;
        if (i > 0 && store_versions[set][i].entry > hi)
          break;
        contents.push_back(store_versions[set][i].content);
      end
    endfunction

    function void predict(bit [8:0] itt_set, bit [17:0] tag, int lo, int hi,
                          ref outcome_t outcomes[$], output bit unknown);
      itt_row_t   rows[$];
      store_set_t contents[$];
      outcome_t   outcome;
      int         match;

      outcomes.delete();
      unknown = itt_unknown[itt_set];
      itt_window(itt_set, lo, hi, rows);
      foreach (rows[r]) begin
        match = -1;
        for (int w = 0; w < ITT_WAYS; w++)
          if (match < 0 && rows[r][w].valid && rows[r][w].tag == tag)
            match = w;
        outcome = '{default: '0};
        if (match < 0) begin
          outcomes.push_back(outcome);
        end else begin
          outcome.hit        = 1'b1;
          outcome.index      = rows[r][match].index;
          outcome.confidence = rows[r][match].confidence;
          if (store_unknown[outcome.index[7:0]])
            unknown = 1'b1;
          store_window(outcome.index[7:0], lo, hi, contents);
          foreach (contents[c]) begin
            outcome.target     = contents[c][outcome.index[10:8]].target;
            outcome.hysteresis = contents[c][outcome.index[10:8]].hysteresis;
            outcomes.push_back(outcome);
          end
        end
      end
    endfunction

    function void read_store(bit [10:0] index, int lo, int hi,
                             ref bit [47:0] targets[$], output bit unknown);
      store_set_t contents[$];
      targets.delete();
      unknown = store_unknown[index[7:0]];
      store_window(index[7:0], lo, hi, contents);
      foreach (contents[c])
        targets.push_back(contents[c][index[10:8]].target);
    endfunction

  endclass

  // ======================================================================
  // Checkpoint ring and path history of one thread
  // ======================================================================

  typedef struct {
    int        serial;
    int        epoch;
    bit [95:0] value;
  } history_t;

  typedef enum int { UPDATE_DROPPED, UPDATE_SKIPPED, UPDATE_QUEUED } update_kind_e;

  // Predictions are numbered on the path from reset. A checkpoint id is
  // the number modulo the ring size, because the ring starts at entry 0.
  // A repair opens a new epoch, and a prediction reads the histories of
  // the newest epoch that is not younger than its own.
  class itp_thread;

    int        ring_entries;
    int        tail;
    int        head;
    int        head_slow;
    int        epoch;
    int        slot_serial   [RING_ENTRIES];
    int        slot_epoch    [RING_ENTRIES];
    int        slot_written  [RING_ENTRIES];
    bit        slot_answered [RING_ENTRIES];
    bit        slot_resolved [RING_ENTRIES];
    bit [95:0] slot_lagged   [RING_ENTRIES];
    bit        slot_may_skip [RING_ENTRIES];
    bit        slot_may_queue[RING_ENTRIES];
    history_t  histories     [64][$];

    function new();
      ring_entries = RING_ENTRIES;
      reset();
    endfunction

    function void reset();
      tail      = 0;
      head      = 0;
      head_slow = 0;
      epoch     = 0;
      for (int c = 0; c < RING_ENTRIES; c++) begin
        slot_serial[c]    = -1;
        slot_epoch[c]     = 0;
        slot_written[c]   = 0;
        slot_answered[c]  = 1'b0;
        slot_resolved[c]  = 1'b0;
        slot_lagged[c]    = '0;
        slot_may_skip[c]  = 1'b0;
        slot_may_queue[c] = 1'b0;
      end
      for (int b = 0; b < 64; b++)
        histories[b].delete();
    endfunction

    function int live();
      return tail - head;
    endfunction

    function bit can_allocate();
      return live() < LIVE_LIMIT;
    endfunction

    // The block's head may pass only one resolved entry a cycle, so this
    // count bounds its live checkpoints from above.
    function int live_slow();
      return tail - head_slow;
    endfunction

    function void step_head();
      if (head_slow < head)
        head_slow++;
    endfunction

    // An update on the port from now + WRITE_LATENCY on finds the
    // checkpoint written, and an earlier one is dropped.
    function int allocate(int now);
      int slot;
      slot                 = tail % ring_entries;
      slot_serial[slot]    = tail;
      slot_epoch[slot]     = epoch;
      slot_written[slot]   = now + WRITE_LATENCY;
      slot_answered[slot]  = 1'b0;
      slot_resolved[slot]  = 1'b0;
      slot_may_skip[slot]  = 1'b0;
      slot_may_queue[slot] = 1'b0;
      tail++;
      return tail - 1;
    endfunction

    // history after prediction number serial, as seen from epoch
    function bit [95:0] history_after(int serial, int seen_epoch);
      int        bucket;
      int        best;
      bit [95:0] value;
      if (serial < 0)
        return '0;
      bucket = serial % 64;
      best   = -1;
      value  = '0;
      for (int i = 0; i < histories[bucket].size(); i++)
        if (histories[bucket][i].serial == serial && histories[bucket][i].epoch <= seen_epoch &&
            histories[bucket][i].epoch >= best) begin
          best  = histories[bucket][i].epoch;
          value = histories[bucket][i].value;
        end
      return value;
    endfunction

    function bit [95:0] lagged(int serial, int seen_epoch);
      return history_after(serial - 4, seen_epoch);
    endfunction

    function void write_history(int serial, int write_epoch, bit [95:0] value);
      int       bucket;
      history_t record;
      bucket = serial % 64;
      for (int i = histories[bucket].size() - 1; i >= 0; i--)
        if (histories[bucket][i].serial != serial)
          histories[bucket].delete(i);
      record.serial = serial;
      record.epoch  = write_epoch;
      record.value  = value;
      histories[bucket].push_back(record);
    endfunction

    // F4 of a prediction that was not killed
    function void insert_prediction(int serial, int seen_epoch, bit hit, bit [47:0] target);
      bit [7:0] fold;
      fold = hit ? fold8(target) : 8'h00;
      write_history(serial, seen_epoch, insert(history_after(serial - 1, seen_epoch), fold));
    endfunction

    function void record(int serial, bit [95:0] lagged_history, bit may_skip, bit may_queue);
      int slot;
      slot = serial % ring_entries;
      if (slot_serial[slot] != serial)
        return;
      slot_answered[slot]  = 1'b1;
      slot_lagged[slot]    = lagged_history;
      slot_may_skip[slot]  = may_skip;
      slot_may_queue[slot] = may_queue;
    endfunction

    // An update taken after F4 but before the response has left finds a
    // record the bench has not seen, so it may skip the queue or enter it.
    // The lagged history needs the responses up to prediction serial - 4.
    function void record_unanswered(int serial);
      int slot;
      slot                 = serial % ring_entries;
      slot_lagged[slot]    = lagged(serial, slot_epoch[slot]);
      slot_may_skip[slot]  = 1'b1;
      slot_may_queue[slot] = 1'b1;
    endfunction

    // live, written and unresolved
    function int find_live(bit [4:0] checkpoint, int now);
      int serial;
      if (checkpoint >= ring_entries)
        return -1;
      serial = slot_serial[checkpoint];
      if (serial < 0 || serial >= tail || serial < head || slot_resolved[checkpoint])
        return -1;
      if (now < slot_written[checkpoint])
        return -1;
      return serial;
    endfunction

    function void resolve(int serial);
      slot_resolved[serial % ring_entries] = 1'b1;
      while (head < tail && slot_resolved[head % ring_entries])
        head++;
    endfunction

    function void repair(int serial, bit [47:0] target);
      epoch++;
      write_history(serial, epoch, insert(history_after(serial - 1, epoch), fold8(target)));
      tail = serial + 1;
      if (head > tail)
        head = tail;
      if (head_slow > head)
        head_slow = head;
    endfunction

  endclass

  // ======================================================================
  // Block
  // ======================================================================

  class itp_model;

    itp_tables   tables;
    itp_thread   threads [2];

    // ENABLE as seen in clk, and whether it may be changing
    bit          enable;
    bit          enable_changing;

    // INVALIDATE written and its sweep not yet applied
    bit          invalidate_pending;
    bit          invalidate_seen;
    entry_t      deferred[$];

    // counters, STATUS and whether they can still be predicted
    int unsigned predictions;
    int unsigned hits;
    int unsigned mispredicts;
    int unsigned allocations;
    int unsigned alloc_fails;
    int unsigned dropped;
    bit          update_error;
    bit          counters_exact;

    // queue entries and credits
    int          entries;
    int          entry_base;
    entry_t      pending[$];
    int          credits_held;
    int          credits_returned;
    int          credits_at_port;

    function new();
      tables     = new();
      threads[0] = new();
      threads[1] = new();
      enable     = 1'b1;
      entries    = 0;
      reset();
    endfunction

    // a ring of another size, for runs on a copy of the RTL with one
    function void set_ring_entries(int size);
      threads[0].ring_entries = size;
      threads[1].ring_entries = size;
    endfunction

    // rst_n, with the sweep that follows it
    function void reset();
      threads[0].reset();
      threads[1].reset();
      tables.floor = entries - 1;
      tables.sweep(entries - 1);
      invalidate_pending = 1'b0;
      invalidate_seen    = 1'b0;
      deferred.delete();
      pending.delete();
      predictions      = 0;
      hits             = 0;
      mispredicts      = 0;
      allocations      = 0;
      alloc_fails      = 0;
      dropped          = 0;
      update_error     = 1'b0;
      counters_exact   = 1'b1;
      entry_base       = entries;
      credits_held     = 0;
      credits_returned = 0;
      credits_at_port  = 0;
    endfunction

    // ------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------

    // Credits owed at once (initial, dropped and skipped updates) are
    // counted as returned first, so the rest bound the queue departures.
    function int departed();
      int count;
      count = credits_returned - CREDITS - credits_at_port;
      return (count < 0) ? 0 : count;
    endfunction

    // every entry below the result has left the queue
    function int entries_departed();
      return entry_base + departed();
    endfunction

    function void credit_returned();
      credits_held++;
      credits_returned++;
    endfunction

    function void credit_spent();
      credits_held--;
    endfunction

    // ------------------------------------------------------------------
    // Fetch
    // ------------------------------------------------------------------

    function int accept(bit thread, int now);
      predictions++;
      return threads[thread].allocate(now);
    endfunction

    // outcomes allowed for a prediction; lo and hi bound the queue
    // entries whose writes the read may see
    function void expect_prediction(bit thread, int serial, int seen_epoch, bit [47:0] pc,
                                    int lo, int hi, bit enable_seen,
                                    ref outcome_t outcomes[$], output bit unknown,
                                    output bit [95:0] lagged_history);
      outcome_t miss;
      lagged_history = threads[thread].lagged(serial, seen_epoch);
      tables.predict(hash_set(pc, lagged_history), hash_tag(pc, lagged_history), lo, hi, outcomes, unknown);
      if (!enable_seen) begin
        miss = '{default: '0};
        outcomes.delete();
        outcomes.push_back(miss);
        unknown = 1'b0;
      end
    endfunction

    function void respond(bit thread, int serial, int seen_epoch, bit killed, bit hit,
                          bit [47:0] target, bit [95:0] lagged_history, bit may_skip, bit may_queue);
      if (hit)
        hits++;
      if (killed)
        return;
      threads[thread].insert_prediction(serial, seen_epoch, hit, target);
      threads[thread].record(serial, lagged_history, may_skip, may_queue);
    endfunction

    // ------------------------------------------------------------------
    // Updates
    // ------------------------------------------------------------------

    function update_kind_e update(bit thread, bit [4:0] checkpoint, bit mispredict,
                                  bit [47:0] pc, bit [47:0] target, int now, output int repaired);
      int     serial;
      int     slot;
      bit     skip;
      entry_t entry;

      repaired = -1;
      serial = threads[thread].find_live(checkpoint, now);
      if (serial < 0) begin
        dropped++;
        update_error = 1'b1;
        credits_at_port++;
        return UPDATE_DROPPED;
      end

      slot = serial % threads[thread].ring_entries;
      if (!threads[thread].slot_answered[slot])
        threads[thread].record_unanswered(serial);
      threads[thread].resolve(serial);
      if (mispredict) begin
        mispredicts++;
        threads[thread].repair(serial, target);
        repaired = serial;
      end

      // a correct hit at full confidence and hysteresis only releases
      if (!mispredict && threads[thread].slot_may_skip[slot]) begin
        credits_at_port++;
        if (!threads[thread].slot_may_queue[slot])
          return UPDATE_SKIPPED;
      end

      entry.entry     = entries;
      entry.created   = now;
      entry.itt_set   = hash_set(pc, threads[thread].slot_lagged[slot]);
      entry.tag       = hash_tag(pc, threads[thread].slot_lagged[slot]);
      entry.target    = target;
      entry.store_set = fold8(target);
      entry.train     = enable;
      entries++;

      if (!mispredict && threads[thread].slot_may_skip[slot]) begin
        if (training_changes(entry)) begin
          mark_unknown(entry);
          counters_exact = 1'b0;
        end
      end else if (enable_changing) begin
        mark_unknown(entry);
        counters_exact = 1'b0;
      end else if (invalidate_pending) begin
        if (!invalidate_seen) begin
          mark_unknown(entry);
          counters_exact = 1'b0;
        end
        deferred.push_back(entry);
      end else begin
        apply(entry);
      end
      pending.push_back(entry);
      return UPDATE_QUEUED;
    endfunction

    function void apply(entry_t entry);
      bit allocated;
      bit failed;
      if (!entry.train)
        return;
      tables.train(entry.entry, entry.target, entry.itt_set, entry.tag, allocated, failed);
      if (allocated)
        allocations++;
      if (failed)
        alloc_fails++;
    endfunction

    function bit training_changes(entry_t entry);
      store_set_t new_set;
      itt_row_t   new_row;
      bit         allocated;
      bit         failed;
      bit         changed;
      if (!entry.train)
        return 1'b0;
      tables.trained(entry.target, entry.itt_set, entry.tag, new_set, new_row, allocated, failed, changed);
      return changed;
    endfunction

    function void mark_unknown(entry_t entry);
      tables.itt_unknown[entry.itt_set]     = 1'b1;
      tables.store_unknown[entry.store_set] = 1'b1;
    endfunction

    // entries at or below done are written for sure
    function void retire(int done);
      while (pending.size() > 0 && pending[0].entry <= done)
        void'(pending.pop_front());
    endfunction

    // newest entry created at or before the given cycle
    function int created_by(int when);
      int last;
      last = -1;
      foreach (pending[i])
        if (pending[i].created <= when)
          last = pending[i].entry;
      return last;
    endfunction

    // rows that a queue entry still in flight may or may not train
    function void mark_pending_unknown();
      foreach (pending[i])
        mark_unknown(pending[i]);
      if (pending.size() > 0)
        counters_exact = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Enable and INVALIDATE
    // ------------------------------------------------------------------

    function void enable_begin_change();
      enable_changing = 1'b1;
      mark_pending_unknown();
    endfunction

    function void enable_end_change(bit value);
      enable_changing = 1'b0;
      enable          = value;
    endfunction

    // entries still in flight when the command is written may train
    // before or after the sweep
    function void invalidate_written();
      invalidate_pending = 1'b1;
      invalidate_seen    = 1'b0;
      mark_pending_unknown();
    endfunction

    // the write has completed, so clk holds the command
    function void invalidate_acknowledged();
      invalidate_seen = 1'b1;
    endfunction

    function void invalidate_swept();
      bit itt_unknown   [ITT_SETS];
      bit store_unknown [STORE_SETS];
      int sweep_entry;
      itt_unknown   = tables.itt_unknown;
      store_unknown = tables.store_unknown;
      sweep_entry = (deferred.size() > 0) ? deferred[0].entry - 1 : entries - 1;
      tables.floor = sweep_entry;
      tables.sweep(sweep_entry);
      tables.itt_unknown   = itt_unknown;
      tables.store_unknown = store_unknown;
      invalidate_pending   = 1'b0;
      foreach (deferred[i])
        apply(deferred[i]);
      deferred.delete();
    endfunction

  endclass

endpackage
