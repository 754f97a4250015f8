--- a/tb/stlb_ref_pkg.sv
+++ b/tb/stlb_ref_pkg.sv
@@ -481,4 +481,58 @@
     endfunction
   endclass
 
+  // parity error that one unit reports in a cycle: the STLB bank or the walk-cache level, way and set
+  typedef struct packed {
+    bit valid;
+    bit [1:0] where;
+    bit [1:0] way;
+    bit [7:0] set;
+  } parity_report_t;
+
+  // PERR_LOG, stepped one core cycle at a time
+  class parity_log;
+    bit valid;
+    bit overflow;
+    bit unit;
+    bit [1:0] where;
+    bit [1:0] way;
+    bit [7:0] set;
+
+    // The errors of one cycle, and whether CLEAR[0] acts in it. An error in the cycle of the clear
+    // is logged as the new first error. Bank 0 goes before bank 1 and the STLB before the walk
+    // cache, and OVERFLOW is set whenever a reported error is not the one in the log.
+    function void step(parity_report_t bank0, parity_report_t bank1, parity_report_t walk, bit clear);
+      parity_report_t first;
+      int reported;
+      reported = int'(bank0.valid) + int'(bank1.valid) + int'(walk.valid);
+      if (valid && !clear) begin
+        overflow |= (reported != 0);
+        return;
+      end
+      first = bank0.valid ? bank0 : bank1.valid ? bank1 : walk.valid ? walk : '0;
+      valid = (reported != 0);
+      overflow = (reported > 1);
+      unit = !bank0.valid && !bank1.valid && walk.valid;
+      where = first.where;
+      way = first.way;
+      set = first.set;
+    endfunction
+
+    function bit [31:0] image();
+      return {valid, overflow, 5'b0, unit, 2'b0, where, 2'b0, way, 8'b0, set};
+    endfunction
+
+    function parity_log copy();
+      parity_log other;
+      other = new();
+      other.valid = valid;
+      other.overflow = overflow;
+      other.unit = unit;
+      other.where = where;
+      other.way = way;
+      other.set = set;
+      return other;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/stlb_tb.sv
+++ b/tb/stlb_tb.sv
@@ -197,6 +197,7 @@
   // reference model
   page_tables tables;
   reference_model model;
+  parity_log perr;
 
   // core cycle state
   longint cycle = 0;
@@ -267,6 +268,7 @@
   request_fifo port_queue[3];
   request_t presented[3];
   bit presenting[3];
+  longint accepted_at[3] = '{-1, -1, -1};
   bit [7:0] next_lqid = 8'd0;
   longint last_presented = -10;
   int handshakes = 0;
@@ -837,6 +839,7 @@
         model.accept(p, presented[p].lqid, presented[p].vpn, presented[p].asid, ctx_root_ppn, cycle,
                      presented[p].group);
         presenting[p] = 1'b0;
+        accepted_at[p] = cycle;
         handshakes++;
       end
     end
@@ -950,6 +953,35 @@
     ->pclk_done;
   end
 
+  // First core_clk rise after the pclk rise that samples the setup phase, and after the one that
+  // samples the access phase, as core cycles
+  longint setup_edge = -1;
+  longint access_edge = -1;
+  bit setup_pending = 1'b0;
+  bit access_pending = 1'b0;
+  bit access_phase = 1'b0;
+
+  always @(posedge pclk) begin
+    if (psel === 1'b1 && penable !== 1'b1) begin
+      setup_pending = 1'b1;
+    end
+    if (psel === 1'b1 && penable === 1'b1 && !access_phase) begin
+      access_pending = 1'b1;
+    end
+    access_phase = (psel === 1'b1 && penable === 1'b1);
+  end
+
+  always @(posedge core_clk) begin
+    if (setup_pending) begin
+      setup_edge = cycle;
+      setup_pending = 1'b0;
+    end
+    if (access_pending) begin
+      access_edge = cycle;
+      access_pending = 1'b0;
+    end
+  end
+
   task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit error);
     int waits;
