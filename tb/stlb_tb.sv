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
  real core_period_ns = 1.111;
  real pclk_period_ns = 10.0;
  real pclk_phase_ns = 0.0;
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

  // reference model
  page_tables tables;
  reference_model model;

  // core cycle state
  longint cycle = 0;
  event cycle_done;
  bit judge_core = 1'b0;
  int core_reset_left = CORE_RESET_CYCLES - 1;
  longint core_fell = 0;
  longint core_rose = -1;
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
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) begin
      pclk_period_ns = 10.0;
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0) pclk = ~pclk;
    end
  end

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
    if (printed_errors + model.errors >= 40) begin
      $display("stopping after %0d mismatches", printed_errors + model.errors);
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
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
      kind = tables.classify(l2_beat.address, l2_beat.data, l2_beat.response);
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
        handshakes++;
      end
    end
  endfunction

  // A flush also withdraws, from the next cycle, every request of a dropped ID still waiting at a port.
  function automatic void flush_step();
    int distance;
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

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int waits;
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
      if (waits > 300) begin
        fail($sformatf("APB %s at %03h never completed", write ? "write" : "read", address));
        break;
      end
      @(pclk_done);
    end
    @(pclk_done);
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'($urandom());
  endtask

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
  task automatic test_workload();
    int start;
    int pages[$];
    bit [35:0] vpn;
    l2_settings(10, 40, 100);
    warm_pool(96, 0, 10);

    // spread over both banks
    gen_mode = GEN_SPREAD;
    gen_rate = 100;
    wait_cycles(100);
    start = responses;
    wait_cycles(MEASURE);
    $display("FIGURE spread_lookups_per_kcycle %0d", responses - start);
    gen_mode = GEN_OFF;
    wait_quiet();

    // every lookup in bank 0
    gen_mode = GEN_COLLIDE;
    wait_cycles(100);
    start = responses;
    wait_cycles(MEASURE);
    $display("FIGURE collide_lookups_per_kcycle %0d", responses - start);
    gen_mode = GEN_OFF;
    wait_quiet();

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
        for (int i = 0; i < 12; i++) begin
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
  task automatic test_parity();
    bit [35:0] page;
    bit [35:0] second;
    bit [35:0] walk_page;
    bit [35:0] set_pages[3];
    bit [8:0] set_low;
    bit [31:0] value;
    bit [31:0] log_value;
    int reads;
    l2_settings(2, 12, 100);
    warm_pool(12, 0, 0);
    apb_write_ok(REG_CLEAR, 32'h3);
    apb_expect(REG_PERR_LOG, 0, 32'hFFFF_FFFF, "parity log after clear");

    // a flipped STLB entry counts as a miss, is logged and is then replaced
    page = new_page(root_of[1], PAGE_NORMAL);
    apb_write_ok(REG_INJECT, 32'h1);
    apb_expect(REG_INJECT, 32'h1, 32'h3, "inject armed");
    lookup_alone(page, reads);
    apb_expect(REG_INJECT, 32'h0, 32'h1, "inject bit after the STLB fill");
    expect_reads(page, 1, "lookup of an entry with a parity error");
    log_value = 32'h8000_0000 | (32'(page[0]) << 20) | 32'(page[8:1]);
    apb_expect(REG_PERR_LOG, log_value, 32'hC130_00FF, "STLB parity log");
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
    apb_expect(REG_PERR_LOG, log_value | 32'h4000_0000, 32'hC130_00FF, "parity log overflow");
    apb_write_ok(REG_CLEAR, 32'h1);
    apb_expect(REG_PERR_LOG, 0, 32'hFFFF_FFFF, "parity log after clear");

    // a flipped walk-cache entry at level 4 sends the next walk of its region back to the root
    walk_page = compose(5, 0, 0, 3);
    void'(tables.map(root_of[1], walk_page, 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 1, 0, 3), 1, random_ppn(), random_flags()));
    void'(tables.map(root_of[1], compose(5, 0, 1, 3), 1, random_ppn(), random_flags()));
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(walk_page, 4, "walk in an empty region");
    apb_expect(REG_INJECT, 32'h0, 32'h2, "inject bit after the walk-cache fill");
    expect_reads(compose(5, 1, 0, 3), 4, "walk past a level 4 entry with a parity error");
    apb_expect(REG_PERR_LOG, 32'h8100_0000 | 32'(walk_page[33:27]), 32'hC130_00FF, "walk-cache parity log");
    expect_reads(compose(5, 0, 1, 3), 2, "walk from a level 3 entry");
    read_event(EV_PARITY, value);
    if (value != 3) begin
      fail($sformatf("parity event counter %0d after three errors", value));
    end
    apb_write_ok(REG_CLEAR, 32'h1);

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
        log_value = 32'h8000_0000 | (32'(bank) << 20) | (32'(way) << 16) | 32'(set_low[8:1]);
        apb_expect(REG_PERR_LOG, log_value, 32'hC133_00FF, $sformatf("STLB parity log, way %0d of bank %0d", way, bank));
        apb_write_ok(REG_CLEAR, 32'h1);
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
    apb_expect(REG_PERR_LOG, 32'h8110_0029, 32'hC133_00FF, "walk-cache parity log, level 3 way 0");
    apb_write_ok(REG_CLEAR, 32'h1);
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(compose(5, 168, 0, 3), 3, "walk that fills level 3 way 1");
    expect_reads(compose(5, 168, 1, 3), 3, "walk past a level 3 entry with a parity error");
    apb_expect(REG_PERR_LOG, 32'h8111_0028, 32'hC133_00FF, "walk-cache parity log, level 3 way 1");
    apb_write_ok(REG_CLEAR, 32'h1);
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(compose(5, 0, 100, 3), 2, "walk that fills level 2 way 0");
    expect_reads(compose(5, 0, 100, 4), 2, "walk past a level 2 entry with a parity error");
    apb_expect(REG_PERR_LOG, 32'h8120_0064, 32'hC133_00FF, "walk-cache parity log, level 2 way 0");
    apb_write_ok(REG_CLEAR, 32'h1);
    apb_write_ok(REG_INJECT, 32'h2);
    expect_reads(compose(133, 0, 0, 3), 4, "walk that fills level 4 way 1");
    expect_reads(compose(133, 1, 0, 3), 4, "walk past a level 4 entry with a parity error");
    apb_expect(REG_PERR_LOG, 32'h8101_0005, 32'hC133_00FF, "walk-cache parity log, level 4 way 1");
    apb_write_ok(REG_CLEAR, 32'h1);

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
  endtask

  // ---------------------------------------------------------------------------------------------
  task automatic counter_check(int start_lookups, int start_reads, int start_final, int start_faults,
                               int start_inv, string what);
    bit [31:0] value[12];
    for (int i = 0; i < 12; i++) begin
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
    apb_expect(REG_PERR_LOG, 32'h0, 32'hFFFF_FFFF, "PERR_LOG after reset");
    apb_expect(REG_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR reads");
    apb_expect(REG_STATUS, 32'h1, 32'hF, "STATUS while idle");
    for (int i = 0; i < 12; i++) begin
      apb_expect(REG_EVENT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("event counter %0d after reset", i));
    end

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h07C, 12'h100, 12'h800, 12'hFFC};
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
    apb_expect(REG_PERR_LOG, 32'h0, 32'hFFFF_FFFF, "PERR_LOG after a write");
    apb_expect(REG_EVENT, 32'h0, 32'hFFFF_FFFF, "event counter 0 after a write");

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
    for (int i = 0; i < 12; i++) begin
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
    for (int i = 0; i < 12; i++) begin
      apb_expect(REG_EVENT + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("event counter %0d after core reset", i));
    end
    lookup_alone(page, reads);
    if (reads == 0) begin
      fail("a page cached before the core reset hit after it");
    end

    // APB to the core side during its reset ends with pslverr and changes nothing
    core_reset(400);
    wait_cycles(20);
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
    apb_read(REG_STATUS, value, error);
    if (!error && !value[2]) begin
      fail($sformatf("STATUS read in the clear after reset gives %08h", value));
    end
    wait_ready();
    apb_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after core reset");

    // R5: core reset in each pclk cycle of an APB write
    for (int k = 0; k < 12; k++) begin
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
  endtask

  task automatic test_reset_apb();
    bit [31:0] value;
    bit [31:0] written;
    bit [31:0] previous;
    bit error;
    warm_pool(30, 10, 20);
    traffic_for_reset();
    apb_write_ok(REG_CTRL, 32'h3);
    previous = 32'h3;

    // R5: presetn alone in each pclk cycle of a transfer, with the core busy
    for (int k = 0; k < 12; k++) begin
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
          apb_read(REG_EVENT + 12'(4 * $urandom_range(0, 11)), value, error);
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
  function automatic void finish_run();
    model.check_groups(cycle);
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
    for (int i = 0; i < 3; i++) begin
      port_queue[i] = new();
    end
    for (int i = 0; i < AXI_IDS; i++) begin
      l2_queue[i] = new();
    end
    pool_bank[0] = new();
    pool_bank[1] = new();
    model.verbose = $test$plusargs("verbose");
    pclk_phase_ns = real'($urandom_range(0, 999)) / 100.0;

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
      "parity": test_parity();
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
