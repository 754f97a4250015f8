// Select stage: per bank, one port queue head whose VPN[0] names the bank
//
// Each bank keeps its own round-robin pointer over the three ports. A replay
// takes its port's slot, and a bank that a fill, an invalidation or the
// post-reset clear holds selects nothing. Admission keeps the parked-load
// buffer able to take every lookup that is inside the block or may enter it.
//
// Release 1.6: lost_slot is 1 in the cycle after one in which one bank was
// free (not held, selecting nothing) while the other bank passed over at
// least one candidate head in its round robin. EVENT 12 counts it.
module stlb_arbiter
  import stlb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // port queue heads
  input  logic [NUM_PORTS-1:0]                 head_valid,
  input  logic [NUM_PORTS-1:0][VPN_W-1:0]      head_vpn,
  input  logic [NUM_PORTS-1:0][ASID_W-1:0]     head_asid,
  input  logic [NUM_PORTS-1:0][LQID_W-1:0]     head_lqid,
  input  logic [NUM_PORTS-1:0]                 head_flushed,
  output logic [NUM_PORTS-1:0]                 pop,

  // slot blockers
  input  logic                                 replay_valid,
  input  logic [1:0]                           replay_port,
  input  logic [NUM_BANKS-1:0]                 bank_held,

  // selected lookup per bank
  output logic [NUM_BANKS-1:0]                 sel_valid,
  output logic [NUM_BANKS-1:0][VPN_W-1:0]      sel_vpn,
  output logic [NUM_BANKS-1:0][ASID_W-1:0]     sel_asid,
  output logic [NUM_BANKS-1:0][LQID_W-1:0]     sel_lqid,
  output logic [NUM_BANKS-1:0][1:0]            sel_port,
  output logic [NUM_BANKS-1:0]                 sel_flushed,

  // admission
  input  logic [5:0]                           parked_free_count,
  input  logic [NUM_PORTS-1:0][1:0]            queue_occupancy,
  input  logic [NUM_PORTS-1:0]                 queue_ready,
  input  logic [NUM_BANKS-1:0]                 read_busy,
  input  logic [NUM_BANKS-1:0]                 resolve_busy,
  output logic                                 admit,

  // lost bank slot, registered (EVENT 12)
  output logic                                 lost_slot
);

  logic [NUM_PORTS-1:0] port_free;

  // replay slot
  assign port_free[0] = ~(replay_valid & (replay_port == 2'd0));
  assign port_free[1] = ~(replay_valid & (replay_port == 2'd1));
  assign port_free[2] = ~(replay_valid & (replay_port == 2'd2));

  // per-bank round robin
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] grant;
  logic [NUM_BANKS-1:0]                bank_free;
  logic [NUM_BANKS-1:0]                passed_over;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_PORTS-1:0] candidate;
    logic [NUM_PORTS-1:0] priority_q;

    assign candidate[0] = head_valid[0] & (head_vpn[0][0] == 1'(b)) & port_free[0] & ~bank_held[b];
    assign candidate[1] = head_valid[1] & (head_vpn[1][0] == 1'(b)) & port_free[1] & ~bank_held[b];
    assign candidate[2] = head_valid[2] & (head_vpn[2][0] == 1'(b)) & port_free[2] & ~bank_held[b];

    // priority_q is one-hot and names the port served first
    assign grant[b][0] = candidate[0] & (priority_q[0]
                                         | (priority_q[1] & ~candidate[1] & ~candidate[2])
                                         | (priority_q[2] & ~candidate[2]));
    assign grant[b][1] = candidate[1] & (priority_q[1]
                                         | (priority_q[2] & ~candidate[2] & ~candidate[0])
                                         | (priority_q[0] & ~candidate[0]));
    assign grant[b][2] = candidate[2] & (priority_q[2]
                                         | (priority_q[0] & ~candidate[0] & ~candidate[1])
                                         | (priority_q[1] & ~candidate[1]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q <= 3'b001;
      end else if (|grant[b]) begin
        priority_q <= {grant[b][1:0], grant[b][2]};
      end
    end

    // selected head
    assign sel_valid[b] = |grant[b];
    assign sel_vpn[b] = ({VPN_W{grant[b][0]}} & head_vpn[0])
                      | ({VPN_W{grant[b][1]}} & head_vpn[1])
                      | ({VPN_W{grant[b][2]}} & head_vpn[2]);
    assign sel_asid[b] = ({ASID_W{grant[b][0]}} & head_asid[0])
                       | ({ASID_W{grant[b][1]}} & head_asid[1])
                       | ({ASID_W{grant[b][2]}} & head_asid[2]);
    assign sel_lqid[b] = ({LQID_W{grant[b][0]}} & head_lqid[0])
                       | ({LQID_W{grant[b][1]}} & head_lqid[1])
                       | ({LQID_W{grant[b][2]}} & head_lqid[2]);
    assign sel_port[b] = {grant[b][2], grant[b][1]};
    assign sel_flushed[b] = |(grant[b] & head_flushed);

    // A free bank is not held and selects nothing; a bank passes over a
    // candidate that its round robin does not grant.
    assign bank_free[b] = ~bank_held[b] & ~sel_valid[b];
    assign passed_over[b] = |(candidate & ~grant[b]);
  end

  // lost bank slot: at most one a cycle
  logic lost_slot_next;

  assign lost_slot_next = (bank_free[0] & passed_over[1]) | (bank_free[1] & passed_over[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_slot <= 1'b0;
    end else begin
      lost_slot <= lost_slot_next;
    end
  end

  assign pop = grant[0] | grant[1];

  // admission
  // Count every lookup that may still park: queued, offered this cycle, in
  // the read or resolve stage, plus three that may be offered next cycle.
  logic [4:0] queued;
  logic [4:0] offered;
  logic [4:0] in_stages;
  logic [4:0] may_park;

  assign queued = 5'(queue_occupancy[0]) + 5'(queue_occupancy[1]) + 5'(queue_occupancy[2]);
  assign offered = 5'(queue_ready[0]) + 5'(queue_ready[1]) + 5'(queue_ready[2]);
  assign in_stages = 5'(read_busy[0]) + 5'(read_busy[1]) + 5'(resolve_busy[0]) + 5'(resolve_busy[1]);
  assign may_park = queued + offered + in_stages + 5'(NUM_PORTS);

  assign admit = parked_free_count >= 6'(may_park);

endmodule
