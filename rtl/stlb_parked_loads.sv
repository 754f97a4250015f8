// Parked-load buffer for the 32 loads that wait for a walk or for an MSHR.
// An age matrix in load-queue order picks, each cycle, the oldest entry whose
// walk is done for replay and the oldest unassigned entry for the head
// register that the MSHR file compares in the next cycle. Two entries can be
// written per cycle, one per bank lane, and a flush clears the entries it
// covers in the cycle it arrives.
module stlb_parked_loads
  import stlb_pkg::*;
#(
  parameter int NUM_MSHR = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 flush_valid,
  input  logic [LQID_W-1:0]                    flush_lqid,

  input  logic [NUM_BANKS-1:0]                 insert_valid,
  input  logic [NUM_BANKS-1:0][LQID_W-1:0]     insert_lqid,
  input  logic [NUM_BANKS-1:0][1:0]            insert_port,
  input  logic [NUM_BANKS-1:0][VPN_W-1:0]      insert_vpn,
  input  logic [NUM_BANKS-1:0][ASID_W-1:0]     insert_asid,
  input  logic [NUM_BANKS-1:0]                 insert_assigned,
  input  logic [NUM_BANKS-1:0][$clog2(NUM_MSHR)-1:0] insert_mshr,

  input  logic [NUM_MSHR-1:0]                  mshr_done,
  output logic [NUM_MSHR-1:0]                  mshr_referenced,
  output logic                                 unassigned_waits,

  output logic                                 head_valid,
  output logic [VPN_W-1:0]                     head_vpn,
  output logic [ASID_W-1:0]                    head_asid,
  input  logic                                 head_assign,
  input  logic [$clog2(NUM_MSHR)-1:0]          head_mshr,

  output logic                                 pick_valid,
  output logic [LQID_W-1:0]                    pick_lqid,
  output logic [1:0]                           pick_port,
  output logic [$clog2(NUM_MSHR)-1:0]          pick_mshr,

  output logic [5:0]                           free_count,
  output logic [5:0]                           flush_drops,
  output logic                                 empty
);

  localparam int MSHR_W = $clog2(NUM_MSHR);
  localparam int MSHR_ROWS = 2 ** MSHR_W;
  localparam int NUM_PAIRS = NUM_PARKED * (NUM_PARKED - 1) / 2;

  // position of the age bit of entries low < high
  function automatic int pair_index(int low, int high);
    return low * (2 * NUM_PARKED - low - 1) / 2 + (high - low - 1);
  endfunction

  function automatic logic [NUM_PARKED-1:0] lowest_set(logic [NUM_PARKED-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [NUM_PARKED-1:0] reverse(logic [NUM_PARKED-1:0] vector);
    logic [NUM_PARKED-1:0] result;
    for (int k = 0; k < NUM_PARKED; k++) begin
      result[k] = vector[NUM_PARKED-1-k];
    end
    return result;
  endfunction

  // entry state
  logic [NUM_PARKED-1:0]              valid_q;
  logic [NUM_PARKED-1:0]              assigned_q;
  logic [NUM_PARKED-1:0][MSHR_W-1:0]  mshr_q;
  logic [NUM_PARKED-1:0][LQID_W-1:0]  lqid_q;
  logic [NUM_PARKED-1:0][1:0]         port_q;
  logic [NUM_PARKED-1:0][VPN_W-1:0]   vpn_q;
  logic [NUM_PARKED-1:0][ASID_W-1:0]  asid_q;
  logic [NUM_PAIRS-1:0]               age_q;

  // older_than[k][j]: entry j holds an older load than entry k
  logic [NUM_PARKED-1:0][NUM_PARKED-1:0] older_than;

  always_comb begin
    for (int k = 0; k < NUM_PARKED; k++) begin
      for (int j = 0; j < NUM_PARKED; j++) begin
        if (j < k) begin
          older_than[k][j] = age_q[pair_index(j, k)];
        end else if (j > k) begin
          older_than[k][j] = !age_q[pair_index(k, j)];
        end else begin
          older_than[k][j] = 1'b0;
        end
      end
    end
  end

  // flush
  logic [NUM_PARKED-1:0] drop;

  always_comb begin
    for (int k = 0; k < NUM_PARKED; k++) begin
      drop[k] = flush_valid && valid_q[k] && lqid_flushed(lqid_q[k], flush_lqid);
    end
  end

  // The count feeds only the event counter, so it is registered to keep the popcount off the flush path.
  logic [5:0] drop_count;

  always_comb begin
    drop_count = '0;
    for (int k = 0; k < NUM_PARKED; k++) begin
      drop_count = drop_count + 6'(drop[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_drops <= '0;
    end else begin
      flush_drops <= drop_count;
    end
  end

  // wakeup and replay select
  // The done flags are widened with zeros to 2^MSHR_W, so an entry's MSHR number never reads
  // past the end (x with 12 MSHRs).
  logic [MSHR_ROWS-1:0]  done_by_mshr;
  logic [NUM_PARKED-1:0] ready;
  logic [NUM_PARKED-1:0] replay_pick;

  assign done_by_mshr = MSHR_ROWS'(mshr_done);

  always_comb begin
    for (int k = 0; k < NUM_PARKED; k++) begin
      ready[k] = valid_q[k] && assigned_q[k] && done_by_mshr[mshr_q[k]];
    end
    for (int k = 0; k < NUM_PARKED; k++) begin
      replay_pick[k] = ready[k] && !(|(ready & older_than[k]));
    end
  end

  always_comb begin
    pick_valid = |(replay_pick & ~drop);
    pick_lqid = '0;
    pick_port = '0;
    pick_mshr = '0;
    for (int k = 0; k < NUM_PARKED; k++) begin
      if (replay_pick[k]) begin
        pick_lqid = pick_lqid | lqid_q[k];
        pick_port = pick_port | port_q[k];
        pick_mshr = pick_mshr | mshr_q[k];
      end
    end
  end

  // references to the MSHRs
  logic [NUM_PARKED-1:0] unassigned;

  always_comb begin
    unassigned = valid_q & ~assigned_q;
    unassigned_waits = |unassigned;
    empty = !(|valid_q);
    mshr_referenced = '0;
    for (int k = 0; k < NUM_PARKED; k++) begin
      if (valid_q[k] && assigned_q[k]) begin
        mshr_referenced[mshr_q[k]] = 1'b1;
      end
    end
  end

  // head register: oldest unassigned entry of the cycle before
  logic                  head_valid_q;
  logic [NUM_PARKED-1:0] head_q;
  logic [VPN_W-1:0]      head_vpn_q;
  logic [ASID_W-1:0]     head_asid_q;
  logic                  head_live;
  logic                  head_keep;
  logic [NUM_PARKED-1:0] head_candidates;
  logic [NUM_PARKED-1:0] head_oldest;
  logic [VPN_W-1:0]      head_oldest_vpn;
  logic [ASID_W-1:0]     head_oldest_asid;
  logic                  head_dropped;
  logic [NUM_PARKED-1:0] head_pick;
  logic [VPN_W-1:0]      head_pick_vpn;
  logic [ASID_W-1:0]     head_pick_asid;

  always_comb begin
    head_live = head_valid_q && |(head_q & unassigned);
    head_valid = head_live && !(|(head_q & drop));
    head_vpn = head_vpn_q;
    head_asid = head_asid_q;
    head_keep = head_valid && !head_assign;
  end

  // A head that waits keeps its place, so it is left out of the new pick.
  // A flush drops an ID and every younger one, so if it drops the oldest candidate it drops them
  // all. The oldest is therefore picked without the flush compare, and cleared after it when
  // dropped, which keeps the compare off the age matrix.
  always_comb begin
    head_candidates = unassigned;
    if (head_live) begin
      head_candidates = head_candidates & ~head_q;
    end
    for (int k = 0; k < NUM_PARKED; k++) begin
      head_oldest[k] = head_candidates[k] && !(|(head_candidates & older_than[k]));
    end
    head_oldest_vpn = '0;
    head_oldest_asid = '0;
    for (int k = 0; k < NUM_PARKED; k++) begin
      if (head_oldest[k]) begin
        head_oldest_vpn = head_oldest_vpn | vpn_q[k];
        head_oldest_asid = head_oldest_asid | asid_q[k];
      end
    end
    head_dropped = |(head_oldest & drop);
    head_pick = head_dropped ? '0 : head_oldest;
    head_pick_vpn = head_dropped ? '0 : head_oldest_vpn;
    head_pick_asid = head_dropped ? '0 : head_oldest_asid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q <= '0;
    end else if (!head_keep) begin
      head_valid_q <= |head_pick;
      head_q <= head_pick;
    end
  end

  logic head_clk;

  stlb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!head_keep),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_vpn_q <= head_pick_vpn;
    head_asid_q <= head_pick_asid;
  end

  // insert slots: lane 0 takes the lowest free entry, lane 1 the highest
  logic [NUM_BANKS-1:0][NUM_PARKED-1:0] slot;

  always_comb begin
    slot[0] = insert_valid[0] ? lowest_set(~valid_q) : '0;
    slot[1] = insert_valid[1] ? reverse(lowest_set(reverse(~valid_q))) : '0;
  end

  // entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~drop & ~replay_pick) | slot[0] | slot[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_PARKED; k++) begin
      if (slot[0][k]) begin
        assigned_q[k] <= insert_assigned[0];
        mshr_q[k] <= insert_mshr[0];
      end else if (slot[1][k]) begin
        assigned_q[k] <= insert_assigned[1];
        mshr_q[k] <= insert_mshr[1];
      end else if (head_assign && head_q[k]) begin
        assigned_q[k] <= 1'b1;
        mshr_q[k] <= head_mshr;
      end
    end
  end

  // entry payload
  for (genvar k = 0; k < NUM_PARKED; k++) begin : g_entry
    logic               entry_clk;
    logic [LQID_W-1:0]  lqid;
    logic [1:0]         port;
    logic [VPN_W-1:0]   vpn;
    logic [ASID_W-1:0]  asid;

    stlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot[0][k] || slot[1][k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (slot[0][k]) begin
        lqid <= insert_lqid[0];
        port <= insert_port[0];
        vpn <= insert_vpn[0];
        asid <= insert_asid[0];
      end else begin
        lqid <= insert_lqid[1];
        port <= insert_port[1];
        vpn <= insert_vpn[1];
        asid <= insert_asid[1];
      end
    end

    assign lqid_q[k] = lqid;
    assign port_q[k] = port;
    assign vpn_q[k] = vpn;
    assign asid_q[k] = asid;
  end

  // age matrix, rewritten for the pairs that hold a new entry
  logic [NUM_BANKS-1:0][NUM_PARKED-1:0] new_older;
  logic                                 lane0_older;
  logic [NUM_PAIRS-1:0]                 age_next;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < NUM_PARKED; k++) begin
        new_older[b][k] = lqid_older(insert_lqid[b], lqid_q[k]);
      end
    end
    lane0_older = lqid_older(insert_lqid[0], insert_lqid[1]);
  end

  always_comb begin
    age_next = age_q;
    for (int j = 0; j < NUM_PARKED; j++) begin
      for (int k = j + 1; k < NUM_PARKED; k++) begin
        if (slot[0][j] && slot[1][k]) begin
          age_next[pair_index(j, k)] = lane0_older;
        end else if (slot[1][j] && slot[0][k]) begin
          age_next[pair_index(j, k)] = !lane0_older;
        end else if (slot[0][j]) begin
          age_next[pair_index(j, k)] = new_older[0][k];
        end else if (slot[1][j]) begin
          age_next[pair_index(j, k)] = new_older[1][k];
        end else if (slot[0][k]) begin
          age_next[pair_index(j, k)] = !new_older[0][j];
        end else if (slot[1][k]) begin
          age_next[pair_index(j, k)] = !new_older[1][j];
        end
      end
    end
  end

  logic age_clk;

  stlb_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (|insert_valid),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    age_q <= age_next;
  end

  // free entries, counted by an adder tree
  logic [15:0][1:0] free_by_2;
  logic [7:0][2:0]  free_by_4;
  logic [3:0][3:0]  free_by_8;
  logic [1:0][4:0]  free_by_16;
  logic [5:0]       free_now;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      free_by_2[k] = {1'b0, !valid_q[2 * k]} + {1'b0, !valid_q[2 * k + 1]};
    end
    for (int k = 0; k < 8; k++) begin
      free_by_4[k] = {1'b0, free_by_2[2 * k]} + {1'b0, free_by_2[2 * k + 1]};
    end
    for (int k = 0; k < 4; k++) begin
      free_by_8[k] = {1'b0, free_by_4[2 * k]} + {1'b0, free_by_4[2 * k + 1]};
    end
    for (int k = 0; k < 2; k++) begin
      free_by_16[k] = {1'b0, free_by_8[2 * k]} + {1'b0, free_by_8[2 * k + 1]};
    end
    free_now = {1'b0, free_by_16[0]} + {1'b0, free_by_16[1]};
  end

  // Removals of this cycle are counted only in the next one, so the count
  // can read low by two but never high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 6'(NUM_PARKED);
    end else begin
      free_count <= free_now - {5'b0, insert_valid[0]} - {5'b0, insert_valid[1]};
    end
  end

  // every assigned entry names an existing MSHR
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < NUM_PARKED; k++) begin
        assert (!(valid_q[k] && assigned_q[k]) || mshr_q[k] < NUM_MSHR)
          else $error("parked entry %0d names MSHR %0d, past the last one", k, mshr_q[k]);
      end
      assert (!pick_valid || pick_mshr < NUM_MSHR)
        else $error("replay of MSHR %0d, past the last one", pick_mshr);
    end
  end

  a_parked_room: assert property (@(posedge clk) disable iff (!rst_n)
    (insert_valid[0] -> |(~valid_q)) && (&insert_valid -> (slot[0] != slot[1])));

endmodule
