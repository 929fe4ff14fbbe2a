# ======================================================================
# eco_b.patch   ECO B, per-thread prediction barrier
# ======================================================================

diff -ruN a/rtl/hortensia_itp.sv b/rtl/hortensia_itp.sv
--- a/rtl/hortensia_itp.sv
+++ b/rtl/hortensia_itp.sv
@@ -130,6 +130,8 @@
   // ====================================================================
 
   logic predict_enable;
+  logic [1:0] barrier;
+  logic [1:0] barrier_drained;
   logic invalidate;
   logic sweep_busy;
   logic sweep_busy_next;
@@ -160,6 +162,8 @@
     .rst_sync_n       (rst_sync_n),
     .scan_en          (scan_en),
     .predict_enable   (predict_enable),
+    .barrier          (barrier),
+    .drained          (barrier_drained),
     .invalidate       (invalidate),
     .sweep_busy       (sweep_busy),
     .event_prediction (f1_valid),
@@ -238,6 +242,8 @@
   logic                      fetch_busy;
   logic                      f2_hit;
   logic [2:0]                f2_bank;
+  logic [3:0]                fetch_outstanding;
+  logic                      fetch_pop;
 
   itp_fetch u_fetch (
     .clk              (clk),
@@ -259,6 +265,7 @@
     .upd_thread       (upd_thread),
     .upd_mispredict   (upd_mispredict),
     .predict_enable   (predict_enable),
+    .barrier          (barrier),
     .alloc            (alloc),
     .alloc_thread     (alloc_thread),
     .tail             (tail),
@@ -285,9 +292,20 @@
     .kill             (kill),
     .busy             (fetch_busy),
     .pipeline_empty   (fetch_empty),
+    .outstanding      (fetch_outstanding),
+    .pop              (fetch_pop),
     .event_hit        (event_hit)
   );
 
+  itp_barrier u_barrier (
+    .clk         (clk),
+    .reset       (reset),
+    .barrier     (barrier),
+    .outstanding (fetch_outstanding),
+    .pop         (fetch_pop),
+    .drained     (barrier_drained)
+  );
+
   // ====================================================================
   // History and checkpoints
   // ====================================================================
diff -ruN a/rtl/itp_apb_slave.sv b/rtl/itp_apb_slave.sv
--- a/rtl/itp_apb_slave.sv
+++ b/rtl/itp_apb_slave.sv
@@ -15,6 +15,8 @@
   output logic        apb_pready,
   output logic        apb_pslverr,
   output logic        control_enable,
+  output logic [1:0]  barrier,
+  input  logic [1:0]  barrier_active,
   input  logic        clk_domain_ready,
   output logic        request,
   output logic [3:0]  request_word,
@@ -57,6 +59,7 @@
       end
       BARRIER_WORD: begin
         pclk_register  = 1'b1;
+        pclk_read_data = {22'b0, barrier_active, 6'b0, barrier};
       end
       COMMAND_WORD,
       STATUS_WORD,
@@ -85,6 +88,7 @@
   logic respond_error;
   logic respond_remote;
   logic control_write;
+  logic barrier_write;
 
   // Start on psel alone rather than on the setup phase, because a setup
   // phase lost to the reset synchronizer must only add wait states.
@@ -95,6 +99,7 @@
   assign start_local    = start & ~refused & pclk_register;
   assign start_remote   = start & ~refused & clk_register;
   assign control_write  = start_local & apb_pwrite & apb_pstrb[0] & (word == CONTROL_WORD);
+  assign barrier_write  = start_local & apb_pwrite & apb_pstrb[0] & (word == BARRIER_WORD);
 
   // Raise no request while the acknowledge is high, because after presetn
   // it can still belong to the request that the reset dropped.
@@ -109,6 +114,7 @@
   always_ff @(posedge pclk) begin
     if (!preset_sync_n) begin
       control_enable <= 1'b1;
+      barrier        <= '0;
       pending        <= 1'b0;
       request        <= 1'b0;
       apb_pready     <= 1'b0;
@@ -118,6 +124,9 @@
       if (control_write) begin
         control_enable <= apb_pwdata[0];
       end
+      if (barrier_write) begin
+        barrier        <= apb_pwdata[1:0];
+      end
       pending        <= start_remote | (pending & ~respond_error & ~respond_remote);
       request        <= raise | (request & ~respond_error & ~respond_remote);
       apb_pready     <= start_local | respond_remote | respond_error;
