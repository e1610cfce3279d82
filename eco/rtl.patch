diff -ruN a/rtl/fme.sv b/rtl/fme.sv
--- a/rtl/fme.sv
+++ b/rtl/fme.sv
@@ -354,6 +354,7 @@
   logic               apply_pending_next;
   logic               status_load;
   status_t            status_copy;
+  logic               status_copy_mark;
 
   // The frame count is kept by the crossing unit
   assign status_now.frame_count = '0;
@@ -380,7 +381,8 @@
     .apply_pending (apply_pending),
     .apply_pending_next (apply_pending_next),
     .status_load   (status_load),
-    .status_copy   (status_copy)
+    .status_copy   (status_copy),
+    .status_mark   (status_copy_mark)
   );
 
   fme_regs u_regs (
@@ -403,7 +405,8 @@
     .apply_pending (apply_pending),
     .apply_pending_next (apply_pending_next),
     .status_load   (status_load),
-    .status_copy   (status_copy)
+    .status_copy   (status_copy),
+    .status_mark   (status_copy_mark)
   );
 
   // Scan outputs until the chains are stitched
diff -ruN a/rtl/fme_cdc.sv b/rtl/fme_cdc.sv
--- a/rtl/fme_cdc.sv
+++ b/rtl/fme_cdc.sv
@@ -26,7 +26,8 @@
   output logic    apply_pending,
   output logic    apply_pending_next,
   output logic    status_load,
-  output status_t status_copy
+  output status_t status_copy,
+  output logic    status_mark
 );
 
   // ---------------------------------------------------------------------------
@@ -184,6 +185,8 @@
   logic        stat_ack;
   logic        core_stat_ack;
   logic        stat_copy_load;
+  logic        snapshot_dropped;
+  logic        snapshot_mark;
 
   fme_sync u_stat_ack_sync (
     .clk   (core_clk),
@@ -229,10 +232,26 @@
     end
   end
 
+  // A snapshot that a newer one replaces before its copy load is never sent.
+  // The mark keeps whether any replaced snapshot dropped records, so that
+  // the snapshot that is sent sets LIST_DROP for it. It clears at every copy
+  // load, also one at the same edge as a frame end, since that copy takes
+  // the older snapshot with its mark. The mark has no reset of its own: it
+  // is held only while a snapshot waits, and a core reset clears
+  // snapshot_new, which clears the mark one edge later. A copy load on the
+  // first edge of the reset can still take the mark, but that copy is never
+  // sent, because the reset clears stat_start.
+  assign snapshot_dropped = snapshot.dropped != '0;
+
+  always_ff @(posedge core_clk) begin
+    snapshot_mark <= snapshot_new & ~stat_copy_load & (snapshot_mark | (frame_release & snapshot_dropped));
+  end
+
   // Holding copy, never reset
   always_ff @(posedge core_clk) begin
     if (stat_copy_load) begin
       status_copy <= snapshot;
+      status_mark <= snapshot_mark;
     end
   end
 
diff -ruN a/rtl/fme_pkg.sv b/rtl/fme_pkg.sv
--- a/rtl/fme_pkg.sv
+++ b/rtl/fme_pkg.sv
@@ -59,7 +59,7 @@
   localparam logic [11:0] REG_STAT_LIST   = 12'h044;
   localparam logic [11:0] REG_STAT_EST    = 12'h048;
 
-  localparam logic [31:0] ID_VALUE        = 32'h464D_4502;
+  localparam logic [31:0] ID_VALUE        = 32'h464D_4503;
 
   // ---------------------------------------------------------------------------
   // Configuration as the core uses it
diff -ruN a/rtl/fme_regs.sv b/rtl/fme_regs.sv
--- a/rtl/fme_regs.sv
+++ b/rtl/fme_regs.sv
@@ -28,7 +28,8 @@
   input  logic        apply_pending,
   input  logic        apply_pending_next,
   input  logic        status_load,
-  input  status_t     status_copy
+  input  status_t     status_copy,
+  input  logic        status_mark
 );
 
   // ---------------------------------------------------------------------------
@@ -241,9 +242,10 @@
   assign drop_irq_en_next = write_ctrl ? hwdata[2] : drop_irq_en;
   assign frame_done_next  = status_load | (frame_done & ~(write_status & hwdata[1]));
 
-  // A snapshot that arrives with dropped records wins over a clear on the
-  // same edge, as FRAME_DONE does
-  assign list_drop_set  = status_load & (status_copy.dropped != '0);
+  // A snapshot that arrives with dropped records, its own or those of the
+  // snapshots it replaced, wins over a clear on the same edge, as FRAME_DONE
+  // does
+  assign list_drop_set  = status_load & ((status_copy.dropped != '0) | status_mark);
   assign list_drop_next = list_drop_set | (list_drop & ~(write_status & hwdata[2]));
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/fme_revision.sv b/rtl/fme_revision.sv
--- a/rtl/fme_revision.sv
+++ b/rtl/fme_revision.sv
@@ -10,15 +10,16 @@
 // keep all sixteen cells and the eight nets (dont-touch), so that the
 // constant is never folded into the read logic.
 //
-// Revision 0x02 (release 1.2's ID, 0x464D4502): bit 1 is high, the rest low.
+// Revision 0x03 (release 1.4's ID, 0x464D4503): bits 0 and 1 are high, the
+// rest low.
 
 module fme_revision (
   output logic [7:0] rev
 );
 
-  // Bit 0: low
-  TIEHIx1_ASAP7_75t_R u_rev_hi_0 (.H ());
-  TIELOx1_ASAP7_75t_R u_rev_lo_0 (.L (rev[0]));
+  // Bit 0: high
+  TIEHIx1_ASAP7_75t_R u_rev_hi_0 (.H (rev[0]));
+  TIELOx1_ASAP7_75t_R u_rev_lo_0 (.L ());
 
   // Bit 1: high
   TIEHIx1_ASAP7_75t_R u_rev_hi_1 (.H (rev[1]));
