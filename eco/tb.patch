--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -135,6 +135,7 @@
   // ===========================================================================
 
   typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
+  typedef enum int {FRAME_PAIRS, FRAME_DROPPING, FRAME_CLEAN, FRAME_SINGLE} frame_kind_t;
 
   src_beat_t     src_q[$];
   bit            next_rst_n            = 1'b0;
@@ -163,6 +164,7 @@
   int            frames_checked        = 0;
   int            completed_since_reset = 0;
   int            core_resets           = 0;
+  longint        core_reset_cycle      = -1;
   int            beats_accepted        = 0;
   int            status_checks         = 0;
   longint        last_accept           = 0;
@@ -342,7 +344,7 @@
       fr.expected = model.pop_result();
       fr.modeled  = 1'b1;
       if (fr.expected.dropped != 0)
-        drop_snapshot_coming();
+        drop_snapshot_coming(fr);
       if (fr.delivered)
         compare_frame(fr);
     end
@@ -355,6 +357,7 @@
   function automatic void core_reset_seen();
     fme_tb_frame marker;
     core_resets++;
+    core_reset_cycle = cycle;
     if (cur_frame != null)
       cur_frame.discarded = 1'b1;
     cur_frame = null;
@@ -614,6 +617,8 @@
   bit            shadow_list_drop    = 1'b0;
   bit            list_drop_unknown   = 1'b0;
   bit            drop_snapshot_due   = 1'b0;
+  fme_tb_frame   drop_frame_due      = null;
+  longint        list_drop_cleared   = -1;
   logic          ahb_irq_q[$];
   bit            fabric_reset_prev = 1'b1;
   bit            fabric_was_reset = 1'b0;
@@ -682,22 +687,41 @@
     shadow_drop_irq_en = 1'b0;
     shadow_list_drop   = 1'b0;
     list_drop_unknown  = drop_snapshot_due;
+    list_drop_cleared  = cycle;
   endfunction
 
   // LIST_DROP is predicted only while no snapshot with dropped records can
   // still arrive. A test that has seen the last snapshot states the value.
-  function automatic void drop_snapshot_coming();
+  function automatic void drop_snapshot_coming(fme_tb_frame fr);
     drop_snapshot_due = 1'b1;
+    drop_frame_due    = fr;
     if (!shadow_list_drop)
       list_drop_unknown = 1'b1;
   endfunction
 
   function automatic void list_drop_known(bit value);
     drop_snapshot_due = 1'b0;
+    drop_frame_due    = null;
     list_drop_unknown = 1'b0;
     shadow_list_drop  = value;
   endfunction
 
