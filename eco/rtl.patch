diff -ru a/rtl/iecc.sv b/rtl/iecc.sv
--- a/rtl/iecc.sv
+++ b/rtl/iecc.sv
@@ -89,6 +89,7 @@
   logic [255:0]          wbuf_fill_data;
   logic [31:0]           wbuf_fill_be;
   logic                  wbuf_claim;
+  logic                  merge_due;
   logic                  drop_valid;
   logic [5:0]            drop_slot;
   logic                  done_valid;
@@ -269,6 +270,7 @@
     .wbuf_wr_data  (wbuf_fill_data),
     .wbuf_wr_be    (wbuf_fill_be),
     .wbuf_claim    (wbuf_claim),
+    .merge_due     (merge_due),
     .drop_valid    (drop_valid),
     .drop_slot     (drop_slot),
     .done_valid    (done_valid),
@@ -527,6 +529,7 @@
     .merge_be_rd_slot  (merge_be_rd_slot),
     .be_rd_data        (be_rd_data),
     .wbuf_claim        (wbuf_claim),
+    .merge_due         (merge_due),
     .err_ce            (err_ce),
     .err_ue            (err_ue),
     .err_syndrome      (err_syndrome),
diff -ru a/rtl/iecc_req_in.sv b/rtl/iecc_req_in.sv
--- a/rtl/iecc_req_in.sv
+++ b/rtl/iecc_req_in.sv
@@ -21,6 +21,7 @@
   output logic [255:0] wbuf_wr_data,
   output logic [31:0]  wbuf_wr_be,
   input  logic         wbuf_claim,
+  input  logic         merge_due,
 
   input  logic         drop_valid,
   input  logic [5:0]   drop_slot,
@@ -36,6 +37,7 @@
 );
 
   logic         ready_q;
+  logic         write_open;
   logic         accept;
 
   logic         in_valid_q;
@@ -73,7 +75,11 @@
   // Port registers
   // ---------------------------------------------------------------------------
 
-  assign us_req_ready = ready_q & ~rst & ~fc_block;
+  // The second beat of a write holds its slot and queue entry from the first
+  // beat, so it only waits for a merge that takes the write-buffer port at the
+  // edge after it is taken.
+  assign write_open   = in_valid_q ? (in_write_q & ~second_q) : second_q;
+  assign us_req_ready = (ready_q | (write_open & ~merge_due)) & ~rst & ~fc_block;
   assign accept       = us_req_valid & us_req_ready;
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/iecc_rpath.sv b/rtl/iecc_rpath.sv
--- a/rtl/iecc_rpath.sv
+++ b/rtl/iecc_rpath.sv
@@ -57,6 +57,7 @@
   output logic [5:0]            merge_be_rd_slot,
   input  logic [63:0]           be_rd_data,
   output logic                  wbuf_claim,
+  output logic                  merge_due,
 
   output logic [3:0]            err_ce,
   output logic [3:0]            err_ue,
@@ -535,6 +536,10 @@
   // the merge, which is as far ahead as the registered request ready needs.
   assign wbuf_claim = s1_valid_q & (s1_kind_q == KIND_RMW);
 
+  // A beat of a read-modify-write in the decode stage merges at the next edge
+  // unless a squash drops it.
+  assign merge_due = s2_valid_q & (s2_kind_q == KIND_RMW);
+
   // ---------------------------------------------------------------------------
   // Output port
   // ---------------------------------------------------------------------------
