// Accesses of each SRAM macro over one bench run, counted at the core_clk edges where ce_in is high
module macro_accesses;

  localparam int MACROS = 20;

  string path [MACROS];
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] macro_clock;
  longint accesses [MACROS];
  longint clock_rises [MACROS];
  longint cycles = 0;
  realtime first_rise = 0.0;
  realtime last_rise = 0.0;

  // The clock pin is watched beside ce_in, so a clock gate in front of the macro shows as
  // clock rises equal to accesses, and an ungated macro as clock rises equal to cycles.
`define MACRO_ACCESS(index, instance) \
  initial path[index] = `"instance`"; \
  assign enable[index] = instance.ce_in; \
  assign macro_clock[index] = instance.clk;

  // STLB banks
  `MACRO_ACCESS(0, stlb_tb.dut.g_bank[0].u_bank.g_way[0].u_sram.u_macro)
  `MACRO_ACCESS(1, stlb_tb.dut.g_bank[0].u_bank.g_way[1].u_sram.u_macro)
  `MACRO_ACCESS(2, stlb_tb.dut.g_bank[0].u_bank.g_way[2].u_sram.u_macro)
  `MACRO_ACCESS(3, stlb_tb.dut.g_bank[0].u_bank.g_way[3].u_sram.u_macro)
  `MACRO_ACCESS(4, stlb_tb.dut.g_bank[1].u_bank.g_way[0].u_sram.u_macro)
  `MACRO_ACCESS(5, stlb_tb.dut.g_bank[1].u_bank.g_way[1].u_sram.u_macro)
  `MACRO_ACCESS(6, stlb_tb.dut.g_bank[1].u_bank.g_way[2].u_sram.u_macro)
  `MACRO_ACCESS(7, stlb_tb.dut.g_bank[1].u_bank.g_way[3].u_sram.u_macro)

  // walk cache
  `MACRO_ACCESS(8, stlb_tb.dut.u_walker.u_walk_cache.u_level4_way0_tag.u_macro)
  `MACRO_ACCESS(9, stlb_tb.dut.u_walker.u_walk_cache.u_level4_way0_pointer.u_macro)
  `MACRO_ACCESS(10, stlb_tb.dut.u_walker.u_walk_cache.u_level4_way1_tag.u_macro)
  `MACRO_ACCESS(11, stlb_tb.dut.u_walker.u_walk_cache.u_level4_way1_pointer.u_macro)
  `MACRO_ACCESS(12, stlb_tb.dut.u_walker.u_walk_cache.u_level3_way0_tag.u_macro)
  `MACRO_ACCESS(13, stlb_tb.dut.u_walker.u_walk_cache.u_level3_way0_pointer.u_macro)
  `MACRO_ACCESS(14, stlb_tb.dut.u_walker.u_walk_cache.u_level3_way1_tag.u_macro)
  `MACRO_ACCESS(15, stlb_tb.dut.u_walker.u_walk_cache.u_level3_way1_pointer.u_macro)
  `MACRO_ACCESS(16, stlb_tb.dut.u_walker.u_walk_cache.u_level2_way0_tag.u_macro)
  `MACRO_ACCESS(17, stlb_tb.dut.u_walker.u_walk_cache.u_level2_way0_pointer.u_macro)
  `MACRO_ACCESS(18, stlb_tb.dut.u_walker.u_walk_cache.u_level2_way1_tag.u_macro)
  `MACRO_ACCESS(19, stlb_tb.dut.u_walker.u_walk_cache.u_level2_way1_pointer.u_macro)

`undef MACRO_ACCESS

  initial begin
    for (int i = 0; i < MACROS; i++) begin
      accesses[i] = 0;
      clock_rises[i] = 0;
    end
  end

  // Sampled in the active region of the edge, so ce_in is the value the macro itself samples.
  always @(posedge stlb_tb.core_clk) begin
    if (cycles == 0) first_rise = $realtime;
    last_rise = $realtime;
    cycles++;
    for (int i = 0; i < MACROS; i++) begin
      if (enable[i] === 1'b1) accesses[i]++;
    end
  end

  // A gate whose latch is still unknown before reset gives 0-to-X edges, which are not rises.
  for (genvar i = 0; i < MACROS; i++) begin : g_clock_pin
    always @(posedge macro_clock[i]) begin
      if (macro_clock[i] === 1'b1) clock_rises[i]++;
    end
  end

  final begin
    longint total_accesses;
    longint total_rises;
    total_accesses = 0;
    total_rises = 0;
    $display("MACRO %10s %10s %8s  %s", "accesses", "clk_rises", "share", "instance");
    for (int i = 0; i < MACROS; i++) begin
      total_accesses += accesses[i];
      total_rises += clock_rises[i];
      $display("MACRO %10d %10d %8.5f  %s", accesses[i], clock_rises[i], share(accesses[i]), path[i]);
    end
    $display("MACRO %10d %10d %8.5f  %s", total_accesses, total_rises, share(total_accesses), "total");
    $display("MACRO cycles %0d, first rise %0.3f ns, last rise %0.3f ns, end %0.3f ns",
             cycles, first_rise, last_rise, $realtime);
  end

  function automatic real share(longint count);
    return cycles > 0 ? real'(count) / real'(cycles) : 0.0;
  endfunction

endmodule

bind stlb_tb macro_accesses u_macro_accesses ();
