// Miter for the lost reset of lost_slot: port queues, select stage and event counters, with the
// original arbiter against the one whose lost_slot always loads lost_slot_next
module lost_slot_reset
  import stlb_pkg::*;
#(
  parameter int CORE_RESET_CYCLES = 32,
  parameter bit LEMMAS = 1
) (
  // free inputs, launched into the block by flops of their clock
  input  logic                              core_reset_request_n,
  input  logic [NUM_PORTS-1:0]              lookup_valid_next,
  input  logic [NUM_PORTS-1:0][VPN_W-1:0]   lookup_vpn_next,
  input  logic [NUM_PORTS-1:0][ASID_W-1:0]  lookup_asid_next,
  input  logic [NUM_PORTS-1:0][LQID_W-1:0]  lookup_lqid_next,
  input  logic                              flush_valid_next,
  input  logic [LQID_W-1:0]                 flush_lqid_next,
  input  logic [38:0]                       rest_next
);

  logic core_clk;
  logic pclk;
  logic first_step;

  // Two steps a core_clk period are enough for a unit on one clock.
  clock_source u_clock_source (
    .core_starts_high (1'b0),
    .core_steps       (8'd2),
    .pclk_steps       (8'd40),
    .core_clk         (core_clk),
    .pclk             (pclk),
    .first_step       (first_step),
    .core_phase       (),
    .pclk_phase       ()
  );

  // core reset pin and its boundary register
  logic core_rst_n;
  logic core_rst_q_n;

  reset_rule #(
    .MIN_CYCLES (CORE_RESET_CYCLES)
  ) u_core_reset (
    .clk       (core_clk),
    .request_n (core_reset_request_n),
    .reset_n   (core_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_n;
  end

  // block inputs and the rest of the block, held for a core_clk cycle
  logic [NUM_PORTS-1:0]              lookup_valid;
  logic [NUM_PORTS-1:0][VPN_W-1:0]   lookup_vpn;
  logic [NUM_PORTS-1:0][ASID_W-1:0]  lookup_asid;
  logic [NUM_PORTS-1:0][LQID_W-1:0]  lookup_lqid;
  logic                              fl_valid;
  logic [LQID_W-1:0]                 fl_lqid;
  logic [38:0]                       rest;

  always_ff @(posedge core_clk) begin
    lookup_valid <= lookup_valid_next;
    lookup_vpn <= lookup_vpn_next;
    lookup_asid <= lookup_asid_next;
    lookup_lqid <= lookup_lqid_next;
    fl_valid <= flush_valid_next;
    fl_lqid <= flush_lqid_next;
    rest <= rest_next;
  end

  // flush boundary registers, as at the top of the block
  logic              flush_valid;
  logic [LQID_W-1:0] flush_lqid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= fl_valid;
    end
    flush_lqid <= fl_lqid;
  end

  // signals that the rest of the block computes
  logic                 clear_busy;
  logic                 replay_valid;
  logic [1:0]           replay_port;
  logic [NUM_BANKS-1:0] bank_held;
  logic [5:0]           parked_free_count;
  logic [NUM_BANKS-1:0] read_busy;
  logic [NUM_BANKS-1:0] resolve_busy;
  logic                 count_enable;
  logic                 clear_counters;
  logic [NUM_BANKS-1:0] ev_hit;
  logic [NUM_BANKS-1:0] ev_miss;
  logic [NUM_BANKS-1:0] ev_merge;
  logic                 ev_walk_start;
  logic                 ev_wc_hit;
  logic                 ev_walk_fault;
  logic                 ev_pte_read;
  logic [NUM_BANKS-1:0] ev_stlb_perr;
  logic                 ev_wc_perr;
  logic                 ev_invalidate;
  logic                 ev_replay;
  logic [5:0]           other_flush_drops;

  assign {clear_busy, replay_valid, replay_port, bank_held, parked_free_count, read_busy, resolve_busy,
          count_enable, clear_counters, ev_hit, ev_miss, ev_merge, ev_walk_start, ev_wc_hit, ev_walk_fault,
          ev_pte_read, ev_stlb_perr, ev_wc_perr, ev_invalidate, ev_replay, other_flush_drops} = rest;

  // The pin takes ready low one cycle ahead of the registered reset, as at the top of the block.
  logic accept_enable;

  assign accept_enable = core_rst_n & core_rst_q_n & ~clear_busy;

  // two copies
  logic [NUM_PORTS-1:0]              req_ready [2];
  logic [NUM_PORTS-1:0]              head_valid [2];
  logic [NUM_BANKS-1:0]              sel_valid [2];
  logic [NUM_BANKS-1:0][VPN_W-1:0]   sel_vpn [2];
  logic [NUM_BANKS-1:0][ASID_W-1:0]  sel_asid [2];
  logic [NUM_BANKS-1:0][LQID_W-1:0]  sel_lqid [2];
  logic [NUM_BANKS-1:0][1:0]         sel_port [2];
  logic [NUM_BANKS-1:0]              sel_flushed [2];
  logic [12:0][31:0]                 event_count [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lost_slot_unit #(
      .MUTANT (copy == 1)
    ) u_unit (
      .clk               (core_clk),
      .rst_n             (core_rst_q_n),
      .accept_enable     (accept_enable),
      .req_valid         (lookup_valid),
      .req_vpn           (lookup_vpn),
      .req_asid          (lookup_asid),
      .req_lqid          (lookup_lqid),
      .flush_valid       (flush_valid),
      .flush_lqid        (flush_lqid),
      .replay_valid      (replay_valid),
      .replay_port       (replay_port),
      .bank_held         (bank_held),
      .parked_free_count (parked_free_count),
      .read_busy         (read_busy),
      .resolve_busy      (resolve_busy),
      .count_enable      (count_enable),
      .clear_counters    (clear_counters),
      .ev_hit            (ev_hit),
      .ev_miss           (ev_miss),
      .ev_merge          (ev_merge),
      .ev_walk_start     (ev_walk_start),
      .ev_wc_hit         (ev_wc_hit),
      .ev_walk_fault     (ev_walk_fault),
      .ev_pte_read       (ev_pte_read),
      .ev_stlb_perr      (ev_stlb_perr),
      .ev_wc_perr        (ev_wc_perr),
      .ev_invalidate     (ev_invalidate),
      .ev_replay         (ev_replay),
      .other_flush_drops (other_flush_drops),
      .req_ready         (req_ready[copy]),
      .head_valid        (head_valid[copy]),
      .sel_valid         (sel_valid[copy]),
      .sel_vpn           (sel_vpn[copy]),
      .sel_asid          (sel_asid[copy]),
      .sel_lqid          (sel_lqid[copy]),
      .sel_port          (sel_port[copy]),
      .sel_flushed       (sel_flushed[copy]),
      .event_count       (event_count[copy])
    );
  end

  // Both copies power up on their own; the comparison starts once the registered reset has
  // reached the unit at a core_clk edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q_n) begin
      reset_seen <= 1'b1;
    end
  end

  // every output of the unit in every step
  always_comb begin
    if (reset_seen) begin
      assert (req_ready[0] == req_ready[1]);
      assert (head_valid[0] == head_valid[1]);
      assert (sel_valid[0] == sel_valid[1]);
      assert (sel_vpn[0] == sel_vpn[1]);
      assert (sel_asid[0] == sel_asid[1]);
      assert (sel_lqid[0] == sel_lqid[1]);
      assert (sel_port[0] == sel_port[1]);
      assert (sel_flushed[0] == sel_flushed[1]);
      assert (event_count[0] == event_count[1]);
    end
  end

  logic lost_slot_differs;

  assign lost_slot_differs = g_copy[0].u_unit.lost_slot != g_copy[1].u_unit.lost_slot;

  // runs that the assumptions must leave open
  always_comb begin
    if (reset_seen) begin
      cover (lost_slot_differs);
      cover (event_count[0][12] != 32'd0);
    end
  end

  // Lemmas that make the comparison inductive. A run that breaks a rule is checked without them,
  // so that it fails at a port of the unit.
  if (LEMMAS) begin : g_lemmas
    logic step_differs;

    assign step_differs = g_copy[0].u_unit.u_events.step_q != g_copy[1].u_unit.u_events.step_q;

    always_comb begin
      if (reset_seen) begin
        assert ((u_core_reset.low_edges != 8'd0) == !core_rst_q_n);
        assert (!lost_slot_differs || !core_rst_q_n);
        assert (!step_differs);
        assert (g_copy[0].u_unit.g_original.u_arbiter.g_bank[0].priority_q
                == g_copy[1].u_unit.g_mutant.u_arbiter.g_bank[0].priority_q);
        assert (g_copy[0].u_unit.g_original.u_arbiter.g_bank[1].priority_q
                == g_copy[1].u_unit.g_mutant.u_arbiter.g_bank[1].priority_q);
      end
    end

    // A queue entry's payload is alike once the entry is valid.
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_queue_lemma
      always_comb begin
        if (reset_seen) begin
          assert (g_copy[0].u_unit.g_port[p].u_port_queue.valid0 == g_copy[1].u_unit.g_port[p].u_port_queue.valid0);
          assert (g_copy[0].u_unit.g_port[p].u_port_queue.valid1 == g_copy[1].u_unit.g_port[p].u_port_queue.valid1);
          if (g_copy[0].u_unit.g_port[p].u_port_queue.valid0) begin
            assert (g_copy[0].u_unit.g_port[p].u_port_queue.vpn0 == g_copy[1].u_unit.g_port[p].u_port_queue.vpn0);
            assert (g_copy[0].u_unit.g_port[p].u_port_queue.asid0 == g_copy[1].u_unit.g_port[p].u_port_queue.asid0);
            assert (g_copy[0].u_unit.g_port[p].u_port_queue.lqid0 == g_copy[1].u_unit.g_port[p].u_port_queue.lqid0);
          end
          if (g_copy[0].u_unit.g_port[p].u_port_queue.valid1) begin
            assert (g_copy[0].u_unit.g_port[p].u_port_queue.vpn1 == g_copy[1].u_unit.g_port[p].u_port_queue.vpn1);
            assert (g_copy[0].u_unit.g_port[p].u_port_queue.asid1 == g_copy[1].u_unit.g_port[p].u_port_queue.asid1);
            assert (g_copy[0].u_unit.g_port[p].u_port_queue.lqid1 == g_copy[1].u_unit.g_port[p].u_port_queue.lqid1);
          end
        end
      end
    end
  end

endmodule

// Port queues, select stage and event counters, wired as at the top of the block
module lost_slot_unit
  import stlb_pkg::*;
#(
  parameter bit MUTANT = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              accept_enable,
  input  logic [NUM_PORTS-1:0]              req_valid,
  input  logic [NUM_PORTS-1:0][VPN_W-1:0]   req_vpn,
  input  logic [NUM_PORTS-1:0][ASID_W-1:0]  req_asid,
  input  logic [NUM_PORTS-1:0][LQID_W-1:0]  req_lqid,
  input  logic                              flush_valid,
  input  logic [LQID_W-1:0]                 flush_lqid,
  input  logic                              replay_valid,
  input  logic [1:0]                        replay_port,
  input  logic [NUM_BANKS-1:0]              bank_held,
  input  logic [5:0]                        parked_free_count,
  input  logic [NUM_BANKS-1:0]              read_busy,
  input  logic [NUM_BANKS-1:0]              resolve_busy,
  input  logic                              count_enable,
  input  logic                              clear_counters,
  input  logic [NUM_BANKS-1:0]              ev_hit,
  input  logic [NUM_BANKS-1:0]              ev_miss,
  input  logic [NUM_BANKS-1:0]              ev_merge,
  input  logic                              ev_walk_start,
  input  logic                              ev_wc_hit,
  input  logic                              ev_walk_fault,
  input  logic                              ev_pte_read,
  input  logic [NUM_BANKS-1:0]              ev_stlb_perr,
  input  logic                              ev_wc_perr,
  input  logic                              ev_invalidate,
  input  logic                              ev_replay,
  input  logic [5:0]                        other_flush_drops,
  output logic [NUM_PORTS-1:0]              req_ready,
  output logic [NUM_PORTS-1:0]              head_valid,
  output logic [NUM_BANKS-1:0]              sel_valid,
  output logic [NUM_BANKS-1:0][VPN_W-1:0]   sel_vpn,
  output logic [NUM_BANKS-1:0][ASID_W-1:0]  sel_asid,
  output logic [NUM_BANKS-1:0][LQID_W-1:0]  sel_lqid,
  output logic [NUM_BANKS-1:0][1:0]         sel_port,
  output logic [NUM_BANKS-1:0]              sel_flushed,
  output logic [12:0][31:0]                 event_count
);

  logic [NUM_PORTS-1:0][VPN_W-1:0]   head_vpn;
  logic [NUM_PORTS-1:0][ASID_W-1:0]  head_asid;
  logic [NUM_PORTS-1:0][LQID_W-1:0]  head_lqid;
  logic [NUM_PORTS-1:0]              head_flushed;
  logic [NUM_PORTS-1:0]              pop;
  logic [NUM_PORTS-1:0]              push;
  logic [NUM_PORTS-1:0][1:0]         queue_occupancy;
  logic [NUM_PORTS-1:0][1:0]         queue_flush_drops;
  logic                              admit;
  logic                              lost_slot;
  logic [5:0]                        flush_drops;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    stlb_port_queue u_port_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .accept_enable (accept_enable),
      .admit         (admit),
      .req_valid     (req_valid[p]),
      .req_ready     (req_ready[p]),
      .req_vpn       (req_vpn[p]),
      .req_asid      (req_asid[p]),
      .req_lqid      (req_lqid[p]),
      .flush_valid   (flush_valid),
      .flush_lqid    (flush_lqid),
      .pop           (pop[p]),
      .head_valid    (head_valid[p]),
      .head_vpn      (head_vpn[p]),
      .head_asid     (head_asid[p]),
      .head_lqid     (head_lqid[p]),
      .head_flushed  (head_flushed[p]),
      .push          (push[p]),
      .occupancy     (queue_occupancy[p]),
      .flush_drops   (queue_flush_drops[p])
    );
  end

  if (MUTANT) begin : g_mutant
    stlb_arbiter_mutant u_arbiter (
      .clk               (clk),
      .rst_n             (rst_n),
      .head_valid        (head_valid),
      .head_vpn          (head_vpn),
      .head_asid         (head_asid),
      .head_lqid         (head_lqid),
      .head_flushed      (head_flushed),
      .pop               (pop),
      .replay_valid      (replay_valid),
      .replay_port       (replay_port),
      .bank_held         (bank_held),
      .sel_valid         (sel_valid),
      .sel_vpn           (sel_vpn),
      .sel_asid          (sel_asid),
      .sel_lqid          (sel_lqid),
      .sel_port          (sel_port),
      .sel_flushed       (sel_flushed),
      .parked_free_count (parked_free_count),
      .queue_occupancy   (queue_occupancy),
      .queue_ready       (req_ready),
      .read_busy         (read_busy),
      .resolve_busy      (resolve_busy),
      .admit             (admit),
      .lost_slot         (lost_slot)
    );
  end else begin : g_original
    stlb_arbiter u_arbiter (
      .clk               (clk),
      .rst_n             (rst_n),
      .head_valid        (head_valid),
      .head_vpn          (head_vpn),
      .head_asid         (head_asid),
      .head_lqid         (head_lqid),
      .head_flushed      (head_flushed),
      .pop               (pop),
      .replay_valid      (replay_valid),
      .replay_port       (replay_port),
      .bank_held         (bank_held),
      .sel_valid         (sel_valid),
      .sel_vpn           (sel_vpn),
      .sel_asid          (sel_asid),
      .sel_lqid          (sel_lqid),
      .sel_port          (sel_port),
      .sel_flushed       (sel_flushed),
      .parked_free_count (parked_free_count),
      .queue_occupancy   (queue_occupancy),
      .queue_ready       (req_ready),
      .read_busy         (read_busy),
      .resolve_busy      (resolve_busy),
      .admit             (admit),
      .lost_slot         (lost_slot)
    );
  end

  assign flush_drops = 6'(queue_flush_drops[0]) + 6'(queue_flush_drops[1]) + 6'(queue_flush_drops[2])
                     + other_flush_drops;

  stlb_events #(
    .NUM_EVENTS (13)
  ) u_events (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .count_enable   (count_enable),
    .clear_counters (clear_counters),
    .ev_lookup      (push),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_merge       (ev_merge),
    .ev_walk_start  (ev_walk_start),
    .ev_wc_hit      (ev_wc_hit),
    .ev_walk_fault  (ev_walk_fault),
    .ev_pte_read    (ev_pte_read),
    .ev_stlb_perr   (ev_stlb_perr),
    .ev_wc_perr     (ev_wc_perr),
    .ev_invalidate  (ev_invalidate),
    .ev_replay      (ev_replay),
    .ev_flush_drop  (flush_drops),
    .ev_lost_slot   (lost_slot),
    .event_count    (event_count)
  );

endmodule
