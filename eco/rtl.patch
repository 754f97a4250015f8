--- a/rtl/stlb.sv
+++ b/rtl/stlb.sv
@@ -586,6 +586,7 @@
   logic                               count_enable;
   logic                               clear_counters;
   logic                               stlb_perr_valid;
+  logic                               stlb_perr_both;
   logic                               stlb_perr_bank;
   logic [1:0]                         stlb_perr_way;
   logic [SET_W-1:0]                   stlb_perr_set;
@@ -615,6 +616,7 @@
 
   // parity error report, bank 0 first
   assign stlb_perr_valid = |bank_perr_valid;
+  assign stlb_perr_both = &bank_perr_valid;
   assign stlb_perr_bank = ~bank_perr_valid[0];
   assign stlb_perr_way = bank_perr_valid[0] ? bank_perr_way[0] : bank_perr_way[1];
   assign stlb_perr_set = bank_perr_valid[0] ? bank_perr_set[0] : bank_perr_set[1];
@@ -641,6 +643,7 @@
     .wc_inject        (wc_inject),
     .wc_inject_done   (wc_inject_done),
     .stlb_perr_valid  (stlb_perr_valid),
+    .stlb_perr_both   (stlb_perr_both),
     .stlb_perr_bank   (stlb_perr_bank),
     .stlb_perr_way    (stlb_perr_way),
     .stlb_perr_set    (stlb_perr_set),
--- a/rtl/stlb_csr.sv
+++ b/rtl/stlb_csr.sv
@@ -35,6 +35,7 @@
 
   // parity errors
   input  logic                       stlb_perr_valid,
+  input  logic                       stlb_perr_both,
   input  logic                       stlb_perr_bank,
   input  logic [1:0]                 stlb_perr_way,
   input  logic [SET_W-1:0]           stlb_perr_set,
@@ -255,7 +256,9 @@
   end
 
   // PERR_LOG
-  // An error in the cycle of a log clear is kept as the new first error.
+  // An error in the cycle of a log clear is kept as the new first error. OVERFLOW means that at
+  // least one reported error is not in the log: a walk-cache error beside a logged STLB error, or
+  // bank 1 beside a logged bank 0 (release 1.1; release 1.0 left OVERFLOW clear for two banks).
   assign log_empty = ~perr_valid | clear_log;
 
   always_ff @(posedge clk) begin
@@ -268,7 +271,7 @@
       perr_set <= '0;
     end else if (log_empty && stlb_perr_valid) begin
       perr_valid <= 1'b1;
-      perr_overflow <= wc_perr_valid;
+      perr_overflow <= wc_perr_valid | stlb_perr_both;
       perr_unit <= 1'b0;
       perr_where <= {1'b0, stlb_perr_bank};
       perr_way <= stlb_perr_way;
