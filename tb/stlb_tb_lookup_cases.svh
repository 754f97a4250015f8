// Directed cases for lookups, MSHRs and the walk cache

  // The MSHR cases run in a context of their own. Its ASID is even and has bit 10 set, so that a
  // lost low bit in the head compare of bank 0 or a lost bit 10 in an MSHR shows.
  localparam logic [15:0] LOOKUP_CASE_ASID = 16'h0402;

  // a fresh page of the given kind in one bank
  function automatic bit [35:0] lookup_case_page(int bank, int kind);
    bit [35:0] vpn;
    do begin
      vpn = new_page(root_of[current_asid], kind);
    end while (vpn[0] != 1'(bank));
    return vpn;
  endfunction

  // a 4 KB page at a chosen VPN of the current tables
  function automatic bit [35:0] lookup_case_map(bit [35:0] vpn);
    void'(tables.map(root_of[current_asid], vpn, 1, random_ppn(), random_flags()));
    used_vpn[vpn] = 1'b1;
    return vpn;
  endfunction

  // one load, while loads of held walks stay unanswered
  task automatic lookup_case_wait_answered(bit [7:0] lqid, string what);
    int waited;
    wait_accepted();
    waited = 0;
    while (model.live.exists(int'(lqid))) begin
      @(cycle_done);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: load %02h still unanswered after %0d cycles", what, lqid, waited));
        finish_run();
      end
    end
  endtask

  // Every MSHR frees within a few cycles of its last answer, and ctx_idle follows.
  task automatic lookup_case_expect_idle(string what);
    int waited;
    waited = 0;
    while (ctx_idle !== 1'b1) begin
      @(cycle_done);
      waited++;
      if (waited > 40) begin
        fail($sformatf("%s: ctx_idle still low %0d cycles after the block went quiet", what, waited));
        return;
      end
    end
  endtask

  // Walks of faulting pages of one bank, sent one at a time so that they take the MSHRs in
  // turn: bank 0 from MSHR 0 up, bank 1 from MSHR 11 down. Each is held at its last PTE.
  task automatic lookup_case_hold(int bank, int count, bit [7:0] first_id, ref bit [35:0] held[$]);
    held.delete();
    for (int i = 0; i < count; i++) begin
      held.push_back(lookup_case_page(bank, PAGE_ABSENT));
      l2_hold_next[leaf_of(held[i])] = 1'b1;
      send_id(0, held[i], first_id + 8'(i));
      wait_accepted();
    end
  endtask

  task automatic lookup_case_wait_held(bit [35:0] held[$], int count, string what);
    for (int i = 0; i < count; i++) begin
      wait_held(leaf_of(held[i]), what);
    end
  endtask

  task automatic lookup_case_release(bit [35:0] held[$]);
    foreach (held[i]) begin
      l2_release(leaf_of(held[i]));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // EVENT 3 counts every lookup that merges into a busy walk, in each bank
  task automatic lookup_case_merge_events();
    bit [35:0] page;
    bit [51:0] leaf;
    bit [31:0] earlier;
    bit [31:0] later;
    for (int bank = 0; bank < 2; bank++) begin
      page = lookup_case_page(bank, PAGE_NORMAL);
      leaf = leaf_of(page);
      l2_hold_next[leaf] = 1'b1;
      send(0, page);
      wait_accepted();
      wait_held(leaf, "merge events");
      read_event(EV_MERGES, earlier);
      for (int k = 0; k < 6; k++) begin
        send(k % 3, page);
      end
      wait_accepted();
      wait_cycles(12);
      read_event(EV_MERGES, later);
      if (later - earlier != 32'd6) begin
        fail($sformatf("merge events: EVENT 3 rose by %0d for 6 lookups of bank %0d merged into a held walk",
                       later - earlier, bank));
      end
      l2_release(leaf);
      wait_quiet();
    end
  endtask

  // With MSHRs 11 and 10 held, a miss of bank 1 takes MSHR 9, whose ASID then tags the fill.
  task automatic lookup_case_mshr_asid();
    bit [35:0] held[$];
    bit [35:0] page;
    bit [7:0] base;
    base = reserve_ids(3);
    lookup_case_hold(1, 2, base, held);
    lookup_case_wait_held(held, 2, "MSHR 9");
    page = lookup_case_page(1, PAGE_NORMAL);
    send_id(1, page, base + 8'd2);
    lookup_case_wait_answered(base + 8'd2, "MSHR 9");
    lookup_case_release(held);
    wait_quiet();
    expect_reads(page, 0, $sformatf("page filled from MSHR 9 under ASID %04h", current_asid));
  endtask

  // An unassigned load takes a freed MSHR while a lookup of its page is in the read stage. The
  // lookup must merge through the bypass of the head, even with two more MSHRs free in the next
  // cycle. Every MSHR is held first, and three of them are freed together, with the lookup moved
  // one cycle at a time against them.
  task automatic lookup_case_head_bypass();
    bit [35:0] held[$];
    bit [35:0] page;
    bit [51:0] leaf;
    bit [7:0] base;
    for (int offset = 0; offset < 16; offset++) begin
      base = reserve_ids(16 + MSHRS);
      lookup_case_hold(0, MSHRS, base + 8'd16, held);
      lookup_case_wait_held(held, 8, "head bypass");
      page = lookup_case_page(0, PAGE_NORMAL);
      leaf = leaf_of(page);
      send_id(1, page, base);
      wait_accepted();
      wait_cycles(8);

      // The held walks fault and lose their loads, so their MSHRs free as soon as they end.
      flush(base + 8'd16);
      wait_cycles(4);
      for (int i = 4; i < 7; i++) begin
        l2_release(leaf_of(held[i]));
      end
      wait_cycles(offset);
      send_id(2, page, base + 8'd1);
      wait_accepted();
      wait_cycles(30);
      lookup_case_release(held);
      wait_quiet();
      lookup_case_expect_idle("head bypass");
      if (reads_of(leaf) != 1) begin
        fail($sformatf("head bypass, lookup %0d cycles after the release: page %09h walked %0d times", offset,
                       page, reads_of(leaf)));
      end
    end
  endtask

  // A load parked behind a waiting head walks its page again after an older load of the page has
  // filled it, and that walk faults on an AXI error. Lookups of the page then hit the filled entry
  // while the faulted MSHR is finished, and must answer from the entry.
  task automatic lookup_case_hit_beside_fault();
    bit [35:0] held[$];
    bit [35:0] page;
    bit [35:0] other;
    bit [51:0] leaf;
    bit [7:0] base;
    base = reserve_ids(16 + MSHRS);
    lookup_case_hold(0, MSHRS, base + 8'd16, held);
    lookup_case_wait_held(held, 8, "hit beside a fault");
    page = lookup_case_page(1, PAGE_NORMAL);
    other = lookup_case_page(1, PAGE_NORMAL);
    leaf = leaf_of(page);
    l2_hold_next[leaf_of(other)] = 1'b1;

    // unassigned in age order: the page, the other page, the page again
    send_id(1, page, base);
    wait_accepted();
    wait_cycles(4);
    send_id(1, other, base + 8'd1);
    wait_accepted();
    wait_cycles(4);
    send_id(1, page, base + 8'd2);
    wait_accepted();
    wait_cycles(8);
    flush(base + 8'd16);
    wait_cycles(4);

    // The first load takes MSHR 4 and fills the page. The other page then takes MSHR 4 and holds
    // it, so the second load of the page waits as the head.
    l2_release(leaf_of(held[4]));
    lookup_case_wait_answered(base, "hit beside a fault");
    wait_cycles(30);

    // The second load takes MSHR 5 and its walk faults, under a stream of lookups of the page.
    l2_error_once[leaf] = 2'b10;
    for (int k = 0; k < 60; k++) begin
      send(2, page);
    end
    wait_cycles(6);
    l2_release(leaf_of(held[5]));
    lookup_case_wait_answered(base + 8'd2, "hit beside a fault");
    wait_accepted();
    lookup_case_release(held);
    l2_release(leaf_of(other));
    wait_quiet();
    lookup_case_expect_idle("hit beside a fault");
    if (reads_of(leaf) != 2) begin
      fail($sformatf("hit beside a fault: page %09h walked %0d times, expected twice", page, reads_of(leaf)));
    end
  endtask

  // With MSHRs 11 to 4 held, a miss of bank 1 takes MSHR 3. Its fill is the last use of bank 1,
  // so the read-stage registers of bank 1 still hold its page afterwards.
  task automatic lookup_case_idle_after_fill();
    bit [35:0] held[$];
    bit [35:0] page;
    bit [7:0] base;
    wait_quiet();
    lookup_case_expect_idle("before MSHR 3");
    base = reserve_ids(9);
    lookup_case_hold(1, 8, base, held);
    lookup_case_wait_held(held, 8, "MSHR 3");
    page = lookup_case_page(1, PAGE_NORMAL);
    send_id(1, page, base + 8'd8);
    wait_accepted();
    wait_cycles(10);
    lookup_case_release(held);
    wait_quiet();
    lookup_case_expect_idle("after a fill from MSHR 3");
  endtask

  task automatic lookup_cases_miss_merge();
    bit [15:0] asid;
    l2_settings(2, 6, 100);
    wait_quiet();
    apb_write_ok(REG_CTRL, 32'h3);
    lookup_case_merge_events();
    asid = current_asid;
    if (!root_of.exists(LOOKUP_CASE_ASID)) begin
      root_of[LOOKUP_CASE_ASID] = tables.new_table(4);
    end
    set_context(LOOKUP_CASE_ASID);
    lookup_case_mshr_asid();
    lookup_case_head_bypass();
    lookup_case_hit_beside_fault();
    lookup_case_idle_after_fill();
    set_context(asid);
  endtask

  // ---------------------------------------------------------------------------------------------
  // With MSHRs 11 to 7 held, a miss of bank 1 takes MSHR 6. A second lookup of the page, moved
  // one cycle at a time against the walk's end, must find the MSHR or the filled entry.
  task automatic lookup_case_fill_free();
    bit [35:0] held[$];
    bit [35:0] page;
    bit [51:0] leaf;
    bit [7:0] base;
    base = reserve_ids(5);
    lookup_case_hold(1, 5, base, held);
    lookup_case_wait_held(held, 5, "MSHR 6");
    for (int offset = 0; offset < 24; offset++) begin
      page = lookup_case_page(1, PAGE_NORMAL);
      leaf = leaf_of(page);
      l2_hold_next[leaf] = 1'b1;
      base = reserve_ids(2);
      send_id(0, page, base);
      wait_accepted();
      wait_held(leaf, "MSHR 6");
      l2_release(leaf);
      wait_cycles(offset);
      send_id(1, page, base + 8'd1);
      lookup_case_wait_answered(base, "MSHR 6");
      lookup_case_wait_answered(base + 8'd1, "MSHR 6");
      wait_cycles(20);
      if (reads_of(leaf) != 1) begin
        fail($sformatf("MSHR 6, second lookup %0d cycles after the release: page %09h walked %0d times", offset,
                       page, reads_of(leaf)));
      end
    end
    lookup_case_release(held);
    wait_quiet();
    lookup_case_expect_idle("after the MSHR 6 cases");
  endtask

  task automatic lookup_cases_replay();
    l2_settings(2, 6, 100);
    wait_quiet();
    lookup_case_expect_idle("before the MSHR 6 cases");
    lookup_case_fill_free();
  endtask

  // ---------------------------------------------------------------------------------------------
  // An ASID 1 page sits in way 2 of a bank 1 set, and ASID 2 maps the same VPN elsewhere.
  task automatic lookup_case_asid_tag();
    bit [35:0] pages[3];
    for (int way = 0; way < 3; way++) begin
      pages[way] = lookup_case_map(compose(153, 1, way + 1, 9'h0C5));
    end
    void'(tables.map(root_of[2], pages[2], 1, random_ppn(), random_flags()));
    for (int way = 0; way < 3; way++) begin
      expect_walk(pages[way], $sformatf("ASID 1 page for way %0d of bank 1", way));
    end
    expect_reads(pages[2], 0, "ASID 1 page in way 2 of bank 1");
    set_context(16'd2);
    expect_walk(pages[2], "same VPN under ASID 2, beside the ASID 1 entry in way 2");
    set_context(16'd1);
    expect_reads(pages[2], 0, "ASID 1 page in way 2 after the ASID 2 fill");
  endtask

  // A scan for every context empties the STLB, so the three fills take ways 0 to 2.
  task automatic lookup_cases_invalidate();
    wait_quiet();
    if (current_asid != 16'd1) begin
      set_context(16'd1);
    end
    foreach (root_of[asid]) begin
      invalidate(1'b1, '0, 16'(asid));
    end
    lookup_case_asid_tag();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Three regions share level 4 set 22, so the third fill replaces the entry filled first.
  task automatic lookup_case_replacement();
    int regions[3] = '{150, 278, 406};
    bit [35:0] page;
    foreach (regions[r]) begin
      page = lookup_case_map(compose(regions[r], 1, 1, 1));
      expect_reads(page, 4, $sformatf("first walk in region %0d", regions[r]));
    end
    page = lookup_case_map(compose(278, 2, 1, 1));
    expect_reads(page, 3, "walk from the level 4 entry filled second");
    page = lookup_case_map(compose(150, 2, 1, 1));
    expect_reads(page, 4, "walk whose level 4 entry was replaced");
  endtask

  // Level 3 way 1 points at a level 2 table whose PPN has bit 20 clear. Every table that the
  // page-table model allocates has that bit set, so the table is placed by hand.
  task automatic lookup_case_pointer_bit();
    bit [35:0] pages[3];
    bit [51:0] address;
    bit [39:0] level2_table;
    pages[0] = lookup_case_map(compose(151, 5, 1, 1));
    address = path_address(root_of[current_asid], pages[0], 3);
    level2_table = 40'h00_0080_0151;
    tables.table_level[level2_table] = 2;
    tables.words[page_tables::pte_address(address[51:12], compose(151, 133, 0, 0), 3)] =
        page_tables::pointer_pte(level2_table, 1'b1, 1'b1, 1'b0);
    pages[1] = lookup_case_map(compose(151, 133, 1, 1));
    pages[2] = lookup_case_map(compose(151, 133, 2, 1));
    expect_reads(pages[0], 4, "walk that fills level 3 way 0");
    expect_reads(pages[1], 3, "walk that fills level 3 way 1");
    expect_reads(pages[2], 2, "walk from level 3 way 1 to a table with PPN bit 20 clear");
  endtask

  // A level 3 fill replaces the way with a parity error, not the good way that the replacement
  // bit names.
  task automatic lookup_case_parity_way();
    bit [35:0] pages[4];
    pages[0] = lookup_case_map(compose(152, 7, 1, 1));
    pages[1] = lookup_case_map(compose(152, 135, 1, 1));
    pages[2] = lookup_case_map(compose(152, 263, 1, 1));
    pages[3] = lookup_case_map(compose(152, 7, 2, 1));
    expect_reads(pages[0], 4, "walk that fills level 3 way 0");
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(pages[1], 3, "walk that fills level 3 way 1 with bad parity");
    apb_expect(REG_INJECT, 32'h0, 32'h2, "inject bit after the level 3 fill");
    expect_reads(pages[2], 3, "walk past level 3 way 1 with a parity error");
    expect_reads(pages[3], 2, "walk from level 3 way 0 after the bad way was refilled");
  endtask

  // The invalidation clears every walk-cache valid bit, and the L2 is slow enough for each
  // walk-cache fill to be taken before the next PTE of its walk returns.
  task automatic lookup_cases_walk_cache();
    wait_quiet();
    apb_write_ok(REG_CTRL, 32'h3);
    apb_write_ok(REG_INJECT, 32'h0);
    l2_settings(8, 12, 100);
    invalidate(1'b1, '0, 16'hFFFE);
    lookup_case_replacement();
    lookup_case_pointer_bit();
    lookup_case_parity_way();
  endtask
