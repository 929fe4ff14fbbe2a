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
