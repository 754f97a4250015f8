// Invalidation times, register values across a core reset, and back-to-back APB transfers

  // cycles from the invalidation handshake to inv_done, with no walk busy
  localparam int CONTROL_INV_DONE_ONE_SET = 9;
  localparam int CONTROL_INV_DONE_FULL_SCAN = 264;

  // access-phase cycles at a 10 ns pclk and a core_clk of 1.0 or 1.111 ns
  localparam int CONTROL_APB_ACCESS_CYCLES = 5;

  task automatic control_timed_invalidate(bit by_asid, bit [35:0] vpn, bit [15:0] asid, int expected, string what);
    longint taken;
    invalidate(by_asid, vpn, asid);
    taken = inv_last_done - inv_last_accepted;
    $display("invalidation %s: inv_done %0d cycles after the handshake", what, taken);
    if (taken != longint'(expected)) begin
      fail($sformatf("%s: inv_done %0d cycles after the handshake, expected %0d", what, taken, expected));
    end
  endtask

  // a 4 KB page under a root entry that no other case uses
  function automatic bit [35:0] control_page(int upper, int middle, bit [8:0] low);
    bit [35:0] vpn;
    vpn = compose(421, upper, middle, low);
    void'(tables.map(root_of[current_asid], vpn, 1, random_ppn(), random_flags()));
    used_vpn[vpn] = 1'b1;
    return vpn;
  endfunction

  task automatic control_invalidation_times();
    bit [35:0] ways[4];
    bit [35:0] absent;
    bit [35:0] region;
    bit [35:0] home_piece;
    bit [35:0] far_piece;
    bit [35:0] neighbour;
    bit [51:0] leaf;
    bit [39:0] ppn;

    // empty STLB and splinter flag
    gen_mode = GEN_OFF;
    wait_quiet();
    core_reset(CORE_RESET_CYCLES);
    while (!core_rst_n) begin
      @(cycle_done);
    end
    wait_ready();
    apb_expect(REG_STATUS, 32'h0, 32'h8, "splinter flag after a core reset");

    // four pages in set 0x59 of bank 1, which take ways 0 to 3 in order
    for (int k = 0; k < 4; k++) begin
      ways[k] = control_page(1, k + 1, 9'h0B3);
      expect_walk(ways[k], $sformatf("way %0d of a set filled after reset", k), k % 3);
    end

    // one-set scans of bank 1
    absent = compose(421, 1, 9, 9'h0B3);
    control_timed_invalidate(1'b0, absent, current_asid, CONTROL_INV_DONE_ONE_SET,
                             "by VA of a page not in its full set");
    foreach (ways[k]) begin
      expect_reads(ways[k], 0, $sformatf("way %0d after an invalidation of another page of its set", k));
    end
    leaf = leaf_of(ways[3]);
    change_pte(leaf, remapped_leaf(leaf));
    control_timed_invalidate(1'b0, ways[3], current_asid, CONTROL_INV_DONE_ONE_SET + 1, "by VA of the page in way 3");
    expect_walk(ways[3], "page in way 3 after its invalidation by VA", 1);
    for (int k = 0; k < 3; k++) begin
      expect_reads(ways[k], 0, $sformatf("way %0d after an invalidation of way 3", k));
    end

    // full scan that clears nothing
    control_timed_invalidate(1'b1, '0, 16'hFFFF, CONTROL_INV_DONE_FULL_SCAN, "by ASID that no entry uses");
    foreach (ways[k]) begin
      expect_reads(ways[k], 0, $sformatf("way %0d after an invalidation of another ASID", k));
    end

    // A 2 MB page leaves a piece in way 1 of bank 1, away from the set of the piece that is
    // invalidated, so only its size can match it there.
    region = compose(421, 3, 17, 0);
    ppn = random_ppn();
    ppn[8:0] = '0;
    leaf = tables.map(root_of[current_asid], region, 2, ppn, random_flags());
    neighbour = control_page(1, 6, 9'h0C5);
    far_piece = region | 36'h0C5;
    home_piece = region | 36'h040;
    expect_walk(neighbour, "4 KB page in way 0 of set 0x62", 0);
    expect_walk(far_piece, "2 MB piece in way 1 of set 0x62", 1);
    expect_walk(home_piece, "2 MB piece in bank 0", 2);
    apb_expect(REG_STATUS, 32'h8, 32'h8, "splinter flag after two splintered fills");
    change_pte(leaf, remapped_leaf(leaf));
    control_timed_invalidate(1'b0, home_piece, current_asid, CONTROL_INV_DONE_FULL_SCAN + 2,
                             "by VA with the splinter flag set, pieces in two sets");
    apb_expect(REG_STATUS, 32'h0, 32'h8, "splinter flag after a scan that cleared every piece");
    expect_walk(far_piece, "2 MB piece in way 1 after the full scan", 1);
    expect_walk(home_piece, "2 MB piece in bank 0 after the full scan", 2);
    expect_reads(neighbour, 0, "4 KB page beside a cleared piece");
  endtask

  // The command registers have no reset, so the last access before the reset writes INJECT.
  task automatic control_registers_after_reset();
    gen_mode = GEN_OFF;
    wait_quiet();
    apb_write_ok(REG_INJECT, 32'h3);
    apb_expect(REG_INJECT, 32'h3, 32'hFFFF_FFFF, "INJECT written 3");
    apb_write_ok(REG_INJECT, 32'h3);
    core_reset(CORE_RESET_CYCLES);
    while (!core_rst_n) begin
      @(cycle_done);
    end
    wait_ready();
    apb_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after a core reset that followed a write to it");
    apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after a core reset that followed a write of INJECT");
  endtask

  // Reads with each setup phase in the pclk cycle right after the previous pready, giving the
  // access-phase cycles of each
  task automatic control_read_burst(input bit [11:0] addresses[$], output int cycles[$],
                                    output bit [31:0] values[$], output bit errors[$]);
    int count;
    cycles.delete();
    values.delete();
    errors.delete();
    @(pclk_done);
    while (apb_in_reset) begin
      @(pclk_done);
    end
    foreach (addresses[i]) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = addresses[i];
      pwdata = random32();
      @(pclk_done);
      penable = 1'b1;
      count = 1;
      while (pready !== 1'b1) begin
        if (apb_in_reset || count > 300 + pclk_cycles_of(300)) begin
          fail($sformatf("APB read of %03h in a burst never completed", addresses[i]));
          psel = 1'b0;
          penable = 1'b0;
          return;
        end
        @(pclk_done);
        count++;
      end
      cycles.push_back(count);
      values.push_back(prdata);
      errors.push_back(pslverr);
      @(pclk_done);
    end
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'($urandom());
  endtask

  task automatic control_apb_back_to_back();
    bit [11:0] addresses[$];
    bit [31:0] expected[$];
    bit refused[$];
    int cycles[$];
    bit [31:0] values[$];
    bit errors[$];
    bit [31:0] control;
    bit [31:0] inject;
    bit error;
    bit timed;
    int want;
    gen_mode = GEN_OFF;
    wait_quiet();
    apb_read(REG_CTRL, control, error);
    apb_read(REG_INJECT, inject, error);
    repeat (3) @(pclk_done);
    addresses = '{REG_CTRL, REG_CLEAR, 12'h054, REG_CTRL, REG_INJECT};
    expected = '{control, 32'h0, 32'h0, control, inject};
    refused = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    control_read_burst(addresses, cycles, values, errors);
    if (cycles.size() != addresses.size()) begin
      return;
    end

    // The figures hold only at the clock ratios of the access table.
    timed = (pclk_measured_ns > 9.9 && pclk_measured_ns < 10.1) &&
            ((core_measured_ns > 0.99 && core_measured_ns < 1.01) ||
             (core_measured_ns > 1.1 && core_measured_ns < 1.122));
    if (!timed) begin
      $display("back-to-back APB reads: access phases not timed at core_clk %0.3f ns and pclk %0.3f ns",
               core_measured_ns, pclk_measured_ns);
    end
    $write("back-to-back APB reads: access phases of");
    foreach (cycles[i]) begin
      $write(" %0d", cycles[i]);
    end
    $display(" pclk cycles");
    foreach (addresses[i]) begin
      if (errors[i] !== refused[i] || values[i] !== expected[i]) begin
        fail($sformatf("back-to-back read %0d of %03h gave pslverr %0d data %08h, expected pslverr %0d data %08h", i,
                       addresses[i], errors[i], values[i], refused[i], expected[i]));
      end

      // A setup phase right after pready finds the slave still waiting for the acknowledge of
      // the previous transfer to fall, and the transfer starts one pclk cycle later.
      want = (i == 0) ? CONTROL_APB_ACCESS_CYCLES : CONTROL_APB_ACCESS_CYCLES + 1;
      if (timed && cycles[i] != want) begin
        fail($sformatf("back-to-back read %0d of %03h took %0d access-phase cycles, expected %0d", i, addresses[i],
                       cycles[i], want));
      end
    end
  endtask
