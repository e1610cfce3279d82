--- a/rtl/fme_pkg.sv
+++ b/rtl/fme_pkg.sv
@@ -59,7 +59,7 @@
   localparam logic [11:0] REG_STAT_LIST   = 12'h044;
   localparam logic [11:0] REG_STAT_EST    = 12'h048;
 
-  localparam logic [31:0] ID_VALUE        = 32'h464D_4501;
+  localparam logic [31:0] ID_VALUE        = 32'h464D_4502;
 
   // ---------------------------------------------------------------------------
   // Configuration as the core uses it
--- a/rtl/fme_regs.sv
+++ b/rtl/fme_regs.sv
@@ -226,24 +226,39 @@
   // ---------------------------------------------------------------------------
 
   logic    irq_en;
+  logic    drop_irq_en;
   logic    frame_done;
+  logic    list_drop;
   status_t stat;
 
   logic    irq_en_next;
+  logic    drop_irq_en_next;
   logic    frame_done_next;
+  logic    list_drop_set;
+  logic    list_drop_next;
 
-  assign irq_en_next     = write_ctrl ? hwdata[1] : irq_en;
-  assign frame_done_next = status_load | (frame_done & ~(write_status & hwdata[1]));
+  assign irq_en_next      = write_ctrl ? hwdata[1] : irq_en;
+  assign drop_irq_en_next = write_ctrl ? hwdata[2] : drop_irq_en;
+  assign frame_done_next  = status_load | (frame_done & ~(write_status & hwdata[1]));
+
+  // A snapshot that arrives with dropped records wins over a clear on the
+  // same edge, as FRAME_DONE does
+  assign list_drop_set  = status_load & (status_copy.dropped != '0);
+  assign list_drop_next = list_drop_set | (list_drop & ~(write_status & hwdata[2]));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_en     <= 1'b0;
-      frame_done <= 1'b0;
-      irq        <= 1'b0;
+      irq_en      <= 1'b0;
+      drop_irq_en <= 1'b0;
+      frame_done  <= 1'b0;
+      list_drop   <= 1'b0;
+      irq         <= 1'b0;
     end else begin
-      irq_en     <= irq_en_next;
-      frame_done <= frame_done_next;
-      irq        <= frame_done_next & irq_en_next;
+      irq_en      <= irq_en_next;
+      drop_irq_en <= drop_irq_en_next;
+      frame_done  <= frame_done_next;
+      list_drop   <= list_drop_next;
+      irq         <= (frame_done_next & irq_en_next) | (list_drop_next & drop_irq_en_next);
     end
   end
 
@@ -279,11 +294,13 @@
       end
       REG_CTRL[11:2]: begin
         read_value[1] = irq_en;
-        write_mask    = 32'h0000_0002;
+        read_value[2] = drop_irq_en;
+        write_mask    = 32'h0000_0006;
       end
       REG_STATUS[11:2]: begin
         read_value[0] = apply_pending_next;
         read_value[1] = frame_done_next;
+        read_value[2] = list_drop_next;
       end
       REG_CELL_RECIP[11:2]: begin
         read_value = {live_cfg.recip_y, live_cfg.recip_x};
