# ======================================================================
# eco_a.patch   ECO A, repair insertion of target XOR branch PC
# ======================================================================

diff -ruN a/rtl/hortensia_itp.sv b/rtl/hortensia_itp.sv
--- a/rtl/hortensia_itp.sv
+++ b/rtl/hortensia_itp.sv
@@ -297,6 +297,7 @@
   logic [CKPT_BITS-1:0] u1_ckpt;
   logic                 u1_mispredict;
   logic [ADDR_BITS-1:0] u1_target;
+  logic [ADDR_BITS-1:0] u1_pc;
   logic                 u1_resolve;
   logic                 u1_drop;
   folds_t               u1_folds;
@@ -327,6 +328,7 @@
     .u1_ckpt        (u1_ckpt),
     .u1_mispredict  (u1_mispredict),
     .u1_target      (u1_target),
+    .u1_pc          (u1_pc),
     .u1_resolve     (u1_resolve),
     .u1_drop        (u1_drop),
     .u1_folds       (u1_folds),
@@ -364,6 +366,7 @@
     .u1_ckpt          (u1_ckpt),
     .u1_mispredict    (u1_mispredict),
     .u1_target        (u1_target),
+    .u1_pc            (u1_pc),
     .u1_resolve       (u1_resolve),
     .u1_drop          (u1_drop),
     .u1_folds         (u1_folds),
diff -ruN a/rtl/itp_history.sv b/rtl/itp_history.sv
--- a/rtl/itp_history.sv
+++ b/rtl/itp_history.sv
@@ -33,6 +33,7 @@
   input  logic [CKPT_BITS-1:0]         u1_ckpt,
   input  logic                         u1_mispredict,
   input  logic [ADDR_BITS-1:0]         u1_target,
+  input  logic [ADDR_BITS-1:0]         u1_pc,
   output logic                         u1_resolve,
   output logic                         u1_drop,
   output folds_t                       u1_folds,
