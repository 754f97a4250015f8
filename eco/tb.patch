diff -ru a/tb/stlb_ref_pkg.sv b/tb/stlb_ref_pkg.sv
--- a/tb/stlb_ref_pkg.sv	2026-12-24 22:04:54.502024584 +0000
+++ b/tb/stlb_ref_pkg.sv	2026-12-24 22:47:22.717964145 +0000
@@ -535,4 +535,484 @@
     endfunction
   endclass
 
+  // EVENT 12: lost bank slots, rebuilt from the lookups taken and answered at the ports
+  //
+  // A lookup selected in cycle s is answered in cycle s + 3, and so is a replay that took its
+  // port's slot in cycle s, so the model judges cycle s once the answers of cycle s + 3 are in.
+  // A selected lookup that misses is not answered then. Each lookup is therefore marked as one
+  // that hits, one that misses, or unknown, and a winner of the round robin that should have
+  // answered and did not shows that its bank was held. A hold of a bank without candidates
+  // shows nowhere, so the two hold cycles of each fill are placed by the final PTE beat of its
+  // walk, and may cost a count anywhere in that window. Only one fill runs at a time, so no two
+  // holds of one bank share a cycle.
+  localparam int SLOT_HIT = 0;
+  localparam int SLOT_MISS = 1;
+  localparam int SLOT_UNKNOWN = 2;
+
+  class slot_lookup;
+    bit [LQID_W-1:0] lqid;
+    bit bank;
+    int kind;
+    longint taken;
+  endclass
+
+  class slot_queue;
+    slot_lookup items[$];
+
+    function void push(slot_lookup item);
+      items.push_back(item);
+    endfunction
+
+    // head in select cycle s, which only a lookup taken before s can be
+    function slot_lookup head(longint s);
+      if (items.size() != 0 && items[0].taken < s) begin
+        return items[0];
+      end
+      return null;
+    endfunction
+
+    function void pop();
+      void'(items.pop_front());
+    endfunction
+
+    function void clear();
+      items.delete();
+    endfunction
+  endclass
+
+  // one fill, whose two hold cycles fall in [first, last]
+  class slot_fill;
+    bit bank;
+    longint first;
+    longint last;
+  endclass
+
+  localparam byte HOLD_EXPOSED = 1;
+  localparam byte HOLD_HIDDEN = 2;
+  localparam byte HOLD_SEEN = 3;
+
+  // CNT_EN written, or CLEAR[1], acting in one cycle of [first, last]
+  class slot_setting;
+    bit clear;
+    bit value;
+    longint first;
+    longint last;
+  endclass
+
+  class lost_slot_model;
+    slot_queue queue[NUM_PORTS];
+    int next_port[NUM_BANKS];
+    bit lost[longint];
+    slot_fill fills[$];
+
+    // in a fill window, by cycle and bank (2 * s + bank): a hold would have cost a count, would
+    // have cost nothing, or was seen
+    byte hold_view[longint];
+    slot_setting settings[$];
+    longint hold_first[$];
+    longint hold_last[$];
+    longint counted_from;
+    longint judged;
+    bit tracking;
+    string reason;
+
+    // cycles in which a replay left a bank with one candidate where it would have had two
+    int replay_saves;
+
+    localparam longint OPEN = 64'h7FFF_FFFF_FFFF_FFFF;
+
+    function new();
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        queue[p] = new();
+      end
+      core_reset(0);
+    endfunction
+
+    function void forget();
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        queue[p].clear();
+      end
+      lost.delete();
+      fills.delete();
+      hold_view.delete();
+      settings.delete();
+      hold_first.delete();
+      hold_last.delete();
+      replay_saves = 0;
+    endfunction
+
+    // After a core reset every queue is empty and both round robins start at port 0.
+    function void core_reset(longint cycle);
+      forget();
+      next_port = '{0, 0};
+      counted_from = cycle + 2;
+      judged = cycle;
+      tracking = 1'b1;
+      reason = "";
+    endfunction
+
+    // Start counting from a quiet block, after CLEAR[1]. A round robin that the model has not
+    // followed is learned from its next grant.
+    function void arm(longint cycle);
+      if (!tracking) begin
+        next_port = '{-1, -1};
+      end
+      forget();
+      counted_from = cycle;
+      tracking = 1'b1;
+      reason = "";
+    endfunction
+
+    function void untrack(longint s, string text);
+      if (tracking) begin
+        tracking = 1'b0;
+        reason = $sformatf("select cycle %0d: %s", s, text);
+      end
+    endfunction
+
+    function void take(int port, bit [LQID_W-1:0] lqid, bit bank, int kind, longint cycle);
+      slot_lookup item;
+      if (!tracking) begin
+        return;
+      end
+      item = new();
+      item.lqid = lqid;
+      item.bank = bank;
+      item.kind = kind;
+      item.taken = cycle;
+      queue[port].push(item);
+    endfunction
+
+    // an invalidation, which may hold both banks from first until it is done
+    function void hold_start(longint first);
+      hold_first.push_back(first);
+      hold_last.push_back(OPEN);
+    endfunction
+
+    function void hold_end(longint last);
+      foreach (hold_last[i]) begin
+        if (hold_last[i] == OPEN) begin
+          hold_last[i] = last;
+        end
+      end
+    endfunction
+
+    function bit inv_may_hold(longint s);
+      foreach (hold_first[i]) begin
+        if (s >= hold_first[i] && s <= hold_last[i]) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    function void fill(bit bank, longint first, longint last);
+      slot_fill item;
+      if (!tracking) begin
+        return;
+      end
+      item = new();
+      item.bank = bank;
+      item.first = first;
+      item.last = last;
+      fills.push_back(item);
+    endfunction
+
+    function bit fill_may_hold(bit bank, longint s);
+      foreach (fills[i]) begin
+        if (fills[i].bank == bank && s >= fills[i].first && s <= fills[i].last) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    function byte view(int bank, longint s);
+      return hold_view.exists(2 * s + bank) ? hold_view[2 * s + bank] : 8'd0;
+    endfunction
+
+    // seen and exposed cycles in the window of one fill
+    function void fill_view(int index, output int seen, output int exposed);
+      byte code;
+      seen = 0;
+      exposed = 0;
+      for (longint s = fills[index].first; s <= fills[index].last; s++) begin
+        code = view(fills[index].bank, s);
+        seen += (code == HOLD_SEEN);
+        exposed += (code == HOLD_EXPOSED);
+      end
+    endfunction
+
+    function void setting(bit clear, bit value, longint first, longint last);
+      slot_setting item;
+      item = new();
+      item.clear = clear;
+      item.value = value;
+      item.first = first;
+      item.last = last;
+      settings.push_back(item);
+    endfunction
+
+    // first candidate from the bank's next port on, or -1 while that port is not known
+    function int round_robin(int bank, bit candidate[NUM_PORTS]);
+      int port;
+      if (next_port[bank] < 0) begin
+        return -1;
+      end
+      for (int k = 0; k < NUM_PORTS; k++) begin
+        port = (next_port[bank] + k) % NUM_PORTS;
+        if (candidate[port]) begin
+          return port;
+        end
+      end
+      return -1;
+    endfunction
+
+    // Judge select cycle s = cycle - 3 from the answers seen in this cycle.
+    function void step(longint cycle, bit valid[NUM_PORTS], bit [LQID_W-1:0] lqid[NUM_PORTS]);
+      longint s;
+      slot_lookup head[NUM_PORTS];
+      bit replay[NUM_PORTS];
+      bit answered[NUM_PORTS];
+      bit candidate[NUM_BANKS][NUM_PORTS];
+      int count[NUM_BANKS];
+      int granted[NUM_BANKS];
+      bit held[NUM_BANKS];
+      bit passed[NUM_BANKS];
+      bit free[NUM_BANKS];
+      int winner;
+      int unanswered;
+      int pick;
+      bit hold_may;
+      s = cycle - 3;
+      judged = s;
+      if (!tracking) begin
+        return;
+      end
+
+      // answers: the head selected in s, or a replay that took the port's slot
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        head[p] = queue[p].head(s);
+        answered[p] = valid[p] && head[p] != null && head[p].lqid == lqid[p];
+        replay[p] = valid[p] && !answered[p];
+      end
+
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        count[b] = 0;
+        granted[b] = -1;
+        held[b] = 1'b0;
+        for (int p = 0; p < NUM_PORTS; p++) begin
+          candidate[b][p] = head[p] != null && head[p].bank == 1'(b) && !replay[p];
+          if (candidate[b][p]) begin
+            count[b]++;
+          end
+          if (head[p] != null && head[p].bank == 1'(b) && replay[p]) begin
+            for (int q = 0; q < NUM_PORTS; q++) begin
+              if (q != p && head[q] != null && head[q].bank == 1'(b) && !replay[q]) begin
+                replay_saves++;
+                break;
+              end
+            end
+          end
+        end
+      end
+
+      // grants
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        if (count[b] == 0) begin
+          continue;
+        end
+        hold_may = inv_may_hold(s) || fill_may_hold(1'(b), s);
+        winner = round_robin(b, candidate[b]);
+        for (int p = 0; p < NUM_PORTS; p++) begin
+          if (candidate[b][p] && answered[p]) begin
+            if (granted[b] >= 0) begin
+              untrack(s, $sformatf("bank %0d answered two heads", b));
+              return;
+            end
+            granted[b] = p;
+          end
+        end
+        if (granted[b] >= 0) begin
+          if (winner >= 0 && winner != granted[b]) begin
+            untrack(s, $sformatf("bank %0d served port %0d, where its round robin gives port %0d", b, granted[b],
+                                 winner));
+            return;
+          end
+        end else begin
+          // A winner that hits would have answered, so either a miss was selected or the bank was held.
+          unanswered = 0;
+          pick = -1;
+          for (int p = 0; p < NUM_PORTS; p++) begin
+            if (candidate[b][p] && head[p].kind != SLOT_HIT) begin
+              unanswered++;
+              pick = p;
+            end
+          end
+          if (winner >= 0) begin
+            pick = (head[winner].kind == SLOT_HIT) ? -1 : winner;
+          end else if (unanswered > 1) begin
+            untrack(s, $sformatf("bank %0d answered nothing, and its round robin is not known", b));
+            return;
+          end
+          if (pick < 0) begin
+            held[b] = 1'b1;
+          end else if (head[pick].kind != SLOT_MISS) begin
+            untrack(s, $sformatf("bank %0d selected a lookup of unknown kind, which was not answered", b));
+            return;
+          end else if (hold_may) begin
+            untrack(s, $sformatf("bank %0d may have been held when a miss was due", b));
+            return;
+          end else begin
+            granted[b] = pick;
+          end
+        end
+
+        if (held[b]) begin
+          if (!inv_may_hold(s) && !fill_may_hold(1'(b), s)) begin
+            untrack(s, $sformatf("bank %0d held with no fill or invalidation to hold it", b));
+            return;
+          end
+        end else begin
+          next_port[b] = (granted[b] + 1) % NUM_PORTS;
+          queue[granted[b]].pop();
+        end
+      end
+
+      // lost slot: one bank free while the other passed over a candidate
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        passed[b] = !held[b] && count[b] >= 2;
+        free[b] = !held[b] && granted[b] < 0;
+      end
+      if (s >= counted_from && ((free[0] && passed[1]) || (free[1] && passed[0]))) begin
+        lost[s] = 1'b1;
+      end
+
+      // An unseen hold of a bank without candidates costs the count of this cycle.
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        if (fill_may_hold(1'(b), s)) begin
+          if (inv_may_hold(s)) begin
+            untrack(s, "a fill window meets an invalidation");
+          end else if (held[b]) begin
+            hold_view[2 * s + b] = HOLD_SEEN;
+          end else if (count[b] == 0) begin
+            hold_view[2 * s + b] = passed[1 - b] ? HOLD_EXPOSED : HOLD_HIDDEN;
+          end
+        end
+      end
+    endfunction
+
+    // Counted lost slots for a read acting in one cycle of [read_first, read_last], as a range.
+    // An event of cycle s reaches the counter in cycle s + 3, and CNT_EN or CLEAR[1] acting in
+    // cycle x governs the events from x on. Each state below is 0 (not counted), 1 (either way)
+    // or 2 (counted).
+    function void expected(longint read_first, longint read_last, output int low, output int high);
+      int state;
+      longint first;
+      longint last;
+      int holds;
+      low = 0;
+      high = 0;
+      foreach (lost[s]) begin
+        state = (s <= read_first - 3) ? 2 : (s <= read_last - 3) ? 1 : 0;
+        foreach (settings[i]) begin
+          if (settings[i].clear) begin
+            state = min_state(state, (s < settings[i].first) ? 0 : (s < settings[i].last) ? 1 : 2);
+          end
+        end
+        state = min_state(state, enable_state(s));
+        low += (state == 2);
+        high += (state != 0);
+      end
+
+      // Each fill holds its bank in two cycles, and those that went unseen may each cost a count.
+      // Fills whose windows overlap are judged together.
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        first = -1;
+        last = -1;
+        holds = 0;
+        foreach (fills[i]) begin
+          if (fills[i].bank == 1'(b)) begin
+            if (first >= 0 && fills[i].first > last) begin
+              take_holds(b, first, last, holds, low, high);
+              first = -1;
+            end
+            if (first < 0) begin
+              first = fills[i].first;
+              last = fills[i].last;
+              holds = 0;
+            end
+            last = (fills[i].last > last) ? fills[i].last : last;
+            holds += 2;
+          end
+        end
+        if (first >= 0) begin
+          take_holds(b, first, last, holds, low, high);
+        end
+      end
+    endfunction
+
+    // The view is taken once per cycle, because Verilator 5.046 was seen to drop counts here when
+    // each sum called view() itself.
+    function void take_holds(int bank, longint first, longint last, int holds, inout int low, inout int high);
+      int seen;
+      int exposed;
+      int hidden;
+      byte code;
+      seen = 0;
+      exposed = 0;
+      hidden = 0;
+      for (longint s = first; s <= last; s++) begin
+        code = (s > judged) ? HOLD_HIDDEN : view(bank, s);
+        seen += (code == HOLD_SEEN);
+        exposed += (code == HOLD_EXPOSED);
+        hidden += (code == HOLD_HIDDEN);
+      end
+      if (seen > holds) begin
+        tracking = 1'b0;
+        reason = $sformatf("bank %0d held in %0d cycles by %0d fills", bank, seen, holds / 2);
+      end
+      holds -= seen;
+      low -= (holds < exposed) ? holds : exposed;
+      if (holds > hidden) begin
+        high -= holds - hidden;
+      end
+    endfunction
+
+    function int min_state(int a, int b);
+      return (a < b) ? a : b;
+    endfunction
+
+    function int enable_state(longint s);
+      int value;
+      int after;
+      value = 2;
+      foreach (settings[i]) begin
+        if (!settings[i].clear) begin
+          after = settings[i].value ? 2 : 0;
+          if (s >= settings[i].last) begin
+            value = after;
+          end else if (s >= settings[i].first) begin
+            value = (value == after) ? after : 1;
+            break;
+          end else begin
+            break;
+          end
+        end
+      end
+      return value;
+    endfunction
+
+    function int count(longint first, longint last);
+      int total;
+      total = 0;
+      foreach (lost[s]) begin
+        if (s >= first && s <= last) begin
+          total++;
+        end
+      end
+      return total;
+    endfunction
+  endclass
+
 endpackage
diff -ru a/tb/stlb_tb.sv b/tb/stlb_tb.sv
--- a/tb/stlb_tb.sv	2026-12-24 22:04:54.502066142 +0000
+++ b/tb/stlb_tb.sv	2026-12-24 22:48:42.198705179 +0000
@@ -20,6 +20,7 @@
   localparam logic [11:0] REG_CLEAR = 12'h00C;
   localparam logic [11:0] REG_STATUS = 12'h010;
   localparam logic [11:0] REG_EVENT = 12'h020;
+  localparam logic [11:0] REG_LOST_SLOTS = 12'h050;
 
   localparam int EV_LOOKUPS = 0;
   localparam int EV_HITS = 1;
@@ -33,6 +34,8 @@
   localparam int EV_INVALIDATIONS = 9;
   localparam int EV_REPLAYS = 10;
   localparam int EV_FLUSHED = 11;
+  localparam int EV_LOST_SLOTS = 12;
+  localparam int EVENT_COUNTERS = 13;
 
   // page kinds
   localparam int PAGE_NORMAL = 0;
@@ -507,6 +510,7 @@
     flush_step();
     invalidation_step();
     context_step();
+    slot_step();
     if (printed_errors + model.errors >= 40) begin
       $display("stopping after %0d mismatches", printed_errors + model.errors);
       finish_run();
@@ -708,6 +712,7 @@
       l2_outstanding--;
       l2_beat_valid = 1'b0;
       kind = tables.classify(l2_beat.address, l2_beat.data, l2_beat.response);
+      slot_beat(l2_beat.address, kind);
       if (kind != 0) begin
         final_beats++;
       end
@@ -1590,6 +1595,8 @@
     bit [35:0] vpn;
     l2_settings(10, 40, 100);
     warm_pool(96, 0, 10);
+    slot_pool();
+    slot_begin();
 
     // spread over both banks
     gen_mode = GEN_SPREAD;
@@ -1600,6 +1607,8 @@
     $display("FIGURE spread_lookups_per_kcycle %0d", responses - start);
     gen_mode = GEN_OFF;
     wait_quiet();
+    slot_phase("spread phase", 1'b0);
+    slot_begin();
 
     // every lookup in bank 0
     gen_mode = GEN_COLLIDE;
@@ -1609,6 +1618,7 @@
     $display("FIGURE collide_lookups_per_kcycle %0d", responses - start);
     gen_mode = GEN_OFF;
     wait_quiet();
+    slot_phase("collide phase", 1'b1);
 
     // uncontended hits
     model.latency_group = reference_model::MEASURE_GROUP;
@@ -1645,7 +1655,7 @@
     fork
       begin
         bit [31:0] value;
-        for (int i = 0; i < 12; i++) begin
+        for (int i = 0; i < EVENT_COUNTERS; i++) begin
           read_event(i, value);
         end
       end
@@ -1854,6 +1864,7 @@
     wait_cycles(1200);
     gen_mode = GEN_OFF;
     gen_cold_pct = 0;
+    slot_admission();
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -1948,6 +1959,7 @@
         wait_quiet();
       end
     end
+    slot_replays();
   endtask
 
   // a fresh 4 KB page in the given bank
@@ -2301,6 +2313,7 @@
     end
     gen_mode = GEN_OFF;
     gen_cold_pct = 0;
+    slot_holds();
   endtask
 
   function automatic bit set_in_use(bit [8:0] low);
@@ -2918,8 +2931,8 @@
   // ---------------------------------------------------------------------------------------------
   task automatic counter_check(int start_lookups, int start_reads, int start_final, int start_faults,
                                int start_inv, string what);
-    bit [31:0] value[12];
-    for (int i = 0; i < 12; i++) begin
+    bit [31:0] value[EVENT_COUNTERS];
+    for (int i = 0; i < EVENT_COUNTERS; i++) begin
       read_event(i, value[i]);
     end
     if (value[EV_LOOKUPS] != handshakes - start_lookups) begin
@@ -3075,12 +3088,12 @@
     expect_log("PERR_LOG after reset", 32'hFFFF_FFFF);
     apb_expect(REG_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR reads");
     apb_expect(REG_STATUS, 32'h1, 32'hF, "STATUS while idle");
-    for (int i = 0; i < 12; i++) begin
+    for (int i = 0; i < EVENT_COUNTERS; i++) begin
       apb_expect(REG_EVENT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("event counter %0d after reset", i));
     end
 
     // unmapped addresses
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h07C, 12'h100, 12'h800, 12'hFFC};
+    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h054, 12'h058, 12'h05C, 12'h07C, 12'h100, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       apb_read(unmapped[i], value, error);
       if (!error || value != 0) begin
@@ -3096,8 +3109,10 @@
     apb_write_ok(REG_PERR_LOG, 32'hFFFF_FFFF);
     apb_write_ok(REG_STATUS, 32'hFFFF_FFFF);
     apb_write_ok(REG_EVENT, 32'h1234_5678);
+    apb_write_ok(REG_LOST_SLOTS, 32'hFFFF_FFFF);
     expect_log("PERR_LOG after a write", 32'hFFFF_FFFF);
     apb_expect(REG_EVENT, 32'h0, 32'hFFFF_FFFF, "event counter 0 after a write");
+    apb_expect(REG_LOST_SLOTS, 32'h0, 32'hFFFF_FFFF, "event counter 12 after a write");
 
     // misaligned addresses fail and change nothing
     for (int offset = 1; offset < 4; offset++) begin
@@ -3134,7 +3149,7 @@
 
     // counters track the ports exactly
     apb_write_ok(REG_CLEAR, 32'h2);
-    for (int i = 0; i < 12; i++) begin
+    for (int i = 0; i < EVENT_COUNTERS; i++) begin
       apb_expect(REG_EVENT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("event counter %0d after clear", i));
     end
     start_lookups = handshakes;
@@ -3238,6 +3253,7 @@
       apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL under traffic");
     end
     gen_mode = GEN_OFF;
+    slot_settings();
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -3281,7 +3297,7 @@
     lookup_alone(page, reads);
     core_reset(CORE_RESET_CYCLES);
     wait_ready();
-    for (int i = 0; i < 12; i++) begin
+    for (int i = 0; i < EVENT_COUNTERS; i++) begin
       apb_expect(REG_EVENT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("event counter %0d after core reset", i));
     end
     lookup_alone(page, reads);
@@ -3341,6 +3357,7 @@
       send(k % 3, pool[k]);
       wait_quiet();
     end
+    slot_core_reset();
   endtask
 
   task automatic test_reset_apb();
@@ -3382,6 +3399,7 @@
     apb_write_ok(REG_CTRL, 32'h3);
     gen_mode = GEN_OFF;
     gen_cold_pct = 0;
+    slot_apb_reset();
   endtask
 
   task automatic test_reset_both();
@@ -3406,6 +3424,7 @@
       while (!core_rst_n || !presetn) begin
         @(cycle_done);
       end
+      slot_read_after_reset("both resets");
       wait_ready();
       wait_cycles(2);
       inv_offer_always = 1'b0;
@@ -3441,7 +3460,7 @@
     fork
       begin
         for (int i = 0; i < 40; i++) begin
-          apb_read(REG_EVENT + 12'(4 * $urandom_range(0, 11)), value, error);
+          apb_read(REG_EVENT + 12'(4 * $urandom_range(0, EVENT_COUNTERS - 1)), value, error);
           apb_read(REG_STATUS, value, error);
         end
       end
@@ -3486,6 +3505,507 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // EVENT 12: lost bank slots, against the lost-slot model
+  //
+  // Each case counts from a quiet block, marks every page that it looks up as one that hits or
+  // one that misses, and reads the counter once the block is quiet again.
+
+  // Cycles from a walk's final PTE beat to the last in which its fill may hold the bank. A lone
+  // fill holds it 4 and 7 cycles after the beat, and the rest is room for fills queued ahead.
+  localparam int FILL_WINDOW = 64;
+
+  lost_slot_model slots;
+  bit slot_hits[bit [35:0]];
+  bit slot_misses[bit [35:0]];
+  bit slot_fill_bank[bit [51:0]];
+  bit slot_feeding = 1'b0;
+
+  function automatic int slot_kind(bit [35:0] vpn);
+    if (slot_hits.exists(vpn)) begin
+      return SLOT_HIT;
+    end
+    if (slot_misses.exists(vpn)) begin
+      return SLOT_MISS;
+    end
+    return SLOT_UNKNOWN;
+  endfunction
+
+  function automatic void slot_step();
+    bit valid[3];
+    bit [7:0] lqid[3];
+
+    // A core reset empties the STLB with everything else.
+    if (!core_rst_n) begin
+      slots.core_reset(cycle);
+      slot_hits.delete();
+      return;
+    end
+
+    for (int p = 0; p < 3; p++) begin
+      if (accepted_at[p] == cycle) begin
+        slots.take(p, presented[p].lqid, presented[p].vpn[0], slot_kind(presented[p].vpn), cycle);
+      end
+      valid[p] = (lk_rsp_valid[p] === 1'b1);
+      lqid[p] = lk_rsp_lqid[p];
+    end
+    if (fl_valid === 1'b1) begin
+      slots.untrack(cycle, "a flush");
+    end
+    if (inv_last_accepted == cycle) begin
+      slots.hold_start(cycle + 1);
+    end
+    if (inv_last_done == cycle) begin
+      slots.hold_end(cycle);
+    end
+    slots.step(cycle, valid, lqid);
+  endfunction
+
+  // the final beat of a walk that will fill a counted page
+  function automatic void slot_beat(bit [51:0] address, int kind);
+    if (kind == 1 && slot_fill_bank.exists(address)) begin
+      slots.fill(slot_fill_bank[address], cycle + 1, cycle + FILL_WINDOW);
+      slot_fill_bank.delete(address);
+    end
+  endfunction
+
+  function automatic int pages_in_set(bit [8:0] low);
+    int total;
+    total = 0;
+    foreach (used_vpn[vpn]) begin
+      if (vpn[8:0] == low) begin
+        total++;
+      end
+    end
+    return total;
+  endfunction
+
+  // a fresh 4 KB page of the bank, alone in its STLB set, so that nothing evicts it once filled
+  function automatic bit [35:0] slot_cold(int bank);
+    bit [35:0] vpn;
+    do begin
+      vpn = page_in_bank(bank);
+    end while (pages_in_set(vpn[8:0]) > 1);
+    slot_misses[vpn] = 1'b1;
+    slot_fill_bank[leaf_of(vpn)] = 1'(bank);
+    return vpn;
+  endfunction
+
+  // A page whose walk faults at the leaf misses every time and never fills.
+  function automatic bit [35:0] slot_faulting(int bank);
+    bit [35:0] vpn;
+    do begin
+      vpn = new_page(root_of[current_asid], PAGE_ABSENT);
+    end while (vpn[0] != 1'(bank));
+    slot_misses[vpn] = 1'b1;
+    return vpn;
+  endfunction
+
+  // Pool pages that surely hit: warmed, translating, and at most four to their set. The others
+  // leave the pool, since a miss among the hits would hide a fill from the model.
+  function automatic void slot_pool();
+    bit [35:0] kept[$];
+    foreach (pool[i]) begin
+      if (!tables.walk(root_of[current_asid], pool[i], 1'b0).fault && pages_in_set(pool[i][8:0]) <= NUM_WAYS) begin
+        slot_hits[pool[i]] = 1'b1;
+        kept.push_back(pool[i]);
+      end
+    end
+    if (kept.size() != pool.size()) begin
+      $display("EVENT 12: %0d of %0d pool pages may miss and leave the pool", pool.size() - kept.size(), pool.size());
+      pool_clear();
+      foreach (kept[i]) begin
+        pool_add(kept[i]);
+      end
+    end
+  endfunction
+
+  // One lookup fills each page, and from then on it hits. Fills run one at a time, so the last
+  // may trail the last answer by five cycles for each page.
+  task automatic slot_warm(int bank, int count, ref bit [35:0] pages[$]);
+    pages.delete();
+    for (int i = 0; i < count; i++) begin
+      pages.push_back(slot_cold(bank));
+      send(i % 3, pages[i]);
+    end
+    wait_quiet();
+    wait_cycles(5 * count + 20);
+    foreach (pages[i]) begin
+      slot_misses.delete(pages[i]);
+      slot_hits[pages[i]] = 1'b1;
+    end
+  endtask
+
+  // a lookup offered on the port in every cycle while slot_feeding is set
+  task automatic slot_feed(int port, bit [35:0] pages[$]);
+    while (slot_feeding) begin
+      if (port_queue[port].size() == 0) begin
+        send(port, pages[$urandom_range(0, pages.size() - 1)]);
+      end
+      @(cycle_done);
+    end
+  endtask
+
+  task automatic wait_port_answered(int port);
+    bit busy;
+    int waited;
+    waited = 0;
+    do begin
+      @(cycle_done);
+      busy = presenting[port] || port_queue[port].size() != 0;
+      foreach (model.live[id]) begin
+        busy |= (model.live[id].port == port);
+      end
+      waited++;
+      if (waited > 3000) begin
+        fail($sformatf("port %0d still has loads unanswered after %0d cycles", port, waited));
+        finish_run();
+      end
+    end while (busy);
+  endtask
+
+  task automatic slot_begin();
+    wait_quiet();
+    apb_write_ok(REG_CLEAR, 32'h2);
+    slots.arm(cycle);
+  endtask
+
+  // A transfer acts three core cycles after its access edge: two synchronizer flops and the cycle
+  // that takes the command. The first ones after presetn start later, because the acknowledge
+  // synchronizer comes out of reset high.
+  localparam int ACTING = 3;
+
+  task automatic slot_write(bit [11:0] address, bit [31:0] data, bit clear, bit value);
+    access_edge = -1;
+    apb_write_ok(address, data);
+    slots.setting(clear, value, access_edge + ACTING, access_edge + ACTING);
+  endtask
+
+  // Every case is built so that the model gives one value. A late read may act at any time up
+  // to its end.
+  task automatic slot_expect(string what, output bit [31:0] value, input bit late = 1'b0);
+    bit error;
+    int low;
+    int high;
+    access_edge = -1;
+    apb_read(REG_LOST_SLOTS, value, error);
+    slots.expected(access_edge + ACTING, late ? cycle : access_edge + ACTING, low, high);
+    if (error) begin
+      fail($sformatf("%s: read of EVENT 12 ended with pslverr", what));
+    end else if ($isunknown(prdata)) begin
+      fail($sformatf("%s: EVENT 12 reads with unknown bits", what));
+    end else if (!slots.tracking) begin
+      fail($sformatf("%s: the lost-slot model lost track, %s", what, slots.reason));
+    end else if (low != high) begin
+      fail($sformatf("%s: the model leaves EVENT 12 between %0d and %0d", what, low, high));
+    end else if (int'(value) != low) begin
+      fail($sformatf("%s: EVENT 12 reads %0d, expected %0d", what, value, low));
+    end
+    $display("EVENT 12, %s: %0d lost bank slots, %0d expected", what, value, low);
+  endtask
+
+  // The core side may refuse a read this early after a core reset. Otherwise the counter reads 0,
+  // because the reset cleared it and the clear after reset holds both banks.
+  task automatic slot_read_after_reset(string what);
+    bit [31:0] value;
+    bit error;
+    apb_read(REG_LOST_SLOTS, value, error);
+    if ($isunknown(prdata)) begin
+      fail($sformatf("first read of EVENT 12 after %s has unknown bits", what));
+    end else if (!error && value != 0) begin
+      fail($sformatf("first read of EVENT 12 after %s gives %0d", what, value));
+    end
+  endtask
+
+  // spread and collide phases of the workload
+  task automatic slot_phase(string what, bit collide);
+    bit [31:0] value;
+    slot_expect(what, value);
+
+    // Every lookup of the collide phase competes for bank 0 while bank 1 idles, so nearly every
+    // cycle of its 1,100 loses a slot. In the spread phase both banks stay busy.
+    if (collide && value < MEASURE) begin
+      fail($sformatf("%s: %0d lost bank slots, at least %0d expected", what, value, MEASURE));
+    end else if (!collide && value > MEASURE / 20) begin
+      fail($sformatf("%s: %0d lost bank slots, at most %0d expected", what, value, MEASURE / 20));
+    end
+  endtask
+
+  task automatic slot_settings();
+    bit [35:0] pages[$];
+    bit [31:0] value;
+    bit [31:0] again;
+    slot_warm(1, 6, pages);
+    slot_begin();
+
+    // CNT_EN off and on in mid-traffic
+    slot_feeding = 1'b1;
+    fork
+      slot_feed(0, pages);
+      slot_feed(1, pages);
+      slot_feed(2, pages);
+      begin
+        wait_cycles(100);
+        slot_write(REG_CTRL, 32'h1, 1'b0, 1'b0);
+        wait_cycles(150);
+        slot_write(REG_CTRL, 32'h3, 1'b0, 1'b1);
+        wait_cycles(100);
+
+        // A read in mid-traffic sees the lost slots up to three cycles before it acts.
+        slot_expect("a read in mid-traffic", value);
+        wait_cycles(50);
+        slot_feeding = 1'b0;
+      end
+    join
+    wait_quiet();
+    slot_expect("CNT_EN off and on in mid-traffic", value);
+
+    // CLEAR[1] in mid-count
+    slot_feeding = 1'b1;
+    fork
+      slot_feed(0, pages);
+      slot_feed(1, pages);
+      slot_feed(2, pages);
+      begin
+        wait_cycles(100);
+        slot_write(REG_CLEAR, 32'h2, 1'b1, 1'b0);
+        wait_cycles(150);
+        slot_feeding = 1'b0;
+      end
+    join
+    wait_quiet();
+    slot_expect("CLEAR[1] in mid-count", value);
+
+    // writes ignored
+    apb_write_ok(REG_LOST_SLOTS, 32'h0);
+    apb_write_ok(REG_LOST_SLOTS, 32'hFFFF_FFFF);
+    slot_expect("after writes to EVENT 12", again);
+    if (again != value) begin
+      fail($sformatf("EVENT 12 read %0d before two writes and %0d after them", value, again));
+    end
+  endtask
+
+  task automatic slot_core_reset();
+    bit [35:0] pages[$];
+    bit [31:0] value;
+    slot_warm(0, 6, pages);
+    slot_begin();
+    slot_feeding = 1'b1;
+    fork
+      slot_feed(0, pages);
+      slot_feed(1, pages);
+      slot_feed(2, pages);
+      begin
+        wait_cycles(150);
+        slot_feeding = 1'b0;
+      end
+    join
+
+    // Every request is taken, and the queues still compete for bank 0 when the reset comes.
+    wait_accepted();
+    if (slots.count(cycle - 8, cycle) == 0) begin
+      fail("EVENT 12: no lost slot in the cycles before the core reset");
+    end
+    core_reset(CORE_RESET_CYCLES);
+    while (!core_rst_n) begin
+      @(cycle_done);
+    end
+    slot_read_after_reset("a core reset");
+    wait_ready();
+    slot_expect("after a core reset in mid-count", value);
+
+    // counting again from the reset, with the pages filled anew
+    slot_warm(0, 6, pages);
+    slot_feeding = 1'b1;
+    fork
+      slot_feed(0, pages);
+      slot_feed(1, pages);
+      slot_feed(2, pages);
+      begin
+        wait_cycles(200);
+        slot_feeding = 1'b0;
+      end
+    join
+    wait_quiet();
+    slot_expect("counting again after a core reset", value);
+  endtask
+
+  task automatic slot_apb_reset();
+    bit [35:0] pages[$];
+    bit [31:0] value;
+    longint fell;
+    slot_warm(1, 6, pages);
+    slot_begin();
+
+    // The traffic stops as presetn falls and drains while it is low, so the read in the first
+    // cycle after it sees the final count.
+    slot_feeding = 1'b1;
+    fork
+      slot_feed(0, pages);
+      slot_feed(1, pages);
+      slot_feed(2, pages);
+      begin
+        wait_cycles(150);
+        slot_feeding = 1'b0;
+        apb_reset(APB_RESET_CYCLES);
+        fell = cycle;
+        slot_expect("first read after presetn in mid-count", value, 1'b1);
+      end
+    join
+    if (slots.count(fell, fell + 10) == 0) begin
+      fail("EVENT 12: no lost slot while presetn was low");
+    end
+    wait_quiet();
+    slot_expect("after presetn in mid-count", value);
+  endtask
+
+  // Ports 0 and 1 keep one bank busy while port 2 brings misses whose fills hold a bank. A fill
+  // of the idle bank holds it in two cycles that the ports do not show, but the busy bank passes
+  // over a head in every cycle of the fill's window, so each such fill costs exactly two counts.
+  // A fill of the busy bank shows as two cycles in which its heads get no answer.
+  task automatic slot_fill_stage(int busy, bit [35:0] pages[$]);
+    slot_feeding = 1'b1;
+    fork
+      slot_feed(0, pages);
+      slot_feed(1, pages);
+      begin
+        wait_cycles(40);
+        for (int i = 0; i < 4; i++) begin
+          send(2, slot_cold((i < 2) ? 1 - busy : busy));
+          wait_port_answered(2);
+          wait_cycles(FILL_WINDOW);
+        end
+        if (busy == 1) begin
+          // an invalidation of an ASID that no page uses, which holds both banks for its scan
+          invalidate(1'b1, '0, 16'hFFFF);
+          wait_cycles(40);
+        end
+        slot_feeding = 1'b0;
+      end
+    join
+    wait_quiet();
+  endtask
+
+  task automatic slot_holds();
+    bit [35:0] pages[$];
+    bit [35:0] others[$];
+    bit [31:0] value;
+    int seen;
+    int exposed;
+    slot_warm(0, 4, pages);
+    slot_warm(1, 4, others);
+    slot_begin();
+    slot_fill_stage(0, pages);
+    slot_fill_stage(1, others);
+    slot_expect("fills and an invalidation under traffic", value);
+    for (int i = 0; i < slots.fills.size(); i++) begin
+      slots.fill_view(i, seen, exposed);
+      if ((i % 4 < 2 && (seen != 0 || exposed < FILL_WINDOW - 8)) || (i % 4 >= 2 && seen != 2)) begin
+        fail($sformatf("EVENT 12: fill %0d of bank %0d seen in %0d cycles, and %0d cycles exposed", i,
+                       slots.fills[i].bank, seen, exposed));
+      end
+    end
+    if (slots.fills.size() != 8) begin
+      fail($sformatf("EVENT 12: %0d fills under traffic, 8 expected", slots.fills.size()));
+    end
+  endtask
+
+  task automatic slot_replays();
+    bit [35:0] pages[$];
+    bit [35:0] page;
+    bit [51:0] leaf;
+    bit [31:0] value;
+    slot_warm(0, 6, pages);
+    page = slot_faulting(1);
+    leaf = leaf_of(page);
+    slot_begin();
+    slot_feeding = 1'b1;
+    fork
+      slot_feed(0, pages);
+      slot_feed(1, pages);
+      begin
+        wait_cycles(40);
+
+        // Loads of a faulting page park from port 1 between its hits, and their replays then
+        // take port 1's slot, which leaves bank 0 one candidate.
+        l2_hold_next[leaf] = 1'b1;
+        for (int k = 0; k < 8; k++) begin
+          send(1, page);
+          wait_cycles(3);
+        end
+        wait_held(leaf, "EVENT 12 replays");
+        wait_cycles(20);
+        l2_release(leaf);
+        wait_cycles(100);
+        slot_feeding = 1'b0;
+      end
+    join
+    wait_quiet();
+    slot_expect("replays taking port 1's slot", value);
+    if (slots.replay_saves < 4) begin
+      fail($sformatf("EVENT 12: replays took a competing port's slot in %0d cycles", slots.replay_saves));
+    end
+  endtask
+
+  task automatic slot_admission();
+    bit [35:0] pages[$];
+    bit [35:0] hits0[$];
+    bit [35:0] hits1[$];
+    bit [31:0] value;
+    int shut;
+    int waited;
+    longint shut_from;
+    slot_warm(0, 1, hits0);
+    slot_warm(1, 1, hits1);
+    for (int i = 0; i < 8; i++) begin
+      pages.push_back(slot_faulting(i % 2));
+      l2_hold_next[leaf_of(pages[i])] = 1'b1;
+    end
+    slot_begin();
+
+    // Misses alone never show which port a bank served, so one hit in each bank shows it first.
+    send(0, hits0[0]);
+    send(1, hits1[0]);
+    wait_answered();
+    slot_feeding = 1'b1;
+    fork
+      slot_feed(0, pages);
+      slot_feed(1, pages);
+      slot_feed(2, pages);
+      begin
+        // Loads park on the held walks until admission keeps every request at the ports, and
+        // then no head reaches the banks.
+        shut = 0;
+        waited = 0;
+        while (shut < 200) begin
+          @(cycle_done);
+          if (presenting[0] && presenting[1] && presenting[2] && lk_req_ready[0] !== 1'b1 &&
+              lk_req_ready[1] !== 1'b1 && lk_req_ready[2] !== 1'b1) begin
+            shut++;
+          end else begin
+            shut = 0;
+          end
+          waited++;
+          if (waited > 3000) begin
+            fail("EVENT 12: admission never kept the lookups out");
+            break;
+          end
+        end
+        shut_from = cycle - shut;
+        foreach (pages[i]) begin
+          l2_release(leaf_of(pages[i]));
+        end
+        wait_cycles(200);
+        slot_feeding = 1'b0;
+      end
+    join
+    wait_quiet();
+    slot_expect("admission holding every head", value);
+    if (slots.count(shut_from + 5, shut_from + shut) != 0) begin
+      fail("EVENT 12: the model counts lost slots while admission holds every head");
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   function automatic void finish_run();
     model.check_groups(cycle);
     bench_errors += model.errors;
@@ -3514,6 +4034,7 @@
     tables = new();
     model = new(tables);
     perr = new();
+    slots = new();
     for (int i = 0; i < 3; i++) begin
       port_queue[i] = new();
     end
