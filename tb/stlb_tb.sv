`timescale 1ns/1ps

// Self-checking top-level testbench of the STLB
module stlb_tb;

  import stlb_pkg::*;
  import stlb_ref_pkg::*;

  // NUM_MSHR of the top's default, which the bench may not read from the design
  localparam int MSHRS = 12;
  localparam int CLEAR_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int MEASURE = 1000;
  localparam int NO_GROUP = -1;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_INJECT = 12'h004;
  localparam logic [11:0] REG_PERR_LOG = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_EVENT = 12'h020;
  localparam logic [11:0] REG_LOST_SLOTS = 12'h050;

  localparam int EV_LOOKUPS = 0;
  localparam int EV_HITS = 1;
  localparam int EV_MISSES = 2;
  localparam int EV_MERGES = 3;
  localparam int EV_WALKS = 4;
  localparam int EV_WC_HITS = 5;
  localparam int EV_WALK_FAULTS = 6;
  localparam int EV_PTE_READS = 7;
  localparam int EV_PARITY = 8;
  localparam int EV_INVALIDATIONS = 9;
  localparam int EV_REPLAYS = 10;
  localparam int EV_FLUSHED = 11;
  localparam int EV_LOST_SLOTS = 12;
  localparam int EVENT_COUNTERS = 13;

  // page kinds
  localparam int PAGE_NORMAL = 0;
  localparam int PAGE_PIECE_2M = 1;
  localparam int PAGE_PIECE_1G = 2;
  localparam int PAGE_ABSENT = 3;
  localparam int PAGE_RESERVED = 4;
  localparam int PAGE_LARGE_ROOT = 5;
  localparam int PAGE_MISALIGNED_2M = 6;
  localparam int PAGE_MISALIGNED_1G = 7;
  localparam int PAGE_ABSENT_TABLE = 8;

  // generator modes
  localparam int GEN_OFF = 0;
  localparam int GEN_POOL = 1;
  localparam int GEN_SPREAD = 2;
  localparam int GEN_COLLIDE = 3;

  // clocks and resets
  real core_period_ns;
  real pclk_period_ns = 10.0;
  real pclk_phase_ns = 0.0;
  bit clocks_set = 1'b0;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  // lookup ports
  logic        lk_req_valid [3];
  logic        lk_req_ready [3];
  logic [35:0] lk_req_vpn [3];
  logic [15:0] lk_req_asid [3];
  logic [7:0]  lk_req_lqid [3];
  logic        lk_rsp_valid [3];
  logic [7:0]  lk_rsp_lqid [3];
  logic [39:0] lk_rsp_ppn [3];
  logic [7:0]  lk_rsp_attr [3];
  logic        lk_rsp_fault [3];

  // flush, invalidation and context
  logic        fl_valid;
  logic [7:0]  fl_lqid;
  logic        inv_valid;
  logic        inv_ready;
  logic        inv_by_asid;
  logic [35:0] inv_vpn;
  logic [15:0] inv_asid;
  logic        inv_done;
  logic [39:0] ctx_root_ppn;
  logic        ctx_idle;

  // AXI read port
  logic        axi_arvalid;
  logic        axi_arready;
  logic [2:0]  axi_arid;
  logic [51:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [2:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;

  // APB
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // scan
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  stlb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .lk0_req_valid (lk_req_valid[0]),
    .lk0_req_ready (lk_req_ready[0]),
    .lk0_req_vpn   (lk_req_vpn[0]),
    .lk0_req_asid  (lk_req_asid[0]),
    .lk0_req_lqid  (lk_req_lqid[0]),
    .lk0_rsp_valid (lk_rsp_valid[0]),
    .lk0_rsp_lqid  (lk_rsp_lqid[0]),
    .lk0_rsp_ppn   (lk_rsp_ppn[0]),
    .lk0_rsp_attr  (lk_rsp_attr[0]),
    .lk0_rsp_fault (lk_rsp_fault[0]),
    .lk1_req_valid (lk_req_valid[1]),
    .lk1_req_ready (lk_req_ready[1]),
    .lk1_req_vpn   (lk_req_vpn[1]),
    .lk1_req_asid  (lk_req_asid[1]),
    .lk1_req_lqid  (lk_req_lqid[1]),
    .lk1_rsp_valid (lk_rsp_valid[1]),
    .lk1_rsp_lqid  (lk_rsp_lqid[1]),
    .lk1_rsp_ppn   (lk_rsp_ppn[1]),
    .lk1_rsp_attr  (lk_rsp_attr[1]),
    .lk1_rsp_fault (lk_rsp_fault[1]),
    .lk2_req_valid (lk_req_valid[2]),
    .lk2_req_ready (lk_req_ready[2]),
    .lk2_req_vpn   (lk_req_vpn[2]),
    .lk2_req_asid  (lk_req_asid[2]),
    .lk2_req_lqid  (lk_req_lqid[2]),
    .lk2_rsp_valid (lk_rsp_valid[2]),
    .lk2_rsp_lqid  (lk_rsp_lqid[2]),
    .lk2_rsp_ppn   (lk_rsp_ppn[2]),
    .lk2_rsp_attr  (lk_rsp_attr[2]),
    .lk2_rsp_fault (lk_rsp_fault[2]),
    .fl_valid      (fl_valid),
    .fl_lqid       (fl_lqid),
    .inv_valid     (inv_valid),
    .inv_ready     (inv_ready),
    .inv_by_asid   (inv_by_asid),
    .inv_vpn       (inv_vpn),
    .inv_asid      (inv_asid),
    .inv_done      (inv_done),
    .ctx_root_ppn  (ctx_root_ppn),
    .ctx_idle      (ctx_idle),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "random";
  int seed = 1;
  longint watchdog_cycles = 400000;
  longint watchdog_pclk_cycles = 40000;

  // reference model
  page_tables tables;
  reference_model model;
  parity_log perr;

  // core cycle state
  longint cycle = 0;
  event cycle_done;
  bit judge_core = 1'b0;
  int core_reset_left = CORE_RESET_CYCLES - 1;
  longint core_fell = 0;
  longint core_rose = -1;
  longint core_rose_pclk = 0;
  int core_resets = 0;

  // lookup drivers
  typedef struct packed {
    bit [35:0] vpn;
    bit [15:0] asid;
    bit [7:0] lqid;
    bit fixed_id;
    int group;
  } request_t;

  // Each queue sits inside an object and is changed only by its own methods, because one of the
  // simulators loses entries when a queue method is called through an array index.
  class request_fifo;
    request_t items[$];

    function void push(request_t item);
      items.push_back(item);
    endfunction

    function request_t pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function bit front_fixed();
      return items.size() != 0 && items[0].fixed_id;
    endfunction

    function void drop_flushed(bit [7:0] flush_lqid);
      request_t kept[$];
      foreach (items[i]) begin
        if (!(items[i].fixed_id && lqid_flushed(items[i].lqid, flush_lqid))) begin
          kept.push_back(items[i]);
        end
      end
      items = kept;
    endfunction
  endclass

  class page_list;
    bit [35:0] items[$];

    function void push(bit [35:0] vpn);
      items.push_back(vpn);
    endfunction

    function void clear();
      items.delete();
    endfunction

    function bit [35:0] pick();
      return items[$urandom_range(0, items.size() - 1)];
    endfunction
  endclass

  request_fifo port_queue[3];
  request_t presented[3];
  bit presenting[3];
  longint accepted_at[3] = '{-1, -1, -1};
  bit [7:0] next_lqid = 8'd0;
  longint last_presented = -10;
  int handshakes = 0;
  int responses = 0;
  bit flush_reuse = 1'b0;

  // generator
  int gen_mode = GEN_OFF;
  int gen_rate = 100;
  int gen_cold_pct = 0;
  int gen_group = -1;
  bit [35:0] pool[$];
  page_list pool_bank[2];
  bit [35:0] cold[$];
  bit [15:0] current_asid = 16'd1;
  bit [39:0] root_of[int];

  // flush driver
  bit flush_pending = 1'b0;
  bit [7:0] flush_id;
  int flushes = 0;
  longint last_flush_cycle = -10;

  // A flush timed from the R beat of one PTE read: a test arms it, and fl_valid rises the given
  // number of cycles after the cycle in which that beat is taken (0: with the beat).
  bit beat_flush_armed = 1'b0;
  bit [51:0] beat_flush_address;
  int beat_flush_offset;
  bit [7:0] beat_flush_id;
  longint beat_flush_beat = -1;

  // invalidation driver
  typedef struct packed {
    bit by_asid;
    bit [35:0] vpn;
    bit [15:0] asid;
  } invalidation_t;

  invalidation_t inv_queue[$];
  invalidation_t inv_presented;
  bit inv_presenting = 1'b0;
  int inv_outstanding = 0;
  longint inv_accepted_at[$];
  bit inv_accepted_by_asid[$];
  int inv_accepted = 0;
  int inv_completed = 0;
  longint inv_last_done = -1;
  longint inv_last_accepted = -1;
  bit inv_offer_always = 1'b0;

  // context driver
  bit ctx_change_pending = 1'b0;
  bit [39:0] ctx_next_root;
  bit [39:0] ctx_root_previous;
  int ctx_changes = 0;
  longint ctx_change_cycle = -1;

  // L2 model
  typedef struct packed {
    bit [51:0] address;
    bit [63:0] data;
    bit [1:0] response;
    longint due;
    longint accepted;
    bit held;
  } l2_read_t;

  class read_fifo;
    l2_read_t items[$];

    function void push(l2_read_t entry);
      items.push_back(entry);
    endfunction

    function void pop();
      void'(items.pop_front());
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function l2_read_t front();
      return items[0];
    endfunction

    function bit ready(longint cycle);
      return items.size() != 0 && !items[0].held && items[0].due <= cycle;
    endfunction

    function bit holding(bit [51:0] address);
      foreach (items[i]) begin
        if (items[i].address == address && items[i].held) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void release_address(bit [51:0] address, longint cycle);
      foreach (items[i]) begin
        if (items[i].address == address && items[i].held) begin
          items[i].held = 1'b0;
          if (items[i].due <= cycle) begin
            items[i].due = cycle + 1;
          end
        end
      end
    endfunction
  endclass

  read_fifo l2_queue[AXI_IDS];
  bit l2_hold_next[bit [51:0]];
  bit [1:0] l2_error_once[bit [51:0]];
  int l2_latency_min = 2;
  int l2_latency_max = 24;
  int l2_arready_pct = 100;
  int l2_error_pct = 0;
  bit l2_beat_valid = 1'b0;
  int l2_beat_id;
  l2_read_t l2_beat;
  int l2_outstanding = 0;
  int l2_peak = 0;
  int ar_total = 0;
  int final_beats = 0;
  int fault_beats = 0;
  bit ar_waiting = 1'b0;
  logic [51:0] ar_last_address;
  logic [2:0] ar_last_id;

  // APB side
  longint pcycle = 0;
  event pclk_done;
  bit judge_apb = 1'b0;
  int apb_reset_left = APB_RESET_CYCLES - 1;
  longint apb_fell = 0;
  bit apb_in_reset = 1'b1;
  bit apb_hold_in_reset = 1'b0;
  bit apb_was_in_reset = 1'b1;

  // Failures are counted and reported at the end, because the first $error stops some simulators.
  int bench_errors = 0;

  int printed_errors = 0;
  int repeats[string];

  function automatic void fail(string text);
    bench_errors++;
    printed_errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // A rule checked in every cycle reports its first three breaks and counts the rest.
  function automatic void fail_repeated(string key, string text);
    if (!repeats.exists(key)) begin
      repeats[key] = 0;
    end
    repeats[key]++;
    if (repeats[key] <= 3) begin
      fail(text);
    end else begin
      bench_errors++;
    end
  endfunction

  function automatic bit [31:0] random32();
    return $urandom();
  endfunction

  function automatic bit [39:0] random_ppn();
    return {random32(), random32()};
  endfunction

  // clocks
  // Both wait for the start-up block, which reads the periods and draws the pclk phase, because
  // an initial block that reads them at time 0 may run before they are set.
  initial begin
    wait (clocks_set);
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_set);
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = ~pclk;
    end
  end

  // measured clocks
  realtime core_rise_at = -1.0;
  realtime pclk_rise_at = -1.0;
  real core_measured_ns = 0.0;
  real pclk_measured_ns = 0.0;

  always @(posedge core_clk) begin
    if (core_rise_at >= 0.0) begin
      core_measured_ns = $realtime - core_rise_at;
    end
    core_rise_at = $realtime;
  end

  always @(posedge pclk) begin
    if (pclk_rise_at >= 0.0) begin
      pclk_measured_ns = $realtime - pclk_rise_at;
    end
    pclk_rise_at = $realtime;
  end

  // core cycles that span the given number of pclk cycles, and the reverse
  function automatic int core_cycles_of(int pclk_cycles);
    if (core_measured_ns <= 0.0 || pclk_measured_ns <= 0.0) begin
      fail("clock ratio asked for before both clocks were measured");
      return pclk_cycles;
    end
    return int'($ceil(real'(pclk_cycles) * pclk_measured_ns / core_measured_ns));
  endfunction

  function automatic int pclk_cycles_of(int core_cycles);
    if (core_measured_ns <= 0.0 || pclk_measured_ns <= 0.0) begin
      fail("clock ratio asked for before both clocks were measured");
      return core_cycles;
    end
    return int'($ceil(real'(core_cycles) * core_measured_ns / pclk_measured_ns));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // core cycle: outputs are sampled and inputs driven at the falling edge
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    reset_step();
    check_outputs();
    l2_step();
    lookup_step();
    flush_step();
    invalidation_step();
    context_step();
    slot_step();
    if (printed_errors + model.errors >= 40) begin
      $display("stopping after %0d mismatches", printed_errors + model.errors);
      finish_run();
    end
    // Both clocks must pass their limits, so a run that spends its time on APB transfers or on
    // core traffic trips neither at any clock ratio, while a hang trips both.
    if (cycle > watchdog_cycles && pcycle > watchdog_pclk_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core and %0d pclk cycles", test_name, cycle,
                     pcycle));
      finish_run();
    end
    ->cycle_done;
  end

  function automatic void reset_step();
    if (core_reset_left > 0) begin
      if (core_rst_n) begin
        core_fell = cycle;
        core_resets++;
      end
      core_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      if (!core_rst_n) begin
        core_rose = cycle;
        core_rose_pclk = pcycle;
      end
      core_rst_n = 1'b1;
    end
    if (!core_rst_n && cycle >= core_fell + 3) begin
      judge_core = 1'b1;
    end
  endfunction

  function automatic bit core_clearing();
    return core_rose < 0 || !core_rst_n || cycle < core_rose + CLEAR_CYCLES;
  endfunction

  function automatic void check_outputs();
    bit must_be_quiet;
    bit ready_low;
    if (!judge_core) begin
      return;
    end

    // control outputs known once reset has acted
    if ($isunknown({lk_req_ready[0], lk_req_ready[1], lk_req_ready[2], lk_rsp_valid[0], lk_rsp_valid[1],
                    lk_rsp_valid[2], inv_ready, inv_done, ctx_idle, axi_arvalid, axi_rready})) begin
      fail_repeated("unknown", "a control output is unknown");
    end

    must_be_quiet = !core_rst_n && cycle >= core_fell + 2;

    // Completion is taken before the responses of the same cycle, because a response in the
    // cycle of inv_done must already carry the new translation.
    if (inv_done === 1'b1 && !must_be_quiet) begin
      if (inv_outstanding == 0) begin
        fail("inv_done without an invalidation in progress");
      end else begin
        if (inv_accepted_by_asid[0] && cycle < inv_accepted_at[0] + NUM_SETS) begin
          fail($sformatf("inv_done by ASID %0d cycles after acceptance, shorter than a scan of %0d sets",
                         cycle - inv_accepted_at[0], NUM_SETS));
        end
        void'(inv_accepted_at.pop_front());
        void'(inv_accepted_by_asid.pop_front());
        inv_outstanding--;
        inv_completed++;
        inv_last_done = cycle;
        if (inv_outstanding == 0) begin
          model.invalidation_done();
        end
      end
    end

    // responses
    for (int p = 0; p < 3; p++) begin
      if (lk_rsp_valid[p] === 1'b1) begin
        if (must_be_quiet) begin
          fail($sformatf("port %0d answers while the block is in reset", p));
        end else begin
          if ($isunknown({lk_rsp_lqid[p], lk_rsp_ppn[p], lk_rsp_attr[p], lk_rsp_fault[p]})) begin
            fail($sformatf("port %0d answer has unknown bits", p));
          end
          model.respond(p, lk_rsp_lqid[p], lk_rsp_ppn[p], lk_rsp_attr[p], lk_rsp_fault[p], cycle);
          responses++;
        end
      end
    end
    if (!core_rst_n && cycle == core_fell + 2) begin
      model.core_reset(cycle);
      inv_outstanding = 0;
      inv_accepted_at.delete();
      inv_accepted_by_asid.delete();
      model.invalidation_done();
    end

    // nothing is taken while the logic behind a port is in reset or clearing
    ready_low = (!core_rst_n && cycle >= core_fell + 1) || (core_rst_n && core_rose >= 0 &&
                                                             cycle < core_rose + CLEAR_CYCLES);
    if (ready_low) begin
      for (int p = 0; p < 3; p++) begin
        if (lk_req_ready[p] !== 1'b0) begin
          fail_repeated("lk_ready", $sformatf("lk%0d_req_ready high in reset or in the clear (reset fell %0d, rose %0d)", p,
                         core_fell, core_rose));
        end
      end
      if (inv_ready !== 1'b0) begin
        fail_repeated("inv_ready", $sformatf("inv_ready high in reset or in the clear (reset fell %0d, rose %0d)", core_fell,
                       core_rose));
      end
    end
    if (!core_rst_n && cycle >= core_fell + 1 && axi_arvalid !== 1'b0) begin
      fail_repeated("arvalid", $sformatf("axi_arvalid high in reset (reset fell %0d)", core_fell));
    end
    if (!core_rst_n && cycle >= core_fell + 1 && axi_rready !== 1'b0) begin
      fail_repeated("rready", $sformatf("axi_rready high in reset (reset fell %0d)", core_fell));
    end
    if (core_rst_n && core_rose >= 0 && cycle >= core_rose + 2 && axi_rready !== 1'b1) begin
      fail_repeated("rready_low", $sformatf("axi_rready low out of reset (reset rose %0d)", core_rose));
    end

    // ctx_idle is low from edge A + 1 through edge R, and high again in the clear
    if (((!core_rst_n && cycle >= core_fell + 2) || (core_rst_n && cycle == core_rose + 1)) && ctx_idle !== 1'b0) begin
      fail_repeated("ctx_idle_reset", $sformatf("ctx_idle high in reset (reset fell %0d)", core_fell));
    end
    if (core_rst_n && core_rose >= 0 && cycle >= core_rose + 2 && cycle < core_rose + CLEAR_CYCLES && ctx_idle !== 1'b1)
    begin
      fail_repeated("ctx_idle_clear", $sformatf("ctx_idle low in the clear after reset (reset rose %0d)", core_rose));
    end
    if (inv_outstanding != 0 && inv_done !== 1'b1 && inv_ready !== 1'b0) begin
      fail_repeated("inv_busy", "inv_ready high while an invalidation runs");
    end

    // ctx_idle must be low while a load or a PTE read is inside
    if (core_rst_n && !core_clearing() && ctx_idle === 1'b1) begin
      foreach (model.live[id]) begin
        if (model.live[id].accept_cycle <= cycle - 2) begin
          fail($sformatf("ctx_idle high with a load inside: %s", model.live[id].image()));
          break;
        end
      end
      for (int i = 0; i < AXI_IDS; i++) begin
        if (l2_queue[i].size() != 0 && l2_queue[i].front().accepted <= cycle - 2) begin
          fail($sformatf("ctx_idle high with a PTE read outstanding (address %013h)", l2_queue[i].front().address));
          break;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // L2 model: in order within an AXI ID, any order across IDs
  function automatic void l2_step();
    int candidates[$];
    l2_read_t entry;
    int kind;
    if (!core_rst_n || !judge_core) begin
      for (int i = 0; i < AXI_IDS; i++) begin
        l2_queue[i].clear();
      end
      l2_beat_valid = 1'b0;
      l2_outstanding = 0;
      ar_waiting = 1'b0;
      axi_arready = 1'b0;
      axi_rvalid = 1'b0;
      axi_rid = 3'($urandom());
      axi_rdata = {random32(), random32()};
      axi_rresp = 2'($urandom());
      axi_rlast = 1'b1;
      return;
    end

    // read data
    if (!l2_beat_valid) begin
      for (int i = 0; i < AXI_IDS; i++) begin
        if (l2_queue[i].ready(cycle)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() != 0) begin
        l2_beat_id = candidates[$urandom_range(0, candidates.size() - 1)];
        l2_beat = l2_queue[l2_beat_id].front();
        l2_beat_valid = 1'b1;
      end
    end
    axi_rvalid = l2_beat_valid;
    axi_rlast = 1'b1;
    if (l2_beat_valid) begin
      axi_rid = 3'(l2_beat_id);
      axi_rdata = (l2_beat.response == 2'b00) ? l2_beat.data : {random32(), random32()};
      axi_rresp = l2_beat.response;
    end else begin
      axi_rid = 3'($urandom());
      axi_rdata = {random32(), random32()};
      axi_rresp = 2'($urandom());
    end
    if (l2_beat_valid && axi_rready === 1'b1) begin
      l2_queue[l2_beat_id].pop();
      l2_outstanding--;
      l2_beat_valid = 1'b0;
      if (beat_flush_armed && beat_flush_beat < 0 && l2_beat.address == beat_flush_address) begin
        beat_flush_beat = cycle;
      end
      kind = tables.classify(l2_beat.address, l2_beat.data, l2_beat.response);
      slot_beat(l2_beat.address, kind);
      if (kind != 0) begin
        final_beats++;
      end
      if (kind == 2) begin
        fault_beats++;
      end
      if (l2_beat.response != 2'b00 && !tables.error_response.exists(l2_beat.address)) begin
        model.axi_error(l2_beat.address, cycle);
      end
    end

    // fixed read attributes, in every cycle
    if (axi_arlen !== 8'd0 || axi_arsize !== 3'b011 || axi_arburst !== 2'b01 || axi_arcache !== 4'b1111 ||
        axi_arprot !== 3'b011) begin
      fail_repeated("attributes", $sformatf("read attributes len %0d size %0d burst %0d cache %h prot %h", axi_arlen, axi_arsize,
                     axi_arburst, axi_arcache, axi_arprot));
    end

    // read address
    if (ar_waiting && !(axi_arvalid === 1'b1 && axi_araddr === ar_last_address && axi_arid === ar_last_id)) begin
      fail("axi_arvalid or the read address changed before axi_arready");
    end
    axi_arready = ($urandom_range(0, 99) < l2_arready_pct);
    ar_waiting = (axi_arvalid === 1'b1) && !axi_arready;
    ar_last_address = axi_araddr;
    ar_last_id = axi_arid;
    if (axi_arvalid === 1'b1 && axi_arready && $isunknown({axi_araddr, axi_arid})) begin
      fail_repeated("ar_unknown", "AXI read address or ID unknown");
    end else if (axi_arvalid === 1'b1 && axi_arready) begin
      if (axi_arlen !== 8'd0 || axi_arsize !== 3'b011 || axi_arburst !== 2'b01 || axi_arcache !== 4'b1111 ||
          axi_arprot !== 3'b011 || axi_araddr[2:0] !== 3'b000) begin
        fail($sformatf("PTE read with len %0d size %0d burst %0d cache %h prot %h address %013h", axi_arlen,
                       axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_araddr));
      end
      if (!tables.table_level.exists(axi_araddr[51:12])) begin
        fail($sformatf("PTE read at %013h, outside every page table", axi_araddr));
      end
      entry.address = axi_araddr;
      entry.data = tables.read(axi_araddr, 1'b0);
      entry.response = 2'b00;
      if (tables.error_response.exists(axi_araddr)) begin
        entry.response = tables.error_response[axi_araddr];
      end else if (l2_error_once.exists(axi_araddr)) begin
        entry.response = l2_error_once[axi_araddr];
        l2_error_once.delete(axi_araddr);
      end else if (l2_error_pct != 0 && $urandom_range(0, 999) < l2_error_pct) begin
        entry.response = $urandom_range(0, 1) ? 2'b10 : 2'b11;
      end
      entry.due = cycle + $urandom_range(l2_latency_min, l2_latency_max);
      entry.accepted = cycle;
      entry.held = l2_hold_next.exists(axi_araddr);
      l2_hold_next.delete(axi_araddr);
      l2_queue[axi_arid].push(entry);
      if (tables.reads.exists(axi_araddr)) begin
        tables.reads[axi_araddr]++;
      end else begin
        tables.reads[axi_araddr] = 1;
      end
      ar_total++;
      l2_outstanding++;
      if (l2_outstanding > l2_peak) begin
        l2_peak = l2_outstanding;
      end
      if (l2_outstanding > MSHRS) begin
        fail($sformatf("%0d PTE reads outstanding, more than the %0d MSHRs", l2_outstanding, MSHRS));
      end
    end
  endfunction

  function automatic void l2_release(bit [51:0] address);
    for (int i = 0; i < AXI_IDS; i++) begin
      l2_queue[i].release_address(address, cycle);
    end
    l2_hold_next.delete(address);
  endfunction

  function automatic bit l2_holding(bit [51:0] address);
    for (int i = 0; i < AXI_IDS; i++) begin
      if (l2_queue[i].holding(address)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int reads_of(bit [51:0] address);
    return tables.reads.exists(address) ? tables.reads[address] : 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // lookup ports
  function automatic bit id_room();
    int span;
    int distance;
    span = 0;
    foreach (model.live[id]) begin
      distance = int'(8'(next_lqid - 8'(id)));
      if (distance > span) begin
        span = distance;
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (presenting[p]) begin
        distance = int'(8'(next_lqid - presented[p].lqid));
        if (distance > span) begin
          span = distance;
        end
      end
    end
    return span < 100;
  endfunction

  function automatic bit [35:0] pick_page(int port);
    int bank;
    bit [35:0] vpn;
    if (gen_cold_pct != 0 && cold.size() != 0 && $urandom_range(0, 99) < gen_cold_pct) begin
      vpn = cold.pop_front();
      pool.push_back(vpn);
      pool_bank[vpn[0]].push(vpn);
      return vpn;
    end
    case (gen_mode)
      GEN_SPREAD: bank = (port == 2) ? $urandom_range(0, 1) : port;
      GEN_COLLIDE: bank = 0;
      default: bank = -1;
    endcase
    if (bank < 0) begin
      return pool[$urandom_range(0, pool.size() - 1)];
    end
    return pool_bank[bank].pick();
  endfunction

  function automatic void lookup_step();
    request_t item;
    bit handshake;
    for (int p = 0; p < 3; p++) begin
      if (!presenting[p] && judge_core) begin
        if (port_queue[p].size() != 0 && (port_queue[p].front_fixed() || id_room())) begin
          item = port_queue[p].pop();
          if (!item.fixed_id) begin
            item.lqid = next_lqid;
            next_lqid = next_lqid + 8'd1;
          end
          presented[p] = item;
          presenting[p] = 1'b1;
        end else if (port_queue[p].size() == 0 && gen_mode != GEN_OFF && pool.size() != 0 && id_room() &&
                     $urandom_range(0, 99) < gen_rate) begin
          item.vpn = pick_page(p);
          item.asid = current_asid;
          item.lqid = next_lqid;
          item.fixed_id = 1'b0;
          item.group = gen_group;
          next_lqid = next_lqid + 8'd1;
          presented[p] = item;
          presenting[p] = 1'b1;
        end
      end
      lk_req_valid[p] = presenting[p];
      if (presenting[p]) begin
        lk_req_vpn[p] = presented[p].vpn;
        lk_req_asid[p] = presented[p].asid;
        lk_req_lqid[p] = presented[p].lqid;
        last_presented = cycle;
      end else begin
        lk_req_vpn[p] = {random32(), random32()};
        lk_req_asid[p] = 16'($urandom());
        lk_req_lqid[p] = 8'($urandom());
      end
      handshake = presenting[p] && lk_req_ready[p] === 1'b1;
      if (handshake) begin
        model.accept(p, presented[p].lqid, presented[p].vpn, presented[p].asid, ctx_root_ppn, cycle,
                     presented[p].group);
        presenting[p] = 1'b0;
        accepted_at[p] = cycle;
        handshakes++;
      end
    end
  endfunction

  // A flush also withdraws, from the next cycle, every request of a dropped ID still waiting at a port.
  function automatic void flush_step();
    int distance;
    if (beat_flush_armed && beat_flush_beat >= 0 && cycle == beat_flush_beat + beat_flush_offset) begin
      flush_id = beat_flush_id;
      flush_pending = 1'b1;
      beat_flush_armed = 1'b0;
    end
    if (!flush_pending || !judge_core) begin
      fl_valid = 1'b0;
      fl_lqid = 8'($urandom());
      return;
    end
    fl_valid = 1'b1;
    fl_lqid = flush_id;
    model.flush(flush_id, cycle);
    for (int p = 0; p < 3; p++) begin
      if (presenting[p] && lqid_flushed(presented[p].lqid, flush_id)) begin
        presenting[p] = 1'b0;
      end
      port_queue[p].drop_flushed(flush_id);
    end
    distance = int'(8'(next_lqid - flush_id));
    if (flush_reuse && distance >= 1 && distance < 128) begin
      next_lqid = flush_id;
    end
    flush_pending = 1'b0;
    flushes++;
    last_flush_cycle = cycle;
  endfunction

  function automatic void invalidation_step();
    if (!inv_presenting && inv_queue.size() != 0 && judge_core) begin
      inv_presented = inv_queue.pop_front();
      inv_presenting = 1'b1;
    end
    inv_valid = inv_presenting || (inv_offer_always && judge_core);
    if (inv_presenting) begin
      inv_by_asid = inv_presented.by_asid;
      inv_vpn = inv_presented.vpn;
      inv_asid = inv_presented.asid;
    end else if (inv_valid) begin
      // an invalidation of an ASID that no page uses
      inv_by_asid = 1'b1;
      inv_vpn = {random32(), random32()};
      inv_asid = 16'hFFFF;
    end else begin
      inv_by_asid = 1'($urandom());
      inv_vpn = {random32(), random32()};
      inv_asid = 16'($urandom());
    end
    if (inv_valid && inv_ready === 1'b1) begin
      inv_last_accepted = cycle;
      inv_outstanding++;
      inv_accepted_at.push_back(cycle);
      inv_accepted_by_asid.push_back(inv_by_asid);
      inv_accepted++;
      inv_presenting = 1'b0;
    end
  endfunction

  function automatic void context_step();
    if (ctx_change_pending && judge_core && core_rst_n && ctx_idle === 1'b1 && last_presented < cycle - 1) begin
      ctx_root_ppn = ctx_next_root;
      ctx_change_pending = 1'b0;
      ctx_changes++;
      ctx_change_cycle = cycle;
    end

    // the root may change only while the block is idle and no lookup came this cycle or the last
    if (ctx_root_ppn !== ctx_root_previous) begin
      assert (ctx_idle === 1'b1 && last_presented < cycle - 1)
      else $error("context driver changed ctx_root_ppn outside the idle rule");
    end
    ctx_root_previous = ctx_root_ppn;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // APB side
  always @(negedge pclk) begin
    pcycle = pcycle + 1;
    if (apb_reset_left > 0) begin
      if (presetn) begin
        apb_fell = pcycle;
      end
      presetn = 1'b0;
      apb_in_reset = 1'b1;
      apb_reset_left--;
    end else begin
      presetn = 1'b1;
      apb_in_reset = 1'b0;
    end
    if (!presetn && pcycle >= apb_fell + 2) begin
      judge_apb = 1'b1;
    end
    if (judge_apb && $isunknown({pready, pslverr})) begin
      fail_repeated("apb_unknown", "pready or pslverr unknown");
    end
    if (judge_apb && !presetn && pcycle >= apb_fell + 2 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0))
    begin
      fail_repeated("apb_reset", "pready, pslverr or prdata high while presetn is low");
    end
    if (apb_in_reset) begin
      psel = apb_hold_in_reset;
      penable = apb_hold_in_reset;
    end else if (apb_was_in_reset) begin
      psel = 1'b0;
      penable = 1'b0;
    end
    apb_was_in_reset = apb_in_reset;
    ->pclk_done;
  end

  // First core_clk rise after the pclk rise that samples the setup phase, and after the one that
  // samples the access phase, as core cycles
  // A core_clk rise at the same time as the pclk rise does not count, because a core flop there
  // still samples the old value. Comparing times keeps the result free of the order in which the
  // two blocks run.
  longint setup_edge = -1;
  longint access_edge = -1;
  bit setup_pending = 1'b0;
  bit access_pending = 1'b0;
  bit access_phase = 1'b0;
  realtime setup_rise_at = 0.0;
  realtime access_rise_at = 0.0;
  realtime setup_edge_at = 0.0;

  always @(posedge pclk) begin
    if (psel === 1'b1 && penable !== 1'b1) begin
      setup_pending = 1'b1;
      setup_rise_at = $realtime;
    end
    if (psel === 1'b1 && penable === 1'b1 && !access_phase) begin
      access_pending = 1'b1;
      access_rise_at = $realtime;
    end
    access_phase = (psel === 1'b1 && penable === 1'b1);
  end

  always @(posedge core_clk) begin
    if (setup_pending && $realtime > setup_rise_at) begin
      setup_edge = cycle;
      setup_edge_at = $realtime;
      setup_pending = 1'b0;
    end
    if (access_pending && $realtime > access_rise_at) begin
      access_edge = cycle;
      access_pending = 1'b0;
    end
  end

  // pclk cycles for which the last transfer held psel
  int transfer_cycles = 0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int waits;
    int wait_limit;
    read_data = '0;
    error = 1'b0;
    @(pclk_done);
    while (apb_in_reset) begin
      @(pclk_done);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random32();
    @(pclk_done);
    penable = 1'b1;
    waits = 0;

    // The handshake crosses both ways through synchronizers, so the limit counts both clocks.
    wait_limit = 300 + pclk_cycles_of(300);
    forever begin
      if (apb_in_reset) begin
        error = 1'b1;
        return;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        if (error && prdata !== '0) begin
          fail($sformatf("APB access to %03h ended with pslverr and read data %08h", address, prdata));
        end
        break;
      end
      waits++;
      if (waits > wait_limit) begin
        fail($sformatf("APB %s at %03h never completed", write ? "write" : "read", address));
        break;
      end
      @(pclk_done);
    end
    @(pclk_done);
    transfer_cycles = waits + 2;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'($urandom());
  endtask

  // Core cycles from the setup edge to the access edge, by the rule above, from the measured
  // clocks. Times are compared in whole picoseconds, so that coincident edges do not round
  // either way.
  function automatic int access_distance();
    longint from_ps;
    longint period_ps;
    from_ps = longint'((setup_rise_at + pclk_measured_ns - setup_edge_at) * 1000.0);
    period_ps = longint'(core_measured_ns * 1000.0);
    return int'(from_ps / period_ps) + 1;
  endfunction

  task automatic apb_read(input bit [11:0] address, output bit [31:0] read_data, output bit error);
    apb_access(1'b0, address, '0, read_data, error);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value, input bit [31:0] mask,
                            input string what);
    bit [31:0] read_data;
    bit error;
    apb_read(address, read_data, error);
    if (error) begin
      fail($sformatf("%s: read of %03h ended with pslverr", what, address));
    end else if ((read_data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, read_data,
                     value, mask));
    end
  endtask

  task automatic apb_write_ok(input bit [11:0] address, input bit [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h ended with pslverr", data, address));
    end
  endtask

  task automatic read_event(input int index, output bit [31:0] value);
    bit error;
    apb_read(REG_EVENT + 12'(4 * index), value, error);
    if (error) begin
      fail($sformatf("read of event counter %0d ended with pslverr", index));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // page tables
  function automatic bit [7:0] random_flags();
    return 8'($urandom());
  endfunction

  function automatic bit [35:0] compose(int l4, int l3, int l2, int l1);
    return {9'(l4), 9'(l3), 9'(l2), 9'(l1)};
  endfunction

  bit used_vpn[bit [35:0]];
  bit used_region[bit [35:0]];

  // A misaligned large page has exactly one low PPN bit set, which moves from page to page.
  int misaligned_count = 0;
  bit [35:0] regions_2m[$];
  bit [35:0] regions_1g[$];

  // Build one fresh page of the given kind in the tables of root and return its VPN.
  function automatic bit [35:0] new_page(bit [39:0] root, int kind);
    bit [35:0] vpn;
    bit [51:0] address;
    bit [63:0] pte;
    bit [39:0] ppn;
    bit [35:0] region;
    int tries;
    tries = 0;
    do begin
      tries++;
      case (kind)
        PAGE_PIECE_2M: begin
          region = compose(2, $urandom_range(0, 3), $urandom_range(0, 511), 0);
          if ((regions_2m.size() < 4 || $urandom_range(0, 3) == 0) && !used_region.exists(region)) begin
            used_region[region] = 1'b1;
            ppn = random_ppn();
            ppn[8:0] = '0;
            void'(tables.map(root, region, 2, ppn, random_flags()));
            regions_2m.push_back(region);
          end
          region = regions_2m[$urandom_range(0, regions_2m.size() - 1)];
          vpn = region | 36'($urandom_range(0, 511));
        end
        PAGE_PIECE_1G: begin
          region = compose(2, $urandom_range(8, 11), 0, 0);
          if ((regions_1g.size() < 2 || $urandom_range(0, 7) == 0) && !used_region.exists(region)) begin
            used_region[region] = 1'b1;
            ppn = random_ppn();
            ppn[17:0] = '0;
            void'(tables.map(root, region, 3, ppn, random_flags()));
            regions_1g.push_back(region);
          end
          region = regions_1g[$urandom_range(0, regions_1g.size() - 1)];
          vpn = region | 36'(random32() & 32'h3FFFF);
        end
        PAGE_ABSENT: begin
          vpn = compose(1, $urandom_range(0, 7), $urandom_range(0, 31), $urandom_range(0, 511));
          if (!used_vpn.exists(vpn)) begin
            void'(tables.leaf_address(root, vpn, 1));
          end
        end
        PAGE_RESERVED: begin
          vpn = compose(1, $urandom_range(0, 7), $urandom_range(0, 31), $urandom_range(0, 511));
          if (!used_vpn.exists(vpn)) begin
            address = tables.map(root, vpn, 1, random_ppn(), random_flags());
            pte = tables.words[address];
            pte[52 + $urandom_range(0, 10)] = 1'b1;
            tables.words[address] = pte;
          end
        end
        PAGE_LARGE_ROOT: begin
          vpn = compose(3, $urandom_range(0, 511), $urandom_range(0, 511), $urandom_range(0, 511));
          address = page_tables::pte_address(root, vpn, 4);
          tables.words[address] = page_tables::leaf_pte(random_ppn() & ~40'h3FFFF, 1'b1, random_flags());
        end
        PAGE_MISALIGNED_2M: begin
          vpn = compose(4, $urandom_range(0, 3), $urandom_range(0, 511), $urandom_range(0, 511));
          if (!used_vpn.exists(vpn)) begin
            address = tables.leaf_address(root, vpn, 2);
            if (!tables.words.exists(address)) begin
              tables.words[address] = page_tables::leaf_pte({random_ppn()} & ~40'h1FF | (40'h1 << (misaligned_count % 9)),
                                                            1'b1, random_flags());
              misaligned_count++;
            end
          end
        end
        PAGE_MISALIGNED_1G: begin
          vpn = compose(4, $urandom_range(8, 11), $urandom_range(0, 511), $urandom_range(0, 511));
          address = tables.leaf_address(root, vpn, 3);
          if (!tables.words.exists(address)) begin
            tables.words[address] = page_tables::leaf_pte({random_ppn()} & ~40'h3FFFF | (40'h1 << (misaligned_count % 18)),
                                                          1'b1, random_flags());
            misaligned_count++;
          end
        end
        PAGE_ABSENT_TABLE: begin
          vpn = compose(1, $urandom_range(30, 31), $urandom_range(0, 511), $urandom_range(0, 511));
          void'(tables.leaf_address(root, vpn, 3));
        end
        default: begin
          vpn = compose(1, $urandom_range(0, 7), $urandom_range(0, 31), $urandom_range(0, 511));
          if (!used_vpn.exists(vpn)) begin
            void'(tables.map(root, vpn, 1, random_ppn(), random_flags()));
          end
        end
      endcase
    end while (used_vpn.exists(vpn) && tries < 1000);
    used_vpn[vpn] = 1'b1;
    return vpn;
  endfunction

  function automatic int random_kind(int fault_pct, int large_pct);
    int roll;
    roll = $urandom_range(0, 99);
    if (roll < fault_pct) begin
      return $urandom_range(PAGE_ABSENT, PAGE_ABSENT_TABLE);
    end
    if (roll < fault_pct + large_pct) begin
      return $urandom_range(PAGE_PIECE_2M, PAGE_PIECE_1G);
    end
    return PAGE_NORMAL;
  endfunction

  function automatic void pool_clear();
    pool.delete();
    pool_bank[0].clear();
    pool_bank[1].clear();
  endfunction

  function automatic void pool_add(bit [35:0] vpn);
    pool.push_back(vpn);
    pool_bank[vpn[0]].push(vpn);
  endfunction

  // address of the PTE that a walk of vpn reads at level, in the current tables
  function automatic bit [51:0] path_address(bit [39:0] root, bit [35:0] vpn, int level);
    translation result;
    result = tables.walk(root, vpn, 1'b0);
    if (result.path.size() < 5 - level) begin
      return '0;
    end
    return result.path[4 - level];
  endfunction

  function automatic bit [51:0] final_address(bit [39:0] root, bit [35:0] vpn);
    translation result;
    result = tables.walk(root, vpn, 1'b0);
    return result.path[result.path.size() - 1];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // test steps
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic send(int port, bit [35:0] vpn, int group = NO_GROUP);
    request_t item;
    item.vpn = vpn;
    item.asid = current_asid;
    item.lqid = '0;
    item.fixed_id = 1'b0;
    item.group = group;
    port_queue[port].push(item);
  endtask

  task automatic send_id(int port, bit [35:0] vpn, bit [7:0] lqid, int group = NO_GROUP);
    request_t item;
    item.vpn = vpn;
    item.asid = current_asid;
    item.lqid = lqid;
    item.fixed_id = 1'b1;
    item.group = group;
    port_queue[port].push(item);
  endtask

  function automatic bit [7:0] reserve_ids(int count);
    bit [7:0] base;
    base = next_lqid;
    next_lqid = next_lqid + 8'(count);
    return base;
  endfunction

  function automatic bit ports_empty();
    for (int p = 0; p < 3; p++) begin
      if (presenting[p] || port_queue[p].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait until every load is answered and nothing is in flight at the ports
  task automatic wait_quiet(int limit = 20000, string what = "quiet");
    int waited;
    waited = 0;
    while (!(ports_empty() && !model.busy() && l2_outstanding == 0 && inv_queue.size() == 0 &&
             !inv_presenting && inv_outstanding == 0 && !flush_pending)) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: still busy after %0d cycles (%0d loads unanswered, %0d PTE reads, %0d invalidations)",
                       what, limit, model.live.size(), l2_outstanding, inv_outstanding));
        model.check_drained(cycle);
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_answered(int limit = 5000);
    int waited;
    waited = 0;
    while (!ports_empty() || model.busy()) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d loads still unanswered after %0d cycles", model.live.size(), limit));
        model.check_drained(cycle);
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(int limit = 2000);
    int waited;
    waited = 0;
    while (!ports_empty()) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail("requests were not taken");
        finish_run();
      end
    end
  endtask

  // Under traffic a port may take a request as soon as it is ready, so any ready ends the wait.
  task automatic wait_ready(int limit = CLEAR_CYCLES + 200);
    int waited;
    waited = 0;
    while (!(core_rst_n && (lk_req_ready[0] === 1'b1 || lk_req_ready[1] === 1'b1 || lk_req_ready[2] === 1'b1 ||
                            inv_ready === 1'b1))) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ports not ready %0d cycles after the reset ended", waited));
        finish_run();
      end
    end

    // An APB access within 3 pclk cycles of the core reset's end may be refused. The clear after
    // reset outlasts that at the usual ratios, but not with a far faster core_clk.
    while (pcycle < core_rose_pclk + 4) begin
      @(pclk_done);
    end
  endtask

  task automatic flush(bit [7:0] lqid);
    flush_id = lqid;
    flush_pending = 1'b1;
    @(cycle_done);
  endtask

  task automatic invalidate(bit by_asid, bit [35:0] vpn, bit [15:0] asid, bit wait_done = 1'b1);
    invalidation_t item;
    int earlier;
    item.by_asid = by_asid;
    item.vpn = vpn;
    item.asid = asid;
    earlier = inv_completed;
    inv_queue.push_back(item);
    if (wait_done) begin
      while (inv_completed == earlier) begin
        @(cycle_done);
      end
    end
  endtask

  // change one PTE; the core covers it with an invalidation before relying on it
  function automatic void change_pte(bit [51:0] address, bit [63:0] value);
    tables.write(address, value, 1'b1);
    model.tables_changed();
  endfunction

  task automatic set_context(bit [15:0] asid);
    int waited;
    gen_mode = GEN_OFF;
    wait_accepted();
    ctx_next_root = root_of[asid];
    ctx_change_pending = 1'b1;
    waited = 0;
    while (ctx_change_pending) begin
      @(cycle_done);
      waited++;
      if (waited > 20000) begin
        fail("ctx_idle never rose for a context change");
        finish_run();
      end
    end
    current_asid = asid;
  endtask

  task automatic core_reset(int length);
    core_reset_left = length;
    @(cycle_done);
  endtask

  task automatic apb_reset(int length);
    apb_reset_left = length;
    @(pclk_done);
  endtask

  // one lookup alone, answered before returning; gives the PTE reads that it caused
  task automatic lookup_alone(bit [35:0] vpn, output int reads, input int port = 0);
    int earlier;
    earlier = ar_total;
    send(port, vpn);
    wait_answered();
    wait_cycles(2);
    reads = ar_total - earlier;
  endtask

  task automatic expect_reads(bit [35:0] vpn, int expected, string what, int port = 0);
    int reads;
    lookup_alone(vpn, reads, port);
    if (reads != expected) begin
      fail($sformatf("%s: lookup of vpn %09h caused %0d PTE reads, expected %0d", what, vpn, reads, expected));
    end
  endtask

  task automatic expect_walk(bit [35:0] vpn, string what, int port = 0);
    int reads;
    lookup_alone(vpn, reads, port);
    if (reads == 0) begin
      fail($sformatf("%s: lookup of vpn %09h hit, a walk was expected", what, vpn));
    end
  endtask

  function automatic void l2_settings(int latency_min, int latency_max, int arready_pct);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_arready_pct = arready_pct;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // tests
  function automatic bit [7:0] some_live_id();
    int ids[$];
    foreach (model.live[id]) begin
      ids.push_back(id);
    end
    if (ids.size() == 0) begin
      return next_lqid - 8'($urandom_range(0, 3));
    end
    return 8'(ids[$urandom_range(0, ids.size() - 1)]);
  endfunction

  function automatic void shuffled(int count, ref int order[$]);
    int pick;
    int value;
    order.delete();
    for (int i = 0; i < count; i++) begin
      order.push_back(i);
    end
    for (int i = count - 1; i > 0; i--) begin
      pick = $urandom_range(0, i);
      value = order[i];
      order[i] = order[pick];
      order[pick] = value;
    end
  endfunction

  // build a pool of pages and look each up once, so that the good ones sit in the STLB
  task automatic warm_pool(int count, int fault_pct, int large_pct);
    pool_clear();
    for (int i = 0; i < count; i++) begin
      pool_add(new_page(root_of[current_asid], random_kind(fault_pct, large_pct)));
    end
    foreach (pool[i]) begin
      send(i % 3, pool[i]);
    end
    wait_quiet(20000, "warming the pool");
  endtask

  task automatic fill_cold(int count, int fault_pct, int large_pct);
    cold.delete();
    for (int i = 0; i < count; i++) begin
      cold.push_back(new_page(root_of[current_asid], random_kind(fault_pct, large_pct)));
    end
  endtask

  task automatic wait_held(bit [51:0] address, string what);
    int waited;
    waited = 0;
    while (!l2_holding(address)) begin
      @(cycle_done);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: the walk never reached PTE %013h", what, address));
        finish_run();
      end
    end
  endtask

  // A held read also stops the later reads of its AXI ID, and MSHRs may share an ID, so we wait
  // until the number of held reads has stopped growing.
  task automatic wait_held_pages(bit [35:0] pages[$], string what);
    int waited;
    int count;
    int previous;
    int steady;
    waited = 0;
    previous = -1;
    steady = 0;
    while (steady < 60) begin
      count = 0;
      foreach (pages[i]) begin
        count += l2_holding(leaf_of(pages[i]));
      end
      steady = (count == previous && count != 0) ? steady + 1 : 0;
      previous = count;
      @(cycle_done);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: %0d of %0d walks reached their held PTE", what, count, pages.size()));
        finish_run();
      end
    end
  endtask

  function automatic bit [51:0] leaf_of(bit [35:0] vpn);
    return final_address(root_of[current_asid], vpn);
  endfunction

  // a normal 4 KB page with a PPN of its own, for remapping
  function automatic bit [63:0] remapped_leaf(bit [51:0] address);
    bit [63:0] old_pte;
    bit [39:0] ppn;
    int level;
    old_pte = tables.read(address, 1'b0);
    level = tables.table_level[address[51:12]];
    ppn = random_ppn();
    if (level == 3) begin
      ppn[17:0] = '0;
    end else if (level == 2) begin
      ppn[8:0] = '0;
    end
    return page_tables::leaf_pte(ppn, level != 1, random_flags());
  endfunction

  // ---------------------------------------------------------------------------------------------
  `include "stlb_tb_lookup_cases.svh"

  `include "stlb_tb_control_cases.svh"

  `include "stlb_tb_flush_cases.svh"

  task automatic test_workload();
    int start;
    int pages[$];
    bit [35:0] vpn;
    l2_settings(10, 40, 100);
    warm_pool(96, 0, 10);
    slot_pool();
    slot_begin();

    // spread over both banks
    gen_mode = GEN_SPREAD;
    gen_rate = 100;
    wait_cycles(100);
    start = responses;
    wait_cycles(MEASURE);
    $display("FIGURE spread_lookups_per_kcycle %0d", responses - start);
    gen_mode = GEN_OFF;
    wait_quiet();
    slot_phase("spread phase", 1'b0);
    slot_begin();

    // every lookup in bank 0
    gen_mode = GEN_COLLIDE;
    wait_cycles(100);
    start = responses;
    wait_cycles(MEASURE);
    $display("FIGURE collide_lookups_per_kcycle %0d", responses - start);
    gen_mode = GEN_OFF;
    wait_quiet();
    slot_phase("collide phase", 1'b1);

    // uncontended hits
    model.latency_group = reference_model::MEASURE_GROUP;
    model.hit_latency_max = 0;
    for (int i = 0; i < 30; i++) begin
      vpn = pool[$urandom_range(0, pool.size() - 1)];
      if (!tables.walk(root_of[current_asid], vpn, 1'b0).fault) begin
        send(i % 3, vpn, reference_model::MEASURE_GROUP);
        wait_answered();
        wait_cycles(3);
      end
    end
    $display("FIGURE hit_latency_cycles %0d", model.hit_latency_max);
    if (model.hit_latency_max > 5) begin
      fail($sformatf("uncontended hit took %0d cycles", model.hit_latency_max));
    end

    // walks in flight: more cold pages than MSHRs miss at once
    l2_settings(30, 30, 100);
    l2_peak = 0;
    for (int i = 0; i < MSHRS + 6; i++) begin
      send(i % 3, new_page(root_of[current_asid], PAGE_NORMAL));
    end
    wait_quiet();
    $display("FIGURE walks_in_flight_pct %0d", l2_peak * 100 / MSHRS);

    // a realistic mix for the power figures
    l2_settings(6, 40, 90);
    fill_cold(300, 8, 15);
    flush_reuse = 1'b1;
    gen_mode = GEN_POOL;
    gen_rate = 70;
    gen_cold_pct = 4;
    fork
      begin
        bit [31:0] value;
        for (int i = 0; i < EVENT_COUNTERS; i++) begin
          read_event(i, value);
        end
      end
      begin
        for (int step = 0; step < 20; step++) begin
          wait_cycles($urandom_range(60, 160));
          if (step == 10) begin
            vpn = pool[$urandom_range(0, pool.size() - 1)];
            if (!tables.walk(root_of[current_asid], vpn, 1'b0).fault) begin
              change_pte(leaf_of(vpn), remapped_leaf(leaf_of(vpn)));
              invalidate(1'b0, vpn, current_asid);
            end
          end else begin
            flush(some_live_id());
          end
        end
      end
    join
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic test_miss_merge();
    bit [35:0] page;
    bit [51:0] leaf;
    bit [35:0] held[$];
    bit [35:0] waiting[3];
    bit [7:0] base;
    int order[$];
    int held_reads[MSHRS];
    int waiting_reads[3];
    bit [35:0] unassigned[$];
    bit [15:0] asids[$];
    l2_settings(4, 30, 80);
    warm_pool(24, 0, 20);

    // one walk takes every miss to its page, and other pages hit under it
    page = new_page(root_of[current_asid], PAGE_NORMAL);
    leaf = leaf_of(page);
    l2_hold_next[leaf] = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send(i % 3, page);
    end
    for (int i = 0; i < 6; i++) begin
      send(i % 3, pool[i]);
    end
    wait_accepted();
    wait_held(leaf, "merge");
    wait_cycles(30);
    if (model.live.size() != 12) begin
      fail($sformatf("hits under a miss: %0d loads live, expected the 12 parked ones", model.live.size()));
    end
    l2_release(leaf);
    wait_quiet();
    if (reads_of(leaf) != 1) begin
      fail($sformatf("12 misses to one page read its PTE %0d times, expected one walk", reads_of(leaf)));
    end

    // a miss merges into every busy walk, also while other MSHRs are free
    for (int pass = 0; pass < 2; pass++) begin
      held.delete();
      for (int i = 0; i < MSHRS - 1 - pass; i++) begin
        do begin
          page = new_page(root_of[current_asid], PAGE_NORMAL);
        end while (page[0] != 1'((i + pass) % 2));
        held.push_back(page);
        l2_hold_next[leaf_of(held[i])] = 1'b1;
        held_reads[i] = reads_of(leaf_of(held[i]));
        send(i % 3, held[i]);
        wait_accepted();
      end
      wait_held_pages(held, "merge into busy walks");
      foreach (held[i]) begin
        send((i + 1) % 3, held[i]);
        wait_accepted();
      end
      wait_cycles(20);
      foreach (held[i]) begin
        l2_release(leaf_of(held[i]));
      end
      wait_quiet();
      foreach (held[i]) begin
        if (reads_of(leaf_of(held[i])) != held_reads[i] + 1) begin
          fail($sformatf("page %09h walked %0d times with a miss merged into its walk", held[i],
                         reads_of(leaf_of(held[i])) - held_reads[i]));
        end
      end
    end

    // R8, second review 3 to 5: every MSHR busy, same-page lookups, unassigned loads, flush.
    // The second pass swaps the banks of the MSHRs and ends every walk in the same cycle.
    for (int pass = 0; pass < 2; pass++) begin
      base = reserve_ids(80);
      held.delete();
      for (int i = 0; i < MSHRS; i++) begin
        do begin
          page = new_page(root_of[current_asid], PAGE_NORMAL);
        end while (page[0] != 1'((i + pass) % 2));
        held.push_back(page);
        l2_hold_next[leaf_of(held[i])] = 1'b1;
        held_reads[i] = reads_of(leaf_of(held[i]));
      end
      for (int i = 0; i < MSHRS; i++) begin
        send_id(i % 3, held[i], base + 8'((i < MSHRS - 2) ? i : 60 + 3 * (i - MSHRS + 2)));
        wait_accepted();
      end
      wait_held_pages(held, "all MSHRs busy");
      for (int i = 0; i < MSHRS; i++) begin
        send_id((i + 1) % 3, held[i], base + 8'((i < MSHRS - 2) ? 20 + i : 61 + 3 * (i - MSHRS + 2)));
        wait_accepted();
      end
      for (int i = 0; i < 2; i++) begin
        waiting[i] = new_page(root_of[current_asid], PAGE_NORMAL);
        waiting_reads[i] = reads_of(leaf_of(waiting[i]));
      end

      // unassigned, with the younger miss to a page ahead of the older one
      send_id(0, waiting[0], base + 8'd42);
      wait_accepted();
      send_id(1, waiting[1], base + 8'd45);
      wait_accepted();
      send_id(0, waiting[0], base + 8'd40);
      wait_accepted();
      wait_cycles(40);
      if (model.live.size() != 2 * MSHRS + 3) begin
        fail($sformatf("all MSHRs busy: %0d loads live, expected %0d", model.live.size(), 2 * MSHRS + 3));
      end

      // all but the last two walks finish and the unassigned loads take their MSHRs
      shuffled(MSHRS - 2, order);
      foreach (order[i]) begin
        l2_release(leaf_of(held[order[i]]));
        if (pass == 0) begin
          wait_cycles($urandom_range(0, 6));
        end
      end
      wait_cycles(60);

      // dropping every load of the last two walks lets their MSHRs free as soon as they fill
      flush(base + 8'd60);
      wait_cycles(3);
      l2_release(leaf_of(held[MSHRS - 1]));
      l2_release(leaf_of(held[MSHRS - 2]));
      wait_quiet();
      for (int i = 0; i < MSHRS; i++) begin
        if (reads_of(leaf_of(held[i])) != held_reads[i] + 1) begin
          fail($sformatf("page %09h walked %0d times with every MSHR busy", held[i],
                         reads_of(leaf_of(held[i])) - held_reads[i]));
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (reads_of(leaf_of(waiting[i])) != waiting_reads[i] + 1) begin
          fail($sformatf("unassigned page %09h walked %0d times", waiting[i],
                         reads_of(leaf_of(waiting[i])) - waiting_reads[i]));
        end
      end

      // the last two walks filled although their loads were dropped
      expect_reads(held[MSHRS - 2], 0, "walk with every load flushed");
      expect_reads(held[MSHRS - 1], 0, "walk with every load flushed");
    end

    // unassigned loads in the top entries, under two complementary ASIDs
    asids = '{16'hA55A, 16'h5AA5};
    foreach (asids[a]) begin
      root_of[asids[a]] = tables.new_table(4);
      set_context(asids[a]);
      held.delete();
      for (int i = 0; i < MSHRS; i++) begin
        do begin
          page = new_page(root_of[current_asid], PAGE_NORMAL);
        end while (page[0] != 1'b0);
        held.push_back(page);
        l2_hold_next[leaf_of(page)] = 1'b1;
        send(i % 3, page);
        wait_accepted();
      end
      wait_held_pages(held, "every MSHR busy in bank 0");
      unassigned.delete();
      for (int i = 0; i < 8; i++) begin
        do begin
          page = new_page(root_of[current_asid], PAGE_NORMAL);
        end while (page[0] != 1'b1);
        unassigned.push_back(page);
        send(i % 3, page);
      end
      wait_accepted();
      wait_cycles(20);
      foreach (held[i]) begin
        l2_release(leaf_of(held[i]));
      end
      wait_quiet();
      foreach (unassigned[i]) begin
        expect_reads(unassigned[i], 0, $sformatf("unassigned page filled under ASID %04h", current_asid), i % 3);
      end
    end
    set_context(16'd1);

    // misses beyond every MSHR, loads of several ports, in a steady stream
    l2_settings(20, 60, 70);
    fill_cold(60, 10, 20);
    gen_mode = GEN_POOL;
    gen_rate = 100;
    gen_cold_pct = 30;
    wait_cycles(1200);
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
    slot_admission();
    lookup_cases_miss_merge();
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic test_replay_order();
    bit [35:0] page;
    bit [35:0] first;
    bit [35:0] other;
    bit [51:0] leaf;
    bit [7:0] base;
    int order[$];
    int count;
    l2_settings(2, 20, 100);

    // Age-matrix writes come first, while no parked entry has been used yet.
    age_replay_holes();
    age_flush_holes();
    age_unassigned();
    for (int variant = 0; variant < 4; variant++) begin
      age_entries_11_27(variant / 2, variant % 2);
    end
    warm_pool(24, 0, 0);

    // loads parked on one walk replay oldest first, whatever port and order they came in
    for (int round = 0; round < 10; round++) begin
      page = new_page(root_of[current_asid], (round == 2) ? PAGE_PIECE_1G : PAGE_NORMAL);
      leaf = leaf_of(page);
      l2_hold_next[leaf] = 1'b1;
      count = 8 + round;
      base = reserve_ids(count);
      shuffled(count, order);
      for (int k = 0; k < count; k++) begin
        send_id(k % 3, page, base + 8'(order[k]), round);
      end
      if (round == 3) begin
        for (int k = 0; k < 6; k++) begin
          send((k + 1) % 3, pool[k]);
        end
      end
      wait_accepted();
      wait_held(leaf, "replay order");
      wait_cycles(20);
      l2_release(leaf);
      wait_quiet();
    end

    // Parked entry 0 is left to a young load of MSHR 1, which then waits behind older replays
    // while new misses of bank 0 look for the lowest free MSHR.
    for (int delay = 0; delay < 8; delay += 2) begin
      first = page_in_bank(0);
      page = page_in_bank(0);
      other = page_in_bank(1);
      l2_hold_next[leaf_of(first)] = 1'b1;
      l2_hold_next[leaf_of(page)] = 1'b1;
      l2_hold_next[leaf_of(other)] = 1'b1;
      base = reserve_ids(40);
      send_id(0, first, base + 8'd30);
      wait_accepted();
      wait_held(leaf_of(first), "entry 0");
      send_id(0, page, base);
      wait_accepted();
      wait_held(leaf_of(page), "entry 0");
      flush(base + 8'd30);
      wait_cycles(3);
      for (int k = 1; k < 16; k++) begin
        send_id(1, other, base + 8'(k));
      end
      wait_accepted();
      wait_held(leaf_of(other), "entry 0");
      send_id(0, page, base + 8'd35);
      wait_accepted();
      wait_cycles(10);
      l2_release(leaf_of(page));
      l2_release(leaf_of(other));
      wait_cycles(delay);
      for (int k = 0; k < 8; k++) begin
        send(2, page_in_bank(0));
      end
      wait_cycles(80);
      l2_release(leaf_of(first));
      wait_quiet();
    end

    // R1: a faulting walk, whose last replay meets a lookup of the same page in read or resolve
    for (int parked = 1; parked <= 3; parked++) begin
      for (int offset = 0; offset < 12; offset++) begin
        page = new_page(root_of[current_asid], (offset % 3 == 2) ? PAGE_RESERVED : PAGE_ABSENT);
        leaf = leaf_of(page);
        l2_hold_next[leaf] = 1'b1;
        for (int k = 0; k < parked; k++) begin
          send(k % 2, page);
        end
        wait_accepted();
        wait_held(leaf, "R1");
        wait_cycles(4);
        l2_release(leaf);
        wait_cycles(offset);
        for (int k = 0; k < 10; k++) begin
          send(2, page);
        end
        wait_quiet();
      end
    end
    slot_replays();
    lookup_cases_replay();
  endtask

  // a fresh 4 KB page in the given bank
  function automatic bit [35:0] page_in_bank(int bank);
    bit [35:0] vpn;
    do begin
      vpn = new_page(root_of[current_asid], PAGE_NORMAL);
    end while (vpn[0] != 1'(bank));
    return vpn;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // age matrix of the parked-load buffer
  //
  // Each group below parks on its walk while the walk is held at its final PTE, so the model can
  // also order the replays of walks that end together.
  int age_group = 100;

  task automatic wait_ids_answered(bit [7:0] ids[$], string what);
    int waited;
    bit pending;
    waited = 0;
    forever begin
      pending = 1'b0;
      foreach (ids[i]) begin
        pending |= model.live.exists(int'(ids[i]));
      end
      if (!pending) begin
        break;
      end
      @(cycle_done);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: loads still unanswered after %0d cycles", what, waited));
        finish_run();
      end
    end
  endtask

  // Two walks per lane, and a load of each lane enters in every cycle, the older one alternating
  // between the lanes. The first walk of each lane then replays, and late loads of the second
  // walks take its entries, below occupied ones in lane 0 and above them in lane 1.
  // IDs cross from 0x7F to 0x80.
  task automatic age_replay_holes();
    bit [35:0] pages[$];
    int groups[4];
    int order[$];
    int rank[2];
    int kept0[$];
    int kept1[$];
    int swap;
    int late;
    bit [7:0] base;
    bit [7:0] first_ids[$];
    wait_cycles(20);
    next_lqid = 8'h70;
    base = reserve_ids(32);
    for (int w = 0; w < 4; w++) begin
      pages.push_back(page_in_bank(w / 2));
      l2_hold_next[leaf_of(pages[w])] = 1'b1;
      groups[w] = age_group++;
    end

    // pairs in step, lane 0 older in even pairs
    shuffled(16, order);
    for (int i = 0; i < 8; i++) begin
      rank[0] = order[2 * i];
      rank[1] = order[2 * i + 1];
      if ((rank[0] < rank[1]) != (i % 2 == 0)) begin
        swap = rank[0];
        rank[0] = rank[1];
        rank[1] = swap;
      end
      for (int b = 0; b < 2; b++) begin
        send_id(b, pages[2 * b + i % 2], base + 8'(2 * rank[b]), groups[2 * b + i % 2]);
        if (i % 2 == 0) begin
          first_ids.push_back(base + 8'(2 * rank[b]));
        end else if (b == 0) begin
          kept0.push_back(rank[b]);
        end else begin
          kept1.push_back(rank[b]);
        end
      end
    end
    wait_accepted();
    wait_held_pages(pages, "age matrix, replay holes");

    // the first walks leave holes in every other entry
    l2_release(leaf_of(pages[0]));
    l2_release(leaf_of(pages[2]));
    wait_ids_answered(first_ids, "age matrix, first walks");

    // The first late load of a lane lies between the two oldest loads of its walk, so its write
    // takes both values.
    kept0.sort();
    kept1.sort();
    for (int k = 0; k < 3; k++) begin
      late = (k == 0) ? 0 : (k == 1) ? 3 : 1;
      send_id(0, pages[1], base + 8'(2 * kept0[late] + 1), groups[1]);
      send_id(1, pages[3], base + 8'(2 * kept1[late] + 1), groups[3]);
    end
    wait_accepted();
    wait_cycles(20);
    l2_release(leaf_of(pages[1]));
    l2_release(leaf_of(pages[3]));
    wait_quiet();
  endtask

  // The loads with the youngest IDs sit inside each lane and are flushed, and late loads take
  // their entries, below and above occupied ones. IDs cross from 0xFF to 0x00.
  task automatic age_flush_holes();
    bit [35:0] pages[$];
    int groups[2];
    int order[$];
    int kept0[$];
    int kept1[$];
    int next_rank;
    int young;
    bit [7:0] base;
    wait_cycles(20);
    next_lqid = 8'hF0;
    base = reserve_ids(40);
    for (int b = 0; b < 2; b++) begin
      pages.push_back(page_in_bank(b));
      l2_hold_next[leaf_of(pages[b])] = 1'b1;
      groups[b] = age_group++;
    end

    // loads 2 and 5 of each lane take offsets 30 to 33, the rest even offsets below 24
    shuffled(12, order);
    next_rank = 0;
    young = 30;
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (i == 2 || i == 5) begin
          send_id(b, pages[b], base + 8'(young), groups[b]);
          young++;
        end else begin
          send_id(b, pages[b], base + 8'(2 * order[next_rank]), groups[b]);
          if (b == 0) begin
            kept0.push_back(2 * order[next_rank]);
          end else begin
            kept1.push_back(2 * order[next_rank]);
          end
          next_rank++;
        end
      end
    end
    wait_accepted();
    wait_held_pages(pages, "age matrix, flush holes");
    flush(base + 8'd30);
    wait_cycles(4);

    // late loads: between the two oldest of the lane, then younger than every live one
    kept0.sort();
    kept1.sort();
    send_id(0, pages[0], base + 8'(kept0[0] + 1), groups[0]);
    send_id(1, pages[1], base + 8'(kept1[0] + 1), groups[1]);
    for (int b = 0; b < 2; b++) begin
      send_id(b, pages[b], base + 8'(34 + b), groups[b]);
    end
    wait_accepted();
    wait_cycles(20);
    l2_release(leaf_of(pages[0]));
    l2_release(leaf_of(pages[1]));
    wait_quiet();
  endtask

  // Twelve walks of one load each take every MSHR, and loads of two more pages park unassigned in
  // both lanes. The twelve walks end, the unassigned loads take MSHRs as they free, and their
  // walks end together once every one of them has joined.
  task automatic age_unassigned();
    bit [35:0] held[$];
    bit [35:0] waiting[$];
    int held_groups[MSHRS];
    int waiting_groups[2];
    int order[$];
    bit [7:0] base;
    wait_cycles(20);
    base = reserve_ids(24);
    shuffled(18, order);
    for (int i = 0; i < MSHRS; i++) begin
      held.push_back(page_in_bank(i % 2));
      l2_hold_next[leaf_of(held[i])] = 1'b1;
      held_groups[i] = age_group++;
      send_id(i % 2, held[i], base + 8'(order[i]), held_groups[i]);
    end
    wait_accepted();
    wait_held_pages(held, "age matrix, every MSHR busy");

    for (int b = 0; b < 2; b++) begin
      waiting.push_back(page_in_bank(b));
      l2_hold_next[leaf_of(waiting[b])] = 1'b1;
      waiting_groups[b] = age_group++;
    end
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 2; b++) begin
        send_id(b, waiting[b], base + 8'(order[MSHRS + 2 * k + b]), waiting_groups[b]);
      end
    end
    wait_accepted();
    wait_cycles(20);
    if (model.live.size() != MSHRS + 6) begin
      fail($sformatf("age matrix: %0d loads live with every MSHR busy, expected %0d", model.live.size(), MSHRS + 6));
    end
    foreach (held[i]) begin
      l2_release(leaf_of(held[i]));
    end

    // The two walks may share an AXI ID, and then only the first reaches its held PTE. The second
    // page takes an MSHR a few fills after the first, well inside the 60 steady cycles.
    wait_held_pages(waiting, "age matrix, unassigned walks");
    l2_release(leaf_of(waiting[0]));
    l2_release(leaf_of(waiting[1]));
    wait_quiet();
  endtask

  // Twenty-eight loads of bank 0 fill entries 0 to 27 in order, close to the admission limit.
  // Entries 11 and 27 hold loads of adjacent age, so the age bit of that pair alone decides which
  // of the two replays first. With two walks, the pair belongs to different walks and only the
  // order across walks shows it.
  task automatic age_entries_11_27(bit across, bit entry_27_older);
    bit [35:0] pages[$];
    int groups[2];
    int order[$];
    int rank;
    int walk;
    bit [7:0] base;
    wait_cycles(20);
    base = reserve_ids(28);
    pages.push_back(page_in_bank(0));
    pages.push_back(across ? page_in_bank(0) : pages[0]);
    groups[0] = age_group;
    groups[1] = age_group + int'(across);
    age_group += 2;
    foreach (pages[w]) begin
      l2_hold_next[leaf_of(pages[w])] = 1'b1;
    end

    // entries 11 and 27 take ranks 20 and 21, the others the rest in any order
    shuffled(26, order);
    for (int entry = 0; entry < 28; entry++) begin
      if (entry == 11 || entry == 27) begin
        rank = ((entry == 27) == entry_27_older) ? 20 : 21;
      end else begin
        rank = order.pop_front();
        rank += (rank < 20) ? 0 : 2;
      end
      walk = (entry == 27) ? 0 : entry % 2;
      send_id(0, pages[walk], base + 8'(rank), groups[walk]);
    end
    wait_accepted();
    wait_held_pages(pages, "age matrix, entries 11 and 27");
    l2_release(leaf_of(pages[0]));
    l2_release(leaf_of(pages[1]));
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic test_flush();
    bit [35:0] page;
    bit [51:0] leaf;
    bit [7:0] base;
    int order[$];
    bit [7:0] target;
    longint best;
    bit found;
    l2_settings(2, 16, 100);
    warm_pool(48, 0, 10);

    // R6: the boundary load of the flush in each pipeline stage, with hits in every port
    flush_reuse = 1'b1;
    for (int stage = 0; stage < 8; stage++) begin
      gen_mode = GEN_POOL;
      gen_rate = 100;
      wait_cycles(12);
      found = 1'b0;
      best = 0;
      foreach (model.live[id]) begin
        if (model.live[id].accept_cycle == cycle + 1 - stage) begin
          target = 8'(id);
          found = 1'b1;
        end
      end
      if (!found) begin
        target = some_live_id();
      end
      flush(target);
      wait_cycles($urandom_range(0, 3));
      gen_mode = GEN_OFF;
      wait_quiet();
    end
    flush_reuse = 1'b0;

    // R6: a flush in each cycle of a replay burst
    for (int offset = 0; offset < 26; offset++) begin
      page = new_page(root_of[current_asid], PAGE_NORMAL);
      leaf = leaf_of(page);
      l2_hold_next[leaf] = 1'b1;
      base = reserve_ids(12);
      shuffled(12, order);
      for (int k = 0; k < 12; k++) begin
        send_id(k % 3, page, base + 8'(order[k]), offset);
      end
      wait_accepted();
      wait_held(leaf, "flush in replay");
      wait_cycles(3);
      l2_release(leaf);
      wait_cycles(offset);
      flush((offset % 5 == 4) ? base : base + 8'd6);
      wait_quiet();

      // the walk still filled
      expect_reads(page, 0, "walk of flushed loads");
    end

    // second review 2: a flushed request waits at a port with ready low and is withdrawn
    invalidate(1'b1, '0, 16'hFFFE, 1'b0);
    while (inv_outstanding == 0) begin
      @(cycle_done);
    end
    for (int k = 0; k < 12; k++) begin
      send(k % 3, pool[k]);
    end
    wait_cycles(12);
    if (!(presenting[1] && lk_req_ready[1] === 1'b0)) begin
      fail("no request waited at port 1 during the invalidation");
    end
    flush(presented[1].lqid);
    wait_quiet();

    // flushes among misses, replays and hits
    l2_settings(2, 40, 80);
    fill_cold(200, 10, 20);
    flush_reuse = 1'b1;
    gen_mode = GEN_POOL;
    gen_rate = 80;
    gen_cold_pct = 15;
    for (int k = 0; k < 60; k++) begin
      wait_cycles($urandom_range(3, 40));
      flush(($urandom_range(0, 3) == 0) ? next_lqid - 8'($urandom_range(0, 20)) : some_live_id());
    end
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;

    // EVENT 11 for a flush in each cycle from the leaf R beat to the response
    flush_count_case();
  endtask

  // ---------------------------------------------------------------------------------------------
  // every piece of a large page walks again after one invalidation by VA
  task automatic splinter_check(int leaf_level, bit [35:0] region, int offsets[$], string what);
    bit [35:0] pieces[$];
    bit [51:0] leaf;
    bit [39:0] ppn;
    int earlier;
    int reads;
    ppn = random_ppn();
    ppn = (leaf_level == 3) ? {ppn[39:18], 18'd0} : {ppn[39:9], 9'd0};
    leaf = tables.map(root_of[current_asid], region, leaf_level, ppn, random_flags());
    foreach (offsets[i]) begin
      pieces.push_back(region | 36'(offsets[i]));
      send(i % 3, pieces[i]);
    end
    wait_quiet();
    earlier = ar_total;
    foreach (pieces[i]) begin
      send((i + 1) % 3, pieces[i]);
    end
    wait_quiet();
    if (ar_total != earlier) begin
      fail($sformatf("%s: filled pieces did not hit (%0d PTE reads)", what, ar_total - earlier));
    end
    change_pte(leaf, remapped_leaf(leaf));
    invalidate(1'b0, pieces[pieces.size() / 2], current_asid);
    foreach (pieces[i]) begin
      earlier = reads_of(leaf);
      lookup_alone(pieces[i], reads, i % 3);
      if (reads_of(leaf) != earlier + 1) begin
        fail($sformatf("%s: piece %09h did not walk again after the invalidation", what, pieces[i]));
      end
    end
  endtask

  task automatic test_invalidate();
    int offsets[$];
    bit [35:0] page;
    bit [35:0] sibling;
    bit [35:0] parked[4];
    bit [51:0] leaf;
    bit [51:0] pointer;
    bit [39:0] table_ppn;
    bit [35:0] asid2_pieces[$];
    bit [51:0] asid2_leaf;
    bit [39:0] ppn;
    int reads;
    int done_before;
    int order[$];
    longint planned;
    bit [7:0] base;
    load_record first_load;
    l2_settings(2, 20, 100);
    warm_pool(30, 10, 0);

    // 4 KB pages by VA in each bank, with the splinter flag clear, so only their own set is cleared
    apb_expect(REG_STATUS, 32'h0, 32'h8, "splinter flag before any large page");
    for (int bank = 0; bank < 2; bank++) begin
      do begin
        page = new_page(root_of[1], PAGE_NORMAL);
      end while (page[0] != 1'(bank));
      send(bank, page);
      wait_quiet();
      change_pte(leaf_of(page), remapped_leaf(leaf_of(page)));
      invalidate(1'b0, page, current_asid);
      expect_walk(page, $sformatf("4 KB page in bank %0d after invalidation by VA", bank));
    end
    for (int i = 1; i < 6; i++) begin
      if (!tables.walk(root_of[1], pool[i], 1'b0).fault) begin
        change_pte(leaf_of(pool[i]), remapped_leaf(leaf_of(pool[i])));
      end
    end
    invalidate(1'b1, '0, current_asid);
    foreach (pool[i]) begin
      send(i % 3, pool[i]);
    end
    wait_quiet();

    // R2: 2 MB and 1 GB pages splintered in both banks and several sets
    offsets = '{0, 1, 2, 3, 100, 101, 300, 511};
    splinter_check(2, compose(2, 5, 7, 0), offsets, "R2 2 MB");
    offsets = '{0, 1, 9'h1FF, 36'h2_0001, 36'h3_FFFE, 36'h1_2345};
    splinter_check(3, compose(2, 13, 0, 0), offsets, "R2 1 GB");

    // second review 1: ASID 2 pieces survive a scan for ASID 1, then one VA invalidation clears them all
    set_context(16'd2);
    ppn = random_ppn();
    ppn[8:0] = '0;
    asid2_leaf = tables.map(root_of[2], compose(2, 6, 9, 0), 2, ppn, random_flags());
    offsets = '{0, 1, 64, 65};
    foreach (offsets[i]) begin
      asid2_pieces.push_back(compose(2, 6, 9, 0) | 36'(offsets[i]));
      send(i % 3, asid2_pieces[i]);
    end
    wait_quiet();
    set_context(16'd1);
    page = new_page(root_of[1], PAGE_NORMAL);
    expect_walk(page, "ASID 1 page, first lookup");
    expect_reads(page, 0, "ASID 1 page, second lookup");
    invalidate(1'b1, '0, 16'd1);
    apb_expect(REG_STATUS, 32'h8, 32'h8, "splinter flag after a scan that left ASID 2 pieces");
    expect_walk(page, "ASID 1 page after invalidation by ASID");

    // R4: the root changes at the first cycle the rule allows, and a lookup follows at once
    set_context(16'd2);
    send(0, asid2_pieces[0]);
    wait_quiet();
    change_pte(asid2_leaf, remapped_leaf(asid2_leaf));
    invalidate(1'b0, asid2_pieces[3], 16'd2);
    foreach (asid2_pieces[i]) begin
      reads = reads_of(asid2_leaf);
      send(i % 3, asid2_pieces[i]);
      wait_quiet();
      if (reads_of(asid2_leaf) != reads + 1) begin
        fail($sformatf("second review 1: ASID 2 piece %09h did not walk again", asid2_pieces[i]));
      end
    end
    set_context(16'd1);

    // R3: an invalidation while walks are busy and loads parked on them
    for (int i = 0; i < 4; i++) begin
      parked[i] = new_page(root_of[1], PAGE_NORMAL);
      l2_hold_next[leaf_of(parked[i])] = 1'b1;
      for (int k = 0; k < 3; k++) begin
        send((i + k) % 3, parked[i]);
      end
    end
    wait_accepted();
    for (int i = 0; i < 4; i++) begin
      wait_held(leaf_of(parked[i]), "R3");
    end
    change_pte(leaf_of(parked[0]), remapped_leaf(leaf_of(parked[0])));
    done_before = inv_completed;
    invalidate(1'b0, parked[0], 16'd1, 1'b0);
    wait_cycles(300);
    if (inv_completed != done_before) begin
      fail("R3: inv_done came while walks busy at acceptance were still waiting for their PTEs");
    end
    shuffled(4, order);
    foreach (order[i]) begin
      l2_release(leaf_of(parked[order[i]]));
      wait_cycles(2);
    end
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      expect_walk(parked[i], "R3: a walk busy at the invalidation must not fill");
    end

    // R3: the walk cache takes nothing from a walk marked no-fill
    page = compose(1, 6, 200, 5);
    sibling = compose(1, 6, 200, 77);
    void'(tables.map(root_of[1], page, 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], sibling, 1, random_ppn(), random_flags()));
    pointer = path_address(root_of[1], page, 2);
    l2_hold_next[pointer] = 1'b1;
    send(0, page);
    wait_held(pointer, "R3 walk cache");
    table_ppn = tables.new_table(1);
    tables.words[page_tables::pte_address(table_ppn, page, 1)] =
        page_tables::leaf_pte(random_ppn(), 1'b0, random_flags());
    tables.words[page_tables::pte_address(table_ppn, sibling, 1)] =
        page_tables::leaf_pte(random_ppn(), 1'b0, random_flags());
    change_pte(pointer, page_tables::pointer_pte(table_ppn, 1'b1, 1'b1, 1'b0));
    invalidate(1'b1, '0, 16'd1, 1'b0);
    while (inv_outstanding == 0) begin
      @(cycle_done);
    end
    wait_cycles(5);
    l2_release(pointer);
    wait_quiet();
    send(1, sibling);
    send(2, page);
    wait_quiet();

    // fill taken after the scan
    for (int offset = -2; offset <= 3; offset++) begin
      page = new_page(root_of[1], PAGE_NORMAL);
      leaf = leaf_of(page);
      l2_hold_next[leaf] = 1'b1;
      send(0, page);
      wait_held(leaf, "fill taken after the scan");
      change_pte(leaf, remapped_leaf(leaf));
      done_before = inv_completed;
      if (offset < 0) begin
        planned = cycle + 1;
        invalidate(1'b0, page, 16'd1, 1'b0);
        wait_cycles(-offset);
        l2_release(leaf);
      end else begin
        l2_release(leaf);
        wait_cycles(offset);
        planned = cycle + 1;
        invalidate(1'b0, page, 16'd1, 1'b0);
      end
      while (inv_completed == done_before) begin
        @(cycle_done);
      end
      if (inv_last_accepted != planned) begin
        fail($sformatf("fill taken after the scan: invalidation taken in cycle %0d, planned %0d", inv_last_accepted,
                       planned));
      end
      wait_quiet();
      expect_walk(page, $sformatf("fill taken after the scan, invalidation %0d cycles from the last R beat", offset));
    end

    // MSHR freed under its last replay
    for (int delay = 0; delay < 3; delay++) begin
      for (int second = 0; second < 2; second++) begin
        page = new_page(root_of[1], PAGE_NORMAL);
        leaf = leaf_of(page);
        l2_hold_next[leaf] = 1'b1;
        base = reserve_ids(2);
        send_id(0, page, base);
        wait_accepted();
        first_load = model.live[base];
        wait_held(leaf, "MSHR freed under its last replay");
        change_pte(leaf, remapped_leaf(leaf));
        done_before = inv_completed;
        planned = cycle + 1;
        invalidate(1'b0, page, 16'd1, 1'b0);
        wait_cycles(delay);
        l2_release(leaf);
        if (second == 1) begin
          send_id(1 + delay % 2, page, base + 8'd1);
        end
        while (inv_completed == done_before) begin
          @(cycle_done);
        end
        wait_quiet();
        if (inv_last_accepted != planned) begin
          fail($sformatf("last replay: invalidation taken in cycle %0d, planned %0d", inv_last_accepted, planned));
        end
        if (first_load.response_cycle < 0 || first_load.response_cycle >= inv_last_done) begin
          fail($sformatf("last replay: load %02h answered in cycle %0d, inv_done in cycle %0d", base,
                         first_load.response_cycle, inv_last_done));
        end
      end
    end

    // invalidations by VA and by ASID under traffic, with remaps
    fill_cold(100, 5, 30);
    gen_mode = GEN_POOL;
    gen_rate = 60;
    gen_cold_pct = 10;
    for (int k = 0; k < 8; k++) begin
      wait_cycles($urandom_range(20, 120));
      page = pool[$urandom_range(0, pool.size() - 1)];
      if (!tables.walk(root_of[1], page, 1'b0).fault) begin
        change_pte(leaf_of(page), remapped_leaf(leaf_of(page)));
        invalidate(k % 3 == 0, page, 16'd1);
      end
    end
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
    slot_holds();
    lookup_cases_invalidate();
    control_invalidation_times();
  endtask

  function automatic bit set_in_use(bit [8:0] low);
    foreach (used_vpn[vpn]) begin
      if (vpn[8:0] == low) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // PERR_LOG expectations, from the model
  parity_report_t no_error = '0;

  function automatic parity_report_t stlb_error(bit [35:0] vpn, int way = 0);
    parity_report_t report;
    report.valid = 1'b1;
    report.where = {1'b0, vpn[0]};
    report.way = 2'(way);
    report.set = vpn[8:1];
    return report;
  endfunction

  // BANK holds 0 for level 4, 1 for level 3 and 2 for level 2
  function automatic parity_report_t walk_error(int level, int way, bit [6:0] set);
    parity_report_t report;
    report.valid = 1'b1;
    report.where = 2'(4 - level);
    report.way = 2'(way);
    report.set = {1'b0, set};
    return report;
  endfunction

  function automatic void log_stlb_error(bit [35:0] vpn, int way = 0);
    if (vpn[0]) begin
      perr.step(no_error, stlb_error(vpn, way), no_error, 1'b0);
    end else begin
      perr.step(stlb_error(vpn, way), no_error, no_error, 1'b0);
    end
  endfunction

  function automatic void log_walk_error(int level, int way, bit [6:0] set);
    perr.step(no_error, no_error, walk_error(level, way, set), 1'b0);
  endfunction

  task automatic clear_log(bit [31:0] value = 32'h1);
    apb_write_ok(REG_CLEAR, value);
    perr.step(no_error, no_error, no_error, 1'b1);
  endtask

  // WAY is left out by default, because the fill picks it
  task automatic expect_log(string what, bit [31:0] mask = 32'hC130_00FF);
    apb_expect(REG_PERR_LOG, perr.image(), mask, what);
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic test_parity();
    bit [35:0] page;
    bit [35:0] second;
    bit [35:0] walk_page;
    bit [35:0] set_pages[3];
    bit [8:0] set_low;
    bit [31:0] value;
    int reads;
    l2_settings(2, 12, 100);
    warm_pool(12, 0, 0);
    clear_log(32'h3);
    expect_log("parity log after clear", 32'hFFFF_FFFF);

    // a flipped STLB entry counts as a miss, is logged and is then replaced
    page = new_page(root_of[1], PAGE_NORMAL);
    apb_write_ok(REG_INJECT, 32'h1);
    apb_expect(REG_INJECT, 32'h1, 32'h3, "inject armed");
    lookup_alone(page, reads);
    apb_expect(REG_INJECT, 32'h0, 32'h1, "inject bit after the STLB fill");
    expect_reads(page, 1, "lookup of an entry with a parity error");
    log_stlb_error(page);
    expect_log("STLB parity log");
    expect_reads(page, 0, "lookup after the refill");
    read_event(EV_PARITY, value);
    if (value != 1) begin
      fail($sformatf("parity event counter %0d after one error", value));
    end

    // a second error while the log holds the first sets overflow
    second = new_page(root_of[1], PAGE_NORMAL);
    apb_write_ok(REG_INJECT, 32'h1);
    lookup_alone(second, reads);
    expect_reads(second, 1, "second parity error");
    log_stlb_error(second);
    expect_log("parity log overflow");
    clear_log();
    expect_log("parity log after clear", 32'hFFFF_FFFF);

    // a flipped walk-cache entry at level 4 sends the next walk of its region back to the root
    walk_page = compose(5, 0, 0, 3);
    void'(tables.map(root_of[1], walk_page, 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 1, 0, 3), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 0, 1, 3), 1, random_ppn(), random_flags()));
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(walk_page, 4, "walk in an empty region");
    apb_expect(REG_INJECT, 32'h0, 32'h2, "inject bit after the walk-cache fill");
    expect_reads(compose(5, 1, 0, 3), 4, "walk past a level 4 entry with a parity error");
    log_walk_error(4, 0, walk_page[33:27]);
    expect_log("walk-cache parity log");
    expect_reads(compose(5, 0, 1, 3), 2, "walk from a level 3 entry");
    read_event(EV_PARITY, value);
    if (value != 3) begin
      fail($sformatf("parity event counter %0d after three errors", value));
    end
    clear_log();

    // errors in ways 1 and 2 of an empty set, in each bank
    set_low = 9'h0A6;
    while (set_in_use(set_low) || set_in_use(set_low | 9'd1)) begin
      set_low = set_low + 9'd2;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int way = 0; way < 3; way++) begin
        set_pages[way] = compose(1, 12, way, set_low | 9'(bank));
        void'(tables.map(root_of[1], set_pages[way], 1, random_ppn(), random_flags()));
      end
      lookup_alone(set_pages[0], reads);
      for (int way = 1; way < 3; way++) begin
        apb_write_ok(REG_INJECT, 32'h1);
        lookup_alone(set_pages[way], reads);
        expect_reads(set_pages[way], 1, $sformatf("parity error in way %0d of bank %0d", way, bank));
        log_stlb_error(set_pages[way], way);
        expect_log($sformatf("STLB parity log, way %0d of bank %0d", way, bank), 32'hC133_00FF);
        clear_log();
      end
    end

    // walk-cache errors at other levels and ways
    void'(tables.map(root_of[1], compose(5, 40, 0, 3), 1, random_ppn(), random_flags()));
    lookup_alone(compose(5, 40, 0, 3), reads);
    void'(tables.map(root_of[1], compose(5, 168, 0, 3), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 168, 1, 3), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 0, 100, 3), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 0, 100, 4), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(133, 0, 0, 3), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(133, 1, 0, 3), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 41, 0, 3), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 41, 1, 3), 1, random_ppn(), random_flags()));
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(compose(5, 41, 0, 3), 3, "walk that fills level 3 way 0");
    expect_reads(compose(5, 41, 1, 3), 3, "walk past a level 3 entry with a parity error");
    log_walk_error(3, 0, 7'h29);
    expect_log("walk-cache parity log, level 3 way 0", 32'hC133_00FF);
    clear_log();
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(compose(5, 168, 0, 3), 3, "walk that fills level 3 way 1");
    expect_reads(compose(5, 168, 1, 3), 3, "walk past a level 3 entry with a parity error");
    log_walk_error(3, 1, 7'h28);
    expect_log("walk-cache parity log, level 3 way 1", 32'hC133_00FF);
    clear_log();
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(compose(5, 0, 100, 3), 2, "walk that fills level 2 way 0");
    expect_reads(compose(5, 0, 100, 4), 2, "walk past a level 2 entry with a parity error");
    log_walk_error(2, 0, 7'h64);
    expect_log("walk-cache parity log, level 2 way 0", 32'hC133_00FF);
    clear_log();
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(compose(133, 0, 0, 3), 4, "walk that fills level 4 way 1");
    expect_reads(compose(133, 1, 0, 3), 4, "walk past a level 4 entry with a parity error");
    log_walk_error(4, 1, 7'h05);
    expect_log("walk-cache parity log, level 4 way 1", 32'hC133_00FF);
    clear_log();

    // parity errors under traffic
    fill_cold(80, 5, 20);
    gen_mode = GEN_POOL;
    gen_rate = 60;
    gen_cold_pct = 20;
    for (int k = 0; k < 6; k++) begin
      apb_write_ok(REG_INJECT, 32'(k % 3 + 1));
      wait_cycles($urandom_range(50, 150));
    end
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
    wait_quiet();
    apb_expect(REG_PERR_LOG, 32'h8000_0000, 32'h8000_0000, "parity log after traffic");
    lookup_cases_walk_cache();
  endtask

  // ---------------------------------------------------------------------------------------------
  // PERR_LOG when errors meet in one cycle
  typedef struct packed {
    bit [1:0] port;
    bit [35:0] vpn;
    longint at;
  } launch_t;

  int parity_events = 0;
  int next_region = 16;

  // a fresh page of bank, in an STLB set of its own among the pages of one case
  function automatic bit [35:0] lone_page(int bank, bit [35:0] other0 = '0, bit [35:0] other1 = '0);
    bit [35:0] vpn;
    do begin
      vpn = page_in_bank(bank);
    end while (vpn[8:1] == 8'd1 || vpn[8:0] == other0[8:0] || vpn[8:0] == other1[8:0]);
    return vpn;
  endfunction

  // The next fill of the page gets bad parity, so its next lookup reports an error.
  task automatic poison(bit [35:0] vpn);
    int reads;
    apb_write_ok(REG_INJECT, 32'h1);
    lookup_alone(vpn, reads);
  endtask

  // A page of a fresh region whose walk reports a level 4 walk-cache error. Both pages of the
  // region sit in set 1 of bank 1, which lone_page keeps clear.
  task automatic poison_walk_cache(output bit [35:0] vpn, output parity_report_t report);
    bit [35:0] fill_page;
    int reads;
    fill_page = compose(next_region, 0, 0, 3);
    vpn = compose(next_region, 1, 0, 3);
    next_region++;
    void'(tables.map(root_of[1], fill_page, 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], vpn, 1, random_ppn(), random_flags()));
    apb_write_ok(REG_INJECT, 32'h2);
    lookup_alone(fill_page, reads);
    report = walk_error(4, 0, fill_page[33:27]);
  endtask

  // Each lookup of the plan is presented in its own cycle, and the port must take it then.
  task automatic launch(launch_t plan[$]);
    longint last;
    @(cycle_done);
    last = cycle;
    foreach (plan[i]) begin
      if (plan[i].at <= cycle) begin
        fail($sformatf("lookup on port %0d planned for cycle %0d, already past", plan[i].port, plan[i].at));
      end
      if (plan[i].at > last) begin
        last = plan[i].at;
      end
    end
    while (cycle < last) begin
      foreach (plan[i]) begin
        if (plan[i].at == cycle + 1) begin
          send(plan[i].port, plan[i].vpn);
        end
      end
      @(cycle_done);
    end
    foreach (plan[i]) begin
      if (accepted_at[plan[i].port] != plan[i].at) begin
        fail($sformatf("lookup of vpn %09h on port %0d taken in cycle %0d, planned for %0d", plan[i].vpn,
                       plan[i].port, accepted_at[plan[i].port], plan[i].at));
      end
    end
  endtask

  // Poisoned pages: bank 0 on port 0 in cycle at, bank 1 on port 1 skew cycles later, and the
  // walk-cache page on port 2 lead cycles earlier. A page of 0 is left out.
  task automatic fire(longint at, bit [35:0] page0, bit [35:0] page1, int skew, bit [35:0] walk_page, int lead);
    launch_t plan[$];
    launch_t item;
    if (page0 != '0) begin
      item.port = 2'd0;
      item.vpn = page0;
      item.at = at;
      plan.push_back(item);
    end
    if (page1 != '0) begin
      item.port = 2'd1;
      item.vpn = page1;
      item.at = at + skew;
      plan.push_back(item);
    end
    if (walk_page != '0) begin
      item.port = 2'd2;
      item.vpn = walk_page;
      item.at = at - lead;
      plan.push_back(item);
    end
    launch(plan);
    wait_answered();
  endtask

  task automatic read_log(output bit [31:0] value);
    bit error;
    apb_read(REG_PERR_LOG, value, error);
    if (error) begin
      fail("read of PERR_LOG ended with pslverr");
    end
  endtask

  function automatic bit log_is(bit [31:0] value, parity_log expected);
    return (value & 32'hC130_00FF) == (expected.image() & 32'hC130_00FF);
  endfunction

  task automatic expect_events(int added, string what);
    bit [31:0] value;
    parity_events += added;
    read_event(EV_PARITY, value);
    if (value != parity_events) begin
      fail($sformatf("%s: parity event counter %0d, expected %0d", what, value, parity_events));
    end
  endtask

  // Both banks, the bank 1 lookup skew cycles after the bank 0 one, into an empty log
  task automatic both_banks_empty(int skew);
    bit [35:0] page0;
    bit [35:0] page1;
    string what;
    clear_log();
    page0 = lone_page(0);
    page1 = lone_page(1, page0);
    poison(page0);
    poison(page1);
    fire(cycle + 4, page0, page1, skew, '0, 0);
    if (skew < 0) begin
      perr.step(no_error, stlb_error(page1), no_error, 1'b0);
      perr.step(stlb_error(page0), no_error, no_error, 1'b0);
    end else if (skew > 0) begin
      perr.step(stlb_error(page0), no_error, no_error, 1'b0);
      perr.step(no_error, stlb_error(page1), no_error, 1'b0);
    end else begin
      perr.step(stlb_error(page0), stlb_error(page1), no_error, 1'b0);
    end
    what = $sformatf("both banks into an empty log, bank 1 %0d cycles after bank 0", skew);
    expect_log(what);
    expect_events(2, what);
  endtask

  // The walk-cache lookup is moved earlier one cycle at a time against the STLB lookups. The
  // last lead at which the STLB error is still logged puts both errors in one cycle, because one
  // cycle more puts the walk-cache error first.
  task automatic scan_walk_cache(bit both);
    bit [35:0] page0;
    bit [35:0] page1;
    bit [35:0] walk_page;
    parity_report_t walk;
    parity_report_t bank1;
    parity_log walk_first;
    parity_log same;
    bit [31:0] value;
    string what;
    int stlb_logged;
    bit hit;
    what = both ? "both banks and the walk cache" : "one bank and the walk cache";
    stlb_logged = -1;
    hit = 1'b0;
    for (int lead = 1; lead <= 40 && !hit; lead++) begin
      clear_log();
      page0 = lone_page(0);
      page1 = both ? lone_page(1, page0) : '0;
      poison(page0);
      if (both) begin
        poison(page1);
      end
      poison_walk_cache(walk_page, walk);
      fire(cycle + lead + 4, page0, page1, 0, walk_page, lead);
      bank1 = both ? stlb_error(page1) : no_error;
      walk_first = perr.copy();
      walk_first.step(no_error, no_error, walk, 1'b0);
      walk_first.step(stlb_error(page0), bank1, no_error, 1'b0);
      same = perr.copy();
      same.step(stlb_error(page0), bank1, walk, 1'b0);
      read_log(value);
      expect_events(both ? 3 : 2, $sformatf("%s, lead %0d", what, lead));
      if (log_is(value, walk_first)) begin
        perr = walk_first;
        hit = (stlb_logged == lead - 1);
        if (!hit) begin
          fail($sformatf("%s: the walk-cache error came first at lead %0d, with no STLB log one cycle later",
                         what, lead));
          break;
        end
        $display("%s in one cycle: walk-cache lookup %0d cycles ahead", what, lead - 1);
      end else if (log_is(value, same)) begin
        perr = same;
        stlb_logged = lead;
      end else begin
        fail($sformatf("%s, lead %0d: PERR_LOG reads %08h, expected %08h in one cycle or %08h with the walk cache first",
                       what, lead, value, same.image(), walk_first.image()));
        break;
      end
    end
    if (!hit) begin
      fail($sformatf("%s: no lead put the errors in one cycle", what));
    end
  endtask

  // One APB transfer with the poisoned pages fired target cycles after its access edge. The
  // offset counts from the first core_clk rise after the pclk rise of the access phase. The
  // lookups are planned at the setup edge, one pclk cycle earlier, so the access edge is
  // predicted from the measured clocks, and the offset is then taken from the edge measured.
  task automatic transfer_against(input bit write, input bit [11:0] address, input bit [31:0] data,
                                  input bit [35:0] page0, input bit [35:0] page1, inout int target,
                                  output bit [31:0] read_data, output int offset, output int span);
    longint at;
    int predicted;
    bit error;
    read_data = '0;
    setup_edge = -1;
    access_edge = -1;
    fork
      begin
        apb_access(write, address, data, read_data, error);
        if (error) begin
          fail($sformatf("%s of %03h ended with pslverr", write ? "write" : "read", address));
        end
      end
      begin
        while (setup_edge < 0) begin
          @(cycle_done);
        end
        predicted = access_distance();

        // A lookup must be planned at least 3 cycles after the setup edge to be presented in time.
        if (predicted + target < 3) begin
          target = 3 - predicted;
        end
        at = setup_edge + predicted + target;
        fire(at, page0, page1, 0, '0, 0);
      end
    join
    span = int'(access_edge - setup_edge);
    offset = int'(at - access_edge);
    if (span != predicted) begin
      fail($sformatf("transfer to %03h: access edge %0d cycles after the setup edge, %0d predicted", address, span,
                     predicted));
    end
  endtask

  // A read of PERR_LOG is moved one cycle at a time against one bank's lookup, into an empty
  // log. A read returns the log as it stood before the cycle in which the read acts, so the first
  // offset whose error it misses is that cycle. Writes pass the same handshake and act at the
  // same offset, which pins down the cycle of CLEAR[0] for the search below.
  task automatic scan_read(output int acting);
    bit [35:0] page0;
    parity_log empty;
    bit [31:0] value;
    int offset;
    int target;
    int span;
    bit missed[int];
    bit hit;
    hit = 1'b0;
    target = -4;
    acting = 0;
    for (int point = 0; point < 30 && !hit; point++) begin
      clear_log();
      page0 = lone_page(0);
      poison(page0);
      empty = perr.copy();
      transfer_against(1'b0, REG_PERR_LOG, '0, page0, '0, target, value, offset, span);
      log_stlb_error(page0);
      expect_events(1, $sformatf("read of PERR_LOG, offset %0d", offset));
      expect_log($sformatf("PERR_LOG after a read at offset %0d", offset));
      if (log_is(value, perr)) begin
        missed[offset] = 1'b0;
        target = offset + 1;
      end else if (log_is(value, empty)) begin
        missed[offset] = 1'b1;
        target = offset - 1;
        hit = missed.exists(offset - 1) && !missed[offset - 1];
        if (hit) begin
          acting = offset;
          $display("read of PERR_LOG: misses lookups from offset %0d, found in %0d tries, access edge %0d cycles after the setup edge",
                   offset, point + 1, span);
        end
      end else begin
        fail($sformatf("read of PERR_LOG, offset %0d: reads %08h, expected %08h or the empty log", offset, value,
                       perr.image()));
        break;
      end

      // an error launched later may never be seen where an earlier one was missed
      foreach (missed[k]) begin
        if ((missed[offset] && k > offset && !missed[k]) || (!missed[offset] && k < offset && missed[k])) begin
          fail($sformatf("read of PERR_LOG: errors at offsets %0d and %0d went against the order of the read", k,
                         offset));
          hit = 1'b1;
        end
      end
    end
    if (!hit) begin
      fail("read of PERR_LOG: no offset put the error in the cycle of the read");
    end
  endtask

  // The STLB lookups are moved one cycle at a time against the APB write of CLEAR[0], with an
  // error already logged. The first offset whose errors outlast the clear puts them in its cycle,
  // and it must be the offset at which the read above acted.
  task automatic scan_clear(bit both, int acting);
    bit [35:0] page0;
    bit [35:0] page1;
    bit [35:0] held;
    parity_report_t bank1;
    parity_log lost;
    parity_log same;
    bit [31:0] value;
    bit [31:0] unused;
    string what;
    int offset;
    int target;
    int span;
    bit cleared[int];
    bit hit;
    what = both ? "both banks in the cycle of CLEAR[0]" : "one bank in the cycle of CLEAR[0]";
    hit = 1'b0;
    target = -4;
    for (int point = 0; point < 30 && !hit; point++) begin
      clear_log();
      held = lone_page(1);
      page0 = lone_page(0, held);
      page1 = both ? lone_page(1, held, page0) : '0;
      poison(held);
      poison(page0);
      if (both) begin
        poison(page1);
      end
      send(1, held);
      wait_answered();
      log_stlb_error(held);
      transfer_against(1'b1, REG_CLEAR, 32'h1, page0, page1, target, unused, offset, span);
      bank1 = both ? stlb_error(page1) : no_error;
      lost = perr.copy();
      lost.step(stlb_error(page0), bank1, no_error, 1'b0);
      lost.step(no_error, no_error, no_error, 1'b1);
      same = perr.copy();
      same.step(stlb_error(page0), bank1, no_error, 1'b1);
      read_log(value);
      expect_events(both ? 3 : 2, $sformatf("%s, offset %0d", what, offset));
      if (log_is(value, lost)) begin
        perr = lost;
        cleared[offset] = 1'b1;
        target = offset + 1;
      end else if (log_is(value, same)) begin
        perr = same;
        cleared[offset] = 1'b0;
        target = offset - 1;
        hit = cleared.exists(offset - 1) && cleared[offset - 1];
        if (hit) begin
          $display("%s: lookups at offset %0d, found in %0d tries, access edge %0d cycles after the setup edge",
                   what, offset, point + 1, span);
          if (offset != acting) begin
            fail($sformatf("%s: errors at offset %0d are the first to outlast the clear, but a read acts at offset %0d",
                           what, offset, acting));
          end
        end
      end else begin
        fail($sformatf("%s, offset %0d: PERR_LOG reads %08h, expected %08h in the clear cycle or %08h before it",
                       what, offset, value, same.image(), lost.image()));
        break;
      end

      // errors launched later may never be the ones cleared
      foreach (cleared[k]) begin
        if ((cleared[offset] && k < offset && !cleared[k]) || (!cleared[offset] && k > offset && cleared[k])) begin
          fail($sformatf("%s: errors at offsets %0d and %0d went against the order of the clear", what, k, offset));
          hit = 1'b1;
        end
      end
    end
    if (!hit) begin
      fail($sformatf("%s: no offset put the errors in the cycle of the clear", what));
    end
  endtask

  task automatic test_parity_overflow();
    bit [35:0] page0;
    bit [35:0] page1;
    bit [35:0] held;
    int acting;
    l2_settings(8, 8, 100);
    warm_pool(12, 0, 0);
    clear_log(32'h3);
    expect_log("parity log after clear", 32'hFFFF_FFFF);

    // one bank alone into an empty log
    page0 = lone_page(0);
    poison(page0);
    fire(cycle + 4, page0, '0, 0, '0, 0);
    log_stlb_error(page0);
    expect_log("one bank into an empty log");
    expect_events(1, "one bank into an empty log");

    // Both banks: bank 1 one cycle early is logged, so in the same launch cycle the errors meet.
    both_banks_empty(-1);
    both_banks_empty(0);
    both_banks_empty(1);

    // both banks with VALID set
    clear_log();
    held = lone_page(1);
    page0 = lone_page(0, held);
    page1 = lone_page(1, held, page0);
    poison(held);
    poison(page0);
    poison(page1);
    fire(cycle + 4, '0, held, 0, '0, 0);
    log_stlb_error(held);
    fire(cycle + 4, page0, page1, 0, '0, 0);
    perr.step(stlb_error(page0), stlb_error(page1), no_error, 1'b0);
    expect_log("both banks with VALID set");
    expect_events(3, "both banks with VALID set");

    // the walk cache in the same cycle
    scan_walk_cache(1'b0);
    scan_walk_cache(1'b1);

    // the cycle of CLEAR[0], placed by the cycle in which a read acts
    scan_read(acting);
    scan_clear(1'b0, acting);
    scan_clear(1'b1, acting);
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic counter_check(int start_lookups, int start_reads, int start_final, int start_faults,
                               int start_inv, string what);
    bit [31:0] value[EVENT_COUNTERS];
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      read_event(i, value[i]);
    end
    if (value[EV_LOOKUPS] != handshakes - start_lookups) begin
      fail($sformatf("%s: lookups counter %0d, %0d were taken", what, value[EV_LOOKUPS], handshakes - start_lookups));
    end
    if (value[EV_PTE_READS] != ar_total - start_reads) begin
      fail($sformatf("%s: PTE read counter %0d, %0d were read", what, value[EV_PTE_READS], ar_total - start_reads));
    end
    if (value[EV_WALKS] != final_beats - start_final) begin
      fail($sformatf("%s: walk counter %0d, %0d walks ended", what, value[EV_WALKS], final_beats - start_final));
    end
    if (value[EV_WALK_FAULTS] != fault_beats - start_faults) begin
      fail($sformatf("%s: walk fault counter %0d, %0d walks faulted", what, value[EV_WALK_FAULTS],
                     fault_beats - start_faults));
    end
    if (value[EV_INVALIDATIONS] != inv_accepted - start_inv) begin
      fail($sformatf("%s: invalidation counter %0d, %0d were taken", what, value[EV_INVALIDATIONS],
                     inv_accepted - start_inv));
    end
    if (value[EV_HITS] + value[EV_MISSES] != value[EV_LOOKUPS] && flushes == 0) begin
      fail($sformatf("%s: %0d hits and %0d misses for %0d lookups", what, value[EV_HITS], value[EV_MISSES],
                     value[EV_LOOKUPS]));
    end
    if (value[EV_MERGES] > value[EV_MISSES] || value[EV_REPLAYS] > value[EV_MISSES] ||
        value[EV_WC_HITS] > value[EV_WALKS]) begin
      fail($sformatf("%s: merges %0d, replays %0d, misses %0d, walk-cache hits %0d, walks %0d", what,
                     value[EV_MERGES], value[EV_REPLAYS], value[EV_MISSES], value[EV_WC_HITS], value[EV_WALKS]));
    end
  endtask

  task automatic test_axi_errors();
    bit [35:0] page;
    bit [35:0] other;
    bit [35:0] held[$];
    bit [51:0] address[$];
    int start_lookups;
    int start_reads;
    int start_final;
    int start_faults;
    int start_inv;
    l2_settings(1, 30, 70);
    warm_pool(20, 0, 0);
    apb_write_ok(REG_CLEAR, 32'h2);
    start_lookups = handshakes;
    start_reads = ar_total;
    start_final = final_beats;
    start_faults = fault_beats;
    start_inv = inv_accepted;

    // every kind of faulting PTE, two pages each
    for (int kind = PAGE_ABSENT; kind <= PAGE_ABSENT_TABLE; kind++) begin
      for (int k = 0; k < 2; k++) begin
        send(k, new_page(root_of[1], kind));
      end
      wait_quiet();
    end

    // PS is ignored at level 1, whatever the low PPN bits
    for (int k = 0; k < 4; k++) begin
      page = new_page(root_of[1], PAGE_NORMAL);
      tables.words[leaf_of(page)] = page_tables::leaf_pte(random_ppn() | 40'(k + 1), 1'b1, random_flags());
      send(k % 3, page);
    end
    wait_quiet();

    // SLVERR on a leaf PTE: every lookup faults and walks again
    page = new_page(root_of[1], PAGE_NORMAL);
    address.push_back(leaf_of(page));
    tables.error_response[leaf_of(page)] = 2'b10;
    expect_walk(page, "SLVERR on a leaf", 0);
    expect_reads(page, 1, "SLVERR on a leaf, again", 1);

    // DECERR on a level 3 pointer, for two pages below it
    page = compose(6, 3, 4, 5);
    other = compose(6, 3, 9, 9);
    void'(tables.map(root_of[1], page, 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], other, 1, random_ppn(), random_flags()));
    address.push_back(path_address(root_of[1], page, 3));
    tables.error_response[address[1]] = 2'b11;
    send(0, page);
    send(1, other);
    wait_quiet();

    // SLVERR on a root PTE
    page = compose(7, 1, 1, 1);
    void'(tables.map(root_of[1], page, 1, random_ppn(), random_flags()));
    address.push_back(path_address(root_of[1], page, 4));
    tables.error_response[address[2]] = 2'b10;
    send(2, page);
    wait_quiet();

    // without the errors, the same pages translate
    foreach (address[i]) begin
      tables.error_response.delete(address[i]);
    end
    send(0, compose(6, 3, 4, 5));
    send(1, compose(6, 3, 9, 9));
    send(2, compose(7, 1, 1, 1));
    wait_quiet();
    counter_check(start_lookups, start_reads, start_final, start_faults, start_inv, "after AXI errors");

    // R7: leaf reads come back in the reverse of their order
    for (int i = 0; i < 8; i++) begin
      held.push_back(new_page(root_of[1], PAGE_NORMAL));
      l2_hold_next[leaf_of(held[i])] = 1'b1;
      send(i % 3, held[i]);
      send((i + 1) % 3, held[i]);
    end
    wait_accepted();
    wait_held_pages(held, "R7");
    for (int i = 7; i >= 0; i--) begin
      l2_release(leaf_of(held[i]));
      wait_cycles(1);
    end
    wait_quiet();

    // R7: random order across IDs, stalls on both channels, and one-shot errors
    l2_settings(1, 80, 60);
    l2_error_pct = 30;
    fill_cold(200, 5, 20);
    gen_mode = GEN_POOL;
    gen_rate = 70;
    gen_cold_pct = 25;
    wait_cycles(2500);
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
    wait_quiet();
    l2_error_pct = 0;
    counter_check(start_lookups, start_reads, start_final, start_faults, start_inv, "after random AXI errors");
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic test_apb();
    int regions[$];
    bit [31:0] value;
    bit [31:0] first;
    bit error;
    bit [11:0] unmapped[$];
    bit [35:0] page;
    bit [35:0] region_page;
    bit [7:0] base;
    bit [51:0] leaf;
    int start_lookups;
    int start_reads;
    int start_final;
    int start_faults;
    int start_inv;
    int reads;

    // values after reset
    apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after reset");
    apb_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after reset");
    expect_log("PERR_LOG after reset", 32'hFFFF_FFFF);
    apb_expect(REG_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR reads");
    apb_expect(REG_STATUS, 32'h1, 32'hF, "STATUS while idle");
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      apb_expect(REG_EVENT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("event counter %0d after reset", i));
    end

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h054, 12'h058, 12'h05C, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, error);
      if (!error || value != 0) begin
        fail($sformatf("read of unmapped %03h gave pslverr %0d data %08h", unmapped[i], error, value));
      end
      apb_write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error) begin
        fail($sformatf("write to unmapped %03h gave no pslverr", unmapped[i]));
      end
    end

    // writes to read-only registers are ignored without an error
    apb_write_ok(REG_PERR_LOG, 32'hFFFF_FFFF);
    apb_write_ok(REG_STATUS, 32'hFFFF_FFFF);
    apb_write_ok(REG_EVENT, 32'h1234_5678);
    apb_write_ok(REG_LOST_SLOTS, 32'hFFFF_FFFF);
    expect_log("PERR_LOG after a write", 32'hFFFF_FFFF);
    apb_expect(REG_EVENT, 32'h0, 32'hFFFF_FFFF, "event counter 0 after a write");
    apb_expect(REG_LOST_SLOTS, 32'h0, 32'hFFFF_FFFF, "event counter 12 after a write");

    // misaligned addresses fail and change nothing
    for (int offset = 1; offset < 4; offset++) begin
      apb_read(REG_CTRL | 12'(offset), value, error);
      if (!error || value != 0) begin
        fail($sformatf("read of misaligned %03h gave pslverr %0d data %08h", offset, error, value));
      end
      apb_write(REG_CTRL | 12'(offset), 32'h0, error);
      if (!error) begin
        fail($sformatf("write to misaligned %03h gave no pslverr", offset));
      end
      apb_write(REG_INJECT | 12'(offset), 32'h3, error);
      if (!error) begin
        fail($sformatf("write to misaligned %03h gave no pslverr", 12'h004 | 12'(offset)));
      end
    end
    apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after misaligned writes");
    apb_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after misaligned writes");

    // CTRL bits, with lookups running in the core clock
    l2_settings(2, 20, 90);
    warm_pool(30, 10, 10);
    gen_mode = GEN_POOL;
    gen_rate = 50;
    apb_write_ok(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL written 0");
    apb_write_ok(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL written all ones");
    apb_write_ok(REG_CTRL, 32'h2);
    apb_expect(REG_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL written 2");
    apb_write_ok(REG_CTRL, 32'h3);
    gen_mode = GEN_OFF;
    wait_quiet();

    // counters track the ports exactly
    apb_write_ok(REG_CLEAR, 32'h2);
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      apb_expect(REG_EVENT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("event counter %0d after clear", i));
    end
    start_lookups = handshakes;
    start_reads = ar_total;
    start_final = final_beats;
    start_faults = fault_beats;
    start_inv = inv_accepted;
    fill_cold(40, 15, 20);
    for (int i = 0; i < 150; i++) begin
      send(i % 3, ($urandom_range(0, 4) == 0 && cold.size() != 0) ? cold.pop_front() :
                  pool[$urandom_range(0, pool.size() - 1)]);
    end
    wait_quiet();
    invalidate(1'b0, pool[0], current_asid);
    wait_quiet();
    counter_check(start_lookups, start_reads, start_final, start_faults, start_inv, "counters");

    // counting off
    apb_write_ok(REG_CTRL, 32'h1);
    read_event(EV_LOOKUPS, first);
    for (int i = 0; i < 20; i++) begin
      send(i % 3, pool[i]);
    end
    wait_quiet();
    read_event(EV_LOOKUPS, value);
    if (value != first) begin
      fail($sformatf("lookup counter moved from %0d to %0d with CNT_EN low", first, value));
    end
    apb_write_ok(REG_CTRL, 32'h3);

    // loads dropped by a flush are counted
    page = new_page(root_of[1], PAGE_NORMAL);
    leaf = leaf_of(page);
    l2_hold_next[leaf] = 1'b1;
    base = reserve_ids(5);
    for (int k = 0; k < 5; k++) begin
      send_id(k % 3, page, base + 8'(k));
    end
    wait_accepted();
    wait_held(leaf, "flush count");
    wait_cycles(10);
    apb_write_ok(REG_CLEAR, 32'h2);
    flush(base);
    wait_cycles(4);
    l2_release(leaf);
    wait_quiet();
    read_event(EV_FLUSHED, value);
    if (value != 5) begin
      fail($sformatf("flush counter %0d after dropping 5 parked loads", value));
    end

    // the walk cache: warm, then off
    region_page = compose(1, 9, 40, 1);
    void'(tables.map(root_of[1], region_page, 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], region_page + 36'd2, 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], region_page + 36'd4, 1, random_ppn(), random_flags()));
    lookup_alone(region_page, reads);
    expect_reads(region_page + 36'd2, 1, "walk with a level 2 walk-cache hit");
    apb_write_ok(REG_CTRL, 32'h2);
    expect_reads(region_page + 36'd4, 4, "walk with the walk cache off");
    apb_write_ok(REG_CTRL, 32'h3);

    // a set holds four pages, and a walk-cache set holds two regions
    invalidate(1'b1, '0, 16'd1);
    regions = '{5, 133, 6, 7};
    foreach (regions[k]) begin
      void'(tables.map(root_of[1], compose(1, 11, regions[k], 9'h55), 1, random_ppn(), random_flags()));
      void'(tables.map(root_of[1], compose(1, 11, regions[k], 9'h56), 1, random_ppn(), random_flags()));
      lookup_alone(compose(1, 11, regions[k], 9'h55), reads);
    end
    foreach (regions[k]) begin
      expect_reads(compose(1, 11, regions[k], 9'h55), 0, "four pages in one set");
    end
    for (int k = 0; k < 2; k++) begin
      expect_reads(compose(1, 11, regions[k], 9'h56), 1, "two regions in one walk-cache set");
    end

    // STATUS during a scan, and the splinter flag
    page = new_page(root_of[1], PAGE_PIECE_2M);
    send(0, page);
    wait_quiet();
    apb_expect(REG_STATUS, 32'h9, 32'hF, "STATUS after a splintered fill");
    // The read acts within 3 pclk cycles of the scan's start, inside its 256 cycles for any
    // core_clk up to 80 times faster than pclk.
    invalidate(1'b1, '0, 16'd1, 1'b0);
    while (inv_outstanding == 0) begin
      @(cycle_done);
    end
    apb_expect(REG_STATUS, 32'h2, 32'h2, "STATUS during a scan");
    wait_quiet();
    apb_expect(REG_STATUS, 32'h1, 32'hF, "STATUS after a scan that cleared every splinter");

    // back-to-back accesses while the core is busy
    gen_mode = GEN_POOL;
    gen_rate = 80;
    for (int i = 0; i < 10; i++) begin
      apb_read(REG_STATUS, value, error);
      if (error) begin
        fail("STATUS read under traffic ended with pslverr");
      end
      apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL under traffic");
    end
    gen_mode = GEN_OFF;
    slot_settings();
    control_apb_back_to_back();
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic traffic_for_reset();
    l2_settings(2, 40, 80);
    fill_cold(300, 10, 20);
    gen_mode = GEN_POOL;
    gen_rate = 100;
    gen_cold_pct = 25;
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    bit error;
    bit [35:0] page;
    int reads;
    int cycles;
    warm_pool(40, 10, 20);

    // R5, R10: resets in mid-traffic, with requests offered in every cycle around them
    flush_reuse = 1'b1;
    for (int i = 0; i < 4; i++) begin
      traffic_for_reset();
      inv_offer_always = (i % 2 == 1);
      wait_cycles($urandom_range(20, 200));
      core_reset((i == 0) ? CORE_RESET_CYCLES : $urandom_range(CORE_RESET_CYCLES, 70));
      while (!core_rst_n) begin
        @(cycle_done);
      end
      wait_ready();
      wait_cycles(2);
      inv_offer_always = 1'b0;
      wait_cycles(100);
    end
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
    wait_quiet();

    // the clear after reset empties the STLB
    page = pool[0];
    lookup_alone(page, reads);
    core_reset(CORE_RESET_CYCLES);
    wait_ready();
    for (int i = 0; i < EVENT_COUNTERS; i++) begin
      apb_expect(REG_EVENT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("event counter %0d after core reset", i));
    end
    lookup_alone(page, reads);
    if (reads == 0) begin
      fail("a page cached before the core reset hit after it");
    end

    // APB to the core side during its reset ends with pslverr and changes nothing
    // The reset lasts 40 pclk cycles, enough for the pclk side to see it and for both refused
    // transfers, and the transfers start once core_ready has crossed its synchronizer.
    core_reset(core_cycles_of(40));
    repeat (3) @(pclk_done);
    apb_write(REG_CTRL, 32'h0, error);
    if (!error) begin
      fail("APB write during core reset ended without pslverr");
    end
    apb_read(REG_CTRL, value, error);
    if (!error || value != 0) begin
      fail($sformatf("APB read during core reset gave pslverr %0d data %08h", error, value));
    end
    while (!core_rst_n) begin
      @(cycle_done);
    end

    // This read executes within about 4 pclk cycles of the reset's end, inside the 256-cycle
    // clear for any core_clk up to 60 times faster than pclk.
    apb_read(REG_STATUS, value, error);
    if (!error && !value[2]) begin
      fail($sformatf("STATUS read in the clear after reset gives %08h", value));
    end
    wait_ready();
    apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after core reset");

    // R5: core reset in each pclk cycle of an APB write, and a few after it
    cycles = (transfer_cycles + 5 > 12) ? transfer_cycles + 5 : 12;
    for (int k = 0; k < cycles; k++) begin
      fork
        begin
          apb_write(REG_CTRL, 32'h1, error);
        end
        begin
          repeat (k) @(pclk_done);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      while (!core_rst_n) begin
        @(cycle_done);
      end
      wait_ready();
      apb_read(REG_CTRL, value, error);
      if (error) begin
        fail("CTRL read after core reset ended with pslverr");
      end else if (value != 32'h3) begin
        fail($sformatf("CTRL reads %08h after a write of 1 met a core reset in its pclk cycle %0d", value, k));
      end
      apb_write_ok(REG_CTRL, 32'h3);
      send(k % 3, pool[k]);
      wait_quiet();
    end
    slot_core_reset();
    control_registers_after_reset();
  endtask

  task automatic test_reset_apb();
    bit [31:0] value;
    bit [31:0] written;
    bit [31:0] previous;
    bit error;
    int cycles;
    warm_pool(30, 10, 20);
    traffic_for_reset();
    apb_write_ok(REG_CTRL, 32'h3);
    previous = 32'h3;

    // R5: presetn alone in each pclk cycle of a transfer, with the core busy
    cycles = (transfer_cycles + 5 > 12) ? transfer_cycles + 5 : 12;
    for (int k = 0; k < cycles; k++) begin
      written = (k % 2 == 0) ? 32'h2 : 32'h3;
      apb_hold_in_reset = (k % 3 == 0);
      fork
        begin
          apb_write(REG_CTRL, written, error);
        end
        begin
          repeat (k) @(pclk_done);
          apb_reset(APB_RESET_CYCLES);
        end
      join
      apb_read(REG_CTRL, value, error);
      if (error) begin
        fail("first APB read after presetn ended with pslverr");
      end else if (value != written && value != previous) begin
        fail($sformatf("CTRL reads %08h after presetn met a write of %08h over %08h", value, written, previous));
      end
      apb_write_ok(REG_CTRL, written);
      apb_expect(REG_CTRL, written, 32'hFFFF_FFFF, "CTRL after presetn");
      previous = written;
    end
    apb_hold_in_reset = 1'b0;
    apb_write_ok(REG_CTRL, 32'h3);
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
    slot_apb_reset();
  endtask

  task automatic test_reset_both();
    bit [31:0] value;
    bit error;
    warm_pool(30, 10, 20);
    flush_reuse = 1'b1;

    // R5: both resets together at their minimum length, from the state that traffic left
    for (int i = 0; i < 6; i++) begin
      traffic_for_reset();
      inv_offer_always = (i % 2 == 0);
      apb_write_ok(REG_CTRL, 32'h1);
      wait_cycles($urandom_range(10, 150));
      fork
        core_reset(CORE_RESET_CYCLES);
        apb_reset(APB_RESET_CYCLES);
        begin
          apb_read(REG_STATUS, value, error);
        end
      join
      while (!core_rst_n || !presetn) begin
        @(cycle_done);
      end
      slot_read_after_reset("both resets");
      wait_ready();
      wait_cycles(2);
      inv_offer_always = 1'b0;
      apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after both resets");
      wait_cycles(100);
    end
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic test_random();
    bit [35:0] pool_other[$];
    bit [35:0] saved[$];
    bit [35:0] page;
    bit [51:0] leaf;
    bit [31:0] value;
    bit error;
    int action;
    l2_settings(1, 60, 75);
    warm_pool(80, 10, 20);
    current_asid = 16'd2;
    for (int i = 0; i < 40; i++) begin
      pool_other.push_back(new_page(root_of[2], random_kind(10, 20)));
    end
    current_asid = 16'd1;
    fill_cold(400, 8, 20);
    flush_reuse = 1'b1;
    l2_error_pct = 5;
    gen_rate = 60;
    gen_cold_pct = 5;
    gen_mode = GEN_POOL;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          apb_read(REG_EVENT + 12'(4 * $urandom_range(0, EVENT_COUNTERS - 1)), value, error);
          apb_read(REG_STATUS, value, error);
        end
      end
      begin
        for (int step = 0; step < 80; step++) begin
          wait_cycles($urandom_range(10, 120));
          gen_rate = $urandom_range(20, 100);
          action = $urandom_range(0, 99);
          if (action < 40) begin
            flush(($urandom_range(0, 4) == 0) ? next_lqid - 8'($urandom_range(0, 30)) : some_live_id());
          end else if (action < 52) begin
            page = pool[$urandom_range(0, pool.size() - 1)];
            if (!tables.walk(root_of[current_asid], page, 1'b0).fault) begin
              change_pte(leaf_of(page), remapped_leaf(leaf_of(page)));
              invalidate($urandom_range(0, 3) == 0, page, current_asid);
            end
          end else if (action < 57) begin
            invalidate(1'b1, '0, 16'($urandom_range(1, 3)));
          end else if (action < 62) begin
            page = pool[$urandom_range(0, pool.size() - 1)];
            leaf = leaf_of(page);
            l2_hold_next[leaf] = 1'b1;
            wait_cycles($urandom_range(20, 80));
            l2_release(leaf);
          end else if (action < 65) begin
            set_context(current_asid == 16'd1 ? 16'd2 : 16'd1);
            saved = pool;
            pool_clear();
            foreach (pool_other[i]) begin
              pool_add(pool_other[i]);
            end
            pool_other = saved;
            gen_cold_pct = (current_asid == 16'd1) ? 5 : 0;
            gen_mode = GEN_POOL;
          end
        end
      end
    join
    gen_mode = GEN_OFF;
    gen_cold_pct = 0;
    l2_error_pct = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // EVENT 12: lost bank slots, against the lost-slot model
  //
  // Each case counts from a quiet block, marks every page that it looks up as one that hits or
  // one that misses, and reads the counter once the block is quiet again.

  // Cycles from a walk's final PTE beat to the last in which its fill may hold the bank. A lone
  // fill holds it 4 and 7 cycles after the beat, and the rest is room for fills queued ahead.
  localparam int FILL_WINDOW = 64;

  lost_slot_model slots;
  bit slot_hits[bit [35:0]];
  bit slot_misses[bit [35:0]];
  bit slot_fill_bank[bit [51:0]];
  bit slot_feeding = 1'b0;

  function automatic int slot_kind(bit [35:0] vpn);
    if (slot_hits.exists(vpn)) begin
      return SLOT_HIT;
    end
    if (slot_misses.exists(vpn)) begin
      return SLOT_MISS;
    end
    return SLOT_UNKNOWN;
  endfunction

  function automatic void slot_step();
    bit valid[3];
    bit [7:0] lqid[3];

    // A core reset empties the STLB with everything else.
    if (!core_rst_n) begin
      slots.core_reset(cycle);
      slot_hits.delete();
      return;
    end

    for (int p = 0; p < 3; p++) begin
      if (accepted_at[p] == cycle) begin
        slots.take(p, presented[p].lqid, presented[p].vpn[0], slot_kind(presented[p].vpn), cycle);
      end
      valid[p] = (lk_rsp_valid[p] === 1'b1);
      lqid[p] = lk_rsp_lqid[p];
    end
    if (fl_valid === 1'b1) begin
      slots.untrack(cycle, "a flush");
    end
    if (inv_last_accepted == cycle) begin
      slots.hold_start(cycle + 1);
    end
    if (inv_last_done == cycle) begin
      slots.hold_end(cycle);
    end
    slots.step(cycle, valid, lqid);
  endfunction

  // the final beat of a walk that will fill a counted page
  function automatic void slot_beat(bit [51:0] address, int kind);
    if (kind == 1 && slot_fill_bank.exists(address)) begin
      slots.fill(slot_fill_bank[address], cycle + 1, cycle + FILL_WINDOW);
      slot_fill_bank.delete(address);
    end
  endfunction

  function automatic int pages_in_set(bit [8:0] low);
    int total;
    total = 0;
    foreach (used_vpn[vpn]) begin
      if (vpn[8:0] == low) begin
        total++;
      end
    end
    return total;
  endfunction

  // a fresh 4 KB page of the bank, alone in its STLB set, so that nothing evicts it once filled
  function automatic bit [35:0] slot_cold(int bank);
    bit [35:0] vpn;
    do begin
      vpn = page_in_bank(bank);
    end while (pages_in_set(vpn[8:0]) > 1);
    slot_misses[vpn] = 1'b1;
    slot_fill_bank[leaf_of(vpn)] = 1'(bank);
    return vpn;
  endfunction

  // A page whose walk faults at the leaf misses every time and never fills.
  function automatic bit [35:0] slot_faulting(int bank);
    bit [35:0] vpn;
    do begin
      vpn = new_page(root_of[current_asid], PAGE_ABSENT);
    end while (vpn[0] != 1'(bank));
    slot_misses[vpn] = 1'b1;
    return vpn;
  endfunction

  // Pool pages that surely hit: warmed, translating, and at most four to their set. The others
  // leave the pool, since a miss among the hits would hide a fill from the model.
  function automatic void slot_pool();
    bit [35:0] kept[$];
    foreach (pool[i]) begin
      if (!tables.walk(root_of[current_asid], pool[i], 1'b0).fault && pages_in_set(pool[i][8:0]) <= NUM_WAYS) begin
        slot_hits[pool[i]] = 1'b1;
        kept.push_back(pool[i]);
      end
    end
    if (kept.size() != pool.size()) begin
      $display("EVENT 12: %0d of %0d pool pages may miss and leave the pool", pool.size() - kept.size(), pool.size());
      pool_clear();
      foreach (kept[i]) begin
        pool_add(kept[i]);
      end
    end
  endfunction

  // One lookup fills each page, and from then on it hits. Fills run one at a time, so the last
  // may trail the last answer by five cycles for each page.
  task automatic slot_warm(int bank, int count, ref bit [35:0] pages[$]);
    pages.delete();
    for (int i = 0; i < count; i++) begin
      pages.push_back(slot_cold(bank));
      send(i % 3, pages[i]);
    end
    wait_quiet();
    wait_cycles(5 * count + 20);
    foreach (pages[i]) begin
      slot_misses.delete(pages[i]);
      slot_hits[pages[i]] = 1'b1;
    end
  endtask

  // a lookup offered on the port in every cycle while slot_feeding is set
  task automatic slot_feed(int port, bit [35:0] pages[$]);
    while (slot_feeding) begin
      if (port_queue[port].size() == 0) begin
        send(port, pages[$urandom_range(0, pages.size() - 1)]);
      end
      @(cycle_done);
    end
  endtask

  task automatic wait_port_answered(int port);
    bit busy;
    int waited;
    waited = 0;
    do begin
      @(cycle_done);
      busy = presenting[port] || port_queue[port].size() != 0;
      foreach (model.live[id]) begin
        busy |= (model.live[id].port == port);
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("port %0d still has loads unanswered after %0d cycles", port, waited));
        finish_run();
      end
    end while (busy);
  endtask

  task automatic slot_begin();
    wait_quiet();
    apb_write_ok(REG_CLEAR, 32'h2);
    slots.arm(cycle);
  endtask

  // A transfer acts three core cycles after its access edge: two synchronizer flops and the cycle
  // that takes the command. The first ones after presetn start later, because the acknowledge
  // synchronizer comes out of reset high.
  localparam int ACTING = 3;

  task automatic slot_write(bit [11:0] address, bit [31:0] data, bit clear, bit value);
    access_edge = -1;
    apb_write_ok(address, data);
    slots.setting(clear, value, access_edge + ACTING, access_edge + ACTING);
  endtask

  // Every case is built so that the model gives one value. A late read may act at any time up
  // to its end.
  task automatic slot_expect(string what, output bit [31:0] value, input bit late = 1'b0);
    bit error;
    int low;
    int high;
    access_edge = -1;
    apb_read(REG_LOST_SLOTS, value, error);
    slots.expected(access_edge + ACTING, late ? cycle : access_edge + ACTING, low, high);
    if (error) begin
      fail($sformatf("%s: read of EVENT 12 ended with pslverr", what));
    end else if ($isunknown(prdata)) begin
      fail($sformatf("%s: EVENT 12 reads with unknown bits", what));
    end else if (!slots.tracking) begin
      fail($sformatf("%s: the lost-slot model lost track, %s", what, slots.reason));
    end else if (low != high) begin
      fail($sformatf("%s: the model leaves EVENT 12 between %0d and %0d", what, low, high));
    end else if (int'(value) != low) begin
      fail($sformatf("%s: EVENT 12 reads %0d, expected %0d", what, value, low));
    end
    $display("EVENT 12, %s: %0d lost bank slots, %0d expected", what, value, low);
  endtask

  // The core side may refuse a read this early after a core reset. Otherwise the counter reads 0,
  // because the reset cleared it and the clear after reset holds both banks.
  task automatic slot_read_after_reset(string what);
    bit [31:0] value;
    bit error;
    apb_read(REG_LOST_SLOTS, value, error);
    if ($isunknown(prdata)) begin
      fail($sformatf("first read of EVENT 12 after %s has unknown bits", what));
    end else if (!error && value != 0) begin
      fail($sformatf("first read of EVENT 12 after %s gives %0d", what, value));
    end
  endtask

  // spread and collide phases of the workload
  task automatic slot_phase(string what, bit collide);
    bit [31:0] value;
    slot_expect(what, value);

    // Every lookup of the collide phase competes for bank 0 while bank 1 idles, so nearly every
    // cycle of its 1,100 loses a slot. In the spread phase both banks stay busy.
    if (collide && value < MEASURE) begin
      fail($sformatf("%s: %0d lost bank slots, at least %0d expected", what, value, MEASURE));
    end else if (!collide && value > MEASURE / 20) begin
      fail($sformatf("%s: %0d lost bank slots, at most %0d expected", what, value, MEASURE / 20));
    end
  endtask

  task automatic slot_settings();
    bit [35:0] pages[$];
    bit [31:0] value;
    bit [31:0] again;
    slot_warm(1, 6, pages);
    slot_begin();

    // CNT_EN off and on in mid-traffic
    slot_feeding = 1'b1;
    fork
      slot_feed(0, pages);
      slot_feed(1, pages);
      slot_feed(2, pages);
      begin
        wait_cycles(100);
        slot_write(REG_CTRL, 32'h1, 1'b0, 1'b0);
        wait_cycles(150);
        slot_write(REG_CTRL, 32'h3, 1'b0, 1'b1);
        wait_cycles(100);

        // A read in mid-traffic sees the lost slots up to three cycles before it acts.
        slot_expect("a read in mid-traffic", value);
        wait_cycles(50);
        slot_feeding = 1'b0;
      end
    join
    wait_quiet();
    slot_expect("CNT_EN off and on in mid-traffic", value);

    // CLEAR[1] in mid-count
    slot_feeding = 1'b1;
    fork
      slot_feed(0, pages);
      slot_feed(1, pages);
      slot_feed(2, pages);
      begin
        wait_cycles(100);
        slot_write(REG_CLEAR, 32'h2, 1'b1, 1'b0);
        wait_cycles(150);
        slot_feeding = 1'b0;
      end
    join
    wait_quiet();
    slot_expect("CLEAR[1] in mid-count", value);

    // writes ignored
    apb_write_ok(REG_LOST_SLOTS, 32'h0);
    apb_write_ok(REG_LOST_SLOTS, 32'hFFFF_FFFF);
    slot_expect("after writes to EVENT 12", again);
    if (again != value) begin
      fail($sformatf("EVENT 12 read %0d before two writes and %0d after them", value, again));
    end
  endtask

  task automatic slot_core_reset();
    bit [35:0] pages[$];
    bit [31:0] value;
    slot_warm(0, 6, pages);
    slot_begin();
    slot_feeding = 1'b1;
    fork
      slot_feed(0, pages);
      slot_feed(1, pages);
      slot_feed(2, pages);
      begin
        wait_cycles(150);
        slot_feeding = 1'b0;
      end
    join

    // Every request is taken, and the queues still compete for bank 0 when the reset comes.
    wait_accepted();
    if (slots.count(cycle - 8, cycle) == 0) begin
      fail("EVENT 12: no lost slot in the cycles before the core reset");
    end
    core_reset(CORE_RESET_CYCLES);
    while (!core_rst_n) begin
      @(cycle_done);
    end
    slot_read_after_reset("a core reset");
    wait_ready();
    slot_expect("after a core reset in mid-count", value);

    // counting again from the reset, with the pages filled anew
    slot_warm(0, 6, pages);
    slot_feeding = 1'b1;
    fork
      slot_feed(0, pages);
      slot_feed(1, pages);
      slot_feed(2, pages);
      begin
        wait_cycles(200);
        slot_feeding = 1'b0;
      end
    join
    wait_quiet();
    slot_expect("counting again after a core reset", value);
  endtask

  task automatic slot_apb_reset();
    bit [35:0] pages[$];
    bit [31:0] value;
    longint fell;
    slot_warm(1, 6, pages);
    slot_begin();

    // The traffic stops as presetn falls and drains while it is low, so the read in the first
    // cycle after it sees the final count.
    slot_feeding = 1'b1;
    fork
      slot_feed(0, pages);
      slot_feed(1, pages);
      slot_feed(2, pages);
      begin
        wait_cycles(150);
        slot_feeding = 1'b0;
        apb_reset(APB_RESET_CYCLES);
        fell = cycle;
        slot_expect("first read after presetn in mid-count", value, 1'b1);
      end
    join
    if (slots.count(fell, fell + 10) == 0) begin
      fail("EVENT 12: no lost slot while presetn was low");
    end
    wait_quiet();
    slot_expect("after presetn in mid-count", value);
  endtask

  // Ports 0 and 1 keep one bank busy while port 2 brings misses whose fills hold a bank. A fill
  // of the idle bank holds it in two cycles that the ports do not show, but the busy bank passes
  // over a head in every cycle of the fill's window, so each such fill costs exactly two counts.
  // A fill of the busy bank shows as two cycles in which its heads get no answer.
  task automatic slot_fill_stage(int busy, bit [35:0] pages[$]);
    slot_feeding = 1'b1;
    fork
      slot_feed(0, pages);
      slot_feed(1, pages);
      begin
        wait_cycles(40);
        for (int i = 0; i < 4; i++) begin
          send(2, slot_cold((i < 2) ? 1 - busy : busy));
          wait_port_answered(2);
          wait_cycles(FILL_WINDOW);
        end
        if (busy == 1) begin
          // an invalidation of an ASID that no page uses, which holds both banks for its scan
          invalidate(1'b1, '0, 16'hFFFF);
          wait_cycles(40);
        end
        slot_feeding = 1'b0;
      end
    join
    wait_quiet();
  endtask

  task automatic slot_holds();
    bit [35:0] pages[$];
    bit [35:0] others[$];
    bit [31:0] value;
    int seen;
    int exposed;
    slot_warm(0, 4, pages);
    slot_warm(1, 4, others);
    slot_begin();
    slot_fill_stage(0, pages);
    slot_fill_stage(1, others);
    slot_expect("fills and an invalidation under traffic", value);
    for (int i = 0; i < slots.fills.size(); i++) begin
      slots.fill_view(i, seen, exposed);
      if ((i % 4 < 2 && (seen != 0 || exposed < FILL_WINDOW - 8)) || (i % 4 >= 2 && seen != 2)) begin
        fail($sformatf("EVENT 12: fill %0d of bank %0d seen in %0d cycles, and %0d cycles exposed", i,
                       slots.fills[i].bank, seen, exposed));
      end
    end
    if (slots.fills.size() != 8) begin
      fail($sformatf("EVENT 12: %0d fills under traffic, 8 expected", slots.fills.size()));
    end
  endtask

  task automatic slot_replays();
    bit [35:0] pages[$];
    bit [35:0] page;
    bit [51:0] leaf;
    bit [31:0] value;
    slot_warm(0, 6, pages);
    page = slot_faulting(1);
    leaf = leaf_of(page);
    slot_begin();
    slot_feeding = 1'b1;
    fork
      slot_feed(0, pages);
      slot_feed(1, pages);
      begin
        wait_cycles(40);

        // Loads of a faulting page park from port 1 between its hits, and their replays then
        // take port 1's slot, which leaves bank 0 one candidate.
        l2_hold_next[leaf] = 1'b1;
        for (int k = 0; k < 8; k++) begin
          send(1, page);
          wait_cycles(3);
        end
        wait_held(leaf, "EVENT 12 replays");
        wait_cycles(20);
        l2_release(leaf);
        wait_cycles(100);
        slot_feeding = 1'b0;
      end
    join
    wait_quiet();
    slot_expect("replays taking port 1's slot", value);
    if (slots.replay_saves < 4) begin
      fail($sformatf("EVENT 12: replays took a competing port's slot in %0d cycles", slots.replay_saves));
    end
  endtask

  task automatic slot_admission();
    bit [35:0] pages[$];
    bit [35:0] hits0[$];
    bit [35:0] hits1[$];
    bit [31:0] value;
    int shut;
    int waited;
    longint shut_from;
    slot_warm(0, 1, hits0);
    slot_warm(1, 1, hits1);
    for (int i = 0; i < 8; i++) begin
      pages.push_back(slot_faulting(i % 2));
      l2_hold_next[leaf_of(pages[i])] = 1'b1;
    end
    slot_begin();

    // Misses alone never show which port a bank served, so one hit in each bank shows it first.
    send(0, hits0[0]);
    send(1, hits1[0]);
    wait_answered();
    slot_feeding = 1'b1;
    fork
      slot_feed(0, pages);
      slot_feed(1, pages);
      slot_feed(2, pages);
      begin
        // Loads park on the held walks until admission keeps every request at the ports, and
        // then no head reaches the banks.
        shut = 0;
        waited = 0;
        while (shut < 200) begin
          @(cycle_done);
          if (presenting[0] && presenting[1] && presenting[2] && lk_req_ready[0] !== 1'b1 &&
              lk_req_ready[1] !== 1'b1 && lk_req_ready[2] !== 1'b1) begin
            shut++;
          end else begin
            shut = 0;
          end
          waited++;
          if (waited > 3000) begin
            fail("EVENT 12: admission never kept the lookups out");
            break;
          end
        end
        shut_from = cycle - shut;
        foreach (pages[i]) begin
          l2_release(leaf_of(pages[i]));
        end
        wait_cycles(200);
        slot_feeding = 1'b0;
      end
    join
    wait_quiet();
    slot_expect("admission holding every head", value);
    if (slots.count(shut_from + 5, shut_from + shut) != 0) begin
      fail("EVENT 12: the model counts lost slots while admission holds every head");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  function automatic void finish_run();
    model.check_groups(cycle);
    model.check_across(cycle);
    bench_errors += model.errors;
    foreach (repeats[key]) begin
      if (repeats[key] > 3) begin
        $display("%0d breaks of the rule '%s' in all", repeats[key], key);
      end
    end
    $display("cycles %0d, lookups %0d, answers %0d, dropped %0d, flushes %0d, invalidations %0d, PTE reads %0d",
             cycle, model.accepted, model.answered, model.dropped, flushes, inv_accepted, ar_total);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test %s", bench_errors, test_name);
    end
    $finish;
  endfunction

  initial begin
    bit [39:0] root;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));
    tables = new();
    model = new(tables);
    perr = new();
    slots = new();
    for (int i = 0; i < 3; i++) begin
      port_queue[i] = new();
    end
    for (int i = 0; i < AXI_IDS; i++) begin
      l2_queue[i] = new();
    end
    pool_bank[0] = new();
    pool_bank[1] = new();
    model.verbose = $test$plusargs("verbose");

    // clocks
    // The core_clk period has no default, so that a run can never fall back to an old grade.
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR: no +period_ns given for core_clk");
      $display("BENCH FAIL");
      $error("no core_clk period in test %s", test_name);
      $finish;
    end
    pclk_phase_ns = pclk_period_ns * real'($urandom_range(0, 999)) / 1000.0;
    $display("clocks: core_clk %0.3f ns, pclk %0.3f ns, pclk phase %0.2f ns, seed %0d", core_period_ns,
             pclk_period_ns, pclk_phase_ns, seed);
    clocks_set = 1'b1;

    // contexts
    root = tables.new_table(4);
    root_of[1] = root;
    root = tables.new_table(4);
    root_of[2] = root;
    current_asid = 16'd1;
    ctx_root_ppn = root_of[1];
    ctx_root_previous = root_of[1];

    // idle inputs
    for (int p = 0; p < 3; p++) begin
      presenting[p] = 1'b0;
      lk_req_valid[p] = 1'b0;
      lk_req_vpn[p] = '0;
      lk_req_asid[p] = '0;
      lk_req_lqid[p] = '0;
    end
    fl_valid = 1'b0;
    fl_lqid = '0;
    inv_valid = 1'b0;
    inv_by_asid = 1'b0;
    inv_vpn = '0;
    inv_asid = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets at their minimum length from power-up
    wait (core_rst_n === 1'b1 && presetn === 1'b1);
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "miss_merge": test_miss_merge();
      "replay_order": test_replay_order();
      "flush": test_flush();
      "invalidate": test_invalidate();
      "parity": begin
        test_parity_overflow();
        test_parity();
      end
      "parity_overflow": test_parity_overflow();
      "axi_errors": test_axi_errors();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    gen_mode = GEN_OFF;
    wait_quiet(20000, "end of test");
    model.check_drained(cycle);
    finish_run();
  end

endmodule