@@ -2205,6 +2237,51 @@
   endfunction
 
   // ---------------------------------------------------------------------------------------------
+  // PERR_LOG expectations, from the model
+  parity_report_t no_error = '0;
+
+  function automatic parity_report_t stlb_error(bit [35:0] vpn, int way = 0);
+    parity_report_t report;
+    report.valid = 1'b1;
+    report.where = {1'b0, vpn[0]};
+    report.way = 2'(way);
+    report.set = vpn[8:1];
+    return report;
+  endfunction
+
+  // BANK holds 0 for level 4, 1 for level 3 and 2 for level 2
+  function automatic parity_report_t walk_error(int level, int way, bit [6:0] set);
+    parity_report_t report;
+    report.valid = 1'b1;
+    report.where = 2'(4 - level);
+    report.way = 2'(way);
+    report.set = {1'b0, set};
+    return report;
+  endfunction
+
+  function automatic void log_stlb_error(bit [35:0] vpn, int way = 0);
+    if (vpn[0]) begin
+      perr.step(no_error, stlb_error(vpn, way), no_error, 1'b0);
+    end else begin
+      perr.step(stlb_error(vpn, way), no_error, no_error, 1'b0);
+    end
+  endfunction
+
+  function automatic void log_walk_error(int level, int way, bit [6:0] set);
+    perr.step(no_error, no_error, walk_error(level, way, set), 1'b0);
+  endfunction
+
+  task automatic clear_log(bit [31:0] value = 32'h1);
+    apb_write_ok(REG_CLEAR, value);
+    perr.step(no_error, no_error, no_error, 1'b1);
+  endtask
+
+  // WAY is left out by default, because the fill picks it
+  task automatic expect_log(string what, bit [31:0] mask = 32'hC130_00FF);
+    apb_expect(REG_PERR_LOG, perr.image(), mask, what);
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   task automatic test_parity();
     bit [35:0] page;
     bit [35:0] second;
@@ -2212,12 +2289,11 @@
     bit [35:0] set_pages[3];
     bit [8:0] set_low;
     bit [31:0] value;
-    bit [31:0] log_value;
     int reads;
     l2_settings(2, 12, 100);
     warm_pool(12, 0, 0);
-    apb_write_ok(REG_CLEAR, 32'h3);
-    apb_expect(REG_PERR_LOG, 0, 32'hFFFF_FFFF, "parity log after clear");
+    clear_log(32'h3);
+    expect_log("parity log after clear", 32'hFFFF_FFFF);
 
     // a flipped STLB entry counts as a miss, is logged and is then replaced
     page = new_page(root_of[1], PAGE_NORMAL);
@@ -2226,8 +2302,8 @@
     lookup_alone(page, reads);
     apb_expect(REG_INJECT, 32'h0, 32'h1, "inject bit after the STLB fill");
     expect_reads(page, 1, "lookup of an entry with a parity error");
-    log_value = 32'h8000_0000 | (32'(page[0]) << 20) | 32'(page[8:1]);
-    apb_expect(REG_PERR_LOG, log_value, 32'hC130_00FF, "STLB parity log");
+    log_stlb_error(page);
+    expect_log("STLB parity log");
     expect_reads(page, 0, "lookup after the refill");
     read_event(EV_PARITY, value);
     if (value != 1) begin
@@ -2239,9 +2315,10 @@
     apb_write_ok(REG_INJECT, 32'h1);
     lookup_alone(second, reads);
     expect_reads(second, 1, "second parity error");
-    apb_expect(REG_PERR_LOG, log_value | 32'h4000_0000, 32'hC130_00FF, "parity log overflow");
-    apb_write_ok(REG_CLEAR, 32'h1);
-    apb_expect(REG_PERR_LOG, 0, 32'hFFFF_FFFF, "parity log after clear");
+    log_stlb_error(second);
+    expect_log("parity log overflow");
+    clear_log();
+    expect_log("parity log after clear", 32'hFFFF_FFFF);
 
     // a flipped walk-cache entry at level 4 sends the next walk of its region back to the root
     walk_page = compose(5, 0, 0, 3);
@@ -2252,13 +2329,14 @@
     expect_reads(walk_page, 4, "walk in an empty region");
     apb_expect(REG_INJECT, 32'h0, 32'h2, "inject bit after the walk-cache fill");
     expect_reads(compose(5, 1, 0, 3), 4, "walk past a level 4 entry with a parity error");
-    apb_expect(REG_PERR_LOG, 32'h8100_0000 | 32'(walk_page[33:27]), 32'hC130_00FF, "walk-cache parity log");
+    log_walk_error(4, 0, walk_page[33:27]);
+    expect_log("walk-cache parity log");
     expect_reads(compose(5, 0, 1, 3), 2, "walk from a level 3 entry");
     read_event(EV_PARITY, value);
     if (value != 3) begin
       fail($sformatf("parity event counter %0d after three errors", value));
     end
-    apb_write_ok(REG_CLEAR, 32'h1);
+    clear_log();
 
     // errors in ways 1 and 2 of an empty set, in each bank
     set_low = 9'h0A6;
@@ -2275,9 +2353,9 @@
         apb_write_ok(REG_INJECT, 32'h1);
         lookup_alone(set_pages[way], reads);
         expect_reads(set_pages[way], 1, $sformatf("parity error in way %0d of bank %0d", way, bank));
-        log_value = 32'h8000_0000 | (32'(bank) << 20) | (32'(way) << 16) | 32'(set_low[8:1]);
-        apb_expect(REG_PERR_LOG, log_value, 32'hC133_00FF, $sformatf("STLB parity log, way %0d of bank %0d", way, bank));
-        apb_write_ok(REG_CLEAR, 32'h1);
+        log_stlb_error(set_pages[way], way);
+        expect_log($sformatf("STLB parity log, way %0d of bank %0d", way, bank), 32'hC133_00FF);
+        clear_log();
       end
     end
 
@@ -2295,23 +2373,27 @@
     apb_write_ok(REG_INJECT, 32'h2);
     expect_reads(compose(5, 41, 0, 3), 3, "walk that fills level 3 way 0");
     expect_reads(compose(5, 41, 1, 3), 3, "walk past a level 3 entry with a parity error");
-    apb_expect(REG_PERR_LOG, 32'h8110_0029, 32'hC133_00FF, "walk-cache parity log, level 3 way 0");
-    apb_write_ok(REG_CLEAR, 32'h1);
+    log_walk_error(3, 0, 7'h29);
+    expect_log("walk-cache parity log, level 3 way 0", 32'hC133_00FF);
+    clear_log();
     apb_write_ok(REG_INJECT, 32'h2);
     expect_reads(compose(5, 168, 0, 3), 3, "walk that fills level 3 way 1");
     expect_reads(compose(5, 168, 1, 3), 3, "walk past a level 3 entry with a parity error");
-    apb_expect(REG_PERR_LOG, 32'h8111_0028, 32'hC133_00FF, "walk-cache parity log, level 3 way 1");
-    apb_write_ok(REG_CLEAR, 32'h1);
+    log_walk_error(3, 1, 7'h28);
+    expect_log("walk-cache parity log, level 3 way 1", 32'hC133_00FF);
+    clear_log();
     apb_write_ok(REG_INJECT, 32'h2);
     expect_reads(compose(5, 0, 100, 3), 2, "walk that fills level 2 way 0");
     expect_reads(compose(5, 0, 100, 4), 2, "walk past a level 2 entry with a parity error");
-    apb_expect(REG_PERR_LOG, 32'h8120_0064, 32'hC133_00FF, "walk-cache parity log, level 2 way 0");
-    apb_write_ok(REG_CLEAR, 32'h1);
+    log_walk_error(2, 0, 7'h64);
+    expect_log("walk-cache parity log, level 2 way 0", 32'hC133_00FF);
+    clear_log();
     apb_write_ok(REG_INJECT, 32'h2);
     expect_reads(compose(133, 0, 0, 3), 4, "walk that fills level 4 way 1");
     expect_reads(compose(133, 1, 0, 3), 4, "walk past a level 4 entry with a parity error");
-    apb_expect(REG_PERR_LOG, 32'h8101_0005, 32'hC133_00FF, "walk-cache parity log, level 4 way 1");
-    apb_write_ok(REG_CLEAR, 32'h1);
+    log_walk_error(4, 1, 7'h05);
+    expect_log("walk-cache parity log, level 4 way 1", 32'hC133_00FF);
+    clear_log();
 
     // parity errors under traffic
     fill_cold(80, 5, 20);
@@ -2329,6 +2411,344 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // PERR_LOG when errors meet in one cycle
+  typedef struct packed {
+    bit [1:0] port;
+    bit [35:0] vpn;
+    longint at;
+  } launch_t;
+
+  int parity_events = 0;
+  int next_region = 16;
+
+  // a fresh page of bank, in an STLB set of its own among the pages of one case
+  function automatic bit [35:0] lone_page(int bank, bit [35:0] other0 = '0, bit [35:0] other1 = '0);
+    bit [35:0] vpn;
+    do begin
+      vpn = page_in_bank(bank);
+    end while (vpn[8:1] == 8'd1 || vpn[8:0] == other0[8:0] || vpn[8:0] == other1[8:0]);
+    return vpn;
+  endfunction
+
+  // The next fill of the page gets bad parity, so its next lookup reports an error.
+  task automatic poison(bit [35:0] vpn);
+    int reads;
+    apb_write_ok(REG_INJECT, 32'h1);
+    lookup_alone(vpn, reads);
+  endtask
+
+  // A page of a fresh region whose walk reports a level 4 walk-cache error. Both pages of the
+  // region sit in set 1 of bank 1, which lone_page keeps clear.
+  task automatic poison_walk_cache(output bit [35:0] vpn, output parity_report_t report);
+    bit [35:0] fill_page;
+    int reads;
+    fill_page = compose(next_region, 0, 0, 3);
+    vpn = compose(next_region, 1, 0, 3);
+    next_region++;
+    void'(tables.map(root_of[1], fill_page, 1, random_ppn(), random_flags()));
+    void'(tables.map(root_of[1], vpn, 1, random_ppn(), random_flags()));
+    apb_write_ok(REG_INJECT, 32'h2);
+    lookup_alone(fill_page, reads);
+    report = walk_error(4, 0, fill_page[33:27]);
+  endtask
+
+  // Each lookup of the plan is presented in its own cycle, and the port must take it then.
+  task automatic launch(launch_t plan[$]);
+    longint last;
+    @(cycle_done);
+    last = cycle;
+    foreach (plan[i]) begin
+      if (plan[i].at <= cycle) begin
+        fail($sformatf("lookup on port %0d planned for cycle %0d, already past", plan[i].port, plan[i].at));
+      end
+      if (plan[i].at > last) begin
+        last = plan[i].at;
+      end
+    end
+    while (cycle < last) begin
+      foreach (plan[i]) begin
+        if (plan[i].at == cycle + 1) begin
+          send(plan[i].port, plan[i].vpn);
+        end
+      end
+      @(cycle_done);
+    end
+    foreach (plan[i]) begin
+      if (accepted_at[plan[i].port] != plan[i].at) begin
+        fail($sformatf("lookup of vpn %09h on port %0d taken in cycle %0d, planned for %0d", plan[i].vpn,
+                       plan[i].port, accepted_at[plan[i].port], plan[i].at));
+      end
+    end
+  endtask
+
+  // Poisoned pages: bank 0 on port 0 in cycle at, bank 1 on port 1 skew cycles later, and the
+  // walk-cache page on port 2 lead cycles earlier. A page of 0 is left out.
+  task automatic fire(longint at, bit [35:0] page0, bit [35:0] page1, int skew, bit [35:0] walk_page, int lead);
+    launch_t plan[$];
+    launch_t item;
+    if (page0 != '0) begin
+      item.port = 2'd0;
+      item.vpn = page0;
+      item.at = at;
+      plan.push_back(item);
+    end
+    if (page1 != '0) begin
+      item.port = 2'd1;
+      item.vpn = page1;
+      item.at = at + skew;
+      plan.push_back(item);
+    end
+    if (walk_page != '0) begin
+      item.port = 2'd2;
+      item.vpn = walk_page;
+      item.at = at - lead;
+      plan.push_back(item);
+    end
+    launch(plan);
+    wait_answered();
+  endtask
+
+  task automatic read_log(output bit [31:0] value);
+    bit error;
+    apb_read(REG_PERR_LOG, value, error);
+    if (error) begin
+      fail("read of PERR_LOG ended with pslverr");
+    end
+  endtask
+
+  function automatic bit log_is(bit [31:0] value, parity_log expected);
+    return (value & 32'hC130_00FF) == (expected.image() & 32'hC130_00FF);
+  endfunction
+
+  task automatic expect_events(int added, string what);
+    bit [31:0] value;
+    parity_events += added;
+    read_event(EV_PARITY, value);
+    if (value != parity_events) begin
+      fail($sformatf("%s: parity event counter %0d, expected %0d", what, value, parity_events));
+    end
+  endtask
+
+  // Both banks, the bank 1 lookup skew cycles after the bank 0 one, into an empty log
+  task automatic both_banks_empty(int skew);
+    bit [35:0] page0;
+    bit [35:0] page1;
+    string what;
+    clear_log();
+    page0 = lone_page(0);
+    page1 = lone_page(1, page0);
+    poison(page0);
+    poison(page1);
+    fire(cycle + 4, page0, page1, skew, '0, 0);
+    if (skew < 0) begin
+      perr.step(no_error, stlb_error(page1), no_error, 1'b0);
+      perr.step(stlb_error(page0), no_error, no_error, 1'b0);
+    end else if (skew > 0) begin
+      perr.step(stlb_error(page0), no_error, no_error, 1'b0);
+      perr.step(no_error, stlb_error(page1), no_error, 1'b0);
+    end else begin
+      perr.step(stlb_error(page0), stlb_error(page1), no_error, 1'b0);
+    end
+    what = $sformatf("both banks into an empty log, bank 1 %0d cycles after bank 0", skew);
+    expect_log(what);
+    expect_events(2, what);
+  endtask
+
+  // The walk-cache lookup is moved earlier one cycle at a time against the STLB lookups. The
+  // last lead at which the STLB error is still logged puts both errors in one cycle, because one
+  // cycle more puts the walk-cache error first.
+  task automatic scan_walk_cache(bit both);
+    bit [35:0] page0;
+    bit [35:0] page1;
+    bit [35:0] walk_page;
+    parity_report_t walk;
+    parity_report_t bank1;
+    parity_log walk_first;
+    parity_log same;
+    bit [31:0] value;
+    string what;
+    int stlb_logged;
+    bit hit;
+    what = both ? "both banks and the walk cache" : "one bank and the walk cache";
+    stlb_logged = -1;
+    hit = 1'b0;
+    for (int lead = 1; lead <= 40 && !hit; lead++) begin
+      clear_log();
+      page0 = lone_page(0);
+      page1 = both ? lone_page(1, page0) : '0;
+      poison(page0);
+      if (both) begin
+        poison(page1);
+      end
+      poison_walk_cache(walk_page, walk);
+      fire(cycle + lead + 4, page0, page1, 0, walk_page, lead);
+      bank1 = both ? stlb_error(page1) : no_error;
+      walk_first = perr.copy();
+      walk_first.step(no_error, no_error, walk, 1'b0);
+      walk_first.step(stlb_error(page0), bank1, no_error, 1'b0);
+      same = perr.copy();
+      same.step(stlb_error(page0), bank1, walk, 1'b0);
+      read_log(value);
+      expect_events(both ? 3 : 2, $sformatf("%s, lead %0d", what, lead));
+      if (log_is(value, walk_first)) begin
+        perr = walk_first;
+        hit = (stlb_logged == lead - 1);
+        if (!hit) begin
+          fail($sformatf("%s: the walk-cache error came first at lead %0d, with no STLB log one cycle later",
+                         what, lead));
+          break;
+        end
+        $display("%s in one cycle: walk-cache lookup %0d cycles ahead", what, lead - 1);
+      end else if (log_is(value, same)) begin
+        perr = same;
+        stlb_logged = lead;
+      end else begin
+        fail($sformatf("%s, lead %0d: PERR_LOG reads %08h, expected %08h in one cycle or %08h with the walk cache first",
+                       what, lead, value, same.image(), walk_first.image()));
+        break;
+      end
+    end
+    if (!hit) begin
+      fail($sformatf("%s: no lead put the errors in one cycle", what));
+    end
+  endtask
+
+  // The STLB lookups are moved one cycle at a time against the APB write of CLEAR[0], with an
+  // error already logged. The offset counts from the first core_clk rise after the pclk rise of
+  // the access phase. The first offset whose errors outlast the clear puts them in its cycle.
+  // The lookups are planned from the setup phase, one pclk cycle earlier, and the two clocks
+  // drift, so an offset is sometimes missed and is then tried again.
+  task automatic scan_clear(bit both);
+    bit [35:0] page0;
+    bit [35:0] page1;
+    bit [35:0] held;
+    parity_report_t bank1;
+    parity_log lost;
+    parity_log same;
+    bit [31:0] value;
+    string what;
+    longint at;
+    int offset;
+    int target;
+    bit cleared[int];
+    bit hit;
+    what = both ? "both banks in the cycle of CLEAR[0]" : "one bank in the cycle of CLEAR[0]";
+    hit = 1'b0;
+    target = -4;
+    for (int point = 0; point < 30 && !hit; point++) begin
+      clear_log();
+      held = lone_page(1);
+      page0 = lone_page(0, held);
+      page1 = both ? lone_page(1, held, page0) : '0;
+      poison(held);
+      poison(page0);
+      if (both) begin
+        poison(page1);
+      end
+      send(1, held);
+      wait_answered();
+      log_stlb_error(held);
+      setup_edge = -1;
+      access_edge = -1;
+
+      // the access phase starts one pclk cycle after the setup phase, about 9 core cycles
+      fork
+        apb_write_ok(REG_CLEAR, 32'h1);
+        begin
+          while (setup_edge < 0) begin
+            @(cycle_done);
+          end
+          at = setup_edge + 9 + target;
+          fire(at, page0, page1, 0, '0, 0);
+        end
+      join
+      offset = int'(at - access_edge);
+      bank1 = both ? stlb_error(page1) : no_error;
+      lost = perr.copy();
+      lost.step(stlb_error(page0), bank1, no_error, 1'b0);
+      lost.step(no_error, no_error, no_error, 1'b1);
+      same = perr.copy();
+      same.step(stlb_error(page0), bank1, no_error, 1'b1);
+      read_log(value);
+      expect_events(both ? 3 : 2, $sformatf("%s, offset %0d", what, offset));
+      if (log_is(value, lost)) begin
+        perr = lost;
+        cleared[offset] = 1'b1;
+        target = offset + 1;
+      end else if (log_is(value, same)) begin
+        perr = same;
+        cleared[offset] = 1'b0;
+        target = offset - 1;
+        hit = cleared.exists(offset - 1) && cleared[offset - 1];
+        if (hit) begin
+          $display("%s: lookups at offset %0d", what, offset);
+        end
+      end else begin
+        fail($sformatf("%s, offset %0d: PERR_LOG reads %08h, expected %08h in the clear cycle or %08h before it",
+                       what, offset, value, same.image(), lost.image()));
+        break;
+      end
+
+      // errors launched later may never be the ones cleared
+      foreach (cleared[k]) begin
+        if ((cleared[offset] && k < offset && !cleared[k]) || (!cleared[offset] && k > offset && cleared[k])) begin
+          fail($sformatf("%s: errors at offsets %0d and %0d went against the order of the clear", what, k, offset));
+          hit = 1'b1;
+        end
+      end
+    end
+    if (!hit) begin
+      fail($sformatf("%s: no offset put the errors in the cycle of the clear", what));
+    end
+  endtask
+
+  task automatic test_parity_overflow();
+    bit [35:0] page0;
+    bit [35:0] page1;
+    bit [35:0] held;
+    l2_settings(8, 8, 100);
+    warm_pool(12, 0, 0);
+    clear_log(32'h3);
+    expect_log("parity log after clear", 32'hFFFF_FFFF);
+
+    // one bank alone into an empty log
+    page0 = lone_page(0);
+    poison(page0);
+    fire(cycle + 4, page0, '0, 0, '0, 0);
+    log_stlb_error(page0);
+    expect_log("one bank into an empty log");
+    expect_events(1, "one bank into an empty log");
+
+    // Both banks: bank 1 one cycle early is logged, so in the same launch cycle the errors meet.
+    both_banks_empty(-1);
+    both_banks_empty(0);
+    both_banks_empty(1);
+
+    // both banks with VALID set
+    clear_log();
+    held = lone_page(1);
+    page0 = lone_page(0, held);
+    page1 = lone_page(1, held, page0);
+    poison(held);
+    poison(page0);
+    poison(page1);
+    fire(cycle + 4, '0, held, 0, '0, 0);
+    log_stlb_error(held);
+    fire(cycle + 4, page0, page1, 0, '0, 0);
+    perr.step(stlb_error(page0), stlb_error(page1), no_error, 1'b0);
+    expect_log("both banks with VALID set");
+    expect_events(3, "both banks with VALID set");
+
+    // the walk cache in the same cycle
+    scan_walk_cache(1'b0);
+    scan_walk_cache(1'b1);
+
+    // the cycle of CLEAR[0]
+    scan_clear(1'b0);
+    scan_clear(1'b1);
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   task automatic counter_check(int start_lookups, int start_reads, int start_final, int start_faults,
                                int start_inv, string what);
     bit [31:0] value[12];
@@ -2485,7 +2905,7 @@
     // values after reset
     apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after reset");
     apb_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after reset");
-    apb_expect(REG_PERR_LOG, 32'h0, 32'hFFFF_FFFF, "PERR_LOG after reset");
+    expect_log("PERR_LOG after reset", 32'hFFFF_FFFF);
     apb_expect(REG_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR reads");
     apb_expect(REG_STATUS, 32'h1, 32'hF, "STATUS while idle");
     for (int i = 0; i < 12; i++) begin
@@ -2509,7 +2929,7 @@
     apb_write_ok(REG_PERR_LOG, 32'hFFFF_FFFF);
     apb_write_ok(REG_STATUS, 32'hFFFF_FFFF);
     apb_write_ok(REG_EVENT, 32'h1234_5678);
-    apb_expect(REG_PERR_LOG, 32'h0, 32'hFFFF_FFFF, "PERR_LOG after a write");
+    expect_log("PERR_LOG after a write", 32'hFFFF_FFFF);
     apb_expect(REG_EVENT, 32'h0, 32'hFFFF_FFFF, "event counter 0 after a write");
 
     // misaligned addresses fail and change nothing
@@ -2915,6 +3335,7 @@
     void'($urandom(seed));
     tables = new();
     model = new(tables);
+    perr = new();
     for (int i = 0; i < 3; i++) begin
       port_queue[i] = new();
     end
@@ -2973,7 +3394,11 @@
       "replay_order": test_replay_order();
       "flush": test_flush();
       "invalidate": test_invalidate();
-      "parity": test_parity();
+      "parity": begin
+        test_parity_overflow();
+        test_parity();
+      end
+      "parity_overflow": test_parity_overflow();
       "axi_errors": test_axi_errors();
       "apb": test_apb();
       "reset_core": test_reset_core();
