--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -77,6 +77,7 @@
   localparam int QUIET_GAP = 20;
 
   string         test_name      = "workload";
+  string         then_name      = "";
   int            seed           = 1;
   fme_tb_rng     rng            = null;
   fme_model      model          = null;
@@ -337,6 +338,8 @@
       end
       fr.expected = model.pop_result();
       fr.modeled  = 1'b1;
+      if (fr.expected.dropped != 0)
+        drop_snapshot_coming();
       if (fr.delivered)
         compare_frame(fr);
     end
@@ -588,6 +591,12 @@
   logic [31:0]   live_reg[int];
   bit            shadow_irq_en    = 1'b0;
   logic [2:0]   irq_en_history    = '0;
+  bit            shadow_drop_irq_en  = 1'b0;
+  logic [2:0]    drop_irq_en_history = '0;
+  bit            shadow_list_drop    = 1'b0;
+  bit            list_drop_unknown   = 1'b0;
+  bit            drop_snapshot_due   = 1'b0;
+  logic          ahb_irq_q[$];
   bit            fabric_reset_prev = 1'b1;
   bit            fabric_was_reset = 1'b0;
   int            fabric_resets    = 0;
@@ -651,7 +660,24 @@
   function automatic void shadow_reset();
     for (int addr = 'h10; addr <= 'h34; addr += 4)
       live_reg[addr] = reg_of_config(CONFIG_DEFAULT, 12'(addr));
-    shadow_irq_en = 1'b0;
+    shadow_irq_en      = 1'b0;
+    shadow_drop_irq_en = 1'b0;
+    shadow_list_drop   = 1'b0;
+    list_drop_unknown  = drop_snapshot_due;
+  endfunction
+
+  // LIST_DROP is predicted only while no snapshot with dropped records can
+  // still arrive. A test that has seen the last snapshot states the value.
+  function automatic void drop_snapshot_coming();
+    drop_snapshot_due = 1'b1;
+    if (!shadow_list_drop)
+      list_drop_unknown = 1'b1;
+  endfunction
+
+  function automatic void list_drop_known(bit value);
+    drop_snapshot_due = 1'b0;
+    list_drop_unknown = 1'b0;
+    shadow_list_drop  = value;
   endfunction
 
   function automatic void remember_config(config_t cfg);
@@ -668,9 +694,13 @@
     if (is_config_reg(addr))
       live_reg[addr] = data & reg_mask(addr);
     else if (addr == REG_CTRL) begin
-      shadow_irq_en = data[1];
+      shadow_irq_en      = data[1];
+      shadow_drop_irq_en = data[2];
       if (data[0])
         remember_config(config_of_live());
+    end else if (addr == REG_STATUS && data[2]) begin
+      shadow_list_drop  = 1'b0;
+      list_drop_unknown = drop_snapshot_due;
     end
   endfunction
 
@@ -684,9 +714,12 @@
       value = live_reg[addr];
     else begin
       case (addr)
-        REG_ID:         value = ID_VALUE;
-        REG_CTRL:       value = {30'd0, shadow_irq_en, 1'b0};
-        REG_STATUS:     care  = 32'hFFFF_FFFC;
+        REG_ID:         value = 32'h464D_4502;
+        REG_CTRL:       value = {29'd0, shadow_drop_irq_en, shadow_irq_en, 1'b0};
+        REG_STATUS: begin
+          value[2] = shadow_list_drop;
+          care     = list_drop_unknown ? 32'hFFFF_FFF8 : 32'hFFFF_FFFC;
+        end
         REG_STAT_FRAME: care  = 32'h0000_0000;
         REG_STAT_LIST:  care  = 32'hFC00_FC00;
         REG_STAT_EST:   care  = 32'hFC00_FC00;
@@ -704,9 +737,10 @@
     end else if (fabric_reset_prev && irq)
       fail("irq high in the cycle after a fabric reset");
     fabric_reset_prev = !ahb_hresetn;
-    irq_en_history    = {irq_en_history[1:0], shadow_irq_en};
-    if (ahb_hresetn && irq && irq_en_history == 3'b000)
-      fail("irq high with IRQ_EN clear");
+    irq_en_history      = {irq_en_history[1:0], shadow_irq_en};
+    drop_irq_en_history = {drop_irq_en_history[1:0], shadow_drop_irq_en};
+    if (ahb_hresetn && irq && irq_en_history == 3'b000 && drop_irq_en_history == 3'b000)
+      fail("irq high with IRQ_EN and DROP_IRQ_EN clear");
   end
 
   // ---------------------------------------------------------------------------
@@ -747,6 +781,7 @@
     logic [31:0] care;
     if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
       fail($sformatf("AHB data phase at %03h answered hreadyout %0b hresp %0b", op.addr, ahb_hreadyout, ahb_hresp));
+    ahb_irq_q.push_back(irq);
     if (op.write)
       shadow_write(op.addr, op.data);
     else begin
@@ -754,6 +789,13 @@
       shadow_read(op.addr, value, care);
       if ((ahb_hrdata & care) !== (value & care))
         fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", op.addr, ahb_hrdata, value, care));
+
+      // irq loads on the read's address edge from the same next state that
+      // STATUS returns, so the two must agree
+      if (op.addr[11:2] == REG_STATUS[11:2] &&
+          irq !== ((ahb_hrdata[1] & shadow_irq_en) | (ahb_hrdata[2] & shadow_drop_irq_en)))
+        fail($sformatf("irq %0b beside STATUS %08h with IRQ_EN %0b and DROP_IRQ_EN %0b", irq, ahb_hrdata,
+                       shadow_irq_en, shadow_drop_irq_en));
     end
   endfunction
 
@@ -773,6 +815,7 @@
       int count;
       count = ops.size();
       ahb_read_q.delete();
+      ahb_irq_q.delete();
       for (int k = 0; k <= count + 1; k++) begin
         @(posedge ahb_hclk);
         if (k >= 2)
@@ -857,7 +900,7 @@
     // APPLY_PENDING is read in the cycle after the APPLY write every time
     task automatic apply_config(config_t cfg, bit wait_done);
       write_config(cfg);
-      op_write(REG_CTRL, {30'd0, shadow_irq_en, 1'b1});
+      op_write(REG_CTRL, {29'd0, shadow_drop_irq_en, shadow_irq_en, 1'b1});
       op_read(REG_STATUS);
       ahb_go();
       if (!ahb_read_q[0][0])
@@ -2589,6 +2632,429 @@
       end
     endtask
 
+    // -------------------------------------------------------------------------
+    // list_drop
+    // -------------------------------------------------------------------------
+
+    config_t      drop_cfg;
+    tb_point_t    drop_partners[$];
+    logic [255:0] drop_decoys[$];
+
+    // Partner and decoy pairs in 16 cells. Their descriptors are new, so the
+    // frame matches nothing and the next one is predicted at the identity.
+    task automatic send_drop_pairs();
+      tb_point_t previous[$];
+      tb_point_t partner;
+      tb_point_t decoy;
+      int        cells[$];
+      int        none[$];
+
+      drop_partners.delete();
+      drop_decoys.delete();
+      pick_cells(16, none, cells);
+      foreach (cells[n]) begin
+        partner = cell_point(cells[n] % 16, cells[n] / 16, drop_cfg, 0.3 + 0.3 * rng.uniform(),
+                             0.3 + 0.3 * rng.uniform(), rng.desc());
+        drop_decoys.push_back(rng.mask(8, '0));
+        decoy      = partner;
+        decoy.x    = partner.x + 6.0;
+        decoy.y    = partner.y + 5.0;
+        decoy.desc = partner.desc ^ drop_decoys[n];
+        drop_partners.push_back(partner);
+        previous.push_back(partner);
+        previous.push_back(decoy);
+      end
+      shuffle(previous);
+      send_points(previous, 0, -1);
+    endtask
+
+    // A query 60 bits from its partner and 68 from the decoy has the ratio
+    // 0.88, which passes the limit of 250 / 256 and falls in bin 7. That bin
+    // holds 64 records and every further one is dropped.
+    function automatic void send_drop_queries(int count);
+      tb_point_t     current[$];
+      tb_point_t     point;
+      frame_expect_t want;
+      int            pick;
+
+      for (int n = 0; n < count; n++) begin
+        pick       = rng.below(drop_partners.size());
+        point      = drop_partners[pick];
+        point.x    = point.x + 20.0 * rng.uniform() - 10.0;
+        point.y    = point.y + 20.0 * rng.uniform() - 10.0;
+        point.desc = point.desc ^ rng.mask(60, drop_decoys[pick]);
+        current.push_back(point);
+      end
+      want         = expect_none();
+      want.records = (count > 64) ? 64 : count;
+      want.dropped = (count > 64) ? count - 64 : 0;
+      send_points(current, 0, add_expect(want));
+    endfunction
+
+    // A pair frame, then the query frame. Both status bits are cleared once
+    // the pair frame's snapshot is in, so only the query frame's snapshot can
+    // set them again.
+    task automatic drop_frame(int queries);
+      logic [31:0] status;
+      int          shown_tag;
+
+      send_drop_pairs();
+      wait_idle(20000);
+      check_last_status(1'b0, shown_tag);
+      reg_read(REG_STATUS, status);
+      if (!status[1])
+        fail("FRAME_DONE not set by the snapshot of a frame without drops");
+      reg_write(REG_STATUS, 32'h6);
+      list_drop_known(1'b0);
+      send_drop_queries(queries);
+      wait_idle(20000);
+      check_last_status(1'b0, shown_tag);
+    endtask
+
+    // The pair frame's result is held in the output register with hom_ready
+    // low, so the query frame's result waits behind it. Raising hom_ready
+    // lets the query frame's snapshot out a fixed time later, which places
+    // the accesses of a sweep on known edges around its arrival.
+    task automatic drop_frame_held(int queries);
+      logic [31:0] status;
+      logic [31:0] frame_word;
+      longint      start;
+      int          pair_count;
+
+      reg_write(REG_STATUS, 32'h6);
+      ready_mode = READY_LOW;
+      send_drop_pairs();
+      send_drop_queries(queries);
+      wait_completed(frames_completed + 2, 20000);
+      pair_count = all_frames[all_frames.size() - 2].count;
+      start      = cycle;
+      do
+        reg_read(REG_STAT_FRAME, frame_word);
+      while (int'(frame_word[15:0]) != pair_count && cycle - start < 800);
+      reg_read(REG_STATUS, status);
+      if (int'(frame_word[15:0]) != pair_count || !status[1] || status[2])
+        fail($sformatf("STATUS %08h after the snapshot of a frame without drops", status));
+      reg_write(REG_STATUS, 32'h6);
+      wait_core(estimate_bound(drop_cfg));
+    endtask
+
+    // The queued transfers, with hom_ready raised after the given number of
+    // fabric edges so that the held snapshot arrives inside the burst
+    task automatic go_and_release(int delay);
+      fork
+        ahb_go();
+        begin
+          repeat (delay)
+            @(posedge ahb_hclk);
+          ready_mode = READY_HIGH;
+        end
+      join
+    endtask
+
+    // With the last snapshot in, LIST_DROP must follow FRAME_DONE, because the
+    // two were cleared together and only the query frame can set them
+    task automatic drop_settle(bit dropped);
+      logic [31:0] status;
+      int          shown_tag;
+
+      wait_idle(20000);
+      check_last_status(1'b0, shown_tag);
+      reg_read(REG_STATUS, status);
+      if (status[2] !== (status[1] & dropped))
+        fail($sformatf("STATUS %08h after a query frame, %0b for its drops", status, dropped));
+      reg_write(REG_STATUS, 32'h6);
+      list_drop_known(1'b0);
+    endtask
+
+    // irq for each setting of the two enables
+    task automatic drop_irq_table(bit frame_done, bit list_drop);
+      logic [1:0] enables;
+
+      for (int n = 0; n < 4; n++) begin
+        enables = 2'(n);
+        reg_write(REG_CTRL, {29'd0, enables, 1'b0});
+        check_irq((frame_done & enables[0]) | (list_drop & enables[1]));
+      end
+    endtask
+
+    // A read burst across a core reset, so that one address phase falls in
+    // the first fabric cycle after the pin rises
+    task automatic reads_across_core_reset(int pairs, int delay);
+      for (int n = 0; n < pairs; n++) begin
+        op_read(REG_STATUS);
+        op_read(REG_CTRL);
+      end
+      fork
+        begin
+          wait_core(delay);
+          core_reset_pulse(4);
+        end
+        ahb_go();
+      join
+      set_core_tag(int'(drop_cfg.tag));
+    endtask
+
+    task automatic run_list_drop();
+      logic [31:0] status;
+      logic [31:0] first;
+      logic [31:0] second;
+      logic [3:0]  old_ctrl;
+      logic [3:0]  new_ctrl;
+      bit          read_ctrl;
+      bit          early;
+      bit          met;
+      int          hits;
+      int          attempt;
+      int          arrived;
+      int          frame_count;
+      int          shown_count;
+      int          shown_tag;
+
+      // Run alone, or after another test of the same run
+      if (!next_hresetn) begin
+        power_up(1'b0);
+        probe();
+      end
+      drop_cfg               = config_with_tag('hD1);
+      drop_cfg.ratio         = 250;
+      drop_cfg.max_iter      = 2;
+      drop_cfg.grow_interval = 1;
+      drop_cfg.seed          = 32'(rng.next());
+      reg_write(REG_CTRL, 32'h0);
+      reg_write(REG_STATUS, 32'h6);
+      apply_config(drop_cfg, 1'b1);
+      set_core_tag('hD1);
+
+      // DROP_IRQ_EN alone and beside IRQ_EN, read in the next cycle and later
+      op_write(REG_CTRL, 32'h4);
+      op_read(REG_CTRL);
+      op_read(REG_CTRL);
+      op_write(REG_CTRL, 32'h6);
+      op_read(REG_CTRL);
+      op_write(REG_CTRL, 32'h2);
+      op_read(REG_CTRL);
+      op_write(REG_CTRL, 32'hFFFF_FFFC);
+      op_read(REG_CTRL);
+      op_write(REG_CTRL, 32'hFFFF_FFFA);
+      op_read(REG_CTRL);
+      op_write(REG_CTRL, 32'h0);
+      op_read(REG_CTRL);
+      ahb_go();
+
+      // LIST_DROP set by a snapshot with dropped records
+      drop_frame(70);
+      list_drop_known(1'b1);
+      reg_read(REG_STATUS, status);
+      if (!status[1])
+        fail("FRAME_DONE not set by the overflow frame");
+      drop_irq_table(1'b1, 1'b1);
+
+      // A later snapshot without drops leaves LIST_DROP set
+      send_drop_pairs();
+      wait_idle(20000);
+      check_last_status(1'b0, shown_tag);
+      reg_read(REG_STATUS, status);
+      if (!status[2])
+        fail("LIST_DROP cleared by a snapshot without drops");
+
+      // Writes of 0, and of 1 to the other bits, leave LIST_DROP set
+      op_write(REG_STATUS, 32'h0);
+      op_read(REG_STATUS);
+      op_write(REG_STATUS, 32'hFFFF_FFFB);
+      op_read(REG_STATUS);
+      ahb_go();
+      if (!ahb_read_q[0][1] || ahb_read_q[1][1])
+        fail($sformatf("FRAME_DONE reads %0b after a write of 0 and %0b after its clear", ahb_read_q[0][1],
+                       ahb_read_q[1][1]));
+      drop_irq_table(1'b0, 1'b1);
+
+      // Write 1 to clear, then a snapshot without drops
+      op_write(REG_STATUS, 32'h4);
+      op_read(REG_STATUS);
+      ahb_go();
+      drop_irq_table(1'b0, 1'b0);
+      drop_frame(40);
+      reg_read(REG_STATUS, status);
+      if (!status[1])
+        fail("FRAME_DONE not set by a frame without drops");
+      drop_irq_table(1'b1, 1'b0);
+      reg_write(REG_STATUS, 32'h6);
+
+      // A clear of both bits on every other edge while the snapshot arrives.
+      // A read that shows FRAME_DONE saw the snapshot on its own edge, which
+      // is the edge of the clear. A snapshot with drops wins over the clear,
+      // and one without drops leaves LIST_DROP clear.
+      reg_write(REG_CTRL, 32'h4);
+      for (int dropped = 1; dropped >= 0; dropped--) begin
+        hits = 0;
+        for (attempt = 0; attempt < 6; attempt++) begin
+          drop_frame_held(dropped ? 70 : 40);
+          for (int n = 0; n < 6; n++) begin
+            op_write(REG_STATUS, 32'h6);
+            op_read(REG_STATUS);
+          end
+          go_and_release(attempt);
+          foreach (ahb_read_q[n]) begin
+            if (ahb_read_q[n][2] !== (ahb_read_q[n][1] & dropped[0]))
+              fail($sformatf("STATUS %08h on the edge of a clear of LIST_DROP and FRAME_DONE", ahb_read_q[n]));
+            if (ahb_read_q[n][1])
+              hits++;
+          end
+          drop_settle(dropped[0]);
+        end
+        $display("snapshots on the edge of a LIST_DROP clear: %0d of 6, %0b for their drops", hits, dropped[0]);
+        if (hits == 0)
+          fail("no snapshot arrived on the edge of a LIST_DROP clear");
+      end
+
+      // A CTRL write that sets or clears DROP_IRQ_EN on the edge at which the
+      // snapshot sets LIST_DROP, then a read of STATUS or CTRL. IRQ_EN is set
+      // before the write, so irq on the edge of the status clear shows a
+      // snapshot one edge early. The collision is met when FRAME_DONE, or irq
+      // for a CTRL read, is first seen on the CTRL write's data edge.
+      for (int variant = 0; variant < 4; variant++) begin
+        case (variant)
+          0:       {old_ctrl, new_ctrl, read_ctrl} = {4'h2, 4'h4, 1'b0};
+          1:       {old_ctrl, new_ctrl, read_ctrl} = {4'h6, 4'h0, 1'b0};
+          2:       {old_ctrl, new_ctrl, read_ctrl} = {4'h2, 4'h4, 1'b1};
+          default: {old_ctrl, new_ctrl, read_ctrl} = {4'h6, 4'h2, 1'b1};
+        endcase
+        hits = 0;
+        for (attempt = 0; attempt < 20 && hits == 0; attempt++) begin
+          reg_write(REG_CTRL, 32'(old_ctrl));
+          drop_frame_held(70);
+          for (int group = 0; group < 3; group++) begin
+            op_write(REG_CTRL, 32'(old_ctrl));
+            op_write(REG_STATUS, 32'h6);
+            op_write(REG_CTRL, 32'(new_ctrl));
+            op_read(read_ctrl ? REG_CTRL : REG_STATUS);
+            op_read(REG_STATUS);
+          end
+
+          // The second round starts one core cycle later, which moves the
+          // fabric edges against the core's
+          wait_core(attempt / 10);
+          go_and_release(attempt % 10);
+          for (int group = 0; group < 3; group++) begin
+            early  = ahb_irq_q[5 * group + 2];
+            first  = ahb_read_q[2 * group];
+            second = ahb_read_q[2 * group + 1];
+            met    = !early && (read_ctrl ? ahb_irq_q[5 * group + 3] : first[1]);
+            if (!met)
+              continue;
+            hits++;
+            if (!read_ctrl && (!first[2] || ahb_irq_q[5 * group + 3] !== new_ctrl[2] ||
+                               ahb_irq_q[5 * group + 4] !== new_ctrl[2]))
+              fail($sformatf("CTRL %0h on a LIST_DROP set: STATUS %08h, irq %0b then %0b", new_ctrl, first,
+                             ahb_irq_q[5 * group + 3], ahb_irq_q[5 * group + 4]));
+            if (read_ctrl && (second[2:1] != 2'b11 || ahb_irq_q[5 * group + 4] !== 1'b1))
+              fail($sformatf("CTRL %0h on a LIST_DROP set: CTRL %08h, STATUS %08h, irq %0b", new_ctrl, first, second,
+                             ahb_irq_q[5 * group + 4]));
+          end
+          drop_settle(1'b1);
+        end
+        if (hits == 0)
+          fail($sformatf("CTRL %0h never met a LIST_DROP set", new_ctrl));
+        else if (read_ctrl)
+          $display("CTRL %0h met a LIST_DROP set on attempt %0d, CTRL read next", new_ctrl, attempt);
+        else
+          $display("CTRL %0h met a LIST_DROP set on attempt %0d, STATUS read next", new_ctrl, attempt);
+      end
+
+      // Core reset alone with a snapshot in flight: the snapshot arrives whole
+      // or not at all, and the fabric registers keep their values
+      reg_write(REG_CTRL, 32'h4);
+      arrived = 0;
+      for (int delay = 0; delay < 14; delay += 2) begin
+        drop_frame_held(70);
+        ready_mode = READY_HIGH;
+        reads_across_core_reset(10, delay);
+        for (int n = 0; n < ahb_read_q.size(); n += 2)
+          if (ahb_read_q[n][2] !== ahb_read_q[n][1])
+            fail($sformatf("STATUS %08h across a core reset", ahb_read_q[n]));
+        wait_idle(20000);
+        frame_count = all_frames[all_frames.size() - 1].count;
+        wait_core(300);
+        reg_read(REG_STATUS, status);
+        check_status(1'b0, shown_count, shown_tag);
+        if (status[2] !== status[1])
+          fail($sformatf("STATUS %08h after a core reset", status));
+        if (status[1]) begin
+          arrived++;
+          if (shown_count != frame_count)
+            fail("LIST_DROP set without the overflow frame's snapshot");
+        end
+        reg_write(REG_STATUS, 32'h6);
+        list_drop_known(1'b0);
+      end
+      $display("overflow snapshots that arrived across a core reset: %0d of 7", arrived);
+
+      // Core reset alone in mid-frame with LIST_DROP and DROP_IRQ_EN set: irq
+      // stays high throughout
+      drop_frame(70);
+      list_drop_known(1'b1);
+      reg_write(REG_STATUS, 32'h2);
+      check_irq(1'b1);
+      send_drop_pairs();
+      wait_accepted(beats_accepted + 10, 4000);
+      reads_across_core_reset(10, 0);
+      foreach (ahb_irq_q[n])
+        if (ahb_irq_q[n] !== 1'b1)
+          fail("irq fell during a core reset with LIST_DROP and DROP_IRQ_EN set");
+      wait_idle(20000);
+      check_irq(1'b1);
+
+      // Fabric reset alone with a snapshot in flight: both bits and irq clear,
+      // and LIST_DROP is set again only by a snapshot that arrives afterwards
+      arrived = 0;
+      for (int delay = 0; delay < 7; delay++) begin
+        reg_write(REG_CTRL, 32'h6);
+        drop_frame_held(70);
+        ready_mode = READY_HIGH;
+        repeat (delay)
+          @(posedge ahb_hclk);
+        op_read(REG_STATUS);
+        op_read(REG_CTRL);
+        op_read(REG_STATUS);
+        fabric_reset_then_go(4);
+        if (ahb_read_q[0][2] !== ahb_read_q[0][1] || ahb_read_q[2][2] !== ahb_read_q[2][1])
+          fail($sformatf("STATUS %08h then %08h after a fabric reset", ahb_read_q[0], ahb_read_q[2]));
+        wait_idle(20000);
+        frame_count = all_frames[all_frames.size() - 1].count;
+        wait_core(300);
+        reg_read(REG_STATUS, status);
+        check_status(1'b0, shown_count, shown_tag);
+        if (status[2] !== status[1])
+          fail($sformatf("STATUS %08h after a fabric reset", status));
+        if (status[1]) begin
+          arrived++;
+          if (shown_count != frame_count)
+            fail("LIST_DROP set without the overflow frame's snapshot");
+        end else if (shown_count != 0)
+          fail("STAT holds a snapshot without FRAME_DONE after a fabric reset");
+        reg_write(REG_STATUS, 32'h6);
+        list_drop_known(1'b0);
+      end
+      $display("overflow snapshots that arrived after a fabric reset: %0d of 7", arrived);
+
+      // Fabric reset alone in mid-frame with LIST_DROP and DROP_IRQ_EN set
+      reg_write(REG_CTRL, 32'h6);
+      drop_frame(70);
+      list_drop_known(1'b1);
+      check_irq(1'b1);
+      send_drop_pairs();
+      wait_accepted(beats_accepted + 10, 4000);
+      op_read(REG_STATUS);
+      op_read(REG_CTRL);
+      op_write(REG_CTRL, 32'h4);
+      op_read(REG_CTRL);
+      op_read(REG_STATUS);
+      fabric_reset_then_go(4);
+      check_irq(1'b0);
+      wait_idle(20000);
+      check_all_regs();
+    endtask
+
   endclass
 
   // ===========================================================================
@@ -2629,9 +3095,20 @@
       "recovery":       runs.run_recovery();
       "cdc_sweep":      runs.run_cdc_sweep();
       "random_configs": runs.run_random_configs();
+      "list_drop":      runs.run_list_drop();
       default:          runs.abort($sformatf("unknown test %s", test_name));
     endcase
 
+    // Sign-off takes at most twelve runs, so a further test may follow in
+    // the same run
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("then %s", then_name);
+      if (then_name == "list_drop")
+        runs.run_list_drop();
+      else
+        runs.abort($sformatf("unknown test %s", then_name));
+    end
+
     runs.wait_idle(20000);
     runs.wait_core(20);
     foreach (all_frames[n])
