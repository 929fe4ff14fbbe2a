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
@@ -90,11 +91,11 @@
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