@@ -101,11 +102,11 @@
   assign kill[0] = u1_repair & (u1_thread == 1'b0);
   assign kill[1] = u1_repair & (u1_thread == 1'b1);
 
-  // Repair insertion
+  // Repair insertion, target XOR branch PC (ECO A)
   logic [7:0]              repair_bits;
   logic [HISTORY_BITS-1:0] repaired_history;
 
-  assign repair_bits      = fold8(u1_target);
+  assign repair_bits      = fold8(u1_target ^ {u1_pc[ADDR_BITS-1:2], 2'b00});
   assign repaired_history = insert(u1_entry.history, repair_bits);
 
   // ====================================================================
diff -ruN a/rtl/itp_update.sv b/rtl/itp_update.sv
--- a/rtl/itp_update.sv
+++ b/rtl/itp_update.sv
@@ -23,6 +23,7 @@
   output logic [CKPT_BITS-1:0]    u1_ckpt,
   output logic                    u1_mispredict,
   output logic [ADDR_BITS-1:0]    u1_target,
+  output logic [ADDR_BITS-1:0]    u1_pc,
   input  logic                    u1_resolve,
   input  logic                    u1_drop,
   input  folds_t                  u1_folds,
@@ -47,7 +48,6 @@
   // ====================================================================
 
   logic                 intake_clk;
-  logic [ADDR_BITS-1:0] u1_pc;
 
   itp_clock_gate u_intake_gate (
     .clk       (clk),
diff -ruN a/tb/hortensia_itp_tb.sv b/tb/hortensia_itp_tb.sv
--- a/tb/hortensia_itp_tb.sv
+++ b/tb/hortensia_itp_tb.sv
@@ -237,6 +237,8 @@
   bit [1:0]      ready_early;
   response_log_t response_log[$];
   bit            log_responses;
+  int            own_check_first[2];
+  int            own_check_last[2];
 
   // branch unit
   branch_t       branches[$];
@@ -383,6 +385,25 @@
     return {high[15:0], low[31:2], 2'b00};
   endfunction
 
+  // A loop PC folds to zero, so that a repair of its branch inserts the
+  // same bits as a correct prediction and trained loops settle quickly.
+  function automatic bit [47:0] loop_pc();
+    bit [47:0] pc;
+    pc        = random_pc();
+    pc[47:40] = pc[47:40] ^ fold8(pc);
+    return pc;
+  endfunction
+
+  // one call of the generator a statement, so that every simulator draws
+  // the same values
+  function automatic bit [47:0] random_target(bit [7:0] set);
+    bit [31:0] high;
+    bit [31:0] low;
+    high = random32();
+    low  = random32();
+    return target_in_set(set, {high, low[7:0]});
+  endfunction
+
   function automatic bit random_bit();
     bit [31:0] value;
     value = random32();
@@ -900,7 +921,10 @@
           end
         end
       end
-      if (!matched)
+      // A response that the running test compares itself is left to it,
+      // so that the first failure names the rule that test is about.
+      if (!matched && !(request.position >= own_check_first[request.thread] &&
+                        request.position <= own_check_last[request.thread]))
         fail($sformatf("thread %0d checkpoint %0d pc %h accepted in cycle %0d: response %0d/%h, allowed (hit/target)%s",
                        request.thread, slot, request.pc, request.accepted, fetch_rsp_hit, fetch_rsp_target, allowed));
     end
@@ -2069,7 +2093,7 @@
   task automatic make_loop(bit thread, int count, bit [7:0] sets[$]);
     clear_program(thread);
     for (int i = 0; i < count; i++) begin
-      program_pc[thread].push_back(random_pc());
+      program_pc[thread].push_back(loop_pc());
       program_target[thread].push_back(target_in_set(sets[i % sets.size()], {random32(), 8'(random32())}));
     end
   endtask
@@ -2193,6 +2217,8 @@
     live_recent           = '{'{0, 0, 0}, '{0, 0, 0}};
     last_fetch            = '{-10, -10};
     log_responses         = 1'b0;
+    own_check_first       = '{0, 0};
+    own_check_last        = '{-1, -1};
     drive_fetch_valid     = 1'b0;
     drive_fetch_thread    = 1'b0;
     drive_fetch_position  = 0;
@@ -2362,12 +2388,167 @@
   // redirect: kills at every offset, and the lag independent of spacing
   // ----------------------------------------------------------------------
 
-  // Mispredicts arrive 0 to 4 cycles after requests of their thread were
+  // The bits that a repair inserts are first shown at the ports. Then
+  // mispredicts arrive 0 to 4 cycles after requests of their thread were
   // accepted, and every offset must occur; kills, checkpoint ids and the
   // repaired history are checked through the model (R1). A trained loop is
   // then replayed with requests one and four cycles apart and interleaved
   // with thread 1, and each loop position must predict the same (R4).
 
+  // Thread 0 mispredicts its first branch after reset and trains its fifth,
+  // which hashes the repaired history. Thread 1 then takes another first
+  // branch and the same four after it. With equal folds of target XOR PC
+  // but other target folds its fifth branch must hit, and with equal
+  // target folds but other folds of target XOR PC it must miss. The two
+  // first PCs differ by C3 in bits 47:40, with the folds evened out in bits
+  // 39:32, so a repair that left out the top byte would miss where a hit is
+  // due. Bits 1:0 of thread 1's first PC are set, since the repair ignores
+  // them.
+  task automatic repair_insertion(bit same_repair);
+    bit [47:0] first_pc[2];
+    bit [47:0] first_target[2];
+    bit [47:0] pcs[$];
+    bit [47:0] targets[$];
+    bit [7:0]  delta;
+    bit [7:0]  set;
+    int        found;
+
+    reset_block();
+    default_knobs();
+
+    // first branches of both threads
+    delta              = 8'h5A;
+    first_pc[0]        = random_pc();
+    set                = 8'(random32());
+    first_target[0]    = random_target(set);
+    first_pc[1]        = random_pc();
+    first_pc[1][47:40] = first_pc[0][47:40] ^ 8'hC3;
+    first_pc[1][39:32] = first_pc[1][39:32] ^ fold8(first_pc[1]) ^ fold8(first_pc[0]) ^ delta;
+    first_pc[1][1:0]   = 2'b11;
+    first_target[1]    = random_target(fold8(first_target[0]) ^ (same_repair ? delta : 8'h00));
+
+    // four shared branches behind them
+    for (int i = 0; i < 4; i++) begin
+      pcs.push_back(loop_pc());
+      set = 8'(random32());
+      targets.push_back(random_target(set));
+    end
+    for (int t = 0; t < 2; t++) begin
+      clear_program(t);
+      program_loop[t] = 1'b0;
+      program_pc[t].push_back(first_pc[t]);
+      program_target[t].push_back(first_target[t]);
+      foreach (pcs[i]) begin
+        program_pc[t].push_back(pcs[i]);
+        program_target[t].push_back(targets[i]);
+      end
+    end
+
+    // thread 0 trains, then thread 1 follows
+    fetch_mode = 2;
+    fetch_on   = 1'b1;
+    for (int wait_count = 0; wait_count < 2000 && !line_finished(0); wait_count++)
+      @(posedge clk);
+    drain(1000);
+    response_log.delete();
+    log_responses      = 1'b1;
+    own_check_first[1] = 4;
+    own_check_last[1]  = 4;
+    fetch_mode         = 3;
+    fetch_on           = 1'b1;
+    for (int wait_count = 0; wait_count < 2000 && !line_finished(1); wait_count++)
+      @(posedge clk);
+    drain(1000);
+    log_responses     = 1'b0;
+    own_check_last[1] = -1;
+
+    found = logged_at(1, 4);
+    if (found < 0)
+      fail("thread 1 branch 4 after the repair at checkpoint 0 never responded");
+    else if (same_repair && !(response_log[found].hit && response_log[found].target == targets[3]))
+      fail($sformatf("thread 1 branch 4 after a repair with thread 0's fold of target XOR PC: hit %b target %h, expected a hit on %h",
+                     response_log[found].hit, response_log[found].target, targets[3]));
+    else if (!same_repair && response_log[found].hit)
+      fail($sformatf("thread 1 branch 4 after a repair with thread 0's target fold but another fold of target XOR PC: hit on %h, expected a miss",
+                     response_log[found].target));
+    check_counters();
+  endtask
+
+  // Thread 0 trains four branches from reset, all at history zero. Thread
+  // 1 then mispredicts a new branch in front of the same four, with a PC
+  // that folds to FF and a target that folds to 00, so that its repair
+  // inserts FF where the target alone would insert 00. Branch 4 hashes the
+  // repaired history, and the model expects it to miss there. With the
+  // target alone inserted it would hash history zero and hit. Bits 47:40
+  // of the PC are FF and bits 39:2 fold to 00, so a repair that left out
+  // the top byte would also insert 00.
+  task automatic repair_every_bit();
+    bit [47:0] first_pc;
+    bit [47:0] first_target;
+    bit [47:0] pcs[$];
+    bit [47:0] targets[$];
+    bit [7:0]  set;
+    outcome_t  outcomes[$];
+    bit        unknown;
+    int        found;
+
+    reset_block();
+    default_knobs();
+    for (int i = 0; i < 4; i++) begin
+      pcs.push_back(loop_pc());
+      set = 8'(random32());
+      targets.push_back(random_target(set));
+    end
+    first_pc        = random_pc();
+    first_pc[47:40] = 8'hFF;
+    first_pc[39:32] = first_pc[39:32] ^ fold8(first_pc) ^ 8'hFF;
+    first_target    = random_target(8'h00);
+
+    // thread 0 trains the four
+    clear_program(0);
+    program_loop[0]   = 1'b0;
+    program_pc[0]     = pcs;
+    program_target[0] = targets;
+    fetch_mode = 2;
+    fetch_on   = 1'b1;
+    for (int wait_count = 0; wait_count < 2000 && !line_finished(0); wait_count++)
+      @(posedge clk);
+    drain(1000);
+    model.tables.predict(hash_set(pcs[3], '0), hash_tag(pcs[3], '0), model.entries - 1, model.entries - 1,
+                         outcomes, unknown);
+    if (unknown || outcomes.size() != 1 || !outcomes[0].hit)
+      fail("bench: no entry for branch 4 at history zero after thread 0");
+
+    // thread 1 repairs in front of them
+    clear_program(1);
+    program_loop[1] = 1'b0;
+    program_pc[1].push_back(first_pc);
+    program_target[1].push_back(first_target);
+    foreach (pcs[i]) begin
+      program_pc[1].push_back(pcs[i]);
+      program_target[1].push_back(targets[i]);
+    end
+    response_log.delete();
+    log_responses      = 1'b1;
+    own_check_first[1] = 4;
+    own_check_last[1]  = 4;
+    fetch_mode         = 3;
+    fetch_on           = 1'b1;
+    for (int wait_count = 0; wait_count < 2000 && !line_finished(1); wait_count++)
+      @(posedge clk);
+    drain(1000);
+    log_responses     = 1'b0;
+    own_check_last[1] = -1;
+
+    found = logged_at(1, 4);
+    if (found < 0)
+      fail("thread 1 branch 4 after the repair of a PC folding to FF never responded");
+    else if (response_log[found].hit)
+      fail($sformatf("thread 1 branch 4 after a repair of target fold 00 and PC fold FF hit on %h, the entry of history zero",
+                     response_log[found].target));
+    check_counters();
+  endtask
+
   // a path over a few branches, some of whose targets change per visit
   task automatic make_mixed_path(bit thread, int length, int branch_count, int changing, bit [7:0] sets[$]);
     bit [47:0] pcs[$];
@@ -2408,6 +2589,11 @@
     bit [48:0] reference[$];
     bit [48:0] replay[$];
 
+    // repair insertion at the ports
+    repair_insertion(1'b1);
+    repair_insertion(1'b0);
+    repair_every_bit();
+
     reset_block();
     default_knobs();
 
@@ -2718,7 +2904,9 @@
   // line of branches one at a time, with targets that fold to zero so that
   // its history stays zero. Branch 0 misses in the swept tables and
   // repairs at checkpoint 0, branches 1 to 3 miss and train, and branches
-  // 4 to 6 visit the PCs of branches 1 to 3 again and must hit.
+  // 4 to 6 visit the PCs of branches 1 to 3 again and must hit. The PCs
+  // fold to zero, so the repair at branch 0 inserts only the target's
+  // fold, which is zero.
   task automatic reset_entries();
     bit [47:0] pcs[$];
     bit [47:0] targets[$];
@@ -2735,7 +2923,7 @@
     for (int t = 0; t < 2; t++) begin
       pcs.delete();
       for (int i = 0; i < 4; i++)
-        pcs.push_back(random_pc());
+        pcs.push_back(loop_pc());
       clear_program(t);
       program_loop[t] = 1'b0;
       for (int i = 0; i < 7; i++) begin
@@ -3173,11 +3361,12 @@
     check_counters();
   endtask
 
-  // One branch at a time, with targets that fold to zero so the history
-  // stays zero and each PC keeps its ITT entry. The fourth use of a PC is
-  // a correct hit at confidence 2 and hysteresis 3 and must enter the
-  // queue, which takes two table slots. Every later use must skip, with
-  // no slot, and every credit must be back before the next branch.
+  // One branch at a time, with targets and PCs that fold to zero so the
+  // history stays zero, also after a repair, and each PC keeps its ITT
+  // entry. The fourth use of a PC is a correct hit at confidence 2 and
+  // hysteresis 3 and must enter the queue, which takes two table slots.
+  // Every later use must skip, with no slot, and every credit must be
+  // back before the next branch.
   task automatic check_record_skips(bit thread, bit [8:0] first_set, int count, int steps);
     bit [47:0]    pcs[$];
     bit [47:0]    pc;
@@ -3193,6 +3382,7 @@
       pc        = random_pc();
       pc[19:11] = '0;
       pc[10:2]  = first_set + 9'(i);
+      pc[47:40] = pc[47:40] ^ fold8(pc);
       pcs.push_back(pc);
     end
     clear_program(thread);
diff -ruN a/tb/itp_model_pkg.sv b/tb/itp_model_pkg.sv
--- a/tb/itp_model_pkg.sv
+++ b/tb/itp_model_pkg.sv
@@ -75,6 +75,12 @@
     return {history[91:0], 4'b0000} ^ {88'b0, fold};
   endfunction
 
+  // The repair folds the target with the branch PC, its low two bits
+  // cleared, while a prediction folds the target alone.
+  function automatic bit [7:0] repair_fold(bit [47:0] target, bit [47:0] pc);
+    return fold8(target ^ {pc[47:2], 2'b00});
+  endfunction
+
   function automatic bit [8:0] hash_set(bit [47:0] pc, bit [95:0] lagged);
     return pc[10:2] ^ pc[19:11] ^ fold9(lagged);
   endfunction
@@ -562,9 +568,9 @@
         head++;
     endfunction
 
-    function void repair(int serial, bit [47:0] target);
+    function void repair(int serial, bit [47:0] target, bit [47:0] pc);
       epoch++;
-      write_history(serial, epoch, insert(history_after(serial - 1, epoch), fold8(target)));
+      write_history(serial, epoch, insert(history_after(serial - 1, epoch), repair_fold(target, pc)));
       tail = serial + 1;
       if (head > tail)
         head = tail;
@@ -737,7 +743,7 @@
       threads[thread].resolve(serial);
       if (mispredict) begin
         mispredicts++;
-        threads[thread].repair(serial, target);
+        threads[thread].repair(serial, target, pc);
         repaired = serial;
       end
 