diff -ruN a/rtl/itp_barrier.sv b/rtl/itp_barrier.sv
--- a/rtl/itp_barrier.sv
+++ b/rtl/itp_barrier.sv
@@ -0,0 +1,42 @@
+// ======================================================================
+// itp_barrier.sv   prediction barrier drain counts
+// ======================================================================
+
+module itp_barrier (
+  input  logic       clk,
+  input  logic       reset,
+  input  logic [1:0] barrier,
+  input  logic [3:0] outstanding,
+  input  logic       pop,
+  output logic [1:0] drained
+);
+
+  logic            popped;
+  logic [1:0]      barrier_seen;
+  logic [1:0][3:0] remaining;
+
+  // Responses leave in order, so once the requests that were outstanding
+  // when the barrier rose have left, no older prediction remains. The
+  // count follows a registered pop, since fetch_rsp_ready arrives late
+  // in the cycle. A pop before the load is already out of outstanding.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      popped       <= 1'b0;
+      barrier_seen <= '0;
+      remaining    <= '0;
+      drained      <= '0;
+    end else begin
+      popped <= pop;
+      for (int t = 0; t < 2; t++) begin
+        barrier_seen[t] <= barrier[t];
+        if (barrier[t] & ~barrier_seen[t]) begin
+          remaining[t] <= outstanding;
+        end else if (popped & (remaining[t] != 4'd0)) begin
+          remaining[t] <= remaining[t] - 4'd1;
+        end
+        drained[t] <= barrier_seen[t] & (remaining[t] == 4'd0);
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/itp_control.sv b/rtl/itp_control.sv
--- a/rtl/itp_control.sv
+++ b/rtl/itp_control.sv
@@ -19,6 +19,8 @@
   input  logic        rst_sync_n,
   input  logic        scan_en,
   output logic        predict_enable,
+  output logic [1:0]  barrier,
+  input  logic [1:0]  drained,
   output logic        invalidate,
   input  logic        sweep_busy,
   input  logic        event_prediction,
@@ -32,6 +34,8 @@
   logic        preset_sync_n;
   logic        clk_domain_ready;
   logic        control_enable;
+  logic [1:0]  barrier_control;
+  logic [1:0]  barrier_active;
   logic        request;
   logic        request_sync;
   logic [3:0]  request_word;
@@ -63,6 +67,14 @@
     .sync_out (acknowledge_sync)
   );
 
+  itp_sync #(
+    .WIDTH (2)
+  ) u_active_sync (
+    .clk      (pclk),
+    .async_in (drained),
+    .sync_out (barrier_active)
+  );
+
   // apb_penable is not read, because an access starts on apb_psel
   itp_apb_slave u_apb_slave (
     .pclk               (pclk),
@@ -77,6 +89,8 @@
     .apb_pready         (apb_pready),
     .apb_pslverr        (apb_pslverr),
     .control_enable     (control_enable),
+    .barrier            (barrier_control),
+    .barrier_active     (barrier_active),
     .clk_domain_ready   (clk_domain_ready),
     .request            (request),
     .request_word       (request_word),
@@ -96,6 +110,14 @@
     .sync_out (predict_enable)
   );
 
+  itp_sync #(
+    .WIDTH (2)
+  ) u_barrier_sync (
+    .clk      (clk),
+    .async_in (barrier_control),
+    .sync_out (barrier)
+  );
+
   itp_sync u_request_sync (
     .clk      (clk),
     .async_in (request),
diff -ruN a/rtl/itp_fetch.sv b/rtl/itp_fetch.sv
--- a/rtl/itp_fetch.sv
+++ b/rtl/itp_fetch.sv
@@ -26,6 +26,7 @@
   input  logic                          upd_thread,
   input  logic                          upd_mispredict,
   input  logic                          predict_enable,
+  input  logic [1:0]                    barrier,
 
   output logic                          alloc,
   output logic                          alloc_thread,
@@ -57,6 +58,8 @@
 
   output logic                          busy,
   output logic                          pipeline_empty,
+  output logic [3:0]                    outstanding,
+  output logic                          pop,
   output logic                          event_hit
 );
 
@@ -182,7 +185,7 @@
     f3_thread     <= f2_thread;
     f3_ckpt       <= f2_ckpt;
     f3_folds      <= f2_folds;
-    f3_hit        <= f2_hit;
+    f3_hit        <= f2_hit & ~barrier[f2_thread];
     f3_confidence <= hit_entry.confidence;
     f3_index      <= hit_entry.index;
   end
@@ -285,9 +288,7 @@
   // ====================================================================
 
   // Requests in flight plus responses held, never above the FIFO's eight
-  logic [3:0] outstanding;
   logic [3:0] outstanding_next;
-  logic       pop;
 
   assign pop              = fetch_rsp_valid & fetch_rsp_ready;
   assign outstanding_next = outstanding + 4'(accept) - 4'(pop);
diff -ruN a/tb/hortensia_itp_tb.sv b/tb/hortensia_itp_tb.sv
--- a/tb/hortensia_itp_tb.sv
+++ b/tb/hortensia_itp_tb.sv
@@ -188,6 +188,19 @@
     bit [47:0] target;
   } response_log_t;
 
+  typedef struct {
+    int        accepted;
+    bit        thread;
+    bit        hit;
+    real       time_ns;
+  } departure_t;
+
+  typedef struct {
+    real       setup_ns;
+    real       done_ns;
+    bit [31:0] value;
+  } barrier_read_t;
+
   itp_model      model;
   string         test_name;
   bit [63:0]     random_state;
@@ -315,6 +328,17 @@
   int            apb_waits;
   bit            apb_error;
   bit [31:0]     apb_data;
+  real           apb_setup_ns;
+  real           apb_done_ns;
+
+  // BARRIER
+  bit            barrier_writing;
+  bit [1:0]      barrier_next;
+  barrier_read_t barrier_reads[$];
+  departure_t    departures[$];
+  bit            log_departures;
+  int            rsp_ready_every;
+  int            barrier_changes_met;
 
   // ======================================================================
   // Random numbers
