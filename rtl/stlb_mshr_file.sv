// Miss-status registers of the STLB, one non-blocking walk each, with the
// parked-load buffer below them. A lookup in the read stage is compared with
// every MSHR of its bank, and in the resolve stage a miss takes a finished
// walk's result, merges into a busy walk, allocates a free MSHR or parks
// unassigned. Unassigned loads are served oldest first from a head register,
// and an MSHR holds its result until every load that depends on it is out.
module stlb_mshr_file
  import stlb_pkg::*;
#(
  parameter int NUM_MSHR = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // read stage
  input  logic [NUM_BANKS-1:0]                 rd_valid,
  input  logic [NUM_BANKS-1:0][VPN_W-1:0]      rd_vpn,
  input  logic [NUM_BANKS-1:0][ASID_W-1:0]     rd_asid,

  // resolve stage
  input  logic [NUM_BANKS-1:0]                 rs_valid,
  input  logic [NUM_BANKS-1:0]                 rs_hit,
  input  logic [NUM_BANKS-1:0][VPN_W-1:0]      rs_vpn,
  input  logic [NUM_BANKS-1:0][ASID_W-1:0]     rs_asid,
  input  logic [NUM_BANKS-1:0][LQID_W-1:0]     rs_lqid,
  input  logic [NUM_BANKS-1:0][1:0]            rs_port,
  output logic [NUM_BANKS-1:0]                 rs_take_result,
  output logic [NUM_BANKS-1:0][PPN_W-1:0]      rs_result_ppn,
  output logic [NUM_BANKS-1:0][ATTR_W-1:0]     rs_result_attr,
  output logic [NUM_BANKS-1:0]                 rs_result_fault,

  // replay
  output logic                                 replay_valid,
  output logic                                 replay_held,
  output logic [1:0]                           replay_port,
  output logic [LQID_W-1:0]                    replay_lqid,
  output logic [PPN_W-1:0]                     replay_ppn,
  output logic [ATTR_W-1:0]                    replay_attr,
  output logic                                 replay_fault,

  // flush
  input  logic                                 flush_valid,
  input  logic [LQID_W-1:0]                    flush_lqid,

  // walker
  output logic                                 walk_req_valid,
  output logic [$clog2(NUM_MSHR)-1:0]          walk_req_mshr,
  output logic [VPN_W-1:0]                     walk_req_vpn,
  output logic [ASID_W-1:0]                    walk_req_asid,
  input  logic                                 walk_req_ready,
  output logic [NUM_MSHR-1:0]                  mshr_nofill,
  input  logic                                 walk_done_valid,
  input  logic [$clog2(NUM_MSHR)-1:0]          walk_done_mshr,
  input  logic [PPN_W-1:0]                     walk_done_ppn,
  input  logic [ATTR_W-1:0]                    walk_done_attr,
  input  logic                                 walk_done_fault,
  input  logic [1:0]                           walk_done_size,

  // STLB fill
  output logic                                 fill_valid,
  output logic [VPN_W-1:0]                     fill_vpn,
  output logic [ASID_W-1:0]                    fill_asid,
  output logic [PPN_W-1:0]                     fill_ppn,
  output logic [ATTR_W-1:0]                    fill_attr,
  output logic [1:0]                           fill_size,
  input  logic                                 fill_ready,
  input  logic                                 fill_done,

  // invalidation and status
  output logic [NUM_MSHR-1:0]                  mshr_busy,
  input  logic                                 inv_mark_nofill,
  output logic [5:0]                           parked_free_count,
  output logic                                 miss_idle,

  // events
  output logic [NUM_BANKS-1:0]                 ev_miss,
  output logic [NUM_BANKS-1:0]                 ev_merge,
  output logic [NUM_BANKS-1:0]                 ev_alloc,
  output logic [NUM_BANKS-1:0]                 ev_unassigned,
  output logic                                 ev_replay,
  output logic [5:0]                           ev_flush_drops
);

  localparam int MSHR_W = $clog2(NUM_MSHR);
  localparam int MSHR_ROWS = 2 ** MSHR_W;

  function automatic logic [NUM_MSHR-1:0] lowest_set(logic [NUM_MSHR-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [NUM_MSHR-1:0] reverse(logic [NUM_MSHR-1:0] vector);
    logic [NUM_MSHR-1:0] result;
    for (int m = 0; m < NUM_MSHR; m++) begin
      result[m] = vector[NUM_MSHR-1-m];
    end
    return result;
  endfunction

  function automatic logic [MSHR_W-1:0] encode(logic [NUM_MSHR-1:0] one_hot);
    logic [MSHR_W-1:0] index;
    index = '0;
    for (int m = 0; m < NUM_MSHR; m++) begin
      if (one_hot[m]) begin
        index = index | MSHR_W'(m);
      end
    end
    return index;
  endfunction

  // MSHR state
  logic [NUM_MSHR-1:0]                busy_q;
  logic [NUM_MSHR-1:0]                nofill_q;
  logic [NUM_MSHR-1:0]                started_q;
  logic [NUM_MSHR-1:0]                done_q;
  logic [NUM_MSHR-1:0]                fill_wait_q;
  logic [MSHR_ROWS-1:0][VPN_W-1:0]    vpn_q;
  logic [MSHR_ROWS-1:0][ASID_W-1:0]   asid_q;
  logic [MSHR_ROWS-1:0][PPN_W-1:0]    ppn_q;
  logic [MSHR_ROWS-1:0][ATTR_W-1:0]   attr_q;
  logic [MSHR_ROWS-1:0]               fault_q;
  logic [MSHR_ROWS-1:0][1:0]          size_q;
  logic                               fill_busy_q;
  logic [MSHR_W-1:0]                  fill_mshr_q;

  // parked-load buffer
  logic [NUM_BANKS-1:0]               insert_valid;
  logic [NUM_BANKS-1:0]               insert_assigned;
  logic [NUM_BANKS-1:0][MSHR_W-1:0]   insert_mshr;
  logic [NUM_MSHR-1:0]                mshr_referenced;
  logic                               unassigned_waits;
  logic                               head_valid;
  logic [VPN_W-1:0]                   head_vpn;
  logic [ASID_W-1:0]                  head_asid;
  logic                               head_assign;
  logic [MSHR_W-1:0]                  head_mshr;
  logic                               pick_valid;
  logic [LQID_W-1:0]                  pick_lqid;
  logic [1:0]                         pick_port;
  logic [MSHR_W-1:0]                  pick_mshr;
  logic                               parked_empty;

  stlb_parked_loads #(
    .NUM_MSHR (NUM_MSHR)
  ) u_parked_loads (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush_valid      (flush_valid),
    .flush_lqid       (flush_lqid),
    .insert_valid     (insert_valid),
    .insert_lqid      (rs_lqid),
    .insert_port      (rs_port),
    .insert_vpn       (rs_vpn),
    .insert_asid      (rs_asid),
    .insert_assigned  (insert_assigned),
    .insert_mshr      (insert_mshr),
    .mshr_done        (done_q),
    .mshr_referenced  (mshr_referenced),
    .unassigned_waits (unassigned_waits),
    .head_valid       (head_valid),
    .head_vpn         (head_vpn),
    .head_asid        (head_asid),
    .head_assign      (head_assign),
    .head_mshr        (head_mshr),
    .pick_valid       (pick_valid),
    .pick_lqid        (pick_lqid),
    .pick_port        (pick_port),
    .pick_mshr        (pick_mshr),
    .free_count       (parked_free_count),
    .flush_drops      (ev_flush_drops),
    .empty            (parked_empty)
  );

  // read-stage merge compare, one comparator per MSHR against its own bank
  logic [NUM_MSHR-1:0] read_hit;

  always_comb begin
    for (int m = 0; m < NUM_MSHR; m++) begin
      read_hit[m] = busy_q[m]
                 && !nofill_q[m]
                 && rd_valid[vpn_q[m][0]]
                 && (vpn_q[m][VPN_W-1:1] == rd_vpn[vpn_q[m][0]][VPN_W-1:1])
                 && (asid_q[m] == rd_asid[vpn_q[m][0]]);
    end
  end

  // bypass sources: this cycle's resolve lookup and head
  logic [NUM_BANKS-1:0] read_same_resolve;
  logic [NUM_BANKS-1:0] read_same_head;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_same_resolve[b] = rd_valid[b]
                          && (rd_vpn[b] == rs_vpn[b])
                          && (rd_asid[b] == rs_asid[b]);
      read_same_head[b] = rd_valid[b]
                       && (rd_vpn[b] == head_vpn)
                       && (rd_asid[b] == head_asid);
    end
  end

  // resolve stage
  logic [NUM_BANKS-1:0][NUM_MSHR-1:0] resolve_match_q;
  logic [NUM_BANKS-1:0]               resolve_miss;
  logic [NUM_BANKS-1:0][NUM_MSHR-1:0] candidate;
  logic [NUM_BANKS-1:0][NUM_MSHR-1:0] finished;
  logic [NUM_BANKS-1:0]               merge;
  logic [NUM_BANKS-1:0]               allocate;
  logic [NUM_BANKS-1:0]               park_unassigned;
  logic [NUM_BANKS-1:0][NUM_MSHR-1:0] allocate_mshr;
  logic [NUM_MSHR-1:0]                free_low;
  logic [NUM_MSHR-1:0]                free_high;
  logic                               free_any;
  logic                               free_two;

  always_comb begin
    free_low = lowest_set(~busy_q);
    free_high = reverse(lowest_set(reverse(~busy_q)));
    free_any = |(~busy_q);
    free_two = free_any && (free_low != free_high);
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      resolve_miss[b] = rs_valid[b]
                     && !rs_hit[b]
                     && !(flush_valid && lqid_flushed(rs_lqid[b], flush_lqid));
      candidate[b] = resolve_match_q[b] & busy_q & ~nofill_q;
      finished[b] = candidate[b] & done_q;
      rs_take_result[b] = resolve_miss[b] && |finished[b];
      merge[b] = resolve_miss[b] && |candidate[b] && !(|finished[b]);
    end

    allocate[0] = resolve_miss[0] && !(|candidate[0]) && !unassigned_waits && free_any;
    allocate[1] = resolve_miss[1] && !(|candidate[1]) && !unassigned_waits && free_any
               && !(allocate[0] && !free_two);
    allocate_mshr[0] = allocate[0] ? free_low : '0;
    allocate_mshr[1] = allocate[1] ? free_high : '0;

    for (int b = 0; b < NUM_BANKS; b++) begin
      park_unassigned[b] = resolve_miss[b] && !(|candidate[b]) && !allocate[b];
      insert_valid[b] = resolve_miss[b] && !rs_take_result[b];
      insert_assigned[b] = merge[b] || allocate[b];
      insert_mshr[b] = merge[b] ? encode(candidate[b]) : encode(allocate_mshr[b]);
    end
  end

  // held results for lookups that match a finished walk
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rs_result_ppn[b] = '0;
      rs_result_attr[b] = '0;
      rs_result_fault[b] = 1'b0;
      for (int m = 0; m < NUM_MSHR; m++) begin
        if (finished[b][m]) begin
          rs_result_ppn[b] = rs_result_ppn[b] | ppn_q[m];
          rs_result_attr[b] = rs_result_attr[b] | attr_q[m];
          rs_result_fault[b] = rs_result_fault[b] | fault_q[m];
        end
      end
    end
  end

  // head compare, a second comparator per MSHR
  logic [NUM_MSHR-1:0] head_match;
  logic [NUM_MSHR-1:0] head_take;

  always_comb begin
    for (int m = 0; m < NUM_MSHR; m++) begin
      head_match[m] = head_valid
                   && busy_q[m]
                   && !nofill_q[m]
                   && (vpn_q[m] == head_vpn)
                   && (asid_q[m] == head_asid);
    end
    head_take = (head_valid && !(|head_match)) ? free_low : '0;
    head_assign = |head_match || |head_take;
    head_mshr = (|head_match) ? encode(head_match) : encode(head_take);
  end

  // registered match for the resolve stage, with the bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_match_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int m = 0; m < NUM_MSHR; m++) begin
          resolve_match_q[b][m] <= (read_hit[m] && (vpn_q[m][0] == 1'(b)))
                                || (allocate_mshr[b][m] && read_same_resolve[b])
                                || (head_take[m] && read_same_head[b]);
        end
      end
    end
  end

  // walk start, lowest index first
  logic [NUM_MSHR-1:0] start_pick;
  logic [NUM_MSHR-1:0] start_fire;

  always_comb begin
    start_pick = lowest_set(busy_q & ~started_q);
    walk_req_valid = |start_pick;
    walk_req_mshr = encode(start_pick);
    walk_req_vpn = vpn_q[walk_req_mshr];
    walk_req_asid = asid_q[walk_req_mshr];
    start_fire = walk_req_ready ? start_pick : '0;
  end

  // walk done
  logic [NUM_MSHR-1:0] done_fire;

  always_comb begin
    for (int m = 0; m < NUM_MSHR; m++) begin
      done_fire[m] = walk_done_valid && (walk_done_mshr == MSHR_W'(m));
    end
  end

  // A fill is not offered in the cycle of the no-fill pulse, because the
  // bank could take it before the mark is in the register.
  logic [NUM_MSHR-1:0] fill_pick;
  logic [NUM_MSHR-1:0] fill_take;
  logic [NUM_MSHR-1:0] fill_running;

  always_comb begin
    fill_pick = lowest_set(done_q & fill_wait_q & ~nofill_q);
    fill_valid = !fill_busy_q && !inv_mark_nofill && |fill_pick;
    fill_vpn = vpn_q[encode(fill_pick)];
    fill_asid = asid_q[encode(fill_pick)];
    fill_ppn = ppn_q[encode(fill_pick)];
    fill_attr = attr_q[encode(fill_pick)];
    fill_size = size_q[encode(fill_pick)];
    fill_take = (fill_valid && fill_ready) ? fill_pick : '0;
    for (int m = 0; m < NUM_MSHR; m++) begin
      fill_running[m] = fill_busy_q && (fill_mshr_q == MSHR_W'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy_q <= 1'b0;
      fill_mshr_q <= '0;
    end else if (|fill_take) begin
      fill_busy_q <= 1'b1;
      fill_mshr_q <= encode(fill_take);
    end else if (fill_done) begin
      fill_busy_q <= 1'b0;
    end
  end

  // replay register and the stage behind it
  logic              replay_valid_q;
  logic [MSHR_W-1:0] replay_mshr_q;
  logic              replay_behind_valid_q;
  logic [MSHR_W-1:0] replay_behind_mshr_q;
  logic              replay_clk;

  stlb_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_port <= pick_port;
    replay_lqid <= pick_lqid;
    replay_mshr_q <= pick_mshr;
  end

  // The translation is read by the registered MSHR number, behind the replay register instead of
  // ahead of it. The MSHR can be neither freed nor refilled while its replay is in the register.
  assign replay_ppn = ppn_q[replay_mshr_q];
  assign replay_attr = attr_q[replay_mshr_q];
  assign replay_fault = fault_q[replay_mshr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_q <= 1'b0;
      replay_behind_valid_q <= 1'b0;
    end else begin
      replay_valid_q <= pick_valid;
      replay_behind_valid_q <= replay_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    replay_behind_mshr_q <= replay_mshr_q;
  end

  // replay_held is the register's valid before the flush compare, for the count of dropped loads.
  assign replay_valid = replay_valid_q && !(flush_valid && lqid_flushed(replay_lqid, flush_lqid));
  assign replay_held = replay_valid_q;

  // An MSHR stays busy until its last replay has left the read stage. Freed
  // earlier, an invalidation waiting for it could end before that replay
  // leaves the block with the old translation.
  logic [NUM_MSHR-1:0] replay_hold;
  logic [NUM_MSHR-1:0] free;

  always_comb begin
    for (int m = 0; m < NUM_MSHR; m++) begin
      replay_hold[m] = (replay_valid_q && (replay_mshr_q == MSHR_W'(m)))
                    || (replay_behind_valid_q && (replay_behind_mshr_q == MSHR_W'(m)));
      free[m] = busy_q[m]
             && done_q[m]
             && !fill_wait_q[m]
             && !fill_running[m]
             && !mshr_referenced[m]
             && !read_hit[m]
             && !resolve_match_q[0][m]
             && !resolve_match_q[1][m]
             && !head_match[m]
             && !replay_hold[m];
    end
  end

  // MSHR control
  logic [NUM_MSHR-1:0] claim;

  always_comb begin
    claim = allocate_mshr[0] | allocate_mshr[1] | head_take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      nofill_q <= '0;
      started_q <= '0;
      done_q <= '0;
      fill_wait_q <= '0;
    end else begin
      for (int m = 0; m < NUM_MSHR; m++) begin
        if (claim[m] || free[m]) begin
          busy_q[m] <= claim[m];
          nofill_q[m] <= 1'b0;
          started_q[m] <= 1'b0;
          done_q[m] <= 1'b0;
          fill_wait_q[m] <= 1'b0;
        end else begin
          nofill_q[m] <= nofill_q[m] || (inv_mark_nofill && busy_q[m]);
          started_q[m] <= started_q[m] || start_fire[m];
          done_q[m] <= done_q[m] || done_fire[m];
          if (done_fire[m]) begin
            fill_wait_q[m] <= !walk_done_fault && !nofill_q[m] && !inv_mark_nofill;
          end else if (fill_take[m] || nofill_q[m]) begin
            fill_wait_q[m] <= 1'b0;
          end
        end
      end
    end
  end

  // MSHR payload: request at allocation, result at walk done
  for (genvar m = 0; m < NUM_MSHR; m++) begin : g_mshr
    logic               request_clk;
    logic               result_clk;
    logic [VPN_W-1:0]   vpn;
    logic [ASID_W-1:0]  asid;
    logic [PPN_W-1:0]   ppn;
    logic [ATTR_W-1:0]  attr;
    logic               fault;
    logic [1:0]         size;

    stlb_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (claim[m]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (allocate_mshr[0][m]) begin
        vpn <= rs_vpn[0];
        asid <= rs_asid[0];
      end else if (allocate_mshr[1][m]) begin
        vpn <= rs_vpn[1];
        asid <= rs_asid[1];
      end else begin
        vpn <= head_vpn;
        asid <= head_asid;
      end
    end

    stlb_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (done_fire[m]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      ppn <= walk_done_ppn;
      attr <= walk_done_attr;
      fault <= walk_done_fault;
      size <= walk_done_size;
    end

    assign vpn_q[m] = vpn;
    assign asid_q[m] = asid;
    assign ppn_q[m] = ppn;
    assign attr_q[m] = attr;
    assign fault_q[m] = fault;
    assign size_q[m] = size;
  end

  // The payload is padded with zero rows up to 2^MSHR_W, so a read by MSHR number never passes
  // the end. With 12 MSHRs the numbers 12 to 15 would otherwise read x.
  for (genvar m = NUM_MSHR; m < MSHR_ROWS; m++) begin : g_zero_row
    assign vpn_q[m] = '0;
    assign asid_q[m] = '0;
    assign ppn_q[m] = '0;
    assign attr_q[m] = '0;
    assign fault_q[m] = 1'b0;
    assign size_q[m] = '0;
  end

  // status
  assign mshr_busy = busy_q;
  assign mshr_nofill = nofill_q;
  assign miss_idle = !(|busy_q) && parked_empty;

  // events, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_miss <= '0;
      ev_merge <= '0;
      ev_alloc <= '0;
      ev_unassigned <= '0;
      ev_replay <= 1'b0;
    end else begin
      ev_miss <= resolve_miss;
      ev_merge <= merge | rs_take_result;
      ev_alloc <= allocate;
      ev_unassigned <= park_unassigned;
      ev_replay <= replay_valid;
    end
  end

  // at most one MSHR that is not no-fill per page
  function automatic logic fillable_pages_distinct();
    for (int a = 0; a < NUM_MSHR; a++) begin
      for (int b = a + 1; b < NUM_MSHR; b++) begin
        if (busy_q[a] && busy_q[b] && !nofill_q[a] && !nofill_q[b]
            && vpn_q[a] == vpn_q[b] && asid_q[a] == asid_q[b]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  a_one_fillable_mshr_per_page: assert property (@(posedge clk) disable iff (!rst_n)
    fillable_pages_distinct());

endmodule