+  // A frame with dropped records sets LIST_DROP by its own snapshot or by the
+  // mark of the snapshot that replaced it, so once STAT_FRAME shows that frame
+  // or a later one, LIST_DROP is set. A clear, a fabric reset or a core reset
+  // after the frame ended leaves the value open.
+  function automatic void stat_frame_seen(int count);
+    fme_tb_frame fr;
+    if (!drop_snapshot_due || drop_frame_due == null || count == 0 || !frame_by_count.exists(count))
+      return;
+    fr = frame_by_count[count];
+    if (fr.index < drop_frame_due.index)
+      return;
+    if (list_drop_cleared >= drop_frame_due.t_last || core_reset_cycle >= drop_frame_due.t_last)
+      return;
+    list_drop_known(1'b1);
+  endfunction
+
   function automatic void remember_config(config_t cfg);
     if (cfg_of_tag.exists(int'(cfg.tag))) begin
       if (cfg_of_tag[int'(cfg.tag)] != cfg)
@@ -719,6 +743,7 @@
     end else if (addr == REG_STATUS && data[2]) begin
       shadow_list_drop  = 1'b0;
       list_drop_unknown = drop_snapshot_due;
+      list_drop_cleared = cycle;
     end
   endfunction
 
@@ -732,7 +757,7 @@
       value = live_reg[addr];
     else begin
       case (addr)
-        REG_ID:         value = 32'h464D_4502;
+        REG_ID:         value = 32'h464D_4503;
         REG_CTRL:       value = {29'd0, shadow_drop_irq_en, shadow_irq_en, 1'b0};
         REG_STATUS: begin
           value[2] = shadow_list_drop;
@@ -804,6 +829,8 @@
       shadow_write(op.addr, op.data);
     else begin
       ahb_read_q.push_back(ahb_hrdata);
+      if (op.addr[11:2] == REG_STAT_FRAME[11:2])
+        stat_frame_seen(int'(ahb_hrdata[15:0]));
       shadow_read(op.addr, value, care);
       if ((ahb_hrdata & care) !== (value & care))
         fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", op.addr, ahb_hrdata, value, care));
@@ -3626,6 +3653,275 @@
     endtask
 
     // -------------------------------------------------------------------------
+    // list_drop_replaced
+    // -------------------------------------------------------------------------
+
+    // Frames end at least 19 core cycles apart, which is about the length of
+    // a status transfer, so no snapshot is replaced while the fabric runs. A
+    // fabric reset holds the open transfer for as long as it lasts, and the
+    // frames that end meanwhile replace one another.
+    task automatic fabric_hold();
+      ahb_lock();
+      @(posedge ahb_hclk);
+      next_hresetn = 1'b0;
+      next_hsel    = 1'b0;
+      next_htrans  = 2'b00;
+      repeat (4)
+        @(posedge ahb_hclk);
+    endtask
+
+    // The queued transfers start in the first cycle after the release
+    task automatic fabric_release_then_go();
+      ahb_op_t ops[$];
+      ops = ops_q;
+      ops_q.delete();
+      ahb_burst(ops, 1'b1);
+      ahb_busy = 1'b0;
+    endtask
+
+    function automatic void send_single();
+      logic [287:0]  beats[$];
+      frame_expect_t want;
+      want         = expect_none();
+      want.dropped = 0;
+      beats.push_back(beat_at(20.0 + 1880.0 * rng.uniform(), 20.0 + 1040.0 * rng.uniform(), rng.desc()));
+      send(beats, 0, 0, 1'b0, add_expect(want));
+    endfunction
+
+    task automatic send_kind(frame_kind_t kind);
+      case (kind)
+        FRAME_PAIRS:    send_drop_pairs();
+        FRAME_DROPPING: send_drop_queries(70);
+        FRAME_CLEAN:    send_drop_queries(40);
+        default:        send_single();
+      endcase
+    endtask
+
+    // The first frame's snapshot is copied and waits for the fabric. Every
+    // later one waits in the core and replaces the one before it.
+    task automatic held_frames(frame_kind_t kinds[$], output fme_tb_frame ended[$]);
+      ended.delete();
+      wait_core(60);
+      fabric_hold();
+      list_drop_known(1'b0);
+      foreach (kinds[n]) begin
+        send_kind(kinds[n]);
+        wait_idle(20000);
+        ended.push_back(all_frames[all_frames.size() - 1]);
+      end
+    endtask
+
+    // STAT_FRAME in every cycle from the release: 0, the first frame's
+    // snapshot, then the last frame's, and never a replaced one
+    task automatic release_and_trace(fme_tb_frame ended[$]);
+      int held;
+      int last;
+      int stage;
+      int count;
+
+      held = ended[0].count;
+      last = ended[ended.size() - 1].count;
+      for (int n = 0; n < 24; n++)
+        op_read(REG_STAT_FRAME);
+      fabric_release_then_go();
+      stage = 0;
+      foreach (ahb_read_q[n]) begin
+        count = int'(ahb_read_q[n][15:0]);
+        if (count == last)
+          stage = 2;
+        else if (count == held && stage <= 1)
+          stage = 1;
+        else if (count != 0 || stage != 0)
+          fail($sformatf("STAT_FRAME shows frame count %0d after the release, where only %0d and then %0d may arrive",
+                         count, held, last));
+      end
+      if (stage != 2)
+        fail($sformatf("the snapshot of frame count %0d did not arrive within 24 fabric cycles of the release", last));
+    endtask
+
+    // Once the last snapshot is in, STAT_LIST and STAT_EST give the last
+    // frame's figures and FRAME_DONE is set
+    task automatic check_settled(string what, bit dropped);
+      logic [31:0] status;
+      int          shown_tag;
+
+      check_last_status(1'b0, shown_tag);
+      reg_read(REG_STATUS, status);
+      if (status[2:1] != {dropped, 1'b1})
+        fail($sformatf("STATUS %08h after %s, LIST_DROP %0b expected", status, what, dropped));
+      list_drop_known(dropped);
+    endtask
+
+    task automatic run_list_drop_replaced();
+      fme_tb_frame ended[$];
+      fme_tb_frame dropping;
+      fme_tb_frame single;
+      logic [31:0] status;
+      longint      start;
+      bit          raised;
+      realtime     phase;
+      int          setter;
+      int          replaced;
+      int          sent_after;
+      int          count;
+
+      // Run alone, or after another test of the same run
+      if (!next_hresetn) begin
+        power_up(1'b0);
+        probe();
+      end
+      src_gap_percent        = 0;
+      ready_mode             = READY_HIGH;
+      drop_cfg               = config_with_tag('hE1);
+      drop_cfg.ratio         = 250;
+      drop_cfg.max_iter      = 2;
+      drop_cfg.grow_interval = 1;
+      drop_cfg.seed          = 32'(rng.next());
+      reg_write(REG_CTRL, 32'h0);
+      apply_config(drop_cfg, 1'b1);
+      set_core_tag('hE1);
+
+      // B with drops and C without end while A's transfer is open
+      held_frames('{FRAME_PAIRS, FRAME_DROPPING, FRAME_SINGLE}, ended);
+      release_and_trace(ended);
+      check_settled("a replaced snapshot with drops", 1'b1);
+
+      // A frame with drops sent, LIST_DROP cleared, then two frames without
+      drop_frame(70);
+      reg_read(REG_STATUS, status);
+      if (!status[2])
+        fail("LIST_DROP not set by a frame with drops");
+      reg_write(REG_STATUS, 32'h4);
+      list_drop_known(1'b0);
+      send_single();
+      send_single();
+      wait_idle(20000);
+      check_settled("two frames without drops after a clear", 1'b0);
+
+      // B and C without drops
+      held_frames('{FRAME_PAIRS, FRAME_CLEAN, FRAME_SINGLE}, ended);
+      release_and_trace(ended);
+      check_settled("a replaced snapshot without drops", 1'b0);
+
+      // Three replaced snapshots, the first with drops
+      held_frames('{FRAME_PAIRS, FRAME_DROPPING, FRAME_SINGLE, FRAME_SINGLE, FRAME_SINGLE}, ended);
+      release_and_trace(ended);
+      check_settled("three replaced snapshots, one with drops", 1'b1);
+
+      // A waits with drops behind the held transfer, and B ends on each core
+      // edge around A's copy load. LIST_DROP is cleared as soon as irq shows
+      // it set, which is before B's own snapshot can arrive, and B has no
+      // drops, so it must stay clear.
+      //
+      // Each round starts where a core edge follows a fabric edge by 50 to
+      // 220 ps. The edges of the two clocks then fall in the same order in
+      // every round, so each step of the delay moves B's end by exactly one
+      // core cycle against the copy load, and one step lands on it.
+      replaced   = 0;
+      sent_after = 0;
+      for (int delay = 4; delay <= 20; delay++) begin
+        held_frames('{FRAME_PAIRS, FRAME_DROPPING}, ended);
+        dropping = ended[1];
+        op_write(REG_CTRL, 32'h4);
+        do begin
+          @(posedge ahb_hclk);
+          phase = $realtime;
+          @(posedge core_clk);
+          phase = $realtime - phase;
+        end while (phase < 0.05 || phase > 0.22);
+        fork
+          begin
+            wait_core(delay);
+            send_single();
+          end
+          begin
+            repeat (5)
+              @(posedge ahb_hclk);
+            fabric_release_then_go();
+            start = cycle;
+            while (irq !== 1'b1 && cycle - start < 400)
+              @(posedge ahb_hclk);
+            raised = irq;
+            op_write(REG_STATUS, 32'h4);
+            op_read(REG_STAT_FRAME);
+            ahb_go();
+          end
+        join
+        wait_idle(20000);
+        single = all_frames[all_frames.size() - 1];
+        setter = int'(ahb_read_q[0][15:0]);
+        if (!raised)
+          fail("LIST_DROP not set by a waiting snapshot with drops or by the one that replaced it");
+        else if (setter == dropping.count)
+          sent_after++;
+        else if (setter == single.count)
+          replaced++;
+        else
+          fail($sformatf("LIST_DROP set with frame count %0d, neither %0d nor %0d", setter, dropping.count,
+                         single.count));
+        check_settled("a frame that ended around the copy load", 1'b0);
+      end
+      $display("frame ends around the copy load: %0d replaced the waiting snapshot, %0d were sent after it",
+               replaced, sent_after);
+      if (replaced == 0 || sent_after == 0)
+        fail("the frame ends did not cross the copy load");
+      reg_write(REG_CTRL, 32'h0);
+
+      // Core reset alone while C waits with the mark. The reset drops both, so
+      // the first frame after it sets nothing. The fabric reset has left the
+      // holding copy at the defaults, which the core loads after its reset.
+      held_frames('{FRAME_PAIRS, FRAME_DROPPING, FRAME_SINGLE}, ended);
+      for (int n = 0; n < 12; n++) begin
+        op_read(REG_STATUS);
+        op_read(REG_STAT_FRAME);
+      end
+      fork
+        fabric_release_then_go();
+        begin
+          wait_core(8);
+          core_reset_pulse(4);
+        end
+      join
+      set_core_tag(0);
+      for (int n = 0; n < ahb_read_q.size(); n += 2) begin
+        count = int'(ahb_read_q[n + 1][15:0]);
+        if (ahb_read_q[n][2] !== 1'b0)
+          fail($sformatf("STATUS %08h across a core reset that dropped a marked snapshot", ahb_read_q[n]));
+        if (count != 0 && count != ended[0].count)
+          fail($sformatf("STAT_FRAME shows frame count %0d across a core reset, where only %0d may arrive", count,
+                         ended[0].count));
+      end
+      send_single();
+      wait_idle(20000);
+      check_settled("the first frame after a core reset", 1'b0);
+
+      // Fabric reset alone while the mark is in the holding copy. A's own
+      // drops set LIST_DROP, the reset clears it, and D's snapshot sets it
+      // again by its mark alone.
+      apply_config(drop_cfg, 1'b1);
+      set_core_tag('hE1);
+      send_drop_pairs();
+      wait_idle(20000);
+      held_frames('{FRAME_DROPPING, FRAME_PAIRS, FRAME_DROPPING, FRAME_SINGLE}, ended);
+      for (int n = 0; n < 4; n++)
+        op_read(REG_STATUS);
+      fabric_release_then_go();
+      if (ahb_read_q[0][2:1] != 2'b00 || ahb_read_q[2][2:1] != 2'b11)
+        fail($sformatf("STATUS %08h in the first cycle after the release, %08h on the third", ahb_read_q[0],
+                       ahb_read_q[2]));
+      for (int n = 0; n < 6; n++)
+        op_read(REG_STATUS);
+      fabric_reset_then_go(12);
+      if (ahb_read_q[0][2:1] != 2'b00 || ahb_read_q[2][2:1] != 2'b11)
+        fail($sformatf("STATUS %08h in the first cycle after a fabric reset, %08h on the third", ahb_read_q[0],
+                       ahb_read_q[2]));
+      foreach (ahb_read_q[n])
+        if (ahb_read_q[n][2] !== ahb_read_q[n][1])
+          fail($sformatf("STATUS %08h while a marked snapshot arrives", ahb_read_q[n]));
+      check_settled("a marked snapshot sent after a fabric reset", 1'b1);
+    endtask
+
+    // -------------------------------------------------------------------------
     // Test names
     // -------------------------------------------------------------------------
 
@@ -3649,6 +3945,7 @@
         "solver_edges":   run_solver_edges();
         "cell_edges":     run_cell_edges();
         "core_reset_hold": run_core_reset_hold();
+        "list_drop_replaced": run_list_drop_replaced();
         default:          abort($sformatf("unknown test %s", name));
       endcase
     endtask