@@ -481,7 +505,7 @@
     fetch_req_valid  = drive_fetch_valid;
     fetch_req_thread = drive_fetch_valid ? drive_fetch_thread : random_bit();
     fetch_req_pc     = drive_fetch_valid ? program_pc_at(drive_fetch_thread, drive_fetch_position) : random_pc();
-    fetch_rsp_ready  = chance(rsp_ready_percent);
+    fetch_rsp_ready  = chance(rsp_ready_percent) || (rsp_ready_every > 0 && cycle % rsp_ready_every == 0);
 
     // update
     drive_update_valid = 1'b0;
@@ -805,9 +829,12 @@
     bit        matched;
     bit        may_skip;
     bit        may_queue;
+    bit        normal_hit;
     int        slot;
+    int        which;
     branch_t   branch;
     string     allowed;
+    barrier_state_e barrier;
 
     expected_valid = fetch_queue.size() > 0 && cycle >= fetch_queue[0].accepted + FETCH_LATENCY;
     if (fetch_rsp_valid !== expected_valid) begin
@@ -822,6 +849,8 @@
 
     request = fetch_queue.pop_front();
     slot    = ring_entry(request.serial);
+    if (log_departures)
+      departures.push_back('{request.accepted, request.thread, fetch_rsp_hit, $realtime + period_ns * 0.2});
 
     if (fetch_rsp_ckpt !== 5'(slot))
       fail($sformatf("thread %0d response checkpoint %0d, expected %0d", request.thread, fetch_rsp_ckpt, slot));
@@ -833,6 +862,16 @@
     if (!request.enable_known)
       outcomes.push_back('{default: '0});
 
+    // a barrier forces a miss, and a change of it shows in one place
+    barrier    = model.barrier_state(request.thread, request.accepted, which);
+    normal_hit = !unknown && outcomes.size() > 0;
+    foreach (outcomes[i])
+      if (!outcomes[i].hit)
+        normal_hit = 1'b0;
+    model.apply_barrier(barrier, outcomes, unknown);
+    if (which >= 0 && !request.killed)
+      check_barrier_change(request, which, normal_hit);
+
     matched   = 1'b0;
     may_skip  = 1'b0;
     may_queue = 1'b0;
@@ -896,6 +935,26 @@
     end
   endtask
 
+  // Requests of a thread that meet a change of its BARRIER bit in clk
+  // take the old value up to some request and the new one after it.
+  task automatic check_barrier_change(request_t request, int which, bit normal_hit);
+    bit value;
+    bit forced;
+    bit shows_new;
+    bit shows_old;
+    barrier_changes_met++;
+    value     = model.barrier_changes[request.thread][which].value;
+    forced    = !fetch_rsp_hit && normal_hit;
+    shows_new = value ? forced : fetch_rsp_hit;
+    shows_old = value ? fetch_rsp_hit : forced;
+    if (shows_new)
+      model.barrier_changes[request.thread][which].seen = 1'b1;
+    else if (shows_old && model.barrier_changes[request.thread][which].seen)
+      fail($sformatf("thread %0d request accepted in cycle %0d %s after an earlier request showed BARRIER%0d %s",
+                     request.thread, request.accepted, value ? "hit" : "was forced to miss",
+                     request.thread, value ? "set" : "cleared"));
+  endtask
+
   // ----------------------------------------------------------------------
   // Updates
   // ----------------------------------------------------------------------
@@ -1264,6 +1323,10 @@
     apb_pstrb   = write ? strobe : 4'b0000;
     apb_pprot   = protection;
     @(posedge pclk);
+    apb_setup_ns = $realtime;
+    if (barrier_writing)
+      for (int t = 0; t < 2; t++)
+        model.barrier_write(t, barrier_next[t], cycle);
     #1;
     apb_penable = 1'b1;
     apb_waits   = 0;
@@ -1284,6 +1347,9 @@
     apb_data  = apb_prdata;
     apb_error = apb_pslverr;
     @(posedge pclk);
+    apb_done_ns = $realtime;
+    if (barrier_writing)
+      model.barrier_close(cycle);
     #1;
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
@@ -1364,6 +1430,7 @@
     fetch_stop        = '{1 << 30, 1 << 30};
     fetch_insist      = 1'b0;
     rsp_ready_percent = 100;
+    rsp_ready_every   = 0;
     update_on         = 1'b1;
     update_hold       = '{1'b0, 1'b0};
     update_delay_min  = 0;
@@ -1592,6 +1659,13 @@
     apb_waits             = 0;
     apb_error             = 1'b0;
     apb_data              = '0;
+    apb_setup_ns          = 0.0;
+    apb_done_ns           = 0.0;
+    barrier_writing       = 1'b0;
+    barrier_next          = '0;
+    log_departures        = 1'b0;
+    rsp_ready_every       = 0;
+    barrier_changes_met   = 0;
     for (int t = 0; t < 2; t++)
       for (int c = 0; c < RING_ENTRIES; c++) begin
         fetch_order_of[t][c] = 0;
@@ -3432,12 +3506,10 @@
     model.enable_end_change(1'b1);
     check_register(REG_CONTROL, 32'h1, "CONTROL after writing 1");
 
-    // BARRIER reads zero and ignores writes
+    // BARRIER reads zero, and its fields are left to the barrier run
     expect_access(1'b0, REG_BARRIER, '0, 4'b0000, 3'b001, 1'b0, 0, 0, "read BARRIER");
     if (apb_data !== 32'h0)
       fail("BARRIER does not read zero");
-    expect_access(1'b1, REG_BARRIER, 32'hFFFF_FFFF, 4'b1111, 3'b001, 1'b0, 0, 0, "write BARRIER");
-    check_register(REG_BARRIER, 32'h0, "BARRIER after a write");
 
     // clk registers wait for the handshake
     expect_access(1'b0, REG_STATUS, '0, 4'b0000, 3'b001, 1'b0, 1, 20, "read STATUS");
@@ -3518,6 +3590,457 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // barrier: the revision B0 BARRIER word
+  // ----------------------------------------------------------------------
+
+  // Register rules of BARRIER, then forced misses on one thread while the
+  // other hits, with ACTIVE held until every older response has left the
+  // FIFO and falling after a clear. Updates resolve, repair and train
+  // under a barrier, and repeated forced misses of four contexts in one
+  // ITT set must leave all four in place. Last, presetn alone clears the
+  // barrier and rst_n alone keeps it.
+  //
+  // A write may take effect at the edge that ends its setup phase or at
+  // the one that completes it, and the two-flop synchronizer adds a cycle
+  // of doubt, so requests accepted between those edges may see either
+  // value. ACTIVE must read 1 in every read whose setup phase ends two clk
+  // and three pclk cycles after the last older response left, and 0 in
+  // every read that ends before it left.
+
+  localparam int ACTIVE_CLK_CYCLES  = 2;
+  localparam int ACTIVE_PCLK_CYCLES = 3;
+
+  task automatic wait_pclk(int count);
+    repeat (count) @(posedge pclk);
+  endtask
+
+  // a write with the given strobes and protection; only a privileged
+  // write with byte 0 changes the bits
+  task automatic write_barrier(bit [31:0] data, bit [3:0] strobe, bit [2:0] protection);
+    barrier_writing = protection[0] && strobe[0];
+    barrier_next    = data[1:0];
+    apb_access(1'b1, REG_BARRIER, data, strobe, protection);
+    barrier_writing = 1'b0;
+    if (apb_error !== !protection[0])
+      fail($sformatf("write of %h to BARRIER with pprot %b ended with pslverr %b", data, protection, apb_error));
+    if (apb_waits != 0)
+      fail($sformatf("write to BARRIER took %0d wait states", apb_waits));
+  endtask
+
+  task automatic read_barrier(output bit [31:0] value);
+    apb_access(1'b0, REG_BARRIER, '0, 4'b0000, 3'b001);
+    value = apb_data;
+    barrier_reads.push_back('{apb_setup_ns, apb_done_ns, apb_data});
+    if (apb_error)
+      fail("read of BARRIER ended with pslverr");
+    if (apb_waits != 0)
+      fail($sformatf("read of BARRIER took %0d wait states", apb_waits));
+    if ((value & 32'hFFFF_FCFC) != 0 || value[1:0] !== {model.barrier[1], model.barrier[0]})
+      fail($sformatf("BARRIER reads %h, expected bits 1:0 %b and no bit but 9 and 8 besides", value,
+                     {model.barrier[1], model.barrier[0]}));
+  endtask
+
+  task automatic expect_barrier(bit [31:0] expected, string what);
+    bit [31:0] value;
+    read_barrier(value);
+    if (value !== expected)
+      fail($sformatf("BARRIER reads %h %s, expected %h", value, what, expected));
+  endtask
+
+  // ACTIVE after a barrier was set: 0 until the last response accepted
+  // before the change surely left, 1 from the bound after the last one
+  // that may have been accepted before it
+  task automatic check_active_rise(bit thread, int which, real write_done_ns);
+    barrier_change_t change;
+    real             held_until;
+    real             free_from;
+    real             bound;
+    int              held_reads;
+    int              late_reads;
+    real             first_one;
+
+    change     = model.barrier_changes[thread][which];
+    held_until = -1.0;
+    free_from  = write_done_ns + 3.0 * period_ns;
+    foreach (departures[i]) begin
+      if (departures[i].accepted < change.early && departures[i].time_ns > held_until)
+        held_until = departures[i].time_ns;
+      if (departures[i].accepted <= change.late && departures[i].time_ns > free_from)
+        free_from = departures[i].time_ns;
+    end
+    bound      = free_from + ACTIVE_CLK_CYCLES * period_ns + ACTIVE_PCLK_CYCLES * pclk_period_ns;
+    held_reads = 0;
+    late_reads = 0;
+    first_one  = -1.0;
+    foreach (barrier_reads[i]) begin
+      if (barrier_reads[i].value[8 + thread] && first_one < 0.0)
+        first_one = barrier_reads[i].setup_ns;
+      if (barrier_reads[i].done_ns < held_until) begin
+        held_reads++;
+        if (barrier_reads[i].value[8 + thread])
+          fail($sformatf("ACTIVE%0d read 1 at %0.1f ns, before the last response accepted ahead of BARRIER%0d left at %0.1f ns",
+                         thread, barrier_reads[i].done_ns, thread, held_until));
+      end
+      if (barrier_reads[i].setup_ns >= bound) begin
+        late_reads++;
+        if (!barrier_reads[i].value[8 + thread])
+          fail($sformatf("ACTIVE%0d read 0 at %0.1f ns, though every older response had left by %0.1f ns",
+                         thread, barrier_reads[i].setup_ns, free_from));
+      end
+    end
+    if (late_reads == 0)
+      fail($sformatf("bench: no read of ACTIVE%0d after its bound", thread));
+    if (first_one >= 0.0)
+      $display("note: ACTIVE%0d first read as 1 in a read set up %0.1f pclk cycles after the last older response left; %0d reads before that read 0",
+               thread, (first_one - free_from) / pclk_period_ns, held_reads);
+  endtask
+
+  // the cleared bit reaches clk and comes back within the same bound
+  task automatic check_active_fall(bit thread, real write_done_ns);
+    real bound;
+    int  late_reads;
+    bound      = write_done_ns + (ACTIVE_CLK_CYCLES + 3) * period_ns + ACTIVE_PCLK_CYCLES * pclk_period_ns;
+    late_reads = 0;
+    foreach (barrier_reads[i])
+      if (barrier_reads[i].setup_ns >= bound) begin
+        late_reads++;
+        if (barrier_reads[i].value[8 + thread])
+          fail($sformatf("ACTIVE%0d still read 1 at %0.1f ns after BARRIER%0d was cleared at %0.1f ns",
+                         thread, barrier_reads[i].setup_ns, thread, write_done_ns));
+      end
+    if (late_reads == 0)
+      fail($sformatf("bench: no read of ACTIVE%0d after its bound", thread));
+  endtask
+
+  // responses and hits of a thread among requests accepted after a cycle
+  task automatic count_departures(bit thread, int after, output int responses, output int hits);
+    responses = 0;
+    hits      = 0;
+    foreach (departures[i])
+      if (departures[i].thread == thread && departures[i].accepted > after) begin
+        responses++;
+        if (departures[i].hit)
+          hits++;
+      end
+  endtask
+
+  // the thread must miss or hit throughout, the other must hit
+  task automatic check_barred(bit [1:0] barred, int after, string what);
+    int responses;
+    int hits;
+    for (int t = 0; t < 2; t++) begin
+      count_departures(t, after, responses, hits);
+      if (responses < 20)
+        fail($sformatf("bench: only %0d responses of thread %0d %s", responses, t, what));
+      else if (barred[t] && hits > 0)
+        fail($sformatf("thread %0d hit %0d times with BARRIER%0d set, %s", t, hits, t, what));
+      else if (!barred[t] && hits < responses / 2)
+        fail($sformatf("thread %0d hit only %0d of %0d times with BARRIER%0d clear, %s", t, hits, responses, t, what));
+    end
+  endtask
+
+  task automatic test_barrier();
+    barrier_registers();
+    barrier_drain();
+    barrier_training();
+    barrier_resets();
+  endtask
+
+  task automatic barrier_registers();
+    reset_block();
+    default_knobs();
+    expect_barrier(32'h0, "after presetn");
+
+    // privileged writes of byte 0 only
+    write_barrier(32'h3, 4'b1111, 3'b000);
+    expect_barrier(32'h0, "after a write without pprot[0]");
+    write_barrier(32'hFFFF_FFFF, 4'b1110, 3'b011);
+    expect_barrier(32'h0, "after a write with byte 0 off");
+
+    // both barriers with nothing in flight, then the read-only bits
+    write_barrier(32'hFFFF_FFFF, 4'b1111, 3'b001);
+    wait_pclk(6);
+    expect_barrier(32'h303, "with both barriers set and nothing in flight");
+    write_barrier(32'hFFFF_FFFC, 4'b1111, 3'b001);
+    wait_pclk(6);
+    expect_barrier(32'h0, "after both barriers were cleared");
+    write_barrier(32'h0000_0300, 4'b0011, 3'b101);
+    wait_pclk(6);
+    expect_barrier(32'h0, "after a write of ones to ACTIVE0 and ACTIVE1");
+
+    // one thread at a time
+    write_barrier(32'h1, 4'b0001, 3'b011);
+    wait_pclk(6);
+    expect_barrier(32'h101, "with BARRIER0 set");
+    write_barrier(32'h2, 4'b0001, 3'b001);
+    wait_pclk(6);
+    expect_barrier(32'h202, "with BARRIER1 set instead");
+    expect_access(1'b0, REG_BARRIER | 12'h003, '0, 4'b0000, 3'b000, 1'b0, 0, 0,
+                  "read BARRIER, bits 1:0 set, pprot 0");
+    if (apb_data !== 32'h202)
+      fail($sformatf("BARRIER read with address bits 1:0 set returns %h", apb_data));
+    write_barrier(32'h0, 4'b0001, 3'b001);
+    wait_pclk(6);
+    expect_barrier(32'h0, "after clearing");
+    check_counters();
+  endtask
+
+  // Both threads hit trained loops. With fetch_rsp_ready low the FIFO
+  // fills, its last entries of thread 1, and BARRIER0 is set. ACTIVE0
+  // must stay 0 while those responses leave one every 64 cycles, and rise
+  // although newer requests follow them.
+  task automatic barrier_drain();
+    bit [7:0]  sets0[$] = '{8'h2A, 8'h4B, 8'h6C};
+    bit [7:0]  sets1[$] = '{8'h8D, 8'hAE, 8'hCF};
+    bit [31:0] value;
+    int        start;
+    int        which;
+    int        older;
+    real       write_done;
+
+    reset_block();
+    default_knobs();
+    make_loop(0, 6, sets0);
+    make_loop(1, 6, sets1);
+    warm_loops(6000);
+
+    // the FIFO full of older responses, thread 1's last
+    departures.delete();
+    log_departures    = 1'b1;
+    rsp_ready_percent = 0;
+    fetch_mode        = 3;
+    start             = cycle;
+    while (fetch_queue.size() < FIFO_DEPTH && cycle - start < 100)
+      @(posedge clk);
+    wait_cycles(8);
+    if (fetch_queue.size() != FIFO_DEPTH || thread_in_flight(0) == 0 || fetch_queue[FIFO_DEPTH - 1].thread != 1)
+      fail($sformatf("bench: %0d responses held, not both threads' with thread 1's last", fetch_queue.size()));
+
+    // BARRIER0 set while they wait
+    fetch_mode = 0;
+    barrier_reads.delete();
+    write_barrier(32'h1, 4'b0001, 3'b001);
+    write_done = apb_done_ns;
+    which      = model.barrier_changes[0].size() - 1;
+    repeat (10)
+      read_barrier(value);
+
+    // older responses leave one at a time
+    rsp_ready_every = 64;
+    start           = cycle;
+    do begin
+      read_barrier(value);
+      older = 0;
+      foreach (fetch_queue[i])
+        if (fetch_queue[i].accepted <= model.barrier_changes[0][which].late)
+          older++;
+    end while (older > 0 && cycle - start < 1000);
+    repeat (4)
+      read_barrier(value);
+    rsp_ready_every   = 0;
+    rsp_ready_percent = 100;
+    check_active_rise(0, which, write_done);
+    foreach (barrier_reads[i])
+      if (barrier_reads[i].value[9])
+        fail("ACTIVE1 read 1 with BARRIER1 clear");
+
+    // thread 0 misses while thread 1 hits
+    wait_cycles(800);
+    check_barred(2'b01, model.barrier_changes[0][which].late, "under BARRIER0");
+
+    // clearing restores the hits
+    barrier_reads.delete();
+    write_barrier(32'h0, 4'b0001, 3'b001);
+    write_done = apb_done_ns;
+    which      = model.barrier_changes[0].size() - 1;
+    repeat (8)
+      read_barrier(value);
+    check_active_fall(0, write_done);
+    wait_cycles(800);
+    check_barred(2'b00, model.barrier_changes[0][which].late, "after BARRIER0 was cleared");
+
+    // thread 1 barred while thread 0 hits
+    barrier_reads.delete();
+    write_barrier(32'h2, 4'b0001, 3'b001);
+    write_done = apb_done_ns;
+    which      = model.barrier_changes[1].size() - 1;
+    repeat (8)
+      read_barrier(value);
+    check_active_rise(1, which, write_done);
+    wait_cycles(800);
+    check_barred(2'b10, model.barrier_changes[1][which].late, "under BARRIER1");
+
+    // both
+    write_barrier(32'h3, 4'b0001, 3'b001);
+    which = model.barrier_changes[0].size() - 1;
+    wait_cycles(800);
+    check_barred(2'b11, model.barrier_changes[0][which].late, "under both barriers");
+    write_barrier(32'h0, 4'b0001, 3'b001);
+    log_departures = 1'b0;
+    drain(3000);
+    check_counters();
+  endtask
+
+  // Four branches whose PCs and targets fold to zero keep the history at
+  // zero, so all four hash ITT set 0AB with their own tags. Under BARRIER0
+  // each is forced to miss eight times, and every miss is repaired and
+  // trained. A duplicate entry for one of them would evict another, so
+  // after the clear all four must hit, and the store must hold exactly
+  // four new entries.
+  task automatic barrier_training();
+    bit [47:0] pc;
+    int        start;
+    int        first;
+    int        found;
+
+    reset_block();
+    default_knobs();
+    clear_program(0);
+    for (int i = 0; i < 4; i++) begin
+      pc        = random_pc();
+      pc[19:11] = pc[10:2] ^ 9'h0AB;
+      pc[47:40] = pc[47:40] ^ fold8(pc);
+      program_pc[0].push_back(pc);
+      program_target[0].push_back(random_target(8'h00));
+    end
+    write_barrier(32'h1, 4'b0001, 3'b001);
+    wait_pclk(6);
+
+    // eight forced misses of each context
+    fetch_mode = 2;
+    fetch_on   = 1'b1;
+    start      = cycle;
+    while (position[0] < 32 && cycle - start < 4000)
+      @(posedge clk);
+    if (position[0] < 32)
+      fail($sformatf("thread 0 passed only %0d branches in %0d cycles under BARRIER0", position[0], cycle - start));
+    drain(2000);
+    if (model.hits != 0)
+      fail($sformatf("%0d hits under BARRIER0", model.hits));
+
+    // every context once more, without the barrier
+    write_barrier(32'h0, 4'b0001, 3'b001);
+    wait_pclk(6);
+    first = position[0];
+    response_log.delete();
+    log_responses = 1'b1;
+    fetch_stop[0] = first + 4;
+    fetch_on      = 1'b1;
+    wait_cycles(100);
+    drain(1000);
+    log_responses = 1'b0;
+    for (int i = 0; i < 4; i++) begin
+      found = logged_at(0, first + i);
+      if (found < 0)
+        fail($sformatf("thread 0 branch %0d did not respond after BARRIER0 was cleared", i));
+      else if (!response_log[found].hit || response_log[found].target != program_target_at(0, first + i))
+        fail($sformatf("thread 0 branch %0d of ITT set 0AB missed after its forced misses, as if a duplicate entry took its way", i));
+    end
+    if (model.allocations != 4)
+      fail($sformatf("bench: %0d store allocations in the model, expected 4", model.allocations));
+    check_counters();
+  endtask
+
+  // Both threads run one trained loop. presetn alone in mid-traffic must
+  // clear BARRIER0, with the first read right after it. rst_n alone must
+  // keep BARRIER0, ACTIVE0 must rise again, and once thread 1 has trained
+  // the loop again thread 0 must still miss it.
+  task automatic barrier_resets();
+    bit [7:0]  sets[$] = '{8'h17, 8'h71};
+    bit [31:0] value;
+    int        mark;
+    real       release_ns;
+    int        late_reads;
+
+    reset_block();
+    default_knobs();
+    make_loop(1, 6, sets);
+    clear_program(0);
+    program_pc[0]     = program_pc[1];
+    program_target[0] = program_target[1];
+    save_programs();
+    warm_loops(6000);
+    write_barrier(32'h1, 4'b0001, 3'b001);
+    wait_pclk(6);
+    expect_barrier(32'h101, "before presetn");
+
+    // presetn alone, fetch running
+    departures.delete();
+    log_departures = 1'b1;
+    @(posedge pclk);
+    #2;
+    presetn = 1'b0;
+    for (int t = 0; t < 2; t++)
+      model.barrier_write(t, 1'b0, cycle);
+    wait_pclk(2);
+    model.barrier_close(cycle);
+    mark = cycle;
+    wait_pclk(2);
+    #1;
+    presetn = 1'b1;
+    apb_access(1'b0, REG_BARRIER, '0, 4'b0000, 3'b001);
+    if (apb_error || apb_data !== 32'h0)
+      fail($sformatf("first read of BARRIER after presetn: pslverr %b, data %h, expected 0", apb_error, apb_data));
+    expect_barrier(32'h0, "after presetn");
+    wait_cycles(800);
+    check_barred(2'b00, mark, "after presetn");
+
+    // rst_n alone, fetch running
+    write_barrier(32'h1, 4'b0001, 3'b001);
+    wait_pclk(6);
+    expect_barrier(32'h101, "before rst_n");
+    fork
+      assert_rst_n(48);
+      begin
+        wait (rst_n === 1'b0);
+        fetch_on = 1'b0;
+        wait_pclk(1);
+        read_barrier(value);
+        if (!value[0])
+          fail("BARRIER0 cleared by rst_n");
+      end
+    join
+    release_ns = $realtime;
+    read_barrier(value);
+    if (!value[0])
+      fail("BARRIER0 reads 0 in the first access after rst_n");
+    barrier_reads.delete();
+    repeat (12)
+      read_barrier(value);
+    late_reads = 0;
+    foreach (barrier_reads[i])
+      if (barrier_reads[i].value[8]) begin
+        $display("note: ACTIVE0 first read as 1 in a read set up %0.1f pclk cycles after rst_n was released",
+                 (barrier_reads[i].setup_ns - release_ns) / pclk_period_ns);
+        break;
+      end
+    foreach (barrier_reads[i])
+      if (barrier_reads[i].setup_ns >= release_ns + 8 * pclk_period_ns) begin
+        late_reads++;
+        if (!barrier_reads[i].value[8])
+          fail($sformatf("ACTIVE0 reads 0 at %0.1f ns, more than 8 pclk cycles after rst_n was released",
+                         barrier_reads[i].setup_ns));
+      end
+    if (late_reads == 0)
+      fail("bench: no read of ACTIVE0 after rst_n");
+    wait_for_credits(400);
+
+    // thread 1 trains the loop again, thread 0 still misses it
+    restore_programs();
+    fetch_mode = 3;
+    warm_loops(6000);
+    departures.delete();
+    mark       = cycle;
+    fetch_mode = 0;
+    wait_cycles(800);
+    check_barred(2'b01, mark, "under BARRIER0 kept through rst_n");
+    write_barrier(32'h0, 4'b0001, 3'b001);
+    log_departures = 1'b0;
+    drain(3000);
+    check_counters();
+  endtask
+
+  // ----------------------------------------------------------------------
   // sweep: INVALIDATE with training in flight
   // ----------------------------------------------------------------------
 
@@ -3659,6 +4182,7 @@
       "arbitration": test_arbitration();
       "slots":       test_slots();
       "apb":         test_apb();
+      "barrier":     test_barrier();
       "sweep":       test_sweep();
       "random":      test_random();
       default:       fail($sformatf("unknown test %s", name));
@@ -3739,6 +4263,8 @@
     wait_cycles(10);
     if (order_checks > 0)
       $display("note: %0d BTB reads granted while the other port waited on their bank, order checked", order_checks);
+    if (barrier_changes_met > 0)
+      $display("note: %0d responses of requests that met a BARRIER change on its way to clk", barrier_changes_met);
     if (btb_ready_unexplained[0] + btb_ready_unexplained[1] > 0)
       $display("note: BTB ready low with no waiting read of its port in %0d and %0d quiet cycles",
                btb_ready_unexplained[0], btb_ready_unexplained[1]);
diff -ruN a/tb/itp_model_pkg.sv b/tb/itp_model_pkg.sv
--- a/tb/itp_model_pkg.sv
+++ b/tb/itp_model_pkg.sv
@@ -23,6 +23,7 @@
   localparam int BTB_BOUND     = 9;
   localparam int SYNC_CYCLES   = 2;
   localparam int SWEEP_CYCLES  = 256;
+  localparam int BARRIER_OPEN  = 1 << 30;
 
   // ======================================================================
   // Register map
@@ -404,6 +405,19 @@
 
   typedef enum int { UPDATE_DROPPED, UPDATE_SKIPPED, UPDATE_QUEUED } update_kind_e;
 
+  typedef enum int { BARRIER_OFF, BARRIER_EITHER, BARRIER_ON } barrier_state_e;
+
+  // A BARRIER bit written in pclk while clk was in cycles early to late.
+  // Requests accepted before early keep the old value, those accepted
+  // after late take the new one. Between them the change must show in
+  // one place, which seen records.
+  typedef struct {
+    int early;
+    int late;
+    bit value;
+    bit seen;
+  } barrier_change_t;
+
   // Predictions are numbered on the path from reset. A checkpoint id is
   // the number modulo the ring size, because the ring starts at entry 0.
   // A repair opens a new epoch, and a prediction reads the histories of
@@ -598,6 +612,10 @@
     bit          invalidate_seen;
     entry_t      deferred[$];
 
+    // BARRIER bits as written and their way to clk, both kept by rst_n
+    bit              barrier[2];
+    barrier_change_t barrier_changes[2][$];
+
     // counters, STATUS and whether they can still be predicted
     int unsigned predictions;
     int unsigned hits;
@@ -621,6 +639,7 @@
       threads[0] = new();
       threads[1] = new();
       enable     = 1'b1;
+      barrier    = '{1'b0, 1'b0};
       entries    = 0;
       reset();
     endfunction
@@ -707,6 +726,59 @@
       end
     endfunction
 
+    // ------------------------------------------------------------------
+    // BARRIER
+    // ------------------------------------------------------------------
+
+    function void barrier_write(bit thread, bit value, int early);
+      barrier_change_t change;
+      if (value == barrier[thread])
+        return;
+      barrier[thread] = value;
+      change.early    = early;
+      change.late     = BARRIER_OPEN;
+      change.value    = value;
+      change.seen     = 1'b0;
+      barrier_changes[thread].push_back(change);
+    endfunction
+
+    function void barrier_close(int late);
+      for (int t = 0; t < 2; t++)
+        foreach (barrier_changes[t][i])
+          if (barrier_changes[t][i].late == BARRIER_OPEN)
+            barrier_changes[t][i].late = late;
+    endfunction
+
+    // which names the change still open for this request, or -1
+    function barrier_state_e barrier_state(bit thread, int accepted, output int which);
+      bit value;
+      which = -1;
+      value = (barrier_changes[thread].size() > 0) ? !barrier_changes[thread][0].value : barrier[thread];
+      foreach (barrier_changes[thread][i]) begin
+        if (accepted > barrier_changes[thread][i].late) begin
+          value = barrier_changes[thread][i].value;
+        end else if (accepted >= barrier_changes[thread][i].early) begin
+          which = i;
+          return BARRIER_EITHER;
+        end else begin
+          break;
+        end
+      end
+      return value ? BARRIER_ON : BARRIER_OFF;
+    endfunction
+
+    // a forced miss is a table miss, so it joins or replaces the outcomes
+    function void apply_barrier(barrier_state_e state, ref outcome_t outcomes[$], ref bit unknown);
+      outcome_t miss;
+      miss = '{default: '0};
+      if (state == BARRIER_ON) begin
+        outcomes.delete();
+        unknown = 1'b0;
+      end
+      if (state != BARRIER_OFF)
+        outcomes.push_back(miss);
+    endfunction
+
     function void respond(bit thread, int serial, int seen_epoch, bit killed, bit hit,
                           bit [47:0] target, bit [95:0] lagged_history, bit may_skip, bit may_queue);
       if (hit)
